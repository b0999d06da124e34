==============================================================
Run record: hold, reset trees and well spacing after so-2
==============================================================

1 Purpose
=========

These runs remove the slack failure and the NW.b1 items at the window-list
SRAM's edge that so-2 found, on the layout with the pass-through regions
(route-7). Each layout was judged by sign-off's timing, constraint and
routing groups (make flow-check).

2 Hold on the routed design
===========================

so-2 missed hold at the fast corner by 0.0215 ns on A_DIN[12] of output
FIFO 5, in both modes. The flow repairs hold before detailed routing with
0.25 ns in hand, on estimated wires. A stage after detailed routing was
added: it extracts the routed wires, repairs hold to 0.1 ns, legalizes
only the new and resized cells and routes their nets again. On route-10
it found four endpoints under that margin::

    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 438 hold buffers.
    [INFO FLW-0870] Hold repair on the routed design added or resized 570 cells.
    [INFO DRT-0199]   Number of violations = 0.

3 Reset trees in shift mode
===========================

Hold then passed, but route-10 failed recovery in shift mode::

    fail recovery/shift/slow_1p08V_125C: -0.46169 ns (at least 0), vout_rst_n to
         u_output.vout_data[30]$_DFF_PP0_/RESET_B; 25 of 23354 endpoints miss

Since the scan bypass became a multiplexer, functional mode no longer
times a reset pin into its domain's tree, and the tree from the
synchronizer had a full clock period. The flow built it from chained
buffers, 6.2 ns from the bypass to the far registers of vout_clk. In shift
mode the pin drives the same tree within 7.5 ns. The functional
constraints now hold each domain's tree to 5.5 ns from its synchronizer,
which leaves 2.0 ns for the pin's way to the bypass and the recovery time.

4 Rows at the macros
====================

The window-list SRAM has n-well up to its top edge, and the first row of
cells above it began 2.18 um higher, with its n-well 0.39 um below the row.
The rows now follow the macros' halo boxes, 2.5 um above and below, while
the macros keep their placement on 2.0 um. Setting the flow's macro halo
variable alone (route-8) changed nothing, because the rows are cut by the
halo boxes that the floorplan script writes.

5 Results
=========

The layouts are compared below. Slack is sign-off's, worst over both modes
and all corners.

========  =========  ==============  ==============  =========  ===========
Run       Commit     Setup (ns)      Hold (ns)       Recovery   Router DRC
========  =========  ==============  ==============  =========  ===========
so-2      0c2c381    +0.23           -0.0215         met        0
route-10  9fc4ab0+   not read        met             -0.46      0
route-11  c13f471    +1.06           +0.064          met        0
========  =========  ==============  ==============  =========  ===========

route-11 is equivalent to the RTL. The DRC, LVS and the other groups were
not run on route-10 or route-11 here; the next whole sign-off run covers
them.
