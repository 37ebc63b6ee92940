#!/usr/bin/env bash
# The sign-off command on the built block, then our own checks of what it
# does not measure. Every step runs; the summary lists each result.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
summary=$out/own_checks.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $log" | tee -a "$summary"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# The command: every group, both modes and all corners. With no
# runs/signoff.csv yet, this run writes it, to be committed.
record=()
[ -f runs/signoff.csv ] || record=(--record)
step signoff signoff run signoff/heron_gru.toml -j "${NUM_CORES:-8}" "${record[@]}" ${SIGNOFF_ARGS:-}
grep -E '^SIGNOFF ' "$out/signoff.log" | tail -1 | tee -a "$summary"

# Own checks
step scan_shift bash scripts/scan_shift.sh
step fourstate bash scripts/fourstate_reset.sh
step layout env NUM_CORES="${NUM_CORES:-8}" flow/scripts/run_stage.sh "$out/report_layout.log" flow/scripts/report_layout.tcl
step power bash scripts/power_ratio.sh

echo "own checks: $failed failed, see $summary"
[ "$failed" -eq 0 ]
