// Lockup latch model

module lockup_latch_model (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  // Pass D while the clock is low
  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
