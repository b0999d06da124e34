=======================================================
Run record: output timing window and reset checks, so-9
=======================================================

1 Purpose
=========

The interface had promised that an output timing write that ends after
the release of vout_rst_n waits for the next release. The register changes
in the core 60 to 100 ns before the APB transfer ends, and the output unit
samples it up to two vout_clk periods after the release, so such a write
can be taken. In a bench run with the write moved, writes that ended 60 ns
and 70 ns after the release changed the running timing, and the first
output line failed its check::

    BENCH FAIL tile 0 line 0 word 3: seen abab, expected 8080, at 132807.903 ns

The interface now gives the undefined window as two vout_clk periods
before the release to eight pclk periods after it, and the specification
derives the bound (section 6.1, review finding L-6). The RTL did not
change. test=rst_all now ends the write that must not act on the first
pclk edge past that bound, 172.6 ns after the release, and fails the run
if either of its two timing writes ends inside the window.

The project's simulator target ended test=rst_all with an error exit,
although the run printed BENCH PASS. The design's assertions fired in the
100 ns that the run spends in an undefined state before its first reset.
The testbench now switches them off until the reset pins are asserted
(vwc Verification, section 1). Review finding L-7, on an APB access in
the first pclk cycle after a core reset, changed only the interface's
text.

so-9 repeats the whole sign-off with that bench and those documents. The
routed DEF and both netlists are identical to those of so-8 and so-7.

2 Results
=========

The run was made with the sign-off command in full, both modes at the
kit's three corners, on eight cores, in a clean clone of commit 671d8f0
with the flow built by make in that clone, and with ``--record``. No other
work ran on the host. It took 34 minutes and ended SIGNOFF PASS with 29
checks passed::

    PASS  bench        20 of 20 items passed, 617 s
    PASS  gatesim      24 of 24 items passed, 1415 s
    PASS  mutants      2 of 2 items passed, 2015 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of the function checks are compared with so-8 below.

===========  ==================================  ===================================
Check        so-8 (ed08068)                      so-9 (671d8f0)
===========  ==================================  ===================================
bench        31.1 s, 7,656 us simulated          36.3 s, 7,656 us simulated
gatesim      24 of 24                            24 of 24
coverage     99.57% lines, 99.11% branches       99.57% lines, 99.11% branches
mutants      29 of 30, 18 of 20                  29 of 30, 18 of 20
===========  ==================================  ===================================

The workload figures (occupancy 41.55%, 8 pixels per cycle, 0 underruns,
85,546 cycles), slack (setup +1.057 ns, hold +0.064 ns), power
(141.6 mW), IR drop (0.13%), size, placement, DRC, LVS and routing are
those of so-8, and runs/signoff.csv did not change. The mutant check left
the same three survivors (vwc Verification, section 3).

The project's own checks passed on the same build afterwards, with the
figures of so-8: core_clk insertion 2.591 ns and skew 0.579 ns, vout_clk
1.210 ns and 0.267 ns, input clock insertion at most 0.627 ns with a lane
spread of at most 0.048 ns, scan shift through all 17 chains, the
four-state reset check on the RTL and the synthesized netlist, and
utilization 62.13%.

3 Bench time
============

The twelve runs took the wall times below within so-9, beside the
structure, equivalence, crossing and coverage checks, as in so-8.

=================  ============  ============  ============
Run                Simulated     so-8 (s)      so-9 (s)
                   (us)
=================  ============  ============  ============
test=windows       2,864         9.64          9.39
test=rst_sweep     746           3.93          5.48
test=workload      642           3.13          3.58
test=frame_race    722           3.26          3.29
test=video_errors  450           2.21          3.13
test=rst_vin       371           2.13          2.64
test=regs          429           1.34          2.11
test=rst_core      371           1.50          1.85
test=stall         371           1.49          1.64
test=rst_all       256           1.05          1.25
test=rst_vout      240           0.81          1.05
test=rst_apb       195           0.57          0.88
Total              7,656         31.05         36.28
=================  ============  ============  ============

The simulated time of every run is that of so-8, and the two changes
reach only test=rst_all, so the rise in the other runs comes from the
host. The bench stays under its limit of 40 s, with less room than in
so-8. Its time follows the load of the host (so-6 42.0 s, so-7 41.0 s,
so-8 31.1 s), and a busy host can take it over the limit again. Two
runs of the bench check by itself before so-9 read 28.2 s, with the
timing write change only, and 43.5 s, with both changes and other work on
the host.

4 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-2. The
hand-off views were not rebuilt, since the layout did not change. The
late resolution of a synchronizer, which L-6 and L-7 rest on, cannot be
simulated (vwc Verification, section 4).
