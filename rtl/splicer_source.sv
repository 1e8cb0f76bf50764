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
  input  logic [9:0]          read_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [511:0]        ring,
  output logic [4:0]          push_count,
  output logic [15:0]         position,
  output logic                idle
);

  localparam logic [1:0] CMD_MARKED   = 2'd0;
  localparam logic [1:0] CMD_UNMARKED = 2'd1;

  logic        busy;
  logic        orig_phase;
  logic        lit_phase;
  logic [6:0]  words_left;

  logic        place_valid;
  logic [15:0] cursor;
  logic [13:0] addr;
  logic [7:0]  left;

  logic [6:0]  free_bytes;
  logic [6:0]  read_byte;
  logic [2:0]  lit_inflight;

  logic [4:0]  chunk;
  logic [15:0] remaining;

  logic        req_valid;
  logic [3:0]  req_lo;
  logic [4:0]  req_bytes;
  logic [5:0]  req_pos;

  logic [3:0][3:0] tag_lo;
  logic [3:0][4:0] tag_bytes;
  logic [3:0][5:0] tag_pos;
  logic [3:0][5:0] lit_pos;
  logic [1:0]      lit_head;
  logic [1:0]      lit_tail;
  logic [1:0]      tag_head;
  logic [1:0]      tag_tail;
  logic [2:0]      tag_count;

  logic [6:0]  write_ptr;
  logic        start_cmd;
  logic        orig_done;
  logic        issue_orig;
  logic        issue_lit;
  logic [15:0][7:0] fetch_bytes;
  logic [15:0][7:0] lit_bytes;

  logic [7:0]       order_lit;
  logic [7:0][4:0]  order_bytes;
  logic [2:0]       order_head;
  logic [2:0]       order_tail;
  logic [3:0]       order_count;
  logic [2:0]       fetch_done;
  logic [2:0]       lit_done;
  logic             commit;

  // --------------------------------------------------------------------------
  // Command
  // --------------------------------------------------------------------------
  // A marked macroblock that starts a rewritten stretch inside a byte first
  // sends that byte, whose leading bits are copied unchanged.
  assign start_cmd = cmd_valid && !busy;
  assign orig_done = remaining == 16'd0;
  assign cmd_pop   = start_cmd && cmd_kind != CMD_MARKED && cmd_kind != CMD_UNMARKED
                   || busy && !orig_phase && !lit_phase;
  assign position  = cursor;
  assign idle      = !busy && !req_valid && order_count == 4'd0;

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
  // The bytes left to the end of the stretch (last - cursor + 1) are kept in
  // their own register, so that no wide subtraction precedes the chunk, and
  // the stretch is done when it reaches zero.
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

  // A new request is loaded in the cycle its predecessor is pushed, so the
  // port can take one a cycle. The splicer pushes only while fewer than
  // four fetches are in flight, which bounds tag_count. Fetches and store
  // reads return on different paths, so each request reserves its ring
  // bytes at the issue and the two kinds need not drain for each other.
  assign issue_orig = busy && orig_phase && !orig_done && place_valid && left != 8'd0
                    && (!req_valid || fetch_gnt) && order_count != 4'd8
                    && free_bytes >= 7'(chunk);
  assign issue_lit  = busy && !orig_phase && lit_phase && words_left != 7'd0
                    && order_count != 4'd8 && free_bytes >= 7'd8 && lit_inflight != 3'd4;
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
      req_pos     <= write_ptr[5:0];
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
      lit_head     <= '0;
      lit_tail     <= '0;
    end else begin
      if (issue_lit) begin
        lit_tail <= lit_tail + 2'd1;
      end
      if (lit_valid) begin
        lit_head <= lit_head + 2'd1;
      end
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
      tag_pos[tag_tail]   <= req_pos;
    end
    if (issue_lit) begin
      lit_pos[lit_tail] <= write_ptr[5:0];
    end
  end

  // --------------------------------------------------------------------------
  // FIFO write
  // --------------------------------------------------------------------------
  // Space is reserved when a read is issued and becomes data when it returns.
  // The free count is a register, which takes the bytes that the merger's
  // read pointer has passed one cycle late, so the issue compares a register
  // with the chunk.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      free_bytes <= 7'd64;
      read_byte  <= '0;
    end else begin
      free_bytes <= free_bytes - (issue_orig ? 7'(chunk) : 7'd0) - (issue_lit ? 7'd8 : 7'd0)
                  + (read_ptr[9:3] - read_byte);
      read_byte  <= read_ptr[9:3];
    end
  end

  // --------------------------------------------------------------------------
  // Issue order
  // --------------------------------------------------------------------------
  // Returned bytes are handed to the merge in issue order. The head request
  // is passed on once its kind has returned one more read than it has
  // passed on, which holds because each kind returns in its own issue order.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
      fetch_done  <= '0;
      lit_done    <= '0;
    end else begin
      if (issue_orig || issue_lit) begin
        order_tail <= order_tail + 3'd1;
      end
      if (commit) begin
        order_head <= order_head + 3'd1;
      end
      order_count <= order_count + 4'(issue_orig || issue_lit) - 4'(commit);
      fetch_done  <= fetch_done + 3'(fetch_rvalid) - 3'(commit && !order_lit[order_head]);
      lit_done    <= lit_done + 3'(lit_valid) - 3'(commit && order_lit[order_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_orig || issue_lit) begin
      order_lit[order_tail]   <= issue_lit;
      order_bytes[order_tail] <= issue_lit ? 5'd8 : chunk;
    end
  end

  assign commit     = order_count != 4'd0
                   && (order_lit[order_head] ? lit_done != 3'd0 || lit_valid
                                             : fetch_done != 3'd0 || fetch_rvalid);
  assign push_count = commit ? order_bytes[order_head] : 5'd0;

  // --------------------------------------------------------------------------
  // Ring write
  // --------------------------------------------------------------------------
  // Both kinds are rotated within 16 bytes to their reserved place modulo
  // 16, so every ring byte picks from one 16-byte word of each. Their
  // reservations never overlap, so both can land in one cycle.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      fetch_bytes[m] = fetch_rdata[32 * (m / 4) + 8 * (3 - m % 4) +: 8];
      lit_bytes[m]   = (m < 8) ? lit_data[63 - 8 * m -: 8] : 8'd0;
    end
  end

  logic [63:0][7:0] ring_bytes;
  logic [15:0][7:0] fetch_rotated;
  logic [15:0][7:0] lit_rotated;
  logic [3:0]       fetch_rotate;
  logic [3:0]       lit_rotate;
  logic [5:0]       fetch_at;
  logic [5:0]       lit_at;

  assign fetch_at     = tag_pos[tag_head];
  assign lit_at       = lit_pos[lit_head];
  assign fetch_rotate = tag_lo[tag_head] - fetch_at[3:0];
  assign lit_rotate   = 4'd0 - lit_at[3:0];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      fetch_rotated[k] = fetch_bytes[4'(k) + fetch_rotate];
      lit_rotated[k]   = lit_bytes[4'(k) + lit_rotate];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 64; j++) begin
      if (fetch_rvalid && (6'(j) - fetch_at) < 6'(tag_bytes[tag_head])) begin
        ring_bytes[j] <= fetch_rotated[j % 16];
      end else if (lit_valid && (6'(j) - lit_at) < 6'd8) begin
        ring_bytes[j] <= lit_rotated[j % 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_ptr <= '0;
    end else if (issue_orig) begin
      write_ptr <= write_ptr + 7'(chunk);
    end else if (issue_lit) begin
      write_ptr <= write_ptr + 7'd8;
    end
  end

  // Stream order: bit 8j is the most significant bit of FIFO byte j
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      for (int b = 0; b < 8; b++) begin
        ring[8 * j + b] = ring_bytes[j][7 - b];
      end
    end
  end

endmodule
