// ============================================================================
// csr.sv : core-domain registers, configuration copy and pattern access
// ============================================================================
module csr
  import wme_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   ahb_rst,

  input  logic                   creq_req,
  input  logic                   creq_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte offset bits, always zero for word accesses
  input  logic [11:0]            creq_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            creq_wdata,
  output logic                   creq_ack,
  output logic                   cack_error,
  output logic [31:0]            cack_rdata,

  input  logic                   cfg_req,
  /* verilator lint_off UNUSEDSIGNAL */
  // CTRL has one defined bit
  input  logic [31:0]            cfg_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PIDS-1:0][13:0]  cfg_pid,
  input  logic [PIDS-1:0][31:0]  cfg_sub,
  input  logic [15:0]            cfg_silence,
  output logic                   cfg_ack,

  output logic                   cfg_mark_enable,
  output logic [PIDS-1:0]        cfg_pid_enable,
  output logic [PIDS-1:0][12:0]  cfg_pid_value,
  output logic [PIDS-1:0][31:0]  cfg_subscriber_id,
  output logic [15:0]            cfg_silence_limit,

  output logic                   pat_req,
  output logic                   pat_we,
  output logic [7:0]             pat_row,
  output logic [63:0]            pat_wdata,
  input  logic                   pat_gnt,
  input  logic                   pat_rvalid,
  input  logic [63:0]            pat_rdata,

  output logic                   bist_start,
  input  logic                   bist_busy,
  input  logic                   bist_done,
  input  logic                   bist_pass,
  input  logic [3:0]             bist_fail_mem,

  input  logic [15:0]            cnt_packets,
  input  logic [15:0]            cnt_duplicates,
  input  logic [15:0]            cnt_slices_offered,
  input  logic [15:0]            cnt_slices_no_lane,
  input  logic [15:0]            cnt_slices_marked,
  input  logic [15:0]            cnt_slices_dropped,
  input  logic [15:0]            cnt_mb_total,
  input  logic [15:0]            cnt_mb_marked,
  input  logic [15:0]            cnt_slices_late,
  input  logic [LANES-1:0][15:0] lane_code_words,
  input  logic [LANES-1:0][15:0] lane_busy_cycles
);

  typedef enum logic [2:0] {
    ACCESS_STALE,
    ACCESS_IDLE,
    ACCESS_PATTERN,
    ACCESS_PATTERN_DATA,
    ACCESS_ACK
  } access_t;

  logic        handshake_rst;
  logic        handshake_rst_seen;
  logic        creq_req_sync;
  logic        cfg_req_sync;

  access_t     access;
  logic        access_start;
  logic        sel_bist_ctrl;
  logic        sel_bist_status;
  logic        sel_counter;
  logic        sel_lane;
  logic        sel_late;
  logic        sel_pattern;
  logic        pattern_high;
  logic [2:0]  counter_index;
  logic [15:0] counter_value;
  logic [15:0] lane_value;
  logic [31:0] register_value;
  logic [31:0] pattern_low;

  // Either reset clears this side of both handshakes
  assign handshake_rst = rst | ahb_rst;

  // --------------------------------------------------------------------------
  // Handshake synchronizers
  // --------------------------------------------------------------------------
  sync_2ff u_sync_creq_req (.clk(clk), .d(creq_req), .q(creq_req_sync));
  sync_2ff u_sync_cfg_req (.clk(clk), .d(cfg_req), .q(cfg_req_sync));

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------
  // A request that was already high when a reset began is still taken,
  // because its words stay stable until it is acknowledged. Waiting for it to
  // fall would stall every later transfer if the AHB side missed a short
  // core reset.
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  // The copy is cleared only while both sides are in reset, as at power-up.
  // A reset of one side keeps it until the transfer that follows, and a core
  // reset of a few cycles, which the AHB side may not see, loses nothing.
  always_ff @(posedge clk) begin
    if (rst & ahb_rst) begin
      cfg_mark_enable <= 1'b0;
      cfg_pid_enable  <= '0;
    end else if (~handshake_rst & cfg_req_sync & ~cfg_ack) begin
      cfg_mark_enable <= cfg_ctrl[0];
      for (int p = 0; p < PIDS; p++) begin
        cfg_pid_enable[p] <= cfg_pid[p][13];
      end
    end
  end

  // Data words need no reset, because nothing uses them while disabled
  always_ff @(posedge clk) begin
    if (~handshake_rst & cfg_req_sync & ~cfg_ack) begin
      cfg_silence_limit <= cfg_silence;
      cfg_subscriber_id <= cfg_sub;
      for (int p = 0; p < PIDS; p++) begin
        cfg_pid_value[p] <= cfg_pid[p][12:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------
  assign sel_bist_ctrl   = creq_addr[11:2] == 10'h002;
  assign sel_bist_status = creq_addr[11:2] == 10'h003;
  assign sel_counter     = creq_addr[11:5] == 7'h01;
  assign sel_lane        = creq_addr[11:5] == 7'h02;
  assign sel_late        = creq_addr[11:2] == 10'h018;
  assign sel_pattern     = creq_addr[11];
  assign pattern_high    = creq_addr[2];
  assign counter_index   = creq_addr[4:2];

  always_comb begin
    unique case (counter_index)
      3'd0:    counter_value = cnt_packets;
      3'd1:    counter_value = cnt_duplicates;
      3'd2:    counter_value = cnt_slices_offered;
      3'd3:    counter_value = cnt_slices_no_lane;
      3'd4:    counter_value = cnt_slices_marked;
      3'd5:    counter_value = cnt_slices_dropped;
      3'd6:    counter_value = cnt_mb_total;
      default: counter_value = cnt_mb_marked;
    endcase
  end

  // Lanes that are not built read as zero
  always_comb begin
    lane_value = '0;
    for (int l = 0; l < LANES; l++) begin
      if (counter_index[1:0] == l[1:0]) begin
        lane_value = counter_index[2] ? lane_busy_cycles[l] : lane_code_words[l];
      end
    end
  end

  always_comb begin
    register_value = '0;
    if (sel_bist_status) begin
      register_value[7:0] = {bist_fail_mem, 1'b0, bist_pass, bist_done, bist_busy};
    end
    if (sel_counter) begin
      register_value[15:0] = counter_value;
    end
    if (sel_lane) begin
      register_value[15:0] = lane_value;
    end
    if (sel_late) begin
      register_value[15:0] = cnt_slices_late;
    end
  end

  // --------------------------------------------------------------------------
  // Core access handshake
  // --------------------------------------------------------------------------
  // After a reset the request must be seen low before it is accepted. A
  // request that stays high across the reset is answered with ERROR and has
  // no effect, so the AHB side is never left waiting.
  always_ff @(posedge clk) begin
    handshake_rst_seen <= handshake_rst;
  end

  assign access_start = (access == ACCESS_IDLE) & creq_req_sync;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      creq_ack <= 1'b0;
      pat_req  <= 1'b0;
      if (~creq_req_sync) begin
        access <= ACCESS_IDLE;
      end else if (~handshake_rst_seen) begin
        access <= ACCESS_STALE;
      end
    end else begin
      unique case (access)
        ACCESS_STALE: begin
          if (creq_req_sync) begin
            access     <= ACCESS_ACK;
            creq_ack   <= 1'b1;
            cack_error <= 1'b1;
          end else begin
            access <= ACCESS_IDLE;
          end
        end
        ACCESS_IDLE: begin
          if (access_start) begin
            if (sel_pattern & bist_busy) begin
              access     <= ACCESS_ACK;
              creq_ack   <= 1'b1;
              cack_error <= 1'b1;
            end else if (sel_pattern & (~creq_write | pattern_high)) begin
              access  <= ACCESS_PATTERN;
              pat_req <= 1'b1;
            end else begin
              access     <= ACCESS_ACK;
              creq_ack   <= 1'b1;
              cack_error <= 1'b0;
              cack_rdata <= register_value;
            end
          end
        end
        ACCESS_PATTERN: begin
          if (pat_gnt) begin
            pat_req <= 1'b0;
            if (pat_we) begin
              access     <= ACCESS_ACK;
              creq_ack   <= 1'b1;
              cack_error <= 1'b0;
            end else begin
              access <= ACCESS_PATTERN_DATA;
            end
          end
        end
        ACCESS_PATTERN_DATA: begin
          if (pat_rvalid) begin
            access     <= ACCESS_ACK;
            creq_ack   <= 1'b1;
            cack_error <= 1'b0;
            cack_rdata <= pattern_high ? pat_rdata[63:32] : pat_rdata[31:0];
          end
        end
        ACCESS_ACK: begin
          if (~creq_req_sync) begin
            access   <= ACCESS_IDLE;
            creq_ack <= 1'b0;
          end
        end
        default: begin
          access <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pattern row and BIST start
  // --------------------------------------------------------------------------
  // A low-word write is held and goes into the row with the high word
  always_ff @(posedge clk) begin
    if (access_start & sel_pattern & creq_write & ~pattern_high & ~bist_busy) begin
      pattern_low <= creq_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      pat_we    <= creq_write;
      pat_row   <= creq_addr[10:3];
      pat_wdata <= {creq_wdata, pattern_low};
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= access_start & sel_bist_ctrl & creq_write & creq_wdata[0];
    end
  end

endmodule
