# vwc: video wall compositor block

vwc is the video wall compositor of a control-room wall controller, hardened
flat as one level on IHP SG13G2. It captures three source-synchronous
16-bit YCbCr 4:2:2 video inputs (74.25 MHz, 720p60 or 1080p30), stores each
source triple-buffered in external DRAM through a 128-bit valid/ready memory
port, and composes up to 128 windows of those sources onto a 3x2 wall of
1280x720p60 tiles, one 16-bit output per tile. core_clk runs at 133.33 MHz.
The block holds twelve SRAM macros and, at `WINDOW_SLOTS = 20`, about
97,000 cells.

![Placed layout](runs/vwc_placed.png)

## Status

The block is **not signed off**. The full RTL, the specification, the
reference model, the constraints of both modes and the flow through
placement exist; the clock trees, routing, GDS and the whole sign-off run
are not done yet. The figures below come from commit `16b819d`, runs
`syn-20` (synthesis) and `place-2` (placement) in [runs/runs.rst](runs/runs.rst).

The targets of the specification against the measured results are listed
below.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cells (planned size) | about 110,000 | 97,209 at WINDOW_SLOTS = 20 | syn-20 | open: 12% under with the parameter at its limit |
| Placed setup slack, core_clk, slow corner | within 5% of the period (-0.375 ns) | -0.17 ns (TNS -0.33 ns) | place-2 | met at placement |
| Utilization | 62% | 66% (resizer report) | place-2 | open: outline recomputed at RTL freeze |
| Equivalence, synthesized netlist against RTL | equal | equivalent | syn-20 | closed for synthesis |
| Setup and hold, both modes, slow and fast corners | no negative slack | not measured | none | open |
| core_clk insertion / skew | 3.0 ns / 0.6 ns | not measured | none | open |
| vout_clk insertion / skew | 2.7 ns / 0.6 ns | not measured | none | open |
| Input clock pin to capture flops / lane spread | 1.2 ns / 0.5 ns | not measured | none | open |
| Static IR drop per rail | 3% | not measured | none | open |
| Memory port occupancy, sustained workload | at most 55% | not measured | none | open |
| Resolver rate | at least 8 pixels per cycle | not measured | none | open |
| Tile underruns, sustained workload | 0 | not measured | none | open |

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
| `make place` | Floorplan, power grid, scan and placement |
| `make early` | Early sign-off on the placed design |
| `make check-floorplan` | Floorplan and scan rule check on the placed design |
| `make equiv` | Equivalence of the synthesized netlist with the RTL |

`build/` holds every result and is never committed. Make rebuilds each
result from the committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `vwc` |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Directed vectors and tests of the project's own scripts |
| `constraints/` | Constraints of the functional and scan-shift modes |
| `flow/` | Floorplan, pins, power grid, scan and layout settings |
| `scripts/` | The project's own checks and CI driver |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |
| `tools/` | Tool-specific make rules, synthesis script and versions |
