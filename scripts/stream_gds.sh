#!/usr/bin/env bash
# GDS of a routed DEF: the kit's cell layouts merged as instances under the DEF's wiring
set -euo pipefail

def=$(realpath "$1")
gds=$(realpath -m "$2")
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$gds")/gds_tech
mkdir -p "$work"

# Technology file with the layout's LEFs. KLayout reads LEF paths relative to
# the DEF's folder, and without them the GDS loses its vias with only a warning.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L R SL; do lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"); done
for macro in fakeram_256x64 fakeram7_128x64 fakeregfile_128x64; do lefs+=("$platform/lef/$macro.lef"); done
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" --output "$work/asap7.lyt" \
    --lef-files "${lefs[@]}" --reference-dir "$(dirname "$def")"

# Merge. The SRAM macros have no layout in the kit and stay empty cells, which
# the check below lets through by name; every other empty cell is an error.
cells=""
for vt in L R SL; do cells+="$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds "; done
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name=nisqually_ptd -rd in_def="$def" -rd in_files="$cells" -rd seal_file="" \
    -rd out_file="$gds" -rd tech_file="$work/asap7.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
ls -l "$gds"
