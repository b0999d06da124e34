=====================================================================
Run record: frame publication after the last write, route-15, so-15
=====================================================================

1 Purpose
=========

The frame store published a frame (frame count, N, N valid and the new W)
as soon as the packer handed the frame's last word to the write channel.
Up to four of the frame's writes could then still wait in the block: in
the write-channel register, which the memory port serves only when no
fetch request is pending (vwc Design Specification, section 5.4), in the
port's two-entry launch queue and in its request register. An output
frame start during a memory stall moved the readers to the new buffer,
and the line-0 reads of that buffer were granted ahead of the last write,
so a tile row showed part of the new frame and part of the buffer's older
contents. The specification already required publication only after the
last write has been accepted by the memory port (section 5.2).

The same set of commits gives the asynchronous clear of the output timing
synchronizers by core_rst_n a crossing entry of its own (vwc Design
Review, L-16), and closes seven places in the interface and design
specifications where a reader had to guess (L-15).

2 Cause and fix
===============

A bench part was written first, from the specification, and added to the
bench (commit 5e82817). Source 1 runs alone with 24 writes a frame, and
the memory model holds mem_req_ready low from the 20th write of a frame
whose end marker comes 3 us before an output frame start, until 6 us
after the next line-0 start. On the block before the fix it failed 1 us
into the stall::

    ERROR: SRC_STATUS[1] reads 00020058 1.0 us into the stall, with 20 of
    frame 1's 24 writes accepted: the frame is counted before its last write
    ERROR: frame start before the last writes: tile 0 line 0 shows x 0 to 55
    frame 1, x 56 to 63 buffer 2 as before the run, not one whole frame

Each write now carries its source through the launch queue, and the
memory port reports a transferred write to the frame store one cycle
after mem_req_valid, mem_req_ready and mem_req_write are high together.
Each source counts the words handed to the write channel and not yet
transferred. A finished frame waits until that count is zero before it is
published, and the source takes no more words from its input FIFO until
then. A vinN_rst_n during the wait abandons the frame, and the count is
kept through the reset (commit a2cb284). The bench part also holds the
last writes of two sources in one stall and asserts vin1_rst_n during it.
It fails on a memory port that credits transfers to the wrong source and
on a frame store that clears its count at the vin reset.

The sign-off command allows a bench of twelve runs at most, and its first
whole run of a2cb284 stopped with the part as a thirteenth run, and with
a null pointer at a wait on two frame handles in every run of its bench
build. The part now opens test=stall and its waits are polled (commit
26debbe). The run so-15 below is of that commit.

3 Layout route-15
=================

make rebuilt the layout from synthesis in a clean clone with the flow of
route-14 unchanged, in about 4 minutes on eight threads. The routed
repair stage of that flow (clock trim, slew, load and hold repair when
routed) ran as before and added or resized 950 cells. The router ended
with 0 violations. The final DEF (md5 690508c9) was the same in the
working checkout and in the clean clone. No other ECO script or patch
was written for the change.

The figures against route-14 are listed below, from the sign-off runs.

=============================  ============  ============
Figure                         so-14         so-15
=============================  ============  ============
Synthesized cells              98,012        99,009
Placed cells                   122,907       123,495
Setup slack, worst (ns)        +0.487        +1.150
Setup slack, func, slow (ns)   +1.254        +1.150
Hold slack, worst (ns)         +0.061        +0.061
Utilization, routed            64.7%         64.7%
Wire length (m)                7.88          7.78
Power, workload (mW)           142.7         142.8
IR drop, worst rail            0.13%         0.13%
=============================  ============  ============

The worst setup slack of so-14 was a recovery path in shift mode, which
reads +1.339 ns on route-15. Of the 997 added synthesized cells, 21 are
registers of the fix (23,375 against 23,354 in synthesis of the RTL
before it) (the source tags, the port's sent flags and the
counts of writes in flight), and the rest come from a different mapping
of the logic by synthesis.

4 Run
=====

so-15 ran the whole sign-off, both modes at the kit's three corners, on
eight cores, in the clean clone at commit 26debbe with ``--record``, from
14:38 to 15:35 on 2026-12-26. It ended SIGNOFF PASS with 29 checks
passed::

    PASS  crossings    12 of 12 items passed, 834 s
    PASS  bench        20 of 20 items passed, 1655 s
    PASS  coverage     3 of 3 items passed, 1850 s
    PASS  gatesim      24 of 24 items passed, 2519 s
    PASS  mutants      2 of 2 items passed, 3126 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossing check took the two flops of u_vout_cfg_rst_sync under the new
