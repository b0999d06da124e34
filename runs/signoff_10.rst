==========================================
Run record: routed tap balance, so-12
==========================================

1 Purpose
=========

so-11 passed the sign-off command, but the project's clock report read a
core_clk skew of 0.648 ns at the slow corner against the limit of 0.6 ns.
The skew lay between the taps of the H-tree, not inside them (Run record:
clock tree, section 5). Commit 602e161 added a balance of the taps on
the routed, extracted layout to the stage on the routed database
(flow/clock_trim.tcl, called from flow/eco_route.tcl). Its layout is
route-14. so-12 runs the whole sign-off and the project's own checks on
it.

2 The trim in the flow
======================

The flow's log of the routed stage (5_2_route.log) gives the taps before
and after the trim, read on the flow's extraction at the slow corner::

    [INFO FLW-0882] core_clk taps before pass 1: 1.867 to 2.437 ns, 0.570 ns apart
    [INFO FLW-0883] Pass 1: 26 buffer changes for a window of 0.300 ns
    [INFO FLW-0882] core_clk taps before pass 2: 2.138 to 2.437 ns, 0.299 ns apart

The second pass found the taps within its goal of 0.40 ns and changed
nothing. The new buffers and their nets were routed again with no router
violation. The repair that follows added or resized 960 cells (778 hold
buffers among them), against 527 on route-13, because the paths into the
taps that were made later lost hold margin::

    [INFO FLW-0870] Repair on the routed design added or resized 960 cells.

3 so-12
=======

so-12 ran the whole sign-off on route-14, both modes at the kit's three
corners, on eight cores, in a clean clone of commit 602e161 with the flow
built by make in that clone, and with ``--record``. It took 41 minutes,
from 14:16 to 14:57 on 2026-12-25, and ended SIGNOFF PASS with 29 checks
passed::

    PASS  bench        20 of 20 items passed, 491 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        39 of 39 items passed, 983 s
    PASS  gatesim      24 of 24 items passed, 1843 s
    PASS  mutants      2 of 2 items passed, 2438 s
    PASS  routing      6 of 6 items passed, 2450 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved are compared with so-11 below.

=======================  ==============================  ==============================
Figure                   so-11 (route-13)                so-12 (route-14)
=======================  ==============================  ==============================
Synthesized cells        98,012                          98,012
Placed cells             122,454                         122,907
Utilization, routed      64.7%                           64.7%
Worst setup-type slack   +0.491 ns (recovery, shift)     +0.487 ns (recovery, shift)
Register to register     +1.226 ns                       +1.254 ns
Worst hold slack         +0.061 ns                       +0.061 ns
Power                    142.4 mW                        142.7 mW
IR drop                  0.13%                           0.13% (1.58 mV)
Bench, twelve RTL runs   43.8 s                          43.0 s
Coverage                 99.57% / 99.12%                 99.57% / 99.12%
Mutants                  29 of 30, 18 of 20              29 of 30, 18 of 20
=======================  ==============================  ==============================

The worst setup-type slack is still the recovery of core_rst_n in shift
mode into the resolvers' registers. The worst hold slack is at the fast
corner in shift mode, from vin1_data[1] to its capture flop, as before;
in func mode it is +0.078 ns, into a data pin of output FIFO 3's SRAM.
The workload figures (occupancy 41.55%, 8 pixels per cycle, 0 underruns),
DRC, LVS and routing passed as before. All 24 gate-level items passed on
both netlists from four start states.

4 Own checks
============

The project's own checks ran on the same build afterwards and all
passed: the clock report, scan shift through all 17 chains, the
four-state reset check on the RTL and the synthesized netlist,
utilization (62.23% placed), the power feed points and the SRAM well
check. The clock report reads, at the slow corner::

    Mode   Corner Clock      Flops  Macro Insertion Shortest   Skew  Sink slew   Limits
    func   slow  core_clk   21730     14     2.677    2.315  0.362      0.203  3.0/0.6
    func   slow  vout_clk    1001      6     1.211    1.017  0.194      0.079  2.7/0.6
    func   slow  vin0_clk     178      1     0.631    0.615  0.017      0.076        -
    func   slow  vin1_clk     178      1     0.627    0.612  0.015      0.067        -
    func   slow  vin2_clk     178      1     0.643    0.626  0.017      0.072        -
    clock_report: PASS

The core_clk skew fell from 0.648 ns to 0.362 ns, with the latest sink
at 2.677 ns as before; the trim raised the early taps and left the late
ones alone. At the typical and fast corners it reads 0.270 ns and
0.212 ns. The input lane tables give an insertion of at most 0.628 ns to
the capture flops and a clock-minus-data spread of at most 0.061 ns
(vin2_clk, setup side, slow corner). ``core_clk_skew`` was taken out of
signoff/pending.

5 Bench time
============

The twelve RTL runs took the wall times below within so-12, beside the
other checks.

=================  ============  ============  ============
Run                Simulated     so-11 (s)     so-12 (s)
                   (us)
=================  ============  ============  ============
test=windows       2,864         11.95         13.24
test=rst_sweep     746           6.00          5.02
test=frame_race    722           5.41          5.03
test=workload      642           3.56          4.25
test=video_errors  450           3.48          2.30
test=rst_vin       371           2.68          3.15
test=stall         371           2.64          2.99
test=regs          429           2.23          1.71
test=rst_all       256           1.83          1.31
test=rst_core      391           1.78          1.74
test=rst_vout      316           1.33          1.33
test=rst_apb       195           0.94          0.89
Total              7,752         43.81         42.96
=================  ============  ============  ============

The bench and the RTL are those of so-11. ``bench_time`` stays open in
signoff/pending with the figure of so-12.

6 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-2. The
hand-off views of route-14 were built afterwards by ``make views`` in the
same clone, each corner's timing view in a run of its own, in under two
minutes; nothing read them back.
