.. ----------------------------------------------------------------------------
.. commit_ready_register.rst    Registered commit ready term, both outlines
.. ----------------------------------------------------------------------------

==============================
Registered Commit Ready Term
==============================

1. Change
=========

The commit spacing repair (Lock Hold and Commit Spacing Repair, section
1) formed ``commit_ready`` from a registered switch term and a
combinational spacing term, ``(run_count >= 1090) | (run & (run_count ==
1089))``. ``koel_rec`` takes ``commit_take = accept & adc_iq &
commit_ready`` at the west pins, so the ``run`` term made a one-cycle path
from the port register ``run_control`` through the register block back to
the port registers ``commit_lane0``, ``commit_lane1`` and
``commit_control``. Before the repair ``commit_ready`` was a register.

The ``run`` term never decides a commit at the ports. Accepted words
alternate between I and Q, a commit takes a Q word, and ``run_count``
restarts at the commit, so the run cycle in which ``run`` is 1 and
``run_count`` stands at 1,089 holds the 1,090th word after the commit, a Q
word, and the word at the pins is an I word. ``commit_take`` is 0 in that
cycle with or without the term.

``commit_ready`` is now one register again. Its input is the settled
switch term ANDed with the spacing one edge ahead, ``(run_count >= 1090) |
(run & (run_count == 1089))``, so the register equals the settled switch
and ``run_count >= 1090`` in every cycle. The reference model's register
block keeps the same register.

The register block's unit test keeps its held-back switches on continuous
and gapped streams and gains gaps of three cycles before words ``q +
1086``, ``q + 1087``, ``q + 1088`` and ``q + 1091`` and of one cycle before
``q + 1091``. Every case expects the commit at the Q word of ``q + 1092``.
Two broken copies are run: ``registered_spacing`` restores the spacing of
1,088 without the lookahead, as before the spacing repair, and
``spacing_lags`` drops the lookahead alone.

.. code-block:: text

   unit-rec_regs             BENCH PASS 115 cases, 487 checks
   registered_spacing        BENCH FAIL: 28 misses in 7 of 115 cases; spacing 7
   spacing_lags              BENCH FAIL: 33 misses in 11 of 115 cases; spacing 11

The locked top-level bench passed its 16 cases on the new RTL, and the
source checks passed 20 of 20.

Six unit benches (among them the ring bench) printed ``BENCH FAIL`` and
ended through ``$finish``, so their make target passed on a miss. The
target now also needs a ``BENCH PASS`` line and no ``BENCH FAIL`` line. It
failed at once on the ring bench, which read ``CLIPPED`` as X in the lock
registers (6 errors) because it left the register block's FIR saturation
inputs undriven. The bench now ties them low and passes.

2. Layouts
==========

Both outlines were laid out from the new RTL in the working tree, the
standard with 8 threads in every stage and the compact with 6, side by
side. The runs are given below with the final stage's figures, the
standard's at 666 ps and the compact's at 714 ps.

.. table:: Layouts of the registered commit ready term

   ====  ============================================  =====  ====  =======  ===========
   Run   Change                                        Setup  Hold  Spread   Decision
                                                              FF    SS
   ====  ============================================  =====  ====  =======  ===========
   67    run 66's scripts, new RTL                     +21.5  +4.4  54.0     spares failed
   68    67, no late leaf upsizing at the tree stage   +12.3  +5.1  51.6     dropped
   69    67, far spare flip-flops moved, 10 um limit   +25.5  +5.1  54.2     step kept
   70    69 with a 20 um limit                         +22.6  +5.2  54.5     signed off
   C14   C13's scripts, new RTL                        +29.7  +6.8  48.2     step kept
   C15   C14, compact ECO setup margin 32 ps           +31.9  +6.8  48.1     signed off
   C16   C15 with run 69's scripts                     +29.6  +7.3  42.0     dropped
   ====  ============================================  =====  ====  =======  ===========

