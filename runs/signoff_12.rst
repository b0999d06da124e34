=======================================================================
Run record: reset sweeps, hand-off views and full-rate occupancy, so-14
=======================================================================

1 Purpose
=========

A review of the repository against the requirements found gaps that no
sign-off check had shown. vin2_rst_n was never asserted alone, the reset
sweeps left most cycles of the crossings out, the occupancy figure was
measured on frames too short to stand for the specified workload, the
hand-off views could not be built from a clean checkout, and their
constraints sourced a file of the sign-off installation. The planned cell
count had no check of its own, and several project checks had no test on
a bad input. The commits from 4f18f74 to 4e88bf6 close these. The RTL and
the layout flow are unchanged. so-14 runs the whole sign-off on 4e88bf6.

2 Run
=====

so-14 ran the whole sign-off, both modes at the kit's three corners, on
eight cores, in a clean clone of commit 4e88bf6 with ``--record``. make
rebuilt route-14 in that clone with the same final DEF as so-12 and so-13
(md5 794c0cd7), after the comment changes of 19969b3 to the constraints
and the pin script. The run took 41.5 minutes, from 02:10 to 02:52 on
2026-12-26, and ended SIGNOFF PASS with 29 checks passed::

    PASS  bench        20 of 20 items passed, 522 s
    PASS  coverage     3 of 3 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1827 s
    PASS  mutants      2 of 2 items passed, 2400 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout figures (slack, power, IR drop, DRC, LVS, routing) equal those
of so-13 on the same layout. Coverage stays at 99.57% of lines and 99.12%
of branches, and the mutant check catches 29 of 30 and 18 of 20 with the
three survivors of so-13. The 24 gate-level items passed on both netlists
from four start states with the new reset points.

3 Occupancy
===========

The workload's output frames have four active lines in seven and its
source frames six active lines in seven. The reads of each frame's first
line are made in the vertical blanking, and the sources rest one line in
seven, so the share of handshakes in the active output lines understated
the specified workload. The run printed::

    FIGURE mem_occupancy_pct 52.13
    workload: 7784 reads in 23704 core cycles of active output lines (32.84%), 6837 writes in 41342 core cycles (19.29% at the full line rate)
    workload: 9848 beats in 23704 core cycles of active output lines (41.55%), RESOLVE_CYCLES 160

The shares are compared below with the derivation of the vwc Design
Specification, section 8.2.

===========================  ==========  ==========  ==========
Share                        Derived     so-13       so-14
===========================  ==========  ==========  ==========
Writes                       18.2%       -           19.29%
Reads, with span ends        34.0%       -           32.84%
Total                        52.2%       41.55%      52.13%
===========================  ==========  ==========  ==========

The writes read above the derivation because the two measured output
frames held one blank line of each source rather than the average of 1.5.
The figure stays under the limit of 55%. It is the only figure of
runs/signoff.csv that changed.

4 Bench time
============

The twelve RTL runs took the wall times below within so-14, beside the
other checks. The reset points added 181 us of simulated time (2.3%).

=================  ============  ============  ============
Run                Simulated     so-13 (s)     so-14 (s)
                   (us)
=================  ============  ============  ============
test=windows       2,865         8.90          10.16
test=rst_sweep     891           4.00          5.01
test=frame_race    722           3.57          4.45
test=workload      642           4.03          3.23
test=video_errors  450           3.02          3.45
test=regs          429           1.45          2.58
test=rst_core      428           1.86          2.15
test=rst_vin       371           1.78          2.25
test=stall         371           2.63          2.62
test=rst_vout      316           1.64          1.16
test=rst_all       256           1.30          1.20
test=rst_apb       195           0.82          0.89
Total              7,936         35.0          39.1
=================  ============  ============  ============

The total is under the limit of 40 s by 0.9 s. Runs whose simulated time did not change
took up to 25% longer than in so-13, so the host's load still outweighs
the new points, and a busier host can take the total over 40 s.

5 Own checks
============

The project's own checks ran on the same build after the run, in about
1.5 minutes, with the clock report, extraction and placed netlist in the
layout tool's timer and the scan shift in the team's simulator. All passed
but the cell count::

    core_clk  func slow  insertion 2.677  skew 0.362  (3.0/0.6)
    vout_clk  func slow  insertion 1.210  skew 0.194  (2.7/0.6)
    vinN_clk  slow       insertion 0.628 worst, spread 0.061 worst (1.2/0.5)
    Utilization 62.23 %, target 62 %, accepted 60 to 64 %
    FAIL  98012 cells, -10.9% from the planned 110000

The clock figures equal so-13's, made with the open timer on the same
extraction, to 1 ps. The scan shift passed through all 17 chains, and the
four-state reset check on the RTL and on the synthesized netlist.

6 Hand-off views
================

make views ran in the clean clone before the sign-off run, in 6 minutes,
and its read-back passed in both modes::

    load: netlist, parasitics, vwc_func and 3 timing models with 0 warnings
    constraints: 6 clocks and 21 lines against 21 of the source
    abstract: 836 pins for 834 ports
    lanes: vwc_lane_skew_vin0.csv at slow typ fast

Because it ran before the sign-off run, its parasitics and lane tables
come from the project's own extraction rather than sign-off's, which
gives 2.3% more capacitance in total. The views were not built again on
sign-off's extraction.

7 Release run rel-3
===================

rel-3 ran ``signoff run --release`` in the same clone at commit b4fa470,
which adds the new record of so-14 and changes no source, from 02:57 to
03:41. It ended SIGNOFF PASS with 30 checks, the record among them::

    PASS  bench        20 of 20 items passed, 301 s
    PASS  gatesim      24 of 24 items passed, 1810 s
    PASS  mutants      2 of 2 items passed, 2352 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vwc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twelve RTL runs took 45.2 s there, 6.1 s more than in so-14 on the same
bench and host. Nine runs were slower, by up to 60% (test=workload, 5.16 s
against 3.23 s), and three faster (test=rst_core, 1.43 s against 2.15 s),
so the difference is the host's and not the bench's. The
sign-off command reports the time as the figure rtl_simulation_s and
passed the bench check. The limit of 40 s is the project's, so the time
stands in signoff/pending as ``bench_time`` with the cell count.

8 CI
====

``.ci/run`` ran in a clean clone of commit a743ab7, whose sources are
those of so-14, with an empty HOME and only PATH, PDK_ROOT and FLOW_HOME
set, after rel-3 had ended. All 12 steps passed in 1,767 s, 29.5 minutes
against the aim of 30. The routed checks took 1,269 s, the bench 200 s,
the mutants 695 s, and the floorplan rules 91 s with their 15 tests.

9 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-1. The
three crossings of section 4 of the vwc Verification are still not cut by
a reset point.
