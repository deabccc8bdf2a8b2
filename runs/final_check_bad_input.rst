.. ----------------------------------------------------------------------------
.. final_check_bad_input.rst    Final stage checks on a damaged layout
.. ----------------------------------------------------------------------------

====================================
Final Stage Checks on a Bad Input
====================================

1. Run
======

The final stage was run on a copy of the ECO database of run 7 in which a
scratch script had swapped every LVT and SLVT cell of lane 0 to SLVT and
every one of lane 1 to RVT. The swaps keep each cell's footprint and pins,
so the routing stays sound. On the clean database every check passes.

2. Result
=========

The stage exited with status 1 and named the fault:

.. code-block:: text

   cells 90841, area 13769.6 um2, SLVT 40121 (44.2%), cap 25%

   final checks: 1 failed {SLVT share}

A first attempt swapped a macro clock buffer for a BUFx2 as well. Its pins
differ from the BUFx12f's, so two clock nets were left open and extraction
stopped the stage before any check ran (RCX-0577), which is a failure too,
though not the one intended.

3. Unchecked
============

Setup still met at SS (+14.8 ps) with lane 1 in RVT. The flow reads RVT
Liberty only for buffers and flip-flops, so the lane's other RVT cells had
no timing view. No message named them, and the stage does not fail on a
cell without one.
