# ------------------------------------------------------------------
# clock_trim.tcl   core_clk tap balance on the routed design
# ------------------------------------------------------------------

# The tree builder balances each tap of the core_clk H-tree on its own,
# and the tap balance after it (post_cts.tcl) works from placement
# estimates. Once routed, the taps still ended up to 0.5 ns apart while
# each tap's own sinks spread by 0.3 ns at most (run so-11). Here every
# tap is measured on the extracted wires, and each tap's delay chain is
# lengthened or shortened by whole buffers so that all taps fit into the
# narrowest window. The procedures take the extracted design as it is;
# eco_route.tcl places and routes what they change.

set ::trim_cell  sg13g2_buf_8
set ::trim_most  6
set ::trim_goal  0.40
set ::trim_width 0.30

# Taps of the H-tree: the register taps and the clock gates' taps
proc trim_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^core_clk_(gate_)?tap_[0-9]+$} [$inst getName]]} {
      lappend taps $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
}

proc trim_is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} $master]
}

# Flop and macro clock pins below a tap, through buffers, inverters and
# clock gates
proc trim_sinks {tap} {
  set sinks {}
  set queue [list [[$tap findITerm X] getNet]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[trim_is_buffer $master]} {
        foreach output {X Y} {
          set pin [$inst findITerm $output]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } elseif {$master eq "sg13g2_slgcp_1"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Delay buffers right after a tap, in order
proc trim_chain {tap} {
  set chain {}
  set net [[$tap findITerm X] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![string match "[$tap getName]_delay*" [$next getName]]} {
      break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

# Earliest and latest sink of each tap, at the slow corner with late
# derates, and its delay chain
proc trim_measure {} {
  set result {}
  foreach tap [trim_taps] {
    set early {}
    set late  {}
    foreach iterm [trim_sinks $tap] {
      set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        utl::error FLW 880 "No clock arrival at [$iterm getName]."
      }
      if {$early eq {} || $arrival < $early} {
        set early $arrival
      }
      if {$late eq {} || $arrival > $late} {
        set late $arrival
      }
    }
    if {$early eq {}} {
      continue
    }
    dict set result [$tap getName] [list $early $late [llength [trim_chain $tap]]]
  }
  return $result
}

proc trim_window {measure} {
  set early {}
  set late  {}
  dict for {tap entry} $measure {
    lassign $entry first last
    if {$early eq {} || $first < $early} {
      set early $first
    }
    if {$late eq {} || $last > $late} {
      set late $last
    }
  }
  return [list $early $late]
}

# Buffers to add (positive) or take out (negative) per tap, for a
# window of the given width. Each window top is tried that some tap can
# reach, and every tap takes the count nearest zero that keeps it inside;
# the top that needs the fewest changes wins. The window widens by 0.02 ns
# until one fits.
proc trim_plan {measure step width} {
  set tops {}
  dict for {tap entry} $measure {
    lassign $entry early late chain
    for {set count [expr {-$chain}]} {$count <= $::trim_most} {incr count} {
      lappend tops [expr {$late + $count * $step}]
    }
  }
  set tops [lsort -real -unique $tops]
  while {1} {
    set best {}
    foreach top $tops {
      set plan    {}
      set changes 0
      set fits    1
      dict for {tap entry} $measure {
        lassign $entry early late chain
        set most  [expr {min($::trim_most, int(floor(($top - $late) / $step + 1e-6)))}]
        set least [expr {max(-$chain, int(ceil(($top - $width - $early) / $step - 1e-6)))}]
        if {$least > $most} {
          set fits 0
          break
        }
        set count [expr {$least > 0 ? $least : ($most < 0 ? $most : 0)}]
        dict set plan $tap $count
        incr changes [expr {abs($count)}]
      }
      if {$fits && ($best eq {} || $changes < [lindex $best 1])} {
        set best [list $width $changes $plan]
      }
    }
    if {$best ne {}} {
      return $best
    }
    set width [expr {$width + 0.02}]
  }
}

# A buffer after the tap, beside it, kept from later sizing and removal
proc trim_add {tap name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trim_cell]
  set output [$tap findITerm X]
  set net    [$output getNet]

  set buffer [odb::dbInst_create $block $master $name]
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set between [odb::dbNet_create $block "${name}_in"]
  $between setSigType CLOCK
  $tap setDoNotTouch 0
  $output disconnect
  $output connect $between
  $tap setDoNotTouch 1
  [$buffer findITerm A] connect $between
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  return [list $buffer [list $between $net]]
}

# The first delay buffer after the tap goes, and the tap drives the next
proc trim_remove {tap} {
  set buffer [lindex [trim_chain $tap] 0]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  $buffer setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

proc trim_report {measure label} {
  dict for {tap entry} $measure {
    lassign $entry early late chain
    utl::info FLW 881 [format "%-22s %s %.3f to %.3f ns, %d delay buffers" $tap $label $early $late $chain]
  }
  lassign [trim_window $measure] early late
  utl::info FLW 882 [format "core_clk taps %s: %.3f to %.3f ns, %.3f ns apart" $label $early $late \
    [expr {$late - $early}]]
}

# Changes the netlist by the plan. Returns the new buffers and the nets
# whose wires no longer fit.
proc trim_apply {step pass} {
  set measure [trim_measure]
  trim_report $measure "before pass $pass"
  lassign [trim_window $measure] early late
  if {$late - $early <= $::trim_goal} {
    return {}
  }
  lassign [trim_plan $measure $step $::trim_width] width changes plan
  utl::info FLW 883 [format "Pass %d: %d buffer changes for a window of %.3f ns" $pass $changes $width]
  if {$changes == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set added {}
  set nets  {}
  dict for {tap count} $plan {
    set inst [$block findInst $tap]
    for {set index 0} {$index < $count} {incr index} {
      lassign [trim_add $inst "${tap}_delay_trim${pass}_$index"] buffer touched
      lappend added $buffer
      lappend nets {*}$touched
    }
    for {set index 0} {$index < -$count} {incr index} {
      lappend nets [trim_remove $inst]
    }
  }
  return [list $added $nets]
}
