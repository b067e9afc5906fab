// Lockup latch cell models

module DLLx1_ASAP7_75t_L (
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

module DLLx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx1_ASAP7_75t_SL (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx2_ASAP7_75t_SL (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx3_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx3_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx3_ASAP7_75t_SL (
  input  wire CLK,
  input  wire D,
  output reg  Q
);

  always @(*) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
