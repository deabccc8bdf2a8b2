.. ----------------------------------------------------------------------------
.. signoff_routed.rst    First sign-off of the routed block
.. ----------------------------------------------------------------------------

=====================================
Runs 7 and 8: Sign-off of the Layout
=====================================

1. Runs
=======

Run 7 is the first layout that the final stage passed (see the record of
the macro clock buffer). The whole sign-off was run on its final DEF and
GDS, with the configuration's ``[files]`` pointed at them in a copy of the
configuration outside the repository. It took 26 minutes with 6 cores.

2. Result
=========

The verdict was a fail, with 25 checks passed and four failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 13 ports meet logic with no buffer or pad between:
           adc_valid, ring_in_valid, rst_core_n, rst_ring_n, scan_out[0] and 8 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.7746 % (at most 3), 26.4 mV at u_lane1/u_align/g_bank[1].u_sram/u_macro
   FAIL  mutants      2 of 3 items passed
           fail pending/all: nothing fails under the pending row koel_rec:mutants:all: remove the row
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for koel_rec
   SIGNOFF FAIL koel_rec (not signed off)

Timing, clocks, routing, DRC, LVS, equivalence and the gate-level bench
passed. Run 8, with the port buffers of section 3, was judged again on
electrical, slack and clocks, which all passed. The figures of both runs
are given below.

.. table:: Sign-off figures

   ====================================  ==========  ==========
   Figure                                Run 7       Run 8
   ====================================  ==========  ==========
   Port buffer faults                    13          0
   Setup slack, func at SS (ps)          +18.7       +24.3
   Setup slack, shift at SS (ps)         +494.2      +489.4
   Hold slack, func at FF (ps)           +7.1        +4.2
   Hold slack, func at SS (ps)           +22.0       +21.0
   Clock skew (ps)                       16.3        16.7
   Clock latency (ps)                    259.8       259.1
   Clock pin slew at TT (ps)             24.3        23.9
   Port registers off the mean (ps)      6.5         6.2
   Router violations                     0           0
   DRC violations                        0           not run
   Placed cells                          90,716      90,841
   Power (mW)                            134.7       not run
   ====================================  ==========  ==========

3. Cause and fix
================

The port buffers are the layout's. Design repair at placement had put
buffers on most ports, but it left scan ports, resets and some control
inputs wired straight to logic cells. Run 8 adds a buffer, held against
later repairs, on each port whose net reaches any cell other than a
buffer, before the clock tree is built. That took 198 buffers, and the
final stage of run 8 met every corner, with setup at +19.7 ps at SS and
hold at +4.4 ps at FF by its own reading.

The static drop of 3.8% lies on the register files of the alignment delay,
at 4 mW each, and belongs to the power grid over the macros. The mutant
row and the missing row of ``runs/signoff.csv`` belong to the pending list
and to the recorded run of the configuration itself.

4. Unchecked
============

Run 8 was judged again only on electrical, slack and clocks, not by a
whole sign-off, so its DRC, LVS, power and drop are not yet read. The IR
drop is not mended.
