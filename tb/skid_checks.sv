// Assertions and fill coverage of the slice's skid buffer, bound into every instance.
module skid_checks #(
  parameter int ENTRIES = 6,
  parameter int POINTER_BITS = 3
) (
  input logic                    clk,
  input logic                    reset_n,
  input logic [1:0]              take,
  input logic                    pop,
  input logic [ENTRIES-1:0]      head_select,
  input logic [ENTRIES-1:0]      write_open,
  input logic [POINTER_BITS:0]   count
);

  logic [ENTRIES-1:0] covered;
  int                 head_index;
  int                 highest = 0;
  string              path;
  longint             edges_at [ENTRIES + 2][3][2];  // count, entries taken, pop

  // ENTRIES THE COUNT COVERS
  always_comb begin
    head_index = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (head_select[i]) head_index = i;
    covered = '0;
    for (int k = 0; k < ENTRIES; k++)
      if (k < int'(count)) covered[(head_index + k) % ENTRIES] = 1'b1;
  end

  // CHECKS
  // Sampled before the edge's own updates, so write_open is the enable that
  // the entry gates latched for this edge, and the count and head are those
  // of the entries still held.
  always @(posedge clk) begin
    if (reset_n) begin
      assert (int'(count) <= ENTRIES)
        else $error("skid count %0d is above its %0d entries", count, ENTRIES);
      assert ((write_open & covered) == '0)
        else $error("skid entries %b clocked while the count covers %b (count %0d)",
                    write_open & covered, covered, count);

      edges_at[int'(count) > ENTRIES ? ENTRIES + 1 : int'(count)][int'(take[0]) + int'(take[1])][int'(pop)]++;
      if (int'(count) > highest) highest = int'(count);
    end
  end

  // COVERAGE
  // One line per instance: the highest count, then the edges at one entry
  // short of full and at full, by entries taken (0, 1, 2) without and with a
  // pop. These are the counts where the entry enables change.
  initial path = $sformatf("%m");

  final begin
    string line;
    line = $sformatf("SKID %s: highest count %0d", path, highest);
    for (int level = ENTRIES - 1; level <= ENTRIES; level++)
      line = {line, $sformatf("; at %0d: %0d/%0d/%0d, with pop %0d/%0d/%0d", level,
                              edges_at[level][0][0], edges_at[level][1][0], edges_at[level][2][0],
                              edges_at[level][0][1], edges_at[level][1][1], edges_at[level][2][1])};
    $display("%s", line);
  end

endmodule

bind skid_buffer skid_checks #(
  .ENTRIES      (ENTRIES),
  .POINTER_BITS (POINTER_BITS)
) checks (.*);
