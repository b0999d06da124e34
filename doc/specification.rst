========================
vwc Design Specification
========================

1 Design
========

The vwc block is the video wall compositor of a control-room wall
controller. It captures three source-synchronous video inputs, keeps each
source in three frame buffers in external DRAM, and composes windows of
those sources onto a wall of six 1280x720p60 tiles, three wide and two high,
that run on one genlocked output timing. The block is built flat as one level
named ``vwc`` on IHP SG13G2 with a 133.33 MHz core clock, about 110,000 cells
and twelve SRAM macros.

Video enters on the west edge. Each capture unit decodes the timing codes of
its port and fills an input FIFO. The frame-store manager packs the pixels
into 128-bit words and writes them to DRAM through the memory port on the
south edge. Once per output line the window scanner broadcasts the window
list to six resolvers, one per tile, and each resolver turns its next tile
line into spans in the line-request queue. Six fetch engines read the spans'
pixels back from DRAM, a common return aligner places them in the six output
FIFOs, and the output unit sends the tiles out of the east edge. Software
programs the block through an APB3 port on the north edge. A 136-bit
pass-through bus from the memory controller to the on-screen display engine
crosses the block from south to north.

The ports, the video format and the registers are specified in the vwc
Interface Specification. The notes for chip integration are in the vwc
Integration Notes.

1.1 Units
---------

The units, their clocks and a first cell estimate at WINDOW_SLOTS = 16 are
listed below. Cell counts are estimates until the first synthesis.

================  =====  ===========  ============  ===================================================
Unit              Count  Clock        Cells (est.)  Function
================  =====  ===========  ============  ===================================================
vwc_capture       3      vinN_clk     4,500         Capture flops, code decoder, pixel pairs, FIFO write
vwc_frame_store   1      core_clk     5,000         FIFO read sides, packing, buffer roles, write addresses
vwc_apb_regs      1      pclk, core   4,000         APB3 slave, handshake into the core, registers
vwc_window_scan   1      core_clk     1,000         Window list, one broadcast pass per output line
vwc_resolver      6      core_clk     72,000        Window slots, priority at 8 pixels per cycle, spans
vwc_line_queue    1      core_clk     2,000         Six queue regions, write and read arbiters
vwc_fetch         6      core_clk     7,000         Spans to read requests, credits, tracking entries
vwc_mem_port      1      core_clk     3,000         Request arbiter, port registers, return order
vwc_return_align  1      core_clk     10,000        Six tile lanes, background insertion, FIFO writes
vwc_output        1      vout_clk     4,500         Output timing, six tile pipelines with timing codes
vwc_passthru      1      core_clk     600           Two register stages of the 136-bit bus
Wrappers                 all          1,000         Synchronizers, reset synchronizers, clock gates
Hold delay cells         core, vinN   2,000         SRAM input hold, section 7.4
Total                                 116,600
================  =====  ===========  ============  ===================================================

1.2 Sizing parameter
--------------------

The parameter WINDOW_SLOTS of the top module sets the number of window slots
in each resolver. It is the most windows that one tile line can show, and it
sets most of the resolver area. Its range is 6 to 20 and the planned value is
16. The count is measured at the first synthesis, and WINDOW_SLOTS is then set within its range
to come nearest 110,000 cells.

The first synthesis gave 67,204 cells at 6 slots, 86,967 at 16 and 95,521 at
20, about 2,150 cells a slot, so six slots take 23% off the count at 16
rather than the 40% first estimated. WINDOW_SLOTS is 20, the top of its
range. The design then stays under the planned size, because each resolver
came out at about 7,100 cells at 16 slots against the 12,000 of the first
estimate. No logic was added to close the gap. With the later fixes,
synthesis gives 99,009 cells (run so-15), 10.0% under the plan.

The project's cell count check (make cell-count) counts the cells of the
flat synthesized netlist, macros aside, and reads "about 110,000" as within
10%, from 99,000 to 121,000 cells. 99,009 passes it by 9 cells.

1.3 RTL freeze
--------------

The RTL was frozen at commit 77cb8f2, and the outline of section 10.1 was
computed from the placement of that RTL. A later change of the RTL needs a
reason from a report, a review or a failing test, and is listed with it in
the commit that makes it. The changes made since are listed below.

=======  ==============================================  ==============================================
Change   Reason                                          Effect
=======  ==============================================  ==============================================
APB      Bench run of presetn alone: the first transfer  The APB side adds wait states until its copy
settle   after the release saw PSLVERR while the core    of the core reset state is valid, two pclk
         was running                                     edges after release (commit ab7a71b)
Output   Review of the core reset alone: it returned     The output unit keeps the timing taken at the
timing   the output timing registers to their reset      release of vout_rst_n (section 6.1), and the
kept     values, which changed the running output        scanner composes the lines of that timing
         timing and phase mid-frame
Reset    Sign-off crossing report: every reset pin       The domain's reset comes from the second
path     reached all its domain's registers through an   synchronizer flop alone outside scan_mode
         AND gate beside its synchronizer (21,730
         registers for core_rst_n)
Fetch    Review of the crossings near a reset: a         The scanner starts a list access only with
after    WIN_FETCH waiting for a list pass that a vout   no list read in flight (commit 3577f78)
reads    reset cut short returned another window
APB      Review of the crossings near a reset: a read    The read data register has no reset, so the
read     whose acknowledge was crossing when core_rst_n  read returns the value read (commit 3577f78)
data     fell ended with PSLVERR = 0 and data 0
kept
Held     Review of the crossings near a reset: presetn   The held address, direction and data have
request  cleared the held request while the core could   no reset, and presetn clears only the
kept     copy it, so a write could reach another         request flag (commit 3577f78)
         register
Publish  Bench run of a memory stall at a frame's end    A frame is published once the memory port has
after    (test=stall): the frame was published while     transferred its last write, and the source
last     its last writes still waited in the block, and  takes no more words from its input FIFO until
write    a frame start then showed a torn row            then
=======  ==============================================  ==============================================


