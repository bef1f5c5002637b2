.. ============================================================================
.. specification.rst    Caph-FCV block specification
.. ============================================================================

==========================
Caph-FCV specification
==========================

1 Design
========

Caph-FCV checks the fractured data of a mask writer before it is written.
The fracture engine sends polygon trapezoids and e-beam shots for the same
64 x 64 pixel data tile on two record streams. The block rasterizes both,
one row per cycle, compares them pixel by pixel and reports to the write
controller every row in which they disagree by more than a programmable
tolerance. Eight identical compare slices do the work under a distribution
top. The block is built in ASAP7.

The main figures are listed in the table below.

============================== ==============================================
Figure                         Value
============================== ==============================================
Core clock ``clk``             1.0 GHz at SS, 0.63 V, 100 C
APB clock ``pclk``             100 MHz, asynchronous to ``clk``
Scan shift                     100 MHz on every clock
Records accepted               1 per cycle on each stream
Pixels checked                 512 per cycle
Time to check one tile         64 cycles in one slice
Report latency                 at most 10 cycles after the row is rasterized
Tolerance                      0, 1 or 2 pixels
============================== ==============================================

1.1 Levels and names
--------------------

The slice is hardened once and placed eight times by the top. The names
below are used by the RTL, the constraints and the sign-off configurations.

================================ ==============================================
Item                             Name
================================ ==============================================
Top level                        ``fcv_top``
Slice level                      ``fcv_slice``, instances ``u_slice_0`` to ``u_slice_7``
Core clock and reset             ``clk``, ``rst_n``
APB clock and reset              ``pclk``, ``presetn`` (top only)
Modes                            ``func``, ``shift``
Record streams                   ``poly_``, ``shot_``
Report stream                    ``flag_``
================================ ==============================================

The ports, the record and report formats, the registers and everything
that can be observed at the ports are given in the Caph-FCV interface
document. This specification does not repeat them.

1.2 Data flow
-------------

The top deals whole tiles to the slices in a fixed order. The n-th tile of
each stream goes to slice n mod 8, so both streams deliver the same tile to
the same slice. Records travel east along a horizontal spine in registered
stages, one per slice column, and each stage drives the record buses of the
two slices of its column. Only the target slice sees valid.

Each slice holds two scanline rasterizers, one for polygons and one for
shots. Each rasterizer has ``SLOTS`` slots that step the edges of one active
trapezoid every row and expand them into a 64-pixel coverage row. A compare
unit forms gap and excess maps from the two rows, erodes them by the
tolerance, and a reporter encodes each flagged row as a 40-bit report.

Reports travel west. Each slice writes its reports into its own 16-entry
buffer in the top, each column merges its two slices with the stream from
the east, and the head at the west end sends one report per cycle on
``flag_``. An APB block in the head sets the tolerance and the minimum shot
size and reads the error counters.

2 Records and tiles
===================

The record format, the edge arithmetic, the coverage rule and the way
records form tiles are given in the Caph-FCV interface document, section 3.
Tiles are dealt by their ``last`` records alone, and the tile numbers in the
records are only compared and copied into the reports. A record that breaks
the order of ``y_top`` within its tile is handled by the loading rules of
section 3.3 like any other, so it can be dropped with overflow but never
stops the block.

3 Slice
=======

The parameters of the slice are listed in the table below. The top
instantiates every slice with the defaults.

============== ========= ======================================================
Parameter      Default   Meaning
============== ========= ======================================================
SLOTS          12        Slots per rasterizer, 6 to 12, set by the slot-count synthesis runs (section 8.1)
FIFO_DEPTH     4         Records held by each record FIFO with its port register
Credits        16        Report credits after reset, one per entry of the slice's buffer in the top
============== ========= ======================================================

3.1 Pipeline
------------

The slice advances one row per cycle. A row is rasterized when it is loaded
into the coverage register, and the registers that it passes are listed
below with their clock edge counted from that register.

====================== ====== ====== ===========================================================
Register               Stage  Edge   Work in front of the register
====================== ====== ====== ===========================================================
Row counter            S0     -3     Row r enters. Tile start, row advance and the activation of each slot are decided in the cycle before.
Edge registers                -2     Each live slot steps its edges by a 16-bit add that feeds itself, or loads them from its pending record at ``y_top``.
Bounds registers              -1     Each stepped edge is read modulo 128 pixels and rounded to a pixel bound.
Coverage register      S1     0      Each slot decodes its bounds into a 64-bit mask. The masks are ORed over the slots, and the shot side marks pixels covered by two or more slots.
Window entry           S2     1      Gap and excess rows are formed and shift into four-row windows.
Window centre          S3     2      Row r moves to the centre of the window, while row r + 2 is loaded into the coverage register.
Eroded register        S4     3      Vertical and horizontal erosion of row r in one cycle. Rows r - 2, r - 1 and r + 1 come from the window and row r + 2 straight from the coverage register. Overflow is spread over the same rows.
Flags register         S5     4      First flagged column, flagged pixel count and flags.
Report register        S6     5      Credit check and summary choice. The register drives ``flag_valid`` and ``flag_data``.
====================== ====== ====== ===========================================================

A report must leave its slice at most 10 cycles after its row is
rasterized, because the write controller ties flags to stripe position.
Latency is counted from the clock edge that loads the row's coverage
register to the edge that raises ``flag_valid`` for its report at the slice
port. The slice takes 5 cycles for every report, whatever the tolerance,
which leaves 5 cycles of margin. Each row carries the cycle count at which
it entered the coverage register, and an assertion in the slice RTL holds
every report to the limit of 10.

Every stage after the row counter carries a valid bit with its row and
advances in every cycle, never waiting for the row counter. Each row also
carries the parity of its tile. The parity selects one of two register
sets, which are loaded at each tile start with the tolerance, the minimum
shot size and the tile number, so the last rows of one tile and the first
rows of the next are never checked with each other's setting.

3.2 Tile start
--------------

The start of tile T is decided in the cycle before its row 0 enters S0. The
decision uses registered state only, because the tile start and row advance
enables reach every slot register. Tile T starts when all of the following
hold in that cycle:

- no row is in S0, or row 63 of the previous tile is in S0,
- on each stream, the first record of T has been taken from the FIFO,
- on each stream, the ``last`` record of T has been taken from the FIFO,
  is taken in that cycle, or else the FIFO head is a record of T that no
  slot can take, in that cycle or the next, and the FIFO itself holds
  FIFO_DEPTH records, none in the port register, or holds the ``last``
  record of T,
- the free report credits minus the reservations (section 3.8) are at
  least 2.

Records are still loaded in that cycle, so a record taken in it becomes
active at row 0 when its ``y_top`` is 0. A record that is still in the FIFO
at row 0 is therefore one that needs more slots than there are, because a
record with ``y_top`` 0 left behind would be dropped at row 0 (design review
finding R19). A slot counts as free in the next cycle when its pending
record becomes active in this one. Once started, the tile advances one
row per cycle for 64 cycles and never stops. At tile start the slice
samples ``cfg_tolerance`` and ``cfg_min_shot`` and the tile numbers of both
streams. A stream's tile number is the ``tile`` field of the tile's first
record on that stream, an empty record included. Reports of the tile carry
the polygon stream's number.

When the next tile is ready, its row 0 enters S0 in the cycle after row 63
of the previous tile, with no gap. When it is not, the window is closed by
rows outside the tile, so rows 62 and 63 are reported on time at the end of
a stripe and during a pause.

3.3 Slots and loading
---------------------

A slot holds one active trapezoid and one pending record. Each stream
enters the slice through a port register and a record FIFO, which together
hold at most FIFO_DEPTH records, so a slice that waits for a free pending
register does not stop the common spine at once. Each stream loads at most
one record per cycle from the head of its FIFO, in every cycle, whether a
tile is running or not. Let r be the row in S0 in that cycle (there is none
between tiles). The record at the head is handled by the first of the
following rules that applies.

- A record of a tile whose row 63 has left S0 is taken and discarded. The
  rows it would have covered already carry overflow (section 3.4).
- A record of a tile that follows the next one to start stays at the head
  until its tile is the next to start.
- An empty record, or one with ``y_end`` at or below ``y_top``, is taken
  and discarded.
- A record of the tile in S0 with ``y_top`` at or below r is late. It is
  taken and dropped, and rows r to ``y_end`` - 1 of the tile carry
  overflow.
- Any other record, which belongs to the tile in S0 or to the next one,
  goes to the lowest slot whose pending register is free and whose active
  trapezoid either ends (``y_end``) at or before the record's ``y_top`` or
  belongs to an earlier tile. A record of the next tile can therefore take
  any slot whose trapezoid belongs to the tile in S0. If no slot
  qualifies, the record stays at the head and is tried again in the next
  cycle.

A pending record becomes active in S0 at row ``y_top`` of its tile, with its
edges taken from the record, and its pending register can take a new record
from the next cycle on. A trapezoid that ends at row r and another that
starts at row r can therefore share one slot.

3.4 Overflow
------------

