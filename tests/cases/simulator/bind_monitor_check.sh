#!/usr/bin/env bash
# usage: bind_monitor_check.sh build-directory [plant]
set -u

build=${1:?build directory}
plant=${2:-}
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1

monitor=tests/cases/simulator/angle_bind_monitor.sv
if [ "$plant" = plant ]; then
  monitor=tests/cases/simulator/angle_bind_monitor_planted.sv
fi

# the testbench of mk/tb.mk with the monitor bound into both angle generators
sources="tb/top/tb_pkg.sv tb/top/scoreboard.sv tb/top/host_agent.sv tb/models/rgmii_phy_model.sv \
tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/top/rate_monitor.sv tb/top/tb_top.sv $monitor"
mkdir -p "$build"
if ! make --no-print-directory BUILD="$build" -j4 TB_SOURCES="$sources" "$build/tb/obj/tb_top" \
    > "$build/monitor_build.log" 2>&1; then
  tail -n 20 "$build/monitor_build.log"
  echo "FAIL bind monitor: the testbench with the monitor does not build"
  exit 1
fi

status=0
for test in score_pairings reset_core; do
  log=$build/monitor_$test.log
  timeout 1200 "$build/tb/obj/tb_top" +test=$test +seed=1 +phy_reset_ignored > "$log" 2>&1
  code=$?
  engines=$(grep -c '^MONITOR .* starts [1-9][0-9]* angles [1-9][0-9]* ' "$log")
  if [ $code -ne 0 ] || ! grep -q "^PASS $test\$" "$log" || grep -q '%Error' "$log" || [ "$engines" -ne 2 ]; then
    echo "FAIL bind monitor $test: $(grep -m1 -E '^(FAIL|ERROR)|%Error' "$log" | cut -c1-200), exit $code, $engines engines monitored"
    status=1
  else
    echo "PASS bind monitor $test: $(grep '^MONITOR' "$log" | tr '\n' ' ')"
  fi
done
exit $status
