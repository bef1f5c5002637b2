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
pin edge; registers are coloured by unit and every other cell, the spares
among them, is grey) and the routed top below (eight slices in two
mirrored rows across the 24.6 um spine, the head at the west edge, bump
pads over the block). `make layout-picture` draws it with
`flow/scripts/layout_picture.py` from both final databases (slice-r10 and
top-r13), the bump pads on the 50 um array, VDD red and VSS green.

**Status: Release 1.4, build commit fc80b77. Both levels are signed
off: SIGNOFF PASS for `fcv_slice` and `fcv_top` under the release bars
(`signoff run --release`), from one `make signoff` of 2 h 40 min in a
fresh clone with nothing copied in.** Release 1.4 adds STATUS bit 2,
ACCESS_ERROR, made in spare cells and metal only on release 1.3's routed
top (specification, section 16; interface, sections 5, 6 and 9). `rtl/`
holds the changed design, and `make signoff` first rebuilds release
1.3's layout from it with the parameter `ACCESS_ERROR` at 0, holds it to
release 1.3's DEF and GDS digests (`make base-check`), then takes eight
spares, routes the change and signs off the changed top with `[frozen]`
(keep `base_layers`). The slice is release 1.3's.

**Bump array.** Release 1.4's build kept release 1.3's bump lattice, on
which bumps of the two rails stood 35.4 um apart against the
requirements' 50 um pitch. The top floorplan generator now places the
bumps on one 50 um array with the rails alternating, 15 a rail
(specification, section 10), and `make top-bumps-eco` placed release
1.4's supply pins on it by an ECO on the routed base and change (run
top-r13; runs/bump_array.rst). top-r13 gave SIGNOFF PASS under the
release bars (31 passed, `frozen`, `equiv` and `levels` among them,
the slice's sign-off run again as slice-r11) with every own check
passing. Its base still equals release 1.3's but for the supply pins
(`make base-check`), and the top's static drop is 0.473% on VDD and
0.461% on VSS at virus power, 0.791% and 0.757% for both levels at
1.25 x virus, against 3%. A new build of the top from the new floorplan
(run b33) reached top-r13's base byte for byte, so `make signoff` builds
the array without the ECO; `make top-bumps-eco` stays in the tree,
outside `make signoff` and CI, and runs at commit 6a5b361. The hand-off
views were made again on top-r13 (run handoff-a9, VIEWS PASS at both
levels): the top's LEF now has 45 M9 supply shapes a rail, three under
each pad, and only the LEF and GDS changed. The layouts of record are
slice-r10 and top-r13.

All figures below come from that `make signoff` (runs slice-r10 and
top-r12, commit fc80b77, started 2026-12-28 18:30; runs/release14.rst,
section 6):

- **fcv_slice (slice-r10): SIGNOFF PASS**, in a whole run with the
  release bars (28 passed, `record` and `lock` among them), after the
  record run of the same layout. Its final DEF and GDS are release 1.3's
  (slice-r9) by digest.
- **fcv_top (top-r12): SIGNOFF PASS**, in a whole run with the release
  bars (31 passed, `frozen`, `equiv`, `rtl`, `goals`, drc, lvs, `levels`,
  `record` and `lock` among them), after the record run of the same
  layout. `frozen` gave cells_added, cells_removed, cells_resized and
  cells_moved 0 and nets_rerouted 24. Setup +14.5 ps at SS and hold
  +5.0 ps at FF, as in release 1.3, since the change moves no worst path.
- The base of both levels equals release 1.3's layout by the SHA-256 of
  each final DEF and the digest of each GDS (`make base-check`). The
  change needs 11 mask layers, M1 to M6 and V1 to V5 (`make masks`).
- The own layout checks pass, in a second run of that step: in the build
  the top's scan shift stopped in Verilator's parallel build, a fault of
  the check's build and not of the layout, which commit 1e496d6 mends;
  the whole step then ran again in the same clone on the same databases
  and every check passed. Floorplan and scan targets of both levels (SLVT
  10.7% in the slice, 5.7% in the top), the spares (8 taken, 612 free in
  the top, every cell within 34.5 um of a free spare of each type, limit
  35 um), scan shift through all 4 + 10 chains with chain 9 at 66
  flip-flops, the four-state reset run and the edge-load proof, and flat
  timing in both modes at SS and FF (setup +33.6 ps and hold +4.7 ps
  worst), with the slices' register means -6.1 to -0.0 ps from the top's
  at SS and -7.1 to +3.4 ps at FF, against the 11 ps target and the
  15 ps bound.
- The IR maps and the combined drop pass: 0.654% on VDD and 0.628% on VSS
  at 1.25 times the virus power, against 3%, on release 1.3's bump
  lattice; on the 50 um array (top-r13) 0.791% and 0.757%.
- The block has 8 x 27,304 + 27,949 = 246,381 placed instances, 3,500 of
  them spares (target at most 252,000), and the top's record run puts the
  block's sign-off power at 64.12 mW.
- `make views` gave VIEWS PASS at both levels on the final databases
  (run handoff-a8, 8 min at two threads). The virus replay on both final
  netlists (`make virus-activity`, `make virus-power`) read 50.222 mW at
  TT with 98.1% of pins from the SAIF (release 1.3: 50.221 mW).

Release 1.3 (commit e0c80c0, runs slice-r9 and top-r11, a `make signoff`
of 2 h 52 min alone on the machine) is the previous release; its build is
in runs/release13.rst, section 10, and release 1.4's trial build t14a in
runs/release14.rst, section 4.

Release 1.2 (commit bcfc703, runs slice-r8 and top-r10, a `make signoff`
of 6 h 57 min) is the release before; its builds are in
runs/area_recovery.rst, and release 1.3's trial builds t13a and t13b in
runs/release13.rst, section 8.

The slice's figures of releases 1.1 to 1.3 are listed below; release
1.4's slice (slice-r10) is slice-r9's layout.

| Figure | slice-r5 (release 1.1) | slice-r8 (release 1.2) | slice-r9 (release 1.3) | Target |
|---|---|---|---|---|
| Placed cells | 30,195 | 27,014 | 27,304 (360 spares) | at most 28,000 |
| Hold buffers | 3,924 | 1,118 | 1,046 | at most 1,500 |
| of them on scan links | 3,469 | 161 | 153 | |
| Clock dummy loads | 374 | 0 | 0 (tree built with `-dont_use_dummy_load`) | kept or removed on measured skew and hold |
| Setup at SS | +48.4 ps | +45.8 ps | +41.4 ps | >= 0 |
| Hold at FF, func and shift | +12.0 ps | +12.3 ps | +10.5 ps | >= +6 ps |
| Port register skew | 11.7 ps | 11.0 ps | 12.2 ps | within 30 ps |
| Power, virus tile window | 7.75 mW | 7.51 mW | 7.52 mW | lower |
| Static IR, VDD / VSS | 0.162% / 0.160% | 0.161% / 0.150% | 0.160% / 0.144% | 0.5% |
| SLVT share | 10.3% | 10.9% | 10.7% | at most 35% |
| Mutants caught | 96.7% | 96.7% | 96.7% | |

**RTL freeze:** the RTL is frozen at commit 37916a8 (specification,
section 13). Coverage runs in the landing checks from the freeze on, and
an RTL change now needs a reason from a report, a review or a failing
test, recorded in runs/. Release 1.4's STATUS.ACCESS_ERROR is the first
such change (runs/release14.rst, section 1).

## Targets and results

Each figure names the run that made it (runs/runs.rst). The slice's
figures come from its release run on slice-r10, the top's from the record
run on top-r12 (equal to its release run's), and the flat and spare
figures from the own layout checks on both final layouts, all in release
1.4's `make signoff` (commit fc80b77). slice-r10 is slice-r9's layout and
top-r12 is top-r11's with the change, and every figure that the change
does not touch equals release 1.3's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 1.0 ns, setup slack >= 0 | +41.4 ps setup (SS), +10.5 ps hold (FF), extracted, func | slice-r10, signoff |
| Core clock at SS, top | 1.0 ns, setup slack >= 0 | +14.5 ps setup (SS), +5.0 ps hold (FF), extracted, after the ECO stage of `make signoff`; flat with the slices +33.6 ps and +4.7 ps | top-r12, signoff and flat timing |
| Top's routed timing before the ECO stage | first extraction at or above -20 ps setup (release 1.3) | -1.4 ps setup, -2.7 ps hold (release 1.2: -60.8 ps and -3.0 ps) | top-r12, ECO stage |
| APB clock | 100 MHz, asynchronous | constrained; crossings bounded by one core period, `crossings` passes at both levels | slice-r10, top-r12 |
| Uncertainty | 30 ps setup, 8 ps hold | in every SDC; `sdc` passes | slice-r10, top-r12 |
| Top I/O budgets | 450 ps records, 500 ps flags, 4 ns APB | in the SDC against the mean clock arrival; `slack` passes in both modes at every corner with the port paths timed | top-r12 |
| Input slew at a level's pins | 150 ps, the project's own budget (integration notes, section 2) | every data input pin of the views carries it; the top's repair and `electrical` hold the slice pins to it | top-r12 |
| Modes | func and shift | setup in shift +5.71 ns (slice), +5.31 ns (top) | slice-r10, top-r12 |
| Full scan | every flip-flop on a chain | slice: 4 chains of 1,534; top: chains 0 to 7 through the slices (6,136 each), chain 8 (7,906) and chain 9 (65, pclk); all shift in simulation of the final netlists. The spare flip-flops (36 a slice, 62 in the top) are off the chains, tied, by the rule of the specification, section 15 | slice-r10, top-r12 |
| Clock gates on idle slots | ICG with test enable | 80 slot gates a slice; `signoff` proves them | slice-r10 |
| SLVT share | at most 35% of cells | slice 10.7%, top 5.7% (own final checks) | slice-r10, top-r12 |
| Spare cells (release 1.3) | clusters in both levels, every functional cell within 35 um of a spare of each type (specification, section 15), about 1 to 2% of cells | slice 360 (1.32%), worst reach 23.4 um; top 620 (2.22%), worst reach 32.3 um; block 3,500 (1.42%) | slice-r9, top-r11, spares check |
| Bumps | 50 um pitch over the whole block | 30 bumps on one 50 um array, rails alternating, 15 a rail; closest pair 50.000 um apart (top floorplan check) | top-r13 |
| Static IR, 3% at 1.25 x virus | slice 0.5%, top 1.9% at virus power | slice 0.160% VDD, 0.144% VSS (1.12 mV) at 7.516 mW over the rows of one virus tile; top, fed at the 50 um array, 0.473% VDD, 0.461% VSS (3.31 mV) at 64.12 mW; both levels added at 1.25 x virus 0.791% and 0.757% | slice-r11, top-r13 |
| Port register skew | within 30 ps of the mean | slice 12.2 ps; top, flat, -13.5 / +14.0 ps from the mean at SS | slice-r10, top-r12 flat timing |
| Slice clock balance (R9) | slice registers within 15 ps of the top's mean; release 1.3's target 11 ps | -6.1 to -0.0 ps at SS, -7.1 to +3.4 ps at FF, flat and extracted; 1,719 hold buffers in the top | top-r12, flat timing |
| Build time (release 1.3) | one `make signoff` from a clean clone in at most 5 h | 2 h 52 min (10,328 s), alone on the machine (release 1.2: 6 h 57 min) | rel16, build/signoff_timeline.txt |
| Build time (release 1.4) | one `make signoff` from a clean clone in at most 5 h, base and change together | 2 h 40 min (9,598 s), with light development runs beside it at the lowest priority; the own layout checks ran a second time (31 min) after the scan shift check's build was mended | rel17, build/signoff_timeline.txt |
| Release 1.4 change in metal | STATUS.ACCESS_ERROR in spares and metal on release 1.3's top, base layers kept (specification, section 16) | made by `make top-metal`; `frozen` passes with keep `base_layers`: cells_added, cells_removed, cells_resized, cells_moved 0, nets_rerouted 24 | top-r12, signoff |
| Base of release 1.4 | release 1.3's layout, rebuilt from `rtl/` | final DEF and GDS digests of both levels equal release 1.3's (`make base-check`) | slice-r10, top-r12 |
| `equiv` and `rtl` of the change | the changed layout equals the changed RTL's synthesis and `rtl/` | 6 of 6 items each | top-r12, signoff |
| Spares taken | nearest free spares, by the integration notes, section 11.3 | 8 of cluster 00 (flop, nand2, oai21 as a NOR, 2 nor2, 2 ao22, inv), each pin within 21.8 um; 612 free, every cell within 34.5 um of a free spare of each type | top-r12, spares check |
| Masks changed | metal and via layers only | 11: M1 to M6 and V1 to V5 (`make masks`) | top-r12 |
| Changed paths | setup >= 0 at SS, hold >= 0 at FF, scan links >= 11 ps | worst setup +706.5 ps, hold +17.8 ps, scan links +39.6 and +26.8 ps, both modes | top-r12, change stage |
| Throughput | 512 pixels and 1.0 record per cycle | 512 and 1.0 (workload run) | signoff `bench` |
| Report latency | at most 10 cycles after rasterizing | 5 cycles; an RTL assertion holds every report in every run | signoff `bench` |
| Slice size | about 26,000 cells | 25,445 cells at synthesis, 27,304 placed instances after tree and repair, 360 spares among them | slice-r10 |
| Block size | about 222,000 placed instances | 8 x 27,304 + 27,949 = 246,381 placed instances (taps and fill aside), 11.0% over; the area recovery's target is at most 252,000 | slice-r10, top-r12 |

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
| `make top-early-route` | Top from synthesis through detailed routing on views of the slice's global route |
| `make top-signoff-build` | Top views from the routed slice, then the top's ECO and finish stages on them (after `make top-early-route`) |
| `make signoff` | Every level to GDS in the order of `flow/scripts/signoff_build.sh` (the top's build beside the slice's detailed route, threads pinned per step, times in build/signoff_timeline.txt), the committed bump feed points against the top's grid, release 1.4's change in metal on the top (`make top-metal`), then for each level a `signoff run --record` of the checks whose figures runs/signoff.csv holds and a whole `signoff run --release`; the own layout checks beside the top's sign-off, then the IR maps (`SIGNOFF_BARS=` judges without the release bars) |
| `make own-checks` | The project's own checks: final floorplan and scan targets, scan shift simulation through every chain, four-state reset simulation, flat timing of both levels, per-rail IR maps, each after its bad input |
| `make spares-check`, `make spares-bad`, `make spare-take-bad` | Spare cells of both final layouts (placement, ties, reach of every type, cell limits), their bad inputs, and the spare take script stopping on a spare taken twice |
| `make top-metal` | Release 1.4's change on the base's final top: the changed RTL synthesized for `equiv`, the tapped nets found by function (`flow/fcv_top/metal_query.py`), eight spares taken and routed (`flow/fcv_top/metal_eco.tcl`), the finish stages again, and setup and hold of every changed path in both modes (`flow/fcv_top/metal_stage.sh`); `make metal-query-bad` shows the query stopping on a renamed register |
| `make base-check`, `make masks` | The base layouts of both levels against release 1.3's digests (runs/release13_digests.txt; the top's DEF and GDS outside its VDD and VSS pins, which follow the 50 um bump array), and the GDS layers that differ between the base's top and the changed top, failing on any layer other than M1 to M9 and V1 to V9; `make base-check-bad` and `make masks-bad` show both failing |
| `make top-balance-steps` | Table of the slices' clock steps on the routed top (development) |
| `make top-ir` | Static drop of the top's grid on the bump sources at floorplan |
| `make top-grid-rebuild` | Development shortcut: rebuilds the top's grid on its global-route database after a change to the grid's vias |
| `make top-bumps-eco` | The ECO that moved release 1.4's routed base and change onto the 50 um bump array (supply pins removed and placed again, finish stages again; `flow/fcv_top/bumps_eco.tcl`); outside `make signoff` and CI, run at commit 6a5b361 (runs/bump_array.rst, section 3) |
| `make top-eco`, `make top-eco-dry` | ECO round on the routed top (electrical, setup and hold repair, routed incrementally), which `make top-final` and `make signoff` run, or a look at its edits without routing |
| `make views` | Hand-off views of both levels from their final databases into build/views/ (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode), each read back; `make views-bad` shows the read-back failing |
| `make input-arrivals` | The earliest arrivals that the top brings to each group of slice inputs at FF, against the slice's register mean, in each mode: at the pins from the top with the slice's fast view, and at the first slice cells from flat sessions of both final netlists, into build/input_arrivals/ (integration notes, section 2); `make input-arrivals-bad` shows both sessions failing on a missing input |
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

signoff/pending is empty, and both levels of the layouts of record pass
sign-off. The items below are limits and conditions of the release, and
points found and not yet fixed.

- **Found and not yet fixed.** The global route of the top places part
  of the clock trunk's root net on M2 and M3 although the clock layers
  are M4 to M7: in top-r11 the route guides hold a 54 um M2 run on the
  root net's east leg (x 285 to 339 um), and in trial t13a its west leg
  lay on M2 and M3 and put the head's registers 16.4 ps late. The root
  net drives only the two branch buffers and no register, and the
  database holds the clock layer range M4 to M7. Global routes of
  top-r11's tree database alone, with the cell views and the SDC read so
  that the router finds the clocks, keep the root net on M5 and M6 but
  put 54.7 um of the root buffer's feed (`clock_trunk_3_net`) on M2.
  Both long runs lie in the spine's top gcell row (y 87.21 to
  87.78 um), but an obstruction on M2 and M3 over that row only moved
  the root net's run to the row below, so the row is not the cause. The
  cause is not found and not fixed; the ECO stage balances what the
  detour costs (runs/release13.rst, section 10). An earlier reading,
  that the router ignores the clock range for this net, came from routes
  that read no SDC and found no clock nets, and is withdrawn.
  The slice's repair session after its tree (`flow/fcv_slice/cts_post.tcl`)
  reads its SDC before the placement estimate, as the top's did
  (runs/release13.rst, section 7); releases 1.2 and 1.3 passed with it
  and it was left as it is, since a metal-only change on release 1.3
  does not build the slice's tree again; a release that rebuilds the
  slice should reorder it and be judged at its tree and global route. The spares check takes the list of
  spares that a metal-only change took (`--taken`, the change stage's
  report) and fails on any other spare that is not free.
