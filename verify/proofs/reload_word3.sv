  // MUTANT DIFFERENCES
  // Pair 3 also takes words 0 to 2 and 4 to 6 of a quad position. Its extra
  // writes change bank 3's word of the group in progress and set that
  // group's bank 3 valid bits early. Every written sample also goes to the
  // summary through another lane with the same depth.
  always_comb begin
    if (reload_compare) begin
      assert (gate.issue_stage.compare_active == (gold.compare_active | 4'b1000));
    end else begin
      assert (gate.issue_stage.compare_active == gold.compare_active);
    end
    if (!gold.compare_result && gold.compare_covered != '0) begin
      assert (gate.issue_stage.compare_covered == (gold.compare_covered | 8'hC0));
      assert (gate.issue_stage.compare_writable == (gold.compare_writable | 8'hC0));
    end else begin
      assert (gate.issue_stage.compare_covered == gold.compare_covered);
      assert (gate.issue_stage.compare_writable == gold.compare_writable);
      assert (gate.issue_stage.compare_use_forward == gold.compare_use_forward);
    end
    assert (gate.issue_stage.compare_use_forward[2:0] == gold.compare_use_forward[2:0]);

    if (gold.tile.retire_valid && merging) begin
      assert (gate.tile.retire_write == (gold.tile.retire_write | 8'hC0));
      for (int pair = 0; pair < 3; pair++) begin
        if (gold.tile.retire_write[2 * pair]) begin
          assert (gold.summary_bounds.retire_depth[32 * pair +: 32] == gold.summary_bounds.retire_depth[96 +: 32]);
        end
      end
    end else if (gold.tile.retire_valid) begin
      assert (gate.tile.retire_write == gold.tile.retire_write);
    end
    if (gold.summary_bounds.update_pending) begin
      assert (gate.summary_bounds.update_minimum == gold.summary_bounds.update_minimum);
      assert (gate.summary_bounds.update_maximum == gold.summary_bounds.update_maximum);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : pair3_lanes
    always_comb begin
      if (gold.compare_result && gold.compare_covered[7:6] != 2'b00 && gold.compare_use_forward[3] &&
          !gold.compare_use_bank[6 + h]) begin
        assert (gate.lanes[6 + h].lane.forward_depth == gold.lanes[6 + h].lane.forward_depth);
      end
      if (gold.compare_active[3] && gold.compare_use_bank[6 + h]) begin
        assert (gate.banks[3].bank.macro.rdata_out[32 * h +: 32] == gold.banks[3].bank.macro.rdata_out[32 * h +: 32]);
      end
      if (gold.writeback.pending && gold.writeback.pending_bank == 2'd3 && gold.writeback.pending_valid_bits[h]) begin
        assert (gate.banks[3].bank.macro.rdata_out[32 * h +: 32] == gold.banks[3].bank.macro.rdata_out[32 * h +: 32]);
      end
    end
  end

  for (genvar r = 0; r < 32; r++) begin : valid_rows
    for (genvar g = 0; g < 2; g++) begin : groups
      always_comb begin
        if (merging && unset[1:0] != 2'b00 && unset[7:2] == 6'(2 * r + g)) begin
          assert (gate.tile.valid[r][8 * g +: 6] == gold.tile.valid[r][8 * g +: 6]);
          assert (gate.tile.valid[r][8 * g + 6 +: 2] == 2'b11);
        end else begin
          assert (gate.tile.valid[r][8 * g +: 8] == gold.tile.valid[r][8 * g +: 8]);
        end
      end
    end
  end

  // BANK 3 WORDS
  // A sample of bank 3 may differ only while its valid bit is clear, and
  // never once the retiring operation has written it.
  for (genvar w = 0; w < 64; w++) begin : bank3_words
    for (genvar h = 0; h < 2; h++) begin : halves
      always_comb begin
        if (gold.tile.valid[w / 2][8 * (w % 2) + 6 + h] ||
            (gold.tile.retire_valid && gold.tile.retire_write[6 + h] &&
             {gold.tile.retire_base, gold.tile.retire_group} == 6'(w))) begin
          assert (gate.banks[3].bank.macro.memory[w][32 * h +: 32] == gold.banks[3].bank.macro.memory[w][32 * h +: 32]);
        end
      end
    end
  end
