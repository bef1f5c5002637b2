# ============================================================================
# fcv_slice_place.sdc    slice constraints for placement and repair only
# ============================================================================

# ORFS reads a copy of this file from its results folder, so the folder of
# the project's constraints comes from the flow's settings.
source $::env(FCV_CONSTRAINTS)/fcv_slice_flow.sdc

# ---------------------------------------------------------------- scan enable
# scan_en and test_mode are left free so that repair fixes hold on the
# chains, but their setup at the core clock is not a real path: they switch
# only while the clock runs at the shift period, and both sign-off modes hold
# them constant. Timed at 1 ns behind the 600 ps input budget, the scan
# enable's tree read negative slack, and repair at global route took a
# buffer out of it: one BUFx16f was left driving 142 scan-enable pins of the
# polygon FIFO, at 0.658 ns of slew after routing (runs/slice_route.rst).
# Sign-off never reads this file.
set_false_path -setup -from [get_ports {scan_en test_mode}]
