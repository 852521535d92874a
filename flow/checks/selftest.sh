#!/usr/bin/env bash
# The floorplan and placement checks must fail on each bad input below, for the
# reason expected. Usage: selftest.sh "ORFS make command" PLACED_ODB START_ODB WORK_DIR
set -u
orfs=$1
placed=$2
start=$3
work=$4
root=$(pwd)
mkdir -p "$work"
failures=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  if $orfs run "$@" > "$log" 2>&1; then
    echo "selftest $name: the check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "selftest $name: the check failed without '$pattern' (see $log)"
    failures=$((failures + 1))
  else
    echo "selftest $name: failed as expected ($(grep -m1 -- "$pattern" "$log"))"
  fi
}

floorplan=(RUN_SCRIPT=$root/flow/checks/floorplan_check.tcl CHECK_LEVEL=partition CHECK_START_ODB=$start)

expect_failure routing_layer "routing: MAX_ROUTING_LAYER M7" \
  "${floorplan[@]}" RUN_LOG_NAME_STEM=selftest_routing CHECK_ODB=$placed MAX_ROUTING_LAYER=M7
expect_failure chain_limit "over 40" \
  "${floorplan[@]}" RUN_LOG_NAME_STEM=selftest_chain CHECK_ODB=$placed SCAN_CHAIN_LIMIT=40
expect_failure utilization "start utilization" \
  "${floorplan[@]}" RUN_LOG_NAME_STEM=selftest_utilization CHECK_ODB=$placed ROWGROUP_TARGET_UTILIZATION=70

if ! $orfs run RUN_SCRIPT=$root/flow/checks/mutate_placed.tcl RUN_LOG_NAME_STEM=selftest_mutate \
    CHECK_ODB=$placed MUTATED_ODB=$work/mutated.odb > "$work/mutate.log" 2>&1; then
  echo "selftest: could not write the mutated design (see $work/mutate.log)"
  exit 1
fi
for pattern in "pins: in0_valid" "macros: the pins of" "chains: chain"; do
  expect_failure "mutated_${pattern%%:*}" "$pattern" \
    "${floorplan[@]}" RUN_LOG_NAME_STEM=selftest_mutated CHECK_ODB=$work/mutated.odb
done

sed -e '$a set_input_delay 0 -clock clk [get_ports no_such_port]' \
  "$root/flow/xbar_rowgroup/xbar_rowgroup.sdc" > "$work/unmatched.sdc"
expect_failure sdc_unmatched "port 'no_such_port' not found" \
  RUN_SCRIPT=$root/flow/checks/place_checks.tcl RUN_LOG_NAME_STEM=selftest_sdc \
  CHECK_ODB=$placed CHECK_SDC=$work/unmatched.sdc CHECK_MODE=func

if [ $failures -ne 0 ]; then
  echo "selftest: $failures checks did not fail as they must"
  exit 1
fi
echo "selftest: every bad input was caught"
