.. ============================================================================
.. interface.rst    Caph-FCV ports, records and registers
.. ============================================================================

==========================
Caph-FCV interface
==========================

1 Overview
==========

Caph-FCV receives polygon trapezoids and e-beam shots for the same
64 x 64 pixel data tile on two record streams, rasterizes both one row per
cycle in one of eight compare slices, and sends a 40-bit report to the write
controller for every row in which the two disagree by more than the
programmed tolerance. An APB port sets the tolerance and the minimum shot
size and reads the error counters.

All core ports are sampled and driven on the rising edge of ``clk``. APB ports
are sampled and driven on the rising edge of ``pclk``. The two clocks are
asynchronous.

2 Top-level ports (``fcv_top``)
===============================

The ports of the top level are listed in the table below.

============== ======= ===== ===========================================================
Port           Width   Dir   Function
============== ======= ===== ===========================================================
clk            1       in    Core clock, 1.0 GHz
rst_n          1       in    Core reset, active low, asynchronous assertion
pclk           1       in    APB clock, 100 MHz, asynchronous to ``clk``
presetn        1       in    APB reset, active low, asynchronous assertion
poly_valid     1       in    Polygon record valid
poly_data      96      in    Polygon record (section 3)
poly_ready     1       out   Polygon record accepted when ``poly_valid`` and ``poly_ready``
shot_valid     1       in    Shot record valid
shot_data      96      in    Shot record (section 3)
shot_ready     1       out   Shot record accepted when ``shot_valid`` and ``shot_ready``
flag_valid     1       out   Report valid
flag_data      40      out   Report record (section 4)
flag_ready     1       in    Report accepted when ``flag_valid`` and ``flag_ready``
psel           1       in    APB select
penable        1       in    APB enable
pwrite         1       in    APB write
paddr          8       in    APB byte address, bits 1:0 ignored
pwdata         32      in    APB write data
prdata         32      out   APB read data
pready         1       out   APB ready
pslverr        1       out   APB error
scan_en        1       in    Scan shift enable
test_mode      1       in    Test mode: clock gates open, reset synchronizers bypassed
scan_in        10      in    Scan chain inputs
scan_out       10      out   Scan chain outputs
============== ======= ===== ===========================================================

Both record streams and the report stream follow the usual valid/ready rules.
A source holds valid and data stable until the transfer completes, and may
raise valid without waiting for ready. The block raises ready without waiting
for valid.

3 Record format
===============

Polygon and shot records share one 96-bit format. A record describes one
trapezoid with horizontal top and bottom edges, already clipped to the tile.
Records of one tile arrive in order of ``y_top`` (equal values in any order),
and every tile has at least one record on each stream. A tile without
geometry on a stream sends one record with ``empty`` and ``last`` set, and
no other record has ``empty`` set.

The fields are listed below, most significant first.

=========== ======= ===============================================================
Field       Bits    Meaning
=========== ======= ===============================================================
tile        95:80   Tile number, copied into every report of the tile
last        79      Last record of this tile on this stream
empty       78      The tile has no geometry on this stream; other fields but tile ignored
y_top       77:72   First row, 0 to 63
y_end       71:65   One past the last row, y_top + 1 to 64
x_left      64:49   Left edge at row y_top, unsigned 7.9 fixed point, 0 to 64.0
x_right     48:33   Right edge at row y_top, unsigned 7.9 fixed point, 0 to 64.0
dx_left     32:17   Change of the left edge per row, signed 7.9 fixed point
dx_right    16:1    Change of the right edge per row, signed 7.9 fixed point
spare       0       Reserved, zero
=========== ======= ===============================================================

Edge positions are counted in units of 1/512 pixel. On row r of the record
(y_top <= r < y_end) the edge is x(r) = x + (r - y_top) * dx, computed as
repeated 16-bit addition that wraps modulo 2^16. The stepped value is read as
a position from 0 to 128 pixels. A value of 96 pixels (49,152) or more is
negative and reads as 0, and a value from 64 pixels (32,768) up to 96 pixels
reads as 64 pixels.

