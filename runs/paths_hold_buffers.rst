.. ----------------------------------------------------------------------------
.. paths_hold_buffers.rst    Worst paths and hold buffers, causes and fix
.. ----------------------------------------------------------------------------

=========================================
Run 10: Worst Paths and Hold Buffers
=========================================

1. Run
======

The reports read the final database of run 10 (``12_final.odb`` and the SS
and FF parasitics of the final stage), the build of the flow files at commit
``2aed18e`` whose DEF the whole sign-off of run 10 judged (SHA-256
``83135e70...``, recorded at ``b850ebe``). The database was not rebuilt.
``make path-report`` times it in mode ``func`` at SS and FF with 5% OCV and
the committed constraints, on 4 threads, and writes the full path reports,
JSON paths and the tables below into ``PATH_REPORT_DIR``
(``build/paths/paths.rst`` by default). The tables of sections 2 and 3 are
copied from that file. Two runs gave identical files.

The block holds 5,051 hold buffers (cells named ``hold*``). Hold repair
inserted 3,980 at the clock tree stage, 1,176 at global routing and one at
detailed placement, and found no violation at the ECO stage. Later repairs
took some out again. The specification and the README give about 5,900,
which this count does not confirm.

2. Worst Paths
==============

The ten worst setup paths at SS are given below with the cells of the data
path and their delay from the launching clock pin, the capture less the
launch clock arrival, and the slack, all in ps. Every one is in group
``clk_core``. The clk_ring group and the bounded crossings have 579 ps or
more of setup slack.

.. table:: Ten worst setup paths at SS

   ====  =========================================  ====================  =======================================  ====================  ============  =====  =====
   Rank  Startpoint                                 Unit                  Endpoint pin                             Unit                  Cells, delay  Skew   Slack
   ====  =========================================  ====================  =======================================  ====================  ============  =====  =====
   1     u_lane0/u_loop/word_is_q                   lane 0 tracking loop  u_lane0/u_loop/u_pilot0/cosine[4]/D      lane 0 tracking loop  13, 627       -39.6  +11.7
   2     u_lane0/u_loop/word_is_q                   lane 0 tracking loop  u_lane0/u_loop/u_pilot0/sine_early[4]/D  lane 0 tracking loop  13, 621       -39.5  +19.0
   3     u_lane1/u_loop/u_pilot1/rows_cos[32]       lane 1 tracking loop  u_lane1/u_loop/u_pilot1/held_cos[23]/D   lane 1 tracking loop  16, 639       -40.6  +22.7
   4     u_lane1/u_loop/u_pilot1/rows_cos[32]       lane 1 tracking loop  u_lane1/u_loop/u_pilot1/held_cos[22]/D   lane 1 tracking loop  16, 626       -40.9  +22.8
   5     u_lane0/u_fir/g_mult[1].u_mult/product[0]  lane 0 FIR            u_lane0/u_fir/g_tap[22].node_sum[27]/D   lane 0 FIR            18, 631       -38.6  +23.5
   6     u_lane1/u_halfband/pairs[2][12]            lane 1 halfband       u_lane1/u_halfband/products[2][19]/D     lane 1 halfband       15, 638       -38.7  +25.0
   7     u_lane0/u_nco/nco_sin[3]                   lane 0 NCO            u_lane0/u_mixer/q_sin[19]/D              lane 0 mixer          23, 623       -39.5  +26.4
   8     u_lane0/u_mixer/q_cos[30]                  lane 0 mixer          u_lane0/u_mixer/mix_q[12]/D              lane 0 mixer          15, 642       -37.7  +26.8
   9     u_lane0/u_loop/u_pilot0/word[11]           lane 0 tracking loop  u_lane0/u_loop/u_pilot0/rows_sin[14]/D   lane 0 tracking loop  12, 630       -36.5  +27.1
   10    u_lane1/u_loop/u_pilot1/rows_sin[48]       lane 1 tracking loop  u_lane1/u_loop/u_pilot1/held_sin[31]/D   lane 1 tracking loop  17, 625       -39.3  +27.2
   ====  =========================================  ====================  =======================================  ====================  ============  =====  =====

