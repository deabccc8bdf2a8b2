.. ----------------------------------------------------------------------------
.. lost_flag_unit.rst    Unit test of the register block's LOST flag
.. ----------------------------------------------------------------------------

=================================
Loss-of-Lock Flag Unit Test
=================================

1. Unit test
============

The ``rec_regs`` unit test drives the register block alone, through its
bus side (``bus_request`` and the access fields), its lane status inputs,
``run``, ``port_commit`` and ``rst``. It checks the ``LOST`` bit of both
lanes' ``LOCK`` registers against the rules of the Koel-REC Interface,
sections 2.1, 3.2, 4.2 to 4.4, which the case generator applies edge by
edge. Neither the RTL nor the reference model gives an expected value.
Every case starts with a core reset, so that its switch may commit at once
(Koel-REC Interface, section 4.3). A reset lasts 78 ``clk_core`` cycles,
the minimum pin length of 55.7 ns at 1.40 GHz, and the lanes' status inputs
clear at its first edge, since the lanes take the same reset copy.

The testbench models the coefficient store's load (``load_done`` low for 14
cycles after ``load_start``) and keeps the access fields until the next
access, as the crossing's capture registers do (Koel-REC Specification,
section 6.2). It raises the commit marker only where ``commit_ready`` was
high in the two cycles before the commit edge, as the port logic does, and
checks the active ``DELAY`` of lane 0 on both sides of that edge. A miss is
reported with ``$error``, and the run ends with ``$fatal`` if any miss was
seen or with ``BENCH PASS`` otherwise. Each case runs with the ADC idle
(``run`` low), running in every cycle, or with every third cycle a gap.

The cases are grouped as follows.

.. table:: Case groups

   ==============  =====  ===================================================================
   Group           Cases  Contents
   ==============  =====  ===================================================================
   ``reset``       6      Reset value of ``LOCK``, acquisition without ``LOST``, a core
                          reset with both flags set, the lanes' lock cleared by the reset at
                          its first edge ``X``, falls at ``X - 1`` and ``X - 2``, both pins
   ``commit``      7      Falls at ``C - 1`` (recorded at the commit edge ``C``) and at ``C``,
                          reads at ``E = C``, ``LOST`` kept over a commit, clearing writes at
                          ``E = C`` with and without a fall recorded there
   ``anchor``      6      ``STATUS`` read at ``C`` and ``C + 1``, ``DUMP_COUNT`` of each lane
                          read at ``D`` and ``D + 1``
   ``ring_reset``  2      A clearing write at the fall's own edge just before a ring reset,
                          losses and gains of lock with no access for 90 cycles, and a
                          pending switch that commits during the ring reset with a fall at
                          ``C - 1``
   ``two_lanes``   9      Both lanes falling at ``D`` with a clearing write to either lane at
                          ``D``, ``D + 1`` or ``D + 2``, one lane falling while the other's
                          flag is cleared, a read at the recording edge
   ``pending``     3      ``LOCK`` writes with bit 1 set and clear, a staged write and a
                          second switch while a switch is pending, with the ADC idle, running
                          and with gaps, and a clearing write meeting a fall while pending
   ``exact``       30     For each lane, reads at ``D - 1`` to ``D + 2`` with the flag clear
                          and set, clearing writes at ``D - 1`` to ``D + 3``, a write with
                          bit 1 clear, and lock low for one cycle only
   ==============  =====  ===================================================================

The register block has no ring reset input. A ring reset reaches it only
through the crossing, which raises no request while the ring logic is in
reset and leaves an access already raised to be performed (Koel-REC
Interface, section 3.2). The ``ring_reset`` cases show the block exactly
that, and check that the falls inside the ring reset are kept for the first
access after it.

2. Expected edge
================

