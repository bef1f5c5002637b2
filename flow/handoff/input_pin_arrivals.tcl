# ============================================================================
# input_pin_arrivals.tcl    arrivals at the slice pins, top with slice views
# ============================================================================
#
# The flat session (input_arrivals.tcl) has no timing point at a slice pin,
# so it bounds the pin's arrival from both sides. Here the top is read as
# its sign-off reads it: its final netlist and SPEF, with each slice as the
# Liberty view that the top was built on. A slice pin is then a leaf pin,
# and its arrival is taken exactly.
#
# For every slice input bit: the earliest data arrival at the pin (rise and
# fall, early analysis) less the mean clock arrival at that slice's
# registers, which the flat session of the same mode measured and wrote
# (ARRIVALS_MEANS). The launching registers are the top's or another
# slice's, whose clocks both sessions time on the same top parasitics. The
# table gives, for each group of slice inputs, the earliest over all eight
# slices and all bits. A group with no timed bit fails the run, as does
# any missing input.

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

note "slice pin arrivals  mode %s  corner %s" $mode $corner

# ---------------------------------------------------------------- inputs
set library_dir $::env(FLAT_LIBRARY_DIR)
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {family version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$version
  }
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) \
                 $::env(ARRIVALS_SLICE_LIB) $::env(ARRIVALS_MEANS) {*}$libraries]
foreach file $inputs {
  if {![file readable $file]} { lappend failures "missing input $file" }
}
if {[llength $failures]} { finish }
note "%-14s %s" "top netlist" $::env(FLAT_TOP_NETLIST)
note "%-14s %s" "top SPEF" $::env(FLAT_TOP_SPEF)
note "%-14s %s" "slice view" $::env(ARRIVALS_SLICE_LIB)
note "%-14s %s" "slice means" $::env(ARRIVALS_MEANS)

set slice_mean {}
set channel [open $::env(ARRIVALS_MEANS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 0]]
      || ![string is double -strict [lindex $line 1]]} {
    lappend failures "line of $::env(ARRIVALS_MEANS) not parsed: $line"
    continue
  }
  dict set slice_mean {*}$line
}
close $channel
for {set n 0} {$n < $slice_count} {incr n} {
  if {![dict exists $slice_mean $n]} { lappend failures "no register mean for u_slice_$n" }
}
if {[llength $failures]} { finish }

suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_liberty $::env(ARRIVALS_SLICE_LIB)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[link_design -no_black_boxes fcv_top] != 1} {
  lappend failures "link of fcv_top failed"
  finish
}
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

proc earliest {pin properties} {
  set best ""
  foreach property $properties {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$best eq "" || $value < $best} { set best $value }
  }
  return $best
}

# ---------------------------------------------------------------- clk pins
note ""
note "%-22s %10s %10s %12s" "slice clk pin (ps)" "early rise" "mean" "mean - pin"
set clock_at {}
for {set n 0} {$n < $slice_count} {incr n} {
  set pin [get_pins -quiet u_slice_$n/clk]
  set time [expr {[llength $pin] ? [earliest $pin arrival_min_rise] : ""}]
  if {$time eq ""} {
    lappend failures "no clock arrival at u_slice_$n/clk"
    continue
  }
  dict set clock_at $n $time
  set mean [dict get $slice_mean $n]
  note "%-22s %10.1f %10.1f %12.1f" u_slice_$n $time $mean [expr {$mean - $time}]
}
if {[llength $failures]} { finish }

# ---------------------------------------------------------------- data pins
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
set results {}
set unmatched {}
for {set n 0} {$n < $slice_count} {incr n} {
  foreach pin [get_pins u_slice_$n/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [regsub {^u_slice_\d+/} [get_full_name $pin] {}]
    # The supply pins of the view carry no signal
    if {$port in {clk VDD VSS}} continue
    set group ""
    foreach {name pattern} $groups {
      if {[regexp $pattern $port]} { set group $name; break }
    }
    if {$group eq ""} { lappend unmatched $port; continue }
    set time [earliest $pin {arrival_min_rise arrival_min_fall}]
    if {$time ne ""} { set time [expr {$time - [dict get $slice_mean $n]}] }
    dict lappend results $group [list $n $port $time]
  }
}
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] slice inputs in no group, first [lindex $unmatched 0]"
}

note ""
note "%-14s %6s %6s %12s  %s" "group" "bits" "timed" "pin - mean" "earliest at"
foreach {group pattern} $groups {
  if {![dict exists $results $group]} {
    lappend failures "no slice input in group $group"
    continue
  }
  set bits 0
  set untimed {}
  set best ""
  set where ""
  foreach entry [dict get $results $group] {
    lassign $entry n port time
    incr bits
    if {$time eq ""} { lappend untimed u_slice_$n/$port; continue }
    if {$best eq "" || $time < $best} { set best $time; set where u_slice_$n/$port }
  }
  set timed [expr {$bits - [llength $untimed]}]
  if {$group eq "constant"} {
    note "%-14s %6d %6d %12s  %s" $group $bits $timed "-" "held constant"
    if {$timed} { lappend failures "$timed bits of the constant inputs carry an arrival" }
    continue
  }
  if {$best eq ""} {
    lappend failures "group $group has no timed bit"
    continue
  }
  note "%-14s %6d %6d %12.1f  %s" $group $bits $timed $best $where
  if {[llength $untimed]} { note "  %d untimed, first %s" [llength $untimed] [lindex $untimed 0] }
}
finish
