// Registered reset stages from the synchronizer to the slices and the top's own registers.
module reset_pipeline (
  input  logic clk,
  input  logic sync_rst_n,
  output logic slice_rst_n,  // each slice adds two stages of its own
  output logic core_rst_n,   // two stages after slice_rst_n
  output logic port_enable   // gates the ready and valid outputs
);

  logic middle_rst_n;
  logic released;

  // STAGES
  // The top's registers take their reset two edges after the slices' rst_n
  // pins, matching the slice's internal stages, so both levels leave reset on
  // the same edge.
  always_ff @(posedge clk) begin
    slice_rst_n <= sync_rst_n;
    middle_rst_n <= slice_rst_n;
    core_rst_n <= middle_rst_n;
  end

  // PORT ENABLE
  // The handshakes drop on the first edge after rst_n falls, from a register,
  // because rst_n arrives at half the period and the ports leave 520 ps to
  // the receiver: no path from rst_n to an output fits in one cycle. A pulse
  // shorter than the pipeline releases the synchronizer before the output
  // registers have been reset, so the ports also wait for every stage.
  always_ff @(posedge clk) begin
    released <= sync_rst_n & slice_rst_n & middle_rst_n & core_rst_n;
  end

  assign port_enable = released;

endmodule
