// ============================================================================
// det_xstore.sv : prior mean store of two RB-symbols
// ============================================================================

module det_xstore (
  input  logic        clk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  // Only bits 0 and 32 of the mask are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] wmask
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Word {slot, index}: index 0 to 47 holds two entries of one slot
  localparam int WORDS = 48;

  // Writes are whole 32-bit entries, so wmask bit 0 enables the low entry and
  // bit 32 the high one, and the other mask bits are not used.
  logic [2*WORDS-1:0][1:0][31:0] entry;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar index = 0; index < WORDS; index++) begin : g_word
      logic hit;

      assign hit = wen && (waddr == 7'((slot << 6) + index));

      for (genvar half = 0; half < 2; half++) begin : g_half
        always_ff @(posedge clk) begin
          if (hit && wmask[32*half]) begin
            entry[slot*WORDS+index][half] <= wdata[32*half +: 32];
          end
        end
      end
    end
  end

  // Read port, one cycle
  always_ff @(posedge clk) begin
    if (ren) begin
      if (raddr[5:0] < 6'(WORDS)) begin
        rdata <= entry[7'(raddr[6]) * 7'(WORDS) + 7'(raddr[5:0])];
      end else begin
        rdata <= '0;
      end
    end
  end

endmodule
