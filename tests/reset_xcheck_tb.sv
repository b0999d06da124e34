// ------------------------------------------------------------------
// reset_xcheck_tb.sv   Unknown outputs of vwc after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime RESET_NS  = 400.0;
  localparam realtime WINDOW_NS = 2000.0;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  logic core_clk = 1'b0;
  logic vin0_clk = 1'b0;
  logic vin1_clk = 1'b0;
  logic vin2_clk = 1'b0;
  logic vout_clk = 1'b0;
  logic pclk     = 1'b0;

  initial begin #(0.9); forever #(7.5    / 2.0) core_clk = ~core_clk; end
  initial begin #(1.3); forever #(13.468 / 2.0) vin0_clk = ~vin0_clk; end
  initial begin #(4.1); forever #(13.471 / 2.0) vin1_clk = ~vin1_clk; end
  initial begin #(8.7); forever #(13.465 / 2.0) vin2_clk = ~vin2_clk; end
  initial begin #(2.2); forever #(13.468 / 2.0) vout_clk = ~vout_clk; end
  initial begin #(0.4); forever #(20.0   / 2.0) pclk     = ~pclk;     end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  // Every register starts unknown and every reset is asserted at once
  logic          core_rst_n  = 1'b0;
  logic          vin0_rst_n  = 1'b0;
  logic          vin1_rst_n  = 1'b0;
  logic          vin2_rst_n  = 1'b0;
  logic          vout_rst_n  = 1'b0;
  logic          presetn     = 1'b0;

  logic          scan_en     = 1'b0;
  logic          scan_mode   = 1'b0;
  logic [16:0]   scan_in     = '0;
  logic [16:0]   scan_out;

  logic [15:0]   vin0_data   = '0;
  logic [15:0]   vin1_data   = '0;
  logic [15:0]   vin2_data   = '0;
  logic [15:0]   vout0_data;
  logic [15:0]   vout1_data;
  logic [15:0]   vout2_data;
  logic [15:0]   vout3_data;
  logic [15:0]   vout4_data;
  logic [15:0]   vout5_data;

  logic          mem_req_valid;
  logic          mem_req_ready = 1'b1;
  logic          mem_req_write;
  logic [27:0]   mem_req_addr;
  logic [127:0]  mem_req_wdata;
  logic          mem_rsp_valid = 1'b0;
  logic          mem_rsp_ready;
  logic [127:0]  mem_rsp_data  = '0;

  logic [135:0]  pt_in         = '0;
  logic [135:0]  pt_out;

  logic          apb_psel      = 1'b0;
  logic          apb_penable   = 1'b0;
  logic          apb_pwrite    = 1'b0;
  logic [11:0]   apb_paddr     = '0;
  logic [31:0]   apb_pwdata    = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  vwc dut (.*);

  // ----------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------

  bit checking = 1'b0;

  initial begin
    #(RESET_NS);
    {core_rst_n, vin0_rst_n, vin1_rst_n, vin2_rst_n, vout_rst_n, presetn} = '1;
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;
    report();
    $finish;
  end

  // ----------------------------------------------------------------
  // Samples
  // ----------------------------------------------------------------

  // Each output is sampled on the falling edge of its own clock, from
  // the release of the resets to the end of the window.
  int samples [string];
  int unknown [string];

  function automatic void sample(string name, logic [135:0] value, int width);
    logic [135:0] mask;
    mask = (136'd1 << width) - 1;
    samples[name]++;
    if ($isunknown(value & mask))
      unknown[name]++;
  endfunction

  always @(negedge core_clk)
    if (checking) begin
      sample("mem_req_valid", mem_req_valid, 1);
      sample("mem_req_write", mem_req_write, 1);
      sample("mem_rsp_ready", mem_rsp_ready, 1);
      sample("mem_req_addr",  mem_req_addr,  28);
      sample("pt_out",        pt_out,        136);
    end

  always @(negedge pclk)
    if (checking) begin
      sample("apb_pready",  apb_pready,  1);
      sample("apb_pslverr", apb_pslverr, 1);
    end

  always @(negedge vout_clk)
    if (checking) begin
      sample("vout0_data", vout0_data, 16);
      sample("vout1_data", vout1_data, 16);
      sample("vout2_data", vout2_data, 16);
      sample("vout3_data", vout3_data, 16);
      sample("vout4_data", vout4_data, 16);
      sample("vout5_data", vout5_data, 16);
    end

  // ----------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------

  function automatic void report();
    string controls [] = '{"mem_req_valid", "mem_req_write", "mem_rsp_ready", "apb_pready", "apb_pslverr"};
    string data     [] = '{"vout0_data", "vout1_data", "vout2_data", "vout3_data", "vout4_data",
                           "vout5_data", "pt_out", "mem_req_addr"};
    foreach (controls[i])
      $display("XCHECK control %s samples %0d unknown %0d", controls[i],
               samples[controls[i]], unknown.exists(controls[i]) ? unknown[controls[i]] : 0);
    foreach (data[i])
      $display("XCHECK data %s samples %0d unknown %0d", data[i],
               samples[data[i]], unknown.exists(data[i]) ? unknown[data[i]] : 0);
    $display("XCHECK DONE reset %0.0f ns window %0.0f ns", RESET_NS, WINDOW_NS);
  endfunction

endmodule
