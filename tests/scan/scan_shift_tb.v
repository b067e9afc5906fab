// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MARGIN = 64;
  localparam integer DEPTH = 8192;

  reg         clock = 1'b0;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  integer length [0:CHAINS-1];
  integer lockups [0:CHAINS-1];
  reg     inverting [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg     first_seen [0:CHAINS-1];
  reg     pattern [0:CHAINS*DEPTH-1];

  integer file;
  integer status;
  integer chain;
  integer chain_id;
  integer chain_length;
  integer chain_inverting;
  integer chain_lockups;
  integer longest;
  integer bits;
  integer cycles;
  integer cycle;
  integer index;
  integer failed;
  reg [15:0] lfsr;
  reg        expected;
  reg [1023:0] chain_file;

  // Hold shift mode with every clock from one source and the resets released
  sbuf dut (
    .clk_sb(clock),
    .clk_rec(clock),
    .clk_ed(clock),
    .clk_ring(clock),
    .rst_sb_n(1'b1),
    .rst_rec_n(1'b1),
    .rst_ed_n(1'b1),
    .rst_ring_n(1'b1),
    .ingress0_data(32'd0),
    .ingress0_tag(8'd0),
    .ingress0_valid(1'b0),
    .ingress0_ready(),
    .ingress1_data(32'd0),
    .ingress1_tag(8'd0),
    .ingress1_valid(1'b0),
    .ingress1_ready(),
    .ingress2_data(32'd0),
    .ingress2_tag(8'd0),
    .ingress2_valid(1'b0),
    .ingress2_ready(),
    .ingress3_data(32'd0),
    .ingress3_tag(8'd0),
    .ingress3_valid(1'b0),
    .ingress3_ready(),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awvalid(),
    .axi_awready(1'b0),
    .axi_wdata(),
    .axi_wlast(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_bresp(2'd0),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .refill0_req_row(8'd0),
    .refill0_req_valid(1'b0),
    .refill0_req_ready(),
    .refill0_rsp_data(),
    .refill0_rsp_tag(),
    .refill0_rsp_valid(),
    .refill0_rsp_last(),
    .refill0_rsp_ready(1'b0),
    .refill1_req_row(8'd0),
    .refill1_req_valid(1'b0),
    .refill1_req_ready(),
    .refill1_rsp_data(),
    .refill1_rsp_tag(),
    .refill1_rsp_valid(),
    .refill1_rsp_last(),
    .refill1_rsp_ready(1'b0),
    .refill2_req_row(8'd0),
    .refill2_req_valid(1'b0),
    .refill2_req_ready(),
    .refill2_rsp_data(),
    .refill2_rsp_tag(),
    .refill2_rsp_valid(),
    .refill2_rsp_last(),
    .refill2_rsp_ready(1'b0),
    .refill3_req_row(8'd0),
    .refill3_req_valid(1'b0),
    .refill3_req_ready(),
    .refill3_rsp_data(),
    .refill3_rsp_tag(),
    .refill3_rsp_valid(),
    .refill3_rsp_last(),
    .refill3_rsp_ready(1'b0),
    .ring_in(8'd0),
    .ring_out(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clock = ~clock;

  initial begin
    // Read each chain's flop count, inversion and lockup latches
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: FAIL, no +chains= file given");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan shift: FAIL, cannot open %0s", chain_file);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
    end
    longest = 0;
    chain = 0;
    status = $fscanf(file, "%d %d %d %d\n", chain_id, chain_length, chain_inverting, chain_lockups);
    while (status == 4) begin
      if (chain_id >= 0 && chain_id < CHAINS) begin
        length[chain_id] = chain_length;
        inverting[chain_id] = chain_inverting[0];
        lockups[chain_id] = chain_lockups;
        chain = chain + 1;
        if (chain_length > longest) begin
          longest = chain_length;
        end
      end
      status = $fscanf(file, "%d %d %d %d\n", chain_id, chain_length, chain_inverting, chain_lockups);
    end
    $fclose(file);
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("scan shift: chain %0d FAIL, no length in %0s", chain, chain_file);
        failed = failed + 1;
      end
    end
    bits = longest + MARGIN;
    if (failed != 0 || bits > DEPTH) begin
      $display("scan shift: FAIL, chain list unusable (longest chain %0d)", longest);
      $finish;
    end

    // Build each chain's own pattern: a walking one at a time of its own, an alternating run, then an LFSR stream
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hACE1 ^ (chain * 16'h1F35);
      for (index = 0; index < bits; index = index + 1) begin
        if (index < 32) begin
          pattern[chain * DEPTH + index] = (index == 8 + chain);
        end else if (index < 96) begin
          pattern[chain * DEPTH + index] = index[0];
        end else begin
          pattern[chain * DEPTH + index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
      errors[chain] = 0;
      first_seen[chain] = 1'b0;
      first_error[chain] = 0;
    end
    cycles = bits + longest - 1;
    $display("scan shift: %0d bits a chain, longest chain %0d flops, %0d shift cycles", bits, longest, cycles);

    // Shift, driving at the falling edge and comparing each chain's end after the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = (cycle < bits) ? pattern[chain * DEPTH + cycle] : 1'b0;
      end
      @(posedge clock);
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < bits) begin
          expected = pattern[chain * DEPTH + index] ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            if (!first_seen[chain]) begin
              first_seen[chain] = 1'b1;
              first_error[chain] = index;
              $display("scan shift: chain %0d bit %0d expected %b after %0d cycles, saw %b",
                       chain, index, expected, length[chain], scan_out[chain]);
            end
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0) begin
        $display("scan shift: chain %0d PASS, %0d flops, %0d lockup latches, %0s, %0d bits", chain, length[chain],
                 lockups[chain], inverting[chain] ? "inverting" : "not inverting", bits);
      end else begin
        $display("scan shift: chain %0d FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d", chain,
                 length[chain], errors[chain], bits, first_error[chain]);
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("scan shift: simulation PASS, %0d chains", CHAINS);
    end else begin
      $display("scan shift: simulation FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
