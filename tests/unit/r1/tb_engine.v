// Unpack engine bench

`timescale 1ns/1ps

module tb_engine;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.46875 clk = ~clk;

  reg        eng_start = 1'b0;
  reg [7:0]  eng_start_row = 8'd0;
  reg        eng_abandon = 1'b0;
  reg        eo_ready = 1'b0;
  wire       eng_idle;
  wire       eng_taking;
  wire       eo_valid;
  wire [31:0] eo_data;
  wire [7:0] eo_tag;
  wire       eo_last;

  wire        ri_take_req;
  wire [7:0]  ri_take_row;
  wire        ri_take_ack;
  wire        ri_take_ok;
  wire        ri_refresh_req;
  wire        ri_refresh_ack;
  wire        ri_done_req;
  wire [7:0]  ri_done_row;
  wire        ri_done_ack;
  wire [7:0]  ri_frame;
  wire [1:0]  ri_lane;
  wire [2:0]  ri_flags;
  wire [6:0]  ri_head_seg;
  wire        ri_head_valid;
  wire [7:0]  ri_head_seq;
  wire [7:0]  ri_nseg;
  wire [15:0] ri_first_slot;
  wire [18:0] ri_length_bits;
  wire        ri_open;
  wire [31:0] lane_row;
  wire [3:0]  lane_open;
  wire [47:0] lane_commit_words;
  wire        br_req;
  wire        br_gnt;
  wire [10:0] br_addr;
  wire        br_rvalid;
  wire [127:0] br_rdata;
  wire [6:0]  link_rd_seg;
  wire [6:0]  link_rd_next;
  wire        eng_free_req;
  wire        eng_free_gnt;
  wire [6:0]  eng_free_seg;
  wire        fl_req;
  wire        fl_gnt;
  wire [1:0]  fl_lane;
  wire [15:0] fl_slot;
  wire [1:0]  fl_buf;
  wire [3:0]  fl_done;
  wire [3:0]  fl_release;
  wire        fl_err;
  wire        fb_req;
  wire        fb_gnt;
  wire [5:0]  fb_addr;
  wire        fb_rvalid;
  wire [127:0] fb_rdata;

  sbuf_unpack_engine dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .eng_start(eng_start), .eng_start_row(eng_start_row), .eng_abandon(eng_abandon),
    .eng_idle(eng_idle), .eng_taking(eng_taking),
    .eo_valid(eo_valid), .eo_ready(eo_ready), .eo_data(eo_data), .eo_tag(eo_tag), .eo_last(eo_last),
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

  r1_store_model #(.NE(1)) store (
    .clk(clk), .rst(rst),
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
  integer seed = 7;
  integer ready_percent = 100;
  integer received;
  integer current_row = 0;
  integer cycle = 0;
  integer start_cycle;
  integer first_mode_cycle;
  integer elements_seen;
  integer busy_cycles;
  reg     checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive the output ready
  always @(negedge clk) begin
    eo_ready <= ($unsigned($random(seed)) % 100) < ready_percent;
  end

  // Check the +1 copies of the word and fill counters on every cycle
  always @(negedge clk) begin
    if (!rst && (dut.fetch_word_up !== dut.fetch_word + 13'd1 || dut.fill_next_up !== dut.fill_next + 9'd1)) begin
      $display("FAIL: word %0d with copy %0d, fill %0d with copy %0d", dut.fetch_word, dut.fetch_word_up,
               dut.fill_next, dut.fill_next_up);
      errors = errors + 1;
    end
  end

  // Check every element against the row's expected list
  reg [40:0] expected;
  always @(posedge clk) begin
    if (!rst && eo_valid && eng_abandon) begin
      $display("FAIL: element offered while abandoned");
      errors = errors + 1;
    end
    if (!rst && eo_valid && eo_ready) begin
      expected = store.expect_mem[(current_row % 128) * 2048 + received];
      if (!checking || received >= store.expect_count[current_row % 128] || expected !== {eo_last, eo_tag, eo_data}) begin
        if (errors < 10) begin
          $display("FAIL: row %0d element %0d got tag %h data %h last %b, expected tag %h data %h last %b",
                   current_row, received, eo_tag, eo_data, eo_last, expected[39:32], expected[31:0], expected[40]);
        end
        errors = errors + 1;
      end
      if (eo_tag == 8'h01 && first_mode_cycle < 0) begin
        first_mode_cycle = cycle;
      end
      received = received + 1;
    end
    if (!rst && eo_valid && !eo_ready) begin
      busy_cycles = busy_cycles;
    end
  end

  // Count element cycles for the rate check
  always @(posedge clk) begin
    if (!rst && eo_valid && eo_ready) begin
      elements_seen = elements_seen + 1;
    end
  end

  task start_row(input integer row);
    begin
      current_row = row;
      received = 0;
      first_mode_cycle = -1;
      checking = 1'b1;
      @(negedge clk);
      eng_start_row = row;
      eng_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      eng_start = 1'b0;
    end
  endtask

  task wait_idle(input integer limit);
    integer n;
    begin
      n = 0;
      @(negedge clk);
      while (!eng_idle && n < limit) begin
        @(negedge clk);
        n = n + 1;
      end
      if (!eng_idle) begin
        $display("FAIL: engine not idle after %0d cycles on row %0d", limit, current_row);
        errors = errors + 1;
      end
      checking = 1'b0;
    end
  endtask

  task check_row_complete(input integer row, input integer consumed);
    begin
      if (received != store.expect_count[row % 128]) begin
        $display("FAIL: row %0d delivered %0d elements, expected %0d", row, received, store.expect_count[row % 128]);
        errors = errors + 1;
      end
      if (consumed && store.row_done_count[row] != 1) begin
        $display("FAIL: row %0d marked consumed %0d times", row, store.row_done_count[row]);
        errors = errors + 1;
      end
      if (fl_done != 4'd0) begin
        $display("FAIL: fill region slots %b still held after row %0d", fl_done, row);
        errors = errors + 1;
      end
    end
  endtask

  task check_segments_freed(input integer row);
    integer s;
    begin
      for (s = store.row_head_seq[row]; s < store.row_nseg[row]; s = s + 1) begin
        if (store.seg_free_count[store.row_seg[row * 256 + s]] != 1 || store.seg_used[store.row_seg[row * 256 + s]]) begin
          $display("FAIL: row %0d segment %0d (id %0d) freed %0d times", row, s,
                   store.row_seg[row * 256 + s], store.seg_free_count[store.row_seg[row * 256 + s]]);
          errors = errors + 1;
        end
      end
    end
  endtask

  task add_block(input integer levels, input integer span);
    integer n;
    integer v;
    begin
      store.add_mode($random(seed), $random(seed));
      for (n = 0; n < levels; n = n + 1) begin
        v = $random(seed) % span;
        store.add_level(v);
      end
      store.add_eob;
    end
  endtask

  integer n;
  integer words;
  integer total_elements;

  initial begin
    $display("tb_engine: start");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Control outputs must be known after reset
    if (^{eng_idle, eng_taking, eo_valid, ri_take_req, ri_refresh_req, ri_done_req, br_req, fb_req, fl_req,
          fl_release, eng_free_req} === 1'bx) begin
      $display("FAIL: unknown control output after reset");
      errors = errors + 1;
    end

    // Resident closed row with edge levels and an empty block
    $display("tb_engine: resident row with edge levels");
    store.begin_row(1, 9, 0);
    store.add_mode(32'hdeadbeef, 32'h01234567);
    store.add_level(0);
    store.add_level(1);
    store.add_level(-1);
    store.add_level(32767);
    store.add_level(-32768);
    store.add_level(-32767);
    store.add_level(5);
    store.add_eob;
    store.add_mode(32'h0, 32'hffffffff);
    store.add_eob;
    add_block(40, 300);
    store.place_row(0, 3'b000, 2);
    if ($test$plusargs("break")) begin
      store.bank_mem[store.head_segment(1) * 16] = store.bank_mem[store.head_segment(1) * 16] ^ (128'd1 << 60);
      $display("tb_engine: corrupted one stored bit on purpose");
    end
    start_row(1);
    wait_idle(2000);
    check_row_complete(1, 1);
    check_segments_freed(1);
    $display("tb_engine: engine latency from start to first MODE_LO: %0d cycles", first_mode_cycle - start_cycle);

    // Long block across many segments, with bank and free stalls and a slow reader
    $display("tb_engine: 1024-level block over many segments with stalls");
    store.bank_stall_percent = 30;
    store.free_stall_percent = 30;
    ready_percent = 70;
    store.begin_row(2, 9, 1);
    add_block(1024, 32768);
    add_block(3, 4);
    store.place_row(0, 3'b100, 2);
    start_row(2);
    wait_idle(20000);
    check_row_complete(2, 1);
    check_segments_freed(2);

    // Sustained rate on short codes with a ready reader
    $display("tb_engine: element rate on a long row");
    store.bank_stall_percent = 0;
    store.free_stall_percent = 0;
    ready_percent = 100;
    store.begin_row(10, 3, 1);
    for (n = 0; n < 40; n = n + 1) begin
      add_block(60, 8);
    end
    store.place_row(0, 3'b000, 2);
    elements_seen = 0;
    start_row(10);
    wait_idle(20000);
    check_row_complete(10, 1);
    check_segments_freed(10);
    total_elements = store.expect_count[10];
    $display("tb_engine: %0d elements in %0d cycles from the first MODE_LO", total_elements - 1, cycle - first_mode_cycle);
    if ((cycle - first_mode_cycle) > total_elements + 40) begin
      $display("FAIL: element rate below one per cycle (%0d elements, %0d cycles)", total_elements - 1, cycle - first_mode_cycle);
      errors = errors + 1;
    end

    // Sustained rate on the longest codes
    $display("tb_engine: element rate on long codes");
    store.begin_row(11, 3, 1);
    for (n = 0; n < 20; n = n + 1) begin
      add_block(60, 32768);
    end
    store.place_row(0, 3'b000, 2);
    start_row(11);
    wait_idle(20000);
    check_row_complete(11, 1);
    check_segments_freed(11);
    total_elements = store.expect_count[11];
    $display("tb_engine: %0d elements in %0d cycles from the first MODE_LO", total_elements - 1, cycle - first_mode_cycle);
    if ((cycle - first_mode_cycle) > total_elements + 40) begin
      $display("FAIL: element rate below one per cycle on long codes (%0d elements, %0d cycles)", total_elements - 1, cycle - first_mode_cycle);
      errors = errors + 1;
    end

    // Row never written
    $display("tb_engine: absent row");
    store.expect_absent(3, 3);
    start_row(3);
    wait_idle(200);
    check_row_complete(3, 0);

    // Row with its first two segments only in the ring
    $display("tb_engine: row partly in the ring");
    ready_percent = 80;
    store.begin_row(4, 10, 2);
    for (n = 0; n < 12; n = n + 1) begin
      add_block(50, 2000);
    end
    store.place_row(2, 3'b001, 2);
    start_row(4);
    wait_idle(20000);
    check_row_complete(4, 1);
    check_segments_freed(4);

    // Row wholly in the ring
    $display("tb_engine: row wholly in the ring");
    store.begin_row(5, 10, 3);
    for (n = 0; n < 6; n = n + 1) begin
      add_block(50, 2000);
    end
    store.place_row(255, 3'b010, 2);
    start_row(5);
    wait_idle(20000);
    check_row_complete(5, 1);

    // Empty row
    $display("tb_engine: empty row");
    store.begin_row(6, 11, 0);
    store.place_row(0, 3'b000, 2);
    start_row(6);
    wait_idle(500);
    check_row_complete(6, 1);

    // Consumed row
    $display("tb_engine: consumed row");
    store.expect_absent(1, 1);
    start_row(1);
    wait_idle(200);
    check_row_complete(1, 1);

    // Open row read at its write front, then closed
    $display("tb_engine: open row at the write front");
    store.begin_row(7, 12, 2);
    for (n = 0; n < 10; n = n + 1) begin
      add_block(40, 1000);
    end
    store.place_row(0, 3'b000, 1);
    // Only whole words are committed while the row is open. The last partial word waits for the close.
    words = store.row_length[7] / 128;
    store.lane_row[2 * 8 +: 8] = 8'd7;
    store.lane_open[2] = 1'b1;
    store.lane_commit_words[2 * 12 +: 12] = 12'd1;
    start_row(7);
    for (n = 2; n <= words; n = n + 1) begin
      repeat (23) @(negedge clk);
      store.lane_commit_words[2 * 12 +: 12] = n;
      if (received >= store.expect_count[7]) begin
        $display("FAIL: open row finished before it was closed");
        errors = errors + 1;
      end
    end
    repeat (200) @(negedge clk);
    if (eng_idle || received >= store.expect_count[7]) begin
      $display("FAIL: open row ended before it was closed (%0d elements)", received);
      errors = errors + 1;
    end
    store.row_state[7] = 2;
    @(negedge clk);
    store.lane_open[2] = 1'b0;
    wait_idle(5000);
    check_row_complete(7, 1);
    check_segments_freed(7);

    // Abandon in mid-row
    $display("tb_engine: abandoned row drains and is consumed");
    store.begin_row(8, 12, 1);
    for (n = 0; n < 20; n = n + 1) begin
      add_block(40, 1000);
    end
    store.place_row(1, 3'b000, 2);
    start_row(8);
    while (received < 200) begin
      @(negedge clk);
    end
    eng_abandon = 1'b1;
    checking = 1'b0;
    wait_idle(20000);
    eng_abandon = 1'b0;
    if (store.row_done_count[8] != 1) begin
      $display("FAIL: abandoned row 8 marked consumed %0d times", store.row_done_count[8]);
      errors = errors + 1;
    end
    check_segments_freed(8);
    if (fl_done != 4'd0) begin
      $display("FAIL: fill region slots held after the abandoned row");
      errors = errors + 1;
    end

    // Abandon an open row: it drains only once closed
    $display("tb_engine: abandoned open row waits for its end");
    store.begin_row(9, 13, 3);
    for (n = 0; n < 8; n = n + 1) begin
      add_block(40, 1000);
    end
    store.place_row(0, 3'b001, 1);
    words = (store.row_length[9] + 127) / 128;
    store.lane_row[3 * 8 +: 8] = 8'd9;
    store.lane_open[3] = 1'b1;
    store.lane_commit_words[3 * 12 +: 12] = words / 2;
    start_row(9);
    repeat (100) @(negedge clk);
    eng_abandon = 1'b1;
    checking = 1'b0;
    repeat (400) @(negedge clk);
    if (eng_idle || store.row_done_count[9] != 0) begin
      $display("FAIL: abandoned open row finished before it was closed");
      errors = errors + 1;
    end
    store.lane_commit_words[3 * 12 +: 12] = words;
    repeat (20) @(negedge clk);
    store.row_state[9] = 2;
    @(negedge clk);
    store.lane_open[3] = 1'b0;
    wait_idle(5000);
    eng_abandon = 1'b0;
    if (store.row_done_count[9] != 1) begin
      $display("FAIL: abandoned open row 9 marked consumed %0d times", store.row_done_count[9]);
      errors = errors + 1;
    end
    check_segments_freed(9);

    errors = errors + store.errors;
    if (errors == 0) begin
      $display("tb_engine: PASS");
    end else begin
      $display("tb_engine: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("tb_engine: FAIL (time-out)");
    $finish;
  end

endmodule
