// ============================================================================
// fakeram_256x128.v : behavioural model of the fakeram_256x128 SRAM macro
// ============================================================================
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // Stuck cells, set by a testbench to inject a fault
  reg [127:0] stuck_ones  = {128{1'b0}};
  reg [127:0] stuck_zeros = {128{1'b0}};

  // A write replaces the word, and a read during a write returns the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= (mem[addr_in] | stuck_ones) & ~stuck_zeros;
    end
  end

endmodule
