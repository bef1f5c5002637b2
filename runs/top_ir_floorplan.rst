.. ============================================================================
.. top_ir_floorplan.rst    static drop of the top grid at floorplan
.. ============================================================================

===========================================
Top grid IR drop at floorplan and placement
===========================================

1 Design
========

The top's grid is analysed on its floorplan and on its placed database, with
the eight slices as abstracts that draw their power through their M6 supply
pins. The grid runs M1 and M2 rails in the top's own rows, M7 straps over the
whole block, and an M8 and M9 mesh whose straps are centred on the bumps. Each
rail is fed at its bumps (50 um pitch, VSS offset by 25 um in x and y), at the
M9 straps of its own net under each 16 um pad. OpenROAD's analyze_power_grid
solves each rail at the typical corner (0.70 V) with M8 and M9 at 0.4 ohm a
square. The top's share of the drop is 1.9% of the supply (13.3 mV).

The grid under analysis is listed below.

======== ========= ============= ====================== ============
Layer    Width um  Pitch a net   Vias to the layer      Cut pitch um
======== ========= ============= ====================== ============
M1, M2   0.018     0.54 (rails)  M1 to M2               default
M7       0.544     2.778         M2 to M7 stack, M6 pin 0.078
M8       1.700     5.556         M7 to M8               default
M9       1.700     5.556         M8 to M9               0.114
======== ========= ============= ====================== ============

2 Power
=======

The slice power is an estimate. report_power on the placed slice at the
typical corner, with every register clocked in every cycle, data nets at 0.2
transitions a cycle and inputs at 0.5, gives 15.37 mW a slice (2.15 W/mm2 over
its 119.0 x 59.9 um). Under the power virus every slot is busy, so every clock
gate is open, each edge adds half a pixel a row, which toggles about two of its
sixteen bits, and each mask moves every second row. The activity of the virus
run will replace this figure. The top's own cells add 15.5 mW at the same
activity on the placed database. The grid is also analysed at the sizing point
of 5.4 W/mm2 over the slices (38.52 mW a slice).

3 Results
=========

The drop of each rail is given below. All figures rest on the slice abstract
and on estimated activity.

=================== ========== ========== ========= =========
Database            Slice mW   Total mW   VDD       VSS
=================== ========== ========== ========= =========
2_floorplan         15.37      123        0.67 %    0.80 %
3_place             15.37      138        0.68 %    0.81 %
3_place (sizing)    38.52      323        1.69 %    2.00 %
=================== ========== ========== ========= =========

At the estimated virus power, the placed database reads::

    Net              : VDD
    Total power      : 1.38e-01 W
    Worstcase IR drop: 4.75e-03 V
    Percentage drop  : 0.68 %
    Net              : VSS
    Total power      : 1.38e-01 W
    Worstcase IR drop: 5.65e-03 V
    Percentage drop  : 0.81 %

The worst node of each rail is a slice supply pin (u_slice_5 on VDD,
u_slice_2 on VSS). The analysis injects each slice's current at the centres
of its M6 pin straps, so the figure includes some spreading on the slice's own
M6 that the slice analysis counts too.

4 Cause and fix
===============

With M7 at the mesh pitch (5.556 um a net), the first floorplan on a stand-in
slice of 105 x 52 um at 5.4 W/mm2 dropped 2.01% on VDD and 2.30% on VSS. The
worst nodes were slice pins, and the drop came from the few V6 arrays near the
pin centres. M7 was halved to 2.778 um a net, which doubles the V6 and V7
arrays over the slices.

The first placed run then read 91.6 mV on VDD in the top row of the spine. The
slice grid's halo had removed the M2 to M7 vias of the rails that border it.
The slice grid now has no halo.

The results before and after each fix are listed below. The row marked * compares
placed runs on the first and the current slice abstract.

======================================= =========== =========== ========== ==========
Change                                  VDD before  VSS before  VDD after  VSS after
======================================= =========== =========== ========== ==========
M7 pitch 5.556 to 2.778 um (stand-in)   2.01 %      2.30 %      1.65 %     1.42 %
No halo on the slice grid (placed) *    13.08 %     1.82 %      0.68 %     0.81 %
======================================= =========== =========== ========== ==========

5 Open points
=============

The slice has grown from 105 x 52 um to 119.0 x 59.9 um, so the sizing point of
5.4 W/mm2 now draws 308 mW in the slices, and VSS reads 2.00% there. The
block's upper estimate of 250 mW gives 4.4 W/mm2 on the larger slices, and
about 1.6% on VSS. VSS has two rows of bumps against three for VDD over the
140 um height. A trial with M8 at 2.0 um on a 6.0 um pitch read 13.2 mV (1.89%)
on VSS at the sizing point, and M7 at a third of the mesh pitch gave no gain.
Neither is in the flow yet.

Not checked: the virus activity (estimated), the slice's real power map
(the slice is a single current per pin), current density, the drop with a
clock tree, and the grid against the deck's spacing rules.

6 Hot spots on the virus power
==============================

