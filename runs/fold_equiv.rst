.. ----------------------------------------------------------------------------
.. fold_equiv.rst    Loss-of-lock flag folded into the RTL
.. ----------------------------------------------------------------------------

===========================================
Loss-of-Lock Flag Folded into the RTL
===========================================

1. Change
=========

Release 1.2 added bit 1 of each lane's ``LOCK`` register, ``LOST``, as a
patch that the build applied to a copy of the RTL, the reference model, the
case generator and the four-state reset check. From release 1.3 the change
is ordinary source in ``rtl/rec_regs.sv``, ``model/regs.py``,
``model/koel_rec_model.py``, ``tests/gen_cases.py`` and
``tests/reset_xcheck/reset_xcheck_tb.sv``, applied with the patch of commit
``f313c57`` and unchanged since. The generator, run afresh, wrote cases
equal byte for byte to the locked bench's (``acquire``, ``registers``,
``reset_traffic`` and ``ring_traffic`` changed against release 1.1's).

2. Proof
========

``make fold-equiv`` extracts commit ``f313c57``, applies its patch, compares
the patched RTL with ``rtl/`` as text, and proves the synthesized netlist of
``rtl/`` equal to the patched RTL with the equivalence checker, with
``scan_en`` held low and ``scan_out`` left out as in ``make equiv``. The
netlist was synthesized at the 1.50 GHz constraints. The result is given
below.

.. table:: Folding proof

   ==============================  ==============================================
   Item                            Result
   ==============================  ==============================================
   RTL text against the patched    equal, all 24 files (``diff -r``)
   Equivalence verdict             EQUIVALENT, exit 0, 39 s on 4 threads
   Compare points                  1,056 common, 0 one-sided, 0 open
   Registers (golden, netlist)     15,291 and 15,233
   Outputs and macro pins          88 outputs, 842 macro pins
   ==============================  ==============================================

The registers correspond, so the proof is register by register and no
random run stands in for it.

3. Bad input
============

The proof was run once on a broken reference: in the patched copy the
clearing write was given priority over a fall of lock in the same cycle
(``lock_lost <= (lock_fall | lock_lost) & ~lost_clear``), which the
specification forbids. The checker found no relation between the registers
in 13 minutes 43 seconds and ended INCONCLUSIVE with exit status 2, so
``make equiv`` failed. It gave no counterexample trace, so the run shows
that the check does not pass a changed design, not that it names the
changed register.

4. Other checks on the folded RTL
=================================

The sign-off's source checks (``signoff run signoff/koel_rec.toml --only
lock,design,bench,coverage,mutants``) passed on the folded RTL: lock 3 of
3, design 14 of 14, bench 16 of 16, coverage 3 of 3 and mutants 2 of 2,
with fixed latency 19 cycles and throughput 100%. ``make unit`` passed all
nine unit simulations.
