.. ----------------------------------------------------------------------------
.. release_1_0.rst    Release 1.0 build and sign-off
.. ----------------------------------------------------------------------------

========================
Release 1.0 Build Record
========================

1. Build
========

Release 1.0 is built from commit ``fd261a0``, cloned afresh, with an empty
build folder. ``make signoff`` ran the flow from synthesis to the GDS, the
hand-off views and the picture, then the whole sign-off and the project's
own checks. ``signoff run signoff/koel_rec.toml --release`` then judged the
same build with the release bars. The thread counts and times are given
below.

.. table:: Release runs

   ==============================  =====================================  ==========
   Step                            Threads                                Time (s)
   ==============================  =====================================  ==========
   ``make signoff``                placement 8, clock tree to final 6,    2,362
                                   hand-off views 4, sign-off ``-j 6``
   Whole sign-off within it        ``-j 6``                               about 2,090
   ``signoff run --release``       ``-j 6``                               2,179
   ==============================  =====================================  ==========

The build is the same as that of run 12. Its final DEF, its path report and
its scan enable report are byte for byte those of the run 12 build.

2. Verdicts
===========

The closing lines of the two runs were as follows::

    SIGNOFF PASS koel_rec: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    6 passed, 0 failed
    SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults

The first clone did not stand beside the locked limits, so ``make
signoff`` printed ``lock`` as not applicable. The release run was made in a
second clone of the same commit, beside the locked limits, on the same
build folder, and its ``lock`` check passed. The six own checks of ``make
signoff`` were the four-state reset check, the review case checks, the
floorplan and scan check, the views check, the equivalence proof of the
routed netlist and the scan shift simulation.

3. Figures
==========

The recorded figures of ``runs/signoff.csv`` (run 12) and those of the
release build are given below. Every one is equal within its rounding.

.. table:: Recorded and release figures

   ============================  ==========  ==========
   Figure                        Recorded    Release
   ============================  ==========  ==========
   Setup slack (ns)              0.014765    0.014765
   Hold slack (ns)               0.005563    0.005563
   Power at TT (mW)              133.692     133.692
   Synthesized cells             82,323      82,323
   Cell area (um2)               13,480.2    13,480.2
   Die area (um2)                26,984.9    26,984.9
   Wire length (um)              386,450     386,450
   Timed endpoints               77,755      77,755
   Exceptions                    15          15
   Excepted endpoints            352         352
   Throughput (%)                100         100
   Fixed latency (cycles)        19          19
   ============================  ==========  ==========

The release build also has 87,787 placed cells, 2.40% of static drop,
coverage of 99.7% of lines and 99.8% of branches, 28 of 30 mutants and 17
of 20 control mutants caught, and no router or DRC violation.

4. Stall and broadcast
======================

The final stage's report at SS gives these lines for the release build::

    stall         4 start registers, worst slack    157.2 ps, largest fanout 14
    stall      to 42 clock-gate enables, worst slack    230.7 ps
    broadcast    24 start registers, worst slack     35.2 ps, largest fanout 50

Both nets meet the design rule limits: the final stage's design rule count
is 0, and the sign-off's ``electrical`` check passed.

5. Worst paths
==============

The ten worst setup paths at SS and hold paths at FF of the release build,
from ``make path-report``, are given below. Slack, skew and delays are in
ps.

.. table:: Ten worst setup paths at SS

   ====  ==============================  ===============  ====================================  ===============  ============  =====  =====
   Rank  Startpoint                      Unit             Endpoint pin                          Unit             Cells, delay  Skew   Slack
   ====  ==============================  ===============  ====================================  ===============  ============  =====  =====
   1     u_lane0/u_nco/nco_cos[9]        lane 0 NCO       u_lane0/u_mixer/q_cos[41]/D           lane 0 mixer     15, 647       -41.3  +8.2
   2     adc_sb0_data[10]                ports            port_word0[10]/D                      port registers   5, 156        n/a    +11.1
   3     u_lane0/u_mixer/delay_i[1][10]  lane 0 mixer     u_lane0/u_mixer/i_sin[19]/D           lane 0 mixer     15, 649       -44.9  +11.3
   4     u_lane1/u_halfband/pairs[5][0]  lane 1 halfband  u_lane1/u_halfband/products[5][20]/D  lane 1 halfband  17, 651       -42.8  +11.7
   5     u_lane0/u_mixer/delay_i[1][10]  lane 0 mixer     u_lane0/u_mixer/i_sin[16]/D           lane 0 mixer     14, 645       -45.0  +11.7
   6     u_lane1/u_nco/nco_cos[3]        lane 1 NCO       u_lane1/u_mixer/q_cos[22]/D           lane 1 mixer     17, 641       -39.3  +12.6
   7     u_lane0/u_nco/nco_cos[3]        lane 0 NCO       u_lane0/u_mixer/i_cos[23]/D           lane 0 mixer     19, 643       -42.1  +13.0
   8     u_lane1/u_nco/nco_cos[3]        lane 1 NCO       u_lane1/u_mixer/i_cos[19]/D           lane 1 mixer     17, 638       -38.8  +13.7
   9     adc_sb0_data[8]                 ports            port_word0[8]/D                       port registers   5, 152        n/a    +14.0
   10    u_lane1/u_nco/nco_cos[3]        lane 1 NCO       u_lane1/u_mixer/q_cos[23]/D           lane 1 mixer     18, 646       -39.3  +14.3
   ====  ==============================  ===============  ====================================  ===============  ============  =====  =====

