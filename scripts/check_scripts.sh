#!/usr/bin/env bash
# Our own check scripts, each run on a bad input that it must reject
set -u
cd "$(dirname "$0")/.."
out=build/check_scripts
mkdir -p "$out"
status=0

# expect_failure NAME TEXT COMMAND...
# COMMAND must exit non-zero and print TEXT, so that a crash or a missing tool
# does not count as the expected failure.
expect_failure() {
  local name=$1
  local text=$2
  shift 2
  local log=$out/$name.log
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: passed a bad input ($*), see $log"
    status=1
  elif ! grep -qF -- "$text" "$log"; then
    echo "FAIL $name: failed without reporting '$text', see $log"
    status=1
  else
    echo "PASS $name"
  fi
}

expect_failure fourstate_reset "unknown control output" \
  env FOURSTATE_OUT=$out/fourstate_reset scripts/fourstate_reset.sh +reset_cycles=1

# model check on a case whose expected beats were changed
rm -rf "$out/bad_case"
mkdir -p "$out/bad_case"
cp -r tests/cases/ties "$out/bad_case/"
sed -i '5s/^./f/' "$out/bad_case/ties/hid.hex"
expect_failure model_case "hid differs" python3 model/heron_model.py "$out/bad_case/ties/"

# long runs without a simulator on the path
expect_failure bench_long "Verilator build failed" env VERILATOR=/nonexistent/verilator bash scripts/bench_long.sh

# scan shift on a netlist with one SI tied low
expect_failure scan_shift "trace FAIL, shift FAIL" bash tests/scan/cut_chain.sh

exit $status