- **Masks of the change.** The change needs 11 mask layers, M1 to M6 and
  V1 to V5, because the router routes the 24 changed nets again in full
  and uses up to M6, as the nets that they replace did. Giving M5 to M7
  no capacity for the new guides changed nothing (run metal-d3). Holding
  the upper layers would need the change routed in a separate session
  from the DEF with every other net held, which was not tried.
- **Memory of the build.** The top's and the slice's detailed routes
  peaked at 12.7 GB and 12.5 GB side by side in release 1.3's build; in
  trial t13a, with other runs on the machine, the top's reached 22.6 GB
  and the kernel stopped it. A release build must run alone.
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
  in eco-s2 and top-r10. From release 1.3 on, the view session measures
  the offsets for every slice build, at 0 to 60 ps of clk slew
  (specification, section 11); with those of slice-r9 the ECO read
  top-r11's slices within 1.7 ps of flat timing at SS and 1.3 ps at FF.
  The top's register mean, which the chip's clock tree sees as the
  block's insertion delay, is 597.1 ps at SS in top-r11 (release 1.2:
  631.0 ps, with a buffer behind each tap; integration notes, section
  3.2).
- **Top IR hot spot at a slice supply pin.** On the 50 um bump array one
  one-bin spot remains on VSS, at the feed point of slice 2, 3.227 mV
  (0.461%), above the 3.073 mV threshold of the map before the hot-spot
  work on the same array (top-r13; runs/bump_array.rst, section 5;
  runs/ir_fcv_top_hot_spots_after.txt). The top's analysis feeds each
  slice's current at one node of the slice's M6 pins, and the spot
  measures the via arrays around that node. The VDD map and the head's
  spots are cleared, and the combined drop on VSS is 0.757% against 3%.
