.. ============================================================================
.. design_review.rst    Caph-FCV design review findings and fixes
.. ============================================================================

==========================
Caph-FCV design review
==========================

1 Scope
=======

The plan was reviewed before any design work against the requirements
alone, by reviewers who had no part in it. They worked concrete cases
through it and recomputed its budgets. A second reading of the revised plan
then found six more cases, and adding the slice port ``tile_error`` closed
one gap in the counters. Finding R18 follows from setting SLOTS to 12 after
the first synthesis, and R19 from comparing the slice RTL with the
reference model. Findings R20 to R28 come from the same kind of review
of release 1.3's changes (build schedule, spare cells, balance steps and
the top's routing repair), given only the requirements and the changed
plan. Findings R29 to R42 come from the review of release 1.4's change in
metal (specification, section 16), given the requirements, the
specification, the interface document and the integration notes. Section numbers below refer to the Caph-FCV
specification unless another document is named. Runs named "tb run" are
runs of the top-level testbench.

2 Findings
==========

The findings are listed below with the fix now in the specification and
the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Erosion of row r needs rows r + 1 and r + 2. With a row counter that
       could stop inside a tile, rows 62 and 63 of the last tile of a stripe
       were never closed, and with 9 records per tile row 63 left its slice
       16 cycles after it was rasterized, against a limit of 10.
     - high
     - Stages S2 to S6 advance on their own. A tile starts only when its
       records are in or the FIFO is full, then runs 64 rows without
       stopping, and outside rows close the window when no tile follows
       (3.1, 3.2).
     - tb run pause, and the latency assertion of the slice RTL in every run
   * - R2
     - With SLOTS = 8 and tiles of 11 full-height lines, every row carries
       overflow, which is about 5.8 reports per cycle against one output.
       Credit ran out, the block fell to about 64 pixels per cycle, and a
       stop for credit inside a tile broke R1.
     - high
     - A tile starts only with two credits beyond the reservations, and a
       tile that runs out sends one summary for the rest of the tile. Each
       slice has a 16-entry buffer in the top (3.8, 4.2).
     - tb run dense
   * - R3
     - Eleven stacked 6-row trapezoids filled every pending register, and
       the next record blocked the common spine for 5 cycles, giving 0.69
       records per cycle. Behind 8 full-height rectangles, a next-tile
       record with ``y_top`` 0 found no slot because starts were compared by
       row only.
     - high
     - A record FIFO of four entries per stream in each slice, and starts
       compared as (tile, row) (3.3).
     - tb run overflow, tb run virus
   * - R4
     - With MIN_SHOT = 5, a 20 x 20 shot over rows 60 to 79 reaches the
       upper tile with height 4 and was flagged as a sliver. The model
       agreed with the RTL, so the bench could not see it.
     - high
     - A dimension cut by the tile edge is not judged. Slivers that straddle
       a tile boundary are a stated limit in the Caph-FCV integration
       notes (3.6).
     - tb run slivers
   * - R5
     - A right edge from 20.0 with a slope rounded to -163/512 ends at
       -29/512 on row 63, was read as 127.94 pixels, and row 63 covered all
       64 pixels.
     - medium
     - Stepped edges are read modulo 128 pixels. Values from 96 clamp to 0
       and values from 64 to 96 clamp to 64, in the RTL and the model alike
       (Caph-FCV interface, section 3).
     - tb run tolerance
   * - R6
     - The tolerance changed from 2 to 0 during tile 40. Tile 48 sampled 0
       at its row 0 while rows 59 to 63 of tile 40 were still being eroded,
       so they used 0.
     - medium
     - Each row carries the parity of its tile from S0 to S6, which selects
       its tolerance, minimum shot size and tile number from two register
       sets loaded at tile start (3.1).
     - tb run tolerance
   * - R7
     - Software writes tolerance 2 and minimum 4, then ``rst_n`` pulses
       alone. APB still reads 2 and 4 while the slices use the reset
       values.
     - medium
     - On leaving core reset the APB block repeats the copy, and the record
       streams stay not ready until it has arrived (4.3).
     - tb run resets
   * - R8
     - 150 to 250 mW over 8 slices of 5,460 um2 is 3.2 to 5.4 W/mm2.
       Scaling the known mesh result on this kit gives 3.0 to 5.1% at virus
       power against 2.4%.
     - medium
     - The M7 to M9 straps and via arrays are sized for 5.4 W/mm2 over the
       slices, and the top's drop is analysed at floorplan on the bump
       sources. The split of 0.5% and 1.9% stands until those figures show
       otherwise (10).
     - IR analysis of the top at floorplan, recorded in the runs, and the
       per-rail maps of both levels
   * - R9
     - With a stock top tree, slice flip-flops were clocked about 85 ps
       after the top's. At FF about 1,680 slice inputs then miss hold by
       50 to 60 ps, needing some 6,700 hold buffers, and the same lag comes
       off the top's 600 ps on report outputs.
     - medium
     - The top's tree reaches each slice ``clk`` pin early by the slice's
       insertion delay at each corner, and the slice budgets have a minimum
       input delay of 0 (11).
     - Flat timing at SS and FF across both levels before the top's tree
       is frozen, with the spine's hold buffer count in the runs
   * - R10
     - The size check allows 1.5 times the locked cell figures, so 52,000
       and 28,000 admit 78,000 and 42,000.
     - high as raised
     - None to the locked figures, which are twice each estimate on purpose
       as a ceiling against gross growth. The size target is the project's
       own count against 26,000 cells per slice, set by SLOTS at the first
       synthesis (8.1).
     - Cell count of each synthesis and the placed instance count, in the
       runs table and the README's targets
   * - R11
     - Twelve shots fill the FIFO and the pending registers, then
       ``shot_valid`` stays low for 50 cycles. The tile starts, and a
       late record is dropped when it arrives, but rows it covered that had
       already left the slice were reported clean.
     - high
     - Raw overflow on every row for which a stream's ``last`` record is
       not yet taken and the FIFO is empty or its head starts at or before
       the row. Rows of a dropped record carry overflow from the drop on
       (3.4).
     - tb run overflow, tb run stalls
   * - R12
     - With tolerance 2, a dropped shot on rows 10 and 11 removes shot
       coverage there, which breaks the 5 x 5 excess block around row 12
       and clears row 12's excess without any flag.
     - high
     - Reported overflow of row r is the OR of raw overflow over rows
       r - t to r + t of the same tile (3.4).
     - tb run overflow
   * - R13
     - The previous tile, still reporting its last rows, can take the
       credits that let the next tile start, so the new tile has no credit
       left even for its summary.
     - high
     - Each running tile reserves one credit for its summary, and ordinary
       reports need one credit beyond the reservations (3.8).
     - tb run dense
   * - R14
     - A summary report could equal an ordinary report that carries only
       overflow, so the write controller and the counters could not tell
       them apart.
     - medium
     - A summary has gap, excess, overlap and sliver clear and a count of
       the rows it covers, 1 to 64. An ordinary report with those four
       flags clear has a count of 0 (Caph-FCV interface, section 4).
     - tb run dense
   * - R15
     - One dense tile of 22 stacked strips overfills its slice, blocks the
       common spine while that slice finishes its current tile, and the
       block falls to 400 pixels per cycle.
     - medium
     - A stated promise of at most 8 records per tile on average and at
       most SLOTS + FIFO_DEPTH = 16 in tiles n and n + 8 of a stream
       together, which go to the same slice, with the FIFOs in the sizing
       (5.1, 8.1).
     - tb run workload, within the promise; tb run uneven, tiles n and
       n + 8 of up to 20 records, beyond it and still at full rate
   * - R16
     - A plain round robin over the three inputs of each column gives
       slices 0 and 4 a third of the output each and slices 3 and 7 one
       grant in 54, so the eastern slices run out of credit and fall back
       to summaries.
     - medium
     - Weighted merge, with the east input getting 6 of 8 grants at column
       0, 4 of 6 at column 1 and 2 of 4 at column 2, so every slice gets
       one grant in eight (4.2).
     - tb run dense
   * - R17
     - A slice checks the tile numbers of both streams, but the plan gave
       it no port to report a mismatch, so TILE_ERRORS could never count.
     - medium
     - Slice output ``tile_error``, a one-cycle pulse per mismatched tile,
       counted by the top with every pulse of every slice. The slice has
       259 ports (3.9, 8.1).
     - tb run mismatch
   * - R18
     - The plan's virus fills every slot at full throughput. A virus tile
       carries SLOTS records on each stream, and a stream carries one
       record per cycle, so the full tile rate of one tile in 8 cycles needs
       SLOTS <= 8. At SLOTS = 12 a virus tile takes 12 cycles to arrive.
     - medium
     - The virus fills every slot at the full record rate, which gives
       4,096 / 12 = 341 pixels per cycle. The full-rate figures come from
       the workload run (5.3).
     - tb run virus
   * - R19
     - A tile could start once its ``last`` record had reached the FIFO.
       Behind a tile that held two slots to row 63, a tile of 12
       full-height records then started with two records still in the
       FIFO, dropped them at row 0 and flagged all 64 rows, where the
       model starts three cycles later and reports nothing.
     - high
     - A tile starts with a record of its own still in the FIFO only when
       no slot can take it, now or in the next cycle, so a record left
       behind at row 0 is one that needs more than SLOTS slots (3.2).
     - The failing case run on the slice alone before and after the fix;
       tb run overflow (full-height tiles of 12, 6 and 6) and tb run
       uneven, both exact against the model
   * - R20
     - The ECO judged each slice through fixed offsets of its register
       mean from the view's clock-tree midpoint, 7.6 ps at SS and 2.2 ps
       at FF, measured on slice-r6. Moving from slice-r5 to slice-r6 had
       shifted them by 3.5 and 1.7 ps, and the old figures left slices 2
       and 6 at +15.7 ps in flat timing where the ECO read +11.3 ps.
       Release 1.3's slice, with spares and a new route, would be judged
       by slice-r6's figures.
     - medium
     - The view session of every slice build measures the offset at 0 to
       60 ps of slew at ``clk`` and writes it beside the view, and the ECO
       reads it at each pin's slew; a missing table stops the ECO (11,
       14.2). The ECO's content check hashes the tables with the views.
     - Release 1.2's slice: -1.1 ps at SS and -0.6 ps at FF with a sharp
       edge, +6.5 and +4.8 ps at the as-built pin slew; release 1.3's
       build (top-r11): the ECO's last reading lies within 1.7 ps of flat
       timing at SS and 1.3 ps at FF for every slice
   * - R21
     - The 11 ps target of the slices' balance was checked nowhere: flat
       timing failed only above 15 ps, and release 1.2's column 2 at
       -13.8 ps at FF passed.
     - medium
     - Flat timing fails a slice beyond 11 ps from the top's register
       mean at SS or FF, besides the 15 ps bound (11).
     - ``make flat-timing-bad`` (slice 0's cells 20% slower); flat timing
       of every build
   * - R22
     - The balance counted the pin slew's effect by a factor fitted at
       15 to 40 ps, but offered drivers that gave up to 48.6 ps at SS,
       while the plan said the slew stayed under 45 ps.
     - low
     - The measured offset table of R20 reaches 60 ps of slew, so no
       option is extrapolated, and the plan gives 50 ps as the bound of
       the drivers used (11).
     - The offset table of each slice build; ``make top-balance-steps``
   * - R23
     - Taking a spare flip-flop connected its CLK to the nearest leaf.
       In the slice 4,128 of 6,149 flip-flops sit behind the slot clock
       gates, so an added stage could clock only while a slot is busy;
       in the top a fix of a ``pclk`` register could land on a ``clk``
       leaf and chain 8; and a new scan link across leaves needs hold
       delay that a cluster holds only twice (BUFx2, BUFx4).
     - medium
     - The integration notes (section 11.3) require a leaf of the
       register's own clock, behind the same gate or ungated, a chain
       neighbour of the same clock and leaf, and both new links checked
       for hold at FF with the 11 ps in-leaf margin, with the cluster's
       buffers as hold delay.
     - Release 1.4's change (16.3) in trial t14a and again in release
       1.4's build (top-r12): a ``pclk`` leaf, chain 9 between two
       flip-flops of that leaf, links +39.6 and +26.8 ps of hold at FF,
       and ``frozen``, ``equiv``, ``crossings``, the scan checks and flat
       timing passing
   * - R24
     - The repair after the top's global route was set to an 80 ps setup
       margin against a measured loss of 80 to 88 ps, so an endpoint
       repaired to exactly the margin would end at -8 ps.
     - low
     - The margin is 95 ps (``flow/fcv_top/grt_post.tcl``).
     - The ECO stage's first extraction in release 1.3's build
       (top-r11): setup -1.4 ps
   * - R25
     - OpenROAD's hold repair inserts a buffer only where setup slack less
       the setup margin covers it, so with the margin in the stage's one
       repair of setup and hold, hold on every endpoint under about 80 ps
       of setup slack would move to the ECO rounds.
     - low
     - The stage's own repair keeps the flow's setup margin of 0 and
       repairs hold as before; a setup-only repair to 95 ps follows in a
       hook of its own, with the stage's incremental global route.
     - Hold buffers and hold after ``5_1_grt``, and the ECO's hold before
       its edits, in release 1.3's build (top-r11): 325 hold misses met
       with 289 buffers in the stage's repair, +4.1 ps hold on the
       estimate after the setup pass, -2.7 ps at the ECO's first
       extraction
   * - R26
     - The top's sign-off reads the slice's own run (``levels``, ``power``,
       ``ir``) but its step needed only the top's build, so it held only
       while the slice's sign-off ended first, and the two runs together
       would take 6 + 10 + 4 + 1 threads.
     - low
     - ``signoff-top`` waits for ``signoff-slice`` to end (14.1).
     - A run of ``flow/scripts/signoff_build.sh`` on a stub ``make`` with
       a slow ``signoff-slice``: ``signoff-top`` starts after it
   * - R27
     - The integration notes still said that the top's tree is built on the
       routed slice's views and that the top was built on the views in
       ``slice_abstract``.
     - low
     - Integration notes, sections 2 and 6, rewritten for the early and
       final views.
     - Reading of both documents
   * - R28
     - The 35 um reach was derived from the slice's slack (244 ps at the
       5th percentile) and applied to the top with no figure of its own.
     - low
     - The top's own figure is given: 198.6 ps at the 5th percentile of
       its flip-flops' D pins on release 1.2's final top, with 151 under
       144 ps, for which a fix needs a nearer spare or a repeater (15.2).
     - STA of release 1.2's final top at SS in ``func`` mode, all D pins
   * - R29
     - The requirements keep a frozen design's RTL and scripts as they are and
       put an ECO's RTL change in ``eco/`` as a patch with a configuration of
       its own. Section 16 changes ``rtl/`` behind a parameter and judges the
       change with the top's own configuration, so the build no longer signs
       off release 1.3's top, and the base's tie to release 1.3 rested on
       one netlist comparison.
     - high
     - Kept as planned, because release 1.4 replaces release 1.3's top and
       ``rtl/`` holds one design, the changed one. The base is rebuilt from
       it with the parameter at 0 by release 1.3's flow unchanged, and every
       build holds the base to release 1.3's DEF and GDS digests
       (``make base-check``, 16.5). The top's configuration carries
       ``[frozen]`` under the same locked limits.
     - ``make base-check`` and ``make base-check-bad`` in ``make signoff``;
       record Access error flag in metal, release 1.4, section 2
   * - R30
     - The change needs three NOR cells and a cluster holds two NOR2 cells, so
       the third came from the next cluster and emptied the nearest
       cluster's NOR2 cells for the next change.
     - medium
     - An OAI21 with B on the cluster's tie-high net is a NOR2, and each NOR
       takes the nearer free NOR2 or OAI21 (16.3), so all eight spares come
       from one cluster. The spares check prints the reach of the free
       spares after the change.
     - Run metal-d2 (record Access error flag in metal, release 1.4): all eight spares from cluster 00;
       free spares within 34.5 um of every cell
   * - R31
     - Chain 9 grows from 65 to 66 flip-flops and gains one inversion, so
       patterns and a shift simulation built from release 1.3's chain
       report miscompare, and section 16 did not say that the report is
       written again.
     - medium
     - The stage writes the new chain report, which the scan checks read,
       and the integration notes give the new length (16.3).
     - Scan shift of the changed top on the new report: chain 9, 66
       flip-flops, PASS (run metal-d2)
   * - R32
     - Relinking chain 9 took the nearest flip-flop whatever its link, so a
       hold buffer or a link across two leaves could be left behind and
       the new link miss hold at FF.
     - medium
     - The neighbour is the nearest flip-flop whose link to the next is a
       plain wire within one leaf (16.3), and both new links must hold at
       FF with 11 ps (``metal_report.tcl``).
     - Run metal-d2: hold at FF of the two links +39.6 ps and +26.8 ps in
       both modes
   * - R33
     - The rule had no case for the last flip-flop of chain 9, whose QN feeds
       the ``scan_out[9]`` buffer.
     - low
     - The neighbour is taken among the flip-flops that have a next one on
       the chain, so the last is never taken.
     - ``metal_eco.tcl`` (reading of the script)
   * - R34
     - The plan did not say how equivalence pairs the RTL's register with a
       spare flip-flop of another name that has no reset pin.
     - medium
     - Equivalence pairs the registers itself; the register is reset through
       D in both designs, so their next states compare from equal starts.
     - ``signoff`` ``equiv`` and ``rtl`` on run metal-d2: 6 of 6 items each
   * - R35
     - Interface sections 6 and 9 gave different outcomes for an access held
       across an APB reset: served as new (section 9) or completed
       normally (section 6).
     - medium
     - Section 6 now says that such an access completes as section 5.2 gives
       for its kind at that time, as section 9 does.
     - tb run apb, resets (the testbench's APB reset cases)
   * - R36
     - The tap ``reset_n`` was named the synchronized reset, which in test
       mode differs from the synchronizer register for two edges.
     - low
     - The tap is defined as ``test_mode ? presetn : reset_stage_2``, the
       reset that the APB block's registers take (16.3), and
       ``metal_query.py`` proves the tapped net equal to it.
     - ``metal_query.py`` in run metal-d2: 2 nets match
   * - R37
     - A STATUS read whose setup cycle ends at the first edge of an APB
       reset captures read data bit 2 = 1 while the flag is cleared at the
       same edge.
     - low
     - No fix: the access cannot complete while ``presetn`` is low, and
       ``prdata`` is valid only at completion (interface, 5.2).
     - Reading of the interface, sections 5.2 and 6
   * - R38
     - ``[frozen]`` compares with the base of the same build, so a base that
       differs from release 1.3 would pass, and the mask list would be
       taken against the wrong layout; the layer list could not fail.
     - medium
     - ``make base-check`` compares each level's DEF and GDS digests with
       release 1.3's committed list and fails on a difference, and
       ``make masks`` fails when a layer other than M1 to M9 or V1 to V9
       differs (16.5).
     - ``make base-check-bad`` (a changed digest) and ``make masks-bad`` (a
       moved M3 shape) fail as they must
   * - R39
     - Read data register 2 also ends the counter copy from the core domain,
       bounded at 1 ns, and the change adds an AO22 and two routes to it.
     - low
     - Named in 16.3, and timed at that endpoint by the stage.
     - Run metal-d2: setup at SS +706.5 ps at the D of read data register 2
       in ``func``
   * - R40
     - The integration notes gave 58 spare flip-flops in the top, where 31
       clusters hold 62.
     - low
     - Corrected: 62 in the top, 61 free after the change.
     - Scan shift check of the changed top: 61 spare flip-flops off the
       chains
   * - R41
     - Section 16.4 named only ``frozen``, ``equiv`` and ``rtl``: the spares
       check would fail on eight unnamed taken spares, R23's conditions
       were not named, and section 12 listed no test of the new bit.
     - medium
     - 16.4 lists the own checks of the changed top, and the spares check
       takes the stage's list of taken spares (``--taken``).
     - Spares check with the list: 8 taken, 0 unused (run metal-d2);
       ``make spares-bad`` (a spare in use that the list omits)
   * - R42
     - Five words of the integration notes, section 11.3, had letters
       replaced by spaces.
     - low
     - Restored.
     - Reading of the document
