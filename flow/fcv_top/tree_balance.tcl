# ============================================================================
# tree_balance.tcl    branches and taps balanced, slices early
# ============================================================================

# The tree builder balances each branch net on its own, so the branches are
# balanced here at the slow corner, by chains of small buffers ahead of
# their branch buffers. A chain step is about 17 ps, so a gap under 9 ps is
# left. With 7 ps the steps swung from side to side and added 159 buffers
# (run top-c9a, runs/top_route.rst).

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set ::delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::delay_step   17.0
set tolerance      9.0

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- leaf buffers
# The builder left some leaf buffers of the spine's gated trees 50 um and
# more from their registers, which then read 80 ps of clock slew at SS (run
# top-c9b). Each leaf buffer is moved to the centre of its loads, ahead of
# the balancing.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match clkbuf_* [$load getName]] } {
      set loads 0
      break
    }
    if { [string match clkload* [$load getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr loads
  }
  if { !$loads } {
    continue
  }
  set x [expr { int($sum_x / $loads) }]
  set y [expr { int($sum_y / $loads) }]
  lassign [$inst getLocation] old_x old_y
  if { abs($x - $old_x) + abs($y - $old_y) > 10 * $micron } {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 966 "$moved leaf buffers moved to the centre of their registers."

# ---------------------------------------------------------------- slice insertion delay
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
set insertion(slow) [slice_insertion SLOW]
set insertion(fast) [slice_insertion FAST]

# ---------------------------------------------------------------- branch of a register
# Walks up the clock nets from a register to the branch buffer above it
proc branch_of { net } {
  global branch_cache
  set name [$net getName]
  if { [info exists branch_cache($name)] } {
    return $branch_cache($name)
  }
  set branch ""
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [$inst getName] in $::clock_branches } {
      set branch [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK" } {
          set branch [branch_of $input]
          break
        }
      }
    }
  }
  set branch_cache($name) $branch
  return $branch
}

# {branch {corner {count mean}}} in ps, slice branches at their slice pins
proc branch_arrivals {} {
  global branch_cache
  array unset branch_cache
  estimate_parasitics -placement
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    dict for {corner time} $corners {
      dict lappend sums $branch $corner [sta::time_sta_ui $time]
    }
  }
  foreach group $::clock_groups {
    set branch [[ord::get_db_block] findInst clock_${group}_slices]
    if { $branch eq "NULL" } {
      continue
    }
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk] {
        dict lappend sums clock_${group}_slices $corner [sta::time_sta_ui $time]
      }
    }
  }
  set result {}
  dict for {branch corners} $sums {
    foreach {corner time} $corners {
      dict lappend times($branch) $corner $time
    }
    foreach {corner values} $times($branch) {
      dict set result $branch $corner [list [llength $values] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]]
    }
  }
  array unset times
  return $result
}

proc branch_mean { arrivals branches corner } {
  set count 0
  set sum 0.0
  foreach branch $branches {
    if { [dict exists $arrivals $branch $corner] } {
      lassign [dict get $arrivals $branch $corner] number mean
      incr count $number
      set sum [expr { $sum + $number * $mean }]
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

# ---------------------------------------------------------------- delay ahead of a buffer
# A chain of as many steps as the gap holds, between the buffer and its feed
set ::delay_count 0
proc delay_ahead { name gap } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  set steps [expr { max(1, round($gap / $::delay_step)) }]
  for {set step 0} {$step < $steps} {incr step} {
    set delay clock_delay_$::delay_count
    incr ::delay_count
    set buffer [odb::dbInst_create $block $::delay_master $delay]
    set net [odb::dbNet_create $block ${delay}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation [expr { $x - ($step + 1) * [$block getDbUnitsPerMicron] }] $y
    $buffer setPlacementStatus PLACED
  }
  return $steps
}

# ---------------------------------------------------------------- balance
set rounds 0
set arrivals [branch_arrivals]

# branches against the latest branch of their tap
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  dict for {group branches} $::clock_tap_branches {
    set means {}
    foreach branch $branches {
      set mean [branch_mean $arrivals $branch slow]
      if { $mean ne "" } {
        lappend means $branch $mean
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {branch mean} $means {
      if { $latest - $mean > $tolerance } {
        incr added [delay_ahead $branch [expr { $latest - $mean }]]
      }
    }
  }
  if { !$added } {
    break
  }
  set arrivals [branch_arrivals]
  incr rounds
}

# taps against each other and slices early by their insertion delay. A
# slice later than the registers of its column delays every tap.
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  set ends {}
  foreach group $::clock_groups {
    dict set ends clock_tap_$group [branch_mean $arrivals [dict get $::clock_tap_branches $group] slow]
    set slices [branch_mean $arrivals clock_${group}_slices slow]
    if { $slices ne "" } {
      dict set ends clock_${group}_slices [expr { $slices + $insertion(slow) }]
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $ends]]
  dict for {branch mean} $ends {
    if { $latest - $mean > $tolerance } {
      incr added [delay_ahead $branch [expr { $latest - $mean }]]
    }
  }
  if { !$added } {
    break
  }
  set arrivals [branch_arrivals]
  incr rounds
}

# ---------------------------------------------------------------- report
foreach corner {slow fast} {
  set top_mean [branch_mean $arrivals $::clock_branches $corner]
  foreach group $::clock_groups {
    set line [format "%s %-9s" $corner $group]
    set means [lmap branch [dict get $::clock_tap_branches $group] { branch_mean $arrivals $branch $corner }]
    append line [format "  branches %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
    set slices [branch_mean $arrivals clock_${group}_slices $corner]
    if { $slices ne "" } {
      append line [format "  slices %+.1f ps" [expr { $slices + $insertion($corner) - $top_mean }]]
    }
    utl::info FLW 962 $line
  }
  utl::info FLW 963 [format "%s register mean %.1f ps" $corner $top_mean]
}
utl::info FLW 964 "register tree balanced in $rounds rounds with $::delay_count delay buffers"
global_connect
