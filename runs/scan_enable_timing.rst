.. ----------------------------------------------------------------------------
.. scan_enable_timing.rst    Scan enable timed in shift mode
.. ----------------------------------------------------------------------------

===============================
Scan Enable Timed in Shift Mode
===============================

1. Cause
========

Both modes held ``scan_en`` by case analysis, so its network was never
timed. The network drives the select pin of all 15,187 scan flops and the
test enable of the 42 clock gates, and its buffers were placed by design
repair alone, for slew and fanout. The change from the last shift to the
capture edge was therefore not checked.

2. Change
=========

The ``shift`` mode now times ``scan_en`` as an input with the scan budget,
30% of the 10 ns shift period (3,000 ps late, 0 ps early), launched at the
mean arrival of ``clk_core``. The functional mode keeps the case analysis.
A first trial also launched it from ``clk_ring``, which showed a hold miss
of -114.0 ps at SS: the ring tree's mean arrival (86 ps) lies 170 ps ahead
of the late core branches that the enable also reaches. The tester drives
the enable with the core's scan clock, which shifts 16 of the 17 chains, so
the ring launch was dropped.

The layout is that of run 10, unchanged. The tree figures come from
``make scan-enable-report`` (``flow/scan_enable.tcl``) on the final database,
and the mode's slacks from the sign-off's ``slack``, ``sdc`` and
``constrained`` checks, run alone on the same layout.

3. Scan enable tree
===================

The tree from the port is listed below.

.. table:: Scan enable tree, run 10 layout

   ===========================  ===========================================
   Item                         Value
   ===========================  ===========================================
   Buffers                      260
   Levels                       14
   Buffers by level             2, 4, 13, 24, 37, 58, 44, 32, 22, 11, 4, 3, 4, 2
   Select pins (SE of flops)    15,187
   Clock gate test enables      42
   Latest arrival, SS           4,433.6 ps (3,000 ps budget, 240 ps launch)
   Earliest arrival, SS / FF    296.6 ps / 174.4 ps
   ===========================  ===========================================

The tree spends about 1.19 ns at SS from the port to its latest pin. Its
depth comes from repair's chains of fanout buffers, and it is left so,
because the shift period leaves 5.4 ns and a shallower tree would only
shorten the early paths that set its hold slack.

4. Shift mode before and after
==============================

The slacks of the shift mode, before (sign-off run 10, enable held) and
after (enable timed), are given below.

.. table:: Shift mode slack

   ==========================  ============  =============  ==========================
   Figure                      Before        After          Worst path after
   ==========================  ============  =============  ==========================
   Timed endpoints, all modes  62,526        77,755         n/a
   Setup at SS                 +580.9 ps     +580.9 ps      functional
   Hold at SS                  +21.6 ps      +17.1 ps       ``scan_en`` to a loop flop
   Hold at FF                  +7.0 ps       +7.0 ps        functional
   ``scan_en`` setup at SS     untimed       +5,437.1 ps    FIR tap flop in lane 0
   ``scan_en`` hold at SS      untimed       +21.3 ps       loop queue flop in lane 1
   ``scan_en`` hold at FF      untimed       +10.3 ps       loop queue flop in lane 1
   ==========================  ============  =============  ==========================

The new endpoints (15,229) are the select pins and the clock gate enables.
The sign-off's ``slack``, ``sdc`` and ``constrained`` checks passed. The
tightest enable path runs from the port through one buffer to the
correction queue of lane 1, whose clock arrives late behind its gate.

5. Hold repair of the enable
============================

The first layout with chains by clock gate (run 11) read +3.4 ps of hold
at FF and +3.3 ps at TT in shift mode, both on the enable into late-gated
flops of the correction queue, because the flow's hold repair saw the
enable as an input with no arrival. The flow now gives it the shift mode's
early arrival (0 ps at the mean ``clk_core`` arrival) wherever it frees the
enable, and no late one, so that hold repair covers its paths while their
setup stays untimed at the functional period. The figures of the release
build (run 12) are given below.

.. table:: Scan enable on the release build, run 12

   ===========================  =============================================
   Item                         Value
   ===========================  =============================================
   Buffers and levels           278 in 14 levels
   Latest arrival, SS           4,393.9 ps, setup slack +5,445.7 ps
   Hold slack, SS / FF          +45.6 ps / +29.9 ps
   Shift mode hold, SS / FF     +22.0 ps / +5.6 ps (sign-off, run 12)
   Shift mode setup, SS         +580.2 ps (sign-off, run 12)
   ===========================  =============================================

6. Not checked
==============

The other sign-off groups were not run on this change. The flow does not
read the shift mode's constraints, so the layout does not move with them.
