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

   ===  ==================================================  =====  ======  =======  ========  =====
   Run  Change                                              Setup  Spread  Buffers  Uncommon  SLVT
   ===  ==================================================  =====  ======  =======  ========  =====
   A    designed tree, macro aim by level, lead 35 ps       +20.3  55.7    808      153.4     9.0%
   B    A, leaf clusters of 48 over 30 um                   +15.0  69.3    840      205.2     n/a
   C    A, leaf clusters of 64 over 40 um                   +6.8   50.9    768      157.7     n/a
   D    A, macro lead 25 ps                                 +19.8  23.3    1,106    150.1     14.3%
   E    A, clock gates cloned by the builder                +20.3  55.7    808      153.4     9.0%
   F    A, useful skew of 20 ps in the builder              +20.3  55.7    808      153.4     9.0%
   G    A, tree evened out on the routed block              +8.5   48.4    838      257.0     9.0%
   H    own leaf and mid buffers by bisection, no builder   n/a    299     n/a      n/a       n/a
   I    A, ECO setup margin 30 ps                           +29.0  55.7    811      189.3     9.6%
   J    macro chains by measured arrival, lead 30 ps        +24.9  64.2    597      155.8     14.7%
   K    J, lead 26 ps, failing paths alone at global route  +30.0  45.6    653      176.1     8.9%
   L    K, tree stage hold margin 11 ps, ECO last pass      +29.9  46.9    594      137.1     8.9%
   ===  ==================================================  =====  ======  =======  ========  =====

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
there. H was stopped at the tree stage, with its registers' clocks 299 ps
apart, so it has no final figures. The best figure is L's 137.1 ps over 7 register pairs.

4. Clock power
==============

Run L, the first build of release 1.1, gave 9.59 mW of clock power in the
sign-off's power check, over release 1.0's 9.50 mW. Per instance, 7.2 mW of
it was in the 824 leaf buffers (582 of them BUFx8), 1.7 mW in the builder's
branch buffers, 0.39 mW in the macro chains and 0.19 mW in the trunk and
taps. The leaves' switching power is mostly the registers' clock pins,
which no tree changes; their internal power follows the cells' size, and
the Liberty tables at TT give a BUFx8 0.73 units of internal energy a rise
against 0.37 for a BUFx4, 0.46 for a BUFx5 and 0.51 for a BUFx6f.

The trials below ran from the placed database of run L, at 4 threads. The
clock power column is an estimate: the sign-off's power script, run on
each trial's final DEF and its own extracted TT parasitics with the
activity of the sign-off run of L. It read 9.77 mW for L, 0.18 mW over the
sign-off's figure, and is used to compare trials only.

.. table:: Trials of the clock power

   ===  ========================================================  =====  ======  =======  ========  =====  ====  =====
   Run  Change from L                                             Setup  Spread  Buffers  Uncommon  SLVT   Slew  Clock
   ===  ========================================================  =====  ======  =======  ========  =====  ====  =====
   L    as in section 2                                           +29.9  46.9    594      137.1     8.9%   44.6  9.77
   M    leaf clusters of 32 over 24 um                            +30.0  43.6    685      141.2     9.4%   46.7  11.05
   N    leaves of BUFx4 alone                                     +26.4  63.0    773      n/a       10.6%  61.9  9.16
   O    leaves from BUFx4, BUFx5, BUFx6f, BUFx8, BUFx12, BUFx12f  +27.9  50.5    619      134.3     9.1%   53.2  9.17
   P    O, with BUFx5 and BUFx6f in the branches too              +27.4  43.2    516      99.6      9.8%   54.2  9.04
   Q1   P, register slew limit 55 ps                              +20.3  55.4    558      171.0     9.6%   47.5  9.77
   Q2   P, register slew limit 60 ps                              +27.9  50.9    651      n/a       9.4%   47.5  n/a
   Q3   P, register slew limit 65 ps                              +29.9  53.5    564      170.1     10.2%  44.9  9.95
   R    BUFx5 and BUFx6f in the branches, BUFx6f at the leaves    +30.1  53.6    560      173.4     8.6%   47.6  9.19
   S    BUFx5 and BUFx6f in the branches, leaves as in L          +29.6  49.9    653      179.5     9.3%   58.3  8.25
   T    R, gates left late by the repairs moved up their trees    +29.9  58.5    559      178.0     8.6%   47.5  9.17
   U    R, macro lead 20 ps                                       +29.8  54.9    631      237.9     9.9%   39.7  n/a
   V    T, macro lead 20 ps                                       +25.9  57.8    618      148.9     9.6%   39.7  n/a
   W    S, macro lead 20 ps                                       +29.4  40.7    725      192.0     8.8%   58.3  8.27
   ===  ========================================================  =====  ======  =======  ========  =====  ====  =====

