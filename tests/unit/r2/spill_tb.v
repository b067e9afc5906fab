// Spill and fill engine unit bench
`timescale 1ns/1ps

module spill_tb;

  localparam ENGINES = 4;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = !clk;

  reg  [31:0]  ring_base = 32'h0012_FFF6;
  reg  [4:0]   ring_size = 5'd2;
  reg  [3:0]   sp_push = 4'd0;
  reg  [27:0]  sp_seg = 28'd0;
  reg  [31:0]  sp_row = 32'd0;
  wire [63:0]  sp_next_slot;
  wire         sr_req;
  reg          sr_gnt;
  wire [10:0]  sr_addr;
  reg          sr_rvalid = 1'b0;
  reg  [127:0] sr_rdata = 128'd0;
  wire         wr_done_valid;
  wire [6:0]   wr_done_seg;
  wire [1:0]   wr_done_lane;
  wire         wr_done_ok;
  wire         wr_err_req;
  wire [7:0]   wr_err_row;
  wire [15:0]  wr_err_slot;
  reg          wr_err_gnt = 1'b0;
  reg          reclaim_valid = 1'b0;
  reg  [1:0]   reclaim_lane = 2'd0;
  reg  [15:0]  reclaim_slot = 16'd0;
  reg  [ENGINES-1:0]    fl_req = 0;
  wire [ENGINES-1:0]    fl_gnt;
  reg  [ENGINES*2-1:0]  fl_lane = 0;
  reg  [ENGINES*16-1:0] fl_slot = 0;
  reg  [ENGINES*2-1:0]  fl_buf = 0;
  wire [ENGINES*4-1:0]  fl_done;
  reg  [ENGINES*4-1:0]  fl_release = 0;
  wire [ENGINES-1:0]    fl_err;
  reg  [ENGINES-1:0]    fb_req = 0;
  wire [ENGINES-1:0]    fb_gnt;
  reg  [ENGINES*6-1:0]  fb_addr = 0;
  wire [ENGINES-1:0]    fb_rvalid;
  wire [ENGINES*128-1:0] fb_rdata;
  wire         axi_write_error;
  wire         axi_read_error;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire         axi_awvalid;
  reg          axi_awready = 1'b0;
  wire [255:0] axi_wdata;
  wire         axi_wlast;
  wire         axi_wvalid;
  reg          axi_wready = 1'b0;
  reg  [1:0]   axi_bresp = 2'd0;
  reg          axi_bvalid = 1'b0;
  wire         axi_bready;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire         axi_arvalid;
  reg          axi_arready = 1'b0;
  reg  [255:0] axi_rdata = 256'd0;
  reg  [1:0]   axi_rresp = 2'd0;
  reg          axi_rlast = 1'b0;
  reg          axi_rvalid = 1'b0;
  wire         axi_rready;

  sbuf_spill_fill #(.NUM_ENGINES(ENGINES)) dut (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg_ring_base(ring_base), .cfg_ring_size(ring_size),
    .sp_push(sp_push), .sp_seg(sp_seg), .sp_row(sp_row), .sp_next_slot(sp_next_slot),
    .sr_req(sr_req), .sr_gnt(sr_gnt), .sr_addr(sr_addr), .sr_rvalid(sr_rvalid), .sr_rdata(sr_rdata),
    .wr_done_valid(wr_done_valid), .wr_done_seg(wr_done_seg), .wr_done_lane(wr_done_lane), .wr_done_ok(wr_done_ok),
    .wr_err_req(wr_err_req), .wr_err_row(wr_err_row), .wr_err_slot(wr_err_slot), .wr_err_gnt(wr_err_gnt),
    .reclaim_valid(reclaim_valid), .reclaim_lane(reclaim_lane), .reclaim_slot(reclaim_slot),
    .fl_req(fl_req), .fl_gnt(fl_gnt), .fl_lane(fl_lane), .fl_slot(fl_slot), .fl_buf(fl_buf), .fl_done(fl_done),
    .fl_release(fl_release), .fl_err(fl_err),
    .fb_req(fb_req), .fb_gnt(fb_gnt), .fb_addr(fb_addr), .fb_rvalid(fb_rvalid), .fb_rdata(fb_rdata),
    .axi_write_error(axi_write_error), .axi_read_error(axi_read_error),
    .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  integer errors = 0;
  integer seed = 3;
  integer k;

  // Ring address of a lane's slot
  function [39:0] slot_address(input integer lane, input integer slot);
    reg [31:0] unit;
    begin
      unit = ring_base + (lane << ring_size) + (slot & ((1 << ring_size) - 1));
      slot_address = {unit, 8'd0};
    end
  endfunction

  // Bank contents are a function of segment and word
  function [127:0] bank_word(input [6:0] seg, input [3:0] word);
    bank_word = {seg, word, 21'h1abcd, seg, word, 74'd0, ~seg, ~word};
  endfunction

  // Bank reader with random grants and the fixed two-cycle latency
  reg        read_1 = 1'b0;
  reg [10:0] addr_1;
  reg random_grant = 1'b0;
  always @(*) sr_gnt = sr_req && random_grant;

  // Check the read credit, which is worked out a cycle ahead, against the words held now
  wire [3:0] words_held = {2'd0, dut.words_in_flight} + {3'd0, dut.half_valid} + {2'd0, dut.w_valid_q, 1'b0}
                        + {2'd0, dut.w_skid_valid, 1'b0};

  always @(negedge clk) begin
    if (!rst && dut.read_credit !== (words_held < 4'd5)) begin
      $display("FAIL: read credit %b with %0d words held", dut.read_credit, words_held);
      errors = errors + 1;
    end
  end
  always @(posedge clk) begin
    random_grant <= ($random(seed) & 3) != 0;
    read_1 <= sr_req && sr_gnt;
    addr_1 <= sr_addr;
    sr_rvalid <= read_1;
    sr_rdata <= bank_word(addr_1[10:4], addr_1[3:0]);
  end

  // DRAM image in beats, indexed by address bits [17:5]
  reg  [255:0] dram [0:8191];
  reg  [6:0]   dram_seg [0:1023];

  // Expected order of bursts per lane
  reg  [6:0]   queue_seg [0:3][0:255];
  integer      queue_in [0:3];
  integer      queue_out [0:3];
  integer      slot_expected [0:3];

  // Write slave: accept AW into a list, then beats
  reg  [39:0]  aw_list [0:63];
  integer      aw_in = 0;
  integer      aw_out = 0;
  integer      beat = 0;
  integer      bursts = 0;
  reg  [1:0]   resp_list [0:63];
  integer      resp_in = 0;
  integer      resp_out = 0;
  integer      b_owed = 0;
  integer      error_burst = -1;
  integer      lane_of;
  integer      slot_of;
  reg  [39:0]  address;
  reg  [39:0]  wanted;

  always @(posedge clk) begin
    axi_awready <= ($random(seed) & 3) != 0;
    axi_wready <= ($random(seed) & 3) != 0;
    if (axi_awvalid && axi_awready) begin
      aw_list[aw_in % 64] = axi_awaddr;
      aw_in = aw_in + 1;
      if (axi_awlen !== 8'd7) begin
        $display("FAIL: awlen %0d", axi_awlen);
        errors = errors + 1;
      end
    end
    if (axi_wvalid && axi_wready) begin
      if (aw_out >= aw_in) begin
        $display("FAIL: W beat before its AW");
        errors = errors + 1;
      end else begin
        address = aw_list[aw_out % 64] + beat * 32;
        dram[address[17:5]] = axi_wdata;
        if (axi_wdata !== {bank_word(dram_seg[address[17:8]], beat * 2 + 1), bank_word(dram_seg[address[17:8]], beat * 2)}) begin
          $display("FAIL: beat %0d of the burst to %h does not hold segment %0d", beat, aw_list[aw_out % 64],
                   dram_seg[address[17:8]]);
          errors = errors + 1;
        end
        if (axi_wlast !== (beat == 7)) begin
          $display("FAIL: wlast %b on beat %0d", axi_wlast, beat);
          errors = errors + 1;
        end
        if (beat == 7) begin
          beat = 0;
          aw_out = aw_out + 1;
          resp_list[resp_in % 64] = (bursts == error_burst) ? 2'b10 : 2'b00;
          resp_in = resp_in + 1;
          bursts = bursts + 1;
        end else begin
          beat = beat + 1;
        end
      end
    end
    if (axi_bvalid && axi_bready) begin
      axi_bvalid <= 1'b0;
    end
    if ((!axi_bvalid || axi_bready) && resp_out < resp_in && ($random(seed) & 1)) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= resp_list[resp_out % 64];
      resp_out = resp_out + 1;
    end
  end

  // Check each burst address and the write responses
  integer done_count = 0;
  integer aw_count = 0;
  reg [6:0] done_seg_list [0:63];
  integer err_count = 0;
  reg [6:0] seg_expected;

  always @(posedge clk) begin
    if (!rst && axi_awvalid && axi_awready) begin
      lane_of = -1;
      for (k = 0; k < 4; k = k + 1) begin
        wanted = slot_address(k, slot_expected[k]);
        if (lane_of < 0 && queue_out[k] < queue_in[k] && axi_awaddr == wanted) lane_of = k;
      end
      if (lane_of < 0) begin
        $display("FAIL: burst to %h matches no lane's next slot", axi_awaddr);
        errors = errors + 1;
      end else begin
        dram_seg[axi_awaddr[17:8]] = queue_seg[lane_of][queue_out[lane_of]];
        done_seg_list[aw_count % 64] = queue_seg[lane_of][queue_out[lane_of]];
        aw_count = aw_count + 1;
        queue_out[lane_of] = queue_out[lane_of] + 1;
        slot_expected[lane_of] = slot_expected[lane_of] + 1;
      end
    end
    if (!rst && wr_done_valid) begin
      if (wr_done_seg !== done_seg_list[done_count % 64]) begin
        $display("FAIL: write response for segment %0d, expected %0d", wr_done_seg, done_seg_list[done_count % 64]);
        errors = errors + 1;
      end
      done_count = done_count + 1;
      if (!wr_done_ok) err_count = err_count + 1;
    end
  end

  // Bad rows are taken a few cycles after the request
  always @(posedge clk) begin
    wr_err_gnt <= wr_err_req && !wr_err_gnt && ($random(seed) & 1);
  end

  reg [7:0]  err_row_seen;
  reg [15:0] err_slot_seen;
  integer    write_errors_flagged = 0;
  always @(posedge clk) begin
    if (wr_err_req && wr_err_gnt) begin
      err_row_seen = wr_err_row;
      err_slot_seen = wr_err_slot;
    end
    if (axi_write_error) write_errors_flagged = write_errors_flagged + 1;
  end

  // Read slave: one burst at a time, beats from the DRAM image
  reg  [39:0] ar_address;
  integer     r_left = 0;
  integer     r_beat = 0;
  integer     read_error_burst = -1;
  integer     read_bursts = 0;

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      ar_address = axi_araddr;
      r_left = 8;
      r_beat = 0;
      if (axi_arlen !== 8'd7) errors = errors + 1;
    end
    if (axi_rvalid && axi_rready) axi_rvalid <= 1'b0;
    if ((!axi_rvalid || axi_rready) && r_left > 0 && ($random(seed) & 1)) begin
      address = ar_address + r_beat * 32;
      axi_rvalid <= 1'b1;
      axi_rdata <= dram[address[17:5]];
      axi_rresp <= (read_bursts == read_error_burst) ? 2'b11 : 2'b00;
      axi_rlast <= r_left == 1;
      r_left = r_left - 1;
      r_beat = r_beat + 1;
      if (r_left == 0) read_bursts = read_bursts + 1;
    end
    axi_arready <= r_left == 0 && !(axi_arvalid && axi_arready) && ($random(seed) & 1);
  end

  task push(input integer lane, input [6:0] seg, input [7:0] row);
    begin
      sp_push[lane] <= 1'b1;
      sp_seg[lane*7 +: 7] <= seg;
      sp_row[lane*8 +: 8] <= row;
      queue_seg[lane][queue_in[lane]] = seg;
      queue_in[lane] = queue_in[lane] + 1;
      @(posedge clk);
      sp_push[lane] <= 1'b0;
    end
  endtask

  task wait_bursts(input integer count);
    integer guard;
    begin
      guard = 0;
      while (done_count < count && guard < 5000) begin
        @(posedge clk);
        guard = guard + 1;
      end
      if (guard >= 5000) begin
        $display("FAIL: %0d write responses, expected %0d", done_count, count);
        errors = errors + 1;
      end
    end
  endtask

  // Fill a region slot from the ring and read all 16 words back
  reg         fill_error_seen;

  task automatic fill_and_check(input integer engine, input integer lane, input integer slot, input integer region,
                                input integer check);
    integer word;
    integer guard;
    reg [39:0] base;
    reg [127:0] fill_word;
    begin
      fl_req[engine] <= 1'b1;
      fl_lane[engine*2 +: 2] <= lane;
      fl_slot[engine*16 +: 16] <= slot;
      fl_buf[engine*2 +: 2] <= region;
      @(posedge clk);
      while (!fl_gnt[engine]) @(posedge clk);
      fl_req[engine] <= 1'b0;
      guard = 0;
      fill_error_seen = 1'b0;
      while (!fl_done[engine*4 + region] && guard < 2000) begin
        @(posedge clk);
        if (fl_err[engine]) fill_error_seen = 1'b1;
        guard = guard + 1;
      end
      @(posedge clk);
      if (fl_err[engine]) fill_error_seen = 1'b1;
      if (guard >= 2000) begin
        $display("FAIL: fill of engine %0d region %0d never done", engine, region);
        errors = errors + 1;
      end
      base = slot_address(lane, slot);
      for (word = 0; word < 16 && check; word = word + 1) begin
        fb_req[engine] <= 1'b1;
        fb_addr[engine*6 +: 6] <= {region[1:0], word[3:0]};
        @(posedge clk);
        while (!fb_gnt[engine]) @(posedge clk);
        fb_req[engine] <= 1'b0;
        @(posedge clk);
        while (!fb_rvalid[engine]) @(posedge clk);
        fill_word = fb_rdata[engine*128 +: 128];
        if (fill_word !== bank_word(dram_seg[base[17:8]], word)) begin
          $display("FAIL: engine %0d region %0d word %0d reads %h", engine, region, word, fill_word);
          errors = errors + 1;
        end
      end
      fl_release[engine*4 + region] <= 1'b1;
      @(posedge clk);
      fl_release[engine*4 + region] <= 1'b0;
      @(posedge clk);
      if (fl_done[engine*4 + region]) begin
        $display("FAIL: region stays done after release");
        errors = errors + 1;
      end
    end
  endtask

  integer lane;
  integer n;

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      queue_in[k] = 0;
      queue_out[k] = 0;
      slot_expected[k] = 0;
    end
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    $display("spill_tb: three segments per lane into regions of four slots");
    for (n = 0; n < 3; n = n + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) push(lane, lane * 16 + n, 8'd40 + lane);
    end
    wait_bursts(12);
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (sp_next_slot[lane*16 +: 16] !== 16'd3) begin
        $display("FAIL: lane %0d next slot %0d", lane, sp_next_slot[lane*16 +: 16]);
        errors = errors + 1;
      end
    end

    $display("spill_tb: a full region holds the next write until reclaim");
    push(0, 7'd100, 8'd44);
    repeat (300) @(posedge clk);
    if (done_count != 12) begin
      $display("FAIL: a write went into a full region");
      errors = errors + 1;
    end
    reclaim_valid <= 1'b1;
    reclaim_lane <= 2'd0;
    reclaim_slot <= 16'd2;
    @(posedge clk);
    reclaim_valid <= 1'b0;
    wait_bursts(13);

    $display("spill_tb: fill from every lane into four engines");
    fork
      fill_and_check(0, 1, 1, 0, 1);
      fill_and_check(1, 2, 2, 3, 1);
      fill_and_check(2, 3, 0, 1, 1);
      fill_and_check(3, 0, 3, 2, 1);
    join
    fill_and_check(2, 0, 3, 3, 1);

    $display("spill_tb: late writes behind the reclaim pointer");
    reclaim_valid <= 1'b1;
    reclaim_lane <= 2'd1;
    reclaim_slot <= 16'd6;
    @(posedge clk);
    reclaim_valid <= 1'b0;
    push(1, 7'd101, 8'd45);
    push(1, 7'd102, 8'd45);
    push(1, 7'd103, 8'd46);
    wait_bursts(16);

    $display("spill_tb: an error response marks its row and slot");
    for (lane = 2; lane < 4; lane = lane + 1) begin
      reclaim_valid <= 1'b1;
      reclaim_lane <= lane;
      reclaim_slot <= 16'd3;
      @(posedge clk);
    end
    reclaim_valid <= 1'b0;
    error_burst = bursts;
    push(2, 7'd110, 8'd47);
    push(2, 7'd111, 8'd48);
    push(3, 7'd112, 8'd49);
    wait_bursts(19);
    if (err_count != 1 || write_errors_flagged != 1 || err_row_seen !== 8'd47) begin
      $display("FAIL: %0d error responses, %0d flagged, row %0d", err_count, write_errors_flagged, err_row_seen);
      errors = errors + 1;
    end
    if (err_slot_seen !== 16'd3) begin
      $display("FAIL: error slot %0d, expected 3", err_slot_seen);
      errors = errors + 1;
    end

    $display("spill_tb: heads queued behind a full region are read from the table");
    push(0, 7'd120, 8'd60);
    wait_bursts(20);
    push(0, 7'd121, 8'd61);
    push(0, 7'd122, 8'd62);
    push(0, 7'd123, 8'd63);
    repeat (50) @(posedge clk);
    if (done_count != 20) begin
      $display("FAIL: a write went into a full region");
      errors = errors + 1;
    end
    error_burst = bursts + 1;
    reclaim_valid <= 1'b1;
    reclaim_lane <= 2'd0;
    reclaim_slot <= 16'd8;
    @(posedge clk);
    reclaim_valid <= 1'b0;
    wait_bursts(23);
    if (err_count != 2 || write_errors_flagged != 2 || err_row_seen !== 8'd62 || err_slot_seen !== 16'd6) begin
      $display("FAIL: %0d error responses, %0d flagged, row %0d slot %0d, expected row 62 slot 6", err_count,
               write_errors_flagged, err_row_seen, err_slot_seen);
      errors = errors + 1;
    end

    $display("spill_tb: a read error reaches its engine");
    read_error_burst = read_bursts;
    fill_and_check(1, 3, 2, 0, 0);
    if (!fill_error_seen) begin
      $display("FAIL: no fill error for a bad read response");
      errors = errors + 1;
    end

    repeat (10) @(posedge clk);
    $display("spill_tb: %0d bursts written, %0d read", bursts, read_bursts);
    if (errors == 0) $display("PASS spill_tb");
    else $display("FAIL spill_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL spill_tb: watchdog");
    $finish;
  end

endmodule
