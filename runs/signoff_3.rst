==========================================
Run record: whole sign-off run of route-11
==========================================

1 Run
=====

The sign-off command ran in full, every group in both modes at the kit's
three corners, on route-11, rebuilt by make in a clean clone of commit
bf19a01, on eight cores, with ``--record``. The clone's routed netlist was
identical to the one of the working tree. The kit's extra DRC rules were
left out, as at a release of over 10,000 cells. The run took 28 minutes.
Its verdict was SIGNOFF OPEN, with gatesim the only open check.

2 Results
=========

The checks and their outcome are listed below. Every check not listed
passed.

===========  =======  ==========================================================
Check        Result   Figures or failing items
===========  =======  ==========================================================
bench        pass     12 runs, 27.9 s; occupancy 41.55%, 8 pixels per cycle,
                      0 underruns
coverage     pass     99.6% of lines, 98.9% of branches
mutants      pass     29 of 30 caught, 18 of 20 in control logic
gatesim      open     test=regs, test=rst_core and test=rst_sweep fail on both
                      netlists from every start; the other nine runs pass
size         pass     97,370 synthesized cells
placement    pass     64.4% utilization, 121,287 placed cells
crossings    pass     426 crossings, every one by a listed scheme
slack        pass     setup +1.057 ns, hold +0.064 ns, both modes, all corners
power        pass     142.0 mW on the workload at the typical corner
ir           pass     0.13% worst drop (1.60 mV), against 3%
drc          pass     no marker in the kit's main rules
lvs          pass     the kit's SRAMs compared at their pins
routing      pass     no router violation, open or short
goals        pass     die area 6,500,790 um2 against 6,500,800
===========  =======  ==========================================================

3 Notes
=======

The wells deck found no marker at all, inside the window-list SRAM too,
once the rows ended 2.5 um from the macros. The markers inside the macro
in so-1 and so-2 therefore came with the row that ran 2.18 um above it,
and not from the black-box view of the macro alone, as the so-2 record
supposed. The check of the macros' own layouts (make macro-wells) is kept.

The three gate-level failures are those of so-2. Their suspected cause,
the bench changing the block's inputs at the sampling clock edge, is not
yet shown, and they stay open in signoff/pending.

The figures of the run are in runs/signoff.csv, against which later runs
are held within 2%.
