# ============================================================================
# fcv_top_place.sdc    top constraints for placement and repair only
# ============================================================================

# ORFS reads a copy of this file from its results folder, so the folder of
# the project's constraints comes from the flow's settings.
source $::env(FCV_CONSTRAINTS)/fcv_top_flow.sdc

# ---------------------------------------------------------------- scan enable
# scan_en is left free so that repair fixes hold on the chains, but its
# setup at the core clock is not a real path. It switches only while the
# clocks run at the shift period, and the shift mode signs it off at 10 ns.
# Timed at 1 ns, its tree to 8,000 scan cells across the block and its
# crossing into the pclk chain read -0.54 ns and held up every repair.
# Sign-off never reads this file.
set_false_path -setup -from [get_ports {scan_en test_mode}]
