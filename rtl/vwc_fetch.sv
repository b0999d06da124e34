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

  localparam int          TRACK_DEPTH  = 32;
  localparam int          TRACK_BITS   = $clog2(TRACK_DEPTH);
  localparam logic [11:0] CREDIT_LIMIT = 12'd504;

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
  logic [27:0] stride_shifted;
  logic [27:0] offset;
  logic [1:0]  offset_carry;
  logic [27:0] addend;
  logic        increment;
  logic [27:0] base_q;
  logic        addr_pending;
  logic [11:0] used_total;
  logic        credit_ok;
  logic        cooldown;
  logic [9:0]  inflight;
  logic        track_full;
  logic        issue;
  logic [2:0]  pairs;
  logic        last_entry;
  logic        span_fresh;

  // The entry size is taken from registers. remaining and first_pair
  // change only at a load or an issue, and the cycle after either never
  // issues (span_fresh, cooldown), so the registered size is current.
  logic [2:0] room_in_word;
  logic [2:0] pairs_next;

  assign room_in_word = 3'd4 - 3'(first_pair);
  assign pairs_next   = (remaining < 10'(room_in_word)) ? remaining[2:0] : room_in_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs      <= '0;
      last_entry <= 1'b0;
    end else begin
      pairs      <= pairs_next;
      last_entry <= remaining == 10'(pairs_next);
    end
  end

  // Source 3 never reaches the queue, so it shares source 0's path.
  logic [15:0] stride;
  logic [27:0] base;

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

  // The read buffer base is sampled every cycle, so a request uses the
  // read buffer of the cycle before its issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
    end else begin
      base_q <= base;
    end
  end

  // A background entry needs no memory request, so it waits only for
  // credit and tracking room. A word waits for the settled offset and
  // for the previous request to leave.
  assign issue = (state == WORDS)
               & credit_ok
               & ~cooldown
               & ~span_fresh
               & ~track_full
               & (span_bg | (~req_valid & ~addr_pending & (offset_carry == 2'd0)));

  assign addend    = ((state == MULTIPLY) && span_src_line[0]) ? stride_shifted : '0;
  assign increment = issue & ~span_bg;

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
      stride_shifted <= '0;
      offset         <= '0;
      offset_carry   <= '0;
      cooldown       <= 1'b0;
      span_fresh     <= 1'b0;
    end else if (clear) begin
      state        <= IDLE;
      span_held    <= 1'b0;
      offset_carry <= '0;
      cooldown     <= 1'b0;
      span_fresh   <= 1'b0;
    end else begin
      cooldown   <= issue;
      span_fresh <= (state == IDLE) & span_valid;

      // Word offset in three parts, each carry taken in the next cycle
      if (state != IDLE) begin
        {offset_carry[0], offset[9:0]}   <= {1'b0, offset[9:0]} + {1'b0, addend[9:0]} + 11'(increment);
        {offset_carry[1], offset[18:10]} <= {1'b0, offset[18:10]} + {1'b0, addend[18:10]} + 10'(offset_carry[0]);
        offset[27:19]                    <= offset[27:19] + addend[27:19] + 9'(offset_carry[1]);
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
            stride_shifted <= 28'(stride);
            offset         <= 28'(span.src_x[11:3]);
            offset_carry   <= '0;
            step           <= '0;
            state          <= span.bg ? WORDS : MULTIPLY;
          end
        end

        // Line offset by shift and add, one bit of the source line a cycle,
        // and two more cycles for the last carries
        MULTIPLY: begin
          step           <= step + 1'b1;
          stride_shifted <= stride_shifted << 1;
          span_src_line  <= span_src_line >> 1;
          if (step == 4'd13) begin
            state <= WORDS;
          end
        end

        WORDS: begin
          if (issue) begin
            remaining  <= remaining - 10'(pairs);
            first_pair <= '0;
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
  // Read request
  // ----------------------------------------------------------------

  // The base is added with a carry select over the same three parts,
  // the sums in the issue cycle and the selection in the next.
  logic [10:0] sum_low;
  logic [9:0]  sum_mid;
  logic [9:0]  sum_mid_up;
  logic [8:0]  sum_high;
  logic [8:0]  sum_high_up;
  logic        carry_high;

  assign carry_high = sum_low[10] ? sum_mid_up[9] : sum_mid[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_low      <= '0;
      sum_mid      <= '0;
      sum_mid_up   <= '0;
      sum_high     <= '0;
      sum_high_up  <= '0;
      addr_pending <= 1'b0;
      req_valid    <= 1'b0;
      req_addr     <= '0;
    end else if (clear) begin
      addr_pending <= 1'b0;
      req_valid    <= 1'b0;
    end else begin
      addr_pending <= increment;
      if (increment) begin
        sum_low     <= {1'b0, base_q[9:0]} + {1'b0, offset[9:0]};
        sum_mid     <= {1'b0, base_q[18:10]} + {1'b0, offset[18:10]};
        sum_mid_up  <= {1'b0, base_q[18:10]} + {1'b0, offset[18:10]} + 10'd1;
        sum_high    <= base_q[27:19] + offset[27:19];
        sum_high_up <= base_q[27:19] + offset[27:19] + 9'd1;
      end
      if (addr_pending) begin
        req_valid <= 1'b1;
        req_addr  <= {carry_high ? sum_high_up : sum_high,
                      sum_low[10] ? sum_mid_up[8:0] : sum_mid[8:0],
                      sum_low[9:0]};
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output FIFO credit
  // ----------------------------------------------------------------

  // The credit check runs two register stages behind the issue. Issues
  // are at least two cycles apart, so it misses at most the one before,
  // and the limit leaves room for that entry's four pairs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight   <= '0;
      used_total <= '0;
      credit_ok  <= 1'b0;
    end else if (clear) begin
      inflight   <= '0;
      used_total <= '0;
      credit_ok  <= 1'b0;
    end else begin
      inflight   <= inflight + (issue ? 10'(pairs) : 10'd0) - 10'(pair_written);
      used_total <= 12'(fifo_used) + 12'(inflight);
      credit_ok  <= used_total <= CREDIT_LIMIT;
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
