.. ============================================================================
.. area_recovery.rst    hold buffers and area after release 1.1
.. ============================================================================

==========================================
Area and power recovery, release 1.2
==========================================

Release 1.1 (slice-r5, top-r7) signed off both levels with 268,958 placed
instances against the estimate of about 222,000. Most of the growth was
hold buffers on paths that serve no function. This record gives their
causes, the fixes, and the figures of release 1.2.

1 Hold buffers of release 1.1
=============================

Every hold buffer (``hold<N>``) of the final databases was followed
through any further hold buffers to the pins that its chain ends on, and
back to the driver of its first input (flow/scripts/hold_classes.py, run
with ``openroad -python`` on ``6_final.odb`` of slice-r5 and top-r7). A
chain that starts at an input port, or at the port's buffer, counts as an
input port whatever it ends on. The classes are listed below.

======================== ================= =================
Class of chain end       slice-r5          top-r7
======================== ================= =================
input port               207               927
scan link                2,861             212
scan link and logic      608               10
register D pin           3                 58
other logic              245               577
all hold buffers         3,924             1,784
======================== ================= =================

In the slice, 3,469 of the 3,924 buffers (88%) serve scan links. Each
chain was stitched by location alone, across clock gates and tree leaves,
and a link's two flip-flops then see the skew between two branches of the
tree with no logic between them. The links of slice-r5 are grouped below
by the clock nets of their two flip-flops (6,132 links, read from
``scan_chains.txt`` and ``6_final.odb``).

============================== ======= ================ ============
Clock nets of a link           Links   With a buffer    Share
============================== ======= ================ ============
same tree leaf                 1,808   113              6%
same clock gate, other leaf    766     512              67%
other clock gate               3,558   2,844            80%
============================== ======= ================ ============

In the top only 222 buffers serve scan links. Chain 8 already runs one
clock gate at a time (3,885 links inside one leaf, 3,910 inside one gate
and 174 across gates, 157 gate groups), so its scan links are not the
cause there. The top's largest classes are the record inputs
``poly_data`` (502 buffers) and ``shot_data`` (405) behind the top's
minimum input delay of 0, which this job keeps, and register paths of the
spine and the head that end in logic (577). Their largest sources are the
stage output registers of the columns, the dealer's input registers and
the report buffer entries. That class was not analysed further. Neither
is a scan-link cause, so the top's flow is unchanged, and the top's hold
buffers move only with the slice views that it is built on.

2 Fixes in the slice
====================

2.1 Chain order by clock leaf
-----------------------------

After the tree is built, flow/common/scan_order.tcl walks each chain from
its ``scan_in`` port to its ``scan_out`` buffer and reconnects its
flip-flops one leaf at a time, the leaves of one clock gate together, in
the order in which the placement stitch first met them. Each chain keeps
its flip-flops, its ends and its length. The four chains of the slice-r5
placement then visit 158, 152, 152 and 169 leaves of 41, 35, 44 and 41
clock gate groups, and 627 of the 6,132 links cross from one leaf to
another.

2.2 A hold margin for scan links inside one leaf
------------------------------------------------

The hold slack of every scan input was read at FF with the flow's
constraints on the tree database of slice-r5 (placement parasitics, as
repair sees it) and on its final database with the sign-off SPEF. The
change from repair to sign-off is listed below.

============================== ======= ========= ========= ========= =========
Links of slice-r5              Count   Worst     1%        5%        Median
============================== ======= ========= ========= ========= =========
same tree leaf                 1,808   -4.1 ps   -2.0 ps   -1.0 ps   -0.2 ps
same clock gate, other leaf    766     -4.7 ps   -3.5 ps   -2.2 ps   -0.2 ps
other clock gate               3,558   -6.3 ps   -3.8 ps   -2.4 ps   0.0 ps
============================== ======= ========= ========= ========= =========

A link inside one leaf shares its whole clock path, so only the leaf net's
own wire and the link's wire move it. Its margin is the slice's floor of
6 ps at sign-off plus 5 ps for the worst move, 11 ps
(``SCAN_HOLD_MARGIN``). Links between leaves keep the functional margin of
15 ps. flow/common/hold_margins.tcl takes the place of the platform's
``repair_timing_helper`` after the tree and at global routing. It repairs
every endpoint but the shared-leaf scan inputs to 15 ps, with those set
false for hold, then removes the exception and repairs them to 11 ps.

