.. ----------------------------------------------------------------------------
.. check_floorplan_bad_input.rst    Floorplan check on a damaged layout
.. ----------------------------------------------------------------------------

=======================================
Floorplan and Scan Check on a Bad Input
=======================================

1. Run
======

The floorplan and scan check was run on a copy of the placed database of
run 2 with three faults put in by a scratch script: the coefficient memory of
lane 0 turned to R90 and unfixed, ``rp_i[3]`` moved to the west edge, and
the first flop of chain 2 taken off ``scan_in[2]``. On the clean database
every item passes.

2. Result
=========

The check failed with exit status 1 and found each fault:

.. code-block:: text

   FAIL  macro_orient    u_lane0\/u_coef\/u_sram\/u_macro R90 (N or FN)
   FAIL  macro_edge      u_lane0\/u_coef\/u_sram\/u_macro lane 0, y 86.50 to 94.86
   FAIL  macro_band      u_lane0\/u_coef\/u_sram\/u_macro x 66.46 to 108.46 in 74.94 to 139.64
   FAIL  macro_status    u_lane0\/u_coef\/u_sram\/u_macro PLACED
   FAIL  macro_keepout   u_lane0\/u_coef\/u_sram\/u_macro, 1146 cells within the halo
   FAIL  pin_sides       1 misplaced {rp_i[3]:west}
   FAIL  scan_chains     17 chains, 14250 of 15187 flops chained, 1 faults {chain 2 does not reach scan_out[2]}
   floorplan check: 7 failed

An earlier version of the check counted only 15,133 of the 15,229 scan
enable pins on the placed design, because design repair had built part of
the ``scan_en`` tree from clock inverters (``CKINVDCx16``) that it did not
follow. The check and the chain stitch now follow every buffer and inverter.