The ten worst hold paths at FF are given below in the same form. They are
scan shift links without logic and the ring inputs, each a few ps above the
4 ps repair margin.

.. table:: Ten worst hold paths at FF

   ====  ========================================  ====================  =========================================  ====================  ============  =====  =====
   Rank  Startpoint                                Unit                  Endpoint pin                               Unit                  Cells, delay  Skew   Slack
   ====  ========================================  ====================  =========================================  ====================  ============  =====  =====
   1     ring_in_data[45]                          ports                 u_ring_node/in_frame[45]/D                 ring node             2, 29         n/a    +6.6
   2     u_band_sum/run_count[2]                   band sum              u_lane1/u_loop/window_count[0]/SI          lane 1 tracking loop  0, 31         +18.6  +6.6
   3     u_regs/g_staged[1].pilot0_freq_value[6]   register block        u_regs/g_staged[1].pilot1_ref_value[6]/SI  register block        0, 28         +20.7  +6.7
   4     ring_in_data[28]                          ports                 u_ring_node/in_frame[28]/D                 ring node             2, 28         n/a    +6.8
   5     ring_in_data[24]                          ports                 u_ring_node/in_frame[24]/D                 ring node             2, 29         n/a    +7.0
   6     ring_in_data[42]                          ports                 u_ring_node/in_frame[42]/D                 ring node             2, 28         n/a    +7.1
   7     ring_in_data[16]                          ports                 u_ring_node/in_frame[16]/D                 ring node             2, 28         n/a    +7.2
   8     ring_in_data[31]                          ports                 u_ring_node/in_frame[31]/D                 ring node             2, 29         n/a    +7.2
   9     u_lane1/u_loop/stat_lock                  lane 1 tracking loop  u_lane1/u_loop/hist_addr[4]/SI             lane 1 tracking loop  0, 25         +21.1  +7.6
   10    u_regs/g_staged[1].pilot0_freq_value[14]  register block        u_lane1/u_loop/pilot0_ref[11]/SI           lane 1 tracking loop  0, 32         +18.6  +7.6
   ====  ========================================  ====================  =========================================  ====================  ============  =====  =====

The figures agree with the whole sign-off of run 10 as shown below. Hold
agrees within 0.4 ps. Setup reads 5 to 7 ps lower here on every path of the
sign-off's list. On the worst path the clocks agree within 3 ps and the data
path is 7.6 ps longer (627.4 against 619.8 ps from the launching clock
pin), because the sign-off extracts its own parasitics and this report reads
the final stage's SPEF. The setup figures here are therefore pessimistic.

.. table:: Agreement with the sign-off of run 10

   =========  ======================================================  ========  ===========
   Check      Path                                                    Sign-off  This report
   =========  ======================================================  ========  ===========
   Setup, SS  ``word_is_q`` to ``u_pilot0/cosine[4]``, lane 0         +18.5     +11.7
   Setup, SS  ``word_is_q`` to ``u_pilot0/sine_early[4]``             +25.7     +19.0
   Setup, SS  ``rows_cos[32]`` to ``held_cos[22]``, lane 1            +27.7     +22.8
   Setup, SS  ``product[0]`` to ``g_tap[22].node_sum[27]``            +29.0     +23.5
   Hold, FF   ``pilot0_freq_value[6]`` to ``pilot1_ref_value[6]/SI``  +7.0      +6.7
   Hold, FF   ``ring_in_data[45]`` to ``in_frame[45]``                +7.0      +6.6
   =========  ======================================================  ========  ===========

3. Hold Buffers
===============

3.1 Classes
-----------

Each hold buffer is classed by the worst early path through its output at
FF, taken as the path that it was inserted for. That path gives the start
and endpoint, the other hold buffers of its chain, the launch and capture
clock paths with the clock gates on them, and the slack. Its slack less the
cell delays of all hold buffers on it estimates the slack without them,
and the same is read at SS. The classes are tried in the order below.

* Macro pins: the endpoint is a macro input. The repair added a 20 ps hold
  margin there.
