// ============================================================================
// bank_arbiter.sv : delay bank schedule, fetch queues and read data
// ============================================================================
module bank_arbiter
  import wme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            restart,
  input  logic                            flush,
  input  logic [SLOT_W-1:0]               now_slot,
  input  logic [31:0]                     wr_data,
  input  logic [95:0]                     collect,

  input  logic [LANES-1:0]                fetch_req,
  input  logic [LANES-1:0][ENTRY_W-1:0]   fetch_entry,
  output logic [LANES-1:0]                fetch_gnt,
  output logic [LANES-1:0]                fetch_rvalid,
  output logic [LANES-1:0][127:0]         fetch_rdata,

  input  logic                            sp_fetch_push,
  input  logic [ENTRY_W-1:0]              sp_fetch_entry,
  output logic                            sp_fetch_credit,
  output logic                            sp_fetch_rvalid,
  output logic [127:0]                    sp_fetch_rdata,

  input  logic                            wb_push,
  input  logic [ENTRY_W-1:0]              wb_entry,
  input  logic [127:0]                    wb_data,
  output logic                            wb_credit,

  output logic [127:0]                    egress_word,

  output logic [3:0]                      bank_ce,
  output logic [3:0]                      bank_we,
  output logic [3:0][7:0]                 bank_addr,
  output logic [3:0][127:0]               bank_wdata,
  input  logic [3:0][127:0]               bank_rdata
);

  localparam int LANE_W   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WB_PTR_W = (WB_DEPTH > 1) ? $clog2(WB_DEPTH) : 1;

  logic [1:0]                   phase;
  logic [1:0]                   group;
  logic [ENTRY_W-1:0]           now_entry;
  logic [SLOT_W-1:0]            slot_next;
  logic [ENTRY_W-1:0]           egress_next;
  logic [3:0]                   write_here;
  logic [3:0]                   egress_here;
  logic [3:0]                   fixed_here;
  logic [7:0]                   write_row;
  logic [7:0]                   egress_row;

  logic [LANES-1:0]             req_q;
  logic [LANES-1:0][ENTRY_W-1:0] entry_q;
  logic [LANES-1:0]             pending;
  logic [LANES-1:0]             grant;
  logic [3:0][LANES-1:0]        bank_grant;
  logic [3:0][LANE_W-1:0]       last_lane;

  logic [SP_FETCH_DEPTH-1:0]                 fetch_queue_valid;
  logic [SP_FETCH_DEPTH-1:0][ENTRY_W-1:0]    fetch_queue_entry;
  logic [SP_FETCH_DEPTH-1:0][WB_DEPTH-1:0]   fetch_queue_wait;
  logic [WB_DEPTH-1:0]                       push_wait;
  logic                                      sp_head_ready;
  logic [3:0]                                sp_bank_grant;
  logic                                      sp_pop;

  logic [WB_DEPTH-1:0]                       wb_queue_valid;
  logic [WB_DEPTH-1:0][ENTRY_W-1:0]          wb_queue_entry;
  logic [WB_DEPTH-1:0][WB_PTR_W-1:0]         wb_queue_slot;
  logic [WB_DEPTH-1:0][127:0]                wb_slot_data;
  logic [WB_PTR_W-1:0]                       wb_tail_ptr;
  logic [WB_PTR_W-1:0]                       wb_sent_ptr;
  logic                                      wb_head_valid;
  logic [ENTRY_W-1:0]                        wb_head_entry;
  logic [ENTRY_W-1:0]                        entry_ahead1;
  logic [ENTRY_W-1:0]                        entry_ahead2;
  logic                                      wb_in_window;
  logic                                      wb_drop_now;
  logic [3:0]                                wb_claim;
  logic [3:0]                                wb_bank_write;
  logic                                      wb_pop;
  logic [WB_DEPTH-1:0]                       wb_leaving;
  logic [WB_DEPTH-1:0]                       wb_left;
  logic                                      wb_drop;
  logic [3:0]                                bank_wb_sel;
  logic [127:0]                              write_word;

  logic [LANES-1:0]             stage1_valid;
  logic [LANES-1:0]             stage2_valid;
  logic [LANES-1:0]             stage3_valid;
  logic [LANES-1:0][ENTRY_W-1:0] stage1_entry;
  logic [LANES-1:0][ENTRY_W-1:0] stage2_entry;
  logic [LANES-1:0][ENTRY_W-1:0] stage3_entry;

  logic                         sp_stage1_valid;
  logic                         sp_stage2_valid;
  logic                         sp_stage3_valid;
  logic [ENTRY_W-1:0]           sp_stage1_entry;
  logic [ENTRY_W-1:0]           sp_stage2_entry;
  logic [ENTRY_W-1:0]           sp_stage3_entry;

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
    write_row    <= slot_next[SLOT_W-1:4];
    egress_row   <= egress_next[ENTRY_W-1:2];
    entry_ahead1 <= slot_next[SLOT_W-1:2] + ENTRY_W'(1);
    entry_ahead2 <= slot_next[SLOT_W-1:2] + ENTRY_W'(2);
  end

  assign fixed_here = write_here | egress_here;

  // --------------------------------------------------------------------------
  // Lane requests
  // --------------------------------------------------------------------------
  // The request registers follow their inputs and need no reset, because
  // every lane is reset with the core
  always_ff @(posedge clk) begin
    req_q   <= fetch_req;
    entry_q <= fetch_entry;
  end

  // A request stays high until its grant is seen, so the two registered
  // copies after a grant are stale and are ignored
  assign pending = req_q & ~stage1_valid & ~stage2_valid;

  // --------------------------------------------------------------------------
  // Write-back queue
  // --------------------------------------------------------------------------
  // Entries move up to a registered head, and each names the data slot
  // that holds its word. The data stay in their slot through the bank
  // cycle, because the credit for the slot leaves only then.
  assign wb_head_valid = wb_queue_valid[0];
  assign wb_head_entry = wb_queue_entry[0];

  // Drop window: the entry being collected and the two after it
  assign wb_in_window = (wb_head_entry == now_entry) || (wb_head_entry == entry_ahead1)
                        || (wb_head_entry == entry_ahead2);
  assign wb_drop_now  = wb_head_valid & wb_in_window & ~restart;

  // The head waits through a restart, because the slot counter jumps, and
  // through a core reset, because the splicer that pushed it is being reset
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wb_claim[b] = wb_head_valid & ~restart & ~flush & (wb_head_entry[1:0] == 2'(b))
                    & ~fixed_here[b];
    end
  end

  // A head that is dropped still holds its bank for the cycle. That keeps
  // the window compare off the grant chain, and a drop is a fault anyway.
  assign wb_bank_write = wb_claim & {4{~wb_in_window}};
  assign wb_pop        = (|wb_claim) | wb_drop_now;

  always_comb begin
    wb_leaving = '0;
    wb_leaving[wb_queue_slot[0]] = wb_pop;
  end

  always_ff @(posedge clk) begin
    logic [WB_DEPTH-1:0]               valid_left;
    logic [WB_DEPTH-1:0][ENTRY_W-1:0]  entry_left;
    logic [WB_DEPTH-1:0][WB_PTR_W-1:0] slot_left;
    logic                              write_at;
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_pop) begin
        valid_left[i] = (i + 1 < WB_DEPTH) ? wb_queue_valid[(i + 1) % WB_DEPTH] : 1'b0;
        entry_left[i] = wb_queue_entry[(i + 1) % WB_DEPTH];
        slot_left[i]  = wb_queue_slot[(i + 1) % WB_DEPTH];
      end else begin
        valid_left[i] = wb_queue_valid[i];
        entry_left[i] = wb_queue_entry[i];
        slot_left[i]  = wb_queue_slot[i];
      end
    end
    for (int i = 0; i < WB_DEPTH; i++) begin
      write_at = wb_push && !valid_left[i] && (i == 0 || valid_left[(i + WB_DEPTH - 1) % WB_DEPTH]);
      wb_queue_valid[i] <= !flush && (valid_left[i] || write_at);
      wb_queue_entry[i] <= write_at ? wb_entry : entry_left[i];
      wb_queue_slot[i]  <= write_at ? wb_tail_ptr : slot_left[i];
    end
  end

  // Data slots are taken in turn, so the next one is always free
  always_ff @(posedge clk) begin
    if (flush) begin
      wb_tail_ptr <= '0;
    end else if (wb_push) begin
      wb_tail_ptr <= (wb_tail_ptr == WB_PTR_W'(WB_DEPTH - 1)) ? '0 : wb_tail_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_push) begin
      wb_slot_data[wb_tail_ptr] <= wb_data;
    end
  end

  // --------------------------------------------------------------------------
  // Splicer fetch queue
  // --------------------------------------------------------------------------
  // Slot 0 is the head. A fetch notes, as it is pushed, which data slots
  // hold a queued write-back of its entry, one pushed in the same cycle
  // included, and waits at the head until all of them have left. The wait
  // ends a cycle after the write-back leaves, to keep the window compare
  // and the pop off this path.
  always_comb begin
    push_wait = '0;
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_queue_valid[i] && wb_queue_entry[i] == sp_fetch_entry) begin
        push_wait[wb_queue_slot[i]] = 1'b1;
      end
    end
    if (wb_push && wb_entry == sp_fetch_entry) begin
      push_wait[wb_tail_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    wb_left <= wb_leaving;
  end

  assign sp_head_ready = fetch_queue_valid[0] & ~|fetch_queue_wait[0];

  always_ff @(posedge clk) begin
    logic [SP_FETCH_DEPTH-1:0]               valid_left;
    logic [SP_FETCH_DEPTH-1:0][ENTRY_W-1:0]  entry_left;
    logic [SP_FETCH_DEPTH-1:0][WB_DEPTH-1:0] wait_left;
    logic                                    write_at;
    for (int i = 0; i < SP_FETCH_DEPTH; i++) begin
      if (sp_pop) begin
        valid_left[i] = (i + 1 < SP_FETCH_DEPTH) ? fetch_queue_valid[(i + 1) % SP_FETCH_DEPTH] : 1'b0;
        entry_left[i] = fetch_queue_entry[(i + 1) % SP_FETCH_DEPTH];
        wait_left[i]  = fetch_queue_wait[(i + 1) % SP_FETCH_DEPTH];
      end else begin
        valid_left[i] = fetch_queue_valid[i];
        entry_left[i] = fetch_queue_entry[i];
        wait_left[i]  = fetch_queue_wait[i];
      end
    end
    for (int i = 0; i < SP_FETCH_DEPTH; i++) begin
      write_at = sp_fetch_push && !valid_left[i] && (i == 0 || valid_left[(i + SP_FETCH_DEPTH - 1) % SP_FETCH_DEPTH]);
      fetch_queue_valid[i] <= !flush && (valid_left[i] || write_at);
      fetch_queue_entry[i] <= write_at ? sp_fetch_entry : entry_left[i];
      fetch_queue_wait[i]  <= (write_at ? push_wait : wait_left[i]) & ~wb_left;
    end
  end

  // --------------------------------------------------------------------------
  // Per-bank arbitration
  // --------------------------------------------------------------------------
  // The write-back head goes first, then the splicer's fetch head, then the
  // lanes round robin from the lane after the last one served on the bank
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [LANES-1:0] candidate;
      logic             found;
      bank_grant[b]    = '0;
      sp_bank_grant[b] = sp_head_ready & (fetch_queue_entry[0][1:0] == 2'(b))
                         & ~fixed_here[b] & ~wb_claim[b];
      for (int l = 0; l < LANES; l++) begin
        candidate[l] = pending[l] & (entry_q[l][1:0] == 2'(b));
      end
      if (fixed_here[b]) begin
        candidate = '0;
      end
      found = wb_claim[b] | sp_bank_grant[b];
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

  assign sp_pop = |sp_bank_grant;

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
  // Credits
  // --------------------------------------------------------------------------
  // A core reset empties both queues together with the splicer, whose
  // credit counts restart full, so no credit may come out while it lasts.
  // wb_drop marks the credit of a dropped write-back for the benches.
  always_ff @(posedge clk) begin
    sp_fetch_credit <= sp_pop & ~flush;
    wb_credit       <= wb_pop & ~flush;
    wb_drop         <= wb_drop_now & ~flush;
  end

  // --------------------------------------------------------------------------
  // Bank inputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] row;
      row = '0;
      for (int l = 0; l < LANES; l++) begin
        row = row | ({8{bank_grant[b][l]}} & entry_q[l][ENTRY_W-1:2]);
      end
      if (sp_bank_grant[b]) begin
        row = fetch_queue_entry[0][ENTRY_W-1:2];
      end
      if (wb_claim[b]) begin
        row = wb_head_entry[ENTRY_W-1:2];
      end
      if (write_here[b]) begin
        row = write_row;
      end
      if (egress_here[b]) begin
        row = egress_row;
      end
      bank_addr[b]   <= row;
      bank_we[b]     <= write_here[b] || wb_bank_write[b];
      bank_wb_sel[b] <= wb_bank_write[b];
    end
    wb_sent_ptr <= wb_queue_slot[0];
  end

  // The fixed write and egress cycles go on through a core reset, because
  // the read side finishes its packet first
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] <= (|bank_grant[b]) | sp_bank_grant[b] | wb_bank_write[b] | fixed_here[b];
    end
  end

  // The last beat of the entry arrives on wr_data in the cycle of the decision
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      write_word <= {wr_data, collect};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wdata[b] = bank_wb_sel[b] ? wb_slot_data[wb_sent_ptr] : write_word;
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
  // Fetch pipelines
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

  // The splicer's fetches in flight are cleared with its queues
  always_ff @(posedge clk) begin
    sp_stage1_valid <= sp_pop & ~flush;
    sp_stage2_valid <= sp_stage1_valid & ~flush;
    sp_stage3_valid <= sp_stage2_valid & ~flush;
    sp_fetch_rvalid <= sp_stage3_valid & ~flush;
    sp_stage1_entry <= fetch_queue_entry[0];
    sp_stage2_entry <= sp_stage1_entry;
    sp_stage3_entry <= sp_stage2_entry;
  end

  // A bank read issued before the entry's own write returns old data. Such a
  // fetch completes while the write register still holds the entry, so it
  // takes the entry from there, with every beat collected up to its request.
  // A fetch that completes while its entry is still being collected was
  // requested before any beat of it was listed, so its data is free.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (stage3_valid[l]) begin
        if (stage3_entry[l] == now_entry - 1'b1) begin
          fetch_rdata[l] <= write_word;
        end else begin
          fetch_rdata[l] <= bank_rdata[stage3_entry[l][1:0]];
        end
      end
    end
    if (sp_stage3_valid) begin
      if (sp_stage3_entry == now_entry - 1'b1) begin
        sp_fetch_rdata <= write_word;
      end else begin
        sp_fetch_rdata <= bank_rdata[sp_stage3_entry[1:0]];
      end
    end
  end

endmodule