- **Input slew budget.** Every data input of both levels' views carries a
  150 ps budget, to which the views' setup is characterized. The chip
  must hold the top's inputs to it (integration notes, section 2).
- **Block size.** Releases 1.3 and 1.4 have 246,381 placed instances (8 x 27,304 +
  27,949), 3,500 of them spares, 11.0% over the estimate of about 222,000
  and under the target of 252,000 of the area recovery; release 1.2 had
  243,320 and release 1.1 268,958 (21% over). The slice's hold buffers
  fell from 3,924 (release 1.1) to 1,118 (1.2) and 1,046 (1.3), its dummy
  loads from 374 to 0; the top's went from 1,784 to 1,564 and 1,719.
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
- Mutant survivors of the release runs, the same in releases 1.2 to 1.4: two in the slice's draw (96.7%
  caught), which change no output in a zero-delay simulation; three in the
  top's (93.3% caught): one slice's `scan_en`, the GAP_REPORTS carry into
  bit 24 and counter saturation, which need 2^24 to 2^32 events or are not
  visible at the ports (runs/mutants.rst). The
  reset-release test reads a counter at the earliest pclk edge after a
  core reset, which the interface document leaves open.
- The landing checks run in six lanes: 584 s (11 passed) in a
  rehearsal from a clean clone of commit 9651fa5 with an empty HOME,
  alone on the machine (runs/ci.rst); later commits change records and
  documents only.
- The hand-off views were built from the final databases of slice-r10
  and top-r12 (`make views`, run handoff-a8), each read back: VIEWS
  PASS; on top-r13 (run handoff-a9) only the top's LEF supply pins and
  the M9 pin shapes of its GDS changed. `make virus-activity` (four threads) and `make virus-power` on
  the same netlists replayed the whole virus run flat at 50.22 mW (TT, 98.1%
  of pins from the SAIF; release 1.3, run handoff-a6: 50.22 mW).
  Sign-off's 64.12 mW counts each slice over its busiest tile instead.
