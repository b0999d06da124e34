# ------------------------------------------------------------------
# pins.tcl   Pin regions of vwc by interface and edge
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_top [expr {double([$die yMax]) / $dbu}]

# South and north pins keep the specification's offsets from the die's centre
# line, rounded to whole microns, so that they follow the outline.
set centre [expr {round(double([$die xMin] + [$die xMax]) / 2 / $dbu)}]

proc edge_span {centre from to} {
  return "[expr {$centre + $from}]-[expr {$centre + $to}]"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    utl::error FLW 831 "No port matches $patterns."
  }
  return $names
}

# Span of the channel below a macro, in microns, clear of its halo
proc channel_span {fragment} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"
        && [regexp "(^|\[./\])${fragment}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 832 "Macro $fragment matches [llength $found] instances."
  }
  set bottom [expr {double([[[lindex $found 0] getBBox] yMin]) / $dbu}]
  return [format "%.2f-%.2f" [expr {$bottom - 76.0}] [expr {$bottom - 4.0}]]
}

# ------------------------------------------------------------------
# Video inputs, west, at each input FIFO's channel
# ------------------------------------------------------------------

foreach port {0 1 2} {
  set_io_pin_constraint -region left:[channel_span u_in_fifo$port] \
    -pin_names [port_names "vin${port}_clk vin${port}_rst_n vin${port}_data*"]
}

# ------------------------------------------------------------------
# Tile outputs, east, at each output FIFO's channel
# ------------------------------------------------------------------

foreach tile {0 1 2 3 4 5} {
  set_io_pin_constraint -region right:[channel_span u_out_fifo$tile] \
    -pin_names [port_names "vout${tile}_data*"]
}

# The vout_clk spine runs along the east strip from its middle
set_io_pin_constraint -region right:[channel_span u_out_fifo3] \
  -pin_names [port_names "vout_clk vout_rst_n"]

# ------------------------------------------------------------------
# Memory port and pass-through, south
# ------------------------------------------------------------------

# The core_clk trunk starts at the middle of the memory port
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$centre - 155}] 0.0] \
  -force_to_die_boundary

set_io_pin_constraint -region bottom:[edge_span $centre -605 295] \
  -pin_names [port_names "core_rst_n mem_*"]

set_io_pin_constraint -region bottom:[edge_span $centre 445 725] -pin_names [port_names "pt_in*"]
set_io_pin_constraint -region top:[edge_span $centre 445 725]    -pin_names [port_names "pt_out*"]

# ------------------------------------------------------------------
# APB and scan, north
# ------------------------------------------------------------------

place_pin -pin_name pclk -layer $::env(IO_PLACER_V) -location [list [expr {$centre - 155}] $die_top] \
  -force_to_die_boundary

set_io_pin_constraint -region top:[edge_span $centre -505 195] \
  -pin_names [port_names "presetn apb_*"]

set_io_pin_constraint -region top:[edge_span $centre -1305 395] \
  -pin_names [port_names "scan_en scan_mode scan_in* scan_out*"]
