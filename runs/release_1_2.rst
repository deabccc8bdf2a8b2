.. ----------------------------------------------------------------------------
.. release_1_2.rst    Release 1.2 build, ECO and sign-off
.. ----------------------------------------------------------------------------

========================
Release 1.2 Build Record
========================

1. Build
========

Release 1.2 adds the sticky ``LOST`` bit to each lane's ``LOCK`` register
(Koel-REC Interface, section 2.1) as a functional ECO on release 1.1's
routed database. Release 1.1's RTL and scripts are unchanged, and make
rebuilds its database from them. The RTL, model, case generator and reset
check changes stand in ``eco/eco1_lost.patch``, which make applies to a copy
of the project in ``build/eco1/src``, and the ECO is the stage
``flow/eco1_lost.tcl`` on release 1.1's final database (Koel-REC
Specification, section 11.7).

Release 1.2 is built from commit ``f313c57``, cloned afresh beside
the locked limits, with an empty build folder. ``make signoff`` ran release
1.1's flow from synthesis to the GDS and views, the patched copy and its
synthesis, the ECO, its final stage, GDS, views and pictures, then the
whole sign-off of both configurations and every own check on both.
``signoff run signoff/koel_rec_eco1.toml --release`` then judged the ECO's
build with the release bars. The thread counts and times are given below.

.. table:: Release runs

   ====================================  =====================================  ==========
   Step                                  Threads                                Time (s)
   ====================================  =====================================  ==========
   ``make signoff``                      placement 8, clock tree to final 6,    4,792
                                         ECO and its final stage 6, hand-off
                                         views 4, sign-off ``-j 6``
   ``signoff run --release``, the ECO    ``-j 6``                               2,053
   ====================================  =====================================  ==========

The release build is run 19. Its ECO's final DEF is byte for byte that of
run 18, and its working tree stayed clean. The runs before it are listed
below; each
whole sign-off of the ECO's configuration ran with ``-j 6``.

.. table:: Runs of release 1.2

   ===  ===========================  =====================================================
   Run  Build                        Outcome
   ===  ===========================  =====================================================
   15   Trial D, working tree        ECO's sign-off with ``--record``: SIGNOFF PASS, 30
                                     checks, 1,569 s; hold at FF +0.893 ps
   16   Commit ``334d2ed``, clean    ``make signoff`` in 5,423 s: SIGNOFF PASS for release
        checkout                     1.1's configuration (30 checks); SIGNOFF FAIL for the
                                     ECO's, whose ``size``, ``equiv`` and ``gatesim``
                                     found no synthesized netlist and whose ``record``
                                     missed its cell count; 15 own checks passed and
                                     the ECO's release targets check failed
   17   Trial H, working tree        ECO's sign-off with ``--record``: SIGNOFF PASS, 30
                                     checks, 2,331 s; hold at FF +0.949 ps
   18   Trial I, working tree        ECO's sign-off with ``--record``: SIGNOFF PASS, 30
                                     checks; hold at FF +0.957 ps. Its figures are
                                     those committed for the ``record`` check
   19   Commit ``f313c57``,          ``make signoff``: SIGNOFF PASS for both
        clean checkout               configurations and 15 of 15 own checks; the
                                     release run: SIGNOFF PASS (section 2)
   ===  ===========================  =====================================================

A first clean build, of commit ``102cf81``, stopped after release 1.1's
flow: the ECO's GDS rule called make in the patched copy before anything
had made the copy. Commit ``da34ce1`` makes those rules wait for the copy.
Run 16 then showed two more gaps that the working tree had hidden: ``make
signoff`` did not build the patched RTL's synthesis, which the ECO's
configuration names as ``files.synth``, and the ECO's release targets check
read a table of hold buffers that only release 1.1's flow folder holds.
Commits ``3281cce`` and ``5c4d443`` mend both, and CI now runs the ECO's
release targets check too. Run 16's sign-off path reports also gave the
cause of trial D's loss of hold at FF (section 7). The ECO stage itself
takes under 20 s and its final stage 10 s at 6 threads.

2. Verdicts
===========

The closing lines of the runs were as follows::

   make signoff:
   SIGNOFF PASS koel_rec: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS koel_rec-eco1: 31 passed; not applicable: antenna, levels, faults
   17 passed, 0 failed

   signoff run signoff/koel_rec_eco1.toml --release:
   SIGNOFF PASS koel_rec-eco1: 31 passed; not applicable: antenna, levels, faults

