.. ============================================================================
.. release13.rst    spares, balance steps and build time for release 1.3
.. ============================================================================

=====================================================
Spares, balance steps and build time, release 1.3
=====================================================

Release 1.2 (slice-r8, top-r10, build commit bcfc703) signed off both
levels, but it had no spare cell, left the slices of column 2 1.2 ps inside
the 15 ps balance bound at FF, and took 6 h 57 min for one ``make
signoff``. This record gives the causes and the changes for release 1.3.
Runs named rel15 are that release build; t13a and t13b are trial builds of
this job, and rel16 is release 1.3's build (runs slice-r9 and top-r11,
section 10).

1 Build time of release 1.2
===========================

``flow/scripts/build_timeline.py`` read the stage logs of rel15. The slice
(05:09 to 07:15) and the top (07:18 to 10:50) ran one after the other, and
the two sign-off runs of the top (10:50 to 12:06) came last. The long
stages are listed below.

============================ ========== ============ =========
Stage                        Wall min   CPU min      Threads
============================ ========== ============ =========
slice 5_2_route              88.2       641.1        8
top 5_2_route                82.5       574.3        8
top ECO stage, two rounds    76.0       not logged   8
top sign-off, record run     18         not logged   10 jobs
top sign-off, release run    58         not logged   10 jobs
============================ ========== ============ =========

Each ECO round's incremental route took 27 to 28 min, as long as a quarter
of the full route, and the top's release run waits 58 min on its drc
check. Four causes were worked on: the schedule, the top's first-pass
routing violations, the routed timing that the ECO stage starts from, and
the ECO's balance.

2 Schedule and early slice views
================================

The top's stages up to detailed routing need the slice's LEF and a timing
view, not its routed layout. The slice's abstract LEF (written with
``write_abstract_lef -bloat_occupied_layers``) differed between stages
only in the obstruction box, which the routed slice's shapes pushed 5 and
36 nm further out. The obstructions are now widened to the die on every
layer that they cover (``flow/common/abstract_lef.tcl``), and the LEFs of
the floorplan, tree and final layout of rel15's slice came out equal.

The first early view, from the slice's global route with estimated wires,
read the slice's clock insertion 22 ps late at SS and FF against the final
views. Over all nets of rel15's slice the extraction gave 0.83 of the
estimate's wire capacitance and resistance, and 0.75 and 0.77 on the clock
nets. ``flow/fcv_slice/grt_post.tcl`` now writes the global-route
estimate scaled by 0.76, and its views read as below against the final
views (the early minus the final figure).

=========================================== ============== ============
Figure                                      Unscaled SS    Scaled SS
=========================================== ============== ============
Clock insertion, latest register            +23.5 ps       +4.0 ps
Clock insertion, earliest register          +19.6 ps       +4.6 ps
Clock to output, mean                       +21.7 ps       +2.8 ps
Input setup, mean                           -16.3 ps       -4.2 ps
=========================================== ============== ============

``make signoff`` now runs ``flow/scripts/signoff_build.sh``, which starts
each step once the steps that it needs have passed and pins its threads
(specification, section 14). The top's build up to detailed routing runs
beside the slice's detailed route.

3 First-pass routing violations of the top
==========================================

Iteration 0 of rel15's top, rerun on a copy of ``5_1_grt.odb`` at three
threads, gave the release's table exactly: 32,016 markers, of which 5,727
are Recheck.

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing       61    459      0   2184      0    499      0    174      0   4461      0      8
  Short                0   1957    121   3313     30   1432     34    512     45    593      0      1
  eolKeepOut           0   3831      0    931      0   2199      0    428      0    310      0      0

A window over the head and column 0 (8,994 violations) put 84% in the
middle of the spine, 11% in the head, and under 6% at the slices' pin
edges, the channel and the die edge. Every M6 spacing violation and 85 to
90% of the M3 shorts and spacing of the window lay at the grid's M2-to-M7
via stacks, which cover 9.8% of its area. The stacks' M4 and M6 pads sat
between tracks and closed two tracks each. ``flow/fcv_top/pdn.tcl`` now
puts those pads on the tracks (``add_pdn_connect ... -ongrid {M4 M6}``),
with the same via count. The M2 end-of-line and short violations away
from the stacks come from pin access in the dense spine and were not
changed.

4 Routed timing before the ECO stage
====================================

rel15's first extraction read -60.8 ps and -411.1 ps at SS, while the
repair after global route had ended at -2.3 ps. All 13 failing endpoints
were one family: column 3's merge stage, fed from
``g_column[3].u_upper_buffer.read_pointer[3]`` through the merge's select
tree. They read +19 to +88 ps on the global-route estimate and lost 80 to
88 ps at extraction, 48 ps of it as wire delay on five long nets along the
spine with 15 to 21% more capacitance than estimated. Over the 400 longest
nets the estimate was low by only 7%, so no calibration of the wire RC
explains the family. The same repair had removed the buffers of the scan
links into slices 2 and 3, and their pins then read 343.8 and 229.5 ps of
slew against 150 ps.

