// ============================================================================
// vlc_dec_coef.sv : intra AC run and level, tables B-14 and B-15
// ============================================================================
module vlc_dec_coef (
  input  logic [15:0] code,
  input  logic        table_one,
  output logic [5:0]  run,
  output logic [5:0]  level,
  output logic        hit
);

  // --------------------------------------------------------------------------
  // Codes of B-14 with at most six leading zeros
  // --------------------------------------------------------------------------
  logic [5:0] zero_run;
  logic [5:0] zero_level;
  logic       zero_hit;

  always_comb begin
    zero_hit = 1'b1;
    unique casez (code)
      16'b11??????????????: {zero_run, zero_level} = {6'd0,  6'd1};
      16'b011?????????????: {zero_run, zero_level} = {6'd1,  6'd1};
      16'b0100????????????: {zero_run, zero_level} = {6'd0,  6'd2};
      16'b0101????????????: {zero_run, zero_level} = {6'd2,  6'd1};
      16'b00101???????????: {zero_run, zero_level} = {6'd0,  6'd3};
      16'b00111???????????: {zero_run, zero_level} = {6'd3,  6'd1};
      16'b00110???????????: {zero_run, zero_level} = {6'd4,  6'd1};
      16'b000110??????????: {zero_run, zero_level} = {6'd1,  6'd2};
      16'b000111??????????: {zero_run, zero_level} = {6'd5,  6'd1};
      16'b000101??????????: {zero_run, zero_level} = {6'd6,  6'd1};
      16'b000100??????????: {zero_run, zero_level} = {6'd7,  6'd1};
      16'b0000110?????????: {zero_run, zero_level} = {6'd0,  6'd4};
      16'b0000100?????????: {zero_run, zero_level} = {6'd2,  6'd2};
      16'b0000111?????????: {zero_run, zero_level} = {6'd8,  6'd1};
      16'b0000101?????????: {zero_run, zero_level} = {6'd9,  6'd1};
      16'b00100110????????: {zero_run, zero_level} = {6'd0,  6'd5};
      16'b00100001????????: {zero_run, zero_level} = {6'd0,  6'd6};
      16'b00100101????????: {zero_run, zero_level} = {6'd1,  6'd3};
      16'b00100100????????: {zero_run, zero_level} = {6'd3,  6'd2};
      16'b00100111????????: {zero_run, zero_level} = {6'd10, 6'd1};
      16'b00100011????????: {zero_run, zero_level} = {6'd11, 6'd1};
      16'b00100010????????: {zero_run, zero_level} = {6'd12, 6'd1};
      16'b00100000????????: {zero_run, zero_level} = {6'd13, 6'd1};
      16'b0000001010??????: {zero_run, zero_level} = {6'd0,  6'd7};
      16'b0000001100??????: {zero_run, zero_level} = {6'd1,  6'd4};
      16'b0000001011??????: {zero_run, zero_level} = {6'd2,  6'd3};
      16'b0000001111??????: {zero_run, zero_level} = {6'd4,  6'd2};
      16'b0000001001??????: {zero_run, zero_level} = {6'd5,  6'd2};
      16'b0000001110??????: {zero_run, zero_level} = {6'd14, 6'd1};
      16'b0000001101??????: {zero_run, zero_level} = {6'd15, 6'd1};
      16'b0000001000??????: {zero_run, zero_level} = {6'd16, 6'd1};
      default: begin
        {zero_run, zero_level} = '0;
        zero_hit = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Codes of B-15 with at most six leading zeros
  // --------------------------------------------------------------------------
  logic [5:0] one_run;
  logic [5:0] one_level;
  logic       one_hit;

  always_comb begin
    one_hit = 1'b1;
    unique casez (code)
      16'b10??????????????: {one_run, one_level} = {6'd0,  6'd1};
      16'b010?????????????: {one_run, one_level} = {6'd1,  6'd1};
      16'b110?????????????: {one_run, one_level} = {6'd0,  6'd2};
      16'b00101???????????: {one_run, one_level} = {6'd2,  6'd1};
      16'b0111????????????: {one_run, one_level} = {6'd0,  6'd3};
      16'b00111???????????: {one_run, one_level} = {6'd3,  6'd1};
      16'b000110??????????: {one_run, one_level} = {6'd4,  6'd1};
      16'b00110???????????: {one_run, one_level} = {6'd1,  6'd2};
      16'b000111??????????: {one_run, one_level} = {6'd5,  6'd1};
      16'b0000110?????????: {one_run, one_level} = {6'd6,  6'd1};
      16'b0000100?????????: {one_run, one_level} = {6'd7,  6'd1};
      16'b11100???????????: {one_run, one_level} = {6'd0,  6'd4};
      16'b0000111?????????: {one_run, one_level} = {6'd2,  6'd2};
      16'b0000101?????????: {one_run, one_level} = {6'd8,  6'd1};
      16'b1111000?????????: {one_run, one_level} = {6'd9,  6'd1};
      16'b11101???????????: {one_run, one_level} = {6'd0,  6'd5};
      16'b000101??????????: {one_run, one_level} = {6'd0,  6'd6};
      16'b1111001?????????: {one_run, one_level} = {6'd1,  6'd3};
      16'b00100110????????: {one_run, one_level} = {6'd3,  6'd2};
      16'b1111010?????????: {one_run, one_level} = {6'd10, 6'd1};
      16'b00100001????????: {one_run, one_level} = {6'd11, 6'd1};
      16'b00100101????????: {one_run, one_level} = {6'd12, 6'd1};
      16'b00100100????????: {one_run, one_level} = {6'd13, 6'd1};
      16'b000100??????????: {one_run, one_level} = {6'd0,  6'd7};
      16'b00100111????????: {one_run, one_level} = {6'd1,  6'd4};
      16'b11111100????????: {one_run, one_level} = {6'd2,  6'd3};
      16'b11111101????????: {one_run, one_level} = {6'd4,  6'd2};
      16'b000000100???????: {one_run, one_level} = {6'd5,  6'd2};
      16'b000000101???????: {one_run, one_level} = {6'd14, 6'd1};
      16'b000000111???????: {one_run, one_level} = {6'd15, 6'd1};
      16'b0000001101??????: {one_run, one_level} = {6'd16, 6'd1};
      16'b1111011?????????: {one_run, one_level} = {6'd0,  6'd8};
      16'b1111100?????????: {one_run, one_level} = {6'd0,  6'd9};
      16'b00100011????????: {one_run, one_level} = {6'd0,  6'd10};
      16'b00100010????????: {one_run, one_level} = {6'd0,  6'd11};
      16'b00100000????????: {one_run, one_level} = {6'd1,  6'd5};
      16'b0000001100??????: {one_run, one_level} = {6'd2,  6'd4};
      16'b11111010????????: {one_run, one_level} = {6'd0,  6'd12};
      16'b11111011????????: {one_run, one_level} = {6'd0,  6'd13};
      16'b11111110????????: {one_run, one_level} = {6'd0,  6'd14};
      16'b11111111????????: {one_run, one_level} = {6'd0,  6'd15};
      default: begin
        {one_run, one_level} = '0;
        one_hit = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Codes with seven or more leading zeros
  // --------------------------------------------------------------------------
  // Both tables share these, except six 12-bit codes that only B-14 has.
  logic [5:0] long_run;
  logic [5:0] long_level;
  logic       long_hit;
  logic       long_zero_only;

  always_comb begin
    long_hit = 1'b1;
    long_zero_only = 1'b0;
    unique casez (code)
      16'b000000011101????: begin {long_run, long_level} = {6'd0,  6'd8};  long_zero_only = 1'b1; end
      16'b000000011000????: begin {long_run, long_level} = {6'd0,  6'd9};  long_zero_only = 1'b1; end
      16'b000000010011????: begin {long_run, long_level} = {6'd0,  6'd10}; long_zero_only = 1'b1; end
      16'b000000010000????: begin {long_run, long_level} = {6'd0,  6'd11}; long_zero_only = 1'b1; end
      16'b000000011011????: begin {long_run, long_level} = {6'd1,  6'd5};  long_zero_only = 1'b1; end
      16'b000000010100????: begin {long_run, long_level} = {6'd2,  6'd4};  long_zero_only = 1'b1; end
      16'b000000011100????: {long_run, long_level} = {6'd3,  6'd3};
      16'b000000010010????: {long_run, long_level} = {6'd4,  6'd3};
      16'b000000011110????: {long_run, long_level} = {6'd6,  6'd2};
      16'b000000010101????: {long_run, long_level} = {6'd7,  6'd2};
      16'b000000010001????: {long_run, long_level} = {6'd8,  6'd2};
      16'b000000011111????: {long_run, long_level} = {6'd17, 6'd1};
      16'b000000011010????: {long_run, long_level} = {6'd18, 6'd1};
      16'b000000011001????: {long_run, long_level} = {6'd19, 6'd1};
      16'b000000010111????: {long_run, long_level} = {6'd20, 6'd1};
      16'b000000010110????: {long_run, long_level} = {6'd21, 6'd1};
      16'b0000000011010???: {long_run, long_level} = {6'd0,  6'd12};
      16'b0000000011001???: {long_run, long_level} = {6'd0,  6'd13};
      16'b0000000011000???: {long_run, long_level} = {6'd0,  6'd14};
      16'b0000000010111???: {long_run, long_level} = {6'd0,  6'd15};
      16'b0000000010110???: {long_run, long_level} = {6'd1,  6'd6};
      16'b0000000010101???: {long_run, long_level} = {6'd1,  6'd7};
      16'b0000000010100???: {long_run, long_level} = {6'd2,  6'd5};
      16'b0000000010011???: {long_run, long_level} = {6'd3,  6'd4};
      16'b0000000010010???: {long_run, long_level} = {6'd5,  6'd3};
      16'b0000000010001???: {long_run, long_level} = {6'd9,  6'd2};
      16'b0000000010000???: {long_run, long_level} = {6'd10, 6'd2};
      16'b0000000011111???: {long_run, long_level} = {6'd22, 6'd1};
      16'b0000000011110???: {long_run, long_level} = {6'd23, 6'd1};
      16'b0000000011101???: {long_run, long_level} = {6'd24, 6'd1};
      16'b0000000011100???: {long_run, long_level} = {6'd25, 6'd1};
      16'b0000000011011???: {long_run, long_level} = {6'd26, 6'd1};
      16'b00000000011111??: {long_run, long_level} = {6'd0,  6'd16};
      16'b00000000011110??: {long_run, long_level} = {6'd0,  6'd17};
      16'b00000000011101??: {long_run, long_level} = {6'd0,  6'd18};
      16'b00000000011100??: {long_run, long_level} = {6'd0,  6'd19};
      16'b00000000011011??: {long_run, long_level} = {6'd0,  6'd20};
      16'b00000000011010??: {long_run, long_level} = {6'd0,  6'd21};
      16'b00000000011001??: {long_run, long_level} = {6'd0,  6'd22};
      16'b00000000011000??: {long_run, long_level} = {6'd0,  6'd23};
      16'b00000000010111??: {long_run, long_level} = {6'd0,  6'd24};
      16'b00000000010110??: {long_run, long_level} = {6'd0,  6'd25};
      16'b00000000010101??: {long_run, long_level} = {6'd0,  6'd26};
      16'b00000000010100??: {long_run, long_level} = {6'd0,  6'd27};
      16'b00000000010011??: {long_run, long_level} = {6'd0,  6'd28};
      16'b00000000010010??: {long_run, long_level} = {6'd0,  6'd29};
      16'b00000000010001??: {long_run, long_level} = {6'd0,  6'd30};
      16'b00000000010000??: {long_run, long_level} = {6'd0,  6'd31};
      16'b000000000011000?: {long_run, long_level} = {6'd0,  6'd32};
      16'b000000000010111?: {long_run, long_level} = {6'd0,  6'd33};
      16'b000000000010110?: {long_run, long_level} = {6'd0,  6'd34};
      16'b000000000010101?: {long_run, long_level} = {6'd0,  6'd35};
      16'b000000000010100?: {long_run, long_level} = {6'd0,  6'd36};
      16'b000000000010011?: {long_run, long_level} = {6'd0,  6'd37};
      16'b000000000010010?: {long_run, long_level} = {6'd0,  6'd38};
      16'b000000000010001?: {long_run, long_level} = {6'd0,  6'd39};
      16'b000000000010000?: {long_run, long_level} = {6'd0,  6'd40};
      16'b000000000011111?: {long_run, long_level} = {6'd1,  6'd8};
      16'b000000000011110?: {long_run, long_level} = {6'd1,  6'd9};
      16'b000000000011101?: {long_run, long_level} = {6'd1,  6'd10};
      16'b000000000011100?: {long_run, long_level} = {6'd1,  6'd11};
      16'b000000000011011?: {long_run, long_level} = {6'd1,  6'd12};
      16'b000000000011010?: {long_run, long_level} = {6'd1,  6'd13};
      16'b000000000011001?: {long_run, long_level} = {6'd1,  6'd14};
      16'b0000000000010011: {long_run, long_level} = {6'd1,  6'd15};
      16'b0000000000010010: {long_run, long_level} = {6'd1,  6'd16};
      16'b0000000000010001: {long_run, long_level} = {6'd1,  6'd17};
      16'b0000000000010000: {long_run, long_level} = {6'd1,  6'd18};
      16'b0000000000010100: {long_run, long_level} = {6'd6,  6'd3};
      16'b0000000000011010: {long_run, long_level} = {6'd11, 6'd2};
      16'b0000000000011001: {long_run, long_level} = {6'd12, 6'd2};
      16'b0000000000011000: {long_run, long_level} = {6'd13, 6'd2};
      16'b0000000000010111: {long_run, long_level} = {6'd14, 6'd2};
      16'b0000000000010110: {long_run, long_level} = {6'd15, 6'd2};
      16'b0000000000010101: {long_run, long_level} = {6'd16, 6'd2};
      16'b0000000000011111: {long_run, long_level} = {6'd27, 6'd1};
      16'b0000000000011110: {long_run, long_level} = {6'd28, 6'd1};
      16'b0000000000011101: {long_run, long_level} = {6'd29, 6'd1};
      16'b0000000000011100: {long_run, long_level} = {6'd30, 6'd1};
      16'b0000000000011011: {long_run, long_level} = {6'd31, 6'd1};
      default: begin
        {long_run, long_level} = '0;
        long_hit = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Table select
  // --------------------------------------------------------------------------
  logic is_long;

  assign is_long = (code[15:9] == 7'b0000000);

  always_comb begin
    if (is_long) begin
      run   = long_run;
      level = long_level;
      hit   = long_hit && !(table_one && long_zero_only);
    end else if (table_one) begin
      run   = one_run;
      level = one_level;
      hit   = one_hit;
    end else begin
      run   = zero_run;
      level = zero_level;
      hit   = zero_hit;
    end
  end

endmodule
