# ============================================================================
# scan_swap.tcl    swap flip-flops for SDFH scan cells
# ============================================================================

# scan_replace does not work on ASAP7, so each DFFHQN is rebuilt as the SDFH
# of the same drive under the same name. SI loops back to the cell's own QN
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No SDFHx${drive} in the $flavour library for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  set output [dict get $connections QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_out]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

# ---------------------------------------------------------------- leftovers
# Any other register would be missing from the chains. The top's reset
# synchronizers assert asynchronously, and no ASAP7 scan cell has an
# asynchronous reset, so a design may name such masters in FCV_SCAN_EXEMPT.
set exempt {^$}
if {[info exists ::env(FCV_SCAN_EXEMPT)]} { set exempt $::env(FCV_SCAN_EXEMPT) }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^(SDFH|ICG)} [$master getName]]} continue
  if {[regexp $exempt [$master getName]]} {
    utl::warn FLW 914 "[$inst getName] ([$master getName]) stays out of the chains."
    continue
  }
  utl::error FLW 912 "[$inst getName] ([$master getName]) has no scan equivalent."
}

utl::info FLW 913 "Swapped $swapped flip-flops for scan cells."
