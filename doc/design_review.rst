=================
vwc Design Review
=================

1 Review of the plan
====================

The plan of the block was reviewed against the requirements alone, before
any design work. Concrete cases were worked through it, in ordinary
operation, at its limits and errors, and against its budgets, and each
finding was shown with a failing case. The plan was then fixed, and no
requirement was eased.

The findings are listed below with their fixes and the runs that cover them.
A bench run is named by its test argument.

=====  ==============================  ===========  ====================================  ======================
ID     Failing case                    Severity     Fix, or reason for none               Covered by
=====  ==============================  ===========  ====================================  ======================
DR-1   Reads outstanding at a core     high         core_rst_n also resets the memory     test=rst_core,
       reset return after release and               controller's port, which drops the    test=rst_all,
       misalign every later word.                   requests that it accepted and did     test=rst_sweep
                                                    not complete.
DR-2   A short line, a vinN reset or   high         Marker word at each SAV. The frame    test=video_errors,
       an input FIFO overflow shifts                store finds lines and frames by       test=rst_vin
       every later line and frame.                  markers, pads or cuts lines to
                                                    width, and drops words up to the
                                                    next marker after an overflow.
DR-3   A 15 us ready stall, or a core  high         640 pops per active line, owed        test=stall,
       or vout reset alone, shifts                  entries discarded on arrival, and a   test=rst_core,
       every later output frame.                    restart at a line-0 start after a     test=rst_vout
                                                    reset.
DR-4   One aligner needs 3,840 cycles  high         Six lanes, each writing its own       test=workload
       per 2,963-cycle line, and the                output FIFO at two pixels per cycle.
       output FIFOs run empty.
DR-5   A frame that completes in the   medium       The reader moves first and the        test=frame_race
       frame-start cycle is                         writer chooses against the new
       overwritten while it is shown.               roles. An assertion holds W apart
                                                    from R.
DR-6   A list word written as two APB  medium       128-bit holding register committed    test=windows
       halves is shown half new for                 whole between list passes. STATUS
       one line.                                    VBLANK marks the time for changes
                                                    between frames.
DR-7   An odd bezel or window offset   medium       Window x, width, crop x and bezel x   test=regs,
       swaps Cb and Cr.                             are held even. The background is      test=windows
                                                    held as Y, Cb and Cr.
DR-8   41 spans exceed a 40-span       medium       Regions of 42 spans. A line starts    test=windows,
       region, and 198 spans meet one               only with room for 2 x WINDOW_SLOTS   test=workload
       write port in 160 cycles.                    + 1 spans.
DR-9   SRAM inputs driven from flops   medium       Delay cells from the hold repair      Hold slack at each
       on the same tree miss hold by                after the clock tree, chosen over a   SRAM input in the
       about 1 ns.                                  falling-edge launch once the first    first placed and
                                                    routed run closed every input.        routed timing reports
DR-10  The size check passes 1.5       not adopted  The ceiling is twice the estimate on  Cell count of each
       times the locked 220,000                     purpose, because synthesis settings   synthesis in the run
       cells.                                       alone move the count by half. The     table, and the
                                                    planned 110,000 is held by the        project's cell count
                                                    project's cell count.                 check
DR-11  The sign-off command's clock    not adopted  The project's clock scripts measure   The project's clock
       insertion and skew leave out                 all sinks on the extracted layout,    scripts
       the macro clock pins.                        and make signoff fails on a miss.
=====  ==============================  ===========  ====================================  ======================

2 Second review of the plan
===========================

A second review found five more faults, each of which held for the plan as
written. The fixes are part of the vwc Design Specification. They are listed
below.

=====  ==============================  ===========  ====================================  ======================
ID     Failing case in the plan        Severity     Fix adopted                           Covered by
=====  ==============================  ===========  ====================================  ======================
R2-1   All 41 spans of a line can      high         Span buffer of 2 x WINDOW_SLOTS + 1   test=windows,
       come in its first 11 groups                  entries taking four spans per cycle.  test=workload
       and overflow a span buffer of                A line starts only with it empty.
       15 inside the line.
