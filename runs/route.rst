.. ------------------------------------------------------------------
.. route.rst   Run record: global and detailed routing of vwc
.. ------------------------------------------------------------------

==============================================
Run record: global and detailed routing of vwc
==============================================

1 Purpose
=========

These runs take the placed design on the new outline through the clock
tree, global routing with antenna repair, fill, detailed routing on
Metal1 to Metal5 and the GDS merge. Each setting was judged at global
routing, and detailed routing was started once the overflow was down to
a few gcells and setup was met.

2 Global routing
================

The first global route, with 80 um channels under every macro and layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, ended with
an overflow of 7,048 tracks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal3          751659        281431           37.44%             9 /  0 / 3859
    Total          4017796       1103986           27.48%            21 / 13 / 7048

The tightest area, at (662, 1224) um, asked for 149 % of what detailed
routing can fill, and 0.6 % of the die was above 100 %.

Nearly all of it lay at x = 0 to 800 um and y = 1,000 to 1,400 um, in the
channels below the two line-queue halves and the window list and at
their mouths. These macros meet the six resolvers and fetch engines over
wide buses, which enter the channels from the centre and run along them
to pins spread over 700 um. More capacity alone (0.5 on Metal2, 0.35 on
Metal3) left 4,264 tracks in the same place, so the channels below
u_queue_lo, u_queue_hi and u_win_list were made 160 um tall. The west
strip then ends at y = 1,808 um, still below the core's top edge at
2,068 um. The overflow fell to 971 tracks, mostly on Metal2 along the west
edge and in the pass-through column near the south pins.

The layer adjustments were then eased in steps on the same tree. The
totals after the flow's repairs are listed below.

=====================  ======  ======  ============  ========  ===========
Channels under the     Metal2  Metal3  Metal4 and    Overflow  Tightest
queue and list                         Metal5                  area
=====================  ======  ======  ============  ========  ===========
80 um                  0.65    0.50    0.15          7,048     149 %
160 um                 0.65    0.50    0.15          971       109 %
160 um                 0.50    0.40    0.15          110       103 %
160 um                 0.50    0.30    0.10          17        107 %
=====================  ======  ======  ============  ========  ===========

The last setting was kept. In route-2 its remaining 17 tracks lie in 16
gcells, at most 2 tracks over each. Most are in one row at y = 360 to
374 um, between x = 1,920 and 2,110 um, where the pass-through inputs
cross the return aligner's lanes, and the rest at the west edge beside
the window list. An adjustment of 0.4 on Metal2 took the overflow to 1 track but
raised the tightest area to 115 % of what detailed routing fills, and was
not used. The router's own routability estimate on the kept setting
found that the design would route: its tightest area, at (1930, 360) um,
asked for 108 % of what detailed routing fills with ease, and no part of
the die for over 100 %.

Antenna repair after global routing, with a ratio margin of 30 %,
inserted 98 diodes and left no violation.

3 Detailed routing and hold
===========================

Hold into the SRAM inputs is repaired with delay cells after the clock
tree, since the RTL launches those pins on the rising edge. Before repair
the worst SRAM input missed hold by 0.26 ns at the fast corner and
0.65 ns at the slow one, and the repair closed every one, so no pin was
moved to a falling-edge launch. Shift mode got no repair of its own. The
functional constraints already time the scan inputs of every flop, and
the only shift-mode misses, at the video capture flops, were removed in
the clock tree instead.

Detailed routing ran clean on the first try. It started with 56,259
violations and reached none in its first optimization pass, in 18 s on
eight threads. No antenna violation remained after it.

The first routed run (route-1) was held at a hold margin of 0.1 ns and
missed hold in two places once extracted. An output FIFO data pin
missed at both corners, because its SRAM clock pin hangs on a leaf about
100 um away and that wire grew in routing::

    u_out_fifo3.u_ram.u_macro/A_DIN[27]   slow  -0.025 ns   fast  -0.002 ns

In shift mode the capture flops of all three video ports missed by
0.02 to 0.03 ns, which the clock tree record explains. The hold margin was
raised to 0.15 ns and the capture branches were cut to one level. The
second run (route-2) meets hold in both modes. The margin took the hold
buffers from 1,194 to 3,449, most of them on scan inputs, and the cell
area from 2.36 to 2.39 mm2.

Sign-off's electrical check on route-2 then found six scan inputs wired
straight to the first flop of their chain::

    fail port_buffers: 6 ports meet logic with no buffer or pad between:
    scan_in[13], scan_in[14], scan_in[16], scan_in[6], scan_in[8] and 1 more

The placement's port buffering had left them so after stitching. The
repair hook now puts a buffer at the pin of every input port that still
meets logic, and keeps it from later repair. In route-3 this buffered 20
ports: 14 scan inputs, scan_en, scan_mode, pclk and the three video
clocks, whose root nets the tree builder had given inverters. The three
video clocks and pclk arrive about 0.13 ns later for it.

4 Results
=========

The stages of route-3, the final run, are listed below. Setup is at the
slow corner and hold at the worse of the two corners, functional mode
unless noted. The figures up to global routing come from the flow's
estimates, and the routed ones from its extraction.

========================  ========  ========  =========  ============
Stage                     WNS (ns)  TNS (ns)  Hold (ns)  Utilization
========================  ========  ========  =========  ============
Placement                 +0.45     0.00      -0.26      62.0 %
Clock tree, repaired      +1.62     0.00      +0.15      63.6 %
Global route, repaired    +1.90     0.00      +0.15      64.1 %
Routed, extracted         +1.72     0.00      +0.063     64.1 %
Routed, shift mode        +2.39     0.00      +0.063     64.1 %
========================  ========  ========  =========  ============

The global route left 25 tracks of overflow in 21 gcells, at most 2 over
each, in the same places as in route-2. The routed block has 119,786
cells with diodes and ties, besides the fill, and no router violation or
antenna violation. The flow's own static analysis, fed from every
TopMetal1 strap, reads a worst drop of 4.9 mV on VDD and 9.1 mV on VSS (0.4 % and 0.8 %
of 1.2 V). The stages
took 21 s for placement, 68 s for the clock tree, 11 s for global routing,
17 s for detailed routing and 17 s for the GDS merge, and the whole flow
from the netlist 3 minutes.

5 Sign-off checks
=================

Sign-off's slack and electrical checks were run on route-3 with its own
extraction, both modes and all three corners, and passed::

    PASS  electrical   19 of 19 items passed, 395 s
    PASS  slack        39 of 39 items passed, 397 s
    figures: period_ns=7.5 setup_slack_ns=1.4224 hold_slack_ns=0.034073

Hold keeps only 34 ps there, against 63 ps in the flow's own reading.

6 Not checked
=============

The flow's slack and clock figures rest on its single extraction, used for
both corners, and on the kit's SRAM views. The drop figure assumes a feed
at every TopMetal1 strap, not the chip's TopMetal2 crossings. Of sign-off,
only the slack and electrical checks were run. Placement, grid, routing,
antennas by the kit's deck, IR drop, DRC and LVS were not.
