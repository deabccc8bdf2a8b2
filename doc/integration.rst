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

The die is 206.496 x 130.680 um, and from release 1.3 one layout serves two
speed grades, ``clk_core`` at 1.40 GHz (714 ps) and at 1.50 GHz (666 ps),
with the same views, pins and cycle behaviour (Koel-REC Recombiner
Specification, section 12). Every figure below comes from the build of
release 1.3 (``runs/release_1_3.rst``) and names the make target or report
that gave it, and the grade where the two differ. Figures that rest on the
SRAM macros use their typical-only views and are estimates.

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
that corner. On the release 1.3 build all 14 items passed, and the largest
difference of the 668 arcs of each model was 0.36 ps at SS, 0.25 ps at TT
and 0.29 ps at FF. The timing models hold no clock period, so both grades
use the same three models; they were written from the 1.50 GHz
constraints.

3. Clocks
=========

``clk_core`` enters at mid-height of the west edge and ``clk_ring`` on the
east half of the north edge. ``clk_core`` runs from a BUFx24 root at the
pin to a BUFx24 at the core's centre and four BUFx16f taps, one in each
quadrant, and from each tap through the clock gates to clusters of at most
32 registers within 25 um, most of them driven by a BUFx6f. ``clk_ring`` has its own
tree. The tree cells are LVT buffers (``BUFx24`` to ``BUFx2``) on M4 to
M7. The accepted-word port registers and the clip flag registers at the
west edge have leaves of their own, clocked 8 to 10 ps after and 10 ps
before the mean, within the sign-off's window for port registers. The
insertion delay and spread at each corner are given in the following
table. They do not depend on the grade.

.. table:: Clock insertion delay and spread

   =========  ======  ================  ================  ==============  ==============
   Clock      Corner  Mean arrival      Model tree path   Register        Port register
                      (ps)              (ps)              spread (ps)     off mean (ps)
   =========  ======  ================  ================  ==============  ==============
   clk_core   SS      236.0             197.6 to 252.6    43.1            10.1
   clk_core   TT      179.2             151.7 to 190.9    30.6            7.7
   clk_core   FF      147.5             125.6 to 156.0    23.4            7.0
   clk_ring   SS      85.0              72.0 to 78.3      1.8             0.9
   clk_ring   TT      62.8              54.2 to 58.7      1.4             0.7
   clk_ring   FF      50.4              44.3 to 47.7      1.2             0.6
   =========  ======  ================  ================  ==============  ==============

The mean arrival, the register spread, macros' clock pins included, and the
port register offset are the final stage's (``reports/final_summary.rpt``,
``make final``), with a ``BUFx4_ASAP7_75t_R`` driving the clock pin as the
constraints model it. The model tree path is the model's minimum and
maximum clock tree path at zero slew on the pin (``make check-views``). The
sign-off bounds the port register offset at 35.7 ps at 1.40 GHz and
33.3 ps at 1.50 GHz for ``clk_core``, and 500 ps for ``clk_ring``.

The changes from release 1.2 are given below. The channel's tree must
follow the new mean arrival of ``clk_core``, which is 25.3 ps earlier at
SS.

.. table:: Changes of the insertion delay from release 1.2

   =========  ======  ================  ================  ===========
   Clock      Corner  Release 1.2 (ps)  Release 1.3 (ps)  Change (ps)
   =========  ======  ================  ================  ===========
   clk_core   SS      261.3             236.0             -25.3
   clk_core   TT      198.6             179.2             -19.4
   clk_core   FF      163.4             147.5             -15.9
   clk_ring   SS      84.3              85.0              +0.7
   clk_ring   TT      62.6              62.8              +0.2
   clk_ring   FF      50.5              50.4              -0.1
   =========  ======  ================  ================  ===========

Release 1.2's figures are the sign-off's mean arrivals and release 1.3's
the final stage's. The sign-off reads release 1.3's mean arrival at SS as
239.6 ps (release 1.3's first build, run 35: 270.2 ps, since the tree's
leaves were larger and it had more levels). The port budgets count from the block's mean register arrival. The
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
the channel can run its own straps and wires there between them.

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
   ``adc_*`` in      Setup, largest    -103.5            -83.3             -70.1
   ``adc_*`` in      Hold, largest     203.7             152.3             125.4
   ``ring_*`` in     Setup, largest    24.8              13.5              8.9
   ``ring_*`` in     Hold, largest     25.4              25.3              23.5
   ``adc_clip``      Clock to output   336.4 to 360.3    251.4 to 268.0    203.2 to 216.5
   ``rp_*``          Clock to output   339.4 to 425.6    253.9 to 312.5    204.7 to 248.9
   ``ring_*`` out    Clock to output   181.8 to 217.2    132.1 to 154.3    103.3 to 118.6
   ================  ================  ================  ================  ================

