.. ----------------------------------------------------------------------------
.. release_1_3.rst    Release 1.3 build and sign-off
.. ----------------------------------------------------------------------------

========================
Release 1.3 Build Record
========================

1. Build
========

Release 1.3 is a new base layout of the same block, closed with
``clk_core`` at 666 ps and signed off against the 1.50 GHz limits
(``signoff/koel_rec_1500.toml``) and the 1.40 GHz limits
(``signoff/koel_rec.toml``) on the same final database, netlist and GDS.
Its RTL is release 1.2's, with the loss-of-lock flag folded into the source
(Loss-of-Lock Flag Folded into the RTL), and it carries nine spare cell
groups. No RTL change was made for timing.

Release 1.3 was built twice. The first build (commit ``d37993f``, run 35)
passed both sign-offs under the release bars but missed three of the
release's own targets: clock power at 666 ps (10.57 mW against 8.90 mW),
the static drop on VSS at 666 ps (2.17% against release 1.2's 2.02%) and
the clock spread at SS (51.0 ps against 50 ps). Runs 36 to 39 met all
three (section 4), and the release build is now commit ``e5d0234``,
run 40.

A clone with an empty build folder built the layout, GDS, views and
picture by ``make gds views picture`` at commit ``0d5abc0`` in 492 s,
was brought to ``e5d0234``, whose later commits change only the
sign-off record and docs and no flow input, and then ran ``make signoff``
(4,030 s), which runs the sign-off of both grades with the release
bars and every own check. Placement used 8 threads and the stages from
the clock tree on 6; the sign-off ran with -j 6. The clone stood where no
lock is, so its lock check was not applicable; the working tree's
``--record`` runs compared the lock and passed it. Its final DEF is byte
for byte that of run 39 in the working tree (md5
``1bbef769e48c0b71072175b803e4a8cf``), whose ``--record`` runs at 1.40 and 1.50 GHz wrote
``runs/signoff.csv``.

2. Verdicts
===========

The closing lines of the two sign-offs of the release build and the own
checks of ``make signoff`` are given below.

.. code-block:: text

   SIGNOFF PASS koel_rec: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS koel_rec_1500: 30 passed; not applicable: lock, antenna, levels, faults
   PASS signoff koel_rec
   PASS signoff koel_rec_1500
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
   15 passed, 0 failed

Both runs applied the release bars (``--release``). The working tree's
``--record`` runs on the same DEF, without the release bars, gave
SIGNOFF PASS at 1.40 GHz and at 1.50 GHz, with 30 checks passed each
and the record check not applicable, since those runs wrote the figures. Local CI
(``.ci/run`` on a clean clone with an empty home folder) passed 28 of 28
checks on commit ``e5d0234`` in 899 s.

3. Before and after
===================

The figures of release 1.2 (run 19), release 1.3's first build (run 35,
at 1.50 GHz) and release 1.3 (run 39, the figures of the release build)
are given below. Release 1.2 was closed and signed off at 1.40 GHz only.

.. table:: Release 1.2 against release 1.3

   =========================  ==========================  =====================  =====================  =====================
   Figure                     Release 1.2, 1.40 GHz       First build, 1.50 GHz  Release 1.3, 1.40 GHz  Release 1.3, 1.50 GHz
   =========================  ==========================  =====================  =====================  =====================
   Setup at SS                +30.6 ps                    +21.9 ps               +65.1 ps               +18.6 ps
   Hold at SS, TT, FF         +14.9, +6.4, +1.0 ps        +12.1, +8.6, +3.4 ps   +13.6, +8.8, +4.2 ps   +13.6, +8.8, +4.2 ps
   Power at TT, workload      132.32 mW                   143.57 mW              132.91 mW              141.30 mW
   Clock power at TT          8.06 mW                     10.57 mW               8.11 mW                8.55 mW
   Leakage at TT              1.45 mW                     1.52 mW                1.48 mW                1.48 mW
   Static drop, VDD and VSS   2.56%, 2.02%                2.44%, 2.17%           2.17%, 1.29%           2.32%, 1.39%
   clk_core mean arrival, SS  261.3 ps                    270.2 ps               239.6 ps               same
   Clock pin slew at TT       n/a                         34.5 ps                33.2 ps                same
   Placed cells               86,763                      89,263                 89,141                 same
   Synthesized cells          82,911                      84,103                 84,103                 same
   Cell area                  13,352 um2                  13,626 um2             13,555 um2             same
   Wire length                386,539 um                  393,587 um             396,230 um             same
   SLVT share                 8.8%                        18.0%                  12.1%                  same
   Hold buffers               683                         926                    1,077                  same
   Scan chains                16 of 936 to 941, 1 of 200  16 of 938, 1 of 201    16 of 938, 1 of 201    same
   =========================  ==========================  =====================  =====================  =====================

