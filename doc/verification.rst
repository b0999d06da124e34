==================
vwc Verification
==================

1 Testbench
===========

The top-level testbench vwc_tb is self-checking. It drives the block with
three video sources, an APB master and a memory controller model, and checks
every tile output word against a scoreboard built from the specification.
A watchdog ends any run that stalls. The two-cycle SRAM read assertion of
the wrappers is active in every run. Each run is selected by its test
argument and passes when its last line is BENCH PASS.

The twelve runs are listed below.

==================  ==============================================================
Run                 Content
==================  ==============================================================
test=workload       Sustained workload of the specification, with the three
                    figures of its section 8.5 (DR-4, DR-8)
test=windows        Window placement, overlap, clipping and the slot limit
                    (DR-6, DR-7, DR-8, R2-1)
test=rst_core       Core reset alone in mid-traffic with reads outstanding, an
                    access in the first cycle after it, output timing kept
                    (DR-1, DR-3, L-2)
test=rst_vout       vout reset alone, reads returned and discarded, output timing
                    taken at the release (DR-3, R2-2, L-2)
test=rst_vin        Each vinN reset alone, abandoned frames (DR-2, R2-4)
test=rst_apb        presetn alone during transfers (L-1)
test=rst_all        All resets together at their minimum length from a random
                    start (DR-1, R2-5)
test=rst_sweep      Resets at their minimum length in each phase of a transfer
                    between clocks (DR-1, R2-5)
test=stall          Memory port held off, underrun and recovery (DR-3)
test=video_errors   Bad timing codes and lost sync on the inputs (DR-2, R2-4)
test=frame_race     Source frame completion against the output frame start
                    (DR-5, R2-3)
test=regs           Register map, access types, undefined addresses and
                    request ordering (DR-7)
==================  ==============================================================

2 Other checks
==============

The sign-off command also runs every bench run on the synthesized and the
routed netlists, measures line and branch coverage over the twelve runs,
and draws mutants of the RTL that the runs must catch. The project's own
scripts simulate the scan shift through all chains and check, in a
four-state simulation, that no control output is unknown after reset.

The APB master and the video sources are tasks of initial blocks. Until
the bench drove every input after the clock edge, they changed the inputs
at the sampling edge itself with non-blocking assignments, which the
simulator of the sign-off runs executes as blocking ones there. The
netlists reach their flops' clock pins through continuous assignments and,
after layout, through the clock trees, so those flops took the new values
one cycle early, and test=regs, test=rst_core and test=rst_sweep failed on
both netlists in the sign-off runs so-2 and so-3. With only the drive
timing changed, all twelve runs passed on both netlists of route-11 from
the four starts that the sign-off command uses, and the gate-level check
passed in the sign-off runs so-4 and so-5.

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

1. The input clocks copy vout_clk in every run except test=rst_vin, and all
   clocks have fixed periods and offsets without jitter, so their phase
   relations repeat.
2. The reset sweeps are quantized (12 presetn points, 8 vinN, 3 vout and 3
   core, at fixed phases). Not every cycle of every crossing is hit, and
   test=frame_race finds its boundary to within one or two core cycles.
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
6. Some fields are not checked: the APB wait-state bound (the bench allows
   4,000 cycles), the 256-cycle length of LIST_BUSY, the SRC_STATUS frame
   count beyond being nonzero or changed, the wrap of UNDERRUNS, wrong F
   and protection bits on the inputs, and a memory response with no read
   outstanding.
7. Only short frames are simulated (4 to 7 output lines, at most 6 source
   lines), so upper counter bits and the full vertical blanking are not
   exercised.
8. The output timing is taken at the first vout_clk falling edge after the
   release of vout_rst_n. A design that took it a few cycles later would
   pass, and a write ending less than two vout_clk periods before the
   release is not tested.
9. Every run uses one seed, WINDOW_SLOTS is fixed at 20 and scan_mode is
   tied off. pt_in is random only in test=workload and test=regs.
10. After a core reset only test=rst_core checks the frame after the first
    composed one.
11. test=rst_all starts with every reset pin high and runs 100 ns from a
    random state before its first reset. The memory model takes no request
    and judges none before its first reset.
12. Nothing checks that a WIN_FETCH during a line leaves the picture
    unchanged; only its effect on SLOT_OVERFLOW is checked.
13. No run uses OUT_V_ACTIVE above 720, and no run measures how long an
    APB access to the window list waits.
