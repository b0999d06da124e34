// ------------------------------------------------------------------
// scan_shift_tb.sv   Shift test through every scan chain of vwc
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 17;
  localparam int    CHECKED_BITS = 256;
  localparam int    MAX_CYCLES   = 16384;
  localparam real   PERIOD_NS    = 40.0;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------

  logic shift_clock = 1'b0;

  logic          core_clk;
  logic          vin0_clk;
  logic          vin1_clk;
  logic          vin2_clk;
  logic          vout_clk;
  logic          pclk;

  // Every clock pin runs at the shift rate, in phase, because each
  // chain stays inside one domain.
  assign core_clk = shift_clock;
  assign vin0_clk = shift_clock;
  assign vin1_clk = shift_clock;
  assign vin2_clk = shift_clock;
  assign vout_clk = shift_clock;
  assign pclk     = shift_clock;

  // scan_mode takes the reset pins straight to the flops, so they are
  // held released for the whole shift.
  logic          core_rst_n  = 1'b1;
  logic          vin0_rst_n  = 1'b1;
  logic          vin1_rst_n  = 1'b1;
  logic          vin2_rst_n  = 1'b1;
  logic          vout_rst_n  = 1'b1;
  logic          presetn     = 1'b1;

  logic          scan_en     = 1'b1;
  logic          scan_mode   = 1'b1;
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
  logic          mem_req_ready = 1'b0;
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
  // Chain lengths
  // ----------------------------------------------------------------

  int  length   [CHAINS];
  bit  inverted [CHAINS];
  int  longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "no +chain_length_%0d given", chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      inverted[chain] = $test$plusargs($sformatf("chain_inverted_%0d", chain));
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest + CHECKED_BITS + 1 > MAX_CYCLES)
      $fatal(1, "chains of %0d flops exceed the bench's history", longest);
  end

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  bit          history    [CHAINS][MAX_CYCLES];
  int          checked    [CHAINS];
  int          mismatches [CHAINS];
  int          first_miss [CHAINS];
  bit [31:0]   pattern    [CHAINS];

  function automatic bit [31:0] next_pattern(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int    total;
    bit    expected;
    logic  observed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]    = 32'h9e37_79b9 * (chain + 1);
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
    total = longest + CHECKED_BITS + 1;

    // A bit driven before rising edge n leaves the last flop of a chain
    // of L flops after edge n + L - 1, and is sampled before edge n + L.
    #(PERIOD_NS / 2.0 - 1.0);
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0 && checked[chain] < CHECKED_BITS) begin
          expected = history[chain][source] ^ inverted[chain];
          observed = scan_out[chain];
          checked[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] == 0)
              first_miss[chain] = cycle;
            mismatches[chain]++;
          end
        end
        pattern[chain]         = next_pattern(pattern[chain]);
        history[chain][cycle]  = pattern[chain][0];
        scan_in[chain]         = pattern[chain][0];
      end
      #(PERIOD_NS / 2.0) shift_clock = 1'b1;
      #(PERIOD_NS / 2.0) shift_clock = 1'b0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d checked %0d mismatches %0d first %0d",
               chain, length[chain], checked[chain], mismatches[chain], first_miss[chain]);
    $display("SHIFT DONE cycles %0d", total);
    $finish;
  end

endmodule
