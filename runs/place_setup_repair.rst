.. ----------------------------------------------------------------------------
.. place_setup_repair.rst    First placement of the full design
.. ----------------------------------------------------------------------------

======================================
Run 1 and 2: Setup Repair at Placement
======================================

1. Design
=========

Both runs place the first full synthesis of the RTL (81,963 cells, 15,187
registers, 14,914 um2 with the ten macros). The outline is derived from that
synthesis with every flop counted at the size of its scan twin (12,856.5 um2
of cells and 3,230.3 um2 of macros at 63%), which gives a core of
202.176 x 126.360 um. Each lane's macros take 56.7 um of the 64.7 um band
from 36% to 68% of the width, with channels of 8.42 um (alignment delay
pair, 288 live inputs), 3.67 um (history pair, 84) and 2.81 um (coefficient
memory, 42).

2. Cause
========

Run 1 placed the design after design repair only and missed setup by
35.3 ps. The twelve failing endpoints are all in the pilot correlators, on
the adder tree from the sine product rows to the rotated sum:

.. code-block:: text

   u_lane1/u_loop/u_pilot0/rows_sin[8]$_SDFF_PP0_/CLK
   ...  FAx1_ASAP7_75t_L (five in series) ...
   u_lane1/u_loop/u_pilot0/rotated_real[13]$_SDFFE_PP0P_/D
   -35.29   slack (VIOLATED)

Synthesis had estimated this path 49 ps short already, so it is logic depth
and not placement. The broadcast met with 33.8 ps, its worst path going from
``port_word0[6]`` through two inverters of the buffer tree into the Booth
rows of ``g_mult[1]``.

3. Fix
======

Run 2 adds setup repair after design repair, with ideal clocks. It sized
1,732 cells up and 1,156 down, swapped the threshold of 8,487 and replaced
574 buffers by 208. The SLVT share went to 8.7% of cells, against the cap of
25%.

The results of both runs are compared below.

.. table:: Before and after setup repair

   ====================================  =========  =========
   Figure                                Run 1      Run 2
   ====================================  =========  =========
   Setup WNS (ps)                        -35.3      +9.4
   Setup TNS (ps)                        -228.7     0.0
   Hold WNS (ps), before the tree        -8.2       -8.2
   Stall, worst slack (ps)               +244.9     +273.6
   Stall to 42 clock-gate enables (ps)   +359.3     +386.9
   Stall, largest fanout                 14         14
   Broadcast, worst slack (ps)           +33.8      +60.1
   Broadcast, largest fanout             45         64
   Slew, load or fanout violations       0          0
   Placed cells                          84,352     83,872
   Placed cell area (um2)                13,075     13,042
   Utilization of the core               64.4%      63.7%
   ====================================  =========  =========

4. Unchecked
============

Both runs time ideal clocks with placement parasitics, so clock skew, hold
and the port budgets against the mean clock arrival are not yet judged. The
macro timing rests on their typical-only Liberty with a 10% derate, so the
memory paths are estimates. The crossing is still bounded by clock pairs,
not by the handshake's registers.
