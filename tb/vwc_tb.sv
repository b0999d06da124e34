// ------------------------------------------------------------------
// vwc_tb.sv   Self-checking top-level testbench of vwc
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vwc_tb;
  import vwc_tb_pkg::*;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  realtime core_period = 7.5;

  logic core_clk = 1'b0;
  logic vin0_clk = 1'b0;
  logic vin1_clk = 1'b0;
  logic vin2_clk = 1'b0;
  logic vout_clk = 1'b0;
  logic pclk     = 1'b0;

  // In runs where the sources matter the input clocks run free, with
  // periods that differ slightly from each other and from vout_clk (well
  // within 1%). Periods and phases are drawn from the run's name, so each
  // run starts from its own phase relations. Elsewhere the input clocks
  // follow vout_clk, which saves about a third of the simulator's time
  // steps; every crossing still goes to or from core_clk.
  bit      free_inputs = 0;
  realtime vin_period [SOURCES] = '{13.4680, 13.4707, 13.4653};
  realtime vin_phase  [SOURCES];

  function automatic void choose_input_clocks(string name);
    int      hash = 17;
    realtime periods [SOURCES];
    periods = vin_period;
    for (int i = 0; i < name.len(); i++)
      hash = (hash * 31 + int'(name[i])) % 1000003;
    for (int s = 0; s < SOURCES; s++) begin
      vin_period[s] = periods[(s + hash) % SOURCES];
      vin_phase[s]  = 13.468 * ((hash / (7 + 89 * s)) % 256) / 256.0;
    end
  endfunction

  // core_clk, vout_clk and the input clocks are high for the first third
  // of each period. The block uses rising edges alone, and the models
  // change its inputs at the falling edge, which then lies inside each
  // port's budget: 2.5 ns after core_clk rises (3.0 ns allowed on pt_in,
  // 3.4 ns on the memory port) and 4.49 ns after an input clock rises
  // (1.5 to 6.7 ns allowed). The falling edges add no time step of their
  // own to the simulation.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    #(0.9 + core_period / 2.0);
    forever begin
      core_clk = 1'b1;
      #(core_period / 3.0);
      core_clk = 1'b0;
      #(core_period - core_period / 3.0);
    end
  end

  initial begin
    #(2.2 + 13.4680 / 2.0);
    forever begin
      vout_clk = 1'b1;
      #(13.4680 / 3.0);
      vout_clk = 1'b0;
      #(13.4680 - 13.4680 / 3.0);
    end
  end

  initial begin #(0.4); forever #(20.0 / 2.0) pclk = ~pclk; end

  initial begin
    #(1.0);
    #(vin_phase[0]);
    if (free_inputs) begin
      forever begin
        vin0_clk = 1'b1;
        #(vin_period[0] / 3.0);
        vin0_clk = 1'b0;
        #(vin_period[0] - vin_period[0] / 3.0);
      end
    end else begin
      forever @(vout_clk) vin0_clk = vout_clk;
    end
  end

  initial begin
    #(1.0);
    #(vin_phase[1]);
    if (free_inputs) begin
      forever begin
        vin1_clk = 1'b1;
        #(vin_period[1] / 3.0);
        vin1_clk = 1'b0;
        #(vin_period[1] - vin_period[1] / 3.0);
      end
    end else begin
      forever @(vout_clk) vin1_clk = vout_clk;
    end
  end

  initial begin
    #(1.0);
    #(vin_phase[2]);
    if (free_inputs) begin
      forever begin
        vin2_clk = 1'b1;
        #(vin_period[2] / 3.0);
        vin2_clk = 1'b0;
        #(vin_period[2] - vin_period[2] / 3.0);
      end
    end else begin
      forever @(vout_clk) vin2_clk = vout_clk;
    end
  end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  logic         vin0_rst_n = 1'b1;
  logic         vin1_rst_n = 1'b1;
  logic         vin2_rst_n = 1'b1;
  logic         vout_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         presetn    = 1'b1;

  logic [15:0]  vin0_data;
  logic [15:0]  vin1_data;
  logic [15:0]  vin2_data;
  logic [15:0]  vout0_data;
  logic [15:0]  vout1_data;
  logic [15:0]  vout2_data;
  logic [15:0]  vout3_data;
  logic [15:0]  vout4_data;
  logic [15:0]  vout5_data;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [27:0]  mem_req_addr;
  logic [127:0] mem_req_wdata;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [127:0] mem_rsp_data;

  logic [135:0] pt_in = '0;
  logic [135:0] pt_out;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [16:0]  scan_out;

  vwc dut (
    .vin0_clk      (vin0_clk),
    .vin1_clk      (vin1_clk),
    .vin2_clk      (vin2_clk),
    .vin0_rst_n    (vin0_rst_n),
    .vin1_rst_n    (vin1_rst_n),
    .vin2_rst_n    (vin2_rst_n),
    .vin0_data     (vin0_data),
    .vin1_data     (vin1_data),
    .vin2_data     (vin2_data),
    .vout_clk      (vout_clk),
    .vout_rst_n    (vout_rst_n),
    .vout0_data    (vout0_data),
    .vout1_data    (vout1_data),
    .vout2_data    (vout2_data),
    .vout3_data    (vout3_data),
    .vout4_data    (vout4_data),
    .vout5_data    (vout5_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Models
  // ----------------------------------------------------------------

  vwc_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  vwc_tb_memory u_memory (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_wdata (mem_req_wdata),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data)
  );

  vwc_tb_source #(.INDEX(0)) u_source0 (.clk(vin0_clk), .data(vin0_data));
  vwc_tb_source #(.INDEX(1)) u_source1 (.clk(vin1_clk), .data(vin1_data));
  vwc_tb_source #(.INDEX(2)) u_source2 (.clk(vin2_clk), .data(vin2_data));

  vwc_tb_scoreboard u_scoreboard (
    .vout_clk   (vout_clk),
    .vout_rst_n (vout_rst_n),
    .vout0_data (vout0_data),
    .vout1_data (vout1_data),
    .vout2_data (vout2_data),
    .vout3_data (vout3_data),
    .vout4_data (vout4_data),
    .vout5_data (vout5_data)
  );

  // ----------------------------------------------------------------
  // Pass-through
  // ----------------------------------------------------------------

  bit [135:0]   pt_sent [2];
  int           pt_valid = 0;
  bit           pt_armed = 0;
  bit           pt_in_reset = 0;
  bit           pt_known = 0;
  longint       pt_checked = 0;
  bit [135:0]   pt_next = '0;

  // The word chosen at a rising edge reaches the pin at the falling edge
  always @(negedge core_clk)
    pt_in = pt_next;

  // The pin clears the core reset synchronizer at once, so both stages
  // hold 0 before the next core_clk edge. The power-up reset is left out,
  // because its first edge can still show the flops' initial values.
  always @(negedge core_rst_n) begin
    #(0.1);
    if (pt_known && !core_rst_n && !run_done && pt_out !== '0)
      fail($sformatf("pt_out is %h just after core_rst_n fell at %s", pt_out, time_text($realtime)));
  end

  // Checked only once a core reset has acted
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pt_valid = 0;
      pt_armed = 1;

      // Not at the pin's own edge, whose clear lands in the same time step
      if (pt_known && pt_in_reset && !run_done && pt_out !== '0)
        fail($sformatf("pt_out is %h while core_rst_n is asserted at %s", pt_out, time_text($realtime)));
      if (pt_in_reset)
        pt_known = 1;
      pt_in_reset = 1;
    end else begin
      pt_in_reset = 0;

      // Both stages leave reset holding 0, and pt_out keeps 0 until the
      // first pt_in sampled after the release reaches it, at the fifth
      // edge after the pin rises, or the sixth if the synchronizer is late
      if (pt_known && pt_valid < 5 && !run_done && pt_out !== '0 && !(pt_valid == 4 && pt_out === pt_sent[1]))
        fail($sformatf("pt_out is %h at core_clk edge %0d after core_rst_n rose, at %s", pt_out, pt_valid + 1,
                       time_text($realtime)));

      // The synchronized reset releases on the third edge after the pin
      // rises; pt_out carries that edge's pt_in two edges later
      if (pt_valid >= 5 && pt_armed) begin
        pt_checked++;
        if (pt_out !== pt_sent[1] && !run_done)
          fail($sformatf("pt_out %h, expected %h (pt_in two core cycles earlier) at %s",
                         pt_out, pt_sent[1], time_text($realtime)));
      end
      pt_sent[1] = pt_sent[0];
      pt_sent[0] = pt_in;
      if (pt_valid < 5)
        pt_valid++;
      pt_next = {random32(), random32(), random32(), random32(), random32()};
    end
  end

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  // Completed writes move the register model on
  function automatic void shadow_write(bit [11:0] addr, bit [31:0] data);
    vwc_tb_cfg c;
    if (addr >= REG_WIN_DATA && addr < REG_WIN_DATA + 16) begin
      win_hold[(addr - REG_WIN_DATA) / 4] = data;
      return;
    end
    if (addr == REG_WIN_FETCH) begin
      win_hold[0] = cfg_now.word0[data[6:0]][31:0];
      win_hold[1] = cfg_now.word0[data[6:0]][63:32];
      win_hold[2] = cfg_now.word1[data[6:0]][31:0];
      win_hold[3] = cfg_now.word1[data[6:0]][63:32];
      return;
    end
    c = cfg_now.copy();
    if (c.apply_write(addr, data, win_hold)) begin
      c.from = $realtime;
      cfg_push(c);
    end
  endfunction

  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit error, output bit done);
    u_apb.transfer(write, addr, wdata, rdata, error, done);
    if (done && !error && write)
      shadow_write(addr, wdata);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    access(1, addr, data, rdata, error, done);
    if (!done || error)
      fail($sformatf("APB write of %h to 0x%03h: %s at %s", data, addr,
                     done ? "PSLVERR" : "not completed", time_text($realtime)));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit done;
    access(0, addr, 0, data, error, done);
    if (!done || error)
      fail($sformatf("APB read of 0x%03h: %s at %s", addr, done ? "PSLVERR" : "not completed",
                     time_text($realtime)));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads %h, expected %h, at %s", what, addr, data, expected,
                     time_text($realtime)));
  endtask

  // A write that may meet a core in reset, as seen from the APB side,
  // and is repeated until it completes without PSLVERR
  task automatic reg_write_retry(bit [11:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(1, addr, data, rdata, error, done);
      if (done && !error)
        return;
    end
    fail($sformatf("APB write of %h to 0x%03h still refused after 20 attempts at %s", data, addr,
                   time_text($realtime)));
  endtask

  task automatic reg_read_retry(bit [11:0] addr, output bit [31:0] data);
    bit error;
    bit done;
    for (int attempt = 0; attempt < 20; attempt++) begin
      access(0, addr, 0, data, error, done);
      if (done && !error)
        return;
    end
    fail($sformatf("APB read of 0x%03h still refused after 20 attempts at %s", addr, time_text($realtime)));
  endtask

  task automatic write_window(int k, bit [63:0] word0, bit [63:0] word1);
    reg_write(REG_WIN_DATA + 0,  word0[31:0]);
    reg_write(REG_WIN_DATA + 4,  word0[63:32]);
    reg_write(REG_WIN_DATA + 8,  word1[31:0]);
    reg_write(REG_WIN_DATA + 12, word1[63:32]);
    reg_write(REG_WIN_COMMIT, k);
  endtask

  // ----------------------------------------------------------------
  // Scene: the register values a run programs
  // ----------------------------------------------------------------

  int           scene_h_total;
  int           scene_v_total;
  int           scene_v_active;
  bit [31:0]    scene_bg;
  bit [31:0]    scene_bezel  [TILES];
  bit [31:0]    scene_geom   [SOURCES];
  bit [31:0]    scene_stride [SOURCES];
  bit [31:0]    scene_base   [SOURCES][BUFFERS];
  bit [63:0]    scene_word0  [WINDOWS];
  bit [63:0]    scene_word1  [WINDOWS];

  function automatic bit [63:0] window_word0(int x, int width, int y, int height, int source, bit enable);
    bit [63:0] word = '0;
    word[12:0]  = x[12:0];
    word[28:16] = width[12:0];
    word[43:32] = y[11:0];
    word[59:48] = height[11:0];
    word[62:61] = source[1:0];
    word[63]    = enable;
    return word;
  endfunction

  function automatic bit [63:0] window_word1(int crop_x, int crop_y);
    bit [63:0] word = '0;
    word[11:0]  = crop_x[11:0];
    word[27:16] = crop_y[11:0];
    return word;
  endfunction

  function automatic void scene_window(int k, int x, int width, int y, int height, int source,
                                       int crop_x, int crop_y);
    scene_word0[k] = window_word0(x, width, y, height, source, 1'b1);
    scene_word1[k] = window_word1(crop_x, crop_y);
  endfunction

  function automatic void scene_clear();
    scene_h_total  = 1300;
    scene_v_total  = 5;
    scene_v_active = 2;
    scene_bg       = 32'h0010_8080;
    foreach (scene_bezel[t])
      scene_bezel[t] = '0;
    foreach (scene_word0[k]) begin
      scene_word0[k] = '0;
      scene_word1[k] = '0;
    end
  endfunction

  // Source format and frame buffers; buffers of all sources are disjoint
  function automatic void scene_source(int s, int active, int h_total, int lines, int blank, int stride);
    src_active[s]   = active;
    src_h_total[s]  = h_total;
    src_lines[s]    = lines;
    src_blank[s]    = blank;
    scene_geom[s]   = (lines << 16) | active;
    scene_stride[s] = stride;
    for (int b = 0; b < BUFFERS; b++)
      scene_base[s][b] = 32'h0010_0000 * (s + 1) + 32'h0002_0000 * b + 32'h0000_0110 * s + 32'h30 * b;
  endfunction

  task automatic program_timing();
    reg_write_retry(REG_OUT_V_TOTAL, scene_v_total);
    reg_write(REG_OUT_V_ACTIVE, scene_v_active);
    reg_write(REG_OUT_H_TOTAL, scene_h_total);
  endtask

  task automatic program_sources();
    for (int s = 0; s < SOURCES; s++) begin
      reg_write(REG_SRC_GEOM + 4 * s, scene_geom[s]);
      reg_write(REG_SRC_STRIDE + 4 * s, scene_stride[s]);
      for (int b = 0; b < BUFFERS; b++)
        reg_write(REG_SRC_BASE + 16 * s + 4 * b, scene_base[s][b]);
    end
  endtask

  task automatic program_picture();
    reg_write(REG_BG_COLOR, scene_bg);
    for (int t = 0; t < TILES; t++)
      reg_write(REG_BEZEL + 4 * t, scene_bezel[t]);
    for (int k = WINDOWS - 1; k >= 0; k--)
      if ((scene_word0[k] & WORD0_MASK) != cfg_now.word0[k] || (scene_word1[k] & WORD1_MASK) != cfg_now.word1[k])
        write_window(k, scene_word0[k], scene_word1[k]);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  task automatic sources_gate(bit open);
    for (int s = 0; s < SOURCES; s++)
      src_gate[s] = open;
  endtask

  function automatic void mark_core_reset_begin();
    vwc_tb_cfg c = new();
    c.from = $realtime;
    cfg_push(c);
    core_reset_begin = $realtime;
    foreach (win_hold[i])
      win_hold[i] = 0;
    for (int s = 0; s < SOURCES; s++)
      disturb_open(s, $realtime, 1);
    u_scoreboard.core_reset();
  endfunction

  function automatic void mark_core_reset_end();
    core_reset_end = $realtime;
    for (int s = 0; s < SOURCES; s++)
      disturb_close(s, $realtime);
  endfunction

  // Every reset asserted, then all but vout released; the scene is
  // programmed while the output is held in reset
  task automatic restart_all(bit start_sources = 1);
    sources_gate(0);
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    vin0_rst_n = 1'b0;
    vin1_rst_n = 1'b0;
    vin2_rst_n = 1'b0;
    vout_rst_n = 1'b0;
    mark_core_reset_begin();
    black_allow($realtime, 1.0e15);
    #(RESET_MIN_NS);
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    vin0_rst_n = 1'b1;
    vin1_rst_n = 1'b1;
    vin2_rst_n = 1'b1;
    mark_core_reset_end();
    check_list_busy(1);
    program_timing();
    program_sources();
    for (int s = 0; s < SOURCES; s++)
      src_run[s] = start_sources;
    sources_gate(1);
    program_picture();
    #(200.0);
    vout_rst_n = 1'b1;
    black_end[black_end.size() - 1] = $realtime;
  endtask

  // A core reset alone while the output runs. The output timing registers
  // are left at their reset values on purpose, because the output unit
  // must keep the timing that it took at its last release and the scanner
  // must compose the lines of that timing.
  task automatic core_reset_alone();
    sources_gate(0);
    core_rst_n = 1'b0;
    mark_core_reset_begin();
    black_allow($realtime, 1.0e15);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    mark_core_reset_end();
    check_list_busy(0);
    program_sources();
    sources_gate(1);
    program_picture();
  endtask

  // STATUS LIST_BUSY polled from the release of core_rst_n. The core takes
  // each read somewhere between the setup edge and the completion edge, so
  // a read is judged over that span. The list clear starts at the
  // synchronized release, two or three core_clk edges after the pin, and
  // two more cycles either way are allowed for the register stages.
  // PSLVERR is taken only where the APB side may still see the reset
  // (retry set) and only in the first four pclk cycles.
  task automatic check_list_busy(bit retry);
    realtime released  = core_reset_end;
    realtime busy_from = released + (3 + 2) * core_period;
    realtime busy_to   = released + (2 + 256 - 2) * core_period;
    realtime clear_at  = released + (3 + 256 + 2) * core_period;
    int      busy_reads = 0;
    forever begin
      bit [31:0] value;
      bit        error;
      bit        done;
      access(0, REG_STATUS, 0, value, error, done);
      if (!done || (error && !(retry && u_apb.last_start <= released + 4 * PCLK_PERIOD_NS))) begin
        fail($sformatf("STATUS read from %s after core_rst_n rose: %s", time_text(u_apb.last_start - released),
                       done ? "PSLVERR" : "not completed"));
        return;
      end
      if (!error) begin
        if (value[31:2] != 0)
          fail($sformatf("STATUS reads %h after a core reset, bits 31:2 must read 0", value));
        if (value[1]) begin
          busy_reads++;
          if (u_apb.last_start >= clear_at)
            fail($sformatf("LIST_BUSY reads 1 in a read from %0.0f core cycles after core_rst_n rose, at %s",
                           (u_apb.last_start - released) / core_period, time_text(u_apb.last_start)));
        end else begin
          if (u_apb.last_start >= busy_from && u_apb.last_end <= busy_to)
            fail($sformatf("LIST_BUSY reads 0 in a read from %0.0f to %0.0f core cycles after core_rst_n rose",
                           (u_apb.last_start - released) / core_period, (u_apb.last_end - released) / core_period));
          if (u_apb.last_start >= busy_from)
            break;
        end
      end
      if ($realtime > clear_at + 2000.0)
        break;
    end
    if (busy_reads == 0)
      fail($sformatf("LIST_BUSY never read 1 after the core reset released at %s", time_text(released)));
  endtask

  // Waits until the output is in the given part of a line
  task automatic wait_line_interior(int first_word = 100, int last_word = 400);
    forever begin
      realtime since;
      @(negedge vout_clk);
      since = $realtime - out_line_time;
      if (since >= first_word * VOUT_PERIOD_NS && since <= last_word * VOUT_PERIOD_NS)
        return;
    end
  endtask

  task automatic wait_output_line(int line, int first_word, int last_word);
    forever begin
      longint count;
      wait_line_interior(first_word, last_word);
      if (out_line == line)
        return;
      count = out_line_count;
      wait (out_line_count != count);
    end
  endtask

  // The first output frame whose line 0 pass starts after now must be armed
  task automatic close_black_window();
    realtime start = $realtime;
    wait (out_line0_time > start + 2000.0);
    black_end[black_end.size() - 1] = out_line0_time;
  endtask

  task automatic wait_frames(int count);
    longint target = out_frame_count + count;
    wait (out_frame_count >= target);
  endtask

  // Each of the next frames must show composed video on every active line
  // of the timing in use
  task automatic expect_composed_frames(int count, string what);
    for (int i = 0; i < count; i++) begin
      wait_frames(1);
      if (out_composed_lines != out_v_active_used)
        fail($sformatf("%s: %0d lines of the output frame ending at %s showed composed video, the timing in use has %0d",
                       what, out_composed_lines, time_text(out_frame_time), out_v_active_used));
    end
  endtask

  // Output timing in use and a frame start, kept to compare across a reset
  longint  kept_timing_count;
  int      kept_h_total;
  int      kept_v_total;
  longint  kept_frames;
  realtime kept_frame_time;

  function automatic void keep_timing();
    kept_timing_count = out_timing_count;
    kept_h_total      = out_h_total_used;
    kept_v_total      = out_v_total_used;
    kept_frames       = out_frame_count;
    kept_frame_time   = out_frame_time;
  endfunction

  // With no vout reset in between, frame starts stay on the grid of the
  // kept timing. The scoreboard itself checks every code and blanking word.
  function automatic void check_timing_kept(string what);
    realtime period = kept_h_total * kept_v_total * VOUT_PERIOD_NS;
    realtime moved  = out_frame_time - kept_frame_time - (out_frame_count - kept_frames) * period;
    if (out_timing_count != kept_timing_count)
      fail($sformatf("%s: the output timing was taken again with no vout reset", what));
    if (out_frame_count <= kept_frames || moved > 1.0 || moved < -1.0)
      fail($sformatf("%s: output frame start at %s is %0.1f ns off the grid of %0d frames of %0.1f ns from %s",
                     what, time_text(out_frame_time), moved, out_frame_count - kept_frames, period,
                     time_text(kept_frame_time)));
  endfunction

  // ----------------------------------------------------------------
  // Scenes
  // ----------------------------------------------------------------

  // Small sources and a few overlapping windows of every source on every
  // tile line, some across tile edges
  function automatic void scene_standard();
    scene_clear();
    scene_source(0, 512, 600, 4, 1, 72);
    scene_source(1, 512, 600, 4, 1, 64);
    scene_source(2, 512, 600, 4, 1, 80);
    scene_bg       = 32'h0028_5AA0;
    scene_bezel[0] = 32'h0000_0000;
    scene_bezel[1] = 32'h0001_0006;
    scene_bezel[2] = 32'h0000_000E;
    scene_bezel[3] = 32'h0001_0002;
    scene_bezel[4] = 32'h0000_0000;
    scene_bezel[5] = 32'h0002_000A;
    for (int r = 0; r < 2; r++) begin
      int y = 720 * r;
      int k = 10 + 20 * r;
      scene_window(k + 0, 100 + 30 * r,  500, y, 8, (0 + r) % 3,   6, 0);
      scene_window(k + 1, 520,           480, y, 8, (1 + r) % 3,  20, 0);
      scene_window(k + 2, 1150 - 20 * r, 510, y, 8, (2 + r) % 3,   2, 0);
      scene_window(k + 3, 1900,          400, y, 8, (0 + r) % 3,  50, 0);
      scene_window(k + 4, 2500 + 12 * r, 380, y, 8, (1 + r) % 3, 100, 0);
      scene_window(k + 5, 3000,          506, y, 8, (2 + r) % 3,   0, 0);
      scene_window(k + 6, 3500 - 60 * r, 340, y, 8, (0 + r) % 3, 170, 0);
      scene_window(k + 9, 700 + 1290 * r, 60, y, 8, (2 + r) % 3, 300, 0);
    end
  endfunction

  // Full-rate 1080p sources and six fully covered tiles with at most
  // four visible fragments per tile line, edges off the 8-pixel grid
  function automatic void scene_workload();
    int edges [2][8] = '{'{0, 602, 1166, 1790, 2398, 3006, 3530, 3840},
                         '{0, 410, 1058, 1702, 2306, 2950, 3418, 3840}};
    int crops [2][7] = '{'{106, 1290, 2, 714, 50, 1394, 1600},
                         '{902, 6, 1262, 14, 970, 250, 1498}};
    scene_clear();
    scene_h_total  = 1650;
    scene_v_total  = 7;
    scene_v_active = 4;
    scene_bg       = 32'h0010_8080;
    for (int s = 0; s < SOURCES; s++)
      scene_source(s, 1920, 2200, 6, 1, 240 + 8 * s);
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 7; i++)
        scene_window(20 * r + i, edges[r][i], edges[r][i+1] - edges[r][i], 720 * r, 720,
                     (i + r) % 3, crops[r][i], 2 * r);
    // A small window on top, across an edge, gives tile 4 four fragments
    scene_window(60, 1650, 120, 720, 720, 1, 400, 1);
  endfunction

  // Sources of 128 pixels and two lines, for runs that need many frames
  function automatic void scene_small();
    scene_clear();
    for (int s = 0; s < SOURCES; s++)
      scene_source(s, 128, 200, 2, 1, 16 + 4 * s);
    scene_bg       = 32'h00C8_3070;
    scene_bezel[1] = 32'h0000_0004;
    scene_bezel[4] = 32'h0001_0000;
    for (int t = 0; t < TILES; t++) begin
      int x0 = 1280 * (t % 3) + int'(scene_bezel[t][12:0]);
      int y  = 720 * (t / 3) + int'(scene_bezel[t][27:16]);
      for (int j = 0; j < 3; j++)
        scene_window(8 * t + j, x0 + 40 + 400 * j + 6 * t, 120 - 2 * j, y, 3, (t + j) % 3, 2 * j, 0);
      scene_window(8 * t + 6, x0 + 150, 100, y, 3, t % 3, 20, 0);
    end
  endfunction

  // Three small sources side by side on every tile line
  function automatic void scene_race();
    scene_clear();
    scene_v_total  = 4;
    scene_v_active = 1;
    for (int s = 0; s < SOURCES; s++)
      scene_source(s, 256, 300, 2, 1, 32 + 2 * s);
    for (int t = 0; t < TILES; t++) begin
      int x0 = 1280 * (t % 3);
      int y  = 720 * (t / 3);
      for (int s = 0; s < SOURCES; s++)
        scene_window(4 * t + s, x0 + 100 + 400 * s + 2 * t, 250, y, 2, s, 4, t / 3);
    end
  endfunction

  // Random window for the standard sources; odd values are written on
  // purpose (DR-7) and some windows are empty, disabled or off screen
  function automatic void random_window(output bit [63:0] word0, output bit [63:0] word1);
    int row    = random_range(0, 1);
    int height = random_range(0, 4);
    int y      = 720 * row + random_range(0, 3);
    int width  = random_range(0, 511);
    int crop_x = random_range(0, 511 - width);
    int crop_y = random_range(0, height > 0 ? 4 - height : 3);
    int x      = random_range(0, 3900);
    int source = random_range(0, 9) == 0 ? 3 : random_range(0, 2);
    bit enable = random_range(0, 9) != 0;
    if (random_range(0, 7) == 0)
      y = random_range(0, 4095);
    word0 = window_word0(x, width, y, height, source, enable);
    word1 = window_word1(crop_x, crop_y);
  endfunction

  function automatic void scene_random(int count);
    scene_standard();
    for (int k = 0; k < WINDOWS; k++) begin
      scene_word0[k] = '0;
      scene_word1[k] = '0;
    end
    for (int t = 0; t < TILES; t++)
      scene_bezel[t] = (random_range(0, 2) << 16) | random_range(0, 255);
    scene_bg = (random_range(0, 254) << 16) | random_range(0, 65535);
    for (int i = 0; i < count; i++)
      random_window(scene_word0[i], scene_word1[i]);
    for (int i = 0; i < count; i++) begin
      int k = random_range(0, WINDOWS - 1);
      bit [63:0] swap0 = scene_word0[k];
      bit [63:0] swap1 = scene_word1[k];
      scene_word0[k] = scene_word0[i];
      scene_word1[k] = scene_word1[i];
      scene_word0[i] = swap0;
      scene_word1[i] = swap1;
    end
  endfunction

  // ----------------------------------------------------------------
  // Common checks
  // ----------------------------------------------------------------

  // Sticky slot overflow of the frame that follows, read in the next
  // vertical blanking
  task automatic check_slot_overflow(string what, bit with_commits = 0);
    bit [31:0] value;
    wait_frames(1);
    reg_write(REG_SLOT_OVERFLOW, 32'h3F);
    reg_write(REG_RESOLVE_CYCLES, 0);
    for (int t = 0; t < TILES; t++) begin
      overflow_must[t] = 0;
      overflow_may[t]  = 0;
    end
    if (with_commits)
      random_commits(out_frame_time + scene_v_total * scene_h_total * VOUT_PERIOD_NS - $realtime - 10000.0);
    wait_frames(1);
    reg_read(REG_SLOT_OVERFLOW, value);
    for (int t = 0; t < TILES; t++)
      if ((overflow_must[t] && !value[t]) || (!overflow_may[t] && value[t]))
        fail($sformatf("%s: SLOT_OVERFLOW reads %02h, tile %0d expected %s", what, value, t,
                       overflow_must[t] ? "set" : "clear"));
    if (value[31:6] != 0)
      fail($sformatf("%s: SLOT_OVERFLOW reads %h, bits 31:6 must read 0", what, value));
    reg_expect(REG_RESOLVE_CYCLES, 160, {what, ", cycles from a line's first group to its last"});
  endtask

  task automatic check_underruns(bit from_stall);
    for (int t = 0; t < TILES; t++) begin
      bit [31:0] value;
      bit [31:0] expected = from_stall ? (2 * out_black_pairs[t]) % 65536 : 0;
      reg_read(REG_UNDERRUNS + 4 * t, value);
      if (value != expected)
        fail($sformatf("UNDERRUNS[%0d] reads %0d, the outputs showed %0d pixels black for an empty FIFO",
                       t, value, expected));
    end
  endtask

  // Frames of source s that the frame store can have completed since the
  // last core reset, for a read taken between a and b. low counts the
  // frames sure to be published before a, high every frame that may have
  // been published before b, which needs its last write accepted at the
  // memory port. known is 0 where frames since the reset have left the
  // bench's ring.
  function automatic void frame_count_range(int s, realtime a, realtime b,
                                            output int low, output int high, output bit known);
    low   = 0;
    high  = 0;
    known = first_frame(s) == 0 || frame_by_id(s, first_frame(s)).t_blank <= core_reset_begin;
    for (int id = first_frame(s); id < src_frame_id[s]; id++) begin
      vwc_tb_frame f = frame_by_id(s, id);
      int          status;
      if (!f.complete || f.t_complete <= core_reset_begin || publish_earliest(f) >= b)
        continue;
      status = frame_status(f);
      if (status == STATUS_NEVER)
        continue;
      high++;
      if (status == STATUS_SURE && publish_latest(f) < a)
        low++;
    end
  endfunction

  // SRC_STATUS: distinct roles, reset roles until the first completed
  // frame, and the frame count against the frames sent
  task automatic read_src_status(int s, string what, output bit [31:0] value);
    int       low;
    int       high;
    bit       known;
    int       count;
    bit [1:0] read_buffer;
    bit [1:0] newest;
    bit [1:0] write_buffer;

    reg_read(REG_SRC_STATUS + 4 * s, value);
    frame_count_range(s, u_apb.last_start, u_apb.last_end, low, high, known);
    count        = int'(value[31:16]);
    read_buffer  = value[1:0];
    newest       = value[3:2];
    write_buffer = value[5:4];
    if (value[15:7] != 0 || read_buffer == 3 || newest == 3 || write_buffer == 3 || write_buffer == read_buffer
        || (value[6] && write_buffer == newest))
      fail($sformatf("%s: SRC_STATUS[%0d] reads %h, roles not three distinct buffers", what, s, value));
    else if (count == 0 ? value[15:0] != 16'h0010 : !value[6])
      fail($sformatf("%s: SRC_STATUS[%0d] reads %h, roles do not fit a count of %0d", what, s, value, count));
    if (known && (count < low || count > high))
      fail($sformatf("%s: SRC_STATUS[%0d] counts %0d frames since the core reset, the inputs allow %0d to %0d",
                     what, s, count, low, high));
  endtask

  // Until the frame is sure to have been published, from its marker and
  // the writes seen at the memory port
  task automatic wait_published(vwc_tb_frame f);
    while (publish_latest(f) > $realtime && !frame_written(f))
      #(100.0);
    if (publish_latest(f) > $realtime)
      #(publish_latest(f) - $realtime);
  endtask

  task automatic check_frame_counts(string what);
    for (int s = 0; s < SOURCES; s++) begin
      bit [31:0] value;
      read_src_status(s, what, value);
    end
  endtask

  task automatic wait_source_frames(int count);
    int first [SOURCES];
    for (int s = 0; s < SOURCES; s++)
      first[s] = src_frame_id[s];
    for (int s = 0; s < SOURCES; s++)
      forever begin
        vwc_tb_frame f = frame_by_id(s, first[s] + count - 1);
        if (f != null && f.complete)
          break;
        #(1000.0);
      end
  endtask

  // Checked output lines must follow within four output frames
  task automatic expect_lines(longint count, string what);
    longint target = out_lines_checked + count;
    longint frames = out_frame_count;
    wait (out_lines_checked >= target || out_frame_count > frames + 4);
    if (out_lines_checked < target)
      fail($sformatf("%s: no checked output line for four frames, at %s", what, time_text($realtime)));
  endtask

  // ----------------------------------------------------------------
  // Run: sustained workload
  // ----------------------------------------------------------------

  task automatic run_workload();
    bit [31:0] under_start [TILES];
    bit [31:0] under_end   [TILES];
    bit [31:0] resolve;
    int        underruns = 0;
    real       occupancy;
    real       read_share;
    real       write_share;
    real       full_rate;

    scene_workload();
    mem_ready_pct   = 95;
    mem_latency_min = 8;
    mem_latency_max = 40;
    for (int s = 0; s < SOURCES; s++)
      src_lead_in[s] = 2;
    restart_all();

    // Measured after the first complete frame of every source
    wait_source_frames(1);
    wait_frames(1);
    reg_write(REG_RESOLVE_CYCLES, 0);
    for (int t = 0; t < TILES; t++)
      reg_read(REG_UNDERRUNS + 4 * t, under_start[t]);
    measure_cycles = 0;
    measure_beats  = 0;
    frame_cycles   = 0;
    frame_writes   = 0;
    frame_reads    = 0;
    measure_on     = 1;
    wait_frames(2);
    measure_on = 0;
    reg_read(REG_RESOLVE_CYCLES, resolve);
    for (int t = 0; t < TILES; t++) begin
      reg_read(REG_UNDERRUNS + 4 * t, under_end[t]);
      underruns += (under_end[t][15:0] - under_start[t][15:0]) & 16'hFFFF;
    end

    if (measure_cycles == 0 || resolve[15:0] == 0) begin
      fail($sformatf("workload measured nothing (%0d cycles, RESOLVE_CYCLES %0d)", measure_cycles, resolve));
      return;
    end
    // The frames are short, so each frame's first line is fetched in the
    // vertical blanking, and the sources rest one line in seven. Reads are
    // counted over whole frames against their active lines, and writes at
    // the sources' full line rate, as in the specified workload.
    full_rate   = real'(src_lines[0] + src_blank[0]) / src_lines[0];
    read_share  = 100.0 * frame_reads / measure_cycles;
    write_share = 100.0 * frame_writes / frame_cycles * full_rate;
    occupancy   = read_share + write_share;
    $display("FIGURE mem_occupancy_pct %0.2f", occupancy);
    $display("FIGURE resolver_pixels_per_cycle %0.3f", 1280.0 / resolve[15:0]);
    $display("FIGURE tile_underruns %0d", underruns);
    $display("workload: %0d reads in %0d core cycles of active output lines (%0.2f%%), %0d writes in %0d core cycles (%0.2f%% at the full line rate)",
             frame_reads, measure_cycles, read_share, frame_writes, frame_cycles, write_share);
    $display("workload: %0d beats in %0d core cycles of active output lines (%0.2f%%), RESOLVE_CYCLES %0d",
             measure_beats, measure_cycles, 100.0 * measure_beats / measure_cycles, resolve[15:0]);
    for (int s = 1; s < SOURCES; s++)
      if (src_lines[s] != src_lines[0] || src_blank[s] != src_blank[0])
        fail("workload sources differ in their frame lines");
    if (resolve[15:0] != 160)
      fail($sformatf("RESOLVE_CYCLES reads %0d: a resolver stalled inside a line", resolve[15:0]));
    check_frame_counts("workload");
  endtask

  // ----------------------------------------------------------------
  // Run: windows
  // ----------------------------------------------------------------

  logic [31:0] vec [0:16383];

  // Directed case written by the reference model, shown one listed line
  // per tile and output frame. BEZEL y is moved so that tile line 0 shows
  // the wall line of each listed tile line in turn.
  task automatic wait_clear_of_pass();
    realtime period = scene_v_total * scene_h_total * VOUT_PERIOD_NS;
    while ($realtime - out_line0_time < 8000.0 || $realtime - out_line0_time > period - 4000.0)
      #(500.0);
  endtask

  task automatic run_case(string name);
    int        position;
    int        count;
    int        setup_at;
    int        check_at;
    int        lines_at;
    int        line_total;
    int        rounds = 0;
    bit [31:0] case_bezel [TILES];
    int        last_commit [WINDOWS];
    int        listed [TILES][16];
    int        listed_n [TILES];

    for (int i = 0; i <= 16383; i++)
      vec[i] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", name, ".hex"}, vec);
    if (vec[0] != 32'h5657_4356 || vec[1] != 32'h0000_0001) begin
      fail($sformatf("case %s: file missing or not a vector file (%h %h)", name, vec[0], vec[1]));
      return;
    end
    if (vec[2] != WINDOW_SLOTS) begin
      fail($sformatf("case %s: expectations are for WINDOW_SLOTS = %0d, the design has %0d",
                     name, vec[2], WINDOW_SLOTS));
      return;
    end
    setup_at = 3;
    check_at = setup_at + 1 + 2 * int'(vec[setup_at][23:0]);
    lines_at = check_at + 1 + 2 * int'(vec[check_at][23:0]);
    if (vec[setup_at][31:24] != 8'h53 || vec[check_at][31:24] != 8'h43 || vec[lines_at][31:24] != 8'h4C) begin
      fail($sformatf("case %s: section tags not where the counts say", name));
      return;
    end
    position   = lines_at + 1;
    line_total = int'(vec[lines_at][23:0]);
    for (int i = 0; i < line_total; i++)
      position += 3 + 2 * int'(vec[position + 2]);
    if (position > 16383 || vec[position] != 32'h454E_4421) begin
      fail($sformatf("case %s: END sentinel not found at word %0d", name, position));
      return;
    end

    // Setup. A commit of a window that a later commit of the setup
    // replaces is left out too.
    for (int t = 0; t < TILES; t++)
      case_bezel[t] = 0;
    count = int'(vec[setup_at][23:0]);
    for (int k = 0; k < WINDOWS; k++)
      last_commit[k] = -1;
    for (int i = 0; i < count; i++)
      if (vec[setup_at + 1 + 2 * i] == REG_WIN_COMMIT)
        last_commit[vec[setup_at + 2 + 2 * i][6:0]] = i;
    for (int i = 0; i < count; i++) begin
      bit [31:0] op   = vec[setup_at + 1 + 2 * i];
      bit [31:0] data = vec[setup_at + 2 + 2 * i];
      if (op == REG_WIN_COMMIT && last_commit[data[6:0]] > i)
        continue;
      // Writes that leave every register as it is are left out: a register
      // that already holds the value, or a commit of an unchanged window
      if (op[31])
        reg_expect(op[11:0], data, {"case ", name, " setup"});
      else if (!(op[11:0] == REG_WIN_COMMIT && ({win_hold[1], win_hold[0]} & WORD0_MASK) == cfg_now.word0[data[6:0]]
                 && ({win_hold[3], win_hold[2]} & WORD1_MASK) == cfg_now.word1[data[6:0]])
               && !(op[11:0] >= REG_WIN_DATA && op[11:0] < REG_WIN_DATA + 16 && win_hold[op[3:2]] == data)
               && !(op[11:0] < REG_WIN_DATA && cfg_now.read_value(op[11:0]) == data))
        reg_write(op[11:0], data);
      if (!op[31] && op[11:0] >= REG_BEZEL && op[11:0] < REG_BEZEL + 4 * TILES)
        case_bezel[(op[11:0] - REG_BEZEL) / 4] = data;
    end
    for (int t = 0; t < TILES; t++) begin
      overflow_must[t] = 0;
      overflow_may[t]  = 0;
    end

    // Listed lines, from the first version that holds the whole setup
    case_version = cfg_now.index;
    case_crc.delete();
    case_seen.delete();
    for (int t = 0; t < TILES; t++)
      listed_n[t] = 0;
    position = lines_at + 1;
    for (int i = 0; i < line_total; i++) begin
      int t    = int'(vec[position][31:16]);
      int line = int'(vec[position][15:0]);
      int key  = t * 65536 + 720 * (t / 3) + int'(case_bezel[t][27:16]) + line;
      case_crc[key] = vec[position + 1];
      if (t >= TILES || listed_n[t] == 16) begin
        fail($sformatf("case %s: line record %0d names tile %0d", name, i, t));
        return;
      end
      listed[t][listed_n[t]] = line;
      listed_n[t]++;
      if (listed_n[t] > rounds)
        rounds = listed_n[t];
      position += 3 + 2 * int'(vec[position + 2]);
    end

    // One round per output frame. With one active line the only list pass
    // of a frame starts at LINE0_START, so the bezels are written away from it.
    for (int round = 0; round < rounds; round++) begin
      realtime written;
      wait_clear_of_pass();
      for (int t = 0; t < TILES; t++) begin
        int        n    = listed_n[t];
        int        line = n == 0 ? 0 : listed[t][round < n ? round : n - 1];
        bit [11:0] y    = case_bezel[t][27:16] + line[11:0];
        reg_write(REG_BEZEL + 4 * t, {case_bezel[t][31:28], y, case_bezel[t][15:0]});
      end
      written = $realtime;
      wait (out_line0_time > written);
      expect_lines(1, "case round");
    end
    wait_clear_of_pass();
    for (int t = 0; t < TILES; t++)
      reg_write(REG_BEZEL + 4 * t, case_bezel[t]);
    foreach (case_crc[key])
      if (!case_seen.exists(key))
        fail($sformatf("case %s: tile %0d wall line %0d was never shown", name, key / 65536, key % 65536));

    // Checks
    count = int'(vec[check_at][23:0]);
    for (int i = 0; i < count; i++) begin
      bit [31:0] op   = vec[check_at + 1 + 2 * i];
      bit [31:0] data = vec[check_at + 2 + 2 * i];
      if (op[31]) begin
        reg_expect(op[11:0], data, {"case ", name, " check"});
        if (op[11:0] == REG_SLOT_OVERFLOW)
          for (int t = 0; t < TILES; t++)
            if ((overflow_must[t] && !data[t]) || (!overflow_may[t] && data[t]))
              fail($sformatf("case %s: the bench's model gives tile %0d slot overflow %s, the case expects %b",
                             name, t, overflow_must[t] ? "set" : "clear", data[t]));
      end else begin
        reg_write(op[11:0], data);
      end
    end
    case_crc.delete();
    $display("case %s: %0d listed lines in %0d frames, %0d checks", name, line_total, rounds, count);
  endtask

  // Holding register against the window last committed
  task automatic fetch_window(int k, string what);
    reg_write(REG_WIN_FETCH, k);
    for (int i = 0; i < 4; i++)
      reg_expect(REG_WIN_DATA + 4 * i, win_hold[i], $sformatf("%s, window %0d", what, k));
  endtask

  // Windows rewritten at random times while lines are resolved (DR-6),
  // each followed by a fetch of it or of another window. No commit starts
  // after the duration, so the last one and its fetch end within about
  // 8 us of it.
  task automatic random_commits(realtime duration);
    realtime stop = $realtime + duration;
    forever begin
      bit [63:0] word0;
      bit [63:0] word1;
      int        k     = random_range(0, WINDOWS - 1);
      realtime   pause = random_range(500, 6000) * 1.0;
      if ($realtime + pause > stop)
        break;
      #(pause);
      random_window(word0, word1);
      write_window(k, word0, word1);
      fetch_window(random_range(0, 1) == 0 ? k : random_range(0, WINDOWS - 1), "fetch after a commit");
    end
  endtask

  // Window fetches back to back for whole frames. A fetch only loads the
  // holding register, so every line must still show the list as committed.
  // The task starts in the vertical blanking just after a frame start, so
  // the frame in progress is checked whole.
  task automatic fetches_in_lines(int frames);
    int fetches  = 0;
    int in_lines = 0;
    bit stop     = 0;
    fork
      begin
        expect_composed_frames(frames, "window fetches during active lines");
        stop = 1;
      end
      while (!stop) begin
        bit active = out_active_line;
        fetch_window(random_range(0, WINDOWS - 1), "fetch during active lines");
        fetches++;
        if (active || out_active_line)
          in_lines++;
      end
    join
    $display("windows: %0d window fetches, %0d of them in active output lines", fetches, in_lines);
    if (in_lines == 0)
      fail("no window fetch fell in an active output line");
  endtask

  task automatic run_windows();
    string cases [7] = '{"single_window", "priority_overlap", "bezel_span", "odd_offsets",
                         "max_spans", "nested_20", "slot_overflow"};

    // Directed cases on a frame-independent pattern; among them the
    // largest span count on all tiles (DR-8) and twenty nested windows (R2-1)
    scene_clear();
    scene_v_total  = 4;
    scene_v_active = 1;
    case_fill    = 1;
    check_writes = 0;
    u_scoreboard.set_static(1);
    restart_all(0);
    foreach (cases[i])
      run_case(cases[i]);
    u_scoreboard.set_static(0);
    case_fill    = 0;
    check_writes = 1;

    // Random windows with odd values written (DR-7), then commits at
    // random times during list passes (DR-6)
    scene_random(60);
    restart_all();
    wait_source_frames(1);
    check_slot_overflow("random windows", 1);
    fetches_in_lines(2);
  endtask

  // ----------------------------------------------------------------
  // Reset tasks
  // ----------------------------------------------------------------

  task automatic set_vin_reset(int s, logic value);
    case (s)
      0:       vin0_rst_n = value;
      1:       vin1_rst_n = value;
      default: vin2_rst_n = value;
    endcase
  endtask

  task automatic vin_clock_edge(int s);
    case (s)
      0:       @(posedge vin0_clk);
      1:       @(posedge vin1_clk);
      default: @(posedge vin2_clk);
    endcase
  endtask

  task automatic vin_reset_alone(int s);
    set_vin_reset(s, 1'b0);
    disturb_open(s, $realtime, 1);
    #(RESET_MIN_NS);
    set_vin_reset(s, 1'b1);
    disturb_close(s, $realtime);
  endtask

  realtime vout_released = 0.0;

  task automatic vout_reset_alone();
    vout_rst_n = 1'b0;
    black_allow($realtime, 1.0e15);
    #(RESET_MIN_NS);
    vout_rst_n = 1'b1;
    black_end[black_end.size() - 1] = $realtime;
    vout_released = $realtime;
  endtask

  // A reset of one domain with reads outstanding in an active output line
  task automatic wait_reads_in_line(int first_word, int last_word);
    for (int lines = 0; lines < 50; lines++) begin
      longint count = out_line_count;
      wait (out_line_count != count);
      if (out_active_line)
        forever begin
          realtime since;
          @(negedge vout_clk);
          since = $realtime - out_line_time;
          if (since > last_word * VOUT_PERIOD_NS)
            break;
          if (since >= first_word * VOUT_PERIOD_NS && mem_reads_pending > 0)
            return;
        end
    end
    fail("no active output line with reads outstanding was found");
  endtask

  task automatic expect_progress(longint lines_before, int frames, string what);
    if (out_lines_checked < lines_before + frames * out_v_active_used)
      fail($sformatf("%s: only %0d output lines checked", what, out_lines_checked - lines_before));
  endtask

  // ----------------------------------------------------------------
  // Register read against a core reset
  // ----------------------------------------------------------------

  // core_rst_n falls in each core_clk cycle of a WIN_DATA0 read's
  // handshake. The first point lies just over one pclk period before the
  // edge on which the APB side samples the access phase, the latest fall
  // that the APB side can still see at that edge, and the last one core
  // cycle after the acknowledge is seen low again in pclk, 120 ns after that
  // edge. A read whose acknowledge is already crossing to pclk completes
  // without PSLVERR and must then carry the value read, which is the value
  // written just before it: neither the register's reset value 0 nor the ID,
  // which is what a read of the reset address returns. The sources are held
  // off, because the frame store runs on reset register values until the
  // run ends.
  localparam int      RACE_POINTS   = 22;
  localparam realtime RACE_FIRST_NS = 28.0;

  task automatic read_across_core_reset();
    int refused = 0;
    int raced   = 0;
    sources_gate(0);
    for (int point = 0; point < RACE_POINTS; point++) begin
      bit [31:0] value = 32'hA5C3_0000 | 32'(point);
      bit [31:0] rdata;
      bit        error;
      bit        done;
      realtime   fall;
      realtime   sampled;
      reg_write(REG_WIN_DATA, value);
      fork
        access(0, REG_WIN_DATA, 0, rdata, error, done);
        begin
          // The access phase is sampled two pclk edges after the setup
          // phase is driven
          wait (apb_psel === 1'b1 && apb_penable === 1'b0);
          sampled = $realtime + 2.0 * PCLK_PERIOD_NS - APB_DRIVE_NS;
          #(sampled - RACE_FIRST_NS - $realtime);
          repeat (point + 1) @(posedge core_clk);
          #(1.0);
          fall       = $realtime;
          core_rst_n = 1'b0;
          mark_core_reset_begin();
          black_allow($realtime, 1.0e15);
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
          mark_core_reset_end();
        end
      join

      if (!done)
        fail($sformatf("WIN_DATA0 read with core_rst_n falling %0.1f ns from the sampling of its access phase did not complete",
                       fall - sampled));
      else if (error && rdata != 0)
        fail($sformatf("WIN_DATA0 read refused by a core reset returns %h, expected 0", rdata));
      else if (!error && rdata != value)
        fail($sformatf("WIN_DATA0 read completed %0.1f ns after core_rst_n fell without PSLVERR returns %h, expected %h, the value written before it",
                       u_apb.last_end - fall, rdata, value));
      if (done && error)
        refused++;
      if (done && !error && u_apb.last_end > fall)
        raced++;
      $display("rst_core: core_rst_n %0.1f ns from the sampling of a WIN_DATA0 read's access phase, %s, PSLVERR %b, read data %h",
               fall - sampled, !done ? "not completed" : $sformatf("completed %0.1f ns later", u_apb.last_end - fall),
               error, rdata);
      check_list_busy(0);
    end

    $display("rst_core: %0d WIN_DATA0 reads across core_rst_n, %0d ended with PSLVERR, %0d completed after the reset fell",
             RACE_POINTS, refused, raced);
    if (raced == 0)
      fail("no WIN_DATA0 read completed after core_rst_n fell, so the race was never made");
  endtask

  // ----------------------------------------------------------------
  // Window fetch against a vout reset
  // ----------------------------------------------------------------

  // A fetch started just after the line-0 pass begins waits for it, and
  // vout_rst_n cuts the pass short in one of four consecutive core cycles.
  // The pass reads a word every two cycles, so the last read before the
  // cut is a word 0 read at some points and a word 1 read at the others.
  //
  // The points are counted in core_clk edges from a mark one vout_clk
  // period ahead of the edge that sends the SAV of line OUT_V_TOTAL - 2.
  // The RTL starts the pass on the fifth edge after the mark and clears its
  // output path on the third edge after vout_rst_n falls, so the cuts lie
  // 120 to 123 cycles into the pass, among windows 94 to 99.
  localparam int FETCH_POINTS   = 4;
  localparam int FETCH_CUT_EDGE = 122;

  task automatic fetch_across_vout_reset();
    int      targets [FETCH_POINTS] = '{10, 31, 12, 33};
    realtime released;

    // Distinct disabled windows
    for (int k = 94; k < 100; k++)
      write_window(k, window_word0(64 * k, 2 * k, k, 2, k % 3, 1'b0), window_word1(4 * k, k % 4));

    // Shortest line, so that each release is followed sooner by a line-0 start
    reg_write(REG_OUT_H_TOTAL, 1300);
    released = $realtime;

    for (int point = 0; point < FETCH_POINTS; point++) begin
      int        k = targets[point];
      realtime   cut;
      realtime   fetch_start;
      realtime   fetch_end;
      int        fetch_waits;
      bit [31:0] words [4];
      wait (out_line0_time > released);
      fork
        begin
          #(100.0);
          reg_write(REG_WIN_FETCH, k);
          fetch_start = u_apb.last_start;
          fetch_end   = u_apb.last_end;
          fetch_waits = u_apb.last_waits;
          for (int i = 0; i < 4; i++)
            reg_read(REG_WIN_DATA + 4 * i, words[i]);
        end
        begin
          realtime mark = out_line0_time - VOUT_PERIOD_NS / 3.0 - VOUT_PERIOD_NS;
          realtime first_edge;
          @(posedge core_clk);
          first_edge = $realtime - $floor(($realtime - mark) / core_period) * core_period;
          #(first_edge + (FETCH_CUT_EDGE - 1 + point) * core_period + 1.0 - $realtime);
          cut = $realtime;
          vout_reset_alone();
          released = $realtime;
        end
      join

      $display("rst_vout: vout_rst_n at core_clk edge %0d after the line-0 mark, WIN_FETCH of window %0d ended %0.1f ns later after %0d wait states",
               FETCH_CUT_EDGE + point, k, fetch_end - cut, fetch_waits);
      if (fetch_start > cut || fetch_end < cut || fetch_waits <= u_apb.REGISTER_WAITS)
        fail($sformatf("WIN_FETCH of window %0d from %s to %s did not wait for a list pass across vout_rst_n falling at %s",
                       k, time_text(fetch_start), time_text(fetch_end), time_text(cut)));
      if ({words[3], words[2], words[1], words[0]} != {win_hold[3], win_hold[2], win_hold[1], win_hold[0]}) begin
        string returned = "no committed window";
        for (int m = 0; m < WINDOWS; m++)
          if ({words[1], words[0]} == cfg_now.word0[m] && {words[3], words[2]} == cfg_now.word1[m])
            returned = $sformatf("window %0d", m);
        fail($sformatf("WIN_FETCH of window %0d across a vout reset reads %h %h %h %h (%s), expected %h %h %h %h",
                       k, words[0], words[1], words[2], words[3], returned,
                       win_hold[0], win_hold[1], win_hold[2], win_hold[3]));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Runs: resets alone and together
  // ----------------------------------------------------------------

  task automatic run_rst_core();
    longint lines;
    scene_standard();
    mem_latency_min = 20;
    mem_latency_max = 60;
    restart_all();
    wait_source_frames(1);
    wait_frames(1);
    wait_reads_in_line(500, 1100);
    keep_timing();
    $display("rst_core: core_rst_n asserted at %s in output line %0d with %0d reads outstanding",
             time_text($realtime), out_line, mem_reads_pending);
    core_reset_alone();

    // Registers back at reset values, output timing kept
    reg_expect(REG_OUT_H_TOTAL, 1650, "after core reset");
    reg_expect(REG_OUT_V_TOTAL, 750, "after core reset");
    reg_expect(REG_OUT_V_ACTIVE, 720, "after core reset");
    close_black_window();
    lines = out_lines_checked;
    expect_lines(out_v_active_used, "after core reset");
    expect_composed_frames(1, "after core reset");

    // Written while the output runs, taken only at its next reset. The
    // frame that follows fails if the scanner composed the lines of the
    // register values.
    reg_write(REG_OUT_H_TOTAL, 1480);
    reg_write(REG_OUT_V_TOTAL, 9);
    reg_write(REG_OUT_V_ACTIVE, 6);
    expect_composed_frames(1, "after core reset and a timing write");
    expect_progress(lines, 2, "after core reset");
    check_timing_kept("after core reset");
    reg_expect(REG_OUT_V_ACTIVE, 6, "timing register while the output runs");
    check_frame_counts("after core reset");
    check_underruns(0);
    read_across_core_reset();
  endtask

  task automatic run_rst_vout();
    longint lines;
    bit [31:0] status;
    longint frames;
    scene_standard();
    mem_latency_min = 20;
    mem_latency_max = 60;
    restart_all();

    // A timing written just after a frame start must leave the next frame
    // as it was, and is taken at the vout reset
    wait_frames(1);
    keep_timing();
    scene_h_total  = 1400;
    scene_v_total  = 4;
    scene_v_active = 1;
    program_timing();
    frames = out_frame_count;
    wait_source_frames(1);
    wait (out_frame_count > frames);
    wait_reads_in_line(300, 900);
    check_timing_kept("after a timing write");
    $display("rst_vout: vout_rst_n asserted at %s in output line %0d with %0d reads outstanding",
             time_text($realtime), out_line, mem_reads_pending);
    frames = out_frame_count;
    vout_reset_alone();
    reg_read(REG_STATUS, status);
    lines = out_lines_checked;

    // The first frame after the release must be composed whole, because
    // the core restarts at its line-0 start
    wait (out_frame_count > frames);
    expect_composed_frames(1, "after vout reset");
    expect_progress(lines, 1, "after vout reset");
    check_frame_counts("after vout reset");
    check_underruns(0);
    fetch_across_vout_reset();
  endtask

  // Inside a source frame, far enough from its start and end that the
  // frame must be abandoned
  task automatic wait_mid_frame(int s, output vwc_tb_frame partial);
    forever begin
      partial = frame_by_id(s, src_frame_id[s] - 1);
      if (partial != null && !partial.complete && partial.line_length.size() > 0
          && $realtime - partial.t_start > 14000.0 && $realtime - partial.t_start < 26000.0)
        return;
      #(500.0);
    end
  endtask

  task automatic run_rst_vin();
    longint      lines;
    vwc_tb_frame partial [SOURCES];
    scene_standard();
    restart_all();
    wait_source_frames(1);
    wait_frames(1);
    lines = out_lines_checked;

    // Each vinN alone, in turn, while the sources before it recover
    for (int s = 0; s < SOURCES; s++) begin
      wait_mid_frame(s, partial[s]);
      $display("rst_vin: vin%0d_rst_n asserted at %s in source frame %0d", s, time_text($realtime), partial[s].id);
      vin_reset_alone(s);
    end
    wait_frames(3);
    expect_progress(lines, 3, "after input resets");
    for (int s = 0; s < SOURCES; s++) begin
      if (was_shown(s, partial[s].id))
        fail($sformatf("source %0d frame %0d, cut by its reset, was shown", s, partial[s].id));
      if (frame_shown[s] <= partial[s].id)
        fail($sformatf("source %0d shows frame %0d, nothing newer than the frame cut by its reset",
                       s, frame_shown[s]));
    end
    check_frame_counts("after input resets");
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // List access against presetn
  // ----------------------------------------------------------------

  // A list access started just after the line-0 pass begins waits about
  // 3.8 us for the pass to end. presetn falls 20 pclk cycles into its access
  // phase, after the longest register access, so the core holds the access
  // by then. The first access after the release must wait for it. held is 0
  // when the point missed the list access, which has then failed the run.
  task automatic cut_list_access(bit [11:0] addr, int k, realtime after, output bit held);
    string     name = addr == REG_WIN_COMMIT ? "WIN_COMMIT" : "WIN_FETCH";
    bit [31:0] rdata;
    bit        error;
    bit        done;
    realtime   access_start;
    realtime   cut;
    int        register_bound;

    held = 0;
    wait (out_line0_time > after);
    #(100.0);
    fork
      access(1, addr, k, rdata, error, done);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        repeat (20) @(posedge pclk);
        #(3.0);
        cut = $realtime;
        presetn = 1'b0;
        #(RESET_MIN_NS);
        presetn = 1'b1;
      end
    join
    access_start = u_apb.last_start;
    if (done) begin
      fail($sformatf("%s of window %0d started %s after the line-0 SAV ended before presetn fell",
                     name, k, time_text(access_start - out_line0_time)));
      return;
    end

    // First access after the release, with its access phase on the third pclk edge
    @(posedge pclk);
    access(0, REG_ID, 0, rdata, error, done);
    register_bound = u_apb.REGISTER_WAITS + u_apb.settle_waits(u_apb.last_start);
    $display("rst_apb: presetn fell %0.1f ns into the access phase of a %s, started %0.1f ns after the line-0 SAV; the ID read after the release took %0d wait states (%0d for a register)",
             cut - access_start, name, access_start - out_line0_time, u_apb.last_waits, register_bound);
    if (!done || error || rdata != ID_VALUE)
      fail($sformatf("ID read after presetn cut a %s: %s, read data %h", name, !done ? "not completed" :
                     error ? "PSLVERR" : "no PSLVERR", rdata));
    if (u_apb.last_waits <= register_bound) begin
      fail($sformatf("ID read after presetn took %0d wait states, so it did not wait for the %s cut by presetn",
                     u_apb.last_waits, name));
      return;
    end
    held = 1;
  endtask

  // The window stays disabled, so the picture is the same whether the
  // commit lands or not
  localparam int CUT_WINDOW = 100;

  task automatic commit_across_presetn();
    bit [63:0] word0 = window_word0(2000, 300, 100, 50, 1, 1'b0);
    bit [63:0] word1 = window_word1(24, 3);
    realtime   called = $realtime;
    bit        held;

    reg_write(REG_WIN_DATA + 0,  word0[31:0]);
    reg_write(REG_WIN_DATA + 4,  word0[63:32]);
    reg_write(REG_WIN_DATA + 8,  word1[31:0]);
    reg_write(REG_WIN_DATA + 12, word1[63:32]);
    cut_list_access(REG_WIN_COMMIT, CUT_WINDOW, called, held);
    if (!held)
      return;

    // The list access that the read waited for completes whole
    shadow_write(REG_WIN_COMMIT, CUT_WINDOW);
    fetch_window(CUT_WINDOW, "window committed across presetn");
  endtask

  // The holding register is first loaded with the complement of the
  // window, so every bit shows whether the cut fetch loaded it
  localparam int FETCH_CUT_WINDOW = 31;

  task automatic fetch_across_presetn();
    bit [31:0] fetched [4];
    realtime   called = $realtime;
    bit        held;

    fetched = '{cfg_now.word0[FETCH_CUT_WINDOW][31:0], cfg_now.word0[FETCH_CUT_WINDOW][63:32],
                cfg_now.word1[FETCH_CUT_WINDOW][31:0], cfg_now.word1[FETCH_CUT_WINDOW][63:32]};
    for (int i = 0; i < 4; i++)
      reg_write(REG_WIN_DATA + 4 * i, ~fetched[i]);
    cut_list_access(REG_WIN_FETCH, FETCH_CUT_WINDOW, called, held);
    if (!held)
      return;

    // The fetch completes and loads the holding register
    shadow_write(REG_WIN_FETCH, FETCH_CUT_WINDOW);
    for (int i = 0; i < 4; i++)
      reg_expect(REG_WIN_DATA + 4 * i, win_hold[i],
                 $sformatf("window fetched across presetn, window %0d", FETCH_CUT_WINDOW));
  endtask

  // The presetn points fall in the first source frame, while the output
  // still shows buffer 0. At every other pair of points the first access
  // after the release goes to an undefined address, and at the others it
  // reads ID.
  task automatic run_rst_apb();
    bit [11:0] undefined [4] = '{12'h08C, 12'h118, 12'h020, 12'h09C};
    longint    lines;
    scene_standard();
    restart_all();
    lines = out_lines_checked;
    for (int k = 0; k < 8; k++) begin
      bit [31:0] value = random32();
      bit [31:0] previous = win_hold[0];
      bit [31:0] rdata;
      bit        error;
      bit        done;
      int        index = 10 + k % 4;
      if (k % 2 == 1) begin
        // The commit rewrites the window unchanged, so either outcome
        // leaves the picture as it is
        reg_write(REG_WIN_FETCH, index);
        previous = win_hold[0];
      end
      fork
        access(1, k % 2 == 1 ? REG_WIN_COMMIT : REG_WIN_DATA, k % 2 == 1 ? index : value, rdata, error, done);
        begin
          @(posedge pclk);
          repeat (k / 2) @(posedge pclk);
          #(3.0);
          presetn = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
        end
      join
      if ((k / 2) % 2 == 0)
        expect_error_after_presetn(k % 2, undefined[(k / 4) * 2 + k % 2], "undefined address after presetn:");
      reg_expect(REG_ID, ID_VALUE, "ID after presetn");
      reg_read(REG_WIN_DATA, rdata);
      if (k % 2 == 0 && rdata != value && (done || rdata != previous))
        fail($sformatf("WIN_DATA0 reads %h after a write of %h cut by presetn (previous %h)", rdata, value, previous));
      if (k % 2 == 1 && rdata != previous)
        fail($sformatf("WIN_DATA0 reads %h after a commit cut by presetn, expected %h", rdata, previous));
      win_hold[0] = rdata;
      #(random_range(100, 2000) * 1.0);
    end

    // The presetn points end before the line-0 start that follows the
    // first frame start, so the fetch point adds no time
    fetch_across_presetn();

    // Registers keep their values across presetn
    for (int addr = 0; addr < 12'h100; addr += 4) begin
      longint expected = cfg_now.read_value(addr);
      if (expected >= 0)
        reg_expect(addr, expected, "register after presetn");
    end

    // The next line-0 start comes at least four lines before the second
    // frame start, so the commit point adds no time
    fork
      wait_frames(2);
      commit_across_presetn();
    join
    expect_progress(lines, 2, "across presetn");
    check_frame_counts("across presetn");
    check_underruns(0);
  endtask

  task automatic run_rst_all();
    longint lines;
    longint frames;
    bit [31:0] status;
    realtime timing_end;
    realtime released;
    int waits;
    scene_standard();

    // The design's assertions are switched off until the first reset is
    // asserted, because they hold from a reset on and the state before it
    // is undefined. A simulator that ignores the scope switches off every
    // assertion, which is the same here since the testbench has none.
    $assertoff(0, dut);

    // From the power-up state: every reset released, clocks running
    #(100.0);
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    vin0_rst_n = 1'b0;
    vin1_rst_n = 1'b0;
    vin2_rst_n = 1'b0;
    vout_rst_n = 1'b0;
    $asserton(0, dut);
    mark_core_reset_begin();
    black_allow($realtime, 1.0e15);
    #(RESET_MIN_NS);
    presetn    = 1'b1;
    core_rst_n = 1'b1;
    vin0_rst_n = 1'b1;
    vin1_rst_n = 1'b1;
    vin2_rst_n = 1'b1;
    vout_rst_n = 1'b1;
    mark_core_reset_end();

    // The output starts on its reset timing, whose first lines are checked.
    // The first access may still find the core in reset and end with PSLVERR.
    check_list_busy(1);
    reg_read_retry(REG_ID, status);
    if (status != ID_VALUE)
      fail($sformatf("ID reads %h after all resets", status));
    program_sources();
    for (int s = 0; s < SOURCES; s++)
      src_run[s] = 1;
    sources_gate(1);
    program_picture();
    wait_source_frames(1);
    for (int s = 0; s < SOURCES; s++) begin
      read_src_status(s, "after all resets", status);
      if (status[31:16] == 0 || !status[6])
        fail($sformatf("source %0d: SRC_STATUS %h, no frame completed after all resets", s, status));
    end
    if (out_line_count < 3)
      fail($sformatf("only %0d output lines after all resets", out_line_count));

    // Output timing of the checked frames, written with the output in
    // reset. The last write ends just over two vout_clk periods before the
    // release, the shortest gap allowed.
    vout_rst_n = 1'b0;
    #(RESET_MIN_NS);
    program_timing();
    timing_end = u_apb.last_end;
    waits      = u_apb.last_waits;
    #(2.0 * VOUT_PERIOD_NS - APB_DRIVE_NS + 0.5);
    frames = out_frame_count;
    vout_rst_n = 1'b1;
    released = $realtime;
    black_end[black_end.size() - 1] = $realtime;
    lines = out_lines_checked;

    // A timing write that ends eight pclk periods or more after the release
    // must not act. A transfer ends its wait states plus two to three pclk
    // periods after the call. Called 6 - waits periods after the release,
    // with the wait states of the write before it, it ends on the first edge
    // past that bound. The register changes in the core 60 to 100 ns before
    // the transfer ends, and every later edge would let a design that
    // samples late pass.
    if (waits < 6)
      #((6 - waits) * PCLK_PERIOD_NS);
    reg_write(REG_OUT_V_ACTIVE, scene_v_active - 1);

    // Gaps around the release
    $display("rst_all: timing writes ended %0.3f ns before and %0.3f ns after the release of vout_rst_n",
             released - timing_end, u_apb.last_end - released);
    if (released - timing_end < 2.0 * VOUT_PERIOD_NS)
      fail($sformatf("last timing write ended %0.3f ns before vout_rst_n rose, inside the undefined window",
                     released - timing_end));
    if (u_apb.last_end - released < 8.0 * PCLK_PERIOD_NS)
      fail($sformatf("OUT_V_ACTIVE write ended %0.3f ns after vout_rst_n rose, inside the undefined window",
                     u_apb.last_end - released));

    wait (out_frame_count > frames);
    expect_composed_frames(2, "after all resets");
    expect_progress(lines, 2, "after all resets");
    check_frame_counts("after all resets");
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // Run: resets swept across transfers between clocks
  // ----------------------------------------------------------------

  // The vinN_clk edge, counted from the one that samples the first word
  // of a SAV, on which the marker's write pointer steps in the RTL. The
  // pixel pairs of an active line follow from the tenth edge on.
  localparam int MARKER_WRITE_EDGE = 5;

  int sweep_apb_points   = 12;
  int sweep_vin_points   = 9;
  int sweep_input_points = 9;
  int sweep_line0_points = 8;

  // Set while a vout point is due, so that no vinN reset starts meanwhile
  bit sweep_quiet = 0;

  function automatic int resets_low();
    return int'(!vin0_rst_n) + int'(!vin1_rst_n) + int'(!vin2_rst_n) + int'(!vout_rst_n) + int'(!core_rst_n)
           + int'(!presetn);
  endfunction

  // presetn falls in each pclk cycle of a WIN_DATA1 write, from its setup
  // phase to three cycles after its handshake is idle again. The request
  // rises on the third edge, and the acknowledge is seen low in pclk six
  // or seven edges after that.
  task automatic sweep_apb();
    for (int k = 0; k < sweep_apb_points; k++) begin
      bit [31:0] value  = random32();
      bit [31:0] previous = win_hold[1];
      bit [31:0] rdata;
      bit        error;
      bit        done;
      fork
        access(1, REG_WIN_DATA + 4, value, rdata, error, done);
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b0);
          #(1.0 + k * PCLK_PERIOD_NS);
          presetn = 1'b0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
        end
      join
      reg_read(REG_WIN_DATA + 4, rdata);
      if (done ? rdata != value : (rdata != value && rdata != previous))
        fail($sformatf("presetn in cycle %0d of a write: WIN_DATA1 reads %h (written %h, previous %h)",
                       k, rdata, value, previous));
      win_hold[1] = rdata;
      reg_write(REG_WIN_DATA + 4, ~rdata);
      reg_expect(REG_WIN_DATA + 4, ~rdata, "write after presetn");
    end
  endtask

  // vinN_rst_n falls in each of nine vinN_clk cycles at the start of a
  // frame, from the edge before the marker's write pointer steps. They
  // hold the marker's write pointer crossing to the core, the read
  // pointer's return and the write of the first pixel pair. The reset
  // cuts the frame's first line, so the next frame is the first that must
  // be stored. A reset that would meet another one waits for the next frame.
  task automatic sweep_vin(int s);
    for (int k = 0; k < sweep_vin_points; k++) begin
      bit [31:0]   previous;
      bit [31:0]   after;
      int          stored;
      vwc_tb_frame f;
      realtime     cut;

      forever begin
        longint count = src_sav_count[s];
        bit     first_line;
        wait (src_sav_count[s] != count);
        first_line = frame_by_id(s, src_frame_id[s] - 1).line_length.size() == 0;

        // The SAV's first word is sampled on the second edge from here
        repeat (2 + MARKER_WRITE_EDGE - 1 + k) vin_clock_edge(s);
        #(1.0);
        if (first_line && !sweep_quiet && resets_low() == 0)
          break;
      end
      cut = $realtime;
      vin_reset_alone(s);
      read_src_status(s, "after a vin reset", previous);
      stored = src_frame_id[s];

      // Counted once its last write has been accepted at the memory port
      forever begin
        f = frame_by_id(s, stored);
        if (f != null && f.complete)
          break;
        #(500.0);
      end
      #(1000.0);
      forever begin
        read_src_status(s, "after a vin reset", after);
        if (after[31:16] != previous[31:16] || u_apb.last_start > publish_latest(f))
          break;
        #(500.0);
      end
      $display("rst_sweep: vin%0d_rst_n at %s, edge %0d of source frame %0d; frame %0d completed at %s, counted at %s",
               s, time_text(cut), MARKER_WRITE_EDGE - 1 + k, stored - 1, stored, time_text(f.t_complete),
               time_text(u_apb.last_start));
      if (after[31:16] == previous[31:16])
        fail($sformatf("vin%0d reset in cycle %0d of a frame start: frame %0d, the next, was not stored", s,
                       MARKER_WRITE_EDGE - 1 + k, stored));
    end
  endtask

  // vout_rst_n falls one or two vout_clk cycles after an active output
  // line is seen to start. The output FIFOs are popped every other cycle
  // from there, so the two points fall in both cycles of a read pointer's
  // crossing to the core.
  task automatic vout_fifo_point(int k);
    forever begin
      forever begin
        longint count = out_line_count;
        wait (out_line_count != count);
        if (out_active_line)
          break;
      end
      repeat (1 + k) @(posedge vout_clk);
      #(1.0);
      if (resets_low() == 0)
        break;
    end
    vout_reset_alone();
  endtask

  // vout_rst_n falls again on the first to eighth vout_clk edge after the
  // pin rose: through the synchronized release, the output timing taken,
  // the output unit's OUT_V_ACTIVE crossing to the core, and FRAME_START
  // sent at the first SAV and crossing to the core
  task automatic vout_release_points();
    sweep_quiet = 1;
    for (int k = 1; k <= 8; k++) begin
      repeat (k) @(posedge vout_clk);
      #(1.0);
      vout_reset_alone();
    end
    sweep_quiet = 0;
  endtask

  // vout_rst_n falls 7 us after a line-0 start, while the output FIFOs are
  // filled for line 0 and each lane writes a pair in most core cycles, so
  // the write pointers' crossings to vout_clk are in flight at every stage
  task automatic vout_fill_point();
    realtime sav;
    wait_line0_sav(sav);
    wait_until(sav + 6000.0, "vout reset in an output FIFO fill");
    sweep_quiet = 1;
    wait (resets_low() == 0);
    wait_until(sav + 7000.0, "vout reset in an output FIFO fill");
    @(posedge vout_clk);
    #(1.0);
    vout_reset_alone();
    sweep_quiet = 0;
  endtask

  task automatic sweep_vout();
    vout_fifo_point(0);
    vout_release_points();
    vout_fill_point();
    expect_lines(1, "after the vout resets at a release and in a fill");
    vout_fifo_point(1);
    expect_lines(1, "after a vout reset in an active line");
  endtask

  // Edge that sends the first word of the SAV of line OUT_V_TOTAL - 2,
  // found from the SAV of the line before, which the release before it
  // starts
  task automatic wait_line0_sav(output realtime sav);
    while (!(out_line == scene_v_total - 3 && out_line_time > vout_released)) begin
      longint count = out_line_count;
      wait (out_line_count != count);
    end
    sav = out_line_time - VOUT_PERIOD_NS / 3.0 + out_h_total_used * VOUT_PERIOD_NS;
  endtask

  task automatic wait_until(realtime t, string what);
    if (t < $realtime)
      fail($sformatf("%s called %0.3f ns too late, at %s", what, $realtime - t, time_text($realtime)));
    else
      #(t - $realtime);
  endtask

  // vout_rst_n falls k vout_clk edges after the edge that sends the first
  // word of the SAV of line OUT_V_TOTAL - 2, for k = -2 to 5. LINE0_START
  // leaves one edge before that word, reaches the core within four core
  // cycles, and FRAME_ACK is seen in the output unit five or six edges
  // after the word. The release before each point restarts the timing at
  // line OUT_V_ACTIVE, the line before, so the points follow one line apart.
  task automatic vout_line0_point(int k);
    realtime sav;
    wait_line0_sav(sav);
    wait_until(sav + k * VOUT_PERIOD_NS + 1.0, "vout reset at a line-0 start");
    vout_reset_alone();
  endtask

  // A core reset of the sweep. The registers stay at their reset values
  // until the picture is programmed again, and the sources send blanking
  // lines alone meanwhile, so that no frame is stored with them.
  task automatic core_reset_point();
    core_rst_n = 1'b0;
    mark_core_reset_begin();
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    mark_core_reset_end();
    check_list_busy(0);
  endtask

  // core_rst_n falls just after the j-th core_clk edge after vout_rst_n
  // rose, up to the edge on which FRAME_START, sent at the first SAV, has
  // crossed. Within three vout_clk periods of the release the output
  // timing is undefined until the next vout reset (vwc Interface
  // Specification, section 7.2), so the outputs go unchecked and a vout
  // reset follows. Later points must keep the timing taken at the release.
  task automatic core_release_point(int j);
    realtime released = $realtime;
    bit      undefined;
    repeat (j) @(posedge core_clk);
    #(1.0);
    undefined = $realtime - released < 3.0 * VOUT_PERIOD_NS;
    if (undefined)
      u_scoreboard.timing_undefined();
    core_reset_point();
    program_timing();
    if (undefined)
      vout_reset_alone();
  endtask

  // core_rst_n falls 0.5 ns after three vout_clk periods from the release
  // of vout_rst_n, the earliest start at which the output timing taken at
  // the release must be kept. A design that took it later would take the
  // reset timing here.
  task automatic core_bound_point();
    #(3.0 * VOUT_PERIOD_NS + 0.5);
    core_reset_point();
    program_timing();
  endtask

  // core_rst_n falls j core_clk cycles after the vinN_clk edge on which
  // the marker of a blanking line is written, through its write pointer's
  // crossing to the core and the read pointer's return
  task automatic core_input_point(int s, int j);
    forever begin
      longint count = src_line_count[s];
      wait (src_line_count[s] != count);
      repeat (2 + MARKER_WRITE_EDGE) vin_clock_edge(s);
      repeat (j) @(posedge core_clk);
      #(1.0);
      if (resets_low() == 0)
        break;
    end
    core_reset_point();
  endtask

  // core_rst_n falls j core_clk cycles after the vout_clk edge that sends
  // LINE0_START, for j = 1 to 13: through its crossing to the core, the
  // frame started and FRAME_ACK sent, and FRAME_ACK's crossing to the
  // output unit. A core reset leaves the output timing running, so a vout
  // reset restarts it to bring the next line-0 start one line on. The
  // timing is written first, to be taken at that release, and the vout
  // reset then runs beside the LIST_BUSY poll.
  task automatic core_line0_point(int j);
    realtime sav;
    wait_line0_sav(sav);
    wait_until(sav - VOUT_PERIOD_NS + 0.1, "core reset at a line-0 start");
    repeat (j) @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    mark_core_reset_begin();
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    mark_core_reset_end();
    program_timing();
    fork
      check_list_busy(0);
      vout_reset_alone();
    join
  endtask

  // core_rst_n falls 7 us after a line-0 start, while the output FIFOs are
  // filled for line 0. With the registers at their reset values every span
  // is background, and each lane writes a pair in most core cycles, so
  // the write pointers' crossings to vout_clk are in flight at every stage.
  task automatic core_fill_point();
    realtime sav;
    wait_line0_sav(sav);
    wait_until(sav + 7000.0, "core reset in an output FIFO fill");
    @(posedge core_clk);
    #(1.0);
    core_reset_point();
    program_timing();
  endtask

  task automatic sweep_core();
    int      black_index;
    realtime start;

    // One window of black pairs serves all the core resets, and it is
    // closed at the first line-0 pass after the picture is programmed again
    sources_gate(0);
    black_allow($realtime, 1.0e15);
    black_index = black_begin.size() - 1;

    // Input FIFO pointers, on each source in turn
    for (int j = 1; j <= sweep_input_points; j++)
      core_input_point(j % SOURCES, j);

    // After a vout release: the timing taken, OUT_V_ACTIVE and FRAME_START.
    // The first five points fall within three vout_clk periods, so the vout
    // reset that follows each is the release of the next. The points of the
    // sixth to thirteenth edge follow other vout resets below.
    vout_reset_alone();
    for (int j = 1; j <= 5; j++)
      core_release_point(j);
    core_bound_point();

    // Output FIFO fill and line-0 starts cut by core resets, each followed
    // by a vout reset that restarts the timing
    core_fill_point();
    vout_reset_alone();
    core_release_point(13);
    for (int j = 1; j <= 13; j++)
      core_line0_point(j);

    // Line-0 starts cut by vout resets, each but the last followed by a
    // core point after its release. The picture is programmed again
    // across the last one, so that the line-0 start one line after its
    // release begins the checked frames.
    for (int k = 0; k < sweep_line0_points - 1; k++) begin
      vout_line0_point(k - 2);
      core_release_point(6 + k);
    end
    fork
      vout_line0_point(sweep_line0_points - 3);
      begin
        program_sources();
        sources_gate(1);
        program_picture();
      end
    join
    keep_timing();
    start = $realtime;
    wait (out_line0_time > start + 2000.0);
    black_end[black_index] = out_line0_time;
  endtask

  task automatic run_rst_sweep();
    scene_small();

    // Frames of the three sources a line apart, so that their points
    // need not wait for each other
    for (int s = 0; s < SOURCES; s++)
      src_lead_in[s] = s;
    restart_all();
    $display("rst_sweep: presetn points from %s", time_text($realtime));
    fork
      sweep_apb();
      wait_source_frames(2);
    join
    $display("rst_sweep: vinN and vout points from %s", time_text($realtime));
    fork
      sweep_vin(0);
      sweep_vin(1);
      sweep_vin(2);
      sweep_vout();
    join
    $display("rst_sweep: core points from %s", time_text($realtime));
    sweep_core();
    $display("rst_sweep: last frames from %s", time_text($realtime));
    expect_composed_frames(2, "after the core resets of the sweep");
    check_timing_kept("after the core resets of the sweep");
    check_frame_counts("after the sweep");
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // Run: memory stall
  // ----------------------------------------------------------------

  task automatic run_stall();
    bit [31:0] status_before [SOURCES];
    bit [31:0] status_after  [SOURCES];
    realtime   read_before;
    realtime   stall_end;
    int        lost = 0;
    longint    lines;

    // Memory model and sources as at the start of a run, after the
    // publication part of this run
    mem_ready_pct   = 90;
    mem_latency_min = 8;
    mem_latency_max = 40;
    mem_stall       = 0;
    watch_words     = 0;
    for (int s = 0; s < SOURCES; s++)
      src_lead_in[s] = 0;
    scene_standard();
    restart_all();
    wait_source_frames(1);
    wait_frames(1);
    for (int s = 0; s < SOURCES; s++)
      read_src_status(s, "before the stall", status_before[s]);
    read_before = $realtime;

    // mem_req_ready low for 30 us from early in an active output line
    forever begin
      wait_line_interior(150, 300);
      if (out_active_line && out_line == 0)
        break;
    end
    $display("stall: mem_req_ready held low from %s", time_text($realtime));
    mem_stall = 1;
    for (int s = 0; s < SOURCES; s++)
      disturb_open(s, $realtime, 0);
    black_allow($realtime, 1.0e15);
    #(30000.0);
    mem_stall = 0;
    stall_end = $realtime;
    for (int s = 0; s < SOURCES; s++)
      disturb_close(s, stall_end + 40000.0);
    // Black pairs are allowed until the first line-0 start 10 us after the
    // stall, in the frame that follows it
    wait (out_line0_time > stall_end + 10000.0);
    black_end[black_end.size() - 1] = out_line0_time;
    lines = out_lines_checked;
    wait_frames(2);
    expect_progress(lines, 1, "after the stall");

    // Some frame was lost to an input FIFO overflow: sent whole, never
    // written whole at the memory port, and followed by a frame that was
    // written. The reads leave it out of the count, because a frame counts
    // only once its writes have all been accepted.
    for (int s = 0; s < SOURCES; s++)
      read_src_status(s, "after the stall", status_after[s]);
    for (int s = 0; s < SOURCES; s++)
      for (int id = first_frame(s); id + 1 < src_frame_id[s]; id++) begin
        vwc_tb_frame f = frame_by_id(s, id);
        if (f.complete && f.t_complete > read_before && !frame_written(f) && frame_by_id(s, id + 1).words_written > 0)
          lost++;
      end
    $display("stall: %0d source frames lost, SRC_STATUS counts %0d, %0d and %0d frames after the stall",
             lost, status_after[0][31:16] - status_before[0][31:16], status_after[1][31:16] - status_before[1][31:16],
             status_after[2][31:16] - status_before[2][31:16]);
    if (lost < 1)
      fail("the stall overflowed no input FIFO: every frame sent was written whole");
    for (int t = 0; t < TILES; t++)
      if (out_black_pairs[t] == 0)
        fail($sformatf("the stall did not empty the output FIFO of tile %0d", t));
    check_underruns(1);
  endtask

  // ----------------------------------------------------------------
  // Run: video errors
  // ----------------------------------------------------------------

  task automatic run_video_errors();
    int kinds [SOURCES][4] = '{'{INJECT_SHORT,  INJECT_NO_EAV, INJECT_ODD,    0},
                               '{INJECT_LONG,   INJECT_SHORT,  INJECT_NO_EAV, 0},
                               '{INJECT_NO_EAV, INJECT_ODD,    INJECT_LONG,   INJECT_SHORT}};
    int rows  [SOURCES][4] = '{'{0, 1, 1, 0}, '{1, 0, 0, 0}, '{0, 1, 1, 0}};
    int frame [SOURCES][4] = '{'{1, 1, 2, 0}, '{1, 1, 2, 0}, '{1, 1, 2, 2}};

    // Codes with F set or wrong protection bits: frame, line (2 for the
    // blanking line after the frame), EAV and mask. The active EAVs lie on
    // the short and odd lines, where a missed EAV would store the code.
    int       flips [SOURCES][6][3] = '{'{'{0, 2, 0}, '{1, 0, 0}, '{1, 0, 1}, '{1, 2, 1}, '{2, 1, 1}, '{2, 2, 0}},
                                        '{'{0, 2, 0}, '{1, 0, 1}, '{1, 1, 0}, '{1, 2, 0}, '{2, 1, 0}, '{2, 2, 1}},
                                        '{'{0, 2, 1}, '{1, 1, 1}, '{1, 2, 0}, '{2, 0, 1}, '{2, 0, 0}, '{2, 2, 0}}};
    bit [7:0] masks [SOURCES][6] = '{'{FLIP_PROTECT, FLIP_F, FLIP_P3_P0, FLIP_F_ONLY, FLIP_F, FLIP_F_ONLY},
                                     '{FLIP_F, FLIP_F_ONLY, FLIP_P3_P0, FLIP_P2_P1, FLIP_F_ONLY, FLIP_PROTECT},
                                     '{FLIP_F, FLIP_PROTECT, FLIP_F, FLIP_F, FLIP_P2_P1, FLIP_PROTECT}};

    // Two-line 1080p sources: every error lies in a line that is shown
    scene_clear();
    for (int s = 0; s < SOURCES; s++) begin
      scene_source(s, 1920, 2200, 2, 1, 240);
      inject_count[s] = s == 2 ? 4 : 3;
      for (int i = 0; i < inject_count[s]; i++) begin
        inject_frame[s][i] = frame[s][i];
        inject_line[s][i]  = rows[s][i];
        inject_kind[s][i]  = kinds[s][i];
      end
      flip_count[s] = 6;
      for (int i = 0; i < 6; i++) begin
        flip_frame[s][i] = flips[s][i][0];
        flip_line[s][i]  = flips[s][i][1];
        flip_eav[s][i]   = flips[s][i][2];
        flip_mask[s][i]  = masks[s][i];
      end
    end
    for (int t = 0; t < TILES; t++)
      scene_window(t, 1280 * (t % 3), 1280, 720 * (t / 3), 8, (t + t / 3) % 3, 640, 0);
    restart_all();
    for (int s = 0; s < SOURCES; s++)
      forever begin
        vwc_tb_frame f = frame_by_id(s, 3);
        if (f != null && f.complete)
          break;
        #(2000.0);
      end
    wait_frames(2);
    for (int s = 0; s < SOURCES; s++)
      for (int id = 1; id <= 3; id++)
        if (!was_shown(s, id))
          fail($sformatf("source %0d frame %0d, after line and code errors, was never shown", s, id));

    // Frame 0 follows the FIFO clear with no blanking line before it, so
    // its first marker carries the loss flag and it is not stored. Every
    // later frame is, whatever F and protection bits its codes carry. The
    // count is exact once the newest frame has had time to be published.
    for (int s = 0; s < SOURCES; s++) begin
      vwc_tb_frame newest = frame_by_id(s, newest_complete(s));
      bit [31:0]   value;
      int          stored = 0;
      wait_published(newest);
      read_src_status(s, "after line and code errors", value);
      for (int id = 1; id < src_frame_id[s]; id++)
        if (frame_by_id(s, id).complete && frame_by_id(s, id).t_complete < u_apb.last_start)
          stored++;
      if (frame_by_id(s, newest_complete(s)) != newest)
        fail($sformatf("source %0d completed a frame while its SRC_STATUS was read at %s", s,
                       time_text(u_apb.last_start)));
      else if (int'(value[31:16]) != stored)
        fail($sformatf("source %0d: SRC_STATUS counts %0d frames, frames 1 to %0d were sent whole", s,
                       value[31:16], stored));
    end
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // Run: frame completion against output frame start
  // ----------------------------------------------------------------

  // Each source's completion is placed at an offset from the observed
  // output frame start. A search per source finds the offset where the
  // reader stops taking the new frame, and the last frames land within a
  // core cycle or two of it (DR-5).
  task automatic run_frame_race();
    localparam int SEARCH = 5;
    localparam int FINAL  = 4;
    realtime period;
    realtime low  [SOURCES];
    realtime high [SOURCES];
    realtime target [SOURCES];
    int      race_id [SOURCES];
    int      near [SOURCES];
    realtime finals [FINAL] = '{-10.0, -6.0, -2.0, 2.0};

    scene_race();
    for (int s = 0; s < SOURCES; s++) begin
      src_hold[s]    = 1;
      src_lead_in[s] = 2;
      low[s]         = -600.0;
      high[s]        = 200.0;
      near[s]        = 0;
    end
    period = scene_v_total * scene_h_total * VOUT_PERIOD_NS;

    // The first frame of each source is stored, and races the second
    // output frame start
    restart_all();
    wait_frames(1);
    for (int s = 0; s < SOURCES; s++) begin
      target[s]         = (low[s] + high[s]) / 2.0;
      src_hold_until[s] = out_frame_time + period + target[s];
    end

    for (int race = 0; race < SEARCH + FINAL; race++) begin
      realtime start;
      wait_frames(1);
      start = out_frame_time;
      expect_lines(1, "race frame");

      // Hold mode allows one completion per race, so the newest is this race's
      for (int s = 0; s < SOURCES; s++)
        race_id[s] = newest_complete(s);
      for (int s = 0; s < SOURCES; s++) begin
        vwc_tb_frame f      = frame_by_id(s, race_id[s]);
        realtime     offset = f == null ? 0.0 : f.t_complete - start;
        int          shown  = u_scoreboard.current_frame(s);
        bit          taken  = shown == race_id[s];
        realtime     boundary;
        if (shown != race_id[s] && shown != race_id[s] - 1)
          fail($sformatf("race %0d source %0d: frame %0d shown, expected %0d or %0d", race, s, shown,
                         race_id[s] - 1, race_id[s]));
        if (race < SEARCH) begin
          if (taken && offset > low[s])
            low[s] = offset;
          if (!taken && offset < high[s])
            high[s] = offset;
        end
        boundary = (low[s] + high[s]) / 2.0;
        if (race >= SEARCH && offset >= high[s] - 2.0 && offset <= high[s] + 9.0)
          near[s]++;
        $display("race %0d source %0d: completion %0.1f ns from frame start, %s; boundary between %0.1f and %0.1f ns",
                 race, s, offset, taken ? "taken" : "not taken", low[s], high[s]);
        target[s] = race + 1 < SEARCH ? boundary : high[s] + finals[(race + 1 - SEARCH) % FINAL];
        src_hold_until[s] = start + period + target[s];
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      src_hold[s] = 0;
      src_hold_until[s] = 1.0;
      $display("frame_race source %0d: %0d of %0d final completions within a core cycle of the boundary",
               s, near[s], FINAL);
      if (high[s] - low[s] > 40.0)
        fail($sformatf("frame_race source %0d: boundary not found (between %0.1f and %0.1f ns)", s, low[s], high[s]));
    end
    check_frame_counts("after the races");
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // Run: frame publication against a memory stall
  // ----------------------------------------------------------------

  localparam int      PUBLISH_SOURCE      = 1;
  localparam int      PUBLISH_WIDTH       = 64;
  localparam int      PUBLISH_LINES       = 3;
  localparam int      PUBLISH_H_TOTAL     = 100;
  localparam int      PUBLISH_WINDOW_X    = 100;
  localparam int      PUBLISH_STALL_AFTER = 20;
  localparam realtime PUBLISH_LEAD_NS     = 3000.0;
  localparam realtime PUBLISH_TAIL_NS     = 6000.0;

  // Second stall: source 1 cut by its reset, and source 0 beside it
  localparam int      PUBLISH_OTHER       = 0;
  localparam int      PUBLISH_OTHER_WIDTH = 48;
  localparam int      PUBLISH_OTHER_LINES = 2;
  localparam int      PUBLISH_OTHER_X     = 300;
  localparam int      PUBLISH_OTHER_DELAY = PUBLISH_H_TOTAL + 12;
  localparam int      PUBLISH_CUT_AFTER   = 22;
  localparam realtime PUBLISH_CUT_LEAD_NS = 7000.0;
  localparam realtime PUBLISH_CUT_TAIL_NS = 2000.0;

  // Buffer contents before the run: distinct for each buffer, and never a
  // live pixel, whose Y lies in 32..231
  function automatic bit [15:0] earlier_pixel(int b, int x, int y);
    int chroma = (5 * x + 67 * y + 85 * b) % 256;
    return {8'h18 + 8'(b), chroma[7:0]};
  endfunction

  function automatic string origin_text(int origin);
    if (origin >= 0)
      return $sformatf("frame %0d", origin);
    if (origin == -1)
      return "no known source";
    return $sformatf("buffer %0d as before the run", -2 - origin);
  endfunction

  // Every tile shows the last row of source s in a window on line 0, which
  // must come whole from one frame or buffer, and from the one expected
  task automatic check_whole_line(int s, int window_x, int width, int row, int expected, string what);
    for (int t = 0; t < TILES; t++) begin
      int    origin [PUBLISH_WIDTH];
      int    first = 0;
      string runs  = "";
      bit    whole = 1;
      for (int x = 0; x < width; x++) begin
        bit [15:0] seen = u_scoreboard.pixels[t][window_x + x];
        origin[x] = -1;
        for (int id = first_frame(s); id < src_frame_id[s]; id++)
          if (seen == live_pixel(s, id, x, row))
            origin[x] = id;
        for (int b = 0; b < BUFFERS; b++)
          if (seen == earlier_pixel(b, x, row))
            origin[x] = -2 - b;
        if (origin[x] != origin[0])
          whole = 0;
      end
      for (int x = 1; x <= width; x++)
        if (x == width || origin[x] != origin[first]) begin
          if (first > 0)
            runs = {runs, ", "};
          runs  = {runs, $sformatf("x %0d to %0d %s", first, x - 1, origin_text(origin[first]))};
          first = x;
        end
      $display("publish: %s, tile %0d line 0, source %0d: %s", what, t, s, runs);
      if (!whole)
        fail($sformatf("%s: tile %0d line 0 shows %s of source %0d, not one whole frame, at %s", what, t, runs, s,
                       time_text($realtime)));
      else if (origin[0] != expected)
        fail($sformatf("%s: tile %0d line 0 shows %s of source %0d, expected %s whole, at %s", what, t, runs, s,
                       origin_text(expected), time_text($realtime)));
    end
  endtask

  // The frame must not be counted nor be N while a write is outstanding
  task automatic expect_unpublished(vwc_tb_frame newer, bit [31:0] first_status, realtime stall_start);
    bit [31:0] value;
    realtime   into;
    read_src_status(PUBLISH_SOURCE, "during the stall", value);
    into = u_apb.last_start - stall_start;
    $display("publish: SRC_STATUS[%0d] reads %h %0.1f us into the stall, %0d of frame %0d's %0d writes accepted",
             PUBLISH_SOURCE, value, into / 1000.0, newer.words_written, newer.id, frame_words(newer));
    if (!mem_stall || frame_written(newer))
      fail($sformatf("SRC_STATUS[%0d] read %0.1f us into the stall ended after the stall or after the frame's last write",
                     PUBLISH_SOURCE, into / 1000.0));
    else if (value[31:16] != first_status[31:16] || (value[6] && value[3:2] == newer.buffer))
      fail($sformatf("SRC_STATUS[%0d] reads %h %0.1f us into the stall, with %0d of frame %0d's %0d writes accepted: the frame is %s before its last write, at %s",
                     PUBLISH_SOURCE, value, into / 1000.0, newer.words_written, newer.id, frame_words(newer),
                     value[31:16] != first_status[31:16] ? "counted" : "newest complete", time_text(u_apb.last_start)));
  endtask

  // SRC_STATUS with an exact count, N and W, where -1 stands for N not
  // valid or for any W
  task automatic expect_roles(int s, string what, int count, int newest, int write_buffer);
    bit [31:0] value;
    bit        wrong;
    read_src_status(s, what, value);
    $display("publish: SRC_STATUS[%0d] reads %h %s", s, value, what);
    wrong = value[31:16] != count || (newest < 0 ? value[6] : (!value[6] || value[3:2] != newest))
            || (write_buffer >= 0 && value[5:4] != write_buffer);
    if (wrong)
      fail($sformatf("%s: SRC_STATUS[%0d] reads %h, expected a count of %0d, %s and W = %s, at %s", what, s, value,
                     count, newest < 0 ? "N not valid" : $sformatf("N = %0d", newest),
                     write_buffer < 0 ? "any" : $sformatf("%0d", write_buffer), time_text(u_apb.last_start)));
  endtask

  // Frames of sources 1 and 0 end in one stall with their last two writes
  // each held at the memory port, and vin1_rst_n is pulsed while they wait.
  // Source 0 starts one line and 12 pixels after source 1, so its last two
  // words fall between and after the last two of source 1 and all four fit
  // the write channel. The next output frame start comes in the stall.
  task automatic publish_cut_stall(vwc_tb_frame older);
    realtime     period = scene_h_total * scene_v_total * VOUT_PERIOD_NS;
    realtime     frame_start;
    realtime     source_start;
    realtime     stall_start;
    realtime     stall_end;
    realtime     last_write;
    realtime     cut_at;
    longint      frames;
    bit [31:0]   status [SOURCES];
    int          count [SOURCES];
    int          newest [SOURCES];
    int          writing [SOURCES];
    int          cut_id;
    int          other_id;
    int          next_id;
    vwc_tb_frame cut;
    vwc_tb_frame other;
    vwc_tb_frame next;

    // Roles before
    foreach (status[s]) begin
      read_src_status(s, "before the second stall", status[s]);
      count[s]   = int'(status[s][31:16]);
      newest[s]  = status[s][6] ? int'(status[s][3:2]) : -1;
      writing[s] = int'(status[s][5:4]);
    end
    if (newest[PUBLISH_SOURCE] != older.buffer)
      fail($sformatf("SRC_STATUS[%0d] reads %h before the second stall, frame %0d is in buffer %0d", PUBLISH_SOURCE,
                     status[PUBLISH_SOURCE], older.id, older.buffer));

    // Start of both sources
    frame_start  = out_frame_time + period;
    source_start = frame_start - PUBLISH_CUT_LEAD_NS
                   - (src_lead_in[PUBLISH_SOURCE] + PUBLISH_LINES) * PUBLISH_H_TOTAL * VIN_PERIOD_NS - VIN_PERIOD_NS;
    if ($realtime > source_start) begin
      fail($sformatf("the second stall is due to start its sources at %s, which has passed", time_text(source_start)));
      return;
    end
    #(source_start - $realtime);
    watch_base        = scene_base[PUBLISH_SOURCE][writing[PUBLISH_SOURCE]];
    watch_words       = PUBLISH_LINES * PUBLISH_WIDTH / 8;
    watch_stall_after = PUBLISH_CUT_AFTER;
    watch_hits        = '0;
    watch_count       = 0;
    frames            = out_frame_count;
    cut_id            = src_frame_id[PUBLISH_SOURCE];
    other_id          = src_frame_id[PUBLISH_OTHER];
    src_run[PUBLISH_SOURCE] = 1;
    repeat (PUBLISH_OTHER_DELAY)
      vin_clock_edge(PUBLISH_OTHER);
    src_run[PUBLISH_OTHER] = 1;
    wait (src_frame_id[PUBLISH_SOURCE] > cut_id);
    src_run[PUBLISH_SOURCE] = 0;
    wait (src_frame_id[PUBLISH_OTHER] > other_id);
    src_run[PUBLISH_OTHER] = 0;
    cut   = frame_by_id(PUBLISH_SOURCE, cut_id);
    other = frame_by_id(PUBLISH_OTHER, other_id);

    // Both markers sent with the last writes held
    while (!mem_stall && $realtime < frame_start)
      #(100.0);
    if (!mem_stall) begin
      fail($sformatf("no second stall before the frame start at %s: %0d writes of frame %0d accepted at 0x%07h and above",
                     time_text(frame_start), watch_count, cut.id, watch_base));
      return;
    end
    stall_start = watch_stall_time;
    // A wait on a class member is polled, since the compiled bench evaluates
    // it before the handles are set
    while (!(cut.complete && other.complete))
      #(100.0);
    #(1000.0);
    $display("publish: second stall from %s, %0d of frame %0d's %0d writes and %0d of source %0d frame %0d's %0d accepted",
             time_text(stall_start), cut.words_written, cut.id, frame_words(cut), other.words_written, PUBLISH_OTHER,
             other.id, frame_words(other));
    if (frame_words(cut) - cut.words_written != 2 || frame_words(other) - other.words_written != 2)
      fail($sformatf("the second stall holds %0d writes of source %0d and %0d of source %0d, expected two of each",
                     frame_words(cut) - cut.words_written, PUBLISH_SOURCE, frame_words(other) - other.words_written,
                     PUBLISH_OTHER));

    // Neither frame counted before its last write, nor after the reset
    expect_roles(PUBLISH_SOURCE, "in the second stall", count[PUBLISH_SOURCE], newest[PUBLISH_SOURCE],
                 writing[PUBLISH_SOURCE]);
    expect_roles(PUBLISH_OTHER, "in the second stall", count[PUBLISH_OTHER], newest[PUBLISH_OTHER],
                 writing[PUBLISH_OTHER]);
    cut_at = $realtime;
    vin_reset_alone(PUBLISH_SOURCE);
    expect_roles(PUBLISH_SOURCE, "after the vin1 reset in the second stall", count[PUBLISH_SOURCE],
                 newest[PUBLISH_SOURCE], writing[PUBLISH_SOURCE]);
    expect_roles(PUBLISH_OTHER, "after the vin1 reset in the second stall", count[PUBLISH_OTHER],
                 newest[PUBLISH_OTHER], writing[PUBLISH_OTHER]);
    if (!mem_stall)
      fail($sformatf("SRC_STATUS after the vin1 reset was read after the second stall, at %s",
                     time_text(u_apb.last_end)));

    // Stall ends after the frame start
    wait (out_frame_count > frames);
    frame_start = out_frame_time;
    if (frame_start + PUBLISH_CUT_TAIL_NS > $realtime)
      #(frame_start + PUBLISH_CUT_TAIL_NS - $realtime);
    mem_stall   = 0;
    watch_words = 0;
    stall_end   = $realtime;
    $display("publish: markers of frame %0d and source %0d frame %0d %0.2f and %0.2f us before the frame start at %s; vin1_rst_n low at %s; mem_req_ready low from %0.2f us before it to %0.2f us after (%0.2f us)",
             cut.id, PUBLISH_OTHER, other.id, (frame_start - cut.t_complete) / 1000.0,
             (frame_start - other.t_complete) / 1000.0, time_text(frame_start), time_text(cut_at),
             (frame_start - stall_start) / 1000.0, (stall_end - frame_start) / 1000.0,
             (stall_end - stall_start) / 1000.0);
    if (cut.t_complete < stall_start || other.t_complete < stall_start || cut.t_complete > cut_at
        || other.t_complete > cut_at || frame_start < stall_start)
      fail("the markers, the vin1 reset and the frame start do not all lie in the second stall in that order");

    // Held writes accepted
    while (!(frame_written(cut) && frame_written(other)) && $realtime < stall_end + 5000.0)
      #(100.0);
    $display("publish: after the second stall, %0d of frame %0d's %0d writes and %0d of source %0d frame %0d's %0d accepted",
             cut.words_written, cut.id, frame_words(cut), other.words_written, PUBLISH_OTHER, other.id,
             frame_words(other));
    if (!frame_written(other)) begin
      fail($sformatf("source %0d frame %0d: %0d of its %0d writes accepted 5 us after the second stall", PUBLISH_OTHER,
                     other.id, other.words_written, frame_words(other)));
      return;
    end
    last_write = cut.t_written > other.t_written ? cut.t_written : other.t_written;
    #(last_write + PUBLISH_LATENCY_NS - $realtime);
    expect_roles(PUBLISH_SOURCE, "after the second stall", count[PUBLISH_SOURCE], newest[PUBLISH_SOURCE],
                 writing[PUBLISH_SOURCE]);
    expect_roles(PUBLISH_OTHER, "after the second stall", count[PUBLISH_OTHER] + 1, other.buffer, -1);

    // Windows of source 0, from the next line-0 pass
    for (int t = 0; t < TILES; t++)
      write_window(11 + t, window_word0(1280 * (t % 3) + PUBLISH_OTHER_X, PUBLISH_OTHER_WIDTH, 720 * (t / 3), 1,
                                        PUBLISH_OTHER, 1'b1),
                   window_word1(0, PUBLISH_OTHER_LINES - 1));

    // Next frame of source 1, after a clean blanking line, into the same W
    next_id = src_frame_id[PUBLISH_SOURCE];
    src_run[PUBLISH_SOURCE] = 1;
    wait (src_frame_id[PUBLISH_SOURCE] > next_id);
    src_run[PUBLISH_SOURCE] = 0;
    next = frame_by_id(PUBLISH_SOURCE, next_id);
    while (!next.complete)
      #(100.0);
    while (!frame_written(next) && $realtime < next.t_complete + 5000.0)
      #(100.0);
    if (!frame_written(next))
      fail($sformatf("frame %0d: %0d of its %0d writes accepted 5 us after its marker", next.id, next.words_written,
                     frame_words(next)));
    else begin
      wait_published(next);
      expect_roles(PUBLISH_SOURCE, "after the frame that follows the vin1 reset", count[PUBLISH_SOURCE] + 1,
                   writing[PUBLISH_SOURCE], -1);
    end

    // The frame start in the stall shows source 1's older frame and what
    // buffer 0 of source 0 held before the run
    wait_output_line(0, 1290, 1299);
    if (out_frame_count != frames + 1)
      fail($sformatf("line 0 checked at %s follows the frame start at %s, not the one in the second stall",
                     time_text($realtime), time_text(out_frame_time)));
    check_whole_line(PUBLISH_SOURCE, PUBLISH_WINDOW_X, PUBLISH_WIDTH, PUBLISH_LINES - 1, older.id,
                     "frame start in the second stall");
    check_whole_line(PUBLISH_OTHER, PUBLISH_OTHER_X, PUBLISH_OTHER_WIDTH, PUBLISH_OTHER_LINES - 1, -2,
                     "frame start in the second stall");
    if (u_scoreboard.lost) begin
      fail("publish: the tile outputs are no longer followed, so the next frame start goes unchecked");
      return;
    end

    // The next frame start shows both new frames
    wait_frames(1);
    wait_output_line(0, 1290, 1299);
    check_whole_line(PUBLISH_SOURCE, PUBLISH_WINDOW_X, PUBLISH_WIDTH, PUBLISH_LINES - 1, next.id,
                     "frame start after the second stall");
    check_whole_line(PUBLISH_OTHER, PUBLISH_OTHER_X, PUBLISH_OTHER_WIDTH, PUBLISH_OTHER_LINES - 1, other.id,
                     "frame start after the second stall");
  endtask

  task automatic run_publish();
    realtime     period;
    realtime     frame_start;
    realtime     source_start;
    realtime     stall_start;
    realtime     stall_end = 0.0;
    longint      frames;
    longint      reads_at_end;
    bit [31:0]   first_status;
    bit [31:0]   last_status;
    vwc_tb_frame older;
    vwc_tb_frame newer;

    // Source 1 alone, one window on line 0 of each tile showing its last row
    scene_clear();
    for (int s = 0; s < SOURCES; s++)
      scene_source(s, PUBLISH_WIDTH, PUBLISH_H_TOTAL, PUBLISH_LINES, 1, 8);
    scene_source(PUBLISH_OTHER, PUBLISH_OTHER_WIDTH, PUBLISH_H_TOTAL, PUBLISH_OTHER_LINES, 1, 8);
    for (int b = 0; b < BUFFERS; b++) begin
      scene_base[PUBLISH_SOURCE][b] = 32'h1000 + 32'h100 * b;
      scene_base[PUBLISH_OTHER][b]  = 32'h2000 + 32'h100 * b;
    end
    scene_bg = 32'h0050_5AF0;
    for (int t = 0; t < TILES; t++)
      scene_window(5 + t, 1280 * (t % 3) + PUBLISH_WINDOW_X, PUBLISH_WIDTH, 720 * (t / 3), 1, PUBLISH_SOURCE,
                   0, PUBLISH_LINES - 1);
    foreach (src_active[s])
      for (int b = 0; b < BUFFERS; b++)
        for (int y = 0; y < src_lines[s]; y++)
          for (int i = 0; i < src_active[s] / 8; i++) begin
            bit [127:0] word;
            for (int lane = 0; lane < 8; lane++)
              word[16*lane +: 16] = earlier_pixel(b, 8 * i + lane, y);
            mem_store[scene_base[s][b] + 8 * y + i] = word;
          end
    mem_ready_pct   = 100;
    mem_latency_min = 12;
    mem_latency_max = 12;
    src_lead_in[PUBLISH_SOURCE] = 2;
    src_lead_in[PUBLISH_OTHER]  = 2;
    period = scene_h_total * scene_v_total * VOUT_PERIOD_NS;
    restart_all(0);

    // First frame, published before the second starts
    wait (out_frame_count > 0);
    src_run[PUBLISH_SOURCE] = 1;
    wait (src_frame_id[PUBLISH_SOURCE] > 0);
    src_run[PUBLISH_SOURCE] = 0;
    older = frame_by_id(PUBLISH_SOURCE, 0);
    wait_published(older);
    read_src_status(PUBLISH_SOURCE, "after the first frame", first_status);
    if (first_status[31:16] != 1 || !first_status[6] || first_status[3:2] != older.buffer)
      fail($sformatf("SRC_STATUS[%0d] reads %h after frame %0d was written to buffer %0d", PUBLISH_SOURCE, first_status,
                     older.id, older.buffer));

    // Second frame, its blanking marker ahead of the next frame start. The
    // stall from its 20th write holds up the line-0 reads, and its last
    // writes then wait behind them.
    frame_start  = out_frame_time + period;
    source_start = frame_start - PUBLISH_LEAD_NS
                   - (src_lead_in[PUBLISH_SOURCE] + PUBLISH_LINES) * PUBLISH_H_TOTAL * VIN_PERIOD_NS - VIN_PERIOD_NS;
    watch_base        = scene_base[PUBLISH_SOURCE][first_status[5:4]];
    watch_words       = PUBLISH_LINES * PUBLISH_WIDTH / 8;
    watch_stall_after = PUBLISH_STALL_AFTER;
    watch_hits        = '0;
    watch_count       = 0;
    frames            = out_frame_count;
    if ($realtime > source_start) begin
      fail($sformatf("the first frame was counted at %s, too late to start the second at %s", time_text($realtime),
                     time_text(source_start)));
      return;
    end
    #(source_start - $realtime);
    src_run[PUBLISH_SOURCE] = 1;
    wait (src_frame_id[PUBLISH_SOURCE] > 1);
    src_run[PUBLISH_SOURCE] = 0;
    newer = frame_by_id(PUBLISH_SOURCE, 1);
    while (!mem_stall && $realtime < frame_start)
      #(100.0);
    if (!mem_stall) begin
      fail($sformatf("no stall before the frame start at %s: %0d writes of frame %0d accepted at 0x%07h and above",
                     time_text(frame_start), watch_count, newer.id, watch_base));
      return;
    end
    stall_start = watch_stall_time;

    fork
      begin
        #(stall_start + 1000.0 - $realtime);
        expect_unpublished(newer, first_status, stall_start);
        #(stall_start + 15000.0 - $realtime);
        expect_unpublished(newer, first_status, stall_start);
      end
      begin
        wait (out_frame_count > frames);
        frame_start = out_frame_time;
        wait (out_line0_time > frame_start);
        #(out_line0_time + PUBLISH_TAIL_NS - $realtime);
        reads_at_end = u_memory.reads_accepted;
        mem_stall    = 0;
        stall_end    = $realtime;
      end
    join

    $display("publish: frame %0d marker %0.2f us before the frame start at %s; mem_req_ready low from %0.2f us before it to %0.2f us after the line-0 start (%0.2f us)",
             newer.id, (frame_start - newer.t_complete) / 1000.0, time_text(frame_start),
             (frame_start - stall_start) / 1000.0, (stall_end - out_line0_time) / 1000.0,
             (stall_end - stall_start) / 1000.0);
    if (!newer.complete || newer.t_complete < stall_start || newer.t_complete >= frame_start)
      fail($sformatf("frame %0d's marker at %s does not lie between the stall start at %s and the frame start at %s",
                     newer.id, time_text(newer.t_complete), time_text(stall_start), time_text(frame_start)));
    if (watch_count != PUBLISH_STALL_AFTER)
      fail($sformatf("%0d writes of frame %0d accepted by the end of the stall, expected %0d", watch_count, newer.id,
                     PUBLISH_STALL_AFTER));

    // Last writes after the reads that the stall held up
    while (!frame_written(newer) && $realtime < stall_end + 20000.0)
      #(100.0);
    if (!frame_written(newer)) begin
      fail($sformatf("frame %0d: %0d of its %0d writes accepted 20 us after the stall", newer.id,
                     newer.words_written, frame_words(newer)));
      return;
    end
    $display("publish: frame %0d's last write accepted %0.1f ns after the stall, behind %0d reads",
             newer.id, newer.t_written - stall_end, watch_done_reads - reads_at_end);
    if (watch_done_reads == reads_at_end)
      fail($sformatf("frame %0d's last writes were accepted ahead of every line-0 read", newer.id));

    // Counted and newest once its writes are all accepted
    #(newer.t_written + PUBLISH_LATENCY_NS - $realtime);
    read_src_status(PUBLISH_SOURCE, "after the last write", last_status);
    if (last_status[31:16] != first_status[31:16] + 1 || !last_status[6] || last_status[3:2] != newer.buffer)
      fail($sformatf("SRC_STATUS[%0d] reads %h %0.1f ns after frame %0d's last write, expected it counted and newest in buffer %0d",
                     PUBLISH_SOURCE, last_status, u_apb.last_start - newer.t_written, newer.id, newer.buffer));

    // The frame start during the stall keeps the older frame on show. The
    // next one, in the second stall, takes the new frame.
    wait_output_line(0, 1290, 1299);
    check_whole_line(PUBLISH_SOURCE, PUBLISH_WINDOW_X, PUBLISH_WIDTH, PUBLISH_LINES - 1, older.id,
                     "frame start before the last writes");
    if (u_scoreboard.lost) begin
      fail("publish: the tile outputs are no longer followed, so the next frame start goes unchecked");
      return;
    end
    publish_cut_stall(newer);
    check_frame_counts("after publication");
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // Run: register map and pass-through
  // ----------------------------------------------------------------

  task automatic check_static_registers(string what);
    for (int addr = 0; addr < 12'h118; addr += 4) begin
      longint expected = cfg_now.read_value(addr);
      if (addr >= REG_WIN_DATA && addr < REG_WIN_DATA + 16)
        expected = win_hold[(addr - REG_WIN_DATA) / 4];
      if (expected >= 0)
        reg_expect(addr, expected, what);
    end
  endtask

  task automatic expect_error(bit write, bit [11:0] addr, string what);
    bit [31:0] rdata;
    bit        error;
    bit        done;
    access(write, addr, 32'hFFFF_FFFF, rdata, error, done);
    if (!done || !error || (!write && rdata != 0))
      fail($sformatf("%s %s of 0x%03h: %s, prdata %h, expected PSLVERR and 0", what, write ? "write" : "read",
                     addr, !done ? "not completed" : error ? "PSLVERR" : "no PSLVERR", rdata));
  endtask

  // An access that the APB side answers without the core, as while it
  // sees the core in reset, takes at most one wait state, and those added
  // after presetn
  task automatic expect_quick_error(bit write, bit [11:0] addr, string what);
    int bound;
    expect_error(write, addr, what);
    bound = u_apb.DECODE_WAITS + u_apb.settle_waits(u_apb.last_start);
    if (u_apb.last_waits > bound)
      fail($sformatf("%s %s of 0x%03h took %0d wait states, at most %0d allowed", what,
                     write ? "write" : "read", addr, u_apb.last_waits, bound));
  endtask

  // Called as presetn rises. The setup phase follows the second pclk edge,
  // where the slave's reset is released, so the access phase starts on the
  // third, the first edge that may take a transfer.
  task automatic expect_error_after_presetn(bit write, bit [11:0] addr, string what);
    int access_edge;
    @(posedge pclk);
    expect_quick_error(write, addr, what);
    access_edge = u_apb.edge_after_release(u_apb.last_start);
    if (access_edge != 3)
      fail($sformatf("%s access phase of 0x%03h started on pclk edge %0d after presetn rose, not 3, at %s", what,
                     addr, access_edge, time_text(u_apb.last_start)));
  endtask

  task automatic run_regs();
    bit [11:0] undefined [22] = '{12'h020, 12'h024, 12'h03C, 12'h058, 12'h07C, 12'h08C, 12'h09C, 12'h0AC,
                                  12'h0B0, 12'h0BC, 12'h0CC, 12'h0DC, 12'h0EC, 12'h0F0, 12'h0FC, 12'h118,
                                  12'h11C, 12'h138, 12'h13C, 12'h200, 12'h7FC, 12'hFFC};
    bit [11:0] misaligned [4] = '{12'h001, 12'h012, 12'h10B, 12'h116};
    bit [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5};
    bit [31:0] value;
    longint    lines;

    scene_standard();

    // Reset values, with the output held in reset
    sources_gate(0);
    presetn    = 1'b0;
    core_rst_n = 1'b0;
    vin0_rst_n = 1'b0;
    vin1_rst_n = 1'b0;
    vin2_rst_n = 1'b0;
    vout_rst_n = 1'b0;
    mark_core_reset_begin();
    black_allow($realtime, 1.0e15);
    #(RESET_MIN_NS);
    presetn    = 1'b1;

    // APB side out of reset before the core. The core stays in reset until
    // these accesses end, so a write held for it would show in the reset
    // values read below.
    expect_error_after_presetn(0, 12'h0AC, "core in reset after presetn:");
    expect_quick_error(1, REG_BG_COLOR, "core in reset after presetn:");
    expect_quick_error(0, REG_ID, "core in reset after presetn:");

    core_rst_n = 1'b1;
    vin0_rst_n = 1'b1;
    vin1_rst_n = 1'b1;
    vin2_rst_n = 1'b1;
    mark_core_reset_end();
    check_list_busy(1);
    reg_expect(REG_STATUS, 0, "STATUS after reset");
    reg_expect(REG_SLOT_OVERFLOW, 0, "reset value");
    reg_expect(REG_RESOLVE_CYCLES, 0, "reset value");
    for (int s = 0; s < SOURCES; s++)
      reg_expect(REG_SRC_STATUS + 4 * s, 32'h10, "reset value");
    for (int t = 0; t < TILES; t++)
      reg_expect(REG_UNDERRUNS + 4 * t, 0, "reset value");
    check_static_registers("reset value");

    // Read and write, bits that read 0
    foreach (patterns[p]) begin
      for (int addr = 0; addr < REG_WIN_DATA; addr += 4)
        if (cfg_now.read_value(addr) >= 0 && addr != REG_ID)
          reg_write(addr, patterns[p]);
      for (int i = 0; i < 4; i++)
        reg_write(REG_WIN_DATA + 4 * i, patterns[p] ^ (i << 8));
      check_static_registers("read back");
    end

    // Read-only registers ignore writes
    reg_write(REG_ID, 0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_SRC_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_UNDERRUNS, 32'hFFFF_FFFF);
    reg_write(REG_SLOT_OVERFLOW, 32'hFFFF_FFFF);
    reg_write(REG_RESOLVE_CYCLES, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    reg_expect(REG_SRC_STATUS, 32'h10, "SRC_STATUS after a write");
    reg_expect(REG_UNDERRUNS, 0, "UNDERRUNS after a write");
    reg_expect(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW after a write");
    reg_expect(REG_RESOLVE_CYCLES, 0, "RESOLVE_CYCLES after a write");

    // A window through the holding register and back
    reg_write(REG_WIN_DATA + 0,  32'hFFFF_FFFF);
    reg_write(REG_WIN_DATA + 4,  32'h7FFF_FFFF);
    reg_write(REG_WIN_DATA + 8,  32'hFFFF_FFFF);
    reg_write(REG_WIN_DATA + 12, 32'hFFFF_FFFF);
    reg_write(REG_WIN_COMMIT, 32'hFFFF_FF05);
    for (int i = 0; i < 4; i++)
      reg_write(REG_WIN_DATA + 4 * i, 0);
    reg_write(REG_WIN_FETCH, 5);
    check_static_registers("window fetched back");
    reg_write(REG_WIN_DATA + 4, 0);
    reg_write(REG_WIN_COMMIT, 5);

    // Undefined addresses
    foreach (undefined[i]) begin
      expect_error(0, undefined[i], "undefined address");
      expect_error(1, undefined[i], "undefined address");
    end
    foreach (misaligned[i]) begin
      expect_error(0, misaligned[i], "misaligned address");
      expect_error(1, misaligned[i], "misaligned address");
    end
    check_static_registers("after writes to undefined addresses");

    // Transfers while the core is in reset
    core_rst_n = 1'b0;
    mark_core_reset_begin();
    #(100.0);
    expect_quick_error(0, REG_ID, "core in reset:");
    expect_quick_error(1, REG_BG_COLOR, "core in reset:");
    expect_quick_error(1, REG_WIN_COMMIT, "core in reset:");
    #(RESET_MIN_NS - 100.0);
    core_rst_n = 1'b1;
    mark_core_reset_end();
    check_list_busy(1);
    reg_write_retry(REG_OUT_H_TOTAL, 1650);
    check_static_registers("after core reset");

    // Running picture
    program_timing();
    program_sources();
    for (int s = 0; s < SOURCES; s++)
      src_run[s] = 1;
    sources_gate(1);
    program_picture();
    #(200.0);
    vout_rst_n = 1'b1;
    black_end[black_end.size() - 1] = $realtime;
    wait_source_frames(1);
    lines = out_lines_checked;

    // STATUS.VBLANK from frame start to line 0 start
    wait_frames(1);
    #(3000.0);
    reg_read(REG_STATUS, value);
    if (value != 1)
      fail($sformatf("STATUS reads %h in vertical blanking, expected 1", value));
    wait (out_line_count > 0 && out_line == 0);
    #(3000.0);
    reg_read(REG_STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS reads %h in output line 0, expected 0", value));

    // Buffer roles
    for (int s = 0; s < SOURCES; s++) begin
      read_src_status(s, "while frames are shown", value);
      if (value[1:0] == value[5:4] || value[1:0] > 2 || value[3:2] > 2 || value[5:4] > 2 || !value[6]
          || value[15:7] != 0 || value[31:16] == 0)
        fail($sformatf("SRC_STATUS[%0d] reads %h while frames are shown", s, value));
    end

    // Slot overflow: WINDOW_SLOTS windows cross the lines of tile 2, one
    // more those of tile 5
    for (int j = 0; j < WINDOW_SLOTS - 3; j++)
      scene_window(60 + j, 2600 + 32 * j, 20, 0, 8, j % 3, 4 * j, 0);
    for (int j = 0; j < WINDOW_SLOTS - 2; j++)
      scene_window(60 + WINDOW_SLOTS + j, 2590 + 32 * j, 20, 720, 8, j % 3, 4 * j, 0);
    program_picture();
    check_slot_overflow("windows against slots");

    // Sticky bits are cleared by writing 1, in the vertical blanking in
    // which they were read
    reg_read(REG_SLOT_OVERFLOW, value);
    reg_write(REG_SLOT_OVERFLOW, ~value & 32'h3F);
    reg_expect(REG_SLOT_OVERFLOW, value, "SLOT_OVERFLOW after writing 0 to its set bits");
    reg_write(REG_SLOT_OVERFLOW, value);
    reg_expect(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW after writing 1");

    // Tile 2 keeps its last line's windows in all its slots until the next
    // pass. A fetch of one of them is no list pass and must not reach them.
    reg_write(REG_WIN_FETCH, 60);
    reg_expect(REG_SLOT_OVERFLOW, 0, "SLOT_OVERFLOW after a window fetch");
    reg_write(REG_RESOLVE_CYCLES, 0);
    reg_expect(REG_RESOLVE_CYCLES, 0, "RESOLVE_CYCLES after a write");
    wait_frames(1);
    reg_expect(REG_SLOT_OVERFLOW, value, "SLOT_OVERFLOW set again");
    expect_progress(lines, 3, "regs");
    check_underruns(0);
  endtask

  // ----------------------------------------------------------------
  // Run selection, watchdog and verdict
  // ----------------------------------------------------------------

  // Simulated time allowed for each run
  function automatic realtime run_limit(string name);
    case (name)
      "workload":     return 1200000.0;
      "windows":      return 4000000.0;
      "rst_sweep":    return 2500000.0;
      "frame_race":   return 1500000.0;
      default:        return 1000000.0;
    endcase
  endfunction

  string   test_name = "";
  realtime test_limit = 1000000.0;
  bit      test_known = 1;

  task automatic finish_run();
    run_done = 1;
    if (!test_known)
      fail($sformatf("unknown run '+test=%s'", test_name));
    if (test_known && out_lines_checked == 0)
      fail("no output line was checked");
    if (test_known && pt_checked == 0)
      fail("the pass-through was never checked");
    $display("run %s: %0.1f us simulated, %0d output lines and %0d pixels checked, %0d core cycles, %0d memory beats, %0d APB transfers",
             test_name, $realtime / 1000.0, out_lines_checked, out_pixels_checked, core_cycles, mem_handshakes,
             u_apb.transfers);
    $display("run %s: most APB wait states %0d for a decode error, %0d for a register, %0d for a list access",
             test_name, u_apb.most_decode_waits, u_apb.most_register_waits, u_apb.most_list_waits);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    void'($value$plusargs("test=%s", test_name));
    free_inputs = test_name == "workload" || test_name == "rst_vin" || test_name == "rst_sweep"
                  || test_name == "stall" || test_name == "video_errors" || test_name == "frame_race";
    choose_input_clocks(test_name);
    cfg_start();
    test_limit = run_limit(test_name);
    case (test_name)
      "workload":     run_workload();
      "windows":      run_windows();
      "rst_core":     run_rst_core();
      "rst_vout":     run_rst_vout();
      "rst_vin":      run_rst_vin();
      "rst_apb":      run_rst_apb();
      "rst_all":      run_rst_all();
      "rst_sweep":    run_rst_sweep();
      "stall": begin
        run_publish();
        run_stall();
      end
      "video_errors": run_video_errors();
      "frame_race":   run_frame_race();
      "regs":         run_regs();
      default:        test_known = 0;
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0);
    #(test_limit);
    fail($sformatf("watchdog: +test=%s not finished after %0.0f us", test_name, test_limit / 1000.0));
    finish_run();
  end

endmodule
