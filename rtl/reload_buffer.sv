// Queue of reload words that returns a credit for every word taken.
module reload_buffer #(
  parameter int ENTRIES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head,
  output logic        credit
);

  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         count;
  logic [63:0]        entry [ENTRIES];
  logic [ENTRIES-1:0] entry_clk;

  assign head_valid = count != '0;
  assign head       = entry[read_pointer];

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_word;
    end

    assign entry[i] = stored;
  end

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count  <= count + 3'(push) - 3'(pop);
      credit <= pop;
    end
  end

endmodule