``flow/fcv_top/grt_pre.tcl`` sets the repair after global route to an
80 ps setup margin and keeps buffers. On a copy of rel15's
``5_1_grt.odb`` the margin took 27 resizes and 2 buffers with no change of
area, and the family read +92.6 ps or better on the estimate.

5 Balance steps
===============

The ECO's balance had only whole buffer chains, the smallest 22.8 ps at SS
and 12.5 ps at FF, and in rel15's second round every option left column
2's worse corner further out, so it kept none:

::

  [INFO FLW-0948] clock_column_2_slices with BUFx6f_ASAP7_75t_L: +16.1 ps at SS, -1.6 ps at FF
  [INFO FLW-0949] clock_column_2_slices takes nothing: -6.7 ps at SS, -14.1 ps at FF

``flow/fcv_top/eco_balance.tcl`` now also gives the column's last driver a
new master or inserts a driver from a list of 13, counts the slew at the
slice pin, and keeps the option with the smaller worse corner
(specification, section 11). The second round, rerun with it on rel15's
first-round database (edit, incremental route, extraction), took the steps
below and gave the offsets after them.

::

  [INFO FLW-0949] clock_column_3_slices takes clock_column_3_slices_eco_0 as BUFx6f_ASAP7_75t_R: -0.6 ps at SS, -1.2 ps at FF
  [INFO FLW-0949] clock_column_1_slices takes nothing: -2.8 ps at SS, +3.2 ps at FF
  [INFO FLW-0949] clock_column_2_slices takes BUFx16f_ASAP7_75t_SL: +7.3 ps at SS, -2.9 ps at FF
  [INFO FLW-0949] clock_column_0_slices takes BUFx16f_ASAP7_75t_SL: -0.1 ps at SS, -1.3 ps at FF

The slices' register means against the top's in flat timing (``func``
mode) are listed below in ps.

========= ============ ============ ============= =============
Slice     rel15 SS     rel15 FF     rerun SS      rerun FF
========= ============ ============ ============= =============
u_slice_0 -7.8         -9.1         -1.0          -1.5
u_slice_1 -2.6         +3.6         -2.5          +3.7
u_slice_2 -8.7         -13.8        +2.7          -4.6
u_slice_3 +5.2         +5.3         -1.2          -1.0
u_slice_4 -7.4         -8.7         +1.1          +0.5
u_slice_5 -2.7         +3.5         -2.6          +3.6
u_slice_6 -8.6         -13.7        +2.7          -4.6
u_slice_7 +5.2         +5.3         -1.2          -1.1
========= ============ ============ ============= =============

Flat timing passed at both corners, setup +26.0 ps at SS and hold
+3.4 ps at FF. The first round was run only as far as its choice. Neither
a whole two-round ECO stage nor the ``shift`` mode was run on this rerun.

6 Spare cells
=============

Clusters of 20 spare cells go in after global placement and the scan
stitch (specification, section 15). On the slice placed with them in a
trial (``make slice-place`` and ``slice-cts`` at four threads) there were
18 clusters with 360 spares, 1.41% of 25,593 placed cells, and every
functional cell lay within 22.4 to 23.4 um of a spare of each type,
against the 35 um reach. Inserted into rel15's placed top and legalized,
29 clusters with 580 spares gave 2.36% of 24,575 cells and a farthest cell
at 28.6 to 30.9 um. The spares were unchanged in master, place, status
and connections from global placement through the tree, and the tree,
hold repair and ``check_placement`` ran clean around them. On rel15's
final databases with spares inserted (not routed) sign-off's structure,
constrained and equiv checks passed at both levels and gatesim at the
slice. ``check_setup`` listed the tied clocks of the spare flip-flops as
unclocked, and now passes them only by the spare rule.

7 Reference register of the top's port delays
==============================================

The top's input and output delays count from the mean clock arrival of
its registers through a reference register that the SDC picks when it is
read. The repair session after the tree read the SDC before the
placement estimate, so the pick was made on arrivals without wires, and
the session wrote it into ``4_cts.sdc``, which the global-route stage
reads. Release 1.2's pick happened to lie 16.6 ps late on the
global-route estimate at FF, which hid hold; trial t13a's lay 11.4 ps
early, and the clock trunk's west leg, routed on M2 and M3 there, put the
head's registers another 16.4 ps late. The stage then found hold misses
at the head's input skid registers.

