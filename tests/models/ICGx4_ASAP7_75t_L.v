// Clock gate cell model

module ICGx4_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  // Latch the enable while the clock is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule
