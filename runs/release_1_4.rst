.. ----------------------------------------------------------------------------
.. release_1_4.rst    Release 1.4 build and sign-off
.. ----------------------------------------------------------------------------

========================
Release 1.4 Build Record
========================

1. Build
========

Release 1.4 adds bit 2 of each lane's ``LOCK`` register, ``CLIPPED``, and
the register map revision 0x02 in ``ID`` (Koel-REC Interface, sections 2
and 2.2) as a metal-only change on release 1.3's routed layout, with
release 1.3's spare cells. No cell is added, removed, moved or resized,
fill stays, and only M2 to M5 and V1 to V4 carry new or removed shapes.
Release 1.3's RTL, scripts and settings are unchanged on main, so ``make``
rebuilds its final database, and the ECO stage starts only when that DEF's
checksum is release 1.3's (``1bbef769e48c0b71072175b803e4a8cf``). The RTL,
model, case generator, review cases, reset check and unit test changes
stand as ``eco/eco2_clipped.patch``, which make applies to a copy under
``build/eco2/src``; the copy's synthesis is the ECO configurations'
``files.synth``.

The release build is run 48. A clone of main placed beside the
project's lock, with an empty build folder, built release 1.3's layout,
checked its final DEF's checksum, ran the ECO and built both releases'
GDS, views and pictures by ``make signoff`` in 616 s at commit ``781d294``.
That run's sign-off step stopped at once, since the release bars refuse
``--record`` (figures must be recorded in a run of their own). The clone
was brought to ``c16e918`` and ran ``make signoff`` with the release bars,
which found every build step done and ran the four sign-offs and every own
check in 7,788 s. While its release 1.3 configurations ran, the working
tree's ``--record`` runs of the two ECO configurations wrote their figures
(runs 47), and the clone took those commits, ``b0a2d1d`` and ``c150533``,
before each ECO configuration's record check; the second also brought the
equivalence proof's naming of the flags, which its own checks then ran.
Release 1.4 is therefore commit ``c150533``, whose later commits change
only documents. Placement used 8 threads, the stages from the clock tree on
6, the ECO's steps 8 and its route 6, and the sign-offs ran with -j 6.

The clone's final DEF of release 1.3 has the checksum
``1bbef769e48c0b71072175b803e4a8cf``, and its ECO's final DEF equals the
working tree's run 47 byte for byte (md5
``b0a270f32559ac546dc21e591e2d1735``). The scratch route took two tries,
avoiding three anchor pins that their own kept wiring shuts in.

2. Verdicts
===========

The closing lines of the four sign-offs of the release build and the own
checks of ``make signoff`` are given below.

.. code-block:: text

   SIGNOFF PASS koel_rec: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS koel_rec_1500: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS koel_rec_eco2_1500: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS koel_rec_eco2: 31 passed; not applicable: antenna, levels, faults
   PASS signoff koel_rec
   PASS signoff koel_rec_1500
   PASS signoff koel_rec_eco2_1500
   PASS signoff koel_rec_eco2
   PASS reset-xcheck
   PASS review-cases
   PASS check-floorplan
   PASS check-views
   PASS check-targets
   PASS hold-checker-bad-input
   PASS equiv
   PASS scan-shift
   PASS check-spares
   PASS check-spares-bad-input
   PASS crossing-1500
   PASS crossing-1500-bad-input
   PASS unit-rec_regs-bad-input
   PASS eco2-reset-xcheck
   PASS eco2-review-cases
   PASS eco2-unit
   PASS eco2-unit-bad-input
   PASS eco2-check-views
   PASS eco2-check-targets
   PASS eco2-check-spares
   PASS eco2-check-spares-bad-input
   PASS clipped-rtl
   PASS clipped-netlist
   PASS clipped-bad-input
   PASS eco2-equiv
   PASS eco2-scan-shift
   30 passed, 0 failed

Every sign-off applied the release bars, and the lock check, which the
clone beside the lock could run, passed in each. The release targets
check of the ECO reports the open uncommon clock path at 165.3 ps (136.9 ps
in release 1.3): the ten worst register to register setup paths now
include three of the register block's read paths from the handshake's
capture registers (``bus_read_data[0]``, ``[24]`` and ``[30]``, +23.2 to
+23.5 ps), whose launch and capture clock paths part about 250 ps above
their pins. The working tree's ``--record`` runs without the release bars gave
SIGNOFF PASS koel_rec_eco2 and koel_rec_eco2_1500, 30 checks each, with
the record check not applicable. Local CI (``.ci/run`` on a clean clone
with an empty home folder, the ECO stage and its checks among them) passed
44 of 44 checks on commit ``da60abe`` in 1,358 s.

