.. ----------------------------------------------------------------------------
.. compact_outline.rst    Compact outline of koel_rec at 1.40 GHz
.. ----------------------------------------------------------------------------

=======================
Compact Outline Record
=======================

1. Outline
==========

The compact outline is a second layout of the block in a die of at most
24,000 um2, closed at 714 ps. The same scripts build both outlines, and
``make OUTLINE=compact TARGET`` selects it (default ``standard``). The
values that differ stand in one settings file per outline
(``flow/settings/outline_standard.tcl`` and ``outline_compact.tcl``),
which ``flow/settings/platform.tcl`` sources, so every stage's key holds
its outline's file. The compact builds in ``build/compact/`` and the
standard keeps ``build/``. Its derivation is given in the Koel-REC
Recombiner Specification, section 11.9, and summarized below.

.. table:: Compact derivation

   ================================  ===============================================
   Item                              Compact
   ================================  ===============================================
   Rule                              die area at most 24,000 um2, 1.6 to 1
   Core                              220 row pairs x 3,520 sites, 190.080 x 118.800 um
   Die                               194.400 x 123.120 um, 23,934.5 um2
   One row pair more                 24,146.3 um2, over the limit
   Cells (scan counted), macros      12,873.6 um2 and 3,230.3 um2
   Starting utilization              71.3%
   Pins                              206, by share of each edge, 85 pushed apart
   Channels                          8.42, 3.67 and 2.81 um, as the standard
   M8 straps, VDD and VSS            6 and 5 (standard 6 and 6), VDD first
   M9 straps, VDD and VSS            9 and 9 (standard 9 and 10)
   Timing constraints                ``constraints/koel_rec_func.sdc`` (714 ps)
   ================================  ===============================================

Synthesis reads the outline's constraints too, so the compact's netlist
is synthesized at 714 ps. It has 82,157 cells and 12,873.6 um2 with scan
flops counted, so the starting utilization is 71.3%. A netlist of about
13,164 um2 would have given 72.6%.

The channel rule of section 11.2 stated 0.0875 um2 a hold buffer, while the
floorplan takes the BUFx2 master's area, 0.27 x 0.27 um = 0.0729 um2. The
floorplan log gives 8.42, 2.81 and 3.67 um for 288, 42 and 84 live inputs,
which is the rule at 0.0729 um2. With 0.0875 um2 the alignment channel
would be 9.50 um. The specification's rule now states 0.0729 um2, and the
widths are unchanged.

2. Flow changes
===============

The changes to the shared scripts are listed below. The standard's values
moved into its outline file unchanged.

.. table:: Script changes

   ==============================  ================================================================
   File                            Change
   ==============================  ================================================================
   ``Makefile``                    ``OUTLINE``, its build folder, sign-off configuration, targets
                                   table and early run's output folder
   ``flow/settings/platform.tcl``  sources the outline file, which names ``timing_sdc``
   ``flow/floorplan.tcl``          outline from the area limit when no utilization is set,
                                   ``reports/outline.rpt``, pins by share of their edge
   ``flow/grid.tcl``               M8 and M9 offsets and first net from the outline file
   ``flow/clock_tree.tcl``         bound on how early a macro may come (compact only), spare
                                   flip-flops on a far register leaf moved within reach
   ``flow/check_floorplan.tcl``    ``outline_area``, ``pin_order``, ``pin_tracks``, utilization
                                   against the derivation, band edge at half a site
   ``flow/picture.tcl``            one scale of 0.32265 um a pixel for every outline
   ``flow/report_placed.tcl``,     utilization of cells and macros in the summaries
   ``flow/final.tcl``
   ``tests/release_targets.py``    figures of timing, routing, utilization and the sign-off
   ==============================  ================================================================

``picture`` writes ``doc/layout_compact.png`` and ``update-views`` writes
``views/compact/`` for the compact outline. The compact's pictures are 603
by 382 pixels against the standard's 640 by 406, at one scale.

3. Runs
=======

Every compact run was made with ``make OUTLINE=compact FLOW_THREADS=6
BACKEND_THREADS=6 final gds``. A run from synthesis to the GDS took 4 min
14 s (C2), and one from the tree stage 3 min 27 s (C4). Global routing
was judged before each detailed route. The runs are given below, with the
final stage's figures at SS unless noted.

