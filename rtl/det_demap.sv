// ============================================================================
// det_demap.sv : max-log demapper of the extrinsic means
// ============================================================================

module det_demap (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   cfg_mod,

  input  logic         mu_valid,
  input  logic [35:0]  mu_data,
  input  logic [23:0]  mu_gain,

  output logic         sym_valid,
  output logic [63:0]  sym_llr
);

  logic [13:0] scale_c;

  always_comb begin
    case (cfg_mod)
      2'd0:    scale_c = 14'd11585;
      2'd1:    scale_c = 14'd5181;
      2'd2:    scale_c = 14'd2528;
      default: scale_c = 14'd1257;
    endcase
  end

  function automatic logic [7:0] sat8(input logic signed [43:0] value);
    if (value > 44'sd127) begin
      sat8 = 8'h7F;
    end else if (value < -44'sd128) begin
      sat8 = 8'h80;
    end else begin
      sat8 = value[7:0];
    end
  endfunction

  // ==========================================================================
  // Bit functions, one bit of each part per cycle
  // ==========================================================================

  logic               active;
  logic [1:0]         bit_index;
  logic signed [18:0] f_re;
  logic signed [18:0] f_im;
  logic [23:0]        gain;
  logic [16:0]        level;

  // Offset of the next bit function, C << (m - 1 - j)
  assign level = 17'(scale_c) << (cfg_mod - bit_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (mu_valid) begin
      active <= 1'b1;
    end else if (active && bit_index == cfg_mod) begin
      active <= 1'b0;
    end
    if (mu_valid) begin
      f_re      <= 19'($signed(mu_data[17:0]));
      f_im      <= 19'($signed(mu_data[35:18]));
      gain      <= mu_gain;
      bit_index <= 2'd0;
    end else if (active) begin
      f_re      <= f_re[18] ? $signed({2'b00, level}) + f_re : $signed({2'b00, level}) - f_re;
      f_im      <= f_im[18] ? $signed({2'b00, level}) + f_im : $signed({2'b00, level}) - f_im;
      bit_index <= bit_index + 2'd1;
    end
  end

  logic signed [18:0] m_re;
  logic signed [18:0] m_im;
  logic signed [24:0] m_gain;
  logic [2:0]         mv;
  logic [1:0]         mj   [3];
  logic [2:0]         mlast;

  always_ff @(posedge clk) begin
    m_re   <= f_re;
    m_im   <= f_im;
    m_gain <= $signed({1'b0, gain});
    if (rst) begin
      mv <= '0;
    end else begin
      mv <= {mv[1:0], active};
    end
    mj[0]    <= bit_index;
    mj[1]    <= mj[0];
    mj[2]    <= mj[1];
    mlast    <= {mlast[1:0], bit_index == cfg_mod};
  end

  logic signed [43:0] p_re;
  logic signed [43:0] p_im;

  det_mul #(.A_W(19), .B_W(25)) u_mul_re (.clk(clk), .a(m_re), .b(m_gain), .p(p_re));
  det_mul #(.A_W(19), .B_W(25)) u_mul_im (.clk(clk), .a(m_im), .b(m_gain), .p(p_im));

  // ==========================================================================
  // LLR collection
  // ==========================================================================

  logic [63:0] llr_acc;

  always_ff @(posedge clk) begin
    logic [63:0] next;
    next = llr_acc;
    if (mv[2]) begin
      if (mj[2] == 2'd0) begin
        next = 64'd0;
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (mj[2] == 2'(pair)) begin
          next[16*pair +: 8]     = sat8(p_re >>> 18);
          next[16*pair + 8 +: 8] = sat8(p_im >>> 18);
        end
      end
      llr_acc <= next;
    end
    if (rst) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= mv[2] && mlast[2];
    end
    if (mv[2] && mlast[2]) begin
      sym_llr <= next;
    end
  end

endmodule
