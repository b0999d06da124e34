// ------------------------------------------------------------------
// vwc.sv   Video wall compositor top level
// ------------------------------------------------------------------

module vwc
  import vwc_pkg::*;
#(
  parameter int WINDOW_SLOTS = 20
) (
  input  logic                   vin0_clk,
  input  logic                   vin1_clk,
  input  logic                   vin2_clk,
  input  logic                   vin0_rst_n,
  input  logic                   vin1_rst_n,
  input  logic                   vin2_rst_n,
  input  logic [15:0]            vin0_data,
  input  logic [15:0]            vin1_data,
  input  logic [15:0]            vin2_data,

  input  logic                   vout_clk,
  input  logic                   vout_rst_n,
  output logic [15:0]            vout0_data,
  output logic [15:0]            vout1_data,
  output logic [15:0]            vout2_data,
  output logic [15:0]            vout3_data,
  output logic [15:0]            vout4_data,
  output logic [15:0]            vout5_data,

  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic                   mem_req_write,
  output logic [27:0]            mem_req_addr,
  output logic [127:0]           mem_req_wdata,
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic [127:0]           mem_rsp_data,

  input  logic [135:0]           pt_in,
  output logic [135:0]           pt_out,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // The chains are stitched after placement. Until then scan_en and
  // scan_in have no load and scan_out is tied low.
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Domain resets
  // ----------------------------------------------------------------

  logic core_rst_sync_n;
  logic vout_rst_sync_n;
  logic pclk_rst_sync_n;
  logic vin0_rst_sync_n;
  logic vin1_rst_sync_n;
  logic vin2_rst_sync_n;

  vwc_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  vwc_reset_sync u_vout_rst_sync (
    .clk        (vout_clk),
    .rst_n      (vout_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (vout_rst_sync_n)
  );

  vwc_reset_sync u_pclk_rst_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (pclk_rst_sync_n)
  );

  vwc_reset_sync u_vin0_rst_sync (
    .clk        (vin0_clk),
    .rst_n      (vin0_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (vin0_rst_sync_n)
  );

  vwc_reset_sync u_vin1_rst_sync (
    .clk        (vin1_clk),
    .rst_n      (vin1_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (vin1_rst_sync_n)
  );

  vwc_reset_sync u_vin2_rst_sync (
    .clk        (vin2_clk),
    .rst_n      (vin2_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (vin2_rst_sync_n)
  );

  // ----------------------------------------------------------------
  // Reset levels of other domains
  // ----------------------------------------------------------------

  // Each domain sees another domain's reset pin only through a two-flop
  // synchronizer and uses it as a synchronous clear.
  logic [3:0] core_peer_rst_n;
  logic [2:0] vin_in_reset;
  logic       vout_in_reset;

  vwc_sync #(
    .WIDTH (4)
  ) u_core_peer_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     ({vout_rst_n, vin2_rst_n, vin1_rst_n, vin0_rst_n}),
    .q     (core_peer_rst_n)
  );

  assign vin_in_reset  = ~core_peer_rst_n[2:0];
  assign vout_in_reset = ~core_peer_rst_n[3];

  logic vin0_core_rst_n;
  logic vin0_core_in_reset;

  vwc_sync #(
    .WIDTH (1)
  ) u_vin0_core_rst_sync (
    .clk   (vin0_clk),
    .rst_n (vin0_rst_sync_n),
    .d     (core_rst_n),
    .q     (vin0_core_rst_n)
  );

  assign vin0_core_in_reset = ~vin0_core_rst_n;

  logic vin1_core_rst_n;
  logic vin1_core_in_reset;

  vwc_sync #(
    .WIDTH (1)
  ) u_vin1_core_rst_sync (
    .clk   (vin1_clk),
    .rst_n (vin1_rst_sync_n),
    .d     (core_rst_n),
    .q     (vin1_core_rst_n)
  );

  assign vin1_core_in_reset = ~vin1_core_rst_n;

  logic vin2_core_rst_n;
  logic vin2_core_in_reset;

  vwc_sync #(
    .WIDTH (1)
  ) u_vin2_core_rst_sync (
    .clk   (vin2_clk),
    .rst_n (vin2_rst_sync_n),
    .d     (core_rst_n),
    .q     (vin2_core_rst_n)
  );

  assign vin2_core_in_reset = ~vin2_core_rst_n;

  logic vout_core_rst_n;
  logic vout_core_in_reset;

  vwc_sync #(
    .WIDTH (1)
  ) u_vout_core_rst_sync (
    .clk   (vout_clk),
    .rst_n (vout_rst_sync_n),
    .d     (core_rst_n),
    .q     (vout_core_rst_n)
  );

  assign vout_core_in_reset = ~vout_core_rst_n;

  logic pclk_core_rst_n;
  logic pclk_core_in_reset;

  vwc_sync #(
    .WIDTH (1)
  ) u_pclk_core_rst_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_sync_n),
    .d     (core_rst_n),
    .q     (pclk_core_rst_n)
  );

  assign pclk_core_in_reset = ~pclk_core_rst_n;

  // ----------------------------------------------------------------
  // Events between vout_clk and core_clk
  // ----------------------------------------------------------------

  logic frame_start_vout;
  logic line0_start_vout;
  logic frame_ack_core;
  logic frame_start_core;
  logic line0_start_core;
  logic frame_ack_vout;

  vwc_pulse_sync u_frame_start_sync (
    .src_clk   (vout_clk),
    .src_rst_n (vout_rst_sync_n),
    .src_pulse (frame_start_vout),
    .src_clear (vout_core_in_reset),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_sync_n),
    .dst_clear (vout_in_reset),
    .dst_pulse (frame_start_core)
  );

  vwc_pulse_sync u_line0_start_sync (
    .src_clk   (vout_clk),
    .src_rst_n (vout_rst_sync_n),
    .src_pulse (line0_start_vout),
    .src_clear (vout_core_in_reset),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_sync_n),
    .dst_clear (vout_in_reset),
    .dst_pulse (line0_start_core)
  );

  vwc_pulse_sync u_frame_ack_sync (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_sync_n),
    .src_pulse (frame_ack_core),
    .src_clear (vout_in_reset),
    .dst_clk   (vout_clk),
    .dst_rst_n (vout_rst_sync_n),
    .dst_clear (vout_core_in_reset),
    .dst_pulse (frame_ack_vout)
  );

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  cfg_t                     cfg;
  logic                     vblank;
  logic                     list_busy;
  logic [TILES-1:0]         slot_overflow;
  logic [TILES-1:0][15:0]   line_cycles;
  logic [TILES-1:0]         line_cycles_valid;
  logic [SOURCES-1:0][31:0] src_status;
  logic [TILES-1:0][15:0]   underrun_gray;
  logic                     list_req;
  logic                     list_write;
  logic [6:0]               list_index;
  logic [127:0]             list_wdata;
  logic                     list_ack;
  logic [127:0]             list_rdata;

  vwc_apb_regs u_apb_regs (
    .pclk              (pclk),
    .presetn           (pclk_rst_sync_n),
    .core_in_reset     (pclk_core_in_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .cfg               (cfg),
    .vblank            (vblank),
    .list_busy         (list_busy),
    .slot_overflow     (slot_overflow),
    .line_cycles       (line_cycles),
    .line_cycles_valid (line_cycles_valid),
    .src_status        (src_status),
    .underrun_gray     (underrun_gray),
    .list_req          (list_req),
    .list_write        (list_write),
    .list_index        (list_index),
    .list_wdata        (list_wdata),
    .list_ack          (list_ack),
    .list_rdata        (list_rdata)
  );

  // ----------------------------------------------------------------
  // Capture and input FIFOs
  // ----------------------------------------------------------------

  logic [SOURCES-1:0]       in_wr_en;
  logic [SOURCES-1:0][31:0] in_wr_data;
  logic [SOURCES-1:0]       in_wr_full;
  logic [SOURCES-1:0]       in_rd_en;
  logic [SOURCES-1:0][31:0] in_rd_data;
  logic [SOURCES-1:0]       in_rd_valid;
  logic [SOURCES-1:0]       in_rd_empty;
  logic [SOURCES-1:0][9:0]  in_rd_used;

  vwc_capture u_capture0 (
    .clk          (vin0_clk),
    .rst_n        (vin0_rst_sync_n),
    .clear        (vin0_core_in_reset),
    .vin_data     (vin0_data),
    .fifo_wr_en   (in_wr_en[0]),
    .fifo_wr_data (in_wr_data[0]),
    .fifo_full    (in_wr_full[0])
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b1)
  ) u_in_fifo0 (
    .wr_clk   (vin0_clk),
    .wr_rst_n (vin0_rst_sync_n),
    .wr_clear (vin0_core_in_reset),
    .wr_en    (in_wr_en[0]),
    .wr_data  (in_wr_data[0]),
    .wr_full  (in_wr_full[0]),
    .wr_used  (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (vin_in_reset[0]),
    .rd_en    (in_rd_en[0]),
    .rd_data  (in_rd_data[0]),
    .rd_valid (in_rd_valid[0]),
    .rd_empty (in_rd_empty[0]),
    .rd_used  (in_rd_used[0])
  );

  vwc_capture u_capture1 (
    .clk          (vin1_clk),
    .rst_n        (vin1_rst_sync_n),
    .clear        (vin1_core_in_reset),
    .vin_data     (vin1_data),
    .fifo_wr_en   (in_wr_en[1]),
    .fifo_wr_data (in_wr_data[1]),
    .fifo_full    (in_wr_full[1])
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b1)
  ) u_in_fifo1 (
    .wr_clk   (vin1_clk),
    .wr_rst_n (vin1_rst_sync_n),
    .wr_clear (vin1_core_in_reset),
    .wr_en    (in_wr_en[1]),
    .wr_data  (in_wr_data[1]),
    .wr_full  (in_wr_full[1]),
    .wr_used  (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (vin_in_reset[1]),
    .rd_en    (in_rd_en[1]),
    .rd_data  (in_rd_data[1]),
    .rd_valid (in_rd_valid[1]),
    .rd_empty (in_rd_empty[1]),
    .rd_used  (in_rd_used[1])
  );

  vwc_capture u_capture2 (
    .clk          (vin2_clk),
    .rst_n        (vin2_rst_sync_n),
    .clear        (vin2_core_in_reset),
    .vin_data     (vin2_data),
    .fifo_wr_en   (in_wr_en[2]),
    .fifo_wr_data (in_wr_data[2]),
    .fifo_full    (in_wr_full[2])
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b1)
  ) u_in_fifo2 (
    .wr_clk   (vin2_clk),
    .wr_rst_n (vin2_rst_sync_n),
    .wr_clear (vin2_core_in_reset),
    .wr_en    (in_wr_en[2]),
    .wr_data  (in_wr_data[2]),
    .wr_full  (in_wr_full[2]),
    .wr_used  (),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (vin_in_reset[2]),
    .rd_en    (in_rd_en[2]),
    .rd_data  (in_rd_data[2]),
    .rd_valid (in_rd_valid[2]),
    .rd_empty (in_rd_empty[2]),
    .rd_used  (in_rd_used[2])
  );

  // ----------------------------------------------------------------
  // Frame store
  // ----------------------------------------------------------------

  logic                    store_valid;
  logic                    store_ready;
  logic [1:0]              store_source;
  logic [SOURCES-1:0]      store_sent;
  logic [27:0]             store_addr;
  logic [127:0]            store_data;
  logic [SOURCES-1:0]      in_fifo_above_half;
  logic [SOURCES-1:0][1:0] rd_buf;

  vwc_frame_store u_frame_store (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cfg                (cfg),
    .frame_start        (frame_start_core),
    .vin_in_reset       (vin_in_reset),
    .fifo_rd_en         (in_rd_en),
    .fifo_rd_data       (in_rd_data),
    .fifo_rd_valid      (in_rd_valid),
    .fifo_rd_empty      (in_rd_empty),
    .fifo_rd_used       (in_rd_used),
    .wr_valid           (store_valid),
    .wr_ready           (store_ready),
    .wr_addr            (store_addr),
    .wr_data            (store_data),
    .wr_source          (store_source),
    .wr_sent            (store_sent),
    .in_fifo_above_half (in_fifo_above_half),
    .rd_buf             (rd_buf),
    .src_status         (src_status)
  );

  // ----------------------------------------------------------------
  // Window scan
  // ----------------------------------------------------------------

  logic             reads_idle;
  logic             path_clear;
  logic [TILES-1:0] resolver_ready;
  logic [TILES-1:0] region_room;
  logic             pass_start;
  logic [10:0]      pass_line;
  logic             window_valid;
  logic [127:0]     window_data;
  logic             pass_done;

  // The scanner composes as many lines per frame as the output timing
  // in use shows. The output unit takes its timing when vout_rst_n is
  // released and keeps it until its next reset, so its OUT_V_ACTIVE is
  // brought back through a synchronizer; it changes only while the
  // output path is cleared by a vout reset.
  logic [10:0] v_active_used_vout;
  logic [10:0] v_active_used_core;
  cfg_t        scan_cfg;

  vwc_sync #(
    .WIDTH       (11),
    .RESET_VALUE (OUT_V_ACTIVE_RESET)
  ) u_v_active_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (v_active_used_vout),
    .q     (v_active_used_core)
  );

  always_comb begin
    scan_cfg              = cfg;
    scan_cfg.out_v_active = v_active_used_core;
  end

  vwc_window_scan u_window_scan (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .cfg            (scan_cfg),
    .frame_start    (frame_start_core),
    .line0_start    (line0_start_core),
    .frame_ack      (frame_ack_core),
    .vout_in_reset  (vout_in_reset),
    .reads_idle     (reads_idle),
    .path_clear     (path_clear),
    .vblank         (vblank),
    .list_busy      (list_busy),
    .list_req       (list_req),
    .list_write     (list_write),
    .list_index     (list_index),
    .list_wdata     (list_wdata),
    .list_ack       (list_ack),
    .list_rdata     (list_rdata),
    .resolver_ready (resolver_ready),
    .region_room    (region_room),
    .pass_start     (pass_start),
    .pass_line      (pass_line),
    .window_valid   (window_valid),
    .window_data    (window_data),
    .pass_done      (pass_done)
  );

  // ----------------------------------------------------------------
  // Resolvers
  // ----------------------------------------------------------------

  logic [TILES-1:0]  span_valid;
  span_t [TILES-1:0] span;
  logic [TILES-1:0]  span_ready;

  vwc_resolver #(
    .WINDOW_SLOTS (WINDOW_SLOTS),
    .TILE         (0)
  ) u_resolver0 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (path_clear),
    .scan_mode         (scan_mode),
    .cfg               (cfg),
    .pass_start        (pass_start),
    .pass_line         (pass_line),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .pass_done         (pass_done),
    .ready             (resolver_ready[0]),
    .span_valid        (span_valid[0]),
    .span              (span[0]),
    .span_ready        (span_ready[0]),
    .slot_overflow     (slot_overflow[0]),
    .line_cycles       (line_cycles[0]),
    .line_cycles_valid (line_cycles_valid[0])
  );

  vwc_resolver #(
    .WINDOW_SLOTS (WINDOW_SLOTS),
    .TILE         (1)
  ) u_resolver1 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (path_clear),
    .scan_mode         (scan_mode),
    .cfg               (cfg),
    .pass_start        (pass_start),
    .pass_line         (pass_line),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .pass_done         (pass_done),
    .ready             (resolver_ready[1]),
    .span_valid        (span_valid[1]),
    .span              (span[1]),
    .span_ready        (span_ready[1]),
    .slot_overflow     (slot_overflow[1]),
    .line_cycles       (line_cycles[1]),
    .line_cycles_valid (line_cycles_valid[1])
  );

  vwc_resolver #(
    .WINDOW_SLOTS (WINDOW_SLOTS),
    .TILE         (2)
  ) u_resolver2 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (path_clear),
    .scan_mode         (scan_mode),
    .cfg               (cfg),
    .pass_start        (pass_start),
    .pass_line         (pass_line),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .pass_done         (pass_done),
    .ready             (resolver_ready[2]),
    .span_valid        (span_valid[2]),
    .span              (span[2]),
    .span_ready        (span_ready[2]),
    .slot_overflow     (slot_overflow[2]),
    .line_cycles       (line_cycles[2]),
    .line_cycles_valid (line_cycles_valid[2])
  );

  vwc_resolver #(
    .WINDOW_SLOTS (WINDOW_SLOTS),
    .TILE         (3)
  ) u_resolver3 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (path_clear),
    .scan_mode         (scan_mode),
    .cfg               (cfg),
    .pass_start        (pass_start),
    .pass_line         (pass_line),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .pass_done         (pass_done),
    .ready             (resolver_ready[3]),
    .span_valid        (span_valid[3]),
    .span              (span[3]),
    .span_ready        (span_ready[3]),
    .slot_overflow     (slot_overflow[3]),
    .line_cycles       (line_cycles[3]),
    .line_cycles_valid (line_cycles_valid[3])
  );

  vwc_resolver #(
    .WINDOW_SLOTS (WINDOW_SLOTS),
    .TILE         (4)
  ) u_resolver4 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (path_clear),
    .scan_mode         (scan_mode),
    .cfg               (cfg),
    .pass_start        (pass_start),
    .pass_line         (pass_line),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .pass_done         (pass_done),
    .ready             (resolver_ready[4]),
    .span_valid        (span_valid[4]),
    .span              (span[4]),
    .span_ready        (span_ready[4]),
    .slot_overflow     (slot_overflow[4]),
    .line_cycles       (line_cycles[4]),
    .line_cycles_valid (line_cycles_valid[4])
  );

  vwc_resolver #(
    .WINDOW_SLOTS (WINDOW_SLOTS),
    .TILE         (5)
  ) u_resolver5 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .clear             (path_clear),
    .scan_mode         (scan_mode),
    .cfg               (cfg),
    .pass_start        (pass_start),
    .pass_line         (pass_line),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .pass_done         (pass_done),
    .ready             (resolver_ready[5]),
    .span_valid        (span_valid[5]),
    .span              (span[5]),
    .span_ready        (span_ready[5]),
    .slot_overflow     (slot_overflow[5]),
    .line_cycles       (line_cycles[5]),
    .line_cycles_valid (line_cycles_valid[5])
  );

  // ----------------------------------------------------------------
  // Line-request queue
  // ----------------------------------------------------------------

  logic [TILES-1:0] fetch_ready;
  logic [TILES-1:0] fetch_valid;
  span_t            fetch_span;

  vwc_line_queue #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_line_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .clear       (path_clear),
    .span_valid  (span_valid),
    .span        (span),
    .span_ready  (span_ready),
    .region_room (region_room),
    .fetch_ready (fetch_ready),
    .fetch_valid (fetch_valid),
    .fetch_span  (fetch_span)
  );

  // ----------------------------------------------------------------
  // Fetch engines
  // ----------------------------------------------------------------

  logic [TILES-1:0][9:0]  out_wr_used;
  logic [TILES-1:0]       out_wr_en;
  logic [TILES-1:0][31:0] out_wr_data;
  logic [TILES-1:0]       req_valid;
  logic [TILES-1:0][27:0] req_addr;
  logic [TILES-1:0]       req_ready;
  logic [TILES-1:0]       track_valid;
  logic [TILES-1:0]       track_bg;
  logic [TILES-1:0][1:0]  track_first;
  logic [TILES-1:0][1:0]  track_count;
  logic [TILES-1:0]       track_pop;

  vwc_fetch #(
    .TILE (0)
  ) u_fetch0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rd_buf       (rd_buf),
    .span_ready   (fetch_ready[0]),
    .span_valid   (fetch_valid[0]),
    .span         (fetch_span),
    .fifo_used    (out_wr_used[0]),
    .pair_written (out_wr_en[0]),
    .req_valid    (req_valid[0]),
    .req_addr     (req_addr[0]),
    .req_ready    (req_ready[0]),
    .track_valid  (track_valid[0]),
    .track_bg     (track_bg[0]),
    .track_first  (track_first[0]),
    .track_count  (track_count[0]),
    .track_pop    (track_pop[0])
  );

  vwc_fetch #(
    .TILE (1)
  ) u_fetch1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rd_buf       (rd_buf),
    .span_ready   (fetch_ready[1]),
    .span_valid   (fetch_valid[1]),
    .span         (fetch_span),
    .fifo_used    (out_wr_used[1]),
    .pair_written (out_wr_en[1]),
    .req_valid    (req_valid[1]),
    .req_addr     (req_addr[1]),
    .req_ready    (req_ready[1]),
    .track_valid  (track_valid[1]),
    .track_bg     (track_bg[1]),
    .track_first  (track_first[1]),
    .track_count  (track_count[1]),
    .track_pop    (track_pop[1])
  );

  vwc_fetch #(
    .TILE (2)
  ) u_fetch2 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rd_buf       (rd_buf),
    .span_ready   (fetch_ready[2]),
    .span_valid   (fetch_valid[2]),
    .span         (fetch_span),
    .fifo_used    (out_wr_used[2]),
    .pair_written (out_wr_en[2]),
    .req_valid    (req_valid[2]),
    .req_addr     (req_addr[2]),
    .req_ready    (req_ready[2]),
    .track_valid  (track_valid[2]),
    .track_bg     (track_bg[2]),
    .track_first  (track_first[2]),
    .track_count  (track_count[2]),
    .track_pop    (track_pop[2])
  );

  vwc_fetch #(
    .TILE (3)
  ) u_fetch3 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rd_buf       (rd_buf),
    .span_ready   (fetch_ready[3]),
    .span_valid   (fetch_valid[3]),
    .span         (fetch_span),
    .fifo_used    (out_wr_used[3]),
    .pair_written (out_wr_en[3]),
    .req_valid    (req_valid[3]),
    .req_addr     (req_addr[3]),
    .req_ready    (req_ready[3]),
    .track_valid  (track_valid[3]),
    .track_bg     (track_bg[3]),
    .track_first  (track_first[3]),
    .track_count  (track_count[3]),
    .track_pop    (track_pop[3])
  );

  vwc_fetch #(
    .TILE (4)
  ) u_fetch4 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rd_buf       (rd_buf),
    .span_ready   (fetch_ready[4]),
    .span_valid   (fetch_valid[4]),
    .span         (fetch_span),
    .fifo_used    (out_wr_used[4]),
    .pair_written (out_wr_en[4]),
    .req_valid    (req_valid[4]),
    .req_addr     (req_addr[4]),
    .req_ready    (req_ready[4]),
    .track_valid  (track_valid[4]),
    .track_bg     (track_bg[4]),
    .track_first  (track_first[4]),
    .track_count  (track_count[4]),
    .track_pop    (track_pop[4])
  );

  vwc_fetch #(
    .TILE (5)
  ) u_fetch5 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rd_buf       (rd_buf),
    .span_ready   (fetch_ready[5]),
    .span_valid   (fetch_valid[5]),
    .span         (fetch_span),
    .fifo_used    (out_wr_used[5]),
    .pair_written (out_wr_en[5]),
    .req_valid    (req_valid[5]),
    .req_addr     (req_addr[5]),
    .req_ready    (req_ready[5]),
    .track_valid  (track_valid[5]),
    .track_bg     (track_bg[5]),
    .track_first  (track_first[5]),
    .track_count  (track_count[5]),
    .track_pop    (track_pop[5])
  );

  // ----------------------------------------------------------------
  // Memory port
  // ----------------------------------------------------------------

  logic         rsp_valid;
  logic [127:0] rsp_data;
  logic [2:0]   rsp_tile;
  logic         rsp_ready;

  vwc_mem_port u_mem_port (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .wr_valid           (store_valid),
    .wr_ready           (store_ready),
    .wr_addr            (store_addr),
    .wr_data            (store_data),
    .wr_source          (store_source),
    .wr_sent            (store_sent),
    .in_fifo_above_half (in_fifo_above_half),
    .rd_valid           (req_valid),
    .rd_addr            (req_addr),
    .rd_ready           (req_ready),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_tile           (rsp_tile),
    .rsp_ready          (rsp_ready),
    .reads_idle         (reads_idle),
    .mem_req_valid      (mem_req_valid),
    .mem_req_ready      (mem_req_ready),
    .mem_req_write      (mem_req_write),
    .mem_req_addr       (mem_req_addr),
    .mem_req_wdata      (mem_req_wdata),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_ready      (mem_rsp_ready),
    .mem_rsp_data       (mem_rsp_data)
  );

  // ----------------------------------------------------------------
  // Read-return aligner
  // ----------------------------------------------------------------

  vwc_return_align u_return_align (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clear        (path_clear),
    .cfg          (cfg),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_tile     (rsp_tile),
    .rsp_ready    (rsp_ready),
    .track_valid  (track_valid),
    .track_bg     (track_bg),
    .track_first  (track_first),
    .track_count  (track_count),
    .track_pop    (track_pop),
    .fifo_wr_en   (out_wr_en),
    .fifo_wr_data (out_wr_data)
  );

  // ----------------------------------------------------------------
  // Output FIFOs
  // ----------------------------------------------------------------

  logic [TILES-1:0]       out_rd_en;
  logic [TILES-1:0][31:0] out_rd_data;
  logic [TILES-1:0]       out_rd_empty;

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b0)
  ) u_out_fifo0 (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (vout_in_reset),
    .wr_en    (out_wr_en[0]),
    .wr_data  (out_wr_data[0]),
    .wr_full  (),
    .wr_used  (out_wr_used[0]),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_sync_n),
    .rd_clear (vout_core_in_reset),
    .rd_en    (out_rd_en[0]),
    .rd_data  (out_rd_data[0]),
    .rd_valid (),
    .rd_empty (out_rd_empty[0]),
    .rd_used  ()
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b0)
  ) u_out_fifo1 (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (vout_in_reset),
    .wr_en    (out_wr_en[1]),
    .wr_data  (out_wr_data[1]),
    .wr_full  (),
    .wr_used  (out_wr_used[1]),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_sync_n),
    .rd_clear (vout_core_in_reset),
    .rd_en    (out_rd_en[1]),
    .rd_data  (out_rd_data[1]),
    .rd_valid (),
    .rd_empty (out_rd_empty[1]),
    .rd_used  ()
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b0)
  ) u_out_fifo2 (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (vout_in_reset),
    .wr_en    (out_wr_en[2]),
    .wr_data  (out_wr_data[2]),
    .wr_full  (),
    .wr_used  (out_wr_used[2]),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_sync_n),
    .rd_clear (vout_core_in_reset),
    .rd_en    (out_rd_en[2]),
    .rd_data  (out_rd_data[2]),
    .rd_valid (),
    .rd_empty (out_rd_empty[2]),
    .rd_used  ()
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b0)
  ) u_out_fifo3 (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (vout_in_reset),
    .wr_en    (out_wr_en[3]),
    .wr_data  (out_wr_data[3]),
    .wr_full  (),
    .wr_used  (out_wr_used[3]),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_sync_n),
    .rd_clear (vout_core_in_reset),
    .rd_en    (out_rd_en[3]),
    .rd_data  (out_rd_data[3]),
    .rd_valid (),
    .rd_empty (out_rd_empty[3]),
    .rd_used  ()
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b0)
  ) u_out_fifo4 (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (vout_in_reset),
    .wr_en    (out_wr_en[4]),
    .wr_data  (out_wr_data[4]),
    .wr_full  (),
    .wr_used  (out_wr_used[4]),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_sync_n),
    .rd_clear (vout_core_in_reset),
    .rd_en    (out_rd_en[4]),
    .rd_data  (out_rd_data[4]),
    .rd_valid (),
    .rd_empty (out_rd_empty[4]),
    .rd_used  ()
  );

  vwc_fifo_async #(
    .DEPTH_LOG2     (9),
    .TWO_CYCLE_READ (1'b0)
  ) u_out_fifo5 (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (vout_in_reset),
    .wr_en    (out_wr_en[5]),
    .wr_data  (out_wr_data[5]),
    .wr_full  (),
    .wr_used  (out_wr_used[5]),
    .rd_clk   (vout_clk),
    .rd_rst_n (vout_rst_sync_n),
    .rd_clear (vout_core_in_reset),
    .rd_en    (out_rd_en[5]),
    .rd_data  (out_rd_data[5]),
    .rd_valid (),
    .rd_empty (out_rd_empty[5]),
    .rd_used  ()
  );

  // ----------------------------------------------------------------
  // Output timing and tiles
  // ----------------------------------------------------------------

  // The output unit takes the output timing registers in the first cycle
  // after vout_rst_n is released, and they are static around that
  // release, so each bit is passed through its own synchronizer. These
  // synchronizers are reset with the registers (core_rst_n), not with
  // vout_rst_n, so that they hold the programmed values when the output
  // unit leaves reset and samples them.
  logic                   vout_cfg_rst_n;
  logic [11:0]            out_h_total;
  logic [10:0]            out_v_total;
  logic [10:0]            out_v_active;
  logic [TILES-1:0][15:0] vout_data;

  vwc_reset_sync u_vout_cfg_rst_sync (
    .clk        (vout_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (vout_cfg_rst_n)
  );

  vwc_sync #(
    .WIDTH       (34),
    .RESET_VALUE ({OUT_H_TOTAL_RESET, OUT_V_TOTAL_RESET, OUT_V_ACTIVE_RESET})
  ) u_out_timing_sync (
    .clk   (vout_clk),
    .rst_n (vout_cfg_rst_n),
    .d     ({cfg.out_h_total, cfg.out_v_total, cfg.out_v_active}),
    .q     ({out_h_total, out_v_total, out_v_active})
  );

  vwc_output u_output (
    .clk           (vout_clk),
    .rst_n         (vout_rst_sync_n),
    .h_total       (out_h_total),
    .v_total       (out_v_total),
    .v_active      (out_v_active),
    .v_active_used (v_active_used_vout),
    .core_in_reset (vout_core_in_reset),
    .frame_ack     (frame_ack_vout),
    .frame_start   (frame_start_vout),
    .line0_start   (line0_start_vout),
    .fifo_rd_en    (out_rd_en),
    .fifo_rd_data  (out_rd_data),
    .fifo_rd_empty (out_rd_empty),
    .vout_data     (vout_data),
    .underrun_gray (underrun_gray)
  );

  assign vout0_data = vout_data[0];
  assign vout1_data = vout_data[1];
  assign vout2_data = vout_data[2];
  assign vout3_data = vout_data[3];
  assign vout4_data = vout_data[4];
  assign vout5_data = vout_data[5];

  // ----------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------

  vwc_passthru u_passthru (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