A row carries raw overflow when it may lack a record or has lost one. Row r
of the tile in S0 carries raw overflow when any of the following holds in
the cycle in which it is in S0:

- on either stream, the tile's ``last`` record has not yet been taken from
  the FIFO, and the FIFO is empty or its head is a record of this tile,
  other than an empty record, with ``y_top`` at or below r,
- a record dropped as late on either stream covers the row,
- the tile numbers of the two streams differ.

The first rule flags a row as soon as it could be missing a record that has
not arrived, so a record that turns up late never leaves earlier rows
reported clean.

Overflow is spread by the tolerance t of the tile. Row r is reported with
overflow when any row from r - t to r + t of the same tile carries raw
overflow. A row without reliable coverage can hide or create an error in
its neighbours through erosion, so those neighbours go to the software
checker as well.

3.5 Compare and erosion
-----------------------

The polygon row is the OR of the masks of all active polygon slots, and the
shot row is the OR of all active shot slots. The compare unit forms two
maps.

=========== ===================================
Map         Pixel set when
=========== ===================================
gap         polygon covered, shot not covered
excess      shot covered, polygon not covered
=========== ===================================

With tolerance t, pixel (r, p) of a map survives erosion when every pixel
of the (2t + 1) x (2t + 1) square centred on it is set in that map. Pixels
outside the tile (rows below 0 or above 63, columns below 0 or above 63)
count as set, so erosion never hides an error only because it touches the
tile edge. A tolerance of 0 keeps the maps as they are.

3.6 Slivers and overlap
-----------------------

A shot is a sliver when a judged dimension is below MIN_SHOT pixels. Its
height ``y_end`` - ``y_top`` is judged unless ``y_top`` is 0 or ``y_end`` is
64. Its width at ``y_top`` is judged as the signed difference ``x_right`` -
``x_left`` in 1/512 pixel against MIN_SHOT x 512, unless ``x_left`` is 0 or
``x_right`` is 64.0. A dimension cut by the tile edge is not judged because
the shot's full size is not in the record. The sliver flag goes on row
``y_top`` of the shot. A shot that is discarded or dropped raises no
sliver, and MIN_SHOT = 0 turns the check off.

A row has overlap when any of its pixels is covered by two or more active
shot slots. Overlap is not eroded and has no polygon counterpart.

3.7 Reports
-----------

A row is reported when gap or excess survives erosion in it, or it has
overlap, sliver or overflow after the rules above. The column is the lowest
column in which gap or excess survives (0 when none does), and the count is
the number of such columns. Reports of one slice leave in row and tile
order.

3.8 Report credit and summaries
-------------------------------

A tile can flag all 64 rows, but the block sends one report per cycle. A
slice never stops inside a tile for report credit. It summarizes the rest
of the tile instead.

The slice counts free credits C and reservations R. C is 16 after reset,
falls by one for each report sent and rises by one for each pulse on
``flag_ready``. R rises by one at each tile start and falls by one when
that tile sends its summary, or when its row 63 leaves the reporter without
one.

An ordinary report is sent only when C - R is at least 1. When a report of
a tile finds C - R = 0, the tile sends a summary report in its place, using
its reserved credit, and sends nothing more. The summary's row is the row of
the report that it replaces, and its count is 64 minus that row. The
summary and the rows it covers go to the software checker. The reservation
keeps one credit for each running tile, so the previous tile can never use
up the credit that the next tile needs for its own summary. With
``flag_ready`` high and no other slice reporting, a credit returns 4 cycles
after its report, so a slice alone reports every row without a summary.

3.9 Tile number check
---------------------

At tile start the slice compares the tile numbers of the two streams. When
they differ it pulses ``tile_error`` for one cycle and marks every row of
the tile with raw overflow. The top counts these pulses in TILE_ERRORS.

4 Top
=====

4.1 Dealing and spine
---------------------

The top's input ports are registered at the west head, and ``poly_ready``
and ``shot_ready`` are driven from flip-flops, gated only by the
synchronized core reset (section 6.2). Each stream keeps its own tile
pointer, counted by ``last`` records since reset, and tags each record with
its target slice. Slice k sits in column k mod 4, counted west to east, in
the lower row for k below 4 and in the upper row otherwise.

Each column has one spine stage per stream. A stage holds a record for one
of its two slices until that slice takes it, and passes other records east.
Every stage has a registered ready (a skid buffer), so no ready path crosses
more than one stage. Because the stream passes the stages in order, a record
that its slice cannot take stops the stream for every slice.

4.2 Report buffers and merge
----------------------------

Each slice writes its reports into its own 16-entry buffer in the top, and
the top returns one credit on the slice's ``flag_ready`` for each entry that
leaves. Column c merges slice c, slice c + 4 and the stream from column
c + 1 by weighted round robin, with the weights below. Under full load each
slice then gets one grant in eight. A requester that has nothing is
skipped.

======== ======================= ===============================
Column   Inputs                  Grants to the east input
======== ======================= ===============================
0        slices 0, 4 and east    6 of 8
1        slices 1, 5 and east    4 of 6
2        slices 2, 6 and east    2 of 4
3        slices 3, 7             no east input
======== ======================= ===============================

While ``flag_ready`` is high, each slice therefore drains at least one
report every eight cycles. Reports of different slices interleave at the
output in an order that is free. With the merge free, a report of slice k
leaves the block 2 + (k mod 4) cycles after it leaves the slice, 7 to 10
cycles after its row is rasterized. Reports of other slices ahead of it
delay it, so the write controller places a report by its tile and row
fields.

4.3 Configuration
-----------------

The APB block holds CONFIG. A write starts a copy to the core domain by a
request and acknowledge handshake. The core copy is broadcast to all slices
on ``cfg_tolerance`` and ``cfg_min_shot``, and each slice samples it at the
start of each tile. A tile that starts after CONFIG_BUSY has fallen uses the
new value, a tile that started before the write uses the old one, and a
tile that starts in between can use either. When the core leaves reset the
APB block repeats the copy, and the record streams are not ready until it
has arrived, so a core reset alone never leaves the slices on a setting
that APB does not show.

4.4 Counters
------------

The counters live in the core domain and are counted at the top's ports and
from the slices' ``tile_error`` pulses. A counter read is served by a copy
to the APB domain through the same kind of handshake. The counting rules
are those of the Caph-FCV interface document, section 5.

5 Throughput
============

5.1 Promise
-----------

Full rate is 512 pixels per cycle. With tiles of 8 records on average it is
also one record per cycle on each stream, and with fewer the streams carry
the average divided by 8. Full rate holds for any sequence of tiles that
meets all of the following:

- on each stream, the tiles average at most 8 records,
- on each stream, tiles n and n + 8, which go to the same slice, have at
  most SLOTS + FIFO_DEPTH = 16 records together,
- ``flag_ready`` is high,
- no slice sends more than 8 reports in any 64 consecutive cycles.

The figures follow from the tile time. A slice checks a tile in 64 cycles,
so eight slices finish a tile every 8 cycles, which is 4,096 / 8 = 512
pixels per cycle. At one record per cycle, a stream then carries 8 records
per tile on average.

A slice receives the records of its next tile while it still rasterizes the
current one. The current tile's records keep their pending registers until
their rows start, so the pending registers and the FIFO with its port
register hold the two tiles together, 16 records in all. A record beyond
that waits in the column's spine stage and stops the stream for every slice
until a pending register frees.

The merge gives each slice one report in eight cycles, which is 8 reports
in the 64 cycles of a tile. Reports within that share never hold a tile
start, because the slice then has at most about 10 reports outstanding and
at least 6 free credits, against the 3 that a tile start needs while the
previous tile still holds its reservation. Denser reports never stop a tile
either, as they end in a summary. A tile flagged on every row while the
other slices report too sends its summary within its first rows and has
its credits back by the next tile start, so it runs at full rate too. Only
reports crowded into the later rows of a tile can delay the next tile
start until enough credits are
free.

Rows that need more than SLOTS slots at once do not slow the block. The
records that find no slot are dropped and their rows carry overflow.

5.2 Throughput figures
----------------------

The testbench measures throughput over a steady window that starts after
every slice has started its first tile, spans a whole number of 64-cycle
tile periods and ends before the first slice runs out of tiles. The figures
are defined below.

======================== =========================================================== =======
Figure                   Definition                                                  Target
======================== =========================================================== =======
``pixels_per_cycle``     4,096 x tiles dealt in the window / cycles in the window     512
``records_per_cycle``    the lower of the two streams' accepted records / cycles      1.0
======================== =========================================================== =======

A tile is dealt when its ``last`` record is accepted on the polygon stream.
Records are accepted when valid and ready are both high at the port.

5.3 Power virus
---------------

The power virus is a testbench run that fills every slot of every slice with
a one-pixel-wide shot and keeps every mask changing. Every tile carries
SLOTS records on each stream, all full height, in order of j from 0 to
SLOTS - 1, with ``last`` on the final one. Tile n carries tile number n on
both streams. The records of tile n are listed below, in 1/512 pixel.

