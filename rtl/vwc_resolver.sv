// ------------------------------------------------------------------
// vwc_resolver.sv   Window priority and span encoding for one tile
// ------------------------------------------------------------------

module vwc_resolver
  import vwc_pkg::*;
#(
  parameter int WINDOW_SLOTS = 16,
  parameter int TILE         = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t        cfg,
  input  logic [127:0] window_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pass_start,
  input  logic [10:0] pass_line,
  input  logic        window_valid,
  input  logic        pass_done,
  output logic        ready,
  output logic        span_valid,
  output span_t       span,
  input  logic        span_ready,
  output logic        slot_overflow,
  output logic [15:0] line_cycles,
  output logic        line_cycles_valid
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int SLOT_BITS     = $clog2(WINDOW_SLOTS);
  localparam int COUNT_BITS    = $clog2(WINDOW_SLOTS + 1);
  localparam int OWNER_BITS    = SLOT_BITS + 1;
  localparam int ENTRIES       = 2 * WINDOW_SLOTS + 1;
  localparam int ENTRY_BITS    = $clog2(ENTRIES + 1);
  localparam int COLUMN        = TILE % 3;
  localparam int ROW           = TILE / 3;
  localparam int LINE_PAIRS    = TILE_WIDTH / 2;
  localparam int LAST_GROUP    = LINE_GROUPS - 1;

  localparam logic [12:0]           COLUMN_PAIRS = 13'(COLUMN * LINE_PAIRS);
  localparam logic [12:0]           ROW_LINES    = 13'(ROW * TILE_HEIGHT);
  localparam logic [9:0]            LINE_END     = 10'(LINE_PAIRS);
  localparam logic [COUNT_BITS-1:0] FULL         = COUNT_BITS'(WINDOW_SLOTS);

  // Owner code: bit SLOT_BITS set means background.
  typedef logic [OWNER_BITS-1:0] owner_t;

  localparam owner_t BACKGROUND = owner_t'(1) << SLOT_BITS;

  typedef struct packed {
    logic [9:0]  first;
    logic [9:0]  last;
    logic [1:0]  source;
    logic [10:0] src_first;
    logic [11:0] src_line;
  } slot_t;

  typedef struct packed {
    logic [9:0] start;
    owner_t     owner;
  } boundary_t;

  // ----------------------------------------------------------------
  // Line setup
  // ----------------------------------------------------------------

  logic [12:0] tile_left;
  logic [12:0] tile_right;
  logic [12:0] wall_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_left  <= '0;
      tile_right <= '0;
      wall_line  <= '0;
    end else if (pass_start) begin
      tile_left  <= COLUMN_PAIRS + 13'(cfg.bezel_x[TILE][12:1]);
      tile_right <= COLUMN_PAIRS + 13'(cfg.bezel_x[TILE][12:1]) + 13'(LINE_PAIRS);
      wall_line  <= ROW_LINES + 13'(cfg.bezel_y[TILE]) + 13'(pass_line);
    end
  end

  // ----------------------------------------------------------------
  // Crossing test, stage 1
  // ----------------------------------------------------------------

  // Window fields in pairs (x, width and crop x are even)
  logic [11:0] window_x;
  logic [11:0] window_width;
  logic [11:0] window_y;
  logic [11:0] window_height;
  logic [1:0]  window_source;
  logic        window_enable;
  logic [10:0] window_crop_x;
  logic [11:0] window_crop_y;

  assign window_x      = window_data[12:1];
  assign window_width  = window_data[28:17];
  assign window_y      = window_data[43:32];
  assign window_height = window_data[59:48];
  assign window_source = window_data[62:61];
  assign window_enable = window_data[63];
  assign window_crop_x = window_data[75:65];
  assign window_crop_y = window_data[91:80];

  logic        cross1_valid;
  logic        cross1_live;
  logic [12:0] cross1_left;
  logic [12:0] cross1_right;
  logic [12:0] cross1_top;
  logic [12:0] cross1_bottom;
  logic [9:0]  cross1_first;
  logic [9:0]  cross1_last;
  logic [10:0] cross1_skip;
  logic [11:0] cross1_row;
  logic [1:0]  cross1_source;
  logic [10:0] cross1_crop_x;
  logic [11:0] cross1_crop_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross1_valid  <= 1'b0;
      cross1_live   <= 1'b0;
      cross1_left   <= '0;
      cross1_right  <= '0;
      cross1_top    <= '0;
      cross1_bottom <= '0;
      cross1_first  <= '0;
      cross1_last   <= '0;
      cross1_skip   <= '0;
      cross1_row    <= '0;
      cross1_source <= '0;
      cross1_crop_x <= '0;
      cross1_crop_y <= '0;
    end else begin
      cross1_valid  <= window_valid & ~clear;
      cross1_live   <= window_enable & (window_source != 2'd3) & (window_width != '0) & (window_height != '0);
      cross1_left   <= 13'(window_x);
      cross1_right  <= 13'(window_x) + 13'(window_width);
      cross1_top    <= 13'(window_y);
      cross1_bottom <= 13'(window_y) + 13'(window_height);
      cross1_first  <= 10'(13'(window_x) - tile_left);
      cross1_last   <= 10'(13'(window_x) + 13'(window_width) - tile_left);
      cross1_skip   <= 11'(tile_left - 13'(window_x));
      cross1_row    <= 12'(wall_line - 13'(window_y));
      cross1_source <= window_source;
      cross1_crop_x <= window_crop_x;
      cross1_crop_y <= window_crop_y;
    end
  end

  // ----------------------------------------------------------------
  // Crossing test, stage 2
  // ----------------------------------------------------------------

  logic  cross1_hit;
  logic  cross1_clip_left;
  logic  cross1_clip_right;
  slot_t cross1_slot;

  assign cross1_hit = cross1_valid
                    & cross1_live
                    & (wall_line >= cross1_top)
                    & (wall_line < cross1_bottom)
                    & (cross1_left < tile_right)
                    & (cross1_right > tile_left);

  assign cross1_clip_left  = cross1_left <= tile_left;
  assign cross1_clip_right = cross1_right >= tile_right;

  assign cross1_slot.first     = cross1_clip_left ? 10'd0 : cross1_first;
  assign cross1_slot.last      = cross1_clip_right ? LINE_END : cross1_last;
  assign cross1_slot.source    = cross1_source;
  assign cross1_slot.src_first = cross1_crop_x + (cross1_clip_left ? cross1_skip : 11'd0);
  assign cross1_slot.src_line  = cross1_row + cross1_crop_y;

  logic  cross2_hit;
  slot_t cross2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross2_hit  <= 1'b0;
      cross2_slot <= '0;
    end else begin
      cross2_hit  <= cross1_hit & ~clear;
      cross2_slot <= cross1_slot;
    end
  end

  // ----------------------------------------------------------------
  // Slot bank
  // ----------------------------------------------------------------

  logic [COUNT_BITS-1:0] slot_count;
  slot_t [WINDOW_SLOTS-1:0] slots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count    <= '0;
      slot_overflow <= 1'b0;
    end else begin
      slot_overflow <= 1'b0;
      if (clear || pass_start) begin
        slot_count <= '0;
      end else if (cross2_hit) begin
        if (slot_count == FULL) begin
          slot_overflow <= 1'b1;
        end else begin
          slot_count <= slot_count + 1'b1;
        end
      end
    end
  end

  // Each slot is written once per line, so its registers sit behind
  // their own clock gate instead of a load multiplexer.
  for (genvar i = 0; i < WINDOW_SLOTS; i++) begin : g_slot
    logic  slot_clk;
    logic  slot_load;
    slot_t slot_q;

    assign slot_load = cross2_hit & (slot_count == COUNT_BITS'(i));

    vwc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= cross2_slot;
      end
    end

    assign slots[i] = slot_q;
  end

  // ----------------------------------------------------------------
  // Line control
  // ----------------------------------------------------------------

  logic       busy;
  logic [1:0] done_delay;
  logic       group_active;
  logic [7:0] group;
  logic [15:0] cycle_count;
  logic       finished;
  logic       output_empty;

  assign ready = ~busy;

  // The last window needs two more cycles to reach its slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      done_delay        <= '0;
      group_active      <= 1'b0;
      group             <= '0;
      cycle_count       <= '0;
      line_cycles       <= '0;
      line_cycles_valid <= 1'b0;
    end else begin
      line_cycles_valid <= 1'b0;
      if (clear) begin
        busy         <= 1'b0;
        done_delay   <= '0;
        group_active <= 1'b0;
        group        <= '0;
        cycle_count  <= '0;
      end else begin
        done_delay <= {done_delay[0], pass_done};

        if (pass_start) begin
          busy <= 1'b1;
        end else if (finished && output_empty) begin
          busy <= 1'b0;
        end

        if (done_delay[1]) begin
          group_active <= 1'b1;
          group        <= '0;
          cycle_count  <= 16'd1;
        end else if (group_active) begin
          group       <= group + 1'b1;
          cycle_count <= cycle_count + 1'b1;
          if (group == 8'(LAST_GROUP)) begin
            group_active      <= 1'b0;
            line_cycles       <= cycle_count;
            line_cycles_valid <= 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Coverage masks
  // ----------------------------------------------------------------

  logic                          mask_valid;
  logic                          mask_last;
  logic [7:0]                    mask_group;
  logic [WINDOW_SLOTS-1:0][3:0]  mask;
  logic [WINDOW_SLOTS-1:0][3:0]  mask_next;

  for (genvar i = 0; i < WINDOW_SLOTS; i++) begin : g_mask
    logic       slot_live;
    logic [3:0] from_first;
    logic [3:0] until_last;

    assign from_first = (group > slots[i].first[9:2])  ? 4'b1111
                      : (group == slots[i].first[9:2]) ? 4'b1111 << slots[i].first[1:0]
                      : 4'b0000;
    assign until_last = (group < slots[i].last[9:2])   ? 4'b1111
                      : (group == slots[i].last[9:2])  ? ~(4'b1111 << slots[i].last[1:0])
                      : 4'b0000;
    assign slot_live  = COUNT_BITS'(i) < slot_count;

    assign mask_next[i] = slot_live ? from_first & until_last : 4'b0000;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      mask_last  <= 1'b0;
      mask_group <= '0;
      mask       <= '0;
    end else begin
      mask_valid <= group_active & ~clear;
      mask_last  <= group == 8'(LAST_GROUP);
      mask_group <= group;
      mask       <= mask_next;
    end
  end

  // ----------------------------------------------------------------
  // Priority per pair
  // ----------------------------------------------------------------

  logic             owner_valid;
  logic             owner_last;
  logic [7:0]       owner_group;
  owner_t [3:0]     owner;
  owner_t [3:0]     owner_next;

  // Slot 0 holds the highest window index, so the lowest set slot wins.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      owner_next[j] = BACKGROUND;
      for (int i = WINDOW_SLOTS - 1; i >= 0; i--) begin
        if (mask[i][j]) begin
          owner_next[j] = owner_t'(i);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= 1'b0;
      owner_last  <= 1'b0;
      owner_group <= '0;
      owner       <= '0;
    end else begin
      owner_valid <= mask_valid & ~clear;
      owner_last  <= mask_last;
      owner_group <= mask_group;
      owner       <= owner_next;
    end
  end

  // ----------------------------------------------------------------
  // Span starts
  // ----------------------------------------------------------------

  owner_t          previous_owner;
  logic [3:0]      starts;
  boundary_t [3:0] found_next;
  logic [2:0]      found_count_next;

  assign starts[0] = (owner_group == 8'd0) | (owner[0] != previous_owner);
  assign starts[1] = owner[1] != owner[0];
  assign starts[2] = owner[2] != owner[1];
  assign starts[3] = owner[3] != owner[2];

  always_comb begin
    found_next       = '0;
    found_count_next = '0;
    for (int j = 0; j < 4; j++) begin
      if (starts[j]) begin
        found_next[found_count_next[1:0]] = '{start: {owner_group, 2'(j)}, owner: owner[j]};
        found_count_next                  = found_count_next + 1'b1;
      end
    end
  end

  logic            found_valid;
  logic            found_last;
  boundary_t [3:0] found;
  logic [2:0]      found_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_owner <= '0;
      found_valid    <= 1'b0;
      found_last     <= 1'b0;
      found          <= '0;
      found_count    <= '0;
    end else begin
      if (owner_valid) begin
        previous_owner <= owner[3];
      end
      found_valid <= owner_valid & ~clear;
      found_last  <= owner_last;
      found       <= found_next;
      found_count <= found_count_next;
    end
  end

  // ----------------------------------------------------------------
  // Span buffer
  // ----------------------------------------------------------------

  // A line starts with the buffer empty and never holds more than
  // ENTRIES boundaries, so both pointers run from 0 without wrapping.
  boundary_t             entries [ENTRIES];
  logic [ENTRY_BITS-1:0] write_count;
  logic [ENTRY_BITS-1:0] read_count;
  logic                  line_done;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [ENTRY_BITS-1:0] offset;

    assign offset = ENTRY_BITS'(i) - write_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else if (found_valid && (offset < ENTRY_BITS'(found_count))) begin
        entries[i] <= found[offset[1:0]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      line_done   <= 1'b0;
    end else if (clear || pass_start) begin
      write_count <= '0;
      line_done   <= 1'b0;
    end else if (found_valid) begin
      write_count <= write_count + ENTRY_BITS'(found_count);
      if (found_last) begin
        line_done <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Span read-out
  // ----------------------------------------------------------------

  logic      have_entry;
  boundary_t head;
  boundary_t previous;
  logic      previous_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t     previous_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign have_entry = read_count < write_count;

  // A mux over the real slots only, so that owner codes past the last slot
  // select zeros rather than an unknown.
  always_comb begin
    previous_slot = '0;
    for (int i = 0; i < WINDOW_SLOTS; i++) begin
      if (previous.owner[SLOT_BITS-1:0] == SLOT_BITS'(i)) begin
        previous_slot = slots[i];
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_count == ENTRY_BITS'(i)) begin
        head = entries[i];
      end
    end
  end

  logic        pend_valid;
  logic        pend_bg;
  logic [9:0]  pend_start;
  logic [9:0]  pend_end;
  logic [9:0]  pend_first;
  logic [1:0]  pend_source;
  logic [10:0] pend_src_first;
  logic [11:0] pend_src_line;
  logic        pend_move;
  logic        pend_load;
  logic        read_step;
  logic        emit;
  logic [9:0]  emit_end;

  logic        output_valid_q;
  logic        output_take;

  assign span_valid   = output_valid_q;
  assign output_empty = ~pend_valid & ~output_valid_q;

  assign output_take = ~output_valid_q | span_ready;
  assign pend_move   = pend_valid & output_take;
  assign pend_load   = ~pend_valid | pend_move;

  // A boundary closes the span before it; line end closes the last one.
  assign read_step = pend_load & have_entry;
  assign emit      = pend_load & previous_valid & (have_entry | line_done);
  assign emit_end  = have_entry ? head.start : LINE_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count     <= '0;
      previous       <= '0;
      previous_valid <= 1'b0;
      finished       <= 1'b0;
    end else if (clear || pass_start) begin
      read_count     <= '0;
      previous_valid <= 1'b0;
      finished       <= 1'b0;
    end else if (read_step) begin
      read_count     <= read_count + 1'b1;
      previous       <= head;
      previous_valid <= 1'b1;
    end else if (emit) begin
      previous_valid <= 1'b0;
      finished       <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_bg    <= 1'b0;
      pend_start <= '0;
      pend_end       <= '0;
      pend_first     <= '0;
      pend_source    <= '0;
      pend_src_first <= '0;
      pend_src_line  <= '0;
    end else if (clear) begin
      pend_valid <= 1'b0;
    end else if (pend_load) begin
      pend_valid <= emit;
      pend_bg    <= previous.owner[SLOT_BITS];
      pend_start <= previous.start;
      pend_end       <= emit_end;
      pend_first     <= previous_slot.first;
      pend_source    <= previous_slot.source;
      pend_src_first <= previous_slot.src_first;
      pend_src_line  <= previous_slot.src_line;
    end
  end

  // ----------------------------------------------------------------
  // Queue entry
  // ----------------------------------------------------------------

  span_t span_next;

  always_comb begin
    span_next          = '0;
    span_next.bg       = pend_bg;
    span_next.tile_x   = {pend_start, 1'b0};
    span_next.length   = {pend_end - pend_start, 1'b0};
    if (!pend_bg) begin
      span_next.source   = pend_source;
      span_next.src_x    = {pend_src_first + 11'(pend_start - pend_first), 1'b0};
      span_next.src_line = pend_src_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      span           <= '0;
    end else if (clear) begin
      output_valid_q <= 1'b0;
    end else if (output_take) begin
      output_valid_q <= pend_valid;
      span           <= span_next;
    end
  end

endmodule
