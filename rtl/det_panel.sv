// ============================================================================
// det_panel.sv : detector panel partition for 16 antennas
// ============================================================================

module det_panel
  import det_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_fe,
  input  logic                 rst_core_n,
  input  logic                 rst_fe_n,

  input  logic [63:0]          ing_data,
  input  logic                 ing_valid,
  input  logic                 ing_first,
  input  logic [5:0]           ing_batch,
  output logic                 ing_ready,

  input  logic                 bc_in_valid,
  input  logic                 bc_in_rst,
  input  logic [3:0]           bc_in_cmd,
  input  logic [31:0]          bc_in_data,
  output logic                 bc_out_valid,
  output logic                 bc_out_rst,
  output logic [3:0]           bc_out_cmd,
  output logic [31:0]          bc_out_data,

  input  logic                 chn_in_valid,
  input  logic                 chn_in_avail,
  input  logic                 chn_in_lost,
  input  logic                 chn_in_ahead,
  input  logic [2*CHAIN_W-1:0] chn_in_data,
  input  logic                 chn_in_kind,
  output logic                 chn_out_valid,
  output logic                 chn_out_avail,
  output logic                 chn_out_lost,
  output logic                 chn_out_ahead,
  output logic [2*CHAIN_W-1:0] chn_out_data,
  output logic                 chn_out_kind,

  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync;
  logic fe_rst;
  logic rst;

  rst_sync u_core_rst_sync (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst    (core_rst_sync)
  );

  rst_sync u_fe_rst_sync (
    .clk    (clk_fe),
    .arst_n (rst_fe_n),
    .rst    (fe_rst)
  );

  always_ff @(posedge clk_core) begin
    rst <= core_rst_sync | bc_out_rst;
  end

  // ==========================================================================
  // Broadcast
  // ==========================================================================

  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [31:0] cmd_data;
  logic        batch_start;
  logic        gram_claim;
  logic        pass1_end;
  logic        expect_load;
  logic [5:0]  expect_value;
  logic        skip;

  pnl_bcast u_bcast (
    .clk          (clk_core),
    .rst          (rst),
    .bc_in_valid  (bc_in_valid),
    .bc_in_rst    (bc_in_rst),
    .bc_in_cmd    (bc_in_cmd),
    .bc_in_data   (bc_in_data),
    .bc_out_valid (bc_out_valid),
    .bc_out_rst   (bc_out_rst),
    .bc_out_cmd   (bc_out_cmd),
    .bc_out_data  (bc_out_data),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_data     (cmd_data),
    .batch_start  (batch_start),
    .gram_claim   (gram_claim),
    .pass1_end    (pass1_end),
    .expect_load  (expect_load),
    .expect_value (expect_value),
    .skip         (skip)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         rd_req;
  logic         rd_zero;
  logic [127:0] rd_data;
  logic         own_avail;
  logic         own_lost;
  logic         own_ahead;
  logic         ing_down;

  pnl_ingress u_ingress (
    .clk_fe       (clk_fe),
    .rst_fe       (fe_rst),
    .ing_data     (ing_data),
    .ing_valid    (ing_valid),
    .ing_first    (ing_first),
    .ing_batch    (ing_batch),
    .ing_ready    (ing_ready),
    .clk_core     (clk_core),
    .rst_core     (rst),
    .core_arst    (core_rst_sync),
    .rd_req       (rd_req),
    .rd_zero      (rd_zero),
    .rd_data      (rd_data),
    .batch_start  (batch_start),
    .gram_claim   (gram_claim),
    .pass1_end    (pass1_end),
    .expect_load  (expect_load),
    .expect_value (expect_value),
    .skip         (skip),
    .avail        (own_avail),
    .lost         (own_lost),
    .ahead        (own_ahead),
    .down         (ing_down)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                 h_we;
  logic [3:0]           h_row;
  logic                 h_half;
  logic [3:0]           rd_row;
  logic                 op_valid;
  logic [4*LANES-1:0]   op_a_sel;
  logic [4*LANES-1:0]   op_b_sel;
  logic [LANES-1:0]     op_conj;
  logic                 op_gram;
  logic                 op_first;
  logic                 op_last;
  logic [31:0]          shared_b;
  logic [LANES-1:0]     res_valid;
  logic [LANES-1:0]     res_gram;
  logic                 res_gram_all;
  logic                 res_all;
  logic [2*ACC_W-1:0]   res_data [LANES];

  logic                 dr_valid;
  logic                 dr_first;
  logic [3:0]           dr_rb;
  logic [GRAM_W-1:0]    dr_re;
  logic [GRAM_W-1:0]    dr_im;
  logic                 gr_req;
  logic [3:0]           gr_rb;
  logic [3:0]           gr_word;
  logic                 gr_tag;
  logic                 gr_cap_valid;
  logic [3:0]           gr_cap_word;
  logic                 gr_cap_tag;
  logic [127:0]         gr_cap_data;
  logic                 mw_valid;
  logic                 mw_first;
  logic [3:0]           mw_rb;
  logic [MF_W-1:0]      mw_re;
  logic [MF_W-1:0]      mw_im;
  logic                 mr_req;
  logic [3:0]           mr_rb;
  logic [5:0]           mr_word;
  logic [1:0]           mr_tag;
  logic                 mr_grant;
  logic                 mr_cap_valid;
  logic [1:0]           mr_cap_tag;
  logic [127:0]         mr_cap_data;

  logic                 push;
  logic [2*CHAIN_W-1:0] push_data;
  logic                 push_kind;

  pnl_seq u_seq (
    .clk          (clk_core),
    .rst          (rst),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_data     (cmd_data),
    .cmd_zero     (ing_down),
    .lost         (own_lost),
    .rd_req       (rd_req),
    .rd_zero      (rd_zero),
    .rd_data      (rd_data),
    .h_we         (h_we),
    .h_row        (h_row),
    .h_half       (h_half),
    .rd_row       (rd_row),
    .op_valid     (op_valid),
    .op_a_sel     (op_a_sel),
    .op_b_sel     (op_b_sel),
    .op_conj      (op_conj),
    .op_gram      (op_gram),
    .op_first     (op_first),
    .op_last      (op_last),
    .shared_b     (shared_b),
    .res_valid    (res_all),
    .res_gram     (res_gram_all),
    .res_data     (res_data),
    .dr_valid     (dr_valid),
    .dr_first     (dr_first),
    .dr_rb        (dr_rb),
    .dr_re        (dr_re),
    .dr_im        (dr_im),
    .gr_req       (gr_req),
    .gr_rb        (gr_rb),
    .gr_word      (gr_word),
    .gr_tag       (gr_tag),
    .gr_cap_valid (gr_cap_valid),
    .gr_cap_word  (gr_cap_word),
    .gr_cap_tag   (gr_cap_tag),
    .gr_cap_data  (gr_cap_data),
    .mw_valid     (mw_valid),
    .mw_first     (mw_first),
    .mw_rb        (mw_rb),
    .mw_re        (mw_re),
    .mw_im        (mw_im),
    .mr_req       (mr_req),
    .mr_rb        (mr_rb),
    .mr_word      (mr_word),
    .mr_tag       (mr_tag),
    .mr_grant     (mr_grant),
    .mr_cap_valid (mr_cap_valid),
    .mr_cap_tag   (mr_cap_tag),
    .mr_cap_data  (mr_cap_data),
    .push         (push),
    .push_data    (push_data),
    .push_kind    (push_kind)
  );

  // ==========================================================================
  // Operand store and lanes
  // ==========================================================================

  logic [255:0] row;

  pnl_hstore u_hstore (
    .clk     (clk_core),
    .rst     (rst),
    .scan_en (scan_en),
    .h_we    (h_we),
    .h_row   (h_row),
    .h_half  (h_half),
    .h_data  (rd_data),
    .g_we    (gr_cap_valid & gr_cap_tag),
    .g_word  (gr_cap_word),
    .g_data  (gr_cap_data),
    .rd_row  (rd_row),
    .row_out (row)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pnl_lane #(.INDEX(l)) u_lane (
      .clk         (clk_core),
      .rst         (rst),
      .scan_en     (scan_en),
      .row         (row),
      .shared_b    (shared_b),
      .op_valid    (op_valid),
      .a_sel       (op_a_sel[4*l +: 4]),
      .b_sel       (op_b_sel[4*l +: 4]),
      .op_conj     (op_conj[l]),
      .op_gram     (op_gram),
      .op_first    (op_first),
      .op_last     (op_last),
      .res_valid   (res_valid[l]),
      .res_gram    (res_gram[l]),
      .res_data    (res_data[l])
    );
  end

  // Every lane runs the same schedule
  assign res_all      = &res_valid;
  assign res_gram_all = &res_gram;

  // ==========================================================================
  // Storage
  // ==========================================================================

  pnl_store u_store (
    .clk          (clk_core),
    .rst          (rst),
    .dr_valid     (dr_valid),
    .dr_first     (dr_first),
    .dr_rb        (dr_rb),
    .dr_re        (dr_re),
    .dr_im        (dr_im),
    .gr_req       (gr_req),
    .gr_rb        (gr_rb),
    .gr_word      (gr_word),
    .gr_tag       (gr_tag),
    .gr_cap_valid (gr_cap_valid),
    .gr_cap_word  (gr_cap_word),
    .gr_cap_tag   (gr_cap_tag),
    .gr_cap_data  (gr_cap_data),
    .mw_valid     (mw_valid),
    .mw_first     (mw_first),
    .mw_rb        (mw_rb),
    .mw_re        (mw_re),
    .mw_im        (mw_im),
    .mr_req       (mr_req),
    .mr_rb        (mr_rb),
    .mr_word      (mr_word),
    .mr_tag       (mr_tag),
    .mr_grant     (mr_grant),
    .mr_cap_valid (mr_cap_valid),
    .mr_cap_tag   (mr_cap_tag),
    .mr_cap_data  (mr_cap_data)
  );

  // ==========================================================================
  // Sum chain
  // ==========================================================================

  pnl_chain u_chain (
    .clk           (clk_core),
    .rst           (rst),
    .push          (push),
    .push_data     (push_data),
    .push_kind     (push_kind),
    .own_avail     (own_avail),
    .own_lost      (own_lost),
    .own_ahead     (own_ahead),
    .chn_in_valid  (chn_in_valid),
    .chn_in_avail  (chn_in_avail),
    .chn_in_lost   (chn_in_lost),
    .chn_in_ahead  (chn_in_ahead),
    .chn_in_data   (chn_in_data),
    .chn_in_kind   (chn_in_kind),
    .chn_out_valid (chn_out_valid),
    .chn_out_avail (chn_out_avail),
    .chn_out_lost  (chn_out_lost),
    .chn_out_ahead (chn_out_ahead),
    .chn_out_data  (chn_out_data),
    .chn_out_kind  (chn_out_kind)
  );

endmodule
