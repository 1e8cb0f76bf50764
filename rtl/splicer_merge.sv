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

  input  logic [255:0]        ring,
  input  logic [4:0]          push_count,
  output logic [8:0]          read_ptr,

  output logic                fetch_req,
  output logic [ENTRY_W-1:0]  fetch_entry,
  input  logic                fetch_gnt,
  input  logic                fetch_rvalid,
  input  logic [127:0]        fetch_rdata,

  output logic                wb_req,
  output logic [ENTRY_W-1:0]  wb_entry,
  output logic [127:0]        wb_data,
  input  logic                wb_gnt,

  input  logic [SLOT_W-1:0]   rd_slot,
  output logic                near,
  output logic [15:0]         position,
  output logic                idle
);

  localparam logic [1:0] CMD_END = 2'd2;

  // Slots between the egress and the entry being written below which the
  // slice stops marking
  localparam logic [SLOT_W-1:0] GUARD_SLOTS = SLOT_W'(16);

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
  logic [3:0]   room;
  logic [3:0]   room_after;
  logic [8:0]   rptr;
  logic [9:0]   copy_skip;
  logic [8:0]   copy_code;

  logic [8:0]   avail;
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
  logic [8:0] consumed;

  always_comb begin
    if (state == M_PLACE && lk_gnt && lk_hit) begin
      consumed = 9'(3'd0 - rptr[2:0]);
    end else if (quick_load) begin
      consumed = 9'(cmd_pre_skip);
    end else if (advance) begin
      consumed = 9'(take) + (skip_now ? 9'(skip_left) : 9'd0);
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

  // Bits up to the end of the half entry or of the run, whichever is
  // nearer. Steps in half entries keep full 64-bit steps aligned. The
  // nearer limit in bytes is the register room, which is kept with the
  // place so that the step starts from it.
  assign space = {1'b0, room, 3'd0} - 8'(out_bit);

  // A step never passes room, so it either stays inside it or ends exactly
  // on it. In the second case the next room starts at a half entry, or is
  // zero at the end of the run.
  always_comb begin
    logic [7:0] beyond;
    beyond     = run_left - 8'(room);
    room_after = (beyond > 8'd8) ? 4'd8 : 4'(beyond);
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
  assign space_in_avail = 9'(space) <= avail;

  always_comb begin
    full = copy_left <= 16'd64
        && (zero || copy_skip <= 10'(avail))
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
      skip_now  = 10'(skip_left) <= 10'(avail);
      take      = '0;
      code_take = (!skip_now) ? 5'd0 : (8'(code_left) > space) ? 5'(space) : code_left;
    end
  end

  assign advance      = state == M_RUN && !stall && place_valid && room != 4'd0
                     && (take != 7'd0 || skip_now && (skip_left != 7'd0 || code_take != 5'd0) || full);
  assign segment_done = advance && (full || copy_left == 16'd0 && skip_now && code_take == code_left);
  assign last_segment = segment == 3'd3 || !cmd_edits && segment == 3'd0;
  assign cmd_pop      = state == M_RUN && segment_done && last_segment && cmd_kind != CMD_END
                     || state == M_DONE;

  // Recoded differential of the next segment. A command whose lead-in is
  // only a skip that the FIFO already holds starts at segment 0.
  assign quick_load   = state == M_IDLE && cmd_valid && cmd_kind != CMD_END && !cmd_restart
                     && 10'(cmd_pre_skip) <= 10'(avail);
  assign next_segment = (state == M_IDLE) ? 3'd0 : segment + 3'd1;
  assign edit         = (next_segment == 3'd1) ? 2'd1 : (next_segment == 3'd2) ? 2'd2 : 2'd0;

  // Lengths of the next segment. Segment 7 is the lead-in of a command.
  logic [15:0] seg_copy;
  logic [6:0]  seg_skip;
  logic        seg_code;

  always_comb begin
    seg_copy = '0;
    seg_skip = '0;
    seg_code = 1'b0;
    case (next_segment)
      3'd0: begin
        seg_copy = cmd_edits ? 16'(cmd_offset[0]) : cmd_length;
        seg_skip = cmd_edits ? 7'(cmd_old_len[0]) : 7'd0;
        seg_code = cmd_edits;
      end
      3'd1: begin
        seg_copy = 16'(cmd_offset[1]) - 16'(cmd_offset[0]) - 16'(cmd_old_len[0]);
        seg_skip = 7'(cmd_old_len[1]);
        seg_code = 1'b1;
      end
      3'd2: begin
        seg_copy = 16'(cmd_offset[2]) - 16'(cmd_offset[1]) - 16'(cmd_old_len[1]);
        seg_skip = 7'(cmd_old_len[2]);
        seg_code = 1'b1;
      end
      default: begin
        seg_copy = cmd_length - 16'(cmd_offset[2]) - 16'(cmd_old_len[2]);
      end
    endcase
  end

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
  logic [4:0]  seg_code_len;

  assign lead_copy    = (cmd_kind == CMD_END) ? {slice_bytes[12:0], 3'd0} - {out_byte[12:0], out_bit}
                                              : 16'(cmd_pre_copy);
  assign seg_code_len = seg_code ? cmd_code_len[edit] : 5'd0;

  always_ff @(posedge clk) begin
    if (quick_load) begin
      segment   <= 3'd0;
      zero      <= 1'b0;
      copy_left <= seg_copy;
      skip_left <= seg_skip;
      code_left <= seg_code_len;
      code      <= cmd_code[edit] << (5'd21 - cmd_code_len[edit]);
      copy_skip <= 10'(seg_copy) + 10'(seg_skip);
      copy_code <= 9'(seg_copy) + 9'(seg_code_len);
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
        copy_skip <= 10'(seg_copy) + 10'(seg_skip);
        copy_code <= 9'(seg_copy) + 9'(seg_code_len);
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

  assign lk_req   = state == M_PLACE || state == M_RUN && room == 4'd0;
  assign lk_byte  = (state == M_PLACE) ? cmd_first : out_byte;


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

  // Position is the first byte of the last step, so that the last byte
  // written stays held. A restart that follows may begin in that byte. A
  // restart or the first command moves it to the command's first byte.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      position <= '0;
    end else if (state == M_IDLE && cmd_valid && cmd_kind != CMD_END && (cmd_restart || !place_valid)) begin
      position <= cmd_first;
    end else if (advance) begin
      position <= out_byte;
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
      room     <= (8'd8 - 8'(lk_addr[2:0]) > lk_left) ? 4'(lk_left) : 4'd8 - 4'(lk_addr[2:0]);
    end else if (advance) begin
      out_addr <= out_addr + 14'(bytes_moved);
      run_left <= run_left - 8'(bytes_moved);
      room     <= (bytes_moved == 5'(room)) ? room_after : room - 4'(bytes_moved);
    end
  end

  // ==========================================================================
  // Stage 2: image
  // ==========================================================================
  // A step writes inside one half of the entry image, so the FIFO window,
  // the code and the masks are 64 bits wide.
  logic         step_valid;
  logic         step_flush;
  logic [ENTRY_W-1:0] step_entry;
  logic         step_half;
  logic [5:0]   step_pos;
  logic [6:0]   step_code_at;
  logic [4:0]   step_code_take;
  logic [20:0]  step_code;
  logic         step_zero;
  logic [7:0]   step_rotate;
  logic [8:0]   step_rptr;

  logic         image_open;
  logic [ENTRY_W-1:0] image_entry;
  logic [127:0] image;
  logic [15:0]  byte_mask;
  logic         move;
  logic         wb_busy;

  assign stall = image_open && wb_busy && (step_valid && step_entry != image_entry || step_flush);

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
      step_half      <= out_addr[3];
      step_pos       <= {out_addr[2:0], out_bit};
      step_code_at   <= 7'({out_addr[2:0], out_bit}) + take;
      step_code_take <= code_take;
      step_code      <= code;
      step_zero      <= zero;
      step_rotate    <= rptr[7:0] - 8'({out_addr[2:0], out_bit});
      step_rptr      <= rptr + 9'(take) + (skip_now ? 9'(skip_left) : 9'd0);
    end
  end

  // Window of FIFO bits aligned to the half entry, and the masks of the step
  logic [63:0]  window;
  logic [63:0]  source_mask;
  logic [63:0]  code_mask;
  logic [63:0]  code_image;
  logic [63:0]  merged;
  logic [63:0]  half_old;
  logic [7:0]   touched;

  always_comb begin
    logic [319:0] doubled;
    logic [63:0]  code_stream;
    logic [63:0]  below_start;
    logic [63:0]  below_code;
    logic [63:0]  below_end;
    doubled = {ring[63:0], ring};
    window  = step_zero ? '0 : doubled[9'(step_rotate) +: 64];
    code_stream = '0;
    for (int t = 0; t < 21; t++) begin
      code_stream[t] = step_code[20 - t];
    end
    code_image = code_stream << step_code_at;
    for (int i = 0; i < 64; i++) begin
      below_start[i] = 7'(i) < 7'(step_pos);
      below_code[i]  = 7'(i) < step_code_at;
      below_end[i]   = 7'(i) < step_code_at + 7'(step_code_take);
    end
    source_mask = ~below_start & below_code;
    code_mask   = ~below_code & below_end;
    for (int b = 0; b < 8; b++) begin
      touched[b] = |(source_mask[8 * b +: 8] | code_mask[8 * b +: 8]);
    end
  end

  assign move     = !stall && image_open && (step_valid && step_entry != image_entry || step_flush);
  assign half_old = (move || !image_open) ? 64'd0 : step_half ? image[127:64] : image[63:0];
  assign merged   = (half_old & ~(source_mask | code_mask)) | (window & source_mask) | (code_image & code_mask);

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

  always_ff @(posedge clk) begin
    if (!stall && step_valid) begin
      image_entry <= step_entry;
      if (move || !image_open) begin
        byte_mask <= step_half ? {touched, 8'd0} : {8'd0, touched};
      end else if (step_half) begin
        byte_mask[15:8] <= byte_mask[15:8] | touched;
      end else begin
        byte_mask[7:0] <= byte_mask[7:0] | touched;
      end
      if (step_half) begin
        image[127:64] <= merged;
      end else begin
        image[63:0] <= merged;
      end
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================
  // An entry that the output covers only in part is read again and its
  // other bytes kept. The entry still being collected is not read, because
  // its later beats would be lost.
  typedef enum logic [1:0] {
    WB_IDLE,
    WB_FETCH,
    WB_WAIT,
    WB_WRITE
  } wb_state_t;

  wb_state_t    wb_state;
  logic [127:0] wb_image;
  logic [15:0]  wb_mask;
  logic         collecting;

  assign wb_busy    = wb_state != WB_IDLE;
  assign collecting = wb_entry == ENTRY_W'((rd_slot - SLOT_W'(1)) >> 2);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wb_state <= WB_IDLE;
    end else begin
      case (wb_state)
        WB_IDLE: begin
          if (move) begin
            wb_state <= (&byte_mask) ? WB_WRITE : WB_FETCH;
          end
        end
        WB_FETCH: begin
          if (fetch_gnt) begin
            wb_state <= WB_WAIT;
          end
        end
        WB_WAIT: begin
          if (fetch_rvalid) begin
            wb_state <= WB_WRITE;
          end
        end
        default: begin
          if (wb_gnt) begin
            wb_state <= WB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      wb_image <= image;
      wb_mask  <= byte_mask;
      wb_entry <= image_entry;
    end else if (wb_state == WB_WAIT && fetch_rvalid) begin
      for (int m = 0; m < 16; m++) begin
        if (!wb_mask[m]) begin
          for (int b = 0; b < 8; b++) begin
            wb_image[8 * m + b] <= fetch_rdata[32 * (m / 4) + 8 * (3 - m % 4) + 7 - b];
          end
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int b = 0; b < 8; b++) begin
        wb_data[32 * (m / 4) + 8 * (3 - m % 4) + 7 - b] = wb_image[8 * m + b];
      end
    end
  end

  assign wb_req      = wb_state == WB_WRITE;
  assign fetch_req   = wb_state == WB_FETCH && !collecting;
  assign fetch_entry = wb_entry;

  // --------------------------------------------------------------------------
  // Egress guard
  // --------------------------------------------------------------------------
  logic [SLOT_W-1:0] image_ahead;

  assign image_ahead = {image_entry, 2'b00} - rd_slot;
  assign near        = image_open && image_ahead < GUARD_SLOTS;

  assign idle = state == M_IDLE && !step_valid && !step_flush && !image_open && !wb_busy;

endmodule
