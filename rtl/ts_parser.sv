// ============================================================================
// ts_parser.sv : TS, adaptation and PES headers, packet list marks
// ============================================================================
module ts_parser
  import wme_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [SLOT_W-1:0]          now_slot,
  input  logic [PID_IDX_W-1:0]       scan_pid,

  input  logic                       beat_valid,
  input  logic [31:0]                beat_data,
  input  logic                       packet_first,
  input  logic [5:0]                 packet_beat,
  input  logic                       packet_end,
  input  logic                       run_first,
  input  logic [5:0]                 run_beat,

  input  logic [PIDS-1:0]            table_enable,
  input  logic [PIDS-1:0][12:0]      table_pid,
  input  logic [PIDS-1:0]            pid_changed,
  input  logic [PIDS-1:0]            pid_change_pending,
  input  logic [PIDS-1:0]            pid_reset,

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

  output logic                       seen_valid,
  output logic [PID_IDX_W-1:0]       seen_pid,
  output logic                       duplicate,

  output logic                       es_valid,
  output logic [31:0]                es_data,
  output logic [2:0]                 es_count,
  output logic                       es_packet_first,
  output logic                       es_packet_end,
  output logic                       es_parse,
  output logic [PID_IDX_W-1:0]       es_pid,
  output logic                       es_gap,
  output logic [PL_IDX_W-1:0]        es_entry,
  output logic [5:0]                 es_run_beat
);

  // Links are only written while the older entry is surely still listed. An
  // entry leaves the list about 4,095 cycles after its first beat.
  localparam logic [SLOT_W-1:0] LINK_AGE_LIMIT = SLOT_W'(3072);

  // --------------------------------------------------------------------------
  // Stage A: TS header and PID table
  // --------------------------------------------------------------------------
  logic                  sync_ok;
  logic                  pusi;
  logic [12:0]           pid;
  logic [1:0]            field_control;
  logic [3:0]            counter;
  logic                  hit;
  logic [PID_IDX_W-1:0]  hit_idx;
  logic                  header_marked;
  logic                  has_payload;
  logic                  header_duplicate;
  logic                  header_gap;
  logic                  header_parse;

  logic [PIDS-1:0][3:0]  cc_value;
  logic [PIDS-1:0]       cc_known;

  logic                  packet_parse;
  logic                  packet_marked;
  logic [PID_IDX_W-1:0]  packet_pid;
  logic [1:0]            packet_control;
  logic                  packet_pusi;
  logic                  payload_seen;
  logic [8:0]            payload_start;

  logic                  current_parse;
  logic                  current_marked;
  logic [PID_IDX_W-1:0]  current_pid;
  logic [8:0]            start_here;
  logic [3:0]            payload_mask;
  logic [7:0]            beat_byte;

  assign sync_ok       = (beat_data[31:24] == 8'h47);
  assign pusi          = beat_data[22];
  assign pid           = beat_data[20:8];
  assign field_control = beat_data[5:4];
  assign counter       = beat_data[3:0];

  // With two entries on one PID the higher-numbered one is used
  always_comb begin
    hit     = 1'b0;
    hit_idx = '0;
    for (int i = 0; i < PIDS; i++) begin
      if (table_enable[i] && table_pid[i] == pid) begin
        hit     = 1'b1;
        hit_idx = PID_IDX_W'(i);
      end
    end
  end

  assign header_marked    = sync_ok & hit;
  assign has_payload      = field_control[0];
  assign header_duplicate = has_payload & cc_known[hit_idx] & (counter == cc_value[hit_idx]);
  assign header_gap       = has_payload & cc_known[hit_idx] & ~header_duplicate
                          & (counter != cc_value[hit_idx] + 1'b1);
  assign header_parse     = header_marked & has_payload & ~header_duplicate
                          & ~pid_change_pending[hit_idx];

  // Continuity counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (rst || pid_reset[i]) begin
        cc_known[i] <= 1'b0;
      end else if (beat_valid && packet_first && header_marked && has_payload
                   && hit_idx == PID_IDX_W'(i)) begin
        cc_known[i] <= 1'b1;
        cc_value[i] <= counter;
      end
    end
  end

  assign seen_valid = beat_valid & packet_first & header_marked;
  assign seen_pid   = hit_idx;
  assign duplicate  = seen_valid & header_duplicate;

  // Packet state
  always_ff @(posedge clk) begin
    if (beat_valid && packet_first) begin
      packet_parse <= header_parse & ~pid_changed[hit_idx];
    end else if (pid_changed[packet_pid]) begin
      packet_parse <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (packet_first) begin
        packet_marked  <= header_marked;
        packet_pid     <= hit_idx;
        packet_control <= field_control;
        packet_pusi    <= pusi;
        payload_start  <= 9'd4;
        payload_seen   <= 1'b0;
      end else begin
        payload_start <= start_here;
        payload_seen  <= payload_seen | (|payload_mask);
      end
    end
  end

  assign current_parse  = packet_first ? header_parse  : packet_parse;
  assign current_marked = packet_first ? header_marked : packet_marked;
  assign current_pid    = packet_first ? hit_idx       : packet_pid;

  // Payload bytes of the beat. The adaptation field length is byte 4, so the
  // payload start of beat 1 is taken from the beat itself.
  assign start_here = (packet_beat == 6'd1 && packet_control[1]) ? 9'd5 + {1'b0, beat_data[31:24]}
                                                                 : payload_start;
  assign beat_byte  = {packet_beat, 2'b00};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      payload_mask[3-j] = ~packet_first & packet_control[0]
                        & ({1'b0, beat_byte} + 9'(j) >= start_here);
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: PES header
  // --------------------------------------------------------------------------
  logic                  b_valid;
  logic [31:0]           b_data;
  logic [3:0]            b_payload;
  logic                  b_packet_first;
  logic                  b_packet_end;
  logic                  b_parse;
  logic                  b_marked;
  logic [PID_IDX_W-1:0]  b_pid;
  logic                  b_pes_start;
  logic                  b_gap;
  logic                  b_run_first;
  logic [5:0]            b_run_beat;

  always_ff @(posedge clk) begin
    b_valid        <= beat_valid;
    b_parse        <= beat_valid & current_parse & ~pid_changed[current_pid];
    b_data         <= beat_data;
    b_payload      <= payload_mask;
    b_packet_first <= packet_first;
    b_packet_end   <= packet_end;
    b_marked       <= current_marked;
    b_pid          <= current_pid;
    b_pes_start    <= packet_pusi & ~payload_seen & (|payload_mask);
    b_gap          <= beat_valid & packet_first & header_marked & header_gap
                    & ~pid_change_pending[hit_idx];
    b_run_first    <= run_first;
    b_run_beat     <= run_beat;
  end

  // PES header state per PID
  logic [PIDS-1:0]       ctx_fixed;
  logic [PIDS-1:0][8:0]  ctx_left;
  logic                  work_fixed;
  logic [8:0]            work_left;
  logic                  in_fixed;
  logic [8:0]            in_left;
  logic [1:0]            payload_first;
  logic [2:0]            payload_count;
  logic                  length_here;
  logic [1:0]            length_byte;
  logic [1:0]            length_lane;
  logic [7:0]            header_length;
  logic [8:0]            threshold;
  logic [3:0]            es_here;
  logic                  next_fixed;
  logic [8:0]            next_left;

  assign in_fixed = b_pes_start ? 1'b1  : work_fixed;
  assign in_left  = b_pes_start ? 9'd9  : work_left;

  always_comb begin
    payload_first = 2'd0;
    payload_count = 3'd0;
    for (int j = 3; j >= 0; j--) begin
      if (b_payload[3-j]) begin
        payload_first = 2'(j);
        payload_count = payload_count + 1'b1;
      end
    end
  end

  // PES_header_data_length is the ninth header byte
  assign length_here   = in_fixed & (in_left <= 9'(payload_count));
  assign length_byte   = payload_first + 2'(in_left - 1'b1);
  assign length_lane   = 2'd3 - length_byte;
  assign header_length = b_data[8*length_lane +: 8];
  assign threshold     = in_fixed ? (length_here ? in_left + 9'(header_length) : 9'h1FF) : in_left;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      es_here[3-j] = b_payload[3-j] & b_parse & (9'(2'(j) - payload_first) >= threshold);
    end
  end

  always_comb begin
    next_fixed = in_fixed & ~length_here;
    if (!in_fixed || length_here) begin
      next_left = (threshold > 9'(payload_count)) ? threshold - 9'(payload_count) : 9'd0;
    end else begin
      next_left = in_left - 9'(payload_count);
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid && b_parse) begin
      if (b_packet_first) begin
        work_fixed <= ctx_fixed[b_pid];
        work_left  <= ctx_left[b_pid];
      end else begin
        work_fixed <= next_fixed;
        work_left  <= next_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (rst || pid_reset[i]) begin
        ctx_fixed[i] <= 1'b0;
        ctx_left[i]  <= '0;
      end else if (b_valid && b_parse && b_packet_end && !b_packet_first
                   && b_pid == PID_IDX_W'(i)) begin
        ctx_fixed[i] <= next_fixed;
        ctx_left[i]  <= next_left;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet list marks
  // --------------------------------------------------------------------------
  logic                  set_done;
  logic                  run_ends;
  logic                  es_any;
  logic [1:0]            es_first;
  logic                  set_now;

  logic [PIDS-1:0]                 link_live;
  logic [PIDS-1:0][PL_IDX_W-1:0]   link_last;
  logic [PIDS-1:0][SLOT_W-1:0]     link_slot;
  logic [SLOT_W-1:0]               link_age;

  // The run of the beat in stage B ends if the beat behind it opens a new
  // run or there is none
  assign run_ends = ~beat_valid | run_first;
  assign es_any   = |es_here;

  always_comb begin
    es_first = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (es_here[3-j]) begin
        es_first = 2'(j);
      end
    end
  end

  assign set_now = b_valid & ~(set_done & ~b_run_first) & (es_any | run_ends);

  always_ff @(posedge clk) begin
    if (b_valid) begin
      set_done <= (set_done & ~b_run_first) | set_now;
    end
  end

  // A run without elementary-stream bytes gets an empty range
  assign pl_set_valid    = set_now;
  assign pl_set_idx      = pl_tail_idx;
  assign pl_set_marked   = b_marked;
  assign pl_set_pid_idx  = b_pid;
  assign pl_set_linked   = es_any;
  assign pl_set_es_start = es_any ? {b_run_beat, es_first} : {b_run_beat + 1'b1, 2'b00};

  assign pl_link_valid = set_now & es_any & link_live[b_pid];
  assign pl_link_from  = link_last[b_pid];
  assign pl_link_to    = pl_tail_idx;

  // One PID's link age is checked per cycle
  assign link_age = now_slot - link_slot[scan_pid];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (rst || pid_reset[i]) begin
        link_live[i] <= 1'b0;
      end else if (set_now && es_any && b_pid == PID_IDX_W'(i)) begin
        link_live[i] <= 1'b1;
        link_last[i] <= pl_tail_idx;
        link_slot[i] <= now_slot;
      end else if (scan_pid == PID_IDX_W'(i) && link_age >= LINK_AGE_LIMIT) begin
        link_live[i] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // To the elementary-stream scanner
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    es_valid        <= b_valid;
    es_parse        <= b_valid & b_parse & ~pid_changed[b_pid];
    es_data         <= b_data;
    es_count        <= 3'(es_here[3]) + 3'(es_here[2]) + 3'(es_here[1]) + 3'(es_here[0]);
    es_packet_first <= b_packet_first;
    es_packet_end   <= b_packet_end;
    es_pid          <= b_pid;
    es_gap          <= b_gap;
    es_entry        <= pl_tail_idx;
    es_run_beat     <= b_run_beat;
  end

endmodule
