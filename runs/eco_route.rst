.. ----------------------------------------------------------------------------
.. eco_route.rst    Router step of metal-only ECOs, with a test edit
.. ----------------------------------------------------------------------------

========================
ECO Routing by Splice
========================

1. Method
=========

A metal-only change starts from an edited DEF, which has the components and
wiring of the routed base DEF with some pins moved between nets. The router
cannot be let loose on that layout, since it moves neighbouring wires and
clock trunks when it reroutes, whatever their wire type. The step therefore
routes the new connections alone in a scratch session and splices the
result into the edited DEF. It runs in four parts:

#. ``eco_route.py prepare`` compares the connections of the base and the
   edited DEF and classes each changed net as new (only new pins), tap
   (gains pins), cut (loses pins) or cut+tap. On a cut net it deletes the
   wiring that leads only to a removed pin. It then writes the scratch DEF
   and a plan for the splice.
#. ``flow/eco_route.tcl`` reads the scratch DEF, routes it on M2 to M5 with
   global and detailed routing, checks antennas and writes the routed
   scratch DEF with the router's DRC report.
#. ``eco_route.py splice`` adds the new wiring to the edited DEF, with any
   via definition that it needs, checks the result and writes the final DEF
   and a table of the change.
#. ``flow/eco_route.tcl`` with ``ECO_CHECK_DEF`` set reads the final DEF and
   runs the antenna check and the router's DRC check on the whole layout.

In the scratch DEF every net outside the change, and the kept wiring of
each changed net, is special wiring with exactly its original rectangles,
so the router treats it as fixed. A regular wire reaches half its width past
each end point and a special wire does not, so each end point is moved out
by half the width (or by the stated extension). Patches whose centre line
falls on half a unit are written as rectangles. Only the new connections
are regular nets. A new net is routed whole. A tap is routed as a scratch
net from its new pins to one anchor, which is either the nearest kept pin of
the net or the kept M2 to M5 wires within 2 um of the nearest one, offered
as a block pin of the scratch net and taken out of the special wiring. The
wiring is chosen only when it lies more than 2 um closer than the nearest
pin (``--anchor auto``), because a pin anchor gave the shorter branch where
both were near.

Pruning works on the points of the wiring. Segments, vias and their
junctions form a graph whose kept pins are fixed ends, and leaves are taken
off until only paths between kept pins are left. Of what comes off, only
the parts that reach a removed pin are deleted, so stubs of the original
routing stay. Wiring on V5 and above is never deleted, and an M5 wire that
lands on a kept V5 via stays with it. A via pad alone would break the M5
minimum area, which the first trial showed. Kept wiring that still lies on
a removed pin stops the step.

The splice exits with status 1 if a new shape lies above M5 or V4, if a
scratch net of the plan is missing, unrouted or has other pins than the
plan, if the pins of a changed net do not meet its wiring in one group, or
if any section, via definition, unchanged net or kept wire of the final DEF
differs from the edited DEF. The comparison is made on the text of each net,
so an unchanged net must be identical to the character.

2. Test Edit
============

The test edit was made in a router session on release 1.3's final DEF
(md5 1bbef769e48c0b71072175b803e4a8cf, left unchanged). It uses the spare
group ``regs`` and is the kind of change that release 1.4 makes.

The connections of the edit are listed below.

.. table:: Test edit

   =========================  ==============================================
   Pin                        Change
   =========================  ==============================================
   ``spare_regs_and2/A``      off ``spare_regs_tied``, onto ``u_regs/_0712_``
   ``spare_regs_and2/B``      off ``spare_regs_tied``, onto ``u_regs/_0711_``
   ``spare_regs_and2/Y``      onto new net ``eco_test_and_y``
   ``spare_regs_or2/B``       off ``spare_regs_tied``, onto ``eco_test_and_y``
   ``spare_regs_or2/A``       off ``spare_regs_tied``, onto ``net5549``
   ``spare_regs_or2/Y``       onto new net ``eco_test_or_y``
   ``u_core_reset/rst[4]/D``  off ``net5549``, onto ``eco_test_or_y``
   =========================  ==============================================

This gives two new nets, two taps, one cut (``spare_regs_tied``) and one
cut+tap (``net5549``, the old D net of the register).

3. Run
======

The commands were run with 4 threads from the repository, with ``$LEFS``
standing for ``--lef`` ahead of the technology LEF, the three cell LEFs and
the two macro LEFs of the platform settings:

.. code-block:: text

   python3 flow/eco_route.py prepare $LEFS --base koel_rec.def --edit edit.def \
       --scratch scratch.def --plan plan.json
   ECO_SCRATCH_DEF=scratch.def ECO_ROUTED_DEF=routed.def ECO_REPORT_DIR=reports \
       FLOW_THREADS=4 $(PNR_RUN) flow/eco_route.tcl
   python3 flow/eco_route.py splice $LEFS --edit edit.def --plan plan.json \
       --routed routed.def --final final.def --report eco_route.tsv
   ECO_CHECK_DEF=final.def ECO_REPORT_DIR=reports FLOW_THREADS=4 $(PNR_RUN) flow/eco_route.tcl

The run times are given in the following table.

.. table:: Run times

   ==========================  ==========  =====================================
   Part                        Wall time   Note
   ==========================  ==========  =====================================
   prepare                     26 s        10 s of it reading two 122 MB DEFs
   scratch route               17 s        96,801 special nets, 5 to route
   splice and its checks       14 s
   check of the final DEF      3 s
   ==========================  ==========  =====================================

A second scratch route gave a routed DEF identical to the first.

4. Results
==========

The change that the splice reports per net is given below. Vias are counted
on their cut layer and patches on their metal layer.