Runs top-ir1 and top-ir2 analyse the top grid on top-r2's global route
database (5_1_grt), which holds the clock tree, with ``make top-ir``. The
top's own cells draw the power of top-r2's virus sign-off run, given by
``TOP_IR_POWER`` (4.23 mW over 29,809 instances), and each slice draws
5.957 mW, the slice-r2 figure over the whole virus run. Without the
sign-off power the clock leaf buffers draw almost nothing and the spine's
hot spots do not show. top-ir1 reads top-r2's grid. top-ir2 reads the same
database after ``make top-grid-rebuild`` with M7 at 1.389 um a net.

The hot spots of top-r2's sign-off (IR rerun on the feed points of commit
d372d95) lie at the slices' current feed points, at the west edge of the
head and at clock leaf buffers in the head and spine. top-ir1 shows the
same places. The west edge is fed over 4 um of M1 and M2 rail from the
first VSS strap at x 6.2 um, and the leaf buffers draw about 25 uW each
from rails whose stacks to M7 stand 2.8 um apart for each net::

    Net              : VDD
    Worstcase IR drop: 3.26e-03 V
    Percentage drop  : 0.47 %
    Net              : VSS
    Worstcase IR drop: 4.46e-03 V
    Percentage drop  : 0.64 %

Three grids were tried on the same database. Three-cut stacks at the
old pitch moved the worst drops by 1 to 6%. M7 at 1.389 um a net with
the two-cut stacks (top-ir2) and with one-cut stacks gave the drops below.

====================================== ============ ============ ==============
Place                                  top-ir1      top-ir2      One-cut stacks
====================================== ============ ============ ==============
Worst drop, VDD                        3.262 mV     1.846 mV     2.050 mV
Worst drop, VSS                        4.462 mV     2.566 mV     2.989 mV
Spine, VDD                             1.636 mV     1.151 mV     1.453 mV
Spine, VSS (clkbuf_leaf_8_clk_regs)    2.287 mV     1.738 mV     1.967 mV
Head, VSS (clkbuf_leaf_4_clk_regs)     2.460 mV     1.715 mV     2.051 mV
Slice feed points, VDD                 2.255 mV     1.846 mV     1.846 mV
====================================== ============ ============ ==============

Scaled by these ratios, the sign-off's VSS hot spots in the head and spine
fall below their threshold of 1.882 mV with top-ir2 (estimate 1.44 to
1.62 mV). The feed points of slices 7 and 5 on VDD, and of slices 2 and 0
on VSS, stay above it, because their drop comes from the via arrays around
the one node at which the analysis feeds each slice. M8 and M9 at 2.0 um,
the widest that the technology allows, took the VDD feed points from
1.846 to 1.567 mV and is not in the flow.

Run top-r2-m7 repeats top-r2's sign-off power and IR groups
(``signoff run signoff/fcv_top.toml --only power,ir``) on its final
database after ``make top-grid-rebuild`` with top-ir2's grid. The signal
wiring stays as routed, so the new stacks overlap it and the figures are
an estimate of the grid alone::

    PASS  ir  0.29657 % (at most 1.9), 2.08 mV at u_slice_5 (201.42, 120.333)
              0.29286 % (at most 1.9), 2.05 mV at u_slice_0 (75.708, 32.913)

================================== ============ ============
Place (sign-off analysis)          top-r2       top-r2-m7
================================== ============ ============
Worst drop, VDD                    2.572 mV     2.076 mV
Worst drop, VSS                    2.509 mV     2.050 mV
Head, VDD                          1.707 mV     0.863 mV
Head, VSS                          2.509 mV     1.436 mV
Spine, VDD                         1.921 mV     1.331 mV
Spine, VSS                         2.125 mV     1.580 mV
Slice feed points, VDD             2.572 mV     2.076 mV
Slice feed points, VSS             2.458 mV     2.050 mV
================================== ============ ============

Judged at the thresholds of top-r2's hot spots (1.929 mV on VDD, 1.882 mV
on VSS), top-r2-m7 keeps only the feed points of slices 5 and 7 on VDD
and of slices 0 and 2 on VSS.

The routing cost was judged by global routing of top-r2's clock tree stage
with the grid rebuilt, at the flow's layer adjustment of 0.25 and without
pin access. All three kept zero overflow, and at an adjustment of 0.35 as
well (7, 15 and 11 extra iterations).

================ ========= =========== =========== ========== ========== ==========
Grid             Overflow  Extra iter. Wire (um)   M3 res.    M4 res.    M5 res.
================ ========= =========== =========== ========== ========== ==========
top-r2           0         2           368,243     647,330    508,965    474,825
M7 1.389, 2 cuts 0         3           369,480     596,914    490,415    426,783
M7 1.389, 1 cut  0         2           369,065     662,456    489,314    486,637
================ ========= =========== =========== ========== ========== ==========

The flow takes M7 at 1.389 um a net with two-cut stacks. It doubles the
stack pads on M3 to M6 in the spine and head, to about a fifth of the M3
tracks under the straps, against over a third in top-r1's first attempt,
whose detailed routing stalled. One-cut stacks keep today's share if
detailed routing suffers.

Not checked: detailed routing and the deck on the new grid, the sign-off
analysis on a layout built and routed with it, and the drop with the
slices' own current maps.
