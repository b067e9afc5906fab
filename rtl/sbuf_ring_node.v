// Register ring node

module sbuf_ring_node #(
  parameter [4:0] NODE_ID = 5'd3
) (
  input  wire        clk_ring,
  input  wire        rst_ring,
  input  wire        scan_en,

  input  wire [7:0]  ring_in,
  output wire [7:0]  ring_out,

  output wire        reg_req,
  output wire        reg_write,
  output wire [7:0]  reg_addr,
  output wire [31:0] reg_wdata,
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata
);

  localparam [7:0] IDLE = 8'h00;

  reg  [2:0]  position;
  reg         own;
  reg         busy;
  reg         request;
  reg         respond;
  reg  [2:0]  send_index;
  reg         write_q;
  reg  [39:0] frame_q;
  reg  [31:0] response_q;
  reg  [7:0]  out_q;
  wire        ack_ring;

  // Register the ring input at the edge
  // The input register has no reset. A header sampled at the first edge after rst_ring_n rises is still in it
  // at the last edge of rst_ring, where the parse below takes it.
  reg  [7:0]  in_q;

  always @(posedge clk_ring) begin
    in_q <= ring_in;
  end

  // Track byte positions of passing frames
  // In reset the parse registers load what the byte in in_q would give them as the first byte out of reset.
  // A header that arrives in the first cycle after the pin rises is then parsed at the last reset edge, so
  // its frame keeps the usual timing with the full two-stage reset synchronizer.
  wire header = position == 3'd0 && in_q[7];
  wire gap = position == 3'd0 && !in_q[7];
  wire request_byte = in_q[7] && !in_q[6] && in_q[4:0] == NODE_ID;
  wire take = position == 3'd0 && request_byte && !busy && !ack_ring;
  wire frame_end = own && position == 3'd5;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      position <= {2'd0, in_q[7]};
    end else if (header) begin
      position <= 3'd1;
    end else if (position == 3'd5) begin
      position <= 3'd0;
    end else if (position != 3'd0) begin
      position <= position + 3'd1;
    end
  end

  // Remove a request addressed to this node
  always @(posedge clk_ring) begin
    if (rst_ring) begin
      own <= request_byte;
    end else begin
      own <= take || (own && position != 3'd5);
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring ? request_byte : take) begin
      write_q <= in_q[5];
    end
  end

  // Shift in the address and data bytes
  wire frame_clk;

  sbuf_clock_gate u_frame_gate (
    .clk(clk_ring),
    .enable(own),
    .scan_en(scan_en),
    .gclk(frame_clk)
  );

  always @(posedge frame_clk) begin
    frame_q <= {frame_q[31:0], in_q};
  end

  // Run the four-phase handshake into clk_sb
  // The address and data stay put from the raise of the request to the end of the response, which is what lets
  // clk_sb sample them once the request is seen.
  sbuf_sync u_ack_sync (
    .clk(clk_ring),
    .rst(rst_ring),
    .d(reg_ack),
    .q(ack_ring)
  );

  wire complete = request && ack_ring;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      request <= 1'b0;
    end else if (frame_end) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Keep the read data, or echo the written data
  wire response_clk;

  sbuf_clock_gate u_response_gate (
    .clk(clk_ring),
    .enable(complete),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always @(posedge response_clk) begin
    response_q <= write_q ? frame_q[31:0] : reg_rdata;
  end

  // Send the response frame in a gap
  wire start = respond && send_index == 3'd0 && gap;
  wire last = send_index == 3'd5;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      respond <= 1'b0;
      send_index <= 3'd0;
    end else begin
      if (complete) begin
        respond <= 1'b1;
      end else if (last) begin
        respond <= 1'b0;
      end
      if (start) begin
        send_index <= 3'd1;
      end else if (last) begin
        send_index <= 3'd0;
      end else if (send_index != 3'd0) begin
        send_index <= send_index + 3'd1;
      end
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      busy <= request_byte;
    end else if (take) begin
      busy <= 1'b1;
    end else if (last) begin
      busy <= 1'b0;
    end
  end

  // Choose the outgoing byte
  reg [7:0] response_byte;

  always @(*) begin
    case (send_index)
      3'd1: response_byte = frame_q[39:32];
      3'd2: response_byte = response_q[31:24];
      3'd3: response_byte = response_q[23:16];
      3'd4: response_byte = response_q[15:8];
      default: response_byte = response_q[7:0];
    endcase
  end

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      out_q <= IDLE;
    end else if (start) begin
      out_q <= {2'b11, write_q, NODE_ID};
    end else if (send_index != 3'd0) begin
      out_q <= response_byte;
    end else if (take || own) begin
      out_q <= IDLE;
    end else begin
      out_q <= in_q;
    end
  end

  // Send the last reset cycle's byte in the first cycle out of reset
  // out_q is still held idle at the last reset edge, so that byte, forwarded or dropped as parsed above, leaves
  // from held_q instead. The release of rst_ring selects it on a clk_ring edge, and only a new assertion within
  // that cycle would switch ring_out back to idle between edges.
  reg  [7:0] held_q;
  reg        running;

  always @(posedge clk_ring) begin
    if (rst_ring) begin
      held_q <= request_byte ? IDLE : in_q;
    end
    running <= !rst_ring;
  end

  assign ring_out = (running || rst_ring) ? out_q : held_q;
  assign reg_req = request;
  assign reg_write = write_q;
  assign reg_addr = frame_q[39:32];
  assign reg_wdata = frame_q[31:0];

endmodule
