# ------------------------------------------------------------------
# scan_stitch.tcl   Scan chains of vwc stitched by location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Chains of each clock domain: first scan_in index and count
set chain_plan {
  core_clk  0 12
  vin0_clk 12  1
  vin1_clk 13  1
  vin2_clk 14  1
  vout_clk 15  1
  pclk     16  1
}

# First stage of a synchronizer (vwc_sync, vwc_reset_sync and the
# vwc_sync inside vwc_pulse_sync), which must never end a chain
set first_stage_pattern {(^|\.)u_\w*sync\.stage1_q}

# Width of the upright bands of the serpentine
set band_width 30.0

# ------------------------------------------------------------------
# Clock domain of every scan flop
# ------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates
# to its port. Any other driver is an error.
proc clock_root {net} {
  global clock_root_of
  set start $net
  set inverted 0
  while {1} {
    if {[info exists clock_root_of($net)]} {
      lassign $clock_root_of($net) root parity
      set result [list $root [expr {$parity ^ $inverted}]]
      break
    }
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list [$bterm getName] $inverted]
        set driver PORT
      }
    }
    if {$driver eq "PORT"} {
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 841 "Clock net [$start getName] has no driver."
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        utl::error FLW 842 "Clock net [$start getName] passes $master [$inst getName]."
      }
      set clock_input [lindex $inputs 0]
    }
    if {[regexp {_inv_} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [$clock_input getNet]
  }
  set clock_root_of($start) $result
  return $result
}

array unset ::clock_root_of
set flops_of [dict create]
set falling 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  if {$inverted} {
    incr falling
  }
  set location [$inst getLocation]
  dict lappend flops_of $root [list $inst [lindex $location 0] [lindex $location 1]]
}

# A falling-edge flop would need its own place in a chain
if {$falling > 0} {
  utl::error FLW 843 "$falling scan flops are clocked on the falling edge."
}
set planned_roots {}
foreach {root first count} $chain_plan {
  lappend planned_roots $root
}
foreach root [dict keys $flops_of] {
  if {$root ni $planned_roots} {
    utl::error FLW 844 "[llength [dict get $flops_of $root]] scan flops are clocked from $root."
  }
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Each domain is cut into upright slabs of equal flop count, one chain
# a slab. A chain runs down and up an even number of bands of its slab,
# so that it starts and ends near the scan pins on the north edge.
proc order_slab {flops band_width} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set x_low  [lindex [lsort -integer -index 1 $flops] 0 1]
  set x_high [lindex [lsort -integer -index 1 -decreasing $flops] 0 1]
  set width  [expr {double($x_high - $x_low) / $dbu}]
  set bands  [expr {2 * max(1, int(round($width / (2.0 * $band_width))))}]
  set step   [expr {max(1.0, double($x_high - $x_low + 1) / $bands)}]

  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {min($bands - 1, int(($x - $x_low) / $step))}]
    set key  [expr {($band % 2 == 0) ? -$y : $y}]
    lappend keyed [list $band $key $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2 0]
  }
  return $order
}

proc is_first_stage {inst} {
  return [regexp $::vwc_first_stage_pattern [$inst getName]]
}
set ::vwc_first_stage_pattern $first_stage_pattern

set chains [dict create]
foreach {root first count} $chain_plan {
  if {![dict exists $flops_of $root]} {
    utl::error FLW 845 "No scan flop is clocked from $root."
  }
  set flops [lsort -integer -index 1 [dict get $flops_of $root]]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set low   [expr {($k * $total) / $count}]
    set high  [expr {(($k + 1) * $total) / $count - 1}]
    set order [order_slab [lrange $flops $low $high] $band_width]

    # Move the last flop that is not a first stage to the end
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 846 "Chain [expr {$first + $k}] holds only synchronizer first stages."
    }
    set tail  [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]

    dict set chains [expr {$first + $k}] [list $root $order]
  }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 847 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties scan_out low. Going back from the port through its
# buffers, the input nearest the tie cell takes the chain's last Q, and
# the tie cell goes once it drives nothing.
proc drive_scan_out {block name q_net location} {
  set net    [port_net $block $name]
  set loaded NULL
  set driver [output_driver $net]
  while {$driver ne "NULL" && [regexp {_buf_} [[[$driver getInst] getMaster] getName]]} {
    set loaded [[$driver getInst] findITerm A]
    set net    [$loaded getNet]
    set driver [output_driver $net]
  }
  if {$driver eq "NULL" || ![regexp {_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 848 "Port $name is not tied off before stitching."
  }

  if {$loaded ne "NULL"} {
    $loaded disconnect
    $loaded connect $q_net
  } else {
    # No buffer on the way, so one is added at the last flop. Its name
    # has no brackets, because a bracket inside an instance name is not
    # matched when the extracted parasitics are read back.
    $driver disconnect
    set buffer_name "[string map {\[ _ \] {}} $name]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $buffer_name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $net
  }

  set tie_net [$driver getNet]
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}

foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] root order

  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    set shift_in [$inst findITerm SCD]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set tail [lindex $order end]
  drive_scan_out $block "scan_out\[$index\]" $previous [$tail getLocation]

  utl::info FLW 849 [format "chain %2d  %-8s  %5d flops  %s ... %s" $index $root \
    [llength $order] [[lindex $order 0] getName] [$tail getName]]
}

global_connect
