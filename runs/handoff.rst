.. ============================================================================
.. handoff.rst    hand-off views and virus activity, run handoff-a1
.. ============================================================================

====================================
Hand-off views and virus activity
====================================

Run handoff-a1 built the hand-off views and the power virus's activity of
the layouts of record, slice-r2 and top-r2, with the make targets of the
commits that add them. The final databases, netlists and SPEF were copies
of those runs' results, and the top read the slice views in its own
slice_abstract/ folder.

Views
=====

``make views VIEWS_THREADS=1`` built both levels in 12 min 9 s, on a
machine shared with other runs, and ended with ``views: the top was built
on the slice's hand-off views``. The corner sessions took the times below.

============ ========= ========= =========
Level        SS        TT        FF
============ ========= ========= =========
fcv_slice    70 s      67 s      65 s
fcv_top      90 s      88 s      75 s
============ ========= ========= =========

The read-back passed at both levels::

    netlist: 259 ports
    LEF: 259 signal pins, supply pins VDD VSS, 121.176 x 61.02 um
    fcv_slice_slow.lib: 259 pins, 462 timing arc sets
    VIEWS PASS fcv_slice
    netlist: 341 ports
    LEF: 341 signal pins, supply pins VDD VSS, 517.968 x 150.93 um
    fcv_top_slow.lib: 341 pins, 537 timing arc sets
    fcv_top_func.sdc: clocks clk pclk
    VIEWS PASS fcv_top

The slice's LEF and its three Liberty models are byte for byte those in
the top flow's slice_abstract/ folder, on which top-r2 was built and
signed off. ``make views-bad`` failed both bad inputs as it must (a slice
LEF without ``flag_ready``, and a missing 6_final.odb).

One difference between two orders of the same session was found and is
not explained. With the slice's SPEF read before its SDC, the model's
clock-to-output arcs came out 27 ps later at SS (``flag_valid`` 338.2 ps at
1.44 fF, against 310.9 ps), although ``report_checks`` gave the same path
in both orders: 327.2 ps at 1.44 fF with the 5% late derate, which is
311.6 ps without it. The script reads the SDC first, as the top flow's
abstract does, so its models equal those that the top was built on and
match the underated path within 1 ps. The models' arcs were not compared
with flat timing beyond this one path.

Virus activity
==============

``make virus-activity`` built the bench with both final netlists in
Verilator and ran ``+test=virus`` on two threads::

    phase 0: 341.33 pixels and 1.0000 records per cycle over 232 tiles
    phase 0: streams stopped for 0 and 0 cycles
    FIGURE cycles 4359
    BENCH PASS

Two attempts failed first. Built with tracing, Verilator 5.046 stopped on
the bench's clock loop::

    %Error: Internal Error: tb/fcv_tb.sv:1554:7: ../V3Localize.cpp:210: AstVarRef not under function

and ``-fno-localize`` crashed it elsewhere. The loop now takes its half
period into a variable first. With it, ``signoff run --only bench`` of
the top passes (16 of 16 items, 512 pixels and 1.0 record a cycle), and
``--only design`` passes at both levels. The second build traced no name with a leading underscore, which
is most of the flow's cells and nets, and its SAIF annotated 395,063 pins.
``--trace-underscore`` mended that. The figures of the three builds are
listed below.

==================================== ============ ============ ============
Figure                               Split, -O1   Groups, -O0  Final
==================================== ============ ============ ============
Build, two threads                   stopped      21 min       43 min
Virus run                            n/a          80 s         275 s
SAIF                                 n/a          47 MB        177 MB
Pins annotated from the SAIF         n/a          395,063      945,100 of 962,429
Power replayed at TT                 n/a          54.05 mW     51.61 mW
==================================== ============ ============ ============

The first build, split into 268 files at -O1, had compiled 42 of them
after 15 minutes and was stopped. The final build's time includes about
30 minutes of verilation on a loaded machine.

``make virus-power`` (OpenSTA, one thread, 280 s) linked both netlists
flat at TT with their SPEF and read the SAIF. The 17,329 pins that it
did not annotate take their clock's activity. The replayed 51.61 mW lies
0.54% under the sign-off figure of 51.89 mW, which adds the top's own
4.23 mW to eight times the slice's 5.957 mW from the slice's own run.
With the same model, ``+test=workload`` ran in 223 s (3,869 cycles, 512
pixels and 1.0 record a cycle), and its SAIF replayed at 46.96 mW.

Not run
=======

The Liberty models were not compared with flat timing beyond the one path
above, and the mode SDC files were read back but not used for a timing run.
Neither level is signed off, and the views carry the misses of slice-r2 and
top-r2 listed in signoff/pending.
