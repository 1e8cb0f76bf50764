// ============================================================================
// splicer.sv : in-place slice rewriting in the delay buffer
// ============================================================================
module splicer
  import wme_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                              clk,
  input  logic                              rst,
  // Scan enable reaches the flip-flops at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              test_scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              cfg_mark_enable,

  input  logic [LANES-1:0]                  slice_start,
  // Picture fields of the hand-over are the lane's own business
  /* verilator lint_off UNUSEDSIGNAL */
  input  slice_info_t                       slice_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]                  slice_end,
  input  logic                              slice_end_abort,
  input  logic [15:0]                       slice_bytes,
  output logic [LANES-1:0]                  ctx_free,
  output logic [LANES-1:0]                  lane_drop,

  input  logic                              pl_set_valid,
  input  logic [PID_IDX_W-1:0]              pl_set_pid_idx,
  input  logic [7:0]                        pl_set_es_start,
  input  logic                              pl_set_linked,

  output logic                              pl_rd_req,
  output logic [PL_IDX_W-1:0]               pl_rd_idx,
  input  logic                              pl_rd_gnt,
  input  pl_entry_t                         pl_rd_entry,

  output logic                              fetch_req,
  output logic [ENTRY_W-1:0]                fetch_entry,
  input  logic                              fetch_gnt,
  input  logic                              fetch_rvalid,
  input  logic [127:0]                      fetch_rdata,

  output logic [LANES-1:0]                  st_rd_req,
  output logic [LANES-1:0][STORE_ADDR_W-1:0] st_rd_addr,
  // Every store read is granted in the cycle it is requested
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0]                  st_rd_gnt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]                  st_rd_valid,
  input  logic [LANES-1:0][63:0]            st_rd_data,
  input  logic [LANES-1:0][STORE_ADDR_W:0]  rec_commit_ptr,
  output logic [LANES-1:0][STORE_ADDR_W:0]  rec_free_ptr,
  input  logic [LANES-1:0]                  rec_base_valid,
  input  logic [LANES-1:0][STORE_ADDR_W:0]  rec_base,

  output logic                              wb_req,
  output logic [ENTRY_W-1:0]                wb_entry,
  output logic [127:0]                      wb_data,
  input  logic                              wb_gnt,

  input  logic [SLOT_W-1:0]                 rd_slot,

  output logic [15:0]                       cnt_mb_total,
  output logic [15:0]                       cnt_mb_marked,
  output logic [15:0]                       cnt_slices_marked,
  output logic [15:0]                       cnt_slices_dropped,
  output logic [15:0]                       cnt_slices_late
);

  localparam int CTXS    = 2 * LANES;
  localparam int CTX_W   = $clog2(CTXS);
  localparam int LANE_W  = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int READ_LATENCY = 4;

  // A slice whose first byte is this close to the egress is left unchanged,
  // because its first packet list entry is about to leave
  localparam logic [SLOT_W-1:0] HEAD_MARGIN = SLOT_W'(8);

  // --------------------------------------------------------------------------
  // Slice contexts
  // --------------------------------------------------------------------------
  logic [CTXS-1:0]                 busy;
  logic [CTXS-1:0]                 ended;
  logic [CTXS-1:0]                 found;
  logic [CTXS-1:0]                 aborted;
  logic [CTXS-1:0]                 finished;
  logic [CTXS-1:0]                 live;
  logic [CTXS-1:0]                 base_known;
  logic [CTXS-1:0][PL_IDX_W-1:0]   ctx_entry;
  logic [CTXS-1:0][7:0]            ctx_offset;
  logic [CTXS-1:0][STORE_ADDR_W:0] ctx_base;
  logic [CTXS-1:0][15:0]           ctx_bytes;
  logic [CTXS-1:0][SLOT_W-1:0]     ctx_stamp;
  logic [CTXS-1:0][PID_IDX_W-1:0]  ctx_pid;
  logic [CTXS-1:0][SPLITS_W-1:0]   ctx_splits;

  logic [LANES-1:0]                older;
  logic [LANES-1:0]                newest;
  logic [LANES-1:0]                release_lane;
  logic [LANES-1:0][CTX_W-1:0]     release_ctx;

  logic [LANES-1:0][STORE_ADDR_W:0] chase_ptr;
  logic [LANES-1:0]                 chase_wait;
  logic [LANES-1:0][CTX_W-1:0]      chase_ctx;
  logic [LANES-1:0]                 chase_issue;
  logic [LANES-1:0]                 chase_have;
  logic [LANES-1:0][CTX_W-1:0]      chase_pick;
  logic [LANES-1:0][READ_LATENCY-1:0] chase_tag;

  logic              engine_busy;
  logic [CTX_W-1:0]  engine_ctx;
  logic [LANE_W-1:0] engine_lane;
  logic              engine_start;
  logic              engine_clear;
  logic              engine_finish;
  logic              decide_done;
  logic              decide_seen;
  logic [11:0]       engine_timer;
  logic [LANES-1:0]  engine_port;
  logic              pop_ready;
  logic [CTX_W-1:0]  pop_ctx;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ctx_free[l] = !busy[2 * l] || !busy[2 * l + 1];
    end
  end

  // Hand-over, slice end and record base
  // A slice end belongs to the older open slice of the lane, because a lane
  // may take its next slice before the end of the last one arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= '0;
      ended      <= '0;
      found      <= '0;
      aborted    <= '0;
      finished   <= '0;
      live       <= '0;
      base_known <= '0;
      older      <= '0;
      newest     <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [CTX_W-1:0] free_slot;
        logic [CTX_W-1:0] end_slot;
        free_slot = CTX_W'(busy[2 * l] ? 2 * l + 1 : 2 * l);
        end_slot  = CTX_W'((busy[2 * l + int'(older[l])] && !ended[2 * l + int'(older[l])])
                           ? 2 * l + int'(older[l]) : 2 * l + int'(newest[l]));

        if (release_lane[l]) begin
          busy[release_ctx[l]] <= 1'b0;
          older[l]             <= ~older[l];
        end

        if (slice_start[l] && ctx_free[l]) begin
          busy[free_slot]       <= 1'b1;
          ended[free_slot]      <= 1'b0;
          found[free_slot]      <= 1'b0;
          aborted[free_slot]    <= 1'b0;
          finished[free_slot]   <= 1'b0;
          live[free_slot]       <= 1'b1;
          base_known[free_slot] <= 1'b0;
          newest[l]             <= free_slot[0];
          if (!busy[{free_slot[CTX_W-1:1], !free_slot[0]}] || release_lane[l]) begin
            older[l] <= free_slot[0];
          end
        end

        if (rec_base_valid[l]) begin
          base_known[2 * l + int'(newest[l])] <= 1'b1;
        end

        if (slice_end[l] && busy[end_slot] && !ended[end_slot]) begin
          ended[end_slot] <= 1'b1;
          if (slice_end_abort) begin
            aborted[end_slot] <= 1'b1;
          end
        end
      end

      for (int c = 0; c < CTXS; c++) begin
        if (busy[c] && rd_slot == ctx_stamp[c]) begin
          live[c] <= 1'b0;
        end
        if (lane_drop[c / 2] && newest[c / 2] == (c % 2 == 1) && busy[c] && ended[c] && !found[c]) begin
          finished[c] <= 1'b1;
        end
      end

      for (int l = 0; l < LANES; l++) begin
        if (chase_tag[l][READ_LATENCY-1] && st_rd_valid[l] && st_rd_data[l][63:60] != REC_MB) begin
          found[chase_ctx[l]] <= 1'b1;
          if (st_rd_data[l][63:60] == REC_END_ABORT) begin
            aborted[chase_ctx[l]] <= 1'b1;
          end
        end
      end

      // A slice whose head has left is given up at once
      if (pop_ready && !live[pop_ctx]) begin
        finished[pop_ctx] <= 1'b1;
      end
      if (engine_finish || engine_clear) begin
        finished[engine_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [CTX_W-1:0] free_slot;
      logic [CTX_W-1:0] end_slot;
      free_slot = CTX_W'(busy[2 * l] ? 2 * l + 1 : 2 * l);
      end_slot  = CTX_W'((busy[2 * l + int'(older[l])] && !ended[2 * l + int'(older[l])])
                         ? 2 * l + int'(older[l]) : 2 * l + int'(newest[l]));
      if (slice_start[l] && ctx_free[l]) begin
        ctx_entry[free_slot]  <= slice_info.start_entry;
        ctx_offset[free_slot] <= slice_info.start_offset;
        ctx_stamp[free_slot]  <= rd_slot - HEAD_MARGIN;
        ctx_pid[free_slot]    <= slice_info.pid_idx;
      end
      if (rec_base_valid[l]) begin
        ctx_base[2 * l + int'(newest[l])] <= rec_base[l];
      end
      if (slice_end[l] && !slice_end_abort) begin
        ctx_bytes[end_slot] <= slice_bytes;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Split runs
  // --------------------------------------------------------------------------
  // A linked run whose ES bytes start at its first byte begins inside a
  // packet, after a bubble. Each such run of an open slice adds SPLIT_LEAD
  // slots to the lead of the slice, because it costs the writer up to two
  // partial entries that no packet header pays for. The count saturates.
  logic split_seen;

  assign split_seen = pl_set_valid && pl_set_linked && pl_set_es_start == 8'd0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [CTX_W-1:0] free_slot;
      free_slot = CTX_W'(busy[2 * l] ? 2 * l + 1 : 2 * l);
      for (int k = 0; k < 2; k++) begin
        int c;
        c = 2 * l + k;
        if (slice_start[l] && ctx_free[l] && CTX_W'(c) == free_slot) begin
          ctx_splits[c] <= '0;
        end else if (busy[c] && !ended[c] && split_seen && pl_set_pid_idx == ctx_pid[c]
                     && !(&ctx_splits[c])) begin
          ctx_splits[c] <= ctx_splits[c] + SPLITS_W'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dropped slices
  // --------------------------------------------------------------------------
  // A slice whose head is about to leave before its records are complete can
  // no longer be rewritten, so its lane is told to stop. Only the lane's
  // newest slice is dropped, because an older one has its END record on the
  // way.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_drop <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [CTX_W-1:0] c;
        c = CTX_W'(2 * l + int'(newest[l]));
        lane_drop[l] <= busy[c] && ended[c] && !found[c] && !aborted[c] && !live[c]
                     && !finished[c] && !lane_drop[l];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release of contexts and store space
  // --------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [CTX_W-1:0] o;
      logic [CTX_W-1:0] y;
      o = CTX_W'(2 * l + int'(older[l]));
      y = CTX_W'(2 * l + int'(!older[l]));
      release_ctx[l]  = o;
      release_lane[l] = busy[o] && found[o] && (finished[o] || aborted[o])
                      && (!busy[y] || base_known[y])
                      && !(engine_busy && engine_ctx == o);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_free_ptr <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [CTX_W-1:0] y;
        y = CTX_W'(2 * l + int'(!older[l]));
        if (release_lane[l]) begin
          rec_free_ptr[l] <= busy[y] ? ctx_base[y] : chase_ptr[l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // END record chase
  // --------------------------------------------------------------------------
  // Each lane's record headers are followed through the store to find the
  // END record of its open slices. Engine reads of the same lane go first.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [CTX_W-1:0] o;
      logic [CTX_W-1:0] y;
      o = CTX_W'(2 * l + int'(older[l]));
      y = CTX_W'(2 * l + int'(!older[l]));
      chase_have[l] = 1'b1;
      chase_pick[l] = o;
      if (busy[o] && !found[o]) begin
        chase_pick[l] = o;
      end else if (busy[y] && !found[y] && base_known[y]) begin
        chase_pick[l] = y;
      end else begin
        chase_have[l] = 1'b0;
      end
      chase_issue[l] = chase_have[l] && !chase_wait[l] && chase_ptr[l] != rec_commit_ptr[l]
                     && !engine_port[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chase_ptr  <= '0;
      chase_wait <= '0;
      chase_tag  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        chase_tag[l] <= {chase_tag[l][READ_LATENCY-2:0], chase_issue[l]};
        if (chase_issue[l]) begin
          chase_wait[l] <= 1'b1;
          chase_ctx[l]  <= chase_pick[l];
        end
        if (chase_tag[l][READ_LATENCY-1] && st_rd_valid[l]) begin
          chase_wait[l] <= 1'b0;
          if (st_rd_data[l][63:60] == REC_MB) begin
            chase_ptr[l] <= chase_ptr[l] + 9'd3 + 9'(st_rd_data[l][16:10]);
          end else begin
            chase_ptr[l] <= chase_ptr[l] + 9'd1;
          end
        end else if (rec_base_valid[l] && !chase_wait[l]
                     && !(busy[2 * l + int'(!newest[l])] && !found[2 * l + int'(!newest[l])])) begin
          chase_ptr[l] <= rec_base[l];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready order
  // --------------------------------------------------------------------------
  // Hand-over order is the order of the slices' first bytes in the delay
  // line, so the oldest ready context is the one whose first byte leaves
  // first. first_of[i][j] (i < j) is set while context i was handed over
  // before context j.
  logic [CTXS-1:0][CTXS-1:0] first_of;
  logic [CTXS-1:0]           ready;
  logic [CTXS-1:0]           pick;

  function automatic logic handed_first(input logic [CTXS-1:0][CTXS-1:0] table_bits, input int i, input int j);
    return (i < j) ? table_bits[i][j] : !table_bits[j][i];
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      int c;
      c = busy[2 * l] ? 2 * l + 1 : 2 * l;
      if (slice_start[l] && ctx_free[l]) begin
        for (int j = 0; j < CTXS; j++) begin
          if (j > c) begin
            first_of[c][j] <= 1'b0;
          end
          if (j < c) begin
            first_of[j][c] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CTXS; c++) begin
      ready[c] = busy[c] && ended[c] && found[c] && !aborted[c] && !finished[c]
               && !(engine_busy && engine_ctx == CTX_W'(c));
    end
    pop_ctx = '0;
    for (int c = 0; c < CTXS; c++) begin
      pick[c] = ready[c];
      for (int j = 0; j < CTXS; j++) begin
        if (j != c && ready[j] && handed_first(first_of, j, c)) begin
          pick[c] = 1'b0;
        end
      end
      if (pick[c]) begin
        pop_ctx = CTX_W'(c);
      end
    end
  end

  assign pop_ready = !engine_busy && |ready;

  // --------------------------------------------------------------------------
  // Engine control
  // --------------------------------------------------------------------------
  // The timer bounds a slice at one pass of the delay line, after which its
  // bytes have left anyway.
  logic source_idle;
  logic merge_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy  <= 1'b0;
      engine_start <= 1'b0;
      decide_seen  <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      if (pop_ready && live[pop_ctx]) begin
        engine_busy  <= 1'b1;
        engine_start <= 1'b1;
      end else if (engine_finish || engine_clear) begin
        engine_busy <= 1'b0;
      end
      if (engine_start) begin
        decide_seen <= 1'b0;
      end else if (decide_done) begin
        decide_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_ready) begin
      engine_ctx  <= pop_ctx;
      engine_lane <= LANE_W'(pop_ctx >> 1);
    end
    if (engine_start) begin
      engine_timer <= '0;
    end else begin
      engine_timer <= engine_timer + 12'd1;
    end
  end

  assign engine_finish = engine_busy && !engine_start && decide_seen && source_idle && merge_idle;
  assign engine_clear  = engine_busy && !engine_start && &engine_timer;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  logic              clear_parts;
  logic [2:0][15:0]  keep_byte;
  logic [2:0]        keep_valid;
  logic [15:0]       lk_byte;
  logic              lk_hit;
  logic [13:0]       lk_addr;
  logic [7:0]        lk_left;
  logic [15:0]       engine_bytes;

  assign clear_parts  = engine_clear || engine_start;
  assign engine_bytes = ctx_bytes[engine_ctx];

  // The decision and the source share one walk, and the merge has its own,
  // so that each unit only needs the runs at its own place. The merge's
  // place trails the source's by the FIFO and by d, and with short runs the
  // bytes between them can lie in more runs than one walk holds.
  logic                src_walk_req;
  logic [PL_IDX_W-1:0] src_walk_idx;
  logic                src_walk_gnt;
  logic                mrg_walk_req;
  logic [PL_IDX_W-1:0] mrg_walk_idx;
  logic                mrg_walk_gnt;
  logic [2:0][15:0]    mrg_keep_byte;
  logic [2:0]          mrg_keep_valid;
  logic [15:0]         mrg_lk_byte;
  logic                mrg_lk_hit;
  logic [13:0]         mrg_lk_addr;
  logic [7:0]          mrg_lk_left;

  splicer_walk u_walk (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear_parts),
    .start        (engine_start),
    .start_entry  (ctx_entry[engine_ctx]),
    .start_offset (ctx_offset[engine_ctx]),
    .slice_bytes  (engine_bytes),
    .pl_rd_req    (src_walk_req),
    .pl_rd_idx    (src_walk_idx),
    .pl_rd_gnt    (src_walk_gnt),
    .pl_rd_entry  (pl_rd_entry),
    .keep_byte    (keep_byte),
    .keep_valid   (keep_valid),
    .lookup_byte  (lk_byte),
    .lookup_hit   (lk_hit),
    .lookup_addr  (lk_addr),
    .lookup_left  (lk_left)
  );

  splicer_walk u_merge_walk (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear_parts),
    .start        (engine_start),
    .start_entry  (ctx_entry[engine_ctx]),
    .start_offset (ctx_offset[engine_ctx]),
    .slice_bytes  (engine_bytes),
    .pl_rd_req    (mrg_walk_req),
    .pl_rd_idx    (mrg_walk_idx),
    .pl_rd_gnt    (mrg_walk_gnt),
    .pl_rd_entry  (pl_rd_entry),
    .keep_byte    (mrg_keep_byte),
    .keep_valid   (mrg_keep_valid),
    .lookup_byte  (mrg_lk_byte),
    .lookup_hit   (mrg_lk_hit),
    .lookup_addr  (mrg_lk_addr),
    .lookup_left  (mrg_lk_left)
  );

  // --------------------------------------------------------------------------
  // Packet-list port
  // --------------------------------------------------------------------------
  // The port is held for one walk until its grant, the merge's walk first.
  // The entry follows in the cycle after the grant, and only the walk that
  // was granted takes it.
  logic pl_locked;
  logic pl_lock_merge;
  logic pl_select_merge;

  assign pl_select_merge = pl_locked ? pl_lock_merge : mrg_walk_req;
  assign pl_rd_req       = pl_select_merge ? mrg_walk_req : src_walk_req;
  assign pl_rd_idx       = pl_select_merge ? mrg_walk_idx : src_walk_idx;
  assign mrg_walk_gnt    = pl_rd_gnt && pl_select_merge;
  assign src_walk_gnt    = pl_rd_gnt && !pl_select_merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      pl_locked <= 1'b0;
    end else begin
      pl_locked <= pl_rd_req && !pl_rd_gnt;
    end
    pl_lock_merge <= pl_select_merge;
  end

  logic              late;
  logic              near;

  logic              dec_rd_req;
  logic [7:0]        dec_rd_addr;
  logic              dec_rd_gnt;
  logic [63:0]       engine_data;
  logic              engine_valid;
  logic              dec_lk_req;
  logic [15:0]       dec_lk_byte;
  logic              dec_lk_gnt;
  logic [15:0]       dec_position;

  logic              src_valid;
  logic              src_pop;
  logic [1:0]        src_kind;
  logic              src_restart;
  logic [15:0]       src_first;
  logic [15:0]       src_last;
  logic [2:0]        src_pre_copy;

  logic              mrg_valid;
  logic              mrg_pop;
  logic [1:0]        mrg_kind;
  logic              mrg_restart;
  logic              mrg_fill;
  logic [15:0]       mrg_first;
  logic [2:0]        mrg_pre_copy;
  logic [6:0]        mrg_pre_skip;
  logic [15:0]       mrg_length;
  logic              mrg_edits;
  logic [2:0][11:0]  mrg_offset;
  logic [2:0][4:0]   mrg_old_len;
  logic [2:0][20:0]  mrg_code;
  logic [2:0][4:0]   mrg_code_len;

  logic              mb_decided;
  logic              mb_marked;
  logic              slice_marked;

  splicer_decide u_decide (
    .clk          (clk),
    .rst          (rst),
    .clear        (engine_clear),
    .mark_enable  (cfg_mark_enable),
    .late         (late),
    .start        (engine_start),
    .rec_base     (ctx_base[engine_ctx][STORE_ADDR_W-1:0]),
    .slice_bytes  (engine_bytes),
    .slice_splits (ctx_splits[engine_ctx]),
    .done         (decide_done),
    .rd_req       (dec_rd_req),
    .rd_addr      (dec_rd_addr),
    .rd_gnt       (dec_rd_gnt),
    .rd_valid     (engine_valid),
    .rd_data      (engine_data),
    .rd_slot      (rd_slot),
    .lk_req       (dec_lk_req),
    .lk_byte      (dec_lk_byte),
    .lk_gnt       (dec_lk_gnt),
    .lk_hit       (lk_hit),
    .lk_addr      (lk_addr),
    .position     (dec_position),
    .src_valid    (src_valid),
    .src_pop      (src_pop),
    .src_kind     (src_kind),
    .src_restart  (src_restart),
    .src_first    (src_first),
    .src_last     (src_last),
    .src_pre_copy (src_pre_copy),
    .mrg_valid    (mrg_valid),
    .mrg_pop      (mrg_pop),
    .mrg_kind     (mrg_kind),
    .mrg_restart  (mrg_restart),
    .mrg_fill     (mrg_fill),
    .mrg_first    (mrg_first),
    .mrg_pre_copy (mrg_pre_copy),
    .mrg_pre_skip (mrg_pre_skip),
    .mrg_length   (mrg_length),
    .mrg_edits    (mrg_edits),
    .mrg_offset   (mrg_offset),
    .mrg_old_len  (mrg_old_len),
    .mrg_code     (mrg_code),
    .mrg_code_len (mrg_code_len),
    .mb_decided   (mb_decided),
    .mb_marked    (mb_marked),
    .slice_marked (slice_marked)
  );

  logic               src_lk_req;
  logic [15:0]        src_lk_byte;
  logic               src_lk_gnt;
  logic               src_fetch_req;
  logic [ENTRY_W-1:0] src_fetch_entry;
  logic               src_fetch_gnt;
  logic               src_fetch_rvalid;
  logic               lit_req;
  logic [7:0]         lit_addr;
  logic               lit_valid;
  logic [8:0]         read_ptr;
  logic [255:0]       ring;
  logic [4:0]         push_count;
  logic [15:0]        src_position;

  splicer_source u_source (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear_parts),
    .cmd_valid    (src_valid),
    .cmd_pop      (src_pop),
    .cmd_kind     (src_kind),
    .cmd_restart  (src_restart),
    .cmd_first    (src_first),
    .cmd_last     (src_last),
    .cmd_pre_copy (src_pre_copy),
    .lk_req       (src_lk_req),
    .lk_byte      (src_lk_byte),
    .lk_gnt       (src_lk_gnt),
    .lk_hit       (lk_hit),
    .lk_addr      (lk_addr),
    .lk_left      (lk_left),
    .fetch_req    (src_fetch_req),
    .fetch_entry  (src_fetch_entry),
    .fetch_gnt    (src_fetch_gnt),
    .fetch_rvalid (src_fetch_rvalid),
    .fetch_rdata  (fetch_rdata),
    .lit_req      (lit_req),
    .lit_addr     (lit_addr),
    .lit_valid    (lit_valid),
    .lit_data     (engine_data),
    .read_ptr     (read_ptr),
    .ring         (ring),
    .push_count   (push_count),
    .position     (src_position),
    .idle         (source_idle)
  );

  logic               mrg_lk_req;
  logic               mrg_lk_gnt;
  logic               mrg_fetch_req;
  logic [ENTRY_W-1:0] mrg_fetch_entry;
  logic               mrg_fetch_gnt;
  logic               mrg_fetch_rvalid;
  logic [15:0]        mrg_position;

  splicer_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear_parts),
    .cmd_valid    (mrg_valid),
    .cmd_pop      (mrg_pop),
    .cmd_kind     (mrg_kind),
    .cmd_restart  (mrg_restart),
    .cmd_fill     (mrg_fill),
    .cmd_first    (mrg_first),
    .cmd_pre_copy (mrg_pre_copy),
    .cmd_pre_skip (mrg_pre_skip),
    .cmd_length   (mrg_length),
    .cmd_edits    (mrg_edits),
    .cmd_offset   (mrg_offset),
    .cmd_old_len  (mrg_old_len),
    .cmd_code     (mrg_code),
    .cmd_code_len (mrg_code_len),
    .slice_bytes  (engine_bytes),
    .lk_req       (mrg_lk_req),
    .lk_byte      (mrg_lk_byte),
    .lk_gnt       (mrg_lk_gnt),
    .lk_hit       (mrg_lk_hit),
    .lk_addr      (mrg_lk_addr),
    .lk_left      (mrg_lk_left),
    .ring         (ring),
    .push_count   (push_count),
    .read_ptr     (read_ptr),
    .fetch_req    (mrg_fetch_req),
    .fetch_entry  (mrg_fetch_entry),
    .fetch_gnt    (mrg_fetch_gnt),
    .fetch_rvalid (mrg_fetch_rvalid),
    .fetch_rdata  (fetch_rdata),
    .wb_req       (wb_req),
    .wb_entry     (wb_entry),
    .wb_data      (wb_data),
    .wb_gnt       (wb_gnt),
    .rd_slot      (rd_slot),
    .near         (near),
    .position     (mrg_position),
    .idle         (merge_idle)
  );

  // --------------------------------------------------------------------------
  // Byte lookup and run release
  // --------------------------------------------------------------------------
  // At the shared walk the source goes first, then the decision. A run is
  // released once it lies below every valid keep byte of its walk. The
  // source keeps bytes only while it has a command, and the decision's own
  // place covers the first byte of every command still to come.
  assign mrg_lk_gnt = mrg_lk_req;
  assign src_lk_gnt = src_lk_req;
  assign dec_lk_gnt = dec_lk_req && !src_lk_req;
  assign lk_byte    = src_lk_req ? src_lk_byte : dec_lk_byte;

  assign keep_byte  = {16'd0, src_position, dec_position};
  assign keep_valid = {1'b0, src_valid || !source_idle, 1'b1};

  assign mrg_keep_byte  = {mrg_position, 16'd0, 16'd0};
  assign mrg_keep_valid = 3'b100;

  // --------------------------------------------------------------------------
  // Egress guard
  // --------------------------------------------------------------------------
  // Once the entry being written comes near the egress, the rest of the
  // slice goes out unmarked.
  always_ff @(posedge clk) begin
    if (rst || engine_start) begin
      late <= 1'b0;
    end else if (engine_busy && near) begin
      late <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch port
  // --------------------------------------------------------------------------
  // The port is held for one requester until its grant, and read data comes
  // back in grant order.
  logic       fetch_locked;
  logic       lock_merge;
  logic       select_merge;
  logic [7:0] fetch_owner;
  logic [2:0] owner_head;
  logic [2:0] owner_tail;

  assign select_merge     = fetch_locked ? lock_merge : mrg_fetch_req;
  assign fetch_req        = select_merge ? mrg_fetch_req : src_fetch_req;
  assign fetch_entry      = select_merge ? mrg_fetch_entry : src_fetch_entry;
  assign src_fetch_gnt    = fetch_gnt && !select_merge;
  assign mrg_fetch_gnt    = fetch_gnt && select_merge;
  assign src_fetch_rvalid = fetch_rvalid && !fetch_owner[owner_head];
  assign mrg_fetch_rvalid = fetch_rvalid && fetch_owner[owner_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_locked <= 1'b0;
      owner_head   <= '0;
      owner_tail   <= '0;
    end else begin
      fetch_locked <= fetch_req && !fetch_gnt;
      if (fetch_gnt) begin
        owner_tail <= owner_tail + 3'd1;
      end
      if (fetch_rvalid) begin
        owner_head <= owner_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lock_merge <= select_merge;
    if (fetch_gnt) begin
      fetch_owner[owner_tail] <= select_merge;
    end
  end

  // --------------------------------------------------------------------------
  // Lane store ports
  // --------------------------------------------------------------------------
  // Literal words go before record headers, which go before the END chase.
  logic [READ_LATENCY-1:0] lit_tag;

  assign dec_rd_gnt = dec_rd_req && !lit_req;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      engine_port[l] = engine_busy && engine_lane == LANE_W'(l) && (lit_req || dec_rd_req);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      st_rd_req[l]   = engine_port[l] || chase_issue[l];
      st_rd_addr[l]  = !engine_port[l] ? chase_ptr[l][STORE_ADDR_W-1:0]
                     : lit_req ? lit_addr : dec_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_parts) begin
      lit_tag <= '0;
    end else begin
      lit_tag <= {lit_tag[READ_LATENCY-2:0], lit_req && engine_busy};
    end
  end

  assign engine_data  = st_rd_data[engine_lane];
  assign engine_valid = st_rd_valid[engine_lane];
  assign lit_valid    = lit_tag[READ_LATENCY-1] && engine_valid;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [LANE_W:0] drops;
  logic            late_seen;

  always_comb begin
    drops = '0;
    for (int l = 0; l < LANES; l++) begin
      drops = drops + (LANE_W+1)'(lane_drop[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_seen <= 1'b0;
    end else begin
      late_seen <= late;
    end
  end

  // A slice that the one-pass limit ends after its first write-back left
  // the line part-written, so it counts as late unless it already has.
  logic slice_written;

  always_ff @(posedge clk) begin
    if (rst || engine_start) begin
      slice_written <= 1'b0;
    end else if (wb_req && wb_gnt) begin
      slice_written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_mb_total       <= '0;
      cnt_mb_marked      <= '0;
      cnt_slices_marked  <= '0;
      cnt_slices_dropped <= '0;
      cnt_slices_late    <= '0;
    end else begin
      cnt_mb_total       <= cnt_mb_total + 16'(mb_decided);
      cnt_mb_marked      <= cnt_mb_marked + 16'(mb_marked);
      cnt_slices_marked  <= cnt_slices_marked + 16'(slice_marked);
      cnt_slices_dropped <= cnt_slices_dropped + 16'(drops);
      cnt_slices_late    <= cnt_slices_late + 16'(late && !late_seen || engine_clear && slice_written && !late);
    end
  end

endmodule
