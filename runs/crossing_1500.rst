.. ----------------------------------------------------------------------------
.. crossing_1500.rst    Crossing and reset runs at 1.50 GHz
.. ----------------------------------------------------------------------------

=====================================
Crossing and Reset Runs at 1.50 GHz
=====================================

1. Runs
=======

The 1.50 GHz speed grade runs ``clk_core`` at 666 ps, with ``clk_ring``
kept at 10 ns. The locked ``reset_crossing`` and ``ring_traffic`` cases are
timed for 714 ps. At 666 ps the first holds the core reset for 79 cycles
(52.6 ns), below the minimum length of the Koel-REC Interface, section 3.1,
and the second places its accesses for the 714 ps clock phases. Both were
therefore generated again for 666 ps and run on the locked testbench at
``+period_ns=0.666``, on the RTL listed in ``design.json`` with the
held-word checker.

The cases are written to ``build/crossing_1500/tests/cases/`` and every run
starts in ``build/crossing_1500``, where the testbench finds them. The
commands were run from the project's root:

.. code-block:: text

   make crossing-1500
   make crossing-1500-bad-input

2. Reset Lengths
================

The minimum length 5 Tr + 8 Tc is 55.3 ns at 666 ps and 100 MHz. Each
reset is held for that time rounded up to whole cycles of its own clock. The
lengths of both speed grades are given below.

.. table:: Reset lengths

   ==============================  ==========  ===================  ===================
   Reset                           Clock       666 ps               714 ps (locked)
   ==============================  ==========  ===================  ===================
   ``rst_core_n``                  clk_core    84 cycles, 55.9 ns   79 cycles, 56.4 ns
   ``rst_ring_n``                  clk_ring    6 cycles, 60.0 ns    6 cycles, 60.0 ns
   ``rst_ring_n`` in traffic       clk_core    85 cycles, 56.6 ns   80 cycles, 57.1 ns
   ``rst_core_n``, 1.5 ns ring     clk_core    20 cycles, 13.3 ns   19 cycles, 13.6 ns
   ``rst_ring_n``, 1.5 ns ring     clk_ring    9 cycles, 13.5 ns    9 cycles, 13.5 ns
   ==============================  ==========  ===================  ===================

The ring reset of ``ring_traffic`` is timed in core cycles. The last part of
``reset_crossing`` runs ``clk_ring`` at 1.5 ns, where the minimum is
12.8 ns at 666 ps.

3. Case Generator
=================

``tests/gen_cases.py --period-ps 666`` sets the core clock of the cases. The
values that it changes are listed below.

.. table:: Core clock settings of the cases

   ==========================  ==========  ==========
   Setting                     714 ps      666 ps
   ==========================  ==========  ==========
   ``CORE_FIRST`` (ps)         357         333
   ``DRIVE_PS`` (ps)           89          83
   ``CORE_RESET_CYCLES``       79          84
   ``RING_RESET_CYCLES``       6           6
   Core cycle reset points     176         188
   ==========================  ==========  ==========

The first edge and the drive offset follow the testbench, which starts the
core clock low and drives the west pins an eighth of a period after each
edge. The core cycle reset points of ``reset_crossing`` cover 12.5 ring
cycles at either period, since an access takes about 12 ring cycles.

Three faults of the generator showed only at 666 ps and were mended:

- The traffic segments of ``ring_traffic`` ran out of words after the core
  reset, because each access takes more core cycles. Their sample counts
  are now scaled by 714 / 666.
- A history read of an older word was aimed at a lane's first dump, which
  has no older word. Such targets are now skipped.
- A ``LOCK`` write aimed at a fall added idle cycles while the read placed
  at the previous fall was still in flight, which moved that fall. The
  model's read then missed ``LOST`` and the generator stopped. Idle cycles
  are now added only after the placed access is performed.

Without the option the output is unchanged. All 36 files written by
``python3 tests/gen_cases.py --out build/crossing_1500/check714`` equal
those of ``tests/cases/`` under ``cmp``. The generation took 55 s.

4. Results
==========

Both runs passed. Their figures are given below.

.. table:: Runs at 0.666 ns

   ==================  =========  ============  ===========  ===========  ========
   Run                 Verdict    Run cycles    Outputs      Answers      Time (s)
   ==================  =========  ============  ===========  ===========  ========
   ``reset_crossing``  PASS       12,016        11,742       2,699        1.4
   ``ring_traffic``    PASS       95,303        94,819       279          1.5
   ==================  =========  ============  ===========  ===========  ========

Neither run reported an assertion error. ``make crossing-1500`` took 38 s
from an empty build folder, of which the case generation took about 36 s,
and 2.1 s with the cases up to date.

.. code-block:: text

   NOTE 11742 outputs and 12016 run cycles compared
   NOTE 2699 ring answers checked, 8965 frames forwarded
   PASS reset_crossing at 0.666 ns
   NOTE 94819 outputs and 95303 run cycles compared
   NOTE 279 ring answers checked, 2067 frames forwarded
   PASS ring_traffic at 0.666 ns

The locked cases were also run at 0.666 ns once. ``reset_crossing`` passed
with its 79-cycle core resets, and ``ring_traffic`` failed with 33 ring
errors and 52,631 output errors, as its placed accesses met other edges.

5. Bad Inputs
=============