2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The five clocks are asynchronous to each other. They are listed below.

=============================  ==================  =====  ==========  ==========================================
Clock                          Frequency           Edge   Reset       Sinks
=============================  ==================  =====  ==========  ==========================================
core_clk                       133.33 MHz, 7.5 ns  south  core_rst_n  Most registers, core-side SRAM ports    
vin0_clk, vin1_clk, vin2_clk   74.25 MHz, 13.468   west   vinN_rst_n  Capture unit N, input FIFO N write port
vout_clk                       74.25 MHz, 13.468   east   vout_rst_n  Output unit, output FIFO read ports
pclk                           50 MHz, 20 ns       north  presetn     APB slave
=============================  ==================  =====  ==========  ==========================================

core_clk comes from the memory controller at its DRAM word rate, and the
memory port and the pass-through are synchronous to it. Each vinN_clk is
forwarded with its video port. vout_clk is the wall's genlock reference.

2.2 Modes
---------

The block has two modes. In ``func`` each clock runs at its own frequency
and scan_en and scan_mode are 0. In ``shift`` all clock pins run at 25 MHz,
scan_en and scan_mode are 1, and the scan chains shift (section 13). With
every clock pin at 25 MHz and scan_mode = 0, the block works as in ``func``,
and the figures given in time or rate hold only at the clocks of section 2.1.

2.3 Reset structure
-------------------

Each clock domain has its own active-low reset pin. The pin clears the two
flops of its domain's reset synchronizer (vwc_reset_sync) asynchronously, and
the domain's registers take their reset from the second flop, so a reset is
asserted at once and released on the domain's clock. No other register sees
the pin. In scan_mode the synchronizer is bypassed and the pin drives the
registers directly.

A domain that must react to another domain's reset takes that pin through a
two-flop synchronizer (vwc_sync) and applies the result as a synchronous
clear for as long as it is asserted. The receiving domains are listed below.

==========  ==========  ========================================================
Reset       Clock       Cleared there
==========  ==========  ========================================================
vinN_rst_n  core_clk    Read side of input FIFO N, source N of the frame store
core_rst_n  vinN_clk    Write side of input FIFO N
core_rst_n  vout_clk    Read sides of the output FIFOs, output unit
core_rst_n  pclk        APB slave, which then answers with an error
vout_rst_n  core_clk    Write sides of the output FIFOs, output path from the
                        scanner to the aligner
==========  ==========  ========================================================

The output timing synchronizers in the vout domain are the one exception.
core_rst_n clears them asynchronously through a reset synchronizer of their
own, so that they hold the registers' reset values while the core is in
reset (section 6.1). presetn does not reach the core. The core sees an APB
reset only as the fall of the request, through its request synchronizer.

A reset of either domain produces no event at a crossing. The receiving
side masks its event crossings while it sees the sending domain's reset, and
the sending side holds its toggle at 0 while it sees the receiving domain's
reset. An event sent while the other domain is in reset is lost. STATUS
VBLANK can read 1 after a core reset until the first LINE0_START.

2.4 Minimum reset length
------------------------

Each reset pin must stay asserted for at least 400 ns while all clocks
run. The figure is derived from the clear that each receiving domain
needs and from the slowest clock that can receive it.

A receiving domain needs its clear for 8 cycles of its clock. The terms are
listed below.

=========================================================  ======
Term                                                       Cycles
=========================================================  ======
Flush the two-flop synchronizers of the other domain        2
Edge detectors behind the event crossings                   1
Finish a two-cycle SRAM read or a two-word list write       2
Margin for the registered fan-out of the clear              3
Clear needed in the receiving domain                        8
Shortening in the two-flop synchronizer                     2
Pin length in cycles of the receiving clock                 10
=========================================================  ======

The synchronizer delays the assertion by up to three cycles and the release
by at least one, so the clear that it delivers can be two cycles shorter
than the pin pulse. The slowest receiving clock is pclk at 50 MHz in
functional operation, and 25 MHz on all clock pins when a tester drives the
clocks at the shift rate. Ten cycles at 25 MHz give 400 ns. In functional
operation 400 ns is 20 pclk, 29 vinN_clk or vout_clk, and 53 core_clk cycles,
so each receiving domain sees its clear for at least 18 of its cycles.

2.5 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other clocks running and the other domains
working. No port accepts a transfer while the logic behind it is in reset,
and outputs are held at 0 while their domain is in reset. The effect of each
reset alone is given below.

==========  ======================================================================
Reset       Effect
==========  ======================================================================
vinN_rst_n  Capture unit N is idle. Input FIFO N is cleared on both sides. The
            frame store abandons source N's frame in progress without publishing
            it, keeps the source's buffer roles, and stores nothing until the
            first active line after a clean blanking line (section 5.2). A
            frame whose last writes the memory port has not yet transferred is
            still in progress. Its writes already taken still reach the write
            buffer. Other sources, the outputs and the APB slave are not
            affected.
core_rst_n  All core registers return to their reset values. Buffer roles become
            R = 0, N = 0 (not valid), W = 1 for each source. The window list is
            cleared by hardware in the 256 cycles after release, with STATUS
            LIST_BUSY set. Input and output FIFOs are cleared on both sides. The
            memory controller drops all requests that it has accepted and not
            completed, so no read returns after a core reset. The output unit
            stops popping and shows black active pixels with normal timing codes
            until the output path restarts (section 6.11). Capture units keep
            running and resume at the first SAV after their FIFO clear, with the
            loss flag set. The APB slave answers all accesses with PSLVERR.
vout_rst_n  The output unit is in reset and all voutT_data are 0x0000. Output
            FIFOs are cleared on both sides. The core output path abandons the
            frame and makes no new reads after the few already taken (vwc
            Interface Specification, section 4.3). Reads already accepted by
            the memory controller still return and are accepted and
            discarded. Inputs, the frame store and the APB slave are not
            affected.
