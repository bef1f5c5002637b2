.. ============================================================================
.. mutants.rst    mutant survivors and the tests that answer them
.. ============================================================================

==================
Mutant survivors
==================

The sign-off mutants check draws mutants in one instance each, so a
directed case must reach every slice and every slot. The survivors seen so
far and what answers each are listed below. Both draws passed their bars
(26 of 30 over all modules, 14 of 20 in control logic) in every run.

======================================================== ============ ===============================================
Survivor                                                 Draw         Answer
======================================================== ============ ===============================================
``fcv_icg.sv:18`` test enable stuck at 0 (shot slot 1)   top, 21:25   Shows only when ``scan_en`` or ``test_mode``
                                                                      rises; ``[[inserted]]`` now holds both at 0
``fcv_slice_ctrl.sv:190`` dropped-row limit never        top, 21:25   Caught by tb run overflow: SLOTS + 1
cleared (slice 5)                                                     full-height records and a record dropped
                                                                      after the last one is taken, on every slice
``fcv_compare.sv:69`` excess window bit 44 stuck at 0    slice, CI    Caught by tb run mismatch: an eroded band
                                                         rehearsal    whose first surviving column walks all 64
                                                                      columns at tolerance 0, 1 and 2
``fcv_slot.sv:52`` right edge LSB stuck at 1 in the      slice, CI    Caught by tb run slivers: 12 records with
end-pixel rounding (shot slot 8)                         rehearsal    edges on and one step past a pixel centre
``fcv_slot.sv:151`` ``!activate`` stuck at 1 in          slice, CI    No zero-delay test can show it (below)
``pending_due`` (shot slot 11)                           rehearsal
``fcv_icg.sv:18`` pending clock gate of poly slot 2 on   slice, CI    No zero-delay test can show it (below)
the inverted clock                                       rehearsal
======================================================== ============ ===============================================

Each caught survivor was planted by hand in a scratch copy of the project,
limited to the named slot, and the named run failed on it, for example
"tile 0260 slice 0: seen row 0 column 44, expected no report" for the edge
rounding.

Two survivors change no output in a zero-delay simulation, and the reasons
were worked from the RTL:

- A slot activates only if its pending record matched ``next_row`` in the
  cycle before. In the activating cycle ``next_row`` has moved on by one, so
  the pending record cannot be due again, and the ``!activate`` term never
  decides ``pending_due``.
- A slot never loads in the cycle it activates, because loading needs a
  free pending register. With the inverted clock, the pending register
  takes the same FIFO head half a cycle early, and nothing reads it before
  the next rising edge. Only static timing can see the half-cycle path.

A probe in the scratch copy confirmed that neither condition arose in any
of the twelve runs. That is a count over the runs, not a proof.

The top's draw first ran over the whole design, slices included. Its
mutated model is flattened into one compile, which had not finished after
the check's 60 minutes (commit 17ba980)::

    ERROR mutants      0 of 1 items passed, 3763 s
        error run: make had not finished after 60 minutes

The slice is a hardened block with its own configuration, which draws its
mutants through the same bench, so the top's configuration now keeps
``fcv_slice`` out of its draw. The top's draw then compiled and ran in five
minutes. It caught 26 of 30 over all modules and 18 of 20 in control logic,
and left the six survivors below.

======================================================================= ===========================================
Survivor                                                                Answer
======================================================================= ===========================================
``fcv_apb.sv:196``, ``!config_launch`` stuck at 0                       Caught by tb run apb: a CONFIG write during
                                                                        the copy of the write before
``fcv_skid_buffer.sv:36``, ``!main_valid`` stuck at 0 (dealer, polygon) Caught by tb run stalls: twin streams while
                                                                        the spine stops
``fcv_reset_pipe.sv:17``, first stage stuck at 1                        Caught by tb run resets: a counter read at
                                                                        the earliest pclk edge after each release
