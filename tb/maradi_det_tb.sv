// ============================================================================
// maradi_det_tb.sv : self-checking top-level testbench of the detector
// ============================================================================

`timescale 1ns/1ps

module maradi_det_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES_FE      = 8;
  localparam int RB_COUNT      = 16;
  localparam int RB_WORDS      = 160;
  localparam int BATCH_WORDS   = RB_COUNT * RB_WORDS;
  localparam int MAX_BATCHES   = 8;
  localparam int LANE_WORDS    = MAX_BATCHES * BATCH_WORDS;
  localparam int MAX_WORDS     = 65536;
  localparam int MAX_GROUPS    = MAX_BATCHES * 4 * RB_COUNT;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_N0      = 16'h0004;
  localparam logic [15:0] ADDR_MOD     = 16'h0008;
  localparam logic [15:0] ADDR_ITER    = 16'h000C;
  localparam logic [15:0] ADDR_COMMIT  = 16'h0010;
  localparam logic [15:0] ADDR_STATUS  = 16'h0014;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;
  localparam logic [31:0] ID_VALUE     = 32'h4D44_5431;

  // Minimum reset lengths
  localparam realtime CORE_RESET_MIN = 4.07;
  localparam realtime FE_RESET_MIN   = 4.07;
  localparam realtime REG_RESET_MIN  = 20.0;

  // Core clocks of the slow-core parts of clock_ratio: 4.03 and 10 clk_fe
  // periods. Before the slot release was mended the ingress buffer lost words
  // from about 4 clk_fe periods on (8.2 ns), so 8.2 ns stays in the run.
  localparam realtime SLOW_CORE_EDGE    = 8.2;
  localparam realtime SLOW_CORE_TENFOLD = 20.34;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_period = 0.909;
  realtime fe_period   = 2.034;
  realtime reg_period  = 10.0;

  logic clk_core = 1'b0;
  logic clk_fe   = 1'b0;
  logic clk_reg  = 1'b0;
  bit   core_clock_stop = 1'b0;

  // Clock phases are drawn from the seed before the first edge
  realtime core_phase = 0.2;
  realtime fe_phase   = 0.61;
  realtime reg_phase  = 1.37;

  initial begin
    #0.1;
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = core_clock_stop ? 1'b0 : ~clk_core;
    end
  end

  initial begin
    #0.1;
    #(fe_phase);
    forever begin
      #(fe_period / 2.0);
      clk_fe = ~clk_fe;
    end
  end

  initial begin
    #0.1;
    #(reg_phase);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic          rst_core_n = 1'b1;
  logic          rst_fe_n   = 1'b1;
  logic          rst_reg_n  = 1'b1;

  // Resets fall before the first clock edge. The design's assertions are
  // judged from the release of the resets on: before that, registers that the
  // reset reaches only through a clocked stage hold their power-up values.
  initial begin
    $assertoff;
    #0.05;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    rst_reg_n  = 1'b0;
  end
  logic          scan_en    = 1'b0;
  logic [34:0]   scan_in    = '0;
  logic [34:0]   scan_out;

  logic [511:0]  ing_data  = '0;
  logic [7:0]    ing_valid = '0;
  logic [7:0]    ing_first = '0;
  logic [47:0]   ing_batch = '0;
  logic [7:0]    ing_ready;

  logic [63:0]   dec_prior_data  = '0;
  logic          dec_prior_valid = 1'b0;
  logic          dec_prior_first = 1'b0;
  logic [11:0]   dec_prior_tag   = '0;
  logic          dec_prior_ready;
  logic [63:0]   dec_llr_data;
  logic          dec_llr_valid;
  logic          dec_llr_first;
  logic [11:0]   dec_llr_tag;
  logic          dec_llr_ready;

  logic          reg_req   = 1'b0;
  logic          reg_we    = 1'b0;
  logic [15:0]   reg_addr  = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  maradi_det dut (
    .clk_core        (clk_core),
    .clk_fe          (clk_fe),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_fe_n        (rst_fe_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_data        (ing_data),
    .ing_valid       (ing_valid),
    .ing_first       (ing_first),
    .ing_batch       (ing_batch),
    .ing_ready       (ing_ready),
    .dec_prior_data  (dec_prior_data),
    .dec_prior_valid (dec_prior_valid),
    .dec_prior_first (dec_prior_first),
    .dec_prior_tag   (dec_prior_tag),
    .dec_prior_ready (dec_prior_ready),
    .dec_llr_data    (dec_llr_data),
    .dec_llr_valid   (dec_llr_valid),
    .dec_llr_first   (dec_llr_first),
    .dec_llr_tag     (dec_llr_tag),
    .dec_llr_ready   (dec_llr_ready),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string test_name = "workload";
  bit    finished  = 1'b0;

  task automatic bench_fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %s at %0.3f ns, core cycle %0d", message, $realtime, core_cycle);
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] case_count   [0:3];
  logic [31:0] case_batches [0:MAX_BATCHES-1];
  logic [64:0] ingress_mem  [0:LANES_FE*LANE_WORDS-1];
  logic [76:0] prior_mem    [0:MAX_WORDS-1];
  logic [76:0] llr_mem      [0:MAX_WORDS-1];

  int batch_total;
  int ingress_total;
  int prior_total;
  int llr_total;

  // Groups are the words of one RB-symbol, starting at a first word
  int llr_groups;
  int llr_group_start  [0:MAX_GROUPS];
  int llr_group_batch  [0:MAX_GROUPS-1];
  int llr_word_group   [0:MAX_WORDS-1];
  int prior_groups;
  int prior_group_start [0:MAX_GROUPS];
  int prior_group_gate  [0:MAX_GROUPS-1];
  int prior_group_pass_gate [0:MAX_GROUPS-1];
  int prior_group_batch [0:MAX_GROUPS-1];
  int prior_word_group  [0:MAX_WORDS-1];
  int batch_first_group [0:MAX_BATCHES];
  int batch_first_prior [0:MAX_BATCHES];
  int batch_symbol      [0:MAX_BATCHES-1];

  function automatic int batch_iter(input int batch);
    return int'(case_batches[batch][31:28]);
  endfunction

  task automatic load_case(input string name);
    string path;
    int    expected_groups;
    int    matched;
    int    occurrence;

    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) case_count[i] = 'x;
    $readmemh({path, "count.hex"}, case_count);
    if ($isunknown(case_count[0]) || $isunknown(case_count[3])) bench_fail({"case files missing in ", path});
    batch_total   = int'(case_count[0]);
    ingress_total = int'(case_count[1]);
    prior_total   = int'(case_count[2]);
    llr_total     = int'(case_count[3]);
    if (batch_total < 1 || batch_total > MAX_BATCHES || ingress_total > LANE_WORDS ||
        prior_total > MAX_WORDS || llr_total > MAX_WORDS || llr_total < 1)
      bench_fail($sformatf("case %s exceeds the bench sizes", name));
    if (ingress_total != batch_total * BATCH_WORDS)
      bench_fail($sformatf("case %s: %0d ingress words for %0d batches", name, ingress_total, batch_total));

    $readmemh({path, "batches.hex"}, case_batches);
    for (int p = 0; p < LANES_FE; p++)
      $readmemh($sformatf("%singress_p%0d.hex", path, p), ingress_mem, p * LANE_WORDS);
    if (prior_total > 0) $readmemh({path, "prior.hex"}, prior_mem);
    $readmemh({path, "llr.hex"}, llr_mem);

    // LLR groups and their batches
    llr_groups = 0;
    for (int w = 0; w < llr_total; w++) begin
      if (llr_mem[w][76]) begin
        llr_group_start[llr_groups] = w;
        llr_groups++;
      end
      if (llr_groups == 0) bench_fail("llr.hex does not begin with a first word");
      llr_word_group[w] = llr_groups - 1;
    end
    llr_group_start[llr_groups] = llr_total;

    expected_groups = 0;
    for (int b = 0; b < batch_total; b++) begin
      batch_first_group[b] = expected_groups;
      if (batch_iter(b) < 1 || batch_iter(b) > 4) bench_fail($sformatf("batch %0d has ITER %0d", b, batch_iter(b)));
      for (int g = 0; g < batch_iter(b) * RB_COUNT; g++)
        llr_group_batch[expected_groups + g] = b;
      expected_groups += batch_iter(b) * RB_COUNT;
    end
    batch_first_group[batch_total] = expected_groups;
    if (expected_groups != llr_groups)
      bench_fail($sformatf("llr.hex holds %0d RB-symbols, batches.hex asks for %0d", llr_groups, expected_groups));
    for (int b = 0; b < batch_total; b++)
      batch_symbol[b] = int'(llr_mem[llr_group_start[batch_first_group[b]]][75:70]);

    // Prior groups, each released by the LLR group of the same RB-symbol one pass before
    prior_groups = 0;
    for (int w = 0; w < prior_total; w++) begin
      if (prior_mem[w][76]) begin
        prior_group_start[prior_groups] = w;
        prior_groups++;
      end
      if (prior_groups == 0) bench_fail("prior.hex does not begin with a first word");
      prior_word_group[w] = prior_groups - 1;
    end
    prior_group_start[prior_groups] = prior_total;

    for (int j = 0; j < prior_groups; j++) begin
      logic [11:0] tag;
      tag = prior_mem[prior_group_start[j]][75:64];
      occurrence = 0;
      for (int i = 0; i < j; i++)
        if (prior_mem[prior_group_start[i]][75:70] == tag[11:6] && prior_mem[prior_group_start[i]][67:64] == tag[3:0])
          occurrence++;
      matched = -1;
      for (int g = 0; g < llr_groups && matched < 0; g++)
        if (llr_mem[llr_group_start[g]][75:70] == tag[11:6] && llr_mem[llr_group_start[g]][67:64] == tag[3:0]) begin
          if (occurrence == 0) matched = g;
          occurrence--;
        end
      if (matched < 0) bench_fail($sformatf("prior group %0d (tag %03h) has no earlier LLR group", j, tag));
      prior_group_gate[j]  = matched;
      prior_group_batch[j] = llr_group_batch[matched];
      prior_group_pass_gate[j] = batch_first_group[prior_group_batch[j]]
                               + (matched - batch_first_group[prior_group_batch[j]]) / RB_COUNT * RB_COUNT
                               + RB_COUNT - 1;
    end

    for (int b = 0; b <= batch_total; b++) begin
      batch_first_prior[b] = prior_groups;
      for (int j = prior_groups - 1; j >= 0; j--)
        if (prior_group_batch[j] >= b) batch_first_prior[b] = j;
    end

    $display("CASE %s: %0d batches, %0d ingress words per panel, %0d prior words, %0d LLR words",
             name, batch_total, ingress_total, prior_total, llr_total);
  endtask

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int  seed          = 1;
  int  batch_limit   = 0;
  bit  fe_slow       = 1'b0;
  bit  fe_stall      = 1'b0;
  bit  prior_stall   = 1'b0;
  bit  llr_stall     = 1'b0;
  bit  llr_hold      = 1'b0;
  bit  reg_stall     = 1'b0;
  int  turnaround    = 200;
  bit  turnaround_random = 1'b0;
  bit  gate_by_pass  = 1'b0;
  bit  prior_holds_llr = 1'b0;

  longint progress_cycle = 0;

  // ==========================================================================
  // Front end
  // ==========================================================================

  bit  fe_enable      = 1'b0;
  int  fe_resume_word = 0;
  int  fe_end_word    = 0;
  bit  fe_kick        = 1'b0;
  bit  fe_keep_place  = 1'b0;
  int  lane_word   [LANES_FE];
  int  lane_credit [LANES_FE];
  longint batch_ingress_cycle [0:MAX_BATCHES-1];
  int     batch_first_lanes   [0:MAX_BATCHES-1];
  longint batch_first_cycle   [0:MAX_BATCHES-1];

  // The front end numbers the first batch that it sends after a core reset 0
  int  fe_number_offset = 0;

  // Per lane: a word held back, a restart word (-1 for fe_resume_word) and a
  // number offset that moves the lane's batches ahead or behind the others
  bit  lane_hold          [LANES_FE];
  int  lane_resume        [LANES_FE];
  int  lane_number_offset [LANES_FE];

  // ing_batch is read only with ing_first, so other words carry a changing value
  function automatic logic [5:0] fe_batch_field(input int lane, input int word);
    if (ingress_mem[lane * LANE_WORDS + word][64])
      return 6'(batch_symbol[word / BATCH_WORDS] + fe_number_offset + lane_number_offset[lane]);
    return 6'(word * 37 + lane);
  endfunction

  // A reset on either side of the ingress buffers restarts the batch at
  // fe_resume_word, unless the front end keeps its place because it was not
  // reset itself
  function automatic bit fe_in_reset();
    return !rst_fe_n || !rst_core_n;
  endfunction

  for (genvar p = 0; p < LANES_FE; p++) begin : g_lane
    bit may_send;

    always @(posedge clk_fe or posedge fe_kick) begin
      if (fe_kick) begin
        if (!ing_valid[p] && fe_enable && !fe_in_reset() && !lane_hold[p] && lane_word[p] < fe_end_word) begin
          ing_valid[p]          <= 1'b1;
          ing_first[p]          <= ingress_mem[p * LANE_WORDS + lane_word[p]][64];
          ing_data[64*p +: 64]  <= ingress_mem[p * LANE_WORDS + lane_word[p]][63:0];
          ing_batch[6*p +: 6]   <= fe_batch_field(p, lane_word[p]);
        end
      end else if (fe_in_reset() || !fe_enable) begin
        ing_valid[p] <= 1'b0;
        ing_first[p] <= 1'b0;
        if (!fe_keep_place) lane_word[p] = lane_resume[p] >= 0 ? lane_resume[p] : fe_resume_word;
        lane_credit[p] = 0;
      end else begin
        if (ing_valid[p] && ing_ready[p]) begin
          if (lane_word[p] % BATCH_WORDS == 0 && batch_ingress_cycle[lane_word[p] / BATCH_WORDS] < 0)
            batch_ingress_cycle[lane_word[p] / BATCH_WORDS] = core_cycle;
          if (lane_word[p] % BATCH_WORDS == 0) begin
            batch_first_lanes[lane_word[p] / BATCH_WORDS]++;
            if (batch_first_lanes[lane_word[p] / BATCH_WORDS] == LANES_FE)
              batch_first_cycle[lane_word[p] / BATCH_WORDS] = core_cycle;
          end
          lane_word[p] = lane_word[p] + 1;
          progress_cycle = core_cycle;
        end

        // Slow mode delivers 146 words every 1000 cycles on average
        if (fe_slow) lane_credit[p] = lane_credit[p] + 146;

        if (ing_valid[p] && !ing_ready[p]) begin
          may_send = 1'b0;
        end else begin
          may_send = lane_word[p] < fe_end_word && !lane_hold[p];
          if (fe_slow && lane_credit[p] < 1000) may_send = 1'b0;
          if (fe_stall && $urandom_range(99) < 35) may_send = 1'b0;
          if (may_send) begin
            if (fe_slow) lane_credit[p] = lane_credit[p] - 1000;
            ing_valid[p]         <= 1'b1;
            ing_first[p]         <= ingress_mem[p * LANE_WORDS + lane_word[p]][64];
            ing_data[64*p +: 64] <= ingress_mem[p * LANE_WORDS + lane_word[p]][63:0];
            ing_batch[6*p +: 6]  <= fe_batch_field(p, lane_word[p]);
          end else begin
            ing_valid[p] <= 1'b0;
          end
        end
      end
    end

    // Ingress handshake held until accepted
    logic        held_valid = 1'b0;
    logic [64:0] held_word;

    always @(posedge clk_fe) begin
      if (held_valid && !fe_in_reset() && fe_enable) begin
        assert (ing_valid[p] && {ing_first[p], ing_data[64*p +: 64]} == held_word)
          else bench_fail($sformatf("ingress lane %0d dropped or changed a word before ing_ready", p));
      end
      held_valid <= ing_valid[p] && !ing_ready[p] && !fe_in_reset();
      held_word  <= {ing_first[p], ing_data[64*p +: 64]};
    end
  end

  initial begin
    for (int p = 0; p < LANES_FE; p++) begin
      lane_word[p] = 0;
      lane_credit[p] = 0;
      lane_hold[p] = 1'b0;
      lane_resume[p] = -1;
      lane_number_offset[p] = 0;
    end
    for (int b = 0; b < MAX_BATCHES; b++) begin
      batch_ingress_cycle[b] = -1;
      batch_first_lanes[b]   = 0;
      batch_first_cycle[b]   = -1;
    end
  end

  // Present the next word in the first cycle after a reset ends
  task automatic fe_present_now();
    fe_kick = 1'b1;
    #0.001;
    fe_kick = 1'b0;
  endtask

  function automatic int lane_full_rbs_min(input int batch);
    int result;
    result = RB_COUNT;
    for (int p = 0; p < LANES_FE; p++) begin
      int rbs;
      rbs = (lane_word[p] - batch * BATCH_WORDS) / RB_WORDS;
      if (rbs < result) result = rbs;
    end
    return result;
  endfunction

  // ==========================================================================
  // Decoder: prior words
  // ==========================================================================

  int  prior_word = 0;
  int  prior_end  = 0;
  bit  prior_enable = 1'b0;
  int  prior_turnaround [0:MAX_GROUPS-1];

  bit     llr_group_done       [0:MAX_GROUPS-1];
  longint llr_group_done_cycle [0:MAX_GROUPS-1];
  longint llr_group_first_cycle [0:MAX_GROUPS-1];

  int  symbol_offset = 0;

  function automatic logic [11:0] dut_tag(input logic [11:0] file_tag);
    logic [5:0] symbol;
    symbol = file_tag[11:6] + 6'(symbol_offset);
    return {symbol, file_tag[5:0]};
  endfunction

  // Words that do not open the awaited RB-symbol, sent ahead of a prior group
  localparam int WRONG_WORDS = 1024;

  logic [76:0] wrong_mem   [0:WRONG_WORDS-1];
  int          wrong_first [0:MAX_GROUPS-1];
  int          wrong_count [0:MAX_GROUPS-1];
  int          wrong_sent  [0:MAX_GROUPS-1];
  int          wrong_total   = 0;
  int          wrong_dropped = 0;
  bit          wrong_on      = 1'b0;
  bit          prior_group_hold [0:MAX_GROUPS-1];

  function automatic bit prior_may_send(input int word);
    int group;
    int gate;
    group = prior_word_group[word];
    if (word == prior_group_start[group]) begin
      gate = gate_by_pass ? prior_group_pass_gate[group] : prior_group_gate[group];
      if (!llr_group_done[gate]) return 1'b0;
      if (core_cycle < llr_group_done_cycle[gate] + prior_turnaround[group]) return 1'b0;
      if (prior_group_hold[group]) return 1'b0;
    end
    if (prior_stall && $urandom_range(99) < 30) return 1'b0;
    return 1'b1;
  endfunction

  // Inside a prior RB-symbol from its first accepted word to its last
  logic prior_inside = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n || !prior_enable) begin
      dec_prior_valid <= 1'b0;
      prior_inside    <= 1'b0;
    end else begin
      if (dec_prior_valid && dec_prior_ready) begin
        if (wrong_on) begin
          wrong_sent[prior_word_group[prior_word]]++;
          wrong_dropped++;
        end else begin
          prior_word = prior_word + 1;
          prior_inside <= prior_word < prior_total && !prior_mem[prior_word][76];
        end
      end
      if (dec_prior_valid && !dec_prior_ready) begin
      end else if (prior_word < prior_end && prior_may_send(prior_word)) begin
        logic [76:0] word;
        int          group;
        group = prior_word_group[prior_word];
        if (prior_word == prior_group_start[group] && wrong_sent[group] < wrong_count[group]) begin
          word     = wrong_mem[wrong_first[group] + wrong_sent[group]];
          wrong_on <= 1'b1;
        end else begin
          word     = prior_mem[prior_word];
          wrong_on <= 1'b0;
        end
        dec_prior_valid <= 1'b1;
        dec_prior_first <= word[76];
        dec_prior_tag   <= dut_tag(word[75:64]);
        dec_prior_data  <= word[63:0];
      end else begin
        dec_prior_valid <= 1'b0;
      end
    end
  end

  // Wrong words of one group are added together, in the order they are sent
  task automatic add_wrong(input int group, input logic [76:0] word);
    if (wrong_total >= WRONG_WORDS) bench_fail("too many wrong prior words");
    if (wrong_count[group] == 0) wrong_first[group] = wrong_total;
    else if (wrong_first[group] + wrong_count[group] != wrong_total)
      bench_fail($sformatf("wrong prior words of group %0d added apart", group));
    wrong_mem[wrong_total] = word;
    wrong_total++;
    wrong_count[group]++;
  endtask

  // ==========================================================================
  // Decoder: LLR words
  // ==========================================================================

  int  llr_word = 0;
  int  llr_end  = 0;
  int  llr_mismatches = 0;

  // Hold windows of dec_llr_ready, in core cycles
  longint hold_until = 0;

  // Loss check for one batch after a front-end reset
  int  loss_batch  = -1;

  // Pass 1 only of each batch is expected when its ITER is forced to 1. A
  // batch marked for repeat is expected again with the next symbol number,
  // or only once with that number when its first LLR word shows a skip.
  bit  pass1_only   = 1'b0;
  int  repeat_batch = -1;
  bit  skip_seen    = 1'b0;
  int  groups_left  = 0;

  bit  group_exact [0:MAX_GROUPS-1];
  bit  group_zero  [0:MAX_GROUPS-1];
  longint batch_last_cycle [0:MAX_BATCHES-1];

  // Pass 1 of a batch that may run with either of two settings: those of its
  // own commit (open_words_new words an RB-symbol, checked against the case)
  // or those of the batch before (open_words_old, whose LLRs the case does
  // not hold, so only their framing is checked). The length of RB-symbol 0
  // tells which, so the words are kept until then.
  int          open_batch     = -1;
  int          open_words_new = 0;
  int          open_words_old = 0;
  int          open_length    = 0;
  int          open_count     = 0;
  int          open_rbs       = 0;
  logic [63:0] open_data [0:RB_COUNT*96-1];

  task automatic check_open_word();
    int first_group;
    int longest;
    first_group = batch_first_group[open_batch];
    longest     = open_words_new > open_words_old ? open_words_new : open_words_old;
    if (open_count == 0 && !dec_llr_first)
      bench_fail($sformatf("first LLR word of case batch %0d without first", open_batch));
    if (dec_llr_first) begin
      if (open_rbs >= RB_COUNT)
        bench_fail($sformatf("case batch %0d sends more than %0d RB-symbols in pass 1", open_batch, RB_COUNT));
      if (open_rbs == 1) begin
        open_length = open_count;
        if (open_length != open_words_new && open_length != open_words_old)
          bench_fail($sformatf("RB-symbol 0 of case batch %0d has %0d LLR words, expected %0d with its own commit or %0d with the settings of the batch before",
                               open_batch, open_length, open_words_new, open_words_old));
      end else if (open_rbs > 1 && open_count != open_rbs * open_length) begin
        bench_fail($sformatf("RB-symbol %0d of case batch %0d has %0d LLR words, RB-symbol 0 had %0d",
                             open_rbs - 1, open_batch, open_count - (open_rbs - 1) * open_length, open_length));
      end
      if (dec_llr_tag != dut_tag(llr_mem[llr_group_start[first_group + open_rbs]][75:64]))
        bench_fail($sformatf("RB-symbol %0d of case batch %0d has tag %03h, expected %03h", open_rbs, open_batch,
                             dec_llr_tag, dut_tag(llr_mem[llr_group_start[first_group + open_rbs]][75:64])));
      llr_group_first_cycle[first_group + open_rbs] = core_cycle;
      open_rbs++;
    end else if (open_count >= open_rbs * (open_length > 0 ? open_length : longest)) begin
      bench_fail($sformatf("RB-symbol %0d of case batch %0d has more than %0d LLR words", open_rbs - 1, open_batch,
                           open_length > 0 ? open_length : longest));
    end
    open_data[open_count] = dec_llr_data;
    open_count++;
    progress_cycle = core_cycle;
    if (open_length > 0 && open_count == open_rbs * open_length) begin
      llr_group_done[first_group + open_rbs - 1]       = 1'b1;
      llr_group_done_cycle[first_group + open_rbs - 1] = core_cycle;
    end
    if (open_rbs < RB_COUNT || open_length == 0 || open_count < RB_COUNT * open_length) return;

    // Pass 1 complete
    if (open_length == open_words_new) begin
      for (int w = 0; w < open_count; w++)
        if (open_data[w] !== llr_mem[llr_group_start[first_group] + w][63:0]) begin
          if (llr_mismatches < 3)
            $display("ERROR LLR word %0d of case batch %0d with its own commit: data %016h, expected %016h",
                     w, open_batch, open_data[w], llr_mem[llr_group_start[first_group] + w][63:0]);
          llr_mismatches++;
        end
    end
    for (int g = first_group; g < first_group + RB_COUNT; g++) begin
      llr_group_done[g]       = 1'b1;
      llr_group_done_cycle[g] = core_cycle;
    end
    batch_last_cycle[open_batch] = core_cycle;
    llr_word   = llr_group_start[batch_first_group[open_batch + 1]];
    open_batch = -1;
  endtask

  task automatic check_llr_word();
    logic [76:0] expected;
    logic [11:0] tag;
    int          group;
    int          batch;

    if (llr_word >= llr_end) begin
      bench_fail($sformatf("LLR word beyond the %0d expected: first %0b tag %03h data %016h",
                           llr_end, dec_llr_first, dec_llr_tag, dec_llr_data));
      return;
    end
    if (repeat_batch >= 0 && llr_word == llr_group_start[batch_first_group[repeat_batch]] && dec_llr_first &&
        dec_llr_tag == dut_tag(llr_mem[llr_word][75:64]) + 12'h040) begin
      symbol_offset++;
      loss_batch   = -1;
      repeat_batch = -1;
      skip_seen    = 1'b1;
      groups_left -= RB_COUNT;
    end
    if (open_batch >= 0 && llr_word == llr_group_start[batch_first_group[open_batch]]) begin
      check_open_word();
      return;
    end
    expected = llr_mem[llr_word];
    group    = llr_word_group[llr_word];
    batch    = llr_group_batch[group];

    tag = dut_tag(expected[75:64]);

    if (dec_llr_first != expected[76] || (expected[76] && dec_llr_tag != tag)) begin
      bench_fail($sformatf("LLR word %0d (batch %0d, RB-symbol %0d, word %0d): first %0b tag %03h, expected first %0b tag %03h",
                           llr_word, batch, group, llr_word - llr_group_start[group],
                           dec_llr_first, dec_llr_tag, expected[76], tag));
      return;
    end

    if (batch == loss_batch) begin
      if (dec_llr_data != expected[63:0]) group_exact[group] = 1'b0;
      if (dec_llr_data != 64'd0) group_zero[group] = 1'b0;
    end else if (dec_llr_data != expected[63:0]) begin
      // Data mismatches are counted and the run goes on, so later faults show too
      if (llr_mismatches < 3)
        $display("ERROR LLR word %0d (batch %0d, RB-symbol %0d tag %03h, word %0d): data %016h, expected %016h, core cycle %0d",
                 llr_word, batch, group, tag, llr_word - llr_group_start[group],
                 dec_llr_data, expected[63:0], core_cycle);
      llr_mismatches++;
    end

    if (expected[76]) llr_group_first_cycle[group] = core_cycle;
    llr_word++;
    progress_cycle = core_cycle;
    if (llr_word == llr_group_start[group + 1]) begin
      llr_group_done[group]       = 1'b1;
      llr_group_done_cycle[group] = core_cycle;
      batch_last_cycle[batch]     = core_cycle;
      groups_left--;
      if (pass1_only && group == batch_first_group[batch] + RB_COUNT - 1) begin
        if (repeat_batch == batch) begin
          llr_word = llr_group_start[batch_first_group[batch]];
          symbol_offset++;
          loss_batch   = -1;
          repeat_batch = -1;
        end else begin
          llr_word = llr_group_start[batch_first_group[batch + 1]];
        end
      end
    end
  endtask

  logic llr_ready_drive = 1'b0;

  always @(posedge clk_core) begin
    if (dec_llr_valid && dec_llr_ready && rst_core_n) check_llr_word();

    if (llr_hold && core_cycle < hold_until) llr_ready_drive <= 1'b0;
    else if (llr_stall) llr_ready_drive <= $urandom_range(99) < 60;
    else llr_ready_drive <= 1'b1;
  end

  // A decoder that reads no LLR word while it sends a prior RB-symbol. The
  // hold must begin in the cycle in which the first word is accepted, so it
  // follows dec_prior_ready in that cycle.
  assign dec_llr_ready = llr_ready_drive
                       && !(prior_holds_llr && (prior_inside || (dec_prior_valid && dec_prior_ready && dec_prior_first)));

  // Expected stream restarts at a batch after a core reset, which numbers batches from 0
  task automatic decoder_restart(input int batch);
    llr_word      = llr_group_start[batch_first_group[batch]];
    prior_word    = prior_group_start[batch_first_prior[batch]];
    symbol_offset = -batch_symbol[batch];
    fe_number_offset = symbol_offset;
  endtask

  // ==========================================================================
  // Handshake checks
  // ==========================================================================

  logic        llr_held = 1'b0;
  logic [76:0] llr_held_word;
  logic        prior_held = 1'b0;
  logic [76:0] prior_held_word;
  logic        core_reset_seen = 1'b1;
  bit          checks_armed    = 1'b0;

  always @(posedge clk_core) begin
    if (checks_armed && rst_core_n && !core_reset_seen) begin
      if (llr_held)
        assert (dec_llr_valid && {dec_llr_first, dec_llr_first ? dec_llr_tag : 12'd0, dec_llr_data} == llr_held_word)
          else bench_fail("dec_llr word dropped or changed before dec_llr_ready");
      if (prior_held)
        assert (dec_prior_valid && {dec_prior_first, dec_prior_tag, dec_prior_data} == prior_held_word)
          else bench_fail("dec_prior word dropped or changed before dec_prior_ready");
      if (dec_llr_valid)
        assert (!$isunknown({dec_llr_first, dec_llr_data}) && !(dec_llr_first && $isunknown(dec_llr_tag)))
          else bench_fail("dec_llr word unknown while valid");
    end

    // No transfer while the core is in reset, one cycle allowed for the synchronizer
    if (checks_armed && !rst_core_n && core_reset_seen) begin
      assert (!dec_llr_valid) else bench_fail("dec_llr_valid high in core reset");
      assert (!dec_prior_ready) else bench_fail("dec_prior_ready high in core reset");
    end
    assert (!checks_armed || !$isunknown({dec_llr_valid, dec_prior_ready}) || !rst_core_n || core_reset_seen)
      else bench_fail("dec_llr_valid or dec_prior_ready unknown");

    llr_held        <= dec_llr_valid && !dec_llr_ready && rst_core_n;
    // The tag is defined only with first
    llr_held_word   <= {dec_llr_first, dec_llr_first ? dec_llr_tag : 12'd0, dec_llr_data};
    prior_held      <= dec_prior_valid && !dec_prior_ready && rst_core_n;
    prior_held_word <= {dec_prior_first, dec_prior_tag, dec_prior_data};
    core_reset_seen <= !rst_core_n;
  end

  logic fe_reset_seen = 1'b1;

  always @(posedge clk_fe) begin
    if (checks_armed && fe_reset_seen && (!rst_fe_n || !rst_core_n))
      assert (ing_ready == 8'd0) else bench_fail($sformatf("ing_ready %02h while the ingress is in reset", ing_ready));
    if (checks_armed && !fe_reset_seen)
      assert (!$isunknown(ing_ready)) else bench_fail("ing_ready unknown");
    fe_reset_seen <= !rst_fe_n || !rst_core_n;
  end

  // Four-phase register handshake
  logic reg_ack_last = 1'b0;
  logic [31:0] reg_rdata_last;
  logic reg_reset_seen = 1'b1;

  always @(posedge clk_reg) begin
    if (checks_armed && rst_reg_n && !reg_reset_seen) begin
      if (reg_ack && !reg_ack_last)
        assert (reg_req) else bench_fail("reg_ack raised without reg_req");
      if (reg_ack_last && reg_req)
        assert (reg_ack) else bench_fail("reg_ack dropped while reg_req is high");
      if (reg_ack && reg_ack_last && !reg_we)
        assert (reg_rdata == reg_rdata_last) else bench_fail("reg_rdata changed while reg_ack is high");
    end
    if (checks_armed && !rst_reg_n && reg_reset_seen)
      assert (!reg_ack) else bench_fail("reg_ack high in register reset");
    if (checks_armed && !reg_reset_seen)
      assert (!$isunknown(reg_ack)) else bench_fail("reg_ack unknown");
    reg_ack_last   <= reg_ack;
    reg_rdata_last <= reg_rdata;
    reg_reset_seen <= !rst_reg_n;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================

  // Without a request the host drives other values, which the block must ignore
  int reg_idle_count = 0;

  task automatic reg_lines_idle();
    reg_idle_count++;
    reg_we    = 1'b0;
    reg_addr  = 16'(4 * (reg_idle_count % 8));
    reg_wdata = {16'(reg_idle_count) ^ 16'hA5C3, 13'd0, 3'(reg_idle_count / 8 % 4 + 1)};
  endtask

  // A register reset ends the access, so ok is low
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok, input bit at_once = 1'b0);
    int wait_cycles;
    ok = 1'b0;
    rdata = 'x;
    if (!at_once) begin
      @(posedge clk_reg);
      if (reg_stall) repeat ($urandom_range(3)) @(posedge clk_reg);
      #0.5;
    end
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
      if (wait_cycles > 400) bench_fail($sformatf("no reg_ack for address %04h", addr));
    end while (!reg_ack && rst_reg_n);
    if (!rst_reg_n) begin
      reg_req = 1'b0;
      reg_lines_idle();
      return;
    end
    rdata = reg_rdata;
    #0.5;
    reg_req = 1'b0;
    reg_lines_idle();
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
      if (wait_cycles > 400) bench_fail($sformatf("reg_ack held for address %04h", addr));
    end while (reg_ack && rst_reg_n);
    ok = rst_reg_n;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, addr, wdata, unused, ok);
    if (!ok) bench_fail($sformatf("write to %04h cut by a reset", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit ok;
    reg_access(1'b0, addr, 32'd0, rdata, ok);
    if (!ok) bench_fail($sformatf("read of %04h cut by a reset", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      bench_fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h",
                           what, addr, rdata, value, mask));
  endtask

  task automatic program_batch(input int batch);
    reg_write(ADDR_N0,   {8'd0, case_batches[batch][23:0]});
    reg_write(ADDR_MOD,  {30'd0, case_batches[batch][25:24]});
    reg_write(ADDR_ITER, {29'd0, case_batches[batch][30:28]});
    reg_write(ADDR_COMMIT, 32'd1);
  endtask

  // ==========================================================================
  // Batch sequencing
  // ==========================================================================

  int     batch_first = 0;
  int     batch_stop  = 0;
  logic [31:0] status_seen [0:MAX_BATCHES-1];
  int     status_offset [0:MAX_BATCHES-1];

  task automatic wait_commit_applied(input int batch);
    logic [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      repeat (20) @(posedge clk_reg);
      reg_read(ADDR_COMMIT, rdata);
      polls++;
      if (polls > 1500)
        bench_fail($sformatf("commit for batch %0d never applied, LLR word %0d of %0d, prior word %0d of %0d, lane 0 word %0d",
                             batch, llr_word, llr_end, prior_word, prior_end, lane_word[0]));
    end while (rdata[0]);
    reg_read(ADDR_STATUS, rdata);
    status_seen[batch] = rdata;
  endtask

  // The commit of batch b+1 is written once COMMIT shows that batch b has started
  task automatic sequence_batches(input int first, input int stop);
    for (int b = first; b < stop; b++) begin
      wait_commit_applied(b);
      if (b + 1 < stop) program_batch(b + 1);
    end
  endtask

  task automatic expect_status_symbols(input int first, input int stop);
    for (int b = first; b < stop; b++) begin
      logic [7:0] symbol;
      symbol = 8'(6'(batch_symbol[b] + status_offset[b]));
      if (status_seen[b][15:8] !== symbol)
        bench_fail($sformatf("STATUS[15:8] %02h after the commit of batch %0d, expected symbol %02h",
                             status_seen[b][15:8], b, symbol));
    end
  endtask

  task automatic wait_llr_done();
    wait (llr_word >= llr_end || finished);
  endtask

  // Stream bounds for batches first to stop - 1
  task automatic open_streams(input int first, input int stop);
    fe_resume_word = first * BATCH_WORDS;
    fe_end_word    = stop * BATCH_WORDS;
    llr_word       = llr_group_start[batch_first_group[first]];
    llr_end        = llr_group_start[batch_first_group[stop]];
    prior_word     = prior_group_start[batch_first_prior[first]];
    prior_end      = prior_group_start[batch_first_prior[stop]];
  endtask

  task automatic init_run_state();
    for (int g = 0; g < MAX_GROUPS; g++) begin
      llr_group_done[g]       = 1'b0;
      llr_group_done_cycle[g] = 0;
      llr_group_first_cycle[g] = -1;
      group_exact[g]          = 1'b1;
      group_zero[g]           = 1'b1;
      prior_turnaround[g]     = turnaround_random ? $urandom_range(800) : turnaround;
      wrong_count[g]          = 0;
      wrong_sent[g]           = 0;
      prior_group_hold[g]     = 1'b0;
    end
    for (int b = 0; b < MAX_BATCHES; b++) begin
      batch_ingress_cycle[b] = -1;
      batch_first_lanes[b]   = 0;
      batch_first_cycle[b]   = -1;
      batch_last_cycle[b] = -1;
      status_offset[b]    = 0;
      status_seen[b]      = 'x;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic release_all_resets(input realtime length);
    #(length);
    $asserton;
    rst_reg_n  = 1'b1;
    #3.1;
    rst_fe_n   = 1'b1;
    #1.3;
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Core cycles per RB-symbol of one pass, from the first LLR words of RB 0
  // and RB 15, or -1 when the pass was not seen
  function automatic int pass_rb_cycles(input int batch, input int pass);
    longint rb0;
    longint rb15;
    rb0  = -1;
    rb15 = -1;
    for (int g = batch_first_group[batch]; g < batch_first_group[batch + 1]; g++) begin
      logic [11:0] tag;
      tag = llr_mem[llr_group_start[g]][75:64];
      if (int'(tag[5:4]) == pass && tag[3:0] == 4'd0)  rb0  = llr_group_first_cycle[g];
      if (int'(tag[5:4]) == pass && tag[3:0] == 4'd15) rb15 = llr_group_first_cycle[g];
    end
    if (rb0 >= 0 && rb15 > rb0) return int'((rb15 - rb0) / 15);
    return -1;
  endfunction

  task automatic report_figures(input string prefix);
    int pass_cycles;
    int batch_cycles;
    pass_cycles  = 0;
    batch_cycles = 0;
    for (int b = batch_first; b < batch_stop; b++) begin
      for (int pass = 0; pass < batch_iter(b); pass++) begin
        int cycles;
        cycles = pass_rb_cycles(b, pass);
        if (cycles >= 0) begin
          $display("NOTE batch %0d pass %0d: %0d core cycles per RB-symbol", b, pass + 1, cycles);
          if (cycles > pass_cycles) pass_cycles = cycles;
        end
      end
      if (batch_ingress_cycle[b] >= 0 && batch_last_cycle[b] > batch_ingress_cycle[b]) begin
        int cycles;
        cycles = int'(batch_last_cycle[b] - batch_ingress_cycle[b]);
        $display("NOTE batch %0d: %0d core cycles from first ingress word to last LLR word", b, cycles);
        if (cycles > batch_cycles) batch_cycles = cycles;
      end
    end
    $display("FIGURE %spass_cycles_per_rb %0d", prefix, pass_cycles);
    $display("FIGURE %sbatch_cycles %0d", prefix, batch_cycles);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_run(input string name, input int limit);
    load_case(name);
    batch_first = 0;
    batch_stop  = (limit > 0 && limit < batch_total) ? limit : batch_total;
    init_run_state();
    open_streams(batch_first, batch_stop);
  endtask

  task automatic bring_up(input realtime reset_length);
    release_all_resets(reset_length);
    checks_armed = 1'b1;
    repeat (4) @(posedge clk_reg);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    fe_enable    = 1'b1;
    prior_enable = 1'b1;
  endtask

  task automatic finish_status(input logic [31:0] mask, input logic [31:0] value);
    reg_expect(ADDR_STATUS, mask, value, "STATUS at the end");
    reg_expect(ADDR_COMMIT, 32'h1, 32'h0, "COMMIT at the end");
  endtask

  // Plain run of a case, used by workload, stalls, slow_fe, clock_ratio, allmod and saturated
  task automatic run_case(input string name, input int limit, input string prefix);
    start_run(name, limit);
    bring_up(400.0);
    program_batch(batch_first);
    reg_write(ADDR_CONTROL, 32'd1);
    sequence_batches(batch_first, batch_stop);
    wait_llr_done();
    expect_status_symbols(batch_first, batch_stop);
    finish_status(32'hF, 32'h0);
    report_figures(prefix);
  endtask

  // A further case once the first has finished. The block has already started
  // its next batch with the last settings, so a core reset with CONTROL bit 0
  // clear drops it and numbers the batches from 0 again.
  task automatic run_next_case(input string name, input string prefix = "");
    fe_enable    = 1'b0;
    prior_enable = 1'b0;
    reg_write(ADDR_CONTROL, 32'd0);
    start_run(name, 0);
    core_reset_pulse(CORE_RESET_MIN);
    repeat (2) @(posedge clk_fe);

    program_batch(batch_first);
    reg_write(ADDR_CONTROL, 32'd1);
    fe_enable    = 1'b1;
    prior_enable = 1'b1;
    sequence_batches(batch_first, batch_stop);
    wait_llr_done();
    expect_status_symbols(batch_first, batch_stop);
    finish_status(32'hF, 32'h0);
    if (prefix != "") report_figures(prefix);
  endtask

  // A further case with the core clock slower than clk_fe. The ingress
  // buffers then stay full, and the front end writes each slot again as soon
  // as its release has crossed to clk_fe. The core clock changes while the
  // core is held in reset. Only pass 1 reads the ingress buffers, so the run
  // checks pass 1 word for word and STATUS while later passes still run.
  task automatic run_slow_core(input string name, input realtime period);
    fe_enable    = 1'b0;
    prior_enable = 1'b0;
    reg_write(ADDR_CONTROL, 32'd0);
    start_run(name, 1);
    llr_end   = llr_group_start[batch_first_group[batch_first] + RB_COUNT];
    prior_end = prior_word;
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN);
    core_period = period;
    #(2.0 * period);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_fe);
    $display("NOTE core period %0.3f ns from here", core_period);

    program_batch(batch_first);
    reg_write(ADDR_CONTROL, 32'd1);
    fe_enable    = 1'b1;
    prior_enable = 1'b1;
    sequence_batches(batch_first, batch_stop);
    wait_llr_done();
    expect_status_symbols(batch_first, batch_stop);
    if (llr_mismatches > 0)
      bench_fail($sformatf("%0d LLR words differ from the case at a core period of %0.3f ns", llr_mismatches, period));
    finish_status(32'hF, 32'h0);
  endtask

  task automatic run_llr_hold(input string name);
    start_run(name, 2);
    llr_hold = 1'b1;
    bring_up(400.0);
    program_batch(0);
    reg_write(ADDR_CONTROL, 32'd1);
    fork
      sequence_batches(batch_first, batch_stop);
      begin
        // Four RB-symbol slots with dec_llr_ready low, in pass 1, at a pass turn and later
        int marks [3];
        marks[0] = batch_first_group[0] + 2;
        marks[1] = batch_first_group[0] + 15;
        marks[2] = batch_first_group[0] + 21;
        for (int i = 0; i < 3; i++) begin
          if (marks[i] < llr_groups) begin
            wait (llr_group_done[marks[i]] || finished);
            hold_until = core_cycle + 2400;
            wait (core_cycle >= hold_until);
          end
        end
      end
    join
    wait_llr_done();
    expect_status_symbols(batch_first, batch_stop);
    finish_status(32'hF, 32'h0);
  endtask

  // A decoder that returns the priors of each RB-symbol as soon as it has its
  // LLRs, and reads no LLR word from the first accepted prior word of an
  // RB-symbol to the last, on the first 64-QAM batch of the case with two or
  // more passes after all three resets. Rules checked: neither decoder link
  // stands still for LINK_STALL_CYCLES, the hold meets waiting LLR words,
  // every LLR is bit-exact and every pass takes at most RB_CYCLES_MAX core
  // cycles per RB-symbol.
  localparam int LINK_STALL_CYCLES = 3000;
  localparam int RB_CYCLES_MAX     = 600;

  task automatic run_prior_holds_llr(input string name);
    int batch;
    int still;
    int held;
    int last_llr;
    int last_prior;

    fe_enable    = 1'b0;
    prior_enable = 1'b0;
    llr_hold     = 1'b0;
    reg_write(ADDR_CONTROL, 32'd0);
    turnaround = 0;
    start_run(name, 0);
    batch = -1;
    for (int b = batch_total - 1; b >= 0; b--)
      if (case_batches[b][25:24] == 2'd2 && batch_iter(b) >= 2) batch = b;
    if (batch < 0) bench_fail($sformatf("case %s has no 64-QAM batch of two or more passes", name));
    batch_first = batch;
    batch_stop  = batch + 1;
    open_streams(batch, batch + 1);
    decoder_restart(batch);
    status_offset[batch] = symbol_offset;
    prior_holds_llr = 1'b1;

    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      begin #(CORE_RESET_MIN); rst_core_n = 1'b1; end
      begin #(FE_RESET_MIN);   rst_fe_n   = 1'b1; end
      begin #(REG_RESET_MIN);  rst_reg_n  = 1'b1; end
    join
    program_batch(batch);
    reg_write(ADDR_CONTROL, 32'd1);
    fe_enable    = 1'b1;
    prior_enable = 1'b1;
    wait_commit_applied(batch);

    // Progress on either link
    still      = 0;
    held       = 0;
    last_llr   = llr_word;
    last_prior = prior_word;
    while (llr_word < llr_end && !finished) begin
      @(posedge clk_core);
      if (prior_inside && dec_llr_valid) held++;
      if (llr_word != last_llr || prior_word != last_prior) begin
        still      = 0;
        last_llr   = llr_word;
        last_prior = prior_word;
      end else if (++still >= LINK_STALL_CYCLES) begin
        int group;
        group = prior_word_group[prior_word < prior_total ? prior_word : prior_total - 1];
        bench_fail($sformatf("decoder links stalled for %0d core cycles: prior RB-symbol tag %03h taken to word %0d of %0d with dec_prior_ready %0b and dec_prior_valid %0b, LLR word %0d of %0d with dec_llr_valid %0b and dec_llr_ready %0b",
                             LINK_STALL_CYCLES, dut_tag(prior_mem[prior_group_start[group]][75:64]),
                             prior_word - prior_group_start[group], prior_group_start[group + 1] - prior_group_start[group],
                             dec_prior_ready, dec_prior_valid, llr_word, llr_end, dec_llr_valid, dec_llr_ready));
      end
    end
    if (held == 0) bench_fail("the prior hold of dec_llr_ready met no waiting LLR word");
    $display("NOTE dec_llr_ready held low for %0d cycles with an LLR word waiting", held);
    if (llr_mismatches > 0)
      bench_fail($sformatf("%0d LLR words differ from the case with dec_llr_ready held for the priors", llr_mismatches));
    for (int pass = 0; pass < batch_iter(batch); pass++) begin
      int cycles;
      cycles = pass_rb_cycles(batch, pass);
      $display("NOTE batch %0d pass %0d with the prior hold: %0d core cycles per RB-symbol", batch, pass + 1, cycles);
      if (cycles < 0 || cycles > RB_CYCLES_MAX)
        bench_fail($sformatf("batch %0d pass %0d takes %0d core cycles per RB-symbol, more than %0d",
                             batch, pass + 1, cycles, RB_CYCLES_MAX));
    end
    expect_status_symbols(batch, batch + 1);
    finish_status(32'hF, 32'h0);
  endtask

  // Core reset alone in pass 1 of batch 0. Rules checked: no LLR word of batch 0
  // follows the reset, the next LLR word has first high, batches are numbered
  // from 0 again, CONTROL and STATUS keep their values, the register port
  // serves a request raised in the first cycle after the reset, and batch 1 is
  // bit-exact once committed.
  task automatic run_rst_core(input string name, input realtime length);
    logic [31:0] rdata;
    bit ok;
    start_run(name, 2);
    bring_up(400.0);
    program_batch(0);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(0);
    wait (llr_group_done[batch_first_group[0] + 4] || finished);

    // Batch 0 runs on with CONTROL bit 0 clear, so no batch starts after the reset
    reg_write(ADDR_CONTROL, 32'd0);
    repeat ($urandom_range(200)) @(posedge clk_core);
    #0.13;
    fe_resume_word = BATCH_WORDS;
    rst_core_n = 1'b0;
    decoder_restart(1);
    llr_end = llr_group_start[batch_first_group[2]];
    $display("NOTE core reset at %0.3f ns for %0.2f ns", $realtime, length);
    #(length);
    rst_core_n = 1'b1;
    fe_present_now();
    reg_access(1'b0, ADDR_ID, 32'd0, rdata, ok, 1'b1);
    if (!ok || rdata !== ID_VALUE) bench_fail($sformatf("ID read in the first cycle after the core reset gave %08h", rdata));
    reg_expect(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after the core reset");
    reg_expect(ADDR_STATUS, 32'h0000_FF0F, {16'd0, 8'(batch_symbol[0]), 8'd0}, "STATUS after the core reset");

    program_batch(1);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(1);
    wait_llr_done();
    status_offset[1] = symbol_offset;
    expect_status_symbols(1, 2);
    finish_status(32'hF, 32'h0);
  endtask

  // Front-end reset alone in pass 1 of batch 0, with the front end itself
  // not reset. Rules checked: every LLR word keeps its order, first and tag;
  // in batch 0 the RB-symbols from some L on are zero in every pass and the
  // others exact, with L at least the number of pass-1 RB-symbols already
  // delivered and at most the number that every lane had sent in full;
  // STATUS bit 0 is set. The lanes go on with the rest of batch 0, which the
  // panels drop, and then send batch 1 while pass 1 still runs. Batch 1
  // carries the number that the block expects next, so every panel admits it
  // in loss mode and the block must compute it exactly.
  task automatic run_rst_fe(input string name, input realtime length);
    int delivered;
    int sent;
    int found;
    start_run(name, 2);
    if (batch_stop < 2) bench_fail($sformatf("case %s has fewer than 2 batches", name));
    fe_keep_place = 1'b1;
    bring_up(400.0);
    program_batch(0);
    reg_write(ADDR_CONTROL, 32'd1);
    fork
      sequence_batches(0, 2);
      begin
        wait (llr_group_done[batch_first_group[0]] || finished);
        repeat ($urandom_range(300)) @(posedge clk_fe);
        #0.37;
        delivered = 0;
        for (int g = batch_first_group[0]; g < batch_first_group[0] + RB_COUNT; g++)
          if (llr_group_done[g]) delivered++;
        sent = lane_full_rbs_min(0);
        if (sent >= RB_COUNT) bench_fail("front-end reset came after the whole batch was sent");
        loss_batch = 0;
        rst_fe_n = 1'b0;
        $display("NOTE front-end reset at %0.3f ns for %0.2f ns, %0d RB-symbols delivered, %0d sent",
                 $realtime, length, delivered, sent);
        #(length);
        rst_fe_n = 1'b1;
        fe_present_now();

        // Batch 1 must start on every lane well inside pass 1, or nothing tests its admission in loss mode
        wait (llr_group_first_cycle[batch_first_group[0] + RB_COUNT - 3] >= 0 || finished);
        if (batch_first_cycle[1] < 0)
          bench_fail("batch 1 had not started on every lane three RB-symbols before the end of pass 1");
        $display("NOTE batch 1 started on every lane at core cycle %0d, pass-1 RB-symbol 13 at %0d",
                 batch_first_cycle[1], llr_group_first_cycle[batch_first_group[0] + RB_COUNT - 3]);
      end
    join
    wait_llr_done();

    found = -1;
    for (int lost = delivered; lost <= sent && found < 0; lost++) begin
      bit fits;
      fits = 1'b1;
      for (int g = batch_first_group[0]; g < batch_first_group[1]; g++) begin
        int rb;
        rb = int'(llr_mem[llr_group_start[g]][67:64]);
        if (rb < lost && !group_exact[g]) fits = 1'b0;
        if (rb >= lost && !group_zero[g]) fits = 1'b0;
      end
      if (fits) found = lost;
    end
    if (found < 0) begin
      for (int g = batch_first_group[0]; g < batch_first_group[1]; g++)
        $display("NOTE batch 0 RB-symbol %0d tag %03h: exact %0b zero %0b", g,
                 llr_mem[llr_group_start[g]][75:64], group_exact[g], group_zero[g]);
      bench_fail($sformatf("batch 0 after the front-end reset: no split into exact and zero RB-symbols with L from %0d to %0d",
                           delivered, sent));
    end
    $display("NOTE RB-symbols %0d to 15 of batch 0 lost", found);
    expect_status_symbols(0, 2);
    reg_expect(ADDR_STATUS, 32'hF, 32'h1, "STATUS after the front-end reset");
    reg_write(ADDR_STATUS, 32'h1);
    finish_status(32'hF, 32'h0);
  endtask

  // ==========================================================================
  // Front-end resets around a batch start and in loss mode
  // ==========================================================================

  // Reset times of the sweep, in core cycles after every lane has had word
  // START_REF_WORDS of batch 0 taken. Word 160 follows about 22 cycles after
  // word 150. A reset at offset 26 or earlier still lets the block skip batch
  // 0 or run it exact, and one at 27 or later costs its RB-symbols, so the
  // sweep spans 12 cycles either side of 27.
  // The sweep and the RB-symbols of the second batch that each of its trials
  // checks can be set by +start_first, +start_last, +start_step and +next_rbs.
  localparam int START_REF_WORDS = 150;
  localparam int TRIAL_CYCLES    = 40000;
  localparam int LOSS_RBS [2]    = '{3, 9};

  int start_first = 15;
  int start_last  = 39;
  int start_step  = 2;
  int next_rbs    = 4;

  // Lane restart of a trial
  typedef enum int {RESTART_SAME, RESTART_AHEAD, RESTART_SPLIT} restart_t;

  task automatic commit_pass1(input int batch);
    reg_write(ADDR_N0,   {8'd0, case_batches[batch][23:0]});
    reg_write(ADDR_MOD,  {30'd0, case_batches[batch][25:24]});
    reg_write(ADDR_ITER, 32'd1);
    reg_write(ADDR_COMMIT, 32'd1);
  endtask

  // Batch 0 of the workload case with ITER forced to 1, started after a core
  // reset with CONTROL bit 0 set. rst_fe_n falls `offset` core cycles after
  // every lane has had word START_REF_WORDS taken (loss_rb < 0), or `offset`
  // clk_fe cycles after pass-1 RB-symbol loss_rb of batch 0 is out. The lanes
  // then restart as follows.
  //   RESTART_SAME   batch 0 again, then batch 1
  //   RESTART_AHEAD  batch 0's words numbered 1, so that the second batch has
  //                  batch 0's settings and data whether or not 0 is skipped
  //   RESTART_SPLIT  lanes 0 to 3 batch 0 again (behind), lanes 4 to 7
  //                  batch 1 (expected), then batch 1 on every lane
  // Outcomes accepted: batch 0 exact with STATUS clear (lanes on batch 0,
  // reset before the start decision), batch 0 skipped with STATUS bits 0 and
  // 3 (lanes ahead, before the decision), or batch 0 exact up to RB-symbol L
  // and zero from it with STATUS bit 0, L no more than the RB-symbols that
  // every lane had sent. The second batch must follow exact with its own
  // number in the tags over its first checked_rbs RB-symbols, within
  // TRIAL_CYCLES.
  task automatic restart_trial(input int offset, input int loss_rb, input restart_t restart, input int checked_rbs,
                               output string outcome);
    int     delivered;
    int     sent;
    int     lost;
    int     mismatches;
    longint start_cycle;
    logic [31:0] rdata;
    string  where;

    fe_enable    = 1'b0;
    prior_enable = 1'b0;
    reg_write(ADDR_CONTROL, 32'd0);
    init_run_state();
    open_streams(0, restart == RESTART_AHEAD ? 1 : 2);
    prior_end = prior_word;
    for (int p = 0; p < LANES_FE; p++) begin
      lane_hold[p]          = 1'b1;
      lane_resume[p]        = -1;
      lane_number_offset[p] = 0;
    end
    symbol_offset = 0;
    loss_batch    = 0;
    pass1_only    = 1'b1;
    repeat_batch  = restart == RESTART_AHEAD ? 0 : -1;
    skip_seen     = 1'b0;
    groups_left   = RB_COUNT + checked_rbs;
    mismatches    = llr_mismatches;

    // A commit left pending by a skip is cleared with the other registers
    rst_reg_n = 1'b0;
    core_reset_pulse(CORE_RESET_MIN);
    #(REG_RESET_MIN);
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    fe_enable    = 1'b1;
    prior_enable = 1'b1;
    commit_pass1(0);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_ready_all();
    for (int p = 0; p < LANES_FE; p++) lane_hold[p] = 1'b0;

    if (loss_rb < 0) begin
      bit all;
      do begin
        @(posedge clk_core);
        all = 1'b1;
        for (int p = 0; p < LANES_FE; p++)
          if (lane_word[p] < START_REF_WORDS) all = 1'b0;
      end while (!all && !finished);
      repeat (offset) @(posedge clk_core);
      where = $sformatf("offset %0d", offset);
    end else begin
      wait (llr_group_done[batch_first_group[0] + loss_rb] || finished);
      repeat (offset) @(posedge clk_fe);
      where = $sformatf("after RB-symbol %0d", loss_rb);
    end
    #0.13;
    delivered = 0;
    for (int g = batch_first_group[0]; g < batch_first_group[0] + RB_COUNT; g++)
      if (llr_group_done[g]) delivered++;
    sent = lane_full_rbs_min(0);
    rst_fe_n = 1'b0;
    for (int p = 0; p < LANES_FE; p++) begin
      lane_resume[p] = (restart == RESTART_SPLIT && p >= LANES_FE / 2) ? BATCH_WORDS : 0;
      lane_number_offset[p] = restart == RESTART_AHEAD ? 1 : 0;
    end
    #(FE_RESET_MIN);
    rst_fe_n = 1'b1;
    fe_present_now();

    // Settings of the second batch once the first has taken the commit
    start_cycle = core_cycle;
    wait_commit_applied(0);
    commit_pass1(restart == RESTART_AHEAD ? 0 : 1);
    wait (groups_left <= 0 || finished || core_cycle > start_cycle + TRIAL_CYCLES);
    if (groups_left > 0)
      bench_fail($sformatf("trial %s restart %s: %0d RB-symbols missing after %0d core cycles, LLR word %0d, lane words %0d %0d, ing_ready %02h",
                           where, restart.name(), groups_left, TRIAL_CYCLES, llr_word, lane_word[0], lane_word[7], ing_ready));
    if (llr_mismatches != mismatches)
      bench_fail($sformatf("trial %s restart %s: the batch after batch 0 not exact", where, restart.name()));

    // A skipped batch takes no commit, so the second commit is still pending then
    reg_expect(ADDR_COMMIT, 32'h1, {31'd0, skip_seen}, $sformatf("COMMIT after trial %s restart %s", where, restart.name()));
    reg_read(ADDR_STATUS, rdata);
    if (skip_seen) begin
      outcome = "skipped";
      if (rdata[3:0] != 4'h9)
        bench_fail($sformatf("trial %s restart %s: batch 0 skipped, STATUS %08h", where, restart.name(), rdata));
    end else begin
      lost = -1;
      for (int l = delivered; l <= RB_COUNT && lost < 0; l++) begin
        bit fits;
        fits = 1'b1;
        for (int g = batch_first_group[0]; g < batch_first_group[0] + RB_COUNT; g++) begin
          if (g - batch_first_group[0] < l && !group_exact[g]) fits = 1'b0;
          if (g - batch_first_group[0] >= l && !group_zero[g]) fits = 1'b0;
        end
        if (fits) lost = l;
      end
      outcome = $sformatf("zero from RB-symbol %0d", lost);
      if (lost == RB_COUNT) begin
        outcome = "exact";
        if (restart != RESTART_SAME || rdata[3:0] != 4'h0)
          bench_fail($sformatf("trial %s restart %s: batch 0 exact, STATUS %08h", where, restart.name(), rdata));
      end else if (lost < 0 || lost > sent) begin
        for (int g = batch_first_group[0]; g < batch_first_group[0] + RB_COUNT; g++)
          $display("NOTE batch 0 RB-symbol %0d: exact %0b zero %0b", g - batch_first_group[0], group_exact[g], group_zero[g]);
        bench_fail($sformatf("trial %s restart %s: batch 0 has no split into exact and zero RB-symbols with L from %0d to %0d",
                             where, restart.name(), delivered, sent));
      end else if (rdata[3:0] != 4'h1) begin
        bench_fail($sformatf("trial %s restart %s: batch 0 zero from RB-symbol %0d, STATUS %08h", where, restart.name(), lost, rdata));
      end
    end
    reg_write(ADDR_STATUS, 32'hF);
    pass1_only   = 1'b0;
    repeat_batch = -1;
    loss_batch   = -1;
  endtask

  // Sweep of the reset time across the start decision of batch 0, the lanes
  // restarting on batch 0 and on batch 1 in turn, then resets in loss mode
  // with half the lanes restarting on the batch behind and half on the
  // expected one
  task automatic run_start_resets();
    string outcome;
    restart_t restart;
    fe_keep_place = 1'b0;
    loss_batch    = -1;
    start_run("workload", 2);
    void'($value$plusargs("start_first=%d", start_first));
    void'($value$plusargs("start_last=%d", start_last));
    void'($value$plusargs("start_step=%d", start_step));
    void'($value$plusargs("next_rbs=%d", next_rbs));
    for (int offset = start_first; offset <= start_last && !finished; offset += start_step) begin
      restart = ((offset - start_first) / start_step) % 2 ? RESTART_AHEAD : RESTART_SAME;
      restart_trial(offset, -1, restart, next_rbs, outcome);
      $display("NOTE batch-start reset at offset %0d, restart %s: %s", offset, restart.name(), outcome);
    end
    foreach (LOSS_RBS[i]) begin
      restart_trial(5, LOSS_RBS[i], RESTART_SPLIT, RB_COUNT, outcome);
      $display("NOTE loss-mode reset after RB-symbol %0d, lanes 0 to 3 on batch 0, 4 to 7 on batch 1: %s", LOSS_RBS[i], outcome);
    end
  endtask

  // Register reset alone during a register read in pass 1 of batch 0. Rules
  // checked: no acknowledge in reset, a request raised in the first cycle after
  // it is served, every register reads its reset value, batch 0 finishes
  // bit-exact, no batch starts while CONTROL bit 0 is 0, and batch 1 is
  // bit-exact once committed.
  task automatic run_rst_reg(input string name, input realtime length);
    logic [31:0] rdata;
    bit ok;
    start_run(name, 2);
    bring_up(400.0);
    program_batch(0);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(0);
    wait (llr_group_done[batch_first_group[0] + 3] || finished);
    fork
      reg_access(1'b0, ADDR_STATUS, 32'd0, rdata, ok);
      begin
        wait (reg_req);
        repeat ($urandom_range(1, 3)) @(posedge clk_reg);
        #1.1;
        rst_reg_n = 1'b0;
        $display("NOTE register reset at %0.3f ns for %0.2f ns", $realtime, length);
      end
    join
    #(length);
    rst_reg_n = 1'b1;
    reg_access(1'b0, ADDR_ID, 32'd0, rdata, ok, 1'b1);
    if (!ok || rdata !== ID_VALUE) bench_fail($sformatf("ID read in the first cycle after the register reset gave %08h", rdata));
    reg_expect(ADDR_N0,      32'hFFFF_FFFF, 32'h0000_0400, "N0 after the register reset");
    reg_expect(ADDR_MOD,     32'hFFFF_FFFF, 32'h0,         "MOD after the register reset");
    reg_expect(ADDR_ITER,    32'hFFFF_FFFF, 32'h1,         "ITER after the register reset");
    reg_expect(ADDR_COMMIT,  32'hFFFF_FFFF, 32'h0,         "COMMIT after the register reset");
    reg_expect(ADDR_STATUS,  32'hFFFF_FFFF, 32'h0,         "STATUS after the register reset");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0,         "CONTROL after the register reset");

    // Any batch started now would be checked against batch 1 and fail
    wait (llr_word >= llr_group_start[batch_first_group[1]] || finished);
    repeat (3000) @(posedge clk_core);
    program_batch(1);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(1);
    wait_llr_done();
    expect_status_symbols(1, 2);
    finish_status(32'hF, 32'h0);
  endtask

  // Register resets whose first clk_reg edge falls in the last clk_core
  // cycles before a batch start, with a COMMIT pending for that batch. After
  // the batches above, case batches 1, 2, 3 and 0 follow as the block's next
  // four batches with ITER 1, each with its COMMIT pending while the batch
  // before runs. The starts of the batches of case batches 2 and 3 are the
  // two trials. The LLR link is held at the end of the batch before until the
  // block stalls on its LLR credit, and let go START_LAG clk_core cycles
  // before the edge on which the next batch starts, so that this start falls
  // on the first clk_core edge after a clk_reg edge in the first trial and on
  // the second in the other. rst_reg_n falls just before that clk_reg edge,
  // and CONTROL bit 0 is set again after the reset. Rules checked: each
  // trial's batch runs with its own commit, bit-exact, or with the settings
  // of the batch before, by its word count and tags, and with no others;
  // COMMIT reads 0 after each reset; the last batch, committed after the
  // second reset, runs bit-exact with its settings over its first
  // RB-symbols. +start_shift moves both releases by a number of cycles.
  localparam int HOLD_STALL_CYCLES = 1500;

  int start_shift = 0;
  int llr_burst   = 0;

  // Cycles from the release of dec_llr_ready to the clk_core edge that starts
  // the next batch, as simulated, by the LLR words that the block sends back
  // to back after a stall and by the modulation of the held batch. The burst
  // tells the block's LLR credit, on which the lag depends. Other latencies
  // move the start out of the window too, which a sweep of +start_shift
  // finds again.
  function automatic int start_lag(input int burst, input logic [1:0] modulation);
    case ({burst, modulation})
      {32'd32, 2'd1}: return 868;
      {32'd32, 2'd2}: return 1007;
      {32'd64, 2'd1}: return 500;
      {32'd64, 2'd2}: return 735;
      default:        return 0;
    endcase
  endfunction

  // Words accepted back to back once dec_llr_ready rises after a stall
  task automatic measure_llr_burst();
    int last;
    llr_hold   = 1'b1;
    hold_until = core_cycle + 64'd1000000000;
    repeat (HOLD_STALL_CYCLES) @(posedge clk_core);
    #0.1;
    hold_until = 0;
    llr_burst  = 0;
    last       = llr_word;
    for (int cycle = 0; cycle < 200 && !finished; cycle++) begin
      @(posedge clk_core);
      #0.1;
      if (llr_word != last) llr_burst++;
      else if (llr_burst > 0) break;
      last = llr_word;
    end
    llr_hold = 1'b0;
    $display("NOTE %0d LLR words back to back after a stall", llr_burst);
  endtask

  function automatic int rb_words(input logic [1:0] modulation);
    return 12 * (2 * int'(modulation) + 2);
  endfunction

  // The held batch runs case batch `held` with modulation `held_mod`, and
  // the next batch starts on clk_core edge `start_edge` after the reset's
  // first clk_reg edge
  task automatic reset_before_start(input int held, input logic [1:0] held_mod, input int start_edge);
    int      lag;
    int      steps;
    longint  cycle_from;
    realtime core_from;
    realtime reg_from;
    realtime core_step;
    realtime reg_step;
    realtime reg_edge;
    realtime release_time;

    lag = start_lag(llr_burst, held_mod) + start_shift;
    if (start_lag(llr_burst, held_mod) == 0)
      bench_fail($sformatf("no start lag for a burst of %0d LLR words and a held batch of modulation %0d", llr_burst, held_mod));

    // Stall on the LLR credit near the end of the held batch
    wait (llr_group_done[batch_first_group[held] + RB_COUNT - 3] || finished);
    llr_hold   = 1'b1;
    hold_until = core_cycle + 64'd1000000000;
    repeat (HOLD_STALL_CYCLES) @(posedge clk_core);

    // Clock steps as simulated
    @(posedge clk_reg);
    reg_from = $realtime;
    @(posedge clk_core);
    core_from  = $realtime;
    cycle_from = core_cycle;
    repeat (20) @(posedge clk_reg);
    reg_edge = $realtime;
    reg_step = (reg_edge - reg_from) / 20.0;
    @(posedge clk_core);
    core_step = ($realtime - core_from) / real'(core_cycle - cycle_from);

    // The hold ends a quarter cycle after an edge, clear of the driver's sampling
    do begin
      reg_edge     = reg_edge + reg_step;
      release_time = reg_edge + (real'(start_edge) - 0.5 - real'(lag)) * core_step;
    end while (release_time < $realtime + 4.0 * core_step);
    steps = int'((release_time - $realtime) / core_step);
    repeat (steps - 1) @(posedge clk_core);
    #(core_step / 4.0);
    hold_until = 0;
    release_time = $realtime + 0.75 * core_step;
    #(reg_edge - 2.0 - $realtime);
    rst_reg_n = 1'b0;
    $display("NOTE register reset at %0.3f ns, clk_reg edge %0.3f ns after dec_llr_ready rose, start expected on clk_core edge %0d after it",
             $realtime, reg_edge - release_time, start_edge);
    #(REG_RESET_MIN);
    rst_reg_n = 1'b1;
    llr_hold  = 1'b0;

    reg_expect(ADDR_COMMIT, 32'h1, 32'h0, "COMMIT after the register reset");
    reg_write(ADDR_CONTROL, 32'd1);
  endtask

  // Pass 1 of case batch `batch` is awaited with its own settings or with the applied modulation
  task automatic open_pass(input int batch, input logic [1:0] applied_mod);
    open_batch     = batch;
    open_words_new = rb_words(case_batches[batch][25:24]);
    open_words_old = rb_words(applied_mod);
    open_length    = 0;
    open_count     = 0;
    open_rbs       = 0;
  endtask

  task automatic close_pass(input int batch, inout logic [1:0] applied_mod);
    string outcome;
    wait (open_batch < 0 || finished);
    if (open_length == open_words_new) begin
      outcome     = "its own commit";
      applied_mod = case_batches[batch][25:24];
    end else begin
      outcome = "the settings of the batch before";
    end
    $display("NOTE case batch %0d after the register reset: %0d LLR words an RB-symbol, %s", batch, open_length, outcome);
  endtask

  task automatic run_reg_reset_at_start();
    int last_number;
    logic [1:0] applied_mod;
    logic [1:0] held_mod;

    void'($value$plusargs("start_shift=%d", start_shift));
    if (batch_total < 4 || case_batches[1][25:24] == case_batches[2][25:24] || case_batches[2][25:24] == case_batches[3][25:24])
      bench_fail("the register resets at a batch start need four batches, the second to fourth of changing modulation");

    // The block numbers these batches on from batch_stop
    init_run_state();
    fe_enable        = 1'b0;
    pass1_only       = 1'b1;
    symbol_offset    = batch_stop - batch_symbol[1];
    fe_number_offset = symbol_offset;
    last_number      = batch_symbol[3] + symbol_offset + 1;
    batch_first      = 1;
    batch_stop       = 4;
    open_streams(1, 4);
    prior_end = prior_word;
    for (int b = 1; b < 4; b++) status_offset[b] = symbol_offset;

    commit_pass1(1);
    fe_enable = 1'b1;
    wait_commit_applied(1);
    applied_mod = case_batches[1][25:24];
    commit_pass1(2);
    wait (llr_group_done[batch_first_group[1]] || finished);
    measure_llr_burst();

    // First trial, then the commit of case batch 3 once case batch 2 shows its settings
    open_pass(2, applied_mod);
    reset_before_start(1, applied_mod, 1);
    wait (open_length > 0 || finished);
    commit_pass1(3);
    held_mod = open_length == open_words_new ? case_batches[2][25:24] : applied_mod;

    // Second trial, while case batch 2 ends and case batch 3 begins
    fork
      reset_before_start(2, held_mod, 2);
      begin
        close_pass(2, applied_mod);
        open_pass(3, applied_mod);
      end
    join

    // Case batch 0 on every lane after case batch 3
    wait (open_rbs > 0 || finished);
    commit_pass1(0);
    for (int p = 0; p < LANES_FE; p++) wait (lane_word[p] >= fe_end_word || finished);
    fe_enable        = 1'b0;
    fe_resume_word   = 0;
    fe_end_word      = BATCH_WORDS;
    fe_number_offset = last_number - batch_symbol[0];
    repeat (2) @(posedge clk_fe);
    fe_enable = 1'b1;
    close_pass(3, applied_mod);

    // The last batch, over its first RB-symbols
    symbol_offset    = last_number - batch_symbol[0];
    status_offset[0] = symbol_offset;
    llr_word = llr_group_start[batch_first_group[0]];
    llr_end  = llr_group_start[batch_first_group[1]];
    wait_commit_applied(0);
    expect_status_symbols(0, 1);
    wait (llr_word >= llr_group_start[batch_first_group[0] + 2] || finished);
    finish_status(32'hF, 32'h0);
  endtask

  // Register write with one reset asserted a set number of cycles after
  // reg_req rises. A core reset leaves the access served as usual. A register
  // reset ends it, and a request raised in the first cycle after is served.
  task automatic reset_in_access(input int which, input int offset);
    logic [31:0] rdata;
    logic [31:0] pattern;
    bit ok;
    pattern = 32'h0000_0400 + 32'($urandom_range(1, 32'hFFFF));
    fork
      reg_access(1'b1, ADDR_N0, 32'h00AB_CDEF, rdata, ok);
      begin
        wait (reg_req);
        if (which == 0) begin
          repeat (offset) @(posedge clk_core);
          #0.1;
          core_reset_pulse(CORE_RESET_MIN);
        end else begin
          repeat (offset) @(posedge clk_reg);
          #0.9;
          rst_reg_n = 1'b0;
        end
      end
    join
    if (which == 0) begin
      if (!ok) bench_fail($sformatf("register write cut by a core reset %0d cycles into it", offset));
      wait (rst_core_n);
      reg_expect(ADDR_N0, 32'h00FF_FFFF, 32'h00AB_CDEF, $sformatf("N0 written during a core reset at offset %0d", offset));
      reg_access(1'b0, ADDR_ID, 32'd0, rdata, ok);
    end else begin
      #(REG_RESET_MIN);
      rst_reg_n = 1'b1;
      reg_access(1'b0, ADDR_ID, 32'd0, rdata, ok, 1'b1);
    end
    if (!ok || rdata !== ID_VALUE)
      bench_fail($sformatf("ID read after reset %0d at offset %0d of an access gave %08h", which, offset, rdata));
    reg_write(ADDR_N0, pattern);
    reg_expect(ADDR_N0, 32'h00FF_FFFF, pattern, "N0 write after a reset in an access");
  endtask

  // Ingress reset a set number of cycles after the first word of a batch is taken
  task automatic reset_in_ingress(input int which, input int offset);
    wait (lane_word[0] > fe_resume_word || finished);
    if (which == 0) begin
      repeat (offset) @(posedge clk_core);
      #0.07;
      core_reset_pulse(CORE_RESET_MIN);
    end else begin
      repeat (offset) @(posedge clk_fe);
      #0.23;
      rst_fe_n = 1'b0;
      #(FE_RESET_MIN);
      rst_fe_n = 1'b1;
    end
    fe_present_now();

    // Panels p and 7 - p are mirror images at the same distance from the top
    // on the broadcast chain, so they leave a reset in the same cycle
    begin
      logic [7:0] seen;
      seen = '0;
      for (int cycle = 0; cycle < 240 && seen != 8'hFF; cycle++) begin
        @(posedge clk_fe);
        for (int p = 0; p < LANES_FE / 2; p++)
          if (ing_ready[p] != ing_ready[LANES_FE - 1 - p] && !seen[p] && !seen[LANES_FE - 1 - p])
            bench_fail($sformatf("ing_ready %02h after reset %0d at offset %0d: lanes %0d and %0d rise apart",
                                 ing_ready, which, offset, p, LANES_FE - 1 - p));
        seen = seen | ing_ready;
      end
      if (seen != 8'hFF)
        bench_fail($sformatf("ing_ready %02h 240 cycles after reset %0d at offset %0d", seen, which, offset));
    end
  endtask

  // Minimum-length resets, together and in each cycle of a crossing. Rules
  // checked: the ports work from the first cycle after each reset, a core
  // reset leaves a register access served, ingress restarts on every lane,
  // and the batches before and after are bit-exact.
  task automatic run_rst_min(input string name);
    logic [31:0] rdata;
    bit ok;
    start_run(name, 2);

    // Together at power-up, timed from the first edge of the slowest clock
    wait (clk_reg);
    #1.3;
    fork
      begin #(CORE_RESET_MIN); rst_core_n = 1'b1; end
      begin #(FE_RESET_MIN);   rst_fe_n   = 1'b1; end
      begin #(REG_RESET_MIN);  rst_reg_n  = 1'b1; end
    join
    reg_access(1'b0, ADDR_ID, 32'd0, rdata, ok, 1'b1);
    if (!ok || rdata !== ID_VALUE) bench_fail($sformatf("ID read in the first cycle after power-up reset gave %08h", rdata));
    checks_armed = 1'b1;
    fe_enable    = 1'b1;
    prior_enable = 1'b1;
    fe_present_now();
    program_batch(0);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(0);
    reg_write(ADDR_CONTROL, 32'd0);
    llr_end = llr_group_start[batch_first_group[1]];
    wait_llr_done();
    expect_status_symbols(0, 1);

    // Each cycle of a register write
    begin
      longint start_core;
      int     reg_cycles;
      int     core_cycles;
      start_core = core_cycle;
      reg_cycles = 0;
      fork
        reg_write(ADDR_N0, 32'h0000_0400);
        begin
          wait (reg_req);
          start_core = core_cycle;
          while (reg_req || reg_ack) begin
            @(posedge clk_reg);
            reg_cycles++;
          end
        end
      join
      core_cycles = int'(core_cycle - start_core) + 1;
      $display("NOTE a register write takes %0d clk_reg and %0d clk_core cycles", reg_cycles, core_cycles);
      for (int offset = 0; offset <= reg_cycles; offset++) reset_in_access(1, offset);
      for (int offset = 0; offset <= core_cycles; offset++) reset_in_access(0, offset);
    end

    // Each cycle of the ingress crossing, with batch 1 waiting in the buffers.
    // The core resets above set the block's batch count to 0, so the front end
    // now sends batch 1 of the case as its batch 0.
    fe_resume_word   = BATCH_WORDS;
    fe_number_offset = -batch_symbol[1];
    rst_fe_n = 1'b0;
    #(FE_RESET_MIN);
    rst_fe_n = 1'b1;
    for (int offset = 0; offset < 10; offset++) reset_in_ingress(1, offset);
    for (int offset = 0; offset < 20; offset++) reset_in_ingress(0, offset);

    // Core reset asserted with clk_core stopped, timed from its first edge
    #0.3;
    core_clock_stop = 1'b1;
    #5.0;
    rst_core_n = 1'b0;
    #20.0;
    core_clock_stop = 1'b0;
    @(posedge clk_core);
    #(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    fe_present_now();

    // Together in traffic, then batch 1
    repeat (100) @(posedge clk_fe);
    #0.41;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      begin #(CORE_RESET_MIN); rst_core_n = 1'b1; end
      begin #(FE_RESET_MIN);   rst_fe_n   = 1'b1; end
      begin #(REG_RESET_MIN);  rst_reg_n  = 1'b1; end
    join
    reg_access(1'b0, ADDR_ID, 32'd0, rdata, ok, 1'b1);
    if (!ok || rdata !== ID_VALUE) bench_fail($sformatf("ID read in the first cycle after the resets gave %08h", rdata));
    decoder_restart(1);
    llr_end = llr_group_start[batch_first_group[2]];
    program_batch(1);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(1);
    wait_llr_done();
    status_offset[1] = symbol_offset;
    expect_status_symbols(1, 2);
    finish_status(32'hF, 32'h0);
  endtask

  // ==========================================================================
  // Lane skew at a batch start
  // ==========================================================================

  // Skew of each lane's first word in clk_fe cycles, lane 0 in the low nibble
  localparam int SKEW_PATTERNS = 4;
  localparam logic [31:0] SKEW_TABLE [SKEW_PATTERNS] = '{32'h0000_0000, 32'h3210_3210,
                                                         32'h0123_0123, 32'h2031_1302};

  function automatic int lane_skew(input int pattern, input int p);
    return int'(SKEW_TABLE[pattern][4*p +: 4]);
  endfunction

  task automatic wait_ready_all();
    int cycles;
    cycles = 0;
    while (ing_ready != 8'hFF && !finished) begin
      @(posedge clk_fe);
      cycles++;
      if (cycles > 400) bench_fail($sformatf("ing_ready %02h 400 cycles after a core reset", ing_ready));
    end
  endtask

  // The lanes hold the first word of a batch, release it with the pattern's
  // skew, and rst_fe_n falls in clk_fe cycle `cycle` of that window (0: before
  // any word is taken, 4: after every lane's). Returns the lanes whose first
  // word was taken before the reset.
  task automatic skewed_fe_reset(input int pattern, input int cycle, output logic [7:0] started);
    @(posedge clk_fe);
    #0.1;
    for (int c = 0; c <= cycle; c++) begin
      for (int p = 0; p < LANES_FE; p++)
        if (lane_skew(pattern, p) == c) lane_hold[p] = 1'b0;
      @(posedge clk_fe);
      if (c < cycle) #0.1;
    end
    #0.23;
    for (int p = 0; p < LANES_FE; p++) started[p] = lane_word[p] > fe_resume_word;
    rst_fe_n = 1'b0;
  endtask

  // One trial with CONTROL bit 0 clear and the batch count at 0 after a core
  // reset. Lanes that had a word taken restart numbered `moved`, the others
  // numbered `others`, both on batch 0 of the case. Rules checked through
  // ing_ready: a lane numbered 0 is admitted and fills its buffer (128 to 256
  // words), a lane numbered -1 has its whole batch dropped and its next one
  // admitted, a lane numbered ahead has its first word taken into the port
  // register and then sees ing_ready low, and STATUS bits 0 and 3 stay clear.
  task automatic lane_trial(input int pattern, input int cycle, input int moved, input int others);
    logic [7:0] started;
    int  number  [LANES_FE];
    int  stalled [LANES_FE];
    int  low;
    int  high;
    int  limit;
    for (int p = 0; p < LANES_FE; p++) begin
      lane_hold[p] = 1'b1;
      lane_number_offset[p] = 0;
    end
    core_reset_pulse(CORE_RESET_MIN);
    wait_ready_all();
    skewed_fe_reset(pattern, cycle, started);
    limit = 600;
    for (int p = 0; p < LANES_FE; p++) begin
      number[p] = started[p] ? moved : others;
      lane_number_offset[p] = number[p];
      lane_hold[p] = 1'b0;
      stalled[p] = 0;
      if (number[p] < 0) limit = BATCH_WORDS + 600;
    end
    #(FE_RESET_MIN);
    rst_fe_n = 1'b1;
    fe_present_now();

    for (int cycles = 0; cycles < limit && !finished; cycles++) begin
      bit settled;
      @(posedge clk_fe);
      settled = 1'b1;
      for (int p = 0; p < LANES_FE; p++) begin
        stalled[p] = (ing_valid[p] && !ing_ready[p]) ? stalled[p] + 1 : 0;
        if (stalled[p] < 32) settled = 1'b0;
      end
      if (settled) break;
    end
    for (int p = 0; p < LANES_FE; p++) begin
      int taken;
      taken = lane_word[p] - fe_resume_word;
      low   = number[p] < 0 ? BATCH_WORDS + 128 : 128;
      high  = number[p] < 0 ? BATCH_WORDS + 256 : 256;
      if (number[p] > 0) begin
        if (taken != 1 || stalled[p] < 32)
          bench_fail($sformatf("pattern %0d cycle %0d: lane %0d numbered %0d ahead took %0d words, stalled %0d cycles",
                               pattern, cycle, p, number[p], taken, stalled[p]));
      end else if (taken < low || taken > high || stalled[p] < 32) begin
        bench_fail($sformatf("pattern %0d cycle %0d: lane %0d numbered %0d took %0d words, expected %0d to %0d, stalled %0d cycles",
                             pattern, cycle, p, number[p], taken, low, high, stalled[p]));
      end
    end
    reg_expect(ADDR_STATUS, 32'h9, 32'h0, $sformatf("STATUS after lane trial pattern %0d cycle %0d", pattern, cycle));
  endtask

  // Front-end resets in each cycle of a skewed batch start, then the case of
  // lanes that restart on different batches with its data. In that last part
  // the lanes whose first word of batch 0 was taken restart on batch 1, and
  // the others on batch 0. Rules checked: the panels on batch 1 hold it, the
  // block skips batch 0 and sends no LLR of it, batches 1 and 2 are bit-exact
  // with their own numbers in the tags and in STATUS[15:8], and STATUS shows
  // bits 0 and 3.
  task automatic run_rst_fe_lanes(input string name);
    logic [7:0] started;
    int trials;
    start_run(name, 3);
    if (batch_stop < 3) bench_fail($sformatf("case %s has fewer than 3 batches", name));
    fe_end_word = 2 * BATCH_WORDS;
    llr_end     = llr_word;
    prior_end   = prior_word;
    for (int p = 0; p < LANES_FE; p++) lane_hold[p] = 1'b1;
    bring_up(400.0);

    // One trial for each pattern and cycle, the lanes that had started
    // restarting on the same batch or one ahead in turn. Without skew every
    // lane starts in cycle 1, so later cycles would repeat it.
    trials = 0;
    for (int pattern = 0; pattern < SKEW_PATTERNS; pattern++)
      for (int cycle = 0; cycle <= (pattern == 0 ? 1 : 4); cycle++) begin
        lane_trial(pattern, cycle, (pattern + cycle) % 2, 0);
        trials++;
      end

    // Lanes that had not started restart on the batch before, or the others two ahead
    lane_trial(1, 2, 0, -1);
    lane_trial(3, 1, 0, -1);
    lane_trial(2, 3, 2, 0);
    $display("NOTE %0d lane trials passed", trials + 3);

    // Lanes on batches 0 and 1 with CONTROL bit 0 set
    for (int p = 0; p < LANES_FE; p++) begin
      lane_hold[p] = 1'b1;
      lane_number_offset[p] = 0;
    end
    fe_end_word = 3 * BATCH_WORDS;
    program_batch(1);
    core_reset_pulse(CORE_RESET_MIN);
    wait_ready_all();
    skewed_fe_reset(1, 2, started);
    if (started == 8'h00 || started == 8'hFF)
      bench_fail($sformatf("lanes %02h started before the reset, so they restart on one batch", started));
    for (int p = 0; p < LANES_FE; p++) begin
      lane_resume[p] = started[p] ? BATCH_WORDS : 0;
      lane_hold[p]   = 1'b0;
    end
    #(FE_RESET_MIN);
    rst_fe_n = 1'b1;
    fe_present_now();
    $display("NOTE lanes %02h restart on batch 1, the others on batch 0", started);

    llr_word   = llr_group_start[batch_first_group[1]];
    llr_end    = llr_group_start[batch_first_group[3]];
    prior_word = prior_group_start[batch_first_prior[1]];
    prior_end  = prior_group_start[batch_first_prior[3]];
    reg_write(ADDR_CONTROL, 32'd1);
    sequence_batches(1, 3);
    wait_llr_done();
    expect_status_symbols(1, 3);
    reg_expect(ADDR_STATUS, 32'hF, 32'h9, "STATUS after the skip");
    reg_write(ADDR_STATUS, 32'h9);
    finish_status(32'hF, 32'h0);
  endtask

  // Register port cases, then batch 0 of the case to show what was committed
  // and batch 1 with its own settings
  task automatic run_regs(input string name);
    start_run(name, 2);
    bring_up(400.0);

    // Reset values
    reg_expect(ADDR_ID,      32'hFFFF_FFFF, ID_VALUE,       "ID reset value");
    reg_expect(ADDR_N0,      32'hFFFF_FFFF, 32'h0000_0400,  "N0 reset value");
    reg_expect(ADDR_MOD,     32'hFFFF_FFFF, 32'h0,          "MOD reset value");
    reg_expect(ADDR_ITER,    32'hFFFF_FFFF, 32'h1,          "ITER reset value");
    reg_expect(ADDR_COMMIT,  32'hFFFF_FFFF, 32'h0,          "COMMIT reset value");
    reg_expect(ADDR_STATUS,  32'hFFFF_FFFF, 32'h0,          "STATUS reset value");
    reg_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0,          "CONTROL reset value");

    // Read back
    reg_write(ADDR_N0, 32'h00A5_5A5A);
    reg_expect(ADDR_N0, 32'h00FF_FFFF, 32'h00A5_5A5A, "N0 read back");
    reg_write(ADDR_MOD, 32'h3);
    reg_expect(ADDR_MOD, 32'h3, 32'h3, "MOD read back");
    reg_write(ADDR_ITER, 32'h4);
    reg_expect(ADDR_ITER, 32'h7, 32'h4, "ITER read back");
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // Illegal ITER values are ignored and set STATUS bit 2
    for (int value = 0; value < 8; value++) begin
      if (value >= 1 && value <= 4) continue;
      reg_write(ADDR_ITER, 32'h2);
      reg_write(ADDR_ITER, 32'(value));
      reg_expect(ADDR_ITER, 32'h7, 32'h2, $sformatf("ITER after writing %0d", value));
      reg_expect(ADDR_STATUS, 32'hF, 32'h4, $sformatf("STATUS after writing ITER %0d", value));
      reg_write(ADDR_STATUS, 32'h0);
      reg_expect(ADDR_STATUS, 32'hF, 32'h4, "STATUS bit 2 after writing 0");
      reg_write(ADDR_STATUS, 32'h4);
      reg_expect(ADDR_STATUS, 32'hF, 32'h0, "STATUS bit 2 after writing 1");
    end

    // Unmapped addresses read zero, ignore writes and are acknowledged
    for (int i = 0; i < 4; i++) begin
      logic [15:0] addr;
      addr = (i == 0) ? 16'h001C : (i == 1) ? 16'h0020 : (i == 2) ? 16'h0100 : 16'hFFFC;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address %04h", addr));
    end
    reg_expect(ADDR_N0,      32'h00FF_FFFF, 32'h00A5_5A5A, "N0 after unmapped writes");
    reg_expect(ADDR_MOD,     32'h3,         32'h3,         "MOD after unmapped writes");
    reg_expect(ADDR_ITER,    32'h7,         32'h2,         "ITER after unmapped writes");
    reg_expect(ADDR_COMMIT,  32'h1,         32'h0,         "COMMIT after unmapped writes");
    reg_expect(ADDR_STATUS,  32'hF,         32'h0,         "STATUS after unmapped writes");
    reg_expect(ADDR_CONTROL, 32'h1,         32'h0,         "CONTROL after unmapped writes");

    // COMMIT while pending is ignored and sets STATUS bit 2. Writes while pending
    // change the staged values only, so the batch must run with the committed ones.
    program_batch(0);
    reg_expect(ADDR_COMMIT, 32'h1, 32'h1, "COMMIT pending");
    reg_write(ADDR_N0, 32'h0012_3456);
    reg_write(ADDR_MOD, {30'd0, ~case_batches[0][25:24]});
    reg_expect(ADDR_N0, 32'h00FF_FFFF, 32'h0012_3456, "N0 staged while a COMMIT is pending");
    reg_write(ADDR_ITER, 32'h7);
    reg_expect(ADDR_STATUS, 32'hF, 32'h4, "STATUS after an illegal ITER while pending");
    reg_write(ADDR_STATUS, 32'h4);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_expect(ADDR_STATUS, 32'hF, 32'h4, "STATUS after COMMIT while pending");
    reg_expect(ADDR_COMMIT, 32'h1, 32'h1, "COMMIT still pending");
    reg_write(ADDR_STATUS, 32'h4);

    // The batch runs with the committed settings
    reg_write(ADDR_CONTROL, 32'd1);
    reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL read back");
    sequence_batches(batch_first, batch_stop);
    wait_llr_done();
    expect_status_symbols(batch_first, batch_stop);
    finish_status(32'hF, 32'h0);
  endtask

  // Prior words that do not open the awaited RB-symbol, ahead of three groups
  // of pass 2 in batch 0: a word without first that carries the awaited tag,
  // first words of another batch number and of the LLRs' own pass, the whole
  // next RB-symbol sent early, and the RB-symbol before sent again. Rules
  // checked: each such word is accepted and dropped, the block goes on
  // awaiting the same tag, STATUS bit 1 is set by the drops and cleared by
  // writing 1, and the LLRs stay bit-exact.
  task automatic run_wrong_tag(input string name);
    logic [76:0] head;
    int first;
    int skip;
    int last;
    start_run(name, 1);
    if (batch_iter(0) < 2) bench_fail($sformatf("case %s has one pass in batch 0", name));
    first = batch_first_prior[0];
    skip  = first + 4;
    last  = first + RB_COUNT - 1;

    head = prior_mem[prior_group_start[first]];
    add_wrong(first, {1'b0, head[75:64], prior_mem[prior_group_start[first] + 1][63:0]});
    add_wrong(first, {1'b1, head[75:70] + 6'd1, head[69:0]});
    add_wrong(first, {1'b1, head[75:70], 2'd0, head[67:0]});
    for (int w = prior_group_start[skip + 1]; w < prior_group_start[skip + 2]; w++)
      add_wrong(skip, prior_mem[w]);
    for (int w = prior_group_start[last - 1]; w < prior_group_start[last]; w++)
      add_wrong(last, prior_mem[w]);

    // RB-symbol 1 waits until STATUS has been checked after the first drops
    prior_group_hold[first + 1] = 1'b1;

    bring_up(400.0);
    program_batch(0);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_commit_applied(0);
    if (status_seen[0][1] !== 1'b0) bench_fail("STATUS bit 1 set before any prior word");

    wait (prior_word >= prior_group_start[first + 1] || finished);
    if (wrong_dropped != wrong_count[first])
      bench_fail($sformatf("%0d wrong prior words taken ahead of RB-symbol 0, %0d sent", wrong_dropped, wrong_count[first]));
    // Let the drop events cross before STATUS is read and cleared
    repeat (50) @(posedge clk_reg);
    reg_expect(ADDR_STATUS, 32'hF, 32'h2, "STATUS after the first dropped prior words");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'hF, 32'h0, "STATUS bit 1 after writing 1");
    prior_group_hold[first + 1] = 1'b0;

    wait_llr_done();
    if (wrong_dropped != wrong_total)
      bench_fail($sformatf("%0d of %0d wrong prior words taken", wrong_dropped, wrong_total));
    $display("NOTE %0d wrong prior words dropped", wrong_dropped);
    expect_status_symbols(0, 1);
    reg_expect(ADDR_STATUS, 32'hF, 32'h2, "STATUS after the later dropped prior words");
    reg_write(ADDR_STATUS, 32'h2);
    finish_status(32'hF, 32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  longint watchdog_cycles = 100000;
  realtime watchdog_ns = 2000000.0;

  initial begin
    string name;
    real   period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($urandom(seed));
    core_phase = real'($urandom_range(1000)) / 1000.0;
    fe_phase   = real'($urandom_range(2000)) / 1000.0;
    reg_phase  = real'($urandom_range(9000)) / 1000.0;
    $display("RUN test=%s seed=%0d core period %0.3f ns", test_name, seed, core_period);

    name = "";
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("batches=%d", batch_limit));

    case (test_name)
      "workload": begin
        // Decoder at its interface figure: priors of a pass 4,000 cycles after the last LLR word of the pass before
        gate_by_pass = 1'b1;
        turnaround   = 4000;
        run_case(name == "" ? "workload" : name, batch_limit, "");
      end
      "allmod":   run_case(name == "" ? "allmod" : name, batch_limit, "allmod_");
      // The runs of allmod and saturated in sequence
      "allmod_saturated": begin
        run_case("allmod", batch_limit, "allmod_");
        run_next_case("saturated", "saturated_");
        run_next_case("backsub");
      end
      "saturated": begin
        run_case(name == "" ? "saturated" : name, batch_limit, "saturated_");
        run_next_case("backsub");
      end
      "mfclip":   run_case(name == "" ? "mfclip" : name, batch_limit, "mfclip_");
      "stalls": begin
        fe_stall          = 1'b1;
        prior_stall       = 1'b1;
        llr_stall         = 1'b1;
        reg_stall         = 1'b1;
        turnaround_random = 1'b1;
        run_case(name == "" ? "random_1" : name, batch_limit, "stalls_");
      end
      "llr_hold": begin
        run_llr_hold(name == "" ? "random_2" : name);
        run_prior_holds_llr("allmod");
      end
      "slow_fe": begin
        fe_slow = 1'b1;
        run_case(name == "" ? "workload" : name, batch_limit == 0 ? 1 : batch_limit, "slow_fe_");
      end
      // Both ends of the clock ratio: the front end at its average rate, then
      // the core clock slower than clk_fe
      "clock_ratio": begin
        fe_slow = 1'b1;
        run_case("workload", 1, "slow_fe_");
        fe_slow = 1'b0;
        run_slow_core("chainorder", SLOW_CORE_EDGE);
        run_slow_core("mfclip", SLOW_CORE_TENFOLD);
      end
      "rst_core": run_rst_core(name == "" ? "random_2" : name, CORE_RESET_MIN);
      "rst_fe": begin
        run_rst_fe(name == "" ? "allmod" : name, FE_RESET_MIN);
        run_start_resets();
      end
      "rst_reg": begin
        run_rst_reg(name == "" ? "allmod" : name, REG_RESET_MIN);
        run_reg_reset_at_start();
      end
      "rst_min":  run_rst_min(name == "" ? "random_3" : name);
      "rst_fe_lanes": run_rst_fe_lanes(name == "" ? "allmod" : name);
      "regs":     run_regs(name == "" ? "fullscale" : name);
      "wrong_tag": run_wrong_tag(name == "" ? "mfclip" : name);
      default:    bench_fail({"unknown test ", test_name});
    endcase

    if (llr_mismatches > 0) bench_fail($sformatf("%0d LLR words differ from the case", llr_mismatches));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    fork
      begin
        #(watchdog_ns);
        bench_fail("watchdog: run time limit");
      end
      forever begin
        @(posedge clk_core);
        if (core_cycle - progress_cycle > watchdog_cycles)
          bench_fail($sformatf("watchdog: no progress for %0d core cycles, LLR word %0d of %0d, prior word %0d of %0d, lane words %0d %0d %0d %0d %0d %0d %0d %0d, ing_ready %02h",
                               watchdog_cycles, llr_word, llr_end, prior_word, prior_end,
                               lane_word[0], lane_word[1], lane_word[2], lane_word[3],
                               lane_word[4], lane_word[5], lane_word[6], lane_word[7], ing_ready));
      end
    join
  end

endmodule