presetn     The APB slave is idle with apb_pready low. An access that the core
            has not taken from the synchronized request is dropped. One that it
            has taken completes. A list access among them still waits for a
            list pass in progress, and then a commit makes both of its list
            writes and a fetch loads WIN_DATA0 to WIN_DATA3. Registers keep
            their values.
==========  ======================================================================

When several resets overlap, each has the effect above, and the order of
their release is free.

2.6 Release
-----------

The synchronized reset is released on the second rising edge after the pin
rises, or on the third if the first flop resolves late. A port of the domain
can accept a transfer from the next edge on, except the APB port, which
answers from the third edge (vwc Interface Specification, section 6.1).
Another domain sees the release one to three cycles of its clock later. The
testbench makes an access in the first cycle after each release.


3 Video format
==============

The input ports and tile outputs carry 16-bit 4:2:2 video with embedded
timing reference codes. The word layout, line layout and codes are specified
in the vwc Interface Specification, section 3.

Two input formats are supported, 720p60 and 1080p30, both at 74.25 MHz. The
capture unit needs no knowledge of the format, because it counts nothing but
pixel pairs, and the frame store cuts or pads each line to the source's
programmed width. The output format is 720p60 with a fixed active width of
1280 pixels. Its totals are programmable for genlock.

In 4:2:2 the chroma byte is Cb on even pixels and Cr on odd ones. Window x,
window width, crop x and bezel x are therefore held as even values (bit 0
reads 0), so that a window never swaps Cb and Cr. The background colour is
held as Y, Cb and Cr.


4 Capture and markers
=====================

Each capture unit takes vinN_data into a 16-bit capture flop with no logic
before it. A decoder finds the timing codes on the Y byte (FF, 00, 00, XY) and
uses H to tell SAV from EAV and V to tell blanking from active lines. It
ignores F and the protection bits.

The unit writes 32-bit words into input FIFO N. At each SAV, on active and
blanking lines alike, it writes one marker word. Between an active-line SAV
and the next EAV it writes one word for each pixel pair, and the lone last
pixel of an odd line is dropped. Markers let the frame store find lines and
frames in the word stream itself, so that a short, long or broken line
affects only that line. The two word types are defined below.

===========  ===========================================================================
Word         Bits
===========  ===========================================================================
Pixel word   [31:16] pixel 2k+1, [15:0] pixel 2k, counted from the first active pixel
Marker word  [31:25] 0, [24] loss, [23:16] 0x00, [15:8] 0xFF, [7:0] XY code
===========  ===========================================================================

Active video never carries FF in the Y byte, and an active pixel that does
is stored with Y = FE. A word with FF in bits 15:8 is therefore always a
marker.

When input FIFO N is full, the word is dropped, and the unit drops all words
up to the next SAV. That SAV's marker carries loss = 1. After a clear of the
FIFO from either side, the first marker written also carries loss = 1.


5 Frame store
=============

5.1 Address layout and packing
------------------------------

Each source s has a width SRC_WIDTH (pixels, a multiple of 8), a height
SRC_HEIGHT (lines), a line stride SRC_STRIDE (128-bit words) and three buffer
base addresses SRC_BASE[s][b]. Pixel (x, y) of buffer b lies in the word at
address

    SRC_BASE[s][b] + y * SRC_STRIDE[s] + x / 8

in bits 16 * (x mod 8) + 15 down to 16 * (x mod 8). Four FIFO words make one
128-bit write, with the first FIFO word in bits 31:0. A buffer takes
SRC_STRIDE x SRC_HEIGHT words, 115,200 for 720p (1.84 MB) and 259,200 for
1080p (4.15 MB). SRC_STRIDE must be at least SRC_WIDTH / 8.

The frame store reads each input FIFO at most one word per two cycles. That
is 66.7 M words/s against the 37.1 M words/s of a source at full rate.

5.2 Lines and frames
--------------------

Each source is in one of two states. In SYNC nothing is stored. In ACTIVE a
frame is being written at row y. A flag records whether the last marker was a
clean blanking marker (V = 1 and loss = 0). Markers drive the source as
listed below.

===============  ============================================  ======================================
Marker           In SYNC                                       In ACTIVE
===============  ============================================  ======================================
V = 1, loss = 0  Set the flag                                  Finish the line, publish the frame,
                                                               go to SYNC with the flag set
V = 0, loss = 0  Start the frame at y = 0 if the flag is set,  Finish the line, y = y + 1, start
                 then clear the flag                           the next line
loss = 1         Clear the flag                                Abandon the frame, go to SYNC
===============  ============================================  ======================================

A clear from vinN_rst_n puts the source in SYNC with the flag cleared, and a
core reset puts all sources in SYNC. A frame therefore starts only at the
first active line after a clean blanking line.

Pixel words are written from x = 0. Words beyond SRC_WIDTH are cut. When a
line finishes, the rest of the line up to SRC_WIDTH is padded with 0x1080
pixels. Rows with y at or above SRC_HEIGHT are not written. A frame with fewer
rows than SRC_HEIGHT is still published if no loss occurred, and its missing
rows keep older contents. A frame is published only after its last write has
been accepted by the memory port. Until then the source takes no more words
from its input FIFO.

5.3 Buffer roles
----------------

Each source has three buffers in the roles read (R), newest complete (N, with
a valid bit) and write (W). After a core reset R = 0, N = 0 with valid 0, and
W = 1. The roles change on two events, listed below.

========================  ===========================================================
Event                     Change
========================  ===========================================================
Frame published           N = W, N valid = 1, W = the lowest index not in {R, N}
Output frame start        R = N, if N is valid
Both in one cycle         The reader move is applied first, and the writer then
                          chooses against the updated R and N
========================  ===========================================================

W never equals R, and the bench asserts it. An abandoned frame keeps its W
buffer, and the next frame is written over it. Until a source's first
published frame has been taken by a frame start, its windows show whatever
buffer 0 holds. Software keeps such windows disabled until SRC_STATUS shows
N valid.

5.4 Memory arbitration
----------------------

