#!/usr/bin/env bash
# The sign-off command on the built block and, beside it, our own checks of
# what it does not measure. Every step runs; the summary lists each result.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
summary=$out/own_checks.txt
: > "$summary"
jobs=${NUM_CORES:-8}

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >> "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s), see $log" >> "$summary"
  fi
}

# The command: every group, both modes and all corners. With no
# runs/signoff.csv yet, this run writes it, to be committed.
record=()
[ -f runs/signoff.csv ] || record=(--record)
step signoff signoff run signoff/heron_gru.toml -j "$jobs" "${record[@]}" ${SIGNOFF_ARGS:-} &
command_pid=$!

# Own checks, one after another beside the command
step scan_shift bash scripts/scan_shift.sh
step fourstate bash scripts/fourstate_reset.sh
step layout env NUM_CORES=4 flow/scripts/run_stage.sh "$out/report_layout.log" flow/scripts/report_layout.tcl
step scan_en env NUM_CORES=4 flow/scripts/run_stage.sh "$out/report_scan_en.log" flow/scripts/report_scan_en.tcl
step power env POWER_JOBS=4 bash scripts/power_ratio.sh

# The entry check for detailed routing measures the clock on the router's
# parasitics against aims tighter than sign-off's limits; a row that
# missed its aim did not stop the flow and is listed here as a miss
entry=build/flow/reports/route/entry_check.csv
if [ -f "$entry" ]; then
  grep ',FAIL$' "$entry" | sed 's/^/MISS entry_check /' >> "$summary"
else
  echo "FAIL entry_check: no $entry" >> "$summary"
fi

wait "$command_pid"
grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1 >> "$summary"
cat "$summary"
! grep -q '^FAIL' "$summary"