Release 1.2's figures are those of its release run (run 19) on the ECO's
configuration. The outline, pins, abstract, latency of 19 cycles and
throughput of 100% are unchanged. The hold buffers rose by 151: run 37,
with the new tree and the first build's ECO margins, kept 971, and the
larger margins of run 39 106 more (section 4).

4. Closure at 666 ps
====================

At placement with the 1.50 GHz constraints the worst path met by 17.2 ps
with ideal clocks. The first routed build (run 20) met setup at SS by
4.4 ps and hold at FF by 2.4 ps (sign-off +3.7 and +1.1 ps), and its ten
worst setup paths were all port paths: the eight registers that take the
accepted-word logic of ``adc_valid`` and ``adc_iq`` (``run_*``,
``commit_*``, ``expect_q``) and the two clip flag outputs. The register to
register paths met by 11 ps and more. The west budget leaves 201 ps of the
period inside the block at 666 ps, and a port path has no common clock
path to give back: the input delay counts from the mean register arrival,
so both its launch and its capture clock take the 5% derates over the
whole insertion delay, about a tenth of it at SS. An input path is also
held from below, since its minimum input delay is 0 and its hold check at
FF carries the same derates, so every picosecond of hold delay put on it
costs about two and a half of setup at SS. The classes, the causes found
and the changes made for them are given below, with the final stage's
figures at 666 ps. Runs 20 to 26 each rebuilt the placement or the tree,
and small changes there moved the port paths by several picoseconds from
run to run, because setup repair writes the accepted-word logic anew
(XNOR, NOR and AND3 in one run, XOR and two AND3 in another, 62.6 against
78.8 ps).

.. table:: Trials at 666 ps

   ===  ==============================================================  =====  =====  ======  ======  ========================================
   Run  Change                                                          Setup  Hold   Spread  SLVT    Decision
                                                                        SS     FF     SS
   ===  ==============================================================  =====  =====  ======  ======  ========================================
   20   Flow at 666 ps, spare cells, outline from the netlist           +4.4   +2.4   47.6    9.5%    die grew to 207.36 x 131.22 um and 205
                                                                                                      pins moved: the frozen check failed
   21   Outline and pins from release 1.2's layout                      +6.6   +2.3   57.3    9.5%    kept
   22   SLVT output port buffers, trim of hold buffers with surplus,    +2.8   +2.5   55.8    11.3%   kept: port words +26 ps, the accept
        repair price 10                                                                               logic still short
   23   Groups at the unit's cell nearest its mean, commit registers    -0.9   +2.7   56.8    11.3%   the builder put two buffers in series
        10 ps later and clip flags 10 ps earlier on leaves of their                                   ahead of the taps: 309 ps insertion
        own, spare flip-flops on the nearest register leaf
   24   Series trunk buffers taken out, hold margin 5 ps (3 on ports)   +6.5   +3.0   51.7    22.5%   kept: insertion 264.9 ps
   25   Accepted-word registers on SLVT flops and 8 ps later,           +16.7  +2.8   63.7    11.1%   clock slew 60.4 ps at two spare
        spare flip-flops on the earliest leaf within 20 um                                            flip-flops: final checks failed
   26   Spare flip-flops keep the builder's leaf beyond 10 um           +16.2  +3.0   58.8    12.3%   two NCO groups stood among 1 and 5 of
                                                                                                      their cells
   28   Groups where their unit is densest, macro clock also from the   +9.6   +3.0   51.0    17.7%   kept: groups among 152 or more cells
        leaf's output
   29   Run and commit registers 12 ps later, macro lead 17 ps          +1.8   +3.2   48.7    11.7%   taken back: the repair's new logic made
                                                                                                      the port paths 12 to 18 ps longer
   30   Run 28 with the ECO's repair price at 30                        +9.5   +3.0   51.0    17.7%   taken back: no gain
   31   Run 28 with an ECO step that slows the port registers' leaf     +17.5  +3.0   51.0    18.0%   sign-off: hold at FF -0.43 ps on a
                                                                                                      scan input's port path
   34   Run 31 with a hold margin of 6.5 ps on port paths in the ECO    +17.8  +4.6   51.0    18.0%   first release build
   36   Tree for slew and skew alone, leaves BUFx4 to BUFx8 for up to   +9.1   +4.4   46.4    12.0%   clock pin slew 62.3 ps at SS, over the
        32 registers within 25 um, slew aim 60 ps; M8 feed straps to                                  final stage's bound of 60 ps
        the macros
   37   Slew aim 52 ps                                                  +15.8  +4.7   43.0    12.1%   sign-off: hold at FF +1.9 ps on an ADC
                                                                                                      input's port path
   39   ECO hold margins 6.5 ps, port paths 10 ps                       +15.8  +6.4   43.1    12.1%   release build
   ===  ==============================================================  =====  =====  ======  ======  ========================================

