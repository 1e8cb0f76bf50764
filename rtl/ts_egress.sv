// ============================================================================
// ts_egress.sv : TS output port registers
// ============================================================================
module ts_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        rd_last,
  output logic [31:0] ts_out_tdata,
  output logic        ts_out_tvalid,
  output logic        ts_out_tlast
);

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_out_tvalid <= 1'b0;
      ts_out_tlast  <= 1'b0;
    end else begin
      ts_out_tvalid <= rd_valid;
      ts_out_tlast  <= rd_valid & rd_last;
    end
  end

  always_ff @(posedge clk) begin
    ts_out_tdata <= rd_data;
  end

endmodule
