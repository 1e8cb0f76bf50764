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
  input  logic [7:0]         end_addr,
  input  logic [6:0]         mb_count,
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
  input  logic [SLOT_W-1:0]  take_slot,
  input  logic [SLOT_W-1:0]  take_age,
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
  output logic               queue_empty,

  output logic               mb_decided,
  output logic               mb_marked,
  output logic               slice_marked
);

  localparam int RECS     = 4;
  localparam int CMDS     = 4;
  localparam int LATENCY  = 4;

  // Lead cycles of a macroblock beyond its store words
  localparam int MB_CYCLES = 5;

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
  // Entry 0 is the macroblock being decided and entry 1 the one after it.
  // The queue shifts down when entry 0 is decided, so reads and lookups in
  // flight carry an entry index that moves down with it.
  typedef struct packed {
    logic [16:0]       start;
    logic [12:0]       lit_len;
    logic [6:0]        lit_words;
    logic              markable;
    logic              is_end;
    logic [7:0]        addr;
    logic [3:0][10:0]  dc;
    logic [3:0]        up;
    logic [53:0]       offsets;
    logic [9:0]        need;
    logic [SLOT_W-1:0] slot;
  } record_t;

  record_t [RECS-1:0] rec;
  logic [RECS-1:0]    have_first;
  logic [RECS-1:0]    have_dc;
  logic [RECS-1:0]    have_offsets;
  logic [RECS-1:0]    have_slot;
  logic [2:0]         rec_count;

  logic               pop_record;
  logic               cur_ready;
  logic               next_ready;

  assign cur_ready  = have_first[0] && (rec[0].is_end || have_dc[0] && have_offsets[0]);
  assign next_ready = have_first[1] && (rec[1].is_end || have_dc[1]);

  // Store reads
  // The three header words of a record go out in consecutive store cycles.
  // The next record's first word goes out in the cycle this one's returns,
  // its address formed from the returning lit_words, and the END record is
  // read for its first word only. The distances to the next record and to
  // the END word are registered ahead, so the returning word meets one add
  // and one compare on its way to the store address.
  logic [7:0]         end_word;
  logic [9:0]         tail_cost;
  logic [7:0]         words_left;
  logic [9:0]         need_now;
  logic [7:0]         read_next;
  logic               read_wait;
  logic               read_stop;
  logic               w1_pending;
  logic               w2_pending;
  logic [7:0]         pend_addr;
  logic [1:0]         pend_slot;
  logic               end_next;
  logic [7:0]         after_header;
  logic [7:0]         end_gap;
  logic               chain;
  logic [7:0]         w0_addr;

  logic               issue_w0;
  logic               issue_w1;
  logic               issue_w2;
  logic [1:0]         alloc_slot;
  logic [1:0]         issue_slot;

  assign issue_w1 = w1_pending;
  assign issue_w2 = !w1_pending && w2_pending;
  assign issue_w0 = !w1_pending && !w2_pending && (!read_wait || chain) && !read_stop
                  && rec_count != 3'(RECS);

  assign rd_req  = issue_w1 || issue_w2 || issue_w0;
  assign rd_addr = issue_w1 ? pend_addr + 8'd1 : issue_w2 ? pend_addr + 8'd2 : w0_addr;

  assign alloc_slot = 2'(rec_count - 3'(pop_record));
  assign issue_slot = issue_w0 ? alloc_slot : pend_slot - 2'(pop_record);
  assign w0_addr    = chain ? after_header + 8'(rd_data[16:10]) : read_next;
  assign end_next   = chain ? end_gap == 8'(rd_data[16:10]) : read_next == end_word;
  assign words_left = end_word - w0_addr;
  assign need_now   = 10'(REWRITE_LEAD) + 10'(words_left) + tail_cost;

  logic [LATENCY-1:0]       tag_valid;
  logic [LATENCY-1:0][1:0]  tag_kind;
  logic [LATENCY-1:0][1:0]  tag_slot;

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-2:0], rd_req && rd_gnt};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= {tag_kind[LATENCY-2:0], issue_w1 ? TAG_W1 : issue_w2 ? TAG_W2 : TAG_W0};
    tag_slot[0] <= issue_slot;
    for (int i = 1; i < LATENCY; i++) begin
      tag_slot[i] <= tag_slot[i-1] - 2'(pop_record);
    end
  end

  logic       back;
  logic [1:0] back_kind;
  logic [1:0] back_slot;
  logic       back_w0;
  logic       back_w1;
  logic       back_w2;

  assign back      = tag_valid[LATENCY-1] && rd_valid;
  assign back_kind = tag_kind[LATENCY-1];
  assign back_slot = tag_slot[LATENCY-1] - 2'(pop_record);
  assign back_w0   = back && back_kind == TAG_W0;
  assign back_w1   = back && back_kind == TAG_W1;
  assign back_w2   = back && back_kind == TAG_W2;
  assign chain     = back_w0 && read_wait && rd_data[63:60] == REC_MB;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_stop  <= 1'b1;
      read_wait  <= 1'b0;
      w1_pending <= 1'b0;
      w2_pending <= 1'b0;
    end else if (start) begin
      read_stop  <= 1'b0;
      read_wait  <= 1'b0;
      w1_pending <= 1'b0;
      w2_pending <= 1'b0;
    end else begin
      if (back_w0) begin
        read_wait <= 1'b0;
        if (rd_data[63:60] != REC_MB) begin
          read_stop <= 1'b1;
        end
      end
      if (issue_w0 && rd_gnt) begin
        read_wait  <= 1'b1;
        read_stop  <= end_next;
        w1_pending <= !end_next;
        w2_pending <= !end_next;
      end
      if (issue_w1 && rd_gnt) begin
        w1_pending <= 1'b0;
      end
      if (issue_w2 && rd_gnt) begin
        w2_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_next <= rec_base;
      end_word  <= end_addr;
      tail_cost <= 10'(MB_CYCLES) * 10'(mb_count);
    end else begin
      if (back_w0) begin
        read_next <= w0_addr;
      end
      if (issue_w0 && rd_gnt && !end_next) begin
        tail_cost <= tail_cost - 10'(MB_CYCLES);
      end
    end
    if (issue_w0 && rd_gnt) begin
      after_header <= w0_addr + 8'd3;
      end_gap      <= end_word - w0_addr - 8'd3;
    end
    if (issue_w0 && rd_gnt) begin
      pend_addr <= w0_addr;
      pend_slot <= alloc_slot;
    end else begin
      pend_slot <= pend_slot - 2'(pop_record);
    end
  end

  // Lookups of the first byte
  // Each markable record's first byte is looked up once, ahead of its
  // decision, and its slot is kept for the lead. A lookup that misses is
  // repeated until the walk reaches the byte.
  logic       look_valid;
  logic [1:0] look_index;
  logic [1:0] look_target;
  logic       look_found;
  logic       look_any;
  logic [1:0] look_pick;

  assign lk_req      = look_valid;
  assign look_found  = look_valid && lk_gnt && lk_hit;
  assign look_target = look_index - 2'(pop_record);

  always_comb begin
    look_any  = 1'b0;
    look_pick = '0;
    for (int k = RECS - 1; k >= 0; k--) begin
      if (have_first[k] && !rec[k].is_end && rec[k].markable && !have_slot[k]) begin
        look_any  = 1'b1;
        look_pick = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      look_valid <= 1'b0;
    end else if (look_valid) begin
      if (look_found || pop_record && look_index == 2'd0) begin
        look_valid <= 1'b0;
      end
      look_index <= look_target;
    end else if (look_any && !pop_record) begin
      look_valid <= 1'b1;
      look_index <= look_pick;
      lk_byte    <= 16'(rec[look_pick].start >> 3);
    end
  end

  // Queue update
  // The shift comes first and the loads of this cycle land on the shifted
  // entries.
  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      rec_count    <= '0;
      have_first   <= '0;
      have_dc      <= '0;
      have_offsets <= '0;
      have_slot    <= '0;
    end else begin
      if (pop_record) begin
        have_first   <= have_first >> 1;
        have_dc      <= have_dc >> 1;
        have_offsets <= have_offsets >> 1;
        have_slot    <= have_slot >> 1;
      end
      if (back_w0) begin
        have_first[back_slot] <= 1'b1;
      end
      if (back_w1) begin
        have_dc[back_slot] <= 1'b1;
      end
      if (back_w2) begin
        have_offsets[back_slot] <= 1'b1;
      end
      if (look_found && !(pop_record && look_index == 2'd0)) begin
        have_slot[look_target] <= 1'b1;
      end
      rec_count <= rec_count + 3'(issue_w0 && rd_gnt) - 3'(pop_record);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_record) begin
      for (int k = 0; k < RECS - 1; k++) begin
        rec[k] <= rec[k+1];
      end
    end
    if (issue_w0 && rd_gnt) begin
      rec[alloc_slot].addr <= w0_addr;
      rec[alloc_slot].need <= need_now;
    end
    if (back_w0) begin
      rec[back_slot].start     <= rd_data[59:43];
      rec[back_slot].lit_len   <= rd_data[29:17];
      rec[back_slot].lit_words <= rd_data[16:10];
      rec[back_slot].markable  <= rd_data[9];
      rec[back_slot].is_end    <= rd_data[63:60] != REC_MB;
    end
    if (back_w1) begin
      rec[back_slot].dc <= rd_data[63:20];
      rec[back_slot].up <= rd_data[19:16];
    end
    if (back_w2) begin
      rec[back_slot].offsets <= {rd_data[63:58], rd_data[51:4]};
    end
    if (look_found && !(pop_record && look_index == 2'd0)) begin
      rec[look_target].slot <= lk_addr[13:2];
    end
  end

  // --------------------------------------------------------------------------
  // Lead
  // --------------------------------------------------------------------------
  // Macroblock n may be marked only if its first byte lies REWRITE_LEAD +
  // W(n) + 5 (M - n) slots or more ahead of the egress. The need is summed
  // when the record's first word is read, and the distance to the egress is
  // registered for entries 0 and 1 against the next cycle's rd_slot
  // (slot + ~rd_slot is slot - rd_slot - 1), so that a new entry 0 has its
  // lead in the cycle after the shift.
  // Slot numbers wrap, so a byte that has left would seem nearly a whole
  // line ahead. A slot less than take_age past take_slot has left and fails
  // the lead whatever its distance reads.
  logic             lead_ok;
  logic             lead_known;
  logic [1:0]       lead_fits;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [SLOT_W-1:0] ahead;
      logic [SLOT_W-1:0] since_take;
      ahead        = rec[k].slot + ~rd_slot;
      since_take   = rec[k].slot - take_slot;
      lead_fits[k] = have_slot[k] && ahead >= SLOT_W'(rec[k].need) && since_take >= take_age;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      lead_ok    <= 1'b0;
      lead_known <= 1'b0;
    end else if (pop_record) begin
      lead_ok    <= lead_fits[1];
      lead_known <= have_slot[1];
    end else begin
      lead_ok    <= lead_fits[0];
      lead_known <= have_slot[0];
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

  // State values of release 1.0 are kept, since the rate probe compares them
  typedef enum logic [2:0] {
    D_IDLE     = 3'd0,
    D_WAIT     = 3'd1,
    D_MARKED   = 3'd3,
    D_NEXT     = 3'd4,
    D_RULE     = 3'd5,
    D_UNMARKED = 3'd6
  } decide_state_t;

  decide_state_t state;

  // The lead reads the slot and need of entries 0 and 1 directly
  /* verilator lint_off UNUSEDSIGNAL */
  record_t           cur;
  /* verilator lint_on UNUSEDSIGNAL */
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
  logic              flags_ok;
  logic              candidate;
  logic              chosen;
  logic              go;
  logic              skip;
  logic [16:0]       length_orig;
  logic [16:0]       mb_end;
  logic [15:0]       cur_byte;
  logic [2:0]        byte_rest;
  logic              cmd_space;
  logic              emit;
  logic              emit_end;
  logic              emit_cmd;
  logic              settled;
  logic [2:0]        tail;

  assign cur         = rec[0];
  assign nxt         = rec[1];
  assign length_orig = nxt.start - cur.start;
  assign mb_end      = nxt.start - 17'd1;
  assign cur_byte    = 16'(cur.start >> 3);
  assign byte_rest   = 3'd0 - cur.start[2:0];

  // A macroblock is a candidate with both records markable and its lead
  // met. An inactive slice leaves any other macroblock in one cycle.
  assign flags_ok  = mark_enable && !late && cur.markable && (nxt.is_end || nxt.markable);
  assign candidate = flags_ok && lead_ok;
  assign go        = state == D_WAIT && cur_ready && !cur.is_end && next_ready && !(flags_ok && !lead_known);
  assign skip      = go && !active && !candidate;

  // Rules 1 to 3 of the decision
  // span_sum follows the operands, which hold from D_WAIT on. sum_first is
  // taken in D_NEXT with the correction of the marked version of n (zero
  // unless n-1 went out marked), sum_second in D_UNMARKED with that of n+1.
  logic signed [7:0]  corr_held;
  logic signed [19:0] span_sum;
  logic signed [19:0] sum_first;
  logic signed [19:0] sum_second;
  logic               rule_first;
  logic               rule_second;

  always_ff @(posedge clk) begin
    span_sum <= 20'(signed'({1'b0, d})) + 20'(signed'({1'b0, length_orig}))
              - 20'(signed'({1'b0, cur.lit_len}));
    if (state == D_NEXT) begin
      sum_first <= span_sum - (prev_marked ? 20'(corr_held) : 20'd0);
    end
    if (state == D_UNMARKED) begin
      sum_second <= sum_first - 20'(corr_held);
    end
  end

  assign rule_first  = sum_first >= 0 && sum_first <= 20'(D_MAX);
  assign rule_second = nxt.is_end || (sum_second >= 0 && sum_second <= 20'(D_MAX));

  decide_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      D_IDLE: begin
        if (start) begin
          state_next = D_WAIT;
        end
      end
      D_WAIT: begin
        if (emit_end) begin
          state_next = D_IDLE;
        end else if (go && !skip) begin
          state_next = prev_marked ? (candidate ? D_MARKED : D_NEXT) : (candidate ? D_NEXT : D_RULE);
        end
      end
      D_MARKED: begin
        state_next = D_NEXT;
      end
      D_NEXT: begin
        state_next = D_UNMARKED;
      end
      D_UNMARKED: begin
        state_next = D_RULE;
      end
      default: begin
        if (emit) begin
          state_next = D_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= D_IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      chosen <= candidate;
    end
  end

  assign marked = state == D_RULE && chosen && rule_first && rule_second;

  // --------------------------------------------------------------------------
  // Differential codes
  // --------------------------------------------------------------------------
  // Three pairs of encoders serve three steps: the marked version of n and
  // the unmarked version of n against the predictors after n-1, and the
  // unmarked version of n+1 against the predictors after a marked n. The
  // differentials are registered in the state before each step and the
  // encoders work in the step's state. D_WAIT sets up the marked version
  // after a marked macroblock and n+1 otherwise, whether or not n is a
  // candidate, so that the operand select is a register of its own; an
  // unmarked n after a marked one then passes through D_NEXT, which sets up
  // its unmarked version. The unmarked codes of n are held, while those of
  // the marked version are taken straight from the encoders in D_RULE,
  // whose operands are set up again from D_UNMARKED on.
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
  logic [2:0][20:0] code;
  logic [2:0][4:0]  code_len;
  logic [2:0][4:0]  old_len;
  logic signed [7:0] corr_unmarked;

  function automatic logic [10:0] stepped(input logic [10:0] base, input logic up);
    return up ? base + 11'd1 : base - 11'd1;
  endfunction

  function automatic logic signed [7:0] correction(input logic [2:0][4:0] new_lengths,
                                                   input logic [2:0][4:0] old_lengths);
    return 8'(new_lengths[0]) - 8'(old_lengths[0]) + 8'(new_lengths[1]) - 8'(old_lengths[1])
         + 8'(new_lengths[2]) - 8'(old_lengths[2]);
  endfunction

  // prev_marked changes with an emit, which leads to D_WAIT, and clears
  // with a start
  always_ff @(posedge clk) begin
    case (state_next)
      D_MARKED: operands <= OPERANDS_NEXT;
      D_NEXT:   operands <= OPERANDS_UNMARKED;
      D_WAIT:   operands <= (!start && (emit ? marked : prev_marked)) ? OPERANDS_MARKED : OPERANDS_NEXT;
      D_IDLE:   operands <= OPERANDS_NEXT;
      default:  operands <= OPERANDS_MARKED;
    endcase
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
    if (state == D_MARKED || state == D_NEXT) begin
      corr_held <= correction(new_len, enc_old_len);
    end
    if (state == D_UNMARKED) begin
      code     <= new_code;
      code_len <= new_len;
      old_len  <= enc_old_len;
    end
  end

  assign corr_unmarked = correction(code_len, old_len);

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
  logic [1:0]          src_head;
  logic [1:0]          mrg_head;
  logic [1:0]          cmd_tail;
  logic [2:0]          cmd_count;
  logic [2:0]          src_count;
  logic                push;

  // An unmarked macroblock of an inactive slice is left as it is and sends
  // no command.
  // A recoded macroblock that brings d back to zero inside a byte keeps the
  // slice active, because that byte may hold recoded bits that a restart
  // would overwrite with original ones. The next unmarked macroblock then
  // copies the rest of its own last byte and ends the stretch.
  assign settled   = !prev_marked && d == 10'd0;
  assign tail      = 3'd0 - nxt.start[2:0];

  assign cmd_space = cmd_count != 3'(CMDS);
  assign emit_end  = state == D_WAIT && cur_ready && cur.is_end && cmd_space;
  assign emit_cmd  = cur.is_end || marked || active;
  assign emit      = emit_end || state == D_RULE && (cmd_space || !emit_cmd);
  assign push      = emit && emit_cmd;

  always_comb begin
    fresh          = '0;
    fresh.restart  = !active;
    fresh.edits    = prev_marked;
    fresh.old_len  = marked ? enc_old_len : old_len;
    fresh.code     = marked ? new_code : code;
    fresh.code_len = marked ? new_len : code_len;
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
      fresh.offset   = {cur.offsets[11:0], cur.offsets[35:24], 6'd0, cur.offsets[53:48]};
    end else begin
      fresh.kind     = CMD_UNMARKED;
      fresh.restart  = 1'b0;
      fresh.first    = (cursor > cur_byte) ? cursor : cur_byte;
      fresh.last     = 16'(mb_end >> 3);
      fresh.pre_skip = prev_marked ? 7'(pad) + 7'(cur.start[2:0]) : 7'd0;
      fresh.length   = 16'(length_orig) + (settled ? 16'(tail) : 16'd0);
      fresh.offset   = {cur.offsets[23:12], cur.offsets[47:36], 6'd0, cur.offsets[53:48]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      src_head  <= '0;
      mrg_head  <= '0;
      cmd_tail  <= '0;
      cmd_count <= '0;
      src_count <= '0;
    end else begin
      if (push) begin
        cmd_tail <= cmd_tail + 2'd1;
      end
      if (src_pop) begin
        src_head <= src_head + 2'd1;
      end
      if (mrg_pop) begin
        mrg_head <= mrg_head + 2'd1;
      end
      cmd_count <= cmd_count + 3'(push) - 3'(mrg_pop);
      src_count <= src_count + 3'(push) - 3'(src_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      cmd[cmd_tail] <= fresh;
    end
  end

  assign src_valid    = src_count != 3'd0;
  assign src_kind     = cmd[src_head].kind;
  assign src_restart  = cmd[src_head].restart;
  assign src_first    = cmd[src_head].first;
  assign src_last     = cmd[src_head].last;
  assign src_pre_copy = cmd[src_head].pre_copy;

  assign mrg_valid    = cmd_count != 3'd0;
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
  assign queue_empty  = cmd_count == 3'd0;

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
        d      <= prev_marked ? d - 10'(corr_unmarked) : d;
        active <= prev_marked ? d != 10'(corr_unmarked) || tail != 3'd0 : d != 10'd0;
        cursor <= 16'(mb_end >> 3) + 16'd1;
      end
    end
  end

  // The lowest byte the decision may still look up
  always_ff @(posedge clk) begin
    if (rst || clear || start) begin
      position <= '0;
    end else if (have_first[0] && !cur.is_end) begin
      position <= cur_byte;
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
