// ============================================================================
// det_ldl.sv : LDL factorization and posterior variances
// ============================================================================

module det_ldl (
  input  logic           clk,
  input  logic           rst,

  input  logic [23:0]    cfg_n0,
  input  logic           first_pass,

  input  logic           gram_valid,
  input  logic [47:0]    gram_data,
  input  logic [287:0]   prior_e,
  output logic [1:0]     factor_free,

  output logic           ldl_req_valid,
  output logic [23:0]    ldl_req_value,
  output logic [3:0]     ldl_req_tag,
  input  logic           ldl_resp_valid,
  input  logic [3:0]     resp_tag,
  input  logic [23:0]    resp_q,
  input  logic [4:0]     resp_p,

  output logic [2015:0]  factor_l,
  output logic [383:0]   factor_q,
  output logic [79:0]    factor_p,
  output logic [1:0]     slot_ready,
  output logic [1:0]     slot_first,
  input  logic           slot_take,
  input  logic           slot_done,
  input  logic           slot_done_slot,

  output logic           pv_valid,
  output logic           pv_slot,
  output logic [2:0]     pv_index,
  output logic [23:0]    pv_value,
  output logic [23:0]    pv_ie
);

  // ==========================================================================
  // Index maps
  // ==========================================================================

  // Lower triangle with diagonal by columns, as the GRAM words arrive
  function automatic logic [5:0] pos36(input logic [2:0] i, input logic [2:0] j);
    logic [5:0] col;
    col   = 6'(j) * 6'd8 - ((6'(j) * (6'(j) - 6'd1)) >> 1);
    pos36 = col + 6'(i) - 6'(j);
  endfunction

  // Strict lower triangle by columns
  function automatic logic [4:0] pos28(input logic [2:0] i, input logic [2:0] j);
    logic [5:0] col;
    col   = 6'(j) * 6'd7 - ((6'(j) * (6'(j) - 6'd1)) >> 1);
    pos28 = 5'(col + 6'(i) - 6'(j) - 6'd1);
  endfunction

  // Diagonal entries of the working array, whose imaginary part is never used
  function automatic logic diag36(input logic [5:0] index);
    case (index)
      6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35: diag36 = 1'b1;
      default:                                            diag36 = 1'b0;
    endcase
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [55:0] value);
    if (value > 56'sd8388607) begin
      sat24 = 24'sd8388607;
    end else if (value < -56'sd8388608) begin
      sat24 = -24'sd8388608;
    end else begin
      sat24 = 24'(value);
    end
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [55:0] value);
    if (value > 56'sd131071) begin
      sat18 = 18'sd131071;
    end else if (value < -56'sd131072) begin
      sat18 = -18'sd131072;
    end else begin
      sat18 = 18'(value);
    end
  endfunction

  function automatic logic signed [26:0] sat27(input logic signed [55:0] value);
    if (value > 56'sd67108863) begin
      sat27 = 27'sd67108863;
    end else if (value < -56'sd67108864) begin
      sat27 = -27'sd67108864;
    end else begin
      sat27 = 27'(value);
    end
  endfunction

  function automatic logic [23:0] usat24(input logic signed [55:0] value);
    if (value > 56'sd16777215) begin
      usat24 = 24'hFFFFFF;
    end else if (value < 56'sd0) begin
      usat24 = 24'd0;
    end else begin
      usat24 = 24'(value);
    end
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic signed [23:0] work_re [36];
  logic signed [23:0] work_im [36];
  logic signed [17:0] l_re    [2][28];
  logic signed [17:0] l_im    [2][28];
  logic [23:0]        q_d     [2][8];
  logic [4:0]         p_d     [2][8];
  logic [23:0]        q_e     [8];
  logic [4:0]         p_e     [8];
  logic [7:0]         e_ok;
  logic [23:0]        noise   [8];

  logic [35:0] work_pend;
  logic [27:0] l_pend;
  logic [7:0]  d_pend;
  logic [7:0]  n_pend;

  for (genvar s = 0; s < 2; s++) begin : g_out_slot
    for (genvar e = 0; e < 28; e++) begin : g_out_l
      assign factor_l[36*(28*s+e) +: 36] = {l_im[s][e], l_re[s][e]};
    end
    for (genvar k = 0; k < 8; k++) begin : g_out_d
      assign factor_q[24*(8*s+k) +: 24] = q_d[s][k];
      assign factor_p[5*(8*s+k) +: 5]   = p_d[s][k];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    PH_IDLE,
    PH_LOAD,
    PH_AD,
    PH_D,
    PH_V,
    PH_L,
    PH_N,
    PH_BAR1,
    PH_X,
    PH_SQ,
    PH_P,
    PH_BAR2
  } phase_t;

  typedef enum logic [1:0] {
    SRC_WORK,
    SRC_N0,
    SRC_ONE,
    SRC_T
  } a_src_t;

  typedef enum logic [2:0] {
    BSRC_L,
    BSRC_QE,
    BSRC_QD,
    BSRC_ND,
    BSRC_SAME,
    BSRC_ZERO
  } b_src_t;

  typedef enum logic [2:0] {
    FIN_AD,
    FIN_D,
    FIN_V,
    FIN_L,
    FIN_N,
    FIN_X,
    FIN_SQ,
    FIN_P
  } fin_t;

  phase_t     phase;
  logic [2:0] ci;
  logic [2:0] cj;
  logic [2:0] ck;
  logic       slot;
  logic       busy;
  logic       pipe_empty;
  logic [5:0] load_count;
  logic [3:0] e_issue;
  logic       e_gap;
  logic       first_latched;
  logic [1:0] used;

  // Current operation
  logic       op_valid;
  a_src_t     op_a;
  b_src_t     op_b;
  logic [5:0] op_a_index;
  logic [4:0] op_l_index;
  logic [2:0] op_b_index;
  logic       op_conj;
  logic       op_first;
  logic       op_last;
  fin_t       op_fin;
  logic [5:0] op_dst;
  logic [2:0] op_col;
  logic [5:0] op_shift;
  logic       op_base_check;

  always_comb begin
    op_valid      = 1'b0;
    op_a          = SRC_WORK;
    op_b          = BSRC_L;
    op_a_index    = 6'd0;
    op_l_index    = 5'd0;
    op_b_index    = 3'd0;
    op_conj       = 1'b0;
    op_first      = 1'b1;
    op_last       = 1'b1;
    op_fin        = FIN_AD;
    op_dst        = 6'd0;
    op_col        = cj;
    op_shift      = 6'd14;
    op_base_check = 1'b0;
    case (phase)
      PH_AD: begin
        op_valid   = 1'b1;
        op_a       = SRC_N0;
        op_b       = BSRC_QE;
        op_b_index = ck;
        op_fin     = FIN_AD;
        op_dst     = pos36(ck, ck);
        op_shift   = 6'd8 + 6'(p_e[ck]);
      end
      PH_D: begin
        op_valid      = 1'b1;
        op_a_index    = pos36(cj, ck);
        op_l_index    = pos28(cj, ck);
        op_b          = (cj == 3'd0) ? BSRC_ZERO : BSRC_L;
        op_conj       = 1'b1;
        op_first      = ck == 3'd0;
        op_last       = (cj == 3'd0) || (ck == cj - 3'd1);
        op_fin        = FIN_D;
        op_dst        = pos36(cj, cj);
        op_base_check = 1'b1;
      end
      PH_V: begin
        op_valid   = 1'b1;
        op_a_index = pos36(cj, ck);
        op_l_index = pos28(ci, ck);
        op_conj    = 1'b1;
        op_first   = ck == 3'd0;
        op_last    = ck == cj - 3'd1;
        op_fin     = FIN_V;
        op_dst     = pos36(ci, cj);
      end
      PH_L: begin
        op_valid   = 1'b1;
        op_a_index = pos36(ci, cj);
        op_b       = BSRC_QD;
        op_b_index = cj;
        op_fin     = FIN_L;
        op_dst     = 6'(pos28(ci, cj));
        op_shift   = 6'd10 + 6'(p_d[slot][cj]);
      end
      PH_N: begin
        op_valid   = 1'b1;
        op_a       = SRC_N0;
        op_b       = BSRC_QD;
        op_b_index = cj;
        op_fin     = FIN_N;
        op_dst     = 6'(cj);
        op_shift   = 6'd8 + 6'(p_d[slot][cj]);
      end
      PH_X: begin
        op_valid   = 1'b1;
        op_a       = (ck == cj) ? SRC_ONE : SRC_WORK;
        op_a_index = pos36(ck, cj);
        op_l_index = pos28(ci, ck);
        op_first   = ck == cj;
        op_last    = ck == ci - 3'd1;
        op_fin     = FIN_X;
        op_dst     = pos36(ci, cj);
      end
      PH_SQ: begin
        op_valid   = 1'b1;
        op_a_index = pos36(ci, ck);
        op_b       = BSRC_SAME;
        op_conj    = 1'b1;
        op_fin     = FIN_SQ;
        op_dst     = pos36(ci, ck);
      end
      PH_P: begin
        op_valid   = 1'b1;
        op_a       = (ci == ck) ? SRC_ONE : SRC_T;
        op_a_index = pos36(ci, ck);
        op_b       = BSRC_ND;
        op_b_index = ci;
        op_first   = ci == ck;
        op_last    = ci == 3'd7;
        op_fin     = FIN_P;
        op_dst     = 6'(ck);
      end
      default: begin
      end
    endcase
  end

  // Hazards against results still in the pipeline
  logic hazard;

  always_comb begin
    hazard = 1'b0;
    if ((op_a == SRC_WORK || op_a == SRC_T) && work_pend[op_a_index]) begin
      hazard = 1'b1;
    end
    if (op_b == BSRC_L && l_pend[op_l_index]) begin
      hazard = 1'b1;
    end
    if (op_b == BSRC_QE && !e_ok[op_b_index]) begin
      hazard = 1'b1;
    end
    if (op_b == BSRC_QD && d_pend[op_b_index]) begin
      hazard = 1'b1;
    end
    if (op_b == BSRC_ND && n_pend[op_b_index]) begin
      hazard = 1'b1;
    end
    if (op_base_check && work_pend[op_dst]) begin
      hazard = 1'b1;
    end
    if ((phase == PH_L || phase == PH_N) && d_pend[cj]) begin
      hazard = 1'b1;
    end
  end

  logic issue;

  assign issue = op_valid && !hazard;

  // Loop counters
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_IDLE;
      busy  <= 1'b0;
      ci    <= 3'd0;
      cj    <= 3'd0;
      ck    <= 3'd0;
    end else begin
      case (phase)
        PH_IDLE: begin
          if (gram_valid) begin
            phase <= PH_LOAD;
            busy  <= 1'b1;
          end
        end
        PH_LOAD: begin
          if (load_count == 6'd36 && !slot_ready[slot]) begin
            phase <= PH_AD;
            ck    <= 3'd0;
          end
        end
        PH_AD: begin
          if (issue) begin
            ck <= ck + 3'd1;
            if (ck == 3'd7) begin
              phase <= PH_D;
              cj    <= 3'd0;
              ck    <= 3'd0;
            end
          end
        end
        PH_D: begin
          if (issue) begin
            ck <= ck + 3'd1;
            if (op_last) begin
              ck <= 3'd0;
              ci <= cj + 3'd1;
              if (cj == 3'd0 || cj == 3'd7) begin
                phase <= (cj == 3'd7) ? PH_N : PH_L;
              end else begin
                phase <= PH_V;
              end
            end
          end
        end
        PH_V: begin
          if (issue) begin
            ck <= ck + 3'd1;
            if (op_last) begin
              ck <= 3'd0;
              ci <= ci + 3'd1;
              if (ci == 3'd7) begin
                phase <= PH_L;
                ci    <= cj + 3'd1;
              end
            end
          end
        end
        PH_L: begin
          if (issue) begin
            ci <= ci + 3'd1;
            if (ci == 3'd7) begin
              phase <= PH_N;
            end
          end
        end
        PH_N: begin
          if (issue) begin
            ck <= 3'd0;
            if (cj == 3'd7) begin
              phase <= PH_BAR1;
            end else begin
              phase <= PH_D;
              cj    <= cj + 3'd1;
            end
          end
        end
        PH_BAR1: begin
          if (pipe_empty && d_pend == 8'd0) begin
            phase <= PH_X;
            ci    <= 3'd1;
            cj    <= 3'd0;
            ck    <= 3'd0;
          end
        end
        PH_X: begin
          if (issue) begin
            ck <= ck + 3'd1;
            if (op_last) begin
              cj <= cj + 3'd1;
              ck <= cj + 3'd1;
              if (cj == ci - 3'd1) begin
                cj <= 3'd0;
                ck <= 3'd0;
                ci <= ci + 3'd1;
                if (ci == 3'd7) begin
                  phase <= PH_SQ;
                  ck    <= 3'd0;
                  ci    <= 3'd1;
                end
              end
            end
          end
        end
        PH_SQ: begin
          if (issue) begin
            ci <= ci + 3'd1;
            if (ci == 3'd7) begin
              ck <= ck + 3'd1;
              ci <= ck + 3'd2;
              if (ck == 3'd6) begin
                phase <= PH_P;
                ck    <= 3'd0;
                ci    <= 3'd0;
              end
            end
          end
        end
        PH_P: begin
          if (issue) begin
            ci <= ci + 3'd1;
            if (ci == 3'd7) begin
              ck <= ck + 3'd1;
              ci <= ck + 3'd1;
              if (ck == 3'd7) begin
                phase <= PH_BAR2;
              end
            end
          end
        end
        PH_BAR2: begin
          if (pipe_empty) begin
            phase <= PH_IDLE;
            busy  <= 1'b0;
          end
        end
        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Gram load and prior variance reciprocals
  // ==========================================================================

  logic [17:0] e_value;

  assign e_value = first_latched ? 18'd65536 : prior_e[18*(8*int'(slot)+int'(e_issue[2:0])) +: 18];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot       <= 1'b1;
      load_count <= 6'd0;
      e_issue    <= 4'd8;
      e_gap      <= 1'b0;
    end else begin
      if (phase == PH_IDLE && gram_valid) begin
        slot       <= !slot;
        load_count <= 6'd1;
        e_issue    <= 4'd0;
        e_gap      <= 1'b0;
      end else if (phase == PH_LOAD && gram_valid && load_count != 6'd36) begin
        load_count <= load_count + 6'd1;
      end
      // The reciprocal takes no requests in two consecutive cycles
      if (!e_issue[3]) begin
        e_gap <= !e_gap;
        if (e_gap) begin
          e_issue <= e_issue + 4'd1;
        end
      end
    end
    if (phase == PH_IDLE && gram_valid) begin
      first_latched <= first_pass;
    end
  end

  // ==========================================================================
  // Operand read
  // ==========================================================================

  logic signed [24:0] o1_ar;
  logic signed [24:0] o1_ai;
  logic signed [24:0] o1_br;
  logic signed [17:0] o1_bi;

  always_ff @(posedge clk) begin
    logic signed [24:0] ar;
    logic signed [24:0] ai;
    case (op_a)
      SRC_WORK: begin
        ar = 25'(work_re[op_a_index]);
        ai = diag36(op_a_index) ? 25'sd0 : 25'(work_im[op_a_index]);
      end
      SRC_N0: begin
        ar = $signed({1'b0, cfg_n0});
        ai = 25'sd0;
      end
      SRC_ONE: begin
        ar = 25'sd16384;
        ai = 25'sd0;
      end
      default: begin
        ar = 25'(work_re[op_a_index]);
        ai = 25'sd0;
      end
    endcase
    o1_ar <= ar;
    o1_ai <= ai;
    case (op_b)
      BSRC_L: begin
        o1_br <= 25'(l_re[slot][op_l_index]);
        o1_bi <= l_im[slot][op_l_index];
      end
      BSRC_QE: begin
        o1_br <= $signed({1'b0, q_e[op_b_index]});
        o1_bi <= 18'sd0;
      end
      BSRC_QD: begin
        o1_br <= $signed({1'b0, q_d[slot][op_b_index]});
        o1_bi <= 18'sd0;
      end
      BSRC_ND: begin
        o1_br <= $signed({1'b0, noise[op_b_index]});
        o1_bi <= 18'sd0;
      end
      BSRC_SAME: begin
        o1_br <= ar;
        o1_bi <= 18'(ai);
      end
      default: begin
        o1_br <= 25'sd0;
        o1_bi <= 18'sd0;
      end
    endcase
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [5:0] pv;
  logic       m_conj  [6];
  logic       m_first [6];
  logic       m_last  [6];
  fin_t       m_fin   [6];
  logic [5:0] m_dst   [6];
  logic [2:0] m_col   [6];
  logic [5:0] m_shift [6];
  logic       m_real  [6];

  // A complex operation takes three products: br (ar -+ ai), ar (bi - br) and
  // ai (br + bi), the first with ar - ai for conj(a) b. An operation with a
  // real b uses the second and third products for ar br and ai br.
  logic signed [24:0] o2_a1;
  logic signed [17:0] o2_b1;
  logic signed [24:0] o2_a2;
  logic signed [24:0] o2_b2;
  logic signed [23:0] o2_a3;
  logic signed [24:0] o2_b3;

  always_ff @(posedge clk) begin
    o2_a1 <= m_conj[0] ? o1_ar - o1_ai : o1_ar + o1_ai;
    o2_b1 <= 18'(o1_br);
    o2_a2 <= o1_ar;
    o2_a3 <= 24'(o1_ai);
    if (m_real[0]) begin
      o2_b2 <= o1_br;
      o2_b3 <= o1_br;
    end else begin
      o2_b2 <= 25'(o1_bi) - o1_br;
      o2_b3 <= o1_br + 25'(o1_bi);
    end
  end

  logic signed [42:0] prod_1;
  logic signed [49:0] prod_2;
  logic signed [48:0] prod_3;

  det_mul #(.A_W(25), .B_W(18)) u_mul_1 (.clk(clk), .a(o2_a1), .b(o2_b1), .p(prod_1));
  det_mul #(.A_W(25), .B_W(25)) u_mul_2 (.clk(clk), .a(o2_a2), .b(o2_b2), .p(prod_2));
  det_mul #(.A_W(25), .B_W(24)) u_mul_3 (.clk(clk), .a(o2_b3), .b(o2_a3), .p(prod_3));

  // ==========================================================================
  // Operation pipeline: issue, sums, products, accumulate, shift, write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pv <= '0;
    end else begin
      pv <= {pv[4:0], issue};
    end
    m_conj[0]  <= op_conj;
    m_first[0] <= op_first;
    m_last[0]  <= op_last;
    m_fin[0]   <= op_fin;
    m_dst[0]   <= op_dst;
    m_col[0]   <= op_col;
    m_shift[0] <= op_shift;
    m_real[0]  <= op_b == BSRC_QE || op_b == BSRC_QD || op_b == BSRC_ND;
    for (int s = 1; s < 6; s++) begin
      m_conj[s]  <= m_conj[s-1];
      m_first[s] <= m_first[s-1];
      m_last[s]  <= m_last[s-1];
      m_fin[s]   <= m_fin[s-1];
      m_dst[s]   <= m_dst[s-1];
      m_col[s]   <= m_col[s-1];
      m_shift[s] <= m_shift[s-1];
      m_real[s]  <= m_real[s-1];
    end
  end

  assign pipe_empty = (pv == 6'd0) && !issue;

  // Accumulate, products of stage 3
  // Each product is selected by gating, not by a multiplexer after a sum, so
  // that the accumulator and the three products meet in one carry-save tree
  // ahead of a single carry-propagate add. A subtracted product is inverted
  // and its carry enters as a separate one.
  logic signed [55:0] acc_re;
  logic signed [55:0] acc_im;

  always_ff @(posedge clk) begin
    logic signed [55:0] base_acc_re;
    logic signed [55:0] base_acc_im;
    logic signed [55:0] re_1;
    logic signed [55:0] re_2;
    logic signed [55:0] re_3;
    logic signed [55:0] im_1;
    logic signed [55:0] im_2;
    logic signed [55:0] im_3;
    logic               re_carry;
    base_acc_re = m_first[3] ? 56'sd0 : acc_re;
    base_acc_im = m_first[3] ? 56'sd0 : acc_im;
    re_1        = m_real[3] ? 56'sd0 : 56'(prod_1);
    re_2        = m_real[3] ? 56'(prod_2) : 56'sd0;
    re_3        = m_real[3] ? 56'sd0 : (m_conj[3] ? 56'(prod_3) : ~56'(prod_3));
    re_carry    = !m_real[3] && !m_conj[3];
    im_1        = m_real[3] ? 56'sd0 : 56'(prod_1);
    im_2        = m_real[3] ? 56'sd0 : 56'(prod_2);
    im_3        = m_real[3] ? 56'(prod_3) : 56'sd0;
    if (pv[3]) begin
      acc_re <= base_acc_re + re_1 + re_2 + re_3 + 56'(re_carry);
      acc_im <= base_acc_im + im_1 + im_2 + im_3;
    end
  end

  // Shift and base read, stage 4
  // The clamped copies feed the 24-bit results. A shifted value beyond 27 bits
  // saturates any sum or difference with a 24-bit base all the same, so the
  // clamp keeps the add of stage 5 short.
  logic signed [55:0] sh_re;
  logic signed [55:0] sh_im;
  logic signed [26:0] shc_re;
  logic signed [26:0] shc_im;
  logic signed [23:0] base_re;
  logic signed [23:0] base_im;

  always_ff @(posedge clk) begin
    logic signed [55:0] shifted_re;
    logic signed [55:0] shifted_im;
    shifted_re = acc_re >>> m_shift[4];
    shifted_im = acc_im >>> m_shift[4];
    sh_re   <= shifted_re;
    sh_im   <= shifted_im;
    shc_re  <= sat27(shifted_re);
    shc_im  <= sat27(shifted_im);
    base_re <= work_re[m_dst[4]];
    base_im <= diag36(m_dst[4]) ? 24'sd0 : work_im[m_dst[4]];
  end

  // Results, stage 5
  logic        wr_en;
  logic        fin_now;
  logic signed [27:0] diff_re;
  logic signed [27:0] diff_im;
  logic signed [27:0] sum_re;
  logic signed [23:0] d_value;

  assign fin_now = pv[5] && m_last[5];
  assign diff_re = 28'(base_re) - 28'(shc_re);
  assign diff_im = 28'(base_im) - 28'(shc_im);
  assign sum_re  = 28'(base_re) + 28'(shc_re);

  always_comb begin
    logic signed [23:0] d_sat;
    d_sat   = sat24(56'(diff_re));
    d_value = (d_sat < 24'sd1) ? 24'sd1 : d_sat;
  end

  assign wr_en = fin_now && (m_fin[5] == FIN_AD || m_fin[5] == FIN_V
                             || m_fin[5] == FIN_X || m_fin[5] == FIN_SQ);

  always_ff @(posedge clk) begin
    if (phase == PH_LOAD && gram_valid && load_count != 6'd36) begin
      work_re[load_count] <= gram_data[23:0];
      if (!diag36(load_count)) begin
        work_im[load_count] <= gram_data[47:24];
      end
    end else if (phase == PH_IDLE && gram_valid) begin
      work_re[0] <= gram_data[23:0];
    end else if (wr_en) begin
      case (m_fin[5])
        FIN_AD: begin
          work_re[m_dst[5]] <= sat24(56'(sum_re));
        end
        FIN_V: begin
          work_re[m_dst[5]] <= sat24(56'(diff_re));
          work_im[m_dst[5]] <= sat24(56'(diff_im));
        end
        FIN_X: begin
          work_re[m_dst[5]] <= 24'(sat18(-sh_re));
          work_im[m_dst[5]] <= 24'(sat18(-sh_im));
        end
        default: begin
          work_re[m_dst[5]] <= 24'(sh_re);
          if (!diag36(m_dst[5])) begin
            work_im[m_dst[5]] <= 24'sd0;
          end
        end
      endcase
    end
    if (fin_now && m_fin[5] == FIN_L) begin
      l_re[slot][m_dst[5][4:0]] <= sat18(sh_re);
      l_im[slot][m_dst[5][4:0]] <= sat18(sh_im);
    end
    if (fin_now && m_fin[5] == FIN_N) begin
      noise[m_dst[5][2:0]] <= usat24(sh_re);
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || phase == PH_IDLE) begin
      work_pend <= '0;
      l_pend    <= '0;
      d_pend    <= '0;
      n_pend    <= '0;
    end else begin
      if (fin_now) begin
        case (m_fin[5])
          FIN_L:   l_pend[m_dst[5][4:0]] <= 1'b0;
          FIN_N:   n_pend[m_dst[5][2:0]] <= 1'b0;
          FIN_D:   ;
          FIN_P:   ;
          default: work_pend[m_dst[5]] <= 1'b0;
        endcase
      end
      if (ldl_resp_valid && resp_tag[3]) begin
        d_pend[resp_tag[2:0]] <= 1'b0;
      end
      if (issue && op_last) begin
        case (op_fin)
          FIN_L:   l_pend[op_dst[4:0]] <= 1'b1;
          FIN_N:   n_pend[op_dst[2:0]] <= 1'b1;
          FIN_D:   d_pend[op_col] <= 1'b1;
          FIN_P:   ;
          default: work_pend[op_dst] <= 1'b1;
        endcase
      end
    end
  end

  // ==========================================================================
  // Reciprocal requests and responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ldl_req_valid <= 1'b0;
    end else begin
      ldl_req_valid <= (!e_issue[3] && !e_gap) || (fin_now && m_fin[5] == FIN_D);
    end
    if (!e_issue[3] && !e_gap) begin
      ldl_req_value <= 24'(e_value);
      ldl_req_tag   <= {1'b0, e_issue[2:0]};
    end else begin
      ldl_req_value <= d_value;
      ldl_req_tag   <= {1'b1, m_col[5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (phase == PH_IDLE && gram_valid)) begin
      e_ok <= '0;
    end else if (ldl_resp_valid && !resp_tag[3]) begin
      e_ok[resp_tag[2:0]] <= 1'b1;
    end
    if (ldl_resp_valid && !resp_tag[3]) begin
      q_e[resp_tag[2:0]] <= resp_q;
      p_e[resp_tag[2:0]] <= resp_p;
    end
    if (ldl_resp_valid && resp_tag[3]) begin
      q_d[slot][resp_tag[2:0]] <= resp_q;
      p_d[slot][resp_tag[2:0]] <= resp_p;
    end
  end

  // ==========================================================================
  // Posterior variance out
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pv_valid <= 1'b0;
    end else begin
      pv_valid <= fin_now && m_fin[5] == FIN_P;
    end
    pv_slot  <= slot;
    pv_index <= m_dst[5][2:0];
    pv_value <= usat24(sh_re);
    pv_ie    <= q_e[m_dst[5][2:0]] >> p_e[m_dst[5][2:0]];
  end

  // ==========================================================================
  // Factor slots
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ready <= 2'b00;
      used       <= 2'd0;
    end else begin
      if (phase == PH_BAR1 && pipe_empty && d_pend == 8'd0) begin
        slot_ready[slot] <= 1'b1;
      end
      if (slot_done) begin
        slot_ready[slot_done_slot] <= 1'b0;
      end
      if (phase == PH_IDLE && gram_valid && !slot_take) begin
        used <= used + 2'd1;
      end else if (!(phase == PH_IDLE && gram_valid) && slot_take) begin
        used <= used - 2'd1;
      end
    end
    if (phase == PH_IDLE && gram_valid) begin
      slot_first[!slot] <= first_pass;
    end
  end

  // One working array, so a second GRAM is taken only after this one ends
  assign factor_free = (busy || used == 2'd2) ? 2'd0 : 2'd1;

endmodule