R2-2   Reads made before a vout        high         Tracking kept, returns accepted and   test=rst_vout
       reset return into the output                 discarded. Restart with no read
       FIFOs of the restarted frame.                outstanding, at a line-0 start.
R2-3   Line 0 is fetched before the    medium       Line 0 is prepared from LINE0_START,  test=frame_race,
       buffer move and before the                   after the move at FRAME_START.        test=windows
       window changes made in                       STATUS VBLANK spans the time between
       blanking.                                    them.
R2-4   A frame cut by a vinN reset or  medium       Such a frame is abandoned. A frame    test=rst_vin,
       a loss is published with rows                starts only after a clean blanking    test=video_errors
       of an older frame.                           line.
R2-5   Another domain's raw reset      high         Other domains' resets arrive through  test=rst_sweep,
       releases asynchronously, and a               two-flop synchronizers as             test=rst_all,
       short pulse can be missed.                   synchronous clears. Each reset lasts  test=rst_apb
                                                    at least 400 ns.
=====  ==============================  ===========  ====================================  ======================

3 Review of later changes
=========================

Reports, failing runs and the review of each change after the first full
RTL found the faults below. Each was fixed in the RTL, the layout flow or
the interface's text, and the specification lists the RTL changes made
after RTL freeze.

=====  ==============================  ===========  ====================================  ======================
ID     Failing case                    Severity     Fix, or reason for none               Covered by
=====  ==============================  ===========  ====================================  ======================
L-1    The first APB transfer after    medium       The APB side adds wait states until   test=rst_apb
       presetn alone ends with                      its copy of the core reset state is
       PSLVERR while the core runs.                 valid.
L-2    A core reset alone returns the  high         The output unit keeps the timing      test=rst_core,
       output timing registers, and                 taken at the release of vout_rst_n,   test=rst_vout,
       with them the running output                 and the scanner composes the lines    test=rst_sweep
       timing, to 1650/750/720.                     of that timing.
L-3    Each reset pin reaches all      medium       The scan bypass is a multiplexer, so  sign-off crossings
       registers of its domain                      outside scan_mode the registers see
       through the scan-bypass AND                  only the second synchronizer flop.
       gate beside its synchronizer.
L-4    The scan-out buffers' names     low          Names without brackets.               sign-off parasitics
       hold brackets, so the timer
       reading the extracted
       parasitics does not find them.
L-5    The fix of L-1 delays the       low          The interface states the added wait   test=rst_apb,
       first transfers after presetn,               states, at most two.                  test=regs
       so an undefined address can
       take two wait states more than
       the interface's bound of one.
L-6    An output timing write that     low          No RTL change. The interface gives    test=rst_all
       ends just after the release of               the window from two vout_clk
       vout_rst_n can be taken,                     periods before the release to eight
       though the interface promised                pclk periods after it, in which each
       that it waits for the next                   bit is old or new, and the
       release. The register changes                specification derives the bound.
       in the core up to 100 ns
       before the APB transfer ends.
L-7    An APB access in the first      low          No RTL change. The interface names    test=rst_core (served
       pclk cycle after a core reset                the case in which the access ends     case). The late case
       was said to be served, but the               with PSLVERR and has no effect.       needs metastability,
       APB side's synchronizer can                                                        which the simulator
       resolve late and still show                                                        does not model.
       the core in reset.
L-8    A WIN_FETCH waiting for a list  medium       The scanner starts a list access      test=rst_vout
       pass that a vout reset cuts                  only with no list read in flight.
       short takes a read of the pass
       still in flight as its own and
       returns another window.
L-9    A read whose acknowledge is     medium       The read data register has no         test=rst_core
       crossing to pclk when                        reset, and the interface names the
       core_rst_n falls ends with                   case, which returns the value read.
       PSLVERR = 0 and data 0.
