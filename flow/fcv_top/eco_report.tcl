# ============================================================================
# eco_report.tcl    timing and slew state of an ECO session
# ============================================================================

# Clock pins of registers, clock gates and slices (not of the tree's own
# buffers) over a slew target, as {pin slew_ps net}, at the slow corner
proc clock_slew_misses { limit } {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "input" } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } { continue }
    if { [string match {BUF*} [[[$iterm getInst] getMaster] getName]] } { continue }
    if { [string match {INV*} [[[$iterm getInst] getMaster] getName]] } { continue }
    set slew [get_property $pin slew_max]
    if { $slew > $limit } {
      lappend misses [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return $misses
}

proc report_state { label } {
  puts "==== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set misses [clock_slew_misses $::env(FCV_ECO_CLOCK_SLEW)]
  puts "clock pins over $::env(FCV_ECO_CLOCK_SLEW) ps at the slow corner: [llength $misses]"
  foreach miss [lrange [lsort -real -decreasing -index 1 $misses] 0 19] {
    puts [format "  %-60s %6.1f ps  %s" {*}$miss]
  }
}
