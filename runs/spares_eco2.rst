.. ----------------------------------------------------------------------------
.. spares_eco2.rst    Spare cell check of the release 1.4 ECO
.. ----------------------------------------------------------------------------

==============================
Spare Cell Check of the ECO
==============================

1. Check
========

Release 1.4 adds ``CLIPPED`` to each lane's ``LOCK`` register in metal
alone, with 19 of release 1.3's 144 spare cells (17 gates and 2
flip-flops). The ECO's connection stage lists the cells that it connects in
a table, one row each, with the group, cell, master, function and the
pin and net pairs of the change. A flip-flop's row gives D and QN only.

``make eco2-check-spares`` runs the spare cell check on the ECO's final DEF
with that table (``ECO2_SPARES_DEF`` and ``ECO2_SPARES_USED``, by default
``build/eco2/flow/final/koel_rec.def`` and
``build/eco2/flow/reports/eco2_spares.tsv``). Release 1.3's final DEF is
read as well, for the clock nets of the used flip-flops. Cells in the table
are judged against their rows, and every other spare cell as in release
1.3. The items that differ from release 1.3's check are listed in the
following table.

.. table:: Items of the ECO check

   =======  ======================================================================
   Item     Holds when
   =======  ======================================================================
   read     the table has its header, five tab-separated fields a row, pin=net
            pairs, no cell twice and a line end after its last row, and the DEF
            before the change is read to its end
   inputs   every gate input and flip-flop D outside the table is on its
            group's tie net
   outputs  every gate output outside the table has no net, or a net with no
            other pin
   used     each row's cell is a gate or flip-flop of the row's group and master,
            and each pin that the row names is on the row's net. A gate row names
            every pin. No input is open or on the tie net, each input net has one
            driver, and the output is the one driver of its net and has a load,
            which for QN must be more than the scan chain
   listed   no spare cell outside the table has an input off its tie net, a gate
            output with a load, or a QN that reaches more than scan inputs, scan
            outputs and repeaters of the chain
   clock    each used flip-flop's CLK is on the net that it had before the change
   =======  ======================================================================

The other items are unchanged. A used cell still counts as present in its
group, and the leaf, domain, enable and chain items judge all 18
flip-flops, the two used ones among them. The check also prints the used
cells with the layout's nets on their pins and their reach, the distance
from the cell to the farthest driver of its inputs or load of its output.
Without the table the check runs exactly as in release 1.3.

2. Runs
=======

The ECO's final DEF had not been written yet. The check was run on a copy
of the connection stage's output, the edited DEF (md5
f39c86da2ae8aa05efa40280017901ca, connections made, new wiring not yet
added) and its table of used cells. Both were byte for byte the same as
``build/eco2/flow/eco2_edit.def`` and
``build/eco2/flow/reports/eco2_spares.tsv`` of the ECO run in progress. The
check reads connections, not wires, so the missing wiring does not affect
it. The commands were run from the project's root, with ``EDIT`` and
``TABLE`` standing for the two copies:

.. code-block:: text

   make -o build/flow/final/koel_rec.def eco2-check-spares ECO2_SPARES_DEF=EDIT ECO2_SPARES_USED=TABLE
   make -o build/flow/final/koel_rec.def eco2-check-spares-bad-input ECO2_SPARES_DEF=EDIT ECO2_SPARES_USED=TABLE
   make -o build/flow/final/koel_rec.def check-spares
   make -o build/flow/final/koel_rec.def check-spares-bad-input

The ``-o`` option makes make take release 1.3's final DEF (md5
1bbef769e48c0b71072175b803e4a8cf) as it stands. The times of the runs are
listed below.

.. table:: Run times

   ===============================  ======
   Target                           Time
   ===============================  ======
   ``eco2-check-spares``            4.9 s
   ``eco2-check-spares-bad-input``  45.8 s
   ``check-spares``                 5.0 s
   ``check-spares-bad-input``       43.3 s
   ===============================  ======

3. Result
=========

All 16 items passed on the edited DEF. The check without the table, as
release 1.3 runs it, fails the same DEF on the 19 used cells. Both runs are
compared below.

