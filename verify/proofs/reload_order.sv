  // RELOAD ORDER
  // During a merge the words reach the compare stage in index order, one
  // stage apart, and the valid bits are set exactly for the words that have
  // left the retire stage. A merge starts with every valid bit clear. The
  // mutant's proof assumes these rules, which reload_order proves.
`ifdef ORDER_ASSUMED
`define ORDER_CHECK assume
`else
`define ORDER_CHECK assert
`endif

  logic [8:0] issued;
  logic [8:0] unset;
  logic [7:0] compare_word;
  logic [7:0] retire_word;
  logic       merging;
  logic       reload_compare;

  assign merging        = gold.tile.state inside {3'd2, 3'd3};
  assign issued         = (gold.tile.state == 3'd3) ? 9'd256 : {1'b0, gold.merge.index};
  assign unset          = issued - 9'(gold.compare_valid) - 9'(gold.tile.retire_valid);
  assign compare_word   = 8'(issued - 9'd1);
  assign retire_word    = 8'(issued - 9'd1 - 9'(gold.compare_valid));
  assign reload_compare = gold.compare_valid && !gold.compare_result;

  always_comb begin
    if (gold.compare_active != '0) begin
      `ORDER_CHECK (gold.compare_valid);
    end
    `ORDER_CHECK ((gold.compare_writable & ~gold.compare_covered) == '0);
    for (int pair = 0; pair < 4; pair++) begin
      if (gold.compare_valid) begin
        `ORDER_CHECK ((gold.compare_covered[2 * pair +: 2] != 2'b00) == gold.compare_active[pair]);
      end
    end
    if (!gold.compare_result && gold.compare_covered != '0) begin
      `ORDER_CHECK (gold.compare_covered inside {8'h03, 8'h0C, 8'h30, 8'hC0});
      `ORDER_CHECK (gold.compare_writable == gold.compare_covered);
      `ORDER_CHECK (gold.compare_pass_less && gold.compare_pass_equal && gold.compare_pass_greater);
    end
    if (!gold.compare_result) begin
      `ORDER_CHECK (gold.compare_data[0] == gold.compare_data[3]);
      `ORDER_CHECK (gold.compare_data[1] == gold.compare_data[3]);
      `ORDER_CHECK (gold.compare_data[2] == gold.compare_data[3]);
    end
    if (reload_compare) begin
      `ORDER_CHECK (merging);
    end
    if (gold.tile.state != 3'd2) begin
      `ORDER_CHECK (gold.merge.index == '0);
    end
    if (gold.tile.state == 3'd1) begin
      `ORDER_CHECK (!gold.compare_valid && !gold.tile.retire_valid);
    end
    if (gold.tile.state == 3'd4) begin
      `ORDER_CHECK (!gold.compare_valid && !gold.tile.retire_valid);
    end
    if (merging) begin
      `ORDER_CHECK (issued >= 9'(gold.compare_valid) + 9'(gold.tile.retire_valid));
      if (gold.compare_valid) begin
        `ORDER_CHECK (!gold.compare_result);
        `ORDER_CHECK ({gold.compare_base, gold.compare_group} == compare_word[7:2]);
        `ORDER_CHECK (gold.compare_active == 4'(1) << compare_word[1:0]);
      end
      if (gold.tile.retire_valid) begin
        `ORDER_CHECK ({gold.tile.retire_base, gold.tile.retire_group} == retire_word[7:2]);
        `ORDER_CHECK (gold.tile.retire_write == 8'b11 << 2 * retire_word[1:0]);
      end
    end
  end

  for (genvar w = 0; w < 256; w++) begin : reload_words
    always_comb begin
      if (gold.tile.state == 3'd1) begin
        `ORDER_CHECK (gold.tile.valid[w / 8][2 * (w % 8) +: 2] == 2'b00);
      end
      if (merging) begin
        `ORDER_CHECK (gold.tile.valid[w / 8][2 * (w % 8) +: 2] == ((9'(w) < unset) ? 2'b11 : 2'b00));
      end
    end
  end
