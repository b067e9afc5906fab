// Two-flop synchronizer

module sbuf_sync (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);

  reg meta;
  reg stable;

  // Sample the foreign bit twice
  always @(posedge clk) begin
    if (rst) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
