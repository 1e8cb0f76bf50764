// ============================================================================
// splicer_probe.sv : splicer rate, bank use and unmarked causes
// ============================================================================
// The probes only read. They are compiled only by scripts/splicer_rate.py,
// print nothing without +splicer_probe and end with RATE lines at $finish,
// or at cycle +splicer_probe_cycles=N of the splicer's clock for a bench
// that stops with $fatal (final blocks do not run then).
//
// Design names the probes read, by bind
//
//   splicer (ports)     slice_start ctx_free slice_end slice_end_abort
//                       lane_drop fetch_req fetch_gnt fetch_rvalid wb_req
//                       wb_gnt cnt_mb_total cnt_mb_marked cnt_slices_marked
//                       cnt_slices_dropped cnt_slices_late
//   splicer             busy ready engine_busy engine_ctx engine_finish
//                       engine_clear lk_hit mrg_valid src_fetch_req
//   splicer_merge       advance take code_take out_byte out_bit stall state
//                       wb_state lk_req
//   splicer_source      tag_count lit_phase orig_phase lk_req
//   splicer_decide      state pop_record emit marked cur_ready next_ready cur
//                       nxt mark_enable late lead_ok rule_first rule_second
//   cobalt_wme          slice_start lane_idle ctx_free cfg_mark_enable
//                       u_ingress.u_dispatch.event_offer
//                       g_lane[l].u_lane.u_encoder.room
//                       u_splicer.engine_busy
//   bank_arbiter        write_here egress_here pending entry_q bank_grant
//                       wb_req_q wb_pending wb_entry_q wb_bank_grant
//                       wb_refuse fetch_req fetch_gnt wb_gnt

