.. ----------------------------------------------------------------------------
.. clipped_runs.rst    CLIPPED flag and ID runs of release 1.4
.. ----------------------------------------------------------------------------

==============================
Saturation Record Bench Runs
==============================

1. Testbench
============

``tests/clipped/clipped_tb.sv`` drives koel_rec at its pins and checks bit 2
``CLIPPED`` of both lanes' ``LOCK`` registers and ``ID`` against the Koel-REC
Interface, sections 2, 2.2, 3.2, 4.1, 4.2 and 4.4. Neither the RTL nor the
reference model gives an expected value. The bench keeps its own copy of
each lane's flag. It sets the copy at every ``clk_core`` edge that ends a
run cycle while that lane's ``adc_clip`` reads 1, and clears it at the edge
``E`` of every ``LOCK`` write with bit 2 set, the set winning. It knows the
run cycles because it drives every word and applies the acceptance rule of
the Koel-REC Specification, section 3.2. It also checks ``adc_clip``
itself in every run cycle against a model of the FIR words (section 3.3),
and that the port holds in every other cycle.

Every run starts from both resets, writes every programmed tap of profile 0
as 32767 in both lanes, sets ``LOOP_GAIN`` to 0x1F1F and ``LOCK_COUNT`` to
1, and commits. The FIR is then a moving sum of 24 words of one part. Over
a base of 64 on the I words, 24 I words of 1400 sum to 33600 and saturate,
while 23 of them sum to 32264 and do not, so such a burst clips exactly one
word. Background frames of other nodes fill a quarter of the ring slots,
and every forwarded frame is checked.

The seven runs are selected by ``+test=NAME`` and are listed below.

.. table:: Runs

   ==============  ===================================================================
   Run             Contents
   ==============  ===================================================================
   ``traffic``     160 random steps: single clips and full-scale runs in either or
                   both lanes, gaps and wrong-part words, ``LOCK`` reads, writes of
                   0x1, 0x2, 0x4, 0x6 and all ones, ``ID`` reads
   ``gap``         Saturation, then an idle gap and a gap of wrong-part words, each
                   with ``adc_clip`` at 11, a read, a clear and reads of both lanes;
                   the first words after the gap set the flag again
   ``lanes``       Writes of 0x4, 0x2 and 0x6 to each lane with ``LOST`` and
                   ``CLIPPED`` set in the other, reads of both lanes after each;
                   writes of 0x0, 0x1 and 0xFFFFFFF9; a clip 3000 cycles after a
                   clear; two commits and a clear with a switch pending
   ``clear_edge``  A clear of each lane with the clip at ``C = E``, from 0 and from
                   1, and at ``E - 2`` to ``E + 2``; both lanes clipping at ``E``
   ``read_edge``   A read of each lane with the clip at ``C = E``, ``E - 1``,
                   ``E + 1`` and ``E - 2``, then a read after the clip
   ``resets``      A core reset alone and a ring reset alone in traffic, each with
                   an access in the first cycle allowed after it
   ``id``          ``ID`` reads, a write to ``ID`` answered failed
   ==============  ===================================================================

In ``lanes`` the bench also predicts ``LOST``. A lane whose input stays 0
for 520 words loses lock, since empty dumps give a phase of 0x4706, and
sets ``LOST``. It regains lock on the base words without setting it.

2. Expected edges
=================

The edge ``E`` follows the Koel-REC Interface, section 4.4: "The node takes
a request at the clk_ring edge after it arrives and raises it to the core
at the next clk_ring edge (edge R). Counting the first rising clk_core edge
after R as edge 1, the core performs the access at edge 4 (edge E)." A
request driven after ring edge ``S`` is taken at ``S + 1`` and raised at
``S + 2``. The bench sends a request only where ``R`` lies at least 20 ps
from a core edge.

The edge ``C`` follows section 2.2 ("It is set at the clk_core edge at which
that subband's adc_clip register loads a 1") and the specification, section
3.3 ("it shows clip[m - 4] after run cycle m"). A word driven after core
edge ``n`` is in the port register from ``n + 1``. With a word in every
cycle, the run cycle of the fourth word after it ends at ``n + 6``, which is
``C``. The saturating word of a burst is therefore driven after ``C - 6``.

For example, the first ``clear_edge`` trial sent its clear after ring edge
506 (5,065.29 ns), which raised it at ring edge 508 (5,085.29 ns). Core
edges 7122 to 7125 follow, so ``E`` is 7125 (5,087.607 ns). The
saturating word was driven after core edge 7119 and ``adc_clip`` of lane 0
loaded its 1 at 7125. The outcomes that the interface gives, and that the
bench requires, are listed below.

.. table:: Outcomes at the exact edges

   ==========  =======================  ================================
   Clip at     Clear at ``E``           Read at ``E``
   ==========  =======================  ================================
   ``E - 2``   Cleared                  Set
   ``E - 1``   Cleared                  Set (first read to show it)
   ``E``       Ends set                 Value before ``C``
   ``E + 1``   Ends set                 Value before ``C``
   ``E + 2``   Ends set                 Not run
   ==========  =======================  ================================

The first access after a core reset is sent after the first ring edge at or
after the third core edge past the pin's rise plus 3 ``Tr`` (section 3.2,
the core leaves reset two to three cycles after the pin, and the ring sees
it up to three ring cycles later). After a ring reset it is sent after the
third ring edge past the pin's rise, so that the node takes it in the first
ring cycle in which the ring logic is surely out of reset. Both resets last
their minimum, 79 core cycles and 6 ring cycles.

