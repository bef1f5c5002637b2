# ============================================================================
# scan_stitch.tcl    stitch the top's own chains by location
# ============================================================================

# The slices carry chains 0 to 7. Chain 8 takes every clk flip-flop of the
# top and chain 9 every pclk flip-flop, so no chain mixes clocks. Chain 8
# runs east along the south half of the spine and back west along the north
# half, so both of its ends lie at the head, where the scan ports are.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::column [expr {round(10.8 * $micron)}]
set ::sweep_window [expr {5 * $::column}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# ---------------------------------------------------------------- clock of each flip-flop
# Before the tree a clock pin hangs on the port net, or on a clock gate
# whose own clock input does.
proc clock_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  set driver [net_driver $net]
  if {$driver eq ""} { return "" }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
  return [clock_port [[$gate findITerm CLK] getNet]]
}

set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($port)]} {
    utl::error FLW 931 "[$inst getName] is clocked from neither clk nor pclk."
  }
  set box [$inst getBBox]
  lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- order by clock group
# A scan link between two branches of the gated tree needs hold buffers:
# top-c4 put 7,284 of its 8,533 on such links (runs/top_route.rst). The
# chain therefore walks each clock gate's flip-flops as one segment, and the
# ungated flip-flops in squares of 10.8 um on either side of the
# core's middle. A gated segment is
# walked along its longer side; the report buffers' entries span their
# column. From the scan-in port at the west edge the chain takes the nearest
# free segment end, preferring the south half and eastward steps on the way
# out and the north half and westward steps on the way back, so both ends
# lie at the head.
proc clock_group {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc segments {flops middle} {
  array set members {}
  foreach flop $flops {
    lassign $flop inst x y
    set group [clock_group $inst]
    if {$group eq ""} {
      set half [expr {$y < $middle ? "s" : "n"}]
      set group "bin [expr {$x / $::column}] [expr {abs($y - $middle) / $::column}] $half"
    }
    lappend members($group) $flop
  }
  set result {}
  foreach group [lsort [array names members]] {
    set xs {}; set ys {}
    foreach flop $members($group) { lappend xs [lindex $flop 1]; lappend ys [lindex $flop 2] }
    set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
    set xm [expr {($x0 + $x1) / 2}]; set ym [expr {($y0 + $y1) / 2}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set index 1; set ends [list $x0 $ym $x1 $ym]
    } else {
      set index 2; set ends [list $xm $y0 $xm $y1]
    }
    set walk {}
    foreach flop [lsort -integer -index $index $members($group)] { lappend walk [lindex $flop 0] }
    lappend result [list $walk $ends $ym]
  }
  return $result
}

# Greedy walk over segment ends within a sweep. On the way out a step west
# costs three times its length, on the way back a step east does. Only the
# segments within a sweep window of the frontier (the westmost remaining
# segment on the way out, the eastmost on the way back) are candidates:
# plain greedy left far segments for last, and top-r1 and the first clean
# rebuild ended chain 8 at the east end of column 3, 459 um from scan_out[8]
# at the west edge, which missed its functional output budget by 104 ps at
# placement.
proc walk_segments {segments x y outward} {
  set order {}
  while {[llength $segments] > 0} {
    set frontier ""
    foreach segment $segments {
      lassign [lindex $segment 1] ax ay bx by
      set edge [expr {$outward ? min($ax, $bx) : max($ax, $bx)}]
      if {$frontier eq "" || ($outward ? $edge < $frontier : $edge > $frontier)} { set frontier $edge }
    }
    set best -1; set best_cost 0; set best_reverse 0
    set i 0
    foreach segment $segments {
      lassign [lindex $segment 1] ax ay bx by
      set edge [expr {$outward ? min($ax, $bx) : max($ax, $bx)}]
      if {abs($edge - $frontier) > $::sweep_window} { incr i; continue }
      foreach {ex ey reverse} [list $ax $ay 0 $bx $by 1] {
        set dx [expr {$ex - $x}]
        set back [expr {$outward ? max(0, -$dx) : max(0, $dx)}]
        set cost [expr {abs($dx) + abs($ey - $y) + 2 * $back}]
        if {$best < 0 || $cost < $best_cost} {
          set best $i; set best_cost $cost; set best_reverse $reverse
        }
      }
      incr i
    }
    set segment [lindex $segments $best]
    set segments [lreplace $segments $best $best]
    lassign [lindex $segment 1] ax ay bx by
    set walk [lindex $segment 0]
    if {$best_reverse} {
      set walk [lreverse $walk]; set x $ax; set y $ay
    } else {
      set x $bx; set y $by
    }
    lappend order {*}$walk
  }
  return [list $order $x $y]
}

proc chain_order {flops middle start_x start_y} {
  set south {}
  set north {}
  foreach segment [segments $flops $middle] {
    if {[lindex $segment 2] < $middle} { lappend south $segment } else { lappend north $segment }
  }
  lassign [walk_segments $south $start_x $start_y 1] out x y
  lassign [walk_segments $north $x $y 0] back x y
  return [concat $out $back]
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach chain {8 9} port {clk pclk} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBPins]
  set box [[lindex $pin 0] getBBox]
  set order($chain) [chain_order $flops($port) $middle [$box xMin] [$box yMin]]
}

# A chain may not end on a synchronizer's first stage, whose input is
# asynchronous to the chain's clock. Such a last flip-flop trades places with
# the one before it.
foreach chain {8 9} {
  set last [lindex $order($chain) end]
  if {[string match *sync_stage_1* [$last getName]]} {
    set order($chain) [concat [lrange $order($chain) 0 end-2] [list $last [lindex $order($chain) end-1]]]
  }
}

# ---------------------------------------------------------------- connect
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain {8 9} {
  # An unread input may have no net yet
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  foreach inst $order($chain) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low. The tie goes, and a buffer at the last
  # flip-flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 932 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set last [lindex $order($chain) end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED

  utl::info FLW 933 "Chain $chain: [llength $order($chain)] flip-flops."
}
close $report
