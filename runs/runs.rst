.. ============================================================================
.. runs.rst    table of implementation runs
.. ============================================================================

==============
Caph-FCV runs
==============

Every run that decided something is listed below, failed ones too. Timing
is setup at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5%
derates and 30 ps of uncertainty, from the flow's own report of the stage
reached. Hold is not meaningful before the clock tree and is given only
where it was read. From slice-r1 on, the slice's figures are those of
``signoff`` on the extracted final layout, and the top's are from the
flow's repair session with placement parasitics.

============ =========== ========== ========= ========= ========= =========== ======= ========== ======================
Run          Level       Stage      WNS (ns)  TNS (ns)  Hold (ns) GR overflow DRC     Area (um2) Cells
============ =========== ========== ========= ========= ========= =========== ======= ========== ======================
slots-6      fcv_slice   synthesis  n/a       n/a       n/a       n/a         n/a     2,305      15,610
slots-8      fcv_slice   synthesis  n/a       n/a       n/a       n/a         n/a     2,728      18,453
slots-10     fcv_slice   synthesis  n/a       n/a       n/a       n/a         n/a     3,144      21,146
slots-12     fcv_slice   synthesis  n/a       n/a       n/a       n/a         n/a     3,601      24,394
slice-p1     fcv_slice   placement  +0.089    0         not read  not read    n/a     2,728      18,453 (SLOTS 8)
slice-p2     fcv_slice   placement  -0.002    -0.038    -0.005    0           n/a     4,030      25,025 placed
slice-p3     fcv_slice   placement  0.000     0.000     not read  not read    n/a     4,131      26,292 placed
top-fp1      fcv_top     floorplan  n/a       n/a       n/a       n/a         n/a     n/a        stand-in slice
top-p1       fcv_top     placement  -3.7      not read  not read  not read    n/a     4,266      22,268 placed
top-p2       fcv_top     placement  -0.308    -73.4     not read  not read    n/a     not read   not read
top-p3       fcv_top     placement  +0.060    0.000     not read  not read    n/a     not read   22,976 synth, 24,533 placed
slice-r1     fcv_slice   sign-off   +0.050    0.000     +0.007    0           0       4,622      30,333 placed
top-c1       fcv_top     tree       -3.595    not read  not read  n/a         n/a     not read   1,000 delay buffers
top-c2       fcv_top     tree       -3.381    not read  not read  n/a         n/a     not read   slices on the clock net
top-c3       fcv_top     tree       -3.305    not read  INF       n/a         n/a     not read   in-session SDC
top-c4       fcv_top     tree       +0.062    0.000     +0.010    n/a         n/a     not read   8,533 hold buffers
top-g1       fcv_top     global rt  n/a       n/a       n/a       ~100 gcells n/a     not read   stopped at 32 min
top-g2       fcv_top     global rt  n/a       n/a       n/a       allowed     n/a     not read   stopped at 47 min
top-g3       fcv_top     global rt  n/a       n/a       n/a       805 tracks  n/a     not read   probe, no clock NDR
top-c5       fcv_top     tree       +0.007    0.000     +0.009    n/a         n/a     not read   spine 21.1 um, 1,742 hold buffers
top-g4       fcv_top     global rt  n/a       n/a       n/a       0           n/a     not read   9 min 41 s, 531,719 um
top-c6       fcv_top     tree       +0.024    0.000     +0.010    n/a         n/a     not read   spine 25.1 um, 1,427 hold buffers
top-g5       fcv_top     global rt  +0.001    0.000     +0.010    0           n/a     not read   54 s, 373,773 um
top-r1       fcv_top     sign-off   -0.006    -0.011    -0.009    0           0       4,826      26,831 placed
slice-r2     fcv_slice   sign-off   +0.052    0.000     +0.003    0           0       4,623      30,290 placed
slice-g2     fcv_slice   global rt  +0.013    0.000     not read  0           n/a     not read   0 slew misses (95 in r2)
top-p4       fcv_top     placement  +0.101    not read  not read  not read    n/a     not read   chain 8 ends at the head
top-r2       fcv_top     sign-off   -0.071    -0.768    -0.024    0           0       4,904      27,873 placed
top-r1-e1    fcv_top     ECO        -0.006    -0.006    -0.011    0           n/a     not read   80 cells, whole reroute
top-r2-e1    fcv_top     ECO        -0.043    -0.167    -0.030    0           7,341+  not read   92 cells, sign-off stopped
top-c7       fcv_top     tree       +0.067    0.000     +0.010    n/a         n/a     not read   1,848 hold buffers
top-c8       fcv_top     tree       +0.032    0.000     +0.010    n/a         n/a     not read   60 um buffers, 998 hold buffers
top-c9e      fcv_top     tree       +0.038    0.000     +0.010    n/a         n/a     not read   designed tree, 970 hold buffers
top-g9e      fcv_top     global rt  +0.028    0.000     +0.010    0           n/a     not read   365,460 um, 140 hold buffers
handoff-a1   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of r2
top-r2-e2    fcv_top     ECO        -0.009    -0.009    -0.037    0           0       not read   95 cells, routed on guides
top-r2-e3    fcv_top     ECO        -0.007    -0.007    +0.004    0           0       not read   82 cells, incremental route
slice-r3     fcv_slice   sign-off   +0.051    0.000     +0.012    0           0       not read   30,194 placed, stopped
slice-r4     fcv_slice   sign-off   +0.048    0.000     +0.012    0           0       4,721      30,195 placed, PASS
top-r3       fcv_top     sign-off   -0.037    -0.041    +0.005    0           0       not read   26,208 placed
top-r3-e1    fcv_top     ECO        +0.007    0.000     +0.005    0           0       not read   32 cells, incremental route
slice-r5     fcv_slice   sign-off   +0.048    0.000     +0.012    0           0       4,721      30,195 placed, release PASS
top-r4       fcv_top     sign-off   +0.023    0.000     +0.004    0           0       4,869      27,235 placed, release PASS
handoff-a2   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of r5/r4
top-c10a     fcv_top     tree       not read  not read  not read  n/a         n/a     not read   balance on GR parasitics
top-c10b     fcv_top     global rt  -0.010    -0.010    +0.010    0           n/a     not read   slices midway SS/FF, 1,781 hold buffers
top-c10c     fcv_top     global rt  not read  not read  +0.010    0           n/a     not read   clock layers M5-M7 (no effect)
top-c10d     fcv_top     tree       not read  not read  not read  n/a         n/a     not read   slices 10 ps early, stopped
top-r4-b1    fcv_top     ECO        -0.0001   -0.0002   -0.007    n/a         n/a     not read   slices' balance, dry run on r4
top-r5       fcv_top     det route  -0.051    not read  +0.009    0           82      not read   stalled in detailed routing
top-r4-b2    fcv_top     ECO        +0.0002   not read  -0.006    n/a         n/a     not read   taps, then slices; dry run on r4
top-r6a      fcv_top     ECO        +0.009    not read  -0.004    0           n/a     not read   first round routed, stopped
top-r6a-b    fcv_top     ECO        +0.021    not read  +0.005    n/a         n/a     not read   second round, dry run on r6a
top-r7       fcv_top     sign-off   +0.018    0.000     +0.004    0           0       4,882      27,398 placed, release PASS
handoff-a3   fcv_top     hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views of top-r7
slice-a1     fcv_slice   tree       +0.049    0.000     +0.011    n/a         n/a     not read   984 hold buffers, no dummy loads
slice-a2     fcv_slice   tree       +0.044    0.000     +0.011    n/a         n/a     not read   981 hold buffers, 374 dummy loads
slice-a3     fcv_slice   tree       +0.044    0.000     +0.015    n/a         n/a     not read   1,251 hold buffers, links at 15 ps
slice-a4     fcv_slice   sign-off   +0.046    0.000     +0.012    0           0       4,383      27,014 placed, release PASS (dev)
eco-s1       fcv_top     ECO        +0.018    0.000     +0.004    n/a         n/a     n/a        ECO script on top-r7, equal output
slice-r6     fcv_slice   sign-off   +0.046    0.000     +0.012    0           0       4,383      27,014 placed, release PASS
top-r8       fcv_top     sign-off   +0.008    0.000     -0.006    0           0       4,862      27,120 placed, hold fails (3)
handoff-a4   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of r6/r8
eco-s2       fcv_top     ECO        +0.009    0.000     +0.005    n/a         n/a     not read   own SDC on top-r8, flat PASS
slice-r7     fcv_slice   sign-off   +0.046    0.000     +0.012    0           0       4,383      equal to slice-r6, release PASS
top-r9       fcv_top     det route  not read  not read  not read  0           n/a     not read   stopped in detailed routing
slice-r8     fcv_slice   sign-off   +0.046    0.000     +0.012    0           0       4,383      equal to slice-r6, release PASS
top-r10      fcv_top     sign-off   +0.009    0.000     +0.005    0           0       4,868      27,208 placed, release PASS
handoff-a5   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of r8/r10
t13a         fcv_top     det route  +0.013    0.000     not read  0           4       not read   early views, stopped (memory)
t13b         fcv_slice   sign-off   +0.041    0.000     +0.010    0           0       4,418      27,304 placed, 360 spares, PASS
t13b         fcv_top     ECO        -0.001    -0.001    -0.003    0           0       not read   620 spares; ECO's first extraction
t13b         fcv_top     final      +0.014    0.000     +0.005    0           0       not read   27,949 placed, ECO's last extraction
slice-r9     fcv_slice   sign-off   +0.041    0.000     +0.010    0           0       4,418      27,304 placed, 360 spares, release PASS
top-r11      fcv_top     sign-off   +0.014    0.000     +0.005    0           0       4,946      27,949 placed, 620 spares, release PASS
handoff-a6   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of r9/r11
handoff-a7   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        slice input arrivals, r9/r11
metal-d1     fcv_top     metal ECO  n/a       n/a       n/a       n/a         0       n/a        8 spares on top-r11, route only
metal-d2     fcv_top     metal ECO  +0.706    0.000     +0.018    n/a         0       n/a        8 spares, changed paths only
metal-d3     fcv_top     metal ECO  n/a       n/a       n/a       n/a         0       n/a        M5 to M7 without capacity, same routes
t14a         fcv_slice   sign-off   +0.041    0.000     +0.010    0           0       4,418      27,304 placed, release PASS
t14a         fcv_top     sign-off   +0.014    0.000     +0.005    0           0       4,946      27,949 placed, 8 spares taken, release PASS
handoff-t14a both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of t14a
slice-r10    fcv_slice   sign-off   +0.041    0.000     +0.010    0           0       4,418      equal to slice-r9, release PASS
top-r12      fcv_top     sign-off   +0.014    0.000     +0.005    0           0       4,946      27,949 placed, 8 spares taken, release PASS
handoff-a8   both        hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views and virus SAIF of r10/r12
bump-ir1     fcv_top     power, IR  n/a       n/a       n/a       n/a         n/a     n/a        50 um bump array, grid before hot-spot work
bump-ir2     fcv_top     power, IR  n/a       n/a       n/a       n/a         n/a     n/a        50 um bump array, delivered grid
top-r13      fcv_top     sign-off   +0.014    0.000     +0.005    0           0       4,946      top-r12 on the 50 um bump array, release PASS
slice-r11    fcv_slice   sign-off   +0.041    0.000     +0.010    0           0       4,418      slice-r10 signed off again, release PASS
b33          fcv_top     final      +0.014    0.000     +0.005    0           0       not read   base equal to top-r13's, byte for byte
handoff-a9   fcv_top     hand-off   n/a       n/a       n/a       n/a         n/a     n/a        views of top-r13
============ =========== ========== ========= ========= ========= =========== ======= ========== ======================

