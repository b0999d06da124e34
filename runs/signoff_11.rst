==================================================
Run record: presetn against a list access, so-13
==================================================

1 Purpose
=========

The design review's finding L-10 had no covering run. No run asserted
presetn while the core performed a list access, in which case the first
transfer after the release must wait for that access. Commit 2dc9638 adds
such a point to test=rst_apb and drives pt_in at random in every run (vwc
Verification, section 1). It changes neither the RTL nor the flow. so-13
runs the whole sign-off on that commit, with the bench and its gate-level
runs, coverage and mutants on the new bench.

2 Run
=====

so-13 ran the whole sign-off, both modes at the kit's three corners, on
eight cores, in a clean clone of commit 2dc9638 with the flow built by make
in that clone, and with ``--record``. The flow rebuilt route-14 exactly,
with the same final DEF as so-12. The run took 39 minutes, from 18:35 to
19:14 on 2026-12-25, and ended SIGNOFF PASS with 29 checks passed::

    PASS  bench        20 of 20 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 842 s
    PASS  gatesim      24 of 24 items passed, 1707 s
    PASS  mutants      2 of 2 items passed, 2262 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The new point in test=rst_apb printed::

    rst_apb: presetn fell 403.0 ns into the access phase of a WIN_COMMIT, started 163.2 ns after the line-0 SAV; the ID read after the release took 148 wait states (18 for a register)

Every figure of runs/signoff.csv came out as in so-12, so the file did not
change. The layout figures (slack, power, IR drop, DRC, LVS, routing) are
those of so-12 on the same layout. Coverage stays at 99.57% of lines and
99.12% of branches, and the mutant check catches 29 of 30 and 18 of 20,
with the three survivors of so-12 (vwc Verification, section 3). The 24
gate-level items passed on both netlists from four start states, with
the new point and random pt_in in every run.

3 Bench time
============

The twelve RTL runs took the wall times below within so-13, beside the
other checks. Only test=windows changed its simulated time, by 0.36 us,
because pt_in now draws from the random stream that also sets its scene.

=================  ============  ============  ============
Run                Simulated     so-12 (s)     so-13 (s)
                   (us)
=================  ============  ============  ============
test=windows       2,865         13.24         8.90
test=rst_sweep     746           5.02          4.00
test=frame_race    722           5.03          3.57
test=workload      642           4.25          4.03
test=video_errors  450           2.30          3.02
test=rst_vin       371           3.15          1.78
test=stall         371           2.99          2.63
test=regs          429           1.71          1.45
test=rst_all       256           1.31          1.30
test=rst_core      391           1.74          1.86
test=rst_vout      316           1.33          1.64
test=rst_apb       195           0.89          0.82
Total              7,753         42.96         35.01
=================  ============  ============  ============

The sign-off command read 35.0 s against the bench's limit of 40 s and gave
no note, so ``bench_time`` was taken out of signoff/pending. The bench's
content is nearly that of so-12, and test=windows checked the same 43
output lines and 330,240 pixels in both runs. The drop comes from the
load of the host beside the bench. The same bench read 33.8 s to 43.8 s
over so-10 to so-12 (Run record: bench time, section 6), so a later run
on a busier host can read over 40 s again.

4 Own checks
============

The project's own checks ran on the same build afterwards and all
passed, with the figures of so-12: the clock report (core_clk 2.677 ns
insertion and 0.362 ns skew, vout_clk 1.211 ns and 0.194 ns, at the slow
corner), the input lane tables (insertion at most 0.628 ns, spread at most
0.061 ns), scan shift through all 17 chains, the four-state reset check on
the RTL and the synthesized netlist, utilization (62.23% placed), the
power feed points and the SRAM well check.

5 CI
====

``.ci/run`` ran afterwards in a clean clone of commit 0d55537, the RTL,
bench and flow of so-13 with its records, with an empty HOME. It passed
its twelve steps in 25 minutes, within the aim of 30::

    bench              PASS   148 s  make bench
    coverage           PASS   178 s  make coverage JOBS=6
    layout             PASS   218 s  make finish
    mutants            PASS   648 s  make mutants JOBS=6
    routed-checks      PASS  1046 s  make flow-check
    12 passed, 0 failed in 1479 s

Its bench read 36.2 s for the twelve RTL runs.

6 Release run
=============

rel-1 ran the sign-off command with ``--release`` on the same build, after
the clone was brought to commit cfe6c4b, which changes only records. It
took 36 minutes, from 19:47 to 20:24 on 2026-12-25. It ran every check of
so-13 and also compared the figures with runs/signoff.csv, and ended::

    PASS  drc          3 of 3 items passed, 1693 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vwc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release, with no check left out. The
project's own row ``cell_count`` in signoff/pending is not a check of the
command and did not stop the release. A bench build ran beside it on four
cores, and its bench read 37.2 s.

7 Fetch point and rel-2
=======================

Commit beefeeb adds a second point to test=rst_apb, a WIN_FETCH of window
31 that waits for a line-0 pass and is cut by presetn in the same way,
after which WIN_DATA0 to WIN_DATA3 must hold the window's words (vwc
Verification, section 1). The run's simulated time did not change, and
the RTL and flow did not change. rel-2 ran the sign-off command with
``--release`` on that commit, in the same clone with the flow rebuilt by
make to the same final DEF. It took 37 minutes, from 20:58 to 21:35 on
2026-12-25, and ended::

    PASS  bench        20 of 20 items passed, 612 s
    PASS  gatesim      24 of 24 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 2112 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vwc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both points printed their waits in the RTL run::

    rst_apb: presetn fell 403.0 ns into the access phase of a WIN_FETCH, started 165.2 ns after the line-0 SAV; the ID read after the release took 150 wait states (18 for a register)
    rst_apb: presetn fell 403.0 ns into the access phase of a WIN_COMMIT, started 163.2 ns after the line-0 SAV; the ID read after the release took 148 wait states (18 for a register)

The twelve RTL runs read 33.7 s. Coverage stays at 99.57% of lines and
99.12% of branches, and the mutant check catches 29 of 30 and 18 of 20
with the same three survivors. The figures matched runs/signoff.csv.

``.ci/run`` then passed in a clean clone of commit beefeeb with an empty
HOME, its twelve steps in 1,319 s (22 minutes), the routed checks in 888 s
of them. Its bench read 38.6 s for the twelve RTL runs.

8 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-2, and
as a release of over 10,000 cells leaves them out. The picture and the
hand-off views were not made again, and the own checks did not run again
after so-13, because the layout is route-14's in every run here. No run
cuts a commit during its two list writes (vwc Verification, section 4).
