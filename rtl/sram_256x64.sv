// ============================================================================
// sram_256x64.sv : pattern memory, 256 words of 64 bits
// ============================================================================
module sram_256x64 (
  input  logic           clk,
  input  logic           test_scan_en,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata,
  input  logic           bist_en,
  input  logic           bist_sel,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_data,
  output logic           bist_zero,
  output logic           bist_ones
);

  logic           select_ce;
  logic           macro_ce;
  logic           macro_we;
  logic [7:0]     macro_addr;
  logic [63:0]    macro_wdata;
  logic [63:0]    macro_rdata;
  logic           macro_clk;
  logic           read_done;
  logic           rdata_clk;

  // --------------------------------------------------------------------------
  // BIST or functional inputs
  // --------------------------------------------------------------------------
  assign select_ce   = bist_en ? bist_sel : ce;
  assign macro_we    = bist_en ? bist_we : we;
  assign macro_addr  = bist_en ? bist_addr : addr;
  assign macro_wdata = bist_en ? {64{bist_data}} : wdata;

  // Idle in shift
  assign macro_ce = select_ce & ~test_scan_en;

  // --------------------------------------------------------------------------
  // Macro clock
  // --------------------------------------------------------------------------
  // The macro is clocked only in a cycle with an access. Its test pin is tied
  // low, unlike every other gate, so that no SRAM is clocked in shift.
  clock_gate u_macro_gate (
    .clk          (clk),
    .enable       (macro_ce),
    .test_scan_en (1'b0),
    .gated_clk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The register is clocked only in the cycle after a read, so it holds the
  // last word read and costs no clock power while the macro is idle.
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~macro_we;
  end

  clock_gate u_rdata_gate (
    .clk          (clk),
    .enable       (read_done),
    .test_scan_en (test_scan_en),
    .gated_clk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

  // Background checks
  assign bist_zero = ~|rdata;
  assign bist_ones = &rdata;

endmodule