* Ports: the path starts at an input port or ends at an output port.
* Scan shift: the endpoint is a flop's scan input (SI).
* Gated and free branches: the launch and capture clocks pass different
  clock gates, or one of them none, and capture less launch exceeds 15 ps
  as timed at FF. A flop's clock-to-output at FF, less its hold time and
  the 8 ps uncertainty, covers about 13 ps.
* Between units and inside a unit: the remaining flop-to-flop paths.

A buffer is counted as spare where its path would meet the repair's margin
(4 ps, 24 ps at macro pins) at both corners without the hold buffers on it.

.. table:: Hold buffers by class

   =======================  =======  =========  ============  =====  =====  =======  =====
   Class                    Buffers  Endpoints  Per endpoint  Skew   Slack  Without  Spare
   =======================  =======  =========  ============  =====  =====  =======  =====
   macro pins               1775     316        5.6           +29.6  +50.2  -22.1    0
   ports                    173      98         1.8           n/a    +17.2  -7.0     5
   scan shift               2861     2357       1.2           +22.6  +21.8  +3.6     1332
   gated and free branches  241      230        1.0           +22.5  +25.7  +13.0    235
   between units            0        0          0             n/a    n/a    n/a      0
   inside a unit            1        1          1.0           +28.6  +24.0  +9.4     1
   all                      5051     3002                                            1573
   =======================  =======  =========  ============  =====  =====  =======  =====

The unit of a buffer is that of the endpoint it protects, from the RTL
hierarchy in the instance name. Top-level flops are the port registers.

.. table:: Hold buffers by unit

   ========================  =====  ====  ====  ========  =======  ======  ====
   Unit                      Macro  Port  Scan  Branches  Between  Inside  All
   ========================  =====  ====  ====  ========  =======  ======  ====
   band sum                  0      0     42    0         0        0       42
   handshake                 0      0     30    0         0        0       30
   lane 0 FIR                0      0     252   8         0        0       260
   lane 0 NCO                0      0     86    0         0        0       86
   lane 0 alignment delay    364    0     116   0         0        0       480
   lane 0 coefficient store  237    0     55    0         0        0       292
   lane 0 halfband           0      0     227   32        0        0       259
   lane 0 history            314    0     28    0         0        0       342
   lane 0 mixer              0      0     36    24        0        0       60
   lane 0 tracking loop      0      0     409   19        0        0       428
   lane 1 FIR                0      18    289   0         0        0       307
   lane 1 NCO                0      0     19    0         0        0       19
   lane 1 alignment delay    336    9     55    1         0        0       401
   lane 1 coefficient store  166    2     190   0         0        0       358
   lane 1 halfband           0      12    65    38        0        0       115
   lane 1 history            358    3     16    0         0        0       377
   lane 1 mixer              0      3     33    26        0        0       62
   lane 1 tracking loop      0      0     299   10        0        0       309
   port registers            0      51    20    0         0        0       71
   ports                     0      3     0     0         0        0       3
   register block            0      0     589   83        0        0       672
   reset synchronizers       0      0     5     0         0        1       6
   ring node                 0      72    0     0         0        0       72
   all                       1775   173   2861  241       0        1       5051
   ========================  =====  ====  ====  ========  =======  ======  ====

3.2 Clock tree and scan links
-----------------------------

The clock gates' branches are well balanced. At FF the mean arrival of
every gated group lies between 138.7 and 150.1 ps, against 143.7 ps for the
free branch and 152.3 ps for the ten macro clock pins. Buffered paths show a
capture less launch arrival of +22.6 ps (median) as timed, but only
+0.7 ps between the two flops' nominal arrivals (midway between early and
late). The rest is OCV. The 5% late and early derates act on about 110 ps of
clock path below the point where the two clocks part, and clock
reconvergence pessimism removal gives back 5.2 ps (median) because the
paths part at the second level of the ``clk_core`` tree, at 35.8 ps.

Every scan input was traced back past its hold buffers to the flop that
shifts into it. The links are counted below by how the two clock pins
share the tree.