``make crossing-1500-bad-input`` copies ``rtl/`` for each patch of
``tests/crossing_1500/``, applies it and runs the case that must catch it.
A run must fail on the named message, and the testbench must not pass it.
The patches are listed below.

.. table:: Patches

   ==================================  ======================================================  ==================
   Patch                               Fault                                                   Run
   ==================================  ======================================================  ==================
   ``request_sync_one_stage.patch``    The request reaches the core through one flip-flop      ``ring_traffic``
   ``core_hold_reset.patch``           The core read-data hold registers are cleared by the    ``reset_crossing``
                                       core reset
   ==================================  ======================================================  ==================

The first break removes a stage that the Koel-REC Recombiner Specification,
section 6.2, requires. Every access is then performed one ``clk_core`` edge
early, against the edge E of the Koel-REC Interface, section 4.4, that
``ring_traffic`` places its reads at. The second breaks the rule of the same
specification section that the read-data hold registers have no reset. A
core reset within a handshake of an acknowledge then gives wrong data with
a done status, which the section forbids.

Both runs failed as expected (2.4 s):

.. code-block:: text

   ERROR ring t=1998 line 3275: read 62e gave xxxxxxxx with done, expected 8650b89f
   ERROR ring t=2126 line 5201: read 111 gave 0000004c with done, expected 0000004d
   BENCH FAIL 15 ring errors, 51881 output errors, 0 bench errors
   exit status 0
   PASS ring_traffic failed on request_sync_one_stage
   ERROR ring t=1270 line 113: read 000 gave 00000000 with done, expected 4b520001
   ERROR ring t=5394 line 483: read 855 gave 00000000 with done, expected 2e9115b6
   BENCH FAIL 18 ring errors, 0 output errors, 0 bench errors
   exit status 1
   PASS reset_crossing failed on core_hold_reset

The early request hit history, ``DUMP_COUNT``, ``STATUS``,
``COMMIT_COUNT``, ``CORRECTION`` and ``LOCK`` reads, and the outputs
differed from the model's from run cycle 44,468 on. All 18 ring errors of the second run are
reads answered done with 0. The held-word checker's
``core_hold_data_stable`` assertion also failed 48 times there, which gave
the exit status 1. Each patch was also run on the other case, where both
passed, so each case catches its own fault only.

Both targets were then seen to fail on an input they must refuse, with the
commands below, the second on a copy of the patched RTL and the third in a
scratch build folder:

.. code-block:: text

   make crossing-1500-bad-input CROSSING_1500_PATCHED=
   make crossing-1500 CROSSING_1500_RTL=<copy with core_hold_reset.patch>/rtl
   make crossing-1500 CROSSING_1500_RUNS="reset_crossing missing_case"

The outcomes are listed below.

.. table:: Failing runs of the targets

   =====================================  =============================================================
   Input                                  Outcome
   =====================================  =============================================================
   Unpatched copies                       Both runs passed, ``FAIL ... did not fail as expected`` twice
   RTL with ``core_hold_reset.patch``     ``FAIL reset_crossing at 0.666 ns``, ``ring_traffic`` passed
   A run with no case file                ``cannot open the case file``, ``FAIL missing_case``
   =====================================  =============================================================

The testbench ends with status 0 after its own ``BENCH FAIL``, so the
targets read the verdict line and not the exit status alone.

6. Short Core Reset
===================

A ``reset_crossing`` case whose core reset is one cycle short (83 cycles,
55.3 ns) passed, so it serves as no bad input. Cases with shorter core
resets were written by a scratch script and run once at 0.666 ns, with the
results below.

.. table:: Core reset length against the testbench verdict

   ======  =======  ===========  ============
   Cycles  ns       Ring errors  Verdict
   ======  =======  ===========  ============
   83      55.3     0            BENCH PASS
   60      40.0     0            BENCH PASS
   55      36.6     0            BENCH PASS
   50      33.3     0            BENCH PASS
   47      31.3     0            BENCH PASS
   45      30.0     1            BENCH FAIL
   43      28.6     3            BENCH FAIL
   40      26.6     5            BENCH FAIL
   20      13.3     13           BENCH FAIL
   10      6.7      14           BENCH FAIL
   5       3.3      15           BENCH FAIL
   ======  =======  ===========  ============

The first error at 45 cycles is a ``LOCK_THRESH`` read that returned the
data of the write cut by the reset (0xa6f6) instead of the reset value
0x400. The write was executed after a reset that was too short, as section
3.1 of the interface describes. The testbench thus finds a core reset only from about
38 cycles under the minimum at this period. 46 cycles were not tried.

7. Unchecked
============

- Only the RTL was simulated, without delays. No gate-level run and no
  synchronizer setup or hold window was covered at 666 ps.
- The other ten cases were not generated or run at 666 ps.
  ``reset_traffic``, ``reset_sweep`` and ``saturate`` also hold the core
  reset for ``CORE_RESET_CYCLES``.
- A ring reset shorter than its minimum was not tried.
- A copy with one stage of the acknowledge synchronizer removed passed both
  runs of this record. The access time check added since then catches it
  (Acknowledge Synchronizer Check). The in-reset flag synchronizers were
  not tried.
- ``core_hold_status_stable`` and the ring side held-word assertions did
  not fail in these runs.
