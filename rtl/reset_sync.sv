// Reset synchronizer on the kit's asynchronous set/reset flop, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n  // asserts with rst_n, releases on the second edge
);

  logic first_stage_n;
  logic second_stage_n;

  // SYNCHRONIZER
  // The cell only has an inverted output. The first stage is cleared and the
  // second is set, so both QN pins read low while rst_n is low.
  DFFASRHQNx1_ASAP7_75t_R first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R second_stage (
    .CLK    (clk),
    .D      (first_stage_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_stage_n)
  );

  // TEST BYPASS
  assign sync_rst_n = test_mode ? rst_n : second_stage_n;

endmodule
