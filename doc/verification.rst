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
may have been.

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
test=rst_core       391        Core reset alone in mid-traffic with reads
                               outstanding, an access in the first cycle after it,
                               output timing kept (DR-1, DR-3, L-2), then eight
                               core resets against ID reads
test=rst_vout       316        vout reset alone, reads returned and discarded,
                               output timing taken at the release, and the first
                               frame after the release composed whole (DR-3, R2-2,
                               L-2), then four vout resets that cut a list pass
                               with a WIN_FETCH waiting
test=rst_vin        371        Each vinN reset alone, abandoned frames left out of
                               the SRC_STATUS count (DR-2, R2-4)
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
test=rst_sweep      746        Resets at their minimum length in each phase of a
                               transfer between clocks, and two whole composed
                               frames after the last core reset (DR-1, R2-5)
test=stall          371        Memory port held off, underrun and recovery, with
                               the frame after the stall composed exactly (DR-3)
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

At the end of test=rst_core, core_rst_n falls during eight ID reads, 15 to
85 ns after the first pclk edge of the access phase in steps of 10 ns. Each
reset has the minimum length and is followed by the LIST_BUSY poll above. A
read must end either with PSLVERR and read data 0 or without PSLVERR and
with the ID value (vwc Interface Specification, section 6.2). The run prints
how many reads ended each way, and it fails if no read completed without
PSLVERR after core_rst_n fell, because the case of an acknowledge already
crossing to pclk would then go untested. Three reads end with PSLVERR and
five complete with the ID.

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
With the current RTL both pass.

In test=rst_all the output timing is written while vout_rst_n is asserted.
The last write ends 27.4 ns before the release, just over the two vout_clk
periods that the interface requires. A write of OUT_V_ACTIVE then ends
172.6 ns after the release, on the first pclk edge past the bound of eight
pclk periods, and the two frames that follow must show the timing written
before the release. This write is started from the wait states of the
write before it. The bench measures both gaps at the pclk edges that
complete the transfers, prints them, and fails the run if either write
ends inside the window in which the output timing is undefined.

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
SRC_STATUS must count exactly the frames after frame 0 once the newest has
had 12 us to be published. Frame 0 follows the FIFO clear with no blanking
line before it, so it is never stored.

2 Other checks
==============

The sign-off command also runs every bench run on the synthesized and the
routed netlists, measures line and branch coverage over the twelve runs,
and draws mutants of the RTL that the runs must catch. The project's own
scripts simulate the scan shift through all chains and check, in a
four-state simulation, that no control output is unknown after reset.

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

In the sign-off runs so-11 to so-13 the twelve runs passed on the RTL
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
2. The reset sweeps are quantized (12 presetn points, 8 vinN, 3 vout and 3
   core in test=rst_sweep, 4 vout points against a window fetch and 8 core
   points against an ID read, at fixed phases). Not every cycle of every
   crossing is hit, and test=frame_race finds its boundary to within one or
   two core cycles.
3. core_clk, vout_clk and the input clocks are high for a third of their
   period, and the models change the block's inputs at their falling edge:
   2.5 ns after core_clk rises on the memory port and pt_in, and 4.49 ns
   after an input clock rises on the video inputs. The APB master changes
   its outputs 2.0 ns after pclk rises. Each lies inside its port's budget,
   but the edges of the input windows are not swept, the output delays are
   not modelled, and a netlist simulation without delays shows nothing of
   the block's timing there.
4. The simulator used by the sign-off runs is two-state, so the checks for
   unknown values on the outputs, the memory port and the APB port can
   hardly fire there. Unknowns are checked only by the four-state reset
   check.
5. Pixel checks accept any register version within 500 ns of a line pass
   and several candidate source frames, and a black pair is accepted for
   any pixel in the windows after a reset or a stall.
6. Some fields are not checked: the wrap of UNDERRUNS and of the SRC_STATUS
   count, and a memory response with no read outstanding.
7. Only short frames are simulated (4 to 7 output lines, at most 6 source
   lines), so upper counter bits and the full vertical blanking are not
   exercised. No run uses OUT_V_ACTIVE above 720.
8. The scoreboard takes the output timing at the first vout_clk falling
   edge after the release of vout_rst_n. The write in test=rst_all that
   must not act ends 172.6 ns after the release, and in the RTL simulation
   it changes the register in the core after 101.8 ns (7.6 vout_clk
   periods). The RTL samples the registers on the first vout_clk edge after
   the release. A design that sampled them up to seven vout_clk cycles
   later would still pass, which is about six cycles past the latest edge
   that the specification allows. The write cannot end nearer its bound,
   because transfers end on pclk edges and the release lies 27.4 ns after
   one, to keep the write before it just over two vout_clk periods away.
9. Every run uses one seed, WINDOW_SLOTS is fixed at 20 and scan_mode is
   tied off.
10. test=rst_all starts with every reset pin high and runs 100 ns from a
    random state before its first reset. The memory model takes no request
    and judges none before its first reset, and the assertions of the
    design are off until then (section 1). In the sign-off command's bench
    check the block starts with every register at 0.
11. LIST_BUSY is resolved only to the span of one APB read, 20 to 30 core
    cycles, at each core reset. The phases of the resets differ between the
    runs, but no run sweeps them.
12. The lower bound of the SRC_STATUS count, like the scoreboard's choice
    of source frame, takes a frame as stored 12 us after its last marker at
    the pins. The specification gives no such latency.
13. To save time, frames that only waited were taken out, so eight runs
    check fewer output lines than before: test=workload 16 (20 before),
    windows 43 (45), rst_vout 3 (4), rst_apb 4 (6), rst_sweep 14 (16),
    stall 8 (10), frame_race 10 (11) and regs 8 (10). test=rst_vout no
    longer shows a second frame after the vout release, and test=rst_apb
    makes its presetn points while the output still shows buffer 0.
14. The simulator resolves every synchronizer in the cycle that it
    samples, so no run sees a crossing resolve late. The late case of an
    APB access in the first pclk cycle after a core reset, which ends with
    PSLVERR (vwc Design Review, L-7), and the late sampling of the output
    timing near a vout release (L-6) are not simulated.
15. presetn meets a list access at two points only, a WIN_FETCH and a
    WIN_COMMIT that wait for the line-0 pass (vwc Design Review, L-10).
    No run cuts a commit during its two list writes, and no run starts a
    core reset within three vout_clk periods after a vout release (L-12).
    The fetch point relies on the presetn points of test=rst_apb ending
    before the line-0 start that follows the first frame start. If they
    ended later, the run would still pass but would take one output frame
    longer.
