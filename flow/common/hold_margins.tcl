# ============================================================================
# hold_margins.tcl    timing repair with a hold margin for scan links
# ============================================================================

# This replaces the platform's repair_timing_helper in the stages after the
# tree. A scan link whose two flip-flops hang on one tree leaf shares its
# whole clock path, so it is repaired to SCAN_HOLD_MARGIN. Every other
# endpoint, links between leaves among them, keeps HOLD_SLACK_MARGIN. The
# shared-leaf scan inputs are set false for hold during the first repair,
# and the exception is removed before the stage writes its SDC.

# Scan inputs whose launching flip-flop, behind any hold buffers, is clocked
# from the same net
proc shared_leaf_scan_inputs {} {
  set shared {}
  foreach scan_input [get_pins -hierarchical */SI] {
    set instance [get_cells -of_objects $scan_input]
    set leaf [get_nets -of_objects [get_pins [get_full_name $instance]/CLK]]
    set pin $scan_input
    while 1 {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set source [get_cells -of_objects $driver]
      if {![regexp {^hold\d+$} [get_full_name $source]]} break
      set pin [get_pins [get_full_name $source]/A]
    }
    if {[llength $driver] != 1 || [get_property $driver lib_pin_name] ne "QN"} continue
    set launch_clock [get_pins -quiet [get_full_name $source]/CLK]
    if {[llength $launch_clock] && [get_full_name [get_nets -of_objects $launch_clock]] eq [get_full_name $leaf]} {
      lappend shared $scan_input
    }
  }
  return $shared
}

proc repair_timing_helper {args} {
  set scan_inputs [shared_leaf_scan_inputs]
  utl::info FLW 941 "Scan links inside one leaf: [llength $scan_inputs]."

  # functional endpoints, links between leaves and setup
  set_false_path -hold -to $scan_inputs
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$args

  # links inside one leaf
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -verbose
}
