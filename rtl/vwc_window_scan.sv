// ------------------------------------------------------------------
// vwc_window_scan.sv   Window list passes and list access
// ------------------------------------------------------------------

module vwc_window_scan
  import vwc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t         cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         frame_start,
  input  logic         line0_start,
  output logic         frame_ack,
  input  logic         vout_in_reset,
  input  logic         reads_idle,
  output logic         path_clear,
  output logic         vblank,
  output logic         list_busy,
  input  logic         list_req,
  input  logic         list_write,
  input  logic [6:0]   list_index,
  input  logic [127:0] list_wdata,
  output logic         list_ack,
  output logic [127:0] list_rdata,
  input  logic [5:0]   resolver_ready,
  input  logic [5:0]   region_room,
  output logic         pass_start,
  output logic [10:0]  pass_line,
  output logic         window_valid,
  output logic [127:0] window_data,
  output logic         pass_done
);

  // ----------------------------------------------------------------
  // Output path abort
  // ----------------------------------------------------------------

  // After a vout reset the path stays cleared until every read that
  // was in flight has come back and been dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_clear <= 1'b0;
    end else begin
      path_clear <= vout_in_reset | (path_clear & ~reads_idle);
    end
  end

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    CLEAR_LIST,
    IDLE,
    PASS,
    COMMIT,
    FETCH
  } state_t;

  state_t      state;
  logic [8:0]  step;
  logic        frame_active;
  logic [10:0] line;
  logic        pass_ready;

  // Window list RAM controls, all from registers
  logic        ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // Read tracking: the data register holds a read three cycles after
  // its controls were registered.
  logic [2:0]  read_pipe;
  logic [2:0]  word_pipe;
  logic [2:0]  last_pipe;
  logic [63:0] read_data;
  logic [63:0] word0_data;

  assign list_busy  = state == CLEAR_LIST;
  assign pass_ready = frame_active
                    & (line < cfg.out_v_active)
                    & (&resolver_ready)
                    & (&region_room)
                    & ~path_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= CLEAR_LIST;
      step         <= '0;
      frame_active <= 1'b0;
      line         <= '0;
      frame_ack    <= 1'b0;
      pass_start   <= 1'b0;
      pass_line    <= '0;
      list_ack     <= 1'b0;
      ram_en       <= 1'b0;
      ram_write    <= 1'b0;
      ram_addr     <= '0;
      ram_wdata    <= '0;
    end else begin
      frame_ack  <= 1'b0;
      pass_start <= 1'b0;
      list_ack   <= 1'b0;
      ram_en     <= 1'b0;
      ram_write  <= 1'b0;

      // Frame and line sequencing
      if (path_clear) begin
        frame_active <= 1'b0;
      end else if (line0_start && !frame_active && state != CLEAR_LIST) begin
        frame_active <= 1'b1;
        frame_ack    <= 1'b1;
        line         <= '0;
      end else if (pass_done) begin
        line <= line + 1'b1;
        if (line + 1'b1 >= cfg.out_v_active) begin
          frame_active <= 1'b0;
        end
      end

      case (state)

        // Hardware clear after reset, one word per cycle
        CLEAR_LIST: begin
          ram_en    <= 1'b1;
          ram_write <= 1'b1;
          ram_addr  <= step[7:0];
          ram_wdata <= '0;
          step      <= step + 1'b1;
          if (step[7:0] == 8'hFF) begin
            state <= IDLE;
          end
        end

        // List access has priority between passes. A pass cut short by
        // a vout reset can leave up to three reads in flight, and a fetch
        // would take their data as its own, so it waits until they are out.
        IDLE: begin
          step <= '0;
          if (list_req && !list_ack && read_pipe == '0) begin
            if (list_write) begin
              state     <= COMMIT;
              ram_en    <= 1'b1;
              ram_write <= 1'b1;
              ram_addr  <= {list_index, 1'b0};
              ram_wdata <= list_wdata[63:0];
            end else begin
              state    <= FETCH;
              ram_en   <= 1'b1;
              ram_addr <= {list_index, 1'b0};
            end
          end else if (pass_ready && !pass_start) begin
            state      <= PASS;
            pass_start <= 1'b1;
            pass_line  <= line;
          end
        end

        // Second word of a commit in the next cycle
        COMMIT: begin
          state     <= IDLE;
          list_ack  <= 1'b1;
          ram_en    <= 1'b1;
          ram_write <= 1'b1;
          ram_addr  <= {list_index, 1'b1};
          ram_wdata <= list_wdata[127:64];
        end

        // Two reads, then wait for the second word
        FETCH: begin
          step <= step + 1'b1;
          if (step == 9'd1) begin
            ram_en   <= 1'b1;
            ram_addr <= {list_index, 1'b1};
          end
          if (read_pipe[2] && word_pipe[2]) begin
            state    <= IDLE;
            list_ack <= 1'b1;
          end
        end

        // Window 127 down to 0, word 0 then word 1, one read per two cycles
        PASS: begin
          if (path_clear) begin
            state <= IDLE;
          end else begin
            if (!ram_en && !step[8]) begin
              ram_en   <= 1'b1;
              ram_addr <= {~step[7:1], step[0]};
              step     <= step + 1'b1;
            end
            if (pass_done) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ----------------------------------------------------------------
  // Window list RAM
  // ----------------------------------------------------------------

  vwc_sram_sp_256x64 #(
    .TWO_CYCLE_READ (1'b1)
  ) u_win_list (
    .clk   (clk),
    .rst_n (rst_n),
    .en    (ram_en),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // ----------------------------------------------------------------
  // Read data and broadcast
  // ----------------------------------------------------------------

  logic last_read;

  assign last_read = (state == PASS) & (ram_addr == 8'h01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe    <= '0;
      word_pipe    <= '0;
      last_pipe    <= '0;
      read_data    <= '0;
      word0_data   <= '0;
      window_valid <= 1'b0;
      window_data  <= '0;
      pass_done    <= 1'b0;
    end else begin
      read_pipe    <= {read_pipe[1:0], ram_en & ~ram_write};
      word_pipe    <= {word_pipe[1:0], ram_addr[0]};
      last_pipe    <= {last_pipe[1:0], last_read};
      read_data    <= ram_rdata;
      window_valid <= 1'b0;
      pass_done    <= 1'b0;

      if (read_pipe[2] && !word_pipe[2]) begin
        word0_data <= read_data;
      end
      if (read_pipe[2] && word_pipe[2]) begin
        window_data  <= {read_data, word0_data};
        window_valid <= (state == PASS) & ~path_clear;
        pass_done    <= (state == PASS) & ~path_clear & last_pipe[2];
      end
    end
  end

  assign list_rdata = window_data;

  // ----------------------------------------------------------------
  // Update window status
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vblank <= 1'b0;
    end else if (line0_start) begin
      vblank <= 1'b0;
    end else if (frame_start) begin
      vblank <= 1'b1;
    end
  end

endmodule
