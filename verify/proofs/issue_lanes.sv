module issue_lanes (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  head_valid,
  input  logic [421:0]          head,
  output logic                  pop,
  output logic                  command_valid,
  output logic [27:0]           command,
  input  logic                  command_done,
  input  logic                  pass_less,
  input  logic                  pass_equal,
  input  logic                  pass_greater,
  input  logic                  test_maximum,
  input  logic                  test_minimum,
  input  logic                  write_enable,
  input  logic [255:0]          summary,
  input  logic                  summary_open,
  input  logic [15:0]           clear_high,
  output logic [4:0]            issue_base,
  input  logic [15:0]           issue_valid,
  input  logic                  reload_valid,
  input  logic [63:0]           reload_word,
  input  logic [7:0]            reload_index,
  input  logic                  writeback_read,
  input  logic [7:0]            writeback_index,
  input  logic [1:0]            writeback_valid_bits,
  input  logic                  writeback_credit,
  input  logic [23:0]           tile_clear,
  input  logic [3:0][63:0]      other_read_data,
  output logic [3:0]            bank_read_enable,
  output logic [3:0][5:0]       bank_read_address,
  output logic                  compare_valid,
  output logic                  compare_result,
  output logic                  compare_port,
  output logic [3:0]            compare_index,
  output logic [4:0]            compare_base,
  output logic [0:0]            compare_group,
  output logic [3:0]            compare_active,
  output logic [3:0][63:0]      compare_data,
  output logic [7:0]            compare_covered,
  output logic [7:0]            compare_writable,
  output logic [7:0]            write,
  output logic                  result_valid,
  output logic                  result_port,
  output logic [3:0]            result_index,
  output logic [15:0]           result_mask,
  output logic                  credit_available,
  output logic                  writeback_valid,
  output logic [63:0]           writeback_word
);

  // ISSUE STAGE, BANK 1, LANES, RESULT AND WRITEBACK
  // Everything that reads the banks' read data or the lanes' bank and forward
  // selects, connected as in the slice. Bank 1 is the slice's own bank, and
  // the other banks' read data are free inputs shared by both copies.
  logic                   compare_first;
  logic                   compare_last;
  logic [7:0]             compare_use_bank;
  logic [3:0]             compare_use_forward;
  logic                   compare_pass_less;
  logic                   compare_pass_equal;
  logic                   compare_pass_greater;
  logic [3:0][63:0]       bank_read_data;
  logic [63:0]            bank1_read_data;
  logic [7:0]             pass;
  logic                   forward_clk;

  issue #(
    .LANES      (8),
    .GROUP_BITS (1)
  ) issue_stage (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head                 (head),
    .pop                  (pop),
    .command_valid        (command_valid),
    .command              (command),
    .command_done         (command_done),
    .pass_less            (pass_less),
    .pass_equal           (pass_equal),
    .pass_greater         (pass_greater),
    .test_maximum         (test_maximum),
    .test_minimum         (test_minimum),
    .write_enable         (write_enable),
    .summary              (summary),
    .summary_open         (summary_open),
    .clear_high           (clear_high),
    .issue_base           (issue_base),
    .issue_valid          (issue_valid),
    .reload_valid         (reload_valid),
    .reload_word          (reload_word),
    .reload_index         (reload_index),
    .writeback_read       (writeback_read),
    .writeback_index      (writeback_index),
    .bank_read_enable     (bank_read_enable),
    .bank_read_address    (bank_read_address),
    .compare_valid        (compare_valid),
    .compare_result       (compare_result),
    .compare_first        (compare_first),
    .compare_last         (compare_last),
    .compare_port         (compare_port),
    .compare_index        (compare_index),
    .compare_base         (compare_base),
    .compare_group        (compare_group),
    .compare_active       (compare_active),
    .compare_data         (compare_data),
    .compare_covered      (compare_covered),
    .compare_writable     (compare_writable),
    .compare_use_bank     (compare_use_bank),
    .compare_use_forward  (compare_use_forward),
    .compare_pass_less    (compare_pass_less),
    .compare_pass_equal   (compare_pass_equal),
    .compare_pass_greater (compare_pass_greater)
  );

  // BANK 1
  depth_bank bank (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank1_read_data),
    .write_enable  (compare_active[1] && compare_writable[3:2] != 2'b00),
    .write_address ({compare_base, compare_group[0]}),
    .write_data    (compare_data[1]),
    .write_mask    ({{32{write[3]}}, {32{write[2]}}})
  );

  always_comb begin
    bank_read_data    = other_read_data;
    bank_read_data[1] = bank1_read_data;
  end

  // COMPARE LANES
  clock_gate forward_gate (
    .clk         (clk),
    .enable      (compare_active != '0),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  for (genvar l = 0; l < 8; l++) begin : lanes
    compare_lane lane (
      .clk          (forward_clk),
      .bank_depth   (bank_read_data[l/2][32*(l%2) +: 24]),
      .new_depth    (compare_data[l/2][32*(l%2) +: 24]),
      .clear_depth  (tile_clear),
      .use_bank     (compare_use_bank[l]),
      .use_forward  (compare_use_forward[l/2]),
      .covered      (compare_covered[l]),
      .writable     (compare_writable[l]),
      .pass_less    (compare_pass_less),
      .pass_equal   (compare_pass_equal),
      .pass_greater (compare_pass_greater),
      .pass         (pass[l]),
      .write        (write[l])
    );
  end

  // RESULT
  result_return #(
    .LANES      (8),
    .GROUP_BITS (1)
  ) result (
    .clk            (clk),
    .reset_n        (reset_n),
    .compare_valid  (compare_valid),
    .compare_result (compare_result),
    .compare_first  (compare_first),
    .compare_last   (compare_last),
    .compare_group  (compare_group),
    .compare_port   (compare_port),
    .compare_index  (compare_index),
    .pass           (pass),
    .result_valid   (result_valid),
    .result_port    (result_port),
    .result_index   (result_index),
    .result_mask    (result_mask)
  );

  // WRITEBACK
  writeback_buffer writeback (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .read             (writeback_read),
    .read_bank        (writeback_index[1:0]),
    .read_valid_bits  (writeback_valid_bits),
    .tile_clear       (tile_clear),
    .bank_data        (bank_read_data),
    .credit_available (credit_available),
    .writeback_credit (writeback_credit),
    .writeback_valid  (writeback_valid),
    .writeback_word   (writeback_word)
  );

endmodule
