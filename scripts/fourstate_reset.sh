#!/usr/bin/env bash
# Four-state reset check of heron_gru in Icarus Verilog: idle after the minimum reset, then the ties case
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL fourstate_reset: $*"
  exit 1
}

out=${FOURSTATE_OUT:-build/fourstate}
bench=tests/fourstate/heron_gru_fourstate_tb.sv
case_dir=tests/cases/ties

# Plusargs go to both runs, for example +reset_cycles=1
plusargs=()
for arg in "$@"; do
  case $arg in
    +*) plusargs+=("$arg") ;;
    *) fail "$arg is not a plusarg" ;;
  esac
done

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for path in design.json "$bench" "$case_dir/counts.hex"; do
  [ -e "$path" ] || fail "$path is missing"
done
models=$(ls tests/models/*.sv 2> /dev/null) || fail "no kit cell models in tests/models"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"

# Compile
mkdir -p "$out"
if ! iverilog -g2012 -o "$out/bench.vvp" -s heron_gru_fourstate_tb $models $files "$bench" > "$out/compile.log" 2>&1; then
  grep -m 5 -i "error" "$out/compile.log"
  fail "Icarus rejects the design or the bench, see $out/compile.log"
fi
if grep -qi "error:" "$out/compile.log"; then
  fail "Icarus reports errors, see $out/compile.log"
fi

# Constructs that Icarus accepts only in part ("sorry") or warns about
if grep -q "sorry:\|warning:" "$out/compile.log"; then
  echo "Icarus notes (see $out/compile.log):"
  grep -o "\(sorry\|warning\): .*" "$out/compile.log" | sed 's/ (the process.*//' | sort | uniq -c | sed 's/^ */  /'
fi

# Runs
run() {
  local name=$1
  local limit=$2
  shift 2
  local log=$out/$name.log
  timeout "$limit" vvp -n "$out/bench.vvp" "$@" "${plusargs[@]}" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    fail "$name: time-out after $limit s, see $log"
  fi
  if [ "$status" -ne 0 ]; then
    fail "$name: vvp exited with $status, see $log"
  fi
  if grep -q "^ERROR\|FOURSTATE FAIL" "$log"; then
    grep -m 3 "^ERROR\|^cycle " "$log" | sed "s/^/  $name: /"
    fail "$name: see $log"
  fi
  if grep -q "WARNING" "$log"; then
    grep -m 3 "WARNING" "$log"
    fail "$name: Icarus warned while loading or running, see $log"
  fi
  if [ "$(tail -n 2 "$log" | head -n 1)" != "FOURSTATE PASS" ]; then
    fail "$name: no verdict, see $log"
  fi
  grep -v "FOURSTATE PASS\|\$finish" "$log" | sed "s/^/  $name: /"
}

run idle 120
run ties 900 +case_dir=$case_dir
echo "PASS fourstate_reset"
