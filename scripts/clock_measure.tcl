# ------------------------------------------------------------------
# clock_measure.tcl   Clock arrivals at every sink, one mode and corner
# ------------------------------------------------------------------

set output [open $::env(CLOCK_OUT) w]
puts $output "mode\t$::env(CLOCK_MODE)"
puts $output "corner\t$::env(CLOCK_CORNER)"

# ------------------------------------------------------------------
# Layout and libraries
# ------------------------------------------------------------------

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBS) {
  read_liberty $liberty
}
if {[info exists ::env(CLOCK_DEF)]} {
  read_def $::env(CLOCK_DEF)
} else {
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_TOP)
}

# Parasitics from an extracted SPEF, else from the placement
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  puts $output "parasitics\tspef $spef"
} elseif {[info exists ::env(CLOCK_RC)]} {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  puts $output "parasitics\testimate"
} else {
  puts $output "parasitics\tnone"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The constraints take port budgets from the built tree's mean arrival
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port [get_full_name $port] has no net"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# ------------------------------------------------------------------
# Clock ports
# ------------------------------------------------------------------

# Arrival at the port itself, so that insertion counts from the pin
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach source [get_property $clock sources] {
    sta::with_output_to_variable text [list report_arrival -digits 6 [get_full_name $source]]
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      puts $output "port\t$name\t[get_full_name $source]\t$early\t$late"
    } else {
      puts $output "port_error\t$name\tno rising arrival at [get_full_name $source]"
    }
  }
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Flops and macro clock pins. Clock gates pass the clock on and are
# not sinks, and the timer does not count them as registers.
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

foreach pin [all_registers -clock_pins] {
  set name      [get_full_name $pin]
  set instance  [get_cells -of_objects $pin]
  set kind      [expr {[get_property $instance ref_name] in $blocks ? "macro" : "flop"}]
  set clocks    [clock_names $pin]
  if {![llength $clocks]} {
    puts $output "unclocked\t$name\t$kind"
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  set slew  [get_property $pin slew_max]
  foreach clock $clocks {
    puts $output "sink\t$clock\t$name\t$kind\t$early\t$late\t$slew"
  }
}

# ------------------------------------------------------------------
# Tree pins
# ------------------------------------------------------------------

proc note_slew {pin} {
  global count worst worst_pin
  set slew [get_property $pin slew_max]
  incr count
  if {$slew > $worst} {
    set worst     $slew
    set worst_pin [get_full_name $pin]
  }
}

# Every pin from each clock port to the sinks, through buffers,
# inverters and clock gates
foreach clock [all_clocks] {
  set name      [get_name $clock]
  set nets      [lmap source [get_property $clock sources] {port_net $source}]
  set seen      [dict create]
  set count     0
  set worst     0.0
  set worst_pin ""
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {$name ni [clock_names $pin]} continue
      note_slew $pin
      if {[get_property $pin is_register_clock]} continue
      foreach driven [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {$name ni [clock_names $driven]} continue
        note_slew $driven
        set next [get_nets -quiet -of_objects $driven]
        if {$next ne ""} {
          lappend nets $next
        }
      }
    }
  }
  puts $output "tree\t$name\t$count\t$worst\t$worst_pin"
}

# ------------------------------------------------------------------
# Video capture lanes
# ------------------------------------------------------------------

# The capture flop of a data bit is the register whose D pin the port
# reaches through buffers alone.
proc capture_flops {port} {
  set found {}
  set others {}
  set nets [list [port_net [get_ports $port]]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      set cell     [get_lib_cells -of_objects $instance]
      if {[get_property $cell is_buffer]} {
        foreach driven [get_pins -of_objects $instance -filter "direction == output"] {
          lappend nets [get_nets -of_objects $driven]
        }
      } elseif {[get_property $pin lib_pin_name] eq "D"
                && [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"] ne ""} {
        lappend found $instance
      } else {
        lappend others [get_full_name $pin]
      }
    }
  }
  return [list $found $others]
}

if {$::env(CLOCK_LANES) ne ""} {
  foreach port_name $::env(CLOCK_LANES) {
    foreach port [get_ports -quiet "${port_name}*"] {
      set bit [get_full_name $port]
      lassign [capture_flops $bit] flops others
      foreach other $others {
        puts $output "lane_other\t$bit\t$other"
      }
      if {[llength $flops] != 1} {
        puts $output "lane_error\t$bit\t[llength $flops] capture flops"
        continue
      }
      set flop  [lindex $flops 0]
      set clock [get_pins -of_objects $flop -filter "is_register_clock == 1"]
      set data  [get_pins -of_objects $flop -filter "lib_pin_name == D"]
      set data_min [expr {min([get_property $data arrival_min_rise], [get_property $data arrival_min_fall])}]
      set data_max [expr {max([get_property $data arrival_max_rise], [get_property $data arrival_max_fall])}]
      puts $output [join [list lane $bit [get_full_name $flop] [clock_names $clock] \
        [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise] \
        $data_min $data_max] "\t"]
    }
  }
}

puts $output "end"
close $output
