# ============================================================================
# ir_floorplan.tcl    static drop of the top grid from the bumps
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set ir_dir   $::env(IR_DIR)

# ---------------------------------------------------------------- design
foreach vt {L R} {
  foreach name {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz
                SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $name ${vt}VT]
  }
}
read_liberty $::env(SLICE_VIEWS)/fcv_slice_slow.lib
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

# ---------------------------------------------------------------- resistance
# The platform gives M8 and M9 no resistance. Both get the 0.4 ohm a square
# that the sign-off analysis reads on them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ---------------------------------------------------------------- own cells
# The top's own cells take the activity of the slice estimate. They draw
# current only where they are placed, so a floorplan database counts none.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.5
report_power

# ---------------------------------------------------------------- virus power of own cells
# IR_INSTANCE_POWER names a sign-off power run's instances.tsv. Its figures
# replace the estimate for every own cell that the database shares with that
# run, so the clock tree's leaf buffers draw their virus current.
set block [ord::get_db_block]
if { [info exists ::env(IR_INSTANCE_POWER)] && $::env(IR_INSTANCE_POWER) ne "" } {
  set stream [open $::env(IR_INSTANCE_POWER)]
  set header [split [gets $stream] \t]
  if { [lindex $header 0] ne "instance" || [lindex $header end] ne "total_w" } {
    utl::error FLW 922 "$::env(IR_INSTANCE_POWER): header is not instance ... total_w"
  }
  set found 0
  set missing 0
  set found_w 0.0
  while { [gets $stream line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]] } {
      utl::error FLW 923 "$::env(IR_INSTANCE_POWER): unparsed line '$line'"
    }
    # The run lists names without the database's escapes before brackets
    set inst [$block findInst [lindex $fields 0]]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $fields 0]]]
    }
    if { $inst eq "NULL" } {
      incr missing
      continue
    }
    if { [[$inst getMaster] getName] eq "fcv_slice" } {
      continue
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [lindex $fields end]
    incr found
    set found_w [expr { $found_w + [lindex $fields end] }]
  }
  close $stream
  if { $found == 0 } {
    utl::error FLW 924 "$::env(IR_INSTANCE_POWER): no instance of this database"
  }
  puts [format "FIGURE own_power_mw %.2f" [expr { $found_w * 1e3 }]]
  puts "FIGURE own_instances_set $found"
  puts "FIGURE own_instances_missing $missing"
}

# ---------------------------------------------------------------- slice power
set slice_mw $::env(SLICE_POWER_MW)
set slices 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fcv_slice" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $slice_mw * 1e-3 }]
    set box [$inst getBBox]
    set slice_area [expr { [$box getDX] * [$box getDY] / 1e6 }]
    incr slices
  }
}
if { $slices != 8 } {
  utl::error FLW 921 "found $slices slices"
}
puts [format "FIGURE slice_power_mw %.2f" $slice_mw]
puts [format "FIGURE slice_power_density_w_mm2 %.2f" [expr { $slice_mw / $slice_area * 1e3 }]]
puts [format "FIGURE slices_power_mw %.1f" [expr { $slice_mw * $slices }]]

# ---------------------------------------------------------------- analysis
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  puts "---------------------------------------------------------------- $net"
  analyze_power_grid -net $net -vsrc $::env(FLOORPLAN_DIR)/bumps_$net.vsrc \
    -voltage_file $ir_dir/$net.voltage.csv -error_file $ir_dir/$net.error.rpt
}
