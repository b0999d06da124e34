// ------------------------------------------------------------------
// vwc_line_queue.sv   Line-request queue with six span regions
// ------------------------------------------------------------------

module vwc_line_queue
  import vwc_pkg::*;
#(
  parameter int WINDOW_SLOTS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [5:0]      span_valid,
  input  span_t [5:0]     span,
  output logic [5:0]      span_ready,
  output logic [5:0]      region_room,
  input  logic [5:0]      fetch_ready,
  output logic [5:0]      fetch_valid,
  output span_t           fetch_span
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int          LINE_SPANS = 2 * WINDOW_SLOTS + 1;
  localparam logic [5:0]  ROOM_LIMIT = 6'(REGION_SPANS - LINE_SPANS);
  localparam logic [5:0]  LAST_ENTRY = 6'(REGION_SPANS - 1);

  typedef logic [5:0] index_t;

  function automatic logic [7:0] region_base(input int tile);
    return 8'(REGION_SPANS * tile);
  endfunction

  // ----------------------------------------------------------------
  // Region state
  // ----------------------------------------------------------------

  index_t [5:0] write_index;
  index_t [5:0] read_index;
  index_t [5:0] used;
  logic   [5:0] read_pending;
  logic   [5:0] write_grant;
  logic   [5:0] read_grant;

  index_t [5:0] used_next;

  for (genvar t = 0; t < TILES; t++) begin : g_region
    assign used_next[t] = used[t] + 6'(write_grant[t]) - 6'(read_grant[t]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index[t]  <= '0;
        read_index[t]   <= '0;
        used[t]         <= '0;
        region_room[t]  <= 1'b1;
        read_pending[t] <= 1'b0;
      end else if (clear) begin
        write_index[t]  <= '0;
        read_index[t]   <= '0;
        used[t]         <= '0;
        region_room[t]  <= 1'b1;
        read_pending[t] <= 1'b0;
      end else begin
        if (write_grant[t]) begin
          write_index[t] <= (write_index[t] == LAST_ENTRY) ? '0 : write_index[t] + 1'b1;
        end
        if (read_grant[t]) begin
          read_index[t] <= (read_index[t] == LAST_ENTRY) ? '0 : read_index[t] + 1'b1;
        end
        used[t] <= used_next[t];
        region_room[t] <= used[t] <= ROOM_LIMIT;
        if (read_grant[t]) begin
          read_pending[t] <= 1'b1;
        end else if (fetch_valid[t]) begin
          read_pending[t] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Write arbiter
  // ----------------------------------------------------------------

  logic [5:0] write_turn;

  // Round robin: the tile after the last one served goes first.
  always_comb begin
    write_grant = '0;
    for (int k = 5; k >= 0; k--) begin
      for (int t = 0; t < TILES; t++) begin
        if (span_valid[(t + k) % TILES] && write_turn[t]) begin
          write_grant = '0;
          write_grant[(t + k) % TILES] = 1'b1;
        end
      end
    end
  end

  assign span_ready = write_grant;

  logic        queue_write;
  logic [7:0]  queue_write_addr;
  logic [63:0] queue_write_data;
  span_t       write_span;
  logic [7:0]  write_addr_next;

  always_comb begin
    write_span      = '0;
    write_addr_next = '0;
    for (int t = 0; t < TILES; t++) begin
      if (write_grant[t]) begin
        write_span      = span[t];
        write_addr_next = region_base(t) + 8'(write_index[t]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn       <= 6'b000001;
      queue_write      <= 1'b0;
      queue_write_addr <= '0;
      queue_write_data <= '0;
    end else begin
      queue_write <= |write_grant & ~clear;
      if (|write_grant) begin
        write_turn       <= {write_grant[4:0], write_grant[5]};
        queue_write_addr <= write_addr_next;
        queue_write_data <= {15'd0,
                             write_span.src_line,
                             write_span.src_x,
                             write_span.length,
                             write_span.tile_x,
                             write_span.source,
                             write_span.bg};
      end
    end
  end

  // ----------------------------------------------------------------
  // Read arbiter
  // ----------------------------------------------------------------

  logic [5:0] read_request;
  logic [5:0] read_turn;
  logic       queue_read;
  logic [7:0] queue_read_addr;
  logic [7:0] read_addr_next;

  for (genvar t = 0; t < TILES; t++) begin : g_request
    assign read_request[t] = fetch_ready[t] & ~read_pending[t] & (used[t] != '0);
  end

  // One read per two cycles: the port rests in the cycle after a read.
  always_comb begin
    read_grant = '0;
    if (!queue_read && !clear) begin
      for (int k = 5; k >= 0; k--) begin
        for (int t = 0; t < TILES; t++) begin
          if (read_request[(t + k) % TILES] && read_turn[t]) begin
            read_grant = '0;
            read_grant[(t + k) % TILES] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    read_addr_next = '0;
    for (int t = 0; t < TILES; t++) begin
      if (read_grant[t]) begin
        read_addr_next = region_base(t) + 8'(read_index[t]);
      end
    end
  end

  logic [5:0]  read_tile [4];
  logic [31:0] queue_lo_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] queue_hi_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [48:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn       <= 6'b000001;
      queue_read      <= 1'b0;
      queue_read_addr <= '0;
      read_tile[0]    <= '0;
      read_tile[1]    <= '0;
      read_tile[2]    <= '0;
      read_tile[3]    <= '0;
      read_data       <= '0;
    end else begin
      queue_read   <= |read_grant;
      read_tile[0] <= read_grant;
      read_tile[1] <= clear ? '0 : read_tile[0];
      read_tile[2] <= clear ? '0 : read_tile[1];
      read_tile[3] <= clear ? '0 : read_tile[2];
      read_data    <= {queue_hi_data[16:0], queue_lo_data};
      if (|read_grant) begin
        read_turn       <= {read_grant[4:0], read_grant[5]};
        queue_read_addr <= read_addr_next;
      end
    end
  end

  // The data register loads on the second edge after the read, with
  // no logic in front of it, so the span is decoded after it.
  assign fetch_valid         = clear ? '0 : read_tile[3];
  assign fetch_span.bg       = read_data[0];
  assign fetch_span.source   = read_data[2:1];
  assign fetch_span.tile_x   = read_data[13:3];
  assign fetch_span.length   = read_data[24:14];
  assign fetch_span.src_x    = read_data[36:25];
  assign fetch_span.src_line = read_data[48:37];

  // ----------------------------------------------------------------
  // Queue RAM, two halves side by side
  // ----------------------------------------------------------------

  vwc_sram_2p_256x32 #(
    .TWO_CYCLE_READ (1'b1)
  ) u_queue_lo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (queue_write),
    .wr_addr  (queue_write_addr),
    .wr_data  (queue_write_data[31:0]),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (queue_read),
    .rd_addr  (queue_read_addr),
    .rd_data  (queue_lo_data)
  );

  vwc_sram_2p_256x32 #(
    .TWO_CYCLE_READ (1'b1)
  ) u_queue_hi (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (queue_write),
    .wr_addr  (queue_write_addr),
    .wr_data  (queue_write_data[63:32]),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (queue_read),
    .rd_addr  (queue_read_addr),
    .rd_data  (queue_hi_data)
  );

endmodule
