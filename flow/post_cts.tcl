# ------------------------------------------------------------------
# post_cts.tcl   Timing repair of vwc once the clock tree is built
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------

# Each SRAM clock pin that clock_tree.tcl took off joins the nearest
# leaf net of its own clock that drives fewer than eight pins, so that
# the SRAM is clocked with the registers around it.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue  [list $root]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?dfr} $master]} {
        incr registers
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output {X Y} {
          set pin [$inst findITerm $output]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::vwc_macro_clocks {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y

    set best {}
    set best_distance {}
    foreach net [clock_leaf_nets [$block findNet $root_name]] {
      set loads 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        continue
      }
      set driver [[[$net getFirstOutput] getInst] getBBox]
      set distance [expr {abs([$driver xCenter] - $x) + abs([$driver yCenter] - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      utl::error FLW 861 "No leaf of $root_name has room for $inst_name/$pin_name."
    }
    $iterm connect $best
    utl::info FLW 862 [format "%-36s %-5s on %-28s %6.1f um away" $inst_name $pin_name \
      [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

hang_macro_clocks

# ------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------

# The tree builder balances each tap net on its own, so a tap with few
# registers ends early, and the clock gates' branches end late. A tap
# whose registers are clocked more than 0.1 ns before the latest group
# gets a buffer after its tap buffer, up to three.
proc group_arrival {pin_name} {
  set total 0.0
  set count 0
  foreach pin [get_fanout -from [get_pins $pin_name] -endpoints_only] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : {}}]
}

proc balance_taps {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set latest 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set arrival [group_arrival [$inst getName]/GCLK]
      if {$arrival ne {}} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  for {set tap 0} {$tap < 16} {incr tap} {
    set arrival [group_arrival core_clk_tap_$tap/X]
    if {$arrival ne {}} {
      set tap_arrival($tap) $arrival
      set latest [expr {max($latest, $arrival)}]
    }
  }

  foreach tap [array names tap_arrival] {
    set before $tap_arrival($tap)
    set arrival $before
    for {set added 0} {$added < 3 && $arrival < $latest - 0.1} {incr added} {
      set driver [$block findInst core_clk_tap_$tap]
      set net    [[$driver findITerm X] getNet]
      $driver setDoNotTouch 0
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -buffer_name core_clk_tap_${tap}_delay -net_name core_clk_tap_${tap}_delay]
      $driver setDoNotTouch 1
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
      estimate_parasitics -placement
      set arrival [group_arrival core_clk_tap_$tap/X]
    }
    utl::info FLW 863 [format "core_clk_tap_%-2d %.3f ns to %.3f ns with %d buffers (latest %.3f ns)" \
      $tap $before $arrival $added $latest]
  }
}

balance_taps

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Stitching joins each scan input straight to the first flop of its
# chain, and the placement's port buffering leaves some of them so.
# Every input port that still meets logic gets a buffer at the pin,
# kept from later repair.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]
          && ![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
      -buffer_name port_buffer_$added -net_name port_buffer_$added]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr added
  }
  utl::info FLW 864 "Buffered $added input ports."
}

buffer_bare_inputs

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the constraints can find only once the tree exists. They are
# read again here, before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(VWC_FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement
