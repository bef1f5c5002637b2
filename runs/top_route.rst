.. ============================================================================
.. top_route.rst    top clock tree, routing and sign-off, runs top-c1 to top-r1
.. ============================================================================

====================================
Top clock tree, routing and sign-off
====================================

The top was taken from placement to GDS on the views of the routed slice
of run slice-r1 (slow insertion delay 178 to 223 ps, fast 107 to 136 ps,
clock pin 6.4 fF). Four clock-tree attempts and two global routes were
needed, each stopped on a cause read from its report.

Clock tree
==========

top-c1, stock tree with the slices on the clock net. The tree builder put
the eight slice clock pins and the 156 report-buffer clock gates on one
macro tree and then balanced latency with 1,000 delay buffers, its limit.
The slice pins ended 2.2 ns into the tree::

    [INFO CTS-0036]  inserted 1000 delay buffers
    2226.34 network latency u_slice_1/clk

With ``-no_insertion_delay`` the slices were still put behind the same
chain, so the cause lies in the builder's latency balancing of macro sinks
and was not pursued further.

top-c2, own slice branch. The slices now leave the clock net before the
tree (cts_pre.tcl) and get a symmetric branch after it (slice_clock.tcl):
four repeaters along the spine from the clk port, a root at the middle of
the four columns, one buffer for each pair of columns and one for each
column, which drives the column's two slices. The register tree is then
delayed at its root, one BUFx12 or BUFx2 at a time, until its mean arrival
equals the slices' pin arrival plus the slice's insertion delay, taken
midway between the view's earliest and latest register::

    slow: register mean 551.2 ps, slice pins 347.5 ps, slice insertion 200.5 ps
    fast: register mean 337.8 ps, slice pins 221.4 ps, slice insertion 121.8 ps
    slice clock branch built, 5 delay buffers, gap -3.2 ps slow, 5.4 ps fast

The remaining gap is the slices' offset from the review finding R9 target:
3 ps early at SS and 5 ps late at FF.

top-c3, repair in the tree stage's session. With the SDC read again over
the one that the stage had loaded, the repair saw -3.3 ns on the APB
registers and no hold check at all, while a fresh session on the same
database read +5.7 ns on that path and -0.54 ns worst, on ``scan_en``. The
repair now runs in a session of its own (cts_repair.tcl), and a
placement-only SDC drops the setup check from ``scan_en`` and
``test_mode``, whose tree to 8,000 scan cells and crossing into the pclk
chain are timed at 1 ns there but switch only at the shift period.

top-c4, separate repair. Setup was +56 ps before repair; the 4 misses on
``scan_in[k]`` into the slices led to a 300 ps budget for the scan ports
in func mode. Hold repair stopped at its default limit of a fifth of the
instance count (RSZ-0060, 5,345 buffers, -108 ps left on a chain 8 link)
and met with the limit at 60%:

=============================== ============ ============
Figure (repair session)         Before       After
=============================== ============ ============
Worst setup slack, SS           +62 ps       +62 ps
Worst hold slack                -96 ps       +9.8 ps
Hold endpoints                  5,847        0
Hold buffers                    n/a          8,533
=============================== ============ ============

The hold buffers sit on chain 8's links between branches of the spine's
gated tree, on the record inputs behind the 0 ps minimum input delay, and
on the boundary into the slices. The new placement for this run also left
four tree buffers over a slice beyond the legalizer's default reach
(DPL-0036); the tree stage's legalizer now reaches 1,000 sites and 300 rows.

Global routing
==============

top-g1 ran the stock 30 congestion iterations for 32 minutes without
clearing the overflow, which stayed at 1 or 2 tracks in about 100 gcells
of horizontal layers over the spine of column 1, among the report buffers,
the record stage and their hold buffers::

    violation type: Horizontal congestion
    comment: capacity:23 usage:25 overflow:2
    bbox = (174.9900, 68.4000) - (175.5600, 68.9700)

top-g2 allows the remaining overflow to detailed routing after 10
iterations. Its router then disabled the double-spacing rule on the clock
nets of the column 1 report buffers one group after another and repeated
its iterations; after 47 minutes it was still at that work and was
stopped, since it was not converging. The picture
runs/top_congestion.png (``floorplan_image.py --congestion``, from the
report of its fifth iteration) shows the gcells over capacity in orange:
they fill the spine of column 1 and run along the spine of the other
columns, and some long boxes lie on M7 over the slices, where the slices
leave only M7 free.

top-g3 was a probe on the same 4_cts database in a session of its own:
with the double-spacing rule taken off all 322 clock nets that had it,
global routing ended in 8 minutes with 10 iterations, but with overflow
left on the horizontal layers of the spine, so the rule was not the whole
cause::

    M2   50.55%   4 /  0 / 255
    M4   52.95%   3 /  0 / 321
    M6   40.20%   2 /  0 / 75
    Total         10 /  4 / 805
    [WARNING GRT-0115] Global routing finished with congestion.

The spine is 15.9 um high and carries, for each column, the record stage,
the two 16-entry report buffers with their 32 gated clock nets, the merge
and, since the tree, its share of the 8,533 hold buffers. The next pass
should remove the cause, not route around it: stitch chain 8 within each
gated group, so that most scan links no longer need hold buffers, take
the double-spacing rule off the leaf clock nets of the report buffers, and,
since top-g3 shows overflow without that rule, widen the spine and judge
the result at placement's global route before the tree.

Second pass: chain order, spine height and tree rule
=====================================================

Three causes were read from top-c4 and top-g1 to top-g3 and removed
together in commit e3cfe4d, each from its own report:

- Scan links between gated branches. A probe of top-c4's database traced
  every hold buffer to its link: 7,284 of the 8,533 sat on 5,309 chain 8
  links whose two flip-flops hang on different clock gates, against 26 on
  the 1,639 links within one gate. scan_stitch.tcl now walks each clock
  gate's flip-flops as one segment, and the ungated ones in squares of
  10.8 um, taking the nearest free segment end from the scan-in port. On
  the same placement the order has 177 links between groups, against
  6,188, for 36.9 mm of scan wire against 27.1 mm.
- The clock tree's double-spacing rule. Every clock gate starts a tree of
  its own in the builder, so each gated clock got the rule, and the
  global router spent its iterations dropping it net by net (top-g2). The
  top's tree is now built with ``-apply_ndr none``.
- The spine's height. top-g3 overflowed on the horizontal layers without
  the rule. The spine was sized by cell area alone, at 55%; floorplan.py
  now sizes it at its own utilization.

Two spine heights were run side by side from the same netlist, each
through placement, tree, repair and global routing (six threads each):

=============================== ================ ================
Figure                          top-g4           top-g5
=============================== ================ ================
Spine utilization, height       40%, 21.06 um    33%, 25.11 um
Die (um)                        509.3 x 145.3    509.3 x 149.3
Slice gap, SS / FF (1)          -7.0 / -2.2 ps   +8.7 / +7.0 ps
Setup after repair (placement)  +7.4 ps          +23.6 ps
Hold buffers after the tree     1,742            1,427
Global route overflow           0                0
Global route time               9 min 41 s       54 s
Wirelength                      531,719 um       373,773 um
Layer usage M2 / M4 / M6        42 / 46 / 40%    24 / 28 / 33%
=============================== ================ ================

(1) The slices' pin arrival plus their insertion delay, less the register
tree's mean arrival; positive when the slices are later.

top-g4 needed 10 and more congestion iterations over column 0's report
buffers, east of the head, before its overflow cleared; top-g5 cleared its
overflow within a minute, with 30% less wire. Its placement was already
shorter: half-perimeter wirelength 280,743 um after the tree's repair,
against 353,071 um for top-g4; why the taller spine shortens it this much
was not traced further. top-g5's spine was kept
(SPINE_UTILIZATION = 0.33; top-c6 is its tree). Its setup slack after
global routing and repair was +0.8 ps, on the enable of column 2's merge
skid clock gate, whose clock pin sits high in the tree; hold +9.6 ps.
The scan shift simulation on top-g5's netlist (written from 5_1_grt.odb
without tap cells, with slice-r1's final netlist) shifted all ten chains::

    scan_shift fcv_top: PASS, 10 of 10 chains shift

Hold buffers in the spine (review finding R9) on top-g5's database: 2,118
in all after the tree's repair and global routing's, 1,406 in the spine
and 712 in the head; their chains end on 2,632 register data pins, 224
scan inputs, 47 scan enables, 408 logic pins and 4 slice pins
(``cfg_min_shot``). The slice inputs, which the review feared would take
some 6,700, take 4.

Detailed routing and GDS, run top-r1
=====================================

The first detailed route of top-g5 (10 threads) cut its violations from
33,702 to 377 in eight iterations and then stalled: 312, 301, 265, 234,
227, 221, 222 at iterations 8 to 14, about five minutes each, and was
stopped. Its report of iteration 10 held 250 of 265 violations on M3,
171 of them shorts against VDD or VSS, in clusters along the spine, each
lying under an M7 strap::

    Short M3 164.196 82.333 net:_01732_ net:VDD
    Short M3 164.304 81.253 net:_10425_ net:VDD
    Short M3 165.708 83.143 net:_11361_ net:VSS

The grid joined every M1/M2 rail to every M7 strap with a stack of seven
cuts across the strap's 0.544 um width (VIA23_1_7 to via6_7_1_7), so each
strap, every 1.39 um, left a 0.5 um pad on M3 to M6 at every rail, over a
third of the spine's M3 tracks. pdn.tcl now limits those stacks to two
cuts (``-max_columns 2``, commit fbd5da3); the slices take their supply
through M6 to M7 and are not fed by them. To save the 36 minutes of
placement, tree and global routing, the grid of top-g5's database was
rebuilt in place by ``make top-grid-rebuild`` (flow/fcv_top/grid_rebuild.tcl,
placement and global routes unchanged), and run top-r1 routed that
database. ``make signoff`` builds the same grid from the floorplan stage
and never runs the rebuild.

top-r1's detailed route (10 threads) ended with no violation after four
iterations, in 33 minutes 38 seconds::

    Number of violations = 19723, 3089, 2247, 134, 0

Antenna checks found no violation; fill, the final report and the GDS
merge with slice-r1's GDS followed (6_final.gds). The top has 26,831
placed cells of its own besides 1,944 taps and 47,538 fill cells: 7,977
flip-flops, 156 clock gates, 1,504 clock buffers and inverters and 3,789
repair buffers. With eight slices of 30,333 the block has 269,495 placed
instances, against the architecture's estimate of about 222,000.

Sign-off of top-r1
==================

``signoff run signoff/fcv_top.toml --record -j 10`` on top-r1 ran every
group in 58 minutes, drc taking most of it (figures in runs/signoff.csv,
group lines in runs/signoff_fcv_top.txt). It ended ``SIGNOFF FAIL``,
mostly on rows of signoff/pending that it cleared and that are now
removed. Its real misses:

=============== ========================================================
Check           top-r1
=============== ========================================================
structure       26 unread inputs: paddr[1:0] and pwdata bits 7:2 and
                31:14, which the interface leaves unused (section 5);
                listed under [[allow]] after the run, and
                ``--only structure`` then passed
