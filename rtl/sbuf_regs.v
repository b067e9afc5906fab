// Configuration and status registers

module sbuf_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  output wire        ctrl_enable,
  output wire [31:0] ring_base,
  output wire [4:0]  ring_size,
  output wire [7:0]  low_watermark,
  output wire [7:0]  lane_quota,

  input  wire        protocol_error,
  input  wire        axi_write_error,
  input  wire        axi_read_error,
  input  wire [7:0]  free_segs,
  input  wire [3:0]  row_served
);

  localparam [7:0] ADDR_ID          = 8'h00;
  localparam [7:0] ADDR_CTRL        = 8'h04;
  localparam [7:0] ADDR_RING_BASE   = 8'h08;
  localparam [7:0] ADDR_RING_SIZE   = 8'h0C;
  localparam [7:0] ADDR_WATERMARK   = 8'h10;
  localparam [7:0] ADDR_STATUS      = 8'h14;
  localparam [7:0] ADDR_FREE_SEGS   = 8'h18;
  localparam [7:0] ADDR_ROWS_SERVED = 8'h1C;
  localparam [31:0] BLOCK_ID        = 32'h5B0F_0001;

  // Bring the ring request into clk_sb
  wire request;
  reg  ack_q;

  sbuf_sync u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(reg_req),
    .q(request)
  );

  // Serve each request once, on its first cycle
  wire access = request && !ack_q;
  wire write = access && reg_write;

  always @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request;
    end
  end

  // Hold configuration while enabled
  reg        enable_q;
  reg [31:0] ring_base_q;
  reg [4:0]  ring_size_q;
  reg [15:0] watermark_q;
  wire       config_write = write && !enable_q;
  wire       size_legal = reg_wdata[31:5] == 27'd0 && reg_wdata[4:0] >= 5'd2 && reg_wdata[4:0] <= 5'd16;

  always @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else if (write && reg_addr == ADDR_CTRL) begin
      enable_q <= reg_wdata[0];
    end
  end

  wire base_clk;

  sbuf_clock_gate u_base_gate (
    .clk(clk),
    .enable(rst || (config_write && reg_addr == ADDR_RING_BASE)),
    .scan_en(scan_en),
    .gclk(base_clk)
  );

  always @(posedge base_clk) begin
    if (rst) begin
      ring_base_q <= 32'd0;
    end else begin
      ring_base_q <= reg_wdata;
    end
  end

  // Ignore sizes outside 2 to 16 so that the ring regions always stay legal
  always @(posedge clk) begin
    if (rst) begin
      ring_size_q <= 5'd10;
    end else if (config_write && reg_addr == ADDR_RING_SIZE && size_legal) begin
      ring_size_q <= reg_wdata[4:0];
    end
  end

  wire watermark_clk;

  sbuf_clock_gate u_watermark_gate (
    .clk(clk),
    .enable(rst || (config_write && reg_addr == ADDR_WATERMARK)),
    .scan_en(scan_en),
    .gclk(watermark_clk)
  );

  always @(posedge watermark_clk) begin
    if (rst) begin
      watermark_q <= 16'h2010;
    end else begin
      watermark_q <= reg_wdata[15:0];
    end
  end

  // Collect sticky status, with a new event winning over its clear
  reg  [2:0] status_q;
  wire [2:0] status_set = {axi_read_error, axi_write_error, protocol_error};
  wire [2:0] status_clear = (write && reg_addr == ADDR_STATUS) ? reg_wdata[2:0] : 3'd0;

  always @(posedge clk) begin
    if (rst) begin
      status_q <= 3'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Count delivered rows
  // The rows of a cycle are summed into a register and added a cycle later, to keep the port phase logic off
  // the 32-bit add.
  reg  [31:0] rows_q;
  reg  [2:0]  rows_new;
  wire [2:0]  rows_now = {2'd0, row_served[0]} + {2'd0, row_served[1]} + {2'd0, row_served[2]} + {2'd0, row_served[3]};
  wire        rows_clk;

  always @(posedge clk) begin
    if (rst) begin
      rows_new <= 3'd0;
    end else begin
      rows_new <= rows_now;
    end
  end

  sbuf_clock_gate u_rows_gate (
    .clk(clk),
    .enable(rst || rows_new != 3'd0),
    .scan_en(scan_en),
    .gclk(rows_clk)
  );

  always @(posedge rows_clk) begin
    if (rst) begin
      rows_q <= 32'd0;
    end else begin
      rows_q <= rows_q + {29'd0, rows_new};
    end
  end

  // Return the addressed register
  reg [31:0] read_value;

  always @(*) begin
    case (reg_addr)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {31'd0, enable_q};
      ADDR_RING_BASE: read_value = ring_base_q;
      ADDR_RING_SIZE: read_value = {27'd0, ring_size_q};
      ADDR_WATERMARK: read_value = {16'd0, watermark_q};
      ADDR_STATUS: read_value = {29'd0, status_q};
      ADDR_FREE_SEGS: read_value = {24'd0, free_segs};
      ADDR_ROWS_SERVED: read_value = rows_q;
      default: read_value = 32'd0;
    endcase
  end

  reg  [31:0] rdata_q;
  wire        rdata_clk;

  sbuf_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= read_value;
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign ctrl_enable = enable_q;
  assign ring_base = ring_base_q;
  assign ring_size = ring_size_q;
  assign low_watermark = watermark_q[7:0];
  assign lane_quota = watermark_q[15:8];

endmodule
