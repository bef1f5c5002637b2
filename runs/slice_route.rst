.. ============================================================================
.. slice_route.rst    slice clock tree, routing and sign-off, run slice-r1
.. ============================================================================

======================================
Slice clock tree, routing and sign-off
======================================

Run slice-r1 took the slice from synthesis to GDS with the settings of
commit 0ea299f (flow/fcv_slice/config.mk), on eight threads, and was then
judged by ``signoff run signoff/fcv_slice.toml``. The RTL is that of commit
37916a8, unchanged since.

Clock tree
==========

The tree is built from BUFx12, BUFx8 and BUFx4 (LVT) with clusters of 20
sinks within 20 um, and clock wires are estimated on M5. The 80 slot clock
gates form the gated branches and the 1,666 ungated sinks one tree of depth
3 to 4. The builder inserted 14 delay buffers to balance the gated branches.
Timing repair runs after the tree with the SDC read again, so the port
delays count from the tree's mean arrival.

The flow's SDC leaves ``scan_en`` free, so the scan links are timed at the
core clock. The first hold repair found 2,962 endpoints, most of them scan
inputs and the input registers behind the 0 ps minimum input delay, and
inserted 3,828 hold buffers (+6.4% of cell area). Global routing added 128
more.

==================================== ============ ============
Figure (flow's own report)           After tree   After GRT
==================================== ============ ============
Worst setup slack, flow SDC          +9.6 ps      +0.1 ps
Worst hold slack, flow SDC           +9.7 ps      +10.0 ps
Hold buffers inserted                3,828        128
Instances                            30,205       30,333
Global route overflow                none         none
==================================== ============ ============

Routing
=======

Global routing used M2 at 57%, M3 at 41%, M4 at 24% and M5 at 7%, with no
overflow. Detailed routing ended with 0 violations after 67 minutes; the
machine was shared with other runs at the time, so the time is no guide.
The kit has no antenna rules (``signoff`` antenna check N/A), and the
router's own antenna check found no violation.

Sign-off
========

``signoff run signoff/fcv_slice.toml`` on the final layout passed every
group but two in the first run. ``structure`` failed on two unread inputs,
``poly_data[0]`` and ``shot_data[0]``, the spare bit of both record
formats, which are now listed under ``[[allow]]``. ``record`` failed
because runs/signoff.csv had no row; the second run writes it with
``--record``. Figures of the first run:

==================================== =================== =============
Figure                               Result              Limit
==================================== =================== =============
Setup slack, func, SS                +0.050 ns           >= 0
Hold slack, func, FF                 +0.007 ns           >= 0
Setup slack, shift, SS               +5.767 ns           >= 0
Clock latency, SS                    0.221 ns
Clock skew                           0.036 ns
Port register skew                   0.009 ns            0.030 ns
Clock pin slew                       34 ps               60 ps
Placed cells                         30,333
Utilization                          66.9%
Router violations, DRC               0, 0
Virus power (typical)                5.95 mW
Static IR drop                       0.288% (2.0 mV)     0.5%
Lines, branches covered              100%, 100%          90%, 90%
Mutants killed                       96.7%
==================================== =================== =============

The second run (``signoff run signoff/fcv_slice.toml --record``, on the
same layout with the spare bits listed) ended::

    SIGNOFF PASS fcv_slice: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its group lines are kept in runs/signoff_fcv_slice.txt, and its figures in
runs/signoff.csv, which ``signoff`` writes.

The own checks on the same layout: the floorplan and scan targets pass
(placed utilization 66.6%, LVT 27.8%, RVT 62.0%, SLVT 10.1%, four chains
of 1,534), and the scan shift simulation shifts all four chains.

IR maps before the hot-spot work
================================

``checks/ir_maps/ir_maps.py`` drew slice-r1's maps from the voltage files
of its second sign-off run (since redrawn from slice-r2's, section Run
slice-r2; runs/ir_fcv_slice_VDD_before.png and
runs/ir_fcv_slice_VSS_before.png). The drop is given against the 0.70 V
of signoff's typical power corner, the supply of its ir run::

    fcv_slice VDD: worst drop 1.656 mV (0.237% of 0.7 V) at clkbuf_3_6__f_clk_regs
    fcv_slice VSS: worst drop 2.015 mV (0.288% of 0.7 V) at clkbuf_3_1__f_clk_regs

Both worst points are leaf buffers of the clock tree in the middle rows,
where the M5 straps are farthest from the M6 pins, so the clock tree is
the first place for the hot-spot work. The top's maps, from the sign-off
run of top-r1, are described in runs/top_route.rst.

Rebuilt from a clean checkout
=============================

``make signoff`` was started in a clean clone of commit 9b6ab85 (the slice
files are unchanged in e3cfe4d, which it was brought to before its top
steps). Its slice steps ran through and its sign-off run of the rebuilt
slice ended::

    SIGNOFF FAIL fcv_slice (not signed off): 24 passed; failed: electrical, record

The rebuilt slice is not slice-r1. ``make slice-synth`` writes the slice's
outline from the synthesized area each time, and the clean synthesis
(25,445 cells, 3,683.8 um2, 4,131.1 um2 with scan cells) gave a core of
120.096 x 59.940 um at 57.4%. slice-r1 was built stage by stage on the
floorplan.mk of an earlier synthesis (24,218 cells, 3,582.5 um2), whose
core of 117.936 x 58.860 um it kept; its netlist was that of the freeze,
so its true starting utilization was 59.5%, outside the own check's
58 +/- 1%, which reads the figure from floorplan.mk's comment and so
passed. The two misses of the rebuilt slice:

- ``record``: core 7,198.6 um2 and die 7,394.2 um2 against slice-r1's
  recorded 6,941.7 and 7,133.8.
- ``electrical``: 101 scan-enable pins of the polygon record FIFO at a
  slew of 0.658 ns at SS (limit 0.32 ns), in func and shift at every
  corner; slice-r1 had none. The cause was not traced in this session.

The top of this pass was planned and routed on slice-r1's views, so
slice-r1 stays the slice of record; the next pass rebuilds the slice at
its true outline from ``make``, mends the scan-enable slew and plans the
top on that slice's views.

Run slice-r2: the clean rebuild, signed off again
=================================================

The slice of the clean clone (above) is now the slice of record, run
slice-r2: ``make signoff`` rebuilt it from a clean checkout of commit
9b6ab85, and its slice files are unchanged up to commit 009ef6f, whose
``make signoff-slice`` (``signoff run signoff/fcv_slice.toml --record -j 6``,
35 minutes) judged it again; floorplan.mk, written again from its synthesis
by that commit's floorplan.py, is the same file. The top of the same clone
was built on its views (runs/top_route.rst, run top-r2)::

    SIGNOFF FAIL fcv_slice (not signed off): 24 passed; failed: electrical

==================================== =================== =============
Figure (signoff, slice-r2)           Measured            Limit
==================================== =================== =============
Setup slack, func, SS                +0.052 ns           >= 0
Hold slack, func, FF                 +0.003 ns           >= 0
Port register skew, SS               12.7 ps             50 ps
Clock pin slew, TT                   39.6 ps             60 ps
IR drop, VDD / VSS                   0.249% / 0.270%     0.5%
Power (power virus)                  5.96 mW
Die                                  121.176 x 61.020 um
Placed cells, utilization            30,290, 64.6%
Wire                                 142,244 um
Router violations                    0                   0
Lines, branches, mutants             100%, 100%, 96.7%
==================================== =================== =============

``electrical`` fails on 101 scan-enable pins of the polygon record FIFO
(``u_poly_fifo``) at 0.658 ns of slew at SS (0.711 ns at FF), in both modes.
It stays in signoff/pending as ``fcv_slice:electrical``.

The own checks of ``make own-checks`` on slice-r2 (in the same clone)
passed: the floorplan and scan targets on the final layout (now with the
starting utilization read from the netlist, 57.4%; LVT 28.0%, RVT 61.7%,
SLVT 10.2%), the scan shift simulation of all four chains, and the
four-state reset simulation, each after its bad input. ``make ir-maps``
redrew runs/ir_fcv_slice_VDD_before.png and runs/ir_fcv_slice_VSS_before.png
from this run's voltage files::

    fcv_slice VDD: worst drop 1.745 mV (0.249% of 0.7 V) at clkbuf_1_0__f_clk (41.634, 26.19) um
    fcv_slice VSS: worst drop 1.889 mV (0.270% of 0.7 V) at FILLER_96_761 (41.661, 26.46) um

Scan-enable slew traced (run slice-g2)
--------------------------------------

In slice-r2's databases the 142 SE pins hang on one net, driven by a
BUFx16f (``place1580``), from 3_4 on through the tree: there, the same pins
were split between two nets, one behind a BUFx10 (``place1579``, 62 pins).
Global routing's repair (``repair_timing`` in ORFS's global_route.tcl)
removed that buffer ("Removed 1 buffers"): the flow's SDC leaves
``scan_en`` free so that hold repair sees the shift paths, so its path
into the SE pins was timed at the core clock behind the 600 ps input
budget, and buffer removal is one of the setup moves. The global route
report then had 95 slew misses on those pins (430 ps), and detailed
routing took them to 658 ps. ORFS runs no electrical repair after that
move.

