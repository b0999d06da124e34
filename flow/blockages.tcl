# ------------------------------------------------------------------
# blockages.tcl   Placement blockages of vwc after macro placement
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
