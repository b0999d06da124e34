==================
vwc Verification
==================

1 Testbench
===========

The top-level testbench vwc_tb is self-checking. It drives the block with
three video sources, an APB master and a memory controller model, and checks
every tile output word against a scoreboard built from the specification.
A watchdog ends any run that stalls. The assertions of the design, among
them the two-cycle SRAM read check of the wrappers, are active in every run
from its first reset on. Every run but test=rst_all asserts its resets at
time 0. Each run is selected by its test argument and passes when its last
line is BENCH PASS and the simulator exits with 0.

Some checks are made in every run. Each APB access must complete within
the wait states that the interface allows for its kind (1 for an undefined
address, 16 pclk cycles for a register, 16 cycles plus 4.5 us for
WIN_COMMIT and WIN_FETCH), and each run prints the most that it saw. An
access phase that starts before the fifth pclk edge after presetn rises is
allowed the wait states up to that edge on top, at most two. When presetn
cuts a WIN_COMMIT or WIN_FETCH after the slave has sampled its access
phase, the core can still be running that list access. A transfer whose
access phase starts less than 16 pclk cycles plus 4.5 us after the access
phase of the cut transfer is then allowed the wait states up to that point
on top. pt_in takes a new random value in every core_clk cycle of every
run, and pt_out must show it two cycles later. After
every release of core_rst_n, STATUS is polled and LIST_BUSY must read 1 in
a read that lies wholly inside the 256 cycles of the list clear and 0 in
one that starts after them. Each read is judged over the span from its
setup edge to its completion, with two cycles either way for the register
stages. Every read of SRC_STATUS must show three distinct buffer roles,
the reset roles while the count is 0, and a count of frames since the core
reset that lies between the frames sure to have been stored and those that
may have been. A frame may have been stored once its blanking marker has
been sent and each of its writes has been accepted at the memory port. It
is sure to have been stored 12 us after that marker or 1 us after its last
write, whichever is later. A reset of its source or of the core that is
asserted after the marker, and more than 300 ns before the last write is
accepted, abandons the frame, which is then never stored. The scoreboard
chooses the source frames that a frame start can take by the same rule.

In test=workload, rst_vin, rst_sweep, stall, video_errors and frame_race
the input clocks run free, at periods within 0.02% of 13.468 ns and with
periods and start phases drawn from the run's name. In the other runs
they follow vout_clk.

The twelve runs are listed below with the simulated time of each.

==================  =========  ===================================================
Run                 Time (us)  Content
==================  =========  ===================================================
test=workload       642        Sustained workload of the specification, with the
                               three figures of its section 8.5 (DR-4, DR-8). The
                               sources start with two blanking lines, so their
                               first frames are stored.
test=windows        2,865      Window placement, overlap, clipping and the slot
                               limit (DR-6, DR-7, DR-8, R2-1), each random commit
                               followed by a checked fetch, and two frames of
                               back-to-back WIN_FETCH accesses that must leave
                               every line as committed
test=rst_core       431        Core reset alone in mid-traffic with reads
                               outstanding, an access in the first cycle after it,
                               output timing kept (DR-1, DR-3, L-2), then core
                               resets in each core_clk cycle of a WIN_DATA0
                               read's handshake (L-9)
test=rst_vout       316        vout reset alone, reads returned and discarded,
                               output timing taken at the release, and the first
                               frame after the release composed whole (DR-3, R2-2,
                               L-2), then four vout resets that cut a list pass
                               with a WIN_FETCH waiting
test=rst_vin        371        vin0_rst_n, vin1_rst_n and vin2_rst_n, each alone
                               in mid-frame while the sources before it recover.
                               The frame cut by each reset is never shown, a newer
                               frame of each source is, and SRC_STATUS leaves the
                               cut frames out of its count (DR-2, R2-4)
test=rst_apb        195        presetn alone during transfers, in the first
                               source frame, each release followed at once by
                               an access to an undefined address or a read of
                               ID (L-1), then a WIN_FETCH and a WIN_COMMIT, each
                               cut by presetn while it waits for a list pass
                               (L-10)
test=rst_all        256        All resets together at their minimum length from a
                               random start, the vout release just over two
                               vout_clk periods after the timing write, a timing
                               write that ends just over eight pclk periods after
                               the release and must not act, and two whole
                               composed frames (DR-1, R2-5)
test=rst_sweep      891        Each reset alone at its minimum length in each
                               cycle of the transfers between clocks that it can
                               cut (table below): 12 presetn points across a
                               WIN_DATA1 write, 9 points of each vinN_rst_n at a
                               frame start, 19 vout_rst_n points (2 in active
                               lines, 8 just after a release, 1 in an output
                               FIFO fill, 8 at line-0 starts) and 37 core_rst_n
                               points (9 after marker writes, 14 after vout
                               releases, 1 in an output FIFO fill, 13 at line-0
                               starts), then two whole composed frames after the
                               last core reset (DR-1, R2-5, L-12)