Runs 27, 32, 33 and 38 were stopped or left out: run 27 at its tree for
the change of run 28; run 32 in its ECO, whose step for macros ahead of
their 20 ps lead found none in the ECO's reading and was taken out again,
since it cost minutes and changed nothing; run 33 repeated run 31 without
that step, to the same final DEF; run 38 repeated run 37 after comments of
its settings changed, to the same final DEF.

The changes of the release build, each with the report that called for it,
are the following.

* Outline and pins. The floorplan takes the core size and every signal pin
  from a start written from release 1.2's routed DEF
  (``flow/pins_start.py``), after run 20's outline grew with the 1.50 GHz
  netlist and the pin placer moved 205 pins.
* Series trunk buffers. The clock tree builder treats the hand-placed
  trunk's nets as roots and put a root buffer at the port and, in run 23,
  a second level ahead of the taps, 20 to 31 ps each. A buffer that is its
  net's only load delays every sink alike, so the tree stage takes it out
  (run 24: 264.9 ps of insertion at SS against 309.2 ps).
* Accepted-word port registers. With the lower insertion they met setup
  by 6.5 to 10.1 ps with 11.7 to 15.8 ps of hold slack at FF (run 24).
  They take the SLVT scan flop, whose setup at SS is 21.4 ps against
  25.8 ps with its hold at FF within 0.3 ps of the LVT flop's, and a leaf
  of their own 8 ps later than their mean. The ECO steps that leaf to the
  next slower buffer while their setup is short of 13 ps and hold keeps the
  port margin: in the release build BUFx3 to BUFx2, setup 9.5 to 17.6 ps,
  hold at FF 8.5 ps in the ECO's reading.
* Clip flag outputs. Their output paths met by 4 ps with 17 ps of hold
  behind them (run 22). The output port buffers are SLVT, and the two
  registers have a leaf of their own aimed 10 ps earlier.
* Hold. The sign-off read hold at FF 1.3 ps below the final stage (run
  20), so the ECO repairs hold to 5 ps. Port paths first kept 3 ps, since
  their hold delay costs most setup, but the sign-off read a scan input's
  hold at FF at -0.43 ps where the ECO had read +3.0 ps (run 31, three
  endpoints), so they took 6.5 ps (run 34), and from run 39 10 ps, with
  6.5 ps on the other paths (see below). A hold buffer with surplus on a
  path short of setup is swapped to the first faster master that keeps the
  margin.
* Repair price. The repair stopped short of its setup margin with a
  quarter of the core free (RSZ-9933), so the tree, global route and ECO
  stages price a step of period at 10% of area. This raised the SLVT share
  from 9.5% to between 11% and 22% over the runs, within the cap of 25%.

