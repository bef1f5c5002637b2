.. ============================================================================
.. slice_route.rst    slice clock tree, routing and sign-off, run slice-r1
.. ============================================================================

======================================
Slice clock tree, routing and sign-off
======================================

Run slice-r1 took the slice from synthesis to GDS with the settings of
commit 0ea299f (flow/fcv_slice/config.mk), on eight threads, and was then
judged by ``signoff run signoff/fcv_slice.toml``. The RTL is that of commit
37916a8, unchanged since.

Clock tree
==========

The tree is built from BUFx12, BUFx8 and BUFx4 (LVT) with clusters of 20
sinks within 20 um, and clock wires are estimated on M5. The 80 slot clock
gates form the gated branches and the 1,666 ungated sinks one tree of depth
3 to 4. The builder inserted 14 delay buffers to balance the gated branches.
Timing repair runs after the tree with the SDC read again, so the port
delays count from the tree's mean arrival.

The flow's SDC leaves ``scan_en`` free, so the scan links are timed at the
core clock. The first hold repair found 2,962 endpoints, most of them scan
inputs and the input registers behind the 0 ps minimum input delay, and
inserted 3,828 hold buffers (+6.4% of cell area). Global routing added 128
more.

==================================== ============ ============
Figure (flow's own report)           After tree   After GRT
==================================== ============ ============
Worst setup slack, flow SDC          +9.6 ps      +0.1 ps
Worst hold slack, flow SDC           +9.7 ps      +10.0 ps
Hold buffers inserted                3,828        128
Instances                            30,205       30,333
Global route overflow                none         none
==================================== ============ ============

Routing
=======

Global routing used M2 at 57%, M3 at 41%, M4 at 24% and M5 at 7%, with no
overflow. Detailed routing ended with 0 violations after 67 minutes; the
machine was shared with other runs at the time, so the time is no guide.
The kit has no antenna rules (``signoff`` antenna check N/A), and the
router's own antenna check found no violation.

Sign-off
========

``signoff run signoff/fcv_slice.toml`` on the final layout passed every
group but two in the first run. ``structure`` failed on two unread inputs,
``poly_data[0]`` and ``shot_data[0]``, the spare bit of both record
formats, which are now listed under ``[[allow]]``. ``record`` failed
because runs/signoff.csv had no row; the second run writes it with
``--record``. Figures of the first run:

==================================== =================== =============
Figure                               Result              Limit
==================================== =================== =============
Setup slack, func, SS                +0.050 ns           >= 0
Hold slack, func, FF                 +0.007 ns           >= 0
Setup slack, shift, SS               +5.767 ns           >= 0
Clock latency, SS                    0.221 ns
Clock skew                           0.036 ns
Port register skew                   0.009 ns            0.030 ns
Clock pin slew                       34 ps               60 ps
Placed cells                         30,333
Utilization                          66.9%
Router violations, DRC               0, 0
Virus power (typical)                5.95 mW
Static IR drop                       0.288% (2.0 mV)     0.5%
Lines, branches covered              100%, 100%          90%, 90%
Mutants killed                       96.7%
==================================== =================== =============

The second run (``signoff run signoff/fcv_slice.toml --record``, on the
same layout with the spare bits listed) ended::

    SIGNOFF PASS fcv_slice: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its group lines are kept in runs/signoff_fcv_slice.txt, and its figures in
runs/signoff.csv, which ``signoff`` writes.

The own checks on the same layout: the floorplan and scan targets pass
(placed utilization 66.6%, LVT 27.8%, RVT 62.0%, SLVT 10.1%, four chains
of 1,534), and the scan shift simulation shifts all four chains.

IR maps before the hot-spot work
================================

``checks/ir_maps/ir_maps.py`` drew the slice's maps from the voltage files
of the second sign-off run (runs/ir_fcv_slice_VDD_before.png and
runs/ir_fcv_slice_VSS_before.png). The drop is given against the 0.70 V
of signoff's typical power corner, the supply of its ir run::

    fcv_slice VDD: worst drop 1.656 mV (0.237% of 0.7 V) at clkbuf_3_6__f_clk_regs
    fcv_slice VSS: worst drop 2.015 mV (0.288% of 0.7 V) at clkbuf_3_1__f_clk_regs

Both worst points are leaf buffers of the clock tree in the middle rows,
where the M5 straps are farthest from the M6 pins, so the clock tree is
the first place for the hot-spot work. The top's maps, from the sign-off
run of top-r1, are described in runs/top_route.rst.

Rebuilt from a clean checkout
=============================

``make signoff`` was started in a clean clone of commit 9b6ab85 (the slice
files are unchanged in e3cfe4d, which it was brought to before its top
steps). Its slice steps ran through and its sign-off run of the rebuilt
slice ended::

    SIGNOFF FAIL fcv_slice (not signed off): 24 passed; failed: electrical, record

The rebuilt slice is not slice-r1. ``make slice-synth`` writes the slice's
outline from the synthesized area each time, and the clean synthesis
(25,445 cells, 3,683.8 um2, 4,131.1 um2 with scan cells) gave a core of
120.096 x 59.940 um at 57.4%. slice-r1 was built stage by stage on the
floorplan.mk of an earlier synthesis (24,218 cells, 3,582.5 um2), whose
core of 117.936 x 58.860 um it kept; its netlist was that of the freeze,
so its true starting utilization was 59.5%, outside the own check's
58 +/- 1%, which reads the figure from floorplan.mk's comment and so
passed. The two misses of the rebuilt slice:

- ``record``: core 7,198.6 um2 and die 7,394.2 um2 against slice-r1's
  recorded 6,941.7 and 7,133.8.
- ``electrical``: 101 scan-enable pins of the polygon record FIFO at a
  slew of 0.658 ns at SS (limit 0.32 ns), in func and shift at every
  corner; slice-r1 had none. The cause was not traced in this session.

The top of this pass was planned and routed on slice-r1's views, so
slice-r1 stays the slice of record; the next pass rebuilds the slice at
its true outline from ``make``, mends the scan-enable slew and plans the
top on that slice's views.
