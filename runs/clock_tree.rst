.. ------------------------------------------------------------------
.. clock_tree.rst   Run record: the clock trees of vwc
.. ------------------------------------------------------------------

==================================
Run record: the clock trees of vwc
==================================

1 Structure
===========

The upper levels of every tree are built by the clock script before the
tree builder runs, and the builder forms the leaves below the nets that
the script hands it. The trees are listed below.

==========  ==============================================================
Clock       Structure
==========  ==============================================================
core_clk    Trunk of four buffers from the south pin (x = 1,400 um) to the
            core centre, then a two-level H-tree with 16 taps. Upper nets
            have a double-width, double-spacing rule and are routed on
            Metal4 and Metal5. The 120 clock gates hang on a buffer of
            their own beside each tap, one level above the registers.
vinN_clk    Two buffers beside the pins, each clocking eight of the 16
            capture flops directly. The rest of the domain and the input
            FIFO's write clock hang on the root net.
vout_clk    Root at the pin beside output FIFO 3, a south and a north arm,
            and a spine tap in the channel below each output FIFO, just
            west of the east strip.
pclk        Built by the tree builder alone, inside the APB slave.
==========  ==============================================================

Every buffer of the upper levels is sg13g2_buf_16, kept from sizing and
removal. The builder runs with a cluster size of 8, the Liberty fanout
limit, and a skew bound of 0.40 ns. The 23 SRAM clock pins are taken off
before the builder runs and joined afterwards to the nearest leaf net of
their own clock that drives fewer than eight pins, so that each SRAM is
clocked from the register tree.

2 Cause and fix
===============

The builder balances each listed net on its own. In the first tree every
clock gate was a sink of its tap, and a gate with its own branch adds
about 0.6 ns, so the 5,400 gated registers ran 0.35 to 0.75 ns behind the
rest::

    u_resolver0.g_slot[0].u_gate.u_cell   clk 1.779  flops 45 2.363..2.371
    u_resolver4.g_slot[0].u_gate.u_cell   clk 1.988  flops 45 2.610..2.616

The gates were moved one level up, onto a buffer beside each tap driven
from the H-tree's upper net, which brought the gated registers to 2.10 to
2.35 ns. The taps themselves then ended between 1.71 and 2.00 ns, because
a tap with few registers gets a shallow tree. The repair hook therefore
measures each tap after the builder and adds up to three buffers after a
tap that ends more than 0.1 ns before the latest group. The builder's own
rebalancing of the standing tree did not close either gap (0.98 ns of
spread before and after).

The first capture branch of each video port was a tap for the builder,
which gave it two levels and clocked the capture flops 0.2 ns after the
domain's mean. Shift mode counts the input budget from that mean with a
minimum delay of 0, and the capture flops then missed hold by 0.03 ns in
all three ports. The branch now has one level and is left out of the
builder, which puts the capture flops at the domain's mean.

3 Results
=========

The figures below are at the slow corner with late derates, from the
placement estimate for the trial trees and from the extracted routed
layout for the final tree. Insertion counts from the clock pin, and
spread is over every sink, SRAM clock pins included.

======================================  ================  ===========
Tree                                    core_clk (ns)     Spread (ns)
======================================  ================  ===========
Gates as tap sinks (placement)          1.71 to 2.75      1.04
Gates one level up (placement)          1.71 to 2.35      0.63
With tap balance (placement)            2.06 to 2.35      0.28
Final, extracted (route-3)              1.95 to 2.37      0.42
======================================  ================  ===========

The final figures per clock, from route-3, are listed below against the
specification's limits.

==========  =================  ===========  ===============================
Clock       Insertion (ns)     Skew (ns)    Limit
==========  =================  ===========  ===============================
core_clk    1.95 to 2.37       0.42         3.0 ns, 0.6 ns
vout_clk    0.83 to 1.20       0.37         2.7 ns, 0.6 ns
vin0_clk    0.58 at capture    0.05 lanes   1.2 ns, 0.5 ns clock minus data
vin1_clk    0.58 at capture    0.05 lanes   1.2 ns, 0.5 ns clock minus data
vin2_clk    0.54 at capture    0.04 lanes   1.2 ns, 0.5 ns clock minus data
pclk        0.72               0.01         none
==========  =================  ===========  ===============================

The video clocks and pclk include the buffer that route-3 put at their
pins (about 0.13 ns). The SRAM clock pins arrive at 1.97 to 2.37 ns on
core_clk and 0.84 to 1.20 ns on vout_clk, within the register spread but
for the read clock of u_queue_hi, 0.02 ns after the latest register.
report_clock_skew reads 0.99 ns for core_clk and 0.82 ns for vout_clk,
because it pairs a register with a clock gate's own clock pin (1.29 ns)
and includes the 0.25 ns and 0.40 ns uncertainties. The register arrivals
spread by 0.40 ns and 0.37 ns.

4 Not checked
=============

These figures come from the flow's own extraction, read at the slow
corner only. The project's clock script on the sign-off extraction, the
clock-pin slew at each corner and the per-lane table of the specification
were not run here. Every tap reached the limit of three balance buffers,
so the balance could go further if the skew budget tightens.

5 Tap balance on the routed layout
==================================

The tap balance of section 2 works from placement estimates, which put
the taps within 0.3 ns of each other. Once routed, the taps spread
further, and the core_clk skew over all sinks grew to 0.579 ns on
route-11 and 0.648 ns on route-13 (so-11). A tap-by-tap reading of the
so-11 extraction showed that each tap's own sinks lay within 0.13 ns of
each other, and the clock gates' taps within 0.30 ns, while the taps
themselves ended between 2.03 ns (tap 2, 106 registers) and 2.57 ns
(tap 10, the registers of resolver 0). The skew therefore lay between
the taps, and the estimate had misjudged each tap by a different amount,
0.10 to 0.27 ns.

The routed stage of the flow (flow/eco_route.tcl) now extracts the routed
wires and measures the earliest and latest sink of every tap, clock gates'
taps included, at the slow corner with late derates
(flow/clock_trim.tcl). Each tap's delay chain is then lengthened by
sg13g2_buf_8 buffers, or shortened by taking out buffers of the earlier
balance, until all taps fit into a window of 0.30 ns, with the fewest
changes; the new buffers are placed beside their tap and only the touched
nets are routed again. A second pass measures again and acts only if the
taps are still more than 0.40 ns apart. Hold is repaired after the trim.

On route-14 (commit 602e161) one pass added 26 buffers to 17 taps and
took none out; each buffer added 0.10 ns, as planned:

======================================  ===============  ===========
Flow extraction, slow corner            Taps (ns)        Apart (ns)
======================================  ===============  ===========
Before the trim                         1.867 to 2.437   0.570
After one pass                          2.138 to 2.437   0.299
======================================  ===============  ===========

The window is now set by the clock gates' tap 8, whose own sinks spread
by 0.30 ns; balancing whole taps cannot narrow it further. The project's
clock report on the sign-off extraction of the same layout (so-12) reads:

==========  =================  ===========  ===============================
Clock       Insertion (ns)     Skew (ns)    Limit
==========  =================  ===========  ===============================
core_clk    2.315 to 2.677     0.362        3.0 ns, 0.6 ns
vout_clk    1.017 to 1.211     0.194        2.7 ns, 0.6 ns
==========  =================  ===========  ===============================

The routed repair that follows the trim added or resized 960 cells on
route-14, against 527 on route-13, since the paths into the taps that
were made later lost hold margin.
