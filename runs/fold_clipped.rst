.. ----------------------------------------------------------------------------
.. fold_clipped.rst    Saturation record folded into the RTL
.. ----------------------------------------------------------------------------

=============================================
Saturation Record Folded into the RTL
=============================================

1. Change
=========

Release 1.4 added ``CLIPPED``, bit 2 of each lane's ``LOCK`` register, and
the ``ID`` revision 0x02 as a patch that the build applied to a copy of the
project. From release 1.5 the change is ordinary source, applied with the
patch of commit ``c150533`` to every file that it touches: ``rec_regs`` and
``koel_rec``, the model, the case generator, the register block's unit test
and its generator, the four-state reset check, the review cases and the
unit test's broken copies. The generator, run afresh, wrote cases equal
byte for byte to the locked testbench's, with ``registers``,
``reset_crossing``, ``reset_traffic``, ``ring_traffic`` and ``saturate``
changed against release 1.3's.

The saturation record runs read the RTL on main and the final netlist of
the flow. Their must-fail run takes a broken copy of the register block
made by ``tests/clipped/without_clipped.patch``, which removes ``CLIPPED``
and the ``ID`` revision from the folded RTL.

2. Proof
========

``make fold-equiv`` extracts commit ``c150533``, applies its patch, compares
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
   Equivalence verdict             EQUIVALENT, exit 0, on 2 threads
   Macros compared at their pins   10
   ==============================  ==============================================

3. Bad input
============

``make fold-equiv-bad-input`` runs the same proof against a broken
reference: the patched copy with ``tests/fold/clear_wins.patch``, which
gives a clearing write priority over a saturation in the same cycle
(``lock_clipped <= (clip_set | lock_clipped) & ~clipped_clear``), which the
specification forbids. The checker ended INCONCLUSIVE with exit status 2
("no relation between the registers was found"), so ``make equiv`` failed
and the target passed, in 924 s on 2 threads. It gave no counterexample
trace, so the run shows that the proof does not pass a changed design, not
that it names the changed register.

4. Other checks on the folded RTL
=================================

The results below were taken in the working tree at commit ``ca73c29``.

.. table:: Checks of the folded RTL

   ===================================  =================================================
   Check                                Result
   ===================================  =================================================
   ``make unit``                        9 of 9 unit simulations pass
   ``make unit-rec_regs-bad-input``     unchanged copy passes (99 cases, 297 checks),
                                        14 of 14 broken copies caught
   ``make reset-xcheck``                BENCH PASS
   ``make review-cases``                4 of 4 pass
   ``make clipped-rtl``                 7 of 7 runs pass
   ``make clipped-bad-input``           7 of 7 runs fail on the copy without ``CLIPPED``
   ===================================  =================================================

The sign-off's source checks and the runs on the final netlist are in the
Release 1.5 Build Record.
