.. ----------------------------------------------------------------------------
.. signoff_pass.rst    Whole sign-off of the clean rebuild
.. ----------------------------------------------------------------------------

=====================================
Run 10: Whole Sign-off of the Rebuild
=====================================

1. Run
======

Run 10 rebuilds the block from the frozen RTL (commit ``399fa35``) with the
grid of run 9, in an empty build folder, through synthesis, placement, the
clock trees, routing, the ECO stage, the final database, the GDS, the views
and the picture (``make gds views picture``, placement on 8 threads and the
back-end stages on 6). The whole sign-off then ran on the committed
configuration with 8 cores and ``--record``, and took 19 minutes.

The rebuild gave the same layout as run 9, cell for cell (91,146 placed
cells, 13,778.8 um2), so the flow repeats from a clean checkout.

2. Result
=========

The verdict was a pass:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 869 s
   PASS  drc          3 of 3 items passed, 932 s
   PASS  gatesim      20 of 20 items passed, 1061 s
   PASS  mutants      2 of 2 items passed, 1107 s
   SIGNOFF PASS koel_rec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below, from the run's report. The run wrote
them to ``runs/signoff.csv``.

.. table:: Sign-off figures of run 10

   ====================================  ====================
   Figure                                Value
   ====================================  ====================
   Setup slack, func at SS               +18.5 ps
   Setup slack, shift at SS              +580.9 ps
   Hold slack, func and shift at FF      +7.0 ps
   Hold slack, func at SS                +21.6 ps
   Clock skew, latency at SS             22.9 ps, 239.7 ps
   Clock pin slew at TT                  28.7 ps
   Port register skew                    7.8 ps
   Static drop                           2.37% (16.6 mV)
   Power at TT, workload                 134.3 mW
   Router and DRC violations             0 and 0
   Synthesized, placed cells             82,323 and 91,146
   Utilization of the core               67.1%
   Wire length                           379,644 um
   ====================================  ====================

The final stage of the same build read the stall path at +91.4 ps (largest
fanout 14), the stall to the 42 clock-gate enables at +159.3 ps, the
broadcast at +41.7 ps (largest fanout 48), no design rule violation and an
SLVT share of 10.1%.

A repeat of the whole sign-off at commit ``ebb9824``, with the bench's added
commit spacing check, on the same layout rebuilt from the same files, gave
SIGNOFF PASS with 29 checks, the record of runs/signoff.csv among them.

3. Unchecked
============

ASAP7 has no antenna rules, so the antenna check had nothing to judge. The
DRC deck judged 59 of the 294 windows of the die, and 35,542 markers of
rules that stock blocks also break were left out. LVS traces the GDS's metal
to the cells' pins and extracts no device. The SRAM macros have typical-only
timing and power, so their paths, the power and the drop are estimates.
