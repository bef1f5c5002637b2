# ============================================================================
# eco_balance.tcl    the slices' clock set on the routed, extracted top
# ============================================================================

# Sourced by eco.tcl once the extracted parasitics are read, ahead of the
# timing repair. The trunk's routed layers, and with them the slices'
# balance against the top's registers, are known only once the wires are
# final: between two global routes of one placement the slices moved by 10
# to 20 ps (runs/top_route.rst, section Second attempt at the slices'
# balance). The balance is therefore set here, on the extracted
# parasitics, in two steps that can only add delay:
#
# * If a column's slices lie late, midway between SS and FF, every tap
#   gets one buffer between it and its branches, so that all the top's
#   registers move together; the option is the least that leaves no
#   column late.
# * A column whose slices lie more than 3 ps early gets buffers between
#   its slice buffer and its two slices; it keeps the option that brings
#   its worse corner nearest the top's register mean.
#
# Each option is tried on every such buffer at once and taken back. Only
# the nets at the new buffers are routed again; the trunk keeps its wires.
# The first round's estimate of the taps' new nets was 10.6 ps fast at SS
# once routed (run top-r6a), so a second round, on the first round's
# extraction, sets the slices again after the first round's route.
# The last buffer drives the old loads, so that they keep a strong driver.
# New clock wires are estimated on M6, where the taps' nets of top-r4 ran.

set ::balance_options {
  {BUFx12_ASAP7_75t_L}
  {BUFx8_ASAP7_75t_L}
  {BUFx6f_ASAP7_75t_L}
  {BUFx4_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set ::tap_options {
  {BUFx12_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set ::balance_tolerance 3.0

# The ECO stage runs two rounds; the second finds the chains of the first
# and sets what the routing of the first left (top.mk, top-eco)
set ::eco_round [expr { [info exists ::env(FCV_ECO_ROUND)] ? $::env(FCV_ECO_ROUND) : 1 }]
set ::chain_tag [expr { $::eco_round == 1 ? "eco" : "eco$::eco_round" }]

# The last cell of a buffer's chains from earlier rounds, or the buffer
proc chain_end { buffer } {
  set block [ord::get_db_block]
  set end $buffer
  while { 1 } {
    set next ""
    foreach iterm [[[[$block findInst $end] findITerm Y] getNet] getITerms] {
      if { [string match ${buffer}_eco*_* [[$iterm getInst] getName]] && [$iterm isInputSignal] } {
        set next [[$iterm getInst] getName]
      }
    }
    if { $next eq "" } {
      return $end
    }
    set end $next
  }
}

# {slice buffer {slice instances}}
proc slice_columns {} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^clock_column_\d+_slices$} [$inst getName]] } { continue }
    set slices {}
    foreach iterm [[[[[ord::get_db_block] findInst [chain_end [$inst getName]]] findITerm Y] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] getName] eq "fcv_slice" } {
        lappend slices [[$iterm getInst] getName]
      }
    }
    if { [llength $slices] } {
      dict set columns [$inst getName] $slices
    }
  }
  return $columns
}

# {slow fast}: the mean offset of a column's slices
proc column_offset { offsets slices } {
  set result {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach slice $slices {
      set sum [expr { $sum + [dict get $offsets $slice $corner] }]
    }
    lappend result [expr { $sum / [llength $slices] }]
  }
  return $result
}

# A load that follows the chain: the slices behind a slice buffer, every
# load behind a tap
proc chain_load { buffer iterm } {
  if { [string match clock_tap_* $buffer] } {
    return [expr { [$iterm isInputSignal] && [[$iterm getInst] getName] ne $buffer }]
  }
  return [expr { [[[$iterm getInst] getMaster] getName] eq "fcv_slice" }]
}

# Puts the masters in a chain between the buffer and its loads; returns
# the cells made
proc insert_chain { buffer masters } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inst [$block findInst [chain_end $buffer]]
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [chain_load $buffer $iterm] } {
      lappend loads $iterm
    }
  }
  set feed $net
  set made {}
  set index 0
  foreach master $masters {
    set name ${buffer}_${::chain_tag}_$index
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $output
    $cell setLocation [expr { $x + ($index + 1) * [$block getDbUnitsPerMicron] }] $y
    $cell setPlacementStatus PLACED
    lappend made $name
    set feed $output
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  est::estimate_parasitic_net [sta::find_net [$net getName]]
  foreach name $made {
    est::estimate_parasitic_net [sta::find_net [[[[$block findInst $name] findITerm Y] getNet] getName]]
  }
  return $made
}

