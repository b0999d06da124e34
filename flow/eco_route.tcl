# ------------------------------------------------------------------
# eco_route.tcl   Clock trim, slew, load and hold repair when routed
# ------------------------------------------------------------------

# Slew, load and hold are repaired before routing with margins, yet some
# SRAM data pins missed hold by 0.02 ns at the fast corner once routed
# (run so-2), and an SRAM data pin and two inverters went over their slew
# and load limits at the slow corner (run so-10). The routed wires are
# therefore extracted, and what still misses is mended with buffers, sizes
# and delay cells, placed and routed incrementally around the locked
# design. Sign-off takes the slow corner's wire capacitance at 1.12 and
# the fast corner's at 0.88 of the nominal rules used here. A margin of
# 20% on slew and load and of 0.1 ns on hold covers that.
#
# Before that, the core_clk taps are balanced on the extracted wires
# (clock_trim.tcl), since the routed taps ended up to 0.5 ns apart
# (run so-11). Hold is repaired after the trim, on the final tree.

set block  [ord::get_db_block]
set margin 0.1

source [file join [file dirname [info script]] clock_trim.tcl]

# ------------------------------------------------------------------
# Incremental placement and routing
# ------------------------------------------------------------------

# Only the given cells move while they are legalized
proc eco_legalize {cells} {
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of nets that gained, lost or moved a pin are routed again
proc eco_reroute {nets} {
  set rerouted 0
  set seen [dict create]
  foreach net $nets {
    if {$net eq "NULL" || [dict exists $seen [$net getName]]
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set seen [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::info FLW 871 "Wires of $rerouted nets are routed again."
  global_route -end_incremental
  detailed_route {*}$::all_args
}

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing
}

# ------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
eco_extract

# ------------------------------------------------------------------
# core_clk tap balance
# ------------------------------------------------------------------

# Each pass measures, changes the delay chains, and places, routes and
# extracts them; the buffer delay is taken as 0.10 ns and the next pass
# corrects what that misjudged.
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -start_incremental
  set trimmed [trim_apply 0.10 $pass]
  if {$trimmed eq {}} {
    global_route -end_incremental
    break
  }
  lassign $trimmed added nets
  eco_legalize $added
  eco_reroute $nets
  eco_extract
}
trim_report [trim_measure] "final"

report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------
# Buffers, sizes and delay cells
# ------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $margin

# A delay cell placed beside its driver can leave a long wire to an SRAM
# data pin and push the pin's slew over the macro's limit, so the slew
# and load are repaired once more with the delay cells in place.
repair_design -slew_margin 20 -cap_margin 20

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set masters $name ""
  }
}
utl::info FLW 870 "Repair on the routed design added or resized [llength $changed] cells."

# ------------------------------------------------------------------
# Placement and routing of the changed cells
# ------------------------------------------------------------------

if {[llength $changed] > 0} {
  eco_legalize $changed
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
  eco_reroute $nets
} else {
  global_route -end_incremental
}
