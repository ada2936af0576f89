// Tile summary register, widened by every written sample.
module summary_update #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  open,
  input  logic [15:0]           clear_high,      // clear value bits 23:8
  input  logic                  restore,
  input  logic [255:0]          store_data,
  input  logic                  compare_valid,
  input  logic [16*LANES-1:0]   compare_depth,   // bits 23:8 of each lane's new depth
  input  logic                  retire_valid,
  input  logic [2:0]            retire_subblock,
  input  logic [LANES-1:0]      retire_write,
  output logic                  update_pending,
  output logic [255:0]          summary
);

  logic [16*LANES-1:0] retire_depth;
  logic                depth_clk;
  logic [1:0][15:0]    written_minimum;  // low and high half of the lanes
  logic [1:0][15:0]    written_maximum;
  logic [1:0][15:0]    half_minimum;
  logic [1:0][15:0]    half_maximum;
  logic [15:0]         update_minimum;
  logic [15:0]         update_maximum;
  logic [2:0]          update_subblock;

  // WRITTEN DEPTHS
  // The compare registers take the next operation on the following edge.
  // A copy of the new depths is kept for the cycle that takes their range.
  clock_gate depth_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    retire_depth <= compare_depth;
  end

  for (genvar h = 0; h < 2; h++) begin : halves
    quad_range #(
      .SAMPLES (LANES / 2)
    ) written_range (
      .select  (retire_write[h*LANES/2 +: LANES/2]),
      .depth   (retire_depth[h*8*LANES +: 8*LANES]),
      .minimum (written_minimum[h]),
      .maximum (written_maximum[h])
    );
  end

  // Each half of the lanes has its range registered on its own, and the
  // halves are joined in the updating cycle, because the whole tree does not
  // fit in one cycle. The update then lands two edges after the compare, which
  // the coarse test tolerates because a late update can only reject less.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= retire_valid && retire_write != '0;
    end
  end

  always_ff @(posedge clk) begin
    half_minimum    <= written_minimum;
    half_maximum    <= written_maximum;
    update_subblock <= retire_subblock;
  end

  assign update_minimum = (half_minimum[1] < half_minimum[0]) ? half_minimum[1] : half_minimum[0];
  assign update_maximum = (half_maximum[1] > half_maximum[0]) ? half_maximum[1] : half_maximum[0];

  // SUBBLOCK BOUNDS
  for (genvar j = 0; j < 8; j++) begin : subblocks
    logic [15:0] minimum;
    logic [15:0] maximum;
    logic        bounds_clk;

    clock_gate bounds_gate (
      .clk         (clk),
      .enable      (!reset_n || open || restore || (update_pending && update_subblock == 3'(j))),
      .test_enable (scan_en),
      .gated_clk   (bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
      if (!reset_n) begin
        minimum <= '1;
        maximum <= '1;
      end else if (open) begin
        minimum <= clear_high;
        maximum <= clear_high;
      end else if (restore) begin
        minimum <= store_data[32*j +: 16];
        maximum <= store_data[32*j+16 +: 16];
      end else begin
        minimum <= (update_minimum < minimum) ? update_minimum : minimum;
        maximum <= (update_maximum > maximum) ? update_maximum : maximum;
      end
    end

    assign summary[32*j +: 32] = {maximum, minimum};
  end

endmodule
