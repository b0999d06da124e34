# ------------------------------------------------------------------
# views.tcl   Abstract, netlist, constraints and timing models
# ------------------------------------------------------------------

read_db $::env(VIEW_ODB)

# Abstract and netlist
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # Fill cells are left out of the netlist. The antenna diodes stay in,
  # because the parasitics connect their pins.
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(VIEW_NETLIST)
  exit
}

# Libraries and parasitics
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
  foreach lib $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# The port budgets are set against the built clock tree
set ::clock_tree_built 1

# Constraints as the timer holds them
if {[info exists ::env(VIEW_SDC_OUT)]} {
  read_sdc $::env(VIEW_SDC)
  write_sdc $::env(VIEW_SDC_OUT)

  # Clocks and unconstrained objects, for the read-back to compare
  set report [open $::env(VIEW_SETUP) w]
  foreach clock [all_clocks] {
    set period [format %.4f [get_property $clock period]]
    set pins [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts $report "clock [get_name $clock] period $period sources $pins"
  }
  close $report
  check_setup -verbose >> $::env(VIEW_SETUP)
  exit
}

# Timing model, one corner per session

# The constraints put a driving cell on every input. A model would count
# that cell's delay into every arc from a clock pin, so the clock pins are
# left without it here.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set clock_drive "-pin X \[all_inputs\]"
if {[string first $clock_drive $constraints] < 0} {
  utl::error FLW 860 "The driving cell line of $::env(VIEW_SDC) was not found."
}
set model_sdc $::env(VIEW_WORK)/[file rootname [file tail $::env(VIEW_LIB)]].sdc
set sink [open $model_sdc w]
puts -nonewline $sink [string map [list $clock_drive "-pin X \[all_inputs -no_clocks\]"] $constraints]
close $sink
read_sdc $model_sdc

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name vwc $::env(VIEW_LIB)
