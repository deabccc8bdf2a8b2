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

From release 1.5 one RTL is laid out in two outlines. The standard outline,
a die of 206.496 x 130.680 um, serves two speed grades, ``clk_core`` at
1.40 GHz (714 ps) and at 1.50 GHz (666 ps), with the same views, pins and
cycle behaviour (Koel-REC Recombiner Specification, section 12). The
compact outline, a die of 194.40 x 123.12 um, serves 1.40 GHz alone.
Sections 2 to 8 describe the standard outline, and section 9 describes the
compact outline and what differs from the standard.

Every figure below comes from the layouts of the current RTL, run 70 of
the standard outline and run C15 of the compact outline (Registered Commit
Ready Term), and from the sign-off runs of the same two layouts in the
working tree. The final DEF of the standard layout has the md5 sum
``3dfe6635296cd65442709a714c9e9cb5`` and that of the compact layout
``29d4a004cdc1f66f00af91f63d9764ae``. Every figure of the compact,
including its clock and path report figures, was read on C15. Each figure
names the make target, report or sign-off run that gave it, and the grade
where the two differ. A figure that was not measured for these layouts is
marked as such. Figures that rest on the SRAM macros use their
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
   ``koel_rec_func.sdc``         func          Functional constraints at 1.40 GHz, flat
   ``koel_rec_func_1500.sdc``    func_1500     Functional constraints at 1.50 GHz, flat
   ``koel_rec_shift.sdc``        shift         Scan shift constraints, written flat
   ``koel_rec_views_*.sdc``      SS, TT, FF    Constraints the timing models were written from
   ============================  ============  ===============================================

The LEF and the three timing models are also committed under ``views/``
(``make update-views`` copies them). The sign-off compares them with the
build, and both sign-off runs of run 70 found them equal. ASAP7 has
one set of extraction rules, so the three SPEF files are the same
parasitics under each corner's name.

The mode constraints resolve the port delays of ``constraints/`` to their
reference pins, so they read in a plain timing session without the
sign-off's SDC helper, at any corner. Each timing model is written from the
functional constraints without the port driving cells, so that a model's
arcs hold no driver delay, and with only its own corner loaded, so that the
clock-to-output of each corner is its own.

``make check-views`` holds the views to the routed block. It compares the
LEF with the die and the pin edges of the Koel-REC Interface, section 1, and
every port arc of each model with the flat timing of the routed netlist at
that corner. On run 70 all 14 items passed, and the largest difference of
the 668 arcs of each model was 0.36 ps at SS, 0.26 ps at TT and 0.28 ps at
FF. The timing models hold no clock period, so both grades
use the same three models. They were written from the 1.50 GHz
constraints.

3. Clocks
=========

``clk_core`` enters at mid-height of the west edge and ``clk_ring`` on the
east half of the north edge. ``clk_core`` runs from a BUFx24 root at the
pin to a BUFx24 at the core's centre and four BUFx16f taps, one in each
quadrant, and from each tap through the clock gates to clusters of at most
32 registers within 25 um. Most clusters are driven by a BUFx5 or a BUFx6f
(292 and 234 of the 703 leaf buffers of the routed netlist). ``clk_ring``
has its own tree.
The tree cells are LVT buffers (``BUFx24`` to ``BUFx2``) on M4 to M7. The
accepted-word port registers and the two ``adc_clip`` registers at the west
edge have leaves of their own. The insertion delay and spread at each
corner are given in the following table. They do not depend on the grade.

.. table:: Clock insertion delay and spread

   =========  ======  ================  ================  ==============  ==============
   Clock      Corner  Mean arrival      Model tree path   Spread,         Port register
                      (ps)              (ps)              macros          off mean (ps)
                                                          included (ps)
   =========  ======  ================  ================  ==============  ==============
   clk_core   SS      273.3             228.2 to 295.3    54.5            25.3
   clk_core   TT      206.4             173.8 to 224.7    41.9            19.6
   clk_core   FF      168.9             142.6 to 185.3    35.4            17.7
   clk_ring   SS      84.3              70.8 to 76.9      1.7             0.5
   clk_ring   TT      62.2              53.2 to 57.8      1.6             0.5
   clk_ring   FF      49.9              43.5 to 47.1      1.5             0.5
   =========  ======  ================  ================  ==============  ==============

