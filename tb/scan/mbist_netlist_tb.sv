// ============================================================================
// mbist_netlist_tb.sv : memory BIST run on the netlist over AHB-Lite
// ============================================================================
module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         CORE_PERIOD     = 1.0;
  localparam real         AHB_PERIOD      = 2.0;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h00C;
  localparam int          WAIT_LIMIT      = 200;
  localparam int          POLL_GAP        = 500;
  localparam int          POLL_LIMIT      = 400;

  logic core_clk   = 1'b0;
  logic ahb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n  = 1'b0;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  // --------------------------------------------------------------------------
  // Netlist in the functional mode, no traffic
  // --------------------------------------------------------------------------
  cobalt_wme dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ts_in_tdata   (32'h0),
    .ts_in_tvalid  (1'b0),
    .ts_in_tlast   (1'b0),
    .ts_in_tready  (),
    .ts_out_tdata  (),
    .ts_out_tvalid (),
    .ts_out_tlast  (),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_scan_in  (16'h0),
    .test_scan_out (),
    .test_clk0     (1'b0),
    .test_clk1     (1'b0),
    .test_clk2     (1'b0),
    .test_clk3     (1'b0)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) ahb_clk = ~ahb_clk;

  // --------------------------------------------------------------------------
  // Single AHB-Lite transfer
  // --------------------------------------------------------------------------
  // Signals change at the falling edge. Returns the data phase's response.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge ahb_clk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    @(posedge ahb_clk);
    while (hreadyout !== 1'b1) @(posedge ahb_clk);
    @(negedge ahb_clk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    waits  = 0;
    @(posedge ahb_clk);
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("MBIST transfer at %03h held for %0d wait states", addr, waits);
        $display("MBIST FAIL");
        $finish;
      end
      @(posedge ahb_clk);
    end
    rdata = hrdata;
    error = (hresp === 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Reset, start, wait for DONE, read PASS
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] status;
    logic [31:0] unused;
    bit          error;
    int          polls;
    int          expected_fail;
    bit          expect_fault;

    expect_fault = $value$plusargs("expect_fail_mem=%d", expected_fail);

    repeat (16) @(posedge ahb_clk);
    ahb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (32) @(posedge ahb_clk);

    transfer(1'b1, REG_BIST_CTRL, 32'h1, unused, error);
    if (error) begin
      $display("MBIST write of BIST_CTRL ended with ERROR");
      $display("MBIST FAIL");
      $finish;
    end

    polls = 0;
    do begin
      repeat (POLL_GAP) @(posedge ahb_clk);
      transfer(1'b0, REG_BIST_STATUS, 32'h0, status, error);
      polls++;
    end while ((error || status[1] !== 1'b1) && polls < POLL_LIMIT);

    $display("MBIST status %08h after %0d polls: done %b pass %b fail_mem %0d", status, polls,
             status[1], status[2], status[7:4]);
    if (status[1] !== 1'b1) begin
      $display("MBIST DONE never rose");
      $display("MBIST FAIL");
    end else if (!expect_fault && status[2] === 1'b1) begin
      $display("MBIST PASS");
    end else if (expect_fault && status[2] === 1'b0 && status[7:4] == 4'(expected_fail)) begin
      $display("MBIST PASS (fault in memory %0d found)", expected_fail);
    end else begin
      $display("MBIST FAIL");
    end
    $finish;
  end

endmodule
