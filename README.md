# vwc: video wall compositor block

vwc is the video wall compositor of a control-room wall controller, hardened
flat as one level on IHP SG13G2. It captures three source-synchronous
16-bit YCbCr 4:2:2 video inputs (74.25 MHz, 720p60 or 1080p30), stores each
source triple-buffered in external DRAM through a 128-bit valid/ready memory
port, and composes up to 128 windows of those sources onto a 3x2 wall of
1280x720p60 tiles, one 16-bit output per tile. core_clk runs at 133.33 MHz.
The block holds twelve SRAM macros and, at `WINDOW_SLOTS = 20`, 99,009
synthesized cells on a 3109.92 x 2090.34 um die.

![Routed layout](runs/vwc_routed.png)

## Status

The sign-off command passes every check on the block. The whole run
`so-16` (commit `1635aec`, layout `route-15` built by make in a clean
clone) ended SIGNOFF PASS with all 29 checks passed in both modes at the
kit's three corners, and recorded the figures below, each equal to that
of `so-15` (commit `26debbe`) on the same layout. so-16 judged the bench
whose reads across a core reset read WIN_DATA0 instead of ID, so that
test=rst_core fails on an APB slave that does not hold a read's data
while its acknowledge crosses to pclk; the RTL did not change (Run
record: read data across a core reset, route-15, so-16). route-15 holds
the RTL fix that publishes a source frame only after the memory port has
transferred its last write (vwc Design Review, L-17). It was laid out
anew by the unchanged flow, whose routed repair stage is part of every
layout run, and no other ECO script or patch was made for it. The
project's own checks on so-16's build all passed. The release run `rel-5`
(`--release`, commit `b4ada35`, the sources of so-16 with its record)
ended SIGNOFF PASS with all 30 checks, the comparison with the recorded
figures included. The bench's twelve runs took 55.3 s in so-16 and 70.1 s
in rel-5, on a host that ran the whole sign-off in 81 minutes against 57
for so-15, and 44.1 s in so-15 and 47.3 s in rel-4, over their limit of
40 s, which the sign-off command reports without failing. The block is
therefore **not signed off in full**, and this target stays open.
`.ci/run` passed end to end in a clean clone of commit `b4ada35` with an
empty HOME, 12 steps in parallel lanes in 48.0 minutes, over the aim of
30. On this host the layout and routed-check lane took 2,251 s, against
1,298 s in the CI run of `3d6913e` (31.8 minutes) with the same flow and
layout, and the bench's longer C++ build is repeated by the bench,
coverage and mutant steps (Run record: read data across a core reset,
route-15, so-16, section 9).

- Closed:
  - the RTL, frozen at `77cb8f2` with the later changes listed in the
    specification (section 1.3), and the outline at 62%
  - a routed GDS with no router, DRC or LVS fault
  - setup and hold in `func` and `shift` at every corner, crossings,
    power and IR drop
  - all twelve bench runs on the RTL and on the synthesized and routed
    netlists, with coverage and mutants above their bars, and each reset
    swept through every cycle of the crossings that it can cut, except
    three transfers (vwc Verification, section 4)
  - equivalence of both netlists with the RTL
  - clock insertion and skew of core_clk and vout_clk, the input lane
    table, scan shift through all 17 chains, the four-state reset check,
    utilization and the cell count, 9 cells inside its band
  - the hand-off views, built by make from the clean clone of so-15 on
    sign-off's extraction of route-15 and read back in the open timer
    (vwc Integration Notes, section 8)
  - the design review's findings DR-1 to DR-11 (DR-10 and DR-11 not
    adopted, with their reasons) and the later findings L-1 to L-17,
    fixed in the RTL, the sign-off configuration or the specifications' text
    ([vwc Design Review](doc/design_review.rst))
- Open: the bench's run time, 55.3 s in so-16, 70.1 s in rel-5 and
  44.1 s in so-15 against 40 s, and the CI time, 48.0 minutes on
  `b4ada35` and 31.8 minutes on `3d6913e` against the aim of 30.

