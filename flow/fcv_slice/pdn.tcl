# ============================================================================
# pdn.tcl    slice power grid, rails to M6 pins
# ============================================================================

# At 5.4 W/mm2 and 0.7 V a cell row draws 7.7 uA per um2. With each net's
# M5 straps 5.4 um apart, the M1 and M2 rails dropped about 0.4 mV, the via
# stacks down from M5 about 1 mV and the M5 straps about 0.6 mV: 1.74 mV, or
# 0.249% of the supply, at the port-register band along the north edge in
# run slice-r2. The hot-spot pass halves the M5 pitch to 2.7 um: each rail
# segment between via stacks is half as long (a quarter of the rail drop),
# there are twice as many stacks to share the current, and each strap carries
# half. M5 held 7% of its routing resource at global route in slice-r2, so
# the second strap of each pair costs little routing.

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- grid
# The M6 straps are the slice's supply pins, where the top's M7 straps land
define_pdn_grid -name slice -voltage_domains CORE -pins M6

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
