// ------------------------------------------------------------------
// vwc_fetch.sv   Span to read requests for one tile
// ------------------------------------------------------------------

module vwc_fetch
  import vwc_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int TILE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,
  input  span_t       span,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][1:0] rd_buf,
  output logic        span_ready,
  input  logic        span_valid,
  input  logic [9:0]  fifo_used,
  input  logic        pair_written,
  output logic        req_valid,
  output logic [27:0] req_addr,
  input  logic        req_ready,
  output logic        track_valid,
  output logic        track_bg,
  output logic [1:0]  track_first,
  output logic [1:0]  track_count,
  input  logic        track_pop
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int         TRACK_DEPTH = 32;
  localparam int         TRACK_BITS  = $clog2(TRACK_DEPTH);
  localparam logic [10:0] CREDIT_LIMIT = 11'd508;

  typedef struct packed {
    logic       bg;
    logic [1:0] first;
    logic [1:0] count;
  } track_t;

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    WORDS
  } state_t;

  // ----------------------------------------------------------------
  // Span register
  // ----------------------------------------------------------------

  logic        span_held;
  logic        span_bg;
  logic [1:0]  span_source;
  logic [11:0] span_src_line;
  logic [9:0]  remaining;
  logic [1:0]  first_pair;

  assign span_ready = ~span_held;

  // ----------------------------------------------------------------
  // Word issue
  // ----------------------------------------------------------------

  state_t      state;
  logic [3:0]  step;
  logic [27:0] line_word;
  logic [27:0] stride_shifted;
  logic        credit_ok;
  logic        cooldown;
  logic [9:0]  inflight;
  logic        track_full;
  logic        issue;
  logic [2:0]  pairs;
  logic [2:0]  room_in_word;
  logic        last_entry;
  logic [27:0] base;

  assign room_in_word = 3'd4 - 3'(first_pair);
  assign pairs        = (remaining < 10'(room_in_word)) ? remaining[2:0] : room_in_word;
  assign last_entry   = remaining == 10'(pairs);

  // Source 3 never reaches the queue, so it shares source 0's path.
  logic [15:0] stride;

  always_comb begin
    stride = cfg.src_stride[0];
    for (int s = 1; s < SOURCES; s++) begin
      if (span.source == 2'(s)) begin
        stride = cfg.src_stride[s];
      end
    end
  end

  always_comb begin
    base = cfg.src_base[0][0];
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (span_source == 2'(s) && rd_buf[s] == 2'(b)) begin
          base = cfg.src_base[s][b];
        end
      end
    end
  end

  // A background entry needs no memory request, so it waits only for
  // credit and tracking room.
  assign issue = (state == WORDS)
               & credit_ok
               & ~cooldown
               & ~track_full
               & (span_bg | ~req_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= '0;
      span_held      <= 1'b0;
      span_bg        <= 1'b0;
      span_source    <= '0;
      span_src_line  <= '0;
      remaining      <= '0;
      first_pair     <= '0;
      line_word      <= '0;
      stride_shifted <= '0;
      cooldown       <= 1'b0;
      req_valid      <= 1'b0;
      req_addr       <= '0;
    end else if (clear) begin
      state     <= IDLE;
      span_held <= 1'b0;
      cooldown  <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      cooldown <= issue;
      if (req_ready) begin
        req_valid <= 1'b0;
      end

      case (state)

        IDLE: begin
          if (span_valid) begin
            span_held      <= 1'b1;
            span_bg        <= span.bg;
            span_source    <= span.source;
            span_src_line  <= span.src_line;
            remaining      <= span.length[10:1];
            first_pair     <= span.bg ? 2'd0 : span.src_x[2:1];
            line_word      <= 28'(span.src_x[11:3]);
            stride_shifted <= 28'(stride);
            step           <= '0;
            state          <= span.bg ? WORDS : MULTIPLY;
          end
        end

        // Line offset by shift and add, one bit of the source line a cycle
        MULTIPLY: begin
          step           <= step + 1'b1;
          stride_shifted <= stride_shifted << 1;
          span_src_line  <= span_src_line >> 1;
          if (span_src_line[0]) begin
            line_word <= line_word + stride_shifted;
          end
          if (step == 4'd11) begin
            state <= WORDS;
          end
        end

        WORDS: begin
          if (issue) begin
            remaining  <= remaining - 10'(pairs);
            first_pair <= '0;
            if (!span_bg) begin
              req_valid <= 1'b1;
              req_addr  <= base + line_word;
              line_word <= line_word + 1'b1;
            end
            if (last_entry) begin
              state     <= IDLE;
              span_held <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ----------------------------------------------------------------
  // Output FIFO credit
  // ----------------------------------------------------------------

  // Credit is checked from registers, and an issue is followed by one
  // idle cycle so that the next check sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight  <= '0;
      credit_ok <= 1'b0;
    end else if (clear) begin
      inflight  <= '0;
      credit_ok <= 1'b0;
    end else begin
      inflight  <= inflight + (issue ? 10'(pairs) : 10'd0) - 10'(pair_written);
      credit_ok <= 11'(fifo_used) + 11'(inflight) <= CREDIT_LIMIT;
    end
  end

  // ----------------------------------------------------------------
  // Tracking FIFO
  // ----------------------------------------------------------------

  track_t [TRACK_DEPTH-1:0] track;
  logic   [TRACK_BITS-1:0]  track_write;
  logic   [TRACK_BITS-1:0]  track_read;
  logic   [TRACK_BITS:0]    track_used;
  track_t                   track_head;
  logic                     track_take;

  assign track_full  = track_used == (TRACK_BITS + 1)'(TRACK_DEPTH);
  assign track_valid = track_used != '0;
  assign track_take  = track_pop & track_valid;
  assign track_head  = track[track_read];
  assign track_bg    = track_head.bg;
  assign track_first = track_head.first;
  assign track_count = track_head.count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track       <= '0;
      track_write <= '0;
      track_read  <= '0;
      track_used  <= '0;
    end else if (clear) begin
      track_write <= '0;
      track_read  <= '0;
      track_used  <= '0;
    end else begin
      if (issue) begin
        track[track_write] <= '{bg: span_bg, first: first_pair, count: 2'(pairs - 1'b1)};
        track_write        <= track_write + 1'b1;
      end
      if (track_take) begin
        track_read <= track_read + 1'b1;
      end
      track_used <= track_used + (TRACK_BITS + 1)'(issue) - (TRACK_BITS + 1)'(track_take);
    end
  end

endmodule