Commit 501f5a2 gives the slice flow its own SDC,
constraints/fcv_slice_place.sdc, which reads fcv_slice_flow.sdc and adds
``set_false_path -setup -from`` the two scan controls, as the top's flow
SDC does; sign-off never reads it, and both sign-off modes hold the two
ports constant. Run slice-g2 took the same RTL from synthesis to global
route with it (work tree at 501f5a2, eight threads): the global route
report has 0 slew misses (95 in slice-r2), repair at global route found
no setup violation, and worst setup is +12.75 ps there. The slice has not
been routed with it yet; the next pass rebuilds slice and top from
``make``.

Instance count of slice-r2
--------------------------

slice-r2's synthesis gave 25,445 cells, and its final layout holds 30,290
placed cells, the count that sign-off reports with taps, end caps, fill and
decap left out. The instances of each stage's database were grouped by the
names that the flow gives the cells it inserts and by master
(``openroad -python flow/scripts/cell_groups.py`` on 1_synth.odb,
3_place.odb, 4_cts.odb, 5_1_grt.odb and 6_final.odb of the clean clone's
slice build). The counts by stage are listed below.

=============================== ========= ======== ======== ======== ========
Group                           Synthesis 3_place  4_cts    5_1_grt  6_final
=============================== ========= ======== ======== ======== ========
Synthesized logic               25,364    24,366   24,366   24,366   24,366
Clock gates (ICGx1, from RTL)   80        80       80       80       80
Tie cell                        1         0        0        0        0
Port buffers, input and output  0         248      248      248      248
Placement repair buffers        0         702      702      701      701
Scan output buffers             0         4        4        4        4
Clock tree buffers              0         0        665      665      665
Clock tree dummy loads          0         0        373      373      373
Hold buffers                    0         0        3,759    3,850    3,850
Timing repair buffers           0         0        3        3        3
Placed cells                    25,445    25,400   30,200   30,290   30,290
Taps and end caps               0         892      892      892      892
Fill and decap                  0         0        0        0        29,853
=============================== ========= ======== ======== ======== ========