2.3 Hold budget at the slice inputs
-----------------------------------

The slice's minimum input delay was 0. It is now the earliest arrival that
the top guarantees at the slice pins at FF, measured by flat timing of
top-r7 with extracted parasitics, less 10 ps: 10 ps on the record,
configuration, scan and reset inputs, and -15 ps on ``flag_ready``, which
arrives 2.7 ps ahead of the slice's mean register arrival (integration
notes, section 2). The sign-off port budgets of the slice follow.

2.4 Clock dummy loads
---------------------

The tree builder hangs 373 to 374 dummy loads on leaf nets to even out
their load. Two tree-stage runs of the same placement, with and without
``-dont_use_dummy_load``, were compared at placement parasitics.

=================================== ================ ================
Tree stage                          slice-a2         slice-a1
=================================== ================ ================
Dummy loads                         374              0
Register arrival, SS, min to max    216.3-254.9 ps   215.5-254.3 ps
Register arrival, FF, min to max    124.7-151.4 ps   123.7-151.0 ps
Worst hold skew, SS                 -90.2 ps         -91.9 ps
Hold buffers after repair           981              984
Setup slack, SS                     +43.6 ps         +49.1 ps
=================================== ================ ================

Without the loads the arrivals spread 0.2 ps more at SS and 0.6 ps more at
FF, and repair needs 3 more buffers, so the loads are left out.

3 Tree-stage trials
===================

Each trial ran the slice's tree stage (``make slice-cts``) on the
placement of slice-r5, copied into a development clone. Hold buffers are
classed as in section 1, on ``4_cts.odb``.

======================== ========= ========== ========== ========== ==========
Class                    slice-r5  slice-a3   slice-a2   slice-a1   slice-a4
======================== ========= ========== ========== ========== ==========
input port               207       207        207        207        207
scan link                2,795     323        60         56         130
scan link and logic      608       0          0          0          23
register D pin           3         7          7          10         10
other logic              235       714        707        711        694
all hold buffers         3,848     1,251      981        984        1,064
======================== ========= ========== ========== ========== ==========

- slice-a3: chains by leaf, every scan link at 15 ps, budgets, dummy loads.
- slice-a2: as slice-a3 with every scan link at 11 ps.
- slice-a1: as slice-a2 without dummy loads.
- slice-a4: as slice-a1 with 11 ps on links inside one leaf only (the
  release setting).

The chain order alone removed 2,597 buffers, the scan-link margin 270 more.
The budget at the inputs removed none at the tree stage: each input path
still needs one HB4xp67 at the 15 ps margin, since the budget adds 10 ps
against a shortfall of up to about 25 ps. Repair of functional endpoints
now needs 707 buffers of its own, where in slice-r5 a buffer on a flip-flop
output that fed both the next scan input and logic (608 of them) served
both.

slice-a4 kept 11 ps on the 5,505 links inside one leaf and repaired the
627 links between leaves and the four chain starts to 15 ps. That cost 80
buffers against slice-a1, whose links between leaves ended at 11 ps
although they can move by up to 6.3 ps before sign-off.

4 Routed slice of slice-a4
==========================

slice-a4 went on through global and detailed routing and the finish
stages (``make slice-final``), and ``make signoff-slice`` judged it, in
the development clone. Its placement database equals slice-r5's, and its
tree database equals the one that the release build of section 5 wrote
(section 6; both compared byte for byte). Global routing had no overflow, and
detailed routing ended with 0 violations after six iterations. The
record run and the release run of ``signoff`` gave::

    figures: ... placed_cells=27014 ... setup_slack_ns=0.045837 hold_slack_ns=0.012263 ...
    SIGNOFF PASS fcv_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures are compared with slice-r5 below, with the hold buffers
classed on ``6_final.odb``.

