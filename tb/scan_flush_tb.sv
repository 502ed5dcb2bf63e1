// ============================================================================
// scan_flush_tb.sv : scan shift of a gate netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef FLUSH_TOP
  localparam int CHAINS = 35;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;

  // Every clock runs at 10 ns from the tester, as in the shift mode.
  logic tester_clk = 1'b0;
  always #5 tester_clk = ~tester_clk;

  // The scan inputs stay unknown until the first shift, so that no output of
  // a whole chain is known before the chain's length in cycles.
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];

  // ==========================================================================
  // Netlist
  // ==========================================================================

`ifdef FLUSH_TOP
  wire [7:0]  ing_ready;
  wire        dec_prior_ready;
  wire [63:0] dec_llr_data;
  wire        dec_llr_valid;
  wire        dec_llr_first;
  wire [11:0] dec_llr_tag;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  maradi_det dut (
    .clk_core        (tester_clk),
    .clk_fe          (tester_clk),
    .clk_reg         (tester_clk),
    .rst_core_n      (1'b1),
    .rst_fe_n        (1'b1),
    .rst_reg_n       (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_data        (512'd0),
    .ing_valid       (8'd0),
    .ing_first       (8'd0),
    .ing_batch       (48'd0),
    .ing_ready       (ing_ready),
    .dec_prior_data  (64'd0),
    .dec_prior_valid (1'b0),
    .dec_prior_first (1'b0),
    .dec_prior_tag   (12'd0),
    .dec_prior_ready (dec_prior_ready),
    .dec_llr_data    (dec_llr_data),
    .dec_llr_valid   (dec_llr_valid),
    .dec_llr_first   (dec_llr_first),
    .dec_llr_tag     (dec_llr_tag),
    .dec_llr_ready   (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (16'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );
`else
  wire        ing_ready;
  wire        bc_out_valid;
  wire        bc_out_rst;
  wire [3:0]  bc_out_cmd;
  wire [31:0] bc_out_data;
  wire        chn_out_valid;
  wire        chn_out_avail;
  wire        chn_out_lost;
  wire [47:0] chn_out_data;
  wire        chn_out_kind;

  det_panel dut (
    .clk_core      (tester_clk),
    .clk_fe        (tester_clk),
    .rst_core_n    (1'b1),
    .rst_fe_n      (1'b1),
    .ing_data      (64'd0),
    .ing_valid     (1'b0),
    .ing_first     (1'b0),
    .ing_batch     (6'd0),
    .ing_ready     (ing_ready),
    .bc_in_valid   (1'b0),
    .bc_in_rst     (1'b0),
    .bc_in_cmd     (4'd0),
    .bc_in_data    (32'd0),
    .bc_out_valid  (bc_out_valid),
    .bc_out_rst    (bc_out_rst),
    .bc_out_cmd    (bc_out_cmd),
    .bc_out_data   (bc_out_data),
    .chn_in_valid  (1'b0),
    .chn_in_avail  (1'b0),
    .chn_in_lost   (1'b0),
    .chn_in_data   (48'd0),
    .chn_in_kind   (1'b0),
    .chn_in_ahead  (1'b0),
    .chn_out_valid (chn_out_valid),
    .chn_out_avail (chn_out_avail),
    .chn_out_lost  (chn_out_lost),
    .chn_out_data  (chn_out_data),
    .chn_out_kind  (chn_out_kind),
    .chn_out_ahead (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The scan inputs change and the outputs are strobed at the falling edge,
  // half a period from the capture edge in either direction.
  initial begin
    string             stimulus_file;
    string             response_file;
    int                source;
    int                response;
    int                cycles;
    logic [CHAINS-1:0] vector;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_flush_tb needs +stimulus= and +response=");
    end
    source = $fopen(stimulus_file, "r");
    if (source == 0) $fatal(1, "cannot read %s", stimulus_file);
    cycles = 0;
    while (cycles < MAX_CYCLES && $fscanf(source, "%b\n", vector) == 1) begin
      stimulus[cycles] = vector;
      cycles++;
    end
    $fclose(source);
    if (cycles == 0) $fatal(1, "no stimulus in %s", stimulus_file);
    response = $fopen(response_file, "w");
    if (response == 0) $fatal(1, "cannot write %s", response_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $display("scan shift done after %0d cycles", cycles);
    $finish;
  end

endmodule