The final layout gains 5,844 cells on synthesis and loses 999, so 4,845
net. Global placement removed 998 buffers of the synthesized netlist (819
of them BUFx2 SLVT), and the scan stitch replaced the tie cell of the
scan outputs with a buffer at the end of each chain. Placement then
added the 248 port buffers and 702 repair buffers (BUFx2 to BUFx24, one
of them removed again by the repair at global routing).

Hold buffers are the largest group, 3,850 BUFx2 RVT cells of 280.7 um2
and 79% of the growth: 3,759 from the repair after the tree and 91 from
the repair at global routing. Grouped by the pins that their chains end
on (each buffer's output followed through further hold buffers in
6_final.odb), 2,918 feed the scan input of the next flip-flop in its chain (425 of
them feed logic as well), 527 lie ahead of the input port buffers behind
the 0 ps minimum input delay, 224 feed flip-flop D pins and 181 other
logic. The scan links are repaired at the core clock because the flow's
constraints leave ``scan_en`` free (runs/slice_placement.rst), and a link
from one flip-flop's output straight into the next one's scan input has
almost no delay of its own. Since commit 91a2275 the slice repairs hold with a 20 ps margin instead
of 10 ps, so the next build will have more.

The clock tree adds 1,038 cells: 651 buffers (527 BUFx12 and 124 BUFx8,
one of them the builder's split of the ungated registers), 14 delay
buffers, and 373 dummy loads (inverters and buffers without fanout that
the builder hangs on leaf nets to even out their load, CTS-0207). The
builder's ``-dont_use_dummy_load`` would leave the loads out, at a cost
in skew that has not been measured. Resizing changed no count: 60
synthesized cells and 5 inserted buffers changed drive, and 14 repair
buffers changed only threshold voltage.

Virus power window (runs slice-r2-pa and slice-r2-pw)
=====================================================

At SLOTS = 12 a virus tile takes 12 cycles to arrive, so each slice
rasterizes in 64 of every 96 cycles and its slots wait in the rest. Two
``signoff run signoff/fcv_slice.toml --only power,ir`` runs on slice-r2's
final files (two threads each) measured both windows. slice-r2-pa keeps
the whole run and repeats slice-r2's figures exactly. slice-r2-pw counts
activity over the rows of tile 0180 in slice 0, whose window the testbench
now prints::

    note: activity is counted from 1811.5 to 1875.5 ns of the run's 4358.71
    PASS  ir  0.25414 % (at most 0.5), 1.78 mV at clkbuf_1_0__f_clk (41.634, 26.19)
              0.276 % (at most 0.5), 1.93 mV at clkbuf_1_0__f_clk (41.634, 26.46)

================================ ============= ==============
Figure                           slice-r2-pa   slice-r2-pw
================================ ============= ==============
Window (ns)                      4,358.7       64.0
Power                            5.957 mW      7.734 mW
Clock power                      2.386 mW      2.956 mW
VDD drop                         0.249%        0.254%
VSS drop                         0.270%        0.276%
================================ ============= ==============

The slice is signed off over the window from now on. An RTL simulation
that printed the slots' state showed all 24 slots of slice 0 live for the
64 cycles from 1,812.5 ns, one cycle behind the row counter, and idle for
the 32 cycles that follow.

Run slice-r3: grid and hold margin for the hot-spot pass
========================================================

slice-r3 rebuilt the slice from synthesis in a clean clone (commits
91a2275 to 5c6f2c4; eight threads) with three changes: M5 straps at
2.7 um instead of 5.4 um (flow/fcv_slice/pdn.tcl), a hold margin of
15 ps instead of 10 ps, and the HB hold buffers freed for the repair after
the tree. The first try at a margin of 20 ps found 6,655 endpoints below
it, the worst of most iterations a scan-in pin of a chain link, and
stopped at the repair's buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5433 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A margin of 15 ps with plain buffers stopped at the same limit (4,433
endpoints). The platform's bar on ``*xp*`` cells also takes the HB delay
cells, so the repair session now frees them (flow/fcv_slice/cts_post.tcl):
3,848 HB4xp67 cells met the 15 ps margin for 4,433 endpoints, against
3,759 BUFx2 for 2,900 endpoints at 10 ps in slice-r2.

