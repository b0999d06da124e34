=============
vwc Run Table
=============

Every run that reached a stage is listed below, newest last, except
route-8 and route-9, trials within the record on hold, reset trees and
well spacing whose figures were not kept. Slack is at the slow corner for
setup and the fast corner for hold, core_clk unless noted. A dash marks a
figure that the stage does not give. The area of a sign-off run is that of
the layout it judged.

========  ==========  ===============  ======  ========  ========  ========  =====  ===========  ======================  ====================
Run       Commit      Stage reached    Slots   WNS (ns)  TNS (ns)  Hold      Over-  DRC          Cell area / cells       Verdict or note
                                                                   (ns)      flow   violations
========  ==========  ===============  ======  ========  ========  ========  =====  ===========  ======================  ====================
syn-06    f0ac176     synthesis        6       -0.87     -31.4     -         -      -            63,274 without buffers
syn-16    f0ac176     synthesis        16      -1.07     -37.8     -         -      -            81,241 without buffers
syn-20    f0ac176     synthesis        20      -0.87     -34.7     -         -      -            88,834 without buffers
place-1   2ae6be5     placement        20      +0.121    0.000     -0.267    1,405  -            65.3% utilization
place-2   16b819d+    placement        20      +0.565    0.000     -0.271    -      -            62.0% utilization
grt-1     16b819d+    global route     20      +1.25     0.000     -         7,048  -            63.8% utilization
grt-2     16b819d+    global route     20      +1.53     0.000     -         971    -            64.0% utilization
grt-3     16b819d+    global route     20      +1.33     0.000     -         110    -            64.1% utilization
route-1   16b819d+    GDS              20      +1.70     0.000     -0.025    19     0            63.8% utilization
route-2   16b819d+    GDS              20      +1.41     0.000     +0.004    17     0            64.3%, 121,292 cells
route-3   f871767     GDS              20      +1.72     0.000     +0.063    25     0            64.1%, 119,786 cells
so-1      f871767     sign-off         20      +1.42     0.000     +0.034    -      0 (router)   64.1%, 119,786 cells    no verdict (DRC cut)
route-4   ab7a71b     GDS              20      +1.09     0.000     +0.07     18     0            64%
route-5   abaa723     GDS              20      +1.46     0.000     -         -      0            64.3%
route-6   673956c     GDS              20      +1.57     0.000     -         158    0            64.2%, 119,732 cells
so-2      0c2c381     sign-off         20      +0.23     0.000     -0.022    -      0 (router)   -                       SIGNOFF FAIL
route-7   649ec24     GDS              20      +1.59     0.000     -         144    0            64.4%, 121,887 cells
route-10  9fc4ab0+    GDS              20      -         -         met       -      0            -                       recovery -0.46 in shift
route-11  c13f471     GDS              20      +1.06     0.000     +0.064    -      0            64.4%, 121,287 cells
so-3      bf19a01     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF OPEN
so-4      cf43ef0     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF PASS
so-5      9977a2d     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF PASS
so-6      e50ca83     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF PASS
so-7      6087653     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF PASS
so-8      ed08068     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF PASS
so-9      671d8f0     sign-off         20      +1.057    0.000     +0.064    -      0 (router)   64.4%, 121,287 cells    SIGNOFF PASS
route-12  45d635b     GDS              20      +0.493    0.000     +0.061    -      0            -                       3 pins over slew or load
so-10     45d635b     sign-off         20      +0.493    0.000     +0.061    -      0 (router)   -                       SIGNOFF FAIL
route-13  cc8ef68     GDS              20      +0.491    0.000     +0.061    -      0            64.7%, 122,454 cells
so-11     cc8ef68     sign-off         20      +0.491    0.000     +0.061    -      0 (router)   64.7%, 122,454 cells    SIGNOFF PASS
route-14  602e161     GDS              20      +0.487    0.000     +0.061    -      0            64.7%, 122,907 cells
so-12     602e161     sign-off         20      +0.487    0.000     +0.061    -      0 (router)   64.7%, 122,907 cells    SIGNOFF PASS
so-13     2dc9638     sign-off         20      +0.487    0.000     +0.061    -      0 (router)   64.7%, 122,907 cells    SIGNOFF PASS
rel-1     cfe6c4b     release          20      +0.487    0.000     +0.061    -      0 (router)   64.7%, 122,907 cells    SIGNOFF PASS
rel-2     beefeeb     release          20      +0.487    0.000     +0.061    -      0 (router)   64.7%, 122,907 cells    SIGNOFF PASS
so-14     4e88bf6     sign-off         20      +0.487    0.000     +0.061    -      0 (router)   64.7%, 122,907 cells    SIGNOFF PASS
rel-3     b4fa470     release          20      +0.487    0.000     +0.061    -      0 (router)   64.7%, 122,907 cells    SIGNOFF PASS
route-15  a2cb284     GDS              20      +1.150    0.000     +0.061    -      0            64.7%, 123,495 cells
so-15     26debbe     sign-off         20      +1.150    0.000     +0.061    -      0 (router)   64.7%, 123,495 cells    SIGNOFF PASS
rel-4     3d6913e     release          20      +1.150    0.000     +0.061    -      0 (router)   64.7%, 123,495 cells    SIGNOFF PASS
so-16     1635aec     sign-off         20      +1.150    0.000     +0.061    -      0 (router)   64.7%, 123,495 cells    SIGNOFF PASS
rel-5     b4ada35     release          20      +1.150    0.000     +0.061    -      0 (router)   64.7%, 123,495 cells    SIGNOFF PASS
========  ==========  ===============  ======  ========  ========  ========  =====  ===========  ======================  ====================