The memory port serves one write channel from the frame store and six read
channels from the fetch engines. A pending write wins when any input FIFO
holds more than 256 words. Otherwise the fetch engines are served in
round-robin order, and a pending write is served only when no fetch request is
pending. At most 64 reads are outstanding, and the tile of each accepted read
is kept in a 64-entry return-order FIFO. Occupancy is the share of core cycles
with mem_req_valid and mem_req_ready both high.


6 Output path
=============

6.1 Output timing and events
----------------------------

The output unit generates one timing for all six tiles from OUT_H_TOTAL,
OUT_V_TOTAL and OUT_V_ACTIVE, with an active width of 1280 pixels. It takes
the three values, through synchronizers, in the first vout_clk cycle after
its reset ends, and keeps them until its next reset. The window scanner
composes as many lines per frame as that timing shows: the output unit's
copy of OUT_V_ACTIVE returns to the core through a synchronizer, and it
changes only while a vout reset clears the output path. A core reset, which
returns the registers to their reset values, therefore leaves the running
timing and its phase unchanged. After the vout reset ends, the timing starts
at h = 0 of line v = OUT_V_ACTIVE, the first blanking line, and a frame start
follows at once.

The synchronizers sample the registers on the rising edge of vout_clk
before the one that releases the output unit (section 2.6), at most two
periods (26.9 ns) after vout_rst_n rises. A register write changes the
register in the core before the APB transfer ends, because the acknowledge
still crosses two pclk synchronizer stages, raises apb_pready in the next
cycle and completes the transfer on the edge after that. This takes 60 to
100 ns, the longer figure when the first stage resolves late. A write that
ends up to about 127 ns after the release can therefore be sampled, whole
or in part, since each bit has its own synchronizer. The interface puts the
bound at eight pclk periods (160 ns), which leaves about 30 ns for clock
insertion and setup. A write that ends two vout_clk periods before the
release has changed the register at least 87 ns before the sampling edge.

A core reset clears the output timing synchronizers to the registers'
reset values. One that starts before the output unit has taken its timing,
up to three vout_clk periods (40 ns) after vout_rst_n rises, makes the
unit take the reset timing, or a mix of the two timings if it starts at the
sampling edge itself.

Three events cross between the vout and core domains through toggle
synchronizers (vwc_pulse_sync). They are listed below.

===========  =========  ===============================  ========================================
Event        From       Sent at                          Action
===========  =========  ===============================  ========================================
FRAME_START  vout       h = 0 of line OUT_V_ACTIVE       Each source's reader moves to its newest
                                                         complete buffer. STATUS VBLANK is set.
LINE0_START  vout       h = 0 of line OUT_V_TOTAL - 2    The core starts the frame if its output
                                                         path is idle. STATUS VBLANK is cleared.
FRAME_ACK    core       when the core starts a frame     The output unit arms the coming frame.
===========  =========  ===============================  ========================================

Line 0 is prepared after the buffer move. Window changes made while VBLANK
is 1 are therefore seen in whole from line 0 of the next frame.

6.2 Window list and list pass
-----------------------------

The window list is a single-port 256x64 SRAM holding 128 windows. Window k
takes entry 2k (word 0, its wall rectangle, source and enable) and entry 2k+1
(word 1, its crop origin). Its priority is its index, and a higher index is
on top. After a core reset all entries are 0 and no window is enabled.

For each line v of a frame, from 0 to OUT_V_ACTIVE - 1, the scanner makes one
pass. It reads window 127 down to window 0, word 0 then word 1, one word per
two cycles, and a pass takes 512 cycles. It broadcasts each window to the six
resolvers. A pass starts only when all six resolvers are ready, each with its span
buffer empty and room for 2 x WINDOW_SLOTS + 1 spans in its queue region.
After the last line the path is idle until the next LINE0_START.

APB commits and fetches of the list are served between passes only. A
waiting list access is served before the next pass starts and waits at
most for the end of one pass. A commit writes the two words in consecutive
cycles and takes effect from the next pass.

6.3 Tile geometry
-----------------

Tile T is column c = T mod 3 and row r = T div 3 of the wall. Its origin on
the wall is

    wx0 = 1280 c + BEZEL_X[T],   wy0 = 720 r + BEZEL_Y[T]

and tile pixel x of tile line v shows wall pixel (wx0 + x, wy0 + v).

Window k covers the wall pixels with x <= X < x + width and
y <= Y < y + height, computed without wrap. It shows source pixel

    sx = X - x + crop_x,   sy = Y - y + crop_y

from the read buffer of its source. A window is disabled when its enable bit
is 0, its source field is 3, or its width or height is 0. Software keeps
crop_x + width within SRC_WIDTH and crop_y + height within SRC_HEIGHT. Pixels
outside the source are read from whatever the addresses hold, and the
address arithmetic wraps at 28 bits.

6.4 Resolver and spans
----------------------

During a pass, each resolver tests each broadcast window against its wall
line wy0 + v. A window that covers that line and overlaps the tile
(x < wx0 + 1280 and x + width > wx0) is loaded into a free slot. Slots fill
in scan order. A resolver that runs out keeps the windows of higher
priority and sets its SLOT_OVERFLOW bit.

After the pass the resolver takes 160 groups of 8 pixels, one group per cycle,
with no stall inside the line. The owner of each pixel is the loaded slot of
highest priority that covers it, or the background. A span is a maximal run
of pixels with one owner, and adjacent fragments of two windows remain two
spans. Window edges are even, so a group holds at most four span starts, and a
line holds at most 2 x WINDOW_SLOTS + 1 spans (41 at WINDOW_SLOTS = 20).
A background span carries source 0, source x 0 and source line 0.

6.5 Span buffer sizing
----------------------

Spans leave each resolver through its span buffer and one write arbiter that
serves the six buffers in turn, one queue write per cycle. When all six
resolvers run, each buffer is drained at one span in six cycles.

