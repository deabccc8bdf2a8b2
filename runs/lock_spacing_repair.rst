.. ----------------------------------------------------------------------------
.. lock_spacing_repair.rst    Lock hold and commit spacing repair, both outlines
.. ----------------------------------------------------------------------------

=========================================
Lock Hold and Commit Spacing Repair
=========================================

1. Repair
=========

Two faults of the RTL, each shared by the reference model, were repaired
and both outlines laid out again from the repaired RTL.

* A commit that raised ``LOCK_COUNT`` above the current run of inside
  dumps cleared a held lock at the next dump and set ``LOST``, although no
  dump had left ``LOCK_THRESH``. The loop derived lock afresh from the run
  at every dump. A set lock now holds while the dumps stay inside, and
  ``rec_loop`` registers ``error_inside & (stat_lock | (lock_run_next >=
  dump_lock_count))``.
* ``rec_regs`` registered its ready term in every ``clk_core`` cycle from
  ``run_count >= 1088``, so the term followed the run count by one clock
  cycle, not one run cycle. On a continuous stream a held-back switch
  committed at the Q word of run cycle ``q + 1092``, and a gap of one or
  more cycles before word ``q + 1090`` let it commit at ``q + 1090``. The
  spacing is now counted to 1,090 and also holds in the run cycle whose
  end brings the count there, and it is combined with the registered ready
  term of the loads and the offset product, so the commit run cycle is
  ``q + 1092`` with or without gaps.

The unit tests of the loop and of the register block carry a case for each.
The loop's raises ``LOCK_COUNT`` from 1 to 255 with every dump inside and
then steps a pilot reference to give the first dump outside. The register
block's writes a switch right after a commit on a continuous stream and on
the same words with gaps of 1 to 40 cycles before words ``q + 1089`` to
``q + 1092``, each expected to commit at ``q + 1092``, with late switches
as controls. Broken copies that restore the old logic make the new cases
fail, as the closing lines of the bad-input runs show.

.. code-block:: text

   unit-rec_regs             BENCH PASS 110 cases, 427 checks
   unit-rec_loop             BENCH PASS 4 cases, 14800 run cycles
   registered_spacing        BENCH FAIL: 28 misses in 7 of 110 cases; spacing 7
   lock_follows_count        BENCH FAIL: 3179 mismatches; count_raise 3179
   lock_held_outside         BENCH FAIL: 1423 mismatches; count_raise 1423

The loop's unit bench printed ``BENCH FAIL`` and exited with status 0
before, so it could not fail a make target; it now stops through
``$fatal``. ``LOST`` is checked for the lock repair only through the lock
status that the loop's bench checks and the register block's own ``LOST``
cases, since no unit bench joins the loop to the register block. The
locked top-level bench passed its 16 cases unchanged on the repaired RTL.

2. Layouts
==========

The repaired RTL was laid out in the working tree, the standard with 8
threads in every stage and the compact with 6, side by side, each build in
eight to ten minutes. The layouts signed off, run 66 and C13, stand at
commit ``57bcb54``. The runs are given below with the final stage's
figures, the standard's at 666 ps and the compact's at 714 ps.

.. table:: Layouts of the repaired RTL

   ====  ===================================================  =====  ====  ===========
   Run   Change                                               Setup  Hold  Decision
                                                                     FF
   ====  ===================================================  =====  ====  ===========
   61    release 1.5's scripts                                +7.1   +5.0  base
   62    61, ``expect_q`` on a leaf of its own, 12 ps later   +2.6   +4.8  dropped
   63    C13's scripts                                        +7.1   +5.0  step kept
   64    63, ADC hold margin 4 ps, macro clock cap BUFx8      +7.1   +4.0  slew failed
   65    63, ADC hold margin 4 ps, faster delay buffers,      +7.1   +4.0  cap kept
         macro clock cap BUFx10
   66    63, macro clock cap BUFx10                           +7.1   +5.0  signed off
   C9    release 1.5's scripts                                n/k    n/k   slew failed
   C10   accepted-word group split where no leaf meets slew   +24.2  +7.6  step kept
   C11   C10, ECO port setup aim 33 ps                        +29.6  +7.6  step kept
   C12   C11, accepted-word shift 16 ps                       +23.8  +7.3  dropped
   C13   C11, delay buffer ahead of a leaf short of the aim   +29.6  +7.6  signed off
   ====  ===================================================  =====  ====  ===========

Run 61 was built again twice from the clock tree stage on the scripts of
C10 and C11 to the same final DEF, so the slew bound and the split leave
the standard's tree as it was. Run 63's final DEF differs from run 61's
(``e49687c9ba04579a18d1882133f456e6`` against
``683a333045cf74dcf6f8f090025ab4cb``) by the ECO's trial of a delay
buffer, which it took out again, and its figures are the same. Run 66's
final DEF is ``0c607922240fe96ac0bcb50d921ef6d4`` and C13's
``7d742e4dbd3bc80b3e9cb798b671d75a``; C13 was built again on run 66's
scripts, whose settings give the compact its own macro clock cap, to the
same final DEF.

