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

![Routed slice above, routed top below](runs/layout.png)

The picture shows the routed slice above (polygon rasterizer west, shot
rasterizer east, compare between them, ports and reporter along the north
pin edge; grey cells are clock and hold buffers) and the routed top below
(eight slices in two mirrored rows across the 24.6 um spine, the head at
the west edge, bump pads over the block). `make layout-picture` draws it
with `flow/scripts/layout_picture.py` from both final databases (slice-r3
and top-r3).

**Status: not signed off.** The slice is signed off: run slice-r4 gave
SIGNOFF PASS at commit 4d542a5 (`signoff run signoff/fcv_slice.toml
--record`, runs/slice_route.rst). The top is not yet. Run top-r3, built
on slice-r3's views with the designed register tree, the denser M7 grid
and the slew margin, passed drc, lvs, routing, clocks, bench,
coverage and mutants in a full sign-off run, and missed setup by 36.8 ps
on 2 endpoints and slew on 18 pins (0.331 ns). The ECO stage that `make
signoff` runs between routing and the finish stages closed both on it
(run top-r3-e1: setup +6.7 ps, hold +5.0 ps, no slew miss, lvs and clocks
clean; runs/top_route.rst). No single `make signoff` has run this flow
yet, and the top's `levels` group needs a slice run that judges the GDS
inside it.

- The levels of this pass were built in steps, not by one `make
  signoff`: slice-r3 and top-r3 in one clone, slice-r4 from slice-r3's
  global placement in a second. The ECO stage that `make signoff` now runs
  between routing and the finish stages was run on top-r3 as a step of
  its own (run top-r3-e1) and is recorded with it.
- Flat timing of top-r3 with slice-r3 shows the designed tree on target:
  the slices' register means lie -12.9 to +0.6 ps from the top's, its port
  registers within 11.2 ps of their mean, and the top holds 1,431 hold
  buffers against 3,153 in top-r2.
- The hot-spot pass cleared every hot spot of the slice's maps at 30% more
  power (runs/ir_fcv_slice_*_after.png).

**RTL freeze:** the RTL is frozen at commit 37916a8 (specification,
section 13). Coverage runs in the landing checks from the freeze on, and
an RTL change now needs a reason from a report, a review or a failing
test, recorded in runs/.

## Targets and results

Each figure names the run that made it (runs/runs.rst). The slice figures
come from `signoff run signoff/fcv_slice.toml --record` on the final
layout of slice-r4, the top's from `signoff run signoff/fcv_top.toml` on
the final layout of top-r3 and from flat timing of top-r3 with slice-r3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | +48.4 ps setup (SS), +12.0 ps hold (FF), extracted, func | slice-r4, signoff |
| Core clock at SS, top | 1.0 ns, setup slack >= 0 | +6.7 ps setup (SS), +5.0 ps hold (FF) after the ECO stage (-36.8 ps on 2 endpoints before it), extracted; flat timing of top-r3 with the slices also three `scan_in` paths into slice 7 at -85.2 ps | top-r3-e1 and top-r3, signoff; top-r3, flat timing |
| APB clock | 100 MHz, asynchronous | constrained; crossings bounded by one core period, `crossings` passes at both levels | slice-r4, top-r3 |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC; `sdc` passes | slice-r4, top-r3 |
| Top I/O budgets | 450 ps records, 500 ps flags, 4 ns APB | in the SDC against the mean clock arrival; every port path met at SS in top-r2 (`output_setup` +0.057 ns on `scan_out[8]`), not read separately for top-r3 | top-r2 |
| Modes | func and shift | slice: setup +5.72 ns and hold +12.0 ps in shift | slice-r4 |
| Full scan | every flip-flop on a chain | slice: 4 chains of 1,534; top: chains 0 to 7 through the slices, chain 8 and chain 9 (pclk); all shift in simulation of top-r2's final netlists, not yet of top-r3's | slice-r2, top-r2 |
| Clock gates on idle slots | ICG with test enable | 80 slot gates a slice; `signoff` proves them | slice-r4 |
| SLVT share | at most 35% of cells | slice 10.2%; top 5.6% (own final checks, not yet run on slice-r4 and top-r3) | slice-r2, top-r2 |
| Static IR, 3% at 1.25 x virus | slice 0.5%, top 1.9% at virus power | slice 0.162% VDD, 0.160% VSS (1.14 mV) at 7.75 mW over the rows of one virus tile | slice-r4 |
| Port register skew | within 30 ps of the mean | slice 11.7 ps; top, flat, -11.2 / +11.1 ps from the mean | slice-r4, top-r3 flat timing |
| Slice clock balance (R9) | slice registers within 15 ps of the top's mean | -12.9 to +0.6 ps at SS, flat and extracted; 1,431 hold buffers in the top (3,153 in top-r2) | top-r3, flat timing |
| Throughput | 512 pixels and 1.0 record per cycle | 512 and 1.0 (workload run) | signoff `bench` |
| Report latency | at most 10 cycles after rasterizing | 5 cycles; an RTL assertion holds every report in every run | signoff `bench` |
| Slice size | about 26,000 cells | 25,445 cells at synthesis, 30,195 placed instances after tree and repair | slice-r4 |
| Block size | about 222,000 placed instances | 8 x 30,194 + 26,208 = 267,760 placed instances (taps and fill aside), 21% over | slice-r3, top-r3 |