Notes on the rows:

- slice-a1 to slice-a4: the slice's tree stage (``make slice-cts``) in
  development clones on the placement of slice-r5, with the chains
  ordered by tree leaf, the slice's hold budget at its inputs and the
  scan-link margin (record Area and power recovery, section 3). Slack and
  hold are the repair session's, on placement parasitics, except for
  slice-a4. slice-a4 is the setting of commit 2948090. It went on through
  global routing (0 overflow, 201,163 um against slice-r5's 193,547 um,
  54 hold buffers more), routing and ``make signoff-slice`` in its
  development clone (record Area and power recovery, section 4); its row
  gives that sign-off's figures.
- slice-r6: the slice of ``make signoff`` in a clean clone of commit
  d79c2ce with nothing copied in (record Area and power recovery,
  section 6). Its databases equal slice-a4's byte for byte.
- top-r8: the top of the same ``make signoff``, built on slice-r6's
  views. Slack from its record run, hold at FF; 3 endpoints miss hold
  (signoff/pending). The DRC column is the router's count.
- handoff-a4: ``make views``, ``make virus-activity`` (four threads) and
  ``make virus-power`` in the clone of slice-r6 and top-r8, on their final
  databases and netlists: VIEWS PASS at both levels, and the virus replay
  read 50.351 mW at TT with 891,264 of 908,507 pins from the SAIF.
