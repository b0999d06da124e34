=============
vwc Run Table
=============

Every run that reached a stage is listed below, newest last. Slack is at the
slow corner for setup and the fast corner for hold, core_clk unless noted.
A dash marks a figure that the stage does not give.

=======  ==========  ===============  ======  ========  ========  ========  =====  ===========  ======================
Run      Commit      Stage reached    Slots   WNS (ns)  TNS (ns)  Hold      Over-  DRC          Cell area / cells
                                                                  (ns)      flow   violations
=======  ==========  ===============  ======  ========  ========  ========  =====  ===========  ======================
syn-06   f0ac176     synthesis        6       -0.87     -31.4     -         -      -            63,274 without buffers
syn-16   f0ac176     synthesis        16      -1.07     -37.8     -         -      -            81,241 without buffers
syn-20   f0ac176     synthesis        20      -0.87     -34.7     -         -      -            88,834 without buffers
place-1  2ae6be5     placement        20      +0.121    0.000     -0.267    1,405  -            65.3% utilization
=======  ==========  ===============  ======  ========  ========  ========  =====  ===========  ======================

Records: synth_sizing.rst (syn-06, syn-16, syn-20), place_channels.rst
(place-1 and the trials before it). Hold at placement is at the fast corner
before any hold repair, and overflow is that of a global route on the placed
design.
