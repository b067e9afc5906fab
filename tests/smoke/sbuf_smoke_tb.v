// Top-level smoke test

`timescale 1ns/1ps

module sbuf_smoke_tb #(
  parameter NUM_ENGINES = 4
);

  localparam [7:0] TAG_MODE_LO = 8'h01;
  localparam [7:0] TAG_MODE_HI = 8'h02;
  localparam [7:0] TAG_LEVEL = 8'h03;
  localparam [7:0] TAG_EOB = 8'h04;
  localparam [7:0] TAG_ROW_START = 8'h05;
  localparam [7:0] TAG_ROW_END = 8'h06;
  localparam [7:0] TAG_ROW_ABSENT = 8'h07;

  // Generate the clocks
  reg clk_sb = 1'b0;
  reg clk_rec = 1'b0;
  reg clk_ed = 1'b0;
  reg clk_ring = 1'b0;

  always #0.46875 clk_sb = ~clk_sb;
  always #0.9375 clk_rec = ~clk_rec;
  always #0.625 clk_ed = ~clk_ed;
  always #5 clk_ring = ~clk_ring;

  reg rst_sb_n = 1'b0;
  reg rst_rec_n = 1'b0;
  reg rst_ed_n = 1'b0;
  reg rst_ring_n = 1'b0;

  // Drive the ports
  reg  [31:0]  ingress_data [0:3];
  reg  [7:0]   ingress_tag [0:3];
  reg  [3:0]   ingress_valid = 4'd0;
  wire [3:0]   ingress_ready;

  reg  [7:0]   req_row [0:3];
  reg  [3:0]   req_valid = 4'd0;
  wire [3:0]   req_ready;
  wire [63:0]  rsp_data [0:3];
  wire [15:0]  rsp_tag [0:3];
  wire [1:0]   rsp_valid [0:3];
  wire [3:0]   rsp_last;
  reg  [3:0]   rsp_ready = 4'hF;

  reg  [7:0]   ring_in = 8'h00;
  wire [7:0]   ring_out;
  wire [15:0]  scan_out;

  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_awvalid;
  wire [255:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_wvalid;
  wire         axi_wready;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_arvalid;
  reg  [255:0] axi_rdata = 256'd0;
  reg          axi_rlast = 1'b0;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;

  integer lane;

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      ingress_data[lane] = 32'd0;
      ingress_tag[lane] = 8'd0;
      req_row[lane] = 8'd0;
    end
  end

  sbuf #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    .clk_sb(clk_sb),
    .clk_rec(clk_rec),
    .clk_ed(clk_ed),
    .clk_ring(clk_ring),
    .rst_sb_n(rst_sb_n),
    .rst_rec_n(rst_rec_n),
    .rst_ed_n(rst_ed_n),
    .rst_ring_n(rst_ring_n),
    .ingress0_data(ingress_data[0]),
    .ingress0_tag(ingress_tag[0]),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_ready(ingress_ready[0]),
    .ingress1_data(ingress_data[1]),
    .ingress1_tag(ingress_tag[1]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_ready(ingress_ready[1]),
    .ingress2_data(ingress_data[2]),
    .ingress2_tag(ingress_tag[2]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_ready(ingress_ready[2]),
    .ingress3_data(ingress_data[3]),
    .ingress3_tag(ingress_tag[3]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_ready(ingress_ready[3]),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b1),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(2'b00),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(2'b00),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .refill0_req_row(req_row[0]),
    .refill0_req_valid(req_valid[0]),
    .refill0_req_ready(req_ready[0]),
    .refill0_rsp_data(rsp_data[0]),
    .refill0_rsp_tag(rsp_tag[0]),
    .refill0_rsp_valid(rsp_valid[0]),
    .refill0_rsp_last(rsp_last[0]),
    .refill0_rsp_ready(rsp_ready[0]),
    .refill1_req_row(req_row[1]),
    .refill1_req_valid(req_valid[1]),
    .refill1_req_ready(req_ready[1]),
    .refill1_rsp_data(rsp_data[1]),
    .refill1_rsp_tag(rsp_tag[1]),
    .refill1_rsp_valid(rsp_valid[1]),
    .refill1_rsp_last(rsp_last[1]),
    .refill1_rsp_ready(rsp_ready[1]),
    .refill2_req_row(req_row[2]),
    .refill2_req_valid(req_valid[2]),
    .refill2_req_ready(req_ready[2]),
    .refill2_rsp_data(rsp_data[2]),
    .refill2_rsp_tag(rsp_tag[2]),
    .refill2_rsp_valid(rsp_valid[2]),
    .refill2_rsp_last(rsp_last[2]),
    .refill2_rsp_ready(rsp_ready[2]),
    .refill3_req_row(req_row[3]),
    .refill3_req_valid(req_valid[3]),
    .refill3_req_ready(req_ready[3]),
    .refill3_rsp_data(rsp_data[3]),
    .refill3_rsp_tag(rsp_tag[3]),
    .refill3_rsp_valid(rsp_valid[3]),
    .refill3_rsp_last(rsp_last[3]),
    .refill3_rsp_ready(rsp_ready[3]),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Answer AXI writes and reads from a small DRAM image
  // Write data is taken only while a write address is queued, so every beat has its address.
  reg [255:0] dram [0:32767];
  reg [14:0]  write_address [0:15];
  reg [3:0]   address_in = 4'd0;
  reg [3:0]   address_out = 4'd0;
  reg [2:0]   write_beat = 3'd0;
  reg [14:0]  read_beat;
  reg [3:0]   read_left = 4'd0;
  integer     responses_owed = 0;
  integer     bursts_written = 0;

  assign axi_wready = address_in != address_out;

  always @(posedge clk_sb) begin
    if (axi_awvalid) begin
      write_address[address_in] <= axi_awaddr[19:5];
      address_in <= address_in + 4'd1;
    end
    if (axi_wvalid && axi_wready) begin
      dram[write_address[address_out] + {12'd0, write_beat}] <= axi_wdata;
      write_beat <= write_beat + 3'd1;
      if (axi_wlast) begin
        address_out <= address_out + 4'd1;
        write_beat <= 3'd0;
      end
    end
  end

  always @(posedge clk_sb) begin
    if (axi_wvalid && axi_wready && axi_wlast) begin
      responses_owed = responses_owed + 1;
      bursts_written = bursts_written + 1;
    end
    if (axi_bvalid && axi_bready) begin
      responses_owed = responses_owed - 1;
    end
    axi_bvalid <= responses_owed != 0;
  end

  always @(posedge clk_sb) begin
    if (axi_rvalid && axi_rready) begin
      read_beat <= read_beat + 15'd1;
      read_left <= read_left - 4'd1;
    end
    if (axi_arvalid && read_left == 4'd0) begin
      read_beat <= axi_araddr[19:5];
      read_left <= 4'd8;
    end
  end

  always @(*) begin
    axi_rvalid = read_left != 4'd0;
    axi_rlast = read_left == 4'd1;
    axi_rdata = dram[read_beat];
  end

  // Send one element on a lane
  task automatic send(input integer lane_number, input [7:0] tag, input [31:0] value);
    begin
      @(negedge clk_ed);
      ingress_data[lane_number] = value;
      ingress_tag[lane_number] = tag;
      ingress_valid[lane_number] = 1'b1;
      @(posedge clk_ed);
      while (!ingress_ready[lane_number]) begin
        @(posedge clk_ed);
      end
      #0.1;
      ingress_valid[lane_number] = 1'b0;
    end
  endtask

  // Request a row on a port
  task automatic request(input integer port, input [7:0] row);
    begin
      @(negedge clk_rec);
      req_row[port] = row;
      req_valid[port] = 1'b1;
      @(posedge clk_rec);
      while (!req_ready[port]) begin
        @(posedge clk_rec);
      end
      #0.1;
      req_valid[port] = 1'b0;
    end
  endtask

  // Collect refill elements per port
  reg [39:0] received [0:3][0:63];
  integer    received_count [0:3];
  integer    rows_done [0:3];
  integer    port;

  initial begin
    for (port = 0; port < 4; port = port + 1) begin
      received_count[port] = 0;
      rows_done[port] = 0;
    end
  end

  always @(posedge clk_rec) begin
    for (port = 0; port < 4; port = port + 1) begin
      if (rsp_ready[port] && rsp_valid[port] != 2'b00) begin
        if (rsp_valid[port][0] && received_count[port] < 64) begin
          received[port][received_count[port]] = {rsp_tag[port][7:0], rsp_data[port][31:0]};
          received_count[port] = received_count[port] + 1;
        end
        if (rsp_valid[port][1] && received_count[port] < 64) begin
          received[port][received_count[port]] = {rsp_tag[port][15:8], rsp_data[port][63:32]};
          received_count[port] = received_count[port] + 1;
        end
        if (rsp_last[port]) begin
          rows_done[port] = rows_done[port] + 1;
        end
      end
    end
  end

  // Build the expected elements of each port
  reg [39:0] expected [0:3][0:63];
  integer    expected_count [0:3];

  initial begin
    for (port = 0; port < 4; port = port + 1) begin
      expected_count[port] = 0;
    end
  end

  task automatic expect_element(input integer port_number, input [7:0] tag, input [31:0] value);
    begin
      expected[port_number][expected_count[port_number]] = {tag, value};
      expected_count[port_number] = expected_count[port_number] + 1;
    end
  endtask

  // Write the row of one lane and note what its reader must get
  // Lane L writes row 5+L of frame 1: a block with three levels and, on odd lanes, a second block with none.
  task automatic write_row(input integer lane_number, input integer reader);
    reg [7:0] row;
    begin
      row = 8'd5 + lane_number[7:0];
      send(lane_number, TAG_ROW_START, {16'd0, 8'd1, row});
      send(lane_number, TAG_MODE_LO, 32'h1122_3340 + lane_number);
      send(lane_number, TAG_MODE_HI, 32'h5566_7780 + lane_number);
      send(lane_number, TAG_LEVEL, 32'd5 + lane_number);
      send(lane_number, TAG_LEVEL, -32'sd3 - lane_number);
      send(lane_number, TAG_LEVEL, 32'd0);
      send(lane_number, TAG_EOB, 32'd0);
      if (lane_number % 2 == 1) begin
        send(lane_number, TAG_MODE_LO, 32'hCAFE_0000 + lane_number);
        send(lane_number, TAG_MODE_HI, 32'hBEEF_0000 + lane_number);
        send(lane_number, TAG_EOB, 32'd0);
      end
      send(lane_number, TAG_ROW_END, 32'd0);

      expect_element(reader, TAG_ROW_START, {16'd0, 8'd1, row});
      expect_element(reader, TAG_MODE_LO, 32'h1122_3340 + lane_number);
      expect_element(reader, TAG_MODE_HI, 32'h5566_7780 + lane_number);
      expect_element(reader, TAG_LEVEL, 32'd5 + lane_number);
      expect_element(reader, TAG_LEVEL, -32'sd3 - lane_number);
      expect_element(reader, TAG_LEVEL, 32'd0);
      expect_element(reader, TAG_EOB, 32'd0);
      if (lane_number % 2 == 1) begin
        expect_element(reader, TAG_MODE_LO, 32'hCAFE_0000 + lane_number);
        expect_element(reader, TAG_MODE_HI, 32'hBEEF_0000 + lane_number);
        expect_element(reader, TAG_EOB, 32'd0);
      end
      expect_element(reader, TAG_ROW_END, 32'd0);
    end
  endtask

  // Compare a port's stream with the expected elements
  integer errors = 0;
  integer index;

  task check_port(input integer port_number);
    begin
      if (received_count[port_number] != expected_count[port_number]) begin
        $display("smoke: port %0d gave %0d elements, expected %0d", port_number, received_count[port_number],
                 expected_count[port_number]);
        errors = errors + 1;
      end
      for (index = 0; index < expected_count[port_number] && index < received_count[port_number]; index = index + 1) begin
        if (received[port_number][index] !== expected[port_number][index]) begin
          $display("smoke: port %0d element %0d is tag %h value %h, expected tag %h value %h", port_number, index,
                   received[port_number][index][39:32], received[port_number][index][31:0],
                   expected[port_number][index][39:32], expected[port_number][index][31:0]);
          errors = errors + 1;
        end
      end
    end
  endtask

  // Flag an output with an unknown bit
  task check_known(input [8*20-1:0] name, input [31:0] value);
    begin
      if (^value === 1'bx) begin
        $display("smoke: %0s is unknown after reset (%b)", name, value);
        errors = errors + 1;
      end
    end
  endtask

  // Read a register over the ring
  reg [7:0] frame [0:5];
  integer   byte_index;

  task ring_read(input [7:0] address, output [31:0] value);
    begin
      frame[0] = 8'h83;
      frame[1] = address;
      for (byte_index = 2; byte_index < 6; byte_index = byte_index + 1) begin
        frame[byte_index] = 8'h00;
      end
      for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin
        @(negedge clk_ring);
        ring_in = frame[byte_index];
      end
      @(negedge clk_ring);
      ring_in = 8'h00;
      while (ring_out !== 8'hC3) begin
        @(negedge clk_ring);
      end
      @(negedge clk_ring);
      if (ring_out !== address) begin
        $display("smoke: ring response address %h, expected %h", ring_out, address);
        errors = errors + 1;
      end
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        @(negedge clk_ring);
        value = {value[23:0], ring_out};
      end
    end
  endtask

  // Stop a hung run
  initial begin
    #20000;
    $display("smoke: FAIL, watchdog expired at %0t", $realtime);
    $finish;
  end

  reg [31:0] register_value;

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("smoke: reset, %0d engines", NUM_ENGINES);
    #20;
    rst_sb_n = 1'b1;
    rst_rec_n = 1'b1;
    rst_ed_n = 1'b1;
    rst_ring_n = 1'b1;

    $display("smoke: waiting for ingress ready");
    while (!ingress_ready[0]) begin
      @(posedge clk_ed);
    end
    $display("smoke: ingress ready at %0t", $realtime);

    // Look for unknown control outputs, which only a four-state simulator can show
    $display("smoke: checking control outputs for unknown values");
    check_known("ingress ready", {28'd0, ingress_ready});
    check_known("refill req_ready", {28'd0, req_ready});
    check_known("refill rsp_valid", {24'd0, rsp_valid[3], rsp_valid[2], rsp_valid[1], rsp_valid[0]});
    check_known("refill rsp_last", {28'd0, rsp_last});
    check_known("axi_awvalid", {31'd0, axi_awvalid});
    check_known("axi_wvalid", {31'd0, axi_wvalid});
    check_known("axi_wlast", {31'd0, axi_wlast});
    check_known("axi_bready", {31'd0, axi_bready});
    check_known("axi_arvalid", {31'd0, axi_arvalid});
    check_known("axi_rready", {31'd0, axi_rready});
    check_known("ring_out", {24'd0, ring_out});
    check_known("scan_out", {16'd0, scan_out});

    $display("smoke: reading the ID register over the ring");
    ring_read(8'h00, register_value);
    if (register_value !== 32'h5B0F_0001) begin
      $display("smoke: ID register reads %h", register_value);
      errors = errors + 1;
    end

    $display("smoke: writing rows 5 to 8 of frame 1 on lanes 0 to 3");
    fork
      write_row(0, 1);
      write_row(1, 2);
      write_row(2, 3);
      write_row(3, 0);
    join
    repeat (40) @(posedge clk_sb);

    $display("smoke: requesting each row on another port, then unwritten row 20 on port 1");
    fork
      request(0, 8'd8);
      request(1, 8'd5);
      request(2, 8'd6);
      request(3, 8'd7);
    join
    request(1, 8'd20);
    expect_element(1, TAG_ROW_ABSENT, 32'd20);
    while (rows_done[0] < 1 || rows_done[1] < 2 || rows_done[2] < 1 || rows_done[3] < 1) begin
      @(posedge clk_rec);
    end
    repeat (4) @(posedge clk_rec);

    for (port = 0; port < 4; port = port + 1) begin
      $display("smoke: checking port %0d, %0d elements", port, received_count[port]);
      check_port(port);
    end
    // Wait for the ring write of every closed row
    index = 0;
    while (bursts_written < 4 && index < 200) begin
      @(posedge clk_sb);
      index = index + 1;
    end
    $display("smoke: %0d AXI bursts written", bursts_written);
    if (bursts_written != 4) begin
      $display("smoke: expected one ring write per row, so 4 bursts");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