- eco-s1: flow/fcv_top/eco_stage.sh (commit 621bddd) on a copy of
  top-r7's build up to the router's output, 58 min at 8 threads; every
  database equal to top-r7's (record Area and power recovery, section 5).

- eco-s2: the ECO stage of commit dc41eba on a copy of top-r8's build up
  to the router's output, 7 threads, 78 min with the finish stage; slack
  and clocks of sign-off and make flat-timing on its final layout (record
  Area and power recovery, section 7).

- slice-r7, top-r9: the second release 1.2 build, ``make signoff`` in a
  clean clone of commit 4afaf91; slice-r7's databases equal slice-r6's,
  and top-r9 was stopped in detailed routing, since it could not end
  within the session (record Area
  and power recovery, section 8).

- slice-r8, top-r10: the third release 1.2 build and release 1.2 itself,
  ``make signoff`` in a clean clone of commit bcfc703 with nothing copied
  in (record Area and power recovery, section 9). slice-r8's databases
  equal slice-r6's, and top-r10's final database equals eco-s2's. Slack
  from the record runs, hold at FF.
- handoff-a5: ``make views`` (two threads), ``make virus-activity``
  (four threads) and ``make virus-power`` in a clone holding the final
  databases, netlists and SPEF of slice-r8 and top-r10, copied from the
  release build: VIEWS PASS at both levels, and the virus replay read
  50.346 mW at TT with 891,444 of 908,683 pins from the SAIF.

