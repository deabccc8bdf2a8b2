.. ----------------------------------------------------------------------------
.. runs.rst    Table of flow runs of koel_rec
.. ----------------------------------------------------------------------------

==================
Koel-REC Flow Runs
==================

1. Runs
=======

Every run of the full design is listed below with the last stage it
reached. Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and
3% setup uncertainty, with ideal clocks and placement parasitics. Overflow is
that of global placement. Area is the placed standard cell area, without
taps and macros. No run has been routed yet, so no DRC count exists.

.. table:: Flow runs

   ===  ==================  =========  ========  =========  =========  ========  ===  =============  ====================================
   Run  Stage reached       WNS (ps)   TNS (ps)  Hold (ps)  Overflow   Cells     DRC  Area (um2)     Record
   ===  ==================  =========  ========  =========  =========  ========  ===  =============  ====================================
   1    Detailed placement  -35.3      -228.7    -8.2       0.100      84,352    n/a  13,075         ``place_setup_repair.rst``
   2    Detailed placement  +9.4       0.0       -8.2       0.100      83,872    n/a  13,042         ``place_setup_repair.rst``
   ===  ==================  =========  ========  =========  =========  ========  ===  =============  ====================================

Hold is left for the clock tree stage, where the flow repairs it. Both runs
used 4 threads. A clean checkout run by the CI entry with the same thread
count placed the same 83,872 cells as run 2.
