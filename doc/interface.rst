===========================
vwc Interface Specification
===========================

1 Ports
=======

The block has five clock domains and one group of ports on each edge. Every
output is driven straight from a flop, and every input goes to flops.
vinN_data and pt_in reach their flops with no logic before them. The RTL ties
scan_out low until the scan chains are stitched. The constraints drive each
port with sg13g2_buf_4 and load it with 20 fF.

In the port list below, N is 0 to 2 and T is 0 to 5. The budget is the
external delay allowed by the specification's limits, in ns. The video
budgets refer to the clock edge at the pin, and the others to the mean clock
arrival at the port registers. Rising edges are used throughout. The reset
value is the value that an output holds while its domain is in reset.

=============  ===  =====  ========  =====  ==========================  ======
Port           Dir  Width  Clock     Edge   Budget (ns)                 Reset
=============  ===  =====  ========  =====  ==========================  ======
vinN_clk       in   1                west   period 13.468
vinN_rst_n     in   1      async     west   low 400 minimum
vinN_data      in   16     vinN_clk  west   changes 1.5 min, 6.7 max
vout_clk       in   1                east   period 13.468
vout_rst_n     in   1      async     east   low 400 minimum
voutT_data     out  16     vout_clk  east   output delay 6.0            0x0000
core_clk       in   1                south  period 7.5
core_rst_n     in   1      async     south  low 400 minimum
mem_req_valid  out  1      core_clk  south  3.4                         0
mem_req_ready  in   1      core_clk  south  3.4
mem_req_write  out  1      core_clk  south  3.4                         0
mem_req_addr   out  28     core_clk  south  3.4                         0
mem_req_wdata  out  128    core_clk  south  3.4                         0
mem_rsp_valid  in   1      core_clk  south  3.4
mem_rsp_ready  out  1      core_clk  south  3.4                         0
mem_rsp_data   in   128    core_clk  south  3.4
pt_in          in   136    core_clk  south  3.0
pt_out         out  136    core_clk  north  3.0                         0
pclk           in   1                north  period 20
presetn        in   1      async     north  low 400 minimum
apb_psel       in   1      pclk      north  9.0
apb_penable    in   1      pclk      north  9.0
apb_pwrite     in   1      pclk      north  9.0
apb_paddr      in   12     pclk      north  9.0
apb_pwdata     in   32     pclk      north  9.0
apb_prdata     out  32     pclk      north  9.0                         0
apb_pready     out  1      pclk      north  9.0                         0
apb_pslverr    out  1      pclk      north  9.0                         0
scan_en        in   1                north  16.0 in shift
scan_mode      in   1                north  16.0 in shift
scan_in        in   17     chain     north  16.0 in shift, 40% in func
scan_out       out  17     chain     north  16.0 in shift, 40% in func  0
=============  ===  =====  ========  =====  ==========================  ======

In functional use scan_en and scan_mode are 0. Scan chain i is clocked by
core_clk for i = 0 to 11, by vin0_clk, vin1_clk and vin2_clk for i = 12 to 14,
by vout_clk for i = 15 and by pclk for i = 16. In the ``shift`` mode every
clock pin runs at 25 MHz and the tester takes 16 ns of the 40 ns period on
each side.


2 Resets at the ports
=====================

Each reset pin is asserted asynchronously and must stay low for at least
400 ns while all clocks run. The derivation and the effect of each reset alone
are given in the vwc Design Specification, sections 2.4 and 2.5.

While a domain is in reset its outputs hold the values in the Reset column
and its ports accept no transfer. After the pin rises, the domain's
synchronized reset is released on the second rising edge of its clock, or on
the third if the first synchronizer flop resolves late. A port of the domain
can accept a transfer from the next edge on, except the APB port (section
6.1). The memory controller, which
shares core_rst_n, must hold mem_rsp_valid low until it has a response for a
read accepted after the reset.


3 Video format
==============

3.1 Words
---------

