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

# ---------------------------------------------------------------- order by location
# Columns of 10.8 um are walked in a serpentine, west to east on the way out
# and east to west on the way back.
proc serpentine {flops outward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set col [expr {$x / $::column}]
    if {!$outward} { set col [expr {-$col}] }
    set along [expr {$col % 2 ? -$y : $y}]
    lappend keyed [list $inst $col $along]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
foreach flop $flops(clk) {
  if {[lindex $flop 2] < $middle} { lappend south $flop } else { lappend north $flop }
}
set order(8) [concat [serpentine $south 1] [serpentine $north 0]]
set order(9) [serpentine $flops(pclk) 1]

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
