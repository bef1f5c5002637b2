# ============================================================================
# slice_clock.tcl    the slices' clock targets, for the ECO stage's balance
#                    (eco_balance.tcl) and its reports (eco_report.tcl)
# ============================================================================

# Flat timing judges each slice's register mean against the top's within
# 15 ps at SS and at FF (design review R9). The top sees a slice only
# through its view, whose clock-tree path gives the earliest and latest
# register: the slice's insertion delay is taken midway. Flat timing reads
# the slice's own register mean, which lies after that midpoint by 7.6 ps
# at SS and 2.2 ps at FF (slice-r6 in the flat timing of top-r8, the
# release 1.2 build: own tree 206.0 and 122.9 ps, view midpoints 198.4 and
# 120.7 ps); the offsets below add it. slice-r5 in top-r4 gave 4.1 and
# 0.5 ps; kept with slice-r6, they left the ECO's reading of every slice
# 3.6 to 5.2 ps early at SS and 2.1 to 3.3 ps at FF against flat timing,
# and slices 2 and 6 at +15.7 ps there. A wire's delay does not scale
# with the corner as a cell's does, so a slice balanced at SS alone
# drifts at FF: a slice is set midway between its SS and FF offsets,
# counted in SS picoseconds, for which a buffer's delay at FF is 0.56 of
# that at SS (the delay chains of routed top-r4).
set ::view_offset(slow) 7.6
set ::view_offset(fast) 2.2
set ::step_ratio        0.56

# Insertion delay of the slice at a corner (SLOW or FAST), from its view
proc slice_insertion { corner } {
  set files [regexp -all -inline {\S+fcv_slice_\S+\.lib} $::env(${corner}_LIB_FILES)]
  if { ![llength $files] } {
    utl::error FLW 945 "no slice view among the $corner libraries"
  }
  set text [read [open [lindex $files 0]]]
  set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
  foreach side {min max} {
    if { ![regexp [string map [list SIDE $side] $pattern] $text -> value($side)] } {
      utl::error FLW 944 "no $side clock-tree path in the $corner slice view"
    }
  }
  return [expr { ($value(min) + $value(max)) / 2.0 }]
}

# The worse of a slice's two offsets, and their midpoint in SS picoseconds
proc slice_miss { slow fast } {
  return [expr { max(abs($slow), abs($fast)) }]
}
proc slice_centre { slow fast } {
  return [expr { ($slow + $fast) / (1.0 + $::step_ratio) }]
}
