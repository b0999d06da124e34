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
registers to their reset values without changing the running timing;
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
inside the block.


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

The block's Makefile builds the hand-off views from a clean checkout with
make views, into build/views, and the per-lane tables with make
own-checks, into build/own. They are listed below.

===================  ==============================================================
View                 Content
===================  ==============================================================
GDS                  Final layout, merged with the cell and SRAM layouts
LEF                  Abstract with pins, obstructions on Metal1 to Metal5 and
                     TopMetal1, and the supply straps
Liberty              Timing model of the block at the slow, typical and fast
                     corners, each written alone, from the functional
                     constraints without the input driving cell on the clock
                     pins. Paths with -through or -to exceptions are left out
                     of the model, which can make it tighter than the block.
Netlist              Final Verilog netlist with the scan chains stitched
SPEF                 Parasitics extracted from the final layout, at each corner
SDC                  One constraint file for each mode, func and shift
Per-lane skew table  For each input port and corner, each of the 16 lanes with
                     its clock arrival, data arrival and clock minus data, taken
                     from the extracted database
===================  ==============================================================

The block is ready for integration when the sign-off run passes and every
lane in the skew table is within the input budget. Until then the README
states that it is not signed off.
