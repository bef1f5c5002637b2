# Caph-FCV

Caph-FCV is the fracture verifier of a mask writer. It takes polygon
trapezoids and e-beam shots for the same 64 x 64 pixel data tile on two
96-bit valid/ready streams, rasterizes both one row per cycle in one of eight
identical compare slices, erodes the gap and excess maps by a programmable
tolerance of up to two pixels, and sends a 40-bit report for every row that
still disagrees, with overlap, sliver and overflow flags. An APB port sets
the tolerance and the minimum shot size and reads the error counters. The
block is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a distribution
top (`fcv_top`) over eight copies of one hardened slice (`fcv_slice`).

![Placed slice above, top floorplan below](runs/layout.png)

The picture shows the routed slice above (polygon rasterizer west, shot
rasterizer east, compare between them, ports and reporter along the north
pin edge; grey cells are clock and hold buffers) and the top after its
clock tree below (eight slices in two mirrored rows across the spine, with
bump pads over the block). It is drawn by `flow/scripts/layout_picture.py`
from `make slice-picture` on the slice's final database and `make
top-image` on the top's 4_cts database; `make layout-picture` draws it from
both final databases.

**Status: not signed off.** The slice is signed off: `signoff run
signoff/fcv_slice.toml` gave SIGNOFF PASS on the routed slice of run
slice-r1 (runs/slice_route.rst). The top is placed and has its clock tree,
but its global routing did not converge (runs/top_route.rst), so it has
no final layout and no sign-off run; every check that waits for it stands
in signoff/pending.

**RTL freeze:** the RTL is frozen at commit 37916a8 (specification,
section 13). Coverage runs in the landing checks from the freeze on, and
an RTL change now needs a reason from a report, a review or a failing
test, recorded in runs/.

## Targets and results

Each figure names the run that made it (runs/runs.rst). The slice figures
come from `signoff` on the final layout of slice-r1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | +0.050 ns setup (SS), +0.007 ns hold (FF), extracted, func | slice-r1, signoff |
| Core clock at SS, top | 1.0 ns, setup slack >= 0 | +0.062 ns setup, +0.010 ns hold after the tree, placement parasitics; routed figure not yet measured | top-c4 |
| APB clock | 100 MHz, asynchronous | constrained; crossings bounded by one core period, `crossings` passes at the slice and in early sign-off of the top | slice-r1, CI |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC; `sdc` passes | slice-r1 |
| Top I/O budgets | 450 ps records, 500 ps flags, 4 ns APB | in the SDC against the mean clock arrival; early sign-off passes | CI |
| Modes | func and shift | slice: setup +5.77 ns and hold +0.007 ns in shift | slice-r1 |
| Full scan | every flip-flop on a chain | slice: 4 chains of 1,534, all shift in simulation; top: chains 0 to 7 through the slices, chain 8 of 7,906 and chain 9 of 65; 6 asynchronous reset flip-flops outside | slice-r1, top-c4 |
| Clock gates on idle slots | ICG with test enable | 80 slot gates a slice; `signoff` proves them | slice-r1 |
| SLVT share | at most 35% of cells | slice 10.1%; top 6.2% at placement | slice-r1, top-c4 |
| Static IR, 3% at 1.25 x virus | slice 0.5%, top 1.9% at virus power | slice 0.288% (2.0 mV) at 5.95 mW; top not yet analysed on the routed layout (0.68% VDD, 0.81% VSS at floorplan) | slice-r1, top-p1 |
| Port register skew | within 30 ps of the mean | slice 9 ps | slice-r1 |
| Slice clock balance (R9) | slice pins early by the slice's insertion delay | 3 ps early at SS, 5 ps late at FF, placement parasitics | top-c4 |
| Throughput | 512 pixels and 1.0 record per cycle | 512 and 1.0 (workload run) | slice-r1, signoff `bench` |
| Report latency | at most 10 cycles after rasterizing | 5 cycles; an RTL assertion holds every report in every run | signoff `bench` |
| Slice size | about 26,000 cells | 25,445 cells at synthesis, 30,333 placed instances after tree and repair | slice-r1 |
| Block size | about 222,000 placed instances | 8 x 30,333 slice instances + the top's own; top count after routing not yet read | slice-r1 |

## Using the repository

The project needs the machine's tools where they are installed:
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, and the sign-off
command `signoff`, which judges every result and is the only source of a
sign-off verdict.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: model tests, the testbench and mutants of both levels through `signoff`, the slice and the top through placement with their floorplan and scan checks, the bad-input runs of those checks, and early sign-off of both levels |
| `make slice-place` | Slice from RTL through detailed placement |
| `make top-place` | Top on the slice's abstract through placement |
| `make slice-final` | Slice through clock tree, routing, fill and GDS |
| `make top-signoff-build` | Top views from the routed slice, then the top through GDS |
| `make signoff` | Every level to GDS, `signoff run` on both levels, then `make own-checks` |
| `make own-checks` | The project's own checks: final floorplan and scan targets, scan shift simulation through every chain, four-state reset simulation, flat timing of both levels, per-rail IR maps, each after its bad input |
| `make top-ir` | Static drop of the top's grid on the bump sources at floorplan |
| `python3 tests/make_cases.py` | Regenerates the testbench's cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Python reference model and its tests |
| `tb/`, `tests/` | Self-checking testbench, case generator, generated cases and bad inputs of the project's checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, Tcl hooks and Python generators of both levels |
| `checks/` | The project's own sign-off checks and their benches |
| `signoff/` | Sign-off configurations and the locked limits |
| `runs/` | Run table, run records and pictures |

## Open items

- The top has not been routed, so it has no GDS and no `signoff run` on a
  final layout. Its global routing did not converge over the spine of
  column 1 (overflow of one or two tracks, still there after 47 minutes)
  and was stopped; runs/top_route.rst gives the cause and the changes for
  the next pass, and signoff/pending lists every check that waits for it.
- `make signoff` has not yet run from a clean checkout. The slice's sign-off
  ran on a layout built stage by stage in the work tree with the committed
  scripts; the top's clock-tree repair was first run by hand and is now
  part of `make top-cts`.
- The own checks have run on the slice (floorplan and scan targets, scan
  shift), on the RTL (four-state reset) and on development netlists of the
  top; flat timing, the top's scan shift, the netlist reset run and the IR
  maps wait for the top's final layout and sign-off run.
- The top needed 8,533 hold buffers after its tree, mostly on chain 8's
  links between gated branches and on the record inputs, against the
  review's estimate of 6,700 for the unbalanced case. The spine of column 1
  is the most crowded region of the block.
- In the four-state netlist run, the slot edge registers (no reset) are set
  to 0 when `rst_n` first rises, because the merged load multiplexer in
  gates passes an unknown that the RTL does not; `scan_out` is not checked,
  since it shows chain contents outside shift (interface, section 7).
- The power virus fills all 12 slots and therefore runs at the full record
  rate, 341 pixels per cycle; the full-rate figures come from the workload
  run (specification, section 5.3).
- Mutant survivors: two in the slice's draw change no output in a
  zero-delay simulation; four in the top's draw (reset pipeline stage 1,
  one slice's `scan_en`, the GAP_REPORTS carry into bit 24 and counter
  saturation) need 2^24 to 2^32 events or are not visible at the ports
  (runs/mutants.rst).
- The landing checks took 38 to 42 minutes on a shared machine against the 20
  aimed at; the slice's and the top's placements dominate.