The mean arrival, the spread of every clock pin and the worst port register
offset are the final stage's (``reports/final_summary.rpt``, ``make
final``), with a ``BUFx4_ASAP7_75t_R`` driving the clock pin as the
constraints model it. The model tree path is the model's minimum and
maximum clock tree path at zero slew on the pin (``make check-views``). The
sign-off bounds the port register offset at 35.7 ps at 1.40 GHz and
33.3 ps at 1.50 GHz for ``clk_core``, and 500 ps for ``clk_ring``.

The spread of ``clk_core`` is set by the registers. At SS they alone span
49.6 ps, from the ``adc_clip`` registers to the band sum's run counter, and
the ten macros arrive 3.5 to 30.1 ps ahead of the mean. The earliest,
lane 0's two history memories, add 4.8 ps to the spread
(``build/paths/clock_sinks.tsv``). The accepted-word registers (``run_*``,
``commit_*`` and ``expect_q``) arrive 13.6 to 13.7 ps before the mean at SS
and 10.1 to 10.2 ps before it at FF. The ``adc_clip`` registers arrive
25.3 ps before the mean at SS and 17.7 ps before it at FF.
They hold the worst port register offset, which the clocks check of both
sign-off runs reads as 25.5 ps before the mean at SS. With the 5% OCV
derates applied, the latency report gives ``clk_core`` 225.2 to 321.2 ps at
SS on the rising edge (``reports/final_latency_ss.rpt``).

The changes from release 1.3 are given below. The channel's tree must
follow the new mean arrival of ``clk_core``, which is 37.3 ps later at SS.

.. table:: Changes of the insertion delay from release 1.3

   =========  ======  ================  ================  ===========
   Clock      Corner  Release 1.3 (ps)  Run 70 (ps)       Change (ps)
   =========  ======  ================  ================  ===========
   clk_core   SS      236.0             273.3             +37.3
   clk_core   TT      179.2             206.4             +27.2
   clk_core   FF      147.5             168.9             +21.4
   clk_ring   SS      85.0              84.3              -0.7
   clk_ring   TT      62.8              62.2              -0.6
   clk_ring   FF      50.4              49.9              -0.5
   =========  ======  ================  ================  ===========

Both columns' figures are the final stage's. The sign-off reads run 70's
mean arrivals of ``clk_core`` as 275.8, 208.7 and 171.1 ps at SS, TT and
FF, 2.2 to 2.5 ps later than the final stage, and those of ``clk_ring`` as
83.3, 61.5 and 49.5 ps (clocks check, the same in both sign-off runs).
The port budgets count from the block's mean register arrival. The
channel's tree must therefore clock the ADC retiming flops and the range
processor's input flops one mean arrival later than the block's
``clk_core`` pin, and the ring neighbours one ``clk_ring`` mean arrival
later. The block's tree is built of LVT buffers, so a channel tree of the
same cells tracks it across the corners. Any difference at a corner comes
out of the port budgets of section 4.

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
the channel can run its own straps and wires there between them. The
standard outline keeps release 1.2's die and every pin, and the frozen
check of both sign-off runs found no change of ports, pins, pin order or
outline against release 1.2's layout.

4.2 Budgets
-----------

The port budgets below are those that the block was closed against at
1.50 GHz and signed off against at both grades, counted from the mean clock
arrival at the block's registers. The outside delays at the west and east
edges are the same at both grades, since the routes beyond the pins do not
get faster with the clock, so the share of the period that the block keeps
there is smaller at 1.50 GHz.

