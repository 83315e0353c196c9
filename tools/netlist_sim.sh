#!/bin/bash
# Runs one testbench of tb/gate/ in Poppy, on a gate netlist or on the RTL.
# Words: options, bench name, netlist (or "rtl"), build folder, then plusargs.
# The RTL files are those of design.json, or of the file that DESIGN_JSON names.
# Options for a run with the delays of a layout: --sdf FILE, --delays min|max,
# and --expected-checks REGEX for the instances whose timing-check violations
# are listed without failing the run. --define NAME and --incdir DIR reach the
# bench's preprocessor.
set -euo pipefail

sdf=
delays=max
expected='^$'
preprocessor=()
while [ $# -gt 0 ]; do
    case $1 in
        --sdf) sdf=$2; shift 2 ;;
        --delays) delays=$2; shift 2 ;;
        --expected-checks) expected=$2; shift 2 ;;
        --define) preprocessor+=("+define+$2"); shift 2 ;;
        --incdir) preprocessor+=("+incdir+$2"); shift 2 ;;
        *) break ;;
    esac
done

bench=$1
netlist=$2
build=$3
shift 3

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
mkdir -p "$build"
sources=$build/sources.f

if [ "$netlist" = rtl ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "${DESIGN_JSON:-design.json}" > "$sources"
    ls tb/cell_models/*.v >> "$sources"
else
    # The kit models only the R cells: the L and SL copies get their own module
    # names, and the primitives stay in the R files alone. empty.v holds the
    # filler, tap and decap cells.
    mkdir -p "$build/cells"
    for vt in L SL; do
        for file in "${kit_models[@]}"; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e '/^primitive/,/^endprimitive/d' "$file"
        done > "$build/cells/asap7_$vt.v"
    done
    ls "${kit_models[@]}" "$build"/cells/asap7_*.v > "$sources"
    echo "$netlist" >> "$sources"
fi
ls rtl/sram_models/*.v >> "$sources"
echo "tb/gate/$bench.sv" >> "$sources"

if [ -z "$sdf" ]; then
    # Zero delay: the cells' specify blocks are left out, and files without a
    # timescale get the bench's.
    exec poppy sim -f "$sources" "${preprocessor[@]}" --top "$bench" -nospecify \
        --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 "$@"
fi

# Delays of the layout on the cells' specify paths and wires. The kit's models
# step in 10 ps, so every file gets the bench's 1 ps. Timing checks only
# report: their notifiers leave the flops alone, so a synchronizer that sees
# scan_en change inside its window resolves as silicon would, one edge early or
# late, and not to X.
report=$build/timing_checks.txt
rm -f "$report"
status=0
poppy sim -f "$sources" "${preprocessor[@]}" --top "$bench" --timescale-override 1ns/1ps \
    -sdf "$delays:$bench.dut=$sdf" -neg_tchk -tchk_report "$report" \
    --threads 4 --build-threads 4 --seed 1 "$@" || status=$?

# Timing-check violations, one line each; any outside the expected instances
# fails the run, as does a report that is missing or cannot be read.
if [ ! -s "$report" ] || ! head -n 1 "$report" | grep -q $'^t\tinstance\tcell\tcheck'; then
    echo "timing checks: FAIL, no report in $report"
    exit 1
fi
awk -F '\t' -v expected="$expected" '
    NR == 1 { next }
    NF != 8 { print "timing checks: FAIL, unread line " NR ": " $0; bad++; next }
    {
        name = $2
        sub(/^[^.]*\.dut\./, "", name)
        kind = name ~ expected ? "expected" : "unexpected"
        printf "timing check: %s %s on %s (%s) at %.3f ns, short by %s ps\n", kind, $4, name, $3, $1 / 1000, $8
        count[kind]++
    }
    END {
        printf "timing checks: %d expected, %d unexpected\n", count["expected"], count["unexpected"]
        exit (bad || count["unexpected"]) ? 1 : 0
    }' "$report" || status=1
exit $status
