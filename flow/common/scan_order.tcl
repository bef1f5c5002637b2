# ============================================================================
# scan_order.tcl    chain order by clock gate and tree leaf
# ============================================================================

# A link whose two flip-flops hang on different clock gates or tree leaves
# sees the skew between two branches of the tree. In slice-r5, 2,844 of the
# 3,558 links across clock gates took a hold buffer, against 113 of the
# 1,808 links inside one leaf. Each chain therefore keeps its flip-flops and
# its ends, and is walked again one leaf at a time, the leaves of one clock
# gate together, in the order in which the stitch first met them.

set block [ord::get_db_block]

# ---------------------------------------------------------------- chains as stitched
# Each chain is walked from its scan_in port, or the port's buffer, along
# the scan inputs to scan_out_buffer_N, as scan_stitch.tcl left it.
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict set starts $chain $net
  set flops {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next $inst }
      if {[$inst getName] eq "scan_out_buffer_$chain"} { set end $inst }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    if {[llength $flops] > 100000} { utl::error FLW 931 "Chain $chain does not end." }
  }
  if {![info exists end] || [[$end findITerm A] getNet] ne $net} {
    utl::error FLW 933 "Chain $chain does not end at scan_out_buffer_$chain."
  }
  unset end
  dict set chains $chain $flops
}

proc clock_gate {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return root }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return root }
  }
  utl::error FLW 932 "Clock tree deeper than 32 levels at [$driver getName]."
}

# ---------------------------------------------------------------- reorder and reconnect
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set crossings 0
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set start [dict get $starts $chain]
  set end_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$end_buffer eq "NULL"} { utl::error FLW 933 "No scan_out_buffer_$chain." }

  set gate_rank {}
  set leaf_rank {}
  set keyed {}
  set index 0
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    set gate [clock_gate $leaf]
    if {![dict exists $gate_rank $gate]} { dict set gate_rank $gate [dict size $gate_rank] }
    if {![dict exists $leaf_rank [$leaf getName]]} { dict set leaf_rank [$leaf getName] [dict size $leaf_rank] }
    lappend keyed [list $inst [dict get $gate_rank $gate] [dict get $leaf_rank [$leaf getName]] $index]
    incr index
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]

  set previous $start
  set previous_leaf ""
  foreach entry $ordered {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
    set previous_leaf $leaf
    puts $report "$chain [$inst getName]"
  }
  set end_input [$end_buffer findITerm A]
  $end_input disconnect
  $end_input connect $previous
  utl::info FLW 934 "Chain $chain: [llength $ordered] flip-flops on [dict size $leaf_rank] leaves of [dict size $gate_rank] clock gates."
}
close $report
utl::info FLW 935 "Links between leaves after reordering: $crossings."