The register to register paths, the ten worst of release 1.1 among them,
needed no change of their own: they met by +21.6 ps and more in the first
release build and by +15.8 ps and more in the release build's final stage
(section 5). Their skew of -35 to -52 ps and uncommon clock path of 72 to
245 ps are of the same kind as in release 1.1.

The first release build (run 35, the layout of run 34) missed three
targets, which runs 36 to 39 met, each at its cause.

* Clock power, 10.57 mW against 8.90 mW at 666 ps. The sign-off's power
  report by instance put the difference from release 1.2 in the leaves:
  the builder had sized 533 leaves BUFx8 and 174 BUFx12 or BUFx12f, where
  release 1.2 had 525 BUFx4, and there were 188 branch buffers against 106.
  Trials of the tree stage alone on run 34's placement showed that the
  builder, which sizes the tree against the data paths by default, upsized
  the leaves where setup was short at 666 ps (release 1.2's placement gave
  the same leaves under the 1.50 GHz constraints), and that the repair
  price of the stage's hook and a price for power changed nothing. The
  tree is now built for slew and skew alone, with leaves of BUFx8 down to
  BUFx4 for up to 32 registers within 25 um, at a slew aim of 52 ps, since
  the aim of 60 ps gave 62.3 ps at SS after routing in run 36. Clock power
  is 8.55 mW at 666 ps and 8.11 mW at 714 ps (Clock Power at 1.50 GHz).
* Static drop on VSS, 2.17% against 2.02%. The worst VSS pin was the same
  as release 1.2's, lane 0's first alignment register file, which no VSS
  M9 strap crosses: its VSS current reached the M9 strap beside it through
  one core M8 strap at one end of its M7 straps. M8 feed straps now join
  each macro to the nearest M9 strap of the net that does not cross it, in
  the free bands between the core M8 straps, which stay the block's pins.
  A trial on run 34's layout with the sign-off's own drop run gave 1.39%
  on VSS; run 39's sign-off reads 2.32% on VDD and 1.39% on VSS at
  1.50 GHz (Macro Feed Straps).
* Clock spread at SS, 51.0 ps against 50 ps. Three attempts on the tree of
  run 28 had moved it between 48.7 and 58.8 ps: a macro clock fed from the
  leaf's output (run 28: 51.0 ps), a lead of 17 ps for the macros (run 29:
  48.7 ps, taken back, since that run's repair lengthened the port paths)
  and an ECO step for macros ahead of their lead (run 32: none found).
  The shallower tree of the clock power fix (96 branch buffers against
  188, mean arrival 236.0 ps at SS against 268.1 ps) brought it to 43.1 ps,
  with the late end at lane 0's coefficient and history request registers
  as before.

Built without the data paths, the tree left setup at -24.6 ps ahead of
the repair after it (run 34: -32.8 ps), and the repair met it with fewer
SLVT cells: the share fell from 18.0% to 12.1%, and setup at SS at 666 ps
reads +18.6 ps in the sign-off against the aim of +10 ps.

Hold needed one more change. Run 37's sign-off read hold at FF at +1.9 ps
on an ADC input's port path (``adc_sb1_data[0]`` to ``port_word1[0]``) that
the router's timer read at +6.3 ps, and +2.7 ps on a register block path
that it read at +4.7 ps. The port budgets count from the register whose
clock arrives nearest the mean, and the sign-off's helper took a register
clocked at FF 5.5 ps earlier at its early edge than the one that the
router's copy of the helper took (139.0 against 144.5 ps); the register
path's difference is extraction, since the router's timer read +2.7 ps too
on the sign-off's FF parasitics. The ECO now repairs hold to 6.5 ps, and
port paths to 10 ps (run 39), and the sign-off reads +4.2 ps at FF.

5. Worst paths at 666 ps
========================

The ten worst setup paths at SS and hold paths at FF of the release build
at 666 ps, from ``make path-report`` on the final stage's timing, are given
below, then the ten worst register to register setup paths. Slack, skew and delays are in ps.
Uncommon is the launch and capture clock paths below their last common
pin.