Video is carried as one 16-bit word per clock. Bits 15:8 hold Y and bits 7:0
hold the chroma byte, which is Cb on even pixels and Cr on odd pixels,
counting from 0 at the first active pixel of the line.

3.2 Line layout
---------------

A line has H_TOTAL words, numbered h = 0 to H_TOTAL - 1 from the first word of
its SAV. The words of a line are listed below, where ACTIVE is the active
width.

==================================  ================================================
Words                               Content
==================================  ================================================
h = 0 to 3                          SAV: 0xFFFF, 0x0000, 0x0000, XY on both bytes
h = 4 to 3 + ACTIVE                 Active pixels, or 0x1080 on a blanking line
h = 4 + ACTIVE to 7 + ACTIVE        EAV: 0xFFFF, 0x0000, 0x0000, XY on both bytes
h = 8 + ACTIVE to H_TOTAL - 1       Blanking, 0x1080
==================================  ================================================

Lines v = 0 to V_ACTIVE - 1 of a frame are active, and lines V_ACTIVE to
V_TOTAL - 1 are vertical blanking. Video is progressive.

3.3 Timing codes
----------------

The XY word of a timing code carries the bits listed below, from bit 7 down.

=====  ====  ====================================================
Bit    Name  Value
=====  ====  ====================================================
7      1     Always 1
6      F     0, progressive video
5      V     1 on a vertical blanking line, 0 on an active line
4      H     0 in SAV, 1 in EAV
3      P3    V xor H
2      P2    F xor H
1      P1    F xor V
0      P0    F xor V xor H
=====  ====  ====================================================

The output unit sends all bits as listed. The capture unit decodes the Y
byte only (FF, 00, 00, XY), uses V and H, and ignores F and the protection
bits.

3.4 Input ports
---------------

Each input port carries one of the two formats below, with its own clock and
timing.

========  ==========  ======  =======  ========  ========
Format    Pixel rate  ACTIVE  H_TOTAL  V_ACTIVE  V_TOTAL
========  ==========  ======  =======  ========  ========
720p60    74.25 MHz   1280    1650     720       750
1080p30   74.25 MHz   1920    2200     1080      1125
========  ==========  ======  =======  ========  ========

The block does not check the format. A line of another length is cut or
padded to the source's SRC_GEOM width, and a frame of other height is cut at
the SRC_GEOM height or stored with fewer rows. An active pixel with Y = FF is
stored with Y = FE. A missing EAV makes the line run on to the next SAV, and
the extra words are cut. The source's frame in progress is abandoned, and not
shown, after an input FIFO overflow, after vinN_rst_n and after a core reset.
The next frame that starts after a clean blanking line is stored.

3.5 Tile outputs
----------------

The six tile outputs run in step on one timing set by OUT_H_TOTAL,
OUT_V_TOTAL and OUT_V_ACTIVE, with ACTIVE = 1280. At reset values this is
720p60. After vout_rst_n rises, each voutT_data holds 0x0000 until the first
SAV word, which starts line v = OUT_V_ACTIVE, the first blanking line. The
delay from the release to that word is the same for all six tiles.

Tile T is column T mod 3 and row T div 3 of the wall. In an armed frame the
active pixels of tile line v are the composed wall pixels of section 7.3.
Pixel x (0 to 1279) is sent at h = 4 + x. In a frame that is not armed, the
active pixels are 0x1080. A pixel pair whose entry has not arrived in time is
sent as 0x1080, 0x1080 and counted in UNDERRUNS[T]. Timing codes and blanking
are sent in every frame.


4 Memory port
=============

4.1 Requests
------------

The memory port has a request channel and a read response channel, both
with valid and ready. A request is transferred on a rising edge of core_clk
with mem_req_valid and mem_req_ready both high. Once the block asserts
mem_req_valid, it holds the request and its fields unchanged until the
transfer, and it withdraws a request only by a core reset. The request fields
are listed below.

=============  =====  ============================================================
Field          Width  Meaning
=============  =====  ============================================================
mem_req_write  1      1 for a write, 0 for a read
mem_req_addr   28     Address of a 128-bit word
mem_req_wdata  128    Write data, a whole word (no byte enables), valid with a write
=============  =====  ============================================================