``fcv_top.sv:394``, ``scan_en`` of slice 5 stuck at 0                   No port test can show it (below)
``fcv_core_regs.sv:202``, GAP_REPORTS carry into bit 24 stuck at 1      Out of reach of a bench run (below)
``fcv_core_regs.sv:206``, OVERFLOW_REPORTS saturation stuck at 0        Out of reach of a bench run (below)
======================================================================= ===========================================

The two caught survivors were first checked on the check's own mutated
model, built with the new bench and selected by number. The top's draw was
then run again in full (``signoff run signoff/fcv_top.toml --only
design,bench,mutants``, 9.5 minutes) and gave the figures below.

========================== ============== ==============
Draw                       Before         After
========================== ============== ==============
All modules                26 of 30       27 of 30
Control logic              18 of 20       19 of 20
Simulation of all runs     31.7 s         34.6 s
========================== ============== ==============

The run times were measured on a loaded machine. The runs simulate 130,558
cycles, against 128,877 before the new tests.

With ``!config_launch`` stuck at 0, a pending copy is dropped one cycle
after it is set, whether it was launched or not. A CONFIG write that lands
while an earlier copy is under way then never reaches the core, and
CONFIG_BUSY falls when the earlier copy completes. The apb run now writes
CONFIG = 0 and at once the setting of its second phase, checks that
CONFIG_BUSY is set, waits for it to clear and runs the phase. On the mutant
the tiles ran with CONFIG = 0::

    BENCH FAIL at cycle 4429: tile 0118 slice 0: seen 0118000a05 (tile 0118 row 0 column 0 G-O-- count 5), expected 0118000a03 (tile 0118 row 0 column 0 G-O-- count 3)

With ``!main_valid`` stuck at 0, the dealer's polygon register counts as
full whenever the spine is stopped, even when it is empty. A record offered
then goes to the skid register, ``poly_ready`` falls one cycle early and
the record leaves one cycle late. No record is lost, so only the cycle of
each transfer shows it. The stalls run now ends with a phase of twin
streams. Its tiles hold SLOTS + 9 records in 3-row steps, more than a slice
can take at once, so the spine stops and starts as the rows advance. Both
streams carry the same rows and the same scripted gaps of 0 to 2 cycles,
and only their edges differ. The same loading rules apply to both streams,
so the bench requires every record to be taken on both streams in the same
cycle. The mutant failed it::

    BENCH FAIL at cycle 4002: twin streams apart: poly valid 1 ready 0 record 1449, shot valid 1 ready 1 record 1449

The other four were worked from the RTL:

- With the first stage of the reset pipeline stuck at 1, the core logic
  leaves reset one ``clk`` cycle after the synchronized reset instead of
  two. This was first held to be invisible at the ports, because the
  interface document bounds the rise of ``poly_ready``, ``shot_ready`` and
  CORE_READY from above only (section 6). A counter read at the earliest
  ``pclk`` edge now catches it (section on the current draws below).
- The ``scan_en`` pin of a slice drives only the test enables of its clock
  gates, as ``scan_en | test_mode``, because the chains are stitched on the
  placed database. The interface document defines ``scan_en`` high only in
  the shift mode, where ``test_mode`` is 1 and holds the gates open by
  itself. In the functional mode ``scan_en`` is 0. In every defined mode the
  gates therefore see the same test enable with the mutant as without it.
  The check sets such mutants aside on a clock gate's own pin, but this one
  sits on the pin of the kept slice, which its analysis does not enter.
- Bit 24 of a counter changes only after 0xFFFF00 = 16,776,960 events, and
  GAP_REPORTS counts at most one report per cycle. The bench simulates about
  4,000 cycles of the whole block per second, so this needs more than an
  hour, against 40 s for all runs. The same expression on the low bits is
  caught (``&high[k-1:0]`` inverted in REPORTS, by tb run stalls).
- Saturation needs 2^32 - 1 events, which is further out of reach still.

Current draws
=============

