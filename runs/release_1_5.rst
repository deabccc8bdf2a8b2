.. ----------------------------------------------------------------------------
.. release_1_5.rst    Release 1.5 build record, both outlines
.. ----------------------------------------------------------------------------

==============================
Release 1.5 Build Record
==============================

1. Build
========

Release 1.5 lays the folded RTL (Saturation Record Folded into the RTL)
out in two outlines from one set of scripts. The standard outline keeps
release 1.2's die and pins and closes at 666 ps, and the compact outline
(die 194.40 x 123.12 um) closes at 714 ps. Both layouts were built in the
working tree by ``make outline-layout``, the standard with 8 threads in
every stage at commit ``fb344c3`` (run 60), the compact with 6 at commit
``cf58a0e`` (run C8), which changed only the compact's hold margin, each
in about five minutes. A clean clone placed beside the lock, with an empty
build folder, built the standard at ``fb344c3`` in 498 s, side by side
with the compact of C7, under the load of a sign-off run, and the compact
again at ``cf58a0e`` in 635 s. The clone's final DEFs equal the working
tree's byte for byte.

.. table:: Final DEFs

   ========  ================================  ===========================
   Outline   md5 of ``final/koel_rec.def``     Builds
   ========  ================================  ===========================
   Standard  63681aa7f7ba1ad11e6889ae39f5c3fc  run 60, clean clone
   Compact   4e78dbab5687dbb3eda3f9905350a979  run C8, clean clone
   ========  ================================  ===========================

The working tree's sign-off runs of these layouts, each with ``--record``
and ``-j 12``, one at a time, wrote ``runs/signoff.csv``. The standard
misses its power and clock power goals at both grades (section 2), so the
release is not signed off, and the release build under the release bars
was not run.

2. Verdicts
===========

The closing lines of the working tree's sign-off runs are given below.

.. code-block:: text

   SIGNOFF FAIL koel_rec_1500 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
           fail power_mw: 142.06 (at most 142)
           fail clock_power_mw: 9.3681 (at most 8.6)
   SIGNOFF FAIL koel_rec (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
           fail power_mw: 133.63 (at most 133.6)
           fail clock_power_mw: 8.8805 (at most 8.16)
   SIGNOFF PASS koel_rec_compact: 30 passed; not applicable: antenna, levels, faults, record

The compact's first run of C8 failed only its views check, which ran
before the compact's committed views were written again from C8 (checked
again alone, 4 of 4 passed), and the run above repeats it in full. Every
other check of the standard passed, among them the lock,
the frozen pins of release 1.2, timing at both grades, the drop, DRC, LVS,
the bench with latency 19 cycles and throughput 100%, the gate-level runs
and the mutants. The record check reads not applicable in a ``--record``
run. The standard's clock power is 9% over its aim (section 6), and its
total power over its aim by the same clock power.

3. Fold
=======

The RTL carries release 1.4's ``CLIPPED`` flag and ``ID`` revision 0x02,
proven equal to release 1.4's patched RTL, and the proof fails on a broken
reference (Saturation Record Folded into the RTL, sections 2 and 3).

4. Standard outline trials
==========================

The first layout of the folded RTL (run 49), with release 1.3's scripts,
met setup at 666 ps by +4.4 ps at SS and reached a clock spread of
53.4 ps. Its ten worst setup paths all run from ``adc_iq`` and
``adc_valid`` into the eight accepted-word registers, whose window between
setup at SS and hold at FF is set by the derates on the clock and by a
hold buffer on the ``adc_iq`` branch, and the late end of the spread was
13 alignment read registers at +33 ps behind a BUFx4 branch buffer with
48 ps of delay. The trials that followed are given below, with the final
stage's figures at 666 ps.

.. table:: Standard trials

   ===  ================================================  =====  ====  ======  ===========
   Run  Change                                            Setup  Hold  Spread  Decision
                                                                 FF
   ===  ================================================  =====  ====  ======  ===========
   49   release 1.3's scripts on the folded RTL           +4.4   +5.3  53.4    base
   50   builder's buffers ahead of single taps taken out  +13.3  +6.1  60.2    kept, later
   52   49 with late branches upsized                     +5.2   +2.9  48.4    step kept
   53   52, port hold margin 6 ps                         +6.8   +3.0  48.4    kept, later
   54   53, ECO hold buffers moved to the early branch    +2.5   +3.0  48.3    dropped
   55   50 and 52 together                                +13.7  +5.9  63.6    kept
   56   55, late branches upsized before the macros       +7.2   +4.5  60.8    dropped
   58   55, port leaf over every slower buffer, port      +14.9  +4.8  63.6    kept
        margin 5 ps
   59   58 with the buffers ahead of single taps kept     +2.3   +2.9  48.4    dropped
   60   58 on both outlines' scripts, scan inputs'        +14.9  +4.9  63.6    release
        margin back to 10 ps
   ===  ================================================  =====  ====  ======  ===========

