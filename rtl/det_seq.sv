// ============================================================================
// det_seq.sv : batch and pass sequencer
// ============================================================================

module det_seq #(
  parameter int BLANK_CYCLES = 16,
  parameter int START_CYCLES = 16,
  parameter int SKIP_CYCLES  = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_enable,
  input  logic [1:0]  cfg_mod,
  input  logic [2:0]  cfg_iter,
  output logic        batch_start,
  output logic [5:0]  batch_symbol,

  output logic        bc_valid,
  output logic        bc_rst,
  output logic [3:0]  bc_cmd,
  output logic [31:0] bc_data,

  input  logic        avail_west,
  input  logic        avail_east,
  input  logic        ahead_west,
  input  logic        ahead_east,

  output logic        cmd_push,
  output logic        cmd_resid,
  input  logic        gram_start,
  input  logic        gram_done,
  input  logic        gram_lost,
  input  logic        res_arrive,
  input  logic        res_lost,

  output logic        first_pass,
  output logic        prior_expect,
  output logic [11:0] prior_tag,
  input  logic        prior_done,
  output logic        xb_rd_en,
  output logic        xb_rd_slot,
  output logic [6:0]  xb_rd_index,
  input  logic [31:0] xb_rd_data,
  input  logic [1:0]  solve_space,
  output logic        res_issue,

  input  logic [6:0]  llr_credit,
  input  logic        rb_end,
  output logic        info_valid,
  output logic        info_lost,
  output logic [11:0] info_tag,

  output logic        loss_event,
  output logic        skip_event
);

  import det_pkg::*;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic       avail_q;
  logic       ahead_q;
  logic [1:0] solve_space_q;
  logic [6:0] llr_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      avail_q       <= 1'b0;
      ahead_q       <= 1'b0;
      solve_space_q <= 2'd0;
      llr_credit_q  <= 7'd0;
    end else begin
      avail_q       <= avail_west & avail_east;
      ahead_q       <= ahead_west | ahead_east;
      solve_space_q <= solve_space;
      llr_credit_q  <= llr_credit;
    end
  end

  // ==========================================================================
  // Batch and pass state
  // ==========================================================================

  typedef enum logic [2:0] {
    S_WAKE,
    S_IDLE,
    S_START,
    S_BATCH,
    S_RUN,
    S_DRAIN
  } state_t;

  state_t     state;
  logic [4:0] wake_count;
  logic [5:0] symbol;
  logic [2:0] passes;
  logic [1:0] pass;
  logic [15:0] loss_mask;

  // Residual words of the pass as they arrive, 96 per RB-symbol
  localparam int RB_RESID_WORDS = SUBCARRIERS * LAYERS;

  logic [6:0]  res_words;
  logic [3:0]  res_arr_rb;

  // Issue pointers of the running pass
  logic [4:0] gram_next;
  logic [4:0] res_rb;
  logic [3:0] res_sc;
  logic [4:0] gram_arrived;

  // Progress of the batch, counted in RB-symbols over all passes
  logic [6:0] demap_count;
  logic [6:0] expect_ord;
  logic [6:0] done_ord;
  logic [6:0] pass_end;

  assign pass_end     = {1'b0, pass, 4'd0} + 7'd16;
  assign batch_symbol = symbol;

  // Batch start and skip
  // A batch starts only once every panel holds its first RB-symbol, so the
  // first words of a batch are always admitted before the panels expect the
  // next number. A skip waits SKIP_CYCLES for the panels' avail and ahead
  // bits to answer the new number on the chain.
  logic [5:0] settle_count;
  logic       settled;
  logic       skip_now;
  logic       start_now;

  assign settled   = (state == S_IDLE) & cfg_enable & (settle_count == 6'd0);
  assign skip_now  = settled & ahead_q;
  assign start_now = settled & ~ahead_q & avail_q;

  // Group of eight XBAR commands and one RESID
  logic       group_active;
  logic [3:0] group_step;

  // Command decision
  logic       credit_ok;
  logic       credit_fresh;
  logic [2:0] pay_recent;
  logic       pay_start;
  logic       group_paid;
  logic       group_hold;
  logic       gram_turn;
  logic       gram_ready;
  logic       group_ready;
  logic       issue_gram;
  logic       start_group;
  logic       issue_done;
  logic       drained;
  logic       gram_waiting;
  logic [4:0] blank_count;
  logic [3:0] qm;

  assign qm         = {1'b0, cfg_mod, 1'b0} + 4'd2;
  assign issue_done = res_rb[4];
  assign drained    = (demap_count == pass_end);

  assign gram_turn  = ~gram_next[4] & (gram_next < res_rb + 5'd2);

  // det_join holds the G words of a GRAM until det_ldl has a free factor
  // slot, so a GRAM needs only the GRAM before it to have started there.
  assign gram_ready = ~gram_waiting
                    & (first_pass ? (avail_q & (blank_count == 5'd0))
                                  : (done_ord > {1'b0, pass, gram_next[3:0]}));

  // A group takes its credit when it starts. In later passes a group that
  // has solve space but lacks LLR space sends its XBARs anyway and takes the
  // credit at its RESID, so the LLR space is held for less time, and a GRAM
  // may go out while that RESID waits. The credit inputs lag a RESID by
  // three cycles, so a group starting within them does not take credit.
  assign credit_ok    = (solve_space_q != 2'd0) & (llr_credit_q >= {3'd0, qm});
  assign credit_fresh = credit_ok & (pay_recent == 3'd0);
  assign group_hold   = group_active & (group_step == 4'd8) & ~group_paid & ~credit_ok;
  assign group_ready  = (gram_arrived > res_rb) & (first_pass ? credit_ok : (solve_space_q != 2'd0));
  assign pay_start    = start_group & credit_fresh;

  assign issue_gram  = (state == S_RUN) & (~group_active | group_hold) & gram_turn & gram_ready;
  // In later passes a GRAM that waits for its priors lets the RESIDs of the
  // RB-symbol before it go ahead. Not so in the first pass, where a RESID
  // waits in the panels for its matched filter and would hold the GRAM
  // behind it off the lanes.
  assign start_group = (state == S_RUN) & ~group_active & ~(gram_turn & (first_pass | gram_ready)) & ~issue_done & group_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= S_WAKE;
      wake_count   <= 5'(START_CYCLES);
      symbol       <= 6'd0;
      passes       <= 3'd1;
      pass         <= 2'd0;
      first_pass   <= 1'b1;
      batch_start  <= 1'b0;
      gram_next    <= 5'd0;
      res_rb       <= 5'd0;
      res_sc       <= 4'd0;
      group_active <= 1'b0;
      group_step   <= 4'd0;
      group_paid   <= 1'b0;
    end else begin
      batch_start <= 1'b0;

      case (state)
        // Panels leave reset in step with bc_rst, and their own reset
        // synchronizers may release a cycle later than ours.
        S_WAKE: begin
          wake_count <= wake_count - 5'd1;
          if (wake_count == 5'd0)
            state <= S_IDLE;
        end

        S_IDLE: begin
          if (skip_now) begin
            symbol <= symbol + 6'd1;
          end else if (start_now) begin
            batch_start <= 1'b1;
            state       <= S_START;
          end
        end

        // det_regs applies a pending commit on this edge
        S_START: begin
          state <= S_BATCH;
        end

        S_BATCH: begin
          passes     <= cfg_iter;
          pass       <= 2'd0;
          first_pass <= 1'b1;
          gram_next  <= 5'd0;
          res_rb     <= 5'd0;
          res_sc     <= 4'd0;
          state      <= S_RUN;
        end

        S_RUN: begin
          if (issue_gram)
            gram_next <= gram_next + 5'd1;

          if (start_group) begin
            group_active <= 1'b1;
            group_step   <= 4'd0;
            group_paid   <= pay_start;
          end else if (group_active && !group_hold) begin
            group_step <= group_step + 4'd1;
            if (group_step == 4'd8) begin
              group_active <= 1'b0;
              if (res_sc == 4'(SUBCARRIERS - 1)) begin
                res_sc <= 4'd0;
                res_rb <= res_rb + 5'd1;
              end else begin
                res_sc <= res_sc + 4'd1;
              end
            end
          end

          if (issue_done && !group_active)
            state <= S_DRAIN;
        end

        // The arithmetic group reads first_pass and the configuration as
        // levels, so a pass starts only on an empty pipeline.
        S_DRAIN: begin
          if (drained) begin
            gram_next <= 5'd0;
            res_rb    <= 5'd0;
            res_sc    <= 4'd0;
            if ({1'b0, pass} + 3'd1 == passes) begin
              symbol <= symbol + 6'd1;
              state  <= S_IDLE;
            end else begin
              pass       <= pass + 2'd1;
              first_pass <= 1'b0;
              state      <= S_RUN;
            end
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Credits and progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_waiting   <= 1'b0;
      blank_count    <= 5'd0;
      gram_arrived   <= 5'd0;
      demap_count    <= 7'd0;
      loss_mask      <= 16'd0;
      loss_event     <= 1'b0;
      skip_event     <= 1'b0;
      settle_count   <= 6'd0;
      info_valid     <= 1'b0;
      res_words      <= 7'd0;
      res_arr_rb     <= 4'd0;
    end else begin
      if (issue_gram)
        gram_waiting <= 1'b1;
      else if (gram_start)
        gram_waiting <= 1'b0;

      if (issue_gram && first_pass)
        blank_count <= 5'(BLANK_CYCLES);
      else if (blank_count != 5'd0)
        blank_count <= blank_count - 5'd1;

      if (skip_now)
        settle_count <= 6'(SKIP_CYCLES);
      else if (settle_count != 6'd0)
        settle_count <= settle_count - 6'd1;

      // A skipped batch counts as an ingress loss as well
      loss_event <= skip_now;
      skip_event <= skip_now;
      if (state == S_BATCH) begin
        loss_mask   <= 16'd0;
        demap_count <= 7'd0;
      end else if (rb_end) begin
        demap_count <= demap_count + 7'd1;
      end

      if (state == S_BATCH || (state == S_DRAIN && drained)) begin
        gram_arrived <= 5'd0;
      end else if (gram_done) begin
        gram_arrived <= gram_arrived + 5'd1;
        if (first_pass && gram_lost) begin
          loss_mask[gram_arrived[3:0]] <= 1'b1;
          loss_event                   <= 1'b1;
        end
      end

      // The matched filter reads the ingress after the G words have left, so
      // a loss during it shows only on the RB-symbol's first residual word.
      // Every residual word of an RB-symbol is computed before its first one
      // leaves the panel, and no LLR of it is out yet, so the whole
      // RB-symbol is then taken as lost.
      info_valid <= 1'b0;
      if (state == S_BATCH || (state == S_DRAIN && drained)) begin
        res_words  <= 7'd0;
        res_arr_rb <= 4'd0;
      end else if (res_arrive) begin
        if (res_words == 7'(RB_RESID_WORDS - 1)) begin
          res_words  <= 7'd0;
          res_arr_rb <= res_arr_rb + 4'd1;
        end else begin
          res_words <= res_words + 7'd1;
        end
        if (res_words == 7'd0) begin
          info_valid <= 1'b1;
          info_lost  <= loss_mask[res_arr_rb] | (first_pass & res_lost);
          info_tag   <= {symbol, pass, res_arr_rb};
          if (first_pass && res_lost) begin
            loss_mask[res_arr_rb] <= 1'b1;
            loss_event            <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Prior requests
  // ==========================================================================

  // One request is outstanding at a time. The x̄ slot of RB r is reused
  // from RB r - 2, and det_prior queues each entry until det_extr has read
  // it there, so the request waits only for RB r - 3 to be demapped.
  logic       expect_ready;
  logic [6:0] expect_end;

  assign expect_end   = {passes, 4'd0};
  assign expect_ready = (state == S_RUN || state == S_DRAIN)
                      & (expect_ord < expect_end)
                      & (done_ord == expect_ord)
                      & (demap_count + 7'd2 >= expect_ord);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_ord   <= 7'd16;
      done_ord     <= 7'd16;
      prior_expect <= 1'b0;
      prior_tag    <= 12'd0;
    end else begin
      prior_expect <= 1'b0;
      if (state == S_BATCH) begin
        expect_ord <= 7'd16;
        done_ord   <= 7'd16;
      end else begin
        if (expect_ready && !prior_expect) begin
          prior_expect <= 1'b1;
          prior_tag    <= {symbol, expect_ord[5:4], expect_ord[3:0]};
          expect_ord   <= expect_ord + 7'd1;
        end
        if (prior_done)
          done_ord <= done_ord + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Command issue
  // ==========================================================================

  // Stage 0 picks the command and reads x̄, stage 1 drives the broadcast.
  logic        cmd_valid;
  logic [3:0]  cmd_code;
  logic [31:0] cmd_data;
  logic        cmd_xbar;

  logic        step_xbar;
  logic        step_resid;
  logic        resid_take;

  assign step_xbar  = group_active & (group_step < 4'd8);
  assign step_resid = group_active & (group_step == 4'd8) & ~group_hold;
  assign resid_take = pay_start | (step_resid & ~group_paid);

  assign xb_rd_en    = step_xbar & ~first_pass;
  assign xb_rd_slot  = res_rb[0];
  assign xb_rd_index = {res_sc, group_step[2:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_xbar  <= 1'b0;
      cmd_code  <= CMD_NOP;
      cmd_data  <= 32'd0;
    end else begin
      cmd_valid <= (state == S_BATCH) | issue_gram | step_xbar | step_resid | skip_now;
      cmd_xbar  <= step_xbar;
      if (skip_now) begin
        cmd_code <= CMD_SKIP;
        cmd_data <= {18'd0, symbol + 6'd1, 2'd0, symbol};
      end else if (state == S_BATCH) begin
        cmd_code <= CMD_BATCH;
        cmd_data <= {18'd0, symbol + 6'd1, cfg_iter[1:0] - 2'd1, symbol};
      end else if (issue_gram) begin
        cmd_code <= CMD_GRAM;
        cmd_data <= {27'd0, first_pass, gram_next[3:0]};
      end else if (step_xbar) begin
        cmd_code <= CMD_XBAR;
        cmd_data <= 32'd0;
      end else begin
        cmd_code <= CMD_RESID;
        cmd_data <= {23'd0, first_pass, res_sc, res_rb[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
      bc_rst   <= 1'b1;
      bc_cmd   <= CMD_NOP;
      bc_data  <= 32'd0;
    end else begin
      bc_valid <= cmd_valid;
      bc_rst   <= 1'b0;
      bc_cmd   <= cmd_valid ? cmd_code : CMD_NOP;
      if (cmd_xbar && !first_pass)
        bc_data <= xb_rd_data;
      else
        bc_data <= cmd_data;
    end
  end

  // Chain word type and RESID reservations, in issue order
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_push   <= 1'b0;
      cmd_resid  <= 1'b0;
      res_issue  <= 1'b0;
      pay_recent <= 3'd0;
    end else begin
      pay_recent <= {pay_recent[1:0], resid_take};
      cmd_push   <= issue_gram | resid_take;
      cmd_resid  <= resid_take;
      res_issue  <= resid_take;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_gram_credit: assert property (@(posedge clk) disable iff (rst)
    issue_gram |-> !gram_waiting);

  a_gram_start: assert property (@(posedge clk) disable iff (rst)
    gram_start |-> gram_waiting);

  a_group_credit: assert property (@(posedge clk) disable iff (rst)
    resid_take |-> (solve_space_q != 2'd0) && (llr_credit_q >= {3'd0, qm}));

  a_first_pass_paid: assert property (@(posedge clk) disable iff (rst)
    start_group && first_pass |-> pay_start);

  a_one_command: assert property (@(posedge clk) disable iff (rst)
    !(issue_gram && (step_xbar || step_resid || start_group)));

  a_gram_order: assert property (@(posedge clk) disable iff (rst)
    gram_done |-> gram_arrived < 5'd16);

  a_prior_done: assert property (@(posedge clk) disable iff (rst)
    prior_done |-> done_ord < expect_ord);

  a_skip_idle: assert property (@(posedge clk) disable iff (rst)
    skip_now |-> !issue_gram && !group_active && !step_resid);

  a_first_pass_blank: assert property (@(posedge clk) disable iff (rst)
    issue_gram && first_pass |-> blank_count == 5'd0);

endmodule
