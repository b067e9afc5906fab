// Reset synchronizer

module sbuf_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst
);

  reg meta;
  reg stable;

  // Assert at once and release on the second edge
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Hand the reset to the tester in test mode
  assign rst = test_mode ? ~rst_n_in : ~stable;

endmodule