.. table:: Port budgets

   ===============  ====================  ===================  ====================  ================================
   Ports            Edge                  Budget outside       Left inside, 1.40     Notes
                                                               and 1.50 GHz
   ===============  ====================  ===================  ====================  ================================
   ``adc_*``        West                  465 ps in and out    249 ps, 201 ps        ADC retiming flops beyond the
                                                                                     converter keep-out
   ``rp_*``         East                  320 ps out           394 ps, 346 ps        Range processor
   ``ring_*``       North                 5 ns in and out      5 ns                  Register ring at 100 MHz
   ``scan_*``       South                 30% of the period    70%                   Both clocks at 10 ns in ``shift``
   ===============  ====================  ===================  ====================  ================================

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
   ``adc_*`` in      Setup, largest    -121.8            -98.4             -82.1
   ``adc_*`` in      Hold, largest     217.7             167.4             137.2
   ``ring_*`` in     Setup, largest    24.2              12.8              8.4
   ``ring_*`` in     Hold, largest     24.5              24.8              22.9
   ``adc_clip``      Clock to output   348.4 to 367.7    261.3 to 271.9    208.8 to 218.1
   ``rp_*``          Clock to output   381.3 to 427.9    285.0 to 316.2    226.3 to 253.1
   ``ring_*`` out    Clock to output   178.9 to 209.2    129.9 to 149.4    101.7 to 115.1
   ================  ================  ================  ================  ================

The setup and hold arcs include the block's own 5% OCV derates, because the
channel's derates do not touch a timing check. The clock-to-output arcs are
not derated, because the channel derates the block's arcs as cell delays.
Each output has a late arc and an early arc, the early one marked by
``sdf_cond``.

An arc and a budget differ by the mean register arrival of section 3. At SS
the model leaves the ``adc_*`` inputs 666 - 20.0 + 121.8 - 273.3 = 494.5 ps
outside the block for setup at 1.50 GHz, and 541.1 ps at 1.40 GHz, against
the budget of 465 ps. The largest ``adc_*`` hold arc at FF, 137.2 ps, taken
from the mean arrival of 168.9 ps together with the 8 ps hold uncertainty,
leaves 23.7 ps of hold margin at an input delay of 0. These margins are
taken from the tables above, so they mix a mean with a worst arc and are
approximate. The flat timing of every ``adc_*`` path meets its budget. The
worst setup path at SS in the sign-off runs is ``adc_iq`` into
``run_lane1``, with +12.7 ps at 1.50 GHz and +59.3 ps at 1.40 GHz, and the
worst ``adc_*`` hold path at FF keeps +5.4 ps (``build/paths/paths.rst``).

5. Power
========

5.1 Supply pins
---------------

The supply pins are the block's M8 and M9 straps, on the channel's pitch.
They are given below, from the abstract of run 70, whose supply pins are
those of release 1.2.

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

   ==========================  ===============  ===============  ===================================
   Figure                      1.40 GHz         1.50 GHz         Source
   ==========================  ===============  ===============  ===================================
   Static drop, VDD            2.31% (16.2 mV)  2.47% (17.3 mV)  sign-off
   Static drop, VSS            1.32% (9.2 mV)   1.41% (9.9 mV)   sign-off
   Left to the channel         0.69%            0.53%            3% less the worse rail
   Power at TT, workload       133.17 mW        141.57 mW        sign-off
   Of it, clock network        8.29 mW          8.74 mW          sign-off
   Of it, SRAM macros          82.1 mW          88.0 mW          sign-off
   Of it, leakage              1.48 mW          1.48 mW          sign-off
   Release 1.3, VDD and VSS    2.17% and 1.29%  2.32% and 1.39%  Release 1.3 Build Record, section 3
   Release 1.3, power          132.91 mW        141.30 mW        Release 1.3 Build Record, section 3
   Release 1.3, clock network  8.11 mW          8.55 mW          Release 1.3 Build Record, section 3
   ==========================  ===============  ===============  ===================================

The power is that of the bench's sustained workload at each grade's
period, and the drop is analysed at that workload, with the macros' power
for the drop from each grade's limits (4 and 2 mW a macro at 1.40 GHz,
4.29 and 2.15 mW at 1.50 GHz) added to the macros' Liberty power. Both rest
on the macros' typical-only power and are estimates. The channel's share
of the 3% is the smaller of the two grades' where the channel runs both.
The worst drop of both rails lies near the north edge at the clock buffer
of lane 0's first alignment memory (x = 85.0 um), except on VDD at
1.40 GHz, where it lies at the clock buffer of lane 0's second alignment
memory beside it (x = 90.0 um, ir check of both sign-off runs).

