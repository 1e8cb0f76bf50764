// ============================================================================
// dc_vlc_encode.sv : intra DC size code and differential
// ============================================================================
// Codes are tables B-12 (luminance) and B-13 (chrominance) of ISO/IEC 13818-2.
// The input must lie in -2047 .. 2047, the range of an 11-bit DC differential.
module dc_vlc_encode (
  input  logic [11:0] diff,
  input  logic        chroma,
  output logic [20:0] code,
  output logic [4:0]  len
);

  logic        negative;
  logic [10:0] less_one;
  logic [10:0] magnitude;
  logic [10:0] value;
  logic [3:0]  size;
  logic [9:0]  prefix;
  logic [3:0]  prefix_len;
  logic [10:0] value_mask;
  logic [20:0] prefix_shifted;

  // Magnitude and differential bits
  // A negative differential is sent as diff - 1 in its low size bits.
  assign negative  = diff[11];
  assign less_one  = diff[10:0] - 11'd1;
  assign magnitude = negative ? ~less_one : diff[10:0];
  assign value     = negative ? less_one : diff[10:0];

  // dct_dc_size
  always_comb begin
    size = 4'd0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (magnitude[bit_index]) begin
        size = 4'(bit_index + 1);
      end
    end
  end

  // Size code
  always_comb begin
    if (chroma) begin
      case (size)
        4'd0:    begin prefix = 10'b00;         prefix_len = 4'd2;  end
        4'd1:    begin prefix = 10'b01;         prefix_len = 4'd2;  end
        4'd2:    begin prefix = 10'b10;         prefix_len = 4'd2;  end
        4'd3:    begin prefix = 10'b110;        prefix_len = 4'd3;  end
        4'd4:    begin prefix = 10'b1110;       prefix_len = 4'd4;  end
        4'd5:    begin prefix = 10'b11110;      prefix_len = 4'd5;  end
        4'd6:    begin prefix = 10'b111110;     prefix_len = 4'd6;  end
        4'd7:    begin prefix = 10'b1111110;    prefix_len = 4'd7;  end
        4'd8:    begin prefix = 10'b11111110;   prefix_len = 4'd8;  end
        4'd9:    begin prefix = 10'b111111110;  prefix_len = 4'd9;  end
        4'd10:   begin prefix = 10'b1111111110; prefix_len = 4'd10; end
        default: begin prefix = 10'b1111111111; prefix_len = 4'd10; end
      endcase
    end else begin
      case (size)
        4'd0:    begin prefix = 10'b100;        prefix_len = 4'd3;  end
        4'd1:    begin prefix = 10'b00;         prefix_len = 4'd2;  end
        4'd2:    begin prefix = 10'b01;         prefix_len = 4'd2;  end
        4'd3:    begin prefix = 10'b101;        prefix_len = 4'd3;  end
        4'd4:    begin prefix = 10'b110;        prefix_len = 4'd3;  end
        4'd5:    begin prefix = 10'b1110;       prefix_len = 4'd4;  end
        4'd6:    begin prefix = 10'b11110;      prefix_len = 4'd5;  end
        4'd7:    begin prefix = 10'b111110;     prefix_len = 4'd6;  end
        4'd8:    begin prefix = 10'b1111110;    prefix_len = 4'd7;  end
        4'd9:    begin prefix = 10'b11111110;   prefix_len = 4'd8;  end
        4'd10:   begin prefix = 10'b111111110;  prefix_len = 4'd9;  end
        default: begin prefix = 10'b111111111;  prefix_len = 4'd9;  end
      endcase
    end
  end

  // Code word, right aligned
  assign value_mask     = ~(11'h7ff << size);
  assign prefix_shifted = {11'd0, prefix} << size;
  assign code           = prefix_shifted | {10'd0, value & value_mask};
  assign len            = {1'b0, prefix_len} + {1'b0, size};

endmodule
