// ============================================================================
// delay_buffer.sv : fixed 4,096-cycle delay line with packet list
// ============================================================================
module delay_buffer
  import wme_pkg::*;
#(
  parameter int PORTS    = 5,
  parameter int PL_PORTS = 5
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               core_rst,
  output logic                               read_rst,
  input  logic                               test_scan_en,
  output logic [SLOT_W-1:0]                  now_slot,

  input  logic                               wr_valid,
  input  logic [31:0]                        wr_data,
  input  logic                               wr_last,
  input  logic                               wr_first,
  output logic                               list_full,

  output logic [PL_IDX_W-1:0]                pl_tail_idx,
  input  logic                               pl_set_valid,
  input  logic [PL_IDX_W-1:0]                pl_set_idx,
  input  logic                               pl_set_marked,
  input  logic [PID_IDX_W-1:0]               pl_set_pid_idx,
  input  logic [7:0]                         pl_set_es_start,
  input  logic                               pl_set_linked,
  input  logic                               pl_link_valid,
  input  logic [PL_IDX_W-1:0]                pl_link_from,
  input  logic [PL_IDX_W-1:0]                pl_link_to,

  input  logic [PL_PORTS-1:0]                pl_rd_req,
  input  logic [PL_PORTS-1:0][PL_IDX_W-1:0]  pl_rd_idx,
  output logic [PL_PORTS-1:0]                pl_rd_gnt,
  output pl_entry_t                          pl_rd_entry,
  output logic [PL_IDX_W-1:0]                pl_head_idx,
  output logic                               pl_empty,

  input  logic [PORTS-1:0]                   fetch_req,
  input  logic [PORTS-1:0][ENTRY_W-1:0]      fetch_entry,
  output logic [PORTS-1:0]                   fetch_gnt,
  output logic [PORTS-1:0]                   fetch_rvalid,
  output logic [PORTS-1:0][127:0]            fetch_rdata,

  input  logic                               wb_req,
  input  logic [ENTRY_W-1:0]                 wb_entry,
  input  logic [127:0]                       wb_data,
  output logic                               wb_gnt,

  output logic                               rd_valid,
  output logic [31:0]                        rd_data,
  output logic                               rd_last,
  output logic [SLOT_W-1:0]                  rd_slot,

  input  logic                               bist_en,
  input  logic [3:0]                         bist_sel,
  input  logic                               bist_we,
  input  logic [7:0]                         bist_addr,
  input  logic                               bist_data,
  output logic [3:0]                         bist_zero,
  output logic [3:0]                         bist_ones
);

  // rd_* is registered here and then in the egress, so it is computed for
  // the slot two cycles ahead of the slot counter
  localparam logic [SLOT_W-1:0] READ_AHEAD = SLOT_W'(EGRESS_DEPTH + 1);
  // Cycles for which a reset may be owed before any run is ended; one more
  // than the longest run, so that no whole run is cut
  localparam int OWED_LIMIT = 48;

  logic                  bist_seen;
  logic                  clear;
  logic                  reset_pending;
  logic                  read_stop;
  logic [EGRESS_DEPTH-1:0] drain;

  logic [95:0]           collect;
  logic [127:0]          egress_word;
  logic [3:0]            bank_ce;
  logic [3:0]            bank_we;
  logic [3:0][7:0]       bank_addr;
  logic [3:0][127:0]     bank_wdata;
  logic [3:0][127:0]     bank_rdata;

  logic [SLOT_W-1:0]     head_slot;
  logic [5:0]            head_beats;
  logic                  head_last;
  logic                  list_at_limit;
  logic                  pop;
  logic [SLOT_W-1:0]     read_slot;
  logic [1:0]            read_lane;
  logic                  read_busy;
  logic [5:0]            read_count;
  logic                  start;
  logic                  beat_valid;
  logic [5:0]            beat;
  logic                  entry_end;
  logic [OWED_LIMIT-1:0] owed;
  logic                  owed_out;

  // The BIST request comes from far away and reaches every list entry, so it
  // is registered first
  always_ff @(posedge clk) begin
    bist_seen <= bist_en;
  end

  assign clear = read_rst | bist_seen;

  // The write side needs no reset of its own, because the ingress sends no
  // beat while it is reset and that idle cycle closes the open run
  logic unused_rst;
  assign unused_rst = rst;

  // --------------------------------------------------------------------------
  // Slot counter and collection register
  // --------------------------------------------------------------------------
  // The slot counter keeps running through a BIST, for the ingress's link
  // ages. A second counter runs READ_AHEAD slots in front to keep the adder
  // off the egress start compare.
  always_ff @(posedge clk) begin
    if (read_rst) begin
      now_slot  <= '0;
      read_slot <= READ_AHEAD;
    end else begin
      now_slot  <= now_slot + 1'b1;
      read_slot <= read_slot + 1'b1;
    end
  end

  // The fourth beat goes to the bank straight from wr_data
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (now_slot[1:0] == 2'(lane)) begin
        collect[32*lane +: 32] <= wr_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet list
  // --------------------------------------------------------------------------
  packet_list #(.PL_PORTS(PL_PORTS)) u_list (
    .clk          (clk),
    .clear        (clear),
    .now_slot     (now_slot),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_last      (wr_last),
    .tail_idx     (pl_tail_idx),
    .set_valid    (pl_set_valid),
    .set_idx      (pl_set_idx),
    .set_marked   (pl_set_marked),
    .set_pid_idx  (pl_set_pid_idx),
    .set_es_start (pl_set_es_start),
    .set_linked   (pl_set_linked),
    .link_valid   (pl_link_valid),
    .link_from    (pl_link_from),
    .link_to      (pl_link_to),
    .pop          (pop),
    .head_idx     (pl_head_idx),
    .head_slot    (head_slot),
    .head_beats   (head_beats),
    .head_last    (head_last),
    .empty        (pl_empty),
    .full         (list_at_limit),
    .rd_req       (pl_rd_req),
    .rd_idx       (pl_rd_idx),
    .rd_gnt       (pl_rd_gnt),
    .rd_entry     (pl_rd_entry)
  );

  // The ingress also stays out while a read-side reset is owed
  assign list_full = list_at_limit | (reset_pending & ~read_rst);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  bank_arbiter #(.PORTS(PORTS)) u_arbiter (
    .clk          (clk),
    .restart      (read_rst),
    .now_slot     (now_slot),
    .wr_data      (wr_data),
    .collect      (collect),
    .fetch_req    (fetch_req),
    .fetch_entry  (fetch_entry),
    .fetch_gnt    (fetch_gnt),
    .fetch_rvalid (fetch_rvalid),
    .fetch_rdata  (fetch_rdata),
    .wb_req       (wb_req),
    .wb_entry     (wb_entry),
    .wb_data      (wb_data),
    .wb_gnt       (wb_gnt),
    .egress_word  (egress_word),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk          (clk),
      .test_scan_en (test_scan_en),
      .ce           (bank_ce[b]),
      .we           (bank_we[b]),
      .addr         (bank_addr[b]),
      .wdata        (bank_wdata[b]),
      .rdata        (bank_rdata[b]),
      .bist_en      (bist_en),
      .bist_sel     (bist_sel[b]),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_zero    (bist_zero[b]),
      .bist_ones    (bist_ones[b])
    );
  end

  // --------------------------------------------------------------------------
  // Egress read side
  // --------------------------------------------------------------------------
  assign start      = ~read_busy & ~reset_pending & ~pl_empty & (head_slot == read_slot);
  assign beat_valid = start | read_busy;
  assign beat       = start ? 6'd0 : read_count;

  // While a reset is owed, a run also ends at its 47th beat. After power-up
  // the read side can start inside a run of any length from state it never
  // wrote, and the reset must still reach it within the power-up reset.
  assign entry_end  = beat_valid & ((beat == head_beats - 1'b1) |
                                    (reset_pending & (beat >= 6'd46)));
  assign pop        = entry_end;

  // A BIST starts and a read-side reset comes only while the read side is
  // idle. The if-else form lets an unknown state after power-up settle idle
  // in the RTL; the netlist settles by owed_out below.
  always_ff @(posedge clk) begin
    if (beat_valid && !entry_end && !owed_out) begin
      read_busy <= 1'b1;
    end else begin
      read_busy <= 1'b0;
    end
    read_count <= beat + 1'b1;
  end

  always_ff @(posedge clk) begin
    rd_valid <= beat_valid;
    rd_last  <= entry_end & head_last;
    rd_slot  <= read_slot;
  end

  // Beat k of the egress word is loaded when the slot counter is 4e+k-2
  assign read_lane = now_slot[1:0] + 2'd2;

  always_ff @(posedge clk) begin
    rd_data <= egress_word[32*read_lane +: 32];
  end

  // --------------------------------------------------------------------------
  // Read-side reset
  // --------------------------------------------------------------------------
  // A core reset waits until the run being sent is complete, then until its
  // last beat has left through the egress register, and only then resets
  // the read side and empties the list.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reset_pending <= 1'b1;
    end else if (read_rst) begin
      reset_pending <= 1'b0;
    end
  end

  // A run is ended once a reset has been owed for OWED_LIMIT cycles. The
  // count is a shift register that a constant one enters, so each stage is
  // known from the cycle the one reaches it, also in a netlist that starts
  // from an unknown state: a counter would keep an unknown start for ever.
  // A run that starts before the reset has at most 47 beats, so this ends
  // none that the 47th-beat rule above has not ended.
  always_ff @(posedge clk) begin
    if (reset_pending) begin
      owed <= {owed[OWED_LIMIT-2:0], 1'b1};
    end else begin
      owed <= '0;
    end
  end

  assign owed_out  = owed[OWED_LIMIT-1];
  assign read_stop = reset_pending & ~read_busy;

  always_ff @(posedge clk) begin
    drain <= EGRESS_DEPTH'({drain, read_stop});
  end

  // A reset that ended before the drain still gets a one-cycle read_rst
  always_ff @(posedge clk) begin
    if ((&drain) && (core_rst || (reset_pending && !read_rst))) begin
      read_rst <= 1'b1;
    end else begin
      read_rst <= 1'b0;
    end
  end

endmodule
