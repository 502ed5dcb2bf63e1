// ============================================================================
// pnl_lane.sv : pipelined complex MAC lane with accumulators
// ============================================================================

module pnl_lane
  import det_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [255:0]        row,
  input  logic [31:0]         shared_b,
  input  logic                op_valid,
  input  logic [3:0]          a_sel,
  input  logic [3:0]          b_sel,
  input  logic                op_conj,
  input  logic                op_gram,
  input  logic                op_first,
  input  logic                op_last,

  output logic                res_valid,
  output logic                res_gram,
  output logic [2*ACC_W-1:0]  res_data
);

  localparam int PROD_W     = 36;

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_comb begin
    if (a_sel[3]) begin
      a_re = row[64*INDEX +: 18];
      a_im = row[64*INDEX+32 +: 18];
    end else begin
      a_re = 18'(signed'(row[32*a_sel[2:0] +: 16]));
      a_im = 18'(signed'(row[32*a_sel[2:0]+16 +: 16]));
    end
  end

  always_comb begin
    if (b_sel[3]) begin
      b_re = shared_b[15:0];
      b_im = shared_b[31:16];
    end else begin
      b_re = row[32*b_sel[2:0] +: 16];
      b_im = row[32*b_sel[2:0]+16 +: 16];
    end
  end

  // ==========================================================================
  // Stage 1: operand registers
  // ==========================================================================

  // The sign of the imaginary operand is applied here, so that the later
  // stages only add: conj(a) b has a_im with + in the real part and - in the
  // imaginary part, a b the reverse. Nineteen bits hold the negated -2^17.
  logic signed [17:0] s1_a_re;
  logic signed [18:0] s1_a_im_re;
  logic signed [18:0] s1_a_im_im;
  logic signed [15:0] s1_b_re;
  logic signed [15:0] s1_b_im;
  logic               s1_valid;
  logic               s1_gram;
  logic               s1_first;
  logic               s1_last;

  always_ff @(posedge clk) begin
    s1_a_re  <= a_re;
    s1_b_re  <= b_re;
    s1_b_im  <= b_im;
    if (op_conj) begin
      s1_a_im_re <= 19'(a_im);
      s1_a_im_im <= -19'(a_im);
    end else begin
      s1_a_im_re <= -19'(a_im);
      s1_a_im_im <= 19'(a_im);
    end
    s1_gram  <= op_gram;
    s1_first <= op_first;
    s1_last  <= op_last;
  end

  // ==========================================================================
  // Stage 2: partial products
  // ==========================================================================

  // Each 19 x 16 product is split into four slices of the second factor, so
  // a stage holds one 19 x 5 multiplier deep. Slice 3 carries the sign.
  localparam int SLICES  = 4;
  localparam int SLICE_W = 4;
  localparam int PART_W  = 24;

  function automatic logic signed [PART_W-1:0] mul_slice(input logic signed [18:0] a, input logic [15:0] b, input int slice);
    if (slice == SLICES - 1) begin
      mul_slice = a * signed'(b[15:SLICE_W*(SLICES-1)]);
    end else begin
      mul_slice = a * signed'({1'b0, b[SLICE_W*slice +: SLICE_W]});
    end
  endfunction

  logic signed [PART_W-1:0] s2_rr [SLICES];
  logic signed [PART_W-1:0] s2_ii [SLICES];
  logic signed [PART_W-1:0] s2_ri [SLICES];
  logic signed [PART_W-1:0] s2_ir [SLICES];
  logic                     s2_valid;
  logic                     s2_gram;
  logic                     s2_first;
  logic                     s2_last;

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLICES; c++) begin
      s2_rr[c] <= mul_slice(19'(s1_a_re), s1_b_re, c);
      s2_ii[c] <= mul_slice(s1_a_im_re, s1_b_im, c);
      s2_ri[c] <= mul_slice(19'(s1_a_re), s1_b_im, c);
      s2_ir[c] <= mul_slice(s1_a_im_im, s1_b_re, c);
    end
    s2_gram  <= s1_gram;
    s2_first <= s1_first;
    s2_last  <= s1_last;
  end

  // ==========================================================================
  // Stage 3: real products
  // ==========================================================================

  logic signed [PROD_W-1:0] s3_rr;
  logic signed [PROD_W-1:0] s3_ii;
  logic signed [PROD_W-1:0] s3_ri;
  logic signed [PROD_W-1:0] s3_ir;
  logic                     s3_valid;
  logic                     s3_gram;
  logic                     s3_first;
  logic                     s3_last;

  function automatic logic signed [PROD_W-1:0] join_slices(input logic signed [PART_W-1:0] part [SLICES]);
    join_slices = '0;
    for (int c = 0; c < SLICES; c++) begin
      join_slices = join_slices + (PROD_W'(part[c]) <<< (SLICE_W * c));
    end
  endfunction

  always_ff @(posedge clk) begin
    s3_rr    <= join_slices(s2_rr);
    s3_ii    <= join_slices(s2_ii);
    s3_ri    <= join_slices(s2_ri);
    s3_ir    <= join_slices(s2_ir);
    s3_gram  <= s2_gram;
    s3_first <= s2_first;
    s3_last  <= s2_last;
  end

  // ==========================================================================
  // Stage 4: complex product
  // ==========================================================================

  logic signed [PROD_W-1:0] s4_re;
  logic signed [PROD_W-1:0] s4_im;
  logic                     s4_valid;
  logic                     s4_gram;
  logic                     s4_last;
  logic                     s4_take_mf;
  logic                     s4_take_gram;

  // Accumulator selects, decoded a stage early
  always_ff @(posedge clk) begin
    s4_re        <= s3_rr + s3_ii;
    s4_im        <= s3_ri + s3_ir;
    s4_gram      <= s3_gram;
    s4_last      <= s3_last;
    s4_take_mf   <= ~s3_first & ~s3_gram;
    s4_take_gram <= ~s3_first & s3_gram;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // ==========================================================================
  // Stage 5: accumulation
  // ==========================================================================

  // A Gram operation accumulates into acc[1]. Matched-filter and residual
  // operations alternate between two outputs, so acc[0] holds the other one.
  logic [2*ACC_W-1:0] acc [2];
  logic [2*ACC_W-1:0] acc_in;
  logic [ACC_W-1:0]   sum_re;
  logic [ACC_W-1:0]   sum_im;
  logic               acc_op;

  assign acc_op = s4_valid;
  assign acc_in = (acc[0] & {(2*ACC_W){s4_take_mf}}) | (acc[1] & {(2*ACC_W){s4_take_gram}});
  assign sum_re = acc_in[ACC_W-1:0] + ACC_W'(s4_re);
  assign sum_im = acc_in[2*ACC_W-1:ACC_W] + ACC_W'(s4_im);

  logic acc_clk;

  clk_gate u_acc_gate (
    .clk     (clk),
    .en      (acc_op | rst),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc[1] <= {sum_im, sum_re};
    if (!s4_gram) begin
      acc[0] <= acc[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= acc_op & s4_last;
    end
  end

  always_ff @(posedge clk) begin
    res_gram <= s4_gram;
  end

  assign res_data = acc[1];

endmodule
