# ------------------------------------------------------------------
# clock_tree.tcl   Upper clock trees of vwc before the tree builder
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

set ::vwc_upper_cell sg13g2_buf_16
set ::vwc_upper_buffers {}
set ::vwc_upper_nets    {}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

# Macros and their keep-outs, for moving a buffer off a macro
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - [um 14]}] [expr {[$box yMin] - [um 4]}] \
                          [expr {[$box xMax] + [um 14]}] [expr {[$box yMax] + [um 4]}]]
    }
  }
  return $boxes
}

proc inside_macro {x y} {
  foreach box $::vwc_macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

# A point over a macro moves to the channel below or above it,
# whichever is nearer, 40 um clear of the macro edge.
proc legal_point {x y} {
  set box [inside_macro $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set best {}
  foreach candidate [list [expr {$y1 - [um 40]}] [expr {$y2 + [um 40]}]] {
    if {[inside_macro $x $candidate] ne {}} {
      continue
    }
    set core [[ord::get_db_block] getCoreArea]
    if {$candidate < [$core yMin] || $candidate > [$core yMax]} {
      continue
    }
    if {$best eq {} || abs($candidate - $y) < abs($best - $y)} {
      set best $candidate
    }
  }
  if {$best eq {}} {
    utl::error FLW 851 "No room for a clock buffer near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])."
  }
  return [list $x $best]
}

# Buffer of the upper tree at a point, driven by a net. It is kept
# from later sizing and removal, and its output net gets the
# double-width rule.
proc upper_buffer {name x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::vwc_upper_cell]
  lassign [legal_point $x $y] x y

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input

  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output

  lappend ::vwc_upper_buffers $inst
  lappend ::vwc_upper_nets $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Nearest of a list of points {name x y} to a pin
proc nearest {points iterm} {
  lassign [pin_xy $iterm] x y
  set best {}
  set best_distance {}
  foreach point $points {
    lassign $point name px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set ::vwc_macro_boxes [macro_boxes]

# ------------------------------------------------------------------
# SRAM clock pins off the trees
# ------------------------------------------------------------------

# The tree builder would give the SRAM clock pins a macro tree of their
# own, clocked apart from the registers that launch into them. They are
# detached here and joined to a leaf of the register tree once it is
# built (hang_macro_clocks in post_cts.tcl).
set ::vwc_macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::vwc_macro_clocks [list [$inst getName] $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 852 "Detached [llength $::vwc_macro_clocks] SRAM clock pins."

set tree_nets {}

# ------------------------------------------------------------------
# core_clk: trunk from the south pin to the core centre
# ------------------------------------------------------------------

set core_clock [$block findNet core_clk]
set core_sinks [clock_loads $core_clock]

set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x   [$pin_box xCenter]
set centre_x [$core xCenter]
set centre_y [$core yCenter]

# Buffers every quarter of the way up, then across to the centre
set trunk $core_clock
set steps 4
for {set step 0} {$step < $steps} {incr step} {
  set y [expr {[$core yMin] + [um 6] + $step * ($centre_y - [$core yMin]) / $steps}]
  set trunk [upper_buffer core_clk_trunk_$step $pin_x $y $trunk]
}

# ------------------------------------------------------------------
# core_clk: H-tree of two levels, 16 taps
# ------------------------------------------------------------------

set quarter_x [expr {[$core dx] / 4}]
set quarter_y [expr {[$core dy] / 4}]
set root [upper_buffer core_clk_h0 $centre_x $centre_y $trunk]

set taps {}
foreach {sx sy} {-1 -1 1 -1 -1 1 1 1} {
  set x1 [expr {$centre_x + $sx * $quarter_x}]
  set y1 [expr {$centre_y + $sy * $quarter_y}]
  set branch [upper_buffer core_clk_h1_[llength $taps] $x1 $y1 $root]
  foreach {tx ty} {-1 -1 1 -1 -1 1 1 1} {
    set x2 [expr {$x1 + $tx * $quarter_x / 2}]
    set y2 [expr {$y1 + $ty * $quarter_y / 2}]
    set name core_clk_tap_[llength $taps]
    lappend taps [list $name $x2 $y2]
    set tap_net($name) [upper_buffer $name $x2 $y2 $branch]
    set tap_parent($name) $branch
  }
}

# Every register goes to the nearest tap, by the tap's place on the
# H-tree rather than where its buffer had to be put. A clock gate and
# its branch add about 0.6 ns, so the gates of a tap hang one level
# higher, on a buffer of their own beside the tap buffer.
set gate_count 0
foreach iterm $core_sinks {
  set tap [nearest $taps $iterm]
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set name [string map {tap gate_tap} $tap]
    if {![info exists tap_net($name)]} {
      lassign [lsearch -inline -index 0 $taps $tap] - x y
      set tap_net($name) [upper_buffer $name $x $y $tap_parent($tap)]
      lappend tree_nets [$tap_net($name) getName]
    }
    move_loads [list $iterm] $tap_net($name)
    incr gate_count
  } else {
    move_loads [list $iterm] $tap_net($tap)
  }
}
foreach tap $taps {
  lappend tree_nets [$tap_net([lindex $tap 0]) getName]
}
utl::info FLW 853 "core_clk: [llength $core_sinks] sinks on [llength $taps] taps, $gate_count clock gates."

# Nets behind the clock gates get their own leaves
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}

# ------------------------------------------------------------------
# vout_clk: spine along the east strip
# ------------------------------------------------------------------

# The spine runs just west of the output FIFOs, with a tap at the
# channel below each FIFO. Its root sits at the pin, beside output
# FIFO 3, and drives a south arm and a north arm.
set out_clock [$block findNet vout_clk]
set out_sinks [clock_loads $out_clock]

set spine_x [expr {[[[$block findInst u_out_fifo0.u_ram.u_macro] getBBox] xMin] - [um 20]}]
set pin_box [lindex [[lindex [[$block findBTerm vout_clk] getBPins] 0] getBoxes] 0]
set root [upper_buffer vout_clk_root $spine_x [$pin_box yCenter] $out_clock]
set south_arm [upper_buffer vout_clk_south $spine_x [$pin_box yCenter] $root]
set north_arm [upper_buffer vout_clk_north $spine_x [$pin_box yCenter] $root]

set spine_taps {}
foreach tile {0 1 2 3 4 5} {
  set fifo [$block findInst u_out_fifo${tile}.u_ram.u_macro]
  set y    [expr {[[$fifo getBBox] yMin] - [um 40]}]
  set arm  [expr {$tile < 3 ? $south_arm : $north_arm}]
  set name vout_clk_tap_$tile
  lappend spine_taps [list $name $spine_x $y]
  set tap_net($name) [upper_buffer $name $spine_x $y $arm]
}
foreach iterm $out_sinks {
  move_loads [list $iterm] $tap_net([nearest $spine_taps $iterm])
}
foreach tap $spine_taps {
  lappend tree_nets [$tap_net([lindex $tap 0]) getName]
}
utl::info FLW 855 "vout_clk: [llength $out_sinks] sinks on [llength $spine_taps] taps."

# ------------------------------------------------------------------
# vinN_clk: capture branch beside the pins
# ------------------------------------------------------------------

# The sixteen capture flops of a port hang on a short branch of their
# own at the pins, two buffers of eight, which the tree builder leaves
# as they are. The rest of the domain keeps the root net. The branch
# has one level, so that the capture flops are clocked no later than
# the domain's mean, which the shift-mode input budget counts from.
foreach port {0 1 2} {
  set in_clock [$block findNet vin${port}_clk]
  set capture {}
  foreach pin [get_fanout -from [get_ports vin${port}_data*] -endpoints_only] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $in_clock} {
        lappend capture [list $clock_pin {*}[pin_xy $clock_pin]]
      }
    }
  }
  if {[llength $capture] != 16} {
    utl::error FLW 856 "vin${port}_clk: [llength $capture] capture flops found, 16 expected."
  }

  set capture [lsort -integer -index 2 $capture]
  foreach half {0 1} {
    set group [lrange $capture [expr {$half * 8}] [expr {$half * 8 + 7}]]
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set branch [upper_buffer vin${port}_clk_capture_$half [expr {$x / 8}] [expr {$y / 8}] $in_clock]
    move_loads [lmap entry $group {lindex $entry 0}] $branch
  }
  lappend tree_nets vin${port}_clk
}

# ------------------------------------------------------------------
# pclk
# ------------------------------------------------------------------

lappend tree_nets pclk

# ------------------------------------------------------------------
# Rules of the upper tree and the tree builder's nets
# ------------------------------------------------------------------

create_ndr -name clock_double -width *2 -spacing *2
# Tap nets go to the tree builder and the capture branches end at
# registers, so neither takes the rule.
foreach net $::vwc_upper_nets {
  if {[lsearch -exact $tree_nets [$net getName]] < 0
      && ![string match *_capture_* [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
foreach inst $::vwc_upper_buffers {
  $inst setDoNotTouch 1
}
global_connect

set cts_args $::env(CTS_ARGS)
lappend cts_args -clk_nets $tree_nets
set ::env(CTS_ARGS) $cts_args
utl::info FLW 857 "Tree builder on [llength $tree_nets] nets."
