#!/bin/bash
# Proves the flow's last netlist equal to the RTL with eqcheck.
# Words: work folder (a real path: eqcheck refuses symbolic links), netlist,
# synthesis stages folder, RTL files.
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
rtl=("$@")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
libs+=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for macro in fakeram_256x64 fakeram7_128x64 fakeregfile_128x64; do
    libs+=("$lib_dir/$macro.lib")
done

rm -rf "$work"
mkdir -p "$work/ref" "$work/net" "$work/stages"
cp -r "$stages/." "$work/stages/"

# Reference from the RTL, without the scan outputs that only the netlist drives
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top nisqually_ptd "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${rtl[@]}"

# The netlist with scan_out turned into an inner bus
python3 - "$netlist" "$work/net/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(";")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:head_end])
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[head_end:])
open(sys.argv[2], "w").write(head + body)
PYTHON

# An x of the RTL may take any value where the reference has such findings.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'nisqually_ptd'
verilog_design2_top: 'nisqually_ptd'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_rx', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 4
budget_wall_s: 3600
YAML

cd "$work"
eqcheck --config job.yaml
