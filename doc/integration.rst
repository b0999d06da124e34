=====================
vwc Integration Notes
=====================

1 Block
=======

The vwc block is delivered as one hardened macro, 3109.92 x 2090.34 um, with its
pins on all four edges and no use of TopMetal2. It connects to the memory
controller on the south edge, to three video inputs on the west edge, to six
tile outputs on the east edge, and to the APB bus, the scan controller and
the on-screen display engine on the north edge. A 136-bit pass-through bus
runs from the memory controller to that engine across the block.

The ports, their budgets and the register map are specified in the vwc
Interface Specification. The design, its floorplan and its clocking are in
the vwc Design Specification. These notes list what the chip must provide
and what it receives.


2 Memory controller
===================

The memory controller's port must behave as listed below. The bench's
memory model does the same.

===============================  ==============================================
Subject                          Requirement
===============================  ==============================================
Handshake                        Valid and ready on both the request and the
                                 read response channel. A response is held
                                 while mem_rsp_ready is low.
Order                            Requests are completed in the order in which
                                 they were accepted, and read data is
                                 returned in that order.
Reset                            core_rst_n is also the reset of the port.
                                 While it is asserted, every request that was
                                 accepted and not completed is dropped, and no
                                 read response follows for it.
Responses                        One response per read, none per write, and
                                 none with no read outstanding.
Addressing                       mem_req_addr is a 128-bit word address. Each
                                 write is a whole word.
Bandwidth                        At least 55% of core cycles in the sustained
                                 workload, with no more than 64 reads in
                                 flight.
Read latency                     Below 188 core cycles on average at full
                                 load.
===============================  ==============================================

The read latency follows from the bandwidth. The workload reads on 34% of
core cycles, and with at most 64 reads in flight the average latency must
stay below 64 / 0.34 = 188 core cycles. A longer latency costs output
bandwidth, and the tiles show black pairs counted in UNDERRUNS.

The frame buffers take SRC_STRIDE x SRC_HEIGHT words each, nine buffers in
all, 2,332,800 words (37.3 MB) for three 1080p sources. SRC_BASE resets to 0,
so a source whose video runs before its registers are programmed writes from
word address 0 up. Software must program a source's SRC_BASE, SRC_GEOM and
SRC_STRIDE before the chip releases its vinN_rst_n, or the chip must reserve
the first 1.84 MB of the address space for the block.


3 On-screen display pass-through
================================

pt_in enters on the south edge at x = 2,000 to 2,280 um and pt_out leaves on
the north edge at the same x. pt_out is pt_in delayed by two rising edges of
core_clk. The two register stages are two of the display engine's pipeline
stages, and the engine's own timing must count them. The first stage is
placed beside the south pins and the second beside the north pins. The chip
must meet the 3.0 ns input and output delay at both ends. Both stages are
reset to 0 by core_rst_n.


4 Clocks
========

All five clocks are asynchronous to each other. Each enters at the pin listed
below, in die coordinates, and its tree inside the block starts there.

==========  =====  ======================================================
Clock       Edge   Entry point
==========  =====  ======================================================
core_clk    south  x = 1,400 um, the centre of the memory port pins
vin0_clk    west   y = 30 to 102 um, with vin0_data and vin0_rst_n
vin1_clk    west   y = 332 to 404 um, with vin1_data and vin1_rst_n
vin2_clk    west   y = 635 to 707 um, with vin2_data and vin2_rst_n
vout_clk    east   y = 937 to 1,009 um, at output FIFO 3's channel
pclk        north  with the APB pins
==========  =====  ======================================================

Each vinN_clk must arrive at its pin with its data inside the input budget
(data changes 1.5 ns to 6.7 ns after the clock edge at the pins), so the
chip routes each clock and its 16 data bits as one matched group. core_clk
comes from the memory controller, and the memory port and pass-through
budgets assume its tree in the controller is balanced with the block's
insertion. In shift mode every clock pin runs at 25 MHz.


5 Resets
========

Each reset is asserted asynchronously and must stay low for at least 400 ns
while all clocks run. Resets can be asserted and released in any order, and
each domain can be reset alone. The start-up sequence listed below avoids
writes to unprogrammed buffer addresses and meets the rule for the output
timing registers.

====  =====================================================================
Step  Action
====  =====================================================================
1     Assert all resets with all clocks running, for at least 400 ns.
2     Release core_rst_n, with the memory controller's port, and presetn.
3     Wait until STATUS LIST_BUSY reads 0, 256 core cycles after release.
4     Program the output timing registers, BG_COLOR, BEZEL, the source
      registers and the windows.
5     Release vout_rst_n.
6     Release vinN_rst_n for each source that is programmed.
====  =====================================================================

