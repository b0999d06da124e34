===========================================
Run record: trial synthesis and slot sizing
===========================================

1 Purpose
=========

The first synthesis at full size counts the cells with WINDOW_SLOTS = 16
and sets the parameter within its range of 6 to 20 to come nearest the
planned 110,000 cells. Synthesis ran at the slow corner (1.08 V, 125 C) with
the functional constraints, four threads, and the parameter given on the
command line. The RTL was that of the first full RTL commit.

2 Results
=========

The counts by setting are listed below. Buffers and ties are counted apart,
because the size limit leaves them out. The slack is synthesis' own estimate
and the timer's report on the unplaced netlist with fan-out wire loads and no
repair.

============  ======  =========  ======  ============  ===============  ============  ================
WINDOW_SLOTS  Cells   Registers  Logic   Buffers/ties  Without buf/tie  Area (um2)    Unplaced WNS/TNS
============  ======  =========  ======  ============  ===============  ============  ================
6             67,204  15,287     47,987  3,918         63,274           2,857,903     -0.87 / -31.4 ns
16            86,967  20,201     61,040  5,714         81,241           3,237,864     -1.07 / -37.8 ns
20            95,521  22,403     66,431  6,675         88,834           3,407,014     -0.87 / -34.7 ns
============  ======  =========  ======  ============  ===============  ============  ================

Each slot adds about 2,150 cells over the six resolvers. The area includes
the twelve macros (1.64 mm2).

3 Decision
==========

WINDOW_SLOTS is set to 20, the top of its range, which gives 95,521 cells,
13% under the planned 110,000. The count stays short of the plan with the
parameter at its limit: the resolver came out at about 7,100 cells at 16
slots against the plan's 12,000 estimate, because its coverage test works on
four pixel pairs per group rather than eight pixels. No function was added to
close the gap.

The worst unplaced paths are the 28-bit address adders in the frame store
and the fetch engines and the output FIFO write pointers behind the
synchronized read pointer. They are left to the first placement to judge.

4 Not run
=========

No placement was made in this run, so the slack above rests on wire-load
estimates only.
