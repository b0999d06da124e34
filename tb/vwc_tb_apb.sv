// ------------------------------------------------------------------
// vwc_tb_apb.sv   APB3 master for the register port
// ------------------------------------------------------------------

`timescale 1ns/1ps

module vwc_tb_apb
  import vwc_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Wait states allowed for each kind of access. A list access may wait
  // for a list pass or the list clear, 4.5 us on top of the handshake.
  localparam int DECODE_WAITS   = 1;
  localparam int REGISTER_WAITS = 16;
  localparam int LIST_WAITS     = 16 + int'(4500.0 / PCLK_PERIOD_NS);

  bit      busy      = 0;
  longint  transfers = 0;
  realtime last_done = 0.0;

  // Setup edge, completion edge and wait states of the last transfer
  realtime last_start = 0.0;
  realtime last_end   = 0.0;
  int      last_waits = 0;

  // Most wait states seen, by kind of access
  int      most_decode_waits   = 0;
  int      most_register_waits = 0;
  int      most_list_waits     = 0;

  // The slave's reset is released on the second pclk edge after presetn
  // rises, and it answers no transfer before the third edge after that.
  // An access phase that starts before the fifth edge may therefore wait
  // up to it on top of its bound, at most two more wait states.
  localparam int SETTLE_EDGE      = 5;
  localparam int SETTLE_WAITS_MAX = 2;

  realtime released = -1.0e9;

  always @(posedge presetn)
    released = $realtime;

  // A WIN_COMMIT or WIN_FETCH that the slave had passed on when presetn
  // fell can still run in the core, and a later transfer waits for it.
  // That list access ends within its own bound, so a transfer whose access
  // phase starts before then may wait up to that point on top of its bound.
  realtime list_cut_start = -1.0e9;

  function automatic int list_cut_waits(realtime access_start);
    realtime list_end = list_cut_start + LIST_WAITS * PCLK_PERIOD_NS;
    if (access_start >= list_end)
      return 0;
    return int'($ceil((list_end - access_start) / PCLK_PERIOD_NS - 1.0e-6));
  endfunction

  // Number of the pclk edge at t, counted from 1 after presetn rose
  function automatic int edge_after_release(realtime t);
    return int'($ceil((t - released) / PCLK_PERIOD_NS - 1.0e-6));
  endfunction

  function automatic int settle_waits(realtime access_start);
    int waits = SETTLE_EDGE - edge_after_release(access_start);
    if (waits < 0)
      return 0;
    if (waits > SETTLE_WAITS_MAX)
      return SETTLE_WAITS_MAX;
    return waits;
  endfunction

  function automatic int wait_bound(bit [11:0] addr);
    if (!defined_address(addr))
      return DECODE_WAITS;
    if (addr == REG_WIN_COMMIT || addr == REG_WIN_FETCH)
      return LIST_WAITS;
    return REGISTER_WAITS;
  endfunction

  function automatic void note_waits(bit [11:0] addr, int waits);
    case (wait_bound(addr))
      DECODE_WAITS:   if (waits > most_decode_waits)   most_decode_waits   = waits;
      REGISTER_WAITS: if (waits > most_register_waits) most_register_waits = waits;
      default:        if (waits > most_list_waits)     most_list_waits     = waits;
    endcase
  endfunction

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // ----------------------------------------------------------------
  // Output held at 0 in reset
  // ----------------------------------------------------------------

  // From the second edge of a reset, so the check does not race its assertion
  bit reset_held = 0;

  always @(posedge pclk) begin
    if (!presetn && reset_held && !run_done && pready !== 1'b0)
      fail($sformatf("apb_pready is %b while presetn is asserted at %s", pready, time_text($realtime)));
    reset_held = !presetn;
  end

  // ----------------------------------------------------------------
  // One transfer
  // ----------------------------------------------------------------

  // The setup phase starts on the next rising edge of pclk. done is 0 when
  // presetn ended the transfer. The master samples the response at the
  // edge and changes its outputs APB_DRIVE_NS after it; the task returns
  // at that point, so a transfer that follows at once is back to back.
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output bit done);
    int waits = 0;
    int bound = 0;
    wait (!busy);
    busy  = 1;
    rdata = '0;
    error = 0;
    done  = 0;

    // Back to back with the transfer that ended at this edge, else from the
    // next edge
    if (last_done != $realtime || !presetn) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    last_start = $realtime;
    bound      = wait_bound(addr) + settle_waits(last_start) + list_cut_waits(last_start);
    if (presetn) begin
      #(APB_DRIVE_NS);
      penable = 1'b1;
      forever begin
        @(posedge pclk);

        // The slave samples the access phase on the first edge after it
        // starts, so only a later reset can meet a request in flight
        if (!presetn) begin
          if (write && waits > 0 && (addr == REG_WIN_COMMIT || addr == REG_WIN_FETCH))
            list_cut_start = last_start;
          break;
        end
        if (pready === 1'b1) begin
          rdata = prdata;
          error = pslverr;
          done  = 1;
          note_waits(addr, waits);
          if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
            fail($sformatf("APB %s of 0x%03h completes with unknown bits (prdata %h, pslverr %b)",
                           write ? "write" : "read", addr, prdata, pslverr));
          break;
        end
        if (pready !== 1'b0)
          fail($sformatf("apb_pready is %b during an access to 0x%03h", pready, addr));
        waits++;
        if (waits > bound) begin
          fail($sformatf("APB %s of 0x%03h not completed after %0d wait states, %0d allowed, at %s",
                         write ? "write" : "read", addr, waits, bound, time_text($realtime)));
          break;
        end
      end
    end
    last_end   = $realtime;
    last_waits = waits;
    #(APB_DRIVE_NS);
    psel      = 1'b0;
    penable   = 1'b0;
    transfers++;
    last_done = $realtime;
    busy      = 0;
  endtask

endmodule
