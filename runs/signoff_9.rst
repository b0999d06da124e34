=====================================================
Run record: crossings near a reset, so-10 and so-11
=====================================================

1 Purpose
=========

A review of the interface against the RTL, at the crossings near a reset,
found three faults that a probe run of the bench confirmed (vwc Design
Review, L-8, L-9 and L-11):

- A WIN_FETCH waiting for a list pass that a vout reset cut short took a
  list read of the pass still in flight as its own and returned another
  window with PSLVERR = 0.
- A read whose acknowledge was crossing to pclk when core_rst_n fell ended
  with PSLVERR = 0 and read data 0.
- presetn cleared the held request while the core could copy it, so a
  write in flight could reach another register.

The scanner now starts a list access only with no list read in flight,
and the APB read data and the held request have no reset (commit
3577f78). The interface and the specification were corrected for these
and for three smaller findings that needed no RTL change (L-10, L-12,
L-13). test=rst_vout and test=rst_core gained checks that fail with the
old RTL and pass with the new one (vwc Verification, section 1). The new
RTL gave a new layout, route-12, and later route-13.

2 so-10 and the routed repair
=============================

so-10 ran the whole sign-off on route-12, in a clean clone of commit
45d635b. It ended SIGNOFF FAIL with 28 checks passed. The electrical
check found one SRAM data pin over its slew limit and two inverters over
their load limit at the slow corner::

    FAIL  electrical   15 of 19 items passed, 1024 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_out_fifo3.u_ram.u_macro/A_DIN[18] 0.6724 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_resolver0._10431_/Y 308.7 fF (at most 300), u_resolver0._10554_/Y 303.6 fF (at most 300)

The flow had repaired slew and load only before routing. The stage on the
routed database, which until then mended hold alone, now also runs
repair_design with 20% margins on the extracted wires, because sign-off
takes the slow corner's wire capacitance at 1.12 times the nominal rules.
That cleared the two loads but not the pin: the routed hold repair that
follows had placed a buffer (sg13g2_buf_1) beside its driver, 400 um from
A_DIN[18], and the flow warned of it::

    [WARNING RSZ-9973] Switching neighbours could put 4 input(s) of blocks over their limit of slew: u_out_fifo3.u_ram.u_macro/A_DIN[20] has 0.509, where repairs aim under 0.357. A stronger driver or a buffer near the pin cures it.

A second repair_design after the hold repair inserts a buffer near the
pin. On the result, route-13, sign-off's electrical, parasitics and slack
groups passed (commit cc8ef68).

3 so-11
=======

so-11 ran the whole sign-off on route-13, both modes at the kit's three
corners, on eight cores, in a clean clone of commit cc8ef68 with the flow
built by make in that clone, and with ``--record``. It took 39 minutes
and ended SIGNOFF PASS with 29 checks passed::

    PASS  bench        20 of 20 items passed, 240 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  electrical   19 of 19 items passed, 860 s
    PASS  gatesim      24 of 24 items passed, 1824 s
    PASS  mutants      2 of 2 items passed, 2312 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that moved are compared with so-9 below.

=======================  ==============================  ==============================
Figure                   so-9 (route-11)                 so-11 (route-13)
=======================  ==============================  ==============================
Synthesized cells        97,370                          98,012
Placed cells             121,287                         122,454
Utilization, routed      64.4%                           64.7%
Worst setup-type slack   +1.057 ns                       +0.491 ns (recovery, shift)
Worst hold slack         +0.064 ns                       +0.061 ns
Power                    141.6 mW                        142.4 mW
IR drop                  0.13%                           0.13%
Bench, twelve RTL runs   36.3 s, 7,656 us simulated      43.8 s, 7,752 us simulated
Coverage                 99.57% / 99.11%                 99.57% / 99.12%
Mutants                  29 of 30, 18 of 20              29 of 30, 18 of 20
=======================  ==============================  ==============================

The worst setup-type slack of so-11 is the recovery of core_rst_n in shift
mode into the resolvers' slot registers. The worst register-to-register
setup slack is +1.226 ns at the slow corner, against +1.255 ns in so-10. The workload figures (occupancy
41.55%, 8 pixels per cycle, 0 underruns), DRC, LVS and routing did not
change. The mutant check left the same three survivors (vwc
Verification, section 3).

4 Own checks
============

The project's own checks ran on the same build afterwards. Scan shift
through all 17 chains, the four-state reset check on the RTL and the
synthesized netlist, utilization (62.23%), the power feed points and the
SRAM well check passed. The clock report failed on the skew of core_clk::

    func   slow  core_clk   21730     14     2.678    2.030  0.648      0.203  3.0/0.6
    FAIL  func slow: core_clk skew 0.648 ns is over 0.6 ns

The latest sinks are registers of resolver 0, behind the slot clock
gates and on the plain tree alike (up to 2.678 ns), and the earliest are
coverage mask registers of resolver 5 (2.030 ns). Every other unit ends
by 2.623 ns. In so-9 the same measure read 2.591 ns and 0.579 ns. The new
placement made the tree of resolver 0 late as a whole. Read by the leaf
nets of the H-tree's taps, tap 10, which carries 1,422 sinks, resolver
0's among them, spans 2.554 to 2.678 ns, and tap 2, with 106 sinks, 2.030
to 2.056 ns. The tree builder balances each tap on its own, so the skew
lies between taps. A delay at the root of the light taps or a lighter
tap 10 could close it. Neither was tried.
vout_clk reads 1.212 ns and 0.193 ns, and the input clocks at most
0.628 ns with a lane spread of at most 0.061 ns, all within their limits.
The skew stands open in signoff/pending.

5 Bench time
============

The twelve RTL runs took the wall times below within so-10 and so-11,
beside the same checks in both. The runs were the same in both, on the
same RTL.

=================  ============  ============  ============
Run                Simulated     so-10 (s)     so-11 (s)
                   (us)
=================  ============  ============  ============
test=windows       2,864         9.43          11.95
test=rst_sweep     746           5.13          6.00
test=frame_race    722           3.37          5.41
test=workload      642           3.83          3.56
test=video_errors  450           2.16          3.48
test=rst_vin       371           1.88          2.68
test=stall         371           1.76          2.64
test=regs          429           1.40          2.23
test=rst_all       256           1.33          1.83
test=rst_core      391           1.61          1.78
test=rst_vout      316           1.03          1.33
test=rst_apb       195           0.87          0.94
Total              7,752         33.79         43.81
=================  ============  ============  ============

The same runs took 33.8 s in so-10 and 43.8 s in so-11, an hour apart on
one host, so the bench's time within a whole run follows the host more
than the bench. The checks added since so-9 add 96 us of simulated time,
about 1.3%. ``bench_time`` stands open in signoff/pending with the figure
of so-11.

6 Not run
=========

The kit's extra DRC rules were left out, as in every run since so-2. The
hand-off views were not rebuilt for route-13. No attempt was made yet to
bring the core_clk skew back under 0.6 ns.