.. table:: Scan links by clock relation

   =========================  =====  ========  =======  ==================
   Relation                   Links  Buffered  Buffers  Arrival difference
   =========================  =====  ========  =======  ==================
   same leaf buffer           7546   0         0        n/a
   same gate, other leaf      4586   168       171      +0.8
   other gate or free branch  2769   2165      2692     +0.7
   from a port or buffer      286    39        71       n/a
   =========================  =====  ========  =======  ==================

The macro pins have the slack below, with the hold buffers in place.

.. table:: Slack at the macro pins

   =================  ======  =========  ======  ======
   Paths              Corner  Endpoints  Worst   Median
   =================  ======  =========  ======  ======
   setup into macros  SS      828        +91.4   +305.3
   setup from macros  SS      448        +346.6  +365.6
   hold into macros   FF      828        +30.1   +55.5
   hold from macros   FF      448        +183.8  +192.3
   =================  ======  =========  ======  ======

4. Causes
=========

4.1 Macro pins
--------------

The 1,775 buffers at the 316 macro inputs add about 71 ps to each path
(5.6 buffers of about 12 ps). Without them the paths would miss hold by
22 ps at FF as the sign-off times them, and by 42 ps with the repair's
20 ps margin. Four terms add up to that need. The macros' typical model
has a flat hold time of 50 ps, against about 6 ps for a flop. Each macro
clock pin hangs on a BUFx12f of its own and is reached 8.6 ps after the
mean of the free branch at FF. The derates on the clock paths that the
launching flop and the macro do not share add about 16 ps, and the repair
adds its 20 ps margin. The clock
tree can remove most of it, because the macros can be clocked earlier.
Setup into the macros has at least 91.4 ps at SS, and that path carries
8 hold buffers of about 300 ps at SS, while the read paths have 346.6 ps.

4.2 Scan shift
--------------

The 2,861 buffers on scan inputs sit almost all on links whose two flops
hang under different clock gates. Of 7,546 links under one leaf buffer none
needed a buffer, while 2,165 of the 2,769 links across gates did. The two
flops of a buffered link differ by only +0.7 ps in nominal arrival. The
hold need comes from the 5% early and late derates on about 110 ps of
clock path that the two clocks do not share, since the gated trees part
from each other at the second level of the ``clk_core`` tree. A link
without logic has about 13 ps to give, so most of these fail by a few ps.
The chains were stitched by location after global placement, and the
units interleave there (section 5), so a chain crosses gate groups wherever
their cells mix. The chain order removes this class, while the clock tree
cannot give the gated trees a much longer common trunk.

4.3 Gated and free branches
---------------------------

The 241 buffers on flop-to-flop paths between clock gates are spare at the
final extraction. Their paths would keep 13.0 ps (median) at FF without
them. The mean arrival of every gate's group lies within 12 ps of the
others at FF, so the tree's balance is not at fault. The repairs at the
clock tree and global route stages ran on estimated wires, and no later
stage takes out a buffer that the extracted wires no longer need. The
clock tree stage's skew report gives 282.0 ps at SS for the latest register
(``u_core_reset/rst[2]``), and the final stage 261.6 ps for the same pin.
Which estimate made the difference was not traced path by path. The same
holds for 1,332 of the scan buffers.

4.4 Ports and units
-------------------

The 173 port buffers are needed (7.0 ps short at FF without them). They
serve ``ring_in_data`` (71), ``scan_in`` (47), ``adc_sb0_data`` and
``adc_sb1_data`` (49) and six more ports. The constraints give every
port a minimum delay of 0 at the mean register arrival, while the capture
clock is derated late and the flop needs its hold time and 8 ps of
uncertainty. Only clocking the port registers before the mean would remove
them, within the sign-off's bound of 35.7 ps.

One buffer serves a path inside a unit and none a path between units, so
the placement adds no hold buffers of its own.

5. Placement
============

The picture of ``make picture`` (``doc/layout.png``) colours every cell by
its unit group. The units do not take the regions of the Koel-REC
specification, section 11.2. The port registers stand 10 to 31 um from the
west edge among the FIR cells and the run registers at 38% of the width.
Lane 0's halfband sits in the middle band at 25 to 67% of the width, and
lane 1's tracking loop reaches up to 122 um, into the north half. That mix
is what makes the scan chains cross gate groups.

