// ============================================================================
// ac_vlc_encode.sv : intra AC run and level code word
// ============================================================================
// Codes are tables B-14 (table zero) and B-15 (table one) of ISO/IEC 13818-2,
// with the escape of section 7.2.2.3 where a table has no code. The level
// must be nonzero and lie in -2047 .. 2047. The magnitude of the level comes
// from the stage before, to keep the negation out of this path.
module ac_vlc_encode (
  input  logic        table_one,
  input  logic [5:0]  run,
  input  logic [11:0] level,
  input  logic [10:0] magnitude,
  output logic [23:0] code,
  output logic [4:0]  len
);

  logic        negative;
  logic [11:0] key;
  logic [20:0] zero_entry;
  logic [20:0] one_entry;
  logic [20:0] entry;
  logic        listed;

  assign negative = level[11];
  assign key      = {run, magnitude[5:0]};

  // --------------------------------------------------------------------------
  // Table zero
  // --------------------------------------------------------------------------
  // Entries are {length, code}, the code right aligned and without its sign.
  always_comb begin
    case (key)
      // Run 0
      {6'd0, 6'd1}:   zero_entry = {5'd2,  16'b11};
      {6'd0, 6'd2}:   zero_entry = {5'd4,  16'b0100};
      {6'd0, 6'd3}:   zero_entry = {5'd5,  16'b0010_1};
      {6'd0, 6'd4}:   zero_entry = {5'd7,  16'b0000_110};
      {6'd0, 6'd5}:   zero_entry = {5'd8,  16'b0010_0110};
      {6'd0, 6'd6}:   zero_entry = {5'd8,  16'b0010_0001};
      {6'd0, 6'd7}:   zero_entry = {5'd10, 16'b0000_0010_10};
      {6'd0, 6'd8}:   zero_entry = {5'd12, 16'b0000_0001_1101};
      {6'd0, 6'd9}:   zero_entry = {5'd12, 16'b0000_0001_1000};
      {6'd0, 6'd10}:  zero_entry = {5'd12, 16'b0000_0001_0011};
      {6'd0, 6'd11}:  zero_entry = {5'd12, 16'b0000_0001_0000};
      {6'd0, 6'd12}:  zero_entry = {5'd13, 16'b0000_0000_1101_0};
      {6'd0, 6'd13}:  zero_entry = {5'd13, 16'b0000_0000_1100_1};
      {6'd0, 6'd14}:  zero_entry = {5'd13, 16'b0000_0000_1100_0};
      {6'd0, 6'd15}:  zero_entry = {5'd13, 16'b0000_0000_1011_1};
      {6'd0, 6'd16}:  zero_entry = {5'd14, 16'b0000_0000_0111_11};
      {6'd0, 6'd17}:  zero_entry = {5'd14, 16'b0000_0000_0111_10};
      {6'd0, 6'd18}:  zero_entry = {5'd14, 16'b0000_0000_0111_01};
      {6'd0, 6'd19}:  zero_entry = {5'd14, 16'b0000_0000_0111_00};
      {6'd0, 6'd20}:  zero_entry = {5'd14, 16'b0000_0000_0110_11};
      {6'd0, 6'd21}:  zero_entry = {5'd14, 16'b0000_0000_0110_10};
      {6'd0, 6'd22}:  zero_entry = {5'd14, 16'b0000_0000_0110_01};
      {6'd0, 6'd23}:  zero_entry = {5'd14, 16'b0000_0000_0110_00};
      {6'd0, 6'd24}:  zero_entry = {5'd14, 16'b0000_0000_0101_11};
      {6'd0, 6'd25}:  zero_entry = {5'd14, 16'b0000_0000_0101_10};
      {6'd0, 6'd26}:  zero_entry = {5'd14, 16'b0000_0000_0101_01};
      {6'd0, 6'd27}:  zero_entry = {5'd14, 16'b0000_0000_0101_00};
      {6'd0, 6'd28}:  zero_entry = {5'd14, 16'b0000_0000_0100_11};
      {6'd0, 6'd29}:  zero_entry = {5'd14, 16'b0000_0000_0100_10};
      {6'd0, 6'd30}:  zero_entry = {5'd14, 16'b0000_0000_0100_01};
      {6'd0, 6'd31}:  zero_entry = {5'd14, 16'b0000_0000_0100_00};
      {6'd0, 6'd32}:  zero_entry = {5'd15, 16'b0000_0000_0011_000};
      {6'd0, 6'd33}:  zero_entry = {5'd15, 16'b0000_0000_0010_111};
      {6'd0, 6'd34}:  zero_entry = {5'd15, 16'b0000_0000_0010_110};
      {6'd0, 6'd35}:  zero_entry = {5'd15, 16'b0000_0000_0010_101};
      {6'd0, 6'd36}:  zero_entry = {5'd15, 16'b0000_0000_0010_100};
      {6'd0, 6'd37}:  zero_entry = {5'd15, 16'b0000_0000_0010_011};
      {6'd0, 6'd38}:  zero_entry = {5'd15, 16'b0000_0000_0010_010};
      {6'd0, 6'd39}:  zero_entry = {5'd15, 16'b0000_0000_0010_001};
      {6'd0, 6'd40}:  zero_entry = {5'd15, 16'b0000_0000_0010_000};

      // Run 1
      {6'd1, 6'd1}:   zero_entry = {5'd3,  16'b011};
      {6'd1, 6'd2}:   zero_entry = {5'd6,  16'b0001_10};
      {6'd1, 6'd3}:   zero_entry = {5'd8,  16'b0010_0101};
      {6'd1, 6'd4}:   zero_entry = {5'd10, 16'b0000_0011_00};
      {6'd1, 6'd5}:   zero_entry = {5'd12, 16'b0000_0001_1011};
      {6'd1, 6'd6}:   zero_entry = {5'd13, 16'b0000_0000_1011_0};
      {6'd1, 6'd7}:   zero_entry = {5'd13, 16'b0000_0000_1010_1};
      {6'd1, 6'd8}:   zero_entry = {5'd15, 16'b0000_0000_0011_111};
      {6'd1, 6'd9}:   zero_entry = {5'd15, 16'b0000_0000_0011_110};
      {6'd1, 6'd10}:  zero_entry = {5'd15, 16'b0000_0000_0011_101};
      {6'd1, 6'd11}:  zero_entry = {5'd15, 16'b0000_0000_0011_100};
      {6'd1, 6'd12}:  zero_entry = {5'd15, 16'b0000_0000_0011_011};
      {6'd1, 6'd13}:  zero_entry = {5'd15, 16'b0000_0000_0011_010};
      {6'd1, 6'd14}:  zero_entry = {5'd15, 16'b0000_0000_0011_001};
      {6'd1, 6'd15}:  zero_entry = {5'd16, 16'b0000_0000_0001_0011};
      {6'd1, 6'd16}:  zero_entry = {5'd16, 16'b0000_0000_0001_0010};
      {6'd1, 6'd17}:  zero_entry = {5'd16, 16'b0000_0000_0001_0001};
      {6'd1, 6'd18}:  zero_entry = {5'd16, 16'b0000_0000_0001_0000};

      // Runs 2 to 16
      {6'd2, 6'd1}:   zero_entry = {5'd4,  16'b0101};
      {6'd2, 6'd2}:   zero_entry = {5'd7,  16'b0000_100};
      {6'd2, 6'd3}:   zero_entry = {5'd10, 16'b0000_0010_11};
      {6'd2, 6'd4}:   zero_entry = {5'd12, 16'b0000_0001_0100};
      {6'd2, 6'd5}:   zero_entry = {5'd13, 16'b0000_0000_1010_0};
      {6'd3, 6'd1}:   zero_entry = {5'd5,  16'b0011_1};
      {6'd3, 6'd2}:   zero_entry = {5'd8,  16'b0010_0100};
      {6'd3, 6'd3}:   zero_entry = {5'd12, 16'b0000_0001_1100};
      {6'd3, 6'd4}:   zero_entry = {5'd13, 16'b0000_0000_1001_1};
      {6'd4, 6'd1}:   zero_entry = {5'd5,  16'b0011_0};
      {6'd4, 6'd2}:   zero_entry = {5'd10, 16'b0000_0011_11};
      {6'd4, 6'd3}:   zero_entry = {5'd12, 16'b0000_0001_0010};
      {6'd5, 6'd1}:   zero_entry = {5'd6,  16'b0001_11};
      {6'd5, 6'd2}:   zero_entry = {5'd10, 16'b0000_0010_01};
      {6'd5, 6'd3}:   zero_entry = {5'd13, 16'b0000_0000_1001_0};
      {6'd6, 6'd1}:   zero_entry = {5'd6,  16'b0001_01};
      {6'd6, 6'd2}:   zero_entry = {5'd12, 16'b0000_0001_1110};
      {6'd6, 6'd3}:   zero_entry = {5'd16, 16'b0000_0000_0001_0100};
      {6'd7, 6'd1}:   zero_entry = {5'd6,  16'b0001_00};
      {6'd7, 6'd2}:   zero_entry = {5'd12, 16'b0000_0001_0101};
      {6'd8, 6'd1}:   zero_entry = {5'd7,  16'b0000_111};
      {6'd8, 6'd2}:   zero_entry = {5'd12, 16'b0000_0001_0001};
      {6'd9, 6'd1}:   zero_entry = {5'd7,  16'b0000_101};
      {6'd9, 6'd2}:   zero_entry = {5'd13, 16'b0000_0000_1000_1};
      {6'd10, 6'd1}:  zero_entry = {5'd8,  16'b0010_0111};
      {6'd10, 6'd2}:  zero_entry = {5'd13, 16'b0000_0000_1000_0};
      {6'd11, 6'd1}:  zero_entry = {5'd8,  16'b0010_0011};
      {6'd11, 6'd2}:  zero_entry = {5'd16, 16'b0000_0000_0001_1010};
      {6'd12, 6'd1}:  zero_entry = {5'd8,  16'b0010_0010};
      {6'd12, 6'd2}:  zero_entry = {5'd16, 16'b0000_0000_0001_1001};
      {6'd13, 6'd1}:  zero_entry = {5'd8,  16'b0010_0000};
      {6'd13, 6'd2}:  zero_entry = {5'd16, 16'b0000_0000_0001_1000};
      {6'd14, 6'd1}:  zero_entry = {5'd10, 16'b0000_0011_10};
      {6'd14, 6'd2}:  zero_entry = {5'd16, 16'b0000_0000_0001_0111};
      {6'd15, 6'd1}:  zero_entry = {5'd10, 16'b0000_0011_01};
      {6'd15, 6'd2}:  zero_entry = {5'd16, 16'b0000_0000_0001_0110};
      {6'd16, 6'd1}:  zero_entry = {5'd10, 16'b0000_0010_00};
      {6'd16, 6'd2}:  zero_entry = {5'd16, 16'b0000_0000_0001_0101};

      // Runs 17 to 31, level 1
      {6'd17, 6'd1}:  zero_entry = {5'd12, 16'b0000_0001_1111};
      {6'd18, 6'd1}:  zero_entry = {5'd12, 16'b0000_0001_1010};
      {6'd19, 6'd1}:  zero_entry = {5'd12, 16'b0000_0001_1001};
      {6'd20, 6'd1}:  zero_entry = {5'd12, 16'b0000_0001_0111};
      {6'd21, 6'd1}:  zero_entry = {5'd12, 16'b0000_0001_0110};
      {6'd22, 6'd1}:  zero_entry = {5'd13, 16'b0000_0000_1111_1};
      {6'd23, 6'd1}:  zero_entry = {5'd13, 16'b0000_0000_1111_0};
      {6'd24, 6'd1}:  zero_entry = {5'd13, 16'b0000_0000_1110_1};
      {6'd25, 6'd1}:  zero_entry = {5'd13, 16'b0000_0000_1110_0};
      {6'd26, 6'd1}:  zero_entry = {5'd13, 16'b0000_0000_1101_1};
      {6'd27, 6'd1}:  zero_entry = {5'd16, 16'b0000_0000_0001_1111};
      {6'd28, 6'd1}:  zero_entry = {5'd16, 16'b0000_0000_0001_1110};
      {6'd29, 6'd1}:  zero_entry = {5'd16, 16'b0000_0000_0001_1101};
      {6'd30, 6'd1}:  zero_entry = {5'd16, 16'b0000_0000_0001_1100};
      {6'd31, 6'd1}:  zero_entry = {5'd16, 16'b0000_0000_0001_1011};

      default:        zero_entry = 21'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Table one
  // --------------------------------------------------------------------------
  // Only the codes listed here differ from table zero.
  always_comb begin
    case (key)
      {6'd0, 6'd1}:   one_entry = {5'd2,  16'b10};
      {6'd0, 6'd2}:   one_entry = {5'd3,  16'b110};
      {6'd0, 6'd3}:   one_entry = {5'd4,  16'b0111};
      {6'd0, 6'd4}:   one_entry = {5'd5,  16'b1110_0};
      {6'd0, 6'd5}:   one_entry = {5'd5,  16'b1110_1};
      {6'd0, 6'd6}:   one_entry = {5'd6,  16'b0001_01};
      {6'd0, 6'd7}:   one_entry = {5'd6,  16'b0001_00};
      {6'd0, 6'd8}:   one_entry = {5'd7,  16'b1111_011};
      {6'd0, 6'd9}:   one_entry = {5'd7,  16'b1111_100};
      {6'd0, 6'd10}:  one_entry = {5'd8,  16'b0010_0011};
      {6'd0, 6'd11}:  one_entry = {5'd8,  16'b0010_0010};
      {6'd0, 6'd12}:  one_entry = {5'd8,  16'b1111_1010};
      {6'd0, 6'd13}:  one_entry = {5'd8,  16'b1111_1011};
      {6'd0, 6'd14}:  one_entry = {5'd8,  16'b1111_1110};
      {6'd0, 6'd15}:  one_entry = {5'd8,  16'b1111_1111};
      {6'd1, 6'd1}:   one_entry = {5'd3,  16'b010};
      {6'd1, 6'd2}:   one_entry = {5'd5,  16'b0011_0};
      {6'd1, 6'd3}:   one_entry = {5'd7,  16'b1111_001};
      {6'd1, 6'd4}:   one_entry = {5'd8,  16'b0010_0111};
      {6'd1, 6'd5}:   one_entry = {5'd8,  16'b0010_0000};
      {6'd2, 6'd1}:   one_entry = {5'd5,  16'b0010_1};
      {6'd2, 6'd2}:   one_entry = {5'd7,  16'b0000_111};
      {6'd2, 6'd3}:   one_entry = {5'd8,  16'b1111_1100};
      {6'd2, 6'd4}:   one_entry = {5'd10, 16'b0000_0011_00};
      {6'd3, 6'd2}:   one_entry = {5'd8,  16'b0010_0110};
      {6'd4, 6'd1}:   one_entry = {5'd6,  16'b0001_10};
      {6'd4, 6'd2}:   one_entry = {5'd8,  16'b1111_1101};
      {6'd5, 6'd2}:   one_entry = {5'd9,  16'b0000_0010_0};
      {6'd6, 6'd1}:   one_entry = {5'd7,  16'b0000_110};
      {6'd7, 6'd1}:   one_entry = {5'd7,  16'b0000_100};
      {6'd8, 6'd1}:   one_entry = {5'd7,  16'b0000_101};
      {6'd9, 6'd1}:   one_entry = {5'd7,  16'b1111_000};
      {6'd10, 6'd1}:  one_entry = {5'd7,  16'b1111_010};
      {6'd11, 6'd1}:  one_entry = {5'd8,  16'b0010_0001};
      {6'd12, 6'd1}:  one_entry = {5'd8,  16'b0010_0101};
      {6'd13, 6'd1}:  one_entry = {5'd8,  16'b0010_0100};
      {6'd14, 6'd1}:  one_entry = {5'd9,  16'b0000_0010_1};
      {6'd15, 6'd1}:  one_entry = {5'd9,  16'b0000_0011_1};
      {6'd16, 6'd1}:  one_entry = {5'd10, 16'b0000_0011_01};
      default:        one_entry = zero_entry;
    endcase
  end

  // --------------------------------------------------------------------------
  // Code word
  // --------------------------------------------------------------------------
  assign entry  = table_one ? one_entry : zero_entry;
  assign listed = magnitude[10:6] == 5'd0 && entry[20:16] != 5'd0;

  always_comb begin
    if (listed) begin
      code = {7'd0, entry[15:0], negative};
      len  = entry[20:16] + 5'd1;
    end else begin
      code = {6'b000001, run, level};
      len  = 5'd24;
    end
  end

endmodule
