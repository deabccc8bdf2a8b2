.. ----------------------------------------------------------------------------
.. hold_checker_bad_input.rst    Held-word assertions on a faulty crossing
.. ----------------------------------------------------------------------------

======================================
Held-Word Assertions on a Bad Input
======================================

1. Checker
==========

The crossing of ``rec_handshake`` passes each access and its answer through
hold registers that have no hold check and one ``clk_core`` period of delay
to the register that takes them. ``tb/koel_rec_hold_checker.sv`` is bound
into ``rec_handshake`` and asserts that no held word changes while a
transfer that reads it is in flight. It is listed with the design's files
in ``design.json``, so it runs in every bench run on the RTL. It cannot
stand in ``bench.files``, because the sign-off's design check refuses a
testbench that reaches inside the design, and a bind does. Listed there,
the design check failed on it with 13 of 14 items passed::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/koel_rec_hold_checker.sv:115 bind rec_handshake

Synthesis and the project's own benches read the files under ``rtl/``
alone, so the netlist is unchanged.

A transfer is in flight from the edge that raises its request or
acknowledge until that line and both stages of the other clock's
synchronizer are low again. The checker reads the second stage from the
synchronizer's output and keeps its own copy of the first stage, a
register that samples the same line on the same clock edge (section 4). The edge that raises the line may load the
word. A reset ends no transfer, because the other side can still take the
word until its synchronizer has seen the line fall. Each direction is
checked from the first edge at which its sending side is in reset, since
neither the words nor the synchronizers have a reset.

The assertions are listed below.

.. table:: Assertions

   ===========================  ======================  ==========  =========================================
   Assertion                    Word                    Clock       In flight while any is high
   ===========================  ======================  ==========  =========================================
   ``hold_write_stable``        ``hold_write``          clk_ring    ``request``, ``u_request_sync``
   ``hold_address_stable``      ``hold_address``        clk_ring    ``request``, ``u_request_sync``
   ``hold_write_data_stable``   ``hold_write_data``     clk_ring    ``request``, ``u_request_sync``
   ``core_hold_status_stable``  ``core_hold_status``    clk_core    ``acknowledge``, ``u_acknowledge_sync``
   ``core_hold_data_stable``    ``core_hold_data``      clk_core    ``acknowledge``, ``u_acknowledge_sync``
   ===========================  ======================  ==========  =========================================

2. Bad Inputs
=============

``make hold-checker-bad-input`` copies ``rtl/`` into its build folder,
applies one patch from ``tests/hold_checker/`` and runs the ``registers``
case at 0.714 ns in the simulator. The target passes only when the named
assertion reports an error. With an empty patch it runs the unchanged RTL
and must fail. The patches are listed below.

.. table:: Patches

   ==================================  ============================================================
   Patch                               Fault
   ==================================  ============================================================
   ``reload_held_address.patch``       ``hold_address`` reloads from the ring on every cycle in
                                       ``RING_REQUEST``
   ``reload_held_write_data.patch``    ``hold_write_data`` reloads from the ring on every cycle in
                                       ``RING_REQUEST``
   ==================================  ============================================================

Each run was given a build folder of its own. The commands were:

.. code-block:: text

   make hold-checker-bad-input HOLD_CHECKER_PATCH=tests/hold_checker/reload_held_address.patch \
        HOLD_CHECKER_ASSERTION=hold_address_stable
   make hold-checker-bad-input HOLD_CHECKER_PATCH=tests/hold_checker/reload_held_write_data.patch \
        HOLD_CHECKER_ASSERTION=hold_write_data_stable
   make hold-checker-bad-input HOLD_CHECKER_PATCH=

3. Result
=========

Both patched runs failed on their assertion. The first access starts at
the ``clk_ring`` edge at 405.29 ns, the word is reloaded at the next edge,
and the assertion reports it one edge later (425.29 ns):

.. code-block:: text

   ERROR: tb/koel_rec_hold_checker.sv:99: hold_address_stable: hold_address loaded with 580 while a request was in flight
   ERROR: tb/koel_rec_hold_checker.sv:99: hold_address_stable: hold_address loaded with 040 while a request was in flight
   BENCH FAIL
   exit status 1
   PASS the run failed on hold_address_stable