.. table:: Shapes per net

   ==================  =======  ===================================  ==========================
   Net                 Kind     New shapes                           Deleted shapes
   ==================  =======  ===================================  ==========================
   eco_test_and_y      new      M2 2, M3 2, M4 3, M5 1, V1 to V4 8
   eco_test_or_y       new      M2 2, M3 2, M4 2, M5 1, V1 to V4 8
   net5549             cut+tap  M2 1, M3 1, M4 3, M5 4, V1 to V4 6   M2 1, M3 1, M4 2, V1 to V4 4
   spare_regs_tied     cut                                           M2 4, M3 1, V1 4, V2 2
   u_regs/_0711_       tap      M2 1, V1 2
   u_regs/_0712_       tap      M2 2, M3 4, M4 1, V1 2, V2 2, V3 2
   total                        62                                   25
   ==================  =======  ===================================  ==========================

The taps of ``u_regs/_0711_`` and ``u_regs/_0712_`` were anchored on pins
B1 and A1 of ``u_regs/_2948_``. The tap of ``net5549`` was anchored on the
M5 wire left above the cut branch, at (89.484, 62.224) um, where the removed
branch had come down from M6. No new via definition was needed, and
nothing was drawn on V5 or above.

The check of the final DEF found no antenna violation and one router
violation:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   violation type: Overlap
       srcs: net:net5549
       bbox = ( 89.4840, 62.2240 ) - ( 89.4840, 62.2240 ) on Layer M5

The new M5 wire of the tap lies over the end of the kept M5 wire. Both are
of the same net, and no spacing, short or minimum area violation was found.
ASAP7's technology LEF has no antenna rules, so the antenna check cannot
fail here.

The scratch route itself reported 9 violations (shorts, minimum area and
end-of-line keep-out on M1 and M5, and one Apart). Each lies at an anchor,
between a tap's scratch net and the kept wiring of its own net, or between
the two pieces of the anchor pin of ``net5549``, which a kept via pad
joins. These are one net after the splice, which the check above confirms.

The anchor was chosen in three ways on the same edit, as compared below.

.. table:: Anchor choice

   ==========================  ==========  ==========================================
   Anchor                      New shapes  Check of the final DEF
   ==========================  ==========  ==========================================
   nearest kept pin            76          2 DeadEnd at the M5 wire above the cut
   kept wiring                 69          7 Overlap, new wires over kept M2 and M5
   nearest pin unless wiring   62          1 Overlap at (89.484, 62.224) um
   is 2 um closer
   ==========================  ==========  ==========================================

With pin anchors the tap of ``net5549`` ran 10 um west to the D pin of
``u_core_reset/rst[3]``, and the M5 wire kept above the cut stayed a dead
end.

The shapes of the edited and the final DEF were compared layer by layer in
KLayout (metal only, merged). M6 to M9 were identical. On M1 to M5 every
difference lay within x 85.1 to 89.6 um and y 62.6 to 64.4 um, around the
spare group. A second comparison, of the edited and the scratch DEF, showed
no shape in the scratch that was not in the edited DEF and, as missing, only
the deleted shapes and the two M5 rectangles given to the anchor pin. The
special wiring thus reproduced all of the other wiring exactly.

5. Bad Input
============

Two faults were given to the splice. A routed DEF with a VIA56 added to
``eco_test_and_y`` stopped it with status 1:

.. code-block:: text

   FAIL: net eco_test_and_y: new wiring above M5: NEW M5 ( 85500 63564 ) VIA56
   splice: FAIL

The routed DEF of an earlier scratch, whose taps had pin anchors, was given
with the plan of a later one and failed on all three scratch nets of the
taps ("pins differ from the plan").

6. Use in Release 1.4
=====================

On release 1.4's change, 46 nets with 80 new pins, the first scratch route
joined taps to kept wiring where it passed closer, and the router's check
of the spliced layout reported same-net overlap markers at those joins,
which the sign-off's routing check would count. ``eco/eco2.mk`` therefore
joins every tap to a pin (``--anchor pin``) and wraps the step in a loop
of at most six tries. Where the router finds no access point on an anchor
pin, which its own kept via shuts in (``eco_route.py shut``), or where the
router's check of the spliced layout names a tap's net (``eco_route.py
blame``), that pin goes to an avoided list (``--avoid``) and the scratch
layout is written again. A pin without access that is no anchor, or a
violation that names no tap, fails the stage, and so does any router
violation left in the spliced layout. The release build took two tries and
avoided three pins, and the sign-off's frozen and routing checks passed
(Release 1.4 Build Record, sections 2 to 4). A cut from a net of several
loads once left a kept wire end that broke end-of-line spacing to a
neighbour, which the blame loop cannot mend, so a single input of the
``ID`` revision is taken only where it is its net's one load. The two nets
of the hold term that bit 1 takes are cut from nets of 34 and 4 loads, and
their spliced layout passed the check.

7. Unchecked
============

* Antenna rules were not judged, as the kit has none.
* The checks of the final DEF that compare unchanged nets, sections and via
  definitions were seen to pass only. No bad final DEF was given to them.
* The test edit has no block pin, no net with a non-default rule, no new
  via definition and no cut branch that reaches below from M6 without an M5
  wire. Those paths of the code did not run.
* A cut net with no tap keeps the dead end left above the cut where the
  branch came down from V5 or above, since that wiring must not change.
* Large changed nets (clock nets) were not tried. The contact check of the
  splice compares every pair of shapes of a net, so its time grows with the
  square of their count.
* Cut layers were not compared in KLayout, only in the splice's own
  comparison of the net text.
* Timing of the changed nets and the sign-off were not run.
