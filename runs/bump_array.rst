.. ============================================================================
.. bump_array.rst    bump array at the requirements' pitch
.. ============================================================================

==============================
Bump array at the 50 um pitch
==============================

The requirements bring power in on M8 and M9 from bumps at 50 um pitch
over the whole block. Releases 1.1 to 1.4 put each rail on its own 50 um
grid with VSS offset from VDD by 25 um in x and y, so bumps of the two
rails stood 35.4 um apart. This record gives the array that replaces that
lattice, the check that holds it, the ECO that moved release 1.4's layout
onto it, a new build of the top that reaches the same layout from the
floorplan, and the sign-off, IR maps and views of the result.

1 The array
===========

``flow/fcv_top/floorplan.py`` now places the bumps on one square array at
50 um, centred on the die, with as many sites as keep each 16 um pad
inside the core margin: 10 columns by 3 rows on the 517.968 um x 150.930 um
die. The rails alternate along both axes, VDD in the lower left corner,
so each rail has 15 bumps, each bump's nearest bumps (50 um) carry the
other rail, and the nearest bumps of its own rail lie 70.7 um away. The
M8 and M9 straps keep their pitch of 50 / 9 = 5.556 um, VDD and VSS
alternating. Every bump centre lies a quarter of that pitch (1.389 um)
from a VDD strap and from a VSS strap, so each pad lands on three straps
of its own rail. The array starts 12.5 um, or 2.25 strap pitches, from
the old lattice's first point in x and in y, so the strap phase that the
generator writes is the old one (4.8173 um in x, 1.8539 um in y, in the
floorplan files of release 1.4's build rel17 and of the new build), and
no strap moves. The feed points of the sign-off IR analysis, written by
``flow/fcv_top/supply_pins.tcl`` at the floorplan stage, are the three
strap pieces under each pad, 45 a rail, and signoff/fcv_top.sources.toml
is their committed copy.

2 The check
===========

The top floorplan check (``flow/fcv_top/check_top_floorplan.py``, run by
``make top-ci`` and ``make top-final-checks``) now holds every pair of
bumps of the plan, of either rail, to at least 50 um, compared exactly in
the plan's units, checks that the nearest bumps of each bump carry the
other rail, and that each bump has one M9 pin inside its pad. On release
1.4's own placed top (rel17, ``3_place.odb`` with its floorplan) it
failed::

    FAIL bump pitch: 60 bumps, closest 35.355 um apart (VDD at 271.484 12.965, VSS at 246.484 37.965), at least 50 um

``make top-ci-bad`` gives the plan release 1.3's lattice
(tests/cases/top_bumps_25um_lattice.py) and must fail on the same line.

3 Release 1.4's layout on the array
===================================

``make top-bumps-eco`` (``flow/fcv_top/bumps_eco.tcl``) removes the VDD
and VSS pins of the routed base and of the change, places them again
from the new floorplan with ``supply_pins.tcl``, and runs each variant's
finish stages again (fill, final report and GDS), with eight threads. It
ran on a copy of rel17's build (run top-r13, with the flow, checks and
sign-off files of commit 6a5b361) in 11.5 min. For both variants the
final DEF equals rel17's line for line outside the PINS entries of VDD
and VSS (``flow/scripts/def_digest.py``; the base's digest is release
1.3's, 7e67f459...), and the final GDS differs from rel17's in two layers
alone (``flow/scripts/gds_digest.py --by-layer``): M9's pin shapes,
180 to 90, and its labels, 60 to 30. ``make base-check``, which compares
the base with release 1.3 outside the supply pins, and ``make masks``,
which lists the change's layers against that base (the same 11 layers as
release 1.4), passed in the own layout checks of the copy.

