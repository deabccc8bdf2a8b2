.. ----------------------------------------------------------------------------
.. clock_power.rst    Clock power of the tree at 1.50 GHz
.. ----------------------------------------------------------------------------

========================
Clock Power at 1.50 GHz
========================

1. Cause
========

Run 34's sign-off read 10.57 mW of clock power at TT at 666 ps, against an
aim of 8.90 mW (release 1.2's 8.06 mW at 714 ps, scaled to 666 ps, plus
3%). Both routed databases were timed in the router at TT with their own
TT parasitics and the 1.50 GHz constraints, and the power of every cell
that drives a clock net was summed by class. The router's estimate is
higher than the sign-off's, which runs the workload, so only the ratios
count.

.. table:: Clock power by class, router's estimate at TT, 666 ps

   ======================  ==================  ==================
   Class                   Release 1.2         Run 34
   ======================  ==================  ==================
   Leaf buffers            8.11 mW (765)       10.47 mW (820)
   Branch buffers          1.32 mW (106)       2.26 mW (188)
   Clock gates             0.49 mW (42)        0.46 mW (42)
   Trunk, taps, macros     0.58 mW (22)        0.60 mW (25)
   All clock cells         10.5 mW             13.8 mW
   ======================  ==================  ==================

The leaves carry the difference. Release 1.2's leaves were 525 BUFx4, 185
BUFx8 and 37 BUFx12 or BUFx12f; run 34's were 106 BUFx4, 533 BUFx8 and 174
BUFx12 or BUFx12f. The leaves were so at the tree stage already, and no
later stage resized them. The tree stage of run 34 was repeated from its
placed database in a scratch folder, stopping after the tree, with the
power read at TT on placement wires:

* unchanged: the same tree to the cell, 14.1 mW;
* without the repair price of the stage's tool hook: the same tree;
* on release 1.2's placed database with release 1.3's constraints: 564
  BUFx8 and 229 BUFx12 or BUFx12f leaves, 13.8 mW;
* with the tree built for slew and skew alone, not against the data
  paths: 486 BUFx4 and 200 BUFx8 leaves, 12.5 mW.

So the builder, which sizes the tree against the data paths by default,
upsized the leaves where setup was short at 666 ps; at 714 ps release
1.2's placement had the slack to keep BUFx4.

2. Trials
=========

Each trial repeated run 34's tree stage from its placed database up to the
tree, at 4 threads. Slack is that of the placement estimate ahead of any
repair; power is the router's estimate at TT as in section 1.

.. table:: Tree trials on run 34's placement

   ===================================================  ======  ==========  =====  =====  ==========================
   Tree                                                 Clock   Latency SS  Slew   Setup  Leaves
                                                        power   ps          SS ps  ps
   ===================================================  ======  ==========  =====  =====  ==========================
   Run 34: against the data paths, leaves BUFx4 to      14.1    302 - 319   55.3   -32.8  533 BUFx8, 174 BUFx12(f)
   BUFx12f, 24 registers within 20 um
   Leaves BUFx4 to BUFx8 only                           13.0    313 - 325   55.3   -26.7  384 BUFx6f, 284 BUFx5
   Slew and skew alone                                  12.5    298 - 323   57.1   -45.5  486 BUFx4, 200 BUFx8
   Slew and skew alone, leaves BUFx4 to BUFx8           12.3    276 - 292   55.5   -6.2   590 BUFx6f
   As above, branches without BUFx12                    12.3    273 - 290   54.4   -20.3  604 BUFx6f
   Slew and skew alone, leaves BUFx4 to BUFx12f,        12.7    296 - 307   55.4   -20.7  442 BUFx8
   32 registers within 25 um
   Slew and skew alone, leaves BUFx4 to BUFx8,          11.3    270 - 288   59.3   -19.9  478 BUFx6f, 87 BUFx4
   32 registers within 25 um
   As above, 28 registers within 22 um                  12.4    321 - 336   55.9   -13.9  495 BUFx6f, 198 BUFx5
   As above, 32 within 25 um, against the data paths    12.5    306 - 320   55.5   -17.1  336 BUFx6f, 190 BUFx8
   Slew and skew alone, BUFx4 to BUFx8, 32 within       11.5    274 - 293   54.6   -11.0  455 BUFx6f
   25 um, slew aim 55 ps
   As above, slew aim 52 ps                             11.6    274 - 285   49.2   -24.6  547 BUFx6f, 70 BUFx4
   ===================================================  ======  ==========  =====  =====  ==========================

Giving the repair a price for power (set through the stage's hook at 1
and 5) and a zero bound on skew spent on data paths left the tree as in
run 34.

Run 36 took the tree with the 60 ps slew aim through the whole flow, with
the feed straps of the grid (Macro Feed Straps): the final stage met setup
at SS by 9.1 ps and hold at FF by 4.4 ps, but the largest clock pin slew
was 62.3 ps at SS, above the final stage's bound of 60 ps (the
specification's limit at TT, read at the worst corner). Run 37 takes the
52 ps aim.

3. Fix
======

The tree is built for slew and skew alone (the option that the tree stage's
tool hook sets), its leaves are BUFx8, BUFx6f, BUFx5 and BUFx4, each
drives up to 32 registers within 25 um, and the slew aim is 52 ps
(``flow/settings/cts.tcl``). Setup rests on the repair after the tree, as
before.

4. Result
=========

Run 37 built the layout with the fix and run 39 repeats it with the ECO's
hold margins raised (Release 1.3 Build Record, section 4); both have the
same tree. The sign-off's power check of run 39 at TT on the workload, read
by class from its instance report, is given below against run 34's.

.. table:: Clock power by class, sign-off at TT

   ======================  ======================  ======================
   Class                   Run 34, 666 ps          Run 39, 666 ps
   ======================  ======================  ======================
   Leaf buffers            7.96 mW (820)           6.57 mW (691)
   Branch buffers          1.82 mW (188)           1.07 mW (96)
   Clock gates             0.19 mW (42)            0.32 mW (42)
   Trunk, taps, macros     0.60 mW (25)            0.59 mW (20)
   Clock power             10.57 mW                8.55 mW
   At 714 ps               10.02 mW                8.11 mW
   ======================  ======================  ======================

Clock power at 666 ps meets the aim of 8.90 mW and is again a goal of the
1.50 GHz configuration. The leaves are 547 BUFx6f, 70 BUFx4, 59 BUFx5,
11 BUFx8 and 4 BUFx12 or BUFx12f. The clock gates draw more since the
repair upsized some of them. With the shallower tree, the mean register
arrival at SS fell from 270.2 to 239.6 ps and the spread at SS from 51.0
to 43.1 ps, the largest clock pin slew at TT is 33.2 ps (limit 60), and
setup at SS at 666 ps is +18.6 ps against +21.9 ps, with the SLVT share at
12.1% against 18.0% and power at 141.30 mW against 143.57 mW. The
figures are those of run 39's sign-off (``runs/signoff.csv``).