Pixel p (0 to 63) of row r is covered by the record when
L <= 512 p + 256 < R, where L and R are the clamped left and right edges.
Pixel 0 is the leftmost column.

A record with y_end <= y_top is malformed and is discarded like an empty
record. It takes no slot and is never dropped, but while it waits at the
FIFO head it counts for the first overflow rule of the Caph-FCV
specification, section 3.4. A record with y_end > 64 is malformed too. It
covers no pixel and is never judged as a sliver, but is otherwise loaded
like any other record, so it takes a slot and can be dropped as late.

Tiles are delimited by ``last`` records alone, counted separately on each
stream. The ``tile`` field of a tile's first record on each stream is its
tile number on that stream, and the ``tile`` fields of its other records are
ignored.

4 Report format
===============

A report describes one row of one tile. Its fields are listed below, most
significant first.

=========== ======= ===============================================================
Field       Bits    Meaning
=========== ======= ===============================================================
tile        39:24   Tile number (from the polygon stream)
row         23:18   Row, 0 to 63
column      17:12   First flagged column of the row, 0 when no pixel is flagged
gap         11      At least one gap pixel survives erosion
excess      10      At least one excess pixel survives erosion
overlap     9       A shot pixel of the row is covered twice or more
sliver      8       A shot that starts on this row is a sliver
overflow    7       The row must be checked by the software checker
count       6:0     Pixels flagged by gap or excess after erosion, 0 to 64
=========== ======= ===============================================================

A summary report has ``overflow`` set and ``gap``, ``excess``, ``overlap`` and
``sliver`` clear. Its ``row`` is the row of the report that it replaces,
its ``column`` is 0, and its ``count`` is the number of rows from
``row`` to row 63 inclusive (1 to 64). A summary covers those rows, and the
slice sends no further report for the tile. An ordinary report with
``gap``, ``excess``, ``overlap`` and ``sliver`` all clear has ``count`` 0, so
a summary is never equal to an ordinary report.

Reports of one slice leave in row order and tile order. Reports of different
slices interleave in an order that is free.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide. Bits that the table does not name read 0 and
ignore writes. The register map is given below.

======= ================ ===== ============================================================
Offset  Name             Type  Content
======= ================ ===== ============================================================
0x00    CONFIG           RW    [1:0] TOLERANCE, 0 to 2; [13:8] MIN_SHOT, pixels
0x04    STATUS           RO    [0] CORE_READY, [1] CONFIG_BUSY, [2] ACCESS_ERROR
0x10    REPORTS          RO    Reports accepted at the report port
0x14    GAP_REPORTS      RO    Reports with ``gap`` set
0x18    EXCESS_REPORTS   RO    Reports with ``excess`` set
0x1C    OVERLAP_REPORTS  RO    Reports with ``overlap`` set
0x20    SLIVER_REPORTS   RO    Reports with ``sliver`` set
0x24    OVERFLOW_REPORTS RO    Ordinary reports with ``overflow`` set
0x28    SUMMARY_REPORTS  RO    Summary reports
0x2C    TILES            RO    Tiles dealt (``last`` records accepted on the polygon stream)
0x30    TILE_ERRORS      RO    Tiles whose polygon and shot tile numbers differ
======= ================ ===== ============================================================

CONFIG resets to 0. A write with TOLERANCE = 3 completes with PSLVERR and
changes nothing. MIN_SHOT takes any value from 0 to 63, and 0 turns the
sliver check off. CORE_READY is 1 when the core is out of reset and holds
the value of CONFIG, that is, when the core is out of reset and CONFIG_BUSY
is 0. CONFIG_BUSY is 1 while a copy of CONFIG to the core is under way. It
is set by a CONFIG write that completes without PSLVERR, by the end of an
APB reset and by a core reset,
and cleared when the core has acknowledged a copy of the current value.
While the core is out of reset a copy takes at most 8 ``pclk`` periods.

