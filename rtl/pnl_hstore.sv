// ============================================================================
// pnl_hstore.sv : operand store for H or the residual Gram matrix
// ============================================================================

module pnl_hstore
  import det_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         h_we,
  input  logic [3:0]   h_row,
  input  logic         h_half,
  input  logic [127:0] h_data,

  input  logic         g_we,
  input  logic [3:0]   g_word,
  input  logic [127:0] g_data,

  input  logic [3:0]   rd_row,
  output logic [255:0] row_out
);

  // H layout: row a holds antenna a, layer l in bits [32l+31:32l].
  // Gram layout: row 2j + (k >> 2), slot k mod 4 holds the matrix entry of
  // column j and row k, real part in bits [64q+17:64q] and imaginary part in
  // bits [64q+49:64q+32]. Above the diagonal the slot holds G18_jk, which the
  // lane conjugates.

  function automatic int off_index(input int i, input int j);
    off_index = 7 * j - (j * (j - 1)) / 2 + i - j - 1;
  endfunction

  function automatic int src_word(input int j, input int k);
    int p;
    int c;
    p = (j > k) ? j : k;
    c = (j > k) ? k : j;
    if (p == c) begin
      src_word = p >> 2;
    end else begin
      src_word = 2 + (off_index(p, c) >> 1);
    end
  endfunction

  function automatic int src_field(input int j, input int k);
    int p;
    int c;
    p = (j > k) ? j : k;
    c = (j > k) ? k : j;
    if (p == c) begin
      src_field = p & 3;
    end else begin
      src_field = 2 * (off_index(p, c) & 1);
    end
  endfunction

  function automatic logic [GOP_W-1:0] to_g18(input logic [31:0] value);
    logic signed [21:0] shifted;
    shifted = 22'(signed'(value) >>> 10);
    if (shifted > 22'sd131071) begin
      to_g18 = 18'h1ffff;
    end else if (shifted < -22'sd131072) begin
      to_g18 = 18'h20000;
    end else begin
      to_g18 = shifted[GOP_W-1:0];
    end
  endfunction

  // Field conversion
  logic [GOP_W-1:0] g18 [4];

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      g18[f] = to_g18(g_data[32*f +: 32]);
    end
  end

  // Storage, one clock gate per 64-bit slot
  logic [255:0] rows [16];

  for (genvar r = 0; r < 16; r++) begin : g_row
    for (genvar q = 0; q < 4; q++) begin : g_slot
      localparam int J     = r >> 1;
      localparam int K     = 4 * (r & 1) + q;
      localparam int WORD  = src_word(J, K);
      localparam int FIELD = src_field(J, K);
      localparam bit DIAG  = (J == K);

      logic        h_hit;
      logic        g_hit;
      logic        slot_clk;
      logic [63:0] g_value;

      assign h_hit = h_we & (h_row == 4'(r)) & (h_half == q[1]);
      assign g_hit = g_we & (g_word == 4'(WORD));

      if (DIAG) begin : g_diag
        assign g_value = {32'd0, 14'd0, g18[FIELD]};
      end else begin : g_off
        assign g_value = {14'd0, g18[FIELD+1], 14'd0, g18[FIELD]};
      end

      clk_gate u_gate (
        .clk     (clk),
        .en      (h_hit | g_hit | rst),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      logic [63:0] value;

      // The data select is the common write strobe, so slots that take the
      // same fields share one multiplexer; the clock gate picks the slot.
      always_ff @(posedge slot_clk) begin
        if (g_we) begin
          value <= g_value;
        end else begin
          value <= h_data[64*q[0] +: 64];
        end
      end

      assign rows[r][64*q +: 64] = value;
    end
  end

  // Registered row read
  always_ff @(posedge clk) begin
    row_out <= rows[rd_row];
  end

endmodule
