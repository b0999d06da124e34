# ------------------------------------------------------------------
# vwc.toml   Sign-off configuration of the vwc block
# ------------------------------------------------------------------

include = "signoff/vwc.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------
# Views of the implementation
# ------------------------------------------------------------------

[files]
synth = "build/synth/vwc.v"
def   = "build/flow/results/ihp-sg13g2/vwc/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/vwc/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan inserted by the layout flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
