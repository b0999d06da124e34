// ------------------------------------------------------------------
// vwc_passthru.sv   Two-stage pass-through of the display bus
// ------------------------------------------------------------------

module vwc_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [135:0] pt_in,
  output logic [135:0] pt_out
);

  // stage1_q is placed at the south pins and stage2_q at the north pins,
  // with a full cycle between them for the crossing of the core.
  logic [135:0] stage1_q;
  logic [135:0] stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= pt_in;
      stage2_q <= stage1_q;
    end
  end

  assign pt_out = stage2_q;

endmodule