The spans of a line are not spread evenly. Narrow windows at the left of a
tile can produce all 2 x WINDOW_SLOTS + 1 spans in the first 11 groups, four
per cycle, while the arbiter drains only two of them. The span buffer
therefore holds a whole line, 2 x WINDOW_SLOTS + 1 entries, accepts up to four
spans per cycle, and a resolver starts a line only when its buffer is empty.
The resolver never stalls inside a line.

The cost per line is at most 512 cycles of pass, 160 cycles of groups and
6 x 41 = 246 cycles to drain the last buffer, 918 cycles in all against the
2,963-cycle line. The resolvers keep pace with at least three times the
output rate.

6.6 Line-request queue
----------------------

The queue is two 256x32 two-port SRAMs side by side, used as one 256x64
queue. Tile T uses entries 42T to 42T + 41 as a circular region, so that a
tile whose output FIFO is full never blocks another tile. A region of 42
entries holds the 41 spans of a line at the largest WINDOW_SLOTS. A resolver
waits for room before a line and never inside one. A fetch engine waits while
its region is empty. The read arbiter serves the fetch engines in turn, one
read per two cycles.

Each entry holds one span in bits 48:0, with bits 63:49 zero. The fields are
listed below.

=================  =====  ===================================================
Field              Bits   Value
=================  =====  ===================================================
Background         1      1 for a background span
Source             2      Source of the window
Tile x start       11     0 to 1278, even
Length             11     Pixels, 2 to 1280, even
Source x start     12     Even
Source line        12     sy of the tile line
=================  =====  ===================================================

6.7 Fetch and credits
---------------------

A fetch engine splits a background span into tracking entries of at most four
pixel pairs, with no memory request. It splits a window span into one read
per 128-bit word that holds source pixels sx to sx + length - 1. The first
word address is

    SRC_BASE[source][R] + sy * SRC_STRIDE[source] + sx / 8

with R taken when the request is made. Each word gets a tracking entry with its tile,
first pair (0 to 3) and pair count (1 to 4).

An entry is sent only when the tile's output FIFO has room reserved for its
pairs. The credit is 504 pairs less the pairs reserved and not yet popped,
and it is returned through the FIFO's Gray-coded read pointer as the vout
side pops or discards. The limit stands 8 pairs below the FIFO's 512 entries
because the credit check is registered and can miss the entry issued just
before it. A fetch engine issues at most one word request every three
cycles, against 160 words per 2,963-cycle line.

6.8 Read returns and aligner lanes
----------------------------------

The memory controller returns read data in request order. For each returned
word the aligner takes the tile from the head of the return-order FIFO and
the pixel range from that tile's tracking entries. It hands the word to the
tile's lane when the lane's word register is free, and otherwise holds
mem_rsp_ready low. Background entries go to their lane without a word. The
aligner passes one entry per cycle.

Each of the six lanes shifts its word's pairs into place and writes one pair
per cycle into its own output FIFO, and all six FIFOs can be written in one
cycle. A FIFO entry holds pixel 2j in bits 15:0 and pixel 2j+1 in bits 31:16.
A background pair is {Y, Cr, Y, Cb} from BG_COLOR. A tile line is 640 pairs,
so a lane is busy for about 22% of a 2,963-cycle line. One writer common to
six tiles would need 3,840 cycles per line.

6.9 Output unit
---------------

In an armed frame the output unit pops 640 entries per tile for each active
line, one every two vout_clk cycles, and sends pixel 2j before pixel 2j+1.
The output FIFO read port has a full vout_clk cycle and is read in one cycle.

If a tile's FIFO is empty when an entry is due, the pair goes out as black
(0x1080, 0x1080) and the tile's owed count rises by one. While the owed count
is above zero, each entry read from that FIFO is discarded and lowers the
count, and each pair that falls due is shown black and raises it. Each pair
shown black in an armed frame adds two pixels to UNDERRUNS[T]. The unit reads at up to one entry per cycle while
it owes, twice the display rate, so the stream realigns once memory catches
up. The owed count is kept across lines and frames, holds at least one
frame of entries (21 bits), and is cleared only with the FIFO by a core or
vout reset.

6.10 Frame start, line-0 start and arming
-----------------------------------------

The core output path starts a frame at LINE0_START only when it is idle. It
is idle when the passes of all lines of the previous frame have been made,
the window list clear after a core reset has ended, and no read made
before a vout reset is outstanding. On starting, it sends FRAME_ACK and begins
the pass for line 0. A LINE0_START that finds the path busy is ignored, and
that frame is not started.

The output unit arms a frame only when FRAME_ACK arrives between that frame's
LINE0_START and h = 0 of its line 0. An acknowledge outside that window is
ignored. The core answers within about ten cycles of either clock, two lines
before line 0, so a late acknowledge does not occur in operation. An unarmed
frame pops no entries for display and shows black active pixels with normal
timing codes. Owed entries are still discarded during an unarmed frame.

Each tile gets 640 x OUT_V_ACTIVE entries for each started frame, and the
output unit consumes as many, by pop or as owed, for each armed frame. The
two counts stay equal because a frame is started exactly when it is armed.

6.11 Restart after a reset
--------------------------

After a core reset alone, the output unit disarms the frame in progress, its
FIFOs are empty and its owed counts are 0. Its timing and phase do not
change. It shows black until the first frame that the core starts after its
list clear, and that frame has the lines of the timing in use.

After a vout reset alone, the fetch engines clear their tracking entries,
and the memory port keeps its record of the reads in flight so that it can
accept and discard those that return. The core restarts at the first
LINE0_START after the reset with no read outstanding. No word of the
abandoned frame reaches an output FIFO.


7 Memories
==========

7.1 Macros
----------

The twelve SRAMs are the kit's macros. Each sits behind a wrapper that ties
A_DLY and B_DLY to 1, the BIST inputs to 0 and the bit masks to all ones. On
the two-port macros port A writes and port B reads. The macros are listed
below, with their sizes from the kit's LEF.

