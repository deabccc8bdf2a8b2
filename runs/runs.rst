.. ----------------------------------------------------------------------------
.. runs.rst    Table of flow runs of koel_rec
.. ----------------------------------------------------------------------------

==================
Koel-REC Flow Runs
==================

1. Runs
=======

Every run of the full design is listed below with the last stage it
reached. Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the macros and
3% setup uncertainty. Runs 1 and 2 use ideal clocks and placement
parasitics, and their overflow is that of global placement. Later runs use
the built trees, and their overflow is that of global routing. DRC counts
the router's violations. Area is the placed standard cell area, without
taps and macros.

.. table:: Flow runs

   ===  ==================  =========  ========  =========  =========  ========  ===  =============  ====================================
   Run  Stage reached       WNS (ps)   TNS (ps)  Hold (ps)  Overflow   Cells     DRC  Area (um2)     Record
   ===  ==================  =========  ========  =========  =========  ========  ===  =============  ====================================
   1    Detailed placement  -35.3      -228.7    -8.2       0.100      84,352    n/a  13,075         ``place_setup_repair.rst``
   2    Detailed placement  +9.4       0.0       -8.2       0.100      83,872    n/a  13,042         ``place_setup_repair.rst``
   3    Detailed route      +16.2      0.0       +7.0       0          n/a       613  n/a            ``route_pin_access.rst``
   4    Detailed route      +16.2      0.0       +7.0       0          n/a       35   n/a            ``route_pin_access.rst``
   5    Detailed route      +16.6      0.0       +6.9       0          n/a       31   n/a            ``route_pin_access.rst``
   6    Final               +7.6       0.0       +6.7       0          90,895    0    13,786         ``cts_macro_clock.rst``
   7    Sign-off            +18.7      0.0       +7.1       0          90,716    0    13,756         ``signoff_routed.rst``
   8    Sign-off            +24.3      0.0       +4.2       0          90,841    0    13,770         ``signoff_routed.rst``
   9    Final               +11.7      0.0       +6.6       0          91,146    0    13,779         ``grid_ir_drop.rst``
   10   Sign-off            +18.5      0.0       +7.0       0          91,146    0    13,779         ``signoff_pass.rst``
   11   Sign-off            +15.4      0.0       +3.3       0          88,023    0    13,504         ``paths_hold_buffers.rst``
   12   Sign-off            +14.8      0.0       +5.6       0          87,787    0    13,480         ``release_1_0.rst``
   13   Sign-off            +30.7      0.0       +0.9       0          86,766    0    13,352         ``release_1_1.rst``
   14   Sign-off            +30.6      0.0       +0.9       0          86,725    0    13,348         ``release_1_1.rst``
   15   Sign-off            +30.6      0.0       +0.9       0          86,764    0    13,353         ``release_1_2.rst``
   16   Sign-off            +30.6      0.0       +0.9       0          86,764    0    13,353         ``release_1_2.rst``
   17   Sign-off            +30.6      0.0       +0.9       0          86,764    0    13,353         ``release_1_2.rst``
   18   Sign-off            +30.6      0.0       +1.0       0          86,763    0    13,352         ``release_1_2.rst``
   19   Sign-off            +30.6      0.0       +1.0       0          86,763    0    13,352         ``release_1_2.rst``
   20   Final               +4.4       0.0       +2.4       0          88,918    0    13,566         ``release_1_3.rst``
   21   Final               +6.6       0.0       +2.3       0          89,175    0    13,616         ``release_1_3.rst``
   22   Final               +2.8       0.0       +2.5       0          89,246    0    13,629         ``release_1_3.rst``
   23   Final               -0.9       -3.6      +2.7       0          89,333    0    13,609         ``release_1_3.rst``
   24   Final               +6.5       0.0       +3.0       0          89,413    0    13,677         ``release_1_3.rst``
   25   Final               +16.7      0.0       +2.8       0          89,385    0    13,615         ``release_1_3.rst``
   26   Final               +16.2      0.0       +3.0       0          89,306    0    13,618         ``release_1_3.rst``
   28   Final               +9.6       0.0       +3.0       0          89,210    0    13,620         ``release_1_3.rst``
   29   Final               +1.8       0.0       +3.2       0          89,197    0    13,604         ``release_1_3.rst``
   30   Final               +9.5       0.0       +3.0       0          89,209    0    13,620         ``release_1_3.rst``
   31   Final               +17.5      0.0       +3.0       0          89,214    0    13,621         ``release_1_3.rst``
   34   Sign-off            +21.9      0.0       +3.4       0          89,263    0    13,626         ``release_1_3.rst``
   35   Sign-off            +21.9      0.0       +3.4       0          89,263    0    13,626         ``release_1_3.rst``
   36   Final               +9.1       0.0       +4.4       0          88,941    0    13,540         ``clock_power.rst``
   37   Sign-off            +18.6      0.0       +1.9       0          89,035    0    13,545         ``clock_power.rst``
   38   Final               +15.8      0.0       +4.7       0          89,035    0    13,545         ``release_1_3.rst``
   39   Sign-off            +18.6      0.0       +4.2       0          89,141    0    13,555         ``release_1_3.rst``
   40   Sign-off            +18.6      0.0       +4.2       0          89,141    0    13,555         ``release_1_3.rst``
   41   ECO route check     n/a        n/a       n/a        n/a        89,141    9    13,555         ``release_1_4.rst``
   42   ECO final           -20.6      -27.9     +6.4       n/a        89,141    0    13,555         ``release_1_4.rst``
   43   ECO final           -59.9      -81.8     +6.4       n/a        89,141    0    13,555         ``release_1_4.rst``
   44   ECO final           -45.4      -45.4     +6.4       n/a        89,141    0    13,555         ``release_1_4.rst``
   45   ECO final           -13.9      -13.9     +6.4       n/a        89,141    0    13,555         ``release_1_4.rst``
   46   ECO final           +4.5       0.0       +6.4       n/a        89,141    0    13,555         ``release_1_4.rst``
   47   Sign-off            +18.7      0.0       +4.2       n/a        89,141    0    13,555         ``release_1_4.rst``
   48   Sign-off            +18.7      0.0       +4.2       n/a        89,141    0    13,555         ``release_1_4.rst``
   49   Final               +4.4       0.0       +5.3       0          89,656    0    13,600         ``release_1_5.rst``
   50   Final               +13.3      0.0       +6.1       0          89,699    0    13,615         ``release_1_5.rst``
   51   Final               +4.4       0.0       +5.3       0          89,656    0    13,600         ``release_1_5.rst``
   52   Final               +5.2       0.0       +2.9       0          89,342    0    13,590         ``release_1_5.rst``
   53   Final               +6.8       0.0       +3.0       0          89,335    0    13,589         ``release_1_5.rst``
   54   Final               +2.5       0.0       +3.0       0          89,337    0    13,590         ``release_1_5.rst``
   55   Final               +13.7      0.0       +5.9       0          89,633    0    13,616         ``release_1_5.rst``
   56   Final               +7.2       0.0       +4.5       0          89,326    0    13,576         ``release_1_5.rst``
   57   Final               +13.7      0.0       +5.9       0          89,633    0    13,616         ``release_1_5.rst``
   58   Final               +14.9      0.0       +4.8       0          89,627    0    13,615         ``release_1_5.rst``
   59   Final               +2.3       0.0       +2.9       0          n/k       0    n/k            ``release_1_5.rst``
   60   Final               +14.9      0.0       +4.9       0          89,630    0    13,616         ``release_1_5.rst``
   C1   Final               +30.0      0.0       +5.8       0          n/k       0    n/k            ``compact_outline.rst``
   C2   Final               +30.0      0.0       +6.1       0          n/k       0    n/k            ``compact_outline.rst``
   C3   Final               +30.0      0.0       +6.1       0          n/k       0    n/k            ``compact_outline.rst``
   C4   Sign-off            +35.5      0.0       +4.3       0          n/k       0    n/k            ``compact_outline.rst``
   C5   Final               +30.0      0.0       +4.7       0          86,907    0    13,358         ``release_1_5.rst``
   C6   Final               +30.4      0.0       +1.4       0          n/k       0    n/k            ``release_1_5.rst``
   C7   Final               +30.4      0.0       +4.8       0          87,467    0    13,404         ``release_1_5.rst``
   C8   Final               +30.5      0.0       +4.9       0          87,575    0    13,412         ``release_1_5.rst``
   61   Final               +7.1       0.0       +5.0       0          89,290    0    13,585         ``lock_spacing_repair.rst``
   62   Final               +2.6       0.0       +4.8       0          89,337    0    13,573         ``lock_spacing_repair.rst``
   63   Final               +7.1       0.0       +5.0       0          89,290    0    13,585         ``lock_spacing_repair.rst``
   64   Final check failed  +7.1       0.0       +4.0       0          89,388    0    13,597         ``lock_spacing_repair.rst``
   65   Final               +7.1       0.0       +4.0       0          89,335    0    13,589         ``lock_spacing_repair.rst``
   66   Final               +7.1       0.0       +5.0       0          89,336    0    13,589         ``lock_spacing_repair.rst``
   67   Final               +21.5      0.0       +4.4       0          89,054    0    13,570         ``commit_ready_register.rst``
   68   Final               +12.3      0.0       +5.1       0          89,141    0    13,575         ``commit_ready_register.rst``
   69   Final               +25.5      0.0       +5.1       0          89,074    0    13,565         ``commit_ready_register.rst``
   70   Final               +22.6      0.0       +5.2       0          89,104    0    13,574         ``commit_ready_register.rst``
   C9   Final check failed  n/k        n/k       n/k        0          86,887    0    13,377         ``lock_spacing_repair.rst``
   C10  Final               +24.2      0.0       +7.6       0          86,880    0    13,376         ``lock_spacing_repair.rst``
   C11  Final               +29.6      0.0       +7.6       0          86,880    0    13,376         ``lock_spacing_repair.rst``
   C12  Final check failed  +23.8      0.0       +7.3       0          86,928    0    13,392         ``lock_spacing_repair.rst``
   C13  Final               +29.6      0.0       +7.6       0          86,884    0    13,377         ``lock_spacing_repair.rst``
   C14  Final               +29.7      0.0       +6.8       0          87,020    0    13,413         ``commit_ready_register.rst``
   C15  Final               +31.9      0.0       +6.8       0          87,021    0    13,413         ``commit_ready_register.rst``
   C16  Final               +29.6      0.0       +7.3       0          87,081    0    13,419         ``commit_ready_register.rst``
   ===  ==================  =========  ========  =========  =========  ========  ===  =============  ====================================

