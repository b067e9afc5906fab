// Row index unit bench
`timescale 1ns/1ps

module index_tb;

  localparam ENGINES = 4;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = !clk;

  wire         index_ready;
  reg  [3:0]   pk_req = 4'd0;
  wire [3:0]   pk_gnt;
  reg  [7:0]   pk_op = 8'd0;
  reg  [31:0]  pk_row = 32'd0;
  reg  [31:0]  pk_frame = 32'd0;
  reg  [27:0]  pk_seg = 28'd0;
  reg  [63:0]  pk_slot = 64'd0;
  reg  [75:0]  pk_length = 76'd0;
  reg  [11:0]  pk_flags = 12'd0;
  reg  [3:0]   take_req = 4'd0;
  reg  [3:0]   refresh_req = 4'd0;
  reg  [31:0]  take_row = 32'd0;
  wire [3:0]   take_ack;
  wire [3:0]   take_ok;
  wire [3:0]   refresh_ack;
  wire [7:0]   ri_frame;
  wire [1:0]   ri_lane;
  wire [2:0]   ri_flags;
  wire [6:0]   ri_head_seg;
  wire         ri_head_valid;
  wire [7:0]   ri_head_seq;
  wire [7:0]   ri_nseg;
  wire [15:0]  ri_first_slot;
  wire [18:0]  ri_length_bits;
  wire         ri_open;
  reg  [3:0]   done_req = 4'd0;
  reg  [31:0]  done_row = 32'd0;
  wire [3:0]   done_ack;
  reg  [7:0]   free_count = 8'd100;
  reg  [127:0] seg_written = 128'd0;
  wire [6:0]   evict_link_seg;
  reg  [6:0]   link [0:127];
  wire         evict_free_valid;
  wire [6:0]   evict_free_seg;
  reg          wr_err_req = 1'b0;
  reg  [7:0]   wr_err_row = 8'd0;
  reg  [15:0]  wr_err_slot = 16'd0;
  wire         wr_err_gnt;
  wire         reclaim_valid;
  wire [1:0]   reclaim_lane;
  wire [15:0]  reclaim_slot;
  wire [7:0]   oldest_row;

  sbuf_row_index #(.NUM_ENGINES(ENGINES)) dut (
    .clk(clk), .rst(rst), .index_ready(index_ready),
    .pk_req(pk_req), .pk_gnt(pk_gnt), .pk_op(pk_op), .pk_row(pk_row), .pk_frame(pk_frame), .pk_seg(pk_seg),
    .pk_slot(pk_slot), .pk_length(pk_length), .pk_flags(pk_flags),
    .ri_take_req(take_req), .ri_refresh_req(refresh_req), .ri_take_row(take_row), .ri_take_ack(take_ack),
    .ri_take_ok(take_ok), .ri_refresh_ack(refresh_ack),
    .ri_frame(ri_frame), .ri_lane(ri_lane), .ri_flags(ri_flags), .ri_head_seg(ri_head_seg),
    .ri_head_valid(ri_head_valid), .ri_head_seq(ri_head_seq), .ri_nseg(ri_nseg), .ri_first_slot(ri_first_slot),
    .ri_length_bits(ri_length_bits), .ri_open(ri_open),
    .ri_done_req(done_req), .ri_done_row(done_row), .ri_done_ack(done_ack),
    .free_count(free_count), .cfg_low_watermark(8'd16), .seg_written(seg_written),
    .evict_link_seg(evict_link_seg), .evict_link_next(link[evict_link_seg]),
    .evict_free_valid(evict_free_valid), .evict_free_seg(evict_free_seg),
    .wr_err_req(wr_err_req), .wr_err_row(wr_err_row), .wr_err_slot(wr_err_slot), .wr_err_gnt(wr_err_gnt),
    .reclaim_valid(reclaim_valid), .reclaim_lane(reclaim_lane), .reclaim_slot(reclaim_slot), .oldest_row(oldest_row)
  );

  integer errors = 0;

  // Check the two copies of the bypass select on every cycle
  always @(negedge clk) begin
    if (!rst && dut.bypass_hit === dut.bypass_miss) begin
      $display("FAIL: bypass select copies %b and %b", dut.bypass_hit, dut.bypass_miss);
      errors = errors + 1;
    end
  end
  integer k;

  task expect(input integer got, input integer want, input [8*40-1:0] what);
    begin
      if (got !== want) begin
        $display("FAIL: %0s is %0d, expected %0d", what, got, want);
        errors = errors + 1;
      end
    end
  endtask

  // Packer operation, held until granted
  task packer(input integer lane, input [1:0] op, input [7:0] row, input [7:0] frame, input [6:0] seg,
              input [15:0] slot, input [18:0] length, input [2:0] flags);
    begin
      pk_req[lane] <= 1'b1;
      pk_op[lane*2 +: 2] <= op;
      pk_row[lane*8 +: 8] <= row;
      pk_frame[lane*8 +: 8] <= frame;
      pk_seg[lane*7 +: 7] <= seg;
      pk_slot[lane*16 +: 16] <= slot;
      pk_length[lane*19 +: 19] <= length;
      pk_flags[lane*3 +: 3] <= flags;
      @(posedge clk);
      while (!pk_gnt[lane]) @(posedge clk);
      pk_req[lane] <= 1'b0;
    end
  endtask

  // Engine take or refresh; the fields are captured with the response
  reg        got_ok;
  reg [7:0]  got_frame;
  reg [1:0]  got_lane;
  reg [2:0]  got_flags;
  reg [6:0]  got_head;
  reg        got_head_valid;
  reg [7:0]  got_seq;
  reg [7:0]  got_nseg;
  reg [15:0] got_slot;
  reg [18:0] got_length;
  reg        got_open;

  task engine(input integer index, input integer refresh, input [7:0] row);
    begin
      if (refresh) refresh_req[index] <= 1'b1;
      else take_req[index] <= 1'b1;
      take_row[index*8 +: 8] <= row;
      @(posedge clk);
      while (!(take_ack[index] || refresh_ack[index])) @(posedge clk);
      got_ok = take_ok[index];
      got_frame = ri_frame;
      got_lane = ri_lane;
      got_flags = ri_flags;
      got_head = ri_head_seg;
      got_head_valid = ri_head_valid;
      got_seq = ri_head_seq;
      got_nseg = ri_nseg;
      got_slot = ri_first_slot;
      got_length = ri_length_bits;
      got_open = ri_open;
      take_req[index] <= 1'b0;
      refresh_req[index] <= 1'b0;
    end
  endtask

  task done(input integer index, input [7:0] row);
    begin
      done_req[index] <= 1'b1;
      done_row[index*8 +: 8] <= row;
      @(posedge clk);
      while (!done_ack[index]) @(posedge clk);
      done_req[index] <= 1'b0;
    end
  endtask

  // Count responses: every take or refresh gets exactly one
  integer responses = 0;
  integer evictions = 0;
  reg [6:0] evicted_seg;
  integer reclaims = 0;
  reg [1:0] reclaimed_lane;
  reg [15:0] reclaimed_slot;

  always @(posedge clk) begin
    if (!rst) begin
      for (k = 0; k < ENGINES; k = k + 1) if (take_ack[k] || refresh_ack[k]) responses = responses + 1;
      if (evict_free_valid) begin
        evictions = evictions + 1;
        evicted_seg = evict_free_seg;
      end
      if (reclaim_valid) begin
        reclaims = reclaims + 1;
        reclaimed_lane = reclaim_lane;
        reclaimed_slot = reclaim_slot;
      end
    end
  end

  integer cycles;
  integer waited;
  integer reclaims_before;
  integer evictions_before;
  integer offset;

  initial begin
    for (k = 0; k < 128; k = k + 1) link[k] = k + 1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    $display("index_tb: clearing sweep");
    cycles = 0;
    @(posedge clk);
    while (!index_ready) begin
      cycles = cycles + 1;
      @(posedge clk);
    end
    expect(cycles, 256, "cycles until index ready");

    $display("index_tb: open row 0 with two segments, take it");
    packer(1, 2'd0, 8'd0, 8'd3, 7'd0, 16'd100, 19'd0, 3'd0);
    packer(1, 2'd1, 8'd0, 8'd0, 7'd5, 16'd0, 19'd0, 3'd0);
    packer(1, 2'd1, 8'd0, 8'd0, 7'd13, 16'd0, 19'd0, 3'd0);
    engine(0, 0, 8'd0);
    expect(got_ok, 1, "take ok");
    expect(got_open, 1, "open");
    expect(got_frame, 3, "frame");
    expect(got_lane, 1, "lane");
    expect(got_nseg, 2, "segments");
    expect(got_head, 5, "head segment");
    expect(got_seq, 0, "head sequence");
    expect(got_head_valid, 1, "head valid");
    expect(got_slot, 100, "first slot");

    $display("index_tb: second take of a held row is refused");
    engine(1, 0, 8'd0);
    expect(got_ok, 0, "second take ok");

    $display("index_tb: a take of a row that never started is refused");
    engine(2, 0, 8'd200);
    expect(got_ok, 0, "take of free row");

    $display("index_tb: close and refresh");
    packer(1, 2'd2, 8'd0, 8'd0, 7'd0, 16'd0, 19'd3000, 3'd1);
    engine(0, 1, 8'd0);
    expect(got_open, 0, "open after close");
    expect(got_length, 3000, "length");
    expect(got_flags, 1, "flags");

    $display("index_tb: take one cycle behind a start and a segment, through the bypass");
    fork
      packer(2, 2'd0, 8'd1, 8'd4, 7'd0, 16'd7, 19'd0, 3'd0);
      begin
        @(posedge clk);
        while (!pk_gnt[2]) @(posedge clk);
        engine(3, 0, 8'd1);
      end
    join
    expect(got_ok, 1, "take behind start");
    expect(got_frame, 4, "frame behind start");
    expect(got_slot, 7, "slot behind start");
    expect(got_nseg, 0, "segments behind start");
    fork
      packer(2, 2'd1, 8'd1, 8'd0, 7'd21, 16'd0, 19'd0, 3'd0);
      begin
        @(posedge clk);
        while (!pk_gnt[2]) @(posedge clk);
        engine(3, 1, 8'd1);
      end
    join
    expect(got_nseg, 1, "segments behind segment");
    expect(got_head, 21, "head behind segment");
    expect(got_head_valid, 1, "head valid behind segment");
    packer(2, 2'd2, 8'd1, 8'd0, 7'd0, 16'd0, 19'd2048, 3'd0);
    engine(3, 1, 8'd1);
    expect(got_length, 2048, "length of one full segment");

    $display("index_tb: a start waits while its row number is still live");
    fork
      begin
        pk_req[0] <= 1'b1;
        pk_op[1:0] <= 2'd0;
        pk_row[7:0] <= 8'd0;
        pk_frame[7:0] <= 8'd9;
        pk_slot[15:0] <= 16'd500;
        waited = 0;
        @(posedge clk);
        while (!pk_gnt[0]) begin
          waited = waited + 1;
          @(posedge clk);
        end
        pk_req[0] <= 1'b0;
      end
      begin
        repeat (20) @(posedge clk);
        expect(reclaims, 0, "reclaims before done");
        done(0, 8'd0);
        repeat (8) @(posedge clk);
        expect(reclaims, 1, "reclaims after done");
        expect(reclaimed_lane, 1, "reclaimed lane");
        expect(reclaimed_slot, 102, "reclaimed slot");
      end
    join
    if (waited < 20) begin
      $display("FAIL: start of a live row number granted after %0d cycles", waited);
      errors = errors + 1;
    end
    engine(1, 0, 8'd0);
    expect(got_ok, 1, "take of the restarted row");
    expect(got_frame, 9, "frame of the restarted row");
    expect(got_nseg, 0, "segments of the restarted row");
    done(1, 8'd0);
    done(3, 8'd1);
    repeat (8) @(posedge clk);
    expect(reclaims, 2, "reclaims, row 0 waits behind row 1");
    expect(oldest_row, 2, "oldest row");

    $display("index_tb: write errors charge only the row that owns the slot");
    packer(0, 2'd0, 8'd2, 8'd1, 7'd0, 16'd40, 19'd0, 3'd0);
    packer(0, 2'd1, 8'd2, 8'd0, 7'd30, 16'd0, 19'd0, 3'd0);
    wr_err_req <= 1'b1;
    wr_err_row <= 8'd2;
    wr_err_slot <= 16'd39;
    @(posedge clk);
    while (!wr_err_gnt) @(posedge clk);
    wr_err_req <= 1'b0;
    engine(0, 0, 8'd2);
    expect(got_flags, 0, "flags after an error outside the row");
    wr_err_req <= 1'b1;
    wr_err_slot <= 16'd40;
    @(posedge clk);
    while (!wr_err_gnt) @(posedge clk);
    wr_err_req <= 1'b0;
    engine(0, 1, 8'd2);
    expect(got_flags, 2, "flags after an error inside the row");
    done(0, 8'd2);

    $display("index_tb: eviction keeps the tail of an open row");
    packer(0, 2'd0, 8'd3, 8'd1, 7'd0, 16'd41, 19'd0, 3'd0);
    packer(0, 2'd1, 8'd3, 8'd0, 7'd40, 16'd0, 19'd0, 3'd0);
    seg_written[40] = 1'b1;
    free_count <= 8'd3;
    repeat (60) @(posedge clk);
    expect(evictions, 0, "evictions of an open row's only segment");

    $display("index_tb: eviction walks the written head of a closed row");
    link[40] = 7'd41;
    link[41] = 7'd42;
    packer(0, 2'd1, 8'd3, 8'd0, 7'd41, 16'd0, 19'd0, 3'd0);
    packer(0, 2'd1, 8'd3, 8'd0, 7'd42, 16'd0, 19'd0, 3'd0);
    packer(0, 2'd2, 8'd3, 8'd0, 7'd0, 16'd0, 19'd5000, 3'd0);
    seg_written[41] = 1'b1;
    repeat (60) @(posedge clk);
    expect(evictions, 2, "evictions of written segments");
    expect(evicted_seg, 41, "last evicted segment");
    free_count <= 8'd100;
    engine(2, 0, 8'd3);
    expect(got_seq, 2, "head sequence after eviction");
    expect(got_head, 42, "head after eviction");
    expect(got_head_valid, 1, "head valid after eviction");
    expect(got_nseg, 3, "segments after eviction");
    done(2, 8'd3);

    $display("index_tb: a take one cycle after an eviction grant wins");
    packer(3, 2'd0, 8'd4, 8'd1, 7'd0, 16'd60, 19'd0, 3'd0);
    packer(3, 2'd1, 8'd4, 8'd0, 7'd50, 16'd0, 19'd0, 3'd0);
    packer(3, 2'd2, 8'd4, 8'd0, 7'd0, 16'd0, 19'd100, 3'd0);
    seg_written[50] = 1'b1;
    free_count <= 8'd3;
    @(posedge clk);
    while (!dut.grant_evict) @(posedge clk);
    engine(1, 0, 8'd4);
    expect(got_ok, 1, "take after eviction grant");
    expect(got_seq, 0, "head sequence of the held row");
    expect(got_head_valid, 1, "head valid of the held row");
    expect(evictions, 2, "evictions of a row taken behind the grant");
    free_count <= 8'd100;

    $display("index_tb: a row done during an eviction scan is never evicted");
    evictions_before = evictions;
    for (offset = 0; offset < 24; offset = offset + 1) begin
      packer(2, 2'd0, 8'd5 + offset, 8'd2, 7'd0, 16'd100 + 2 * offset, 19'd0, 3'd0);
      packer(2, 2'd1, 8'd5 + offset, 8'd0, 7'd60 + 2 * offset, 16'd0, 19'd0, 3'd0);
      packer(2, 2'd1, 8'd5 + offset, 8'd0, 7'd61 + 2 * offset, 16'd0, 19'd0, 3'd0);
      packer(2, 2'd2, 8'd5 + offset, 8'd0, 7'd0, 16'd0, 19'd4096, 3'd0);
      seg_written[60 + 2 * offset] = 1'b1;
      seg_written[61 + 2 * offset] = 1'b1;
      engine(0, 0, 8'd5 + offset);
      expect(got_ok, 1, "take of the row read to its end");
      free_count <= 8'd3;
      repeat (offset) @(posedge clk);
      done(0, 8'd5 + offset);
      repeat (40) @(posedge clk);
      free_count <= 8'd100;
      repeat (4) @(posedge clk);
    end
    expect(evictions - evictions_before, 0, "evictions of consumed rows");

    repeat (4) @(posedge clk);
    expect(responses, 36, "engine responses");

    $display("index_tb: after a reset the reclaim pointer is 0 even when row 1 starts first");
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    while (!index_ready) @(posedge clk);
    expect(oldest_row, 0, "oldest row after reset");
    reclaims_before = reclaims;
    packer(1, 2'd0, 8'd1, 8'd5, 7'd0, 16'd300, 19'd0, 3'd0);
    repeat (4) @(posedge clk);
    expect(oldest_row, 0, "oldest row after row 1 starts");
    packer(0, 2'd0, 8'd0, 8'd5, 7'd0, 16'd200, 19'd0, 3'd0);
    packer(1, 2'd2, 8'd1, 8'd0, 7'd0, 16'd0, 19'd10, 3'd0);
    packer(0, 2'd2, 8'd0, 8'd0, 7'd0, 16'd0, 19'd20, 3'd0);
    engine(0, 0, 8'd1);
    expect(got_ok, 1, "take of row 1");
    done(0, 8'd1);
    repeat (8) @(posedge clk);
    expect(reclaims - reclaims_before, 0, "reclaims while row 0 is live");
    expect(oldest_row, 0, "oldest row while row 0 is live");
    engine(1, 0, 8'd0);
    expect(got_ok, 1, "take of row 0");
    done(1, 8'd0);
    repeat (8) @(posedge clk);
    expect(reclaims - reclaims_before, 2, "reclaims of rows 0 and 1");
    expect(reclaimed_lane, 1, "lane of the last reclaim");
    expect(oldest_row, 2, "oldest row after both reclaims");
    if (errors == 0) $display("PASS index_tb");
    else $display("FAIL index_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL index_tb: watchdog");
    $finish;
  end

endmodule