============ ============== ======================= ==================== ==========
Record j     Tile n         ``x_left``              ``x_right``          Both slopes
============ ============== ======================= ==================== ==========
Shot         even           1,024 j                 1,024 j + 512        +256
Shot         odd            1,024 j + 16,384        1,024 j + 16,896     -256
Polygon      even           1,024 j + 512           1,024 j + 1,024      +256
Polygon      odd            1,024 j + 16,896        1,024 j + 17,408     -256
============ ============== ======================= ==================== ==========

Every record has ``y_top`` 0, ``y_end`` 64, ``empty`` 0 and ``spare`` 0.
Shot j thus starts at column 2j in even tiles and at column 2j + 32 in odd
tiles, and moves half a pixel per row. It covers one pixel in every row,
its mask changes every second row, and the shots of neighbouring j stay
two columns apart, so no two shots touch. Each polygon record is its shot
moved right by one pixel, so gap and excess lines one pixel wide run
through every row. The pattern stays inside the tile for SLOTS up to 12.
CONFIG holds TOLERANCE = 2, which removes these lines, and MIN_SHOT = 1, so
no shot is a sliver. Both streams offer a record in every cycle and
``flag_ready`` stays high. No row is reported, and every slot is busy in
every row.

A tile of the virus carries 12 records on each stream, and each stream
carries one record per cycle, so the virus runs at the full record rate of
1.0 records per cycle and checks 4,096 / 12 = 341 pixels per cycle. Each
slice receives a tile every 96 cycles and rasterizes in 64 of them. A virus
that fills every slot cannot also run at the full tile rate once SLOTS
exceeds 8, because the streams deliver at most 8 records per tile period on
average (section 5.1). The full-rate figures of section 5.2, 512 pixels per
cycle and 1.0 records per cycle, come from the workload run.

In slice 0, row 0 of a virus tile enters S0 at the fourth clock edge after
the edge at which the block's ports accept the tile's last records. The
testbench takes the first tile of slice 0 at or after the middle of the run
(tile 0180) and prints the 64 cycles from that edge as
``FIGURE virus_rows_start_ns`` and ``FIGURE virus_rows_end_ns``. This is the
power window of section 10.1.

6 Clocks, resets and crossings
==============================

6.1 Clocks
----------

The clocks of both modes are listed below. Clock uncertainty is 30 ps for
setup and 8 ps for hold.

======== ============ ============ ===============================================
Clock    ``func``     ``shift``    Use
======== ============ ============ ===============================================
clk      1.0 ns       10 ns        Core logic, slices, spine, merge, counters
pclk     10 ns        10 ns        APB block, asynchronous to ``clk`` in ``func``
======== ============ ============ ===============================================

Each slot register bank sits behind a clock gate that is enabled while the
slot is busy or loading. Clock gates and synchronizers are instantiated
only through their wrappers.

6.2 Resets
----------

Each reset is asserted asynchronously at its pin and released through a
two-stage synchronizer in its own domain. The synchronized core reset then
passes a two-stage reset pipeline, which is also asserted asynchronously
and released synchronously. The pipeline drives the reset of the head, the
spine, the report buffers and merges, the counters and the core copy of
CONFIG, and each slice registers it once more at its ``rst_n`` port. All of
this logic is reset synchronously. Only the six flip-flops of the two
synchronizers and the reset pipeline have asynchronous resets, because
ASAP7 scan flip-flops have none. In ``test_mode`` the synchronizers are
bypassed so that scan controls the reset.

While a domain is in reset, no port of it accepts a transfer. The top gates
``poly_ready``, ``shot_ready`` and ``flag_valid`` with the synchronized core
reset, and ``pready`` with the synchronized APB reset, so each falls as soon
as the reset is asserted. The effect of each reset is listed below.

==================== ===================================================================
Reset                Effect
==================== ===================================================================
``rst_n`` alone      Slices, spine, report buffers, merge and counters are cleared, and tiles in flight are lost without reports. Dealing restarts at slice 0. ``poly_ready``, ``shot_ready`` and ``flag_valid`` stay low until the core has received the current CONFIG. The APB block keeps CONFIG and repeats the copy, and answers counter reads with PSLVERR while the core is in reset.
``presetn`` alone    CONFIG returns to 0 and an APB access in progress is abandoned. The core keeps running on its copy until the APB block has copied the new value, and tiles that start after that use it. The counters keep counting.
Both together        As ``rst_n`` alone, with CONFIG at 0.
==================== ===================================================================

Because the assertion reaches the end of the reset pipeline at once, the
core logic is cleared within two ``clk`` edges and is held in reset for
several edges after ``rst_n`` rises, whatever the length of the pulse. The
core reset acts at the ``clk`` edges listed below.

=============================================== ==============================================================
Logic                                           In reset
=============================================== ==============================================================
``poly_ready``, ``shot_ready``, ``flag_valid``  Low from the fall of ``rst_n`` to the second edge after it rises, then held low until the core has received CONFIG
Top flip-flops                                  Cleared from the first edge after ``rst_n`` falls to the fourth edge after it rises
Slice flip-flops                                Cleared from the second edge after ``rst_n`` falls to the fifth edge after it rises
Core reset state sent to the APB block          Low from the first edge after ``rst_n`` falls to the fifth edge after it rises
=============================================== ==============================================================

The length of ``rst_n`` is set by the APB block, which must see the core
reset to abandon a counter read and to repeat the CONFIG copy. It sees the
core reset state through a two-stage ``pclk`` synchronizer. That state is
low for the length of the reset plus at least 3 ns, and a level that stays
low for longer than one ``pclk`` period is always taken by the
synchronizer. At the first ``pclk`` edge that sees it, the APB block drops
its requests, ends a waiting counter read with PSLVERR and marks CONFIG for
a new copy. A pulse shorter than one ``pclk`` period can clear the core
without the APB block seeing it, and the record streams then never become
ready. ``rst_n`` must be held low for at least four ``pclk`` periods (40 ns),
which is also more than 16 ``clk`` periods, to leave three periods of margin
over that limit.

``presetn`` drops ``pready`` at once. The APB block is cleared from the
first ``pclk`` edge after ``presetn`` falls to the second edge after it
rises, and the core drops its acknowledges on its own when it sees the
requests fall. ``presetn`` must be held low for at least four ``pclk``
periods, with the same margin.

The handshakes need no more time in reset than this. After a core reset
the core takes a request only once it has seen that request low, and the
APB block starts a new request only once its acknowledge synchronizer
shows low, so neither side takes a value from before the reset.

6.3 Crossings
-------------

The only crossings are between ``pclk`` and ``clk``, inside the APB block.
They are listed below.

===================== =============== ===================================================
Crossing              Direction       Content
===================== =============== ===================================================
CONFIG copy           pclk to clk     Request with the 8 bits of CONFIG held stable, and its acknowledge
Counter read          pclk to clk     Request with the counter's offset held stable, and an acknowledge with the 32-bit copy held stable
Core reset state      clk to pclk     Synchronized level
APB reset state       pclk to clk     Seen as the fall of the requests
===================== =============== ===================================================

Requests and acknowledges pass through two-stage synchronizers, and the data
they qualify is held stable while the request is up. Each handshake recovers
from a reset of either side in any cycle of a transfer, without a lock-up
and without taking a stale value. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``.

7 Test
======

The design is full scan. Flip-flops are swapped for SDFH cells and stitched
by location by a project script on the placed database, because
``scan_replace`` does not work on ASAP7. Each slice has four chains. Once
the slice's clock tree is built, each of its chains is walked again one
tree leaf at a time, the leaves of one clock gate together, so that most
links join two flip-flops on one leaf and need no hold buffer. Such a link
is repaired to a hold margin of 11 ps, the slice's floor of 6 ps at
sign-off plus the 5 ps by which extraction moved links inside one leaf in
slice-r5 (at most 4.1 ps). Every other endpoint keeps 15 ps. The top
chains them as in the Caph-FCV interface document, section 7, with chains 0
to 7 through the slices and chains 8 and 9 for the top's own ``clk`` and
``pclk`` flip-flops, so no chain mixes clocks.

The clock gate of each slot register bank is an ICG whose test enable is
driven by ``scan_en`` or ``test_mode``, so every flip-flop shifts. In
``shift`` mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at
10 ns.

The chain lengths are estimated from the synthesis counts of section 8. A
slice has about 6,150 flip-flops, so each slice chain holds about 1,540 and
chains 0 to 7 about 6,150 each. The top's own logic has 7,977 flip-flops, of which
about 70 are clocked by ``pclk`` and six are the reset flip-flops with
asynchronous resets, which stay outside the chains. Chain 8 then holds about
7,900 flip-flops, and shift takes about 7,900 cycles, or 79 us.

8 Sizing
========

8.1 Slice
---------

The slots set the size. The slice was synthesized by the flow (ASAP7, LVT
first, the ABC speed script) for four values of SLOTS, and the counts of
these slot-count synthesis runs are listed below.