The targets of the specification against the measured results are listed
below. Figures come from the sign-off run `so-16` unless the row names
another. Clock figures come from the project's own clock report on the
sign-off extraction of so-16, worst over the corners.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cells (planned size) | about 110,000 (99,000 to 121,000) | 99,009 at WINDOW_SLOTS = 20 | so-16 own checks | met, 10.0% under with the parameter at its limit |
| Utilization | 62% | 62.3% placed, 64.7% routed | so-16 own checks, so-16 | met |
| Setup slack, both modes, all corners | not negative | +1.150 ns worst (func, slow corner), +1.339 ns in shift mode | so-16 | met |
| Hold slack, both modes, all corners | not negative | +0.061 ns worst | so-16 | met |
| core_clk insertion / skew (all sinks and SRAM clock pins) | 3.0 / 0.6 ns | 2.680 / 0.460 ns | so-16 own checks | met |
| vout_clk insertion / skew | 2.7 / 0.6 ns | 1.206 / 0.187 ns | so-16 own checks | met |
| Input clock pin to capture flops | 1.2 ns | 0.656 ns worst | so-16 own checks | met |
| Clock-minus-data spread over 16 lanes | 0.5 ns | 0.059 ns worst | so-16 own checks | met |
| Router DRC violations | 0 | 0 | so-16 | met |
| DRC, kit's main rules | no marker | 0 | so-16 | met (extra rules left out, as at a release) |
| LVS | clean | clean | so-16 | met |
| Static IR drop per rail | 3% | 0.13% (1.62 mV) | so-16 | met |
| Power on the workload, typical corner | reported | 142.8 mW | so-16 | - |
| Memory port occupancy, sustained workload | at most 55% | 52.13% (41.55% in the bench's active lines alone) | so-16 | met |
| Resolver rate | at least 8 pixels per cycle | 8 | so-16 | met |
| Tile underruns, sustained workload | 0 | 0 | so-16 | met |
| Coverage of lines / branches | 90% | 99.6% / 99.1% | so-16 | met |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 18 | so-16 | met |
| Gate-level runs of the bench | all pass | 12 of 12 on both netlists, 4 starts | so-16 | met |
| Bench run time, twelve runs | under 40 s | 55.3 s, 70.1 s in rel-5 and 44.1 s in so-15, beside other checks | so-16, rel-5, so-15 | open: follows the load of the host (see below) |

The SRAM timing rests on the kit's Liberty views, so figures on SRAM paths
are estimates. The block is one level, so its flat timing is its own
timing. The [vwc Run Table](runs/runs.rst) lists every run with its verdict
and the title of its record.

The occupancy figure counts the reads of whole output frames against
their active lines and the writes at the sources' full line rate, because
the bench's frames are short (vwc Design Specification, section 8.5).
Measured over the bench's active output lines alone it reads 41.55%, the
figure that earlier runs recorded.

## Open items

Every item that the sign-off command does not pass stands in
`signoff/pending` with its figure and reason, and so does every project
target that is missed. Two are open:

- `bench_time`: the twelve RTL runs took 70.1 s within rel-5, 55.3 s
  within so-16 and 44.1 s within so-15 against the limit of 40 s. The
  publication checks at the start of test=stall added 345 us of simulated
  time (4.3%) and 1.4 s to that run, and the reads of WIN_DATA0 across a
  core reset 3 us to test=rst_core. In so-16 and rel-5 the host ran the
  unchanged test=windows in 17.4 s and 20.1 s against 10.1 s in so-15.
- `ci_time`: `.ci/run` took 48.0 minutes on commit `b4ada35` and 31.8
  minutes on commit `3d6913e` against the aim of 30. The C++ build of the
  bench by the sign-off command's simulator grew with the publication
  checks and is repeated by the bench, coverage and mutant steps, and on
  the host of b4ada35's run the layout and routed checks took 2,251 s
  against 1,298 s with the same flow and layout.

The bench's time depends on the load of the host. Its twelve RTL runs took
70.1 s within rel-5, 55.3 s within so-16 and 44.1 s within so-15, and 39.1
s within so-14 and 45.2 s within rel-3 on the bench before the publication
checks, 33.7 s within rel-2 and 43.0 s within so-12. On the host of so-12
the older runs took 39.4 s one run at a time, 42.5 s four at a time and
50.8 s eight at a time, with nothing else running (Run record: bench time,
section 6), so a whole run on a busier host can read over 40 s, as rel-3
did. Waits that no check used were cut (Run record: bench time, section
2), and placing the other clocks' falling edges on core_clk edges gave no
gain beyond the host's noise. About 30% of the time goes to the
simulator's handling of the 120 slot clock gates. A build of the bench
with load enables in their place ran the twelve runs in 0.69 of the time,
but the gates stay, because the design is not changed for the bench (Run
record: bench time, section 4).

The core_clk skew of so-11, 0.648 ns, lay between the taps of the
H-tree, whose balance had been set from placement estimates. The routed
stage now balances the taps again on the extracted wires, which took the
skew to 0.362 ns on route-14 and 0.460 ns on route-15 (Run record: the
clock trees of vwc, section 5).

The gate-level failures of so-2 and so-3 came from the bench, which
changed the block's inputs at the clock edge that samples them. It now
drives them after the edge, inside each port's budget, and the runs pass
on both netlists (vwc Verification, section 2).

The kit's extra DRC rules are left out of the runs (`[decks] extra_rules =
false`), as a release of over 10,000 cells leaves them out. In so-1 two of
them had not finished after 110 minutes.

Known limits of the testbench, and the mutants that it leaves with the
reason each changes no output, are listed in
[vwc Verification](doc/verification.rst), sections 3 and 4.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF
PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and KLayout. The synthesis, layout,
simulation and equivalence tools, their versions and which of them runs
each step are listed in [tools/](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command of `.ci/run`) |
| `make model` | Reference model, its budget and self-tests, vector check |
| `make bench` | Testbench runs through the sign-off command |
| `make coverage`, `make mutants` | Line and branch coverage, and mutants, through the sign-off command |
| `make synth` | Synthesis into `build/synth/vwc.v` |
| `make place`, `make finish` | Layout to placement, or to the final GDS |
| `make check-floorplan` | Floorplan and scan rule check on the placed design |
| `make early` | Early sign-off on the placed design |
| `make flow-check` | Sign-off's timing, constraint and routing checks on the layout |
| `make equiv`, `make equiv-final` | Equivalence of the synthesized and routed netlists with the RTL |
| `make own-checks` | Clock report, lane table, scan shift, reset check, utilization, IR feed points, SRAM wells, cell count |
| `make views` | Hand-off views in `build/views`: GDS, abstract LEF, netlist, SPEF per corner, SDC per mode, Liberty per mode and corner, lane tables, read back at the end |
| `make picture` | Picture of the routed layout |
| `make signoff` | The whole sign-off from a clean checkout, with the own checks |

`build/` holds every result and is never committed. Make rebuilds each
result from the committed files, and a stage is redone when the content of
its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vwc` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Directed vectors and tests of the project's own scripts |
| `constraints/` | Constraints of the functional and scan-shift modes |
| `flow/` | Floorplan, pins, power grid, clock trees, scan, hold repair and layout settings |
| `scripts/` | The project's own checks, the hand-off views and the CI driver |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `doc/` | Specification, interface, design review, verification and integration notes |
| `runs/` | Run table, run records, recorded sign-off figures and the layout picture |
| `tools/` | Tool-specific make rules, synthesis script and versions |
