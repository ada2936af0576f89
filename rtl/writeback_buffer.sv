// Writeback word register and the credit count toward the top's lane buffer.
module writeback_buffer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            read,
  input  logic [1:0]      read_bank,
  input  logic [1:0]      read_valid_bits,
  input  logic [23:0]     tile_clear,
  input  logic [3:0][63:0] bank_data,
  output logic            credit_available,
  input  logic            writeback_credit,
  output logic            writeback_valid,
  output logic [63:0]     writeback_word
);

  localparam logic [1:0] CREDITS = 2'd3;

  logic        pending;
  logic [1:0]  pending_bank;
  logic [1:0]  pending_valid_bits;
  logic [1:0]  credits;
  logic [63:0] read_word;
  logic [63:0] patched_word;
  logic        word_clk;

  // A credit is taken when the read is issued. The word is then sent on the
  // edge after its read without waiting.
  assign credit_available = credits != '0;

  // READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      pending_bank       <= read_bank;
      pending_valid_bits <= read_valid_bits;
    end
  end

  // UNWRITTEN SAMPLES
  assign read_word = bank_data[pending_bank];
  assign patched_word[31:0]  = pending_valid_bits[0] ? read_word[31:0]  : {8'h00, tile_clear};
  assign patched_word[63:32] = pending_valid_bits[1] ? read_word[63:32] : {8'h00, tile_clear};

  // OUTPUT REGISTER
  clock_gate word_gate (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    writeback_word <= patched_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      credits         <= CREDITS;
    end else begin
      writeback_valid <= pending;
      credits         <= credits - 2'(read) + 2'(writeback_credit);
    end
  end

endmodule
