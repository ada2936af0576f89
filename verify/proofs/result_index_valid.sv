  // RESULT INDEX
  // The top decodes the index only while the slice's result is valid.
  always_comb begin
    if (gold_result_valid) begin
      assert (gate_result_index == gold_result_index);
    end
  end
