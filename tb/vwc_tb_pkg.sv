// ------------------------------------------------------------------
// vwc_tb_pkg.sv   Shared state and reference functions of the bench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package vwc_tb_pkg;

  // ----------------------------------------------------------------
  // Design constants
  // ----------------------------------------------------------------

  localparam int TILES         = 6;
  localparam int SOURCES       = 3;
  localparam int BUFFERS       = 3;
  localparam int WINDOWS       = 128;
  localparam int TILE_WIDTH    = 1280;
  localparam int TILE_HEIGHT   = 720;
  localparam int PAIRS         = TILE_WIDTH / 2;

  // The bench has no view of the parameter, so the value is held here and
  // checked against the design's behaviour in the regs and windows runs.
  localparam int WINDOW_SLOTS  = 20;

  localparam bit [15:0] BLACK  = 16'h1080;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_STATUS         = 12'h004;
  localparam bit [11:0] REG_SLOT_OVERFLOW  = 12'h008;
  localparam bit [11:0] REG_RESOLVE_CYCLES = 12'h00C;
  localparam bit [11:0] REG_BG_COLOR       = 12'h010;
  localparam bit [11:0] REG_OUT_H_TOTAL    = 12'h014;
  localparam bit [11:0] REG_OUT_V_TOTAL    = 12'h018;
  localparam bit [11:0] REG_OUT_V_ACTIVE   = 12'h01C;
  localparam bit [11:0] REG_BEZEL          = 12'h040;
  localparam bit [11:0] REG_SRC_BASE       = 12'h080;
  localparam bit [11:0] REG_SRC_GEOM       = 12'h0C0;
  localparam bit [11:0] REG_SRC_STRIDE     = 12'h0D0;
  localparam bit [11:0] REG_SRC_STATUS     = 12'h0E0;
  localparam bit [11:0] REG_WIN_DATA       = 12'h100;
  localparam bit [11:0] REG_WIN_COMMIT     = 12'h110;
  localparam bit [11:0] REG_WIN_FETCH      = 12'h114;
  localparam bit [11:0] REG_UNDERRUNS      = 12'h120;

  localparam bit [31:0] ID_VALUE           = 32'h5657_4301;

  // Bits of the two list words that are stored when a window is committed
  localparam bit [63:0] WORD0_MASK         = 64'hEFFF_0FFF_1FFE_1FFE;
  localparam bit [63:0] WORD1_MASK         = 64'h0000_0000_0FFF_0FFE;

  // ----------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------

  localparam realtime RESET_MIN_NS       = 400.0;
  localparam realtime VIN_PERIOD_NS      = 13.468;
  localparam realtime VOUT_PERIOD_NS     = 13.468;
  localparam realtime PCLK_PERIOD_NS     = 20.0;

  // The APB master changes its outputs this long after a rising edge of
  // pclk, inside the port's 9.0 ns budget (vwc Interface Specification,
  // section 1). An input changed at the sampling edge itself would race the
  // clock to the flops, and a netlist whose clock passes through buffers
  // would take it a cycle early. The other models drive at the falling
  // edge of their clock (see vwc_tb).
  localparam realtime APB_DRIVE_NS       = 2.0;

  // Latest time from a marker at the input pins to its effect in the frame
  // store, and from a reset release to the capture unit's first marker
  localparam realtime MARKER_LATENCY_NS  = 12000.0;
  localparam realtime RELEASE_MARGIN_NS  = 300.0;

  // Latest time from the acceptance of a frame's last write at the memory
  // port to its publication
  localparam realtime PUBLISH_LATENCY_NS = 1000.0;

  // The core takes FRAME_START at most this long after its SAV is seen at
  // the tile outputs: two synchronizer flops, a late resolution and the
  // edge detector, rounded up from 30 ns
  localparam realtime FRAME_START_LAG_NS = 50.0;

  localparam realtime NEVER_NS           = 1.0e15;

  // A commit may be used by a list pass that starts this long before the
  // APB transfer is seen to complete
  localparam realtime COMMIT_MARGIN_NS   = 500.0;

  // ----------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------

  int          error_count    = 0;
  int          errors_printed = 0;
  string       first_error    = "";
  bit          run_done       = 0;
  bit [31:0]   random_state   = 32'h1234_5678;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
      $display("BENCH FAIL %s", message);
    end
    if (errors_printed < 40) begin
      errors_printed++;
      $error("%s", message);
    end
  endfunction

  function automatic void seed_random(int seed);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // xorshift32, identical in every simulator
  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic string time_text(realtime t);
    return $sformatf("%0.3f ns", t);
  endfunction

  // ----------------------------------------------------------------
  // Register contents seen from the ports
  // ----------------------------------------------------------------

  class vwc_tb_cfg;
    bit [63:0]  word0 [WINDOWS];
    bit [63:0]  word1 [WINDOWS];
    bit [12:0]  bezel_x [TILES];
    bit [11:0]  bezel_y [TILES];
    bit [23:0]  bg;
    bit [27:0]  src_base [SOURCES][BUFFERS];
    int         src_width [SOURCES];
    int         src_height [SOURCES];
    int         src_stride [SOURCES];
    int         out_h_total;
    int         out_v_total;
    int         out_v_active;
    realtime    from;
    int         index;

    function new();
      set_reset_values();
    endfunction

    function void set_reset_values();
      foreach (word0[k]) begin
        word0[k] = '0;
        word1[k] = '0;
      end
      foreach (bezel_x[t]) begin
        bezel_x[t] = '0;
        bezel_y[t] = '0;
      end
      bg = 24'h10_8080;
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < BUFFERS; b++)
          src_base[s][b] = '0;
        src_width[s]  = 1280;
        src_height[s] = 720;
        src_stride[s] = 160;
      end
      out_h_total  = 1650;
      out_v_total  = 750;
      out_v_active = 720;
    endfunction

    function vwc_tb_cfg copy();
      vwc_tb_cfg c = new();
      c.word0        = word0;
      c.word1        = word1;
      c.bezel_x      = bezel_x;
      c.bezel_y      = bezel_y;
      c.bg           = bg;
      c.src_base     = src_base;
      c.src_width    = src_width;
      c.src_height   = src_height;
      c.src_stride   = src_stride;
      c.out_h_total  = out_h_total;
      c.out_v_total  = out_v_total;
      c.out_v_active = out_v_active;
      c.from         = from;
      c.index        = index;
      return c;
    endfunction

    // Window fields
    function int win_x(int k);      return int'(word0[k][12:0]);  endfunction
    function int win_width(int k);  return int'(word0[k][28:16]); endfunction
    function int win_y(int k);      return int'(word0[k][43:32]); endfunction
    function int win_height(int k); return int'(word0[k][59:48]); endfunction
    function int win_source(int k); return int'(word0[k][62:61]); endfunction
    function bit win_enable(int k); return word0[k][63];          endfunction
    function int win_crop_x(int k); return int'(word1[k][11:0]);  endfunction
    function int win_crop_y(int k); return int'(word1[k][27:16]); endfunction

    function int tile_x0(int t);
      return TILE_WIDTH * (t % 3) + int'(bezel_x[t]);
    endfunction

    function int tile_y0(int t);
      return TILE_HEIGHT * (t / 3) + int'(bezel_y[t]);
    endfunction

    // Value read back from a static register, or -1 where the register
    // is not static
    function longint read_value(bit [11:0] addr);
      if (addr == REG_ID)            return ID_VALUE;
      if (addr == REG_BG_COLOR)      return bg;
      if (addr == REG_OUT_H_TOTAL)   return out_h_total;
      if (addr == REG_OUT_V_TOTAL)   return out_v_total;
      if (addr == REG_OUT_V_ACTIVE)  return out_v_active;
      for (int t = 0; t < TILES; t++)
        if (addr == REG_BEZEL + 4 * t)
          return {4'h0, bezel_y[t], 3'h0, bezel_x[t]};
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < BUFFERS; b++)
          if (addr == REG_SRC_BASE + 16 * s + 4 * b)
            return src_base[s][b];
        if (addr == REG_SRC_GEOM + 4 * s)
          return (src_height[s] << 16) | src_width[s];
        if (addr == REG_SRC_STRIDE + 4 * s)
          return src_stride[s];
      end
      if (addr == REG_WIN_COMMIT || addr == REG_WIN_FETCH)
        return 0;
      return -1;
    endfunction

    // Apply a completed write; returns 1 where the picture can change
    function bit apply_write(bit [11:0] addr, bit [31:0] data, bit [31:0] hold [4]);
      if (addr == REG_BG_COLOR)     begin bg = data[23:0];                return 1; end
      if (addr == REG_OUT_H_TOTAL)  begin out_h_total  = int'(data[11:0]); return 1; end
      if (addr == REG_OUT_V_TOTAL)  begin out_v_total  = int'(data[10:0]); return 1; end
      if (addr == REG_OUT_V_ACTIVE) begin out_v_active = int'(data[10:0]); return 1; end
      for (int t = 0; t < TILES; t++)
        if (addr == REG_BEZEL + 4 * t) begin
          bezel_x[t] = {data[12:1], 1'b0};
          bezel_y[t] = data[27:16];
          return 1;
        end
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < BUFFERS; b++)
          if (addr == REG_SRC_BASE + 16 * s + 4 * b) begin
            src_base[s][b] = data[27:0];
            return 1;
          end
        if (addr == REG_SRC_GEOM + 4 * s) begin
          src_width[s]  = int'({data[11:3], 3'b000});
          src_height[s] = int'(data[27:16]);
          return 1;
        end
        if (addr == REG_SRC_STRIDE + 4 * s) begin
          src_stride[s] = int'(data[15:0]);
          return 1;
        end
      end
      if (addr == REG_WIN_COMMIT) begin
        word0[data[6:0]] = {hold[1], hold[0]} & WORD0_MASK;
        word1[data[6:0]] = {hold[3], hold[2]} & WORD1_MASK;
        return 1;
      end
      return 0;
    endfunction
  endclass

  function automatic bit defined_address(bit [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 0;
    if (addr <= 12'h01C)
      return 1;
    if (addr >= 12'h040 && addr <= 12'h054)
      return 1;
    if (addr >= 12'h080 && addr <= 12'h0AC && addr[3:2] != 2'b11)
      return 1;
    if (addr >= 12'h0C0 && addr <= 12'h0C8)
      return 1;
    if (addr >= 12'h0D0 && addr <= 12'h0D8)
      return 1;
    if (addr >= 12'h0E0 && addr <= 12'h0E8)
      return 1;
    if (addr >= 12'h100 && addr <= 12'h114)
      return 1;
    if (addr >= 12'h120 && addr <= 12'h134)
      return 1;
    return 0;
  endfunction

  // ----------------------------------------------------------------
  // Register versions in time order
  // ----------------------------------------------------------------

  vwc_tb_cfg   cfg_history [$];
  vwc_tb_cfg   cfg_now;
  int          cfg_count = 0;
  bit [31:0]   win_hold [4];

  function automatic void cfg_push(vwc_tb_cfg c);
    c.index = cfg_count++;
    cfg_history.push_back(c);
    cfg_now = c;
    while (cfg_history.size() > 4096)
      void'(cfg_history.pop_front());
  endfunction

  function automatic void cfg_start();
    vwc_tb_cfg c = new();
    c.from = 0;
    cfg_push(c);
    foreach (win_hold[i])
      win_hold[i] = 0;
  endfunction

  // ----------------------------------------------------------------
  // Source frames as sent at the input pins
  // ----------------------------------------------------------------

  class vwc_tb_frame;
    int          source;
    int          id;
    realtime     t_before_blank;   // SAV ahead of the blanking SAV below
    realtime     t_blank;          // last blanking SAV before the frame
    realtime     t_start;          // first active SAV
    realtime     t_complete;       // blanking SAV that completes the frame
    bit          complete;
    int          line_length [$];  // active pixels sent on each line
    int          buffer;

    // Writes accepted at the memory port, by address, the last of them,
    // and the source geometry they were written with
    bit          written [int];
    int          words_written;
    realtime     t_written;
    int          stored_width;
    int          stored_height;

    function new(int s, int i);
      source        = s;
      id            = i;
      complete      = 0;
      buffer        = -1;
      words_written = 0;
      t_written     = 0.0;
      stored_width  = 0;
      stored_height = 0;
    endfunction

    function void note_write(bit [27:0] addr, int width, int height);
      if (!written.exists(int'(addr))) begin
        written[int'(addr)] = 1;
        words_written++;
      end
      t_written     = $realtime;
      stored_width  = width;
      stored_height = height;
    endfunction
  endclass

  // Arrays of queues are avoided: Verilator 5.046 mixes up their elements
  // when they are indexed by a loop variable.
  localparam int FRAME_RING   = 256;
  localparam int DISTURB_MAX  = 64;

  vwc_tb_frame frame_ring    [SOURCES][FRAME_RING];
  int          src_frame_id  [SOURCES] = '{0, 0, 0};   // frames begun

  // Resets and overflows that can cost a source its frame in progress
  realtime     disturb_begin [SOURCES][DISTURB_MAX];
  realtime     disturb_end   [SOURCES][DISTURB_MAX];
  bit          disturb_hard  [SOURCES][DISTURB_MAX];
  int          disturb_count [SOURCES] = '{0, 0, 0};

  realtime     core_reset_begin = -1.0;
  realtime     core_reset_end   = -1.0;

  localparam int STATUS_NEVER = 0;
  localparam int STATUS_MAYBE = 1;
  localparam int STATUS_SURE  = 2;

  localparam int CAND_STALE   = -1;   // buffer 0 as left in memory
  localparam int CAND_STATIC  = -2;   // frame-independent case pattern

  function automatic void disturb_open(int s, realtime t, bit hard);
    int n = disturb_count[s];
    if (n == DISTURB_MAX) begin
      fail($sformatf("more than %0d resets of source %0d in one run", DISTURB_MAX, s));
      return;
    end
    disturb_begin[s][n] = t;
    disturb_end[s][n]   = 1.0e15;
    disturb_hard[s][n]  = hard;
    disturb_count[s]    = n + 1;
  endfunction

  function automatic void disturb_close(int s, realtime t);
    int n = disturb_count[s];
    if (n > 0)
      disturb_end[s][n-1] = t;
  endfunction

  // Oldest frame still held
  function automatic int first_frame(int s);
    return src_frame_id[s] > FRAME_RING ? src_frame_id[s] - FRAME_RING : 0;
  endfunction

  function automatic vwc_tb_frame frame_by_id(int s, int id);
    if (id < first_frame(s) || id >= src_frame_id[s])
      return null;
    return frame_ring[s][id % FRAME_RING];
  endfunction

  // Newest frame that is complete, or -1
  function automatic int newest_complete(int s);
    for (int id = src_frame_id[s] - 1; id >= first_frame(s); id--)
      if (frame_ring[s][id % FRAME_RING].complete)
        return id;
    return -1;
  endfunction

  // ----------------------------------------------------------------
  // Publication
  // ----------------------------------------------------------------

  // Words that the frame store writes for a frame: each row sent up to the
  // source height, cut or padded to the source width
  function automatic int frame_words(vwc_tb_frame f);
    int rows   = f.line_length.size();
    int width  = f.words_written > 0 ? f.stored_width : cfg_now.src_width[f.source];
    int height = f.words_written > 0 ? f.stored_height : cfg_now.src_height[f.source];
    if (rows > height)
      rows = height;
    return rows * (width / 8);
  endfunction

  function automatic bit frame_written(vwc_tb_frame f);
    return f.complete && f.words_written >= frame_words(f);
  endfunction

  // A frame is published after its last marker and only once its last
  // write has been accepted at the memory port. NEVER_NS stands for a
  // frame whose writes have not all been accepted yet.
  function automatic realtime publish_earliest(vwc_tb_frame f);
    if (!frame_written(f))
      return NEVER_NS;
    return f.t_written > f.t_complete ? f.t_written : f.t_complete;
  endfunction

  function automatic realtime publish_latest(vwc_tb_frame f);
    realtime from_marker = f.t_complete + MARKER_LATENCY_NS;
    realtime from_write  = f.t_written + PUBLISH_LATENCY_NS;
    if (!frame_written(f))
      return NEVER_NS;
    return from_write > from_marker ? from_write : from_marker;
  endfunction

  // Whether the frame's last write was accepted after t, or is still
  // outstanding now that t has passed
  function automatic bit written_after(vwc_tb_frame f, realtime t);
    if (frame_written(f))
      return f.t_written > t;
    return $realtime > t;
  endfunction

  // Whether the frame store can publish a frame, from the input's history
  function automatic int frame_status(vwc_tb_frame f);
    int status = STATUS_SURE;
    if (!f.complete)
      return STATUS_NEVER;
    if (f.t_complete <= core_reset_begin && core_reset_begin >= 0)
      return STATUS_NEVER;
    for (int i = 0; i < disturb_count[f.source]; i++) begin
      realtime a = disturb_begin[f.source][i];
      realtime b = disturb_end[f.source][i];
      bit hard = disturb_hard[f.source][i];
      if (hard && a < f.t_complete - RELEASE_MARGIN_NS && b > f.t_start + MARKER_LATENCY_NS)
        return STATUS_NEVER;

      // A frame whose marker has been sent is still in progress until its
      // last write is accepted, so a reset in between abandons it
      if (hard && a >= f.t_complete && written_after(f, a + RELEASE_MARGIN_NS))
        return STATUS_NEVER;

      if (!(b + RELEASE_MARGIN_NS < f.t_before_blank || a > publish_latest(f)))
        status = STATUS_MAYBE;
    end
    return status;
  endfunction

  // ----------------------------------------------------------------
  // Pixel patterns
  // ----------------------------------------------------------------

  // Live sources carry the frame number, so frames can be told apart.
  // Y stays in 32..231: never FF, and never the black level.
  function automatic bit [15:0] live_pixel(int s, int f, int x, int y);
    int luma   = 32 + (3 * x + 5 * y + 77 * s + 41 * (f % 200)) % 200;
    int chroma = (7 * x + 13 * y + 101 * s + 29 * f) % 256;
    return {luma[7:0], chroma[7:0]};
  endfunction

  // Frame number modulo 200 that a live pixel carries
  function automatic int live_frame_mod(int s, int x, int y, bit [15:0] pixel);
    int t = (int'(pixel[15:8]) - 32 - (3 * x + 5 * y + 77 * s) % 200 + 400) % 200;
    return (t * 161) % 200;
  endfunction

  // Directed case pattern, the same in every frame and buffer
  function automatic bit [15:0] case_pixel(int s, int x, int y);
    int luma   = 16 + (3 * x + 5 * y + 40 * s) % 219;
    int chroma = 16 + (11 * (x >> 1) + 3 * y + 64 * s + 128 * (x & 1)) % 224;
    return {luma[7:0], chroma[7:0]};
  endfunction

  // Pixel of a stored frame, with the padding of short lines
  function automatic bit [15:0] frame_pixel(vwc_tb_frame f, int x, int y, output bit known);
    int length;
    known = 0;
    if (f == null || y >= f.line_length.size())
      return 16'h0000;
    known = 1;
    length = f.line_length[y] & ~1;
    if (x >= length)
      return BLACK;
    return live_pixel(f.source, f.id, x, y);
  endfunction

  // ----------------------------------------------------------------
  // External memory contents
  // ----------------------------------------------------------------

  bit [127:0]  mem_store [bit [27:0]];
  bit          case_fill = 0;

  function automatic bit [15:0] fill_pixel(bit [27:0] addr, int lane);
    bit [31:0] h = {addr, lane[3:0]} * 32'h9E37_79B1;
    return {8'h30 + {1'b0, h[30:24]}, h[15:8]};
  endfunction

  // Word returned for an address that was never written
  function automatic bit [127:0] fill_word(bit [27:0] addr);
    bit [127:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[16*lane +: 16] = fill_pixel(addr, lane);
    if (case_fill && cfg_now != null)
      for (int s = 0; s < SOURCES; s++)
        for (int b = 0; b < BUFFERS; b++) begin
          longint offset = longint'(addr) - longint'(cfg_now.src_base[s][b]);
          int stride = cfg_now.src_stride[s];
          if (stride > 0 && offset >= 0 && offset < longint'(stride) * cfg_now.src_height[s]) begin
            int y = int'(offset / stride);
            int x = int'(offset % stride) * 8;
            for (int lane = 0; lane < 8; lane++)
              if (x + lane < cfg_now.src_width[s])
                word[16*lane +: 16] = case_pixel(s, x + lane, y);
            return word;
          end
        end
    return word;
  endfunction

  function automatic bit [127:0] mem_read(bit [27:0] addr);
    if (mem_store.exists(addr))
      return mem_store[addr];
    return fill_word(addr);
  endfunction

  // ----------------------------------------------------------------
  // Controls shared by the models
  // ----------------------------------------------------------------

  // Memory controller
  int          mem_ready_pct     = 90;
  int          mem_latency_min   = 8;
  int          mem_latency_max   = 40;
  bit          mem_stall         = 0;
  int          mem_reads_pending = 0;
  longint      mem_handshakes    = 0;
  longint      core_cycles       = 0;
  bit          measure_on        = 0;
  longint      measure_cycles    = 0;
  longint      measure_beats     = 0;
  longint      frame_cycles      = 0;
  longint      frame_writes      = 0;
  longint      frame_reads       = 0;
  bit          check_writes      = 1;

  // Stall that starts when a number of writes to distinct addresses of a
  // watched range has been accepted
  bit [27:0]   watch_base        = '0;
  int          watch_words       = 0;
  int          watch_stall_after = 0;
  bit [63:0]   watch_hits        = '0;
  int          watch_count       = 0;
  realtime     watch_stall_time  = 0.0;
  longint      watch_done_reads  = 0;

  // Video sources
  bit          src_run        [SOURCES] = '{0, 0, 0};
  bit          src_gate       [SOURCES] = '{0, 0, 0};
  int          src_active     [SOURCES] = '{512, 512, 512};
  int          src_h_total    [SOURCES] = '{600, 600, 600};
  int          src_lines      [SOURCES] = '{4, 4, 4};
  int          src_blank      [SOURCES] = '{1, 1, 1};
  int          src_lead_in    [SOURCES] = '{0, 0, 0};
  bit          src_hold       [SOURCES] = '{0, 0, 0};
  realtime     src_hold_until [SOURCES] = '{0.0, 0.0, 0.0};
  longint      src_sav_count  [SOURCES] = '{0, 0, 0};   // active SAVs
  longint      src_line_count [SOURCES] = '{0, 0, 0};   // every SAV
  bit          src_in_frame   [SOURCES] = '{0, 0, 0};
  int          inject_frame   [SOURCES][8];
  int          inject_line    [SOURCES][8];
  int          inject_kind    [SOURCES][8];
  int          inject_count   [SOURCES] = '{0, 0, 0};

  // Timing codes sent with other F and protection bits. The XY byte of the
  // SAV or EAV of line y of a frame is XORed with the mask, where y equal
  // to src_lines is the blanking line that completes the frame.
  int          flip_frame     [SOURCES][8];
  int          flip_line      [SOURCES][8];
  bit          flip_eav       [SOURCES][8];
  bit [7:0]    flip_mask      [SOURCES][8];
  int          flip_count     [SOURCES] = '{0, 0, 0};

  localparam bit [7:0] FLIP_F         = 8'h47;   // F set, protection to match
  localparam bit [7:0] FLIP_F_ONLY    = 8'h40;   // F set, protection for F = 0
  localparam bit [7:0] FLIP_PROTECT   = 8'h0F;   // all four protection bits wrong
  localparam bit [7:0] FLIP_P3_P0     = 8'h09;
  localparam bit [7:0] FLIP_P2_P1     = 8'h06;

  localparam int INJECT_SHORT  = 1;   // two pixels short
  localparam int INJECT_ODD    = 2;   // three pixels short
  localparam int INJECT_LONG   = 3;   // eight pixels long
  localparam int INJECT_NO_EAV = 4;   // EAV left out

  // Output monitor
  bit          out_active_line = 0;
  int          out_line        = -1;
  longint      out_line_count  = 0;
  longint      out_frame_count = 0;
  realtime     out_line_time   = 0.0;
  realtime     out_frame_time  = 0.0;
  realtime     out_line0_time  = 0.0;
  longint      out_pixels_checked = 0;
  longint      out_lines_checked  = 0;
  longint      out_black_pairs [TILES] = '{0, 0, 0, 0, 0, 0};

  // Output timing in use, taken at each release of vout_rst_n
  int          out_h_total_used  = 0;
  int          out_v_total_used  = 0;
  int          out_v_active_used = 0;
  longint      out_timing_count  = 0;

  // Lines of the last complete output frame that showed composed video
  // on every tile, with no black pair standing in for a pixel
  int          out_composed_lines = 0;

  // Intervals in which a black pair may stand in for any expected pair
  realtime     black_begin [$];
  realtime     black_end   [$];

  function automatic void black_allow(realtime a, realtime b);
    black_begin.push_back(a);
    black_end.push_back(b);
  endfunction

  function automatic bit black_allowed(realtime a, realtime b);
    for (int i = 0; i < black_begin.size(); i++)
      if (black_begin[i] <= b && black_end[i] >= a)
        return 1;
    return 0;
  endfunction

  // Frame of each source shown in the last output frame, or -1
  int          frame_shown [SOURCES] = '{-1, -1, -1};
  int          shown_slot  [SOURCES][FRAME_RING];

  function automatic bit was_shown(int s, int id);
    return shown_slot[s][id % FRAME_RING] == id + 1;
  endfunction

  // Slot overflow seen by the scoreboard since the last clear
  bit          overflow_must [TILES];
  bit          overflow_may  [TILES];

  // Lines whose CRC a directed case expects: key {tile, wall line}
  bit [31:0]   case_crc  [int];
  int          case_version = 0;      // first register version of the case
  bit          case_seen [int];

endpackage
