==================================================
Run record: first whole sign-off run (so-2)
==================================================

1 Run
=====

The sign-off command ran in full, every group in both modes at the kit's
three corners, on route-6 from a clean clone of commit 0c2c381 (RTL of
commit 673956c, bench of commit 4c94dbb), on eight cores, with
``--record``. The kit's extra DRC rules were left out, as at a release of
over 10,000 cells. The run took 35 minutes. Its verdict was SIGNOFF FAIL,
on slack alone, with gatesim and drc open.

2 Results
=========

The checks and their outcome are listed below.

===========  =======  ==========================================================
Check        Result   Figures or failing items
===========  =======  ==========================================================
lock         pass
design       pass
bench        pass     12 runs, 28.5 s; occupancy 41.55%, 8 pixels per cycle,
                      0 underruns
coverage     pass     99.6% of lines, 98.9% of branches
mutants      pass     28 of 30 caught (at least 26), 17 of 20 in control logic
                      (at least 14); five survivors
gatesim      open     test=regs, test=rst_core and test=rst_sweep fail on both
                      netlists from every start
size         pass     97,370 synthesized cells, 90,376 logic cells
equiv, rtl   pass     compared with scan_en and scan_mode at 0
structure    pass
crossings    pass     426 crossings, every one by a listed scheme
placement    pass     64.2% utilization
macros       pass
grid         pass
routing      pass     no router violation, open or short
antenna      pass
parasitics   pass     every loaded net annotated
power        pass     141.9 mW on the workload at the typical corner
ir           pass     0.17% worst drop (1.98 mV), against 3%
corners      pass
slack        fail     hold -0.0215 ns at the fast corner in func and shift,
                      2 of 47,131 endpoints (output FIFO 5 A_DIN[12])
clocks       pass
electrical   pass     no slew, capacitance or fanout over its limit
sdc          pass
constrained  pass
exceptions   pass     the SRAM multicycle paths rest on the wrappers' assertion
lvs          pass     the kit's SRAMs compared at their pins
drc          open     260 NW.b1 items, all at the window-list SRAM (section 3)
goals        pass     die area 6,500,790 um2 against 6,500,800
===========  =======  ==========================================================

3 Diagnosis and next steps
==========================

The hold miss runs from u_return_align.fifo_wr_data[172] through two
buffers of routing repair into A_DIN[12] of output FIFO 5, whose clock pin
hangs on a leaf 0.16 ns later than the launching register. The SRAM's hold
time is 0.34 ns at the fast corner. The flow repairs hold before routing
with a margin of 0.25 ns, on estimated wires and nominal RC, while sign-off
extracts the routed wires with the fast corner's capacitance at 0.88 of
nominal. A hold repair on the routed database, with the wires extracted at
the slow and fast corners as sign-off extracts them, is added to the flow
as a stage after detailed routing.

The NW.b1 items are of two kinds. Inside the window-list SRAM, the DRC sees
the macro's n-well strips, 1.66 um apart, without the taps and metal that
join them, so it takes them for different nets. The kit's full layout of
the macro passes the same rules (make macro-wells), so these stay open as a
fault of the check. Above the macro, the n-well that reaches its top edge
came 1.79 um from the n-well of the first row of cells, against 1.8 um.
The rows above and below each macro now end 2.5 um away.

The three gate-level failures pass on the RTL. The bench changes the
block's inputs at the clock edge that samples them, and a netlist without
delays, whose registers are clocked through clock-tree cells, can take the
new value a cycle early. The bench is being changed to drive its inputs
away from the sampling edges.

The figures of the run were written to runs/signoff.csv by ``--record``.
They are not committed, because the layout and bench change before the next
run, which records them again.
