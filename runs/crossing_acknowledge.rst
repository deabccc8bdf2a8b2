.. ----------------------------------------------------------------------------
.. crossing_acknowledge.rst    Acknowledge synchronizer check at 1.50 GHz
.. ----------------------------------------------------------------------------

================================
Acknowledge Synchronizer Check
================================

1. Fault
========

``tests/crossing_1500/acknowledge_sync_one_stage.patch`` replaces the
two-flop ``u_acknowledge_sync`` of ``rec_handshake`` with a single
``clk_ring`` flip-flop, against the two-flop synchronizers of the Koel-REC
Recombiner Specification, section 6.2. The ring side then sees the rise and the fall of
the acknowledge one ``clk_ring`` edge early each, so every answer is ready
two ring cycles early. The data and the status of the answers stay correct.

The copy was first run under the bad-input target as it stood, with the
patch added on the command line and each case named in turn:

.. code-block:: text

   make crossing-1500-bad-input \
        CROSSING_1500_BAD="request_sync_one_stage core_hold_reset acknowledge_sync_one_stage" \
        CROSSING_1500_BAD_RUN_acknowledge_sync_one_stage=ring_traffic \
        CROSSING_1500_BAD_MESSAGE_acknowledge_sync_one_stage='^ERROR'

Neither case failed on it. The outcomes are given below.

.. table:: Copy with one acknowledge stage, testbench alone

   ==================  =========  =======  =========  ==========================================
   Run                 Verdict    Exit     Answers    Target line
   ==================  =========  =======  =========  ==========================================
   ``ring_traffic``    PASS       0        279        ``FAIL ring_traffic did not fail as ...``
   ``reset_crossing``  PASS       0        2,738      ``FAIL reset_crossing did not fail as ...``
   ==================  =========  =======  =========  ==========================================

The testbench checks what each answer carries and that it comes within its
timeout, but not the cycle in which it comes.

2. Access Time
==============

The access time is counted in ``clk_ring`` cycles from the cycle in which a
request is on ``ring_in_valid`` and ``ring_in_data`` to the cycle in which
its answer is on ``ring_out_valid`` and ``ring_out_data``. It is taken for
an access that finds the crossing idle, at 1.50 GHz and 100 MHz. Cycle 0
holds the request and edge N ends cycle N - 1. The steps are listed below
with the section of the Koel-REC Interface or of the specification that
gives each.

.. table:: Steps of an access through an idle crossing

   ==========================================  ============  ===============================================
   Step                                        Edge          Given in
   ==========================================  ============  ===============================================
   Request taken by the node                   1             Interface, section 4.4
   Request raised to the core (``R``)          2             Interface, section 4.4
   Access performed (``E``), acknowledge up    before 3      Interface, sections 4.4 and 3.2
   Acknowledge through two flip-flops          3 and 4       Specification, section 6.2
   Request dropped                             5             Interface, section 3.1 (one ``Tr``)
   Acknowledge dropped by the core             before 6      Interface, section 3.1 (3 ``Tc`` and 1 ``Tc``)
   Acknowledge fall through two flip-flops     6 and 7       Specification, section 6.2
   Handshake idle                              8             Interface, section 4.1
   First empty slot taken after edge 8         9 or later    Interface, sections 4 and 4.1
   Answer on ``ring_out``                      cycle 10      Interface, section 4 (two cycles in the node)
   ==========================================  ============  ===============================================

Edge ``E`` comes at most 4 ``Tc`` (2.7 ns) after ``R``, and the core is done
with every access within 9 ``Tc`` (6.0 ns) of ``R``, so the acknowledge is
up before edge 3. The core drops it within 4 ``Tc`` (2.7 ns) of the
request's fall, before edge 6. Both steps hold while ``Tr`` is longer than
9 ``Tc``. The checker asks for 10 ``Tc`` (6.7 ns at 666 ps) to keep one
period spare, which leaves 3.3 ns at 100 MHz.

The access time is therefore exactly 10 cycles when the slot on ``ring_in``
in cycle 8 is empty, and otherwise two more than the cycle of the first
empty slot from cycle 8 on. Section 4.1 says "once the handshake has
returned to idle", and the count reads this as a slot that reaches the node
at a later edge, as section 4.4 does for the request. A slot taken at edge 8
itself would give 9 cycles. Both readings lie above the 8 cycles of the
faulty copy.

The ring master's trace (``+trace``) counts one cycle more, because it
samples ``ring_out`` at the falling edge. Its ``NOTE ring node latency 3
cycles`` is the two-cycle passage of section 4.

3. Checker
==========

``tests/crossing_1500/koel_rec_access_checker.sv`` is bound into
``koel_rec`` and reads its ring and reset ports alone. It is added to the
file list of the crossing runs in ``crossing_1500.mk`` and is not among the
design's files. A request with hop 0 counts as taken when its slot leaves
the node valid with every bit 0. Its answer is the next answer frame that
leaves in a slot that arrived empty. An answer before cycle 10, and an
empty slot from cycle 8 on that leaves without the answer, are errors.