.. code-block:: text

   ERROR: tb/koel_rec_hold_checker.sv:103: hold_write_data_stable: hold_write_data loaded with 87d00000 while a request was in flight
   ERROR: tb/koel_rec_hold_checker.sv:103: hold_write_data_stable: hold_write_data loaded with 05f00000 while a request was in flight
   BENCH PASS
   exit status 1
   PASS the run failed on hold_write_data_stable

The testbench's own comparisons did not see the write data fault. The core
takes the word within three ``clk_core`` cycles of the request, well before
the first reload, so every write still lands with the right data and only
the assertion fails the run. The address fault also changes the address of
each answer (``ring_held_address``), so the ring master matched no answer to
its request, and the run ended on the watchdog at line 124 of the case file.

The unchanged RTL ran the case to its end without an assertion error, and
the target failed as it must:

.. code-block:: text

   BENCH PASS
   exit status 0
   FAIL hold_address_stable did not fire, so the check caught nothing

The address patch was also run in the simulator of the sign-off's bench
check, which stops at the first error. This run was made with the
checker's first version (section 4), whose assertion stood at line 87:

.. code-block:: text

   [425000] %Error: koel_rec_hold_checker.sv:87: Assertion failed in koel_rec_tb.dut.u_handshake.u_hold_checker.hold_address_stable: hold_address_stable: hold_address loaded with c03 while a request was in flight
   %Error: tb/koel_rec_hold_checker.sv:87: Verilog $stop

The write data patch stopped in the same way at 425 ns on line 91. The
values differ from those above because the two simulators draw different
random frame contents.

The results are summarized in the following table.

.. table:: Runs of the registers case

   ============================  ======================  ====================  ===========  ============
   RTL                           Assertion errors        Testbench verdict     Exit status  Target
   ============================  ======================  ====================  ===========  ============
   Unchanged                     0                       BENCH PASS            0            FAIL
   Address reload                363                     BENCH FAIL, watchdog  1            PASS
   Write data reload             847                     BENCH PASS            1            PASS
   ============================  ======================  ====================  ===========  ============

4. Unchanged RTL
================

On the unchanged RTL, with the checker among the design's files, the
sign-off's source checks passed, all 12 bench runs ending in BENCH PASS
(``signoff run signoff/koel_rec.toml --only lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 288 s

The same 12 runs in the simulator gave no assertion error either. Coverage
stayed at 99.7% of lines and 99.8% of branches, and the mutant counts are
those of release 1.0, 28 of 30 and 17 of 20 in control logic.

5. Unchecked
============

The gate-level runs do not check the held words. The netlists are flat and
contain no ``rec_handshake``, so the bind has no target and the checker
does not run there. A bind without a target built without an error in a
small trial with the simulator of the sign-off's bench check, but the
gate-level runs themselves were not repeated with the checker.

No patch of the project breaks a core side word. A copy of the RTL whose
core hold registers were cleared by the core reset, run on the
``reset_sweep`` and ``reset_crossing`` cases, failed ``core_hold_data_stable``
70 and 45 times. ``core_hold_status_stable`` did not fire there, because the
status reset value is done, which equals the held status in most accesses.
``hold_write_stable`` has no bad input.

A reload with an equal value is not seen. Both patches fail only because
the ring carries other frames while a request waits, which the
``registers`` case does.

4. Copies of the first stages
=============================

The checker's first version read the first stage of each synchronizer
through the bind (``u_request_sync.stage1``). The sign-off's ``rtl`` check
reads the design's files with the hierarchy kept, and its reader refused
both references, so the check failed in the whole sign-off of the release
1.1 build (commit ``be0d9c7``)::

   tb/koel_rec_hold_checker.sv:121:24: error: hierarchical reference across preserved module boundary
   tb/koel_rec_hold_checker.sv:127:24: error: hierarchical reference across preserved module boundary

The checker now keeps its own copy of each first stage: a register on the
synchronizer's clock that samples the same request or acknowledge line, as
the synchronizer's first stage does, with no reset, as it has none. In a
simulation of the RTL the copy and the stage hold the same value at every
edge. The three runs of section 2 were made again with the new checker,
each with a build folder of its own, and gave the same results: 363
``hold_address_stable`` errors with the address patch (now at line 99), 847
``hold_write_data_stable`` errors with the write data patch (line 103), and
none on the unchanged RTL, where the target failed as it must.

