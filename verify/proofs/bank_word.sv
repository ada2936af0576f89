module proof_top (
  input logic        clk,
  input logic        next_read_enable,
  input logic [5:0]  next_read_address,
  input logic        next_write_enable,
  input logic [5:0]  next_write_address,
  input logic [63:0] next_write_data,
  input logic [63:0] next_write_mask,
  input logic        next_extra,
  input logic [5:0]  next_other_address,
  input logic [5:0]  watched_word,
  input logic [5:0]  watched_bit
);

  logic        first = 1'b1;
  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        extra;
  logic [5:0]  other_address;
  logic        gate_write_enable;
  logic [5:0]  gate_read_address;
  logic [63:0] gold_read_data;
  logic [63:0] gate_read_data;

  // WATCHED WORD AND BIT
  // Both take any value and keep it, so a proof for them holds for every
  // word and bit. Words are written bit by bit under the mask, and the read
  // data are judged from the start, where both are zero, and after every
  // read of the watched word.
  logic [11:0] watched_before;
  logic        read_watched;

  always_ff @(posedge clk) begin
    first         <= 1'b0;
    read_enable   <= next_read_enable;
    read_address  <= next_read_address;
    write_enable  <= next_write_enable;
    write_address <= next_write_address;
    write_data    <= next_write_data;
    write_mask    <= next_write_mask;
    extra         <= next_extra;
    other_address <= next_other_address;
    watched_before <= {watched_word, watched_bit};
    if (read_enable) begin
      read_watched <= read_address == watched_word;
    end
  end

  // PIN DIFFERENCES
  // An extra write with an all-zero mask, or another read address while the
  // read is disabled (or, for the check that must fail, at every read).
`ifdef ZERO_MASK_WRITE
  assign gate_write_enable = write_enable || (extra && write_mask == '0);
`else
  assign gate_write_enable = write_enable;
`endif
`ifdef IDLE_ADDRESS
  assign gate_read_address = read_enable ? read_address : other_address;
`elsif ANY_ADDRESS
  assign gate_read_address = other_address;
`else
  assign gate_read_address = read_address;
`endif

  depth_bank gold (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gold_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  mutant_depth_bank gate (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (gate_read_address),
    .read_data     (gate_read_data),
    .write_enable  (gate_write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  always_comb begin
    if (!first) begin
      assume ({watched_word, watched_bit} == watched_before);
    end
  end

  // START FROM ZEROS
  always_comb begin
    if (first) begin
      assume (read_watched);
      assume (gold.macro.rdata_out == '0);
      assume (gate.macro.rdata_out == '0);
      for (int word = 0; word < 64; word++) begin
        assume (gold.macro.memory[word] == '0);
        assume (gate.macro.memory[word] == '0);
      end
    end
  end

  // SLICE RULE
  // The bank hazard proof shows that no word is read while the compare stage
  // holds it, which covers every write of either bank.
`ifndef ANY_READ
  always_comb begin
    assume (!(read_enable && gate_write_enable && read_address == write_address));
  end
`endif

  // EQUIVALENCE
  always_comb begin
    assert (gate.macro.memory[watched_word][watched_bit] == gold.macro.memory[watched_word][watched_bit]);
    if (read_watched) begin
      assert (gate_read_data[watched_bit] == gold_read_data[watched_bit]);
    end
  end

endmodule
