.. ----------------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

=========================
Koel-REC Design Review
=========================

1. Findings
===========

The plan was worked through case by case against the requirements before the
RTL was written. The table lists each fault that a concrete case showed, the
fix taken into the specification, and the test or run that covers it. Bench
runs are named by their ``+test`` argument, and the review checks are
the directed model checks of ``make review-cases``.

.. table:: Review findings

   ====  ==============================================  ========  ====================================================  ===============================
   Id    Failing case                                    Severity  Fix                                                   Covered by
   ====  ==============================================  ========  ====================================================  ===============================
   R1    Valid low for five cycles. A delayed copy of    Serious   ``rp_valid`` follows the run cycles that load the     ``gaps_a``, ``gaps_b``
         ``adc_valid`` marks a frozen word valid again             output register, once the pipeline is filled.
         and drops the words behind it.                            Latency counts run cycles.
   R2    INT_COUNT 64, DELAY 300. Four corrections are   Serious   Corrections are tagged with the first position of     ``window_*``
         ready before window 0 reaches the mixer, and              their window and queued (eight entries). DELAY has
         one register applies the wrong one.                       a lower and an upper bound (specification 5.4).
   R3    DELAY 130 to 160. A free-running window         Serious   Tags replace the counter. A commit restarts the       ``gaps_a``, ``gaps_b``
         counter then marks every boundary 30 samples              windows at the commit sample.
         late.
   R4    TAPS 24. A transposed FIR cannot switch all     Serious   New coefficients apply to the products of words       ``gaps_a``, ``gaps_b``
         taps at one boundary, so a direct-form model              from the commit word on. The model is transposed.
         disagrees on 23 samples.
   R5    Pilots at m +/- 40 degrees, m near 180. The     Serious   ``e = d1 + wrap(d2 - d1)/2``.                         ``acquire``
         mean of two wrapped phases locks inverted.
   R6    Reset with the ADC idle. Gated registers see    Serious   Every gate enable is run OR reset, and reset has      reset check, ``reset_core``
         no edge and keep their power-up values.                   priority over D enables.
   R7    Core reset released on a Q word. The first      Serious   ``adc_iq`` places every word. A Q word with no I      ``reset_core``
         word kept is I or Q by chance.                            word before it since reset is not accepted.
   R8    Core reset after the acknowledge crossed. The   Serious   Crossing hold registers have no reset and load only   ``reset_both``
         ring takes cleared read data as good.                     on a new access. A reset near an acknowledge gives
                                                                   the right data or a failed status.
   R9    Macros turned R90 so that their pins face the   Serious   Macros stand upright (N or FN) with channels on       floorplan check, global route
         centre line need 193 um of row against a                  their pin edges, mirrored in pairs.
         54 um band.
   R10   Upright macros leave 630 um2 in their band      Serious   Bands set by unit area from the first synthesis,      first placement density
         for 1,700 um2 of tracking logic and hold                  macros and tracking in 36 to 68% of the width.
         buffers.
   R11   A 14,000-cell FIR lane contradicts the          Serious   About 750 cells a tap a lane, FIR band 4 to 38%.      cell count per unit, stall and
         one-third scaling at 8 taps.                                                                                    broadcast report
   R12   The outline figure gave 61% utilization.        Minor     The outline is derived from the first synthesis.      floorplan check
   ====  ==============================================  ========  ====================================================  ===============================

2. Second review
================

A second reading of the plan found four more cases, and writing the units
found a fifth. Each is settled in the specification and the reference
model.

