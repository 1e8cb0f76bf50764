// ============================================================================
// lane_encoder.sv : marked re-encoding and macroblock records
// ============================================================================
module lane_encoder
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_en,

  input  logic        slice_start,
  input  slice_info_t slice_info,
  input  logic        abort_req,

  input  logic        elem_valid,
  output logic        elem_ready,
  input  elem_kind_t  elem_kind,
  input  logic        elem_first,
  input  logic        elem_last,
  input  logic [2:0]  elem_block,
  input  logic [4:0]  elem_len,
  input  logic        elem_column,
  input  logic [23:0] elem_code,
  output logic        store_busy,
  output logic        enc_idle,

  output logic        pat_req,
  output logic [7:0]  pat_row,
  input  logic        pat_gnt,
  input  logic        pat_rvalid,
  input  logic [63:0] pat_rdata,

  input  logic        st_rd_req,
  input  logic [7:0]  st_rd_addr,
  output logic        st_rd_gnt,
  output logic        st_rd_valid,
  output logic [63:0] st_rd_data,
  output logic [8:0]  rec_commit_ptr,
  input  logic [8:0]  rec_free_ptr,
  output logic        rec_base_valid,
  output logic [8:0]  rec_base,

  input  logic        bist_en,
  input  logic [1:0]  bist_sel,
  input  logic        bist_we,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 7 addresses the 256-word memories only
  input  logic [7:0]  bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        bist_data,
  output logic [1:0]  bist_zero,
  output logic [1:0]  bist_ones
);

  logic stall;
  logic room;
  logic queue_full;
  logic header_pending;
  logic header_ready;
  logic header_open;
  logic header_wait;
  logic mb_open;
  logic abandoned;
  logic discard;
  logic discard_start;

  // The store holds the marker back when it has no space, when its write
  // queue is full, or when a macroblock must close before the header words
  // of the one before it are written.
  assign stall      = queue_full | ~room | discard;
  assign store_busy = stall | header_wait;

  // --------------------------------------------------------------------------
  // Abandoned slice in a full store
  // --------------------------------------------------------------------------
  // The splicer frees no record of a slice before its end record, so a slice
  // whose records fill the store would wait for ever behind its own code
  // words. Once it is given up, the open macroblock's header takes END_ABORT
  // at once, and the queued code words are dropped up to the slice's abort
  // or last element.
  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      abandoned <= 1'b0;
    end else if (abort_req) begin
      abandoned <= 1'b1;
    end
  end

  assign discard_start = abandoned & ~room & mb_open & ~queue_full & ~header_ready;

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      discard <= 1'b0;
    end else if (discard_start) begin
      discard <= 1'b1;
    end else if (elem_valid & ((elem_kind == EL_ABORT) | elem_last)) begin
      discard <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Marking
  // --------------------------------------------------------------------------
  logic        table_one;
  logic        mark_valid;
  elem_kind_t  mark_kind;
  logic        mark_first;
  logic        mark_last;
  logic [2:0]  mark_block;
  logic        mark_recode;
  logic        mark_table_zero;
  logic [23:0] mark_code;
  logic [10:0] mark_magnitude;
  logic [4:0]  mark_len;

  logic [16:0] snap_orig_start;
  logic [12:0] snap_orig_len;
  logic        snap_unfit;
  logic [10:0] snap_y_first;
  logic [10:0] snap_y_last;
  logic [10:0] snap_cb;
  logic [10:0] snap_cr;
  logic [3:0]  snap_up;
  logic [5:0]  snap_y_offset;
  logic [11:0] snap_cb_offset;
  logic [11:0] snap_cr_offset;
  logic [16:0] end_pos;

  lane_marker u_marker (
    .clk             (clk),
    .rst             (rst),
    .slice_start     (slice_start),
    .slice_info      (slice_info),
    .elem_valid      (elem_valid),
    .elem_ready      (elem_ready),
    .elem_kind       (elem_kind),
    .elem_first      (elem_first),
    .elem_last       (elem_last),
    .elem_block      (elem_block),
    .elem_len        (elem_len),
    .elem_column     (elem_column),
    .elem_code       (elem_code),
    .stall           (stall),
    .discard         (discard),
    .header_pending  (header_pending),
    .header_open     (header_open),
    .header_wait     (header_wait),
    .pat_req         (pat_req),
    .pat_row         (pat_row),
    .pat_gnt         (pat_gnt),
    .pat_rvalid      (pat_rvalid),
    .pat_rdata       (pat_rdata),
    .table_one       (table_one),
    .out_valid       (mark_valid),
    .out_kind        (mark_kind),
    .out_first       (mark_first),
    .out_last        (mark_last),
    .out_block       (mark_block),
    .out_recode      (mark_recode),
    .out_table_zero  (mark_table_zero),
    .out_code        (mark_code),
    .out_magnitude   (mark_magnitude),
    .out_len         (mark_len),
    .snap_orig_start (snap_orig_start),
    .snap_orig_len   (snap_orig_len),
    .snap_unfit      (snap_unfit),
    .snap_y_first    (snap_y_first),
    .snap_y_last     (snap_y_last),
    .snap_cb         (snap_cb),
    .snap_cr         (snap_cr),
    .snap_up         (snap_up),
    .snap_y_offset   (snap_y_offset),
    .snap_cb_offset  (snap_cb_offset),
    .snap_cr_offset  (snap_cr_offset),
    .end_pos         (end_pos)
  );

  // --------------------------------------------------------------------------
  // Re-encoding
  // --------------------------------------------------------------------------
  logic [20:0] dc_code;
  logic [4:0]  dc_len;
  logic [23:0] ac_code;
  logic [4:0]  ac_len;
  logic [23:0] code;
  logic [4:0]  code_len;

  dc_vlc_encode u_dc_encode (
    .diff   (mark_code[11:0]),
    .chroma (mark_block[2]),
    .code   (dc_code),
    .len    (dc_len)
  );

  // A coefficient that keeps its level is coded again from the table it
  // came from. The long codes of B-14 also decode under B-15, so those take
  // table zero to give back the original bits.
  ac_vlc_encode u_ac_encode (
    .table_one (table_one & ~mark_table_zero),
    .run       (mark_code[17:12]),
    .level     (mark_code[11:0]),
    .magnitude (mark_magnitude),
    .code      (ac_code),
    .len       (ac_len)
  );

  always_comb begin
    if (mark_kind == EL_DC) begin
      code     = {3'd0, dc_code};
      code_len = dc_len;
    end else if (mark_recode) begin
      code     = ac_code;
      code_len = ac_len;
    end else begin
      code     = mark_code;
      code_len = mark_len;
    end
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------
  logic        push_valid;
  logic        push_tag;
  logic [8:0]  push_ptr;
  logic [63:0] push_data;
  logic        push_last;
  logic        header_close;
  logic        header_tag;
  logic [7:0]  header_ptr;
  logic [8:0]  record_end;
  logic [12:0] lit_len;
  logic [6:0]  lit_words;
  logic        markable;
  logic [11:0] cb_lit;
  logic [11:0] cr_lit;

  lane_packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .slice_start    (slice_start),
    .stall          (stall),
    .discard        (discard),
    .discard_start  (discard_start),
    .room           (room),
    .mb_open        (mb_open),
    .in_valid       (mark_valid),
    .in_kind        (mark_kind),
    .in_first       (mark_first),
    .in_last        (mark_last),
    .in_block       (mark_block),
    .in_code        (code),
    .in_len         (code_len),
    .snap_unfit     (snap_unfit),
    .end_pos        (end_pos),
    .rec_free_ptr   (rec_free_ptr),
    .push_valid     (push_valid),
    .push_tag       (push_tag),
    .push_ptr       (push_ptr),
    .push_data      (push_data),
    .push_last      (push_last),
    .header_close   (header_close),
    .header_tag     (header_tag),
    .header_ptr     (header_ptr),
    .record_end     (record_end),
    .lit_len        (lit_len),
    .lit_words      (lit_words),
    .markable       (markable),
    .cb_lit         (cb_lit),
    .cr_lit         (cr_lit),
    .rec_base_valid (rec_base_valid),
    .rec_base       (rec_base)
  );

  // --------------------------------------------------------------------------
  // Header words
  // --------------------------------------------------------------------------
  // The header copies every code before the first DC, so block 0's DC has
  // the same offset in both versions.
  logic [2:0][63:0] header_words;

  assign header_words[0] = {REC_MB, snap_orig_start, snap_orig_len, lit_len, lit_words, markable, 9'd0};
  assign header_words[1] = {snap_y_first, snap_y_last, snap_cb, snap_cr, snap_up, 16'd0};
  assign header_words[2] = {snap_y_offset, snap_y_offset, snap_cb_offset, cb_lit,
                            snap_cr_offset, cr_lit, 4'd0};

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------
  lane_store u_store (
    .clk            (clk),
    .rst            (rst),
    .test_scan_en   (test_scan_en),
    .slice_start    (slice_start),
    .enc_idle       (enc_idle),
    .push_valid     (push_valid),
    .push_tag       (push_tag),
    .push_ptr       (push_ptr),
    .push_data      (push_data),
    .push_last      (push_last),
    .queue_full     (queue_full),
    .header_open    (header_open),
    .header_close   (header_close),
    .discard_start  (discard_start),
    .header_pending (header_pending),
    .header_ready   (header_ready),
    .header_tag     (header_tag),
    .header_ptr     (header_ptr),
    .record_end     (record_end),
    .header_words   (header_words),
    .st_rd_req      (st_rd_req),
    .st_rd_addr     (st_rd_addr),
    .st_rd_gnt      (st_rd_gnt),
    .st_rd_valid    (st_rd_valid),
    .st_rd_data     (st_rd_data),
    .rec_commit_ptr (rec_commit_ptr),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr[6:0]),
    .bist_data      (bist_data),
    .bist_zero      (bist_zero),
    .bist_ones      (bist_ones)
  );

endmodule