::

  release 1.2  [INFO RSZ-0046] Found 188 endpoints with hold violations.   (worst -0.177 ps)
  t13a         [INFO RSZ-0046] Found 799 endpoints with hold violations.   (worst -34.458 ps)

``flow/fcv_top/cts_repair.tcl`` now reads the SDC after the placement
estimate. On t13a's tree the reordered session picked a column-3
register and inserted 1,318 hold buffers, against 1,134, with setup at
+4.7 ps and hold at +9.1 ps. Why the trunk's west leg went to M2 and M3
in t13a, with the clock layers set to M4 to M7, was not found.

8 Trial builds
==============

Two trial builds ran this job's changes while other work shared the
machine (load 15 to 36 on 15 cores), so their times are upper bounds.

t13a built the top alone on the early views, from a clone of commit
38c70f8 with the unscaled and then the scaled (0.76) global-route
estimate of release 1.2's slice copied in, and without the later routing
and repair changes. Synthesis to global route took 31 min at 7 threads.
The repair after global route found 799 hold misses (section 7). The
detailed route went from 32,890 violations at its first pass to 4 at its
fifteenth iteration in 105 min, and the kernel then stopped it for want
of memory at 22.6 GB, with the slice route of t13b, a CI rehearsal and
analysis sessions beside it, so t13a reached no ECO stage.

::

  [INFO DRT-0199]   Number of violations = 32890.
  ...
  [INFO DRT-0199]   Number of violations = 4.
  Out of memory: Killed process 29263 (openroad.bin) total-vm:22566792kB

t13b is ``make signoff`` in a clone of commit dbba862 (spares, schedule),
brought up to the grid, global-route, tree-repair, spare and ECO changes
of later commits by copying those files in before their stages ran. The
slice's global route ended at 0:30 and its detailed route at 2:07 after
the start (97.2 min at 7 threads). The slice has 18 clusters (360
spares), every functional cell within 24.1 um of each type, and its
flow report reads setup +41.4 ps at SS. The top's first attempt stopped
in its spare insertion, with one functional cell 35.6 um from the
nearest cluster (FLW-0986). The insertion now adds a cluster for such a
cell (commit bb4436b), and the top was started again: 31 clusters, one
of them for a single cell, 620 spares, the farthest cell at 32.9 um. Its
tree repair inserted 1,361 hold buffers with the SDC read after the
estimate, and the repair after global route found 325 hold misses and
inserted 289 buffers (t13a: 799 and 815), leaving setup at +72.5 ps and
hold at +4.1 ps on the estimate after the 95 ps setup pass. With the
grid's pads on the tracks the first detailed-route pass had 27,483
markers, against 32,016 in release 1.2 and 32,890 in t13a, and the M6
spacing and M3 shorts fell to 2,057 and 1,280 (release 1.2: 4,461 and
3,313).

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing       75    505      0   2145      0    183      0    179      0   2057      0      6
  Short                0   1969    121   1280     23    991     30    452     37    450      0      9
  eolKeepOut           0   3741      0   1081      0   2238      0    399      0    139      0      0

The slice's record and release runs followed its route, at 6 jobs beside
the top's route, and the slice with its spares passed under the release
bars in 30 min: setup +41.4 ps at SS, hold +10.5 ps at FF, 7.516 mW,
27,304 placed cells (release 1.2: 27,014) of which 1,046 are hold
buffers (release 1.2: 1,118). ``make spares-check-slice`` and ``make
spare-take-bad`` passed on its final layout, with every functional cell
within 22.4 to 23.4 um of a spare of each type.

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcv_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  fcv_slice: 360 spares in 18 clusters, 27304 placed cells, spares 1.32%

The top's build on the early views, started again at 16:00, reached the
end of its detailed route at 17:18 (78 min from synthesis at 7 threads).
The route took 54.4 min, with a peak of 12.7 GB, and went from 27,483
markers to none in twelve iterations (release 1.2: 82.5 min at 8
threads, ten iterations). The ECO stage's first extraction, on the
routed slice's views, read setup -1.4 ps and hold -2.7 ps, against the
target of -20 ps and release 1.2's -60.8 and -3.0 ps.

::

  ==== before
  worst slack max -1.4
  worst slack min -2.7
  tns max -1.4
  tns min -9.1
  clock balance slow: slices - top registers (ps): u_slice_0 +1.5 u_slice_1 -5.5 u_slice_2 -7.9 u_slice_3 -24.0 u_slice_4 +1.4 u_slice_5 -5.5 u_slice_6 -8.1 u_slice_7 -24.2
  clock balance fast: slices - top registers (ps): u_slice_0 -1.5 u_slice_1 +5.9 u_slice_2 -8.8 u_slice_3 -10.0 u_slice_4 -1.5 u_slice_5 +5.9 u_slice_6 -9.0 u_slice_7 -10.2

