// ============================================================================
// det_extr.sv : extrinsic gains and means per stream
// ============================================================================

module det_extr (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   cfg_mod,
  input  logic [1:0]   slot_first,

  input  logic         pv_valid,
  input  logic         pv_slot,
  input  logic [2:0]   pv_index,
  input  logic [23:0]  pv_value,
  input  logic [23:0]  pv_ie,

  output logic         extr_req_valid,
  output logic [23:0]  extr_req_value,
  output logic [3:0]   extr_req_tag,
  input  logic         extr_req_ready,
  input  logic         extr_resp_valid,
  input  logic [3:0]   resp_tag,
  input  logic [23:0]  resp_q,
  input  logic [4:0]   resp_p,

  input  logic         zo_valid,
  output logic         zo_ready,
  input  logic         zo_slot,
  input  logic [3:0]   zo_sub,
  input  logic [2:0]   zo_index,
  input  logic [35:0]  zo_data,

  output logic         xi_rd_req,
  output logic         xi_rd_slot,
  output logic [6:0]   xi_rd_index,
  input  logic         xi_rd_gnt,
  input  logic [31:0]  xb_rd_data,

  output logic         mu_valid,
  output logic [35:0]  mu_data,
  output logic [23:0]  mu_gain
);

  function automatic logic signed [17:0] sat18(input logic signed [50:0] value);
    if (value > 51'sd131071) begin
      sat18 = 18'sd131071;
    end else if (value < -51'sd131072) begin
      sat18 = -18'sd131072;
    end else begin
      sat18 = 18'(value);
    end
  endfunction

  function automatic logic [17:0] usat18(input logic signed [50:0] value);
    if (value > 51'sd262143) begin
      usat18 = 18'h3FFFF;
    end else if (value < 51'sd0) begin
      usat18 = 18'd0;
    end else begin
      usat18 = 18'(value);
    end
  endfunction

  function automatic logic [23:0] usat24(input logic signed [50:0] value);
    if (value > 51'sd16777215) begin
      usat24 = 24'hFFFFFF;
    end else if (value < 51'sd0) begin
      usat24 = 24'd0;
    end else begin
      usat24 = 24'(value);
    end
  endfunction

  logic [14:0] scale_c;

  always_comb begin
    case (cfg_mod)
      2'd0:    scale_c = 15'd11585;
      2'd1:    scale_c = 15'd5181;
      2'd2:    scale_c = 15'd2528;
      default: scale_c = 15'd1257;
    endcase
  end

  // ==========================================================================
  // Gains per RB-symbol
  // ==========================================================================

  typedef enum logic [2:0] {
    C_COLLECT,
    C_REQ_P,
    C_WAIT_P,
    C_REQ_L,
    C_WAIT_L
  } coef_state_t;

  coef_state_t coef_state;
  logic [23:0] tmp_p   [8];
  logic [23:0] tmp_e   [8];
  logic [23:0] tmp_l   [8];
  logic [7:0]  have_p;
  logic        build_slot;
  logic [2:0]  req_index;
  logic [3:0]  resp_count;
  logic [17:0] gain_a  [2][8];
  logic [17:0] gain_b  [2][8];
  logic [23:0] gain_l  [2][8];
  logic [1:0]  coef_ready;
  logic        coef_release;
  logic        coef_release_slot;
  logic        req_gap;

  always_comb begin
    extr_req_valid = coef_state == C_REQ_P || (coef_state == C_REQ_L && !req_gap);
    extr_req_value = (coef_state == C_REQ_L) ? tmp_l[req_index] : tmp_p[req_index];
    extr_req_tag   = {coef_state == C_REQ_L, req_index};
  end

  // Registered response
  logic        rr_valid;
  logic [3:0]  rr_tag;
  logic [23:0] rr_value;
  logic [23:0] rr_q;
  logic [4:0]  rr_p;
  logic [23:0] rr_ie;
  logic [23:0] rr_ip;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= extr_resp_valid;
    end
    rr_tag   <= resp_tag;
    rr_value <= resp_q >> resp_p;
    rr_q     <= resp_q;
    rr_p     <= resp_p;
    rr_ie    <= tmp_e[resp_tag[2:0]];
    rr_ip    <= tmp_p[resp_tag[2:0]];
  end

  // Extrinsic precision in two cycles, low half first
  logic        lam_valid;
  logic [2:0]  lam_tag;
  logic [12:0] lam_low;
  logic [11:0] lam_value_high;
  logic [11:0] lam_ie_high;
  logic [12:0] lam_high;
  logic [24:0] lam_diff;
  logic        gl_valid;
  logic [2:0]  gl_tag;
  logic [23:0] gl_value;

  assign lam_high = {1'b0, lam_value_high} - {1'b0, lam_ie_high} - 13'(lam_low[12]);
  assign lam_diff = {lam_high, lam_low[11:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lam_valid <= 1'b0;
      gl_valid  <= 1'b0;
    end else begin
      lam_valid <= rr_valid && !rr_tag[3];
      gl_valid  <= lam_valid;
    end
    lam_tag        <= rr_tag[2:0];
    lam_low        <= {1'b0, rr_value[11:0]} - {1'b0, rr_ie[11:0]};
    lam_value_high <= rr_value[23:12];
    lam_ie_high    <= rr_ie[23:12];
    gl_tag         <= lam_tag;
    gl_value       <= (lam_diff[24] || lam_diff == 25'd0) ? 24'd1 : lam_diff[23:0];
  end

  logic build_done;
  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_state <= C_COLLECT;
      have_p     <= '0;
      req_index  <= 3'd0;
      resp_count <= 4'd0;
      build_done <= 1'b0;
      drain      <= 3'd0;
      req_gap    <= 1'b0;
    end else begin
      build_done <= 1'b0;
      req_gap    <= coef_state == C_REQ_L && extr_req_valid && extr_req_ready;
      case (coef_state)
        C_COLLECT: begin
          if (pv_valid) begin
            have_p[pv_index] <= 1'b1;
          end
          if (have_p == 8'hFF) begin
            coef_state <= C_REQ_P;
            req_index  <= 3'd0;
            resp_count <= 4'd0;
          end
        end
        C_REQ_P, C_REQ_L: begin
          if (extr_req_valid && extr_req_ready) begin
            req_index <= req_index + 3'd1;
            if (req_index == 3'd7) begin
              coef_state <= (coef_state == C_REQ_P) ? C_WAIT_P : C_WAIT_L;
            end
          end
        end
        default: begin
        end
      endcase
      if (rr_valid) begin
        resp_count <= resp_count + 4'd1;
      end
      if (coef_state == C_WAIT_P && resp_count == 4'd8) begin
        coef_state <= C_REQ_L;
        req_index  <= 3'd0;
        resp_count <= 4'd0;
      end
      // The last gains leave the multiplier four cycles after the response
      if (coef_state == C_WAIT_L && resp_count == 4'd8) begin
        drain <= drain + 3'd1;
        if (drain == 3'd4) begin
          coef_state <= C_COLLECT;
          have_p     <= '0;
          build_done <= 1'b1;
        end
      end else begin
        drain <= 3'd0;
      end
    end
    if (coef_state == C_COLLECT && pv_valid) begin
      tmp_p[pv_index] <= pv_value;
      tmp_e[pv_index] <= pv_ie;
      build_slot      <= pv_slot;
    end
    if (rr_valid && !rr_tag[3]) begin
      tmp_p[rr_tag[2:0]] <= rr_value;
    end
    if (gl_valid) begin
      tmp_l[gl_tag] <= gl_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ready <= 2'b00;
    end else begin
      if (build_done) begin
        coef_ready[build_slot] <= 1'b1;
      end
      if (coef_release) begin
        coef_ready[coef_release_slot] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Multipliers, gains before means
  // ==========================================================================

  typedef enum logic [2:0] {
    K_NONE,
    K_GAIN_L,
    K_GAIN_A,
    K_GAIN_B,
    K_MU_RE,
    K_MU_IM
  } kind_t;

  logic signed [24:0] m0_a;
  logic signed [24:0] m0_b;
  logic signed [18:0] m1_a;
  logic signed [15:0] m1_b;
  kind_t              mk   [4];
  logic [2:0]         mkk  [4];
  logic               msl  [4];
  logic               mlast[4];
  logic [4:0]         mp   [4];
  logic signed [49:0] p0;
  logic signed [34:0] p1;

  det_mul #(.A_W(25), .B_W(25)) u_mul_0 (.clk(clk), .a(m0_a), .b(m0_b), .p(p0));
  det_mul #(.A_W(19), .B_W(16)) u_mul_1 (.clk(clk), .a(m1_a), .b(m1_b), .p(p1));

  // L requests go out every other cycle, so that the second gain of each
  // response can take the wide multiplier in the cycle after it. The gain
  // from a P response comes two cycles after it, when no L response can be
  // in flight.
  logic        coef_use;
  logic        gain_b_next;
  logic [23:0] hold_q;
  logic [23:0] hold_ie;
  logic [2:0]  hold_tag;
  logic [4:0]  hold_p;

  assign coef_use = (rr_valid && rr_tag[3]) || gain_b_next || gl_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_b_next <= 1'b0;
    end else begin
      gain_b_next <= rr_valid && rr_tag[3];
    end
    hold_q   <= rr_q;
    hold_ie  <= rr_ie;
    hold_tag <= rr_tag[2:0];
    hold_p   <= rr_p;
  end

  // ==========================================================================
  // Means per stream
  // ==========================================================================

  typedef enum logic [2:0] {
    M_IDLE,
    M_REQ,
    M_DATA,
    M_MUL0,
    M_MUL1
  } mu_state_t;

  mu_state_t          mu_state;
  logic signed [17:0] z_re;
  logic signed [17:0] z_im;
  logic signed [17:0] xh_re;
  logic signed [17:0] xh_im;
  logic signed [15:0] xb_re;
  logic signed [15:0] xb_im;
  logic [2:0]         cur_k;
  logic               cur_slot;
  logic [3:0]         cur_sub;
  logic               cur_first;

  assign zo_ready    = mu_state == M_IDLE && coef_ready[zo_slot];
  assign xi_rd_req   = mu_state == M_REQ;
  assign xi_rd_slot  = cur_slot;
  assign xi_rd_index = {cur_sub, cur_k};

  always_ff @(posedge clk) begin
    if (rst) begin
      mu_state <= M_IDLE;
    end else begin
      case (mu_state)
        M_IDLE: begin
          if (zo_valid && zo_ready) begin
            mu_state <= slot_first[zo_slot] ? M_DATA : M_REQ;
          end
        end
        M_REQ: begin
          if (xi_rd_gnt) begin
            mu_state <= M_DATA;
          end
        end
        M_DATA: begin
          mu_state <= M_MUL0;
        end
        M_MUL0: begin
          if (!coef_use) begin
            mu_state <= M_MUL1;
          end
        end
        default: begin
          if (!coef_use) begin
            mu_state <= M_IDLE;
          end
        end
      endcase
    end
    if (mu_state == M_IDLE && zo_valid && zo_ready) begin
      z_re      <= $signed(zo_data[17:0]);
      z_im      <= $signed(zo_data[35:18]);
      cur_k     <= zo_index;
      cur_slot  <= zo_slot;
      cur_sub   <= zo_sub;
      cur_first <= slot_first[zo_slot];
    end
    if (mu_state == M_DATA) begin
      logic signed [15:0] bar_re;
      logic signed [15:0] bar_im;
      bar_re = cur_first ? 16'sd0 : $signed(xb_rd_data[15:0]);
      bar_im = cur_first ? 16'sd0 : $signed(xb_rd_data[31:16]);
      xb_re <= bar_re;
      xb_im <= bar_im;
      xh_re <= sat18(51'(bar_re) + 51'(z_re));
      xh_im <= sat18(51'(bar_im) + 51'(z_im));
    end
  end

  // Multiplier inputs
  always_ff @(posedge clk) begin
    if (coef_use) begin
      if (gain_b_next) begin
        m0_a   <= $signed({1'b0, hold_q});
        m0_b   <= $signed({1'b0, hold_ie});
        mk[0]  <= K_GAIN_B;
        mkk[0] <= hold_tag;
      end else if (gl_valid) begin
        m0_a   <= $signed({1'b0, gl_value});
        m0_b   <= 25'(scale_c);
        mk[0]  <= K_GAIN_L;
        mkk[0] <= gl_tag;
      end else begin
        m0_a   <= $signed({1'b0, rr_q});
        m0_b   <= $signed({1'b0, rr_ip});
        mk[0]  <= K_GAIN_A;
        mkk[0] <= rr_tag[2:0];
      end
      msl[0] <= build_slot;
      mp[0]  <= gain_b_next ? hold_p : rr_p;
    end else if (mu_state == M_MUL0 || mu_state == M_MUL1) begin
      m0_a   <= $signed({7'd0, gain_a[cur_slot][cur_k]});
      m1_a   <= $signed({1'b0, gain_b[cur_slot][cur_k]});
      m0_b   <= 25'((mu_state == M_MUL0) ? xh_re : xh_im);
      m1_b   <= (mu_state == M_MUL0) ? xb_re : xb_im;
      mk[0]  <= (mu_state == M_MUL0) ? K_MU_RE : K_MU_IM;
      mkk[0] <= cur_k;
      msl[0] <= cur_slot;
    end else begin
      mk[0] <= K_NONE;
    end
    mlast[0] <= cur_sub == 4'd11 && cur_k == 3'd7;
    for (int s = 1; s < 4; s++) begin
      mk[s]    <= mk[s-1];
      mp[s]    <= mp[s-1];
      mkk[s]   <= mkk[s-1];
      msl[s]   <= msl[s-1];
      mlast[s] <= mlast[s-1];
    end
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        mk[s] <= K_NONE;
      end
    end
  end

  // Products of the stage 0 inputs are on p0 and p1 with mk[2]
  logic signed [17:0] mu_re_hold;

  always_ff @(posedge clk) begin
    if (mk[2] == K_GAIN_L) begin
      gain_l[msl[2]][mkk[2]] <= usat24(51'(p0 >>> 14));
    end
    if (mk[2] == K_GAIN_A) begin
      gain_a[msl[2]][mkk[2]] <= usat18(51'(p0 >>> (6'd12 + 6'(mp[2]))));
    end
    if (mk[2] == K_GAIN_B) begin
      gain_b[msl[2]][mkk[2]] <= usat18(51'(p0 >>> (6'd12 + 6'(mp[2]))));
    end
    if (mk[2] == K_MU_RE) begin
      mu_re_hold <= sat18((51'(p0) - 51'(p1)) >>> 12);
    end
    if (rst) begin
      mu_valid <= 1'b0;
    end else begin
      mu_valid <= mk[2] == K_MU_IM;
    end
    if (mk[2] == K_MU_IM) begin
      mu_data <= {sat18((51'(p0) - 51'(p1)) >>> 12), mu_re_hold};
      mu_gain <= gain_l[msl[2]][mkk[2]];
    end
  end

  assign coef_release      = mu_valid && mlast[3];
  assign coef_release_slot = msl[3];

endmodule