A new build of the top from the new floorplan (run b33: the top's steps
of ``make signoff`` with their thread counts, on a copy of rel17's slice
results) gave the same placement and clock tree as rel17, instance by
instance, and a final base whose DEF is top-r13's byte for byte (SHA-256
cdaaecda...) and whose GDS is top-r13's once the dates are zeroed
(2e463ac1...). It took 95 min; the change stage was not run on it. A
clean ``make signoff`` therefore reaches the base of record without
``make top-bumps-eco``, which stays in the tree for the record and runs at
commit 6a5b361.

4 Sign-off
==========

``make signoff-slice`` on a copy of slice-r10's results (run slice-r11,
six jobs, 26 min) ended ``SIGNOFF PASS fcv_slice: 28 passed``, with the
figures and IR maps of slice-r10: 0.160% on VDD and 0.144% on VSS.
``make signoff-top`` on top-r13 (ten jobs, 40 min) ended ``SIGNOFF PASS
fcv_top: 31 passed; not applicable: antenna, rebuilt, faults``. Its record
run wrote the 20 figures of top-r12 unchanged to runs/signoff.csv: setup
slack +14.5 ps and hold slack +5.0 ps, 64.123 mW at TT. The ``ir`` check
fed each rail at the 45 points of signoff/fcv_top.sources.toml and read
0.473% on VDD (3.31 mV at u_slice_5's feed point) and 0.461% on VSS
(3.23 mV at u_slice_2's), at most 1.9%. ``make own-checks-ir`` then
passed: the combined drop of slice-r11 and top-r13 at 1.25 times virus
power is 0.791% on VDD and 0.757% on VSS, at most 3%
(runs/ir_combined_after.txt). The group lines of both runs are in
runs/signoff_fcv_slice.txt and runs/signoff_fcv_top.txt.

5 IR maps on the array
======================

The maps before the hot-spot work were drawn again on the array (run
bump-ir1): the sign-off's power and IR analysis with the array's feed
points on a copy of top-r12's final database whose grid
``flow/fcv_top/grid_rebuild.tcl`` built again with M7 at two straps a
mesh pitch, as before the top's hot-spot work, the bump pins removed
before the grid and placed again after it (``GRID_PINS_AGAIN=1``). Built
around the old pins, pdngen had cut the M9 straps at them (172 pieces a
rail against 92), and a rebuild with the delivered four M7 straps read
0.493% and 0.479% where the flow's grid reads 0.473% and 0.461%. With the
pins placed after the grid, that rebuild reads 0.473% and 0.461%, the
flow's figures, so the before maps differ from the delivered grid only
in M7.

========= ===== ============ ========= ===== ===============================================
Map       Rail  Worst        Threshold Spots Places
========= ===== ============ ========= ===== ===============================================
before    VDD   4.515 mV     3.386 mV  6     Feed points of slices 4, 0, 5, 1, 7 and 3
before    VSS   4.098 mV     3.073 mV  6     Feed points of slices 2, 3, 6, 7, 1 and 5
after     VDD   3.312 mV     3.386 mV  0     none
after     VSS   3.227 mV     3.073 mV  1     Feed point of slice 2, (324.6 to 328.0, 31.1 to 34.5) um
========= ===== ============ ========= ===== ===============================================

The after maps are the sign-off's of top-r13, drawn by ``make ir-maps``
and judged by the thresholds of the before maps. The one spot left is the
feed point of slice 2 on VSS: the top's analysis feeds each slice's
current at one node of the slice's M6 pins, and the spot measures the via
arrays around that node (specification, section 10.2). On release 1.3's
lattice the same analysis read 2.542 mV and 2.507 mV with four such spots
a rail.

6 Views
=======

``make views`` on slice-r10 and top-r13 gave VIEWS PASS at both levels
(run handoff-a9, 8.5 min at two threads). Against release 1.4's views
(handoff-a8) only the top's LEF and GDS changed, besides the date line of
each SPEF: the LEF's VDD and VSS pins are the three M9 strap pieces under
each of the 15 pads of their rail, 45 shapes a rail where release 1.4 had
90, and the GDS carries those pins and their labels on M9's pin and label
data types. The Liberty views, netlist, SDC files and the slice's views
are the same byte for byte.
