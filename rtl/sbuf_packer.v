// Lane packer

module sbuf_packer (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // ingress FIFO read side
  input  wire         lane_valid,
  output wire         lane_ready,
  input  wire [31:0]  lane_data,
  input  wire [7:0]   lane_tag,
  input  wire         lane_flush,

  // segment allocator
  output wire         alloc_req,
  input  wire         alloc_gnt,
  input  wire [6:0]   alloc_seg,
  output wire         alloc_prev_valid,
  output wire [6:0]   alloc_prev_seg,

  // bank write
  output wire         bw_req,
  input  wire         bw_gnt,
  output wire [10:0]  bw_addr,
  output wire [127:0] bw_data,

  // row index updates
  output wire         ri_req,
  input  wire         ri_gnt,
  output wire [1:0]   ri_op,
  output wire [7:0]   ri_row,
  output wire [7:0]   ri_frame,
  output wire [6:0]   ri_seg,
  output wire [15:0]  ri_slot,
  output wire [18:0]  ri_length,
  output wire [2:0]   ri_flags,

  // ring write queue
  input  wire [15:0]  sp_next_slot,
  output wire         sp_push,
  output wire [6:0]   sp_seg,
  output wire [7:0]   sp_row,

  // committed progress for readers
  output wire [7:0]   lane_row,
  output wire         lane_open,
  output wire [11:0]  lane_commit_words,

  output wire         protocol_error
);

  // Element tags
  localparam [7:0] TAG_MODE_LO   = 8'h01;
  localparam [7:0] TAG_MODE_HI   = 8'h02;
  localparam [7:0] TAG_LEVEL     = 8'h03;
  localparam [7:0] TAG_EOB       = 8'h04;
  localparam [7:0] TAG_ROW_START = 8'h05;
  localparam [7:0] TAG_ROW_END   = 8'h06;

  // Row index operations
  localparam [1:0] OP_START   = 2'd0;
  localparam [1:0] OP_SEGMENT = 2'd1;
  localparam [1:0] OP_CLOSE   = 2'd2;

  // Pipeline item kinds
  localparam [2:0] KIND_LEVEL = 3'd0;
  localparam [2:0] KIND_EOB   = 3'd1;
  localparam [2:0] KIND_MODE  = 3'd2;
  localparam [2:0] KIND_START = 3'd3;
  localparam [2:0] KIND_END   = 3'd4;

  // Order check states
  localparam [1:0] FE_IDLE  = 2'd0;
  localparam [1:0] FE_ROW   = 2'd1;
  localparam [1:0] FE_LO    = 2'd2;
  localparam [1:0] FE_BLOCK = 2'd3;

  // Word queue entry kinds
  localparam [1:0] Q_WORD  = 2'd0;
  localparam [1:0] Q_START = 2'd1;
  localparam [1:0] Q_END   = 2'd2;

  // Writer states
  localparam [1:0] W_HEAD  = 2'd0;
  localparam [1:0] W_ALLOC = 2'd1;
  localparam [1:0] W_SEGOP = 2'd2;

  // End of block is code number 65537, so m = 65538
  localparam [16:0] EOB_M = 17'h10002;
  localparam [63:0] EOB_CODE = {16'd0, EOB_M, 31'd0};

  // A row holds at most 255 segments. Past this length only one more code and an EOB fit.
  localparam [18:0] ROW_FULL_BITS = 19'd522143;

  localparam QUEUE_DEPTH = 4;

  // Tag decode
  wire is_lo    = lane_tag == TAG_MODE_LO;
  wire is_hi    = lane_tag == TAG_MODE_HI;
  wire is_level = lane_tag == TAG_LEVEL;
  wire is_eob   = lane_tag == TAG_EOB;
  wire is_start = lane_tag == TAG_ROW_START;
  wire is_end   = lane_tag == TAG_ROW_END;

  reg [1:0] fe_state;
  reg       legal;

  always @* begin
    case (fe_state)
      FE_IDLE:  legal = is_start;
      FE_ROW:   legal = is_lo || is_end;
      FE_LO:    legal = is_hi;
      default:  legal = is_level || is_eob;
    endcase
  end

  // Level range check and clamp
  wire        level_in_range = lane_data[31:15] == {17{lane_data[31]}};
  wire [15:0] level_clamped = level_in_range ? lane_data[15:0] : {lane_data[31], {15{!lane_data[31]}}};
  wire        level_positive = !level_clamped[15] && level_clamped != 16'd0;
  wire [15:0] level_magnitude = ~level_clamped + 16'd1;
  wire [16:0] level_m = level_positive ? {level_clamped, 1'b0} : {level_magnitude, 1'b1};

  // Credit for the word queue
  reg  [2:0] queue_count;
  reg        s0_valid;
  reg        s1_valid;
  wire [3:0] in_flight = {1'b0, queue_count} + {3'd0, s0_valid} + {3'd0, s1_valid};
  wire       room = in_flight < QUEUE_DEPTH;

  // Flush of a row cut short by an ingress reset
  // The lane's reset marker is taken like an element, and the open row is closed behind it.
  reg  flush_pending;
  wire flushing = flush_pending || (lane_flush && fe_state != FE_IDLE);
  wire inject_eob = flushing && room && fe_state == FE_BLOCK;
  wire inject_end = flushing && room && (fe_state == FE_ROW || fe_state == FE_LO);

  assign lane_ready = !rst && !flush_pending && room;

  wire take = lane_valid && lane_ready;
  wire take_element = take && !lane_flush;
  wire take_legal = take && legal;
  wire range_error = take_legal && is_level && !level_in_range;

  wire emit_start = take_legal && is_start;
  wire emit_end   = (take_legal && is_end) || inject_end;
  wire emit_mode  = take_legal && is_hi;
  wire emit_level = take_legal && is_level;
  wire emit_eob   = (take_legal && is_eob) || inject_eob;
  wire s0_load    = emit_start || emit_end || emit_mode || emit_level || emit_eob;

  // Order state and row flags
  reg fe_protocol;
  reg protocol_q;

  always @(posedge clk) begin
    if (rst) begin
      fe_state <= FE_IDLE;
      fe_protocol <= 1'b0;
      flush_pending <= 1'b0;
      protocol_q <= 1'b0;
    end else begin
      protocol_q <= (take_element && !legal) || range_error;
      if (emit_start) begin
        fe_state <= FE_ROW;
        fe_protocol <= 1'b0;
      end else if (emit_end) begin
        fe_state <= FE_IDLE;
      end else if (take_legal && is_lo) begin
        fe_state <= FE_LO;
      end else if (emit_mode) begin
        fe_state <= FE_BLOCK;
      end else if (emit_eob) begin
        fe_state <= FE_ROW;
      end
      if ((take_element && !legal && fe_state != FE_IDLE) || range_error) begin
        fe_protocol <= 1'b1;
      end
      if (inject_end) begin
        flush_pending <= 1'b0;
      end else if (take && lane_flush && fe_state != FE_IDLE) begin
        flush_pending <= 1'b1;
      end
    end
  end

  // Hold the low half of the mode record
  wire       lo_clk;
  reg [31:0] mode_lo;

  sbuf_clock_gate u_lo_gate (
    .clk(clk),
    .enable(take_legal && is_lo),
    .scan_en(scan_en),
    .gclk(lo_clk)
  );

  always @(posedge lo_clk) begin
    mode_lo <= lane_data;
  end

  // Stage 0, decoded element
  reg  [2:0]  s0_kind;
  reg  [63:0] s0_data;
  wire        s0_clk;

  always @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= s0_load;
    end
  end

  sbuf_clock_gate u_s0_gate (
    .clk(clk),
    .enable(s0_load),
    .scan_en(scan_en),
    .gclk(s0_clk)
  );

  always @(posedge s0_clk) begin
    if (emit_start) begin
      s0_kind <= KIND_START;
      s0_data <= {48'd0, lane_data[15:0]};
    end else if (emit_end) begin
      s0_kind <= KIND_END;
      s0_data <= {61'd0, fe_protocol, 1'b0, flushing};
    end else if (emit_mode) begin
      s0_kind <= KIND_MODE;
      s0_data <= {lane_data, mode_lo};
    end else if (emit_level) begin
      s0_kind <= KIND_LEVEL;
      s0_data <= {47'd0, level_m};
    end else begin
      s0_kind <= KIND_EOB;
      s0_data <= {47'd0, EOB_M};
    end
  end

  // Stage 1, Exp-Golomb encode with the code left aligned
  reg [4:0] s0_msb;

  always @* begin : find_msb
    integer bit_index;
    s0_msb = 5'd0;
    for (bit_index = 1; bit_index < 17; bit_index = bit_index + 1) begin
      if (s0_data[bit_index]) begin
        s0_msb = bit_index[4:0];
      end
    end
  end

  wire        s0_exp = s0_kind == KIND_LEVEL || s0_kind == KIND_EOB;
  wire [5:0]  s0_shift = ~{s0_msb, 1'b0};
  wire [63:0] s0_code_exp = {47'd0, s0_data[16:0]} << s0_shift;
  wire [63:0] s0_code = s0_exp ? s0_code_exp : s0_data;
  wire [6:0]  s0_length = s0_exp ? {1'b0, s0_msb, 1'b1} : 7'd64;

  reg  [2:0]  s1_kind;
  reg  [63:0] s1_code;
  reg  [6:0]  s1_length;
  wire        s1_clk;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  sbuf_clock_gate u_s1_gate (
    .clk(clk),
    .enable(s0_valid),
    .scan_en(scan_en),
    .gclk(s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_kind <= s0_kind;
    s1_code <= s0_code;
    s1_length <= s0_length;
  end

  // Stage 2, insert into the accumulator
  reg [127:0] acc;
  reg [6:0]   acc_bits;
  reg [18:0]  row_bits;
  reg         row_full;
  reg         row_dropping;
  reg         block_open;
  reg         s2_truncated;
  reg         s2_protocol_pulse;

  wire s1_is_code = s1_valid && (s1_kind == KIND_LEVEL || s1_kind == KIND_EOB || s1_kind == KIND_MODE);
  wire s1_is_start = s1_valid && s1_kind == KIND_START;
  wire s1_is_end = s1_valid && s1_kind == KIND_END;

  // Once the row is full, an open block is closed with EOB and the rest of the row is dropped
  wire         replace_eob = row_full && block_open;
  wire         insert = s1_is_code && !row_dropping && (!row_full || block_open);
  wire         cut_row = s1_is_code && !row_dropping && row_full;
  wire [63:0]  insert_code = replace_eob ? EOB_CODE : s1_code;
  wire [6:0]   insert_length = replace_eob ? 7'd33 : s1_length;
  wire [191:0] insert_shifted = {insert_code, 128'd0} >> acc_bits;
  wire [127:0] merged_word = acc | insert_shifted[191:64];
  wire [7:0]   total_bits = {1'b0, acc_bits} + {1'b0, insert_length};
  wire         word_out = insert && total_bits[7];
  wire [18:0]  row_bits_next = row_bits + {12'd0, insert_length};
  wire         end_has_word = acc_bits != 7'd0;
  wire         acc_clk;

  sbuf_clock_gate u_acc_gate (
    .clk(clk),
    .enable(rst || insert || s1_is_end),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always @(posedge acc_clk) begin
    if (rst || s1_is_end) begin
      acc <= 128'd0;
    end else if (total_bits[7]) begin
      acc <= {insert_shifted[63:0], 64'd0};
    end else begin
      acc <= merged_word;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      acc_bits <= 7'd0;
      row_bits <= 19'd0;
      row_full <= 1'b0;
      row_dropping <= 1'b0;
      block_open <= 1'b0;
      s2_truncated <= 1'b0;
      s2_protocol_pulse <= 1'b0;
    end else begin
      s2_protocol_pulse <= cut_row;
      if (s1_is_start || s1_is_end) begin
        acc_bits <= 7'd0;
        row_bits <= 19'd0;
        row_full <= 1'b0;
        row_dropping <= 1'b0;
        block_open <= 1'b0;
        s2_truncated <= 1'b0;
      end else begin
        if (insert) begin
          acc_bits <= total_bits[6:0];
          row_bits <= row_bits_next;
          row_full <= row_bits_next > ROW_FULL_BITS;
          block_open <= !replace_eob && (s1_kind == KIND_MODE || (s1_kind == KIND_LEVEL && block_open));
        end
        if (cut_row) begin
          row_dropping <= 1'b1;
          s2_truncated <= 1'b1;
        end
      end
    end
  end

  // Word queue
  localparam ENTRY_BITS = 153;

  wire [QUEUE_DEPTH*ENTRY_BITS-1:0] q_entries;
  reg  [1:0]   q_write_ptr;
  wire         q_push = word_out || s1_is_start || s1_is_end;
  wire [1:0]   push_kind = s1_is_start ? Q_START : (s1_is_end ? Q_END : Q_WORD);
  wire [127:0] push_word = s1_is_end ? acc : merged_word;
  wire [22:0]  push_meta = s1_is_start ? {7'd0, s1_code[15:0]}
                                       : {end_has_word, s1_code[2] || s2_truncated, s1_code[1], s1_code[0] || s2_truncated, row_bits};
  wire         q_pop;

  genvar entry;
  generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_queue
      wire                  entry_clk;
      reg  [ENTRY_BITS-1:0] entry_q;

      sbuf_clock_gate u_entry_gate (
        .clk(clk),
        .enable(q_push && q_write_ptr == entry),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= {push_kind, push_meta, push_word};
      end

      assign q_entries[entry*ENTRY_BITS +: ENTRY_BITS] = entry_q;
    end
  endgenerate

  wire [2:0] queue_count_popped = q_push ? queue_count : queue_count - 3'd1;

  always @(posedge clk) begin
    if (rst) begin
      q_write_ptr <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (q_push) begin
        q_write_ptr <= q_write_ptr + 2'd1;
      end
      queue_count <= q_pop ? queue_count_popped : queue_count + {2'd0, q_push};
    end
  end

  // Queue head, read through a one-hot pointer, which maps to far fewer cells than a mux tree
  reg  [QUEUE_DEPTH-1:0] q_read_hot;
  reg  [ENTRY_BITS-1:0]  head_entry;

  always @(posedge clk) begin
    if (rst) begin
      q_read_hot <= {{QUEUE_DEPTH-1{1'b0}}, 1'b1};
    end else if (q_pop) begin
      q_read_hot <= {q_read_hot[QUEUE_DEPTH-2:0], q_read_hot[QUEUE_DEPTH-1]};
    end
  end

  always @* begin : read_head
    integer index;
    head_entry = {ENTRY_BITS{1'b0}};
    for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin
      head_entry = head_entry | ({ENTRY_BITS{q_read_hot[index]}} & q_entries[index*ENTRY_BITS +: ENTRY_BITS]);
    end
  end

  wire                  head_valid = queue_count != 3'd0;
  wire [21:0]           head_meta = head_entry[149:128];
  wire [127:0]          head_word = head_entry[127:0];

  // Keep the head's kind and word flag in flops of their own
  // The bank write request is decoded from them. The next head is the pushed entry when the queue is empty after
  // this cycle's pop, else the entry after the head on a pop. Both outcomes are formed beside the grant, which
  // comes late from the bank arbiter and only picks one.
  reg  [1:0]            head_kind;
  reg                   head_has_end_word;
  reg  [2:0]            next_info;
  wire [QUEUE_DEPTH-1:0] next_hot = {q_read_hot[QUEUE_DEPTH-2:0], q_read_hot[QUEUE_DEPTH-1]};
  wire [2:0]            push_info = {push_kind, push_meta[22]};
  wire [2:0]            info_popped = (q_push && queue_count == 3'd1) ? push_info : next_info;
  wire [2:0]            info_kept = (q_push && queue_count == 3'd0) ? push_info : {head_kind, head_has_end_word};

  always @* begin : read_next_info
    integer index;
    next_info = 3'd0;
    for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin
      next_info = next_info | ({3{next_hot[index]}} & q_entries[index*ENTRY_BITS+150 +: 3]);
    end
  end

  always @(posedge clk) begin
    {head_kind, head_has_end_word} <= q_pop ? info_popped : info_kept;
  end

  // Writer
  reg  [1:0]  w_state;
  reg  [3:0]  word_index;
  reg         seg_fresh;
  reg         end_word_done;
  reg  [6:0]  tail_seg;
  reg         tail_valid;
  reg  [6:0]  new_seg;
  reg  [7:0]  row_q;
  reg         open_q;
  reg  [11:0] commit_q;
  reg  [11:0] commit_up;
  reg         push_q;
  reg  [6:0]  push_seg_q;

  wire at_head = w_state == W_HEAD && head_valid;
  wire head_start = at_head && head_kind == Q_START;
  wire head_end = at_head && head_kind == Q_END;
  wire head_has_word = at_head && (head_kind == Q_WORD || (head_kind == Q_END && head_has_end_word && !end_word_done));
  wire need_seg = word_index == 4'd0 && !seg_fresh;
  wire head_pad = head_end && !head_has_word && word_index != 4'd0;
  wire head_close = head_end && !head_has_word && word_index == 4'd0;
  wire write_word = head_has_word && !need_seg;
  wire write_any = write_word || head_pad;

  // Request bank writes from a flop
  // The flop is set from this cycle's want and cleared in the cycle after a grant, so a word is never written
  // twice, and a packer writes at most every other cycle, twice its highest word rate. A want that waits stays
  // true, because the writer's state moves only on a grant while the head holds a word.
  reg  bw_req_q;
  wire write_done = bw_req_q && bw_gnt;

  always @(posedge clk) begin
    if (rst) begin
      bw_req_q <= 1'b0;
    end else begin
      bw_req_q <= write_any && !write_done;
    end
  end

  wire segop = w_state == W_SEGOP;

  assign q_pop = ((head_start || head_close) && ri_gnt) || (write_done && head_kind == Q_WORD);

  always @(posedge clk) begin
    if (rst) begin
      w_state <= W_HEAD;
      word_index <= 4'd0;
      seg_fresh <= 1'b0;
      end_word_done <= 1'b0;
      tail_valid <= 1'b0;
      open_q <= 1'b0;
      commit_q <= 12'd0;
      commit_up <= 12'd1;
      push_q <= 1'b0;
    end else begin
      push_q <= write_done && word_index == 4'd15;
      case (w_state)
        W_ALLOC: begin
          if (alloc_gnt) begin
            w_state <= W_SEGOP;
          end
        end
        W_SEGOP: begin
          if (ri_gnt) begin
            w_state <= W_HEAD;
            tail_valid <= 1'b1;
            seg_fresh <= 1'b1;
          end
        end
        default: begin
          if (head_has_word && need_seg) begin
            w_state <= W_ALLOC;
          end
        end
      endcase
      if (head_start && ri_gnt) begin
        open_q <= 1'b1;
        commit_q <= 12'd0;
        commit_up <= 12'd1;
        tail_valid <= 1'b0;
        word_index <= 4'd0;
      end
      // Count only whole words of the open row; the closing words become readable through the row length
      // Step the +1 copy from the count, so the grant only enables the flops
      if (write_done && head_kind != Q_END) begin
        commit_q <= commit_up;
        commit_up <= commit_q + 12'd2;
      end
      if (write_done) begin
        word_index <= word_index + 4'd1;
        seg_fresh <= 1'b0;
        if (head_kind == Q_END) begin
          end_word_done <= 1'b1;
        end
      end
      if (head_close && ri_gnt) begin
        open_q <= 1'b0;
        end_word_done <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (w_state == W_ALLOC && alloc_gnt) begin
      new_seg <= alloc_seg;
    end
    if (segop && ri_gnt) begin
      tail_seg <= new_seg;
    end
    if (head_start && ri_gnt) begin
      row_q <= head_meta[7:0];
    end
    if (write_done) begin
      push_seg_q <= tail_seg;
    end
  end

  // Allocator request
  assign alloc_req = w_state == W_ALLOC;
  assign alloc_prev_valid = tail_valid;
  assign alloc_prev_seg = tail_seg;

  // Bank write request
  assign bw_req = bw_req_q;
  assign bw_addr = {tail_seg, word_index};
  assign bw_data = head_pad ? 128'd0 : head_word;

  // Row index request
  assign ri_req = head_start || head_close || segop;
  assign ri_op = segop ? OP_SEGMENT : (head_start ? OP_START : OP_CLOSE);
  assign ri_row = head_start ? head_meta[7:0] : row_q;
  assign ri_frame = head_meta[15:8];
  assign ri_seg = new_seg;
  assign ri_slot = sp_next_slot;
  assign ri_length = head_meta[18:0];
  assign ri_flags = head_meta[21:19];

  // Ring write queue
  assign sp_push = push_q;
  assign sp_seg = push_seg_q;
  assign sp_row = row_q;

  assign protocol_error = protocol_q || s2_protocol_pulse;

  // Reader progress
  assign lane_row = row_q;
  assign lane_open = open_q;
  assign lane_commit_words = commit_q;

endmodule
