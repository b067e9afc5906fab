// Ingress lane FIFO

module sbuf_ingress_fifo (
  input  wire        clk_ed,
  input  wire        rst_fifo_ed,
  input  wire        rst_ed,
  input  wire        clk_sb,
  input  wire        rst_sb,
  input  wire        scan_en,

  input  wire [31:0] ingress_data,
  input  wire [7:0]  ingress_tag,
  input  wire        ingress_valid,
  output wire        ingress_ready,

  input  wire        core_ready,

  output wire        lane_valid,
  input  wire        lane_ready,
  output wire [31:0] lane_data,
  output wire [7:0]  lane_tag,
  output wire        lane_flush
);

  localparam DEPTH = 16;

  // Capture the port at the edge
  // rst_ed_n does not clear the capture: an element transfers wherever ready_q shows 1, and at the first edge after
  // the pin falls ready_q still shows 1, so that element is kept like the ones before it. After that edge ready_q
  // is low and nothing more is captured.
  reg        edge_valid;
  reg [31:0] edge_data;
  reg [7:0]  edge_tag;
  reg        ready_q;

  always @(posedge clk_ed) begin
    if (rst_fifo_ed) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= ingress_valid & ready_q;
    end
  end

  always @(posedge clk_ed) begin
    edge_data <= ingress_data;
    edge_tag <= ingress_tag;
  end

  assign ingress_ready = ready_q;

  // Pass each word through a second register before it is stored
  // rst_ed_n asserts into ready_q at any phase, and ready_q reaches edge_valid, while the write pointer keeps
  // running for the clk_sb side, so the pointer sees the reset only through two stages or more. A marker is stored with tag
  // 0, which no order state accepts, so the packer cannot take it for an element.
  reg        write_valid;
  reg        write_marker;
  reg [40:0] write_word;
  wire       mark_write;

  always @(posedge clk_ed) begin
    if (rst_fifo_ed) begin
      write_valid <= 1'b0;
      write_marker <= 1'b0;
    end else begin
      write_valid <= edge_valid;
      write_marker <= mark_write;
    end
  end

  always @(posedge clk_ed) begin
    write_word <= {!edge_valid, edge_tag & {8{edge_valid}}, edge_data};
  end

  // Advance the write pointer
  reg  [4:0] write_bin;
  reg  [4:0] write_gray;
  wire [4:0] write_bin_next = write_bin + 5'd1;
  wire       write = write_valid || write_marker;

  always @(posedge clk_ed) begin
    if (rst_fifo_ed) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Store one word per gated entry
  wire [DEPTH*41-1:0] storage;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [40:0] word;

      sbuf_clock_gate u_gate (
        .clk(clk_ed),
        .enable(write && write_bin[3:0] == entry),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_word;
      end

      assign storage[entry*41 +: 41] = word;
    end
  endgenerate

  // Bring the read pointer into clk_ed
  reg  [4:0] read_gray;
  wire [4:0] read_gray_ed;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_sync
      sbuf_sync u_sync (
        .clk(clk_ed),
        .rst(rst_fifo_ed),
        .d(read_gray[bit_index]),
        .q(read_gray_ed[bit_index])
      );
    end
  endgenerate

  wire [4:0] read_bin_ed;

  assign read_bin_ed[4] = read_gray_ed[4];
  assign read_bin_ed[3] = read_bin_ed[4] ^ read_gray_ed[3];
  assign read_bin_ed[2] = read_bin_ed[3] ^ read_gray_ed[2];
  assign read_bin_ed[1] = read_bin_ed[2] ^ read_gray_ed[1];
  assign read_bin_ed[0] = read_bin_ed[1] ^ read_gray_ed[0];

  // Bring core ready into clk_ed
  wire core_ready_ed;

  sbuf_sync u_core_ready_sync (
    .clk(clk_ed),
    .rst(rst_fifo_ed),
    .d(core_ready),
    .q(core_ready_ed)
  );

  // Raise ready only with room for every word in flight
  // A ready that is already high counts as one more capture at the next edge, because the port valid reaches this
  // logic only through the edge register.
  wire [4:0] used = write_bin - read_bin_ed;
  wire [5:0] committed = {1'b0, used} + {5'd0, write} + {5'd0, edge_valid} + {5'd0, ready_q};
  wire       room = committed < DEPTH;
  reg        mark_owed;

  always @(posedge clk_ed) begin
    if (rst_fifo_ed || rst_ed) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_ready_ed && room && !mark_owed;
    end
  end

  // Queue a marker behind the last element accepted before rst_ed_n
  // The clk_sb side is not reset by rst_ed_n. It packs every element that was accepted, and the marker tells the
  // packer where the open row ends. The marker is owed from the first edges of the reset, before its synchronized
  // copy rises, so a long reset queues it once, and ready stays low until it is stored.
  wire ed_synced;

  sbuf_sync u_ed_sync (
    .clk(clk_ed),
    .rst(rst_fifo_ed),
    .d(rst_ed),
    .q(ed_synced)
  );

  assign mark_write = mark_owed && !ready_q && !edge_valid && room;

  always @(posedge clk_ed) begin
    if (rst_fifo_ed) begin
      mark_owed <= 1'b0;
    end else if (rst_ed && !ed_synced) begin
      mark_owed <= 1'b1;
    end else if (mark_write) begin
      mark_owed <= 1'b0;
    end
  end

  // Bring the write pointer into clk_sb
  wire [4:0] write_gray_sb;

  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_sync
      sbuf_sync u_sync (
        .clk(clk_sb),
        .rst(rst_sb),
        .d(write_gray[bit_index]),
        .q(write_gray_sb[bit_index])
      );
    end
  endgenerate

  // Load the output register when it is free or being taken
  reg  [4:0]  read_bin;
  reg         out_valid;
  reg         out_marker;
  reg  [39:0] out_word;
  wire        empty = read_gray == write_gray_sb;
  wire        load = !empty && (!out_valid || lane_ready);
  wire [4:0]  read_bin_next = read_bin + 5'd1;

  wire [40:0] head_word = storage[read_bin[3:0]*41 +: 41];

  always @(posedge clk_sb) begin
    if (rst_sb) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      out_valid <= load || (out_valid && !lane_ready);
      if (load) begin
        out_marker <= head_word[40];
      end else if (lane_ready) begin
        out_marker <= 1'b0;
      end
    end
  end

  wire out_clk;

  sbuf_clock_gate u_out_gate (
    .clk(clk_sb),
    .enable(load),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always @(posedge out_clk) begin
    out_word <= head_word[39:0];
  end

  assign lane_valid = out_valid;
  assign lane_flush = out_marker;
  assign lane_data = out_word[31:0];
  assign lane_tag = out_word[39:32];

endmodule
