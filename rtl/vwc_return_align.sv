// ------------------------------------------------------------------
// vwc_return_align.sv   Read returns into six output FIFO lanes
// ------------------------------------------------------------------

module vwc_return_align
  import vwc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             rsp_valid,
  input  logic [127:0]     rsp_data,
  input  logic [2:0]       rsp_tile,
  output logic             rsp_ready,
  input  logic [5:0]       track_valid,
  input  logic [5:0]       track_bg,
  input  logic [5:0][1:0]  track_first,
  input  logic [5:0][1:0]  track_count,
  output logic [5:0]       track_pop,
  output logic [5:0]       fifo_wr_en,
  output logic [5:0][31:0] fifo_wr_data
);

  // ----------------------------------------------------------------
  // Background pair
  // ----------------------------------------------------------------

  // Pixel 2j (Cb) in the low half, pixel 2j+1 (Cr) in the high half
  logic [31:0] background;

  assign background = {cfg.bg_color[23:16], cfg.bg_color[7:0],
                       cfg.bg_color[23:16], cfg.bg_color[15:8]};

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  logic [5:0] word_take;

  for (genvar t = 0; t < TILES; t++) begin : g_lane
    logic         busy;
    logic         bg;
    logic [127:0] word;
    logic [1:0]   pair;
    logic [1:0]   last;
    logic         free;
    logic         load;
    logic         return_here;

    assign free        = ~busy | (pair == last);
    assign return_here = rsp_valid & (rsp_tile == 3'(t));
    assign load        = ~clear & free & track_valid[t] & (track_bg[t] | return_here);
    assign word_take[t] = load & ~track_bg[t];
    assign track_pop[t] = load;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
        bg   <= 1'b0;
        word <= '0;
        pair <= '0;
        last <= '0;
      end else if (clear) begin
        busy <= 1'b0;
      end else if (load) begin
        busy <= 1'b1;
        bg   <= track_bg[t];
        pair <= track_first[t];
        last <= track_first[t] + track_count[t];
        if (!track_bg[t]) begin
          word <= rsp_data;
        end
      end else if (busy) begin
        if (pair == last) begin
          busy <= 1'b0;
        end
        pair <= pair + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_wr_en[t]   <= 1'b0;
        fifo_wr_data[t] <= '0;
      end else begin
        fifo_wr_en[t] <= busy & ~clear;
        if (busy) begin
          fifo_wr_data[t] <= bg ? background : word[32 * pair +: 32];
        end
      end
    end
  end

  // Returns are dropped while the output path is cleared.
  assign rsp_ready = clear | (|word_take);

endmodule