- t13a, t13b: trial builds of release 1.3's changes (record Spares,
  balance steps and build time, release 1.3, section 8). t13a built the
  top alone on early views; slack is its repair after global route on
  the estimate, and the DRC column the router's count at its fifteenth
  iteration, when the kernel stopped it for want of memory. t13b is
  ``make signoff`` in a clone of commit dbba862 with later flow files
  copied in before their stages. Its slice passed its record and release
  runs (SIGNOFF PASS fcv_slice, 28 passed) with 1,046 hold buffers; the
  top's row gives the ECO stage's first extraction of its routed layout
  on the routed slice's views (setup and hold), after a detailed route
  that ended with no violation.

- slice-r9, top-r11: release 1.3, ``make signoff`` in a clean clone of
  commit e0c80c0 with nothing copied in and the lock beside it, run alone
  on the machine from 18:41 on 2026-12-27, every step passed in 2 h 52 min
  (record Spares, balance steps and build time, release 1.3, section 10).
  Slack from the record runs, hold at FF; setup and hold of top-r11 are
  after the two rounds of its ECO stage (first extraction -1.4 ps and
  -2.7 ps).
- handoff-a7: ``make input-arrivals`` (four sessions of two threads) in
  the clone of release 1.3's build, with flow/handoff/input_arrivals.tcl,
  input_pin_arrivals.tcl and their makefile copied in from main, on the
  final netlists and SPEF of slice-r9 and top-r11 and the slice's fast
  view that top-r11 was built on. Against the slices' register means at
  FF, the earliest arrival at a slice pin runs from +4.2 ps
  (``flag_ready``, budget -15 ps) and +19.8 ps (``shot_data``, budget
  10 ps) to +168.6 ps (``rst_n``) (integration notes, section 2).
  ``make input-arrivals-bad`` fails both kinds of session on a missing
  input.

- handoff-a6: ``make views`` (two threads), ``make virus-activity``
  (four threads) and ``make virus-power`` in the clone of release 1.3's
  build, on the final databases, netlists and SPEF of slice-r9 and
  top-r11: VIEWS PASS at both levels, and the virus replay read 50.221 mW
  at TT with 901,261 of 918,480 pins from the SAIF. A flat timing session
  at TT on the same layouts (func) passed with setup +169.2 ps and hold
  +15.3 ps, and put the top's register mean at 452.0 ps.

- slots-N: the slot-count synthesis runs (record: Slot-count synthesis
  runs). Area is the synthesized cell area.