.. table:: Ten worst setup paths at SS

   ====  =================================  ===============  ==============================  ===============  ============  =====  ========  =====
   Rank  Startpoint                         Unit             Endpoint pin                    Unit             Cells, delay  Skew   Uncommon  Slack
   ====  =================================  ===============  ==============================  ===============  ============  =====  ========  =====
   1     u_lane0/u_halfband/products[0][1]  lane 0 halfband  u_lane0/u_halfband/total[32]/D  lane 0 halfband  16, 601       -40.6  137.9     +15.8
   2     u_lane1/u_halfband/products[0][1]  lane 1 halfband  u_lane1/u_halfband/total[29]/D  lane 1 halfband  17, 594       -34.7  138.6     +17.0
   3     u_lane1/u_halfband/products[0][1]  lane 1 halfband  u_lane1/u_halfband/total[31]/D  lane 1 halfband  17, 592       -34.7  138.6     +17.6
   4     adc_iq                             ports            run_lane0/D                     port registers   4, 104        n/a    n/a       +18.6
   5     adc_iq                             ports            run_lane1/D                     port registers   4, 104        n/a    n/a       +18.7
   6     adc_iq                             ports            run_output/D                    port registers   4, 103        n/a    n/a       +18.8
   7     adc_iq                             ports            commit_lane1/D                  port registers   4, 106        n/a    n/a       +18.9
   8     adc_iq                             ports            commit_lane0/D                  port registers   4, 106        n/a    n/a       +18.9
   9     adc_iq                             ports            commit_control/D                port registers   4, 106        n/a    n/a       +18.9
   10    adc_iq                             ports            run_control/D                   port registers   4, 103        n/a    n/a       +19.1
   ====  =================================  ===============  ==============================  ===============  ============  =====  ========  =====


.. table:: Ten worst register to register setup paths at SS

   ====  ====================================  ====================  =======================================  ====================  ============  =====  ========  =====
   Rank  Startpoint                            Unit                  Endpoint pin                             Unit                  Cells, delay  Skew   Uncommon  Slack
   ====  ====================================  ====================  =======================================  ====================  ============  =====  ========  =====
   1     u_lane0/u_halfband/products[0][1]     lane 0 halfband       u_lane0/u_halfband/total[32]/D           lane 0 halfband       16, 601       -40.6  137.9     +15.8
   2     u_lane1/u_halfband/products[0][1]     lane 1 halfband       u_lane1/u_halfband/total[29]/D           lane 1 halfband       17, 594       -34.7  138.6     +17.0
   3     u_lane1/u_halfband/products[0][1]     lane 1 halfband       u_lane1/u_halfband/total[31]/D           lane 1 halfband       17, 592       -34.7  138.6     +17.6
   4     u_lane1/u_halfband/products[0][1]     lane 1 halfband       u_lane1/u_halfband/total[34]/D           lane 1 halfband       17, 593       -34.9  138.4     +21.1
   5     u_lane1/u_halfband/products[0][1]     lane 1 halfband       u_lane1/u_halfband/total[28]/D           lane 1 halfband       16, 593       -34.6  138.7     +21.4
   6     u_lane0/u_halfband/products[0][1]     lane 0 halfband       u_lane0/u_halfband/total[16]/D           lane 0 halfband       16, 593       -40.2  72.4      +21.6
   7     u_lane0/u_halfband/products[0][1]     lane 0 halfband       u_lane0/u_halfband/total[27]/D           lane 0 halfband       16, 590       -41.3  137.2     +22.5
   8     u_lane1/u_halfband/products[0][1]     lane 1 halfband       u_lane1/u_halfband/total[30]/D           lane 1 halfband       16, 588       -34.6  138.7     +23.5
   9     u_lane0/u_nco/nco_sin[8]              lane 0 NCO            u_lane0/u_mixer/q_sin[41]/D              lane 0 mixer          17, 562       -51.9  245.4     +24.9
   10    u_lane1/u_loop/u_pilot1/phase_top[8]  lane 1 tracking loop  u_lane1/u_loop/u_pilot1/sine_early[2]/D  lane 1 tracking loop  14, 587       -41.7  82.7      +25.0
   ====  ====================================  ====================  =======================================  ====================  ============  =====  ========  =====