The output unit takes the output timing registers OUT_H_TOTAL, OUT_V_TOTAL
and OUT_V_ACTIVE when vout_rst_n is released and keeps them until its next
reset. To change the output timing later, the chip asserts vout_rst_n,
software writes the registers, and the chip releases it at least two
vout_clk periods after the last write ends. A core reset alone returns the
registers to their reset values without changing the running timing, so
software writes them again before the next vout reset. The output then starts at the first
blanking line, and composed video returns at the first line 0 that follows.
The release of vout_rst_n sets the phase of the output frame, which is how
the wall is aligned to an external genlock reference.


6 Scan
======

The block has 17 scan chains on scan_in[16:0] and scan_out[16:0]: chains 0
to 11 on core_clk, 12 to 14 on vin0_clk to vin2_clk, 15 on vout_clk and 16 on
pclk. scan_mode bypasses the reset synchronizers, so the reset pins act on
the flops directly, and it enables the clock gates. scan_en selects shift.
In functional use both are tied to 0. In shift mode all clock pins run at
25 MHz, and the tester side takes 16 ns of the 40 ns period at each scan
port. The SRAMs are not in the chains and their BIST inputs are tied off
inside the block. The reset pins must be held inactive while the chains
shift and changed only with the clocks stopped, because in scan_mode they
act on the flops directly. The shift-mode constraints therefore give them
no hold check.


7 Power
=======

The block's VDD and VSS pins are its TopMetal1 straps, which run north to
south. The block uses no TopMetal2, which is left to the chip. The chip's
TopMetal2 straps are assumed to run east to west with one VDD and one VSS
strap every 100 um. The block is analysed with its feed points where those
straps cross its TopMetal1 straps of the same net, about 20 rows over the
die height. If the chip's straps run otherwise, the block's static IR drop
must be analysed again.

The block holds its static drop within 3% of the supply on each rail,
measured from the feed points. The drop in the chip's grid up to the feed
points adds to it, so the chip's own budget must leave room for the block's
3%.


8 Hand-off views
================

The hand-off views are built from a clean checkout with ``make views``,
into build/views. The target runs the layout flow only for results that are
missing, extracts the parasitics, runs the clock report for the lane tables,
writes the views from the routed database and reads them back. On the
current layout a run with the parasitics up to date took 3 min 9 s, of which
the read-back took 1 min. Extraction of the three corners adds about
3.5 min. The files are listed below.

==============================  ===============================================
File                            Content
==============================  ===============================================
vwc.gds                         Final layout, merged with the cell and SRAM
                                layouts
vwc.lef                         Abstract with pins, obstructions on Metal1 to
                                Metal5 and TopMetal1, and the supply straps
vwc.v                           Final netlist with the scan chains stitched
vwc_slow_1p08V_125C.spef        Parasitics at maximum RC
vwc_typ_1p20V_25C.spef          Parasitics at nominal RC
vwc_fast_1p32V_m40C.spef        Parasitics at minimum RC
vwc_func.sdc                    Functional-mode constraints
vwc_shift.sdc                   Scan-shift constraints
vwc_func_slow_1p08V_125C.lib    Timing model, functional mode, slow corner
vwc_func_typ_1p20V_25C.lib      Timing model, functional mode, typical corner
vwc_func_fast_1p32V_m40C.lib    Timing model, functional mode, fast corner
vwc_shift_slow_1p08V_125C.lib   Timing model, shift mode, slow corner
vwc_shift_typ_1p20V_25C.lib     Timing model, shift mode, typical corner
vwc_shift_fast_1p32V_m40C.lib   Timing model, shift mode, fast corner
vwc_lane_skew_vin0.csv          Per-lane skew table of vin0_data
vwc_lane_skew_vin1.csv          Per-lane skew table of vin1_data
vwc_lane_skew_vin2.csv          Per-lane skew table of vin2_data
==============================  ===============================================

The corners are named by the standard cells' Liberty. At the fast corner the
SRAM models are characterized at -55 C, against -40 C for the cells. The
folder build/views/work holds the logs of every step and is not handed off.

The block is ready for integration when the sign-off run passes and every
lane in the skew table is within the input budget. Until then the README
states that it is not signed off.


8.1 Netlist and parasitics
--------------------------

The netlist is written from the final layout without its fill cells. It
keeps the 20 antenna diodes (sg13g2_antennanp) that the router placed,
because the parasitics connect their pins. It is otherwise the routed
netlist that the equivalence check proves equal to the RTL.

Each SPEF is the sign-off run's extraction of its corner where that is newer
than the final layout, else the project's own extraction. The slow corner
takes maximum RC and the fast corner minimum RC, 12% either side of the
platform's nominal rules.


