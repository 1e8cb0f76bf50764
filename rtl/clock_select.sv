// ============================================================================
// clock_select.sv : functional or shift clock for one clock group
// ============================================================================
module clock_select (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // A plain mux is used because test_mode is set before a mode starts and
  // stays constant while the block runs, so no glitch-free switch is needed.
  // The kit has no mux cell, and the constraints fix test_mode by case
  // analysis in each mode.
  assign clk_out = test_mode ? clk_test : clk_func;

endmodule