ACCESS_ERROR is set by every access that completes with PSLVERR, whatever
its kind, and a STATUS read returns it and clears it. It is set at the
``pclk`` edge at which the erroring access completes. A STATUS read
captures its value at the edge that ends the read's setup cycle and clears
the bit at that same edge, so the read returns the errors of every access
that completed before it, and the next STATUS read returns 0 unless another
access has completed with PSLVERR in between. A STATUS read whose setup
cycle falls while the APB block is still in reset is taken at the first
edge after the block leaves reset, and captures and clears the bit there.
The bit records that at least one error occurred, not how many. Writes to
STATUS complete with PSLVERR and set it. The APB reset clears it, and the
core reset leaves it unchanged.

The counters (0x10 to 0x30) are 32 bits, count up and saturate at
0xFFFFFFFF, live in the core domain and are cleared only by the core reset.
A counter read is served by a copy from the core domain, so it takes wait
states. A read of a counter while the core is in reset completes with
PSLVERR and reads 0. An access to an offset not in the table, or a write to
a read-only register, completes with PSLVERR and changes nothing. CONFIG and
STATUS are served without wait states. Every access that completes with
PSLVERR sets ACCESS_ERROR in STATUS.

5.2 Access timing
-----------------

The APB port follows the APB protocol with ``pready`` and ``pslverr``. An
access has a setup cycle, with ``psel`` high and ``penable`` low, and one or
more access cycles, with both high. It completes at the first ``pclk`` edge
of an access cycle at which ``pready`` is high. ``pslverr`` and, for a
read, ``prdata`` are valid only in that cycle. A CONFIG or STATUS read
captures the whole register at the edge that ends its setup cycle. Each
access cycle with ``pready`` low is a wait state. The accesses are listed
below.

========================================== ============ ========== =============== ======================
Access                                     Wait states  pslverr    prdata          ACCESS_ERROR
========================================== ============ ========== =============== ======================
CONFIG read                                0            0          register value  unchanged
STATUS read                                0            0          register value  returned, then cleared
CONFIG write, TOLERANCE 0 to 2             0            0          not used        unchanged
CONFIG write, TOLERANCE 3                  0            1          not used        set
Counter read, core out of reset            1 to 8       0          copied value    unchanged
Counter read, core in reset                0 to 8       1          0               set
Offset not in the map, write to RO         0            1          0 on a read     set
========================================== ============ ========== =============== ======================

A counter read returns the value that the counter held in one core cycle
between the start of its setup cycle and its completion. The copy includes
every event of the cycles before that core cycle and none of that cycle or
later.

5.3 Counting
------------

Reports are counted when they are accepted at the report port, that is at a
``clk`` edge with ``flag_valid`` and ``flag_ready`` high. Every report adds
one to REPORTS. An ordinary report also adds one to each of GAP_REPORTS,
EXCESS_REPORTS, OVERLAP_REPORTS, SLIVER_REPORTS and OVERFLOW_REPORTS whose
flag it carries. A summary report adds one to SUMMARY_REPORTS and to no
flag counter. TILES adds one for every polygon record with ``last`` set
that is accepted at the ``poly_`` port. TILE_ERRORS adds one for every
``tile_error`` pulse of every slice, which each slice sends when it starts a
tile whose tile numbers differ.

ACCESS_ERROR is a flag and not a count. Two erroring accesses before a
STATUS read set it once, and that read returns 1.

6 Resets
========

Both resets are asserted asynchronously and released through a synchronizer
in their own clock domain. No port accepts a transfer while the logic behind
it is in reset.

``rst_n`` must be held low for at least four ``pclk`` periods (40 ns). During
and after a core reset, the slices, the spine, the report
buffers and the counters are empty or zero. ``poly_ready``, ``shot_ready``
and ``flag_valid`` are low while the core is in reset and until the core has
received the current CONFIG after reset. The APB block keeps CONFIG.
Tiles in flight are lost without reports, and the first tile accepted after
the reset is dealt to slice 0, so the fracture engine restarts its streams
at a tile boundary.