Run 70's clock network draws 0.18 mW more than release 1.3's at 1.40 GHz
and 0.19 mW more at 1.50 GHz, and the totals rose by 0.26 and 0.27 mW.
Both totals lie within their goals (133.6 mW at 1.40 GHz and 142.0 mW at
1.50 GHz), but both clock powers lie above theirs (8.16 and 8.60 mW), and
at both grades the clock power goal stands on the pending list. The
1.50 GHz run meets its setup goal, with +12.7 ps at SS against +10 ps
(section 4.3). Both sign-off runs end in ``OPEN`` on the pending clock
power alone, and every other check of both runs passed or did not apply.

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
clocks run at 100 MHz at both grades. The ``shift`` mode times ``scan_en``
as an input launched from ``clk_core`` with the scan budget of 30%, so the
tester must change it within 3 ns of the core's scan clock edge. Each chain
runs through one clock gate's flops at a time. The chains of run 70 are
given below, as the scan stitch reported them
(``build/flow/logs/scan_stitch.log``). The scan shift check
(``make scan-shift``), which traces the chains in the routed netlist and
shifts a pattern through each, found the same lengths and inversions on
run 70 and C15 and passed all 17 chains of both.

.. table:: Scan chains

   ======================================  ==========  ==========  =============
   Chains                                  Clock       Flip-flops  Data inverted
   ======================================  ==========  ==========  =============
   0 to 6, 8 to 14                         clk_core    938         no
   7 and 15                                clk_core    939         yes
   16                                      clk_ring    201         yes
   ======================================  ==========  ==========  =============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains hold
the 18 spare flip-flops of section 8, one of them (the handshake group's
second) on chain 16. Each scan flop's output is inverted, so a chain with
an odd number of flops inverts its data. The ``clk_core`` chains hold
15,010 flops, two more than in release 1.3 for the lanes' ``CLIPPED``
flags, and chains 7 and 15 take one each. All 17 chains shift together, so
a pattern takes the 939 shift cycles of the longest chain and one capture
cycle, 9.40 us at 100 MHz. Loading the next pattern overlaps unloading the
last one. The chains are stitched by place afresh in every build, so their
order differs from release 1.3's, and patterns must be generated again from
the netlist of the layout in use (run 70 or C15).

8. Lock flags and spare cells
=============================

Each lane's ``LOCK`` register holds two flags beside the lock status
(Koel-REC Interface, sections 2.1 and 2.2). ``LOST`` (bit 1) holds a loss
of lock and ``CLIPPED`` (bit 2) a saturation of the lane's crossover FIR
until firmware clears them with a write of the flag's bit. A write to
``LOCK`` is answered done. Firmware that polls ``LOCK`` should read it,
discard the range gates of the burst if bit 1 is set, note bit 2, and then
write 2, 4 or 6 to clear ``LOST``, ``CLIPPED`` or both. Firmware that
compares the whole word with 1 must mask bits 1 and 2. ``ID`` reads
0x4B520002, and firmware tells a block with ``CLIPPED`` from earlier ones
by bits 7:0 of ``ID``. Release 1.5 holds both flags in its RTL, with the
same register behaviour as release 1.4.

The layout carries nine groups of spare cells for a later change in metal
alone, at the register block, the ring handshake, each lane's loop control,
NCO and mixer output, and the band sum. Each holds two scan flip-flops with
D tied low, in the scan chains, and 13 gates (AND2, NAND2, NOR2, OR2, AO21,
OA21, AOI21, OAI21, two inverters, a buffer, an XOR2 and an AO22 that makes
a multiplexer with an inverter) with inputs tied low through a tie cell and
outputs open. They take 144 cells (``build/flow/logs/spare_cells.log``),
0.16% of the 89,104 placed cells of the final layout, and draw only
leakage and the spare flip-flops' clock power. ``make check-spares`` lists
each group's place.

9. Compact outline
==================

9.1 Outline and pins
--------------------

