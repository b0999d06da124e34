# ------------------------------------------------------------------
# post_cts.tcl   Timing repair of vwc once the clock tree is built
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the constraints can find only once the tree exists. They are
# read again here, before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(VWC_FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