====== ========== =========== ==============
SLOTS  Cells      Flip-flops  Cell area
====== ========== =========== ==============
6      15,610     4,085       2,305 um2
8      18,453     4,760       2,728 um2
10     21,146     5,461       3,144 um2
12     24,394     6,149       3,601 um2
====== ========== =========== ==============

SLOTS = 12 brings the slice nearest the planned 26,000 cells and is the
largest value that the architecture accepts, so it is the slice default.
Between 6 and 12 slots each slot adds about 730 cells and 172 flip-flops.
A polygon slot holds 166 flip-flops: 78 for the pending record, 39 for the
end row and slopes of the active trapezoid, 32 for the edges, 14 for the
pixel bounds and 3 for its state. A shot slot holds 12 more for the sliver
dimensions of its pending record. The count at SLOTS = 12 splits as below.

=================================================== =========== ==============
Unit                                                Flip-flops  Cells
=================================================== =========== ==============
Slots, 2 x 12                                       4,128       about 17,600
Port registers, FIFOs, compare, reporter, control   2,021       about 6,800
Slice total                                         6,149       24,394
=================================================== =========== ==============

The slice floorplan generator sizes the die from the slice flow's own
synthesis at SLOTS = 12, whose cell area is 2.3% above the slot-count run's.
It counts every flip-flop at the area of the scan cell that replaces it and
makes the core a 1:2 rectangle at 58% starting utilization on whole row
pairs. Its figures for run slice-r2 are listed below.

=================================================== ========================
Item                                                Value
=================================================== ========================
Cells                                               25,445
Flip-flops                                          6,136
Synthesized cell area                               3,683.8 um2
Cell area with scan flip-flops                      4,131.1 um2
Core                                                120.096 um x 59.940 um
Starting utilization                                57.4%
Die, with a margin of 0.54 um                       121.176 um x 61.020 um
=================================================== ========================

The slice ports are listed by group below. With ``tile_error`` they come to
259, all on the north edge.

============================================== ==========
Group                                          Ports
============================================== ==========
``poly_valid``, ``poly_data``, ``poly_ready``  98
``shot_valid``, ``shot_data``, ``shot_ready``  98
``flag_valid``, ``flag_data``, ``flag_ready``  42
``tile_error``                                 1
``cfg_tolerance``, ``cfg_min_shot``            8
``clk``, ``rst_n``                             2
``scan_en``, ``test_mode``                     2
``scan_in``, ``scan_out``                      8
Total                                          259
============================================== ==========

8.2 Top
-------

The top's own logic is far above the plan's 14,000 cells. The flow's
synthesis with the delay settings of the slice gives 22,976 cells (top
placement run top-p3), and a first trial synthesis with default settings
gave 15,739 cells and 7,977 flip-flops. The report buffers alone hold 5,120
flip-flops, with a clock gate for each entry and the read multiplexers. The
planned split by unit is kept below as an estimate, because both syntheses
were flattened.

=================================================== =========== ==========
Unit                                                Flip-flops  Cells
=================================================== =========== ==========
Report buffers, 8 x 16 x 40 bits                    5,120       10,000
Spine stages, 2 streams x 4 columns, skid buffered  1,600       3,200
Report merge, 4 columns                             340         1,000
Head input and output registers                     240         400
APB block, counters, crossings, reset pipeline      500         2,000
Top total, estimate                                 7,800       16,600
Top total, trial synthesis                          7,977       15,739
Top total, flow synthesis (top-p3)                  not counted 22,976
=================================================== =========== ==========

8.3 Placed size
---------------

The plan estimated 26,000 cells for each slice and 14,000 for the top's own
logic, about 222,000 placed instances for the block. The measured sizes
are listed below. Placed counts leave out taps, end caps, fill and decap,
as the sign-off count does.

=========================================== ========= ========= ==========
Item                                        Estimate  Measured  Run
=========================================== ========= ========= ==========
Slice, synthesized cells                    26,000    25,445    slice-r9
Slice, placed cells of the final layout     26,000    27,304    slice-r9
Top's own logic, synthesized cells          14,000    22,968    top-r11
Top's own logic, placed cells               14,000    27,949    top-r11
Block, placed instances                     222,000   246,381   top-r11
=========================================== ========= ========= ==========

These are the layouts of release 1.3, 11.0% above the estimate, with
360 spare cells a slice and 620 in the top (section 15; runs/release13.rst,
section 10). Release 1.2 had 27,014 placed cells a slice and 27,208 in
the top, 243,320 for the block (runs/area_recovery.rst, section 10), and
release 1.1 had 30,195 and 27,398, 268,958 for the block. The growth of
release 1.1 is described below.

In release 1.1 the block was 21% above the estimate. The estimate counted synthesized
cells, and the slice's synthesis is 2% below it. The slice grows after
synthesis, by cells that the estimate left out. The final layout of
slice-r2 holds 3,850 hold buffers, 1,038 clock tree cells (buffers, delay buffers
and dummy loads), 248 port buffers and 708 repair and scan output buffers,
while 999 synthesized cells (buffers and a tie cell) were removed, so it
has 4,845 cells more than its synthesis. Three quarters of the hold
buffers sit on scan links, which the flow repairs at the core clock. The
top's own logic was already above the estimate at synthesis (section
8.2), and 1,784 of its placed cells in top-r7 are hold buffers (1,633 in
top-r4, 3,153 in top-r2); the top's repair to the slice pins' slew budget added about
1,000 buffers (integration notes, section 2). Both levels keep
the function of the RTL, and no logic was added or removed to reach the
estimate.

9 Floorplan
===========

9.1 Slice
---------

The slice is a 1:2 rectangle with a die of 121.176 um x 61.020 um, sized
from its synthesized cell area at 58% starting utilization (section 8.1),
with signals on M1 to M6. All 259 signal pins sit on its north edge on M5,
spread evenly over the M5 tracks that the supply straps leave free, about
0.45 um or nine tracks apart. The pin order is generated from the slice's
port list by the slice floorplan generator, which writes one port bit per
line from west to east, and the layout places the pins in exactly that
order. Reports leave westward, so the report pins come first. Clock,
reset, configuration and scan pins lie between the two record buses, near
the middle of the edge, which keeps the clock root central. The order is
listed below by port. Within a bus, bit 0 is the westmost.

========== ==================================
Pins       Port
========== ==================================
1          ``flag_ready``
2          ``flag_valid``
3 to 42    ``flag_data[0]`` to ``flag_data[39]``
43         ``tile_error``
44         ``poly_valid``
45         ``poly_ready``
46 to 141  ``poly_data[0]`` to ``poly_data[95]``
142        ``rst_n``
143, 144   ``cfg_tolerance[0]``, ``cfg_tolerance[1]``
145 to 150 ``cfg_min_shot[0]`` to ``cfg_min_shot[5]``
151        ``clk``
152        ``scan_en``
153        ``test_mode``
154 to 157 ``scan_in[0]`` to ``scan_in[3]``
158 to 161 ``scan_out[0]`` to ``scan_out[3]``
162        ``shot_valid``
163        ``shot_ready``
164 to 259 ``shot_data[0]`` to ``shot_data[95]``
========== ==================================

The port registers and the reporter lie along the pin edge. The polygon and
shot slot arrays lie in two bands whose pixel columns line up with the
compare and erosion logic between them.

9.2 Top
-------

The top holds two rows of four slices on either side of a horizontal spine.
The lower row holds slices 0 to 3, placed R0, and the upper row slices 4 to
7, placed MX, so both pin edges face the spine with the same west to east
bit order. Channels between slices are at most 10 um wide. The spine holds
the record stages, report buffers and merge of each column, directly over
the pins of its two slices. The head at the west end holds the top's port
registers, the APB block, the counters and the final merge, and every top
signal pin is on the west edge. The top routes signals up to M7.

The spine carries about 250 signals along its length, which fit in about
14 um of M4 and M6 at half of their tracks. Each column's share of the
spine logic is about 800 um2, or about 12 um of height at 60% utilization
over a column. The spine is therefore estimated at about 15 um high, and
the block at about 2 x 60 + 15 = 135 um high and, with the head, about
510 um wide. The top floorplan generator sets the exact figures from the
slice abstract and the top's own synthesized area. As built, the top's die
is 517.968 um x 150.930 um (78,177 um2, within the outline of 518.0 um x
150.9 um), from the DEF of run top-r3. The spine is taller than the
estimate because the generator sizes it at 33% utilization of each column's
synthesized logic (flow/fcv_top/floorplan.py), which leaves room for the
clock, hold and repair buffers.

10 Power grid and IR
====================

Each slice has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top runs M7 straps over the whole block, which connect to the
slices' M6 straps and to its own cells, and M8 and M9 straps above.

