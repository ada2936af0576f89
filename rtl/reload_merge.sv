// Feeds the reload words of an opened tile into the compare pipeline in word order.
module reload_merge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        reload_valid,
  input  logic [63:0] reload_word,
  output logic        reload_credit,
  input  logic        active,
  output logic        word_valid,
  output logic [63:0] word,
  output logic [7:0]  index,
  output logic        last
);

  logic head_valid;

  reload_buffer buffer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (reload_valid),
    .push_word  (reload_word),
    .pop        (word_valid),
    .head_valid (head_valid),
    .head       (word),
    .credit     (reload_credit)
  );

  // The issue stage takes every word offered, one per cycle.
  assign word_valid = active && head_valid;
  assign last       = word_valid && index == 8'd255;

  // WORD COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= '0;
    end else if (word_valid) begin
      index <= index + 1'b1;
    end
  end

endmodule
