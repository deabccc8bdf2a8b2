.. ----------------------------------------------------------------------------
.. grid_feeds.rst    M8 feed straps to the macros at 1.50 GHz
.. ----------------------------------------------------------------------------

===================
Macro Feed Straps
===================

1. Cause
========

At 666 ps the 1.50 GHz sign-off of run 34 read a static drop of 2.44% on
VDD and 2.17% on VSS, against release 1.2's 2.56% and 2.02% at 714 ps.
The macros' powers of the 1.50 GHz limits are the 1.40 GHz estimates
scaled by 714/666, and VSS rose by that ratio: its worst point is the same
pin as release 1.2's, the VSS pin of lane 0's first alignment register
file, at 14.11 mV in release 1.2 and 15.16 mV in run 34 (ir/VSS.voltage.csv
of the sign-off's ir check).

The core M8 and M9 straps (1.6 um on a 21.6 um pitch for each net) are the
block's supply pins, and the frozen check holds them to release 1.2's. A
register file is 8.36 um wide, so an M9 strap of one net crosses it and
the other net's M9 strap passes beside it. The wiring of VSS over lane 0's
first register file was read from the sign-off's database: its four VSS
straps of the macro grid on M7 run from y = 99.2 to 125.4 um, and only one
core VSS M8 strap crosses them (y = 115.6 um), through four via arrays,
from the M9 strap 1.8 um west of the macro. The macro's whole VSS current
thus reaches its lower half along 16 um of M7, and its worst pin sits at
y = 111.5 um. Each of the ten macros lacks an M9 strap of one net over it:
VSS over the first register files and the coefficient and second history
memories, VDD over the second register files and the first history
memories.

2. Trial
========

A procedure (``flow/grid_feeds.tcl``) adds, for each macro and net that
no M9 strap crosses, M8 straps of that net, 1.6 um wide, in each band
between the core M8 straps that leaves 1 um to every other M8 shape, from
the nearest M9 strap of the net across the macro's M7 straps of the net,
with the grid's own via arrays (M7 to M8 at each M7 strap, 0.2 um inside
its ends, and M8 to M9 on the strap). Each strap stands at the low end of
its band, so that a neighbouring macro's strap of the other net finds room
above it. The straps are wires of the net, not pins.

The procedure was run on run 34's routed database as the sign-off had read
it, and the sign-off's own drop run of each net was repeated in a scratch
folder on that patched copy, with the sign-off's resistances, powers and
M9 sources. It placed 30 straps, two to four a macro.

.. table:: Trial on run 34's layout at 666 ps

   ============================  ========  ========
   Grid                          VDD       VSS
   ============================  ========  ========
   Run 34 (sign-off)             17.09 mV  15.16 mV
                                 2.44%     2.17%
   With the feed straps          15.34 mV  9.72 mV
                                 2.19%     1.39%
   ============================  ========  ========

The worst point of both nets then moves to the clock buffer of the macros
at the top of the lane 0 channel (x = 85.0 um, y = 126.6 to 126.9 um),
where standard cells draw their current through the core grid alone.

3. Fix
======

The grid stage calls the procedure after the grid is built, before the
grid check (``flow/grid.tcl``, settings in ``flow/settings/grid.tcl``).
The straps lie on M8, above the routing layers (M2 to M7), so placement
and routing see no change: run 37's tree stage met the same figures as a
trial of it on run 34's placement.

4. Result
=========

Runs 37 and 39 carry the feed straps, 30 of them as in the trial. The
sign-off's drop at both grades, from run 39's sign-off, is given below
with each net's worst point; run 34's row gives the 1.50 GHz figure
first and the 1.40 GHz one second.

.. table:: Static drop of run 39

   =========  =====================  =====================  ================================
   Grade      VDD                    VSS                    Worst point of both nets
   =========  =====================  =====================  ================================
   1.50 GHz   2.32% (16.22 mV)       1.39% (9.70 mV)        macro clock buffer, top of the
                                                            lane 0 channel, y = 126.6 to
                                                            126.9 um
   1.40 GHz   2.17% (15.16 mV)       1.29% (9.05 mV)        as above
   Run 34     2.44% and 2.28%        2.17% and 2.02%        VSS: lane 0's first register file
   =========  =====================  =====================  ================================

Both rails at 1.50 GHz are below release 1.2's 2.56% and 2.02% at
1.40 GHz. VDD is 0.13 points above the trial, since run 39's tree and
hold buffers differ from run 34's around the lane 0 channel's top, where
the worst point now lies. The sign-off's frozen check passes with the
straps (pins and outline as release 1.2's), and its grid, DRC and LVS
checks ran on them in the release build (Release 1.3 Build Record,
section 2).
