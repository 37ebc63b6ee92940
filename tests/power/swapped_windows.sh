#!/usr/bin/env bash
# scripts/power_ratio.sh on the placed netlist with the idle window laid on full-load activity
set -uo pipefail
cd "$(dirname "$0")/../.."
placed=build/flow/5_place.odb
work=build/power/swapped

fail() {
  echo "FAIL swapped_windows: $*"
  exit 1
}

[ -f "$placed" ] || fail "$placed is missing, run make place first"
command -v openroad > /dev/null || fail "openroad is not installed"
mkdir -p "$work"
rm -f "$work/placed.v"
cat > "$work/write_netlist.tcl" << EOF
read_db $placed
write_verilog $work/placed.v
EOF
openroad -no_init -no_splash -exit -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "could not write the netlist, see $work/write_netlist.log"

# Both spans lie in the bench's full-load window, which runs from the first
# correlation beat to the second iteration, about 200,000 cycles.
POWER_NETLIST=$work/placed.v POWER_ODB=$placed POWER_WORK=$work/run POWER_REPORTS=$work/reports \
  POWER_WINDOWS="full:30000:30600 partial:60000:60600 idle:30000:30600" POWER_SPANS=1 \
  scripts/power_ratio.sh