3. ECO stage
============

The stage (``eco/eco2.mk``) runs in five steps on release 1.3's final
layout.

.. table:: ECO steps

   ==============================  ==================================================  ======
   Step                            Script                                              Time
   ==============================  ==================================================  ======
   Nets by function                ``flow/eco2_find.py``                               10 s
   Spare connections               ``flow/eco2_clipped.tcl``                           15 s
   Scratch route and splice        ``flow/eco_route.py``, ``flow/eco_route.tcl``       about
                                                                                       2 min
   Database from the spliced DEF   ``flow/eco2_database.tcl``                          5 s
   Final database and reports      ``flow/final.tcl``                                  20 s
   ==============================  ==================================================  ======

The routed netlist keeps register names but not those of the decode nets.
The finder simulates every net on 1,024 random register states, with the
captured address drawn mostly from the decoded addresses, and takes, for
each wanted function (the lane blocks, offset 0x10, address block and
offset 0, the request, write, write data bit 2, the core reset copy, the
run strobe and the FIR clip registers), the matching net with a pin
nearest its spare group. For the ``ID`` revision it tries every gate input
in the three levels before the read data registers' D pins and keeps those
where the change gives exactly the new next state. The connection stage
finds the spare cells by group and master among the cells whose inputs are
still on their group's tie net, and chooses among the revision's inputs by
release 1.3's timing at SS.

The router then sees only the new connections. In a scratch DEF every
other net, and the kept wiring of each changed net, is special wiring, and
a tap joins the nearest kept pin of its net. A cut net loses the branch
that led only to its removed pin. The new wiring on M2 to M5 is spliced
into the edited DEF, the splice checks that every unchanged net's wiring
and every layer from V5 up are unchanged, and the router's check of the
spliced layout must be clean. Where that check or the router's pin access
names a tap's anchor, the anchor is avoided and the scratch layout routed
again: the release build took two tries, avoiding three shut-in pins.

4. Spare cells and nets
=======================

The cells used, from ``build/eco2/flow/reports/eco2_spares.tsv``, are
given below. Every other spare cell keeps its inputs on its tie net and
its output open (``make eco2-check-spares``).

.. table:: Spare cells used

   ======  ======================  ======  ===============================================
   Group   Cell                    Kind    Function
   ======  ======================  ======  ===============================================
   regs    ``spare_regs_ff0``      SDFHx1  flag of lane 0, on its scan link
   regs    ``spare_regs_nor2``     NOR2    set of lane 0
   regs    ``spare_regs_and2``     AND2    ``LOCK`` select of lane 0
   regs    ``spare_regs_aoi21``    AOI21   hold of lane 0
   regs    ``spare_regs_oa21``     OA21    next flag of lane 0, with the reset
   regs    ``spare_regs_inv0``     INV     flag of lane 0 for the read
   regs    ``spare_regs_nand2``    NAND2   request and write
   regs    ``spare_regs_inv1``     INV     request and write
   regs    ``spare_regs_mux2``     AO22    ``CLIPPED`` of a read
   regs    ``spare_regs_or2``      OR2     ``ID`` bit 1, register value of the hold term
   loop1   ``spare_loop1_ff0``     SDFHx1  flag of lane 1, on its scan link
   loop1   ``spare_loop1_nor2``    NOR2    set of lane 1
   loop1   ``spare_loop1_and2``    AND2    ``LOCK`` select of lane 1
   loop1   ``spare_loop1_aoi21``   AOI21   hold of lane 1
   loop1   ``spare_loop1_oa21``    OA21    next flag of lane 1, with the reset
   loop1   ``spare_loop1_inv0``    INV     flag of lane 1 for the read
   loop0   ``spare_loop0_oa21``    OA21    clearing write of either lane
   loop0   ``spare_loop0_nor2``    NOR2    read strobe
   loop0   ``spare_loop0_ao21``    AO21    read term into ``bus_read_data[2]``
   loop0   ``spare_loop0_nand2``   NAND2   address 0x000
   loop0   ``spare_loop0_inv0``    INV     address 0x000
   loop0   ``spare_loop0_oai21``   OAI21   ``ID`` read
   loop0   ``spare_loop0_inv1``    INV     ``ID`` read
   loop0   ``spare_loop0_or2``     OR2     ``ID`` bit 1, enable of the hold term
   loop0   ``spare_loop0_and2``    AND2    ``ID`` bit 0, global block's term
   ======  ======================  ======  ===============================================

The existing nets that the change taps or cuts are given below with the
function by which they were found. The 23 new nets join only spare pins
and the moved load pins, and their names begin with ``eco2_``.

