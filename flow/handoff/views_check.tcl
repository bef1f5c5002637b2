# ============================================================================
# views_check.tcl    read the hand-off views of one level back
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(VIEWS_LEVEL)
set view_dir $::env(VIEWS_DIR)
set failures 0

proc fail { message } {
  global failures
  puts "VIEWS FAIL $message"
  incr failures
}

# ---------------------------------------------------------------- netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(VIEWS_MACRO_LEFS) {
  read_lef $lef
}

foreach vt {L R SL} {
  foreach name [list AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz \
                  OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz \
                  SEQ_%s_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name ${vt}VT]
  }
}
foreach pattern $::env(VIEWS_MACRO_LIBS) {
  read_liberty [format $pattern slow]
}

read_verilog $view_dir/$level.v
link_design $level

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  dict set ports [$bterm getName] [$bterm getIoType]
}
puts "netlist: [dict size $ports] ports"

# ---------------------------------------------------------------- LEF
# Read after the link, so the netlist's own module is linked and not the
# abstract of the same name
read_lef $view_dir/$level.lef
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  fail "$level.lef has no macro $level"
} else {
  set lef_ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies [$mterm getName]
      continue
    }
    dict set lef_ports [$mterm getName] [$mterm getIoType]
  }
  puts "LEF: [dict size $lef_ports] signal pins, supply pins [lsort $supplies],\
        [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
  foreach supply {VDD VSS} {
    if { $supply ni $supplies } { fail "$level.lef has no supply pin $supply" }
  }
  dict for {name direction} $ports {
    if { ![dict exists $lef_ports $name] } {
      fail "$level.lef lacks port $name"
    } elseif { [dict get $lef_ports $name] ne $direction } {
      fail "$level.lef gives $name as [dict get $lef_ports $name], the netlist as $direction"
    }
  }
  dict for {name direction} $lef_ports {
    if { ![dict exists $ports $name] } { fail "$level.lef has pin $name, which the netlist lacks" }
  }
}

# ---------------------------------------------------------------- Liberty
# get_lib_pins gives every bus and every bit of it; the bits are compared.
# write_timing_model gives the supply pins as plain inputs without arcs, so
# they are only looked for.
foreach corner {slow typical fast} {
  read_liberty $view_dir/${level}_$corner.lib
  set library [sta::find_liberty ${level}_$corner]
  if { $library eq "NULL" || [$library find_liberty_cell $level] eq "NULL" } {
    fail "${level}_$corner.lib has no cell $level"
    continue
  }
  set lib_ports {}
  set supplies {}
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    if { [$pin is_bus] } continue
    if { [get_name $pin] in {VDD VSS} } {
      lappend supplies [get_name $pin]
      continue
    }
    dict set lib_ports [get_name $pin] [string toupper [get_property $pin direction]]
  }
  foreach supply {VDD VSS} {
    if { $supply ni $supplies } { fail "${level}_$corner.lib has no supply pin $supply" }
  }
  set arc_sets [llength [[$library find_liberty_cell $level] timing_arc_sets]]
  puts "${level}_$corner.lib: [dict size $lib_ports] pins, $arc_sets timing arc sets"
  if { $arc_sets == 0 } { fail "${level}_$corner.lib has no timing arcs" }
  dict for {name direction} $ports {
    if { ![dict exists $lib_ports $name] } {
      fail "${level}_$corner.lib lacks port $name"
    } elseif { [dict get $lib_ports $name] ne $direction } {
      fail "${level}_$corner.lib gives $name as [dict get $lib_ports $name], the netlist as $direction"
    }
  }
  dict for {name direction} $lib_ports {
    if { ![dict exists $ports $name] } { fail "${level}_$corner.lib has pin $name, which the netlist lacks" }
  }
}

# ---------------------------------------------------------------- SPEF
foreach corner {slow typical fast} {
  read_spef $view_dir/${level}_$corner.spef
}

# ---------------------------------------------------------------- mode SDC
# Every clock of the mode must exist once the file is read; an object that
# the file names but the netlist lacks is a warning, which the make target
# refuses.
foreach {mode clocks} $::env(VIEWS_MODE_CLOCKS) {
  read_sdc $view_dir/${level}_$mode.sdc
  foreach clock [split $clocks ,] {
    if { [get_clocks -quiet $clock] eq "" } { fail "${level}_$mode.sdc defines no clock $clock" }
  }
  puts "${level}_$mode.sdc: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
}

if { $failures > 0 } {
  puts "VIEWS FAIL $level: $failures faults"
  exit 1
}
puts "VIEWS PASS $level"