Both configurations were run at commit 91a2275 (runs fn-top-1 and
fn-slice-1) and again at commit 143b36a with the new test (runs fn-top-2
and fn-slice-2), each as ``signoff run signoff/NAME.toml --only
lock,design,bench,mutants,coverage -j 2``. The top's draw left four
survivors and the slice's two. The verdict on each survivor is listed
below.

============================================================== ========== ========== =========================================
Survivor (mutant number)                                       Before     After      Answer
============================================================== ========== ========== =========================================
``fcv_reset_pipe.sv:17``, first stage stuck at 1 (top 0)       survived   caught     tb run resets, release 6
``fcv_top.sv:394``, ``scan_en`` of slice 5 stuck at 0 (top 10) survived   survived   Not visible in a defined mode (above)
``fcv_core_regs.sv:202``, GAP_REPORTS carry into bit 24        survived   survived   Needs 16,776,960 reports (above)
stuck at 1 (top 13)
``fcv_core_regs.sv:206``, OVERFLOW_REPORTS saturation stuck    survived   survived   Needs 2^32 - 1 reports (above)
at 0 (top 108)
``fcv_icg.sv:18``, pending clock gate of poly slot 2 on the    survived   survived   No zero-delay test can show it (above)
inverted clock (slice 4)
``fcv_slot.sv:151``, ``!activate`` stuck at 1 in               survived   survived   Equivalent (above)
``pending_due`` (slice 93)
============================================================== ========== ========== =========================================

With the first stage of the reset pipeline stuck at 1, the core reset
state that the APB block sees rises at the fourth ``clk`` edge after
``rst_n`` rises instead of the fifth (specification, section 6.2). It
crosses to ``pclk`` through a two-stage synchronizer. When a ``pclk`` edge
falls between the fourth and the fifth ``clk`` edge, the APB block sees
the core leave reset one ``pclk`` period early. The resets run now
releases ``rst_n`` eleven times, moving the release by one ``clk`` period
against ``pclk`` each time, and sets up a REPORTS read for the second
``pclk`` edge after the fifth ``clk`` edge. The APB block cannot have seen
the release by then, so the read must end with PSLVERR. On the mutant the
seventh release failed::

    BENCH FAIL at cycle 6554: release 6: REPORTS set up at the second pclk edge after clk edge 5 gave 00000000 pslverr 0

The check rests on the APB block judging a counter read by the core state
that it sees at the read's setup edge, as this block does. The interface
document leaves the outcome of a counter read in the first cycles after
``rst_n`` rises free (section 6), so this test holds the block to the
specification's edges, which are tighter than the interface document's
promise.

The two counter mutants stay out of reach. A bench may not reach inside
the design (the design check counts such places in its item
``bench/inside``), so neither counter can be preset near its limit and then
driven by real reports. No port sequence gets there within the 40 s of all
runs.

The figures of the four runs are listed below.

================================= ============ ============ ============ ============
Figure                            fn-top-1     fn-top-2     fn-slice-1   fn-slice-2
================================= ============ ============ ============ ============
All modules                       27 of 30     28 of 30     29 of 30     29 of 30
Control logic                     19 of 20     19 of 20     19 of 20     19 of 20
Lines covered                     99.57%       99.57%       100%         100%
Branches covered                  99.35%       99.35%       100%         100%
Cycles of the resets run          64,870       67,176       64,870       67,176
Simulation of all runs            32.0 s       37.1 s       23.9 s       33.0 s
Bench check                       422 s        500 s        797 s        1,091 s
Mutants check                     756 s        879 s        1,078 s      1,435 s
================================= ============ ============ ============ ============

The machine carried a load average of 13 to 43 on its 15 cores during these
runs, and the check times follow the load rather than the bench. Measured
back to back on one core, the twelve runs of the top's bench took 29.2 s of
CPU time before the change and 28.6 s after it, which is within the spread
between repeats. The runs simulate 132,864 cycles, against 130,558 before
the new test.
