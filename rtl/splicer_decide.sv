// ============================================================================
// splicer_decide.sv : record reader, macroblock decisions and commands
// ============================================================================
module splicer_decide
  import wme_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               mark_enable,
  input  logic               late,

  input  logic               start,
  input  logic [7:0]         rec_base,
  input  logic [15:0]        slice_bytes,
  input  logic [SPLITS_W-1:0] slice_splits,
  output logic               done,

  output logic               rd_req,
  output logic [7:0]         rd_addr,
  input  logic               rd_gnt,
  input  logic               rd_valid,
  // Bits 15:0 of the second header word and 3:0 of the third are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [SLOT_W-1:0]  rd_slot,
  output logic               lk_req,
  output logic [15:0]        lk_byte,
  input  logic               lk_gnt,
  input  logic               lk_hit,
  // The lead needs only the slot of the byte
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]        lk_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        position,

  // Command queue, source side
  output logic               src_valid,
  input  logic               src_pop,
  output logic [1:0]         src_kind,
  output logic               src_restart,
  output logic [15:0]        src_first,
  output logic [15:0]        src_last,
  output logic [2:0]         src_pre_copy,

  // Command queue, merger side
  output logic               mrg_valid,
  input  logic               mrg_pop,
  output logic [1:0]         mrg_kind,
  output logic               mrg_restart,
  output logic               mrg_fill,
  output logic [15:0]        mrg_first,
  output logic [2:0]         mrg_pre_copy,
  output logic [6:0]         mrg_pre_skip,
  output logic [15:0]        mrg_length,
  output logic               mrg_edits,
  output logic [2:0][11:0]   mrg_offset,
  output logic [2:0][4:0]    mrg_old_len,
  output logic [2:0][20:0]   mrg_code,
  output logic [2:0][4:0]    mrg_code_len,

  output logic               mb_decided,
  output logic               mb_marked,
  output logic               slice_marked
);

  localparam int RECS     = 3;
  localparam int CMDS     = 2;
  localparam int LATENCY  = 4;

  localparam logic [1:0] CMD_MARKED   = 2'd0;
  localparam logic [1:0] CMD_UNMARKED = 2'd1;
  localparam logic [1:0] CMD_END      = 2'd2;

  // Tag of a store read: first, second or third header word
  localparam logic [1:0] TAG_W0 = 2'd0;
  localparam logic [1:0] TAG_W1 = 2'd1;
  localparam logic [1:0] TAG_W2 = 2'd2;

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [16:0]       start;
    logic [12:0]       lit_len;
    logic [6:0]        lit_words;
    logic              markable;
    logic              is_end;
    logic [7:0]        addr;
    logic [3:0][10:0]  dc;
    logic [3:0]        up;
  } record_t;

  record_t [RECS-1:0] rec;
  logic [RECS-1:0]    have_first;
  logic [RECS-1:0]    have_dc;
  logic [1:0]         rec_head;
  logic [1:0]         rec_tail;
  logic [1:0]         rec_count;

  logic [7:0]         read_next;
  logic               read_wait;
  logic               read_stop;
  logic               w1_pending;
  logic [7:0]         w1_addr;
  logic [1:0]         w1_slot;
  logic               w2_pending;
  logic               w2_wait;
  logic [LATENCY-1:0]            tag_valid;
  logic [LATENCY-1:0][1:0]       tag_kind;
  logic [LATENCY-1:0][1:0]       tag_slot;

  logic               issue_w0;
  logic               issue_w1;
  logic               issue_w2;
  logic               pop_record;
  logic [1:0]         next_slot;
  logic               cur_ready;
  logic               next_ready;

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'(RECS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  assign next_slot  = slot_after(rec_head);
  assign cur_ready  = rec_count != 2'd0 && have_first[rec_head] && (have_dc[rec_head] || rec[rec_head].is_end);
  assign next_ready = rec_count > 2'd1 && have_first[next_slot] && (have_dc[next_slot] || rec[next_slot].is_end);

  // Reads: the third word of the current record first, then a pending
  // second word, then the next record's first word.
  assign issue_w2 = w2_pending;
  assign issue_w1 = !w2_pending && w1_pending;
  assign issue_w0 = !w2_pending && !w1_pending && !read_wait && !read_stop && rec_count != 2'(RECS);

  assign rd_req  = issue_w2 || issue_w1 || issue_w0;
  assign rd_addr = issue_w2 ? rec[rec_head].addr + 8'd2 : issue_w1 ? w1_addr : read_next;

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-2:0], rd_req && rd_gnt};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= {tag_kind[LATENCY-2:0], issue_w2 ? TAG_W2 : issue_w1 ? TAG_W1 : TAG_W0};
    tag_slot <= {tag_slot[LATENCY-2:0], issue_w1 ? w1_slot : rec_tail};
  end

  logic       back;
  logic [1:0] back_kind;
  logic [1:0] back_slot;

  assign back      = tag_valid[LATENCY-1] && rd_valid;
  assign back_kind = tag_kind[LATENCY-1];
  assign back_slot = tag_slot[LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      rec_head   <= '0;
      rec_tail   <= '0;
      rec_count  <= '0;
      have_first <= '0;
      have_dc    <= '0;
      read_wait  <= 1'b0;
      read_stop  <= 1'b0;
      w1_pending <= 1'b0;
    end else begin
      if (issue_w0 && rd_gnt) begin
        read_wait  <= 1'b1;
        w1_pending <= 1'b1;
        w1_addr    <= read_next + 8'd1;
        w1_slot    <= rec_tail;
        rec_tail   <= slot_after(rec_tail);
      end else if (issue_w1 && rd_gnt) begin
        w1_pending <= 1'b0;
      end
      if (back && back_kind == TAG_W0) begin
        read_wait              <= 1'b0;
        have_first[back_slot]  <= 1'b1;
        if (rd_data[63:60] != REC_MB) begin
          read_stop <= 1'b1;
        end
      end
      if (back && back_kind == TAG_W1) begin
        have_dc[back_slot] <= 1'b1;
      end
      if (pop_record) begin
        have_first[rec_head] <= 1'b0;
        have_dc[rec_head]    <= 1'b0;
        rec_head             <= next_slot;
      end
      rec_count <= rec_count + 2'(issue_w0 && rd_gnt) - 2'(pop_record);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_next <= rec_base;
    end else if (back && back_kind == TAG_W0) begin
      read_next <= read_next + 8'd3 + 8'(rd_data[16:10]);
    end
    if (issue_w0 && rd_gnt) begin
      rec[rec_tail].addr <= read_next;
    end
    if (back && back_kind == TAG_W0) begin
      rec[back_slot].start     <= rd_data[59:43];
      rec[back_slot].lit_len   <= rd_data[29:17];
      rec[back_slot].lit_words <= rd_data[16:10];
      rec[back_slot].markable  <= rd_data[9];
      rec[back_slot].is_end    <= rd_data[63:60] != REC_MB;
    end
    if (back && back_kind == TAG_W1) begin
      rec[back_slot].dc <= rd_data[63:20];
      rec[back_slot].up <= rd_data[19:16];
    end
  end

  // --------------------------------------------------------------------------
  // Decision sequence
  // --------------------------------------------------------------------------
  // DC index: 3 first luminance, 2 last luminance, 1 Cb, 0 Cr (word order)
  localparam int DC_Y_FIRST = 3;
  localparam int DC_Y_LAST  = 2;
  localparam int DC_CB      = 1;
  localparam int DC_CR      = 0;

  typedef enum logic [2:0] {
    D_IDLE,
    D_WAIT,
    D_LEAD,
    D_MARKED,
    D_NEXT,
    D_RULE,
    D_UNMARKED,
    D_EMIT
  } decide_state_t;

  decide_state_t state;

  record_t           cur;
  // Of the next record the decision uses its start, kind, markability and
  // first differential values only
  /* verilator lint_off UNUSEDSIGNAL */
  record_t           nxt;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              active;
  logic              prev_marked;
  logic              any_marked;
  logic [9:0]        d;
  logic [15:0]       cursor;
  logic [5:0]        pad;
  logic [2:0][10:0]  pred_dc;
  logic [2:0]        pred_up;
  logic              marked;
  logic              lead_ok;
  logic              candidate;
  logic              skip;
  logic [16:0]       length_orig;
  logic [16:0]       mb_end;
  logic [15:0]       cur_byte;
  logic [2:0]        byte_rest;
  logic              cmd_space;
  logic              emit;
  logic              emit_end;

  logic signed [7:0] corr_sum;
  logic [2:0][20:0]  code;
  logic [2:0][4:0]   code_len;
  logic [2:0][4:0]   old_len;
  logic [53:0]       offsets;
  logic              emit_cmd;
  logic              settled;
  logic [2:0]        tail;

  assign cur         = rec[rec_head];
  assign nxt         = rec[next_slot];
  assign length_orig = nxt.start - cur.start;
  assign mb_end      = nxt.start - 17'd1;
  assign cur_byte    = 16'(cur.start >> 3);
  assign byte_rest   = 3'd0 - cur.start[2:0];

  // A macroblock can be marked only with both records markable; without
  // that, an inactive slice skips it in one cycle.
  assign candidate = mark_enable && !late && cur.markable && (nxt.is_end || nxt.markable);
  assign skip      = state == D_WAIT && cur_ready && !cur.is_end && next_ready && !active && !candidate;

  assign lk_req  = state == D_LEAD;
  assign lk_byte = cur_byte;

  // Rules 1 to 3 of the decision
  // The spans of n are summed in every cycle from operands that hold from
  // D_WAIT on. In D_NEXT corr_sum is the correction of the marked version
  // of n (zero unless n-1 went out marked), and in D_RULE that of n+1.
  logic signed [19:0] span_sum;
  logic signed [19:0] sum_first;
  logic signed [19:0] sum_second;
  logic               rule_first;
  logic               rule_second;

  always_ff @(posedge clk) begin
    span_sum <= 20'(signed'({1'b0, d})) + 20'(signed'({1'b0, length_orig}))
              - 20'(signed'({1'b0, cur.lit_len}));
    if (state == D_NEXT) begin
      sum_first <= span_sum - (prev_marked ? 20'(corr_sum) : 20'd0);
    end
  end

  assign sum_second  = sum_first - 20'(corr_sum);
  assign rule_first  = sum_first >= 0 && sum_first <= 20'(D_MAX);
  assign rule_second = nxt.is_end || (sum_second >= 0 && sum_second <= 20'(D_MAX));

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= D_IDLE;
    end else begin
      case (state)
        D_IDLE: begin
          if (start) begin
            state <= D_WAIT;
          end
        end
        D_WAIT: begin
          if (cur_ready && cur.is_end) begin
            state <= D_EMIT;
          end else if (cur_ready && next_ready && (active || candidate)) begin
            state <= candidate ? D_LEAD : prev_marked ? D_UNMARKED : D_EMIT;
          end
        end
        D_LEAD: begin
          if (lk_gnt && lk_hit) begin
            state <= prev_marked ? D_MARKED : D_NEXT;
          end
        end
        D_MARKED: begin
          state <= D_NEXT;
        end
        D_NEXT: begin
          state <= D_RULE;
        end
        D_RULE: begin
          state <= (prev_marked && !(lead_ok && rule_first && rule_second)) ? D_UNMARKED : D_EMIT;
        end
        D_UNMARKED: begin
          state <= D_EMIT;
        end
        default: begin
          if (emit) begin
            state <= cur.is_end ? D_IDLE : D_WAIT;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Lead
  // --------------------------------------------------------------------------
  // Macroblock n may be marked only if every later byte of the slice can be
  // written, at one byte a cycle after REWRITE_LEAD slots and SPLIT_LEAD
  // slots for each split run of the slice, before the egress reaches the
  // first byte of n. The constant part is summed once at the start.
  // The lookup result and the egress slot are held for one cycle and
  // compared in the next, which is D_MARKED or D_NEXT, ahead of D_RULE.
  logic              lead_check;
  logic              lead_hit;
  logic [SLOT_W-1:0] lead_slot;
  logic [SLOT_W-1:0] lead_egress;
  logic [SLOT_W-1:0] ahead;
  logic [16:0]       need;
  logic [16:0]       need_base;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lead_check <= 1'b0;
    end else begin
      lead_check <= state == D_LEAD && lk_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (state == D_LEAD && lk_gnt) begin
      lead_hit    <= lk_hit;
      lead_slot   <= lk_addr[13:2];
      lead_egress <= rd_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      need_base <= 17'(REWRITE_LEAD) + 17'(slice_bytes) + 17'(slice_splits) * 17'(SPLIT_LEAD);
    end
  end

  assign ahead = lead_slot - lead_egress;
  assign need  = need_base - 17'(cur_byte);

  always_ff @(posedge clk) begin
    if (lead_check) begin
      lead_ok <= lead_hit && 17'(ahead) >= need;
    end
  end

  // --------------------------------------------------------------------------
  // Differential codes
  // --------------------------------------------------------------------------
  // Three pairs of encoders serve three steps: the marked version of n and
  // the unmarked version of n against the predictors after n-1, and the
  // unmarked version of n+1 against the predictors after a marked n.
  // The differentials are registered in the cycle before each step
  // (D_MARKED, D_NEXT, D_UNMARKED), the code lengths at its end, and the
  // correction is summed from those lengths in the state that uses it.
  // D_MARKED follows D_LEAD of a slice after a marked macroblock, D_NEXT
  // follows D_LEAD or D_MARKED, and D_UNMARKED follows D_WAIT or D_RULE, so
  // the state before each step selects its operands. Those operands hold
  // from D_WAIT until the record is popped.
  typedef enum logic [1:0] {
    OPERANDS_UNMARKED,
    OPERANDS_MARKED,
    OPERANDS_NEXT
  } operands_t;

  operands_t        operands;
  logic [2:0][10:0] value;
  logic [2:0][10:0] pred_new;
  logic [2:0][10:0] pred_old;
  logic [2:0][11:0] new_diff;
  logic [2:0][11:0] old_diff;
  logic [2:0][20:0] new_code;
  logic [2:0][4:0]  new_len;
  logic [2:0][4:0]  enc_old_len;
  logic [2:0][4:0]  new_len_held;
  logic [2:0][4:0]  old_len_held;

  function automatic logic [10:0] stepped(input logic [10:0] base, input logic up);
    return up ? base + 11'd1 : base - 11'd1;
  endfunction

  always_comb begin
    if (state == D_LEAD && prev_marked) begin
      operands = OPERANDS_MARKED;
    end else if (state == D_LEAD || state == D_MARKED) begin
      operands = OPERANDS_NEXT;
    end else begin
      operands = OPERANDS_UNMARKED;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      int first;
      int after;
      first = (k == 0) ? DC_Y_FIRST : (k == 1) ? DC_CB : DC_CR;
      after = (k == 0) ? DC_Y_LAST : (k == 1) ? DC_CB : DC_CR;
      if (operands == OPERANDS_NEXT) begin
        value[k]    = nxt.dc[first];
        pred_new[k] = stepped(cur.dc[after], cur.up[after]);
        pred_old[k] = cur.dc[after];
      end else begin
        value[k]    = (operands == OPERANDS_MARKED) ? stepped(cur.dc[first], cur.up[first]) : cur.dc[first];
        pred_new[k] = stepped(pred_dc[k], pred_up[k]);
        pred_old[k] = pred_dc[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      new_diff[k] <= 12'(value[k]) - 12'(pred_new[k]);
      old_diff[k] <= 12'(value[k]) - 12'(pred_old[k]);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_code
    logic [20:0] old_code_unused;

    dc_vlc_encode u_new (
      .diff   (new_diff[k]),
      .chroma (k != 0),
      .code   (new_code[k]),
      .len    (new_len[k])
    );

    dc_vlc_encode u_old (
      .diff   (old_diff[k]),
      .chroma (k != 0),
      .code   (old_code_unused),
      .len    (enc_old_len[k])
    );
  end

  always_ff @(posedge clk) begin
    if (state == D_MARKED || state == D_NEXT || state == D_UNMARKED) begin
      new_len_held <= new_len;
      old_len_held <= enc_old_len;
    end
  end

  assign corr_sum = 8'(new_len_held[0]) - 8'(old_len_held[0]) + 8'(new_len_held[1]) - 8'(old_len_held[1])
                  + 8'(new_len_held[2]) - 8'(old_len_held[2]);

  always_ff @(posedge clk) begin
    if (state == D_WAIT) begin
      marked <= 1'b0;
    end
    if (state == D_MARKED || state == D_UNMARKED) begin
      code     <= new_code;
      code_len <= new_len;
      old_len  <= enc_old_len;
    end
    if (state == D_RULE) begin
      marked <= lead_ok && rule_first && rule_second;
    end
  end

  // --------------------------------------------------------------------------
  // Third header word
  // --------------------------------------------------------------------------
  // Offsets are needed only where the first differentials are recoded, so
  // the word is read once the macroblock is known to follow a marked one.
  // The luminance offset is the same in both versions.
  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      w2_pending <= 1'b0;
      w2_wait    <= 1'b0;
    end else begin
      if (state == D_WAIT && cur_ready && !cur.is_end && next_ready && prev_marked) begin
        w2_pending <= 1'b1;
        w2_wait    <= 1'b1;
      end else if (issue_w2 && rd_gnt) begin
        w2_pending <= 1'b0;
      end
      if (back && back_kind == TAG_W2) begin
        w2_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (back && back_kind == TAG_W2) begin
      offsets <= {rd_data[63:58], rd_data[51:4]};
    end
  end

  // --------------------------------------------------------------------------
  // Command queue
  // --------------------------------------------------------------------------
  // Each command is held once. The source and the merger read it through
  // their own head pointers, and the entry frees when the merger pops it.
  // The merger never passes the source, because it waits for the source's
  // bits, and the source pops an END command at once.
  typedef struct packed {
    logic [1:0]        kind;
    logic              restart;
    logic              fill;
    logic [15:0]       first;
    logic [15:0]       last;
    logic [2:0]        pre_copy;
    logic [6:0]        pre_skip;
    logic [15:0]       length;
    logic              edits;
    logic [2:0][11:0]  offset;
    logic [2:0][4:0]   old_len;
    logic [2:0][20:0]  code;
    logic [2:0][4:0]   code_len;
  } command_t;

  command_t [CMDS-1:0] cmd;
  command_t            fresh;
  logic                src_head;
  logic                mrg_head;
  logic                cmd_tail;
  logic [1:0]          cmd_count;
  logic [1:0]          src_count;

  // An unmarked macroblock of an inactive slice is left as it is and sends
  // no command.
  // A recoded macroblock that brings d back to zero inside a byte keeps the
  // slice active, because that byte may hold recoded bits that a restart
  // would overwrite with original ones. The next unmarked macroblock then
  // copies the rest of its own last byte and ends the stretch.
  assign settled   = !prev_marked && d == 10'd0;
  assign tail      = 3'd0 - nxt.start[2:0];

  assign cmd_space = cmd_count != 2'(CMDS);
  assign emit_cmd  = cur.is_end || marked || active;
  assign emit      = state == D_EMIT && !w2_wait && (cmd_space || !emit_cmd);
  assign emit_end  = emit && cur.is_end;

  always_comb begin
    fresh          = '0;
    fresh.restart  = !active;
    fresh.edits    = prev_marked;
    fresh.old_len  = old_len;
    fresh.code     = code;
    fresh.code_len = code_len;
    fresh.offset   = '0;
    // An active slice that ends inside a byte needs fill even with d = 0,
    // because the rest of that byte has not been written
    if (cur.is_end) begin
      fresh.kind = CMD_END;
      fresh.fill = d != 10'd0 || active && cur.start[2:0] != 3'd0;
    end else if (marked) begin
      fresh.kind     = CMD_MARKED;
      fresh.first    = cur_byte;
      fresh.last     = {1'b0, cur.lit_words, cur.addr + 8'd3};
      fresh.pre_copy = active ? 3'd0 : cur.start[2:0];
      fresh.pre_skip = prev_marked ? 7'(pad) : 7'(byte_rest);
      fresh.length   = 16'(cur.lit_len);
      fresh.offset   = {offsets[11:0], offsets[35:24], 6'd0, offsets[53:48]};
    end else begin
      fresh.kind     = CMD_UNMARKED;
      fresh.restart  = 1'b0;
      fresh.first    = (cursor > cur_byte) ? cursor : cur_byte;
      fresh.last     = 16'(mb_end >> 3);
      fresh.pre_skip = prev_marked ? 7'(pad) + 7'(cur.start[2:0]) : 7'd0;
      fresh.length   = 16'(length_orig) + (settled ? 16'(tail) : 16'd0);
      fresh.offset   = {offsets[23:12], offsets[47:36], 6'd0, offsets[53:48]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      src_head  <= 1'b0;
      mrg_head  <= 1'b0;
      cmd_tail  <= 1'b0;
      cmd_count <= '0;
      src_count <= '0;
    end else begin
      if (emit && emit_cmd) begin
        cmd_tail <= !cmd_tail;
      end
      if (src_pop) begin
        src_head <= !src_head;
      end
      if (mrg_pop) begin
        mrg_head <= !mrg_head;
      end
      cmd_count <= cmd_count + 2'(emit && emit_cmd) - 2'(mrg_pop);
      src_count <= src_count + 2'(emit && emit_cmd) - 2'(src_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (emit && emit_cmd) begin
      cmd[cmd_tail] <= fresh;
    end
  end

  assign src_valid    = src_count != 2'd0;
  assign src_kind     = cmd[src_head].kind;
  assign src_restart  = cmd[src_head].restart;
  assign src_first    = cmd[src_head].first;
  assign src_last     = cmd[src_head].last;
  assign src_pre_copy = cmd[src_head].pre_copy;

  assign mrg_valid    = cmd_count != 2'd0;
  assign mrg_kind     = cmd[mrg_head].kind;
  assign mrg_restart  = cmd[mrg_head].restart;
  assign mrg_fill     = cmd[mrg_head].fill;
  assign mrg_first    = cmd[mrg_head].first;
  assign mrg_pre_copy = cmd[mrg_head].pre_copy;
  assign mrg_pre_skip = cmd[mrg_head].pre_skip;
  assign mrg_length   = cmd[mrg_head].length;
  assign mrg_edits    = cmd[mrg_head].edits;
  assign mrg_offset   = cmd[mrg_head].offset;
  assign mrg_old_len  = cmd[mrg_head].old_len;
  assign mrg_code     = cmd[mrg_head].code;
  assign mrg_code_len = cmd[mrg_head].code_len;

  // --------------------------------------------------------------------------
  // Slice state
  // --------------------------------------------------------------------------
  assign pop_record = skip || (emit && !cur.is_end);

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      active      <= 1'b0;
      prev_marked <= 1'b0;
      any_marked  <= 1'b0;
      d           <= '0;
      cursor      <= '0;
    end else if (emit && !cur.is_end) begin
      prev_marked <= marked;
      any_marked  <= any_marked || marked;
      if (marked) begin
        d      <= sum_first[9:0];
        pad    <= 6'd0 - cur.lit_len[5:0];
        active <= 1'b1;
        if (!active && cur.start[2:0] != 3'd0) begin
          cursor <= cur_byte + 16'd1;
        end
      end else begin
        d      <= prev_marked ? d - 10'(corr_sum) : d;
        active <= prev_marked ? d != 10'(corr_sum) || tail != 3'd0 : d != 10'd0;
        cursor <= 16'(mb_end >> 3) + 16'd1;
      end
    end
  end

  // The lowest byte the decision may still look up. From the END record on
  // it looks up none, so it holds no run that the source still needs.
  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      position <= '0;
    end else if (cur_ready) begin
      position <= cur.is_end ? slice_bytes : cur_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_record) begin
      pred_dc <= {cur.dc[DC_CR], cur.dc[DC_CB], cur.dc[DC_Y_LAST]};
      pred_up <= {cur.up[DC_CR], cur.up[DC_CB], cur.up[DC_Y_LAST]};
    end
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_decided   <= 1'b0;
      mb_marked    <= 1'b0;
      slice_marked <= 1'b0;
      done         <= 1'b0;
    end else begin
      mb_decided   <= pop_record;
      mb_marked    <= emit && !cur.is_end && marked;
      slice_marked <= emit && !cur.is_end && marked && !any_marked;
      done         <= !clear && emit_end;
    end
  end

endmodule