entry for core_rst_n and the 21 other reset crossings under the entry of
the reset pins. Coverage reads 99.58% of lines and 99.13% of branches,
and the mutant check caught 29 of 30 and 18 of 20 with the three
survivors of so-14 (vwc Verification, section 3). The 24 gate-level items
passed on both netlists from four start states. The figures that changed
in runs/signoff.csv are the synthesized cells, cell area, slack, power,
wire length and the endpoint counts.

5 Bench time
============

The twelve RTL runs took 44.1 s within so-15 against the limit of 40 s.
test=stall now simulates 716 us (371 us before) and took 3.98 s, against
2.62 s in so-14. The other runs took 40.2 s, 3.7 s more than in so-14 on
the same code, with the host's load. ``bench_time`` stays open in
signoff/pending.

6 Own checks
============

The project's own checks ran on the same build after the run, with the
clock report on sign-off's extraction. All passed, the cell count among
them::

    core_clk  func slow  insertion 2.680  skew 0.460  (3.0/0.6)
    vout_clk  func slow  insertion 1.206  skew 0.187  (2.7/0.6)
    vinN_clk  slow       insertion 0.656 worst, spread 0.059 worst (1.2/0.5)
    Utilization 62.29 %, target 62 %, accepted 60 to 64 %
    cells 99009 at WINDOW_SLOTS = 20, offset -10.0%, cell count: PASS

The scan shift passed through all 17 chains, and the four-state reset
check on the RTL and the synthesized netlist. The cell count lies 9 cells
inside the check's band of 99,000 to 121,000, so it is no longer listed
in signoff/pending, but it stays 10% under the planned 110,000.

7 Hand-off views
================

make views ran in the clean clone after the sign-off run, in 3.8
minutes, so its parasitics and lane tables come from sign-off's
extraction of route-15. Its read-back passed in both modes::

    load: netlist, parasitics, vwc_func and 3 timing models with 0 warnings
    constraints: 6 clocks and 21 lines against 21 of the source
    abstract: 836 pins for 834 ports
    lanes: vwc_lane_skew_vin0.csv at slow typ fast
    views_check vwc_func: PASS
    views_check vwc_shift: PASS

8 Release run rel-4
===================

rel-4 ran ``signoff run --release`` in the same clone at commit 3d6913e,
which adds this record and the figures of so-15 and changes no source,
from 15:44 to 16:35. It ended SIGNOFF PASS with 30 checks, the record
among them::

    PASS  bench        20 of 20 items passed, 797 s
    PASS  gatesim      24 of 24 items passed, 2280 s
    PASS  mutants      2 of 2 items passed, 3017 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vwc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twelve RTL runs took 47.3 s there, 3.2 s more than in so-15 on the
same bench and host, with test=windows at 16.6 s against 10.1 s.

9 CI
====

``.ci/run`` ran in a clean clone of commit 3d6913e, the sources of so-15
and rel-4, with an empty HOME and only PATH, PDK_ROOT and FLOW_HOME set,
after rel-4 had ended. All 12 steps passed in 1,908 s, 31.8 minutes
against the aim of 30::

    bench              PASS   449 s  make bench
    layout             PASS   226 s  make finish
    coverage           PASS   520 s  make coverage JOBS=6
    routed-checks      PASS  1072 s  make flow-check
    mutants            PASS   909 s  make mutants JOBS=6
    12 passed, 0 failed in 1908 s

The coverage and mutant lane set the time. The bench step took 449 s
against 200 s in the CI run of a743ab7, and the mutants 909 s against
695 s. The bench's C++ build is most of the difference: the sign-off
command's simulator puts the bench's tasks into one C++ file, which grew
from 35.8 MB to 66.9 MB with the publication part, and each of the bench,
coverage and mutant steps builds it again. The bench was not changed to
shorten the build after rel-4, because the records above are of this
bench.

10 Not run
==========

The kit's extra DRC rules were left out, as in every run since so-1. The
vin reset is not swept across the acceptance of a frame's last write, and
the held writes of two sources leave the block in one order only (vwc
Verification, section 4).
