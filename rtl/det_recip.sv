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

  // Six radix-4 stages, passed twice
  localparam int STAGES = 6;

  // Sum of 27 bits in three blocks of 9, the upper two formed for both
  // carries and selected. The blocks are kept apart so that no carry chain
  // is longer than 9 bits, whatever adder synthesis builds.
  function automatic logic [26:0] add_select(input logic [26:0] a,
                                             input logic [26:0] b,
                                             input logic        carry);
    logic [9:0] low;
    logic [9:0] mid_0;
    logic [9:0] mid_1;
    logic [8:0] high_0;
    logic [8:0] high_1;
    logic [9:0] mid;
    logic [8:0] high;
    low    = {1'b0, a[8:0]} + {1'b0, b[8:0]} + 10'(carry);
    mid_0  = {1'b0, a[17:9]} + {1'b0, b[17:9]};
    mid_1  = {1'b0, a[17:9]} + {1'b0, b[17:9]} + 10'd1;
    high_0 = a[26:18] + b[26:18];
    high_1 = a[26:18] + b[26:18] + 9'd1;
    mid    = low[9] ? mid_1 : mid_0;
    high   = mid[9] ? high_1 : high_0;
    add_select = {high, mid[8:0], low[8:0]};
  endfunction

  // ==========================================================================
  // Arbiter, LDL first
  // ==========================================================================

  // New requests enter the stages only in every other cycle, and a request
  // that returns for its second pass takes the cycles between them. An LDL
  // request in the wrong cycle waits one cycle in the late register, which
  // is enough because the LDL never requests in two consecutive cycles.
  logic        phase;
  logic        late_valid;
  logic [3:0]  late_tag;
  logic [23:0] late_value;
  logic        ldl_now;
  logic        in_valid;
  logic        in_owner;
  logic [3:0]  in_tag;
  logic [23:0] in_value;

  assign extr_req_ready = !phase && !ldl_req_valid && !late_valid;
  assign ldl_now        = (ldl_req_valid && !phase) || late_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= 1'b0;
      late_valid <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      phase      <= !phase;
      late_valid <= ldl_req_valid && phase;
      in_valid   <= ldl_now || (extr_req_valid && extr_req_ready);
    end
    late_tag   <= ldl_req_tag;
    late_value <= ldl_req_value;
    in_owner   <= !ldl_now;
    if (late_valid) begin
      in_tag   <= late_tag;
      in_value <= late_value;
    end else if (ldl_req_valid) begin
      in_tag   <= ldl_req_tag;
      in_value <= ldl_req_value;
    end else begin
      in_tag   <= extr_req_tag;
      in_value <= extr_req_value;
    end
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
  // Divisor multiples and the return path
  // ==========================================================================

  logic [STAGES:0]      st_valid;
  logic [STAGES:0]      st_pass;
  logic [STAGES:0]      st_owner;
  logic [3:0]           st_tag      [STAGES+1];
  logic [4:0]           st_p        [STAGES+1];
  logic                 st_special  [STAGES+1];
  logic [23:0]          st_m        [STAGES+1];
  logic [24:0]          st_rem      [STAGES+1];
  logic [23:0]          st_q        [STAGES+1];

  logic                 back_valid;
  logic                 back_owner;
  logic [3:0]           back_tag;
  logic [4:0]           back_p;
  logic                 back_special;
  logic [23:0]          back_m;
  logic [24:0]          back_rem;
  logic [23:0]          back_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= st_valid[STAGES] && !st_pass[STAGES];
    end
    back_owner   <= st_owner[STAGES];
    back_tag     <= st_tag[STAGES];
    back_p       <= st_p[STAGES];
    back_special <= st_special[STAGES];
    back_m       <= st_m[STAGES];
    back_rem     <= st_rem[STAGES];
    back_q       <= st_q[STAGES];
  end

  // The first stage takes a returning request or a new one, never both
  always_comb begin
    if (back_valid) begin
      st_valid[0]   = 1'b1;
      st_pass[0]    = 1'b1;
      st_owner[0]   = back_owner;
      st_tag[0]     = back_tag;
      st_p[0]       = back_p;
      st_special[0] = back_special;
      st_m[0]       = back_m;
      st_rem[0]     = back_rem;
      st_q[0]       = back_q;
    end else begin
      st_valid[0]   = norm_valid;
      st_pass[0]    = 1'b0;
      st_owner[0]   = norm_owner;
      st_tag[0]     = norm_tag;
      st_p[0]       = norm_zero ? 5'd0 : norm_p;
      st_special[0] = norm_zero || (norm_m == 24'h800000);
      st_m[0]       = norm_m;
      st_rem[0]     = 25'h0800000;
      st_q[0]       = 24'd0;
    end
  end

  // ==========================================================================
  // Radix-4 restoring division of 2^47 by the mantissa
  // ==========================================================================

  // The remainder stays below the mantissa, so the digit is at most 3.
  // Every difference adds the complements, and the one by three times the
  // mantissa reduces its three rows to two first.
  for (genvar s = 0; s < STAGES; s++) begin : g_step
    logic [26:0] shifted;
    logic [26:0] minus_1;
    logic [26:0] minus_2;
    logic [26:0] row_sum;
    logic [25:0] row_carry;
    // Bit 25 of a difference is zero whenever it is selected
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] diff_1;
    logic [26:0] diff_2;
    logic [26:0] diff_3;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    logic [24:0] rem_next;

    assign shifted   = {st_rem[s], 2'b00};
    assign minus_1   = ~{3'b000, st_m[s]};
    assign minus_2   = ~{2'b00, st_m[s], 1'b0};
    assign row_sum   = shifted ^ minus_1 ^ minus_2;
    assign row_carry = 26'((shifted & minus_1) | (shifted & minus_2) | (minus_1 & minus_2));
    assign diff_1    = add_select(shifted, minus_1, 1'b1);
    assign diff_2    = add_select(shifted, minus_2, 1'b1);
    assign diff_3    = add_select(row_sum, {row_carry, 1'b1}, 1'b1);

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
      st_pass[s+1]    <= st_pass[s];
      st_owner[s+1]   <= st_owner[s];
      st_tag[s+1]     <= st_tag[s];
      st_p[s+1]       <= st_p[s];
      st_special[s+1] <= st_special[s];
      st_m[s+1]       <= st_m[s];
      st_rem[s+1]     <= rem_next;
      st_q[s+1]       <= {st_q[s][21:0], digit};
    end
  end

  // The late register holds one request only
  ldl_spacing: assert property (@(posedge clk) disable iff (rst)
    ldl_req_valid |=> !ldl_req_valid);

  // ==========================================================================
  // Response
  // ==========================================================================

  assign ldl_resp_valid  = st_valid[STAGES] && st_pass[STAGES] && !st_owner[STAGES];
  assign extr_resp_valid = st_valid[STAGES] && st_pass[STAGES] && st_owner[STAGES];
  assign resp_tag        = st_tag[STAGES];
  assign resp_p          = st_p[STAGES];
  assign resp_q          = st_special[STAGES] ? 24'hFFFFFF : st_q[STAGES];

endmodule
