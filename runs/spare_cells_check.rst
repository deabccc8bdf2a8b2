.. ----------------------------------------------------------------------------
.. spare_cells_check.rst    Spare cell groups check of the final layout
.. ----------------------------------------------------------------------------

==========================
Spare Cell Groups Check
==========================

1. Check
========

koel_rec carries nine spare cell groups for metal-only changes, set after
global placement where the cells of one unit each stand densest. Every
group holds a tie-low cell, two scan flip-flops with D tied low and the 13
gates that the settings list (two of them inverters), each with its inputs
tied low and its output open.
``make check-spares`` reads the final DEF, the LEF files of the GDS merge and
the spare settings (``flow/settings/spare.tcl``), and judges the items below
from the layout's own components and nets. It prints one line per item, a
table of the groups and a closing count, and exits with status 1 on any
failure or on an input that it cannot read in full.

The items and their bounds are listed in the following table.

.. table:: Check items

   ========  ==============================================================  =====
   Item      Holds when                                                      Bound
   ========  ==============================================================  =====
   read      settings, LEF files and DEF are read to their end, and the
             section counts agree
   groups    the settings and the layout hold enough groups                  8
   complete  each group has its tie cell, two flip-flops and every gate,
             each of the cell that the settings give
   inputs    every gate input and each flip-flop D is on its group's tie
             net
   tie       the tie net has the group's tie cell as its one driver and
             reaches the group's spare inputs alone
   outputs   every gate output has no net, or a net with no other pin
   leaf      each flip-flop's CLK net is driven by one buffer within the     20 um
             bound
   domain    the clock, traced back through buffers, inverters and clock
             gates, reaches the port that the settings give, through an
             even count of inverters
   enable    SE, traced back through buffers and inverter pairs, reaches
             ``scan_en``
   chain     SI is fed from a flip-flop or a scan input, and QN reaches an
             SI or a scan output
   box       the cells of a group fit in a square of the bound               10 um
   centre    at least 10 of the unit's cells lie within the bound of the     10 um
             group's mean cell centre in the final layout
   share     spare cells over placed standard cells, with taps, fillers and  0.5%
             memories not counted
   ========  ==============================================================  =====

Distances are straight lines between cell centres. The leaf bound is the
clock tree's cluster span (``clock_cluster_span``), which no sink of a leaf
should exceed. A group is set in a 3 um square, and 10 um leaves room for
legal placement to spread it. The centre item asks for the unit's cells
around the group, not for the unit's mean place, since a spread unit or one
in two clusters (the NCOs, the band sum) has its mean place where few of
its cells stand.

2. Runs
=======

The check ran on three builds of the flow, in which the groups' places
were chosen three ways. The results are given below.

.. table:: Builds checked

   =====  ==============================================  ===============================================
   Run    Groups placed at                                Result
   =====  ==============================================  ===============================================
   21     the mean place of the unit's cells              12 of 13: one spare flip-flop 26.9 um from the
                                                          leaf that the tree gave it, and two groups with
                                                          1 and 6 of their unit's cells within 10 um
   26     the unit's cell nearest its mean place          12 of 13: the NCO groups with 5 and 1 of their
                                                          unit's cells within 10 um
   31     the mean place of the unit's cells in the       13 of 13
          10 um square that holds most of them
   =====  ==============================================  ===============================================

The check of run 21 used a bound on the distance from the unit's mean place
(15 um), which every group met although two stood where almost none of
their unit's cells were. The centre item was changed then to count the
unit's cells around the group, and the flow to place the groups where the
unit's cells stand densest. Since run 25 the clock tree stage keeps a
spare flip-flop on the builder's own leaf unless a register leaf lies
within 10 um, because a spare flip-flop hung on a register leaf 20 um away
raised its clock slew to 60.4 ps, over the limit (run 25). In run 31 no
register leaf was that near, so all 18 spare flip-flops keep the builder's
leaves, which drive only spare flip-flops.

