// Depth test of one sample against the bank, the forward register or the clear value.
module compare_lane (
  input  logic        clk,           // gated, runs while the compare stage holds an operation
  input  logic [23:0] bank_depth,
  input  logic [23:0] new_depth,
  input  logic [23:0] clear_depth,
  input  logic        use_bank,
  input  logic        use_forward,
  input  logic        covered,
  input  logic        writable,      // covered and writes enabled
  input  logic        pass_less,
  input  logic        pass_equal,
  input  logic        pass_greater,
  output logic        pass,
  output logic        write
);

  logic [23:0] forward_depth;
  logic [23:0] alternate_depth;
  logic [23:0] stored_depth;
  logic        less;
  logic        equal;
  logic        holds;

  // STORED DEPTH
  // The alternate comes from registers only. The bank data passes a single
  // 2:1 mux on its way to the compare.
  assign alternate_depth = use_forward ? forward_depth : clear_depth;
  assign stored_depth    = use_bank ? bank_depth : alternate_depth;

  // TEST
  assign less  = new_depth < stored_depth;
  assign equal = new_depth == stored_depth;
  assign holds = less ? pass_less : (equal ? pass_equal : pass_greater);
  assign pass  = covered && holds;
  assign write = writable && holds;

  // FORWARD
  always_ff @(posedge clk) begin
    forward_depth <= write ? new_depth : stored_depth;
  end

endmodule