``presetn`` must be held low for at least four ``pclk`` periods. During an APB
reset ``pready`` is low, so no access completes. CONFIG and ACCESS_ERROR
return to 0, and the APB block copies CONFIG to the core after the reset.
The core reset does not change ACCESS_ERROR. Core traffic continues, and
tiles that start after the copy arrives use the new value.

The ports during and after each reset behave as listed below. Because both
resets act asynchronously, a value given for the time in reset holds at
every clock edge at which the reset pin is low.

=============================================== ================================ ==================================================
Ports                                           In reset                         After the reset pin rises
=============================================== ================================ ==================================================
``poly_ready``, ``shot_ready``, ``flag_valid``  0 while ``rst_n`` is low         0 until the core has received CONFIG
Counter reads                                   PSLVERR from at most 3 ``pclk``  PSLVERR for at most 3 ``pclk`` edges
                                                edges after ``rst_n`` falls
``pready``                                      0 while ``presetn`` is low       0 for at most 3 ``pclk`` edges, then as in section 5.2
CONFIG                                          0 while ``presetn`` is low       0 until written
STATUS ACCESS_ERROR                             0 while ``presetn`` is low       0 until an access completes with PSLVERR
=============================================== ================================ ==================================================

A record offered in the first cycle after ``rst_n`` rises waits until the
core has received CONFIG and is then accepted. An APB access whose setup
cycle is the first cycle after ``presetn`` rises is extended by wait states
until the APB block leaves reset, and then completes as section 5.2 gives
for its kind at that time. A counter
read in the first cycles after ``rst_n`` rises can complete either with
PSLVERR or normally, and reads 0 in both cases because no report or tile can
be counted before the core has received CONFIG. A STATUS read whose setup
cycle is the first cycle after ``presetn`` rises returns ACCESS_ERROR = 0.

7 Scan
======

Scan chains 0 to 7 each run through the four chains of slice 0 to 7 in order.
Top chain k enters slice k at ``scan_in[0]``, each slice chain j above 0
starts from the slice's ``scan_out[j - 1]``, and ``scan_out[k]`` of the top
comes from the slice's ``scan_out[3]``. Chain 8 holds the top's own ``clk``
flip-flops, and chain 9 its ``pclk`` flip-flops. In the ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

Every chain inverts at each flip-flop, because the scan cells have only an
inverted output. The six flip-flops of the two reset synchronizers and the
core reset pipeline have asynchronous resets, for which the cell library has
no scan cell, and are on no chain. Outside the ``shift`` mode ``scan_out``
shows the last flip-flop of each chain. Which flip-flop that is follows
from the stitching of each layout, so ``scan_out`` has no defined value
there and must be ignored.

The chains are stitched by location on the placed database, so their
lengths are those of each layout. The lengths of the layouts of record are
given in the Caph-FCV integration notes, section 4.

8 Slice ports (``fcv_slice``)
=============================

The top places eight copies of the slice, ``u_slice_0`` to ``u_slice_7``.
Every slice port is registered inside the slice, in both directions. The
ports are listed below.

============== ======= ===== ===========================================================
Port           Width   Dir   Function
============== ======= ===== ===========================================================
clk            1       in    Core clock
rst_n          1       in    Synchronous reset, active low, from the top's reset pipeline
poly_valid     1       in    Polygon record valid, from the spine stage of the column
poly_data      96      in    Polygon record
poly_ready     1       out   Registered ready; a record is taken when valid and ready
shot_valid     1       in    Shot record valid
shot_data      96      in    Shot record
shot_ready     1       out   Registered ready
flag_valid     1       out   Report valid, one cycle per report, sent only with a credit
flag_data      40      out   Report record
flag_ready     1       in    Credit return: one pulse for each report buffer entry freed
tile_error     1       out   One-cycle pulse for a tile whose stream tile numbers differ
cfg_tolerance  2       in    Tolerance, sampled at the start of each tile
cfg_min_shot   6       in    Minimum shot size, sampled at the start of each tile
scan_en        1       in    Scan shift enable
test_mode      1       in    Test mode
scan_in        4       in    Scan chain inputs
scan_out       4       out   Scan chain outputs
============== ======= ===== ===========================================================

