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
pin edge; registers are coloured by unit and every other cell is grey) and
the routed top below (eight slices in two mirrored rows across the 24.6 um spine, the head at
the west edge, bump pads over the block). `make layout-picture` draws it
with `flow/scripts/layout_picture.py` from both final databases (slice-r5
and top-r7).

**Status: Release 1.1, commit b937262. Both levels are signed off:
SIGNOFF PASS for `fcv_slice` and `fcv_top` under the release bars
(`signoff run --release`), from one `make signoff` in a clean checkout,
and every target of the project's own is met.** Release 1.1 closes the
slices' clock balance against the top, missed in release 1.0 (commit
91ef5da): the ECO stage now sets it on the routed, extracted layout.

All figures below come from one `make signoff` in a clean clone of main
(runs slice-r5 and top-r7, commit b937262; runs/slice_route.rst and
runs/top_route.rst). The clone took the release build's slice and the
top's stages up to the router's output, whose inputs are those of commit
91ef5da unchanged, so that the top's ECO stage and everything after it
ran:

- **fcv_slice: SIGNOFF PASS**, in a whole run with the release bars
  (`signoff run signoff/fcv_slice.toml --release`: 28 passed, `record`
  and `lock` among them), after the record run of the same layout.
- **fcv_top: SIGNOFF PASS**, in a whole run with the release bars
  (`signoff run signoff/fcv_top.toml --release`: 30 passed, with drc,
  lvs, `levels` on the slice's run, `record` and `lock`; the drc deck runs
  on the windows that signoff draws, 167 of 832), after the record run
  of the same layout. Setup +18.3 ps at SS and hold +4.1 ps at FF after
  the two rounds of the ECO stage inside the build; 0 slew misses with
  the slice pins held to their 150 ps budget.
- The own layout checks pass: floorplan and scan targets of both levels,
  scan shift through all 4 + 10 chains, the four-state reset run and the
  edge-load proof, and flat timing in both modes at SS and FF (setup
  +13.7 ps and hold +4.1 ps worst), with the slices' register means
  +1.2 to +7.7 ps from the top's at SS and -2.9 to +8.6 ps at FF, against
  15 ps.
- The IR maps after the hot-spot work and the combined drop pass: 0.671%
  on VDD and 0.662% on VSS at 1.25 times the virus power, against 3%.
  The top's head spots are cleared; four spots on each rail, where a
  slice takes its supply, remain (runs/top_route.rst).
- `make signoff` reported "every step passed" (2026-12-26, 2 h 13 min
  from the top's ECO stage on).

**Release 1.2, area and power recovery (runs/area_recovery.rst): not
yet signed off at the top.** Most of the block's growth over its
estimate was hold buffers on scan links. Main now orders each slice
chain by clock tree leaf after the tree, repairs links inside one leaf to
a hold margin of their own (11 ps, every other endpoint 15 ps), gives the
slice inputs the hold budget that the top guarantees (integration notes,
section 2), and builds the slice's tree without dummy loads. The top's
ECO stage runs from `flow/fcv_top/eco_stage.sh`, reruns when the content
of its inputs changes, and, from commit dc41eba, reads the flow's SDC
from its source on its own layout, so that its port delays count from
the register nearest the mean clock arrival as in sign-off.

- **First release build**, `make signoff` in a clean clone of commit
  d79c2ce with nothing copied in, started 2026-12-26 18:37, 4 h 08 min:
  - **fcv_slice (slice-r6): SIGNOFF PASS** under the release bars (28
    passed, `record` and `lock` among them), after its record run.
  - **fcv_top (top-r8): not signed off.** Its record run failed `slack`
    on hold at FF by 5.6 ps, on 3 of 17,744 endpoints from the input
    `flag_ready` to the head's `report_event` registers, in both modes.
    The ECO stage had read +4.9 ps, from the SDC written at the tree
    stage, whose input delays count from a register that arrives 12.7 ps
    after sign-off's reference on the final layout. Setup was +8.0 ps at
    SS; the top had 27,120 placed cells and 1,476 hold buffers (top-r7:
    27,398 and 1,784).
  - Flat timing failed twice: slices 2 and 6 lay 15.7 ps after the
    top's register mean at SS (limit 15 ps, design review R9), and hold
    at FF missed by 1.7 ps on the same `flag_ready` paths.
  - The block had 8 x 27,014 + 27,120 = 243,232 placed instances
    (release 1.1: 268,958; target at most 252,000), and the top's record
    run put its power at 64.24 mW (release 1.1: 66.06 mW).
  - `make views` gave VIEWS PASS at both levels, and the virus replay
    read 50.35 mW at TT with 98.1% of pins from the SAIF (run
    handoff-a4, slice-r6 and top-r8).
- **The ECO fix, run eco-s2.** The ECO stage of commit dc41eba, on a copy
  of top-r8's build up to the router's output (7 threads, a development
  run), left sign-off's `slack` at hold +4.8 ps and setup +9.4 ps, with
  `clocks` passing, and a second `signoff run --only` passed `placement`,
  `grid`, `routing`, `lvs`, `drc`, `electrical`, `parasitics`,
  `corners`, `power` and `ir` on the same layout. Flat timing
  passed in all four sessions: setup +21.2 ps at SS, hold +3.4 ps at FF,
  the slices -13.8 to +5.3 ps from the top's mean (runs/area_recovery.rst,
  section 7). The pending rows were then taken out (commit 4afaf91).
