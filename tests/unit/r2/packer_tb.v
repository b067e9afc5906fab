// Packer and bank array unit bench
`timescale 1ns/1ps

module packer_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = !clk;

  // Lane source
  reg         lane_valid = 1'b0;
  wire        lane_ready;
  reg  [31:0] lane_data = 32'd0;
  reg  [7:0]  lane_tag = 8'd0;
  reg         lane_flush = 1'b0;

  // Allocator model
  wire        alloc_req;
  reg         alloc_gnt = 1'b0;
  reg  [6:0]  alloc_seg = 7'd0;
  wire        alloc_prev_valid;
  wire [6:0]  alloc_prev_seg;

  // Row index model
  wire        ri_req;
  reg         ri_gnt = 1'b0;
  wire [1:0]  ri_op;
  wire [7:0]  ri_row;
  wire [7:0]  ri_frame;
  wire [6:0]  ri_seg;
  wire [15:0] ri_slot;
  wire [18:0] ri_length;
  wire [2:0]  ri_flags;

  reg  [15:0] next_slot = 16'd0;
  wire        sp_push;
  wire [6:0]  sp_seg;
  wire [7:0]  sp_row;
  wire [7:0]  lane_row;
  wire        lane_open;
  wire [11:0] lane_commit_words;
  wire        protocol_error;

  wire         bw_req;
  wire         bw_gnt;
  wire [10:0]  bw_addr;
  wire [127:0] bw_data;

  wire [3:0]   bw_gnt_all;
  reg  [4:0]   br_req = 5'd0;
  wire [4:0]   br_gnt;
  reg  [54:0]  br_addr = 55'd0;
  wire [4:0]   br_rvalid;
  wire [639:0] br_rdata;

  sbuf_packer dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .lane_valid(lane_valid), .lane_ready(lane_ready), .lane_data(lane_data), .lane_tag(lane_tag),
    .lane_flush(lane_flush),
    .alloc_req(alloc_req), .alloc_gnt(alloc_gnt), .alloc_seg(alloc_seg),
    .alloc_prev_valid(alloc_prev_valid), .alloc_prev_seg(alloc_prev_seg),
    .bw_req(bw_req), .bw_gnt(bw_gnt), .bw_addr(bw_addr), .bw_data(bw_data),
    .ri_req(ri_req), .ri_gnt(ri_gnt), .ri_op(ri_op), .ri_row(ri_row), .ri_frame(ri_frame),
    .ri_seg(ri_seg), .ri_slot(ri_slot), .ri_length(ri_length), .ri_flags(ri_flags),
    .sp_next_slot(next_slot), .sp_push(sp_push), .sp_seg(sp_seg), .sp_row(sp_row),
    .lane_row(lane_row), .lane_open(lane_open), .lane_commit_words(lane_commit_words),
    .protocol_error(protocol_error)
  );

  assign bw_gnt = bw_gnt_all[0];

  sbuf_bank_array #(.NUM_ENGINES(4)) banks (
    .clk(clk), .rst(rst),
    .bw_req({3'd0, bw_req}), .bw_gnt(bw_gnt_all), .bw_addr({33'd0, bw_addr}), .bw_data({384'd0, bw_data}),
    .br_req(br_req), .br_gnt(br_gnt), .br_addr(br_addr), .br_rvalid(br_rvalid), .br_rdata(br_rdata)
  );


  // Reference streams, one per row of the test
  localparam MAX_ROWS = 8;
  localparam MAX_BITS = 530000;
  reg         expect_bit [0:MAX_ROWS*MAX_BITS-1];
  integer     expect_length [0:MAX_ROWS-1];
  reg  [2:0]  expect_flags [0:MAX_ROWS-1];
  reg  [7:0]  expect_row [0:MAX_ROWS-1];
  integer     rows_expected = 0;
  reg         row_full = 1'b0;
  reg         row_cut = 1'b0;
  reg         block_open = 1'b0;
  reg         skip_data [0:MAX_ROWS-1];
  integer     errors = 0;
  integer     protocol_expected = 0;
  integer     protocol_seen = 0;

  task append_bits(input integer row_slot, input [63:0] value, input integer length);
    integer k;
    begin
      for (k = length - 1; k >= 0; k = k - 1) begin
        expect_bit[row_slot*MAX_BITS + expect_length[row_slot]] = value[k];
        expect_length[row_slot] = expect_length[row_slot] + 1;
      end
    end
  endtask

  task append_code(input integer row_slot, input integer code_number);
    integer m;
    integer n;
    begin
      m = code_number + 1;
      n = 0;
      while ((m >> (n + 1)) != 0) n = n + 1;
      append_bits(row_slot, m, 2 * n + 1);
    end
  endtask

  // A row stops at 255 segments: past 522143 bits an open block gets its EOB and the rest is dropped
  task append_limited(input integer row_slot, input integer kind, input [63:0] mode, input integer code_number);
    begin
      if (!row_cut) begin
        if (row_full) begin
          if (block_open) append_code(row_slot, 65537);
          protocol_expected = protocol_expected + 1;
          expect_flags[row_slot] = expect_flags[row_slot] | 3'b101;
          block_open = 1'b0;
          row_cut = 1'b1;
        end else begin
          if (kind == 2) append_bits(row_slot, mode, 64);
          else append_code(row_slot, code_number);
          block_open = (kind == 2) || (kind == 0 && block_open);
          row_full = expect_length[row_slot] > 522143;
        end
      end
    end
  endtask

  // Reference order check, same rules as the specification
  integer ref_state = 0;
  integer ref_slot = -1;
  reg [31:0] ref_lo;

  task model_element(input [7:0] tag, input [31:0] data);
    integer level;
    begin
      if (ref_state == 0 && tag == 8'h05) begin
        ref_slot = rows_expected;
        rows_expected = rows_expected + 1;
        expect_length[ref_slot] = 0;
        expect_flags[ref_slot] = 3'd0;
        expect_row[ref_slot] = data[7:0];
        skip_data[ref_slot] = 1'b0;
        row_full = 1'b0;
        row_cut = 1'b0;
        block_open = 1'b0;
        ref_state = 1;
      end else if (ref_state == 1 && tag == 8'h01) begin
        ref_lo = data;
        ref_state = 2;
      end else if (ref_state == 1 && tag == 8'h06) begin
        ref_state = 0;
      end else if (ref_state == 2 && tag == 8'h02) begin
        append_limited(ref_slot, 2, {data, ref_lo}, 0);
        ref_state = 3;
      end else if (ref_state == 3 && tag == 8'h03) begin
        level = $signed(data);
        if (level > 32767 || level < -32768) begin
          level = (level > 0) ? 32767 : -32768;
          expect_flags[ref_slot][2] = 1'b1;
          protocol_expected = protocol_expected + 1;
        end
        append_limited(ref_slot, 0, 64'd0, (level > 0) ? 2 * level - 1 : -2 * level);
      end else if (ref_state == 3 && tag == 8'h04) begin
        append_limited(ref_slot, 1, 64'd0, 65537);
        ref_state = 1;
      end else begin
        protocol_expected = protocol_expected + 1;
        if (ref_state != 0) expect_flags[ref_slot][2] = 1'b1;
      end
    end
  endtask

  task model_flush;
    begin
      if (ref_state == 3) append_limited(ref_slot, 1, 64'd0, 65537);
      if (ref_state != 0) expect_flags[ref_slot][0] = 1'b1;
      ref_state = 0;
    end
  endtask

  // Drive one element with random gaps
  integer seed = 7;

  integer fast = 0;

  task send(input [7:0] tag, input [31:0] data);
    begin
      while (!fast && ($random(seed) & 3) == 0) @(posedge clk);
      lane_valid <= 1'b1;
      lane_tag <= tag;
      lane_data <= data;
      @(posedge clk);
      while (!lane_ready) @(posedge clk);
      lane_valid <= 1'b0;
      model_element(tag, data);
    end
  endtask

  task send_block(input integer levels, input integer span);
    integer k;
    integer value;
    begin
      send(8'h01, $random(seed));
      send(8'h02, $random(seed));
      for (k = 0; k < levels; k = k + 1) begin
        value = $random(seed) % span;
        send(8'h03, value);
      end
      send(8'h04, 32'd0);
    end
  endtask

  // Allocator and row index models grant after random delays
  integer segments_given = 0;
  always @(posedge clk) begin
    alloc_gnt <= 1'b0;
    if (alloc_req && !alloc_gnt && ($random(seed) & 1)) begin
      alloc_gnt <= 1'b1;
      alloc_seg <= segments_given[6:0];
      segments_given = segments_given + 1;
    end
  end

  always @(posedge clk) begin
    ri_gnt <= 1'b0;
    if (ri_req && !ri_gnt && ($random(seed) & 1)) begin
      ri_gnt <= 1'b1;
    end
  end

  // Load two engine read ports with random reads while rows are written, so packer writes wait at the banks
  reg     contend = 1'b0;
  integer contend_seed = 11;

  always @(posedge clk) begin
    if (contend) begin
      br_req[2:1] <= $random(contend_seed);
      br_addr[32:11] <= $random(contend_seed);
    end else begin
      br_req[2:1] <= 2'd0;
    end
  end

  // Check the head flags and the count copy, which are kept beside the queue, on every cycle
  always @(negedge clk) begin
    if (!rst && dut.queue_count != 3'd0 && {dut.head_kind, dut.head_has_end_word} !== dut.head_entry[152:150]) begin
      $display("FAIL: head flags %b, head entry kind and flag %b", {dut.head_kind, dut.head_has_end_word},
               dut.head_entry[152:150]);
      errors = errors + 1;
    end
    if (!rst && dut.commit_up !== dut.commit_q + 12'd1) begin
      $display("FAIL: committed count %0d with copy %0d", dut.commit_q, dut.commit_up);
      errors = errors + 1;
    end
  end

  // Record what the packer tells the row index
  integer     seen_rows = 0;
  integer     seen_segments [0:MAX_ROWS-1];
  reg  [6:0]  seen_seg_list [0:MAX_ROWS*256-1];
  integer     seen_length [0:MAX_ROWS-1];
  reg  [2:0]  seen_flags [0:MAX_ROWS-1];
  reg  [15:0] seen_slot [0:MAX_ROWS-1];
  integer     current = -1;
  integer     writes_in_row = 0;
  integer     seg_writes [0:127];
  integer     pushes = 0;
  integer     k0;

  initial begin
    for (k0 = 0; k0 < 128; k0 = k0 + 1) seg_writes[k0] = 0;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (ri_req && ri_gnt) begin
        if (ri_op == 2'd0) begin
          current = seen_rows;
          seen_rows = seen_rows + 1;
          seen_segments[current] = 0;
          seen_slot[current] = ri_slot;
          writes_in_row = 0;
          if (ri_slot != next_slot) begin
            $display("FAIL: first slot %0d, expected %0d", ri_slot, next_slot);
            errors = errors + 1;
          end
        end else if (ri_op == 2'd1) begin
          seen_seg_list[current*256 + seen_segments[current]] = ri_seg;
          seen_segments[current] = seen_segments[current] + 1;
        end else begin
          seen_length[current] = ri_length;
          seen_flags[current] = ri_flags;
        end
      end
      if (bw_req && bw_gnt) begin
        writes_in_row = writes_in_row + 1;
        seg_writes[bw_addr[10:4]] = seg_writes[bw_addr[10:4]] + 1;
      end
      if (sp_push) begin
        pushes = pushes + 1;
        next_slot <= next_slot + 16'd1;
        if (seg_writes[sp_seg] != 16) begin
          $display("FAIL: segment %0d pushed after %0d words", sp_seg, seg_writes[sp_seg]);
          errors = errors + 1;
        end
        seg_writes[sp_seg] = 0;
      end
      if (protocol_error) protocol_seen = protocol_seen + 1;
    end
  end

  // Committed count follows performed writes of whole words. The words written at the close (the last partial
  // word and the padding) are not counted, so the count stops at the row's whole words, checked at the close.
  integer commit_stop = -1;

  always @(negedge clk) begin
    if (!rst && lane_open) begin
      if (lane_commit_words > writes_in_row[11:0]) begin
        $display("FAIL: committed %0d words, only %0d written", lane_commit_words, writes_in_row);
        errors = errors + 1;
      end else if (lane_commit_words != writes_in_row[11:0]) begin
        if (commit_stop < 0) begin
          commit_stop = lane_commit_words;
        end else if (lane_commit_words != commit_stop) begin
          $display("FAIL: committed count moved from %0d to %0d after the closing words", commit_stop, lane_commit_words);
          errors = errors + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && ri_req && ri_gnt && ri_op == 2'd2) begin
      if (lane_commit_words != ri_length[18:7]) begin
        $display("FAIL: committed %0d words at the close of a row of %0d bits", lane_commit_words, ri_length);
        errors = errors + 1;
      end
      commit_stop = -1;
    end
    if (!rst && ri_req && ri_gnt && ri_op == 2'd0) begin
      commit_stop = -1;
    end
  end

  // Read one word back through engine port 0
  reg [127:0] read_data;

  task read_word(input [6:0] seg, input [3:0] word);
    begin
      br_req[0] <= 1'b1;
      br_addr[10:0] <= {seg, word};
      @(posedge clk);
      while (!br_gnt[0]) @(posedge clk);
      br_req[0] <= 1'b0;
      @(posedge clk);
      while (!br_rvalid[0]) @(posedge clk);
      read_data = br_rdata[127:0];
    end
  endtask

  // Compare every stored row with its reference
  task check_rows;
    integer row_slot;
    integer seg_index;
    integer word;
    integer bit_index;
    integer position;
    integer wanted;
    begin
      if (seen_rows != rows_expected) begin
        $display("FAIL: %0d rows opened, %0d expected", seen_rows, rows_expected);
        errors = errors + 1;
      end
      for (row_slot = 0; row_slot < rows_expected; row_slot = row_slot + 1) begin
        $display("row %0d: %0d bits, %0d segments, flags %b", row_slot, seen_length[row_slot],
                 seen_segments[row_slot], seen_flags[row_slot]);
        if (seen_length[row_slot] != expect_length[row_slot] || seen_flags[row_slot] != expect_flags[row_slot]) begin
          $display("FAIL: row %0d closed with length %0d flags %b, expected %0d %b", row_slot,
                   seen_length[row_slot], seen_flags[row_slot], expect_length[row_slot], expect_flags[row_slot]);
          errors = errors + 1;
        end
        wanted = (expect_length[row_slot] + 2047) / 2048;
        if (seen_segments[row_slot] != wanted) begin
          $display("FAIL: row %0d has %0d segments, expected %0d", row_slot, seen_segments[row_slot], wanted);
          errors = errors + 1;
        end
        position = 0;
        for (seg_index = 0; seg_index < seen_segments[row_slot] && !skip_data[row_slot]; seg_index = seg_index + 1) begin
          for (word = 0; word < 16; word = word + 1) begin
            read_word(seen_seg_list[row_slot*256 + seg_index], word);
            for (bit_index = 127; bit_index >= 0; bit_index = bit_index - 1) begin
              wanted = (position < expect_length[row_slot]) ? expect_bit[row_slot*MAX_BITS + position] : 0;
              if (read_data[bit_index] !== wanted[0]) begin
                if (errors < 10) $display("FAIL: row %0d bit %0d reads %b", row_slot, position, read_data[bit_index]);
                errors = errors + 1;
              end
              position = position + 1;
            end
          end
        end
      end
      if (protocol_seen != protocol_expected) begin
        $display("FAIL: %0d protocol errors flagged, %0d expected", protocol_seen, protocol_expected);
        errors = errors + 1;
      end
    end
  endtask

  integer block;
  integer watchdog;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    contend <= 1'b1;
    $display("packer_tb: row past 255 segments");
    send(8'h05, 32'h0000_0c0a);
    skip_data[rows_expected - 1] = 1'b1;
    send(8'h01, 32'h0);
    send(8'h02, 32'h0);
    fast = 1;
    for (block = 0; block < 16000; block = block + 1) send(8'h03, -32'sd32768);
    send(8'h04, 32'd0);
    send_block(2, 5);
    fast = 0;
    send(8'h06, 32'd0);

    $display("packer_tb: row with short blocks");
    send(8'h05, 32'h0000_0a03);
    for (block = 0; block < 40; block = block + 1) send_block(block % 5, 40);
    send(8'h06, 32'd0);

    $display("packer_tb: empty row, then extreme levels");
    send(8'h05, 32'h0000_0a04);
    send(8'h06, 32'd0);
    send(8'h05, 32'h0000_0a05);
    send(8'h01, 32'h1234_5678);
    send(8'h02, 32'h9abc_def0);
    send(8'h03, 32'd32767);
    send(8'h03, -32'sd32768);
    send(8'h03, 32'd0);
    send(8'h03, 32'd70000);
    send(8'h03, -32'sd70000);
    send(8'h04, 32'd0);
    send(8'h01, 32'h0);
    send(8'h02, 32'h0);
    send(8'h04, 32'd0);
    send(8'h06, 32'd0);

    $display("packer_tb: out-of-order elements");
    send(8'h05, 32'h0000_0b06);
    send(8'h03, 32'd5);
    send(8'h02, 32'd5);
    send(8'h01, 32'h1111_1111);
    send(8'h04, 32'd0);
    send(8'h09, 32'd0);
    send(8'h02, 32'h2222_2222);
    send(8'h03, -32'sd3);
    send(8'h04, 32'd0);
    send(8'h06, 32'd0);
    send(8'h03, 32'd1);

    $display("packer_tb: row of 1024-level blocks");
    send(8'h05, 32'h0000_0b07);
    for (block = 0; block < 3; block = block + 1) send_block(1024, 70000);
    send(8'h06, 32'd0);

    $display("packer_tb: flush in the middle of a block");
    send(8'h05, 32'h0000_0b08);
    send_block(10, 300);
    send(8'h01, 32'h5555_aaaa);
    send(8'h02, 32'haaaa_5555);
    send(8'h03, 32'd17);
    send(8'h03, 32'd18);
    repeat (8) @(posedge clk);
    lane_flush <= 1'b1;
    model_flush;
    repeat (6) @(posedge clk);
    lane_flush <= 1'b0;
    @(posedge clk);
    send(8'h05, 32'h0000_0b09);
    send_block(3, 9);
    send(8'h06, 32'd0);

    // Wait for the writer to finish
    watchdog = 0;
    while ((lane_open || dut.queue_count != 0 || dut.s0_valid || dut.s1_valid) && watchdog < 20000) begin
      @(posedge clk);
      watchdog = watchdog + 1;
    end
    repeat (4) @(posedge clk);
    if (watchdog >= 20000) begin
      $display("FAIL: packer did not drain");
      errors = errors + 1;
    end

    contend <= 1'b0;
    repeat (4) @(posedge clk);
    $display("packer_tb: reading back %0d rows", rows_expected);
    check_rows;
    if (pushes != segments_given) begin
      $display("FAIL: %0d segments pushed, %0d allocated", pushes, segments_given);
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS packer_tb");
    else $display("FAIL packer_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL packer_tb: watchdog");
    $finish;
  end

endmodule