Global routing ended without overflow (M2 54.4%, M5 7.8% against 7.1%)
and added 76 hold buffers. Detailed routing took 93 minutes on a machine
shared with other runs and ended at 0 violations (11,007, 1,570, 1,360,
62, 3, 3 and 0 over its passes). The flow's final report read +50.8 ps of
setup. The final layout has 30,194 placed cells (slice-r2: 30,290):

=============================== ========= =========
Group                           slice-r2  slice-r3
=============================== ========= =========
Hold buffers                    3,850     3,924
Placement repair buffers        701       535
Clock buffers and delay buffers 665       663
Clock dummy loads               373       374
Port buffers                    248       248
Placed cells                    30,290    30,194
=============================== ========= =========

``signoff run signoff/fcv_slice.toml --record -j 10`` on slice-r3 was
stopped by mistake after 19 groups, before drc, power, ir, gatesim,
mutants and levels had ended: it shared a process group with a top build
that was stopped to take a new setting. Of the groups that ended, slack
passed (hold +12.1 ps at FF, against +3.3 ps in slice-r2, so the 6 ps
asked for flat timing are kept), and so did routing, lvs, clocks,
crossings, equiv, bench and coverage. electrical failed on slew:

    fail slew/func/FF: 25 pins over; worst _38053_/A2 0.3426 ns (at most 0.32)

All 25 pins hang on one net, net1087, driven by a BUFx10 placement repair
buffer with 80 loads in the compare (14 pins over at SS). Repair had met
the limit on its wire estimates. The flow now repairs slew 20% under the
limit at both levels (``SLEW_MARGIN = 20``, commit b3bbe99), and the
top's repair session after the tree takes the same margin.

