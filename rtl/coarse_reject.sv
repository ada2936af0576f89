// Subblock test of a quad's covered depths against its registered summary range.
module coarse_reject (
  input  logic [31:0]  range,         // subblock maximum and minimum
  input  logic [15:0]  covered,
  input  logic [255:0] depth,         // bits 23:8 of each sample's depth
  input  logic         test_maximum,  // LESS, LEQUAL
  input  logic         test_minimum,  // GREATER, GEQUAL
  output logic         reject
);

  logic [15:0] bound;
  logic [15:0] outside;

  // BOUND
  // Under GREATER and GEQUAL both sides are inverted, so "below the minimum"
  // becomes the same "above" compare that LESS and LEQUAL use.
  assign bound = test_minimum ? ~range[15:0] : range[31:16];

  // SAMPLES
  // A quad lies outside the subblock's range when every covered sample does,
  // which needs no minimum or maximum of the quad.
  for (genvar s = 0; s < 16; s++) begin : samples
    logic [15:0] value;

    assign value      = depth[16*s +: 16] ^ {16{test_minimum}};
    assign outside[s] = !covered[s] || value > bound;
  end

  assign reject = (test_maximum || test_minimum) && &outside;

endmodule
