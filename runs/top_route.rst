.. ============================================================================
.. top_route.rst    top clock tree, routing and sign-off, runs top-c1 to top-r1
.. ============================================================================

==================================
Top clock tree, routing and sign-off
==================================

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
