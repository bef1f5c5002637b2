# ============================================================================
# cts_pre.tcl    clock wire estimate, register trunk and taps
# ============================================================================

# The platform estimates clock wires at the signal average of 51 ohm/um.
# The spine's tree runs on M5 and above, so its buffers are spaced for M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- slices
# The tree builder's latency balancing put 2.2 ns of delay buffers ahead of
# the slices' clock pins when it met their clock-tree path. The slices are
# therefore taken off the clock net here and hang on a buffer of their own
# at their column's tap, which the builder is not given.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fcv_slice" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::slice_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 941 "[llength $::slice_clock_pins] slice clock pins taken off the tree."

# ---------------------------------------------------------------- trunk and taps
source [file join [file dirname [info script]] register_tree.tcl]

# ---------------------------------------------------------------- legalizing the tree
# Branch points of the tree can fall over a slice, 30 um from the nearest
# row, beyond the legalizer's default reach of 100 rows. The stage's own
# detailed_placement call is widened, since ORFS gives it no arguments.
if { [info commands ::fcv_detailed_placement] eq "" } {
  rename ::detailed_placement ::fcv_detailed_placement
  proc ::detailed_placement { args } {
    ::fcv_detailed_placement -max_displacement {1000 300} {*}$args
  }
}
