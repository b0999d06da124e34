// ------------------------------------------------------------------
// vwc_mem_port.sv   Memory request arbiter and port registers
// ------------------------------------------------------------------

module vwc_mem_port
  import vwc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [27:0]        wr_addr,
  input  logic [127:0]       wr_data,
  input  logic [1:0]         wr_source,
  output logic [2:0]         wr_sent,
  input  logic [2:0]         in_fifo_above_half,
  input  logic [5:0]         rd_valid,
  input  logic [5:0][27:0]   rd_addr,
  output logic [5:0]         rd_ready,
  output logic               rsp_valid,
  output logic [127:0]       rsp_data,
  output logic [2:0]         rsp_tile,
  input  logic               rsp_ready,
  output logic               reads_idle,
  output logic               mem_req_valid,
  output logic               mem_req_write,
  output logic [27:0]        mem_req_addr,
  output logic [127:0]       mem_req_wdata,
  input  logic               mem_req_ready,
  input  logic               mem_rsp_valid,
  input  logic [127:0]       mem_rsp_data,
  output logic               mem_rsp_ready
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int TRACK_BITS = $clog2(MAX_READS);
  localparam int RETURN_DEPTH = 3;

  typedef struct packed {
    logic         write;
    logic [1:0]   source;
    logic [27:0]  addr;
    logic [127:0] data;
  } request_t;

  // ----------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------

  logic [TRACK_BITS:0] reads_held;
  logic                read_room;
  logic [5:0]          read_request;
  logic [5:0]          read_turn;
  logic [5:0]          read_grant;
  logic                write_grant;
  logic                launch_room;
  logic                write_urgent;

  assign read_room    = reads_held < (TRACK_BITS + 1)'(MAX_READS);
  assign read_request = read_room ? rd_valid : 6'd0;
  assign write_urgent = wr_valid & (|in_fifo_above_half);

  // Round robin over the fetch engines from the one after the last served
  always_comb begin
    read_grant  = '0;
    write_grant = 1'b0;
    if (launch_room) begin
      if (write_urgent) begin
        write_grant = 1'b1;
      end else if (|read_request) begin
        for (int k = 5; k >= 0; k--) begin
          for (int t = 0; t < TILES; t++) begin
            if (read_request[(t + k) % TILES] && read_turn[t]) begin
              read_grant = '0;
              read_grant[(t + k) % TILES] = 1'b1;
            end
          end
        end
      end else begin
        write_grant = wr_valid;
      end
    end
  end

  assign wr_ready = write_grant;
  assign rd_ready = read_grant;

  logic [2:0] grant_tile;
  request_t   granted;

  always_comb begin
    grant_tile    = '0;
    granted.write = write_grant;
    granted.source = wr_source;
    granted.addr  = wr_addr;
    granted.data  = wr_data;
    for (int t = 0; t < TILES; t++) begin
      if (read_grant[t]) begin
        grant_tile   = 3'(t);
        granted.addr = rd_addr[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn <= 6'b000001;
    end else if (|read_grant) begin
      read_turn <= {read_grant[4:0], read_grant[5]};
    end
  end

  // ----------------------------------------------------------------
  // Launch queue and request port registers
  // ----------------------------------------------------------------

  // The queue holds two requests so that the arbiter works from
  // registered state while mem_req_ready only enables the port
  // registers.
  request_t [1:0] launch;
  logic           launch_write;
  logic           launch_read;
  logic [1:0]     launch_used;
  logic           launch_push;
  logic           launch_pop;

  assign launch_room = launch_used != 2'd2;
  assign launch_push = write_grant | (|read_grant);
  assign launch_pop  = (launch_used != 2'd0) & (~mem_req_valid | mem_req_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch       <= '0;
      launch_write <= 1'b0;
      launch_read  <= 1'b0;
      launch_used  <= '0;
    end else begin
      if (launch_push) begin
        launch[launch_write] <= granted;
        launch_write         <= ~launch_write;
      end
      if (launch_pop) begin
        launch_read <= ~launch_read;
      end
      launch_used <= launch_used + 2'(launch_push) - 2'(launch_pop);
    end
  end

  logic [1:0] port_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      mem_req_addr  <= '0;
      mem_req_wdata <= '0;
      port_source   <= '0;
    end else if (launch_pop) begin
      mem_req_valid <= 1'b1;
      mem_req_write <= launch[launch_read].write;
      mem_req_addr  <= launch[launch_read].addr;
      mem_req_wdata <= launch[launch_read].data;
      port_source   <= launch[launch_read].source;
    end else if (mem_req_ready) begin
      mem_req_valid <= 1'b0;
    end
  end

  // Writes transferred, by source, for the frame store's publication
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_sent <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        wr_sent[source] <= mem_req_valid & mem_req_ready & mem_req_write & (port_source == 2'(source));
      end
    end
  end

  // ----------------------------------------------------------------
  // Tile of every read in flight
  // ----------------------------------------------------------------

  logic [MAX_READS-1:0][2:0] read_tile;
  logic [TRACK_BITS-1:0]     tile_write;
  logic [TRACK_BITS-1:0]     tile_read;
  logic                      return_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tile  <= '0;
      tile_write <= '0;
      tile_read  <= '0;
      reads_held <= '0;
      reads_idle <= 1'b1;
    end else begin
      if (|read_grant) begin
        read_tile[tile_write] <= grant_tile;
        tile_write            <= tile_write + 1'b1;
      end
      if (return_take) begin
        tile_read <= tile_read + 1'b1;
      end
      reads_held <= reads_held + (TRACK_BITS + 1)'(|read_grant) - (TRACK_BITS + 1)'(return_take);
      reads_idle <= (reads_held == '0) & ~(|read_grant);
    end
  end

  assign rsp_tile = read_tile[tile_read];

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------

  logic         return_in_valid;
  logic [127:0] return_in_data;
  logic [127:0] return_buffer [RETURN_DEPTH];
  logic [1:0]   return_write;
  logic [1:0]   return_read;
  logic [1:0]   return_used;
  logic [1:0]   return_used_next;

  assign rsp_valid   = return_used != 2'd0;

  always_comb begin
    rsp_data = return_buffer[0];
    for (int i = 1; i < RETURN_DEPTH; i++) begin
      if (return_read == 2'(i)) begin
        rsp_data = return_buffer[i];
      end
    end
  end
  assign return_take = rsp_valid & rsp_ready;

  assign return_used_next = return_used + 2'(return_in_valid) - 2'(return_take);

  // mem_rsp_ready is a register, so it is raised only when the buffer
  // can also take the word that arrives in the cycle it is raised.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_in_valid <= 1'b0;
      return_in_data  <= '0;
      return_write    <= '0;
      return_read     <= '0;
      return_used     <= '0;
      mem_rsp_ready   <= 1'b0;
      for (int i = 0; i < RETURN_DEPTH; i++) begin
        return_buffer[i] <= '0;
      end
    end else begin
      return_in_valid <= mem_rsp_valid & mem_rsp_ready;
      return_in_data  <= mem_rsp_data;
      if (return_in_valid) begin
        return_buffer[return_write] <= return_in_data;
        return_write                <= (return_write == 2'(RETURN_DEPTH - 1)) ? 2'd0 : return_write + 1'b1;
      end
      if (return_take) begin
        return_read <= (return_read == 2'(RETURN_DEPTH - 1)) ? 2'd0 : return_read + 1'b1;
      end
      return_used   <= return_used_next;
      mem_rsp_ready <= 3'(return_used_next) + 3'(mem_rsp_ready) + 3'd1 <= 3'(RETURN_DEPTH);
    end
  end

endmodule
