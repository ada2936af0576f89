// Pass mask register toward the top's reorder buffers.
module result_return #(
  parameter int LANES      = 8,
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  compare_valid,
  input  logic                  compare_result,
  input  logic                  compare_first,
  input  logic                  compare_last,
  input  logic [GROUP_BITS-1:0] compare_group,
  input  logic                  compare_port,
  input  logic [3:0]            compare_index,
  input  logic [LANES-1:0]      pass,
  output logic                  result_valid,
  output logic                  result_port,
  output logic [3:0]            result_index,
  output logic [15:0]           result_mask
);

  logic load;

  assign load = compare_valid && compare_result;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= load && compare_last;
    end
  end

  // MASK
  // Group g fills samples g*LANES upward. The first operation of a quad
  // clears the other samples because a group without coverage is never issued.
  always_ff @(posedge clk) begin
    if (load) begin
      result_port  <= compare_port;
      result_index <= compare_index;
      for (int s = 0; s < 16; s++) begin
        if (compare_group == GROUP_BITS'(s / LANES)) begin
          result_mask[s] <= pass[s % LANES];
        end else if (compare_first) begin
          result_mask[s] <= 1'b0;
        end
      end
    end
  end

endmodule