The slice holds 16 report credits after reset, one for each entry of its
report buffer in the top. The top returns one credit on ``flag_ready`` for
each report that leaves that buffer. ``flag_valid`` has no ready, because
the buffer always has room for a report sent with a credit. A report sent
and a credit returned in the same cycle leave the slice's count of free
credits unchanged.

The slice takes a record when ``poly_valid`` (or ``shot_valid``) and the
matching registered ready are both high at a ``clk`` edge. The spine stage
holds valid and data until the record is taken. ``tile_error`` is a one-cycle
pulse sent when the slice starts a tile whose two tile numbers differ.
``cfg_tolerance`` and ``cfg_min_shot`` change only when a copy of CONFIG
arrives in the core, and a tile uses the values sampled at its start.

The slice registers ``rst_n`` once before its logic, while the spine stages
and report buffers in the top take it directly. ``poly_ready``,
``shot_ready``, ``flag_valid`` and ``tile_error`` are 0 at every edge from
the third at which ``rst_n`` is low to the second at which it is high
again, and the slice ignores ``flag_ready`` from the first edge at which
``rst_n`` is low to the first at which it is high. At the first two edges
of a reset the top's side of these ports is already in reset, so a record
or report that crosses the boundary then is lost on both sides. The slice
leaves reset one edge after its report buffer, so the two agree on the 16
credits.

9 Requests that meet
====================

The outcome wherever two requests can meet on one register, counter or
resource is listed below.

=============================================== ===============================================================
Case                                            Outcome
=============================================== ===============================================================
CONFIG write while a copy is under way          The current copy completes, and the newest value is copied after it. Values written in between may never reach the core. CONFIG_BUSY stays 1 until the newest value has arrived.
CONFIG write while the core is in reset         CONFIG takes the value, and it is copied when the core leaves reset.
CONFIG write while tiles are running            A tile that starts after CONFIG_BUSY falls uses the new value, a tile that started before the write uses the old one, and a tile that starts in between can use either.
Counter read in the same core cycle as an event The copy includes events of the cycles before that cycle, and the event is counted in the next read.
Core reset during a counter read                The read completes with PSLVERR and ``prdata`` 0, unless the copy reached the APB block first, in which case it completes with the copied value. It never hangs. ACCESS_ERROR is set exactly when the read completes with PSLVERR, and is unchanged when the copy came first.
APB reset during a counter read or a copy       The access is abandoned. The core side of the handshake recovers, and a copy of CONFIG = 0 follows the reset.
``tile_error`` pulses of several slices at once Every pulse counts, so TILE_ERRORS rises by the number of pulses, saturating at 0xFFFFFFFF.
Report and credit in the same cycle at a slice  Both take effect, and the count of free credits is unchanged.
Reports of several slices ready at once         The order at the report port is free, but reports of one slice keep their row and tile order.
``last`` records on both streams at once        Each stream advances its own tile pointer, and TILES counts the polygon record.
Erroring access and STATUS read                 APB accesses do not overlap, so the two never meet at one edge. A STATUS read returns 1 when an access has completed with PSLVERR since the previous STATUS read or the APB reset, and no error is returned twice.
APB reset in any cycle of an erroring access    The access does not complete while ``presetn`` is low, and ACCESS_ERROR is 0 at every edge at which ``presetn`` is low. An access that the master still holds when the APB block leaves reset is taken as if its setup cycle were the first cycle after the block leaves reset (section 6), so it then completes with PSLVERR and sets the bit.
APB reset just after an erroring access         The bit was set at the completing edge and is 0 from the first edge at which ``presetn`` is low, so a STATUS read after the reset returns 0.
=============================================== ===============================================================

