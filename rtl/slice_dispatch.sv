// ============================================================================
// slice_dispatch.sv : lane hand-over, slice ends and slice aborts
// ============================================================================
module slice_dispatch
  import wme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       cfg_mark_enable,
  input  logic [PIDS-1:0][31:0]      cfg_subscriber_id,
  input  logic [15:0]                cfg_silence_limit,
  input  logic [PIDS-1:0]            pid_changed,
  input  logic [PID_IDX_W-1:0]       scan_pid,
  output logic [PIDS-1:0]            pid_change_pending,
  output logic [PIDS-1:0]            pid_reset,

  input  logic                       seen_valid,
  input  logic [PID_IDX_W-1:0]       seen_pid,

  input  logic                       event_end,
  input  logic [15:0]                event_bytes,
  input  logic [1:0]                 event_end_at,
  input  logic                       event_abort,
  input  logic                       event_offer,
  input  logic [PID_IDX_W-1:0]       event_pid,
  input  logic [7:0]                 event_position,
  input  logic [PL_IDX_W-1:0]        event_entry,
  input  logic [7:0]                 event_offset,
  input  logic [1:0]                 event_dc_precision,
  input  logic                       event_vlc_format,
  input  logic                       event_dct_type,

  input  logic [LANES-1:0]           lane_idle,
  input  logic [LANES-1:0]           ctx_free,
  output logic [LANES-1:0]           slice_start,
  output slice_info_t                slice_info,
  output logic [LANES-1:0]           slice_end,
  output logic                       slice_end_abort,
  output logic [15:0]                slice_bytes,

  output logic [15:0]                cnt_slices_offered,
  output logic [15:0]                cnt_slices_no_lane
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [PIDS-1:0]                slice_open;
  logic [PIDS-1:0][LANE_W-1:0]    slice_lane;
  logic [LANES-1:0]               lane_free;
  logic                           lane_found;
  logic [LANE_W-1:0]              lane_pick;
  logic                           hand_over;
  logic                           no_lane;
  logic                           offered_seen;
  logic                           no_lane_seen;
  logic                           end_open;
  logic                           event_busy;

  logic [7:0]                     prescale;
  logic [15:0]                    tick;
  logic                           tick_step;
  logic [15:0]                    limit_after;
  logic [15:0]                    deadline_now;
  logic [PIDS-1:0][15:0]          deadline;
  logic [PIDS-1:0]                silent_flag;
  logic                           silent;
  logic                           serve;

  // --------------------------------------------------------------------------
  // Lane choice
  // --------------------------------------------------------------------------
  // A lane picked in the last cycle may not show busy yet
  assign lane_free = lane_idle & ctx_free & ~slice_start;

  always_comb begin
    lane_found = 1'b0;
    lane_pick  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_free[l]) begin
        lane_found = 1'b1;
        lane_pick  = LANE_W'(l);
      end
    end
  end

  assign hand_over = event_offer & cfg_mark_enable & lane_found;
  assign no_lane   = event_offer & cfg_mark_enable & ~lane_found;
  assign end_open  = (event_end | event_abort) & slice_open[event_pid];

  // --------------------------------------------------------------------------
  // Silence and entry changes, one PID per cycle
  // --------------------------------------------------------------------------
  // Each packet of a PID sets its deadline, in ticks of 256 cycles. The tick
  // stays on one value for 256 cycles, so an equal compare on the PID's turn
  // every eight cycles cannot miss it, and no subtraction is needed.
  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      tick     <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      tick     <= tick + 16'(tick_step);
    end
    tick_step <= (prescale == 8'hFE);
    limit_after  <= cfg_silence_limit + 16'd1;
    deadline_now <= tick + limit_after;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (seen_valid && seen_pid == PID_IDX_W'(i)) begin
        deadline[i]    <= deadline_now;
        silent_flag[i] <= 1'b0;
      end else if (scan_pid == PID_IDX_W'(i) && tick == deadline[i]) begin
        silent_flag[i] <= 1'b1;
      end
    end
  end

  assign silent     = slice_open[scan_pid] & silent_flag[scan_pid];
  assign event_busy = event_end | event_abort | event_offer;
  assign serve      = ~event_busy & (silent | pid_change_pending[scan_pid]);

  always_comb begin
    pid_reset = '0;
    if (serve && pid_change_pending[scan_pid]) begin
      pid_reset[scan_pid] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (rst || pid_reset[i]) begin
        pid_change_pending[i] <= 1'b0;
      end else if (pid_changed[i]) begin
        pid_change_pending[i] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Open slices
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < PIDS; i++) begin
      if (rst) begin
        slice_open[i] <= 1'b0;
      end else if (hand_over && event_pid == PID_IDX_W'(i)) begin
        slice_open[i] <= 1'b1;
        slice_lane[i] <= lane_pick;
      end else if (end_open && event_pid == PID_IDX_W'(i)) begin
        slice_open[i] <= 1'b0;
      end else if (serve && scan_pid == PID_IDX_W'(i)) begin
        slice_open[i] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    slice_start <= '0;
    slice_end   <= '0;
    if (hand_over) begin
      slice_start[lane_pick] <= 1'b1;
    end
    if (end_open) begin
      slice_end[slice_lane[event_pid]] <= 1'b1;
    end else if (serve && slice_open[scan_pid]) begin
      slice_end[slice_lane[scan_pid]] <= 1'b1;
    end
    slice_end_abort <= ~(event_end & ~event_abort);
    slice_bytes     <= event_bytes + 16'(event_end_at);
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      slice_info.pid_idx            <= event_pid;
      slice_info.subscriber_id      <= cfg_subscriber_id[event_pid];
      slice_info.intra_dc_precision <= event_dc_precision;
      slice_info.intra_vlc_format   <= event_vlc_format;
      slice_info.dct_type_present   <= event_dct_type;
      slice_info.vertical_position  <= event_position;
      slice_info.start_entry        <= event_entry;
      slice_info.start_offset       <= event_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Counted a cycle late to keep the lane choice off the adders
  always_ff @(posedge clk) begin
    offered_seen <= event_offer & cfg_mark_enable;
    no_lane_seen <= no_lane;
    if (rst) begin
      cnt_slices_offered <= '0;
      cnt_slices_no_lane <= '0;
    end else begin
      cnt_slices_offered <= cnt_slices_offered + 16'(offered_seen);
      cnt_slices_no_lane <= cnt_slices_no_lane + 16'(no_lane_seen);
    end
  end

endmodule