Pixel x of a stored line lies in bits 16 * (x mod 8) + 15 down to
16 * (x mod 8) of its word. The block has no more than 64 reads
outstanding. It makes no request while core_rst_n is asserted.

4.2 Responses
-------------

Each read gets one response, transferred on a rising edge with mem_rsp_valid
and mem_rsp_ready both high. Writes get no response. The block can hold
mem_rsp_ready low for any number of cycles while an output lane is busy, and
the controller then holds mem_rsp_valid and mem_rsp_data.

The controller must complete requests in the order in which it accepted them
and return read data in that order. A read therefore returns the data of
every write accepted before it. The controller must not send a response
with no read outstanding.

4.3 Reset
---------

core_rst_n is also the reset of the memory controller's port. While it is
asserted, the controller drops every request that it has accepted and not
completed. No read response follows for a read accepted before the reset,
and no write accepted and not completed before the reset needs to be
performed. While vout_rst_n alone is asserted, the controller returns the
outstanding reads as usual, and the block accepts and discards them.

The core takes no read from the fetch engines after the fourth core_clk edge
that follows the fall of vout_rst_n, or the fifth if the synchronizer
resolves late. Up to two reads already taken are still presented after
that, as mem_req_ready allows, and their responses are accepted and
discarded.


5 Pass-through
==============

pt_out shows pt_in sampled two rising edges of core_clk earlier. The two
register stages belong to the on-screen display engine's pipeline and are
placed in this block. While core_rst_n is asserted both stages hold 0, and
pt_out is 0 until the first value sampled after release reaches it.


6 APB
=====

6.1 Transfers
-------------

The APB port is an APB3 slave with 32-bit data and a 12-bit byte address.
Transfers are whole 32-bit words at addresses with bits 1:0 equal to 0. Each
transfer has a setup phase and an access phase, and apb_pready is low in the
access phase for a number of wait states while the access crosses to the core
and back through a request and acknowledge handshake with held data. The
number of wait states is not fixed, and the bounds below are what the
testbench checks.

===================================  ================================================
Access                               Wait states, at most
===================================  ================================================
Undefined address, core in reset     1
Register access                      16 cycles of pclk
WIN_COMMIT, WIN_FETCH                16 cycles of pclk plus 4.5 us
===================================  ================================================

A list access waits for the end of a list pass in progress, at most 520 core
cycles, or for the list clear after a core reset, 256 core cycles. The APB
slave takes one transfer at a time, so accesses take effect in the order in
which they complete.

After presetn, the APB slave answers no transfer before the third pclk edge
after its synchronized release (vwc Design Specification, section 2.6),
while its copy of the core's reset state settles. A transfer whose access
phase starts before that edge takes the wait states up to it in addition to
the bounds above, at most two more. Any transfer to a defined address after
presetn can also wait for a list access that the core started before
presetn fell and still completes, up to the 4.5 us of that list access. A
transfer to an undefined address is answered without this wait.

6.2 Errors
----------

The response to each kind of transfer that ends in an error, or that could be
taken for one, is listed below.

+----------------------------------------------+------------------------------------------+
| Transfer                                     | Response                                 |
+==============================================+==========================================+
| Address not in the register map              | PSLVERR = 1, read data 0, no effect      |
+----------------------------------------------+------------------------------------------+
| Address with bits 1:0 not 0                  | PSLVERR = 1, read data 0, no effect      |
+----------------------------------------------+------------------------------------------+
| Any access while the APB side sees the core  | PSLVERR = 1, read data 0, no effect      |
| domain in reset                              |                                          |
+----------------------------------------------+------------------------------------------+
| Access waiting when the APB side sees the    | PSLVERR = 1, read data 0                 |
| core reset                                   |                                          |
+----------------------------------------------+------------------------------------------+
| Access whose acknowledge is crossing to pclk | PSLVERR = 0, the value read              |
| when core_rst_n falls                        |                                          |
+----------------------------------------------+------------------------------------------+
| Write to a read-only register                | PSLVERR = 0, write ignored               |
+----------------------------------------------+------------------------------------------+
| Read of WIN_COMMIT or WIN_FETCH              | PSLVERR = 0, read data 0                 |
+----------------------------------------------+------------------------------------------+

