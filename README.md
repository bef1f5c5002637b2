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
(eight slices in two mirrored rows across the 25.1 um spine, the head at
the west edge, bump pads over the block). `make layout-picture` draws it
with `flow/scripts/layout_picture.py` from both final databases (slice-r1
and top-r1).

**Status: not signed off.** The slice is signed off: `signoff run
signoff/fcv_slice.toml` gave SIGNOFF PASS on the routed slice of run
slice-r1 (runs/slice_route.rst). The top is routed to GDS with no routing
violation (run top-r1) and has been through a whole `signoff run
signoff/fcv_top.toml --record`; its misses are small and local (a few
picoseconds of setup and hold, two unbuffered test ports, one clock net of
column 3) and stand in signoff/pending with their figures
(runs/top_route.rst). slice-r1 was built on the floorplan of an earlier
synthesis, so `make signoff` from a clean checkout builds a different
slice, which failed its sign-off on scan-enable slew
(runs/slice_route.rst, section Rebuilt from a clean checkout).

**RTL freeze:** the RTL is frozen at commit 37916a8 (specification,
section 13). Coverage runs in the landing checks from the freeze on, and
an RTL change now needs a reason from a report, a review or a failing
test, recorded in runs/.

## Targets and results

Each figure names the run that made it (runs/runs.rst). The slice figures
come from `signoff` on the final layout of slice-r1, the top's from
`signoff run signoff/fcv_top.toml --record` on the final layout of top-r1
and from the own checks on it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | +0.050 ns setup (SS), +0.007 ns hold (FF), extracted, func | slice-r1, signoff |
| Core clock at SS, top | 1.0 ns, setup slack >= 0 | -0.006 ns setup (SS, 4 endpoints), -0.009 ns hold (FF, 3 endpoints), extracted; flat with the slices' netlists and SPEF: -0.042 ns setup on 5 `scan_in` paths in func mode, -0.009 ns hold | top-r1, signoff and flat timing |
| APB clock | 100 MHz, asynchronous | constrained; crossings bounded by one core period, `crossings` passes at both levels | slice-r1, top-r1 |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC; `sdc` passes | slice-r1 |
| Top I/O budgets | 450 ps records, 500 ps flags, 4 ns APB | in the SDC against the mean clock arrival; `flag_ready` misses by 6.2 ps at SS into the enable of column 0's merge skid clock gate, every other port path meets | top-r1 |
| Modes | func and shift | slice: setup +5.77 ns and hold +0.007 ns in shift; top: setup +5.13 ns, hold -0.009 ns (FF) in shift | slice-r1, top-r1 |
| Full scan | every flip-flop on a chain | slice: 4 chains of 1,534, all shift in simulation; top: chains 0 to 7 through the slices, chain 8 of 7,906 (stitched by clock gate) and chain 9 of 65, all ten shift in simulation of the final netlists; 6 asynchronous reset flip-flops outside | slice-r1, top-r1 |
| Clock gates on idle slots | ICG with test enable | 80 slot gates a slice; `signoff` proves them | slice-r1 |
| SLVT share | at most 35% of cells | slice 10.1%; top 5.9% | slice-r1, top-r1 |
| Static IR, 3% at 1.25 x virus | slice 0.5%, top 1.9% at virus power | slice 0.288% (2.0 mV) at 5.95 mW; top 0.344% VDD, 0.393% VSS (2.75 mV) at 51.8 mW on the 30 + 30 bumps | slice-r1, top-r1 |
| Port register skew | within 30 ps of the mean | slice 9 ps; top: one register of 444 at 100 ps (column 3), signoff's top limit 50 ps | slice-r1, top-r1 |
| Slice clock balance (R9) | slice pins early by the slice's insertion delay | slice register means -4 to +12 ps from the top's mean at SS, flat and extracted; hold buffers 2,118 in the top (1,406 in the spine, 4 on slice inputs) | top-r1, flat timing |
| Throughput | 512 pixels and 1.0 record per cycle | 512 and 1.0 (workload run) | slice-r1, signoff `bench` |
| Report latency | at most 10 cycles after rasterizing | 5 cycles; an RTL assertion holds every report in every run | signoff `bench` |
| Slice size | about 26,000 cells | 25,445 cells at synthesis, 30,333 placed instances after tree and repair | slice-r1 |
| Block size | about 222,000 placed instances | 8 x 30,333 + 26,831 = 269,495 placed instances (taps and fill aside), 21% over | slice-r1, top-r1 |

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
| `make top-grid-rebuild` | Development shortcut: rebuilds the top's grid on its global-route database after a change to the grid's vias |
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

- The top's sign-off run on top-r1 left four checks open, each in
  signoff/pending with its figure: setup -6.2 ps and hold -9.1 ps on a few
  endpoints, the unbuffered `test_mode` net (1.645 ns slew) and
  `scan_in[2]` (0.331 ns), the clock net of column 3's report credit
  flip-flop (175 ps slew, one port register 100 ps late), and the unread
  APB bits, listed under [[allow]] after the run. They need one ECO round
  on the routed top (runs/top_route.rst).
- Flat timing of top-r1 with slice-r1 fails: -41.9 ps of setup on five
  `scan_in` paths into the slices in func mode (their 300 ps budget read
  flat), -9.1 ps of hold at FF, and the top's port registers reach 100 ps
  from their mean against 30 ps.
- slice-r1 was built on the floorplan.mk of an earlier synthesis: its true
  starting utilization is 59.5% against 58 +/- 1%, which the own floorplan
  check now reads from the netlist and fails. `make signoff` from a clean
  clone rebuilt a slice of 121.2 x 61.0 um at 57.4%, whose sign-off failed
  on 101 scan-enable pins at 0.658 ns of slew; its top steps were stopped,
  since they would have planned a top on that slice. The next pass
  rebuilds the slice from `make`, mends that slew, and plans the top on it.
- top-r1 was routed on the database of top-g5 with its grid rebuilt by
  `make top-grid-rebuild`; `make signoff` builds that grid from the
  floorplan stage instead.
- The block has 269,495 placed instances, 21% over the estimate of about
  222,000: the slice's scan, tree and hold repair took it from 25,445
  cells to 30,333 instances.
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
- The landing checks took 38 to 50 minutes on a shared machine against the
  20 aimed at; the slice's and the top's placements dominate.
