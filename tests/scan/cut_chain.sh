#!/usr/bin/env bash
# scripts/scan_shift.sh on the placed netlist with the SI of one flop tied low
set -uo pipefail
cd "$(dirname "$0")/../.."
placed=build/flow/5_place.odb
work=build/scan/cut_chain

fail() {
  echo "FAIL cut_chain: $*"
  exit 1
}

[ -f "$placed" ] || fail "$placed is missing, run make place first"
command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$work"
rm -f "$work/placed.v" "$work/cut.v"

SCAN_DB=$placed SCAN_NETLIST=$work/placed.v \
  openroad -no_init -no_splash -exit -threads 4 tests/scan/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
  || fail "could not write the netlist, see $work/write_netlist.log"

# Tie the 5000th SI in the file low
line=$(grep -n '\.SI(' "$work/placed.v" | sed -n 5000p | cut -d: -f1)
[ -n "$line" ] || fail "the netlist has fewer than 5000 SI connections"
sed "${line}s/\.SI([^)]*)/.SI(1'b0)/" "$work/placed.v" > "$work/cut.v"
cmp -s "$work/placed.v" "$work/cut.v" && fail "sed changed nothing on line $line"
grep -q "\.SI(1'b0)" "$work/cut.v" || fail "no SI tied low in $work/cut.v"

SCAN_OUT=$work/run scripts/scan_shift.sh "$work/cut.v" build/flow/reports/place/scan_chains.csv
