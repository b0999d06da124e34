# ------------------------------------------------------------------
# blockages.tcl   Blockages and regions of vwc after macro placement
# ------------------------------------------------------------------

set block [ord::get_db_block]

# The macro placer soft-blocks the channels between stacked macros as
# notches. Those channels are meant for the macros' pin logic, so its
# blockages are taken out again.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 821 "Removed $removed soft blockages of the macro placer."

# Pass-through stages
# The first stage sits beside the south pins and the second beside the
# north pins, so that the long wire between them is the stage-to-stage
# path with its whole period, not a pin path with a 4.25 ns budget.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pins_west [expr {round(1980 * $dbu)}]
set pins_east [expr {round(2300 * $dbu)}]
set depth     [expr {round(120 * $dbu)}]

foreach {stage y_low y_high} [list \
    stage1 [$core yMin] [expr {[$core yMin] + $depth}] \
    stage2 [expr {[$core yMax] - $depth}] [$core yMax]] {
  set region [odb::dbRegion_create $block "passthru_$stage"]
  odb::dbBox_create $region $pins_west $y_low $pins_east $y_high
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_passthru.${stage}_q*" [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  utl::info FLW 822 "Region passthru_$stage holds $members registers."
}
