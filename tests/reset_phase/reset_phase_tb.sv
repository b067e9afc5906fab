// Reset phase testbench

`timescale 1ns/1ps

// Bench names the model reaches for
`define DUT bench.dut
`define SHADOW shadow
`define WANT_RST_SB_N bench.want_rst_sb_n
`define WANT_RST_REC_N bench.want_rst_rec_n
`define WANT_RST_ED_N bench.want_rst_ed_n
`define WANT_RST_RING_N bench.want_rst_ring_n

// Metastability model
// A second copy of the block (the shadow) runs in lockstep with the bench's copy on the same inputs. The pin under
// test falls in the shadow HOLD_NS before the chosen instant and in the bench's copy SETUP_NS after it, so at a
// clock edge inside that window the two copies hold the values sampled before and after the change. Each such bit
// takes one of the two at random, and the shadow keeps the other one until the next edge of that clock, so the bit
// counts as unresolved for its whole cycle. At every edge in that cycle, of any clock, each flip-flop bit that
// depends on an unresolved bit takes the bench's or the shadow's value at random, on its own, so fanouts of one
// metastable register can disagree; that choice is final. Bits behind one clock gate share one choice. The table
// of flip-flops comes from the synthesized netlist, and it leaves out those of the pin's own clock that its reset
// holds and that feed nothing outside that clock. A port output whose outside logic the pin does not reset must
// never come from an unresolved bit.
module reset_phase_tb;

    localparam real SETUP_NS = 0.040;
    localparam real HOLD_NS = 0.020;

    sbuf_tb bench ();

    // Shadow copy on the same inputs
    logic shadow_rst_sb_n = 1'b0;
    logic shadow_rst_rec_n = 1'b0;
    logic shadow_rst_ed_n = 1'b0;
    logic shadow_rst_ring_n = 1'b0;

    wire         shadow_ingress_ready [4];
    wire  [39:0] shadow_axi_awaddr;
    wire  [7:0]  shadow_axi_awlen;
    wire         shadow_axi_awvalid;
    wire [255:0] shadow_axi_wdata;
    wire         shadow_axi_wlast;
    wire         shadow_axi_wvalid;
    wire         shadow_axi_bready;
    wire  [39:0] shadow_axi_araddr;
    wire  [7:0]  shadow_axi_arlen;
    wire         shadow_axi_arvalid;
    wire         shadow_axi_rready;
    wire         shadow_req_ready [4];
    wire  [63:0] shadow_rsp_data [4];
    wire  [15:0] shadow_rsp_tag [4];
    wire  [1:0]  shadow_rsp_valid [4];
    wire         shadow_rsp_last [4];
    wire  [7:0]  shadow_ring_out;
    wire  [15:0] shadow_scan_out;

    sbuf shadow (
        .clk_sb            (bench.clk_sb),
        .clk_rec           (bench.clk_rec),
        .clk_ed            (bench.clk_ed),
        .clk_ring          (bench.clk_ring),
        .rst_sb_n          (shadow_rst_sb_n),
        .rst_rec_n         (shadow_rst_rec_n),
        .rst_ed_n          (shadow_rst_ed_n),
        .rst_ring_n        (shadow_rst_ring_n),
        .ingress0_data     (bench.ingress_data[0]),
        .ingress0_tag      (bench.ingress_tag[0]),
        .ingress0_valid    (bench.ingress_valid[0]),
        .ingress0_ready    (shadow_ingress_ready[0]),
        .ingress1_data     (bench.ingress_data[1]),
        .ingress1_tag      (bench.ingress_tag[1]),
        .ingress1_valid    (bench.ingress_valid[1]),
        .ingress1_ready    (shadow_ingress_ready[1]),
        .ingress2_data     (bench.ingress_data[2]),
        .ingress2_tag      (bench.ingress_tag[2]),
        .ingress2_valid    (bench.ingress_valid[2]),
        .ingress2_ready    (shadow_ingress_ready[2]),
        .ingress3_data     (bench.ingress_data[3]),
        .ingress3_tag      (bench.ingress_tag[3]),
        .ingress3_valid    (bench.ingress_valid[3]),
        .ingress3_ready    (shadow_ingress_ready[3]),
        .axi_awaddr        (shadow_axi_awaddr),
        .axi_awlen         (shadow_axi_awlen),
        .axi_awvalid       (shadow_axi_awvalid),
        .axi_awready       (bench.axi_awready),
        .axi_wdata         (shadow_axi_wdata),
        .axi_wlast         (shadow_axi_wlast),
        .axi_wvalid        (shadow_axi_wvalid),
        .axi_wready        (bench.axi_wready),
        .axi_bresp         (bench.axi_bresp),
        .axi_bvalid        (bench.axi_bvalid),
        .axi_bready        (shadow_axi_bready),
        .axi_araddr        (shadow_axi_araddr),
        .axi_arlen         (shadow_axi_arlen),
        .axi_arvalid       (shadow_axi_arvalid),
        .axi_arready       (bench.axi_arready),
        .axi_rdata         (bench.axi_rdata),
        .axi_rresp         (bench.axi_rresp),
        .axi_rlast         (bench.axi_rlast),
        .axi_rvalid        (bench.axi_rvalid),
        .axi_rready        (shadow_axi_rready),
        .refill0_req_row   (bench.req_row[0]),
        .refill0_req_valid (bench.req_valid[0]),
        .refill0_req_ready (shadow_req_ready[0]),
        .refill0_rsp_data  (shadow_rsp_data[0]),
        .refill0_rsp_tag   (shadow_rsp_tag[0]),
        .refill0_rsp_valid (shadow_rsp_valid[0]),
        .refill0_rsp_last  (shadow_rsp_last[0]),
        .refill0_rsp_ready (bench.rsp_ready[0]),
        .refill1_req_row   (bench.req_row[1]),
        .refill1_req_valid (bench.req_valid[1]),
        .refill1_req_ready (shadow_req_ready[1]),
        .refill1_rsp_data  (shadow_rsp_data[1]),
        .refill1_rsp_tag   (shadow_rsp_tag[1]),
        .refill1_rsp_valid (shadow_rsp_valid[1]),
        .refill1_rsp_last  (shadow_rsp_last[1]),
        .refill1_rsp_ready (bench.rsp_ready[1]),
        .refill2_req_row   (bench.req_row[2]),
        .refill2_req_valid (bench.req_valid[2]),
        .refill2_req_ready (shadow_req_ready[2]),
        .refill2_rsp_data  (shadow_rsp_data[2]),
        .refill2_rsp_tag   (shadow_rsp_tag[2]),
        .refill2_rsp_valid (shadow_rsp_valid[2]),
        .refill2_rsp_last  (shadow_rsp_last[2]),
        .refill2_rsp_ready (bench.rsp_ready[2]),
        .refill3_req_row   (bench.req_row[3]),
        .refill3_req_valid (bench.req_valid[3]),
        .refill3_req_ready (shadow_req_ready[3]),
        .refill3_rsp_data  (shadow_rsp_data[3]),
        .refill3_rsp_tag   (shadow_rsp_tag[3]),
        .refill3_rsp_valid (shadow_rsp_valid[3]),
        .refill3_rsp_last  (shadow_rsp_last[3]),
        .refill3_rsp_ready (bench.rsp_ready[3]),
        .ring_in           (bench.ring_in),
        .ring_out          (shadow_ring_out),
        .scan_en           (bench.scan_en),
        .test_mode         (bench.test_mode),
        .scan_in           (bench.scan_in),
        .scan_out          (shadow_scan_out)
    );

    // Run settings
    string pin_name;
    string clock_name;
    int    phase_ps;
    int    edges_back = 0;
    int    errors = 0;
    int    events = 0;
    int    window_edges = 0;
    int    unresolved_bits = 0;
    int    fanout_bits = 0;

    function void fail(string text);
        errors++;
        if (errors <= 10) begin
            $display("[%0.3f ns] reset_phase: ERROR %s", $realtime, text);
        end
    endfunction

    // Random choices, drawn once for each settling step
    logic [2047:0] noise;
    logic [1023:0] gate_pick;
    int            settled_bits;
    string         settled_names;

    // Draw from a stream of its own, so that the bench's traffic does not depend on the choices
    int pick_seed = 1;

    function void refresh_noise();
        for (int i = 0; i < 64; i++) begin
            noise[i*32 +: 32] = $random(pick_seed);
        end
        for (int i = 0; i < 32; i++) begin
            gate_pick[i*32 +: 32] = $random(pick_seed);
        end
    endfunction

    function void note_settled(string name, int bits);
        settled_bits += bits;
        settled_names = {settled_names, " ", name};
    endfunction

    // Settle one register or memory of the two copies
`define SETTLE(path, width, offset) \
    if (`DUT.path != `SHADOW.path) begin \
        logic [width-1:0] differ; \
        differ = `DUT.path ^ `SHADOW.path; \
        `DUT.path = `DUT.path ^ (differ & noise[offset +: width]); \
        `SHADOW.path = keep ? `DUT.path ^ differ : `DUT.path; \
        note_settled(`"path`", $countones(differ)); \
    end

