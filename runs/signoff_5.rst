===========================================
Run record: stronger bench, sign-off so-6
===========================================

1 Purpose
=========

The bench gained the checks listed below, each taken from the vwc
Interface Specification and seen to fire once on a wrong expectation
(vwc Verification, section 1). so-6 repeats the whole sign-off on
route-11 with that bench, to show that the block passes them on the RTL
and on both netlists. The RTL and the layout did not change: the routed
netlist of so-6 is identical to that of so-5.

==========================  ===============================================
Check                       Content
==========================  ===============================================
APB wait states             Every access within the bound of its kind
LIST_BUSY                   1 inside the 256-cycle list clear after each
                            core reset, 0 after it
SRC_STATUS                  Distinct buffer roles, and a frame count
                            between the frames sure and those able to be
                            stored
WIN_FETCH in active lines   About 200 fetches, the picture unchanged
Output timing write         A write after the vout release does not act
Free input clocks           Six runs, periods within 0.02% of 13.468 ns
==========================  ===============================================

2 Results
=========

The run was made with the sign-off command in full, both modes at the
kit's three corners, on eight cores, in a clean clone of commit e50ca83
with the flow rebuilt by make, and with ``--record``. It took 36 minutes
after 4 minutes of flow, and ended SIGNOFF PASS with 29 checks passed.
The project's own checks then passed on the same build.

The figures that moved are compared with so-5 below.

===========  ==================================  ===================================
Check        so-5 (9977a2d)                      so-6 (e50ca83)
===========  ==================================  ===================================
bench        24.6 s; occupancy 41.54%            42.0 s; occupancy 41.55%,
                                                 8 pixels per cycle, 0 underruns
gatesim      24 of 24                            24 of 24
coverage     99.6% lines, 98.9% branches         99.6% lines, 99.1% branches
mutants      29 of 30, 18 of 20                  29 of 30, 18 of 20
power        142.2 mW                            142.1 mW
===========  ==================================  ===================================

Slack (setup +1.057 ns, hold +0.064 ns), IR drop (0.13%), size, placement,
DRC, LVS and routing are those of so-5. The own checks gave the figures of
so-4 (Run record: gate-level runs, sign-off runs so-4, so-5, section 5).

3 Bench time
============

The command noted the bench's time, which is over the bench's limit of
40 s::

    PASS  bench        20 of 20 items passed, 178 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

The host's speed varies. The bench of so-5, unchanged, read 24.6 s within
so-5 and 30.6 and 31.6 s when run alone just before and just after so-6.
After so-6 the two benches and a third version ran side by side, each
running its twelve runs one after another twice, and the shorter CPU time
of each run was summed. The bench of so-5 took 29.6 s and that of so-6
35.3 s, 1.19 times as long, mostly in the runs with free input clocks. At
so-5's speed, so-6's bench would therefore take about 29 s. The item
stands open in signoff/pending as ``bench_time`` until a whole run reads
it under 40 s. The third version, with free input clocks in three runs
instead of six, took 34.1 s by the same measure and was not kept, because
it saved little.
