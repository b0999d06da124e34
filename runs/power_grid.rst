.. ------------------------------------------------------------------
.. power_grid.rst   Run record: Metal5 straps over the core
.. ------------------------------------------------------------------

=======================================
Run record: Metal5 straps over the core
=======================================

1 Purpose
=========

The plan's grid has Metal1 rails, Metal5 straps east to west and TopMetal1
straps north to south. The first grid laid Metal5 straps over the SRAMs
only, because straps over the rows stopped the grid generator. This run
finds the cause and puts the core straps back.

2 Cause
=======

The core Metal5 straps were first given the TopMetal1 straps' width,
pitch and offset (2.2 um, 75.6 um, 13.6 um). The grid generator then
stopped on the new outline::

    [WARNING PDN-0178] Remaining channel (20.1600, 30.0200) - (3089.7600, 45.5800) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (20.1600, 67.8200) - (3089.7600, 83.3800) on Metal1 for nets: VSS
    ...  (54 channels)
    [ERROR PDN-0179] Unable to repair all channels.

Each remaining channel is one VSS rail, widened by the rail pitch, that
has no via to any layer above. The first one is the rail at y = 37.80 um.
The VDD Metal5 strap above it is centred at 36.28 um and spans 35.18 to
37.38 um, so its edge lies 0.2 um from the rail. A rail meets the grid
only through its via stack up to TopMetal1, and the stack's Metal2 to
Metal5 pads at that rail would touch the VDD strap. The generator drops
such a stack, and the rail is left with no connection. Its repair then
finds no room for a repair strap between the straps of the grid.

Moving the straps onto a rail of their own net does not help. With straps
of 1.8 um centred 0.9 um off a rail of their own net (offset 18.0 um,
spacing 32.22 um), 54 channels remained. The generator also drops a
stack under a strap of its own net, and it makes no vias between Metal1
and Metal5, which both run east to west, even where they overlap.

3 Fix
=====

Each core Metal5 strap is centred midway between two rails, 3.5 rows
(13.23 um) above the core edge, with a pitch of 20 rows (75.6 um). A
strap of 1.6 um then keeps 1.1 um from the rails on both sides, and every
stack at a TopMetal1 strap stays clear of it. The Metal5 straps join the
TopMetal1 straps at every crossing. The ring of the plan, on Metal5 and
TopMetal1 in the 20 um between core and die, was added at the same time,
and the rails and straps extend to it.

The grids before and after are compared below.

=========================  =========================  =========================
Figure                     Metal5 over SRAMs only     Metal5 over the core too
=========================  =========================  =========================
Core Metal5 straps         none                       1.6 um, 75.6 um pitch,
                                                      offset 13.23 um
Ring                       none                       5 um, Metal5 and TopMetal1
Grid generator             clean                      clean (no PDN-0178)
check_power_grid           VDD and VSS connected      VDD and VSS connected
Metal5 tracks under        0                          about 7 %
core straps
=========================  =========================  =========================

Two straps of 1.6 um in each 75.6 um take about 12 of the 180 Metal5
tracks there, so the buses that cross to the strips keep most of the
layer.

4 Not checked
=============

Static IR drop was not analysed in this run. It is measured by sign-off
with feed points at the assumed TopMetal2 crossings. The via stacks under
the TopMetal1 straps were checked by check_power_grid only, and their
design rules by the router's checker after detailed routing.