Runs 1 and 2 leave hold to the clock tree stage, where the flow repairs it,
and used 4 threads. Runs 3 to 8 used 6 threads from placement on. Slack of
runs 3 to 5 is read at global route, hold of runs 6 to 8 at FF, and runs 7
and 8 give the sign-off command's figures. Run 4 was a scratch session. A clean checkout run by the CI entry with the same thread
count placed the same 83,872 cells as run 2.

Run 11 chains the scan flops by clock gate and clocks the macros two tree
levels earlier. Its sign-off failed only on two items that the layout does
not decide: the reset pins' crossings in shift mode, which the timed scan
enable showed and which then got their own entry, and the committed views,
which were copied after the run had read them. Its hold figure is that of
the scan enable at TT in shift mode. Run 12 adds the scan enable's early
arrival to hold repair, and is the build of release 1.0. Runs 11 and 12
used 8 threads for placement and 6 from the clock tree on.

Release 1.0 rebuilt commit ``fd261a0`` from a clean checkout and gave the
same build as run 12. ``make signoff`` and the sign-off's release run both
passed (``release_1_0.rst``).

Runs 13 and 14 are release 1.1's, with the designed clock tree, the stage
hold margins and the ECO's last hold pass. Run 13, the build of commit
``be0d9c7``, failed its whole sign-off on two items: the ``rtl`` check,
whose reader refused the held-word checker's references into the
synchronizers, and the ``record`` check, which still held release 1.0's
figures. Run 14 adds the ECO's cap on the macro clock buffers, and is the
build of release 1.1 (``release_1_1.rst``). Both used 8 threads for
placement and 6 from the clock tree on. The trials between them are in
``clock_tree_trials.rst``.

