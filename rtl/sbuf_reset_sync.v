// Reset synchronizer

module sbuf_reset_sync #(
  parameter SAMPLED = 0
) (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst
);

  reg meta;
  reg stable;

  generate
    if (SAMPLED) begin : g_sampled
      // Sample both edges of the reset
      // The logic behind keeps running while the pin is low, so it must see the assertion on a clock edge too.
      always @(posedge clk) begin
        meta <= rst_n_in;
        stable <= meta;
      end
    end else begin : g_clear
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
    end
  endgenerate

  // Hand the reset to the tester in test mode
  assign rst = test_mode ? ~rst_n_in : ~stable;

endmodule
