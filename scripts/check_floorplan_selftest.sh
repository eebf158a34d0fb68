#!/usr/bin/env bash
# ---------------------------------------------------------------------
# check_floorplan_selftest.sh: the floorplan check fails on bad inputs
# ---------------------------------------------------------------------
# Usage: check_floorplan_selftest.sh "PNR COMMAND" PLACED_SLICE.odb
set -u
run_layout=$1
placed=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

expect_fail() {
  local case=$1 item=$2 log=$scratch/$1.log
  if FLOORPLAN_LEVEL=irf_slice $run_layout scripts/check_floorplan.tcl >"$log" 2>&1; then
    echo "SELFTEST FAIL: $case passed the floorplan check"
    status=1
  elif ! grep -q "FAIL  $item" "$log"; then
    echo "SELFTEST FAIL: $case failed, but not on $item"
    tail -5 "$log"
    status=1
  else
    echo "selftest: $case fails on $item as it must"
  fi
}

# wrong routing layer setting
FLOORPLAN_DB=$placed FLOORPLAN_FLOW=tests/cases/floorplan_bad_layers.tcl \
  expect_fail bad_layers routing_layers

# a result pin moved to the north edge
if ! FLOORPLAN_DB=$placed FLOORPLAN_BAD_DB=$scratch/moved.odb \
     $run_layout tests/cases/floorplan_move_pin.tcl >"$scratch/move.log" 2>&1; then
  echo "SELFTEST FAIL: could not build the moved-pin case"
  tail -5 "$scratch/move.log"
  exit 1
fi
FLOORPLAN_DB=$scratch/moved.odb FLOORPLAN_FLOW=flow/irf_slice/2_floorplan.tcl \
  expect_fail moved_pin pin_sides

exit $status
