.. ============================================================================
.. ci.rst    landing check time, three lanes against six
.. ============================================================================

=====================
Landing check time
=====================

1 Runs
======

The landing checks (``make test``, which ``.ci/run`` calls) aim at 20
minutes. They ran in three lanes, one of which held the slice's placement,
its bad inputs, the top's build through placement and the top's early
sign-off in a row. The runs below decided the new layout.

=============== ======== ================================================ ==========
Run             Commit   What ran                                         Wall time
=============== ======== ================================================ ==========
landing-1       3780f92  three lanes, clean clone                          2,006 s
landing-steps   b88d55b  each new step alone, 4 threads, on one build      n/a
landing-2       b88d55b  six lanes, clean clone, ``CI=true``, no HOME      2,014 s
=============== ======== ================================================ ==========

landing-2 ran while the machine also carried an 8-thread slice build, an
ECO route, a tree repair, sign-off runs and simulations of other work
(load average 20 to 35 on 15 cores). Its steps took two to five times as
long as the same steps alone or in landing-1, so its wall time is not
comparable with landing-1's, and only the way its lanes end together is.

2 Step times of the three lanes
===============================

Each step of landing-1 is listed below with its time, and the flow steps
with the times of their stages, read from the flow's log files.

=================== ====== ============================================================
Step (lane)         Time   Stages
=================== ====== ============================================================
model-test (1)      2 s
function-top (1)    295 s
function-slice (2)  827 s  mutants 824 s, of which the mutated model's C++ build 666 s
slice-ci (3)        840 s  synthesis 185, floorplan 133, placement 373, checks 149
slice-ci-bad (3)    249 s  four constraint cases and two floorplan cases
top-ci (3)          843 s  views 73, synthesis 99, floorplan 256, placement 392, check 23
early-top (3)       74 s
=================== ====== ============================================================

Lane 3 took 2,006 s and the other two 297 s and 827 s. The long steps are
the slice's placement, the top's placement and the slice's mutants. The
top could not start before the slice was placed, because its views were
written from the placed slice.

3 Layout of the six lanes
=========================

Every long step now has a lane of its own, and a step waits only for the
steps it needs (``NEED:STEP`` in ``tests/run_landing.sh``).

============================================ ===========================================
Lane                                         Waits for
============================================ ===========================================
function-slice                               nothing
model-test, function-top                     nothing
slice-ci-floorplan, slice-ci-place, slice-ci nothing
slice-ci-bad                                 slice-ci-place
top-ci-pins, top-ci, top-ci-bad              slice-ci-floorplan
early-top                                    slice-ci-place and top-ci-pins
============================================ ===========================================

The top is built on views written from the slice's floorplan database. That
database already holds the slice's outline, pins and grid, so its LEF equals
the placed slice's (no difference on landing-1's slice), and the top's plan
came out the same as in landing-1. Its Liberty view lacks the slice's scan
arcs, because the slice's chains are stitched after global placement, and
its cell area is 4,131.3 um2 against 4,125.7 um2. The plan is unchanged by
that area, since the top's own area is its synthesized area less the eight
slices at the same view's area.

The top then stops after the flow's pin placement (``3_2_place_iop.odb``),
which needs the first global placement without pins. Its floorplan and scan
check runs on that database with ``--stage floorplan``. The top's early
sign-off reads the same database on the views of the placed slice, which
``early-top`` writes once the slice is placed, so taps and the scan paths
into the slices are judged as before::

    PASS  placement    2 of 2 items passed, 12 s
            note: only taps were judged, by the rows and by the 22968 of 22977 cells that lie on one
    figures: timed_endpoints=35682 exceptions=29 excepted_endpoints=406 max_delays_ns=11

