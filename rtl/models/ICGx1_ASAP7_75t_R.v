// ============================================================================
// ICGx1_ASAP7_75t_R.v : behavioural model of the clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