Its first round took the balance steps below and no tap buffer, and
edited 79 cells and 156 nets (release 1.2: 207 and 415).

::

  [INFO FLW-0949] clock_column_3_slices takes BUFx6f_ASAP7_75t_L: +2.6 ps at SS, +3.7 ps at FF
  [INFO FLW-0949] clock_column_1_slices takes clock_column_1_slices as BUFx6f_ASAP7_75t_L: -4.4 ps at SS, +4.6 ps at FF
  [INFO FLW-0949] clock_column_2_slices takes clock_column_2_slices as BUFx12_ASAP7_75t_R: +1.2 ps at SS, -6.2 ps at FF

The round's route took 12.8 min (release 1.2: 27.9 min). The second
round took no balance step and repaired hold on 11 cells and 22 nets, and
the stage ended 37.5 min after the route, the final views included
(release 1.2: 76 min), at setup +13.9 ps and hold +5.0 ps, with the
slices read by the ECO at
-4.4 to +1.4 ps at SS and -6.2 to +4.6 ps at FF from the top's register
mean.

::

  [INFO FLW-0949] clock_column_1_slices takes nothing: -4.4 ps at SS, +4.6 ps at FF
  [INFO FLW-0949] clock_column_2_slices takes nothing: +1.4 ps at SS, -6.1 ps at FF
  [INFO FLW-0953] 11 cells new, resized or moved, 0 removed.
  worst slack max 13.9
  worst slack min 5.0

The finish stage ended at 18:01, 5 min after the ECO stage. The final
top has 27,949 placed cells (release 1.2: 27,208), 620 of them spares
(2.22%), and 1,719 hold buffers (release 1.2: 1,564), 915 of them on
chains from input ports (release 1.2: 729). ``make spares-check-top``
passed on it: every functional cell of the top lies within 31.8 um of a
spare of each type, and the block has 8 x 27,304 + 27,949 = 246,381
placed cells against 252,000.

