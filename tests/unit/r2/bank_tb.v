// Bank array unit bench
`timescale 1ns/1ps

module bank_tb;

  localparam ENGINES = 4;
  localparam READERS = ENGINES + 1;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = !clk;

  reg  [3:0]           bw_req = 4'd0;
  wire [3:0]           bw_gnt;
  reg  [43:0]          bw_addr = 44'd0;
  reg  [511:0]         bw_data = 512'd0;
  reg  [READERS-1:0]   br_req = {READERS{1'b0}};
  wire [READERS-1:0]   br_gnt;
  reg  [READERS*11-1:0] br_addr = {READERS*11{1'b0}};
  wire [READERS-1:0]   br_rvalid;
  wire [READERS*128-1:0] br_rdata;

  sbuf_bank_array #(.NUM_ENGINES(ENGINES)) dut (
    .clk(clk), .rst(rst),
    .bw_req(bw_req), .bw_gnt(bw_gnt), .bw_addr(bw_addr), .bw_data(bw_data),
    .br_req(br_req), .br_gnt(br_gnt), .br_addr(br_addr), .br_rvalid(br_rvalid), .br_rdata(br_rdata)
  );

  // Shadow of the banks, indexed by {seg, word}
  reg  [127:0] shadow [0:2047];
  reg  [127:0] expect_1 [0:READERS-1];
  reg  [127:0] expect_2 [0:READERS-1];
  reg  [READERS-1:0] pending_1 = 0;
  reg  [READERS-1:0] pending_2 = 0;
  integer errors = 0;
  integer seed = 11;
  integer cycle = 0;
  integer reads_done = 0;
  integer writes_done = 0;
  integer wait_read [0:READERS-1];
  integer wait_write [0:3];
  integer max_wait_engine = 0;
  integer max_wait_packer = 0;
  integer max_wait_spill = 0;
  integer priority_checks = 0;
  integer k;
  integer j;
  integer bank_grants;
  reg     hot;

  initial begin
    for (k = 0; k < 2048; k = k + 1) shadow[k] = {128{1'bx}};
    for (k = 0; k < READERS; k = k + 1) wait_read[k] = 0;
    for (k = 0; k < 4; k = k + 1) wait_write[k] = 0;
  end

  // Check each grant cycle against the shadow and the arbitration rules
  always @(posedge clk) begin
    if (!rst) begin
      cycle = cycle + 1;
      // Read data arrives exactly two cycles after the grant
      for (k = 0; k < READERS; k = k + 1) begin
        if (br_rvalid[k] !== pending_2[k]) begin
          $display("FAIL: reader %0d rvalid %b, expected %b at cycle %0d", k, br_rvalid[k], pending_2[k], cycle);
          errors = errors + 1;
        end else if (pending_2[k] && br_rdata[k*128 +: 128] !== expect_2[k]) begin
          $display("FAIL: reader %0d read %h, expected %h", k, br_rdata[k*128 +: 128], expect_2[k]);
          errors = errors + 1;
        end
        if (pending_2[k]) reads_done = reads_done + 1;
      end
      pending_2 = pending_1;
      for (k = 0; k < READERS; k = k + 1) expect_2[k] = expect_1[k];
      pending_1 = br_gnt & br_req;
      for (k = 0; k < READERS; k = k + 1) begin
        if (br_gnt[k]) expect_1[k] = shadow[br_addr[k*11 +: 11]];
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (bw_gnt[k]) begin
          shadow[bw_addr[k*11 +: 11]] = bw_data[k*128 +: 128];
          writes_done = writes_done + 1;
        end
      end
      // One grant per bank, and only to requesters
      for (j = 0; j < 8; j = j + 1) begin
        bank_grants = 0;
        for (k = 0; k < READERS; k = k + 1) if (br_gnt[k] && br_addr[k*11+4 +: 3] == j) bank_grants = bank_grants + 1;
        for (k = 0; k < 4; k = k + 1) if (bw_gnt[k] && bw_addr[k*11+4 +: 3] == j) bank_grants = bank_grants + 1;
        if (bank_grants > 1) begin
          $display("FAIL: bank %0d granted %0d requests in one cycle", j, bank_grants);
          errors = errors + 1;
        end
      end
      if ((br_gnt & ~br_req) != 0 || (bw_gnt & ~bw_req) != 0) begin
        $display("FAIL: grant without request");
        errors = errors + 1;
      end
      // An engine beats a packer on one bank unless the packer is starving
      for (k = 0; k < ENGINES; k = k + 1) begin
        for (j = 0; j < 4; j = j + 1) begin
          if (br_req[k] && bw_req[j] && br_addr[k*11+4 +: 3] == bw_addr[j*11+4 +: 3] && wait_write[j] < 7
              && wait_read[k] < 7) begin
            priority_checks = priority_checks + 1;
            if (bw_gnt[j]) begin
              $display("FAIL: packer %0d won bank over engine %0d", j, k);
              errors = errors + 1;
            end
          end
        end
      end
      // Track waiting time
      for (k = 0; k < READERS; k = k + 1) begin
        if (br_req[k] && !br_gnt[k]) wait_read[k] = wait_read[k] + 1;
        else wait_read[k] = 0;
        if (k < ENGINES && wait_read[k] > max_wait_engine) max_wait_engine = wait_read[k];
        if (k == ENGINES && wait_read[k] > max_wait_spill) max_wait_spill = wait_read[k];
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (bw_req[k] && !bw_gnt[k]) wait_write[k] = wait_write[k] + 1;
        else wait_write[k] = 0;
        if (wait_write[k] > max_wait_packer) max_wait_packer = wait_write[k];
      end
    end
  end

  // Requesters: hold each request until granted, then draw a new one
  always @(posedge clk) begin
    if (!rst) begin
      for (k = 0; k < READERS; k = k + 1) begin
        if (!br_req[k] || br_gnt[k]) begin
          br_req[k] <= ($random(seed) & 3) != 0;
          br_addr[k*11 +: 11] <= hot ? {$random(seed)} & 11'h78f : $random(seed);
        end
      end
      for (k = 0; k < 4; k = k + 1) begin
        if (!bw_req[k] || bw_gnt[k]) begin
          bw_req[k] <= ($random(seed) & 3) != 0;
          bw_addr[k*11 +: 11] <= hot ? {$random(seed)} & 11'h78f : $random(seed);
          bw_data[k*128 +: 128] <= {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
      end
    end
  end

  initial begin
    hot = 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    $display("bank_tb: random traffic over all banks");
    repeat (3000) @(posedge clk);
    $display("bank_tb: every requester on bank 0");
    hot = 1'b1;
    repeat (3000) @(posedge clk);
    br_req <= 0;
    bw_req <= 0;
    repeat (4) @(posedge clk);
    $display("bank_tb: %0d reads, %0d writes, %0d priority checks", reads_done, writes_done, priority_checks);
    $display("bank_tb: longest wait engine %0d packer %0d spill %0d cycles", max_wait_engine, max_wait_packer, max_wait_spill);
    // After 7 refusals a requester waits at most for the other starving requesters
    if (max_wait_packer > 7 + READERS + 3 || max_wait_spill > 7 + READERS + 3 || max_wait_engine > 7 + READERS + 3) begin
      $display("FAIL: a requester waited past the starvation bound");
      errors = errors + 1;
    end
    if (priority_checks == 0 || reads_done < 1000 || writes_done < 1000) begin
      $display("FAIL: traffic too thin to judge");
      errors = errors + 1;
    end
    if (errors == 0) $display("PASS bank_tb");
    else $display("FAIL bank_tb: %0d errors", errors);
    $finish;
  end

endmodule
