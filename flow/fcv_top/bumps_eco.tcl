# ============================================================================
# bumps_eco.tcl    supply pins of a routed top placed again on the plan's bumps
# ============================================================================

# ECO on a routed database, run by 'make top-bumps-eco' and never by make
# signoff: the VDD and VSS bump pins are removed and supply_pins.tcl places
# them again from the floorplan's bump array, on the M9 straps that stay as
# they are. No cell, wire or strap changes. A build whose floorplan already
# has the array places the same pins at its floorplan stage.

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
  set removed 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $bpin
    incr removed
  }
  utl::info FLW 961 "$net_name: $removed bump pins removed."
}

source [file join [file dirname [info script]] supply_pins.tcl]

write_db $::env(BUMPS_ODB)
