# ------------------------------------------------------------------
# pdn.tcl   Power grid of vwc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery and array both run from VDD
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# TopMetal1 straps carry the block pins. TopMetal2 is left to the chip,
# whose straps cross these and feed the block from above.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5    -width 1.60 -pitch 75.60 -offset 13.23 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 \
  -extend_to_core_ring

# Rails meet TopMetal1 through via stacks at every crossing, and the
# Metal5 straps join TopMetal1 where they cross it. Each Metal5 strap
# is centred between two rails (offset 3.5 rows from the core edge),
# because a strap over a rail, or within a pad of it, blocks that
# rail's stacks and leaves the rail unconnected (PDN-0179).
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------

# Every SRAM has upright Metal4 supply pins, VDD! in its lower 47 um
# and VDDARRAY! above it. A 24 um pitch puts VDD straps across both.
# The grid's halo stays inside the rows' 2 um keep-out, or the first
# rail above an SRAM gets no via.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_.*} -halo {1.0} -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.60 -pitch 24.00 -offset 6.00 \
  -starts_with POWER

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
