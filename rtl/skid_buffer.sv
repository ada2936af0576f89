// Command queue of six entries that takes up to two transfers per edge in port order.
module skid_buffer #(
  parameter int WIDTH   = 422,
  parameter int ENTRIES = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       take,
  input  logic [WIDTH-1:0] data0,
  input  logic [WIDTH-1:0] data1,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       credit
);

  localparam int POINTER_BITS = 3;

  logic [ENTRIES-1:0]      write_select;    // one-hot, entry at the write pointer
  logic [ENTRIES-1:0]      second_select;   // one-hot, the entry behind it
  logic [ENTRIES-1:0]      head_select;     // one-hot, entry at the head
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_taken;
  logic [POINTER_BITS:0]   count_left;
  logic [1:0]              take_count;
  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [ENTRIES-1:0]      entry_clk;

  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] select);
    return {select[ENTRIES-2:0], select[ENTRIES-1]};
  endfunction

  assign take_count     = {1'b0, take[0]} + {1'b0, take[1]};
  assign second_select  = rotate(write_select);
  assign head_valid     = count != '0;

  // Both counts are formed ahead of the pop, which arrives late from the
  // coarse test in the issue stage.
  assign count_taken = count + (POINTER_BITS + 1)'(take_count);
  assign count_left  = count_taken - 1'b1;

  // ENTRIES
  // Port 0 goes to the write pointer, port 1 behind it when both are taken.
  // The take strobes arrive late in the cycle, so the pointers are kept
  // one-hot in flops: each entry's gate enable and data select are then one
  // gate from the strobes. The select needs no term for the entry behind the
  // pointer other than its own select bit, since that entry is written only
  // from port 1.
  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    logic write_first;
    logic write_second;
    logic from_port1;

    assign write_first  = take != 2'b00 && write_select[i];
    assign write_second = take == 2'b11 && second_select[i];
    assign from_port1   = second_select[i] || !take[0];

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= from_port1 ? data1 : data0;
    end

    assign entry[i] = stored;
  end

  // HEAD
  // The head select is kept one-hot in flops so that no pointer decode sits
  // in front of the wide head mux.
  always_comb begin
    head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head = head | (entry[i] & {WIDTH{head_select[i]}});
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= ENTRIES'(1);
      head_select  <= ENTRIES'(1);
      count        <= '0;
    end else begin
      if (take_count == 2'd1) begin
        write_select <= second_select;
      end else if (take_count == 2'd2) begin
        write_select <= rotate(second_select);
      end
      if (pop) begin
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      count <= pop ? count_left : count_taken;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
    end else begin
      credit <= {1'b0, pop};
    end
  end

endmodule
