# ------------------------------------------------------------------
# views.tcl   Timing model and abstract of the routed block
# ------------------------------------------------------------------

read_db $::env(VIEW_ODB)

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Timing model, one corner per session
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The functional constraints put a driving cell on every input. A model
# would count that cell's delay into every arc from a clock pin, so the
# clock pins are left without it here.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set clock_drive "-pin X \[all_inputs\]"
if {[string first $clock_drive $constraints] < 0} {
  utl::error FLW 860 "The driving cell line of $::env(VIEW_SDC) was not found."
}
set model_sdc [file rootname $::env(VIEW_LIB)].sdc
set sink [open $model_sdc w]
puts -nonewline $sink [string map [list $clock_drive "-pin X \[all_inputs -no_clocks\]"] $constraints]
close $sink
# The port budgets are set against the built clock tree
set ::clock_tree_built 1
read_sdc $model_sdc

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name vwc_$::env(VIEW_CORNER) -cell_name vwc $::env(VIEW_LIB)