The requirements bring power in on M8 and M9 from bumps at 50 um pitch
over the whole block. The pitch is the centre-to-centre pitch of the bump
array, whatever rail a bump carries, so the bumps sit on one square array
at 50 um, and the rails alternate along both axes: the four nearest bumps
of each one carry the other rail, at 50 um, and its nearest bumps of the
same rail lie 70.7 um away. The array is centred on the die with as many
sites as keep each 16 um pad inside the core margin, 10 columns by 3 rows
on the 517.968 um x 150.930 um die, so 15 bumps a rail, VDD in the lower
left corner. The M8 and M9 straps step by a ninth of the pitch, 5.556 um,
VDD and VSS alternating, and every bump centre lies a quarter of that step
(1.389 um) from a VDD strap and from a VSS strap, so each pad lands on
three straps of its own rail whichever rail it carries. The top floorplan
generator sets the array and the strap phase, and the flow's supply pins
and the sign-off IR analysis's feed points follow from them. The analysis
is fed at the strap pieces under the pads, never over all top straps.

Static drop scales with current, and the drops of the two levels add. The
limit is split between them as below.

==================================================== ========
Item                                                 Drop
==================================================== ========
Limit per rail at 1.25 x power-virus power           3.0%
Same limit at power-virus power, 3.0% / 1.25         2.4%
Share of the slice, from its supply pins             0.5%
Share of the top, from the bumps to the slice pins   1.9%
==================================================== ========

The first estimate is 150 to 250 mW for the block at the typical corner,
nearly all of it over the slices, which gives 3.2 to 5.4 W/mm2 there. On
this kit, a mesh to M9 with 16 um pads and each rail's bumps 50 um apart
drops 1.3% in the top and 0.2% in the block at 1.6 W/mm2. Scaled to
5.4 W/mm2 that is 4.4% and 0.7%, so the top grid must be about 2.3 times
as strong as that mesh and the slice grid about 1.4 times. The M7 to M9
straps and their via arrays are sized for 5.4 W/mm2 over the slices. The
array of the requirements gives each rail one bump per 5,000 um2, twice
the area of that mesh's, so its share of the top's drop comes out larger
than that estimate; the sign-off figures of section 10.2 decide. The top's drop is analysed at
floorplan on the bump sources with the first virus power, and the split
stands until those figures show that another is needed. Hot spots are then
cleared in the grid and the clock tree.

10.1 Virus power window
-----------------------

In the virus run each slice rasterizes in 64 of every 96 cycles, and its
slots wait for the records of the next tile in the other 32 (section 5.3).
The run also spends about 260 cycles on reset and configuration before the
first tile and about 1,000 cycles on drain and counter reads after the
last. The slice is therefore signed off on its power over the 64 rows of one
tile, in which every slot of both rasterizers is busy. Its sign-off
configuration takes this window from the two figures that the testbench
prints (section 5.3).

Both windows are compared below on slice-r2's final layout, by sign-off
power and IR runs of their own (slice-r2-pa over the whole run, slice-r2-pw
over the window).

=================================== ===================== ========= ========= =========
Window of the virus run             Time (ns)             Power     VDD drop  VSS drop
=================================== ===================== ========= ========= =========
Whole run (slice-r2-pa)             0 to 4,358.7          5.957 mW  0.249%    0.270%
Rows of tile 0180 (slice-r2-pw)     1,811.5 to 1,875.5    7.734 mW  0.254%    0.276%
=================================== ===================== ========= ========= =========

The drop rises far less than the power, because the worst pin of both rails
lies at the clock root buffer, which switches in every cycle of both
windows.

The top is signed off over the whole virus run. Each slice instance counts
in the top's analysis with the power of the slice's own sign-off run, so
the top takes all eight slices at the window's figure. Only five or six
slices rasterize at any time, because a tile reaches a slice every 12
cycles and occupies it for 64, so this is an upper bound for the slices'
share of the top's current.

10.2 Hot spots
--------------

A hot spot is a group of bins of a rail's IR map whose worst drop is above
75% of the worst drop of that rail at that level. The bins are the map's
squares, 1/150 of the die width (0.81 um in the slice and 3.45 um in the
top), each holding the worst drop of the supply pins inside it. Bins that
touch at an edge or a corner belong to one hot spot. After a change, hot
spots are counted above the threshold of the map before it, so a hot spot
is cleared when none of its bins is left above that drop. The IR map
script lists the hot spots of each rail in a report next to the maps, with
their bins, place and worst drop.

The hot spots before the hot-spot work are summarised below. The slice's
come from the sign-off of slice-r2 over the whole run. The top's come from
the sign-off's power and IR analysis fed at the bumps of the array above,
on release 1.4's final top (top-r12) with its grid built again as it was
before the hot-spot work, with M7 at two straps a mesh pitch (run
bump-ir1).

========= ===== ========= ========= ===== ===================================================
Level     Rail  Worst     Threshold Spots Places
========= ===== ========= ========= ===== ===================================================
fcv_slice VDD   1.745 mV  1.309 mV  9     Clock root buffer near (42, 26) um, leaf buffers and port registers along the north edge
fcv_slice VSS   1.889 mV  1.417 mV  1     Clock root buffer near (42, 26) um
fcv_top   VDD   4.515 mV  3.386 mV  6     Current feed points of slices 4, 0, 5, 1, 7 and 3
fcv_top   VSS   4.098 mV  3.073 mV  6     Current feed points of slices 2, 3, 6, 7, 1 and 5
========= ===== ========= ========= ===== ===================================================

The top's analysis feeds each slice's current into the top grid at one
node of the slice's M6 supply pins, near the slice's centre. The feed point
hot spots therefore measure the via arrays around that node, not the
grid from which the slice draws its current over its whole area, which
the slice's own analysis covers.

The slice grid answers its north-edge hot spots with M5 straps at 2.7 um a
net. Neither grid change addresses the hot spot at the slice's clock root
buffer. The top grid answers its own with M7 straps at 1.389 um a net, a
quarter of the bump mesh pitch. This halves the run of each M1 and M2 rail
to its next stack, doubles the stacks and the V6 arrays into the slices,
and places a strap of each net within 2 um of the head's west edge. The
grid change was chosen on release 1.3's bump lattice, with each rail's
bumps 50 um apart and the rails 35.4 um apart. The top's drop before and
after it is given below, from the static analysis of the top grid on that
lattice's bump sources (make top-ir) on the global route database of
top-r2, with top-r2's virus power for the top's own cells and 5.957 mW
for each slice (runs top-ir1 and top-ir2).

====================================== ============ ============
Place                                  top-ir1      top-ir2
====================================== ============ ============
Worst drop, VDD                        3.262 mV     1.846 mV
Worst drop, VSS                        4.462 mV     2.566 mV
West edge of the head, VSS             4.462 mV     2.566 mV
Spine, VDD                             1.636 mV     1.151 mV
Spine, VSS (leaf buffer near (78, 67)) 2.287 mV     1.738 mV
Head, VSS (leaf buffer near (12, 60))  2.460 mV     1.715 mV
Slice feed points, VDD                 2.255 mV     1.846 mV
====================================== ============ ============

make top-ir reads higher drops than the sign-off analysis at the same
places, so the table compares the two grids and not the limit. Global
routing of top-r2's clock tree stage kept zero overflow with the new grid.

The maps after the hot-spot work are those of the layouts of record,
slice-r11 and top-r13, which carry both new grids and the designed
register tree and whose top is fed at the array above, at the slice's
tile-row power (7.516 mW a slice, 64.12 mW for the block). They are
summarised below, counted above the thresholds of the maps before.

========= ===== ========= ===== ==================================================
Level     Rail  Worst     Spots Places
========= ===== ========= ===== ==================================================
fcv_slice VDD   1.119 mV  0     none
fcv_slice VSS   1.011 mV  0     none
fcv_top   VDD   3.312 mV  0     none; worst at the feed point of slice 5
fcv_top   VSS   3.227 mV  1     Current feed point of slice 2
========= ===== ========= ===== ==================================================

Every hot spot of the slice and of the top's VDD map is cleared, and five
of the six of the top's VSS map. The one left, at the feed point of
slice 2, measures the via arrays around the one node at which the top's
analysis feeds that slice's current.

10.3 Drop of the block
----------------------

Static drop scales with current, and the drops of the two levels add. For
each rail, the worst drop of the slice and the worst drop of the top are
added, multiplied by 1.25 and held to 3% of the supply. The IR map script
checks this sum. With the layouts of record (slice-r11 and top-r13), VDD
reaches (1.119 + 3.312) x 1.25 = 5.54 mV and VSS (1.011 + 3.227) x 1.25 =
5.30 mV, which are 0.791% and 0.757% of 0.70 V.

11 Timing budgets
=================

The top's I/O budgets count from the mean clock arrival at the top's port
registers. Every slice port is a register, and the slice's budgets count
from the mean arrival at the slice's registers. The budgets are listed
below, as maximum delays outside the level. The minimum delay is 0, except
at the slice's inputs, whose minimum input delays are its hold budget.

============ ============================================ ============ ============
Level        Ports                                        ``func``     ``shift``
============ ============================================ ============ ============
Top          ``poly_*``, ``shot_*``, in and out            450 ps       4 ns
Top          ``flag_*``, in and out                        500 ps       4 ns
Top          APB, in and out of the ``pclk`` domain        4 ns         4 ns
Slice        every port, in and out                        600 ps       4 ns
============ ============================================ ============ ============

