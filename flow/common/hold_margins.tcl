# ============================================================================
# hold_margins.tcl    timing repair with a hold margin for scan links
# ============================================================================

# This replaces the platform's repair_timing_helper in the stages after the
# tree. Functional endpoints are repaired to HOLD_SLACK_MARGIN with the scan
# inputs set false for hold, then the scan inputs alone to
# SCAN_HOLD_MARGIN. The exception is removed again before the stage writes
# its SDC.
proc repair_timing_helper {args} {
  set scan_inputs [get_pins -hierarchical */SI]

  # functional endpoints and setup
  set_false_path -hold -to $scan_inputs
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$args

  # scan links
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
}