proc remove_chain { buffer made } {
  set block [ord::get_db_block]
  set net [[[$block findInst [lindex $made 0]] findITerm A] getNet]
  set last [[[$block findInst [lindex $made end]] findITerm Y] getNet]
  foreach iterm [$last getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach name $made {
    set cell [$block findInst $name]
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}

proc balance_slices {} {
  set block [ord::get_db_block]
  set_wire_rc -clock -layer M6
  set columns [slice_columns]
  if { [dict size $columns] == 0 } {
    utl::error FLW 946 "no slice buffer found for the clock balance"
  }
  set taps {}
  foreach inst [$block getInsts] {
    if { [string match clock_tap_* [$inst getName]] } {
      lappend taps [$inst getName]
    }
  }
  set offsets [slice_offsets]
  set latest -1e9
  dict for {buffer slices} $columns {
    lassign [column_offset $offsets $slices] slow fast
    utl::info FLW 947 [format "%s: slices %+.1f ps at SS, %+.1f ps at FF" $buffer $slow $fast]
    set latest [expr { max($latest, [slice_centre $slow $fast]) }]
  }

  # taps, when a column is late
  set changed {}
  if { $latest > $::balance_tolerance } {
    set chosen {}
    foreach masters $::tap_options {
      set made {}
      foreach tap $taps {
        dict set made $tap [insert_chain $tap $masters]
      }
      set trial [slice_offsets]
      set latest -1e9
      dict for {buffer slices} $columns {
        lassign [column_offset $trial $slices] slow fast
        set latest [expr { max($latest, [slice_centre $slow $fast]) }]
      }
      utl::info FLW 971 [format "taps with %s: latest column %+.1f ps (midway, SS)" [join $masters " + "] $latest]
      dict for {tap cells} $made {
        remove_chain $tap $cells
      }
      set chosen $masters
      if { $latest <= -$::balance_tolerance } {
        break
      }
    }
    foreach tap $taps {
      insert_chain $tap $chosen
      lappend changed $tap
    }
    utl::info FLW 972 "[llength $taps] taps take [join $chosen { + }]"
    set offsets [slice_offsets]
  }

  # slices, where early
  set early {}
  dict for {buffer slices} $columns {
    lassign [column_offset $offsets $slices] slow fast
    set best($buffer) [list {} $slow $fast [slice_miss $slow $fast]]
    if { [slice_centre $slow $fast] < -$::balance_tolerance } {
      lappend early $buffer
    }
  }
  foreach masters $::balance_options {
    if { ![llength $early] } { break }
    set made {}
    foreach buffer $early {
      dict set made $buffer [insert_chain $buffer $masters]
    }
    set trial [slice_offsets]
    foreach buffer $early {
      lassign [column_offset $trial [dict get $columns $buffer]] slow fast
      set miss [slice_miss $slow $fast]
      utl::info FLW 948 [format "%s with %s: %+.1f ps at SS, %+.1f ps at FF" $buffer [join $masters " + "] $slow $fast]
      if { $miss < [lindex $best($buffer) 3] - 0.5 } {
        set best($buffer) [list $masters $slow $fast $miss]
      }
      remove_chain $buffer [dict get $made $buffer]
    }
  }
  set cells 0
  foreach buffer $early {
    lassign $best($buffer) masters slow fast
    if { [llength $masters] } {
      insert_chain $buffer $masters
      incr cells [llength $masters]
      lappend changed $buffer
    }
    utl::info FLW 949 [format "%s takes %s: %+.1f ps at SS, %+.1f ps at FF" $buffer \
      [expr { [llength $masters] ? [join $masters " + "] : "nothing" }] $slow $fast]
  }
  utl::info FLW 950 "slices' clock balanced with $cells buffers in [llength $early] of [dict size $columns] columns"

  # The trials leave the estimator with nets that it holds as changed, and
  # the repair then stops (EST-0104). The parasitics are therefore set up
  # as at the start of the session, extracted where the wires stay, and the
  # nets at the new buffers are estimated from placement.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FCV_ECO_EDIT_SPEF)
  }
  foreach buffer $changed {
    set index 0
    set cell [$block findInst ${buffer}_${::chain_tag}_0]
    est::estimate_parasitic_net [sta::find_net [[[$cell findITerm A] getNet] getName]]
    while { [set cell [$block findInst ${buffer}_${::chain_tag}_$index]] ne "NULL" } {
      est::estimate_parasitic_net [sta::find_net [[[$cell findITerm Y] getNet] getName]]
      incr index
    }
  }
}
