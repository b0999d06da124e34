==================================================
Run record: first sign-off run of route-3 (so-1)
==================================================

1 Run
=====

The sign-off command ran on the layout route-3 (flow of commit f871767, RTL
of commit 77cb8f2) with the groups logic, timing, layout and decks, both
modes and the kit's three corners, on eight cores. The function group was
left out because the bench was still being completed; it ran apart on
commit 581965d (section 4). Every check but DRC finished within 24
minutes. Two of the kit's extra-rule decks (extra0 and extra4, one core
each) were still running after 110 minutes and were stopped at the end of
the session, so the run wrote no verdict. The DRC result below rests on the
decks that finished: front, back, wells, extra1, extra2, extra3 and extra5.

2 Results
=========

The checks and their outcome are listed below.

===========  =======  ==================================================
Check        Result   Figures or failing items
===========  =======  ==================================================
size         pass     90,623 logic cells of 220,000
structure    pass
equiv        pass     compared with scan_en and scan_mode at 0
rtl          pass
crossings    fail     23,697 crossings had no listed scheme
placement    pass
macros       pass
grid         pass
antenna      pass
routing      pass     no router violation, open or short
parasitics   fail     34 scan-out nets read as partly extracted
power, ir    error    the workload run failed on the final netlist
corners      pass
slack        pass     setup and hold in func and shift at every corner
clocks       pass
electrical   pass
sdc          pass
constrained  pass
exceptions   pass     the SRAM multicycle paths rest on the wrappers' assertion
lvs          pass     the kit's SRAMs compared at their pins
drc          fail     NW.b1 inside the window-list SRAM (section 3); two extra decks unfinished
===========  =======  ==================================================

3 Diagnosis and next steps
==========================

The crossings failed only because no scheme was listed. The drafts that the
run wrote were checked against the RTL and entered in the sign-off
configuration with their reasons: Gray pointers, event toggles, the APB
request and acknowledge, the underrun counts and the static output timing
as synchroniser schemes, the APB held data as qualified, and the six reset
pins as reset. They wait for the next run.

Every one of the 518 NW.b1 markers of the wells deck lies inside the window
list's RM_IHPSG13_1P_256x64_c2_bm_bist (x 20 to 804 um, y 1735 to 1808 um)::

    polygon: (608.31,1735.1;608.31,1808.44;609.97,1808.44;609.97,1735.1)

The two-port SRAMs show no marker. The block's own cells and wiring show
none. The rule is not waived, and the item stays open.

The workload run on the final netlist stopped at 424.65 ns, when the bench
compared pt_out with pt_in before the core reset had been released for two
cycles. The bench was being changed while the run read it. The parasitics
item names 34 scan-out nets whose SPEF holds a whole driver-to-port path,
and routing found no open on them; its cause is not found yet.

4 Bench
=======

The bench ran apart through the sign-off command on commit 581965d. Ten of
its twelve runs passed. The sustained workload gave the figures below.

===============================  =======  ========
Figure                           Value    Goal
===============================  =======  ========
bench_mem_occupancy_pct          41.55    <= 55
bench_resolver_pixels_per_cycle  8        >= 8
bench_tile_underruns             0        0
===============================  =======  ========

test=windows failed on a directed case (tile 0, wall line 0, CRC 5b156fe8
against ed1f30b4) and test=rst_sweep on pixel 64 of tile 4 after a swept
reset. Both stand in signoff/pending.

5 Not run
=========

Coverage, mutants and gate-level simulation were not run, because the bench
does not pass yet. IR drop was not measured. The extra-rule decks extra0
and extra4 did not finish.
