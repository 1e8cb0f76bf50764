// ============================================================================
// splicer_tb.sv : splicer and egress unit bench
// ============================================================================
`timescale 1ns / 1ps

module splicer_tb;
  import wme_pkg::*;

  localparam int LANES         = 3;
  localparam int FETCH_LATENCY = 3;
  localparam int STORE_LATENCY = 4;
  localparam int STREAM_WORDS  = 4096;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string       case_dir;
  logic [41:0] entry_mem [PL_DEPTH];
  logic [31:0] memory    [SLOTS];
  logic [31:0] original  [SLOTS];
  logic [31:0] expected  [SLOTS];
  logic [63:0] stream    [LANES * STREAM_WORDS];
  logic [71:0] events    [1024];
  logic [15:0] counts    [6];

  string case_files [$] = '{"entries.hex", "memory.hex", "expected.hex", "store.hex", "events.hex",
                            "counts.hex"};

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/unit_splicer/marked";
    end
    foreach (case_files[i]) begin
      int fd;
      fd = $fopen({case_dir, "/", case_files[i]}, "r");
      if (fd == 0) begin
        $fatal(1, "FAIL splicer_tb: case file %s/%s is missing", case_dir, case_files[i]);
      end
      $fclose(fd);
    end
    $readmemh({case_dir, "/entries.hex"}, entry_mem);
    $readmemh({case_dir, "/memory.hex"}, memory);
    $readmemh({case_dir, "/memory.hex"}, original);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/store.hex"}, stream);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/counts.hex"}, counts);
  end

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  // Slot s is written at cycle s + 1 and read for the egress at 4096 + s, so
  // rd_slot is the cycle modulo 4096.
  logic clk = 1'b0;
  logic rst;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign rst = cycle < 1;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                   slice_start;
  slice_info_t                        slice_info;
  logic [LANES-1:0]                   slice_end;
  logic                               slice_end_abort;
  logic [15:0]                        slice_bytes;
  logic [LANES-1:0]                   ctx_free;
  logic [LANES-1:0]                   lane_drop;
  logic                               pl_rd_req;
  logic [PL_IDX_W-1:0]                pl_rd_idx;
  logic                               pl_rd_gnt;
  pl_entry_t                          pl_rd_entry;
  logic                               fetch_req;
  logic [ENTRY_W-1:0]                 fetch_entry;
  logic                               fetch_gnt;
  logic                               fetch_rvalid;
  logic [127:0]                       fetch_rdata;
  logic [LANES-1:0]                   st_rd_req;
  logic [LANES-1:0][STORE_ADDR_W-1:0] st_rd_addr;
  logic [LANES-1:0]                   st_rd_gnt;
  logic [LANES-1:0]                   st_rd_valid;
  logic [LANES-1:0][63:0]             st_rd_data;
  logic [LANES-1:0][STORE_ADDR_W:0]   rec_commit_ptr;
  logic [LANES-1:0][STORE_ADDR_W:0]   rec_free_ptr;
  logic [LANES-1:0]                   rec_base_valid;
  logic [LANES-1:0][STORE_ADDR_W:0]   rec_base;
  logic                               wb_req;
  logic [ENTRY_W-1:0]                 wb_entry;
  logic [127:0]                       wb_data;
  logic                               wb_gnt;
  logic [SLOT_W-1:0]                  rd_slot;
  logic                               rd_valid;
  logic [31:0]                        rd_data;
  logic                               rd_last;
  logic [31:0]                        ts_out_tdata;
  logic                               ts_out_tvalid;
  logic                               ts_out_tlast;
  logic [15:0]                        cnt_mb_total;
  logic [15:0]                        cnt_mb_marked;
  logic [15:0]                        cnt_slices_marked;
  logic [15:0]                        cnt_slices_dropped;
  logic [15:0]                        cnt_slices_late;

  splicer #(.LANES(LANES)) dut (
    .clk               (clk),
    .rst               (rst),
    .test_scan_en      (1'b0),
    .cfg_mark_enable   (1'b1),
    .slice_start       (slice_start),
    .slice_info        (slice_info),
    .slice_end         (slice_end),
    .slice_end_abort   (slice_end_abort),
    .slice_bytes       (slice_bytes),
    .ctx_free          (ctx_free),
    .lane_drop         (lane_drop),
    .pl_set_valid      (1'b0),
    .pl_set_pid_idx    ('0),
    .pl_set_es_start   ('0),
    .pl_set_linked     (1'b0),
    .pl_rd_req         (pl_rd_req),
    .pl_rd_idx         (pl_rd_idx),
    .pl_rd_gnt         (pl_rd_gnt),
    .pl_rd_entry       (pl_rd_entry),
    .fetch_req         (fetch_req),
    .fetch_entry       (fetch_entry),
    .fetch_gnt         (fetch_gnt),
    .fetch_rvalid      (fetch_rvalid),
    .fetch_rdata       (fetch_rdata),
    .st_rd_req         (st_rd_req),
    .st_rd_addr        (st_rd_addr),
    .st_rd_gnt         (st_rd_gnt),
    .st_rd_valid       (st_rd_valid),
    .st_rd_data        (st_rd_data),
    .rec_commit_ptr    (rec_commit_ptr),
    .rec_free_ptr      (rec_free_ptr),
    .rec_base_valid    (rec_base_valid),
    .rec_base          (rec_base),
    .wb_req            (wb_req),
    .wb_entry          (wb_entry),
    .wb_data           (wb_data),
    .wb_gnt            (wb_gnt),
    .rd_slot           (rd_slot),
    .cnt_mb_total      (cnt_mb_total),
    .cnt_mb_marked     (cnt_mb_marked),
    .cnt_slices_marked (cnt_slices_marked),
    .cnt_slices_dropped(cnt_slices_dropped),
    .cnt_slices_late   (cnt_slices_late)
  );

  ts_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .ts_out_tdata  (ts_out_tdata),
    .ts_out_tvalid (ts_out_tvalid),
    .ts_out_tlast  (ts_out_tlast)
  );

  assign rd_slot = SLOT_W'(cycle);

  // --------------------------------------------------------------------------
  // Stalls
  // --------------------------------------------------------------------------
  logic [15:0] lfsr;

  always @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hace1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // --------------------------------------------------------------------------
  // Packet list read port
  // --------------------------------------------------------------------------
  assign pl_rd_gnt = pl_rd_req && lfsr[3];

  always @(posedge clk) begin
    pl_rd_entry <= pl_entry_t'(entry_mem[pl_rd_idx]);
  end

  // --------------------------------------------------------------------------
  // Delay buffer: fetch and write-back
  // --------------------------------------------------------------------------
  // A fetch takes the entry as it stands at its grant; a write-back changes
  // the buffer at its grant. Both are held back one cycle in four. Slot s
  // arrives at cycle s + 1: a fetch returns inverted data for a slot that
  // has not arrived, and the entry still being collected is never granted a
  // write-back.
  logic [127:0] fetch_pipe [FETCH_LATENCY];
  logic [FETCH_LATENCY-1:0] fetch_busy;
  int           late_writes = 0;
  int           writes = 0;

  function automatic logic [31:0] slot_word(int slot);
    return (slot + 1 <= cycle) ? memory[slot] : ~memory[slot];
  endfunction

  function automatic logic [127:0] entry_word(int entry);
    return {slot_word(4 * entry + 3), slot_word(4 * entry + 2), slot_word(4 * entry + 1),
            slot_word(4 * entry)};
  endfunction

  assign fetch_gnt    = fetch_req && lfsr[1:0] != 2'b00;
  assign wb_gnt       = wb_req && lfsr[5:4] != 2'b00 && !fetch_gnt && cycle > 4 * int'(wb_entry) + 4;
  assign fetch_rvalid = fetch_busy[FETCH_LATENCY-1];
  assign fetch_rdata  = fetch_pipe[FETCH_LATENCY-1];

  always @(posedge clk) begin
    if (rst) begin
      fetch_busy <= '0;
    end else begin
      fetch_busy    <= {fetch_busy[FETCH_LATENCY-2:0], fetch_gnt};
      fetch_pipe[0] <= entry_word(int'(fetch_entry));
      for (int k = 1; k < FETCH_LATENCY; k++) begin
        fetch_pipe[k] <= fetch_pipe[k-1];
      end
      if (wb_gnt) begin
        writes++;
        if (cycle >= SLOTS + 4 * int'(wb_entry)) begin
          $error("write-back of entry %0d at cycle %0d, after the egress has read it", wb_entry, cycle);
          late_writes++;
          errors++;
        end
        for (int k = 0; k < 4; k++) begin
          memory[4 * int'(wb_entry) + k] = wb_data[32 * k +: 32];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane stores
  // --------------------------------------------------------------------------
  // Each lane's records are one stream of words. A commit copies words into
  // the 256-word circular store as far as the returned space allows; the
  // rest follow when the splicer frees room, as a lane would wait.
  logic [63:0] store_mem [LANES][STORE_WORDS];
  int          committed [LANES];
  int          commit_goal [LANES];
  int          commit_waits = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_store
    logic [63:0]            data_pipe [STORE_LATENCY];
    logic [STORE_LATENCY-1:0] busy;

    assign st_rd_gnt[l]   = st_rd_req[l];
    assign st_rd_valid[l] = busy[STORE_LATENCY-1];
    assign st_rd_data[l]  = data_pipe[STORE_LATENCY-1];

    always @(posedge clk) begin
      if (rst) begin
        busy <= '0;
      end else begin
        busy         <= {busy[STORE_LATENCY-2:0], st_rd_req[l]};
        data_pipe[0] <= store_mem[l][st_rd_addr[l]];
        for (int k = 1; k < STORE_LATENCY; k++) begin
          data_pipe[k] <= data_pipe[k-1];
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (cycle < 1) begin
        committed[l]      = 0;
        commit_goal[l]    = 0;
        rec_commit_ptr[l] = '0;
      end
      while (committed[l] < commit_goal[l]
             && int'(9'(committed[l]) - rec_free_ptr[l]) < STORE_WORDS) begin
        store_mem[l][committed[l] % STORE_WORDS] = stream[l * STREAM_WORDS + committed[l]];
        committed[l]++;
      end
      if (committed[l] < commit_goal[l]) begin
        commit_waits++;
      end
      rec_commit_ptr[l] = 9'(committed[l]);
    end
  end

  // --------------------------------------------------------------------------
  // Hand-over, slice ends, record bases and commits
  // --------------------------------------------------------------------------
  int next_event = 0;
  int refused = 0;
  int drops = 0;

  always @(negedge clk) begin
    slice_start     = '0;
    slice_end       = '0;
    slice_end_abort = 1'b0;
    rec_base_valid  = '0;
    while (int'(events[next_event][71:40]) == cycle) begin
      case (events[next_event][39:36])
        4'd1: begin
          if (!ctx_free[events[next_event][35:32]]) begin
            $error("cycle %0d: lane %0d has no free context at hand-over", cycle, events[next_event][35:32]);
            refused++;
            errors++;
          end
          slice_start[events[next_event][35:32]] = 1'b1;
          slice_info              = '0;
          slice_info.pid_idx      = events[next_event][18:16];
          slice_info.start_entry  = events[next_event][14:8];
          slice_info.start_offset = events[next_event][7:0];
        end
        4'd2: begin
          slice_end[events[next_event][35:32]] = 1'b1;
          slice_bytes     = events[next_event][31:16];
          slice_end_abort = events[next_event][8];
        end
        4'd3: begin
          commit_goal[events[next_event][35:32]] = int'(events[next_event][31:16]);
        end
        default: begin
          rec_base_valid[events[next_event][35:32]] = 1'b1;
          rec_base[events[next_event][35:32]]       = events[next_event][24:16];
        end
      endcase
      next_event++;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      drops <= drops + $countones(lane_drop);
    end
  end

  // --------------------------------------------------------------------------
  // Egress read and check
  // --------------------------------------------------------------------------
  // Every slot is compared with the expected buffer in the cycle it is read,
  // and the egress register must show it one cycle later.
  int slot_read;
  int beats_checked = 0;
  int beats_rewritten = 0;
  logic [31:0] last_word;

  always @(negedge clk) begin
    slot_read = cycle - SLOTS;
    rd_valid  = 1'b0;
    rd_last   = 1'b0;
    rd_data   = '0;
    if (slot_read >= 0 && slot_read < int'(counts[4])) begin
      rd_valid = 1'b1;
      rd_last  = (slot_read % 47) == 46;
      rd_data  = memory[slot_read];
      beats_checked++;
      if (expected[slot_read] != original[slot_read]) begin
        beats_rewritten++;
      end
      if (memory[slot_read] !== expected[slot_read]) begin
        $error("slot %0d: buffer %08x, expected %08x (original %08x)", slot_read, memory[slot_read],
               expected[slot_read], original[slot_read]);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    last_word <= rd_data;
    if (cycle > SLOTS + 1 && ts_out_tvalid && ts_out_tdata !== last_word) begin
      $error("egress register %08x, read word %08x", ts_out_tdata, last_word);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Rate and lead
  // --------------------------------------------------------------------------
  // Output bits per cycle, counted from the first marked macroblock of a
  // slice until the slice is finished. The lead rule assumes that every
  // byte from the first byte of a marked macroblock to the end of the slice
  // is written within REWRITE_LEAD cycles plus one cycle per byte of the
  // decision, which is checked for every slice at its first mark.
  longint bits_out = 0;
  int     busy_cycles = 0;
  int     slow_slices = 0;
  int     mark_cycle = -1;
  int     mark_bytes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_merge.advance) begin
        bits_out <= bits_out + longint'(dut.u_merge.take) + longint'(dut.u_merge.code_take);
      end
      if (dut.engine_busy && (dut.u_decide.any_marked || !dut.u_merge.idle)) begin
        busy_cycles <= busy_cycles + 1;
      end
      if (dut.u_decide.emit && dut.u_decide.marked && !dut.u_decide.any_marked) begin
        mark_cycle = cycle;
        mark_bytes = int'(dut.engine_bytes) - int'(dut.u_decide.cur_byte);
      end
      if (dut.engine_finish && mark_cycle >= 0) begin
        if (cycle - mark_cycle > REWRITE_LEAD + mark_bytes) begin
          $error("slice finished %0d cycles after its first mark, allowed %0d", cycle - mark_cycle,
                 REWRITE_LEAD + mark_bytes);
          slow_slices++;
          errors++;
        end
        mark_cycle = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && !rst) begin
      if (dut.engine_start) begin
        $display("%0d start ctx %0d entry %0d offset %0d base %0d bytes %0d", cycle, dut.engine_ctx,
                 dut.ctx_entry[dut.engine_ctx], dut.ctx_offset[dut.engine_ctx], dut.ctx_base[dut.engine_ctx],
                 dut.engine_bytes);
      end
      if (dut.u_decide.emit) begin
        $display("%0d emit start %0d end %b marked %b active %b prev %b d %0d lead %b cmd %b",
                 cycle, dut.u_decide.cur.start, dut.u_decide.cur.is_end, dut.u_decide.marked,
                 dut.u_decide.active, dut.u_decide.prev_marked, dut.u_decide.d, dut.u_decide.lead_ok,
                 dut.u_decide.emit_cmd);
      end
      if (dut.u_decide.skip) begin
        $display("%0d skip start %0d", cycle, dut.u_decide.cur.start);
      end
      if (dut.mrg_pop) begin
        $display("%0d merger pop kind %0d", cycle, dut.mrg_kind);
      end
      if (dut.u_merge.advance) begin
        $display("%0d step seg %0d out %0d.%0d addr %0d take %0d code %0d rptr %0d skip %b/%0d avail %0d",
                 cycle, dut.u_merge.segment, dut.u_merge.out_byte, dut.u_merge.out_bit, dut.u_merge.out_addr,
                 dut.u_merge.take, dut.u_merge.code_take, dut.u_merge.rptr, dut.u_merge.skip_now,
                 dut.u_merge.skip_left, dut.u_merge.avail);
      end
      if (dut.u_source.push) begin
        $display("%0d push %0d bytes from %0d at %0d", cycle, dut.u_source.push_bytes, dut.u_source.push_lo,
                 dut.u_source.write_ptr);
      end
      if (wb_gnt) begin
        $display("%0d write entry %0d", cycle, wb_entry);
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  initial begin
    wait (cycle == SLOTS + int'(counts[4]) + 10);
    if (cnt_mb_total != counts[0] || cnt_mb_marked != counts[1] || cnt_slices_marked != counts[2]
        || cnt_slices_dropped != counts[3] || drops != int'(counts[3])) begin
      $error("counters %0d %0d %0d %0d, lane drops %0d, expected %0d %0d %0d %0d", cnt_mb_total,
             cnt_mb_marked, cnt_slices_marked, cnt_slices_dropped, drops, counts[0], counts[1],
             counts[2], counts[3]);
      errors++;
    end
    $display("RESULT beats %0d rewritten %0d writes %0d late_writes %0d refused %0d commit_waits %0d",
             beats_checked, beats_rewritten, writes, late_writes, refused, commit_waits);
    $display("RESULT slices_late %0d slow_slices %0d", cnt_slices_late, slow_slices);
    $display("RESULT macroblocks %0d marked %0d slices_marked %0d slices_dropped %0d errors %0d",
             cnt_mb_total, cnt_mb_marked, cnt_slices_marked, cnt_slices_dropped, errors);
    if (busy_cycles > 0) begin
      $display("RESULT bits %0d busy_cycles %0d bits_per_cycle %0.1f", bits_out, busy_cycles,
               real'(bits_out) / real'(busy_cycles));
    end
    if (errors == 0) begin
      $display("PASS splicer_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL splicer_tb");
    end
  end

endmodule
