  // BANKS 0 TO 2
  // Only bank 3's write enable and mask may differ, as the bank 3 words above allow.
  always_comb begin
    assert (gate_bank_write_enable[2:0] == gold_bank_write_enable[2:0]);
    assert (gate_bank_write_mask[191:0] == gold_bank_write_mask[191:0]);
  end