Runs 51 and 57 repeat runs 49 and 55 to the same final DEF. The sign-off's
timing at 666 ps read run 52 at +1.9 ps of setup and +5.2 ps of hold at
FF, run 57 at +9.4 and +4.5 ps, and run 58 at +10.2 and +4.3 ps.

The builder put a buffer ahead of three of the four taps (23 to 35 ps),
which balanced their quadrants against the fourth. Taken out, they left
the port registers' quadrant earlier and gave the accepted-word registers
the setup that the 666 ps goal needs, but the east south quadrant, which
holds the register block, then arrives up to 26 ps after the mean, and the
spread rose to 60 to 64 ps. Kept, the spread met at 48.4 ps and setup
missed at +1.9 ps in the sign-off. The standard outline therefore takes
them out, and its spread target is left open (``tests/release_targets.toml``).
The compact outline keeps them, since at 714 ps its port paths have room.

The ECO's port leaf step stopped at the first slower buffer that did not
gain setup, but the leaf's output slew moves the registers' setup and hold
times as much as its delay does: on run 57's layout the group's setup was
+13.7 ps on a BUFx4, +8.3 ps on a BUFx3 and +14.8 ps on a BUFx2. It now
tries every slower buffer. Its hold margin for the ADC inputs' paths fell
from 10 to 5 ps on the standard, since the sign-off read their hold at FF
2.3 to 5 ps above the router on runs 52 and 57. With that margin on every
port, the compact's ``scan_in[11]`` ended at +1.4 ps at FF (C6), so scan
inputs keep 10 ps and the compact keeps 10 ps for its ADC inputs (C7).

5. Standard against release 1.4
===============================

The standard's figures are given below against release 1.4's (run 48).
Sign-off figures are the working tree's ``--record`` runs, the rest the
final stage's and the path report's.

.. table:: Standard outline, release 1.5 against release 1.4

   ==========================  ==================  ==================  ==============
   Figure                      Release 1.4         Release 1.5         Aim
   ==========================  ==================  ==================  ==============
   Setup at SS, 666 ps         +18.7 ps            +10.2 ps            +10 ps
   Setup at SS, 714 ps         +65.2 ps            +56.8 ps            +30 ps
   Hold at FF                  +4.2 ps             +5.0 ps             +3 ps
   Hold at SS, TT              +13.7, +9.1 ps      +17.1, +9.9 ps      met
   Power, 666 ps               141.30 mW           142.06 mW           142.0 mW
   Power, 714 ps               132.91 mW           133.63 mW           133.6 mW
   Clock power, 666 ps         8.55 mW             9.37 mW             8.60 mW
   Clock power, 714 ps         8.11 mW             8.88 mW             8.16 mW
   Drop VDD, VSS, 666 ps       2.32%, 1.39%        2.36%, 1.47%        2.56%
   Drop VDD, VSS, 714 ps       2.17%, 1.29%        2.21%, 1.37%        3%
   SLVT share                  12.1%               12.2%               25%
   Placed cells, no spares     89,141 (all)        89,486              91,100
   Spread at SS                43.1 ps             63.6 ps             50 ps (open)
   Uncommon clock path         165.3 ps            127.3 ps            report
   Stall, broadcast at SS      +106.3, +32.0 ps    +115.3, +33.3 ps    met
   Spare groups                nine, 0.16%         nine, 0.16%         nine, 0.5%
   Latency, throughput         19, 100%            19, 100%            19, 100%
   ==========================  ==================  ==================  ==============

6. Clock power of the standard
==============================

The sign-off's power report of the 666 ps run, summed by class, is given
below against release 1.3's run 39 (Clock Power at 1.50 GHz, section 2).

.. table:: Clock power by class, sign-off at TT, 666 ps

   ======================  ======================  ======================
   Class                   Run 39                  Release 1.5
   ======================  ======================  ======================
   Leaf buffers            6.57 mW (691)           6.80 mW (755)
   Branch buffers          1.07 mW (96)            1.74 mW (192)
   Clock gates             0.32 mW (42)            0.23 mW (42)
   Trunk, taps, macros     0.59 mW (20)            0.60 mW (25)
   Clock power             8.55 mW                 9.37 mW
   ======================  ======================  ======================

The branch buffers doubled. The east south tap alone has 53 of them, 38
with a single load, which carry the tap's net to 48 leaves that serve its
274 free registers and the register block's gates, spread over the whole
quadrant. The register block's registers stand at x = 134.6 um on average
in this placement, against 100.7 um in release 1.3, where they straddled
the core's centre and its gates split among the taps. The compact's tree,
built by the same scripts, has 85 branch buffers. One trial in a scratch
tree raised the leaves' cluster span from 25 to 40 um: the router's
estimate of clock power fell by 1.7%, setup at 666 ps fell to +9.3 ps and
the spread rose to 71.8 ps, so it was not taken. The clock power aims of
the standard stay open with the figures above, and no further attempt was
made in this landing.

7. Compact against the standard at 714 ps
=========================================

The compact's figures at 714 ps are given below against the standard
outline's at the same grade. Sign-off figures are the working tree's
``--record`` runs (C8 and run 60), the rest the final stage's.

