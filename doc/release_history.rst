.. ----------------------------------------------------------------------------
.. release_history.rst    Releases of koel_rec and how to rebuild them
.. ----------------------------------------------------------------------------

========================
Koel-REC Release History
========================

1. Releases
===========

Release 1.0 laid out the RTL frozen at commit ``399fa35`` in the outline
frozen with it, die 206.496 x 130.680 um, which every later release keeps.
Later releases changed the clock tree, added the 1.50 GHz grade and added
two flags to each lane's ``LOCK`` register, first as ECOs on a routed
layout and then as RTL. Each release was signed off from a clean checkout
of its release commit with an empty build folder. The releases are given
below.

.. table:: Releases

   =======  ===========  =====================================================  ===========
   Release  Commit       Change                                                 Run
   =======  ===========  =====================================================  ===========
   1.0      ``fd261a0``  First signed-off layout of the frozen RTL at 1.40 GHz  12
   1.1      ``a4d2436``  Designed clock tree, hold repair on extracted wires    14
   1.2      ``f313c57``  ``LOST`` flag as a functional ECO on release 1.1       19
   1.3      ``e5d0234``  New layout closed at 1.50 GHz, ``LOST`` in the RTL,    40
                         spare cells, signed off at both grades
   1.4      ``c150533``  ``CLIPPED`` and ``ID`` 0x4B520002 in metal alone with  48
                         release 1.3's spare cells
   1.5      main         ``CLIPPED`` in the RTL, standard outline laid out      in progress
                         again, compact outline added, lock hold and commit
                         spacing repaired
   =======  ===========  =====================================================  ===========

Each release has a build record with its verdicts, figures, tests and what
was not checked. Every run is listed in the Koel-REC Flow Runs.

2. Rebuilding an earlier release
================================

An earlier release is rebuilt from its own commit, which alone holds its
RTL, scripts and settings and, for releases 1.2 and 1.4, its ECO. The
ECOs' scripts, patches and configurations also stand under ``eco/``, each
file at its path in the release commit, and run only from a checkout of
that commit (Koel-REC ECOs of Releases). The commands and the time that
each release build took are given in its section.

