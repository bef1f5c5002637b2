# ============================================================================
# fcv_slice.toml    sign-off configuration of the compare slice
# ============================================================================

include = "signoff/fcv_slice.limits.toml"
design  = "designs/fcv_slice.json"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fcv_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcv_slice_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every slice port is a register, and each boundary path runs from a spine
# register of the top into the slice or back. The top keeps 600 ps of the
# 1 ns period and the slice 400 ps. The minimum input delays are the
# slice's hold budget, the earliest arrivals that the top guarantees at FF
# (integration notes, section 2).
[[timing.port]]
name      = ["flag_ready"]
modes     = ["func"]
input_ns  = [-0.015, 0.6]

[[timing.port]]
name      = ["poly_valid", "poly_data*", "shot_valid", "shot_data*", "cfg_*", "scan_in*", "rst_n"]
modes     = ["func"]
input_ns  = [0.010, 0.6]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["flag_ready"]
modes     = ["shift"]
input_ns  = [-0.015, 4.0]

[[timing.port]]
name      = ["poly_valid", "poly_data*", "shot_valid", "shot_data*", "cfg_*", "scan_in*", "rst_n"]
modes     = ["shift"]
input_ns  = [0.010, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's spine stages drive the slice pins through a few um of wire and
# load its outputs with one register each; the top's own port driver and
# load cover both with margin.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------- power window
# Slice power and IR are signed off over the 64 rows of one virus tile, in
# which every slot of both rasterizers is busy. Over the whole run the
# slots are idle between tiles and during reset and drain, which gives the
# lower figure: 5.96 mW against 7.73 mW on slice-r2.
[power]
from_ns = "virus_rows_start_ns"
to_ns   = "virus_rows_end_ns"

# ---------------------------------------------------------------- flow results
[files]
synth = "build/fcv_slice/results/asap7/fcv_slice/base/1_2_yosys.v"
odb   = "build/fcv_slice/results/asap7/fcv_slice/base/6_final.odb"
gds   = "build/fcv_slice/results/asap7/fcv_slice/base/6_final.gds"

# ---------------------------------------------------------------- scan
# Flip-flops become SDFH cells after the floorplan and are stitched into
# four chains after global placement, so functional mode holds scan_en and
# test_mode low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells are swapped in and stitched on the placed database"

# ---------------------------------------------------------------- unread inputs
[[allow]]
what   = "unread_input"
names  = ["poly_data[0]", "shot_data[0]"]
reason = "bit 0 of both record formats is the reserved spare bit, zero on the streams and read by no logic"
