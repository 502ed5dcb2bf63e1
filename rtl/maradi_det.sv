// ============================================================================
// maradi_det.sv : detector top level, panels and top logic
// ============================================================================

module maradi_det (
  input  logic         clk_core,
  input  logic         clk_fe,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_fe_n,
  input  logic         rst_reg_n,

  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out,

  input  logic [511:0] ing_data,
  input  logic [7:0]   ing_valid,
  input  logic [7:0]   ing_first,
  input  logic [47:0]  ing_batch,
  output logic [7:0]   ing_ready,

  input  logic [63:0]  dec_prior_data,
  input  logic         dec_prior_valid,
  input  logic         dec_prior_first,
  input  logic [11:0]  dec_prior_tag,
  output logic         dec_prior_ready,

  output logic [63:0]  dec_llr_data,
  output logic         dec_llr_valid,
  output logic         dec_llr_first,
  output logic [11:0]  dec_llr_tag,
  input  logic         dec_llr_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The panels synchronize the raw core and front-end resets themselves.
  logic rst;
  logic rst_reg;

  rst_sync u_rst_core (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst    (rst)
  );

  rst_sync u_rst_reg (
    .clk    (clk_reg),
    .arst_n (rst_reg_n),
    .rst    (rst_reg)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Top logic chains stay open until the chains are stitched after placement
  assign scan_out[34:32] = 3'd0;

  // ==========================================================================
  // Panels
  // ==========================================================================

  // Broadcast, outward from the top logic
  logic        bc_valid;
  logic        bc_rst;
  logic [3:0]  bc_cmd;
  logic [31:0] bc_data;

  logic        bc_valid_1;
  logic        bc_rst_1;
  logic [3:0]  bc_cmd_1;
  logic [31:0] bc_data_1;

  logic        bc_valid_2;
  logic        bc_rst_2;
  logic [3:0]  bc_cmd_2;
  logic [31:0] bc_data_2;

  logic        bc_valid_3;
  logic        bc_rst_3;
  logic [3:0]  bc_cmd_3;
  logic [31:0] bc_data_3;

  logic        bc_valid_4;
  logic        bc_rst_4;
  logic [3:0]  bc_cmd_4;
  logic [31:0] bc_data_4;

  logic        bc_valid_5;
  logic        bc_rst_5;
  logic [3:0]  bc_cmd_5;
  logic [31:0] bc_data_5;

  logic        bc_valid_6;
  logic        bc_rst_6;
  logic [3:0]  bc_cmd_6;
  logic [31:0] bc_data_6;

  // Sum chain, inward to the top logic
  logic        chn_valid_0;
  logic        chn_avail_0;
  logic        chn_lost_0;
  logic        chn_ahead_0;
  logic [47:0] chn_data_0;
  logic        chn_kind_0;

  logic        chn_valid_1;
  logic        chn_avail_1;
  logic        chn_lost_1;
  logic        chn_ahead_1;
  logic [47:0] chn_data_1;
  logic        chn_kind_1;

  logic        chn_valid_2;
  logic        chn_avail_2;
  logic        chn_lost_2;
  logic        chn_ahead_2;
  logic [47:0] chn_data_2;
  logic        chn_kind_2;

  logic        chn_valid_3;
  logic        chn_avail_3;
  logic        chn_lost_3;
  logic        chn_ahead_3;
  logic [47:0] chn_data_3;
  logic        chn_kind_3;

  logic        chn_valid_4;
  logic        chn_avail_4;
  logic        chn_lost_4;
  logic        chn_ahead_4;
  logic [47:0] chn_data_4;
  logic        chn_kind_4;

  logic        chn_valid_5;
  logic        chn_avail_5;
  logic        chn_lost_5;
  logic        chn_ahead_5;
  logic [47:0] chn_data_5;
  logic        chn_kind_5;

  logic        chn_valid_6;
  logic        chn_avail_6;
  logic        chn_lost_6;
  logic        chn_ahead_6;
  logic [47:0] chn_data_6;
  logic        chn_kind_6;

  logic        chn_valid_7;
  logic        chn_avail_7;
  logic        chn_lost_7;
  logic        chn_ahead_7;
  logic [47:0] chn_data_7;
  logic        chn_kind_7;

  det_panel u_panel_0 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[63:0]),
    .ing_valid     (ing_valid[0]),
    .ing_first     (ing_first[0]),
    .ing_batch     (ing_batch[5:0]),
    .ing_ready     (ing_ready[0]),
    .bc_in_valid   (bc_valid_1),
    .bc_in_rst     (bc_rst_1),
    .bc_in_cmd     (bc_cmd_1),
    .bc_in_data    (bc_data_1),
    .bc_out_valid  (),
    .bc_out_rst    (),
    .bc_out_cmd    (),
    .bc_out_data   (),
    .chn_in_valid  (1'b1),
    .chn_in_avail  (1'b1),
    .chn_in_lost   (1'b0),
    .chn_in_ahead  (1'b0),
    .chn_in_data   (48'd0),
    .chn_in_kind   (1'b0),
    .chn_out_valid (chn_valid_0),
    .chn_out_avail (chn_avail_0),
    .chn_out_lost  (chn_lost_0),
    .chn_out_ahead (chn_ahead_0),
    .chn_out_data  (chn_data_0),
    .chn_out_kind  (chn_kind_0),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  det_panel u_panel_1 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[127:64]),
    .ing_valid     (ing_valid[1]),
    .ing_first     (ing_first[1]),
    .ing_batch     (ing_batch[11:6]),
    .ing_ready     (ing_ready[1]),
    .bc_in_valid   (bc_valid_2),
    .bc_in_rst     (bc_rst_2),
    .bc_in_cmd     (bc_cmd_2),
    .bc_in_data    (bc_data_2),
    .bc_out_valid  (bc_valid_1),
    .bc_out_rst    (bc_rst_1),
    .bc_out_cmd    (bc_cmd_1),
    .bc_out_data   (bc_data_1),
    .chn_in_valid  (chn_valid_0),
    .chn_in_avail  (chn_avail_0),
    .chn_in_lost   (chn_lost_0),
    .chn_in_ahead  (chn_ahead_0),
    .chn_in_data   (chn_data_0),
    .chn_in_kind   (chn_kind_0),
    .chn_out_valid (chn_valid_1),
    .chn_out_avail (chn_avail_1),
    .chn_out_lost  (chn_lost_1),
    .chn_out_ahead (chn_ahead_1),
    .chn_out_data  (chn_data_1),
    .chn_out_kind  (chn_kind_1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  det_panel u_panel_2 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[191:128]),
    .ing_valid     (ing_valid[2]),
    .ing_first     (ing_first[2]),
    .ing_batch     (ing_batch[17:12]),
    .ing_ready     (ing_ready[2]),
    .bc_in_valid   (bc_valid_3),
    .bc_in_rst     (bc_rst_3),
    .bc_in_cmd     (bc_cmd_3),
    .bc_in_data    (bc_data_3),
    .bc_out_valid  (bc_valid_2),
    .bc_out_rst    (bc_rst_2),
    .bc_out_cmd    (bc_cmd_2),
    .bc_out_data   (bc_data_2),
    .chn_in_valid  (chn_valid_1),
    .chn_in_avail  (chn_avail_1),
    .chn_in_lost   (chn_lost_1),
    .chn_in_ahead  (chn_ahead_1),
    .chn_in_data   (chn_data_1),
    .chn_in_kind   (chn_kind_1),
    .chn_out_valid (chn_valid_2),
    .chn_out_avail (chn_avail_2),
    .chn_out_lost  (chn_lost_2),
    .chn_out_ahead (chn_ahead_2),
    .chn_out_data  (chn_data_2),
    .chn_out_kind  (chn_kind_2),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  det_panel u_panel_3 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[255:192]),
    .ing_valid     (ing_valid[3]),
    .ing_first     (ing_first[3]),
    .ing_batch     (ing_batch[23:18]),
    .ing_ready     (ing_ready[3]),
    .bc_in_valid   (bc_valid),
    .bc_in_rst     (bc_rst),
    .bc_in_cmd     (bc_cmd),
    .bc_in_data    (bc_data),
    .bc_out_valid  (bc_valid_3),
    .bc_out_rst    (bc_rst_3),
    .bc_out_cmd    (bc_cmd_3),
    .bc_out_data   (bc_data_3),
    .chn_in_valid  (chn_valid_2),
    .chn_in_avail  (chn_avail_2),
    .chn_in_lost   (chn_lost_2),
    .chn_in_ahead  (chn_ahead_2),
    .chn_in_data   (chn_data_2),
    .chn_in_kind   (chn_kind_2),
    .chn_out_valid (chn_valid_3),
    .chn_out_avail (chn_avail_3),
    .chn_out_lost  (chn_lost_3),
    .chn_out_ahead (chn_ahead_3),
    .chn_out_data  (chn_data_3),
    .chn_out_kind  (chn_kind_3),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  det_panel u_panel_4 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[319:256]),
    .ing_valid     (ing_valid[4]),
    .ing_first     (ing_first[4]),
    .ing_batch     (ing_batch[29:24]),
    .ing_ready     (ing_ready[4]),
    .bc_in_valid   (bc_valid),
    .bc_in_rst     (bc_rst),
    .bc_in_cmd     (bc_cmd),
    .bc_in_data    (bc_data),
    .bc_out_valid  (bc_valid_4),
    .bc_out_rst    (bc_rst_4),
    .bc_out_cmd    (bc_cmd_4),
    .bc_out_data   (bc_data_4),
    .chn_in_valid  (chn_valid_5),
    .chn_in_avail  (chn_avail_5),
    .chn_in_lost   (chn_lost_5),
    .chn_in_ahead  (chn_ahead_5),
    .chn_in_data   (chn_data_5),
    .chn_in_kind   (chn_kind_5),
    .chn_out_valid (chn_valid_4),
    .chn_out_avail (chn_avail_4),
    .chn_out_lost  (chn_lost_4),
    .chn_out_ahead (chn_ahead_4),
    .chn_out_data  (chn_data_4),
    .chn_out_kind  (chn_kind_4),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  det_panel u_panel_5 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[383:320]),
    .ing_valid     (ing_valid[5]),
    .ing_first     (ing_first[5]),
    .ing_batch     (ing_batch[35:30]),
    .ing_ready     (ing_ready[5]),
    .bc_in_valid   (bc_valid_4),
    .bc_in_rst     (bc_rst_4),
    .bc_in_cmd     (bc_cmd_4),
    .bc_in_data    (bc_data_4),
    .bc_out_valid  (bc_valid_5),
    .bc_out_rst    (bc_rst_5),
    .bc_out_cmd    (bc_cmd_5),
    .bc_out_data   (bc_data_5),
    .chn_in_valid  (chn_valid_6),
    .chn_in_avail  (chn_avail_6),
    .chn_in_lost   (chn_lost_6),
    .chn_in_ahead  (chn_ahead_6),
    .chn_in_data   (chn_data_6),
    .chn_in_kind   (chn_kind_6),
    .chn_out_valid (chn_valid_5),
    .chn_out_avail (chn_avail_5),
    .chn_out_lost  (chn_lost_5),
    .chn_out_ahead (chn_ahead_5),
    .chn_out_data  (chn_data_5),
    .chn_out_kind  (chn_kind_5),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  det_panel u_panel_6 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[447:384]),
    .ing_valid     (ing_valid[6]),
    .ing_first     (ing_first[6]),
    .ing_batch     (ing_batch[41:36]),
    .ing_ready     (ing_ready[6]),
    .bc_in_valid   (bc_valid_5),
    .bc_in_rst     (bc_rst_5),
    .bc_in_cmd     (bc_cmd_5),
    .bc_in_data    (bc_data_5),
    .bc_out_valid  (bc_valid_6),
    .bc_out_rst    (bc_rst_6),
    .bc_out_cmd    (bc_cmd_6),
    .bc_out_data   (bc_data_6),
    .chn_in_valid  (chn_valid_7),
    .chn_in_avail  (chn_avail_7),
    .chn_in_lost   (chn_lost_7),
    .chn_in_ahead  (chn_ahead_7),
    .chn_in_data   (chn_data_7),
    .chn_in_kind   (chn_kind_7),
    .chn_out_valid (chn_valid_6),
    .chn_out_avail (chn_avail_6),
    .chn_out_lost  (chn_lost_6),
    .chn_out_ahead (chn_ahead_6),
    .chn_out_data  (chn_data_6),
    .chn_out_kind  (chn_kind_6),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  det_panel u_panel_7 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .ing_data      (ing_data[511:448]),
    .ing_valid     (ing_valid[7]),
    .ing_first     (ing_first[7]),
    .ing_batch     (ing_batch[47:42]),
    .ing_ready     (ing_ready[7]),
    .bc_in_valid   (bc_valid_6),
    .bc_in_rst     (bc_rst_6),
    .bc_in_cmd     (bc_cmd_6),
    .bc_in_data    (bc_data_6),
    .bc_out_valid  (),
    .bc_out_rst    (),
    .bc_out_cmd    (),
    .bc_out_data   (),
    .chn_in_valid  (1'b1),
    .chn_in_avail  (1'b1),
    .chn_in_lost   (1'b0),
    .chn_in_ahead  (1'b0),
    .chn_in_data   (48'd0),
    .chn_in_kind   (1'b0),
    .chn_out_valid (chn_valid_7),
    .chn_out_avail (chn_avail_7),
    .chn_out_lost  (chn_lost_7),
    .chn_out_ahead (chn_ahead_7),
    .chn_out_data  (chn_data_7),
    .chn_out_kind  (chn_kind_7),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // ==========================================================================
  // Top logic, control group
  // ==========================================================================

  logic        batch_start;
  logic [5:0]  batch_symbol;
  logic        loss_event;
  logic        skip_event;
  logic        cfg_enable;
  logic [23:0] cfg_n0;
  logic [1:0]  cfg_mod;
  logic [2:0]  cfg_iter;

  logic        cmd_push;
  logic        cmd_resid;
  logic        gram_start;
  logic        gram_done;
  logic        gram_lost;
  logic        gram_valid;
  logic [47:0] gram_data;
  logic        res_valid;
  logic        res_lost;
  logic [47:0] res_data;

  logic        first_pass;
  logic        prior_expect;
  logic [11:0] prior_tag;
  logic        prior_done;
  logic        prior_discard;
  logic        xb_rd_en;
  logic        xb_rd_slot;
  logic [6:0]  xb_rd_index;
  logic [31:0] xb_rd_data;
  logic [1:0]  factor_free;
  logic [1:0]  solve_space;
  logic        res_issue;

  logic [6:0]  llr_credit;
  logic        rb_end;
  logic        info_valid;
  logic        info_lost;
  logic [11:0] info_tag;
  logic        sym_valid;
  logic [63:0] sym_llr;

  det_regs u_regs (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .clk_core      (clk_core),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .batch_start   (batch_start),
    .batch_symbol  (batch_symbol),
    .loss_event    (loss_event),
    .discard_event (prior_discard),
    .skip_event    (skip_event),
    .cfg_enable    (cfg_enable),
    .cfg_n0        (cfg_n0),
    .cfg_mod       (cfg_mod),
    .cfg_iter      (cfg_iter)
  );

  det_seq u_seq (
    .clk           (clk_core),
    .rst           (rst),
    .cfg_enable    (cfg_enable),
    .cfg_mod       (cfg_mod),
    .cfg_iter      (cfg_iter),
    .batch_start   (batch_start),
    .batch_symbol  (batch_symbol),
    .bc_valid      (bc_valid),
    .bc_rst        (bc_rst),
    .bc_cmd        (bc_cmd),
    .bc_data       (bc_data),
    .avail_west    (chn_avail_3),
    .avail_east    (chn_avail_4),
    .ahead_west    (chn_ahead_3),
    .ahead_east    (chn_ahead_4),
    .cmd_push      (cmd_push),
    .cmd_resid     (cmd_resid),
    .gram_start    (gram_start),
    .gram_done     (gram_done),
    .gram_lost     (gram_lost),
    .res_arrive    (res_valid),
    .res_lost      (res_lost),
    .first_pass    (first_pass),
    .prior_expect  (prior_expect),
    .prior_tag     (prior_tag),
    .prior_done    (prior_done),
    .xb_rd_en      (xb_rd_en),
    .xb_rd_slot    (xb_rd_slot),
    .xb_rd_index   (xb_rd_index),
    .xb_rd_data    (xb_rd_data),
    .solve_space   (solve_space),
    .res_issue     (res_issue),
    .llr_credit    (llr_credit),
    .rb_end        (rb_end),
    .info_valid    (info_valid),
    .info_lost     (info_lost),
    .info_tag      (info_tag),
    .loss_event    (loss_event),
    .skip_event    (skip_event)
  );

  det_join u_join (
    .clk           (clk_core),
    .rst           (rst),
    .west_valid    (chn_valid_3),
    .west_lost     (chn_lost_3),
    .west_data     (chn_data_3),
    .west_kind     (chn_kind_3),
    .east_valid    (chn_valid_4),
    .east_lost     (chn_lost_4),
    .east_data     (chn_data_4),
    .east_kind     (chn_kind_4),
    .cmd_push      (cmd_push),
    .cmd_resid     (cmd_resid),
    .factor_free   (factor_free),
    .gram_valid    (gram_valid),
    .gram_data     (gram_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_lost      (res_lost),
    .gram_start    (gram_start),
    .gram_done     (gram_done),
    .gram_lost     (gram_lost)
  );

  det_llr_out u_llr_out (
    .clk           (clk_core),
    .rst           (rst),
    .cfg_mod       (cfg_mod),
    .sym_valid     (sym_valid),
    .sym_llr       (sym_llr),
    .info_valid    (info_valid),
    .info_lost     (info_lost),
    .info_tag      (info_tag),
    .res_issue     (res_issue),
    .credit        (llr_credit),
    .rb_end        (rb_end),
    .dec_llr_data  (dec_llr_data),
    .dec_llr_valid (dec_llr_valid),
    .dec_llr_first (dec_llr_first),
    .dec_llr_tag   (dec_llr_tag),
    .dec_llr_ready (dec_llr_ready)
  );

  // ==========================================================================
  // Top logic, arithmetic group
  // ==========================================================================

  logic [287:0]  prior_e;
  logic          xi_rd_req;
  logic          xi_rd_slot;
  logic [6:0]    xi_rd_index;
  logic          xi_rd_gnt;

  logic          ldl_req_valid;
  logic [23:0]   ldl_req_value;
  logic [3:0]    ldl_req_tag;
  logic          extr_req_valid;
  logic [23:0]   extr_req_value;
  logic [3:0]    extr_req_tag;
  logic          extr_req_ready;
  logic          ldl_resp_valid;
  logic          extr_resp_valid;
  logic [3:0]    resp_tag;
  logic [23:0]   resp_q;
  logic [4:0]    resp_p;

  logic [2015:0] factor_l;
  logic [383:0]  factor_q;
  logic [79:0]   factor_p;
  logic [1:0]    slot_ready;
  logic [1:0]    slot_first;
  logic          slot_take;
  logic          slot_done;
  logic          slot_done_slot;

  logic          pv_valid;
  logic          pv_slot;
  logic [2:0]    pv_index;
  logic [23:0]   pv_value;
  logic [23:0]   pv_ie;

  logic          zo_valid;
  logic          zo_ready;
  logic          zo_slot;
  logic [3:0]    zo_sub;
  logic [2:0]    zo_index;
  logic [35:0]   zo_data;

  det_prior u_prior (
    .clk             (clk_core),
    .rst             (rst),
    .cfg_mod         (cfg_mod),
    .dec_prior_data  (dec_prior_data),
    .dec_prior_valid (dec_prior_valid),
    .dec_prior_first (dec_prior_first),
    .dec_prior_tag   (dec_prior_tag),
    .dec_prior_ready (dec_prior_ready),
    .prior_expect    (prior_expect),
    .prior_tag       (prior_tag),
    .prior_done      (prior_done),
    .prior_discard   (prior_discard),
    .xb_rd_en        (xb_rd_en),
    .xb_rd_slot      (xb_rd_slot),
    .xb_rd_index     (xb_rd_index),
    .xb_rd_data      (xb_rd_data),
    .xi_rd_req       (xi_rd_req),
    .xi_rd_slot      (xi_rd_slot),
    .xi_rd_index     (xi_rd_index),
    .xi_rd_gnt       (xi_rd_gnt),
    .prior_e         (prior_e)
  );

  det_recip u_recip (
    .clk             (clk_core),
    .rst             (rst),
    .ldl_req_valid   (ldl_req_valid),
    .ldl_req_value   (ldl_req_value),
    .ldl_req_tag     (ldl_req_tag),
    .extr_req_valid  (extr_req_valid),
    .extr_req_value  (extr_req_value),
    .extr_req_tag    (extr_req_tag),
    .extr_req_ready  (extr_req_ready),
    .ldl_resp_valid  (ldl_resp_valid),
    .extr_resp_valid (extr_resp_valid),
    .resp_tag        (resp_tag),
    .resp_q          (resp_q),
    .resp_p          (resp_p)
  );

  det_ldl u_ldl (
    .clk             (clk_core),
    .rst             (rst),
    .cfg_n0          (cfg_n0),
    .first_pass      (first_pass),
    .gram_valid      (gram_valid),
    .gram_data       (gram_data),
    .prior_e         (prior_e),
    .factor_free     (factor_free),
    .ldl_req_valid   (ldl_req_valid),
    .ldl_req_value   (ldl_req_value),
    .ldl_req_tag     (ldl_req_tag),
    .ldl_resp_valid  (ldl_resp_valid),
    .resp_tag        (resp_tag),
    .resp_q          (resp_q),
    .resp_p          (resp_p),
    .factor_l        (factor_l),
    .factor_q        (factor_q),
    .factor_p        (factor_p),
    .slot_ready      (slot_ready),
    .slot_first      (slot_first),
    .slot_take       (slot_take),
    .slot_done       (slot_done),
    .slot_done_slot  (slot_done_slot),
    .pv_valid        (pv_valid),
    .pv_slot         (pv_slot),
    .pv_index        (pv_index),
    .pv_value        (pv_value),
    .pv_ie           (pv_ie)
  );

  det_solve u_solve (
    .clk             (clk_core),
    .rst             (rst),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_issue       (res_issue),
    .solve_space     (solve_space),
    .factor_l        (factor_l),
    .factor_q        (factor_q),
    .factor_p        (factor_p),
    .slot_ready      (slot_ready),
    .slot_take       (slot_take),
    .slot_done       (slot_done),
    .slot_done_slot  (slot_done_slot),
    .zo_valid        (zo_valid),
    .zo_ready        (zo_ready),
    .zo_slot         (zo_slot),
    .zo_sub          (zo_sub),
    .zo_index        (zo_index),
    .zo_data         (zo_data)
  );

  logic          mu_valid;
  logic [35:0]   mu_data;
  logic [23:0]   mu_gain;

  det_extr u_extr (
    .clk             (clk_core),
    .rst             (rst),
    .cfg_mod         (cfg_mod),
    .slot_first      (slot_first),
    .pv_valid        (pv_valid),
    .pv_slot         (pv_slot),
    .pv_index        (pv_index),
    .pv_value        (pv_value),
    .pv_ie           (pv_ie),
    .extr_req_valid  (extr_req_valid),
    .extr_req_value  (extr_req_value),
    .extr_req_tag    (extr_req_tag),
    .extr_req_ready  (extr_req_ready),
    .extr_resp_valid (extr_resp_valid),
    .resp_tag        (resp_tag),
    .resp_q          (resp_q),
    .resp_p          (resp_p),
    .zo_valid        (zo_valid),
    .zo_ready        (zo_ready),
    .zo_slot         (zo_slot),
    .zo_sub          (zo_sub),
    .zo_index        (zo_index),
    .zo_data         (zo_data),
    .xi_rd_req       (xi_rd_req),
    .xi_rd_slot      (xi_rd_slot),
    .xi_rd_index     (xi_rd_index),
    .xi_rd_gnt       (xi_rd_gnt),
    .xb_rd_data      (xb_rd_data),
    .mu_valid        (mu_valid),
    .mu_data         (mu_data),
    .mu_gain         (mu_gain)
  );

  det_demap u_demap (
    .clk             (clk_core),
    .rst             (rst),
    .cfg_mod         (cfg_mod),
    .mu_valid        (mu_valid),
    .mu_data         (mu_data),
    .mu_gain         (mu_gain),
    .sym_valid       (sym_valid),
    .sym_llr         (sym_llr)
  );

endmodule
