// Compare function, depth write enable and clear value set by configuration packets.
module config_decode (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        command_valid,
  input  logic [27:0] command,         // packet bits 28:1
  input  logic        pipeline_empty,
  output logic        command_done,
  output logic        pass_less,
  output logic        pass_equal,
  output logic        pass_greater,
  output logic        test_maximum,
  output logic        test_minimum,
  output logic        write_enable,
  output logic [23:0] clear_value
);

  localparam logic [3:0] SET_COMPARE = 4'd1;
  localparam logic [3:0] SET_CLEAR   = 4'd2;
  localparam logic [3:0] TILE_OPEN   = 4'd3;
  localparam logic [3:0] TILE_CLOSE  = 4'd4;
  localparam logic [2:0] LESS        = 3'd1;

  logic [3:0] opcode;
  logic [2:0] compare_function;
  logic       set_compare;
  logic       set_clear;

  assign opcode      = command[3:0];
  assign set_compare = command_valid && opcode == SET_COMPARE && pipeline_empty;
  assign set_clear   = command_valid && opcode == SET_CLEAR;

  // A compare change waits for the pipeline to drain so that the coarse test
  // under the new function sees every summary update. Tile commands finish in
  // tile control. The base revision takes opcodes 5 and 6 as reserved.
  always_comb begin
    case (opcode)
      SET_COMPARE: command_done = set_compare;
      TILE_OPEN:   command_done = 1'b0;
      TILE_CLOSE:  command_done = 1'b0;
      default:     command_done = command_valid;
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_function <= LESS;
      write_enable     <= 1'b1;
      test_maximum     <= 1'b1;
      test_minimum     <= 1'b0;
      clear_value      <= 24'hFFFFFF;
    end else begin
      if (set_compare) begin
        compare_function <= command[6:4];
        write_enable     <= command[7];
        test_maximum     <= command[4] && !command[6];
        test_minimum     <= command[6] && !command[4];
      end
      if (set_clear) begin
        clear_value <= command[27:4];
      end
    end
  end

  // DECODE
  // Function codes are the sum of less (1), equal (2) and greater (4). The
  // coarse test selects are decoded into their own flops because they fan
  // out to every sample compare of the issue stage.
  assign pass_less    = compare_function[0];
  assign pass_equal   = compare_function[1];
  assign pass_greater = compare_function[2];

endmodule
