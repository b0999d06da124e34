# ------------------------------------------------------------------
# floorplan.tcl   Macro strips, halos and channel regions of vwc
# ------------------------------------------------------------------

set block [ord::get_db_block]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Strips, south to north
# ------------------------------------------------------------------

set west_strip {u_in_fifo0 u_in_fifo1 u_in_fifo2 u_queue_lo u_queue_hi u_win_list}
set east_strip {u_out_fifo0 u_out_fifo1 u_out_fifo2 u_out_fifo3 u_out_fifo4 u_out_fifo5}

# Every macro has its pins on the south edge and logic below it
set ::vwc_channel_height [um 80.0]

# The line-request queue and the window list meet the six resolvers and
# fetch engines over wide buses, which all enter their channels from the
# centre. At 80 um those channels and their mouths overflowed in global
# routing, so they are twice as tall. The west strip still ends well
# below the core's top edge.
set ::vwc_wide_channels [dict create u_queue_lo [um 160.0] u_queue_hi [um 160.0] \
                                     u_win_list [um 160.0]]

# Keep-out around each macro: south and north edges, side facing the
# centre. Rows are cut by the centre margin and the row margin below.
set ::vwc_halo [list [um 2.0] [um 2.0] [um 12.0]]
set ::vwc_row_margin [um 2.5]

# ------------------------------------------------------------------
# Find the macros by name
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

proc find_macro {macros fragment} {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\])${fragment}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 801 "Macro $fragment matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------
# Stack a strip against a core edge
# ------------------------------------------------------------------

# Each macro bottom sits on a row boundary at least one channel above
# the macro below, so channels hold whole rows.
proc place_strip {block macros fragments side} {
  set core           [$block getCoreArea]
  set row_height     [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $::vwc_halo halo_south halo_north halo_centre

  set cursor [$core yMin]
  set placed {}
  foreach fragment $fragments {
    set inst   [find_macro $macros $fragment]
    set master [$inst getMaster]
    if {[dict exists $::vwc_wide_channels $fragment]} {
      set channel_height [dict get $::vwc_wide_channels $fragment]
    } else {
      set channel_height $::vwc_channel_height
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    set rows [expr {int(ceil(double($cursor + $channel_height - [$core yMin]) / $row_height))}]
    set y    [expr {[$core yMin] + $rows * $row_height}]
    if {$side eq "west"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - $width}]
    }
    if {$y + $height > [$core yMax]} {
      utl::error FLW 802 "Macro $fragment does not fit in the $side strip."
    }

    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # The outer side of the halo lies beyond the core edge, where it
    # costs nothing, and a symmetric halo is what cut_rows reads. Rows
    # stop 2.5 um above and below a macro: the window-list SRAM has n-well
    # up to its top edge, and the cells' n-well reaches 0.39 um past their
    # row, which left 1.79 um of the 1.8 um that wells of different nets
    # need at the 2.0 um of the placement halo.
    odb::dbBox_create $inst $halo_centre $::vwc_row_margin $halo_centre $::vwc_row_margin

    set cursor [expr {$y + $height}]
    lappend placed $inst
    utl::info FLW 803 [format "%-12s %-34s at (%8.2f, %8.2f) R0" $fragment \
      [$master getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  return $placed
}

set placed [concat [place_strip $block $macros $west_strip west] \
                   [place_strip $block $macros $east_strip east]]

if {[llength $placed] != [llength $macros]} {
  utl::error FLW 804 "[llength $macros] macros found, [llength $placed] placed by the strips."
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

# Rows end at the halos, so that no cell and no rail enters them
lassign $::vwc_halo halo_south halo_north halo_centre
cut_rows -halo_width_x [expr {double($halo_centre) / [$block getDbUnitsPerMicron]}] \
  -halo_width_y [expr {double($halo_south) / [$block getDbUnitsPerMicron]}]

# ------------------------------------------------------------------
# Channel regions
# ------------------------------------------------------------------

# Each FIFO's control logic, and the capture unit that fills an input
# FIFO, stay in the channel below the FIFO, at its pins. Left free, the
# placer spreads them over the next channel up, across the macro from
# the pins. The lowest rows of every channel are kept out of the region
# for the port buffers, tie cells and repair buffers, which join no
# region and would otherwise be legalized into another channel.
set channel_units {
  u_in_fifo0  {u_in_fifo0 u_capture0}
  u_in_fifo1  {u_in_fifo1 u_capture1}
  u_in_fifo2  {u_in_fifo2 u_capture2}
  u_out_fifo0 {u_out_fifo0}
  u_out_fifo1 {u_out_fifo1}
  u_out_fifo2 {u_out_fifo2}
  u_out_fifo3 {u_out_fifo3}
  u_out_fifo4 {u_out_fifo4}
  u_out_fifo5 {u_out_fifo5}
}
set free_rows 6

set core [$block getCoreArea]
lassign $::vwc_halo halo_south halo_north halo_centre
foreach {fragment units} $channel_units {
  set box    [[find_macro $macros $fragment] getBBox]
  set top    [expr {[$box yMin] - $halo_south}]
  set bottom [$core yMin]
  foreach inst $macros {
    set other [$inst getBBox]
    if {[$other yMax] <= [$box yMin] && [$other xMin] == [$box xMin]} {
      set bottom [expr {max($bottom, [$other yMax] + $halo_north)}]
    }
  }
  set bottom [expr {$bottom + $free_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  if {[$box xMin] == [$core xMin]} {
    set left  [$core xMin]
    set right [expr {[$box xMax] + $halo_centre}]
  } else {
    set left  [expr {[$box xMin] - $halo_centre}]
    set right [$core xMax]
  }

  set region [odb::dbRegion_create $block "${fragment}_channel"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top

  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach unit $units {
      if {[string first "$unit." [$inst getName]] == 0} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 805 [format "Region %-20s %5d cells" "${fragment}_channel" $members]
}
