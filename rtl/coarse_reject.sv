// Subblock test of a quad's depth range against the tile summary.
module coarse_reject (
  input  logic [255:0] summary,
  input  logic [2:0]   subblock,
  input  logic [15:0]  quad_minimum,
  input  logic [15:0]  quad_maximum,
  input  logic         test_maximum,  // LESS, LEQUAL
  input  logic         test_minimum,  // GREATER, GEQUAL
  output logic         reject
);

  logic [31:0] bounds;

  assign bounds = summary[32*subblock +: 32];
  assign reject = (test_maximum && quad_minimum > bounds[31:16])
               || (test_minimum && quad_maximum < bounds[15:0]);

endmodule
