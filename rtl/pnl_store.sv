// ============================================================================
// pnl_store.sv : Gram and matched-filter SRAM packing and access
// ============================================================================

module pnl_store
  import det_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Gram entries in chain order, first pass
  input  logic               dr_valid,
  input  logic               dr_first,
  input  logic [3:0]         dr_rb,
  input  logic [GRAM_W-1:0]  dr_re,
  input  logic [GRAM_W-1:0]  dr_im,

  // Gram word reads
  input  logic               gr_req,
  input  logic [3:0]         gr_rb,
  input  logic [3:0]         gr_word,
  input  logic               gr_tag,
  output logic               gr_cap_valid,
  output logic [3:0]         gr_cap_word,
  output logic               gr_cap_tag,
  output logic [127:0]       gr_cap_data,

  // Matched-filter entries n = 8 s + k
  input  logic               mw_valid,
  input  logic               mw_first,
  input  logic [3:0]         mw_rb,
  input  logic [MF_W-1:0]    mw_re,
  input  logic [MF_W-1:0]    mw_im,

  // Matched-filter word reads, granted when no word is written
  input  logic               mr_req,
  input  logic [3:0]         mr_rb,
  input  logic [5:0]         mr_word,
  input  logic [1:0]         mr_tag,
  output logic               mr_grant,
  output logic               mr_cap_valid,
  output logic [1:0]         mr_cap_tag,
  output logic [127:0]       mr_cap_data
);

  // ==========================================================================
  // Gram SRAM
  // ==========================================================================

  // Entry register
  logic                d_valid;
  logic                d_first;
  logic [3:0]          d_rb;
  logic [GRAM_W-1:0]   d_re;
  logic [GRAM_W-1:0]   d_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= dr_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_first <= dr_first;
    d_rb    <= dr_rb;
    d_re    <= dr_re;
    d_im    <= dr_im;
  end

  // Packing in chain order
  logic [2:0]          col;
  logic [2:0]          row;
  logic [4:0]          off;
  logic [2:0]          cur_col;
  logic [2:0]          cur_row;
  logic [4:0]          cur_off;
  logic                diag;
  logic [GRAM_W-1:0]   diag_field [3];
  logic [2*GRAM_W-1:0] pair;

  assign cur_col = d_first ? 3'd0 : col;
  assign cur_row = d_first ? 3'd0 : row;
  assign cur_off = d_first ? 5'd0 : off;
  assign diag    = (cur_row == cur_col);

  always_ff @(posedge clk) begin
    if (d_valid) begin
      if (cur_row == 3'd7) begin
        col <= cur_col + 3'd1;
        row <= cur_col + 3'd1;
      end else begin
        row <= cur_row + 3'd1;
        col <= cur_col;
      end
      off <= diag ? cur_off : cur_off + 5'd1;
      if (diag && cur_col[1:0] != 2'd3) begin
        diag_field[cur_col[1:0]] <= d_re;
      end
      if (!diag && !cur_off[0]) begin
        pair <= {d_im, d_re};
      end
    end
  end

  logic         g_wr;
  logic [3:0]   g_wr_word;
  logic [127:0] g_wr_data;

  always_comb begin
    g_wr      = 1'b0;
    g_wr_word = 4'd0;
    g_wr_data = {d_re, diag_field[2], diag_field[1], diag_field[0]};
    if (d_valid && diag && cur_col[1:0] == 2'd3) begin
      g_wr      = 1'b1;
      g_wr_word = {3'd0, cur_col[2]};
    end
    if (d_valid && !diag && cur_off[0]) begin
      g_wr      = 1'b1;
      g_wr_word = 4'd2 + cur_off[4:1];
      g_wr_data = {d_im, d_re, pair};
    end
  end

  // Macro inputs, registered
  logic         g_ce;
  logic         g_we;
  logic [7:0]   g_addr;
  logic [127:0] g_wdata;
  logic [127:0] g_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      g_ce <= 1'b0;
      g_we <= 1'b0;
    end else begin
      g_ce <= g_wr | gr_req;
      g_we <= g_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (g_wr) begin
      g_addr  <= {d_rb, g_wr_word};
      g_wdata <= g_wr_data;
    end else if (gr_req) begin
      g_addr  <= {gr_rb, gr_word};
    end
  end

  ram_sp256x128 u_gram (
    .clk   (clk),
    .ce    (g_ce),
    .we    (g_we),
    .addr  (g_addr),
    .wdata (g_wdata),
    .rdata (g_rdata)
  );

  // Read capture, three cycles after the request
  logic       gr_valid_q1;
  logic       gr_valid_q2;
  logic [4:0] gr_info_q1;
  logic [4:0] gr_info_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid_q1  <= 1'b0;
      gr_valid_q2  <= 1'b0;
      gr_cap_valid <= 1'b0;
    end else begin
      gr_valid_q1  <= gr_req & ~g_wr;
      gr_valid_q2  <= gr_valid_q1;
      gr_cap_valid <= gr_valid_q2;
    end
  end

  always_ff @(posedge clk) begin
    gr_info_q1 <= {gr_tag, gr_word};
    gr_info_q2 <= gr_info_q1;
    if (gr_valid_q2) begin
      gr_cap_data <= g_rdata;
      gr_cap_word <= gr_info_q2[3:0];
      gr_cap_tag  <= gr_info_q2[4];
    end
  end

  // ==========================================================================
  // Matched-filter SRAMs
  // ==========================================================================

  // Packing, three entries to a word
  logic [4:0]        mf_word;
  logic [1:0]        mf_slot;
  logic [4:0]        cur_word;
  logic [1:0]        cur_slot;
  logic [2*MF_W-1:0] mf_part [2];
  logic              m_wr;
  logic [4:0]        m_wr_word;

  assign cur_word  = mw_first ? 5'd0 : mf_word;
  assign cur_slot  = mw_first ? 2'd0 : mf_slot;
  assign m_wr      = mw_valid & (cur_slot == 2'd2);
  assign m_wr_word = cur_word;
  assign mr_grant  = ~m_wr;

  always_ff @(posedge clk) begin
    if (mw_valid) begin
      if (cur_slot == 2'd2) begin
        mf_slot <= 2'd0;
        mf_word <= cur_word + 5'd1;
      end else begin
        mf_part[cur_slot[0]] <= {mw_im, mw_re};
        mf_slot <= cur_slot + 2'd1;
        mf_word <= cur_word;
      end
    end
  end

  // Macro inputs, registered per SRAM
  logic         m_ce [2];
  logic         m_we [2];
  logic [7:0]   m_addr [2];
  logic [127:0] m_wdata [2];
  logic [127:0] m_rdata [2];
  logic         mr_go;

  assign mr_go = mr_req & mr_grant;

  for (genvar b = 0; b < 2; b++) begin : g_mf
    logic wr_here;
    logic rd_here;

    assign wr_here = m_wr & (mw_rb[3] == b[0]);
    assign rd_here = mr_go & (mr_rb[3] == b[0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        m_ce[b] <= 1'b0;
        m_we[b] <= 1'b0;
      end else begin
        m_ce[b] <= wr_here | rd_here;
        m_we[b] <= wr_here;
      end
    end

    always_ff @(posedge clk) begin
      if (wr_here) begin
        m_addr[b]  <= {mw_rb[2:0], m_wr_word};
        m_wdata[b] <= {8'd0, mw_im, mw_re, mf_part[1], mf_part[0]};
      end else if (rd_here) begin
        m_addr[b]  <= 8'({mr_rb[2:0], 5'd0} + {2'd0, mr_word});
      end
    end

    ram_sp256x128 u_mf (
      .clk   (clk),
      .ce    (m_ce[b]),
      .we    (m_we[b]),
      .addr  (m_addr[b]),
      .wdata (m_wdata[b]),
      .rdata (m_rdata[b])
    );
  end

  // Read capture
  logic       mr_valid_q1;
  logic       mr_valid_q2;
  logic [2:0] mr_info_q1;
  logic [2:0] mr_info_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      mr_valid_q1  <= 1'b0;
      mr_valid_q2  <= 1'b0;
      mr_cap_valid <= 1'b0;
    end else begin
      mr_valid_q1  <= mr_go;
      mr_valid_q2  <= mr_valid_q1;
      mr_cap_valid <= mr_valid_q2;
    end
  end

  always_ff @(posedge clk) begin
    mr_info_q1 <= {mr_rb[3], mr_tag};
    mr_info_q2 <= mr_info_q1;
    if (mr_valid_q2) begin
      mr_cap_data <= m_rdata[mr_info_q2[2]];
      mr_cap_tag  <= mr_info_q2[1:0];
    end
  end

endmodule
