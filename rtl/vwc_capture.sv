// ------------------------------------------------------------------
// vwc_capture.sv   Timing code decoder and input FIFO writer
// ------------------------------------------------------------------

module vwc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [15:0] vin_data,
  output logic        fifo_wr_en,
  output logic [31:0] fifo_wr_data,
  input  logic        fifo_full
);

  // ----------------------------------------------------------------
  // Capture flop and delay line
  // ----------------------------------------------------------------

  logic [15:0] capture_q;
  logic [15:0] word1_q;
  logic [15:0] word2_q;
  logic [15:0] word3_q;
  logic        ones1_q;
  logic        ones2_q;
  logic        ones3_q;
  logic        zero1_q;
  logic        zero2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= vin_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_q <= '0;
      word2_q <= '0;
      word3_q <= '0;
      ones1_q <= 1'b0;
      ones2_q <= 1'b0;
      ones3_q <= 1'b0;
      zero1_q <= 1'b0;
      zero2_q <= 1'b0;
    end else begin
      word1_q <= capture_q;
      word2_q <= word1_q;
      word3_q <= word2_q;
      ones1_q <= capture_q[15:8] == 8'hFF;
      ones2_q <= ones1_q;
      ones3_q <= ones2_q;
      zero1_q <= capture_q[15:8] == 8'h00;
      zero2_q <= zero1_q;
    end
  end

  // ----------------------------------------------------------------
  // Timing reference decode
  // ----------------------------------------------------------------

  // A code is seen when its first word (FF) reaches word3_q and its XY
  // word sits in the capture flop, so the code never enters the pixels.
  logic       code_found;
  logic [7:0] code_xy;
  logic       code_sav;
  logic       code_blank;

  assign code_found = ones3_q & zero2_q & zero1_q;
  assign code_xy    = capture_q[15:8];
  assign code_sav   = ~code_xy[4];
  assign code_blank = code_xy[5];

  // ----------------------------------------------------------------
  // Line state and pixel pairing
  // ----------------------------------------------------------------

  logic [1:0]  skip_q;
  logic        active_q;
  logic        odd_q;
  logic [15:0] even_pixel_q;
  logic [15:0] pixel;

  // Y = FF is reserved for timing codes and markers.
  assign pixel[15:8] = (word3_q[15:8] == 8'hFF) ? 8'hFE : word3_q[15:8];
  assign pixel[7:0]  = word3_q[7:0];

  logic        emit_valid_q;
  logic        emit_marker_q;
  logic [31:0] emit_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_q        <= '0;
      active_q      <= 1'b0;
      odd_q         <= 1'b0;
      even_pixel_q  <= '0;
      emit_valid_q  <= 1'b0;
      emit_marker_q <= 1'b0;
      emit_data_q   <= '0;
    end else begin
      emit_valid_q  <= 1'b0;
      emit_marker_q <= 1'b0;

      if (code_found) begin
        skip_q   <= 2'd3;
        odd_q    <= 1'b0;
        active_q <= code_sav & ~code_blank;
        if (code_sav) begin
          emit_valid_q  <= 1'b1;
          emit_marker_q <= 1'b1;
          emit_data_q   <= {16'h0000, 8'hFF, code_xy};
        end
      end else if (skip_q != 2'd0) begin
        skip_q <= skip_q - 2'd1;
      end else if (active_q) begin
        odd_q <= ~odd_q;
        if (odd_q) begin
          emit_valid_q <= 1'b1;
          emit_data_q  <= {pixel, even_pixel_q};
        end else begin
          even_pixel_q <= pixel;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // FIFO write and overflow
  // ----------------------------------------------------------------

  // After a full FIFO or a clear, every word is dropped up to the next
  // marker, and that marker carries the loss flag.
  logic drop_q;
  logic attempt;

  assign attempt    = emit_valid_q & (emit_marker_q | ~drop_q) & ~clear;
  assign fifo_wr_en = attempt;

  always_comb begin
    fifo_wr_data     = emit_data_q;
    if (emit_marker_q) begin
      fifo_wr_data[24] = drop_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b1;
    end else if (clear) begin
      drop_q <= 1'b1;
    end else if (attempt & fifo_full) begin
      drop_q <= 1'b1;
    end else if (attempt & emit_marker_q) begin
      drop_q <= 1'b0;
    end
  end

endmodule