.. table:: Edited DEF with and without the table

   =========  =============  ===============================  ============
   Check      Items passed   Failed                           Problems
   =========  =============  ===============================  ============
   Release    11 of 13       inputs, outputs                  43 and 17
   ECO        16 of 16       none
   =========  =============  ===============================  ============

The used cells and the new items, as the check printed them:

.. code-block:: text

   Group      Kind   Master               Function              Reach  Nets
   regs       ff0    SDFHx1_ASAP7_75t_L   flag of lane 0          8.3  D=eco2_clipped_d0 QN=scan_spare_regs_ff0_qn
   regs       nor2   NOR2x1_ASAP7_75t_L   set of lane 0          23.2  A=_0745_ B=u_lane0/_0611_ Y=eco2_set0
   regs       and2   AND2x2_ASAP7_75t_L   lock select, lane 0    30.8  A=u_regs/_0499_ B=u_regs/_1682_ Y=eco2_lock_select0
   regs       aoi21  AOI21x1_ASAP7_75t_L  hold of lane 0         29.7  A1=eco2_clear_write A2=eco2_lock_select0 B=scan_spare_regs_ff0_qn Y=eco2_hold0
   regs       oa21   OA21x2_ASAP7_75t_L   next flag, lane 0       7.5  A1=eco2_set0 A2=eco2_hold0 B=net309 Y=eco2_clipped_d0
   regs       inv0   INVx1_ASAP7_75t_L    read of lane 0         29.7  A=scan_spare_regs_ff0_qn Y=eco2_clipped0
   loop1      ff0    SDFHx1_ASAP7_75t_L   flag of lane 1          2.2  D=eco2_clipped_d1 QN=scan_spare_loop1_ff0_qn
   loop1      nor2   NOR2x1_ASAP7_75t_L   set of lane 1          45.8  A=_0745_ B=u_lane1/_0611_ Y=eco2_set1
   loop1      and2   AND2x2_ASAP7_75t_L   lock select, lane 1    25.6  A=u_regs/_0495_ B=u_regs/_1682_ Y=eco2_lock_select1
   loop1      aoi21  AOI21x1_ASAP7_75t_L  hold of lane 1         22.2  A1=eco2_clear_write A2=eco2_lock_select1 B=scan_spare_loop1_ff0_qn Y=eco2_hold1
   loop1      oa21   OA21x2_ASAP7_75t_L   next flag, lane 1      14.3  A1=eco2_set1 A2=eco2_hold1 B=net312 Y=eco2_clipped_d1
   loop1      inv0   INVx1_ASAP7_75t_L    read of lane 1         23.0  A=scan_spare_loop1_ff0_qn Y=eco2_clipped1
   loop0      aoi21  AOI21x1_ASAP7_75t_L  request and write      17.1  A1=net6955 A2=net6955 B=net5598 Y=eco2_request_write
   loop0      oa21   OA21x2_ASAP7_75t_L   clearing write         35.0  A1=eco2_request_write A2=eco2_request_write B=_1213_ Y=eco2_clear_write
   loop0      nor2   NOR2x1_ASAP7_75t_L   read strobe            13.2  A=net6955 B=net472 Y=eco2_read_strobe
   loop0      mux2   AO22x1_ASAP7_75t_L   CLIPPED of a read      30.8  A1=eco2_lock_select0 A2=eco2_clipped0 B1=eco2_lock_select1 B2=eco2_clipped1 Y=eco2_read_clipped
   loop0      ao21   AO21x1_ASAP7_75t_L   read data bit 2         1.7  A1=eco2_read_clipped A2=eco2_read_strobe B=u_regs/_1766_ Y=eco2_read_data_d2
   loop0      or2    OR2x2_ASAP7_75t_L    ID revision bit 1       8.5  A=u_regs/_1733_ B=u_regs/_1067_ Y=eco2_read_data_d1
   loop0      and2   AND2x2_ASAP7_75t_L   ID revision bit 0      15.8  A=u_regs/_1706_ B=u_regs/_1066_ Y=eco2_read_data_d0

   PASS used: each of the 19 cells of the table (17 gates, 2 flip-flops) in its group, of its master, on the table's nets, with no input open or tied and its output driving logic
   PASS listed: every spare cell connected beyond its tie net and scan chain listed in the table
   PASS clock: each used flip-flop's CLK on its net before the change (2 flip-flops)
   PASS chain: each flip-flop's SI fed by a chain and its QN driving one
   spare check: 16 passed, 0 failed

