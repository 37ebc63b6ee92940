#!/usr/bin/env bash
# Build and run the unit testbenches with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
models=$root/tests/models
build=${BUILD_DIR:-$root/build/rtl_a/unit}
jobs=4

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi

# name, top module, parameters, then the RTL modules it needs
tests=(
  "requantizer heron_requantizer_tb - heron_clock_gate heron_requantizer"
  "combine heron_combine_tb - heron_clock_gate heron_combine"
  "weight_fifo heron_weight_fifo_tb - heron_clock_gate heron_weight_fifo"
  "ports heron_ports_tb - heron_clock_gate heron_input_port heron_output_port"
  "mac_array heron_mac_array_tb -GCOLUMNS=8 heron_clock_gate heron_mac_array"
  "mac_array_6 heron_mac_array_tb -GCOLUMNS=6 heron_clock_gate heron_mac_array"
  "mac_array_10 heron_mac_array_tb -GCOLUMNS=10 heron_clock_gate heron_mac_array"
)

# Optional arguments name the tests to run
selected=" $* "
failures=0
ran=0
for entry in "${tests[@]}"; do
  read -r name top parameters modules <<< "$entry"
  if [[ $# -gt 0 && $selected != *" $name "* ]]; then
    continue
  fi
  ran=$((ran + 1))
  sources=("$models/ICGx1_ASAP7_75t_R.sv")
  for module in $modules; do
    sources+=("$rtl/$module.sv")
  done
  sources+=("$root/tests/unit/$top.sv")
  options=()
  if [[ $parameters != - ]]; then
    options+=("$parameters")
  fi

  directory=$build/$name
  rm -rf "$directory"
  mkdir -p "$directory"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -j $jobs --top-module "$top" ${options[@]+"${options[@]}"} \
      --Mdir "$directory/obj" -o "$top" "${sources[@]}" > "$directory/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $directory/build.log"
    failures=$((failures + 1))
    continue
  fi

  # A run passes only with exit status 0 and its PASS line.
  status=0
  timeout 600 "$directory/obj/$top" > "$directory/run.log" 2>&1 || status=$?
  if [[ $status -ne 0 ]] || ! grep -q "^PASS " "$directory/run.log"; then
    echo "FAIL $name: exit status $status, see $directory/run.log"
    tail -5 "$directory/run.log"
    failures=$((failures + 1))
  else
    grep "^PASS " "$directory/run.log"
  fi
done

if [[ $ran -eq 0 ]]; then
  echo "FAIL no test matches: $*"
  exit 1
fi
if [[ $failures -ne 0 ]]; then
  echo "FAIL $failures unit tests"
  exit 1
fi
echo "PASS all unit tests"
