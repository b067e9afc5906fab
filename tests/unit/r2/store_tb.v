// Store-side stress bench on the whole block
`timescale 1ns/1ps

module store_tb;

  localparam [7:0] TAG_MODE_LO = 8'h01;
  localparam [7:0] TAG_MODE_HI = 8'h02;
  localparam [7:0] TAG_LEVEL = 8'h03;
  localparam [7:0] TAG_EOB = 8'h04;
  localparam [7:0] TAG_ROW_START = 8'h05;
  localparam [7:0] TAG_ROW_END = 8'h06;

  // Two rows per lane of about 20 segments each, so the rows outgrow the 128 on-chip segments
  localparam ROWS_PER_LANE = 2;
  localparam BLOCKS_PER_ROW = 240;

  reg clk_sb = 1'b0;
  reg clk_rec = 1'b0;
  reg clk_ed = 1'b0;
  reg clk_ring = 1'b0;

  always #0.46875 clk_sb = ~clk_sb;
  always #0.9375 clk_rec = ~clk_rec;
  always #0.625 clk_ed = ~clk_ed;
  always #5 clk_ring = ~clk_ring;

  reg rst_n = 1'b0;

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
  reg  [255:0] axi_rdata = 256'd0;
  reg          axi_rlast = 1'b0;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;

  integer k;
  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      ingress_data[k] = 32'd0;
      ingress_tag[k] = 8'd0;
      req_row[k] = 8'd0;
    end
  end

  sbuf dut (
    .clk_sb(clk_sb), .clk_rec(clk_rec), .clk_ed(clk_ed), .clk_ring(clk_ring),
    .rst_sb_n(rst_n), .rst_rec_n(rst_n), .rst_ed_n(rst_n), .rst_ring_n(rst_n),
    .ingress0_data(ingress_data[0]), .ingress0_tag(ingress_tag[0]), .ingress0_valid(ingress_valid[0]), .ingress0_ready(ingress_ready[0]),
    .ingress1_data(ingress_data[1]), .ingress1_tag(ingress_tag[1]), .ingress1_valid(ingress_valid[1]), .ingress1_ready(ingress_ready[1]),
    .ingress2_data(ingress_data[2]), .ingress2_tag(ingress_tag[2]), .ingress2_valid(ingress_valid[2]), .ingress2_ready(ingress_ready[2]),
    .ingress3_data(ingress_data[3]), .ingress3_tag(ingress_tag[3]), .ingress3_valid(ingress_valid[3]), .ingress3_ready(ingress_ready[3]),
    .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(2'b00), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(2'b00), .axi_rlast(axi_rlast), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready),
    .refill0_req_row(req_row[0]), .refill0_req_valid(req_valid[0]), .refill0_req_ready(req_ready[0]),
    .refill0_rsp_data(rsp_data[0]), .refill0_rsp_tag(rsp_tag[0]), .refill0_rsp_valid(rsp_valid[0]),
    .refill0_rsp_last(rsp_last[0]), .refill0_rsp_ready(rsp_ready[0]),
    .refill1_req_row(req_row[1]), .refill1_req_valid(req_valid[1]), .refill1_req_ready(req_ready[1]),
    .refill1_rsp_data(rsp_data[1]), .refill1_rsp_tag(rsp_tag[1]), .refill1_rsp_valid(rsp_valid[1]),
    .refill1_rsp_last(rsp_last[1]), .refill1_rsp_ready(rsp_ready[1]),
    .refill2_req_row(req_row[2]), .refill2_req_valid(req_valid[2]), .refill2_req_ready(req_ready[2]),
    .refill2_rsp_data(rsp_data[2]), .refill2_rsp_tag(rsp_tag[2]), .refill2_rsp_valid(rsp_valid[2]),
    .refill2_rsp_last(rsp_last[2]), .refill2_rsp_ready(rsp_ready[2]),
    .refill3_req_row(req_row[3]), .refill3_req_valid(req_valid[3]), .refill3_req_ready(req_ready[3]),
    .refill3_rsp_data(rsp_data[3]), .refill3_rsp_tag(rsp_tag[3]), .refill3_rsp_valid(rsp_valid[3]),
    .refill3_rsp_last(rsp_last[3]), .refill3_rsp_ready(rsp_ready[3]),
    .ring_in(8'h00), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // DRAM with random handshakes and a write response delay
  reg [255:0] dram [0:65535];
  reg [15:0]  write_address [0:63];
  integer     aw_in = 0;
  integer     aw_out = 0;
  integer     write_beat = 0;
  integer     bursts_written = 0;
  integer     bursts_read = 0;
  integer     seed = 9;
  reg [15:0]  read_address [0:63];
  integer     ar_in = 0;
  integer     ar_out = 0;
  integer     read_beat = 0;
  integer     response_due [0:63];
  integer     resp_in = 0;
  integer     resp_out = 0;
  integer     cycle = 0;

  always @(posedge clk_sb) begin
    cycle = cycle + 1;
    if (axi_awvalid && axi_awready) begin
      write_address[aw_in % 64] = axi_awaddr[20:5];
      aw_in = aw_in + 1;
    end
    if (axi_wvalid && axi_wready) begin
      dram[write_address[aw_out % 64] + write_beat] = axi_wdata;
      write_beat = write_beat + 1;
      if (axi_wlast) begin
        if (write_beat != 8) begin
          $display("FAIL: burst of %0d beats", write_beat);
        end
        write_beat = 0;
        aw_out = aw_out + 1;
        bursts_written = bursts_written + 1;
        response_due[resp_in % 64] = cycle + 200 + ($random(seed) & 2047);
        resp_in = resp_in + 1;
      end
    end
    if (axi_bvalid && axi_bready) begin
      axi_bvalid <= 1'b0;
      resp_out = resp_out + 1;
    end else if (!axi_bvalid && resp_out < resp_in && response_due[resp_out % 64] <= cycle) begin
      axi_bvalid <= 1'b1;
    end
    axi_awready <= (aw_in - aw_out) < 8 && ($random(seed) & 3) != 0;
    axi_wready <= aw_out < aw_in && ($random(seed) & 3) != 0;
    // Reads are served in order, one beat at a time
    if (axi_arvalid && axi_arready) begin
      read_address[ar_in % 64] = axi_araddr[20:5];
      ar_in = ar_in + 1;
    end
    if (axi_rvalid && axi_rready) begin
      read_beat = read_beat + 1;
      if (read_beat == 8) begin
        read_beat = 0;
        ar_out = ar_out + 1;
        bursts_read = bursts_read + 1;
      end
    end
    axi_arready <= (ar_in - ar_out) < 8;
    if (ar_out < ar_in && ($random(seed) & 1)) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= dram[read_address[ar_out % 64] + read_beat];
      axi_rlast <= read_beat == 7;
    end else if (!(axi_rvalid && !axi_rready)) begin
      axi_rvalid <= 1'b0;
    end
  end

  // Row contents come from a generator seeded by the row number, so writer and checker agree
  function [31:0] mix(input [31:0] value);
    begin
      mix = value * 32'd1103515245 + 32'd12345;
    end
  endfunction

  // Generator state: 0..3 writers, 4..7 checkers
  reg [31:0] gen_random [0:7];
  integer    gen_phase [0:7];
  integer    gen_blocks [0:7];
  integer    gen_levels [0:7];
  reg [7:0]  gen_row [0:7];

  task automatic gen_start(input integer g, input [7:0] row);
    begin
      gen_random[g] = mix({24'd0, row} + 32'd77);
      gen_phase[g] = 0;
      gen_blocks[g] = 0;
      gen_row[g] = row;
    end
  endtask

  task automatic gen_next(input integer g, output [7:0] tag, output [31:0] value);
    reg [31:0] r;
    begin
      gen_random[g] = mix(gen_random[g]);
      r = gen_random[g];
      case (gen_phase[g])
        0: begin
          tag = TAG_ROW_START;
          value = {16'd0, 8'd2, gen_row[g]};
          gen_phase[g] = 1;
        end
        1: begin
          if (gen_blocks[g] == BLOCKS_PER_ROW) begin
            tag = TAG_ROW_END;
            value = 32'd0;
            gen_phase[g] = 4;
          end else begin
            tag = TAG_MODE_LO;
            value = r;
            gen_phase[g] = 2;
          end
        end
        2: begin
          tag = TAG_MODE_HI;
          value = r ^ 32'h5a5a_0000;
          gen_levels[g] = (r[31:28] == 4'd0) ? 40 : r[26:23];
          gen_phase[g] = 3;
        end
        default: begin
          if (gen_levels[g] == 0) begin
            tag = TAG_EOB;
            value = 32'd0;
            gen_blocks[g] = gen_blocks[g] + 1;
            gen_phase[g] = 1;
          end else begin
            tag = TAG_LEVEL;
            gen_levels[g] = gen_levels[g] - 1;
            if (r[31:29] == 3'd0) value = r[28] ? 32'd32767 : -32'sd32768;
            else value = {{26{r[5]}}, r[5:0]};
          end
        end
      endcase
    end
  endtask

  // Writers: lane L writes rows 1+L and 5+L
  integer rows_written = 0;

  task automatic write_lane(input integer lane);
    integer row_index;
    reg [7:0] tag;
    reg [31:0] value;
    begin
      for (row_index = 0; row_index < ROWS_PER_LANE; row_index = row_index + 1) begin
        gen_start(lane, 1 + lane + 4 * row_index);
        tag = 8'd0;
        while (tag != TAG_ROW_END) begin
          gen_next(lane, tag, value);
          @(negedge clk_ed);
          ingress_data[lane] = value;
          ingress_tag[lane] = tag;
          ingress_valid[lane] = 1'b1;
          @(posedge clk_ed);
          while (!ingress_ready[lane]) @(posedge clk_ed);
          #0.1;
          ingress_valid[lane] = 1'b0;
        end
        rows_written = rows_written + 1;
      end
    end
  endtask

  // Checkers: each port asks for its rows in turn and compares every element
  integer errors = 0;
  integer rows_checked = 0;
  integer elements_checked = 0;
  integer expected_open [0:3];
  integer port_row_count [0:3];

  task automatic request(input integer port, input [7:0] row);
    begin
      gen_start(4 + port, row);
      expected_open[port] = 1;
      @(negedge clk_rec);
      req_row[port] = row;
      req_valid[port] = 1'b1;
      @(posedge clk_rec);
      while (!req_ready[port]) @(posedge clk_rec);
      #0.1;
      req_valid[port] = 1'b0;
    end
  endtask

  task automatic check_element(input integer port, input [7:0] tag, input [31:0] value, input last);
    reg [7:0] want_tag;
    reg [31:0] want_value;
    begin
      if (!expected_open[port]) begin
        if (errors < 10) $display("FAIL: port %0d element %h %h with no row requested", port, tag, value);
        errors = errors + 1;
      end else begin
        gen_next(4 + port, want_tag, want_value);
        if (tag !== want_tag || value !== want_value || last !== (want_tag == TAG_ROW_END)) begin
          if (errors < 10) $display("FAIL: port %0d row %0d element %0d is %h %h last %b, expected %h %h", port,
                                    gen_row[4 + port], elements_checked, tag, value, last, want_tag, want_value);
          errors = errors + 1;
        end
        elements_checked = elements_checked + 1;
        if (last) begin
          expected_open[port] = 0;
          rows_checked = rows_checked + 1;
          port_row_count[port] = port_row_count[port] + 1;
        end
      end
    end
  endtask

  integer port;
  always @(posedge clk_rec) begin
    for (port = 0; port < 4; port = port + 1) begin
      if (rsp_ready[port] && rsp_valid[port][0]) begin
        check_element(port, rsp_tag[port][7:0], rsp_data[port][31:0], rsp_last[port] && !rsp_valid[port][1]);
      end
      if (rsp_ready[port] && rsp_valid[port][1]) begin
        check_element(port, rsp_tag[port][15:8], rsp_data[port][63:32], rsp_last[port]);
      end
    end
  end

  // Watch the pool
  integer least_free = 128;
  integer evictions = 0;
  always @(posedge clk_sb) begin
    if (rst_n && dut.u_alloc.free_count < least_free) least_free = dut.u_alloc.free_count;
    if (dut.u_index.evict_free_valid) evictions = evictions + 1;
  end

  task automatic read_port(input integer port);
    integer row_index;
    integer guard;
    begin
      for (row_index = 0; row_index < ROWS_PER_LANE; row_index = row_index + 1) begin
        // Ask only after the row has started
        guard = 0;
        while (dut.u_index.row_state[1 + port + 4 * row_index] == 2'd0 && guard < 200000) begin
          @(posedge clk_rec);
          guard = guard + 1;
        end
        request(port, 1 + port + 4 * row_index);
        while (expected_open[port]) @(posedge clk_rec);
      end
    end
  endtask

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      expected_open[k] = 0;
      port_row_count[k] = 0;
    end
    #30;
    rst_n = 1'b1;
    while (!ingress_ready[0]) @(posedge clk_ed);
    $display("store_tb: writing %0d rows of %0d blocks on four lanes", 4 * ROWS_PER_LANE, BLOCKS_PER_ROW);
    fork
      write_lane(0);
      write_lane(1);
      write_lane(2);
      write_lane(3);
      begin
        // Readers start once six rows are written, more than the banks hold, so rows are read from the ring
        while (rows_written < 6) @(posedge clk_sb);
        $display("store_tb: %0d bursts written at %0t, readers start", bursts_written, $time);
        fork
          read_port(0);
          read_port(1);
          read_port(2);
          read_port(3);
        join
      end
    join
    repeat (200) @(posedge clk_sb);
    $display("store_tb: %0d rows checked, %0d elements, %0d bursts written, %0d read, %0d evictions, least free %0d",
             rows_checked, elements_checked, bursts_written, bursts_read, evictions, least_free);
    if (rows_checked != 4 * ROWS_PER_LANE) begin
      $display("FAIL: %0d rows delivered", rows_checked);
      errors = errors + 1;
    end
    if (evictions == 0 || bursts_read == 0) begin
      $display("FAIL: the run never evicted or filled");
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS store_tb");
    else $display("FAIL store_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL store_tb: watchdog, %0d rows written, %0d checked, %0d bursts written, %0d read, free %0d",
             rows_written, rows_checked, bursts_written, bursts_read, dut.u_alloc.free_count);
    $finish;
  end

endmodule
