// One slice of the depth merge unit, owning two 8x8 blocks of the open tile.
module depth_slice #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // COMMANDS AND RESULTS
  input  logic [1:0]   cmd_take,
  input  logic [416:0] cmd_data0,
  input  logic [416:0] cmd_data1,
  input  logic [3:0]   cmd_index0,
  input  logic [3:0]   cmd_index1,
  output logic [1:0]   cmd_credit,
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

  localparam int PAIRS      = LANES / 2;
  localparam int GROUPS     = (8 + PAIRS - 1) / PAIRS;
  localparam int GROUP_BITS = (GROUPS > 2) ? 2 : 1;

  assign scan_out = '0;

  // RESET PIPELINE
  // The top counts these two stages in its own pipeline so that both levels
  // leave reset on the same edge.
  logic reset_first_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
    reset_n       <= reset_first_n;
  end

  // SKID BUFFER
  logic         head_valid;
  logic [421:0] head;
  logic         pop;

  skid_buffer #(
    .WIDTH   (422),
    .ENTRIES (6)
  ) skid (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .take       (cmd_take),
    .data0      ({1'b0, cmd_index0, cmd_data0}),
    .data1      ({1'b1, cmd_index1, cmd_data1}),
    .pop        (pop),
    .head_valid (head_valid),
    .head       (head),
    .credit     (cmd_credit)
  );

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
  logic         store_enable;
  logic         store_write;
  logic [5:0]   store_address;
  logic [255:0] store_data;
  logic [255:0] summary;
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
  logic [3:0]                bank_read_enable;
  logic [3:0][5:0]           bank_read_address;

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
  logic [3:0]       bank_write_enable;
  logic [3:0][5:0]  bank_write_address;
  logic [3:0][63:0] bank_write_data;
  logic [3:0][63:0] bank_write_mask;
  logic [PAIRS-1:0][63:0] pair_read_data;
  logic [LANES-1:0] pass;
  logic [LANES-1:0] write;

  for (genvar k = 0; k < 4; k++) begin : banks
    depth_bank bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[k]),
      .read_address  (bank_read_address[k]),
      .read_data     (bank_read_data[k]),
      .write_enable  (bank_write_enable[k]),
      .write_address (bank_write_address[k]),
      .write_data    (bank_write_data[k]),
      .write_mask    (bank_write_mask[k])
    );
  end

  // LANE PAIRS TO BANKS
  // With eight lanes, lane pair k always serves bank k and the loop has no
  // bank select. Fewer lanes rotate the pairs over the banks by group.
  if (PAIRS == 4) begin : direct_banks
    for (genvar k = 0; k < 4; k++) begin : pairs
      assign pair_read_data[k]     = bank_read_data[k];
      assign bank_write_enable[k]  = compare_active[k] && compare_writable[2*k +: 2] != 2'b00;
      assign bank_write_address[k] = {compare_base, compare_group[0]};
      assign bank_write_data[k]    = compare_data[k];
      assign bank_write_mask[k]    = {{32{write[2*k+1]}}, {32{write[2*k]}}};
    end
  end else begin : rotated_banks
    always_comb begin
      pair_read_data     = '0;
      bank_write_enable  = '0;
      bank_write_address = '0;
      bank_write_data    = '0;
      bank_write_mask    = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < PAIRS; p++) begin
          if (compare_group == GROUP_BITS'(g) && g * PAIRS + p < 8) begin
            pair_read_data[p]                       = bank_read_data[(g*PAIRS+p) % 4];
            bank_write_enable[(g*PAIRS+p) % 4]      = compare_active[p] && compare_writable[2*p +: 2] != 2'b00;
            bank_write_address[(g*PAIRS+p) % 4]     = {compare_base, 1'((g*PAIRS+p) / 4)};
            bank_write_data[(g*PAIRS+p) % 4]        = compare_data[p];
            bank_write_mask[(g*PAIRS+p) % 4]        = {{32{write[2*p+1]}}, {32{write[2*p]}}};
          end
        end
      end
    end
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

  summary_store store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (summary),
    .read_data  (store_data)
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
