#!/bin/bash
# Runs one testbench of tb/gate/ in Poppy, on a gate netlist or on the RTL.
# Words: bench name, netlist (or "rtl"), build folder, then plusargs for the run.
set -euo pipefail

bench=$1
netlist=$2
build=$3
shift 3

kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=("$kit"/asap7sc7p5t_*.v "$kit/empty.v")
mkdir -p "$build"
sources=$build/sources.f

if [ "$netlist" = rtl ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$sources"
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

# Zero delay: the cells' specify blocks are left out, and files without a
# timescale get the bench's.
exec poppy sim -f "$sources" --top "$bench" -nospecify --timescale 1ns/1ps \
    --threads 4 --build-threads 4 --seed 1 "$@"
