.. ============================================================================
.. integration.rst    Caph-FCV notes for chip integration
.. ============================================================================

==============================
Caph-FCV integration notes
==============================

1 Design
========

Caph-FCV is delivered as one hardened block, ``fcv_top``, that contains
eight placements of the hardened compare slice ``fcv_slice``. The fracture
engine feeds it two record streams, the write controller takes its report
stream, and software sets it up and reads its counters over APB. The ports,
formats and registers are given in the Caph-FCV interface document, and the
behaviour and budgets in the Caph-FCV specification.

Every figure below names the run that made it. The layouts of record are
slice-r10 and top-r13. Release 1.4 (build commit fc80b77) built and
judged slice-r10 and top-r12 by one ``make signoff``, and top-r13 is
top-r12 with its supply pins placed again on the bump array of section
5.1 by an ECO on the routed database; both levels pass sign-off under the
release bars. slice-r10 is release 1.3's slice-r9 by digest, and top-r12
is release 1.3's top-r11 with the change in metal of section 12, so a
figure that names slice-r9, top-r11 or top-r12 holds for top-r13 too,
unless section 5 or 12 gives another. The main figures of the block are
listed below.

=============================== ======================================= ===========
Figure                          Value                                   Run
=============================== ======================================= ===========
Outline                         517.968 um x 150.930 um                 top-r11
Signal pins                     341, all on the west edge, M4 and M6    top-r11
Supply pins                     VDD and VSS, 15 bumps each, on M9       top-r13
Routing inside the block        M1 to M9 (signals to M7)                top-r11
Placed instances                246,381 (8 x 27,304 + 27,949)           slice-r9, top-r11
Spare cells                     3,500 (8 x 360 + 620), section 11       slice-r9, top-r11
Core clock, target              1.0 GHz at SS, 0.63 V, 100 C
Power, power virus, TT          64.12 mW                                top-r12
=============================== ======================================= ===========

2 Ports and budgets
===================

The port budgets are the maximum delays outside the block, with a minimum
of 0 in every case. They count from the mean clock arrival at the block's
own port registers (section 3.2), so the chip's side sees the block as
registered ports clocked at that arrival. Every input is timed with a
BUFx4_ASAP7_75t_R driver and every output with a 10 fF load.

====================================================== ========== ========== ===========
Ports                                                  Clock      ``func``   ``shift``
====================================================== ========== ========== ===========
``poly_valid``, ``poly_data``, ``poly_ready``          ``clk``    450 ps     4 ns
``shot_valid``, ``shot_data``, ``shot_ready``          ``clk``    450 ps     4 ns
``flag_valid``, ``flag_data``, ``flag_ready``          ``clk``    500 ps     4 ns
``psel``, ``penable``, ``pwrite``, ``paddr``,          ``pclk``   4 ns       4 ns
``pwdata``, ``prdata``, ``pready``, ``pslverr``
``scan_en``, ``test_mode``, ``scan_in[8:0]``,          ``clk``    300 ps     4 ns
``scan_out[8:0]``
``scan_in[9]``, ``scan_out[9]``                        ``pclk``   4 ns       4 ns
``rst_n``, ``presetn``                                 async      section 3  section 3
====================================================== ========== ========== ===========

The scan ports of the ``clk`` chains keep 300 ps outside the block in
``func``, because chains 0 to 7 run from the west edge straight into the
slices. In ``func`` ``scan_en`` and ``test_mode`` must be held at 0.

Inside the block the period at each slice port is split between the two
levels, 600 ps for the top side and 400 ps for the slice. Both parts count
from the mean clock arrival at the registers of their own level, so they add
up to one period only while the slice registers are clocked together with
the spine's. The top's clock tree is built for that from views of the slice's global
route, and the ECO stage sets the slices' clock again on the routed
slice's views (specification, sections 11 and 14.2). Any change of the
slice's tree needs a new top tree.

The slice's minimum input delays form its hold budget, from the
release 1.2 build on (release 1.1 used 0). They were set from the
earliest arrivals that the top brought to the slice pins at FF in
top-r7 (a spine register's clock-to-output and wire, against the slice's
mean register arrival), less 10 ps for the changes of a new top tree
within the balance of section 3.2. ``flag_ready`` arrives about with the
slice's mean, so its budget is negative. ``scan_en`` and ``test_mode``
are constant in both modes and keep 0.

The budget is what the slice's own repair and sign-off assume; it is not
what holds the assembled block. The top's sign-off times every slice
input against the hold arcs of the slice's Liberty view at FF (for
``scan_in[0]``, 51.3 ps after the edge at the slice's ``clk`` pin), and
flat timing of both modes times each path from a top register to a slice
register; on release 1.3's layouts (top-r11) its worst hold from the top
into a slice is +64.7 ps at FF, and from a slice into the top +11.5 ps.