=================================== ============ ============
Figure                              slice-r5     slice-a4
=================================== ============ ============
Placed cells                        30,195       27,014
Hold buffers                        3,924        1,118
of which on scan links              3,469        161
Clock dummy loads                   374          0
Cell area                           4,721 um2    4,383 um2
Wire length                         142,958 um   152,122 um
Setup, SS, func                     +48.4 ps     +45.8 ps
Hold, FF, func and shift            +12.0 ps     +12.3 ps
Port register skew                  11.7 ps      11.0 ps
Clock pin slew                      41.1 ps      41.0 ps
Power, virus tile window            7.75 mW      7.51 mW
IR drop, worst rail                 0.162%       0.161%
Mutants caught                      96.7%        96.7%
=================================== ============ ============

The routed wire grew by 9,164 um (6.4%), the longer scan links between
leaves and clock gates, with no overflow and no routing violation. The
virus tile's power fell by 0.24 mW, mostly with the 2,806 hold buffers and
374 dummy loads that the slice no longer switches.

5 ECO stage as a script
=======================

The top's ECO stage ran as shell inside top.mk and ran again whenever a
file date moved. It is now flow/fcv_top/eco_stage.sh, one block a step:
the extraction of the routed top, two rounds of edit, incremental route
(with the retries on DRT-1231 and the whole route on the fourth try) and
extraction, and the copy of the result to ``5_route.odb``. After a
complete stage it writes the SHA-256 of its inputs (``5_3_fillcell.odb``,
``5_route.sdc``, its scripts), of its outputs, and its settings. The next
call runs the stage only when one of them differs, and a failed stage
leaves no manifest.

In run eco-s1 the script ran on a copy of top-r7's build up to the
router's output, with 8 threads: ``5_4_eco.odb``, both rounds' databases
and ``5_route.odb`` came out equal to top-r7's byte for byte, and the
SPEF files differed only in their date line. A second call, and a call
after ``touch`` of three scripts, did nothing. A line added to
eco_report.tcl, or a changed line of the manifest, started the stage
again, and an ``error`` put into eco_extract.tcl failed make with no
manifest left. The retry path and the dry run were exercised only with a
stand-in for ORFS, since top-r7 needed no retry.

6 Release build
===============

Release 1.2 is built by one ``make signoff`` in a clean clone of commit
d79c2ce, with nothing copied in from an earlier build and the lock beside
it. It started at 18:37 on 2026-12-26. The slice's synthesis, placement
and tree databases came out equal to slice-r5's and slice-a4's, and its
final database equal to slice-a4's, so slice-r6 is slice-a4 built again.
The slice's record run and its release run passed::

    SIGNOFF PASS fcv_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, top-r8, was built on slice-r6's views. Its tree-stage repair
inserted 1,072 hold buffers (top-r7: 1,452) and left setup at -39.8 ps on
``scan_in[7]`` into slice 7 (``RSZ-0062``), global routing's repair 174
(103), and the ECO stage's two rounds 54 and 176. The ECO stage read the
routed top as follows, from its own extraction sessions.

==================== ============ ============ ============ ============
ECO stage, top-r8    Setup        Hold         Setup TNS    Hold TNS
==================== ============ ============ ============ ============
before the edits     -60.8 ps     -3.0 ps      -426.7 ps    -16.0 ps
after round 1        -30.1 ps     -17.3 ps     -67.7 ps     -70.4 ps
after round 2        +8.0 ps      +4.9 ps      0.0          0.0
==================== ============ ============ ============ ============

Before the edits, the slew at ``u_slice_3/scan_in[0]`` was 343.8 ps
against its 150 ps budget, and round 2 cleared it. The record run of
sign-off then read::

    FAIL  slack        37 of 39 items passed, 139 s
            fail hold/func/FF: -0.005554 ns (at least 0), flag_ready to u_core_regs.report_event[2]$_SDFF_PN0_/D; 3 of 17744 endpoints miss, by 0.01227 ns in all
            fail hold/shift/FF: -0.005554 ns (at least 0), flag_ready to u_core_regs.report_event[2]$_SDFF_PN0_/D; 3 of 17744 endpoints miss, by 0.01227 ns in all

