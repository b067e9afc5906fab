// sbuf reference model

`timescale 1ns/1ps

package sbuf_model_pkg;

    // element tags
    localparam bit [7:0] TAG_MODE_LO    = 8'h01;
    localparam bit [7:0] TAG_MODE_HI    = 8'h02;
    localparam bit [7:0] TAG_LEVEL      = 8'h03;
    localparam bit [7:0] TAG_EOB        = 8'h04;
    localparam bit [7:0] TAG_ROW_START  = 8'h05;
    localparam bit [7:0] TAG_ROW_END    = 8'h06;
    localparam bit [7:0] TAG_ROW_ABSENT = 8'h07;

    localparam int SEGMENT_BITS  = 2048;
    localparam int EOB_CODE      = 65537;
    localparam int ROW_FULL_BITS = 522143;

    typedef struct packed {
        bit [7:0]  tag;
        bit [31:0] value;
    } element_t;

    // ingress protocol position within a lane
    typedef enum int {
        OUTSIDE_ROW,
        BETWEEN_BLOCKS,
        AFTER_MODE_LO,
        IN_BLOCK
    } lane_state_t;

    function automatic string tag_name(bit [7:0] tag);
        case (tag)
            TAG_MODE_LO:    return "MODE_LO";
            TAG_MODE_HI:    return "MODE_HI";
            TAG_LEVEL:      return "LEVEL";
            TAG_EOB:        return "EOB";
            TAG_ROW_START:  return "ROW_START";
            TAG_ROW_END:    return "ROW_END";
            TAG_ROW_ABSENT: return "ROW_ABSENT";
            default:        return $sformatf("tag%02h", tag);
        endcase
    endfunction

    function automatic string element_text(element_t e);
        return $sformatf("%s %08h", tag_name(e.tag), e.value);
    endfunction

    function automatic element_t make_element(bit [7:0] tag, bit [31:0] value);
        element_t e;
        e.tag = tag;
        e.value = value;
        return e;
    endfunction

    // Exp-Golomb code number of a level
    function automatic int unsigned level_code(int level);
        if (level > 0) begin
            return 2 * level - 1;
        end
        return -2 * level;
    endfunction

    // Exp-Golomb code length for code number k
    function automatic int unsigned code_length(int unsigned k);
        int unsigned m;
        int n = 0;
        m = k + 1;
        n = 0;
        while ((m >> (n + 1)) != 0) begin
            n++;
        end
        return 2 * n + 1;
    endfunction

    function automatic int clamp_level(int value);
        if (value > 32767) begin
            return 32767;
        end
        if (value < -32768) begin
            return -32768;
        end
        return value;
    endfunction

    // One row as the block will deliver it
    class row_model;
        int          serial = 0;
        int          number = 0;
        int          frame = 0;
        int          lane = 0;
        element_t    stream[$];
        bit          clamped[$];
        bit          closed = 1'b0;
        bit          protocol = 1'b0;
        bit          bad = 1'b0;
        bit          truncated_possible = 1'b0;
        bit          claimed = 1'b0;
        bit          claim_uncertain = 1'b0;
        bit          delivered = 1'b0;
        bit          resolved = 1'b0;
        bit          queued = 1'b0;
        bit          gone = 1'b0;
        realtime     resolve_time = 0.0;
        longint      bits = 0;
        longint      block_bits = 0;
        longint      stored_bits = 0;
        bit          cut = 1'b0;
        int          start_count = 0;
        int          end_count = 0;
        realtime     start_time = 0.0;
        realtime     close_time = 0.0;

        function new(int serial, int number, int frame, int lane);
            this.serial = serial;
            this.number = number;
            this.frame = frame;
            this.lane = lane;
            stream.push_back(make_element(TAG_ROW_START, {16'h0, frame[7:0], number[7:0]}));
            clamped.push_back(1'b0);
        endfunction

        function void append(element_t e, bit was_clamped);
            stream.push_back(e);
            clamped.push_back(was_clamped);
            if (was_clamped) begin
                protocol = 1'b1;
            end
        endfunction

        function int segments();
            return int'((bits + SEGMENT_BITS - 1) / SEGMENT_BITS);
        endfunction

        function string name();
            return $sformatf("row %0d (serial %0d, lane %0d)", number, serial, lane);
        endfunction
    endclass

    // Checks one refill stream against the row it was asked for
    class stream_check;
        row_model row;
        int       number = 0;
        int       port = 0;
        int       index = 0;
        bit       closing_eob = 1'b0;
        bit       done = 1'b0;
        bit       got_absent = 1'b0;
        int       clamped_seen = 0;
        realtime  accept_time = 0.0;
        bit       first_record_seen = 1'b0;
        bit       unsettled = 1'b0;

        function new(row_model row, int number, int port, realtime accept_time);
            this.row = row;
            this.number = number;
            this.port = port;
            this.accept_time = accept_time;
        endfunction

        function bit absent_allowed();
            if (row == null) begin
                return 1'b1;
            end
            return row.claim_uncertain || unsettled;
        endfunction

        function bit full_allowed();
            return row != null;
        endfunction

        // Returns an empty string when the element is what the model allows
        function string push(element_t e, bit last);
            element_t expected;
            bit [31:0] flags;
            bit block_open;
            bit mode_complete;
            int position;

            if (done) begin
                return $sformatf("element %s after the end of the row", element_text(e));
            end

            // absent answer
            if (e.tag == TAG_ROW_ABSENT) begin
                if (!absent_allowed()) begin
                    return $sformatf("ROW_ABSENT for %s, which holds data", row.name());
                end
                if (e.value != {24'h0, number[7:0]}) begin
                    return $sformatf("ROW_ABSENT value %08h for row %0d", e.value, number);
                end
                if (index != 0) begin
                    return $sformatf("ROW_ABSENT after %0d elements of row %0d", index, number);
                end
                if (!last) begin
                    return "ROW_ABSENT without last";
                end
                done = 1'b1;
                got_absent = 1'b1;
                return "";
            end
            if (!full_allowed()) begin
                return $sformatf("%s for row %0d, which must be absent", element_text(e), number);
            end

            // a bad row defines only its ROW_END
            if (row.bad && !last) begin
                index++;
                return "";
            end
            if (row.bad && e.tag == TAG_ROW_END) begin
                flags = {29'h0, row.protocol, 1'b1, 1'b0};
                if (e.value != flags) begin
                    return $sformatf("bad %s ROW_END value %08h, expected %08h", row.name(), e.value, flags);
                end
                done = 1'b1;
                return "";
            end

            // end of row
            if (e.tag == TAG_ROW_END) begin
                if (!last) begin
                    return $sformatf("ROW_END of %s without last", row.name());
                end
                flags[0] = (index < row.stream.size()) || !row.closed || closing_eob || row.cut;
                flags[1] = row.bad;
                flags[2] = clamped_seen != 0 || row.cut;
                flags[31:3] = '0;
                if (row.cut && index < row.stream.size()) begin
                    return $sformatf("%s cut at its size limit ends with ROW_END %08h at element %0d of %0d",
                                     row.name(), e.value, index, row.stream.size());
                end

                // A row whose ROW_END was still in the FIFO at a clk_ed reset is closed as truncated
                // with every block, so the flag is free there.
                if (!flags[0] && row.truncated_possible) begin
                    flags[0] = e.value[0];
                end
                if (flags[0] && !row.truncated_possible && !row.cut) begin
                    return $sformatf("%s ends early with ROW_END %08h at element %0d of %0d",
                                     row.name(), e.value, index, row.stream.size());
                end
                if (flags[0] && !closing_eob && index < row.stream.size()
                    && row.stream[index].tag != TAG_MODE_LO) begin
                    return $sformatf("%s cut inside a block at element %0d (expected %s)",
                                     row.name(), index, element_text(row.stream[index]));
                end
                if (e.value != flags) begin
                    return $sformatf("%s ROW_END value %08h, expected %08h", row.name(), e.value, flags);
                end
                done = 1'b1;
                return "";
            end

            if (last) begin
                return $sformatf("last set on %s inside %s", element_text(e), row.name());
            end
            if (closing_eob) begin
                return $sformatf("%s after the closing EOB of truncated %s", element_text(e), row.name());
            end

            // element inside the row
            if (index < row.stream.size()) begin
                expected = row.stream[index];
                if (e == expected) begin
                    if (row.clamped[index]) begin
                        clamped_seen++;
                    end
                    index++;
                    return "";
                end
            end

            // closing EOB of a cut block (mode record complete, levels so far)
            if (row.truncated_possible && e == make_element(TAG_EOB, 32'h0)) begin
                block_open = 1'b0;
                mode_complete = 1'b0;
                for (position = index - 1; position > 0; position--) begin
                    if (row.stream[position].tag == TAG_EOB) begin
                        break;
                    end
                    if (row.stream[position].tag == TAG_MODE_HI) begin
                        block_open = 1'b1;
                        mode_complete = 1'b1;
                        break;
                    end
                end
                if (block_open && mode_complete) begin
                    closing_eob = 1'b1;
                    return "";
                end
            end

            if (index < row.stream.size()) begin
                return $sformatf("%s element %0d is %s, expected %s", row.name(), index,
                                 element_text(e), element_text(row.stream[index]));
            end
            return $sformatf("%s element %0d is %s past the %0d stored", row.name(), index,
                             element_text(e), row.stream.size());
        endfunction
    endclass

    // Transaction-level model of the rows held by the block
    class sbuf_model;
        row_model    current[256];
        row_model    all_rows[$];
        lane_state_t lane_state[4] = '{default: OUTSIDE_ROW};
        row_model    lane_row[4];
        int          lane_accepted[4] = '{default: 0};
        bit          status_protocol = 1'b0;
        int          rows_delivered = 0;

        // Size limit: once the stored codes pass ROW_FULL_BITS, the next code becomes an EOB if a block
        // is open, and the rest of the row is dropped. Returns 1 when the element is dropped.
        function bit row_limit(row_model row, int lane, int code_bits);
            if (row.cut) begin
                return 1'b1;
            end
            if (row.stored_bits <= ROW_FULL_BITS) begin
                row.stored_bits += code_bits;
                return 1'b0;
            end
            row.cut = 1'b1;
            row.protocol = 1'b1;
            status_protocol = 1'b1;
            if (lane_state[lane] == IN_BLOCK) begin
                row.append(make_element(TAG_EOB, 32'h0), 1'b0);
                row.stored_bits += code_length(EOB_CODE);
                row.bits += row.block_bits;
                row.block_bits = 0;
            end else if (lane_state[lane] == AFTER_MODE_LO) begin
                void'(row.stream.pop_back());
                void'(row.clamped.pop_back());
            end
            return 1'b1;
        endfunction

        // ingress element taken by the block; serial names the row that the source is sending
        function void ingress(int lane, element_t e, realtime now, int serial);
            row_model row;
            int level;
            int number;

            lane_accepted[lane]++;
            row = lane_row[lane];
            case (e.tag)
                TAG_ROW_START: begin
                    if (lane_state[lane] != OUTSIDE_ROW) begin
                        status_protocol = 1'b1;
                        return;
                    end
                    number = int'(e.value[7:0]);
                    row = new(serial, number, int'(e.value[15:8]), lane);
                    row.start_count = lane_accepted[lane];
                    row.start_time = now;
                    current[number] = row;
                    all_rows.push_back(row);
                    lane_row[lane] = row;
                    lane_state[lane] = BETWEEN_BLOCKS;
                end
                TAG_ROW_END: begin
                    if (lane_state[lane] != BETWEEN_BLOCKS) begin
                        status_protocol = 1'b1;
                        return;
                    end
                    row.closed = 1'b1;
                    row.close_time = now;
                    row.end_count = lane_accepted[lane];
                    lane_row[lane] = null;
                    lane_state[lane] = OUTSIDE_ROW;
                end
                TAG_MODE_LO: begin
                    if (lane_state[lane] != BETWEEN_BLOCKS) begin
                        status_protocol = 1'b1;
                        return;
                    end
                    if (!row.cut) begin
                        row.append(e, 1'b0);
                        row.block_bits = 64 + code_length(EOB_CODE);
                    end
                    lane_state[lane] = AFTER_MODE_LO;
                end
                TAG_MODE_HI: begin
                    if (lane_state[lane] != AFTER_MODE_LO) begin
                        status_protocol = 1'b1;
                        return;
                    end
                    if (!row_limit(row, lane, 64)) begin
                        row.append(e, 1'b0);
                    end
                    lane_state[lane] = IN_BLOCK;
                end
                TAG_LEVEL: begin
                    if (lane_state[lane] != IN_BLOCK) begin
                        status_protocol = 1'b1;
                        return;
                    end
                    level = clamp_level(int'(e.value));
                    if (level != int'(e.value)) begin
                        status_protocol = 1'b1;
                    end
                    if (!row_limit(row, lane, code_length(level_code(level)))) begin
                        row.append(make_element(TAG_LEVEL, level), level != int'(e.value));
                        row.block_bits += code_length(level_code(level));
                    end
                end
                TAG_EOB: begin
                    if (lane_state[lane] != IN_BLOCK) begin
                        status_protocol = 1'b1;
                        return;
                    end
                    if (!row_limit(row, lane, code_length(EOB_CODE))) begin
                        row.append(make_element(TAG_EOB, 32'h0), 1'b0);
                        row.bits += row.block_bits;
                        row.block_bits = 0;
                    end
                    lane_state[lane] = BETWEEN_BLOCKS;
                end
                default: begin
                    status_protocol = 1'b1;
                end
            endcase
        endfunction

        // Reset of the ingress path of one lane. Up to window elements may still sit in the FIFO and are
        // lost, so recent rows may end early. Every accepted ROW_START still opens its row.
        function void lane_flush(int lane, int window);
            int oldest;
            oldest = lane_accepted[lane] - window;
            foreach (all_rows[i]) begin
                if (all_rows[i].lane == lane && (!all_rows[i].closed || all_rows[i].end_count > oldest)) begin
                    all_rows[i].truncated_possible = 1'b1;
                end
            end
            lane_row[lane] = null;
            lane_state[lane] = OUTSIDE_ROW;
        endfunction

        // Reset of the core: every row is gone
        function void core_reset();
            status_protocol = 1'b0;
            rows_delivered = 0;
            foreach (current[i]) begin
                current[i] = null;
            end
            foreach (lane_row[i]) begin
                lane_row[i] = null;
                lane_state[i] = OUTSIDE_ROW;
            end
        endfunction

        // A refill request for a row number, answered from the current instance
        function stream_check request(int number, int port, realtime now);
            stream_check check;
            if (current[number] == null) begin
                check = new(null, number, port, now);
                return check;
            end
            return request_row(current[number], port, now);
        endfunction

        // A refill request for one instance of a row
        function stream_check request_row(row_model row, int port, realtime now);
            stream_check check;
            if (row.claimed && !row.claim_uncertain) begin
                check = new(null, row.number, port, now);
                return check;
            end
            check = new(row, row.number, port, now);
            row.claimed = 1'b1;
            return check;
        endfunction

        // Stream ended: settle what the answer tells about the row. ROWS_SERVED is held in reset while
        // rst_sb_n is low, but a port still passes beats for a few clk_rec edges, so counted is 0 then.
        function void finished(stream_check check, realtime now, bit counted);
            row_model row;
            row = check.row;
            if (row == null) begin
                return;
            end
            if (check.got_absent && check.unsettled && !row.claim_uncertain) begin
                // asked too early: the row opens later
                row.claimed = 1'b0;
                row.queued = 1'b0;
                return;
            end
            row.claim_uncertain = 1'b0;
            row.claimed = 1'b1;
            row.resolved = 1'b1;
            row.resolve_time = now;
            if (!check.got_absent) begin
                row.delivered = 1'b1;
                if (counted) begin
                    rows_delivered++;
                end
            end
        endfunction

        // Request lost in a refill reset. A row that had started to arrive was taken by an
        // engine and is consumed; otherwise it may or may not have been taken.
        function void abandoned(stream_check check, realtime now);
            row_model row;
            row = check.row;
            if (row == null || row.delivered) begin
                return;
            end
            row.claimed = 1'b1;
            row.queued = 1'b0;
            if (check.index > 0) begin
                row.claim_uncertain = 1'b0;
                row.resolved = 1'b1;
                row.resolve_time = now;
            end else begin
                row.claim_uncertain = 1'b1;
            end
        endfunction
    endclass

endpackage
