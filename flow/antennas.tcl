# ------------------------------------------------------------------
# antennas.tcl   Antenna repair of vwc after global routing
# ------------------------------------------------------------------

# Diodes are placed against a ratio 30 % below the rule, because
# detailed routing lengthens some wires beyond their global routes.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
