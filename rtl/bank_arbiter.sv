// ============================================================================
// bank_arbiter.sv : delay bank schedule, fetch arbitration and read data
// ============================================================================
module bank_arbiter
  import wme_pkg::*;
#(
  parameter int PORTS = 5
) (
  input  logic                            clk,
  input  logic                            restart,
  input  logic [SLOT_W-1:0]               now_slot,
  input  logic [31:0]                     wr_data,
  input  logic [95:0]                     collect,

  input  logic [PORTS-1:0]                fetch_req,
  input  logic [PORTS-1:0][ENTRY_W-1:0]   fetch_entry,
  output logic [PORTS-1:0]                fetch_gnt,
  output logic [PORTS-1:0]                fetch_rvalid,
  output logic [PORTS-1:0][127:0]         fetch_rdata,

  input  logic                            wb_req,
  input  logic [ENTRY_W-1:0]              wb_entry,
  input  logic [127:0]                    wb_data,
  output logic                            wb_gnt,

  output logic [127:0]                    egress_word,

  output logic [3:0]                      bank_ce,
  output logic [3:0]                      bank_we,
  output logic [3:0][7:0]                 bank_addr,
  output logic [3:0][127:0]               bank_wdata,
  input  logic [3:0][127:0]               bank_rdata
);

  localparam int LANES  = PORTS - 1;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [1:0]                   phase;
  logic [1:0]                   group;
  logic [ENTRY_W-1:0]           now_entry;
  logic [SLOT_W-1:0]            slot_next;
  logic [ENTRY_W-1:0]           egress_next;
  logic [3:0]                   write_here;
  logic [3:0]                   egress_here;
  logic [7:0]                   write_row;
  logic [7:0]                   egress_row;

  logic [PORTS-1:0]             req_q;
  logic [PORTS-1:0][ENTRY_W-1:0] entry_q;
  logic [PORTS-1:0]             pending;
  logic [PORTS-1:0]             grant;
  logic [3:0][PORTS-1:0]        bank_grant;
  logic [3:0][LANE_W-1:0]       last_lane;
  logic                         wb_req_q;
  logic                         wb_gnt_q;
  logic [ENTRY_W-1:0]           wb_entry_q;
  logic [127:0]                 wb_data_q;
  logic                         wb_refuse;
  logic                         wb_pending;
  logic [3:0]                   wb_bank_grant;
  logic [3:0]                   bank_wb_sel;
  logic [127:0]                 write_word;

  logic [PORTS-1:0]             stage1_valid;
  logic [PORTS-1:0]             stage2_valid;
  logic [PORTS-1:0]             stage3_valid;
  logic [PORTS-1:0][ENTRY_W-1:0] stage1_entry;
  logic [PORTS-1:0][ENTRY_W-1:0] stage2_entry;
  logic [PORTS-1:0][ENTRY_W-1:0] stage3_entry;

  // --------------------------------------------------------------------------
  // Fixed bank cycles
  // --------------------------------------------------------------------------
  // Decisions are made one cycle before the bank sees them. The entry that
  // completes in this cycle is written in the next one, and the egress reads
  // entry now+2 so that its first beat reaches rd_* at slot now+1 in time.
  // Both are worked out a cycle ahead, from the next slot.
  assign phase     = now_slot[1:0];
  assign group     = now_slot[3:2];
  assign now_entry = now_slot[SLOT_W-1:2];

  assign slot_next   = restart ? '0 : now_slot + 1'b1;
  assign egress_next = slot_next[SLOT_W-1:2] + ENTRY_W'(2);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      write_here[b]  <= (slot_next[1:0] == 2'd3) && (slot_next[3:2] == 2'(b));
      egress_here[b] <= (slot_next[1:0] == 2'd2) && (egress_next[1:0] == 2'(b));
    end
    write_row  <= slot_next[SLOT_W-1:4];
    egress_row <= egress_next[ENTRY_W-1:2];
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // The request registers follow their inputs and need no reset, because
  // every requester is reset with the core
  always_ff @(posedge clk) begin
    req_q   <= fetch_req;
    entry_q <= fetch_entry;
  end

  // A request stays high until its grant is seen, so the two registered
  // copies after a grant are stale and are ignored
  assign pending = req_q & ~stage1_valid & ~stage2_valid;

  // Write-back requests, held in the same way. The entry being collected
  // is refused, because its own write would follow and undo the write-back.
  always_ff @(posedge clk) begin
    wb_req_q   <= wb_req;
    wb_gnt     <= |wb_bank_grant;
    wb_gnt_q   <= wb_gnt;
    wb_entry_q <= wb_entry;
    wb_data_q  <= wb_data;
    wb_refuse  <= (wb_entry == slot_next[SLOT_W-1:2]);
  end

  assign wb_pending = wb_req_q & ~wb_gnt & ~wb_gnt_q & ~wb_refuse;

  // --------------------------------------------------------------------------
  // Per-bank arbitration
  // --------------------------------------------------------------------------
  // The write-back goes first, then the splicer's fetch, then the lanes
  // round robin from the lane after the last one served on the bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [PORTS-1:0] candidate;
      logic             found;
      bank_grant[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        candidate[p] = pending[p] & (entry_q[p][1:0] == 2'(b));
      end
      wb_bank_grant[b] = wb_pending & (wb_entry_q[1:0] == 2'(b));
      if (write_here[b] || egress_here[b]) begin
        candidate        = '0;
        wb_bank_grant[b] = 1'b0;
      end
      found = wb_bank_grant[b];
      if (!found && candidate[LANES]) begin
        bank_grant[b][LANES] = 1'b1;
        found                = 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (!found && candidate[l] && LANE_W'(l) > last_lane[b]) begin
          bank_grant[b][l] = 1'b1;
          found            = 1'b1;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (!found && candidate[l]) begin
          bank_grant[b][l] = 1'b1;
          found            = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < 4; b++) begin
      grant = grant | bank_grant[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (bank_grant[b][l]) begin
          last_lane[b] <= LANE_W'(l);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank inputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] row;
      row = '0;
      for (int p = 0; p < PORTS; p++) begin
        row = row | ({8{bank_grant[b][p]}} & entry_q[p][ENTRY_W-1:2]);
      end
      if (wb_bank_grant[b]) begin
        row = wb_entry_q[ENTRY_W-1:2];
      end
      if (write_here[b]) begin
        row = write_row;
      end
      if (egress_here[b]) begin
        row = egress_row;
      end
      bank_addr[b]   <= row;
      bank_we[b]     <= write_here[b] || wb_bank_grant[b];
      bank_wb_sel[b] <= wb_bank_grant[b];
    end
  end

  // The fixed write and egress cycles go on through a core reset, because
  // the read side finishes its packet first
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] <= (|bank_grant[b]) | wb_bank_grant[b] | write_here[b] | egress_here[b];
    end
  end

  // The last beat of the entry arrives on wr_data in the cycle of the decision
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      write_word <= {wr_data, collect};
    end
  end

  // The write-back data register still holds the granted word in the bank cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wdata[b] = bank_wb_sel[b] ? wb_data_q : write_word;
    end
  end

  // --------------------------------------------------------------------------
  // Egress word
  // --------------------------------------------------------------------------
  // Read data is valid two cycles after the bank cycle, that is at phase 1
  // of the next group, from the bank of the group after it
  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      egress_word <= bank_rdata[group + 2'd1];
    end
  end

  // --------------------------------------------------------------------------
  // Fetch pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage1_valid <= grant;
    stage2_valid <= stage1_valid;
    stage3_valid <= stage2_valid;
    fetch_rvalid <= stage3_valid;
    stage1_entry <= entry_q;
    stage2_entry <= stage1_entry;
    stage3_entry <= stage2_entry;
  end

  assign fetch_gnt = stage1_valid;

  // A bank read issued before the entry's own write returns old data. Such a
  // fetch completes while the write register still holds the entry, so it
  // takes the entry from there, with every beat collected up to its request.
  // A fetch that completes while its entry is still being collected was
  // requested before any beat of it was listed, so its data is free.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (stage3_valid[p]) begin
        if (stage3_entry[p] == now_entry - 1'b1) begin
          fetch_rdata[p] <= write_word;
        end else begin
          fetch_rdata[p] <= bank_rdata[stage3_entry[p][1:0]];
        end
      end
    end
  end

endmodule
