# ------------------------------------------------------------------
# picture.tcl   Layout picture of a vwc DEF
# ------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, without the supply grid
gui::set_display_controls "*"                visible false
gui::set_display_controls "Instances/*"      visible true
gui::set_display_controls "Shape Types/Pins" visible true

# Units by colour
set unit_colours {
  u_resolver     0
  u_fetch        1
  u_return_align 2
  u_capture      2
  u_in_fifo      2
  u_mem_port     3
  u_passthru     3
  u_frame_store  4
  u_apb_regs     5
  u_window_scan  6
  u_line_queue   6
  u_output       7
  u_out_fifo     7
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {unit colour} $unit_colours {
    if {[string first $unit $name] == 0} {
      gui::highlight_inst $name $colour
      break
    }
  }
}

# Offscreen, the image is written only for an explicit area
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
