// ============================================================================
// pattern_check.sv : pattern memory arbiter and read data checker
// ============================================================================
module pattern_check #(
  parameter int LANES = 3
) (
  input logic                  clk,
  input logic                  rst,
  input logic                  test_scan_en,
  input logic [LANES-1:0]      lane_req,
  input logic [LANES-1:0][7:0] lane_row,
  input logic [LANES-1:0]      lane_gnt,
  input logic [LANES-1:0]      lane_rvalid,
  input logic [63:0]           rdata,
  input logic                  csr_req,
  input logic                  csr_we,
  input logic [7:0]            csr_row,
  input logic [63:0]           csr_wdata,
  input logic                  csr_gnt,
  input logic                  csr_rvalid,
  input logic                  bist_en
);

  // Requesters are the lanes, then the register block
  localparam int REQUESTERS = LANES + 1;
  localparam int CSR = LANES;
  localparam int WAIT_LIMIT = 4;

  int failures = 0;
  int cycle = 0;

  // Figures, read by regs_tb
  int contests = 0;
  int withdrawals = 0;
  int timed_requests = 0;
  int longest_wait = 0;
  int reads_compared = 0;

  function automatic void fail(input string rule, input string values);
    failures++;
    if (failures <= 20) begin
      $display("CHECK FAILED %s %s: cycle %0d, %s", "pattern_mem", rule, cycle, values);
    end
  endfunction

  // First request after the requester served last, in cyclic order
  function automatic logic [REQUESTERS-1:0] next_grant(input logic [REQUESTERS-1:0] asked, input int last);
    for (int step = 1; step <= REQUESTERS; step++) begin
      if (asked[(last + step) % REQUESTERS]) begin
        return REQUESTERS'(1) << ((last + step) % REQUESTERS);
      end
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------
  logic                  started = 1'b0;
  logic                  arb_clean_last = 1'b0;
  logic [REQUESTERS-1:0] request_last = '0;
  logic [REQUESTERS-1:0] grant_last = '0;
  logic [LANES-1:0][7:0] lane_row_last;
  logic                  csr_we_last;
  logic [7:0]            csr_row_last;
  logic [63:0]           csr_wdata_last;
  int                    last_served = LANES;
  logic                  csr_waiting = 1'b0;
  int                    csr_since = 0;

  // Reads in flight, one stage per cycle after the grant
  logic [1:0][REQUESTERS-1:0] due = '0;
  logic [1:0]                 due_known = '0;
  logic [1:0][63:0]           expected;
  logic [1:0]                 expected_known = '0;

  logic [63:0]  rows [256];
  logic [255:0] row_known = '0;
  logic [63:0]  rdata_last;
  int           quiet = 0;

  always @(posedge clk) begin
    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] grant;
    logic [REQUESTERS-1:0] rvalid;
    logic [REQUESTERS-1:0] asked;
    logic [REQUESTERS-1:0] winner;
    logic [REQUESTERS-1:0] read;
    logic                  arb_clean;
    logic                  arb_judged;
    logic                  data_clean;
    logic [7:0]            row;

    cycle++;
    if (rst) started = 1'b1;
    request    = {csr_req, lane_req};
    grant      = {csr_gnt, lane_gnt};
    rvalid     = {csr_rvalid, lane_rvalid};
    arb_clean  = started && !rst && !bist_en;
    arb_judged = arb_clean && arb_clean_last;
    data_clean = arb_clean && !test_scan_en;

    // ------------------------------------------------------------------------
    // Grants
    // ------------------------------------------------------------------------
    if (arb_judged) begin
      if ($countones(grant) > 1) begin
        fail("grant", $sformatf("grants %b in one cycle", grant));
      end
      if ((grant & ~(request_last & ~grant_last)) != '0) begin
        fail("grant", $sformatf("grants %b after requests %b, of which %b were in their grant cycle",
                                grant, request_last, grant_last & request_last));
      end
    end

    // ------------------------------------------------------------------------
    // Requests held through the grant cycle
    // ------------------------------------------------------------------------
    // The register block drops its request at an AHB reset, which this unit
    // does not see, so for it only the words are held and the drop is counted.
    if (arb_judged) begin
      for (int i = 0; i < LANES; i++) begin
        if (request_last[i] && !grant_last[i]) begin
          if (!lane_req[i]) begin
            fail("hold", $sformatf("lane %0d dropped its request for row %0d before its grant", i, lane_row_last[i]));
          end else if (lane_row[i] != lane_row_last[i]) begin
            fail("hold", $sformatf("lane %0d row changed from %0d to %0d before its grant", i, lane_row_last[i], lane_row[i]));
          end
        end
      end
      if (request_last[CSR] && !grant_last[CSR]) begin
        if (csr_we != csr_we_last || csr_row != csr_row_last || (csr_we_last && csr_wdata != csr_wdata_last)) begin
          fail("hold", $sformatf("register block changed we %0d row %0d data %016h to we %0d row %0d data %016h before its grant",
                                 csr_we_last, csr_row_last, csr_wdata_last, csr_we, csr_row, csr_wdata));
        end
        if (!csr_req) withdrawals++;
      end
    end

    // ------------------------------------------------------------------------
    // Order
    // ------------------------------------------------------------------------
    // The requester in its grant cycle is left out of that cycle's decision
    if (arb_judged) begin
      asked  = request_last & ~grant_last;
      winner = next_grant(asked, last_served);
      if (grant != winner) begin
        fail("order", $sformatf("grants %b after requests %b with requester %0d served last, expected %b",
                                grant, asked, last_served, winner));
      end
      if (asked[CSR] && asked[LANES-1:0] != '0) contests++;
    end
    if (rst) begin
      last_served = LANES;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        if (grant[i]) last_served = i;
      end
    end

    // ------------------------------------------------------------------------
    // Register block wait
    // ------------------------------------------------------------------------
    if (!arb_judged) begin
      csr_waiting = 1'b0;
    end else begin
      if (csr_waiting) begin
        if (csr_gnt) begin
          timed_requests++;
          if (cycle - csr_since > longest_wait) longest_wait = cycle - csr_since;
          csr_waiting = 1'b0;
        end else if (!csr_req) begin
          csr_waiting = 1'b0;
        end else if (cycle - csr_since >= WAIT_LIMIT) begin
          fail("wait", $sformatf("register block request for row %0d not granted within %0d cycles", csr_row, WAIT_LIMIT));
          csr_waiting = 1'b0;
        end
      end else if (csr_req && !csr_gnt && !(request_last[CSR] && !grant_last[CSR])) begin
        csr_waiting = 1'b1;
        csr_since   = cycle;
      end
    end

    // ------------------------------------------------------------------------
    // Read valid and data
    // ------------------------------------------------------------------------
    if (!arb_clean) due_known = '0;
    if (!data_clean) expected_known = '0;
    if (bist_en) row_known = '0;

    if (due_known[1] && rvalid != due[1]) begin
      fail("data", $sformatf("read valid %b two cycles after read grants %b", rvalid, due[1]));
    end else if (expected_known[1] && rvalid != '0) begin
      reads_compared++;
      if (rdata != expected[1]) begin
        fail("data", $sformatf("read valid %b with row data %016h, expected %016h", rvalid, rdata, expected[1]));
      end
    end

    quiet = data_clean ? quiet + 1 : 0;
    if (quiet > 2 && rvalid == '0 && rdata != rdata_last) begin
      fail("data", $sformatf("row data changed from %016h to %016h without a read", rdata_last, rdata));
    end
    rdata_last = rdata;

    // Reads granted now, against the rows written before
    read = grant & ~(REQUESTERS'(csr_we) << CSR);
    row  = csr_row;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (read[i]) row = lane_row[i];
    end
    due[1]            = due[0];
    due_known[1]      = due_known[0];
    expected[1]       = expected[0];
    expected_known[1] = expected_known[0];
    due[0]            = read;
    due_known[0]      = arb_clean;
    expected[0]       = rows[row];
    expected_known[0] = data_clean && row_known[row];

    // A write in a reset or in shift may or may not reach the memory
    if (csr_gnt && csr_we) begin
      if (data_clean) begin
        rows[csr_row]      = csr_wdata;
        row_known[csr_row] = 1'b1;
      end else begin
        row_known[csr_row] = 1'b0;
      end
    end

    arb_clean_last = arb_clean;
    request_last   = request;
    grant_last     = grant;
    lane_row_last  = lane_row;
    csr_we_last    = csr_we;
    csr_row_last   = csr_row;
    csr_wdata_last = csr_wdata;
  end

  final if (failures > 0) begin
    $display("pattern_check %m: %0d register block requests timed, longest wait %0d cycles, %0d decisions against a lane, %0d reads compared",
             timed_requests, longest_wait, contests, reads_compared);
    $error("pattern_check %m: %0d failures", failures);
    $display("BENCH FAIL");
  end

endmodule

bind pattern_mem pattern_check #(.LANES(LANES)) u_pattern_check (.*);