Flat timing of the trial's final layouts put every slice's register mean
within 7.1 ps of the top's (target 11 ps, release 1.2: 13.8 ps), with
setup +33.6 ps at SS and hold +4.7 ps at FF in ``func``. Its sessions
failed on one count, 350 registers without a clock: the spare
flip-flops, 36 in each slice and 62 in the top, which the check did not
yet know. Flat timing now passes a spare flip-flop only by the spare
rule; with it the ``func`` session at FF passes on the same layouts and
a slice netlist with one spare's clock moved off its tie net fails
(``make flat-timing-bad``). The other three sessions were not run again.
The four-state reset run on the trial's final netlists passed
(``make reset-x-netlist``: "RESET-X PASS 2758 clk edges and 276 pclk
edges checked, no unknown output"), and so did the slice's scan shift
(``make scan-shift-slice``: 4 of 4 chains of 1,534 shift, "36 spare
flip-flops off the chains") and the top's (``make scan-shift-top``: 10 of
10 chains shift).

The sessions func-SS and func-FF read, in that order:

::

  slice clk pin (ps)            pin   own tree   mean - top
  u_slice_0                   394.0      203.1         -0.1
  u_slice_1                   385.6      205.4         -6.1
  u_slice_2                   393.2      204.0         -0.0
  u_slice_3                   389.7      205.5         -1.9
  u_slice_4                   393.9      203.1         -0.1
  u_slice_5                   385.7      205.4         -6.1
  u_slice_6                   393.0      203.9         -0.2
  u_slice_7                   389.5      205.5         -2.1

::

  slice clk pin (ps)            pin   own tree   mean - top
  u_slice_0                   244.6      122.0         -2.4
  u_slice_1                   250.0      122.4          3.3
  u_slice_2                   240.1      122.0         -6.9
  u_slice_3                   247.4      122.5          0.9
  u_slice_4                   244.6      122.0         -2.5
  u_slice_5                   250.0      122.4          3.4
  u_slice_6                   240.0      122.0         -7.1
  u_slice_7                   247.3      122.5          0.7

9 Build time
============

The trial's steps and release 1.3's build (rel16, section 10) against
release 1.2's build are listed below, as wall time from each build's
start. t13b's top started again at 1:33 after its spare insertion
stopped (section 8), and its record and release runs of the top were
not run in that session. rel16 ran alone on the machine; t13b shared it
with other work.

============================================ =============== =============== ===============
Step                                         rel15           t13b            rel16
============================================ =============== =============== ===============
Slice synthesis to global route              0:00 to 0:32    0:00 to 0:30    0:00 to 0:15
Slice detailed route and finish              0:32 to 2:06    0:30 to 2:11    0:15 to 1:29
Top synthesis to detailed route              2:09 to 4:14    1:33 to 2:51    0:15 to 1:25
Top ECO stage, with the final slice views    4:14 to 5:31    2:51 to 3:29    1:29 to 2:07
Top finish                                   5:31 to 5:41    3:29 to 3:34    2:07 to 2:12
Slice sign-off, both runs                    2:06 to 3:01    2:11 to 2:42    1:29 to 1:54
Top sign-off, both runs                      5:41 to 6:57    not run         2:12 to 2:52
============================================ =============== =============== ===============

Before rel16, the trial's steps projected about 4 h 15 min for the whole
build under shared load. rel16 took 2 h 52 min: the top's detailed
route ended at 1:25, before the slice's at 1:29, so the final views were
taken in as soon as the slice was routed, and the top's two sign-off runs
took 39.5 min against release 1.2's 76 min. The slice's detailed route
(70.2 min at 7 threads) is now the longest step and sets the time at
which the top's ECO stage can start.

10 Release 1.3 build (rel16)
============================

``make signoff`` ran in a clean clone of commit e0c80c0, with nothing
copied in and the lock beside it, from 18:41:16 on 2026-12-27, alone on
the machine (15 cores, 47 GB). The runs of record are slice-r9 and
top-r11. ``flow/scripts/signoff_build.sh`` wrote the step table below
(build/signoff_timeline.txt; seconds from the start, processor time in
seconds)::

  step               verdict  start_s    end_s   wall_s     cpu_s threads
  slice-grt          PASS           0      929      929      2934      14
  slice-final        PASS         930     5359     4429     27532       7
  top-early-route    PASS         930     5101     4171     20975       7
  signoff-slice      PASS        5362     6842     1480      7197       6
  top-signoff-build  PASS        5362     7942     2580     11439       8
  top-sources-check  PASS        7952     7953        1         0       1
  signoff-top        PASS        7952    10319     2367     20099      10
  own-checks-layout  PASS        7952    10061     2109      4259       4
  own-checks-ir      PASS       10323    10328        5         5       2
  total wall time 10328 s, started 2026-12-27 18:41:16
  make signoff: every step passed

  real    172m8.855s

The build took 2 h 52 min, against the 5 h target and release 1.2's
6 h 57 min. ``flow/scripts/build_timeline.py build`` read the stage logs;
its long stages are listed below against release 1.2's (section 1).

============================ ================ ================ =========
Stage                        rel15 wall min   rel16 wall min   Threads
============================ ================ ================ =========
slice 5_2_route              88.2             70.2             7
top 5_2_route                82.5             48.0             7
top ECO stage, two rounds    76.0             35.6             8
top sign-off, both runs      76               39.5             10 jobs
============================ ================ ================ =========

The ECO stage is counted from its first extraction (20:12:46, after the
final views' three corner sessions, 20:10:38 to 20:12:45) to its last
(20:48:23); the timeline script dates the first extraction from the
previous stage's end, 20:06:15, because the log has no start line. The
top's release run spent 30 min in its ``drc`` check (release 1.2: 58 min).
The top's detailed route started from 27,483 violations and ended with
none after five iterations, as in t13b, with 12.7 GB peak memory (slice:
12.5 GB); the two routes ran side by side with 7 threads each.

The top's ECO stage read, at its first extraction and after each
round (build/top_flow/logs/asap7/fcv_top/base/5_4_*.log)::

  ==== before         worst slack max -1.4   worst slack min -2.7
  ==== after_round_1  worst slack max 13.9   worst slack min 4.4
  ==== after_round_2  worst slack max 13.9   worst slack min 5.0

Round 1 took no tap buffer; it balanced three of the four columns with
the finer steps of section 5 (``[INFO FLW-0950] slices' clock balanced
with 1 buffers and 2 new drivers in 3 of 4 columns``) and inserted 58
hold buffers, and round 2 inserted 11. The first extraction meets the
-20 ps target of the job.

Sign-off gave, for the slice and then the top (record run figures and
the release run's verdict)::

  figures: ... power_mw=7.516 period_ns=1 setup_slack_ns=0.041368 hold_slack_ns=0.010486 ...
  SIGNOFF PASS fcv_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  figures: ... power_mw=64.123 period_ns=1 setup_slack_ns=0.014485 hold_slack_ns=0.005017 ...
  SIGNOFF PASS fcv_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed (own-checks-layout and own-checks-ir above):
floorplan and scan targets of both levels, the spares check of both
levels and the spare take script's bad input, scan shift through 4 + 10
chains, the four-state reset run (2,758 clk and 276 pclk edges) and the
edge-load proof, flat timing in the four sessions with the spare rule,
the per-rail IR maps and the combined drop, each after its bad input.

Spares and balance
------------------

The spares check read on the final layouts (build/signoff_steps/
own-checks-layout.log)::

  PASS spares present: 360 spare cells
  PASS every cluster holds the same cells: 18 clusters, 1 different contents
  PASS reach tielo: 23.4 um, limit 35.0 um at (100.1, 0.9) um
  PASS slice placed cells: 27304, limit 28000
  PASS spares present: 620 spare cells
  PASS every cluster holds the same cells: 31 clusters, 1 different contents
  PASS reach flop: 32.3 um, limit 35.0 um at (298.7, 86.3) um
  PASS block placed cells: 8 x 27304 + 27949 = 246381, limit 252000; spares 8 x 360 + 620

The two lines of reach are the worst types of each level (slice
22.4 to 23.4 um over the 13 types, top 31.0 to 32.3 um). The spares are
1.32% of the slice's placed cells and 2.22% of the top's, 3,500 of the
block's 246,381 (1.42%). Every slice's register mean lies within 7.1 ps
of the top's in flat timing (target 11 ps):

========== =========== ===========
Slice      func SS     func FF
========== =========== ===========
u_slice_0  -0.1        -2.4
u_slice_1  -6.1        +3.3
u_slice_2  -0.0        -6.9
u_slice_3  -1.9        +0.9
u_slice_4  -0.1        -2.5
u_slice_5  -6.1        +3.4
u_slice_6  -0.2        -7.1
u_slice_7  -2.1        +0.7
========== =========== ===========

The ECO stage's last extraction read the same slices within 1.7 ps of
flat timing at SS and 1.3 ps at FF.

Release 1.3 against release 1.2
-------------------------------

Placed cells, setup, hold and power come from the record runs of
sign-off, IR, port register skew and clock pin slew from the release
runs' ``ir`` and ``clocks`` groups, hold buffers and the balance from
``make flat-timing`` (its summary counts them on the final netlists),
and SLVT shares from the own floorplan checks.

======================================= ================= =================
Figure                                  release 1.2       release 1.3
                                        (slice-r8,        (slice-r9,
                                        top-r10)          top-r11)
======================================= ================= =================
Slice placed cells                      27,014            27,304 (360 spares)
Slice hold buffers                      1,118             1,046
Slice setup, SS                         +45.8 ps          +41.4 ps
Slice hold, FF                          +12.3 ps          +10.5 ps
Slice port register skew, SS            11.0 ps           12.2 ps
Slice clock pin slew, TT                41.0 ps           37.8 ps
Slice power, virus tile rows            7.513 mW          7.516 mW
Slice static IR, VDD / VSS              0.161% / 0.150%   0.160% / 0.144%
Slice SLVT share                        10.9%             10.7%
Top placed cells                        27,208            27,949 (620 spares)
Top hold buffers                        1,564             1,719
Top setup, SS                           +9.4 ps           +14.5 ps
Top hold, FF                            +4.8 ps           +5.0 ps
Top setup before the ECO stage          -60.8 ps          -1.4 ps
Top static IR, VDD / VSS                0.363% / 0.358%   0.363% / 0.358%
Top SLVT share                          6.0%              5.7%
Block placed cells                      243,320           246,381
Block power, virus, TT                  64.24 mW          64.12 mW
IR of both levels at 1.25 x virus       0.656% / 0.635%   0.654% / 0.628%
Flat setup SS / hold FF, worst          +21.2 / +3.4 ps   +33.6 / +4.7 ps
Slices - top register mean, SS          -8.7 to +5.2 ps   -6.1 to -0.0 ps
Slices - top register mean, FF          -13.8 to +5.3 ps  -7.1 to +3.4 ps
Top port register skew, flat SS         -18.4 / +20.5 ps  -13.5 / +14.0 ps
Top register mean, SS / FF              631.0 / 385.6 ps  597.1 / 369.1 ps
Build wall time                         6 h 57 min        2 h 52 min
======================================= ================= =================

The IR and clock lines of the release runs (``build/signoff/<level>/report.json``)::

  fcv_slice ir drop/VDD | 0.15986 % (at most 0.5), 1.12 mV at clkbuf_3_1__f_clk_regs (53.406, 31.59)
  fcv_slice ir drop/VSS | 0.14443 % (at most 0.5), 1.01 mV at clkbuf_3_1__f_clk_regs (53.406, 31.86)
  fcv_slice clocks port_skew/func/SS/clk | 0.012218 ns (at most 0.05) ...
  fcv_slice clocks slew/func/TT | 37.807 ps (at most 60) ...
  fcv_top ir drop/VDD | 0.36314 % (at most 1.9), 2.54 mV at u_slice_5 (201.42, 120.333)
  fcv_top ir drop/VSS | 0.35814 % (at most 1.9), 2.51 mV at u_slice_0 (75.708, 32.913)

and ``make ir-combined`` (runs/ir_combined_after.txt)::

  VDD: slice 1.119 mV + top 2.542 mV, x 1.25 = 4.576 mV = 0.654% of 0.7 V, limit 3% (21.000 mV): pass
  VSS: slice 1.011 mV + top 2.507 mV, x 1.25 = 4.397 mV = 0.628% of 0.7 V, limit 3% (21.000 mV): pass

The top's register mean moved 33.9 ps earlier at SS: release 1.2's ECO
put a BUFx12 behind each of the five taps, and release 1.3's round 1
took no tap buffer and balanced the columns with the finer steps instead.
The top's 1,719 hold buffers include the ECO stage's 69; the causes of
the top's 155 more and the slice's 72 fewer than in release 1.2 were not
analysed. rel16 gave the same figures as trial t13b at both levels
(slice 1,046 hold buffers, setup +41.368 ps and hold +10.486 ps; top
1,719 hold buffers, 27,483 first-pass route violations, ECO +13.9 and
+5.0 ps), under a different load, so each stage repeated at its pinned
thread count; the databases of the two builds were not compared byte for
byte.

Mutants drawn by the release runs: slice 96.7% (29 of 30), top 93.3%
(28 of 30), as in release 1.2, with the top's survivors of the same
three kinds (runs/mutants.rst): a slice's ``scan_en`` pin, a counter's
carry into its high half, and counter saturation.

Hand-off views and virus power
------------------------------

In the same clone, ``make views`` (two threads, 8 min 7 s) gave VIEWS
PASS at both levels, with the slice's three Liberty views and its LEF
equal byte for byte to those that the top was built on. ``make
virus-activity VIRUS_THREADS=4`` built the model in 1,207 s and ran the
virus in 222 s (BENCH PASS), and ``make virus-power`` (216 s) read::

  POWER annotated 901261 of 918480 pins (98.1%) from the SAIF; origins saif 901261 clock 17219
  POWER total 50.221 mW

(release 1.2, run handoff-a5: 50.346 mW). A flat timing session at TT
(``FLAT_CORNER=TT``, func) passed with setup +169.2 ps and hold +15.3 ps
and put the top's register mean at 452.0 ps (release 1.2: 474.6 ps).
These are run handoff-a6.

Slice input arrivals
--------------------

Run handoff-a7 measured the arrivals behind the slice's hold budget on
release 1.3's layouts (integration notes, section 2). The flat session
in func (the shift session gave the same figures), with the arrival at
the driving cell's output and at the first slice cell:

::

  slice input arrivals  mode func  corner FF
  slice register means      362.0 ..    372.4 ps
  group            bits  unloaded  timed     driver       load  earliest load at
  poly              776         8    768       17.6       31.1  u_slice_7/poly_data[7]
  shot              776         8    768       18.9       19.5  u_slice_0/shot_data[72]
  configuration      64         0     64       20.6       27.6  u_slice_0/cfg_min_shot[3]
  scan_in_0           8         0      8        2.3       25.1  u_slice_4/scan_in[0]
  scan_in_3_1        24         0     24       18.7       26.9  u_slice_5/scan_in[1]
  rst_n               8         0      8      161.6      168.2  u_slice_4/rst_n
  flag_ready          8         0      8        2.9        3.1  u_slice_7/flag_ready
  constant           16         0      0          -          -  held constant
  RESULT  DONE

The session of the top with the slice's fast view, in func, at the pins
(in shift, 768 of the 776 bits of each record group carry no arrival in
this session, and the other groups read the same but ``scan_in[0]``,
+27.9 ps):

::

  slice pin arrivals  mode func  corner FF
  slice clk pin (ps)     early rise       mean   mean - pin
  u_slice_0                   229.3      366.6        137.4
  u_slice_4                   229.2      366.6        137.3
  u_slice_7                   232.2      369.8        137.6
  group            bits  timed   pin - mean  earliest at
  poly              776    776         31.7  u_slice_7/poly_data[7]
  shot              776    776         19.8  u_slice_3/shot_data[0]
  configuration      64     64         28.0  u_slice_0/cfg_min_shot[3]
  scan_in_0           8      8         24.6  u_slice_4/scan_in[0]
  scan_in_3_1        24     24         30.1  u_slice_3/scan_in[1]
  rst_n               8      8        168.6  u_slice_4/rst_n
  flag_ready          8      8          4.2  u_slice_7/flag_ready
  constant           16      0            -  held constant
  RESULT  DONE

(three of the eight clk pin lines shown). The clock at the slice's clk
pin in this session lies 137.0 to 137.6 ps ahead of the flat session's
register mean; flat timing's first clock cell inside the slice reads
240.0 to 250.0 ps, 15.0 to 15.4 ps after this session's pin. That gap
is the slice's wire from its clk pin to its first clock cell and the two
sessions' different loads on the top's last clock stage; it is not
split further here.

Clock trunk below the clock layers
----------------------------------

The routed top-r11 has 54.4 um of M2 and 30.4 um of M3 on the clock
trunk's root net, which drives only the two branch buffers (west at
95.6 um, east at 338.7 um, root at 217.1 um). Its global route guides in
``5_1_grt.odb`` hold one long M2 run, at y 87.21 to 87.78 um from 285 to
339 um on the east leg; the west leg runs on M4 and M6. (This record
first gave M2 runs on both legs here; those came from the plain routes
below, not from the flow's database.) The tree database ``4_cts.odb`` holds the clock layer
range M4 to M7 (``getMinLayerForClock`` 4, ``getMaxLayerForClock`` 7).
Three global routes of that database alone (four and two threads, no
repair, no incremental route) gave:

===================================================== ===========================
Layer settings of the session                         Root net on M2 or M3
===================================================== ===========================
As stored in the database                             yes, both legs
``set_routing_layers -signal M2-M7 -clock M4-M7``     yes, both legs
``set_routing_layers -signal M4-M7 -clock M4-M7``     no
===================================================== ===========================

These three sessions read the database alone, with no Liberty and no SDC.
The router then logged GRT-0300 (timing is not available), so it had no
clock to classify nets by, and the clock range was not exercised: they do
not show that the router ignores the range for this net, as this record
first concluded. Two further global routes of the same ``4_cts.odb`` read
the SS Liberty views of the cells and the slice's abstract with
``4_cts.sdc`` first; the router then found 1,191 clock nets (GRT-0019, as
in the flow's ``5_1_grt.log``):

========================== ============================ ============================
Net                        Flow, ``5_1_grt.odb``        Plain route with the SDC
========================== ============================ ============================
``clock_trunk_root_net``   M2 60.6 um, M3 36.7 um       M2 1.8 um, M3 1.8 um (pin
                                                        access); M5 30.3, M6 244.6 um
``clock_trunk_3_net``      M2 6.4 um, M3 13.7 um        M2 57.1 um (54.7 um of it at
(feed of the root buffer)                               y 87.21 to 87.78 um),
                                                        M3 13.7 um
``clock_trunk_west_net``   M2 18.0 um, M3 7.7 um        M2 13.4 um, M3 5.9 um
========================== ============================ ============================

The figures are the summed guide lengths on each layer. The plain route
set ``-signal M2-M7 -clock M4-M7`` as stored.

So the router does apply the clock range to most of the trunk when it
can see the clocks, and still puts some trunk wire on M2. The long runs
of the flow's root net (x 285 to 339 um) and of the plain route's
``clock_trunk_3_net`` (x 163 to 218 um) both lie in the gcell row at
y 87.21 to 87.78 um, the spine's top row, which overlaps slices 4 to 7
(from y 87.75 um, their abstract obstructing M1 to M6) by 0.03 um.
Counting the guides of all nets that cross x = 290, 310 and 330 um in the
flow's ``5_1_grt.odb``, that row holds 0 or 1 guides on M4 and on M6 at
each cut, while M2 still carries 1 to 5. Two more plain routes with the
SDC tested that row:

- A region adjustment that removed M2 and M3 from that row and from the
  south edge row (``set_global_routing_region_adjustment``, 1.0) gave the
  same long M2 and M3 clock guides (5,368.3 um in all, in both sessions):
  it changed none of them.
- An obstruction on M2 and M3 over that row (x 0 to 517.9 um) moved the
  runs instead of removing them: ``clock_trunk_3_net`` lost its M2 run,
  and the root net's east leg ran on M2 from 285 to 339 um in the row
  below (y 86.64 to 87.21 um), where the flow's route had put it one row
  higher. The top's grid via stacks (pads on M3, M5 and M6) repeat
  along the whole spine in every row, so they do not single out these
  spans either. A plain route with the SDC that printed its congestion
  had no overflow, with M4 at 30.6% and M6 at 34.3% of their capacity.

So the spine's top row is where the runs lie but not what causes them;
the cause is not found. The leaf nets of the register trees carry M2
and M3 runs as well; the router's clock range is meant for clock nets
that reach no register (OpenROAD pull request "grt: layer
restrictions"), so those are expected.

The ECO stage's balance absorbs the delay, as the balance figures above
show. The scripts of these sessions were not committed: they read the
release build's databases, which are not in the repository.
