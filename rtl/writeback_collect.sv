// Lane buffers that gather the slices' writeback words into 512-bit beats.
module writeback_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,      // low while any reset stage is active
  input  logic         scan_en,
  input  logic [7:0]   lane_valid,
  input  logic [511:0] lane_word,
  output logic         lane_credit,      // one entry freed in every lane
  output logic         writeback_valid,
  output logic [511:0] writeback_data,
  input  logic         writeback_ready
);

  logic [1:0] read_pointer;   // common to all lanes, which pop together
  logic [7:0] lane_filled;
  logic       out_valid;
  logic       taken;
  logic       pop;
  logic       pop_when_empty;   // registered terms only
  logic       pop_when_taken;

  // BEAT ASSEMBLY
  // writeback_ready arrives late in the cycle, so pop only selects between
  // precomputed next values of the counters and pointers. The select is a
  // module of its own, which synthesis keeps, so that writeback_ready stays
  // one gate from pop. Flattened, it came out four gates deep.
  assign writeback_valid = out_valid & port_enable;
  assign taken = writeback_valid & writeback_ready;
  assign pop_when_empty = (&lane_filled) & ~out_valid;
  assign pop_when_taken = (&lane_filled) & writeback_valid;

  late_select pop_select (
    .when_low  (pop_when_empty),
    .when_high (pop_when_taken),
    .select    (writeback_ready),
    .result    (pop)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      out_valid <= 1'b0;
      lane_credit <= 1'b0;
    end else begin
      if (pop)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      out_valid <= pop | (out_valid & ~taken);
      lane_credit <= pop;
    end
  end

  // LANE BUFFERS
  for (genvar s = 0; s < 8; s++) begin : lane
    logic [1:0]  write_pointer;
    logic [1:0]  count;
    logic [1:0]  count_kept;    // after this edge's push
    logic [63:0] entry_word [3];
    logic [63:0] head_word;
    logic [63:0] out_word;
    logic        lane_pop;

    // Each lane takes its own copy of pop, next to its output gates, so
    // that writeback_ready runs to the eight lanes as one buffered net and
    // passes one gate on the way. From one shared select, the select's
    // output net ran 80 um to the root of pop's tree and the lane-0 gates
    // missed their enable setup by 128 ps at SS (top run 29).
    late_select lane_pop_select (
      .when_low  (pop_when_empty),
      .when_high (pop_when_taken),
      .select    (writeback_ready),
      .result    (lane_pop)
    );

    assign lane_filled[s] = count != 2'd0;
    assign count_kept = count + 2'(lane_valid[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        count <= 2'd0;
      end else begin
        if (lane_valid[s])
          write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
        count <= lane_pop ? count_kept - 2'd1 : count_kept;
      end
    end

    for (genvar e = 0; e < 3; e++) begin : entry
      logic        entry_clock;
      logic [63:0] word;

      clock_gate gate (
        .clk         (clk),
        .enable      (lane_valid[s] & (write_pointer == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= lane_word[64*s +: 64];
      end

      assign entry_word[e] = word;
    end

    always_comb begin
      case (read_pointer)
        2'd1:    head_word = entry_word[1];
        2'd2:    head_word = entry_word[2];
        default: head_word = entry_word[0];
      endcase
    end

    // OUTPUT REGISTER
    // One gate for each 16 bits, small enough to clock its registers from
    // the tree's last stage, since pop settles late after writeback_ready.
    for (genvar q = 0; q < 4; q++) begin : quarter
      logic out_clock;

      clock_gate out_gate (
        .clk         (clk),
        .enable      (lane_pop),
        .test_enable (scan_en),
        .gated_clk   (out_clock)
      );

      always_ff @(posedge out_clock) begin
        out_word[16*q +: 16] <= head_word[16*q +: 16];
      end
    end

    assign writeback_data[64*s +: 64] = out_word;
  end

endmodule

// Late select of one term, held apart from the logic around it.
module late_select (
  input  logic when_low,
  input  logic when_high,
  input  logic select,
  output logic result
);

  assign result = when_low | (when_high & select);

endmodule