================  ===============================  ===============  ========  ========
Instance          Macro                            Size (um)        Port A    Port B
================  ===============================  ===============  ========  ========
u_win_list        RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  core_clk
u_queue_lo, _hi   RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  core_clk  core_clk
u_in_fifo0 to 2   RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  vinN_clk  core_clk
u_out_fifo0 to 5  RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  core_clk  vout_clk
================  ===============================  ===============  ========  ========

The twelve macros cover 1.64 mm2. The flow scripts find them by these
instance names.

7.2 Two-cycle read
------------------

The slow-corner read access in the kit's Liberty is 6.56 to 6.86 ns for the
512x32 macros and 5.15 to 5.57 ns for the 256-word macros, over the tables'
loads and slews. These are figures of the macros' abstract timing models and
are estimates until the first extracted timing. A one-cycle read on core_clk
has 7.5 - 0.25 = 7.25 ns. With the 5% derate the 512x32 access takes up to
7.20 ns and leaves nothing for setup. The 256-word access leaves about 1.4 ns,
too little for the wire to readers in the centre of the die.

All core_clk read ports are therefore read in two cycles. A read is never
followed by an access of the same port in the next cycle, and its data is
taken into a register with no logic before it on the second edge. The
constraints carry a multicycle path of 2 (hold 1) from each such clock pin
through DOUT, with its reason written beside it. Each wrapper asserts the idle
cycle, and each bench run checks the rule. The output FIFO read port on
vout_clk has 13.468 - 0.40 = 13.07 ns and is read in one cycle.

7.3 Port collisions
-------------------

The macros have no collision logic. An entry is read only after the cycle of
its write has passed and the write pointer has crossed to the read side. An
entry is written again only after its read data has been captured and the
read pointer has crossed back. The two ports of a two-port macro therefore
never access one entry in the same cycle, nor during a read in progress.

7.4 Hold at SRAM inputs
-----------------------

The macros need long hold times at their inputs. The kit's Liberty gives the
figures below.

================  ====================  ===================
Input             Slow corner (ns)      Fast corner (ns)
================  ====================  ===================
DIN, BM           0.50 to 1.22          0.10 to 0.48
ADDR              0.31 to 1.38          0.03 to 0.64
MEN, WEN, REN     up to 0.94            up to 0.49
================  ====================  ===================

A flop on the same clock tree gives about 0.3 ns of clock-to-output, and about
1 ns must be made up at the slow corner. The bit masks and BIST inputs are
tied, which leaves about 665 inputs driven from flops (470 on core_clk, 129
on the vinN_clk write ports and 66 on the vout_clk read ports). They need
about 2,000 delay cells, unless they are launched on the falling edge of the
macro's clock. Delay cells were chosen: the hold repair after the clock
tree inserts them, and it closed every SRAM input at both corners in the
first routed run (route-1), where the worst input had missed by 0.26 ns at
the fast corner and 0.65 ns at the slow one before repair. No pin is
launched on the falling edge.


8 Throughput
============

8.1 Sustained workload
----------------------

The sustained workload has three 1080p30 sources at full rate and all six
tiles covered by windows, with at most four visible window fragments per tile
line at unaligned positions. A 720p60 output line is 1,650 clocks at
74.25 MHz, 22.2 us or 2,963 core cycles. A 1080p30 input line is 2,200 clocks,
29.6 us or 3,950 core cycles.

8.2 Memory port occupancy
-------------------------

The occupancy of the memory port in the workload is derived below.

================  =================================================  ========
Traffic           Derivation                                         Share
================  =================================================  ========
Writes            3 x 240 words per 3,950 cycles                     18.2%
Reads, aligned    6 x 160 words per 2,963 cycles, active lines       32.4%
Reads, span ends  6 x 8 extra words per 2,963 cycles                 1.6%
Total                                                                52.2%
================  =================================================  ========

Each of the four fragments of a tile line can touch one partial word at each
end, hence eight extra words. The total leaves 2.8 points below the
specification's 55%.

8.3 Resolver and queue rate
---------------------------

A resolver line needs at most 918 of the 2,963 cycles of an output line
(section 6.5). The read arbiter of the queue needs at most 6 x 41 x 2 = 492
cycles per line.

8.4 FIFO sizing
---------------

Each FIFO holds 512 words of two pixels, 1,024 pixels or 13.8 us at the pixel
rate. At the input this covers 1,839 core cycles without a write grant. The
write priority starts at half full, with 6.9 us (920 cycles) still in hand.
At the output it covers the memory latency and the turn of the fetch
engines, and it holds 80% of a tile line.

8.5 Bench figures
-----------------

The workload run of the testbench prints three figures, measured over two
whole output frames after the first complete source frame. They are listed
below with the specification's limits.

==================================  ===========  ==========================================
Figure                              Limit        Meaning
==================================  ===========  ==========================================
mem_occupancy_pct                   at most 55   Read handshakes per core cycle of active
                                                 output lines, plus write handshakes per
                                                 core cycle at the sources' full line rate,
                                                 percent
resolver_pixels_per_cycle           at least 8   1280 over the most cycles from a line's first
                                                 group to its last, over resolvers and lines
tile_underruns                      0            Active output pixels shown black because
                                                 the entry was late
==================================  ===========  ==========================================

The bench's frames are short, with four active lines in an output frame of
seven and six active lines in a source frame of seven, to keep its run time
down. The reads of each frame's first output line are made in the vertical
blanking before it, and the sources rest one line in seven. The share of
handshakes in the active output lines alone (41.55% in the workload run)
therefore understates the specified workload, in which 720 of 750 output
lines are active and the sources send at the full line rate of section 8.2.
The figure counts the reads of whole frames against their active lines and
scales the writes by the sources' frame length over their active lines
(7/6), which gives the shares of section 8.2 for the specified workload.


9 Timing budgets
================

9.1 Corners and margins
-----------------------

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the fast
corner, both with 5% on-chip variation. The uncertainties are listed below.

===============================  ==========  =========
Clock                            Setup (ns)  Hold (ns)
===============================  ==========  =========
core_clk                         0.25        0.05
vin0_clk to vin2_clk, vout_clk   0.40        0.05
pclk                             0.60        0.05
===============================  ==========  =========

