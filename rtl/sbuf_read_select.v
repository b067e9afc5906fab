// First level of the bank read crossbar: the banks whose read pins face one channel of the macro row

module sbuf_read_select #(
  parameter READERS = 5,
  parameter BANKS = 2
) (
  input  wire [BANKS*READERS-1:0] hot,
  input  wire [BANKS*128-1:0]     rdata,
  output reg  [READERS*128-1:0]   data
);

  always @* begin : select
    integer reader;
    integer bank;
    data = {READERS*128{1'b0}};
    for (reader = 0; reader < READERS; reader = reader + 1) begin
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        data[reader*128 +: 128] = data[reader*128 +: 128] | ({128{hot[bank*READERS + reader]}} & rdata[bank*128 +: 128]);
      end
    end
  end

endmodule
