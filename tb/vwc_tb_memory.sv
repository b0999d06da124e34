// ------------------------------------------------------------------
// vwc_tb_memory.sv   Memory controller model with in-order completion
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vwc_tb_memory
  import vwc_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [27:0]  mem_req_addr,
  input  logic [127:0] mem_req_wdata,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [127:0] mem_rsp_data
);

  // Accepted requests in order
  bit          queue_write [$];
  bit [27:0]   queue_addr  [$];
  bit [127:0]  queue_data  [$];
  longint      queue_due   [$];

  longint      cycle        = 0;
  longint      last_due     = 0;
  bit          held         = 0;
  bit          held_write   = 0;
  bit [27:0]   held_addr    = '0;
  bit [127:0]  held_data    = '0;
  bit          reset_seen   = 0;
  longint      reads_accepted = 0;
  longint      writes_accepted = 0;

  initial begin
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_data  = '0;
  end

  // ----------------------------------------------------------------
  // Write contents against the source frames
  // ----------------------------------------------------------------

  function automatic void check_write(bit [27:0] addr, bit [127:0] data);
    vwc_tb_cfg c = cfg_now;
    int        found = 0;
    for (int s = 0; s < SOURCES; s++)
      for (int b = 0; b < BUFFERS; b++) begin
        longint offset = longint'(addr) - longint'(c.src_base[s][b]);
        int     stride = c.src_stride[s];
        if (found == 0 && stride > 0 && offset >= 0 && offset < longint'(stride) * c.src_height[s]) begin
          int          y     = int'(offset / stride);
          int          x     = int'(offset % stride) * 8;
          int          id    = -1;
          vwc_tb_frame frame = null;
          found = 1;
          if (x >= c.src_width[s]) begin
            fail($sformatf("write to 0x%07h lands past the width of source %0d line %0d (x %0d) at %s",
                           addr, s, y, x, time_text($realtime)));
            return;
          end
          for (int lane = 0; lane < 8; lane++) begin
            bit [15:0] pixel = data[16*lane +: 16];
            if (pixel != BLACK && frame == null) begin
              int fmod = live_frame_mod(s, x + lane, y, pixel);
              for (int id = src_frame_id[s] - 1; id >= first_frame(s) && id >= src_frame_id[s] - 150; id--)
                if (id % 200 == fmod) begin
                  frame = frame_by_id(s, id);
                  break;
                end
              if (frame == null) begin
                fail($sformatf("write to 0x%07h (source %0d buffer %0d line %0d x %0d) holds %h, from no frame sent, at %s",
                               addr, s, b, y, x + lane, pixel, time_text($realtime)));
                return;
              end
            end
          end
          // A word of padding alone belongs to the frame that writes this buffer
          if (frame == null) begin
            for (int id = src_frame_id[s] - 1; id >= first_frame(s) && frame == null; id--)
              if (frame_by_id(s, id).buffer == b)
                frame = frame_by_id(s, id);
            if (frame != null)
              frame.note_write(addr, c.src_width[s], c.src_height[s]);
            return;
          end
          for (int lane = 0; lane < 8; lane++) begin
            bit        known;
            bit [15:0] expect_pixel = frame_pixel(frame, x + lane, y, known);
            if (known && data[16*lane +: 16] != expect_pixel) begin
              fail($sformatf("write to 0x%07h (source %0d buffer %0d line %0d x %0d): %h, expected %h of frame %0d, at %s",
                             addr, s, b, y, x + lane, data[16*lane +: 16], expect_pixel, frame.id,
                             time_text($realtime)));
              return;
            end
          end
          if (frame.buffer < 0) begin
            vwc_tb_frame previous = frame_by_id(s, frame.id - 1);
            frame.buffer = b;
            if (previous != null && previous.buffer == b && frame_status(previous) == STATUS_SURE)
              fail($sformatf("source %0d frame %0d is written to buffer %0d, which holds the newest complete frame %0d, at %s",
                             s, frame.id, b, previous.id, time_text($realtime)));
          end else if (frame.buffer != b) begin
            fail($sformatf("source %0d frame %0d is written to buffers %0d and %0d, at %s",
                           s, frame.id, frame.buffer, b, time_text($realtime)));
          end
          frame.note_write(addr, c.src_width[s], c.src_height[s]);
        end
      end
    if (found == 0)
      fail($sformatf("write to 0x%07h lies in no frame buffer, at %s", addr, time_text($realtime)));
  endfunction

  // ----------------------------------------------------------------
  // Port
  // ----------------------------------------------------------------

  // The model decides at a rising edge of core_clk, and its outputs reach
  // the pins at the falling edge
  logic         ready_next     = 1'b0;
  logic         rsp_valid_next = 1'b0;
  logic [127:0] rsp_data_next  = '0;

  always @(negedge core_clk) begin
    mem_req_ready = ready_next;
    mem_rsp_valid = rsp_valid_next;
    mem_rsp_data  = rsp_data_next;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      // The controller drops every request it accepted and did not complete
      queue_write.delete();
      queue_addr.delete();
      queue_data.delete();
      queue_due.delete();
      mem_reads_pending = 0;
      ready_next = 1'b0;
      rsp_valid_next = 1'b0;
      held       = 0;
      reset_seen = 1;
      if (core_rst_n === 1'b0 && !run_done && reset_seen && $realtime > core_reset_begin + 3 * 7.5
          && (mem_req_valid !== 1'b0 || mem_rsp_ready !== 1'b0))
        fail($sformatf("mem_req_valid %b, mem_rsp_ready %b while core_rst_n is asserted at %s",
                       mem_req_valid, mem_rsp_ready, time_text($realtime)));
    end else begin
      bit accepted;
      cycle++;
      core_cycles++;

      // Response taken
      if (mem_rsp_valid && mem_rsp_ready === 1'b1) begin
        void'(queue_write.pop_front());
        void'(queue_addr.pop_front());
        void'(queue_data.pop_front());
        void'(queue_due.pop_front());
        mem_reads_pending--;
      end

      if (reset_seen && !run_done && ($isunknown(mem_req_valid) || $isunknown(mem_rsp_ready)))
        fail($sformatf("mem_req_valid %b, mem_rsp_ready %b unknown at %s",
                       mem_req_valid, mem_rsp_ready, time_text($realtime)));

      // Request held while not ready
      if (reset_seen && held && (mem_req_valid !== 1'b1 || mem_req_write !== held_write || mem_req_addr !== held_addr
                   || (held_write && mem_req_wdata !== held_data)))
        fail($sformatf("request changed while mem_req_ready was low at %s (was %s 0x%07h)",
                       time_text($realtime), held_write ? "write" : "read", held_addr));

      // Request taken
      accepted = mem_req_valid === 1'b1 && mem_req_ready;
      held = mem_req_valid === 1'b1 && !mem_req_ready;
      if (held) begin
        held_write = mem_req_write;
        held_addr  = mem_req_addr;
        held_data  = mem_req_wdata;
      end
      if (accepted) begin
        longint due;
        due = cycle + random_range(mem_latency_min, mem_latency_max);
        if (due < last_due)
          due = last_due;
        last_due = due;
        mem_handshakes++;
        if ($isunknown(mem_req_write) || $isunknown(mem_req_addr) || (mem_req_write && $isunknown(mem_req_wdata)))
          fail($sformatf("request with unknown bits at %s", time_text($realtime)));
        if (mem_req_write) begin
          writes_accepted++;
          if (check_writes)
            check_write(mem_req_addr, mem_req_wdata);

          // The stall holds off the request after the one that completes the count
          if (watch_words > 0 && mem_req_addr >= watch_base && mem_req_addr - watch_base < watch_words
              && !watch_hits[mem_req_addr - watch_base]) begin
            watch_hits[mem_req_addr - watch_base] = 1'b1;
            watch_count++;
            if (watch_count == watch_stall_after) begin
              mem_stall        = 1;
              watch_stall_time = $realtime;
            end
            if (watch_count == watch_words)
              watch_done_reads = reads_accepted;
          end
        end else begin
          reads_accepted++;
          mem_reads_pending++;
        end
        queue_write.push_back(mem_req_write);
        queue_addr.push_back(mem_req_addr);
        queue_data.push_back(mem_req_wdata);
        queue_due.push_back(due);
      end
      if (measure_on) begin
        frame_cycles++;
        if (accepted && mem_req_write)
          frame_writes++;
        if (accepted && !mem_req_write)
          frame_reads++;
      end
      if (measure_on && out_active_line) begin
        measure_cycles++;
        if (accepted)
          measure_beats++;
      end

      // Writes complete in order
      while (queue_write.size() > 0 && queue_write[0] && queue_due[0] <= cycle) begin
        mem_store[queue_addr[0]] = queue_data[0];
        void'(queue_write.pop_front());
        void'(queue_addr.pop_front());
        void'(queue_data.pop_front());
        void'(queue_due.pop_front());
      end

      // Read data in order, held until taken
      if (queue_write.size() > 0 && !queue_write[0] && queue_due[0] <= cycle) begin
        rsp_valid_next = 1'b1;
        rsp_data_next  = mem_read(queue_addr[0]);
      end else begin
        rsp_valid_next = 1'b0;
      end

      // Until its first reset the controller shares the block's unknown
      // power-up state, so it takes no request and judges none.
      ready_next = reset_seen && !mem_stall && random_range(1, 100) <= mem_ready_pct;
    end
  end

endmodule