9.2 Port budgets
----------------

The budget of each port path is the period less the external delay and the
setup uncertainty. The last column divides it by 1.05 for the derate. The
video budgets are measured from the clock pin. The others are measured from
the mean clock arrival at the port registers.

=================================  ===========================  ===========  ============
Path                               Derivation                   Budget (ns)  Derated (ns)
=================================  ===========================  ===========  ============
vinN_data to capture flop, setup   13.468 - 6.7 - 0.40          6.37         6.06
vinN_data to capture flop, hold    1.5 - 0.05 - insertion       > 0
Register to voutT_data             13.468 - 6.0 - 0.40          7.07         6.73
Memory port, in and out            7.5 - 3.4 - 0.25             3.85         3.67
Pass-through, pin to stage 1       7.5 - 3.0 - 0.25             4.25         4.05
Pass-through, stage 2 to pin       7.5 - 3.0 - 0.25             4.25         4.05
Pass-through, stage 1 to stage 2   7.5 - 0.25                   7.25         6.90
APB, in and out                    20 - 9.0 - 0.60              10.4         9.90
Scan ports in shift                40 - 16 - 0.60               23.4         22.3
=================================  ===========================  ===========  ============

The input setup budget gains the clock insertion to the capture flop and loses
the data delay and the flop's setup. The hold check keeps the insertion at
1.2 ns or less, which with the derate leaves about 0.2 ns for the flop's hold
time. At the output, up to 2.7 ns of insertion leaves about 4.0 ns for
clock-to-output and the wire to the pin. Each memory port bit has a register
at the port. The two pass-through stages are about 2 mm apart.

9.3 Crossings and internal paths
--------------------------------

Each crossing between clocks goes through a synchronizer wrapper, a
Gray-coded FIFO pointer, a toggle event or a handshake with held data. The
output timing registers are read by the vout domain as static values. All
crossings are bounded by set_max_delay 7.5 ns with clock latency ignored and
have no hold check. Paths inside one clock are single-cycle, except the SRAM
reads of section 7.2.


10 Floorplan
============

10.1 Die and core
-----------------

The outline is sized from the placed design at 62% utilization. The placed
cells cover 2.253 mm2 and the twelve macros 1.642 mm2, so the core needs
3.895 / 0.62 = 6.282 mm2. At 3:2, with the long sides north and south, and
with its edges on the site (0.48 um) and row (3.78 um) grid, the core is
6395 sites by 541 rows, 3069.60 x 2044.98 um (6.277 mm2). The die is
3109.92 x 2090.34 um, with the core origin at (20.16, 22.68), so that about
20 um on each side hold the power ring. The derivation is kept in the run
record of the outline.

10.2 Macro strips
-----------------

The macros stand in two strips along the short edges, in orientation R0 with
their pins on the south edge, flush with the core edge. Below each macro an
80 um channel holds its pins' wiring and the logic that serves it. The
channels below the two queue halves and the window list are 160 um tall,
because the buses from the resolvers and fetch engines enter them from the
centre and run along them to pins spread over 700 um. The
positions of the macros' lower-left corners as placed, in core coordinates,
are listed below.

=============  =====  =========  =========  ==========================================
Macro          Strip  x (um)     y (um)     Logic in the channel below
=============  =====  =========  =========  ==========================================
u_in_fifo0     west   0          83.16      Capture unit 0, vin0 pins
u_in_fifo1     west   0          385.56     Capture unit 1, vin1 pins
u_in_fifo2     west   0          687.96     Capture unit 2, vin2 pins
u_queue_lo     west   0          1069.74    Queue control
u_queue_hi     west   0          1368.36    Queue control
u_win_list     west   0          1666.98    Window scanner
u_out_fifo0    east   2384.11    83.16      Output pipeline of tile 0, vout0 pins
u_out_fifo1    east   2384.11    385.56     Tile 1
u_out_fifo2    east   2384.11    687.96     Tile 2
u_out_fifo3    east   2384.11    990.36     Tile 3, vout_clk and vout_rst_n
u_out_fifo4    east   2384.11    1292.76    Tile 4
u_out_fifo5    east   2384.11    1595.16    Tile 5
=============  =====  =========  =========  ==========================================

The west strip ends at y = 1786 and the east strip at y = 1815. The centre
between the strips is 1,600 um wide beside the window list and up to 1,699 um
elsewhere. It holds the resolvers in a 3x2 arrangement, the fetch engines and
the aligner to the south-east near the memory port and the east strip, the
frame-store manager to the south-west, and the APB slave to the north. The
first pass-through stage sits beside the south pins and the second beside the
north pins.

10.3 Pins
---------

Each interface sits on one edge. Positions are in die coordinates and are
listed below. The south and north positions keep fixed offsets from the
die's centre line (x = 1,555 um).

=====  ====================================================  ======================================
Edge   Pins                                                  Position
=====  ====================================================  ======================================
West   vinN_clk, vinN_rst_n, vinN_data                       At input FIFO N's channel
East   voutT_data                                            At output FIFO T's channel
East   vout_clk, vout_rst_n                                  At output FIFO 3's channel
South  core_clk, core_rst_n, mem_*                           x = 950 to 1,850 um, core_clk at 1,400
South  pt_in                                                 x = 2,000 to 2,280 um
North  pt_out                                                x = 2,000 to 2,280 um, above pt_in
North  pclk, presetn, apb_*, scan_en, scan_mode, scan_in,    West of pt_out, above the APB slave
       scan_out
=====  ====================================================  ======================================

10.4 Routing layers
-------------------

Signals route on Metal1 to Metal5. The power grid uses Metal5 and TopMetal1,
and TopMetal2 belongs to the chip. The macros block Metal1 to Metal4, and only
Metal5, which runs east to west, crosses them. North-south buses, the
pass-through among them, therefore use the centre. The pass-through, the
read-return fan-out to the six output FIFOs and the memory port compete for
Metal5 and the channels.