The sign-off compares the project with a lock of locked copies (the limits
``signoff/*.limits.toml``, ``tb/`` and ``tests/cases/``) kept beside the
repository. That lock now holds release 1.5's copies, whose bench cases
read ``ID`` 0x4B520002 and which include the compact outline's limits, so
an earlier release's checkout fails its lock check against it. An earlier
release must therefore be rebuilt beside a lock made from its own commit's
locked copies (its ``signoff/*.limits.toml``, ``tb/`` and
``tests/cases/``), or with no lock beside it. In the second case the
sign-off reports the lock check as not applicable, as the first clone of
release 1.0 and the release build of release 1.3 show.

3. Release 1.0
==============

Release 1.0 is the first signed-off layout of the frozen RTL, with
``clk_core`` at 714 ps. Its release commit is ``fd261a0``. Commit
``0dd6ad7``, the last flow change before it, gives the scan enable its
shift-mode early arrival in hold repair, and run 12 is its build. The
commits after it add run 12's timing models, recorded sign-off figures and
documents and change no layout stage. The release build's final DEF, path
report and scan enable report are byte for byte those of run 12.

The build record is the Release 1.0 Build Record. From a clean checkout,
``make signoff`` passed with all six own checks, and ``signoff run
signoff/koel_rec.toml --release`` on the same build folder, in a second
clone beside the lock, passed with the lock check among its 30 checks
(Release 1.0 Build Record, section 2). The closing lines were as follows::

    SIGNOFF PASS koel_rec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    6 passed, 0 failed
    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults

The release 1.0 targets are given below with the figures of run 12. Bench
figures come from the sign-off's bench check, and figures marked final
from the final stage of the same build.

.. table:: Release 1.0 targets

   ============================  ==================  ===============================  =========================
   Target                        Limit               Result                           Source
   ============================  ==================  ===============================  =========================
   Setup at SS, ``clk_core``     714 ps, 5% OCV      +14.8 ps                         sign-off, run 12
   Hold at SS and FF             met                 +22.0 ps SS, +5.6 ps FF          sign-off, run 12
   Shift mode at 100 MHz         met                 setup +580.2 ps, hold +5.6 ps    sign-off, run 12
   Placed cells                  about 85,000        87,787 (82,323 synthesized)      sign-off, run 12
   Utilization at placement      63%                 64.6%                            run 12
   Outline                       1.6:1, W-E          206.496 x 130.680 um die         frozen at ``399fa35``
   SLVT share of cells           at most 25%         8.7%                             final, run 12
   Static IR drop per rail       at most 3%          2.40%                            sign-off, run 12
   Router and DRC violations     none                0 and 0                          sign-off, run 12
   Throughput                    100%                100%                             bench ``workload``
   Fixed latency                 at most 24 cycles   19 cycles                        bench ``workload``
   Gap test, bit exact           pass                pass                             bench ``gaps_a``, ``gaps_b``
   Stall path at SS              met                 +157.2 ps, fanout 14             final, run 12
   Broadcast path at SS          met                 +35.2 ps, fanout 50              final, run 12
   Coverage, lines and branches  90%                 99.7%, 99.8%                     sign-off, run 12
   Mutants, all and control      85%, 70%            28 of 30, 17 of 20               sign-off, run 12
   ============================  ==================  ===============================  =========================

Every target was met. The placed count exceeded the planned 85,000 cells
by 3%, through the clock trees, port buffers and 1,891 hold buffers. Hold
was repaired on estimated wires at the clock tree and global route stages,
and 940 of those buffers were not needed with the final extraction
(Release 1.0 Build Record, section 6). Release 1.1 takes them out.

Release 1.0 is rebuilt with ``git checkout fd261a0``, then ``make
signoff`` from an empty build folder, then ``signoff run
signoff/koel_rec.toml --release``, which applies the release bars. In the
record ``make signoff`` took 2,362 s and the release run 2,179 s, with 8
threads for placement, 6 from the clock tree on, 4 for the hand-off views
and ``-j 6`` for the sign-off (Release 1.0 Build Record, section 1).

4. Release 1.1
==============

Release 1.1 keeps the frozen RTL, outline, pins and macro placement of
release 1.0. ``clk_core`` runs on a designed trunk with four quadrant taps,
each clock gate hung on its nearest tap, and the macros' clocks lead the
registers by 20 ps. Hold is repaired last on extracted wires at the ECO,
which takes out the buffers that the extraction shows spare. The held
words of the crossing are asserted in every bench run on the RTL.

The release commit is ``a4d2436``, and its build is run 14. The build
record is the Release 1.1 Build Record, whose section 4 judges every target
against its aim. From a clean checkout beside the lock, ``make signoff``
passed with all eight own checks in 1,821 s, and the release run on the
same build passed in 1,567 s (section 2). The closing lines were as
follows::

    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults

Two targets were missed after three attempts each and stayed open. The
uncommon clock path of the ten worst setup paths read 183.5 ps against at
most 89.35 ps. The static drop on VDD read 2.56% against release 1.0's
2.40%, within the locked limit of 3%. Its worst point is in the channel
between lane 0's alignment banks, beside the macros' clock buffers, and no
goal stands for it, because a failing goal fails the whole sign-off. Hold
at FF was met by +0.9 ps, against +5.6 ps in release 1.0.

Release 1.1 is rebuilt with ``git checkout a4d2436``, then ``make
signoff`` from an empty build folder, then ``signoff run
signoff/koel_rec.toml --release``. The thread counts of the record are
those of release 1.0.

5. Release 1.2
==============

Release 1.2 adds bit 1 of each lane's ``LOCK`` register, ``LOST``, which
holds a loss of lock until firmware clears it with a write of bit 1, and
answers a write to ``LOCK`` done (Koel-REC Interface, section 2.1). It is a
functional ECO on release 1.1's routed database. Its RTL changes stand as
a patch that make applies to a copy, and the ECO stage adds 34 gates, four
registers and a clock leaf buffer into the fill without moving a cell, and
takes out one hold buffer that the new loads leave spare. The ECO has its
own sign-off configuration, ``signoff/koel_rec_eco1.toml``.

The release commit is ``f313c57``, and its build is run 19, whose ECO's
final DEF is that of run 18. The build record is the Release 1.2 Build
Record. From a clean checkout beside the lock, ``make signoff`` built
release 1.1's database and the ECO and passed both configurations with all
15 own checks in 4,792 s, and ``signoff run signoff/koel_rec_eco1.toml
--release`` passed in 2,053 s (section 2). The closing lines were as
follows::

    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS koel_rec-eco1: 31 passed; not applicable: antenna, levels, faults
    17 passed, 0 failed
    SIGNOFF PASS koel_rec-eco1: 31 passed; not applicable: antenna, levels, faults

The release 1.2 targets are given below with the figures of run 18, whose
database the release build repeats. All but the last three are goals of
the ECO's configuration.

.. table:: Release 1.2 targets

   ===============================  =================  ===========================  =======================
   Target                           Aim                Release 1.2                  Source
   ===============================  =================  ===========================  =======================
   Cells moved                      0                  0, met                       sign-off frozen
   Cells added                      at most 200        39, met (one removed, and    sign-off frozen
                                                       26 fill cells added)
   Nets rerouted                    at most 500        169, met                     sign-off frozen
   Setup at SS                      at least +30 ps    +30.6 ps, met                sign-off slack
   Power at TT, workload            at most 132.97 mW  132.32 mW, met               sign-off power
   Clock power at TT                at most 8.10 mW    8.06 mW, met                 sign-off power
   Hold at SS and FF                met                +14.9 ps and +0.96 ps, met   sign-off slack
   New bench runs, RTL and netlist  pass               pass                         sign-off bench, gatesim
   Nothing else worse than 1.1      no worse           hold at SS and TT 0.016 and  run 18, record
                                                       0.009 ps lower, missed
   ===============================  =================  ===========================  =======================

One target was missed by hundredths of a picosecond and stayed open. Hold
at SS and TT signed off 0.016 and 0.009 ps below release 1.1's +14.941 and
+6.395 ps, on release 1.1's own worst path there, a scan link of the ring
handshake whose capture leaf gained 0.015 fF of coupling from wires that
the router moved (Release 1.2 Build Record, section 4). Hold at FF signed
off at +0.957 ps, above release 1.1's +0.945 ps. The uncommon clock path
read 184.5 ps against 183.5 ps.

Release 1.2 is rebuilt with ``git checkout f313c57``, then ``make
signoff`` from an empty build folder, which builds release 1.1's database
and the ECO and signs off both, then ``signoff run
signoff/koel_rec_eco1.toml --release``. The ECO stage took under 20 s and
its final stage 10 s at 6 threads.

6. Release 1.3
==============

Release 1.3 is a new base layout of the same block, pin for pin and cycle
for cycle, closed with ``clk_core`` at 666 ps and signed off at 1.40 GHz
(``signoff/koel_rec.toml``) and 1.50 GHz (``signoff/koel_rec_1500.toml``)
on the same final database. The loss-of-lock flag is ordinary RTL, proved
equal to release 1.2's patched RTL (Loss-of-Lock Flag Folded into the
RTL). Nine spare cell groups of 144 cells stand where their units' cells
are densest (Spare Cell Groups Check). The clock tree is built for slew and
skew alone (Clock Power at 1.50 GHz), and M8 feed straps join each macro to
the M9 grid (Macro Feed Straps).

The release commit is ``e5d0234``, and its build is run 40, whose final
DEF is that of run 39. The build record is the Release 1.3 Build Record. A
clean clone built the layout, GDS, views and picture at commit ``0d5abc0``
in 492 s, was brought to ``e5d0234``, whose later commits change no flow
input, and ``make signoff`` then ran both sign-offs under the release bars
and 13 of 13 own checks in 4,030 s (section 1). The clone stood where no
lock is. The closing lines were as follows (section 2)::

    SIGNOFF PASS koel_rec: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS koel_rec_1500: 30 passed; not applicable: lock, antenna, levels, faults
    15 passed, 0 failed

The release 1.3 targets are given below with the figures of the release
build (run 40, whose layout and figures are run 39's). Those with a
sign-off figure are goals of the configuration named, and the others are
judged by ``make check-targets``.

.. table:: Release 1.3 targets

   =================================  ===================  ===============================  ========================
   Target                             Aim                  Release 1.3                      Source
   =================================  ===================  ===============================  ========================
   Both configurations                PASS, also release   PASS and PASS, release bars      ``make signoff``
   Setup at SS, 666 ps                at least +10 ps      +18.6 ps, met                    sign-off, goal
   Setup at SS, 714 ps                met                  +65.1 ps, met                    sign-off, goal
   Hold at SS, TT and FF              met, FF +3 ps        +13.6 ps, +8.8 ps, +4.2 ps, met  sign-off slack
   Power at TT, workload, 666 ps      at most 146.0 mW     141.30 mW, met                   sign-off, goal
   Clock power at TT, 666 ps          at most 8.90 mW      8.55 mW, met                     sign-off, goal
   Power at TT, workload, 714 ps      at most 136.3 mW     132.91 mW, met                   sign-off, goal
   SLVT share of cells                at most 25%          12.1%, met                       final, ``check-targets``
   Static drop, 666 ps, VDD and VSS   at most 2.56, 2.02%  2.32% and 1.39%, met             sign-off ir, goal
   Static drop, 714 ps, VDD and VSS   within 3%            2.17% and 1.29%, met             sign-off ir
   Placed cells, spares excluded      at most 91,100       88,997, met                      final, ``check-targets``
   clk_core spread at SS              at most 50 ps        43.1 ps, met                     final, ``check-targets``
   Uncommon clock path, 10 worst      report it            136.9 ps                         path report
   Stall and broadcast at SS, 666 ps  met                  +106.3 and +32.0 ps, met         final
   Spare cell groups                  8, at most 0.5%      9, 0.16%, met                    ``check-spares``
   Pins, outline, cycle behaviour     as release 1.2       as release 1.2, met              sign-off frozen, bench
   =================================  ===================  ===============================  ========================

Every target was met. The first build, commit ``d37993f`` (run 35), passed
both sign-offs but missed clock power at 666 ps (10.57 mW), the VSS drop at
666 ps (2.17%) and the clock spread at SS (51.0 ps), which runs 36 to 39
closed at their causes (Release 1.3 Build Record, section 4). That build
rebuilds from its own commit. The following stayed open.

* The uncommon clock path of the ten worst register to register setup
  paths read 136.9 ps (167.8 ps in the first build), against release 1.1's
  aim of at most 89.35 ps.
* Small changes of the placement or tree move the port paths at 666 ps by
  several picoseconds from run to run, because setup repair writes the
  accepted-word logic anew each time. The SLVT share and the register
  spread move likewise (Clock Structure Trials, section 4).
* The router's timer reads hold at FF up to 4.4 ps better than the sign-off
  on port paths. The ECO's hold margins (6.5 ps, 10 ps on port paths) were
  set from run 37's differences, not from a model of them.
* The spare flip-flops keep leaves of their own, because no register leaf
  stood within 10 um of them.
* The locked bench ran at 714 ps only. At 666 ps the two crossing scenarios
  ran at RTL without delays (Crossing and Reset Runs at 1.50 GHz).

Release 1.3 is rebuilt with ``git checkout e5d0234``, then ``make
signoff`` from an empty build folder, which builds the layout and its
views and signs off both grades under the release bars. The record's build
took 492 s and its sign-off and own checks 4,030 s, with 8 threads for
placement, 6 from the clock tree on and ``-j 6`` for the sign-off.

7. Release 1.4
==============

Release 1.4 adds bit 2 of each lane's ``LOCK`` register, ``CLIPPED``, which
records a saturation of the lane's crossover FIR until a write of bit 2
clears it, and reads ``ID`` as 0x4B520002 (Koel-REC Interface, sections 2
and 2.2). It is a metal-only change on release 1.3's routed layout, made
with 23 spare gates and two spare flip-flops, with new wiring on M2 to M5
alone. The ECO stage starts only when the rebuilt final DEF's checksum is
release 1.3's, connects the spare cells, routes only the new wiring in a
scratch layout and splices it in (ECO Routing by Splice). Two more
configurations, ``signoff/koel_rec_eco2.toml`` and
``signoff/koel_rec_eco2_1500.toml``, judge the ECO at both grades against
release 1.3's final DEF.

The release commit is ``c150533``, and its build is run 48, whose layout
and figures are those of run 47. The build record is the Release 1.4 Build
Record. A clean clone beside the lock built release 1.3's layout, checked
its final DEF's checksum, ran the ECO and built both releases' GDS, views
and pictures at commit ``781d294`` in 616 s. It then took the later
commits, which changed no build step, and ``make signoff`` ran the four
sign-offs under the release bars and 26 of 26 own checks in 7,788 s
(section 1). The closing lines were as follows (section 2)::

    SIGNOFF PASS koel_rec: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS koel_rec_1500: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS koel_rec_eco2_1500: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS koel_rec_eco2: 31 passed; not applicable: antenna, levels, faults
    30 passed, 0 failed

The release 1.4 targets are given below with the figures of the release
build (run 48, whose layout and figures are those of run 47). Those with a
sign-off figure are goals of the configuration named, and the others are
judged by ``make eco2-check-targets`` or the checks named.

.. table:: Release 1.4 targets

   =================================  =====================  ================================  ========================
   Target                             Aim                    Release 1.4                       Source
   =================================  =====================  ================================  ========================
   Four configurations                PASS, release bars on  PASS x 4 under the release bars   ``make signoff``, run 48
                                      both ECO ones
   Cells added, removed, resized,     0                      0, 0, 0, 0                        sign-off frozen, goals
   moved
   Layers V5 and above                unchanged              unchanged, new shapes on M2 to    sign-off frozen, record
                                                             M5 and V1 to V4
   Nets rerouted                      at most 100            46                                sign-off, goal
   Setup at SS, 666 ps                at least +10 ps        +18.7 ps, met                     sign-off, goal
   Setup at SS, 714 ps                at least +30 ps        +65.2 ps, met                     sign-off, goal
   Hold at SS, TT, FF, both grades    met, FF +3 ps          +13.7, +9.1, +4.2 ps, met         sign-off, goal
   Power at TT, workload, 666 ps      at most 142.0 mW       141.30 mW, met                    sign-off, goal
   Power at TT, workload, 714 ps      at most 133.6 mW       132.91 mW, met                    sign-off, goal
   Clock power at TT, 666 ps          at most 8.60 mW        8.55 mW, met                      sign-off, goal
   Clock power at TT, 714 ps          at most 8.16 mW        8.11 mW, met                      sign-off, goal
   Static drop, 666 ps, VDD and VSS   at most 2.56%          2.32% and 1.39%, met              sign-off ir, goal
   Static drop, 714 ps, VDD and VSS   within 3%              2.17% and 1.29%, met              sign-off ir
   SLVT share, clk_core spread at SS  12.1%, 43.1 ps         12.1%, 43.1 ps, met               ``eco2-check-targets``
   Stall and broadcast at SS, 666 ps  met                    +106.3 and +32.0 ps, met          final
   Latency, throughput, gaps          19 cycles, 100%,       19, 100%, bit exact, met          bench and gate-level
                                      bit exact on RTL and                                     runs, goal
                                      ECO netlist
   Spare cells                        used ones listed,      25 listed, the other 110 tied     ``eco2-check-spares``
                                      others tied and open   and open, met
   =================================  =====================  ================================  ========================

Every target was met. The change took 23 gates, not the plan's 15 or so,
because the read mux's own ``ID`` decode arrives late, so the ``ID``
revision decodes address 0x000 afresh (Release 1.4 Build Record, section
6). The following stayed open (section 9).

* The release targets check of the ECO reports the uncommon clock path at
  165.3 ps. The ten worst register to register setup paths now include
  three of the register block's read paths, whose launch and capture clock
  paths part about 250 ps above their pins (section 2).
* The project's own equivalence proof of the ECO netlist calls the flags'
  spare flip-flops by their RTL names in its copy of the netlist, since the
  checker relates registers by name. With the names swapped it fails, but
  it was given no broken logic.
* The tapped nets were found by simulating release 1.3's netlist on 1,024
  random register states, and the choice rests on the equivalence checks.
* The change uses 25 of the regs, loop0 and loop1 groups' spare cells, so a
  later change near the register block has one flip-flop, a buffer, an XOR2
  and a few gates left in each of them.

Release 1.4 is rebuilt with ``git checkout c150533``, then ``make
signoff`` from an empty build folder, which rebuilds release 1.3's layout,
checks its final DEF's checksum, runs the ECO and signs off all four
configurations under the release bars. It needs about 15 GB of disk and
about two and a half hours, one sign-off at a time (run 48). Placement used
8 threads, the stages from the clock tree on 6, the ECO's steps 8 and its
route 6, and the sign-offs ``-j 6``. Local CI passed 44 of 44 checks on
commit ``da60abe`` in 1,358 s.

8. Release 1.5
==============

Release 1.5 folds release 1.4's function, the ``CLIPPED`` flag (bit 2 of
each lane's ``LOCK``) and ``ID`` 0x4B520002, into the RTL, proven equal to
release 1.4's patched RTL (Saturation Record Folded into the RTL).
Release 1.4's metal-only ECO stage, patch, configurations and views have
left the build, and release 1.4 rebuilds from its own commit ``c150533``.
The folding proof ran at commit ``a9dca42`` (``make fold-equiv`` there),
before the RTL departed from release 1.4's by the repairs below. The
standard outline (die 206.496 x 130.680 um, the 63% outline of the
Koel-REC Recombiner Specification, section 11.1) is laid out again from
the folded RTL and judged at both grades (``signoff/koel_rec.toml`` at
1.40 GHz and ``signoff/koel_rec_1500.toml`` at 1.50 GHz). A compact
outline (die 194.40 x 123.12 um, 23,934.5 um2) is added at 1.40 GHz only
(``signoff/koel_rec_compact.toml``), chosen by ``make OUTLINE=compact``
with its own build folder ``build/compact/``.

The RTL then took two repairs: a set lock holds while the dumps stay
inside ``LOCK_THRESH``, whatever ``LOCK_COUNT`` a commit brings, and the
commit spacing counts run cycles alone, so that gaps do not move a
held-back commit. The spacing term is registered in ``commit_ready``,
which counts the run cycle of the clock edge that brings the count to the
spacing. Both outlines were laid out from this RTL (runs 70 and C15) and
signed off in the working tree (Lock Hold and Commit Spacing Repair;
Registered Commit Ready Term), and the verdicts stand in the README.

Release 1.5 is not signed off. A release build under the release bars,
``make signoff`` from a clean clone with an empty build folder beside the
lock, has not been run, since its configurations do not pass.
