.. ----------------------------------------------------------------------------
.. grid_ir_drop.rst    Static drop over the register files
.. ----------------------------------------------------------------------------

===========================================
Run 9: Static Drop over the Register Files
===========================================

1. Run
======

Run 9 takes the design from synthesis to the GDS with the macro grid of the
Koel-REC specification, section 11.4, and with the upright macros and the
hand-placed pins on M5 tracks. Placement used 8 threads and the back-end
stages 6. The layout was judged by the sign-off groups grid, power, ir,
placement, macros and routing, from a copy of the configuration whose
``[files]`` name the run's netlist, DEF and GDS.

Run 8's netlist was synthesized before the coefficient store's shadow write
changed (commit ``399fa35``), so run 9's netlist differs from it (SLVT share
10.1% against 12.5%), and the cell count and slack below are not a pure
effect of the grid.

2. Cause
========

In run 8 the register files of the alignment delay drew 11.7 mW each at
the workload of the power check (Liberty power and the 4 mW of the limits),
on 281 um2. That is about eight times the core's mean density, and the
drop on both nets peaked at them:

.. code-block:: text

   fail drop/VDD: 3.7744 % (at most 3), 26.4 mV at u_lane1/u_align/g_bank[1].u_sram/u_macro (95.916, 19.104)
   fail drop/VSS: 3.8003 % (at most 3), 26.6 mV at u_lane0/u_align/g_bank[1].u_sram/u_macro (95.916, 111.456)

The solver's network of the sign-off was written out, and the drop was
traced from each failing pin back to the M9 straps along the path of
largest voltage, with the segment currents of the sign-off's report. The
share of each layer and via is given below, in mV.

.. table:: Drop by layer in run 8

   ============  ==================  ==================
   Layer or via  VDD, lane 1 bank 1  VSS, lane 0 bank 1
   ============  ==================  ==================
   M4 (macro)    0.8                 1.2
   V4            1.7                 1.2
   V5            0.8                 0.6
   M6            1.6                 7.6
   V6            0.4                 0.5
   M7            8.3                 9.6
   V7            1.8                 0.2
   M8            10.6                5.4
   V8            0.5                 0.4
   Total         26.4                26.6
   ============  ==================  ==================

Over each register file the core grid has at most one M7 strap of a net
(10.8 um pitch) and one or two M8 straps (21.6 um pitch). The macro's
current therefore ran along a single M7 strap for up to 9 um, or sideways
in the thin core M6 to the next M7, and the M8 strap carried it from the
M9 strap. Inside the macro, the 0.12 um M5 straps reached each M4 supply
stripe through two small cuts every 2.16 um. The other register files
showed the same pattern.

3. Trials
=========

The grids were compared on run 8's routed database in OpenROAD, the solver
of the sign-off, with the sign-off's resistances, powers and M9 sources.
The router cannot read that database, and its own analysis of the DEF read
6.8% where the sign-off read 3.8%. Each trial rebuilt the supply wiring
only, and the first one repeated the sign-off's figures exactly. The
results are given below.

.. table:: Grid trials on the run 8 layout

   ==========================================================  ==========  ======  ======
   Straps over the macros                                      M8 and M9   VDD     VSS
   ==========================================================  ==========  ======  ======
   M5 0.12 on 2.16 (run 8)                                     1.6         3.77%   3.80%
   M5 0.216 on 1.08, M6 0.288 on 2.16, M7 0.544 on 2.16        1.6         2.91%   2.36%
   As above, macro halo 5.4 um north and south                 2.0         2.58%   2.74%
   M5 0.216 on 1.08, M7 0.544 on 2.16, core M6 kept            2.0         2.20%   1.40%
   M5 0.216 on 1.08, M7 0.544 on 2.16, core M6 kept            1.6         2.31%   2.02%
   ==========================================================  ==========  ======  ======

An M6 grid of the macros' own cuts the core M6 over them, and the core M6
is what carries current sideways between neighbouring macros and from the
M9 straps, so VDD was worse with it. The larger halo starved the standard
cells under it of core straps. Widening M8 and M9 to their 2.0 um maximum
gained 0.8 mV on VDD and 4.3 mV on VSS, but it changes the block pins and
has not been through the deck, so the last row was taken.

4. Fix
======

Every macro now has M5 straps of 0.216 um on a 1.08 um pitch, each joined
to an M4 supply stripe by two bar cuts, and M7 straps of 0.544 um on a
2.16 um pitch, joined to the core M6 below and to the M8 straps above. The
core M5 and M7 give way to them over each macro and its 1.08 um halo. The
M8 and M9 straps and the block pins are unchanged. Where a register file
abuts the coefficient memory, the M7 straps within the other's halo are
left out: one VDD strap on the register file and one pair on the memory.

The upright macros start on the next M5 track, 4 nm further east for the
register files (x = 91.740 um) and 28 nm for the history memory, so a V4
on that track keeps its M4 enclosure 25 nm from the supply stripes. The
scan pins and ``clk_ring`` are placed on the nearest M5 track, and global
routing moved no pin. In a scratch copy of the global-route stage without
the blockage on the macro pin strips, detailed routing of run 9 ended with
no violation and no wiring fault.

5. Result
=========

The sign-off passed every judged check except the pending row of the
drop, under which nothing fails any more:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 350 s
   PASS  power        4 of 4 items passed, 376 s
   FAIL  ir           2 of 3 items passed, 475 s
           fail pending/drop/VDD: nothing fails under the pending row koel_rec:ir:drop/VDD: remove the row

The DRC group, run on its own afterwards, passed with no judged marker on
the 59 of 294 windows that it draws.

The figures of both runs are compared below. Slack is that of the final
stage, as the sign-off's timing groups were not run on run 9.

.. table:: Run 8 and run 9

   ====================================  ==============================  ==============================
   Figure                                Run 8                           Run 9
   ====================================  ==============================  ==============================
   Static drop, VDD                      3.77% (26.4 mV)                 2.37% (16.6 mV)
   Worst VDD point                       lane 1 register file 1          lane 0 channel, top row
   Static drop, VSS                      3.80% (26.6 mV)                 2.02% (14.1 mV)
   Worst VSS point                       lane 0 register file 1          lane 0 register file 0
   Worst register file, VDD (mV)         26.4                            15.2
   Setup slack at SS (ps)                +19.7                           +11.7
   Hold slack at FF (ps)                 +4.4                            +6.6
   Router violations                     0                               0
   Global-route overflow                 0                               0
   Pins moved onto tracks                35                              0
   M5 and M7 global-route resource       614,121 and 436,874             580,227 and 414,979
   Placed cells                          90,841                          91,146
   Power (mW)                            134.8                           134.3
   ====================================  ==============================  ==============================

The worst VDD point is now the clock buffer of the macros and the hold
buffers at the top of the lane 0 channel, fed through one core M5 strap
from the M6 strap 5.7 um below.

6. Unchecked
============

LVS, equivalence and the sign-off's timing were not run on run 9. The
deck saw only its sample of windows, so not every via array of the macro
grid has been through it. The drop rests on the macro powers of the
limits, which the sign-off calls an estimate. The pending row
``koel_rec:ir:drop/VDD`` must be removed before the sign-off can pass. The
blockage on the macro pin strips is still part of the global-route stage.