The arrivals below were measured again on release 1.3's layouts
(top-r11, slice-r9) by ``make input-arrivals`` (flow/handoff), at FF in
both modes, each figure the earliest over all eight slices, all bits and
both modes, counted from the mean clock arrival at that slice's
registers (362.0 to 372.4 ps in flat timing). Two sessions give it:

- *At the pin*: the top with the slice's fast Liberty view, as the top's
  sign-off reads it, times each slice pin itself; the flat session's
  register mean is subtracted. A path launched inside a slice
  (``scan_in[3:1]``) starts there from the view's clock-to-output arc.
- *At the first slice cell*: flat timing of both levels, at the first
  cell inside the slice that the pin's net reaches, later than the pin
  by the slice's wire.

The two differ by up to 3.2 ps (``scan_in[3:1]``, launched through the
slice's view in the first session), so the budget is judged on the
smaller. One bit of ``poly_data`` and one of ``shot_data`` reach no cell
in the slice.

================================================ ============ ============ ==========
Slice inputs                                     At the pin   At first     Budget
                                                              slice cell
================================================ ============ ============ ==========
``poly_valid``, ``poly_data``                    +31.7 ps     +31.1 ps     10 ps
``shot_valid``, ``shot_data``                    +19.8 ps     +19.5 ps     10 ps
``cfg_tolerance``, ``cfg_min_shot``              +28.0 ps     +27.6 ps     10 ps
``scan_in[0]``                                   +24.6 ps     +25.1 ps     10 ps
``scan_in[3:1]``, from the slice's own chains    +30.1 ps     +26.9 ps     10 ps
``rst_n``                                        +168.6 ps    +168.2 ps    10 ps
``flag_ready``                                   +4.2 ps      +3.1 ps      -15 ps
``scan_en``, ``test_mode``                       constant     constant     0
================================================ ============ ============ ==========

Every group arrives above its budget. ``shot_data`` keeps 9.5 ps, 0.5 ps
less than the 10 ps set aside for a new top tree; every other group
keeps 14.6 ps or more. ``scan_in[0]`` is driven by a BUFx10 at the west
edge (x 3.1 um) over 84 um of the top's wire to slice 4's pin
(x 86.8 um). The top-r7 figures
(``scan_in[0]`` +35.0 ps, ``flag_ready`` -2.7 ps) were taken by a
session that was not kept, so the two sets are not compared bit for
bit. A top that moves the spine registers or their wires closer to the
slice pins needs this table measured again and the budgets checked
against it.

Every data input of both levels has a slew budget of 150 ps at SS. The
Liberty views of each level are written with that slew on their data inputs
(``set_input_transition -max``), so their scalar setup values hold for any
slew up to it, and each data input pin of the views carries it as its
``max_transition``. The top's flow repairs its wires to the slice pins to
the budget, and the top's sign-off checks it on the slice's views; the chip
must keep the top's own inputs within it. Hold is characterized with a sharp
edge, its worst case. Without the budget, the views of run top-r3-e1 had
counted a slice input's first cell at a sharp edge, while the top brought
126 of the 1,680 slice input pins above 150 ps and ``scan_in[0]`` of slice 7
to 457 ps, and flat timing missed setup there by 85.7 ps
(flow/common/port_slew.tcl).

3 Clocks and resets
===================

3.1 Pins
--------

The clocks and resets that the block needs are listed below.

=========== ==========================================================================
Pin         Requirement
=========== ==========================================================================
clk         1.0 GHz in ``func``, 100 MHz in ``shift``. Runs during reset, because the core is reset synchronously behind its synchronizer.
pclk        100 MHz, asynchronous to ``clk`` in ``func``. Runs during reset.
rst_n       Asserted low at any time. Held low for at least four ``pclk`` periods (40 ns).
presetn     Asserted low at any time. Held low for at least four ``pclk`` periods (40 ns).
test_mode   0 in ``func``. 1 in ``shift``, where it bypasses both reset synchronizers.
scan_en     0 in ``func``. 1 while the chains shift.
=========== ==========================================================================

The length of ``rst_n`` is set by the APB block, which must see the core
reset through its ``pclk`` synchronizer to repeat the CONFIG copy. A
shorter pulse can clear the core without the APB block seeing it, and the
record streams then never become ready. The derivation is in the Caph-FCV
specification, section 6.2.

The two resets may be used together or apart. A core reset alone loses the
tiles in flight and restarts dealing at slice 0, so the fracture engine and
the write controller are best reset with the core. The configuration
survives it. An APB reset alone returns CONFIG to 0 while traffic goes on,
so software writes CONFIG again afterwards. Software writes CONFIG and waits
for CONFIG_BUSY to fall before it relies on the new value. After a core
reset it waits for CORE_READY.

3.2 Clock arrival
-----------------

The mean arrival of ``clk`` at the top's 7,910 ``clk`` registers, measured
from the ``clk`` pin with extracted parasitics by flat timing of both
levels, is listed below; the port budgets count from the register nearest
that mean. The chip's clock tree can treat it as the block's insertion
delay at the ports. The SS and FF figures come from ``make flat-timing``
in release 1.3's ``make signoff``, the TT figure from a session of the
same script at TT on the same layouts (run handoff-a6; setup +169.2 ps,
hold +15.3 ps). Release 1.2 (top-r10) read 631.0, 474.6 and 385.6 ps,
with a BUFx12 behind each of the five taps of the top's tree that its ECO
stage had added; release 1.3's ECO stage balances the slices with finer
steps on the slices' own feed (specification, section 11) and adds no tap
buffer, so the arrival is 33.9 ps earlier at SS.

========== ============== ========
Corner     Mean arrival   Run
========== ============== ========
SS         597.1 ps       top-r11
TT         452.0 ps       top-r11
FF         369.1 ps       top-r11
========== ============== ========

4 Scan
======

The block is full scan, with ten chains. The chains and their lengths are
listed below. Every chain inverts at each flip-flop.

====== ========== ================================================ =========== ========
Chain  Clock      Content                                          Flip-flops  Run
====== ========== ================================================ =========== ========
0 to 7 ``clk``    Chain k runs through the four chains of slice k  6,136 each  slice-r9
8      ``clk``    The top's own ``clk`` flip-flops                 7,906       top-r11
9      ``pclk``   The top's own ``pclk`` flip-flops                66          top-r12
====== ========== ================================================ =========== ========

Release 1.4 takes one spare flip-flop into chain 9, which held 65
flip-flops in release 1.3 and now inverts once more (section 12).

In ``shift`` ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns (100 MHz), and the resets are held inactive. Loading the longest
chain takes 7,906 cycles, or 79.06 us. The six flip-flops of the two reset
synchronizers and the core reset pipeline have asynchronous resets, for
which the cell library has no scan cell, and are on no chain. Outside
``shift`` the ``scan_out`` pins show chain contents and must be ignored.
The connection of the slice chains is given in the Caph-FCV interface
document, section 7.

The free spare flip-flops (36 in each slice, and 62 in the top, of which
release 1.4 takes one) are on no chain,
because their clocks are tied and they cannot shift. The project's scan
checks count a flip-flop as a spare only when its name starts with
spare\_, every input is on a tie cell's net and its output is open, and
print how many they found. Any other register off the chains fails them.

5 Power
=======

5.1 Bumps
---------

The bumps sit on one array at 50 um pitch, centre to centre whatever
rail a bump carries, over the whole block, with the rails alternating
along both axes (Caph-FCV specification, section 10). Each bump lands on
M9 through a 16 um square pad. The bump centres are listed below, from the
lower left corner of the block: column i lies at x = 33.984 + 50 i um
(i = 0 to 9) and row j at y = 25.465 + 50 j um (j = 0 to 2).

====== ====== ==================================== ================================
Rail   Bumps  Sites                                Nearest bumps
====== ====== ==================================== ================================
VDD    15     i + j even, first (33.984, 25.465)   4 VSS at 50 um, VDD at 70.7 um
VSS    15     i + j odd, first (83.984, 25.465)    4 VDD at 50 um, VSS at 70.7 um
====== ====== ==================================== ================================

Bumps on the edge of the array have two or three nearest bumps. Under
each pad the block has three M9 straps of its rail, 1.7 um wide and 5.556
um apart, the nearest 1.389 um from the bump centre, and these strap
pieces are the supply pins of the LEF abstract (45 shapes a rail). The
sign-off IR analysis feeds each rail at the three strap points under each
of its pads (``power.sources`` of the top's sign-off configuration).

5.2 IR drop
-----------

The limit is 3% static drop per rail at 1.25 times the power-virus power,
which is 2.4% at virus power. The drops of the two levels add, so the limit
is shared between them as below. The drop is measured against the 0.70 V
supply of the sign-off's typical power corner.

=========================================== ========== ================= ======================
Level                                       Share      Measured VDD, VSS Run
=========================================== ========== ================= ======================
Slice, from its M6 supply pins              0.5%       0.160%, 0.144%    slice-r11
Top, from the bumps to the slice pins       1.9%       0.473%, 0.461%    top-r13
Both levels, added                          2.4%       0.633%, 0.605%    slice-r11, top-r13
=========================================== ========== ================= ======================

The figures come from the release runs of both levels. At 1.25 times the
virus power the two levels add up to 0.791% on VDD and 0.757% on VSS
(``make ir-combined``), against 3%.

5.3 Power
---------

The sign-off power check simulates the power-virus run (``+test=virus``) on
each level's final netlist, without cell delays, and computes power with
the extracted parasitics at the typical corner (TT, 0.70 V, 25 C). The
slice is judged over the 64 rows of one virus tile (1,811.5 to 1,875.5 ns),
in which every slot of both rasterizers is busy (specification, section
10.1); the top adds its own cells over the whole run, 0 to 4,358.7 ns, to
eight times that slice figure, an upper bound for the block. Glitch power
is not included. The whole-run figures of run handoff-a1 are kept below
for comparison.

============================================== ============ ======================
Item                                           Power        Run
============================================== ============ ======================
One slice, virus tile rows                     7.516 mW     slice-r9
One slice, whole virus run                     5.957 mW     slice-r2
Top's own cells, whole virus run               3.99 mW      top-r11
Block, virus (8 slices and the top)            64.12 mW     top-r11
Block at 1.25 times virus power                80.15 mW     top-r11
Block, virus SAIF replayed flat (section 7)    50.22 mW     handoff-a6
Block, virus SAIF replayed flat, on r8/r10     50.35 mW     handoff-a5
Block, virus SAIF replayed flat, on r2         51.61 mW     handoff-a1
Block, workload run, replayed flat             46.96 mW     handoff-a1
============================================== ============ ======================

The sign-off figure of the block adds the top's own cells to eight times
the slice's figure from the slice's own run. The replayed figures come
from one simulation of the whole block on both final netlists (section
7), over the whole run and at the same corner, and the virus figure lay
0.54% under the sign-off's of the time (51.89 mW, top-r2, whole run). The workload run (``+test=workload``, 8 records a tile on each
stream, 512 pixels a cycle) lasts 3,869 cycles, and its steady window runs
from 395 ns to 2,763 ns. Its figure, too, is the average over the whole
run.

6 Views
=======

``make views`` builds the views of both levels from their final
databases, into build/views/fcv_slice/ and build/views/fcv_top/. The top's
views are the block's views for chip integration, and the slice's are
those of the hardened block inside it. The views of each level are listed
below.

================================ =====================================================================
File                             Content
================================ =====================================================================
LEVEL.gds                        Final layout, a copy of the flow's 6_final.gds
LEVEL.lef                        Abstract: outline, signal and supply pins, every routing layer that the level uses obstructed
LEVEL_slow.lib, _typical, _fast  Timing model at SS, TT and FF, one OpenROAD session a corner
LEVEL.v                          Final netlist, a copy of the flow's 6_final.v
LEVEL_slow.spef, _typical, _fast Parasitics extracted from the final database in each corner's session
LEVEL_func.sdc, LEVEL_shift.sdc  Constraints of each mode as read on the final layout
================================ =====================================================================

The Liberty models are written by ``write_timing_model`` from the
functional SDC with propagated clocks and the extracted parasitics. The
SDC copy that they are written from leaves out ``set_driving_cell``
(LEVEL_timing_model_CORNER.sdc beside them), because the tool counts the
clock port's driving cell into every arc. The supply pins appear in the
models as plain inputs without arcs. The kit has one extraction model, so
the three SPEF files hold the same values. Each mode SDC is written by
``write_sdc`` from the project's constraints of that mode. The port budgets
in it are resolved to the register clock pin nearest the mean arrival at
the slow corner (``-reference_pin``), so the file needs no project script.

The top's session reads the slice views in build/top_flow/slice_abstract/,
the routed slice's views, on which the top's ECO and finish stages ran and
the top was signed off. Its placement, tree and routing ran on the early
views of the slice's global route in build/top_flow/slice_early/, which
have the same LEF (specification, section 14.2). ``make views`` fails
unless the signed-off views equal the slice's new views, so the top's
model always rests on the slice that it is handed over with.

Each level's views are read back before the target passes. One OpenROAD
session links the netlist and reads the LEF, the three Liberty files
(through OpenSTA), the three SPEF files and both mode SDC files. The ports
of the netlist, the LEF pins and the pins of every Liberty model must agree
in name and direction, VDD and VSS must be present, every model must have
timing arcs, each mode SDC must define its clocks, and no file may raise a
warning. A slice LEF without one pin fails this check
(tests/cases/views_lef_pin_dropped.sed), and a level whose final database
is missing fails before any session starts (``make views-bad``).

The views of slice-r9 and top-r11 were built by ``make views`` (two
threads; run handoff-a6, in the clone of release 1.3's build: the slice's
corner sessions took 40, 37 and 37 s, the top's 63, 64 and 62 s, and the
whole target with its read-backs 8 min 7 s) and passed the read-back at
both levels; the slice's three Liberty views and its LEF are byte for
byte those that the top was built on. Each data input pin of the Liberty views carries
the 150 ps slew budget of section 2 (210 slice inputs, 252 top inputs).

7 Virus activity
================

The power virus is the testbench run ``+test=virus``, whose stimulus is
specified in the Caph-FCV specification, section 5.3. Its records are in
tests/cases/virus/ (poly.hex, shot.hex, tiles.hex, header.hex and the
expected reports), written by ``python3 tests/make_cases.py virus`` from
the reference model.

``make virus-activity`` runs the virus on both final netlists and writes
its activity as SAIF to build/virus_activity/fcv_top_virus.saif. Verilator
builds the testbench with the top's and the slice's 6_final.v and the
kit's cell functions, and the run must end with BENCH PASS. The SAIF covers
the whole run, which is the window of the sign-off power figure of section
5.3, and the block is the instance ``TOP/fcv_tb/dut`` in it. ``make
virus-activity VIRUS_TEST=workload`` writes the workload run's activity
from the same model.

To replay the activity, link both netlists flat, read each level's SPEF
(the slice's once per instance, with ``-path u_slice_N``), define ``clk``
at 1 ns and ``pclk`` at 10 ns with ``scan_en`` and ``test_mode`` at 0, and
read the SAIF with ``read_saif -scope TOP/fcv_tb/dut``. ``make
virus-power`` does this in OpenSTA at TT and reports the share of pins
annotated and the power. On slice-r2 and top-r2 (run handoff-a1) the
model took 43 minutes to build on two threads and the virus run 275 s,
and the SAIF (177 MB) annotated 945,100 of the 962,429 cell pins. The
other 17,329 take the activity of their clock. On slice-r8 and top-r10 (run handoff-a5, four
threads) the model took 2,212 s to build, the virus run 359 s and the
replay 466 s, and the SAIF annotated 891,444 of the 908,683 cell pins
(98.1%); the replay read 50.346 mW at TT. On release 1.3's slice-r9 and
top-r11 (run handoff-a6, four threads) the model took 1,207 s to build,
the virus run 222 s and the replay 216 s, and the SAIF annotated 901,261
of the 918,480 cell pins (98.1%); the replay read 50.221 mW at TT.

8 Throughput
============

The block checks 512 pixels in every cycle for the workloads promised in
the Caph-FCV specification, section 5.1, and with tiles of 8 records on
average it also accepts one record per stream in every cycle. In short,
the tiles average at most 8 records per stream, tiles n and n + 8 of a
stream, which go to the same slice, hold at most 16 records together,
``flag_ready`` stays high and reports are sparse. The effect of breaking
each condition is listed below.

=============================================== ===================================================================
Condition broken                                Effect
=============================================== ===================================================================
Tiles average more than 8 records on a stream   The streams limit the rate, and pixels per cycle fall to 512 x 8 / average
Tiles n and n + 8 have more than 16 records     The stream stops for every slice until a pending register of that slice frees
``flag_ready`` held low                         Each slice stops at its next tile start once its credits run short, and the streams then stop
Reports crowded late in a tile                  The slice's next tile start waits for credit
More than SLOTS trapezoids on one row           No loss of rate. The records without a slot are dropped and their rows carry overflow.
A stream pauses inside a tile                   No loss of rate once it resumes. Rows that may lack a record carry overflow.
=============================================== ===================================================================

A pause between tiles costs only the pause. The last rows of each tile are
reported on time even when no tile follows.

9 Software checker
==================

Rows that the block cannot check are handed to the software checker through
the report stream. The write controller passes every such row on with its
tile number. The cases are listed below.

=================================================== ======================================================
Report                                              Rows for the software checker
=================================================== ======================================================
Ordinary report with ``overflow`` set               That row
Summary report (``overflow`` set, ``gap``,          Rows ``row`` to 63 of the tile
``excess``, ``overlap``, ``sliver`` clear,
``count`` 1 to 64)
=================================================== ======================================================

A row carries overflow when it needed more than SLOTS slots, lost a record
that arrived late, may lack a record of a stalled stream, lies within the
tolerance of such a row, or belongs to a tile whose two streams disagree on
the tile number. The flags and count of an overflow row rest on incomplete
coverage, so the checker must check the whole row and not trust its gap and
excess flags either way. A summary means that the report stream could not
keep up, and the slice sends nothing more for that tile.

OVERFLOW_REPORTS and SUMMARY_REPORTS measure how much work goes to the
checker. TILE_ERRORS counts tiles whose streams disagree, which points to a
fault in the fracture engine rather than in the data.

10 Limits
=========

A shot dimension cut by the tile edge is not judged as a sliver, because
the record holds only the part inside the tile. A sliver that straddles a
tile boundary is therefore not reported in either tile, and neither is a
shot whose edge lies exactly on the tile edge. Where this matters, the
fracture engine or the software checker must check the full size of shots
that cross tile boundaries.

Erosion treats pixels outside the tile as set, so an error at the tile edge
is never hidden by the edge. The rule errs the other way. An error that
touches the tile edge survives erosion once it is t + 1 pixels deep, where
inside the tile it must span 2t + 1, so some errors at tile edges are
reported although the tolerance would remove them in a view of the whole
mask.

11 Spare cells
==============

Both levels carry clusters of spare cells for a functional change in metal
only. Such a change keeps every cell and every place of the release 1.3
databases, so that sign-off's frozen check with keep = ["base_layers"]
passes against them.

11.1 Where the spares are
-------------------------

The slice has 18 clusters on a grid of about 20 um, and the top has 31:
30 on a grid of about 33 um along the spine and over the head, and one
for a single cell that the grid left beyond the reach (slice-r9,
top-r11). Each cluster sits at the centroid of the functional cells of
its tile and takes three adjacent rows. Every functional cell lies within
35 um of a spare of each type: within 23.4 um in slice-r9 and 32.3 um in
top-r11, by the spares check of release 1.3's build. The
placement stage lists each cluster with its centre in its report
spares.txt, and the spares check prints the farthest cell for each type.

Every spare is named spare_NN_TYPE_K, where NN is the cluster, TYPE the type
of the specification's table and K the copy within the cluster. The tie
cells are spare_NN_tielo and spare_NN_tiehi, and their nets spare_NN_low
and spare_NN_high.

11.2 What a cluster holds
-------------------------

Every cluster holds the same cells, which are listed in the following table.

========  ====================  =====  ==========================
Type      Cell                  Count  Inputs tied to
========  ====================  =====  ==========================
nand2     NAND2x1_ASAP7_75t_R   3      spare_NN_low
nor2      NOR2x1_ASAP7_75t_R    2      spare_NN_low
inv       INVx1_ASAP7_75t_R     3      spare_NN_low
buf       BUFx2_ASAP7_75t_R     1      spare_NN_low
bufx4     BUFx4_ASAP7_75t_R     1      spare_NN_low
aoi21     AOI21x1_ASAP7_75t_R   1      spare_NN_low
oai21     OAI21x1_ASAP7_75t_R   1      spare_NN_low
ao22      AO22x1_ASAP7_75t_R    2      spare_NN_low
xor2      XOR2x2_ASAP7_75t_R    1      spare_NN_low
xnor2     XNOR2x2_ASAP7_75t_R   1      spare_NN_low
flop      SDFHx1_ASAP7_75t_L    2      spare_NN_high (CLK, D, SE, SI)
tielo     TIELOx1_ASAP7_75t_R   1      drives spare_NN_low
tiehi     TIEHIx1_ASAP7_75t_R   1      drives spare_NN_high
========  ====================  =====  ==========================

Every output but those of the tie cells is open. The spares and their tie
nets are dont_touch and LOCKED.

11.3 Taking a spare
-------------------

A metal-only change starts from the final database of release 1.3 and
takes the spares nearest the cells that it changes. Its ECO script sources
flow/common/spare_take.tcl, whose procedures are listed in the following
table.

======================================== =============================================================================
Procedure                                Action
======================================== =============================================================================
``spare_begin LOG``                      opens the edit log and starts the incremental global route
``spare_nearest TYPE PLACE``             returns the free spare of TYPE nearest an instance or a point ``{x y}`` in um
``spare_take SPARE NET {PIN NET ...}``   connects the named inputs to their nets and the output to NET
``spare_clock SPARE NET``                connects a spare flip-flop's CLK to a leaf net of the clock tree
``spare_connect INST PIN NET``           moves any other pin to NET, or leaves it open when NET is empty
``spare_route ARGS``                     routes the changed nets again and closes the log
======================================== =============================================================================

A spare is free while every input is on its cluster's tie net (spare_NN_high
for a flip-flop, spare_NN_low for logic) and its output is on no net.
``spare_nearest`` measures from centre to centre (Manhattan), so a path
with little slack can ask for a point between its driver and its load
instead of an instance.

``spare_take`` moves only the inputs that it is given, and the others stay
tied. A constant that the change needs is taken from spare_NN_low or
spare_NN_high by naming that net. The output net is created when it does
not exist. An existing net must first lose its old driver, which the
script does with ``spare_connect`` and an empty net, because
``spare_take`` stops on a net that is still driven. Loads are moved onto
the new net with ``spare_connect``.

OpenDB refuses to move a pin of a dont_touch cell (ODB-0370) or on a
dont_touch net (ODB-0372). Every move therefore clears dont_touch on the
cell and on both nets and sets it again afterwards, so the spares and
their tie nets keep it after the change. Each move writes one line to the
log with the pin, its old net and its new net.

The procedures check their arguments before any edit and stop with an
error (FLW-0991 to FLW-0999) on a spare that is taken, a type that no
cluster holds, a pin that is not an input, a clock pin given to
``spare_take``, an output net that is still driven, or a clock net that is
not part of the tree.

A short change reads as follows.

.. code-block:: tcl

   source flow/common/spare_take.tcl
   read_db 6_final.odb
   set_routing_layers -signal M2-M6 -clock M4-M6
   spare_begin eco_take.log
   set spare [spare_nearest nand2 _23217_]
   spare_take $spare eco_gated {A _01474_ B _01545_}
   spare_connect _23217_ A eco_gated
   spare_route -output_drc eco_route_drc.rpt
   write_db 6_eco.odb

``spare_route`` destroys the wires of every net that lost or gained a pin,
ends the incremental global route and runs ``detailed_route`` with the
arguments given. No cell is placed, moved or resized, which is what the
frozen check compares when only the base layers are kept. When detailed routing
stops with DRT-1231 on a net that the change did not touch, that net's
wire is destroyed as well and the route is run again.

A 2:1 multiplexer is an AO22 whose A1 and B1 take the select and its
inverse from one of the cluster's inverters, and whose A2 and B2 take the
two data inputs.

A spare flip-flop that is taken into use needs a clock. Its CLK must be
connected to a leaf net of its new register's own clock, behind the same
clock gate as the register it extends or on an ungated leaf, since 4,128
of the slice's 6,149 flip-flops sit behind the slot clock gates and a
stage on a slot's gated leaf would clock only while that slot is busy.
In the top a fix to a ``pclk`` register of the APB block takes a ``pclk``
leaf and chain 9, never a ``clk`` leaf. The leaf's buffer then drives one
more load, so timing must be run again at both corners. The flip-flop is
then a register like any other, and the project's scan checks require it
on a chain: its SI is joined to the QN of a neighbour on a chain of the
same clock and leaf, its QN to the SI that the neighbour drove, its SE to
the scan enable, and the chain report of the placement stage gets the new
order. Both new scan links must then hold at FF with the slice's margin
for links in one leaf (11 ps), and where they do not, the cluster's BUFx2
and BUFx4 serve as hold delay. Its SE stays tied high until it is moved,
and until then the flip-flop captures SI and not D.

Two routes of 35 um each add about 46 ps apiece at SS to the changed path,
besides the spare's own delay. A path with less slack needs a spare that is
closer, or a second spare as a repeater.

The spares check (``make spares-check``) counts a spare whose inputs have
left the tie net as a fault, unless the change's list of taken spares
names it (``--taken``, the change stage's 6_metal_spares.txt), and then
requires each taken spare to drive a load. ``make spare-take-bad``
shows the script stopping on a spare taken twice
(tests/cases/spare_take_twice.tcl).


12 Release 1.4 change in metal
==============================

Release 1.4 adds STATUS bit 2, ACCESS_ERROR, which every access that
completes with PSLVERR sets and a STATUS read returns and clears
(Caph-FCV interface document, sections 5, 6 and 9). It is made on
release 1.3's routed top in spare cells and metal alone: no cell is
added, removed, moved or resized, the fill stays, and the slice does not
change. ``make signoff`` builds release 1.3's layout from ``rtl/`` with
the parameter ``ACCESS_ERROR`` at 0, checks it against release 1.3's
digests and then runs the change stage on it (Caph-FCV specification,
section 16).

12.1 What changed
-----------------

The change takes eight spares of cluster 00, connects them to six nets of
the APB block that a query proves by function, moves the D pin of read
data register 2 and the SI pin of one flip-flop of chain 9, and routes the
24 nets whose pins changed again. Chain 9 grows from 65 to 66 flip-flops
and gains one inversion, and the stage writes the new chain report. The
spare flip-flop takes the ``pclk`` leaf ``clknet_3_2__leaf_pclk`` of its
chain neighbour.

12.2 Spares taken
-----------------

The spares taken are listed below with the farthest pin that each one
connects to, the driver of each input and the loads of its output, as
the change stage's report measures them on top-r12.

================== ====================== ====================== ===========
Spare              Cell                   Output net             Farthest
================== ====================== ====================== ===========
spare_00_flop_1    SDFHx1_ASAP7_75t_L     ``access_error_n``     17.3 um
spare_00_nand2_1   NAND2x1_ASAP7_75t_R    ``status_address_n``   21.8 um
spare_00_oai21_0   OAI21x1_ASAP7_75t_R    ``status_read``        14.7 um
spare_00_nor2_1    NOR2x1_ASAP7_75t_R     ``access_error_hold``  2.2 um
spare_00_nor2_0    NOR2x1_ASAP7_75t_R     ``access_error_set``   16.4 um
spare_00_ao22_0    AO22x1_ASAP7_75t_R     ``access_error_next``  15.2 um
spare_00_inv_0     INVx1_ASAP7_75t_R      ``access_error``       1.9 um
spare_00_ao22_1    AO22x1_ASAP7_75t_R     ``prdata_2_next``      21.1 um
================== ====================== ====================== ===========

The OAI21 serves as the third NOR, with B on the cluster's tie-high net.
After the change the top has 612 free spares, and every functional cell
lies within 34.5 um of a free spare of each type.

12.3 Masks
----------

The GDS layers whose shapes differ between release 1.3's top and the
changed top are M1 to M6 and V1 to V5, 11 layers (top-r12, ``make
masks``). Every base layer, M7 to M9 and V6 to
V9 are unchanged. ``make masks`` fails if any layer other than M1 to M9
or V1 to V9 differs.

12.4 Views
----------

``make views`` on slice-r10 and top-r13 gave VIEWS PASS at both levels
(run handoff-a9, 8.5 min at two threads). They equal the views of
top-r12 (run handoff-a8) but for the top's LEF, whose VDD and VSS pins
are the M9 strap pieces under the pads of section 5.1, the M9 pin shapes
and labels of its GDS, and the date line of each SPEF. The changes of
release 1.4 against release 1.3's views (run handoff-a6) were read on the
views of trial t14a (run handoff-t14a), whose change stage gave the same
report as top-r12's: the slice's views are the same byte for byte, but
for the date line of each SPEF. The top's timing-model SDC files are the
same, and its GDS, netlist, SPEF, Liberty views and mode SDC files
changed, as listed below.

================== ====================================================================
View of fcv_top    Change
================== ====================================================================
GDS                M1 to M6 and V1 to V5 (section 12.3)
Netlist, SPEF      the eight spares connected, 24 nets routed again
Liberty            APB pins: setup of ``psel`` 225.3 to 294.4 ps and of ``pwrite`` up to 74 ps later at SS, ``penable``, ``paddr[2]``, ``paddr[7:3]`` and ``pslverr`` by up to 40 ps; every other pin by at most 1.7 ps
Mode SDC           the APB ports count from ``u_apb.read_request``, the ``pclk`` register now nearest the mean, in place of ``u_apb.prdata[25]``
================== ====================================================================

The APB figures stay far inside the 4 ns port budget of a 10 ns
``pclk`` period.

12.5 Timing of the change
-------------------------

Every changed path meets setup at SS and hold at FF in both modes, and
both new scan links hold at FF with more than the 11 ps of a link in one
leaf: +39.6 ps from the neighbour into the spare and +26.8 ps from the
spare into the next flip-flop (top-r12, the change stage's report). The
D pin of read data register 2 keeps +706.5 ps of setup at SS on the counter copy from the
core domain, whose bound is 1 ns.

13 Open items at hand-off
=========================

Both levels of release 1.4 were built and judged by one ``make signoff``
of 2 h 40 min in a fresh clone of commit fc80b77 (runs slice-r10 and
top-r12), and both pass sign-off under the release bars with every own
check passing, the layout checks in a second run of their step after the
scan shift check's build was mended (commit 1e496d6).

The top's supply pins were placed on the bump array of section 5.1 by an
ECO on release 1.4's routed top (top-r13, records Bump array at the 50 um
pitch). A new build from the floorplan places the same pins at its
floorplan stage.

The slices' register means lie -6.1 to -0.0 ps from the top's at SS and
-7.1 to +3.4 ps at FF in flat timing, inside the 11 ps target and the
15 ps bound. A new build of the top must be judged by flat timing again.
The top's register mean moved from 631.0 ps (release 1.2) to 597.1 ps at
SS, because release 1.3's balance adds no buffer behind the taps: the
chip's clock tree must take release 1.3's arrival (section 3.2), not
release 1.2's.

Release 1.4's change in metal (section 12) needs 11 mask layers, M1 to
M6 and V1 to V5. A metal-only change takes its spares as section 11 describes, and the
spares check takes the change's list of taken spares. In the top's global
route part of the clock trunk lies on M2 and M3, below the clock layers;
its cause is not found, and the ECO stage balances what it costs.