Runs 15 to 19 are release 1.2's, the loss-of-lock ECO on run 14's
database, with its own sign-off configuration; their figures are the ECO
configuration's. Runs 15, 17 and 18 are builds in the working tree of the
ECO's trials D, H and I, whose whole sign-off passed with ``--record``.
Run 16 is the build of commit ``334d2ed`` from a clean checkout, whose
ECO sign-off failed for want of the patched RTL's synthesis, and run 19
the release build (``release_1_2.rst``). The ECO and its final stage used
6 threads. The trials of the ECO stage are in the same record, section 7.

Runs 20 to 35 are release 1.3's, the new base layout closed at 666 ps,
with the folded RTL and the spare cells; their figures are the final
stage's at 666 ps, but those of runs 34 and 35, which are the 1.50 GHz
sign-off's. Run 34
is the working-tree build whose ``--record`` runs wrote the figures of both
configurations to ``signoff.csv``, and run 35, the release build of commit
``d37993f`` from a clean clone, repeats its final DEF byte for byte. Run 20 let the outline and pins follow the 1.50 GHz
netlist, which the frozen check refused, and from run 21 on both are
release 1.2's. Run 27 was stopped at its clock tree stage for a change of
the spare groups' places, run 32 in its ECO, and run 33 repeated run 31.
Runs 30, 31 and 34 repeat run 28's placement, tree and routing and change
the ECO stage alone. The record of each run's
change and cause is ``release_1_3.rst``, section 4. All used 8 threads for
placement and 6 from the clock tree on.