.. table:: Second review findings

   ====  ==============================================  ========  ====================================================  ===============================
   Id    Failing case                                    Severity  Fix                                                   Covered by
   ====  ==============================================  ========  ====================================================  ===============================
   S1    NCOs at +/-300 MHz, DELAY 200 to 204 in both    Serious   The mixer phase subtracts ``B = 2 DELAY F``, so the   ``window_*``, review checks
         lanes. The relative phase of the subbands                 phase follows the source position and not DELAY.
         moves by 154 degrees and the crossover
         cancels.
   S2    Pilots at +/-289.13 MHz with TAPS 24 differ     Serious   A programmed reference is subtracted from each        ``acquire``
         by 180 degrees at the FIR output, so the                  pilot's phase before the half difference. Pilot NCOs
         half difference flips by 180 degrees with                 start at 0 after reset.
         noise and the loop cannot settle.
   S3    INT_COUNT 64, DELAY 400. A commit that only     Serious   A commit keeps the queue. Only the partly filled      ``gaps_*``, review checks
         changes coefficients flushes five finished                window is discarded.
         corrections, and 400 samples lose their
         correction.
   S4    A switch written with the ADC idle never        Serious   The switch is answered done at once and shows         ``registers``
         commits. Acknowledged at once it lets                     ``SWITCH_PENDING``. Until the commit, staging
         firmware restage DELAY before the commit.                 writes, profile writes and further switches are
                                                                   answered busy, and reads go on.
   S5    DELAY 500. The commit marker reaches the        Serious   A commit's Q word comes no earlier than run cycle     ``registers``
         mixer NCO 1,028 run cycles after the port,                ``q + 1092``, where run cycle ``q`` holds the
         but a second commit 64 run cycles later                   previous commit's Q word. The active set then
         hands the NCO the newer frequency.                        outlasts the marker's path at the largest DELAY.
   ====  ==============================================  ========  ====================================================  ===============================

3. Speed grade review
=====================

The plan of the 1.50 GHz grade, one layout signed off at 666 ps and at
714 ps, was read for faults in operation, at limits and mode changes, and
against the budgets before it was built. The findings and the run or check
that covers each are given below.

.. table:: Speed grade review findings

   ====  ==============================================  ========  ====================================================  ===============================
   Id    Failing case                                    Severity  Fix                                                   Covered by
   ====  ==============================================  ========  ====================================================  ===============================
   G1    The bench runs at 714 ps, so the 1.50 GHz       Serious   ``design.json`` stays at 714 ps. The 1.50 GHz         1.50 GHz configuration's power
         grade has no power figure, and at 666 ps the              configuration runs its workload at 666 ps, and the    and ir checks; ``make
         locked ``reset_crossing`` case holds the core             crossing and reset scenarios run at 666 ps outside    crossing-1500`` and its bad
         reset for 52.6 ns, below the 55.3 ns minimum.             the locked bench with the 1.50 GHz reset minimum.     input target
   G2    Port budgets scaled with the period leave the   Serious   The outside delays stay 465 ps west and 320 ps east   1.50 GHz configuration's
         top 32 ps and 20 ps short, since the routes               at 1.50 GHz.                                          timing check, ``make
         beyond the pins do not get faster.                                                                              check-views``
   G3    At 666 ps the static drop reaches about 2.7 to  Serious   Macro power for the drop scaled by 714/666; the       1.50 GHz configuration's ir
         2.8% and block and top together pass 3%.                  drop of each rail aims at release 1.2's 2.56%.        check and goal
   G4    The crossing bounds of one 714 ps period are    Serious   Each bound is the mode's own ``clk_core`` period.     sdc and exceptions checks, the
         1.07 periods at 666 ps, so their reasons are                                                                    held-word assertions in every
         false there.                                                                                                    bench run
   G5    Two figures of the plan were wrong: the clock   Minor     8.90 mW and about 16 ps are used.                     release targets, release record
         power aim and the slack to be found at 666 ps.
   ====  ==============================================  ========  ====================================================  ===============================

4. Metal-only change review
===========================

The plan of release 1.4, ``CLIPPED`` and the ``ID`` revision made with
release 1.3's spare cells on its routed layout, was read for faults in
operation, at limits and mode changes, and against the budgets before it
was built. The findings and the run or check that covers each are given
below.

