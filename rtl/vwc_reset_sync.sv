// ------------------------------------------------------------------
// vwc_reset_sync.sv   Reset synchronizer with scan bypass
// ------------------------------------------------------------------

module vwc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan mode hands the reset pin straight to the domain so that the
  // tester controls every flop's reset. In functional mode the domain
  // sees only stage2_q, which the pin clears at once, so the raw pin
  // reaches no register but the two synchronizer stages.
  assign rst_n_sync = scan_mode ? rst_n : stage2_q;

endmodule
