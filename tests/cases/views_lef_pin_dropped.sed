# ============================================================================
# views_lef_pin_dropped.sed    drops pin flag_ready from the slice LEF
# ============================================================================

/^  PIN flag_ready$/,/^  END flag_ready$/d