The uncommon clock path of the ten worst register to register setup paths
is a mean of 136.9 ps over 10 register pairs, largest 245.4 ps (first build:
167.8 ps).

.. table:: Ten worst hold paths at FF

   ====  ==========================================  ====================  ==============================================  ====================  ============  =====  ========  =====
   Rank  Startpoint                                  Unit                  Endpoint pin                                    Unit                  Cells, delay  Skew   Uncommon  Slack
   ====  ==========================================  ====================  ==============================================  ====================  ============  =====  ========  =====
   1     u_lane1/u_fir/g_mult[3].u_mult/sum_row[24]  lane 1 FIR            u_lane1/u_fir/g_mult[2].u_mult/digit_two[7]/SI  lane 1 FIR            0, 31         +24.4  95.9      +6.4
   2     u_regs/g_staged[0].kp_value[0]              register block        u_regs/active_kp[0][0]/D                        register block        1, 45         +30.2  208.5     +6.4
   3     u_lane0/u_loop/lookup_corr[3]               lane 0 tracking loop  u_lane0/u_halfband/corr_line[0][3]/D            lane 0 halfband       1, 42         +27.7  204.8     +6.5
   4     u_lane1/u_loop/stat_correction[0]           lane 1 tracking loop  u_lane1/u_loop/stat_correction[9]/SI            lane 1 tracking loop  0, 26         +24.2  46.8      +6.5
   5     u_regs/g_staged[0].pilot0_freq_value[0]     register block        u_regs/active_pilot0_freq[0][0]/D               register block        1, 44         +31.1  210.6     +6.5
   6     u_regs/g_staged[1].pilot1_freq_value[1]     register block        u_regs/active_pilot1_freq[1][1]/D               register block        1, 43         +28.2  211.9     +6.5
   7     u_lane1/u_loop/stat_correction[4]           lane 1 tracking loop  u_lane1/u_loop/stat_correction[0]/SI            lane 1 tracking loop  0, 27         +24.9  46.7      +6.5
   8     u_regs/g_staged[0].lock_count_value[3]      register block        u_regs/active_lock_count[0][3]/D                register block        1, 42         +27.0  212.9     +6.5
   9     u_regs/g_staged[1].pilot0_freq_value[1]     register block        u_regs/active_pilot0_freq[1][1]/D               register block        1, 42         +28.4  211.5     +6.5
   10    u_regs/g_staged[0].pilot0_freq_value[3]     register block        u_regs/active_pilot0_freq[0][3]/D               register block        1, 45         +31.3  210.4     +6.6
   ====  ==========================================  ====================  ==============================================  ====================  ============  =====  ========  =====


The hold paths' uncommon clock path is a mean of 166.0 ps over 10 register pairs, largest 212.9 ps.

The stall and broadcast paths at SS, 666 ps, from the final stage, are
given below.

.. table:: Stall and broadcast

   =================================  =========  ===========  ========================
   Path                               Slack      Fanout       Limits
   =================================  =========  ===========  ========================
   Stall, four start registers        +106.3 ps  13 largest   met, no slew or load
                                                              violation
   Stall to 42 clock-gate enables     +118.2 ps
   Broadcast, 24 start registers      +32.0 ps   49 largest   met, no slew or load
                                                              violation
   =================================  =========  ===========  ========================

6. Spare cells
==============

Nine groups of 16 cells, 144 cells or 0.162% of the 89,141 placed cells,
stand where their units' cells are densest after global placement. Their
contents are given in the Koel-REC Recombiner Specification, section 11.8,
and their places, from ``make check-spares``, are given below, with the
count of the unit's cells within 10 um of the group.

.. table:: Spare groups

   =========  ===========  ===========  ============  =====================
   Group      x (um)       y (um)       Unit cells    Of them within 10 um
   =========  ===========  ===========  ============  =====================
   regs       85.76        64.68        2,577         850
   handshake  136.25       104.78       525           356
   loop0      114.65       74.25        3,900         1,118
   loop1      104.86       54.07        3,869         1,102
   nco0       175.74       64.63        1,898         1,268
   nco1       176.33       24.82        1,889         1,153
   out0       194.32       44.97        3,498         1,240
   out1       195.26       14.80        3,500         1,398
   band_sum   201.96       66.77        342           151
   =========  ===========  ===========  ============  =====================