The own checks of release 1.1's configuration were the four-state reset
check, the review case checks, the floorplan and scan check, the views
check, the release targets check, the held-word assertions on a bad input,
the equivalence proof of the routed netlist and the scan shift simulation.
Those of the ECO's configuration ran in the patched copy on the ECO's
database: the four-state reset check with the ``LOST`` flags, the review
case checks, the views check, the release targets check, the held-word
assertions on a bad input, the equivalence proof of the ECO netlist against
the patched RTL and the scan shift simulation through all 17 chains. The
floorplan and scan check reads the placed database, which the ECO does not
change, so it runs for release 1.1's configuration only.

3. The ECO
==========

The ECO adds 39 cells, takes 172 fill cells out from under them and adds 26
fill cells in the sites that they leave, and moves no existing cell. It
takes out one cell of release 1.1, the hold buffer ``hold9205``, and swaps
10 cells to SLVT in its setup repair. The sign-off's ``frozen`` check gave
the figures below against release 1.1's final DEF, with ports, pins, pin
order, outline and placement kept and ``hold9205`` as the one exception.

.. table:: Frozen check figures, run 18

   ==================  =====  ======  =============================================
   Figure              Value  Goal    Notes
   ==================  =====  ======  =============================================
   ``cells_added``     39     200     34 logic gates, 4 registers, 1 clock buffer
   ``cells_removed``   1              ``hold9205``; fill is not counted
   ``cells_resized``   10             threshold swaps of the setup repair
   ``cells_moved``     0      0
   ``nets_rerouted``   169    500
   ==================  =====  ======  =============================================

``hold9205`` is the hold buffer that release 1.1's repair put on the scan
link from the core reset register ``u_core_reset/rst[4]`` to lane 0's
``load_done`` register. That register's output is also the core reset of
the four new registers' next-state logic, and the four new gate inputs and
their wire slow it: trial D left the link at +22.8 ps of hold at FF with the
buffer and +7.0 ps without it, by the path report of ``make
check-targets``, where release 1.1 needs the buffer (-0.4 ps without it).
The ECO stage connects the buffer's load back to the register's net and
takes the buffer and its net out, and the release targets check then finds
no spare hold buffer. No repair buffer was needed: hold stayed met on the
new paths and the setup repair used threshold swaps alone. The fill
figures are the ECO stage's (``reports/eco1_summary.rpt``); the sign-off
counts fill neither as added nor as removed.

Every new net is routed with a non-default rule of double spacing on M2 to
M7, so that it keeps a free track to each side (section 7, trial H). A
comparison of the two final DEFs' wiring gives the 169 rerouted nets as
39 new nets, 24 existing nets whose pins the ECO changed, the removed
buffer's net, 30 nets of the ten swapped cells, which the router wires
again after a swap, and 75 neighbours that the router moved to make room
for the new nets and their spacing: 38 nets between units, 19 of lane 0's
loop and other lane 0 logic, 8 of the register block, 4 of lane 0's history
store, 2 of the ring handshake, one of lane 0's halfband and three clock
nets, ``clknet_leaf_7_clock_tap_east_north_net`` (the register block's
leaf), ``clknet_leaf_6_u_regs__0457_`` and
``clknet_2_0__f_u_lane0_u_loop_u_pilot1__0423_``.

The new cells are listed below (``reports/eco1_cells.tsv``). Coordinates
are each cell's origin in um.

