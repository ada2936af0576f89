// Owner decode of the offered transfers and the broadcast trunk to the slices.
module quad_router (
  input  logic         quad0_valid,
  input  logic         quad0_config,        // class bit
  input  logic [1:0]   quad0_block_column,  // x[3:2]
  input  logic         quad0_block_row,     // y[2]
  input  logic         quad1_valid,
  input  logic         quad1_config,
  input  logic [1:0]   quad1_block_column,
  input  logic         quad1_block_row,
  output logic [7:0]   select0,             // slices that take the transfer
  output logic [7:0]   select1,
  input  logic         advance,
  input  logic [7:0]   head_select0,
  input  logic [7:0]   head_select1,
  input  logic [416:0] head_data0,
  input  logic [416:0] head_data1,
  input  logic [3:0]   head_index0,
  input  logic [3:0]   head_index1,
  output logic [15:0]  cmd_take,            // bits 2s+1:2s for slice s
  output logic [416:0] cmd_data0,
  output logic [416:0] cmd_data1,
  output logic [3:0]   cmd_index0,
  output logic [3:0]   cmd_index1
);

  logic [2:0] owner0;
  logic [2:0] owner1;

  // OWNER DECODE
  // Configuration packets go to every slice, a quad to the one slice that
  // holds its 8x8 block.
  assign owner0 = {quad0_block_row, quad0_block_column};
  assign owner1 = {quad1_block_row, quad1_block_column};

  for (genvar s = 0; s < 8; s++) begin : decode
    assign select0[s] = quad0_valid & (quad0_config | (owner0 == 3'(s)));
    assign select1[s] = quad1_valid & (quad1_config | (owner1 == 3'(s)));
  end

  // TRUNK
  // The selects are decoded before the input registers, so the take bits on
  // this long path are one gate after the registered credit check.
  for (genvar s = 0; s < 8; s++) begin : take
    assign cmd_take[2*s] = advance & head_select0[s];
    assign cmd_take[2*s+1] = advance & head_select1[s];
  end

  assign cmd_data0 = head_data0;
  assign cmd_data1 = head_data1;
  assign cmd_index0 = head_index0;
  assign cmd_index1 = head_index1;

endmodule