3. Targets
==========

``tests/clipped/clipped.mk`` holds three targets. Each writes one log per run
and judges a run by its ``BENCH`` line, its exit status and its error
lines. The targets are listed below.

.. table:: Make targets

   =====================  =========================================  =========
   Target                 Design                                     Time (s)
   =====================  =========================================  =========
   ``clipped-rtl``        ``CLIPPED_RTL``, by default the RTL of      2.0
                          the patched copy
   ``clipped-netlist``    ``CLIPPED_NETLIST``, by default the         13.5
                          ECO's final netlist, with the kit's cell
                          models and the macro models
   ``clipped-bad-input``  Release 1.3's RTL on main, where every      1.9
                          run must end with misses
   =====================  =========================================  =========

The netlist time is that of release 1.3's routed netlist (469,915
statements, fillers included). The commands were run from the project's
root, with ``CLIPPED_DIR`` set to a scratch folder:

.. code-block:: text

   make -f tests/clipped/clipped.mk clipped-bad-input
   make -f tests/clipped/clipped.mk clipped-netlist CLIPPED_NETLIST=build/flow/final/koel_rec.v
   make -f tests/clipped/clipped.mk clipped-rtl CLIPPED_SOURCE=<scratch copy>

4. Results
==========

On the patched RTL and on the ECO's final netlist every run passed (7 of 7
each, ``make clipped-rtl`` and ``make clipped-netlist`` in the working tree
of run 47). On release 1.3's RTL every run failed, as it must. Every miss was bit 2 of
a ``LOCK`` read or the ``ID`` value, and no check of the port, the run
cycles, the frames or the ``LOST`` predictions of ``lanes`` missed. (The
bench prints the first 40 misses of a run, so the 59 of ``traffic`` were
counted once more with that limit raised: 54 reads of bit 2 and 5 of
``ID``.) The figures are
given below.

.. table:: Release 1.3 RTL (``make clipped-bad-input``)

   ==============  ======  ======  ======================================
   Run             Checks  Misses  Misses by kind
   ==============  ======  ======  ======================================
   ``id``          1,463   3       ``ID`` 0x4B520001
   ``traffic``     21,763  59      ``CLIPPED`` reads, ``ID`` reads
   ``gap``         1,359   8       ``CLIPPED`` reads
   ``lanes``       20,438  26      ``CLIPPED`` reads
   ``clear_edge``  8,267   18      ``CLIPPED`` reads
   ``read_edge``   5,514   24      ``CLIPPED`` reads
   ``resets``      3,498   10      ``CLIPPED`` reads, ``ID`` after reset
   ==============  ======  ======  ======================================

.. code-block:: text

   PASS id failed on release 1.3: BENCH FAIL: 3 misses in 1463 checks in id
       ERROR 5120290 id: read 000 answered 0 with 4b520001, expected 4b520002 (ID)
   PASS clear_edge failed on release 1.3: BENCH FAIL: 18 misses in 8267 checks in clear_edge
       ERROR 5330290 clear_edge: lane 0 LOCK read at edge 7307 answered 0 with 00000001, expected 00000004 under mask fffffffc (clear at E = 7125, C = E)
   7 passed, 0 failed

``clipped-netlist`` on release 1.3's routed netlist gave the same logs as
the RTL, line for line apart from the simulator's banner, and failed all
seven runs.

Before the patch existed, a scratch implementation of ``CLIPPED`` was
written from the interface alone (a flag in the register block, set by the
output stage's run signal AND the FIR clip, cleared by the ``LOCK`` write
that ``LOST`` uses, ``ID`` 0x4B520002). It is no part of the project and
stands in for the patch only here. All seven runs passed on it, in the
simulator and, built with ``verilator --binary --timing`` from random
starts at two seeds, in Verilator (build 57 s, each run under 0.2 s).
Seven broken copies of it were run next. Each was caught, as the table
shows.

.. table:: Broken copies of the scratch implementation

   ====================================================  ============================================
   Break                                                 Runs that failed
   ====================================================  ============================================
   A clear wins over a saturation in its cycle           ``clear_edge``
   The flag sets one edge after ``adc_clip`` loads       ``clear_edge``, ``read_edge``
   A read returns the flag OR the saturation at ``E``    ``read_edge``
   A clear acts on both lanes                            ``traffic``, ``gap``, ``lanes``, ``resets``
   The flag sets on the ``adc_clip`` level, gaps too     ``gap``, ``clear_edge``, ``read_edge``
   A write with bit 1 set clears ``CLIPPED``             ``traffic``, ``lanes``
   No reset of the flag                                  All seven
   ====================================================  ============================================

5. Unchecked
============

- ``clipped-rtl`` stops with a missing file until the patched copy is made
  (``make eco2-source``).
- Only 1.40 GHz was run. The bench takes ``+period_ns``, but no run used it.
- A request in the second ring cycle after a ring reset's rise, and
  requests inside the core reset's not-ready period, were not tried.
- ``traffic`` alone does not catch the edge faults, since full-scale runs
  clip again in the next cycle. ``clear_edge`` and ``read_edge`` do.
- ``LOST`` and bit 0 are masked outside ``lanes``, because saturated words
  move the pilot phase and can make a lane lose lock.
- Scan and timing were not simulated, and the netlist ran without delays.
