# ============================================================================
# virus_power.tcl    block power from the virus SAIF, flat at TT
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------- typical corner
foreach vt {L R SL} {
  foreach name [list AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz \
                  OA_%s_TT_nldm_211120.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz \
                  SEQ_%s_TT_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_[format $name ${vt}VT]
  }
}

# ---------------------------------------------------------------- both netlists
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -no_black_boxes fcv_top

read_spef $::env(POWER_TOP_SPEF)
for {set n 0} {$n < 8} {incr n} {
  read_spef -path u_slice_$n $::env(POWER_SLICE_SPEF)
}

# ---------------------------------------------------------------- functional mode
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- activity
# The bench's instance of the block is TOP/fcv_tb/dut in the SAIF
read_saif -scope TOP/fcv_tb/dut $::env(POWER_SAIF)

# Pins that the SAIF does not name get activity propagated from those it does
set origins {}
foreach instance [get_cells -hierarchical *] {
  if { [get_property $instance is_hierarchical] } continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if { [get_property $pin direction] eq "internal" } continue
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated [expr {[dict exists $origins saif] ? [dict get $origins saif] : 0}]
puts [format "POWER annotated %d of %d pins (%.1f%%) from the SAIF; origins %s" \
        $annotated $pins [expr {100.0 * $annotated / $pins}] $origins]

# ---------------------------------------------------------------- power
report_power -digits 4

# design_power gives internal, switching, leakage and total, whole design first
puts [format "POWER total %.3f mW" [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]]
