// ============================================================================
// det_mul.sv : two-stage pipelined signed multiplier
// ============================================================================

module det_mul #(
  parameter int A_W = 18,
  parameter int B_W = 24
) (
  input  logic                   clk,
  input  logic signed [A_W-1:0]  a,
  input  logic signed [B_W-1:0]  b,
  output logic signed [A_W+B_W-1:0] p
);

  // The multiplier operand is cut into three slices, so that stage 1 holds
  // three narrow products and stage 2 their shifted sum.
  localparam int SLICE = (B_W + 2) / 3;
  localparam int TOP_W = B_W - 2 * SLICE;

  // ==========================================================================
  // Stage 1: slice products
  // ==========================================================================

  logic signed [SLICE:0]        low_slice;
  logic signed [SLICE:0]        mid_slice;
  logic signed [TOP_W-1:0]      top_slice;
  logic signed [A_W+SLICE:0]    low_product;
  logic signed [A_W+SLICE:0]    mid_product;
  logic signed [A_W+TOP_W-1:0]  top_product;

  assign low_slice = $signed({1'b0, b[SLICE-1:0]});
  assign mid_slice = $signed({1'b0, b[2*SLICE-1:SLICE]});
  assign top_slice = b[B_W-1:2*SLICE];

  always_ff @(posedge clk) begin
    low_product <= a * low_slice;
    mid_product <= a * mid_slice;
    top_product <= a * top_slice;
  end

  // ==========================================================================
  // Stage 2: sum
  // ==========================================================================

  logic signed [A_W+B_W-1:0] low_term;
  logic signed [A_W+B_W-1:0] mid_term;
  logic signed [A_W+B_W-1:0] top_term;

  assign low_term = (A_W+B_W)'(low_product);
  assign mid_term = (A_W+B_W)'(mid_product) <<< SLICE;
  assign top_term = (A_W+B_W)'(top_product) <<< (2 * SLICE);

  always_ff @(posedge clk) begin
    p <= low_term + mid_term + top_term;
  end

endmodule
