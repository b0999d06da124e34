.. ------------------------------------------------------------------
.. outline.rst   Run record: the outline at RTL freeze
.. ------------------------------------------------------------------

=====================================
Run record: the outline at RTL freeze
=====================================

1 Purpose
=========

The first floorplan used a core of 2970 x 1980 um, sized from the plan's
cell estimate. With the current RTL at WINDOW_SLOTS = 20 that core was
66% full after placement, over the 62% target, and placed core_clk missed
by 0.17 ns. The outline is recomputed here from the placed design, as the
specification requires at RTL freeze. These figures are of the RTL of commit
16b819d and the changes over it that place-2 lists. The earlier run place-1
(commit 2ae6be5, before the address paths were pipelined) read 65.3% and
+0.121 ns on the same core.

2 Derivation
============

The areas are taken from the placement on the first core (3_place.odb,
112,607 placed cells with the repair buffers and ties, scan flops
included) and are listed below.

==============================  ==============
Item                            Area (um2)
==============================  ==============
Placed standard cells           2,253,160
Twelve SRAM macros (LEF size)   1,641,565
Cells and macros                3,894,725
Core at 62 %                    6,281,815
==============================  ==============

A 3:2 rectangle of that area is 3069.6 x 2046.4 um. Its width is rounded
to whole sites (0.48 um) and its height to whole rows (3.78 um), which
gives the core below. The core's lower-left corner is the first site and
row boundary that lies 20 um or more inside the die, so the Metal1 to
Metal5 tracks (0.48 um across, 0.42 um up, from the die origin) meet every
cell pin.

=================  =====================  ==============================
Quantity           Value                  Note
=================  =====================  ==============================
Core width         3069.60 um             6395 sites
Core height        2044.98 um             541 rows
Core area          6,277,271 um2          width over height 1.501
Core origin        (20.16, 22.68) um      42 sites, 6 rows
Die                3109.92 x 2090.34 um   6.501 mm2
Utilization        62.04 %                cells and macros over the core
=================  =====================  ==============================

The south and north pin spans now follow the die's centre line (x = 1,555
um) with the plan's offsets, so core_clk sits at x = 1,400 um and the
memory port spans 950 to 1,850 um. The macro strips, channels and regions
are found by query and follow the core edges without change.

3 Results
=========

The placements before and after are compared below. Slack is at the slow
corner for setup and at the fast corner for hold, with ideal clocks and
the placement parasitics estimate, before any hold repair.

==========================  ============  ============
Figure                      Old outline   New outline
==========================  ============  ============
Core (um)                   2969.76 x     3069.60 x
                            1976.94       2044.98
Utilization                 66.2 %        62.0 %
core_clk WNS (ns)           -0.17         +0.57
TNS (ns)                    -0.33         0.00
Worst hold, fast (ns)       -0.27         -0.27
Floorplan check             pass          pass
==========================  ============  ============

The first placement on the new outline read +0.12 ns before the power
grid gained its core Metal5 straps, and +0.57 ns after. Only the grid
changed between the two. The spread between placements of one netlist was
not measured, so the gain is not credited to the grid. The worst paths of
both are resolver 1's span-end registers (``u_resolver1.pend_end``).
Every hold failure is an SRAM input or a scan input, and is left to the
repair after the clock tree.

4 Not checked
=============

The utilization counts the cells as placed. The clock tree, hold repair
and routing add cells after this point, and the final utilization is
reported with the routed runs. The SRAM areas are the kit's LEF sizes.