- slice-p1: the first placement, at SLOTS = 8, with the flow's constraints.
- slice-p2 and slice-p3: record Slice placement runs. slice-p2 is the
  placement at SLOTS = 12 (commit f68adff). The flow's
  constraints time the scan enable tree at 1 ns, and its -2.3 ps are on that
  tree alone. In the functional mode's constraints, with scan held by case
  analysis, the same database has a WNS of +0.122 ns. Global routing of the
  placed database found no overflow (M2 51%, M3 36%). Area is the synthesized
  area with scan cells. Utilization 58.2%, core 117.9 x 58.9 um.
- slice-p3: the same flow on the corrected tile start and sliver width
  (commit 37916a8). Functional WNS +0.084 ns, SLVT 11.5%.
- top-fp1: the top floorplan on a stand-in slice of 105 x 52 um, which set
  the M7 pitch (record: Top grid IR drop at floorplan and placement).
- top-p1: the top placed on the abstract of slice-p2 (commit 3f5d0f5 less
  the counter change). The worst path ran from test_mode through the reset
  bypass into the pclk domain, timed against clk, which the flow's SDC now
  holds by case analysis; the next was the 32-bit counter increment
  (-0.271 ns). Area is the estimated area of the top's own cells. The grid
  dropped 0.68% on VDD and 0.81% on VSS at the estimated virus power.
- top-p2: commit 3f5d0f5, with the counters split into a low byte and AND
  prefixes. The counters still missed by 308 ps: the top synthesized with
  the stock adder map, which builds them as half-adder ripple chains that
  ABC does not restructure. The top now uses the slice's delay settings
  (record: Top placement runs).
- top-p3: commit 17ba980, placed by the landing checks on the abstract of
  that commit's slice. Worst slack in the functional mode's constraints.
- slice-r1: record Slice clock tree, routing and sign-off. SIGNOFF PASS.
  Area is the cell area without fill and taps; hold is at FF.
- top-c1 to top-c4 and top-g1 to top-g3: record Top clock tree, routing and
  sign-off. top-c1 is the stock tree with the slices on the clock net,
  top-c2 the same without insertion delay, top-c3 the repair in the tree
  stage's session and top-c4 the own slice branch with the separate repair.
- top-c5, top-g4, top-c6 and top-g5: record Top clock tree, routing and
  sign-off, section Second pass (commit e3cfe4d). Chain 8 stitched by clock
  group and the tree without double spacing; top-c5 and top-g4 with a
  spine of 21.1 um, top-c6 and top-g5 with the 25.1 um spine that was kept.
  top-g5's slack is the flow's after its repair at global routing.
- top-r1: record Top clock tree, routing and sign-off, sections Detailed
  routing and GDS and Sign-off of top-r1 (commit fbd5da3; grid rebuilt on
  top-g5's database). Figures from ``signoff run --record`` on the final
  layout, timed by the slices' Liberty views; hold at FF. SIGNOFF FAIL,
  with electrical, slack and clocks open (signoff/pending).
- slice-r2: record Slice clock tree, routing and sign-off, section Run
  slice-r2 (clean rebuild of commit 9b6ab85, judged at 009ef6f). SIGNOFF
  FAIL on electrical only (scan-enable slew). Hold is at FF.
- slice-g2: same record, section Scan-enable slew traced (work tree at
  501f5a2), synthesis to global route; slack is the flow's at global route.
- top-p4: record Top clock tree, routing and sign-off, section Clean
  rebuild (work tree at 991cb55), on slice-r2's views; slack is that of
  the flow's SDC with placement parasitics and ideal clocks.
- top-r2: same record, sections Clean rebuild and Sign-off of top-r2
  (``make signoff`` steps of commit 009ef6f on slice-r2). Figures from
  ``signoff run --record``; hold at FF.
- top-r1-e1 and top-r2-e1: same record, section ECO round on the routed
  top (commit eb4ecfc). Slack from the ECO's own extraction after the
  round (hold at FF); top-r2-e1's DRC column is sign-off's routing rule
  count, its sign-off stopped during drc.
- top-c7 and top-c8: record Top clock tree, routing and sign-off, section
  Tree with buffered long wires (work tree at f3e70ef, one placement):
  top-c7 with the committed tree settings, top-c8 with
  ``-distance_between_buffers 60``, which commit e3b40f0 adopts. Slack is
  the repair session's, after the tree.
- top-c9e: same record, section Designed register tree (trunk with column
  taps, register_tree.tcl and tree_balance.tcl) on top-c7's placement.
  Slack is the repair session's, after the tree; top-c9a to top-c9d were
  its trials and are described there. top-g9e is its global route stage;
  slack from global-route parasitics in the functional SDC, one corner a
  session (setup at SS, hold at FF).
- handoff-a1: record Hand-off views and virus activity, on slice-r2's and
  top-r2's final databases and netlists (``make views``, ``make
  virus-activity``, ``make virus-power``).
