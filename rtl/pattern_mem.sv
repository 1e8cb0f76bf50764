// ============================================================================
// pattern_mem.sv : pattern rows with round-robin arbiter
// ============================================================================
module pattern_mem #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_scan_en,

  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][7:0] lane_row,
  output logic [LANES-1:0]      lane_gnt,
  output logic [LANES-1:0]      lane_rvalid,
  output logic [63:0]           rdata,

  input  logic                  csr_req,
  input  logic                  csr_we,
  input  logic [7:0]            csr_row,
  input  logic [63:0]           csr_wdata,
  output logic                  csr_gnt,
  output logic                  csr_rvalid,

  input  logic                  bist_en,
  input  logic                  bist_sel,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic                  bist_zero,
  output logic                  bist_ones
);

  // Requesters are the lanes, then the register block
  localparam int REQUESTERS = LANES + 1;
  localparam int CSR = LANES;

  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] above_last;
  logic [REQUESTERS-1:0] winner;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-2:0] last_grant;
  logic [REQUESTERS-1:0] read_grant;
  logic [REQUESTERS-1:0] read_pending;
  logic [REQUESTERS-1:0] read_valid;
  logic [7:0]            winner_row;

  logic                  sram_ce;
  logic                  sram_we;
  logic [7:0]            sram_row;

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  // Grants are registered, so a requester still holds its request in the
  // cycle of its grant. That requester is left out of the next decision.
  assign request = {csr_req, lane_req} & ~grant;

  assign above_last[0] = 1'b0;
  for (genvar i = 1; i < REQUESTERS; i++) begin : g_above_last
    assign above_last[i] = |last_grant[i-1:0];
  end

  // Lowest request above the last grant, else the lowest request. A grant to
  // the top requester clears last_grant, which restarts the search at 0.
  always_comb begin
    winner = '0;
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (request[i]) begin
        winner = REQUESTERS'(1) << i;
      end
    end
    for (int i = REQUESTERS - 1; i >= 0; i--) begin
      if (request[i] & above_last[i]) begin
        winner = REQUESTERS'(1) << i;
      end
    end
  end

  always_comb begin
    winner_row = '0;
    for (int i = 0; i < LANES; i++) begin
      winner_row |= lane_row[i] & {8{winner[i]}};
    end
    winner_row |= csr_row & {8{winner[CSR]}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant      <= '0;
      last_grant <= '0;
      sram_ce    <= 1'b0;
    end else begin
      grant   <= winner;
      sram_ce <= |winner;
      if (|winner) begin
        last_grant <= winner[REQUESTERS-2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_we  <= winner[CSR] & csr_we;
    sram_row <= winner_row;
  end

  assign lane_gnt = grant[LANES-1:0];
  assign csr_gnt  = grant[CSR];

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------
  // The register block holds its write data through the grant cycle
  sram_256x64 u_sram (
    .clk          (clk),
    .test_scan_en (test_scan_en),
    .ce           (sram_ce),
    .we           (sram_we),
    .addr         (sram_row),
    .wdata        (csr_wdata),
    .rdata        (rdata),
    .bist_en      (bist_en),
    .bist_sel     (bist_sel),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_zero    (bist_zero),
    .bist_ones    (bist_ones)
  );

  // --------------------------------------------------------------------------
  // Read valid
  // --------------------------------------------------------------------------
  // Read data is on rdata two cycles after the grant
  always_comb begin
    read_grant      = grant;
    read_grant[CSR] = grant[CSR] & ~sram_we;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
      read_valid   <= '0;
    end else begin
      read_pending <= read_grant;
      read_valid   <= read_pending;
    end
  end

  assign lane_rvalid = read_valid[LANES-1:0];
  assign csr_rvalid  = read_valid[CSR];

endmodule