The picture marks the groups on the layout (``make spares-picture``).

.. image:: release_1_3_spares.png
   :width: 600

The 18 spare flip-flops are in the scan chains, so that one put to use by
a metal change is already scanned and its chain needs no change, and its
own faults are tested by the shift. No register leaf lay within 10 um of
them, so each keeps the leaf that the tree builder gave its group. The
check and its bad inputs are recorded in the Spare Cell Groups Check.

7. Folding proof
================

The synthesized netlist of the folded RTL is equal to release 1.2's patched
RTL (``make fold-equiv``: equal text, EQUIVALENT over 1,056 compare
points), and the proof fails on a reference whose clearing write wins over
a same-cycle fall (Loss-of-Lock Flag Folded into the RTL).

8. Tests
========

The checks run on the release build are given below. Those of the
sign-off are in section 2.

.. table:: Tests and checks

   =====================================  ================================================================
   Check                                  Result
   =====================================  ================================================================
   Unit simulations                       9 of 9 units pass, and the register block's unit (63 cases, 197
                                          checks) with its 11 broken copies each failing
                                          (``runs/lost_flag_unit.rst``)
   1.50 GHz crossing runs                 ``reset_crossing`` and ``ring_traffic`` pass at 666 ps with
                                          84-cycle core resets; each fails on its broken copy
                                          (``runs/crossing_1500.rst``)
   Four-state reset, review cases         pass
   Held-word assertions, bad input        fail on the faulty copy as they must
   Floorplan and scan check               pass, 17 chains, every scan flop chained
   Spare cell check                       13 of 13 items, and each of 8 bad inputs fails its item
   Views check                            14 of 14 items, arcs within 0.36 ps of the flat timing
   Release targets check                  6 of 6 without a failure, one of them open (uncommon
                                          clock path)
   Equivalence, routed netlist to RTL     EQUIVALENT
   Scan shift simulation                  pass, 16 chains of 938 and one of 201 flip-flops
   Folding proof                          EQUIVALENT (section 7)
   =====================================  ================================================================

The pins and outline against release 1.2 are held by the sign-off's frozen
check, which failed on run 20's layout, whose die had grown to 207.36 x
131.22 um and whose pin placer had moved 205 pins, and passes on the
release build (4 of 4 items).


9. Not checked
==============

The following was not checked or not covered.

* The locked bench runs at 714 ps in both configurations, RTL and netlist.
  At 666 ps only the two crossing scenarios were run, at RTL without
  delays. The other ten scenarios were not run at 666 ps, and three of them
  (``reset_traffic``, ``reset_sweep``, ``saturate``) hold the core reset
  for 79 cycles, below the 1.50 GHz minimum.
* A copy with one stage of the acknowledge synchronizer removed passes the
  crossing runs, so nothing but the sign-off's crossing check holds that
  path's structure.
* The spare cells were not used: no metal-only change was tried with them,
  and the spare flip-flops' own timing was not judged beyond the sign-off.
* Every figure that rests on the SRAM macros uses their typical-only views,
  with a 10% derate, and is an estimate; the static drop at 1.50 GHz uses
  macro power scaled by 714/666 from those estimates.
* No RTL change was made for timing, so the specification's rules for such
  a change were not exercised.
* The feed straps' trial used the sign-off's drop run on a patched copy
  of run 34's database; the straps of the release build were judged by the
  sign-off's own checks (grid, ir, drc, lvs, frozen) only.
* The tree trials of the clock power record ran the tree stage alone and
  read power with the router's estimate on placement wires; only runs 36,
  37 and 39 went through routing.
* The flow's readings of hold at FF differ from the sign-off's by up to
  4.4 ps on port paths and about 2 ps on register paths; the ECO's margins
  are set from the runs of this record, not from a model of that
  difference.

