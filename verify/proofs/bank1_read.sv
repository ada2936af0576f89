  // BANK 1 READ DATA
  // The mutant's bank 1 reads on every edge, so its read data match only
  // after a read of the original. Lanes 2 and 3 and the writeback take them
  // only then, and the lanes' forward registers match wherever the next
  // operation forwards.
  logic bank1_read = 1'b0;

  always_ff @(posedge clk) begin
    bank1_read <= gold_bank_read_enable[1];
  end

  always_comb begin
    if (bank1_read) begin
      assert (gate.bank.macro.rdata_out == gold.bank.macro.rdata_out);
    end
    if (gold_compare_active[1] && gold.issue_stage.compare_use_bank[3:2] != 2'b00) begin
      assert (bank1_read);
    end
    if (gold.writeback.pending && gold.writeback.pending_bank == 2'd1) begin
      assert (bank1_read);
    end
    if (gold_compare_active != '0) begin
      assert (gold_compare_valid);
    end
    if (gold_compare_valid) begin
      assert ((gold_compare_covered[3:2] != 2'b00) == gold_compare_active[1]);
    end
    assert ((gold_compare_writable & ~gold_compare_covered) == '0);
    if (gold_compare_active[1] && gold.issue_stage.compare_use_forward[1]) begin
      assert (gate.lanes[2].lane.forward_depth == gold.lanes[2].lane.forward_depth);
      assert (gate.lanes[3].lane.forward_depth == gold.lanes[3].lane.forward_depth);
    end
  end

  // LANE WRITES
  // The retire and range registers read a write only with its operation.
  always_comb begin
    if (gold_compare_valid) begin
      assert (gate_write == gold_write);
    end
  end
