// ============================================================================
// lane_encoder_tb.sv : lane encoder unit testbench
// ============================================================================
`timescale 1ns/1ps

module lane_encoder_tb;

  import wme_pkg::*;

  localparam int MAX_ELEMENTS    = 8192;
  localparam int MAX_WORDS       = 4096;
  localparam int MAX_SLICES      = 64;
  localparam int READ_LATENCY    = 4;
  localparam int PATTERN_LATENCY = 3;
  localparam int FIRST_ELEMENT   = 12;
  localparam int SHOWN_ERRORS    = 20;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string        case_dir;
  logic [127:0] counts [1];
  logic [83:0]  elements [MAX_ELEMENTS];
  logic [61:0]  slices [MAX_SLICES];
  logic [63:0]  pattern [256];
  logic [63:0]  expect_words [MAX_WORDS];

  int element_count;
  int word_count;
  int slice_count;
  int element_gap;
  int read_gap;
  int grant_gap;
  int read_repeat;
  int read_delay;
  int hold_check;
  int timeout_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "lane_encoder_tb needs +case=DIR");
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/elements.hex"}, elements);
    $readmemh({case_dir, "/slices.hex"}, slices);
    $readmemh({case_dir, "/pattern.hex"}, pattern);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    element_count  = int'(counts[0][127:96]);
    word_count     = int'(counts[0][95:64]);
    slice_count    = int'(counts[0][63:56]);
    element_gap    = int'(counts[0][55:48]);
    read_gap       = int'(counts[0][47:40]);
    grant_gap      = int'(counts[0][39:32]);
    read_repeat    = int'(counts[0][31:24]);
    read_delay     = int'(counts[0][23:12]);
    hold_check     = int'(counts[0][11:0]);
    timeout_cycles = 40 * element_count * read_repeat + read_delay + 20000;
    if (element_count > MAX_ELEMENTS || word_count > MAX_WORDS || slice_count > MAX_SLICES) begin
      $fatal(1, "case %s is larger than the testbench arrays", case_dir);
    end
  end

  // Random choices from a seeded xorshift, the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e37_79b9);
    end
  end

  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) begin
      rst <= 1'b0;
    end
  end

  logic        slice_start;
  slice_info_t slice_info;
  logic        elem_valid;
  logic        elem_ready;
  logic [37:0] elem;
  elem_kind_t  elem_kind;
  logic        elem_first;
  logic        elem_last;
  logic [2:0]  elem_block;
  logic [4:0]  elem_len;
  logic        elem_column;
  logic [23:0] elem_code;
  logic        store_busy;
  logic        enc_idle;
  logic        pat_req;
  logic [7:0]  pat_row;
  logic        pat_gnt;
  logic        pat_rvalid;
  logic [63:0] pat_rdata;
  logic        st_rd_req;
  logic [7:0]  st_rd_addr;
  logic        st_rd_gnt;
  logic        st_rd_valid;
  logic [63:0] st_rd_data;
  logic [8:0]  rec_commit_ptr;
  logic [8:0]  rec_free_ptr;
  logic        rec_base_valid;
  logic [8:0]  rec_base;
  logic [1:0]  bist_zero;
  logic [1:0]  bist_ones;

  lane_encoder u_encoder (
    .clk            (clk),
    .rst            (rst),
    .test_scan_en   (1'b0),
    .slice_start    (slice_start),
    .slice_info     (slice_info),
    .abort_req      (1'b0),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_kind      (elem_kind),
    .elem_first     (elem_first),
    .elem_last      (elem_last),
    .elem_block     (elem_block),
    .elem_len       (elem_len),
    .elem_column    (elem_column),
    .elem_code      (elem_code),
    .store_busy     (store_busy),
    .enc_idle       (enc_idle),
    .pat_req        (pat_req),
    .pat_row        (pat_row),
    .pat_gnt        (pat_gnt),
    .pat_rvalid     (pat_rvalid),
    .pat_rdata      (pat_rdata),
    .st_rd_req      (st_rd_req),
    .st_rd_addr     (st_rd_addr),
    .st_rd_gnt      (st_rd_gnt),
    .st_rd_valid    (st_rd_valid),
    .st_rd_data     (st_rd_data),
    .rec_commit_ptr (rec_commit_ptr),
    .rec_free_ptr   (rec_free_ptr),
    .rec_base_valid (rec_base_valid),
    .rec_base       (rec_base),
    .bist_en        (1'b0),
    .bist_sel       (2'b00),
    .bist_we        (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_zero      (bist_zero),
    .bist_ones      (bist_ones)
  );

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Element source
  // --------------------------------------------------------------------------
  // The case files hold whole lane_elem_t words. The decoder hands over only
  // what the marker needs: no bit position or DC size, bits only for codes
  // that are copied, and the column on the address increment. The words are
  // reduced so here, and their positions must follow from the lengths,
  // since the marker rebuilds them so.
  localparam logic [23:0] MB_ESCAPE_CODE = 24'h000008;

  logic [37:0] reduced [MAX_ELEMENTS];

  initial begin
    int unsigned position;
    bit          want_increment;
    @(negedge rst);
    position = 0;
    want_increment = 1'b0;
    for (int i = 0; i < element_count; i++) begin
      lane_elem_t  full;
      logic [23:0] code;
      bit          increment;
      full = lane_elem_t'(elements[i]);
      if (slice_begins(i)) begin
        position = 0;
      end
      increment = (want_increment || full.mb_first) && full.kind == EL_COPY
                  && !(full.len == 5'd11 && full.bits == MB_ESCAPE_CODE);
      unique case (full.kind)
        EL_COPY: code = {increment ? full.mb_col : 8'd0, full.bits[15:0]};
        EL_DC:   code = {12'd0, full.level};
        EL_AC:   code = full.len == 5'd24 ? full.bits
                        : {4'd0, full.len > 5'd7 && (full.bits >> (full.len - 5'd7)) == 24'd0, 1'b0,
                           full.run, full.level};
        default: code = full.bits;
      endcase
      reduced[i] = {full.kind, full.mb_first, full.slice_last, full.block, full.len,
                    full.kind == EL_COPY && increment, code};
      if (full.kind != EL_ABORT && int'(full.pos) != position) begin
        fail($sformatf("element %0d at position %0d, the lengths give %0d", i, full.pos, position));
      end
      position += int'(full.len);
      if (full.mb_first) begin
        want_increment = !increment;
      end else if (increment) begin
        want_increment = 1'b0;
      end
    end
  end

  assign {elem_kind, elem_first, elem_last, elem_block, elem_len, elem_column, elem_code} = elem;

  // A slice begins with the first element and after every slice_last or
  // abort element. Before each slice the source waits for enc_idle and an
  // empty element queue, and pulses slice_start. Its first element reaches
  // the encoder FIRST_ELEMENT cycles later, no earlier than the lane's fetch
  // and decoder can deliver it. The source stands for the decoder: two
  // stages and the twelve-entry element queue, with the decoder's rule for
  // room, so a decoder that would be held while the store has room is seen.
  localparam int QUEUE_DEPTH = 12;

  int elements_sent = 0;
  int elements_made = 0;
  int start_cycle = 0;
  int slices_started = 0;
  int started_element = -1;
  int blocked_cycles = 0;
  int free_holds = 0;
  logic [37:0] model_queue [$];
  logic        stage_one_valid;
  logic [37:0] stage_one;
  logic        stage_two_valid;
  logic [37:0] stage_two;
  logic        store_blocked;

  function automatic bit slice_begins(int index);
    lane_elem_t previous;
    if (index == 0) begin
      return 1'b1;
    end
    previous = lane_elem_t'(elements[index - 1]);
    return previous.slice_last || previous.kind == EL_ABORT;
  endfunction

  always @(posedge clk) begin
    bit pop;
    bit want;
    bit room;
    int load;
    if (rst) begin
      elem_valid      <= 1'b0;
      slice_start     <= 1'b0;
      stage_one_valid <= 1'b0;
      stage_two_valid <= 1'b0;
      store_blocked   <= 1'b0;
      if (elem_ready) begin
        fail("elem_ready high in reset");
      end
    end else begin
      slice_start <= 1'b0;
      pop  = elem_valid && elem_ready;
      load = model_queue.size() + int'(stage_one_valid) + int'(stage_two_valid);
      room = load <= (pop ? QUEUE_DEPTH : QUEUE_DEPTH - 1);
      want = 1'b0;

      if (elements_made >= element_count) begin
        // All made
      end else if (slice_begins(elements_made) && started_element != elements_made) begin
        if (enc_idle && !slice_start && load == 0) begin
          slice_start     <= 1'b1;
          slice_info      <= slice_info_t'(slices[slices_started]);
          slices_started  <= slices_started + 1;
          started_element <= elements_made;
          start_cycle     <= cycle;
        end
      end else if (cycle >= start_cycle + FIRST_ELEMENT - 3) begin
        want = !chance(element_gap);
      end

      if (pop) begin
        void'(model_queue.pop_front());
        elements_sent <= elements_sent + 1;
      end
      if (stage_two_valid) begin
        model_queue.push_back(stage_two);
      end
      stage_two_valid <= stage_one_valid;
      stage_two       <= stage_one;
      stage_one_valid <= want && room;
      stage_one       <= reduced[elements_made];
      if (want && room) begin
        elements_made <= elements_made + 1;
      end

      if (store_busy) begin
        store_blocked <= 1'b1;
      end else if (room) begin
        store_blocked <= 1'b0;
      end
      if (want && !room) begin
        blocked_cycles <= blocked_cycles + 1;
        if (!store_busy && !store_blocked) begin
          free_holds <= free_holds + 1;
        end
      end

      elem_valid <= model_queue.size() != 0;
      if (model_queue.size() != 0) begin
        elem <= model_queue[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pattern memory
  // --------------------------------------------------------------------------
  // Where the case checks holds, a request waits at most four cycles, as
  // behind the other four requesters of the round-robin arbiter.
  logic [PATTERN_LATENCY-1:0]       pattern_busy = '0;
  logic [PATTERN_LATENCY-1:0][63:0] pattern_data;
  int                               grant_wait = 0;

  always @(posedge clk) begin
    if (rst) begin
      pat_gnt      <= 1'b0;
      pat_rvalid   <= 1'b0;
      pattern_busy <= '0;
      grant_wait   <= 0;
    end else begin
      pattern_busy <= pattern_busy << 1;
      pattern_data <= pattern_data << 64;
      if (pat_req && pat_gnt) begin
        pattern_busy[0] <= 1'b1;
        pattern_data[0] <= pattern[pat_row];
        pat_gnt         <= 1'b0;
        grant_wait      <= 0;
      end else begin
        pat_gnt    <= pat_req && (!chance(grant_gap) || (hold_check != 0 && grant_wait >= 3));
        grant_wait <= pat_req ? grant_wait + 1 : 0;
      end
      pat_rvalid <= pattern_busy[PATTERN_LATENCY-1];
      pat_rdata  <= pattern_busy[PATTERN_LATENCY-1] ? pattern_data[PATTERN_LATENCY-1]
                                                    : {random_state, ~random_state};
    end
  end

  // --------------------------------------------------------------------------
  // Record reader
  // --------------------------------------------------------------------------
  // Reads every committed word in order, checks it and frees it. A case can
  // hold the reader back at the start, so that the store fills up, and can
  // read each word several times in a row, so that one macro stays busy.
  logic [8:0] read_ptr;
  int         words_checked = 0;
  int         repeats = 0;
  int         grant_cycle [$];
  bit         grant_last [$];
  int         bases_seen = 0;
  int         words_committed = 0;
  logic [8:0] last_commit;

  always @(posedge clk) begin
    logic [8:0] next_ptr;
    bit         advance;
    if (rst) begin
      st_rd_req    <= 1'b0;
      read_ptr     <= 9'd0;
      rec_free_ptr <= 9'd0;
      last_commit  <= 9'd0;
    end else begin
      advance  = st_rd_req && st_rd_gnt && repeats == read_repeat - 1;
      next_ptr = read_ptr + 9'(advance);
      read_ptr <= next_ptr;
      if (st_rd_req && st_rd_gnt) begin
        grant_cycle.push_back(cycle);
        grant_last.push_back(advance);
        repeats <= advance ? 0 : repeats + 1;
      end

      if (st_rd_valid) begin
        bit last;
        last = 1'b1;
        if (grant_cycle.size() == 0) begin
          fail("st_rd_valid without a read");
        end else begin
          int granted;
          granted = grant_cycle.pop_front();
          last    = grant_last.pop_front();
          if (cycle - granted != READ_LATENCY) begin
            fail($sformatf("read data %0d cycles after the grant", cycle - granted));
          end
        end
        if (words_checked >= word_count) begin
          fail("more record words than expected");
        end else if (st_rd_data !== expect_words[words_checked]) begin
          fail($sformatf("record word %0d is %016x, expected %016x", words_checked,
                         st_rd_data, expect_words[words_checked]));
        end
        if (last) begin
          words_checked <= words_checked + 1;
          rec_free_ptr  <= rec_free_ptr + 9'd1;
        end
      end

      st_rd_req  <= cycle >= read_delay && next_ptr != rec_commit_ptr && !chance(read_gap);
      st_rd_addr <= next_ptr[7:0];

      // A committed word must already be in its macro. Word address bit 0
      // selects the macro.
      for (logic [8:0] ptr = last_commit; ptr != rec_commit_ptr; ptr++) begin
        int index;
        logic [63:0] stored;
        index  = words_committed + int'(9'(ptr - last_commit));
        stored = ptr[0] ? u_encoder.u_store.g_macro[1].u_sram.u_macro.mem[ptr[7:1]]
                        : u_encoder.u_store.g_macro[0].u_sram.u_macro.mem[ptr[7:1]];
        if (index < word_count && stored !== expect_words[index]) begin
          fail($sformatf("committed word %0d at address %0d holds %016x, expected %016x",
                         index, ptr, stored, expect_words[index]));
        end
      end
      words_committed <= words_committed + int'(9'(rec_commit_ptr - last_commit));

      // Space taken from the reserved header words onward never exceeds the store
      if (9'(u_encoder.u_packer.alloc - rec_free_ptr) > 9'd256) begin
        fail("record space overruns words that are not yet free");
      end

      // Commit pointer moves forward over at most the whole store
      if (9'(rec_commit_ptr - last_commit) > 9'(rec_commit_ptr - read_ptr)
          || 9'(rec_commit_ptr - read_ptr) > 9'd256) begin
        fail("rec_commit_ptr moved back or past the free space");
      end
      last_commit <= rec_commit_ptr;

      if (rec_base_valid) begin
        bases_seen <= bases_seen + 1;
        if (rec_base != rec_commit_ptr) begin
          fail($sformatf("rec_base %0d, the store holds records up to %0d", rec_base,
                         rec_commit_ptr));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of the run
  // --------------------------------------------------------------------------
  initial begin
    int settle;
    settle = 0;
    @(negedge rst);
    while (settle < 50 && cycle < timeout_cycles) begin
      @(posedge clk);
      if (elements_sent == element_count && words_checked == word_count && enc_idle) begin
        settle++;
      end else begin
        settle = 0;
      end
    end
    if (cycle >= timeout_cycles) begin
      fail($sformatf("timed out with %0d of %0d elements and %0d of %0d words",
                     elements_sent, element_count, words_checked, word_count));
    end
    if (rec_commit_ptr != read_ptr) begin
      fail("words committed after the last expected one");
    end
    if (hold_check != 0 && free_holds != 0) begin
      fail($sformatf("source held for %0d cycles while the store had room", free_holds));
    end
    if (bases_seen != slice_count) begin
      fail($sformatf("%0d slice bases for %0d slices", bases_seen, slice_count));
    end
    $display("lane_encoder_tb %s: %0d elements, %0d record words, %0d cycles, %0d cycles with the decoder held, %0d of them with room in the store",
             case_dir, elements_sent, words_checked, cycle, blocked_cycles, free_holds);
    if (errors != 0) begin
      $fatal(1, "lane_encoder_tb failed with %0d errors", errors);
    end
    $display("lane_encoder_tb passed");
    $finish;
  end

endmodule