The top's input delays count from the register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off times each corner in a session of
its own, where that register is the one nearest the FF mean, clocked at
360.4 ps in top-r8, while the head's ``report_event`` registers are
clocked at 421.9 ps. The ECO stage's last extraction read the worst hold
as +4.9 ps where sign-off reads -5.6 ps. The ECO's sessions read
``5_route.sdc``, the SDC that the tree stage wrote, in which the input
delays count from the register chosen then
(``g_column[2].u_shot_stage.u_stage.out_data[10]``). A session with the
fast corner alone on the final database and SPEF put that register's
early clock arrival at 373.1 ps, 12.7 ps after sign-off's reference at
360.4 ps, which covers the 10.5 ps between the two readings. A session
with both corners loaded picks a third reference and reads -9.1 ps on
the same path, so the number of corners is not the cause. An ECO that
reads the constraints again on its own layout, as sign-off does, was
neither written nor run. The miss stands in signoff/pending.

The top's figures are compared with top-r7 below, from the record runs.

=================================== ============ ============
Figure                              top-r7       top-r8
=================================== ============ ============
Placed cells                        27,398       27,120
Hold buffers                        1,784        1,476
Cell area                           4,882 um2    4,862 um2
Wire length                         321,473 um   327,519 um
Setup, SS                           +18.3 ps     +8.0 ps
Hold, FF                            +4.1 ps      -5.6 ps
Block power, sign-off               66.06 mW     64.24 mW
Block placed instances              268,958      243,232
=================================== ============ ============

The top's hold buffers are classed below as in section 1.

======================== ========= =========
Class of chain end       top-r7    top-r8
======================== ========= =========
input port               927       622
scan link                212       224
scan link and logic      10        10
register D pin           58        51
other logic              577       569
all hold buffers         1,784     1,476
======================== ========= =========

The input-port class fell by 305 buffers with the same 392 chains: the
top's input registers sit closer to the reference register in top-r8.
The top's flow did not change, so this follows from the new slice views
and the placement and tree built on them, and is not a fix of its own.

Because the top's record run failed, ``make signoff`` did not start the
top's release run, and the IR maps, which read both release runs, failed
for want of it. ``make signoff`` ran 4 h 08 min (18:37 to 22:45) and
ended with::

    make signoff: failed: signoff-top own-checks-layout own-checks-ir

The own layout checks of the same build passed their floorplan and scan
targets at both levels (SLVT 10.9% in the slice and 6.0% in the top),
scan shift through all 4 + 10 chains and the four-state reset run. Flat
timing failed in all four sessions::

    func-SS   FAIL  registers of u_slice_2 on clk lie 15.7 ps from the top's mean (at most 15)
    func-SS   FAIL  registers of u_slice_6 on clk lie 15.7 ps from the top's mean (at most 15)
    func-FF   FAIL  hold slack -1.7 ps on 2 endpoints

The slices' register means lie -1.5 to +15.7 ps from the top's at SS and
-1.3 to +9.2 ps at FF, where the ECO stage's last extraction put them at
-5.1 to +11.3 ps and -4.2 to +7.0 ps. The ECO's own report reads the
slices 3 to 4 ps earlier than flat timing, as in top-r7, and round 2 left
slices 2 and 6 at +11.3 ps, inside its own bound but not inside flat
timing's. Flat hold fails on the ``flag_ready`` paths of the sign-off
miss, setup is +32.3 ps at SS, and across the slice boundary hold is
+52.1 ps from top to slice and +2.9 ps from slice to top at FF. Both
misses stand in signoff/pending.

``make views`` on the final databases of slice-r6 and top-r8 gave VIEWS
PASS at both levels, and the top was built on the slice's hand-off views.
``make virus-activity`` (``VIRUS_THREADS=4``, build 1,412 s, run 245 s)
passed the bench, and ``make virus-power`` (279 s) read::

    POWER annotated 891264 of 908507 pins (98.1%) from the SAIF; origins saif 891264 clock 17243
    POWER total 50.351 mW

against 51.443 mW on the netlists of slice-r5 and top-r4 (run
handoff-a2), at TT over the whole virus run (run handoff-a4).

7 ECO on its own constraints (run eco-s2)
=========================================

Two changes were made to the ECO stage (commit dc41eba):

