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
the trial build and the release build rel17. Runs named rel16 are
release 1.3's build.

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

4 Trial build t14a
==================

Trial t14a is the build steps of ``make signoff`` with its thread counts,
run in a clean clone of commit 2ee5e71 (the parameter and the top's
flow setting, nothing else of the change), followed in the same clone,
after a ``git pull`` to commit 69214f8, by the remaining steps of the
schedule: ``top-metal`` beside the slice's sign-off, then the top's
sign-off beside the own layout checks, then the IR checks. The machine
also ran the development runs, the testbench's mutants and a CI rehearsal
during the slice's and the top's routes, so those two steps ran about
20 min longer than in rel16.

============================ ========== ======== ================================
Step                         Wall (s)   Threads  Result
============================ ========== ======== ================================
slice-grt                    971        14       passed
slice-final                  5,518      7        passed
top-early-route              5,396      7        passed
top-signoff-build            2,579      8        passed
top-metal                    1,150      8        passed
signoff-slice                1,650      6 jobs   SIGNOFF PASS fcv_slice, 28 passed
signoff-top                  2,503      10 jobs  SIGNOFF PASS fcv_top, 31 passed
own-checks-layout            2,309      4        every check passed
own-checks-ir                6          2        every check passed
============================ ========== ======== ================================

The base equals release 1.3. Both final DEFs have the SHA-256 of rel16's
(slice ``19d197c0...``, top ``c3bb51cf...``), and so had the top's
placement, tree, route and fill databases, all but the global route's,
which differs in its bytes and not in the route that follows from it.
The change stage gave a final DEF equal to metal-d2's, so its figures in
section 3 are t14a's too.

Both levels signed off under the release bars. The top's release run
passed 31 checks, ``frozen``, ``equiv``, ``rtl`` and ``goals`` among them,
with these lines from the tool:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fcv_top: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 24 (report.json). Setup +14.5 ps at SS,
hold +5.0 ps at FF and 64.12 mW are release 1.3's figures, since the
change moves no worst path. The own checks of the changed top gave the
following results.

================================ ==========================================================
Check                            Result in t14a
================================ ==========================================================
Base against release 1.3         both DEF and GDS digests equal runs/release13_digests.txt
Masks                            11 layers changed: M1 to M6, V1 to V5
Spares                           8 taken and in use, 612 free, free reach 34.5 um at worst
Top floorplan and scan targets   61 spare flip-flops off the chains, 1 taken, SLVT 5.7%
Scan shift                       10 of 10 chains, chain 9 with 66 flip-flops
Four-state reset run             2,758 clk and 276 pclk edges, no unknown output
Flat timing                      setup +33.6 ps (SS), hold +4.7 ps (FF); slices -6.1 to -0.0 ps (SS), -7.1 to +3.4 ps (FF)
Combined IR at 1.25 x virus      0.654% VDD, 0.628% VSS
================================ ==========================================================

Every figure but the spares and chain 9 is release 1.3's, because the
change moves no worst path and no cell. Each check's bad input failed as
it must, the new ones too (``base-check-bad``, ``masks-bad``,
``metal-query-bad`` and the spares check's taken list).

In the same clone ``make views`` gave VIEWS PASS at both levels, and
``make virus-activity`` and ``make virus-power`` read 50.222 mW at TT
with 98.1% of pins from the SAIF, against release 1.3's 50.221 mW (run
handoff-t14a).

5 Testbench and review
======================

The testbench gained 407 lines and changed none, so no expectation of
release 1.3 moved (tb/fcv_tb.sv against e0c80c0). Its author wrote the
checks from the interface text alone. On the RTL the bench passed 16 of
16 items, coverage 4 of 4 (99.58% of lines, 99.36% of branches) and
mutants 3 of 3. None of sign-off's 50 drawn mutants fell in the new
logic, so seven were made by hand in a copy of the RTL. Six were caught:
set on every completion, never set, cleared by any read, set by a STATUS
read, reset to 1, and the flag in bit 3. One survived: setting the flag
on ``pslverr_q`` without ``complete``. ``pslverr_q`` is high only while
an access is completing, and a probe found no ``pclk`` edge in either run
where it was high without a completion, so under the APB protocol the
two are the same. This is argued, not proved. Copies of the RTL without
the clear by a STATUS read, without the clear by the APB reset, and
without the flag (parameter at 0) each failed the bench.

The bench's author listed points that the interface text left open. Three
were clarified in the interface document: the STATUS read whose setup
cycle falls in an APB reset, an access held through an APB reset, and
CONFIG_BUSY after a refused CONFIG write. Others stay as they were and
are older than this release: when CONFIG_BUSY and CORE_READY change around
a reset, where the 8-cycle copy time starts, the PSLVERR of a CONFIG write
during a core reset, which the bench allows either way, and the counters
reading 0 in the core-reset sweep, where only PSLVERR tells the two
outcomes apart.

