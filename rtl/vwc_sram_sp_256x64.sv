// ------------------------------------------------------------------
// vwc_sram_sp_256x64.sv   Single-port 256x64 SRAM macro wrapper
// ------------------------------------------------------------------

module vwc_sram_sp_256x64 #(
  parameter bit TWO_CYCLE_READ = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic read;

  assign read = en & ~write;

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ----------------------------------------------------------------
  // Access rules
  // ----------------------------------------------------------------

  // The read access exceeds one core_clk period at the slow corner, so the
  // port must stay idle in the cycle after a read.
  if (TWO_CYCLE_READ) begin : g_two_cycle
    assert property (@(posedge clk) disable iff (!rst_n) read |=> !en)
      else $error("read followed by an access in the next cycle");
  end

  assert property (@(posedge clk) !rst_n |-> en !== 1'b1)
    else $error("access while in reset");

endmodule
