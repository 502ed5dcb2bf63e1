// ============================================================================
// det_join.sv : west and east chain alignment and sum
// ============================================================================

module det_join #(
  parameter int ALIGN_DEPTH = 4,
  parameter int CMD_DEPTH   = 8
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        west_valid,
  input  logic        west_lost,
  input  logic [47:0] west_data,
  input  logic        east_valid,
  input  logic        east_lost,
  input  logic [47:0] east_data,

  input  logic        cmd_push,
  input  logic        cmd_resid,

  output logic        gram_valid,
  output logic [47:0] gram_data,
  output logic        res_valid,
  output logic [47:0] res_data,

  output logic        gram_done,
  output logic        gram_lost
);

  import det_pkg::*;

  localparam int ALIGN_AW = $clog2(ALIGN_DEPTH);
  localparam int CMD_AW   = $clog2(CMD_DEPTH);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        west_valid_q;
  logic        west_lost_q;
  logic [47:0] west_data_q;
  logic        east_valid_q;
  logic        east_lost_q;
  logic [47:0] east_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid;
      east_valid_q <= east_valid;
    end
    west_lost_q <= west_lost;
    west_data_q <= west_data;
    east_lost_q <= east_lost;
    east_data_q <= east_data;
  end

  // ==========================================================================
  // Alignment FIFOs
  // ==========================================================================

  logic [48:0]       west_mem [ALIGN_DEPTH];
  logic [48:0]       east_mem [ALIGN_DEPTH];
  logic [ALIGN_AW:0] west_wr_ptr;
  logic [ALIGN_AW:0] west_rd_ptr;
  logic [ALIGN_AW:0] east_wr_ptr;
  logic [ALIGN_AW:0] east_rd_ptr;
  logic              west_empty;
  logic              east_empty;
  logic              pop;

  assign west_empty = (west_wr_ptr == west_rd_ptr);
  assign east_empty = (east_wr_ptr == east_rd_ptr);
  assign pop        = ~west_empty & ~east_empty;

  always_ff @(posedge clk) begin
    if (west_valid_q)
      west_mem[west_wr_ptr[ALIGN_AW-1:0]] <= {west_lost_q, west_data_q};
    if (east_valid_q)
      east_mem[east_wr_ptr[ALIGN_AW-1:0]] <= {east_lost_q, east_data_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      west_wr_ptr <= '0;
      west_rd_ptr <= '0;
      east_wr_ptr <= '0;
      east_rd_ptr <= '0;
    end else begin
      if (west_valid_q)
        west_wr_ptr <= west_wr_ptr + 1'b1;
      if (east_valid_q)
        east_wr_ptr <= east_wr_ptr + 1'b1;
      if (pop) begin
        west_rd_ptr <= west_rd_ptr + 1'b1;
        east_rd_ptr <= east_rd_ptr + 1'b1;
      end
    end
  end

  // Aligned pair
  logic        pair_valid;
  logic        pair_lost;
  logic [47:0] pair_west;
  logic [47:0] pair_east;
  logic [48:0] west_head;
  logic [48:0] east_head;

  assign west_head = west_mem[west_rd_ptr[ALIGN_AW-1:0]];
  assign east_head = east_mem[east_rd_ptr[ALIGN_AW-1:0]];

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= pop;
    pair_lost <= west_head[48] | east_head[48];
    pair_west <= west_head[47:0];
    pair_east <= east_head[47:0];
  end

  // ==========================================================================
  // Saturating sum
  // ==========================================================================

  function automatic logic [CHAIN_W-1:0] sat_add (
    input logic [CHAIN_W-1:0] a,
    input logic [CHAIN_W-1:0] b
  );
    logic [CHAIN_W:0] sum;
    sum = {a[CHAIN_W-1], a} + {b[CHAIN_W-1], b};
    if (sum[CHAIN_W] != sum[CHAIN_W-1])
      sat_add = {sum[CHAIN_W], {(CHAIN_W-1){~sum[CHAIN_W]}}};
    else
      sat_add = sum[CHAIN_W-1:0];
  endfunction

  logic [47:0] pair_sum;

  assign pair_sum = {sat_add(pair_west[47:24], pair_east[47:24]),
                     sat_add(pair_west[23:0],  pair_east[23:0])};

  // ==========================================================================
  // Command type queue
  // ==========================================================================

  logic              cmd_mem [CMD_DEPTH];
  logic [CMD_AW:0]   cmd_wr_ptr;
  logic [CMD_AW:0]   cmd_rd_ptr;
  logic              cmd_empty;
  logic              cmd_head;
  logic [5:0]        word_count;
  logic              word_last;

  assign cmd_empty = (cmd_wr_ptr == cmd_rd_ptr);
  assign cmd_head  = cmd_mem[cmd_rd_ptr[CMD_AW-1:0]];
  assign word_last = cmd_head ? (word_count == 6'd7) : (word_count == 6'(GRAM_ENTRIES - 1));

  always_ff @(posedge clk) begin
    if (cmd_push)
      cmd_mem[cmd_wr_ptr[CMD_AW-1:0]] <= cmd_resid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_wr_ptr <= '0;
      cmd_rd_ptr <= '0;
      word_count <= 6'd0;
    end else begin
      if (cmd_push)
        cmd_wr_ptr <= cmd_wr_ptr + 1'b1;
      if (pair_valid) begin
        if (word_last) begin
          cmd_rd_ptr <= cmd_rd_ptr + 1'b1;
          word_count <= 6'd0;
        end else begin
          word_count <= word_count + 6'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic lost_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_valid <= 1'b0;
      res_valid  <= 1'b0;
      gram_done  <= 1'b0;
      gram_lost  <= 1'b0;
      lost_acc   <= 1'b0;
    end else begin
      gram_valid <= pair_valid & ~cmd_head;
      res_valid  <= pair_valid & cmd_head;
      gram_done  <= pair_valid & ~cmd_head & word_last;
      if (pair_valid && !cmd_head) begin
        gram_lost <= lost_acc | pair_lost;
        lost_acc  <= word_last ? 1'b0 : (lost_acc | pair_lost);
      end
    end
    gram_data <= pair_sum;
    res_data  <= pair_sum;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [ALIGN_AW:0] west_fill;
  logic [ALIGN_AW:0] east_fill;
  logic [CMD_AW:0]   cmd_fill;

  assign west_fill = west_wr_ptr - west_rd_ptr;
  assign east_fill = east_wr_ptr - east_rd_ptr;
  assign cmd_fill  = cmd_wr_ptr - cmd_rd_ptr;

  a_west_overflow: assert property (@(posedge clk) disable iff (rst)
    west_valid_q && !pop |-> west_fill < (ALIGN_AW+1)'(ALIGN_DEPTH));

  a_east_overflow: assert property (@(posedge clk) disable iff (rst)
    east_valid_q && !pop |-> east_fill < (ALIGN_AW+1)'(ALIGN_DEPTH));

  a_cmd_overflow: assert property (@(posedge clk) disable iff (rst)
    cmd_push |-> cmd_fill < (CMD_AW+1)'(CMD_DEPTH));

  a_word_without_cmd: assert property (@(posedge clk) disable iff (rst)
    pair_valid |-> !cmd_empty);

endmodule
