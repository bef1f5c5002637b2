# ============================================================================
# eco.tcl    ECO edits on the routed top, routed incrementally
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The first round edits the router's output with its fill, the second the
# first round's output (top.mk, top-eco)
if { ![info exists ::env(FCV_ECO_EDIT_INPUT)] } {
  set ::env(FCV_ECO_EDIT_INPUT) 5_3_fillcell.odb
  set ::env(FCV_ECO_EDIT_SPEF) 5_4_eco_before.spef
}
# The constraints are read once the parasitics are in (read_constraints)
load_design $::env(FCV_ECO_EDIT_INPUT) 5_4_eco_empty.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] eco_report.tcl]
set block [ord::get_db_block]

set setup_margin $::env(FCV_ECO_SETUP_MARGIN)
set hold_margin  $::env(FCV_ECO_HOLD_MARGIN)

# ---------------------------------------------------------------- parasitics
# Extracted in a session of its own (eco_extract.tcl), which must not write
# the database. The placement estimate goes in first: the SPEF replaces it
# on every net that it holds, and each net that the edits make or change
# is estimated again from its placement. Without it such a net is timed
# with no wire (EST-0027), and hold is repaired short.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FCV_ECO_EDIT_SPEF)
}
read_constraints
report_state "before the edits"

# ---------------------------------------------------------------- snapshot
proc signal_net { net } {
  return [expr { ![$net isSpecial] && [lsearch {POWER GROUND} [$net getSigType]] < 0 }]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isFiller] } { continue }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if { [signal_net $net] } { dict set nets [$net getName] [net_pins $net] }
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- slices' clock
source [file join [file dirname [info script]] eco_balance.tcl]
balance_slices
report_state "after the slices' clock balance"

# ---------------------------------------------------------------- slew and capacitance
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- timing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

# ---------------------------------------------------------------- legalize
# Cells that the edits did not touch are locked, so only new and resized
# cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- changed nets
# A net is routed again when its pins changed or one of its cells is new,
# resized or moved. The wires of every other net stay as the router left
# them.
lassign [snapshot] cells_after nets_after
set moved {}
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state } {
    lappend moved $name
  }
}
set changed [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
    dict set changed $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [signal_net $net] } { dict set changed [$net getName] 1 }
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if { ![dict exists $cells_after $name] } { incr removed }
}
utl::info FLW 953 "[llength $moved] cells new, resized or moved, $removed removed."
utl::info FLW 955 "[dict size $changed] nets changed."

if { [info exists ::env(FCV_ECO_DRY)] && $::env(FCV_ECO_DRY) } {
  report_state "after the edits (dry run)"
  exit
}

set destroyed 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 957 "$destroyed wires destroyed."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
report_state "after the edits, extracted parasitics where untouched"

# The detailed route runs in a session of its own (eco_route.tcl), as the
# route stage does
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