## Using the repository

The project needs the machine's tools where they are installed:
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Python 3 with pytest, and the sign-off
command `signoff`, which judges every result and is the only source of a
sign-off verdict.

| Command | What it does |
|---|---|
| `make test` | The landing checks that CI runs: model tests, the testbench and mutants of both levels through `signoff`, the slice through placement, the top through its floorplan and pin placement on views of the slice's floorplan, their floorplan and scan checks and the top's bump feed points, the bad-input runs of those checks, and early sign-off of both levels |
| `make slice-place` | Slice from RTL through detailed placement |
| `make top-place` | Top on the slice's abstract through placement |
| `make slice-final` | Slice through clock tree, routing, fill and GDS |
| `make top-signoff-build` | Top views from the routed slice, then the top through GDS |
| `make signoff` | Every level to GDS, the committed bump feed points against the top's grid, `signoff run` on both levels with the release bars, the own layout checks beside the top's sign-off, then the IR maps |
| `make own-checks` | The project's own checks: final floorplan and scan targets, scan shift simulation through every chain, four-state reset simulation, flat timing of both levels, per-rail IR maps, each after its bad input |
| `make top-ir` | Static drop of the top's grid on the bump sources at floorplan |
| `make top-grid-rebuild` | Development shortcut: rebuilds the top's grid on its global-route database after a change to the grid's vias |
| `make top-eco`, `make top-eco-dry` | ECO round on the routed top (electrical, setup and hold repair, routed incrementally), which `make top-final` and `make signoff` run, or a look at its edits without routing |
| `make views` | Hand-off views of both levels from their final databases into build/views/ (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode), each read back; `make views-bad` shows the read-back failing |
| `make virus-activity` | The power virus on both final netlists, written as SAIF to build/virus_activity/; `make virus-power` reads it back and reports the block's power at TT |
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

Each miss of the sign-off runs stands in signoff/pending with its figure.

- Top: setup -36.8 ps on 2 endpoints and 18 slew misses on top-r3 before
  its ECO; top-r3-e1 closed both with routing, lvs and clocks clean, and
  drc was not run on the ECO'd layout (runs/top_route.rst).
- Flat timing: one `scan_in[7]` path into slice 7 at -85.7 ps in func at
  SS after the ECO (top-r3-e1), which passed at +41.6 ps on top-r2 and
  slice-r2. The slice's hold cell behind the pin is now an HB4xp67, which
  takes 455 ps at the slew of the top's 450 um feed; the top's own
  sign-off reads the slice's Liberty view and does not see it.
- The next `make signoff` must run in one clean clone from the top of the
  flow: this pass built the slice in two steps and the top on slice-r3's
  views, and its own checks other than flat timing were not run.
- The top's IR after the hot-spot pass is not measured: in the sign-off
  runs of top-r3 and top-r3-e1 the slices' power did not reach the top's
  power and IR groups, so their drop leaves the slices' current out. The
  top's "after" maps wait for a `make signoff` whose slice run judges the
  slices' GDS.
- The block has 267,760 placed instances, 21% over the estimate of about
  222,000: the slice's scan, tree and hold repair take it from 25,445 cells
  to 30,195 instances.
- In the four-state netlist run, the slot edge registers (no reset) are set
  to 0 when `rst_n` first rises, because the merged load multiplexer in
  gates passes an unknown that the RTL does not. A proof on the netlist
  shows that every edge bit loads its record whatever the old edge and
  slope hold (runs/reset_x.rst). The run still fails with the edges set to
  ones, since the slope registers are unknown at a slot's first load too.
  `scan_out` is not checked, since it shows chain contents outside shift
  (interface, section 7).
- The power virus fills all 12 slots and therefore runs at the full record
  rate, 341 pixels per cycle; the full-rate figures come from the workload
  run (specification, section 5.3). The slice is signed off over the rows
  of one tile, and the top counts each slice at that figure, an upper
  bound (specification, section 10.1).
- Mutant survivors: two in the slice's draw change no output in a
  zero-delay simulation; three in the top's draw (one slice's `scan_en`,
  the GAP_REPORTS carry into bit 24 and counter saturation) need 2^24 to
  2^32 events or are not visible at the ports (runs/mutants.rst). The new
  reset-release test reads a counter at the earliest pclk edge after a
  core reset, which the interface document leaves open.
- The landing checks run in six lanes: 1,082 s (11 passed) in a
  rehearsal from a clean clone of commit a512a6d with an empty HOME, on a
  machine shared with two sign-off runs, and 1,355 s at 8bb0a0a, against
  2,006 s before (runs/ci.rst). That is under the 20 minutes aimed at on a
  loaded machine, but not yet shown on a quiet one.
- Release 1.0 waits for closure of the top.
