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

  localparam int WAIT_LIMIT = 4000;

  bit      busy      = 0;
  longint  transfers = 0;
  realtime last_done = 0.0;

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
    if (presetn) begin
      #(APB_DRIVE_NS);
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn)
          break;
        if (pready === 1'b1) begin
          rdata = prdata;
          error = pslverr;
          done  = 1;
          if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
            fail($sformatf("APB %s of 0x%03h completes with unknown bits (prdata %h, pslverr %b)",
                           write ? "write" : "read", addr, prdata, pslverr));
          break;
        end
        if (pready !== 1'b0)
          fail($sformatf("apb_pready is %b during an access to 0x%03h", pready, addr));
        waits++;
        if (waits > WAIT_LIMIT) begin
          fail($sformatf("APB %s of 0x%03h not completed after %0d wait states at %s",
                         write ? "write" : "read", addr, waits, time_text($realtime)));
          break;
        end
      end
    end
    #(APB_DRIVE_NS);
    psel      = 1'b0;
    penable   = 1'b0;
    transfers++;
    last_done = $realtime;
    busy      = 0;
  endtask

endmodule
