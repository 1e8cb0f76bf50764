// ============================================================================
// fakeram_256x64.v : pattern memory model with a stuck data bit
// ============================================================================
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];
  reg [63:0] stuck_ones = {64{1'b0}};

  // +sram_stuck_bit=N holds read data bit N at one, so the memory BIST
  // must report this memory
  initial begin
    int bit_index;
    if ($value$plusargs("sram_stuck_bit=%d", bit_index)) begin
      stuck_ones[bit_index] = 1'b1;
      $display("MBIST fakeram_256x64 %m: read bit %0d stuck at one", bit_index);
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in] | stuck_ones;
    end
  end

endmodule
