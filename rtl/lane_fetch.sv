// ============================================================================
// lane_fetch.sv : slice byte walk and 32-byte prefetch buffer
// ============================================================================
module lane_fetch
  import wme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                slice_start,
  input  logic [PL_IDX_W-1:0] start_entry,
  input  logic [7:0]          start_offset,
  input  logic                slice_end,
  input  logic                slice_end_abort,
  input  logic [15:0]         slice_bytes,
  input  logic                stop,

  output logic                end_seen,
  output logic                slice_len_valid,
  output logic [15:0]         slice_len,
  output logic                idle,

  output logic                pl_rd_req,
  output logic [PL_IDX_W-1:0] pl_rd_idx,
  input  logic                pl_rd_gnt,
  /* verilator lint_off UNUSEDSIGNAL */
  // The walk needs only the position, size and link fields of an entry.
  input  pl_entry_t           pl_rd_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                fetch_req,
  output logic [ENTRY_W-1:0]  fetch_entry,
  input  logic                fetch_gnt,
  input  logic                fetch_rvalid,
  input  logic [127:0]        fetch_rdata,

  output logic [31:0][7:0]    buf_data,
  output logic [5:0]          buf_wptr,
  input  logic [5:0]          buf_rptr
);

  // --------------------------------------------------------------------------
  // Slice end
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      end_seen        <= 1'b0;
      slice_len_valid <= 1'b0;
    end else if (slice_end) begin
      end_seen        <= 1'b1;
      slice_len_valid <= !slice_end_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_end) begin
      slice_len <= slice_bytes;
    end
  end

  // --------------------------------------------------------------------------
  // Packet list walk
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_OPEN,
    WALK_READ,
    WALK_PAD
  } walk_t;

  walk_t               walk;
  logic [PL_IDX_W-1:0] list_idx;
  logic                list_req;
  logic                list_capture;
  logic [1:0]          list_gap;
  logic                entry_ok;
  logic                entry_wait;
  logic [SLOT_W-1:0]   entry_slot;
  logic [5:0]          entry_beats;
  logic                entry_closed;
  logic                entry_es_known;
  logic [7:0]          entry_es_start;
  logic [PL_IDX_W-1:0] entry_next;
  logic                entry_next_valid;
  logic [7:0]          entry_off;
  logic [7:0]          entry_end;
  logic [15:0]         fetched;
  logic                all_fetched;
  logic                form;
  logic                follow;
  logic                open_known;
  logic [4:0]          count;

  assign pl_rd_req   = list_req;
  assign pl_rd_idx   = list_idx;
  assign entry_end   = {entry_beats, 2'b00};
  assign all_fetched = slice_len_valid && fetched >= slice_len;
  assign open_known  = walk == WALK_OPEN && entry_ok && entry_es_known;
  assign follow      = walk == WALK_READ && entry_ok && entry_off == entry_end
                       && entry_closed && entry_next_valid;

  // The walk asks for its entry again only while it waits on it: for the ES
  // start of a new entry, or for more beats or the link once every counted
  // byte is requested. A poll follows the last reply after three cycles.
  assign entry_wait = walk == WALK_OPEN
                      || (walk == WALK_READ && entry_off >= entry_end && !all_fetched);

  always_ff @(posedge clk) begin
    if (rst) begin
      list_req     <= 1'b0;
      list_capture <= 1'b0;
    end else begin
      list_capture <= list_req && pl_rd_gnt && !slice_start && !follow;
      if (slice_start || follow) begin
        list_req <= 1'b1;
      end else if (pl_rd_gnt || stop) begin
        list_req <= 1'b0;
      end else if (entry_ok && entry_wait && list_gap == 2'd0 && !list_capture) begin
        list_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_capture) begin
      list_gap <= 2'd3;
    end else if (list_gap != 2'd0) begin
      list_gap <= list_gap - 2'd1;
    end
  end

  // The entry is on the shared bus only in the cycle after the grant. Its
  // fields only grow, so a poll keeps the walk running on the last copy.
  always_ff @(posedge clk) begin
    if (rst || slice_start || follow) begin
      entry_ok <= 1'b0;
    end else if (list_capture) begin
      entry_ok <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_capture) begin
      entry_slot       <= pl_rd_entry.start_slot;
      entry_beats      <= pl_rd_entry.beats;
      entry_closed     <= pl_rd_entry.closed;
      entry_es_known   <= pl_rd_entry.es_known;
      entry_es_start   <= pl_rd_entry.es_start;
      entry_next       <= pl_rd_entry.next;
      entry_next_valid <= pl_rd_entry.next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk <= WALK_IDLE;
    end else if (slice_start) begin
      walk <= WALK_READ;
    end else if (stop) begin
      walk <= WALK_IDLE;
    end else if (walk != WALK_IDLE && all_fetched) begin
      walk <= WALK_PAD;
    end else if (follow) begin
      walk <= WALK_OPEN;
    end else if (open_known) begin
      walk <= WALK_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      list_idx <= start_entry;
    end else if (follow) begin
      list_idx <= entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      entry_off <= start_offset + 8'd1;
    end else if (open_known) begin
      entry_off <= entry_es_start;
    end else if (form) begin
      entry_off <= entry_off + 8'(count);
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // A request never crosses a 16-byte line, the end of the list entry or the
  // end of the slice, and it is formed only when the buffer has room for it.
  logic [BYTE_ADDR_W-1:0] byte_addr;
  logic [4:0]             to_line_end;
  logic [7:0]             in_entry;
  logic [15:0]            in_slice;
  logic [5:0]             reserve_ptr;
  logic [5:0]             free_bytes;
  logic                   req_valid;
  logic [ENTRY_W-1:0]     req_line;
  logic [2:0]             queue_count;

  assign byte_addr   = {entry_slot, 2'b00} + BYTE_ADDR_W'(entry_off);
  assign to_line_end = 5'd16 - {1'b0, byte_addr[3:0]};
  assign in_entry    = entry_end - entry_off;
  assign in_slice    = slice_len - fetched;
  assign free_bytes  = 6'd32 - (reserve_ptr - buf_rptr);

  always_comb begin
    count = to_line_end;
    if (in_entry < 8'(count)) begin
      count = in_entry[4:0];
    end
    if (slice_len_valid && in_slice < 16'(count)) begin
      count = in_slice[4:0];
    end
  end

  assign form = walk == WALK_READ && entry_ok && !req_valid && queue_count != 3'd4
                && !all_fetched && entry_off < entry_end && 6'(count) <= free_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (form) begin
      req_valid <= 1'b1;
    end else if (fetch_gnt) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      req_line <= byte_addr[BYTE_ADDR_W-1:4];
    end
  end

  assign fetch_req   = req_valid;
  assign fetch_entry = req_line;

  always_ff @(posedge clk) begin
    if (slice_start) begin
      fetched <= 16'd0;
    end else if (form) begin
      fetched <= fetched + 16'(count);
    end
  end

  // --------------------------------------------------------------------------
  // Requests in flight
  // --------------------------------------------------------------------------
  logic [3:0] queue_first [4];
  logic [4:0] queue_len [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       take;

  assign take = fetch_rvalid && queue_count != 3'd0;
  assign idle = !req_valid && queue_count == 3'd0;

  always_ff @(posedge clk) begin
    if (form) begin
      queue_first[queue_tail] <= byte_addr[3:0];
      queue_len[queue_tail]   <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (form) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (take) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(form) - 3'(take);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------
  // After the last byte of the slice the buffer is filled with zeros, so the
  // decoder sees the end as stuffing and never waits on bytes that are not
  // part of the slice.
  logic             pad_write;
  logic             write;
  logic [4:0]       write_len;
  logic [3:0]       write_first;
  logic [15:0][7:0] line_bytes;

  assign pad_write   = walk == WALK_PAD && !stop && idle && free_bytes >= 6'd16;
  assign write       = take || pad_write;
  assign write_len   = take ? queue_len[queue_head] : 5'd16;
  assign write_first = queue_first[queue_head];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      line_bytes[n] = take ? fetch_rdata[32*(n/4) + 24 - 8*(n%4) +: 8] : 8'd0;
    end
  end

  // One rotator puts the line's first byte under the write pointer. Byte j
  // of the buffer takes byte j + turn of the line, modulo 32.
  logic [4:0]       turn;
  logic [31:0][7:0] rotated;

  assign turn = 5'(write_first) - buf_wptr[4:0];

  always_comb begin
    logic [31:0][7:0] stage;
    stage = {128'd0, line_bytes};
    for (int level = 0; level < 5; level++) begin
      if (turn[level]) begin
        stage = 256'({stage, stage} >> (8 * (1 << level)));
      end
    end
    rotated = stage;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (write && 5'(5'(j) - buf_wptr[4:0]) < write_len) begin
        buf_data[j] <= rotated[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      buf_wptr    <= 6'd0;
      reserve_ptr <= 6'd0;
    end else begin
      if (write) begin
        buf_wptr <= buf_wptr + 6'(write_len);
      end
      if (form || pad_write) begin
        reserve_ptr <= reserve_ptr + (pad_write ? 6'd16 : 6'(count));
      end
    end
  end

endmodule
