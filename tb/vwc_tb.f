// ------------------------------------------------------------------
// vwc_tb.f   Files of the vwc testbench, kit models first
// ------------------------------------------------------------------

-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/vwc_pkg.sv
rtl/vwc_sync.sv
rtl/vwc_reset_sync.sv
rtl/vwc_pulse_sync.sv
rtl/vwc_clock_gate.sv
rtl/vwc_sram_sp_256x64.sv
rtl/vwc_sram_2p_256x32.sv
rtl/vwc_sram_2p_512x32.sv
rtl/vwc_fifo_async.sv
rtl/vwc_capture.sv
rtl/vwc_frame_store.sv
rtl/vwc_apb_regs.sv
rtl/vwc_passthru.sv
rtl/vwc_window_scan.sv
rtl/vwc_resolver.sv
rtl/vwc_line_queue.sv
rtl/vwc_fetch.sv
rtl/vwc_mem_port.sv
rtl/vwc_return_align.sv
rtl/vwc_output.sv
rtl/vwc.sv
tb/vwc_tb_pkg.sv
tb/vwc_tb_apb.sv
tb/vwc_tb_source.sv
tb/vwc_tb_memory.sv
tb/vwc_tb_scoreboard.sv
tb/vwc_tb.sv