Setup, spread, uncommon path and slew (the worst register clock pin at
the slowest corner loaded, in ps) are the final stage's; buffers are the
hold buffers after the ECO. Uncommon is over fewer than ten register pairs
where the ten worst paths share their registers (O 3, P 3, Q1 7, U 6, V
6). N failed the final stage's check of the register clock slew, and Q2
failed its hold at FF (-2.1 ps), so neither has a path report.

Findings:

* Larger clusters (M) made the builder size the leaves up to BUFx12 and
  BUFx12f, and the clock power rose by 1.3 mW.
* Smaller leaf cells (N to P) saved 0.6 to 0.7 mW, but the leaves then
  met their slew aim just, the register clock slew rose to 53 to 62 ps,
  and setup repair answered the slower clock-to-output with SLVT cells (9.1
  to 10.6%) or missed the 30 ps aim. A tighter slew limit at the registers
  (Q1 to Q3) sized the leaves back up and lost the saving. With BUFx6f
  alone added at the leaves (R), the SLVT share stayed at 8.6% but the
  spread reached 53.6 ps.
* BUFx5 and BUFx6f in the branches alone (S) let the builder drive each
  branch with a lighter load, and it then chose BUFx4 for most leaves
  within the release 1.0 list (525 of W's 765 leaves): 860 clock buffers
  in place of 972, and 1.5 mW less clock power.
* The register and macro spread at SS runs from the earliest macro, set by
  the macro lead, to a few late groups: three small register groups behind
  clock gates in the register block, and the leaves at the lane 0 macro
  interface. Moving late gates up their trees after the repairs (T) brought
  those groups 11 to 13 ps closer but made the interface leaves later, and
  the spread grew. A macro lead of 20 ps (W) took 9 ps off the spread of S,
  for 72 more hold buffers, 76 more at the macro pins.
* Run to run, a change of the tree moved setup by 3 ps, the spread by 5 ps
  and the SLVT share by half a point, so each choice was judged on the
  whole row.

W is release 1.1's tree. The sign-off's slack, power and clocks checks on
it (a partial run at 6 threads) gave setup +30.7 ps, hold at FF +0.9 ps,
power 132.35 mW and clock power 8.09 mW.

5. Static drop
==============

The whole sign-off of W's build read a static drop of 2.68% on VDD, over
release 1.0's 2.40%. Its worst point lay on the top row at x = 89.6 um, in
the channel between lane 0's alignment banks at the north edge, where the
10 um square around it drew 0.174 mW against 0.130 mW in release 1.0: the
BUFx24 and BUFx16f that the chain choice had put at two macros' clock pins
drew 0.131 mW of it. The sign-off's drop check was run on three other
trial builds for comparison, and on three attempts to take the large macro
buffers out.

.. table:: Static drop of trial builds

   ===  =====================================================  ========  =====  ======
   Run  Change                                                 VDD drop  SLVT   Spread
   ===  =====================================================  ========  =====  ======
   R    as in section 4                                        2.42%     8.6%   53.6
   S    as in section 4                                        2.49%     9.3%   49.9
   W    as in section 4                                        2.68%     8.8%   40.7
   X    W, macro chains of BUFx12f at the pins only            2.43%     9.8%   42.2
   Y    W, no BUFx24 in the macro chains                       n/a       10.6%  42.7
   Z    W, the ECO brings macro clock buffers down to BUFx12f  2.56%     8.8%   46.3
   ===  =====================================================  ========  =====  ======

X and Y change the chains at the clock tree stage. Their trees came out
otherwise alike, but the repairs after them raised the SLVT share to 9.8
and 10.6%, over the release's aim of 9.0%, so the drop of Y was not
measured. Z keeps W's routed tree and swaps each macro clock buffer above a
BUFx12f down to it at the start of the ECO, which then mends the hold that
the later macro clock needs: 684 hold buffers in place of 725, setup +30.6
ps, hold at FF +0.9 ps, power 132.31 mW and clock power 8.06 mW in the
sign-off's checks. Its worst point is the same top-row spot, now at the
macro buffers of lane 0's alignment banks, which are BUFx12f as in release
1.0 but stand on the top row beside a third; the square draws 0.157 mW.
Z is release 1.1's build, and its drop of 2.56% stays over release 1.0's.
