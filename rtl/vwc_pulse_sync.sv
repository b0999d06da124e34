// ------------------------------------------------------------------
// vwc_pulse_sync.sv   Toggle crossing for single-cycle events
// ------------------------------------------------------------------

module vwc_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic src_clear,
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_clear,
  output logic dst_pulse
);

  // ----------------------------------------------------------------
  // Source toggle
  // ----------------------------------------------------------------

  // src_clear holds the toggle at its reset value while the destination
  // is in reset, so the destination never starts up on a stale level.
  logic toggle_q;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle_q <= 1'b0;
    end else if (src_clear) begin
      toggle_q <= 1'b0;
    end else if (src_pulse) begin
      toggle_q <= ~toggle_q;
    end
  end

  // ----------------------------------------------------------------
  // Destination edge detect
  // ----------------------------------------------------------------

  logic toggle_sync;
  logic delay_q;
  logic last_q;

  vwc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (toggle_q),
    .q     (toggle_sync)
  );

  // The extra stage makes an edge arrive at least as late as a source
  // reset level sent through a two-flop synchronizer, so dst_clear masks
  // the edge that the source reset makes.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      delay_q <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      delay_q <= toggle_sync;
      last_q  <= delay_q;
    end
  end

  assign dst_pulse = (delay_q ^ last_q) & ~dst_clear;

endmodule
