# ============================================================================
# pdn.tcl    fcv_top power grid from M1 rails to the M9 mesh
# ============================================================================

source $::env(FCV_TOP_FLOORPLAN_TCL)

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strap sizes
# One VDD strap is centred on every VDD bump and one VSS strap on every VSS
# bump, so each 16 um pad lands on three straps of its own net. M7 runs at a
# quarter of that pitch (1.389 um a net). Each slice draws its current
# through its M6 pins and the V6 arrays nearest them, and the top's own cells
# through their M1 and M2 rails and the stacks up to M7. On top-r2's virus
# power the spine's worst drops sat at clock leaf buffers, and the head's at
# its west edge, 4 um of rail from the first VSS strap. Half the M7 pitch
# halves each rail's run to a stack, doubles the stacks and V6 arrays, and
# brings a strap of each net within 2 um of the west edge: the worst drops of
# the head and spine fell by a quarter to two fifths with make top-ir, and
# global routing stayed free of overflow.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr { [$core xMin] / 1000.0 }]
set core_y [expr { [$core yMin] / 1000.0 }]

set strap_width(M7) 0.544
set strap_width(M8) 1.700
set strap_width(M9) 1.700
# M7 straps in one mesh pitch: 4 since that work, 2 before it. Only the
# development grid of the IR maps before the hot-spot work sets it
# (make top-grid-rebuild FCV_TOP_M7_PER_MESH=2); make signoff keeps 4.
set m7_per_mesh [expr { [info exists ::env(FCV_TOP_M7_PER_MESH)] ? $::env(FCV_TOP_M7_PER_MESH) : 4 }]
set strap_pitch(M7) [expr { $::mesh_pitch / double($m7_per_mesh) }]
set strap_pitch(M8) $::mesh_pitch
set strap_pitch(M9) $::mesh_pitch

# pdngen measures the offset to the centre line of the first strap.
proc strap_offset { phase origin pitch } {
  set centre [expr { $phase - $origin }]
  return [format %.3f [expr { fmod(fmod($centre, $pitch) + $pitch, $pitch) }]]
}

proc strap_spacing { width pitch } {
  return [format %.3f [expr { $pitch / 2.0 - $width }]]
}

# ---------------------------------------------------------------- own cells and top mesh
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M7 -width $strap_width(M7) -pitch $strap_pitch(M7) \
  -spacing [strap_spacing $strap_width(M7) $strap_pitch(M7)] \
  -offset [strap_offset $::mesh_phase_x $core_x $strap_pitch(M7)] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $strap_width(M8) -pitch $strap_pitch(M8) \
  -spacing [strap_spacing $strap_width(M8) $strap_pitch(M8)] \
  -offset [strap_offset $::mesh_phase_y $core_y $strap_pitch(M8)] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width(M9) -pitch $strap_pitch(M9) \
  -spacing [strap_spacing $strap_width(M9) $strap_pitch(M9)] \
  -offset [strap_offset $::mesh_phase_x $core_x $strap_pitch(M9)] -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
# Default V6 and V8 arrays break the deck's spacing, so their cuts are
# spread to 78 nm and 114 nm. The stack from each rail to each M7 strap is
# two cuts wide: seven, across the strap's full 0.544 um, left pads on M3
# to M6 at every rail under every strap, over a third of the spine's M3
# tracks, and detailed routing stalled at about 220 shorts against them
# (top-r1 first attempt, runs/top_route.rst). The slices are fed through
# M6 to M7 and do not use these stacks. The stacks' M4 and M6 pads are put
# on the routing tracks: between tracks each blocked two of them, and in
# release 1.2's first detailed-route pass every M6 spacing violation and
# most M3 shorts of the spine lay at a stack.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2 -ongrid {M4 M6}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# The slice brings its own rails and M5/M6 straps, and only its M6 supply
# pins are joined to the top's M7 straps. The slice grid has no halo,
# because a halo drops the M2 to M7 vias of the rail that borders it.
define_pdn_grid -name slice -macro -cells fcv_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
