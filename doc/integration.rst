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

The die is 206.496 x 130.680 um. Every figure below comes from the build
of release 1.1 (``runs/release_1_1.rst``), unless it names release 1.0
(run 12, ``runs/release_1_0.rst``) or release 1.2 (section 8,
``runs/release_1_2.rst``), and names the make target or report that gave
it. Figures that rest on the SRAM macros use their
typical-only views and are estimates.

2. Views
========

``make handoff`` builds every view from the routed database into
``build/handoff/``, one timing corner a session, and lists each file with
its corner or mode and its sha256 in ``MANIFEST.txt``. The views are listed
below.

.. table:: Hand-off views

   ============================  ============  ===============================================
   File                          Corner, mode  Contents
   ============================  ============  ===============================================
   ``koel_rec.gds``              all           Merged layout with the kit's cells
   ``koel_rec.lef``              all           Abstract for the channel floorplan
   ``koel_rec_ss.lib``           SS            Timing model, 0.63 V, 100 C
   ``koel_rec_tt.lib``           TT            Timing model, typical
   ``koel_rec_ff.lib``           FF            Timing model, fast
   ``koel_rec.v``                all           Routed netlist with fill and well taps
   ``koel_rec_logic.v``          all           Routed netlist without fill and taps
   ``koel_rec_{ss,tt,ff}.spef``  SS, TT, FF    Parasitics of the routed block
   ``koel_rec_func.sdc``         func          Functional constraints, written flat
   ``koel_rec_shift.sdc``        shift         Scan shift constraints, written flat
   ``koel_rec_views_*.sdc``      SS, TT, FF    Constraints the timing models were written from
   ============================  ============  ===============================================

The LEF and the three timing models are also committed under ``views/``
(``make update-views`` copies them), and the sign-off compares them with the
build. ASAP7 has one set of extraction rules, so the three SPEF files are
the same parasitics under each corner's name.

The mode constraints resolve the port delays of ``constraints/`` to their
reference pins, so they read in a plain timing session without the
sign-off's SDC helper, at any corner. Each timing model is written from the
functional constraints without the port driving cells, so that a model's
arcs hold no driver delay, and with only its own corner loaded, so that the
clock-to-output of each corner is its own.

``make check-views`` holds the views to the routed block. It compares the
LEF with the die and the pin edges of the Koel-REC Interface, section 1, and
every port arc of each model with the flat timing of the routed netlist at
that corner. On the release 1.1 build all 14 items passed, and the largest
difference of the 668 arcs of each model was 0.52 ps at SS, 0.34 ps at TT
and 0.27 ps at FF.

3. Clocks
=========

``clk_core`` enters at mid-height of the west edge and ``clk_ring`` on the
east half of the north edge. ``clk_core`` runs from a BUFx24 root at the
pin to a BUFx24 at the core's centre and four BUFx16f taps, one in each
quadrant, and from each tap through the clock gates to clusters of at most
24 registers, most of them driven by a BUFx4. ``clk_ring`` has its own
tree. The tree cells are LVT buffers (``BUFx24`` to ``BUFx2``) on M4 to
M7. The insertion delay and
skew at each corner are given in the following table.

.. table:: Clock insertion delay and skew

   =========  ======  ================  ================  ==============  ==============
   Clock      Corner  Mean arrival      Model tree path   Register        Port register
                      (ps)              (ps)              spread (ps)     off mean (ps)
   =========  ======  ================  ================  ==============  ==============
   clk_core   SS      261.3             212.8 to 270.4    46.3            14.5
   clk_core   TT      198.6             164.2 to 206.9    33.4            10.1
   clk_core   FF      163.5             137.2 to 172.9    27.6            7.9
   clk_ring   SS      84.3              71.8 to 78.3      1.9             1.0
   clk_ring   TT      62.6              54.1 to 59.3      2.0             1.1
   clk_ring   FF      50.5              44.1 to 48.6      2.2             1.2
   =========  ======  ================  ================  ==============  ==============

