// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS           = 16;
  localparam int  CHAINS_PER_PHASE = 4;
  localparam int  PHASES           = 4;
  localparam real PERIOD           = 5.0;
  localparam real PHASE_STEP       = 1.25;
  localparam real START            = 10.0;
  localparam int  EXTRA_CYCLES     = 8;

  logic [PHASES-1:0] test_clk = '0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  int length   [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  int phases_done = 0;

  // --------------------------------------------------------------------------
  // Netlist in shift mode
  // --------------------------------------------------------------------------
  cobalt_wme dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b1),
    .ahb_clk       (1'b0),
    .ahb_rst_n     (1'b1),
    .ts_in_tdata   (32'h0),
    .ts_in_tvalid  (1'b0),
    .ts_in_tlast   (1'b0),
    .ts_in_tready  (),
    .ts_out_tdata  (),
    .ts_out_tvalid (),
    .ts_out_tlast  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .test_mode     (1'b1),
    .test_scan_en  (1'b1),
    .test_scan_in  (scan_in),
    .test_scan_out (scan_out),
    .test_clk0     (test_clk[0]),
    .test_clk1     (test_clk[1]),
    .test_clk2     (test_clk[2]),
    .test_clk3     (test_clk[3])
  );

  // --------------------------------------------------------------------------
  // Chain lengths and polarity from the trace
  // --------------------------------------------------------------------------
  initial begin
    int longest;
    string saif;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
        $display("SCAN missing plusarg chain_length%0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN missing plusarg chain_inverted%0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      #(START);
      $dumpvars(0, dut);
    end
  end

  // --------------------------------------------------------------------------
  // Test clocks, one phase every 1.25 ns
  // --------------------------------------------------------------------------
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_clock
    initial begin
      #(START + phase * PHASE_STEP);
      forever begin
        test_clk[phase] = 1'b1;
        #(PERIOD / 2);
        test_clk[phase] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pattern in, pattern out
  // --------------------------------------------------------------------------
  // Each chain gets its own pseudo-random bit stream. Inputs change and
  // outputs are sampled at the falling edge of the chain's clock, half a
  // period away from the shifting edge.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int PHASE = chain / CHAINS_PER_PHASE;
    bit        sent [$];
    logic [31:0] state;
    int        compared   = 0;
    int        mismatches = 0;
    int        edge_count = 0;

    function automatic bit next_bit();
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      return state[0];
    endfunction

    initial begin
      bit expected;
      state = 32'h1F2E_3D4C ^ (32'h0101_0101 * (chain + 1));
      sent.push_back(next_bit());
      scan_in[chain] = sent[0];
      #(START);
      while (edge_count < cycles) begin
        @(negedge test_clk[PHASE]);
        edge_count++;
        // After edge c the chain output holds the bit sent before edge c - length + 1
        if (length[chain] > 0 && edge_count >= length[chain]) begin
          expected = sent[edge_count - length[chain]] ^ inverted[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            if (mismatches < 5) begin
              $display("SCAN chain %0d edge %0d: out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
            mismatches++;
          end
        end
        sent.push_back(next_bit());
        scan_in[chain] = sent[edge_count];
      end
      if (length[chain] > 0) begin
        $display("SCAN chain %0d length %0d compared %0d mismatches %0d", chain, length[chain],
                 compared, mismatches);
      end
      phases_done++;
    end
  end

  initial begin
    wait (phases_done == CHAINS);
    $display("SCAN done after %0d shift cycles", cycles);
    $finish;
  end

endmodule
