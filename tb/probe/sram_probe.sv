// ============================================================================
// sram_probe.sv : chip enable duty of every SRAM macro
// ============================================================================
// The probe only reads. It is compiled only by scripts/sram_duty.py, prints
// nothing without +sram_probe and ends with one SRAM line a macro at $finish.
//
// The edge count steps like the testbench's cycle (nonblocking, at every
// edge of the macro clock), so in functional mode it equals FIGURE cycles
// at the end of the run.

module sram_probe #(
  parameter string MACRO = "unknown"
) (
  input logic clk,
  input logic ce,
  input logic we
);

  bit     enabled;
  longint edges;
  longint reads;
  longint writes;

  initial begin
    enabled = $test$plusargs("sram_probe");
    edges   = 0;
    reads   = 0;
    writes  = 0;
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce && we) writes <= writes + 1;
    if (ce && !we) reads <= reads + 1;
  end

  // Wrapper instance, the path of this probe less its own name
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  final begin
    if (enabled) begin
      $display("SRAM %s macro %s enable %0d read %0d write %0d cycles %0d",
               parent($sformatf("%m")), MACRO, reads + writes, reads, writes, edges);
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind sram_256x128 sram_probe #(.MACRO("fakeram_256x128")) u_duty_probe (
  .clk (u_macro.clk),
  .ce  (u_macro.ce_in),
  .we  (u_macro.we_in)
);

bind sram_128x64 sram_probe #(.MACRO("fakeram7_128x64")) u_duty_probe (
  .clk (u_macro.clk),
  .ce  (u_macro.ce_in),
  .we  (u_macro.we_in)
);

bind sram_256x64 sram_probe #(.MACRO("fakeram_256x64")) u_duty_probe (
  .clk (u_macro.clk),
  .ce  (u_macro.ce_in),
  .we  (u_macro.we_in)
);
