// Store-side model for the read-side benches

module r1_store_model #(
  parameter NE = 1
) (
  input  wire             clk,
  input  wire             rst,

  input  wire [NE-1:0]    ri_take_req,
  input  wire [NE*8-1:0]  ri_take_row,
  output reg  [NE-1:0]    ri_take_ack,
  output reg  [NE-1:0]    ri_take_ok,
  input  wire [NE-1:0]    ri_refresh_req,
  output reg  [NE-1:0]    ri_refresh_ack,
  input  wire [NE-1:0]    ri_done_req,
  input  wire [NE*8-1:0]  ri_done_row,
  output reg  [NE-1:0]    ri_done_ack,
  output reg  [NE*8-1:0]  ri_frame,
  output reg  [NE*2-1:0]  ri_lane,
  output reg  [NE*3-1:0]  ri_flags,
  output reg  [NE*7-1:0]  ri_head_seg,
  output reg  [NE-1:0]    ri_head_valid,
  output reg  [NE*8-1:0]  ri_head_seq,
  output reg  [NE*8-1:0]  ri_nseg,
  output reg  [NE*16-1:0] ri_first_slot,
  output reg  [NE*19-1:0] ri_length_bits,
  output reg  [NE-1:0]    ri_open,

  output reg  [31:0]      lane_row,
  output reg  [3:0]       lane_open,
  output reg  [47:0]      lane_commit_words,

  input  wire [NE-1:0]    br_req,
  output reg  [NE-1:0]    br_gnt,
  input  wire [NE*11-1:0] br_addr,
  output reg  [NE-1:0]    br_rvalid,
  output reg  [NE*128-1:0] br_rdata,

  input  wire [NE*7-1:0]  link_rd_seg,
  output reg  [NE*7-1:0]  link_rd_next,

  input  wire [NE-1:0]    eng_free_req,
  output reg  [NE-1:0]    eng_free_gnt,
  input  wire [NE*7-1:0]  eng_free_seg,

  input  wire [NE-1:0]    fl_req,
  output reg  [NE-1:0]    fl_gnt,
  input  wire [NE*2-1:0]  fl_lane,
  input  wire [NE*16-1:0] fl_slot,
  input  wire [NE*2-1:0]  fl_buf,
  output reg  [NE*4-1:0]  fl_done,
  input  wire [NE*4-1:0]  fl_release,
  output reg  [NE-1:0]    fl_err,

  input  wire [NE-1:0]    fb_req,
  output reg  [NE-1:0]    fb_gnt,
  input  wire [NE*6-1:0]  fb_addr,
  output reg  [NE-1:0]    fb_rvalid,
  output reg  [NE*128-1:0] fb_rdata
);

  localparam FREE = 0;
  localparam OPEN = 1;
  localparam CLOSED = 2;
  localparam CONSUMED = 3;

  integer e;
  integer n;
  integer b;

  // Grant stalls, set by the bench
  integer bank_stall_percent;
  integer free_stall_percent;
  integer fill_delay;
  integer errors;
  integer seed;

  // Row table
  reg [1:0]   row_state [0:255];
  reg         row_held [0:255];
  reg [7:0]   row_frame [0:255];
  reg [1:0]   row_lane [0:255];
  reg [2:0]   row_flags [0:255];
  reg [18:0]  row_length [0:255];
  reg [8:0]   row_nseg [0:255];
  reg [7:0]   row_head_seq [0:255];
  reg [15:0]  row_first_slot [0:255];
  reg [6:0]   row_seg [0:65535];
  integer     row_done_count [0:255];

  // Memories
  reg [127:0] bank_mem [0:2047];
  reg [127:0] ring_mem [0:65535];
  reg [127:0] fill_mem [0:NE*64-1];
  reg [6:0]   link [0:127];
  reg         seg_used [0:127];
  integer     seg_free_count [0:127];
  integer     next_seg;
  integer     freed_total;

  // Expected elements per key (row number, or row number plus 64 for a second answer)
  reg [40:0]  expect_mem [0:262143];
  integer     expect_count [0:127];

  // Row under construction
  reg [0:65535] bits;
  integer       bit_count;
  integer       build_row;
  integer       build_key;
  integer       build_elements;

  initial begin
    bank_stall_percent = 0;
    free_stall_percent = 0;
    fill_delay = 12;
    errors = 0;
    seed = 1;
    next_seg = 0;
    freed_total = 0;
    for (n = 0; n < 256; n = n + 1) begin
      row_state[n] = FREE;
      row_held[n] = 1'b0;
      row_done_count[n] = 0;
    end
    for (n = 0; n < 128; n = n + 1) begin
      seg_used[n] = 1'b0;
      seg_free_count[n] = 0;
      link[n] = 7'd0;
    end
    lane_row = 32'd0;
    lane_open = 4'd0;
    lane_commit_words = 48'd0;
  end

  // Bit stream building
  task put_bits(input [63:0] value, input integer width);
    integer i;
    begin
      for (i = width - 1; i >= 0; i = i - 1) begin
        bits[bit_count] = value[i];
        bit_count = bit_count + 1;
      end
    end
  endtask

  task expect_element(input [7:0] tag, input [31:0] data, input last);
    begin
      expect_mem[(build_key % 128) * 2048 + build_elements] = {last, tag, data};
      build_elements = build_elements + 1;
      expect_count[build_key % 128] = build_elements;
    end
  endtask

  task begin_row(input integer row, input integer frame, input integer lane);
    begin
      build_row = row;
      build_key = row;
      build_elements = 0;
      bit_count = 0;
      row_frame[row] = frame;
      row_lane[row] = lane;
      row_flags[row] = 3'd0;
      expect_element(8'h05, {16'd0, frame[7:0], row[7:0]}, 1'b0);
    end
  endtask

  task add_mode(input [31:0] high, input [31:0] low);
    begin
      put_bits({high, low}, 64);
      expect_element(8'h01, low, 1'b0);
      expect_element(8'h02, high, 1'b0);
    end
  endtask

  task put_code(input integer code);
    integer m;
    integer width;
    begin
      m = code + 1;
      width = 0;
      while ((m >> (width + 1)) != 0) begin
        width = width + 1;
      end
      put_bits(64'd0, width);
      put_bits(m, width + 1);
    end
  endtask

  task add_level(input integer level);
    begin
      if (level > 0) begin
        put_code(2 * level - 1);
      end else begin
        put_code(-2 * level);
      end
      expect_element(8'h03, level, 1'b0);
    end
  endtask

  task add_eob;
    begin
      put_code(65537);
      expect_element(8'h04, 32'd0, 1'b0);
    end
  endtask

  // Place the row: the first ring_segments segments only in the ring, the rest on chip
  task place_row(input integer ring_segments, input [2:0] flags, input integer state);
    integer words;
    integer segments;
    integer s;
    integer w;
    integer i;
    integer seg;
    integer previous;
    reg [127:0] word;
    begin
      row_flags[build_row] = flags;
      expect_element(8'h06, {29'd0, flags}, 1'b1);
      row_length[build_row] = bit_count;
      words = (bit_count + 127) / 128;
      segments = (words + 15) / 16;
      row_nseg[build_row] = segments;
      row_head_seq[build_row] = (ring_segments < segments) ? ring_segments : segments;
      row_first_slot[build_row] = build_row * 4;
      previous = -1;
      for (s = 0; s < segments; s = s + 1) begin
        seg = -1;
        if (s >= ring_segments) begin
          while (seg_used[next_seg]) begin
            next_seg = (next_seg + 1) % 128;
          end
          seg = next_seg;
          seg_used[seg] = 1'b1;
          next_seg = (next_seg + 1) % 128;
          row_seg[build_row * 256 + s] = seg;
          if (previous >= 0) begin
            link[previous] = seg;
          end
          previous = seg;
        end
        for (w = 0; w < 16; w = w + 1) begin
          for (i = 0; i < 128; i = i + 1) begin
            if ((s * 16 + w) * 128 + i < bit_count) begin
              word[127 - i] = bits[(s * 16 + w) * 128 + i];
            end else begin
              word[127 - i] = 1'b0;
            end
          end
          if (s < ring_segments) begin
            ring_mem[(row_lane[build_row] * 1024 + row_first_slot[build_row] + s) * 16 + w] = word;
          end else begin
            bank_mem[seg * 16 + w] = word;
          end
        end
      end
      row_state[build_row] = state;
      row_held[build_row] = 1'b0;
    end
  endtask

  // Expected absent answer for a row
  task expect_absent(input integer key, input integer row);
    begin
      build_key = key;
      build_elements = 0;
      expect_element(8'h07, {24'd0, row[7:0]}, 1'b1);
    end
  endtask

  function integer head_segment(input integer row);
    begin
      head_segment = row_seg[row * 256 + row_head_seq[row]];
    end
  endfunction

  // Committed words seen for an open row
  function integer visible_segments(input integer row);
    integer lane;
    begin
      lane = row_lane[row];
      if (row_state[row] == OPEN) begin
        visible_segments = (lane_commit_words[lane * 12 +: 12] + 15) / 16;
      end else begin
        visible_segments = row_nseg[row];
      end
    end
  endfunction

  // Row index pipeline, one access per cycle, answered two cycles later
  reg [NE-1:0] take_pending;
  reg [NE-1:0] refresh_pending;
  reg [NE-1:0] done_pending;
  reg [2:0]    stage1_kind;
  reg [7:0]    stage1_engine;
  reg [2:0]    stage2_kind;
  reg [7:0]    stage2_engine;
  reg [7:0]    stage2_row;
  reg [7:0]    stage1_row;
  integer      chosen;
  integer      r;

  always @(posedge clk) begin
    ri_take_ack <= {NE{1'b0}};
    ri_refresh_ack <= {NE{1'b0}};
    ri_done_ack <= {NE{1'b0}};
    if (rst) begin
      stage1_kind <= 3'd0;
      stage2_kind <= 3'd0;
      take_pending <= {NE{1'b0}};
      refresh_pending <= {NE{1'b0}};
      done_pending <= {NE{1'b0}};
    end else begin
      // Answer the access registered two cycles ago
      stage2_kind <= stage1_kind;
      stage2_engine <= stage1_engine;
      stage2_row <= stage1_row;
      if (stage2_kind != 3'd0) begin
        e = stage2_engine;
        r = stage2_row;
        if (stage2_kind == 3'd1) begin
          ri_take_ack[e] <= 1'b1;
          ri_take_ok[e] <= ((row_state[r] == OPEN) | (row_state[r] == CLOSED)) & ~row_held[r];
          if (((row_state[r] == OPEN) | (row_state[r] == CLOSED)) & ~row_held[r]) begin
            row_held[r] = 1'b1;
          end
          take_pending[e] <= 1'b0;
        end else if (stage2_kind == 3'd2) begin
          ri_refresh_ack[e] <= 1'b1;
          refresh_pending[e] <= 1'b0;
        end else begin
          ri_done_ack[e] <= 1'b1;
          if (!row_held[r] || row_state[r] != CLOSED) begin
            $display("MODEL ERROR: done for row %0d in state %0d held %0d", r, row_state[r], row_held[r]);
            errors = errors + 1;
          end
          row_state[r] = CONSUMED;
          row_held[r] = 1'b0;
          row_done_count[r] = row_done_count[r] + 1;
          done_pending[e] <= 1'b0;
        end
        if (stage2_kind != 3'd3) begin
          ri_frame[e * 8 +: 8] <= row_frame[r];
          ri_lane[e * 2 +: 2] <= row_lane[r];
          ri_flags[e * 3 +: 3] <= row_flags[r];
          ri_first_slot[e * 16 +: 16] <= row_first_slot[r];
          ri_open[e] <= (row_state[r] == OPEN);
          ri_length_bits[e * 19 +: 19] <= (row_state[r] == OPEN) ? 19'd0 : row_length[r];
          ri_nseg[e * 8 +: 8] <= visible_segments(r);
          ri_head_valid[e] <= (visible_segments(r) > row_head_seq[r]);
          ri_head_seq[e * 8 +: 8] <= row_head_seq[r];
          ri_head_seg[e * 7 +: 7] <= head_segment(r);
        end
      end

      // Accept one new access, lowest engine first
      chosen = -1;
      for (n = 0; n < NE; n = n + 1) begin
        if (chosen < 0) begin
          if (ri_take_req[n] & ~take_pending[n] & ~ri_take_ack[n]) begin
            chosen = n;
            stage1_kind <= 3'd1;
            stage1_row <= ri_take_row[n * 8 +: 8];
            take_pending[n] <= 1'b1;
          end else if (ri_refresh_req[n] & ~refresh_pending[n] & ~ri_refresh_ack[n]) begin
            chosen = n;
            stage1_kind <= 3'd2;
            stage1_row <= ri_take_row[n * 8 +: 8];
            refresh_pending[n] <= 1'b1;
          end else if (ri_done_req[n] & ~done_pending[n] & ~ri_done_ack[n]) begin
            chosen = n;
            stage1_kind <= 3'd3;
            stage1_row <= ri_done_row[n * 8 +: 8];
            done_pending[n] <= 1'b1;
          end
        end
      end
      if (chosen < 0) begin
        stage1_kind <= 3'd0;
      end
      stage1_engine <= chosen;
    end
  end

  // Bank reads: grant, then data two cycles later
  reg [NE-1:0]    bank_stage1;
  reg [NE*11-1:0] bank_addr1;
  reg [NE-1:0]    bank_stage2;
  reg [NE*11-1:0] bank_addr2;

  always @(*) begin
    for (n = 0; n < NE; n = n + 1) begin
      link_rd_next[n * 7 +: 7] = link[link_rd_seg[n * 7 +: 7]];
    end
  end

  reg [NE-1:0] bank_stall;
  reg [NE-1:0] free_stall;
  always @(negedge clk) begin
    for (n = 0; n < NE; n = n + 1) begin
      bank_stall[n] = ($unsigned($random(seed)) % 100) < bank_stall_percent;
      free_stall[n] = ($unsigned($random(seed)) % 100) < free_stall_percent;
    end
  end

  always @(*) begin
    br_gnt = br_req & ~bank_stall;
    fb_gnt = fb_req;
    fl_gnt = fl_req;
    eng_free_gnt = eng_free_req & ~free_stall;
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_stage1 <= {NE{1'b0}};
      bank_stage2 <= {NE{1'b0}};
      br_rvalid <= {NE{1'b0}};
    end else begin
      bank_stage1 <= br_gnt;
      bank_addr1 <= br_addr;
      bank_stage2 <= bank_stage1;
      bank_addr2 <= bank_addr1;
      for (n = 0; n < NE; n = n + 1) begin
        if (bank_stage1[n]) begin
          br_rdata[n * 128 +: 128] <= bank_mem[bank_addr1[n * 11 +: 11]];
          if (!seg_used[bank_addr1[n * 11 + 4 +: 7]]) begin
            $display("MODEL ERROR: engine %0d read freed segment %0d", n, bank_addr1[n * 11 + 4 +: 7]);
            errors = errors + 1;
          end
        end
      end
      br_rvalid <= bank_stage1;
    end
  end

  // Segment frees
  always @(posedge clk) begin
    if (!rst) begin
      for (n = 0; n < NE; n = n + 1) begin
        if (eng_free_gnt[n]) begin
          b = eng_free_seg[n * 7 +: 7];
          if (!seg_used[b]) begin
            $display("MODEL ERROR: engine %0d freed segment %0d twice", n, b);
            errors = errors + 1;
          end
          seg_used[b] = 1'b0;
          seg_free_count[b] = seg_free_count[b] + 1;
          freed_total = freed_total + 1;
        end
      end
    end
  end

  // Fills land fill_delay cycles after the grant
  integer fill_timer [0:NE*4-1];
  reg [NE-1:0]    fb_stage1;
  reg [NE*6-1:0]  fb_addr1;
  integer s;
  integer w;

  always @(posedge clk) begin
    if (rst) begin
      fl_done <= {NE*4{1'b0}};
      fl_err <= {NE{1'b0}};
      fb_stage1 <= {NE{1'b0}};
      fb_rvalid <= {NE{1'b0}};
      for (n = 0; n < NE * 4; n = n + 1) begin
        fill_timer[n] = -1;
      end
    end else begin
      for (n = 0; n < NE; n = n + 1) begin
        if (fl_gnt[n]) begin
          s = n * 4 + fl_buf[n * 2 +: 2];
          if (fill_timer[s] >= 0 || fl_done[s]) begin
            $display("MODEL ERROR: engine %0d filled busy region slot %0d", n, fl_buf[n * 2 +: 2]);
            errors = errors + 1;
          end
          fill_timer[s] = fill_delay;
          for (w = 0; w < 16; w = w + 1) begin
            fill_mem[s * 16 + w] = ring_mem[(fl_lane[n * 2 +: 2] * 1024 + fl_slot[n * 16 +: 16]) * 16 + w];
          end
        end
      end
      for (n = 0; n < NE * 4; n = n + 1) begin
        if (fill_timer[n] == 0) begin
          fl_done[n] <= 1'b1;
        end
        if (fill_timer[n] >= 0) begin
          fill_timer[n] = fill_timer[n] - 1;
        end
        if (fl_release[n]) begin
          if (!fl_done[n]) begin
            $display("MODEL ERROR: release of region slot %0d before its fill landed", n);
            errors = errors + 1;
          end
          fl_done[n] <= 1'b0;
        end
      end
      fb_stage1 <= fb_gnt;
      fb_addr1 <= fb_addr;
      for (n = 0; n < NE; n = n + 1) begin
        if (fb_stage1[n]) begin
          fb_rdata[n * 128 +: 128] <= fill_mem[(n * 4 + fb_addr1[n * 6 + 4 +: 2]) * 16 + fb_addr1[n * 6 +: 4]];
        end
      end
      fb_rvalid <= fb_stage1;
    end
  end

  // Check the request handshakes of every engine
  // A request must hold with a stable payload until its grant and must be low in the cycle after it.
  wire [NE*7-1:0]  request_now = {ri_take_req, ri_refresh_req, ri_done_req, br_req, fb_req, fl_req, eng_free_req};
  wire [NE*7-1:0]  grant_now = {ri_take_ack, ri_refresh_ack, ri_done_ack, br_gnt, fb_gnt, fl_gnt, eng_free_gnt};
  wire [NE*60-1:0] payload_now = {ri_take_row, ri_done_row, br_addr, fb_addr, fl_lane, fl_slot, fl_buf, eng_free_seg};
  reg  [NE*7-1:0]  request_last;
  reg  [NE*7-1:0]  grant_last;
  reg  [NE*60-1:0] payload_last;
  reg              check_armed;
  integer          kind;

  always @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b0;
    end else begin
      check_armed <= 1'b1;
      if (check_armed) begin
        for (kind = 0; kind < NE * 7; kind = kind + 1) begin
          if (request_last[kind] & grant_last[kind] & request_now[kind]) begin
            $display("MODEL ERROR: request %0d of kind %0d still high after its grant", kind % NE, kind / NE);
            errors = errors + 1;
          end
          if (request_last[kind] & ~grant_last[kind] & ~request_now[kind]) begin
            $display("MODEL ERROR: request %0d of kind %0d dropped before its grant", kind % NE, kind / NE);
            errors = errors + 1;
          end
        end
        for (n = 0; n < NE; n = n + 1) begin
          if (request_last[6 * NE + n] & ~grant_last[6 * NE + n] & (ri_take_row[n * 8 +: 8] != payload_last[52 * NE + n * 8 +: 8])) begin
            $display("MODEL ERROR: engine %0d changed its take row while asking", n);
            errors = errors + 1;
          end
          if (request_last[3 * NE + n] & ~grant_last[3 * NE + n] & (br_addr[n * 11 +: 11] != payload_last[33 * NE + n * 11 +: 11])) begin
            $display("MODEL ERROR: engine %0d changed its bank address while asking", n);
            errors = errors + 1;
          end
          if (request_last[2 * NE + n] & ~grant_last[2 * NE + n] & (fb_addr[n * 6 +: 6] != payload_last[27 * NE + n * 6 +: 6])) begin
            $display("MODEL ERROR: engine %0d changed its fill buffer address while asking", n);
            errors = errors + 1;
          end
          if (request_last[NE + n] & ~grant_last[NE + n] & ({fl_lane[n * 2 +: 2], fl_slot[n * 16 +: 16], fl_buf[n * 2 +: 2]}
              != {payload_last[25 * NE + n * 2 +: 2], payload_last[9 * NE + n * 16 +: 16], payload_last[7 * NE + n * 2 +: 2]})) begin
            $display("MODEL ERROR: engine %0d changed its fill request while asking", n);
            errors = errors + 1;
          end
          if (request_last[n] & ~grant_last[n] & (eng_free_seg[n * 7 +: 7] != payload_last[n * 7 +: 7])) begin
            $display("MODEL ERROR: engine %0d changed its free segment while asking", n);
            errors = errors + 1;
          end
        end
      end
    end
    request_last <= request_now;
    grant_last <= grant_now;
    payload_last <= payload_now;
  end

endmodule