3. Result
=========

On the build of run 31 (``make check-spares``, 3.5 s) all 13 items passed,
and on run 39, the build of the release, all 13 again, with the groups
within 0.15 um of run 31's places (Release 1.3 Build Record, section 6).
The groups table of run 31 as the check printed it:

.. code-block:: text

   PASS leaf: each flip-flop clocked from a buffer within 20 um, farthest 15.7 um

   Group      Cells  Centre x  Centre y          Box Unit cells   Unit x   Unit y RMS radius  Near Distance
   regs          16     85.65     64.63  4.21 x 3.24       2538   100.08    66.33       19.5   816    14.53
   handshake     16    136.19    104.81  3.24 x 2.70        525   135.77   105.47       10.7   356     0.79
   loop0         16    114.79     74.17  3.40 x 2.97       3889    97.60    77.78       28.6  1108    17.56
   loop1         16    104.75     54.07  3.67 x 3.78       3863    96.61    51.88       27.3  1098     8.43
   nco0          16    175.83     64.65  4.16 x 3.51       1889   158.14    65.88       34.3  1277    17.73
   nco1          16    176.35     24.86  3.35 x 2.97       1890   160.46    28.39       33.4  1156    16.27
   out0          16    194.25     44.95  3.29 x 2.97       3496   191.05    55.49       11.7  1245    11.02
   out1          16    195.26     14.80  3.46 x 2.97       3489   193.23    21.69       11.9  1391     7.19
   band_sum      16    202.01     66.74  2.92 x 3.24        342   156.90    61.69       62.3   152    45.38

   placed standard cells: 89214 with spares, 89070 without, 144 spare cells (0.161%)
   spare check: 13 passed, 0 failed

Near counts the unit's cells within 10 um of the group's centre, and
Distance is the distance to the unit's mean place.

4. Bad Inputs
=============

``make check-spares-bad-input`` writes damaged copies of the build's DEF
and of the settings (``tests/spares/damage_spares.py``), runs the check on
each and passes only if the check exits with status 1 and fails the
expected item. The runs on the build of run 31 are listed below.

.. table:: Bad-input runs

   ======================  ========================================================  ========  ============================
   Damage                  Change                                                    Expected  Items failed
   ======================  ========================================================  ========  ============================
   gate-input-open         ``spare_loop0_nand2`` A taken off its tie net             inputs    inputs
   group-deleted           every cell, pin and the tie net of group out1 removed     complete  complete, inputs, tie, chain,
                                                                                               centre
   flop-d-functional       ``spare_nco0_ff0`` D moved onto a net of the lane 0       inputs    inputs
                           NCO
   gate-output-functional  ``spare_band_sum_and2`` Y added to a net of the band      outputs   outputs
                           sum
   ring-flop-on-core       ``spare_handshake_ff1`` CLK moved onto the ``clk_core``   domain    domain
                           leaf of ``spare_handshake_ff0``
   truncated               the DEF cut 100,000 lines into its nets                   read      read
   share-limit             ``spare_share_max`` lowered to 0.001                      share     share
   wrong-unit              the settings' out0 group named after lane 1's FIR         centre    centre
   ======================  ========================================================  ========  ============================

Every run exited with status 1 on its expected item, and the target passed.

5. Picture
==========

``make spares-picture`` draws the final layout's cells and memories with the
spare groups highlighted and labelled (``build/spares/spares.png``). The
viewer has eight highlight colours, so regs and band_sum share one. It
marks and labels cells only with its window open, so the picture is drawn
in GUI mode on the offscreen platform. The picture of run 39, scaled to
1,000 pixels wide with 64 colours, is committed as
``runs/release_1_3_spares.png``.

6. Not Checked
==============

The check reads connections, not wires: routing, overlaps and legal
placement are left to the sign-off. It does not read the do-not-touch
marks, which the DEF does not carry, nor the spare flip-flops' timing or
their place in the chain order. Clock distances are straight lines between
cell centres.
