// ============================================================================
// lane_marker.sv : pattern rows, DC chains and coefficient steps
// ============================================================================
module lane_marker
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        slice_start,
  /* verilator lint_off UNUSEDSIGNAL */
  // The PID, the upper subscriber bits, the DCT type flag and the start
  // position belong to other units
  input  slice_info_t slice_info,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        elem_valid,
  output logic        elem_ready,
  input  elem_kind_t  elem_kind,
  input  logic        elem_first,
  input  logic        elem_last,
  input  logic [2:0]  elem_block,
  input  logic [4:0]  elem_len,
  input  logic        elem_column,
  input  logic [23:0] elem_code,

  input  logic        stall,
  input  logic        discard,
  input  logic        header_pending,
  output logic        header_open,
  output logic        header_wait,

  output logic        pat_req,
  output logic [7:0]  pat_row,
  input  logic        pat_gnt,
  input  logic        pat_rvalid,
  input  logic [63:0] pat_rdata,

  output logic        table_one,
  output logic        out_valid,
  output elem_kind_t  out_kind,
  output logic        out_first,
  output logic        out_last,
  output logic [2:0]  out_block,
  output logic        out_recode,
  output logic        out_table_zero,
  output logic [23:0] out_code,
  output logic [10:0] out_magnitude,
  output logic [4:0]  out_len,

  output logic [16:0] snap_orig_start,
  output logic [12:0] snap_orig_len,
  output logic        snap_unfit,
  output logic [10:0] snap_y_first,
  output logic [10:0] snap_y_last,
  output logic [10:0] snap_cb,
  output logic [10:0] snap_cr,
  output logic [3:0]  snap_up,
  output logic [5:0]  snap_y_offset,
  output logic [11:0] snap_cb_offset,
  output logic [11:0] snap_cr_offset,
  output logic [16:0] end_pos
);

  // --------------------------------------------------------------------------
  // Slice parameters
  // --------------------------------------------------------------------------
  logic [7:0]  row_base;
  logic [5:0]  row_rotate;
  logic [1:0]  dc_precision;
  logic [10:0] dc_start;
  logic [10:0] dc_max;

  always_ff @(posedge clk) begin
    if (slice_start) begin
      row_base     <= slice_info.subscriber_id[7:0] ^ slice_info.vertical_position;
      row_rotate   <= slice_info.subscriber_id[13:8];
      dc_precision <= slice_info.intra_dc_precision;
      table_one    <= slice_info.intra_vlc_format;
    end
  end

  assign dc_start = 11'd128 << slice_info.intra_dc_precision;
  assign dc_max   = {dc_precision == 2'd3, dc_precision >= 2'd2, dc_precision != 2'd0, 8'hff};

  // --------------------------------------------------------------------------
  // Stage 1: head of the element queue
  // --------------------------------------------------------------------------
  logic        s1_valid;
  logic        s1_dc;
  logic        s1_ac;
  logic        s1_abort;
  logic        s1_first;
  logic        s1_last;
  logic        s1_close;
  logic        s1_hold;
  logic        s1_advance;
  logic [11:0] s1_level;
  logic [7:0]  s1_col;
  logic        steps_match;
  logic        in_mb;
  logic        closing;

  assign s1_valid = elem_valid;
  assign s1_dc    = elem_kind == EL_DC;
  assign s1_ac    = elem_kind == EL_AC;
  assign s1_abort = elem_kind == EL_ABORT;
  assign s1_first = elem_first;
  assign s1_last  = elem_last;
  assign s1_close = s1_first & in_mb;
  assign s1_level = elem_code[11:0];

  // A coefficient waits for the row of its column. The first code word of a
  // macroblock and the last one of the slice close a macroblock, so they
  // wait until the header words of the one before are written.
  assign header_wait = s1_valid & (s1_close | s1_last) & header_pending;
  assign s1_hold     = (s1_valid & (s1_dc | s1_ac) & ~steps_match) | header_wait;
  assign s1_advance  = s1_valid & ~s1_hold & ~stall;
  assign elem_ready  = discard | (~stall & ~s1_hold);

  // Bit position, rebuilt from the code lengths
  logic [16:0] s1_pos;

  always_ff @(posedge clk) begin
    if (slice_start) begin
      s1_pos <= 17'd0;
    end else if (s1_advance) begin
      s1_pos <= s1_pos + 17'(elem_len);
    end
  end

  // Column of the macroblock, from its address increment on
  logic [7:0] mb_col;

  assign s1_col = elem_column ? elem_code[23:16] : mb_col;

  always_ff @(posedge clk) begin
    if (slice_start) begin
      mb_col <= 8'd0;
    end else if (s1_advance & elem_column) begin
      mb_col <= elem_code[23:16];
    end
  end

  // Original DC values
  logic [10:0] pred_y;
  logic [10:0] pred_cb;
  logic [10:0] pred_cr;
  logic [10:0] dc_pred;
  logic [10:0] dc_orig;

  always_comb begin
    case (elem_block)
      3'd4:    dc_pred = pred_cb;
      3'd5:    dc_pred = pred_cr;
      default: dc_pred = pred_y;
    endcase
  end

  assign dc_orig = dc_pred + s1_level[10:0];

  always_ff @(posedge clk) begin
    if (slice_start) begin
      pred_y  <= dc_start;
      pred_cb <= dc_start;
      pred_cr <= dc_start;
    end else if (s1_advance & s1_dc) begin
      case (elem_block)
        3'd4:    pred_cb <= dc_orig;
        3'd5:    pred_cr <= dc_orig;
        default: pred_y  <= dc_orig;
      endcase
    end
  end

  // Step bit of the coefficient
  logic [35:0] steps;
  logic [7:0]  block_steps;
  logic [2:0]  ac_count;
  logic [2:0]  ac_next;
  logic [2:0]  coef_index;
  logic        ac_stepped;

  always_comb begin
    case (elem_block)
      3'd1:    block_steps = {2'd0, steps[11:6]};
      3'd2:    block_steps = {2'd0, steps[17:12]};
      3'd3:    block_steps = {2'd0, steps[23:18]};
      3'd4:    block_steps = {2'd0, steps[29:24]};
      3'd5:    block_steps = {2'd0, steps[35:30]};
      default: block_steps = {2'd0, steps[5:0]};
    endcase
  end

  assign ac_next    = ac_count + 3'd1;
  assign ac_stepped = ac_count != 3'd5;
  assign coef_index = s1_dc ? 3'd0 : ac_next;

  always_ff @(posedge clk) begin
    if (s1_advance & s1_dc) begin
      ac_count <= 3'd0;
    end else if (s1_advance & s1_ac & ac_stepped) begin
      ac_count <= ac_next;
    end
  end

  // Offsets within the macroblock
  logic [16:0] mb_start;
  logic [16:0] rel;
  logic [16:0] span;

  assign rel  = s1_pos - mb_start;
  assign span = closing ? end_pos - mb_start : rel;

  always_ff @(posedge clk) begin
    if (s1_advance & s1_first) begin
      mb_start <= s1_pos;
    end
    if (s1_advance & s1_last) begin
      end_pos <= s1_pos + 17'(elem_len);
    end
  end

  // The last macroblock closes one cycle after its last code word, when the
  // Cr step of stage 2 has reached the header fields.
  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      in_mb   <= 1'b0;
      closing <= 1'b0;
    end else begin
      closing <= s1_advance & s1_last;
      if (s1_advance & (s1_last | s1_abort)) begin
        in_mb <= 1'b0;
      end else if (s1_advance & s1_first) begin
        in_mb <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pattern rows
  // --------------------------------------------------------------------------
  // An element from the address increment on names the column it needs
  // (s1_col), which the loaded row serves when steps_col matches. The
  // prefetched row moves up as soon as an element of its column arrives,
  // normally the address increment, so the first DC of every later
  // macroblock finds its row. Columns rise within a slice, so a match is
  // never stale. Slice header codes name no column, so that the row of a
  // first macroblock away from column 0 is asked for as soon as its
  // increment arrives and no other fetch is in its way.
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQ,
    FETCH_WAIT
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic         slice_active;
  logic         fetch_stale;
  logic [7:0]   fetch_col;
  logic [7:0]   steps_col;
  logic         steps_valid;
  logic         s1_named;
  logic [7:0]   target_col;
  logic [63:0]  next_row;
  logic [7:0]   next_col;
  logic         next_ok;
  logic         promote;
  logic         want;
  logic [35:0]  row_rotated;

  assign s1_named    = s1_valid & (elem_column | in_mb);
  assign steps_match = steps_valid & (steps_col == s1_col);
  assign target_col  = (s1_named & ~steps_match) ? s1_col : steps_col + 8'd1;
  assign promote     = s1_named & ~steps_match & next_ok & (next_col == s1_col);
  assign want        = slice_active & ~(next_ok & (next_col == target_col));
  assign row_rotated = 36'({next_row, next_row} >> row_rotate);
  assign pat_req     = fetch_state == FETCH_REQ;

  // At slice start no row is loaded and steps_col is 255, so the prefetch
  // asks for column 0, where most slices begin.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state  <= FETCH_IDLE;
      slice_active <= 1'b0;
      fetch_stale  <= 1'b0;
      next_ok      <= 1'b0;
      steps_valid  <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (want) begin
            fetch_state <= FETCH_REQ;
          end
        end
        FETCH_REQ: begin
          if (pat_gnt) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        default: begin
          if (pat_rvalid) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase

      if (slice_start) begin
        slice_active <= 1'b1;
        fetch_stale  <= fetch_state == FETCH_REQ || (fetch_state == FETCH_WAIT && ~pat_rvalid);
        next_ok      <= 1'b0;
        steps_valid  <= 1'b0;
      end else begin
        if (s1_advance & (s1_last | s1_abort)) begin
          slice_active <= 1'b0;
        end
        if (fetch_state == FETCH_WAIT && pat_rvalid) begin
          fetch_stale <= 1'b0;
          next_ok     <= ~fetch_stale;
        end else if (promote) begin
          next_ok <= 1'b0;
        end
        if (promote) begin
          steps_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      steps_col <= 8'hff;
    end else if (promote) begin
      steps_col <= next_col;
    end
    if (fetch_state == FETCH_IDLE && want) begin
      fetch_col <= target_col;
      pat_row   <= row_base + target_col;
    end
    if (fetch_state == FETCH_WAIT && pat_rvalid) begin
      next_row <= pat_rdata;
      next_col <= fetch_col;
    end
    if (promote) begin
      steps <= row_rotated;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: step direction
  // --------------------------------------------------------------------------
  logic        s2_valid;
  elem_kind_t  s2_kind;
  logic        s2_mb_first;
  logic        s2_slice_last;
  logic [2:0]  s2_block;
  logic        s2_recode;
  logic        s2_stepped;
  logic        s2_table_zero;
  logic        s2_step;
  logic [10:0] s2_orig;
  logic [23:0] s2_code;
  logic [11:0] s2_level;
  logic [10:0] s2_magnitude;
  logic [4:0]  s2_len;

  assign s2_level = s2_code[11:0];

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      s2_valid <= 1'b0;
    end else if (~stall) begin
      s2_valid <= s1_valid & ~s1_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_kind       <= elem_kind;
      s2_mb_first   <= s1_first;
      s2_slice_last <= s1_last;
      s2_block      <= elem_block;
      s2_recode     <= s1_dc | (s1_ac & (ac_stepped | ~elem_code[18]));
      s2_stepped    <= s1_dc | (s1_ac & ac_stepped);
      s2_table_zero <= s1_ac & ~ac_stepped & elem_code[19];
      s2_step       <= block_steps[coef_index];
      s2_orig       <= dc_orig;
      s2_code       <= elem_code;
      s2_magnitude  <= s1_level[11] ? 11'd0 - s1_level[10:0] : s1_level[10:0];
      s2_len        <= elem_len;
    end
  end

  // The marked DC moves one step. Its differential moves by the step,
  // less the step of the luminance block before it in the macroblock.
  logic       s2_dc;
  logic       s2_first;
  logic       dc_at_max;
  logic       dc_low;
  logic       dc_up;
  logic       prev_up;
  logic       ac_blocked;
  logic       ac_up;
  logic       ac_grows;
  logic [2:0] adjust;

  assign s2_dc      = s2_kind == EL_DC;
  assign s2_first   = s2_block == 3'd0 || s2_block[2];
  assign dc_at_max  = s2_orig == dc_max;
  assign dc_low     = s2_orig[10:1] == 10'd0;
  assign dc_up      = s2_step ? ~dc_at_max : dc_low;

  // A level of 1 or 2047 in the step direction would reach 0 or leave the range
  assign ac_blocked = s2_step ? (s2_level == 12'hfff || s2_level == 12'h7ff)
                              : (s2_level == 12'h001 || s2_level == 12'h801);
  assign ac_up      = s2_step ^ ac_blocked;
  assign ac_grows   = ac_up ^ s2_level[11];

  always_comb begin
    if (~s2_stepped) begin
      adjust = 3'd0;
    end else if (~s2_dc) begin
      adjust = ac_up ? 3'd1 : 3'h7;
    end else if (s2_first) begin
      adjust = dc_up ? 3'd1 : 3'h7;
    end else if (dc_up == prev_up) begin
      adjust = 3'd0;
    end else begin
      adjust = dc_up ? 3'd2 : 3'h6;
    end
  end

  // --------------------------------------------------------------------------
  // Macroblock fields for the header words
  // --------------------------------------------------------------------------
  logic [10:0] mb_y_first;
  logic [10:0] mb_y_last;
  logic [10:0] mb_cb;
  logic [10:0] mb_cr;
  logic [3:0]  mb_up;
  logic [5:0]  mb_y_offset;
  logic        mb_y_unfit;
  logic [11:0] mb_cb_offset;
  logic [11:0] mb_cr_offset;

  always_ff @(posedge clk) begin
    if (s1_advance & s1_dc) begin
      case (elem_block)
        3'd0: begin
          mb_y_first  <= dc_orig;
          mb_y_offset <= rel[5:0];
          mb_y_unfit  <= rel[16:6] != 11'd0;
        end
        3'd3: mb_y_last <= dc_orig;
        3'd4: begin
          mb_cb        <= dc_orig;
          mb_cb_offset <= rel[11:0];
        end
        3'd5: begin
          mb_cr        <= dc_orig;
          mb_cr_offset <= rel[11:0];
        end
        default: ;
      endcase
    end

    if (~stall & s2_valid & s2_dc) begin
      if (s2_block[2] == 1'b0) begin
        prev_up <= dc_up;
      end
      case (s2_block)
        3'd0:    mb_up[3] <= dc_up;
        3'd3:    mb_up[2] <= dc_up;
        3'd4:    mb_up[1] <= dc_up;
        3'd5:    mb_up[0] <= dc_up;
        default: ;
      endcase
    end
  end

  // Held from the macroblock end until the header words are written
  assign header_open = (s1_advance & s1_close) | closing;

  always_ff @(posedge clk) begin
    if (header_open) begin
      snap_orig_start <= mb_start;
      snap_orig_len   <= span[12:0];
      snap_unfit      <= mb_y_unfit | (span[16:12] != 5'd0);
      snap_y_first    <= mb_y_first;
      snap_y_last     <= mb_y_last;
      snap_cb         <= mb_cb;
      snap_cr         <= mb_cr;
      snap_up         <= mb_up;
      snap_y_offset   <= mb_y_offset;
      snap_cb_offset  <= mb_cb_offset;
      snap_cr_offset  <= mb_cr_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: marked values
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || discard) begin
      out_valid <= 1'b0;
    end else if (~stall) begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & s2_valid) begin
      out_kind       <= s2_kind;
      out_first      <= s2_mb_first;
      out_last       <= s2_slice_last;
      out_block      <= s2_block;
      out_recode     <= s2_recode;
      out_table_zero <= s2_table_zero;
      out_code       <= {s2_code[23:12], s2_level + {{9{adjust[2]}}, adjust}};
      out_len        <= (s2_kind == EL_COPY || s2_kind == EL_AC || s2_kind == EL_EOB) ? s2_len : 5'd0;
      if (~s2_stepped) begin
        out_magnitude <= s2_magnitude;
      end else if (ac_grows) begin
        out_magnitude <= s2_magnitude + 11'd1;
      end else begin
        out_magnitude <= s2_magnitude - 11'd1;
      end
    end
  end

endmodule
