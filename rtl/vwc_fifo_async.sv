// ------------------------------------------------------------------
// vwc_fifo_async.sv   Dual-clock FIFO on a two-port SRAM
// ------------------------------------------------------------------

module vwc_fifo_async #(
  parameter int DEPTH_LOG2     = 9,
  parameter bit TWO_CYCLE_READ = 1'b1
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_clear,
  input  logic                wr_en,
  input  logic [31:0]         wr_data,
  output logic                wr_full,
  output logic [DEPTH_LOG2:0] wr_used,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                rd_clear,
  input  logic                rd_en,
  output logic [31:0]         rd_data,
  output logic                rd_valid,
  output logic                rd_empty,
  output logic [DEPTH_LOG2:0] rd_used
);

  localparam int                PTR_WIDTH = DEPTH_LOG2 + 1;
  localparam logic [PTR_WIDTH-1:0] DEPTH  = PTR_WIDTH'(1) << DEPTH_LOG2;

  function automatic logic [PTR_WIDTH-1:0] gray_to_binary(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] binary;
    binary[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [PTR_WIDTH-1:0] wr_ptr_q;
  logic [PTR_WIDTH-1:0] wr_ptr_next;
  logic [PTR_WIDTH-1:0] wr_gray_q;
  logic [PTR_WIDTH-1:0] rd_gray_sync;
  logic [PTR_WIDTH-1:0] rd_ptr_seen;
  logic                 push;

  logic [PTR_WIDTH-1:0] rd_ptr_q;
  logic [PTR_WIDTH-1:0] rd_ptr_next;
  logic [PTR_WIDTH-1:0] rd_gray_q;
  logic [PTR_WIDTH-1:0] wr_gray_sync;
  logic [PTR_WIDTH-1:0] wr_ptr_seen;
  logic                 pop;

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  assign push        = wr_en & ~wr_full & ~wr_clear;
  assign wr_ptr_next = wr_ptr_q + PTR_WIDTH'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
    end else if (push) begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  vwc_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  // Each side registers the decoded pointer of the other side once more
  // to keep the Gray decode out of the push and pop paths. The extra cycle
  // only delays the space and the entries that the other side returns.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_ptr_seen <= '0;
    end else if (wr_clear) begin
      rd_ptr_seen <= '0;
    end else begin
      rd_ptr_seen <= gray_to_binary(rd_gray_sync);
    end
  end

  assign wr_used     = wr_ptr_q - rd_ptr_seen;
  assign wr_full     = wr_used >= DEPTH;

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  assign pop         = rd_en & ~rd_empty & ~rd_clear;
  assign rd_ptr_next = rd_ptr_q + PTR_WIDTH'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_ptr_q  <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_ptr_q  <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  vwc_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_ptr_seen <= '0;
    end else if (rd_clear) begin
      wr_ptr_seen <= '0;
    end else begin
      wr_ptr_seen <= gray_to_binary(wr_gray_sync);
    end
  end

  assign rd_used     = wr_ptr_seen - rd_ptr_q;
  assign rd_empty    = wr_ptr_seen == rd_ptr_q;

  // ----------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------

  logic [31:0] ram_rdata;

  vwc_sram_2p_512x32 #(
    .TWO_CYCLE_READ (TWO_CYCLE_READ)
  ) u_ram (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (push),
    .wr_addr  (wr_ptr_q[DEPTH_LOG2-1:0]),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (pop),
    .rd_addr  (rd_ptr_q[DEPTH_LOG2-1:0]),
    .rd_data  (ram_rdata)
  );

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic read_q;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= pop;
    end
  end

  if (TWO_CYCLE_READ) begin : g_two_cycle

    // The macro output is taken on the second edge after the read, into a
    // free-running register with no logic in front of it (multicycle path
    // of two). rd_data holds the word only in the rd_valid cycle.
    logic        wait_q;
    logic        valid_q;
    logic [31:0] data_q;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        wait_q  <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        wait_q  <= read_q & ~rd_clear;
        valid_q <= wait_q & ~rd_clear;
      end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= ram_rdata;
      end
    end

    assign rd_data  = data_q;
    assign rd_valid = valid_q;

  end else begin : g_one_cycle

    // The macro holds its read data until the next read, and the reader
    // takes it in the cycle after rd_en.
    assign rd_data  = ram_rdata;
    assign rd_valid = read_q;

  end

endmodule
