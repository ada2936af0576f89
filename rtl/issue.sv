// Issue stage: holds one command and loads the compare stage with a quad's sample groups or a reload word.
module issue #(
  parameter int LANES      = 8,
  parameter int GROUP_BITS = 1
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // SKID HEAD
  input  logic                      head_valid,
  input  logic [421:0]              head,
  output logic                      pop,

  // COMMANDS
  output logic                      command_valid,
  output logic [27:0]               command,        // packet bits 28:1
  input  logic                      command_done,

  // CONFIGURATION AND TILE STATE
  input  logic                      pass_less,
  input  logic                      pass_equal,
  input  logic                      pass_greater,
  input  logic                      test_maximum,
  input  logic                      test_minimum,
  input  logic                      write_enable,
  input  logic [255:0]              summary,
  input  logic                      summary_open,
  input  logic [15:0]               clear_high,     // clear value bits 23:8
  output logic [4:0]                issue_base,
  input  logic [15:0]               issue_valid,

  // RELOAD WORDS
  input  logic                      reload_valid,
  input  logic [63:0]               reload_word,
  input  logic [7:0]                reload_index,

  // WRITEBACK READS
  input  logic                      writeback_read,
  input  logic [7:0]                writeback_index,

  // BANK READ PORTS
  output logic [3:0]                bank_read_enable,
  output logic [3:0][5:0]           bank_read_address,

  // COMPARE STAGE
  output logic                      compare_valid,
  output logic                      compare_result,
  output logic                      compare_first,
  output logic                      compare_last,
  output logic                      compare_port,
  output logic [3:0]                compare_index,
  output logic [4:0]                compare_base,
  output logic [GROUP_BITS-1:0]     compare_group,
  output logic [LANES/2-1:0]        compare_active,
  output logic [LANES/2-1:0][63:0]  compare_data,
  output logic [LANES-1:0]          compare_covered,
  output logic [LANES-1:0]          compare_writable,
  output logic [LANES-1:0]          compare_use_bank,
  output logic [LANES/2-1:0]        compare_use_forward,
  output logic                      compare_pass_less,
  output logic                      compare_pass_equal,
  output logic                      compare_pass_greater
);

  localparam int PAIRS  = LANES / 2;
  localparam int GROUPS = (8 + PAIRS - 1) / PAIRS;

  // ISSUE REGISTER
  logic                  held_valid;
  logic [421:0]          held;
  logic [GROUPS-1:0]     held_remaining;
  logic                  held_started;
  logic                  held_clk;
  logic [GROUPS-1:0]     head_groups;
  logic [2:0]            head_subblock;
  logic [31:0]           head_range;
  logic [31:0]           held_range;     // subblock maximum and minimum

  // QUAD OPERATION
  logic                  held_quad;
  logic [15:0]           coverage;
  logic [7:0]            tag;
  logic [255:0]          coarse_depth;
  logic                  coarse_hit;
  logic                  empty_operation;
  logic [GROUP_BITS-1:0] quad_group;
  logic [GROUPS-1:0]     remaining_after;
  logic                  last_covered;
  logic                  last;
  logic                  finishing_covered;
  logic                  finishing;
  logic                  pop_covered;
  logic                  pop_on_reject;
  logic [15:0]           group_covered;

  // NEXT OPERATION
  logic                  operation;
  logic [4:0]            next_base;
  logic [GROUP_BITS-1:0] next_group;
  logic [PAIRS-1:0]      read_active;
  logic [PAIRS-1:0]      next_active;
  logic [PAIRS-1:0][63:0] next_data;
  logic [LANES-1:0]      next_covered;
  logic [LANES-1:0]      next_valid;
  logic [LANES-1:0]      next_use_bank;
  logic [PAIRS-1:0]      next_forward;
  logic [GROUP_BITS-1:0] reload_group;
  logic [PAIRS-1:0]      reload_active;
  logic                  compare_clk;

  function automatic logic [GROUPS-1:0] groups_of(input logic [15:0] samples);
    logic [GROUPS-1:0] groups;
    groups = '0;
    for (int s = 0; s < 16; s++) begin
      groups[s / LANES] = groups[s / LANES] | samples[s];
    end
    return groups;
  endfunction

  function automatic logic [23:0] depth_of(input logic [421:0] entry, input int sample);
    return entry[25 + 24 * sample +: 24];
  endfunction

  // HOLD
  assign head_groups   = groups_of(head[24:9]);
  assign head_subblock = {head[8], head[6], head[2]};

  clock_gate held_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held       <= head;
    held_range <= head_range;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (!held_valid || finishing) begin
      held_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      held_remaining <= head_groups;
      held_started   <= 1'b0;
    end else if (held_quad) begin
      held_remaining <= remaining_after;
      held_started   <= 1'b1;
    end
  end

  // SUBBLOCK RANGE
  // The range is taken as the quad enters the issue register, so the coarse
  // test starts from flops. Both bounds are kept because a compare change
  // lands on that same edge. A write landing there never moves the bound that
  // the function reads, but a cleared open does, so the clear value bypasses.
  always_comb begin
    head_range = '0;
    for (int j = 0; j < 8; j++) begin
      if (head_subblock == 3'(j)) begin
        head_range = summary[32*j +: 32];
      end
    end
    if (summary_open) begin
      head_range = {clear_high, clear_high};
    end
  end

  // COMMAND HAND-OFF
  assign command_valid = held_valid && held[0];
  assign command       = held[28:1];

  // QUAD FIELDS
  // Bank address bits 5:1 of a quad: y[3], y[1:0], x[1:0].
  assign held_quad  = held_valid && !held[0];
  assign coverage   = held[24:9];
  assign tag        = held[416:409];
  assign issue_base = {held[8], held[6], held[5], held[2], held[1]};

  for (genvar s = 0; s < 16; s++) begin : coarse_samples
    assign coarse_depth[16*s +: 16] = held[25 + 24*s + 8 +: 16];
  end

  coarse_reject coarse (
    .range        (held_range),
    .covered      (coverage),
    .depth        (coarse_depth),
    .test_maximum (test_maximum),
    .test_minimum (test_minimum),
    .reject       (coarse_hit)
  );

  // GROUP SEQUENCE
  // The first cycle of a quad decides the coarse reject. A rejected or
  // uncovered quad still issues one empty operation to return its mask.
  always_comb begin
    quad_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (held_remaining[g]) begin
        quad_group = GROUP_BITS'(g);
      end
    end
  end

  assign empty_operation = (!held_started && coarse_hit) || held_remaining == '0;
  assign remaining_after = held_remaining & ~(GROUPS'(1) << quad_group);
  assign last_covered    = remaining_after == '0;
  assign last            = last_covered || (!held_started && coarse_hit);
  assign group_covered   = empty_operation ? '0 : coverage;

  // POP
  // Both outcomes of the coarse test are worked out ahead, and the late
  // reject only selects between them.
  assign finishing_covered = (held_quad && last_covered) || (command_valid && command_done);
  assign finishing         = finishing_covered || (held_quad && !held_started && coarse_hit);
  assign pop_covered       = head_valid && (!held_valid || finishing_covered);
  assign pop_on_reject     = head_valid && held_quad && !held_started;
  assign pop               = pop_covered || (pop_on_reject && coarse_hit);

  // RELOAD WORD PLACEMENT
  // Word w of a quad position (w = 4h + bank) sits in group w / PAIRS, lane pair w % PAIRS.
  always_comb begin
    reload_group  = '0;
    reload_active = '0;
    for (int w = 0; w < 8; w++) begin
      if (reload_index[2:0] == 3'(w)) begin
        reload_group              = GROUP_BITS'(w / PAIRS);
        reload_active[w % PAIRS]  = 1'b1;
      end
    end
  end

  // NEXT OPERATION
  assign operation  = held_quad || reload_valid;
  assign next_base  = reload_valid ? reload_index[7:3] : issue_base;
  assign next_group = reload_valid ? reload_group : quad_group;

  always_comb begin
    read_active   = '0;
    next_active   = '0;
    next_data     = '0;
    next_covered  = '0;
    next_valid    = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (reload_valid) begin
        read_active[p]         = reload_active[p];
        next_active[p]         = reload_active[p];
        next_data[p]           = reload_word;
        next_covered[2*p +: 2] = {2{reload_active[p]}};
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          if (quad_group == GROUP_BITS'(g) && g * PAIRS + p < 8) begin
            read_active[p]         = coverage[2*(g*PAIRS+p) +: 2] != 2'b00;
            next_active[p]         = group_covered[2*(g*PAIRS+p) +: 2] != 2'b00;
            next_data[p]           = {tag, depth_of(held, 2*(g*PAIRS+p)+1), tag, depth_of(held, 2*(g*PAIRS+p))};
            next_covered[2*p +: 2] = group_covered[2*(g*PAIRS+p) +: 2];
            next_valid[2*p +: 2]   = issue_valid[2*(g*PAIRS+p) +: 2];
          end
        end
      end
    end
  end

  hazard_track #(
    .PAIRS      (PAIRS),
    .GROUP_BITS (GROUP_BITS)
  ) hazard (
    .issue_base     (next_base),
    .issue_group    (next_group),
    .issue_active   (read_active),
    .compare_base   (compare_base),
    .compare_group  (compare_group),
    .compare_active (compare_active),
    .forward        (next_forward)
  );

  for (genvar l = 0; l < LANES; l++) begin : lanes
    assign next_use_bank[l] = next_valid[l] && !next_forward[l / 2];
  end

  // BANK READS
  // A lane pair reads only when a sample of its word is valid and not
  // forwarded. The read does not wait for the coarse test, because a rejected
  // quad clears its lanes and never uses the data. Writeback reads come only
  // while no quad is held.
  always_comb begin
    bank_read_enable  = '0;
    bank_read_address = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < PAIRS; p++) begin
        if (quad_group == GROUP_BITS'(g) && g * PAIRS + p < 8) begin
          bank_read_address[(g*PAIRS+p) % 4] = {issue_base, 1'((g*PAIRS+p) / 4)};
          bank_read_enable[(g*PAIRS+p) % 4]  = held_quad && read_active[p] && next_use_bank[2*p +: 2] != 2'b00;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (writeback_read && writeback_index[1:0] == 2'(k)) begin
        bank_read_enable[k]  = 1'b1;
        bank_read_address[k] = writeback_index[7:2];
      end
    end
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid  <= 1'b0;
      compare_active <= '0;
    end else begin
      compare_valid  <= operation;
      compare_active <= operation ? next_active : '0;
    end
  end

  clock_gate compare_gate (
    .clk         (clk),
    .enable      (operation),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_result       <= !reload_valid;
    compare_first        <= !held_started;
    compare_last         <= last;
    compare_port         <= held[421];
    compare_index        <= held[420:417];
    compare_base         <= next_base;
    compare_group        <= next_group;
    compare_data         <= next_data;
    compare_covered      <= next_covered;
    compare_writable     <= next_covered & {LANES{reload_valid || write_enable}};
    compare_use_bank     <= next_use_bank;
    compare_use_forward  <= next_forward;
    compare_pass_less    <= reload_valid || pass_less;
    compare_pass_equal   <= reload_valid || pass_equal;
    compare_pass_greater <= reload_valid || pass_greater;
  end

endmodule