.. table:: Compact against the standard at 714 ps

   ==============================  ======================  ======================
   Figure                          Standard (run 60)       Compact (C8)
   ==============================  ======================  ======================
   Die area                        26,984.9 um2            23,934.5 um2 (-11.3%)
   Core area                       25,547.0 um2            22,581.5 um2
   Utilization at start, final     63.8%, 65.9%            71.3%, 73.7%
   Synthesized, placed cells       84,505, 89,630          82,157, 87,575
   Cell area                       13,615.8 um2            13,411.9 um2
   Wire length (sign-off)          384,039 um              367,255 um
   Global routing overflow         0                       0
   Router violations               0                       0
   Setup at SS                     +56.8 ps                +37.0 ps
   Hold at SS, TT, FF              +17.1, +9.9, +5.0 ps    +16.3, +10.2, +3.7 ps
   Power at TT, workload           133.63 mW               132.41 mW
   Of it, clock network            8.88 mW                 7.85 mW
   Of it, macros                   82.09 mW                82.09 mW
   Drop, VDD and VSS               2.21%, 1.37%            1.83%, 1.91%
   SLVT share                      12.2%                   13.2%
   Spread at SS (final, all)       63.6 ps                 40.9 ps
   Clock skew (sign-off)           44.9 ps                 28.5 ps
   Mean insertion at SS            248.7 ps                241.3 ps
   Uncommon clock path             127.3 ps                169.3 ps
   Stall, broadcast at SS          +115.3, +33.3 ps        +151.9, +63.4 ps
   Spare groups                    nine, 0.16%             nine, 0.16%
   Latency, throughput             19 cycles, 100%         19 cycles, 100%
   ==============================  ======================  ======================

The compact was synthesized at 714 ps, where the standard's netlist is
synthesized at 666 ps, so it has 2,348 fewer cells. Its drop on VSS is
higher than the standard's, since VSS has one M8 and one M9 strap less,
and its VDD drop lower, as VDD keeps every strap over a smaller core. Its
clock tree has 85 branch buffers against the standard's 192.

8. Compact paths and congestion
===============================

The compact's ten worst setup paths at SS meet by +30.4 ps and more in the
final stage. They run through the halfbands' adder trees and from the NCOs
to the mixers, with 40 to 50 ps of negative skew and 145 to 208 ps of
clock path below their last common pin. Global routing ended with no
overflow after its extra rounds, and its tightest area lies in lane 1's
mixer and NCO at (166.4, 21.7) um, at 96% of what detailed routing can
fill. The FIR third of each lane was not the tightest. The compact's
trials C1 to C4 are recorded in Compact Outline Derivation and Runs, and
C5 to C8 are the merged scripts: C5 took the buffers ahead of single taps
out (spread 55.8 ps), C6 kept them (40.9 ps) with the ADC inputs at a 5 ps
margin, which left ``scan_in[11]`` at +1.4 ps at FF, C7 keeps 10 ps on
the compact, and C8 raises the compact's margin on register paths from 6.5
to 8 ps, since the sign-off read C7's worst register path at FF at
+2.7 ps where the final stage read +5.8 ps.

9. CI
=====

``make ci`` builds both outlines through detailed routing side by side,
the standard with 8 threads and the compact with 6, each with its early
sign-off, floorplan and scan check with bad inputs, views check, spare
check with bad inputs, release targets check of the layout, equivalence
proof of the routed netlist, scan shift simulation and saturation record
runs on the netlist, while the source checks run once beside them. The
runs of ``.ci/run`` from a clean clone with an empty home folder are given
below.

.. table:: CI runs

   ========  ===================  ===========  =======  ==========================================
   Commit    Result               Time         Disk     Note
   ========  ===================  ===========  =======  ==========================================
   fb344c3   44 passed, 1 failed  3,535 s      3.4 GB   beside two sign-off runs; both outlines
                                                        built into one flow folder (see below)
   2c85d95   43 passed, 2 failed  1,010 s      n/k      path report could not read the register
                                                        hold margin
   d75bf43   45 passed, 0 failed  589 s        5.3 GB   alone on the machine
   ========  ===================  ===========  =======  ==========================================

The first run showed that the top make's exported ``FLOW_DIR`` reached the
compact's sub-make as the standard's, so both flows wrote one folder, and
the compact's floorplan check and the standard's views check failed in
the second try of it. Each outline's sub-make now takes its build and flow
folders on the command line. In the last run both final DEFs equal the
release layouts' byte for byte (md5 as in section 1). CI takes about
10 minutes and 5.3 GB alone, within the 30 minute aim; the two flows side
by side use 14 of the 15 cores.

10. Not checked
===============

* The release build under the release bars was not run, since the standard
  misses its clock power goals.
* ``make signoff``'s own sequence (both layouts, then the three sign-offs
  and the own checks) has not run to its end. Its layout step was run on
  the clean clone, and its sign-offs and checks one by one in the working
  tree.
* The 1.50 GHz crossing runs and the four-state reset check ran on the RTL
  only, as before.
* The compact's drop was judged by the sign-off alone, with no grid trial.
