# ============================================================================
# eco_report.tcl    timing and slew state of an ECO session
# ============================================================================

proc report_state { label } {
  puts "==== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
}
