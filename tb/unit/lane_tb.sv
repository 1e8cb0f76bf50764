// ============================================================================
// lane_tb.sv : whole-lane bench, slice bytes to record words
// ============================================================================
module lane_tb;
  import wme_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and case files
  // --------------------------------------------------------------------------
  localparam int SLICE_WORDS   = 8;
  localparam int MAX_SLICES    = 8;
  localparam int MAX_LIST      = 1024;
  localparam int MAX_LINES     = 8192;
  localparam int MAX_WORDS     = 8192;
  localparam int FETCH_LATENCY = 4;
  localparam int READ_LATENCY  = 4;
  localparam int CASE_TIMEOUT  = 400000;
  localparam int SHOWN_ERRORS  = 20;

  // The encoder bench sends a slice's first element this many cycles after
  // slice_start, so the lane must not be faster.
  localparam int FIRST_ELEMENT = 12;

  logic [31:0]  count_words [3];
  logic [63:0]  slice_table [MAX_SLICES*SLICE_WORDS];
  logic [63:0]  list_words [MAX_LIST];
  logic [127:0] line_words [MAX_LINES];
  logic [63:0]  pattern [256];
  logic [63:0]  expect_words [MAX_WORDS];
  string        case_dir;
  int           slice_count;
  int           read_delay;
  int           drop_cycle;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "lane_tb needs +case=DIR");
    end
    $readmemh({case_dir, "/count.hex"}, count_words);
    $readmemh({case_dir, "/slices.hex"}, slice_table);
    $readmemh({case_dir, "/list.hex"}, list_words);
    $readmemh({case_dir, "/lines.hex"}, line_words);
    $readmemh({case_dir, "/pattern.hex"}, pattern);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    slice_count = int'(count_words[0]);
    read_delay  = int'(count_words[1]);
    drop_cycle  = int'(count_words[2]);
  end

  // --------------------------------------------------------------------------
  // Clock, reset and the lane
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst;
  int unsigned now;

  always @(posedge clk) begin
    now <= now + 1;
  end

  logic                slice_start;
  slice_info_t         slice_info;
  logic                slice_end;
  logic [15:0]         slice_bytes;
  logic                lane_idle;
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
  logic                pat_req;
  logic [7:0]          pat_row;
  logic                pat_gnt;
  logic                pat_rvalid;
  logic [63:0]         pat_rdata;
  logic                st_rd_req;
  logic [7:0]          st_rd_addr;
  logic                st_rd_gnt;
  logic                st_rd_valid;
  logic [63:0]         st_rd_data;
  logic [8:0]          rec_commit_ptr;
  logic [8:0]          rec_free_ptr;
  logic                rec_base_valid;
  logic [8:0]          rec_base;
  logic [15:0]         cnt_code_words;
  logic [15:0]         cnt_busy_cycles;
  logic [1:0]          bist_zero;
  logic [1:0]          bist_ones;

  wm_lane u_lane (
    .clk             (clk),
    .rst             (rst),
    .test_scan_en    (1'b0),
    .slice_start     (slice_start),
    .slice_info      (slice_info),
    .slice_end       (slice_end),
    .slice_end_abort (1'b0),
    .slice_bytes     (slice_bytes),
    .lane_idle       (lane_idle),
    .lane_drop       (lane_drop),
    .pl_rd_req       (pl_rd_req),
    .pl_rd_idx       (pl_rd_idx),
    .pl_rd_gnt       (pl_rd_gnt),
    .pl_rd_entry     (pl_rd_entry),
    .fetch_req       (fetch_req),
    .fetch_entry     (fetch_entry),
    .fetch_gnt       (fetch_gnt),
    .fetch_rvalid    (fetch_rvalid),
    .fetch_rdata     (fetch_rdata),
    .pat_req         (pat_req),
    .pat_row         (pat_row),
    .pat_gnt         (pat_gnt),
    .pat_rvalid      (pat_rvalid),
    .pat_rdata       (pat_rdata),
    .st_rd_req       (st_rd_req),
    .st_rd_addr      (st_rd_addr),
    .st_rd_gnt       (st_rd_gnt),
    .st_rd_valid     (st_rd_valid),
    .st_rd_data      (st_rd_data),
    .rec_commit_ptr  (rec_commit_ptr),
    .rec_free_ptr    (rec_free_ptr),
    .rec_base_valid  (rec_base_valid),
    .rec_base        (rec_base),
    .cnt_code_words  (cnt_code_words),
    .cnt_busy_cycles (cnt_busy_cycles),
    .bist_en         (1'b0),
    .bist_sel        (2'b00),
    .bist_we         (1'b0),
    .bist_addr       (8'd0),
    .bist_data       (1'b0),
    .bist_zero       (bist_zero),
    .bist_ones       (bist_ones)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("FAIL cycle %0d: %s", now, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Packet list stand-in
  // --------------------------------------------------------------------------
  // Beats of an entry appear one per cycle from its arrival, its ES start
  // eight cycles later and its link eight cycles after the next entry arrives.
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

  // The shared port grants every second cycle at most, as with the other
  // readers, and shows the entry only in the cycle after the grant. An index
  // that moves while its request waits is a fault.
  logic                list_turn;
  logic                list_waiting;
  logic [PL_IDX_W-1:0] list_waiting_idx;

  assign pl_rd_gnt = pl_rd_req && list_turn;

  always @(posedge clk) begin
    if (rst) begin
      list_turn    <= 1'b0;
      list_waiting <= 1'b0;
    end else begin
      list_turn    <= !list_turn;
      list_waiting <= pl_rd_req && !pl_rd_gnt;
      if (list_waiting && pl_rd_req && pl_rd_idx != list_waiting_idx) begin
        fail("pl_rd_idx changed while its request waited");
      end
    end
    list_waiting_idx <= pl_rd_idx;
    pl_rd_entry <= pl_rd_gnt ? visible(int'(pl_rd_idx)) : '0;
  end

  // --------------------------------------------------------------------------
  // Delay-buffer fetch stand-in
  // --------------------------------------------------------------------------
  // Every request is granted at once, so the slice bytes are always at hand
  logic [FETCH_LATENCY-1:0] reply_valid;
  logic [ENTRY_W-1:0]       reply_line [FETCH_LATENCY];

  assign fetch_gnt = fetch_req;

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
  // Pattern memory stand-in
  // --------------------------------------------------------------------------
  // A registered grant and the row two cycles later, as the arbiter of the
  // pattern memory gives them to a lane that is alone
  logic [1:0]       row_busy;
  logic [1:0][63:0] row_data;

  always @(posedge clk) begin
    if (rst) begin
      pat_gnt  <= 1'b0;
      row_busy <= '0;
    end else begin
      pat_gnt  <= pat_req && !pat_gnt;
      row_busy <= {row_busy[0], pat_req && pat_gnt};
      row_data <= {row_data[0], pattern[pat_row]};
    end
  end

  assign pat_rvalid = row_busy[1];
  assign pat_rdata  = row_busy[1] ? row_data[1] : 64'hdead_beef_dead_beef;

  // --------------------------------------------------------------------------
  // Splicer stand-in
  // --------------------------------------------------------------------------
  // Reads every committed word in order from read_delay on, checks it and
  // returns its space. A case with a drop cycle pulses lane_drop then, and
  // the slice it hits may end with END_ABORT in place of any of its record
  // headers, after which the next slice's records follow. Such a case
  // returns space as the splicer does, a whole slice once its end record
  // has been read.
  logic [8:0] read_ptr;
  logic [8:0] returned;
  int         words_checked = 0;
  int         next_record = 0;
  int         aborts_read = 0;
  int         grant_cycle [$];

  assign lane_drop = drop_cycle != 0 && now == drop_cycle;

  function automatic int next_slice_word(input int word);
    for (int number = 0; number < slice_count; number++) begin
      int first;
      first = int'(slice_table[SLICE_WORDS*number + 5][15:0]);
      if (first > word) begin
        return first;
      end
    end
    return int'(slice_table[SLICE_WORDS*(slice_count-1) + 5][31:16])
           + int'(slice_table[SLICE_WORDS*(slice_count-1) + 5][15:0]);
  endfunction

  always @(posedge clk) begin
    logic [8:0] next_ptr;
    if (rst) begin
      st_rd_req    <= 1'b0;
      read_ptr     <= 9'd0;
      returned     <= 9'd0;
      rec_free_ptr <= 9'd0;
    end else begin
      next_ptr = read_ptr + 9'(st_rd_req && st_rd_gnt);
      read_ptr <= next_ptr;
      if (st_rd_req && st_rd_gnt) begin
        grant_cycle.push_back(now);
      end
      if (st_rd_valid) begin
        if (grant_cycle.size() == 0) begin
          fail("st_rd_valid without a read");
        end else if (int'(now) - grant_cycle.pop_front() != READ_LATENCY) begin
          fail("read data late or early");
        end
        if (words_checked >= int'(slice_table[SLICE_WORDS*(slice_count-1) + 5][31:16])
                             + int'(slice_table[SLICE_WORDS*(slice_count-1) + 5][15:0])) begin
          fail("more record words than expected");
          words_checked <= words_checked + 1;
        end else if (drop_cycle != 0 && words_checked == next_record
                     && st_rd_data == {REC_END_ABORT, 60'd0}) begin
          aborts_read   <= aborts_read + 1;
          words_checked <= next_slice_word(words_checked);
          next_record   <= next_slice_word(words_checked);
        end else begin
          if (st_rd_data !== expect_words[words_checked]) begin
            fail($sformatf("record word %0d is %016x, expected %016x", words_checked,
                           st_rd_data, expect_words[words_checked]));
          end
          if (words_checked == next_record) begin
            next_record <= expect_words[words_checked][63:60] == REC_MB
                           ? words_checked + 3 + int'(expect_words[words_checked][16:10])
                           : words_checked + 1;
          end
          words_checked <= words_checked + 1;
        end
        returned <= returned + 9'd1;
        if (drop_cycle == 0 || (words_checked == next_record && st_rd_data[63:60] != REC_MB)) begin
          rec_free_ptr <= returned + 9'd1;
        end
      end
      st_rd_req  <= int'(now) >= read_delay && next_ptr != rec_commit_ptr;
      st_rd_addr <= next_ptr[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  // The element queue may hold the decoder back only while the store is
  // full, and every busy cycle decodes a code word. A busy cycle needs 32 unread bits
  // in the fetch buffer, counted here from the current write pointer, which
  // is never behind the one the decoder judges by.
  int          free_holds = 0;
  int          drops_in_full_store = 0;
  int          lost_cycles = 0;
  int          short_windows = 0;
  int unsigned slice_begin;
  int          first_element = -1;
  int          earliest = 1 << 30;
  int          unread_bits;

  assign unread_bits = 8 * int'(6'(u_lane.buf_wptr - u_lane.u_decoder.read_ptr[8:3]))
                       - int'(u_lane.u_decoder.read_ptr[2:0]);

  always @(posedge clk) begin
    if (!rst && u_lane.decoding && u_lane.window_full && u_lane.queue_held && !u_lane.store_wait) begin
      free_holds <= free_holds + 1;
    end
    if (!rst && u_lane.busy && !u_lane.u_decoder.go) begin
      lost_cycles <= lost_cycles + 1;
    end
    if (!rst && u_lane.busy && unread_bits < 32) begin
      short_windows <= short_windows + 1;
    end
    if (lane_drop && 9'(rec_commit_ptr - rec_free_ptr) >= 9'd240) begin
      drops_in_full_store <= drops_in_full_store + 1;
    end
    if (slice_start) begin
      slice_begin   <= now;
      first_element <= -1;
    end else if (u_lane.elem_valid && first_element < 0) begin
      first_element <= int'(now - slice_begin);
      if (int'(now - slice_begin) < earliest) begin
        earliest <= int'(now - slice_begin);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  task automatic run_slice(input int number);
    int unsigned base;
    int unsigned start;
    int unsigned arrived;
    int unsigned end_delay;
    int unsigned list_first;
    int unsigned list_count;
    int unsigned line_first;
    int unsigned line_count;
    int unsigned line_base;
    int unsigned waited;
    logic [63:0] info;
    logic        ended;

    base       = SLICE_WORDS * number;
    info       = slice_table[base];
    end_delay  = int'(slice_table[base + 1][31:16]);
    list_first = int'(slice_table[base + 2][15:0]);
    list_count = int'(slice_table[base + 2][31:16]);
    line_first = int'(slice_table[base + 3][15:0]);
    line_count = int'(slice_table[base + 3][31:16]);
    line_base  = int'(slice_table[base + 4]);
    arrived    = int'(slice_table[base + 6]);

    waited = 0;
    while (!lane_idle && waited < CASE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end

    // Load the slice, with arrival times relative to the hand-over
    start = now + 1;
    for (int i = 0; i < line_count; i++) begin
      delay_lines[(line_base + i) % 1024] = line_words[line_first + i];
    end
    for (int i = 0; i < PL_DEPTH; i++) begin
      arrival[i]    = 32'hFFFF_FFFF;
      link_time[i]  = 32'hFFFF_FFFF;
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
    slice_info  = slice_info_t'(info[61:0]);
    slice_bytes = slice_table[base + 1][15:0];
    slice_start = 1'b1;
    @(negedge clk);
    slice_start = 1'b0;

    // The ingress ends the slice once its bytes are in the delay buffer
    ended = 1'b0;
    waited = 0;
    while ((!ended || !lane_idle) && waited < CASE_TIMEOUT) begin
      slice_end = !ended && now >= start + arrived + end_delay;
      ended     = ended || slice_end;
      @(negedge clk);
      waited++;
    end
    slice_end = 1'b0;
    if (waited >= CASE_TIMEOUT) begin
      fail($sformatf("slice %0d not finished within %0d cycles", number, CASE_TIMEOUT));
    end
    $display("slice %0d: first element %0d cycles after slice_start, %0d cycles in all",
             number, first_element, waited);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int unsigned expected_words;
    int unsigned expected_code_words;
    int unsigned figure;
    int unsigned waited;

    rst = 1'b1;
    now = 0;
    slice_start = 1'b0;
    slice_end = 1'b0;
    slice_info = '0;
    slice_bytes = '0;
    for (int i = 0; i < PL_DEPTH; i++) begin
      arrival[i]    = 32'hFFFF_FFFF;
      link_time[i]  = 32'hFFFF_FFFF;
      list_entry[i] = '0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    expected_code_words = 0;
    for (int number = 0; number < slice_count; number++) begin
      expected_code_words += int'(slice_table[SLICE_WORDS*number + 7]);
      run_slice(number);
    end
    expected_words = int'(slice_table[SLICE_WORDS*(slice_count-1) + 5][31:16])
                     + int'(slice_table[SLICE_WORDS*(slice_count-1) + 5][15:0]);
    waited = 0;
    while (words_checked < expected_words && waited < CASE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);

    // Verdict
    if (words_checked != expected_words) begin
      fail($sformatf("%0d of %0d record words read", words_checked, expected_words));
    end
    if (rec_commit_ptr != read_ptr) begin
      fail("words committed after the last expected one");
    end
    if (drop_cycle != 0 && (aborts_read != 1 || drops_in_full_store != 1)) begin
      fail($sformatf("%0d END_ABORT records read and %0d drops in a full store, one of each expected",
                     aborts_read, drops_in_full_store));
    end
    if (drop_cycle == 0 && cnt_code_words != 16'(expected_code_words)) begin
      fail($sformatf("LANE_CODE_WORDS %0d, the slices hold %0d code words", cnt_code_words,
                     expected_code_words));
    end
    if (free_holds != 0) begin
      fail($sformatf("decoder held for %0d cycles while the store had room", free_holds));
    end
    if (lost_cycles != 0) begin
      fail($sformatf("%0d busy cycles decoded no code word", lost_cycles));
    end
    if (short_windows != 0) begin
      fail($sformatf("%0d busy cycles had fewer than 32 unread bits", short_windows));
    end
    if (earliest < FIRST_ELEMENT) begin
      fail($sformatf("first element %0d cycles after slice_start, the encoder bench assumes %0d",
                     earliest, FIRST_ELEMENT));
    end
    figure = cnt_busy_cycles == 0 ? 0 : 1000 * int'(cnt_code_words) / int'(cnt_busy_cycles);
    if (read_delay == 0 && cnt_code_words != cnt_busy_cycles) begin
      fail($sformatf("%0d code words in %0d busy cycles, one per busy cycle expected",
                     cnt_code_words, cnt_busy_cycles));
    end
    if (figure < 1000) begin
      fail($sformatf("%0d code words per 1000 busy cycles", figure));
    end
    $display("lane_tb %s: %0d code words in %0d busy cycles, %0d record words, %0d cycles",
             case_dir, cnt_code_words, cnt_busy_cycles, words_checked, now);
    $display("FIGURE lane_code_words_per_kcycle %0d", figure);
    if (errors != 0) begin
      $fatal(1, "FAIL lane_tb: %0d errors", errors);
    end
    $display("PASS lane_tb");
    $finish;
  end

endmodule
