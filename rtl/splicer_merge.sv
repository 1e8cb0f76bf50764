// ============================================================================
// splicer_merge.sv : output bits into entry images and write-back
// ============================================================================
module splicer_merge
  import wme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,

  input  logic                cmd_valid,
  output logic                cmd_pop,
  input  logic [1:0]          cmd_kind,
  input  logic                cmd_restart,
  input  logic                cmd_fill,
  input  logic [15:0]         cmd_first,
  input  logic [2:0]          cmd_pre_copy,
  input  logic [6:0]          cmd_pre_skip,
  input  logic [15:0]         cmd_length,
  input  logic                cmd_edits,
  input  logic [2:0][11:0]    cmd_offset,
  input  logic [2:0][4:0]     cmd_old_len,
  input  logic [2:0][20:0]    cmd_code,
  input  logic [2:0][4:0]     cmd_code_len,
  // The fill length is taken modulo 2^13 bytes, as the record offsets are
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         slice_bytes,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                lk_req,
  output logic [15:0]         lk_byte,
  input  logic                lk_gnt,
  input  logic                lk_hit,
  input  logic [13:0]         lk_addr,
  input  logic [7:0]          lk_left,

  input  logic [511:0]        ring,
  input  logic [4:0]          push_count,
  output logic [9:0]          read_ptr,

  output logic                fetch_req,
  output logic [ENTRY_W-1:0]  fetch_entry,
  input  logic                fetch_gnt,
  input  logic                fetch_rvalid,
  input  logic [127:0]        fetch_rdata,

  output logic                wb_push,
  output logic [ENTRY_W-1:0]  wb_entry,
  output logic [127:0]        wb_data,
  input  logic                wb_room,

  input  logic [SLOT_W-1:0]   rd_slot,
  input  logic [SLOT_W-1:0]   take_slot,
  input  logic [SLOT_W-1:0]   take_age,
  output logic                near,
  output logic [15:0]         position,
  output logic                idle
);

  localparam logic [1:0] CMD_END = 2'd2;

  // A write-back pushed this many slots ahead of the egress reaches its bank
  // before the drop window reaches its entry, because two queued write-backs
  // and the bank's fixed cycles delay it by less than 8 cycles and the window
  // ends 8 slots ahead of the egress. Closer images are never pushed.
  localparam logic [SLOT_W-1:0] PUSH_MARGIN = SLOT_W'(16);

  // ==========================================================================
  // Stage 1: segment control
  // ==========================================================================
  // A command is cut into segments of the form copy, skip, code: copy bits
  // from the FIFO (or zeros), skip the old differential in the FIFO, then
  // insert the recoded one. A segment that fits the FIFO, the entry and the
  // run completes in one cycle.
  typedef enum logic [2:0] {
    M_IDLE,
    M_PLACE,
    M_RUN,
    M_FLUSH,
    M_DONE
  } merge_state_t;

  merge_state_t state;
  logic [2:0]   segment;
  logic         zero;
  logic [15:0]  copy_left;
  logic [6:0]   skip_left;
  logic [4:0]   code_left;
  logic [20:0]  code;

  logic         place_valid;
  logic [15:0]  out_byte;
  logic [2:0]   out_bit;
  logic [13:0]  out_addr;
  logic [7:0]   run_left;
  logic [4:0]   room;
  logic [4:0]   room_after;
  logic [9:0]   rptr;
  logic [9:0]   copy_skip;
  logic [8:0]   copy_code;

  logic [9:0]   avail;
  logic [7:0]   space;
  logic         full;
  logic [6:0]   take;
  logic [4:0]   code_take;
  logic         skip_now;
  logic         advance;
  logic         segment_done;
  logic         stall;
  logic         last_segment;
  logic [2:0]   next_segment;
  logic         quick_load;

  logic [1:0]   edit;

  // The FIFO bits not yet read are counted in a register from the source's
  // pushes, so that no pointer subtraction precedes the take.
  logic [9:0] consumed;

  always_comb begin
    if (state == M_PLACE && lk_gnt && lk_hit) begin
      consumed = 10'(3'd0 - rptr[2:0]);
    end else if (quick_load) begin
      consumed = 10'(cmd_pre_skip);
    end else if (advance) begin
      consumed = 10'(take) + (skip_now ? 10'(skip_left) : 10'd0);
    end else begin
      consumed = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      avail <= '0;
    end else begin
      avail <= avail + {push_count, 3'd0} - consumed;
    end
  end

  // Bits up to the end of the entry or of the run, whichever is nearer, and
  // at most 64. The nearer limit in bytes is the register room, which is
  // kept with the place so that the step starts from it. More than 8 bytes
  // of room always leave more than 64 bits.
  assign space = (room > 5'd8) ? 8'd64 : {room, 3'd0} - 8'(out_bit);

  // A step never passes room, so it either stays inside it or ends exactly
  // on it. In the second case the next room starts at an entry, or is zero
  // at the end of the run.
  always_comb begin
    logic [7:0] beyond;
    beyond     = run_left - 8'(room);
    room_after = (beyond > 8'd16) ? 5'd16 : 5'(beyond);
  end

  // The sums copy_left + skip_left and copy_left + code_left are kept in
  // registers (modulo their compare widths), and the limits of the take are
  // compared in parallel. space is never above 64, so it also stands for
  // the 64-bit step limit.
  logic copy_in_space;
  logic copy_in_avail;
  logic space_in_avail;

  assign copy_in_space  = copy_left <= 16'(space);
  assign copy_in_avail  = copy_left <= 16'(avail);
  assign space_in_avail = 10'(space) <= avail;

  always_comb begin
    full = copy_left <= 16'd64
        && (zero || copy_skip <= avail)
        && copy_code <= 9'(space);
    if (full) begin
      take      = 7'(copy_left);
      code_take = code_left;
      skip_now  = 1'b1;
    end else if (copy_left != 16'd0) begin
      if (copy_in_space && (zero || copy_in_avail)) begin
        take = 7'(copy_left);
      end else if (zero || space_in_avail) begin
        take = 7'(space);
      end else begin
        take = 7'(avail);
      end
      code_take = '0;
      skip_now  = 1'b0;
    end else begin
      skip_now  = 10'(skip_left) <= avail;
      take      = '0;
      code_take = (!skip_now) ? 5'd0 : (8'(code_left) > space) ? 5'(space) : code_left;
    end
  end

  assign advance      = state == M_RUN && !stall && place_valid && room != 5'd0
                     && (take != 7'd0 || skip_now && (skip_left != 7'd0 || code_take != 5'd0) || full);
  assign segment_done = advance && (full || copy_left == 16'd0 && skip_now && code_take == code_left);
  assign last_segment = segment == 3'd3 || !cmd_edits && segment == 3'd0;
  assign cmd_pop      = state == M_RUN && segment_done && last_segment && cmd_kind != CMD_END
                     || state == M_DONE;

  // Recoded differential of the next segment. A command whose lead-in is
  // only a skip that the FIFO already holds starts at segment 0.
  assign quick_load   = state == M_IDLE && cmd_valid && cmd_kind != CMD_END && !cmd_restart
                     && 10'(cmd_pre_skip) <= avail;
  assign next_segment = (state == M_IDLE) ? 3'd0 : segment + 3'd1;
  assign edit         = (next_segment == 3'd1) ? 2'd1 : (next_segment == 3'd2) ? 2'd2 : 2'd0;

  // Lengths of the next segment. Segment 7 is the lead-in of a command.
  // The lengths and sums of all four segments come from the command alone
  // and are chosen last, so that the segment select is not followed by
  // the subtractions.
  logic [3:0][15:0] each_copy;
  logic [3:0][6:0]  each_skip;
  logic [3:0][4:0]  each_code_len;
  logic [3:0][9:0]  each_copy_skip;
  logic [3:0][8:0]  each_copy_code;
  logic [15:0]      seg_copy;
  logic [6:0]       seg_skip;
  logic [4:0]       seg_code_len;
  logic [9:0]       seg_copy_skip;
  logic [8:0]       seg_copy_code;

  always_comb begin
    each_copy[0]     = cmd_edits ? 16'(cmd_offset[0]) : cmd_length;
    each_copy[1]     = 16'(cmd_offset[1]) - 16'(cmd_offset[0]) - 16'(cmd_old_len[0]);
    each_copy[2]     = 16'(cmd_offset[2]) - 16'(cmd_offset[1]) - 16'(cmd_old_len[1]);
    each_copy[3]     = cmd_length - 16'(cmd_offset[2]) - 16'(cmd_old_len[2]);
    each_skip[0]     = cmd_edits ? 7'(cmd_old_len[0]) : 7'd0;
    each_skip[1]     = 7'(cmd_old_len[1]);
    each_skip[2]     = 7'(cmd_old_len[2]);
    each_skip[3]     = 7'd0;
    each_code_len[0] = cmd_edits ? cmd_code_len[0] : 5'd0;
    each_code_len[1] = cmd_code_len[1];
    each_code_len[2] = cmd_code_len[2];
    each_code_len[3] = 5'd0;
    for (int k = 0; k < 4; k++) begin
      each_copy_skip[k] = 10'(each_copy[k]) + 10'(each_skip[k]);
      each_copy_code[k] = 9'(each_copy[k]) + 9'(each_code_len[k]);
    end
  end

  assign seg_copy      = each_copy[next_segment[1:0]];
  assign seg_skip      = each_skip[next_segment[1:0]];
  assign seg_code_len  = each_code_len[next_segment[1:0]];
  assign seg_copy_skip = each_copy_skip[next_segment[1:0]];
  assign seg_copy_code = each_copy_code[next_segment[1:0]];

  // Command sequence
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      state <= M_IDLE;
    end else begin
      case (state)
        M_IDLE: begin
          if (cmd_valid && cmd_kind == CMD_END) begin
            state <= cmd_fill ? M_RUN : M_FLUSH;
          end else if (cmd_valid) begin
            state <= (cmd_restart || !place_valid) ? M_PLACE : M_RUN;
          end
        end
        M_PLACE: begin
          if (lk_gnt && lk_hit) begin
            state <= M_RUN;
          end
        end
        M_RUN: begin
          if (segment_done && cmd_kind == CMD_END) begin
            state <= M_FLUSH;
          end else if (segment_done && last_segment) begin
            state <= M_IDLE;
          end
        end
        M_FLUSH: begin
          if (!stall) begin
            state <= M_DONE;
          end
        end
        default: begin
          state <= M_IDLE;
        end
      endcase
    end
  end

  // Segment registers. A restart copies the leading bits of its first byte
  // and skips the rest of it, ahead of the literal.
  logic [15:0] lead_copy;

  assign lead_copy    = (cmd_kind == CMD_END) ? {slice_bytes[12:0], 3'd0} - {out_byte[12:0], out_bit}
                                              : 16'(cmd_pre_copy);

  always_ff @(posedge clk) begin
    if (quick_load) begin
      segment   <= 3'd0;
      zero      <= 1'b0;
      copy_left <= seg_copy;
      skip_left <= seg_skip;
      code_left <= seg_code_len;
      code      <= cmd_code[edit] << (5'd21 - cmd_code_len[edit]);
      copy_skip <= seg_copy_skip;
      copy_code <= seg_copy_code;
    end else if (state == M_IDLE && cmd_valid) begin
      segment   <= 3'd7;
      zero      <= cmd_kind == CMD_END;
      copy_left <= lead_copy;
      skip_left <= cmd_pre_skip;
      code_left <= '0;
      copy_skip <= 10'(lead_copy) + 10'(cmd_pre_skip);
      copy_code <= 9'(lead_copy);
    end else if (advance) begin
      if (segment_done) begin
        segment   <= next_segment;
        copy_left <= seg_copy;
        skip_left <= seg_skip;
        code_left <= seg_code_len;
        code      <= cmd_code[edit] << (5'd21 - cmd_code_len[edit]);
        copy_skip <= seg_copy_skip;
        copy_code <= seg_copy_code;
      end else begin
        copy_left <= copy_left - 16'(take);
        if (skip_now) begin
          skip_left <= '0;
          copy_skip <= 10'(copy_left) - 10'(take);
        end else begin
          copy_skip <= copy_skip - 10'(take);
        end
        code_left <= code_left - code_take;
        code      <= code << code_take;
        copy_code <= copy_code - 9'(take) - 9'(code_take);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output place
  // --------------------------------------------------------------------------
  logic [7:0] bits_after;
  logic [4:0] bytes_moved;

  assign lk_req   = state == M_PLACE || state == M_RUN && room == 5'd0;
  assign lk_byte  = (state == M_PLACE) ? cmd_first : out_byte;

  // A restart goes back to its first byte, which the command before may
  // have passed, so that byte's run must not be released yet
  assign position = (state == M_PLACE || state == M_IDLE && cmd_restart) ? cmd_first : out_byte;

  assign bits_after  = 8'(out_bit) + 8'(take) + 8'(code_take);
  assign bytes_moved = bits_after[7:3];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      place_valid <= 1'b0;
      rptr        <= '0;
    end else begin
      if (state == M_PLACE && lk_gnt && lk_hit) begin
        place_valid <= 1'b1;
      end
      rptr <= rptr + consumed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_byte <= '0;
      out_bit  <= '0;
    end else if (state == M_PLACE && lk_gnt && lk_hit) begin
      out_byte <= cmd_first;
      out_bit  <= '0;
    end else if (advance) begin
      out_byte <= out_byte + 16'(bytes_moved);
      out_bit  <= bits_after[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (lk_req && lk_gnt && lk_hit) begin
      out_addr <= lk_addr;
      run_left <= lk_left;
      room     <= (8'd16 - 8'(lk_addr[3:0]) > lk_left) ? 5'(lk_left) : 5'd16 - 5'(lk_addr[3:0]);
    end else if (advance) begin
      out_addr <= out_addr + 14'(bytes_moved);
      run_left <= run_left - 8'(bytes_moved);
      room     <= (bytes_moved == room) ? room_after : room - bytes_moved;
    end
  end

  // ==========================================================================
  // Stage 2: image
  // ==========================================================================
  // A step writes up to 64 bits anywhere inside the entry image, so the
  // FIFO window, the code and the masks span the whole entry.
  logic         step_valid;
  logic         step_flush;
  logic [ENTRY_W-1:0] step_entry;
  logic [6:0]   step_pos;
  logic [7:0]   step_code_at;
  logic [4:0]   step_code_take;
  logic [20:0]  step_code;
  logic         step_zero;
  logic [8:0]   step_rotate;
  logic [9:0]   step_rptr;
  logic         step_short;

  logic         image_open;
  logic [ENTRY_W-1:0] image_entry;
  logic [127:0] image;
  logic [15:0]  byte_mask;
  logic         move;
  logic         leave;
  logic         leave_ok;

  assign leave = image_open && (step_valid && step_entry != image_entry || step_flush);
  assign stall = leave && !leave_ok;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      step_valid <= 1'b0;
      step_flush <= 1'b0;
      read_ptr   <= '0;
    end else if (!stall) begin
      step_valid <= advance && (take != 7'd0 || code_take != 5'd0);
      step_flush <= state == M_FLUSH;
      if (step_valid) begin
        read_ptr <= step_rptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      step_entry     <= out_addr[13:4];
      step_pos       <= {out_addr[3:0], out_bit};
      step_code_at   <= 8'({out_addr[3:0], out_bit}) + 8'(take);
      step_code_take <= code_take;
      step_code      <= code;
      step_zero      <= zero;
      step_rotate    <= rptr[8:0] - 9'({out_addr[3:0], out_bit});
      step_rptr      <= rptr + 10'(take) + (skip_now ? 10'(skip_left) : 10'd0);
      step_short     <= 9'(run_left) + 9'(out_addr[3:0]) < 9'd16;
    end
  end

  // Window of FIFO bits aligned to the entry, and the masks of the step
  logic [127:0] window;
  logic [127:0] source_mask;
  logic [127:0] code_mask;
  logic [127:0] code_image;
  logic [127:0] merged;
  logic [127:0] image_old;
  logic [15:0]  touched;

  always_comb begin
    logic [639:0] doubled;
    logic [127:0] code_stream;
    logic [127:0] below_start;
    logic [127:0] below_code;
    logic [127:0] below_end;
    doubled = {ring[127:0], ring};
    window  = step_zero ? '0 : doubled[10'(step_rotate) +: 128];
    code_stream = '0;
    for (int t = 0; t < 21; t++) begin
      code_stream[t] = step_code[20 - t];
    end
    code_image = code_stream << step_code_at;
    for (int i = 0; i < 128; i++) begin
      below_start[i] = 8'(i) < 8'(step_pos);
      below_code[i]  = 8'(i) < step_code_at;
      below_end[i]   = 8'(i) < step_code_at + 8'(step_code_take);
    end
    source_mask = ~below_start & below_code;
    code_mask   = ~below_code & below_end;
    for (int b = 0; b < 16; b++) begin
      touched[b] = |(source_mask[8 * b +: 8] | code_mask[8 * b +: 8]);
    end
  end

  // Old bytes of a re-read land in the image bytes that no step has touched
  logic         fill_now;
  logic [127:0] image_base;
  logic [15:0]  mask_base;

  always_comb begin
    image_base = image;
    for (int m = 0; m < 16; m++) begin
      if (fill_now && !byte_mask[m]) begin
        for (int b = 0; b < 8; b++) begin
          image_base[8 * m + b] = fetch_rdata[32 * (m / 4) + 8 * (3 - m % 4) + 7 - b];
        end
      end
    end
    mask_base = fill_now ? 16'hffff : byte_mask;
  end

  assign move      = leave && leave_ok;
  assign image_old = (move || !image_open) ? 128'd0 : image_base;
  assign merged    = (image_old & ~(source_mask | code_mask)) | (window & source_mask) | (code_image & code_mask);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      image_open <= 1'b0;
    end else if (!stall) begin
      if (step_valid) begin
        image_open <= 1'b1;
      end else if (step_flush) begin
        image_open <= 1'b0;
      end
    end
  end

  logic image_new;
  logic image_partial;

  assign image_new = !stall && step_valid && (move || !image_open);

  always_ff @(posedge clk) begin
    if (!stall && step_valid) begin
      image_entry <= step_entry;
      byte_mask   <= (move || !image_open) ? touched : mask_base | touched;
      image       <= merged;
    end else if (fill_now) begin
      byte_mask   <= mask_base;
      image       <= image_base;
    end
  end

  // An image is taken to be covered in part when its first step starts
  // past the entry's first byte or a step sees the run end inside the entry
  always_ff @(posedge clk) begin
    if (image_new) begin
      image_partial <= step_pos[6:3] != 4'd0 || step_short;
    end else if (!stall && step_valid) begin
      image_partial <= image_partial || step_short;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================
  // An image that the slice covers whole is pushed as the writer leaves it.
  // One covered in part is parked and its entry read again, and the merge
  // goes on with the next image meanwhile. The parked image is pushed once
  // the other bytes are in. The entry still being collected is not read,
  // because its later beats would be lost.
  typedef enum logic [1:0] {
    PARK_EMPTY,
    PARK_WAIT,
    PARK_PUSH
  } park_state_t;

  park_state_t       park_state;
  logic [127:0]      park_image;
  logic [15:0]       park_mask;
  logic [ENTRY_W-1:0] park_entry;
  logic              whole;
  logic              park_push;
  logic              park_free;
  logic              park_load;
  logic              direct_push;
  logic              image_close;
  logic              park_close;
  logic              collecting;
  logic              lost;

  assign whole       = &byte_mask;
  assign park_push   = park_state == PARK_PUSH && wb_room && !park_close;
  assign park_free   = park_state == PARK_EMPTY || park_state == PARK_PUSH && (wb_room || park_close);
  assign direct_push = move && whole && !image_close && wb_room && !park_push;
  assign leave_ok    = whole && (image_close || wb_room && !park_push) || park_free;
  assign park_load   = move && !direct_push && !(whole && image_close);

  // --------------------------------------------------------------------------
  // Re-read
  // --------------------------------------------------------------------------
  // One re-read is in flight at a time. It starts while the writer is still
  // in an image taken to be covered in part, so that the old bytes are in
  // when the image closes, and it follows the image into the park. A
  // re-read whose image turns out whole is cancelled, or its data dropped.
  logic               read_pending;
  logic               read_flight;
  logic               read_park;
  logic               read_drop;
  logic [ENTRY_W-1:0] read_entry;
  logic               image_read;
  logic               read_start;
  logic               read_data;

  assign image_read = (read_pending || read_flight) && !read_park;
  assign read_data  = fetch_rvalid && read_flight;
  assign fill_now   = read_data && !read_park && !read_drop;
  assign read_start = image_open && image_partial && !whole && !leave && !read_pending && !read_flight;
  assign collecting = read_entry == ENTRY_W'((rd_slot - SLOT_W'(1)) >> 2);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pending <= 1'b0;
      read_flight  <= 1'b0;
      read_park    <= 1'b0;
      read_drop    <= 1'b0;
    end else begin
      if (read_start) begin
        read_pending <= 1'b1;
        read_park    <= 1'b0;
        read_drop    <= 1'b0;
      end else if (move && !fill_now && image_read) begin
        if (park_load && !whole) begin
          read_park <= 1'b1;
          if (fetch_gnt) begin
            read_pending <= 1'b0;
          end
        end else begin
          read_pending <= 1'b0;
          read_drop    <= 1'b1;
        end
      end else if (park_load && !whole && !fill_now) begin
        read_pending <= 1'b1;
        read_park    <= 1'b1;
        read_drop    <= 1'b0;
      end else if (fetch_gnt) begin
        read_pending <= 1'b0;
      end
      if (fetch_gnt) begin
        read_flight <= 1'b1;
      end else if (read_data) begin
        read_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start || park_load && !whole && !fill_now && !image_read) begin
      read_entry <= image_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      park_state <= PARK_EMPTY;
    end else if (park_state == PARK_WAIT) begin
      if (read_data) begin
        park_state <= PARK_PUSH;
      end
    end else if (park_load) begin
      park_state <= (whole || fill_now) ? PARK_PUSH : PARK_WAIT;
    end else if (park_state == PARK_PUSH && park_free) begin
      park_state <= PARK_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (park_load && park_free) begin
      park_image <= image_base;
      park_mask  <= mask_base;
      park_entry <= image_entry;
    end else if (park_state == PARK_WAIT && read_data) begin
      for (int m = 0; m < 16; m++) begin
        if (!park_mask[m]) begin
          for (int b = 0; b < 8; b++) begin
            park_image[8 * m + b] <= fetch_rdata[32 * (m / 4) + 8 * (3 - m % 4) + 7 - b];
          end
        end
      end
    end
  end

  // Write-back port; the parked image goes first
  logic [127:0] push_image;

  assign wb_push    = park_push || direct_push;
  assign wb_entry   = park_push ? park_entry : image_entry;
  assign push_image = park_push ? park_image : image;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int b = 0; b < 8; b++) begin
        wb_data[32 * (m / 4) + 8 * (3 - m % 4) + 7 - b] = push_image[8 * m + b];
      end
    end
  end

  assign fetch_req   = read_pending && !collecting;
  assign fetch_entry = read_entry;

  // --------------------------------------------------------------------------
  // Egress guard
  // --------------------------------------------------------------------------
  // The slice stops marking once its open image is within GUARD_SLOTS of the
  // egress. An image closer than PUSH_MARGIN is dropped instead of pushed,
  // which the lead rule never lets happen; it counts as late. The distances
  // are registered from the entries the images will hold in the next cycle.
  // Each is signed and counted from the slot of the take, so an entry that
  // has already left reads negative and never as nearly a whole line ahead.
  function automatic logic signed [SLOT_W:0] ahead_of(input logic [ENTRY_W-1:0] entry);
    logic [SLOT_W-1:0] since_take;
    since_take = {entry, 2'b00} - take_slot;
    return $signed({1'b0, since_take}) - $signed({1'b0, take_age});
  endfunction

  localparam logic signed [SLOT_W:0] GUARD_AHEAD = (SLOT_W+1)'(GUARD_SLOTS);
  localparam logic signed [SLOT_W:0] PUSH_AHEAD  = (SLOT_W+1)'(PUSH_MARGIN);

  logic signed [SLOT_W:0] image_ahead;
  logic signed [SLOT_W:0] step_ahead;
  logic signed [SLOT_W:0] park_ahead;
  logic                   image_near;

  assign image_ahead = ahead_of(image_entry);
  assign step_ahead  = ahead_of(step_entry);
  assign park_ahead  = ahead_of(park_entry);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      image_near  <= 1'b0;
      image_close <= 1'b0;
      park_close  <= 1'b0;
      lost        <= 1'b0;
    end else begin
      if (!stall && step_valid) begin
        image_near  <= step_ahead < GUARD_AHEAD;
        image_close <= step_ahead < PUSH_AHEAD;
      end else begin
        image_near  <= image_open && image_ahead < GUARD_AHEAD;
        image_close <= image_ahead < PUSH_AHEAD;
      end
      if (park_load && park_free) begin
        park_close <= image_ahead < PUSH_AHEAD;
      end else begin
        park_close <= park_ahead < PUSH_AHEAD;
      end
      if (move && whole && image_close || park_state == PARK_PUSH && park_close) begin
        lost <= 1'b1;
      end
    end
  end

  assign near = image_near || lost;

  assign idle = state == M_IDLE && !step_valid && !step_flush && !image_open && park_state == PARK_EMPTY
              && !read_pending && !read_flight;

endmodule
