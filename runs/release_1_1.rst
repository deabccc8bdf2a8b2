.. ----------------------------------------------------------------------------
.. release_1_1.rst    Release 1.1 build and sign-off
.. ----------------------------------------------------------------------------

========================
Release 1.1 Build Record
========================

1. Build
========

Release 1.1 is built from commit ``a4d2436``, cloned afresh beside the
locked limits, with an empty build folder. ``make signoff`` ran the flow
from synthesis to the GDS, the hand-off views and the picture, then the
whole sign-off and the project's own checks. ``signoff run
signoff/koel_rec.toml --release`` then judged the same build with the
release bars. The thread counts and times are given below.

.. table:: Release runs

   ==============================  =====================================  ==========
   Step                            Threads                                Time (s)
   ==============================  =====================================  ==========
   ``make signoff``                placement 8, clock tree to final 6,    1,821
                                   hand-off views 4, sign-off ``-j 6``
   Whole sign-off within it        ``-j 6``                               about 1,500
   ``signoff run --release``       ``-j 6``                               1,567
   ==============================  =====================================  ==========

The build is run 14. Its final DEF and path report are byte for byte those
of trial Z of the Clock Structure Trials (section 5) and of the build in
the working tree from which the committed views were copied. Run 13, the
build of commit ``be0d9c7`` (trial W, without the ECO's cap on the macro
clock buffers), failed its whole sign-off on two items only: the ``rtl``
check, whose reader refused the held-word checker's references into the
synchronizers (Held-Word Assertions on a Bad Input, section 4), and the
``record`` check, which still held release 1.0's figures. A second clean
run, of commit ``80dbc74``, was stopped during its sign-off when the cap
was added.

2. Verdicts
===========

The closing lines of the two runs were as follows::

    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults
    8 passed, 0 failed
    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults

The eight own checks of ``make signoff`` were the four-state reset check,
the review case checks, the floorplan and scan check, the views check (14
of 14 items), the release targets check, the held-word assertions on a bad
input, the equivalence proof of the routed netlist and the scan shift
simulation. The release run was made on the same build folder, and its
``lock`` check compared the clone with the locked files.

3. Before and after
===================

Release 1.0's figures are those of its record (run 12), and, for the
insertion delay at each corner, the clock skew, slew and power, those of a
rebuild of commit ``fd261a0`` at the same thread counts whose sign-off was
run for its clocks and power checks. Release 1.1's are those of the release
build. Times are in ps.

.. table:: Release 1.0 and release 1.1

   ========================================  ==================  ==================  ===========================
   Figure                                    Release 1.0         Release 1.1         Source
   ========================================  ==================  ==================  ===========================
   Setup at SS                               +14.8               +30.6               sign-off
   Hold at SS, TT, FF                        +22.0, n/a, +5.6    +14.9, +6.4, +0.9   sign-off
   Shift mode setup at SS, hold at FF        +580.2, +5.6        +575.9, +0.9        sign-off
   Hold buffers                              1,891               684                 final, ``make path-report``
   Of them, at macro pins                    502                 530                 final, ``make path-report``
   Of them, at ports                         196                 138                 final, ``make path-report``
   Of them, on scan links                    459                 16                  final, ``make path-report``
   Of them, between gated and free branches  734                 0                   final, ``make path-report``
   Of them, spare at the final extraction    940                 0                   final, ``make path-report``
   Placed cells                              87,787              86,725              sign-off
   Synthesized cells                         82,323              82,323              sign-off
   Cell area (um2)                           13,480.2            13,348.0            sign-off
   SLVT share                                8.7%                8.8%                final
   Power at TT, workload (mW)                133.692             132.308             sign-off
   Clock power at TT (mW)                    9.50                8.06                sign-off
   Leakage at TT (mW)                        1.45                1.45                sign-off
   clk_core mean arrival, SS                 282.3               261.3               sign-off
   clk_core mean arrival, TT                 211.8               198.6               sign-off
   clk_core mean arrival, FF                 172.2               163.5               sign-off
   clk_core spread, SS                       80.4                46.3                final
   clk_core spread, TT                       60.2                33.4                final
   clk_core spread, FF                       50.6                27.6                final
   clk_ring mean arrival, SS                 86.0                84.3                sign-off
   Uncommon clock path, 10 worst setup       178.7               183.5               final, ``make path-report``
   clk_core skew                             28.7                29.8                sign-off
   Port skew                                 18.8                15.5                sign-off
   Register clock slew at TT                 26.9                38.2                sign-off
   Static drop, VDD                          2.40%               2.56%               sign-off
   Static drop, VSS                          2.01%               2.02%               sign-off
   Wire length (um)                          386,450             385,612             sign-off
   Excepted endpoints                        352                 340                 sign-off
   Mutants, all and control                  28 of 30, 17 of 20  28 of 30, 17 of 20  sign-off
   ========================================  ==================  ==================  ===========================

