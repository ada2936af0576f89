// Tile open, reload and flush sequencing, with the per-sample valid bits.
module tile_control #(
  parameter int LANES      = 8,
  parameter int GROUP_BITS = 1
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // COMMANDS
  input  logic                  command_valid,
  input  logic [10:0]           command,          // packet bits 11:1
  input  logic                  compare_empty,
  input  logic                  summary_pending,
  output logic                  pipeline_empty,
  output logic                  command_done,
  input  logic [23:0]           clear_value,
  output logic [23:0]           tile_clear,

  // VALID BITS OF THE ISSUING QUAD POSITION
  input  logic [4:0]            issue_base,
  output logic [15:0]           issue_valid,

  // RETIRE
  input  logic                  compare_valid,
  input  logic [4:0]            compare_base,
  input  logic [GROUP_BITS-1:0] compare_group,
  input  logic [LANES-1:0]      compare_write,
  output logic                  retire_valid,
  output logic [2:0]            retire_subblock,
  output logic [LANES-1:0]      retire_write,

  // SUMMARY
  output logic                  summary_open,
  output logic                  summary_restore,
  output logic                  store_enable,
  output logic                  store_write,
  output logic [5:0]            store_address,

  // RELOAD
  output logic                  merge_active,
  input  logic                  merge_last,

  // WRITEBACK READS
  input  logic                  writeback_credit_available,
  output logic                  writeback_read,
  output logic [7:0]            writeback_index,
  output logic [1:0]            writeback_valid_bits
);

  localparam int         GROUPS     = (8 + LANES / 2 - 1) / (LANES / 2);
  localparam logic [3:0] TILE_OPEN  = 4'd3;
  localparam logic [3:0] TILE_CLOSE = 4'd4;

  typedef enum logic [2:0] {
    IDLE,
    RESTORE,
    MERGE,
    DRAIN,
    FLUSH
  } state_t;

  state_t                state;
  state_t                state_next;
  logic                  open_command;
  logic                  close_command;
  logic                  with_data;        // reload for an open, flush for a close
  logic                  open_apply;
  logic [4:0]            retire_base;
  logic [GROUP_BITS-1:0] retire_group;
  logic [15:0]           retire_set;
  logic [15:0]           valid [32];
  logic [31:0]           valid_clk;
  logic [4:0]            read_base;
  logic [15:0]           read_row;

  assign open_command   = command_valid && command[3:0] == TILE_OPEN;
  assign close_command  = command_valid && command[3:0] == TILE_CLOSE;
  assign with_data      = command[10];
  assign pipeline_empty = compare_empty && !retire_valid && !summary_pending;
  assign open_apply     = state == IDLE && open_command && pipeline_empty;
  assign store_address  = command[9:4];
  assign retire_subblock = {retire_base[4], retire_base[3], retire_base[1]};

  // SEQUENCE
  always_comb begin
    state_next      = state;
    command_done    = 1'b0;
    summary_open    = 1'b0;
    summary_restore = 1'b0;
    store_enable    = 1'b0;
    store_write     = 1'b0;
    merge_active    = 1'b0;
    writeback_read  = 1'b0;
    case (state)
      IDLE: begin
        if (open_apply) begin
          if (with_data) begin
            store_enable = 1'b1;
            state_next   = RESTORE;
          end else begin
            summary_open = 1'b1;
            command_done = 1'b1;
          end
        end
        if (close_command) begin
          if (!with_data) begin
            command_done = 1'b1;
          end else if (pipeline_empty) begin
            store_enable = 1'b1;
            store_write  = 1'b1;
            state_next   = FLUSH;
          end
        end
      end
      RESTORE: begin
        summary_restore = 1'b1;
        state_next      = MERGE;
      end
      MERGE: begin
        merge_active = 1'b1;
        if (merge_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_empty) begin
          command_done = 1'b1;
          state_next   = IDLE;
        end
      end
      FLUSH: begin
        writeback_read = writeback_credit_available;
        if (writeback_read && writeback_index == 8'd255) begin
          command_done = 1'b1;
          state_next   = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state           <= IDLE;
      tile_clear      <= 24'hFFFFFF;
      writeback_index <= '0;
      retire_valid    <= 1'b0;
    end else begin
      state <= state_next;
      if (open_apply) begin
        tile_clear <= clear_value;
      end
      if (writeback_read) begin
        writeback_index <= writeback_index + 1'b1;
      end
      retire_valid <= compare_valid;
    end
  end

  // RETIRE
  // The valid bits are set one edge after the compare. The issue stage merges
  // the pending set into what it reads.
  always_ff @(posedge clk) begin
    retire_base  <= compare_base;
    retire_group <= compare_group;
    retire_write <= compare_write;
  end

  always_comb begin
    retire_set = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (retire_group == GROUP_BITS'(g)) begin
        for (int l = 0; l < LANES; l++) begin
          if (g * LANES + l < 16) begin
            retire_set[g * LANES + l] = retire_write[l];
          end
        end
      end
    end
  end

  // VALID BITS
  // One row of 16 bits per quad position. Reset clears them like an open.
  for (genvar r = 0; r < 32; r++) begin : rows
    logic set_row;

    assign set_row = retire_valid && retire_base == 5'(r) && retire_set != '0;

    clock_gate row_gate (
      .clk         (clk),
      .enable      (!reset_n || open_apply || set_row),
      .test_enable (scan_en),
      .gated_clk   (valid_clk[r])
    );

    logic [15:0] bits;

    always_ff @(posedge valid_clk[r]) begin
      if (!reset_n || open_apply) begin
        bits <= '0;
      end else begin
        bits <= bits | retire_set;
      end
    end

    assign valid[r] = bits;
  end

  assign read_base   = (state == FLUSH) ? writeback_index[7:3] : issue_base;
  assign read_row    = valid[read_base];
  assign issue_valid = read_row | ((retire_valid && retire_base == read_base) ? retire_set : '0);

  assign writeback_valid_bits = issue_valid[2*writeback_index[2:0] +: 2];

endmodule