The port registers now stand together at the west pins. In run 67 (and
runs 69 and 70, which share its placement) all
eight accepted-word registers lie within x = 3.5 to 6.3 um, where run 66's
placement (the same as run 61's) had ``run_control``, ``run_output``,
``run_lane0`` and ``run_lane1`` at x = 75 to 77 um, ``commit_control``,
``commit_lane0`` and ``commit_lane1`` at 21 um and ``expect_q`` at 7.7 um.
In C15 the ``run`` registers and ``commit_control`` stand at x = 80 to
81 um and ``commit_lane0``, ``commit_lane1`` and ``expect_q`` at 61 um,
against 112 to 124 um and 47 to 62 um in C13.

The clock trees shrank with them, as given below: leaf and branch buffers
of both clocks in the routed netlist, before (run 66, C13) and now (run 70,
C15).

.. table:: Clock tree leaves and branch buffers

   =========  ==========  ==========  ==========
   Outline    Before      Now         C8
   =========  ==========  ==========  ==========
   Standard   726, 133    703, 134    n/a
   Compact    766, 158    656, 68     655, 85
   =========  ==========  ==========  ==========

The compact's ECO repairs setup toward its margin and stopped 0.3 ps short
of 30 ps on five register paths in C14 (lanes' halfband sums and NCO into
mixer paths, +29.66 to +29.80 ps). The compact's margin is now 32 ps, 2 ps
above its +30 ps aim, and C15 ends at +31.9 ps. The standard keeps 30 ps
and its rebuild on the new settings gave run 67's final DEF again.

CI's run on run 67 failed the spare check: the builder had hung
``spare_out1_ff1`` on the band sum group's spare leaf, 30.6 um away,
against the check's 20 um, and no register leaf lay within the tree's
10 um reach, so the tree stage kept the builder's leaf. The tree stage now
moves such a flip-flop to the nearest leaf of spare flip-flops within
reach. Triggered at 10 um (run 69, C16) the rule also moved one compact
flip-flop whose leaf passed the check, and C16's ECO then stopped at
+29.6 ps on a FIR adder path, where neither a margin of 32 ps nor a pass of
single timed changes (tried on C16's routed database) gained anything.
Triggered at the check's own 20 um, measured between centres as the check
measures it, the rule moves only ``spare_out1_ff1`` (run 70, farthest
spare leaf 17.6 um), and the compact rebuilds to C15's final DEF.

Run 70's final DEF is ``3dfe6635296cd65442709a714c9e9cb5``, C15's
``29d4a004cdc1f66f00af91f63d9764ae``. The compact's release targets check
passed 13 of 13 layout targets on C15, the standard's 6 of 6 on run 70
with its clock spread (54.5 ps) and uncommon clock path (133.4 ps) open.

3. Sign-off
===========

Run 70 and C15 were signed off in the working tree with ``--record`` and
``-j 12``, one run at a time, each in about 22 minutes. Run 67 had been
signed off the same way first: its run at 666 ps failed its goals only on
the pending row of setup, whose goal it met, so that row and the
compact's clock power row were dropped. The closing lines of run 70's and
C15's runs are given below.

.. code-block:: text

   SIGNOFF OPEN koel_rec_1500 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
           fail clock_power_mw: 8.7429 (at most 8.6) [open: ...]
   SIGNOFF OPEN koel_rec (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
           fail clock_power_mw: 8.29 (at most 8.16) [open: ...]
   SIGNOFF PASS koel_rec_compact: 30 passed; not applicable: antenna, levels, faults, record

The figures are given below against those of runs 66 and C13 and of
release 1.5's layouts of the folded RTL (runs 60 and C8, Release 1.5
Build Record).

.. table:: Sign-off figures

   ==========================  ===========  ===========  ===========  ===========  ===========  ===========
   Figure                      Run 60       Run 66       Run 70       C8           C13          C15
   ==========================  ===========  ===========  ===========  ===========  ===========  ===========
   Setup at SS, 666 ps         +10.2 ps     +7.6 ps      +12.7 ps     n/a          n/a          n/a
   Setup at SS, 714 ps         +56.8 ps     +54.1 ps     +59.3 ps     +37.0 ps     +32.8 ps     +32.4 ps
   Hold at FF                  +5.0 ps      +4.6 ps      +4.7 ps      +3.7 ps      +6.8 ps      +6.5 ps
   Power, 666 ps               142.06 mW    141.52 mW    141.57 mW    n/a          n/a          n/a
   Power, 714 ps               133.63 mW    133.12 mW    133.17 mW    132.41 mW    132.85 mW    132.06 mW
   Clock power, 666 ps         9.37 mW      8.90 mW      8.74 mW      n/a          n/a          n/a
   Clock power, 714 ps         8.88 mW      8.44 mW      8.29 mW      7.85 mW      8.62 mW      7.74 mW
   Drop on VDD, 666 ps         2.36%        2.43%        2.47%        n/a          n/a          n/a
   Drop on VDD, 714 ps         2.21%        2.27%        2.31%        1.83%        1.82%        1.79%
   Wire length                 384,039 um   384,067 um   389,434 um   367,255 um   361,675 um   364,770 um
   clk_core spread at SS       63.6 ps      56.9 ps      54.5 ps      40.9 ps      65.6 ps      48.1 ps
   ==========================  ===========  ===========  ===========  ===========  ===========  ===========

The spreads are the final stage's. Every other check passed in all three
runs, among them the lock, the bench (16 cases, latency 19 cycles,
throughput 100%), coverage, the mutants (the same five survivors as
before), the gate-level runs, equivalence of the routed netlist with the
RTL, DRC, LVS, timing at every corner and the drop on VSS. The worst
setup path at 666 ps runs from ``adc_iq`` into ``run_lane1`` at +12.7 ps
(run 67 read +13.4 ps from ``adc_valid`` into ``expect_q``). The release
targets check passed 16 of 16 targets on C15 with its sign-off, and 6 of
6 on run 70 with the clock spread and the uncommon clock path open.

Run 68 tried the standard's clock power at both grades. The tree stage
upsizes the branch buffer above a leaf that arrives more than 20 ps after
the registers' mean at SS, and on run 67 it upsized 95 buffers one step.
Without that step the final stage read a spread of 51.6 ps, but a partial
sign-off at 666 ps read 8.62 mW of clock power against 8.60 mW and +10.4 ps
of setup (``adc_iq`` into ``run_lane1``) against 10 ps, so the step stays
and the clock power rows stay pending.

CI's entry, ``.ci/run``, ran from a clean clone of commit ``b5b651d``
with an empty home folder and passed 46 of 46 checks in 899 s, both
outlines side by side at 8 and 6 threads, in 5.3 GB, while other checks
shared the machine. Its final DEFs equal those of runs 70 and C15 byte for
byte. The same entry on commit ``0460e37`` (run 67) failed the standard's
spare check, as section 2 gives.

4. Not checked
==============

* The release build under the release bars, ``make signoff`` from a clean
  clone, was not run. The compact's sign-off under the release bars ran
  once on the working tree's build of C15 at commit ``7dcd780`` and
  passed (31 passed; antenna, levels and faults not applicable).
* The standard's clock spread at SS had no new attempt, and its clock
  power one (run 68), which was judged at 666 ps alone. Both stay open
  and pending.
* No formal proof shows the new ``commit_ready`` equal to the old term at
  the ports. The argument of section 1 and the unit and top-level benches
  stand for it.
* C14 was signed off only in part (slack, clocks and power).
* Runs 69 and C16 were judged by the final stage and the spare check
  alone, and run 67's sign-off figures stand for a layout that failed the
  spare check.
* The compact's clock power is taken from C15's full sign-off. C14, whose
  clock tree equals C15's, read the same 7.74 mW in a partial run.