The compact outline is a second layout of the same RTL in a die of
194.400 x 123.120 um (23,934.5 um2) around a core of 190.080 x 118.800 um,
derived from a die area limit of 24,000 um2 (Koel-REC Recombiner
Specification, section 11.9). ``make OUTLINE=compact`` selects it, and it
is built in ``build/compact/``. The ports, their edges and layers, and
their order along each edge are those of the standard outline (section
4.1).

Each signal pin stands at the share of the core's span along its edge that
it has on the standard outline, on the nearest track of its layer, and the
pins of an edge are pushed at least two tracks apart in order. ``clk_core``
therefore stays at mid-height of the west edge (y = 61.548 um),
``clk_ring`` is the easternmost pin of the north edge
(x = 145.740 um), each scan pair lies under its chain's column, and the
ring chain's pair stands at 97% of the width (x = 185.628 and
187.452 um). The ring pins stand 0.096 um apart on the standard outline, so
85 of them are pushed apart, by at most 0.31 um from their share. The pins
of each edge are given below, from the compact abstract
(``views/compact/koel_rec.lef``), with the span of the pins' centres along
the edge.

.. table:: Compact pins by edge

   =====  ====  =====  ===================  ===================
   Edge   Pins  Layer  Standard span (um)   Compact span (um)
   =====  ====  =====  ===================  ===================
   West   30    M4     46.96 to 93.04       44.27 to 87.61
   East   33    M4     56.65 to 86.51       53.39 to 81.52
   North  108   M5     132.59 to 154.86     124.76 to 145.74
   South  35    M5     7.12 to 199.26       6.83 to 187.45
   =====  ====  =====  ===================  ===================

The frozen check of the compact's sign-off found no change of the ports or
of the pin order against release 1.2's layout.

9.2 Views and grade
-------------------

``make OUTLINE=compact handoff`` builds the compact's views into
``build/compact/handoff/``, with the files and ``MANIFEST.txt`` of
section 2, and its LEF and timing models are committed under
``views/compact/``. The compact's sign-off found the committed views equal
to the build.

The compact outline is closed and signed off at 1.40 GHz alone (714 ps,
``koel_rec_func.sdc`` and ``koel_rec_compact.toml``), and its timing
models are written from the 1.40 GHz constraints. It must not be used at
1.50 GHz. The hand-off folder also holds ``koel_rec_func_1500.sdc``,
because the hand-off writes the constraints of every mode, but no 1.50 GHz
timing of the compact layout has been signed off, so that file must not be
used.

``make OUTLINE=compact check-views`` passed all 14 items on C15, and the
largest difference of the 668 arcs of each model was 0.36 ps at SS,
0.24 ps at TT and 0.24 ps at FF.

9.3 Clocks and budgets
----------------------

The compact's trees have the structure of section 3, with the taps at the
quadrant centres of its smaller core. The insertion delay and spread at
each corner are given in the following table, from the same reports of
``build/compact/`` and ``make OUTLINE=compact check-views``.

.. table:: Compact clock insertion delay and spread

   =========  ======  ================  ================  ==============  ==============
   Clock      Corner  Mean arrival      Model tree path   Spread,         Port register
                      (ps)              (ps)              macros          off mean (ps)
                                                          included (ps)
   =========  ======  ================  ================  ==============  ==============
   clk_core   SS      224.7             187.3 to 245.6    48.1            24.9
   clk_core   TT      170.5             143.5 to 185.0    33.9            16.6
   clk_core   FF      140.4             118.8 to 152.1    25.8            10.9
   clk_ring   SS      83.7              70.3 to 76.6      1.8             0.9
   clk_ring   TT      61.6              52.6 to 57.5      1.7             0.9
   clk_ring   FF      49.4              42.8 to 46.7      1.7             0.9
   =========  ======  ================  ================  ==============  ==============

