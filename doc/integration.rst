.. ----------------------------------------------------------------------------
.. integration.rst    Notes for the channel integrator
.. ----------------------------------------------------------------------------

===============================
Koel-REC Integration Notes
===============================

1. Block
========

``koel_rec`` is one recombiner of the four-channel digitizer, hardened flat
on ASAP7 with ten SRAM macros. Each channel instantiates the same block. The
block is addressed on the register ring by its position (hop count), so the
four copies need no strap or identifier port.

2. Views
========

The Makefile builds the hand-off views from the routed database. The table
lists them.

.. table:: Hand-off views

   ===============  ========================================  =================================
   View             Target                                    Use
   ===============  ========================================  =================================
   GDS              ``make gds``                              Merged layout with the kit's cells
   LEF              ``make views``                            Abstract for the channel floorplan
   Liberty          ``make views``                            SS, TT and FF timing models
   Netlist          ``make final``                            Routed, with fill and taps
   SPEF             ``make final``                            Parasitics at each corner
   SDC              ``constraints/``                          Modes ``func`` and ``shift``
   ===============  ========================================  =================================

Each Liberty view is written in a session with one corner loaded and from
constraints without the port driving cells, so that the clock-to-output of
each corner is its own. The SRAM macros have typical-only timing in the kit,
so every figure that rests on them carries a 10% derate and is an estimate.

3. Clocks and ports
===================

``clk_core`` enters at mid-height of the west edge and ``clk_ring`` on the
north edge. The port budgets below are those the block was closed against,
counted from the mean clock arrival at the block's registers.

.. table:: Port budgets

   ===============  ====================  ===================  ================================
   Ports            Edge                  Budget outside       Notes
   ===============  ====================  ===================  ================================
   ``adc_*``        West                  465 ps in and out    ADC retiming flops beyond the
                                                               converter keep-out
   ``rp_*``         East                  320 ps out           Range processor
   ``ring_*``       North                 5 ns in and out      Register ring at 100 MHz
   ``scan_*``       South                 Shift at 100 MHz     Both clocks at 10 ns in ``shift``
   ===============  ====================  ===================  ================================

Every port is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.
Signals are routed on M1 to M7. M8 and M9 carry the channel's supply straps,
and the block's supply pins lie on them.

4. Resets and bring-up
======================

The minimum reset lengths and the effect of a reset of one domain are given
in the Koel-REC interface, section 3. Both clocks must run during reset.
After reset every FIR coefficient is 0, so the block outputs zeros until the
first profile switch. A typical bring-up is as follows.

1. Write the coefficient profiles into each lane's profile memory.
2. Write the staged lane registers: profile, frequencies, references, loop
   gains, INT_COUNT, DELAY and the lock settings.
3. Write ``SWITCH`` and wait for its answer. A failed answer means that the
   staged INT_COUNT and DELAY lie outside the window of the Koel-REC
   specification, section 5.4.
4. The switch commits at the next I/Q sample boundary once the ADC runs.
   ``SWITCH_PENDING`` reads 0 after the commit.

The pilot references are calibrated from the pilot history. The pilot phase
at the FIR output depends on the FIR's group delay, so a new coefficient
profile needs new references.

5. Scan
=======

Scan replaces every flip-flop. There are 16 chains on ``clk_core``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``clk_ring``
(``scan_in[16]`` to ``scan_out[16]``), stitched by placement. ``scan_en``
drives the chains' select pins and the test enable of every clock gate. In
the ``shift`` mode both clocks run at 100 MHz.

6. Power
========

The static drop budget is 3% of the supply on each rail, analysed from the
M9 supply pins down, with 4 mW for each 1R1W macro and 2 mW for each
single-port macro. The channel's own drop adds to the block's, so the
channel must leave the block its share of the budget.