.. table:: Cells of the ECO

   ==========================================  ===========  =======  =======
   Cell                                        Master       x        y
   ==========================================  ===========  =======  =======
   ``eco1_low_high``                           AND5x1       121.662  89.910
   ``eco1_low_low``                            AND4x1       133.002  90.720
   ``eco1_low_n``                              NAND2x1      121.770  90.180
   ``eco1_offset``                             NOR2x1       132.894  95.580
   ``eco1_block0``, ``eco1_block1``            INVx1        133.218  92.070
                                                            132.894  88.290
   ``eco1_select0``, ``eco1_select1``          NAND3x1      132.894  89.100
                                                            132.894  91.260
   ``eco1_write``                              INVx1        133.434  97.740
   ``eco1_lock_write``                         AO21x1       133.866  94.500
   ``eco1_clear_select0``, ``1``               OR3x1        133.596  102.060
                                                            133.542  102.600
   ``eco1_read_select0``, ``1``                NOR2x1       133.272  95.580
                                                            133.218  96.120
   ``eco1_clock_leaf``                         BUFx2        108.972  76.410
   ``eco1_lock0``, ``eco1_lock1``              INVx1        100.656  77.760
                                                            98.496   50.760
   ``eco1_previous_d0``, ``1``                 AND2x2       94.986   70.200
                                                            95.526   66.960
   ``u_regs/lock_previous[0]``, ``[1]``        SDFHx1       104.598  68.040
                                                            114.264  85.050
   ``eco1_fall0``, ``eco1_fall1``              NOR2x1       99.900   71.550
                                                            102.600  67.230
   ``eco1_clear0``, ``eco1_clear1``            NOR2x1       133.272  102.060
                                                            133.218  102.600
   ``eco1_keep0``, ``eco1_keep1``              NOR2x1       132.948  102.060
                                                            119.286  84.510
   ``eco1_lost_d0``, ``1``                     OA21x2       101.034  74.790
                                                            99.252   71.280
   ``u_regs/lock_lost[0]``, ``[1]``            SDFHx1       109.944  78.840
                                                            107.622  73.710
   ``eco1_lost0``, ``eco1_lost1``              INVx1        121.338  90.180
                                                            111.024  75.060
   ``eco1_read_lost0``, ``1``                  OAI21x1      113.670  82.080
                                                            111.294  77.490
   ``eco1_read_lost``                          AOI21x1      112.266  80.190
   ``eco1_read_d``                             OR2x2        108.648  70.200
   ``eco1_status_d0``, ``1``                   OA21x2       106.218  68.040
                                                            106.488  68.850
   ==========================================  ===========  =======  =======

The cells that the setup repair swapped from LVT to SLVT are two full
adders of lane 0's loop (``_4060_``, ``_4220_``) and eight gates of lane
0's mixer (``_4154_``, ``_4162_``, ``_4462_``, ``_4745_``, ``_5077_``,
``_6127_``, ``_6187_``, ``_6639_``), in ``reports/eco1_resized.tsv``. The
new wires' coupling took up to 1 ps from those paths of lane 0's loop and
mixer that already ran at about +30 ps (section 5), and the repair brings
them back to the worst setup slack on the ECO's entry.

The picture below shows the ECO's area, x = 91.0 to 138.2 um and y = 46.8
to 106.9 um, from ``make eco1-picture``: the new logic in red, the register
block's lock registers in yellow, the clock leaf buffer in cyan, the new
fill in green, other cells grey, fill dark and lane 0's macros brown. The
yellow cells are the 100 registers whose names match ``u_regs*lock_*``:
the four new ones (``lock_lost`` and ``lock_previous`` of each lane) and
the staged and active lock count and threshold registers beside them, so
the new registers cannot be told apart in it. The window is the box of
those cells and the ECO's own, 4 um wider on every side. The removed hold
buffer stood at x = 96.1 um, y = 83.2 um, where fill now stands.

.. image:: release_1_2_area.png
   :width: 350

A metal-only version would have needed spare cells placed in release
1.1's layout before routing: four spare scan flip-flops already in a chain,
with their clock on a leaf and inputs tied, about 34 spare gates of the
kinds above (AND, NAND, NOR, OR, AO21, OA21, OAI21, AOI21 and inverters)
beside the crossing's capture registers and the register block, and a
spare BUFx2 for the clock. Release 1.1 holds no spare cell, so this ECO
changes the base layers, and the sign-off's ``frozen`` check does not keep
``base_layers``.

4. Before and after
===================

Release 1.1's figures are those of its release build (run 14), which run
16 repeated figure for figure, and release 1.2's those of run 18, whose
database the release build (run 19) repeats. Times are in ps.

