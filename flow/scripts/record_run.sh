#!/bin/sh
# Usage: record_run.sh RUN_ID. Appends the placement figures of the last
# run to runs/runs.csv.
set -eu
run=$1
metrics=build/flow/reports/place/metrics.csv
table=runs/runs.csv
[ -f "$metrics" ] || { echo "FAIL: no $metrics"; exit 1; }
if grep -q "^$run," "$table" 2>/dev/null; then
  echo "FAIL: run $run is already recorded"
  exit 1
fi
if [ ! -f "$table" ]; then
  echo "run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells" > "$table"
fi
date=$(date -u -r "$metrics" +%Y-%m-%d)
# The RTL commit that was synthesized, with + where files differed from it
commit=$(cat build/flow/1_synth.commit)
tail -n 1 "$metrics" | awk -F, -v run="$run" -v date="$date" -v commit="$commit" \
  'NF == 10 { printf "%s,%s,%s,%s,%s,%s,%s,%s,-,%s,%s\n", run, date, commit, $1, $2, $3, $4, $5, $7, $6; ok = 1 }
   END { if (!ok) { print "FAIL: unexpected metrics line" > "/dev/stderr"; exit 1 } }' >> "$table"
tail -n 1 "$table"
