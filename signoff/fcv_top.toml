# ============================================================================
# fcv_top.toml    sign-off configuration of the distribution top
# ============================================================================

include = ["signoff/fcv_top.limits.toml", "signoff/fcv_top.sources.toml"]
design  = "designs/fcv_top.json"

# The top holds eight slices, 270,193 placed instances read flat in run
# top-r2, so every tool's time-out is tripled.
patience = 3

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/fcv_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fcv_top_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The scan ports of the clk chains keep 300 ps outside the block in
# functional mode, because chains 0 to 7 run from the west edge straight
# into the slices. In shift mode every port has 4 ns of the 10 ns period.
[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- flow results
# Release 1.4 is release 1.3's top with the access error flag added in
# metal (specification, section 16). The layout is the change's, and equiv
# compares it with the changed RTL as the top's flow synthesizes it.
[files]
synth = "build/top_flow/results/asap7/fcv_top/change/1_2_yosys.v"
odb   = "build/top_flow/results/asap7/fcv_top/metal/6_final.odb"
gds   = "build/top_flow/results/asap7/fcv_top/metal/6_final.gds"

# ---------------------------------------------------------------- metal-only change
[frozen]
start  = "build/top_flow/results/asap7/fcv_top/base/6_final.odb"
keep   = ["base_layers"]
reason = "release 1.4 adds STATUS.ACCESS_ERROR in spare cells and metal only; every cell, place and fill cell of release 1.3's top, which the base build remakes, must stay"

# The change's own targets: it adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- unread inputs
# Interface document, sections 2 and 5: the APB address is word aligned and
# CONFIG holds TOLERANCE in bits 1:0 and MIN_SHOT in bits 13:8; no other
# register is written, so the other write data bits are read by no logic.
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
          "pwdata[6]", "pwdata[7]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]",
          "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
          "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
          "pwdata[30]", "pwdata[31]"]
reason = "paddr bits 1:0 are ignored (word access) and pwdata bits 7:2 and 31:14 are reserved in CONFIG, the only writable register"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are swapped in and stitched on the placed database"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_request*", "u_apb.read_request*"]
reason = "requests of the CONFIG copy and the counter read, each held until its acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.config_acknowledge*", "u_core_regs.read_acknowledge*", "u_core_regs.core_running*"]
reason = "acknowledges of both handshakes and the core running state, each a level held for many pclk cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_tolerance_hold*", "u_apb.config_min_shot_hold*", "u_apb.read_index*"]
reason = "held while the request is up and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data*"]
reason = "held while the acknowledge is up and taken into PRDATA only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and release through a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so scan drives the resets directly"

# ---------------------------------------------------------------- hardened slice
# Views written from the slice's own database by flow/fcv_top/slice_abstract.tcl,
# one corner a session. The GDS is the slice's final layout.
[[macro]]
name = "fcv_slice"
lef  = "build/top_flow/slice_abstract/fcv_slice.lef"
gds  = "build/fcv_slice/results/asap7/fcv_slice/base/6_final.gds"
lib  = { slow = "build/top_flow/slice_abstract/fcv_slice_slow.lib", typical = "build/top_flow/slice_abstract/fcv_slice_typical.lib", fast = "build/top_flow/slice_abstract/fcv_slice_fast.lib" }

# ---------------------------------------------------------------- mutants
# The slice is a hardened block whose own configuration draws its mutants
# through this same bench. Drawn again here, the whole design is flattened
# into one mutated model whose compile did not end within the check's hour.
[[mutants.keep]]
module = "fcv_slice"
reason = "hardened block; its mutants are drawn by its own configuration"

# ---------------------------------------------------------------- coverage
[[coverage.exclude]]
module = "fcv_core_regs"
text   = ["read_data <= (read_index < 4'(COUNTERS))"]
reason = "read_index is loaded only by a counter access, from the words 0x10 to 0x30, so it is always below COUNTERS"