The mean arrival at the registers is the sign-off's figure, with a
``BUFx4_ASAP7_75t_R`` driving the clock pin as the constraints model it.
The mean arrival includes that driver's delay, which the model's tree path
leaves to the channel's own tree. The model tree path is the model's
minimum and maximum clock tree path at zero slew on the pin (``make
check-views``). The register spread, macros' clock pins included, and the
port register offset are the final stage's (``reports/final_summary.rpt``,
``make final``). The sign-off bounds the port register offset at 35.7 ps
for ``clk_core`` and 500 ps for ``clk_ring``.

The changes from release 1.0 are given below. The channel's tree must
follow the new mean arrival of ``clk_core``, which is 21 ps earlier at SS.
``clk_ring`` moves by less than 2 ps at every corner.

.. table:: Changes of the insertion delay from release 1.0

   =========  ======  ================  ================  ===========
   Clock      Corner  Release 1.0 (ps)  Release 1.1 (ps)  Change (ps)
   =========  ======  ================  ================  ===========
   clk_core   SS      282.3             261.3             -21.0
   clk_core   TT      211.8             198.6             -13.2
   clk_core   FF      172.2             163.5             -8.7
   clk_ring   SS      86.0              84.3              -1.7
   clk_ring   TT      62.8              62.6              -0.2
   clk_ring   FF      50.1              50.5              +0.4
   =========  ======  ================  ================  ===========

The port budgets count from the block's mean register arrival. The channel's
tree must therefore clock the ADC retiming flops and the range processor's
input flops one mean arrival later than the block's ``clk_core`` pin (261.3
ps at SS, 198.6 ps at TT, 163.5 ps at FF), and the ring neighbours one
``clk_ring`` mean arrival later. The block's tree is built of LVT buffers,
so a channel tree of the same cells tracks it across the corners. Any
difference at a corner comes out of the port budgets of section 4.

4. Ports
========

4.1 Pins
--------

Every signal pin lies on the edge that the Koel-REC Interface, section 1,
gives it, and on the layer of its edge. The layers are given below.

.. table:: Pin layers

   ==============  ======  ==================================================
   Edge            Layer   Ports
   ==============  ======  ==================================================
   West, east      M4      ``clk_core``, ``rst_core_n``, ``adc_*``, ``rp_*``
   North, south    M5      ``clk_ring``, ``rst_ring_n``, ``ring_*``, ``scan_*``
   Over the block  M8, M9  ``VDD``, ``VSS``
   ==============  ======  ==================================================

Signals are routed on M2 to M7 inside the block. The abstract blocks M1 to
M7 over the whole die and holds nothing on M8 and M9 but the supply pins, so
the channel can run its own straps and wires there between them.

4.2 Budgets
-----------

The port budgets below are those that the block was closed against, counted
from the mean clock arrival at the block's registers.

.. table:: Port budgets

   ===============  ====================  ===================  ================================
   Ports            Edge                  Budget outside       Notes
   ===============  ====================  ===================  ================================
   ``adc_*``        West                  465 ps in and out    ADC retiming flops beyond the
                                                               converter keep-out
   ``rp_*``         East                  320 ps out           Range processor
   ``ring_*``       North                 5 ns in and out      Register ring at 100 MHz
   ``scan_*``       South                 30% of the period    Both clocks at 10 ns in ``shift``
   ===============  ====================  ===================  ================================

Every port is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.
The minimum input and output delay of every port is 0.

4.3 Timing model arcs
---------------------

Each arc of a timing model counts from the block's clock pin. The worst arcs
of each port group are given below, at zero slew on the clock and data pins
and a 10 fF load on the outputs (``make check-views``).

.. table:: Worst model arcs

   ================  ================  ================  ================  ================
   Ports             Arc               SS (ps)           TT (ps)           FF (ps)
   ================  ================  ================  ================  ================
   ``adc_*`` in      Setup, largest    -84.8             -68.1             -57.0
   ``adc_*`` in      Hold, largest     206.1             157.9             132.6
   ``ring_*`` in     Setup, largest    21.8              10.8              6.6
   ``ring_*`` in     Hold, largest     42.5              36.4              32.6
   ``adc_clip``      Clock to output   358.9 to 387.0    270.9 to 287.8    220.4 to 231.8
   ``rp_*``          Clock to output   372.2 to 434.4    275.0 to 319.4    220.2 to 257.2
   ``ring_*`` out    Clock to output   187.8 to 217.2    135.4 to 154.0    105.3 to 118.3
   ================  ================  ================  ================  ================