The review of the changed plan gave findings R29 to R42 (design review).
Four changed the stage: each NOR may be an OAI21 with B tied high (R30),
the chain neighbour is taken on a plain link within one leaf (R32), the
base is held to release 1.3 by digests in every build and the mask list
fails on a non-metal layer (R38), and the spares check takes the list of
taken spares (R41).

6 Release build rel17
=====================

Release 1.4 is ``make signoff`` in a fresh clone of commit fc80b77, with
the lock beside it and nothing copied in (runs slice-r10 and top-r12),
started 2026-12-28 18:30:21 on a machine of the same kind as release
1.3's build but not the same one. Beside it ran, at its start, a run of
sign-off's bench (78 s on two cores), and from 18:39 on, at the lowest
priority and one or two threads, a floorplan-stage run of the top for
other work (about 12 min), grid rebuilds of a copy of its final top (two
of about 2 min each, during signoff-top) and queries of a few seconds.
The step times below come from build/signoff_timeline.txt.

============================ ========== ======== ================================
Step                         Wall (s)   Threads  Result
============================ ========== ======== ================================
slice-grt                    776        14       passed
slice-final                  3,823      7        passed
top-early-route              3,733      7        passed
signoff-slice                1,230      6 jobs   SIGNOFF PASS fcv_slice, 28 passed
top-signoff-build            2,033      8        passed
top-sources-check            0          1        passed
top-metal                    940        8        passed
signoff-top                  1,997      10 jobs  SIGNOFF PASS fcv_top, 31 passed
own-checks-layout            1,832      4        failed: scan-shift-top
own-checks-ir                5          2        every check passed
============================ ========== ======== ================================

The build took 9,598 s (2 h 40 min), against 5 h. Its one failure was in
the scan shift check of the top, before any shift: Verilator's
hierarchical build ran the slice block's verilation twice at once under
``make -j 3``, because its generated makefile names the block's wrapper
and its makefile as two targets of one rule, and the C++ compile read a
header that the second run was writing ("field 'TOP' has incomplete
type"). The same check had passed in rel16 and t14a. Commit 1e496d6 runs
a hierarchical build with one make job and keeps the threads for
verilation. In the same clone, after a ``git pull`` to that commit,
``make scan-shift-top`` passed (10 of 10 chains, build 154 s) and then
the whole step ``make own-checks-layout`` ran again on the same
databases, in 31 min at four threads beside the views and the virus
replay below: every check passed, with the results in the table below.

Both levels signed off under the release bars. The top's release run
gave these lines:

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  rtl          6 of 6 items passed, 263 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS fcv_top: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 24 (report.json). The slice's release run
gave SIGNOFF PASS fcv_slice with 28 passed. The figures are t14a's:
setup +41.4 ps (SS) and hold +10.5 ps (FF) in the slice, +14.5 ps and
+5.0 ps in the top, 7.516 mW for a slice over the virus tile rows and
64.12 mW for the block, and static drops of 0.160% and 0.144% in the
slice and 0.363% and 0.358% in the top. The change stage's report, its
spares, distances and the setup and hold of every changed path equal
t14a's (section 3). runs/signoff.csv is the record run's of this build.

The base is release 1.3's: each final DEF has rel16's SHA-256 and each
GDS rel16's digest (``make base-check``). The final top of the change
has the DEF SHA-256 ``a3554f0f8b6485d8...`` and the GDS digest
``a09b62e5da6fe92f...``.

================================ ==========================================================
Check                            Result in rel17
================================ ==========================================================
Base against release 1.3         both DEF and GDS digests equal runs/release13_digests.txt
Masks                            11 layers changed: M1 to M6 and V1 to V5
Spares                           8 taken and in use, 612 free, free reach 34.5 um at worst
Top floorplan and scan targets   61 spare flip-flops off the chains, 1 taken, SLVT 5.7%
Scan shift                       10 of 10 chains, chain 9 with 66 flip-flops
Four-state reset run             2,758 clk and 276 pclk edges, no unknown output
Flat timing                      setup +33.6 ps (SS), hold +4.7 ps (FF); slices -6.1 to -0.0 ps (SS), -7.1 to +3.4 ps (FF)
Combined IR at 1.25 x virus      0.654% VDD, 0.628% VSS
================================ ==========================================================

In the same clone ``make views`` (two threads) gave VIEWS PASS at both
levels in 8 min, and ``make virus-activity`` (four threads, 22 min) and
``make virus-power`` read 50.222 mW at TT with 901,260 of 918,480 pins
(98.1%) from the SAIF, as in t14a (run handoff-a8).
