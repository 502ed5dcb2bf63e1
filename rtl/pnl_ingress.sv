// ============================================================================
// pnl_ingress.sv : ingress buffer, batch admission and loss tracking
// ============================================================================

module pnl_ingress
  import det_pkg::*;
(
  // Front-end side
  input  logic         clk_fe,
  input  logic         rst_fe,
  input  logic [63:0]  ing_data,
  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic [5:0]   ing_batch,
  output logic         ing_ready,

  // Core side
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         core_arst,
  input  logic         rd_req,
  input  logic         rd_zero,
  output logic [127:0] rd_data,
  input  logic         batch_start,
  input  logic         gram_claim,
  input  logic         pass1_end,
  input  logic         expect_load,
  input  logic [5:0]   expect_value,
  input  logic         skip,
  output logic         avail,
  output logic         lost,
  output logic         ahead,
  output logic         down
);

  localparam int PW        = 9;
  localparam int BW        = 6;
  localparam int HOLD_FE   = 8;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] bin);
    to_gray = bin ^ (bin >> 1);
  endfunction

  function automatic logic [BW-1:0] batch_gray(input logic [BW-1:0] bin);
    batch_gray = bin ^ (bin >> 1);
  endfunction

  function automatic logic [BW-1:0] batch_bin(input logic [BW-1:0] gray);
    logic [BW-1:0] bin;
    bin[BW-1] = gray[BW-1];
    for (int i = BW - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    batch_bin = bin;
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] bin;
    bin[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    from_gray = bin;
  endfunction

  logic          loss;
  logic          flush;
  logic [BW-1:0] expect_gray;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray;
  logic          fe_busy_q;
  logic          ahead_fe;
  logic [BW-1:0] ack_gray;
  logic          flush_seen;

  // ==========================================================================
  // Front-end side
  // ==========================================================================

  // Core reset seen on clk_fe
  logic core_caught;
  logic core_seen;

  // The synchronizer output asserts with the raw reset, so the catch acts
  // while clk_core is stopped.
  rst_sync u_core_catch (
    .clk    (clk_fe),
    .arst_n (~(rst_core | core_arst)),
    .rst    (core_caught)
  );

  sync_2ff #(.WIDTH(1)) u_core_seen (
    .clk (clk_fe),
    .d   (core_caught),
    .q   (core_seen)
  );

  // Buffer flush of a skipped or missed batch
  sync_2ff #(.WIDTH(1)) u_flush_seen (
    .clk (clk_fe),
    .d   (flush),
    .q   (flush_seen)
  );

  // Reset hold and delayed pointer clear
  // The write pointer is cleared three clk_fe cycles after the reset state
  // leaves this side, so the core side sees the reset before the pointer.
  // A flush runs the same sequence but keeps a first word on the port.
  logic       hard_rst;
  logic       fe_hold;
  logic [3:0] hold_count;
  logic       fe_busy;
  logic [2:0] clear_pipe;
  logic       fe_down;

  assign hard_rst = rst_fe | core_seen;
  assign fe_hold  = hard_rst | flush_seen;
  assign fe_busy  = fe_hold | (hold_count != 4'd0);
  assign fe_down  = fe_busy | clear_pipe[2];

  always_ff @(posedge clk_fe) begin
    if (fe_hold) begin
      hold_count <= 4'(HOLD_FE);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  always_ff @(posedge clk_fe) begin
    fe_busy_q  <= fe_busy;
    clear_pipe <= {clear_pipe[1:0], fe_busy};
  end

  // Pointers from the core side
  logic [PW-1:0] rd_gray_fe;
  logic [PW-1:0] rd_ptr_fe;

  sync_2ff #(.WIDTH(PW)) u_rd_gray_sync (
    .clk (clk_fe),
    .d   (rd_gray),
    .q   (rd_gray_fe)
  );

  assign rd_ptr_fe = from_gray(rd_gray_fe);

  // Expected batch number from the core side
  logic [BW-1:0] expect_gray_fe;
  logic [BW-1:0] expect_fe;
  logic [BW-1:0] expect_used;

  sync_2ff #(.WIDTH(BW)) u_expect_sync (
    .clk (clk_fe),
    .d   (expect_gray),
    .q   (expect_gray_fe)
  );

  always_ff @(posedge clk_fe) begin
    expect_fe <= batch_bin(expect_gray_fe);
  end

  // Port registers
  logic          ready_q;
  logic          accept;
  logic          in_valid;
  logic          in_first;
  logic [BW-1:0] in_batch;
  logic [63:0]   in_data;
  logic          discard;
  logic          wr_en;
  logic [PW-1:0] wr_ptr;
  logic [PW:0]   occupancy;

  // The caught core reset masks the port at once, ahead of its synchronizer,
  // so that no word is taken while the read side is in reset.
  assign ing_ready = ready_q & ~fe_down & ~core_caught;
  assign accept    = ing_valid & ing_ready;

  always_ff @(posedge clk_fe) begin
    if (accept) begin
      in_first <= ing_first;
      in_batch <= ing_batch;
      in_data  <= ing_data;
    end
  end

  // Batch admission
  // A first word is compared with the expected number in the port register.
  // A newer one stays there with ready low until the expected number reaches
  // it, and ready drops for one cycle after every first word, so that no
  // word is taken behind it before the decision.
  logic [BW-1:0] batch_diff;
  logic          head;
  logic          newer;
  logic          older;
  logic          keep;

  assign batch_diff = in_batch - expect_fe;
  assign head       = in_valid & in_first;
  assign newer      = head & (batch_diff != '0) & ~batch_diff[BW-1];
  assign older      = head & batch_diff[BW-1];
  assign keep       = head & (newer | fe_down);

  assign wr_en = in_valid & ~(in_first ? (newer | older | fe_down) : discard);

  always_ff @(posedge clk_fe) begin
    if (hard_rst) begin
      in_valid <= 1'b0;
      discard  <= 1'b1;
    end else if (fe_down) begin
      in_valid <= keep;
      discard  <= 1'b1;
    end else begin
      in_valid <= keep | accept;
      if (head && !newer) begin
        discard <= older;
      end
    end
  end

  // Ahead report, with the expected number it was taken against. The number
  // goes back one cycle after the bit, so the core side never pairs it with
  // an earlier bit.
  always_ff @(posedge clk_fe) begin
    if (hard_rst) begin
      ahead_fe <= 1'b0;
    end else begin
      ahead_fe <= newer;
    end
  end

  always_ff @(posedge clk_fe) begin
    expect_used <= expect_fe;
    ack_gray    <= batch_gray(expect_used);
  end

  // Write pointer and flow control
  // The word in the port register and the one accepted in this cycle both
  // count, so ready never allows more than 256 words.
  logic [PW-1:0] held;

  assign held      = wr_ptr - rd_ptr_fe;
  assign occupancy = {1'b0, held} + {{PW{1'b0}}, in_valid} + {{PW{1'b0}}, accept};

  always_ff @(posedge clk_fe) begin
    if (clear_pipe[2]) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  always_ff @(posedge clk_fe) begin
    if (fe_down) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (occupancy < (PW+1)'(256)) & ~(accept & ing_first) & ~keep;
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic         ren_q;
  logic [6:0]   raddr_q;
  logic [63:0]  rdata_even;
  logic [63:0]  rdata_odd;

  ram_rf128x64 u_rf_even (
    .rclk  (clk_core),
    .ren   (ren_q),
    .raddr (raddr_q),
    .rdata (rdata_even),
    .wclk  (clk_fe),
    .wen   (wr_en & ~wr_ptr[0]),
    .waddr (wr_ptr[7:1]),
    .wdata (in_data),
    .wmask ({64{1'b1}})
  );

  ram_rf128x64 u_rf_odd (
    .rclk  (clk_core),
    .ren   (ren_q),
    .raddr (raddr_q),
    .rdata (rdata_odd),
    .wclk  (clk_fe),
    .wen   (wr_en & wr_ptr[0]),
    .waddr (wr_ptr[7:1]),
    .wdata (in_data),
    .wmask ({64{1'b1}})
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Front-end reset seen on clk_core
  logic fe_caught;
  logic fe_seen;
  logic fe_seen_q;
  logic handshake;
  logic mask;
  logic flush_ack;
  logic batch_ready;
  logic batch_miss;

  rst_sync u_fe_catch (
    .clk    (clk_core),
    .arst_n (~fe_busy_q),
    .rst    (fe_caught)
  );

  sync_2ff #(.WIDTH(1)) u_fe_seen (
    .clk (clk_core),
    .d   (fe_caught),
    .q   (fe_seen)
  );

  sync_2ff #(.WIDTH(1)) u_flush_ack (
    .clk (clk_core),
    .d   (flush_seen),
    .q   (flush_ack)
  );

  // After a core reset or a flush the buffer stays masked until the
  // front-end side has been seen in reset, which is when both pointers are
  // known to be clear. A flush also waits for its own acknowledge, so that
  // a reset already in progress cannot end it early.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      handshake <= 1'b1;
      flush     <= 1'b0;
    end else if (skip || batch_miss) begin
      handshake <= 1'b1;
      flush     <= 1'b1;
    end else if (fe_seen && (!flush || flush_ack)) begin
      handshake <= 1'b0;
      flush     <= 1'b0;
    end
  end

  // Expected batch number
  // The Gray copy is held while a flush is raised, so the new number reaches
  // clk_fe only after the write side has acknowledged the flush and is still
  // holding itself in reset.
  logic [BW-1:0] expect_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      expect_core <= '0;
      expect_gray <= '0;
    end else begin
      if (expect_load) begin
        expect_core <= expect_value;
      end
      if (!flush) begin
        expect_gray <= batch_gray(expect_core);
      end
    end
  end

  // Ahead toward the chain, only while taken against the current number and
  // never while the buffer is masked, when the returned number can be stale
  logic          ahead_core;
  logic [BW-1:0] ack_gray_core;

  sync_2ff #(.WIDTH(1)) u_ahead_sync (
    .clk (clk_core),
    .d   (ahead_fe),
    .q   (ahead_core)
  );

  sync_2ff #(.WIDTH(BW)) u_ack_sync (
    .clk (clk_core),
    .d   (ack_gray),
    .q   (ack_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ahead <= 1'b0;
    end else begin
      ahead <= ahead_core & ~mask & (batch_bin(ack_gray_core) == expect_core);
    end
  end

  assign mask = rst_core | handshake | fe_seen;

  always_ff @(posedge clk_core) begin
    fe_seen_q <= fe_seen;
  end

  // Write pointer from the front-end side
  logic [PW-1:0] wr_gray_core;
  logic [PW-1:0] wr_ptr_core;

  sync_2ff #(.WIDTH(PW)) u_wr_gray_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  assign wr_ptr_core = from_gray(wr_gray_core);

  // Loss mode
  logic first_pass;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      first_pass <= 1'b0;
      loss       <= 1'b0;
    end else begin
      if (batch_start) begin
        first_pass <= 1'b1;
      end else if (pass1_end) begin
        first_pass <= 1'b0;
      end
      if (batch_start) begin
        loss <= ~batch_ready;
      end else if (pass1_end) begin
        loss <= 1'b0;
      end else if (fe_seen && !fe_seen_q && first_pass && !handshake) begin
        loss <= 1'b1;
      end
    end
  end

  // Read, free and claim pointers
  // A slot is freed toward clk_fe only in the cycle that captures its read
  // data, since a slow clk_core would otherwise let the write side refill it
  // before the register file is read.
  logic [PW-1:0] rd_ptr;
  logic [PW-1:0] free_ptr;
  logic [PW-1:0] claim_ptr;
  logic [PW-1:0] fill;
  logic [PW-1:0] unclaimed;
  logic          rd_real;

  assign fill      = wr_ptr_core - rd_ptr;
  assign unclaimed = wr_ptr_core - claim_ptr;
  assign rd_real   = rd_req & ~rd_zero & ~loss & ~mask & (fill >= PW'(2));

  // A BATCH that finds the buffer short of its first RB-symbol was started
  // on an avail that a clk_fe reset has since withdrawn. The panel then
  // runs pass 1 in loss mode and flushes whatever the restarted lane wrote
  // against the old number.
  assign batch_ready = ~mask & (unclaimed >= PW'(RB_WORDS)) & (unclaimed <= PW'(256));
  assign batch_miss  = batch_start & ~batch_ready;

  logic real_q2;

  always_ff @(posedge clk_core) begin
    if (fe_seen) begin
      rd_ptr    <= '0;
      free_ptr  <= '0;
      rd_gray   <= '0;
      claim_ptr <= '0;
    end else begin
      if (rd_real) begin
        rd_ptr <= rd_ptr + PW'(2);
      end
      if (real_q2) begin
        free_ptr <= free_ptr + PW'(2);
        rd_gray  <= to_gray(free_ptr + PW'(2));
      end
      if (gram_claim && !loss && !mask) begin
        claim_ptr <= claim_ptr + PW'(RB_WORDS);
      end
    end
  end

  // Read pipeline, three cycles from request to data
  logic req_q1;
  logic req_q2;

  always_ff @(posedge clk_core) begin
    ren_q   <= rd_real;
    raddr_q <= rd_ptr[7:1];
    req_q1  <= rd_req;
    req_q2  <= req_q1;
    real_q2 <= ren_q;
  end

  always_ff @(posedge clk_core) begin
    if (req_q2) begin
      rd_data <= real_q2 ? {rdata_odd, rdata_even} : '0;
    end
  end

  // Status toward the chain
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      avail <= 1'b0;
    end else begin
      avail <= loss | batch_ready;
    end
  end

  assign lost = loss;
  assign down = loss | mask;

endmodule