The unit counts ``clk_core`` edges. A lane's lock, ``DUMP_COUNT`` and
``CORRECTION`` change together just after the dump edge ``D``, as the
lane's registers do at a dump. The block performs an access at the edge
that samples ``bus_request`` high. That is edge ``E`` of the Koel-REC
Interface, section 4.4, whose edges 1 to 3 lie in the crossing (two
synchronizer edges and the core side's request register).

By section 4.4 a read returns the value held just before ``E``, and a read
at the edge where a status register changes returns the old value. A read
at ``E = D`` therefore sees bit 0 set, and one at ``E = D + 1`` sees it
clear. By section 2.1 the fall is recorded one edge after ``D``, at
``D + 1``, and bit 1 reads set in the same read that first shows bit 0
clear. ``LOST`` is therefore first readable at ``E = D + 1``, through the
pending fall, and held in the flag from ``D + 1`` on. A clearing write at
``E = D`` clears the flag before the recording, which sets it again. One at
``D + 1`` meets the recording, and the fall wins. One at ``D + 2`` clears
the flag. The generator refuses to write any case unless its rules give
these outcomes. The outcomes for a fall at ``D`` with the flag clear before
it are given below.

.. table:: Outcomes of one access at E for a fall at D

   ===============================  =============  ==================
   Access                           Bits 1, 0      ``LOST`` after it
   ===============================  =============  ==================
   Read at ``D - 1`` or ``D``       0, 1
   Read at ``D + 1`` or ``D + 2``   1, 0
   Clearing write at ``D - 1``                     set
   Clearing write at ``D``                         set
   Clearing write at ``D + 1``                     set
   Clearing write at ``D + 2``                     clear
   Clearing write at ``D + 3``                     clear
   Write with bit 1 clear                          set
   ===============================  =============  ==================

The ``anchor`` cases tie this time base to the specification without the
``LOST`` bit. ``DUMP_COUNT`` read at ``E = D`` gave the old count and at
``D + 1`` the new one. ``STATUS`` read at the commit edge ``C`` gave the
switch still pending and at ``C + 1`` done, as section 4.3 of the interface
gives. ``C`` is the edge that ends the marked run cycle, where the active
set loads (Koel-REC Specification, section 10.1), and the active ``DELAY``
changed from 128 to 160 at that edge in all 12 commits.

3. Results
==========

Both targets were run on the working tree of commit ``59da176``, whose
``rtl/`` is unchanged. The make include of the broken copies is not yet
read by the Makefile, so it was named on the command line.

.. code-block:: text

   make unit-rec_regs
   make -f Makefile -f tests/unit/rec_regs_bad_input.mk unit-rec_regs-bad-input

The unit test passed on the current RTL:

.. code-block:: text

   rec_regs: 63 cases, 173 accesses, 9292 clk_core edges
   rec_regs: 63 cases, 197 checks, 9292 clk_core edges
   BENCH PASS 63 cases, 197 checks

The 197 checks are 173 answers (status and, for reads, all 32 data bits
compared four-state) and 24 checks of the active set around the 12 commits.
No case failed, so the unit lists no miss against the RTL. Each simulation
ran with 2 threads, and the run times are given below.

.. table:: Run times

   ==============================  ===========  ===========================
   Target                          Wall (s)     Simulations
   ==============================  ===========  ===========================
   ``unit-rec_regs``               0.67         1
   ``unit-rec_regs-bad-input``     1.81         12, one after the other
   ==============================  ===========  ===========================

4. Broken copies
================

``unit-rec_regs-bad-input`` generates the cases once, runs the unit on an
unchanged copy of ``rtl/rec_regs.sv``, which must pass, and then on one
copy for each patch under ``tests/unit/rec_regs_bad_input/``. A copy is
caught when the simulation exits non-zero and the testbench reports misses.
The target passes only when every copy is caught. The patches and the case
groups that caught them are listed below.

.. table:: Broken copies

   ==============================  ===========================================  ======  ================================
   Patch                           Fault                                        Misses  Failed cases by group
   ==============================  ===========================================  ======  ================================
   ``clear_wins``                  A clearing write wins over a fall in the     8       commit 1, exact 4, pending 1,
                                   same cycle                                           two_lanes 2
   ``clear_both_lanes``            A clearing write to either lane clears both  3       pending 1, two_lanes 2
   ``clear_without_request``       The clear is decoded without the request,    15      commit 1, exact 8, pending 1,
                                   so the held access fields keep clearing              ring_reset 1, two_lanes 4
                                   the flag until the next access
   ``commit_holds_lost``           ``LOST`` holds at a commit edge, dropping a  6       commit 5, ring_reset 1
                                   fall recorded there
   ``pending_lock_busy``           ``LOCK`` writes answered busy and not        15      commit 2, pending 3
                                   performed while a switch is pending
   ``previous_held_in_reset``      The previous lock status holds through the   11      exact 1, reset 6
                                   core reset instead of clearing
   ``read_without_pending_fall``   Bit 1 reads the flag alone, one cycle late   6       commit 1, exact 4, two_lanes 1
   ``recorded_late``               The fall is recorded and read one edge late  11      commit 1, exact 6, pending 1,
                                                                                        two_lanes 3
   ``reset_keeps_lost``            ``LOST`` has no core reset                   18      commit 1, exact 2, reset 6
   ``rise_sets_lost``              Every change of lock sets ``LOST``           8       commit 1, exact 4, reset 2
   ``run_cycles_only``             The previous lock status loads only in run   16      exact 9, pending 2, two_lanes 3
                                   cycles
   ==============================  ===========================================  ======  ================================

All 11 copies were caught and the unchanged copy passed (``11 passed, 0
failed``). The first miss of some copies shows how they failed:

.. code-block:: text

   PASS clear_wins: BENCH FAIL: 8 misses in 8 of 63 cases; commit 1, exact 4, pending 1, two_lanes 2
       case commit_clear_meets_fall, edge 139: read 110 at E = 139 answered 0 with 00000000, expected 0 with 00000002
   PASS clear_both_lanes: BENCH FAIL: 3 misses in 3 of 63 cases; pending 1, two_lanes 2
       case two_lanes_clear_lane0_plus_2, edge 128: read 210 at E = 128 answered 0 with 00000000, expected 0 with 00000002
   PASS commit_holds_lost: BENCH FAIL: 6 misses in 6 of 63 cases; commit 5, ring_reset 1
       case commit_falls, edge 140: read 110 at E = 140 answered 0 with 00000000, expected 0 with 00000002
   PASS pending_lock_busy: BENCH FAIL: 15 misses in 5 of 63 cases; commit 2, pending 3
       case commit_clear_meets_fall, edge 127: write 110 at E = 127 answered 1 with 00000000, expected 0 with 00000000
   PASS previous_held_in_reset: BENCH FAIL: 11 misses in 7 of 63 cases; exact 1, reset 6
       case reset_value, edge 82: read 110 at E = 82 answered 0 with 0000000X, expected 0 with 00000000
   PASS read_without_pending_fall: BENCH FAIL: 6 misses in 6 of 63 cases; commit 1, exact 4, two_lanes 1
       case commit_read_fall_before, edge 126: read 110 at E = 126 answered 0 with 00000000, expected 0 with 00000002

Each group was shown to matter by at least one copy, as the table below
gives.

.. table:: Groups and the copies they caught

   ==============  ===============================================================================
   Group           Copies caught
   ==============  ===============================================================================
   ``reset``       ``reset_keeps_lost``, ``previous_held_in_reset`` (also in
                   ``reset_fall_at_reset_edge``, a fall in the cycle of the core reset),
                   ``rise_sets_lost``
   ``commit``      ``commit_holds_lost`` in five of seven cases, ``clear_wins``,
                   ``clear_without_request``, ``pending_lock_busy``, and four others
   ``ring_reset``  ``clear_without_request`` in ``ring_reset_falls``, ``commit_holds_lost`` in
                   ``ring_reset_commit``
   ``two_lanes``   ``clear_both_lanes`` in the two cases that clear one lane at ``D + 2``,
                   ``clear_wins``, ``clear_without_request``, ``recorded_late``,
                   ``read_without_pending_fall``, ``run_cycles_only``
   ``pending``     ``pending_lock_busy`` in all three cases, ``clear_both_lanes`` in
                   ``pending_idle``, ``run_cycles_only`` in ``pending_idle`` and
                   ``pending_gaps``, and three others
   ``exact``       ``read_without_pending_fall`` and ``recorded_late`` at ``D + 1``,
                   ``recorded_late`` with the clear at ``D + 2``, ``clear_wins`` at ``D + 1``,
                   and five others
   ==============  ===============================================================================

No copy is caught by the ``ring_reset`` group alone. Both copies that it
catches fail other groups too.

5. Checks on bad inputs
=======================

The target and the testbench were also run on inputs that must make them
fail, and each failed with a non-zero exit status. The runs are listed
below.

.. table:: Bad inputs of the checks

   ===========================================================  ============================================================
   Input                                                        Outcome
   ===========================================================  ============================================================
   Target with a patch that changes a comment only              ``FAIL comment_only: exit status 0, BENCH PASS``
   Target with a patch that leaves a syntax error               ``FAIL syntax_error``, compile error, not counted as caught
   Target with a patch that does not apply                      ``FAIL stale: the patch does not apply``
   Target with one expected read changed in the case file       ``FAIL unchanged``, stopped before the broken copies
   Testbench without ``+cases``                                 ``BENCH FAIL: no +cases folder``
   Testbench on an empty folder                                 ``BENCH FAIL: cannot open .../cases.txt``
   Case file cut after 300 lines, or holding only its total     ``BENCH FAIL: .../cases.txt is incomplete``
   Case line with an unknown word or a missing field            ``BENCH FAIL: unparsed case line``
   One expected read changed                                    ``BENCH FAIL: 1 misses in 1 of 63 cases``
   Generator with the clear ruled ahead of the fall             ``the LOST rules give [1, 2, 2, 2, 2, 0, 0]``, exit 1
   Generator case with lock changing inside a core reset        ``lock changes while the lane is in reset``, exit 1
   Generator case with an access inside a ring reset            ``access during the ring reset``, exit 1
   Generator case with a commit and no switch                   ``commit at 92 with no switch ready``, exit 1
   ===========================================================  ============================================================

The four runs of the target used patches and a case file outside the
project, given through ``REGS_BAD_PATCHES`` and ``PYTHON`` on the command
line.

6. Not covered
==============

* The crossing is not in the unit, so edges 1 to 3 of section 4.4 and the
  answers that the ring gets (``failed`` after a core reset, none after an
  abandoned access) are not checked here. The ``ring_reset`` cases show the
  block only the quiet bus that a ring reset leaves.
* A lane's lock is held low in every reset cycle after the first, as the
  lanes' shared reset copy gives. A lock high at the reset's release edge is
  outside what the specification describes and was not run.
* A fault in which a fall wins over the core reset would be cleared again
  by the following reset cycles and cannot be seen at the ports with a
  reset of 78 cycles. No copy was made for it.
* ``LOCK`` writes while a switch is pending ran with the ADC idle, running
  and with gaps. The specification answers them done in every case (Koel-REC
  Interface, sections 2.1 and 4.2) and puts no condition on the ADC there.
* Memory and history accesses, refused switches and a second commit held
  back by the commit spacing are not run. ``scan_en`` is held at 0.
* The unit was run on the RTL only, in the simulator. No gate-level run was
  made.
