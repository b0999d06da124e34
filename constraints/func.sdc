# ------------------------------------------------------------------
# func.sdc   Functional-mode constraints of vwc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period  7.500 [get_ports core_clk]
create_clock -name vin0_clk -period 13.468 [get_ports vin0_clk]
create_clock -name vin1_clk -period 13.468 [get_ports vin1_clk]
create_clock -name vin2_clk -period 13.468 [get_ports vin2_clk]
create_clock -name vout_clk -period 13.468 [get_ports vout_clk]
create_clock -name pclk     -period 20.000 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {vin0_clk vin1_clk vin2_clk vout_clk}]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional use holds both scan controls low, so the scan muxes select
# functional data and the reset synchronizers and clock gates are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets of synchronous ports count from the mean clock arrival at the
# registers, which the sign-off procedures find once the clock tree is built.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# core_clk: memory port
# ------------------------------------------------------------------

set core_clock  [at_mean_arrival core_clk]
set mem_inputs  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data*}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_wdata* mem_rsp_ready}]

set_input_delay  {*}$core_clock -max 3.4 $mem_inputs
set_input_delay  {*}$core_clock -min 0.0 $mem_inputs
set_output_delay {*}$core_clock -max 3.4 $mem_outputs
set_output_delay {*}$core_clock -min 0.0 $mem_outputs

# ------------------------------------------------------------------
# core_clk: pass-through
# ------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 3.0 [get_ports pt_in*]
set_input_delay  {*}$core_clock -min 0.0 [get_ports pt_in*]
set_output_delay {*}$core_clock -max 3.0 [get_ports pt_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports pt_out*]

# ------------------------------------------------------------------
# vin0_clk, vin1_clk, vin2_clk: video inputs
# ------------------------------------------------------------------

# Source-synchronous data are timed against the forwarded clock at its
# pin, so no reference register is named.
foreach port {0 1 2} {
    set_input_delay -clock vin${port}_clk -max 6.7 [get_ports vin${port}_data*]
    set_input_delay -clock vin${port}_clk -min 1.5 [get_ports vin${port}_data*]
}

# ------------------------------------------------------------------
# vout_clk: tile outputs
# ------------------------------------------------------------------

set_output_delay -clock vout_clk -max 6.0 [get_ports vout*_data*]
set_output_delay -clock vout_clk -min 0.0 [get_ports vout*_data*]

# ------------------------------------------------------------------
# pclk: APB
# ------------------------------------------------------------------

set apb_clock   [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# first  last  clock
foreach {first last clock} {
     0    11   core_clk
    12    12   vin0_clk
    13    13   vin1_clk
    14    14   vin2_clk
    15    15   vout_clk
    16    16   pclk
} {
    set chain_clock [at_mean_arrival $clock]
    set budget [expr {0.40 * [get_property [get_clocks $clock] period]}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay  {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$chain_clock -min 0.0     [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$chain_clock -min 0.0     [get_ports "scan_out\[$chain\]"]
    }
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

foreach reset {core_rst_n vin0_rst_n vin1_rst_n vin2_rst_n vout_rst_n presetn} {
    # Each reset is asserted asynchronously and released through its own
    # domain's synchronizer, so the pin has no clock. Its delay is bounded
    # to one core_clk period and it is given no hold check.
    set_max_delay 7.5 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# Each domain's registers take their reset from the second flop of its
# synchronizer through the scan bypass. In shift mode the pin drives the
# same tree within 7.5 ns, so the tree is held to 5.5 ns here as well,
# which leaves 2.0 ns for the pin's way to the bypass and for recovery.
set reset_synchronizers {}
foreach domain {core vout_cfg vout pclk vin0 vin1 vin2} {
    lappend reset_synchronizers u_${domain}_rst_sync.stage2_q*
}
set_max_delay 5.5 -ignore_clock_latency -from [get_cells $reset_synchronizers]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

set clocks {core_clk vin0_clk vin1_clk vin2_clk vout_clk pclk}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        # All clocks are asynchronous. Every crossing goes through a
        # synchronizer, a Gray-coded pointer or a handshake with held data,
        # so its delay is bounded to one core_clk period and hold is not
        # checked.
        set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# ------------------------------------------------------------------
# SRAM reads
# ------------------------------------------------------------------

# The read port is port A of the single-port macro and port B of the
# two-port ones. Only core_clk read ports are read over two cycles.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    set port [expr {[string match *_1P_* [get_property $macro ref_name]] ? "A" : "B"}]
    set clock_pin [get_pins $name/${port}_CLK]
    if {"core_clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
    set read_data [get_pins $name/${port}_DOUT*]
    # The slow-corner access time of 5.15 to 6.86 ns leaves no room in a
    # 7.5 ns cycle. The wrapper holds the port idle in the cycle after a
    # read and takes the data on the second edge. Its assertion of that
    # idle cycle runs in every bench run.
    set_multicycle_path 2 -setup -from $clock_pin -through $read_data
    set_multicycle_path 1 -hold  -from $clock_pin -through $read_data
}
