// ============================================================================
// pnl_bcast.sv : broadcast pass-through register and command decode
// ============================================================================

module pnl_bcast
  import det_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        bc_in_valid,
  input  logic        bc_in_rst,
  input  logic [3:0]  bc_in_cmd,
  input  logic [31:0] bc_in_data,
  output logic        bc_out_valid,
  output logic        bc_out_rst,
  output logic [3:0]  bc_out_cmd,
  output logic [31:0] bc_out_data,

  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [31:0] cmd_data,
  output logic        batch_start,
  output logic        gram_claim,
  output logic        pass1_end,
  output logic        expect_load,
  output logic [5:0]  expect_value,
  output logic        skip
);

  // Pass-through
  always_ff @(posedge clk) begin
    bc_out_valid <= bc_in_valid;
    bc_out_rst   <= bc_in_rst;
    bc_out_cmd   <= bc_in_cmd;
    bc_out_data  <= bc_in_data;
  end

  // Decode
  logic live;
  logic is_batch;
  logic is_gram;
  logic is_xbar;
  logic is_resid;
  logic is_skip;

  assign live     = bc_out_valid & ~rst;
  assign is_batch = live & (bc_out_cmd == CMD_BATCH);
  assign is_gram  = live & (bc_out_cmd == CMD_GRAM);
  assign is_xbar  = live & (bc_out_cmd == CMD_XBAR);
  assign is_resid = live & (bc_out_cmd == CMD_RESID);
  assign is_skip  = live & (bc_out_cmd == CMD_SKIP);

  // Executed commands; BATCH and SKIP carry nothing for the panel datapath
  assign cmd_valid = is_gram | is_xbar | is_resid;
  assign cmd_data  = bc_out_data;

  always_comb begin
    cmd_op = 2'd0;
    if (is_gram) begin
      cmd_op = 2'd1;
    end
    if (is_resid) begin
      cmd_op = 2'd2;
    end
  end

  assign batch_start = is_batch;
  assign gram_claim  = is_gram & bc_out_data[4];
  assign pass1_end   = is_resid & bc_out_data[8] & (bc_out_data[3:0] == 4'd15) & (bc_out_data[7:4] == 4'd11);

  // Both BATCH and SKIP carry the next expected batch number in [13:8]
  assign expect_load  = is_batch | is_skip;
  assign expect_value = bc_out_data[13:8];
  assign skip         = is_skip;

endmodule
