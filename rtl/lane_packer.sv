// ============================================================================
// lane_packer.sv : literal word packing and record space
// ============================================================================
module lane_packer
  import wme_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        slice_start,
  input  logic        stall,
  input  logic        discard,
  input  logic        discard_start,
  output logic        room,
  output logic        mb_open,

  input  logic        in_valid,
  input  elem_kind_t  in_kind,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [2:0]  in_block,
  input  logic [23:0] in_code,
  input  logic [4:0]  in_len,

  input  logic        snap_unfit,
  input  logic [16:0] end_pos,
  input  logic [8:0]  rec_free_ptr,

  output logic        push_valid,
  output logic        push_tag,
  output logic [8:0]  push_ptr,
  output logic [63:0] push_data,
  output logic        push_last,

  output logic        header_close,
  output logic        header_tag,
  output logic [7:0]  header_ptr,
  output logic [8:0]  record_end,
  output logic [12:0] lit_len,
  output logic [6:0]  lit_words,
  output logic        markable,
  output logic [11:0] cb_lit,
  output logic [11:0] cr_lit,

  output logic        rec_base_valid,
  output logic [8:0]  rec_base
);

  // --------------------------------------------------------------------------
  // Stage 4: code word, right aligned
  // --------------------------------------------------------------------------
  logic        s4_valid;
  elem_kind_t  s4_kind;
  logic        s4_first;
  logic        s4_last;
  logic [2:0]  s4_block;
  logic [23:0] s4_code;
  logic [4:0]  s4_len;
  logic [23:0] s4_aligned;

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      s4_valid <= 1'b0;
    end else if (~stall) begin
      s4_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & in_valid) begin
      s4_kind  <= in_kind;
      s4_first <= in_first;
      s4_last  <= in_last;
      s4_block <= in_block;
      s4_code  <= in_code;
      s4_len   <= in_len;
    end
  end

  // Bits above the length leave through the top, so no mask is needed
  assign s4_aligned = 24'({s4_code, 24'd0} >> s4_len);

  // --------------------------------------------------------------------------
  // Stage 5: code word, left aligned
  // --------------------------------------------------------------------------
  logic        s5_valid;
  elem_kind_t  s5_kind;
  logic        s5_first;
  logic        s5_last;
  logic [2:0]  s5_block;
  logic [23:0] s5_code;
  logic [4:0]  s5_len;

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      s5_valid <= 1'b0;
    end else if (~stall) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (~stall & s4_valid) begin
      s5_kind  <= s4_kind;
      s5_first <= s4_first;
      s5_last  <= s4_last;
      s5_block <= s4_block;
      s5_code  <= s4_aligned;
      s5_len   <= s4_len;
    end
  end

  // The last code word of a slice is followed by two cycles of its own,
  // one that closes the macroblock and one that writes the end record. No
  // element can follow it, because the next slice starts only once the end
  // record has left.
  logic s5_go;
  logic s5_abort;
  logic s5_bits;
  logic s5_open;
  logic s5_append;
  logic abort_write;
  logic tail_close;
  logic tail_end;
  logic in_mb;
  logic close;
  logic [1:0] tail;

  assign s5_go      = s5_valid & ~stall;
  assign s5_abort   = s5_kind == EL_ABORT;
  assign s5_bits    = ~s5_abort;
  assign s5_open    = s5_go & s5_bits & s5_first;
  assign s5_append  = s5_go & s5_bits & ~s5_first & in_mb;
  assign tail_close = tail[0] & ~stall;
  assign tail_end   = tail[1] & ~stall;
  assign close      = (s5_open & in_mb) | tail_close;

  // A slice given up in a full store ends at once, from the frozen pipeline,
  // with END_ABORT over the open macroblock's header.
  assign abort_write = (s5_go & s5_abort) | discard_start;

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      tail <= 2'b00;
    end else if (~stall) begin
      tail <= {tail[0], s5_go & s5_last};
    end
  end

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------
  // The fill of the open word is the low six bits of the macroblock's
  // literal length, because every record starts on a word boundary. Bit 12
  // of the length marks a marked version over 4,095 bits. The count may
  // wrap only when the original is also too long, because stepping adds
  // at most a few hundred bits to a macroblock. Slice header codes come
  // before any macroblock and are not packed.
  logic [63:0] word;
  logic [12:0] lit_count;
  logic [12:0] lit_count_next;
  logic [5:0]  fill;
  logic [87:0] placed;
  logic [87:0] merged;
  logic [6:0]  fill_sum;
  logic        spill;
  logic        flush;
  logic        keep;
  logic [11:0] mb_cb_lit;
  logic [11:0] mb_cr_lit;

  assign fill           = lit_count[5:0];
  assign placed         = {s5_code, 64'd0} >> fill;
  assign merged         = {word, 24'd0} | placed;
  assign fill_sum       = {1'b0, fill} + {2'd0, s5_len};
  assign spill          = fill_sum > 7'd63;
  assign flush          = fill != 6'd0;
  assign lit_count_next = lit_count + {8'd0, s5_len};
  assign keep           = ~snap_unfit & ~lit_count[12];

  always_ff @(posedge clk) begin
    if (s5_open) begin
      word      <= {s5_code, 40'd0};
      lit_count <= {8'd0, s5_len};
    end else if (s5_append) begin
      word      <= spill ? {merged[23:0], 40'd0} : merged[87:24];
      lit_count <= lit_count_next;
    end
    if (s5_go && s5_kind == EL_DC && s5_block == 3'd4) begin
      mb_cb_lit <= lit_count[11:0];
    end
    if (s5_go && s5_kind == EL_DC && s5_block == 3'd5) begin
      mb_cr_lit <= lit_count[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Record space
  // --------------------------------------------------------------------------
  // Three header words are reserved when a macroblock opens. A macroblock
  // that cannot be marked gives its literal words back when it closes. An
  // abort inside a macroblock writes the end record over its reserved
  // header. A macroblock that opens in the cycle the one before it closes
  // starts where that record ends.
  logic [8:0] alloc;
  logic [8:0] alloc_next;
  logic [8:0] alloc_plus_one;
  logic [8:0] base_plus_one;
  logic [8:0] base_plus_three;
  logic [8:0] close_end;
  logic [8:0] open_base;
  logic [8:0] mb_base;
  logic       tag;
  logic [8:0] free_q;
  logic [8:0] used;

  assign alloc_plus_one  = alloc + 9'd1;
  assign base_plus_one   = mb_base + 9'd1;
  assign base_plus_three = mb_base + 9'd3;

  always_comb begin
    if (~keep) begin
      close_end = base_plus_three;
    end else if (flush) begin
      close_end = alloc_plus_one;
    end else begin
      close_end = alloc;
    end
  end

  assign open_base = in_mb ? close_end : alloc;

  always_comb begin
    push_valid = 1'b0;
    push_ptr   = alloc;
    push_data  = merged[87:24];
    push_last  = 1'b0;
    if (close) begin
      push_valid = flush & keep;
      push_data  = word;
    end else if (s5_append) begin
      push_valid = spill;
    end else if (tail_end | abort_write) begin
      push_valid = 1'b1;
      push_ptr   = (abort_write & in_mb) ? mb_base : alloc;
      push_data  = tail_end ? {REC_END, end_pos, 43'd0} : {REC_END_ABORT, 60'd0};
      push_last  = 1'b1;
    end
  end

  assign push_tag     = tag;
  assign header_close = close;
  assign mb_open      = in_mb;

  always_comb begin
    if (s5_open) begin
      alloc_next = open_base + 9'd3;
    end else if (tail_close) begin
      alloc_next = close_end;
    end else if (abort_write & in_mb) begin
      alloc_next = base_plus_one;
    end else if (push_valid) begin
      alloc_next = alloc_plus_one;
    end else begin
      alloc_next = alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc <= 9'd0;
      in_mb <= 1'b0;
      tag   <= 1'b0;
    end else begin
      alloc <= alloc_next;
      if (s5_open) begin
        in_mb <= 1'b1;
      end else if (tail_close | abort_write) begin
        in_mb <= 1'b0;
      end
      if (close) begin
        tag <= ~tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_open) begin
      mb_base <= open_base;
    end
    if (close) begin
      header_tag <= tag;
      header_ptr <= mb_base[7:0];
      record_end <= close_end;
      lit_len    <= lit_count;
      lit_words  <= keep ? lit_count[12:6] + {6'd0, flush} : 7'd0;
      markable   <= keep;
      cb_lit     <= mb_cb_lit;
      cr_lit     <= mb_cr_lit;
    end
  end

  // Slice base: the store is empty of open records when a slice starts
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_base_valid <= 1'b0;
    end else begin
      rec_base_valid <= slice_start;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      rec_base <= alloc;
    end
  end

  // Room: the flag is one cycle old, and two cycles in a row take at most
  // five words (a spilled word, then a flushed word with the three header
  // words of the next macroblock), so five words must stay free behind the
  // allocation the flag was computed from.
  assign used = alloc - free_q;

  always_ff @(posedge clk) begin
    free_q <= rec_free_ptr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= used <= 9'd251;
    end
  end

endmodule
