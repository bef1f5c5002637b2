# ============================================================================
# metal_report.tcl    timing of the paths that the metal change made
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_metal_empty.sdc
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics and mode
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set mode $::env(FCV_METAL_MODE)
cd $::env(FCV_ROOT)
read_sdc $::env(FCV_METAL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- changed endpoints
# Every new net ends at one of these pins, and so does every path through
# a tapped net's new load. Each is timed for setup at SS and hold at FF.
# The scan enable pin of the new register takes a constant and is left out.
set edits [open $::env(LOG_DIR)/6_metal_edits.log]
set endpoints {}
set links {}
while { [gets $edits line] >= 0 } {
  if { ![regexp {^(\S+)/(\S+)\s} $line -> inst_name pin_name] } { continue }
  set pin $inst_name/$pin_name
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } { utl::error FLW 940 "No instance for $pin in the edit log." }
  set iterm [$inst findITerm $pin_name]
  if { ![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" || $pin_name eq "SE" } { continue }
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } { continue }
  lappend endpoints $pin
  if { $pin_name eq "SI" } { lappend links $pin }
}
close $edits
set endpoints [lsort -unique $endpoints]
if { [llength $endpoints] == 0 } { utl::error FLW 941 "The edit log names no register input." }

set margin $::env(FCV_METAL_LINK_MARGIN)
set failed 0
set report [open $::env(REPORTS_DIR)/6_metal_paths_$mode.txt w]
puts $report [format "%-44s %-6s %12s %12s" endpoint mode "setup SS ps" "hold FF ps"]
foreach pin $endpoints {
  set slacks {}
  foreach {kind scene} {max slow min fast} {
    set paths [find_timing_paths -to [sta::find_pin $pin] -path_delay $kind -scenes $scene]
    if { [llength $paths] == 0 } {
      utl::warn FLW 947 "$pin has no $kind path in $mode."
      lappend slacks "untimed"
      incr failed
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks [format "%.1f" $slack]
    set floor [expr { $kind eq "min" && [lsearch $links $pin] >= 0 ? $margin : 0 }]
    if { $slack < $floor } {
      utl::warn FLW 943 [format "%s %s slack %.1f ps is under %.1f ps in %s." $pin $kind $slack $floor $mode]
      incr failed
    }
  }
  puts $report [format "%-44s %-6s %12s %12s" $pin $mode {*}$slacks]
}
close $report

foreach pin $endpoints {
  report_checks -to [sta::find_pin $pin] -path_delay max -scenes slow -fields {slew cap} -digits 1
  report_checks -to [sta::find_pin $pin] -path_delay min -scenes fast -fields {slew cap} -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if { $failed } {
  utl::error FLW 944 "$failed changed paths miss in $mode."
}
utl::info FLW 945 "[llength $endpoints] changed endpoints meet setup and hold in $mode, scan links with $margin ps."
