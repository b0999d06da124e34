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
  // tester controls every flop's reset. The bypass is an AND-OR rather
  // than a multiplexer, because stage2_q is low whenever the pin is low,
  // and the reset net then never glitches when scan_mode is steady.
  assign rst_n_sync = (stage2_q | scan_mode) & rst_n;

endmodule
