// Paired input registers of the two quad ports and the slices' command credits.
module quad_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,    // low while any reset stage is active
  input  logic         scan_en,
  input  logic         quad0_valid,
  input  logic [416:0] quad0_data,
  input  logic         quad1_valid,
  input  logic [416:0] quad1_data,
  output logic         quad_ready,
  input  logic [7:0]   select0,        // decoded from the offered transfers
  input  logic [7:0]   select1,
  input  logic [1:0]   entry_free,     // each port has a pass mask entry next cycle
  output logic [1:0]   allocate,       // a quad is accepted on the port
  input  logic [15:0]  cmd_credit,
  output logic         advance,        // the head pair moves to the slices
  output logic [7:0]   head_select0,
  output logic [7:0]   head_select1,
  output logic [416:0] head_data0,
  output logic [416:0] head_data1,
  output logic [3:0]   head_index0,
  output logic [3:0]   head_index1
);

  logic         ready;
  logic [1:0]   accept;
  logic         accept_pair;
  logic [7:0]   incoming_select0;
  logic [7:0]   incoming_select1;
  logic [3:0]   next_index0;       // pass mask entry of the next quad
  logic [3:0]   next_index1;
  logic [2:0]   credit [8];
  logic [2:0]   credit_next [8];
  logic [7:0]   fits;             // the head pair fits in the slice's credits
  logic [7:0]   fits_next;
  logic [7:0]   head_select0_next;
  logic [7:0]   head_select1_next;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [7:0]   skid_select0;
  logic [7:0]   skid_select1;
  logic [416:0] skid_data0;
  logic [416:0] skid_data1;
  logic [3:0]   skid_index0;
  logic [3:0]   skid_index1;
  logic [1:0]   head_load;
  logic [1:0]   skid_load;
  logic         head_clock0;
  logic         head_clock1;
  logic         skid_clock0;
  logic         skid_clock1;

  // ACCEPTANCE
  assign quad_ready = ready & port_enable;
  assign accept[0] = quad_ready & quad0_valid;
  assign accept[1] = quad_ready & quad1_valid;
  assign accept_pair = |accept;
  assign allocate[0] = accept[0] & ~quad0_data[0];
  assign allocate[1] = accept[1] & ~quad1_data[0];
  assign incoming_select0 = quad_ready ? select0 : 8'd0;
  assign incoming_select1 = quad_ready ? select1 : 8'd0;

  // CREDIT CHECK
  // The fit of the head pair in every slice is registered, so that advance
  // and the take bits on the trunk are only an AND tree after the flops. An
  // empty head fits everywhere, so advance is high while the head is empty.
  assign advance = &fits;

  assign head_select0_next = advance ? (skid_valid ? skid_select0 : incoming_select0) : head_select0;
  assign head_select1_next = advance ? (skid_valid ? skid_select1 : incoming_select1) : head_select1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_next[s] = credit[s] + 3'(cmd_credit[2*s +: 2]) - 3'(advance & head_select0[s]) - 3'(advance & head_select1[s]);
      case ({head_select1_next[s], head_select0_next[s]})
        2'b00:   fits_next[s] = 1'b1;
        2'b11:   fits_next[s] = credit_next[s] >= 3'd2;
        default: fits_next[s] = credit_next[s] != 3'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!rst_n)
        credit[s] <= 3'd6;
      else
        credit[s] <= credit_next[s];
    end
  end

  // PAIR CONTROL
  // The skid register takes a pair accepted while the head waits for
  // credits. Ready is registered, so it only looks at whether the skid
  // register is empty after this edge, and stays high while pairs advance.
  assign skid_valid_next = ~advance & (skid_valid | accept_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      skid_valid <= 1'b0;
      head_select0 <= 8'd0;
      head_select1 <= 8'd0;
      fits <= 8'hFF;
      next_index0 <= 4'd0;
      next_index1 <= 4'd0;
    end else begin
      ready <= ~skid_valid_next & (&entry_free);
      skid_valid <= skid_valid_next;
      head_select0 <= head_select0_next;
      head_select1 <= head_select1_next;
      fits <= fits_next;
      next_index0 <= next_index0 + 4'(allocate[0]);
      next_index1 <= next_index1 + 4'(allocate[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_pair & ~advance) begin
      skid_select0 <= select0;
      skid_select1 <= select1;
    end
  end

  // INPUT REGISTERS
  assign head_load[0] = advance & (skid_valid | accept[0]);
  assign head_load[1] = advance & (skid_valid | accept[1]);
  assign skid_load[0] = accept[0] & ~advance;
  assign skid_load[1] = accept[1] & ~advance;

  clock_gate head_gate0 (
    .clk         (clk),
    .enable      (head_load[0]),
    .test_enable (scan_en),
    .gated_clk   (head_clock0)
  );

  clock_gate head_gate1 (
    .clk         (clk),
    .enable      (head_load[1]),
    .test_enable (scan_en),
    .gated_clk   (head_clock1)
  );

  clock_gate skid_gate0 (
    .clk         (clk),
    .enable      (skid_load[0]),
    .test_enable (scan_en),
    .gated_clk   (skid_clock0)
  );

  clock_gate skid_gate1 (
    .clk         (clk),
    .enable      (skid_load[1]),
    .test_enable (scan_en),
    .gated_clk   (skid_clock1)
  );

  always_ff @(posedge head_clock0) begin
    head_data0 <= skid_valid ? skid_data0 : quad0_data;
    head_index0 <= skid_valid ? skid_index0 : next_index0;
  end

  always_ff @(posedge head_clock1) begin
    head_data1 <= skid_valid ? skid_data1 : quad1_data;
    head_index1 <= skid_valid ? skid_index1 : next_index1;
  end

  always_ff @(posedge skid_clock0) begin
    skid_data0 <= quad0_data;
    skid_index0 <= next_index0;
  end

  always_ff @(posedge skid_clock1) begin
    skid_data1 <= quad1_data;
    skid_index1 <= next_index1;
  end

endmodule
