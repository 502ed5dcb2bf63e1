// ============================================================================
// det_llr_out.sv : LLR word packing and decoder output link
// ============================================================================

module det_llr_out #(
  parameter int DEPTH      = 64,
  parameter int INFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  cfg_mod,

  input  logic        sym_valid,
  input  logic [63:0] sym_llr,

  input  logic        info_valid,
  input  logic        info_lost,
  input  logic [11:0] info_tag,

  input  logic        res_issue,
  output logic [6:0]  credit,
  output logic        rb_end,

  output logic [63:0] dec_llr_data,
  output logic        dec_llr_valid,
  output logic        dec_llr_first,
  output logic [11:0] dec_llr_tag,
  input  logic        dec_llr_ready
);

  import det_pkg::*;

  localparam int SLOTS   = DEPTH + 2;
  localparam int AW      = $clog2(DEPTH);
  localparam int INFO_AW = $clog2(INFO_DEPTH);
  localparam int SYMBOLS = SUBCARRIERS * LAYERS;

  // Bits per symbol
  // cfg_mod is static during a batch, and the first symbol comes long after
  // the batch start, so a registered copy is safe.
  logic [3:0] qm;
  logic [7:0] byte_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      qm        <= 4'd2;
      byte_keep <= 8'h03;
    end else begin
      qm <= {1'b0, cfg_mod, 1'b0} + 4'd2;
      for (int b = 0; b < 8; b++)
        byte_keep[b] <= (b / 2) <= int'(cfg_mod);
    end
  end

  // ==========================================================================
  // RB-symbol information queue
  // ==========================================================================

  logic [12:0]        info_mem [INFO_DEPTH];
  logic [INFO_AW:0]   info_wr_ptr;
  logic [INFO_AW:0]   info_rd_ptr;
  logic               info_empty;
  logic               head_lost;
  logic [11:0]        head_tag;
  logic [6:0]         sym_count;
  logic               sym_last;

  assign info_empty = (info_wr_ptr == info_rd_ptr);
  assign {head_lost, head_tag} = info_mem[info_rd_ptr[INFO_AW-1:0]];
  assign sym_last   = (sym_count == 7'(SYMBOLS - 1));

  always_ff @(posedge clk) begin
    if (info_valid)
      info_mem[info_wr_ptr[INFO_AW-1:0]] <= {info_lost, info_tag};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      info_wr_ptr <= '0;
      info_rd_ptr <= '0;
      sym_count   <= 7'd0;
      rb_end      <= 1'b0;
    end else begin
      rb_end <= sym_valid & sym_last;
      if (info_valid)
        info_wr_ptr <= info_wr_ptr + 1'b1;
      if (sym_valid) begin
        if (sym_last) begin
          info_rd_ptr <= info_rd_ptr + 1'b1;
          sym_count   <= 7'd0;
        end else begin
          sym_count   <= sym_count + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Symbol register
  // ==========================================================================

  // LLR n of an RB-symbol goes to byte n mod 8, so each symbol starts Qm
  // bytes after the previous one, modulo 8, and every RB-symbol starts at
  // byte 0. The symbol is placed there on entry and the packer only merges.
  logic [2:0]   position;
  logic [7:0]   position_hot;
  logic [2:0]   position_next;
  logic         position_wraps;
  logic [63:0]  byte_mask;
  logic [63:0]  masked;
  logic [119:0] placed;

  assign position_next  = position + qm[2:0];
  assign position_wraps = ({1'b0, position} + qm) >= 4'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      position     <= 3'd0;
      position_hot <= 8'd1;
    end else if (sym_valid) begin
      position     <= sym_last ? 3'd0 : position_next;
      position_hot <= sym_last ? 8'd1 : (8'd1 << position_next);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++)
      byte_mask[8*b +: 8] = {8{byte_keep[b]}};
  end

  assign masked = sym_llr & byte_mask;

  always_comb begin
    placed = 120'd0;
    for (int b = 0; b < 8; b++)
      placed = placed | ({120{position_hot[b]}} & ({56'd0, masked} << (8 * b)));
  end

  logic         in_valid;
  logic         in_first;
  logic         in_emit;
  logic         in_lost;
  logic [11:0]  in_tag;
  logic [119:0] in_llr;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= sym_valid;
    in_first <= (sym_count == 7'd0);
    in_emit  <= position_wraps;
    in_lost  <= head_lost;
    in_tag   <= head_tag;
    in_llr   <= placed;
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  // Every subcarrier ends on a word boundary, so the packer is empty whenever
  // the first symbol of an RB-symbol enters.
  logic [55:0]  hold;
  logic         first_pending;
  logic [11:0]  word_tag;
  logic [119:0] joined;

  assign joined = (in_lost ? 120'd0 : in_llr) | {64'd0, hold};

  logic        push_valid;
  logic        push_first;
  logic [11:0] push_tag;
  logic [63:0] push_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold          <= 56'd0;
      first_pending <= 1'b0;
      push_valid    <= 1'b0;
    end else begin
      push_valid <= in_valid & in_emit;
      if (in_valid) begin
        hold          <= in_emit ? joined[119:64] : joined[55:0];
        first_pending <= (first_pending | in_first) & ~in_emit;
      end
    end
    if (in_valid && in_first)
      word_tag <= in_tag;
    push_first <= first_pending | in_first;
    push_tag   <= in_first ? in_tag : word_tag;
    push_data  <= joined[63:0];
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  // dec_llr_ready has a short input budget, so it steers only the output
  // and skid registers. The FIFO pops on registered state alone. Tags are
  // kept once per RB-symbol beside the data words.
  logic [64:0]   fifo_mem [DEPTH];
  logic [AW-1:0] wr_ptr;
  logic [AW-1:0] rd_ptr;
  logic [AW:0]   fill_count;
  logic          fifo_nonempty;
  logic          pop;
  logic [64:0]   head_word;
  logic [11:0]   head_tag_out;
  logic [76:0]   head;
  logic          skid_valid;
  logic          skid_busy;
  logic [76:0]   skid;
  logic          out_free;
  logic          xfer;

  assign pop      = fifo_nonempty & ~skid_busy;
  assign head_word = fifo_mem[rd_ptr];
  assign head      = {head_word[64], head_tag_out, head_word[63:0]};
  assign out_free = ~dec_llr_valid | dec_llr_ready;
  assign xfer     = dec_llr_valid & dec_llr_ready;

  logic [AW:0] count_next;

  assign count_next = fill_count + {{AW{1'b0}}, push_valid} - {{AW{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (push_valid)
      fifo_mem[wr_ptr] <= {push_first, push_data};
  end

  // Tag queue
  // The first flags are read through a copy of rd_ptr, which keeps the wide
  // data read off the tag pointer path.
  logic [DEPTH-1:0]   first_bits;
  logic [AW-1:0]      first_ptr;
  logic [11:0]        tag_mem [INFO_DEPTH];
  logic [INFO_AW:0]   tag_wr_ptr;
  logic [INFO_AW:0]   tag_rd_ptr;
  logic               tag_push;
  logic               tag_pop;

  assign tag_push     = push_valid & push_first;
  assign tag_pop      = pop & first_bits[first_ptr];
  assign head_tag_out = tag_mem[tag_rd_ptr[INFO_AW-1:0]];

  always_ff @(posedge clk) begin
    if (tag_push)
      tag_mem[tag_wr_ptr[INFO_AW-1:0]] <= push_tag;
    if (push_valid)
      first_bits[wr_ptr] <= push_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr_ptr <= '0;
      tag_rd_ptr <= '0;
      first_ptr  <= '0;
    end else begin
      if (pop)
        first_ptr <= first_ptr + 1'b1;
      if (tag_push)
        tag_wr_ptr <= tag_wr_ptr + 1'b1;
      if (tag_pop)
        tag_rd_ptr <= tag_rd_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr        <= '0;
      rd_ptr        <= '0;
      fill_count    <= '0;
      fifo_nonempty <= 1'b0;
    end else begin
      if (push_valid)
        wr_ptr <= wr_ptr + 1'b1;
      if (pop)
        rd_ptr <= rd_ptr + 1'b1;
      fill_count    <= count_next;
      fifo_nonempty <= (count_next != '0);
    end
  end

  // Output and skid registers
  // skid_busy is a copy of skid_valid that keeps the wide output select off
  // the pop path.
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_llr_valid <= 1'b0;
      skid_valid    <= 1'b0;
      skid_busy     <= 1'b0;
    end else if (out_free) begin
      dec_llr_valid <= skid_valid | pop;
      skid_valid    <= 1'b0;
      skid_busy     <= 1'b0;
    end else if (pop) begin
      skid_valid    <= 1'b1;
      skid_busy     <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid)
        {dec_llr_first, dec_llr_tag, dec_llr_data} <= skid;
      else
        {dec_llr_first, dec_llr_tag, dec_llr_data} <= head;
    end
    if (pop)
      skid <= head;
  end

  // ==========================================================================
  // Credit
  // ==========================================================================

  // A RESID reserves its Qm words when issued and a slot returns when its
  // word leaves on the link, so the count covers every word in flight.
  // The slot of a transfer returns a cycle late, which keeps
  // dec_llr_ready off the adder.
  logic       xfer_q;
  logic [6:0] credit_take;

  assign credit_take = res_issue ? {3'd0, qm} : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_q <= 1'b0;
      credit <= 7'(SLOTS);
    end else begin
      xfer_q <= xfer;
      credit <= credit - credit_take + {6'd0, xfer_q};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_credit_overflow: assert property (@(posedge clk) disable iff (rst)
    res_issue |-> credit >= {3'd0, qm});

  a_credit_range: assert property (@(posedge clk) disable iff (rst)
    credit <= 7'(SLOTS));

  a_fifo_overflow: assert property (@(posedge clk) disable iff (rst)
    push_valid |-> (fill_count < (AW+1)'(DEPTH)) || pop);

  a_info_overflow: assert property (@(posedge clk) disable iff (rst)
    info_valid |-> (info_wr_ptr - info_rd_ptr) < (INFO_AW+1)'(INFO_DEPTH));

  a_first_copy: assert property (@(posedge clk) disable iff (rst)
    first_ptr == rd_ptr);

  a_tag_overflow: assert property (@(posedge clk) disable iff (rst)
    tag_push |-> (tag_wr_ptr - tag_rd_ptr) < (INFO_AW+1)'(INFO_DEPTH));

  a_symbol_without_info: assert property (@(posedge clk) disable iff (rst)
    sym_valid |-> !info_empty);

  a_llr_valid_held: assert property (@(posedge clk) disable iff (rst)
    dec_llr_valid && !dec_llr_ready |=> dec_llr_valid);

  a_skid_copy: assert property (@(posedge clk) disable iff (rst)
    skid_busy == skid_valid);

  a_llr_data_stable: assert property (@(posedge clk) disable iff (rst)
    dec_llr_valid && !dec_llr_ready |=> $stable({dec_llr_first, dec_llr_tag, dec_llr_data}));

endmodule