.. table:: Existing nets changed

   =======================  ========  ==================================  =======================================
   Net                      Change    Function                            New loads, moved loads
   =======================  ========  ==================================  =======================================
   ``_0745_``               tap       ``run_control``, QN                 set gates of both lanes
   ``u_lane0/_0611_``       tap       lane 0 FIR clip register, QN        set gate of lane 0
   ``u_lane1/_0611_``       tap       lane 1 FIR clip register, QN        set gate of lane 1
   ``u_regs/_0499_``        tap       lane 0 block (address 11:8 is 1)    ``LOCK`` select of lane 0
   ``u_regs/_0495_``        tap       lane 1 block (address 11:8 is 2)    ``LOCK`` select of lane 1
   ``u_regs/_1682_``        tap       offset 0x10                         both ``LOCK`` selects
   ``u_regs/_0497_``        tap       request                             request and write NAND2
   ``net472``               tap       write                               request and write NAND2, read strobe
   ``net6955``              tap       request, inverted                   read strobe
   ``_1213_``               tap       write data bit 2                    clearing write
   ``net309``, ``net312``   tap       core reset copy, inverted           next flag of each lane
   ``u_regs/_0616_``        tap       global block (address 11:8 is 0)    address 0x000 NAND2
   ``u_regs/_0492_``        tap       offset 0x00                         address 0x000 NAND2
   ``scan_spare_*_ff0_qn``  tap       each flag's QN, its scan link       hold gate and read inverter
   ``u_regs/_1766_``        cut, tap  next state of ``bus_read_data[2]``  AO21 of the read, D pin moved
   ``u_regs/_1675_``        cut, tap  global block's term of bit 0        ``ID`` bit 0 AND2, AO32 input moved
   ``net5454``              cut, tap  inverted enable, bit 1's hold term  ``ID`` bit 1 OR2, AO32 input moved
   ``_1662_``               cut, tap  ``bus_read_data[1]``'s own value    ``ID`` bit 1 OR2, two AO32 inputs moved
   ``spare_*_tied``         cut       tie nets of regs, loop0, loop1      25 inputs taken off
   =======================  ========  ==================================  =======================================

The change uses 23 gates and two flip-flops, against about 15 gates in the
plan: six gates go to decoding address 0x000 and the ``ID`` read afresh and
to setting bit 1 on two nets, since the read mux's own ``ID`` decode
arrives late (section 6). No spare buffer was needed. Of the 46 changed
nets, 23 are new, 16 are taps, four are cuts with taps (the nets whose
load pins the ``ID`` revision and the read term moved, each tapped by the
new gate) and three are the tie nets of the groups, cut. The sign-off
counts the same 46 nets as rerouted, since it counts every net whose
wiring changed. The shapes per layer are given below. M1 and every layer
from V5 up are unchanged.

.. table:: Changed layers

   =====  ==========  ==============
   Layer  New shapes  Removed shapes
   =====  ==========  ==============
   V1     96          56
   M2     106         55
   V2     100         37
   M3     121         20
   V3     120         3
   M4     266         2
   V4     353         0
   M5     182         0
   =====  ==========  ==============

5. Before and after
===================

The sign-off figures of release 1.3 (run 39, which its release build
repeats) and of release 1.4 (the ``--record`` runs on run 47's layout,
which the release build repeats) are given below for both grades.

.. table:: Release 1.3 against release 1.4

   ==========================  =====================  =====================  =====================  =====================
   Figure                      Release 1.3, 1.40 GHz  Release 1.4, 1.40 GHz  Release 1.3, 1.50 GHz  Release 1.4, 1.50 GHz
   ==========================  =====================  =====================  =====================  =====================
   Setup at SS                 +65.1 ps               +65.2 ps               +18.6 ps               +18.7 ps
   Hold at SS, TT, FF          +13.6, +8.8, +4.2 ps   +13.7, +9.1, +4.2 ps   +13.6, +8.8, +4.2 ps   +13.7, +9.1, +4.2 ps
   Power at TT, workload       132.91 mW              132.91 mW              141.30 mW              141.30 mW
   Clock power at TT           8.11 mW                8.11 mW                8.55 mW                8.55 mW
   Leakage at TT               1.48 mW                1.48 mW                1.48 mW                1.48 mW
   Static drop, VDD and VSS    2.17%, 1.29%           2.17%, 1.29%           2.32%, 1.39%           2.32%, 1.39%
   clk_core mean arrival, SS   239.6 ps               239.7 ps               same                   same
   Wire length                 396,230 um             396,995 um             same                   same
   Placed cells, synthesized   89,141, 84,103         89,141, 84,505         same                   same
   Mutants, all and control    28 of 30, 17 of 20     28 of 30, 17 of 20     same                   same
   ==========================  =====================  =====================  =====================  =====================

