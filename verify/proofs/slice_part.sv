module slice_part #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // SKID HEAD, BANKS 0 TO 2 AND SUMMARY STORE
  input  logic         head_valid,
  input  logic [421:0] head,
  output logic         pop,
  input  logic [3:0][63:0] other_read_data,
  input  logic [255:0] store_data,
  output logic [3:0]   bank_read_enable,
  output logic [3:0][5:0] bank_read_address,
  output logic [3:0]   bank_write_enable,
  output logic [3:0][5:0] bank_write_address,
  output logic [3:0][63:0] bank_write_data,
  output logic [3:0][63:0] bank_write_mask,
  output logic         store_enable,
  output logic         store_write,
  output logic [5:0]   store_address,
  output logic [255:0] summary,

  // RESULTS
  output logic         result_valid,
  output logic         result_port,
  output logic [3:0]   result_index,
  output logic [15:0]  result_mask,

  // TILE MEMORY LANE
  input  logic         reload_valid,
  input  logic [63:0]  reload_word,
  output logic         reload_credit,
  output logic         writeback_valid,
  output logic [63:0]  writeback_word,
  input  logic         writeback_credit
);

  // PART OF THE SLICE
  // The slice without its skid buffer, banks 0 to 2 and summary store, whose
  // outputs are free inputs shared by both copies. Instance names are the
  // slice's own.
  localparam int PAIRS      = LANES / 2;
  localparam int GROUPS     = (8 + PAIRS - 1) / PAIRS;
  localparam int GROUP_BITS = (GROUPS > 2) ? 2 : 1;

  // CONFIGURATION AND TILE CONTROL
  logic         command_valid;
  logic [27:0]  command;
  logic         config_done;
  logic         tile_done;
  logic         pipeline_empty;
  logic         pass_less;
  logic         pass_equal;
  logic         pass_greater;
  logic         test_maximum;
  logic         test_minimum;
  logic         write_enable;
  logic [23:0]  clear_value;
  logic [23:0]  tile_clear;
  logic [4:0]   issue_base;
  logic [15:0]  issue_valid;
  logic         retire_valid;
  logic [2:0]   retire_subblock;
  logic [LANES-1:0] retire_write;
  logic         summary_open;
  logic         summary_restore;
  logic         summary_pending;
  logic         merge_active;
  logic         merge_last;
  logic         merge_valid;
  logic [63:0]  merge_word;
  logic [7:0]   merge_index;
  logic         writeback_credit_available;
  logic         writeback_read;
  logic [7:0]   writeback_index;
  logic [1:0]   writeback_valid_bits;

  config_decode configuration (
    .clk            (clk),
    .reset_n        (reset_n),
    .command_valid  (command_valid),
    .command        (command),
    .pipeline_empty (pipeline_empty),
    .command_done   (config_done),
    .pass_less      (pass_less),
    .pass_equal     (pass_equal),
    .pass_greater   (pass_greater),
    .test_maximum   (test_maximum),
    .test_minimum   (test_minimum),
    .write_enable   (write_enable),
    .clear_value    (clear_value)
  );

  // ISSUE AND COMPARE STAGE REGISTERS
  logic                      compare_valid;
  logic                      compare_result;
  logic                      compare_first;
  logic                      compare_last;
  logic                      compare_port;
  logic [3:0]                compare_index;
  logic [4:0]                compare_base;
  logic [GROUP_BITS-1:0]     compare_group;
  logic [PAIRS-1:0]          compare_active;
  logic [PAIRS-1:0][63:0]    compare_data;
  logic [LANES-1:0]          compare_covered;
  logic [LANES-1:0]          compare_writable;
  logic [LANES-1:0]          compare_use_bank;
  logic [PAIRS-1:0]          compare_use_forward;
  logic                      compare_pass_less;
  logic                      compare_pass_equal;
  logic                      compare_pass_greater;

  issue #(
    .LANES      (LANES),
    .GROUP_BITS (GROUP_BITS)
  ) issue_stage (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head                 (head),
    .pop                  (pop),
    .command_valid        (command_valid),
    .command              (command),
    .command_done         (config_done || tile_done),
    .pass_less            (pass_less),
    .pass_equal           (pass_equal),
    .pass_greater         (pass_greater),
    .test_maximum         (test_maximum),
    .test_minimum         (test_minimum),
    .write_enable         (write_enable),
    .summary              (summary),
    .summary_open         (summary_open),
    .clear_high           (clear_value[23:8]),
    .issue_base           (issue_base),
    .issue_valid          (issue_valid),
    .reload_valid         (merge_valid),
    .reload_word          (merge_word),
    .reload_index         (merge_index),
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

  // BANKS
  logic [3:0][63:0] bank_read_data;
  logic [PAIRS-1:0][63:0] pair_read_data;
  logic [LANES-1:0] pass;
  logic [LANES-1:0] write;

  always_comb begin
    bank_read_data    = other_read_data;
    bank_read_data[3] = banks[3].read_data;
  end

  for (genvar k = 3; k < 4; k++) begin : banks
    logic [63:0] read_data;

    depth_bank bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[k]),
      .read_address  (bank_read_address[k]),
      .read_data     (read_data),
      .write_enable  (bank_write_enable[k]),
      .write_address (bank_write_address[k]),
      .write_data    (bank_write_data[k]),
      .write_mask    (bank_write_mask[k])
    );
  end

  // LANE PAIRS TO BANKS
  for (genvar k = 0; k < 4; k++) begin : pairs
    assign pair_read_data[k]     = bank_read_data[k];
    assign bank_write_enable[k]  = compare_active[k] && compare_writable[2*k +: 2] != 2'b00;
    assign bank_write_address[k] = {compare_base, compare_group[0]};
    assign bank_write_data[k]    = compare_data[k];
    assign bank_write_mask[k]    = {{32{write[2*k+1]}}, {32{write[2*k]}}};
  end

  // COMPARE LANES
  logic forward_clk;

  clock_gate forward_gate (
    .clk         (clk),
    .enable      (compare_active != '0),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : lanes
    compare_lane lane (
      .clk          (forward_clk),
      .bank_depth   (pair_read_data[l/2][32*(l%2) +: 24]),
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
    .LANES      (LANES),
    .GROUP_BITS (GROUP_BITS)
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

  // TILE CONTROL AND VALID BITS
  tile_control #(
    .LANES      (LANES),
    .GROUP_BITS (GROUP_BITS)
  ) tile (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .scan_en                    (scan_en),
    .command_valid              (command_valid),
    .command                    (command[10:0]),
    .compare_empty              (!compare_valid),
    .summary_pending            (summary_pending),
    .pipeline_empty             (pipeline_empty),
    .command_done               (tile_done),
    .clear_value                (clear_value),
    .tile_clear                 (tile_clear),
    .issue_base                 (issue_base),
    .issue_valid                (issue_valid),
    .compare_valid              (compare_valid),
    .compare_base               (compare_base),
    .compare_group              (compare_group),
    .compare_write              (write),
    .retire_valid               (retire_valid),
    .retire_subblock            (retire_subblock),
    .retire_write               (retire_write),
    .summary_open               (summary_open),
    .summary_restore            (summary_restore),
    .store_enable               (store_enable),
    .store_write                (store_write),
    .store_address              (store_address),
    .merge_active               (merge_active),
    .merge_last                 (merge_last),
    .writeback_credit_available (writeback_credit_available),
    .writeback_read             (writeback_read),
    .writeback_index            (writeback_index),
    .writeback_valid_bits       (writeback_valid_bits)
  );

  // SUMMARY
  logic [16*LANES-1:0] compare_depth;

  for (genvar l = 0; l < LANES; l++) begin : lane_depths
    assign compare_depth[16*l +: 16] = compare_data[l/2][32*(l%2) + 8 +: 16];
  end

  summary_update #(
    .LANES (LANES)
  ) summary_bounds (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .open            (summary_open),
    .clear_high      (clear_value[23:8]),
    .restore         (summary_restore),
    .store_data      (store_data),
    .compare_valid   (compare_valid),
    .compare_depth   (compare_depth),
    .retire_valid    (retire_valid),
    .retire_subblock (retire_subblock),
    .retire_write    (retire_write),
    .update_pending  (summary_pending),
    .summary         (summary)
  );

  // RELOAD
  reload_merge merge (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .reload_valid  (reload_valid),
    .reload_word   (reload_word),
    .reload_credit (reload_credit),
    .active        (merge_active),
    .word_valid    (merge_valid),
    .word          (merge_word),
    .index         (merge_index),
    .last          (merge_last)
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
    .credit_available (writeback_credit_available),
    .writeback_credit (writeback_credit),
    .writeback_valid  (writeback_valid),
    .writeback_word   (writeback_word)
  );

endmodule
