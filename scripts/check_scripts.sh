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

# scan_en report without the views' parasitics
mkdir -p "$out/no_views"
expect_failure scan_en_report "run make views first" env SCAN_EN_VIEWS=$out/no_views NUM_CORES=2 \
  flow/scripts/run_stage.sh "$out/scan_en_report_run.log" flow/scripts/report_scan_en.tcl

# entry check for detailed routing: readable reports with missed rows are
# listed and the flow goes on, the gate fails on them, and a corner without
# rows, an unread row or a missing report stops the flow
cases=tests/cases/entry_check
if flow/scripts/entry_check.sh merge "$out/entry.csv" $cases/SS.csv $cases/TT.csv $cases/FF.csv > "$out/entry_merge.log" 2>&1 &&
   [ "$(grep -c ',FAIL$' "$out/entry_merge.log")" -eq 5 ] && grep -q '^MISS: entry check' "$out/entry_merge.log"; then
  echo "PASS entry_check_merge"
else
  echo "FAIL entry_check_merge: missed rows not listed, see $out/entry_merge.log"
  status=1
fi
expect_failure entry_check_gate "FAIL: entry check for detailed routing" flow/scripts/entry_check.sh gate "$out/entry.csv"
expect_failure entry_check_empty "no entry check row at FF" \
  flow/scripts/entry_check.sh merge "$out/entry_empty.csv" $cases/SS.csv $cases/TT.csv $cases/FF_empty.csv
expect_failure entry_check_unread "unread rows" \
  flow/scripts/entry_check.sh merge "$out/entry_unread.csv" $cases/SS.csv $cases/TT.csv $cases/FF_unread.csv
expect_failure entry_check_missing "no entry check report" \
  flow/scripts/entry_check.sh merge "$out/entry_missing.csv" $cases/SS.csv $cases/TT.csv $cases/FF_none.csv

# scan shift on a netlist with one SI tied low
expect_failure scan_shift "trace FAIL, shift FAIL" bash tests/scan/cut_chain.sh

# layout report on the placed block with its cells swapped to SLVT, and on no database
bad=build/layout_bad
rm -rf "$bad"
mkdir -p "$bad"
cat > "$bad/swap.tcl" <<'EOF'
read_db build/flow/5_place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} continue
  $inst setDoNotTouch 0
  $inst swapMaster $master
}
write_db build/layout_bad/slvt.odb
EOF
openroad -no_init -no_splash -exit -threads 4 "$bad/swap.tcl" > "$bad/swap.log" 2>&1
expect_failure layout_slvt "FAIL: SLVT share" env LAYOUT_ODB=$bad/slvt.odb LAYOUT_REPORTS=$bad/slvt NUM_CORES=4 \
  flow/scripts/run_stage.sh $bad/slvt.log flow/scripts/report_layout.tcl
expect_failure layout_missing "FAIL: no database" env LAYOUT_ODB=$bad/missing.odb LAYOUT_REPORTS=$bad/missing NUM_CORES=4 \
  flow/scripts/run_stage.sh $bad/missing.log flow/scripts/report_layout.tcl

# power ratios with the idle window on full-load activity, and without a netlist
expect_failure power_swapped "idle ratio 100.0 % of full load, limit 15 %: FAIL" bash tests/power/swapped_windows.sh
expect_failure power_missing "FAIL power_ratio: no netlist" env POWER_NETLIST=build/power/missing.v POWER_WORK=build/power/missing \
  bash scripts/power_ratio.sh
expect_failure power_groups "neither a clock cell, a register nor an SRAM" bash tests/power/clock_into_logic.sh

# GDS dates: a tiny library loses its dates and nothing else, and a file
# that ends without ENDLIB is refused
python3 tests/gds/tiny_gds.py "$out/tiny.gds"
cp "$out/tiny.gds" "$out/tiny_dated.gds"
if python3 flow/scripts/gds_no_dates.py "$out/tiny.gds" > "$out/gds_dates.log" 2>&1 \
    && [ "$(cmp -l "$out/tiny.gds" "$out/tiny_dated.gds" | wc -l)" -eq 22 ] \
    && ! cmp -l "$out/tiny.gds" "$out/tiny_dated.gds" | awk '$2 != 0 { bad = 1 } END { exit !bad }'; then
  echo "PASS gds_dates"
else
  echo "FAIL gds_dates: the dates of a tiny GDS were not the only bytes zeroed, see $out/gds_dates.log"
  status=1
fi
python3 tests/gds/tiny_gds.py "$out/truncated.gds" --no-endlib
expect_failure gds_truncated "no ENDLIB record" python3 flow/scripts/gds_no_dates.py "$out/truncated.gds"

exit $status
