// sbuf testbench

`timescale 1ns/1ps

// SRAM enables, counted by the macro models at every clock edge
package sbuf_sram_probe;
    longint unsigned enables = 0;
    string           last_macro = "";
endpackage

module sbuf_tb;

    import sbuf_model_pkg::*;

    localparam int NODE_ID = 3;
    localparam int FIFO_WINDOW = 24;
    localparam int SETTLE_ELEMENTS = 32;
    localparam int SWEEP_CYCLES = 256;
    localparam int IDLE_CYCLES = 576;
    localparam int IDLE_WATCH = 48;
    localparam int PROBE_ROWS = 16;

    // register addresses
    localparam bit [7:0] REG_ID          = 8'h00;
    localparam bit [7:0] REG_CTRL        = 8'h04;
    localparam bit [7:0] REG_RING_BASE   = 8'h08;
    localparam bit [7:0] REG_RING_SIZE   = 8'h0C;
    localparam bit [7:0] REG_WATERMARK   = 8'h10;
    localparam bit [7:0] REG_STATUS      = 8'h14;
    localparam bit [7:0] REG_FREE_SEGS   = 8'h18;
    localparam bit [7:0] REG_ROWS_SERVED = 8'h1C;

    // level styles
    localparam int STYLE_WORKLOAD = 0;
    localparam int STYLE_LARGE    = 1;
    localparam int STYLE_EXTREME  = 2;
    localparam int STYLE_FLOOR    = 3;

    // Ports

    logic clk_sb = 1'b0;
    logic clk_rec = 1'b0;
    logic clk_ed = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_sb_n = 1'b0;
    logic rst_rec_n = 1'b0;
    logic rst_ed_n = 1'b0;
    logic rst_ring_n = 1'b0;

    logic [31:0] ingress_data [4] = '{default: 0};
    logic [7:0]  ingress_tag [4] = '{default: 0};
    logic        ingress_valid [4] = '{default: 0};
    wire         ingress_ready [4];

    logic [7:0]  req_row [4] = '{default: 0};
    logic        req_valid [4] = '{default: 0};
    wire         req_ready [4];
    wire  [63:0] rsp_data [4];
    wire  [15:0] rsp_tag [4];
    wire  [1:0]  rsp_valid [4];
    wire         rsp_last [4];
    logic        rsp_ready [4] = '{default: 0};

    wire  [39:0]  axi_awaddr;
    wire  [7:0]   axi_awlen;
    wire          axi_awvalid;
    logic         axi_awready = 1'b0;
    wire  [255:0] axi_wdata;
    wire          axi_wlast;
    wire          axi_wvalid;
    logic         axi_wready = 1'b0;
    logic [1:0]   axi_bresp = 2'b00;
    logic         axi_bvalid = 1'b0;
    wire          axi_bready;
    wire  [39:0]  axi_araddr;
    wire  [7:0]   axi_arlen;
    wire          axi_arvalid;
    logic         axi_arready = 1'b0;
    logic [255:0] axi_rdata = '0;
    logic [1:0]   axi_rresp = 2'b00;
    logic         axi_rlast = 1'b0;
    logic         axi_rvalid = 1'b0;
    wire          axi_rready;

    logic [7:0]  ring_in = 8'h00;
    wire  [7:0]  ring_out;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = 16'h0;
    wire  [15:0] scan_out;

    sbuf dut (
        .clk_sb            (clk_sb),
        .clk_rec           (clk_rec),
        .clk_ed            (clk_ed),
        .clk_ring          (clk_ring),
        .rst_sb_n          (rst_sb_n),
        .rst_rec_n         (rst_rec_n),
        .rst_ed_n          (rst_ed_n),
        .rst_ring_n        (rst_ring_n),
        .ingress0_data     (ingress_data[0]),
        .ingress0_tag      (ingress_tag[0]),
        .ingress0_valid    (ingress_valid[0]),
        .ingress0_ready    (ingress_ready[0]),
        .ingress1_data     (ingress_data[1]),
        .ingress1_tag      (ingress_tag[1]),
        .ingress1_valid    (ingress_valid[1]),
        .ingress1_ready    (ingress_ready[1]),
        .ingress2_data     (ingress_data[2]),
        .ingress2_tag      (ingress_tag[2]),
        .ingress2_valid    (ingress_valid[2]),
        .ingress2_ready    (ingress_ready[2]),
        .ingress3_data     (ingress_data[3]),
        .ingress3_tag      (ingress_tag[3]),
        .ingress3_valid    (ingress_valid[3]),
        .ingress3_ready    (ingress_ready[3]),
        .axi_awaddr        (axi_awaddr),
        .axi_awlen         (axi_awlen),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_wdata         (axi_wdata),
        .axi_wlast         (axi_wlast),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_bresp         (axi_bresp),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_araddr        (axi_araddr),
        .axi_arlen         (axi_arlen),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .axi_rlast         (axi_rlast),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .refill0_req_row   (req_row[0]),
        .refill0_req_valid (req_valid[0]),
        .refill0_req_ready (req_ready[0]),
        .refill0_rsp_data  (rsp_data[0]),
        .refill0_rsp_tag   (rsp_tag[0]),
        .refill0_rsp_valid (rsp_valid[0]),
        .refill0_rsp_last  (rsp_last[0]),
        .refill0_rsp_ready (rsp_ready[0]),
        .refill1_req_row   (req_row[1]),
        .refill1_req_valid (req_valid[1]),
        .refill1_req_ready (req_ready[1]),
        .refill1_rsp_data  (rsp_data[1]),
        .refill1_rsp_tag   (rsp_tag[1]),
        .refill1_rsp_valid (rsp_valid[1]),
        .refill1_rsp_last  (rsp_last[1]),
        .refill1_rsp_ready (rsp_ready[1]),
        .refill2_req_row   (req_row[2]),
        .refill2_req_valid (req_valid[2]),
        .refill2_req_ready (req_ready[2]),
        .refill2_rsp_data  (rsp_data[2]),
        .refill2_rsp_tag   (rsp_tag[2]),
        .refill2_rsp_valid (rsp_valid[2]),
        .refill2_rsp_last  (rsp_last[2]),
        .refill2_rsp_ready (rsp_ready[2]),
        .refill3_req_row   (req_row[3]),
        .refill3_req_valid (req_valid[3]),
        .refill3_req_ready (req_ready[3]),
        .refill3_rsp_data  (rsp_data[3]),
        .refill3_rsp_tag   (rsp_tag[3]),
        .refill3_rsp_valid (rsp_valid[3]),
        .refill3_rsp_last  (rsp_last[3]),
        .refill3_rsp_ready (rsp_ready[3]),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Bench state

    class ingress_lane;
        element_t queue[$];
        int       serials[$];
        int       gap_percent = 0;
        bit       row_started = 1'b0;
        bit       in_reset = 1'b0;
        bit       drop_at_core_reset = 1'b0;
        int       reset_edges = 0;
        int       release_edges = 0;
        bit       release_pending = 1'b0;
        int       accepted = 0;
        realtime  last_accept = 0.0;
    endclass

    typedef struct {
        int       number;
        row_model row;
        int       delay;
        bit       firm;
    } request_t;

    class refill_port;
        request_t    requests[$];
        stream_check outstanding[$];
        int          ready_percent = 0;
        bit          hold = 1'b0;
        bit          reserved = 1'b0;
        bit          in_reset = 1'b0;
        int          reset_edges = 0;
        int          gap = 0;
        int          elements = 0;
        int          rows = 0;
        bit          wave_enable = 1'b0;
        bit          prev_valid_pending = 1'b0;
        logic [1:0]  prev_valid = '0;
        logic [63:0] prev_data = '0;
        logic [15:0] prev_tag = '0;
        logic        prev_last = '0;
        realtime     beat_presented = 0.0;
        int          release_edges = 0;
        bit          release_pending = 1'b0;
        bit          rate_watch = 1'b0;
        int          rate_count = 0;
        realtime     rate_start = 0.0;
        realtime     rate_end = 0.0;
    endclass

    string       test_name;
    real         period_ns = 0.0;
    real         limit_us = 0.0;
    int          seed = 0;
    sbuf_model   model;
    ingress_lane lanes[4];
    refill_port  ports[4];

    int      error_count = 0;
    bit      checks_on = 1'b0;
    bit      finishing = 1'b0;
    longint  sb_cycles = 0;
    longint  rec_cycles = 0;
    int      serial_next = 0;
    int      rows_per_frame = 68;
    realtime sb_release_time = 0.0;
    bit      sb_release_seen = 1'b0;

    // SRAM enables in reset and while idle
    int              sb_reset_edges = 0;
    int              reset_judged_edge = 4;
    longint unsigned enables_seen = 0;
    int              quiet_cycles = 0;
    bit              idle_watch = 1'b0;
    int              idle_judged = 0;

    // latency and rate figures
    int      latency_max = 0;
    int      latency_count = 0;
    bit      measure_latency = 1'b0;
    bit      window_on = 1'b0;
    longint  window_ingress = 0;
    longint  window_ed_cycles = 0;
    longint  window_elements = 0;
    longint  window_busy = 0;

    // feeder
    bit      feeder_on = 1'b0;
    bit      feeder_random = 1'b0;
    bit      feeder_own_lane = 1'b0;
    int      feeder_depth = 2;
    int      feeder_delay_cycles = 64;
    bit      row_done[int];
    bit      opening_unknown = 1'b0;

    // reset levels asked for by the bench procedures
    logic want_rst_sb_n = 1'b0;
    logic want_rst_rec_n = 1'b0;
    logic want_rst_ed_n = 1'b0;
    logic want_rst_ring_n = 1'b0;
    logic want_test_mode = 1'b0;

    // element raised between two clk_ed edges once rst_ed_n is low
    int       early_lane = -1;
    element_t early_element;
    realtime  ed_fall_time = 0.0;
    realtime  early_time = 0.0;

    // DRAM behind the AXI port
    typedef struct {
        bit [39:0] addr;
        int        due;
        bit [1:0]  resp;
    } burst_t;
    bit [255:0] dram[bit [39:0]];
    bit         dram_written[bit [39:0]];
    bit [39:0]  aw_queue[$];
    bit [255:0] w_beats[$];
    bit [255:0] w_bursts[$][$];
    burst_t     b_queue[$];
    bit [255:0] b_data[$][$];
    burst_t     r_queue[$];
    int         r_beat = 0;
    int         axi_ready_percent = 100;
    int         axi_latency_min = 8;
    int         axi_latency_max = 24;
    int         write_error_skip = 0;
    int         write_errors = 0;
    int         read_error_skip = 0;
    int         read_errors = 0;
    int         axi_reads = 0;
    int         axi_writes = 0;
    int         lane_slot[4] = '{default: 0};
    bit [39:0]  ring_base_bytes = '0;
    int         ring_size = 10;
    longint     axi_last_activity = 0;
    bit         aw_pending = 1'b0;
    bit         w_pending = 1'b0;
    bit         ar_pending = 1'b0;
    bit [39:0]  aw_held = '0;
    bit [39:0]  ar_held = '0;
    bit [255:0] w_held = '0;
    bit         w_last_held = 1'b0;
    int         axi_reset_edges = 0;
    bit         status_write_error = 1'b0;
    bit         status_read_error = 1'b0;

    // ring master
    typedef struct {
        bit [7:0] header;
        bit [7:0] address;
        bit [31:0] data;
    } frame_t;
    bit [7:0] ring_send[$];
    bit       ring_send_own[$];
    bit       ring_in_own = 1'b0;
    bit       ring_in_frame = 1'b0;
    // ring_in at the last two edges, since the node forwards a byte two edges after it samples it
    bit [7:0] ring_in_history [2] = '{default: 0};
    bit       ring_in_own_history [2] = '{default: 0};
    bit       ring_in_frame_history [2] = '{default: 0};
    frame_t   ring_responses[$];
    bit [7:0] ring_frame[$];
    int       ring_reset_edges = 0;
    int       ring_release_edges = 0;
    bit       ring_forward_check = 1'b0;
    bit       ctrl_enabled = 1'b1;
    bit       ring_trace = 1'b0;
    bit       ring_capture_on = 1'b0;
    bit [7:0] ring_captured[$];

    // Bench procedures

    // Kept in a class so that the simulator builds each procedure once instead of at every call
    class bench_steps;

        int pushing_serial = 0;

        function void fail(string text);
            error_count++;
            if (error_count <= 20) begin
                $display("[%0.3f ns] ERROR %s", $realtime, text);
            end
        endfunction

        function void note(string text);
            $display("[%0.3f ns] %s", $realtime, text);
        endfunction

        // row generation
        function int draw_magnitude(int style);
            int pick;
            if (style == STYLE_LARGE) begin
                return $urandom_range(32767, 256);
            end
            if (style == STYLE_EXTREME) begin
                pick = $urandom_range(3, 0);
                if (pick == 0) begin
                    return 1;
                end
                return 32768;
            end
            pick = $urandom_range(15, 0);
            if (pick < 8) begin
                return 1;
            end
            if (pick < 12) begin
                return $urandom_range(3, 2);
            end
            if (pick < 14) begin
                return $urandom_range(15, 4);
            end
            if (pick < 15) begin
                return $urandom_range(255, 16);
            end
            return $urandom_range(32767, 256);
        endfunction

        function int draw_level(int style);
            int magnitude;
            if (style == STYLE_FLOOR) begin
                return -32768;
            end
            magnitude = draw_magnitude(style);
            if (magnitude == 32768) begin
                return ($urandom_range(1, 0) == 1) ? 32767 : -32768;
            end
            return ($urandom_range(1, 0) == 1) ? magnitude : -magnitude;
        endfunction

        function int draw_level_count();
            if ($urandom_range(7, 0) == 0) begin
                return 0;
            end
            return $urandom_range(16, 1);
        endfunction

        function void push_element(int lane, bit [7:0] tag, bit [31:0] value);
            lanes[lane].queue.push_back(make_element(tag, value));
            lanes[lane].serials.push_back(pushing_serial);
        endfunction

        function void push_block(int lane, int level_count, int style);
            push_element(lane, TAG_MODE_LO, $urandom);
            push_element(lane, TAG_MODE_HI, $urandom);
            for (int i = 0; i < level_count; i++) begin
                push_element(lane, TAG_LEVEL, draw_level(style));
            end
            push_element(lane, TAG_EOB, $urandom);
        endfunction

        // Returns the running serial of the row, which gives number and frame
        function int push_row(int lane, int blocks, int style, int levels = -1);
            int serial;
            int number;
            int frame;
            serial = serial_next;
            serial_next++;
            pushing_serial = serial;
            number = serial % 256;
            frame = (serial / rows_per_frame) % 256;
            push_element(lane, TAG_ROW_START, {$urandom_range(65535, 0), frame[7:0], number[7:0]});
            for (int b = 0; b < blocks; b++) begin
                push_block(lane, (levels < 0) ? draw_level_count() : levels, style);
            end
            push_element(lane, TAG_ROW_END, $urandom);
            return serial;
        endfunction

        // Lane of a workload row follows its number
        function int push_lane_row(int blocks, int style);
            return push_row(serial_next % 4, blocks, style);
        endfunction

        // Blocks at the extremes of the format: 0, 1 and 1024 levels, full-scale levels
        function int push_edge_row(int lane);
            int serial;
            int number;
            int frame;
            serial = serial_next;
            serial_next++;
            pushing_serial = serial;
            number = serial % 256;
            frame = (serial / rows_per_frame) % 256;
            push_element(lane, TAG_ROW_START, {16'h0, frame[7:0], number[7:0]});
            push_block(lane, 0, STYLE_WORKLOAD);
            push_block(lane, 1, STYLE_EXTREME);
            push_element(lane, TAG_MODE_LO, 32'hFFFF_FFFF);
            push_element(lane, TAG_MODE_HI, 32'h8000_0001);
            push_element(lane, TAG_LEVEL, 32767);
            push_element(lane, TAG_LEVEL, -32768);
            push_element(lane, TAG_EOB, 0);
            push_block(lane, 1024, (lane % 2 == 0) ? STYLE_EXTREME : STYLE_WORKLOAD);
            push_block(lane, 3, STYLE_WORKLOAD);
            push_element(lane, TAG_ROW_END, 0);
            return serial;
        endfunction

        function row_model row_of(int serial);
            foreach (model.all_rows[i]) begin
                if (model.all_rows[i].serial == serial) begin
                    return model.all_rows[i];
                end
            end
            return null;
        endfunction

        // settled rows, whose ROW_START has certainly reached the row index
        function bit lane_idle(int lane);
            return lanes[lane].queue.size() == 0 && !ingress_valid[lane];
        endfunction

        // Numbers are freed in running order, and a ROW_START waits in its packer until its number is free.
        // The element count alone therefore settles a row only once every row up to the older one of its
        // number has been read for a while.
        function bit settled(row_model row);
            realtime since;
            realtime freed;
            row_model older;
            if (row == null) begin
                return 1'b1;
            end
            since = row.start_time;
            freed = 0.0;
            older = null;
            foreach (model.all_rows[i]) begin
                if (model.all_rows[i].number == row.number && model.all_rows[i].serial < row.serial) begin
                    older = model.all_rows[i];
                end
            end
            if (older != null) begin
                foreach (model.all_rows[i]) begin
                    if (model.all_rows[i].serial <= older.serial && !model.all_rows[i].gone) begin
                        if (!model.all_rows[i].resolved) begin
                            return 1'b0;
                        end
                        if (model.all_rows[i].resolve_time > since) begin
                            since = model.all_rows[i].resolve_time;
                        end
                        if (model.all_rows[i].resolve_time > freed) begin
                            freed = model.all_rows[i].resolve_time;
                        end
                    end
                end
            end
            if (model.lane_accepted[row.lane] - row.start_count >= SETTLE_ELEMENTS && $realtime - freed > 1000.0) begin
                return 1'b1;
            end
            return lanes[row.lane].queue.size() == 0 && $realtime - since > 1000.0
                   && $realtime - lanes[row.lane].last_accept > 200.0;
        endfunction

        function void take_element(int p, element_t e, bit last_flag);
            stream_check check;
            string message;
            int latency;
            if (ports[p].outstanding.size() == 0) begin
                fail($sformatf("refill%0d delivered %s with no request outstanding", p, element_text(e)));
                return;
            end
            check = ports[p].outstanding[0];
            message = check.push(e, last_flag);
            if (message != "") begin
                fail($sformatf("refill%0d: %s", p, message));
            end
            ports[p].elements++;
            if (ports[p].rate_watch) begin
                ports[p].rate_count++;
                if (ports[p].rate_count == 200) begin
                    ports[p].rate_start = $realtime;
                end
                ports[p].rate_end = $realtime;
            end
            if (window_on) begin
                window_elements++;
            end

            // first block record
            if (e.tag == TAG_MODE_LO && !check.first_record_seen) begin
                check.first_record_seen = 1'b1;
                latency = int'((ports[p].beat_presented - check.accept_time) / period_ns);
                if (measure_latency) begin
                    latency_count++;
                    if (latency > latency_max) begin
                        latency_max = latency;
                    end
                    note($sformatf("refill%0d row %0d first record after %0d clk_sb cycles", p, check.number, latency));
                end
            end

            if (check.done || message != "") begin
                if (check.got_absent && check.row != null) begin
                    note($sformatf("refill%0d: ROW_ABSENT for %s", p, check.row.name()));
                end
                model.finished(check, $realtime, rst_sb_n);
                if (!check.got_absent) begin
                    row_done[check.number] = 1'b1;
                end
                ports[p].rows++;
                void'(ports[p].outstanding.pop_front());
            end
        endfunction

        // A wavefront consumer takes half of row r, then waits until row r-1 has ended.
        function bit wave_blocked(int p);
            stream_check check;
            int previous;
            if (ports[p].outstanding.size() == 0) begin
                return 1'b0;
            end
            check = ports[p].outstanding[0];
            if (check.row == null || check.number == 0) begin
                return 1'b0;
            end
            previous = check.number - 1;
            if (row_done.exists(previous)) begin
                return 1'b0;
            end
            return check.index >= check.row.stream.size() / 2;
        endfunction

        function bit eligible(row_model row);
            if (row.queued || row.resolved || row.gone) begin
                return 1'b0;
            end
            if (!row.closed && !row.truncated_possible) begin
                return 1'b0;
            end
            if (row.closed && $realtime - row.close_time < feeder_delay_cycles * period_ns) begin
                return 1'b0;
            end
            return settled(row);
        endfunction

        function int pending(int p);
            return ports[p].requests.size() + ports[p].outstanding.size();
        endfunction

        function void queue_request(int p, row_model row, int number, int delay = 0);
            request_t request;
            request.number = (row != null) ? row.number : number;
            request.row = row;
            request.delay = delay;
            request.firm = 1'b0;
            if (row != null) begin
                row.queued = 1'b1;
            end
            ports[p].requests.push_back(request);
        endfunction

        function void dram_reset();
            aw_queue.delete();
            w_beats.delete();
            w_bursts.delete();
            b_queue.delete();
            b_data.delete();
            r_queue.delete();
            r_beat = 0;
            dram_written.delete();
            foreach (lane_slot[i]) begin
                lane_slot[i] = 0;
            end
        endfunction

        function void check_address(string channel, bit [39:0] addr, bit [7:0] len, output int lane,
                                              output int slot);
            bit [39:0] offset;
            lane = 0;
            slot = 0;
            if (len != 8'd7) begin
                fail($sformatf("AXI %s burst length %0d", channel, len + 1));
            end
            if (addr[7:0] != 8'h0) begin
                fail($sformatf("AXI %s address %010h not on a 256-byte slot", channel, addr));
            end
            offset = addr - ring_base_bytes;
            if (addr < ring_base_bytes || (offset >> 8) >= (40'd4 << ring_size)) begin
                fail($sformatf("AXI %s address %010h outside the ring", channel, addr));
                return;
            end
            lane = int'((offset >> 8) >> ring_size);
            slot = int'((offset >> 8) & ((40'd1 << ring_size) - 1));
        endfunction

        task ring_frame_send(bit [7:0] header, bit [7:0] address, bit [31:0] data, bit own);
            ring_send.push_back(header);
            ring_send.push_back(address);
            ring_send.push_back(data[31:24]);
            ring_send.push_back(data[23:16]);
            ring_send.push_back(data[15:8]);
            ring_send.push_back(data[7:0]);
            repeat (6) begin
                ring_send_own.push_back(own);
            end
        endtask

        // One register access over the ring; fails on a missing or wrong response
        task ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result,
                                   input int timeout_cycles = 200);
            frame_t frame;
            int waited;
            string kind;
            kind = write ? "write" : "read";
            ring_responses.delete();
            ring_frame_send({1'b1, 1'b0, write, 5'(NODE_ID)}, address, data, 1'b1);
            waited = 0;
            while (ring_responses.size() == 0 && waited < timeout_cycles) begin
                @(posedge clk_ring);
                waited++;
            end
            result = 32'h0;
            if (ring_responses.size() == 0) begin
                fail($sformatf("no ring response to the %s of register %02h", kind, address));
                return;
            end
            frame = ring_responses.pop_front();
            if (frame.header != {1'b1, 1'b1, write, 5'(NODE_ID)} || frame.address != address) begin
                fail($sformatf("ring response %02h %02h to the %s of register %02h", frame.header, frame.address,
                               kind, address));
            end
            if (write && frame.data != data) begin
                fail($sformatf("ring write response to register %02h echoes %08h, not %08h", address, frame.data, data));
            end
            result = frame.data;
        endtask

        task reg_write(bit [7:0] address, bit [31:0] data);
            bit [31:0] result;
            ring_access(1'b1, address, data, result);
            if (address == REG_RING_BASE && !ctrl_enabled) begin
                ring_base_bytes = {data, 8'h00};
            end
            if (address == REG_RING_SIZE && !ctrl_enabled && data >= 2 && data <= 16) begin
                ring_size = int'(data);
            end
            if (address == REG_CTRL) begin
                ctrl_enabled = data[0];
            end
            if (address == REG_STATUS) begin
                model.status_protocol &= !data[0];
                status_write_error &= !data[1];
                status_read_error &= !data[2];
            end
        endtask

        task reg_expect(bit [7:0] address, bit [31:0] expected, string what);
            bit [31:0] result;
            ring_access(1'b0, address, 32'h0, result);
            if (result != expected) begin
                fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, result, expected));
            end else begin
                note($sformatf("%s: register %02h = %08h", what, address, result));
            end
        endtask

        task reg_read(bit [7:0] address, output bit [31:0] result);
            ring_access(1'b0, address, 32'h0, result);
        endtask

        // common steps
        task wait_sb(int cycles);
            repeat (cycles) @(posedge clk_sb);
        endtask

        task power_on_reset();
            foreach (lanes[i]) begin
                lanes[i] = new();
                ingress_valid[i] = 1'b0;
                ingress_tag[i] = 8'h0;
                ingress_data[i] = 32'h0;
            end
            foreach (ports[i]) begin
                ports[i] = new();
                ports[i].ready_percent = 100;
                req_valid[i] = 1'b0;
                req_row[i] = 8'h0;
                rsp_ready[i] = 1'b1;
            end
            ring_forward_check = 1'b1;
            want_rst_sb_n = 1'b0;
            want_rst_rec_n = 1'b0;
            want_rst_ed_n = 1'b0;
            want_rst_ring_n = 1'b0;
            #55.3;
            want_rst_ring_n = 1'b1;
            #0.7;
            want_rst_ed_n = 1'b1;
            #0.4;
            want_rst_rec_n = 1'b1;
            want_rst_sb_n = 1'b1;
            sb_release_time = $realtime;
            sb_release_seen = 1'b1;
            checks_on = 1'b1;
            note("resets released");
            wait_sb(SWEEP_CYCLES + 40);
            sb_release_seen = 1'b0;
        endtask

        // Wait for every queued element to be accepted
        task wait_lanes(int timeout_us);
            realtime start;
            start = $realtime;
            while (!(lane_idle(0) && lane_idle(1) && lane_idle(2) && lane_idle(3))) begin
                @(posedge clk_ed);
                if ($realtime - start > timeout_us * 1000.0) begin
                    fail("ingress lanes stalled");
                    return;
                end
            end
        endtask

        // Wait until every port has nothing queued or outstanding
        task wait_ports(int timeout_us);
            realtime start;
            start = $realtime;
            while (pending(0) + pending(1) + pending(2) + pending(3) != 0) begin
                @(posedge clk_rec);
                if ($realtime - start > timeout_us * 1000.0) begin
                    for (int p = 0; p < 4; p++) begin
                        if (ports[p].outstanding.size() != 0) begin
                            fail($sformatf("refill%0d stalled on row %0d after %0d elements", p,
                                           ports[p].outstanding[0].number, ports[p].outstanding[0].index));
                        end else if (ports[p].requests.size() != 0) begin
                            fail($sformatf("refill%0d request for row %0d not accepted", p,
                                           ports[p].requests[0].number));
                        end
                    end
                    return;
                end
            end
        endtask

        task wait_axi_idle(int quiet_cycles);
            while (sb_cycles - axi_last_activity < quiet_cycles || b_queue.size() != 0 || r_queue.size() != 0) begin
                @(posedge clk_sb);
            end
        endtask

        // Every row must be answered by the end of a run
        task drain_rows(int timeout_us);
            realtime start;
            bit open_rows;
            start = $realtime;
            forever begin
                open_rows = 1'b0;
                foreach (model.all_rows[i]) begin
                    if (!model.all_rows[i].resolved && !model.all_rows[i].gone) begin
                        open_rows = 1'b1;
                    end
                end
                if (!open_rows && pending(0) + pending(1) + pending(2) + pending(3) == 0) begin
                    return;
                end
                if ($realtime - start > timeout_us * 1000.0) begin
                    foreach (model.all_rows[i]) begin
                        if (!model.all_rows[i].resolved && !model.all_rows[i].gone) begin
                            fail($sformatf("%s never delivered (closed %0d, queued %0d, claimed %0d)",
                                           model.all_rows[i].name(), model.all_rows[i].closed,
                                           model.all_rows[i].queued, model.all_rows[i].claimed));
                            break;
                        end
                    end
                    wait_ports(1);
                    return;
                end
                wait_sb(16);
            end
        endtask

        task request_and_wait(int p, row_model row, int number = 0);
            queue_request(p, row, number, 0);
            wait_ports(40);
        endtask

        // Resets move between clock edges, as they would from outside
        task set_reset(string which, bit level);
            note($sformatf("%s %s", which, level ? "released" : "asserted"));
            case (which)
                "rst_ed_n":   want_rst_ed_n = level;
                "rst_sb_n":   want_rst_sb_n = level;
                "rst_rec_n":  want_rst_rec_n = level;
                "rst_ring_n": want_rst_ring_n = level;
                default:      fail($sformatf("unknown reset %s", which));
            endcase
        endtask

        // Drop requests not yet presented, so their rows can be asked for again. A request already on the
        // pins must stay there until it is accepted. After rst_sb_n it names a row that no longer exists.
        function void clear_requests(int p, bit rows_lost);
            request_t presented;
            bit keep;
            keep = req_valid[p] && ports[p].requests.size() != 0;
            if (keep) begin
                presented = ports[p].requests.pop_front();
                if (rows_lost) begin
                    presented.row = null;
                end
            end
            foreach (ports[p].requests[k]) begin
                if (ports[p].requests[k].row != null) begin
                    ports[p].requests[k].row.queued = 1'b0;
                end
            end
            ports[p].requests.delete();
            if (keep) begin
                note($sformatf("refill%0d keeps its request for row %0d on the pins", p, presented.number));
                ports[p].requests.push_back(presented);
            end
        endfunction

        // runs

        // Sustained traffic at the stated rates
        task run_workload();
            int rows_per_lane;
            realtime window_start;
            realtime window_end;
            real ingress_rate;
            real refill_rate;
            rows_per_lane = 3;
            for (int i = 0; i < rows_per_lane * 4; i++) begin
                void'(push_lane_row(256, STYLE_WORKLOAD));
            end
            note($sformatf("workload: %0d rows of 256 blocks on four lanes", rows_per_lane * 4));
            feeder_own_lane = 1'b1;
            feeder_on = 1'b1;

            // steady state starts once every port has read its first row
            while (ports[0].rows + ports[1].rows + ports[2].rows + ports[3].rows < 4) begin
                wait_sb(16);
            end
            window_on = 1'b1;
            window_start = $realtime;
            note("workload: measuring");
            while (lanes[0].queue.size() != 0 && lanes[1].queue.size() != 0 && lanes[2].queue.size() != 0
                   && lanes[3].queue.size() != 0) begin
                @(posedge clk_ed);
            end
            window_on = 1'b0;
            window_end = $realtime;
            ingress_rate = real'(window_ingress) / real'(window_ed_cycles);
            refill_rate = real'(window_elements) / real'(window_busy);
            note($sformatf("workload: window %0.0f ns, %0d elements in over %0d clk_ed cycles, %0d out over %0d engine cycles",
                           window_end - window_start, window_ingress, window_ed_cycles, window_elements, window_busy));
            $display("FIGURE ingress_rate %0.4f", ingress_rate);
            $display("FIGURE refill_rate %0.4f", refill_rate);
            drain_rows(30);
        endtask

        // Resident rows, one request at a time
        task run_latency();
            int serials[$];
            for (int i = 0; i < 4; i++) begin
                serials.push_back(push_edge_row(i));
            end
            for (int i = 0; i < 8; i++) begin
                serials.push_back(push_row(i % 4, $urandom_range(12, 2), STYLE_WORKLOAD));
            end
            wait_lanes(40);
            wait_sb(200);
            wait_axi_idle(100);
            idle_window("with resident rows");
            measure_latency = 1'b1;
            foreach (serials[i]) begin
                request_and_wait(i % 4, row_of(serials[i]));
                wait_sb(20);
            end
            measure_latency = 1'b0;
            if (latency_count != serials.size()) begin
                fail($sformatf("latency measured on %0d of %0d rows", latency_count, serials.size()));
            end
            $display("FIGURE refill_latency_cycles %0d", latency_max);
        endtask

        // Many small rows in a small ring, read out of order
        task run_spill();
            int phase_rows;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_RING_BASE, 32'h0001_2300);
            reg_write(REG_RING_SIZE, 32'd6);
            reg_write(REG_CTRL, 32'h1);
            reg_expect(REG_RING_SIZE, 32'd6, "spill ring size");
            phase_rows = 160;
            for (int i = 0; i < phase_rows; i++) begin
                int kind;
                kind = $urandom_range(9, 0);
                if (kind == 0) begin
                    void'(push_lane_row(0, STYLE_WORKLOAD));
                end else if (kind < 3) begin
                    void'(push_lane_row($urandom_range(4, 2), STYLE_LARGE));
                end else begin
                    void'(push_row(serial_next % 4, 1, STYLE_LARGE, $urandom_range(70, 40)));
                end
            end
            note($sformatf("spill: %0d rows written before any read", phase_rows));

            // stall every AXI channel at random from here on
            axi_ready_percent = 60;
            wait_lanes(60);
            wait_sb(300);
            note("spill: reading out of order while 160 more rows arrive");
            for (int i = 0; i < phase_rows; i++) begin
                if ($urandom_range(3, 0) == 0) begin
                    void'(push_lane_row($urandom_range(3, 1), STYLE_LARGE));
                end else begin
                    void'(push_row(serial_next % 4, 1, STYLE_LARGE, $urandom_range(70, 40)));
                end
            end
            foreach (ports[p]) begin
                ports[p].ready_percent = 90;
            end
            feeder_random = 1'b1;
            feeder_delay_cycles = 0;
            feeder_on = 1'b1;
            wait_lanes(80);
            drain_rows(80);
            note($sformatf("spill: %0d bursts written, %0d read", axi_writes, axi_reads));
            if (axi_reads == 0) begin
                fail("spill: no row was read back from the ring");
            end

            // read-back rate with every segment in the ring
            feeder_on = 1'b0;
            axi_ready_percent = 100;
            axi_latency_min = 30;
            axi_latency_max = 40;
            foreach (ports[p]) begin
                ports[p].ready_percent = 100;
            end
            wait_sb(200);
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_20FF);
            reg_write(REG_CTRL, 32'h1);
            ring_read_rate("four engines on 33-bit codes", 4, 200, STYLE_FLOOR, 16, 0.96);
            ring_read_rate("one engine on 33-bit codes", 1, 200, STYLE_FLOOR, 16, 0.99);
            ring_read_rate("four engines on workload codes", 4, 120, STYLE_WORKLOAD, -1, 0.99);
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_2010);
            reg_write(REG_CTRL, 32'h1);
        endtask

        // Rows written to the ring in full, then read on as many ports at once. The rate of a port counts
        // the elements after its 200th over the clk_sb cycles from the 200th to the last.
        task ring_read_rate(string label, int engines, int blocks, int style, int levels, real limit);
            int first;
            bit [31:0] free_segments;
            realtime start;
            real elements;
            real cycles;
            real rate;
            string rates;
            first = serial_next;
            for (int l = 0; l < engines; l++) begin
                void'(push_row(l, blocks, style, levels));
            end
            wait_lanes(60);
            start = $realtime;
            free_segments = 0;
            while (free_segments != 128) begin
                reg_read(REG_FREE_SEGS, free_segments);
                if ($realtime - start > 20000.0) begin
                    fail($sformatf("spill: FREE_SEGS still %0d 20 us after the rows for %s", free_segments, label));
                    return;
                end
            end
            foreach (ports[p]) begin
                ports[p].rate_watch = p < engines;
                ports[p].rate_count = 0;
            end
            for (int p = 0; p < engines; p++) begin
                queue_request(p, row_of(first + p), 0, 0);
            end
            wait_ports(60);
            elements = 0.0;
            cycles = 0.0;
            rates = "";
            for (int p = 0; p < engines; p++) begin
                ports[p].rate_watch = 1'b0;
                if (ports[p].rate_count <= 200) begin
                    fail($sformatf("spill: refill%0d gave %0d elements for %s, too few for a rate", p,
                                   ports[p].rate_count, label));
                    return;
                end
                elements += ports[p].rate_count - 200;
                cycles += (ports[p].rate_end - ports[p].rate_start) / period_ns;
                rates = {rates, $sformatf(" %0.3f", (ports[p].rate_count - 200) * period_ns
                                                    / (ports[p].rate_end - ports[p].rate_start))};
            end
            rate = elements / cycles;
            note($sformatf("spill: ring read rate, %s: %0.4f elements per engine per clk_sb (ports%s)", label, rate,
                           rates));
            if (rate < limit) begin
                fail($sformatf("spill: ring read rate %0.4f for %s, below %0.2f", rate, label, limit));
            end
        endtask

        // One row larger than the on-chip store and cut at the size limit, read from the ring, while
        // the other lanes are read as they close
        task run_large_row();
            int big_serial;
            row_model row;
            longint needed;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_RING_BASE, 32'h0004_0400);
            reg_write(REG_RING_SIZE, 32'd8);
            reg_write(REG_CTRL, 32'h1);
            serial_next = 0;
            big_serial = push_row(0, 24, STYLE_EXTREME, 1024);
            for (int i = 0; i < 24; i++) begin
                void'(push_row(1 + i % 3, 24, STYLE_LARGE));
            end
            needed = 128 * SEGMENT_BITS;
            feeder_random = 1'b0;
            feeder_on = 1'b0;
            foreach (ports[p]) begin
                ports[p].ready_percent = 95;
            end

            // lanes 1 to 3 are read as they close, on ports 1 to 3, and the large row once it is closed
            fork
                begin
                    row = row_of(big_serial);
                    while (row == null || !row.closed) begin
                        wait_sb(64);
                        row = row_of(big_serial);
                    end
                    wait_sb(64);
                    note($sformatf("large row: closed with %0d bits, requesting it on port 0", row.bits));
                    queue_request(0, row, 0, 0);
                end
                begin
                    bit unread;
                    unread = 1'b1;
                    while (unread) begin
                        unread = 1'b0;
                        foreach (model.all_rows[i]) begin
                            if (model.all_rows[i].lane != 0 && !model.all_rows[i].resolved) begin
                                unread = 1'b1;
                            end
                        end
                        unread |= lanes[1].queue.size() + lanes[2].queue.size() + lanes[3].queue.size() != 0;
                        foreach (model.all_rows[i]) begin
                            row_model other;
                            other = model.all_rows[i];
                            if (other.lane != 0 && eligible(other) && pending(other.lane) < 2) begin
                                queue_request(other.lane, other, 0, 0);
                            end
                        end
                        wait_sb(32);
                    end
                end
            join
            wait_lanes(60);
            row = row_of(big_serial);
            if (row.bits <= needed) begin
                fail($sformatf("large row holds %0d bits, not more than the %0d on chip", row.bits, needed));
            end
            if (!row.cut) begin
                fail($sformatf("large row holds %0d bits and did not reach the size limit", row.stored_bits));
            end
            drain_rows(60);
            note($sformatf("large row: %0d bits in %0d segments, %0d bursts written, %0d read", row.bits,
                           row.segments(), axi_writes, axi_reads));
            if (axi_reads < 8) begin
                fail("large row: too few ring reads for a row larger than the store");
            end
        endtask

        // Background traffic for the reset runs
        task start_reset_traffic(int rows);
            for (int i = 0; i < rows; i++) begin
                void'(push_lane_row($urandom_range(16, 6), STYLE_WORKLOAD));
            end
            foreach (ports[p]) begin
                ports[p].ready_percent = 85;
            end
            feeder_random = 1'b0;
            feeder_delay_cycles = 0;
            feeder_on = 1'b1;
        endtask

        // A slow row on lane 0, so that a port can read it at its write front
        function int push_slow_row();
            lanes[0].gap_percent = 70;
            return push_row(0, 40, STYLE_WORKLOAD);
        endfunction

        task read_write_front(int p, int serial);
            row_model row;
            row = row_of(serial);
            while (row == null || !settled(row)) begin
                @(posedge clk_ed);
                row = row_of(serial);
            end
            note($sformatf("refill%0d reads %s at its write front", p, row.name()));
            queue_request(p, row, 0, 0);
        endtask

        task wait_rows_out(int rows);
            while (ports[0].rows + ports[1].rows + ports[2].rows + ports[3].rows < rows) begin
                wait_sb(16);
            end
        endtask

        // A ROW_START waits in the packer of lane 2 for its number, and the next ROW_START of that lane is still
        // in the FIFO when rst_ed_n falls. Both rows must open, and every later number must be freed.
        task reset_ed_waiting_start();
            row_model row;
            int waiting;
            int queued;
            realtime start;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_RING_SIZE, 32'd4);
            reg_write(REG_WATERMARK, 32'h0000_0410);
            reg_write(REG_CTRL, 32'h1);
            serial_next = 0;
            for (int i = 0; i < 8; i++) begin
                void'(push_row(i % 2, $urandom_range(2, 1), STYLE_WORKLOAD));
            end
            wait_lanes(20);

            // row 3 again from the next frame, so that it waits for the stored row 3
            waiting = 256 + 3;
            pushing_serial = waiting;
            push_element(2, TAG_ROW_START, {16'h0, 8'd1, 8'd3});
            for (int b = 0; b < 8; b++) begin
                push_block(2, 0, STYLE_WORKLOAD);
            end
            push_element(2, TAG_ROW_END, 32'h0);
            queued = serial_next;
            serial_next++;
            pushing_serial = queued;
            push_element(2, TAG_ROW_START, {16'h0, 8'd1, 8'(queued)});
            for (int b = 0; b < 10; b++) begin
                push_block(2, 0, STYLE_WORKLOAD);
            end
            push_element(2, TAG_ROW_END, 32'h0);
            wait_sb(800);
            note($sformatf("reset_ed: lane 2 accepted %0d elements, ingress2_ready %0d", lanes[2].accepted,
                           ingress_ready[2]));
            if (row_of(queued) == null) begin
                fail($sformatf("reset_ed: the ROW_START of row %0d was not accepted behind the waiting row 3", queued));
                return;
            end

            @(posedge clk_ed);
            #0.4;
            set_reset("rst_ed_n", 1'b0);
            repeat (20) @(posedge clk_sb);
            #0.3;
            set_reset("rst_ed_n", 1'b1);
            foreach (lanes[l]) begin
                lanes[l].release_pending = 1'b1;
                lanes[l].release_edges = 0;
            end

            // stored rows, then the waiting row 3 once its number is free
            for (int i = 0; i < 8; i++) begin
                queue_request(i % 4, row_of(i), 0, 0);
            end
            wait_ports(40);
            row = row_of(waiting);
            start = $realtime;
            while (!settled(row) && $realtime - start < 5000.0) begin
                wait_sb(16);
            end
            request_and_wait(2, row);

            // the row whose ROW_START was in the FIFO
            wait_sb(4000);
            note($sformatf("reset_ed: asking for row %0d, whose ROW_START was in the FIFO at the reset", queued));
            queue_request(3, row_of(queued), 0, 0);
            ports[3].requests[$].firm = 1'b1;
            wait_ports(40);
            if (row_of(queued).delivered) begin
                note($sformatf("reset_ed: row %0d served", queued));
            end

            // Rows 9 to 149 in order, each read once it has ended. Every segment goes through the ring under
            // the lane quota of 4, so a lane's FIFO stays full and nothing bounds when a row opens. A ROW_ABSENT
            // is therefore asked again, and the run fails only on a row that is never served.
            opening_unknown = 1'b1;
            for (int i = 0; i < 141; i++) begin
                void'(push_lane_row($urandom_range(2, 1), STYLE_WORKLOAD));
            end
            foreach (ports[p]) begin
                ports[p].ready_percent = 85;
            end
            feeder_own_lane = 1'b0;
            feeder_random = 1'b0;
            feeder_delay_cycles = 0;
            feeder_on = 1'b1;
            wait_lanes(60);
            drain_rows(40);
            feeder_on = 1'b0;
            opening_unknown = 1'b0;
            note($sformatf("reset_ed: rows up to %0d served after the lane reset", serial_next - 1));
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_2010);
            reg_write(REG_CTRL, 32'h1);
        endtask

        task run_reset_ed();
            int slow;
            reset_ed_waiting_start();
            slow = push_slow_row();
            start_reset_traffic(60);
            read_write_front(1, slow);
            wait_sb(300);
            @(posedge clk_ed);
            #0.4;
            set_reset("rst_ed_n", 1'b0);
            repeat (8) @(posedge clk_ed);
            #0.3;
            set_reset("rst_ed_n", 1'b1);
            foreach (lanes[l]) begin
                lanes[l].release_pending = 1'b1;
                lanes[l].release_edges = 0;
            end
            lanes[0].gap_percent = 0;
            wait_lanes(60);
            drain_rows(60);

            // repeat the lane reset in test mode, where rst_ed_n drives both FIFO resets without the synchronizers
            start_reset_traffic(16);
            wait_sb(200);
            @(posedge clk_ed);
            #0.2;
            note("test_mode raised");
            want_test_mode = 1'b1;
            repeat (2) @(posedge clk_ed);
            #0.4;
            set_reset("rst_ed_n", 1'b0);
            repeat (8) @(posedge clk_ed);
            #0.3;
            set_reset("rst_ed_n", 1'b1);
            foreach (lanes[l]) begin
                lanes[l].release_pending = 1'b1;
                lanes[l].release_edges = 0;
            end

            // Leave test mode only once both synchronizers have let go, so no reset pulse follows
            repeat (6) @(posedge clk_ed);
            #0.2;
            note("test_mode lowered");
            want_test_mode = 1'b0;
            wait_lanes(60);
            drain_rows(60);

            // a ROW_START that transfers at the first edge after the pin falls, at four phases of the pin
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_0410);
            reg_write(REG_CTRL, 32'h1);
            opening_unknown = 1'b1;
            while (serial_next % 256 != 8) begin
                void'(push_lane_row($urandom_range(2, 1), STYLE_WORKLOAD));
            end
            wait_lanes(20);
            drain_rows(20);
            feeder_on = 1'b0;
            reset_ed_edge_start(0.4, 141, 3000);
            reset_ed_edge_start(0.1, 8, 600);
            reset_ed_edge_start(0.7, 8, 600);
            reset_ed_edge_start(1.0, 8, 600);
            opening_unknown = 1'b0;
        endtask

        // The lane of the next row number is idle with ready high. rst_ed_n falls fall_ns after a clk_ed edge,
        // and before the next edge the lane raises valid with that row's ROW_START, which transfers there. The
        // source counts it and goes on with the next rows, so the row must come out truncated and every later
        // number must still be freed. The row is asked for request_cycles clk_sb after the release.
        task reset_ed_edge_start(real fall_ns, int later_rows, int request_cycles);
            row_model row;
            int serial;
            int number;
            int lane;
            realtime edge_time;
            realtime release_time;
            int errors;
            serial = serial_next;
            serial_next++;
            number = serial % 256;
            lane = number % 4;
            while (!lane_idle(lane) || ingress_ready[lane] !== 1'b1) begin
                @(posedge clk_ed);
            end

            // pin, then valid, between two edges
            @(posedge clk_ed);
            #(fall_ns);
            pushing_serial = serial;
            push_element(lane, TAG_ROW_START, {16'($urandom_range(65535, 0)), 8'd2, 8'(number)});
            for (int b = 0; b < 2; b++) begin
                push_block(lane, $urandom_range(4, 1), STYLE_WORKLOAD);
            end
            push_element(lane, TAG_ROW_END, 32'h0);
            early_element = lanes[lane].queue[0];
            early_lane = lane;
            set_reset("rst_ed_n", 1'b0);
            @(posedge clk_ed);
            edge_time = $realtime;
            #0.1;
            row = row_of(serial);
            note($sformatf("reset_ed: lane %0d raised ROW_START %03h %0.2f ns after rst_ed_n fell, %0.2f ns before the edge",
                           lane, {4'd2, 8'(number)}, early_time - ed_fall_time, edge_time - early_time));
            if (early_lane >= 0 || !(ed_fall_time < early_time && early_time < edge_time)) begin
                fail($sformatf("reset_ed: rst_ed_n and valid of lane %0d not both raised between the edges", lane));
                return;
            end
            if (row == null) begin
                fail($sformatf("reset_ed: ROW_START of row %0d did not transfer at the first edge after rst_ed_n fell",
                               number));
                return;
            end
            if (ingress_ready[lane] !== 1'b0) begin
                fail($sformatf("reset_ed: ingress%0d_ready still high after the first edge of rst_ed_n", lane));
            end

            // Keep the row and its port from the feeder, so that the request is not held behind rows that
            // wait for its number, and ask for it once, as a consumer that counted the transfer would.
            row.queued = 1'b1;
            ports[lane].reserved = 1'b1;
            repeat (20) @(posedge clk_sb);
            #0.3;
            set_reset("rst_ed_n", 1'b1);
            release_time = $realtime;
            foreach (lanes[l]) begin
                lanes[l].release_pending = 1'b1;
                lanes[l].release_edges = 0;
            end
            for (int i = 0; i < later_rows; i++) begin
                void'(push_lane_row($urandom_range(2, 1), STYLE_WORKLOAD));
            end
            feeder_on = 1'b1;
            while ($realtime - release_time < request_cycles * period_ns) begin
                @(posedge clk_sb);
            end
            errors = error_count;
            queue_request(lane, row, 0, 0);
            ports[lane].requests[$].firm = 1'b1;
            wait_ports(40);
            ports[lane].reserved = 1'b0;
            if (!row.delivered || error_count != errors) begin
                fail($sformatf("reset_ed: %s, whose ROW_START transferred at the reset, was not served truncated",
                               row.name()));
            end else begin
                note($sformatf("reset_ed: %s served truncated", row.name()));
            end
            wait_lanes(60);
            drain_rows(40);
            feeder_on = 1'b0;
            note($sformatf("reset_ed: rows up to %0d served after it", (serial_next - 1) % 256));
        endtask

        // Assert rst_sb_n and clear the bench state with the pin, not with the request
        // The pin follows the request up to 0.1 ns later, and a clk_ed edge in between still transfers an element.
        // The model is cleared once the pin is low, and each lane drops its queue at its first edge with the pin low.
        task assert_core_reset();
            foreach (lanes[l]) begin
                lanes[l].drop_at_core_reset = 1'b1;
            end
            set_reset("rst_sb_n", 1'b0);
            wait (rst_sb_n === 1'b0);
            model.core_reset();
            foreach (model.all_rows[i]) begin
                model.all_rows[i].gone = 1'b1;
            end
            foreach (ports[p]) begin
                clear_requests(p, 1'b1);
            end
        endtask

        task run_reset_sb();
            row_model old_row;
            int old_number;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_RING_SIZE, 32'd9);
            reg_write(REG_CTRL, 32'h1);
            start_reset_traffic(60);
            wait_rows_out(10);
            old_row = null;
            foreach (model.all_rows[i]) begin
                if (model.all_rows[i].closed && !model.all_rows[i].queued && old_row == null) begin
                    old_row = model.all_rows[i];
                end
            end
            old_number = (old_row != null) ? old_row.number : 0;
            note($sformatf("reset_sb: %0d elements still queued at the lanes",
                           lanes[0].queue.size() + lanes[1].queue.size() + lanes[2].queue.size() + lanes[3].queue.size()));
            feeder_on = 1'b0;
            @(posedge clk_sb);
            #0.2;
            assert_core_reset();
            repeat (12) @(posedge clk_sb);

            // traffic, a request for a removed row and a register read wait through the release
            start_reset_traffic(24);
            feeder_on = 1'b0;
            queue_request(0, null, old_number, 0);
            fork
                reg_expect(REG_RING_SIZE, 32'd10, "reset_sb: register read made across the release");
            join_none
            repeat (12) @(posedge clk_sb);
            #0.3;
            set_reset("rst_sb_n", 1'b1);
            sb_release_time = $realtime;
            sb_release_seen = 1'b1;
            ring_size = 10;
            ring_base_bytes = '0;
            wait_sb(SWEEP_CYCLES + 40);
            sb_release_seen = 1'b0;
            feeder_on = 1'b1;
            wait fork;
            reg_expect(REG_CTRL, 32'd1, "reset_sb: CTRL back to its reset value");
            wait_lanes(60);
            drain_rows(60);

            // Repeat the core reset in test mode with the lanes busy. The pin then drives both sides of every
            // ingress FIFO directly, so ready must fall at once and the rows sent after the release must be whole.
            start_reset_traffic(16);
            wait_sb(150);
            @(posedge clk_sb);
            #0.2;
            note("test_mode raised");
            want_test_mode = 1'b1;
            repeat (2) @(posedge clk_sb);
            feeder_on = 1'b0;
            #0.2;
            assert_core_reset();
            repeat (12) @(posedge clk_sb);
            #0.3;
            set_reset("rst_sb_n", 1'b1);
            sb_release_time = $realtime;
            sb_release_seen = 1'b1;

            // Leave test mode only once every synchronizer of rst_sb_n has let go
            repeat (4) @(posedge clk_ring);
            #0.2;
            note("test_mode lowered");
            want_test_mode = 1'b0;
            wait_sb(SWEEP_CYCLES + 40);
            sb_release_seen = 1'b0;
            start_reset_traffic(16);
            wait_lanes(60);
            drain_rows(60);
        endtask

        task run_reset_rec();
            row_model fresh[$];
            int slow;
            slow = push_slow_row();
            start_reset_traffic(60);
            foreach (ports[p]) begin
                ports[p].ready_percent = 60;
            end
            read_write_front(3, slow);
            wait_sb(150);
            @(posedge clk_rec);
            #0.5;
            set_reset("rst_rec_n", 1'b0);
            feeder_on = 1'b0;
            foreach (ports[p]) begin
                clear_requests(p, 1'b0);
            end
            repeat (5) @(posedge clk_rec);

            // requests presented through the release: the abandoned row, then fresh rows
            fresh.push_back(row_of(slow));
            foreach (model.all_rows[i]) begin
                if (eligible(model.all_rows[i]) && fresh.size() < 4) begin
                    fresh.push_back(model.all_rows[i]);
                end
            end
            if (!fresh[0].resolved) begin
                fail($sformatf("reset_rec: %s had no elements out before the reset", fresh[0].name()));
            end
            foreach (fresh[i]) begin
                queue_request(i, fresh[i], 0, 0);
            end
            repeat (5) @(posedge clk_rec);
            #0.7;
            set_reset("rst_rec_n", 1'b1);
            foreach (ports[p]) begin
                ports[p].ready_percent = 90;
                ports[p].release_pending = 1'b1;
                ports[p].release_edges = 0;
            end
            lanes[0].gap_percent = 0;
            wait_sb(100);
            feeder_on = 1'b1;
            wait_lanes(60);
            drain_rows(60);
        endtask

        task run_reset_ring();
            bit [31:0] result;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_1C12);
            reg_write(REG_CTRL, 32'h1);
            start_reset_traffic(60);
            wait_rows_out(8);

            // a request frame cut by the reset
            ring_frame_send({1'b1, 1'b0, 1'b0, 5'(NODE_ID)}, REG_ID, 32'h0, 1'b1);
            repeat (3) @(posedge clk_ring);
            #3.1;
            ring_forward_check = 1'b0;
            set_reset("rst_ring_n", 1'b0);
            repeat (5) @(posedge clk_ring);
            #4.4;
            set_reset("rst_ring_n", 1'b1);
            ring_send.delete();
            ring_send_own.delete();
            ring_responses.delete();

            // first cycle after release
            reg_expect(REG_WATERMARK, 32'h0000_1C12, "reset_ring: WATERMARK kept");
            ring_forward_check = 1'b1;
            reg_expect(REG_ID, 32'h5B0F_0001, "reset_ring: ID");
            wait_lanes(60);
            drain_rows(60);
            reg_read(REG_STATUS, result);
            if (result != 32'h0) begin
                fail($sformatf("reset_ring: STATUS %08h after clean traffic", result));
            end

            // frames whose header is sampled at the first edge after the release
            ring_release_frame("read of ID", {1'b1, 1'b0, 1'b0, 5'(NODE_ID)}, REG_ID, 32'h0, 1'b1,
                               '{8'hC3, 8'h00, 8'h5B, 8'h0F, 8'h00, 8'h01});
            ring_release_frame("frame for node 9", 8'h89, 8'h10, 32'h5A5A_5A5A, 1'b0,
                               '{8'h89, 8'h10, 8'h5A, 8'h5A, 8'h5A, 8'h5A});
            reg_expect(REG_WATERMARK, 32'h0000_1C12, "reset_ring: WATERMARK kept");
        endtask

        // Hold rst_ring_n low for 7 clk_ring edges and release it so that the frame's header is sampled at the
        // next edge. A frame for another node must leave two edges later, and a request for this node must be
        // answered with exactly the expected frame.
        task ring_release_frame(string what, bit [7:0] header, bit [7:0] address, bit [31:0] data, bit own,
                                bit [7:0] expected[6]);
            int first;
            int headers;
            string bytes;
            @(posedge clk_ring);
            #3.1;
            ring_forward_check = 1'b0;
            set_reset("rst_ring_n", 1'b0);
            repeat (6) @(posedge clk_ring);
            #1.0;
            ring_frame_send(header, address, data, own);
            @(posedge clk_ring);
            #4.4;
            set_reset("rst_ring_n", 1'b1);
            ring_captured.delete();
            ring_capture_on = 1'b1;
            ring_forward_check = 1'b1;
            repeat (80) @(posedge clk_ring);
            ring_capture_on = 1'b0;
            ring_responses.delete();

            // headers seen on ring_out from the first edge after the release
            first = -1;
            headers = 0;
            foreach (ring_captured[i]) begin
                if (ring_captured[i][7]) begin
                    headers++;
                    if (first < 0) begin
                        first = i;
                    end
                end
            end
            bytes = "";
            for (int i = 2; i < 8; i++) begin
                bytes = {bytes, $sformatf(" %02h", ring_captured[i])};
            end
            if (first < 0 || first + 6 > ring_captured.size()) begin
                fail($sformatf("reset_ring: %s with its header at the first edge: no header on ring_out in 80 clk_ring cycles (edges 3 to 8:%s)",
                               what, bytes));
                return;
            end
            bytes = "";
            for (int i = 0; i < 6; i++) begin
                bytes = {bytes, $sformatf(" %02h", ring_captured[first + i])};
            end
            note($sformatf("reset_ring: %s with its header at the first edge: ring_out%s from edge %0d", what, bytes,
                           first + 1));
            if (!own && first != 2) begin
                fail($sformatf("reset_ring: %s left at edge %0d after the release, not 3", what, first + 1));
            end
            for (int i = 0; i < 6; i++) begin
                if (ring_captured[first + i] != expected[i]) begin
                    fail($sformatf("reset_ring: %s byte %0d is %02h, expected %02h", what, i,
                                   ring_captured[first + i], expected[i]));
                end
            end
            if (headers != 1) begin
                fail($sformatf("reset_ring: %s gave %0d header bytes on ring_out, expected 1", what, headers));
            end
        endtask

        // Requests that meet on one row
        task run_collide();
            int serials[$];
            row_model row;
            int first;
            for (int i = 0; i < 8; i++) begin
                serials.push_back(push_row(i % 4, $urandom_range(10, 4), STYLE_WORKLOAD));
            end
            serials.push_back(push_edge_row(0));
            wait_lanes(40);
            wait_sb(200);
            foreach (ports[p]) begin
                ports[p].ready_percent = 70;
            end

            note("collide: ports 1 and 2 ask for one row on the same edge");
            row = row_of(serials[0]);
            queue_request(1, row, 0, 0);
            queue_request(2, row, 0, 0);
            wait_ports(40);

            note("collide: all four ports ask for one row on the same edge");
            row = row_of(serials[1]);
            for (int p = 0; p < 4; p++) begin
                queue_request(p, row, 0, 0);
            end
            wait_ports(40);

            note("collide: one port asks twice for a row");
            row = row_of(serials[2]);
            queue_request(0, row, 0, 0);
            queue_request(0, row, 0, 0);
            wait_ports(40);

            note("collide: a second port asks while the row is being read");
            row = row_of(serials[8]);
            ports[3].ready_percent = 20;
            queue_request(3, row, 0, 0);
            wait_sb(60);
            queue_request(1, row, 0, 0);
            wait_ports(40);
            ports[3].ready_percent = 70;

            note("collide: requests for consumed and never-written rows");
            queue_request(2, null, row_of(serials[0]).number, 0);
            queue_request(3, null, 200, 0);
            queue_request(1, null, 255, 0);
            wait_ports(40);

            note("collide: a port reads a row at its write front");
            lanes[1].gap_percent = 75;
            serials.push_back(push_row(1, 12, STYLE_WORKLOAD));
            serials.push_back(push_row(1, 6, STYLE_LARGE));
            while (row_of(serials[9]) == null || !settled(row_of(serials[9]))) begin
                @(posedge clk_ed);
            end
            queue_request(2, row_of(serials[9]), 0, 0);
            while (row_of(serials[10]) == null || !settled(row_of(serials[10]))) begin
                @(posedge clk_ed);
            end
            queue_request(0, row_of(serials[10]), 0, 0);
            wait_lanes(40);
            wait_ports(40);
            lanes[1].gap_percent = 0;

            note("collide: remaining rows");
            for (int i = 3; i < 8; i++) begin
                queue_request(i % 4, row_of(serials[i]), 0, 0);
            end
            wait_ports(40);

            // A ROW_ABSENT take must leave no held row behind, or the row is refused once it is written.
            // Ports 0 to 2 stall rows on the lower engines, so that each engine in turn takes a number
            // that is not written yet.
            note("collide: every engine is asked for a row before it is written, then for the stored row");
            first = serial_next;
            for (int k = 0; k < 3; k++) begin
                serials.push_back(push_row(k, 12, STYLE_WORKLOAD));
            end
            wait_lanes(40);
            wait_sb(200);
            for (int k = 0; k < 3; k++) begin
                ports[k].hold = 1'b1;
                queue_request(k, row_of(first + k), 0, 0);
            end
            wait_sb(100);
            for (int k = 3; k >= 0; k--) begin
                queue_request(3, null, (first + 3 + k) % 256, 0);
                while (pending(3) != 0) begin
                    wait_sb(8);
                end
                if (k > 0) begin
                    ports[k - 1].hold = 1'b0;
                    while (pending(k - 1) != 0) begin
                        wait_sb(8);
                    end
                end
            end
            for (int k = 0; k < 4; k++) begin
                serials.push_back(push_row(k, 6, STYLE_WORKLOAD));
            end
            wait_lanes(40);
            wait_sb(200);
            for (int k = 0; k < 4; k++) begin
                queue_request(k, row_of(first + 3 + k), 0, 0);
            end
            wait_ports(40);

            note("collide: every port holds two requests and is offered a third");
            first = serials.size();
            for (int i = 0; i < 12; i++) begin
                serials.push_back(push_row(i % 4, 8, STYLE_WORKLOAD));
            end
            wait_lanes(40);
            wait_sb(200);
            foreach (ports[p]) begin
                ports[p].hold = 1'b1;
                for (int k = 0; k < 3; k++) begin
                    queue_request(p, row_of(serials[first + p + 4 * k]), 0, 0);
                end
            end
            wait_sb(300);
            foreach (ports[p]) begin
                if (ports[p].requests.size() != 1 || ports[p].outstanding.size() != 2) begin
                    fail($sformatf("refill%0d holds %0d requests with its receiver stopped, expected 2",
                                   p, ports[p].outstanding.size()));
                end
                ports[p].hold = 1'b0;
            end
            wait_ports(40);

            note("collide: pairs of ports ask for one row while rows are written and evicted");
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_2080);
            reg_write(REG_CTRL, 32'h1);
            foreach (ports[k]) begin
                ports[k].ready_percent = 80;
            end
            collide_pairs("ports 1 and 3 on one edge, port 0 stalled", '{0}, '{1}, 3, 0, 24);
            collide_pairs("ports 1 and 2 on one edge, ports 0 and 3 stalled", '{0, 3}, '{1}, 2, 0, 24);
            collide_pairs("port 1 an edge after port 0, 2 or 3", '{}, '{0, 2, 3}, 1, 1, 40);
            wait_lanes(40);
            wait_ports(40);
            row_start_under_load(PROBE_ROWS);
        endtask

        // Short rows on lane 0, each asked for on port 0 once 64 clk_sb have passed since its ROW_START was
        // accepted. Meanwhile ports 1 to 3 ask back to back for absent rows, the eviction scan runs all the
        // time, and lanes 1 to 3 each hold a ROW_START that waits for its number in front of a long row.
        task row_start_under_load(int probes);
            int held[$];
            int absent_first;
            int absent_next;
            int absent_count;
            int serial;
            row_model probe;
            bit busy;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_20FF);
            reg_write(REG_CTRL, 32'h1);
            foreach (ports[p]) begin
                ports[p].ready_percent = 100;
            end

            // rows left unread, then the next use of each number
            for (int l = 1; l < 4; l++) begin
                held.push_back(push_row(l, 2, STYLE_WORKLOAD));
            end
            wait_lanes(20);
            for (int l = 1; l < 4; l++) begin
                pushing_serial = held[l - 1] + 256;
                push_element(l, TAG_ROW_START, {16'h0, 8'((pushing_serial / rows_per_frame) % 256),
                                                8'(pushing_serial % 256)});
                for (int b = 0; b < 20; b++) begin
                    push_block(l, 16, STYLE_FLOOR);
                end
                push_element(l, TAG_ROW_END, 32'h0);
            end

            // numbers well ahead of any row written in this test
            absent_first = serial_next + 100;
            absent_next = 0;
            absent_count = 0;
            busy = 1'b1;
            note($sformatf("collide: %0d short rows asked for 64 clk_sb after their ROW_START under load", probes));
            fork
                while (busy) begin
                    @(posedge clk_rec);
                    for (int p = 1; p < 4; p++) begin
                        if (ports[p].requests.size() < 2) begin
                            queue_request(p, null, (absent_first + absent_next) % 256, 0);
                            absent_next = (absent_next + 1) % 56;
                            absent_count++;
                        end
                    end
                end
                begin
                    wait_sb(200);
                    for (int k = 0; k < probes; k++) begin
                        while (!lane_idle(0) || $realtime - lanes[0].last_accept < 100.0 * period_ns) begin
                            wait_sb(4);
                        end
                        serial = push_row(0, $urandom_range(2, 1), STYLE_WORKLOAD);
                        while (row_of(serial) == null) begin
                            @(posedge clk_ed);
                        end
                        probe = row_of(serial);
                        while ($realtime - probe.start_time < 62.0 * period_ns) begin
                            @(posedge clk_sb);
                        end
                        #0.1;
                        queue_request(0, probe, 0, 0);
                        ports[0].requests[$].firm = 1'b1;
                        while (!probe.resolved) begin
                            wait_sb(4);
                        end
                        wait_sb($urandom_range(60, 20));
                    end
                    busy = 1'b0;
                end
            join
            wait_ports(40);
            note($sformatf("collide: %0d requests for absent rows", absent_count));

            // free the numbers, so the waiting rows open and are read
            foreach (held[k]) begin
                queue_request(k + 1, row_of(held[k]), 0, 0);
            end
            wait_ports(40);
            feeder_own_lane = 1'b0;
            feeder_random = 1'b0;
            feeder_delay_cycles = 0;
            feeder_on = 1'b1;
            wait_lanes(40);
            drain_rows(40);
            feeder_on = 1'b0;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_2080);
            reg_write(REG_CTRL, 32'h1);
        endtask

        // Two idle ports ask for one row, many times over, while bursts of short rows keep the row index busy
        // with writes that hold off the first take for a cycle or two. That is when a second take for the
        // row would reach the row index. Stalled ports keep the lower engines busy, so that each pair lands
        // on the engines asked for.
        task collide_pairs(string label, int stalled[$], int firsts[$], int second, int spacing, int count);
            row_model row;
            row_model blocker;
            int p;
            int pairs;
            int first;
            bit unread;
            realtime start;

            // Long rows for the stalled ports come first. Every later number stays in use until they are
            // read, so each set of pairs stays well inside the 256 numbers.
            note($sformatf("collide: %s", label));
            start = $realtime;
            first = serial_next;
            foreach (stalled[k]) begin
                void'(push_row(k, 24, STYLE_WORKLOAD));
            end
            foreach (stalled[k]) begin
                blocker = null;
                while (blocker == null && $realtime - start < 10000.0) begin
                    foreach (model.all_rows[i]) begin
                        if (blocker == null && model.all_rows[i].serial >= first && eligible(model.all_rows[i])) begin
                            blocker = model.all_rows[i];
                        end
                    end
                    wait_sb(16);
                end
                if (blocker == null) begin
                    fail("collide: no long row to stall a port on");
                    return;
                end
                ports[stalled[k]].hold = 1'b1;
                queue_request(stalled[k], blocker, 0, 0);
                wait_sb(60);
            end

            pairs = 0;
            while (pairs < count) begin
                if ($realtime - start > 40000.0) begin
                    fail($sformatf("collide: %0d of %0d pairs within 40 us", pairs, count));
                    break;
                end

                // push a burst of short rows
                first = serial_next;
                for (int i = 0; i < 64; i++) begin
                    void'(push_row(i % 4, $urandom_range(1, 0), STYLE_WORKLOAD, $urandom_range(3, 0)));
                end

                // pair up while the burst is written
                while (pairs < count && !(lane_idle(0) && lane_idle(1) && lane_idle(2) && lane_idle(3))) begin
                    p = firsts[$urandom_range(firsts.size() - 1, 0)];
                    row = null;
                    foreach (model.all_rows[i]) begin
                        if (row == null && model.all_rows[i].serial >= first && eligible(model.all_rows[i])) begin
                            row = model.all_rows[i];
                        end
                    end
                    if (row == null || pending(p) != 0 || pending(second) != 0) begin
                        wait_sb(2);
                        continue;
                    end

                    // queue away from the clock edges, so each request is presented at the next clk_rec edge
                    wait_sb($urandom_range(3, 0));
                    #0.1;
                    queue_request(p, row, 0, 0);
                    repeat (spacing) begin
                        @(posedge clk_rec);
                        #0.1;
                    end
                    queue_request(second, row, 0, 0);
                    pairs++;
                end

                // read the rest of the burst on the ports that are not stalled
                unread = 1'b1;
                while (unread && $realtime - start < 40000.0) begin
                    unread = 1'b0;
                    foreach (model.all_rows[i]) begin
                        if (model.all_rows[i].serial >= first && !model.all_rows[i].resolved) begin
                            unread = 1'b1;
                        end
                    end
                    for (int k = 0; k < 4; k++) begin
                        if (ports[k].hold || pending(k) != 0) begin
                            continue;
                        end
                        foreach (model.all_rows[i]) begin
                            if (pending(k) == 0 && model.all_rows[i].serial >= first && eligible(model.all_rows[i])) begin
                                queue_request(k, model.all_rows[i], 0, 0);
                            end
                        end
                    end
                    wait_sb(8);
                end
                if (unread) begin
                    fail("collide: rows of a burst still unread after 40 us");
                    break;
                end
            end
            note($sformatf("collide: %0d pairs", pairs));
            foreach (stalled[k]) begin
                ports[stalled[k]].hold = 1'b0;
            end
            wait_ports(40);
        endtask

        // Error responses from DRAM
        task run_axi_error();
            int serial;
            int first;
            row_model row;
            bit [31:0] result;
            reg_write(REG_CTRL, 32'h0);
            reg_write(REG_WATERMARK, 32'h0000_2080);
            reg_write(REG_CTRL, 32'h1);

            note("axi_error: SLVERR on the second write burst of one row");
            write_error_skip = 1;
            write_errors = 1;
            serial = push_row(0, 24, STYLE_LARGE);
            wait_lanes(40);
            wait_sb(200);
            wait_axi_idle(200);
            row = row_of(serial);
            row.bad = 1'b1;
            if (row.segments() < 3) begin
                fail($sformatf("axi_error: row has %0d segments, too few for the test", row.segments()));
            end
            reg_expect(REG_STATUS, 32'h0000_0002, "axi_error: STATUS after a write error");
            request_and_wait(0, row);
            reg_write(REG_STATUS, 32'h0000_0005);
            reg_expect(REG_STATUS, 32'h0000_0002, "axi_error: STATUS after clearing other bits");
            reg_write(REG_STATUS, 32'h0000_0002);
            reg_expect(REG_STATUS, 32'h0000_0000, "axi_error: STATUS cleared");

            note("axi_error: DECERR on the first read burst of an evicted row");
            serial = push_row(1, 24, STYLE_LARGE);
            wait_lanes(40);
            wait_sb(200);
            wait_axi_idle(400);
            row = row_of(serial);
            row.bad = 1'b1;
            read_error_skip = 0;
            read_errors = 1;
            axi_reads = 0;
            request_and_wait(1, row);
            if (axi_reads == 0) begin
                fail("axi_error: the evicted row was not read from the ring");
            end
            reg_expect(REG_STATUS, 32'h0000_0004, "axi_error: STATUS after a read error");
            reg_write(REG_STATUS, 32'h0000_0004);
            reg_expect(REG_STATUS, 32'h0000_0000, "axi_error: STATUS cleared");

            note("axi_error: clean row afterwards");
            read_errors = 0;
            serial = push_row(2, 16, STYLE_LARGE);
            wait_lanes(40);
            wait_sb(200);
            wait_axi_idle(400);
            request_and_wait(2, row_of(serial));
            reg_expect(REG_STATUS, 32'h0000_0000, "axi_error: STATUS after a clean row");

            // Each engine then reads ring segments through all four fill slots, follows the links
            // of the segments still on chip, and waits at the write front.
            note("axi_error: four rows read at their write fronts while written segments are evicted");
            first = serial_next;
            foreach (lanes[l]) begin
                lanes[l].gap_percent = 60;
                void'(push_row(l, 20, STYLE_LARGE, 60));
            end
            foreach (lanes[l]) begin
                row = row_of(first + l);
                while (row == null || row.bits < 10 * SEGMENT_BITS || !settled(row)) begin
                    if (lane_idle(l)) begin
                        fail($sformatf("axi_error: lane %0d row ended before ten segments", l));
                        break;
                    end
                    wait_sb(16);
                    row = row_of(first + l);
                end
            end
            wait_sb(100);
            axi_reads = 0;
            foreach (ports[p]) begin
                queue_request(p, row_of(first + p), 0, 0);
            end
            wait_lanes(60);
            foreach (lanes[l]) begin
                lanes[l].gap_percent = 0;
            end
            wait_ports(40);
            note($sformatf("axi_error: %0d ring reads for the four rows", axi_reads));
            if (axi_reads < 16) begin
                fail("axi_error: too few ring reads for four rows read at their write fronts");
            end
        endtask

        // Register map over the ring
        task run_ring_regs();
            int serials[$];
            int expected_free;
            int accepted_before;
            int outstanding;
            row_model row;

            note("ring_regs: reset values");
            reg_expect(REG_ID, 32'h5B0F_0001, "ID");
            reg_expect(REG_CTRL, 32'h0000_0001, "CTRL");
            reg_expect(REG_RING_BASE, 32'h0, "RING_BASE");
            reg_expect(REG_RING_SIZE, 32'h0000_000A, "RING_SIZE");
            reg_expect(REG_WATERMARK, 32'h0000_2010, "WATERMARK");
            reg_expect(REG_STATUS, 32'h0, "STATUS");
            reg_expect(REG_FREE_SEGS, 32'h0000_0080, "FREE_SEGS");
            reg_expect(REG_ROWS_SERVED, 32'h0, "ROWS_SERVED");
            reg_expect(8'h20, 32'h0, "unmapped 0x20");
            reg_expect(8'hFC, 32'h0, "unmapped 0xFC");

            note("ring_regs: frames for other nodes pass through");
            ring_frame_send(8'h85, 8'h10, 32'hDEAD_BEEF, 1'b0);
            ring_frame_send(8'hE7, 8'h04, 32'h0123_4567, 1'b0);
            ring_frame_send(8'hA3 ^ 8'h01, 8'h08, 32'h8080_8080, 1'b0);
            repeat (30) @(posedge clk_ring);

            note("ring_regs: configuration is ignored while enabled");
            reg_write(REG_RING_BASE, 32'h1234_5000);
            reg_write(REG_RING_SIZE, 32'd5);
            reg_write(REG_WATERMARK, 32'h0000_1508);
            reg_expect(REG_RING_BASE, 32'h0, "RING_BASE while enabled");
            reg_expect(REG_RING_SIZE, 32'd10, "RING_SIZE while enabled");
            reg_expect(REG_WATERMARK, 32'h0000_2010, "WATERMARK while enabled");
            reg_write(REG_ID, 32'h0);
            reg_expect(REG_ID, 32'h5B0F_0001, "ID after a write");
            reg_write(8'h24, 32'hFFFF_FFFF);
            reg_expect(8'h24, 32'h0, "unmapped 0x24 after a write");

            note("ring_regs: configuration while disabled");
            reg_write(REG_CTRL, 32'hFFFF_FFFE);
            reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
            reg_write(REG_RING_BASE, 32'h00A5_A000);
            reg_expect(REG_RING_BASE, 32'h00A5_A000, "RING_BASE while disabled");
            reg_write(REG_RING_SIZE, 32'd17);
            reg_expect(REG_RING_SIZE, 32'd10, "RING_SIZE 17 ignored");
            reg_write(REG_RING_SIZE, 32'd1);
            reg_expect(REG_RING_SIZE, 32'd10, "RING_SIZE 1 ignored");
            reg_write(REG_RING_SIZE, 32'd7);
            reg_expect(REG_RING_SIZE, 32'd7, "RING_SIZE while disabled");
            reg_write(REG_WATERMARK, 32'hFFFF_2418);
            reg_expect(REG_WATERMARK, 32'h0000_2418, "WATERMARK while disabled");
            reg_write(REG_WATERMARK, 32'h0000_2010);

            note("ring_regs: nothing is taken while disabled");
            serials.push_back(push_row(2, 5, STYLE_WORKLOAD));
            queue_request(3, null, 77, 0);
            wait_sb(400);
            if (model.lane_accepted[2] != 0) begin
                fail("ring_regs: ingress accepted an element while CTRL.ENABLE = 0");
            end
            if (ports[3].requests.size() != 1) begin
                fail("ring_regs: refill3 accepted a request while CTRL.ENABLE = 0");
            end
            reg_write(REG_CTRL, 32'h1);
            wait_lanes(20);
            wait_ports(20);

            note("ring_regs: protocol errors");
            pushing_serial = serial_next;
            serial_next++;
            serials.push_back(pushing_serial);
            push_element(3, TAG_ROW_START, {16'h0, 8'h00, 8'(pushing_serial % 256)});
            push_element(3, 8'h09, 32'h1234);
            push_element(3, TAG_EOB, 32'h0);
            push_element(3, TAG_MODE_LO, 32'h1111_2222);
            push_element(3, TAG_MODE_HI, 32'h3333_4444);
            push_element(3, TAG_LEVEL, 32'd40000);
            push_element(3, TAG_LEVEL, -32'sd1);
            push_element(3, TAG_LEVEL, -32'sd40000);
            push_element(3, TAG_ROW_ABSENT, 32'h5);
            push_element(3, TAG_LEVEL, 32'h0001_0000);
            push_element(3, TAG_EOB, 32'h0);
            push_element(3, TAG_MODE_HI, 32'h5555_6666);
            push_element(3, TAG_LEVEL, 32'd3);
            push_element(3, TAG_MODE_LO, 32'h7777_8888);
            push_element(3, TAG_MODE_HI, 32'h9999_AAAA);
            push_element(3, TAG_EOB, 32'h0);
            push_element(3, TAG_ROW_END, 32'h0);
            wait_lanes(20);
            wait_sb(200);
            reg_expect(REG_STATUS, 32'h0000_0001, "STATUS after protocol errors");
            reg_write(REG_STATUS, 32'h0000_0000);
            reg_expect(REG_STATUS, 32'h0000_0001, "STATUS after writing 0");

            note("ring_regs: clean rows, then FREE_SEGS and ROWS_SERVED");
            serials.push_back(push_row(0, 40, STYLE_LARGE));
            serials.push_back(push_row(1, 30, STYLE_WORKLOAD));
            wait_lanes(20);
            wait_sb(300);
            wait_axi_idle(100);
            expected_free = 128;
            foreach (serials[i]) begin
                row = row_of(serials[i]);
                expected_free -= row.segments();
            end
            reg_expect(REG_FREE_SEGS, expected_free, "FREE_SEGS with rows stored");
            foreach (serials[i]) begin
                request_and_wait(i % 4, row_of(serials[i]));
            end
            reg_write(REG_STATUS, 32'h0000_0001);
            reg_expect(REG_STATUS, 32'h0, "STATUS cleared");
            reg_expect(REG_ROWS_SERVED, serials.size(), "ROWS_SERVED");
            request_and_wait(2, null, 201);
            reg_expect(REG_ROWS_SERVED, serials.size(), "ROWS_SERVED after a ROW_ABSENT");
            wait_sb(200);
            reg_expect(REG_FREE_SEGS, 32'h0000_0080, "FREE_SEGS after every row was read");

            note("ring_regs: CTRL.ENABLE falls in mid-traffic");
            start_reset_traffic(40);
            wait_rows_out(serials.size() + 6);
            reg_write(REG_CTRL, 32'h0);
            feeder_on = 1'b0;
            repeat (12) @(posedge clk_ed);
            accepted_before = lanes[0].accepted + lanes[1].accepted + lanes[2].accepted + lanes[3].accepted;
            outstanding = 0;
            foreach (ports[p]) begin
                outstanding += ports[p].outstanding.size();
            end
            wait_sb(3000);
            if (lanes[0].accepted + lanes[1].accepted + lanes[2].accepted + lanes[3].accepted != accepted_before) begin
                fail("ring_regs: ingress still accepts 12 clk_ed cycles after CTRL.ENABLE fell");
            end
            foreach (ports[p]) begin
                if (ports[p].outstanding.size() != 0) begin
                    fail($sformatf("ring_regs: refill%0d did not finish row %0d (%0d elements out), accepted before CTRL.ENABLE fell",
                                   p, ports[p].outstanding[0].number, ports[p].outstanding[0].index));
                end
            end
            note($sformatf("ring_regs: %0d requests finished while disabled", outstanding));
            reg_write(REG_CTRL, 32'h1);
            feeder_on = 1'b1;
            wait_lanes(60);
            drain_rows(60);
        endtask

        // Wavefront consumers: row r ends only after row r-1
        task run_wavefront();
            row_model rows[12];
            int serials[12];
            for (int i = 0; i < 12; i++) begin
                serials[i] = push_row(i % 4, $urandom_range(14, 8), STYLE_WORKLOAD);
            end
            wait_lanes(40);
            wait_sb(200);
            for (int i = 0; i < 12; i++) begin
                rows[i] = row_of(serials[i]);
            end
            foreach (ports[p]) begin
                ports[p].wave_enable = 1'b1;
                ports[p].ready_percent = 90;
            end
            for (int p = 0; p < 4; p++) begin
                queue_request(p, rows[p], 0, 0);
            end
            wait_ports(40);

            note("wavefront: port 0 late with row 4 while ports 1 and 2 hold rows 5, 9 and 6, 10");
            queue_request(1, rows[5], 0, 0);
            queue_request(1, rows[9], 0, 0);
            queue_request(2, rows[6], 0, 0);
            queue_request(2, rows[10], 0, 0);
            queue_request(3, rows[7], 0, 0);
            queue_request(3, rows[11], 0, 0);
            wait_sb(400);
            queue_request(0, rows[4], 0, 0);
            queue_request(0, rows[8], 0, 0);
            wait_ports(40);
        endtask

        // Nothing at the ports that can keep an SRAM busy
        function bit block_quiet();
            if (!(rst_sb_n && rst_rec_n && rst_ed_n && rst_ring_n)) begin
                return 1'b0;
            end
            for (int i = 0; i < 4; i++) begin
                if (!lane_idle(i) || pending(i) != 0 || req_valid[i]) begin
                    return 1'b0;
                end
            end
            return !(axi_awvalid || axi_wvalid || axi_arvalid || axi_rvalid || axi_bvalid) && aw_queue.size() == 0
                   && w_beats.size() == 0 && w_bursts.size() == 0 && b_queue.size() == 0 && r_queue.size() == 0;
        endfunction

        // Watch the SRAM enables once the ports have been quiet for IDLE_CYCLES, which covers a reclaim of 256
        // rows at two cycles each. Eviction reads the row index while FREE_SEGS is below the low watermark,
        // even when it can free nothing, so the window is only opened above it.
        task idle_window(string where);
            bit [31:0] free_segments;
            bit [31:0] watermark;
            realtime start;
            if (error_count != 0) begin
                return;
            end
            if (sbuf_sram_probe::enables == 0) begin
                fail($sformatf("idle %s: the SRAM models have counted no enable, so the checks cannot judge", where));
                return;
            end
            reg_read(REG_FREE_SEGS, free_segments);
            reg_read(REG_WATERMARK, watermark);
            if (free_segments < watermark[7:0]) begin
                fail($sformatf("idle %s: FREE_SEGS %0d below the low watermark %0d", where, free_segments,
                               watermark[7:0]));
                return;
            end
            note($sformatf("idle %s: FREE_SEGS %0d, waiting for %0d quiet cycles", where, free_segments, IDLE_CYCLES));
            idle_judged = 0;
            idle_watch = 1'b1;
            start = $realtime;
            while (idle_judged < IDLE_WATCH) begin
                @(posedge clk_sb);
                if ($realtime - start > 20000.0) begin
                    fail($sformatf("idle %s: the ports never went quiet", where));
                    break;
                end
            end
            idle_watch = 1'b0;
            note($sformatf("idle %s: no SRAM enabled in %0d cycles", where, idle_judged));
        endtask

        // Registers once every row is read: no segment is lost and every row is counted
        task final_checks();
            if (error_count != 0) begin
                return;
            end
            wait_axi_idle(200);
            wait_sb(200);
            reg_expect(REG_FREE_SEGS, 32'h0000_0080, "end of run: FREE_SEGS");
            reg_expect(REG_ROWS_SERVED, model.rows_delivered, "end of run: ROWS_SERVED");
            reg_expect(REG_STATUS, {29'h0, status_read_error, status_write_error, model.status_protocol},
                       "end of run: STATUS");
        endtask

        task finish_run();
            if (finishing) begin
                return;
            end
            finishing = 1'b1;
            for (int p = 0; p < 4; p++) begin
                note($sformatf("refill%0d: %0d rows, %0d elements", p, ports[p].rows, ports[p].elements));
            end
            if (error_count != 0) begin
                $display("BENCH FAIL %0d errors in %s", error_count, test_name);
            end else begin
                $display("BENCH PASS");
            end
            $finish;
        endtask
    endclass

    bench_steps steps = new();

    // Clocks

    // Make clk_rec in the same process as clk_sb, so both rising edges land in one time step.
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.9375;
        end
        #1;
        forever begin
            clk_sb = 1'b1;
            clk_rec = ~clk_rec;
            #(period_ns / 2.0);
            clk_sb = 1'b0;
            #(period_ns / 2.0);
        end
    end

    initial begin
        #1.3;
        forever begin
            clk_ed = 1'b1;
            #0.625;
            clk_ed = 1'b0;
            #0.625;
        end
    end

    initial begin
        #3.7;
        forever begin
            clk_ring = 1'b1;
            #5.0;
            clk_ring = 1'b0;
            #5.0;
        end
    end

    // Report progress every 8192 clk_sb cycles
    always @(posedge clk_sb) begin
        sb_cycles <= sb_cycles + 1;
        if (sb_cycles % 8192 == 8191 && checks_on) begin
            steps.note($sformatf("progress: accepted %0d %0d %0d %0d, rows out %0d %0d %0d %0d, bursts %0d written %0d read",
                                 lanes[0].accepted, lanes[1].accepted, lanes[2].accepted, lanes[3].accepted,
                                 ports[0].rows, ports[1].rows, ports[2].rows, ports[3].rows, axi_writes, axi_reads));
        end
    end

    // Check SRAM enables in reset and while idle. rst_sb rises after the second clk_sb edge with rst_sb_n low
    // and the wrapper registers take it at the third, so the macro pins are judged from the fourth edge on,
    // at power-on as well.
    always @(posedge clk_sb) begin
        if (!rst_sb_n) begin
            sb_reset_edges = sb_reset_edges + 1;
        end else begin
            if (sb_reset_edges != 0) begin
                steps.note($sformatf("reset: SRAM enables judged at %0d clk_sb edges with rst_sb_n low",
                                     sb_reset_edges - reset_judged_edge + 1));
            end
            sb_reset_edges = 0;
            reset_judged_edge = 4;
        end
    end

    always @(negedge clk_sb) begin
        longint unsigned enabled;
        enabled = sbuf_sram_probe::enables - enables_seen;
        enables_seen = sbuf_sram_probe::enables;
        if (sb_reset_edges >= reset_judged_edge && enabled != 0) begin
            steps.fail($sformatf("%s enabled while rst_sb_n is asserted", sbuf_sram_probe::last_macro));
        end
        if (idle_watch && quiet_cycles >= IDLE_CYCLES) begin
            idle_judged++;
            if (enabled != 0) begin
                steps.fail($sformatf("%s enabled after %0d quiet cycles", sbuf_sram_probe::last_macro, quiet_cycles));
            end
        end
        quiet_cycles = steps.block_quiet() ? quiet_cycles + 1 : 0;
    end

    // Move the reset pins and test_mode from this module every 0.1 ns. The simulator does not wake logic that
    // depends on a variable written from a class method, so the bench procedures only ask for a new level.
    // An early element is raised here too, one step after rst_ed_n has fallen at the soonest.

    initial begin
        forever begin
            #0.1;
            if (early_lane >= 0 && !rst_ed_n) begin
                ingress_valid[early_lane] = 1'b1;
                ingress_tag[early_lane] = early_element.tag;
                ingress_data[early_lane] = early_element.value;
                early_time = $realtime;
                early_lane = -1;
            end
            if (rst_sb_n != want_rst_sb_n) begin
                rst_sb_n = want_rst_sb_n;
            end
            if (rst_rec_n != want_rst_rec_n) begin
                rst_rec_n = want_rst_rec_n;
            end
            if (rst_ed_n != want_rst_ed_n) begin
                rst_ed_n = want_rst_ed_n;
                if (!rst_ed_n) begin
                    ed_fall_time = $realtime;
                end
            end
            if (rst_ring_n != want_rst_ring_n) begin
                rst_ring_n = want_rst_ring_n;
            end
            if (test_mode != want_test_mode) begin
                test_mode = want_test_mode;
            end
        end
    end

    // Ingress drivers (clk_ed)

    always @(posedge clk_ed) begin
        for (int l = 0; l < 4; l++) begin
            bit reset_now;
            bit taken;
            element_t head;
            int serial;
            reset_now = !rst_ed_n || !rst_sb_n;
            taken = 1'b0;

            // handshake
            // Ready still shows 1 at the first edge after rst_ed_n falls, and an element that transfers there is
            // kept like the ones before it. Elements taken after rst_sb_n falls are lost with the core.
            if (checks_on && ingress_valid[l] && ingress_ready[l] === 1'b1 && rst_sb_n) begin
                head = lanes[l].queue.pop_front();
                serial = lanes[l].serials.pop_front();
                if (head.tag != ingress_tag[l] || head.value != ingress_data[l]) begin
                    steps.fail($sformatf("lane %0d bench queue out of step", l));
                end
                model.ingress(l, head, $realtime, serial);
                lanes[l].accepted++;
                lanes[l].last_accept = $realtime;
                if (head.tag == TAG_ROW_START) begin
                    lanes[l].row_started = 1'b1;
                end
                if (head.tag == TAG_ROW_END) begin
                    lanes[l].row_started = 1'b0;
                end
                if (window_on) begin
                    window_ingress++;
                end
                taken = 1'b1;
            end

            // queue lost with the core
            if (!rst_sb_n && lanes[l].drop_at_core_reset) begin
                lanes[l].queue.delete();
                lanes[l].serials.delete();
                lanes[l].drop_at_core_reset = 1'b0;
            end

            // ready after a lane reset
            if (taken) begin
                lanes[l].release_pending = 1'b0;
            end
            lanes[l].release_edges++;
            if (checks_on && lanes[l].release_pending && lanes[l].release_edges > 8 && ingress_valid[l]) begin
                steps.fail($sformatf("ingress%0d_ready still low 8 clk_ed cycles after rst_ed_n release", l));
                lanes[l].release_pending = 1'b0;
            end

            // ready while in reset
            if (reset_now && checks_on) begin
                lanes[l].reset_edges++;
                if (lanes[l].reset_edges >= 4 && ingress_ready[l] !== 1'b0) begin
                    steps.fail($sformatf("ingress%0d_ready high while its reset is asserted", l));
                end
            end else begin
                lanes[l].reset_edges = 0;
            end
            if (checks_on && sb_release_seen && ingress_ready[l] === 1'b1
                && $realtime - sb_release_time < SWEEP_CYCLES * period_ns) begin
                steps.fail($sformatf("ingress%0d_ready high %0.1f ns after rst_sb_n release, before the row-index sweep can end",
                               l, $realtime - sb_release_time));
            end
            if (checks_on && $isunknown(ingress_ready[l])) begin
                steps.fail($sformatf("ingress%0d_ready unknown", l));
            end

            // A reset drops the rest of a row that was partly sent, so the lane restarts with a ROW_START.
            // The model closes the lane's open row after the last element taken, which may be this edge's.
            if (reset_now && !lanes[l].in_reset) begin
                lanes[l].in_reset = 1'b1;
                if (!rst_ed_n) begin
                    model.lane_flush(l, FIFO_WINDOW);
                end
                if (lanes[l].row_started) begin
                    while (lanes[l].queue.size() != 0 && lanes[l].queue[0].tag != TAG_ROW_START) begin
                        void'(lanes[l].queue.pop_front());
                        void'(lanes[l].serials.pop_front());
                    end
                    lanes[l].row_started = 1'b0;
                end
                taken = 1'b1;
            end
            if (!reset_now) begin
                lanes[l].in_reset = 1'b0;
            end

            // next element
            if (!ingress_valid[l] || taken) begin
                if (lanes[l].queue.size() != 0
                    && (lanes[l].gap_percent == 0 || $urandom_range(99, 0) >= lanes[l].gap_percent)) begin
                    ingress_valid[l] <= 1'b1;
                    ingress_tag[l] <= lanes[l].queue[0].tag;
                    ingress_data[l] <= lanes[l].queue[0].value;
                end else begin
                    ingress_valid[l] <= 1'b0;
                    ingress_tag[l] <= $urandom;
                    ingress_data[l] <= $urandom;
                end
            end
        end

        if (window_on) begin
            window_ed_cycles++;
        end
    end

    // Refill ports (clk_rec)

    always @(posedge clk_rec) begin
        for (int p = 0; p < 4; p++) begin
            bit reset_now;
            bit live;
            bit accepted;
            int count;
            stream_check check;
            request_t request;
            reset_now = !rst_rec_n || !rst_sb_n;
            accepted = 1'b0;

            // The port keeps working for a few clk_rec edges after a reset pin falls, until the
            // reset has crossed into clk_rec. Transfers in that time are real.
            live = !reset_now || ports[p].reset_edges < 3;

            // request handshake
            if (checks_on && live && req_valid[p] && req_ready[p] === 1'b1) begin
                if (ports[p].requests.size() == 0) begin
                    steps.fail($sformatf("refill%0d request accepted with none queued", p));
                    continue;
                end
                request = ports[p].requests[0];
                if (request.row != null) begin
                    check = model.request_row(request.row, p, $realtime);
                end else begin
                    check = model.request(request.number, p, $realtime);
                end
                check.unsettled = !request.firm && (opening_unknown || !steps.settled(check.row));
                if (request.firm && request.row != null) begin
                    steps.note($sformatf("refill%0d: request for %s accepted %0.1f clk_sb after its ROW_START", p,
                                         request.row.name(), ($realtime - request.row.start_time) / period_ns));
                    if ($realtime - request.row.start_time < 64.0 * period_ns) begin
                        steps.fail($sformatf("refill%0d: request for %s accepted early", p, request.row.name()));
                    end
                end
                ports[p].outstanding.push_back(check);
                // A port frees a request once its last element is in the port buffer (8 elements) or the
                // output register (2), so the bench can see a third request only while the oldest row has
                // no more than 10 elements left.
                if (ports[p].outstanding.size() == 3) begin
                    stream_check oldest;
                    oldest = ports[p].outstanding[0];
                    if (oldest.row != null && oldest.row.closed && !oldest.row.truncated_possible && !oldest.row.bad
                        && !oldest.absent_allowed() && oldest.row.stream.size() + 1 - oldest.index > 10) begin
                        steps.fail($sformatf("refill%0d accepted a third request with %0d elements of row %0d still to come",
                                             p, oldest.row.stream.size() + 1 - oldest.index, oldest.number));
                    end
                end
                if (ports[p].outstanding.size() > 3) begin
                    steps.fail($sformatf("refill%0d accepted a fourth outstanding request", p));
                end
                void'(ports[p].requests.pop_front());
                accepted = 1'b1;
                ports[p].gap = 0;
                ports[p].release_pending = 1'b0;
            end

            // beat presented at the previous edge unless it was held
            if (!ports[p].prev_valid_pending) begin
                ports[p].beat_presented = $realtime - 2.0 * period_ns;
            end

            // response beat
            if (checks_on && live && rsp_valid[p] != 2'b00 && rsp_ready[p]) begin
                if (rsp_valid[p] == 2'b10) begin
                    steps.fail($sformatf("refill%0d rsp_valid 2'b10", p));
                end
                count = (rsp_valid[p] == 2'b11) ? 2 : 1;
                for (int k = 0; k < count; k++) begin
                    steps.take_element(p, make_element(rsp_tag[p][8 * k +: 8], rsp_data[p][32 * k +: 32]),
                                 rsp_last[p] && k == count - 1);
                end
            end

            // held beat must not change
            if (checks_on && !reset_now && ports[p].prev_valid_pending) begin
                if (rsp_valid[p] != ports[p].prev_valid || rsp_last[p] != ports[p].prev_last
                    || rsp_tag[p] != ports[p].prev_tag || rsp_data[p] != ports[p].prev_data) begin
                    steps.fail($sformatf("refill%0d beat changed while rsp_ready was low", p));
                end
            end
            ports[p].prev_valid_pending = checks_on && !reset_now && rsp_valid[p] != 2'b00 && !rsp_ready[p];
            ports[p].prev_valid = rsp_valid[p];
            ports[p].prev_last = rsp_last[p];
            ports[p].prev_tag = rsp_tag[p];
            ports[p].prev_data = rsp_data[p];

            // outputs while in reset
            if (reset_now && checks_on) begin
                ports[p].reset_edges++;
                if (ports[p].reset_edges >= 4 && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 2'b00)) begin
                    steps.fail($sformatf("refill%0d req_ready or rsp_valid high while its reset is asserted", p));
                end
                if (ports[p].reset_edges == 3) begin
                    ports[p].in_reset = 1'b1;
                    while (ports[p].outstanding.size() != 0) begin
                        steps.note($sformatf("refill%0d drops row %0d after %0d of %0d elements", p,
                                             ports[p].outstanding[0].number, ports[p].outstanding[0].index,
                                             (ports[p].outstanding[0].row != null) ? ports[p].outstanding[0].row.stream.size() + 1 : 1));
                        model.abandoned(ports[p].outstanding[0], $realtime);
                        void'(ports[p].outstanding.pop_front());
                    end
                end
                ports[p].release_edges = 0;
            end else begin
                ports[p].in_reset = 1'b0;
                ports[p].reset_edges = 0;
                ports[p].release_edges++;
            end

            // req_ready after a refill reset
            if (checks_on && ports[p].release_pending && rst_sb_n && !sb_release_seen
                && ports[p].release_edges > 8 && req_valid[p] && !accepted) begin
                steps.fail($sformatf("refill%0d req_ready still low 8 clk_rec cycles after rst_rec_n release", p));
                ports[p].release_pending = 1'b0;
            end
            if (checks_on && sb_release_seen && req_ready[p] === 1'b1
                && $realtime - sb_release_time < SWEEP_CYCLES * period_ns) begin
                steps.fail($sformatf("refill%0d_req_ready high %0.1f ns after rst_sb_n release, before the row-index sweep can end",
                               p, $realtime - sb_release_time));
            end
            if (checks_on && ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]) || $isunknown(rsp_last[p]))) begin
                steps.fail($sformatf("refill%0d control output unknown", p));
            end

            // next request
            if (!req_valid[p] || accepted) begin
                if (ports[p].requests.size() != 0 && ports[p].gap >= ports[p].requests[0].delay) begin
                    req_valid[p] <= 1'b1;
                    req_row[p] <= ports[p].requests[0].number[7:0];
                end else begin
                    req_valid[p] <= 1'b0;
                    req_row[p] <= $urandom;
                end
            end
            ports[p].gap++;

            // receiver readiness
            if (ports[p].hold) begin
                rsp_ready[p] <= 1'b0;
            end else if (ports[p].wave_enable && steps.wave_blocked(p)) begin
                rsp_ready[p] <= 1'b0;
            end else if (ports[p].ready_percent < 100) begin
                rsp_ready[p] <= $urandom_range(99, 0) < ports[p].ready_percent;
            end else begin
                rsp_ready[p] <= 1'b1;
            end
        end
    end

    // Busy engines as seen at the ports
    always @(posedge clk_sb) begin
        if (window_on) begin
            for (int p = 0; p < 4; p++) begin
                if (ports[p].outstanding.size() != 0) begin
                    window_busy++;
                end
            end
        end
    end

    // Feeder: hands rows to the ports

    always @(negedge clk_rec) begin
        if (feeder_on && rec_cycles % 4 == 0) begin
            for (int p = 0; p < 4; p++) begin
                row_model choice;
                int seen;
                if (steps.pending(p) >= feeder_depth || ports[p].in_reset || ports[p].reserved) begin
                    continue;
                end
                choice = null;
                seen = 0;
                foreach (model.all_rows[i]) begin
                    row_model row;
                    row = model.all_rows[i];
                    if (feeder_own_lane && row.lane != p) begin
                        continue;
                    end
                    if (!steps.eligible(row)) begin
                        continue;
                    end
                    if (!feeder_random) begin
                        choice = row;
                        break;
                    end
                    seen++;
                    if ($urandom_range(seen - 1, 0) == 0) begin
                        choice = row;
                    end
                end
                if (choice != null) begin
                    steps.queue_request(p, choice, 0);
                end
            end
        end
        rec_cycles++;
    end

    //------------------------------------------------------------------
    // AXI slave with DRAM
    always @(posedge clk_sb) begin
        int lane;
        int slot;
        bit [39:0] beat_addr;
        if (!rst_sb_n) begin
            steps.dram_reset();
            status_write_error = 1'b0;
            status_read_error = 1'b0;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
            axi_arready <= 1'b0;
            aw_pending = 1'b0;
            w_pending = 1'b0;
            ar_pending = 1'b0;
            axi_reset_edges++;
            if (checks_on && axi_reset_edges >= 4
                && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0
                    || axi_bready !== 1'b0 || axi_rready !== 1'b0)) begin
                steps.fail("AXI valid or ready high while rst_sb_n is asserted");
            end
        end else if (checks_on) begin
            axi_reset_edges = 0;
            if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready})) begin
                steps.fail("AXI control output unknown");
            end

            // held requests
            if (aw_pending && (!axi_awvalid || axi_awaddr != aw_held)) begin
                steps.fail("AXI AW changed before awready");
            end
            if (w_pending && (!axi_wvalid || axi_wdata != w_held || axi_wlast != w_last_held)) begin
                steps.fail("AXI W changed before wready");
            end
            if (ar_pending && (!axi_arvalid || axi_araddr != ar_held)) begin
                steps.fail("AXI AR changed before arready");
            end

            // write address
            if (axi_awvalid && axi_awready) begin
                steps.check_address("write", axi_awaddr, axi_awlen, lane, slot);
                if (slot != lane_slot[lane]) begin
                    steps.fail($sformatf("AXI write to lane %0d slot %0d, expected slot %0d in production order",
                                   lane, slot, lane_slot[lane]));
                end
                lane_slot[lane] = (slot + 1) % (1 << ring_size);
                aw_queue.push_back(axi_awaddr);
                axi_last_activity = sb_cycles;
            end
            aw_pending = axi_awvalid && !axi_awready;
            aw_held = axi_awaddr;

            // write data
            if (axi_wvalid && axi_wready) begin
                w_beats.push_back(axi_wdata);
                if (axi_wlast != (w_beats.size() == 8)) begin
                    steps.fail($sformatf("AXI wlast %0d on beat %0d", axi_wlast, w_beats.size()));
                end
                if (axi_wlast || w_beats.size() == 8) begin
                    w_bursts.push_back(w_beats);
                    w_beats.delete();
                end
                axi_last_activity = sb_cycles;
            end
            w_pending = axi_wvalid && !axi_wready;
            w_held = axi_wdata;
            w_last_held = axi_wlast;

            // pair address and data into a response
            while (aw_queue.size() != 0 && w_bursts.size() != 0) begin
                burst_t burst;
                burst.addr = aw_queue.pop_front();
                burst.due = int'(sb_cycles) + $urandom_range(axi_latency_max, axi_latency_min);
                burst.resp = 2'b00;
                if (write_errors > 0) begin
                    if (write_error_skip > 0) begin
                        write_error_skip--;
                    end else begin
                        write_errors--;
                        burst.resp = 2'b10;
                        steps.note($sformatf("DRAM answers SLVERR to the write at %010h", burst.addr));
                    end
                end
                b_queue.push_back(burst);
                b_data.push_back(w_bursts.pop_front());
                axi_writes++;
            end

            // write response
            if (axi_bvalid && axi_bready) begin
                beat_addr = b_queue[0].addr;
                if (b_queue[0].resp != 2'b00) begin
                    status_write_error = 1'b1;
                end
                for (int i = 0; i < 8; i++) begin
                    if (b_queue[0].resp == 2'b00) begin
                        dram[beat_addr + 40'(32 * i)] = b_data[0][i];
                        dram_written[beat_addr + 40'(32 * i)] = 1'b1;
                    end else begin
                        dram[beat_addr + 40'(32 * i)] = {8{$urandom}};
                        dram_written.delete(beat_addr + 40'(32 * i));
                    end
                end
                void'(b_queue.pop_front());
                void'(b_data.pop_front());
                axi_last_activity = sb_cycles;
            end
            if (b_queue.size() != 0 && b_queue[0].due <= int'(sb_cycles)) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= b_queue[0].resp;
            end else begin
                axi_bvalid <= 1'b0;
                axi_bresp <= $urandom;
            end
            if (axi_bvalid && !axi_bready && b_queue.size() != 0) begin
                axi_bvalid <= 1'b1;
                axi_bresp <= axi_bresp;
            end

            // read address
            if (axi_arvalid && axi_arready) begin
                burst_t burst;
                steps.check_address("read", axi_araddr, axi_arlen, lane, slot);
                for (int i = 0; i < 8; i++) begin
                    if (!dram_written.exists(axi_araddr + 40'(32 * i))) begin
                        steps.fail($sformatf("AXI read of %010h (lane %0d slot %0d) before an OKAY write response",
                                       axi_araddr + 40'(32 * i), lane, slot));
                        break;
                    end
                end
                burst.addr = axi_araddr;
                burst.due = int'(sb_cycles) + $urandom_range(axi_latency_max, axi_latency_min);
                burst.resp = 2'b00;
                if (read_errors > 0) begin
                    if (read_error_skip > 0) begin
                        read_error_skip--;
                    end else begin
                        read_errors--;
                        burst.resp = 2'b11;
                        steps.note($sformatf("DRAM answers DECERR to the read at %010h", burst.addr));
                    end
                end
                r_queue.push_back(burst);
                axi_reads++;
                axi_last_activity = sb_cycles;
            end
            ar_pending = axi_arvalid && !axi_arready;
            ar_held = axi_araddr;

            // read data
            if (axi_rvalid && axi_rready) begin
                if (axi_rresp != 2'b00) begin
                    status_read_error = 1'b1;
                end
                r_beat++;
                if (r_beat == 8) begin
                    r_beat = 0;
                    void'(r_queue.pop_front());
                end
                axi_last_activity = sb_cycles;
            end
            if (axi_rvalid && !axi_rready) begin
                axi_rvalid <= 1'b1;
            end else if (r_queue.size() != 0 && r_queue[0].due <= int'(sb_cycles)
                         && (axi_ready_percent == 100 || $urandom_range(99, 0) < axi_ready_percent)) begin
                beat_addr = r_queue[0].addr + 40'(32 * r_beat);
                axi_rvalid <= 1'b1;
                axi_rdata <= dram.exists(beat_addr) ? dram[beat_addr] : {8{$urandom}};
                axi_rresp <= r_queue[0].resp;
                axi_rlast <= r_beat == 7;
            end else begin
                axi_rvalid <= 1'b0;
                axi_rdata <= {8{$urandom}};
                axi_rlast <= $urandom;
                axi_rresp <= $urandom;
            end

            // channel readiness
            axi_awready <= axi_ready_percent == 100 || $urandom_range(99, 0) < axi_ready_percent;
            axi_wready <= axi_ready_percent == 100 || $urandom_range(99, 0) < axi_ready_percent;
            axi_arready <= axi_ready_percent == 100 || $urandom_range(99, 0) < axi_ready_percent;
        end
    end

    //------------------------------------------------------------------
    // Ring master and forwarding check (clk_ring)
    always @(posedge clk_ring) begin
        bit [7:0] expected;
        bit reset_now;
        reset_now = !rst_ring_n;

        // forwarded bytes and response frames
        if (checks_on && !reset_now && ring_release_edges >= 3) begin
            expected = ring_in_own_history[1] ? 8'h00 : ring_in_history[1];
            if (ring_frame.size() != 0 || (ring_out[7] && ring_out != expected)) begin
                ring_frame.push_back(ring_out);
                if (ring_forward_check && ring_in_frame_history[1] && !ring_in_own_history[1]) begin
                    steps.fail($sformatf("ring byte %02h of a passing frame lost under a response", expected));
                end
                if (ring_frame.size() == 6) begin
                    frame_t frame;
                    frame.header = ring_frame[0];
                    frame.address = ring_frame[1];
                    frame.data = {ring_frame[2], ring_frame[3], ring_frame[4], ring_frame[5]};
                    if (frame.header[7:6] != 2'b11 || frame.header[4:0] != 5'(NODE_ID)) begin
                        steps.fail($sformatf("ring_out frame %02h %02h %08h is neither forwarded nor a response of node %0d",
                                       frame.header, frame.address, frame.data, NODE_ID));
                    end else begin
                        ring_responses.push_back(frame);
                    end
                    ring_frame.delete();
                end
            end else if (ring_forward_check && ring_out != expected) begin
                steps.fail($sformatf("ring_out %02h, expected %02h forwarded two cycles later", ring_out, expected));
            end
        end
        if (reset_now) begin
            ring_frame.delete();
            ring_release_edges = 0;
        end else begin
            ring_release_edges++;
        end

        if (ring_trace) begin
            $display("[%0.3f ns] ring_in %02h ring_out %02h own %0d", $realtime, ring_in, ring_out, ring_in_own);
        end
        if (ring_capture_on) begin
            ring_captured.push_back(ring_out);
        end

        // idle from the third clk_ring edge of the reset on
        if (checks_on && reset_now) begin
            ring_reset_edges++;
            if (ring_reset_edges >= 4 && ring_out !== 8'h00) begin
                steps.fail($sformatf("ring_out %02h while rst_ring_n is asserted", ring_out));
            end
        end else begin
            ring_reset_edges = 0;
        end
        if (checks_on && $isunknown(ring_out[7])) begin
            steps.fail("ring_out[7] unknown");
        end

        // next byte
        ring_in_history[1] = ring_in_history[0];
        ring_in_own_history[1] = ring_in_own_history[0];
        ring_in_frame_history[1] = ring_in_frame_history[0];
        ring_in_history[0] = ring_in;
        ring_in_own_history[0] = ring_in_own;
        ring_in_frame_history[0] = ring_in_frame;
        if (ring_send.size() != 0) begin
            ring_in <= ring_send.pop_front();
            ring_in_own <= ring_send_own.pop_front();
            ring_in_frame <= 1'b1;
        end else begin
            ring_in <= {1'b0, 7'($urandom)};
            ring_in_own <= 1'b0;
            ring_in_frame <= 1'b0;
        end
    end


    // Stop soon after the first error, so that mutants are judged quickly
    initial begin
        wait (error_count != 0);
        #200;
        steps.finish_run();
    end

    // Watchdog
    initial begin
        if (!$value$plusargs("limit_us=%f", limit_us)) begin
            limit_us = 120.0;
        end
        #(limit_us * 1000.0);
        steps.fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        steps.finish_run();
    end

    initial begin
        model = new();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        ring_trace = $test$plusargs("ring_trace");
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        steps.note($sformatf("run %s", test_name));
        steps.power_on_reset();
        case (test_name)
            "workload":   steps.run_workload();
            "latency":    steps.run_latency();
            "spill":      steps.run_spill();
            "large_row":  steps.run_large_row();
            "reset_ed":   steps.run_reset_ed();
            "reset_sb":   steps.run_reset_sb();
            "reset_rec":  steps.run_reset_rec();
            "reset_ring": steps.run_reset_ring();
            "collide":    steps.run_collide();
            "axi_error":  steps.run_axi_error();
            "ring_regs":  steps.run_ring_regs();
            "wavefront":  steps.run_wavefront();
            default:      steps.fail($sformatf("unknown run %s", test_name));
        endcase
        steps.wait_ports(20);
        steps.final_checks();
        steps.idle_window("at the end");
        steps.finish_run();
    end

endmodule
