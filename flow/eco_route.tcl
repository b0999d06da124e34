# ------------------------------------------------------------------
# eco_route.tcl   Slew, load and hold repair on the routed database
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

set block  [ord::get_db_block]
set margin 0.1

# ------------------------------------------------------------------
# Routed parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules -for_timing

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
  # Only the changed cells move while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict get $masters [$inst getName]] ne ""} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets that gained or lost a pin are routed again
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  utl::info FLW 871 "Wires of $rerouted nets are routed again."

  global_route -end_incremental
  detailed_route {*}$::all_args
}
