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
  logic [1:0]  stored_order;
  logic        greater;
  logic        less;
  logic        holds;

  // Greater when the most significant entry that differs is greater.
  function automatic logic leads(input logic [3:0] first, input logic [3:1] second);
    return first[3]
        || (!second[3] && first[2])
        || (!second[3] && !second[2] && first[1])
        || (!second[3] && !second[2] && !second[1] && first[0]);
  endfunction

  // {greater, less} of a against b as a prefix over 4-bit groups, then over
  // two halves of three groups. Written as an operator, the compare was
  // mapped to a ripple chain of majority cells in the flat netlist.
  function automatic logic [1:0] order(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] bit_greater;
    logic [23:0] bit_less;
    logic [5:0]  group_greater;
    logic [5:0]  group_less;
    logic [1:0]  half_greater;
    logic [1:0]  half_less;

    bit_greater = a & ~b;
    bit_less    = ~a & b;
    for (int g = 0; g < 6; g++) begin
      group_greater[g] = leads(bit_greater[4*g +: 4], bit_less[4*g+1 +: 3]);
      group_less[g]    = leads(bit_less[4*g +: 4], bit_greater[4*g+1 +: 3]);
    end
    for (int h = 0; h < 2; h++) begin
      half_greater[h] = leads({group_greater[3*h +: 3], 1'b0}, group_less[3*h +: 3]);
      half_less[h]    = leads({group_less[3*h +: 3], 1'b0}, group_greater[3*h +: 3]);
    end
    return {leads({half_greater, 2'b00}, {half_less, 1'b0}),
            leads({half_less, 2'b00}, {half_greater, 1'b0})};
  endfunction

  // STORED DEPTH
  // The alternate comes from registers only. The bank data passes a single
  // 2:1 mux on its way to the compare.
  assign alternate_depth = use_forward ? forward_depth : clear_depth;
  assign stored_depth    = use_bank ? bank_depth : alternate_depth;

  // TEST
  assign stored_order = order(new_depth, stored_depth);
  assign greater      = stored_order[1];
  assign less         = stored_order[0];
  assign holds        = greater ? pass_greater : (less ? pass_less : pass_equal);
  assign pass         = covered && holds;
  assign write        = writable && holds;

  // FORWARD
  always_ff @(posedge clk) begin
    forward_depth <= write ? new_depth : stored_depth;
  end

endmodule