The top's ports are driven by a BUFx4 cell and loaded with 10 fF. The slice
budget gives 600 ps of the period to the top side in each direction, which
leaves 400 ps for the slice's own port paths. The top side gets the larger
share because each spine stage drives the pins of two slices and the merge
sits behind each report pin.

The two budgets add up to one period only when the top's clock tree reaches
each slice ``clk`` pin early by the slice's own insertion delay, so that
slice and spine registers are clocked together. The top's tree is built to
that target from the slice's early views (section 14.2), at each corner,
and the ECO stage sets it again on the routed slice's views. The slice's
minimum input delays are what the top guarantees at the slice pins at FF,
a spine register's clock-to-output and wire against the slice's mean
register arrival, less 10 ps: 10 ps on the record, configuration, scan and
reset inputs and -15 ps on ``flag_ready`` (integration notes, section 2).
Flat timing of both modes at SS and FF confirms the split on every build.

The slices' clock is set once more by the ECO stage on the routed and
extracted top, in each of its two rounds. Each slice's register mean must
lie within 11 ps of the top's register mean at SS and at FF in flat
timing, which leaves 4 ps against the 15 ps bound that flat timing holds
(design review R9). A
column whose slices lie more than 3 ps off at either corner takes the
option that brings its worse corner nearest the top's mean. The options
are a new master for the last cell that drives the column's two slices
(the slice buffer, or the last buffer of an earlier round), or a chain of
up to three BUFx2 cells and one driver inserted after that cell. The
choice is made on both corners at once, because a step does not move
them in a fixed ratio. A threshold swap moves SS about three times as far
as FF, and an added SLVT driver moves FF about 0.8 as far as SS.

A step also changes the slew at the slice ``clk`` pins, which the slice's
view does not model, and the slice's own register mean lies a few
picoseconds after the midpoint of the view's clock-tree path. The view
session of every slice build measures that offset at 0 to 60 ps of slew
at ``clk`` and writes it beside the view (``fcv_slice_slow.offset`` and
``fcv_slice_fast.offset``). For release 1.2's slice it was -1.1 ps at SS
and -0.6 ps at FF with a sharp edge, and it grows by about 0.29 ps per ps
of slew at SS and by 0.24 falling to 0.15 at FF. The balance and the ECO's
reports read it at each pin's slew. Drivers weaker than BUFx6f are not
used, so the pin slew stays under 50 ps at SS.

The steps below were measured by STA on the routed top of release 1.2
(top-r10) before its ECO, with its extracted parasitics, at the slices of
column 2. The four columns agree within 1.3 ps. Inserted cells are timed
on wires estimated on M6, and their steps count from the column's wires
estimated in the same way. Each BUFx2 ahead of an inserted driver adds
about 18 ps at SS and 11 ps at FF.

=========================== ======== ======== ========== ========== ========
Step                         Pin SS   Pin FF   Slew SS    Slice SS   Slice FF
=========================== ======== ======== ========== ========== ========
BUFx16f SLVT in place         -5.2     -1.8     19.2       -7.1       -2.3
BUFx12 SLVT in place          -4.3     -1.2     23.1       -5.0       -1.3
BUFx12f LVT in place          -2.9     -1.9     22.8       -3.7       -2.2
BUFx24 SLVT in place          -1.7     +1.0     19.3       -3.5       +0.7
BUFx16f LVT in place          -1.7     -0.8     20.8       -3.1       -1.3
BUFx12 LVT (as built)          0.0      0.0     25.6        0.0        0.0
BUFx24 LVT in place           +2.0     +1.9     20.1       +0.4       +1.5
BUFx6f LVT in place           -1.6     -2.1     35.3       +1.2       -1.3
BUFx8 LVT in place            +2.0     +0.7     31.9       +3.8       +1.3
BUFx10 RVT in place           +6.4     +1.4     32.2       +8.2       +1.8
BUFx12 RVT in place           +7.8     +2.5     30.4       +9.2       +2.8
BUFx6f RVT in place           +5.9     +0.2     42.8      +10.8       +1.4
BUFx8 RVT in place           +10.7     +3.5     38.2      +14.4       +4.5
BUFx16f SLVT added           +13.7    +10.0     22.2      +11.9       +9.7
BUFx12f LVT added            +16.2     +9.8     26.4      +15.6       +9.8
BUFx24 SLVT added            +17.3    +13.1     22.2      +15.5      +13.0
BUFx16f LVT added            +17.2    +11.0     24.2      +16.0      +10.8
BUFx12 SLVT added            +18.1    +12.4     26.4      +17.5      +12.5
BUFx24 LVT added             +21.0    +13.9     23.3      +19.5      +13.8
BUFx12 LVT added             +22.6    +13.7     29.2      +22.8      +13.9
BUFx6f LVT added             +21.5    +11.6     40.2      +24.9      +12.7
BUFx8 LVT added              +25.9    +15.1     36.1      +28.1      +15.9
BUFx10 RVT added             +29.2    +15.2     36.5      +31.6      +15.8
BUFx12 RVT added             +30.7    +16.3     34.4      +32.4      +16.8
BUFx6f RVT added             +29.4    +14.1     48.6      +35.3      +15.6
BUFx8 RVT added              +35.0    +18.1     43.1      +39.3      +19.3
=========================== ======== ======== ========== ========== ========

All figures are in ps. Pin SS and Pin FF give the step of the slice ``clk``
pin arrival, Slew SS the pin slew with the step in place, and Slice SS and
Slice FF the step of the slices' register mean that the balance judges
(pin arrival and first buffer together).

The known long paths are the edge step with its load multiplexer, the mask
decode into the OR and the covered-twice detect, the first-flag encoder and
count, and the row advance enable. The first three are split by the
pipeline of section 3.1, and the last is registered one cycle ahead.
Synthesis is set for delay, with LVT first and SLVT kept under 35% of cells.

12 Verification
===============

A Python reference model gives every report of every tile and every counter
from the two record streams and the configuration of each tile, following
sections 2 and 3 bit for bit. It simulates each slice with records always on
hand and with ample report credit, and marks the rows whose result can
depend on when records arrive. The self-checking top-level testbench is
written from this specification by an engineer other than the RTL's author
and checks the block against the model. Its runs are listed below. All runs
together stay under 40 seconds.

============ ==========================================================================
Run          Covers
============ ==========================================================================
workload     8 records per tile on each stream, flag_ready high, throughput figures, activity for power
virus        The power virus of section 5.3 at the full record rate, with no report
overflow     Rows beyond SLOTS, late and dropped records, overflow spread, stacked and full-height tiles at full rate
tolerance    Tolerance 0, 1 and 2 at each tile edge, edges stepping to 0 and 64, CONFIG written in traffic
slivers      Shots cut at each tile edge, slivers by height and by width, a right edge past 64.0, overlap
stalls       Random stalls on both record streams and on flag_ready, twin streams that must be taken in the same cycles while the spine stops
apb          Every register, PSLVERR cases and the ACCESS_ERROR flag they set, wait states of counter reads, a CONFIG write during a copy, test mode in core reset
resets       Each reset alone and together, in traffic, at its minimum length and in every cycle of a crossing and of an erroring access
mismatch     Tile numbers that differ, empty tiles on either or both streams
dense        Every row flagged, with flag_ready high and stalled, summaries
uneven       Tiles of 16, 4 and 4 records in turn: tiles n and n + 8 hold up to 20 together, beyond the promise of section 5.1, at full rate
pause        Streams that stop after one tile, and a pause between tiles
============ ==========================================================================

Every run checks that every row is either reported as the model says or
covered by a summary. The latency limit of section 3.1 is held by an
assertion in the slice RTL on every report of every run.

13 RTL freeze
=============

The RTL is frozen at commit 37916a8, the last change to any file under
``rtl/``. The slice's sign-off, the top's clock tree and the own checks
run so far found no fault that needed an RTL change. From the
freeze on, coverage is part of the landing checks, and any RTL change needs
a reason from a report, a review or a failing test, recorded in the run
records.

Release 1.4 is the first functional change after the freeze. It changes
``rtl/fcv_apb.sv`` and ``rtl/fcv_top.sv`` to add STATUS.ACCESS_ERROR
behind the parameter of section 16.2, for the reason given in section 16.1,
and its record is Access error flag in metal, release 1.4.

14 Build
========

14.1 Schedule
-------------

``make signoff`` builds both levels from a clean checkout and runs the
sign-off command and the own checks. The top is placed, its tree built and
routed on views of the slice's global route while the slice itself is
routed, so the two longest stages of the build, the two detailed routes,
run side by side. Each step's thread count is pinned, so that the steps
that run together fill the machine's 15 cores and repeat exactly. The
steps are listed below (``flow/scripts/signoff_build.sh``). The top's
sign-off reads the slice's own run (its ``levels``, ``power`` and ``ir``
checks), so it also waits for that run to end.

