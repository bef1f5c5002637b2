# ============================================================================
# eco.tcl    ECO round on the routed top
# ============================================================================
#
# Run by 'make top-eco' through ORFS's run target, so the platform, corners
# and settings are the flow's. It reads the router's output with its fill
# (5_3_fillcell.odb), so a second run starts from the same database, and
# writes 5_4_eco.odb, which top.mk copies to 5_route.odb for the finish
# stages. The round, in order:
#   1. parasitics extracted from the routed wires, at both corners;
#   2. slew and capacitance repair, with test_mode's case analysis lifted,
#      since the flow holds it constant and so never buffers its net;
#   3. clock nets whose register, clock gate or slice clock pins see more
#      than the clock slew target at the slow corner: a larger driver, then
#      one repeater at the far sinks;
#   4. setup, then hold repair, each with a margin for the difference
#      between this extraction and sign-off's;
#   5. only new and resized cells legalized, then the whole top routed
#      again from a fresh global route, antenna repair, fill, supply
#      connection.
# FCV_ECO_DRY = 1 stops after the edits, for a look at what they would be.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set setup_margin  $::env(FCV_ECO_SETUP_MARGIN)
set hold_margin   $::env(FCV_ECO_HOLD_MARGIN)
set clock_slew    $::env(FCV_ECO_CLOCK_SLEW)
set repeater_span $::env(FCV_ECO_REPEATER_SPAN)
set repeater_cell $::env(FCV_ECO_REPEATER_CELL)

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
proc extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef $spef
}

# Clock pins (register clocks and clock buffer inputs) over a slew target,
# as {pin slew_ps net} at the slow corner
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
  set misses [clock_slew_misses $::clock_slew]
  puts "clock pins over $::clock_slew ps at the slow corner: [llength $misses]"
  foreach miss [lrange [lsort -real -decreasing -index 1 $misses] 0 19] {
    puts [format "  %-60s %6.1f ps  %s" {*}$miss]
  }
}

extract before
report_state "before the round"

# ---------------------------------------------------------------- snapshot
proc snapshot { } {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
set before [snapshot]

remove_fillers

# ---------------------------------------------------------------- 2. slew and capacitance
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- 3. clock slew
# A clock net whose register pins see too much slew first gets the largest
# driver of its kind; a net still over then gets one repeater at the far
# sinks, which it drives, where they lie beyond one repeater span from the
# driver. No chains: each repeater adds latency to its sinks.
proc clock_driver { net_name } {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  if { $driver eq "" } { return "NULL" }
  return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
}

set upsized 0
foreach net_name [lsort -unique [lmap miss [clock_slew_misses $clock_slew] { lindex $miss 2 }]] {
  set inst [clock_driver $net_name]
  if { $inst eq "NULL" } { continue }
  set master [[$inst getMaster] getName]
  if { [regexp {^BUF[^_]*_ASAP7_75t_(.*)$} $master -> vt] } {
    set target BUFx24_ASAP7_75t_$vt
  } elseif { [regexp {^ICG[^_]*_ASAP7_75t_(.*)$} $master -> vt] } {
    set target ICGx5_ASAP7_75t_$vt
  } else {
    continue
  }
  if { $master ne $target } {
    $inst swapMaster [[ord::get_db] findMaster $target]
    utl::info FLW 950 "Clock net $net_name: driver [$inst getName] $master to $target."
    incr upsized
  }
}

proc legal_point { x y } {
  set core [$::block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - 2000, $x)) }]
  set y [expr { max([$core yMin], min([$core yMax] - 2000, $y)) }]
  return [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

set repeaters 0
foreach net_name [lsort -unique [lmap miss [clock_slew_misses $clock_slew] { lindex $miss 2 }]] {
  set inst [clock_driver $net_name]
  if { $inst eq "NULL" } { continue }
  lassign [$inst getLocation] dx dy
  set far {}
  set sx 0; set sy 0
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
    if { abs($lx - $dx) + abs($ly - $dy) > $repeater_span * 1000 } {
      lappend far $load
      set sx [expr { $sx + $lx }]; set sy [expr { $sy + $ly }]
    }
  }
  if { [llength $far] == 0 } { continue }
  set name "eco_clock_repeater_$repeaters"
  insert_buffer -net $net_name -load_pins $far -buffer_cell $repeater_cell \
    -location [legal_point [expr { $sx / [llength $far] }] [expr { $sy / [llength $far] }]] \
    -buffer_name $name -net_name "${name}_net"
  utl::info FLW 951 "Clock net $net_name: a repeater for [llength $far] sinks beyond $repeater_span um."
  incr repeaters
}
utl::info FLW 952 "$upsized clock drivers upsized, $repeaters clock repeaters inserted."
report_state "after the clock slew step, parasitics of the routed wires where untouched"

# ---------------------------------------------------------------- 4. timing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

# ---------------------------------------------------------------- 5. legalize the changes
# Cells that the round did not touch are locked, so only new and resized
# cells move.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
  } elseif { ![[$inst getMaster] isFiller] } {
    lappend changed_insts $inst
  }
}
utl::info FLW 953 "[llength $changed_insts] cells new or resized."
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Every net on a new, resized or moved cell, or whose pins changed, is routed again
set after [snapshot]
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } { dict set changed_nets [$net getName] $net }
  }
}
set removed 0
foreach name [dict keys $before] {
  if { ![dict exists $after $name] && ![string match FILLER_* $name] } {
    utl::info FLW 954 "Removed: $name"
    incr removed
  }
}
utl::info FLW 956 "$removed cells removed, fill aside."
utl::info FLW 955 "[dict size $changed_nets] nets changed."

if { [info exists ::env(FCV_ECO_DRY)] && $::env(FCV_ECO_DRY) } {
  report_state "after the edits (dry run)"
  exit
}

# ---------------------------------------------------------------- route
# Destroying only the changed nets' wires and routing them incrementally
# started the router's first pass at more than a million violations on
# top-r1, against about 20,000 for the whole top from global routes. Every
# signal wire is therefore destroyed, and the top is routed again from a
# fresh global route with the route stage's settings.
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 957 "$destroyed signal wires destroyed."

set grt_args {}
append_env_var grt_args dbProcessNode -db_process_node 1
append_env_var grt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var grt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$grt_args
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
# The routed database before fill, to take up the round from if what
# follows fails
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract after
report_state "after the round"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