The setup and hold arcs include the block's own 5% OCV derates, because the
channel's derates do not touch a timing check. The clock-to-output arcs are
not derated, because the channel derates the block's arcs as cell delays.
Each output has a late arc and an early arc, the early one marked by
``sdf_cond``.

An arc and a budget differ by the mean register arrival of section 3. At SS
the model leaves the ``adc_*`` inputs 714 - 21.4 + 84.8 - 261.3 = 516.1 ps
outside the block for setup, against the budget of 465 ps. The largest
``adc_*`` hold arc at FF, 132.6 ps, taken from the mean arrival of 163.5 ps
together with the 8 ps hold uncertainty, leaves 22.9 ps of hold margin at
an input delay of 0. These two margins are taken from the tables above, so they
mix a mean with a worst arc and are approximate.

5. Power
========

5.1 Supply pins
---------------

The supply pins are the block's M8 and M9 straps, on the channel's pitch.
They are given below, from the abstract.

.. table:: Supply pins

   =====  ==========  ==========  ====================  ========================  ========
   Layer  Direction   Width (um)  Pitch, one net (um)   First strap, VDD and VSS  Straps
   =====  ==========  ==========  ====================  ========================  ========
   M9     Vertical    1.6         21.6                  x = 17.56 and 6.76 um     9 and 10
   M8     Horizontal  1.6         21.6                  y = 17.56 and 6.76 um     6 and 6
   =====  ==========  ==========  ====================  ========================  ========

The first strap is given by its lower or left edge. VDD and VSS alternate
10.8 um apart on each layer. The M9 straps span y = 2.151 to 128.529 um and
the M8 straps x = 2.16 to 204.336 um.

5.2 Static drop and power
-------------------------

The static drop budget is 3% of the supply on each rail, shared between the
channel and the block because their drops add. The block's own drop,
analysed from its M9 pins down with ideal supplies at the pins, takes the
share given below, and the channel must hold its own drop to the M9 pins
within the rest.

.. table:: Drop and power

   ============================  ====================  ==============================
   Figure                        Value                 Source
   ============================  ====================  ==============================
   Static drop, VDD              2.56% (17.9 mV)       sign-off
   Static drop, VSS              2.02% (14.1 mV)       sign-off
   Left to the channel           0.44% (3.1 mV)        3% less the VDD drop
   Power at TT, workload         132.3 mW              sign-off
   Of it, clock network          8.06 mW               sign-off
   Of it, SRAM macros            82.1 mW               sign-off
   Of it, leakage                1.5 mW                sign-off
   Release 1.0, VDD drop         2.40% (16.8 mV)       sign-off, run 12
   Release 1.0, power            133.7 mW              sign-off, run 12
   ============================  ====================  ==============================

The block's worst VDD point lies on its top row at x = 85 um, in the
channel between lane 0's alignment banks beside the macros' clock buffers;
release 1.1's block drop there is 0.16 points over release 1.0's, so the
channel's share is smaller by as much. The power is that of the bench's
sustained workload at 1.40 GHz. The drop
is analysed at that workload, with 4 mW for each 1R1W macro and 2 mW for
each single-port macro added from the sign-off limits to the macros'
Liberty power. Both rest on the macros' typical-only power and are
estimates.

6. Resets and bring-up
======================

The minimum reset lengths and the effect of a reset of one domain are given
in the Koel-REC Interface, section 3. Both clocks must run during reset.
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

7. Scan
=======