=================== ========================================= ======== ===================================
Step                Starts after                              Threads  Work
=================== ========================================= ======== ===================================
slice-grt           (first)                                   14       Slice synthesis to global route
slice-final         slice-grt                                 7        Slice detailed route and finish
top-early-route     slice-grt                                 7        Top synthesis to detailed route
signoff-slice       slice-final                               6 jobs   Slice record and release runs
top-signoff-build   slice-final, top-early-route              8        Top ECO and finish
top-sources-check   top-signoff-build                         1        Bump feed points
signoff-top         top-signoff-build, signoff-slice ended    10 jobs  Top record and release runs
own-checks-layout   top-signoff-build                         4        Floorplan, scan, reset, flat timing
own-checks-ir       signoff-slice and signoff-top ended       2        IR maps and the combined drop
=================== ========================================= ======== ===================================

The script writes each step's start, end, wall time and processor time to
``build/signoff_timeline.txt``, and ``flow/scripts/build_timeline.py``
gives the same for every flow stage of both levels from their logs.
Release 1.3's build (slice-r9 and top-r11, run alone on the machine) took
2 h 52 min: the two detailed routes ran side by side from 0:15 (the top's
ended at 1:25, the slice's at 1:29), the top's ECO stage and finish on
the final views from 1:29 to 2:12, and the top's sign-off from 2:12 to
2:52 (runs/release13.rst, section 10).

14.2 Slice views of the top's stages
------------------------------------

The slice's abstract LEF has its obstructions widened to the slice's die
on every layer that they cover (``flow/common/abstract_lef.tcl``), so it
depends only on the die and the pins, which the slice's floorplan fixes.
The LEFs written from the floorplan, the tree and the final layout of
release 1.2's slice are equal. The Liberty views differ by stage, and the
view that each top stage reads is listed below.

=============================================== ============================================
Top stage                                       Slice view
=============================================== ============================================
Synthesis, floorplan, placement, tree, repair   Early: slice global route, estimated wires
Global and detailed route                       Early (LEF only in detailed route)
ECO stage (balance, repair, route, extraction)  Final: routed slice with extracted parasitics
Finish, sign-off, flat timing, hand-off views   Final
=============================================== ============================================

The early views are written from the slice's global route with its
wires estimated on the kit's layer RC scaled by 0.76, the ratio of the
extracted clock wire capacitance and resistance of release 1.2's routed
slice to this estimate (0.83 over all nets). Against that slice's final
views, the scaled early views read the figures below.

=========================================== ========================= =========================
Early view minus final view                 SS                        FF
=========================================== ========================= =========================
Clock insertion, latest register            +4.0 ps                   +5.1 ps
Clock insertion, earliest register          +4.6 ps                   +4.4 ps
Clock to output, mean and range             +2.8 (-14.7 to +12.6) ps  +2.9 (-6.2 to +7.2) ps
Input setup, mean                           -4.2 ps                   -3.3 ps
Input hold, mean                            +4.4 ps                   +3.5 ps
=========================================== ========================= =========================

Unscaled, the clock insertion read 22 ps late at both corners. The ECO
stage balances the slices' clock against the top's registers on the
final views, so the early views' remaining error is left to it.

15 Spare cells
==============

Both levels carry clusters of spare cells, so that a functional change after
release 1.3 can be made in metal only, on the cells and places of the
release database. Every cluster holds the same twenty cells. Their inputs are
tied through the cluster's own tie cells and their outputs are left open. A
fix frees a pin by cutting it from its tie net and routing it to the new
net, which changes no cell and no placement.

15.1 Mix
--------

The mix follows what a fix in this design is likely to need. Most fixes
change a condition, such as an enable, a flag qualifier or a counter
control, and take two-input NAND and NOR gates with inverters. A changed
select takes a multiplexer, and the compare unit's gap and excess maps and
the edge adders' sum bits take XOR and XNOR gates. A missed cycle, such as a
flag that must wait one row longer, takes a flip-flop. ASAP7 has no 2:1
multiplexer, so an AO22 with one of the cluster's inverters on the select
stands in for it.

The cells of one cluster are listed in the following table.

==========  ====================  =====  ==========================================
Type        Cell                  Count  Use
==========  ====================  =====  ==========================================
nand2       NAND2x1_ASAP7_75t_R   3      conditions and enables
nor2        NOR2x1_ASAP7_75t_R    2      conditions and enables
inv         INVx1_ASAP7_75t_R     3      polarity, multiplexer select
buf         BUFx2_ASAP7_75t_R     1      repeater on a changed route
bufx4       BUFx4_ASAP7_75t_R     1      added fanout
aoi21       AOI21x1_ASAP7_75t_R   1      and-or conditions
oai21       OAI21x1_ASAP7_75t_R   1      or-and conditions
ao22        AO22x1_ASAP7_75t_R    2      2:1 multiplexer with an inverter
xor2        XOR2x2_ASAP7_75t_R    1      compare and sum bits
xnor2       XNOR2x2_ASAP7_75t_R   1      compare and sum bits
flop        SDFHx1_ASAP7_75t_L    2      an added register stage
tielo       TIELOx1_ASAP7_75t_R   1      ties every logic input low
tiehi       TIEHIx1_ASAP7_75t_R   1      ties every flip-flop input high
==========  ====================  =====  ==========================================

The logic cells are RVT because most of the placed logic is RVT (14,808 of
25,233 placed cells of the slice in release 1.2, against 7,492 LVT), and an
idle RVT cell leaks less than an LVT one. The flip-flops are LVT scan cells,
like every functional register, so that an added stage has the clock-to-output
and hold behaviour of its neighbours and can join a scan chain. The XOR and
XNOR cells are x2 because the x1 cells have an input capacitance of 1.4 fF and
the compare unit uses x2 throughout.

A spare flip-flop has its clock, data, scan input and scan enable tied high,
so it cannot shift and stays off the scan chains. A flip-flop counts as a
spare only when its name starts with spare\_, every input is on a tie cell's
net and its output is open. Every other register, including a spare that a
fix has taken into use, must be on a chain.

15.2 Reach
----------

Every functional cell must lie within 35 um (Manhattan, centre to centre) of
a spare of each type. The figure is derived from what one route can carry at
the slow corner without a repeater.

A fix through one spare adds the spare's own delay and two routes, from the
driver to the spare and from the spare to the load. The routes are taken on
M2, the most resistive routing layer of the platform's RC (0.0462 kohm/um,
0.185 fF/um), driven by an x1 cell and ending at one INVx1 input. Their
delay was computed by OpenSTA at SS (0.63 V, 100 C) on a distributed RC of
20 segments. The following table gives the delay added by the route,
against the same cell with no route, and the slew at the load.

====================  ==========  ==========  ==========  ==========
Driver                30 um       40 um       slew 30 um  slew 40 um
====================  ==========  ==========  ==========  ==========
NAND2x1 (RVT)         +39.0 ps    +52.8 ps    103 ps      133 ps
NOR2x1 (RVT)          +38.3 ps    +51.9 ps    99 ps       128 ps
INVx1 (RVT)           +38.3 ps    +51.9 ps    97 ps       127 ps
AOI21x1 (RVT)         +38.7 ps    +52.2 ps    102 ps      131 ps
AO22x1 (RVT)          +39.9 ps    +53.6 ps    100 ps      130 ps
SDFHx1 QN (LVT)       +38.4 ps    +50.0 ps    88 ps       112 ps
XOR2x2 (RVT)          +21.7 ps    +28.4 ps    57 ps       74 ps
BUFx2 (RVT)           +18.9 ps    +26.3 ps    54 ps       71 ps
====================  ==========  ==========  ==========  ==========

At the slow corner the slice's functional endpoints in release 1.2 have a
slack of at least 244 ps at the 5th percentile (6,932 endpoints, median
654 ps, worst 46 ps). Both routes of a fix are given 100 ps of that, so that
the spare's own delay (up to 40 ps for the AO22 and XOR cells) and the fix's
logic keep about 100 ps. One route may then add 50 ps, which an x1 driver
reaches at 37 to 38 um. The reach is set at 35 um, where a route adds about 46 ps
and the slew stays under 120 ps, far below the 320 ps limit. The top uses
the same figure. Its register endpoints have less slack: on release 1.2's
final top at SS the D pins of its flip-flops read 198.6 ps at the 5th
percentile (7,974 endpoints, median 716.5 ps, worst 26.7 ps), so a fix
through a spare at the full reach keeps about 100 ps for the spare and
its logic there. 151 D pins lie under 144 ps and 47 under 100 ps, most
of them in the report merge stages, and a fix on one of them needs the
nearest spare well inside the reach or a second spare as a repeater.

15.3 Placement
--------------

The clusters are inserted after global placement and the scan stitch, and
before resizing and detailed placement. The area that the functional cells
span is cut into tiles of about one pitch (20 um in the slice, 33 um in the
top), and each tile that holds functional cells gets one cluster at the
centroid of its cells. A cluster takes three rows and the spot within a
quarter pitch of that centroid that covers the fewest functional cells,
never a tap or a slice. Its cells are placed LOCKED and, with their tie
nets, dont_touch, so that detailed placement moves the functional cells off
them, and resizing, the clock tree, hold repair and fill leave them as they
are. The insertion stops the flow when a functional cell lies beyond the
reach from every cluster.

