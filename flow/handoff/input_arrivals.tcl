# ============================================================================
# input_arrivals.tcl    earliest arrivals at the slice inputs, flat, at FF
# ============================================================================
#
# Measures what the slice's minimum input delays (its hold budget,
# integration notes, section 2) rest on: the earliest data arrival that the
# top brings to each slice input, counted from the mean clock arrival at
# that slice's own registers. Both levels are read flat with their
# extracted parasitics, as flat timing reads them, in one mode a session.
#
# For every slice input bit two arrivals are taken, the earliest of rise
# and fall at early (min) analysis:
#   driver  at the output pin of the leaf cell that drives the net, ahead
#           of the pin by the wire, so a lower bound of the pin's arrival
#   load    at the first input pin inside the slice that the net reaches,
#           later than the pin by the wire inside the slice
# The table gives, for each group of slice inputs, the earliest of each
# over all eight slices and all bits, and the slice input where it lies.
# A group with no timed bit fails the run, as does any missing input.

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set out_file    $::env(ARRIVALS_OUT)
set slice_count 8
set failures    {}
set lines       {}

proc note {format args} {
  set line [format $format {*}$args]
  lappend ::lines $line
  puts $line
}

proc finish {} {
  foreach failure $::failures { note "FAIL  %s" $failure }
  note "RESULT  %s" [expr {[llength $::failures] ? "FAIL" : "DONE"}]
  set channel [open $::out_file w]
  puts $channel [join $::lines \n]
  close $channel
  exit [expr {[llength $::failures] ? 1 : 0}]
}

note "slice input arrivals  mode %s  corner %s" $mode $corner

# ---------------------------------------------------------------- inputs
set library_dir $::env(FLAT_LIBRARY_DIR)
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$version
  }
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
                 $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC) {*}$libraries]
foreach file $inputs {
  if {![file readable $file]} { lappend failures "missing input $file" }
}
if {[llength $failures]} { finish }
note "%-14s %s" "top netlist" $::env(FLAT_TOP_NETLIST)
note "%-14s %s" "slice netlist" $::env(FLAT_SLICE_NETLIST)
note "%-14s %s" "top SPEF" $::env(FLAT_TOP_SPEF)
note "%-14s %s" "slice SPEF" $::env(FLAT_SLICE_SPEF)

# ---------------------------------------------------------------- libraries and link
suppress_msg 1212
# The clock gate arc is mended as flat timing mends it, so that the
# registers behind a clock gate get their clock
set work_dir [file dirname $out_file]
foreach library $libraries {
  if {[string match *_SEQ_* $library]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$mended} {
      lappend failures "no clock gate arc found to mend in $library"
      finish
    }
    set library $work_dir/[file tail $library]
    set channel [open $library w]
    puts -nonewline $channel $text
    close $channel
  }
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[link_design -no_black_boxes fcv_top] != 1} {
  lappend failures "link of fcv_top failed"
  finish
}
read_spef $::env(FLAT_TOP_SPEF)
for {set n 0} {$n < $slice_count} {incr n} {
  read_spef -path u_slice_$n $::env(FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ---------------------------------------------------------------- slice register means
proc level_of {name} {
  if {[regexp {^(u_slice_\d+)/} $name -> copy]} { return $copy }
  return top
}
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
  lappend failures "no register latency on clk"
  finish
}
set sums {}
dict for {pin corners} [dict get $latencies clk] {
  set level [level_of [get_full_name [$pin instance]]]
  dict lappend sums $level [expr {[lindex [dict values $corners] 0] * 1e12}]
}
set slice_mean {}
for {set n 0} {$n < $slice_count} {incr n} {
  if {![dict exists $sums u_slice_$n]} {
    lappend failures "no clocked register in u_slice_$n"
    continue
  }
  set values [dict get $sums u_slice_$n]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  dict set slice_mean $n [expr {$sum / [llength $values]}]
}
if {[llength $failures]} { finish }

# ---------------------------------------------------------------- arrivals
# Earliest of rise and fall at min analysis, or "" when the pin is untimed
proc earliest {pin} {
  set best ""
  foreach property {arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$best eq "" || $value < $best} { set best $value }
  }
  return $best
}