The spread is the final stage's, over the registers' and the macros' clock
pins. The uncommon clock path is the mean, over the ten worst setup paths
at SS, of the launch and capture clock paths below their last common pin
(release 1.1: mean 183.5 ps over 10 register pairs, largest 239.4 ps). Release 1.0's hold slack at TT was not
recorded. The excepted endpoints fell by 12 because the synchronizers'
hold false paths now start at their launching registers only.

4. Targets
==========

The release targets are judged below. Those with a sign-off figure are
goals of ``signoff/koel_rec.toml`` (setup, power and clock power); the
others are judged by ``make check-targets`` (``tests/release_targets.toml``)
or read from the sign-off's figures.

.. table:: Release 1.1 targets

   ===================================  ================  ==================  =======
   Target                               Aim               Result              Verdict
   ===================================  ================  ==================  =======
   Setup at SS                          at least +30 ps   +30.6 ps            met
   Hold at SS and FF                    met               +14.9 and +0.9 ps   met
   Power at TT, workload                below 133.7 mW    132.31 mW           met
   Clock power at TT                    below 9.50 mW     8.06 mW             met
   clk_core spread at SS                at most 50 ps     46.3 ps             met
   Uncommon clock path, 10 worst setup  at most 89.35 ps  183.5 ps            missed
   Hold buffers                         at most 900       684                 met
   Spare hold buffers                   none              none                met
   Placed cells                         at most 87,787    86,725              met
   SLVT share                           at most 9.0%      8.8%                met
   Static drop, VDD                     at most 2.40%     2.56%               missed
   Port register offsets at SS, TT, FF  within 35.7 ps    14.5, 10.1, 7.9 ps  met
   Locked limits and own checks         pass              pass                met
   ===================================  ================  ==================  =======

The uncommon clock path is missed. Three structures and their variants
left it between 100 and 238 ps (Clock Structure Trials, sections 3 and 4):
the worst register pairs part at a clock gate's root or at a tap, with two
or more buffer levels below on each side. The best figure, 137.1 ps, was
that of trial L, whose clock power missed its goal.

The static drop on VDD is missed: 2.56% against release 1.0's 2.40%, within
the locked limit of 3%. The worst point is on the top row at x = 85 um, in
the channel between lane 0's alignment banks, beside the macros' clock
buffers. Trial builds with other trees read 2.42 to 2.49%. Of three
attempts to take the large macro clock buffers out, the two at the tree
stage raised the SLVT share to 9.8 and 10.6% (the first read 2.43%, the
second was not measured), and the ECO's cap, which the release keeps, took
the drop from 2.68 to 2.56% (Clock Structure Trials, section 5). No goal stands for the drop, because a
failing goal would fail the whole sign-off.

Hold at FF is met by +0.9 ps in the sign-off, against +2.8 ps in the final
stage and +5.6 ps in release 1.0.

5. Stall and broadcast
======================

The final stage's report at SS gives these lines for the release build::

    stall         4 start registers, worst slack    142.6 ps, largest fanout 14
    stall      to 42 clock-gate enables, worst slack    188.5 ps
    broadcast    24 start registers, worst slack     54.3 ps, largest fanout 49

The final stage's design rule count is 0, and the sign-off's
``electrical`` check passed.

6. Worst paths
==============

The ten worst setup paths at SS and hold paths at FF of the release build,
from ``make path-report``, are given below. Slack, skew and delays are in
ps. Uncommon is the launch and capture clock paths below their last common
pin.

