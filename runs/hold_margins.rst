.. ----------------------------------------------------------------------------
.. hold_margins.rst    Hold margins of the tree and global route stages
.. ----------------------------------------------------------------------------

====================
Hold Margin Record
====================

1. Method
=========

The tree and global route stages repair hold on estimated wires, and the
ECO stage repairs the last misses on extracted wires and takes out the
buffers that the extraction shows spare. ``make hold-margins`` times every
hold endpoint under each stage's estimate and under the final extraction
(``flow/hold_margin.tcl``), and ``flow/hold_margin.py`` compares them over
the endpoints within 30 ps of failing at either corner. The rows marked
"final" put the stage's estimate on the final netlist, so they measure the
wire model alone. The rows marked "stage" use the stage's own netlist and
also hold the ECO's changes, chiefly the spare buffers it takes out, which
is why they run high at the macro pins.

Each stage's margin is the 99th percentile of the estimate's optimism on
the final netlist, at the worse corner, plus the ECO's own margin of 3 ps.
That gives 11 ps at the tree stage (it had 4 ps in release 1.0) and 9 ps at
global route, which are the settings now.

2. Tables
=========

The tables below were written by ``flow/hold_margin.py`` for the build
with the designed tree, the macro lead of 26 ps and a tree stage margin of
4 ps, at the working-tree state just before commit ``7c62796``.

.. table:: Hold slack estimate less final extraction (ps)

   ============  =======  ======  =========  ====  ====  ====  ====  =====  =====  ======  ======
   Stage         Netlist  Corner  Endpoints  P1    P5    P50   P90   P95    P99    P99.9   Max
   ============  =======  ======  =========  ====  ====  ====  ====  =====  =====  ======  ======
   Tree          stage    SS      19108      -3.3  -1.5  +0.3  +2.7  +8.3   +37.6  +106.8  +118.1
   Tree          stage    FF      19108      -1.8  -0.9  +0.2  +1.5  +6.3   +21.1  +55.6   +61.1
   Tree          final    SS      19106      -3.7  -1.6  +0.2  +2.1  +3.3   +7.1   +23.3   +36.2
   Tree          final    FF      19106      -2.1  -1.0  +0.2  +1.2  +1.9   +5.4   +18.4   +31.1
   Global route  stage    SS      19144      -3.1  -1.3  +0.2  +2.8  +23.4  +43.2  +110.6  +117.2
   Global route  stage    FF      19144      -1.9  -0.9  +0.1  +1.7  +12.5  +22.6  +57.2   +60.4
   Global route  final    SS      19140      -8.7  -1.8  +0.1  +1.7  +2.4   +5.5   +10.0   +18.6
   Global route  final    FF      19140      -7.7  -1.2  +0.0  +1.0  +1.5   +3.9   +8.3    +15.9
   ============  =======  ======  =========  ====  ====  ====  ====  =====  =====  ======  ======

.. table:: Estimate less final extraction at FF by endpoint kind (ps)

   ============  =====  =========  ======  =====  =====
   Stage         Kind   Endpoints  Median  P95    P99
   ============  =====  =========  ======  =====  =====
   Tree          data   4129       +0.3    +8.5   +12.7
   Tree          scan   14331      +0.1    +1.4   +3.1
   Tree          macro  647        +16.1   +32.4  +58.8
   Tree          port   1          +0.3    +0.3   +0.3
   Global route  data   4175       +0.2    +13.6  +21.9
   Global route  scan   14320      +0.1    +1.5   +12.8
   Global route  macro  647        +16.5   +31.4  +58.9
   Global route  port   2          -4.8    -1.3   -1.0
   ============  =====  =========  ======  =====  =====

.. table:: Hold margins (ps)

   ============  =========  ==========  ======
   Stage         P99 at FF  ECO margin  Margin
   ============  =========  ==========  ======
   Tree          +21.1      3           25
   Global route  +22.6      3           26
   ============  =========  ==========  ======

3. Result
=========

With the tree stage margin raised from 4 to 11 ps, the build of the same
tree gave the figures below (final stage). The ECO took out more buffers,
and fewer stand at the end.

.. table:: Tree stage hold margin

   ================================  ==========  ==========
   Figure                            4 ps        11 ps
   ================================  ==========  ==========
   Hold buffers on entry to the ECO  2,318       2,511
   Hold buffers at the end           653         594
   Setup at SS (ps)                  +30.0       +29.9
   Hold at SS, FF (ps)               +9.7, +3.0  +8.6, +2.6
   Placed cells                      86,668      86,609
   ================================  ==========  ==========

The 4 ps build had no last pass of the ECO on the routed wires; the 11 ps
build has it. A build of the 4 ps margin with the last pass ended with 603
buffers, so the margin itself saves about ten. Not checked: the tables were
not measured again on the 11 ps build.
