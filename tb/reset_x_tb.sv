// ============================================================================
// reset_x_tb.sv : no unknown control output after minimum resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD    = 0.909;
  localparam realtime FE_PERIOD      = 2.034;
  localparam realtime REG_PERIOD     = 10.0;
  localparam realtime CORE_RESET_MIN = 4.068;
  localparam realtime FE_RESET_MIN   = 4.068;
  localparam realtime REG_RESET_MIN  = 20.0;
  localparam realtime RESET_AT       = 0.05;
  localparam realtime CHECK_FOR      = 3000.0;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_STATUS  = 16'h0014;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Unrelated phases, so that no reset edge lines up with a clock edge
  logic clk_core = 1'b0;
  logic clk_fe   = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    #0.21;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.77;
    forever #(FE_PERIOD / 2.0) clk_fe = ~clk_fe;
  end

  initial begin
    #3.4;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Data inputs stay unknown while their valid is low.
  logic          rst_core_n = 1'b1;
  logic          rst_fe_n   = 1'b1;
  logic          rst_reg_n  = 1'b1;
  logic          scan_en    = 1'b0;
  logic [34:0]   scan_in    = '0;
  wire  [34:0]   scan_out;

  logic [511:0]  ing_data   = 'x;
  logic [7:0]    ing_valid  = '0;
  logic [7:0]    ing_first  = 'x;
  logic [47:0]   ing_batch  = 'x;
  wire  [7:0]    ing_ready;

  logic [63:0]   dec_prior_data  = 'x;
  logic          dec_prior_valid = 1'b0;
  logic          dec_prior_first = 1'bx;
  logic [11:0]   dec_prior_tag   = 'x;
  wire           dec_prior_ready;

  wire  [63:0]   dec_llr_data;
  wire           dec_llr_valid;
  wire           dec_llr_first;
  wire  [11:0]   dec_llr_tag;
  logic          dec_llr_ready = 1'b0;

  logic          reg_req   = 1'b0;
  logic          reg_we    = 1'bx;
  logic [15:0]   reg_addr  = 'x;
  logic [31:0]   reg_wdata = 'x;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  maradi_det dut (.*);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // All three fall at power-up, before the first clock edge, and each rises
  // after its own minimum length. +skip_reset=NAME leaves one of them high
  // throughout.
  string   skipped = "";
  realtime released_at;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "" && skipped != "rst_core_n" && skipped != "rst_fe_n" && skipped != "rst_reg_n")
      $fatal(1, "unknown reset %s", skipped);
    released_at = RESET_AT + REG_RESET_MIN;

    #(RESET_AT);
    if (skipped != "rst_core_n") rst_core_n = 1'b0;
    if (skipped != "rst_fe_n")   rst_fe_n   = 1'b0;
    if (skipped != "rst_reg_n")  rst_reg_n  = 1'b0;
    fork
      #(CORE_RESET_MIN) rst_core_n = 1'b1;
      #(FE_RESET_MIN)   rst_fe_n   = 1'b1;
      #(REG_RESET_MIN)  rst_reg_n  = 1'b1;
    join
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  // Two reads in the checked window give reg_ack and reg_rdata a cycle of
  // each state.
  task automatic register_read(input logic [15:0] address);
    @(posedge clk_reg);
    reg_req  <= 1'b1;
    reg_we   <= 1'b0;
    reg_addr <= address;
    for (int cycle = 0; cycle < 8 && reg_ack !== 1'b1; cycle++) @(posedge clk_reg);
    reg_req  <= 1'b0;
    reg_we   <= 1'bx;
    reg_addr <= 'x;
    for (int cycle = 0; cycle < 8 && reg_ack !== 1'b0; cycle++) @(posedge clk_reg);
  endtask

  // The decoder holds dec_llr_ready low for the first half of the window,
  // so that the LLR output register cannot clear itself through a transfer.
  initial begin
    #(RESET_AT + REG_RESET_MIN + CHECK_FOR / 2.0);
    @(posedge clk_core);
    dec_llr_ready <= 1'b1;
  end

  initial begin
    #(RESET_AT + REG_RESET_MIN + 500.0);
    register_read(ADDR_ID);
    register_read(ADDR_STATUS);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Controls must be 0 or 1 at every sample. Sideband and data must be known
  // while their valid or acknowledge is high.
  int      samples = 0;
  int      unknown[string];
  realtime first_seen[string];

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name]    = 0;
        first_seen[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  always @(negedge clk_core) begin
    if ($realtime >= released_at && $realtime < released_at + CHECK_FOR) begin
      samples++;
      for (int lane = 0; lane < 8; lane++) expect_known($sformatf("ing_ready[%0d]", lane), ing_ready[lane]);
      expect_known("dec_prior_ready", dec_prior_ready);
      expect_known("dec_llr_valid", dec_llr_valid);
      expect_known("reg_ack", reg_ack);
      // first and tag are sideband bits of the data word, defined while valid
      if (dec_llr_valid === 1'b1) begin
        expect_known("dec_llr_first", dec_llr_first);
        expect_known("dec_llr_tag", dec_llr_tag);
        expect_known("dec_llr_data", dec_llr_data);
      end
      if (reg_ack === 1'b1) expect_known("reg_rdata", reg_rdata);
    end
  end

  int reads = 0;

  always @(posedge clk_reg) if (reg_ack === 1'b1 && reg_req === 1'b1) reads++;

  initial begin
    #(RESET_AT + REG_RESET_MIN + CHECK_FOR + 1.0);
    foreach (unknown[name]) begin
      $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns", name, unknown[name], samples,
               first_seen[name]);
    end
    if (reads == 0) $display("FAIL no register read was acknowledged");
    if (unknown.num() != 0 || reads == 0 || samples == 0) begin
      $error("FAIL reset X check%s", skipped != "" ? {" with ", skipped, " not applied"} : "");
    end else begin
      $display("PASS reset X check: %0d samples of 12 controls from %0.3f ns, %0d register reads", samples,
               released_at, reads);
    end
    $finish;
  end

endmodule