The APB side sees a core reset one to three pclk cycles after core_rst_n
falls and sees its release one to three cycles after the pin rises. An access
that is waiting when core_rst_n falls may or may not have taken effect
before it, and the reset then returns the registers to their reset values.
The core serves an access two to three pclk cycles before the transfer ends,
so an access served just before core_rst_n falls can still end with
PSLVERR = 0 after the fall, and a read then returns the value read.

6.3 APB reset
-------------

While presetn is asserted, apb_pready, apb_pslverr and apb_prdata are 0 and
no transfer is accepted. A transfer in flight when presetn falls is
abandoned on the APB side. On the core side an access that has not started
is dropped, and an access that has started completes. An access has started
when the core has taken the synchronized request, which can be before a list
access has waited for a list pass in progress. A write in flight
therefore takes effect whole or not at all, and which of the two happens is
free. The registers keep their values.


7 Registers
===========

7.1 Register map
----------------

The registers are listed below. They are held in the core domain and return
to their reset values on core_rst_n. The UNDERRUNS counts are kept in the
vout domain and are cleared by a core or a vout reset. Reserved bits read 0
and ignore writes, except in WIN_DATA0 to WIN_DATA3. Offsets not listed are
undefined.

=============  ===============  =============  ===========  ==========================================
Offset         Name             Access         Reset        Fields
=============  ===============  =============  ===========  ==========================================
0x000          ID               RO             0x5657_4301  [31:0] block identifier
0x004          STATUS           RO             0x0000_0000  [0] VBLANK, [1] LIST_BUSY
0x008          SLOT_OVERFLOW    RW1C           0x0000_0000  [5:0] one sticky bit per tile
0x00C          RESOLVE_CYCLES   RO, write      0x0000_0000  [15:0] most cycles per resolved line
                                clears
0x010          BG_COLOR         RW             0x0010_8080  [23:16] Y, [15:8] Cb, [7:0] Cr
0x014          OUT_H_TOTAL      RW             0x0000_0672  [11:0] words per output line (1650)
0x018          OUT_V_TOTAL      RW             0x0000_02EE  [10:0] lines per output frame (750)
0x01C          OUT_V_ACTIVE     RW             0x0000_02D0  [10:0] active lines per frame (720)
0x040 + 4T     BEZEL[T]         RW             0x0000_0000  [12:0] x offset, [27:16] y offset,
                                                            both unsigned
0x080+16s+4b   SRC_BASE[s][b]   RW             0x0000_0000  [27:0] word address of buffer b of
                                                            source s
0x0C0 + 4s     SRC_GEOM[s]      RW             0x02D0_0500  [11:0] width, [27:16] height
0x0D0 + 4s     SRC_STRIDE[s]    RW             0x0000_00A0  [15:0] words per stored line
0x0E0 + 4s     SRC_STATUS[s]    RO             0x0000_0010  Buffer roles and frame count
0x100          WIN_DATA0        RW             0x0000_0000  Window word 0, bits 31:0
0x104          WIN_DATA1        RW             0x0000_0000  Window word 0, bits 63:32
0x108          WIN_DATA2        RW             0x0000_0000  Window word 1, bits 31:0
0x10C          WIN_DATA3        RW             0x0000_0000  Window word 1, bits 63:32
0x110          WIN_COMMIT       WO                          [6:0] window index
0x114          WIN_FETCH        WO                          [6:0] window index
0x120 + 4T     UNDERRUNS[T]     RO             0x0000_0000  [15:0] pixels shown black
=============  ===============  =============  ===========  ==========================================

