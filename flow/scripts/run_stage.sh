#!/bin/sh
# Usage: run_stage.sh LOG SCRIPT. Runs one openroad stage and fails on a
# constraint that names nothing, which openroad only warns about.
set -eu
log=$1
script=$2
mkdir -p "$(dirname "$log")"
stdbuf -oL openroad -no_init -no_splash -exit -threads "${NUM_CORES:-8}" "$script" > "$log" 2>&1 || {
  tail -20 "$log"
  echo "FAIL: $script stopped, see $log"
  exit 1
}
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*not found' "$log"; then
  echo "FAIL: the constraints name objects that do not exist, see $log"
  exit 1
fi
if grep -E '^\[ERROR' "$log"; then
  echo "FAIL: $script reported errors, see $log"
  exit 1
fi