// ============================================================================
// Splicer side
// ============================================================================
module splicer_probe #(
  parameter int LANES = 3
) (
  input logic                 clk,
  input logic                 rst,

  // Hand-over and slice events
  input logic [LANES-1:0]     slice_start,
  input logic [LANES-1:0]     ctx_free,
  input logic [LANES-1:0]     slice_end,
  input logic                 slice_end_abort,
  input logic [LANES-1:0]     lane_drop,
  input logic [2*LANES-1:0]   ctx_busy,
  input logic [2*LANES-1:0]   ctx_ready,

  // Engine
  input logic                 engine_busy,
  input logic [2:0]           engine_ctx,
  input logic                 engine_done,
  input logic                 engine_timeout,

  // Output steps
  input logic                 step,
  input logic [7:0]           step_bits,
  input logic [18:0]          step_position,

  // Where the output waits
  input logic                 image_stall,
  input logic [1:0]           wb_phase,
  input logic [2:0]           merge_state,
  input logic                 merge_cmd_valid,
  input logic                 merge_lookup_miss,
  input logic                 source_fetch_req,
  input logic                 source_fetch_outstanding,
  input logic                 source_literal,
  input logic                 source_lookup_miss,
  input logic [2:0]           decide_state,
  input logic                 decide_records_ready,
  input logic                 decide_lookup_miss,

  // Decisions
  input logic                 mb_decided,
  input logic                 mb_marked,
  input logic                 mb_flags_ok,
  input logic                 mb_mark_enable,
  input logic                 mb_late,
  input logic                 rule_step,
  input logic                 lead_ok,
  input logic                 rules_ok,

  // Ports and counters
  input logic                 fetch_req,
  input logic                 fetch_gnt,
  input logic                 fetch_rvalid,
  input logic                 wb_req,
  input logic                 wb_gnt,
  input logic [15:0]          cnt_mb_total,
  input logic [15:0]          cnt_mb_marked,
  input logic [15:0]          cnt_slices_marked,
  input logic [15:0]          cnt_slices_dropped,
  input logic [15:0]          cnt_slices_late
);

  localparam int CTXS       = 2 * LANES;
  localparam int MAX_SLICES = 4096;

  // Merge and decision states of the released RTL
  localparam logic [2:0] MERGE_IDLE  = 3'd0;
  localparam logic [2:0] MERGE_PLACE = 3'd1;
  localparam logic [2:0] MERGE_RUN   = 3'd2;
  localparam logic [2:0] DECIDE_IDLE = 3'd0;
  localparam logic [2:0] DECIDE_WAIT = 3'd1;
  localparam logic [2:0] DECIDE_LEAD = 3'd2;

  // Busy-cycle classes, in priority order
  typedef enum int {
    C_WRITE, C_WB_RMW, C_WB_GRANT, C_FETCH_GRANT, C_FETCH_DATA, C_STORE_LITERAL,
    C_STORE_RECORDS, C_WALK, C_DECIDE, C_MERGE, C_SOURCE, C_FINISH, C_CLASSES
  } class_t;

  string class_name [C_CLASSES] = '{"write", "wb_rmw_fetch", "wb_grant", "fetch_grant", "fetch_data",
                                    "store_literal", "store_records", "walk", "decide", "merge_control",
                                    "source_other", "finish"};

  bit     enabled;
  int     print_cycle;
  bit     printed;
  longint cycle;

  initial begin
    enabled = $test$plusargs("splicer_probe");
    if (!$value$plusargs("splicer_probe_cycles=%d", print_cycle)) print_cycle = -1;
    printed = 0;
    cycle   = 0;
  end

  // --------------------------------------------------------------------------
  // Slices in hand-over order
  // --------------------------------------------------------------------------
  int handed;
  int ctx_slice   [CTXS];
  int lane_newest [LANES];
  int lane_open   [LANES][$];

  int     s_lane       [MAX_SLICES];
  bit     s_refused    [MAX_SLICES];
  longint s_handed_at  [MAX_SLICES];
  bit     s_ended      [MAX_SLICES];
  bit     s_aborted    [MAX_SLICES];
  bit     s_dropped    [MAX_SLICES];
  bit     s_ready      [MAX_SLICES];
  bit     s_taken      [MAX_SLICES];
  bit     s_timeout    [MAX_SLICES];
  longint s_start      [MAX_SLICES];
  int     s_busy       [MAX_SLICES];
  longint s_bits       [MAX_SLICES];
  longint s_first_bit  [MAX_SLICES];
  longint s_last_bit   [MAX_SLICES];
  longint s_first_step [MAX_SLICES];
  longint s_last_step  [MAX_SLICES];
  int     s_steps      [MAX_SLICES];
  int     s_decided    [MAX_SLICES];
  int     s_marked     [MAX_SLICES];
  int     s_flags      [MAX_SLICES];
  int     s_rules      [MAX_SLICES];
  int     s_lead       [MAX_SLICES];
  int     s_both       [MAX_SLICES];
  int     s_late       [MAX_SLICES];
  int     s_disabled   [MAX_SLICES];
  int     s_other      [MAX_SLICES];

  longint class_cycles [C_CLASSES];
  longint idle_ready;
  longint idle_waiting;
  longint idle_cycles;
  longint fetch_grants;
  longint wb_grants;
  longint fetch_waits;
  longint wb_waits;
  int     engine_slice;
  bit     rule_seen;
  bit     rule_lead_ok;
  bit     rule_rules_ok;

  initial begin
    handed = 0;
    foreach (ctx_slice[c]) ctx_slice[c] = -1;
    foreach (lane_newest[l]) lane_newest[l] = -1;
    foreach (class_cycles[k]) class_cycles[k] = 0;
    idle_ready   = 0;
    idle_waiting = 0;
    idle_cycles  = 0;
    fetch_grants = 0;
    wb_grants    = 0;
    fetch_waits  = 0;
    wb_waits     = 0;
    engine_slice = -1;
    rule_seen    = 0;
  end

  function automatic class_t busy_class();
    if (step) return C_WRITE;
    if (image_stall) return (wb_phase == 2'd2) ? C_WB_GRANT : C_WB_RMW;
    if (merge_state == MERGE_PLACE) return merge_lookup_miss ? C_WALK : C_MERGE;
    if (merge_state == MERGE_RUN) begin
      if (merge_lookup_miss || source_lookup_miss) return C_WALK;
      if (source_fetch_req) return C_FETCH_GRANT;
      if (source_fetch_outstanding) return C_FETCH_DATA;
      if (source_literal) return C_STORE_LITERAL;
      return C_SOURCE;
    end
    if (merge_state == MERGE_IDLE && !merge_cmd_valid) begin
      if (decide_state == DECIDE_WAIT && !decide_records_ready) return C_STORE_RECORDS;
      if (decide_state == DECIDE_LEAD && decide_lookup_miss) return C_WALK;
      if (decide_state == DECIDE_IDLE) begin
        if (wb_phase == 2'd2) return C_WB_GRANT;
        if (wb_phase == 2'd1) return C_WB_RMW;
        return C_FINISH;
      end
      return C_DECIDE;
    end
    return C_MERGE;
  endfunction

  function automatic void note_mb(int s);
    if (s < 0) return;
    s_decided[s]++;
    if (mb_marked) s_marked[s]++;
    else if (!mb_mark_enable) s_disabled[s]++;
    else if (mb_late) s_late[s]++;
    else if (!mb_flags_ok) s_flags[s]++;
    else if (rule_seen && !rule_rules_ok) begin
      s_rules[s]++;
      if (!rule_lead_ok) s_both[s]++;
    end else if (rule_seen && !rule_lead_ok) s_lead[s]++;
    else s_other[s]++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // A released context forgets its slice
      for (int c = 0; c < CTXS; c++) begin
        if (!ctx_busy[c] && !(engine_busy && engine_ctx == 3'(c))) ctx_slice[c] = -1;
      end

      // Hand-over; the context taken is the first free one of the lane
      for (int l = 0; l < LANES; l++) begin
        if (slice_start[l] && handed < MAX_SLICES) begin
          int h;
          h = handed;
          handed++;
          s_lane[h]      = l;
          s_handed_at[h] = cycle;
          s_refused[h]   = !ctx_free[l];
          if (ctx_free[l]) begin
            int c;
            c = ctx_busy[2 * l] ? 2 * l + 1 : 2 * l;
            ctx_slice[c]   = h;
            lane_newest[l] = h;
            lane_open[l].push_back(h);
          end
        end
      end

      // Slice end goes to the lane's oldest slice without one
      for (int l = 0; l < LANES; l++) begin
        if (slice_end[l] && lane_open[l].size() > 0) begin
          int h;
          h = lane_open[l].pop_front();
          s_ended[h] = 1;
          if (slice_end_abort) s_aborted[h] = 1;
        end
        if (lane_drop[l] && lane_newest[l] >= 0) s_dropped[lane_newest[l]] = 1;
      end

      for (int c = 0; c < CTXS; c++) begin
        if (ctx_ready[c] && ctx_slice[c] >= 0) s_ready[ctx_slice[c]] = 1;
      end

      // Engine and its busy cycles
      if (engine_busy) begin
        int s;
        class_t k;
        s = ctx_slice[engine_ctx];
        k = busy_class();
        if (s != engine_slice) begin
          engine_slice = s;
          if (s >= 0) begin
            s_taken[s]      = 1;
            s_start[s]      = cycle;
            s_first_bit[s]  = -1;
            s_first_step[s] = -1;
          end
        end
        class_cycles[k]++;
        if (s >= 0) begin
          s_busy[s]++;
          if (step) begin
            if (s_first_bit[s] < 0 || step_position < s_first_bit[s]) s_first_bit[s] = step_position;
            if (step_position + step_bits > s_last_bit[s]) s_last_bit[s] = step_position + step_bits;
            if (s_first_step[s] < 0) s_first_step[s] = cycle;
            s_last_step[s] = cycle;
            s_bits[s] += step_bits;
            s_steps[s]++;
          end
          if (engine_timeout) s_timeout[s] = 1;
        end
        if (fetch_gnt) fetch_grants++;
        if (wb_gnt) wb_grants++;
        if (fetch_req && !fetch_gnt) fetch_waits++;
        if (wb_req && !wb_gnt) wb_waits++;
        if (engine_done) engine_slice = -1;
      end else begin
        bit waiting;
        waiting = 0;
        idle_cycles++;
        for (int c = 0; c < CTXS; c++) begin
          if (ctx_busy[c] && ctx_slice[c] >= 0 && s_ended[ctx_slice[c]] && !s_aborted[ctx_slice[c]]
              && !s_dropped[ctx_slice[c]] && !s_taken[ctx_slice[c]]) waiting = 1;
        end
        if (|ctx_ready) idle_ready++;
        else if (waiting) idle_waiting++;
      end

      // Decisions of the engine's slice
      if (rule_step) begin
        rule_seen     = 1;
        rule_lead_ok  = lead_ok;
        rule_rules_ok = rules_ok;
      end
      if (mb_decided) begin
        note_mb(engine_busy ? ctx_slice[engine_ctx] : -1);
        rule_seen = 0;
      end

    end
    if (print_cycle >= 0 && cycle == longint'(print_cycle)) report();
  end

  final report();

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  function automatic string fate(int s);
    if (s_refused[s]) return "refused";
    if (s_taken[s]) return s_timeout[s] ? "timeout" : "taken";
    if (s_dropped[s]) return "dropped";
    if (s_aborted[s]) return "aborted";
    if (!s_ended[s]) return "open";
    if (s_ready[s]) return "expired";
    return "never_ready";
  endfunction

  function automatic void report();
    longint busy_total = 0;
    longint bits_total = 0;
    longint span_total = 0;
    longint write_cycles = 0;
    if (!enabled || printed) return;
    printed = 1;
    for (int s = 0; s < handed; s++) begin
      longint span = (s_taken[s] && s_first_bit[s] >= 0) ? s_last_bit[s] - s_first_bit[s] : 0;
      longint stretch = (s_taken[s] && s_first_step[s] >= 0) ? s_last_step[s] - s_first_step[s] + 1 : 0;
      $display("RATE slice %0d lane %0d handed %0d fate %s busy %0d bits %0d span %0d stretch %0d steps %0d decided %0d marked %0d flags %0d rules %0d lead %0d both %0d late %0d disabled %0d other %0d",
               s, s_lane[s], s_handed_at[s], fate(s), s_busy[s], s_bits[s], span, stretch, s_steps[s],
               s_decided[s], s_marked[s], s_flags[s], s_rules[s], s_lead[s], s_both[s], s_late[s],
               s_disabled[s], s_other[s]);
      busy_total   += s_busy[s];
      bits_total   += s_bits[s];
      span_total   += span;
      write_cycles += stretch;
    end
    for (int k = 0; k < C_CLASSES; k++) begin
      $display("RATE busy_class %s %0d", class_name[k], class_cycles[k]);
    end
    $display("RATE idle cycles %0d ready %0d ended_not_ready %0d", idle_cycles, idle_ready, idle_waiting);
    $display("RATE engine busy %0d bits %0d span %0d stretch %0d fetch_grants %0d wb_grants %0d fetch_waits %0d wb_waits %0d",
             busy_total, bits_total, span_total, write_cycles, fetch_grants, wb_grants, fetch_waits,
             wb_waits);
    $display("RATE counters mb_total %0d mb_marked %0d slices_marked %0d slices_dropped %0d slices_late %0d",
             cnt_mb_total, cnt_mb_marked, cnt_slices_marked, cnt_slices_dropped, cnt_slices_late);
    $display("RATE cycles %0d handed %0d", cycle, handed);
  endfunction

endmodule

// ============================================================================
// Block side: offers, lane stores and bank slots
// ============================================================================
module splicer_block_probe #(
  parameter int LANES = 3
) (
  input logic                       clk,
  input logic                       rst,

  input logic                       offer,
  input logic                       mark_enable,
  input logic [LANES-1:0]           slice_start,
  input logic [LANES-1:0]           lane_idle,
  input logic [LANES-1:0]           ctx_free,
  input logic [LANES-1:0]           store_room,
  input logic                       engine_busy,

  input logic [3:0]                 write_here,
  input logic [3:0]                 egress_here,
  input logic [LANES:0]             pending,
  input logic [LANES:0][1:0]        request_bank,
  input logic [3:0][LANES:0]        bank_grant,
  input logic                       wb_req_q,
  input logic                       wb_pending,
  input logic [1:0]                 wb_bank,
  input logic [3:0]                 wb_bank_grant,
  input logic                       wb_refuse,
  input logic                       fetch_req,
  input logic                       fetch_gnt,
  input logic                       wb_req,
  input logic                       wb_gnt
);

  localparam int MAX_SLICES = 4096;

  bit     enabled;
  longint cycle;

  int offers;
  int handed;
  int o_cycle   [MAX_SLICES];
  int o_handed  [MAX_SLICES];
  int o_lane    [MAX_SLICES];
  int o_cause   [MAX_SLICES];
  bit o_full    [MAX_SLICES];
  int lane_slice [LANES];

  // Bank slots and requests while the splicer's engine is busy
  longint busy_cycles;
  longint slots_free;
  longint slots_splicer;
  longint slots_lanes;
  longint fetch_grants;
  longint wb_grants;
  longint fetch_wait;
  longint fetch_queued;
  longint fetch_granting;
  longint fetch_by_write;
  longint fetch_by_egress;
  longint fetch_by_wb;
  longint fetch_by_lane;
  longint wb_wait;
  longint wb_queued;
  longint wb_granting;
  longint wb_by_write;
  longint wb_by_egress;
  longint wb_by_refuse;
  longint fetch_requests_blocked;
  longint wb_requests_blocked;
  bit     fetch_blocked_now;
  bit     wb_blocked_now;

  initial begin
    enabled = $test$plusargs("splicer_probe");
    cycle = 0;
    offers = 0;
    handed = 0;
    foreach (lane_slice[l]) lane_slice[l] = -1;
    busy_cycles = 0; slots_free = 0; slots_splicer = 0; slots_lanes = 0;
    fetch_grants = 0; wb_grants = 0;
    fetch_wait = 0; fetch_queued = 0; fetch_granting = 0; fetch_by_write = 0; fetch_by_egress = 0;
    fetch_by_wb = 0; fetch_by_lane = 0;
    wb_wait = 0; wb_queued = 0; wb_granting = 0; wb_by_write = 0; wb_by_egress = 0; wb_by_refuse = 0;
    fetch_requests_blocked = 0; wb_requests_blocked = 0;
    fetch_blocked_now = 0; wb_blocked_now = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      // Offers and the lane choice, as the dispatcher makes it
      if (offer && mark_enable && offers < MAX_SLICES) begin
        logic [LANES-1:0] idle_now;
        logic [LANES-1:0] free_now;
        idle_now = lane_idle & ~slice_start;
        free_now = idle_now & ctx_free;
        o_cycle[offers]  = int'(cycle);
        o_handed[offers] = -1;
        o_lane[offers]   = -1;
        o_cause[offers]  = (free_now != 0) ? 0 : (idle_now == 0) ? 1 : 2;
        if (free_now != 0) begin
          for (int l = LANES - 1; l >= 0; l--) if (free_now[l]) o_lane[offers] = l;
          o_handed[offers] = handed;
          handed++;
        end
        offers++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (slice_start[l]) begin
          lane_slice[l] = -1;
          for (int k = offers - 1; k >= 0; k--) begin
            if (o_lane[k] == l) begin
              lane_slice[l] = k;
              break;
            end
          end
        end
        if (!store_room[l] && !lane_idle[l] && lane_slice[l] >= 0) o_full[lane_slice[l]] = 1;
      end

      // Bank slots; every bank has 16 cycles, one write and one egress read
      if (engine_busy) begin
        int splicer;
        splicer = LANES;
        busy_cycles++;
        for (int b = 0; b < 4; b++) begin
          if (!write_here[b] && !egress_here[b]) slots_free++;
          if (bank_grant[b][splicer] || wb_bank_grant[b]) slots_splicer++;
          for (int l = 0; l < LANES; l++) if (bank_grant[b][l]) slots_lanes++;
        end
        if (fetch_gnt) fetch_grants++;
        if (wb_gnt) wb_grants++;
      end

      // Splicer fetch requests, by what holds them back in this cycle
      if (fetch_req && !fetch_gnt) begin
        int splicer;
        int b;
        splicer = LANES;
        b = int'(request_bank[splicer]);
        fetch_wait++;
        if (!pending[splicer]) fetch_queued++;
        else if (|bank_grant[b][splicer]) fetch_granting++;
        else begin
          fetch_blocked_now = 1;
          if (write_here[b]) fetch_by_write++;
          else if (egress_here[b]) fetch_by_egress++;
          else if (wb_bank_grant[b]) fetch_by_wb++;
          else fetch_by_lane++;
        end
      end
      if (fetch_gnt) begin
        if (fetch_blocked_now) fetch_requests_blocked++;
        fetch_blocked_now = 0;
      end

      if (wb_req && !wb_gnt) begin
        wb_wait++;
        if (!wb_req_q || (!wb_pending && !wb_refuse)) wb_queued++;
        else if (wb_refuse) begin
          wb_by_refuse++;
          wb_blocked_now = 1;
        end else if (wb_bank_grant[wb_bank]) wb_granting++;
        else begin
          wb_blocked_now = 1;
          if (write_here[wb_bank]) wb_by_write++;
          else wb_by_egress++;
        end
      end
      if (wb_gnt) begin
        if (wb_blocked_now) wb_requests_blocked++;
        wb_blocked_now = 0;
      end
    end
  end

  final begin
    if (enabled) begin
      for (int k = 0; k < offers; k++) begin
        string cause;
        cause = (o_cause[k] == 0) ? "lane" : (o_cause[k] == 1) ? "no_idle_lane" : "no_context";
        $display("RATE offer %0d cycle %0d handed %0d lane %0d cause %0s store_full %0d", k, o_cycle[k],
                 o_handed[k], o_lane[k], cause, o_full[k]);
      end
      $display("RATE bank busy %0d slots_free %0d slots_splicer %0d slots_lanes %0d fetch_grants %0d wb_grants %0d",
               busy_cycles, slots_free, slots_splicer, slots_lanes, fetch_grants, wb_grants);
      $display("RATE fetch_wait cycles %0d queued %0d granting %0d write %0d egress %0d writeback %0d lane %0d requests_blocked %0d",
               fetch_wait, fetch_queued, fetch_granting, fetch_by_write, fetch_by_egress, fetch_by_wb,
               fetch_by_lane, fetch_requests_blocked);
      $display("RATE wb_wait cycles %0d queued %0d granting %0d write %0d egress %0d refused %0d requests_blocked %0d",
               wb_wait, wb_queued, wb_granting, wb_by_write, wb_by_egress, wb_by_refuse, wb_requests_blocked);
      $display("RATE offers %0d handed %0d", offers, handed);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind splicer splicer_probe #(.LANES(LANES)) u_rate_probe (
  .clk                      (clk),
  .rst                      (rst),
  .slice_start              (slice_start),
  .ctx_free                 (ctx_free),
  .slice_end                (slice_end),
  .slice_end_abort          (slice_end_abort),
  .lane_drop                (lane_drop),
  .ctx_busy                 (busy),
  .ctx_ready                (ready),
  .engine_busy              (engine_busy),
  .engine_ctx               (3'(engine_ctx)),
  .engine_done              (engine_finish || engine_clear),
  .engine_timeout           (engine_clear),
  .step                     (u_merge.advance),
  .step_bits                (8'(u_merge.take) + 8'(u_merge.code_take)),
  .step_position            ({3'd0, u_merge.out_byte} * 19'd8 + 19'(u_merge.out_bit)),
  .image_stall              (u_merge.stall),
  .wb_phase                 ((u_merge.wb_state == 2'd3) ? 2'd2 : (u_merge.wb_state != 2'd0) ? 2'd1 : 2'd0),
  .merge_state              (u_merge.state),
  .merge_cmd_valid          (mrg_valid),
  .merge_lookup_miss        (u_merge.lk_req && !lk_hit),
  .source_fetch_req         (src_fetch_req),
  .source_fetch_outstanding (u_source.tag_count != 3'd0),
  .source_literal           (u_source.lit_phase && !u_source.orig_phase),
  .source_lookup_miss       (u_source.lk_req && !lk_hit),
  .decide_state             (u_decide.state),
  .decide_records_ready     (u_decide.cur_ready && (u_decide.next_ready || u_decide.cur.is_end)),
  .decide_lookup_miss       (!lk_hit || u_merge.lk_req || u_source.lk_req),
  .mb_decided               (u_decide.pop_record),
  .mb_marked                (u_decide.emit && u_decide.marked),
  .mb_flags_ok              (u_decide.cur.markable && (u_decide.nxt.is_end || u_decide.nxt.markable)),
  .mb_mark_enable           (u_decide.mark_enable),
  .mb_late                  (u_decide.late),
  .rule_step                (u_decide.state == 3'd5),
  .lead_ok                  (u_decide.lead_ok),
  .rules_ok                 (u_decide.rule_first && u_decide.rule_second),
  .fetch_req                (fetch_req),
  .fetch_gnt                (fetch_gnt),
  .fetch_rvalid             (fetch_rvalid),
  .wb_req                   (wb_req),
  .wb_gnt                   (wb_gnt),
  .cnt_mb_total             (cnt_mb_total),
  .cnt_mb_marked            (cnt_mb_marked),
  .cnt_slices_marked        (cnt_slices_marked),
  .cnt_slices_dropped       (cnt_slices_dropped),
  .cnt_slices_late          (cnt_slices_late)
);

bind cobalt_wme splicer_block_probe #(.LANES(LANES)) u_rate_probe (
  .clk           (core_clk),
  .rst           (u_splicer.rst),
  .offer         (u_ingress.u_dispatch.event_offer),
  .mark_enable   (cfg_mark_enable),
  .slice_start   (slice_start),
  .lane_idle     (lane_idle),
  .ctx_free      (ctx_free),
  .store_room    ({g_lane[2].u_lane.u_encoder.room, g_lane[1].u_lane.u_encoder.room,
                   g_lane[0].u_lane.u_encoder.room}),
  .engine_busy   (u_splicer.engine_busy),
  .write_here    (u_delay_buffer.u_arbiter.write_here),
  .egress_here   (u_delay_buffer.u_arbiter.egress_here),
  .pending       (u_delay_buffer.u_arbiter.pending),
  .request_bank  ({u_delay_buffer.u_arbiter.entry_q[3][1:0], u_delay_buffer.u_arbiter.entry_q[2][1:0],
                   u_delay_buffer.u_arbiter.entry_q[1][1:0], u_delay_buffer.u_arbiter.entry_q[0][1:0]}),
  .bank_grant    (u_delay_buffer.u_arbiter.bank_grant),
  .wb_req_q      (u_delay_buffer.u_arbiter.wb_req_q),
  .wb_pending    (u_delay_buffer.u_arbiter.wb_pending),
  .wb_bank       (u_delay_buffer.u_arbiter.wb_entry_q[1:0]),
  .wb_bank_grant (u_delay_buffer.u_arbiter.wb_bank_grant),
  .wb_refuse     (u_delay_buffer.u_arbiter.wb_refuse),
  .fetch_req     (u_splicer.fetch_req),
  .fetch_gnt     (u_splicer.fetch_gnt),
  .wb_req        (u_splicer.wb_req),
  .wb_gnt        (u_splicer.wb_gnt)
);
