#!/usr/bin/env bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 binary log-directory test-list [run-name]"
  exit 2
fi

binary=$1
log_dir=$2
list=$3
only=${4:-}
seed=${SEED:-1}
jobs=${TB_JOBS:-2}
TB_COVERAGE=${TB_COVERAGE:-}
TB_PLUSARGS=${TB_PLUSARGS:-}
wall_limit=${TB_WALL_LIMIT:-1200}
TB_FAIL_FAST=${TB_FAIL_FAST:-}

if [ ! -x "$binary" ]; then
  echo "testbench binary $binary missing"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -f "$list" ]; then
  echo "test list $list missing"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$log_dir"

runs=$(grep -v '^\s*#' "$list" | grep -v '^\s*$')
if [ -n "$only" ]; then
  runs=$(echo "$runs" | awk -v name="$only" '$1 == name')
  if [ -z "$runs" ]; then
    runs="$only $only"
  fi
fi
echo "seed $seed, $(echo "$runs" | wc -l) runs, $jobs at a time"

run_one() {
  local name=$1 test=$2
  shift 2
  local log=$log_dir/$name.log
  local start=$SECONDS
  local extra=()
  if [ -n "${TB_COVERAGE:-}" ]; then
    extra=(+verilator+coverage+file+"$log_dir/$name.dat")
  fi
  timeout "$wall_limit" "$binary" +test="$test" +seed="$seed" +verilator+error+limit+1000000 "$@" ${TB_PLUSARGS:-} "${extra[@]}" \
    > "$log" 2>&1
  local code=$?
  local verdict
  local simulator_errors
  simulator_errors=$(grep -c "%Error" "$log")
  if [ $code -eq 124 ]; then
    verdict="FAIL $name: wall-clock limit of $wall_limit s"
  elif grep -q "^FAIL" "$log"; then
    verdict="FAIL $name: $(grep -m1 '^FAIL' "$log" | cut -d: -f2- | cut -c1-300)"
  elif [ "$simulator_errors" -ne 0 ]; then
    verdict="FAIL $name: $(grep -m1 '%Error' "$log" | cut -c1-300)"
  elif grep -q "^PASS $test\$" "$log" && [ $code -eq 0 ]; then
    verdict="PASS $name"
  else
    verdict="FAIL $name: no verdict line, exit code $code, last line: $(tail -n1 "$log" | cut -c1-200)"
  fi
  if [ "$simulator_errors" -ne 0 ]; then
    verdict="$verdict [$simulator_errors simulator error lines]"
  fi
  echo "$verdict ($((SECONDS - start)) s)"

  # exit 255 makes xargs start no further run once the running ones end
  if [ -n "$TB_FAIL_FAST" ] && [ "${verdict#FAIL}" != "$verdict" ]; then
    return 255
  fi
}
export -f run_one
export binary log_dir seed wall_limit TB_COVERAGE TB_PLUSARGS TB_FAIL_FAST

echo "$runs" | xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ 2> /dev/null | tee "$log_dir/summary.txt"

passed=$(grep -c '^PASS' "$log_dir/summary.txt")
failed=$(grep -c '^FAIL' "$log_dir/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