The compact's ``clk_core`` arrives 48.6 ps earlier than the standard's at
SS, 35.9 ps at TT and 28.5 ps at FF, and its ``clk_ring`` 0.5 to 0.6 ps
earlier. A channel that takes the compact must set its tree to these
figures. At SS the macros arrive 10.2 to 23.3 ps ahead of the mean and the
registers alone span 42.8 ps. The accepted-word registers, on one leaf of
their own, arrive 24.7 to 24.9 ps after the mean, and the ``adc_clip``
registers 8.9 to 9.0 ps before it
(``build/compact/paths/clock_sinks.tsv``). The sign-off bounds the port
register offset of ``clk_core`` at 35.7 ps and reads 23.2 ps at SS, on
``run_output``. It reads the compact's mean arrivals of ``clk_core`` as
227.7, 173.2 and 142.9 ps at SS, TT and FF, 2.5 to 3.0 ps later than the
final stage, and those of ``clk_ring`` as 82.8, 61.1 and 49.0 ps (clocks
check).

The port budgets are those of the standard at 1.40 GHz (section 4.2): the
``adc_*`` ports have 465 ps outside and 249 ps left inside, the ``rp_*``
ports 320 ps outside and 394 ps inside, and the ``ring_*`` ports 5 ns
outside. The worst arcs of the compact's timing models are given below, on
the conditions of section 4.3.

.. table:: Compact worst model arcs

   ================  ================  ================  ================  ================
   Ports             Arc               SS (ps)           TT (ps)           FF (ps)
   ================  ================  ================  ================  ================
   ``adc_*`` in      Setup, largest    -55.7             -48.2             -41.4
   ``adc_*`` in      Hold, largest     159.4             124.1             105.0
   ``ring_*`` in     Setup, largest    26.9              14.7              9.8
   ``ring_*`` in     Hold, largest     23.5              24.0              22.4
   ``adc_clip``      Clock to output   335.3 to 361.1    250.6 to 265.1    201.3 to 210.4
   ``rp_*``          Clock to output   308.6 to 404.1    230.8 to 298.8    187.0 to 238.6
   ``ring_*`` out    Clock to output   177.9 to 208.8    129.0 to 148.7    100.9 to 114.5
   ================  ================  ================  ================  ================

At SS the model leaves the ``adc_*`` inputs 714 - 21.4 + 55.7 - 224.7 =
523.6 ps outside the block for setup, against the budget of 465 ps. The
largest ``adc_*`` hold arc at FF, 105.0 ps, taken from the mean arrival of
140.4 ps with the 8 ps hold uncertainty, leaves 27.4 ps of hold margin at
an input delay of 0. As in section 4.3, these margins are approximate.
The flat timing of every ``adc_*`` path meets its budget. No ``adc_*`` path
is among the ten worst setup paths at SS or the ten worst hold paths at FF
of the path report (``build/compact/paths/paths.rst``). In the sign-off
the worst ``adc_*`` setup path at SS, ``adc_iq`` into ``expect_q``, keeps
+32.4 ps, and the worst ``adc_*`` hold path at FF, ``adc_sb0_data[0]``
into ``port_word0[0]``, keeps +13.5 ps. That setup path is also the
compact's worst at SS, against the goal of +30 ps. The compact's sign-off
reads +6.5 ps of hold at FF, from one of the handshake's held data
registers into the scan input of another, against the goal of +3 ps.

9.4 Power
---------

The compact's grid keeps the standard's layers, widths and pitches, but the
smaller core takes one strap fewer on each layer. VDD keeps its six M8 and
nine M9 straps, and VSS has five M8 and nine M9 straps, against six and ten
on the standard. The supply pins are given below, from the compact
abstract.

.. table:: Compact supply pins

   =====  ==========  ==========  ====================  ========================  ========
   Layer  Direction   Width (um)  Pitch, one net (um)   First strap, VDD and VSS  Straps
   =====  ==========  ==========  ====================  ========================  ========
   M9     Vertical    1.6         21.6                  x = 17.56 and 6.76 um     9 and 9
   M8     Horizontal  1.6         21.6                  y = 6.76 and 17.56 um     6 and 5
   =====  ==========  ==========  ====================  ========================  ========

M8 starts with VDD on the compact outline and with VSS on the standard, so
at the same height above the die's lower edge the compact's M8 straps
carry the other net. A channel grid drawn for the standard must not be
placed over the compact without moving its M8 connections. The M9 straps
keep the standard's places and nets from the die's west edge. They span
y = 2.151 to 120.969 um, and the M8 straps x = 2.16 to 192.24 um.

The drop and power of the compact layout at 714 ps are given below, on the
workload and macro power of section 5.2.

