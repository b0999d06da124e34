# ------------------------------------------------------------------
# views_check.tcl   Read-back of the hand-off views in a fresh timer
# ------------------------------------------------------------------

# The constraints run in the global scope, so the script keeps its own
# state apart
namespace eval views {
  variable name [file rootname [file tail $::env(VIEW_SDC)]]
  variable load_log $::env(VIEW_WORK)/${name}_load.log
}

# Clocks, then what check_setup lists, one item a line
proc views::setup_items {path} {
  set items {}
  set group ""
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^clock } $line]} {
      lappend items $line
    } elseif {[regexp {^\s+(\S.*)$} $line -> object]} {
      lappend items "$group: $object"
    } else {
      regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> group
    }
  }
  close $source
  return $items
}

# Netlist, parasitics, constraints and timing models
log_begin $views::load_log
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design vwc
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
foreach model $::env(VIEW_MODELS) {
  read_liberty $model
}
log_end

# Any warning fails, an unmatched name among them
set name $views::name
set load_log $views::load_log
set failures {}
set warnings 0
set log [open $load_log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    incr warnings
    if {$warnings <= 20} {
      lappend failures "load: $line"
    }
  }
}
close $log
if {$warnings > 20} {
  lappend failures "load: [expr {$warnings - 20}] more warnings in $load_log"
}
puts "load: netlist, parasitics, $name and [llength $::env(VIEW_MODELS)] timing models with $warnings warnings"

# The view must stand alone, without a file of the build machine
set sdc [open $::env(VIEW_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*(source|package)\s} $line]} {
    lappend failures "constraints: the view runs another file: $line"
  }
}
close $sdc

# Clocks and unconstrained objects against the source constraints
set view_report $::env(VIEW_WORK)/${name}_view.txt
set report [open $view_report w]
foreach clock [all_clocks] {
  set period [format %.4f [get_property $clock period]]
  set pins [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts $report "clock [get_name $clock] period $period sources $pins"
}
close $report
check_setup -verbose >> $view_report

set source_items [views::setup_items $::env(VIEW_SETUP)]
set view_items [views::setup_items $view_report]
foreach item $view_items {
  if {$item ni $source_items} {
    lappend failures "constraints: view only: $item"
  }
}
foreach item $source_items {
  if {$item ni $view_items} {
    lappend failures "constraints: source only: $item"
  }
}
puts "constraints: [llength [all_clocks]] clocks and [llength $view_items] lines against [llength $source_items] of the source"

# Abstract pins
if {[info exists ::env(VIEW_LEF)]} {
  set lef [open $::env(VIEW_LEF)]
  set pins [lmap {line pin} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $lef]] {set pin}]
  close $lef
  set ports [lmap port [get_ports *] {get_full_name $port}]
  foreach port $ports {
    if {$port ni $pins} {
      lappend failures "abstract: no pin for port $port"
    }
  }
  puts "abstract: [llength $pins] pins for [llength $ports] ports"
}

# Lane tables
if {[info exists ::env(VIEW_LANES)]} {
  set expected {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  foreach table $::env(VIEW_LANES) {
    set lanes [dict create]
    set rows [open $table]
    foreach line [lrange [split [string trim [read $rows]] "\n"] 1 end] {
      lassign [split $line ","] corner lane
      dict lappend lanes $corner $lane
    }
    close $rows
    foreach corner $::env(VIEW_CORNERS) {
      set found [expr {[dict exists $lanes $corner] ? [lsort -integer [dict get $lanes $corner]] : {}}]
      if {$found ne $expected} {
        lappend failures "lanes: [file tail $table] has lanes {$found} at $corner"
      }
    }
    puts "lanes: [file tail $table] at [dict keys $lanes]"
  }
}

foreach failure $failures {
  puts "FAIL  $failure"
}
puts "views_check $name: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
