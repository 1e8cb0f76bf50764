// ============================================================================
// xprop_tb.sv : control outputs known after reset, netlist from X
// ============================================================================
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 1.0;
  localparam real AHB_PERIOD   = 2.0;
  localparam int  RESET_CYCLES = 32;
  localparam int  CHECK_CYCLES = 600;

  logic core_clk   = 1'b0;
  logic ahb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n  = 1'b0;

  wire        ts_in_tready;
  wire        ts_out_tvalid;
  wire        ts_out_tlast;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ts_out_tdata;
  wire [31:0] ahb_hrdata;
  wire [15:0] test_scan_out;

  int core_unknown = 0;
  int ahb_unknown  = 0;
  bit checking     = 0;

  // --------------------------------------------------------------------------
  // Netlist in the functional mode, idle inputs
  // --------------------------------------------------------------------------
  cobalt_wme dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ts_in_tdata   (32'h0),
    .ts_in_tvalid  (1'b0),
    .ts_in_tlast   (1'b0),
    .ts_in_tready  (ts_in_tready),
    .ts_out_tdata  (ts_out_tdata),
    .ts_out_tvalid (ts_out_tvalid),
    .ts_out_tlast  (ts_out_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .test_scan_en  (1'b0),
    .test_scan_in  (16'h0),
    .test_scan_out (test_scan_out),
    .test_clk0     (1'b0),
    .test_clk1     (1'b0),
    .test_clk2     (1'b0),
    .test_clk3     (1'b0)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) ahb_clk = ~ahb_clk;

  // --------------------------------------------------------------------------
  // Checks on the falling edge, half a cycle after the outputs change
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (checking && $isunknown({ts_in_tready, ts_out_tvalid, ts_out_tlast})) begin
      if (core_unknown < 5) begin
        $display("XPROP %t: ts_in_tready %b ts_out_tvalid %b ts_out_tlast %b", $realtime,
                 ts_in_tready, ts_out_tvalid, ts_out_tlast);
      end
      core_unknown++;
    end
  end

  always @(negedge ahb_clk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (ahb_unknown < 5) begin
        $display("XPROP %t: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
      ahb_unknown++;
    end
  end

  // --------------------------------------------------------------------------
  // Reset from X, then idle
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge ahb_clk);
    ahb_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n = 1'b1;
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("XPROP core edges with an unknown control output: %0d", core_unknown);
    $display("XPROP AHB edges with an unknown control output: %0d", ahb_unknown);
    $display("XPROP done after %0d core cycles", CHECK_CYCLES);
    $finish;
  end

endmodule
