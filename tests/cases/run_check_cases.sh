#!/usr/bin/env bash
# Bad inputs that the own sign-off checks must refuse

set -u
stage_db=${1:?usage: run_check_cases.sh STAGE_ODB TOP_ODB}
top_db=${2:?usage: run_check_cases.sh STAGE_ODB TOP_ODB}
cases=tests/cases
work=build/checks/cases
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Run one case, which passes when the check stops with the expected message
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  echo "case $name: checking"
  if "$@" > "$log" 2>&1; then
    echo "case $name: FAIL (the check passed)"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "case $name: ok, stopped with: $(grep -m1 -- "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL (stopped without '$pattern', see $log)"
    failed=$((failed + 1))
  fi
}

# Copy a database and change it by a case script, and run its check unless the change failed
check_copy() {
  local name=$1 source=$2 edit=$3
  shift 3
  cp "$source" "$work/$name.odb"
  if ! CASE_DB=$work/$name.odb openroad -no_init -exit "$edit" > "$work/$name.edit.log" 2>&1; then
    echo "case $name: FAIL (the change did not apply, see $work/$name.edit.log)"
    failed=$((failed + 1))
    return
  fi
  expect_failure "$name" "$@"
}

# Arrivals and summaries of flat timing
expect_failure tap_arrivals_wide "MISS" tclsh scripts/check_tap_spread.tcl $cases/tap_arrivals_wide.tsv
expect_failure tap_arrivals_unclocked "cannot parse" tclsh scripts/check_tap_spread.tcl $cases/tap_arrivals_unclocked.tsv
expect_failure tap_arrivals_missing "cannot read" tclsh scripts/check_tap_spread.tcl $work/missing/tap_arrivals.tsv
expect_failure clock_arrivals_skewed "MISS" tclsh scripts/check_clock_skew.tcl $cases/clock_arrivals_skewed.tsv
expect_failure clock_arrivals_late "MISS" tclsh scripts/check_insertion_delay.tcl $cases/clock_arrivals_late.tsv
expect_failure clock_arrivals_wrong_file "no arrival header" tclsh scripts/check_insertion_delay.tcl $cases/tap_arrivals_wide.tsv
expect_failure flat_summary_negative "MISS" tclsh scripts/check_flat_slack.tcl $cases/flat_summary_negative.txt
expect_failure flat_timing_missing_inputs "cannot read" env FLAT_CORNER=ss FLAT_MODE=func FLAT_OUT=$work \
  FLAT_TOP_NETLIST=$work/missing.v FLAT_STAGE_NETLIST=$work/missing.v FLAT_TOP_SPEF=$work/missing.spef \
  FLAT_STAGE_SPEF=$work/missing.spef sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Port budgets tighter than the top's tree delivers, and comparisons of boundaries that can't be read
expect_failure budgets_tight "MISS" env TOP_BUILD_DIR=build/mat_top THREADS=4 SDC_FILE=constraints/mat_top.func.sdc \
  BUDGETS_CHECK=$cases/budgets_tight.tcl openroad -threads 4 -no_init -exit scripts/port_budgets.tcl
expect_failure boundaries_missing "cannot read" tclsh scripts/compare_boundaries.tcl $work/compare.txt \
  $work/missing/boundaries.rpt $work/missing/boundaries.rpt
expect_failure boundaries_wrong_file "no boundary header" tclsh scripts/compare_boundaries.tcl $work/compare.txt \
  $cases/flat_summary_negative.txt $cases/flat_summary_negative.txt

# Databases with too many hold cells, a hold cell of no known step, too many SLVT cells, a square
# partition and a wide channel
check_copy hold_buffers_excess "$stage_db" $cases/hold_buffers_excess.tcl "MISS" env CHECK_DBS=$work/hold_buffers_excess.odb \
  openroad -no_init -exit scripts/check_hold_buffers.tcl
check_copy hold_buffers_flow_cells "$stage_db" $cases/hold_buffers_flow_cells.tcl "MISS" \
  env CHECK_DBS=$work/hold_buffers_flow_cells.odb openroad -no_init -exit scripts/check_hold_buffers.tcl
check_copy hold_buffers_unknown_step "$stage_db" $cases/hold_buffers_unknown_step.tcl "matches no hold insertion step" \
  env CHECK_DBS=$work/hold_buffers_unknown_step.odb openroad -no_init -exit scripts/check_hold_buffers.tcl
check_copy slvt_excess "$stage_db" $cases/slvt_excess.tcl "MISS" env CHECK_DBS=$work/slvt_excess.odb openroad -no_init -exit scripts/check_slvt.tcl
check_copy outline_square "$stage_db" $cases/outline_square.tcl "MISS" env CHECK_DB=$work/outline_square.odb \
  openroad -no_init -exit scripts/check_partition_outline.tcl
check_copy channel_wide "$top_db" $cases/channel_wide.tcl "MISS" env CHECK_DB=$work/channel_wide.odb openroad -no_init -exit scripts/check_channels.tcl
expect_failure database_missing "cannot read" env CHECK_DBS="$stage_db $work/missing.odb" \
  openroad -no_init -exit scripts/check_slvt.tcl

echo "check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
