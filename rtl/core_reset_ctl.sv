// ============================================================================
// core_reset_ctl.sv : core reset request and staged unit resets
// ============================================================================
module core_reset_ctl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_req,
  output logic ingress_rst,
  output logic core_rst
);

  logic rst_async;
  logic rst_sync;
  logic unit_rst;

  // Request
  assign rst_async = ~rst_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_async),
    .q   (rst_sync)
  );

  assign rst_req = rst_sync & ~test_mode;

  // Unit resets one cycle later, so that the ingress drops TS in ready first
  always_ff @(posedge clk) begin
    unit_rst <= rst_req;
  end

  // The register holds scan data in shift, so its use is gated as well
  assign ingress_rst = unit_rst & ~test_mode;
  assign core_rst    = unit_rst & ~test_mode;

endmodule
