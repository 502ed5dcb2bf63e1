// ============================================================================
// det_solve.sv : forward and back substitution per subcarrier
// ============================================================================

module det_solve (
  input  logic           clk,
  input  logic           rst,

  input  logic           res_valid,
  input  logic [47:0]    res_data,
  input  logic           res_issue,
  output logic [1:0]     solve_space,

  input  logic [2015:0]  factor_l,
  input  logic [383:0]   factor_q,
  input  logic [79:0]    factor_p,
  input  logic [1:0]     slot_ready,
  output logic           slot_take,
  output logic           slot_done,
  output logic           slot_done_slot,

  output logic           zo_valid,
  input  logic           zo_ready,
  output logic           zo_slot,
  output logic [3:0]     zo_sub,
  output logic [2:0]     zo_index,
  output logic [35:0]    zo_data
);

  function automatic logic [4:0] pos28(input logic [2:0] i, input logic [2:0] j);
    logic [5:0] col;
    col   = 6'(j) * 6'd7 - ((6'(j) * (6'(j) - 6'd1)) >> 1);
    pos28 = 5'(col + 6'(i) - 6'(j) - 6'd1);
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [48:0] value);
    if (value > 49'sd8388607) begin
      sat24 = 24'sd8388607;
    end else if (value < -49'sd8388608) begin
      sat24 = -24'sd8388608;
    end else begin
      sat24 = 24'(value);
    end
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [48:0] value);
    if (value > 49'sd131071) begin
      sat18 = 18'sd131071;
    end else if (value < -49'sd131072) begin
      sat18 = -18'sd131072;
    end else begin
      sat18 = 18'(value);
    end
  endfunction


  // ==========================================================================
  // Residual buffers
  // ==========================================================================

  // The forward engine overwrites rho_i with u_i in the buffer it runs on, so
  // the buffer also serves as the u array of that subcarrier.
  localparam int RES_BUFFERS = 3;

  logic signed [23:0] res_re [RES_BUFFERS][8];
  logic signed [23:0] res_im [RES_BUFFERS][8];
  logic [RES_BUFFERS-1:0] res_full;
  logic [1:0]         res_wsel;
  logic [2:0]         res_word;
  logic               fwd_release;
  logic [1:0]         fwd_sel;
  logic [1:0]         outstanding;
  logic               u_write;
  logic [2:0]         u_row;
  logic signed [23:0] u_new_re;
  logic signed [23:0] u_new_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_full    <= '0;
      res_wsel    <= 2'd0;
      res_word    <= 3'd0;
      outstanding <= 2'd0;
    end else begin
      if (res_valid) begin
        res_word <= res_word + 3'd1;
        if (res_word == 3'd7) begin
          res_full[res_wsel] <= 1'b1;
          res_wsel           <= (res_wsel == 2'(RES_BUFFERS - 1)) ? 2'd0 : res_wsel + 2'd1;
        end
      end
      if (fwd_release) begin
        res_full[fwd_sel] <= 1'b0;
      end
      if (res_issue && !fwd_release) begin
        outstanding <= outstanding + 2'd1;
      end else if (!res_issue && fwd_release) begin
        outstanding <= outstanding - 2'd1;
      end
    end
    if (res_valid) begin
      res_re[res_wsel][res_word] <= res_data[23:0];
      res_im[res_wsel][res_word] <= res_data[47:24];
    end
    if (u_write) begin
      res_re[fwd_sel][u_row] <= u_new_re;
      res_im[fwd_sel][u_row] <= u_new_im;
    end
  end

  assign solve_space = 2'(RES_BUFFERS) - outstanding;

  // ==========================================================================
  // Forward substitution
  // ==========================================================================

  typedef enum logic [1:0] {
    F_IDLE,
    F_RUN,
    F_HAND
  } fwd_state_t;

  fwd_state_t         fwd_state;
  logic               fwd_slot;
  logic [3:0]         fwd_sub;
  logic [2:0]         fwd_i;
  logic [2:0]         fwd_k;
  logic               fwd_macs_done;
  logic [7:0]         u_ok;
  logic [7:0]         u_scaled;
  logic [7:0]         w_ok;
  logic signed [17:0] w_re [8];
  logic signed [17:0] w_im [8];
  logic               fwd_start;
  logic               hand;

  assign fwd_start = fwd_state == F_IDLE && res_full[fwd_sel] && slot_ready[fwd_slot];

  // Lowest row waiting for its scaling
  logic       scale_any;
  logic [2:0] scale_row;

  always_comb begin
    scale_any = 1'b0;
    scale_row = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (u_ok[r] && !u_scaled[r]) begin
        scale_any = 1'b1;
        scale_row = 3'(r);
      end
    end
  end

  // Rows in order, each row a dot product with its newest u last
  logic       f_mac;
  logic       f_scale;
  logic [5:0] f_entry;

  assign f_mac     = fwd_state == F_RUN && !fwd_macs_done && u_ok[fwd_k];
  assign f_scale   = fwd_state == F_RUN && !f_mac && scale_any;

  // Operands of the three-product complex multiply
  logic signed [24:0] fa_sum;
  logic signed [23:0] fa_re;
  logic signed [23:0] fa_im;
  logic signed [17:0] fb_re;
  logic signed [24:0] fb_diff;
  logic signed [24:0] fb_sum;
  logic [3:0]         f_valid;
  logic               f_kind  [5];
  logic               f_first [5];
  logic               f_last  [5];
  logic [2:0]         f_row   [5];
  logic [5:0]         f_shift [5];

  always_ff @(posedge clk) begin
    logic [35:0]        l_word;
    logic [2:0]         u_index;
    logic signed [17:0] l_re;
    logic signed [17:0] l_im;
    logic signed [24:0] q_value;
    l_word  = factor_l[36*int'(f_entry) +: 36];
    l_re    = $signed(l_word[17:0]);
    l_im    = $signed(l_word[35:18]);
    q_value = $signed({1'b0, factor_q[24*(8*int'(fwd_slot)+int'(scale_row)) +: 24]});
    u_index = f_mac ? fwd_k : scale_row;
    fa_re  <= res_re[fwd_sel][u_index];
    fa_im  <= res_im[fwd_sel][u_index];
    fa_sum <= 25'(res_re[fwd_sel][u_index]) + 25'(res_im[fwd_sel][u_index]);
    fb_re  <= l_re;
    if (f_mac) begin
      fb_diff <= 25'(l_im) - 25'(l_re);
      fb_sum  <= 25'(l_re) + 25'(l_im);
    end else begin
      fb_diff <= q_value;
      fb_sum  <= q_value;
    end
    if (rst) begin
      f_valid <= '0;
    end else begin
      f_valid <= {f_valid[2:0], f_mac || f_scale};
    end
    f_kind[0]  <= f_scale;
    f_first[0] <= fwd_k == 3'd0;
    f_last[0]  <= fwd_k == fwd_i - 3'd1;
    f_row[0]   <= f_mac ? fwd_i : scale_row;
    f_shift[0] <= 6'd10 + 6'(factor_p[5*(8*int'(fwd_slot)+int'(scale_row)) +: 5]);
    for (int s = 1; s < 5; s++) begin
      f_kind[s]  <= f_kind[s-1];
      f_first[s] <= f_first[s-1];
      f_last[s]  <= f_last[s-1];
      f_row[s]   <= f_row[s-1];
      f_shift[s] <= f_shift[s-1];
    end
  end

  // Lr (ur + ui), ur (Li - Lr) and ui (Lr + Li); a scaling gives ur q and ui q
  logic signed [42:0] fp_1;
  logic signed [48:0] fp_2;
  logic signed [48:0] fp_3;

  det_mul #(.A_W(25), .B_W(18)) u_fmul_1 (.clk(clk), .a(fa_sum), .b(fb_re), .p(fp_1));
  det_mul #(.A_W(25), .B_W(24)) u_fmul_2 (.clk(clk), .a(fb_diff), .b(fa_re), .p(fp_2));
  det_mul #(.A_W(25), .B_W(24)) u_fmul_3 (.clk(clk), .a(fb_sum), .b(fa_im), .p(fp_3));

  // Accumulate one row, stage 2
  logic signed [48:0] f_acc_re;
  logic signed [48:0] f_acc_im;
  logic signed [48:0] f_sc_re;
  logic signed [48:0] f_sc_im;
  logic signed [23:0] f_rho_re;
  logic signed [23:0] f_rho_im;

  always_ff @(posedge clk) begin
    logic signed [48:0] sum_re;
    logic signed [48:0] sum_im;
    sum_re   = 49'(fp_1) - fp_3;
    sum_im   = 49'(fp_1) + fp_2;
    f_sc_re  <= fp_2;
    f_sc_im  <= fp_3;
    f_rho_re <= res_re[fwd_sel][f_row[2]];
    f_rho_im <= res_im[fwd_sel][f_row[2]];
    if (f_valid[2] && !f_kind[2]) begin
      f_acc_re <= (f_first[2] ? 49'sd0 : f_acc_re) + sum_re;
      f_acc_im <= (f_first[2] ? 49'sd0 : f_acc_im) + sum_im;
    end
  end

  // Row results, stage 3
  assign u_write  = f_valid[3] && !f_kind[3] && f_last[3];
  assign u_row    = f_row[3];
  assign u_new_re = sat24(49'(f_rho_re) - (f_acc_re >>> 14));
  assign u_new_im = sat24(49'(f_rho_im) - (f_acc_im >>> 14));

  always_ff @(posedge clk) begin
    if (f_valid[3] && f_kind[3]) begin
      w_re[f_row[3]] <= sat18(f_sc_re >>> f_shift[3]);
      w_im[f_row[3]] <= sat18(f_sc_im >>> f_shift[3]);
    end
  end

  // The factor entry is registered with the counters, to keep the index
  // arithmetic off the path through the factor select.
  always_ff @(posedge clk) begin
    logic [2:0] next_i;
    logic [2:0] next_k;
    if (rst) begin
      fwd_state <= F_IDLE;
      fwd_sel   <= 2'd0;
      fwd_slot  <= 1'b0;
      fwd_sub   <= 4'd0;
      u_ok      <= '0;
      u_scaled  <= '0;
      w_ok      <= '0;
    end else begin
      case (fwd_state)
        F_IDLE: begin
          if (fwd_start) begin
            fwd_state     <= F_RUN;
            fwd_i         <= 3'd1;
            fwd_k         <= 3'd0;
            f_entry       <= fwd_slot ? 6'd28 : 6'd0;
            fwd_macs_done <= 1'b0;
            u_ok          <= 8'h01;
            u_scaled      <= 8'h00;
            w_ok          <= 8'h00;
          end
        end
        F_RUN: begin
          if (f_mac) begin
            next_i = fwd_i;
            next_k = fwd_k + 3'd1;
            if (fwd_k == fwd_i - 3'd1) begin
              next_k = 3'd0;
              next_i = fwd_i + 3'd1;
              if (fwd_i == 3'd7) begin
                fwd_macs_done <= 1'b1;
              end
            end
            fwd_i   <= next_i;
            fwd_k   <= next_k;
            f_entry <= (fwd_slot ? 6'd28 : 6'd0) + 6'(pos28(next_i, next_k));
          end
          if (f_scale) begin
            u_scaled[scale_row] <= 1'b1;
          end
          if (u_write) begin
            u_ok[u_row] <= 1'b1;
          end
          if (f_valid[3] && f_kind[3]) begin
            w_ok[f_row[3]] <= 1'b1;
          end
          if (w_ok == 8'hFF) begin
            fwd_state <= F_HAND;
          end
        end
        default: begin
          if (hand) begin
            fwd_state <= F_IDLE;
            fwd_sel   <= (fwd_sel == 2'(RES_BUFFERS - 1)) ? 2'd0 : fwd_sel + 2'd1;
            if (fwd_sub == 4'd11) begin
              fwd_sub  <= 4'd0;
              fwd_slot <= !fwd_slot;
            end else begin
              fwd_sub <= fwd_sub + 4'd1;
            end
          end
        end
      endcase
    end
  end

  assign fwd_release = hand;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_take <= 1'b0;
    end else begin
      slot_take <= fwd_start && fwd_sub == 4'd11;
    end
  end

  // ==========================================================================
  // Back substitution
  // ==========================================================================

  typedef enum logic [1:0] {
    B_IDLE,
    B_RUN,
    B_DONE
  } back_state_t;

  // z is loaded with w at the hand-over, and z_i replaces w_i when its row
  // ends, so one array holds both.
  back_state_t        back_state;
  logic               back_slot;
  logic [3:0]         back_sub;
  logic [2:0]         back_i;
  logic [2:0]         back_k;
  logic               back_macs_done;
  logic [7:0]         z_ok;
  logic signed [17:0] z_re  [8];
  logic signed [17:0] z_im  [8];
  logic               out_busy;
  logic               out_load;

  assign hand     = fwd_state == F_HAND && back_state == B_IDLE;
  assign out_load = back_state == B_DONE && !out_busy;

  // Rows from 6 down to 0, each with its newest z last
  logic       b_mac;
  logic [5:0] b_entry;

  assign b_mac     = back_state == B_RUN && !back_macs_done && z_ok[back_k];

  logic signed [18:0] ba_sum;
  logic signed [17:0] ba_re;
  logic signed [17:0] ba_im;
  logic signed [17:0] bb_re;
  logic signed [18:0] bb_sum;
  logic signed [18:0] bb_diff;
  logic [3:0]         b_valid;
  logic               b_first [5];
  logic               b_last  [5];
  logic [2:0]         b_row   [5];

  always_ff @(posedge clk) begin
    logic [35:0]        l_word;
    logic signed [17:0] l_re;
    logic signed [17:0] l_im;
    l_word  = factor_l[36*int'(b_entry) +: 36];
    l_re    = $signed(l_word[17:0]);
    l_im    = $signed(l_word[35:18]);
    ba_re   <= z_re[back_k];
    ba_im   <= z_im[back_k];
    ba_sum  <= 19'(z_re[back_k]) + 19'(z_im[back_k]);
    bb_re   <= l_re;
    bb_sum  <= 19'(l_re) + 19'(l_im);
    bb_diff <= 19'(l_re) - 19'(l_im);
    if (rst) begin
      b_valid <= '0;
    end else begin
      b_valid <= {b_valid[2:0], b_mac};
    end
    b_first[0] <= back_k == 3'd7;
    b_last[0]  <= back_k == back_i + 3'd1;
    b_row[0]   <= back_i;
    for (int s = 1; s < 5; s++) begin
      b_first[s] <= b_first[s-1];
      b_last[s]  <= b_last[s-1];
      b_row[s]   <= b_row[s-1];
    end
  end

  // conj(L) z from Lr (zr + zi), zr (Lr + Li) and zi (Lr - Li)
  logic signed [36:0] bp_1;
  logic signed [36:0] bp_2;
  logic signed [36:0] bp_3;

  det_mul #(.A_W(19), .B_W(18)) u_bmul_1 (.clk(clk), .a(ba_sum), .b(bb_re), .p(bp_1));
  det_mul #(.A_W(19), .B_W(18)) u_bmul_2 (.clk(clk), .a(bb_sum), .b(ba_re), .p(bp_2));
  det_mul #(.A_W(19), .B_W(18)) u_bmul_3 (.clk(clk), .a(bb_diff), .b(ba_im), .p(bp_3));

  logic signed [39:0] b_acc_re;
  logic signed [39:0] b_acc_im;
  logic signed [17:0] b_w_re;
  logic signed [17:0] b_w_im;

  always_ff @(posedge clk) begin
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;
    sum_re = 40'(bp_1) - 40'(bp_3);
    sum_im = 40'(bp_1) - 40'(bp_2);
    b_w_re <= z_re[b_row[2]];
    b_w_im <= z_im[b_row[2]];
    if (b_valid[2]) begin
      b_acc_re <= (b_first[2] ? 40'sd0 : b_acc_re) + sum_re;
      b_acc_im <= (b_first[2] ? 40'sd0 : b_acc_im) + sum_im;
    end
  end

  always_ff @(posedge clk) begin
    if (hand) begin
      for (int r = 0; r < 8; r++) begin
        z_re[r] <= w_re[r];
        z_im[r] <= w_im[r];
      end
    end else if (b_valid[3] && b_last[3]) begin
      z_re[b_row[3]] <= sat18(49'(b_w_re) - 49'(b_acc_re >>> 14));
      z_im[b_row[3]] <= sat18(49'(b_w_im) - 49'(b_acc_im >>> 14));
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] next_i;
    logic [2:0] next_k;
    if (rst) begin
      back_state <= B_IDLE;
      z_ok       <= '0;
    end else begin
      case (back_state)
        B_IDLE: begin
          if (hand) begin
            back_state     <= B_RUN;
            back_slot      <= fwd_slot;
            back_sub       <= fwd_sub;
            back_k         <= 3'd7;
            back_i         <= 3'd6;
            b_entry        <= fwd_slot ? 6'd55 : 6'd27;
            back_macs_done <= 1'b0;
            z_ok           <= 8'h80;
          end
        end
        B_RUN: begin
          if (b_mac) begin
            next_i = back_i;
            next_k = back_k - 3'd1;
            if (back_k == back_i + 3'd1) begin
              next_k = 3'd7;
              next_i = back_i - 3'd1;
              if (back_i == 3'd0) begin
                back_macs_done <= 1'b1;
              end
            end
            back_i  <= next_i;
            back_k  <= next_k;
            b_entry <= (back_slot ? 6'd28 : 6'd0) + 6'(pos28(next_k, next_i));
          end
          if (b_valid[3] && b_last[3]) begin
            z_ok[b_row[3]] <= 1'b1;
          end
          if (z_ok == 8'hFF) begin
            back_state <= B_DONE;
          end
        end
        default: begin
          if (out_load) begin
            back_state <= B_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output, streams 0 to 7
  // ==========================================================================

  logic signed [17:0] zo_re [8];
  logic signed [17:0] zo_im [8];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy       <= 1'b0;
      zo_index       <= 3'd0;
      slot_done      <= 1'b0;
    end else begin
      slot_done <= out_load && back_sub == 4'd11;
      if (out_load) begin
        out_busy <= 1'b1;
        zo_index <= 3'd0;
      end else if (out_busy && zo_ready) begin
        zo_index <= zo_index + 3'd1;
        if (zo_index == 3'd7) begin
          out_busy <= 1'b0;
        end
      end
    end
    if (out_load) begin
      for (int r = 0; r < 8; r++) begin
        zo_re[r] <= z_re[r];
        zo_im[r] <= z_im[r];
      end
      zo_slot        <= back_slot;
      zo_sub         <= back_sub;
      slot_done_slot <= back_slot;
    end
  end

  assign zo_valid = out_busy;
  assign zo_data  = {zo_im[zo_index], zo_re[zo_index]};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_res_overflow: assert property (@(posedge clk) disable iff (rst)
    res_valid |-> !res_full[res_wsel]);

  a_space_overflow: assert property (@(posedge clk) disable iff (rst)
    res_issue && !fwd_release |-> outstanding != 2'(RES_BUFFERS));

endmodule
