# ------------------------------------------------------------------
# place_def.tcl   DEF of the placed vwc for the checks
# ------------------------------------------------------------------

# The checks read a DEF, since the database format is the router's own
write_def $::env(RESULTS_DIR)/3_place.def