The synthesized count is that of the configuration's ``files.synth``, the
patched copy's synthesis for release 1.4. The layout keeps release 1.3's
89,141 cells. The wire length grew by 765 um (0.19%), the new wiring's. The
power and the clock power differ from release 1.3's in the fourth digit,
since the flags and their gates add only their own switching, and the
clock tree and every sink of it are unchanged. The flags' two spare
flip-flops were already clocked in release 1.3.

6. Trials
=========

The trials of the ECO stage are given below with the final stage's figures
at 666 ps. Setup is the worst at SS; release 1.3's final stage read
+15.8 ps, and the read data registers of bits 0 to 2 met by 56 ps.

.. table:: ECO trials at 666 ps

   ===  ==============================================================  ======  ========================================
   Run  Change                                                          Setup   Decision
   ===  ==============================================================  ======  ========================================
   41   Read's AO22 in loop0, taps joined to kept wiring when it        n/a     router check: a short between the
        passes closer than the nearest pin                                      flags' nets at the AO22's inner pins,
                                                                                and same-net overlap markers
   42   AO22 in the regs group, taps joined to pins, ``ID`` gates at    -20.6   the gate ends read paths that had 56 ps
        the D pins of bits 0 and 1                                              and longer wires
   43   ``ID`` gates at the candidate input with most slack, from the   -59.9   the read mux's ``ID`` decode drives long
        read mux's ``ID`` decode                                                read paths and grew 67 ps with the load
   44   Address 0x000 decoded afresh in the regs group, bit 1 in        -45.4   bit 1's gate 22 um off its net's path
        loop1                                                                   cost 113 ps
   45   ``ID`` gates in loop0, bit 1 on the read mux's last OR input    -13.9   the detour through loop0 cost 90 ps
   46   Choice by the detour that a group adds to the net's path,       +4.5    bit 1 before the D gate's data input
        bit 1 on the data input of the D gate                                   still 5 ps short of the aim
   47   Bit 1 on both nets of the D gate's hold term                    +15.8   kept: sign-off +18.7 ps
   ===  ==============================================================  ======  ========================================

In run 46 the OR2's inputs swapped gave +5.3 ps and the D gate's B pins
swapped -0.4 ps, so neither was kept. Run 47's hold term is ``~en & q`` of
``bus_read_data[1]``'s next state: setting both its nets on an ``ID`` read
makes the next state 1 without touching the term that carries the late
read data, and the equivalence checks prove the result.

7. Worst paths through the new cells
====================================

The slack of the worst path through each new cell's output, in the final
stage at 666 ps (setup at SS, hold the worst corner's), and of the read
data registers, is given below. The worst setup path of the block is
release 1.3's (+15.8 ps in the final stage, in the lane 0 halfband's
adder), so none of the new paths sets it.

.. table:: Paths through the new cells at 666 ps

   ==========================================  ======  ======
   Path                                        Setup   Hold
   ==========================================  ======  ======
   Read term into ``bus_read_data[2]``         +36.1   +43.4
   Address 0x000 and ``ID`` read gates         +48.5   +91.5
   ``ID`` bit 1, enable of the hold term       +69.0   +75.2
   ``ID`` bit 0, global block's term           +62.1   +100.7
   ``bus_read_data[0]``, ``[1]``, ``[2]``      +23.2,  +53.0,
   at their D pins                             +30.3,  +59.7,
                                               +36.1   +43.4
   Flag of lane 0, D pin                       +143.4  +43.2
   Flag of lane 1, D pin                       +146.2  +40.2
   Flags' QN, scan links and reads             +353.2  +19.6
   ==========================================  ======  ======

The worst path into ``bus_read_data[1]`` is release 1.3's, through the read
data's own term, and the one through the hold term's new OR2 has 69.0 ps.
Both are shown below from the final stage at SS (delay and arrival in ps).

.. code-block:: text

    55.8  739.0 ^ u_regs/_3326_/Y (INVx1_ASAP7_75t_SL)
    61.2  800.3 ^ u_regs/_3385_/Y (AO331x1_ASAP7_75t_SL)
    33.2  833.5 ^ u_regs/_3386_/Y (AO32x1_ASAP7_75t_L)
          863.8   data required time
           30.3   slack (MET)

    40.3  718.6 v rebuffer5454/Y (INVx3_ASAP7_75t_L)
    49.6  768.2 v spare_loop0_or2/Y (OR2x2_ASAP7_75t_L)
    34.0  802.2 v u_regs/_3386_/Y (AO32x1_ASAP7_75t_L)
          871.2   data required time
           69.0   slack (MET)

