.. ============================================================================
.. release14.rst    access error flag in metal for release 1.4
.. ============================================================================

==============================================
Access error flag in metal, release 1.4
==============================================

Release 1.4 adds STATUS bit 2, ACCESS_ERROR, to release 1.3 (build
commit e0c80c0) by a change in spare cells and metal on the routed top.
This record gives the reason, how the base is rebuilt from the one design
in ``rtl/``, the development runs of the change on release 1.3's own
databases (runs metal-d1 to metal-d3, in the uncommitted build of rel16),
and the trial build. Runs named rel16 are release 1.3's build.

1 Reason for an RTL change after the freeze
===========================================

The RTL was frozen at commit 37916a8 (specification, section 13). An APB
access that completed with PSLVERR changed no state, so software saw a
refused access only if its bus passed PSLVERR back, and many bridges drop
it. A driver could not tell that a CONFIG write with TOLERANCE = 3 was
refused, that a write hit a read-only register or an unmapped offset, or
that a counter read returned 0 because the core was in reset. STATUS bit 2
now records such an access until software reads STATUS (Caph-FCV
interface document, sections 5, 6 and 9). ``rtl/fcv_apb.sv`` and
``rtl/fcv_top.sv`` changed, and no other RTL file.

2 Base netlist by parameter
===========================

The parameter ``ACCESS_ERROR`` selects the design. At 0 the APB block's
generate branch holds release 1.3's STATUS assignment and nothing else, so
the base build elaborates release 1.3's statements. The top's flow sets it
to 0 (``VERILOG_TOP_PARAMS``). Yosys was run by the top's flow on the same
early slice views as rel16, once with the changed RTL and the parameter at
0, once with release 1.3's RTL from a worktree of e0c80c0, and once with
the parameter at its default. Each result was compared with rel16's
``1_1_yosys_canonicalize.rtlil`` and ``1_2_yosys.v`` after the source
attributes, which carry the checkout's path and line numbers, were removed.

=================================== ================ ================ ===========
Synthesis                           RTLIL diff lines Netlist diff     Cells
=================================== ================ ================ ===========
Release 1.3 RTL, other checkout     0                0                22,976
Changed RTL, ``ACCESS_ERROR`` = 0   0                0                22,976
Changed RTL, ``ACCESS_ERROR`` = 1   2,057            174,364          22,509
=================================== ================ ================ ===========

A first version declared the new wires outside the generate branch and
assigned STATUS in one line for both values. With the parameter at 0 it
gave 21,883 cells: the unused wires moved Yosys's automatic numbering, and
ABC then mapped a differently ordered network. Every new declaration now
sits inside the branch.

The DEF carries every cell, place, net and wire, so the base layouts are
held to release 1.3's in every build by ``make base-check`` (section 5).

3 Development runs on release 1.3's databases
=============================================

The change was developed on rel16's final top database, which is release
1.3's, in a build folder of its own, with eight threads for the router.
The machine ran the trial build beside it, so the times are longer than
in a build alone.

========== ================================================================ ============
Run        What changed                                                     Result
========== ================================================================ ============
metal-d1   Edit and route only; three NOR2 cells, the third from cluster 01 0 DRC, 0 antenna, 11.7 min
metal-d2   Whole stage; a NOR may be an OAI21 with B tied high, neighbour   all passed, 19.4 min
           on a plain link within one leaf
metal-d3   As metal-d2, with M5 to M7 given no capacity for the new guides  same routes as metal-d2
========== ================================================================ ============

In metal-d2 the query found each tapped signal on two to five nets, and
the stage took every spare from cluster 00, 15.6 to 17.4 um from the
midpoint of the PSLVERR register and read data register 2 (6.2, 69.1 um).
The new register joined chain 9 after ``u_apb.config_min_shot_hold[0]``,
5.3 um away on leaf ``clknet_3_2__leaf_pclk``. The router's lines were
these:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 202.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:50:00, elapsed time = 00:08:25, memory = 9137.39 (MB), peak = 10074.99 (MB)
   [INFO ANT-0002] Found 0 net violations.

Only the 24 nets that the edits touched, and three neighbours, came out
with other wires than the base (a comparison of the NETS sections of both
DEFs). The changed paths read as follows (``metal_report.tcl``).

============================================ ====== ============ ===========
Endpoint                                     Mode   Setup SS ps  Hold FF ps
============================================ ====== ============ ===========
``spare_00_flop_1/D``                        func   5,717.3      17.8
``spare_00_flop_1/SI``                       func   9,816.1      39.6
``u_apb.config_min_shot_hold[2]/SI``         func   9,851.9      26.8
``u_apb.prdata[2]/D``                        func   706.5        31.4
``spare_00_flop_1/D``                        shift  9,792.6      17.8
``spare_00_flop_1/SI``                       shift  9,816.1      39.6
``u_apb.config_min_shot_hold[2]/SI``         shift  9,851.9      26.8
``u_apb.prdata[2]/D``                        shift  9,706.5      31.4
============================================ ====== ============ ===========

The setup slack of 706.5 ps at read data register 2 in ``func`` is the
counter copy from the core domain under its 1 ns bound. Sign-off's
``frozen``, ``equiv`` and ``rtl`` passed on metal-d2 with the changed RTL's
synthesis (``frozen``: cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 24). So did the own checks of the changed
top: the spares check with the taken list, the top's floorplan and scan
targets, scan shift (chain 9 with 66 flip-flops), the four-state reset
run and flat timing (setup +33.6 ps and hold +4.7 ps, as release 1.3).

The layer comparison of release 1.3's top GDS with metal-d2's gave 11
changed layers, M1 to M6 and V1 to V5. The routes of the changed nets use
up to M6, as the nets that they replace did. In metal-d3 the three upper
signal layers got no capacity for the new guides, set after the
incremental global route had started, and the router gave exactly the
routes of metal-d2, so the setting was taken out again. Holding M5 and M6
would take a route of the changed nets in a separate session from the DEF
with every other net held as a special net, which was not tried.
