// Forward select for each lane pair of the issuing operation.
module hazard_track #(
  parameter int PAIRS       = 4,
  parameter int GROUP_BITS  = 1
) (
  input  logic [4:0]            issue_base,
  input  logic [GROUP_BITS-1:0] issue_group,
  input  logic [PAIRS-1:0]      issue_active,
  input  logic [4:0]            compare_base,
  input  logic [GROUP_BITS-1:0] compare_group,
  input  logic [PAIRS-1:0]      compare_active,
  output logic [PAIRS-1:0]      forward
);

  // A lane pair at one base and group always holds the same bank word, and
  // the compare stage writes it on the edge where the issuing read samples it.
  logic same_words;

  assign same_words = issue_base == compare_base && issue_group == compare_group;
  assign forward    = same_words ? (issue_active & compare_active) : '0;

endmodule