.. table:: Compact drop and power at 714 ps

   ========================  ===============  ===============  ======================
   Figure                    Compact          Standard         Source
   ========================  ===============  ===============  ======================
   Static drop, VDD          1.79% (12.5 mV)  2.31% (16.2 mV)  sign-off
   Static drop, VSS          1.89% (13.2 mV)  1.32% (9.2 mV)   sign-off
   Left to the channel       1.11%            0.69%            3% less the worse rail
   Power at TT, workload     132.06 mW        133.17 mW        sign-off
   Of it, clock network      7.74 mW          8.29 mW          sign-off
   Of it, SRAM macros        82.1 mW          82.1 mW          sign-off
   Of it, leakage            1.47 mW          1.48 mW          sign-off
   ========================  ===============  ===============  ======================

VSS, which has one strap fewer on each layer, has the larger drop on the
compact. The worst drop on VSS lies at the clock buffer of lane 0's second
alignment memory, at the top of lane 0's alignment channel
(x = 85.7 um, y = 119.3 um), and the worst drop on VDD at the clock buffer
of lane 1's first alignment memory (x = 80.6 um, y = 33.8 um).

The compact's clock network draws 7.74 mW against its goal of 8.16 mW, and
its sign-off ends in ``PASS``, with every goal met and every other check
passed or not applicable. Its tree has 68 branch buffers in the routed
netlist, against 85 in release 1.5's compact layout.

9.5 Scan and spare cells
------------------------

The compact has the same 17 chains on the same ``scan_*`` pins, with 938
flip-flops on chains 0 to 6 and 8 to 14, 939 on chains 7 and 15 and 201 on
chain 16 (``build/compact/flow/logs/scan_stitch.log``). The chains are
stitched by place, so their order differs between the outlines, and
patterns must be generated from the netlist of the outline in use
(``build/compact/handoff/koel_rec_logic.v`` for the compact).

The compact carries the same nine spare groups of 16 cells, 144 cells or
0.17% of its 87,021 placed cells, each placed at its own unit's mean place
in the compact layout (``build/compact/flow/logs/spare_cells.log``).
``make OUTLINE=compact check-spares`` lists each group's place.

9.6 Differences from the standard
---------------------------------

The figures in which the two outlines differ are given below, at 714 ps
where the grade matters.

.. table:: Standard and compact outlines

   ===========================  ======================  ======================  ===============
   Figure                       Standard                Compact                 Source
   ===========================  ======================  ======================  ===============
   Die (um)                     206.496 x 130.680       194.400 x 123.120       abstract
   Grades                       1.40 and 1.50 GHz       1.40 GHz                sign-off
   Timing models written at     666 ps                  714 ps                  ``make handoff``
   ``clk_core`` mean at SS      273.3 ps                224.7 ps                final stage
   ``clk_core`` spread at SS    54.5 ps                 48.1 ps                 final stage
   M8 straps, VDD and VSS       6 and 6, VSS lowest     6 and 5, VDD lowest     abstract
   M9 straps, VDD and VSS       9 and 10                9 and 9                 abstract
   Setup at SS                  +59.3 ps                +32.4 ps                sign-off
   Hold at FF                   +4.7 ps                 +6.5 ps                 sign-off
   Power at TT, workload        133.17 mW               132.06 mW               sign-off
   Clock power at TT            8.29 mW                 7.74 mW                 sign-off
   Worse rail's drop            2.31% (VDD)             1.89% (VSS)             sign-off
   Placed cells                 89,104                  87,021                  final stage
   Utilization                  65.8%                   73.7%                   final stage
   Signal wire length           389,434 um              364,770 um              sign-off
   ===========================  ======================  ======================  ===============

The scan chain order and the spare groups' places are each outline's own,
as section 9.5 describes.

10. Known limits
================

The following limits of the views and figures are known. They apply to
both outlines.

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
* The views, insertion delays, supply pins and scan patterns of one outline
  do not serve the other. The compact outline is judged at 1.40 GHz
  only.
* The standard's sign-off ends in ``OPEN`` at both grades, because its
  clock power goal stands on the pending list (section 5.2).
