# ============================================================================
# slice_clock.tcl    slice clock branch balanced to the top tree
# ============================================================================

# Each slice's flip-flops are clocked one slice insertion delay after its
# clk pin. The slice pins get a symmetric tree of their own from the clk
# port, and the top's register tree is then delayed at its root until the
# mean register arrival equals the slices' pin arrival plus that delay.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db     [ord::get_db]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set trim_master   [$db findMaster BUFx2_ASAP7_75t_L]

proc add_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $output
}

# ---------------------------------------------------------------- geometry
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMax]
set port_y [$port_box yMin]

set spine_y 0
foreach entry $::slice_clock_pins {
  lassign $entry name
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set column [expr { [string range $name end end] % 4 }]
  lappend pins($column) [$inst findITerm clk]
  lappend column_xs($column) $x
  set spine_y [expr { $spine_y + $y / double([llength $::slice_clock_pins]) }]
}
foreach column {0 1 2 3} {
  set column_x($column) [expr { ([lindex $column_xs($column) 0] + [lindex $column_xs($column) 1]) / 2.0 }]
}
set pair_x(0) [expr { ($column_x(0) + $column_x(1)) / 2.0 }]
set pair_x(1) [expr { ($column_x(2) + $column_x(3)) / 2.0 }]
set root_x [expr { ($pair_x(0) + $pair_x(1)) / 2.0 }]

# ---------------------------------------------------------------- feed from the port
# Repeaters every 80 um along the spine from the clk port to the root
set feed $port_net
set step [expr { 80.0 * $micron }]
set hops [expr { int(ceil(($root_x - $port_x) / $step)) }]
for {set hop 1} {$hop < $hops} {incr hop} {
  set x [expr { $port_x + $hop * ($root_x - $port_x) / $hops }]
  set y [expr { $port_y + $hop * ($spine_y - $port_y) / $hops }]
  set feed [add_buffer slice_clock_feed_$hop $buffer_master $x $y $feed]
}

# ---------------------------------------------------------------- symmetric tree
set root [add_buffer slice_clock_root $buffer_master $root_x $spine_y $feed]
set slice_entry [[$block findInst [expr { $hops > 1 ? "slice_clock_feed_1" : "slice_clock_root" }]] findITerm A]
set slice_feed $port_net
foreach pair {0 1} {
  set pair_net($pair) [add_buffer slice_clock_pair_$pair $buffer_master $pair_x($pair) $spine_y $root]
}
foreach column {0 1 2 3} {
  set net [add_buffer slice_clock_column_$column $buffer_master $column_x($column) $spine_y $pair_net([expr { $column / 2 }])]
  foreach iterm $pins($column) {
    $iterm connect $net
  }
}

# ---------------------------------------------------------------- arrivals
# Means of the rising clock at each corner, in ps
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The view gives the earliest and latest register of the slice, and its
# insertion delay is taken midway, as the port budgets count from the mean.
proc slice_insertion { corner } {
  set text [read [open [lindex [regexp -all -inline {\S+fcv_slice_\S+\.lib} $::env(${corner}_LIB_FILES)] 0]]]
  set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  foreach side {min max} {
    if { ![regexp [string map [list SIDE $side] $pattern] $text -> value($side)] } {
      utl::error FLW 944 "no $side clock-tree path in the $corner slice view"
    }
  }
  return [expr { ($value(min) + $value(max)) / 2.0 }]
}

proc arrival_gap { corner } {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set register [sta::time_sta_ui [dict get $means $corner]]
  set total 0.0
  foreach pin [get_pins u_slice_*/clk] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set total [expr { $total + [sta::time_sta_ui [dict get $times clk $corner]] }]
  }
  set slice [expr { $total / 8.0 }]
  set insertion [slice_insertion [string toupper $corner]]
  utl::info FLW 942 [format "%s: register mean %.1f ps, slice pins %.1f ps, slice insertion %.1f ps" \
    $corner $register $slice $insertion]
  return [expr { $slice + $insertion - $register }]
}

# ---------------------------------------------------------------- balance
# A positive gap delays the register tree at its root, a negative one the
# slice feed. Big buffers take the bulk and small ones trim to within 10 ps.
set register_loads {}
foreach iterm [$port_net getITerms] {
  if { $iterm ne $slice_entry } {
    lappend register_loads $iterm
  }
}
set register_feed $port_net
set added 0
for {set round 0} {$round < 60} {incr round} {
  set gap [arrival_gap slow]
  if { abs($gap) <= 10.0 } {
    break
  }
  set master [expr { abs($gap) > 30.0 ? $buffer_master : $trim_master }]
  if { $gap > 0 } {
    set net [add_buffer register_clock_delay_$added $master [expr { $port_x + ($added + 1) * 2 * $micron }] $port_y $register_feed]
    foreach iterm $register_loads {
      $iterm disconnect
      $iterm connect $net
    }
    set register_feed $net
  } else {
    set net [add_buffer slice_clock_delay_$added $master [expr { $port_x + ($added + 1) * 2 * $micron }] [expr { $port_y + 2 * $micron }] $slice_feed]
    $slice_entry disconnect
    $slice_entry connect $net
    set slice_feed $net
  }
  incr added
}
utl::info FLW 943 [format "slice clock branch built, %d delay buffers, gap %.1f ps slow, %.1f ps fast" \
  $added $gap [arrival_gap fast]]
global_connect
