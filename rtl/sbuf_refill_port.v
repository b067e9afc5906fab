// Refill port

module sbuf_refill_port (
  input  wire         clk_sb,
  input  wire         clk_rec,
  input  wire         rst_port_sb,
  input  wire         rst_port_rec,
  input  wire         core_ready,
  input  wire         scan_en,

  // Refill pins, clk_rec
  input  wire [7:0]   refill_req_row,
  input  wire         refill_req_valid,
  output wire         refill_req_ready,
  output wire [63:0]  refill_rsp_data,
  output wire [15:0]  refill_rsp_tag,
  output wire [1:0]   refill_rsp_valid,
  output wire         refill_rsp_last,
  input  wire         refill_rsp_ready,

  // Requests to dispatch, clk_sb
  output wire         port_req_valid,
  output wire [7:0]   port_req_row,
  input  wire         port_req_ready,
  input  wire         port_req_idle,

  // Elements from dispatch, clk_sb
  input  wire         port_data_valid,
  output wire         port_data_ready,
  input  wire [31:0]  port_data,
  input  wire [7:0]   port_tag,
  input  wire         port_last,

  // Row delivered, one clk_sb pulse
  output wire         row_served
);

  localparam [7:0] TAG_ROW_END = 8'h06;

  // Reset of the clk_rec side
  // The clk_sb reset is seen directly as well, so the clk_rec side never runs against a write
  // pointer that is already cleared.
  wire rec_reset = rst_port_rec | rst_port_sb;

  // Request capture, clk_rec
  reg       req_valid_q;
  reg [7:0] req_row_q;
  reg       ready_q;
  reg       ready_seen;
  reg       rec_toggle;

  always @(posedge clk_rec) begin
    req_row_q <= refill_req_row;
  end

  // Accept a second request only when both slots are free, because one may be in flight.
  always @(posedge clk_rec) begin
    if (rec_reset) begin
      req_valid_q <= 1'b0;
      ready_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      req_valid_q <= refill_req_valid;
      ready_q <= core_ready & (ready_q ? port_req_idle : port_req_ready);
      ready_seen <= ready_q;
    end
  end

  // Mark the clk_rec phase
  // The toggle is reset by the clk_rec copy of the port reset alone, so it still runs on the first edge of a
  // reset, where a beat presented before it can transfer.
  always @(posedge clk_rec) begin
    if (rst_port_rec) begin
      rec_toggle <= 1'b0;
    end else begin
      rec_toggle <= ~rec_toggle;
    end
  end

  assign refill_req_ready = ready_q;

  // Request hand-over, clk_sb
  // The clk_rec toggle sampled in clk_sb marks the first clk_sb cycle of each clk_rec cycle,
  // so a captured request is passed exactly once.
  reg toggle_sb;
  always @(posedge clk_sb) begin
    toggle_sb <= rec_toggle;
  end

  wire first_half = rec_toggle ^ toggle_sb;
  assign port_req_valid = req_valid_q & ready_seen & first_half & ~rst_port_sb;
  assign port_req_row = req_row_q;

  // Element buffer, written in clk_sb
  reg [3:0]  wr_ptr;
  reg [3:0]  rd_ptr;
  wire [327:0] buffer;

  wire [3:0] used = wr_ptr - rd_ptr;
  assign port_data_ready = (used != 4'd8) & ~rst_port_sb;
  wire       write = port_data_valid & port_data_ready;
  wire [40:0] incoming = {port_last, port_tag, port_data};

  always @(posedge clk_sb) begin
    if (rst_port_sb) begin
      wr_ptr <= 4'd0;
    end else if (write) begin
      wr_ptr <= wr_ptr + 4'd1;
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_entry
      wire entry_clk;
      sbuf_clock_gate u_gate (
        .clk(clk_sb),
        .enable(write & (wr_ptr[2:0] == g)),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );
      reg [40:0] entry;
      always @(posedge entry_clk) begin
        entry <= incoming;
      end
      assign buffer[g*41 +: 41] = entry;
    end
  endgenerate

  // Drain two elements per clk_rec cycle
  // An element written in the clk_sb cycle that ends at this clk_rec edge is taken from the write
  // data directly, which saves one clk_rec cycle of latency.
  wire [3:0] rd_next = rd_ptr + 4'd1;
  wire [3:0] available = wr_ptr + {3'd0, write} - rd_ptr;
  wire [40:0] entry0 = (rd_ptr == wr_ptr) ? incoming : buffer[rd_ptr[2:0]*41 +: 41];
  wire [40:0] entry1 = (rd_next == wr_ptr) ? incoming : buffer[rd_next[2:0]*41 +: 41];

  reg [1:0]  rsp_valid;
  reg        rsp_last;
  reg [63:0] rsp_data;
  reg [15:0] rsp_tag;

  wire load = (rsp_valid == 2'b00) | refill_rsp_ready;
  wire take0 = load & (available != 4'd0);
  wire take1 = take0 & (available != 4'd1) & ~entry0[40];

  always @(posedge clk_rec) begin
    if (rec_reset) begin
      rd_ptr <= 4'd0;
      rsp_valid <= 2'b00;
      rsp_last <= 1'b0;
    end else if (load) begin
      rd_ptr <= rd_ptr + {3'd0, take0} + {3'd0, take1};
      rsp_valid <= {take1, take0};
      rsp_last <= take0 & (take1 ? entry1[40] : entry0[40]);
    end
  end

  wire rsp_clk;
  sbuf_clock_gate u_gate_rsp (
    .clk(clk_rec),
    .enable(take0),
    .scan_en(scan_en),
    .gclk(rsp_clk)
  );

  always @(posedge rsp_clk) begin
    rsp_data <= {entry1[31:0], entry0[31:0]};
    rsp_tag <= {entry1[39:32], entry0[39:32]};
  end

  // Count a row when its ROW_END beat transfers
  wire [7:0] last_tag = rsp_valid[1] ? rsp_tag[15:8] : rsp_tag[7:0];
  wire       end_transfer = (rsp_valid != 2'b00) & refill_rsp_ready & rsp_last & (last_tag == TAG_ROW_END);
  reg        served_rec;

  always @(posedge clk_rec) begin
    if (rst_port_rec) begin
      served_rec <= 1'b0;
    end else begin
      served_rec <= end_transfer;
    end
  end

  assign row_served = served_rec & first_half;

  assign refill_rsp_data = rsp_data;
  assign refill_rsp_tag = rsp_tag;
  assign refill_rsp_valid = rsp_valid;
  assign refill_rsp_last = rsp_last;

endmodule
