// ============================================================================
// ts_ingress.sv : TS in port, packet parse and slice hand-over
// ============================================================================
module ts_ingress
  import wme_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_req,
  input  logic                       ahb_rst,
  input  logic                       test_scan_en,

  input  logic [31:0]                ts_in_tdata,
  input  logic                       ts_in_tvalid,
  input  logic                       ts_in_tlast,
  output logic                       ts_in_tready,

  input  logic                       cfg_mark_enable,
  input  logic [PIDS-1:0]            cfg_pid_enable,
  input  logic [PIDS-1:0][12:0]      cfg_pid,
  input  logic [PIDS-1:0][31:0]      cfg_subscriber_id,
  input  logic [15:0]                cfg_silence_limit,

  input  logic                       list_full,
  input  logic                       bist_hold,
  output logic                       bist_closed,
  input  logic [SLOT_W-1:0]          now_slot,
  output logic                       wr_valid,
  output logic [31:0]                wr_data,
  output logic                       wr_last,
  output logic                       wr_first,

  input  logic [PL_IDX_W-1:0]        pl_tail_idx,
  output logic                       pl_set_valid,
  output logic [PL_IDX_W-1:0]        pl_set_idx,
  output logic                       pl_set_marked,
  output logic [PID_IDX_W-1:0]       pl_set_pid_idx,
  output logic [7:0]                 pl_set_es_start,
  output logic                       pl_set_linked,
  output logic                       pl_link_valid,
  output logic [PL_IDX_W-1:0]        pl_link_from,
  output logic [PL_IDX_W-1:0]        pl_link_to,

  input  logic [LANES-1:0]           lane_idle,
  input  logic [LANES-1:0]           ctx_free,
  output logic [LANES-1:0]           slice_start,
  output slice_info_t                slice_info,
  output logic [LANES-1:0]           slice_end,
  output logic                       slice_end_abort,
  output logic [15:0]                slice_bytes,

  output logic [15:0]                cnt_slices_offered,
  output logic [15:0]                cnt_slices_no_lane,
  output logic [15:0]                cnt_packets,
  output logic [15:0]                cnt_duplicates
);

  // A TS packet is 47 beats, and a longer run without tlast is cut there
  localparam logic [5:0] PACKET_LAST_BEAT = 6'd46;

  logic                  in_valid;
  logic [31:0]           in_data;
  logic                  in_last;
  logic                  dropping;
  logic                  in_tvalid;
  logic                  rst_seen;
  logic                  take;
  logic                  port_open;
  logic                  open_next;
  logic                  bist_stop;
  logic                  beat_ok;
  logic                  packet_next;
  logic [5:0]            packet_count;
  logic [5:0]            packet_beat;
  logic                  packet_end;
  logic                  run_open;
  logic [5:0]            run_count;
  logic [5:0]            run_beat;

  logic [PIDS-1:0][12:0] shadow_pid;
  logic [PIDS-1:0]       shadow_enable;
  logic [PIDS-1:0]       pid_changed;
  logic [PIDS-1:0]       pid_change_pending;
  logic [PIDS-1:0]       pid_reset;
  logic [PID_IDX_W-1:0]  scan_pid;

  // No clock gate in this unit
  logic                  unused_scan_en;
  assign unused_scan_en = test_scan_en;

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  // A BIST closes the port only between packets. The packet being taken is
  // known from the port itself, so the beat handshaken in this cycle counts.
  assign take      = ts_in_tvalid & ts_in_tready;
  assign open_next = take ? ~ts_in_tlast : port_open;
  assign bist_stop = bist_hold & ~open_next;

  // tvalid low in reset shows the source between packets, and also sets a
  // known state after power-up. Outside reset only tlast closes the packet,
  // so that a bubble does not let a BIST cut it.
  always_ff @(posedge clk) begin
    if (rst && !ts_in_tvalid) begin
      port_open <= 1'b0;
    end else begin
      port_open <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    ts_in_tready <= ~(rst_req | rst | list_full | bist_stop);
    bist_closed  <= bist_stop;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ts_in_tvalid & ts_in_tready;
    end
    in_data <= ts_in_tdata;
    in_last <= ts_in_tlast;
  end

  // A packet cut by the reset never enters the line. The reset cuts one
  // only if the port holds a packet open when it enters, which port_open
  // shows in the first reset cycle, since ts_in_tready has been low since
  // that cycle began. A source between packets loses nothing. tvalid stays
  // high inside a packet, so a cycle with tvalid low from then on, during
  // the reset or after it, proves a packet boundary and ends the dropping.
  // port_open and the entry cycle may be unknown after power-up, so
  // dropping is also set in every reset cycle that the AHB reset shares.
  always_ff @(posedge clk) begin
    in_tvalid <= ts_in_tvalid;
    rst_seen  <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst && ((!rst_seen && port_open) || ahb_rst)) begin
      dropping <= 1'b1;
    end else if ((in_valid && in_last) || !in_tvalid) begin
      dropping <= 1'b0;
    end
  end

  assign beat_ok = in_valid & ~dropping;

  // --------------------------------------------------------------------------
  // Packets and runs
  // --------------------------------------------------------------------------
  assign packet_beat = packet_next ? 6'd0 : packet_count;
  assign packet_end  = in_last | (packet_beat == PACKET_LAST_BEAT);
  assign run_beat    = run_open ? run_count : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_next <= 1'b1;
      run_open    <= 1'b0;
    end else begin
      if (beat_ok) begin
        packet_next <= packet_end;
      end
      run_open <= beat_ok & ~packet_end;
    end
    if (beat_ok) begin
      packet_count <= packet_beat + 1'b1;
      run_count    <= run_beat + 1'b1;
    end
  end

  assign wr_valid = beat_ok;
  assign wr_data  = in_data;
  assign wr_last  = beat_ok & in_last;
  assign wr_first = beat_ok & ~run_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_packets <= '0;
    end else begin
      cnt_packets <= cnt_packets + 16'(beat_ok & packet_next);
    end
  end

  // --------------------------------------------------------------------------
  // PID table copy and entry changes
  // --------------------------------------------------------------------------
  // The parser matches against this copy, which keeps the configuration
  // inputs off its paths. An entry that differs from its copy has changed.
  always_ff @(posedge clk) begin
    shadow_pid    <= cfg_pid;
    shadow_enable <= cfg_pid_enable;
  end

  always_comb begin
    for (int i = 0; i < PIDS; i++) begin
      pid_changed[i] = (shadow_pid[i] != cfg_pid[i]) | (shadow_enable[i] != cfg_pid_enable[i]);
    end
  end

  // Silence, entry changes and link ages are checked for one PID a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_pid <= '0;
    end else begin
      scan_pid <= scan_pid + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Parse pipeline
  // --------------------------------------------------------------------------
  logic                  seen_valid;
  logic [PID_IDX_W-1:0]  seen_pid;
  logic                  duplicate;
  logic                  duplicate_seen;
  logic                  es_valid;
  logic [31:0]           es_data;
  logic [2:0]            es_count;
  logic                  es_packet_first;
  logic                  es_packet_end;
  logic                  es_parse;
  logic [PID_IDX_W-1:0]  es_pid;
  logic                  es_gap;
  logic [PL_IDX_W-1:0]   es_entry;
  logic [5:0]            es_run_beat;

  logic                  event_end;
  logic [15:0]           event_bytes;
  logic [1:0]            event_end_at;
  logic                  event_abort;
  logic                  event_offer;
  logic [PID_IDX_W-1:0]  event_pid;
  logic [7:0]            event_position;
  logic [PL_IDX_W-1:0]   event_entry;
  logic [7:0]            event_offset;
  logic [1:0]            event_dc_precision;
  logic                  event_vlc_format;
  logic                  event_dct_type;

  ts_parser u_parser (
    .clk                (clk),
    .rst                (rst),
    .now_slot           (now_slot),
    .scan_pid           (scan_pid),
    .beat_valid         (beat_ok),
    .beat_data          (in_data),
    .packet_first       (packet_next),
    .packet_beat        (packet_beat),
    .packet_end         (packet_end),
    .run_first          (wr_first),
    .run_beat           (run_beat),
    .table_enable       (shadow_enable),
    .table_pid          (shadow_pid),
    .pid_changed        (pid_changed),
    .pid_change_pending (pid_change_pending),
    .pid_reset          (pid_reset),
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
    .seen_valid         (seen_valid),
    .seen_pid           (seen_pid),
    .duplicate          (duplicate),
    .es_valid           (es_valid),
    .es_data            (es_data),
    .es_count           (es_count),
    .es_packet_first    (es_packet_first),
    .es_packet_end      (es_packet_end),
    .es_parse           (es_parse),
    .es_pid             (es_pid),
    .es_gap             (es_gap),
    .es_entry           (es_entry),
    .es_run_beat        (es_run_beat)
  );

  es_scanner u_scanner (
    .clk                (clk),
    .rst                (rst),
    .pid_changed        (pid_changed),
    .pid_reset          (pid_reset),
    .es_valid           (es_valid),
    .es_data            (es_data),
    .es_count           (es_count),
    .es_packet_first    (es_packet_first),
    .es_packet_end      (es_packet_end),
    .es_parse           (es_parse),
    .es_pid             (es_pid),
    .es_gap             (es_gap),
    .es_entry           (es_entry),
    .es_run_beat        (es_run_beat),
    .event_end          (event_end),
    .event_bytes        (event_bytes),
    .event_end_at       (event_end_at),
    .event_abort        (event_abort),
    .event_offer        (event_offer),
    .event_pid          (event_pid),
    .event_position     (event_position),
    .event_entry        (event_entry),
    .event_offset       (event_offset),
    .event_dc_precision (event_dc_precision),
    .event_vlc_format   (event_vlc_format),
    .event_dct_type     (event_dct_type)
  );

  slice_dispatch #(.LANES(LANES)) u_dispatch (
    .clk                (clk),
    .rst                (rst),
    .cfg_mark_enable    (cfg_mark_enable),
    .cfg_subscriber_id  (cfg_subscriber_id),
    .cfg_silence_limit  (cfg_silence_limit),
    .pid_changed        (pid_changed),
    .scan_pid           (scan_pid),
    .pid_change_pending (pid_change_pending),
    .pid_reset          (pid_reset),
    .seen_valid         (seen_valid),
    .seen_pid           (seen_pid),
    .event_end          (event_end),
    .event_bytes        (event_bytes),
    .event_end_at       (event_end_at),
    .event_abort        (event_abort),
    .event_offer        (event_offer),
    .event_pid          (event_pid),
    .event_position     (event_position),
    .event_entry        (event_entry),
    .event_offset       (event_offset),
    .event_dc_precision (event_dc_precision),
    .event_vlc_format   (event_vlc_format),
    .event_dct_type     (event_dct_type),
    .lane_idle          (lane_idle),
    .ctx_free           (ctx_free),
    .slice_start        (slice_start),
    .slice_info         (slice_info),
    .slice_end          (slice_end),
    .slice_end_abort    (slice_end_abort),
    .slice_bytes        (slice_bytes),
    .cnt_slices_offered (cnt_slices_offered),
    .cnt_slices_no_lane (cnt_slices_no_lane)
  );

  // Duplicates, counted a cycle late to keep the PID match off the adder
  always_ff @(posedge clk) begin
    duplicate_seen <= duplicate;
    if (rst) begin
      cnt_duplicates <= '0;
    end else begin
      cnt_duplicates <= cnt_duplicates + 16'(duplicate_seen);
    end
  end

endmodule
