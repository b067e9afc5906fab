// Segment allocator

module sbuf_segment_alloc #(
  parameter NUM_ENGINES = 4
) (
  input  wire                     clk,
  input  wire                     rst,
  input  wire                     scan_en,

  // packer requests
  input  wire [3:0]               alloc_req,
  output wire [3:0]               alloc_gnt,
  output wire [6:0]               alloc_seg,
  input  wire [3:0]               alloc_prev_valid,
  input  wire [27:0]              alloc_prev_seg,

  // segments passed by engines
  input  wire [NUM_ENGINES-1:0]   eng_free_req,
  output wire [NUM_ENGINES-1:0]   eng_free_gnt,
  input  wire [NUM_ENGINES*7-1:0] eng_free_seg,

  // segments evicted by the row index
  input  wire                     evict_free_valid,
  input  wire [6:0]               evict_free_seg,

  // ring write responses
  input  wire                     wr_done_valid,
  input  wire [6:0]               wr_done_seg,
  input  wire [1:0]               wr_done_lane,
  input  wire                     wr_done_ok,
  output wire [127:0]             seg_written,

  // link table reads
  input  wire [NUM_ENGINES*7-1:0] link_rd_seg,
  output wire [NUM_ENGINES*7-1:0] link_rd_next,
  input  wire [6:0]               evict_link_seg,
  output wire [6:0]               evict_link_next,

  // quota and reserve
  input  wire [7:0]               cfg_lane_quota,
  input  wire [31:0]              lane_row,
  input  wire [3:0]               lane_open,
  input  wire [7:0]               oldest_row,

  output wire [7:0]               free_count
);

  // Four segments stay free for the lane writing the oldest unconsumed row
  localparam [7:0] RESERVE = 8'd4;

  // Segment state. A segment is freed by the second of its two events, the pass by its reader and the write
  // response, or by an eviction. half_done marks a segment that has seen one of the two.
  reg [127:0] free_map;
  reg [127:0] half_done;
  reg [127:0] written;
  reg [7:0]   free_count_q;
  reg [7:0]   unwritten [0:3];

  // Candidate for the next grant, one per bank in turn
  reg  [2:0] bank_pointer;
  reg        candidate_valid;
  reg  [6:0] candidate_seg;
  reg  [7:0]  bank_free;
  reg  [15:0] bank_hot;
  reg  [15:0] slot_free;
  reg  [15:0] slot_hot;
  reg  [2:0]  pick_bank;
  reg  [3:0]  pick_slot;
  reg         pick_found;

  // One-hot first request at or after the pointer, wrapping round
  function automatic [15:0] first_from;
    input [15:0] request;
    input [3:0]  pointer;
    reg   [15:0] upper;
    reg   [15:0] upper_seen;
    reg   [15:0] all_seen;
    begin
      upper = request & ~((16'd1 << pointer) - 16'd1);
      upper_seen = upper | (upper << 1);
      upper_seen = upper_seen | (upper_seen << 2);
      upper_seen = upper_seen | (upper_seen << 4);
      upper_seen = upper_seen | (upper_seen << 8);
      all_seen = request | (request << 1);
      all_seen = all_seen | (all_seen << 2);
      all_seen = all_seen | (all_seen << 4);
      all_seen = all_seen | (all_seen << 8);
      if (upper != 16'd0) begin
        first_from = upper & ~(upper_seen << 1);
      end else begin
        first_from = request & ~(all_seen << 1);
      end
    end
  endfunction

  // Pick the next bank with a free segment, then its lowest free slot
  always @* begin : pick_candidate
    integer bank;
    integer slot;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      bank_free[bank] = 1'b0;
      for (slot = 0; slot < 16; slot = slot + 1) begin
        bank_free[bank] = bank_free[bank] | free_map[slot*8 + bank];
      end
    end
    bank_hot = first_from({8'd0, bank_free}, {1'b0, bank_pointer});
    pick_found = bank_free != 8'd0;
    pick_bank = 3'd0;
    slot_free = 16'd0;
    for (bank = 0; bank < 8; bank = bank + 1) begin
      if (bank_hot[bank]) begin
        pick_bank = bank[2:0];
      end
      for (slot = 0; slot < 16; slot = slot + 1) begin
        slot_free[slot] = slot_free[slot] | (bank_hot[bank] && free_map[slot*8 + bank]);
      end
    end
    slot_hot = first_from(slot_free, 4'd0);
    pick_slot = 4'd0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (slot_hot[slot]) begin
        pick_slot = slot[3:0];
      end
    end
  end

  // Lane eligibility. The quota check is registered, which is exact because a lane asks again only after
  // writing the 16 words of the segment it was granted.
  reg  [3:0] under_quota;
  reg  [3:0] lane_oldest;
  reg  [3:0] lane_eligible;

  always @* begin : check_lanes
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_oldest[lane] = lane_open[lane] && lane_row[lane*8 +: 8] == oldest_row;
      if (lane_oldest[lane]) begin
        lane_eligible[lane] = free_count_q != 8'd0;
      end else begin
        lane_eligible[lane] = under_quota[lane] && free_count_q > RESERVE;
      end
    end
  end

  // Grant one lane, round robin
  reg  [1:0] lane_pointer;
  reg  [3:0] grant;
  reg  [1:0] grant_lane;
  reg        grant_found;
  reg  [1:0] lane_try;
  wire       can_grant = candidate_valid;

  always @* begin : pick_lane
    integer step;
    grant = 4'd0;
    grant_lane = 2'd0;
    grant_found = 1'b0;
    for (step = 0; step < 4; step = step + 1) begin
      lane_try = lane_pointer + step[1:0];
      if (can_grant && !grant_found && alloc_req[lane_try] && lane_eligible[lane_try]) begin
        grant[lane_try] = 1'b1;
        grant_lane = lane_try;
        grant_found = 1'b1;
      end
    end
  end

  assign alloc_gnt = grant;
  assign alloc_seg = candidate_seg;

  // Engine frees, one per cycle, round robin
  reg  [2:0]             engine_pointer;
  reg  [NUM_ENGINES-1:0] engine_grant;
  reg  [6:0]             engine_seg;
  reg  [2:0]             engine_next;
  reg                    engine_found;

  always @* begin : pick_engine
    integer engine;
    reg [15:0] request;
    reg [15:0] pick;
    request = 16'd0;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      request[engine] = eng_free_req[engine];
    end
    pick = first_from(request, {1'b0, engine_pointer});
    engine_found = request != 16'd0;
    engine_grant = {NUM_ENGINES{1'b0}};
    engine_seg = 7'd0;
    engine_next = 3'd0;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      engine_grant[engine] = pick[engine];
      engine_seg = engine_seg | ({7{pick[engine]}} & eng_free_seg[engine*7 +: 7]);
      if (pick[engine]) begin
        engine_next = (engine == NUM_ENGINES - 1) ? 3'd0 : engine[2:0] + 3'd1;
      end
    end
  end

  assign eng_free_gnt = engine_grant;

  // Take the granted engine free into a register and apply it a cycle later
  reg         engine_free;
  reg  [6:0]  freed_seg;

  always @(posedge clk) begin
    if (rst) begin
      engine_free <= 1'b0;
    end else begin
      engine_free <= engine_found;
    end
    freed_seg <= engine_seg;
  end

  // A pass and a write response of one segment in the same cycle free it together
  wire [127:0] pass_hits;
  wire [127:0] done_hits;
  wire         same_seg = engine_free && wr_done_valid && freed_seg == wr_done_seg;
  wire         engine_free_now = engine_free && ((|(pass_hits & half_done)) || same_seg);
  wire         done_free_now = wr_done_valid && (|(done_hits & half_done)) && !same_seg;
  wire [1:0]  frees = {1'b0, engine_free_now} + {1'b0, done_free_now} + {1'b0, evict_free_valid};
  wire        granting = grant_found;
  wire [6:0]  grant_prev = alloc_prev_seg[grant_lane*7 +: 7];

  always @(posedge clk) begin
    if (rst) begin
      free_count_q <= 8'd128;
      bank_pointer <= 3'd0;
      lane_pointer <= 2'd0;
      engine_pointer <= 3'd0;
      candidate_valid <= 1'b0;
    end else begin
      // The map lags a grant by one cycle, so no grant follows a grant
      candidate_valid <= pick_found && !granting;
      free_count_q <= free_count_q + {6'd0, frees} - {7'd0, granting};
      if (granting) begin
        bank_pointer <= candidate_seg[2:0] + 3'd1;
        lane_pointer <= grant_lane + 2'd1;
      end
      if (engine_found) begin
        engine_pointer <= engine_next;
      end
    end
  end

  // Update every segment from the four events that can name it
  genvar seg_index;
  generate
    for (seg_index = 0; seg_index < 128; seg_index = seg_index + 1) begin : g_seg
      wire grant_hit = granting && candidate_seg == seg_index;
      wire pass_hit = engine_free && freed_seg == seg_index;
      wire done_hit = wr_done_valid && wr_done_seg == seg_index;
      wire evict_hit = evict_free_valid && evict_free_seg == seg_index;

      assign pass_hits[seg_index] = freed_seg == seg_index;
      assign done_hits[seg_index] = wr_done_seg == seg_index;

      always @(posedge clk) begin
        if (rst) begin
          free_map[seg_index] <= 1'b1;
          half_done[seg_index] <= 1'b0;
          written[seg_index] <= 1'b0;
        end else if (grant_hit) begin
          free_map[seg_index] <= 1'b0;
          half_done[seg_index] <= 1'b0;
          written[seg_index] <= 1'b0;
        end else begin
          if (evict_hit || ((pass_hit || done_hit) && half_done[seg_index]) || (pass_hit && done_hit)) begin
            free_map[seg_index] <= 1'b1;
          end
          if (pass_hit != done_hit) begin
            half_done[seg_index] <= !half_done[seg_index];
          end
          if (done_hit) begin
            written[seg_index] <= wr_done_ok;
          end
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    candidate_seg <= {pick_slot, pick_bank};
  end

  // Unwritten segments per lane
  genvar lane_index;
  generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : g_unwritten
      wire add = granting && grant_lane == lane_index;
      wire remove = wr_done_valid && wr_done_lane == lane_index;

      always @(posedge clk) begin
        if (rst) begin
          unwritten[lane_index] <= 8'd0;
          under_quota[lane_index] <= 1'b0;
        end else begin
          unwritten[lane_index] <= unwritten[lane_index] + {7'd0, add} - {7'd0, remove};
          under_quota[lane_index] <= unwritten[lane_index] < cfg_lane_quota;
        end
      end
    end
  endgenerate

  // Link table, one gated entry per segment
  wire            link_write = granting && alloc_prev_valid[grant_lane];
  wire [128*7-1:0] link_entries;

  generate
    for (seg_index = 0; seg_index < 128; seg_index = seg_index + 1) begin : g_link
      wire       entry_clk;
      reg  [6:0] entry_q;

      sbuf_clock_gate u_gate (
        .clk(clk),
        .enable(link_write && grant_prev == seg_index),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= candidate_seg;
      end

      assign link_entries[seg_index*7 +: 7] = entry_q;
    end
  endgenerate

  // Read a table entry as a one-hot select, which maps to far fewer cells than a tree of muxes
  function automatic [6:0] link_of;
    input [128*7-1:0] entries;
    input [6:0]       seg;
    integer index;
    begin
      link_of = 7'd0;
      for (index = 0; index < 128; index = index + 1) begin
        link_of = link_of | ({7{seg == index[6:0]}} & entries[index*7 +: 7]);
      end
    end
  endfunction

  assign evict_link_next = link_of(link_entries, evict_link_seg);

  // Engine link reads share one table port through a copy per engine. The port visits the engines in turn,
  // so a copy follows a new address within NUM_ENGINES cycles, and a table write to an engine's address goes
  // straight into its copy. An engine uses the link of its current segment only after reading the segment's
  // 16 words, so it never sees a copy in flight.
  reg  [2:0]               refresh_engine;
  reg  [NUM_ENGINES*7-1:0] copy_next;
  wire [6:0]               refresh_seg = link_rd_seg[refresh_engine*7 +: 7];
  wire [6:0]               refresh_link = link_of(link_entries, refresh_seg);

  always @(posedge clk) begin
    if (rst || {29'd0, refresh_engine} == NUM_ENGINES - 1) begin
      refresh_engine <= 3'd0;
    end else begin
      refresh_engine <= refresh_engine + 3'd1;
    end
  end

  // Compare every lane's tail with each engine's address beside the grant, which then only selects
  genvar port;
  generate
    for (port = 0; port < NUM_ENGINES; port = port + 1) begin : g_link_copy
      reg write_here;

      always @* begin : match_lanes
        integer lane;
        write_here = 1'b0;
        for (lane = 0; lane < 4; lane = lane + 1) begin
          write_here = write_here | (grant[lane] && alloc_prev_valid[lane] && alloc_prev_seg[lane*7 +: 7] == link_rd_seg[port*7 +: 7]);
        end
      end

      always @(posedge clk) begin
        if (write_here) begin
          copy_next[port*7 +: 7] <= candidate_seg;
        end else if ({29'd0, refresh_engine} == port) begin
          copy_next[port*7 +: 7] <= refresh_link;
        end
      end

      assign link_rd_next[port*7 +: 7] = copy_next[port*7 +: 7];
    end
  endgenerate

  assign seg_written = written;
  assign free_count = free_count_q;

endmodule
