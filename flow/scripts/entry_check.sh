#!/bin/sh
# Entry check for detailed routing, after flow/scripts/grt_check.tcl has
# written one report a corner.
#   entry_check.sh merge OUT SS.csv TT.csv FF.csv
#     joins the corners' rows into OUT; stops on a missing report, a corner
#     without rows or a row that reads neither pass nor FAIL; lists each
#     FAIL row as a miss and exits 0, so that the flow goes on
#   entry_check.sh gate OUT
#     fails on a missing OUT or on any FAIL row in it
set -eu
mode=$1
out=$2
shift 2
case $mode in
merge)
  rm -f "$out" "$out.part"
  for part in "$@"; do
    [ -f "$part" ] || { echo "FAIL: no entry check report $part"; exit 1; }
  done
  head -n 1 "$1" > "$out.part"
  for part in "$@"; do
    [ "$(head -n 1 "$part")" = "figure,corner,value,kind,limit,result" ] ||
      { echo "FAIL: $part has no header"; exit 1; }
    tail -n +2 "$part" >> "$out.part"
  done
  for corner in SS TT FF; do
    grep -q "^[^,]*,$corner,[^,]*,[^,]*,[^,]*,\(pass\|FAIL\)$" "$out.part" ||
      { echo "FAIL: no entry check row at $corner"; exit 1; }
  done
  if tail -n +2 "$out.part" | grep -v '^[^,]*,\(SS\|TT\|FF\),[-0-9.e+]*,\(min\|max\),[-0-9.e+]*,\(pass\|FAIL\)$'; then
    echo "FAIL: unread rows in $out.part"
    exit 1
  fi
  mv "$out.part" "$out"
  if grep ',FAIL$' "$out"; then
    echo "MISS: entry check for detailed routing, the rows above (see $out); detailed routing goes on"
  else
    echo "PASS: entry check for detailed routing"
  fi
  ;;
gate)
  [ -f "$out" ] || { echo "FAIL: no $out"; exit 1; }
  if grep ',FAIL$' "$out"; then
    echo "FAIL: entry check for detailed routing, see $out"
    exit 1
  fi
  echo "PASS: entry check for detailed routing"
  ;;
*)
  echo "usage: entry_check.sh merge OUT SS.csv TT.csv FF.csv | gate OUT"
  exit 2
  ;;
esac
