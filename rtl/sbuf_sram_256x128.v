// 256x128 SRAM wrapper

module sbuf_sram_256x128 (
  input  wire         clk,
  input  wire         rst,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  reg         ce_q;
  reg         we_q;
  reg [7:0]   addr_q;
  reg [127:0] wdata_q;

  // Register the macro inputs
  always @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce_q),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(rdata)
  );

endmodule
