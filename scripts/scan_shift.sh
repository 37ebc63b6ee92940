#!/usr/bin/env bash
# Scan shift check of the final netlist
# Usage: scripts/scan_shift.sh [NETLIST [CHAINS_CSV]]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

netlist=${1:-${SCAN_NETLIST:-build/flow/final.v}}
chains_csv=${2:-${SCAN_CHAINS_CSV:-build/flow/reports/place/scan_chains.csv}}
out=${SCAN_OUT:-build/scan/run}
verilator=${VERILATOR:-verilator}
jobs=4
start=$SECONDS

fail() {
  echo "FAIL scan_shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

for tool in python3 yosys timeout "$verilator"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains_csv" ] || fail "no chain record $chains_csv"
netlist=$(realpath "$netlist")
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/shift.log" "$out/obj/Vscan_shift_tb"

# Cell models
models=$out/asap7_cells_SS.v
scripts/cell_models.sh SS "$models" > "$out/cell_models.log" 2>&1 \
  || fail "no cell models, see $out/cell_models.log"

# Chains in the netlist
echo "netlist $netlist, chain record $chains_csv"
python3 tests/scan/trace_chains.py "$netlist" "$chains_csv" \
  --models "$models" tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram7_256x256.sv \
  --out "$out/chains.txt"
trace_status=$?
[ -s "$out/chains.txt" ] || fail "the trace gave no chain table"

# Shift simulation
echo "building the simulation (Verilator, $jobs jobs)"
"$verilator" --binary -j "$jobs" --threads 1 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module scan_shift_tb -Mdir "$out/obj" -CFLAGS -O1 \
  "$root/tests/scan/scan_shift_tb.sv" "$netlist" "$(realpath "$models")" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.sv" "$root/tests/models/fakeram7_256x256.sv" \
  > "$out/verilator.log" 2>&1 || fail "Verilator build failed, see $out/verilator.log"
[ -x "$out/obj/Vscan_shift_tb" ] || fail "Verilator built no simulation, see $out/verilator.log"

plusargs=$(awk '{ printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $4 }' "$out/chains.txt")
# shellcheck disable=SC2086
timeout 300 "$out/obj/Vscan_shift_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/shift.log" 2>&1
shift_status=$?
grep -v '^- ' "$out/shift.log"
[ "$shift_status" -eq 124 ] && echo "FAIL scan_shift: simulation timed out after 300 s"
grep -qx 'shift: PASS' "$out/shift.log" || shift_status=1

# Result per chain
echo "chain  flops  trace  shift"
failed=""
while read -r chain length between inversion trace; do
  shift_result=$(awk -v chain="$chain" '$1 == chain && NF == 6 { print $6 }' "$out/shift.log")
  printf '%5d  %5d  %-5s  %s\n' "$chain" "$length" "$trace" "${shift_result:-none}"
  if [ "$trace" != PASS ] || [ "$shift_result" != PASS ]; then
    failed="$failed chain $chain (trace $trace, shift ${shift_result:-none})"
  fi
done < "$out/chains.txt"

if [ -n "$failed" ] || [ "$trace_status" -ne 0 ] || [ "$shift_status" -ne 0 ]; then
  echo "scan shift: FAIL${failed:+ at$failed} in $((SECONDS - start)) s"
  exit 1
fi
echo "scan shift: PASS, $(wc -l < "$out/chains.txt") chains in $((SECONDS - start)) s"
