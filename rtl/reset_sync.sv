// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // These two stages are the only flip-flops left out of the scan chains,
  // because the kit's asynchronous-reset flip-flop has no scan version.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Released in test mode
  assign rst_n_out = second_stage | test_mode;

endmodule
