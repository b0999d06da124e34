==============================================
Run record: APB and timing code checks, so-8
==============================================

1 Purpose
=========

Three checks were added to the bench after so-7. test=rst_apb makes an
access to an undefined address in the first cycle after presetn is
released, test=regs releases presetn while core_rst_n is held low and
accesses the block at once, and test=video_errors sends timing codes with
F set and with wrong protection bits. The interface now states the wait
states that the APB slave adds after presetn (review finding L-5). so-8
repeats the whole sign-off with that bench. The RTL and the layout did not
change, and the routed DEF and netlist of so-8 are identical to those of
so-7.

2 Results
=========

The run was made with the sign-off command in full, both modes at the
kit's three corners, on eight cores, in a clean clone of commit ed08068
with the flow built by make in that clone, and with ``--record``. No other
work ran on the host. It took 32 minutes and ended SIGNOFF PASS with 29
checks passed::

    PASS  bench        20 of 20 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 1404 s
    PASS  mutants      2 of 2 items passed, 1821 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved are compared with so-7 below.

===========  ==================================  ===================================
Check        so-7 (6087653)                      so-8 (ed08068)
===========  ==================================  ===================================
bench        41.0 s, 7,656 us simulated          31.1 s, 7,656 us simulated
gatesim      24 of 24                            24 of 24
coverage     99.57% lines, 99.11% branches       99.57% lines, 99.11% branches
mutants      29 of 30, 18 of 20                  29 of 30, 18 of 20
===========  ==================================  ===================================

The workload figures (occupancy 41.55%, 8 pixels per cycle, 0 underruns,
85,546 cycles), slack (setup +1.057 ns, hold +0.064 ns), power
(141.6 mW), IR drop (0.13%), size, placement, DRC, LVS and routing are
those of so-7, and runs/signoff.csv did not change. The mutant check left
the same three survivors (vwc Verification, section 3).

The project's own checks passed on the same build afterwards, with the
figures of so-7: core_clk insertion 2.591 ns and skew 0.579 ns, vout_clk
1.210 ns and 0.267 ns, input clock insertion at most 0.627 ns with a lane
spread of at most 0.048 ns, scan shift through all 17 chains, the
four-state reset check on the RTL and the synthesized netlist, and
utilization 62.13%.

3 Bench time
============

The twelve runs took the wall times below within so-8. As in so-7, the
bench ran first, beside the structure, equivalence, crossing and coverage
checks.

=================  ============  ============  ============
Run                Simulated     so-7 (s)      so-8 (s)
                   (us)
=================  ============  ============  ============
test=windows       2,864         13.16         9.64
test=frame_race    722           5.93          3.26
test=rst_sweep     746           5.40          3.93
test=workload      642           3.76          3.13
test=stall         371           2.86          1.49
test=video_errors  450           1.98          2.21
test=rst_vin       371           1.97          2.13
test=regs          429           1.51          1.34
test=rst_core      371           1.17          1.50
test=rst_vout      240           1.14          0.81
test=rst_all       256           1.13          1.05
test=rst_apb       195           0.96          0.57
Total              7,656         40.95         31.05
=================  ============  ============  ============

The bench is under its limit of 40 s within a whole run, and the sign-off
command gave no note on its time. The simulated time is that of so-7 but
0.24 us in test=regs, so the difference comes from the host. so-7 and
so-6 read 41.0 s and 42.0 s, and the bench alone read 28.9 s in the CI
run of commit 91ab9ca. ``bench_time`` is taken out of signoff/pending.
About 30% of the bench's time still goes to the simulator's handling of
the 120 slot clock gates (Run record: bench time, section 4), so a busy
host can take it over 40 s again.

4 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-2. The
hand-off views were not rebuilt, since the layout did not change.
