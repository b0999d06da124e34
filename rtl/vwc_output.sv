// ------------------------------------------------------------------
// vwc_output.sv   Output timing and six tile pipelines
// ------------------------------------------------------------------

module vwc_output
  import vwc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      h_total,
  input  logic [10:0]      v_total,
  input  logic [10:0]      v_active,
  output logic [10:0]      v_active_used,
  input  logic             core_in_reset,
  input  logic             frame_ack,
  output logic             frame_start,
  output logic             line0_start,
  output logic [5:0]       fifo_rd_en,
  input  logic [5:0][31:0] fifo_rd_data,
  input  logic [5:0]       fifo_rd_empty,
  output logic [5:0][15:0] vout_data,
  output logic [5:0][15:0] underrun_gray
);

  // ----------------------------------------------------------------
  // Line layout
  // ----------------------------------------------------------------

  localparam logic [11:0] ACTIVE_FIRST = 12'd4;
  localparam logic [11:0] ACTIVE_LAST  = 12'(4 + TILE_WIDTH - 1);
  localparam logic [11:0] EAV_FIRST    = 12'(4 + TILE_WIDTH);
  localparam logic [15:0] BLANK        = 16'h1080;

  // ----------------------------------------------------------------
  // Timing generator
  // ----------------------------------------------------------------

  // The timing is taken from the synchronized registers in the first
  // cycle after reset and kept until the next reset, so that a core
  // reset, which returns the registers to their reset values, leaves the
  // running output timing and its phase unchanged. Counting starts at
  // the first blanking line, so a frame start is sent straight after
  // reset.
  logic        position_valid;
  logic [11:0] h;
  logic [10:0] v;
  logic [11:0] h_total_q;
  logic [10:0] v_total_q;
  logic [10:0] v_active_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      h              <= '0;
      v              <= '0;
      h_total_q      <= OUT_H_TOTAL_RESET;
      v_total_q      <= OUT_V_TOTAL_RESET;
      v_active_q     <= OUT_V_ACTIVE_RESET;
    end else if (!position_valid) begin
      position_valid <= 1'b1;
      h              <= '0;
      v              <= v_active;
      h_total_q      <= h_total;
      v_total_q      <= v_total;
      v_active_q     <= v_active;
    end else if (h == h_total_q - 1'b1) begin
      h <= '0;
      v <= (v == v_total_q - 1'b1) ? '0 : v + 1'b1;
    end else begin
      h <= h + 1'b1;
    end
  end

  // The window scanner composes as many lines as this timing shows.
  assign v_active_used = v_active_q;

  // ----------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------

  logic       blank_line;
  logic [7:0] code_xy;
  logic       eav;
  logic [15:0] code_word;

  assign blank_line = v >= v_active_q;
  assign eav        = h >= EAV_FIRST;
  assign code_xy    = {1'b1, 1'b0, blank_line, eav, blank_line ^ eav, eav, blank_line, blank_line ^ eav};

  // The port keeps its reset value until the counters are loaded, so
  // that h = 0 is sent once.
  always_comb begin
    code_word = BLANK;
    if (!position_valid) begin
      code_word = 16'h0000;
    end else if (h == 12'd0 || h == EAV_FIRST) begin
      code_word = 16'hFFFF;
    end else if (h == 12'd1 || h == 12'd2 || h == EAV_FIRST + 12'd1 || h == EAV_FIRST + 12'd2) begin
      code_word = 16'h0000;
    end else if (h == 12'd3 || h == EAV_FIRST + 12'd3) begin
      code_word = {code_xy, code_xy};
    end
  end

  logic        decode_active;
  logic        decode_low;
  logic        decode_line0;
  logic [15:0] decode_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_active <= 1'b0;
      decode_low    <= 1'b0;
      decode_line0  <= 1'b0;
      decode_word   <= '0;
      frame_start   <= 1'b0;
      line0_start   <= 1'b0;
    end else begin
      decode_active <= position_valid & ~blank_line & (h >= ACTIVE_FIRST) & (h <= ACTIVE_LAST);
      decode_low    <= ~h[0];
      decode_line0  <= position_valid & (h == 12'd0) & (v == 11'd0);
      decode_word   <= code_word;
      frame_start   <= position_valid & (h == 12'd0) & (v == v_active_q);
      line0_start   <= position_valid & (h == 12'd0) & (v == v_total_q - 11'd2);
    end
  end

  // ----------------------------------------------------------------
  // Frame arming
  // ----------------------------------------------------------------

  // A frame is shown only if the core answered its line-0 start.
  logic ack_seen;
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
      armed    <= 1'b0;
    end else if (core_in_reset) begin
      ack_seen <= 1'b0;
      armed    <= 1'b0;
    end else begin
      if (line0_start) begin
        ack_seen <= 1'b0;
      end else if (frame_ack) begin
        ack_seen <= 1'b1;
      end
      if (decode_line0) begin
        armed <= ack_seen;
      end else if (frame_start) begin
        armed <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output word stage
  // ----------------------------------------------------------------

  logic        word_active;
  logic        word_low;
  logic [15:0] word_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_active <= 1'b0;
      word_low    <= 1'b0;
      word_code   <= '0;
    end else begin
      word_active <= decode_active;
      word_low    <= decode_low;
      word_code   <= decode_word;
    end
  end

  // ----------------------------------------------------------------
  // Tile pipelines
  // ----------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        due;
    logic        show;
    logic        discard;
    logic        underrun;
    logic [20:0] owed;
    logic        shown;
    logic [15:0] high_half;
    logic        high_valid;
    logic [15:0] underrun_pairs;
    logic [15:0] underrun_next;

    // Words owed from an underrun are dropped as soon as they arrive,
    // before any word is shown, so the stream realigns within the line.
    // The count is kept over unarmed frames and is wide enough for a
    // whole frame, because the core still delivers every owed word.
    // The FIFO ignores reads while it is cleared, so a pair due in the
    // first cycle of a core reset is shown black rather than popped.
    assign due      = armed & ~core_in_reset & decode_active & decode_low;
    assign show     = due & ~fifo_rd_empty[t] & (owed == '0);
    assign discard  = ~fifo_rd_empty[t] & (owed != '0);
    assign underrun = due & ~show;

    assign fifo_rd_en[t]  = show | discard;
    assign underrun_next  = underrun_pairs + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed             <= '0;
        underrun_pairs   <= '0;
        underrun_gray[t] <= '0;
      end else if (core_in_reset) begin
        owed             <= '0;
        underrun_pairs   <= '0;
        underrun_gray[t] <= '0;
      end else begin
        owed <= owed + 21'(underrun) - 21'(discard);
        if (underrun) begin
          underrun_pairs   <= underrun_next;
          underrun_gray[t] <= underrun_next ^ (underrun_next >> 1);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shown        <= 1'b0;
        high_half    <= '0;
        high_valid   <= 1'b0;
        vout_data[t] <= '0;
      end else begin
        shown <= show;
        if (word_active && word_low) begin
          high_valid <= shown;
          high_half  <= fifo_rd_data[t][31:16];
        end
        if (!word_active) begin
          vout_data[t] <= word_code;
        end else if (word_low) begin
          vout_data[t] <= shown ? fifo_rd_data[t][15:0] : BLANK;
        end else begin
          vout_data[t] <= high_valid ? high_half : BLANK;
        end
      end
    end
  end

endmodule
