===========================================
Run record: shorter bench, sign-off so-7
===========================================

1 Purpose
=========

The bench was shortened after so-6 by dropping output frames that no check
needed (Run record: bench time). so-7 repeats the whole sign-off on
route-11 with that bench, to show that the shortened runs pass on the RTL
and on both netlists, and to read the bench's time within a whole run.
The RTL and the layout did not change: the routed netlist of so-7 is
identical to that of so-6.

2 Results
=========

The run was made with the sign-off command in full, both modes at the
kit's three corners, on eight cores, in a clean clone of commit 6087653
with the flow rebuilt by make, and with ``--record``. It took 35 minutes
after 4 minutes of flow, and ended SIGNOFF PASS with 29 checks passed::

    PASS  bench        20 of 20 items passed, 231 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 834 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved are compared with so-6 below.

===========  ==================================  ===================================
Check        so-6 (e50ca83)                      so-7 (6087653)
===========  ==================================  ===================================
bench        42.0 s, 106,290 workload cycles     41.0 s, 85,546 workload cycles
workload     occupancy 41.55%, 8 pixels per      occupancy 41.55%, 8 pixels per
             cycle, 0 underruns                  cycle, 0 underruns
gatesim      24 of 24                            24 of 24
coverage     99.6% lines, 99.1% branches         99.6% lines, 99.1% branches
mutants      29 of 30, 18 of 20                  29 of 30, 18 of 20
power        142.1 mW                            141.6 mW
===========  ==================================  ===================================

Slack (setup +1.057 ns, hold +0.064 ns), IR drop (0.13%), size, placement,
DRC, LVS and routing are those of so-6. The power moved because the
workload's activity window now starts one output frame earlier. The
project's own checks were run on the same build afterwards (section 4).

3 Bench time
============

The twelve runs took the wall times below within so-7, where the bench
ran beside the size, structure, equivalence and crossing checks on eight
cores. The same bench took 31.3 s with the bench alone on the host in
the CI run of commit 9c3a43a (40.7 s for the bench of so-6 in the CI run
of 3eae661), and 0.89 times as long as the bench of so-6 when the two
were run one after the other (Run record: bench time, section 3).

=================  ============  ================
Run                Simulated     Wall time (s)
                   (us)
=================  ============  ================
test=windows       2,864         13.16
test=frame_race    722           5.93
test=rst_sweep     746           5.40
test=workload      642           3.76
test=stall         371           2.86
test=video_errors  450           1.98
test=rst_vin       371           1.97
test=regs          428           1.51
test=rst_core      371           1.17
test=rst_vout      240           1.14
test=rst_all       256           1.13
test=rst_apb       195           0.96
Total              7,656         40.95
=================  ============  ================

The bench is still over its 40 s limit within a whole run. Three different
changes have now been tried on it (Run record: bench time): free input
clocks in fewer runs (0.97 of the time, not kept), falling clock edges on
core_clk edges (no gain beyond the host's noise, reverted) and output
frames that no check needed taken out (0.89, kept). What is left follows
the simulated time of the block at full size, and the directed cases of
test=windows, nearly a third of it, are at their floor of one output
frame for each listed line. ``bench_time`` stays in signoff/pending with
the figure of so-7.

4 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-2. The
bench's time was not read alone in this build.
