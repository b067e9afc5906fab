// Read-side bench: dispatch, engines and refill ports

`timescale 1ns/1ps

module tb_read_side;

  parameter NUM_ENGINES = 4;
  localparam NE = NUM_ENGINES;

  // Clocks with aligned rising edges
  reg clk_sb = 1'b0;
  reg clk_rec = 1'b0;
  always #0.46875 clk_sb = ~clk_sb;
  always #0.9375 clk_rec = ~clk_rec;

  integer sb_cycle = 0;
  always @(posedge clk_sb) begin
    sb_cycle <= sb_cycle + 1;
  end

  // Resets as the top builds them
  reg  rst_sb = 1'b1;
  reg  rst_rec_pin = 1'b1;
  reg  core_ready = 1'b0;
  reg  rst_rec_sync1 = 1'b1;
  reg  rst_rec_sync2 = 1'b1;
  reg  rst_port_sb = 1'b1;
  reg  rst_port_rec = 1'b1;
  always @(posedge clk_sb or posedge rst_rec_pin) begin
    if (rst_rec_pin) begin
      rst_rec_sync1 <= 1'b1;
      rst_rec_sync2 <= 1'b1;
    end else begin
      rst_rec_sync1 <= 1'b0;
      rst_rec_sync2 <= rst_rec_sync1;
    end
  end
  always @(posedge clk_sb) begin
    rst_port_sb <= rst_sb | rst_rec_sync2;
  end
  always @(posedge clk_rec) begin
    rst_port_rec <= rst_port_sb;
  end

  // Refill pins
  reg  [7:0]  req_row [0:3];
  reg  [3:0]  req_valid;
  wire [3:0]  req_ready;
  wire [63:0] rsp_data [0:3];
  wire [15:0] rsp_tag [0:3];
  wire [1:0]  rsp_valid [0:3];
  wire [3:0]  rsp_last;
  reg  [3:0]  rsp_ready;

  // Port to dispatch
  wire [3:0]   port_req_valid;
  wire [31:0]  port_req_row;
  wire [3:0]   port_req_ready;
  wire [3:0]   port_req_idle;
  wire [3:0]   port_data_valid;
  wire [3:0]   port_data_ready;
  wire [127:0] port_data;
  wire [31:0]  port_tag;
  wire [3:0]   port_last;
  wire [3:0]   row_served;

  // Dispatch to engines
  wire [NE-1:0]    eng_start;
  wire [NE*8-1:0]  eng_start_row;
  wire [NE-1:0]    eng_abandon;
  wire [NE-1:0]    eng_idle;
  wire [NE-1:0]    eng_taking;
  wire [NE-1:0]    eo_valid;
  wire [NE-1:0]    eo_ready;
  wire [NE*32-1:0] eo_data;
  wire [NE*8-1:0]  eo_tag;
  wire [NE-1:0]    eo_last;

  // Engines to the store model
  wire [NE-1:0]     ri_take_req;
  wire [NE*8-1:0]   ri_take_row;
  wire [NE-1:0]     ri_take_ack;
  wire [NE-1:0]     ri_take_ok;
  wire [NE-1:0]     ri_refresh_req;
  wire [NE-1:0]     ri_refresh_ack;
  wire [NE-1:0]     ri_done_req;
  wire [NE*8-1:0]   ri_done_row;
  wire [NE-1:0]     ri_done_ack;
  wire [NE*8-1:0]   ri_frame;
  wire [NE*2-1:0]   ri_lane;
  wire [NE*3-1:0]   ri_flags;
  wire [NE*7-1:0]   ri_head_seg;
  wire [NE-1:0]     ri_head_valid;
  wire [NE*8-1:0]   ri_head_seq;
  wire [NE*8-1:0]   ri_nseg;
  wire [NE*16-1:0]  ri_first_slot;
  wire [NE*19-1:0]  ri_length_bits;
  wire [NE-1:0]     ri_open;
  wire [31:0]       lane_row;
  wire [3:0]        lane_open;
  wire [47:0]       lane_commit_words;
  wire [NE-1:0]     br_req;
  wire [NE-1:0]     br_gnt;
  wire [NE*11-1:0]  br_addr;
  wire [NE-1:0]     br_rvalid;
  wire [NE*128-1:0] br_rdata;
  wire [NE*7-1:0]   link_rd_seg;
  wire [NE*7-1:0]   link_rd_next;
  wire [NE-1:0]     eng_free_req;
  wire [NE-1:0]     eng_free_gnt;
  wire [NE*7-1:0]   eng_free_seg;
  wire [NE-1:0]     fl_req;
  wire [NE-1:0]     fl_gnt;
  wire [NE*2-1:0]   fl_lane;
  wire [NE*16-1:0]  fl_slot;
  wire [NE*2-1:0]   fl_buf;
  wire [NE*4-1:0]   fl_done;
  wire [NE*4-1:0]   fl_release;
  wire [NE-1:0]     fl_err;
  wire [NE-1:0]     fb_req;
  wire [NE-1:0]     fb_gnt;
  wire [NE*6-1:0]   fb_addr;
  wire [NE-1:0]     fb_rvalid;
  wire [NE*128-1:0] fb_rdata;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_port
      sbuf_refill_port u_port (
        .clk_sb(clk_sb), .clk_rec(clk_rec), .rst_port_sb(rst_port_sb), .rst_port_rec(rst_port_rec),
        .core_ready(core_ready), .scan_en(1'b0),
        .refill_req_row(req_row[g]), .refill_req_valid(req_valid[g]), .refill_req_ready(req_ready[g]),
        .refill_rsp_data(rsp_data[g]), .refill_rsp_tag(rsp_tag[g]), .refill_rsp_valid(rsp_valid[g]),
        .refill_rsp_last(rsp_last[g]), .refill_rsp_ready(rsp_ready[g]),
        .port_req_valid(port_req_valid[g]), .port_req_row(port_req_row[g*8 +: 8]),
        .port_req_ready(port_req_ready[g]), .port_req_idle(port_req_idle[g]),
        .port_data_valid(port_data_valid[g]), .port_data_ready(port_data_ready[g]),
        .port_data(port_data[g*32 +: 32]), .port_tag(port_tag[g*8 +: 8]), .port_last(port_last[g]),
        .row_served(row_served[g])
      );
    end
    for (g = 0; g < NE; g = g + 1) begin : g_engine
      sbuf_unpack_engine u_engine (
        .clk(clk_sb), .rst(rst_sb), .scan_en(1'b0),
        .eng_start(eng_start[g]), .eng_start_row(eng_start_row[g*8 +: 8]), .eng_abandon(eng_abandon[g]),
        .eng_idle(eng_idle[g]), .eng_taking(eng_taking[g]),
        .eo_valid(eo_valid[g]), .eo_ready(eo_ready[g]), .eo_data(eo_data[g*32 +: 32]),
        .eo_tag(eo_tag[g*8 +: 8]), .eo_last(eo_last[g]),
        .ri_take_req(ri_take_req[g]), .ri_take_row(ri_take_row[g*8 +: 8]), .ri_take_ack(ri_take_ack[g]),
        .ri_take_ok(ri_take_ok[g]), .ri_refresh_req(ri_refresh_req[g]), .ri_refresh_ack(ri_refresh_ack[g]),
        .ri_done_req(ri_done_req[g]), .ri_done_row(ri_done_row[g*8 +: 8]), .ri_done_ack(ri_done_ack[g]),
        .ri_frame(ri_frame[g*8 +: 8]), .ri_lane(ri_lane[g*2 +: 2]), .ri_flags(ri_flags[g*3 +: 3]),
        .ri_head_seg(ri_head_seg[g*7 +: 7]), .ri_head_valid(ri_head_valid[g]), .ri_head_seq(ri_head_seq[g*8 +: 8]),
        .ri_nseg(ri_nseg[g*8 +: 8]), .ri_first_slot(ri_first_slot[g*16 +: 16]),
        .ri_length_bits(ri_length_bits[g*19 +: 19]), .ri_open(ri_open[g]),
        .lane_row(lane_row), .lane_open(lane_open), .lane_commit_words(lane_commit_words),
        .br_req(br_req[g]), .br_gnt(br_gnt[g]), .br_addr(br_addr[g*11 +: 11]), .br_rvalid(br_rvalid[g]),
        .br_rdata(br_rdata[g*128 +: 128]),
        .link_rd_seg(link_rd_seg[g*7 +: 7]), .link_rd_next(link_rd_next[g*7 +: 7]),
        .eng_free_req(eng_free_req[g]), .eng_free_gnt(eng_free_gnt[g]), .eng_free_seg(eng_free_seg[g*7 +: 7]),
        .fl_req(fl_req[g]), .fl_gnt(fl_gnt[g]), .fl_lane(fl_lane[g*2 +: 2]), .fl_slot(fl_slot[g*16 +: 16]),
        .fl_buf(fl_buf[g*2 +: 2]), .fl_done(fl_done[g*4 +: 4]), .fl_release(fl_release[g*4 +: 4]),
        .fl_err(fl_err[g]),
        .fb_req(fb_req[g]), .fb_gnt(fb_gnt[g]), .fb_addr(fb_addr[g*6 +: 6]), .fb_rvalid(fb_rvalid[g]),
        .fb_rdata(fb_rdata[g*128 +: 128])
      );
    end
  endgenerate

  sbuf_refill_dispatch #(.NUM_ENGINES(NE)) u_dispatch (
    .clk(clk_sb), .rst(rst_sb), .rst_port(rst_port_sb),
    .port_req_valid(port_req_valid), .port_req_row(port_req_row),
    .port_req_ready(port_req_ready), .port_req_idle(port_req_idle),
    .eng_start(eng_start), .eng_start_row(eng_start_row), .eng_abandon(eng_abandon),
    .eng_idle(eng_idle), .eng_taking(eng_taking),
    .eo_valid(eo_valid), .eo_ready(eo_ready), .eo_data(eo_data), .eo_tag(eo_tag), .eo_last(eo_last),
    .port_data_valid(port_data_valid), .port_data_ready(port_data_ready),
    .port_data(port_data), .port_tag(port_tag), .port_last(port_last)
  );

  r1_store_model #(.NE(NE)) store (
    .clk(clk_sb), .rst(rst_sb),
    .ri_take_req(ri_take_req), .ri_take_row(ri_take_row), .ri_take_ack(ri_take_ack), .ri_take_ok(ri_take_ok),
    .ri_refresh_req(ri_refresh_req), .ri_refresh_ack(ri_refresh_ack),
    .ri_done_req(ri_done_req), .ri_done_row(ri_done_row), .ri_done_ack(ri_done_ack),
    .ri_frame(ri_frame), .ri_lane(ri_lane), .ri_flags(ri_flags), .ri_head_seg(ri_head_seg),
    .ri_head_valid(ri_head_valid), .ri_head_seq(ri_head_seq), .ri_nseg(ri_nseg),
    .ri_first_slot(ri_first_slot), .ri_length_bits(ri_length_bits), .ri_open(ri_open),
    .lane_row(lane_row), .lane_open(lane_open), .lane_commit_words(lane_commit_words),
    .br_req(br_req), .br_gnt(br_gnt), .br_addr(br_addr), .br_rvalid(br_rvalid), .br_rdata(br_rdata),
    .link_rd_seg(link_rd_seg), .link_rd_next(link_rd_next),
    .eng_free_req(eng_free_req), .eng_free_gnt(eng_free_gnt), .eng_free_seg(eng_free_seg),
    .fl_req(fl_req), .fl_gnt(fl_gnt), .fl_lane(fl_lane), .fl_slot(fl_slot), .fl_buf(fl_buf),
    .fl_done(fl_done), .fl_release(fl_release), .fl_err(fl_err),
    .fb_req(fb_req), .fb_gnt(fb_gnt), .fb_addr(fb_addr), .fb_rvalid(fb_rvalid), .fb_rdata(fb_rdata)
  );

  integer errors = 0;
  integer seed = 11;
  integer ready_percent = 100;
  integer p;
  integer n;

  // Expected rows per port, in request order
  integer expect_rows [0:3][0:63];
  integer expect_head [0:3];
  integer expect_tail [0:3];
  integer expect_index [0:3];
  integer served [0:3];
  integer checking_on = 1;

  // Latency probe
  real    accept_time [0:3];
  real    latency_ns;
  integer latency_max = 0;
  integer latency_cycles;
  reg     latency_armed [0:3];

  initial begin
    for (p = 0; p < 4; p = p + 1) begin
      expect_head[p] = 0;
      expect_tail[p] = 0;
      expect_index[p] = 0;
      served[p] = 0;
      req_valid[p] = 1'b0;
      req_row[p] = 8'd0;
      latency_armed[p] = 1'b0;
    end
    rsp_ready = 4'hf;
  end

  reg [3:0] rsp_ready_hold = 4'd0;
  always @(negedge clk_rec) begin
    for (p = 0; p < 4; p = p + 1) begin
      rsp_ready[p] <= !rsp_ready_hold[p] && ($unsigned($random(seed)) % 100) < ready_percent;
    end
  end

  // Reset behaviour at the pins
  always @(negedge clk_rec) begin
    for (p = 0; p < 4; p = p + 1) begin
      if (rst_port_rec && (req_ready[p] || rsp_valid[p] != 2'b00)) begin
        $display("FAIL: port %0d shows ready %b valid %b while in reset", p, req_ready[p], rsp_valid[p]);
        errors = errors + 1;
      end
    end
  end

  // No next row starts early with four engines
  integer next_max = 0;
  always @(posedge clk_sb) begin
    if (!rst_sb && u_dispatch.next_count > next_max) begin
      next_max = u_dispatch.next_count;
    end
    if (!rst_sb && u_dispatch.next_count > NE - 4) begin
      $display("FAIL: %0d engines hold next rows with %0d engines", u_dispatch.next_count, NE);
      errors = errors + 1;
    end
  end

  // Check one element at a port
  reg [40:0] expected;
  integer    row;
  task check_element(input integer port, input [7:0] tag, input [31:0] data, input last_here, input last_flag);
    begin
      if (expect_head[port] == expect_tail[port]) begin
        $display("FAIL: port %0d element tag %h data %h with no request outstanding", port, tag, data);
        errors = errors + 1;
      end else begin
        row = expect_rows[port][expect_head[port] % 64];
        expected = store.expect_mem[(row % 128) * 2048 + expect_index[port]];
        if (expected[39:0] !== {tag, data} || (last_here && expected[40] !== last_flag) || (!last_here && expected[40])) begin
          if (errors < 12) begin
            $display("FAIL: port %0d row %0d element %0d got tag %h data %h, expected tag %h data %h last %b",
                     port, row, expect_index[port], tag, data, expected[39:32], expected[31:0], expected[40]);
          end
          errors = errors + 1;
        end
        expect_index[port] = expect_index[port] + 1;
        if (expected[40]) begin
          expect_head[port] = expect_head[port] + 1;
          expect_index[port] = 0;
          served[port] = served[port] + 1;
        end
      end
    end
  endtask

  always @(posedge clk_rec) begin
    if (!rst_port_rec && checking_on) begin
      for (p = 0; p < 4; p = p + 1) begin
        if (rsp_valid[p] == 2'b10) begin
          $display("FAIL: port %0d valid 10", p);
          errors = errors + 1;
        end
        if (rsp_valid[p] != 2'b00 && rsp_ready[p]) begin
          check_element(p, rsp_tag[p][7:0], rsp_data[p][31:0], ~rsp_valid[p][1], rsp_last[p]);
          if (rsp_valid[p][1]) begin
            check_element(p, rsp_tag[p][15:8], rsp_data[p][63:32], 1'b1, rsp_last[p]);
          end
        end
      end
    end
  end

  // Mark the presenting edge of the first MODE_LO for the latency probe
  real present_time [0:3];
  always @(posedge clk_rec) begin
    #0.01;
    for (p = 0; p < 4; p = p + 1) begin
      if (latency_armed[p] && rsp_valid[p][0] && (rsp_tag[p][7:0] == 8'h01 || (rsp_valid[p][1] && rsp_tag[p][15:8] == 8'h01))) begin
        present_time[p] = $realtime - 0.01;
        latency_ns = present_time[p] - accept_time[p];
        latency_cycles = $rtoi(latency_ns / 0.9375 + 0.5);
        $display("tb_read_side: port %0d first MODE_LO presented %0d clk_sb cycles after the accepting edge", p, latency_cycles);
        if (latency_cycles > latency_max) begin
          latency_max = latency_cycles;
        end
        latency_armed[p] = 1'b0;
      end
    end
  end

  // Count elements delivered at port 0
  integer rate_count;
  integer rate_first;
  integer rate_last;
  integer rec_cycle = 0;
  always @(posedge clk_rec) begin
    rec_cycle <= rec_cycle + 1;
    if (!rst_port_rec && rsp_valid[0] != 2'b00 && rsp_ready[0]) begin
      if (rate_first < 0) begin
        rate_first = rec_cycle;
      end
      rate_last = rec_cycle;
      rate_count = rate_count + rsp_valid[0][0] + rsp_valid[0][1];
    end
  end

  // Count ROW_END beats that transfer at the pins, and the served pulses in clk_sb
  integer row_end_beats [0:3];
  integer served_pulses [0:3];
  initial begin
    for (p = 0; p < 4; p = p + 1) begin
      row_end_beats[p] = 0;
      served_pulses[p] = 0;
    end
  end

  always @(posedge clk_rec) begin : row_end_count
    integer q;
    for (q = 0; q < 4; q = q + 1) begin
      if (rsp_valid[q] != 2'b00 && rsp_ready[q] && rsp_last[q]
          && (rsp_valid[q][1] ? rsp_tag[q][15:8] : rsp_tag[q][7:0]) == 8'h06) begin
        row_end_beats[q] = row_end_beats[q] + 1;
      end
    end
  end

  always @(posedge clk_sb) begin : served_count
    integer q;
    for (q = 0; q < 4; q = q + 1) begin
      if (row_served[q] === 1'b1) begin
        served_pulses[q] = served_pulses[q] + 1;
      end
    end
  end

  // Note a ROW_END written into the buffer of port 0
  integer row_end_written = 0;
  always @(posedge clk_sb) begin
    if (port_data_valid[0] && port_data_ready[0] && port_last[0] && port_tag[7:0] == 8'h06) begin
      row_end_written = row_end_written + 1;
    end
  end

  task check_served(input [511:0] phase);
    integer q;
    begin
      repeat (4) @(negedge clk_sb);
      for (q = 0; q < 4; q = q + 1) begin
        if (served_pulses[q] != row_end_beats[q]) begin
          $display("FAIL: %0s: port %0d counted %0d rows served for %0d ROW_END beats", phase, q, served_pulses[q], row_end_beats[q]);
          errors = errors + 1;
        end
      end
      $display("tb_read_side: %0s: rows served %0d %0d %0d %0d", phase, served_pulses[0], served_pulses[1], served_pulses[2], served_pulses[3]);
    end
  endtask

  // Issue one request on a port and wait until it is accepted
  task automatic request(input integer port, input integer request_row, input integer outcome_row);
    begin
      @(negedge clk_rec);
      req_row[port] = request_row;
      req_valid[port] = 1'b1;
      @(posedge clk_rec);
      while (!req_ready[port]) begin
        @(posedge clk_rec);
      end
      accept_time[port] = $realtime;
      expect_rows[port][expect_tail[port] % 64] = outcome_row;
      expect_tail[port] = expect_tail[port] + 1;
      #0.1;
      req_valid[port] = 1'b0;
    end
  endtask

  task wait_drained(input integer limit);
    integer cycles;
    integer busy;
    begin
      cycles = 0;
      busy = 1;
      while (busy && cycles < limit) begin
        @(negedge clk_sb);
        cycles = cycles + 1;
        busy = 0;
        for (p = 0; p < 4; p = p + 1) begin
          if (expect_head[p] != expect_tail[p]) begin
            busy = 1;
          end
        end
        if (eng_idle != {NE{1'b1}}) begin
          busy = 1;
        end
      end
      if (busy) begin
        $display("FAIL: traffic not drained after %0d cycles", limit);
        errors = errors + 1;
        for (p = 0; p < 4; p = p + 1) begin
          $display("  port %0d: %0d of %0d rows served", p, expect_head[p], expect_tail[p]);
        end
      end
    end
  endtask

  task add_block(input integer levels, input integer span);
    integer k;
    begin
      store.add_mode($random(seed), $random(seed));
      for (k = 0; k < levels; k = k + 1) begin
        store.add_level($random(seed) % span);
      end
      store.add_eob;
    end
  endtask

  task make_row(input integer row_number, input integer blocks, input integer ring_segments);
    integer k;
    begin
      store.begin_row(row_number, 2, row_number % 4);
      for (k = 0; k < blocks; k = k + 1) begin
        add_block(8 + ($unsigned($random(seed)) % 40), 3000);
      end
      store.place_row(ring_segments, 3'b000, 2);
    end
  endtask

  task check_consumed(input integer row_number);
    integer s;
    begin
      if (store.row_done_count[row_number] != 1) begin
        $display("FAIL: row %0d marked consumed %0d times", row_number, store.row_done_count[row_number]);
        errors = errors + 1;
      end
      for (s = store.row_head_seq[row_number]; s < store.row_nseg[row_number]; s = s + 1) begin
        if (store.seg_used[store.row_seg[row_number * 256 + s]]) begin
          $display("FAIL: row %0d segment %0d not freed", row_number, s);
          errors = errors + 1;
        end
      end
    end
  endtask

  integer wave;
  integer r;

  initial begin
    $display("tb_read_side: start, %0d engines", NE);
    repeat (6) @(negedge clk_rec);
    rst_sb = 1'b0;
    rst_rec_pin = 1'b0;
    repeat (4) @(negedge clk_rec);
    core_ready = 1'b1;
    repeat (2) @(negedge clk_rec);

    // Control outputs must be known after reset
    if (^{req_ready, rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3], rsp_last, eng_start, eng_abandon,
          port_req_valid, port_data_valid, port_data_ready, eo_ready, row_served} === 1'bx) begin
      $display("FAIL: unknown control output after reset");
      errors = errors + 1;
    end

    // Resident-row latency without contention
    $display("tb_read_side: resident-row latency");
    make_row(20, 3, 0);
    request(0, 20, 20);
    latency_armed[0] = 1'b1;
    wait_drained(4000);
    check_consumed(20);
    $display("FIGURE refill_latency_cycles %0d", latency_max);
    if (latency_max > 12 || latency_max == 0) begin
      $display("FAIL: resident-row latency %0d clk_sb cycles, limit 12", latency_max);
      errors = errors + 1;
    end

    // Element rate at one port with a ready reader
    $display("tb_read_side: element rate at a port");
    make_row(21, 40, 0);
    rate_count = 0;
    rate_first = -1;
    request(0, 21, 21);
    wait_drained(20000);
    check_consumed(21);
    $display("tb_read_side: %0d elements in %0d clk_rec cycles at port 0", rate_count, rate_last - rate_first + 1);
    if (rate_count * 100 < 190 * (rate_last - rate_first + 1)) begin
      $display("FAIL: port rate below 1.9 elements per clk_rec cycle");
      errors = errors + 1;
    end

    // Four ports, three rows each, two outstanding per port, slow readers
    $display("tb_read_side: four ports with two requests each");
    ready_percent = 60;
    for (r = 0; r < 12; r = r + 1) begin
      make_row(30 + r, 2 + r % 3, (r % 4 == 3) ? 1 : 0);
    end
    if ($test$plusargs("break")) begin
      store.bank_mem[store.head_segment(30) * 16 + 1] = ~store.bank_mem[store.head_segment(30) * 16 + 1];
      $display("tb_read_side: corrupted one stored word on purpose");
    end
    fork
      begin
        request(0, 30, 30);
        request(0, 31, 31);
        request(0, 32, 32);
      end
      begin
        request(1, 33, 33);
        request(1, 34, 34);
        request(1, 35, 35);
      end
      begin
        request(2, 36, 36);
        request(2, 37, 37);
        request(2, 38, 38);
      end
      begin
        request(3, 39, 39);
        request(3, 40, 40);
        request(3, 41, 41);
      end
    join
    wait_drained(40000);
    for (r = 30; r < 42; r = r + 1) begin
      check_consumed(r);
    end

    // Two requests on one row in the same cycle: the lower port takes it
    $display("tb_read_side: two ports request one row together");
    ready_percent = 100;
    make_row(50, 2, 0);
    store.expect_absent(50 + 64, 50);
    fork
      request(1, 50, 50);
      request(2, 50, 50 + 64);
    join
    wait_drained(4000);
    check_consumed(50);

    // A row requested twice by one port, then a consumed row
    $display("tb_read_side: one port asks twice for one row");
    make_row(51, 2, 0);
    store.expect_absent(51 + 64, 51);
    request(3, 51, 51);
    request(3, 51, 51 + 64);
    wait_drained(4000);
    check_consumed(51);

    check_served("before the resets");

    // Requests accepted before the enable falls are still served
    $display("tb_read_side: enable falls after requests are accepted");
    make_row(57, 3, 0);
    make_row(58, 2, 1);
    fork
      request(0, 57, 57);
      request(1, 58, 58);
    join
    core_ready = 1'b0;
    repeat (4) @(negedge clk_rec);
    if (req_ready != 4'd0) begin
      $display("FAIL: req_ready %b while the block is disabled", req_ready);
      errors = errors + 1;
    end
    wait_drained(4000);
    check_consumed(57);
    check_consumed(58);
    core_ready = 1'b1;
    check_served("after the enable fell");

    // A row whose ROW_END waits in the port buffer when the port resets is not counted
    $display("tb_read_side: refill reset with a whole row in the port buffer");
    store.begin_row(59, 2, 3);
    add_block(2, 8);
    store.place_row(0, 3'b000, 2);
    rsp_ready_hold = 4'b0001;
    row_end_written = 0;
    request(0, 59, 59);
    n = 0;
    while (row_end_written == 0 && n < 400) begin
      @(negedge clk_sb);
      n = n + 1;
    end
    if (row_end_written == 0) begin
      $display("FAIL: the ROW_END of row 59 never reached the port buffer");
      errors = errors + 1;
    end
    repeat (4) @(negedge clk_sb);
    checking_on = 0;
    rst_rec_pin = 1'b1;
    repeat (6) @(negedge clk_rec);
    rsp_ready_hold = 4'b0000;
    for (p = 0; p < 4; p = p + 1) begin
      expect_head[p] = expect_tail[p];
      expect_index[p] = 0;
    end
    @(negedge clk_rec);
    rst_rec_pin = 1'b0;
    while (rst_port_rec) begin
      @(negedge clk_rec);
    end
    checking_on = 1;
    check_consumed(59);
    check_served("after a row was dropped in the port buffer");

    // Port reset in mid-traffic: abandoned rows drain and are consumed
    $display("tb_read_side: refill reset alone in mid-traffic");
    ready_percent = 50;
    make_row(52, 6, 0);
    make_row(53, 6, 1);
    make_row(54, 2, 0);
    request(0, 52, 52);
    request(1, 53, 53);
    repeat (60) @(negedge clk_sb);
    checking_on = 0;
    rst_rec_pin = 1'b1;
    repeat (10) @(negedge clk_rec);
    for (p = 0; p < 4; p = p + 1) begin
      expect_head[p] = expect_tail[p];
      expect_index[p] = 0;
    end
    @(negedge clk_rec);
    rst_rec_pin = 1'b0;
    while (rst_port_rec) begin
      @(negedge clk_rec);
    end
    checking_on = 1;
    request(2, 54, 54);
    wait_drained(8000);
    check_consumed(52);
    check_consumed(53);
    check_consumed(54);

    // Core reset alone, then a request right after it ends
    $display("tb_read_side: core reset alone");
    make_row(55, 3, 0);
    request(3, 55, 55);
    repeat (30) @(negedge clk_sb);
    checking_on = 0;
    rst_sb = 1'b1;
    core_ready = 1'b0;
    repeat (6) @(negedge clk_rec);
    for (p = 0; p < 4; p = p + 1) begin
      expect_head[p] = expect_tail[p];
      expect_index[p] = 0;
    end
    store.row_held[55] = 1'b0;
    store.row_state[55] = 2;
        make_row(56, 2, 0);
    rst_sb = 1'b0;
    @(negedge clk_sb);
    core_ready = 1'b1;
    while (rst_port_rec) begin
      @(negedge clk_rec);
    end
    checking_on = 1;
    request(3, 56, 56);
    wait_drained(4000);
    check_consumed(56);

    check_served("at the end");
    $display("tb_read_side: at most %0d engines held next rows", next_max);
    if (NE > 4 && next_max == 0) begin
      $display("FAIL: no next row started early with %0d engines", NE);
      errors = errors + 1;
    end

    errors = errors + store.errors;
    if (errors == 0) begin
      $display("tb_read_side: PASS");
    end else begin
      $display("tb_read_side: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("tb_read_side: FAIL (time-out)");
    $finish;
  end

endmodule