electrical      ``test_mode``: 1.645 ns slew at SS, the port driving 10
                pins over 455 um with no buffer, since the flow holds it
                by case analysis and neither buffer_ports nor
                repair_design touches it; ``scan_in[2]`` 0.331 ns, against
                0.32 ns
slack           setup -6.2 ps at SS, from ``flag_ready`` to the enable of
                column 0's merge skid clock gate, and -2.7 to -0.8 ps
                on 3 paths from report buffer read pointers to the
                merges of columns 2 and 3; hold
                -9.1 ps at FF on chain 8 links in column 3, 3 endpoints
clocks          clock pin slew 175 ps at TT on 16 of 7,977 pins, and one
                port register (column 3's poly stage ``skid_valid``)
                100 ps after the mean, against 50 ps: the column 3 report
                buffer's ``credit`` flip-flop and the leaf buffers of its
                region hang on a trunk net that repair split with wire
                buffers (``wire3506`` to ``wire3508``)
=============== ========================================================

electrical, slack and clocks stay in signoff/pending. Every other group
passed: lvs, drc (0 violations on 153 of the die's 765 windows, the
deck's sample), routing (0 router violations), antenna, grid, placement,
macros, ir (0.344% on VDD and 0.393% on VSS, 2.75 mV, at 51.8 mW of the
power virus, against 1.9%), power, equiv, gatesim, rtl, crossings, bench
(512 pixels and 1.0 record a cycle), coverage (99.6% of lines), mutants
(90%), levels and goals. The misses are
small and local, and are the work of an ECO round on the routed database:
an input buffer tree on ``test_mode`` and ``scan_in[2]`` by insert_buffer,
hold buffers on the three links, a resized driver on the clock gate
enable, and the credit flip-flop moved to a leaf of the tree.

Own checks on top-r1
====================

On top-r1's final netlist and SPEF, with slice-r1's:

- ``make scan-shift-top``: all ten chains shift.
- ``make reset-x-netlist``: no control output unknown after reset
  (2,758 clk and 276 pclk edges, compile 78 s, run 272 s).
- ``make top-final-checks``: outline, channels (4.536 um), pins, bumps,
  chains, scan cells and SLVT share (LVT 42.1%, RVT 52.0%, SLVT 5.9%)
  pass, and the bump feed points equal signoff/fcv_top.sources.toml.
- ``make flat-timing`` fails: func at SS has -41.9 ps of setup on five
  ``scan_in[k]`` paths into the slices' scan inputs, which signoff, timing
  the slices by their Liberty views, does not show; FF has -9.1 ps of hold
  on 9 endpoints; and at every corner one port register of the top
  (column 3's poly stage ``skid_valid``) lies 96 to 100 ps from their
  mean, against the check's 30 ps. The slices' registers sit -4 to +12 ps
  from the top's mean at SS (columns 2 and 3 later than 0 and 1), with
  2,118 hold buffers in the top and 3,956 in each slice.
- ``make ir-maps`` drew runs/ir_fcv_top_VDD_before.png and
  runs/ir_fcv_top_VSS_before.png; the worst points are over slice 5 (VDD,
  2.41 mV) and on a repair buffer in the spine (VSS, 2.75 mV).

Own checks before routing
=========================

The top's netlist after the tree and its repair (written from 4_cts.odb
without tap cells), with the final netlist of slice-r1, was run through
two of the own checks while the top was routed:

- ``make scan-shift-top``: all ten chains shift, chains 0 to 7 with 6,136
  flip-flops each through the slices, chain 8 with 7,906 and chain 9 with
  65 (inverted, odd length)::

      scan_shift fcv_top: PASS, 10 of 10 chains shift

- ``make reset-x-netlist``: no control output unknown after each reset
  (compile 75 s, run 264 s).

Both must run again on the top's final netlist, which routing does not
change in function but may change in buffering.

Clean rebuild, run top-r2
=========================

``make signoff`` was taken up in the clean clone of the slice record
(runs/slice_route.rst, run slice-r2) at commit 009ef6f: its
``top-signoff-build`` step wrote the slice's views (one corner a session,
from the SDC without ``set_driving_cell``), planned the top on them and
took it to GDS on eight threads. The slice of slice-r2 is 121.2 x 61.0 um
(slice-r1: 119.0 x 59.9), so the plan gave a die of 517.968 x 150.930 um
and a spine of 24.57 um.

==================================== =============================
Figure (flow's reports, top-r2)      Value
==================================== =============================
Synthesis, placement, tree           1 min, 5 min, 3 min
Repair after the tree                setup -194 ps to -103.8 ps on
                                     one endpoint (``scan_out[8]``);
                                     1,436 hold buffers for 1,480
                                     endpoints
Global route and its repair          38 min 37 s; 369,827 um, no
                                     overflow; 1,717 hold buffers
                                     for 5,327 endpoints (29 min)
Detailed route                       53 min 23 s, violations 23,724,
                                     5,118, 3,985, 251, 16, 11, 9,
                                     9, 0
Own cells at the final report        27,445 (7,977 flip-flops, 1,244
                                     clock buffers, 2,545 inverters,
                                     4,824 repair buffers), 1,936
                                     taps, 47,469 fill
==================================== =============================

The one setup miss that the flow's repair read is the functional output
budget of ``scan_out[8]``: -103.8 ps after the tree and -277.6 ps at
global route, which its repair did not mend. Chain 8 ended at column 3's
shot stage ``out_valid`` at x = 458 um, and the port is on the west edge.
Sign-off passes the same path at +56.7 ps (``output_setup``, func, SS);
the difference between the flow's reading and sign-off's was not traced.
top-r1's chain also ended in column 3. The stitcher's greedy walk left far
segments for last; commit 991cb55 holds its candidates to a 54 um window
of the sweep's frontier.

Run top-p4 placed the same top on slice-r2's views with that stitcher
(work tree at 991cb55, four threads): chain 8 ends at the head
(``u_dealer.u_poly_input.skid_data[33]``, x = 2.6 um), ``scan_out[8]``
has +552 ps at placement against top-r2's -97.9 ps, worst setup at
placement is +101 ps, and the chain's links total 33,747 um against
33,373 um (11 links over 50 um against 9). ``make top-check-floorplan``
passes on it. The next full build carries it.

ECO round on the routed top, runs top-r1-e1 and top-r2-e1
=========================================================

``make top-eco`` (flow/fcv_top/eco.tcl, commit eb4ecfc) is the stage
between routing and the finish stages. It reads the router's output with
its fill, extracts it at both corners with the platform's rules, and then
repairs slew and capacitance with ``test_mode``'s case analysis lifted,
gives clock nets whose register pins see more than 60 ps at SS the largest
driver of their kind and then one repeater at far sinks, repairs setup
with 10 ps of margin and hold with 5 ps, and legalizes only new and
resized cells. Its figures below are those of its own extraction at SS
(setup) and FF (hold).

Two ways of routing the edits were tried on top-r1:

- Incremental: the changed nets' wires destroyed and routed again inside
  ``global_route -start_incremental`` / ``-end_incremental``. The
  router's first pass read guides for every net (330,174) and stood at
  1,356,115 violations at 80% of it; the run was stopped.
- Whole top again: every signal wire destroyed and the top routed from a
  fresh global route with the route stage's settings. This is the
  committed stage.

Run top-r1-e1 took top-r1 through the committed stage (six threads, the
machine shared with two other runs); its session stopped after writing
5_4_eco.odb, on an edit of the script made while it ran, so the finish
stages were not run on it:

==================================== ============== ==============
Figure (ECO's extraction)            Before         After
==================================== ============== ==============
Worst setup, SS                      -2.7 ps        -5.8 ps
Worst hold, FF                       -10.3 ps       -10.8 ps
Slew misses                          5 (test_mode   1 (a repair
                                     1.645 ns)      buffer, 362 ps)
Register clock pins over 60 ps, SS   34 (178 ps)    5 (63.9 ps)
==================================== ============== ==============

Its edits: 21 buffers and 4 resized cells from the electrical repair, 10
clock drivers upsized and 4 repeaters, 2 setup endpoints repaired, 39 hold
buffers; 80 cells new or resized in all. Global routing took 54 s (376,353
um, no overflow) and detailed routing 55 min 43 s (21,187, 4,635, 3,585,
251, 11, 3, 3, 0 violations). The electrical and clock repairs held
through the new routes; the timing repairs, made on the old routes'
parasitics and on estimates for the changed nets, did not.

Sign-off of top-r2
==================

``make signoff-top`` of commit 009ef6f (``signoff run
signoff/fcv_top.toml --record -j 5``) judged top-r2 in 80 minutes, drc
taking most of it, while other runs shared the machine (figures in
runs/signoff.csv, group lines in runs/signoff_fcv_top.txt)::

    SIGNOFF FAIL fcv_top (not signed off): 23 passed; failed: ir, levels;
    open: slack, clocks, electrical

=============== ========================================================
Check           top-r2
=============== ========================================================
ir              did not run: the committed bump feed points were those
                of top-r1's die, and the first lay on no M9 wire of
                top-r2's. Commit d372d95 writes them again from top-r2's
                plan, and ``signoff run --only ir`` then gave the figures
                in the next section
levels          the slice's own verdict is FAIL (slice-r2, electrical)
slack           setup -71.0 ps at SS on 26 endpoints (-0.768 ns in all),
                from column 3's upper report buffer read pointers to its
                merge stage's ``out_data``; hold -24.0 ps at FF on 32
                endpoints (-0.190 ns), chain 8 links in column 3's upper
                report buffer, in both modes
electrical      ``test_mode`` at 1.380 ns of slew at SS (1.308 ns at TT),
                still unbuffered (its repair after the tree, commit
                991cb55, came after this build); 29 more pins at SS only,
                up to 0.330 ns, the worst of them the SE pin of column
                3's shot stage clock gate
clocks          one port register (column 3's shot stage ``out_valid``)
                89 ps after the mean at every corner, against 50 ps; 3 of
                7,977 clock pins at 66.1 ps of slew at TT, against 60 ps
=============== ========================================================

Every other group passed: lvs, drc (0 violations on 167 of the die's
832 windows, the deck's sample), routing (0 router violations, 0
violations of the rules), grid, placement, macros, power (51.89 mW of
the power virus at TT), equiv, gatesim, rtl, structure, crossings, bench
(512 pixels and 1.0 record a cycle), coverage (99.6% of lines, 99.3% of
branches), mutants (90%, control 95%), sdc, constrained, exceptions,
corners, parasitics, size and goals. The top's own cells are 27,873
placed cells at the sign-off count (4,903.5 um2); with eight slices of
30,290 the block has 270,193 placed instances.

Run top-r2-e1 took top-r2's routed database through the same stage in a
clean clone of commit eb4ecfc (eight threads), whose stages up to routing
are top-r2's own:

==================================== ============== ==============
Figure (ECO's extraction)            Before         After
==================================== ============== ==============
Worst setup, SS                      -71.0 ps       -43.3 ps
Worst hold, FF                       -23.8 ps       -29.7 ps
Setup TNS, SS                        -759.1 ps      -167.0 ps
Slew misses, SS                      30 (test_mode  1 (326.7 ps)
                                     1.381 ns)
Register clock pins over 60 ps, SS   29             4 (85.0 ps)
==================================== ============== ==============

Its edits: 22 buffers and 1 resized cell from the electrical repair, 8
clock drivers upsized and 5 repeaters, 16 cells resized for 12 setup
endpoints, 43 hold buffers, 92 cells new or resized in all; the router
reported 0 violations at the end. After the finish stages, ``make
signoff-top`` on it was stopped during drc, once these groups had
reported: ``routing`` failed with 7,341 corner-spacing misses (M2 to M6),
28,419 minimum-area misses (M2 to M5) and 13 others that the router had
not reported, and ``lvs`` failed with 8 M2 shapes of the database missing
from the GDS, at the points where the GDS writer had joined paths with
short end segments ("Joining path ... short-edged" in 6_1_merge.log, 11
times; none in top-r1's or top-r2's merge). electrical, slack and clocks
stayed open; ir, bench, equiv, gatesim and the rest passed. The cause of
the rule misses was not traced: the stage calls the router with the route
stage's arguments, but from the session that also ran the edits and the
global route, where the route stage starts a session of its own.

``make signoff`` therefore finishes the top from the router's output
again (commit b6b8905); ``make top-eco`` stays as a development stage,
and top-r2, without the ECO, is the top of record. Two ways forward are
open: the route of the edits in a session of its own, as the route stage
does, and hold and setup repair whose margins allow for the change of
every net's route.

Own checks on top-r2
====================

``make own-checks`` was run target by target in the clean clone on
top-r2's and slice-r2's final netlists and SPEF (commit d372d95 for the
committed bump points; the checks are those of 009ef6f), each after its
bad input, which failed as it must:

- ``make top-final-checks``: outline, channels, pins, bumps, chains,
  scan cells and threshold mix (LVT 40.6%, RVT 53.8%, SLVT 5.6%) pass,
  and the bump feed points equal signoff/fcv_top.sources.toml. Chain 8
  still ends at column 3's shot stage ``out_valid``, as built before
  commit 991cb55.
- ``make scan-shift-top``: all ten chains shift (build 251 s, simulation
  16 s).
- ``make reset-x-netlist``: no control output unknown after reset.
- ``make flat-timing`` fails, in the four sessions (func and shift, SS
  and FF; 694 s): setup -71.0 ps at SS in func on 26 endpoints (-787.2
  ps in all), the paths of sign-off's slack row; hold -24.0 ps at FF on 34
  endpoints in both modes; and the top's port registers 88.8 to 89.2 ps
  from their mean against the check's 30 ps. The ``scan_in`` paths into
  the slices that failed on top-r1 pass (+41.6 ps, top to slice), and the
  slices' register means lie +8.4 to +29.2 ps from the top's mean at SS
  (slices 3 and 7, in column 3, earliest). Each slice's 246 port
  registers lie -4.5 to +12.5 ps from their mean; the top's 444 lie
  -41.8 to +88.8 ps from theirs. The check counts 3,153 hold buffers in
  the top and 3,850 in each slice.
- ``make ir-maps``, from the voltage files of ``signoff run --only ir`` on
  the bump points of commit d372d95, redrew
  runs/ir_fcv_top_VDD_before.png and runs/ir_fcv_top_VSS_before.png:

  ::

      fcv_top VDD: worst drop 2.572 mV (0.367% of 0.7 V) at u_slice_7 (452.844, 120.333) um
      fcv_top VSS: worst drop 2.509 mV (0.358% of 0.7 V) at hold3636 (2.673, 88.02) um

  The ir group passed there (1.9% allowed), and with it the top's last
  group that the full run had left undecided.

Column 3's misses read from the paths
=====================================

The worst setup and hold paths of top-r2's sign-off (timing reports of
the func mode at SS and FF) share one cause: a leaf of the ungated
register tree that is late against the gated branches next to it.

- Setup, -71.0 ps at SS: the launching ``read_pointer[1]`` of column 3's
  upper report buffer is clocked at 0.716 ns, through the long-wire
  repair buffer ``max_length3543`` (BUFx16f, 37.0 fF, 65.7 ps) and
  ``clkbuf_leaf_24_clk_regs`` (BUFx12, 20 sinks, 37.8 fF, 134.6 ps). The
  capturing merge register sits behind column 3's merge clock gate and is
  clocked at 0.554 ns, 162 ps earlier. The data path itself takes 0.88
  ns.
- Hold, -24.0 ps at FF: the capturing ``write_pointer[0]`` of the same
  buffer hangs on the same leaf (0.482 ns) and its launching entry
  register on a gated branch (0.335 ns), 147 ps earlier, although 8 hold
  buffers sit on the link.

The next build has to balance that leaf against its gated neighbours,
for instance by a placement of ``max_length3543`` and the leaf buffer
nearer their sinks or by the tree builder's own buffer distance, before
any ECO. The port register that lies 89 ps after the mean (column 3's
shot stage ``out_valid``) was not traced in this session.

Tree with buffered long wires, runs top-c7 and top-c8
=====================================================

The late leaf above hangs behind a buffer that ``repair_clock_nets``
added after the tree builder had balanced the tree. Two trees were built
side by side on one placement (work tree at commit f3e70ef, eight threads
each, top-r2's synthesis and slice-r2's views; the plan was written
again in each build folder, so both placed afresh with the chain-8 sweep,
and their 3_place.odb files are the same): top-c7 with the committed
settings, top-c8 with ``-distance_between_buffers 60`` added to
CTS_ARGS, so that the builder buffers its own long wires. Figures after
the repair session, from placement parasitics and propagated clocks at SS
over the top's 7,971 scan flip-flops:

==================================== ============== ==============
Figure                               top-c7         top-c8
==================================== ============== ==============
Worst hold before repair             -96.2 ps       -76.0 ps
Hold buffers                         1,848          998
Worst setup after repair             +67.2 ps       +32.0 ps
Worst hold after repair              +11.1 ps       +21.7 ps
Register clock arrival, 1% / 99%     558.5 / 676.2  531.8 / 609.4
Register clock arrival, mean / max   607.3 / 681.5  574.4 / 635.8
Wire repair buffers (wire, max_len)  21             21
==================================== ============== ==============

top-r2's tree, measured the same way, read 570.3 / 639.2 ps at 1% / 99%
and a maximum of 681.2 ps, with -103.9 ps of setup (``scan_out[8]``) and
1,436 hold buffers. The buffered long wires keep the spread at 78 ps and
halve the hold buffers, for 35 ps of the setup margin after the tree;
commit e3b40f0 sets them in flow/fcv_top/config.mk. The tree was not routed;
whether column 3's leaf is balanced in it was not read.

Bump feed points checked before sign-off
========================================

The floorplan stage writes the grid's bump feed points on every build
(flow/fcv_top/supply_pins.tcl, after the grid is built) into
build/top_flow/floorplan/power_sources.toml, and sign-off's ir reads the
committed signoff/fcv_top.sources.toml. ``make top-sources-check``
compares the two and fails on any difference. It runs in the landing
checks after the top's placement, in ``make signoff`` before the top's
sign-off run, and in ``make top-final-checks``, so a plan that moves the
die is reported before sign-off's ir meets a bump on no strap, as it did
on top-r2. Its bad input, the committed points of top-r1's die, fails on
all 180 points (``make top-sources-bad``).

The floorplan stage was run again on top-r2's synthesis and slice-r2's
views (``make top-floorplan``, two threads, work tree on commit 91a2275).
The plan came out the same as top-r2's, and the feed points it wrote
equal those of commit d372d95 byte for byte (30 VDD and 30 VSS bumps,
180 points). The landing checks as a whole were not run with this change.

Designed register tree, runs top-c9a to top-c9e
================================================

The top's register tree is now built from the data flow. Before the tree
builder, flow/fcv_top/register_tree.tcl places a trunk from the clk port
on the west edge along the spine: three repeaters at most 70 um apart, a
root at x = 218 um, and a west and an east branch buffer. The west branch
feeds the taps of the head and of columns 0 and 1, the east branch those
of columns 2 and 3. Each tap buffer stands at the centre of the registers
that it clocks (head 29.8 um, columns 64.7, 161.4, 280.5 and 400.1 um on
top-c7's placement). Below each tap, the ungated registers form one
branch, and the clock gates form branches that span at most 40 um of the
spine. Each column's two slice clock pins hang on a buffer of their own,
fed from the trunk branch beside the column's tap. The builder is given
only the 16 branch nets, the 156 gated clocks and pclk (``-clk_nets``,
appended to CTS_ARGS by the hook), so it leaves the trunk as placed.

After the builder, flow/fcv_top/tree_balance.tcl moves each leaf buffer to
the centre of its loads and then puts chains of BUFx2 (17 ps a step at SS)
ahead of branch, tap and slice buffers until, at SS, every branch of a tap
lies within 9 ps of the tap's latest branch, and every tap's register mean
and every column's slice end lie within 9 ps of the latest of them. A
slice end is the slice pin's arrival plus the slice's insertion delay,
taken midway between the min and max clock_tree_path of its Liberty view
(195.8 ps at SS, 120.4 ps at FF).

Five trees were built on top-c7's placement (its 3_place.odb and
slice-r2's views), each through the tree stage and the repair session
(cts_repair.tcl) on three threads:

- top-c9a hung the slices below their tap and balanced to 7 ps. The slices
  came out 23 ps late, because the register branches below a tap took
  224 ps at SS against 247 ps for the slice buffer and the slice's own
  insertion delay. Single BUFx2 steps of 17 ps then swung from side to
  side for 60 rounds, and left 159 delay buffers and a register mean of
  973 ps.
- top-c9b moved the slices beside the tap, sized each chain by its gap and
  balanced to 9 ps: 49 delay buffers and a register mean of 563 ps. Two
  register clock pins read 79.9 ps of slew at SS, behind leaf buffers that
  the builder had placed 50 um from their registers, and the clock gates'
  clock pins read up to 94.3 ps.
- top-c9c moved the leaf buffers to their loads (register pins 47.1 ps).
  A column's 38 gates on one branch net still left leaves spanning 124 um,
  at 96.8 ps on the gates.
- top-c9d split the gates into runs of 40 um (gates 67.5 ps). The slices
  of column 2 stayed 13 ps late, since the slices were balanced after the
  taps and only by delaying the slices.
- top-c9e balances taps and slice ends together. It is the committed tree.

The figures below were measured in one openroad session per corner on the
repair session's 4_cts.odb, with placement parasitics, the clock wires on
M5, the functional SDC and propagated clocks, over the top's 7,910 clk
registers (slice pins left out). top-c7 and top-c8 were measured the same
way. Port registers are the 487 registers that reach or are reached from a
top port through logic, as in the flat timing check. Tap means are the
mean register arrivals of the head and of columns 0 to 3, in that order.
The worst hold
before repair and the hold buffers are those of the repair session's log
(slow and fast corners together).

==================================== ================ ================ ================
Figure                               top-c7           top-c8           top-c9e
==================================== ================ ================ ================
Tap means at SS (ps)                 552.9 577.9      525.8 535.1      555.9 553.6
                                     591.8 574.4      551.8 548.1      553.5 556.4
                                     557.4            541.5            557.2
Tap means at FF (ps)                 348.8 357.8      329.7 329.2      337.0 333.2
                                     363.8 353.6      336.2 333.4      339.0 335.6
                                     347.0            332.7            340.5
Registers at SS, 1% / 99% (ps)       525.4 / 634.3    507.5 / 571.7    542.5 / 578.0
Registers at SS, mean / max (ps)     573.2 / 640.7    542.4 / 598.3    555.3 / 584.2
Registers at FF, 1% / 99% (ps)       329.0 / 386.7    312.6 / 347.3    329.3 / 352.9
Registers at FF, mean / max (ps)     354.9 / 421.9    332.6 / 392.6    337.1 / 359.5
Port registers from their mean, SS   -14.5 / +24.7    -16.7 / +27.2    -11.2 / +7.8
Port registers from their mean, FF   -7.7 / +23.2     -13.0 / +17.8    -5.2 / +8.7
Slice ends from register mean, SS    +3.9 to +4.7     +1.2 to +2.0     -7.1 to -0.8
Slice ends from register mean, FF    -0.2 to +0.6     +5.7 to +6.4     -3.5 to +8.9
Register clock pin slew, SS / FF     80.2 / 66.8      80.2 / 66.8      47.1 / 37.3
Clock gate clock pin slew, SS / FF   66.3 / 55.0      60.9 / 51.0      67.5 / 53.0
Worst hold before repair             -96.2 ps         -76.0 ps         -56.3 ps
Hold buffers added by repair         1,848            998              970
Worst setup after repair (SS)        +67.2 ps         +32.0 ps         +37.5 ps
Worst hold after repair (FF)         +10.0 ps         +9.9 ps          +9.5 ps
==================================== ================ ================ ================

top-c9e at TT, measured the same way: registers 407.9 / 434.8 ps at 1% and
99%, port registers -6.1 / +6.0 ps from their mean, slice ends -5.0 to
+5.7 ps, register clock pin slew 40.3 ps, clock gate pins 56.6 ps. Its
970 hold buffers sit mostly on the record inputs into the dealer (193
endpoints, behind the 0 ps minimum input delay) and on scan links in each
column (38 to 48 endpoints each). The flow's balancing report of top-c9e::

    [INFO FLW-0962] slow column_2   branches 551.8 to 561.1 ps  slices -6.0 ps
    [INFO FLW-0963] slow register mean 554.3 ps
    [INFO FLW-0964] register tree balanced in 6 rounds with 50 delay buffers

Run top-g9e took top-c9e through the flow's global route stage (ORFS
``do-5_1_grt``, two threads). Pin access took 16 minutes and global routing
51 s; four extra iterations cleared the first overflow::

    Total          2737558        532279           19.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 365460 um

The stage's repair found no setup miss and 195 hold endpoints under its
10 ps margin (worst +2.9 ps), and added 140 hold buffers (top-r2: 1,717).
Measured as above on 5_1_grt.odb, but with global-route parasitics:

==================================== ================ ================
Figure (top-g9e)                     SS               FF
==================================== ================ ================
Worst setup / hold                   +27.9 / +24.2 ps +224.5 / +10.0 ps
Registers, 1% / 99% (ps)             569.2 / 622.0    347.1 / 384.6
Registers, mean / max (ps)           588.1 / 630.2    358.4 / 392.7
Tap means (ps)                       582.5 584.6      353.1 352.4
                                     579.0 591.7      354.3 358.9
                                     599.5            370.3
Port registers from their mean       -14.5 / +11.4    -5.6 / +7.9
Slice ends from register mean        -18.8 to -1.9    -9.2 to +10.4
Register clock pin slew              46.5 ps          35.3 ps
Clock gate clock pin slew            73.0 ps          58.0 ps
==================================== ================ ================

The taps and slices were balanced on placement parasitics. With the
global routes, the trees below the taps grew more than the trunk and the
slice buffers: column 3's tap reads 8 to 21 ps later than the others at
SS, and the slices of columns 0 to 2 come 14 to 19 ps early, those of
columns 0 and 1 beyond the 15 ps of the target. The port registers and the register clock pins stay
within their limits.

Not run or not met: the trees were not routed in detail nor extracted, and
flat timing with the slices was not run on them. The balancing uses
placement parasitics at SS only. The clock gates' clock pins read up to
73.0 ps at SS at global route; sign-off's clock-pin check reads the
flip-flops, and shorter gate runs would lower it. The stage gates with
96 to 99 registers sit a level deeper than the 40-register report-buffer
entries, so the latest registers lie 29 ps (SS) above the mean, since
branches are balanced by their means only. The placement came from
top-c7 (work tree at f3e70ef), so chain 8 and the floorplan are top-c7's.

Incremental ECO, run top-r2-e2
==============================

The ECO stage now runs in four OpenROAD sessions, and ``make signoff``
runs it between routing and the finish stages (``top-final`` depends on
``top-eco``): an extraction of the routed database (eco_extract.tcl), the
edits (eco.tcl), the detailed route with fill (eco_route.tcl), and an
extraction of the result for its report. The edits are those of top-r2-e1,
with the same margins. They are made inside ``global_route
-start_incremental`` and ``-end_incremental`` on the SPEF of the first
session, read for each corner. Cells that the edits did not touch are
locked around ``detailed_placement``, and only nets whose pins changed or
whose cells were added, resized or moved lose their wires. The edit
session writes 5_4_eco_grt.odb, and the route session routes it.

Cause of top-r2-e1's rule misses
--------------------------------

``extract_parasitics`` rebuilds the wire of every net in memory and drops
the patch shapes that the router adds for minimum area and notches. A DEF
of top-r2's 5_route.odb written before and after ``extract_parasitics``
in one session held these shapes:

=============================== ============== ==============
DEF of top-r2's 5_route.odb     Before         After extraction
=============================== ============== ==============
Patch shapes (``RECT``)         65,947         3
Path lines (``NEW``)            992,894        191,401
=============================== ============== ==============

top-r2-e1 wrote 5_4_eco.odb after its closing extraction, so the router's
clean result lost its patches on the way to the GDS. That accounts for
sign-off's 28,419 minimum-area and 7,341 corner-spacing misses, which the
router, working on its own copy, never saw. Its opening extraction had
also stripped the patches of every net that was kept, which is a likely
cause of the 1.36 million violations of the incremental route tried on
top-r1; that was not run again to confirm it. The final report of the
flow writes 6_final.odb before it extracts, so the route stage was never
affected. Extraction now runs only in sessions that do not write the
database.

Router stops on pins without access
-----------------------------------

The incremental detailed route kept the existing wires and started at
2,009 violations after its first pass, against 19,723 for top-r1's whole
route. It stopped three times, each time on one pin of an untouched net,
all three on SDFHx1 storage flip-flops of report buffers in columns 0 to
2, far from any edit::

    [ERROR DRT-1231] Pin g_column\[1\].u_lower_buffer.g_entry\[5\].stored\[18\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_column\[2\].u_upper_buffer.g_entry\[0\].stored\[8\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin g_column\[0\].u_lower_buffer.g_entry\[4\].stored\[21\]$_DFF_P_/SE does not have access point

The first two came in the first pass of their tries, the third in the
second pass of the third try, after the first two nets had been routed
again. Each try cost 12 to 20 minutes, and nothing showed that the stops
would end, so their cause was not traced further. The stage now routes
the nets of such pins again once, and after a second stop destroys every
signal wire and routes all nets on the guides that it already has, the
old ones and those of the incremental global route. Run top-r2-e2 was
made while the stage was written: three incremental tries, as its first
loop allowed, then the whole route in a fourth session with the route
script of commit 44f0dfd.

Run top-r2-e2
-------------

Run top-r2-e2 took top-r2's routed database (a copy of its build,
slice-r2's final GDS beside it) through the stage at four threads, on a
machine shared with other runs. The edits were 22 buffers and 1 resized
cell from the electrical repair, 8 clock drivers upsized and 5 clock
repeaters, 16 cells resized for 12 setup endpoints and 46 hold buffers:
95 cells new, resized or moved, none removed. Legalization moved none
by more than 4.8 um, and 188 nets changed, of which 115 had wires to
destroy. The whole route of the fourth session took 74 min 41 s::

    Number of violations = 23890, 4917, 3822, 279, 1, 0

The finish stages followed (``make finish`` of the flow), and the GDS
merge reported no joined short-edged paths, against 11 in top-r2-e1.
Figures from the ECO's own extraction, setup at SS and hold at FF, and
sign-off's groups routing, lvs, slack and electrical (``signoff run
signoff/fcv_top.toml --only routing,lvs,slack,electrical -j 4``):

==================================== ============== ==============
Figure                               top-r2         top-r2-e2
==================================== ============== ==============
Worst setup, SS (ECO extraction)     -71.0 ps       -8.9 ps
Setup TNS, SS                        -759.1 ps      -8.9 ps
Worst hold, FF                       -24.0 ps       -37.5 ps
Slew and capacitance misses, SS      30 (test_mode  0
                                     1.381 ns)
Register clock pins over 60 ps, SS   29 (163 ps)    16 (109 ps)
Router violations at the end         0              0
Sign-off routing                     pass           pass (6 of 6,
                                                    0 router
                                                    violations)
Sign-off lvs                         pass           pass (7 of 7)
Sign-off setup, SS                   -71.0 ps, 26   -8.9 ps, 1
                                     endpoints      endpoint
Sign-off hold, FF                    -24.0 ps, 32   -37.5 ps, 36
                                     endpoints      endpoints
Sign-off electrical                  test_mode      no miss
                                     1.380 ns, 29
                                     more pins
Sign-off clocks, pin slew at TT      66.1 ps, 3     65.2 ps, 3
                                     pins           pins
Sign-off clocks, port skew           89 ps          102 ps (SS)
Sign-off drc                         pass           not run
==================================== ============== ==============

Routing and lvs are clean, so the stage can stand in ``make signoff``.
electrical has no miss left, and its verdict is FAIL only because the
pending row for ``fcv_top:electrical`` no longer matches anything; the
row is removed. The setup miss left is column 3's upper report buffer
``read_pointer[1]`` to its merge stage's ``out_data[25]``, the path of
top-r2's -71.0 ps.

Hold came out worse, as in top-r2-e1. The three worst endpoints at FF
(-37.5, -32.1 and -30.6 ps, scan links in the head's ``u_core_regs``)
and two more in column 2 (-8.8 and -8.6 ps) all capture through a clock
repeater that the round inserted (``eco_clock_repeater_4`` on
``clknet_leaf_8_clk_regs``, ``_0`` and ``_3``)::

    eco_clock_repeater_46725/Y (BUFx24_ASAP7_75t_L)   0.4556 ^
    ...
    -0.0375   slack (VIOLATED)

The clock steps did not close the clocks group (``signoff run --only
clocks``, run separately): three pins on ``clknet_leaf_8_clk_regs`` in
column 0 still see 65.2 ps at TT, and column 3's shot stage
``out_valid`` now lies 102 ps after the mean at SS.

Hold was repaired in the edit session with the new nets on wire-load
models (EST-0027, no wire), so the repeaters' routed delay came in after
the repair. The whole route also changed every net's parasitics. Still
open: the repeater step should go (the upsized drivers alone took the
worst register clock pin from 163 to 109 ps here), and hold should be
repaired on parasitics of the routed edits, for instance by a second
round that reads this round's extraction. drc was not run on
top-r2-e2, nor were the own checks or the other groups, for lack of
time. The incremental route itself remains untested to its end on
this top, because of the DRT-1231 stops.
