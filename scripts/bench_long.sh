#!/usr/bin/env bash
# Long testbench runs (two 8 x 24 frames, one full 32 x 24 tile) on the RTL, outside signoff's short bench.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/bench_long
mkdir -p "$out"

files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
"${VERILATOR:-verilator}" --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
  --x-initial unique --x-assign unique -j 4 --Mdir "$out/obj" --top-module heron_gru_tb -o bench \
  tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram7_256x256.sv $files >"$out/build.log" 2>&1 \
  || { echo "bench_long: Verilator build failed, see $out/build.log"; exit 1; }

status=0
for test in long full; do
  log=$out/$test.log
  if timeout 300 "$out/obj/bench" +test=$test +verilator+seed+1 +period_ns=1.0 >"$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test: $(grep -m1 "BENCH FAIL\|mismatch\|%Error\|Assertion" "$log" || tail -n 1 "$log")"
    status=1
  fi
done
exit $status