- The sessions that time the routed top (eco_extract.tcl and eco.tcl)
  load the database with an empty SDC and read the flow's SDC from its
  source once the parasitics are in, with the tree marked as built
  (``read_constraints`` in eco_report.tcl). The port delays then count
  from the register nearest the mean clock arrival on the layout being
  edited, as in sign-off. Each session names that register (``FLW-0963``).
  The two constraint files are inputs of the stage's manifest.
- The slice's register mean lies after the midpoint of its view's clock
  tree path by 7.6 ps at SS and 2.2 ps at FF in the flat timing of
  top-r8 (own tree 206.0 and 122.9 ps on average, view midpoints 198.4
  and 120.7 ps). flow/fcv_top/slice_clock.tcl had 4.1 and 0.5 ps from
  slice-r5 in top-r4, which left the ECO's reading of every slice 3.6 to
  5.2 ps early at SS and 2.1 to 3.3 ps early at FF.

Run eco-s2 ran the stage of commit dc41eba on a copy of top-r8's build up
to the router's output (the build of section 6, whose inputs are those of
dc41eba but for the ECO scripts), with 7 threads, beside the first 1 h 20
min of a release build; it took 78 min with the finish stage. It is a
development run: the release build runs the stage with 8 threads, whose
detailed routes need not equal these. Its own extraction sessions read:

==================== ============ ============ ============ ============
ECO stage, eco-s2    Setup        Hold         Setup TNS    Hold TNS
==================== ============ ============ ============ ============
before the edits     -60.8 ps     -3.0 ps      -411.1 ps    -16.0 ps
after round 1        -36.0 ps     -12.0 ps     -88.1 ps     -73.6 ps
after round 2        +9.4 ps      +4.8 ps      0.0          0.0
==================== ============ ============ ============ ============

Round 1 put one BUFx12 after each of the 5 trunk taps, since column 1's
slices were late by the new offsets, and 5 buffers ahead of the slices;
repair inserted 35 buffers for slew and 161 hold buffers. Round 2 put one
BUFx6f ahead of column 3's slices, and repair inserted 3 buffers and 157
hold buffers. The last extraction counted the port delays from
``g_column[2].u_poly_stage.u_stage.out_data[96]`` and put the slices at
-8.2 to +5.1 ps from the top's register mean at SS and -14.1 to +4.9 ps
at FF.

``signoff run signoff/fcv_top.toml --only slack,clocks`` on the finished
layout read setup +9.4 ps and hold +4.8 ps, passed ``clocks``, and failed
``slack`` only on the two pending rows of the hold miss, with "nothing
fails under the pending row: remove the row". A second run, ``--only
placement,grid,routing,lvs,drc,electrical,parasitics,corners,power,ir``
with 4 jobs, passed all ten. ``make flat-timing`` passed all four
sessions:

==================================== ============== ==============
Flat timing, eco-s2                  SS             FF
==================================== ============== ==============
Setup, worst (func)                  +21.2 ps       +240.2 ps
Hold, worst (func and shift)         +23.9 ps       +3.4 ps
Slices' register means - top's       -8.7 to +5.2   -13.8 to +5.3
Port register skew, top              -18.4 / +20.5  -18.6 / +14.3
==================================== ============== ==============

