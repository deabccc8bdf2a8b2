.. ----------------------------------------------------------------------------
.. clock_tree_trials.rst    Trials of the clk_core structure
.. ----------------------------------------------------------------------------

=========================
Clock Structure Trials
=========================

1. Design
=========

Release 1.0 built ``clk_core`` with the stock builder from the west-edge
pin. Its branches parted at the second level, the register spread at SS was
80.4 ps, and the ten worst setup pairs carried a mean of 178.7 ps of clock
path below their last common pin, over 8 register pairs. The designed tree
(``flow/clock_tree.tcl``) places a root buffer (BUFx24) at the pin, a
second at the core's centre and four taps (BUFx16f) at the quadrant
centres, moves each of the 42 clock gates to the centroid of its
registers, hangs every gate and free register on its nearest tap, and
leaves the builder the clusters below the taps. Each macro's clock gets its
own chain, chosen by measured arrival.

Every trial below ran the back end from the same placed database, at 4
threads, with the final stage and the path report. The figures are the
final stage's at SS.

2. Trials
=========

The trials are listed below in the order they were run. Uncommon is the
mean clock path below the last common pin of the ten worst setup pairs.

.. table:: Trials of the clock structure

   ====  ==================================================  =====  ======  =======  ========  ======
   Run   Change                                              Setup  Spread  Buffers  Uncommon  SLVT
   ====  ==================================================  =====  ======  =======  ========  ======
   A     designed tree, macro aim by level, lead 35 ps       +20.3  55.7    808      153.4     9.0%
   B     A, leaf clusters of 48 over 30 um                   +15.0  69.3    840      205.2     n/a
   C     A, leaf clusters of 64 over 40 um                   +6.8   50.9    768      157.7     n/a
   D     A, macro lead 25 ps                                 +19.8  23.3    1,106    150.1     14.3%
   E     A, clock gates cloned by the builder                +20.3  55.7    808      153.4     9.0%
   F     A, useful skew of 20 ps in the builder              +20.3  55.7    808      153.4     9.0%
   G     A, tree evened out on the routed block              +8.5   48.4    838      257.0     9.0%
   H     own leaf and mid buffers by bisection, no builder   stopped at the tree: 299 ps apart
   I     A, ECO setup margin 30 ps                           +29.0  55.7    811      189.3     9.6%
   J     macro chains by measured arrival, lead 30 ps        +24.9  64.2    597      155.8     14.7%
   K     J, lead 26 ps, failing paths alone at global route  +30.0  45.6    653      176.1     8.9%
   L     K, tree stage hold margin 11 ps, ECO last pass      +29.9  46.9    594      137.1     8.9%
   ====  ==================================================  =====  ======  =======  ========  ======

3. Findings
===========

Larger clusters (B, C) made the gated subtrees later and no shallower, so
the uncommon path grew. Cloning the gates and useful skew (E, F) left the
tree unchanged. Evening out the routed tree (G) lost 12 ps of setup. The
own tree of H drove each gate's mid buffers on one net across its unit,
and the FIR's registers came 290 ps after the alignment delay's, so it was
stopped at the tree stage.

The spread is set by the macros. With the macro buffer hung on a whole
tree level, the aim missed by up to 35 ps (A, D). Choosing each macro's
net and chain by its measured arrival (J) fixed that, and a lead of 26 ps
(K) kept the spread under 50 ps with fewer macro hold buffers than a
longer lead. The SLVT share of D and J rose to 14% because global route
then repaired setup by resizing every cell, most by a faster threshold on
paths that met. Repairing only the failing paths there (K) brought it back
to 8.9%.

The uncommon path target is missed. The worst pairs part at a clock gate's
root buffer or at a tap, with two or three buffer levels below on each
side, and halving it needs pairs that share all but their leaf. Three
structures (A, B and C, H) and the builder's options (E, F, G) did not get
there. The best figure is L's 137.1 ps over 7 register pairs.
