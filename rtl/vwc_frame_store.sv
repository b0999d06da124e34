// ------------------------------------------------------------------
// vwc_frame_store.sv   Input FIFO readers, packing and buffer roles
// ------------------------------------------------------------------

module vwc_frame_store
  import vwc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  cfg_t                      cfg,
  input  logic                      frame_start,
  input  logic [SOURCES-1:0]        vin_in_reset,

  output logic [SOURCES-1:0]        fifo_rd_en,
  input  logic [SOURCES-1:0][31:0]  fifo_rd_data,
  input  logic [SOURCES-1:0]        fifo_rd_valid,
  input  logic [SOURCES-1:0]        fifo_rd_empty,
  input  logic [SOURCES-1:0][9:0]   fifo_rd_used,

  output logic                      wr_valid,
  input  logic                      wr_ready,
  output logic [27:0]               wr_addr,
  output logic [127:0]              wr_data,
  output logic [1:0]                wr_source,
  input  logic [SOURCES-1:0]        wr_sent,

  output logic [SOURCES-1:0]        in_fifo_above_half,
  output logic [SOURCES-1:0][1:0]   rd_buf,
  output logic [SOURCES-1:0][31:0]  src_status
);

  localparam int          QUEUE_DEPTH = 4;
  localparam logic [31:0] PAD_PAIR    = 32'h1080_1080;

  typedef enum logic [1:0] {
    SYNC   = 2'd0,
    ACTIVE = 2'd1,
    PAD    = 2'd2
  } mode_t;

  logic [SOURCES-1:0]         pend_valid;
  logic [SOURCES-1:0][27:0]   pend_addr;
  logic [SOURCES-1:0][127:0]  pend_data;
  logic [SOURCES-1:0]         pend_take;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source

    // ----------------------------------------------------------------
    // FIFO reads
    // ----------------------------------------------------------------

    // The reader keeps no more words in flight than the queue can take,
    // and never reads in the cycle after a read (two-cycle SRAM read).
    logic       read;
    logic       read_last_q;
    logic [1:0] inflight_q;
    logic [2:0] queue_count_q;
    logic       pop;

    assign read = ~fifo_rd_empty[s]
                & ~read_last_q
                & ~vin_in_reset[s]
                & ({1'b0, queue_count_q} + {2'b00, inflight_q} < 4'(QUEUE_DEPTH));

    assign fifo_rd_en[s] = read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_last_q <= 1'b0;
        inflight_q  <= '0;
      end else if (vin_in_reset[s]) begin
        read_last_q <= 1'b0;
        inflight_q  <= '0;
      end else begin
        read_last_q <= read;
        inflight_q  <= inflight_q + {1'b0, read} - {1'b0, fifo_rd_valid[s]};
      end
    end

    // ----------------------------------------------------------------
    // Word queue
    // ----------------------------------------------------------------

    logic [QUEUE_DEPTH-1:0][31:0] queue_q;
    logic [1:0]                   queue_head_q;
    logic [1:0]                   queue_tail_q;
    logic [31:0]                  head;
    logic                         head_valid;

    assign head       = queue_q[queue_head_q];
    assign head_valid = queue_count_q != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_q <= '0;
      end else if (fifo_rd_valid[s]) begin
        queue_q[queue_tail_q] <= fifo_rd_data[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_head_q  <= '0;
        queue_tail_q  <= '0;
        queue_count_q <= '0;
      end else if (vin_in_reset[s]) begin
        queue_head_q  <= '0;
        queue_tail_q  <= '0;
        queue_count_q <= '0;
      end else begin
        queue_head_q  <= queue_head_q + {1'b0, pop};
        queue_tail_q  <= queue_tail_q + {1'b0, fifo_rd_valid[s]};
        queue_count_q <= queue_count_q + {2'b00, fifo_rd_valid[s]} - {2'b00, pop};
      end
    end

    // ----------------------------------------------------------------
    // Line and frame state
    // ----------------------------------------------------------------

    mode_t       mode_q;
    logic        blank_seen_q;
    logic        held_blank_q;
    logic [11:0] row_q;
    logic [27:0] line_addr_q;
    logic [27:0] write_addr_q;
    logic        write_carry_q;
    logic [27:0] line_next_q;
    logic [1:0]  line_carry_q;
    logic [1:0]  line_settle_q;
    logic [8:0]  word_index_q;
    logic [1:0]  slot_q;
    logic [3:0][31:0] packer_q;
    logic        full_q;

    logic        is_marker;
    logic        marker_loss;
    logic        marker_blank;
    logic        row_open;
    logic        line_short;
    logic [8:0]  width_words;
    logic [27:0] frame_base;
    logic        complete;
    logic        publish_wait_q;
    logic [2:0]  writes_out_q;

    logic [1:0]  role_read_q;
    logic [1:0]  role_newest_q;
    logic [1:0]  role_write_q;
    logic        newest_valid_q;
    logic [15:0] frames_q;

    assign is_marker    = head[15:8] == 8'hFF;
    assign marker_loss  = head[24];
    assign marker_blank = head[5];
    assign width_words  = cfg.src_width[s][11:3];
    assign row_open     = row_q < cfg.src_height[s];
    assign line_short   = row_open & (word_index_q < width_words);
    assign frame_base   = (role_write_q == 2'd2) ? cfg.src_base[s][2]
                        : (role_write_q == 2'd1) ? cfg.src_base[s][1]
                        : cfg.src_base[s][0];

    // Next line address
    //
    // The sum is formed in three parts with registered carries and is
    // complete three cycles after line_addr_q changes. A line is not
    // finished before then, which only holds the source in PAD.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_next_q  <= '0;
        line_carry_q <= '0;
      end else begin
        {line_carry_q[0], line_next_q[9:0]}   <= {1'b0, line_addr_q[9:0]} + {1'b0, cfg.src_stride[s][9:0]};
        {line_carry_q[1], line_next_q[18:10]} <= {1'b0, line_addr_q[18:10]} + 10'(cfg.src_stride[s][15:10]) + 10'(line_carry_q[0]);
        line_next_q[27:19]                    <= line_addr_q[27:19] + 9'(line_carry_q[1]);
      end
    end

    // Pop decision
    //
    // A full packer waits for the write channel, and every word behind it
    // waits in the queue. The next frame's markers also wait until the
    // finished frame is published, because its first line would take the
    // write buffer that is still to be replaced.
    always_comb begin
      pop = head_valid & ~full_q & ~vin_in_reset[s] & (mode_q != PAD) & ~publish_wait_q;
    end

    // Packed words
    logic pixel_taken;
    logic pad_fill;
    logic line_done;

    assign pixel_taken = pop & ~is_marker & (mode_q == ACTIVE) & line_short;
    assign pad_fill    = (mode_q == PAD) & line_short & ~full_q;
    assign line_done   = (mode_q == PAD) & ~line_short & ~full_q & (line_settle_q == 2'd0);

    // Publication
    //
    // A finished frame is published only once the memory port has
    // transferred its last write. Words handed to the write channel are
    // counted until the port reports them sent, through a vin reset too,
    // since they still reach the write buffer.
    assign complete = publish_wait_q & (writes_out_q == 3'd0) & ~vin_in_reset[s];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        writes_out_q <= '0;
      end else begin
        writes_out_q <= writes_out_q + 3'(pend_take[s]) - 3'(wr_sent[s]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        publish_wait_q <= 1'b0;
      end else if (vin_in_reset[s] | complete) begin
        publish_wait_q <= 1'b0;
      end else if (line_done & held_blank_q) begin
        publish_wait_q <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mode_q        <= SYNC;
        blank_seen_q  <= 1'b0;
        held_blank_q  <= 1'b0;
        row_q         <= '0;
        line_addr_q   <= '0;
        write_addr_q  <= '0;
        write_carry_q <= 1'b0;
        line_settle_q <= '0;
        word_index_q  <= '0;
        slot_q        <= '0;
        packer_q      <= '0;
        full_q        <= 1'b0;
      end else if (vin_in_reset[s]) begin
        mode_q       <= SYNC;
        blank_seen_q <= 1'b0;
        slot_q       <= '0;
        full_q       <= 1'b0;
      end else begin

        // Write address high half, one cycle after a low-half wrap
        write_carry_q <= 1'b0;
        if (write_carry_q) begin
          write_addr_q[27:14] <= write_addr_q[27:14] + 14'd1;
        end
        if (line_settle_q != 2'd0) begin
          line_settle_q <= line_settle_q - 2'd1;
        end

        // Marker from the capture unit
        if (pop & is_marker) begin
          blank_seen_q <= marker_blank & ~marker_loss;
          if (marker_loss) begin
            mode_q <= SYNC;
          end else if (mode_q == ACTIVE) begin
            mode_q       <= PAD;
            held_blank_q <= marker_blank;
          end else if (~marker_blank & blank_seen_q) begin
            mode_q        <= ACTIVE;
            row_q         <= '0;
            line_addr_q   <= frame_base;
            write_addr_q  <= frame_base;
            write_carry_q <= 1'b0;
            line_settle_q <= 2'd3;
            word_index_q  <= '0;
            slot_q        <= '0;
          end
        end

        // Pixel pair
        if (pixel_taken) begin
          packer_q[slot_q] <= head;
          slot_q           <= slot_q + 2'd1;
          if (slot_q == 2'd3) begin
            full_q       <= 1'b1;
            word_index_q <= word_index_q + 9'd1;
          end
        end

        // Line padding
        if (pad_fill) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (2'(lane) >= slot_q) begin
              packer_q[lane] <= PAD_PAIR;
            end
          end
          full_q       <= 1'b1;
          word_index_q <= word_index_q + 9'd1;
          slot_q       <= '0;
        end

        // Word handed to the write channel
        if (pend_take[s]) begin
          full_q             <= 1'b0;
          write_addr_q[13:0] <= write_addr_q[13:0] + 14'd1;
          write_carry_q      <= &write_addr_q[13:0];
        end

        // End of line
        if (line_done) begin
          if (held_blank_q) begin
            mode_q <= SYNC;
          end else begin
            mode_q       <= ACTIVE;
            word_index_q <= '0;
            slot_q       <= '0;
            if (row_open) begin
              row_q         <= row_q + 12'd1;
              line_addr_q   <= line_next_q;
              write_addr_q  <= line_next_q;
              write_carry_q <= 1'b0;
              line_settle_q <= 2'd3;
            end
          end
        end

      end
    end

    assign pend_valid[s] = full_q;
    assign pend_addr[s]  = write_addr_q;
    assign pend_data[s]  = packer_q;

    // ----------------------------------------------------------------
    // Buffer roles
    // ----------------------------------------------------------------

    // The reader move at an output frame start is applied before a frame
    // completion in the same cycle, and the writer then takes the buffer
    // that is neither read nor newest.
    logic [1:0] read_next;
    logic [1:0] newest_next;
    logic [1:0] write_next;

    always_comb begin
      read_next   = role_read_q;
      newest_next = role_newest_q;
      write_next  = role_write_q;
      if (frame_start & newest_valid_q) begin
        read_next = role_newest_q;
      end
      if (complete) begin
        newest_next = role_write_q;
        if ((read_next != 2'd0) & (newest_next != 2'd0)) begin
          write_next = 2'd0;
        end else if ((read_next != 2'd1) & (newest_next != 2'd1)) begin
          write_next = 2'd1;
        end else begin
          write_next = 2'd2;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        role_read_q    <= 2'd0;
        role_newest_q  <= 2'd0;
        role_write_q   <= 2'd1;
        newest_valid_q <= 1'b0;
        frames_q       <= '0;
      end else begin
        role_read_q   <= read_next;
        role_newest_q <= newest_next;
        role_write_q  <= write_next;
        if (complete) begin
          newest_valid_q <= 1'b1;
          frames_q       <= frames_q + 16'd1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) role_write_q != role_read_q)
      else $error("write buffer equals read buffer");

    // ----------------------------------------------------------------
    // Outputs
    // ----------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_fifo_above_half[s] <= 1'b0;
      end else begin
        in_fifo_above_half[s] <= fifo_rd_used[s] > 10'd256;
      end
    end

    assign rd_buf[s]     = role_read_q;
    assign src_status[s] = {frames_q, 9'd0, newest_valid_q, role_write_q, role_newest_q, role_read_q};

  end

  // ----------------------------------------------------------------
  // Write channel
  // ----------------------------------------------------------------

  logic [1:0] last_source_q;
  logic       out_load;
  logic [1:0] pick;
  logic       pick_valid;

  function automatic logic pend_valid_at(input logic [1:0] source);
    return (source == 2'd2) ? pend_valid[2] : (source == 2'd1) ? pend_valid[1] : pend_valid[0];
  endfunction

  // Round robin from the source after the last one served
  logic [1:0] next1;
  logic [1:0] next2;

  assign next1 = (last_source_q == 2'd2) ? 2'd0 : last_source_q + 2'd1;
  assign next2 = (next1 == 2'd2) ? 2'd0 : next1 + 2'd1;

  always_comb begin
    pick       = last_source_q;
    pick_valid = 1'b1;
    if (pend_valid_at(next1)) begin
      pick = next1;
    end else if (pend_valid_at(next2)) begin
      pick = next2;
    end else begin
      pick_valid = pend_valid_at(last_source_q);
    end
  end

  logic [27:0]  chosen_addr;
  logic [127:0] chosen_data;

  assign out_load    = pick_valid & (~wr_valid | wr_ready);
  assign chosen_addr = (pick == 2'd2) ? pend_addr[2] : (pick == 2'd1) ? pend_addr[1] : pend_addr[0];
  assign chosen_data = (pick == 2'd2) ? pend_data[2] : (pick == 2'd1) ? pend_data[1] : pend_data[0];

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      pend_take[source] = out_load & (pick == 2'(source));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid      <= 1'b0;
      wr_addr       <= '0;
      wr_data       <= '0;
      last_source_q <= '0;
    end else if (out_load) begin
      wr_valid      <= 1'b1;
      wr_addr       <= chosen_addr;
      wr_data       <= chosen_data;
      last_source_q <= pick;
    end else if (wr_ready) begin
      wr_valid      <= 1'b0;
    end
  end

  assign wr_source = last_source_q;

endmodule