The slices' means in flat timing lie within 1.9 ps of the ECO's reading
at SS and 0.8 ps at FF. Slices 2 and 6 are the closest to the 15 ps
bound, at -13.8 ps at FF: column 2's slices lie 7.4 ps earlier against
the top at FF than at SS, and the smallest delay that the balance can add
(one buffer, 22.8 ps at SS and 12.5 ps at FF in round 2's trials) would
have moved them to +16.1 ps at SS. The top has 1,564 hold buffers (top-r8: 1,476). The worst
flat hold is now from slice 5's ``flag_data`` to the top's upper buffer
(+3.4 ps at FF), and the ``flag_ready`` paths pass.

With that, the pending rows of the top's hold and of flat timing were
taken out (commit 4afaf91), and release 1.2 was built again from that
commit (section 8).

8 Second release build (commit 4afaf91)
=======================================

``make signoff`` started in a clean clone of commit 4afaf91, with nothing
copied in and the lock beside it, at 01:21 on 2026-12-27. A first start
at commit dc41eba was stopped after 1 h 50 min in the slice's finish
stages, because signoff/pending at that commit still held the top's
hold rows, which sign-off fails once nothing fails under them (run eco-s2,
section 7).

The slice, slice-r7, finished at 03:15 (1 h 54 min; slice-r6 took 1 h 34
min). Its placement, tree, route and final databases and its netlist are
equal byte for byte to slice-r6's, and its SPEF differs only in the date
line. Its record run and its release run passed, and its rows of
runs/signoff.csv came out equal to slice-r6's::

    SIGNOFF PASS fcv_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, top-r9, was built on slice-r7's views up to detailed routing.
Its global route ended at 03:48 with a database equal byte for byte to
top-r8's (``5_1_grt.odb``), and the router's first two passes
reported the same violation counts as top-r8's (32,016 and 9,492), but
each took about 1.5 to 1.6 times the processor time of the same pass in
top-r8 (0th pass: 2 h 36 min against 1 h 38 min of processor time, 20 min
54 s against 13 min 36 s of wall time; 1st pass: 2 h 11 min against 1 h
28 min; 8 threads both). At 04:45 the router was at 80% of its third
pass. Scaled by 1.55 from top-r8's stage times, the route would have
ended near 05:20, the ECO stage near 06:30 and the top's release run
near 08:00, after the end of the working session. The build was stopped
at 04:45, before the top's ECO stage, so that the session could land:
top-r9 has no final database, and release 1.2 is not signed off at the
top.

9 Third release build (commit bcfc703)
======================================

``make signoff`` started in a clean clone of commit bcfc703, with nothing
copied in and the lock beside it, at 05:09 on 2026-12-27, and it was the
only build on the machine. Commit bcfc703 differs from 4afaf91 only in
records. Every stage ran about 1.3 to 1.6 times slower in wall time than
in the first release build (the slice's tree stage ended 23 min 41 s
after the start against 16 min 12 s, and the slice's first detailed-route
pass took 21 min 41 s against 14 min 52 s), with the same results.

The slice, slice-r8, finished at 07:15 (2 h 07 min). Its tree, route and
final databases and its netlist are equal byte for byte to slice-r6's.
Its record run and its release run passed at 08:10, and its rows of
runs/signoff.csv came out unchanged::

    SIGNOFF PASS fcv_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top, top-r10, was built on slice-r8's views. Its global route, the
router's output (``5_2_route.odb`` and ``5_3_fillcell.odb``) are equal byte
for byte to top-r8's, the router's passes reporting the same violation
counts (26,289, 8,710, ..., 0). The ECO stage (8 threads) read the same
figures as run eco-s2 (7 threads) in each of its three extractions (setup
-60.8, -36.0 and +9.4 ps; hold -3.0, -12.0 and +4.8 ps; section 7), and
its ``5_route.odb``, ``6_final.odb`` and ``6_final.v`` are equal byte for
byte to eco-s2's, its SPEF but for the date line. The top's build ended
at 10:50 (5 h 41 min from the start).

The top's record run read::

    PASS  slack        39 of 39 items passed, 284 s
    figures: ... placed_cells=27208 ... cell_area_um2=4868.3 wire_length_um=3.2784e+05 power_mw=64.24 period_ns=1 setup_slack_ns=0.009373 hold_slack_ns=0.004827 ...

The top's release run passed every group, drc on the 167 windows that
signoff drew of 832, and took 58 minutes beside the own layout checks
(runs/signoff_fcv_top.txt)::

    PASS  drc          3 of 3 items passed, 3468 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS fcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own layout checks passed, each after its bad input: the floorplan and
scan targets of both levels (SLVT 10.9% in the slice, 6.0% in the top),
scan shift through all 4 + 10 chains, the four-state reset run and the
edge-load proof, and flat timing in all four sessions, whose figures equal
eco-s2's (section 7): setup +21.2 ps at SS, hold +3.4 ps at FF, the
slices -8.7 to +5.2 ps from the top's register mean at SS and -13.8 to
+5.3 ps at FF, the top's port registers -18.4 / +20.5 ps at SS. The IR
maps and the combined drop passed (section 10), and ``make signoff``
ended at 12:06 with::

    make signoff: every step passed

    real    417m30.126s

Release 1.2 is signed off at both levels, from one ``make signoff`` of 6 h
57 min with nothing copied in. The slices of column 2 stay 1.2 ps inside
the balance bound at FF (section 7), a listed weakness.

``make views`` in a clone holding copies of the final databases, netlists
and SPEF of slice-r8 and top-r10 (run handoff-a5, two threads) gave VIEWS
PASS at both levels, the slice's Liberty views and LEF equal to those the
top was built on. ``make virus-activity VIRUS_THREADS=4`` (build 2,212 s,
run 359 s) passed the bench, and ``make virus-power`` (466 s) read::

    POWER annotated 891444 of 908683 pins (98.1%) from the SAIF; origins saif 891444 clock 17239
    POWER total 50.346 mW

A flat timing session at TT (the same script with ``FLAT_CORNER=TT``,
func mode, in the same clone) passed, with setup +156.9 ps and hold +13.1
ps, and put the top's register mean at 474.6 ps (integration notes,
section 3.2).