3. Port register leaves of the compact
======================================

The repair places the combined ready term's logic beside ``run_count`` in
the register block. In C9 the accepted-word registers ``run_control``,
``run_output``, ``run_lane0``, ``run_lane1`` and ``commit_control`` stood
at x = 112 to 124 um, next to the register block, and ``commit_lane0``,
``commit_lane1`` and ``expect_q`` at x = 47 to 62 um, so their shared leaf
spanned 76 um. The clock tree picked the leaf by arrival alone, a BUFx2,
and the ECO kept it, which left 116 ps of slew at SS on their clock pins
against the 60 ps limit, and the final stage's check failed.

The tree now takes only a feed and buffer that drive a group within the
leaves' slew aim of 52 ps, and splits a group that none can drive at its
widest gap. At C10's placement even a BUFx8 on the tap's net left the
eight registers 63 ps of slew, and the group split into the three western
registers and the five eastern ones. The split met slew (53.6 ps at the
final stage), but both leaves arrived before the mean at SS after
routing, and the sign-off's timing read the accepted-word registers at
+22.9 to +29.3 ps, below the compact's 30 ps goal.

The ECO slows a leaf only while its group's setup is short of the
outline's aim, and the standard's 13 ps left C10 unchanged, so the compact
takes 33 ps (C11). The western leaf then went from a BUFx6f to a BUFx2
(+38.5 ps setup, +10.2 ps hold at FF), but the eastern one gained 0.6 ps
from a BUFx4 to a BUFx2, because the smaller leaf's slew raised the
registers' setup time by nearly what its delay gave. A larger shift at
the tree (C12, 16 ps) overshot: the nearest feed within the slew aim came
10 ps past it, the port registers ended further from the mean at SS than
the sign-off's bound of 35.7 ps, and setup fell to +23.8 ps. In C13 the
ECO puts a delay buffer ahead of a leaf still short of the aim and sizes
the leaf again behind it. At SS the buffer adds more setup than it takes
hold at FF, and the eastern leaf took a BUFx2 ahead of a BUFx3 (+35.7 ps
setup, +12.4 ps hold at FF). The final stage's worst path is then a
register path, lane 1's NCO into its mixer at +29.6 ps, and the port
registers stand 25.0 ps after the mean at SS.

4. The standard at 666 ps
=========================

Run 63's sign-off at 666 ps failed two goals besides the pending clock
power: setup (+8.2 ps against 10 ps) and the static drop on VDD (2.62%
against 2.56%). Its total power, 141.53 mW, met its goal.

The worst setup path runs from ``adc_iq`` into ``expect_q``. The other
seven accepted-word registers on the same leaf have +17.3 to +17.5 ps of
setup at SS with 10.6 to 11.5 ps of hold at FF in the final stage, while
``expect_q`` has +7.2 ps with 9.9 ps, a window of 17.1 ps, because its
data takes one gate more at SS than its shortest path at FF. Three
attempts missed.

* A leaf of its own, 12 ps later than the group (run 62): the repair put
  hold buffers on the ADC inputs' shared logic, the other seven fell to
  +1.1 ps in the ECO and the worst path to +2.6 ps.
* A delay buffer ahead of the leaf at the ADC inputs' 5 ps hold margin
  (run 63): none was taken.
* The same at a 4 ps margin with BUFx6f and BUFx8 delay buffers as well
  (run 65): on its routed database every delay buffer and leaf size
  added 14 to 46 ps of setup and took 9 to 40 ps of hold at FF, the least
  a BUFx6f ahead of the BUFx6f leaf (+21.5 ps of setup, +0.8 ps of hold),
  so none kept the margin.

The standard therefore keeps the 5 ps margin and no delay buffer, and its
setup at 666 ps stays at the sign-off's +7.6 ps on run 66.

The drop stood at lane 0's first alignment memory's clock buffer, a
BUFx12f where the channel between the alignment memories meets the north
edge, beside the second memory's buffer, its delay buffer and the
coefficient memory's buffer, which the legalizer had pushed 20 um from its
pin into that channel (the coefficient memory's own pin faces a gap too
narrow for a cell). A cap of BUFx8 on the macro clock buffers (run 64)
left 67 ps of slew at the alignment memories' two clock pins against the
final stage's 60 ps limit. Placing the coefficient memory's buffer beyond
its macro's open edge found no chain within the 50 ps macro slew limit
over the 42 um to the pin, and the clock tree stage stopped. A cap of
BUFx10 (run 65) gave 2.43% on VDD in the sign-off with 55.7 ps of slew,
and run 66 takes it.