.. table:: Release 1.1 and release 1.2

   ========================================  ==================  ==================  ===========================
   Figure                                    Release 1.1         Release 1.2         Source
   ========================================  ==================  ==================  ===========================
   Setup at SS                               +30.631             +30.631             sign-off
   Setup at TT, FF                           +84.51, +111.39     +84.39, +111.39     sign-off
   Hold at SS, TT, FF                        +14.941, +6.395,    +14.925, +6.386,    sign-off
                                             +0.945              +0.957
   Shift mode setup at SS                    +575.94             +575.90             sign-off
   Placed cells                              86,725              86,763              sign-off
   Registers                                 15,187              15,191              sign-off
   Cell area (um2)                           13,348.0            13,352.5            sign-off
   SLVT cells                                7,609 (8.8%)        7,619 (8.8%)        final
   Hold buffers, spare ones                  684, 0              683, 0              release targets check
   Mean uncommon clock path, SS (ps)         183.5               184.5               release targets check
   Power at TT, workload (mW)                132.308             132.324             sign-off
   Clock power at TT (mW)                    8.055               8.063               sign-off
   Leakage at TT (mW)                        1.4504              1.4505              sign-off
   clk_core mean arrival, SS, TT, FF         261.27, 198.57,     261.28, 198.57,     sign-off
                                             163.45              163.44
   clk_core spread, SS                       46.3                46.4                final
   clk_core skew                             29.8                29.8                sign-off
   Port skew                                 15.5                15.4                sign-off
   Static drop, VDD                          2.56%               2.56%               sign-off
   Wire length (um)                          385,612             386,539             sign-off
   Wire capacitance (pF)                     56.154              56.300              sign-off
   Stock DRC markers                         36,007              36,067              sign-off
   Mutants, all and control                  28 of 30, 17 of 20  28 of 30, 17 of 20  sign-off
   Lines and branches covered                99.74%, 99.78%      99.74%, 99.78%      sign-off
   ========================================  ==================  ==================  ===========================

The synthesized netlist of the ECO's configuration, the patched RTL's own
synthesis that the ``equiv`` check compares with, has 82,911 cells against
release 1.1's 82,323, because synthesis of the whole patched design lays
the logic out afresh. The routed block keeps release 1.1's netlist with
the ECO's 39 cells and without ``hold9205``.

Hold at FF, the thinnest margin of release 1.1, signs off 0.012 ps better.
Hold at SS and TT sign off 0.016 and 0.009 ps lower, on release 1.1's own
worst hold path there, the scan link from ``core_hold_data[30]`` to
``bus_write_data[17]`` of the ring handshake: the sign-off's path report
gives its capture leaf, ``clknet_leaf_21_clock_tap_east_north_net``,
0.015 fF more than in release 1.1, from the coupling of wires that the
router moved beside it. Setup at TT loses 0.12 ps on its worst path, an
input to a commit register, with 84 ps to spare. These three and the mean
uncommon clock path, whose ten worst setup paths now take in one that lay
just outside them, are the figures worse than release 1.1's beyond the new
logic's own area, power and wire; the target stays open (section 7).
Power rises by 0.016 mW, of which 0.008 mW is clock power of the new leaf
and its registers' clock pins. The static drop's worst point is unchanged.

5. Slack of the paths that the ECO did not touch
================================================

``make eco1-endpoints`` compares the worst setup slack at SS and hold
slack at SS and FF of every endpoint of release 1.1's and release 1.2's
final databases, with the final stage's parasitics. Of 31,263 endpoints
(31,271 after the ECO, eight of them new), 1,165 slacks moved by more than
1 ps. A path counts as touched when its worst path, before or after the
ECO, runs through a new cell, a net whose pins changed, a resized cell, or
a clock branch above a changed net. 819 of the moves are on touched paths.
The 346 others are explained as follows:

* 301 are in lane 0's mixer (162) and NCO (139), whose registers hang on
  the NCO's gated clock net ``u_lane0/u_nco/_0107_``. Two new nets, lane
  1's lock status wire (``eco1_net_lock1``, 7.2 um alongside) and
  ``eco1_net_previous1_n`` (2.1 um), and a neighbour that the router moved,
  ``net85`` (14.4 um, against 11.7 um before), now run on the tracks beside
  it, and its capacitance in the final stage's extraction rose from 14.69
  to 15.88 fF, which delays those registers' clock by about 1 ps.
* 27 are in lane 0's loop and 6 in its history store, 2 in each lane's
  coefficient store, and 8 in the register block, ring node and handshake,
  beside the new wires and the 75 moved neighbours of section 3.
