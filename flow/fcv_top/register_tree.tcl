# ============================================================================
# register_tree.tcl    clock trunk, column taps and their branches
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx12_ASAP7_75t_L]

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

proc is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- sinks by column
# The spine's logic of column c carries the prefix g_column[c]. The rest of
# the clk net (dealer, counters, reset pipeline) belongs to the head.
set port_net [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [regexp {^g_column\\\[(\d+)\\\]} [$inst getName] -> column] } {
    set group column_$column
  } else {
    set group head
  }
  set kind [expr { [is_clock_gate $inst] ? "gates" : "registers" }]
  if { $group ni $groups } {
    lappend groups $group
  }
  lappend sinks($group,$kind) $iterm
}

# Each group's centre is that of the registers it clocks, through its gates
proc register_centre { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set leaves [list $iterm]
    if { [is_clock_gate $inst] } {
      set leaves {}
      foreach leaf [[[$inst findITerm GCLK] getNet] getITerms] {
        if { [$leaf isInputSignal] } {
          lappend leaves $leaf
        }
      }
    }
    foreach leaf $leaves {
      lassign [$leaf getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# ---------------------------------------------------------------- spine
set lower_top    0
set upper_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set lower_top [expr { max($lower_top, [$box yMax]) }]
  } else {
    set upper_bottom [expr { min($upper_bottom, [$box yMin]) }]
  }
}
set spine_y [expr { ($lower_top + $upper_bottom) / 2.0 }]

foreach group $groups {
  set members {}
  foreach kind {gates registers} {
    if { [info exists sinks($group,$kind)] } {
      lappend members {*}$sinks($group,$kind)
    }
  }
  set tap_x($group) [lindex [register_centre $members] 0]
}

# ---------------------------------------------------------------- trunk
# The columns are split into a west and an east half, and the head joins
# the west half, so every tap sits two branch buffers below the root.
set columns {}
foreach group $groups {
  if { $group ne "head" } {
    lappend columns [list $group $tap_x($group)]
  }
}
set columns [lsort -real -index 1 $columns]
set half [expr { ([llength $columns] + 1) / 2 }]
set branch_taps(west) [concat head [lmap entry [lrange $columns 0 [expr { $half - 1 }]] { lindex $entry 0 }]]
set branch_taps(east) [lmap entry [lrange $columns $half end] { lindex $entry 0 }]

foreach side {west east} {
  set xs [lmap group $branch_taps($side) { set tap_x($group) }]
  set branch_x($side) [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
}
set root_x [expr { ($branch_x(west) + $branch_x(east)) / 2.0 }]

# Repeaters at most 70 um apart from the clk port to the root
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMax]
set port_y [$port_box yMin]
set feed $port_net
set hops [expr { int(ceil(($root_x - $port_x) / (70.0 * $micron))) }]
for {set hop 1} {$hop < $hops} {incr hop} {
  set x [expr { $port_x + $hop * ($root_x - $port_x) / $hops }]
  set y [expr { $port_y + $hop * ($spine_y - $port_y) / $hops }]
  set feed [add_buffer clock_trunk_$hop $trunk_master $x $y $feed]
}
set root [add_buffer clock_trunk_root $trunk_master $root_x $spine_y $feed]

foreach side {west east} {
  set branch($side) [add_buffer clock_trunk_$side $trunk_master $branch_x($side) $spine_y $root]
  foreach group $branch_taps($side) {
    set tap($group) [add_buffer clock_tap_$group $trunk_master $tap_x($group) $spine_y $branch($side)]
    set tap_side($group) $side
  }
}

# ---------------------------------------------------------------- branches
# Ungated registers get a branch of their own, so that they can be balanced
# against the gates at the tap once the tree is built. The gates are split
# along the spine into runs of at most 40 um: given a column's 38 gates
# over 120 um as one net, the builder hung runs of 124 um on one leaf
# buffer, at 97 ps of slew on the gates' clock pins (run top-c9c).
proc gate_runs { iterms span } {
  set sorted [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [$iterm getAvgXY] 1] }]]
  set runs {}
  set run {}
  set start 0
  foreach entry $sorted {
    lassign $entry iterm x
    if { [llength $run] && $x - $start > $span } {
      lappend runs $run
      set run {}
    }
    if { ![llength $run] } {
      set start $x
    }
    lappend run $iterm
  }
  lappend runs $run
  return $runs
}

set tree_nets {}
set ::clock_groups $groups
set ::clock_branches {}
set ::clock_tap_branches {}
foreach group $groups {
  set branches {}
  if { [info exists sinks($group,gates)] } {
    set index 0
    foreach run [gate_runs $sinks($group,gates) [expr { 40 * $micron }]] {
      lappend branches clock_${group}_gates_$index $run
      incr index
    }
  }
  if { [info exists sinks($group,registers)] } {
    lappend branches clock_${group}_registers $sinks($group,registers)
  }
  foreach {name members} $branches {
    lassign [register_centre $members] x y
    set net [add_buffer $name $trunk_master $x $spine_y $tap($group)]
    lappend ::clock_branches $name
    dict lappend ::clock_tap_branches $group $name
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
  }
}

# Each column's two slices hang on a buffer of their own, fed from the
# trunk branch beside the column's tap buffer. Below the tap they came out
# 23 ps late, since the slice's insertion delay is longer than the register
# branches below a tap (run top-c9a). Column c is the c-th slice position
# from the west.
set slice_xs {}
foreach entry $::slice_clock_pins {
  lappend slice_xs [[[$block findInst [lindex $entry 0]] getBBox] xMin]
}
set slice_xs [lsort -integer -unique $slice_xs]
foreach entry $::slice_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set column [lsearch $slice_xs [[$inst getBBox] xMin]]
  lappend slice_pins(column_$column) [$inst findITerm clk]
}
foreach group [array names slice_pins] {
  set xs {}
  foreach iterm $slice_pins($group) {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set net [add_buffer clock_${group}_slices $trunk_master $x $spine_y $branch($tap_side($group))]
  foreach iterm $slice_pins($group) {
    $iterm connect $net
  }
}

# ---------------------------------------------------------------- tree builder's nets
# The builder gets the branch nets, every gated clock and pclk. Left out,
# a gated clock gets no tree, and without the list the trunk is buffered
# again.
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]

utl::info FLW 960 [format "register trunk: %d repeaters, root at %.1f um, taps %s" \
  [expr { $hops - 1 }] [expr { $root_x / $micron }] \
  [join [lmap group $groups { format "%s %.1f" $group [expr { $tap_x($group) / $micron }] }] ", "]]
utl::info FLW 961 "[llength $tree_nets] nets given to the tree builder."
