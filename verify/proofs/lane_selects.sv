  // LANE PAIR SELECTS
  // The bank and forward selects of a pair may differ only while the pair
  // has no covered sample, and a forward register matches wherever a
  // covered lane takes it.
  always_comb begin
    if (gold_compare_active != '0) begin
      assert (gold_compare_valid);
    end
    assert ((gold_compare_writable & ~gold_compare_covered) == '0);
    for (int p = 0; p < 4; p++) begin
      if (gold_compare_valid) begin
        assert ((gold_compare_covered[2*p +: 2] != 2'b00) == gold_compare_active[p]);
      end
      if (gold_compare_covered[2*p +: 2] != 2'b00) begin
        assert (gate.issue_stage.compare_use_bank[2*p +: 2] == gold.issue_stage.compare_use_bank[2*p +: 2]);
        assert (gate.issue_stage.compare_use_forward[p] == gold.issue_stage.compare_use_forward[p]);
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : forward_registers
    always_comb begin
      if (gold_compare_covered[2*(l/2) +: 2] != 2'b00 && gold.issue_stage.compare_use_forward[l/2] &&
          !gold.issue_stage.compare_use_bank[l]) begin
        assert (gate.lanes[l].lane.forward_depth == gold.lanes[l].lane.forward_depth);
      end
    end
  end