* By kind, 205 are setup at SS, 137 hold at SS and 4 hold at FF; 272 of
  the 346 are losses. The largest move is 3.8 ps, setup at SS of the scan
  link into ``u_regs/g_staged[1].profile_value[1]``, from 528.0 to 524.2
  ps. The smallest slack among the losses is +30.26 ps of setup at SS
  (lane 0's mixer, ``i_sin[44]``, from 31.37 ps) in this analysis; the
  sign-off's worst setup slack is unchanged at +30.631 ps. None of them
  comes near a limit.

6. Tests and proofs
===================

The bench runs of the patched copy extend four of the twelve runs, since
the bench holds twelve at most (Koel-REC Specification, section 9). The
locked bench files are unchanged in the copy. The patched case generator
writes every case again, and eight cases come out identical to the locked
ones. The four that differ are named below.

.. table:: Cases changed in the patched copy

   ==================  ==================================================================
   Case                Why it changes
   ==================  ==================================================================
   ``acquire``         The loop already loses lock and regains it during acquisition, so
                       its ``LOCK`` reads now return 3 where they returned 1. Appended:
                       losses in lane 0 alone and in both lanes, writes that keep or clear
                       ``LOST``, also while a switch is pending
   ``registers``       A write to ``LOCK`` is now answered done. Appended: ``LOCK`` write
                       outcomes, and every read-only write outcome with a switch pending
   ``reset_traffic``   Appended: a ring reset that keeps ``LOST`` and a core reset that
                       clears it, each in mid-traffic with an access in the first cycle
                       after it
   ``ring_traffic``    Appended: twelve reads and writes at the exact edges ``D`` to
                       ``D + 2`` of a lock status fall, alternating lanes
   ==================  ==================================================================

The checks below were run on the patched RTL and the ECO netlist of the
release form, in run 18 and again in the release build; the mutants with
``--seed 2`` and the broken copies ran on the patched RTL, which no trial
of the ECO stage changed.

.. table:: Tests and proofs of release 1.2

   ===========================================  ===================================================
   Check                                        Result
   ===========================================  ===================================================
   Bench on the patched RTL, 12 runs            16 of 16 items passed, 8.2 s of simulation
   Gate-level runs on both netlists             24 of 24 items passed (12 runs on the patched
                                                synthesis and on the ECO netlist)
   Coverage, lines and branches                 99.74% and 99.78%
   Mutants, all and control                     28 of 30 and 17 of 20; with ``--seed 2``, 26 of 30
                                                and 19 of 20, the one mutant in the new logic
                                                caught by ``acquire``
   ``equiv`` against the patched synthesis      6 of 6 items passed
   ``rtl`` against the patched RTL              7 of 7 items passed
   Equivalence proof of the ECO netlist         equivalent, ``make eco1-equiv``
   Scan shift through every chain               17 of 17 chains, chain 8 with 941 flip-flops
   Four-state reset check                       BENCH PASS, with both lanes' ``lock_lost`` and
                                                ``lock_previous`` known after reset
   Reset check on bad inputs                    four bad inputs (an X reset value or a removed
                                                reset of either flag), each BENCH FAIL
   Broken copies of the new logic               ten breaks, each failing at least one run
   ===========================================  ===================================================

The ten breaks were: a clearing write that wins over a fall, a ring reset
that clears ``LOST``, ``LOST`` set on every lock change, a ``LOCK`` write
answered failed, each lane's clear acting on the other lane, a read that
leaves out the pending fall, ``lock_previous`` without its reset, ``LOST``
kept through a core reset, and the clear decoded from bit 0. The clear-wins
and read-path breaks are caught only by the exact-edge part of
``ring_traffic``.

7. Trials
=========

Nine trials of the ECO stage decided its form. Trial A's figures come from
the endpoint report, trial B's from the ECO stage's report after its first
routing, trials D, E and G from the final stage, trial F from the
sign-off's ``frozen`` check, and trials H and I from the whole sign-off
(runs 17 and 18). Trial D's hold at FF at sign-off is that of run 15.

.. table:: ECO trials

   =====  ===========================================  ===============================  ==========================
   Trial  Change                                       Result                           Decision
   =====  ===========================================  ===============================  ==========================
   A      New registers on the register block's leaf   Leaf load 19.0 to 23.7 fF, its   own BUFx2 leaf on the
          ``clknet_leaf_7``, wire rerouted             sinks 3.9 ps later; hold at FF   branch above
                                                       of a scan link into lane 0's
                                                       coefficient store 6.0 to 1.4 ps
   B      Every gate at the mean of its connections    Setup at SS of ``bus_status``    gates before the read data
                                                       53.3 to 2.5 ps, from the         and status registers at
                                                       staged registers through the     those registers
                                                       new OA21 far from the register
   C      Setup repair with every move, and then with  8 cells resized, one of them     threshold swaps alone,
          threshold swaps but no dont-use list         down; then swaps to RVT cells,   with the flow's dont-use
                                                       which put RVT layers into the    list
                                                       abstract
   D      The release form                             Setup +29.7 ps and hold +2.7 ps  kept
                                                       at FF in the final stage, setup
                                                       +30.6 ps at sign-off
   E      Clock leaf buffer beside the branch buffer,  Hold at FF +2.4 ps, on a scan    dropped
          to keep the branch's wire short              link of the register block's
                                                       leaf
   F      Hold repair up to release 1.1's own worst    Hold at FF +2.9 ps with two      dropped
          hold, for the 0.05 ps lost at FF             buffers, but the repair moved
                                                       80 existing cells
   G      Clock buffer of the new registers driven     Hold at FF +2.8 ps, but the new  dropped
          from the register block's leaf instead of    registers clocked 27 ps after
          the branch above it                          the rest (spread at SS 46.3 to
                                                       73.3 ps), one hold buffer added
                                                       and 311 nets' wires redone
   H      D with a rule of double spacing on every     Hold at FF +0.949 ps at          kept
          new net                                      sign-off; 136 nets rerouted;
                                                       one of release 1.1's hold
                                                       buffers left spare, as in D
   I      H, and the spare hold buffer taken out       Hold at FF +0.957 ps at          the release form
                                                       sign-off; 169 nets rerouted;
                                                       every release target met but
                                                       the uncommon clock path, open
                                                       since release 1.1
   =====  ===========================================  ===============================  ==========================

Trials E to I were attempts to win back the 0.05 ps of hold at FF that
trial D loses. Trials E to G took the loss for the new leaf's load on the
clock: its path, a scan link between two staged registers of the register
block on the west taps, shares only the trunk with the new leaf on the
east-north branch. The sign-off's path reports of run 16, trial D's clean
build, against release 1.1's refute that. The trunk's load fell by
0.04 fF, while the capture branch of the path,
``clknet_2_3__f_clock_tap_west_north_net``, gained 0.08 fF and delayed the
capture clock by 0.1 ps, against no change on the launch side. The two
final DEFs show the new net ``eco1_net_previous_d0`` on the track beside
that branch for 1.0 um and the core reset net, whose pins the ECO changed,
for 0.2 um, with the branch's own wires unchanged. Trial H therefore gives
every new net a free track to each side. Its price is 47 more rerouted
nets, neighbours that the router moved for the spacing, and the coupling
moves of section 5. Trial I adds the removal of the hold buffer that the
new loads leave spare (section 3), which trial D's clean build had shown
to the release targets check. The hold losses of 0.016 and 0.009 ps at SS
and TT stand on the handshake's scan link (section 4), and no further
trial was made for them: they come from a few hundredths of a femtofarad on
a leaf that the ECO's own wires do not pass.

The first whole sign-off of the ECO (before trial D) failed on five
checks, all of the ECO's own making. The new registers had been created
with the hierarchy mark and brackets of their names unescaped, unlike
synthesis's flat names, so the sign-off's netlist and parasitics did not
fit (``power`` and ``ir``: "the parasitics do not fit the layout"; 11 nets
with partial parasitics). The GDS of the ECO was stale, because make in the
copy took the final DEF as given and did not rebuild what follows from it
(``drc`` and ``lvs``: "18 cells differ between the GDS and the database").
The ``record`` check had no row yet. The stage now escapes the names and
the GDS, views and pictures are rebuilt whenever the ECO's final database
is newer; run 15 then passed.

8. Not checked
==============

* No fall of lock is placed at a commit edge, during a ring reset or in
  the cycle of a core reset, and both lanes falling at one edge while one
  is cleared is not run. ``LOCK`` writes with a switch pending run with
  the ADC idle only.
* The exact-edge cases take the fall's edge from the model, tied to the
  specification only through ``DUMP_COUNT`` changing at the same edge, so
  a timing error shared by the RTL and the model would not show.
* The held-word checker does not run in the gate-level runs, as in
  release 1.1.
* The equivalence proofs hold ``scan_en`` at 0. The new scan links are
  covered by the shift simulation, which has no delays.
* The floorplan and scan check is not run on the ECO's database (section 2).
* The sign-off holds nets with a non-default rule to the LEF's spacing, not
  to the rule's, so the new nets' double spacing rests on the router alone.
* The endpoint comparison of section 5 uses the final stage's parasitics,
  not the sign-off's.
* The sign-off's ``sdc`` check notes that the ECO's design description
  names the patched copy's ``constraints/koel_rec_func.sdc`` as its flow
  constraints, which the configuration's mode does not list. The copy is
  byte for byte the checkout's file (compared in run 19), which the mode
  names.
* No ``[[fault]]`` entries are listed for either configuration.
* Every figure that rests on the SRAM macros uses their typical-only timing
  with a 10% derate, and is an estimate.