10 Release 1.2 against release 1.1
==================================

The figures of release 1.2 (slice-r8 and top-r10) are compared with
release 1.1 (slice-r5 and top-r7) below. Placed cells, setup, hold and
power come from the record runs of sign-off, IR from the release runs'
``ir`` groups, and hold buffers from flow/scripts/hold_classes.py on
each ``6_final.odb``.

======================================= ================= =================
Figure                                  Release 1.1       Release 1.2
======================================= ================= =================
**Slice** (slice-r5, slice-r8)
Placed cells                            30,195            27,014
Hold buffers, all                       3,924             1,118
on input port                           207               207
on scan link                            2,861             138
on scan link and logic                  608               23
on register D pin                       3                 10
on other logic                          245               740
Clock dummy loads                       374               0
Setup, SS, func                         +48.4 ps          +45.8 ps
Hold, FF, func and shift                +12.0 ps          +12.3 ps
Power, virus tile window, TT            7.75 mW           7.51 mW
IR drop, VDD / VSS                      1.137 / 1.123 mV  1.128 / 1.048 mV
**Top** (top-r7, top-r10)
Placed cells                            27,398            27,208
Hold buffers, all                       1,784             1,564
on input port                           927               729
on scan link                            212               221
on scan link and logic                  10                7
on register D pin                       58                52
on other logic                          577               555
Setup, SS                               +18.3 ps          +9.4 ps
Hold, FF                                +4.1 ps           +4.8 ps
Block power, sign-off, TT               66.06 mW          64.24 mW
IR drop, VDD / VSS                      2.621 / 2.583 mV  2.543 / 2.507 mV
**Block**
Placed instances                        268,958           243,320
Both levels at 1.25 x virus, VDD / VSS  0.671% / 0.662%   0.656% / 0.635%
Virus replayed flat, TT                 51.44 mW (r5/r4)  50.35 mW
======================================= ================= =================

The tool lines behind the release 1.2 column are those of section 9, and::

    slice, hold_classes.py on 6_final.odb:
    input port 207, scan link 138, scan link and logic 23, register D pin 10, other logic 740, all hold buffers 1,118
    top, hold_classes.py on 6_final.odb:
    input port 729, scan link 221, scan link and logic 7, register D pin 52, other logic 555, all hold buffers 1,564
    VDD: slice 1.128 mV + top 2.543 mV, x 1.25 = 4.589 mV = 0.656% of 0.7 V, limit 3% (21.000 mV): pass
    VSS: slice 1.048 mV + top 2.507 mV, x 1.25 = 4.444 mV = 0.635% of 0.7 V, limit 3% (21.000 mV): pass
    POWER total 50.346 mW

Against the targets of the area recovery: the slice's hold buffers
(1,118, at most 1,500) and placed cells (27,014, at most 28,000) and the
block's placed instances (243,320, at most 252,000) are met; the top's
hold buffers (1,564 against 1,784), the slice's virus tile power (7.51
against 7.75 mW) and the block's sign-off power (64.24 against 66.06 mW)
are lower. The top's setup margin fell from +18.3 to +9.4 ps and stays
at or above 0. The top's hold buffers fell mostly in the input-port class
(-198), with the new slice views and the placement and tree built on
them; the top's flow has no fix of its own for that class (section 1).
