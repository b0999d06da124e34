# vwc: video wall compositor block

vwc is the video wall compositor of a control-room wall controller, hardened
flat as one level on IHP SG13G2. It captures three source-synchronous
16-bit YCbCr 4:2:2 video inputs (74.25 MHz, 720p60 or 1080p30), stores each
source triple-buffered in external DRAM through a 128-bit valid/ready memory
port, and composes up to 128 windows of those sources onto a 3x2 wall of
1280x720p60 tiles, one 16-bit output per tile. core_clk runs at 133.33 MHz.
The block holds twelve SRAM macros and, at `WINDOW_SLOTS = 20`, about
97,300 synthesized cells on a 3109.92 x 2090.34 um die.

![Routed layout](runs/vwc_routed.png)

## Status

The block is **not signed off**. It is routed to a GDS with no router
violation, and the first sign-off run of the layout (run `so-1`, on the
layout `route-3` of commit `f871767` with the RTL of `77cb8f2`) passed
timing in both modes at every corner, equivalence, LVS, routing, antennas
and the grid. The open items stand in `signoff/pending`.
What is closed and what is open:

- Closed: full RTL at RTL freeze (`77cb8f2`), outline at 62%, routed GDS,
  setup and hold in `func` and `shift`, clock insertion and skew, the input
  capture timing and lane table, scan shift through all 17 chains, the
  four-state reset check, equivalence of the synthesized and routed
  netlists with the RTL, and ten of the twelve bench runs.
- Open: the bench runs `test=windows` and `test=rst_sweep` (failing, causes
  not found), mutants and coverage (wait for a passing bench), power and IR
  drop (need the workload run on the final netlist to pass), DRC (the kit's
  window-list SRAM layout shows NW.b1 markers), parasitics of the scan-out
  nets, and the cell count, which stays under the plan with
  `WINDOW_SLOTS` at its limit.

The targets of the specification against the measured results are listed
below. Slack is that of the sign-off run; clock figures come from the
project's own clock report on the extracted layout at the slow corner.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cells (planned size) | about 110,000 | 97,301 at WINDOW_SLOTS = 20 | syn at `ab7a71b` | open: 12% under with the parameter at its limit |
| Utilization | 62% | 62.0% placed, 64.1% routed | place-2, route-3 | met |
| Setup slack, both modes, all corners | not negative | +1.42 ns worst | so-1 | met |
| Hold slack, both modes, all corners | not negative | +0.034 ns worst (shift, fast) | so-1 | met |
| core_clk insertion / skew (all sinks and SRAM clock pins) | 3.0 / 0.6 ns | 2.604 / 0.480 ns | route-3 | met |
| vout_clk insertion / skew | 2.7 / 0.6 ns | 1.356 / 0.410 ns | route-3 | met |
| Input clock pin to capture flops | 1.2 ns | 0.642 ns worst | route-3 | met |
| Clock-minus-data spread over 16 lanes | 0.5 ns | 0.053 ns worst | route-3 | met |
| Router DRC violations | 0 | 0 | route-3 | met |
| DRC, kit deck | no marker | 518 NW.b1 markers, all inside the window-list SRAM | so-1 | open |
| LVS | clean | clean | so-1 | met |
| Static IR drop per rail | 3% | not measured | so-1 | open: workload did not run on the netlist |
| Memory port occupancy, sustained workload | at most 55% | 41.55% | bench at `581965d` | met |
| Resolver rate | at least 8 pixels per cycle | 8 | bench at `581965d` | met |
| Tile underruns, sustained workload | 0 | 0 | bench at `581965d` | met |

The SRAM timing rests on the kit's Liberty views, so figures on SRAM paths
are estimates. The block is one level, so its flat timing is its own
timing. [runs/runs.rst](runs/runs.rst) holds every run and its record.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF
PASS is signed off), the IHP SG13G2 kit in `$PDK_ROOT`, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools, their versions and which of them runs each step are
listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command of `.ci/run`) |
| `make model` | Reference model, its budget and self-tests, vector check |
| `make bench` | Testbench runs through the sign-off command |
| `make synth` | Synthesis into `build/synth/vwc.v` |
| `make place`, `make finish` | Layout to placement, or to the final GDS |
| `make check-floorplan` | Floorplan and scan rule check on the placed design |
| `make early` | Early sign-off on the placed design |
| `make flow-check` | Sign-off's timing, constraint and routing checks on the layout |
| `make equiv`, `make equiv-final` | Equivalence of the synthesized and routed netlists with the RTL |
| `make own-checks` | Clock report, lane table, scan shift, reset check, utilization |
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
| `flow/` | Floorplan, pins, power grid, clock trees, scan and layout settings |
| `scripts/` | The project's own checks and the CI driver |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Tool-specific make rules, synthesis script and versions |
