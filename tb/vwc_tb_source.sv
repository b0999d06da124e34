// ------------------------------------------------------------------
// vwc_tb_source.sv   Video source with embedded timing codes
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vwc_tb_source
  import vwc_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  output logic [15:0] data
);

  realtime last_sav;
  realtime last_blank_sav;
  realtime before_blank_sav;

  // ----------------------------------------------------------------
  // Word output
  // ----------------------------------------------------------------

  // Each word is driven at a falling edge of the clock and sampled at the
  // next rising one
  task automatic send(bit [15:0] word);
    @(negedge clk);
    data = word;
  endtask

  function automatic bit [7:0] xy(bit vertical, bit horizontal);
    return {1'b1, 1'b0, vertical, horizontal, vertical ^ horizontal,
            horizontal, vertical, vertical ^ horizontal};
  endfunction

  function automatic bit [7:0] code_flip(vwc_tb_frame frame, int y, bit horizontal);
    bit [7:0] mask = '0;
    if (frame == null)
      return mask;
    for (int i = 0; i < flip_count[INDEX]; i++)
      if (flip_frame[INDEX][i] == frame.id && flip_line[INDEX][i] == y && flip_eav[INDEX][i] == horizontal)
        mask ^= flip_mask[INDEX][i];
    return mask;
  endfunction

  task automatic send_code(bit vertical, bit horizontal, bit [7:0] flip = '0);
    send(16'hFFFF);
    send(16'h0000);
    send(16'h0000);
    send({2{xy(vertical, horizontal) ^ flip}});
  endtask

  // ----------------------------------------------------------------
  // Lines
  // ----------------------------------------------------------------

  task automatic send_blank_line(vwc_tb_frame completes);
    int words = 0;
    int total = src_h_total[INDEX];
    int active = src_active[INDEX];

    // The blanking SAV completes the frame before it. In hold mode it
    // waits for a target time and lands on it.
    if (completes != null && src_hold[INDEX]) begin
      while (src_hold_until[INDEX] == 0.0 || $realtime + 4 * VIN_PERIOD_NS < src_hold_until[INDEX])
        send(BLACK);
      src_hold_until[INDEX] = 0.0;
    end
    before_blank_sav = last_sav;
    src_line_count[INDEX]++;
    send_code(1'b1, 1'b0, code_flip(completes, src_lines[INDEX], 1'b0));
    last_sav       = $realtime;
    last_blank_sav = $realtime;
    if (completes != null) begin
      completes.t_complete = $realtime;
      completes.complete   = 1;
      src_in_frame[INDEX]  = 0;
    end
    words = 4;
    repeat (active) begin
      send(BLACK);
      words++;
    end
    send_code(1'b1, 1'b1, code_flip(completes, src_lines[INDEX], 1'b1));
    words += 4;
    while (words < total) begin
      send(BLACK);
      words++;
    end
  endtask

  task automatic send_active_line(vwc_tb_frame frame, int y);
    int words = 0;
    int total = src_h_total[INDEX];
    int length = src_active[INDEX];
    bit with_eav = 1;

    for (int i = 0; i < inject_count[INDEX]; i++)
      if (inject_frame[INDEX][i] == frame.id && inject_line[INDEX][i] == y) begin
        case (inject_kind[INDEX][i])
          INJECT_SHORT:  length = length - 2;
          INJECT_ODD:    length = length - 3;
          INJECT_LONG:   length = length + 8;
          INJECT_NO_EAV: with_eav = 0;
          default: ;
        endcase
      end

    src_sav_count[INDEX]++;
    src_line_count[INDEX]++;
    send_code(1'b0, 1'b0, code_flip(frame, y, 1'b0));
    last_sav = $realtime;
    if (y == 0)
      frame.t_start = $realtime;
    words = 4;

    // Pixels past the programmed width are cut by the frame store
    frame.line_length.push_back(length > src_active[INDEX] ? src_active[INDEX] : length);
    for (int x = 0; x < length; x++) begin
      send(live_pixel(INDEX, frame.id, x, y));
      words++;
    end
    if (with_eav) begin
      send_code(1'b0, 1'b1, code_flip(frame, y, 1'b1));
      words += 4;
    end
    while (words < total) begin
      send(BLACK);
      words++;
    end
  endtask

  // ----------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------

  // A source that starts sends src_lead_in blanking lines ahead of its
  // first frame. The first marker after a FIFO clear carries the loss
  // flag, so two such lines let the frame store take that frame.
  int lead_in = 0;

  initial begin
    data             = BLACK;
    last_sav         = 0.0;
    last_blank_sav   = 0.0;
    before_blank_sav = 0.0;
    forever begin
      if (!src_run[INDEX]) begin
        send(BLACK);
        lead_in = src_lead_in[INDEX];
      end else if (!src_gate[INDEX] || lead_in > 0) begin
        send_blank_line(null);
        if (lead_in > 0)
          lead_in--;
      end else begin
        vwc_tb_frame frame;
        frame = new(INDEX, src_frame_id[INDEX]);
        frame.t_blank        = last_blank_sav;
        frame.t_before_blank = before_blank_sav;
        frame_ring[INDEX][src_frame_id[INDEX] % FRAME_RING] = frame;
        src_frame_id[INDEX]++;
        src_in_frame[INDEX] = 1;
        for (int y = 0; y < src_lines[INDEX]; y++)
          send_active_line(frame, y);
        send_blank_line(frame);
        for (int line = 1; line < src_blank[INDEX]; line++)
          send_blank_line(null);
      end
    end
  end

endmodule
