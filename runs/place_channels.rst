.. ------------------------------------------------------------------
.. place_channels.rst   Run record: first placements and channel regions
.. ------------------------------------------------------------------

=======================================================
Run record: first placements and the channel regions
=======================================================

1 Purpose
=========

The first placements at full size check the floorplan of the vwc Design
Specification, section 10 (macros in two strips, 80 um channels, pins by interface), the
power grid, the scan swap and the stitching, and read placed timing and the
congestion estimate. Every run below went through the floorplan, grid,
global placement with the chains stitched, resizing and detailed placement.
Timing is read at the slow corner after detailed placement, with ideal
clocks, the placement parasitics estimate, 5 % OCV and the setup
uncertainty of the functional constraints. Overflow is the total of a global
route on the placed design, with the flow's layer adjustments.

2 Cause and fix
===============

With the macros placed and the cells free, placed core_clk missed by
2.91 ns. The worst paths ran from the synchronized read pointer of output
FIFO 0 to the credit logic of fetch engine 0, and from it to the FIFO's
write pointer. The placer had spread the FIFO control over its own channel
and the next channel up, on the far side of the macro from its pins, so each
path crossed the 220 um macro several times on weak drivers::

    u_out_fifo0.u_rd_ptr_sync.stage2_q[9]  at (2518, 333)
    _07418_ (xnor2_1)                      at (2520, 329)    0.118 pF  1.18 ns
    rebuffer25630 (inv_1)                  at (2521,  98)    0.121 pF  1.37 ns
    u_fetch0.credit_ok/D                   slack -2.914 ns

Each FIFO's control logic, and the capture unit of each input FIFO, was
then held in the channel below its macro by a region. The first regions
covered the whole channel and also took the output unit's tile registers.
Timing was met within 0.1 ns, but the overflow rose to 40,317. Two causes
showed in the reports. The port buffers, tie cells and repair buffers join
no region, and the detailed placer moved those that the global placer had
put in a channel up to 560 um, into the next channel that had no region::

    net vin1_data[10]  port at (0, 367.5)  input3954 (buf_1) at (54.7, 933.7)

The tile registers of the output unit also sat in the east channels while
their logic stayed in the centre, so the channel mouths carried both ways.
The regions were then cut to the upper 14 rows of each channel, leaving the
lowest 6 rows free, and the tile registers were taken out of them. The scan
swap also dropped the region of every flop, because each scan twin is a new
instance. It now carries the region over.

3 Results
=========

The runs are listed below in order. Runs A to F used the netlist at
WINDOW_SLOTS = 16 (86,967 cells) and the final run that at 20 (95,521
cells).

=====  ===================================================  ========  ========  ========  ========
Run    Placement                                            WNS (ns)  TNS (ns)  Overflow  Util.
=====  ===================================================  ========  ========  ========  ========
A      macros placed, cells free                            -2.914    -32.22    360       62 %
B      full-channel regions, tile registers in them         -0.083    -0.23     40,317    62 %
C      regions on the upper 14 rows, FIFO and capture only  +0.552    0.00      1,010     62 %
D      C, plus window scanner and line queue regions        -0.356    -0.36     1,550     62 %
E      C, plus a window scanner region                      +0.445    0.00      2,668     62 %
F      C, plus a 40 % density cap on the upper west         +0.439    0.00      1,594     62 %
       channels
Final  C, WINDOW_SLOTS = 20                                 +0.121    0.00      1,405     65 %
=====  ===================================================  ========  ========  ========  ========

Runs D and E moved the crowding into the mouths of the queue and window
list channels and onto the west edge, and run F's cap acted as a hard
blockage in detailed placement, which moved the queue's tie cells above the
window list. Setting C was kept.

The final run's worst core_clk endpoints are resolver 5's priority chain
(``u_resolver5.group[1]`` to ``u_resolver5.mask[43]``, +0.121 ns, with a
1.13 ns slew at the end) and the fetch engines' in-flight counters
(``u_fetch3.inflight[9]``, +0.99 ns). All other clocks have 2.9 ns or more.
Its congestion peaks at 107 % of the routable tracks on the west edge
beside the queue (14, 1310 um), and 0.1 % of the die is above 100 %.

At WINDOW_SLOTS = 20 the placed cells and macros cover 3,831,339 um2, or
65.3 % of the core, over the 62 % target. A core of about 3,045 x 2,030 um
would bring it back to 62 % when the outline is recomputed at RTL freeze.

4 Not checked
=============

Hold was read but not repaired, since repair follows the clock tree. All
287 failing hold endpoints at the fast corner are SRAM inputs (worst
-0.267 ns; -0.646 ns at the slow corner), as the design review expects.
Clock insertion, the input lane skew, the shift mode and detailed routing
were not run. The SRAM figures rest on the kit's abstract views and are
estimates.
