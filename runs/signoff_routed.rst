.. ----------------------------------------------------------------------------
.. signoff_routed.rst    Sign-off of the routed block
.. ----------------------------------------------------------------------------

=====================================
Runs 7 and 8: Sign-off of the Layout
=====================================

1. Runs
=======

Run 7 is the first layout that the final stage passed (see the record of
the macro clock buffer), and run 8 adds the port buffers of section 3. The
whole sign-off was run on the final DEF and GDS of each, with the
configuration's ``[files]`` pointed at them in a copy of the configuration
outside the repository. Each run took about 26 minutes on 6 cores.

2. Result
=========

The verdict on run 7 was a fail, with 25 checks passed and four failed:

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
passed. Run 8, with the port buffers of section 3, was signed off again in
full. It passed 27 checks and failed two, the static drop and the missing
row of the run table:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.7744 % (at most 3), 26.4 mV at u_lane1/u_align/g_bank[1].u_sram/u_macro
           fail drop/VSS: 3.8003 % (at most 3), 26.6 mV at u_lane0/u_align/g_bank[1].u_sram/u_macro
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL koel_rec (not signed off): 27 passed; failed: ir, record

The figures of both runs are given below.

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
   DRC violations                        0           0
   Placed cells                          90,716      90,841
   Static drop, VSS                      3.80%       3.80%
   Power (mW)                            134.7       134.8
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
row was removed from the pending list between the two runs. The missing
row of ``runs/signoff.csv`` comes from a recorded run of the configuration
itself, which these copies were not.

4. Unchecked
============

The IR drop is not mended. Both runs read the layout from a copy of the
configuration whose ``[files]`` name the back-end results, so neither is a
recorded sign-off of the committed configuration.