.. table:: Ten worst hold paths at FF

   ====  ===============================  ====================  =================================  ====================  ============  =====  =====
   Rank  Startpoint                       Unit                  Endpoint pin                       Unit                  Cells, delay  Skew   Slack
   ====  ===============================  ====================  =================================  ====================  ============  =====  =====
   1     ring_in_data[13]                 ports                 u_ring_node/in_frame[13]/D         ring node             2, 26         n/a    +5.2
   2     ring_in_data[7]                  ports                 u_ring_node/in_frame[7]/D          ring node             2, 26         n/a    +5.2
   3     ring_in_data[2]                  ports                 u_ring_node/in_frame[2]/D          ring node             2, 26         n/a    +5.8
   4     ring_in_data[15]                 ports                 u_ring_node/in_frame[15]/D         ring node             2, 26         n/a    +5.9
   5     ring_in_data[32]                 ports                 u_ring_node/in_frame[32]/D         ring node             2, 28         n/a    +7.7
   6     ring_in_data[20]                 ports                 u_ring_node/in_frame[20]/D         ring node             2, 29         n/a    +7.8
   7     u_handshake/core_hold_status[0]  handshake             u_handshake/core_hold_data[23]/SI  handshake             0, 29         +25.3  +7.9
   8     ring_in_data[35]                 ports                 u_ring_node/in_frame[35]/D         ring node             2, 28         n/a    +7.9
   9     u_lane1/u_loop/stat_lock         lane 1 tracking loop  u_lane1/u_loop/hist_addr[4]/SI     lane 1 tracking loop  0, 26         +25.1  +7.9
   10    ring_in_data[36]                 ports                 u_ring_node/in_frame[36]/D         ring node             2, 28         n/a    +8.0
   ====  ===============================  ====================  =================================  ====================  ============  =====  =====

6. Hold buffers
===============

The 1,891 hold buffers are classed by the worst early path through each at
FF (``make path-report``). The causes of each class are given in the run
record of the worst paths and hold buffers.

.. table:: Hold buffers by class

   =======================  =======  =========  ============  =====  =====  =======  =====
   Class                    Buffers  Endpoints  Per endpoint  Skew   Slack  Without  Spare
   =======================  =======  =========  ============  =====  =====  =======  =====
   macro pins               502      256        2.0           -5.0   +46.1  +16.5    71
   ports                    196      96         2.0           n/a    +26.0  -11.5    6
   scan shift               459      417        1.1           +24.0  +22.4  +8.7     392
   gated and free branches  734      427        1.7           +29.4  +33.1  +5.4     471
   between units            0        0          0             n/a    n/a    n/a      0
   inside a unit            0        0          0             n/a    n/a    n/a      0
   all                      1891     1196                                            940
   =======================  =======  =========  ============  =====  =====  =======  =====

.. table:: Hold buffers by unit

   ========================  =====  ====  ====  ========  =======  ======  ====
   Unit                      Macro  Port  Scan  Branches  Between  Inside  All
   ========================  =====  ====  ====  ========  =======  ======  ====
   handshake                 0      0     3     0         0        0       3
   lane 0 FIR                0      7     167   0         0        0       174
   lane 0 NCO                0      0     0     1         0        0       1
   lane 0 alignment delay    131    3     10    0         0        0       144
   lane 0 coefficient store  79     0     42    0         0        0       121
   lane 0 halfband           0      5     30    23        0        0       58
   lane 0 history            70     0     29    0         0        0       99
   lane 0 mixer              0      2     0     71        0        0       73
   lane 0 tracking loop      0      3     5     6         0        0       14
   lane 1 FIR                0      7     97    0         0        0       104
   lane 1 alignment delay    169    0     2     0         0        0       171
   lane 1 coefficient store  26     0     12    6         0        0       44
   lane 1 halfband           0      3     18    10        0        0       31
   lane 1 history            27     0     1     0         0        0       28
   lane 1 tracking loop      0      10    17    55        0        0       82
   port registers            0      88    0     0         0        0       88
   register block            0      3     26    562       0        0       591
   ring node                 0      65    0     0         0        0       65
   all                       502    196   459   734       0        0       1891
   ========================  =====  ====  ====  ========  =======  ======  ====

7. Not checked
==============

The following was not checked at this release.

* Every figure that rests on the SRAM macros uses their typical-only views
  with a 10% derate, and is an estimate, as the sign-off notes.
* The sign-off's equivalence check left 948 of 46,491 compare points to
  20,000 random cycles, and the project's own proof holds ``scan_en`` at 0.
* Scan is checked by the shift simulation without delays or a capture
  cycle. No test patterns were generated.
* The timing models cover the functional mode only, and the views check
  compares their port arcs at one slew and load.
* No ``[[fault]]`` entry is listed, so the sign-off planted no fault of the
  project's own.