.. table:: Metal-only change review findings

   ====  ==============================================  ========  ====================================================  ===============================
   Id    Failing case                                    Severity  Fix                                                   Covered by
   ====  ==============================================  ========  ====================================================  ===============================
   T1    The FIR's clip register holds its value         Serious   The flag takes the clip term qualified by the         ``gap`` run of the saturation
         through an ADC gap, so a flag set from it                 accepted-word strobe that loads ``adc_clip``, so it   record runs on the patched RTL
         alone sets with ``adc_clip`` at 0 and defeats             sets exactly when ``adc_clip`` loads a 1.             and the ECO netlist; unit case
         a clearing write made in the gap.                                                                               and broken copy ``clipped_
                                                                                                                         without_run``; review case T1
   T2    Rerouting the changed nets replaces their       Serious   Taps add branches alone. The change is routed in a    frozen check of both ECO
         wiring on V5 to M7, and the router moves                  scratch layout where every other net and the kept     configurations (base layers,
         neighbours and clock trunks, which breaks the             wiring are special wiring, and the new wiring is      clock tree, V5 to V9); record's
         frozen layers and the clock power aim.                    spliced in on M2 to M5.                               changed layers and shapes
   T3    No existing write select fits the clear of      Serious   Each lane's clear is request, write, that lane's      ``lanes`` and ``clear_edge``
         bit 2. Reusing ``LOST``'s clear leaves 0x4                ``LOCK`` decode and write data bit 2; the gates are   runs; unit cases and broken
         without effect, and the either-lane select                counted by kind, with loop0 and loop1 as overflow     copies ``clipped_clear_both_
         without the request clears both lanes and                 groups.                                               lanes`` and ``clipped_clear_
         stays asserted.                                                                                                 bit1``; review case T3
   T4    The 714 ps configuration's aims were missing.   Minor     Setup of at least 30 ps and power within 0.5% of      1.40 GHz ECO configuration's
                                                                   release 1.3 at 714 ps.                                goals
   T5    The plan said no buffer can be added, though    Minor     Each group's buffer stays free for the longest net;   release record, spare check
         each group holds a spare buffer.                          none was needed.
   ====  ==============================================  ========  ====================================================  ===============================

5. Release 1.5 plan review
==========================

The plan of release 1.5, release 1.4's function folded into the RTL, the
standard outline laid out again at both grades and a compact derivative of
at most 24,000 um2 at 1.40 GHz, was read for faults in operation, at limits
and mode changes, and against the budgets before it was built. The findings
and the check or run that covers each are given below.

.. table:: Release 1.5 review findings

   ====  ==============================================  ========  ====================================================  ===============================
   Id    Failing case                                    Severity  Fix                                                   Covered by
   ====  ==============================================  ========  ====================================================  ===============================
   U1    The compact outline cannot meet the 63%         Serious   The 63% outline stays the standard's, the block's     ``make check-floorplan`` on both
         starting utilization: cells and macros need               reference design. The compact's outline is set by     outlines (the standard at 63%
         a die near 27,480 um2, over the 24,000 um2                its own locked limit, and its starting utilization    within its tolerance, the
         limit.                                                    is reported against its own derivation.               compact against its own
                                                                                                                         derivation); README and
                                                                                                                         specification section 11
   U2    Folding only the RTL, model and case            Serious   Every file of the patch is folded, the broken         ``make ci``: ``unit-rec_regs``,
         generator leaves the unit test expecting                  copies are made again against the folded RTL, and     ``reset-xcheck``,
         ``ID`` 0x4B520001 and two broken copies that              the saturation record runs' must-fail copy is made    ``review-cases``, ``clipped-*``
         no longer apply.                                          by a patch.                                           and every broken copy failing
   U3    The new lock fails every landing before the     Serious   The fold is the first commit of the release, and      ``signoff-sources`` (lock check)
         fold, and old releases rebuilt beside it.                 an earlier release is rebuilt beside a lock of its    on the folded RTL; Koel-REC
                                                                   own commit's locked copies or with none.              Release History, section 2
   U4    Release 1.4's targets measured against          Serious   The standard takes release 1.3's base-layout          ``make check-targets`` and both
         release 1.3's DEF fail on a new layout by                 targets with release 1.4's power aims, pins frozen    standard configurations' goals
         construction.                                             to release 1.2's start.                               on the new layout
   U5    The plan's compact figures were off the grid    Serious   The largest legal outline: core 190.08 x 118.80 um    the compact limits'
         and over the limit.                                       in a die of 194.40 x 123.12 um.                       ``die_area_um2`` goal and the
                                                                                                                         compact's floorplan check
   U6    The compact's cell region carries about 15%     Minor     M8 and M9 offsets derived again per outline; the      the compact's ``ir`` check and
         more current density and loses grid straps.               drop is judged on the routed compact.                 drop goal
   U7    The channel rule's buffer area did not give     Minor     The rule takes the BUFx2 master's 0.0729 um2.         specification section 11.2
         the stated channel widths.
   U8    Pins placed by absolute position fall           Minor     The compact's pins are placed by their share of       the compact's floorplan check
         outside the compact die.                                  each edge.                                            and frozen pin order
   U9    A second flow raises CI's time and disk.        Minor     Both are measured and stated.                         Release 1.5 Build Record
   ====  ==============================================  ========  ====================================================  ===============================