T is 0 to 5 and s and b are 0 to 2. SRC_BASE[s][b] is therefore at 0x080,
0x084, 0x088 for source 0, at 0x090 to 0x098 for source 1 and at 0x0A0 to
0x0A8 for source 2. The offsets 0x08C, 0x09C and 0x0AC are undefined.

7.2 Register fields
-------------------

**STATUS.** VBLANK is set at the output frame start and cleared at the
line-0 start, as seen in the core. While it is 1, window commits are seen in
whole from line 0 of the next frame. It can read 1 after a core reset until
the first line-0 start. LIST_BUSY is 1 while the window list is cleared by
hardware, for 256 core cycles after a core reset.

**SLOT_OVERFLOW.** Bit T is set when a window that crosses a line of tile T
finds no free slot in its resolver. Writing 1 to a bit clears it. A new
overflow in the same cycle as the clear leaves the bit set.

**RESOLVE_CYCLES.** The register holds the largest count, since it was last
cleared, of cycles from the first pixel group of a resolved line to its last,
inclusive, over the six resolvers. It reads 160 in operation. A write of any
value clears it. A line that ends within four core cycles of the clear may
or may not be kept.

**BG_COLOR.** Background pixels are sent as {Y, Cb} on even pixels and
{Y, Cr} on odd pixels.

**OUT_H_TOTAL, OUT_V_TOTAL, OUT_V_ACTIVE.** These set the output timing.
The output unit takes them when vout_rst_n is released and keeps them until
its next reset. The composed frames have OUT_V_ACTIVE lines of that timing.
The last write before a release must end at least two vout_clk periods
before vout_rst_n rises, and the first write after it must end at least
eight pclk periods after vout_rst_n rises. A write that ends between these
two bounds gives a timing in which each bit of the written register is its
old or its new value, until the next vout reset, because the register
changes in the core before the transfer ends and each bit has its own
synchronizer (vwc Design Specification, section 6.1). A write at any other time takes
effect at the next release. A core reset returns the registers to their
reset values and does not change the timing in use, so software writes them
again before the next vout reset if that timing is to be kept. A core reset
that starts less than three vout_clk periods after vout_rst_n rises gives
the reset timing until the next vout reset, or, if it starts at the edge on
which the output unit samples the registers, a timing in which each bit
is that of the reset value or of the register. The active
width is fixed at 1280. OUT_H_TOTAL must be at least 1300, and OUT_V_ACTIVE
must be 1 to OUT_V_TOTAL - 3.

**BEZEL[T].** The offsets move tile T's origin on the wall to
(1280 (T mod 3) + x offset, 720 (T div 3) + y offset). Bit 0 of the x offset
reads 0. A change is seen from a line boundary when made while VBLANK is 1.
At any other time the line in progress can use either value.

**SRC_BASE, SRC_GEOM, SRC_STRIDE.** These place and size the three buffers
of source s (vwc Design Specification, section 5.1). Bits 2:0 of the width
read 0. The stride must be at least width / 8. The registers are read by the
frame store and the fetch engines as they work. A source's registers are
changed only while its vinN_rst_n is asserted and no enabled window shows the
source. Changed at other times, they give undefined stored and shown pixels
until a frame has been stored whole with the new values.

**SRC_STATUS[s].** The fields are listed below.

=======  ===========================================================
Bits     Field
=======  ===========================================================
[1:0]    R, the buffer being read
[3:2]    N, the newest complete buffer
[5:4]    W, the buffer being written
[6]      N valid
[31:16]  Frames completed since the core reset, wrapping at 65,536
=======  ===========================================================

**WIN_DATA0 to WIN_DATA3.** These form a 128-bit holding register for one
window. They read back all 32 bits as written, reserved bits included,
until a WIN_FETCH loads them from the list.

**WIN_COMMIT.** A write of index k stores the holding register into window
k, word 0 and then word 1 in consecutive core cycles, between two list
passes. Reserved bits and the bits that read 0 are stored as 0. The window
takes effect from the next list pass.

**WIN_FETCH.** A write of index k loads window k from the list into the
holding register, between two list passes.