- **Second release build**, `make signoff` in a clean clone of commit
  4afaf91, started 2026-12-27 01:21:
  - **fcv_slice (slice-r7): SIGNOFF PASS** under the release bars (28
    passed), its databases equal byte for byte to slice-r6's.
  - **fcv_top (top-r9): not built to the end.** Its global route equals
    top-r8's byte for byte, but the detailed router took about 1.5 times
    the processor time of top-r8's on the same passes, which put the end
    of the build after the end of the working session. The build was
    stopped in detailed routing at 04:45, before the ECO stage. Release 1.2 needs
    one more `make signoff` in a clean clone, about 4 to 6 hours on this
    machine (section 8 of the same record).

The slice's figures against release 1.1 are listed below.

| Figure | slice-r5 (release 1.1) | slice-r6 (release 1.2) | Target |
|---|---|---|---|
| Placed cells | 30,195 | 27,014 | at most 28,000 |
| Hold buffers | 3,924 | 1,118 | at most 1,500 |
| of them on scan links | 3,469 | 161 | |
| Clock dummy loads | 374 | 0 | kept or removed on measured skew and hold |
| Setup at SS | +48.4 ps | +45.8 ps | >= 0 |
| Hold at FF, func and shift | +12.0 ps | +12.3 ps | >= +6 ps |
| Port register skew | 11.7 ps | 11.0 ps | within 30 ps |
| Power, virus tile window | 7.75 mW | 7.51 mW | lower |
| Static IR, VDD / VSS | 0.162% / 0.160% | 0.161% / 0.150% | 0.5% |
| SLVT share | 10.3% | 10.9% | at most 35% |
| Mutants caught | 96.7% | 96.7% | |

**RTL freeze:** the RTL is frozen at commit 37916a8 (specification,
section 13). Coverage runs in the landing checks from the freeze on, and
an RTL change now needs a reason from a report, a review or a failing
test, recorded in runs/.

## Targets and results