The setup and hold arcs include the block's own 5% OCV derates, because the
channel's derates do not touch a timing check. The clock-to-output arcs are
not derated, because the channel derates the block's arcs as cell delays.
Each output has a late arc and an early arc, the early one marked by
``sdf_cond``.

An arc and a budget differ by the mean register arrival of section 3. At SS
the model leaves the ``adc_*`` inputs 666 - 20.0 + 103.5 - 236.0 = 513.5 ps
outside the block for setup at 1.50 GHz, and 560.1 ps at 1.40 GHz, against
the budget of 465 ps. The largest ``adc_*`` hold arc at FF, 125.4 ps, taken
from the mean arrival of 147.5 ps together with the 8 ps hold uncertainty,
leaves 14.1 ps of hold margin at an input delay of 0. These margins are
taken from the tables above, so they mix a mean with a worst arc and are
approximate. The flat timing of every ``adc_*`` path meets its budget
(Release 1.3 Build Record, section 5).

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

   ========================  ===============  ===============  ======================
   Figure                    1.40 GHz         1.50 GHz         Source
   ========================  ===============  ===============  ======================
   Static drop, VDD          2.17% (15.2 mV)  2.32% (16.2 mV)  sign-off
   Static drop, VSS          1.29% (9.1 mV)   1.39% (9.7 mV)   sign-off
   Left to the channel       0.83%            0.68%            3% less the worse rail
   Power at TT, workload     132.9 mW         141.3 mW         sign-off
   Of it, clock network      8.11 mW          8.55 mW          sign-off
   Of it, SRAM macros        82.1 mW          88.0 mW          sign-off
   Of it, leakage            1.48 mW          1.48 mW          sign-off
   Release 1.2, VDD and VSS  2.56% and 2.02%  n/a              sign-off, run 19
   Release 1.2, power        132.3 mW         n/a              sign-off, run 19
   ========================  ===============  ===============  ======================

The power is that of the bench's sustained workload at each grade's
period, and the drop is analysed at that workload, with the macros' power
for the drop from each grade's limits (4 and 2 mW a macro at 1.40 GHz,
4.29 and 2.15 mW at 1.50 GHz) added to the macros' Liberty power. Both rest
on the macros' typical-only power and are estimates. The channel's share
of the 3% is the smaller of the two grades' where the channel runs both.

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
runs through one clock gate's flops at a time. The chains were traced in
the routed netlist by the scan shift check (``make scan-shift``) and are
given below.

.. table:: Scan chains

   ======================================  ==========  ==========  =============
   Chains                                  Clock       Flip-flops  Data inverted
   ======================================  ==========  ==========  =============
   0 to 15                                 clk_core    938         no
   16                                      clk_ring    201         yes
   ======================================  ==========  ==========  =============

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The chains hold the
18 spare flip-flops of section 8, one of them (the handshake group's second)
on chain 16. Each scan flop's output is inverted, so a chain with an odd
number of flops inverts its data. All 17 chains shift together, so a
pattern takes the 938 shift cycles of the longest chain and one capture
cycle, 9.39 us at 100 MHz. Loading the next pattern overlaps unloading the
last one. The chains are stitched by place afresh in every build, so their
order differs from release 1.2's, and patterns must be generated again from
the release 1.3 netlist.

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
by bits 7:0 of ``ID``.

The layout carries nine groups of spare cells for a later change in metal
alone, at the register block, the ring handshake, each lane's loop control,
NCO and mixer output, and the band sum. Each holds two scan flip-flops with
D tied low, in the scan chains, and 13 gates (AND2, NAND2, NOR2, OR2, AO21,
OA21, AOI21, OAI21, two inverters, a buffer, an XOR2 and an AO22 that makes
a multiplexer with an inverter) with inputs tied low through a tie cell and
outputs open. They take 144 cells, about 0.16% of the placed cells, and draw
only leakage and the spare flip-flops' clock power. ``make check-spares``
lists each group's place.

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
