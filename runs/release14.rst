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
