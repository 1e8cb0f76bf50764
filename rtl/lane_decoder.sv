// ============================================================================
// lane_decoder.sv : intra slice parser, one code word per cycle
// ============================================================================
module lane_decoder
  import wme_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             slice_start,
  input  logic             intra_vlc_format,
  input  logic             dct_type_present,
  input  logic             abort_req,
  input  logic             slice_len_valid,
  input  logic [15:0]      slice_len,

  input  logic [31:0][7:0] buf_data,
  input  logic [5:0]       buf_wptr,
  output logic [5:0]       buf_rptr,
  output logic             fetch_stop,

  output logic             elem_valid,
  input  logic             elem_ready,
  output elem_kind_t       elem_kind,
  output logic             elem_first,
  output logic             elem_last,
  output logic [2:0]       elem_block,
  output logic [4:0]       elem_len,
  output logic             elem_column,
  output logic [23:0]      elem_code,

  output logic             decoding,
  output logic             queue_held,
  output logic             window_full,
  output logic             done
);

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_RUN,
    MODE_ABORT,
    MODE_FINISH
  } mode_t;

  typedef enum logic [3:0] {
    ST_HEADER,
    ST_EXTRA,
    ST_INCREMENT,
    ST_TYPE,
    ST_DCT_TYPE,
    ST_QUANT,
    ST_DC,
    ST_AC,
    ST_STOP,
    ST_ERROR
  } parse_state_t;

  typedef enum logic [2:0] {
    OP_SKIP,
    OP_COPY,
    OP_ESCAPE,
    OP_INCREMENT,
    OP_DC,
    OP_AC,
    OP_EOB
  } parse_op_t;

  localparam logic [10:0] MB_ESCAPE = 11'b00000001000;

  function automatic logic [24:0] length_hot(input int unsigned bits);
    return 25'd1 << bits;
  endfunction

  // --------------------------------------------------------------------------
  // Slice control
  // --------------------------------------------------------------------------
  mode_t        mode;
  parse_state_t state;
  logic         table_one;
  logic         has_dct_type;
  logic         abort_seen;
  logic         check_fault;
  logic         abort_now;
  logic         push_elem;
  logic         push_abort;
  logic         fifo_full;
  logic         push_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
    end else if (slice_start) begin
      mode <= MODE_RUN;
    end else if (abort_now) begin
      mode <= MODE_ABORT;
    end else if (push_abort) begin
      mode <= MODE_FINISH;
    end else if (push_elem && push_last) begin
      mode <= MODE_FINISH;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      table_one    <= intra_vlc_format;
      has_dct_type <= dct_type_present;
    end
  end

  // Abort pulses count only while the slice runs
  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      abort_seen <= 1'b0;
    end else begin
      abort_seen <= abort_req && mode == MODE_RUN;
    end
  end

  assign abort_now  = mode == MODE_RUN && (abort_seen || check_fault || state == ST_ERROR);
  assign push_abort = mode == MODE_ABORT && !fifo_full;

  // --------------------------------------------------------------------------
  // Bit window
  // --------------------------------------------------------------------------
  // The window and the near words are copies of the buffer taken one and two
  // cycles earlier, so the fill level is judged on the write pointer of two
  // cycles before. It is registered and counted in whole bytes, which keeps
  // the subtraction short and out of the loop.
  logic [8:0]  read_ptr;
  logic [5:0]  write_ptr_d1;
  logic [95:0] near_bits;
  logic [31:5] window;
  logic [5:0]  bytes_ahead;
  logic [8:0]  ahead_at_least;
  logic        bits_ok;

  assign bytes_ahead = write_ptr_d1 - read_ptr[8:3];
  assign buf_rptr    = read_ptr[8:3];

  always_comb begin
    for (int j = 0; j <= 8; j++) begin
      ahead_at_least[j] = bytes_ahead >= 6'(j);
    end
  end

  // Four buffer words from the word that holds the read pointer
  logic [127:0] ahead_bits;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] word;
      word = read_ptr[7:5] + 3'(i);
      ahead_bits[127-32*i -: 32] = {buf_data[{word, 2'd0}], buf_data[{word, 2'd1}],
                                    buf_data[{word, 2'd2}], buf_data[{word, 2'd3}]};
    end
  end

  // --------------------------------------------------------------------------
  // Output room
  // --------------------------------------------------------------------------
  // The element queue is the only buffer between the decoder and the
  // marker. Its twelve entries hold the two stages in flight and the code
  // words decoded while the marker waits for the pattern row of a
  // macroblock whose column does not follow the one before (eleven were
  // found enough with the slowest grant, one more is margin). The element
  // leaving in this cycle frees its entry at once.
  localparam int QUEUE_DEPTH = 12;

  logic [3:0] fifo_count;
  logic       s1_valid;
  parse_op_t  s1_op;
  logic       s1_emits;
  logic       s2_valid;
  logic [3:0] pipe_load;
  logic       room_ok;
  logic       pop;

  assign s1_emits   = s1_valid && s1_op != OP_SKIP;
  assign pipe_load  = fifo_count + 4'(s1_emits) + 4'(s2_valid);
  assign room_ok    = pipe_load <= (pop ? 4'(QUEUE_DEPTH) : 4'(QUEUE_DEPTH - 1));
  assign queue_held = !room_ok;

  // --------------------------------------------------------------------------
  // Length decode
  // --------------------------------------------------------------------------
  logic [2:0]   block;
  logic [2:0]   esc_count;
  logic         quant;
  logic [24:0]  code_hot;
  logic [4:0]   code_len;
  parse_op_t    op;
  parse_state_t next_state;
  logic [2:0]   next_block;
  logic [2:0]   next_esc;
  logic         next_quant;
  logic         is_escape;
  logic         first;
  logic         last;
  logic         end_zeros;
  logic         live;
  logic         go;

  // A slice ends in 23 zero bits behind its last end of block
  assign end_zeros = table_one ? window[27:5] == 23'd0 : window[29:7] == 23'd0;

  always_comb begin
    code_hot   = length_hot(0);
    op         = OP_SKIP;
    next_state = state;
    next_block = block;
    next_esc   = esc_count;
    next_quant = quant;
    is_escape  = 1'b0;
    first      = 1'b0;
    last       = 1'b0;

    unique case (state)
      // quantiser_scale_code with extra_bit_slice, or without it when
      // extra bytes follow
      ST_HEADER: begin
        op = OP_COPY;
        if (window[26]) begin
          code_hot   = length_hot(5);
          next_state = ST_EXTRA;
        end else begin
          code_hot   = length_hot(6);
          next_state = ST_INCREMENT;
        end
      end

      ST_EXTRA: begin
        op = OP_COPY;
        if (window[31]) begin
          code_hot = length_hot(9);
        end else begin
          code_hot   = length_hot(1);
          next_state = ST_INCREMENT;
        end
      end

      // Table B-1, escapes first. The start code behind a slice header
      // matches no entry, so a slice without a macroblock aborts.
      ST_INCREMENT: begin
        first      = esc_count == 3'd0;
        op         = OP_INCREMENT;
        next_esc   = 3'd0;
        next_state = ST_TYPE;
        unique casez (window[31:21])
          MB_ESCAPE: begin
            code_hot   = length_hot(11);
            op         = OP_ESCAPE;
            next_esc   = esc_count + 3'd1;
            next_state = ST_INCREMENT;
            if (esc_count == 3'd7) begin
              op         = OP_SKIP;
              next_state = ST_ERROR;
            end
          end
          11'b1??????????: code_hot = length_hot(1);
          11'b01?????????: code_hot = length_hot(3);
          11'b001????????: code_hot = length_hot(4);
          11'b0001???????: code_hot = length_hot(5);
          11'b000011?????: code_hot = length_hot(7);
          11'b000010?????: code_hot = length_hot(8);
          11'b0000011????: code_hot = length_hot(8);
          11'b00000101???: code_hot = length_hot(10);
          11'b000001001??: code_hot = length_hot(10);
          11'b000001000??: code_hot = length_hot(11);
          11'b00000011???: code_hot = length_hot(11);
          default: begin
            op         = OP_SKIP;
            next_state = ST_ERROR;
          end
        endcase
      end

      // Table B-2
      ST_TYPE: begin
        op = OP_COPY;
        if (window[31]) begin
          code_hot   = length_hot(1);
          next_quant = 1'b0;
        end else if (window[30]) begin
          code_hot   = length_hot(2);
          next_quant = 1'b1;
        end else begin
          op = OP_SKIP;
        end
        if (!window[31] && !window[30]) begin
          next_state = ST_ERROR;
        end else if (has_dct_type) begin
          next_state = ST_DCT_TYPE;
        end else if (window[31]) begin
          next_state = ST_DC;
        end else begin
          next_state = ST_QUANT;
        end
      end

      ST_DCT_TYPE: begin
        code_hot   = length_hot(1);
        op         = OP_COPY;
        next_state = quant ? ST_QUANT : ST_DC;
      end

      ST_QUANT: begin
        code_hot   = length_hot(5);
        op         = OP_COPY;
        next_state = ST_DC;
      end

      // Tables B-12 and B-13, size code and differential together
      ST_DC: begin
        op         = OP_DC;
        next_state = ST_AC;
        if (block[2]) begin
          unique casez (window[31:22])
            10'b00????????: code_hot = length_hot(2);
            10'b01????????: code_hot = length_hot(3);
            10'b10????????: code_hot = length_hot(4);
            10'b110???????: code_hot = length_hot(6);
            10'b1110??????: code_hot = length_hot(8);
            10'b11110?????: code_hot = length_hot(10);
            10'b111110????: code_hot = length_hot(12);
            10'b1111110???: code_hot = length_hot(14);
            10'b11111110??: code_hot = length_hot(16);
            10'b111111110?: code_hot = length_hot(18);
            10'b1111111110: code_hot = length_hot(20);
            10'b1111111111: code_hot = length_hot(21);
          endcase
        end else begin
          unique casez (window[31:23])
            9'b00???????: code_hot = length_hot(3);
            9'b01???????: code_hot = length_hot(4);
            9'b100??????: code_hot = length_hot(3);
            9'b101??????: code_hot = length_hot(6);
            9'b110??????: code_hot = length_hot(7);
            9'b1110?????: code_hot = length_hot(9);
            9'b11110????: code_hot = length_hot(11);
            9'b111110???: code_hot = length_hot(13);
            9'b1111110??: code_hot = length_hot(15);
            9'b11111110?: code_hot = length_hot(17);
            9'b111111110: code_hot = length_hot(19);
            9'b111111111: code_hot = length_hot(20);
          endcase
        end
      end

      // Tables B-14 and B-15, with the sign bit
      ST_AC: begin
        op = OP_AC;
        if (table_one) begin
          unique casez (window[31:20])
            12'b10??????????: code_hot = length_hot(3);
            12'b110?????????: code_hot = length_hot(4);
            12'b1110????????: code_hot = length_hot(6);
            12'b11110???????: code_hot = length_hot(8);
            12'b1111100?????: code_hot = length_hot(8);
            12'b1111101?????: code_hot = length_hot(9);
            12'b111111??????: code_hot = length_hot(9);
            12'b0110????????: begin
              code_hot = length_hot(4);
              op       = OP_EOB;
            end
            12'b0111????????: code_hot = length_hot(5);
            12'b010?????????: code_hot = length_hot(4);
            12'b0011????????: code_hot = length_hot(6);
            12'b00101???????: code_hot = length_hot(6);
            12'b00100???????: code_hot = length_hot(9);
            12'b0001????????: code_hot = length_hot(7);
            12'b00001???????: code_hot = length_hot(8);
            12'b000001??????: begin
              code_hot  = length_hot(24);
              is_escape = 1'b1;
            end
            12'b00000010????: code_hot = length_hot(10);
            12'b000000111???: code_hot = length_hot(10);
            12'b000000110???: code_hot = length_hot(11);
            12'b00000001????: code_hot = length_hot(13);
            12'b000000001???: code_hot = length_hot(14);
            12'b0000000001??: code_hot = length_hot(15);
            12'b00000000001?: code_hot = length_hot(16);
            12'b000000000001: code_hot = length_hot(17);
            default:          op = OP_SKIP;
          endcase
        end else begin
          unique casez (window[31:20])
            12'b10??????????: begin
              code_hot = length_hot(2);
              op       = OP_EOB;
            end
            12'b11??????????: code_hot = length_hot(3);
            12'b011?????????: code_hot = length_hot(4);
            12'b010?????????: code_hot = length_hot(5);
            12'b0011????????: code_hot = length_hot(6);
            12'b00101???????: code_hot = length_hot(6);
            12'b00100???????: code_hot = length_hot(9);
            12'b0001????????: code_hot = length_hot(7);
            12'b00001???????: code_hot = length_hot(8);
            12'b000001??????: begin
              code_hot  = length_hot(24);
              is_escape = 1'b1;
            end
            12'b0000001?????: code_hot = length_hot(11);
            12'b00000001????: code_hot = length_hot(13);
            12'b000000001???: code_hot = length_hot(14);
            12'b0000000001??: code_hot = length_hot(15);
            12'b00000000001?: code_hot = length_hot(16);
            12'b000000000001: code_hot = length_hot(17);
            default:          op = OP_SKIP;
          endcase
        end
        if (op == OP_SKIP) begin
          next_state = ST_ERROR;
        end else if (op == OP_EOB && block == 3'd5) begin
          last       = end_zeros;
          next_state = end_zeros ? ST_STOP : ST_INCREMENT;
          next_block = 3'd0;
        end else if (op == OP_EOB) begin
          next_state = ST_DC;
          next_block = block + 3'd1;
        end
      end

      default: begin
        next_state = state;
      end
    endcase
  end

  assign live = state != ST_STOP && state != ST_ERROR;
  assign go   = mode == MODE_RUN && live && bits_ok && room_ok;

  always_comb begin
    code_len = 5'd0;
    for (int k = 0; k <= 24; k++) begin
      code_len |= {5{code_hot[k]}} & 5'(k);
    end
  end

  // --------------------------------------------------------------------------
  // Window advance
  // --------------------------------------------------------------------------
  // Everything that depends on the read pointer alone is formed beside the
  // length decode, one candidate per code length. The length then only picks
  // among them, so the loop holds no adder.
  logic [24:0] step_hot;
  logic [95:0] near_shifted;
  logic [31:5] window_next;
  logic [1:0]  step_bytes;
  logic        step_word;
  logic [2:0]  bit_next;
  logic        bits_ok_next;
  logic [5:0]  byte_next;

  assign step_hot     = go ? code_hot : length_hot(0);
  assign near_shifted = near_bits << read_ptr[4:0];

  // After a step of k bits, 32 bits stay visible when the whole bytes ahead
  // of the read byte number at least 4 + ceil((bit offset + k) / 8). The
  // decoder runs only on a full window, which the slice end check needs and
  // which is also the busy condition of the throughput count.
  always_comb begin
    window_next  = '0;
    step_bytes   = '0;
    step_word    = 1'b0;
    bit_next     = '0;
    bits_ok_next = 1'b0;
    for (int k = 0; k <= 24; k++) begin
      logic [2:0] bytes_needed;
      bytes_needed  = 3'((6'(read_ptr[2:0]) + 6'(k) + 6'd7) >> 3);
      window_next  |= {27{step_hot[k]}} & near_shifted[95-k -: 27];
      step_bytes   |= {2{step_hot[k]}} & 2'((5'(read_ptr[2:0]) + 5'(k)) >> 3);
      step_word    |= step_hot[k] && 6'(read_ptr[4:0]) + 6'(k) >= 6'd32;
      bit_next     |= {3{step_hot[k]}} & 3'(5'(read_ptr[2:0]) + 5'(k));
      bits_ok_next |= step_hot[k] && ahead_at_least[4'(bytes_needed) + 4'd4];
    end
  end

  always_comb begin
    unique case (step_bytes)
      2'd0: byte_next = read_ptr[8:3];
      2'd1: byte_next = read_ptr[8:3] + 6'd1;
      2'd2: byte_next = read_ptr[8:3] + 6'd2;
      2'd3: byte_next = read_ptr[8:3] + 6'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    window    <= window_next;
    near_bits <= step_word ? ahead_bits[95:0] : ahead_bits[127:32];
  end

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      read_ptr     <= 9'd0;
      write_ptr_d1 <= 6'd0;
      bits_ok      <= 1'b0;
    end else begin
      read_ptr     <= {byte_next, bit_next};
      write_ptr_d1 <= buf_wptr;
      bits_ok      <= bits_ok_next;
    end
  end

  // --------------------------------------------------------------------------
  // Parse state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_STOP;
    end else if (slice_start) begin
      state <= ST_HEADER;
    end else if (abort_now) begin
      state <= ST_STOP;
    end else if (go) begin
      state <= next_state;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      block     <= 3'd0;
      esc_count <= 3'd0;
      quant     <= 1'b0;
    end else if (go) begin
      block     <= next_block;
      esc_count <= next_esc;
      quant     <= next_quant;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: code word values
  // --------------------------------------------------------------------------
  logic [23:0] s1_code;
  logic [4:0]  s1_len;
  logic [2:0]  s1_block;
  logic        s1_escape;
  logic        s1_long;
  logic        s1_first;
  logic        s1_last;

  always_ff @(posedge clk) begin
    if (rst || slice_start || abort_now) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      s1_op     <= op;
      s1_code   <= window[31:8];
      s1_len    <= code_len;
      s1_block  <= block;
      s1_escape <= is_escape;
      s1_long   <= window[31:25] == 7'd0;
      s1_first  <= first;
      s1_last   <= last;
    end
  end

  logic [23:0] code_right;
  logic [5:0]  vlc_run;
  logic [5:0]  vlc_level;
  logic        vlc_hit;

  assign code_right = s1_code >> (5'd24 - s1_len);

  vlc_dec_coef u_coef (
    .code      (s1_code[23:8]),
    .table_one (table_one),
    .run       (vlc_run),
    .level     (vlc_level),
    .hit       (vlc_hit)
  );

  // dct_dc_size from the size code
  logic [3:0] dc_size;

  always_comb begin
    dc_size = 4'd0;
    if (s1_block[2]) begin
      unique casez (s1_code[23:14])
        10'b00????????: dc_size = 4'd0;
        10'b01????????: dc_size = 4'd1;
        10'b10????????: dc_size = 4'd2;
        10'b110???????: dc_size = 4'd3;
        10'b1110??????: dc_size = 4'd4;
        10'b11110?????: dc_size = 4'd5;
        10'b111110????: dc_size = 4'd6;
        10'b1111110???: dc_size = 4'd7;
        10'b11111110??: dc_size = 4'd8;
        10'b111111110?: dc_size = 4'd9;
        10'b1111111110: dc_size = 4'd10;
        10'b1111111111: dc_size = 4'd11;
      endcase
    end else begin
      unique casez (s1_code[23:15])
        9'b00???????: dc_size = 4'd1;
        9'b01???????: dc_size = 4'd2;
        9'b100??????: dc_size = 4'd0;
        9'b101??????: dc_size = 4'd3;
        9'b110??????: dc_size = 4'd4;
        9'b1110?????: dc_size = 4'd5;
        9'b11110????: dc_size = 4'd6;
        9'b111110???: dc_size = 4'd7;
        9'b1111110??: dc_size = 4'd8;
        9'b11111110?: dc_size = 4'd9;
        9'b111111110: dc_size = 4'd10;
        9'b111111111: dc_size = 4'd11;
      endcase
    end
  end

  // Address increment value, for the column of a starting macroblock
  logic [5:0] increment;

  always_comb begin
    unique casez (s1_code[23:13])
      11'b1??????????: increment = 6'd1;
      11'b011????????: increment = 6'd2;
      11'b010????????: increment = 6'd3;
      11'b0011???????: increment = 6'd4;
      11'b0010???????: increment = 6'd5;
      11'b00011??????: increment = 6'd6;
      11'b00010??????: increment = 6'd7;
      11'b0000111????: increment = 6'd8;
      11'b0000110????: increment = 6'd9;
      11'b00001011???: increment = 6'd10;
      11'b00001010???: increment = 6'd11;
      11'b00001001???: increment = 6'd12;
      11'b00001000???: increment = 6'd13;
      11'b00000111???: increment = 6'd14;
      11'b00000110???: increment = 6'd15;
      11'b0000010111?: increment = 6'd16;
      11'b0000010110?: increment = 6'd17;
      11'b0000010101?: increment = 6'd18;
      11'b0000010100?: increment = 6'd19;
      11'b0000010011?: increment = 6'd20;
      11'b0000010010?: increment = 6'd21;
      11'b00000100011: increment = 6'd22;
      11'b00000100010: increment = 6'd23;
      11'b00000100001: increment = 6'd24;
      11'b00000100000: increment = 6'd25;
      11'b00000011111: increment = 6'd26;
      11'b00000011110: increment = 6'd27;
      11'b00000011101: increment = 6'd28;
      11'b00000011100: increment = 6'd29;
      11'b00000011011: increment = 6'd30;
      11'b00000011010: increment = 6'd31;
      11'b00000011001: increment = 6'd32;
      11'b00000011000: increment = 6'd33;
      default:         increment = 6'd0;
    endcase
  end

  // Positions and columns. The column starts at 255, so the sum of the
  // first macroblock's escapes and increment lands on its column.
  logic [17:0] bit_pos;
  logic [17:0] bit_pos_next;
  logic [7:0]  column;
  logic [7:0]  column_next;

  assign bit_pos_next = bit_pos + 18'(s1_len);
  assign column_next  = column + 8'(increment);

  always_ff @(posedge clk) begin
    if (slice_start) begin
      bit_pos <= 18'd0;
      column  <= 8'hff;
    end else if (s1_valid) begin
      bit_pos <= bit_pos_next;
      if (s1_op == OP_ESCAPE) begin
        column <= column + 8'd33;
      end
      if (s1_op == OP_INCREMENT) begin
        column <= column_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 registers
  // --------------------------------------------------------------------------
  elem_kind_t  s2_kind;
  logic [17:0] s2_end;
  logic [23:0] s2_bits;
  logic [4:0]  s2_len;
  logic [2:0]  s2_block;
  logic [5:0]  s2_run;
  logic [5:0]  s2_magnitude;
  logic        s2_escape;
  logic        s2_long;
  logic        s2_hit;
  logic [3:0]  s2_dc_size;
  logic [7:0]  s2_mb_col;
  logic        s2_column;
  logic        s2_first;
  logic        s2_last;

  always_ff @(posedge clk) begin
    if (rst || slice_start || abort_now) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_emits;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_emits) begin
      s2_end       <= bit_pos_next;
      s2_bits      <= code_right;
      s2_len       <= s1_len;
      s2_block     <= 3'd0;
      s2_run       <= 6'd0;
      s2_magnitude <= vlc_level;
      s2_escape    <= s1_escape;
      s2_long      <= s1_long;
      s2_hit       <= vlc_hit;
      s2_dc_size   <= 4'd0;
      s2_mb_col    <= column_next;
      s2_column    <= s1_op == OP_INCREMENT;
      s2_first     <= s1_first;
      s2_last      <= s1_last;
      unique case (s1_op)
        OP_ESCAPE: begin
          s2_kind <= EL_COPY;
        end
        OP_INCREMENT: begin
          s2_kind <= EL_COPY;
        end
        OP_DC: begin
          s2_kind    <= EL_DC;
          s2_block   <= s1_block;
          s2_dc_size <= dc_size;
        end
        OP_AC: begin
          s2_kind  <= EL_AC;
          s2_block <= s1_block;
          s2_run   <= s1_escape ? s1_code[17:12] : vlc_run;
        end
        OP_EOB: begin
          s2_kind  <= EL_EOB;
          s2_block <= s1_block;
        end
        default: begin
          s2_kind <= EL_COPY;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: levels and checks
  // --------------------------------------------------------------------------
  logic [11:0] dc_mask;
  logic [11:0] dc_raw;
  logic        dc_positive;
  logic [11:0] dc_level;
  logic [11:0] ac_level;
  logic [11:0] level;
  logic [6:0]  coef_pos;
  logic [6:0]  coef_next;
  logic [18:0] end_limit;
  logic        fault;

  assign dc_mask     = (12'd1 << s2_dc_size) - 12'd1;
  assign dc_raw      = s2_bits[11:0] & dc_mask;
  assign dc_positive = |(dc_raw & ~(dc_mask >> 1));
  assign dc_level    = dc_positive ? dc_raw : dc_raw - dc_mask;

  always_comb begin
    if (s2_escape) begin
      ac_level = s2_bits[11:0];
    end else if (s2_bits[0]) begin
      ac_level = -12'(s2_magnitude);
    end else begin
      ac_level = 12'(s2_magnitude);
    end
  end

  always_comb begin
    unique case (s2_kind)
      EL_DC:   level = dc_level;
      EL_AC:   level = ac_level;
      default: level = 12'd0;
    endcase
  end

  assign coef_next = coef_pos + 7'(s2_run) + 7'd1;
  assign end_limit = {slice_len, 3'b000};

  always_comb begin
    fault = 1'b0;
    if (s2_kind == EL_AC && s2_escape && (s2_bits[10:0] == 11'd0)) begin
      fault = 1'b1;
    end
    if (s2_kind == EL_AC && !s2_escape && !s2_hit) begin
      fault = 1'b1;
    end
    if (s2_kind == EL_AC && coef_next > 7'd63) begin
      fault = 1'b1;
    end
    if (s2_end[17]) begin
      fault = 1'b1;
    end
    if (slice_len_valid && {1'b0, s2_end} > end_limit) begin
      fault = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_kind == EL_DC) begin
      coef_pos <= 7'd0;
    end else if (s2_valid && s2_kind == EL_AC) begin
      coef_pos <= coef_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      check_fault <= 1'b0;
    end else begin
      check_fault <= s2_valid && fault && mode == MODE_RUN;
    end
  end

  // --------------------------------------------------------------------------
  // Element FIFO
  // --------------------------------------------------------------------------
  // Entries carry what the marker needs. The bit position is rebuilt from
  // the lengths, and a VLC coefficient is coded again from its run and
  // level, so only escapes and copied codes carry their bits. An increment
  // carries its column in the top byte.
  localparam int QUEUE_WIDTH = 38;

  logic [QUEUE_WIDTH-1:0] fifo_mem [QUEUE_DEPTH];
  logic [3:0]         fifo_head;
  logic [3:0]         fifo_tail;
  logic [23:0]        push_code;
  logic [QUEUE_WIDTH-1:0] push_data;

  assign push_elem = s2_valid && !fault && !abort_now && mode == MODE_RUN;
  assign push_last = s2_last;
  assign fifo_full = fifo_count == 4'(QUEUE_DEPTH);
  assign pop       = elem_valid && elem_ready;

  always_comb begin
    unique case (s2_kind)
      EL_COPY: push_code = {s2_column ? s2_mb_col : 8'd0, s2_bits[15:0]};
      EL_DC:   push_code = {12'd0, level};
      EL_AC:   push_code = s2_escape ? s2_bits : {4'd0, s2_long, 1'b0, s2_run, level};
      default: push_code = s2_bits;
    endcase
  end

  always_comb begin
    if (push_abort) begin
      push_data = {EL_ABORT, 35'd0};
    end else begin
      push_data = {s2_kind, s2_first, s2_last, s2_block, s2_len, s2_column, push_code};
    end
  end

  always_ff @(posedge clk) begin
    if (push_elem || push_abort) begin
      fifo_mem[fifo_tail] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      fifo_head  <= 4'd0;
      fifo_tail  <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push_elem || push_abort) begin
        fifo_tail <= fifo_tail == 4'(QUEUE_DEPTH - 1) ? 4'd0 : fifo_tail + 4'd1;
      end
      if (pop) begin
        fifo_head <= fifo_head == 4'(QUEUE_DEPTH - 1) ? 4'd0 : fifo_head + 4'd1;
      end
      fifo_count <= fifo_count + 4'(push_elem || push_abort) - 4'(pop);
    end
  end

  assign elem_valid = fifo_count != 4'd0;
  assign {elem_kind, elem_first, elem_last, elem_block, elem_len, elem_column, elem_code}
         = fifo_mem[fifo_head];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign decoding    = mode == MODE_RUN && live;
  assign window_full = bits_ok;
  assign done        = mode == MODE_FINISH && fifo_count == 4'd0;
  assign fetch_stop  = mode != MODE_RUN || state == ST_STOP;

endmodule
