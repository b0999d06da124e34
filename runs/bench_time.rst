======================
Run record: bench time
======================

1 Cause
=======

The twelve RTL runs of the testbench took 42.0 s in the sign-off run
so-6, over the bench's limit of 40 s, and 40.7 s in a CI run. A profile
of test=windows put the bench's own code under 5% of the CPU time. The
block's model and the simulator's work at each time step took the rest,
so the time of a run follows its simulated time and the number of time
steps in it. Several runs waited for output frames that no check used.

2 Fix
=====

The waits that were cut are listed below, with the simulated time of
each run before and after.

=================  =========  =========  ==================================================
Run                Before     After      Change
                   (us)       (us)
=================  =========  =========  ==================================================
test=workload      798        642        Sources start with two blanking lines, so their
                                         first frames are stored and measured one output
                                         frame earlier
test=windows       2,952      2,864      Random commits end inside their frame, and the
                                         fetch frames start at once
test=regs          516        428        SLOT_OVERFLOW cleared in the blanking where it
                                         is read
test=frame_race    792        722        First stored frame races the second output frame
                                         start
test=rst_sweep     834        746        No output frame waited before the sweeps
test=stall         458        371        Black pairs allowed until the first line-0 start
                                         10 us after the stall, not 40 us
test=rst_vout      316        240        The first frame after the vout release checked
                                         whole, and the run ends after it
test=rst_apb       283        195        presetn points in the first source frame
Other four runs    1,448      1,448      Unchanged
Total              8,397      7,656
=================  =========  =========  ==================================================

The workload measures the same two output frames of the same source
frames as before and prints the same figures::

    FIGURE mem_occupancy_pct 41.55
    FIGURE resolver_pixels_per_cycle 8.000
    FIGURE tile_underruns 0
    workload: 9848 beats in 23704 core cycles of active output lines, RESOLVE_CYCLES 160

The falling edges of vout_clk, pclk and the free input clocks were also
placed on core_clk edges for a time (commit 4e362ab), with the APB master
driving at the falling edge of pclk. That cut the time steps by about a
quarter where the input clocks follow vout_clk and by over a third where
they run free, but the bench as the sign-off command builds it showed no
gain beyond the host's noise: the four runs whose simulated time it left
alone took 5.47 s before and 5.45 s after, the least of four passes each.
It also put resets that the bench asserts just after an APB access or a
vout_clk edge on core_clk edges, where the bench's own checks depend on
the order of events in one time step, and a variant failed test=regs on
that. It was reverted.

Listing the directed cases' lines in adjacent pairs, two active lines a
frame, was tried on paper and not kept. The generator lists one line for
each span structure it keeps, so the lines of a tile are seldom
adjacent. Covering the same lines in pairs would take a frame of five
lines for each listed line instead of four, and fewer pairs would drop
lines that are listed now. The 32 frames of the directed cases, 2,240 us,
stay as they were.

3 Results
=========

The bench of commit 0d107c3 and that of commit 6087653 were run one
after the other on the same host, twice each, with ``signoff run --only
lock,design,bench -j 4``, and the shorter wall time of each run is given
below. The four runs whose simulated time did not change show the noise
of the host, whose load changed while they ran.

=================  ===========  ===========  =======
Run                Before (s)   After (s)    Ratio
=================  ===========  ===========  =======
test=workload      4.16         3.65         0.88
test=windows       10.14        9.76         0.96
test=rst_core      1.27         1.41         1.11
test=rst_vout      1.34         0.72         0.54
test=rst_vin       1.76         2.31         1.31
test=rst_apb       0.86         0.63         0.73
test=rst_all       1.19         0.82         0.69
test=rst_sweep     3.98         3.20         0.80
test=stall         2.21         1.59         0.72
test=video_errors  2.55         2.11         0.83
test=frame_race    3.46         3.29         0.95
test=regs          1.77         1.45         0.82
Total              34.71        30.96        0.89
=================  ===========  ===========  =======

The same two builds, each run alone one run after another four times,
gave 37.12 s and 32.96 s (0.89) as the sum of the shortest times. The
bench now takes about 0.89 times as long as before, short of the 0.75
that was aimed at. The cut follows the simulated time, 7,656 us against
8,397 us, and the directed cases of test=windows, nearly a third of what
is left, are at their floor of one frame for each listed line.

Coverage over the twelve runs stays at 99.57% of lines and 99.11% of
branches. The mutant check catches 29 of 30 mutants drawn over all
modules and 18 of 20 in control logic, with the same three survivors as
before (vwc Verification, section 3).

4 Slot clock gates
==================

