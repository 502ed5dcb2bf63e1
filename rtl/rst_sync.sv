// ============================================================================
// rst_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b1;
      rst  <= 1'b1;
    end else begin
      meta <= 1'b0;
      rst  <= meta;
    end
  end

endmodule
