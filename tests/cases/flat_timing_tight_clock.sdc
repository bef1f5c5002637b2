# ============================================================================
# flat_timing_tight_clock.sdc    functional mode with 300 ps of clk left
# ============================================================================

source constraints/fcv_top.sdc

# ---------------------------------------------------------------- clk
# A setup uncertainty of 700 ps leaves 300 ps of the period, which no
# register path of the block meets, so flat timing must fail on setup
set_clock_uncertainty -setup 700 [get_clocks clk]
