  // Shadow registers of the two surviving packer mutants
  // Each shadow follows its register as the mutant would, and the assertions hold it equal wherever the rest of
  // the block reads the register: sp_seg only with sp_push, alloc_prev_valid only with a grant in W_ALLOC.
  reg [6:0] push_seg_mutant;
  reg       tail_valid_mutant;
  reg       after_reset = 1'b0;

  always @(posedge clk) begin
    // Bit 1 of push_seg_q's hold input stuck at 1
    push_seg_mutant <= write_done ? tail_seg : (push_seg_mutant | 7'd2);

    // tail_valid's hold input stuck at 0 under 'if (ri_gnt)'
    if (rst) begin
      tail_valid_mutant <= 1'b0;
    end else begin
      if (w_state == W_SEGOP) begin
        tail_valid_mutant <= ri_gnt ? 1'b1 : 1'b0;
      end
      if (head_start && ri_gnt) begin
        tail_valid_mutant <= 1'b0;
      end
    end

    if (rst) begin
      after_reset <= 1'b1;
    end
  end

  initial assume (rst);

  always @* begin
    if (after_reset) begin
      assert (!push_q || push_seg_mutant == push_seg_q);
      assert (w_state == W_SEGOP || tail_valid_mutant == tail_valid);
      assert (!alloc_req || tail_valid_mutant == tail_valid);
    end
  end
