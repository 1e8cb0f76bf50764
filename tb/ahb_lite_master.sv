// ============================================================================
// ahb_lite_master.sv : AHB-Lite master driver and response checker
// ============================================================================
module ahb_lite_master
  import cobalt_wme_tb_pkg::*;
(
  input  logic        clk,
  input  logic        bus_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 2000;

  bit busy      = 0;
  bit in_wait   = 0;
  bit hsel_off  = 0;
  int transfers = 0;

  // Time from the edge that ended the previous transfer to the address
  // edge of the last one, in ns
  realtime last_end_time = 0.0;
  realtime address_gap   = 0.0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'd0;
    hprot  = 4'b0011;
    hwdata = '0;
  end

  // --------------------------------------------------------------------------
  // Bus phases
  // --------------------------------------------------------------------------
  // Signals change while clk is low and are sampled at the rising edge.
  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic drive_address(input bit write, input logic [11:0] addr,
                               input logic [2:0] size, input logic [1:0] trans);
    hsel   = !hsel_off;
    haddr  = addr;
    htrans = trans;
    hwrite = write;
    hsize  = size;
    // HBURST and HPROT must be ignored, so they vary
    hburst = (transfers % 3 == 0) ? 3'd1 : 3'd0;
    hprot  = 4'(transfers);
    transfers++;
  endtask

  // Returns at the edge that ends the phase. The slave's HREADYOUT is the
  // bus HREADY, as it is the only slave.
  task automatic wait_ready(output ahb_result_t result, output int waits,
                            output logic [31:0] rdata);
    bit error_first = 0;
    waits = 0;
    in_wait = 0;
    forever begin
      @(posedge clk);
      if (!bus_rst_n) begin
        in_wait = 0;
        result = AHB_RESET;
        return;
      end
      if (hreadyout) break;
      in_wait = 1;
      if (error_first) fail("AHB: ERROR response did not end in its second cycle");
      error_first = hresp;
      waits++;
      if (waits > WAIT_LIMIT) begin
        in_wait = 0;
        fail($sformatf("AHB: transfer at %03h held for more than %0d wait states", haddr, WAIT_LIMIT));
        result = AHB_HUNG;
        return;
      end
    end
    in_wait = 0;
    rdata = hrdata;
    if (hresp && !error_first) fail("AHB: one-cycle ERROR response");
    if (!hresp && error_first) fail("AHB: ERROR first cycle ended with OKAY");
    result = hresp ? AHB_ERROR : AHB_OKAY;
  endtask

  task automatic wait_low();
    if (clk) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Single transfer
  // --------------------------------------------------------------------------
  // Starts at once when clk is low, so a caller that releases HRESETn while
  // clk is low gets its address phase into the first cycle after it.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [1:0] trans, input logic [31:0] wdata,
                          output logic [31:0] rdata, output ahb_result_t result,
                          output int waits);
    int address_waits;
    logic [31:0] unused;

    wait (!busy);
    busy = 1;
    rdata = '0;
    wait_low();
    drive_address(write, addr, size, trans);
    wait_ready(result, address_waits, unused);
    address_gap = $realtime - last_end_time;
    if (result == AHB_OKAY || result == AHB_ERROR) begin
      @(negedge clk);
      drive_idle();
      hwdata = write ? wdata : 32'h0;
      wait_ready(result, waits, rdata);
    end else begin
      waits = 0;
    end
    last_end_time = $realtime;
    if (result == AHB_RESET || result == AHB_HUNG) begin
      wait_low();
      drive_idle();
    end
    busy = 0;
  endtask

  // --------------------------------------------------------------------------
  // Write with a read of another address in its data phase
  // --------------------------------------------------------------------------
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] wdata,
                                 input logic [11:0] read_addr, output logic [31:0] rdata,
                                 output ahb_result_t write_result,
                                 output ahb_result_t read_result);
    int waits;
    logic [31:0] unused;

    wait (!busy);
    busy = 1;
    rdata = '0;
    read_result = AHB_RESET;
    wait_low();
    drive_address(1'b1, write_addr, 3'd2, NONSEQ);
    wait_ready(write_result, waits, unused);
    if (write_result == AHB_OKAY) begin
      @(negedge clk);
      drive_address(1'b0, read_addr, 3'd2, NONSEQ);
      hwdata = wdata;
      wait_ready(write_result, waits, unused);
      if (write_result == AHB_OKAY || write_result == AHB_ERROR) begin
        @(negedge clk);
        drive_idle();
        hwdata = 32'h0;
        wait_ready(read_result, waits, rdata);
      end
    end
    last_end_time = $realtime;
    wait_low();
    drive_idle();
    busy = 0;
  endtask

  // --------------------------------------------------------------------------
  // Response checker
  // --------------------------------------------------------------------------
  // HREADYOUT is high from the first edge in reset, and outside a transfer's
  // data phase the slave gives OKAY with no wait state.
  int  reset_edges = 0;
  bit  data_phase  = 0;

  always @(posedge clk) begin
    if (!bus_rst_n) begin
      if (reset_edges > 0 && (!hreadyout || hresp)) begin
        fail("AHB: HREADYOUT low or HRESP high during HRESETn");
      end
      reset_edges++;
      data_phase = 0;
    end else begin
      reset_edges = 0;
      if (!data_phase && (!hreadyout || hresp)) begin
        fail("AHB: wait state or ERROR outside a transfer");
      end
      if (hreadyout) data_phase = hsel && htrans[1];
    end
  end

endmodule
