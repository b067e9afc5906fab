// Segment bank array

module sbuf_bank_array #(
  parameter NUM_ENGINES = 4
) (
  input  wire                           clk,
  input  wire                           rst,

  // packer writes
  input  wire [3:0]                     bw_req,
  output wire [3:0]                     bw_gnt,
  input  wire [43:0]                    bw_addr,
  input  wire [511:0]                   bw_data,

  // reads by engines 0..NUM_ENGINES-1, then the spill reader
  input  wire [NUM_ENGINES:0]           br_req,
  output wire [NUM_ENGINES:0]           br_gnt,
  input  wire [(NUM_ENGINES+1)*11-1:0]  br_addr,
  output wire [NUM_ENGINES:0]           br_rvalid,
  output wire [(NUM_ENGINES+1)*128-1:0] br_rdata
);

  localparam READERS = NUM_ENGINES + 1;
  localparam SPILL = NUM_ENGINES;

  // A requester refused for this many cycles joins the round robin of starving requesters, ahead of every class
  localparam [2:0] STARVE_LIMIT = 3'd7;

  // Requester bank and word address
  wire [READERS*3-1:0] read_bank;
  wire [READERS*8-1:0] read_word;
  wire [11:0]          write_bank;
  wire [31:0]          write_word;

  genvar reader;
  genvar writer;
  genvar channel;
  generate
    for (reader = 0; reader < READERS; reader = reader + 1) begin : g_read_addr
      assign read_bank[reader*3 +: 3] = br_addr[reader*11+4 +: 3];
      assign read_word[reader*8 +: 8] = {br_addr[reader*11+7 +: 4], br_addr[reader*11 +: 4]};
    end
    for (writer = 0; writer < 4; writer = writer + 1) begin : g_write_addr
      assign write_bank[writer*3 +: 3] = bw_addr[writer*11+4 +: 3];
      assign write_word[writer*8 +: 8] = {bw_addr[writer*11+7 +: 4], bw_addr[writer*11 +: 4]};
    end
  endgenerate

  // Starvation counters
  reg  [2:0] read_wait  [0:READERS-1];
  reg  [2:0] write_wait [0:3];
  wire [READERS-1:0] read_starving;
  wire [3:0]         write_starving;
  generate
    for (reader = 0; reader < READERS; reader = reader + 1) begin : g_read_starve
      assign read_starving[reader] = read_wait[reader] == STARVE_LIMIT;
    end
    for (writer = 0; writer < 4; writer = writer + 1) begin : g_write_starve
      assign write_starving[writer] = write_wait[writer] == STARVE_LIMIT;
    end
  endgenerate

  always @(posedge clk) begin : count_waits
    integer requester;
    for (requester = 0; requester < READERS; requester = requester + 1) begin
      if (rst || !br_req[requester] || br_gnt[requester]) begin
        read_wait[requester] <= 3'd0;
      end else if (!read_starving[requester]) begin
        read_wait[requester] <= read_wait[requester] + 3'd1;
      end
    end
    for (requester = 0; requester < 4; requester = requester + 1) begin
      if (rst || !bw_req[requester] || bw_gnt[requester]) begin
        write_wait[requester] <= 3'd0;
      end else if (!write_starving[requester]) begin
        write_wait[requester] <= write_wait[requester] + 3'd1;
      end
    end
  end

  // One-hot first request above the last winner, else the first request, wrapping round
  function automatic [15:0] round_robin;
    input [15:0] request;
    input [15:0] above;
    reg   [15:0] upper;
    reg   [15:0] pool;
    reg   [15:0] seen;
    begin
      upper = request & above;
      pool = (upper != 16'd0) ? upper : request;
      seen = pool | (pool << 1);
      seen = seen | (seen << 2);
      seen = seen | (seen << 4);
      seen = seen | (seen << 8);
      round_robin = pool & ~(seen << 1);
    end
  endfunction

  // Mask of the positions above a one-hot winner
  function automatic [15:0] above_of;
    input [15:0] winner;
    reg   [15:0] seen;
    begin
      seen = winner | (winner << 1);
      seen = seen | (seen << 2);
      seen = seen | (seen << 4);
      seen = seen | (seen << 8);
      above_of = seen << 1;
    end
  endfunction

  wire [8*READERS-1:0] read_grant_by_bank;
  wire [31:0]          write_grant_by_bank;
  wire [1023:0]        bank_rdata;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      reg  [15:0]      engine_request;
      reg  [15:0]      packer_request;
      reg  [15:0]      starving;
      reg  [15:0]      starve_pick;
      reg  [15:0]      engine_pick;
      reg  [15:0]      packer_pick;
      reg              spill_pick;
      reg  [15:0]      engine_above;
      reg  [15:0]      packer_above;
      reg  [15:0]      starve_above;
      reg              spill_request;
      reg              bank_we;
      reg  [7:0]       bank_addr;
      reg  [127:0]     bank_wdata;

      // Collect requests for this bank, numbering starving ones as engines, packers and spill
      always @* begin : collect
        integer index;
        engine_request = 16'd0;
        packer_request = 16'd0;
        starving = 16'd0;
        for (index = 0; index < NUM_ENGINES; index = index + 1) begin
          engine_request[index] = br_req[index] && read_bank[index*3 +: 3] == bank;
          starving[index] = engine_request[index] && read_starving[index];
        end
        for (index = 0; index < 4; index = index + 1) begin
          packer_request[index] = bw_req[index] && write_bank[index*3 +: 3] == bank;
          starving[NUM_ENGINES + index] = packer_request[index] && write_starving[index];
        end
        spill_request = br_req[SPILL] && read_bank[SPILL*3 +: 3] == bank;
        starving[NUM_ENGINES + 4] = spill_request && read_starving[SPILL];
      end

      // Starving requesters share one round robin, then engines, packers and spill in turn
      always @* begin : pick
        integer index;
        engine_pick = 16'd0;
        packer_pick = 16'd0;
        spill_pick = 1'b0;
        starve_pick = round_robin(starving, starve_above);
        if (starving != 16'd0) begin
          for (index = 0; index < NUM_ENGINES; index = index + 1) begin
            engine_pick[index] = starve_pick[index];
          end
          for (index = 0; index < 4; index = index + 1) begin
            packer_pick[index] = starve_pick[NUM_ENGINES + index];
          end
          spill_pick = starve_pick[NUM_ENGINES + 4];
        end else if (engine_request != 16'd0) begin
          engine_pick = round_robin(engine_request, engine_above);
        end else if (packer_request != 16'd0) begin
          packer_pick = round_robin(packer_request, packer_above);
        end else begin
          spill_pick = spill_request;
        end
      end

      // Move each round robin past its winner
      always @(posedge clk) begin
        if (rst) begin
          engine_above <= 16'd0;
          packer_above <= 16'd0;
          starve_above <= 16'd0;
        end else begin
          if (engine_pick != 16'd0) begin
            engine_above <= above_of(engine_pick);
          end
          if (packer_pick != 16'd0) begin
            packer_above <= above_of(packer_pick);
          end
          if (starving != 16'd0) begin
            starve_above <= above_of(starve_pick);
          end
        end
      end

      // Steer the winner's address and data
      always @* begin : steer
        integer index;
        bank_we = packer_pick[3:0] != 4'd0;
        bank_addr = 8'd0;
        bank_wdata = 128'd0;
        for (index = 0; index < NUM_ENGINES; index = index + 1) begin
          bank_addr = bank_addr | ({8{engine_pick[index]}} & read_word[index*8 +: 8]);
        end
        bank_addr = bank_addr | ({8{spill_pick}} & read_word[SPILL*8 +: 8]);
        for (index = 0; index < 4; index = index + 1) begin
          bank_addr = bank_addr | ({8{packer_pick[index]}} & write_word[index*8 +: 8]);
          bank_wdata = bank_wdata | ({128{packer_pick[index]}} & bw_data[index*128 +: 128]);
        end
      end

      assign read_grant_by_bank[bank*READERS +: READERS] = {spill_pick, engine_pick[NUM_ENGINES-1:0]};
      assign write_grant_by_bank[bank*4 +: 4] = packer_pick[3:0];

      sbuf_sram_256x128 u_bank (
        .clk(clk),
        .rst(rst),
        .ce(engine_pick != 16'd0 || packer_pick != 16'd0 || spill_pick),
        .we(bank_we),
        .addr(bank_addr),
        .wdata(bank_wdata),
        .rdata(bank_rdata[bank*128 +: 128])
      );
    end
  endgenerate

  // Combine grants over banks
  reg [READERS-1:0] read_grant;
  reg [3:0]         write_grant;

  always @* begin : combine
    integer bank_index;
    read_grant = {READERS{1'b0}};
    write_grant = 4'd0;
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
      read_grant = read_grant | read_grant_by_bank[bank_index*READERS +: READERS];
      write_grant = write_grant | write_grant_by_bank[bank_index*4 +: 4];
    end
  end

  assign br_gnt = read_grant;
  assign bw_gnt = write_grant;

  // Track each read to its data, two cycles after the grant, with the bank as a one-hot select
  reg [READERS-1:0]   read_valid_1;
  reg [READERS-1:0]   read_valid_2;
  reg [READERS*8-1:0] read_hot_1;
  reg [READERS*8-1:0] read_hot_2;

  always @(posedge clk) begin : track_reads
    integer index;
    if (rst) begin
      read_valid_1 <= {READERS{1'b0}};
      read_valid_2 <= {READERS{1'b0}};
    end else begin
      read_valid_1 <= read_grant;
      read_valid_2 <= read_valid_1;
    end
    for (index = 0; index < READERS; index = index + 1) begin
      read_hot_1[index*8 +: 8] <= 8'd1 << read_bank[index*3 +: 3];
    end
    read_hot_2 <= read_hot_1;
  end

  assign br_rvalid = read_valid_2;

  // Read crossbar, in two levels. The first level selects among the banks whose read pins face one channel of
  // the macro row, in a unit that synthesis maps apart, so that each bank's read data meets only its channel
  // neighbour's there: bank 0 alone, banks 1 and 2, 3 and 4, 5 and 6, and bank 7 alone (it shares its channel with
  // a fill buffer), as the floorplan stands them. Mapped as one OR of eight, the first-level gates paired banks
  // across the row, such as 0 with 6 or 4 with 5, and sat at the bottom of the middle channels, where the read
  // nets of all eight banks ran in; with the pairs apart and banks 0 and 7 together, bank 0's data crossed the
  // whole row to meet bank 7's. The second level ORs the five channels' selections.
  localparam [4*5-1:0] CHANNEL_FIRST = {5'd7, 5'd5, 5'd3, 5'd1};
  wire [5*READERS*128-1:0] channel_data;

  generate
    for (channel = 0; channel < 5; channel = channel + 1) begin : g_read_channel
      localparam FIRST = channel == 0 ? 0 : CHANNEL_FIRST[(channel-1)*5 +: 5];
      localparam BANKS = channel == 0 || channel == 4 ? 1 : 2;
      wire [BANKS*READERS-1:0] hot;

      for (reader = 0; reader < READERS; reader = reader + 1) begin : g_hot
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
          assign hot[bank*READERS + reader] = read_hot_2[reader*8 + FIRST + bank];
        end
      end

      sbuf_read_select #(.READERS(READERS), .BANKS(BANKS)) u_select (
        .hot(hot),
        .rdata(bank_rdata[FIRST*128 +: BANKS*128]),
        .data(channel_data[channel*READERS*128 +: READERS*128])
      );
    end

    for (reader = 0; reader < READERS; reader = reader + 1) begin : g_read_data
      reg [127:0] data;

      always @* begin : combine
        integer index;
        data = 128'd0;
        for (index = 0; index < 5; index = index + 1) begin
          data = data | channel_data[(index*READERS+reader)*128 +: 128];
        end
      end

      assign br_rdata[reader*128 +: 128] = data;
    end
  endgenerate

endmodule
