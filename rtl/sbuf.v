// Syntax buffer top

module sbuf #(
  parameter NUM_ENGINES = 4
) (
  input  wire           clk_sb,
  input  wire           clk_rec,
  input  wire           clk_ed,
  input  wire           clk_ring,
  input  wire           rst_sb_n,
  input  wire           rst_rec_n,
  input  wire           rst_ed_n,
  input  wire           rst_ring_n,
  input  wire [31:0]    ingress0_data,
  input  wire [7:0]     ingress0_tag,
  input  wire           ingress0_valid,
  output wire           ingress0_ready,
  input  wire [31:0]    ingress1_data,
  input  wire [7:0]     ingress1_tag,
  input  wire           ingress1_valid,
  output wire           ingress1_ready,
  input  wire [31:0]    ingress2_data,
  input  wire [7:0]     ingress2_tag,
  input  wire           ingress2_valid,
  output wire           ingress2_ready,
  input  wire [31:0]    ingress3_data,
  input  wire [7:0]     ingress3_tag,
  input  wire           ingress3_valid,
  output wire           ingress3_ready,
  output wire [39:0]    axi_awaddr,
  output wire [7:0]     axi_awlen,
  output wire           axi_awvalid,
  input  wire           axi_awready,
  output wire [255:0]   axi_wdata,
  output wire           axi_wlast,
  output wire           axi_wvalid,
  input  wire           axi_wready,
  input  wire [1:0]     axi_bresp,
  input  wire           axi_bvalid,
  output wire           axi_bready,
  output wire [39:0]    axi_araddr,
  output wire [7:0]     axi_arlen,
  output wire           axi_arvalid,
  input  wire           axi_arready,
  input  wire [255:0]   axi_rdata,
  input  wire [1:0]     axi_rresp,
  input  wire           axi_rlast,
  input  wire           axi_rvalid,
  output wire           axi_rready,
  input  wire [7:0]     refill0_req_row,
  input  wire           refill0_req_valid,
  output wire           refill0_req_ready,
  output wire [63:0]    refill0_rsp_data,
  output wire [15:0]    refill0_rsp_tag,
  output wire [1:0]     refill0_rsp_valid,
  output wire           refill0_rsp_last,
  input  wire           refill0_rsp_ready,
  input  wire [7:0]     refill1_req_row,
  input  wire           refill1_req_valid,
  output wire           refill1_req_ready,
  output wire [63:0]    refill1_rsp_data,
  output wire [15:0]    refill1_rsp_tag,
  output wire [1:0]     refill1_rsp_valid,
  output wire           refill1_rsp_last,
  input  wire           refill1_rsp_ready,
  input  wire [7:0]     refill2_req_row,
  input  wire           refill2_req_valid,
  output wire           refill2_req_ready,
  output wire [63:0]    refill2_rsp_data,
  output wire [15:0]    refill2_rsp_tag,
  output wire [1:0]     refill2_rsp_valid,
  output wire           refill2_rsp_last,
  input  wire           refill2_rsp_ready,
  input  wire [7:0]     refill3_req_row,
  input  wire           refill3_req_valid,
  output wire           refill3_req_ready,
  output wire [63:0]    refill3_rsp_data,
  output wire [15:0]    refill3_rsp_tag,
  output wire [1:0]     refill3_rsp_valid,
  output wire           refill3_rsp_last,
  input  wire           refill3_rsp_ready,
  input  wire [7:0]     ring_in,
  output wire [7:0]     ring_out,
  input  wire           scan_en,
  input  wire           test_mode,
  input  wire [15:0]    scan_in,
  output wire [15:0]    scan_out
);

  genvar engine;

  // Synchronize each reset in its own domain
  wire rst_sb;
  wire rst_ring;
  wire rst_ed;
  wire rst_fifo_ed;
  wire rst_port_sb;

  // Sample both edges of the core reset
  // The clk_rec side of the refill ports keeps running through rst_sb_n alone and reads clk_sb registers over
  // timed paths, so those registers must enter reset on a clk_sb edge.
  sbuf_reset_sync #(
    .SAMPLED(1)
  ) u_rst_sb (
    .clk(clk_sb),
    .rst_n_in(rst_sb_n),
    .test_mode(test_mode),
    .rst(rst_sb)
  );

  // Sample both edges of the ring reset
  // ring_out selects the node's holding register on rst_ring in the first cycle out of reset, so rst_ring must
  // change on clk_ring edges only.
  sbuf_reset_sync #(
    .SAMPLED(1)
  ) u_rst_ring (
    .clk(clk_ring),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst(rst_ring)
  );

  // Synchronize the lane reset in clk_ed
  // It only stops the lanes and marks the end of what they accepted, because the clk_sb side keeps packing.
  sbuf_reset_sync u_rst_ed (
    .clk(clk_ed),
    .rst_n_in(rst_ed_n),
    .test_mode(test_mode),
    .rst(rst_ed)
  );

  // Reset the clk_ed side of the ingress FIFOs with the core
  // The entropy cluster keeps sampling ready, so the reset asserts on a clk_ed edge as well.
  sbuf_reset_sync #(
    .SAMPLED(1)
  ) u_rst_fifo_ed (
    .clk(clk_ed),
    .rst_n_in(rst_sb_n),
    .test_mode(test_mode),
    .rst(rst_fifo_ed)
  );

  // Reset the refill ports from clk_sb for both of their clocks
  // Both edges are sampled, because the dispatch keeps running through rst_rec_n alone. The clk_rec copy samples
  // the clk_sb net over a timed path, so the clk_rec side never leaves reset before the clk_sb side, and neither
  // leaves it before the core.
  wire rst_rec_sb;

  sbuf_reset_sync #(
    .SAMPLED(1)
  ) u_rst_port (
    .clk(clk_sb),
    .rst_n_in(rst_rec_n),
    .test_mode(test_mode),
    .rst(rst_rec_sb)
  );

  assign rst_port_sb = rst_rec_sb | rst_sb;

  reg rst_port_rec;

  always @(posedge clk_rec) begin
    rst_port_rec <= rst_port_sb;
  end

  // Lanes from the ingress FIFOs
  wire [3:0]   lane_valid;
  wire [3:0]   lane_ready;
  wire [127:0] lane_data;
  wire [31:0]  lane_tag;
  wire [3:0]   lane_flush;

  // Segment allocation
  wire [3:0]               alloc_req;
  wire [3:0]               alloc_gnt;
  wire [6:0]               alloc_seg;
  wire [3:0]               alloc_prev_valid;
  wire [27:0]              alloc_prev_seg;
  wire [NUM_ENGINES-1:0]   eng_free_req;
  wire [NUM_ENGINES-1:0]   eng_free_gnt;
  wire [NUM_ENGINES*7-1:0] eng_free_seg;
  wire [NUM_ENGINES*7-1:0] link_rd_seg;
  wire [NUM_ENGINES*7-1:0] link_rd_next;
  wire [7:0]               free_count;
  wire [127:0]             seg_written;

  // Bank writes and reads
  wire [3:0]                     bw_req;
  wire [3:0]                     bw_gnt;
  wire [43:0]                    bw_addr;
  wire [511:0]                   bw_data;
  wire [NUM_ENGINES:0]           br_req;
  wire [NUM_ENGINES:0]           br_gnt;
  wire [(NUM_ENGINES+1)*11-1:0]  br_addr;
  wire [NUM_ENGINES:0]           br_rvalid;
  wire [(NUM_ENGINES+1)*128-1:0] br_rdata;

  // Row index updates from the packers
  wire [3:0]  pk_req;
  wire [3:0]  pk_gnt;
  wire [7:0]  pk_op;
  wire [31:0] pk_row;
  wire [31:0] pk_frame;
  wire [27:0] pk_seg;
  wire [63:0] pk_slot;
  wire [75:0] pk_length;
  wire [11:0] pk_flags;

  // Row index accesses from the engines
  wire [NUM_ENGINES-1:0]   ri_take_req;
  wire [NUM_ENGINES*8-1:0] ri_take_row;
  wire [NUM_ENGINES-1:0]   ri_take_ack;
  wire [NUM_ENGINES-1:0]   ri_take_ok;
  wire [NUM_ENGINES-1:0]   ri_refresh_req;
  wire [NUM_ENGINES-1:0]   ri_refresh_ack;
  wire [NUM_ENGINES-1:0]   ri_done_req;
  wire [NUM_ENGINES*8-1:0] ri_done_row;
  wire [NUM_ENGINES-1:0]   ri_done_ack;
  wire [7:0]               ri_frame;
  wire [1:0]               ri_lane;
  wire [2:0]               ri_flags;
  wire [6:0]               ri_head_seg;
  wire                     ri_head_valid;
  wire [7:0]               ri_head_seq;
  wire [7:0]               ri_nseg;
  wire [15:0]              ri_first_slot;
  wire [18:0]              ri_length_bits;
  wire                     ri_open;
  wire                     index_ready;

  // Eviction, ring writes and reclaim
  wire [6:0]   evict_link_seg;
  wire [6:0]   evict_link_next;
  wire         evict_free_valid;
  wire [6:0]   evict_free_seg;
  wire [63:0]  sp_next_slot;
  wire [3:0]   sp_push;
  wire [27:0]  sp_seg;
  wire [31:0]  sp_row;
  wire         sr_req;
  wire         sr_gnt;
  wire [10:0]  sr_addr;
  wire         sr_rvalid;
  wire [127:0] sr_rdata;
  wire         wr_done_valid;
  wire [6:0]   wr_done_seg;
  wire [1:0]   wr_done_lane;
  wire         wr_done_ok;
  wire         wr_err_req;
  wire [7:0]   wr_err_row;
  wire [15:0]  wr_err_slot;
  wire         wr_err_gnt;
  wire         reclaim_valid;
  wire [1:0]   reclaim_lane;
  wire [15:0]  reclaim_slot;
  wire [7:0]   oldest_row;

  // Packer progress
  wire [31:0] lane_row;
  wire [3:0]  lane_open;
  wire [47:0] lane_commit_words;
  wire [3:0]  protocol_error;

  // Fill regions and fill buffer reads
  wire [NUM_ENGINES-1:0]     fl_req;
  wire [NUM_ENGINES-1:0]     fl_gnt;
  wire [NUM_ENGINES*2-1:0]   fl_lane;
  wire [NUM_ENGINES*16-1:0]  fl_slot;
  wire [NUM_ENGINES*2-1:0]   fl_buf;
  wire [NUM_ENGINES*4-1:0]   fl_done;
  wire [NUM_ENGINES*4-1:0]   fl_release;
  wire [NUM_ENGINES-1:0]     fl_err;
  wire [NUM_ENGINES-1:0]     fb_req;
  wire [NUM_ENGINES-1:0]     fb_gnt;
  wire [NUM_ENGINES*6-1:0]   fb_addr;
  wire [NUM_ENGINES-1:0]     fb_rvalid;
  wire [NUM_ENGINES*128-1:0] fb_rdata;

  // Engine control and element streams
  wire [NUM_ENGINES-1:0]    eng_start;
  wire [NUM_ENGINES*8-1:0]  eng_start_row;
  wire [NUM_ENGINES-1:0]    eng_abandon;
  wire [NUM_ENGINES-1:0]    eng_idle;
  wire [NUM_ENGINES-1:0]    eng_taking;
  wire [NUM_ENGINES-1:0]    eo_valid;
  wire [NUM_ENGINES-1:0]    eo_ready;
  wire [NUM_ENGINES*32-1:0] eo_data;
  wire [NUM_ENGINES*8-1:0]  eo_tag;
  wire [NUM_ENGINES-1:0]    eo_last;

  // Refill requests and elements
  wire [3:0]   port_req_valid;
  wire [31:0]  port_req_row;
  wire [3:0]   port_req_ready;
  wire [3:0]   port_req_idle;
  wire [3:0]   port_data_valid;
  wire [3:0]   port_data_ready;
  wire [127:0] port_data;
  wire [31:0]  port_tag;
  wire [3:0]   port_last;
  wire [3:0]   row_delivered;

  // Register access and configuration
  wire        reg_req;
  wire        reg_write;
  wire [7:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        ctrl_enable;
  wire [31:0] ring_base;
  wire [4:0]  ring_size;
  wire [7:0]  low_watermark;
  wire [7:0]  lane_quota;
  wire        axi_write_error;
  wire        axi_read_error;

  // Let the ports work once the row index is clear and the block is enabled
  reg core_ready;

  always @(posedge clk_sb) begin
    if (rst_sb) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= index_ready & ctrl_enable;
    end
  end

  // Ingress lanes
  sbuf_ingress_fifo u_fifo0 (
    .clk_ed(clk_ed),
    .rst_fifo_ed(rst_fifo_ed),
    .rst_ed(rst_ed),
    .clk_sb(clk_sb),
    .rst_sb(rst_sb),
    .scan_en(scan_en),
    .ingress_data(ingress0_data),
    .ingress_tag(ingress0_tag),
    .ingress_valid(ingress0_valid),
    .ingress_ready(ingress0_ready),
    .core_ready(core_ready),
    .lane_valid(lane_valid[0]),
    .lane_ready(lane_ready[0]),
    .lane_data(lane_data[31:0]),
    .lane_tag(lane_tag[7:0]),
    .lane_flush(lane_flush[0])
  );

  sbuf_ingress_fifo u_fifo1 (
    .clk_ed(clk_ed),
    .rst_fifo_ed(rst_fifo_ed),
    .rst_ed(rst_ed),
    .clk_sb(clk_sb),
    .rst_sb(rst_sb),
    .scan_en(scan_en),
    .ingress_data(ingress1_data),
    .ingress_tag(ingress1_tag),
    .ingress_valid(ingress1_valid),
    .ingress_ready(ingress1_ready),
    .core_ready(core_ready),
    .lane_valid(lane_valid[1]),
    .lane_ready(lane_ready[1]),
    .lane_data(lane_data[63:32]),
    .lane_tag(lane_tag[15:8]),
    .lane_flush(lane_flush[1])
  );

  sbuf_ingress_fifo u_fifo2 (
    .clk_ed(clk_ed),
    .rst_fifo_ed(rst_fifo_ed),
    .rst_ed(rst_ed),
    .clk_sb(clk_sb),
    .rst_sb(rst_sb),
    .scan_en(scan_en),
    .ingress_data(ingress2_data),
    .ingress_tag(ingress2_tag),
    .ingress_valid(ingress2_valid),
    .ingress_ready(ingress2_ready),
    .core_ready(core_ready),
    .lane_valid(lane_valid[2]),
    .lane_ready(lane_ready[2]),
    .lane_data(lane_data[95:64]),
    .lane_tag(lane_tag[23:16]),
    .lane_flush(lane_flush[2])
  );

  sbuf_ingress_fifo u_fifo3 (
    .clk_ed(clk_ed),
    .rst_fifo_ed(rst_fifo_ed),
    .rst_ed(rst_ed),
    .clk_sb(clk_sb),
    .rst_sb(rst_sb),
    .scan_en(scan_en),
    .ingress_data(ingress3_data),
    .ingress_tag(ingress3_tag),
    .ingress_valid(ingress3_valid),
    .ingress_ready(ingress3_ready),
    .core_ready(core_ready),
    .lane_valid(lane_valid[3]),
    .lane_ready(lane_ready[3]),
    .lane_data(lane_data[127:96]),
    .lane_tag(lane_tag[31:24]),
    .lane_flush(lane_flush[3])
  );

  // Packers
  sbuf_packer u_packer0 (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .lane_valid(lane_valid[0]),
    .lane_ready(lane_ready[0]),
    .lane_data(lane_data[31:0]),
    .lane_tag(lane_tag[7:0]),
    .lane_flush(lane_flush[0]),
    .alloc_req(alloc_req[0]),
    .alloc_gnt(alloc_gnt[0]),
    .alloc_seg(alloc_seg),
    .alloc_prev_valid(alloc_prev_valid[0]),
    .alloc_prev_seg(alloc_prev_seg[6:0]),
    .bw_req(bw_req[0]),
    .bw_gnt(bw_gnt[0]),
    .bw_addr(bw_addr[10:0]),
    .bw_data(bw_data[127:0]),
    .ri_req(pk_req[0]),
    .ri_gnt(pk_gnt[0]),
    .ri_op(pk_op[1:0]),
    .ri_row(pk_row[7:0]),
    .ri_frame(pk_frame[7:0]),
    .ri_seg(pk_seg[6:0]),
    .ri_slot(pk_slot[15:0]),
    .ri_length(pk_length[18:0]),
    .ri_flags(pk_flags[2:0]),
    .sp_next_slot(sp_next_slot[15:0]),
    .sp_push(sp_push[0]),
    .sp_seg(sp_seg[6:0]),
    .sp_row(sp_row[7:0]),
    .lane_row(lane_row[7:0]),
    .lane_open(lane_open[0]),
    .lane_commit_words(lane_commit_words[11:0]),
    .protocol_error(protocol_error[0])
  );

  sbuf_packer u_packer1 (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .lane_valid(lane_valid[1]),
    .lane_ready(lane_ready[1]),
    .lane_data(lane_data[63:32]),
    .lane_tag(lane_tag[15:8]),
    .lane_flush(lane_flush[1]),
    .alloc_req(alloc_req[1]),
    .alloc_gnt(alloc_gnt[1]),
    .alloc_seg(alloc_seg),
    .alloc_prev_valid(alloc_prev_valid[1]),
    .alloc_prev_seg(alloc_prev_seg[13:7]),
    .bw_req(bw_req[1]),
    .bw_gnt(bw_gnt[1]),
    .bw_addr(bw_addr[21:11]),
    .bw_data(bw_data[255:128]),
    .ri_req(pk_req[1]),
    .ri_gnt(pk_gnt[1]),
    .ri_op(pk_op[3:2]),
    .ri_row(pk_row[15:8]),
    .ri_frame(pk_frame[15:8]),
    .ri_seg(pk_seg[13:7]),
    .ri_slot(pk_slot[31:16]),
    .ri_length(pk_length[37:19]),
    .ri_flags(pk_flags[5:3]),
    .sp_next_slot(sp_next_slot[31:16]),
    .sp_push(sp_push[1]),
    .sp_seg(sp_seg[13:7]),
    .sp_row(sp_row[15:8]),
    .lane_row(lane_row[15:8]),
    .lane_open(lane_open[1]),
    .lane_commit_words(lane_commit_words[23:12]),
    .protocol_error(protocol_error[1])
  );

  sbuf_packer u_packer2 (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .lane_valid(lane_valid[2]),
    .lane_ready(lane_ready[2]),
    .lane_data(lane_data[95:64]),
    .lane_tag(lane_tag[23:16]),
    .lane_flush(lane_flush[2]),
    .alloc_req(alloc_req[2]),
    .alloc_gnt(alloc_gnt[2]),
    .alloc_seg(alloc_seg),
    .alloc_prev_valid(alloc_prev_valid[2]),
    .alloc_prev_seg(alloc_prev_seg[20:14]),
    .bw_req(bw_req[2]),
    .bw_gnt(bw_gnt[2]),
    .bw_addr(bw_addr[32:22]),
    .bw_data(bw_data[383:256]),
    .ri_req(pk_req[2]),
    .ri_gnt(pk_gnt[2]),
    .ri_op(pk_op[5:4]),
    .ri_row(pk_row[23:16]),
    .ri_frame(pk_frame[23:16]),
    .ri_seg(pk_seg[20:14]),
    .ri_slot(pk_slot[47:32]),
    .ri_length(pk_length[56:38]),
    .ri_flags(pk_flags[8:6]),
    .sp_next_slot(sp_next_slot[47:32]),
    .sp_push(sp_push[2]),
    .sp_seg(sp_seg[20:14]),
    .sp_row(sp_row[23:16]),
    .lane_row(lane_row[23:16]),
    .lane_open(lane_open[2]),
    .lane_commit_words(lane_commit_words[35:24]),
    .protocol_error(protocol_error[2])
  );

  sbuf_packer u_packer3 (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .lane_valid(lane_valid[3]),
    .lane_ready(lane_ready[3]),
    .lane_data(lane_data[127:96]),
    .lane_tag(lane_tag[31:24]),
    .lane_flush(lane_flush[3]),
    .alloc_req(alloc_req[3]),
    .alloc_gnt(alloc_gnt[3]),
    .alloc_seg(alloc_seg),
    .alloc_prev_valid(alloc_prev_valid[3]),
    .alloc_prev_seg(alloc_prev_seg[27:21]),
    .bw_req(bw_req[3]),
    .bw_gnt(bw_gnt[3]),
    .bw_addr(bw_addr[43:33]),
    .bw_data(bw_data[511:384]),
    .ri_req(pk_req[3]),
    .ri_gnt(pk_gnt[3]),
    .ri_op(pk_op[7:6]),
    .ri_row(pk_row[31:24]),
    .ri_frame(pk_frame[31:24]),
    .ri_seg(pk_seg[27:21]),
    .ri_slot(pk_slot[63:48]),
    .ri_length(pk_length[75:57]),
    .ri_flags(pk_flags[11:9]),
    .sp_next_slot(sp_next_slot[63:48]),
    .sp_push(sp_push[3]),
    .sp_seg(sp_seg[27:21]),
    .sp_row(sp_row[31:24]),
    .lane_row(lane_row[31:24]),
    .lane_open(lane_open[3]),
    .lane_commit_words(lane_commit_words[47:36]),
    .protocol_error(protocol_error[3])
  );

  // Segment store
  sbuf_segment_alloc #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_alloc (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .alloc_req(alloc_req),
    .alloc_gnt(alloc_gnt),
    .alloc_seg(alloc_seg),
    .alloc_prev_valid(alloc_prev_valid),
    .alloc_prev_seg(alloc_prev_seg),
    .eng_free_req(eng_free_req),
    .eng_free_gnt(eng_free_gnt),
    .eng_free_seg(eng_free_seg),
    .evict_free_valid(evict_free_valid),
    .evict_free_seg(evict_free_seg),
    .wr_done_valid(wr_done_valid),
    .wr_done_seg(wr_done_seg),
    .wr_done_lane(wr_done_lane),
    .wr_done_ok(wr_done_ok),
    .seg_written(seg_written),
    .link_rd_seg(link_rd_seg),
    .link_rd_next(link_rd_next),
    .evict_link_seg(evict_link_seg),
    .evict_link_next(evict_link_next),
    .cfg_lane_quota(lane_quota),
    .lane_row(lane_row),
    .lane_open(lane_open),
    .oldest_row(oldest_row),
    .free_count(free_count)
  );

  // The spill reader takes the last bank read port
  assign br_req[NUM_ENGINES] = sr_req;
  assign br_addr[NUM_ENGINES*11 +: 11] = sr_addr;
  assign sr_gnt = br_gnt[NUM_ENGINES];
  assign sr_rvalid = br_rvalid[NUM_ENGINES];
  assign sr_rdata = br_rdata[NUM_ENGINES*128 +: 128];

  sbuf_bank_array #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_banks (
    .clk(clk_sb),
    .rst(rst_sb),
    .bw_req(bw_req),
    .bw_gnt(bw_gnt),
    .bw_addr(bw_addr),
    .bw_data(bw_data),
    .br_req(br_req),
    .br_gnt(br_gnt),
    .br_addr(br_addr),
    .br_rvalid(br_rvalid),
    .br_rdata(br_rdata)
  );

  sbuf_row_index #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_index (
    .clk(clk_sb),
    .rst(rst_sb),
    .index_ready(index_ready),
    .pk_req(pk_req),
    .pk_gnt(pk_gnt),
    .pk_op(pk_op),
    .pk_row(pk_row),
    .pk_frame(pk_frame),
    .pk_seg(pk_seg),
    .pk_slot(pk_slot),
    .pk_length(pk_length),
    .pk_flags(pk_flags),
    .ri_take_req(ri_take_req),
    .ri_refresh_req(ri_refresh_req),
    .ri_take_row(ri_take_row),
    .ri_take_ack(ri_take_ack),
    .ri_take_ok(ri_take_ok),
    .ri_refresh_ack(ri_refresh_ack),
    .ri_frame(ri_frame),
    .ri_lane(ri_lane),
    .ri_flags(ri_flags),
    .ri_head_seg(ri_head_seg),
    .ri_head_valid(ri_head_valid),
    .ri_head_seq(ri_head_seq),
    .ri_nseg(ri_nseg),
    .ri_first_slot(ri_first_slot),
    .ri_length_bits(ri_length_bits),
    .ri_open(ri_open),
    .ri_done_req(ri_done_req),
    .ri_done_row(ri_done_row),
    .ri_done_ack(ri_done_ack),
    .free_count(free_count),
    .cfg_low_watermark(low_watermark),
    .seg_written(seg_written),
    .evict_link_seg(evict_link_seg),
    .evict_link_next(evict_link_next),
    .evict_free_valid(evict_free_valid),
    .evict_free_seg(evict_free_seg),
    .wr_err_req(wr_err_req),
    .wr_err_row(wr_err_row),
    .wr_err_slot(wr_err_slot),
    .wr_err_gnt(wr_err_gnt),
    .reclaim_valid(reclaim_valid),
    .reclaim_lane(reclaim_lane),
    .reclaim_slot(reclaim_slot),
    .oldest_row(oldest_row)
  );

  sbuf_spill_fill #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_spill (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .cfg_ring_base(ring_base),
    .cfg_ring_size(ring_size),
    .sp_push(sp_push),
    .sp_seg(sp_seg),
    .sp_row(sp_row),
    .sp_next_slot(sp_next_slot),
    .sr_req(sr_req),
    .sr_gnt(sr_gnt),
    .sr_addr(sr_addr),
    .sr_rvalid(sr_rvalid),
    .sr_rdata(sr_rdata),
    .wr_done_valid(wr_done_valid),
    .wr_done_seg(wr_done_seg),
    .wr_done_lane(wr_done_lane),
    .wr_done_ok(wr_done_ok),
    .wr_err_req(wr_err_req),
    .wr_err_row(wr_err_row),
    .wr_err_slot(wr_err_slot),
    .wr_err_gnt(wr_err_gnt),
    .reclaim_valid(reclaim_valid),
    .reclaim_lane(reclaim_lane),
    .reclaim_slot(reclaim_slot),
    .fl_req(fl_req),
    .fl_gnt(fl_gnt),
    .fl_lane(fl_lane),
    .fl_slot(fl_slot),
    .fl_buf(fl_buf),
    .fl_done(fl_done),
    .fl_release(fl_release),
    .fl_err(fl_err),
    .fb_req(fb_req),
    .fb_gnt(fb_gnt),
    .fb_addr(fb_addr),
    .fb_rvalid(fb_rvalid),
    .fb_rdata(fb_rdata),
    .axi_write_error(axi_write_error),
    .axi_read_error(axi_read_error),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // Unpack engines
  generate
    for (engine = 0; engine < NUM_ENGINES; engine = engine + 1) begin : g_engine
      sbuf_unpack_engine u_engine (
        .clk(clk_sb),
        .rst(rst_sb),
        .scan_en(scan_en),
        .eng_start(eng_start[engine]),
        .eng_start_row(eng_start_row[engine*8 +: 8]),
        .eng_abandon(eng_abandon[engine]),
        .eng_idle(eng_idle[engine]),
        .eng_taking(eng_taking[engine]),
        .eo_valid(eo_valid[engine]),
        .eo_ready(eo_ready[engine]),
        .eo_data(eo_data[engine*32 +: 32]),
        .eo_tag(eo_tag[engine*8 +: 8]),
        .eo_last(eo_last[engine]),
        .ri_take_req(ri_take_req[engine]),
        .ri_take_row(ri_take_row[engine*8 +: 8]),
        .ri_take_ack(ri_take_ack[engine]),
        .ri_take_ok(ri_take_ok[engine]),
        .ri_refresh_req(ri_refresh_req[engine]),
        .ri_refresh_ack(ri_refresh_ack[engine]),
        .ri_done_req(ri_done_req[engine]),
        .ri_done_row(ri_done_row[engine*8 +: 8]),
        .ri_done_ack(ri_done_ack[engine]),
        .ri_frame(ri_frame),
        .ri_lane(ri_lane),
        .ri_flags(ri_flags),
        .ri_head_seg(ri_head_seg),
        .ri_head_valid(ri_head_valid),
        .ri_head_seq(ri_head_seq),
        .ri_nseg(ri_nseg),
        .ri_first_slot(ri_first_slot),
        .ri_length_bits(ri_length_bits),
        .ri_open(ri_open),
        .lane_row(lane_row),
        .lane_open(lane_open),
        .lane_commit_words(lane_commit_words),
        .br_req(br_req[engine]),
        .br_gnt(br_gnt[engine]),
        .br_addr(br_addr[engine*11 +: 11]),
        .br_rvalid(br_rvalid[engine]),
        .br_rdata(br_rdata[engine*128 +: 128]),
        .link_rd_seg(link_rd_seg[engine*7 +: 7]),
        .link_rd_next(link_rd_next[engine*7 +: 7]),
        .eng_free_req(eng_free_req[engine]),
        .eng_free_gnt(eng_free_gnt[engine]),
        .eng_free_seg(eng_free_seg[engine*7 +: 7]),
        .fl_req(fl_req[engine]),
        .fl_gnt(fl_gnt[engine]),
        .fl_lane(fl_lane[engine*2 +: 2]),
        .fl_slot(fl_slot[engine*16 +: 16]),
        .fl_buf(fl_buf[engine*2 +: 2]),
        .fl_done(fl_done[engine*4 +: 4]),
        .fl_release(fl_release[engine*4 +: 4]),
        .fl_err(fl_err[engine]),
        .fb_req(fb_req[engine]),
        .fb_gnt(fb_gnt[engine]),
        .fb_addr(fb_addr[engine*6 +: 6]),
        .fb_rvalid(fb_rvalid[engine]),
        .fb_rdata(fb_rdata[engine*128 +: 128])
      );
    end
  endgenerate

  // Refill dispatch and ports
  sbuf_refill_dispatch #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatch (
    .clk(clk_sb),
    .rst(rst_sb),
    .rst_port(rst_port_sb),
    .port_req_valid(port_req_valid),
    .port_req_row(port_req_row),
    .port_req_ready(port_req_ready),
    .port_req_idle(port_req_idle),
    .eng_start(eng_start),
    .eng_start_row(eng_start_row),
    .eng_abandon(eng_abandon),
    .eng_idle(eng_idle),
    .eng_taking(eng_taking),
    .eo_valid(eo_valid),
    .eo_ready(eo_ready),
    .eo_data(eo_data),
    .eo_tag(eo_tag),
    .eo_last(eo_last),
    .port_data_valid(port_data_valid),
    .port_data_ready(port_data_ready),
    .port_data(port_data),
    .port_tag(port_tag),
    .port_last(port_last)
  );

  sbuf_refill_port u_port0 (
    .clk_sb(clk_sb),
    .clk_rec(clk_rec),
    .rst_port_sb(rst_port_sb),
    .rst_port_rec(rst_port_rec),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .refill_req_row(refill0_req_row),
    .refill_req_valid(refill0_req_valid),
    .refill_req_ready(refill0_req_ready),
    .refill_rsp_data(refill0_rsp_data),
    .refill_rsp_tag(refill0_rsp_tag),
    .refill_rsp_valid(refill0_rsp_valid),
    .refill_rsp_last(refill0_rsp_last),
    .refill_rsp_ready(refill0_rsp_ready),
    .port_req_valid(port_req_valid[0]),
    .port_req_row(port_req_row[7:0]),
    .port_req_ready(port_req_ready[0]),
    .port_req_idle(port_req_idle[0]),
    .port_data_valid(port_data_valid[0]),
    .port_data_ready(port_data_ready[0]),
    .port_data(port_data[31:0]),
    .port_tag(port_tag[7:0]),
    .port_last(port_last[0]),
    .row_served(row_delivered[0])
  );

  sbuf_refill_port u_port1 (
    .clk_sb(clk_sb),
    .clk_rec(clk_rec),
    .rst_port_sb(rst_port_sb),
    .rst_port_rec(rst_port_rec),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .refill_req_row(refill1_req_row),
    .refill_req_valid(refill1_req_valid),
    .refill_req_ready(refill1_req_ready),
    .refill_rsp_data(refill1_rsp_data),
    .refill_rsp_tag(refill1_rsp_tag),
    .refill_rsp_valid(refill1_rsp_valid),
    .refill_rsp_last(refill1_rsp_last),
    .refill_rsp_ready(refill1_rsp_ready),
    .port_req_valid(port_req_valid[1]),
    .port_req_row(port_req_row[15:8]),
    .port_req_ready(port_req_ready[1]),
    .port_req_idle(port_req_idle[1]),
    .port_data_valid(port_data_valid[1]),
    .port_data_ready(port_data_ready[1]),
    .port_data(port_data[63:32]),
    .port_tag(port_tag[15:8]),
    .port_last(port_last[1]),
    .row_served(row_delivered[1])
  );

  sbuf_refill_port u_port2 (
    .clk_sb(clk_sb),
    .clk_rec(clk_rec),
    .rst_port_sb(rst_port_sb),
    .rst_port_rec(rst_port_rec),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .refill_req_row(refill2_req_row),
    .refill_req_valid(refill2_req_valid),
    .refill_req_ready(refill2_req_ready),
    .refill_rsp_data(refill2_rsp_data),
    .refill_rsp_tag(refill2_rsp_tag),
    .refill_rsp_valid(refill2_rsp_valid),
    .refill_rsp_last(refill2_rsp_last),
    .refill_rsp_ready(refill2_rsp_ready),
    .port_req_valid(port_req_valid[2]),
    .port_req_row(port_req_row[23:16]),
    .port_req_ready(port_req_ready[2]),
    .port_req_idle(port_req_idle[2]),
    .port_data_valid(port_data_valid[2]),
    .port_data_ready(port_data_ready[2]),
    .port_data(port_data[95:64]),
    .port_tag(port_tag[23:16]),
    .port_last(port_last[2]),
    .row_served(row_delivered[2])
  );

  sbuf_refill_port u_port3 (
    .clk_sb(clk_sb),
    .clk_rec(clk_rec),
    .rst_port_sb(rst_port_sb),
    .rst_port_rec(rst_port_rec),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .refill_req_row(refill3_req_row),
    .refill_req_valid(refill3_req_valid),
    .refill_req_ready(refill3_req_ready),
    .refill_rsp_data(refill3_rsp_data),
    .refill_rsp_tag(refill3_rsp_tag),
    .refill_rsp_valid(refill3_rsp_valid),
    .refill_rsp_last(refill3_rsp_last),
    .refill_rsp_ready(refill3_rsp_ready),
    .port_req_valid(port_req_valid[3]),
    .port_req_row(port_req_row[31:24]),
    .port_req_ready(port_req_ready[3]),
    .port_req_idle(port_req_idle[3]),
    .port_data_valid(port_data_valid[3]),
    .port_data_ready(port_data_ready[3]),
    .port_data(port_data[127:96]),
    .port_tag(port_tag[31:24]),
    .port_last(port_last[3]),
    .row_served(row_delivered[3])
  );

  // Register ring
  sbuf_ring_node u_ring (
    .clk_ring(clk_ring),
    .rst_ring(rst_ring),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  sbuf_regs u_regs (
    .clk(clk_sb),
    .rst(rst_sb),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ctrl_enable(ctrl_enable),
    .ring_base(ring_base),
    .ring_size(ring_size),
    .low_watermark(low_watermark),
    .lane_quota(lane_quota),
    .protocol_error(|protocol_error),
    .axi_write_error(axi_write_error),
    .axi_read_error(axi_read_error),
    .free_segs(free_count),
    .row_served(row_delivered)
  );

  // Leave the scan chains to layout, which stitches them by location
  assign scan_out = 16'd0;

endmodule
