// ============================================================================
// wm_lane.sv : one marking lane, decoder and encoder
// ============================================================================
module wm_lane
  import wme_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  // Every lane is built the same, the number only names the instance.
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_scan_en,

  input  logic                    slice_start,
  input  slice_info_t             slice_info,
  input  logic                    slice_end,
  input  logic                    slice_end_abort,
  input  logic [15:0]             slice_bytes,
  output logic                    lane_idle,
  input  logic                    lane_drop,

  output logic                    pl_rd_req,
  output logic [PL_IDX_W-1:0]     pl_rd_idx,
  input  logic                    pl_rd_gnt,
  input  pl_entry_t               pl_rd_entry,

  output logic                    fetch_req,
  output logic [ENTRY_W-1:0]      fetch_entry,
  input  logic                    fetch_gnt,
  input  logic                    fetch_rvalid,
  input  logic [127:0]            fetch_rdata,

  output logic                    pat_req,
  output logic [7:0]              pat_row,
  input  logic                    pat_gnt,
  input  logic                    pat_rvalid,
  input  logic [63:0]             pat_rdata,

  input  logic                    st_rd_req,
  input  logic [STORE_ADDR_W-1:0] st_rd_addr,
  output logic                    st_rd_gnt,
  output logic                    st_rd_valid,
  output logic [63:0]             st_rd_data,
  output logic [STORE_ADDR_W:0]   rec_commit_ptr,
  input  logic [STORE_ADDR_W:0]   rec_free_ptr,
  output logic                    rec_base_valid,
  output logic [STORE_ADDR_W:0]   rec_base,

  output logic [15:0]             cnt_code_words,
  output logic [15:0]             cnt_busy_cycles,

  input  logic                    bist_en,
  input  logic [1:0]              bist_sel,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  output logic [1:0]              bist_zero,
  output logic [1:0]              bist_ones
);

  // --------------------------------------------------------------------------
  // Slice ownership
  // --------------------------------------------------------------------------
  // The lane keeps its slice until the decoder has handed over its last
  // element and the ingress has ended the slice, so that a late slice_end can
  // never reach the next slice.
  logic held;
  logic release_slice;
  logic enc_idle;
  logic decoder_done;
  logic fetch_idle;
  logic end_seen;

  assign release_slice = decoder_done && fetch_idle && end_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (slice_start) begin
      held <= 1'b1;
    end else if (release_slice) begin
      held <= 1'b0;
    end
  end

  assign lane_idle = !held && !slice_start && enc_idle;

  // --------------------------------------------------------------------------
  // Decoder clock
  // --------------------------------------------------------------------------
  // Reset is part of the enable, because the decoder registers reset
  // synchronously and an idle lane has its clock stopped.
  logic decoder_clk;
  logic decoder_clock_on;

  assign decoder_clock_on = held || slice_start || rst;

  clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (decoder_clock_on),
    .test_scan_en (test_scan_en),
    .gated_clk    (decoder_clk)
  );

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------
  logic             fetch_stop;
  logic             slice_len_valid;
  logic [15:0]      slice_len;
  logic [31:0][7:0] buf_data;
  logic [5:0]       buf_wptr;
  logic [5:0]       buf_rptr;

  lane_fetch u_fetch (
    .clk             (decoder_clk),
    .rst             (rst),
    .slice_start     (slice_start),
    .start_entry     (slice_info.start_entry),
    .start_offset    (slice_info.start_offset),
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

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------
  logic        abort_req;
  logic        elem_valid;
  logic        elem_ready;
  elem_kind_t  elem_kind;
  logic        elem_first;
  logic        elem_last;
  logic [2:0]  elem_block;
  logic [4:0]  elem_len;
  logic        elem_column;
  logic [23:0] elem_code;
  logic        decoding;
  logic        queue_held;
  logic        window_full;

  assign abort_req = (slice_end && slice_end_abort) || lane_drop;

  lane_decoder u_decoder (
    .clk              (decoder_clk),
    .rst              (rst),
    .slice_start      (slice_start),
    .intra_vlc_format (slice_info.intra_vlc_format),
    .dct_type_present (slice_info.dct_type_present),
    .abort_req        (abort_req),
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
    .done             (decoder_done)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // A busy cycle has code words left to decode, a full window (the zero fill
  // behind the slice end counts) and room in the store. Every element but an
  // abort is one code word. A full element queue counts as a full store when
  // the store filled it, from the cycle the store held the marker back until
  // the decoder may go again.
  logic code_word;
  logic store_busy;
  logic store_blocked;
  logic store_wait;
  logic busy;

  always_ff @(posedge decoder_clk) begin
    if (rst) begin
      store_blocked <= 1'b0;
    end else if (store_busy) begin
      store_blocked <= 1'b1;
    end else if (!queue_held) begin
      store_blocked <= 1'b0;
    end
  end

  assign store_wait = store_busy || (queue_held && store_blocked);
  assign code_word  = elem_valid && elem_ready && elem_kind != EL_ABORT;
  assign busy      = decoding && window_full && !store_wait;

  always_ff @(posedge decoder_clk) begin
    if (rst) begin
      cnt_code_words  <= 16'd0;
      cnt_busy_cycles <= 16'd0;
    end else begin
      if (code_word) begin
        cnt_code_words <= cnt_code_words + 16'd1;
      end
      if (busy) begin
        cnt_busy_cycles <= cnt_busy_cycles + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Encoder
  // --------------------------------------------------------------------------
  lane_encoder u_encoder (
    .clk            (clk),
    .rst            (rst),
    .test_scan_en   (test_scan_en),
    .slice_start    (slice_start),
    .slice_info     (slice_info),
    .abort_req      (abort_req),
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
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_zero      (bist_zero),
    .bist_ones      (bist_ones)
  );

endmodule
