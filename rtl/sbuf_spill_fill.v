// Spill and fill engine

module sbuf_spill_fill #(
  parameter NUM_ENGINES = 4
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       scan_en,

  // configuration
  input  wire [31:0]                cfg_ring_base,
  input  wire [4:0]                 cfg_ring_size,

  // complete segments from the packers
  input  wire [3:0]                 sp_push,
  input  wire [27:0]                sp_seg,
  input  wire [31:0]                sp_row,
  output wire [63:0]                sp_next_slot,

  // bank reads for the ring writes
  output wire                       sr_req,
  input  wire                       sr_gnt,
  output wire [10:0]                sr_addr,
  input  wire                       sr_rvalid,
  input  wire [127:0]               sr_rdata,

  // write responses to the allocator
  output wire                       wr_done_valid,
  output wire [6:0]                 wr_done_seg,
  output wire [1:0]                 wr_done_lane,
  output wire                       wr_done_ok,

  // bad rows to the row index
  output wire                       wr_err_req,
  output wire [7:0]                 wr_err_row,
  output wire [15:0]                wr_err_slot,
  input  wire                       wr_err_gnt,

  // ring reclaim from the row index
  input  wire                       reclaim_valid,
  input  wire [1:0]                 reclaim_lane,
  input  wire [15:0]                reclaim_slot,

  // fill requests from engines
  input  wire [NUM_ENGINES-1:0]     fl_req,
  output wire [NUM_ENGINES-1:0]     fl_gnt,
  input  wire [NUM_ENGINES*2-1:0]   fl_lane,
  input  wire [NUM_ENGINES*16-1:0]  fl_slot,
  input  wire [NUM_ENGINES*2-1:0]   fl_buf,
  output wire [NUM_ENGINES*4-1:0]   fl_done,
  input  wire [NUM_ENGINES*4-1:0]   fl_release,
  output wire [NUM_ENGINES-1:0]     fl_err,

  // fill buffer reads from engines
  input  wire [NUM_ENGINES-1:0]     fb_req,
  output wire [NUM_ENGINES-1:0]     fb_gnt,
  input  wire [NUM_ENGINES*6-1:0]   fb_addr,
  output wire [NUM_ENGINES-1:0]     fb_rvalid,
  output wire [NUM_ENGINES*128-1:0] fb_rdata,

  // sticky status events
  output wire                       axi_write_error,
  output wire                       axi_read_error,

  // AXI4 master
  output wire [39:0]                axi_awaddr,
  output wire [7:0]                 axi_awlen,
  output wire                       axi_awvalid,
  input  wire                       axi_awready,
  output wire [255:0]               axi_wdata,
  output wire                       axi_wlast,
  output wire                       axi_wvalid,
  input  wire                       axi_wready,
  input  wire [1:0]                 axi_bresp,
  input  wire                       axi_bvalid,
  output wire                       axi_bready,
  output wire [39:0]                axi_araddr,
  output wire [7:0]                 axi_arlen,
  output wire                       axi_arvalid,
  input  wire                       axi_arready,
  input  wire [255:0]               axi_rdata,
  input  wire [1:0]                 axi_rresp,
  input  wire                       axi_rlast,
  input  wire                       axi_rvalid,
  output wire                       axi_rready
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam WRITE_TRACK = 8;
  localparam READ_TRACK = 8;

  // Region size in slots, less one so that a full region differs from an empty one
  wire [16:0] region_slots = 17'd1 << cfg_ring_size;
  wire [15:0] slot_mask = region_slots[15:0] - 16'd1;
  wire [16:0] region_limit = region_slots - 17'd1;

  genvar index;

  // Register the ring address of each lane's region, in 256-byte units, so that a burst address needs one add only.
  // The configuration is static while the block is enabled.
  // The upper half of each base is also kept plus one, so that an address is a 16-bit add and a carry select.
  reg [31:0] lane_base [0:3];
  reg [15:0] lane_base_up [0:3];

  function automatic [31:0] ring_address;
    input [31:0] base;
    input [15:0] base_up;
    input [15:0] offset;
    reg   [16:0] low;
    begin
      low = {1'b0, base[15:0]} + {1'b0, offset};
      ring_address = {low[16] ? base_up : base[31:16], low[15:0]};
    end
  endfunction

  // Register the region offset ahead of the base add. Every stage settles within three cycles of a
  // configuration write, far less than the time between two ring accesses.
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_lane_base
      reg [17:0] lane_offset;

      always @(posedge clk) begin
        lane_offset <= {16'd0, index[1:0]} << cfg_ring_size;
        lane_base[index] <= cfg_ring_base + {14'd0, lane_offset};
        lane_base_up[index] <= lane_base[index][31:16] + 16'd1;
      end
    end
  endgenerate

  // Write queues, one list per lane in production order. Entry s holds the segment queued after s and the row of
  // s. An entry is written when its successor is pushed, so the row of a lane's last segment stays in
  // queue_tail_row. The entries live in the fill buffers above the engines' regions (address 192 and up, free
  // for up to 6 engines), entry s in buffer s[0] at {2'b11, s[6:1]}.
  reg [6:0]  queue_head [0:3];
  reg [6:0]  queue_tail [0:3];
  reg [7:0]  queue_tail_row [0:3];
  reg [7:0]  queue_count [0:3];
  reg [15:0] next_slot  [0:3];
  reg [15:0] write_slot [0:3];
  reg        aw_pending;
  reg [1:0]  aw_lane;
  reg [15:0] read_slot  [0:3];

  // Link writes wait here for the table port
  reg [3:0]  link_pending;
  reg [6:0]  link_at   [0:3];
  reg [14:0] link_data [0:3];

  wire [3:0] lane_start;
  wire [1:0] start_lane;
  wire       start_write;

  // Head entry reads, at most one in flight because a start blocks the next for a whole segment. A read waits
  // at most for one link write per lane.
  reg        fetch_pending;
  reg  [6:0] fetch_seg;
  reg  [1:0] fetch_lane;

  // Pick one waiting link write, lowest lane first
  reg  [1:0] link_lane;
  reg        link_ready;

  always @* begin : pick_link
    integer lane;
    link_lane = 2'd0;
    link_ready = 1'b0;
    for (lane = 3; lane >= 0; lane = lane - 1) begin
      if (link_pending[lane]) begin
        link_lane = lane[1:0];
        link_ready = 1'b1;
      end
    end
  end

  // The table port goes to a link write first, then to a head read, ahead of beat writes and engine reads
  wire        link_write = link_ready;
  wire        table_read = fetch_pending && !link_ready;
  wire        table_access = table_read || link_write;
  wire [6:0]  table_seg = link_write ? link_at[link_lane] : fetch_seg;
  wire [14:0] table_wdata = link_data[link_lane];
  wire [7:0]  table_addr = {2'b11, table_seg[6:1]};
  wire [1:0]  table_buffer = table_access ? (table_seg[0] ? 2'b10 : 2'b01) : 2'b00;

  // Push complete segments. A lane pushes at most once in 16 cycles, so its link write has long left the queue
  // before the next push.
  always @(posedge clk) begin : push_segments
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (rst) begin
        link_pending[lane] <= 1'b0;
      end else if (sp_push[lane] && queue_count[lane] != 8'd0) begin
        link_pending[lane] <= 1'b1;
      end else if (link_write && link_lane == lane[1:0]) begin
        link_pending[lane] <= 1'b0;
      end
      if (sp_push[lane]) begin
        link_at[lane] <= queue_tail[lane];
        link_data[lane] <= {sp_seg[lane*7 +: 7], queue_tail_row[lane]};
        queue_tail[lane] <= sp_seg[lane*7 +: 7];
        queue_tail_row[lane] <= sp_row[lane*8 +: 8];
      end
    end
  end

  // A head with no successor gives its row from queue_tail_row, a head whose link write still waits takes it from
  // there, and any other head is read from the table
  wire [6:0]  start_seg = queue_head[start_lane];
  wire        start_single = queue_count[start_lane] == 8'd1;
  wire        start_bypass = link_pending[start_lane] && link_at[start_lane] == start_seg;
  wire        start_fetch = start_write && !start_single && !start_bypass;
  reg         table_read_1;
  reg         table_read_2;
  reg         fetch_buffer_1;
  reg         fetch_buffer_2;
  wire [127:0] fill_rdata0;
  wire [127:0] fill_rdata1;
  wire [14:0] fetch_entry = fetch_buffer_2 ? fill_rdata1[14:0] : fill_rdata0[14:0];

  // Row of the burst for the write track, known at the start or when the head read returns
  reg         row_known;
  reg  [7:0]  row_q;

  always @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      table_read_1 <= 1'b0;
      table_read_2 <= 1'b0;
      row_known <= 1'b0;
    end else begin
      if (start_fetch) begin
        fetch_pending <= 1'b1;
      end else if (table_read) begin
        fetch_pending <= 1'b0;
      end
      table_read_1 <= table_read;
      table_read_2 <= table_read_1;
      row_known <= (start_write && !start_fetch) || table_read_2;
    end
    if (start_fetch) begin
      fetch_seg <= start_seg;
      fetch_lane <= start_lane;
    end
    fetch_buffer_1 <= table_seg[0];
    fetch_buffer_2 <= fetch_buffer_1;
    if (start_write) begin
      row_q <= start_single ? queue_tail_row[start_lane] : link_data[start_lane][7:0];
    end else if (table_read_2) begin
      row_q <= fetch_entry[7:0];
    end
  end

  always @(posedge clk) begin : update_queues
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (rst) begin
        queue_count[lane] <= 8'd0;
        next_slot[lane] <= 16'd0;
        write_slot[lane] <= 16'd0;
        read_slot[lane] <= 16'd0;
      end else begin
        queue_count[lane] <= queue_count[lane] + {7'd0, sp_push[lane]} - {7'd0, lane_start[lane]};
        if (sp_push[lane]) begin
          next_slot[lane] <= next_slot[lane] + 16'd1;
        end
        // Advance the write slot a cycle after the start, off the lane arbitration path. The next start is a
        // whole segment later, and the start itself reads the slot before the advance.
        if (aw_pending && aw_lane == lane[1:0]) begin
          write_slot[lane] <= write_slot[lane] + 16'd1;
        end
        if (reclaim_valid && reclaim_lane == lane[1:0]) begin
          read_slot[lane] <= reclaim_slot;
        end
        // The new head comes from the push when the list empties in the same cycle
        if (sp_push[lane] && (queue_count[lane] == 8'd0 || (queue_count[lane] == 8'd1 && lane_start[lane]))) begin
          queue_head[lane] <= sp_seg[lane*7 +: 7];
        end else if (lane_start[lane] && start_bypass) begin
          queue_head[lane] <= link_data[lane][14:8];
        end else if (table_read_2 && fetch_lane == lane[1:0]) begin
          queue_head[lane] <= fetch_entry[14:8];
        end
      end
    end
  end

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_next_slot
      assign sp_next_slot[index*16 +: 16] = next_slot[index];
    end
  endgenerate

  // Write issue, reading one segment at a time out of its bank
  reg  [3:0] lane_ready;
  reg  [3:0] lane_ready_q;
  reg  [1:0] lane_pointer;
  reg  [1:0] lane_pick;
  reg        lane_found;
  reg  [1:0] lane_choice;
  reg        lane_choice_found;
  reg  [1:0] lane_try;
  reg  [15:0] write_back;
  reg  [15:0] read_back;

  // Write track FIFO, one entry per burst awaiting its response
  wire [WRITE_TRACK*33-1:0] write_track;
  reg  [2:0] write_track_in;
  reg  [2:0] write_track_out;
  reg  [3:0] write_track_count;

  reg        reading;
  reg  [6:0] read_seg;
  reg  [3:0] read_word;
  wire       aw_space;

  always @* begin : pick_lane
    integer lane;
    integer step;
    // A row can be consumed and reclaimed before its writes start, so both pointers are measured back from the front
    for (lane = 0; lane < 4; lane = lane + 1) begin
      write_back = next_slot[lane] - write_slot[lane];
      read_back = next_slot[lane] - read_slot[lane];
      lane_ready[lane] = queue_count[lane] != 8'd0 && (write_back >= read_back || {1'b0, read_back - write_back} < region_limit);
    end
    lane_choice_found = 1'b0;
    lane_choice = 2'd0;
    for (step = 0; step < 4; step = step + 1) begin
      lane_try = lane_pointer + step[1:0];
      if (!lane_choice_found && lane_ready_q[lane_try]) begin
        lane_choice_found = 1'b1;
        lane_choice = lane_try;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      lane_found <= 1'b0;
    end else begin
      lane_found <= lane_choice_found;
    end
    lane_pick <= lane_choice;
  end

  // Lane readiness and the lane choice are registered. A start blocks the next one for a whole segment, so
  // neither is stale when used.
  assign start_write = lane_found && !reading && aw_space && !aw_pending && write_track_count != WRITE_TRACK;
  assign start_lane = lane_pick;
  assign lane_start = start_write ? (4'd1 << lane_pick) : 4'd0;

  // Form the burst address a cycle after the start
  reg  [15:0] aw_slot;
  reg  [31:0] aw_base;
  reg  [15:0] aw_base_up;
  reg  [15:0] aw_offset;
  wire [31:0] start_address = ring_address(aw_base, aw_base_up, aw_offset);

  always @(posedge clk) begin
    if (rst) begin
      aw_pending <= 1'b0;
      lane_ready_q <= 4'd0;
    end else begin
      aw_pending <= start_write;
      lane_ready_q <= lane_ready;
    end
    if (start_write) begin
      aw_lane <= start_lane;
      aw_slot <= write_slot[start_lane];
      aw_offset <= write_slot[start_lane] & slot_mask;
      aw_base <= lane_base[start_lane];
      aw_base_up <= lane_base_up[start_lane];
    end
  end

  // Bank reads with credit for the word buffer and the W slice
  // The credit, fewer than five words held, is worked out for the next cycle from the next half and W slice
  // states, once for an issue and once without, and the grant picks one at the flop. The request then leaves
  // from two flops.
  reg  [1:0] words_in_flight;
  reg        half_valid;
  reg        read_credit;
  wire       half_next;
  wire [1:0] w_count_next;
  wire [3:0] words_kept = {2'd0, words_in_flight} - {3'd0, sr_rvalid} + {3'd0, half_next} + {1'b0, w_count_next, 1'b0};

  assign sr_req = reading && read_credit;
  assign sr_addr = {read_seg, read_word};
  wire   read_issued = sr_req && sr_gnt;

  always @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      lane_pointer <= 2'd0;
      read_word <= 4'd0;
      words_in_flight <= 2'd0;
    end else begin
      if (start_write) begin
        reading <= 1'b1;
        read_seg <= start_seg;
        read_word <= 4'd0;
        lane_pointer <= start_lane + 2'd1;
      end else if (read_issued) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'd15) begin
          reading <= 1'b0;
        end
      end
      words_in_flight <= words_in_flight + {1'b0, read_issued} - {1'b0, sr_rvalid};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_credit <= 1'b1;
    end else begin
      read_credit <= read_issued ? words_kept < 4'd4 : words_kept < 4'd5;
    end
  end

  // Pair words into beats, the lower address in the lower half
  reg  [127:0] half_word;
  reg  [2:0]   beat_index;
  wire         beat_push = sr_rvalid && half_valid;
  wire [255:0] beat_data = {sr_rdata, half_word};
  wire         half_clk;

  sbuf_clock_gate u_half_gate (
    .clk(clk),
    .enable(sr_rvalid && !half_valid),
    .scan_en(scan_en),
    .gclk(half_clk)
  );

  always @(posedge half_clk) begin
    half_word <= sr_rdata;
  end

  always @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      beat_index <= 3'd0;
    end else begin
      if (sr_rvalid) begin
        half_valid <= !half_valid;
      end
      if (beat_push) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // AW slice
  reg        aw_valid_q;
  reg [39:0] aw_addr_q;
  reg        aw_skid_valid;
  reg [39:0] aw_skid_addr;

  assign aw_space = !aw_skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else if (!aw_valid_q || axi_awready) begin
      aw_valid_q <= aw_skid_valid || aw_pending;
      aw_skid_valid <= 1'b0;
    end else if (aw_pending) begin
      aw_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!aw_valid_q || axi_awready) begin
      aw_addr_q <= aw_skid_valid ? aw_skid_addr : {start_address, 8'd0};
    end
    if (aw_pending) begin
      aw_skid_addr <= {start_address, 8'd0};
    end
  end

  assign axi_awaddr = aw_addr_q;
  assign axi_awlen = 8'd7;
  assign axi_awvalid = aw_valid_q;

  // W slice
  reg          w_valid_q;
  reg          w_last_q;
  reg  [255:0] w_data_q;
  reg          w_skid_valid;
  reg          w_skid_last;
  reg  [255:0] w_skid_data;
  wire         beat_last = beat_index == 3'd7;
  wire         w_move = !w_valid_q || axi_wready;
  wire         w_main_clk;
  wire         w_skid_clk;

  // Next W slice occupancy, for the read credit
  wire w_valid_next = w_move ? (w_skid_valid || beat_push) : w_valid_q;
  wire w_skid_next = w_move ? (w_skid_valid && beat_push) : (w_skid_valid || beat_push);

  assign w_count_next = {1'b0, w_valid_next} + {1'b0, w_skid_next};
  assign half_next = sr_rvalid ? !half_valid : half_valid;

  // Keep the skid state in both polarities, in flops of their own, so the data select maps to one gate a bit
  reg w_skid_empty;

  always @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
      w_last_q <= 1'b0;
      w_skid_valid <= 1'b0;
      w_skid_empty <= 1'b1;
      w_skid_last <= 1'b0;
    end else begin
      if (w_move) begin
        w_valid_q <= w_skid_valid || beat_push;
        w_last_q <= w_skid_valid ? w_skid_last : beat_push && beat_last;
        w_skid_valid <= w_skid_valid && beat_push;
        w_skid_empty <= !(w_skid_valid && beat_push);
      end else if (beat_push) begin
        w_skid_valid <= 1'b1;
        w_skid_empty <= 1'b0;
      end
      if (beat_push) begin
        w_skid_last <= beat_last;
      end
    end
  end

  sbuf_clock_gate u_w_main_gate (
    .clk(clk),
    .enable(w_move && (w_skid_valid || beat_push)),
    .scan_en(scan_en),
    .gclk(w_main_clk)
  );

  always @(posedge w_main_clk) begin
    w_data_q <= ({256{w_skid_valid}} & w_skid_data) | ({256{w_skid_empty}} & beat_data);
  end

  // The skid entry takes a beat when the head stalls, or when the head takes the older skid beat
  sbuf_clock_gate u_w_skid_gate (
    .clk(clk),
    .enable(beat_push),
    .scan_en(scan_en),
    .gclk(w_skid_clk)
  );

  always @(posedge w_skid_clk) begin
    w_skid_data <= beat_data;
  end

  assign axi_wdata = w_data_q;
  assign axi_wlast = w_last_q;
  assign axi_wvalid = w_valid_q;

  // Write responses
  reg        b_ready_q;
  reg  [1:0] b_resp [0:1];
  reg        b_write_ptr;
  reg        b_read_ptr;
  reg  [1:0] b_count;
  wire       b_capture = axi_bvalid && b_ready_q;
  wire       b_head_valid = b_count != 2'd0;
  wire [1:0] b_head = b_resp[b_read_ptr];
  wire       b_ok = b_head == RESP_OKAY;

  // An error response waits until the row index has taken the bad row, and leaves in the cycle after that grant
  // The grant comes late from the row-index arbiter, so it is registered before it pops the response and frees
  // the segment in the allocator.
  reg        error_wait;
  reg        error_taken;
  wire       b_pop = b_head_valid && (b_ok || error_taken);
  wire [1:0] b_count_next = b_count + {1'b0, b_capture} - {1'b0, b_pop};

  always @(posedge clk) begin
    if (rst) begin
      b_ready_q <= 1'b0;
      b_write_ptr <= 1'b0;
      b_read_ptr <= 1'b0;
      b_count <= 2'd0;
      error_wait <= 1'b0;
      error_taken <= 1'b0;
    end else begin
      error_taken <= error_wait && wr_err_gnt;
      b_ready_q <= b_count_next != 2'd2;
      b_count <= b_count_next;
      if (b_capture) begin
        b_write_ptr <= !b_write_ptr;
      end
      if (b_pop) begin
        b_read_ptr <= !b_read_ptr;
      end
      if (b_pop) begin
        error_wait <= 1'b0;
      end else if (b_head_valid && !b_ok) begin
        error_wait <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (b_capture) begin
      b_resp[b_write_ptr] <= axi_bresp;
    end
  end

  assign axi_bready = b_ready_q;

  // Track each burst from its start to its response. The entry is written at most four cycles after the start,
  // long before the response, which needs the burst's 16 bank reads.
  generate
    for (index = 0; index < WRITE_TRACK; index = index + 1) begin : g_write_track
      wire        entry_clk;
      reg  [32:0] entry_q;

      sbuf_clock_gate u_gate (
        .clk(clk),
        .enable(row_known && write_track_in == index),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= {row_q, aw_slot, aw_lane, read_seg};
      end

      assign write_track[index*33 +: 33] = entry_q;
    end
  endgenerate

  wire [32:0] track_head = write_track[write_track_out*33 +: 33];

  always @(posedge clk) begin
    if (rst) begin
      write_track_in <= 3'd0;
      write_track_out <= 3'd0;
      write_track_count <= 4'd0;
    end else begin
      if (row_known) begin
        write_track_in <= write_track_in + 3'd1;
      end
      if (b_pop) begin
        write_track_out <= write_track_out + 3'd1;
      end
      write_track_count <= write_track_count + {3'd0, row_known} - {3'd0, b_pop};
    end
  end

  assign wr_done_valid = b_pop;
  assign wr_done_seg = track_head[6:0];
  assign wr_done_lane = track_head[8:7];
  assign wr_done_ok = b_ok;
  assign wr_err_req = error_wait && !error_taken;
  assign wr_err_row = track_head[32:25];
  assign wr_err_slot = track_head[24:9];
  assign axi_write_error = b_pop && !b_ok;

  // Fill requests, round robin over engines
  reg  [2:0]             fill_pointer;
  reg                    fill_found;
  reg  [2:0]             fill_pick;
  reg                    fill_live;
  reg  [2:0]             fill_next;

  // Read track FIFO with the engine and region slot of each burst in flight
  reg  [4:0] read_track [0:READ_TRACK-1];
  reg  [2:0] read_track_in;
  reg  [2:0] read_track_out;
  reg  [3:0] read_track_count;
  wire       ar_space;

  // Arbitrate on the requests of the last cycle, because an engine's request logic is too deep to share a cycle
  // with the arbiter. The grant still needs the live request. Masking a granted request for one cycle avoids
  // a second grant, since the engine drops it only on seeing the grant.
  reg  [NUM_ENGINES-1:0] fill_req_q;

  always @(posedge clk) begin
    if (rst) begin
      fill_req_q <= {NUM_ENGINES{1'b0}};
    end else begin
      fill_req_q <= fl_req & ~fl_gnt;
    end
  end

  // Pick the first request at or above the pointer, else the first one
  reg  [NUM_ENGINES-1:0] fill_upper;
  reg  [NUM_ENGINES-1:0] fill_pool;

  always @* begin : pick_fill
    integer engine;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      fill_upper[engine] = fill_req_q[engine] && engine >= fill_pointer;
    end
    fill_pool = (fill_upper != {NUM_ENGINES{1'b0}}) ? fill_upper : fill_req_q;
    fill_found = 1'b0;
    fill_live = 1'b0;
    fill_pick = 3'd0;
    fill_next = fill_pointer;
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
      if (!fill_found && fill_pool[engine]) begin
        fill_found = 1'b1;
        fill_live = fl_req[engine];
        fill_pick = engine[2:0];
        fill_next = (engine == NUM_ENGINES - 1) ? 3'd0 : engine[2:0] + 3'd1;
      end
    end
  end

  reg         ar_pending;
  reg  [31:0] ar_base;
  reg  [15:0] ar_base_up;
  reg  [15:0] ar_offset;
  wire        fill_start = fill_found && fill_live && ar_space && !ar_pending && read_track_count != READ_TRACK;
  wire [1:0]  fill_buf = fl_buf[fill_pick*2 +: 2];
  wire [31:0] fill_address = ring_address(ar_base, ar_base_up, ar_offset);

  // Form the read address a cycle after the grant
  always @(posedge clk) begin
    if (rst) begin
      ar_pending <= 1'b0;
    end else begin
      ar_pending <= fill_start;
    end
    if (fill_start) begin
      ar_base <= lane_base[fl_lane[fill_pick*2 +: 2]];
      ar_base_up <= lane_base_up[fl_lane[fill_pick*2 +: 2]];
      ar_offset <= fl_slot[fill_pick*16 +: 16] & slot_mask;
    end
  end

  generate
    for (index = 0; index < NUM_ENGINES; index = index + 1) begin : g_fill_gnt
      assign fl_gnt[index] = fill_start && fill_pick == index;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      fill_pointer <= 3'd0;
    end else if (fill_start) begin
      fill_pointer <= fill_next;
    end
  end

  // AR slice
  reg        ar_valid_q;
  reg [39:0] ar_addr_q;
  reg        ar_skid_valid;
  reg [39:0] ar_skid_addr;

  assign ar_space = !ar_skid_valid;

  always @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (!ar_valid_q || axi_arready) begin
      ar_valid_q <= ar_skid_valid || ar_pending;
      ar_skid_valid <= 1'b0;
    end else if (ar_pending) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!ar_valid_q || axi_arready) begin
      ar_addr_q <= ar_skid_valid ? ar_skid_addr : {fill_address, 8'd0};
    end
    if (ar_pending) begin
      ar_skid_addr <= {fill_address, 8'd0};
    end
  end

  assign axi_araddr = ar_addr_q;
  assign axi_arlen = 8'd7;
  assign axi_arvalid = ar_valid_q;

  // R slice
  reg          r_ready_q;
  wire [517:0] r_entries;
  reg          r_write_ptr;
  reg  [1:0]   r_read_hot;
  reg  [1:0]   r_count;
  wire         r_capture = axi_rvalid && r_ready_q;
  wire         r_head_valid = r_count != 2'd0;
  wire         r_full = r_count[1];
  wire [258:0] r_head = ({259{r_read_hot[1]}} & r_entries[517:259]) | ({259{r_read_hot[0]}} & r_entries[258:0]);

  // Write a beat into both fill buffers only when the R slice is full or no engine reads. A beat that waits
  // costs only slice room, while a read that waits stalls an engine.
  wire         r_first = r_full && !table_access;
  wire         r_pop = r_head_valid && !table_access && (r_full || fb_req == {NUM_ENGINES{1'b0}});
  wire [1:0]   r_count_next = r_count + {1'b0, r_capture} - {1'b0, r_pop};

  always @(posedge clk) begin
    if (rst) begin
      r_ready_q <= 1'b0;
      r_write_ptr <= 1'b0;
      r_read_hot <= 2'b01;
      r_count <= 2'd0;
    end else begin
      r_ready_q <= r_count_next != 2'd2;
      r_count <= r_count_next;
      if (r_capture) begin
        r_write_ptr <= !r_write_ptr;
      end
      if (r_pop) begin
        r_read_hot <= {r_read_hot[0], r_read_hot[1]};
      end
    end
  end

  generate
    for (index = 0; index < 2; index = index + 1) begin : g_r_entry
      wire         entry_clk;
      reg  [258:0] entry_q;

      sbuf_clock_gate u_r_gate (
        .clk(clk),
        .enable(r_capture && r_write_ptr == index),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= {axi_rlast, axi_rresp, axi_rdata};
      end

      assign r_entries[index*259 +: 259] = entry_q;
    end
  endgenerate

  assign axi_rready = r_ready_q;

  // Fill buffer writes, one beat into both buffers
  wire [4:0] fill_target = read_track[read_track_out];
  reg  [2:0] fill_beat;
  reg        fill_error;
  reg  [NUM_ENGINES*4-1:0] done_q;
  reg  [NUM_ENGINES-1:0]   error_q;
  reg        read_error_q;
  wire       burst_end = r_pop && r_head[258];
  wire       beat_error = r_head[257:256] != RESP_OKAY;
  wire [7:0] fill_write_addr = {fill_target[4:2], fill_target[1:0], fill_beat};
  reg  [NUM_ENGINES*4-1:0] done_set;

  always @* begin : decode_done
    integer region;
    for (region = 0; region < NUM_ENGINES*4; region = region + 1) begin
      done_set[region] = burst_end && fill_target == region[4:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_track_in <= 3'd0;
      read_track_out <= 3'd0;
      read_track_count <= 4'd0;
      fill_beat <= 3'd0;
      fill_error <= 1'b0;
      done_q <= {NUM_ENGINES*4{1'b0}};
      error_q <= {NUM_ENGINES{1'b0}};
      read_error_q <= 1'b0;
    end else begin
      if (fill_start) begin
        read_track_in <= read_track_in + 3'd1;
      end
      if (burst_end) begin
        read_track_out <= read_track_out + 3'd1;
      end
      read_track_count <= read_track_count + {3'd0, fill_start} - {3'd0, burst_end};
      if (r_pop) begin
        fill_beat <= burst_end ? 3'd0 : fill_beat + 3'd1;
        fill_error <= !burst_end && (fill_error || beat_error);
      end
      done_q <= (done_q & ~fl_release) | done_set;
      error_q <= (burst_end && (fill_error || beat_error)) ? ({{NUM_ENGINES-1{1'b0}}, 1'b1} << fill_target[4:2]) : {NUM_ENGINES{1'b0}};
      read_error_q <= burst_end && (fill_error || beat_error);
    end
  end

  always @(posedge clk) begin
    if (fill_start) begin
      read_track[read_track_in] <= {fill_pick, fill_buf};
    end
  end

  assign fl_done = done_q;
  assign fl_err = error_q;
  assign axi_read_error = read_error_q;

  // Fill buffer reads, except in a cycle whose beat write takes both buffers
  // Each buffer picks the first requester at or above its pointer, else the first one, and the table access or
  // full R slice blocks the pick only at its end, because those come later than the engine requests.
  reg  [2:0]             fb_pointer [0:1];
  reg  [NUM_ENGINES-1:0] fb_grant;
  reg  [7:0]             fb_read_addr [0:1];
  reg  [1:0]             fb_read;
  reg  [2:0]             fb_next [0:1];
  reg  [NUM_ENGINES-1:0] fb_request;
  reg  [NUM_ENGINES-1:0] fb_upper;
  reg  [NUM_ENGINES-1:0] fb_pool;
  reg  [NUM_ENGINES-1:0] fb_pick;
  reg                    fb_seen;

  always @* begin : pick_fill_read
    integer buffer;
    integer engine;
    fb_grant = {NUM_ENGINES{1'b0}};
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin
      for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
        fb_request[engine] = fb_req[engine] && fb_addr[engine*6] == buffer[0];
        fb_upper[engine] = fb_request[engine] && engine >= fb_pointer[buffer];
      end
      fb_pool = (fb_upper != {NUM_ENGINES{1'b0}}) ? fb_upper : fb_request;
      fb_seen = 1'b0;
      fb_read_addr[buffer] = 8'd0;
      fb_next[buffer] = fb_pointer[buffer];
      for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin
        fb_pick[engine] = fb_pool[engine] && !fb_seen;
        fb_seen = fb_seen || fb_pool[engine];
        if (fb_pick[engine]) begin
          fb_read_addr[buffer] = {engine[2:0], fb_addr[engine*6+1 +: 5]};
          fb_next[buffer] = (engine == NUM_ENGINES - 1) ? 3'd0 : engine[2:0] + 3'd1;
        end
      end
      fb_read[buffer] = fb_seen && !r_first && !table_buffer[buffer];
      if (fb_read[buffer]) begin
        fb_grant = fb_grant | fb_pick;
      end
    end
  end

  assign fb_gnt = fb_grant;

  always @(posedge clk) begin : move_fill_pointers
    integer buffer;
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin
      if (rst) begin
        fb_pointer[buffer] <= 3'd0;
      end else if (fb_read[buffer]) begin
        fb_pointer[buffer] <= fb_next[buffer];
      end
    end
  end

  // Return read data two cycles after the grant. The buffer select is kept in both polarities, in flops of their
  // own, so the data select maps to one gate a bit.
  reg  [NUM_ENGINES-1:0] fb_valid_1;
  reg  [NUM_ENGINES-1:0] fb_valid_2;
  reg  [NUM_ENGINES-1:0] fb_select_1;
  reg  [NUM_ENGINES-1:0] fb_select_2;
  reg  [NUM_ENGINES-1:0] fb_other_1;
  reg  [NUM_ENGINES-1:0] fb_other_2;

  always @(posedge clk) begin : track_fill_reads
    integer step;
    if (rst) begin
      fb_valid_1 <= {NUM_ENGINES{1'b0}};
      fb_valid_2 <= {NUM_ENGINES{1'b0}};
    end else begin
      fb_valid_1 <= fb_grant;
      fb_valid_2 <= fb_valid_1;
    end
    for (step = 0; step < NUM_ENGINES; step = step + 1) begin
      fb_select_1[step] <= fb_addr[step*6];
      fb_other_1[step] <= !fb_addr[step*6];
    end
    fb_select_2 <= fb_select_1;
    fb_other_2 <= fb_other_1;
  end

  generate
    for (index = 0; index < NUM_ENGINES; index = index + 1) begin : g_fill_read
      assign fb_rvalid[index] = fb_valid_2[index];
      assign fb_rdata[index*128 +: 128] = ({128{fb_select_2[index]}} & fill_rdata1) | ({128{fb_other_2[index]}} & fill_rdata0);
    end
  endgenerate

  sbuf_sram_256x128 u_fill0 (
    .clk(clk),
    .rst(rst),
    .ce(r_pop || fb_read[0] || table_buffer[0]),
    .we(r_pop || (table_buffer[0] && link_write)),
    .addr(table_buffer[0] ? table_addr : (r_pop ? fill_write_addr : fb_read_addr[0])),
    .wdata({r_head[127:15], table_buffer[0] ? table_wdata : r_head[14:0]}),
    .rdata(fill_rdata0)
  );

  sbuf_sram_256x128 u_fill1 (
    .clk(clk),
    .rst(rst),
    .ce(r_pop || fb_read[1] || table_buffer[1]),
    .we(r_pop || (table_buffer[1] && link_write)),
    .addr(table_buffer[1] ? table_addr : (r_pop ? fill_write_addr : fb_read_addr[1])),
    .wdata({r_head[255:143], table_buffer[1] ? table_wdata : r_head[142:128]}),
    .rdata(fill_rdata1)
  );

endmodule
