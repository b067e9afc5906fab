// Clock gate for the proof

module ICGx4_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
