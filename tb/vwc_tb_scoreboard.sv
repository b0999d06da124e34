// ------------------------------------------------------------------
// vwc_tb_scoreboard.sv   Output timing and pixel checker for six tiles
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vwc_tb_scoreboard
  import vwc_tb_pkg::*;
(
  input  logic        vout_clk,
  input  logic        vout_rst_n,
  input  logic [15:0] vout0_data,
  input  logic [15:0] vout1_data,
  input  logic [15:0] vout2_data,
  input  logic [15:0] vout3_data,
  input  logic [15:0] vout4_data,
  input  logic [15:0] vout5_data
);

  // ----------------------------------------------------------------
  // Stream state
  // ----------------------------------------------------------------

  bit          reset_seen   = 0;
  int          reset_samples = 0;
  bit          synced       = 0;
  bit          timing_due   = 0;
  int          composed     = 0;
  bit          lost         = 0;
  bit          undefined    = 0;
  int          wait_count   = 0;
  int          h            = 0;
  int          v            = 0;
  bit          blank_line   = 1;
  int          h_total      = 1650;
  int          v_total      = 750;
  int          v_active     = 720;
  realtime     line_time    = 0.0;
  realtime     frame_time   = 0.0;
  realtime     line0_time   = 0.0;
  bit          have_line0   = 0;
  bit          static_mode  = 0;
  bit [15:0]   pixels [TILES][TILE_WIDTH];

  // Source frame candidates of the frame on show, per source
  localparam int CAND_MAX = 32;
  int          cand      [SOURCES][CAND_MAX];
  int          cand_n    [SOURCES] = '{0, 0, 0};
  int          floor_id  [SOURCES] = '{-1, -1, -1};
  bit          stale_ok  [SOURCES] = '{1, 1, 1};
  int          version_floor = 0;
  bit          roles_reset   = 0;

  // Working state of one tile line check
  int          owner   [TILE_WIDTH];
  int          slots   [WINDOWS];
  int          nslots;
  bit          overflow;
  int          work    [SOURCES][CAND_MAX];
  int          work_n  [SOURCES];
  int          merged   [SOURCES][CAND_MAX];
  int          merged_n [SOURCES];
  int          fail_x;
  string       fail_text;

  // ----------------------------------------------------------------
  // Controls used by the test sequences
  // ----------------------------------------------------------------

  // A core reset returns the frame store's buffer roles to their reset
  // state, so lines fetched after it read buffer 0 until the next frame start
  function automatic void core_reset();
    for (int s = 0; s < SOURCES; s++) begin
      bit present = 0;
      stale_ok[s] = 1;
      floor_id[s] = -1;
      for (int i = 0; i < cand_n[s]; i++)
        if (cand[s][i] == CAND_STALE)
          present = 1;
      if (!present && !static_mode && cand_n[s] < CAND_MAX) begin
        cand[s][cand_n[s]] = CAND_STALE;
        cand_n[s]++;
      end
    end
    roles_reset = 1;
  endfunction

  // The output timing is undefined until the next vout reset, so the
  // stream is not checked until then
  function automatic void timing_undefined();
    undefined       = 1;
    out_active_line = 0;
  endfunction

  function automatic void set_static(bit on);
    static_mode = on;
  endfunction

  // Frame of source s that the frame on show has been narrowed to, or -1
  function automatic int current_frame(int s);
    if (cand_n[s] == 1 && cand[s][0] >= 0)
      return cand[s][0];
    return -1;
  endfunction

  // ----------------------------------------------------------------
  // Reference picture
  // ----------------------------------------------------------------

  // Slots take the crossing windows from the highest index down; the
  // lowest-priority slot is painted first.
  function automatic void build_owner(vwc_tb_cfg c, int t, int yw);
    int x0 = c.tile_x0(t);
    nslots   = 0;
    overflow = 0;
    for (int i = 0; i < TILE_WIDTH; i++)
      owner[i] = -1;
    for (int k = WINDOWS - 1; k >= 0; k--) begin
      int x = c.win_x(k);
      int y = c.win_y(k);
      if (c.win_enable(k) && c.win_source(k) != 3
          && y <= yw && yw < y + c.win_height(k)
          && x < x0 + TILE_WIDTH && x + c.win_width(k) > x0) begin
        if (nslots < WINDOW_SLOTS) begin
          slots[nslots] = k;
          nslots++;
        end else begin
          overflow = 1;
        end
      end
    end
    for (int i = nslots - 1; i >= 0; i--) begin
      int k     = slots[i];
      int left  = c.win_x(k) - x0;
      int right = c.win_x(k) + c.win_width(k) - x0;
      if (left < 0)
        left = 0;
      if (right > TILE_WIDTH)
        right = TILE_WIDTH;
      for (int x = left; x < right; x++)
        owner[x] = k;
    end
  endfunction

  function automatic bit [15:0] source_value(vwc_tb_cfg c, int s, int id, int sx, int sy, output bit known);
    known = 1;
    if (sx < 0 || sy < 0 || sx >= c.src_width[s] || sy >= c.src_height[s]) begin
      known = 0;
      return 16'h0000;
    end
    if (id == CAND_STATIC)
      return case_pixel(s, sx, sy);
    if (id == CAND_STALE) begin
      bit [127:0] word = mem_read(c.src_base[s][0] + sy * c.src_stride[s] + sx / 8);
      return word[16*(sx%8) +: 16];
    end
    return frame_pixel(frame_by_id(s, id), sx, sy, known);
  endfunction

  function automatic string work_text(int s);
    string text = "";
    for (int i = 0; i < work_n[s]; i++)
      text = {text, (i > 0) ? " " : "", work[s][i] == CAND_STALE ? "stale" :
              work[s][i] == CAND_STATIC ? "static" : $sformatf("%0d", work[s][i])};
    return text;
  endfunction

  // Compares one tile line with version c; narrows work to the frames that fit
  function automatic bit check_tile(vwc_tb_cfg c, int t, int line, bit black_ok, output int black_pairs);
    int        yw = c.tile_y0(t) + line;
    int        x0 = c.tile_x0(t);
    bit        bg_black = c.bg[23:16] == 8'h10 && c.bg[15:8] == 8'h80 && c.bg[7:0] == 8'h80;
    black_pairs = 0;
    build_owner(c, t, yw);
    for (int x = 0; x < TILE_WIDTH; x += 2) begin
      if (black_ok && pixels[t][x] == BLACK && pixels[t][x+1] == BLACK) begin
        if (!(owner[x] < 0 && owner[x+1] < 0 && bg_black))
          black_pairs++;
        continue;
      end
      for (int i = x; i < x + 2; i++) begin
        int        k = owner[i];
        bit [15:0] seen = pixels[t][i];
        if (k < 0) begin
          bit [15:0] background = (i % 2 == 0) ? {c.bg[23:16], c.bg[15:8]} : {c.bg[23:16], c.bg[7:0]};
          if (seen != background) begin
            fail_x    = i;
            fail_text = $sformatf("tile %0d line %0d x %0d: seen %h, expected background %h (wall line %0d, version %0d)",
                                  t, line, i, seen, background, yw, c.index);
            return 0;
          end
        end else begin
          int s  = c.win_source(k);
          int sx = x0 + i - c.win_x(k) + c.win_crop_x(k);
          int sy = yw - c.win_y(k) + c.win_crop_y(k);
          int kept = 0;
          for (int j = 0; j < work_n[s]; j++) begin
            bit        known;
            bit [15:0] value = source_value(c, s, work[s][j], sx, sy, known);
            if (known && value == seen) begin
              work[s][kept] = work[s][j];
              kept++;
            end
          end
          if (kept == 0) begin
            string expected_text = "";
            string frames_text   = work_text(s);
            for (int j = 0; j < work_n[s]; j++) begin
              bit        known;
              bit [15:0] value = source_value(c, s, work[s][j], sx, sy, known);
              expected_text = {expected_text, known ? $sformatf(" %h", value) : " none"};
            end
            fail_x    = i;
            fail_text = $sformatf("tile %0d line %0d x %0d: seen %h, expected%s (window %0d source %0d x %0d line %0d, frames %s, wall line %0d, version %0d)",
                                  t, line, i, seen, expected_text, k, s, sx, sy, frames_text, yw, c.index);
            return 0;
          end
          work_n[s] = kept;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit [31:0] line_crc(int t);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int x = 0; x < TILE_WIDTH; x++)
      for (int half = 0; half < 2; half++) begin
        bit [7:0] value = half == 0 ? pixels[t][x][7:0] : pixels[t][x][15:8];
        crc ^= {24'h0, value};
        repeat (8)
          crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
      end
    return ~crc;
  endfunction

  // ----------------------------------------------------------------
  // Frame and line events
  // ----------------------------------------------------------------

  function automatic void frame_start(realtime t);
    // Narrowed candidates of the frame that ended set the floor, unless a
    // core reset came in between
    for (int s = 0; s < SOURCES && !roles_reset; s++) begin
      bit has_stale;
      int lowest;
      has_stale = 0;
      lowest    = -1;
      for (int i = 0; i < cand_n[s]; i++) begin
        if (cand[s][i] == CAND_STALE)
          has_stale = 1;
        else if (cand[s][i] >= 0 && (lowest < 0 || cand[s][i] < lowest))
          lowest = cand[s][i];
      end
      if (cand_n[s] > 0 && !has_stale)
        stale_ok[s] = 0;
      if (lowest > floor_id[s] && !has_stale)
        floor_id[s] = lowest;
      frame_shown[s] = (cand_n[s] == 1 && cand[s][0] >= 0) ? cand[s][0] : -1;
      if (frame_shown[s] >= 0)
        shown_slot[s][frame_shown[s] % FRAME_RING] = frame_shown[s] + 1;
    end

    roles_reset = 0;
    for (int s = 0; s < SOURCES; s++) begin
      int sure;
      sure      = -1;
      cand_n[s] = 0;
      if (static_mode) begin
        cand[s][0] = CAND_STATIC;
        cand_n[s]  = 1;
        continue;
      end
      for (int id = first_frame(s); id < src_frame_id[s]; id++) begin
        vwc_tb_frame f;
        int          status;
        f = frame_by_id(s, id);
        if (!f.complete || publish_earliest(f) >= t + FRAME_START_LAG_NS || f.t_complete < core_reset_end)
          continue;
        status = frame_status(f);
        if (status == STATUS_NEVER)
          continue;
        if (status == STATUS_SURE && publish_latest(f) < t && f.id > sure)
          sure = f.id;
        if (cand_n[s] == CAND_MAX) begin
          for (int i = 1; i < CAND_MAX; i++)
            cand[s][i-1] = cand[s][i];
          cand_n[s]--;
        end
        cand[s][cand_n[s]] = f.id;
        cand_n[s]++;
      end
      begin
        int kept;
        kept = 0;
        for (int i = 0; i < cand_n[s]; i++)
          if (cand[s][i] >= sure && cand[s][i] >= floor_id[s]) begin
            cand[s][kept] = cand[s][i];
            kept++;
          end
        cand_n[s] = kept;
      end
      if (sure < 0 && stale_ok[s] && cand_n[s] < CAND_MAX) begin
        cand[s][cand_n[s]] = CAND_STALE;
        cand_n[s]++;
      end
    end
    out_composed_lines = composed;
    composed           = 0;

    frame_time = t;
    have_line0 = 0;
    out_frame_time = t;
    out_frame_count++;
  endfunction

  function automatic void check_line(int line);
    realtime        now = $realtime;
    realtime        low = (have_line0 ? line0_time : frame_time) - 2 * COMMIT_MARGIN_NS;
    vwc_tb_cfg      versions [$];
    bit             black_ok = black_allowed(line_time, now);
    int             first = cfg_history[0].index;
    bit             line_composed;

    // Versions that a list pass for this line can have used
    for (int i = 0; i < cfg_history.size(); i++) begin
      vwc_tb_cfg c = cfg_history[i];
      realtime ends = (i + 1 < cfg_history.size()) ? cfg_history[i+1].from : 1.0e15;
      if (c.index < version_floor)
        continue;
      if (c.from - COMMIT_MARGIN_NS <= now && ends >= low)
        versions.push_back(c);
    end
    if (versions.size() == 0) begin
      fail($sformatf("no register version for output line %0d at %s", line, time_text(now)));
      lost = 1;
      return;
    end

    line_composed = 1;
    for (int t = 0; t < TILES; t++) begin
      vwc_tb_cfg passing [$];
      int        black_pairs = 0;
      int        best_x = -1;
      string     best_text = "";
      bit        any_overflow = 0;
      bit        all_overflow = 1;
      for (int s = 0; s < SOURCES; s++)
        merged_n[s] = 0;
      foreach (versions[n]) begin
        int pairs;
        for (int s = 0; s < SOURCES; s++) begin
          for (int i = 0; i < cand_n[s]; i++)
            work[s][i] = cand[s][i];
          work_n[s] = cand_n[s];
        end
        fail_x = -1;
        if (check_tile(versions[n], t, line, black_ok, pairs)) begin
          if (passing.size() == 0)
            black_pairs = pairs;
          passing.push_back(versions[n]);
          any_overflow |= overflow;
          all_overflow &= overflow;
          for (int s = 0; s < SOURCES; s++)
            for (int j = 0; j < work_n[s]; j++) begin
              bit present;
              present = 0;
              for (int m = 0; m < merged_n[s]; m++)
                if (merged[s][m] == work[s][j])
                  present = 1;
              if (!present) begin
                merged[s][merged_n[s]] = work[s][j];
                merged_n[s]++;
              end
            end
        end else if (fail_x >= best_x) begin
          best_x    = fail_x;
          best_text = fail_text;
        end
      end
      if (passing.size() == 0) begin
        fail($sformatf("output mismatch at %s: %s%s", time_text(now), best_text,
                       black_ok ? " (black allowed)" : ""));
        lost = 1;
        return;
      end
      versions = passing;
      for (int s = 0; s < SOURCES; s++) begin
        for (int i = 0; i < merged_n[s]; i++)
          cand[s][i] = merged[s][i];
        cand_n[s] = merged_n[s];
      end
      out_black_pairs[t] += black_pairs;
      if (black_pairs > 0)
        line_composed = 0;
      if (all_overflow)
        overflow_must[t] = 1;
      if (any_overflow)
        overflow_may[t] = 1;

      // Directed case lines
      if (case_crc.num() > 0 && versions[0].index >= case_version) begin
        int key = t * 65536 + versions[0].tile_y0(t) + line;
        if (case_crc.exists(key)) begin
          bit [31:0] crc = line_crc(t);
          if (crc != case_crc[key])
            fail($sformatf("tile %0d wall line %0d: CRC %h, the case expects %h, at %s",
                           t, versions[0].tile_y0(t) + line, crc, case_crc[key], time_text(now)));
          case_seen[key] = 1;
        end
      end
    end
    version_floor = versions[0].index;
    if (line_composed)
      composed++;
    out_lines_checked++;
    out_pixels_checked += TILES * TILE_WIDTH;
  endfunction

  // ----------------------------------------------------------------
  // Output stream
  // ----------------------------------------------------------------

  function automatic bit [15:0] code_word(int position, bit vertical, bit horizontal);
    bit [7:0] xy = {1'b1, 1'b0, vertical, horizontal, vertical ^ horizontal, horizontal, vertical,
                    vertical ^ horizontal};
    case (position)
      0:       return 16'hFFFF;
      1, 2:    return 16'h0000;
      default: return {xy, xy};
    endcase
  endfunction

  always @(negedge vout_clk) begin
    bit [15:0] d [TILES];
    d[0] = vout0_data;
    d[1] = vout1_data;
    d[2] = vout2_data;
    d[3] = vout3_data;
    d[4] = vout4_data;
    d[5] = vout5_data;

    if (vout_rst_n !== 1'b1) begin
      if (vout_rst_n === 1'b0) begin
        if (reset_seen && !run_done && reset_samples > 0)
          for (int t = 0; t < TILES; t++)
            if ({vout0_data, vout1_data, vout2_data, vout3_data, vout4_data, vout5_data} !== '0) begin
              fail($sformatf("tile outputs not 0 while vout_rst_n is asserted at %s", time_text($realtime)));
              break;
            end
        reset_seen = 1;
        reset_samples++;
      end
      synced          = 0;
      lost            = 0;
      undefined       = 0;
      wait_count      = 0;
      timing_due      = 1;
      out_active_line = 0;
    end else if (reset_seen && !lost && !undefined && !run_done) begin
      reset_samples = 0;

      // The output unit takes its timing at the release and keeps it until
      // its next reset. Later writes, and core resets, must not change it.
      if (timing_due) begin
        h_total           = cfg_now.out_h_total;
        v_total           = cfg_now.out_v_total;
        v_active          = cfg_now.out_v_active;
        out_h_total_used  = h_total;
        out_v_total_used  = v_total;
        out_v_active_used = v_active;
        out_timing_count++;
        composed          = 0;
        timing_due        = 0;
      end

      if ($isunknown({vout0_data, vout1_data, vout2_data, vout3_data, vout4_data, vout5_data})) begin
        fail($sformatf("tile outputs unknown at %s", time_text($realtime)));
        lost = 1;
      end else if (!synced) begin
        // Output timing starts with the first blanking line
        if (d[0] == 16'hFFFF) begin
          synced   = 1;
          h        = 0;
          v        = v_active;
        end else begin
          wait_count++;
          if (d[0] != 16'h0000 || wait_count > 64) begin
            fail($sformatf("no SAV within %0d clocks of vout_rst_n release (tile 0 shows %h) at %s",
                           wait_count, d[0], time_text($realtime)));
            lost = 1;
          end
        end
      end

      if (synced && !lost) begin
        bit [15:0] expected;
        bit        pixel_word;
        pixel_word = 0;
        if (h == 0) begin
          blank_line = v >= v_active;
          line_time  = $realtime;
        end
        if (h < 4)
          expected = code_word(h, blank_line, 1'b0);
        else if (h < 4 + TILE_WIDTH) begin
          expected   = BLACK;
          pixel_word = !blank_line;
        end else if (h < 8 + TILE_WIDTH)
          expected = code_word(h - 4 - TILE_WIDTH, blank_line, 1'b1);
        else
          expected = BLACK;

        if (pixel_word) begin
          for (int t = 0; t < TILES; t++)
            pixels[t][h-4] = d[t];
        end else begin
          for (int t = 0; t < TILES; t++)
            if (d[t] != expected) begin
              fail($sformatf("tile %0d line %0d word %0d: seen %h, expected %h, at %s",
                             t, v, h, d[t], expected, time_text($realtime)));
              lost = 1;
              break;
            end
        end

        if (!lost) begin
          if (h == 3) begin
            out_line        = v;
            out_line_time   = line_time;
            out_line_count++;
            out_active_line = !blank_line;
            if (v == v_active)
              frame_start(line_time);
            if (v == v_total - 2) begin
              line0_time     = line_time;
              out_line0_time = line_time;
              have_line0     = 1;
            end
          end
          if (h == 7 + TILE_WIDTH && !blank_line)
            check_line(v);
          h++;
          if (h == h_total) begin
            h = 0;
            v = (v + 1) % v_total;
          end
        end
      end
    end
  end

endmodule