The synthesized netlist was tried first. It passed too but timed 19,740
endpoints against 35,682 (landing-1's placed top 35,686), because it has no
scan cells and no taps.

4 Step times of the six lanes
=============================

The steps of the new layout are listed below, alone in landing-steps and
side by side in landing-2 with their start after the beginning.
function-slice and function-top were not run alone.

=================== ============== ============== ===============================================
Step                landing-steps  landing-2      Stages in landing-steps
=================== ============== ============== ===============================================
model-test          n/a            2 s at 0
function-top        n/a            799 s at 2
function-slice      n/a            1,909 s at 0
slice-ci-floorplan  274 s          813 s at 0     synthesis and floorplan
slice-ci-place      258 s          652 s at 813
slice-ci            96 s           457 s at 1,465 checks 49, early sign-off 47
slice-ci-bad        160 s          545 s at 1,469
top-ci-pins         421 s          862 s at 818   views 39, synthesis 82, floorplan 215, pins 85
top-ci              5 s            31 s at 1,680
top-ci-bad          4 s            48 s at 1,711
early-top           121 s          296 s at 1,680 placed views 48, sign-off 73
=================== ============== ============== ===============================================

In landing-2 function-slice ended at 1,909 s and the last lane at 2,014 s
(slice-ci-bad). Alone, the slice lane with its bad inputs takes 692 s, the
top lane 704 s and early-top ends at 816 s, all under landing-1's 827 s of
function-slice. On a machine as loaded as in landing-1 the landing checks
should therefore end with function-slice, near 14 minutes. That is an
estimate, since no run of the six lanes was made on a quiet machine.

The thread counts are those of the flow and stay pinned: 8 for the slice's
and the top's flow steps and for the checks' OpenROAD sessions. landing-steps
used 4.

5 What the top's check leaves to the final layout
=================================================

On the database with its pins placed, the check judges the slices'
placement, orientation, grid, alignment, channels and pin tracks, that no
row lies over a slice, the top's pins (placed, west edge, up to M7), the
bump pins, the routing layer setting, the utilization of the synthesized
cells, the threshold mix before repair, chains 0 to 7 through the slices,
that every own flip-flop is a scan cell, and the scan enable and clock of
each. It no longer judges in CI the order and ends of chains 8 and 9, which
are stitched after global placement, that no placed cell lies over a slice,
and the utilization and threshold mix after the placement's repair. These
stay in ``make top-final-checks`` on the final layout, which ``make signoff``
runs.

Two new bad inputs make the floorplan stage fail, each on the target that it
damages (``top-ci-bad``)::

    FAIL scan enables from scan_en: 1 are not, first ['g_column\\[0\\].u_lower_buffer.credit$_SDFF_PN0_']
    FAIL top signal pins placed: 341 pins, 1 unplaced

The second also covers a fault found on the way. A port with no pin shape
was not counted, so a floorplan whose pins were not placed yet passed the
pin check with all 341 unplaced.

6 Open points
=============

function-slice is now the floor of the landing time. Almost all of it is
the mutants' build of the mutated model, which ``signoff`` compiles with
four jobs. The top's floorplan spends 2 to 3 minutes in
``check_power_grid`` of ``supply_pins.tcl``, off the longest path in
landing-2.

Rehearsals after the merge
==========================

Two more rehearsals ran the whole landing check from a clean clone with
an empty HOME (``env -u HOME CI=true bash .ci/run``), each on a machine
shared with other builds: commit 8bb0a0a passed 11 steps in 1,355 s
(landing-3), and commit a512a6d, which adds the ECO stage, the slew margin
and the records, passed 11 steps in 1,082 s (landing-4) beside two
sign-off runs. ``function-slice`` bounded both (1,027 s and 929 s).

Rehearsals of release 1.0
=========================

Three rehearsals ran the whole landing check from a clean clone of main
with an empty HOME (``env -u HOME .ci/run``), each on a machine shared
with the release build:

=========== =========================================== ======== ========
Commit      Change that CI reads                        Passed   Time
=========== =========================================== ======== ========
972f2b1     slew budget of the views (top abstract)     11 of 11 911 s
bf4a033     make signoff's record and release runs      11 of 11 963 s
16d1dbc     flat timing judges the slices' balance      11 of 11 969 s
=========== =========================================== ======== ========

``function-slice`` bounded each (797 to 827 s). Commits after 16d1dbc
change records and documents only.

Rehearsal of release 1.1
========================

The landing check ran from a clean clone of main at commit 6d2c977 (the
ECO stage's two rounds of the slices' balance, and its records) with an
empty HOME (``env -u HOME CI=true bash .ci/run``), on a machine shared
with the ECO stage of run top-r7: 11 of 11 passed in 1,118 s, bounded by
``function-slice`` (887 s). The ECO stage is not part of the landing
check. A second rehearsal at commit 482e2e6 (the release records, with
signoff/pending emptied), on an otherwise idle machine, passed 11 of 11
in 1,013 s. Commits after it change records only.

Rehearsals of the area recovery
===============================

The landing check ran from a clean clone of main at commit 578248c (the
slice's chain order, scan-link margin, hold budget and tree settings, and
the sign-off port budgets) with an empty HOME (``env -u HOME CI=true bash
.ci/run``), beside a slice route and the release build: 11 of 11 passed
in 1,323 s. A second rehearsal at commit 3bde070 (the ECO stage as a
script, and the records of slice-r6), at low priority beside the release
build's top route, passed 11 of 11 in 985 s. The chain order runs after
the tree, which the landing check
does not reach, and the early sign-off of the placed slice reads the new
port budgets.

A third rehearsal at commit aa4bfe9 (the ECO stage that reads the flow's
SDC after its parasitics, the slices' view offsets from slice-r6, and
signoff/pending emptied), from a clean clone with an empty HOME, beside
the slice route of the second release build and a sign-off run of
eco-s2 (load average 12 to 16 on 15 cores), passed 11 of 11 in 1,564 s.
The ECO stage is not part of the landing check.

A fourth rehearsal at commit d25d465 (release 1.2's records and
documents), from a clean clone with an empty HOME
(``env -u HOME CI=true bash .ci/run``) on an otherwise idle machine,
passed 11 of 11 in 1,166 s ("landing checks took 1162 s").

Rehearsals of release 1.3's changes
===================================

A rehearsal at commit 18d2ca3 (spares, early slice views, the build
schedule, the balance steps and the top's global-route repair), from a
clean clone with an empty HOME, beside two trial builds, failed 4 of 11:
the slice views of the landing checks' floorplan have no clock tree, and
the new register offset table stopped their session (FLW-0937), so
``top-ci-pins`` failed and ``top-ci``, ``top-ci-bad`` and ``early-top``
with it. The slice's placement with spares, its checks and the new bad
input of ``slice-ci-bad`` passed. After the fix (commit e60002f), a
rehearsal at commit bb4436b, beside a trial build's slice route, passed
11 of 11 in 1,001 s ("landing checks took 1001 s"). The top's repair
session after the tree, changed at commit ab07657, runs after the stage
that the landing check reaches.

A rehearsal at commit 3361134 (release 1.3's records and documents, on
top of release 1.3's build commit e0c80c0), from a clean clone with an
empty HOME (``env -u HOME CI=true bash .ci/run``), beside ``make
virus-activity`` (four threads) and a two-thread global route experiment,
passed 11 of 11 in 743 s ("landing checks took 741 s").

A rehearsal at commit b5d81d5 (the slice input arrivals and the clock
trunk record, on top of release 1.3), from a clean clone with an empty
HOME, alone on the machine, passed 11 of 11 in 667 s ("landing checks
took 665 s"). The landing check does not run ``make input-arrivals``,
which needs the final netlists and SPEF of a full build.

A rehearsal at commit df07dd2 (the slice pin arrival session added to
``make input-arrivals``), from a clean clone with an empty HOME, alone on
the machine, passed 11 of 11 in 650 s ("landing checks took 649 s").

A rehearsal at commit 6dd6af7 (release 1.4's change stage, testbench and
documents), from a clean clone with an empty HOME, beside the trial
build's top route and slice route (14 threads), passed 11 of 11 in 924 s
("landing checks took 922 s"). ``function-top`` ran the new testbench
with mutants and coverage in 369 s. The top's flow in the landing check
builds the base design, with ``ACCESS_ERROR`` at 0.

A rehearsal at commit dfc26ec (the trial's records on top of the change),
from a clean clone with an empty HOME, beside ``make virus-activity``
(four threads), passed 11 of 11 in 802 s ("landing checks took 800 s").

A rehearsal at commit e6c3df3 (release 1.4's records, the scan shift
check's serial hierarchical build and the documents of the throughput
promise), from a clean clone with an empty HOME, beside a top build and a
slice sign-off of other work (up to 13 threads), passed 11 of 11 in
684 s ("landing checks took 681 s").

A rehearsal at commit 9651fa5 (the 50 um bump array, its ECO, checks and
records), from a clean clone with an empty HOME, alone on the machine,
passed 11 of 11 in 584 s ("landing checks took 582 s"). An attempt just
before it under ``env -i``, which also cleared ``FLOW_HOME``, stopped at
the flow's first make call and failed 8 of 11: the landing checks read
the flow's location from the machine's environment, which ``env -i``
removed, so that attempt says nothing of the commit.