11 Clock trees
==============

The upper levels of the core_clk and vout_clk trees and the vinN capture
branches are built by the project's clock script before the tree builder
forms the leaves. The targets at the slow corner are listed below.

=========  ====================================  ======================  =====================
Clock      Structure                             Insertion               Skew or spread
=========  ====================================  ======================  =====================
core_clk   Trunk from the south pin to the core  at most 3.0 ns          at most 0.6 ns
           centre, balanced H-tree on Metal4
           and Metal5 with a non-default rule
vinN_clk   Short branch beside the pins to the   at most 1.2 ns to the   at most 0.5 ns in
           16 capture flops                      capture flops           clock minus data
vout_clk   Spine along the east strip            at most 2.7 ns          at most 0.6 ns
pclk       Local tree in the APB slave
=========  ====================================  ======================  =====================

The core_clk tree reaches all core flops and the 14 core_clk pins of the
twelve macros. Each vinN_clk branch is kept beside input FIFO N, and the rest
of the port's domain, with the FIFO's write clock, hangs from the same root.
The spread for vinN is taken across the 16 lanes of clock arrival minus data
arrival at the capture flops. The vout_clk spine enters at output FIFO 3's
channel and reaches the six output FIFO read clocks and the tile pipelines.
Insertion and skew count all sinks of a clock, macro clock pins included.

The tree builder balances each of the 16 core_clk taps, and each of the
buffers beside them that carry the clock gates, on its own. The taps are
balanced against each other by a chain of delay buffers after each tap
buffer: first from placement estimates once the tree is built, then on the
extracted wires of the routed layout, where each chain is lengthened or
shortened by whole buffers until the earliest and latest sinks of all taps
fit into a window of 0.30 ns. Hold is repaired after that, on the final
tree.


12 Power grid
=============

Metal1 rails follow the rows. Metal5 straps run east to west, and TopMetal1
straps run north to south and carry the block's VDD and VSS pins. Both
have a pitch of 75.6 um (20 rows), with Metal5 straps of 1.6 um and
TopMetal1 straps of 2.2 um. Each Metal5 strap is centred between two rails,
because a strap over a rail blocks that rail's via stack to TopMetal1. Each
macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!) are crossed by Metal5
straps of a macro grid, and VDDARRAY! joins VDD. The ring sits in the 20 um
between core and die.

The chip's TopMetal2 straps are assumed to run east to west with one VDD and
one VSS strap every 100 um. The block is fed where such a strap crosses
a block TopMetal1 strap of the same net, about 20 rows of feed points
over the die height. The static drop from these feed points is at most 3% on
each rail. The drop in the chip's grid above the feed points adds to it and
is the chip's share.


13 Scan and test
================

Each flop is a mux-D scan flop (sg13g2_sdfrbp). Flops are swapped after the
floorplan and the chains are stitched by location after global placement.
Each chain stays in one clock domain. The chains are listed below.

========  ==========  ================================
Chains    Clock       Content
========  ==========  ================================
0 to 11   core_clk    Core flops, balanced in length
12        vin0_clk    Capture unit 0, FIFO 0 write side
13        vin1_clk    Capture unit 1, FIFO 1 write side
14        vin2_clk    Capture unit 2, FIFO 2 write side
15        vout_clk    Output unit, output FIFO read sides
16        pclk        APB slave
========  ==========  ================================

scan_mode bypasses the reset synchronizers and drives the test enable of
the clock gates (sg13g2_slgcp_1). scan_en selects shift. No chain ends on a
synchronizer's first stage. The RTL ties scan_out low, and the stitching
connects it. The SRAMs are not in the chains and their BIST inputs are tied
off.


14 Sign-off targets
===================

The specification's limits and the check that measures each are listed
below, where sign-off stands for the installed sign-off command and the other
entries are scripts of the project. The tools that run each step are listed
in the notes of the tools folder (tools/).

=========================================  ==================================  ==========================
Target                                     Limit                               Measured by
=========================================  ==================================  ==========================
Setup and hold, func and shift             No negative slack, both corners     sign-off
Periods, uncertainties, port budgets       Sections 2.1, 9.1, 9.2              sign-off
Crossings                                  set_max_delay 7.5 ns                sign-off
Slew, capacitance, fanout                  Liberty and constraint limits       sign-off
Static IR drop                             3% per rail                         sign-off
DRC, LVS, antennas                         Clean, no waiver                    sign-off
Top signal and supply layer                Metal5, TopMetal1                   sign-off, floorplan check
Memory port occupancy                      at most 55%                         sign-off, from the bench
Resolver pixels per cycle                  at least 8                          sign-off, from the bench
Tile underruns                             0                                   sign-off, from the bench
Cells                                      99,000 to 121,000 (about 110,000)   project cell count
Utilization                                62%                                 floorplan check
core_clk insertion and skew, all sinks     3.0 ns, 0.6 ns                      project clock script
vout_clk insertion and skew, all sinks     2.7 ns, 0.6 ns                      project clock script
vinN pin to capture flops                  1.2 ns per lane                     project lane table
vinN clock-minus-data spread               0.5 ns over 16 lanes                project lane table
Clock-pin slew, where constrained          Constraint limit at tree pins       project clock script
Scan shift through all chains              Passes                              scan shift simulation
Control outputs after reset                None unknown                        four-state simulation
=========================================  ==================================  ==========================

The limits file sets the cell ceiling at 220,000, twice the planned count,
because synthesis settings alone move the count by half. The planned size is
held by the project's cell count check (section 1.2). The sign-off command's
clock figures count registers only. Insertion and skew over all sinks, macro
clock pins included, are measured by the project's clock script. The floorplan
check in CI holds the placed design and the flow settings to the
utilization, keep-outs, pin sides, macro orientation, chains and routing
layers.

The figures in this specification are derived, and its cell counts, areas
and SRAM timing are estimates. Measured figures, with the run that made each,
are in the run table and the README.