- top-r2-e2: record Top clock tree, routing and sign-off, section
  Incremental ECO (commit 44f0dfd, on a copy of top-r2's build). Slack and
  the DRC column from ``signoff run --only routing,lvs,slack,electrical``
  on its final layout (hold at FF); drc itself was not run. Three
  incremental route tries stopped on DRT-1231, and the fourth session
  routed every signal net again on the kept guides.
- slice-r3 and slice-r4: record Slice clock tree, routing and sign-off,
  sections Run slice-r3 and Run slice-r4. slice-r3's sign-off run was
  stopped after 19 groups (slack and hold from it); slice-r4 shares its
  global placement and adds the slew margin.
- top-r3: record Top clock tree, routing and sign-off, section Run top-r3
  (on slice-r3's views). Slack and hold (FF) from its sign-off run.
  top-r3-e1: same record, section ECO stage on top-r3, the committed ECO
  stage on a copy of top-r3's build; drc was not run on it.
- top-r2-e3: same record, section Incremental ECO, run top-r2-e3
  (commits e4cb1a9 and bfd3c0e, on a copy of top-r2's build). No clock
  steps, new nets on placement estimates, and the kept wires that end on
  a pin across a gcell line from its access point routed again. Slack and
  the DRC column from ``signoff run --only routing,lvs,slack,electrical``
  on its final layout (hold at FF); drc itself was not run. The
  incremental route finished in its first try.
- slice-r5 and top-r4: one ``make signoff`` in a clean clone of main at
  commit 91ef5da (records Slice clock tree, routing and sign-off, section
  Run slice-r5, and Top clock tree, routing and sign-off, section Run
  top-r4). The top is built on slice-r5's views with the 150 ps input
  slew budget and its ECO stage ran inside the build. Slack of top-r4 is
  from its record run, hold at FF; the slice's figures from its release
  run.
- top-c10a to top-c10d: record Top clock tree, routing and sign-off,
  section Second attempt at the slices' balance. Each starts from
  top-r4's placement in a copy of its build, with the tree stage of the
  commit under test run by hand at eight threads; top-c10b and top-c10c
  went on through the route stage's global route, whose repair figures
  are given (setup at SS, hold with its 10 ps margin; the repair of
  top-c10c found no setup miss, its slack was not read). top-c10a was
  stopped during its repair session and top-c10d during detailed routing.
- top-r4-b1: the ECO stage of commit 4fd7291 in a dry run (no route) on
  a copy of top-r4's routed database, with top-r4's extraction; slack is
  the session's after the slices' balance and before repair.
  top-r4-b2: the same with commit d4c27ae (taps first, then slices).
- top-r6a: ``make signoff`` in a clean clone of commit d4c27ae with the
  release build's slice and the top's stages up to the router's output
  copied in; stopped after the ECO stage. Slack from the ECO's extraction
  of its routed output (section Run top-r6a). top-r6a-b: the second round
  of commit b937262 in a dry run on top-r6a's output and extraction;
  slack is that session's after its repair, on estimates.
- top-r7: ``make signoff`` in a clean clone of commit b937262 with the
  release build's slice and the top's stages up to the router's output
  copied in (record Top clock tree, routing and sign-off, section Run
  top-r7). Slack from its record run, hold at FF. The slice's release run
  in the same ``make signoff`` passed with slice-r5's figures.
- handoff-a3: ``make views-fcv_top`` in the clone of top-r7, on its final
  database: three corner sessions of 90 to 101 s and the read-back, VIEWS
  PASS (341 pins, 537 timing arc sets a corner).
- top-r5: ``make signoff`` in a clean clone of commit 4fd7291 with the
  release's slice and the top's placement copied in; stopped in the
  seventh iteration of detailed routing, after 42 minutes in the sixth.
  Slack and hold are its tree-stage repair session's (placement
  parasitics, slices 10 ps early by design); the DRC column is the
  router's count after the sixth iteration.
- handoff-a2: ``make views-fcv_slice``, ``make views-fcv_top``, ``make
  virus-activity`` and ``make virus-power`` in the clone of the release
  build, on slice-r5's and top-r4's final databases and netlists. The
  virus simulation's build took 2,436 s and its run 263 s; the replay read
  51.443 mW at TT with 942,234 of 959,633 pins annotated from the SAIF
  (the rest are clock pins).

- metal-d1 to metal-d3: the change stage of release 1.4
  (``flow/fcv_top/metal_stage.sh`` and its scripts, commits 36a1a77 to
  2391fcd) on rel16's final top database, which is top-r11, in a build
  folder of its own at eight threads, beside the trial build (record
  Access error flag in metal, release 1.4, section 3). Setup and hold of
  metal-d2 are the worst of the changed endpoints only, setup at SS and
  hold at FF in ``func``, on the extraction of the finished layout. The
  DRC column is the router's count at its end.

- t14a: trial build of release 1.4, the build steps of ``make signoff``
  in a clean clone of commit 2ee5e71, then in the same clone at commit
  69214f8 the change stage and both sign-offs and the own checks (record
  Access error flag in metal, release 1.4, section 4). The base's final
  DEFs equal rel16's; the change's final DEF equals metal-d2's. Slack
  from the record runs, hold at FF.
- slice-r10, top-r12: release 1.4, ``make signoff`` in a fresh clone of
  commit fc80b77 with nothing copied in and the lock beside it, from
  18:30 on 2026-12-28, 2 h 40 min, every step passed but the own layout
  checks, whose scan shift check's build failed and which passed in a
  second run at commit 1e496d6 on the same databases (record Access error
  flag in metal, release 1.4, section 6). slice-r10's databases equal
  slice-r9's; top-r12's base equals top-r11's, and its change stage's
  report equals t14a's. Slack from the record runs, hold at FF.
- handoff-a8: ``make views`` (two threads), ``make virus-activity`` (four
  threads) and ``make virus-power`` in the clone of release 1.4's build,
  on the final databases and netlists of slice-r10 and top-r12: VIEWS
  PASS at both levels in 8 min, and the virus replay read 50.222 mW at
  TT with 901,260 of 918,480 pins (98.1%) from the SAIF (handoff-a6:
  50.221 mW).
- bump-ir1, bump-ir2: ``signoff run --only power,ir`` (two jobs) with
  the feed points of the 50 um bump array (record Bump array at the 50 um
  pitch, section 5): bump-ir1 on a copy of top-r12's final database whose
  power grid ``flow/fcv_top/grid_rebuild.tcl`` built again with M7 at two
  straps a mesh pitch and the bump pins placed after it, as before the
  top's hot-spot work (specification, section 10.2), 0.645% on VDD and
  0.585% on VSS at virus power; bump-ir2 on top-r12's final database,
  0.473% and 0.461%. Each rail's worst drop lies at a slice's feed point.
- top-r13: top-r12's base and change with their supply pins placed again
  on the 50 um bump array by ``make top-bumps-eco`` and their finish
  stages run again (11.5 min at eight threads), on a copy of rel17's
  build; ``make signoff-top`` and the own checks in that copy (record Bump
  array at the 50 um pitch, sections 3 and 4). Slack from the record run,
  hold at FF.
- slice-r11: ``make signoff-slice`` on a copy of slice-r10's results,
  SIGNOFF PASS fcv_slice with 28 passed; its run serves top-r13's
  ``levels`` check and IR maps.
- b33: the top's build steps of ``make signoff`` (``top-early-route`` at
  seven threads, ``top-signoff-build`` at eight) from the floorplan with
  the 50 um bump array, on a copy of slice-r10's results (record Bump
  array at the 50 um pitch, section 3).
- handoff-a9: ``make views`` (two threads) on slice-r10 and top-r13,
  VIEWS PASS at both levels in 8.5 min. Against handoff-a8 only the top's
  LEF (supply pins: 45 shapes a rail on M9, where release 1.4 had 90) and
  GDS (M9 pin shapes and labels) differ, besides the date line of each
  SPEF.
- handoff-t14a: ``make views`` (two threads), ``make virus-activity``
  (four threads, 36.5 min) and ``make virus-power`` in t14a's clone on
  its final databases and netlists: VIEWS PASS at both levels, with the
  views' differences from handoff-a6 listed in the integration notes,
  section 12.4, and the virus replay read 50.222 mW at TT with 901,260 of
  918,480 pins (98.1%) from the SAIF (handoff-a6: 50.221 mW).
