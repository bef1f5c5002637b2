# ============================================================================
# port_slew.tcl    input slew budget of a hardened level's timing views
# ============================================================================
#
# write_timing_model gives each input a scalar setup and hold, taken at the
# slew that the SDC puts on the port. Without set_driving_cell that slew is
# zero, and the level above reads the view as if any wire of its own were
# free. Flat timing of top-r3-e1 found the cost: the top's BUFx5 drove
# scan_in[0] of slice 7 through 43.6 fF of wire, which reached the hold
# buffer inside the slice at 457 ps of slew after 151 ps, and the buffer then
# took 304 ps. Setup missed by 85.7 ps there, while the top's sign-off on the
# view passed.
#
# So each input carries a budget: the view is written with that much slew on
# every data input (set_input_transition -max; hold keeps the sharp edge,
# which is its worst case), and each input pin of the Liberty view gets it
# as its max_transition, so that the level above repairs its wires to it and
# its sign-off checks it.

# Slew budget at every data input pin of a hardened level, in ps (the kit's
# Liberty time unit). The integration notes, section 2, give the figure.
# It lies above the slew of 1,554 of the 1,680 slice input pins in
# top-r3-e1, so that the top repairs only its long wires.
set ::port_slew_budget_ps 150

# Data inputs: every input that no clock is defined on
proc port_slew_data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
      lappend inputs $port
    }
  }
  return $inputs
}

# Before write_timing_model, with the SDC read
proc port_slew_constrain {} {
  set inputs [port_slew_data_inputs]
  if { ![llength $inputs] } {
    error "port_slew_constrain: no data inputs found"
  }
  set_input_transition -max $::port_slew_budget_ps $inputs
  puts "port slew budget: $::port_slew_budget_ps ps on [llength $inputs] data inputs"
}

# After write_timing_model: give each data input pin of the view the budget
# as its max_transition. Fails if the view has no such pin or already
# carries a limit, so that a changed writer cannot pass unseen.
proc port_slew_mark_view { lib_file } {
  # Supply pins stand in the view as plain inputs too: only the design's
  # data inputs are marked
  set data_names {}
  foreach port [port_slew_data_inputs] {
    dict set data_names [get_full_name $port] 1
  }
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if { [string first "max_transition" $text] >= 0 } {
    error "port_slew_mark_view: $lib_file already holds a max_transition"
  }
  set out ""
  set marked 0
  set lines [split $text "\n"]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    append out $line "\n"
    if { [regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent name]
         && [dict exists $data_names $name] } {
      set next [lindex $lines [expr {$i + 1}]]
      if { [regexp {^\s*direction\s*:\s*input\s*;} $next] } {
        append out $next "\n" "$indent  max_transition : $::port_slew_budget_ps ;\n"
        incr i
        incr marked
      }
    }
  }
  set expected [dict size $data_names]
  if { $marked != $expected } {
    error "port_slew_mark_view: $marked input pins marked in $lib_file, $expected data inputs in the design"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [string trimright $out "\n"]
  puts $channel ""
  close $channel
  puts "port slew budget: max_transition on $marked input pins of $lib_file"
  return $marked
}
