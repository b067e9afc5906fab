// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam [7:0] TAG_MODE_LO = 8'h01;
  localparam [7:0] TAG_MODE_HI = 8'h02;
  localparam [7:0] TAG_LEVEL = 8'h03;
  localparam [7:0] TAG_EOB = 8'h04;
  localparam [7:0] TAG_ROW_START = 8'h05;
  localparam [7:0] TAG_ROW_END = 8'h06;
  localparam integer ROW_ELEMENTS = 8;
  localparam integer ROWS_PER_LANE = 2;

  // Clocks, with clk_rec divided from clk_sb so that rising edges align
  reg clk_sb = 1'b0;
  reg clk_rec = 1'b0;
  reg clk_ed = 1'b0;
  reg clk_ring = 1'b0;

  always #0.46875 clk_sb = ~clk_sb;
  always @(posedge clk_sb) clk_rec <= ~clk_rec;
  always #0.625 clk_ed = ~clk_ed;
  always #5 clk_ring = ~clk_ring;

  reg rst_sb_n = 1'b0;
  reg rst_rec_n = 1'b0;
  reg rst_ed_n = 1'b0;
  reg rst_ring_n = 1'b0;

  // Port signals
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
  reg  [3:0]   rsp_ready = 4'd0;

  reg  [7:0]   ring_in = 8'h00;
  wire [7:0]   ring_out;
  wire [15:0]  scan_out;

  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_awvalid;
  reg          axi_awready = 1'b0;
  wire [255:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_wvalid;
  reg          axi_wready = 1'b0;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_arvalid;
  reg          axi_arready = 1'b0;
  reg  [255:0] axi_rdata = {256{1'bx}};
  reg  [1:0]   axi_rresp = 2'bxx;
  reg          axi_rlast = 1'bx;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;

  sbuf dut (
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
    .axi_awready(axi_awready),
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
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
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

  // Check the control outputs once every reset has acted
  reg     checking = 1'b0;
  integer unknowns = 0;
  integer checks = 0;

  task check;
    input [8*24-1:0] name;
    input [7:0]      value;
    begin
      checks = checks + 1;
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $display("four state: %0s is %b at %0t ps", name, value, $time);
        end
      end
    end
  endtask

  always @(negedge clk_sb) begin
    if (checking) begin
      check("axi_awvalid", axi_awvalid);
      check("axi_wvalid", axi_wvalid);
      check("axi_wlast", axi_wlast);
      check("axi_bready", axi_bready);
      check("axi_arvalid", axi_arvalid);
      check("axi_rready", axi_rready);
    end
  end

  always @(negedge clk_rec) begin
    if (checking) begin
      check("refill0_req_ready", req_ready[0]);
      check("refill1_req_ready", req_ready[1]);
      check("refill2_req_ready", req_ready[2]);
      check("refill3_req_ready", req_ready[3]);
      check("refill0_rsp_valid", rsp_valid[0]);
      check("refill1_rsp_valid", rsp_valid[1]);
      check("refill2_rsp_valid", rsp_valid[2]);
      check("refill3_rsp_valid", rsp_valid[3]);
      check("refill0_rsp_last", rsp_last[0]);
      check("refill1_rsp_last", rsp_last[1]);
      check("refill2_rsp_last", rsp_last[2]);
      check("refill3_rsp_last", rsp_last[3]);
    end
  end

  always @(negedge clk_ed) begin
    if (checking) begin
      check("ingress0_ready", ingress_ready[0]);
      check("ingress1_ready", ingress_ready[1]);
      check("ingress2_ready", ingress_ready[2]);
      check("ingress3_ready", ingress_ready[3]);
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      check("ring_out", ring_out);
      check("scan_out[7:0]", scan_out[7:0]);
      check("scan_out[15:8]", scan_out[15:8]);
    end
  end

  // Feed each lane two short rows, with unknown payload between elements
  reg     [3:0] ingress_taken = 4'd0;
  integer       ingress_count [0:3];
  integer       accepted = 0;

  always @(posedge clk_ed) begin
    ingress_taken <= ingress_valid & ingress_ready;
  end

  function [39:0] lane_element;
    input integer lane;
    input integer index;
    integer row;
    integer step;
    reg [7:0] row_number;
    begin
      row = index / ROW_ELEMENTS;
      row_number = lane + 4 * row;
      step = index % ROW_ELEMENTS;
      case (step)
        0: lane_element = {TAG_ROW_START, 24'd0, row_number};
        1: lane_element = {TAG_MODE_LO, 32'h1234_0000 + lane};
        2: lane_element = {TAG_MODE_HI, 32'h0000_5678};
        3: lane_element = {TAG_LEVEL, 32'd3};
        4: lane_element = {TAG_LEVEL, -32'sd2};
        5: lane_element = {TAG_LEVEL, 32'd700};
        6: lane_element = {TAG_EOB, 32'd0};
        default: lane_element = {TAG_ROW_END, 32'd0};
      endcase
    end
  endfunction

  reg ingress_on = 1'b0;
  integer lane;

  always @(negedge clk_ed) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (ingress_taken[lane]) begin
        ingress_count[lane] = ingress_count[lane] + 1;
        accepted = accepted + 1;
      end
      if (ingress_on && ingress_count[lane] < ROWS_PER_LANE * ROW_ELEMENTS && ($random & 3) != 0) begin
        ingress_valid[lane] = 1'b1;
        {ingress_tag[lane], ingress_data[lane]} = lane_element(lane, ingress_count[lane]);
      end else if (!ingress_valid[lane] || ingress_taken[lane]) begin
        ingress_valid[lane] = 1'b0;
        ingress_tag[lane] = 8'hxx;
        ingress_data[lane] = 32'hxxxx_xxxx;
      end
    end
  end

  // Request each lane's rows on the refill ports, and take responses with a random ready
  reg     [3:0] req_taken = 4'd0;
  integer       requests [0:3];
  integer       beats = 0;
  reg           refill_on = 1'b0;
  integer       port;

  always @(posedge clk_rec) begin
    req_taken <= req_valid & req_ready;
    for (port = 0; port < 4; port = port + 1) begin
      if (rsp_valid[port] != 2'b00 && rsp_ready[port]) begin
        beats = beats + 1;
      end
    end
  end

  always @(negedge clk_rec) begin
    for (port = 0; port < 4; port = port + 1) begin
      if (req_taken[port]) begin
        requests[port] = requests[port] + 1;
      end
      if (refill_on && requests[port] < ROWS_PER_LANE) begin
        req_valid[port] = 1'b1;
        req_row[port] = port + 4 * requests[port];
      end else begin
        req_valid[port] = 1'b0;
        req_row[port] = 8'hxx;
      end
      rsp_ready[port] = ($random & 3) != 0;
    end
  end

  // Answer AXI writes and reads with random stalls and unknown payload between beats
  integer b_pending = 0;
  integer reads_open = 0;
  integer read_beat = 0;
  reg     r_taken = 1'b0;

  always @(posedge clk_sb) begin
    if (!rst_sb_n) begin
      b_pending <= 0;
      reads_open <= 0;
      read_beat <= 0;
      r_taken <= 1'b0;
    end else begin
      b_pending <= b_pending + (axi_wvalid && axi_wready && axi_wlast) - (axi_bvalid && axi_bready);
      reads_open <= reads_open + (axi_arvalid && axi_arready) - (axi_rvalid && axi_rready && axi_rlast);
      if (axi_rvalid && axi_rready) begin
        read_beat <= axi_rlast ? 0 : read_beat + 1;
      end
      r_taken <= axi_rvalid && axi_rready;
    end
    axi_awready <= $random;
    axi_wready <= $random;
    axi_arready <= $random;
  end

  always @(negedge clk_sb) begin
    axi_bvalid = rst_sb_n && b_pending > 0;
    if (rst_sb_n && axi_rvalid && !r_taken) begin
      axi_rvalid = 1'b1;
    end else if (rst_sb_n && reads_open > 0 && ($random & 1)) begin
      axi_rvalid = 1'b1;
      axi_rdata = {8{$random}};
      axi_rresp = 2'b00;
      axi_rlast = (read_beat == 7);
    end else begin
      axi_rvalid = 1'b0;
      axi_rdata = {256{1'bx}};
      axi_rresp = 2'bxx;
      axi_rlast = 1'bx;
    end
  end

  // Send ring frames: a read of the identity register, a frame for another node, and a status write
  reg [7:0] frames [0:17];
  integer   ring_byte = 0;
  reg       ring_on = 1'b0;
  integer   ring_seen = 0;

  initial begin
    frames[0] = 8'h83; frames[1] = 8'h00; frames[2] = 8'h00; frames[3] = 8'h00; frames[4] = 8'h00; frames[5] = 8'h00;
    frames[6] = 8'h87; frames[7] = 8'h04; frames[8] = 8'h00; frames[9] = 8'h00; frames[10] = 8'h00; frames[11] = 8'h01;
    frames[12] = 8'hA3; frames[13] = 8'h14; frames[14] = 8'h00; frames[15] = 8'h00; frames[16] = 8'h00; frames[17] = 8'h07;
  end

  always @(negedge clk_ring) begin
    if (ring_on && ring_byte < 18) begin
      ring_in = frames[ring_byte];
      ring_byte = ring_byte + 1;
    end else begin
      ring_in = 8'h00;
    end
    if (ring_out[7] === 1'b1) begin
      ring_seen = ring_seen + 1;
    end
  end

  // Hold one reset low for a number of its own clock cycles
  task pulse_reset;
    input integer domain;
    input integer cycles;
    begin
      case (domain)
        0: begin rst_sb_n = 1'b0; repeat (cycles) @(negedge clk_sb); rst_sb_n = 1'b1; end
        1: begin rst_rec_n = 1'b0; repeat (cycles) @(negedge clk_rec); rst_rec_n = 1'b1; end
        2: begin rst_ed_n = 1'b0; repeat (cycles) @(negedge clk_ed); rst_ed_n = 1'b1; end
        default: begin rst_ring_n = 1'b0; repeat (cycles) @(negedge clk_ring); rst_ring_n = 1'b1; end
      endcase
    end
  endtask

  integer domain;
  integer slot;

  initial begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      ingress_count[slot] = 0;
      ingress_data[slot] = 32'hxxxx_xxxx;
      ingress_tag[slot] = 8'hxx;
      requests[slot] = 0;
      req_row[slot] = 8'hxx;
    end

    // Assert every reset, and check from four clk_ring cycles on
    $display("four state: resets asserted");
    repeat (4) @(negedge clk_ring);
    checking = 1'b1;
    $display("four state: checking control outputs from %0t ps", $time);

    // Release the resets one domain at a time
    @(negedge clk_ring) rst_ring_n = 1'b1;
    @(negedge clk_ed) rst_ed_n = 1'b1;
    @(negedge clk_rec) rst_rec_n = 1'b1;
    @(negedge clk_sb) rst_sb_n = 1'b1;
    $display("four state: resets released, row index sweep");
    repeat (300) @(negedge clk_sb);

    // Run a little traffic on every interface
    $display("four state: traffic");
    ingress_on = 1'b1;
    ring_on = 1'b1;
    repeat (150) @(negedge clk_sb);
    refill_on = 1'b1;
    repeat (300) @(negedge clk_sb);

    // Reset each domain alone in mid-traffic
    for (domain = 0; domain < 4; domain = domain + 1) begin
      $display("four state: %0s reset alone", domain == 0 ? "rst_sb_n" : domain == 1 ? "rst_rec_n" :
               domain == 2 ? "rst_ed_n" : "rst_ring_n");
      pulse_reset(domain, 6);
      repeat (domain == 0 ? 320 : 60) @(negedge clk_sb);
    end

    $display("four state: %0d ingress elements accepted, %0d refill beats, %0d ring frame headers out, %0d checks",
             accepted, beats, ring_seen, checks);
    if (unknowns != 0) begin
      $display("four state: simulation FAIL, %0d unknown control outputs", unknowns);
    end else if (accepted == 0 || beats == 0 || ring_seen == 0) begin
      $display("four state: simulation FAIL, traffic did not flow");
    end else begin
      $display("four state: simulation PASS");
    end
    $finish;
  end

endmodule
