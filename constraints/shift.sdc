# ------------------------------------------------------------------
# shift.sdc   Scan-shift constraints of vwc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name vin0_clk -period 40.0 [get_ports vin0_clk]
create_clock -name vin1_clk -period 40.0 [get_ports vin1_clk]
create_clock -name vin2_clk -period 40.0 [get_ports vin2_clk]
create_clock -name vout_clk -period 40.0 [get_ports vout_clk]
create_clock -name pclk     -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {vin0_clk vin1_clk vin2_clk vout_clk}]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift holds both scan controls high: the scan muxes select the chain,
# the reset pins bypass their synchronizers and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Budgets count from the mean clock arrival at the registers, which the
# sign-off procedures find once the clock tree is built.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# The tester drives and samples every port 16 ns from the clock edge,
# 40% of the shift period.
set budget 16.0

set core_clock   [at_mean_arrival core_clk]
set core_inputs  [get_ports {mem_req_ready mem_rsp_valid mem_rsp_data* pt_in*}]
set core_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_wdata* mem_rsp_ready pt_out*}]

set_input_delay  {*}$core_clock -max $budget $core_inputs
set_input_delay  {*}$core_clock -min 0.0     $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0     $core_outputs

foreach port {0 1 2} {
    set video_clock [at_mean_arrival vin${port}_clk]
    set_input_delay {*}$video_clock -max $budget [get_ports vin${port}_data*]
    set_input_delay {*}$video_clock -min 0.0     [get_ports vin${port}_data*]
}

set tile_clock [at_mean_arrival vout_clk]
set_output_delay {*}$tile_clock -max $budget [get_ports vout*_data*]
set_output_delay {*}$tile_clock -min 0.0     [get_ports vout*_data*]

set apb_clock   [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_clock -max $budget $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0     $apb_inputs
set_output_delay {*}$apb_clock -max $budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0     $apb_outputs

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
    # scan_mode takes the reset pins past their synchronizers to every
    # register. The tester holds them inactive while the chains shift and
    # changes them only with the clocks stopped, so no clock launches them.
    # Their delay is bounded to 7.5 ns, as in functional mode, and they
    # are given no hold check.
    set_max_delay 7.5 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

set clocks {core_clk vin0_clk vin1_clk vin2_clk vout_clk pclk}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        # The shift clocks are as unrelated as the functional ones. Chains
        # stay inside one domain, so only functional crossings remain,
        # bounded as in functional mode and without a hold check.
        set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
