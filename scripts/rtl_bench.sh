#!/bin/bash
# Builds the testbench on one RTL copy and runs one test, exiting with the run's status
# Usage: rtl_bench.sh RTL_DIR MODEL_DIR TB_DIR OUT_DIR TEST SEED [PLUSARG ...]
set -u

if [ $# -lt 6 ]; then
    echo "usage: $0 RTL_DIR MODEL_DIR TB_DIR OUT_DIR TEST SEED [PLUSARG ...]" >&2
    exit 2
fi
rtl=$1
model=$2
tb=$3
out=$4
test=$5
seed=$6
shift 6

# RTL in the order of design.json
rtl_files=(ptd_sync.v ptd_reset_sync.v ptd_clock_gate.v ptd_clock_mux.v ptd_sram_256x64.v ptd_sram_128x64.v
           ptd_regfile_128x64.v ptd_occ.v ptd_rx_ingest.v ptd_elastic_buffer.v ptd_dispatch.v ptd_config.v
           ptd_lane.v ptd_return_stack.v ptd_mark_in.v ptd_formatter.v ptd_pass_through.v nisqually_ptd.v)
sources=("$out/models.sv")
for file in "${rtl_files[@]}"; do
    sources+=("$rtl/$file")
done
sources+=("$model/ptd_model.sv" "$tb/nisqually_ptd_tb.sv")

# Build once per output folder, again if it was built from other folders or a source has changed since
mkdir -p "$out" || exit 1
stamp="$rtl $model $tb"
build=0
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/built_from" 2>/dev/null)" != "$stamp" ]; then
    build=1
fi
for file in "${sources[@]:1}" "$rtl"/sram_models/*.v "$tb"/cell_models/*.v; do
    [ "$file" -nt "$out/obj/bench" ] && build=1
done
if [ "$build" -eq 1 ]; then
    rm -rf "$out/obj" "$out/built_from"
    cat "$rtl"/sram_models/*.v > "$out/models.sv" 2> "$out/build.log"
    if [ $? -ne 0 ]; then
        cat "$out/build.log"
        echo "rtl_bench: build failed, no SRAM models in $rtl/sram_models"
        exit 1
    fi
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
        --prefix Vbench --top-module nisqually_ptd_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -I"$model" -I"$tb" -I"$tb/cell_models" -I"$rtl" \
        "${sources[@]}" \
        >> "$out/build.log" 2>&1 \
    && make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
        grep -m 20 -E '%Error|error' "$out/build.log"
        echo "rtl_bench: build failed (log $out/build.log)"
        exit 1
    fi
    echo "$stamp" > "$out/built_from"
fi

# One run, with the clk_core period of the sign-off last (RTL_BENCH_PERIOD_NS, 1.25 ns unless a grade sets it)
log=$out/$test.$seed.log
start=$SECONDS
"$out/obj/bench" +verilator+seed+1 +test="$test" +seed="$seed" "$@" +period_ns="${RTL_BENCH_PERIOD_NS:-1.25}" 2>&1 \
    | tee "$log"
status=${PIPESTATUS[0]}

# A run that exits 0 still fails without its BENCH PASS line
if [ "$status" -eq 0 ] && { ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; }; then
    echo "rtl_bench: $test seed $seed exited 0 without BENCH PASS"
    status=1
fi
echo "rtl_bench: $test seed $seed exit $status, $((SECONDS - start)) s (log $log)"
exit "$status"
