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
  // The synchronizer output drops the handshakes as soon as rst_n falls. A
  // pulse shorter than the pipeline releases it before the output registers
  // have been reset, so the ports also wait for every stage to release.
  always_ff @(posedge clk) begin
    released <= sync_rst_n & slice_rst_n & middle_rst_n & core_rst_n;
  end

  assign port_enable = sync_rst_n & released;

endmodule