L-10   After presetn, the first        low          No RTL change. The interface states   test=rst_apb (a
       access can wait up to 4.5 us                 the wait.                             WIN_FETCH and a
       for a list access that the                                                         WIN_COMMIT, each
       core started before the                                                            waiting for a list
       reset, over the bound of 16                                                        pass and cut by
       pclk cycles.                                                                       presetn).
L-11   presetn clears the held         medium       The held request has no reset, and    test=rst_apb (a write
       request while the core can                   presetn clears only the request       in flight takes effect
       copy it, and the bits can                    flag.                                 whole or not at all).
       clear at different times, so                                                       The skew between bits
       a write can reach another                                                          is not simulated.
       register.
L-12   A core reset less than three    low          No RTL change. The interface names    test=rst_sweep (core
       vout_clk periods after                       the case, and the specification the   resets in each core
       vout_rst_n rises makes the                   reset path of the output timing       cycle after a vout
       output unit take the reset                   synchronizers.                        release, and 0.5 ns
       timing.                                                                            after three periods)
L-13   Texts that did not match the    low          Corrected: tracking entries after a   -
       RTL in corner cases.                         vout reset, the list pass length,
                                                    the APB port's first edge, the
                                                    UNDERRUNS clear and its read in a
                                                    vout reset, RESOLVE_CYCLES at a
                                                    clear, and a testbench check named
                                                    in the interface.
L-14   The texts on presetn did not    low          Corrected: an access has started      test=rst_apb (the
       say when the core has started                once the core takes the synchronized  first read after the
       an access, and read as if only               request, a list access then still     release waits for the
       the first transfer after                     waits for a pass, and transfers to    cut commit)
       presetn could wait for a cut                 defined addresses wait for it.
       list access.
L-15   Seven places where the texts    low          Corrected: reads after a vout reset,  -
       left a reader to guess the                   WIN_DATA reserved bits, an APB
       block's behaviour.                           access just after a core reset, all
                                                    clocks at 25 MHz in func, BEZEL
                                                    signs, an output timing write near
                                                    a release and BG_COLOR within a
                                                    line.
L-16   The crossing entry of the       low          No RTL change. The path has an entry  sign-off crossings
       reset pins said that each pin                of its own that names the
       reaches other domains only                   asynchronous clear and its outcome
       through synchronous clears,                  (specification, section 2.3).
       but core_rst_n clears the
       output timing synchronizers
       asynchronously.
L-17   A frame is published when its   high         A frame is published once the memory  test=stall
       last word enters the write                   port has transferred its last write,
       channel, while up to four of                 and the source's next frame waits
       its writes can still wait in                 for it.
       the block. A frame start
       during a memory stall then
       shows a torn row.
=====  ==============================  ===========  ====================================  ======================

4 Status
========

Every covering bench run passes on the RTL and on both netlists in the
sign-off runs so-5 (commit 9977a2d), so-6 (commit e50ca83, with the
stronger bench), so-7 (commit 6087653, with the shorter bench), so-8
(commit ed08068, with the checks of L-5), so-9 (commit 671d8f0, with
the checks of L-6), so-11 (commit cc8ef68, with the RTL fixes and
checks of L-8, L-9 and L-11), so-12 (commit 602e161, the same RTL and
bench on a layout with the routed tap balance), so-13 (commit 2dc9638,
with the commit check of L-10), the release run rel-2 (commit beefeeb,
with its fetch check), so-14 (commit 4e88bf6, with the reset sweeps
that cover L-12), so-15 (commit 26debbe, with the fix and the checks
of L-17, and the crossing entry of L-16) and the release run rel-4
(commit 3d6913e, the same sources), which ended SIGNOFF PASS. The
gate-level failures of test=regs, test=rst_core and test=rst_sweep in
so-2 and so-3 came from the bench, which changed the block's inputs at
the sampling edge. It now drives them after the edge.
