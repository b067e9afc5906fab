// Refill dispatch

module sbuf_refill_dispatch #(
  parameter NUM_ENGINES = 4
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      rst_port,

  // Requests from the ports
  input  wire [3:0]                port_req_valid,
  input  wire [31:0]               port_req_row,
  output wire [3:0]                port_req_ready,
  output wire [3:0]                port_req_idle,

  // Engine control
  output wire [NUM_ENGINES-1:0]    eng_start,
  output wire [NUM_ENGINES*8-1:0]  eng_start_row,
  output wire [NUM_ENGINES-1:0]    eng_abandon,
  input  wire [NUM_ENGINES-1:0]    eng_idle,
  input  wire [NUM_ENGINES-1:0]    eng_taking,

  // Engine element streams
  input  wire [NUM_ENGINES-1:0]    eo_valid,
  output wire [NUM_ENGINES-1:0]    eo_ready,
  input  wire [NUM_ENGINES*32-1:0] eo_data,
  input  wire [NUM_ENGINES*8-1:0]  eo_tag,
  input  wire [NUM_ENGINES-1:0]    eo_last,

  // Port element streams
  output wire [3:0]                port_data_valid,
  input  wire [3:0]                port_data_ready,
  output wire [127:0]              port_data,
  output wire [31:0]               port_tag,
  output wire [3:0]                port_last
);

  localparam NEXT_LIMIT = NUM_ENGINES - 4;

  // Request slots, two per port (slot 2p+s)
  reg [7:0] slot_valid;
  reg [7:0] slot_sent;
  reg [7:0] slot_row [0:7];
  reg [2:0] slot_engine [0:7];
  reg [3:0] head;
  reg [7:0] older [0:7];

  reg [NUM_ENGINES-1:0]   start;
  reg [7:0]               start_row [0:NUM_ENGINES-1];
  reg [NUM_ENGINES-1:0]   abandon;

  // Current slot of each port
  reg [7:0] is_head;
  always @(*) begin : heads
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      is_head[2*p] = ~head[p];
      is_head[2*p+1] = head[p];
    end
  end

  // Slot that a new request of each port goes to
  reg [7:0] insert;
  always @(*) begin : inserts
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      insert[2*p] = port_req_valid[p] & ((is_head[2*p] & ~slot_valid[2*p]) | (~is_head[2*p] & slot_valid[2*p+1]));
      insert[2*p+1] = port_req_valid[p] & ((is_head[2*p+1] & ~slot_valid[2*p+1]) | (~is_head[2*p+1] & slot_valid[2*p]));
    end
  end

  // Count engines that hold a next row
  reg [3:0] next_count;
  always @(*) begin : next_rows
    integer i;
    next_count = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
      next_count = next_count + {3'd0, slot_valid[i] & slot_sent[i] & ~is_head[i]};
    end
  end
  /* verilator lint_off UNSIGNED */
  wire next_allowed = ({28'd0, next_count} < NEXT_LIMIT);
  /* verilator lint_on UNSIGNED */

  // Rows whose take is in flight
  // A second request for such a row waits until the take is answered, so the request dispatched
  // first is also the one that takes the row.
  reg [7:0] row_busy;
  reg [7:0] new_row_busy;
  always @(*) begin : takes_in_flight
    integer e;
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      row_busy[i] = 1'b0;
      new_row_busy[i] = 1'b0;
      for (e = 0; e < NUM_ENGINES; e = e + 1) begin
        if ((start[e] | eng_taking[e]) & (start_row[e] == slot_row[i])) begin
          row_busy[i] = 1'b1;
        end
        if ((start[e] | eng_taking[e]) & (start_row[e] == port_req_row[(i/2)*8 +: 8])) begin
          new_row_busy[i] = 1'b1;
        end
      end
    end
  end

  // Eligible requests, held ones and new ones
  // Only the ports look at CTRL.ENABLE. A request they have accepted is dispatched whatever it is now.
  wire [7:0] held_eligible = slot_valid & ~slot_sent & ~row_busy & (is_head | {8{next_allowed}}) & {8{~rst_port}};
  wire [7:0] new_eligible = insert & ~new_row_busy & (is_head | {8{next_allowed}}) & {8{~rst_port}};

  // Pick the oldest eligible request
  reg [7:0] held_pick;
  reg [7:0] new_pick;
  reg       new_taken;
  always @(*) begin : oldest
    integer i;
    integer k;
    for (i = 0; i < 8; i = i + 1) begin
      held_pick[i] = held_eligible[i];
      for (k = 0; k < 8; k = k + 1) begin
        if (held_eligible[k] & older[k][i]) begin
          held_pick[i] = 1'b0;
        end
      end
    end
    new_taken = 1'b0;
    for (i = 0; i < 8; i = i + 1) begin
      new_pick[i] = new_eligible[i] & ~new_taken & ~|held_eligible;
      new_taken = new_taken | new_eligible[i];
    end
  end
  wire [7:0] pick = held_pick | new_pick;

  // Pick the lowest free engine
  reg [NUM_ENGINES-1:0] engine_pick;
  reg                   engine_taken;
  always @(*) begin : lowest_engine
    integer e;
    engine_taken = 1'b0;
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      engine_pick[e] = eng_idle[e] & ~start[e] & ~abandon[e] & ~engine_taken;
      engine_taken = engine_taken | (eng_idle[e] & ~start[e] & ~abandon[e]);
    end
  end
  wire fire = engine_taken & |pick;

  reg [2:0] engine_index;
  always @(*) begin : engine_number
    integer e;
    engine_index = 3'd0;
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      if (engine_pick[e]) begin
        engine_index = e[2:0];
      end
    end
  end

  reg [7:0] pick_row;
  always @(*) begin : picked_row
    integer i;
    pick_row = 8'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (held_pick[i]) begin
        pick_row = pick_row | slot_row[i];
      end
      if (new_pick[i]) begin
        pick_row = pick_row | port_req_row[(i/2)*8 +: 8];
      end
    end
  end

  // Route the current engine of each port
  reg [3:0]   route_valid;
  reg [2:0]   route_engine [0:3];
  reg [3:0]   out_valid;
  reg [127:0] out_data;
  reg [31:0]  out_tag;
  reg [3:0]   out_last;
  reg [NUM_ENGINES-1:0] out_ready;
  always @(*) begin : routes
    integer e;
    integer p;
    out_ready = {NUM_ENGINES{1'b0}};
    for (p = 0; p < 4; p = p + 1) begin
      route_valid[p] = head[p] ? (slot_valid[2*p+1] & slot_sent[2*p+1]) : (slot_valid[2*p] & slot_sent[2*p]);
      route_engine[p] = head[p] ? slot_engine[2*p+1] : slot_engine[2*p];
      out_valid[p] = 1'b0;
      out_data[p*32 +: 32] = 32'd0;
      out_tag[p*8 +: 8] = 8'd0;
      out_last[p] = 1'b0;
      for (e = 0; e < NUM_ENGINES; e = e + 1) begin
        if (route_valid[p] & (route_engine[p] == e[2:0])) begin
          out_valid[p] = eo_valid[e];
          out_data[p*32 +: 32] = eo_data[e*32 +: 32];
          out_tag[p*8 +: 8] = eo_tag[e*8 +: 8];
          out_last[p] = eo_last[e];
          out_ready[e] = port_data_ready[p];
        end
      end
    end
  end

  assign port_data_valid = out_valid;
  assign port_data = out_data;
  assign port_tag = out_tag;
  assign port_last = out_last;
  assign eo_ready = out_ready;

  // Retire the current slot when its last element leaves
  wire [3:0] retire = out_valid & port_data_ready & out_last;

  // Slot state
  always @(posedge clk) begin : slots
    integer i;
    if (rst | rst_port) begin
      slot_valid <= 8'd0;
      slot_sent <= 8'd0;
      head <= 4'd0;
    end else begin
      for (i = 0; i < 8; i = i + 1) begin
        if (insert[i]) begin
          slot_valid[i] <= 1'b1;
          slot_sent[i] <= new_pick[i] & fire;
        end else if (retire[i/2] & is_head[i]) begin
          slot_valid[i] <= 1'b0;
          slot_sent[i] <= 1'b0;
        end else if (held_pick[i] & fire) begin
          slot_sent[i] <= 1'b1;
        end
      end
      head <= head ^ retire;
    end
  end

  always @(posedge clk) begin : slot_fields
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      if (insert[i]) begin
        slot_row[i] <= port_req_row[(i/2)*8 +: 8];
      end
      if (pick[i] & fire) begin
        slot_engine[i] <= engine_index;
      end
    end
  end

  // Record arrival order
  // Requests that arrive together are ordered by port number.
  always @(posedge clk) begin : arrival
    integer i;
    integer k;
    for (i = 0; i < 8; i = i + 1) begin
      for (k = 0; k < 8; k = k + 1) begin
        if (insert[k]) begin
          older[i][k] <= slot_valid[i] | (insert[i] & (i < k));
        end else if (insert[i]) begin
          older[i][k] <= 1'b0;
        end
      end
    end
  end

  // Engine control
  always @(posedge clk) begin : engines
    integer e;
    if (rst) begin
      start <= {NUM_ENGINES{1'b0}};
      abandon <= {NUM_ENGINES{1'b0}};
    end else begin
      for (e = 0; e < NUM_ENGINES; e = e + 1) begin
        start[e] <= fire & engine_pick[e];
        if (rst_port & (~eng_idle[e] | start[e])) begin
          abandon[e] <= 1'b1;
        end else if (eng_idle[e] & ~start[e]) begin
          abandon[e] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : start_rows
    integer e;
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      if (fire & engine_pick[e]) begin
        start_row[e] <= pick_row;
      end
    end
  end

  // Hand the start to the engine in the cycle it is picked
  // The engine registers it as its row index take request, so a second register here would cost a cycle
  // of refill latency. The start and start_row registers above still guard the dispatch itself.
  genvar g;
  generate
    for (g = 0; g < NUM_ENGINES; g = g + 1) begin : g_engine
      assign eng_start[g] = fire & engine_pick[g];
      assign eng_start_row[g*8 +: 8] = pick_row;
    end
  endgenerate
  assign eng_abandon = abandon;

  // Free slots seen by the ports
  reg [3:0] ready;
  reg [3:0] idle;
  always @(*) begin : free_slots
    integer p;
    for (p = 0; p < 4; p = p + 1) begin
      ready[p] = ~(slot_valid[2*p] & slot_valid[2*p+1]);
      idle[p] = ~(slot_valid[2*p] | slot_valid[2*p+1]);
    end
  end
  assign port_req_ready = ready;
  assign port_req_idle = idle;

endmodule
