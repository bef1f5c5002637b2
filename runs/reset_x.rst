.. ============================================================================
.. reset_x.rst    four-state reset run of the netlists without the edge deposit
.. ============================================================================

===============================================
Four-state reset run without the edge deposit
===============================================

The four-state reset simulation of the final netlists sets the slot edge
registers to 0 when ``rst_n`` first rises (checks/reset_x/edge_init.py).
These registers have no reset and load behind the slot clock gate. The run
was repeated without that deposit on the final netlists of slice-r2 and
top-r2, with the cell models that ``make reset-x-cells`` writes, once as
the check runs it and once from a copy of the bench that goes on after an
unknown output::

    RESET-X FAIL flag_valid unknown at 652.500 ns (both resets)

The outputs that the bench watches are listed below.

======================================= =====================================
Output                                  Without the deposit
======================================= =====================================
``flag_valid``                          unknown in every cycle from 652.5 ns
                                        to the core reset at 1897.8 ns
``prdata`` of the REPORTS read          ``xxxxxxxx`` at 1798.37 ns
``poly_ready``, ``shot_ready``          never unknown
``pready``, ``pslverr``                 never unknown
======================================= =====================================

The first batch of eight tiles gave none of its 64 reports, and the report
counter counted the unknown flags. After the core reset every later batch
gave its 64 reports and no output was unknown.

Cause
=====

The nets of the top and of all eight slices were dumped from 560 ns and
followed back from ``flag_valid``. The first slice register that was known
and then went unknown is bit 15 of ``right_edge`` in polygon slot 0, at its
first load at 642.5 ns, in every slice. The slot's ``activate`` was 1 and
its pending record bit was a known 0. In each slice the other 63 edge
bits loaded in that window (polygon and shot slot 0) took their record. From there the unknown ran through the
slot's ``end_pixel`` (643.5 ns), the coverage row, the compare windows and
the reporter to the top's report buffer and merge.

In gates the edge's next value is the OR of the load term and two terms of
the adder's top bit, and one of those is unknown::

    _06992_ = x  <- OR3x1_ASAP7_75t_SL _40620_ A=0 B=0 C=x
      _21604_ = 0  <- AOI21x1_ASAP7_75t_R _40612_ A1=1 A2=1 B=0
      _21611_ = x  <- OA222x2_ASAP7_75t_SL _40619_ A1=x A2=x B1=0 B2=x C1=x C2=x

The OA222 term is built from edge bits 12 to 14, the same slope bits and
the carry. ``activate`` reaches it only inside two of its inputs, each
ORed with a term of the old edge and slope, so a known ``activate`` cannot
force it to 0 in four-state logic. At a slot's first load both its edge
and its slope registers are unknown, because the slope is loaded on the
same clock edge. This is X-pessimism of the load multiplexer: the select
is known and the unselected side is unknown.

The start value matters. The check's 0 passes, and 1 or random values in
the edge registers fail at the same 652.5 ns, because the slope's unknown
then reaches the carry terms. With 1 in both the edge and the slope
registers the run passes (2,758 core clock edges checked).

Proof on the netlist
====================

checks/reset_x/edge_load.py takes every register out of slice-r2's final
netlist, so that each register output is a free input, and has Yosys prove
that each of the 768 edge bits takes its pending record bit whenever its
slot's ``activate`` is 1, for every value of every other register and
input::

    SAT proof finished - no model found: SUCCESS!

The same comparison without the ``activate`` condition finds a
counterexample, as it must, and the bad input tests/cases/reset_x_edge_hold.v
(an edge bit that keeps its own value) fails the proof.

Result
======

The unknown is only the load multiplexer's pessimism, so the deposit stays
and the RTL is unchanged. ``make reset-x-netlist`` now runs the proof
first (``reset-x-edge-load``, 41 s), so the deposit is applied only to a
netlist for which the proof holds. On slice-r2 and top-r2 the whole target
passes::

    EDGE-LOAD PASS 768 slot edge flip-flops load their pending record bit when their slot activates, whatever every other register holds
    RESET-X PASS 2758 clk edges and 276 pclk edges checked, no unknown output

The idle slots' ``first_pixel`` registers, which follow the never-loaded
edges, were unknown as well, but the coverage rows stayed known from 560
to 642.5 ns while no slot was live, so no unknown came from them. The
proof covers the edge registers' load only, and the run was traced only to
the first register that went unknown. The deposit still blocks the slope
registers' unknown only through its value of 0.
