# ------------------------------------------------------------------
# scan_swap.tcl   Replace every flop with its mux-D scan twin
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Plain flop and its scan twin with the same outputs
set scan_twin {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 811 "Port scan_en has no net."
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The scan twins have more pins than the plain flops, so each flop is
# rebuilt under its own name rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  if {$twin eq "NULL"} {
    utl::error FLW 812 "Scan flop [dict get $scan_twin $master_name] is not in the library."
  }

  set name        [$inst getName]
  set region      [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $flop
  }

  # Shift data stays on the flop's own output until the chains are
  # stitched after global placement.
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect $output
  }
  [$flop findITerm SCD] connect $output
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

set plain 0
set latches 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master_name]} {
    incr plain
  }
  if {[regexp {^sg13g2_dl[hl]} $master_name]} {
    incr latches
  }
}
if {$plain > 0} {
  utl::error FLW 813 "$plain flops have no scan twin."
}
if {$latches > 0} {
  utl::warn FLW 814 "$latches latches stay outside the scan chains."
}
utl::info FLW 815 "Replaced $swapped flops by scan flops."
