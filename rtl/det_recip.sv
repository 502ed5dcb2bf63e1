// ============================================================================
// det_recip.sv : pipelined reciprocal shared by LDL and extrinsic
// ============================================================================

module det_recip (
  input  logic        clk,
  input  logic        rst,

  input  logic        ldl_req_valid,
  input  logic [23:0] ldl_req_value,
  input  logic [3:0]  ldl_req_tag,

  input  logic        extr_req_valid,
  input  logic [23:0] extr_req_value,
  input  logic [3:0]  extr_req_tag,
  output logic        extr_req_ready,

  output logic        ldl_resp_valid,
  output logic        extr_resp_valid,
  output logic [3:0]  resp_tag,
  output logic [23:0] resp_q,
  output logic [4:0]  resp_p
);

  localparam int STEPS = 12;

  // ==========================================================================
  // Arbiter, LDL first
  // ==========================================================================

  logic        in_valid;
  logic        in_owner;
  logic [3:0]  in_tag;
  logic [23:0] in_value;

  assign extr_req_ready = !ldl_req_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ldl_req_valid || extr_req_valid;
    end
    in_owner <= !ldl_req_valid;
    in_tag   <= ldl_req_valid ? ldl_req_tag : extr_req_tag;
    in_value <= ldl_req_valid ? ldl_req_value : extr_req_value;
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================

  logic [4:0]  lead;
  logic [23:0] mantissa;

  always_comb begin
    lead = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (in_value[i]) begin
        lead = 5'(i);
      end
    end
  end

  assign mantissa = in_value << (5'd23 - lead);

  logic        norm_valid;
  logic        norm_owner;
  logic [3:0]  norm_tag;
  logic [4:0]  norm_p;
  logic [23:0] norm_m;
  logic        norm_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= in_valid;
    end
    norm_owner <= in_owner;
    norm_tag   <= in_tag;
    norm_p     <= lead;
    norm_m     <= mantissa;
    norm_zero  <= (in_value == 24'd0);
  end

  // ==========================================================================
  // Divisor multiples
  // ==========================================================================

  logic [STEPS:0]       st_valid;
  logic [STEPS:0]       st_owner;
  logic [3:0]           st_tag      [STEPS+1];
  logic [4:0]           st_p        [STEPS+1];
  logic                 st_special  [STEPS+1];
  logic [23:0]          st_m        [STEPS+1];
  logic [25:0]          st_m3       [STEPS+1];
  logic [24:0]          st_rem      [STEPS+1];
  logic [23:0]          st_q        [STEPS+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid[0] <= 1'b0;
    end else begin
      st_valid[0] <= norm_valid;
    end
    st_owner[0]   <= norm_owner;
    st_tag[0]     <= norm_tag;
    st_p[0]       <= norm_zero ? 5'd0 : norm_p;
    st_special[0] <= norm_zero || (norm_m == 24'h800000);
    st_m[0]       <= norm_m;
    st_m3[0]      <= {2'b00, norm_m} + {1'b0, norm_m, 1'b0};
    st_rem[0]     <= 25'h0800000;
    st_q[0]       <= 24'd0;
  end

  // ==========================================================================
  // Radix-4 restoring division of 2^47 by the mantissa
  // ==========================================================================

  // The remainder stays below the mantissa, so the digit is at most 3.
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    logic [26:0] shifted;
    // Bit 25 of a difference is zero whenever it is selected
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] diff_1;
    logic [26:0] diff_2;
    logic [26:0] diff_3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    logic [24:0] rem_next;

    assign shifted = {st_rem[s], 2'b00};
    assign diff_1  = shifted - {3'b000, st_m[s]};
    assign diff_2  = shifted - {2'b00, st_m[s], 1'b0};
    assign diff_3  = shifted - {1'b0, st_m3[s]};

    always_comb begin
      if (!diff_3[26]) begin
        digit    = 2'd3;
        rem_next = diff_3[24:0];
      end else if (!diff_2[26]) begin
        digit    = 2'd2;
        rem_next = diff_2[24:0];
      end else if (!diff_1[26]) begin
        digit    = 2'd1;
        rem_next = diff_1[24:0];
      end else begin
        digit    = 2'd0;
        rem_next = shifted[24:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        st_valid[s+1] <= 1'b0;
      end else begin
        st_valid[s+1] <= st_valid[s];
      end
      st_owner[s+1]   <= st_owner[s];
      st_tag[s+1]     <= st_tag[s];
      st_p[s+1]       <= st_p[s];
      st_special[s+1] <= st_special[s];
      st_m[s+1]       <= st_m[s];
      st_m3[s+1]      <= st_m3[s];
      st_rem[s+1]     <= rem_next;
      st_q[s+1]       <= {st_q[s][21:0], digit};
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  assign ldl_resp_valid  = st_valid[STEPS] && !st_owner[STEPS];
  assign extr_resp_valid = st_valid[STEPS] && st_owner[STEPS];
  assign resp_tag        = st_tag[STEPS];
  assign resp_p          = st_p[STEPS];
  assign resp_q          = st_special[STEPS] ? 24'hFFFFFF : st_q[STEPS];

endmodule
