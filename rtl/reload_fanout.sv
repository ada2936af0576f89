// South-edge register stage that spreads each reload beat over the slice lanes.
module reload_fanout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,   // low while any reset stage is active
  input  logic         scan_en,
  input  logic         reload_valid,
  input  logic [511:0] reload_data,
  output logic         reload_ready,
  input  logic [7:0]   lane_credit,   // one reload buffer entry freed per slice
  output logic         lane_valid,
  output logic [511:0] lane_word
);

  logic       ready;
  logic       accept;
  logic [2:0] credit [8];
  logic [2:0] credit_kept [8];   // after this edge's returns
  logic [7:0] holds_one;
  logic [7:0] holds_two;

  // CREDITS
  // A beat is taken only when every slice can hold its word, so the lane
  // register is pushed for exactly one cycle and never waits. reload_valid
  // arrives late in the cycle, so accept only selects between precomputed
  // counter and ready values.
  assign reload_ready = ready & port_enable;
  assign accept = reload_valid & reload_ready;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_kept[s] = credit[s] + 3'(lane_credit[s]);
      holds_one[s] = credit_kept[s] != 3'd0;
      holds_two[s] = credit_kept[s] >= 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      lane_valid <= 1'b0;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 3'd4;
      end
    end else begin
      ready <= accept ? &holds_two : &holds_one;
      lane_valid <= accept;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= accept ? credit_kept[s] - 3'd1 : credit_kept[s];
      end
    end
  end

  // LANE REGISTERS
  // The slices read a lane word only on the cycle after accept, so the
  // registers may load whenever a beat could be taken. Their gate is enabled
  // by the registered ready alone, because reload_valid arrives too late for
  // a gate that stands three tree stages ahead of its 64 registers.
  for (genvar s = 0; s < 8; s++) begin : lane
    logic        lane_clock;
    logic [63:0] word;

    clock_gate gate (
      .clk         (clk),
      .enable      (reload_ready),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      word <= reload_data[64*s +: 64];
    end

    assign lane_word[64*s +: 64] = word;
  end

endmodule
