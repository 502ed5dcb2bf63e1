// ============================================================================
// det_join.sv : west and east chain alignment and sum
// ============================================================================

module det_join #(
  parameter int ALIGN_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        west_valid,
  input  logic        west_lost,
  input  logic [47:0] west_data,
  input  logic        west_kind,
  input  logic        east_valid,
  input  logic        east_lost,
  input  logic [47:0] east_data,
  input  logic        east_kind,

  input  logic        cmd_push,
  input  logic        cmd_resid,
  input  logic [1:0]  factor_free,

  output logic        gram_valid,
  output logic [47:0] gram_data,
  output logic        res_valid,
  output logic [47:0] res_data,
  output logic        res_lost,

  output logic        gram_start,
  output logic        gram_done,
  output logic        gram_lost
);

  import det_pkg::*;

  localparam int ALIGN_AW = $clog2(ALIGN_DEPTH);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        west_valid_q;
  logic        west_lost_q;
  logic        west_kind_q;
  logic [47:0] west_data_q;
  logic        east_valid_q;
  logic        east_lost_q;
  logic        east_kind_q;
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
    west_kind_q <= west_kind;
    west_data_q <= west_data;
    east_lost_q <= east_lost;
    east_kind_q <= east_kind;
    east_data_q <= east_data;
  end

  // ==========================================================================
  // Alignment FIFOs
  // ==========================================================================

  logic [49:0]       west_mem [ALIGN_DEPTH];
  logic [49:0]       east_mem [ALIGN_DEPTH];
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
      west_mem[west_wr_ptr[ALIGN_AW-1:0]] <= {west_kind_q, west_lost_q, west_data_q};
    if (east_valid_q)
      east_mem[east_wr_ptr[ALIGN_AW-1:0]] <= {east_kind_q, east_lost_q, east_data_q};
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
  logic        pair_resid;
  logic [47:0] pair_west;
  logic [47:0] pair_east;
  logic [49:0] west_head;
  logic [49:0] east_head;

  assign west_head = west_mem[west_rd_ptr[ALIGN_AW-1:0]];
  assign east_head = east_mem[east_rd_ptr[ALIGN_AW-1:0]];

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= pop;
    pair_lost  <= west_head[48] | east_head[48];
    pair_resid <= west_head[49];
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
  // G word buffer
  // ==========================================================================

  // The panels may send residual words ahead of the G words of an earlier
  // GRAM, so each word is routed by its kind and not by the issue order.
  // det_ldl takes the first word of a GRAM only while factor_free is high,
  // and det_seq may issue a GRAM before that, so the G words wait here.
  // det_seq keeps at most one GRAM issued and not yet started, and the
  // GRAM before it flows through, so the buffer holds one GRAM.
  localparam int HOLD_DEPTH = GRAM_ENTRIES;

  logic [48:0] hold_mem [HOLD_DEPTH];
  logic [5:0]  hold_wr;
  logic [5:0]  hold_rd;
  logic [5:0]  hold_count;
  logic        hold_push;
  logic        hold_pop;
  logic [48:0] hold_head;
  logic        free_q;
  logic [5:0]  word_count;
  logic        word_first;
  logic        word_last;

  assign hold_push  = pair_valid & ~pair_resid;
  assign hold_head  = hold_mem[hold_rd];
  assign word_first = (word_count == 6'd0);
  assign word_last  = (word_count == 6'(GRAM_ENTRIES - 1));
  assign hold_pop   = (hold_count != 6'd0) & (~word_first | free_q);

  always_ff @(posedge clk) begin
    if (hold_push)
      hold_mem[hold_wr] <= {pair_lost, pair_sum};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_wr    <= 6'd0;
      hold_rd    <= 6'd0;
      hold_count <= 6'd0;
      word_count <= 6'd0;
      free_q     <= 1'b0;
    end else begin
      free_q <= (factor_free != 2'd0);
      if (hold_push)
        hold_wr <= (hold_wr == 6'(HOLD_DEPTH - 1)) ? 6'd0 : hold_wr + 6'd1;
      if (hold_pop) begin
        hold_rd    <= (hold_rd == 6'(HOLD_DEPTH - 1)) ? 6'd0 : hold_rd + 6'd1;
        word_count <= word_last ? 6'd0 : word_count + 6'd1;
      end
      hold_count <= hold_count + {5'd0, hold_push} - {5'd0, hold_pop};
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
      gram_start <= 1'b0;
      gram_done  <= 1'b0;
      gram_lost  <= 1'b0;
      lost_acc   <= 1'b0;
    end else begin
      gram_valid <= hold_pop;
      res_valid  <= pair_valid & pair_resid;
      gram_start <= hold_pop & word_first;
      gram_done  <= hold_pop & word_last;
      if (hold_pop) begin
        gram_lost <= lost_acc | hold_head[48];
        lost_acc  <= word_last ? 1'b0 : (lost_acc | hold_head[48]);
      end
    end
    gram_data <= hold_head[47:0];
    res_data  <= pair_sum;
    res_lost  <= pair_lost;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Words still expected of the issued commands
  logic [7:0] gram_owed;
  logic [7:0] res_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_owed <= 8'd0;
      res_owed  <= 8'd0;
    end else begin
      gram_owed <= gram_owed + ((cmd_push && !cmd_resid) ? 8'(GRAM_ENTRIES) : 8'd0) - {7'd0, pair_valid & ~pair_resid};
      res_owed  <= res_owed + ((cmd_push && cmd_resid) ? 8'(LAYERS) : 8'd0) - {7'd0, pair_valid & pair_resid};
    end
  end

  logic [ALIGN_AW:0] west_fill;
  logic [ALIGN_AW:0] east_fill;

  assign west_fill = west_wr_ptr - west_rd_ptr;
  assign east_fill = east_wr_ptr - east_rd_ptr;

  a_west_overflow: assert property (@(posedge clk) disable iff (rst)
    west_valid_q && !pop |-> west_fill < (ALIGN_AW+1)'(ALIGN_DEPTH));

  a_east_overflow: assert property (@(posedge clk) disable iff (rst)
    east_valid_q && !pop |-> east_fill < (ALIGN_AW+1)'(ALIGN_DEPTH));

  a_hold_overflow: assert property (@(posedge clk) disable iff (rst)
    hold_push && !hold_pop |-> hold_count < 6'(HOLD_DEPTH));

  a_kind_match: assert property (@(posedge clk) disable iff (rst)
    pop |-> west_head[49] == east_head[49]);

  a_owed_overflow: assert property (@(posedge clk) disable iff (rst)
    cmd_push |-> (gram_owed <= 8'(255 - GRAM_ENTRIES)) && (res_owed <= 8'(255 - LAYERS)));

  a_word_without_cmd: assert property (@(posedge clk) disable iff (rst)
    pair_valid |-> (pair_resid ? res_owed != 8'd0 : gram_owed != 8'd0));

endmodule