Each flag keeps its flip-flop's QN on the scan link and taps it for the
hold and read gates, so QN of ``spare_regs_ff0`` now drives a hold buffer
of the chain and two gates. The lane 1 flag stands in the loop1 group and
the read path in the loop0 group, up to 45.8 um from the cells that they
connect with (lane 1's ``fir_clip`` register and ``run_control``).

Release 1.3's check passed 13 of 13 items on its final DEF, and its bad-input
target 8 of 8 damages, each on its item as in the Spare Cell Groups Check,
section 4. On both the release 1.3 DEF and the edited DEF, the check without
the table printed the same lines as before the change.

4. Bad Inputs
=============

``make eco2-check-spares-bad-input`` writes a damaged copy of the DEF or
the table (``tests/spares/damage_spares.py --used``) and passes only if the
check exits with status 1 and fails the expected item. Damaged DEF copies
are deleted after their runs. The runs on the edited DEF are listed below.

.. table:: Bad-input runs of the ECO check

   =====================  ======================================================  ========  ======================
   Damage                 Change                                                  Expected  Items failed
   =====================  ======================================================  ========  ======================
   used-row-removed       the row of ``spare_regs_mux2`` taken out of the table  listed    inputs, outputs, listed
   used-wrong-master      the row of ``spare_regs_and2`` gives AND2x4             used      used
   used-wrong-group       the row of ``spare_loop1_nor2`` gives group regs        used      used
   used-table-cut         the table cut short inside its last row                 read      read
   used-input-tied        ``spare_regs_nor2`` B moved back onto its tie net       used      used
   used-output-open       ``spare_loop0_ao21`` Y taken off its net                used      used
   unlisted-output-used   ``spare_regs_xor2``, not in the table, with Y added to  listed    outputs, listed
                          a net of ``u_regs``
   used-flop-si-open      ``spare_loop1_ff0`` SI taken off its scan link          chain     chain
   used-flop-clock-moved  ``spare_regs_ff0`` CLK moved onto a ``clk_core`` leaf   clock     clock
                          of the register block, 2.4 um away
   =====================  ======================================================  ========  ======================

Every run exited with status 1 on its expected item, and the target passed.
Some of the problems reported:

.. code-block:: text

   spare_regs_and2 is AND2x2_ASAP7_75t_L, the table gives AND2x4_ASAP7_75t_L
   spare_regs_nor2 B on spare_regs_tied, the table gives u_lane0\/_0611_
   spare_regs_nor2 B left on the tie net spare_regs_tied
   spare_loop0_ao21 Y is open
   spare_regs_xor2 Y drives u_regs\/_0001_
   spare_loop1_ff0 SI is open
   spare_regs_ff0 CLK on clknet_leaf_1_u_regs__0461_, before the change on clknet_leaf_19_clock_tap_west_south_net
   build/spares_eco2/bad_input/used-table-cut.tsv: the last line has no line end, the file is cut short

The leaf chosen for the moved clock is on the same domain and within the
leaf bound, so only the clock item can see the move. The check was also
run once on release 1.3's final DEF with the ECO's table, the case of a
stale layout, and failed the used item on every row.

5. Not Checked
==============

The ECO's final DEF did not exist at the time of these runs, so the check
has not been run on it. A net renamed by the final stage, or a buffer added
on a new net, would fail the used or clock item until the table is written
again. The check does not judge whether the connections make the logic of
the interface's saturation record, which is left to the equivalence proof,
nor the timing, wiring or length of the new nets, where the reach is
printed only. A tap on an unused flip-flop's QN behind a repeater that is
not a spare cell would not be seen. The clock item compares net names
only, not the leaf buffer behind them.
