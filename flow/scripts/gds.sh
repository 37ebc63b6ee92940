#!/usr/bin/env bash
# Streams build/flow/final.def with the kit's cell layouts into final.gds.
# The SRAMs have no layout in the kit and stay empty cells. KLayout takes the
# format from the name, so the file being written ends in .gds too.
set -euo pipefail
flow=${FLOW_DIR:-build/flow}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
log=$flow/logs/8_gds.log
mkdir -p "$flow/logs"

# The .lyt names its LEFs relative to the DEF's folder, else the vias
# are lost with only a warning
python3 "${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$flow/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef "$platform/lef/fakeram7_256x256.lef" \
  --reference-dir "$flow"

GDS_ALLOW_EMPTY='fakeram7_256x256' klayout -zz -rd design_name=heron_gru \
  -rd in_def="$flow/final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file="" -rd out_file="$flow/final_partial.gds" -rd tech_file="$flow/klayout.lyt" -rd layer_map="" \
  -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py" > "$log" 2>&1 || {
  tail -20 "$log"
  echo "FAIL: GDS merge, see $log"
  exit 1
}
if grep -E '\[(ERROR|WARNING)\]' "$log" | grep -v 'fakeram7_256x256'; then
  echo "FAIL: the GDS merge warned, see $log"
  exit 1
fi
# The same layout gives the same bytes only without the dates of writing
python3 flow/scripts/gds_no_dates.py "$flow/final_partial.gds" >> "$log"
mv "$flow/final_partial.gds" "$flow/final.gds"
echo "GDS: $flow/final.gds"
