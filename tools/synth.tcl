# ------------------------------------------------------------------
# synth.tcl   gatesyn script for vwc at the slow corner
# ------------------------------------------------------------------

set out     $env(SYNTH_DIR)
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library is used,
# which more than doubles a block of this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ------------------------------------------------------------------
# Cells kept from synthesis
# ------------------------------------------------------------------

# Latches, scan flops, delay cells and clock gates come from the RTL or
# the layout flow only. Every flop left has a scan twin.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill* sg13g2_decap*
}

# The kit's Liberty bars the clock gate that the RTL places in its wrapper.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

# Registers keep their names and polarity so that sign-off can pair them
# with the RTL. Constant and equal registers stay as well.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------
# Hierarchy and layout estimate
# ------------------------------------------------------------------

# Units stay apart in the netlist names, so that the layout can find
# their cells, while logic is still optimised across them.
set_keep_hierarchy -all -across

# A late derate 5% above the layout's leaves room for what placement and
# the clock tree lose, for about 0.1% of area.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------

read_rtl -top vwc -parameter WINDOW_SLOTS=$env(WINDOW_SLOTS) -ignore_assertions {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

set latches [get_cells -quiet -filter "ref_name =~ sg13g2_dlh* || ref_name =~ sg13g2_dll*" *]
if {[llength $latches] > 0} {
    error "synthesis left [llength $latches] latches, first [get_full_name [lindex $latches 0]]"
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_netlist -flat -paths $out/vwc.v
file copy -force $env(SDC_FILE) $out/vwc.sdc

report_results                     > $out/results.rpt
report_cell_usage                  > $out/cells_by_module.rpt
report_cell_usage -flat            > $out/cells.rpt
report_design_area                 > $out/area.rpt
report_checks -path_count 20       > $out/timing.rpt
report_estimate -path_count 4      > $out/estimate.rpt
report_check_types -violators      > $out/electrical.rpt
report_self_check                  > $out/self_check.rpt
write_register_record -flat        $out/registers.tsv

# ------------------------------------------------------------------
# Cell count by unit
# ------------------------------------------------------------------

# Buffers and tie cells are counted apart, as sign-off leaves them out of
# the size of the design. Units are the instances of the top.
array set count {}
foreach cell [get_cells *] {
    set unit [lindex [split [get_full_name $cell] "/."] 0]
    if {![string match u_* $unit]} { set unit (top) }
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} {
        set kind macros
    } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
        set kind buffers
    } elseif {[string match sg13g2_dfrbp* $master]} {
        set kind registers
    } else {
        set kind logic
    }
    incr count($unit,$kind)
    incr count(total,$kind)
    set units($unit) 1
}

set report [open $out/units.rpt w]
puts $report [format "%-20s %8s %10s %8s %8s %8s" unit cells registers logic buffers macros]
foreach unit [concat [lsort [array names units]] total] {
    foreach kind {registers logic buffers macros} {
        if {![info exists count($unit,$kind)]} { set count($unit,$kind) 0 }
    }
    set cells [expr {$count($unit,registers) + $count($unit,logic) + $count($unit,buffers) + $count($unit,macros)}]
    puts $report [format "%-20s %8d %10d %8d %8d %8d" $unit $cells \
        $count($unit,registers) $count($unit,logic) $count($unit,buffers) $count($unit,macros)]
}
close $report
