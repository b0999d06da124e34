# ------------------------------------------------------------------
# eco_hold.tcl   Hold repair of vwc on the routed database
# ------------------------------------------------------------------

# Hold is repaired before routing with a margin, yet some SRAM data pins
# missed by 0.02 ns at the fast corner once routed (run so-2). The routed
# wires are therefore extracted, and what still misses gets delay cells,
# placed and routed incrementally around the locked design. Sign-off
# takes the fast corner's wire capacitance at 0.88 of the nominal rules
# used here, which the margin of 0.1 ns covers on these short paths.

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
# Delay cells
# ------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set masters $name ""
  }
}
utl::info FLW 870 "Hold repair on the routed design added or resized [llength $changed] cells."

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
