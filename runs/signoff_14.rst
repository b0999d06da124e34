===========================================================
Run record: read data across a core reset, route-15, so-16
===========================================================

1 Purpose
=========

The APB slave holds the read data of an access in a register that the
core loads in the cycle that serves the access, and keeps until the APB
side has taken it through the synchronized acknowledge. A slave that
loaded the register in every core cycle outside a list access passed
every bench run. While core_rst_n is low the core's copy of the request
is at its reset address, ID, so such a register takes the ID value, and
a read whose acknowledge is already crossing to pclk when core_rst_n
falls then returns ID. The reads across a core reset at the end of
test=rst_core read ID themselves, so they could not tell the two apart.

2 Bench change
==============

Each of the 22 reads across a core reset now reads WIN_DATA0, written
just before with a value of its own (A5C3 in the upper half and the
point's number in the lower), which is neither the register's reset
value 0 nor the ID (commit 1635aec). A read that completes without
PSLVERR must return that value (vwc Interface Specification, section
6.2). The RTL is unchanged.

The project's simulator (four-state, seed 1, 4 threads) ran test=rst_core
three times:

================================================  =========  ==========================================
RTL                                               Result     First error
================================================  =========  ==========================================
Current                                           PASS       -
Read data loaded in every cycle outside a list    FAIL, 4    WIN_DATA0 read completed 49.8 ns after
access                                                       core_rst_n fell without PSLVERR returns
                                                             56574301, expected a5c3000a
APB slave of commit 490e7e8, rest current         FAIL, 7    the same read returns 00000000
================================================  =========  ==========================================

On the current RTL ten reads end with PSLVERR, eight complete with the
value written after core_rst_n fell, and four complete before it. The
run simulates 431 us, 3 us more than before, for the 22 writes. The
known weakness that remains, a read data register reloaded outside a
reset, is item 19 of vwc Verification, section 4.

3 Layout
========

The RTL did not change, so the layout is route-15. make rebuilt it from
synthesis in a clean clone in 6 minutes on eight threads, and the final
DEF had the md5 of route-15 (690508c9). No ECO script or patch was
written.

4 Run
=====

so-16 ran the whole sign-off, both modes at the kit's three corners, on
eight cores, in the clean clone at commit 1635aec with ``--record``, from
04:47 to 06:08 on 2026-12-27. It ended SIGNOFF PASS with 29 checks
passed::

    PASS  bench        20 of 20 items passed, 710 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1532 s
    PASS  gatesim      24 of 24 items passed, 4076 s
    PASS  mutants      2 of 2 items passed, 4766 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv came out unchanged: every recorded figure equals that
of so-15. Coverage reads 99.58% of lines and 99.13% of branches, and the
mutant check caught 29 of 30 and 18 of 20 with the three survivors of
so-15 (vwc Verification, section 3). The 24 gate-level items passed on
both netlists from four start states.

5 Bench time
============

The twelve RTL runs took 55.3 s within so-16 against the limit of 40 s,
with test=rst_core at 2.3 s. test=windows, whose code did not change,
took 17.4 s against 10.1 s in so-15, and the whole run took 81 minutes
against 57 for so-15 on the same layout, so the host ran slower than on
the day of so-15. ``bench_time`` stays open in signoff/pending.

6 Own checks
============

The project's own checks ran on the same build after the run, with the
clock report on sign-off's extraction. All passed, with the figures of
so-15::

    core_clk  func slow  insertion 2.680  skew 0.460  (3.0/0.6)
    vout_clk  func slow  insertion 1.206  skew 0.187  (2.7/0.6)
    Utilization 62.29 %, target 62 %, accepted 60 to 64 %
    cells 99009 at WINDOW_SLOTS = 20, offset -10.0%, cell count: PASS

The scan shift passed through all 17 chains, and the four-state reset
check on the RTL and the synthesized netlist.

7 Hand-off views
================

make views was not run again. The layout's DEF is the same file as in
so-15, whose views were built on sign-off's extraction and read back in
both modes (Run record: frame publication after the last write,
route-15, so-15, section 7).

8 Release run rel-5
===================

rel-5 ran ``signoff run --release`` in the same clone at commit b4ada35,
which adds this record and the figures of so-16 and changes no source,
from 06:16 to 07:43. It ended SIGNOFF PASS with 30 checks, the record
among them::

    PASS  bench        20 of 20 items passed, 2040 s
            note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      24 of 24 items passed, 3854 s
    PASS  mutants      2 of 2 items passed, 4510 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vwc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twelve RTL runs took 70.1 s there, 14.8 s more than in so-16 on the
same bench and host, with test=windows at 20.1 s and test=rst_core at
3.1 s. The whole release run took 87 minutes against 51 for rel-4.

9 CI
====

``.ci/run`` ran in a clean clone of commit b4ada35, the sources of so-16
and rel-5, with an empty HOME and only PATH, PDK_ROOT and FLOW_HOME set,
after rel-5 had ended, from 07:55 to 08:43. All 12 steps passed in
2,879 s, 48.0 minutes against the aim of 30::

    bench              PASS   520 s  make bench
    layout             PASS   372 s  make finish
    coverage           PASS   606 s  make coverage JOBS=6
    routed-checks      PASS  1879 s  make flow-check
    mutants            PASS  1087 s  make mutants JOBS=6
    12 passed, 0 failed in 2879 s

The lane of the layout and the routed checks set the time. On the host
of so-16 and rel-5 the layout took 372 s, the routed checks 1,879 s and
the bench 520 s, against 226 s, 1,072 s and 449 s in the CI run of
3d6913e on an earlier day's host, with no change to the flow or the
layout.
``ci_time`` stays open in signoff/pending.

10 Not run
==========

The kit's extra DRC rules were left out, as in every run since so-1. No
run reads a register that changes during its own handshake at a known
time, so a read data register reloaded outside a reset is still not seen
at the ports (vwc Verification, section 4, item 19).