**UNDERRUNS[T].** The register counts the active pixels of tile T shown
black because their entry had not arrived in time. It rises by 2 for each such pair,
wraps at 65,536, and is cleared by a core or vout reset. The count is kept
in the vout domain and a read returns a value a few cycles old. A read
that meets the clear of a vout reset can return any value.

7.3 Window words
----------------

Each window is two 64-bit words. Word 0 is listed below.

=======  ========  =============================================================
Bits     Field     Meaning
=======  ========  =============================================================
[12:0]   x         Left edge on the wall, bit 0 reads 0
[28:16]  width     Width in pixels, bit 16 reads 0
[43:32]  y         Top edge on the wall
[59:48]  height    Height in lines
[62:61]  source    Source 0 to 2, and 3 for none
[63]     enable    1 to show the window
=======  ========  =============================================================

Word 1 is listed below.

=======  ========  =============================================================
Bits     Field     Meaning
=======  ========  =============================================================
[11:0]   crop_x    Source x of the window's left edge, bit 0 reads 0
[27:16]  crop_y    Source line of the window's top edge
=======  ========  =============================================================

The other bits are reserved. Window k covers wall pixels (X, Y) with
x <= X < x + width and y <= Y < y + height, with sums taken at full width
and without wrap, and it shows source pixel (X - x + crop_x, Y - y + crop_y)
from the read buffer of its source. A window with enable 0, source 3, width
0 or height 0 covers nothing. Where several windows cover a pixel, the
highest index is shown, and where none does, the background. Tile T shows
wall pixel (wx0 + x, wy0 + v) at pixel x of line v, with wx0 and wy0 its
origin from BEZEL[T].

A tile line shows at most WINDOW_SLOTS windows. Only windows that overlap the
tile (x < wx0 + 1280 and x + width > wx0) count. Of the windows that cross a
tile line, the resolver keeps the WINDOW_SLOTS of highest index and sets
SLOT_OVERFLOW[T]. Software keeps crop_x + width within the source width and
crop_y + height within the source height. Outside them the pixels shown are
undefined, while the timing and pixel count of the output are not affected.

Until the first output frame start after SRC_STATUS of a source shows N
valid, the source's windows show whatever its buffer 0 holds.

7.4 Window update
-----------------

To move windows between frames, software waits for STATUS VBLANK, and for
each window writes WIN_DATA0 to WIN_DATA3 and then WIN_COMMIT. The VBLANK
window lasts OUT_V_TOTAL - 2 - OUT_V_ACTIVE lines of the timing in use, 28 lines or 622 us at the
reset timing. A commit made while lines are being composed is seen from the
next line, and a window is never seen with one new and one old word.


8 Requests that meet
====================

The outcome for each place where two requests can meet on one address or
resource is listed below.

