# ------------------------------------------------------------------
# vwc.limits.toml   Specification limits of the vwc block
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 220000                  # ceiling: twice the planned 110,000

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5              # every crossing touches core_clk

# ------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["vin0_clk", "vin1_clk", "vin2_clk", "vout_clk"]
modes          = ["func"]
period_ns      = 13.468
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

# ------------------------------------------------------------------
# Clocks, scan shift at 25 MHz on every clock pin
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["vin0_clk", "vin1_clk", "vin2_clk", "vout_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.60]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

# Source-synchronous video inputs, against the forwarded clock's pin edge
[[timing.port]]
name     = ["vin*_data*"]
modes    = ["func"]
input_ns = [1.5, 6.7]
against  = "pin"

# Tile outputs, against the vout_clk pin edge
[[timing.port]]
name      = ["vout*_data*"]
modes     = ["func"]
output_ns = [0.0, 6.0]
against   = "pin"

# Memory port
[[timing.port]]
name      = ["mem_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Pass-through bus
[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# APB
[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports seen in functional mode, against their chain's clock
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------

# Tester side takes 40% of the 40 ns shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ------------------------------------------------------------------
# Drivers and loads, every port and mode
# ------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------
# Throughput goals from the sustained workload
# ------------------------------------------------------------------

[[goal]]
figure = "bench_mem_occupancy_pct"
max    = 55

[[goal]]
figure = "bench_resolver_pixels_per_cycle"
min    = 8

[[goal]]
figure = "bench_tile_underruns"
max    = 0