8.2 Constraints
---------------

The source constraints of both modes take their port budgets from the mean
clock arrival at the registers, through a procedure of the sign-off
installation that exists only on the build machine. The view of each mode is
therefore written by the layout tool's timer after it has read the source
constraints on the routed layout, with all three corners loaded and the
clock tree taken as built. The procedure's effect then stands in plain SDC
commands. The forms that differ from the source are listed below.

================================  =============================================
Source                            View
================================  =============================================
Budget from the mean clock        ``-reference_pin`` on one register clock pin
arrival                           per clock, the one nearest the mean arrival
                                  at all three corners
Clock tree built                  ``set_propagated_clock`` on all six clocks
Loops over ports and chains       One delay command per port and per min or
                                  max
Driving cell and load on all      One command per port, the driving cell with
ports                             input transitions of 0
Four derate commands              Two, early 0.95 and late 1.05, each for
                                  cells and nets
Hold false path per pair of       One command per launch clock, naming the
clocks                            five others
One exception per reset pin       One command naming the six reset pins
Comments                          None. The reasons of the exceptions stand
                                  in the source constraints.
================================  =============================================

The written constraints were compared with the source on the current layout,
and every count below is the same in both. Exceptions are counted by their
pairs of start and end points, because the timer joins commands with a
common start. In the functional mode 85 exception commands become 51, and in
the shift mode 72 become 38.

=====================================================  ======  ======
Constraint                                             func    shift
=====================================================  ======  ======
Clocks                                                 6       6
Clock uncertainties (clock and setup or hold)          12      12
Case analysis on scan_en and scan_mode                 2       2
Input delays (port and min or max)                     756     756
Output delays (port and min or max)                    884     884
Driving cells (input ports)                            392     392
Loads (output ports)                                   442     442
Maximum delay between clocks (pairs)                   30      30
Maximum delay from reset pins                          6       6
Maximum delay from reset synchronizers (cells)         7       0
Hold false paths between clocks (pairs)                30      30
Hold false paths from reset pins                       6       6
Multicycle paths from SRAM read ports (setup, hold)    12      0
Maximum fanout limit                                   8       8
=====================================================  ======  ======

In both the source and the view, the six reset inputs have no input delay
(they are bounded by set_max_delay) and nine endpoints are unconstrained.
These are the D pins of the first stages of reset synchronizers whose input
is tied high.


8.3 Timing models
-----------------

Each timing model is written in a session with one corner, because with
several corners loaded every model takes the slow delays. It is written from
the source constraints of its mode, with the clock tree taken as built and
without the input driving cell on the clock pins, which the model would
otherwise count into every arc from a clock pin. Paths with -through or -to
exceptions are left out of the model, which can make it tighter than the
block.


8.4 Lane tables
---------------

Each lane table is written by the clock report from the extracted database
in the functional mode, with one row for each corner and lane. The columns
are listed below, in ns.

==============  =============================================================
Column          Content
==============  =============================================================
corner          slow, typ or fast
lane            Bit of vinN_data, 0 to 15
capture_flop    Register that captures the bit
clock_early_ns  Earliest clock arrival at the capture flop
clock_late_ns   Latest clock arrival at the capture flop
data_min_ns     Earliest data arrival at the capture flop
data_max_ns     Latest data arrival at the capture flop
hold_side_ns    Late clock minus earliest data
setup_side_ns   Early clock minus latest data
==============  =============================================================

A table is written only when every corner was measured, and a missing table
stops ``make views``. A missed clock target does not stop it, so that the
hand-off can go on from the best layout. The clock report's verdict then
stands in the log of the run.


8.5 Read-back
-------------

``make views`` ends by reading the views back in OpenSTA, in a fresh session
for each mode. Each session loads the handed-off netlist with the kit's
slow-corner Liberty, the slow SPEF, the view SDC of its mode and that mode's
three timing models, and nothing of the build machine. The step fails in the
cases listed below.

===================  ==========================================================
Check                Fails when
===================  ==========================================================
Load                 Any error or warning is given, among them a name in the
                     SDC or SPEF that matches nothing
Stand-alone SDC      The view SDC sources a file or requires a package
Clocks               A clock differs in name, period or source from the source
                     constraints on the routed layout
Constraint gaps      check_setup lists an object that it does not list for the
                     source constraints, or the reverse
Abstract             A port of the netlist has no pin in vwc.lef
Lane tables          A table lacks one of the 16 lanes at a corner
===================  ==========================================================

The abstract and the lane tables are checked in the functional session. The
read-back was seen to fail on a view SDC in which one port was misspelt, and
on a plain copy of the source constraints, which loads on the build machine
alone.
