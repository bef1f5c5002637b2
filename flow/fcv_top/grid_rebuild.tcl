# ============================================================================
# grid_rebuild.tcl    rebuild the top's power grid on a placed database
# ============================================================================

# Development shortcut, run by 'make top-grid-rebuild': the grid of
# GRID_ODB is removed and built again by pdn.tcl, and the bump pins that
# supply_pins.tcl placed on the unchanged M9 straps are kept. It serves a
# change to the grid's vias only: placement and global routing stay as they
# were. make signoff builds the grid at the floorplan stage and never runs
# this script.
#
# With GRID_PINS_AGAIN=1 the bump pins are removed before the grid is
# built, as the flow builds it before they exist, and placed again by
# supply_pins.tcl from the floorplan: pdngen cuts its straps around pins
# that are already there, and a grid rebuilt around them drops more.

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

set pins_again [expr { [info exists ::env(GRID_PINS_AGAIN)] && $::env(GRID_PINS_AGAIN) }]
if { $pins_again } {
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source $::env(PDN_TCL)
pdngen
if { $pins_again } {
  source [file join [file dirname [info script]] supply_pins.tcl]
}

foreach net_name {VDD VSS} {
  set pins [llength [[$block findBTerm $net_name] getBPins]]
  if { $pins == 0 } {
    utl::error FLW 952 "$net_name has no bump pins after the rebuild."
  }
  utl::info FLW 953 "$net_name: $pins bump pins."
}

write_db $::env(GRID_OUT)
