=====================================================
Run record: gate-level runs, sign-off runs so-4, so-5
=====================================================

1 Purpose
=========

so-2 and so-3 left one check open: test=regs, test=rst_core and
test=rst_sweep failed on the synthesized and the routed netlist from every
start, and passed on the RTL. These runs find the cause, remove it from the
bench, and repeat the whole sign-off on route-11. The RTL and the layout
did not change: the routed netlist and DEF of so-4 and so-5 are identical
to those of so-3.

2 Cause
=======

The gate-level simulation of the sign-off command builds the bench with
Verilator. Its build log of so-3 warns at every assignment of the APB
master and of the video sources::

    %Warning-INITIALDLY: tb/vwc_tb_apb.sv:68: Non-blocking assignment '<=' in initial/final block
                        : ... This will be executed as a blocking assignment '='!

Both models are tasks called from initial blocks, and changed their
outputs at the rising edge that samples them. Executed as blocking
assignments, the new values were in place before the flops of the
netlists, clocked through a continuous assignment or a clock tree, saw
their edge, so those flops took them a cycle early. In the RTL the flops
are clocked by the port itself and took the old values.

3 Fix and checks
================

The bench now drives every input after the clock edge, inside its port's
budget (vwc Interface Specification, section 1). A first version drove
each input a fixed delay after the rising edge (commit b8cb503). That gave
the simulator a time step of its own in every cycle and took the twelve
RTL runs to 42.8 s in so-4, over the bench's limit of 40 s. The second
version (commit 9977a2d) makes core_clk, vout_clk and the input clocks
high for a third of their period and drives the memory model, pt_in and
the sources at the falling edge: 2.5 ns after core_clk rises (3.0 ns
allowed on pt_in, 3.4 ns on the memory port) and 4.49 ns after an input
clock rises (1.5 to 6.7 ns allowed). The APB master drives 2.0 ns after
pclk rises (9.0 ns allowed). The block uses rising edges alone.

Before each whole run, the sign-off command's gate-level bench was built
from its own build line with the changed bench, on the netlists of so-3,
and all twelve runs were repeated from the command's four starts (seeds 1
to 3 and all ones) on both netlists: 96 of 96 passed, for each version.

4 Results
=========

Both runs ran the sign-off command in full, every group in both modes at
the kit's three corners, on eight cores, in a clean clone of the commit
with the flow rebuilt by make, and with ``--record``. The kit's extra DRC
rules were left out, as at a release of over 10,000 cells. so-4 (commit
cf43ef0) took 37 minutes and so-5 (commit 9977a2d) 34 minutes with the
flow. Both ended SIGNOFF PASS, with 29 checks passed and none open.

===========  ==========================  ===================================
Check        so-4 (cf43ef0)              so-5 (9977a2d)
===========  ==========================  ===================================
bench        12 runs, 42.8 s             12 runs, 24.6 s; occupancy 41.54%,
                                         8 pixels per cycle, 0 underruns
gatesim      24 of 24                    24 of 24
coverage     99.4% lines, 98.8% br.      99.6% lines, 98.9% branches
mutants      29 of 30, 18 of 20          29 of 30, 18 of 20
size         97,370 synthesized cells    97,370
placement    64.4%, 121,287 cells        64.4%, 121,287 cells
slack        setup +1.057, hold +0.064   setup +1.057 ns, hold +0.064 ns
power        142.0 mW                    142.2 mW on the workload, typical
ir           0.13% (1.60 mV)             0.13% (1.60 mV), against 3%
drc, lvs     pass                        pass
routing      no violation                no router violation, open or short
===========  ==========================  ===================================

The end of so-5's report, in the command's own words::

    PASS  bench        20 of 20 items passed, 127 s
    PASS  gatesim      24 of 24 items passed, 1614 s
    PASS  mutants      2 of 2 items passed, 2029 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS vwc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The three mutants that survive are those of so-3, argued in the vwc
Verification document, section 3. runs/signoff.csv holds the figures of
so-5; those of so-4 were not kept.

5 Own checks
============

The project's own checks (make own-checks) ran on so-4's build of
route-11, which is also so-5's, and read the sign-off command's
extraction. All passed:

==============================  ==================  ====================
Check                           Measured            Limit
==============================  ==================  ====================
core_clk insertion / skew       2.591 / 0.579 ns    3.0 / 0.6 ns
vout_clk insertion / skew       1.210 / 0.267 ns    2.7 / 0.6 ns
Input clock to capture flops    0.627 ns worst      1.2 ns
Clock-minus-data lane spread    0.048 ns worst      0.5 ns
Utilization, placed cells       62.13%              62% (60 to 64)
Scan shift                      17 chains, 0 miss   every chain shifts
Four-state reset check          no unknown          RTL and netlist
SRAM wells                      0 markers           none
==============================  ==================  ====================

These clock figures are from the sign-off extraction, worst over the
three corners (the slow one). They replace the README's earlier figures
for route-11 (2.638 / 0.599 ns on core_clk), whose report and extraction
were not kept.
