#!/usr/bin/env bash
# usage: run_bench.sh NAME BINARY LOG TIMEOUT_SECONDS
# a bench passes only when it exits cleanly and its last summary line reports no failure
set -u
name=$1
binary=$2
log=$3
limit=$4

if [ ! -x "$binary" ]; then
  echo "$name: bench binary $binary not built"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout "$limit" "$binary" >"$log" 2>&1
status=$?
grep -E '^(FAIL|  )' "$log" | head -n 30
grep -E '^[a-z][a-z ]*: ' "$log" | grep -v '^%' | tail -n 20

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "$name: no summary line (exit status $status), see $log"
  tail -n 5 "$log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ "$status" -ne 0 ]; then
  echo "$name: exit status $status, see $log"
  failed=$((failed + 1))
fi
if [ "$passed" -eq 0 ]; then
  echo "$name: no check ran"
  failed=$((failed + 1))
fi
echo "$name: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
