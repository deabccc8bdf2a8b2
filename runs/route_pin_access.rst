.. ----------------------------------------------------------------------------
.. route_pin_access.rst    Router violations at macro and scan pins
.. ----------------------------------------------------------------------------

=============================================
Runs 3 to 6: Router Violations at Pin Access
=============================================

1. Runs
=======

Runs 3 to 6 take the placed database of run 2 through the clock tree,
global routing and detailed routing with 6 threads. Their trees and
repairs are the same, and only the pin access before global routing
changes. Run 4 added its blockage to the global route of run 3 in a
scratch session, and the other runs ran the stage scripts. Global routing ended with no overflow in every run, with the
tightest gcell at 95% of what detailed routing can fill. Setup slack with
global route parasitics was +9.4 ps at SS after repair, so detailed
routing was started.

2. Cause
========

Run 3 left 613 violations after the router's rounds stopped falling. Of
these, 577 lay within 0.07 um of x = 91.76 um, at the pin edge of the two
upright (R0) register files of the alignment delay:

.. code-block:: text

   violation type: Short
       srcs: net:u_lane1\/u_align\/g_bank\[1\].u_sram\/_002_ net:VSS
       bbox = (91.7840, 2.2080) - (91.8010, 2.2320) on Layer M4
   Metal Spacing M4: 314   Short M4: 153   Lef58EolKeepOut M4: 102
   RightWayOnGridOnly M5: 35

The register file's pins are 24 nm squares on M4 at its west edge, and its
M4 supply stripes begin 48 nm inside that edge. The upright macros stand at
x = 91.736 um, where no M5 track crosses the pin (the nearest are at 91.716
and 91.764 um). The router dropped its V4 at 91.764 um, inside the macro,
and the M4 enclosure reached the supply stripe. The mirrored macros have a
free track 4 nm outside their pin edge and routed clean.

The other 35 violations were the scan pins on the south edge. The
floorplan places them at computed centres on M5 that lie between tracks,
and the router flags the pin shape itself as off-grid wire.

3. Fix
======

Global routing now starts with two edits of the pin access:

* V4 and M5 are blocked on the strip from 24 nm to 100 nm inside each
  macro's pin edge, where M4 obstruction begins, so the pins are entered on
  M4 from outside the macro.
* Every signal pin is moved to the nearest track of its layer (35 pins,
  each by less than half a pitch).

Run 5 moved the supply pins too. pdngen draws the block pins of VDD and
VSS on the M8 and M9 straps, which stand 4 nm off the M8 track grid, so the
31 moved pin shapes no longer lay on metal (Port Not Drawn). Run 6 leaves
supply pins in place.

The violations of the four runs are compared below.

.. table:: Router violations by run

   ===  ===========================================  ==========  ===========================
   Run  Pin access                                   Violations  Kind
   ===  ===========================================  ==========  ===========================
   3    as placed                                    613         M4 at macro pins, M5 grid
   4    V4 and M5 blocked on the macro pin strips    35          M5 off-grid scan pins
   5    and all pins moved onto tracks               31          M8 and M9 ports not drawn
   6    and signal pins only moved onto tracks       0
   ===  ===========================================  ==========  ===========================

The wiring check of the router found no open, dead end or ring in run 6,
and the antenna check found nothing, as ASAP7's technology LEF has no
antenna rules.

4. Unchecked
============

The moved scan pins are up to 24 nm off the places that the floorplan
gave them, which the interface does not bound. The blocked strips are
obstructions in the database alone and are not streamed to the GDS. The
floorplan could place the upright macros with a track across their pins
instead, which would make the blockage unnecessary.
