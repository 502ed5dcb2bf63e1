// ============================================================================
// pnl_seq.sv : command queue, output sequencing and lane schedule
// ============================================================================

module pnl_seq
  import det_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Commands
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [31:0]          cmd_data,
  input  logic                 cmd_zero,
  input  logic                 lost,

  // Ingress reads
  output logic                 rd_req,
  output logic                 rd_zero,
  input  logic [127:0]         rd_data,

  // Operand store
  output logic                 h_we,
  output logic [3:0]           h_row,
  output logic                 h_half,
  output logic [3:0]           rd_row,

  // Lanes
  output logic                 op_valid,
  output logic [4*LANES-1:0]   op_a_sel,
  output logic [4*LANES-1:0]   op_b_sel,
  output logic [LANES-1:0]     op_conj,
  output logic                 op_gram,
  output logic                 op_first,
  output logic                 op_last,
  output logic [31:0]          shared_b,
  input  logic                 res_valid,
  input  logic                 res_gram,
  input  logic [2*ACC_W-1:0]   res_data [LANES],

  // Storage
  output logic                 dr_valid,
  output logic                 dr_first,
  output logic [3:0]           dr_rb,
  output logic [GRAM_W-1:0]    dr_re,
  output logic [GRAM_W-1:0]    dr_im,
  output logic                 gr_req,
  output logic [3:0]           gr_rb,
  output logic [3:0]           gr_word,
  output logic                 gr_tag,
  input  logic                 gr_cap_valid,
  input  logic [3:0]           gr_cap_word,
  input  logic                 gr_cap_tag,
  input  logic [127:0]         gr_cap_data,
  output logic                 mw_valid,
  output logic                 mw_first,
  output logic [3:0]           mw_rb,
  output logic [MF_W-1:0]      mw_re,
  output logic [MF_W-1:0]      mw_im,
  output logic                 mr_req,
  output logic [3:0]           mr_rb,
  output logic [5:0]           mr_word,
  output logic [1:0]           mr_tag,
  input  logic                 mr_grant,
  input  logic                 mr_cap_valid,
  input  logic [1:0]           mr_cap_tag,
  input  logic [127:0]         mr_cap_data,

  // Chain
  output logic                 push,
  output logic [2*CHAIN_W-1:0] push_data,
  output logic                 push_kind
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Cycles counted from the start of a lane job
  localparam int H_PAIRS     = H_WORDS / 2;
  localparam int G_START     = 20;
  localparam int G_OPS       = ANTENNAS * GRAM_ENTRIES / LANES;
  localparam int G_SLOTS     = GRAM_ENTRIES / LANES;
  localparam int M_START     = G_START + G_OPS;
  localparam int M_OPS       = SUBCARRIERS * ANTENNAS * 2;
  localparam int Y_START     = M_START - 3;
  localparam int Y_PAIRS     = Y_WORDS / 2;
  localparam int GRAM_END    = M_START + M_OPS + 18;
  localparam int R_START     = 19;
  localparam int R_OPS       = 2 * LAYERS;
  localparam int RES_END     = R_START + R_OPS + 17;
  localparam int GL_END      = GRAM_ENTRIES + 6;

  // A later-pass RESID that needs no Gram SRAM reads may start on the lanes
  // during a later-pass GRAM, late enough that its first residual word is
  // pushed after the last G word.
  localparam int RES_PUSH    = RES_END - 8;
  localparam int GL_RES_OPEN = GL_END - (RES_PUSH - R_START) - 1;

  localparam logic [1:0] OP_XBAR  = 2'd0;
  localparam logic [1:0] OP_GRAM  = 2'd1;
  localparam logic [1:0] OP_RESID = 2'd2;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // Lower-triangle entry n in column order
  function automatic logic [2:0] tri_row(input int n);
    int count;
    tri_row = 3'd0;
    count = 0;
    for (int j = 0; j < LAYERS; j++) begin
      for (int i = j; i < LAYERS; i++) begin
        if (count == n) begin
          tri_row = 3'(i);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [2:0] tri_col(input int n);
    int count;
    tri_col = 3'd0;
    count = 0;
    for (int j = 0; j < LAYERS; j++) begin
      for (int i = j; i < LAYERS; i++) begin
        if (count == n) begin
          tri_col = 3'(j);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [CHAIN_W-1:0] sat_chain(input logic signed [31:0] value);
    if (value > 32'sd8388607) begin
      sat_chain = 24'h7fffff;
    end else if (value < -32'sd8388608) begin
      sat_chain = 24'h800000;
    end else begin
      sat_chain = value[CHAIN_W-1:0];
    end
  endfunction

  function automatic logic [GRAM_W-1:0] to_g32(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-1:0] shifted;
    shifted = value >>> 3;
    if (shifted > ACC_W'(64'sh7fffffff)) begin
      to_g32 = 32'h7fffffff;
    end else if (shifted < -ACC_W'(64'sh80000000)) begin
      to_g32 = 32'h80000000;
    end else begin
      to_g32 = shifted[GRAM_W-1:0];
    end
  endfunction

  function automatic logic [CHAIN_W-1:0] g32_to_g24(input logic [GRAM_W-1:0] value);
    g32_to_g24 = sat_chain(32'(signed'(value) >>> 6));
  endfunction

  function automatic logic [MF_W-1:0] to_y20(input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-1:0] shifted;
    shifted = value >>> 9;
    if (shifted > ACC_W'(524287)) begin
      to_y20 = 20'h7ffff;
    end else if (shifted < -ACC_W'(524288)) begin
      to_y20 = 20'h80000;
    end else begin
      to_y20 = shifted[MF_W-1:0];
    end
  endfunction

  function automatic logic [CHAIN_W-1:0] to_rho(input logic [MF_W-1:0] y, input logic signed [ACC_W-1:0] value);
    logic signed [ACC_W-1:0] diff;
    diff = ACC_W'(signed'(y)) - (value >>> 10);
    if (diff > ACC_W'(8388607)) begin
      to_rho = 24'h7fffff;
    end else if (diff < -ACC_W'(8388608)) begin
      to_rho = 24'h800000;
    end else begin
      to_rho = diff[CHAIN_W-1:0];
    end
  endfunction

  function automatic logic [2*CHAIN_W-1:0] widen_y(input logic [2*MF_W-1:0] value);
    widen_y = {CHAIN_W'(signed'(value[2*MF_W-1:MF_W])), CHAIN_W'(signed'(value[MF_W-1:0]))};
  endfunction

  // ==========================================================================
  // Command queue
  // ==========================================================================

  localparam int CQ_DEPTH = 32;

  logic [34:0] cq_mem [CQ_DEPTH];
  logic [4:0]  cq_wr;
  logic [4:0]  cq_rd;
  logic [5:0]  cq_count;
  logic        cq_load;
  logic        cq_pop;
  logic [34:0] head;
  logic        head_valid;
  logic [1:0]  head_op;
  logic [31:0] head_data;
  logic        head_zero;
  logic [3:0]  head_rb;
  logic [3:0]  head_sc;
  logic        head_gram_first;
  logic        head_res_first;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      cq_mem[cq_wr] <= {cmd_zero, cmd_op, cmd_data};
    end
  end

  // The head entry is held in a register so that the decode of the next
  // command starts from a flip-flop and not from the queue read mux.
  assign cq_load = (~head_valid | cq_pop) & (cq_count != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_wr      <= '0;
      cq_rd      <= '0;
      cq_count   <= '0;
      head_valid <= 1'b0;
    end else begin
      if (cmd_valid) begin
        cq_wr <= cq_wr + 5'd1;
      end
      if (cq_load) begin
        cq_rd <= cq_rd + 5'd1;
      end
      cq_count <= cq_count + {5'd0, cmd_valid} - {5'd0, cq_load};
      if (cq_load) begin
        head_valid <= 1'b1;
      end else if (cq_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cq_load) begin
      head <= cq_mem[cq_rd];
    end
  end

  assign head_zero       = head[34];
  assign head_op         = head[33:32];
  assign head_data       = head[31:0];
  assign head_rb         = head_data[3:0];
  assign head_sc         = head_data[7:4];
  assign head_gram_first = head_data[4];
  assign head_res_first  = head_data[8];

  a_cq_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(cmd_valid && !cq_load && cq_count == 6'(CQ_DEPTH)))
    else $error("command queue overflow");

  // ==========================================================================
  // Output sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    C_IDLE,
    C_GRAML,
    C_RESF
  } cstate_t;

  typedef enum logic [1:0] {
    L_IDLE,
    L_GRAM,
    L_RES
  } lstate_t;

  cstate_t     cstate;
  lstate_t     lstate;
  logic [9:0]  lcnt;
  logic [3:0]  job_rb;
  logic        job_zero;
  logic        g_loaded;
  logic [3:0]  g_loaded_rb;
  logic [3:0]  cur_rb;
  logic [5:0]  ccnt;
  logic        lane_idle;
  logic        y_start;
  logic        y_done;
  logic        job_start_gram;
  logic        job_start_res;
  logic        job_gload;
  logic        resf_push;

  // First-pass GRAM waiting for the lanes
  logic        wait_valid;
  logic [3:0]  wait_rb;
  logic        wait_zero;
  logic        wait_take;
  logic        wait_start;

  // x̄ of the next subcarrier lands in one bank while the lanes read the
  // other
  logic [31:0] xbar [2][LAYERS];
  logic [2:0]  xbar_index;
  logic        xbar_bank;
  logic        job_bank;

  assign lane_idle  = (lstate == L_IDLE);
  assign wait_start = wait_valid & lane_idle;

  // A first-pass GRAM leaves the queue at once and waits for the lanes
  // beside it, so that the first-pass RESIDs behind it, which only read the
  // MF SRAMs, go ahead. The residual words may then pass the G words on the
  // chain. Later-pass GRAM and RESID commands still wait for the lanes and
  // the waiting GRAM, because they share the Gram SRAM port and the lanes,
  // but the XBARs behind them go ahead into the free x̄ bank.
  always_comb begin
    cq_pop         = 1'b0;
    job_start_gram = 1'b0;
    job_start_res  = 1'b0;
    wait_take      = 1'b0;
    y_start        = 1'b0;
    if (cstate == C_IDLE && head_valid) begin
      case (head_op)
        OP_XBAR: begin
          cq_pop = 1'b1;
        end
        OP_GRAM: begin
          if (head_gram_first) begin
            if (!wait_valid) begin
              cq_pop         = 1'b1;
              job_start_gram = lane_idle;
              wait_take      = ~lane_idle;
            end
          end else if (lane_idle && !wait_valid) begin
            cq_pop = 1'b1;
          end
        end
        OP_RESID: begin
          if (head_res_first) begin
            if (!(lstate == L_GRAM && job_rb == head_rb) && !(wait_valid && wait_rb == head_rb)) begin
              cq_pop  = 1'b1;
              y_start = 1'b1;
            end
          end else if (lane_idle && !wait_valid) begin
            cq_pop        = 1'b1;
            y_start       = 1'b1;
            job_start_res = 1'b1;
          end
        end
        default: begin
          cq_pop = 1'b1;
        end
      endcase
    end
    if (cstate == C_GRAML && head_valid) begin
      if (head_op == OP_XBAR) begin
        cq_pop = 1'b1;
      end
      if (head_op == OP_RESID && !head_res_first && lane_idle && !wait_valid && !job_gload
          && ccnt >= 6'(GL_RES_OPEN)) begin
        cq_pop        = 1'b1;
        y_start       = 1'b1;
        job_start_res = 1'b1;
      end
    end
  end

  assign job_gload = ~(g_loaded & (g_loaded_rb == head_rb));

  always_ff @(posedge clk) begin
    if (rst) begin
      cstate     <= C_IDLE;
      ccnt       <= '0;
      xbar_index <= '0;
      xbar_bank  <= 1'b0;
      job_bank   <= 1'b0;
      cur_rb     <= '0;
    end else begin
      case (cstate)
        C_IDLE: begin
          ccnt <= '0;
          if (cq_pop && head_op != OP_XBAR) begin
            cur_rb <= head_rb;
          end
          if (cq_pop) begin
            case (head_op)
              OP_XBAR: begin
                xbar_index <= xbar_index + 3'd1;
              end
              OP_GRAM: begin
                if (!head_gram_first) begin
                  cstate <= C_GRAML;
                end
              end
              default: begin
                xbar_index <= '0;
                xbar_bank  <= ~xbar_bank;
                job_bank   <= xbar_bank;
                if (head_res_first) begin
                  cstate <= C_RESF;
                end
              end
            endcase
          end
        end
        C_GRAML: begin
          ccnt <= ccnt + 6'd1;
          if (ccnt == 6'(GL_END)) begin
            cstate <= C_IDLE;
          end
          if (cq_pop && head_op == OP_XBAR) begin
            xbar_index <= xbar_index + 3'd1;
          end
          if (cq_pop && head_op == OP_RESID) begin
            xbar_index <= '0;
            xbar_bank  <= ~xbar_bank;
            job_bank   <= xbar_bank;
          end
        end
        C_RESF: begin
          if (resf_push) begin
            ccnt <= ccnt + 6'd1;
            if (ccnt == 6'd7) begin
              cstate <= C_IDLE;
            end
          end
        end
        default: begin
          cstate <= C_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cq_pop && head_op == OP_XBAR) begin
      xbar[xbar_bank][xbar_index] <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else if (wait_take) begin
      wait_valid <= 1'b1;
    end else if (wait_start) begin
      wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_take) begin
      wait_rb   <= head_rb;
      wait_zero <= head_zero;
    end
  end

  // ==========================================================================
  // Lane engine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lstate   <= L_IDLE;
      lcnt     <= '0;
      g_loaded <= 1'b0;
      job_zero <= 1'b0;
    end else begin
      case (lstate)
        L_IDLE: begin
          if (job_start_gram || wait_start) begin
            lstate   <= L_GRAM;
            lcnt     <= '0;
            job_zero <= (wait_start ? wait_zero : head_zero) | lost;
            g_loaded <= 1'b0;
          end else if (job_start_res) begin
            lstate      <= L_RES;
            lcnt        <= job_gload ? 10'd0 : 10'(R_START);
            g_loaded    <= 1'b1;
            g_loaded_rb <= head_rb;
          end
        end
        L_GRAM: begin
          lcnt     <= lcnt + 10'd1;
          job_zero <= job_zero | lost;
          if (lcnt == 10'(GRAM_END)) begin
            lstate <= L_IDLE;
          end
        end
        default: begin
          lcnt <= lcnt + 10'd1;
          if (lcnt == 10'(RES_END)) begin
            lstate <= L_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (wait_start) begin
      job_rb <= wait_rb;
    end else if (lane_idle && (job_start_gram || job_start_res)) begin
      job_rb <= head_rb;
    end
  end

  // Ingress reads: 32 H pairs on consecutive cycles, then one y pair every
  // 8 cycles, each 3 cycles before the operations that use it
  logic       in_h_read;
  logic       in_y_read;
  logic [4:0] h_pair_q [3];
  logic [2:0] h_valid_q;

  assign in_h_read = (lstate == L_GRAM) && (lcnt < 10'(H_PAIRS));
  assign in_y_read = (lstate == L_GRAM) && (lcnt >= 10'(Y_START)) && (lcnt < 10'(Y_START + 8 * Y_PAIRS)) &&
                     (lcnt[2:0] == 3'(Y_START % 8));
  assign rd_req    = in_h_read | in_y_read;
  assign rd_zero   = job_zero | lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid_q <= '0;
    end else begin
      h_valid_q <= {h_valid_q[1:0], in_h_read};
    end
  end

  always_ff @(posedge clk) begin
    h_pair_q[0] <= lcnt[4:0];
    h_pair_q[1] <= h_pair_q[0];
    h_pair_q[2] <= h_pair_q[1];
  end

  assign h_we   = h_valid_q[2];
  assign h_row  = h_pair_q[2][4:1];
  assign h_half = h_pair_q[2][0];

  // Operation counters
  logic [3:0] g_ant;
  logic [3:0] g_group;
  logic [3:0] m_sc;
  logic [3:0] m_ant;
  logic       m_half;
  logic [3:0] r_step;
  logic       in_gram_ops;
  logic       in_mf_ops;
  logic       in_res_ops;

  assign in_gram_ops = (lstate == L_GRAM) && (lcnt >= 10'(G_START)) && (lcnt < 10'(M_START));
  assign in_mf_ops   = (lstate == L_GRAM) && (lcnt >= 10'(M_START)) && (lcnt < 10'(M_START + M_OPS));
  assign in_res_ops  = (lstate == L_RES) && (lcnt >= 10'(R_START)) && (lcnt < 10'(R_START + R_OPS));

  always_ff @(posedge clk) begin
    if (lstate == L_IDLE) begin
      g_ant   <= '0;
      g_group <= '0;
      m_sc   <= '0;
      m_ant  <= '0;
      m_half <= 1'b0;
      r_step <= '0;
    end else begin
      if (in_gram_ops) begin
        g_ant <= g_ant + 4'd1;
        if (g_ant == 4'd15) begin
          g_group <= g_group + 4'd1;
        end
      end
      if (in_mf_ops) begin
        m_half <= ~m_half;
        if (m_half) begin
          m_ant <= m_ant + 4'd1;
          if (m_ant == 4'd15) begin
            m_sc <= m_sc + 4'd1;
          end
        end
      end
      if (in_res_ops) begin
        r_step <= r_step + 4'd1;
      end
    end
  end

  // Operation decode, first stage
  logic [4*LANES-1:0] a_sel_t0;
  logic [4*LANES-1:0] b_sel_t0;
  logic [LANES-1:0]   conj_t0;
  logic               valid_t0;
  logic               gram_t0;
  logic               first_t0;
  logic               last_t0;
  logic [31:0]        shared_t0;
  logic [3:0]         row_t0;

  always_comb begin
    a_sel_t0  = '0;
    b_sel_t0  = '0;
    conj_t0   = '0;
    valid_t0  = in_gram_ops | in_mf_ops | in_res_ops;
    gram_t0   = in_gram_ops;
    first_t0  = 1'b0;
    last_t0   = 1'b0;
    shared_t0 = rd_data[32*m_ant[1:0] +: 32];
    row_t0    = '0;
    if (in_gram_ops) begin
      row_t0   = g_ant;
      first_t0 = (g_ant == 4'd0);
      last_t0  = (g_ant == 4'd15);
      for (int l = 0; l < LANES; l++) begin
        a_sel_t0[4*l +: 4] = {1'b0, tri_row(LANES * int'(g_group) + l)};
        b_sel_t0[4*l +: 4] = {1'b0, tri_col(LANES * int'(g_group) + l)};
        conj_t0[l]         = 1'b1;
      end
    end
    if (in_mf_ops) begin
      row_t0   = m_ant;
      first_t0 = (m_ant == 4'd0);
      last_t0  = (m_ant == 4'd15);
      for (int l = 0; l < LANES; l++) begin
        a_sel_t0[4*l +: 4] = 4'(l + 4 * int'(m_half));
        b_sel_t0[4*l +: 4] = 4'd8;
        conj_t0[l]         = 1'b1;
      end
    end
    if (in_res_ops) begin
      row_t0    = r_step;
      first_t0  = (r_step[3:1] == 3'd0);
      last_t0   = (r_step[3:1] == 3'd7);
      shared_t0 = xbar[job_bank][r_step[3:1]];
      for (int l = 0; l < LANES; l++) begin
        a_sel_t0[4*l +: 4] = 4'd8;
        b_sel_t0[4*l +: 4] = 4'd8;
        conj_t0[l]         = (l + 4 * int'(r_step[0])) < int'(r_step[3:1]);
      end
    end
  end

  // Decode register, so the row select of the operand store starts from a
  // flip-flop
  logic [4*LANES-1:0] a_sel_q;
  logic [4*LANES-1:0] b_sel_q;
  logic [LANES-1:0]   conj_q;
  logic               valid_q;
  logic               gram_q;
  logic               first_q;
  logic               last_q;
  logic [31:0]        shared_q;

  always_ff @(posedge clk) begin
    a_sel_q  <= a_sel_t0;
    b_sel_q  <= b_sel_t0;
    conj_q   <= conj_t0;
    gram_q   <= gram_t0;
    first_q  <= first_t0;
    last_q   <= last_t0;
    shared_q <= shared_t0;
    rd_row   <= row_t0;
  end

  always_ff @(posedge clk) begin
    op_a_sel <= a_sel_q;
    op_b_sel <= b_sel_q;
    op_conj  <= conj_q;
    op_gram  <= gram_q;
    op_first <= first_q;
    op_last  <= last_q;
    shared_b <= shared_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      valid_q  <= valid_t0;
      op_valid <= valid_q;
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  logic [2*ACC_W-1:0]   res_buf [2*LANES];
  logic [2*MF_W-1:0]    y_buf [LAYERS];
  logic                 res_high;
  logic                 ser_active;
  logic                 ser_gram;
  logic [2:0]           ser_k;
  logic [2:0]           ser_last;
  logic [4:0]           ser_run;
  logic [2*ACC_W-1:0]   ser_value;
  logic [2*MF_W-1:0]    ser_y;

  // A Gram group gives four results at once, a matched-filter or residual
  // subcarrier gives four and then four more on the next cycle
  always_ff @(posedge clk) begin
    if (lstate == L_IDLE) begin
      res_high <= 1'b0;
    end else if (res_valid && !res_gram) begin
      res_high <= ~res_high;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      for (int l = 0; l < LANES; l++) begin
        res_buf[l + (res_high ? LANES : 0)] <= res_data[l];
      end
    end
  end

  // Serializer, one entry a cycle after the last results of a group
  always_ff @(posedge clk) begin
    if (rst || lstate == L_IDLE) begin
      ser_active <= 1'b0;
      ser_gram   <= 1'b0;
      ser_k      <= '0;
      ser_last   <= '0;
      ser_run    <= '0;
    end else begin
      if (res_valid && (res_gram || res_high)) begin
        ser_active <= 1'b1;
        ser_gram   <= res_gram;
        ser_k      <= '0;
        ser_last   <= res_gram ? 3'(LANES - 1) : 3'(2 * LANES - 1);
      end else if (ser_active) begin
        ser_k <= ser_k + 3'd1;
        if (ser_k == ser_last) begin
          ser_active <= 1'b0;
          ser_run    <= ser_run + 5'd1;
        end
      end
    end
  end

  // Selected entry, registered ahead of the conversion
  logic ser_take;
  logic ser_take_gram;
  logic ser_take_mf;
  logic ser_take_res;
  logic ser_take_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      ser_take <= 1'b0;
    end else begin
      ser_take <= ser_active;
    end
  end

  always_ff @(posedge clk) begin
    ser_value      <= res_buf[ser_k];
    ser_y          <= y_buf[ser_k];
    ser_take_gram  <= ser_gram;
    ser_take_mf    <= ~ser_gram & (lstate == L_GRAM);
    ser_take_res   <= lstate == L_RES;
    ser_take_first <= ser_gram ? ((ser_run == 5'd0) & (ser_k == 3'd0)) : ((ser_run == 5'(G_SLOTS)) & (ser_k == 3'd0));
  end

  // Conversion register after the serializer
  logic              out_gram;
  logic              out_mf;
  logic              out_res;
  logic              out_first;
  logic [31:0]       out_re;
  logic [31:0]       out_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_gram <= 1'b0;
      out_mf   <= 1'b0;
      out_res  <= 1'b0;
    end else begin
      out_gram <= ser_take & ser_take_gram;
      out_mf   <= ser_take & ser_take_mf;
      out_res  <= ser_take & ser_take_res;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= ser_take_first;
    if (ser_take_gram) begin
      out_re    <= to_g32(ser_value[ACC_W-1:0]);
      out_im    <= to_g32(ser_value[2*ACC_W-1:ACC_W]);
    end else if (ser_take_mf) begin
      out_re    <= 32'(signed'(to_y20(ser_value[ACC_W-1:0])));
      out_im    <= 32'(signed'(to_y20(ser_value[2*ACC_W-1:ACC_W])));
    end else begin
      out_re    <= 32'(signed'(to_rho(ser_y[MF_W-1:0], ser_value[ACC_W-1:0])));
      out_im    <= 32'(signed'(to_rho(ser_y[2*MF_W-1:MF_W], ser_value[2*ACC_W-1:ACC_W])));
    end
  end

  assign mw_valid = out_mf;
  assign mw_first = out_first;
  assign mw_rb    = job_rb;
  assign mw_re    = out_re[MF_W-1:0];
  assign mw_im    = out_im[MF_W-1:0];

  // ==========================================================================
  // Matched-filter word reads for RESID
  // ==========================================================================

  // Entries 8 s to 8 s + 7 start in word (8 s) / 3 at slot (8 s) mod 3
  logic       y_active;
  logic [2:0] y_issued;
  logic [2:0] y_back;
  logic [5:0] y_base;
  logic [1:0] y_offset;
  logic [3:0] y_rb;

  assign y_done = (y_back == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      y_active <= 1'b0;
      y_issued <= '0;
      y_back   <= '0;
    end else begin
      if (y_start) begin
        y_active <= 1'b1;
        y_issued <= '0;
        y_back   <= '0;
        y_rb     <= head_rb;
        y_base   <= 6'((8 * int'(head_sc)) / 3);
        y_offset <= 2'((8 * int'(head_sc)) % 3);
      end else begin
        if (mr_req && mr_grant) begin
          y_issued <= y_issued + 3'd1;
        end
        if (mr_cap_valid) begin
          y_back <= y_back + 3'd1;
        end
        if (y_active && y_done && cstate == C_IDLE) begin
          y_active <= 1'b0;
        end
      end
    end
  end

  assign mr_req  = y_active & (y_issued < 3'd4);
  assign mr_rb   = y_rb;
  assign mr_word = y_base + 6'(y_issued);
  assign mr_tag  = y_issued[1:0];

  always_ff @(posedge clk) begin
    if (mr_cap_valid) begin
      for (int k = 0; k < LAYERS; k++) begin
        for (int t = 0; t < 3; t++) begin
          if (k + int'(y_offset) == 3 * int'(mr_cap_tag) + t) begin
            y_buf[k] <= mr_cap_data[2*MF_W*t +: 2*MF_W];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Gram entries, first pass
  // ==========================================================================

  assign dr_valid = out_gram;
  assign dr_first = out_first;
  assign dr_rb    = job_rb;
  assign dr_re    = out_re;
  assign dr_im    = out_im;

  // ==========================================================================
  // Gram words, later passes
  // ==========================================================================

  // Words 0 and 1 are read first; each pair word is read three cycles
  // before its first entry is sent, from a second walk over the triangle.
  logic [2:0]        rw_row;
  logic [2:0]        rw_col;
  logic [4:0]        rw_off;
  logic [2:0]        ew_row;
  logic [2:0]        ew_col;
  logic [4:0]        ew_off;
  logic [GRAM_W-1:0] diag_reg [LAYERS];
  logic              in_gl_read;
  logic              in_gl_emit;
  logic              gl_valid;
  logic [GRAM_W-1:0] gl_re;
  logic [GRAM_W-1:0] gl_im;
  logic              gl_pair_read;

  assign in_gl_read   = (cstate == C_GRAML) && (ccnt >= 6'd2) && (ccnt < 6'(2 + GRAM_ENTRIES));
  assign in_gl_emit   = (cstate == C_GRAML) && (ccnt >= 6'd5) && (ccnt < 6'(5 + GRAM_ENTRIES));
  assign gl_pair_read = in_gl_read & (rw_row != rw_col) & ~rw_off[0];

  always_ff @(posedge clk) begin
    if (cstate != C_GRAML) begin
      rw_row <= '0;
      rw_col <= '0;
      rw_off <= '0;
      ew_row <= '0;
      ew_col <= '0;
      ew_off <= '0;
    end else begin
      if (in_gl_read) begin
        rw_off <= rw_off + {4'd0, rw_row != rw_col};
        if (rw_row == 3'd7) begin
          rw_col <= rw_col + 3'd1;
          rw_row <= rw_col + 3'd1;
        end else begin
          rw_row <= rw_row + 3'd1;
        end
      end
      if (in_gl_emit) begin
        ew_off <= ew_off + {4'd0, ew_row != ew_col};
        if (ew_row == 3'd7) begin
          ew_col <= ew_col + 3'd1;
          ew_row <= ew_col + 3'd1;
        end else begin
          ew_row <= ew_row + 3'd1;
        end
      end
    end
  end

  // Gram word reads, for GRAM in later passes and for the residual load
  logic gload_read;

  assign gload_read = (lstate == L_RES) && (lcnt < 10'd16);

  always_comb begin
    gr_req  = 1'b0;
    gr_tag  = 1'b0;
    gr_word = '0;
    gr_rb   = cur_rb;
    if (cstate == C_GRAML && ccnt < 6'd2) begin
      gr_req  = 1'b1;
      gr_word = {3'd0, ccnt[0]};
    end
    if (gl_pair_read) begin
      gr_req  = 1'b1;
      gr_word = 4'd2 + rw_off[4:1];
    end
    if (gload_read) begin
      gr_req  = 1'b1;
      gr_tag  = 1'b1;
      gr_word = lcnt[3:0];
      gr_rb   = job_rb;
    end
  end

  always_ff @(posedge clk) begin
    if (gr_cap_valid && !gr_cap_tag && gr_cap_word[3:1] == 3'd0) begin
      for (int f = 0; f < 4; f++) begin
        diag_reg[4 * int'(gr_cap_word[0]) + f] <= gr_cap_data[32*f +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gl_valid <= 1'b0;
    end else begin
      gl_valid <= in_gl_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (ew_row == ew_col) begin
      gl_re <= diag_reg[ew_col];
      gl_im <= '0;
    end else begin
      gl_re <= gr_cap_data[64*ew_off[0] +: 32];
      gl_im <= gr_cap_data[64*ew_off[0]+32 +: 32];
    end
  end

  // ==========================================================================
  // Chain pushes
  // ==========================================================================

  logic resl_push;

  // G words leave the lanes on fixed cycles, so a first-pass residual word
  // gives way to them
  assign resf_push = (cstate == C_RESF) & y_done & ~dr_valid;
  assign resl_push = out_res;
  assign push_kind = resf_push | resl_push;

  always_comb begin
    push      = 1'b0;
    push_data = '0;
    if (dr_valid) begin
      push      = 1'b1;
      push_data = {g32_to_g24(dr_im), g32_to_g24(dr_re)};
    end
    if (gl_valid) begin
      push      = 1'b1;
      push_data = {g32_to_g24(gl_im), g32_to_g24(gl_re)};
    end
    if (resf_push) begin
      push      = 1'b1;
      push_data = widen_y(y_buf[ccnt[2:0]]);
    end
    if (resl_push) begin
      push      = 1'b1;
      push_data = {out_im[CHAIN_W-1:0], out_re[CHAIN_W-1:0]};
    end
  end

  // Checks
  a_y_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(resl_push && !y_done))
    else $error("residual finished before its matched-filter words");

  a_one_push: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                               32'(dr_valid) + 32'(gl_valid) + 32'(resf_push) + 32'(resl_push) <= 1)
    else $error("two chain words in one cycle");

  a_xbar_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                               !(cq_pop && head_op == OP_XBAR && xbar_bank == job_bank && in_res_ops))
    else $error("x̄ bank written while the lanes read it");

  a_wait_order: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wait_start && (job_start_gram || job_start_res)))
    else $error("lane job started beside the waiting GRAM");

endmodule