15.4 Count
----------

The spares of each level in the final layouts of release 1.3 (slice-r9
and top-r11, run by the spares check in its build) are listed below; trial
build t13b gave the same counts.

==========  ========  ======  =============  =====
Level       Clusters  Spares  Placed cells   Share
==========  ========  ======  =============  =====
fcv_slice   18        360     27,304         1.32%
fcv_top     31        620     27,949         2.22%
==========  ========  ======  =============  =====

The slice lies under its target of 28,000 placed cells, and the block
(8 x 27,304 + 27,949 = 246,381) under its target of 252,000. One of the
top's 31 clusters was added for a single cell beyond the reach of the
tiles' clusters. The top's share is the higher because its logic is
spread thinly along a spine of about 515 um, where the reach and not the
cell count sets the number of clusters.

16 Release 1.4: access error flag in metal
==========================================

Release 1.4 adds one bit to STATUS and changes nothing else. The bit is
made on release 1.3's routed top with spare cells and wiring alone, so the
base layers of release 1.3 (every cell, every place and the fill) are kept
and only metal and via masks change. The slice does not change.

16.1 Function
-------------

An APB access that completes with PSLVERR used to change no state, so
software saw a refused access only if its bus passed PSLVERR back. Many
bridges drop it, and a driver could not tell that a CONFIG write with
TOLERANCE = 3 was refused, that a write hit a read-only register or an
unmapped offset, or that a counter read returned 0 because the core was in
reset. STATUS bit 2, ACCESS_ERROR, is set by every access that completes
with PSLVERR and is returned and cleared by a STATUS read. Its behaviour,
its resets and the outcomes where requests meet are given in the Caph-FCV
interface document, sections 5, 6 and 9.

The register is a spare scan flip-flop, which has no reset pin. It is
therefore cleared through its data input by the APB block's synchronized
reset, as its neighbours are, and the RTL is written the same way so that
the equivalence check compares like with like. Its next state is

``access_error_next = reset_n & (error_done | access_error & !status_read)``

where ``error_done`` is an access completing with PSLVERR
(``psel & penable & pready_q & pslverr_q``) and ``status_read`` is the
start of a STATUS read (``psel & !active & !pwrite`` at word 1). Read data
bit 2 takes ``access_error`` at the start of a STATUS read. At the start of
any other read that bit is 0, so the old next state of the bit is 0
whenever ``status_read`` is 1, and an OR of the two is enough.

16.2 One design, two builds
---------------------------

``rtl/`` holds one design, the changed one. The parameter ``ACCESS_ERROR``
of ``fcv_top`` and ``fcv_apb`` is 1 by default. With 0 the APB block
elaborates exactly release 1.3's statements: the new register and its
logic sit in a generate branch whose other branch is release 1.3's STATUS
assignment. The top's flow sets it to 0 (``VERILOG_TOP_PARAMS`` in
``flow/fcv_top/config.mk``), so ``make signoff`` first builds release
1.3's layout, the base, with release 1.3's flow unchanged, and then makes
the change in metal on it. Sign-off, the testbench and every check that
reads the RTL see the default, the changed design.

The base netlist is release 1.3's. Yosys run by the top's flow with the
parameter at 0 wrote a netlist and an elaborated design that equal release
1.3's line for line once the source attributes, which carry the file paths
and line numbers, are removed (record Access error flag in metal, release 1.4, section 2). Every
later stage reads that netlist, so the base layouts equal release 1.3's:
the final DEF and GDS of each level are compared by digest with release
1.3's (section 16.5).

16.3 The change in spare cells
------------------------------

The ECO stage (``flow/fcv_top/metal_eco.tcl``) runs on the base's final
top database. It finds the nets that it taps by function and the spares by
place, and edits connections only.

``flow/fcv_top/metal_query.py`` reads the base netlist and the Liberty
function of every cell. Each tapped signal is a function of named registers
and ports. Every net whose cone reaches only those leaves is evaluated over
all values of the leaves, so a net that matches is proved to carry the
signal or its inverse. The nets and their uses are listed below.

================ ================================================ ==========
Signal           Function                                         Polarity
================ ================================================ ==========
``read_start``   ``psel & !active & !pwrite``                     true
``paddr2``       ``paddr[2]``, after the input buffer             true
``upper_word``   ``paddr[3] | paddr[4] | ... | paddr[7]``         true
``complete``     ``psel & penable & pready_q``                    inverted
``pslverr_q``    the PSLVERR register                             inverted
``reset_n``      ``test_mode ? presetn : reset_stage_2``          true
================ ================================================ ==========

``reset_stage_2`` is the second register of the APB reset synchronizer,
so ``reset_n`` is the reset that the APB block's own registers take, test
mode bypass included. The new logic takes eight spares, which are listed
below.

===== ============================================================ =======================
Type  Function                                                     Output net
===== ============================================================ =======================
flop  the register, with ``access_error_next`` on D                ``access_error_n`` (QN)
nand2 ``!(read_start & paddr2)``                                   ``status_address_n``
nor2  ``!(status_address_n | upper_word)``                         ``status_read``
nor2  ``!(access_error_n | status_read)``                          ``access_error_hold``
nor2  ``!(!complete | !pslverr_q)``                                ``access_error_set``
ao22  ``reset_n & access_error_set | reset_n & access_error_hold`` ``access_error_next``
inv   ``!access_error_n``                                          ``access_error``
ao22  ``status_read & access_error | old_next & 1``                ``prdata_2_next``
===== ============================================================ =======================

Each spare is the free spare of its type nearest the midpoint of the
PSLVERR register and read data register 2, by the rule of the Caph-FCV
integration notes, section 11.3. A cluster holds two NOR2 cells, and an
OAI21 whose B input is on the cluster's tie-high net is a third, so each
NOR takes the nearer of a free NOR2 and a free OAI21. The constant 1 of the
last AO22 is its cluster's tie-high net too. The D pin of read data
register 2 moves from its old next-state net to ``prdata_2_next``.

The flip-flop is clocked from a ``pclk`` leaf and joins chain 9. Its
neighbour is the flip-flop of the nearest pair of chain 9 whose link is a
plain wire and whose two flip-flops share one leaf, so both new links lie
in one leaf and no hold buffer is left behind. The spare takes the
neighbour's leaf net on CLK, the neighbour's scan enable net on SE and the
neighbour's QN on SI, and the SI of the next flip-flop moves to the spare's
QN. Both new scan links must hold at FF with the 11 ps margin of a link in
one leaf (Caph-FCV integration notes, section 11.3). Chain 9 grows from 65
to 66 flip-flops and gains one inversion. The stage writes the new chain
report, which the scan shift simulation reads.

The changed paths are timed at both corners in both modes, each at its
endpoint (the spare's D and SI, the D of read data register 2 and the SI
of the next flip-flop). The D of read data register 2 is also the end of
the counter copy from the core domain, whose bound is 1 ns (section 11),
and the AO22 and its routes lie on that path too.

The changed nets lose their wires, and the router routes them again
incrementally. No cell is added, removed, moved or resized, no antenna
diode is inserted and the fill stays. What the spares could not carry is
stated in the run record.

16.4 Sign-off of the change
---------------------------

``signoff/fcv_top.toml`` judges the changed top, under the top's locked
limits. Release 1.4 replaces the top, so the top's own configuration is
the change's: a second configuration would judge a layout that is no
longer handed over. Its ``[frozen]`` table starts from the base's final
top database and keeps the base layers, so the frozen check fails on any
cell that is added, removed, moved or resized, fill included.
``files.synth`` is the changed RTL synthesized by the top's flow with the
parameter at its default, for ``equiv``, and ``rtl`` compares the final
netlist with ``rtl/``. The slice's configuration and results are release
1.3's.

The project's own checks of the top read the changed layout: the spares
check, which is given the spares that the change took (the stage's
6_metal_spares.txt), the scan shift simulation on the new chain report, the
four-state reset run, flat timing, the IR maps and the hand-off views. The
base check and the mask list of section 16.5 run in the same build.

16.5 Masks
----------

``flow/scripts/gds_layers_diff.py`` compares release 1.3's top GDS with
release 1.4's, cell by cell and layer by layer, and lists the GDS layers
whose shapes differ: the masks that the change needs. ``make masks`` fails
when a layer other than M1 to M9 and V1 to V9 differs.

``make base-check`` holds the base to release 1.3. It compares the SHA-256
of each level's final DEF, and a digest of each level's GDS with the date
fields of its library and structure records set to zero
(``flow/scripts/gds_digest.py``), with the list that release 1.3's build
gave (runs/release13_digests.txt), and fails on any difference. The DEF
holds every cell, place, net and wire, so equal DEFs also show that the
base netlist is release 1.3's.