Each figure names the run that made it (runs/runs.rst). The slice's
figures come from its release run on slice-r5, the top's from the record
run on top-r7 (equal to its release run's), and the flat figures from `make
flat-timing` on both final layouts, all in the same `make signoff`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | +48.4 ps setup (SS), +12.0 ps hold (FF), extracted, func | slice-r5, signoff |
| Core clock at SS, top | 1.0 ns, setup slack >= 0 | +18.3 ps setup (SS), +4.1 ps hold (FF), extracted, after the ECO stage of `make signoff` (-21.8 ps and -7.3 ps before it); flat with the slices +13.7 ps and +4.1 ps | top-r7, signoff and flat timing |
| APB clock | 100 MHz, asynchronous | constrained; crossings bounded by one core period, `crossings` passes at both levels | slice-r5, top-r7 |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC; `sdc` passes | slice-r5, top-r7 |
| Top I/O budgets | 450 ps records, 500 ps flags, 4 ns APB | in the SDC against the mean clock arrival; `slack` passes in both modes at every corner with the port paths timed | top-r7 |
| Input slew at a level's pins | 150 ps, the project's own budget (integration notes, section 2) | every data input pin of the views carries it; the top's repair and `electrical` hold the slice pins to it | top-r7 |
| Modes | func and shift | setup in shift +5.72 ns (slice), +5.07 ns (top) | slice-r5, top-r7 |
| Full scan | every flip-flop on a chain | slice: 4 chains of 1,534; top: chains 0 to 7 through the slices (6,136 each), chain 8 (7,906) and chain 9 (65, pclk); all shift in simulation of the final netlists | slice-r5, top-r7 |
| Clock gates on idle slots | ICG with test enable | 80 slot gates a slice; `signoff` proves them | slice-r5 |
| SLVT share | at most 35% of cells | slice 10.3%, top 5.8% (own final checks) | slice-r5, top-r7 |
| Static IR, 3% at 1.25 x virus | slice 0.5%, top 1.9% at virus power | slice 0.162% VDD, 0.160% VSS (1.14 mV) at 7.75 mW over the rows of one virus tile; top 0.374% VDD, 0.369% VSS (2.62 mV) at 66.06 mW; both levels added at 1.25 x virus 0.671% and 0.662% | slice-r5, top-r7 |
| Port register skew | within 30 ps of the mean | slice 11.7 ps; top, flat, -16.8 / +19.6 ps from the mean at SS | slice-r5, top-r7 flat timing |
| Slice clock balance (R9) | slice registers within 15 ps of the top's mean | +1.2 to +7.7 ps at SS, -2.9 to +8.6 ps at FF, flat and extracted (top-r4: -19.1 to +8.1 and -14.8 to +15.5 ps); 1,784 hold buffers in the top | top-r7, flat timing |
| Throughput | 512 pixels and 1.0 record per cycle | 512 and 1.0 (workload run) | signoff `bench` |
| Report latency | at most 10 cycles after rasterizing | 5 cycles; an RTL assertion holds every report in every run | signoff `bench` |
| Slice size | about 26,000 cells | 25,445 cells at synthesis, 30,195 placed instances after tree and repair | slice-r5 |
| Block size | about 222,000 placed instances | 8 x 30,195 + 27,398 = 268,958 placed instances (taps and fill aside), 21% over | slice-r5, top-r7 |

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
| `make signoff` | Every level to GDS, the committed bump feed points against the top's grid, then for each level a `signoff run --record` of the checks whose figures runs/signoff.csv holds and a whole `signoff run --release`; the own layout checks beside the top's sign-off, then the IR maps (`SIGNOFF_BARS=` judges without the release bars) |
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

Release 1.1 has no open miss. Release 1.2 is not signed off at the top;
that item and the release 1.2 build's misses come first below. The
other items are limits and conditions of the releases. signoff/pending
is empty: the first build's misses were taken out once run eco-s2 passed
them, and no release layout of the top has been judged since.

- **Release 1.2 at the top.** The second release build (commit 4afaf91)
  was stopped in the top's detailed routing, since it could not end
  within the working session, so
  the top's ECO stage, its sign-off runs, the IR maps, the combined drop
  and flat timing have not run on a release layout with the ECO fix, and
  `make views` and the virus replay have not run on it either (handoff-a4
  ran on slice-r6 and top-r8). The next `make signoff` in a clean clone
  must be started early in a session: it took 4 h 08 min at d79c2ce, and
  the second build ran about 1.5 times slower in detailed routing.
- **Top hold at FF in the first release 1.2 build (top-r8).** -5.6 ps on
  three paths from the input `flag_ready` to the head's `report_event`
  registers, in both modes, where the ECO stage read +4.9 ps from an SDC
  whose input delays were fixed to a reference register at the tree stage
  (runs/area_recovery.rst, section 6). The ECO stage now reads the flow's
  SDC from its source on its own layout, and the slices' view offsets
  come from slice-r6 (commit dc41eba). Run eco-s2 read hold +4.8 ps and
  setup +9.4 ps in sign-off's `slack` on top-r8's routed build (section
  7 of the same record); the release build that confirms it has not run.
- **Slices 2 and 6 near the balance bound.** In eco-s2 the slices of
  column 2 lie -13.8 ps from the top's register mean at FF in flat
  timing, against 15 ps. Their offset against the top is 7.4 ps earlier at
  FF than at SS, and the smallest step of the ECO's balance (one buffer,
  22.8 ps at SS and 12.5 ps at FF) would have put them at +16.1 ps at SS,
  so the balance has no finer option there. A release build whose routes
  differ from eco-s2's by a few picoseconds can cross the bound; a finer
  step, such as a resized slice buffer, was neither written nor run.

- **How the slices' clock balance is held.** The balance (design review
  R9, 15 ps) is set after routing, by the two rounds of the top's ECO
  stage on the extracted layout, and not by the tree: between two global
  routes of one placement the slices moved by 10 to 20 ps, and a tree
  balanced on global-route parasitics stalled in detailed routing
  (runs/top_route.rst, section Second attempt at the slices' balance,
  runs top-c10a to top-r7). The worst figure of release 1.1 is +8.6 ps
  at FF. The ECO reads a slice's insertion delay from its view and a
  fixed offset to the slice's register mean, which does not follow the
  slew of new buffers. With the offsets of slice-r5 it read slice-r6 3.6
  to 5.2 ps earlier than flat timing did at SS; with those measured on
  slice-r6 (commit dc41eba) it read within 1.9 ps at SS and 0.8 ps at FF
  in eco-s2. The offsets must be measured again when the slice changes.
  The taps'
  buffers moved the top's register mean 28 ps later at SS (607.5 ps),
  which the chip's clock tree sees as the block's insertion delay
  (integration notes, section 3.2).
- **Top IR hot spots at the slice supply pins.** Four one-bin spots per
  rail remain where the slices take their supply, 2.62 mV (0.374%) at
  worst at 27% more power than the before maps; the head's spots are
  cleared and the combined drop is 0.671% against 3% (runs/top_route.rst,
  section Top IR after the hot-spot work).
- **Input slew budget.** Every data input of both levels' views carries a
  150 ps budget, to which the views' setup is characterized. The chip
  must hold the top's inputs to it (integration notes, section 2).
- **Block size.** Release 1.1 has 268,958 placed instances (8 x 30,195 +
  27,398), 21% over the estimate of about 222,000. The release 1.2 build
  has 243,232 (8 x 27,014 + 27,120), 9.6% over it and under the job's
  target of 252,000: the slice's hold buffers fell from 3,924 to 1,118
  and its dummy loads from 374 to 0, and the top's hold buffers from
  1,784 to 1,476.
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
- Mutant survivors of the release runs: two in the slice's draw (96.7%
  caught), which change no output in a zero-delay simulation; three in the
  top's (93.3% caught): one slice's `scan_en`, the GAP_REPORTS carry into
  bit 24 and counter saturation, which need 2^24 to 2^32 events or are not
  visible at the ports (runs/mutants.rst). The
  reset-release test reads a counter at the earliest pclk edge after a
  core reset, which the interface document leaves open.
- The landing checks run in six lanes: 985 s (11 passed) in a
  rehearsal from a clean clone of commit 3bde070 with an empty HOME
  (runs/ci.rst); later commits change records and documents only.
- The hand-off views were built from slice-r5's final database (`make
  views-fcv_slice`, run handoff-a2) and from top-r7's (`make
  views-fcv_top`, run handoff-a3), each read back: VIEWS PASS. `make
  virus-activity` and `make virus-power` ran on the netlists of slice-r5
  and top-r4 (run handoff-a2) and replayed the whole virus run flat at
  51.44 mW (TT, 98.2% of pins from the SAIF); they were not run again on
  top-r7, whose netlist adds 163 cells (clock and hold buffers).
  Sign-off's 66.06 mW on top-r7 counts each slice over its busiest tile
  instead.
