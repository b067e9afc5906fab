// Clock gate wrapper

module sbuf_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gclk
);

  // Use the x4 kit cell, because one gate may drive up to 64 flip-flops before the tree buffers its output.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gclk)
  );

endmodule
