// ============================================================================
// det_panel.v : small panel netlist with scan chain 2 broken
// ============================================================================

// Chains 0, 1 and 3 are whole. On chain 2 the third flip-flop has its scan
// enable tied low, so in shift mode it captures its functional input (tied
// high) and the chain passes its own stitching check but not a shift.
module det_panel (bc_in_rst,
    bc_in_valid,
    bc_out_rst,
    bc_out_valid,
    chn_in_ahead,
    chn_in_avail,
    chn_in_kind,
    chn_in_lost,
    chn_in_valid,
    chn_out_ahead,
    chn_out_avail,
    chn_out_kind,
    chn_out_lost,
    chn_out_valid,
    clk_core,
    clk_fe,
    ing_first,
    ing_ready,
    ing_valid,
    rst_core_n,
    rst_fe_n,
    scan_en,
    bc_in_cmd,
    bc_in_data,
    bc_out_cmd,
    bc_out_data,
    chn_in_data,
    chn_out_data,
    ing_batch,
    ing_data,
    scan_in,
    scan_out);
 input bc_in_rst;
 input bc_in_valid;
 output bc_out_rst;
 output bc_out_valid;
 input chn_in_ahead;
 input chn_in_avail;
 input chn_in_kind;
 input chn_in_lost;
 input chn_in_valid;
 output chn_out_ahead;
 output chn_out_avail;
 output chn_out_kind;
 output chn_out_lost;
 output chn_out_valid;
 input clk_core;
 input clk_fe;
 input ing_first;
 output ing_ready;
 input ing_valid;
 input rst_core_n;
 input rst_fe_n;
 input scan_en;
 input [3:0] bc_in_cmd;
 input [31:0] bc_in_data;
 input [5:0] ing_batch;
 output [3:0] bc_out_cmd;
 output [31:0] bc_out_data;
 input [47:0] chn_in_data;
 output [47:0] chn_out_data;
 input [63:0] ing_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire high;
 wire se_buf;
 wire gclk;
 wire a_in;
 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b0_hold;
 wire b1_qn;
 wire b2_qn;
 wire c0_qn;
 wire c1_qn;
 wire c2_qn;
 wire c3_qn;
 wire d0_qn;
 wire d1_qn;
 wire s0_qn;
 wire s1_qn;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 BUFx4_ASAP7_75t_R se_tree (.A(scan_en),
    .Y(se_buf));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(low),
    .GCLK(gclk),
    .SE(se_buf),
    .CLK(clk_core));

 BUFx2_ASAP7_75t_R scan_in_buf_0 (.A(scan_in[0]),
    .Y(a_in));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk_core),
    .QN(a0_qn),
    .D(a2_qn),
    .SE(se_buf),
    .SI(a_in));
 SDFHx1_ASAP7_75t_L \a[1]$_DFF_P_  (.CLK(clk_core),
    .QN(a1_qn),
    .D(a0_qn),
    .SE(se_buf),
    .SI(a0_qn));
 SDFHx2_ASAP7_75t_SL \a[2]$_DFF_P_  (.CLK(clk_core),
    .QN(a2_qn),
    .D(a1_qn),
    .SE(se_buf),
    .SI(a1_qn));
 INVx1_ASAP7_75t_R scan_out_inv_0 (.A(a2_qn),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \b[0]$_DFFE_PP_  (.CLK(gclk),
    .QN(b0_qn),
    .D(low),
    .SE(se_buf),
    .SI(scan_in[1]));
 HB1xp67_ASAP7_75t_R hold_1 (.A(b0_qn),
    .Y(b0_hold));
 SDFHx1_ASAP7_75t_R \b[1]$_DFFE_PP_  (.CLK(gclk),
    .QN(b1_qn),
    .D(low),
    .SE(se_buf),
    .SI(b0_hold));
 SDFHx1_ASAP7_75t_R \b[2]$_DFFE_PP_  (.CLK(gclk),
    .QN(b2_qn),
    .D(low),
    .SE(se_buf),
    .SI(b1_qn));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(b2_qn),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(clk_core),
    .QN(c0_qn),
    .D(low),
    .SE(se_buf),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \c[1]$_DFF_P_  (.CLK(clk_core),
    .QN(c1_qn),
    .D(low),
    .SE(se_buf),
    .SI(c0_qn));
 SDFHx1_ASAP7_75t_R \c[2]$_DFF_P_  (.CLK(clk_core),
    .QN(c2_qn),
    .D(high),
    .SE(low),
    .SI(c1_qn));
 SDFHx1_ASAP7_75t_R \c[3]$_DFF_P_  (.CLK(clk_core),
    .QN(c3_qn),
    .D(low),
    .SE(se_buf),
    .SI(c2_qn));
 BUFx2_ASAP7_75t_R scan_out_buf_2 (.A(c3_qn),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R \d[0]$_DFF_P_  (.CLK(clk_fe),
    .QN(d0_qn),
    .D(ing_valid),
    .SE(se_buf),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \d[1]$_DFF_P_  (.CLK(clk_fe),
    .QN(d1_qn),
    .D(ing_first),
    .SE(se_buf),
    .SI(d0_qn));
 INVx2_ASAP7_75t_R scan_out_inv_3 (.A(d1_qn),
    .Y(scan_out[3]));

 DFFHQNx1_ASAP7_75t_R \sync.meta$_DFF_P_  (.CLK(clk_fe),
    .D(bc_in_valid),
    .QN(s0_qn));
 DFFHQNx1_ASAP7_75t_R \sync.q$_DFF_P_  (.CLK(clk_fe),
    .D(s0_qn),
    .QN(s1_qn));
 INVx1_ASAP7_75t_R out_valid (.A(s1_qn),
    .Y(bc_out_valid));
endmodule
