// ------------------------------------------------------------------
// vwc_apb_regs.sv   APB3 slave and core-domain register file
// ------------------------------------------------------------------

module vwc_apb_regs
  import vwc_pkg::*;
(
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     core_in_reset,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     clk,
  input  logic                     rst_n,
  output cfg_t                     cfg,
  input  logic                     vblank,
  input  logic                     list_busy,
  input  logic [TILES-1:0]         slot_overflow,
  input  logic [TILES-1:0][15:0]   line_cycles,
  input  logic [TILES-1:0]         line_cycles_valid,
  input  logic [SOURCES-1:0][31:0] src_status,
  input  logic [TILES-1:0][15:0]   underrun_gray,

  output logic                     list_req,
  output logic                     list_write,
  output logic [$clog2(WINDOWS)-1:0] list_index,
  output logic [127:0]             list_wdata,
  input  logic                     list_ack,
  input  logic [127:0]             list_rdata
);

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_STATUS         = 12'h004;
  localparam logic [11:0] ADDR_SLOT_OVERFLOW  = 12'h008;
  localparam logic [11:0] ADDR_RESOLVE_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_BG_COLOR       = 12'h010;
  localparam logic [11:0] ADDR_OUT_H_TOTAL    = 12'h014;
  localparam logic [11:0] ADDR_OUT_V_TOTAL    = 12'h018;
  localparam logic [11:0] ADDR_OUT_V_ACTIVE   = 12'h01C;
  localparam logic [11:0] ADDR_BEZEL          = 12'h040;
  localparam logic [11:0] ADDR_SRC_BASE       = 12'h080;
  localparam logic [11:0] ADDR_SRC_GEOM       = 12'h0C0;
  localparam logic [11:0] ADDR_SRC_STRIDE     = 12'h0D0;
  localparam logic [11:0] ADDR_SRC_STATUS     = 12'h0E0;
  localparam logic [11:0] ADDR_WIN_DATA       = 12'h100;
  localparam logic [11:0] ADDR_WIN_COMMIT     = 12'h110;
  localparam logic [11:0] ADDR_WIN_FETCH      = 12'h114;
  localparam logic [11:0] ADDR_UNDERRUNS      = 12'h120;

  localparam logic [31:0] ID_VALUE            = 32'h5657_4301;

  // Window word bits that read 0 are cleared on commit
  localparam logic [63:0] WORD0_MASK          = 64'hEFFF_0FFF_1FFE_1FFE;
  localparam logic [63:0] WORD1_MASK          = 64'h0000_0000_0FFF_0FFE;

  function automatic logic address_defined(input logic [11:0] addr);
    logic defined;
    defined = 1'b0;
    if (addr[1:0] == 2'b00) begin
      if (addr <= ADDR_OUT_V_ACTIVE) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_BEZEL) && (addr < ADDR_BEZEL + 12'd4 * 12'(TILES))) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_SRC_BASE) && (addr < ADDR_SRC_BASE + 12'h030) && (addr[3:2] != 2'd3)) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_SRC_GEOM) && (addr < ADDR_SRC_GEOM + 12'd4 * 12'(SOURCES))) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_SRC_STRIDE) && (addr < ADDR_SRC_STRIDE + 12'd4 * 12'(SOURCES))) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_SRC_STATUS) && (addr < ADDR_SRC_STATUS + 12'd4 * 12'(SOURCES))) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_WIN_DATA) && (addr <= ADDR_WIN_FETCH)) begin
        defined = 1'b1;
      end
      if ((addr >= ADDR_UNDERRUNS) && (addr < ADDR_UNDERRUNS + 12'd4 * 12'(TILES))) begin
        defined = 1'b1;
      end
    end
    return defined;
  endfunction

  // ----------------------------------------------------------------
  // APB side
  // ----------------------------------------------------------------

  typedef enum logic {
    APB_IDLE = 1'b0,
    APB_WAIT = 1'b1
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        req_q;
  logic [11:0] held_addr_q;
  logic        held_write_q;
  logic [31:0] held_wdata_q;
  logic        ack_sync;
  logic        ack_q;
  logic        access;
  logic [31:0] core_rdata_q;

  assign access = apb_psel & apb_penable & ~apb_pready;

  vwc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // The core's reset state, as seen here, is itself reset by presetn and is
  // valid two pclk edges after release, so a transfer waits until then.
  logic [1:0] settle_q;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // A request is raised only after the previous acknowledge has fallen,
  // which also covers a core access still running across an APB reset.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state_q  <= APB_IDLE;
      req_q        <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      apb_pready <= 1'b0;

      unique case (apb_state_q)
        APB_IDLE: begin
          if (access & settle_q[1]) begin
            if (core_in_reset | ~address_defined(apb_paddr)) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
            end else if (~ack_sync) begin
              req_q        <= 1'b1;
              apb_state_q  <= APB_WAIT;
            end
          end
        end

        APB_WAIT: begin
          if (ack_sync) begin
            req_q       <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= core_rdata_q;
            apb_state_q <= APB_IDLE;
          end else if (core_in_reset) begin
            req_q       <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state_q <= APB_IDLE;
          end
        end

        default: begin
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  // The held request has no reset. presetn can fall while the core is
  // copying it, and a clear would reach each bit at its own time and
  // could turn a write into one to another address.
  logic request_start;

  assign request_start = (apb_state_q == APB_IDLE) & access & settle_q[1] & ~core_in_reset
                       & address_defined(apb_paddr) & ~ack_sync;

  always_ff @(posedge pclk) begin
    if (request_start) begin
      held_addr_q  <= apb_paddr;
      held_write_q <= apb_pwrite;
      held_wdata_q <= apb_pwdata;
    end
  end

  // ----------------------------------------------------------------
  // Core side handshake
  // ----------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE = 2'd0,
    CORE_EXEC = 2'd1,
    CORE_LIST = 2'd2,
    CORE_ACK  = 2'd3
  } core_state_t;

  core_state_t core_state_q;
  logic        req_sync;
  logic        dropped_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        reg_write;
  logic [31:0] read_value;
  logic        list_access;

  vwc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  assign reg_write   = (core_state_q == CORE_EXEC) & write_q & ~list_access;
  assign list_access = write_q & ((addr_q == ADDR_WIN_COMMIT) | (addr_q == ADDR_WIN_FETCH));

  // A request that falls before it is served (APB reset) is finished
  // without an acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state_q <= CORE_IDLE;
      ack_q        <= 1'b0;
      dropped_q    <= 1'b0;
      addr_q       <= '0;
      write_q      <= 1'b0;
      wdata_q      <= '0;
      list_req     <= 1'b0;
      list_write   <= 1'b0;
      list_index   <= '0;
    end else begin
      if (~req_sync) begin
        dropped_q <= 1'b1;
      end

      unique case (core_state_q)
        CORE_IDLE: begin
          if (req_sync & ~ack_q) begin
            addr_q       <= held_addr_q;
            write_q      <= held_write_q;
            wdata_q      <= held_wdata_q;
            dropped_q    <= 1'b0;
            core_state_q <= CORE_EXEC;
          end
        end

        CORE_EXEC: begin
          if (list_access) begin
            list_req     <= 1'b1;
            list_write   <= addr_q == ADDR_WIN_COMMIT;
            list_index   <= wdata_q[$clog2(WINDOWS)-1:0];
            core_state_q <= CORE_LIST;
          end else begin
            ack_q        <= req_sync & ~dropped_q;
            core_state_q <= CORE_ACK;
          end
        end

        CORE_LIST: begin
          if (list_ack) begin
            list_req     <= 1'b0;
            ack_q        <= req_sync & ~dropped_q;
            core_state_q <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (~req_sync | ~ack_q) begin
            ack_q        <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end

        default: begin
          core_state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  // The read data has no reset. An acknowledge that is already crossing
  // when core_rst_n falls still completes the transfer, which must then
  // return the value read rather than a cleared one.
  always_ff @(posedge clk) begin
    if ((core_state_q == CORE_EXEC) & ~list_access) begin
      core_rdata_q <= write_q ? 32'd0 : read_value;
    end else if ((core_state_q == CORE_LIST) & list_ack) begin
      core_rdata_q <= '0;
    end
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  logic [23:0]                     bg_color_q;
  logic [11:0]                     out_h_total_q;
  logic [10:0]                     out_v_total_q;
  logic [10:0]                     out_v_active_q;
  logic [TILES-1:0][12:1]          bezel_x_q;
  logic [TILES-1:0][11:0]          bezel_y_q;
  logic [SOURCES-1:0][2:0][27:0]   src_base_q;
  logic [SOURCES-1:0][11:3]        src_width_q;
  logic [SOURCES-1:0][11:0]        src_height_q;
  logic [SOURCES-1:0][15:0]        src_stride_q;
  logic [3:0][31:0]                win_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_color_q     <= 24'h10_80_80;
      out_h_total_q  <= OUT_H_TOTAL_RESET;
      out_v_total_q  <= OUT_V_TOTAL_RESET;
      out_v_active_q <= OUT_V_ACTIVE_RESET;
      bezel_x_q      <= '0;
      bezel_y_q      <= '0;
      src_base_q     <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        src_width_q[s]  <= 9'(1280 / 8);
        src_height_q[s] <= 12'd720;
        src_stride_q[s] <= 16'd160;
      end
    end else if (reg_write) begin
      if (addr_q == ADDR_BG_COLOR) begin
        bg_color_q <= wdata_q[23:0];
      end
      if (addr_q == ADDR_OUT_H_TOTAL) begin
        out_h_total_q <= wdata_q[11:0];
      end
      if (addr_q == ADDR_OUT_V_TOTAL) begin
        out_v_total_q <= wdata_q[10:0];
      end
      if (addr_q == ADDR_OUT_V_ACTIVE) begin
        out_v_active_q <= wdata_q[10:0];
      end
      for (int t = 0; t < TILES; t++) begin
        if (addr_q == ADDR_BEZEL + 12'(4 * t)) begin
          bezel_x_q[t] <= wdata_q[12:1];
          bezel_y_q[t] <= wdata_q[27:16];
        end
      end
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < 3; b++) begin
          if (addr_q == ADDR_SRC_BASE + 12'(16 * s + 4 * b)) begin
            src_base_q[s][b] <= wdata_q[27:0];
          end
        end
        if (addr_q == ADDR_SRC_GEOM + 12'(4 * s)) begin
          src_width_q[s]  <= wdata_q[11:3];
          src_height_q[s] <= wdata_q[27:16];
        end
        if (addr_q == ADDR_SRC_STRIDE + 12'(4 * s)) begin
          src_stride_q[s] <= wdata_q[15:0];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Window holding register
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_data_q <= '0;
    end else if ((core_state_q == CORE_LIST) & list_ack & ~list_write) begin
      win_data_q <= list_rdata;
    end else if (reg_write) begin
      for (int w = 0; w < 4; w++) begin
        if (addr_q == ADDR_WIN_DATA + 12'(4 * w)) begin
          win_data_q[w] <= wdata_q;
        end
      end
    end
  end

  assign list_wdata = {win_data_q[3:2] & WORD1_MASK, win_data_q[1:0] & WORD0_MASK};

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------

  logic [TILES-1:0] slot_overflow_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_overflow_q <= '0;
    end else if (reg_write & (addr_q == ADDR_SLOT_OVERFLOW)) begin
      slot_overflow_q <= (slot_overflow_q & ~wdata_q[TILES-1:0]) | slot_overflow;
    end else begin
      slot_overflow_q <= slot_overflow_q | slot_overflow;
    end
  end

  // The six resolvers can finish a line in the same cycle, so the
  // largest count is found over four register stages, one compare each.
  logic [TILES-1:0][15:0]   cycles_in_q;
  logic [2:0][15:0]         cycles_pair_q;
  logic [15:0]              cycles_four_q;
  logic [15:0]              cycles_last_q;
  logic [15:0]              cycles_top_q;
  logic [15:0]              resolve_cycles_q;

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a >= b) ? a : b;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_in_q   <= '0;
      cycles_pair_q <= '0;
      cycles_four_q <= '0;
      cycles_last_q <= '0;
      cycles_top_q  <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        cycles_in_q[t] <= line_cycles_valid[t] ? line_cycles[t] : 16'd0;
      end
      for (int p = 0; p < 3; p++) begin
        cycles_pair_q[p] <= larger(cycles_in_q[2*p], cycles_in_q[2*p+1]);
      end
      cycles_four_q <= larger(cycles_pair_q[0], cycles_pair_q[1]);
      cycles_last_q <= cycles_pair_q[2];
      cycles_top_q  <= larger(cycles_four_q, cycles_last_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_cycles_q <= '0;
    end else if (reg_write & (addr_q == ADDR_RESOLVE_CYCLES)) begin
      resolve_cycles_q <= '0;
    end else begin
      resolve_cycles_q <= larger(resolve_cycles_q, cycles_top_q);
    end
  end

  // Underrun counters arrive Gray coded in pairs and read in pixels
  logic [TILES-1:0][15:0] underrun_sync;
  logic [TILES-1:0][15:0] underrun_pairs_q;

  vwc_sync #(
    .WIDTH (16 * TILES)
  ) u_underrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (underrun_gray),
    .q     (underrun_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_pairs_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < 16; i++) begin
          underrun_pairs_q[t][i] <= ^(underrun_sync[t] >> i);
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (addr_q == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (addr_q == ADDR_STATUS) begin
      read_value[1:0] = {list_busy, vblank};
    end
    if (addr_q == ADDR_SLOT_OVERFLOW) begin
      read_value[TILES-1:0] = slot_overflow_q;
    end
    if (addr_q == ADDR_RESOLVE_CYCLES) begin
      read_value[15:0] = resolve_cycles_q;
    end
    if (addr_q == ADDR_BG_COLOR) begin
      read_value[23:0] = bg_color_q;
    end
    if (addr_q == ADDR_OUT_H_TOTAL) begin
      read_value[11:0] = out_h_total_q;
    end
    if (addr_q == ADDR_OUT_V_TOTAL) begin
      read_value[10:0] = out_v_total_q;
    end
    if (addr_q == ADDR_OUT_V_ACTIVE) begin
      read_value[10:0] = out_v_active_q;
    end
    for (int t = 0; t < TILES; t++) begin
      if (addr_q == ADDR_BEZEL + 12'(4 * t)) begin
        read_value[12:1]  = bezel_x_q[t];
        read_value[27:16] = bezel_y_q[t];
      end
      if (addr_q == ADDR_UNDERRUNS + 12'(4 * t)) begin
        read_value[15:1] = underrun_pairs_q[t][14:0];
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < 3; b++) begin
        if (addr_q == ADDR_SRC_BASE + 12'(16 * s + 4 * b)) begin
          read_value[27:0] = src_base_q[s][b];
        end
      end
      if (addr_q == ADDR_SRC_GEOM + 12'(4 * s)) begin
        read_value[11:3]  = src_width_q[s];
        read_value[27:16] = src_height_q[s];
      end
      if (addr_q == ADDR_SRC_STRIDE + 12'(4 * s)) begin
        read_value[15:0] = src_stride_q[s];
      end
      if (addr_q == ADDR_SRC_STATUS + 12'(4 * s)) begin
        read_value = src_status[s];
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (addr_q == ADDR_WIN_DATA + 12'(4 * w)) begin
        read_value = win_data_q[w];
      end
    end
  end

  // ----------------------------------------------------------------
  // Configuration out
  // ----------------------------------------------------------------

  always_comb begin
    cfg              = '0;
    cfg.bg_color     = bg_color_q;
    cfg.out_h_total  = out_h_total_q;
    cfg.out_v_total  = out_v_total_q;
    cfg.out_v_active = out_v_active_q;
    cfg.src_base     = src_base_q;
    cfg.src_height   = src_height_q;
    cfg.src_stride   = src_stride_q;
    for (int t = 0; t < TILES; t++) begin
      cfg.bezel_x[t] = {bezel_x_q[t], 1'b0};
      cfg.bezel_y[t] = bezel_y_q[t];
    end
    for (int s = 0; s < SOURCES; s++) begin
      cfg.src_width[s] = {src_width_q[s], 3'b000};
    end
  end

endmodule