# Groups of slice inputs, in the order of the integration notes' table
set groups {
  poly          {^(poly_valid|poly_data)(\[\d+\])?$}
  shot          {^(shot_valid|shot_data)(\[\d+\])?$}
  configuration {^(cfg_tolerance|cfg_min_shot)(\[\d+\])?$}
  scan_in_0     {^scan_in\[0\]$}
  scan_in_3_1   {^scan_in\[[123]\]$}
  rst_n         {^rst_n$}
  flag_ready    {^flag_ready$}
  constant      {^(scan_en|test_mode)$}
}
set skipped {clk}
set results {}
set unmatched {}
for {set n 0} {$n < $slice_count} {incr n} {
  foreach pin [get_pins u_slice_$n/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [regsub {^u_slice_\d+/} [get_full_name $pin] {}]
    if {$port in $skipped} continue
    set group ""
    foreach {name pattern} $groups {
      if {[regexp $pattern $port]} { set group $name; break }
    }
    if {$group eq ""} { lappend unmatched $port; continue }
    # The net inside the slice, its leaf loads and its leaf driver
    set inner [expr {[$pin term] ne "NULL" ? [[$pin term] net] : [$pin net]}]
    if {$inner eq "NULL"} { dict lappend results $group [list $n $port "" ""]; continue }
    set driver_time ""
    set load_time ""
    set loads 0
    set iterator [$inner connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      if {![$leaf is_leaf]} continue
      if {[$leaf is_load] && [level_of [get_full_name $leaf]] eq "u_slice_$n"} { incr loads }
      set time [earliest $leaf]
      if {$time eq ""} continue
      set time [expr {$time - [dict get $slice_mean $n]}]
      if {[$leaf is_driver]} {
        if {$driver_time eq "" || $time < $driver_time} { set driver_time $time }
      } elseif {[$leaf is_load] && [level_of [get_full_name $leaf]] eq "u_slice_$n"} {
        if {$load_time eq "" || $time < $load_time} { set load_time $time }
      }
    }
    $iterator finish
    if {!$loads} { set load_time unloaded }
    dict lappend results $group [list $n $port $driver_time $load_time]
  }
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] slice inputs in no group, first [lindex $unmatched 0]"
}

# The means, for the session that times the slice pins themselves
set channel [open [file join $work_dir slice_means.txt] w]
dict for {n mean} $slice_mean { puts $channel "$n $mean" }
close $channel

note ""
note "%-22s %8.1f .. %8.1f ps" "slice register means" \
  [tcl::mathfunc::min {*}[dict values $slice_mean]] [tcl::mathfunc::max {*}[dict values $slice_mean]]
note ""
note "%-14s %6s %9s %6s %10s %10s  %s" "group" "bits" "unloaded" "timed" "driver" "load" "earliest load at"
foreach {group pattern} $groups {
  if {![dict exists $results $group]} {
    lappend failures "no slice input in group $group"
    continue
  }
  set bits 0
  set unloaded 0
  set timed 0
  set untimed {}
  set driver_min ""
  set load_min ""
  set where ""
  foreach entry [dict get $results $group] {
    lassign $entry n port driver_time load_time
    incr bits
    # An input bit that reaches no cell inside the slice has no hold path
    if {$load_time eq "unloaded"} { incr unloaded; continue }
    if {$load_time eq ""} { lappend untimed u_slice_$n/$port; continue }
    incr timed
    if {$driver_time ne "" && ($driver_min eq "" || $driver_time < $driver_min)} { set driver_min $driver_time }
    if {$load_min eq "" || $load_time < $load_min} {
      set load_min $load_time
      set where u_slice_$n/$port
    }
  }
  if {$group eq "constant"} {
    # Held by case analysis in both modes: no arrival is expected
    note "%-14s %6d %9d %6d %10s %10s  %s" $group $bits $unloaded $timed "-" "-" "held constant"
    if {$timed} { lappend failures "$timed bits of the constant inputs carry an arrival" }
    continue
  }
  if {!$timed || $driver_min eq ""} {
    lappend failures "group $group has no timed bit"
    continue
  }
  note "%-14s %6d %9d %6d %10.1f %10.1f  %s" $group $bits $unloaded $timed $driver_min $load_min $where
  if {[llength $untimed]} { lappend failures "group $group: [llength $untimed] of $bits bits untimed, first [lindex $untimed 0]" }
}
finish