Run slice-r4: slew margin
=========================

slice-r4 took slice-r3's global placement (3_3_place_gp.odb, copied into
a second clone at commit b3bbe99) and ran every later
stage with ``SLEW_MARGIN = 20``, eight threads. The margin changed one
cell: repair put a BUFx16f on net1087, whose 80 loads had read 0.343 ns
at FF. Every other group of the final layout is the same as slice-r3's,
with 30,195 placed cells. Global routing again added 76 hold buffers, and
detailed routing took 89 minutes on the shared machine, from 11,305
violations after the first pass to 0 after the ninth. The flow's final
report read +48.4 ps of setup.

``signoff run signoff/fcv_slice.toml --record -j 8`` on slice-r4 (clone at
commit 4d542a5, whose slice files are those of b3bbe99 and whose
signoff/pending no longer holds the slice's electrical row) gave the
slice's first verdict since slice-r1::

    SIGNOFF PASS fcv_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

=============================== ================= =================
Figure                          slice-r2          slice-r4
=============================== ================= =================
Verdict                         FAIL (electrical) PASS
Setup, func, SS                 +52.0 ps          +48.4 ps
Hold, func, FF                  +3.3 ps           +12.0 ps
Setup, shift, SS                +5.77 ns          +5.72 ns
Slew misses                     101 pins          0
Port register skew              12.7 ps           11.7 ps
Clock pin slew                  39.6 ps           41.1 ps
Virus power (window)            5.96 mW (run)     7.75 mW (tile rows)
IR drop, VDD                    1.745 mV, 0.249%  1.137 mV, 0.162%
IR drop, VSS                    1.889 mV, 0.270%  1.123 mV, 0.160%
Placed cells                    30,290            30,195
Mutants                         96.7%             96.7%
=============================== ================= =================

The IR maps of slice-r4 (runs/ir_fcv_slice_VDD_after.png and
runs/ir_fcv_slice_VSS_after.png, drawn by ``checks/ir_maps/ir_maps.py`` to
the scale of the maps before) hold no bin above the thresholds of the
maps before (1.309 mV on VDD, 1.417 mV on VSS): the nine VDD hot spots
along the north port band and at the clock root, and the VSS hot spot at
the clock root, are cleared at 30% more power
(runs/ir_fcv_slice_hot_spots_after.txt).

Run slice-r5: the slice of the release build
============================================

slice-r5 is the slice of one ``make signoff`` in a clean clone of main
(clone made at commit 54c0523 and brought forward to 91ef5da during the
run; no file that the slice's build reads changed between them, and both
sign-off runs below ran with signoff/pending empty). ``make slice-final``
built it from synthesis to GDS in 81 minutes (4,886 s of stage time, eight
threads), and every figure of its sign-off equals slice-r4's: the flow
repeats exactly with its threads pinned.

* ``signoff run signoff/fcv_slice.toml --record -j 10`` (the sign-off
  step of that ``make signoff``): ``SIGNOFF PASS fcv_slice: 27 passed``,
  19 figures written to runs/signoff.csv, unchanged from slice-r4's.
* ``signoff run signoff/fcv_slice.toml --release -j 4`` on the same
  layout, after that record: ``SIGNOFF PASS fcv_slice: 28 passed``, with
  ``record`` passing (21 of 21 figures within 2%) and ``lock`` passing
  against the locked limits; release in report.json is true. It took 28
  minutes.

=============================== =================
Figure (release run)            slice-r5
=============================== =================
Setup, func, SS                 +48.4 ps
Hold, func, FF                  +12.0 ps
Setup, shift, SS                +5.72 ns
Port register skew              11.7 ps
Clock pin slew (TT)             41.1 ps
Virus power (tile rows)         7.75 mW
IR drop, worst rail             1.137 mV, 0.162%
Placed cells                    30,195
Mutants                         96.7%
Lines covered                   100%
drc                             0 (36 of 91 windows)
=============================== =================

The first attempt of this ``make signoff`` passed ``--record`` and
``--release`` in one run, which signoff refuses ("CI and releases compare
figures with the record; write it in a run of your own"); the make step
was stopped and started again, and ``make signoff`` now judges each level
in a record run of the recorded checks and then a whole run with the
release bars.
