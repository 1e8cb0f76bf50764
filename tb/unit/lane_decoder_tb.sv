// ============================================================================
// lane_decoder_tb.sv : unit bench for the lane fetch and decoder
// ============================================================================
`include "tb/check/lane_elem_check.sv"

module lane_decoder_tb;
  import wme_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and stimulus files
  // --------------------------------------------------------------------------
  localparam int CASE_WORDS    = 8;
  localparam int MAX_CASES     = 64;
  localparam int MAX_LIST      = 1024;
  localparam int MAX_LINES     = 8192;
  localparam int MAX_ELEMS     = 32768;
  localparam int FETCH_LATENCY = 4;
  localparam int CASE_TIMEOUT  = 500000;

  // End modes of a case
  localparam int END_NORMAL      = 0;
  localparam int END_ABORT_PULSE = 1;
  localparam int END_LANE_DROP   = 2;
  localparam int END_SYNTAX      = 3;

  logic [31:0]  count_word [1];
  logic [31:0]  case_table [MAX_CASES*CASE_WORDS];
  logic [63:0]  list_words [MAX_LIST];
  logic [127:0] line_words [MAX_LINES];
  logic [83:0]  expect_words [MAX_ELEMS];
  string        case_dir;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases/unit_lane";
    end
    $readmemh({case_dir, "/count.hex"}, count_word);
    $readmemh({case_dir, "/cases.hex"}, case_table);
    $readmemh({case_dir, "/list.hex"}, list_words);
    $readmemh({case_dir, "/lines.hex"}, line_words);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
  end

  // --------------------------------------------------------------------------
  // Clock and device
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                rst;
  logic                slice_start;
  logic                intra_vlc_format;
  logic                dct_type_present;
  logic [PL_IDX_W-1:0] start_entry;
  logic [7:0]          start_offset;
  logic                slice_end;
  logic                slice_end_abort;
  logic [15:0]         slice_bytes;
  logic                lane_drop;

  logic                pl_rd_req;
  logic [PL_IDX_W-1:0] pl_rd_idx;
  logic                pl_rd_gnt;
  pl_entry_t           pl_rd_entry;
  logic                fetch_req;
  logic [ENTRY_W-1:0]  fetch_entry;
  logic                fetch_gnt;
  logic                fetch_rvalid;
  logic [127:0]        fetch_rdata;

  logic                fetch_stop;
  logic                end_seen;
  logic                slice_len_valid;
  logic [15:0]         slice_len;
  logic                fetch_idle;
  logic [31:0][7:0]    buf_data;
  logic [5:0]          buf_wptr;
  logic [5:0]          buf_rptr;

  logic                elem_valid;
  logic                elem_ready;
  elem_kind_t          elem_kind;
  logic                elem_first;
  logic                elem_last;
  logic [2:0]          elem_block;
  logic [4:0]          elem_len;
  logic                elem_column;
  logic [23:0]         elem_code;
  logic [37:0]         elem;
  logic                decoding;
  logic                queue_held;
  logic                window_full;
  logic                done;

  lane_fetch u_fetch (
    .clk             (clk),
    .rst             (rst),
    .slice_start     (slice_start),
    .start_entry     (start_entry),
    .start_offset    (start_offset),
    .slice_end       (slice_end),
    .slice_end_abort (slice_end_abort),
    .slice_bytes     (slice_bytes),
    .stop            (fetch_stop),
    .end_seen        (end_seen),
    .slice_len_valid (slice_len_valid),
    .slice_len       (slice_len),
    .idle            (fetch_idle),
    .pl_rd_req       (pl_rd_req),
    .pl_rd_idx       (pl_rd_idx),
    .pl_rd_gnt       (pl_rd_gnt),
    .pl_rd_entry     (pl_rd_entry),
    .fetch_req       (fetch_req),
    .fetch_entry     (fetch_entry),
    .fetch_gnt       (fetch_gnt),
    .fetch_rvalid    (fetch_rvalid),
    .fetch_rdata     (fetch_rdata),
    .buf_data        (buf_data),
    .buf_wptr        (buf_wptr),
    .buf_rptr        (buf_rptr)
  );

  lane_decoder u_decoder (
    .clk              (clk),
    .rst              (rst),
    .slice_start      (slice_start),
    .intra_vlc_format (intra_vlc_format),
    .dct_type_present (dct_type_present),
    .abort_req        ((slice_end && slice_end_abort) || lane_drop),
    .slice_len_valid  (slice_len_valid),
    .slice_len        (slice_len),
    .buf_data         (buf_data),
    .buf_wptr         (buf_wptr),
    .buf_rptr         (buf_rptr),
    .fetch_stop       (fetch_stop),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_kind        (elem_kind),
    .elem_first       (elem_first),
    .elem_last        (elem_last),
    .elem_block       (elem_block),
    .elem_len         (elem_len),
    .elem_column      (elem_column),
    .elem_code        (elem_code),
    .decoding         (decoding),
    .queue_held       (queue_held),
    .window_full      (window_full),
    .done             (done)
  );

  // --------------------------------------------------------------------------
  // Element rules
  // --------------------------------------------------------------------------
  // The checker that the top bench binds to lane_encoder judges the kinds,
  // the abort's code, the slice end and the handshake here.
  slice_info_t elem_slice_info;

  always_comb begin
    elem_slice_info = '0;
    elem_slice_info.intra_vlc_format = intra_vlc_format;
    elem_slice_info.dct_type_present = dct_type_present;
  end

  lane_elem_check u_lane_elem_check (
    .slice_info (elem_slice_info),
    .*
  );

  // --------------------------------------------------------------------------
  // Packet list stand-in
  // --------------------------------------------------------------------------
  // Beats of an entry appear one per cycle from its arrival. Its ES start and
  // its link to the next entry appear eight cycles after the next one arrives,
  // as the ingress sets them once a packet's headers are parsed.
  int unsigned  now;
  int unsigned  arrival [PL_DEPTH];
  int unsigned  link_time [PL_DEPTH];
  logic [63:0]  list_entry [PL_DEPTH];
  logic [127:0] delay_lines [1024];

  function automatic pl_entry_t visible(input int unsigned index);
    pl_entry_t   view;
    logic [63:0] word;
    int unsigned beats;
    int unsigned seen;
    word = list_entry[index];
    beats = int'(word[28:23]);
    seen = now < arrival[index] ? 0 : now - arrival[index];
    view = '0;
    view.start_slot = word[40:29];
    view.beats      = 6'(seen < beats ? seen : beats);
    view.closed     = seen >= beats;
    view.last       = seen >= beats;
    view.es_known   = seen >= 8;
    view.es_start   = word[22:15];
    view.linked     = word[6];
    view.next       = word[14:8];
    view.next_valid = word[7] && now >= link_time[index];
    return view;
  endfunction

  // The shared port grants about two requests in three and shows the entry
  // only in the cycle after the grant, with other readers' entries between.
  logic list_roll;
  logic list_granted;

  always @(posedge clk) begin
    list_roll <= ($urandom % 3) != 0;
    list_granted <= pl_rd_req && pl_rd_gnt;
    pl_rd_entry <= (pl_rd_req && pl_rd_gnt) ? visible(int'(pl_rd_idx)) : pl_entry_t'($urandom);
  end

  assign pl_rd_gnt = pl_rd_req && list_roll;

  // --------------------------------------------------------------------------
  // Delay-buffer fetch stand-in
  // --------------------------------------------------------------------------
  logic [FETCH_LATENCY-1:0] reply_valid;
  logic [ENTRY_W-1:0]       reply_line [FETCH_LATENCY];
  logic                     grant_roll;

  always @(posedge clk) begin
    grant_roll <= ($urandom % 3) != 0;
  end

  assign fetch_gnt = fetch_req && grant_roll;

  always @(posedge clk) begin
    reply_valid <= {reply_valid[FETCH_LATENCY-2:0], fetch_gnt};
    reply_line[0] <= fetch_entry;
    for (int i = 1; i < FETCH_LATENCY; i++) begin
      reply_line[i] <= reply_line[i-1];
    end
  end

  assign fetch_rvalid = reply_valid[FETCH_LATENCY-1];
  assign fetch_rdata  = delay_lines[reply_line[FETCH_LATENCY-1]];

  // --------------------------------------------------------------------------
  // Encoder stand-in and element check
  // --------------------------------------------------------------------------
  // The decoder hands over the queue entry, which drops the bit position and
  // the DC size and keeps the bits only of codes that are copied. The
  // expected elements are reduced the same way, and their positions must
  // follow from the lengths, since the marker rebuilds them so.
  localparam logic [23:0] MB_ESCAPE_CODE = 24'h000008;

  bit          want_increment;
  int unsigned expect_pos;

  assign elem = {elem_kind, elem_first, elem_last, elem_block, elem_len, elem_column, elem_code};

  function automatic logic [37:0] reduce(input lane_elem_t full, input bit increment);
    logic [23:0] code;
    unique case (full.kind)
      EL_COPY: code = {increment ? full.mb_col : 8'd0, full.bits[15:0]};
      EL_DC:   code = {12'd0, full.level};
      EL_AC:   code = full.len == 5'd24 ? full.bits
                      : {4'd0, full.len > 5'd7 && (full.bits >> (full.len - 5'd7)) == 24'd0, 1'b0,
                         full.run, full.level};
      default: code = full.bits;
    endcase
    return {full.kind, full.mb_first, full.slice_last, full.block, full.len,
            full.kind == EL_COPY && increment, code};
  endfunction

  logic        random_ready;
  logic        ready_roll;
  int unsigned expect_first;
  int unsigned expect_count;
  int unsigned got;
  logic        abort_got;
  int unsigned failures;
  int unsigned code_words;
  int unsigned busy_cycles;

  always @(posedge clk) begin
    ready_roll <= ($urandom % 4) != 0;
  end

  assign elem_ready = !random_ready || ready_roll;

  always @(posedge clk) begin
    if (decoding && window_full && !queue_held) begin
      busy_cycles <= busy_cycles + 1;
    end
    if (elem_valid && elem_ready) begin
      if (elem_kind inside {EL_COPY, EL_DC, EL_AC, EL_EOB}) begin
        code_words <= code_words + 1;
      end
      if (abort_got) begin
        // An element after the abort fails the end rule of lane_elem_check
      end else if (elem_kind == EL_ABORT) begin
        abort_got <= 1'b1;
        if ({elem_block, elem_len} != '0) begin
          $display("FAIL abort element with block or length set: %h", elem);
          failures <= failures + 1;
        end
      end else if (got >= expect_count) begin
        $display("FAIL element %0d beyond the %0d expected: %h", got, expect_count, elem);
        failures <= failures + 1;
      end else begin
        lane_elem_t full;
        bit         increment;
        full = lane_elem_t'(expect_words[expect_first + got]);
        increment = (want_increment || full.mb_first) && full.kind == EL_COPY
                    && !(full.len == 5'd11 && full.bits == MB_ESCAPE_CODE);
        if (elem != reduce(full, increment)) begin
          $display("FAIL element %0d: got %h, expected %h (%h)", got, elem, reduce(full, increment),
                   full);
          failures <= failures + 1;
        end
        if (int'(full.pos) != expect_pos) begin
          $display("FAIL element %0d: expected position %0d does not follow the lengths (%0d)",
                   got, full.pos, expect_pos);
          failures <= failures + 1;
        end
        expect_pos <= expect_pos + int'(full.len);
        if (full.mb_first) begin
          want_increment <= !increment;
        end else if (increment) begin
          want_increment <= 1'b0;
        end
      end
      got <= got + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    now <= now + 1;
  end

  task automatic run_case(input int number, output bit passed);
    logic [31:0] flags;
    int unsigned end_mode;
    int unsigned list_first;
    int unsigned list_count;
    int unsigned line_first;
    int unsigned line_count;
    int unsigned line_base;
    int unsigned arrived;
    int unsigned abort_cycle;
    int unsigned end_delay;
    int unsigned start;
    int unsigned cycles;
    int unsigned failures_before;
    logic        ended;

    flags       = case_table[number*CASE_WORDS + 0];
    end_mode    = int'(flags[3:2]);
    end_delay   = int'(case_table[number*CASE_WORDS + 1][31:16]);
    list_first  = int'(case_table[number*CASE_WORDS + 2][15:0]);
    list_count  = int'(case_table[number*CASE_WORDS + 2][31:16]);
    line_first  = int'(case_table[number*CASE_WORDS + 3][15:0]);
    line_count  = int'(case_table[number*CASE_WORDS + 3][31:16]);
    line_base   = int'(case_table[number*CASE_WORDS + 4]);
    arrived     = int'(case_table[number*CASE_WORDS + 6]);
    abort_cycle = int'(case_table[number*CASE_WORDS + 7]);

    // Load the case, with arrival times relative to the hand-over
    @(negedge clk);
    start = now + 1;
    for (int i = 0; i < line_count; i++) begin
      delay_lines[(line_base + i) % 1024] = line_words[line_first + i];
    end
    for (int i = 0; i < PL_DEPTH; i++) begin
      arrival[i]   = 32'hFFFF_FFFF;
      link_time[i] = 32'hFFFF_FFFF;
      list_entry[i] = '0;
    end
    for (int i = 0; i < list_count; i++) begin
      logic [63:0] word;
      word = list_words[list_first + i];
      list_entry[word[47:41]] = word;
      arrival[word[47:41]] = start + int'(word[63:48]);
    end
    for (int i = 0; i < list_count; i++) begin
      logic [63:0] word;
      word = list_words[list_first + i];
      if (word[7]) begin
        link_time[word[47:41]] = arrival[word[14:8]] + 8;
      end
    end
    expect_first     = int'(case_table[number*CASE_WORDS + 5][15:0]);
    expect_count     = int'(case_table[number*CASE_WORDS + 5][31:16]);
    got              = 0;
    expect_pos       = 0;
    want_increment   = 1'b0;
    abort_got        = 1'b0;
    code_words       = 0;
    busy_cycles      = 0;
    failures_before  = failures;
    random_ready     = flags[4];
    intra_vlc_format = flags[0];
    dct_type_present = flags[1];
    start_offset     = flags[15:8];
    start_entry      = flags[22:16];
    slice_bytes      = case_table[number*CASE_WORDS + 1][15:0];
    slice_start      = 1'b1;
    @(negedge clk);
    slice_start = 1'b0;

    // Run until the slice is released
    ended = 1'b0;
    cycles = 0;
    while (!(done && fetch_idle && end_seen) && cycles < CASE_TIMEOUT) begin
      slice_end       = 1'b0;
      slice_end_abort = 1'b0;
      lane_drop       = 1'b0;
      if (end_mode == END_ABORT_PULSE && cycles == abort_cycle) begin
        slice_end       = 1'b1;
        slice_end_abort = 1'b1;
        ended           = 1'b1;
      end else if (end_mode != END_ABORT_PULSE && !ended && now >= start + arrived + end_delay) begin
        slice_end = 1'b1;
        ended     = 1'b1;
      end
      if (end_mode == END_LANE_DROP && cycles == abort_cycle) begin
        lane_drop = 1'b1;
      end
      @(negedge clk);
      cycles++;
    end
    slice_end       = 1'b0;
    slice_end_abort = 1'b0;
    lane_drop       = 1'b0;
    repeat (4) @(negedge clk);

    // Verdict
    passed = failures == failures_before && cycles < CASE_TIMEOUT && !elem_valid;
    if (cycles >= CASE_TIMEOUT) begin
      $display("FAIL case %0d: no release within %0d cycles", number, CASE_TIMEOUT);
    end
    if (elem_valid) begin
      $display("FAIL case %0d: element after the release", number);
    end
    case (end_mode)
      END_NORMAL: begin
        if (abort_got || got != expect_count) begin
          $display("FAIL case %0d: %0d of %0d elements, abort %0b", number, got, expect_count,
                   abort_got);
          passed = 1'b0;
        end
      end
      END_SYNTAX: begin
        if (!abort_got || got + 4 < expect_count + 1 || got > expect_count + 1) begin
          $display("FAIL case %0d: %0d elements for a fault after %0d, abort %0b", number, got,
                   expect_count, abort_got);
          passed = 1'b0;
        end
      end
      default: begin
        if (!abort_got && got != expect_count) begin
          $display("FAIL case %0d: %0d of %0d elements without abort", number, got, expect_count);
          passed = 1'b0;
        end
      end
    endcase
    $display("case %0d %s: %0d elements, %0d code words in %0d busy cycles, %0d cycles, abort %0b",
             number, passed ? "pass" : "FAIL", got, code_words, busy_cycles, cycles, abort_got);
  endtask

  initial begin
    int unsigned cases;
    int unsigned passes;
    int unsigned total_words;
    int unsigned total_busy;
    bit          passed;

    rst = 1'b1;
    slice_start = 1'b0;
    slice_end = 1'b0;
    slice_end_abort = 1'b0;
    lane_drop = 1'b0;
    random_ready = 1'b0;
    intra_vlc_format = 1'b0;
    dct_type_present = 1'b0;
    start_entry = '0;
    start_offset = '0;
    slice_bytes = '0;
    failures = 0;
    now = 0;
    for (int i = 0; i < PL_DEPTH; i++) begin
      arrival[i] = 32'hFFFF_FFFF;
      link_time[i] = 32'hFFFF_FFFF;
      list_entry[i] = '0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    cases = count_word[0];
    passes = 0;
    total_words = 0;
    total_busy = 0;
    for (int number = 0; number < cases; number++) begin
      run_case(number, passed);
      passes += passed ? 1 : 0;
      if (!random_ready && int'(case_table[number*CASE_WORDS][3:2]) == END_NORMAL) begin
        total_words += code_words;
        total_busy += busy_cycles;
      end
    end

    $display("FIGURE unit_code_words_per_kcycle %0d (%0d code words in %0d busy cycles, ready encoder)",
             total_busy == 0 ? 0 : (1000 * total_words) / total_busy, total_words, total_busy);
    if (passes == cases) begin
      $display("PASS lane_decoder_tb: %0d of %0d cases", passes, cases);
      $finish;
    end else begin
      $fatal(1, "FAIL lane_decoder_tb: %0d of %0d cases passed", passes, cases);
    end
  end

endmodule
