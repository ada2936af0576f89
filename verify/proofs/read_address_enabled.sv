  // BANK READ ADDRESSES
  // An address counts only while its read is enabled, since a bank ignores
  // the address of a disabled read (bank_idle_address).
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (gold_bank_read_enable[bank]) begin
        assert (gold_bank_read_address[6*bank +: 6] == gate_bank_read_address[6*bank +: 6]);
      end
    end
  end
