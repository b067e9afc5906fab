// Row index

module sbuf_row_index #(
  parameter NUM_ENGINES = 4
) (
  input  wire                     clk,
  input  wire                     rst,
  output wire                     index_ready,

  // packer updates
  input  wire [3:0]               pk_req,
  output wire [3:0]               pk_gnt,
  input  wire [7:0]               pk_op,
  input  wire [31:0]              pk_row,
  input  wire [31:0]              pk_frame,
  input  wire [27:0]              pk_seg,
  input  wire [63:0]              pk_slot,
  input  wire [75:0]              pk_length,
  input  wire [11:0]              pk_flags,

  // engine take and refresh
  input  wire [NUM_ENGINES-1:0]   ri_take_req,
  input  wire [NUM_ENGINES-1:0]   ri_refresh_req,
  input  wire [NUM_ENGINES*8-1:0] ri_take_row,
  output wire [NUM_ENGINES-1:0]   ri_take_ack,
  output wire [NUM_ENGINES-1:0]   ri_take_ok,
  output wire [NUM_ENGINES-1:0]   ri_refresh_ack,
  output wire [7:0]               ri_frame,
  output wire [1:0]               ri_lane,
  output wire [2:0]               ri_flags,
  output wire [6:0]               ri_head_seg,
  output wire                     ri_head_valid,
  output wire [7:0]               ri_head_seq,
  output wire [7:0]               ri_nseg,
  output wire [15:0]              ri_first_slot,
  output wire [18:0]              ri_length_bits,
  output wire                     ri_open,

  // engine done
  input  wire [NUM_ENGINES-1:0]   ri_done_req,
  input  wire [NUM_ENGINES*8-1:0] ri_done_row,
  output wire [NUM_ENGINES-1:0]   ri_done_ack,

  // eviction
  input  wire [7:0]               free_count,
  input  wire [7:0]               cfg_low_watermark,
  input  wire [127:0]             seg_written,
  output wire [6:0]               evict_link_seg,
  input  wire [6:0]               evict_link_next,
  output wire                     evict_free_valid,
  output wire [6:0]               evict_free_seg,

  // ring write errors
  input  wire                     wr_err_req,
  input  wire [7:0]               wr_err_row,
  input  wire [15:0]              wr_err_slot,
  output wire                     wr_err_gnt,

  // ring reclaim
  output wire                     reclaim_valid,
  output wire [1:0]               reclaim_lane,
  output wire [15:0]              reclaim_slot,
  output wire [7:0]               oldest_row
);

  // Row states
  localparam [1:0] ROW_FREE     = 2'd0;
  localparam [1:0] ROW_OPEN     = 2'd1;
  localparam [1:0] ROW_CLOSED   = 2'd2;
  localparam [1:0] ROW_CONSUMED = 2'd3;

  // Pipeline operations, of which packers send the first three
  localparam [3:0] OP_START   = 4'd0;
  localparam [3:0] OP_SEGMENT = 4'd1;
  localparam [3:0] OP_CLOSE   = 4'd2;
  localparam [3:0] OP_TAKE    = 4'd3;
  localparam [3:0] OP_REFRESH = 4'd4;
  localparam [3:0] OP_DONE    = 4'd5;
  localparam [3:0] OP_EVICT   = 4'd6;
  localparam [3:0] OP_BAD     = 4'd7;
  localparam [3:0] OP_RECLAIM = 4'd8;

  // Entry fields
  localparam FRAME_LSB = 56;
  localparam LANE_LSB  = 54;
  localparam FLAGS_LSB = 51;
  localparam HEAD_LSB  = 44;
  localparam SEQ_LSB   = 36;
  localparam NSEG_LSB  = 28;
  localparam SLOT_LSB  = 12;

  // Row flop arrays, cleared by the sweep after reset
  reg [1:0] row_state [0:255];
  reg       row_onchip [0:255];

  // Read the arrays through one-hot selects, which map to far fewer cells than trees of muxes
  wire [511:0] state_bits;
  wire [255:0] onchip_bits;

  genvar row_index;
  generate
    for (row_index = 0; row_index < 256; row_index = row_index + 1) begin : g_row_bits
      assign state_bits[row_index*2 +: 2] = row_state[row_index];
      assign onchip_bits[row_index] = row_onchip[row_index];
    end
  endgenerate

  function automatic [2:0] row_flags;
    input [511:0] states;
    input [255:0] onchips;
    input [7:0]   row;
    integer index;
    begin
      row_flags = 3'd0;
      for (index = 0; index < 256; index = index + 1) begin
        row_flags = row_flags | ({3{row == index[7:0]}} & {onchips[index], states[index*2 +: 2]});
      end
    end
  endfunction

  function automatic [1:0] state_of;
    input [511:0] states;
    input [7:0]   row;
    integer index;
    begin
      state_of = 2'd0;
      for (index = 0; index < 256; index = index + 1) begin
        state_of = state_of | ({2{row == index[7:0]}} & states[index*2 +: 2]);
      end
    end
  endfunction

  // Rows held by engines, one register each, since an engine holds at most one row
  reg [NUM_ENGINES-1:0]   held_valid;
  reg [NUM_ENGINES*8-1:0] held_row;

  function automatic row_is_held;
    input [NUM_ENGINES-1:0]   valid;
    input [NUM_ENGINES*8-1:0] rows;
    input [7:0]               row;
    integer engine;
    begin
      row_is_held = 1'b0;
      for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
        row_is_held = row_is_held | (valid[engine] && rows[engine*8 +: 8] == row);
      end
    end
  endfunction

  // Row state update, applied a cycle after issue
  reg        update_state_we;
  reg [1:0]  update_state;
  reg [7:0]  update_row;

  // Clearing sweep after reset
  reg       sweeping;
  reg [7:0] sweep_row;

  always @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign index_ready = !sweeping;

  // Pipeline registers
  reg        p1_valid;
  reg [3:0]  p1_op;
  reg [2:0]  p1_client;
  reg [7:0]  p1_row;
  reg        p1_ok;
  reg [1:0]  p1_state;
  reg [52:0] p1_payload;
  reg        p2_valid;
  reg [3:0]  p2_op;
  reg [2:0]  p2_client;
  reg [7:0]  p2_row;
  reg        p2_ok;
  reg [1:0]  p2_state;
  reg [52:0] p2_payload;
  reg        p2_write;

  // The write of the op in the modify stage takes the port, so nothing issues beside it
  reg  p2_may_write;
  wire p1_may_write = p1_valid && p1_op != OP_TAKE && p1_op != OP_REFRESH && p1_op != OP_RECLAIM;
  wire issue_open = !sweeping && !p2_may_write;

  // Ring reclaim walks rows in order
  reg  [7:0] oldest_q;
  reg  [7:0] newest_q;
  reg  [8:0] live_rows;
  reg        reclaim_req;

  // Eviction scan, newest row first
  reg        scan_wait;
  reg        scan_probed;
  reg        scan_candidate;
  reg  [7:0] scan_row;
  reg        free_low;
  reg        rows_live;
  wire       evict_active = free_low && rows_live;
  wire       evict_req = evict_active && scan_probed && !scan_wait && scan_candidate;

  // Engine requests, round robin. An engine holds its request until the response, so it is skipped while in flight.
  reg  [NUM_ENGINES-1:0] engine_in_flight;
  reg  [2:0]  engine_pointer;
  reg         engine_found;
  reg  [2:0]  engine_pick;
  reg  [2:0]  engine_next;
  reg         engine_done;
  reg         engine_take;
  reg  [7:0]  engine_take_row;
  reg  [7:0]  engine_done_row;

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

  always @* begin : pick_engine
    integer engine;
    reg [15:0] request;
    reg [15:0] pick;
    request = 16'd0;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      request[engine] = !engine_in_flight[engine] && (ri_take_req[engine] || ri_refresh_req[engine] || ri_done_req[engine]);
    end
    pick = first_from(request, {1'b0, engine_pointer});
    engine_found = request != 16'd0;
    engine_pick = 3'd0;
    engine_next = 3'd0;
    engine_done = 1'b0;
    engine_take = 1'b0;
    engine_take_row = 8'd0;
    engine_done_row = 8'd0;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      if (pick[engine]) begin
        engine_pick = engine[2:0];
        engine_next = (engine == NUM_ENGINES - 1) ? 3'd0 : engine[2:0] + 3'd1;
      end
      engine_done = engine_done | (pick[engine] && ri_done_req[engine]);
      engine_take = engine_take | (pick[engine] && ri_take_req[engine]);
      engine_take_row = engine_take_row | ({8{pick[engine]}} & ri_take_row[engine*8 +: 8]);
      engine_done_row = engine_done_row | ({8{pick[engine]}} & ri_done_row[engine*8 +: 8]);
    end
  end

  // Register the packer requests, op and row, so that the packer's queue logic and this arbiter are in different
  // cycles. A packer holds its request and fields until its grant, so the payload is taken live. Masking a granted
  // request for one cycle avoids a second grant.
  reg  [3:0]  packer_req;
  reg  [7:0]  packer_op;
  reg  [31:0] packer_row;

  always @(posedge clk) begin
    if (rst) begin
      packer_req <= 4'd0;
    end else begin
      packer_req <= pk_req & ~pk_gnt;
    end
    packer_op <= pk_op;
    packer_row <= pk_row;
  end

  // Packer requests, round robin, with a start waiting for its row to be free
  reg  [1:0] packer_pointer;
  reg  [3:0] packer_ready;
  reg        packer_found;
  reg  [1:0] packer_pick;
  reg  [1:0] packer_try;
  reg  [3:0] start_free;

  always @* begin : pick_packer
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      packer_ready[lane] = packer_req[lane] && (packer_op[lane*2 +: 2] != OP_START[1:0] || start_free[lane]);
    end
    packer_found = 1'b0;
    packer_pick = 2'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      packer_try = packer_pointer + lane[1:0];
      if (!packer_found && packer_ready[packer_try]) begin
        packer_found = 1'b1;
        packer_pick = packer_try;
      end
    end
  end

  // Write errors, reclaim and eviction form one class, round robin among themselves. Their requests leave
  // flops, so the pick is made beside the engine and packer picks.
  reg  [2:0] minor_turn;
  wire       minor_found = wr_err_req || reclaim_req || evict_req;
  wire       pick_bad = wr_err_req && (minor_turn[0] || (minor_turn[1] && !reclaim_req && !evict_req) || (minor_turn[2] && !evict_req));
  wire       pick_reclaim = reclaim_req && (minor_turn[1] || (minor_turn[2] && !evict_req && !wr_err_req) || (minor_turn[0] && !wr_err_req));
  wire       pick_evict = evict_req && (minor_turn[2] || (minor_turn[0] && !wr_err_req && !reclaim_req) || (minor_turn[1] && !reclaim_req));

  // Client arbiter, round robin over engines, packers and the other clients. A class that keeps its request
  // waits for at most two grants of the others, which bounds the wait for a row start.
  reg  [2:0] class_turn;
  wire       engine_wins = class_turn[0] || (class_turn[1] && !packer_found && !minor_found) || (class_turn[2] && !minor_found);
  wire       packer_wins = class_turn[1] || (class_turn[2] && !minor_found && !engine_found) || (class_turn[0] && !engine_found);
  wire       minor_wins = class_turn[2] || (class_turn[0] && !engine_found && !packer_found) || (class_turn[1] && !packer_found);

  reg        issue;
  reg [3:0]  issue_op;
  reg [2:0]  issue_client;
  reg [7:0]  issue_row;
  reg [52:0] issue_payload;
  reg        grant_engine;
  reg        grant_packer;
  reg        grant_bad;
  reg        grant_reclaim;
  reg        grant_evict;

  always @* begin
    grant_engine = issue_open && engine_found && engine_wins;
    grant_packer = issue_open && packer_found && packer_wins;
    grant_bad = issue_open && pick_bad && minor_wins;
    grant_reclaim = issue_open && pick_reclaim && minor_wins;
    grant_evict = issue_open && pick_evict && minor_wins;
    issue_op = OP_TAKE;
    issue_client = 3'd0;
    issue_row = 8'd0;
    issue_payload = 53'd0;
    if (grant_engine) begin
      issue_client = engine_pick;
      if (engine_done) begin
        issue_op = OP_DONE;
        issue_row = engine_done_row;
      end else begin
        issue_op = engine_take ? OP_TAKE : OP_REFRESH;
        issue_row = engine_take_row;
      end
    end else if (grant_packer) begin
      issue_client = {1'b0, packer_pick};
      issue_op = {2'b00, packer_op[packer_pick*2 +: 2]};
      issue_row = packer_row[packer_pick*8 +: 8];
      issue_payload = {pk_frame[packer_pick*8 +: 8], pk_slot[packer_pick*16 +: 16], pk_seg[packer_pick*7 +: 7],
                       pk_length[packer_pick*19 +: 19], pk_flags[packer_pick*3 +: 3]};
    end else if (grant_bad) begin
      issue_op = OP_BAD;
      issue_row = wr_err_row;
      issue_payload = {8'd0, wr_err_slot, 29'd0};
    end else if (grant_reclaim) begin
      issue_op = OP_RECLAIM;
      issue_row = oldest_q;
    end else if (grant_evict) begin
      issue_op = OP_EVICT;
      issue_row = scan_row;
    end
    issue = grant_engine || grant_packer || grant_bad || grant_reclaim || grant_evict;
  end

  // Hand the first place to the class after the one granted
  always @(posedge clk) begin
    if (rst) begin
      class_turn <= 3'b001;
      minor_turn <= 3'b001;
    end else begin
      if (grant_engine) begin
        class_turn <= 3'b010;
      end else if (grant_packer) begin
        class_turn <= 3'b100;
      end else if (grant_bad || grant_reclaim || grant_evict) begin
        class_turn <= 3'b001;
      end
      if (grant_bad) begin
        minor_turn <= 3'b010;
      end else if (grant_reclaim) begin
        minor_turn <= 3'b100;
      end else if (grant_evict) begin
        minor_turn <= 3'b001;
      end
    end
  end

  // Start checks, reclaim and the eviction scan take the row probe in turn. Each result is held until its
  // request is granted, so a client that loses the arbiter keeps its place. The modify stage checks an eviction
  // again, and a free row can only be taken by the start that holds it.
  localparam [1:0] PROBE_START   = 2'd0;
  localparam [1:0] PROBE_RECLAIM = 2'd1;
  localparam [1:0] PROBE_SCAN    = 2'd2;

  reg  [3:0] start_want;
  reg  [1:0] start_pointer;
  reg  [1:0] start_pick;
  reg        start_pick_found;
  reg  [1:0] start_try;

  always @* begin : pick_start
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      start_want[lane] = packer_req[lane] && packer_op[lane*2 +: 2] == OP_START[1:0] && !start_free[lane];
    end
    start_pick_found = 1'b0;
    start_pick = 2'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      start_try = start_pointer + lane[1:0];
      if (!start_pick_found && start_want[start_try]) begin
        start_pick_found = 1'b1;
        start_pick = start_try;
      end
    end
  end

  // Register the start pick to keep the round robin out of the row check. A pick is used only while its lane
  // still wants a start, and the packer holds the row with the request.
  reg  [1:0] start_lane;
  reg  [7:0] start_row;
  reg        start_picked;
  wire       probe_start;
  wire       start_found = start_picked && start_want[start_lane];

  // Skip the cycle after a start check, whose pick would still name the lane just checked
  always @(posedge clk) begin
    if (rst) begin
      start_picked <= 1'b0;
    end else begin
      start_picked <= start_pick_found && !probe_start;
    end
    start_lane <= start_pick;
    start_row <= packer_row[start_pick*8 +: 8];
  end

  // Rotate the port over the clients that want it
  reg  [1:0] probe_pointer;
  reg  [2:0] probe_want;
  reg  [1:0] probe_client;
  reg        probe_found;
  reg  [1:0] probe_try;
  reg  [2:0] probe_sum;

  always @* begin : pick_probe
    integer step;
    probe_want = {evict_active && !scan_probed && !scan_wait, rows_live && !reclaim_req, start_found};
    probe_found = 1'b0;
    probe_client = PROBE_START;
    for (step = 0; step < 3; step = step + 1) begin
      probe_sum = {1'b0, probe_pointer} + step[2:0];
      probe_try = (probe_sum > 3'd2) ? probe_sum[1:0] - 2'd3 : probe_sum[1:0];
      if (!probe_found && probe_want[probe_try]) begin
        probe_found = 1'b1;
        probe_client = probe_try;
      end
    end
  end

  assign     probe_start = probe_found && probe_client == PROBE_START;
  wire       probe_reclaim = probe_found && probe_client == PROBE_RECLAIM;
  wire       probe_scan = probe_found && probe_client == PROBE_SCAN;
  // Read each client's row beside the pick, which then only gates the result
  wire [1:0] start_state = state_of(state_bits, start_row);
  wire [1:0] oldest_state = state_of(state_bits, oldest_q);
  wire [2:0] scan_flags = row_flags(state_bits, onchip_bits, scan_row);
  wire       scan_held = row_is_held(held_valid, held_row, scan_row);

  // Check that a start finds its row free, counting the update in flight
  wire       start_row_free = (update_state_we && update_row == start_row) ? update_state == ROW_FREE : start_state == ROW_FREE;

  // A start found free stays ready until its grant, because only a start takes a row out of FREE. Another
  // lane's start for the same number is therefore not cleared while one is ready, which also covers a start
  // issued in the cycle of the check.
  reg        start_row_taken;

  always @* begin : check_taken
    integer lane;
    start_row_taken = 1'b0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      start_row_taken = start_row_taken | (start_free[lane] && packer_row[lane*8 +: 8] == start_row);
    end
  end

  always @(posedge clk) begin : update_start
    integer lane;
    if (rst) begin
      probe_pointer <= 2'd0;
      start_pointer <= 2'd0;
      start_free <= 4'd0;
    end else begin
      if (probe_found) begin
        probe_pointer <= (probe_client == 2'd2) ? 2'd0 : probe_client + 2'd1;
      end
      if (probe_start) begin
        start_pointer <= start_lane + 2'd1;
      end
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (start_free[lane]) begin
          start_free[lane] <= !pk_gnt[lane] && packer_req[lane] && packer_op[lane*2 +: 2] == OP_START[1:0];
        end else begin
          start_free[lane] <= probe_start && start_lane == lane[1:0] && start_row_free && !start_row_taken;
        end
      end
    end
  end

  genvar client;
  generate
    for (client = 0; client < NUM_ENGINES; client = client + 1) begin : g_engine_ack
      assign ri_done_ack[client] = grant_engine && engine_pick == client && issue_op == OP_DONE;
      assign ri_take_ack[client] = p2_valid && p2_op == OP_TAKE && p2_client == client;
      assign ri_refresh_ack[client] = p2_valid && p2_op == OP_REFRESH && p2_client == client;
      assign ri_take_ok[client] = p2_ok;
    end
    for (client = 0; client < 4; client = client + 1) begin : g_packer_gnt
      assign pk_gnt[client] = grant_packer && packer_pick == client;
    end
  endgenerate

  assign wr_err_gnt = grant_bad;

  // Issue-time view of the row flops, including the update registered in the previous cycle
  wire       update_hit = update_row == issue_row;
  wire [1:0] issue_state = (update_state_we && update_hit) ? update_state : state_of(state_bits, issue_row);

  // Check a take on the engine's own row, so the packer arbitration is not in front of the held flags
  wire       take_hit = update_row == engine_take_row;
  wire [1:0] take_state = (update_state_we && take_hit) ? update_state : state_of(state_bits, engine_take_row);
  wire       take_held = row_is_held(held_valid, held_row, engine_take_row);
  wire       take_ok = (take_state == ROW_OPEN || take_state == ROW_CLOSED) && !take_held;

  // Decide the state change at issue
  reg        next_state_we;
  reg [1:0]  next_state;

  always @* begin
    next_state_we = 1'b0;
    next_state = ROW_FREE;
    if (issue) begin
      case (issue_op)
        OP_START: begin
          next_state_we = 1'b1;
          next_state = ROW_OPEN;
        end
        OP_CLOSE: begin
          next_state_we = 1'b1;
          next_state = ROW_CLOSED;
        end
        OP_DONE: begin
          next_state_we = 1'b1;
          next_state = ROW_CONSUMED;
        end
        OP_RECLAIM: begin
          next_state_we = 1'b1;
          next_state = ROW_FREE;
        end
        default: begin
        end
      endcase
    end
  end

  // Apply it a cycle later, so the arbiter does not drive the write decode of the arrays
  always @(posedge clk) begin
    if (rst) begin
      update_state_we <= 1'b0;
    end else begin
      update_state_we <= next_state_we;
    end
    update_state <= next_state;
    update_row <= issue_row;
  end

  wire [7:0] state_write_row = sweeping ? sweep_row : update_row;

  always @(posedge clk) begin
    if (sweeping || update_state_we) begin
      row_state[state_write_row] <= sweeping ? ROW_FREE : update_state;
    end
  end

  // A take sets its engine's held row at issue, and done clears it
  always @(posedge clk) begin : update_held
    integer engine;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      if (rst) begin
        held_valid[engine] <= 1'b0;
      end else if (grant_engine && engine_pick == engine[2:0] && issue_op == OP_TAKE && take_ok) begin
        held_valid[engine] <= 1'b1;
      end else if (grant_engine && engine_pick == engine[2:0] && issue_op == OP_DONE) begin
        held_valid[engine] <= 1'b0;
      end
      if (grant_engine && engine_pick == engine[2:0] && issue_op == OP_TAKE) begin
        held_row[engine*8 +: 8] <= issue_row;
      end
    end
  end

  // Oldest and newest rows, and the eviction condition a cycle late
  wire [7:0] newest_step = issue_row - newest_q;
  wire [8:0] live_rows_next = live_rows + {8'd0, issue && issue_op == OP_START} - {8'd0, grant_reclaim};

  always @(posedge clk) begin
    if (rst) begin
      rows_live <= 1'b0;
      free_low <= 1'b0;
      oldest_q <= 8'd0;
      newest_q <= 8'd0;
      live_rows <= 9'd0;
      engine_pointer <= 3'd0;
      packer_pointer <= 2'd0;
    end else begin
      if (grant_engine) begin
        engine_pointer <= engine_next;
      end
      if (grant_packer) begin
        packer_pointer <= packer_pick + 2'd1;
      end
      // Keep the newest row when an earlier row starts late, because the lanes can start rows out of order
      if (issue && issue_op == OP_START && newest_step < 8'd128) begin
        newest_q <= issue_row;
      end
      if (grant_reclaim) begin
        oldest_q <= oldest_q + 8'd1;
      end
      live_rows <= live_rows_next;
      rows_live <= live_rows_next != 9'd0;
      free_low <= free_count < cfg_low_watermark;
    end
  end

  assign oldest_row = oldest_q;

  // Mark an engine busy from the issue of its take or refresh to the response
  always @(posedge clk) begin : track_engines
    integer engine;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      if (rst || (p2_valid && (p2_op == OP_TAKE || p2_op == OP_REFRESH) && p2_client == engine[2:0])) begin
        engine_in_flight[engine] <= 1'b0;
      end else if (grant_engine && engine_pick == engine[2:0] && issue_op != OP_DONE) begin
        engine_in_flight[engine] <= 1'b1;
      end
    end
  end

  // Pipeline advance
  always @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p2_may_write <= 1'b0;
    end else begin
      p1_valid <= issue && issue_op != OP_DONE;
      p2_valid <= p1_valid;
      p2_may_write <= p1_may_write;
    end
    p1_op <= issue_op;
    p1_client <= issue_client;
    p1_row <= issue_row;
    p1_ok <= issue_op != OP_TAKE || take_ok;
    p1_state <= issue_state;
    p1_payload <= issue_payload;
    p2_op <= p1_op;
    p2_client <= p1_client;
    p2_row <= p1_row;
    p2_ok <= p1_ok;
    p2_state <= p1_state;
    p2_payload <= p1_payload;
  end

  // Bypass of the write that reaches the macro after this read
  // The row match is made a cycle early, between the write in the modify stage and the read behind it, so the
  // entry select leaves a flop. An inverted copy drives the upper half, which halves the select fanout, and being
  // inverted it is not merged with the first in synthesis.
  reg        bypass_hit;
  reg        bypass_miss;
  reg [63:0] bypass_entry;
  wire [63:0] sram_rdata;
  wire [63:0] entry = {bypass_miss ? sram_rdata[63:32] : bypass_entry[63:32], bypass_hit ? bypass_entry[31:0] : sram_rdata[31:0]};

  // Current fields
  wire [7:0]  entry_nseg = entry[NSEG_LSB +: 8];
  wire [7:0]  entry_seq = entry[SEQ_LSB +: 8];
  wire [6:0]  entry_head = entry[HEAD_LSB +: 7];
  wire [11:0] entry_last = entry[11:0];
  wire        entry_head_valid = entry_seq != entry_nseg;

  // Payload fields
  wire [7:0]  payload_frame = p2_payload[52:45];
  wire [15:0] payload_slot = p2_payload[44:29];
  wire [6:0]  payload_seg = p2_payload[28:22];
  wire [18:0] payload_length = p2_payload[21:3];
  wire [2:0]  payload_flags = p2_payload[2:0];

  // The length is kept as the bits used in the last segment
  wire [11:0] close_last = (payload_length == 19'd0) ? 12'd0 : ((payload_length[10:0] == 11'd0) ? 12'd2048 : {1'b0, payload_length[10:0]});

  wire        p2_held = row_is_held(held_valid, held_row, p2_row);

  // Catch a done issued right behind an eviction of its row. The done has already cleared the held row, and the
  // state seen at issue still shows the row live, but the engine has passed and freed every segment of the row.
  reg         p2_done_behind;

  always @(posedge clk) begin
    p2_done_behind <= issue && issue_op == OP_DONE && issue_row == p1_row;
  end

  // An open row keeps its last segment, whose link the packer still writes. A take granted behind the eviction wins.
  // A consumed row is never evicted, because its engine has freed the segments it passed.
  wire [7:0]  seq_next = entry_seq + 8'd1;
  wire        evict_ok = entry_head_valid && seg_written[entry_head] && !p2_held && !p2_done_behind
                         && (p2_state == ROW_CLOSED || (p2_state == ROW_OPEN && seq_next != entry_nseg));

  // A late write error may name a row number that now belongs to a later row, so check the slot range
  wire [15:0] bad_offset = payload_slot - entry[SLOT_LSB +: 16];
  wire        bad_ok = (p2_state == ROW_OPEN || p2_state == ROW_CLOSED) && bad_offset < {8'd0, entry_nseg};

  // Modify. Eviction and error marking write the entry back even when unchanged, which keeps the port decision short.
  reg  [63:0] entry_new;

  always @* begin
    entry_new = entry;
    p2_write = 1'b0;
    if (p2_valid) begin
      case (p2_op)
        OP_START: begin
          entry_new = {payload_frame, p2_client[1:0], 3'd0, 7'd0, 8'd0, 8'd0, payload_slot, 12'd0};
          p2_write = 1'b1;
        end
        OP_SEGMENT: begin
          entry_new[NSEG_LSB +: 8] = entry_nseg + 8'd1;
          if (!entry_head_valid) begin
            entry_new[HEAD_LSB +: 7] = payload_seg;
          end
          p2_write = 1'b1;
        end
        OP_CLOSE: begin
          entry_new[FLAGS_LSB +: 3] = entry[FLAGS_LSB +: 3] | payload_flags;
          entry_new[11:0] = close_last;
          p2_write = 1'b1;
        end
        OP_EVICT: begin
          if (evict_ok) begin
            entry_new[HEAD_LSB +: 7] = evict_link_next;
            entry_new[SEQ_LSB +: 8] = seq_next;
          end
          p2_write = 1'b1;
        end
        OP_BAD: begin
          entry_new[FLAGS_LSB + 1] = entry[FLAGS_LSB + 1] || bad_ok;
          p2_write = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Free the evicted segment a cycle later
  reg       evict_free_q;
  reg [6:0] evict_seg_q;

  always @(posedge clk) begin
    if (rst) begin
      evict_free_q <= 1'b0;
    end else begin
      evict_free_q <= p2_valid && p2_op == OP_EVICT && evict_ok;
    end
    evict_seg_q <= entry_head;
  end

  assign evict_link_seg = entry_head;
  assign evict_free_valid = evict_free_q;
  assign evict_free_seg = evict_seg_q;

  // Mirror the head in the on-chip flag a cycle late, because the modify stage checks the head itself. The flag
  // is worked out per op, which keeps the eviction decision at the last gate.
  reg       onchip_next;

  always @* begin
    case (p2_op)
      OP_START: onchip_next = 1'b0;
      OP_SEGMENT: onchip_next = entry_seq != entry_nseg + 8'd1;
      OP_EVICT: onchip_next = evict_ok ? seq_next != entry_nseg : entry_head_valid;
      default: onchip_next = entry_head_valid;
    endcase
  end

  reg       onchip_we;
  reg       onchip_value;
  reg [7:0] onchip_row;

  always @(posedge clk) begin
    if (rst) begin
      onchip_we <= 1'b0;
    end else begin
      onchip_we <= p2_write;
    end
    onchip_value <= onchip_next;
    onchip_row <= p2_row;
  end

  wire [7:0] onchip_write_row = sweeping ? sweep_row : onchip_row;

  always @(posedge clk) begin
    if (sweeping || onchip_we) begin
      row_onchip[onchip_write_row] <= onchip_value && !sweeping;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      bypass_hit <= 1'b0;
      bypass_miss <= 1'b1;
    end else begin
      bypass_hit <= p2_write && p2_row == p1_row;
      bypass_miss <= !(p2_write && p2_row == p1_row);
    end
    bypass_entry <= entry_new;
  end

  // Eviction scan probes a row, then evicts from it or steps to the next. The modify stage checks held again.
  wire scan_result = p2_valid && p2_op == OP_EVICT;
  wire [7:0] scan_offset = scan_row - oldest_q;
  wire [7:0] window_size = newest_q - oldest_q;
  wire       scan_in_window = scan_offset <= window_size;
  wire       scan_step = (scan_result && !evict_ok) || (evict_active && scan_probed && !scan_wait && !scan_candidate);

  always @(posedge clk) begin
    if (rst) begin
      scan_wait <= 1'b0;
      scan_probed <= 1'b0;
      scan_row <= 8'd0;
    end else begin
      if (grant_evict) begin
        scan_wait <= 1'b1;
      end else if (scan_result) begin
        scan_wait <= 1'b0;
      end
      scan_probed <= evict_active && (probe_scan || scan_probed) && !scan_step && !grant_evict;
      if (!evict_active && !scan_wait) begin
        scan_row <= newest_q;
      end else if (scan_step) begin
        scan_row <= (scan_row == oldest_q || !scan_in_window) ? newest_q : scan_row - 8'd1;
      end
    end
    scan_candidate <= (scan_flags[1:0] == ROW_OPEN || scan_flags[1:0] == ROW_CLOSED) && !scan_held && scan_flags[2];
  end

  // Reclaim the oldest row once consumed
  always @(posedge clk) begin
    if (rst || grant_reclaim) begin
      reclaim_req <= 1'b0;
    end else if (probe_reclaim && oldest_state == ROW_CONSUMED) begin
      reclaim_req <= 1'b1;
    end
  end

  // Index SRAM
  wire       sram_read = issue && issue_op != OP_DONE;
  wire [7:0] sram_addr = sweeping ? sweep_row : (p2_write ? p2_row : issue_row);

  sbuf_sram_256x64 u_index (
    .clk(clk),
    .rst(rst),
    .ce(sweeping || p2_write || sram_read),
    .we(sweeping || p2_write),
    .addr(sram_addr),
    .wdata(sweeping ? 64'd0 : entry_new),
    .rdata(sram_rdata)
  );

  // Engine response fields
  assign ri_frame = entry[FRAME_LSB +: 8];
  assign ri_lane = entry[LANE_LSB +: 2];
  assign ri_flags = entry[FLAGS_LSB +: 3];
  assign ri_head_seg = entry_head;
  assign ri_head_valid = entry_head_valid;
  assign ri_head_seq = entry_seq;
  assign ri_nseg = entry_nseg;
  assign ri_first_slot = entry[SLOT_LSB +: 16];
  assign ri_length_bits = (entry_nseg == 8'd0) ? 19'd0 : {entry_nseg - 8'd1 + {7'd0, entry_last[11]}, entry_last[10:0]};
  assign ri_open = p2_state == ROW_OPEN;

  // Ring reclaim result
  assign reclaim_valid = p2_valid && p2_op == OP_RECLAIM;
  assign reclaim_lane = entry[LANE_LSB +: 2];
  assign reclaim_slot = entry[SLOT_LSB +: 16] + {8'd0, entry_nseg};

endmodule