6. Changes
==========

The causes above led to three changes of the flow, and the others were
left as they stand, for the reasons given in the following table.

.. table:: Changes by class

   ==========================================  ===========  ===============================================
   Change                                      Class        Decision
   ==========================================  ===========  ===============================================
   Chain the scan flops one clock gate's       Scan shift   Taken (``flow/scan_stitch.tcl``)
   group at a time, groups west to east by
   their mean x, each walked in 8 um strips
   Hang each macro's clock buffer two tree     Macro pins   Taken (``macro_clock_climb`` in the clock tree
   levels above the nearest leaf buffer                     settings)
   Give the scan enable its shift-mode early   Ports        Taken, after the enable was timed in shift
   arrival in hold repair                                   mode, where its hold read +3.4 ps at FF
   Macro hold margin below 20 ps               Macro pins   Not taken: the margin covers the macros'
                                                            typical-only view
   Hold repair on routed parasitics only       Branches,    Not taken: about 900 buffers would have to
                                               scan shift   be routed by ECO on the routed block
   ==========================================  ===========  ===============================================

The chain and macro changes were first tried one by one on four threads,
from the same RTL and flow, and judged at the final stage. The trials are
given below, with the hold buffers that the repairs inserted.

.. table:: Trials of the chain order and the macro clock

   ==============================  ===============  ========  ===========  ==========
   Trial                           Hold buffers     Cells     Setup at SS  Hold at FF
                                   inserted                   (ps)         (ps)
   ==============================  ===============  ========  ===========  ==========
   Run 10 flow                     5,157            91,146    +11.7        +6.6
   Macro clock two levels up       4,696            90,535    +13.8        +3.9
   Chains by gate                  2,832            88,700    +14.0        +6.4
   Chains by gate, one level up    2,263            88,214    +9.4         +5.4
   Chains by gate, two levels up   1,953            88,023    +10.1        +5.2
   ==============================  ===============  ========  ===========  ==========

Chaining by gate alone raised the mean ``clk_core`` arrival at SS from
237.1 ps to 278.4 ps, because the tree builder made a tree of 8 to 10
levels in place of 7 to 8 on that placement. The macro clock raises the
register spread at SS from 38.0 ps to 80.4 ps, since the macros are now
clocked early on purpose. On the release build setup into the macros has
+144.3 ps at SS and hold into them +31.1 ps at FF (``make path-report``).
The trials ran on four threads, which gave the same layout as the six
threads of the release build for the last of them.

The result on the release build, against run 10, is given below. The
figures at SS and FF are the sign-off's, the class counts come from
``make path-report``.

.. table:: Hold buffers before and after

   ==========================  ===========  ===========
   Figure                      Run 10       Run 12
   ==========================  ===========  ===========
   Placed cells                91,146       87,787
   Hold buffers in the block   5,051        1,891
   Macro pins class            1,775        502
   Scan shift class            2,861        459
   Gated and free class        241          734
   Ports class                 173          196
   Inside a unit               1            0
   Power at TT (mW)            134.3        133.7
   Setup at SS (ps)            +18.5        +14.8
   Hold at FF (ps)             +7.0         +5.6
   ==========================  ===========  ===========

The gated and free class grew with the deeper tree, whose unshared clock
paths carry more of the 5% derates, and 471 of its buffers are spare at
the final extraction, as before. The remaining count is 2.8% over the
planned 85,000 cells.

7. Checks and Unchecked
=======================

The table script stops with exit code 1 on a bad input. With one buffer
taken out of the SS report it stopped with "hold buffer lists differ
between the corners", and with a path report cut short it stopped on the
JSON error. The Tcl script stops where it finds fewer than ten paths or no
hold buffer, which was not exercised.

The slack without the buffers is an estimate. It subtracts the buffers'
cell delays and ignores the change of wire and load, and no buffer was
taken out to confirm it. Only mode ``func`` was timed, at SS and FF, and
the typical corner was not read. The setup figures stay 5 to 7 ps below
the sign-off's, which was traced to the parasitics but not resolved. The
savings of section 4 were estimates from that database, and section 6
gives what the changes did.