test=stall          716        A source frame whose last writes are held off at
                               the memory port across an output frame start
                               must not be counted or shown before they are
                               accepted, and must be shown whole after. Then
                               the last writes of two sources wait together,
                               and vin1_rst_n abandons one of the two frames
                               (L-17). After a reset of every domain, the
                               memory port is held off, underrun and recovery,
                               with the frame after the stall composed exactly
                               (DR-3)
test=video_errors   450        Bad timing codes and lost sync on the inputs, and
                               codes with F set or wrong protection bits (DR-2,
                               R2-4)
test=frame_race     722        Source frame completion against the output frame
                               start (DR-5, R2-3)
test=regs           429        Register map, access types, undefined and
                               misaligned addresses, accesses during a core reset
                               within one wait state, accesses after presetn
                               with the core still in reset, and request ordering
                               (DR-7)
==================  =========  ===================================================

In test=rst_apb the first access after four of the eight releases of
presetn goes to an undefined address (0x08C and 0x020 read, 0x118 and
0x09C written). Its setup phase follows the second pclk edge after presetn
rises, so its access phase starts on the third, the earliest edge at which
the slave can take a transfer, and the bench fails the run if it starts on
another. The access must end with PSLVERR and read data 0 within three wait
states, the one allowed for an undefined address and the two added after
presetn. The register read-back at the end of the run and the pixel checks
show that the writes had no effect. After the other four releases the first
access reads ID, which must not return PSLVERR while the core runs.

test=rst_apb then cuts two list accesses with presetn, a WIN_FETCH in the
first line-0 pass after the presetn points and a WIN_COMMIT in the next.
Each access starts about 100 ns after a line-0 start is seen at the
outputs, so that it waits for the line-0 pass of 512 core cycles
(3.84 us). presetn falls 20 pclk cycles into the access phase, later than
any register access may take, so the core holds the list access by then.
The first access after the release reads ID, with its access phase on the
third pclk edge. It must complete without PSLVERR within the bound given
above for a transfer after a cut list access, and it must take more than
the 18 wait states of a register access after presetn, or the point has
missed the list access. The interface states that a list access which the
core started before presetn fell still completes, and that presetn leaves
the registers as they are (vwc Interface Specification, sections 6.1 and
6.3). The outcome of each point is therefore fixed, and the bench accepts
no other. The two points are listed below.

==========  ======  =====  ===========================================
Access      Window  Waits  Outcome checked
==========  ======  =====  ===========================================
WIN_FETCH   31      150    WIN_DATA0 to WIN_DATA3 read the words of
                           window 31, where they held its complement
WIN_COMMIT  100     148    A later WIN_FETCH of window 100 returns the
                           new words
==========  ======  =====  ===========================================

Waits is the number of wait states of the ID read after the release. The
fetch leaves the list as it is, and window 100 is disabled before and after
its commit, so the picture does not depend on either outcome. The fetch
point follows the presetn points at once, and the line-0 start that it
uses comes 1.2 us after them. The commit point is made while the run
waits for its last two frames. Neither adds simulated time.

With the wait for the cut list access left out of the bound, the run
failed with "APB read of 0x000 not completed after 19 wait states, 18
allowed, at 125470.400 ns" at the commit point, and with "APB read of
0x000 not completed after 19 wait states, 18 allowed, at 37930.400 ns" at
the fetch point. With the commit left out of the bench's register model,
it failed with "window committed across presetn, window 100: 0x100 reads
012c07d0, expected 00000000". With the fetch left out of the model, it
failed with "window fetched across presetn, window 31: 0x100 reads
01e00208, expected fe1ffdf7, at 40732.400 ns". With the WIN_FETCH started
8 us after the line-0 start, when the pass has ended, and presetn falling
2 pclk cycles into it, the run failed with "ID read after presetn took 6
wait states, so it did not wait for the WIN_FETCH cut by presetn". Every
check passes on the current RTL.

At the end of test=rst_core, core_rst_n falls during 22 reads of WIN_DATA0,
each time one core_clk cycle later in the read's handshake. Before each
read, WIN_DATA0 is written with a value of its own, which is neither the
register's reset value 0 nor the ID, the value of the address that the
core's copy of the request is reset to. The first fall comes 22.2 ns before
the pclk edge on which the APB side samples the access phase, the latest
that the APB side sees at that edge, and the last 135.2 ns after it, one
core cycle after the acknowledge is seen low again in pclk. Each reset has
the minimum length and is followed by the LIST_BUSY poll above. A read must
end either with PSLVERR and read data 0 or without PSLVERR and with the
value written before it (vwc Interface Specification, section 6.2). The run
prints how many reads ended each way, and it fails if no read completed
without PSLVERR after core_rst_n fell, because the case of an acknowledge
already crossing to pclk would then go untested. Ten reads end with
PSLVERR, eight complete with the value written after core_rst_n fell (from
50.2 ns after the sampling edge), and four complete before it.

