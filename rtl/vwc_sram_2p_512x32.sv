// ------------------------------------------------------------------
// vwc_sram_2p_512x32.sv   Two-port 512x32 SRAM macro wrapper
// ------------------------------------------------------------------

module vwc_sram_2p_512x32 #(
  parameter bit TWO_CYCLE_READ = 1'b1
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // ----------------------------------------------------------------
  // Macro, port A writes and port B reads
  // ----------------------------------------------------------------

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rd_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // ----------------------------------------------------------------
  // Access rules
  // ----------------------------------------------------------------

  // The read access exceeds one core_clk period at the slow corner, so the
  // read port must stay idle in the cycle after a read.
  if (TWO_CYCLE_READ) begin : g_two_cycle
    assert property (@(posedge rd_clk) disable iff (!rd_rst_n) rd_en |=> !rd_en)
      else $error("read followed by a read in the next cycle");
  end

  assert property (@(posedge wr_clk) !wr_rst_n |-> wr_en !== 1'b1)
    else $error("write while in reset");

  assert property (@(posedge rd_clk) !rd_rst_n |-> rd_en !== 1'b1)
    else $error("read while in reset");

endmodule