+------------------------------------------+------------------------------------------------------+
| Requests                                 | Outcome                                              |
+==========================================+======================================================+
| WIN_COMMIT during a list pass            | The commit waits for the end of the pass and is      |
|                                          | served before the next pass starts. It takes effect  |
|                                          | from the next pass.                                  |
+------------------------------------------+------------------------------------------------------+
| WIN_FETCH during a list pass             | Waits in the same way, and returns the window as     |
|                                          | last committed.                                      |
+------------------------------------------+------------------------------------------------------+
| WIN_COMMIT or WIN_FETCH during the list  | Waits until LIST_BUSY falls.                         |
| clear after a core reset                 |                                                      |
+------------------------------------------+------------------------------------------------------+
| WIN_COMMIT, then WIN_FETCH of the same   | The fetch returns the committed words, with reserved |
| window                                   | bits and bits that read 0 as 0.                      |
+------------------------------------------+------------------------------------------------------+
| Frame completion and output frame start  | The reader moves first, and the writer then takes    |
| in one core cycle, one source            | the buffer that is neither read nor newest.          |
+------------------------------------------+------------------------------------------------------+
| Frame completions of several sources in  | Independent, because each source has its own roles.  |
| one cycle                                |                                                      |
+------------------------------------------+------------------------------------------------------+
| LINE0_START while the core output path   | Ignored. The frame is not started, is not armed, and |
| is busy with the previous frame          | shows black.                                         |
+------------------------------------------+------------------------------------------------------+
| FRAME_ACK after the frame's line 0 has   | Ignored, and the frame shows black. The core answers |
| started                                  | two lines before line 0, so this does not occur in   |
|                                          | operation.                                           |
+------------------------------------------+------------------------------------------------------+
| Resolver line start and a queue region   | The scanner does not start the next pass. A resolver |
| without room for a line                  | never waits inside a line.                           |
+------------------------------------------+------------------------------------------------------+
| Fetch engine and an empty queue region   | The fetch engine waits.                              |
+------------------------------------------+------------------------------------------------------+
| Read and write of one entry of a two-    | Does not occur. An entry is read only after its      |
| port SRAM                                | write has crossed to the read side, and written      |
|                                          | again only after its read data has been captured.    |
+------------------------------------------+------------------------------------------------------+
| Write and reads at the memory arbiter    | A pending write wins while an input FIFO holds more  |
|                                          | than 256 words. Otherwise the fetch engines take     |
|                                          | turns, and the write is served when no read request  |
|                                          | is pending.                                          |
+------------------------------------------+------------------------------------------------------+
| Read and write of one DRAM word          | The controller's acceptance order decides. The block |
|                                          | reads only buffers that it is not writing.           |
+------------------------------------------+------------------------------------------------------+
| Read response while the output lane is   | mem_rsp_ready stays low until the lane is free.      |
| busy                                     |                                                      |
+------------------------------------------+------------------------------------------------------+
| Read response while vout_rst_n is        | Accepted and discarded. The response port and the    |
| asserted                                 | aligner are in the core domain, which is not in      |
|                                          | reset. The aligner drops the words, because the      |
|                                          | output FIFOs that they are for are held in reset.    |
+------------------------------------------+------------------------------------------------------+
| APB access while the core is in reset    | PSLVERR = 1, no effect.                              |
+------------------------------------------+------------------------------------------------------+
| APB access in the first pclk cycles      | An access whose setup phase is sampled on the second |
| after the core reset ends                | pclk edge after core_rst_n rises, or later, is       |
|                                          | served. One sampled on the first edge ends with      |
|                                          | PSLVERR = 1 and no effect. If core_rst_n rises so    |
|                                          | close to a pclk edge that the APB side's             |
|                                          | synchronizer resolves late (section 6.2), the APB    |
|                                          | side can still see the core in reset when it judges  |
|                                          | the access, which then ends with PSLVERR = 1 and no  |
|                                          | effect.                                              |
+------------------------------------------+------------------------------------------------------+
| APB access while presetn falls           | Abandoned on the APB side. A write takes effect      |
|                                          | whole or not at all, and which of the two is free.   |
+------------------------------------------+------------------------------------------------------+
| Write of 1 to SLOT_OVERFLOW in the cycle | The bit stays set.                                   |
| of a new overflow                        |                                                      |
+------------------------------------------+------------------------------------------------------+
| Write to RESOLVE_CYCLES in the cycle of  | The new measurement may or may not be kept, and the  |
| a new measurement                        | same holds within four core cycles of it.            |
+------------------------------------------+------------------------------------------------------+
| Output timing write while vout_rst_n is  | No effect on the timing in use. The value is taken   |
| high                                     | at the next release of vout_rst_n. A write close to  |
|                                          | a release gives the timing of section 7.2.           |
+------------------------------------------+------------------------------------------------------+
| BEZEL or BG_COLOR write during active    | Each line uses one BEZEL value. Each background pair |
| lines                                    | of the lines in progress can use either BG_COLOR     |
|                                          | value.                                               |
+------------------------------------------+------------------------------------------------------+
| Input FIFO full                          | The word and all words up to the next SAV are        |
|                                          | dropped, and the frame is abandoned.                 |
+------------------------------------------+------------------------------------------------------+
