// Segment allocator unit bench
`timescale 1ns/1ps

module alloc_tb;

  localparam ENGINES = 4;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = !clk;

  reg  [3:0]          alloc_req = 4'd0;
  wire [3:0]          alloc_gnt;
  wire [6:0]          alloc_seg;
  reg  [3:0]          prev_valid = 4'd0;
  reg  [27:0]         prev_seg = 28'd0;
  reg  [ENGINES-1:0]  free_req = 0;
  wire [ENGINES-1:0]  free_gnt;
  reg  [ENGINES*7-1:0] free_seg = 0;
  reg                 evict_valid = 1'b0;
  reg  [6:0]          evict_seg = 7'd0;
  reg                 done_valid = 1'b0;
  reg  [6:0]          done_seg = 7'd0;
  reg  [1:0]          done_lane = 2'd0;
  reg                 done_ok = 1'b0;
  wire [127:0]        seg_written;
  reg  [ENGINES*7-1:0] link_seg = 0;
  wire [ENGINES*7-1:0] link_next;
  wire [6:0]          evict_link_next;
  reg  [7:0]          quota = 8'd32;
  reg  [31:0]         lane_row = 32'h03020100;
  reg  [3:0]          lane_open = 4'b1111;
  reg  [7:0]          oldest_row = 8'd0;
  wire [7:0]          free_count;

  sbuf_segment_alloc #(.NUM_ENGINES(ENGINES)) dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .alloc_req(alloc_req), .alloc_gnt(alloc_gnt), .alloc_seg(alloc_seg), .alloc_prev_valid(prev_valid),
    .alloc_prev_seg(prev_seg),
    .eng_free_req(free_req), .eng_free_gnt(free_gnt), .eng_free_seg(free_seg),
    .evict_free_valid(evict_valid), .evict_free_seg(evict_seg),
    .wr_done_valid(done_valid), .wr_done_seg(done_seg), .wr_done_lane(done_lane), .wr_done_ok(done_ok),
    .seg_written(seg_written),
    .link_rd_seg(link_seg), .link_rd_next(link_next), .evict_link_seg(7'd0), .evict_link_next(evict_link_next),
    .cfg_lane_quota(quota), .lane_row(lane_row), .lane_open(lane_open), .oldest_row(oldest_row),
    .free_count(free_count)
  );

  // Model of every segment
  reg     model_free [0:127];
  reg     model_passed [0:127];
  reg     model_released [0:127];
  reg     model_ok [0:127];
  reg [1:0] model_lane [0:127];
  reg [6:0] model_link [0:127];
  reg     model_link_valid [0:127];
  integer model_count = 128;
  integer unwritten [0:3];
  integer errors = 0;
  integer grants = 0;
  integer frees = 0;
  integer bank_misses = 0;
  integer last_bank = -1;
  integer seed = 5;
  integer k;
  integer lane;
  integer found;
  reg [6:0] s;
  reg       pass_pending = 1'b0;
  reg [6:0] pass_seg;

  initial begin
    for (k = 0; k < 128; k = k + 1) begin
      model_free[k] = 1'b1;
      model_passed[k] = 1'b0;
      model_released[k] = 1'b0;
      model_ok[k] = 1'b0;
      model_link_valid[k] = 1'b0;
    end
    for (k = 0; k < 4; k = k + 1) unwritten[k] = 0;
  end

  task release_seg(input [6:0] seg);
    begin
      if (model_passed[seg] && model_released[seg]) begin
        model_free[seg] = 1'b1;
        model_count = model_count + 1;
        frees = frees + 1;
      end
    end
  endtask

  // Check grants and apply every event to the model
  always @(posedge clk) begin
    if (!rst) begin
      if (free_count !== model_count[7:0]) begin
        $display("FAIL: free count %0d, model %0d", free_count, model_count);
        errors = errors + 1;
      end
      if ((alloc_gnt & ~alloc_req) != 0 || (alloc_gnt & (alloc_gnt - 4'd1)) != 0) begin
        $display("FAIL: grant %b for requests %b", alloc_gnt, alloc_req);
        errors = errors + 1;
      end
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (alloc_gnt[lane]) begin
          grants = grants + 1;
          if (!model_free[alloc_seg]) begin
            $display("FAIL: segment %0d granted while in use", alloc_seg);
            errors = errors + 1;
          end
          if (lane_open[lane] && lane_row[lane*8 +: 8] == oldest_row) begin
            if (model_count < 1) errors = errors + 1;
          end else if (unwritten[lane] >= quota || model_count <= 4) begin
            $display("FAIL: lane %0d granted with %0d unwritten and %0d free", lane, unwritten[lane], model_count);
            errors = errors + 1;
          end
          // Banks rotate while every bank has a free segment
          if (last_bank >= 0 && model_count > 64 && alloc_seg[2:0] != ((last_bank + 1) % 8)) bank_misses = bank_misses + 1;
          last_bank = alloc_seg[2:0];
          model_free[alloc_seg] = 1'b0;
          model_passed[alloc_seg] = 1'b0;
          model_released[alloc_seg] = 1'b0;
          model_ok[alloc_seg] = 1'b0;
          model_lane[alloc_seg] = lane;
          model_count = model_count - 1;
          unwritten[lane] = unwritten[lane] + 1;
          if (prev_valid[lane]) begin
            model_link[prev_seg[lane*7 +: 7]] = alloc_seg;
            model_link_valid[prev_seg[lane*7 +: 7]] = 1'b1;
          end
        end
      end
      // The allocator applies a granted pass one cycle after the grant
      if (pass_pending) begin
        model_passed[pass_seg] = 1'b1;
        if (!(done_valid && done_seg == pass_seg)) release_seg(pass_seg);
      end
      pass_pending = 1'b0;
      for (k = 0; k < ENGINES; k = k + 1) begin
        if (free_gnt[k]) begin
          pass_pending = 1'b1;
          pass_seg = free_seg[k*7 +: 7];
        end
      end
      if (done_valid) begin
        model_released[done_seg] = 1'b1;
        model_ok[done_seg] = done_ok;
        unwritten[done_lane] = unwritten[done_lane] - 1;
        release_seg(done_seg);
      end
      if (evict_valid) begin
        model_passed[evict_seg] = 1'b1;
        release_seg(evict_seg);
      end
    end
  end

  // Compare links and written flags after the edge has settled. A link read is valid once its address has
  // stood for ENGINES cycles.
  integer link_age [0:ENGINES-1];
  integer j;
  reg [6:0] t;

  always @(negedge clk) begin
    if (!rst) begin
      for (j = 0; j < ENGINES; j = j + 1) begin
        t = link_seg[j*7 +: 7];
        if (link_age[j] >= ENGINES && model_link_valid[t] && !model_free[t] && link_next[j*7 +: 7] !== model_link[t]) begin
          $display("FAIL: link of %0d reads %0d, model %0d", t, link_next[j*7 +: 7], model_link[t]);
          errors = errors + 1;
        end
      end
      for (j = 0; j < 128; j = j + 1) begin
        if (!model_free[j] && seg_written[j] !== (model_released[j] && model_ok[j])) begin
          $display("FAIL: written flag of %0d is %b", j, seg_written[j]);
          errors = errors + 1;
        end
      end
    end
  end

  // A pass granted in this cycle is not yet in the model
  function granted_now(input [6:0] seg);
    integer e;
    begin
      granted_now = 1'b0;
      for (e = 0; e < ENGINES; e = e + 1) begin
        if (free_gnt[e] && free_seg[e*7 +: 7] == seg) granted_now = 1'b1;
      end
    end
  endfunction

  // Random stimulus: allocate, write back, pass and evict allocated segments
  reg  [6:0] pick;
  reg        busy [0:127];
  integer    evicting = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (alloc_gnt[lane]) begin
          prev_valid[lane] <= ($random(seed) & 7) != 0;
          prev_seg[lane*7 +: 7] <= alloc_seg;
          alloc_req[lane] <= 1'b0;
        end else if (!alloc_req[lane]) begin
          alloc_req[lane] <= ($random(seed) & 3) == 0;
        end
      end
      done_valid <= 1'b0;
      evict_valid <= 1'b0;
      // A write response for a random unreleased segment
      pick = $random(seed);
      if (!model_free[pick] && !model_released[pick] && !(done_valid && done_seg == pick) && ($random(seed) & 1)) begin
        done_valid <= 1'b1;
        done_seg <= pick;
        done_lane <= model_lane[pick];
        done_ok <= ($random(seed) & 7) != 0;
      end
      // Passed by a reader, or evicted when written
      for (k = 0; k < ENGINES; k = k + 1) begin
        if (free_gnt[k]) free_req[k] <= 1'b0;
        else if (!free_req[k]) begin
          pick = $random(seed);
          if (!model_free[pick] && !model_passed[pick] && !busy[pick] && !(pass_pending && pass_seg == pick)
              && !granted_now(pick) && !(evict_valid && evict_seg == pick) && ($random(seed) & 1)) begin
            free_req[k] <= 1'b1;
            free_seg[k*7 +: 7] <= pick;
            busy[pick] = 1'b1;
          end
        end
      end
      pick = $random(seed);
      if (evicting && !model_free[pick] && !model_passed[pick] && !busy[pick] && !(pass_pending && pass_seg == pick)
          && !granted_now(pick)
          && model_released[pick] && model_ok[pick]
          && !(done_valid && done_seg == pick)) begin
        evict_valid <= 1'b1;
        evict_seg <= pick;
      end
      // An engine holds its address for a segment's 16 reads, so each address stays for 16 cycles
      for (k = 0; k < ENGINES; k = k + 1) begin
        if (link_age[k] == 15 + 4 * k) begin
          link_seg[k*7 +: 7] <= $random(seed);
          link_age[k] <= 0;
        end else begin
          link_age[k] <= link_age[k] + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (k = 0; k < ENGINES; k = k + 1) if (free_gnt[k]) busy[free_seg[k*7 +: 7]] = 1'b0;
  end

  integer starved;

  initial begin
    for (k = 0; k < 128; k = k + 1) busy[k] = 1'b0;
    for (k = 0; k < ENGINES; k = k + 1) link_age[k] = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    $display("alloc_tb: random allocation, write responses and passes");
    repeat (4000) @(posedge clk);
    $display("alloc_tb: quota of 3 unwritten segments, with evictions");
    quota <= 8'd3;
    evicting = 1;
    repeat (4000) @(posedge clk);
    $display("alloc_tb: reserve for the lane writing the oldest row");
    quota <= 8'd200;
    oldest_row <= 8'd2;
    evicting = 0;
    // Stop every release so the pool drains to the reserve
    force done_valid = 1'b0;
    force free_req = 0;
    repeat (400) @(posedge clk);
    if (free_count > 4) begin
      $display("FAIL: pool stopped at %0d free segments", free_count);
      errors = errors + 1;
    end
    starved = grants;
    repeat (50) @(posedge clk);
    release done_valid;
    release free_req;
    $display("alloc_tb: %0d grants, %0d frees, %0d bank order misses, %0d free at the end", grants, frees, bank_misses,
             free_count);
    if (grants < 500 || frees < 300) begin
      $display("FAIL: too little traffic");
      errors = errors + 1;
    end
    if (bank_misses > grants / 20) begin
      $display("FAIL: grants did not rotate over the banks");
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS alloc_tb");
    else $display("FAIL alloc_tb: %0d errors", errors);
    $finish;
  end

endmodule
