#!/usr/bin/env bash
# Simulation models of the kit's standard cells for gate-level runs, built
# from the Liberty functions at the given corner into OUT (default
# build/cells/asap7_cells_CORNER.v). Cells without a function (taps, fillers,
# decaps) get empty modules. The clock gate and the SRAM come from
# tests/models, which the caller adds.
set -euo pipefail
cd "$(dirname "$0")/.."

corner=${1:-TT}
out=${2:-build/cells/asap7_cells_$corner.v}
fail() {
  echo "FAIL cell_models: $*"
  exit 1
}

for tool in yosys zcat; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
lef_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
[ -d "$lib_dir" ] || fail "no Liberty folder $lib_dir"

work=$(dirname "$out")/liberty_$corner
mkdir -p "$work"
count=0
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz; do
      [ -f "$file" ] || fail "missing $file"
      zcat "$file" > "$work/$(basename "$file" .gz)"
      count=$((count + 1))
    done
  done
  file=$lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  [ -f "$file" ] || fail "missing $file"
  cp "$file" "$work/"
  count=$((count + 1))
done
[ "$count" -eq 15 ] || fail "expected 15 Liberty files, found $count"

# Liberty gives the clock gate no function: tests/models has its model
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func $work/*.lib; write_verilog -noattr $out.tmp" \
  || fail "yosys could not read the Liberty files, see $work/yosys.log"

# Physical-only cells
for lef in "$lef_dir"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef; do
  [ -f "$lef" ] || fail "missing $lef"
  sed -n 's/^MACRO \(\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9_]*\).*/\1/p' "$lef"
done | sort -u | while read -r cell; do
  printf 'module %s;\nendmodule\n' "$cell"
done >> "$out.tmp"

grep -q '^module SDFHx1_ASAP7_75t_R' "$out.tmp" || fail "no scan flop model in $out"
grep -q '^module TAPCELL_ASAP7_75t_L' "$out.tmp" || fail "no tap cell model in $out"
mv "$out.tmp" "$out"
echo "cell models: $out ($(grep -c '^module' "$out") modules)"
