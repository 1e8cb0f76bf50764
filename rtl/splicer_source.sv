// ============================================================================
// splicer_source.sv : original bytes and literal words into the bit FIFO
// ============================================================================
module splicer_source
  import wme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,

  input  logic                cmd_valid,
  output logic                cmd_pop,
  input  logic [1:0]          cmd_kind,
  input  logic                cmd_restart,
  input  logic [15:0]         cmd_first,
  input  logic [15:0]         cmd_last,
  input  logic [2:0]          cmd_pre_copy,

  output logic                lk_req,
  output logic [15:0]         lk_byte,
  input  logic                lk_gnt,
  input  logic                lk_hit,
  input  logic [13:0]         lk_addr,
  input  logic [7:0]          lk_left,

  output logic                fetch_req,
  output logic [ENTRY_W-1:0]  fetch_entry,
  input  logic                fetch_gnt,
  input  logic                fetch_rvalid,
  input  logic [127:0]        fetch_rdata,

  output logic                lit_req,
  output logic [7:0]          lit_addr,
  input  logic                lit_valid,
  input  logic [63:0]         lit_data,

  // Only whole bytes of the merger's read pointer free FIFO space
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]          read_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [255:0]        ring,
  output logic [4:0]          push_count,
  output logic [15:0]         position,
  output logic                idle
);

  localparam logic [1:0] CMD_MARKED   = 2'd0;
  localparam logic [1:0] CMD_UNMARKED = 2'd1;

  logic        busy;
  logic        orig_phase;
  logic        lit_phase;
  logic [15:0] last;
  logic [6:0]  words_left;

  logic        place_valid;
  logic [15:0] cursor;
  logic [13:0] addr;
  logic [7:0]  left;

  logic [5:0]  reserved;
  logic [5:0]  free_bytes;
  logic [2:0]  lit_inflight;

  logic [4:0]  chunk;
  logic [15:0] remaining;

  logic        req_valid;
  logic [3:0]  req_lo;
  logic [4:0]  req_bytes;

  logic [3:0][3:0] tag_lo;
  logic [3:0][4:0] tag_bytes;
  logic [1:0]      tag_head;
  logic [1:0]      tag_tail;
  logic [2:0]      tag_count;

  logic [5:0]  write_ptr;
  logic        start_cmd;
  logic        orig_done;
  logic        issue_orig;
  logic        issue_lit;
  logic        push;
  logic [3:0]  push_lo;
  logic [4:0]  push_bytes;
  logic [15:0][7:0] push_data;

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------
  // A marked macroblock that starts a rewritten stretch inside a byte first
  // sends that byte, whose leading bits are copied unchanged.
  assign start_cmd = cmd_valid && !busy;
  assign orig_done = cursor > last;
  assign cmd_pop   = start_cmd && cmd_kind != CMD_MARKED && cmd_kind != CMD_UNMARKED
                   || busy && !orig_phase && !lit_phase;
  assign idle      = !busy && !req_valid && tag_count == 3'd0 && lit_inflight == 3'd0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      busy       <= 1'b0;
      orig_phase <= 1'b0;
      lit_phase  <= 1'b0;
    end else if (start_cmd && (cmd_kind == CMD_MARKED || cmd_kind == CMD_UNMARKED)) begin
      busy       <= 1'b1;
      orig_phase <= cmd_kind == CMD_UNMARKED || (cmd_restart && cmd_pre_copy != 3'd0);
      lit_phase  <= cmd_kind == CMD_MARKED;
    end else if (busy) begin
      if (orig_phase && orig_done) begin
        orig_phase <= 1'b0;
      end else if (!orig_phase && lit_phase && (words_left == 7'd0 || issue_lit && words_left == 7'd1)) begin
        lit_phase <= 1'b0;
      end
      if (!orig_phase && !lit_phase) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_cmd) begin
      last       <= (cmd_kind == CMD_MARKED) ? cmd_first : cmd_last;
      lit_addr   <= cmd_last[7:0];
      words_left <= cmd_last[14:8];
    end else if (issue_lit) begin
      lit_addr   <= lit_addr + 8'd1;
      words_left <= words_left - 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Place in the run list
  // --------------------------------------------------------------------------
  // The address is followed byte by byte inside a run and looked up again
  // after a jump or at the end of a run.
  logic need_place;

  assign need_place = busy && orig_phase && !orig_done && (!place_valid || left == 8'd0);
  assign lk_req     = need_place;
  assign lk_byte    = cursor;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      place_valid <= 1'b0;
    end else if (start_cmd && cmd_first != cursor) begin
      place_valid <= 1'b0;
    end else if (need_place && lk_gnt && lk_hit) begin
      place_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cursor <= '0;
    end else if (start_cmd && (cmd_kind == CMD_MARKED || cmd_kind == CMD_UNMARKED)) begin
      cursor <= cmd_first;
    end else if (issue_orig) begin
      cursor <= cursor + 16'(chunk);
    end
  end

  // Position trails the cursor by one chunk, so that the last byte read
  // stays held. A restart that follows may begin in that byte.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      position <= '0;
    end else if (start_cmd && (cmd_kind == CMD_MARKED || cmd_kind == CMD_UNMARKED)) begin
      position <= cmd_first;
    end else if (issue_orig) begin
      position <= cursor;
    end
  end

  always_ff @(posedge clk) begin
    if (need_place && lk_gnt && lk_hit) begin
      addr <= lk_addr;
      left <= lk_left;
    end else if (issue_orig) begin
      addr <= addr + 14'(chunk);
      left <= left - 8'(chunk);
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Fetches and store reads return on different paths, so one kind waits
  // until the other has drained to keep the FIFO in slice order.
  // The bytes left to the end of the stretch (last - cursor + 1) are kept in
  // their own register, so that no wide subtraction precedes the chunk.
  always_ff @(posedge clk) begin
    if (start_cmd) begin
      remaining <= (cmd_kind == CMD_MARKED) ? 16'd1 : cmd_last - cmd_first + 16'd1;
    end else if (issue_orig) begin
      remaining <= remaining - 16'(chunk);
    end
  end

  always_comb begin
    chunk = 5'd16 - 5'(addr[3:0]);
    if (8'(chunk) > left) begin
      chunk = 5'(left);
    end
    if (16'(chunk) > remaining) begin
      chunk = 5'(remaining);
    end
  end

  assign issue_orig = busy && orig_phase && !orig_done && place_valid && left != 8'd0
                    && (!req_valid || fetch_gnt) && tag_count != 3'd4 && lit_inflight == 3'd0
                    && free_bytes >= 6'(chunk);
  assign issue_lit  = busy && !orig_phase && lit_phase && words_left != 7'd0 && !req_valid
                    && tag_count == 3'd0 && free_bytes >= 6'd8 && lit_inflight != 3'd4;
  assign lit_req    = issue_lit;
  assign fetch_req  = req_valid;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      req_valid <= 1'b0;
    end else if (issue_orig) begin
      req_valid <= 1'b1;
    end else if (fetch_gnt) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_orig) begin
      fetch_entry <= addr[13:4];
      req_lo      <= addr[3:0];
      req_bytes   <= chunk;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tag_head     <= '0;
      tag_tail     <= '0;
      tag_count    <= '0;
      lit_inflight <= '0;
    end else begin
      if (fetch_gnt && req_valid) begin
        tag_tail <= tag_tail + 2'd1;
      end
      if (fetch_rvalid) begin
        tag_head <= tag_head + 2'd1;
      end
      tag_count    <= tag_count + 3'(fetch_gnt && req_valid) - 3'(fetch_rvalid);
      lit_inflight <= lit_inflight + 3'(issue_lit) - 3'(lit_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_gnt && req_valid) begin
      tag_lo[tag_tail]    <= req_lo;
      tag_bytes[tag_tail] <= req_bytes;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------
  // Space is reserved when a read is issued and becomes data when it returns.
  assign free_bytes = 6'd32 - (write_ptr - read_ptr[8:3]) - reserved;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (issue_orig ? 6'(chunk) : 6'd0) + (issue_lit ? 6'd8 : 6'd0)
                - (push ? 6'(push_bytes) : 6'd0);
    end
  end

  always_comb begin
    push       = fetch_rvalid || lit_valid;
    push_lo    = fetch_rvalid ? tag_lo[tag_head] : 4'd0;
    push_bytes = fetch_rvalid ? tag_bytes[tag_head] : 5'd8;
    for (int m = 0; m < 16; m++) begin
      if (fetch_rvalid) begin
        push_data[m] = fetch_rdata[32 * (m / 4) + 8 * (3 - m % 4) +: 8];
      end else if (m < 8) begin
        push_data[m] = lit_data[63 - 8 * m -: 8];
      end else begin
        push_data[m] = 8'd0;
      end
    end
  end

  logic [31:0][7:0] ring_bytes;
  logic [31:0][7:0] rotated;
  logic [4:0]       rotate;

  assign rotate = 5'(push_lo) - write_ptr[4:0];

  always_comb begin
    logic [31:0][7:0] wide;
    wide = '0;
    for (int m = 0; m < 16; m++) begin
      wide[m] = push_data[m];
    end
    for (int j = 0; j < 32; j++) begin
      rotated[j] = wide[5'(j) + rotate];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (push && (5'(j) - write_ptr[4:0]) < push_bytes) begin
        ring_bytes[j] <= rotated[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_ptr <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 6'(push_bytes);
    end
  end

  assign push_count = push ? push_bytes : 5'd0;

  // Stream order: bit 8j is the most significant bit of FIFO byte j
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      for (int b = 0; b < 8; b++) begin
        ring[8 * j + b] = ring_bytes[j][7 - b];
      end
    end
  end

endmodule
