.. ----------------------------------------------------------------------------
.. cts_macro_clock.rst    Clock trees and the macro clock buffer
.. ----------------------------------------------------------------------------

==============================================
Runs 6 and 7: Clock Trees and Macro Clock Pins
==============================================

1. Trees
========

Each clock tree starts at its pin, ``clk_core`` on the west edge and
``clk_ring`` on the north edge, with a BUFx12f root, and is built of BUFx12f,
BUFx12, BUFx8 and BUFx4 cells. Wire is estimated on M5, where the trunks
are routed. The sizes of the tree are derived below.

* A leaf drives at most 24 register clock pins within 20 um. At 0.46 fF a
  pin (SDFHx1 at SS) and 0.17 fF/um of M5, that is about 15 fF, which a
  BUFx4 drives well under the slew aim.
* The slew aim at the registers is 60 ps at SS, so the typical corner,
  whose limit is 60 ps, keeps a margin.
* The skew limit is 25 ps. Registers on port paths must lie within 35.7 ps
  (5% of 714 ps) of the mean arrival at every corner, and the rest of that
  bound is left to derates and routing.

The ten macros are taken off the tree before it is built. Afterwards each
gets a buffer of its own at its clock pins, fed from the input net of the
nearest leaf buffer of ``clk_core``, so it is clocked with that leaf's
registers. The 42 clock gates of the RTL are sinks of the tree, and the
registers behind them are balanced against the free branches.

The tree as built is summarized below, at SS with estimated wires.

.. table:: Clock trees at SS

   ==========  ======  =======  ======  ===============  ========  ==========
   Clock       Sinks   Buffers  Levels  Latency (ps)     Skew      Wire (um)
   ==========  ======  =======  ======  ===============  ========  ==========
   clk_core    14,987  940      6 to 8  287.4 to 295.3   7.8 ps    23,102
   clk_ring    200     11       3       90.2 to 90.9     0.7 ps    248
   ==========  ======  =======  ======  ===============  ========  ==========

2. Cause
========

Run 6 hung each macro on a BUFx4. It passed every timing check, but the
register files' clock pins read 80 ps of slew at TT, over the limit of
60 ps:

.. code-block:: text

   u_lane0/u_align/g_bank[0].u_sram/u_macro/rclk slew 80.507927
       driver clock_macro_buffer_0/Y BUFx4_ASAP7_75t_L fanout 2

Each register file has two clock pins (``wclk`` and ``rclk``) of 25 fF,
which is 50 fF on one buffer, against about 15 fF on a register leaf.

3. Fix
======

Run 7 hangs each macro on a BUFx12f. The worst clock pin slew fell to
47.9 ps, read at SS, and the macros' hold still met at every corner. The
results of the final stage for both runs are given below.

.. table:: Final stage, runs 6 and 7

   ===========================================  =========  =========
   Figure                                       Run 6      Run 7
   ===========================================  =========  =========
   Macro clock buffer                           BUFx4      BUFx12f
   Worst clock pin slew (ps)                    121.7      47.9
   Setup WNS at SS (ps)                         +7.6       +12.6
   Hold WNS at SS (ps)                          +19.3      +22.0
   Hold WNS at FF (ps)                          +6.7       +6.7
   Port registers off the mean, SS (ps)         6.7        8.2
   Register arrival spread, SS (ps)             88.5       43.3
   Cells                                        90,895     90,716
   SLVT share                                   7.8%       11.7%
   Router violations                            0          0
   ===========================================  =========  =========

The final stage reads the slew of every register clock pin, macros
included, and fails above 60 ps.

4. Unchecked
============

Slew is read at the worst of the three corners loaded, which bounds the
typical one from above but does not give it. The balance of gated against
free branches was judged only through the spread of all register arrivals,
not branch by branch. Shift mode was not timed by the flow. Its paths
get hold repair with the scan enable left free, and sign-off judges them.
