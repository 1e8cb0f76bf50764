// ============================================================================
// ingress_db_tb.sv : ingress, delay buffer and core reset unit testbench
// ============================================================================
`timescale 1ns/1ps

module ingress_db_tb
  import wme_pkg::*;
#(
  parameter int LANES = 3
);

  localparam int PL_PORTS     = LANES + 1;
  localparam int FETCH_PORTS  = LANES + 1;
  localparam int DELAY        = 4096;
  localparam int FETCH_GAP    = 3;
  localparam int MAX_BEATS    = 16384;
  localparam int MAX_RUNS     = 96;
  localparam int MAX_EVENTS   = 64;
  localparam int DRAIN_WAIT   = 4300;
  localparam int RESET_HOLD   = 10;
  localparam int PACKET_BEATS = 47;

  // Beat control bits of the case file
  localparam int CTL_RESET  = 1;
  localparam int CTL_DRAIN  = 2;
  localparam int CTL_CHANGE = 4;

  // --------------------------------------------------------------------------
  // Clock, reset and cycle count
  // --------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // A run that stalls is a failure
  localparam int CYCLE_LIMIT = 200000;

  always @(posedge core_clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $fatal(1, "ingress_db_tb: no end after %0d cycles", CYCLE_LIMIT);
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                              rst_req;
  logic                              ingress_rst;
  logic                              core_rst;
  logic                              read_rst;

  logic [31:0]                       ts_in_tdata = '0;
  logic                              ts_in_tvalid = 1'b0;
  logic                              ts_in_tlast = 1'b0;
  logic                              ts_in_tready;

  logic                              cfg_mark_enable = 1'b1;
  logic [PIDS-1:0]                   cfg_pid_enable = '0;
  logic [PIDS-1:0][12:0]             cfg_pid = '1;
  logic [PIDS-1:0][31:0]             cfg_subscriber_id;
  logic [15:0]                       cfg_silence_limit = 16'hFFFF;

  logic                              wr_valid;
  logic [31:0]                       wr_data;
  logic                              wr_last;
  logic                              wr_first;
  logic [SLOT_W-1:0]                 now_slot;
  logic                              list_full;

  logic                              pl_set_valid;
  logic [PL_IDX_W-1:0]               pl_set_idx;
  logic                              pl_set_marked;
  logic [PID_IDX_W-1:0]              pl_set_pid_idx;
  logic [7:0]                        pl_set_es_start;
  logic                              pl_set_linked;
  logic                              pl_link_valid;
  logic [PL_IDX_W-1:0]               pl_link_from;
  logic [PL_IDX_W-1:0]               pl_link_to;
  logic [PL_IDX_W-1:0]               pl_tail_idx;

  logic [LANES-1:0]                  slice_start;
  slice_info_t                       slice_info;
  logic [LANES-1:0]                  slice_end;
  logic                              slice_end_abort;
  logic [15:0]                       slice_bytes;
  logic [LANES-1:0]                  lane_idle;
  logic [LANES-1:0]                  ctx_free = '1;

  logic [15:0]                       cnt_slices_offered;
  logic [15:0]                       cnt_slices_no_lane;
  logic [15:0]                       cnt_packets;
  logic [15:0]                       cnt_duplicates;

  logic [PL_PORTS-1:0]               pl_rd_req;
  logic [PL_PORTS-1:0][PL_IDX_W-1:0] pl_rd_idx;
  logic [PL_PORTS-1:0]               pl_rd_gnt;
  logic [PL_IDX_W-1:0]               list_read_idx = '0;
  logic                              list_read_req = 1'b0;
  logic                              tail_read_req = 1'b0;
  logic                              splice_read_req = 1'b0;
  pl_entry_t                         pl_rd_entry;
  logic [PL_IDX_W-1:0]               pl_head_idx;
  logic                              pl_empty;

  logic [FETCH_PORTS-1:0]               fetch_req = '0;
  logic [FETCH_PORTS-1:0][ENTRY_W-1:0]  fetch_entry = '0;
  logic [FETCH_PORTS-1:0]               fetch_gnt;
  logic [FETCH_PORTS-1:0]               fetch_rvalid;
  logic [FETCH_PORTS-1:0][127:0]        fetch_rdata;

  logic                              wb_req = 1'b0;
  logic [ENTRY_W-1:0]                wb_entry = '0;
  logic [127:0]                      wb_data = '0;
  logic                              wb_gnt;

  logic                              rd_valid;
  logic [31:0]                       rd_data;
  logic                              rd_last;
  logic [SLOT_W-1:0]                 rd_slot;

  logic [3:0]                        bist_zero;
  logic [3:0]                        bist_ones;

  core_reset_ctl u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (1'b0),
    .rst_req     (rst_req),
    .ingress_rst (ingress_rst),
    .core_rst    (core_rst)
  );

  ts_ingress #(.LANES(LANES)) u_ingress (
    .clk                (core_clk),
    .rst                (ingress_rst),
    .rst_req            (rst_req),
    .ahb_rst            (1'b0),
    .test_scan_en       (1'b0),
    .ts_in_tdata        (ts_in_tdata),
    .ts_in_tvalid       (ts_in_tvalid),
    .ts_in_tlast        (ts_in_tlast),
    .ts_in_tready       (ts_in_tready),
    .cfg_mark_enable    (cfg_mark_enable),
    .cfg_pid_enable     (cfg_pid_enable),
    .cfg_pid            (cfg_pid),
    .cfg_subscriber_id  (cfg_subscriber_id),
    .cfg_silence_limit  (cfg_silence_limit),
    .list_full          (list_full),
    .bist_hold          (1'b0),
    .bist_closed        (),
    .now_slot           (now_slot),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_last            (wr_last),
    .wr_first           (wr_first),
    .pl_tail_idx        (pl_tail_idx),
    .pl_set_valid       (pl_set_valid),
    .pl_set_idx         (pl_set_idx),
    .pl_set_marked      (pl_set_marked),
    .pl_set_pid_idx     (pl_set_pid_idx),
    .pl_set_es_start    (pl_set_es_start),
    .pl_set_linked      (pl_set_linked),
    .pl_link_valid      (pl_link_valid),
    .pl_link_from       (pl_link_from),
    .pl_link_to         (pl_link_to),
    .lane_idle          (lane_idle),
    .ctx_free           (ctx_free),
    .slice_start        (slice_start),
    .slice_info         (slice_info),
    .slice_end          (slice_end),
    .slice_end_abort    (slice_end_abort),
    .slice_bytes        (slice_bytes),
    .cnt_slices_offered (cnt_slices_offered),
    .cnt_slices_no_lane (cnt_slices_no_lane),
    .cnt_packets        (cnt_packets),
    .cnt_duplicates     (cnt_duplicates)
  );

  delay_buffer #(.PORTS(FETCH_PORTS), .PL_PORTS(PL_PORTS)) u_delay_buffer (
    .clk             (core_clk),
    .rst             (ingress_rst),
    .core_rst        (core_rst),
    .read_rst        (read_rst),
    .test_scan_en    (1'b0),
    .now_slot        (now_slot),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_last         (wr_last),
    .wr_first        (wr_first),
    .list_full       (list_full),
    .pl_tail_idx     (pl_tail_idx),
    .pl_set_valid    (pl_set_valid),
    .pl_set_idx      (pl_set_idx),
    .pl_set_marked   (pl_set_marked),
    .pl_set_pid_idx  (pl_set_pid_idx),
    .pl_set_es_start (pl_set_es_start),
    .pl_set_linked   (pl_set_linked),
    .pl_link_valid   (pl_link_valid),
    .pl_link_from    (pl_link_from),
    .pl_link_to      (pl_link_to),
    .pl_rd_req       (pl_rd_req),
    .pl_rd_idx       (pl_rd_idx),
    .pl_rd_gnt       (pl_rd_gnt),
    .pl_rd_entry     (pl_rd_entry),
    .pl_head_idx     (pl_head_idx),
    .pl_empty        (pl_empty),
    .fetch_req       (fetch_req),
    .fetch_entry     (fetch_entry),
    .fetch_gnt       (fetch_gnt),
    .fetch_rvalid    (fetch_rvalid),
    .fetch_rdata     (fetch_rdata),
    .wb_req          (wb_req),
    .wb_entry        (wb_entry),
    .wb_data         (wb_data),
    .wb_gnt          (wb_gnt),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_last         (rd_last),
    .rd_slot         (rd_slot),
    .bist_en         (1'b0),
    .bist_sel        (4'b0000),
    .bist_we         (1'b0),
    .bist_addr       (8'h00),
    .bist_data       (1'b0),
    .bist_zero       (bist_zero),
    .bist_ones       (bist_ones)
  );

  // --------------------------------------------------------------------------
  // Egress register, cleared by read_rst
  // --------------------------------------------------------------------------
  logic        out_valid;
  logic        out_last;
  logic [31:0] out_data;

  always_ff @(posedge core_clk) begin
    if (read_rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= rd_valid;
      out_last  <= rd_last;
    end
    out_data <= rd_data;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // A lane is busy from its hand-over to the cycle after its slice end
  logic [LANES-1:0] lane_busy = '0;

  always_ff @(posedge core_clk) begin
    if (started) begin
      lane_busy <= (lane_busy | slice_start) & ~slice_end;
    end
  end

  assign lane_idle = {(LANES - 2)'(0), ~lane_busy[1:0]};

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [43:0]  beats  [MAX_BEATS];
  logic [31:0]  runs   [MAX_RUNS];
  logic [47:0]  events [MAX_EVENTS];
  logic [111:0] counts [1];
  logic [19:0]  table_words [PIDS + 2];
  int           changed_entry;
  logic [12:0]  changed_pid;

  int beat_count;
  int functional_beats;
  int run_count;
  int event_count;
  int expected_packets;
  int expected_duplicates;
  int expected_offered;
  int expected_no_lane;
  int table_count;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  int failures = 0;
  int checks_failed [string];
  string check_names [$];

  function automatic void fail(string check, string message);
    failures++;
    if (!checks_failed.exists(check)) begin
      checks_failed[check] = 0;
    end
    checks_failed[check]++;
    if (checks_failed[check] <= 5) begin
      $display("FAIL %s at cycle %0d: %s", check, cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Recorders
  // --------------------------------------------------------------------------
  logic [32:0]  taken [int];
  int           taken_count = 0;
  logic [31:0]  slot_data [SLOTS];
  int           slot_time [SLOTS];
  int           run_slot [$];
  int           phase = 0;
  bit           in_reset_phase = 0;
  bit           full_seen = 0;
  bit           started = 0;
  bit           reset_seen = 0;
  bit           drop_done = 0;
  int           keep_from = -1;
  int           kept_count = 0;
  int           reset_edge = -1;

  // Signals are read at the falling edge, where they hold the values of the
  // cycle that began at the last rising edge
  always @(negedge core_clk) begin
    if (ingress_rst && in_reset_phase) begin
      reset_seen = 1;
    end
    if (ts_in_tvalid && ts_in_tready) begin
      taken[cycle + 1] = {ts_in_tlast, ts_in_tdata};
      taken_count++;
      // After the reset the ingress drops up to and including the first tlast
      if (reset_seen && !ingress_rst) begin
        if (drop_done) begin
          if (keep_from < 0) begin
            keep_from = cycle + 1;
          end
          kept_count++;
        end
        drop_done = drop_done | ts_in_tlast;
      end
      if (ingress_rst) begin
        fail("no_take_in_reset", "beat handshaken while the ingress is in reset");
      end
    end
    if (wr_valid) begin
      slot_data[now_slot] = wr_data;
      slot_time[now_slot] = cycle;
      if (wr_first) begin
        run_slot.push_back(int'(now_slot));
      end
    end
  end

  // Every beat leaves 4,096 edges after it was handshaken, and nothing else
  // leaves. After a core reset a taken beat may be dropped.
  int out_packet_beats = 0;
  int out_count = 0;
  int out_after_reset = 0;

  always @(negedge core_clk) begin
    logic expect_beat;
    expect_beat = taken.exists(cycle - DELAY);
    if (out_valid) begin
      out_count++;
      if (!expect_beat) begin
        fail("exact_delay", "beat on TS out without a beat taken 4,096 cycles earlier");
      end else if (taken[cycle - DELAY] != {out_last, out_data}) begin
        fail("exact_delay", $sformatf("beat %h, expected %h", {out_last,
             out_data}, taken[cycle - DELAY]));
      end
      if (keep_from >= 0 && cycle - DELAY >= keep_from) begin
        out_after_reset++;
      end
      out_packet_beats++;
      if (out_last) begin
        if (out_packet_beats != PACKET_BEATS && in_reset_phase) begin
          fail("whole_packets", $sformatf("packet of %0d beats on TS out", out_packet_beats));
        end
        out_packet_beats = 0;
      end
    end else begin
      if (expect_beat && !in_reset_phase) begin
        fail("exact_delay", "beat taken 4,096 cycles earlier is missing on TS out");
      end
      if (out_packet_beats != 0 && in_reset_phase) begin
        fail("whole_packets", "TS out stops inside a packet");
      end
    end
  end

  // List full from 94 runs in the line, because two more beats can arrive
  // after ready falls. A run leaves with its last beat on rd_*.
  int runs_in_line = 0;
  int run_ends [$];
  bit run_open_tb = 0;
  int run_last_slot = 0;

  always @(negedge core_clk) begin
    if (rd_valid && run_ends.size() > 0 && int'(rd_slot) == run_ends[0]) begin
      runs_in_line--;
      void'(run_ends.pop_front());
    end
    if (started && !in_reset_phase && list_full != (runs_in_line >= 94)) begin
      fail("list_full", $sformatf("list_full %0d with %0d runs in the line", list_full,
           runs_in_line));
    end
    full_seen = full_seen | list_full;
    if (wr_valid && wr_first) begin
      runs_in_line++;
    end

    // The last slot of each run, in order: a run ends with tlast, or where
    // the next cycle has no beat or a first beat
    if (run_open_tb && (!wr_valid || wr_first)) begin
      run_ends.push_back(run_last_slot);
      run_open_tb = 0;
    end
    if (wr_valid) begin
      run_last_slot = int'(now_slot);
      run_open_tb   = ~wr_last;
      if (wr_last) begin
        run_ends.push_back(run_last_slot);
      end
    end
  end

  // rd_slot steps by one slot a cycle and names the slot of the beat on rd_data
  logic [SLOT_W-1:0] rd_slot_before = '0;
  logic [1:0]        read_rst_before = 2'b11;

  // The slot counter restarts in the cycle after read_rst, and rd_slot one
  // cycle later
  always @(negedge core_clk) begin
    if (started && !read_rst && read_rst_before == 2'b00 && !in_reset_phase) begin
      if (rd_slot != rd_slot_before + 1'b1) begin
        fail("read_side", $sformatf("rd_slot %0d after %0d", rd_slot, rd_slot_before));
      end
      if (rd_valid && rd_data != slot_data[rd_slot]) begin
        fail("read_side", $sformatf("rd_data %h for slot %0d, written %h", rd_data, rd_slot,
             slot_data[rd_slot]));
      end
    end
    rd_slot_before  = rd_slot;
    read_rst_before = {read_rst_before[0], read_rst};
  end

  // --------------------------------------------------------------------------
  // Source
  // --------------------------------------------------------------------------
  task automatic offer(input logic [43:0] word);
    int gap;
    bit done;
    gap = int'(word[40:33]);
    if ((word[43:41] & 3'(CTL_CHANGE)) != 0) begin
      cfg_pid[changed_entry] = changed_pid;
    end
    if ((word[43:41] & 3'(CTL_DRAIN)) != 0) begin
      ts_in_tvalid = 1'b0;
      repeat (DRAIN_WAIT) @(posedge core_clk);
      #0.2;
      phase++;
      in_reset_phase = (phase == 2);
    end
    if (gap > 0) begin
      ts_in_tvalid = 1'b0;
      repeat (gap) @(posedge core_clk);
      #0.2;
    end
    ts_in_tvalid = 1'b1;
    ts_in_tdata  = word[31:0];
    ts_in_tlast  = word[32];
    done = 0;
    while (!done) begin
      @(negedge core_clk);
      done = ts_in_tready;
      @(posedge core_clk);
      #0.2;
    end
    if ((word[43:41] & 3'(CTL_RESET)) != 0) begin
      #0.1;
      core_rst_n = 1'b0;
      reset_edge = cycle;
      $display("core reset asserted after edge %0d", cycle);
      fork
        begin
          repeat (RESET_HOLD) @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b1;
        end
      join_none
    end
  endtask

  // --------------------------------------------------------------------------
  // Slice events
  // --------------------------------------------------------------------------
  int event_index = 0;

  task automatic expect_event(input int kind, input int lane, input logic [15:0] bytes_seen);
    logic [47:0] word;
    if (event_index >= event_count) begin
      fail("slice_events", "more slice events than expected");
      return;
    end
    word = events[event_index];
    event_index++;
    if (int'(word[47:46]) != kind || int'(word[45:44]) != lane) begin
      fail("slice_events", $sformatf("event %0d: kind %0d lane %0d, expected kind %0d lane %0d",
           event_index - 1, kind, lane, word[47:46], word[45:44]));
    end else if (kind == 2 && bytes_seen != word[15:0]) begin
      fail("slice_events", $sformatf("slice_bytes %0d, expected %0d", bytes_seen, word[15:0]));
    end else if (kind == 1) begin
      if (slice_info.vertical_position != word[43:36] || slice_info.start_entry != word[35:29]
          || slice_info.start_offset != word[28:21] || slice_info.pid_idx != word[10:8]
          || slice_info.intra_dc_precision != word[7:6] || slice_info.intra_vlc_format != word[5]
          || slice_info.dct_type_present != word[4]
          || slice_info.subscriber_id != cfg_subscriber_id[word[10:8]]) begin
        fail("slice_events", $sformatf("slice_info %h for event %h", slice_info, word));
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (!in_reset_phase) begin
      for (int l = 0; l < LANES; l++) begin
        if (slice_end[l]) begin
          expect_event(slice_end_abort ? 3 : 2, l, slice_bytes);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (slice_start[l]) begin
          expect_event(1, l, '0);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetches
  // --------------------------------------------------------------------------
  // Port 0 fetches the entry being collected and the splicer's port an older
  // one, so that both the write register and the banks are read.
  int fetch_checked = 0;
  int fetch_calls [FETCH_PORTS];
  int fetch_grants [FETCH_PORTS];
  int first_grant [FETCH_PORTS];
  int write_back_calls = 0;
  int write_back_grants = 0;

  // Every grant answers exactly one request
  always @(negedge core_clk) begin
    for (int p = 0; p < FETCH_PORTS; p++) begin
      fetch_grants[p] += int'(fetch_gnt[p]);
    end
    write_back_grants += int'(wb_gnt);
  end

  task automatic fetch(input int port, input int entry);
    int asked;
    int granted;
    fetch_calls[port]++;
    fetch_req[port]   = 1'b1;
    fetch_entry[port] = ENTRY_W'(entry);
    asked = cycle;
    do begin
      @(negedge core_clk);
    end while (!fetch_gnt[port]);
    granted = cycle;
    first_grant[port] = cycle;
    @(posedge core_clk);
    #0.2;
    fetch_req[port] = 1'b0;
    repeat (FETCH_GAP - 1) @(posedge core_clk);
    @(negedge core_clk);
    if (!fetch_rvalid[port] || cycle != granted + FETCH_GAP) begin
      fail("fetch", $sformatf("port %0d: no read data %0d cycles after the grant", port,
           FETCH_GAP));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      int slot;
      slot = (4 * entry + k) & (SLOTS - 1);
      if (slot_time[slot] < asked && slot_time[slot] > asked - 4000) begin
        fetch_checked++;
        if (fetch_rdata[port][32*k +: 32] != slot_data[slot]) begin
          fail("fetch", $sformatf("port %0d entry %0d beat %0d: %h, expected %h", port, entry, k,
               fetch_rdata[port][32*k +: 32], slot_data[slot]));
        end
      end
    end
  endtask

  initial begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_time[k] = -100000;
    end
    for (int p = 0; p < FETCH_PORTS; p++) begin
      fetch_calls[p]  = 0;
      fetch_grants[p] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  // The entry's beats leave as written back
  int write_backs = 0;

  task automatic write_back(input int entry, input logic [127:0] pattern);
    logic [127:0] word;
    int           granted_entry;
    for (int k = 0; k < 4; k++) begin
      word[32*k +: 32] = slot_data[(4 * entry + k) & (SLOTS - 1)] ^ pattern[32*k +: 32];
    end
    write_back_calls++;
    wb_entry = ENTRY_W'(entry);
    wb_data  = word;
    wb_req   = 1'b1;
    do begin
      @(negedge core_clk);
    end while (!wb_gnt);
    // The grant was decided in the cycle before
    granted_entry = int'(now_slot - 1'b1) >> 2;
    if (granted_entry == (entry & (SLOTS / 4 - 1))) begin
      fail("write_back", $sformatf("entry %0d written back while it is collected", entry));
    end
    for (int k = 0; k < 4; k++) begin
      int slot;
      slot = (4 * entry + k) & (SLOTS - 1);
      if (slot_time[slot] > cycle - 4000) begin
        slot_data[slot] = word[32*k +: 32];
        if (taken.exists(slot_time[slot])) begin
          taken[slot_time[slot]][31:0] = word[32*k +: 32];
          write_backs++;
        end
      end
    end
    @(posedge core_clk);
    #0.2;
    wb_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Packet list
  // --------------------------------------------------------------------------
  // Port 1 reads the list at the end of the run, port 2 follows the tail
  // and port 0 reads the entry 80 places behind the tail. The entries,
  // head and grants are judged by packet_list_check, bound to the list.
  logic                probe_read_req = 1'b0;
  logic [PL_IDX_W-1:0] probe_read_idx = '0;
  logic [PL_IDX_W-1:0] tail_read_idx = '0;

  assign pl_rd_req = {splice_read_req, {(PL_PORTS - 4){1'b0}}, tail_read_req, list_read_req,
                      probe_read_req};
  assign pl_rd_idx = {{(PL_PORTS - 3){PL_IDX_W'(0)}}, tail_read_idx, list_read_idx, probe_read_idx};

  // The tail reader asks in every cycle and takes the new tail only after a
  // grant, because a reader holds its index until then
  bit                  tail_granted = 0;
  int                  tail_checks = 0;     // tail grants while the list reader also asks
  bit                  run_going = 0;

  // Tail reads of an entry whose index was used before
  bit                  opened_once [PL_DEPTH];
  bit                  reopened [PL_DEPTH];
  bit                  opening = 0;
  int                  tail_link_checks = 0;

  always @(negedge core_clk) begin
    if (opening) begin
      reopened[pl_tail_idx]    = opened_once[pl_tail_idx];
      opened_once[pl_tail_idx] = 1;
    end
    opening = wr_valid & wr_first;
    tail_link_checks += int'(pl_rd_gnt[2] && !in_reset_phase && reopened[tail_read_idx]);
    tail_checks += int'(pl_rd_gnt[2] && list_read_req);
    tail_granted = pl_rd_gnt[2];
    run_going    = wr_valid & ~wr_last;
  end

  always @(posedge core_clk) begin
    #0.2;
    if (tail_granted || !tail_read_req) begin
      tail_read_idx = pl_tail_idx;
    end
  end

  initial begin
    @(posedge core_clk);
    wait (wr_valid && wr_first);
    @(posedge core_clk);
    #0.2;
    tail_read_req = 1'b1;
  end

  // The entry 80 places behind the tail is closed while it is listed and
  // shows no beats once it has left; these reads cover both cases
  int probe_reads = 0;
  int probe_open_reads = 0;

  initial begin
    pl_entry_t entry;
    bit        open_at_read;
    wait (tail_read_req);
    forever begin
      @(posedge core_clk);
      #0.2;
      probe_read_idx = PL_IDX_W'((int'(pl_tail_idx) + PL_DEPTH - 80) % PL_DEPTH);
      probe_read_req = 1'b1;
      do begin
        @(negedge core_clk);
      end while (!pl_rd_gnt[0]);
      open_at_read = run_going;
      @(posedge core_clk);
      #0.2;
      probe_read_req = 1'b0;
      @(negedge core_clk);
      entry = pl_rd_entry;
      if (!in_reset_phase) begin
        probe_reads++;
        if (entry.beats != 0 && open_at_read) probe_open_reads++;
      end
      repeat (3) @(posedge core_clk);
    end
  end

  task automatic read_list(input logic [PL_IDX_W-1:0] index, output pl_entry_t entry);
    @(posedge core_clk);
    #0.2;
    list_read_idx = index;
    list_read_req = 1'b1;
    do begin
      @(negedge core_clk);
    end while (!pl_rd_gnt[1]);
    @(posedge core_clk);
    #0.2;
    list_read_req = 1'b0;
    @(negedge core_clk);
    entry = pl_rd_entry;
  endtask

  // Reads every run back to back, while the tail reader asks as well
  task automatic check_list(input bit wrong);
    pl_entry_t entry_after;
    pl_entry_t listed [MAX_RUNS];
    int        tail_before;
    int        asked;
    int        got;
    bit        due;
    @(posedge core_clk);
    #0.2;
    list_read_req = 1'b1;
    list_read_idx = '0;
    tail_before = tail_checks;
    asked = 0;
    got = 0;
    due = 0;
    while (got < run_count) begin
      @(negedge core_clk);
      if (due) begin
        listed[got] = pl_rd_entry;
        got++;
      end
      due = pl_rd_gnt[1];
      asked += int'(pl_rd_gnt[1]);
      @(posedge core_clk);
      #0.2;
      list_read_idx = PL_IDX_W'(asked);
      list_read_req = (asked < run_count);
    end
    if (tail_checks == tail_before) begin
      fail("packet_list", "the tail reader got no grant while the list reader asked");
    end
    for (int r = 0; r < run_count; r++) begin
      logic [31:0] word;
      pl_entry_t   entry;
      logic [7:0]  es_start;
      word = runs[r];
      es_start = word[27:20];
      if (wrong && r == 0) begin
        es_start = es_start + 1'b1;
      end
      entry = listed[r];
      if (entry.marked != word[31] || (word[31] && entry.pid_idx != word[30:28])
          || entry.es_start != es_start || entry.linked != word[19] || entry.beats != word[18:13]
          || entry.last != word[12] || entry.next_valid != word[11]
          || (word[11] && entry.next != word[10:4]) || !entry.closed || !entry.es_known
          || entry.start_slot != SLOT_W'(run_slot[r])) begin
        fail("packet_list", $sformatf("entry %0d: %p, expected %h", r, entry, word));
      end
    end

    // The entry after the newest is not listed
    read_list(PL_IDX_W'(run_count), entry_after);

    // The splicer's read port and a lane's ask in the same cycle, and each
    // holds its request until its own grant
    @(posedge core_clk);
    #0.2;
    list_read_req   = 1'b1;
    splice_read_req = 1'b1;
    while (list_read_req || splice_read_req) begin
      bit lane_granted;
      bit splice_granted;
      @(negedge core_clk);
      lane_granted   = pl_rd_gnt[1];
      splice_granted = pl_rd_gnt[PL_PORTS-1];
      @(posedge core_clk);
      #0.2;
      if (lane_granted) list_read_req = 1'b0;
      if (splice_granted) splice_read_req = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    bit wrong;
    bit lane_turn_ok;
    logic [111:0] count_word;
    wrong = $test$plusargs("wrong_expectation");

    $readmemh("tests/cases/unit_ingress/beats.hex", beats);
    $readmemh("tests/cases/unit_ingress/runs.hex", runs);
    $readmemh("tests/cases/unit_ingress/events.hex", events);
    $readmemh("tests/cases/unit_ingress/counts.hex", counts);
    $readmemh("tests/cases/unit_ingress/table.hex", table_words);
    count_word          = counts[0];
    beat_count          = int'(count_word[111:96]);
    functional_beats    = int'(count_word[95:80]);
    run_count           = int'(count_word[79:64]);
    event_count         = int'(count_word[63:48]);
    expected_packets    = int'(count_word[47:32]);
    expected_duplicates = int'(count_word[31:24]);
    expected_offered    = int'(count_word[23:16]);
    expected_no_lane    = int'(count_word[15:0]);

    for (int i = 0; i < PIDS; i++) begin
      cfg_subscriber_id[i] = 32'h5EED_0000 + 32'(i);
    end
    // Table entries, then the silence limit and the entry change
    for (int i = 0; i < PIDS + 2; i++) begin
      if (table_words[i][19:16] == 4'hF) begin
        cfg_silence_limit = table_words[i][15:0];
      end else if (table_words[i][19:16] == 4'hE) begin
        changed_entry = int'(table_words[i][15:13]);
        changed_pid   = table_words[i][12:0];
        break;
      end else begin
        cfg_pid[table_words[i][18:16]]        = table_words[i][12:0];
        cfg_pid_enable[table_words[i][18:16]] = table_words[i][13];
      end
    end

    // Power-up reset
    repeat (20) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait (ts_in_tready);
    started = 1;
    @(posedge core_clk);
    #0.2;

    // Functional run, with fetches alongside
    fork
      begin
        for (int b = 0; b < functional_beats; b++) begin
          offer(beats[b]);
        end
        ts_in_tvalid = 1'b0;
      end
      begin
        repeat (300) @(posedge core_clk);
        #0.2;
        for (int f = 0; f < 12; f++) begin
          fetch(0, int'(now_slot[SLOT_W-1:2]));
          fetch(LANES, int'(now_slot[SLOT_W-1:2]) - 3);
          repeat (17) @(posedge core_clk);
          #0.2;
          if (f == 2) begin
            // After lane 1 alone, lane 0 goes first when both meet on bank 1,
            // and after lane 0 alone, lane 1 does
            fetch(1, ((int'(now_slot[SLOT_W-1:2]) - 8) & ~3) + 1);
            fork
              fetch(0, ((int'(now_slot[SLOT_W-1:2]) - 8) & ~3) + 1);
              fetch(1, ((int'(now_slot[SLOT_W-1:2]) - 12) & ~3) + 1);
            join
            lane_turn_ok = (first_grant[0] < first_grant[1]);
            fetch(0, ((int'(now_slot[SLOT_W-1:2]) - 8) & ~3) + 1);
            fork
              fetch(0, ((int'(now_slot[SLOT_W-1:2]) - 8) & ~3) + 1);
              fetch(1, ((int'(now_slot[SLOT_W-1:2]) - 12) & ~3) + 1);
            join
            lane_turn_ok = lane_turn_ok && (first_grant[1] < first_grant[0]);
          end
          if (f == 4) begin
            // A write-back and a fetch of another row of its bank
            fork
              write_back(int'(now_slot[SLOT_W-1:2]) - 20, {4{32'h0F0F_00FF}});
              fetch(1, int'(now_slot[SLOT_W-1:2]) - 24);
            join
            write_back(int'(now_slot[SLOT_W-1:2]), {4{32'h00FF_F00F}});
          end
        end
      end
    join
    // The silent program's abort comes while the last packets still arrive
    repeat (20) @(posedge core_clk);
    if (event_index != event_count) begin
      fail("slice_events", $sformatf("%0d of %0d slice events seen", event_index, event_count));
    end
    check_list(wrong);
    if (cnt_packets != 16'(expected_packets) || cnt_duplicates != 16'(expected_duplicates)
        || cnt_slices_offered != 16'(expected_offered)
        || cnt_slices_no_lane != 16'(expected_no_lane)) begin
      fail("counters", $sformatf("packets %0d duplicates %0d offered %0d no lane %0d", cnt_packets,
           cnt_duplicates, cnt_slices_offered, cnt_slices_no_lane));
    end
    if (fetch_checked == 0) begin
      fail("fetch", "no fetched beat could be compared");
    end
    if (!lane_turn_ok) begin
      fail("fetch", "lanes 0 and 1 did not take turns on bank 1");
    end
    repeat (10) @(posedge core_clk);
    for (int p = 0; p < FETCH_PORTS; p++) begin
      if (fetch_grants[p] != fetch_calls[p]) begin
        fail("fetch", $sformatf("port %0d: %0d grants for %0d requests", p, fetch_grants[p],
             fetch_calls[p]));
      end
    end
    if (write_back_grants != write_back_calls) begin
      fail("write_back", $sformatf("%0d grants for %0d write-backs", write_back_grants,
           write_back_calls));
    end
    if (write_backs < 5) begin
      fail("write_back", $sformatf("only %0d written-back beats are on the line", write_backs));
    end

    // Full-list run, then the reset run with the core reset inside a packet
    for (int b = functional_beats; b < beat_count; b++) begin
      offer(beats[b]);
    end
    ts_in_tvalid = 1'b0;
    repeat (DELAY + 100) @(posedge core_clk);
    if (taken_count != beat_count) begin
      fail("reset_run", $sformatf("%0d beats taken of %0d offered", taken_count, beat_count));
    end
    if (kept_count == 0 || out_after_reset != kept_count) begin
      fail("reset_run", $sformatf("%0d beats of the packets after the reset left, %0d expected",
           out_after_reset, kept_count));
    end
    if (out_count == 0) begin
      fail("exact_delay", "nothing left on TS out");
    end
    if (!full_seen) begin
      fail("list_full", "the list never filled");
    end
    $display("entries read 80 behind the tail: %0d, %0d of them listed while a run was open",
             probe_reads, probe_open_reads);
    $display("tail reads of an entry opened again: %0d", tail_link_checks);
    if (tail_link_checks == 0) begin
      fail("packet_list", "no tail read of an entry whose index was used before");
    end
    if (probe_open_reads == 0) begin
      fail("packet_list", "no entry 80 behind the tail was read while listed and a run was open");
    end

    // The list's checker must be bound and must have judged these reads
    $display("packet_list_check: %0d entries judged, %0d listed, %0d open, %0d failures",
             u_delay_buffer.u_list.u_packet_list_check.entry_checks,
             u_delay_buffer.u_list.u_packet_list_check.listed_checks,
             u_delay_buffer.u_list.u_packet_list_check.open_checks,
             u_delay_buffer.u_list.u_packet_list_check.failures);
    if (u_delay_buffer.u_list.u_packet_list_check.failures != 0) begin
      fail("packet_list", "packet_list_check failed");
    end
    if (u_delay_buffer.u_list.u_packet_list_check.open_checks == 0
        || u_delay_buffer.u_list.u_packet_list_check.entry_checks
           == u_delay_buffer.u_list.u_packet_list_check.listed_checks) begin
      fail("packet_list", "packet_list_check judged no open entry or no entry outside the list");
    end

    check_names = '{"no_take_in_reset", "exact_delay", "whole_packets", "read_side", "fetch",
                    "write_back", "packet_list", "slice_events", "counters", "list_full",
                    "reset_run"};
    foreach (check_names[i]) begin
      $display("%-18s %s", check_names[i], checks_failed.exists(check_names[i]) ? "FAIL" : "pass");
    end
    $display("ingress_db_tb: %0d passed, %0d failed", check_names.size() - checks_failed.num(),
             checks_failed.num());
    if (failures != 0) begin
      $fatal(1, "ingress_db_tb: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
