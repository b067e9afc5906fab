// Unpack engine

module sbuf_unpack_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Dispatch
  input  wire         eng_start,
  input  wire [7:0]   eng_start_row,
  input  wire         eng_abandon,
  output wire         eng_idle,
  output wire         eng_taking,

  // Element stream
  output wire         eo_valid,
  input  wire         eo_ready,
  output wire [31:0]  eo_data,
  output wire [7:0]   eo_tag,
  output wire         eo_last,

  // Row index
  output wire         ri_take_req,
  output wire [7:0]   ri_take_row,
  input  wire         ri_take_ack,
  input  wire         ri_take_ok,
  output wire         ri_refresh_req,
  input  wire         ri_refresh_ack,
  output wire         ri_done_req,
  output wire [7:0]   ri_done_row,
  input  wire         ri_done_ack,
  input  wire [7:0]   ri_frame,
  input  wire [1:0]   ri_lane,
  input  wire [2:0]   ri_flags,
  input  wire [6:0]   ri_head_seg,
  input  wire         ri_head_valid,
  input  wire [7:0]   ri_head_seq,
  input  wire [7:0]   ri_nseg,
  input  wire [15:0]  ri_first_slot,
  input  wire [18:0]  ri_length_bits,
  input  wire         ri_open,

  // Packer progress, all four lanes
  input  wire [31:0]  lane_row,
  input  wire [3:0]   lane_open,
  input  wire [47:0]  lane_commit_words,

  // Bank read port
  output wire         br_req,
  input  wire         br_gnt,
  output wire [10:0]  br_addr,
  input  wire         br_rvalid,
  input  wire [127:0] br_rdata,

  // Link table read
  output wire [6:0]   link_rd_seg,
  input  wire [6:0]   link_rd_next,

  // Segment free
  output wire         eng_free_req,
  input  wire         eng_free_gnt,
  output wire [6:0]   eng_free_seg,

  // Fill region requests
  output wire         fl_req,
  input  wire         fl_gnt,
  output wire [1:0]   fl_lane,
  output wire [15:0]  fl_slot,
  output wire [1:0]   fl_buf,
  input  wire [3:0]   fl_done,
  output wire [3:0]   fl_release,
  input  wire         fl_err,

  // Fill buffer read port
  output wire         fb_req,
  input  wire         fb_gnt,
  output wire [5:0]   fb_addr,
  input  wire         fb_rvalid,
  input  wire [127:0] fb_rdata
);

  localparam [7:0] TAG_MODE_LO    = 8'h01;
  localparam [7:0] TAG_MODE_HI    = 8'h02;
  localparam [7:0] TAG_LEVEL      = 8'h03;
  localparam [7:0] TAG_EOB        = 8'h04;
  localparam [7:0] TAG_ROW_START  = 8'h05;
  localparam [7:0] TAG_ROW_END    = 8'h06;
  localparam [7:0] TAG_ROW_ABSENT = 8'h07;

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] TAKE   = 3'd1;
  localparam [2:0] ABSENT = 3'd2;
  localparam [2:0] RUN    = 3'd3;
  localparam [2:0] FINISH = 3'd4;
  localparam [2:0] DONE   = 3'd5;

  localparam [1:0] KIND_MODE  = 2'd0;
  localparam [1:0] KIND_LEVEL = 2'd1;
  localparam [1:0] KIND_EOB   = 2'd2;

  localparam OUT_DEPTH = 4;
  localparam WINDOW_WORDS = 3;

  reg [2:0]   state;
  reg [7:0]   row;

  // Row description
  reg [1:0]   lane;
  reg [2:0]   flags;
  reg         read_error;
  reg [6:0]   head_seg;
  reg         head_valid;
  reg [7:0]   head_seq;
  reg [7:0]   nseg;
  reg [18:0]  length_bits;
  reg [11:0]  nwords_whole;
  reg         nwords_part;
  reg         closed;

  // Lane progress
  reg         lane_open_q;
  reg [11:0]  commit_q;

  // Fetch walk
  reg [12:0]  fetch_word;
  reg [12:0]  fetch_word_up;
  reg         seg_ready;
  reg         seg_ring;
  reg [6:0]   cur_seg;
  reg         onchip_hold;
  reg         free_pending;
  reg [6:0]   free_seg;
  reg [8:0]   fill_next;
  reg [8:0]   fill_next_up;
  reg [15:0]  fill_slot;
  reg [3:0]   fill_busy;
  reg [1:0]   inflight;

  // Window
  wire [WINDOW_WORDS*128-1:0] window;
  reg [2:0]   win_count;
  reg [12:0]  word_base;

  // Decode loop
  reg [7:0]   pos;
  reg [7:0]   pos_n;
  reg         expect_mode;

  // Extract stage
  reg [1:0]   s1_count;
  reg [1:0]   s1_kind;
  reg [63:0]  s1_bits;
  reg [4:0]   s1_zeros;

  // Element queue
  reg [40:0]  out0;
  reg [40:0]  out1;
  reg [40:0]  out2;
  reg [40:0]  out3;
  reg [1:0]   out_rd;
  reg [1:0]   out_wr;
  reg [2:0]   out_count;

  // Row index handshakes
  wire take_done = (state == TAKE) & ri_take_ack;
  wire take_load = take_done & ri_take_ok;
  wire refresh_load = (state == RUN) & ri_refresh_ack;

  assign eng_taking = (state == TAKE);
  assign ri_take_row = row;
  assign ri_done_row = row;

  // Select the lane of the row
  wire [7:0]  lane_row_now = lane_row[lane*8 +: 8];
  wire        lane_match = lane_open[lane] & (lane_row_now == row);
  wire [11:0] lane_commit_now = lane_commit_words[lane*12 +: 12];

  // Hold the last count seen while the row was open, because the lane counts for its next row after closing.
  // The take itself only starts the count at zero, which keeps the late row-index fields off the lane compare.
  always @(posedge clk) begin
    if (take_load) begin
      lane_open_q <= ri_open;
      commit_q <= 12'd0;
    end else begin
      lane_open_q <= lane_match;
      if (lane_match) begin
        commit_q <= lane_commit_now;
      end
    end
  end

  // Compare a word count against the closed row's word count
  // The count is kept as whole words and a flag for a part word, so no adder sits behind the row-index answer.
  function automatic below_words;
    input [12:0] count;
    input [11:0] whole;
    input        part;
    begin
      below_words = (count < {1'b0, whole}) | (part & (count == {1'b0, whole}));
    end
  endfunction

  // Words that may be read
  wire        word_available = closed ? below_words(fetch_word, nwords_whole, nwords_part) : (fetch_word < {1'b0, commit_q});
  wire [8:0]  seg_index = fetch_word[12:4];
  wire [8:0]  ring_limit = {1'b0, (head_valid ? head_seq : nseg)};
  wire        seg_in_ring = (seg_index < ring_limit);
  wire        seg_is_head = (seg_index == {1'b0, head_seq});

  // Refresh the entry when the row closes or when the head is unknown
  wire close_seen = ~closed & ~lane_open_q;
  wire head_needed = ~seg_ready & word_available & ~seg_in_ring & ~head_valid;
  wire refresh_want = close_seen | head_needed;

  // Row description registers
  always @(posedge clk) begin
    if (take_load) begin
      lane <= ri_lane;
    end
    if (take_load | refresh_load) begin
      flags <= ri_flags;
      nseg <= ri_nseg;
      length_bits <= ri_length_bits;
      nwords_whole <= ri_length_bits[18:7];
      nwords_part <= |ri_length_bits[6:0];
    end
    if (take_load | (refresh_load & ~head_valid)) begin
      head_seg <= ri_head_seg;
      head_seq <= ri_head_seq;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      closed <= 1'b1;
    end else if (take_load) begin
      head_valid <= ri_head_valid;
      closed <= ~ri_open;
    end else if (refresh_load) begin
      head_valid <= head_valid | ri_head_valid;
      closed <= ~ri_open;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else if (take_load) begin
      read_error <= 1'b0;
    end else if (fl_err) begin
      read_error <= 1'b1;
    end
  end

  // Prepare the source of the next segment
  wire prepare = (state == RUN) & ~seg_ready & word_available;
  wire prepare_ring = prepare & seg_in_ring;
  wire prepare_head = prepare & ~seg_in_ring & head_valid & seg_is_head;
  wire prepare_link = prepare & ~seg_in_ring & head_valid & ~seg_is_head & ~free_pending;
  assign link_rd_seg = cur_seg;

  // Issue word reads
  wire [3:0] reserved = {1'b0, win_count} + {2'd0, inflight};
  wire       ring_word_ready = fill_busy[seg_index[1:0]] & fl_done[seg_index[1:0]] & (fill_next > seg_index);
  wire       fetch_want = seg_ready & word_available & (reserved < WINDOW_WORDS);
  wire       fb_want = fetch_want & seg_ring & ring_word_ready;
  wire       br_want = fetch_want & ~seg_ring;
  assign fb_addr = {seg_index[1:0], fetch_word[3:0]};
  assign br_addr = {cur_seg, fetch_word[3:0]};
  wire       seg_last_word = (fetch_word[3:0] == 4'hf);

  // Request fills ahead of the walk
  wire [12:0] fill_first_word = {fill_next, 4'd0};
  wire        fill_in_row = closed ? below_words(fill_first_word, nwords_whole, nwords_part) : (fill_first_word < {1'b0, commit_q});
  wire        fl_want = (fill_next < ring_limit) & ~fill_busy[fill_next[1:0]] & fill_in_row;
  assign fl_lane = lane;
  assign fl_slot = fill_slot;
  assign fl_buf = fill_next[1:0];

  // Register every request to the store side
  // A request flop is set from the wants of this cycle and cleared in the cycle after its grant, so a
  // request is never granted twice. Each want only grows while it waits, because the state it reads
  // changes on a grant of that request, on a row index answer or on a return that frees room.
  reg        take_req_q;
  reg        refresh_req_q;
  reg        done_req_q;
  reg        br_req_q;
  reg        fb_req_q;
  reg        fl_req_q;
  reg  [3:0] release_q;

  wire fetch_gnt = (br_req_q & br_gnt) | (fb_req_q & fb_gnt);
  wire fill_gnt = fl_req_q & fl_gnt;
  wire ring_pass = fb_req_q & fb_gnt & seg_last_word;

  assign ri_take_req = take_req_q;
  assign ri_refresh_req = refresh_req_q;
  assign ri_done_req = done_req_q;
  assign br_req = br_req_q;
  assign fb_req = fb_req_q;
  assign fl_req = fl_req_q;
  assign fl_release = release_q;

  // Release fill slots once passed, and all at the end of the row
  reg [3:0] release_mask;
  always @(*) begin
    release_mask = 4'd0;
    if (ring_pass) begin
      release_mask[seg_index[1:0]] = 1'b1;
    end
    if (state == FINISH) begin
      release_mask = fill_busy & fl_done;
    end
  end

  // Finish condition
  wire finish_free = (state == FINISH) & onchip_hold & ~free_pending;
  wire finish_clear = (state == FINISH) & ~onchip_hold & ~free_pending & (fill_busy == 4'd0) & (inflight == 2'd0);

  assign eng_free_req = free_pending;
  assign eng_free_seg = free_seg;

  always @(posedge clk) begin
    if (rst) begin
      fetch_word <= 13'd0;
      fetch_word_up <= 13'd1;
      seg_ready <= 1'b0;
      seg_ring <= 1'b0;
      onchip_hold <= 1'b0;
      free_pending <= 1'b0;
      fill_next <= 9'd0;
      fill_next_up <= 9'd1;
      fill_busy <= 4'd0;
      inflight <= 2'd0;
    end else begin
      if (take_load) begin
        fetch_word <= 13'd0;
        fetch_word_up <= 13'd1;
        fill_next <= 9'd0;
        fill_next_up <= 9'd1;
        fill_slot <= ri_first_slot;
        seg_ready <= ri_head_valid & (ri_head_seq == 8'd0);
        seg_ring <= 1'b0;
        onchip_hold <= ri_head_valid & (ri_head_seq == 8'd0);
      end else begin
        // Take each count from its +1 copy, and step the copy from the count itself. The grant then only
        // enables the flops, because synthesis would fold the enable of x <= x + 1 into its carry chain.
        if (fetch_gnt) begin
          fetch_word <= fetch_word_up;
          fetch_word_up <= fetch_word + 13'd2;
        end
        if (fetch_gnt & seg_last_word) begin
          seg_ready <= 1'b0;
        end else if (prepare_ring | prepare_head | prepare_link) begin
          seg_ready <= 1'b1;
        end
        if (prepare_ring) begin
          seg_ring <= 1'b1;
        end else if (prepare_head | prepare_link) begin
          seg_ring <= 1'b0;
        end
        if (prepare_head) begin
          onchip_hold <= 1'b1;
        end else if (finish_free) begin
          onchip_hold <= 1'b0;
        end
        if (fill_gnt) begin
          fill_next <= fill_next_up;
          fill_next_up <= fill_next + 9'd2;
          fill_slot <= fill_slot + 16'd1;
        end
      end
      if (prepare_link | finish_free) begin
        free_pending <= 1'b1;
      end else if (eng_free_gnt) begin
        free_pending <= 1'b0;
      end
      fill_busy <= (fill_busy & ~release_mask) | ({3'd0, fill_gnt} << fill_next[1:0]);
      if (fetch_gnt & ~(br_rvalid | fb_rvalid)) begin
        inflight <= inflight + 2'd1;
      end else if (~fetch_gnt & (br_rvalid | fb_rvalid)) begin
        inflight <= inflight - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (take_load) begin
      cur_seg <= ri_head_seg;
    end else if (prepare_head) begin
      cur_seg <= head_seg;
    end else if (prepare_link) begin
      cur_seg <= link_rd_next;
    end
    if (prepare_link | finish_free) begin
      free_seg <= cur_seg;
    end
  end

  // Returned words
  wire         word_valid = br_rvalid | fb_rvalid;
  wire [127:0] word_data = br_rvalid ? br_rdata : fb_rdata;
  wire         fetch_complete = closed & ~below_words(fetch_word, nwords_whole, nwords_part) & (inflight == 2'd0) & ~word_valid;

  // Window shift and fill
  // Reads are asked for only while the window has room for them, so a returned word always finds a slot.
  // Zero words follow the last word of a closed row, so the last records can be aligned.
  wire [7:0]   pos_aux = ~pos_n;
  wire         win_shift = pos_aux[7];
  wire [2:0]   win_kept = win_count - {2'd0, win_shift};
  wire         from_zero = (win_kept != WINDOW_WORDS) & fetch_complete & (state == RUN);
  wire         win_push = word_valid | from_zero;
  wire [127:0] win_new = word_valid ? word_data : 128'd0;

  // Hold the window words, shifted down as the position passes a word
  genvar slot;
  generate
    for (slot = 0; slot < WINDOW_WORDS; slot = slot + 1) begin : g_window
      wire        push_here = win_push & (win_kept == slot);
      wire        word_clk;
      reg [127:0] word;

      if (slot == WINDOW_WORDS - 1) begin : g_last
        sbuf_clock_gate u_gate (.clk(clk), .enable(push_here), .scan_en(scan_en), .gclk(word_clk));

        always @(posedge word_clk) begin
          word <= win_new;
        end
      end else begin : g_inner
        sbuf_clock_gate u_gate (.clk(clk), .enable(win_shift | push_here), .scan_en(scan_en), .gclk(word_clk));

        always @(posedge word_clk) begin
          word <= push_here ? win_new : window[128*(slot+1) +: 128];
        end
      end

      assign window[128*slot +: 128] = word;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst | take_load) begin
      win_count <= 3'd0;
      word_base <= 13'd0;
    end else begin
      win_count <= win_kept + {2'd0, win_push};
      if (win_shift) begin
        word_base <= word_base + 13'd1;
      end
    end
  end

  // Decode loop
  // Only the 17 bits that the count needs are aligned here, coarse shifts first. The position never
  // exceeds 191, so bits 7 and 6 form one three-way select.
  // Bit 0 of the pair is never reached, because a field starting at 191 ends at bit 254
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] window_pair = {window[127:0], window[255:128]};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [79:0]  loop_s6 = pos[7] ? window_pair[127:48] : (pos[6] ? window_pair[191:112] : window_pair[255:176]);
  wire [47:0]  loop_s5 = pos[5] ? loop_s6[47:0] : loop_s6[79:32];
  wire [31:0]  loop_s4 = pos[4] ? loop_s5[31:0] : loop_s5[47:16];
  wire [23:0]  loop_s3 = pos[3] ? loop_s4[23:0] : loop_s4[31:8];
  wire [19:0]  loop_s2 = pos[2] ? loop_s3[19:0] : loop_s3[23:4];
  wire [17:0]  loop_s1 = pos[1] ? loop_s2[17:0] : loop_s2[19:2];
  wire [16:0]  lead = pos[0] ? loop_s1[16:0] : loop_s1[17:1];

  // Align the 64-bit field beside the loop
  wire [126:0] field_s6 = pos_aux[7] ? window_pair[127:1] : (pos_aux[6] ? window_pair[191:65] : window_pair[255:129]);
  wire [94:0]  field_s5 = pos_aux[5] ? field_s6[94:0] : field_s6[126:32];
  wire [78:0]  field_s4 = pos_aux[4] ? field_s5[78:0] : field_s5[94:16];
  wire [70:0]  field_s3 = pos_aux[3] ? field_s4[70:0] : field_s4[78:8];
  wire [66:0]  field_s2 = pos_aux[2] ? field_s3[66:0] : field_s3[70:4];
  wire [64:0]  field_s1 = pos_aux[1] ? field_s2[64:0] : field_s2[66:2];
  wire [63:0]  field = pos_aux[0] ? field_s1[63:0] : field_s1[64:1];
  wire         eob_bit = field[32];

  // Find the first one in each nibble of the first 16 bits
  // The count is split by nibble, so no path runs through a 16-bit priority chain.
  reg [15:0] first_in_nibble;
  reg [3:0]  nibble_any;
  always @(*) begin : nibbles
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      nibble_any[k] = |lead[16-4*k -: 4];
      first_in_nibble[4*k] = lead[16-4*k];
      first_in_nibble[4*k+1] = ~lead[16-4*k] & lead[15-4*k];
      first_in_nibble[4*k+2] = ~lead[16-4*k] & ~lead[15-4*k] & lead[14-4*k];
      first_in_nibble[4*k+3] = ~lead[16-4*k] & ~lead[15-4*k] & ~lead[14-4*k] & lead[13-4*k];
    end
  end

  // Count leading zeros as a one-hot code
  wire        lead_zero = ~|nibble_any;
  wire [16:0] zeros_onehot;
  assign zeros_onehot[3:0] = first_in_nibble[3:0];
  assign zeros_onehot[7:4] = {4{~nibble_any[0]}} & first_in_nibble[7:4];
  assign zeros_onehot[11:8] = {4{~|nibble_any[1:0]}} & first_in_nibble[11:8];
  assign zeros_onehot[15:12] = {4{~|nibble_any[2:0]}} & first_in_nibble[15:12];
  assign zeros_onehot[16] = lead_zero;

  reg [4:0] zeros;
  always @(*) begin : zero_count
    integer j;
    zeros = 5'd0;
    for (j = 0; j < 17; j = j + 1) begin
      zeros = zeros | ({5{zeros_onehot[j]}} & j[4:0]);
    end
  end

  // Select the next position
  // Every code length 2z+1 is odd, so bit 0 of the next position is the inverse of bit 0 now, and
  // each candidate pos + 2z + 1 is formed from the position alone. Each nibble selects among its own
  // four finished sums, and a two-level tree on the nibbles that hold a one picks the result.
  reg [118:0] candidate;
  reg [27:0]  nibble_pos;
  always @(*) begin : candidates
    integer j;
    integer k;
    for (j = 0; j < 17; j = j + 1) begin
      candidate[7*j +: 7] = {1'b0, pos_aux[6:1]} + {6'd0, pos_aux[0]} + j[6:0];
    end
    for (k = 0; k < 4; k = k + 1) begin
      nibble_pos[7*k +: 7] = ({7{first_in_nibble[4*k]}} & candidate[28*k +: 7])
                           | ({7{first_in_nibble[4*k+1]}} & candidate[28*k+7 +: 7])
                           | ({7{first_in_nibble[4*k+2]}} & candidate[28*k+14 +: 7])
                           | ({7{first_in_nibble[4*k+3]}} & candidate[28*k+21 +: 7]);
    end
  end
  wire [6:0] first_half_pos = nibble_any[0] ? nibble_pos[6:0] : nibble_pos[13:7];
  wire [6:0] second_half_pos = nibble_any[2] ? nibble_pos[20:14] : (nibble_any[3] ? nibble_pos[27:21] : candidate[118:112]);
  wire [6:0] code_pos_upper = (nibble_any[0] | nibble_any[1]) ? first_half_pos : second_half_pos;
  wire [7:0] code_pos = {code_pos_upper, ~pos_aux[0]};

  wire [7:0] mode_pos = {1'b0, pos_aux[6:0]} + 8'd64;
  wire       is_eob = ~expect_mode & lead_zero & eob_bit;

  // Decide whether the loop may take a step
  // A row ends where a mode record would start at its length.
  wire [18:0] length_done = {word_base[11:0], 7'd0} + {11'd0, pos_aux};
  wire        at_end = expect_mode & closed & (length_done == length_bits);
  wire        overrun = closed & ~below_words(word_base, nwords_whole, nwords_part);
  wire        row_end = at_end | overrun;
  wire        bits_ready = (win_count >= 3'd2) | ((win_count == 3'd1) & (pos_aux[7:6] == 2'b00));
  wire [3:0]  out_need = {1'b0, out_count} + {2'd0, s1_count} + (expect_mode ? 4'd2 : 4'd1);
  wire        step = (state == RUN) & ~row_end & bits_ready & (s1_count[1] == 1'b0) & (out_need <= OUT_DEPTH);

  wire       take_code = step & ~expect_mode;
  wire       take_mode = step & expect_mode;
  wire [7:0] pos_next = ({8{take_code}} & code_pos) | ({8{take_mode}} & mode_pos) | ({8{~step}} & {1'b0, pos_aux[6:0]});

  // Keep an inverted copy of the position for the field shifter and the window. Its fanout stays off the
  // loop, and being inverted it is not merged with the loop register in synthesis.
  always @(posedge clk) begin
    if (rst | take_load) begin
      pos <= 8'd0;
      pos_n <= 8'hff;
      expect_mode <= 1'b1;
    end else begin
      pos <= pos_next;
      pos_n <= ~pos_next;
      if (step) begin
        expect_mode <= is_eob;
      end
    end
  end

  // Extract stage
  wire s1_clk;
  sbuf_clock_gate u_gate_extract (.clk(clk), .enable(step), .scan_en(scan_en), .gclk(s1_clk));

  always @(posedge s1_clk) begin
    s1_bits <= field;
    s1_zeros <= zeros;
    if (expect_mode) begin
      s1_kind <= KIND_MODE;
    end else if (is_eob) begin
      s1_kind <= KIND_EOB;
    end else begin
      s1_kind <= KIND_LEVEL;
    end
  end

  always @(posedge clk) begin
    if (rst | take_load) begin
      s1_count <= 2'd0;
    end else if (step) begin
      s1_count <= expect_mode ? 2'd2 : 2'd1;
    end else if (s1_count != 2'd0) begin
      s1_count <= s1_count - 2'd1;
    end
  end

  // Map the code number back to a level
  wire [5:0]  code_shift = 6'd32 - {s1_zeros, 1'b0};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [32:0] code_number = s1_bits[63:31] >> code_shift;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] magnitude = code_number[16:1];
  wire [31:0] level = code_number[0] ? (32'd0 - {16'd0, magnitude}) : {16'd0, magnitude};

  reg [31:0] s1_data;
  reg [7:0]  s1_tag;
  always @(*) begin
    if (s1_kind == KIND_MODE) begin
      s1_data = s1_count[1] ? s1_bits[31:0] : s1_bits[63:32];
      s1_tag = s1_count[1] ? TAG_MODE_LO : TAG_MODE_HI;
    end else if (s1_kind == KIND_EOB) begin
      s1_data = 32'd0;
      s1_tag = TAG_EOB;
    end else begin
      s1_data = level;
      s1_tag = TAG_LEVEL;
    end
  end

  // Row control
  wire end_write = (state == RUN) & row_end & (s1_count == 2'd0) & (out_count != OUT_DEPTH);
  wire absent_write = (state == ABSENT) & (out_count != OUT_DEPTH);

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (eng_start) begin
            state <= TAKE;
          end
        end
        TAKE: begin
          if (ri_take_ack) begin
            state <= ri_take_ok ? RUN : ABSENT;
          end
        end
        ABSENT: begin
          if (absent_write) begin
            state <= IDLE;
          end
        end
        RUN: begin
          if (end_write) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish_clear) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (ri_done_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      row <= eng_start_row;
    end
  end

  // Request flops
  // The first bank read of a closed resident row is asked for on the take answer itself, which keeps the
  // refill latency at its old count.
  wire run_next = (state == RUN) & ~end_write;
  wire first_read = take_load & ri_head_valid & (ri_head_seq == 8'd0) & ~ri_open & (ri_length_bits != 19'd0);

  always @(posedge clk) begin
    if (rst) begin
      take_req_q <= 1'b0;
      refresh_req_q <= 1'b0;
      done_req_q <= 1'b0;
      br_req_q <= 1'b0;
      fb_req_q <= 1'b0;
      fl_req_q <= 1'b0;
      release_q <= 4'd0;
    end else begin
      take_req_q <= ((state == IDLE) & eng_start) | ((state == TAKE) & ~ri_take_ack);
      refresh_req_q <= run_next & refresh_want & ~refresh_load;
      done_req_q <= ((state == FINISH) & finish_clear) | ((state == DONE) & ~ri_done_ack);
      br_req_q <= (run_next & br_want & ~fetch_gnt) | first_read;
      fb_req_q <= run_next & fb_want & ~fetch_gnt;
      fl_req_q <= run_next & fl_want & ~fill_gnt;
      release_q <= release_mask;
    end
  end

  // Element queue write
  reg        out_write;
  reg [40:0] out_entry;
  always @(*) begin
    out_write = 1'b0;
    out_entry = {1'b0, s1_tag, s1_data};
    if (take_load) begin
      out_write = 1'b1;
      out_entry = {1'b0, TAG_ROW_START, 16'd0, ri_frame, row};
    end else if (absent_write) begin
      out_write = 1'b1;
      out_entry = {1'b1, TAG_ROW_ABSENT, 24'd0, row};
    end else if (end_write) begin
      out_write = 1'b1;
      out_entry = {1'b1, TAG_ROW_END, 29'd0, flags[2], flags[1] | read_error, flags[0]};
    end else if (s1_count != 2'd0) begin
      out_write = 1'b1;
    end
  end

  wire out0_clk;
  wire out1_clk;
  wire out2_clk;
  wire out3_clk;
  sbuf_clock_gate u_gate_out0 (.clk(clk), .enable(out_write & (out_wr == 2'd0)), .scan_en(scan_en), .gclk(out0_clk));
  sbuf_clock_gate u_gate_out1 (.clk(clk), .enable(out_write & (out_wr == 2'd1)), .scan_en(scan_en), .gclk(out1_clk));
  sbuf_clock_gate u_gate_out2 (.clk(clk), .enable(out_write & (out_wr == 2'd2)), .scan_en(scan_en), .gclk(out2_clk));
  sbuf_clock_gate u_gate_out3 (.clk(clk), .enable(out_write & (out_wr == 2'd3)), .scan_en(scan_en), .gclk(out3_clk));

  always @(posedge out0_clk) begin
    out0 <= out_entry;
  end

  always @(posedge out1_clk) begin
    out1 <= out_entry;
  end

  always @(posedge out2_clk) begin
    out2 <= out_entry;
  end

  always @(posedge out3_clk) begin
    out3 <= out_entry;
  end

  // Element queue read
  // An abandoned row is still decoded to its end, so its elements are popped and dropped here.
  reg [40:0] out_head;
  always @(*) begin
    case (out_rd)
      2'd0: out_head = out0;
      2'd1: out_head = out1;
      2'd2: out_head = out2;
      default: out_head = out3;
    endcase
  end
  wire out_pop = (out_count != 3'd0) & (eo_ready | eng_abandon);

  assign eo_valid = (out_count != 3'd0) & ~eng_abandon;
  assign eo_data = out_head[31:0];
  assign eo_tag = out_head[39:32];
  assign eo_last = out_head[40];

  always @(posedge clk) begin
    if (rst) begin
      out_rd <= 2'd0;
      out_wr <= 2'd0;
      out_count <= 3'd0;
    end else begin
      if (out_write) begin
        out_wr <= out_wr + 2'd1;
      end
      if (out_pop) begin
        out_rd <= out_rd + 2'd1;
      end
      out_count <= out_count + {2'd0, out_write} - {2'd0, out_pop};
    end
  end

  assign eng_idle = (state == IDLE) & (out_count == 3'd0);

endmodule
