# ============================================================================
# grid_rebuild.tcl    rebuild the top's power grid on a placed database
# ============================================================================

# Development shortcut, run by 'make top-grid-rebuild': the grid of
# GRID_ODB is removed and built again by pdn.tcl, and the bump pins that
# supply_pins.tcl placed on the unchanged M9 straps are kept. It serves a
# change to the grid's vias only: placement and global routing stay as they
# were. make signoff builds the grid at the floorplan stage and never runs
# this script.

read_db $::env(GRID_ODB)
set block [ord::get_db_block]

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
}
utl::info FLW 951 "$removed special wires of VDD and VSS removed."

source $::env(PDN_TCL)
pdngen

foreach net_name {VDD VSS} {
  set pins [llength [[$block findBTerm $net_name] getBPins]]
  if { $pins == 0 } {
    utl::error FLW 952 "$net_name has no bump pins after the rebuild."
  }
  utl::info FLW 953 "$net_name: $pins bump pins kept."
}

write_db $::env(GRID_OUT)