`define SETTLE_GATED(path, width, group) \
    if (`DUT.path != `SHADOW.path) begin \
        logic [width-1:0] differ; \
        differ = `DUT.path ^ `SHADOW.path; \
        if (gate_pick[group]) begin \
            `DUT.path = `SHADOW.path; \
        end \
        `SHADOW.path = keep ? `DUT.path ^ differ : `DUT.path; \
        note_settled(`"path`", $countones(differ)); \
    end

`define SETTLE_MEMORY(path, offset, size) \
    for (int word = offset; word < offset + size; word++) begin \
        if (`DUT.path[word] != `SHADOW.path[word]) begin \
            if (noise[word % 2048]) begin \
                `DUT.path[word] = `SHADOW.path[word]; \
            end \
            `SHADOW.path[word] = `DUT.path[word]; \
            note_settled(`"path`", 1); \
        end \
    end

`define COUNT(path) \
    if (`DUT.path != `SHADOW.path) begin \
        count++; \
    end

`define COUNT_MEMORY(path, offset, size) \
    for (int word = offset; word < offset + size; word++) begin \
        if (`DUT.path[word] != `SHADOW.path[word]) begin \
            count++; \
        end \
    end

`include "state_table.svh"

    // Pins as the bench asks for them, and as each copy sees them
    logic pin_bench [4] = '{default: 1'b0};
    logic pin_shadow [4] = '{default: 1'b0};
    string pin_names [4] = '{"rst_sb_n", "rst_rec_n", "rst_ed_n", "rst_ring_n"};
    int    target = -1;

    function logic wanted(int index);
        case (index)
            0: return `WANT_RST_SB_N;
            1: return `WANT_RST_REC_N;
            2: return `WANT_RST_ED_N;
            default: return `WANT_RST_RING_N;
        endcase
    endfunction

    initial begin
        force bench.dut.rst_sb_n = pin_bench[0];
        force bench.dut.rst_rec_n = pin_bench[1];
        force bench.dut.rst_ed_n = pin_bench[2];
        force bench.dut.rst_ring_n = pin_bench[3];
    end

    always_comb begin
        shadow_rst_sb_n = pin_shadow[0];
        shadow_rst_rec_n = pin_shadow[1];
        shadow_rst_ed_n = pin_shadow[2];
        shadow_rst_ring_n = pin_shadow[3];
    end

    // Edge times of the target clock
    realtime last_edge [4] = '{default: 0.0};
    realtime period [4] = '{default: 0.0};
    int      target_clock = -1;
    string   clock_names [4] = '{"clk_sb", "clk_rec", "clk_ed", "clk_ring"};

    // Event state
    bit      event_on = 1'b0;
    bit      window = 1'b0;
    bit      armed = 1'b0;
    bit      done = 1'b0;
    bit      seized = 1'b0;
    bit      probe;
    real     asked_ns;
    realtime instant = 0.0;

    // Assert the pin in both copies at the chosen phase, just before the bench asks for it
    // The bench's own bookkeeping of the reset then starts at the time it chose, with the block already in reset.
    task automatic assert_target();
        int differences;
        int edges_ahead;
        wait (armed);
        #(asked_ns - (edges_back + 3) * period[target_clock] - $realtime);
        case (target_clock)
            0: @(posedge bench.clk_sb);
            1: @(posedge bench.clk_rec);
            2: @(posedge bench.clk_ed);
            default: @(posedge bench.clk_ring);
        endcase
        edges_ahead = $floor((asked_ns - SETUP_NS - 0.01 - phase_ps / 1000.0 - $realtime) / period[target_clock]);
        instant = $realtime + (edges_ahead - edges_back) * period[target_clock] + phase_ps / 1000.0;
        count_differences(differences);
        if (differences != 0) begin
            fail($sformatf("shadow out of step in %0d registers before the event", differences));
        end
        events++;
        $display("[%0.3f ns] reset_phase: %s falls at %0.3f ns, %0d ps from a %s edge, asked for at %0.3f ns",
                 $realtime, pin_name, instant, phase_ps, clock_name, asked_ns);
        if (instant - HOLD_NS < $realtime) begin
            fail($sformatf("%s cannot fall %0d edges before the request", pin_name, edges_back));
        end
        event_on = 1'b1;
        seized = 1'b1;
        #(instant - HOLD_NS - $realtime);
        pin_shadow[target] = 1'b0;
        window = 1'b1;
        #(HOLD_NS + SETUP_NS);
        pin_bench[target] = 1'b0;
        window = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("pin=%s", pin_name)) pin_name = "rst_ed_n";
        if (!$value$plusargs("clock=%s", clock_name)) clock_name = "clk_sb";
        if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
        void'($value$plusargs("pick_seed=%d", pick_seed));
        void'($value$plusargs("edges_back=%d", edges_back));
        probe = !$value$plusargs("asked_ns=%f", asked_ns);
        foreach (pin_names[i]) if (pin_names[i] == pin_name) target = i;
        foreach (clock_names[i]) if (clock_names[i] == clock_name) target_clock = i;
        if (target < 0 || target_clock < 0) begin
            fail($sformatf("unknown pin %s or clock %s", pin_name, clock_name));
        end
        if (CLOCK_ORDER != "clk_sb clk_rec clk_ed clk_ring") begin
            fail($sformatf("clock table in the order %s", CLOCK_ORDER));
        end
        if (!probe) begin
            assert_target();
        end
    end

    // Follow the bench's reset requests on its own 0.1 ns steps
    initial begin
        forever begin
            #0.1;
            for (int i = 0; i < 4; i++) begin
                if (i == target && wanted(i) == 1'b0 && armed && !bench.test_mode && !done) begin
                    done = 1'b1;
                    if (probe) begin
                        events++;
                        $display("[%0.3f ns] reset_phase: %s asked low at %0.3f ns", $realtime, pin_name, $realtime);
                    end else if (!seized || pin_bench[i] == 1'b1) begin
                        fail($sformatf("%s asked low at %0.3f ns, not at %0.3f ns", pin_name, $realtime, asked_ns));
                    end
                end
                if (i == target && seized && done && wanted(i) == 1'b1) begin
                    seized = 1'b0;
                end
                if (!(i == target && seized)) begin
                    pin_bench[i] = wanted(i);
                    pin_shadow[i] = wanted(i);
                end
                if (i == target && wanted(i) == 1'b1) begin
                    armed = 1'b1;
                end
            end
        end
    end

    task automatic compare_outputs();
        string differ;
        differ = "";
        for (int l = 0; l < 4; l++) begin
            if (bench.ingress_ready[l] != shadow_ingress_ready[l] && pin_name != OWNER_INGRESS) begin
                differ = {differ, $sformatf(" ingress%0d_ready", l)};
            end
            if ((bench.req_ready[l] != shadow_req_ready[l] || bench.rsp_valid[l] != shadow_rsp_valid[l]
                 || bench.rsp_data[l] != shadow_rsp_data[l] || bench.rsp_tag[l] != shadow_rsp_tag[l]
                 || bench.rsp_last[l] != shadow_rsp_last[l]) && pin_name != OWNER_REFILL) begin
                differ = {differ, $sformatf(" refill%0d", l)};
            end
        end
        if ((bench.axi_awvalid != shadow_axi_awvalid || bench.axi_wvalid != shadow_axi_wvalid
             || bench.axi_arvalid != shadow_axi_arvalid || bench.axi_bready != shadow_axi_bready
             || bench.axi_rready != shadow_axi_rready || bench.axi_awaddr != shadow_axi_awaddr
             || bench.axi_araddr != shadow_axi_araddr || bench.axi_wdata != shadow_axi_wdata)
            && pin_name != OWNER_AXI) begin
            differ = {differ, " axi"};
        end
        if (bench.ring_out != shadow_ring_out && pin_name != OWNER_RING_OUT) begin
            differ = {differ, " ring_out"};
        end
        if (differ != "") begin
            fail($sformatf("outputs sampled by running logic come from an unresolved flip-flop:%s", differ));
        end
    endtask

    // Settle both copies after every clock edge while an event is on
    bit [3:0] rose = '0;
    bit [3:0] edges;
    bit [3:0] hold;
    bit [3:0] pending = '0;

    function void rising(int clock);
        rose[clock] = 1'b1;
        if (last_edge[clock] > 0.0) begin
            period[clock] = $realtime - last_edge[clock];
        end
        last_edge[clock] = $realtime;
    endfunction

    always @(posedge bench.clk_sb) rising(0);
    always @(posedge bench.clk_rec) rising(1);
    always @(posedge bench.clk_ed) rising(2);
    always @(posedge bench.clk_ring) rising(3);

    initial begin
        forever begin
            @(posedge bench.clk_sb or posedge bench.clk_rec or posedge bench.clk_ed or posedge bench.clk_ring);
            if (event_on) begin
                #0.001;
                edges = rose;
                settled_bits = 0;
                settled_names = "";
                hold = window ? edges : 4'b0000;
                settle_edges(edges, hold);
                if (window) begin
                    window_edges++;
                    pending |= edges;
                    unresolved_bits += settled_bits;
                    $display("[%0.3f ns] reset_phase: edge %b in the window, %0d bits unresolved:%s",
                             $realtime, edges, settled_bits, settled_names);
                end else begin
                    pending &= ~edges;
                    if (settled_bits != 0) begin
                        fanout_bits += settled_bits;
                        $display("[%0.3f ns] reset_phase: edge %b, %0d bits took either value:%s",
                                 $realtime, edges, settled_bits, settled_names);
                    end
                end
                #0.001;
                compare_outputs();
                if (!window && $realtime > instant && pending == '0) begin
                    event_on = 1'b0;
                end
            end
            rose = '0;
        end
    end

    // Verdict of this run
    final begin
        if (events == 0) begin
            fail($sformatf("%s was never asserted alone", pin_name));
        end
        if (!probe && phase_ps > -SETUP_NS * 1000.0 && phase_ps < HOLD_NS * 1000.0 && window_edges == 0) begin
            fail($sformatf("no %s edge fell in the window", clock_name));
        end
        $display("reset_phase: %s at %0d ps from %s: %0d window edges, %0d bits unresolved, %0d fanout bits",
                 pin_name, phase_ps, clock_name, window_edges, unresolved_bits, fanout_bits);
        if (errors == 0 && bench.error_count == 0) begin
            $display("RESET_PHASE PASS");
        end else begin
            $display("RESET_PHASE FAIL %0d bench errors, %0d model errors", bench.error_count, errors);
        end
    end

endmodule
