// ============================================================================
// pnl_chain.sv : sum chain alignment FIFO, adder and output register
// ============================================================================

module pnl_chain
  import det_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 push,
  input  logic [2*CHAIN_W-1:0] push_data,
  input  logic                 push_kind,
  input  logic                 own_avail,
  input  logic                 own_lost,
  input  logic                 own_ahead,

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
  output logic                 chn_out_kind
);

  localparam int DEPTH = 8;

  // Alignment FIFO
  logic [2*CHAIN_W-1:0] mem [DEPTH];
  logic                 kind_mem [DEPTH];
  logic [2:0]           wr_ptr;
  logic [2:0]           rd_ptr;
  logic [3:0]           count;
  logic                 empty;
  logic                 pop;

  assign empty = (count == 4'd0);
  assign pop   = chn_in_valid & ~empty;

  always_ff @(posedge clk) begin
    if (push) begin
      mem[wr_ptr]      <= push_data;
      kind_mem[wr_ptr] <= push_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 3'd0;
      rd_ptr <= 3'd0;
      count  <= 4'd0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Saturating sum per part
  logic [2*CHAIN_W-1:0] head;
  logic [CHAIN_W:0]     sum_re;
  logic [CHAIN_W:0]     sum_im;

  assign head   = mem[rd_ptr];
  assign sum_re = {head[CHAIN_W-1], head[CHAIN_W-1:0]} + {chn_in_data[CHAIN_W-1], chn_in_data[CHAIN_W-1:0]};
  assign sum_im = {head[2*CHAIN_W-1], head[2*CHAIN_W-1:CHAIN_W]} + {chn_in_data[2*CHAIN_W-1], chn_in_data[2*CHAIN_W-1:CHAIN_W]};

  function automatic logic [CHAIN_W-1:0] clip(input logic [CHAIN_W:0] value);
    if (value[CHAIN_W] != value[CHAIN_W-1]) begin
      clip = {value[CHAIN_W], {(CHAIN_W-1){~value[CHAIN_W]}}};
    end else begin
      clip = value[CHAIN_W-1:0];
    end
  endfunction

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      chn_out_valid <= 1'b0;
      chn_out_avail <= 1'b0;
      chn_out_lost  <= 1'b0;
      chn_out_ahead <= 1'b0;
    end else begin
      chn_out_valid <= pop;
      chn_out_avail <= chn_in_avail & own_avail;
      chn_out_lost  <= chn_in_lost | own_lost;
      chn_out_ahead <= chn_in_ahead | own_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      chn_out_data <= {clip(sum_im), clip(sum_re)};
      chn_out_kind <= kind_mem[rd_ptr];
    end
  end

  // Checks
  // An inner panel sees chn_in_valid low at some time after reset, while an
  // outermost panel has it tied high, so only the former can pop from empty.
  logic inner_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      inner_seen <= 1'b0;
    end else if (!chn_in_valid) begin
      inner_seen <= 1'b1;
    end
  end

  a_pop_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(inner_seen && chn_in_valid && empty))
    else $error("chain word arrived with an empty alignment FIFO");

  a_fifo_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && count == 4'(DEPTH)))
    else $error("chain alignment FIFO overflow");

  a_kind_match: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(inner_seen && pop && chn_in_kind != kind_mem[rd_ptr]))
    else $error("chain word kind differs from the outer panels");

endmodule