8. Tests
========

The tests of the change and their results in the release build are given
below.

.. table:: Tests of release 1.4

   ==============================================  ==============================================
   Test                                            Result
   ==============================================  ==============================================
   Locked bench on the patched RTL, 12 runs with   16 of 16 items at each grade, 12 runs
   the patched generator's cases
   Gate-level runs on the patched synthesis and    24 of 24 items at each grade
   the ECO netlist
   Coverage, lines and branches; mutants           99.74% and 99.78%; 28 of 30 and 17 of 20
   Sign-off ``equiv`` against the patched          6 of 6 and 7 of 7 items at each grade
   synthesis, ``rtl`` against the patched RTL
   Saturation record runs, 7, on the patched RTL   7 of 7 pass (``make clipped-rtl``)
   The same on the ECO netlist                     7 of 7 pass (``make clipped-netlist``)
   The same on release 1.3's RTL                   all 7 fail, 148 misses (``make
                                                   clipped-bad-input``)
   Register block unit test, 99 cases              BENCH PASS (``make eco2-unit``)
   Broken copies of the register block, 14         each caught, among them a clear shared by the
                                                   lanes, a set without ``run`` and a clear on
                                                   bit 1 (``make eco2-unit-bad-input``)
   Review cases on the model                       4 of 4 pass, T1 and T3 among them; each fails
                                                   on a broken model (``make eco2-review-cases``)
   Four-state reset check                          BENCH PASS, with both ``lock_clipped`` known
                                                   and 0 after reset (``make eco2-reset-xcheck``)
   Scan shift through every chain of the ECO       17 of 17 chains (``make eco2-scan-shift``)
   netlist
   Spare cell check of the ECO layout              16 of 16 items, 25 used cells listed; nine
                                                   damaged copies each fail on their item
   Project's proof of the ECO netlist against      equivalent in 40 s (``make eco2-equiv``)
   the patched RTL
   1.50 GHz crossing runs with the access time     pass; the copy without one acknowledge stage
   check                                           now fails (Acknowledge Synchronizer Check)
   ==============================================  ==============================================

The saturation record runs are written from the interface alone and
predict ``CLIPPED`` from the ``adc_clip`` port and their own count of run
cycles: clips in traffic on both lanes, a clip before an ADC gap with a
clearing write and a read in it (T1), writes of 0x2, 0x4 and 0x6 with the
other lane's bits set and a clip 3,000 cycles after a clear (T3), clearing
writes and reads at, before and after the edge at which ``adc_clip`` loads
the clip, each reset alone in traffic with an access in the first cycle
allowed after it, and ``ID``. The first read that shows a clip is the one
performed at the edge after the one at which ``adc_clip`` loads it, as
the interface's section 2.2 gives. The regenerated cases differ from
release 1.3's only in ``ID`` reads and in ``saturate``, which gains reads
and clearing writes of ``LOCK``; ``gaps_a`` and ``gaps_b`` and every
``.rp`` and ``.clip`` file are unchanged.


9. Not checked
==============

The following was not run or not checked.

* The project's own equivalence proof relates registers through the
  patched synthesis's stages by name, so its copy of the netlist calls the
  two flags' spare flip-flops by the names of the registers they hold
  (``tests/name_flags.py``). Without that, and with either synthesis's
  stages, the checker found no relation between the registers and stopped
  inconclusive after 11 to 23 minutes, also with the reset named. With the
  two names swapped it fails (inconclusive, exit 2); no broken logic was
  given to it.
* The nets that the change taps were found by simulating release 1.3's
  netlist on 1,024 random register states; the choice rests on the
  equivalence checks, not on a proof of each net's function.
* The spare buffers were not needed and stay unused. No antenna rule was
  judged, since the kit has none.
* The splice's checks of unchanged nets and of the layers from V5 up were
  seen to fail only on a new wire given a V5 via and on a stale scratch
  route (ECO Routing by Splice); the sign-off's frozen check judges the
  same layers independently.
* Release 1.3's spares are now 9 groups with 25 of their 144 cells used,
  all from the regs, loop0 and loop1 groups; those three groups keep only
  one flip-flop, a buffer, an XOR2 and a few gates each for a later change
  near the register block.
* Test patterns were not generated. The scan chains are release 1.3's,
  with the two flags in them.
* The timing models of ``views/eco2/`` were written anew from the ECO's
  layout; their arcs were compared with flat timing by the views check, not
  one by one with release 1.3's models.