The profile of test=windows was read again by region of the simulator's
schedule. The active region, in which the simulator computes the clocks
and event controls of a time step, took 47% of the CPU time, and the
region of non-blocking updates 36%. The 120 slot clock gates of the six
resolvers are clocks derived from core_clk, and their enables come from
core_clk registers. With them, the simulator schedules 402 groups of
register work in its active region, mostly copies of old register values
kept for the non-blocking updates, against 166 without them.

To measure their share, the bench was built a second time outside the
project, with the slot registers loaded through an enable on core_clk in
place of their clock gates. Both builds ran the twelve runs alone, one
after the other, three times on a quiet host. The least wall time of each
run is given below, and all 72 runs passed.

=================  ===========  ==============  =======
Run                Gates (s)    Enables (s)     Ratio
=================  ===========  ==============  =======
test=workload      3.08         2.21            0.72
test=windows       9.24         6.87            0.74
test=rst_core      1.19         0.91            0.76
test=rst_vout      0.78         0.50            0.63
test=rst_vin       1.62         1.54            0.95
test=rst_apb       0.58         0.43            0.76
test=rst_all       0.75         0.58            0.78
test=rst_sweep     3.11         1.87            0.60
test=stall         1.63         0.94            0.58
test=video_errors  2.28         1.17            0.51
test=frame_race    3.30         1.85            0.56
test=regs          1.33         0.94            0.71
Total              28.89        19.82           0.69
=================  ===========  ==============  =======

About 30% of the bench's time goes to the simulator's handling of the
slot clock gates. The gates stay. Each one keeps the clock off 45 slot
registers in every cycle but the one in which the slot loads, while the
build without them clocks all 5,400 slot registers in every core_clk
cycle and needs a load multiplexer for each. The design is not changed
to shorten the bench, so the bench stays over its limit within a whole
sign-off run, and under it when it runs alone (29 s here).

5 Not run
=========

The runs on the synthesized and routed netlists were not repeated here.
The whole sign-off run so-7 later passed them on both netlists, and read
the bench at 41.0 s beside its other checks, so ``bench_time`` stayed in
signoff/pending (Run record: shorter bench, sign-off so-7). The next
whole run, so-8, read 31.1 s for 0.24 us more simulated time on a host
without other work, and the item was closed (Run record: APB and timing
code checks, so-8).

The build with enables in place of the slot clock gates ran the twelve
RTL runs only. It was neither synthesized nor kept, and its coverage and
mutants were not read.

Eight runs check fewer output lines than before, because the frames that
were cut had been checked too, and test=rst_vout no longer shows a second
frame after the vout release (vwc Verification, section 4).

6 Runs side by side
===================

The bench's time within so-12 was 43.0 s, and 47.0 s in the CI run of
commit 8bea8c1, where the bench ran with no other check beside it but
with its own runs eight at a time. To separate the bench's own time from
that of runs that share the host, the bench of commit 8bea8c1 (the bench
and RTL of so-11 and so-12) was run three times, one after the other on
an otherwise idle host of 15 cores, with ``signoff run --only
lock,design,bench`` at 1, 4 and 8 jobs. The wall time of each run is
given below.

=================  ===========  ===========  ===========
Run                1 job (s)    4 jobs (s)   8 jobs (s)
=================  ===========  ===========  ===========
test=windows       11.89        12.58        15.25
test=workload      4.82         5.37         5.59
test=frame_race    4.76         4.59         5.52
test=rst_sweep     3.82         4.10         6.08
test=video_errors  2.72         3.32         3.43
test=stall         2.69         2.58         2.93
test=regs          2.07         1.97         2.46
test=rst_vin       1.71         2.28         2.72
test=rst_all       1.49         0.92         1.51
test=rst_core      1.38         2.09         2.35
test=rst_vout      1.06         1.68         1.92
test=rst_apb       0.95         1.01         1.10
Total              39.36        42.49        50.84
=================  ===========  ===========  ===========

One run at a time, the twelve runs take 39.4 s on this host, under the
limit of 40 s by a small margin, and the sign-off command gave no note.
Eight at a time they take 29% longer, because the runs share the host's
caches and memory. This host runs the bench about 1.3 times slower than
the one of section 4, where the bench of that time, with 1.3% less
simulated time, took 28.9 s one run at a time. A
whole sign-off run starts the bench beside its other checks, so its
figure can lie over the limit, and ``bench_time`` stayed open with the
figure of so-12.

The next whole run, so-13, read 35.0 s for the same runs with 0.36 us more
simulated time, and ``bench_time`` was taken out of signoff/pending (Run
record: presetn against a list access, so-13, section 3).
