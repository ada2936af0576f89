// Minimum and maximum of the selected 16-bit depth values.
module quad_range #(
  parameter int SAMPLES = 16
) (
  input  logic [SAMPLES-1:0]    select,
  input  logic [16*SAMPLES-1:0] depth,
  output logic [15:0]           minimum,
  output logic [15:0]           maximum
);

  logic [15:0] low  [SAMPLES];
  logic [15:0] high [SAMPLES];

  // Pairwise tree, four levels for 16 samples
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      low[s]  = select[s] ? depth[16*s +: 16] : 16'hFFFF;
      high[s] = select[s] ? depth[16*s +: 16] : 16'h0000;
    end
    for (int step = 1; step < SAMPLES; step = 2 * step) begin
      for (int n = 0; n + step < SAMPLES; n = n + 2 * step) begin
        if (low[n + step] < low[n]) begin
          low[n] = low[n + step];
        end
        if (high[n + step] > high[n]) begin
          high[n] = high[n + step];
        end
      end
    end
    minimum = low[0];
    maximum = high[0];
  end

endmodule