The records of the runs that decided something are listed below by title.

===============================================================  ===========================================
Run record                                                       Runs
===============================================================  ===========================================
Trial synthesis and slot sizing                                  syn-06, syn-16, syn-20
First placements and the channel regions                         place-1 and the trials before it
The outline at RTL freeze                                        place-2
Metal5 straps over the core                                      the grid on the frozen outline
The clock trees of vwc                                           route-3, route-11, route-13, route-14
Global and detailed routing of vwc                               grt-1 to grt-3, route-1 to route-3
First sign-off run of route-3 (so-1)                             so-1, and the bench run of commit 581965d
First whole sign-off run (so-2)                                  so-2
Hold, reset trees and well spacing after so-2                    route-7 to route-11
Whole sign-off run of route-11                                   so-3
Gate-level runs, sign-off runs so-4, so-5                        so-4, so-5 on route-11's layout
Stronger bench, sign-off so-6                                    so-6 on the same layout
Bench time                                                       the bench's run time from so-6 to so-12
Shorter bench, sign-off so-7                                     so-7 on the same layout
APB and timing code checks, so-8                                 so-8 on the same layout
Output timing window and reset checks, so-9                      so-9 on the same layout
Crossings near a reset, so-10 and so-11                          route-12, so-10, route-13, so-11
Routed tap balance, so-12                                        route-14, so-12
Presetn against a list access, so-13                             so-13 on route-14, rebuilt, rel-1, rel-2
Reset sweeps, hand-off views and full-rate occupancy, so-14      so-14 on route-14, rebuilt, rel-3
Frame publication after the last write, route-15, so-15          route-15, so-15, rel-4
Read data across a core reset, route-15, so-16                   so-16 on route-15, rebuilt, rel-5
===============================================================  ===========================================

route-4 is route-3's flow on the RTL with the APB settle fix; its
slack is the flow's. route-5 adds the output unit's own copy of its timing
and the scan-out buffers' new names, route-6 the reset synchronizer's
multiplexer and route-7 the pass-through regions; their slack is the
flow's, and a dash marks a figure the flow did not report. The slack of
so-2, route-10 to route-15, so-13, rel-1, rel-2, so-14, rel-3, so-15, rel-4, so-16 and rel-5 is sign-off's, worst over both modes and all
corners. Hold at placement is at the fast corner before any hold repair,
and overflow is that of a global route on the placed design. From global
routing on, slack is read after the flow's repairs, hold is the worse of
the two corners, and overflow is that of the flow's own global route.
Routed figures come from the flow's extraction. A commit with + marks a
run on changes not yet committed over it.