.. table:: Ten worst setup paths at SS

   ====  ====================================  ====================  ======================================  ====================  ============  =====  ========  =====
   Rank  Startpoint                            Unit                  Endpoint pin                            Unit                  Cells, delay  Skew   Uncommon  Slack
   ====  ====================================  ====================  ======================================  ====================  ============  =====  ========  =====
   1     u_lane1/u_halfband/pairs[1][12]       lane 1 halfband       u_lane1/u_halfband/products[1][22]/D    lane 1 halfband       17, 635       -42.6  150.4     +29.7
   2     u_lane1/u_nco/nco_cos[2]              lane 1 NCO            u_lane1/u_mixer/i_cos[19]/D             lane 1 mixer          16, 620       -39.6  239.4     +29.9
   3     u_lane0/u_nco/nco_cos[2]              lane 0 NCO            u_lane0/u_mixer/q_cos[16]/D             lane 0 mixer          16, 623       -45.1  231.9     +30.0
   4     u_lane1/u_loop/u_pilot0/rows_cos[49]  lane 1 tracking loop  u_lane1/u_loop/u_pilot0/held_cos[30]/D  lane 1 tracking loop  17, 626       -37.6  152.3     +30.1
   5     u_lane1/u_loop/u_pilot1/rows_cos[10]  lane 1 tracking loop  u_lane1/u_loop/u_pilot1/held_cos[22]/D  lane 1 tracking loop  13, 623       -43.2  140.9     +30.1
   6     u_lane1/u_nco/nco_sin[9]              lane 1 NCO            u_lane1/u_mixer/i_sin[44]/D             lane 1 mixer          17, 622       -39.2  238.6     +30.1
   7     u_lane0/u_loop/pilot0_diff[1]         lane 0 tracking loop  u_lane0/u_loop/error[14]/D              lane 0 tracking loop  20, 633       -35.4  154.1     +30.2
   8     u_lane1/u_halfband/products[0][25]    lane 1 halfband       u_lane1/u_halfband/total[29]/D          lane 1 halfband       17, 627       -42.4  151.4     +30.2
   9     u_lane0/u_nco/nco_cos[9]              lane 0 NCO            u_lane0/u_mixer/i_cos[45]/D             lane 0 mixer          15, 616       -43.5  229.7     +30.2
   10    u_lane0/u_loop/lookup_position[4]     lane 0 tracking loop  u_lane0/u_loop/lookup_corr[8]/D         lane 0 tracking loop  19, 626       -40.8  146.3     +30.3
   ====  ====================================  ====================  ======================================  ====================  ============  =====  ========  =====

.. table:: Ten worst hold paths at FF

   ====  ======================================  ==============  ==========================================  ==============  ============  =====  ========  =====
   Rank  Startpoint                              Unit            Endpoint pin                                Unit            Cells, delay  Skew   Uncommon  Slack
   ====  ======================================  ==============  ==========================================  ==============  ============  =====  ========  =====
   1     u_handshake/core_hold_data[30]          handshake       u_handshake/bus_write_data[17]/SI           handshake       0, 26         +24.6  120.7     +2.8
   2     u_regs/bus_read_data[10]                register block  u_regs/bus_read_data[11]/SI                 register block  0, 30         +24.6  156.4     +2.9
   3     u_regs/g_staged[1].lock_count_value[3]  register block  u_regs/g_staged[0].profile_value[1]/SI      register block  0, 39         +29.4  217.8     +3.0
   4     ring_in_data[22]                        ports           u_ring_node/in_frame[22]/D                  ring node       2, 25         n/a    n/a       +3.0
   5     ring_in_data[12]                        ports           u_ring_node/in_frame[12]/D                  ring node       2, 26         n/a    n/a       +3.0
   6     u_regs/g_staged[1].delay_value[0]       register block  u_regs/g_staged[0].lock_count_value[3]/SI   register block  0, 42         +32.1  219.7     +3.0
   7     adc_sb0_data[10]                        ports           port_word0[10]/D                            port registers  3, 44         n/a    n/a       +3.0
   8     ring_in_data[42]                        ports           u_ring_node/in_frame[42]/D                  ring node       2, 25         n/a    n/a       +3.1
   9     adc_sb0_data[2]                         ports           port_word0[2]/D                             port registers  3, 44         n/a    n/a       +3.2
   10    scan_in[2]                              ports           u_lane0/u_fir/g_tap[4].node_delayed[17]/SI  lane 0 FIR      2, 40         n/a    n/a       +3.2
   ====  ======================================  ==============  ==========================================  ==============  ============  =====  ========  =====

The hold paths' uncommon clock path is mean 178.6 ps over 4 register pairs, largest 219.7 ps.

7. Hold buffers
===============

Hold is repaired at the clock tree and global route stages with margins of
11 and 9 ps, derived from the measured error of each stage's estimate
(Hold Margins), and last at the ECO on extracted wires at SS and FF. The
ECO first brings the six macro clock buffers above a BUFx12f down to one,
then takes out, before and after its routing, every hold buffer whose path
meets its margin of 3 ps without it. Its summary for the release build is
given below. Its slacks include the repair's extra 20 ps of hold margin at
the macros' clock pins, so the macro pins read -4.0 ps at FF there and
+16.0 ps without it (table Slack at the macro pins).