.. table:: Compact runs

   ===  ===========================================  ========  =====  =====  ====  ======  =======  =====
   Run  Change                                       Overflow  GR     Setup  Hold  Spread  Hold     Util.
                                                               setup         FF            buffers  final
   ===  ===========================================  ========  =====  =====  ====  ======  =======  =====
   C1   first compact build, placement density 0.80  0         +12.3  +30.0  +5.8  52.2    1,058    73.5%
   C2   C1, macros no earlier than the earliest      0         +12.7  +30.0  +6.1  46.7    1,192    73.6%
        register
   C3   C1, macros at most 5 ps ahead of their aim   0         +18.0  +30.0  +6.1  44.1    1,033    73.6%
   C4   C3, spare flip-flops on a far register leaf  0         +15.8  +30.7  +5.9  44.0    1,042    73.6%
        moved within 10 um
   ===  ===========================================  ========  =====  =====  ====  ======  =======  =====

Every run placed at 72.4% of the core in cells and macros, routed with no
router violation and met hold at every corner.

The placer's minimum feasible density was 0.734 of the free area, against
0.639 on the standard, so the compact's target density is 0.80 in place
of 0.70, about the same step above it. Global routing of C4 had 3,083 tracks of overflow on its
first routes, gone after three extra rounds, and its tightest area lies at
(165.3, 21.7) um in lane 1's mixer and NCO, at 99% of what detailed
routing can fill. The FIR third of each lane was not the tightest. The
routed wire length of C4 is 366,371 um after the ECO.

C1 missed the clock spread target. At SS its earliest sink was lane 0's
second history memory at 211.4 ps, against a mean of 239.7 ps and an
earliest register of 227.6 ps. The tree stage had found no feed and chain
for it nearer its aim than 11 ps early (224.6 against 235.7 ps), since
the tap's net with the slowest chain came early and the next net down came
late. C2 kept every macro at or after the earliest register, which moved
all ten later than their aim (244.7 to 265.7 ps at the tree stage) and
took the port registers to 32.4 of 35.7 ps from the mean. C3 bounds the
early error at 5 ps instead, which moved that one macro to 247.7 ps and
left the others as in C1.

C3 failed the spare check: ``spare_loop1_ff0`` was 22.6 um from its leaf,
over 20 um. The builder had clustered it with registers, and the tree
stage keeps a spare flip-flop on any register leaf. From C4 a register
leaf farther than 10 um counts as none, and three spare flip-flops moved
to a register leaf within 10 um. The spare check then found the farthest
leaf 13.2 um away.

4. Worst paths
==============

The ten worst setup paths of C4 at SS meet by 30.7 to 34.2 ps. They run
from the NCOs to the mixers, through the halfbands' adder trees and from a
push timer of lane 0's loop. The NCO to mixer paths carry 194 ps of clock
path below their last common pin and 50 ps of negative skew. The first
lines of the path report are given below.

.. code-block:: text

   1  u_lane0/u_nco/nco_sin[1]      u_lane0/u_mixer/i_sin[19]/D        19, 608  -50.4  193.6  +30.7
   4  u_lane0/u_loop/push_timer[1]  u_lane0/u_loop/u_pilot0/phase_top[9]/D  18, 601  -50.4  202.5  +32.3
   5  u_lane1/u_halfband/products[7][28]  u_lane1/u_halfband/total[35]/D  19, 639  -40.0  70.0  +32.5

Hold into the macros at FF is +24.0 ps at worst in the path report. The
ECO kept 663 of the 1,178 hold buffers at the macro pins.

5. Sign-off
===========

The sign-off of C4 was run once with ``--record``, which wrote the
configuration's 15 rows to ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/koel_rec_compact.toml -j 6 --record --out build/compact/signoff/koel_rec_compact
   SIGNOFF PASS koel_rec_compact: 29 passed; not applicable: lock, antenna, levels, faults, record

It took 29 min 25 s. After the last edit of the compact's settings (a
comment), the flow was run again from synthesis (4 min 3 s) and gave a
final DEF and netlist equal byte for byte to C4's, and views equal to
``views/compact/``. The frozen check judged the compact against
release 1.2's pins with ``keep = ["ports", "pin_order"]`` and found 0
changes in each. C1's sign-off (31 min 21 s) passed every check but the
record, which had no row yet. The figures of both are given below.

.. table:: Sign-off figures at 714 ps

   ===========================  ==========  ==========  ==========
   Figure                       C1          C4          Target
   ===========================  ==========  ==========  ==========
   Setup slack at SS            +33.8 ps    +35.5 ps    +30 ps
   Hold slack at FF             +3.9 ps     +4.3 ps     +3 ps
   Power at TT                  132.10 mW   132.29 mW   133.6 mW
   Clock power at TT            7.85 mW     7.83 mW     8.16 mW
   Drop, VDD                    1.82%       1.83%       2.56%
   Drop, VSS                    1.91%       1.91%       2.56%
   Wire length                  365,844 um  366,371 um  none
   Utilization (sign-off)       74.1%       74.1%       none
   ===========================  ==========  ==========  ==========