5. Sign-off
===========

Run 66 and C13 were signed off in the working tree with ``--record`` and
``-j 12`` (the compact with ``-j 10``), one run at a time. The closing
lines are given below. The first run at 714 ps failed its goals only on
the pending row of total power, whose goal it met (133.12 mW), so the row
was dropped and the run repeated on the same layout.

.. code-block:: text

   SIGNOFF FAIL koel_rec_1500 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
           fail setup_slack_ns: 0.007586 (at least 0.01)
           fail clock_power_mw: 8.9033 (at most 8.6) [open: ...]
   SIGNOFF OPEN koel_rec (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
           fail clock_power_mw: 8.4441 (at most 8.16) [open: ...]
   SIGNOFF FAIL koel_rec_compact (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
           fail clock_power_mw: 8.6215 (at most 8.16)

The figures are given below against release 1.5's layouts of the folded
RTL before the repairs (runs 60 and C8, Release 1.5 Build Record).

.. table:: Sign-off figures before and after the repairs

   ==========================  =============  =============  =============  =============
   Figure                      Run 60         Run 66         C8             C13
   ==========================  =============  =============  =============  =============
   Setup at SS, 666 ps         +10.2 ps       +7.6 ps        n/a            n/a
   Setup at SS, 714 ps         +56.8 ps       +54.1 ps       +37.0 ps       +32.8 ps
   Hold at FF                  +5.0 ps        +4.6 ps        +3.7 ps        +6.8 ps
   Power, 666 ps               142.06 mW      141.52 mW      n/a            n/a
   Power, 714 ps               133.63 mW      133.12 mW      132.41 mW      132.85 mW
   Clock power, 666 ps         9.37 mW        8.90 mW        n/a            n/a
   Clock power, 714 ps         8.88 mW        8.44 mW        7.85 mW        8.62 mW
   Drop on VDD, 666 ps         2.36%          2.43%          n/a            n/a
   Drop on VDD, 714 ps         2.21%          2.27%          1.83%          1.82%
   Wire length                 384,039 um     384,067 um     367,255 um     361,675 um
   Branch buffers              192            133            85             158
   clk_core spread at SS       63.6 ps        56.9 ps        40.9 ps        65.6 ps
   ==========================  =============  =============  =============  =============

The spreads are the final stage's. Every other check passed in all three
runs, among them the lock, the bench (16 cases, latency 19 cycles,
throughput 100%), coverage, the mutants (28 of 30 and 17 of 20 caught),
the gate-level runs, equivalence of the routed netlist with the RTL,
DRC, LVS, timing at every corner and the drop on VSS. The project's own
checks of both layouts passed (floorplan and scan with their bad inputs,
views, equivalence, scan shift over 17 chains, spare cells with their bad
inputs, the saturation record on the routed netlists, and the release
targets with the open entries named), as did the source checks (20 of 20).

CI's entry, ``.ci/run``, ran from a clean clone of commit ``6163ef3`` with
an empty home folder and passed 46 of 46 checks in 795 s, both outlines
side by side at 8 and 6 threads, in 5.3 GB. Its final DEFs equal those of
runs 66 and C13 byte for byte.

The compact's clock tree stage was run again on release 1.5's compact
placement (commit ``a9dca42``, C8) in a scratch folder to compare the two
trees. C8's has 655 leaves and 85 branch buffers, C13's 766 and 158. The
difference lies in a few gated trees and one tap, given below, whose
registers the repaired RTL's placement spread wider, so that more
clusters within 25 um and more branches reach them.

.. table:: Compact leaves (L) and branch buffers (B) by root, C8 and C13

   ===================================  =======  =======
   Root                                 C8       C13
   ===================================  =======  =======
   East north tap                       31 L     52 L
   East south tap                       11 B     21 B
   West south tap                       26 L     35 L
   Lane 0 pilot 0 correlator's gate     18 L     37 L
   Lane 0 mixer's gate                  9 L      23 L
   Lane 1 mixer's gate                  12 L     23 L
   Both FIRs' gates                     12 B     29 B
   ===================================  =======  =======

6. Not checked
==============

* The release build under the release bars (``make signoff`` from a clean
  clone beside the lock) was not run, since no configuration passes.
* The compact's clock power and spread had one scratch trial of the tree
  stage with a 40 ps skew bound, which gave the same tree; no other tree
  and no placement change was tried on C13's placement.
* Run 62 and C12 were judged by the final stage alone, and C11's layout
  was not signed off.
* ``LOST`` after a ``LOCK_COUNT`` raise is not checked at the top level;
  the loop's unit test checks the lock status and the register block's
  cases check ``LOST`` on a fall.
