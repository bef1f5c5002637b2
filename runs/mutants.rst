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
``fcv_reset_pipe.sv:17``, first stage stuck at 1                        No port test can show it (below)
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
  two. Nothing behind it moves before the core has received CONFIG, and
  that copy starts only when ``core_running`` has crossed to ``pclk``. The
  mutant can therefore move the end of the copy, and with it the rise of
  ``poly_ready``, ``shot_ready`` and CORE_READY, one ``pclk`` period
  earlier, and only when a ``pclk`` edge falls in the cycle gained. The
  interface document gives these times as upper bounds only (section 6), so
  no port test can tell the mutant from the design. The pipeline depth is
  specified at the slice ports, which are inside the top.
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