The worst drop of both rails lies at the macros' clock buffers at the top
of lane 0's alignment channel (x = 80.4 to 80.6 um, y = 119.1 to 119.3 um),
where the standard's worst point also was.

``make OUTLINE=compact check-targets`` on C4 passed 16 of 16 targets, with
placed utilization 72.4%, final 73.6% and routed wire length 367,504 um
reported. On C1 it failed ``clock_spread_ss_ps 52.2 outside max 50.0``.

6. Checks
=========

The project's checks were run on C4 with ``OUTLINE=compact``. Their times
and results are given below.

.. table:: Checks of C4

   =============================  =====  ================================
   Target                         Time   Result
   =============================  =====  ================================
   ``check-floorplan``            2 s    0 failed
   ``check-floorplan-bad-input``  3 s    5 of 5 damages failed their item
   ``check-spares``               5 s    13 passed
   ``check-spares-bad-input``     34 s   8 of 8 damages failed their item
   ``check-views``                48 s   14 passed
   ``early``                      101 s  SIGNOFF PARTIAL, 4 passed
   ``equiv``                      35 s   EQUIVALENT
   ``scan-shift``                 5 s    all 17 chains passed
   ``check-targets``              1 s    16 of 16
   =============================  =====  ================================

The floorplan check's new items were each seen to fail on a damaged copy
of C4's placed database (``tests/floorplan/damage_floorplan.tcl``, run by
``make check-floorplan-bad-input``). The lines are given below.

.. code-block:: text

   FAIL  pin_order     206 pins of the start, 1 edges out of order {west at adc_clip[0] (start rst_core_n)}
   FAIL  pin_tracks    1 pins off their layer's tracks scan_en, 0 closer than 2 tracks
   FAIL  outline_area  die 194.400 x 123.660 um (24039.5 um2, limit 24000), ...
   FAIL  utilization   72.4% of the core in cells and macros, derived at the floorplan 60.0%
   Error: check_floorplan.tcl, 100 couldn't open ".../missing.rpt": no such file or directory

The damages were ``rst_core_n`` and ``adc_clip[0]`` swapped, ``scan_en``
moved half a track, the die one row pair taller, and the outline report's
starting utilization set to 60% or the report missing. The taller die also
took the north pins off the die's edge, so ``pin_sides`` failed with it.
The first run of the check on C3 failed ``macro_band`` on both first
alignment macros, at x = 70.578 um against the band's edge at 70.589 um,
because the floorplan rounds that edge to the nearest site. The check now
allows half a site.

The release targets check was given a damaged copy of C4's final summary,
congestion log and sign-off report (hold at FF 2.0 ps, stall slack -4 ps,
3 router violations, an overflow of 5, clock power 8.5 mW, VSS drop 2.91%)
and failed each of those six targets, 10 of 16 judged without a failure.
Without the sign-off report it stopped with ``FAIL ... missing``.

7. Standard outline
===================

The standard was built with the changed scripts in ``build/`` at 6
threads (``make FLOW_THREADS=6 BACKEND_THREADS=6 final``, 4 min 15 s). Its
final DEF has every one of release 1.2's 208 pins, supply straps
included, with the same shapes, its floorplan reports the frozen core and
its check passes (``pin_order`` and ``outline_area`` included, 0 failed).
Its picture is 640 by 406 pixels as before. With the current RTL at 666
ps and 6 threads, that build reached +4.4 ps of setup at SS and a
``clk_core`` spread of 53.4 ps, whose late end is lane 0's alignment
read registers at 290.8 ps. The standard's check of targets fails on that
spread. Its earlier results at 8 threads were not rebuilt here.

8. Not checked
==============

The compact was not built at 8 threads, and no two builds ran side by
side. The standard's flow was run to the final stage and its path report,
but not signed off. ``make ci`` and ``make signoff`` were not run for
either outline, nor the hand-off SDC and views of the 1.50 GHz grade for
the compact, which is not signed off at that grade. No seed or density
other than 0.80 was tried, so the margin left by the placer's density is
not known.

9. Later runs
=============

C1 to C4 were built in a scratch tree. When the compact's scripts were
merged with the standard's closure changes (the late branch step, the ECO's
port leaf step and the outline's hold margins), the compact was built again
as C5 to C8, and C8 is release 1.5's compact layout. Their figures and the
changes between them are in the Release 1.5 Build Record, sections 4, 7
and 8, which supersede the C4 figures above.