Runs 36 to 40 are release 1.3's second build, which meets the three
targets that run 35 missed; their figures are the 1.50 GHz sign-off's, but
those of runs 36 and 38, which are the final stage's. Run 36 builds the
tree for slew and skew alone with smaller leaves and adds the grid's feed
straps, run 37 lowers the tree's slew aim, run 38 repeats run 37 after
comments in its settings changed, to the same final DEF, and run 39 raises
the ECO's hold margins; it is the working-tree build whose ``--record``
runs wrote both configurations' figures to ``signoff.csv``. Runs 37 and 39
were first judged by the sign-off's slack, power, ir and clocks groups
alone. Run 40 is the release build from a clean clone, whose final DEF
equals run 39's byte for byte. The causes are in ``clock_power.rst``,
``grid_feeds.rst`` and ``release_1_3.rst``, section 4. All used 8 threads
for placement and 6 from the clock tree on.

Runs 41 to 48 are release 1.4's ECO on release 1.3's final layout, which
they take unchanged, so cells and area are release 1.3's and no placement
or global route ran. Runs 41 to 46 give the final stage's figures at
666 ps, run 47 those of the 1.50 GHz sign-off in the working tree, whose
``--record`` runs wrote both ECO configurations' figures to
``signoff.csv``, and run 48 is the release build from a clean clone. Run 41
stopped at the router's check of the spliced layout, whose nine
violations counted there are given in its DRC column. The record of each
run's change is ``release_1_4.rst``, section 6. The ECO's steps used 8
threads and its route and final stage 6.

Runs 49 to 60 are release 1.5's standard outline, laid out again from the
folded RTL at 666 ps, and runs C1 to C8 its compact outline at 714 ps.
Their figures are the final stage's, but that of C4, which is its
sign-off's. Run 51 repeats run 49 and run 57 repeats run 55, each to the
same final DEF. Run 54 tried hold buffers on the early branch of the
port registers and was not taken, run 59 returned to run 58 with the
builder's buffers ahead of single taps kept, and run 60 is run 58 on the
merged scripts of both outlines. Run 60 and C8 are the release
layouts. C1 to C4 were built in a scratch tree,
C5 to C8 on the merged scripts. n/k marks a figure whose report was not
kept. Global routing stops its stage while overflow is left, so every run
that reached the final stage had none. Runs 49 to 59 used 8 threads for
placement and 6 from the clock tree on, run 60 used 8 in every stage, and
the compact runs 6 in every stage. The
record of each run's change and cause is ``release_1_5.rst``, section 4,
and ``compact_outline.rst``.

Runs 61 to 66 and C9 to C13 lay out the RTL with the lock hold and commit
spacing repairs, the standard with 8 threads in every stage and the
compact with 6. Run 66 and C13 are the layouts signed off. The record of
each is ``lock_spacing_repair.rst``.

Runs 67 to 70 and C14 to C16 lay out the RTL with ``commit_ready``
registered again, on the same thread counts. Run 68 was built in a scratch
tree and not taken. Run 70 and C15 are the layouts signed off. The record of each is ``commit_ready_register.rst``.