.. code-block:: text

                setup SS   setup FF    hold SS    hold FF
   on entry         13.1      109.7       22.2        9.1
   on exit          29.7      115.5       15.0       -4.0
   margin           30.0       30.0        3.0        3.0
   hold buffers    entry  removed put back    added     exit
   macro pins       1118      602      516       14      530
   ports             248      111      127        1      138
   scan shift        559      543       16        0       16
   registers         525      525        0        0        0
   untimed             0        0        0        0        0
   all              2450     1781      659       15      684
   router violations 0

The 684 buffers that remain are classed below by the worst early path
through each at FF (``make path-report``). Release 1.0's classes are in its
record.

.. table:: Hold buffers by class

   =======================  =======  =========  ============  =====  =====  =======  =====
   Class                    Buffers  Endpoints  Per endpoint  Skew   Slack  Without  Spare
   =======================  =======  =========  ============  =====  =====  =======  =====
   macro pins               530      270        2.0           +13.2  +28.9  -1.4     0
   ports                    138      92         1.5           n/a    +8.5   -10.6    0
   scan shift               16       14         1.1           +37.8  +12.8  -5.3     0
   gated and free branches  0        0          0             n/a    n/a    n/a      0
   between units            0        0          0             n/a    n/a    n/a      0
   inside a unit            0        0          0             n/a    n/a    n/a      0
   all                      684      376                                             0
   =======================  =======  =========  ============  =====  =====  =======  =====

.. table:: Hold buffers by unit

   ========================  =====  ====  ====  ========  =======  ======  ===
   Unit                      Macro  Port  Scan  Branches  Between  Inside  All
   ========================  =====  ====  ====  ========  =======  ======  ===
   handshake                 0      0     4     0         0        0       4
   lane 0 FIR                0      3     0     0         0        0       3
   lane 0 alignment delay    111    2     0     0         0        0       113
   lane 0 coefficient store  49     0     2     0         0        0       51
   lane 0 halfband           0      4     0     0         0        0       4
   lane 0 history            82     0     0     0         0        0       82
   lane 0 mixer              0      2     0     0         0        0       2
   lane 0 tracking loop      0      1     0     0         0        0       1
   lane 1 FIR                0      7     0     0         0        0       7
   lane 1 alignment delay    64     0     0     0         0        0       64
   lane 1 coefficient store  106    0     1     0         0        0       107
   lane 1 halfband           0      2     0     0         0        0       2
   lane 1 history            118    0     3     0         0        0       121
   lane 1 tracking loop      0      3     0     0         0        0       3
   port registers            0      48    0     0         0        0       48
   register block            0      1     6     0         0        0       7
   ring node                 0      65    0     0         0        0       65
   all                       530    138   16    0         0        0       684
   ========================  =====  ====  ====  ========  =======  ======  ===

.. table:: Scan links by clock relation

   =========================  =====  ========  =======  ==================
   Relation                   Links  Buffered  Buffers  Arrival difference
   =========================  =====  ========  =======  ==================
   same leaf buffer           8626   0         0        n/a
   same gate, other leaf      6240   13        15       +10.9
   other gate or free branch  20     1         1        +4.5
   from a port or buffer      301    13        21       n/a
   =========================  =====  ========  =======  ==================

.. table:: Slack at the macro pins

   =================  ======  =========  ======  ======
   Paths              Corner  Endpoints  Worst   Median
   =================  ======  =========  ======  ======
   setup into macros  SS      828        +110.7  +398.4
   setup from macros  SS      448        +356.2  +398.6
   hold into macros   FF      828        +16.0   +31.2
   hold from macros   FF      448        +161.6  +181.1
   =================  ======  =========  ======  ======

8. Not checked
==============

The following was not checked at this release.

* Every figure that rests on the SRAM macros uses their typical-only views
  with a 10% derate, and is an estimate, as the sign-off notes.
* The sign-off's equivalence check compares with ``scan_en`` at 0, and the
  project's own proof holds ``scan_en`` at 0 too.
* Scan is checked by the shift simulation without delays or a capture
  cycle. No test patterns were generated.
* The held-word checker runs in every bench run on the RTL and in none on
  the gate-level netlists, which are flat and hold no ``rec_handshake``.
* The timing models cover the functional mode only, and the views check
  compares their port arcs at one slew and load.
* The clock power trials were compared by an estimate of the sign-off's
  power script on each trial's own parasitics; only runs L, W and Z were
  judged by the sign-off's power check.
* The sign-off's drop check was run on trials R, S, W, X and Z alone.
* No ``[[fault]]`` entry is listed, so the sign-off planted no fault of the
  project's own.