At the end of test=rst_vout, windows 94 to 99 are committed disabled with
distinct words and OUT_H_TOTAL is set to 1300. Four vout resets follow, each
in the line-0 pass of its own output frame. About 100 ns after the line-0
start is seen at the outputs, a WIN_FETCH of window 10, 31, 12 or 33 is
started, so that it waits for the pass. vout_rst_n then falls 122 to 125
core_clk edges after a mark one vout_clk period ahead of the edge that sends
the SAV of line OUT_V_TOTAL - 2. In the RTL this cuts the pass 120 to 123
cycles after it started, so the points cover both a word 0 and a word 1 as
the last list read before the cut. The fetch must be in progress when
vout_rst_n falls and take more than 16 wait states, and WIN_DATA0 to
WIN_DATA3 must then read the window as committed, with reserved bits and
bits that read 0 as 0 (vwc Interface Specification, section 8). Each point
needs a line-0 start after the release before it, so the four points take
76 us.

Both checks were also run with the window scanner and the APB slave of
commit 490e7e8, from before the fix of these crossings, and the rest of the
RTL unchanged. The fetches of windows 10 and 33 then returned windows 98
and 97, and the reads with core_rst_n falling 45 to 75 ns into the access
phase completed without PSLVERR and with read data 0, so both runs failed.
The reads of the current test=rst_core, with that APB slave alone, fail in
the same way: seven of the eight reads that complete after the fall return
0 ("WIN_DATA0 read completed 49.8 ns after core_rst_n fell without PSLVERR
returns 00000000, expected a5c3000a, the value written before it"). With the
current RTL both pass.

The reads of test=rst_core also catch an APB slave whose read data
register is loaded in every core_clk cycle outside a list access, rather
than only in the cycle that serves the access, with the rest of the RTL
unchanged. While core_rst_n is low that register takes the value of the
reset address, the ID, so four of the reads that complete after the fall
return it ("WIN_DATA0 read completed 49.8 ns after core_rst_n fell without
PSLVERR returns 56574301, expected a5c3000a, the value written before it").
A read of ID itself returns the same value from either register, so only a
read of another register shows the difference at the ports.

test=rst_sweep asserts each reset alone, at its minimum length, in each
cycle of the transfers between clocks that it can cut. The transfers are
the crossings of the vwc Design Specification (sections 2.3, 6.1, 6.7 and
9.3): the APB request and acknowledge, the FRAME_START, LINE0_START and
FRAME_ACK toggles, the Gray-coded pointers of the input and output FIFOs,
the output timing registers and the output unit's OUT_V_ACTIVE taken at a
vout release, and the UNDERRUNS counts. Each length is counted in cycles of
the reset's own clock, from the two-flop synchronizers, the edge detector
and delay stage of the event crossings and the registered pointer on each
FIFO side. A point asserts the reset just after a clock edge counted from
an event that the testbench sees or sets at the ports. The points of
test=rst_sweep, with those of test=rst_core, are listed below.

===========  ====================================  =============  ==================================================
Reset        Transfer                              Cycles         Points
===========  ====================================  =============  ==================================================
presetn      APB request and acknowledge, from     8 or 9 pclk    12, one per pclk cycle from the setup phase of a
             the setup phase until the                            WIN_DATA1 write
             acknowledge is seen low
core_rst_n   APB request and acknowledge, from     21 core_clk    22, one per core_clk cycle of a WIN_DATA0 read
             the latest fall seen as the access                   (test=rst_core)
             phase is sampled until the
             acknowledge is seen low
vinN_rst_n   Marker's write pointer to core_clk    5 vinN_clk     9 per source, on the 4th to 12th vinN_clk edge
             and read pointer back                                after the one that samples the first word of a
                                                                  frame's SAV, up to the first pixel pair's write
core_rst_n   The same, cut from the core side      9 core_clk     9, on the 1st to 9th core_clk edge after a
                                                                  blanking marker's write pointer steps, on the
                                                                  three sources in turn
vout_rst_n   Synchronized release, output timing   8 vout_clk     8, again on the 1st to 8th vout_clk edge after
             taken, OUT_V_ACTIVE to core_clk,                     the pin rises
             FRAME_START to core_clk
core_rst_n   Output timing and OUT_V_ACTIVE taken  13 core_clk    14, on the 1st to 13th core_clk edge after
             at a vout release, FRAME_START to                    vout_rst_n rises, and one 0.5 ns after three
             core_clk                                             vout_clk periods
vout_rst_n   LINE0_START to core_clk, FRAME_ACK    8 vout_clk     8, from two vout_clk edges before to five after
             back                                                 the one that sends the SAV of line
                                                                  OUT_V_TOTAL - 2
core_rst_n   LINE0_START to core_clk, frame        13 core_clk    13, on the 1st to 13th core_clk edge after the
             started, FRAME_ACK to vout_clk                       one that sends LINE0_START
vout_rst_n   Output FIFO read pointers to          2 vout_clk     2, one and two vout_clk edges into an active
             core_clk                                             line
vout_rst_n   Output FIFO write pointers to         3 vout_clk     1, 7 us after a line-0 start, in the fill for
             vout_clk                                             line 0
core_rst_n   Output FIFO write pointers to         6 core_clk     1, as above
             vout_clk
core_rst_n   Output FIFO read pointers to          3 core_clk     None (section 4)
             core_clk
core_rst_n,  UNDERRUNS counts to core_clk          3 core_clk,    None (section 4)
vout_rst_n                                         2 vout_clk
===========  ====================================  =============  ==================================================

The transfer of a FIFO pointer or an event is one step and its crossing.
In a fill for line 0 each lane writes a pair in most core cycles, so a
single point there meets write pointer steps at every stage of their
crossing. A core_rst_n point less than three vout_clk periods after
vout_rst_n rises gives the reset timing until the next vout reset, or a
timing whose bits mix the reset values and the registers if it meets the
sampling edge (vwc Interface Specification, section 7.2). Five of the 13
points after a release do, and the bench does not know which edge each
meets, so the outputs then go unchecked and a vout reset follows at once. The point 0.5 ns after three periods is the earliest at which the
timing taken must be kept.

The checks after each point follow the specification's outcome for the
reset. A WIN_DATA1 write cut by presetn has taken effect whole or not at
all, and a write and a read-back follow. A vinN point is followed by a read
of SRC_STATUS, and the source's next frame, the first that the reset leaves
to be stored, must be counted once it is sure to have been stored
(section 1). After every
core point STATUS is polled as above, and the scoreboard checks every output
word against the timing taken at the last vout release. The vout points in
active lines, at a release and in a fill are followed by a checked line,
the first of the next frame. The core points leave the registers at their
reset values, with only the output timing written again, and the sources
send blanking lines meanwhile, so no frame is stored with those values while
the markers still cross. After the last line-0 point the picture is
programmed again, and the two frames that start one line after its release
must be composed whole, with the output timing kept, SRC_STATUS counts in
range and every UNDERRUNS count 0.

A core reset leaves the output timing running, so each core point at a
line-0 start is followed by a vout reset that restarts it, and each line-0
point, core or vout, takes one output line (17.5 us) and up to 1.4 us more.
The 21 of them take 389 us. The vinN points of the three sources run beside
the vout points in active lines, at a release and in a fill. The sources'
frames start a line apart, and a point that would meet another reset waits
for its next reference, so that every reset acts alone.

The sweep was also run with an output unit that takes its timing one
vout_clk cycle later than the RTL, outside the project, and failed at the
point 0.5 ns after three periods with "tile 0 line 3 word 0: seen 1080,
expected ffff, at 314774.051 ns", as the output unit ran the reset timing.
The bench before these points passes with that change. With the event
crossings' edge detectors taking their edge one stage earlier, or without
their mask during the other domain's reset, both benches pass, because the
window scanner and the output unit ignore the events while they see that
reset.

In test=rst_all the output timing is written while vout_rst_n is asserted.
The last write ends 27.4 ns before the release, just over the two vout_clk
periods that the interface requires. A write of OUT_V_ACTIVE then ends
172.6 ns after the release, on the first pclk edge past the bound of eight
pclk periods, and the two frames that follow must show the timing written
before the release. This write is started from the wait states of the
write before it. The bench measures both gaps at the pclk edges that
complete the transfers, prints them, and fails the run if either write
ends inside the window in which each bit of the timing taken can be its
old or its new value.

test=rst_all holds every reset pin high for its first 100 ns, so the block
runs from an undefined state until its first reset. The assertions of the
design state rules that hold from a reset on, so they are off for those
100 ns. The testbench switches them off at time 0 and on again as the reset
pins are asserted. With the checks on, a four-state run failed the
frame store's check that the write buffer differs from the read buffer 39
times in those 100 ns, because the synchronized resets were unknown and did
not disable it. From random register values the wrappers' checks failed
there instead for some seeds. Each of these runs printed BENCH PASS but
ended with the simulator's error exit.

In test=regs presetn is released 400 ns into the run's first reset, while
core_rst_n stays asserted. The first access after the release reads the
undefined address 0x0AC, with its access phase on the third pclk edge as in
test=rst_apb, and a write of BG_COLOR and a read of ID follow it. Each must
end with PSLVERR, and the reads with data 0, within the one wait state
allowed while the core is in reset. The first access may take the two wait
states added after presetn on top. core_rst_n rises only after the three
accesses, so the reset values read after the list clear show that the write
had no effect.

In test=video_errors each source also sends six timing codes with F set or
with wrong protection bits. They lie on SAVs and EAVs of active lines and of
the blanking lines that complete frames 0 to 2, and the EAVs on active lines
end the short and odd lines, where a missed EAV would store the code as
pixels. The stored and shown frames must be those that correct codes give.
Every word written to memory and every pixel shown is checked against the
frames as sent, frames 1 to 3 of each source must each be shown, and
SRC_STATUS must count exactly the frames after frame 0 once the newest is
sure to have been stored. Frame 0 follows the FIFO clear with no blanking
line before it, so it is never stored.

The publication part of test=stall comes first. It runs source 1 alone, with
the input clocks free as in the rest of the run, with 64 active pixels in
lines of 100 words, SRC_GEOM of 64 x 3, a stride of 8 and its buffers at
0x1000, 0x1100 and 0x1200, so that a frame is 24 writes. The output timing
is 1300 words, 5 lines and 2 active lines, and windows 5 to 10 show the
source's last row at x 100 of line 0 on each tile. Before the part the three
buffers hold a pattern that differs from buffer to buffer and from every
live pixel. The memory model accepts every request and returns each read 12
cycles after it. Once a first frame is stored, the second frame's blanking
marker is sent 3 us before an output frame start. The memory model counts
the writes accepted into the buffer that SRC_STATUS shows as W, by address,
and holds mem_req_ready low from the 20th until 6 us after the next line-0
start, 27.2 us in all. Line 0 is then fetched, and the frame's last writes
wait behind those reads (vwc Design Specification, section 5.4). SRC_STATUS
is read 1 us and 15 us into the stall and must still count one frame, with
the first frame as N. The frame start during the stall must leave the first
frame on every tile, all 64 pixels of each window. A read 1 us after the
last write is accepted must show the second frame counted and as N, and the
next frame start must show it whole on every tile. With a frame store that
publishes a frame as its last word enters the write channel, the run fails
at the first read ("during the stall: SRC_STATUS[1] counts 2 frames since
the core reset, the inputs allow 1 to 1"), and every tile shows x 0 to 55 of
the new frame and x 56 to 63 of the buffer's earlier contents.

It then holds two sources in one stall. Source 0 has SRC_GEOM of 48 x 2, a
stride of 8 and its buffers at 0x2000, 0x2100 and 0x2200, so that a frame is
12 writes. It starts one line and 12 clock periods after source 1, with
lines of the same length, and each source sends one frame. Source 1's
blanking marker is sent 7 us before an output frame start and source 0's 12
clock periods later. The memory model holds mem_req_ready low from source
1's 22nd write until 2 us after that frame start, 9.5 us in all. The last
two writes of each frame then wait in the block together and leave it in the
order source 0, 1, 0, 1, and the run fails unless two of each are held.
SRC_STATUS of both sources is read 1 us after the later marker, vin1_rst_n
is asserted for 400 ns, and both are read again. Each read must show the
count, N and W that the source had before the stall. Read again 1 us after
the last held write is accepted, source 1 must still show them, because its
frame was abandoned (vwc Design Specification, section 2.5), and source 0
must show its frame counted and as N. Source 1 then sends one frame after
two blanking lines, which must be counted with the buffer that was W as N.
Windows 11 to 16 show source 0's last row at x 300 of line 0 on each tile.
The frame start in the stall must leave the second frame of source 1 on
every tile, and show the earlier contents of buffer 0 for source 0. The next
frame start must show the new frames of both sources whole. The part ends at
345 us, and the stall part of the run then starts with every domain reset.

The checks of the second stall were made to fail on four designs outside the
project, while the part was a run of its own with the input clocks following
vout_clk. The failures of the first stall, of the memory port that credits
the source of the word last handed over, and of the frame store that clears
its count were repeated in test=stall. With the frame store that publishes
as the last word enters the write channel, the run ends at the first stall,
because the torn row stops the scoreboard. With the first stall left out of
a copy of the bench, that frame store fails every read in the second stall
("in the second stall: SRC_STATUS[1] reads 00020058, expected a count of 1,
N = 1 and W = 2", and 00010064 for source 0 where 00000010 is expected), the
read of source 1 after the stall and after its next frame, and the frame
start in the stall, which shows the abandoned frame of source 1 and the held
frame of source 0 on every tile. The other three designs change the mended
RTL. With the write credits of sources 0 and 1 swapped in the memory port
and the same copy of the bench, source 0's frame is counted late ("after the
second stall: SRC_STATUS[0] reads 00000010, expected a count of 1, N = 1 and
W = any"), and source 1's next frame is never counted or shown. A memory
port that credits each transfer to the source of the word last handed to the
write channel passes the first stall, which has one source, and fails the
second with the full bench. Source 0's frame is then never counted or shown,
nor is source 1's next frame. A frame store whose count of writes in flight
is cleared by the vin reset never publishes source 1's next frame.

2 Other checks
==============

The sign-off command also runs every bench run on the synthesized and the
routed netlists, measures line and branch coverage over the twelve runs,
and draws mutants of the RTL that the runs must catch. The project's own
scripts simulate the scan shift through all chains and check, in a
four-state simulation, that no control output is unknown after reset.

The netlist runs start from three random states and from all ones, with
the memories and the testbench's own variables filled in the same way.
Every run asserts its resets together at time 0, or after 100 ns in
test=rst_all, so these runs apply the resets together to a random state,
beside test=rst_all on the RTL. The resets alone come later in each run,
from the state that the run has reached, and the random start does not
reach them (section 4).

The APB master and the video sources drive the block's inputs after the
clock edge that samples them, inside each port's budget. While they changed
the inputs at the sampling edge itself, the flops of the netlists, which
reach their clock pins through continuous assignments and clock trees, took
the new values one cycle early, and test=regs, test=rst_core and
test=rst_sweep failed on both netlists in the sign-off runs so-2 and so-3.

The project's simulator target exits with 0 on all twelve runs
(four-state, seed 1, 4 threads). Before the assertions were switched off
ahead of the first reset of test=rst_all (section 1), that run exited
with 1. The runs of test=rst_all from each start state are listed below.
A run counts as failed when an assertion fired, and every run printed
BENCH PASS.

===================================================  ====  ======  =====
Start state of the block                             Runs  Failed  Failed
                                                           before  after
===================================================  ====  ======  =====
Unknown, project's simulator, seed 1                 1     1       0
Random, project's simulator, seeds 1 to 10           10    6       0
Zero, sign-off command's bench check, seed 1         1     0       0
Random, sign-off command's simulator, seeds 1 to 8   8     6       0
===================================================  ====  ======  =====

To show that the checks are on again after the reset, a testbench edit
that was later taken out forced the write buffer of source 0 to the read
buffer for one core_clk cycle 2 us after the release. The frame store's
assertion failed once, at 2,509.65 ns, in the project's simulator and in
that of the sign-off command.

In the sign-off runs so-11 to so-16 the twelve runs passed on the RTL
and on both netlists. The RTL runs took 43.8 s and 43.0 s beside the
other checks in so-11 and so-12, over the bench's limit of 40 s, and
35.0 s in so-13 with the point of test=rst_apb added and nearly the same
simulated time. They took 33.8 s in so-10, an hour before so-11 on the
same host. Their time follows the load of the host more than the bench,
which took so-6 and so-7 over the limit as well (Run record: crossings
near a reset, so-10 and so-11, section 5; Run record: presetn against a
list access, so-13, section 3). About 30% of it goes to the simulator's
handling of the 120 slot clock gates, which stay (Run record: bench
time, section 4).

The reset points of section 1 raised the simulated time of the twelve
runs from 7,754 us to 7,936 us (2.3%). test=rst_core grew from 391 to
428 us for its 14 more ID reads, and test=rst_sweep from 746 to 891 us.
test=rst_vin kept its 371 us, because the reset of vin2_rst_n falls in the
same output frame as the other two. Three waits of test=rst_sweep were
shortened to make room. Each of its three core points waited for a checked
output line, about 280 us in all, and the core points now have no wait of
their own (section 4, item 4). Each vinN point waited for the second source
frame after the one that it cut, and 3 us more, while the first is already
the one that the reset leaves to be stored. SRC_STATUS is now read from
1 us after that frame's last marker until it counts the frame. The presetn
points run during the wait for the first two source frames, which they do
not need. The sign-off command's bench check then gave rtl_simulation_s of
34.5 s and 37.9 s, in two runs one after the other with load averages of
1.1 to 1.5, and 48.7 s on the final bench in a third run, with a load
average of up to 1.6 and other work on the host. In the whole sign-off run
so-14 the twelve runs took 39.1 s, 0.9 s under the limit (Run record:
reset sweeps, hand-off views and full-rate occupancy, so-14, section 4). The runs were also made alone, one after the other, twice with
the bench before the points and twice with the bench after them. The sums
of each run's shorter time were 34.5 s and 36.4 s, but runs whose code did
not change differed by up to 44% between the two builds, so the host's load
still outweighs the points.

The publication part of test=stall brings the twelve runs to 8,281 us of
simulated time, 4.3% more than before. The sign-off command's bench check
(make bench), run alone on the host, gave rtl_simulation_s of 49.7 s, and
the whole sign-off run so-15 gave 44.1 s, with 3.98 s for test=stall
against 2.62 s in so-14, and the release run rel-4 47.3 s (Run record:
frame publication after the last write, route-15, so-15, sections 5 and
8). The reads of WIN_DATA0 across a core reset in test=rst_core, each
after a write, bring the twelve runs to 8,284 us. The whole sign-off run
so-16 gave 55.3 s, with 2.3 s for test=rst_core, on a host that ran
test=windows, whose code did not change, in 17.4 s against 10.1 s in
so-15, and the release run rel-5 on the same host 70.1 s (Run record:
read data across a core reset, route-15, so-16, sections 5 and 8).

With the reset points of section 1, the publication part of test=stall
and the reads of WIN_DATA0 across a core reset, the project's simulator
target still exits with 0 and prints BENCH PASS on all twelve runs. In
so-16, as in so-15, coverage reads 99.58% of lines and 99.13% of
branches, and the mutant check catches 29 of 30 mutants drawn over all
modules and 18 of 20 in control logic, with the three survivors of
section 3.

3 Mutants left
==============

The mutant check leaves three survivors. Each was studied and found to
change no output under the inputs that the interface allows. They are
listed below.

==========================================  ==================================================
Mutant                                      Reason it changes no output
==========================================  ==================================================
vwc_resolver: bit 1 of LINE_END inverted    The slot end is read only by the coverage mask.
in the right-edge clip of a slot            At 642 instead of 640 it keeps group 160, whose
                                            low bits count only when the group counter is
                                            160, which it reaches only after a line ends
                                            with every valid flag low.
vwc_resolver: previous_owner loaded in      previous_owner counts only in a valid cycle of a
every cycle                                 group other than 0, and the valid cycles of a line
                                            run back to back, so the cycle before always holds
                                            the previous group.
vwc_window_scan: line below OUT_V_ACTIVE    The frame flag falls in the edge that ends the pass
stuck at 1 in pass_ready                    of the last line. The only other case is a vout
                                            reset at line 720 or later with OUT_V_ACTIVE above
                                            720, where a pass may start and is aborted before
                                            it reads a window.
==========================================  ==================================================

For the two resolver mutants, a proof of equality with the original
resolver, every input free, held at 2 slots for both and at 6 slots for
the second. At 20 slots the proof did not finish, so the argument above
stands alone there.

4 Known weaknesses
==================

These limits of the testbench are known and not yet removed:

1. The input clocks follow vout_clk in test=windows, rst_core, rst_vout,
   rst_apb, rst_all and regs, to keep the runs' total time down. Every
   clock has a fixed period without jitter.
2. Three transfers are not cut by any reset point (section 1): the output
   FIFO read pointers by core_rst_n (3 core_clk cycles), and the UNDERRUNS
   counts by core_rst_n (3 core_clk cycles) or vout_rst_n (2 vout_clk
   cycles). A point in a read pointer's crossing needs an armed active
   output line, which a core reset ends and which comes three lines after
   a vout release, and a point in an UNDERRUNS count needs a memory stall
   over most of a line as well, so each would cost most of an output frame.
   Only the core reset of test=rst_core in mid-traffic is made in an active
   line on purpose. test=frame_race finds its boundary to within one or two
   core cycles.
3. Each reset point lands in one cycle of a transfer, at the phase relation
   of the two clocks that its event meets, and the points are placed from
   latencies of the RTL that the specification does not give: the marker's
   write pointer steps on the fifth vinN_clk edge after the first word of
   its SAV is sampled, LINE0_START leaves one vout_clk edge before the
   first word of its SAV, and the output FIFOs are filled for line 0 from
   about 4 us after a line-0 start, with a pair written in most core
   cycles. A design with other latencies would meet the points in other
   cycles, and the bench checks none of these latencies.
4. The vout and core points of test=rst_sweep follow each other with
   only the LIST_BUSY poll and the scoreboard's check of the output
   timing between them. The line-0 points come one output line apart
   with no checked line, and the core points find the registers at their
   reset values and the sources sending blanking lines, so no frame is
   stored between them. An effect of a point that the next reset clears
   goes unseen. Of these points, checked lines follow only the vout
   points in active lines and in a fill, the last of the eight at a
   release and the last line-0 point.
5. Every run asserts its resets together at time 0, or after 100 ns in
   test=rst_all, so the gate-level runs of the sign-off command from three
   random start states and from all ones apply the resets together to a
   random state (section 2). Each reset alone comes later in its run and
   meets the state that the run has reached, so none acts alone on a
   random state.
6. core_clk, vout_clk and the input clocks are high for a third of their
   period, and the models change the block's inputs at their falling edge:
   2.5 ns after core_clk rises on the memory port and pt_in, and 4.49 ns
   after an input clock rises on the video inputs. The APB master changes
   its outputs 2.0 ns after pclk rises. Each lies inside its port's budget,
   but the edges of the input windows are not swept, the output delays are
   not modelled, and a netlist simulation without delays shows nothing of
   the block's timing there.
7. The simulator used by the sign-off runs is two-state, so the checks for
   unknown values on the outputs, the memory port and the APB port can
   hardly fire there. Unknowns are checked only by the four-state reset
   check.
8. Pixel checks accept any register version within 500 ns of a line pass
   and several candidate source frames, and a black pair is accepted for
   any pixel in the windows after a reset or a stall.
9. Some fields are not checked: the wrap of UNDERRUNS and of the SRC_STATUS
   count, and a memory response with no read outstanding.
10. Only short frames are simulated (4 to 7 output lines, at most 6 source
    lines), so upper counter bits and the full vertical blanking are not
    exercised. No run uses OUT_V_ACTIVE above 720.
11. Every run uses one seed, WINDOW_SLOTS is fixed at 20 and scan_mode is
    tied off.
12. test=rst_all starts with every reset pin high and runs 100 ns from a
    random state before its first reset. The memory model takes no request
    and judges none before its first reset, and the assertions of the
    design are off until then (section 1). In the sign-off command's bench
    check the block starts with every register at 0.
13. LIST_BUSY is resolved only to the span of one APB read, 20 to 30 core
    cycles, at each core reset.
14. The lower bound of the SRC_STATUS count, like the scoreboard's choice
    of source frame, takes a frame as stored 12 us after its last marker at
    the pins or 1 us after its last write is accepted at the memory port,
    whichever is later, and a frame start as taken in the core within 50 ns
    of its SAV at the tile outputs. A reset asserted within 300 ns of a
    frame's last write may leave the frame stored or not. The specification
    gives none of these latencies. It bounds neither how long mem_req_ready
    can stay low nor how long a write can wait behind reads, so a frame is
    expected only once its writes have all been accepted. A design that
    never issued a frame's last write would fail only the runs that require
    that frame to be shown (test=rst_vin, video_errors and stall). The
    ports do not show which writes of a frame the block had taken when a
    vin reset abandoned it, so none of them is required to reach memory.
15. To save time, frames that only waited were taken out, so eight runs
    check fewer output lines than before: test=workload 16 (20 before),
    windows 43 (45), rst_vout 3 (4), rst_apb 4 (6), rst_sweep 7 (16),
    stall 8 (10), frame_race 10 (11) and regs 8 (10). test=rst_vout no
    longer shows a second frame after the vout release, test=rst_apb
    makes its presetn points while the output still shows buffer 0, and
    the core points of test=rst_sweep no longer wait for a checked line
    each (item 4).
16. The simulator resolves every synchronizer in the cycle that it
    samples, so no run sees a crossing resolve late. The late case of an
    APB access in the first pclk cycle after a core reset, which ends with
    PSLVERR (vwc Design Review, L-7), and the late sampling of the output
    timing near a vout release (L-6) are not simulated.
17. presetn meets a list access at two points only, a WIN_FETCH and a
    WIN_COMMIT that wait for the line-0 pass (vwc Design Review, L-10).
    No run cuts a commit during its two list writes. The core resets of
    test=rst_sweep within three vout_clk periods after a vout release
    (L-12) check only that the vout reset that follows restores the
    timing. The fetch point relies on the presetn points of test=rst_apb
    ending before the line-0 start that follows the first frame start. If
    they ended later, the run would still pass but would take one output
    frame longer.
18. The publication part of test=stall holds the memory port at two points.
    The first follows the 20th of 24 writes of source 1 alone, with its
    marker 3 us before the frame start. The second follows the 22nd of 24
    writes of source 1 and the 10th of 12 of source 0, with their markers 7
    us before the frame start and vin1_rst_n between the markers and the
    frame start. The acceptance of a frame's last write is not swept across
    the frame start, as test=frame_race sweeps the marker, and the vin reset
    is not swept across the acceptance. The held writes of two sources leave
    the block in one order only, and source 2 never runs. The second point
    relies on the block holding four writes between the frame store and the
    memory port, which the specification does not state. A design with
    another depth fails the check that two writes of each source are held. A
    design that tears the row at the first stall stops the scoreboard, so
    the run ends before the second stall is checked. No core reset falls
    while a frame waits for its last writes. A core reset returns every
    source to N not valid (vwc Design Specification, section 2.5), so it
    cannot leave a frame published, and test=rst_core reads SRC_STATUS of
    each source after one.
19. The APB read data must be held from the cycle that serves a read until
    the APB side takes it, and only the core resets of test=rst_core check
    this at the ports. Outside a reset, a read data register reloaded in
    every core cycle of the handshake returns the value of the same
    register a few cycles later. No run reads a register that changes
    during its own handshake at a time that the testbench knows, so that
    difference goes unseen, and the simulator, which samples a bus whole
    (item 16), cannot show a value torn across the crossing.