Scan replaces every flip-flop. ``scan_en`` drives the chains' select pins
and the test enable of every clock gate, and in the ``shift`` mode both
clocks run at 100 MHz. The ``shift`` mode times ``scan_en`` as an input
launched from ``clk_core`` with the scan budget of 30%, so the tester must
change it within 3 ns of the core's scan clock edge. Its tree holds 276
buffers in 15 levels. At SS its latest pin sees a change 4,505.9 ps after
the clock edge, 3,000 ps of it the budget, with 5,334.6 ps of setup slack,
and at FF its hold slack is 20.5 ps (``make scan-enable-report``). Each
chain runs through one clock gate's flops at a time. The chains were traced
in the routed netlist by the scan shift check (``make scan-shift``) and are
given below.

.. table:: Scan chains

   ======================================  ==========  ==========  =============
   Chains                                  Clock       Flip-flops  Data inverted
   ======================================  ==========  ==========  =============
   0, 3, 6, 9, 12                          clk_core    936         no
   1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15    clk_core    937         yes
   16                                      clk_ring    200         no
   ======================================  ==========  ==========  =============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
Each scan flop's output is inverted, so a chain with an odd number of flops
inverts its data. All 17 chains shift together, so a pattern takes the 937
shift cycles of the longest chain and one capture cycle, 9.38 us at 100 MHz.
Loading the next pattern overlaps unloading the last one.

8. Release 1.2
==============

Release 1.2 adds bit 1 of each lane's ``LOCK`` register, ``LOST``, which
holds a loss of lock until firmware clears it (Koel-REC Interface, section
2.1). A write to ``LOCK`` is now answered done, and a write with bit 1 set
clears ``LOST``. Firmware that polls ``LOCK`` should read it, discard the
range gates of the burst if bit 1 is set, and then write 2 to clear it.
Release 1.1's firmware, which never writes ``LOCK``, sees bit 1 set after
any loss of lock and must mask it if it compares the whole word with 1.

The change is an ECO on release 1.1's routed database, built by ``make
eco1-final`` into ``build/eco1/``, whose hand-off views are built by ``make
eco1-views`` into ``build/eco1/build/handoff/`` and committed in
``views/eco1/``. Their changes from release 1.1 are given below, from the
sign-off of run 18 and the committed views.

.. table:: View changes from release 1.1

   ================================  ===========================================================
   View or figure                    Change
   ================================  ===========================================================
   Pins and abstract                 None: the LEF is byte for byte release 1.1's
   Timing model arcs                 At most 0.18 ps at SS, 0.17 ps at TT and 0.08 ps at FF over
                                     the 1,244 tables of each model, with the same pins
   Mean arrival of ``clk_core``      261.28 ps at SS, 198.57 ps at TT, 163.44 ps at FF, each
                                     within 0.02 ps of release 1.1
   Mean arrival of ``clk_ring``      None
   Scan chain 8                      941 flip-flops, four more than in release 1.1, still
                                     inverting. The other 16 chains are unchanged
   Shift cycles of a pattern         941 and one capture cycle, 9.42 us at 100 MHz
   Power at TT, workload             132.32 mW, 0.016 mW more, with 8.06 mW of clock power
   Static drop                       2.56% on VDD, unchanged
   ================================  ===========================================================

The four new registers are the last four flip-flops ahead of
``bus_status[0]`` in chain 8 (``make eco1-scan-shift`` traces them). The
channel's tree, port budgets and supply need no change for release 1.2.

9. Known limits
===============

The following limits of the views and figures are known.

* Every figure that rests on the SRAM macros uses their typical-only timing
  with a 10% derate or their typical power, and is an estimate.
* The timing models cover the functional mode only. Shift mode is timed at
  the channel from the netlist, the SPEF and ``koel_rec_shift.sdc``.
* The models leave out path exceptions given with ``-through`` or ``-to``.
  The port arcs that the views check compares equal the flat timing, which
  applies them, but no other arc is compared.
* The three SPEF files hold the same parasitics, because the kit has one set
  of extraction rules.
* The abstract blocks M1 to M7 over the whole die, so the channel routes
  nothing across the block below M8.
* The memories have no layout in the kit and stay empty cells in the GDS.
* The views check compares the models with flat timing at zero input slew
  and a 10 fF load only. Other table points are taken on trust from the
  model writer.