An access is not judged when either reset pin is low in any cycle from its
request to its answer, or when ``clk_ring`` is not longer than 10 ``Tc``
(the 1.5 ns part of ``reset_crossing``). At the end of the run the checker
prints one summary line. It reports an error when no access was judged.
``make crossing-1500`` now also fails a run whose log lacks the summary or
gives 0 accesses.

4. Results
==========

The targets were run from the project's root:

.. code-block:: text

   make crossing-1500
   make crossing-1500-bad-input

Both runs on the RTL passed with no access time error. The figures are given
below.

.. table:: Access time on the RTL at 0.666 ns

   ==================  =========  ========  =============  =======  ===========  ===========  ========
   Run                 Verdict    Judged    At 10 cycles   Longest  Near reset   Fast clock   Errors
   ==================  =========  ========  =============  =======  ===========  ===========  ========
   ``ring_traffic``    PASS       278       208            13       0            0            0
   ``reset_crossing``  PASS       2,217     1,668          16       389          238          0
   ==================  =========  ========  =============  =======  ===========  ===========  ========

``ring_traffic`` answers 279 requests, one of them not ready in its own
slot. Every judged access took the first empty slot from cycle 8 on. The
spread of ``ring_traffic`` was read from the trace of the same runs made
once by hand with ``+trace``, less one cycle. It is given below for the RTL
and the faulty copy.

.. table:: Access times of ring_traffic

   ==============  =====  =====  =====  =====  =====  =====
   Cycles          8      9      10     11     12     13
   ==============  =====  =====  =====  =====  =====  =====
   RTL             0      0      208    52     15     3
   One stage       203    52     18     3      2      0
   ==============  =====  =====  =====  =====  =====  =====

``make crossing-1500`` took 2.7 to 3.0 s with the cases up to date.
Regenerating the cases for both grades took about 40 s each. The cases of
``--period-ps 714``, equal to the locked ones under ``cmp``, were also run
with the checker once and passed (216 of 278 and 1,588 of 2,097 accesses at
10 cycles, no error).

5. Bad Inputs
=============

``acknowledge_sync_one_stage`` now stands in ``CROSSING_1500_BAD`` with the
``ring_traffic`` run and the checker's message ``access_time: answer to ...
left N ring cycles after its request, expected 10``. The testbench still
prints ``BENCH PASS`` on this copy. The checker's errors end the run with
exit status 1, which the target counts as a failure. The outcomes before and
after are given below.

.. table:: crossing-1500-bad-input

   ====================================  ======================  ==============================================
   Patch                                 Before                  After
   ====================================  ======================  ==============================================
   ``request_sync_one_stage.patch``      PASS, 15 ring errors    PASS, 15 ring errors, no access time error
   ``core_hold_reset.patch``             PASS, 18 ring errors    PASS, 18 ring errors, no access time error
   ``acknowledge_sync_one_stage.patch``  FAIL, not caught        PASS, 255 access time errors
   ====================================  ======================  ==============================================

The lines of the new entry were:

.. code-block:: text

   ERROR: .../koel_rec_access_checker.sv:114: access_time: answer to 410 left 8 ring cycles after its request, expected 10
   ERROR: .../koel_rec_access_checker.sv:114: access_time: answer to 412 left 8 ring cycles after its request, expected 10
   BENCH PASS
   exit status 1
   PASS ring_traffic failed on acknowledge_sync_one_stage

``make crossing-1500-bad-input`` took 3.0 to 4.3 s. The checker was also
seen to fail on the inputs below.

.. table:: Failing runs of the checker

   =============================================  ====================================================================
   Input                                          Outcome
   =============================================  ====================================================================
   ``CROSSING_1500_PATCHED=`` (copies unpatched)  All three ``FAIL ... did not fail as expected``
   ``CROSSING_1500_RTL`` at the one-stage copy    Both runs FAIL, 2,131 errors in ``reset_crossing``, 255 in
                                                  ``ring_traffic``
   ``CROSSING_1500_RTL`` at a three-stage copy    Both runs FAIL, ``missed the empty slot 10 ring cycles after
                                                  its request``, 2,082 and 264 errors
   ``CROSSING_1500_CHECKER=`` (no checker)        Both runs FAIL on the missing summary, with ``BENCH PASS``
   ``CROSSING_1500_CHECKER`` at a missing file    Both runs FAIL, the file cannot be read
   ``reset_crossing`` at 1100 ps                  FAIL, ``no access was checked`` (95 near reset, 1,858 fast clock)
   =============================================  ====================================================================

The three-stage copy was a scratch copy and is not among the patches. The
1100 ps run used ``CROSSING_1500_DIR=build/crossing_1500_bad/period_1100``,
where ``Tr`` is below 10 ``Tc``. Its testbench passed.

6. Unchecked
============

- Only the RTL was simulated, without delays. An edge ``R`` inside a
  synchronizer window, which the Koel-REC Interface, section 4.4, allows in
  silicon, was not covered.
- 389 accesses near a reset and 238 under the 1.5 ns ring clock were not
  judged. The access time under a faster ring clock has no figure.
- The bad-input target runs the copy on ``ring_traffic`` only. Its
  ``reset_crossing`` run failed by hand with 2,131 errors.
- One-stage copies of the in-reset flag synchronizers were not tried.
- The checker runs in the crossing runs only, not in the sign-off's bench
  or on the other ten cases.
