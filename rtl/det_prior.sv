// ============================================================================
// det_prior.sv : decoder priors to prior means and variances
// ============================================================================

module det_prior (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   cfg_mod,

  input  logic [63:0]  dec_prior_data,
  input  logic         dec_prior_valid,
  input  logic         dec_prior_first,
  input  logic [11:0]  dec_prior_tag,
  output logic         dec_prior_ready,

  input  logic         prior_expect,
  input  logic [11:0]  prior_tag,
  output logic         prior_done,
  output logic         prior_discard,

  input  logic         xb_rd_en,
  input  logic         xb_rd_slot,
  input  logic [6:0]   xb_rd_index,
  output logic [31:0]  xb_rd_data,

  input  logic         xi_rd_req,
  input  logic         xi_rd_slot,
  input  logic [6:0]   xi_rd_index,
  output logic         xi_rd_gnt,

  output logic [287:0] prior_e
);

  localparam int ENTRIES = 96;

  // ==========================================================================
  // Soft-bit table
  // ==========================================================================

  function automatic logic [12:0] tanh_low(input logic [5:0] index);
    case (index)
      6'd0:    tanh_low = 13'd0;
      6'd1:    tanh_low = 13'd1893;
      6'd2:    tanh_low = 13'd3119;
      6'd3:    tanh_low = 13'd3707;
      6'd4:    tanh_low = 13'd3949;
      6'd5:    tanh_low = 13'd4041;
      6'd6:    tanh_low = 13'd4076;
      6'd7:    tanh_low = 13'd4089;
      6'd8:    tanh_low = 13'd4093;
      6'd9:    tanh_low = 13'd4095;
      default: tanh_low = 13'd4096;
    endcase
  endfunction

  function automatic logic [10:0] tanh_step(input logic [5:0] index);
    case (index)
      6'd0:    tanh_step = 11'd1893;
      6'd1:    tanh_step = 11'd1226;
      6'd2:    tanh_step = 11'd588;
      6'd3:    tanh_step = 11'd242;
      6'd4:    tanh_step = 11'd92;
      6'd5:    tanh_step = 11'd35;
      6'd6:    tanh_step = 11'd13;
      6'd7:    tanh_step = 11'd4;
      6'd8:    tanh_step = 11'd2;
      6'd9:    tanh_step = 11'd1;
      default: tanh_step = 11'd0;
    endcase
  endfunction

  // ==========================================================================
  // Expected tags
  // ==========================================================================

  logic [11:0] expect_tag [2];
  logic [1:0]  expect_count;
  logic        expect_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_count <= 2'd0;
    end else begin
      if (prior_expect && !expect_pop) begin
        expect_count <= expect_count + 2'd1;
      end else if (!prior_expect && expect_pop) begin
        expect_count <= expect_count - 2'd1;
      end
    end
    if (expect_pop) begin
      expect_tag[0] <= expect_tag[1];
    end
    if (prior_expect) begin
      if (expect_count == 2'd0 || (expect_count == 2'd1 && expect_pop)) begin
        expect_tag[0] <= prior_tag;
      end else begin
        expect_tag[1] <= prior_tag;
      end
    end
  end

  // ==========================================================================
  // Link
  // ==========================================================================

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_RECV,
    LINK_DROP,
    LINK_CONV
  } link_state_t;

  link_state_t link_state;
  logic [6:0]  words_left;
  logic        cur_slot;
  logic [4:0]  fill;
  logic        take;
  logic        push;
  logic        accept;
  logic        tag_match;
  logic [3:0]  qm_bytes;

  assign qm_bytes  = {cfg_mod, 1'b0} + 4'd2;
  assign tag_match = dec_prior_tag == expect_tag[0];
  assign accept    = dec_prior_valid && dec_prior_ready;

  always_comb begin
    case (link_state)
      LINK_IDLE: dec_prior_ready = expect_count != 2'd0;
      LINK_RECV: dec_prior_ready = fill <= 5'd8;
      LINK_DROP: dec_prior_ready = 1'b1;
      default:   dec_prior_ready = 1'b0;
    endcase
  end

  // A word starts a new RB-symbol only with first set and the expected tag,
  // every other word outside an RB-symbol is dropped.
  logic start_rb;

  assign start_rb = accept && dec_prior_first && tag_match
                    && (link_state == LINK_IDLE || link_state == LINK_DROP);
  assign push     = start_rb || (accept && link_state == LINK_RECV);

  logic conv_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_state    <= LINK_IDLE;
      prior_discard <= 1'b0;
    end else begin
      prior_discard <= accept && (link_state == LINK_IDLE || link_state == LINK_DROP) && !start_rb;
      case (link_state)
        LINK_IDLE, LINK_DROP: begin
          if (start_rb) begin
            link_state <= LINK_RECV;
          end else if (accept) begin
            link_state <= LINK_DROP;
          end
        end
        LINK_RECV: begin
          if (accept && words_left == 7'd1) begin
            link_state <= LINK_CONV;
          end
        end
        default: begin
          if (conv_done) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
    if (start_rb) begin
      words_left <= 7'(12 * qm_bytes) - 7'd1;
      cur_slot   <= dec_prior_tag[0];
    end else if (accept && link_state == LINK_RECV) begin
      words_left <= words_left - 7'd1;
    end
  end

  // ==========================================================================
  // LLR byte buffer
  // ==========================================================================

  // Free places in the x̄ write queue, taken by each symbol. The queue holds
  // the last WQ_LEFT entries of one RB-symbol and all entries of the next, so
  // a symbol is never held here and the link never waits for det_extr.
  localparam int WQ_LEFT  = 16;
  localparam int WQ_DEPTH = WQ_LEFT + ENTRIES;

  logic [6:0] wq_free;
  logic       wq_drain;
  logic       take_hold;

  assign take_hold = (wq_free == 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_free <= 7'(WQ_DEPTH);
    end else begin
      wq_free <= wq_free - {6'd0, take} + {6'd0, wq_drain};
    end
  end

  logic [7:0] buffer [16];
  logic       sym_valid;
  logic       sym_phase;
  logic [7:0] sym_bytes [8];
  logic [6:0] sym_count;
  logic [4:0] base;
  logic [3:0] shift;

  assign take  = fill >= 5'(qm_bytes) && (!sym_valid || sym_phase) && !take_hold;
  assign shift = take ? qm_bytes : 4'd0;
  assign base  = fill - 5'(shift);

  // Every accepted word is written above the filled bytes, where a dropped
  // word is never read, so the tag compare stays off the buffer's enables;
  // only fill counts the words of an RB-symbol (push).
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 5'd0;
    end else begin
      fill <= base + (push ? 5'd8 : 5'd0);
    end
    for (int i = 0; i < 16; i++) begin
      logic [4:0] source;
      logic [2:0] offset;
      source = 5'(i) + 5'(shift);
      offset = 3'(5'(i) - base);
      if (accept && 5'(i) >= base && 5'(i) < base + 5'd8) begin
        buffer[i] <= dec_prior_data[8*offset +: 8];
      end else if (source < 5'd16) begin
        buffer[i] <= buffer[source[3:0]];
      end
    end
  end

  // ==========================================================================
  // Symbol register, I then Q
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid <= 1'b0;
      sym_phase <= 1'b0;
      sym_count <= 7'd0;
    end else begin
      if (take) begin
        sym_valid <= 1'b1;
        sym_phase <= 1'b0;
      end else if (sym_valid && sym_phase) begin
        sym_valid <= 1'b0;
      end else if (sym_valid) begin
        sym_phase <= 1'b1;
      end
      if (sym_valid && sym_phase) begin
        sym_count <= (sym_count == 7'(ENTRIES - 1)) ? 7'd0 : sym_count + 7'd1;
      end
    end
    if (take) begin
      for (int i = 0; i < 8; i++) begin
        sym_bytes[i] <= (4'(i) < qm_bytes) ? buffer[i] : 8'd0;
      end
    end
  end

  // ==========================================================================
  // Dimension pipeline
  // ==========================================================================

  // Stage fields: valid, dimension (0 I, 1 Q), entry, last item of the RB
  localparam int DEPTH = 20;

  logic [DEPTH-1:0] dv;
  logic [DEPTH-1:0] dq;
  logic [DEPTH-1:0] dlast;
  logic [6:0]       dentry [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      dv <= '0;
    end else begin
      dv <= {dv[DEPTH-2:0], sym_valid};
    end
    dq     <= {dq[DEPTH-2:0], sym_phase};
    dlast  <= {dlast[DEPTH-2:0], sym_phase && sym_count == 7'(ENTRIES - 1)};
    dentry[0] <= sym_count;
    for (int i = 1; i < DEPTH; i++) begin
      dentry[i] <= dentry[i-1];
    end
  end

  // Table lookup
  logic [12:0] look_low  [4];
  logic [10:0] look_step [4];
  logic [1:0]  look_frac [4];
  logic        look_neg  [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [7:0] llr;
      logic [7:0] mag;
      llr = sym_bytes[2*b + (sym_phase ? 1 : 0)];
      mag = llr[7] ? 8'(-llr) : llr;
      look_low[b]  <= tanh_low(mag[7:2]);
      look_step[b] <= tanh_step(mag[7:2]);
      look_frac[b] <= mag[1:0];
      look_neg[b]  <= llr[7];
    end
  end

  // Soft bits
  logic signed [13:0] soft_bit [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [13:0] part;
      logic [13:0] level;
      part  = (14'(look_step[b]) * 14'(look_frac[b])) >> 2;
      level = 14'(look_low[b]) + part;
      soft_bit[b] <= look_neg[b] ? -$signed(level) : $signed(level);
    end
  end

  // Magnitude bits from the innermost outwards: step A w = 2, B w = 4, C w = 8
  logic [1:0] mag_bits;

  assign mag_bits = cfg_mod;

  logic signed [16:0] mean_a;
  logic signed [23:0] power_a;
  logic signed [13:0] soft_b_a;
  logic signed [13:0] soft_c_a;
  logic signed [13:0] soft_0_a;
  logic               act_b_a;
  logic               act_c_a;

  always_ff @(posedge clk) begin
    if (mag_bits >= 2'd1) begin
      mean_a  <= 17'sd8192 - 17'(soft_bit[mag_bits]);
      power_a <= 24'sd20480 - (24'(soft_bit[mag_bits]) <<< 2);
    end else begin
      mean_a  <= 17'sd4096;
      power_a <= 24'sd4096;
    end
    soft_b_a <= soft_bit[(mag_bits >= 2'd2) ? mag_bits - 2'd1 : 2'd0];
    soft_c_a <= soft_bit[(mag_bits == 2'd3) ? 2'd1 : 2'd0];
    soft_0_a <= soft_bit[0];
    act_b_a  <= mag_bits >= 2'd2;
    act_c_a  <= mag_bits == 2'd3;
  end

  // Step B
  logic signed [30:0] prod_b;
  logic signed [16:0] mean_b1;
  logic signed [16:0] mean_b2;
  logic signed [23:0] power_b1;
  logic signed [23:0] power_b2;
  logic signed [13:0] soft_c_b1;
  logic signed [13:0] soft_c_b2;
  logic signed [13:0] soft_0_b1;
  logic signed [13:0] soft_0_b2;
  logic               act_b_b1;
  logic               act_b_b2;
  logic               act_c_b1;
  logic               act_c_b2;

  det_mul #(.A_W(17), .B_W(14)) u_mul_b (
    .clk (clk),
    .a   (mean_a),
    .b   (soft_b_a),
    .p   (prod_b)
  );

  always_ff @(posedge clk) begin
    mean_b1   <= mean_a;
    mean_b2   <= mean_b1;
    power_b1  <= power_a;
    power_b2  <= power_b1;
    soft_c_b1 <= soft_c_a;
    soft_c_b2 <= soft_c_b1;
    soft_0_b1 <= soft_0_a;
    soft_0_b2 <= soft_0_b1;
    act_b_b1  <= act_b_a;
    act_b_b2  <= act_b_b1;
    act_c_b1  <= act_c_a;
    act_c_b2  <= act_c_b1;
  end

  logic signed [16:0] mean_bq;
  logic signed [23:0] power_bq;
  logic signed [13:0] soft_c_bq;
  logic signed [13:0] soft_0_bq;
  logic               act_c_bq;

  always_ff @(posedge clk) begin
    if (act_b_b2) begin
      mean_bq  <= 17'sd16384 - 17'(prod_b >>> 12);
      power_bq <= 24'sd65536 - 24'((34'(prod_b) <<< 3) >>> 12) + power_b2;
    end else begin
      mean_bq  <= mean_b2;
      power_bq <= power_b2;
    end
    soft_c_bq <= soft_c_b2;
    soft_0_bq <= soft_0_b2;
    act_c_bq  <= act_c_b2;
  end

  // Step C
  logic signed [30:0] prod_c;
  logic signed [16:0] mean_c1;
  logic signed [16:0] mean_c2;
  logic signed [23:0] power_c1;
  logic signed [23:0] power_c2;
  logic signed [13:0] soft_0_c1;
  logic signed [13:0] soft_0_c2;
  logic               act_c_c1;
  logic               act_c_c2;

  det_mul #(.A_W(17), .B_W(14)) u_mul_c (
    .clk (clk),
    .a   (mean_bq),
    .b   (soft_c_bq),
    .p   (prod_c)
  );

  always_ff @(posedge clk) begin
    mean_c1   <= mean_bq;
    mean_c2   <= mean_c1;
    power_c1  <= power_bq;
    power_c2  <= power_c1;
    soft_0_c1 <= soft_0_bq;
    soft_0_c2 <= soft_0_c1;
    act_c_c1  <= act_c_bq;
    act_c_c2  <= act_c_c1;
  end

  logic signed [16:0] mean_cq;
  logic signed [23:0] power_cq;
  logic signed [13:0] soft_0_cq;

  always_ff @(posedge clk) begin
    if (act_c_c2) begin
      mean_cq  <= 17'sd32768 - 17'(prod_c >>> 12);
      power_cq <= 24'sd262144 - 24'((35'(prod_c) <<< 4) >>> 12) + power_c2;
    end else begin
      mean_cq  <= mean_c2;
      power_cq <= power_c2;
    end
    soft_0_cq <= soft_0_c2;
  end

  // Mean
  logic signed [30:0] prod_m;
  logic signed [23:0] power_m1;
  logic signed [23:0] power_m2;

  det_mul #(.A_W(17), .B_W(14)) u_mul_mean (
    .clk (clk),
    .a   (mean_cq),
    .b   (soft_0_cq),
    .p   (prod_m)
  );

  always_ff @(posedge clk) begin
    power_m1 <= power_cq;
    power_m2 <= power_m1;
  end

  logic signed [17:0] mean_q;
  logic signed [23:0] power_mq;

  always_ff @(posedge clk) begin
    mean_q   <= 18'(prod_m >>> 12);
    power_mq <= power_m2;
  end

  // Square and prior mean
  logic signed [35:0] prod_sq;
  logic signed [32:0] prod_x;
  logic signed [14:0] scale_x;
  logic signed [23:0] power_s1;
  logic signed [23:0] power_s2;

  always_comb begin
    case (cfg_mod)
      2'd0:    scale_x = 15'sd11585;
      2'd1:    scale_x = 15'sd5181;
      2'd2:    scale_x = 15'sd2528;
      default: scale_x = 15'sd1257;
    endcase
  end

  det_mul #(.A_W(18), .B_W(18)) u_mul_sq (
    .clk (clk),
    .a   (mean_q),
    .b   (mean_q),
    .p   (prod_sq)
  );

  det_mul #(.A_W(18), .B_W(15)) u_mul_x (
    .clk (clk),
    .a   (mean_q),
    .b   (scale_x),
    .p   (prod_x)
  );

  always_ff @(posedge clk) begin
    power_s1 <= power_mq;
    power_s2 <= power_s1;
  end

  logic [20:0] var_q;
  logic [15:0] xbar_q;

  always_ff @(posedge clk) begin
    logic signed [24:0] diff;
    diff   = 25'(power_s2) - 25'(prod_sq >>> 12);
    if (diff[24]) begin
      var_q <= 21'd0;
    end else if (diff[23:21] != 3'd0) begin
      var_q <= 21'h1FFFFF;
    end else begin
      var_q <= diff[20:0];
    end
    xbar_q <= 16'(prod_x >>> 12);
  end

  // ==========================================================================
  // Prior mean store, two slots
  // ==========================================================================

  // Stage index of var_q and xbar_q
  localparam int VS = 14;

  logic [20:0] var_i;
  logic [15:0] xbar_i;
  logic [21:0] var_sum;
  logic        sum_valid;
  logic        sum_last;
  logic [2:0]  sum_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= dv[VS] && dq[VS];
    end
    if (dv[VS] && !dq[VS]) begin
      var_i  <= var_q;
      xbar_i <= xbar_q;
    end
    var_sum    <= 22'(var_i) + 22'(var_q);
    sum_last   <= dlast[VS];
    sum_stream <= dentry[VS][2:0];
  end

  // Two entries per word, address {slot, entry / 2}, half by entry bit 0
  logic        store_wen;
  logic [6:0]  store_waddr;
  logic [63:0] store_wdata;
  logic [63:0] store_wmask;
  logic        store_ren;
  logic [6:0]  store_raddr;
  logic [63:0] store_rdata;
  logic        read_half;

  // ==========================================================================
  // x̄ write queue
  // ==========================================================================

  // A slot is refilled while det_extr still reads the RB-symbol two before
  // from it, so entry n waits here until det_extr has read entry n of that
  // RB-symbol. det_extr reads every entry of a later pass once, in entry
  // order. The head entry is held in a register of its own, so the drain
  // decision and the store write start from flip-flops and not from the
  // read multiplexer of the queue.
  logic [39:0] wq_mem [WQ_DEPTH-1];
  logic [6:0]  wq_wr;
  logic [6:0]  wq_rd;
  logic [6:0]  wq_tail;
  logic [6:0]  wq_count;
  logic        wq_valid;
  logic        wq_push;
  logic [39:0] wq_in;
  logic [39:0] wq_head;
  logic        wq_slot;
  logic [6:0]  wq_entry;
  logic        head_free;
  logic        tail_pop;
  logic        tail_push;
  logic [1:0]  slot_busy;
  logic [6:0]  slot_reads [2];

  assign wq_push   = dv[VS] && dq[VS];
  assign wq_in     = {cur_slot, dentry[VS], xbar_q, xbar_i};
  assign wq_count  = wq_tail + {6'd0, wq_valid};
  assign wq_slot   = wq_head[39];
  assign wq_entry  = wq_head[38:32];
  assign wq_drain  = wq_valid && !(slot_busy[wq_slot] && slot_reads[wq_slot] <= wq_entry);
  assign head_free = !wq_valid || wq_drain;
  assign tail_pop  = head_free && (wq_tail != 7'd0);
  assign tail_push = wq_push && !(head_free && (wq_tail == 7'd0));

  always_ff @(posedge clk) begin
    if (tail_push) begin
      wq_mem[wq_wr] <= wq_in;
    end
    if (tail_pop) begin
      wq_head <= wq_mem[wq_rd];
    end else if (head_free && wq_push) begin
      wq_head <= wq_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_wr    <= 7'd0;
      wq_rd    <= 7'd0;
      wq_tail  <= 7'd0;
      wq_valid <= 1'b0;
    end else begin
      if (tail_push) begin
        wq_wr <= (wq_wr == 7'(WQ_DEPTH - 2)) ? 7'd0 : wq_wr + 7'd1;
      end
      if (tail_pop) begin
        wq_rd <= (wq_rd == 7'(WQ_DEPTH - 2)) ? 7'd0 : wq_rd + 7'd1;
      end
      if (head_free) begin
        wq_valid <= tail_pop || wq_push;
      end
      wq_tail <= wq_tail + {6'd0, tail_push} - {6'd0, tail_pop};
    end
  end

  // Reads still owed by the RB-symbol last stored in each slot. The count
  // starts when its last entry leaves the queue, which is after the reads of
  // the RB-symbol before it are complete.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 2'b00;
      for (int q = 0; q < 2; q++) begin
        slot_reads[q] <= 7'd0;
      end
    end else begin
      if (xi_rd_gnt && slot_busy[xi_rd_slot]) begin
        if (slot_reads[xi_rd_slot] == 7'(ENTRIES - 1)) begin
          slot_busy[xi_rd_slot]  <= 1'b0;
          slot_reads[xi_rd_slot] <= 7'd0;
        end else begin
          slot_reads[xi_rd_slot] <= slot_reads[xi_rd_slot] + 7'd1;
        end
      end
      if (wq_drain && wq_entry == 7'(ENTRIES - 1)) begin
        slot_busy[wq_slot]  <= 1'b1;
        slot_reads[wq_slot] <= 7'd0;
      end
    end
  end

  assign store_wen   = wq_drain;
  assign store_waddr = {wq_slot, wq_entry[6:1]};
  assign store_wdata = {wq_head[31:0], wq_head[31:0]};
  assign store_wmask = wq_entry[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Read port, broadcast first
  assign xi_rd_gnt   = xi_rd_req && !xb_rd_en;
  assign store_ren   = xb_rd_en || xi_rd_req;
  assign store_raddr = xb_rd_en ? {xb_rd_slot, xb_rd_index[6:1]} : {xi_rd_slot, xi_rd_index[6:1]};

  always_ff @(posedge clk) begin
    if (store_ren) begin
      read_half <= xb_rd_en ? xb_rd_index[0] : xi_rd_index[0];
    end
  end

  det_xstore u_store (
    .clk   (clk),
    .ren   (store_ren),
    .raddr (store_raddr),
    .rdata (store_rdata),
    .wen   (store_wen),
    .waddr (store_waddr),
    .wdata (store_wdata),
    .wmask (store_wmask)
  );

  assign xb_rd_data = read_half ? store_rdata[63:32] : store_rdata[31:0];

  // ==========================================================================
  // Variance per stream
  // ==========================================================================

  logic [22:0] energy_in;
  logic [16:0] energy_scale;
  logic [39:0] prod_e;
  logic        final_run;
  logic [3:0]  final_count;
  logic [21:0] energy_acc [8];

  always_comb begin
    if (final_run) begin
      energy_in    = {1'b0, energy_acc[final_count[2:0]]};
      energy_scale = 17'd5461;
    end else begin
      energy_in = {1'b0, var_sum};
      case (cfg_mod)
        2'd0:    energy_scale = 17'd32768;
        2'd1:    energy_scale = 17'd6554;
        2'd2:    energy_scale = 17'd1560;
        default: energy_scale = 17'd386;
      endcase
    end
  end

  det_mul #(.A_W(23), .B_W(17)) u_mul_e (
    .clk (clk),
    .a   (energy_in),
    .b   (energy_scale),
    .p   (prod_e)
  );

  logic [1:0] e_valid;
  logic [1:0] e_last;
  logic [1:0] e_final;
  logic [2:0] e_stream [2];
  logic       final_wait;
  logic       final_go;
  logic       wq_settled;

  // E_k and prior_done wait until at most WQ_LEFT entries of the RB-symbol
  // are queued. det_ldl may still read E_k of the RB-symbol two before from
  // the same slot until det_extr has read most of that RB-symbol's entries.
  assign wq_settled = wq_count <= 7'(WQ_LEFT);
  assign final_go   = (final_wait || (e_valid[1] && e_last[1])) && wq_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid     <= '0;
      e_final     <= '0;
      final_wait  <= 1'b0;
      final_run   <= 1'b0;
      final_count <= 4'd0;
      conv_done   <= 1'b0;
    end else begin
      e_valid <= {e_valid[0], sum_valid};
      e_final <= {e_final[0], final_run};
      final_wait <= (final_wait || (e_valid[1] && e_last[1])) && !wq_settled;
      if (final_go) begin
        final_run   <= 1'b1;
        final_count <= 4'd0;
      end else if (final_run) begin
        final_count <= final_count + 4'd1;
        if (final_count == 4'd7) begin
          final_run <= 1'b0;
        end
      end
      conv_done <= e_final[1] && e_stream[1] == 3'd7;
    end
    e_last      <= {e_last[0], sum_last};
    e_stream[0] <= final_run ? final_count[2:0] : sum_stream;
    e_stream[1] <= e_stream[0];
  end

  // Product of cycle n is on prod_e at cycle n + 2, seen here with e_*[1]
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 8; k++) begin
        energy_acc[k] <= 22'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (conv_done) begin
          energy_acc[k] <= 22'd0;
        end else if (e_valid[1] && e_stream[1] == 3'(k)) begin
          energy_acc[k] <= energy_acc[k] + 22'(prod_e >> 12);
        end
      end
    end
  end

  logic [17:0] energy [2][8];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 8; k++) begin
          energy[s][k] <= 18'd65536;
        end
      end
    end else if (e_final[1]) begin
      energy[cur_slot][e_stream[1]] <= ((prod_e >> 16) < 40'd1024) ? 18'd1024 : 18'(prod_e >> 16);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 8; k++) begin : g_stream
      assign prior_e[18*(8*s+k) +: 18] = energy[s][k];
    end
  end

  assign expect_pop = conv_done;
  assign prior_done = conv_done;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_wq_overflow: assert property (@(posedge clk) disable iff (rst)
    wq_push |-> wq_count != 7'(WQ_DEPTH));

  a_wq_credit: assert property (@(posedge clk) disable iff (rst)
    32'(wq_free) + 32'(wq_count) <= WQ_DEPTH);

  // The queue never holds a symbol back, so the link does not wait for det_extr
  a_wq_room: assert property (@(posedge clk) disable iff (rst)
    fill >= 5'(qm_bytes) && (!sym_valid || sym_phase) |-> !take_hold);

  a_read_owed: assert property (@(posedge clk) disable iff (rst)
    wq_drain && wq_entry == 7'(ENTRIES - 1) |-> !slot_busy[wq_slot]);

endmodule
