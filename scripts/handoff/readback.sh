#!/bin/sh
report=$1
shift

"$@" > "$report.log" 2>&1
status=$?
grep -E '^(pass|FAIL) |^  ' "$report.log" > "$report.part"
cat "$report.part"

# the report is made only when the tool ends cleanly with a pass and no FAIL
if [ $status -ne 0 ] || ! grep -q '^pass ' "$report.part" || grep -q '^FAIL ' "$report.part"; then
  echo "FAIL $(basename "$report"): exit status $status, see $report.log"
  rm -f "$report.part"
  exit 1
fi
mv "$report.part" "$report"
