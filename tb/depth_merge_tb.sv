// Self-checking testbench of the depth merge unit, driven by the cases in tests/cases.
module depth_merge_tb;

  // LIMITS
  localparam int MAX_STEPS = 4096;
  localparam int MAX_RELOAD = 4096;
  localparam int MAX_MASKS = 8192;
  localparam int MAX_WRITEBACK = 4096;
  localparam int PORT_ENTRIES = 16;
  localparam int READY_AFTER_RESET = 12;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int MAX_CYCLES = 60000;
  localparam int MAX_ERRORS = 10;
  localparam int DRAIN_CYCLES = 64;
  localparam int HOLD_RELEASE_CYCLES = 24;
  localparam int TILE_WORDS = 256;
  localparam int RELOAD_ENTRIES = 4;  // reload buffer of a slice
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam real SETTLE_PERIODS = 0.1;  // output check after the first reset edge

  // STEP CONTROL BITS
  localparam int DRAIN = 8;
  localparam int HOLD_PASS0 = 9;
  localparam int RESET = 10;
  localparam int HOLD_WRITEBACK = 11;
  localparam int WINDOW_START = 12;
  localparam int WINDOW_END = 13;
  localparam int LAST = 15;

  // RESET PULSE SHAPES (argument bits 15:12)
  localparam int WHOLE_CYCLES = 0;   // falling edge to falling edge
  localparam int BETWEEN_EDGES = 1;  // inside one period, seen by no rising edge
  localparam int PAST_AN_EDGE = 2;   // ends just after a rising edge
  localparam int ACROSS_AN_EDGE = 3; // starts just before a rising edge

  // PACKET FIELDS
  localparam logic [3:0] TILE_OPEN = 4'd3;
  localparam int RELOAD_BIT = 11;

  localparam logic [15:0] NO_GATE = 16'hFFFF;
  localparam logic [7:0] END_PHASE = 8'hFF;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  logic [71:0]  scan_out;
  logic         quad0_valid = 1'b0;
  logic [416:0] quad0_data = '0;
  logic         quad0_ready;
  logic         quad1_valid = 1'b0;
  logic [416:0] quad1_data = '0;
  logic         quad1_ready;
  logic         pass0_valid;
  logic [15:0]  pass0_mask;
  logic         pass0_ready = 1'b0;
  logic         pass1_valid;
  logic [15:0]  pass1_mask;
  logic         pass1_ready = 1'b0;
  logic         reload_valid = 1'b0;
  logic [511:0] reload_data = '0;
  logic         reload_ready;
  logic         writeback_valid;
  logic [511:0] writeback_data;
  logic         writeback_ready = 1'b0;

  depth_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .quad0_valid     (quad0_valid),
    .quad0_data      (quad0_data),
    .quad0_ready     (quad0_ready),
    .quad1_valid     (quad1_valid),
    .quad1_data      (quad1_data),
    .quad1_ready     (quad1_ready),
    .pass0_valid     (pass0_valid),
    .pass0_mask      (pass0_mask),
    .pass0_ready     (pass0_ready),
    .pass1_valid     (pass1_valid),
    .pass1_mask      (pass1_mask),
    .pass1_ready     (pass1_ready),
    .reload_valid    (reload_valid),
    .reload_data     (reload_data),
    .reload_ready    (reload_ready),
    .writeback_valid (writeback_valid),
    .writeback_data  (writeback_data),
    .writeback_ready (writeback_ready)
  );

  // CASE DATA
  logic [879:0] step_mem [MAX_STEPS];       // control, port 1 valid and data, port 0 valid and data
  logic [551:0] reload_mem [MAX_RELOAD];    // phase, gate step, delay, beat
  logic [31:0]  pass0_mem [MAX_MASKS];      // phase, latency, mask
  logic [31:0]  pass1_mem [MAX_MASKS];
  logic [519:0] writeback_mem [MAX_WRITEBACK];  // phase, beat

  string test_name;
  int    seed;
  real   period_ns;
  bit    random_on;
  int    step_count;

  // RUN STATE
  int  cycle = 0;
  int  errors = 0;
  bit  started = 1'b0;
  bit  finished = 1'b0;
  int  phase = 0;
  int  last_progress = 0;

  int  step_ptr = 0;
  bit  offering = 1'b0;
  int  idle_left = 0;
  bit  reset_done_for_step = 1'b0;
  int  step_accept_edge [MAX_STEPS];
  bit  step_accepted [MAX_STEPS];

  int  reset_request = 0;
  bit  reset_applied = 1'b0;  // outputs are judged from the first reset pulse after power-up
  int  reset_left = 0;
  bit  async_reset = 1'b0;     // a pulse of another shape is in progress
  bit  reset_since_edge = 1'b0;
  bit  reset_fell = 1'b0;      // rst_n has fallen and no rising edge has followed
  bit  reset_edge = 1'b0;      // this is the first rising edge after rst_n fell
  bit  ports_open = 1'b0;      // transfers on this edge count
  int  since_release = 0;
  bit  quad_ready_risen = 1'b0;
  bit  reload_ready_risen = 1'b0;

  int  expected_ptr [2] = '{0, 0};
  int  outstanding [2] = '{0, 0};
  int  accept_queue [2][$];
  bit  first_seen [2] = '{1'b0, 1'b0};
  int  max_latency = 0;
  int  masks_checked = 0;

  int  writeback_ptr = 0;
  int  writeback_hold = 0;
  int  beats_checked = 0;

  int  reload_ptr = 0;
  int  reloads_sent = 0;
  bit  reload_restart = 1'b0;  // the source starts again at the reset's first edge

  // timed reload merges
  typedef struct {
    int step;
    int number;  // among the opens with reload
    int limit;
  } timed_reload_t;

  timed_reload_t timed_reloads [$];
  int  reload_opens = 0;
  int  reload_beats = 0;
  int  merge_start_edge = -1;
  bit  merge_gap = 1'b0;
  bit  beat_refused = 1'b0;    // a beat was on offer and refused on the edge before
  int  reloads_timed = 0;
  int  reload_cycles = 0;

  bit  hold_pass0 = 1'b0;
  int  hold_low_cycles = 0;

  int  window_start_edge = 0;
  int  window_quads = 0;
  bit  window_open = 1'b0;
  real quads_per_cycle = 0.0;
  bit  workload_window = 1'b0;

  // previous-edge output state for the valid/ready rules
  logic         last_pass_valid [2] = '{1'b0, 1'b0};
  logic         last_pass_ready [2] = '{1'b0, 1'b0};
  logic [15:0]  last_pass_mask [2];
  logic         last_writeback_valid = 1'b0;
  logic         last_writeback_ready;
  logic [511:0] last_writeback_data;

  int unsigned random_state;
  int unsigned noise_state;   // idle payload, apart from the timing draws

  // HELPERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [511:0] random_payload();
    logic [511:0] payload;
    for (int word = 0; word < 16; word++) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      payload[32*word +: 32] = noise_state;
    end
    return payload;
  endfunction

  // True with the given percentage, never when the run has no seed.
  function automatic bit chance(int percent);
    if (!random_on) return 1'b0;
    return (next_random() % 100) < percent;
  endfunction

  task automatic report_error(string message);
    if (finished) return;
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("test %s seed %0d: %0d steps, %0d pass masks, %0d writeback beats, %0d reload beats, %0d cycles",
             test_name, seed, step_ptr, masks_checked, beats_checked, reloads_sent, cycle);
    if (workload_window)
      $display("FIGURE quads_per_cycle %0.3f", quads_per_cycle);
    if (test_name == "latency")
      $display("FIGURE pass_latency_cycles %0d", max_latency);
    if (reloads_timed > 0)
      $display("FIGURE reload_cycles %0d", reload_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] step_control(int index);
    return step_mem[index][879:848];
  endfunction

  function automatic bit step_flag(int index, int bit_index);
    return step_mem[index][848 + bit_index];
  endfunction

  function automatic int step_argument(int index);
    return int'(step_mem[index][879:864]);
  endfunction

  function automatic logic [7:0] pass_phase(int port, int index);
    return port == 0 ? pass0_mem[index][31:24] : pass1_mem[index][31:24];
  endfunction

  // Accept-to-mask cycles of an isolated quad, 0 where the case sets none.
  function automatic int pass_latency(int port, int index);
    return int'(port == 0 ? pass0_mem[index][23:16] : pass1_mem[index][23:16]);
  endfunction

  function automatic logic [15:0] pass_expected(int port, int index);
    return port == 0 ? pass0_mem[index][15:0] : pass1_mem[index][15:0];
  endfunction

  // Skip what an earlier phase left unreceived.
  task automatic skip_old_phases();
    for (int port = 0; port < 2; port++)
      while (pass_phase(port, expected_ptr[port]) != END_PHASE && int'(pass_phase(port, expected_ptr[port])) < phase)
        expected_ptr[port]++;
    while (writeback_mem[writeback_ptr][519:512] != END_PHASE && int'(writeback_mem[writeback_ptr][519:512]) < phase)
      writeback_ptr++;
    while (reload_mem[reload_ptr][551:544] != END_PHASE && int'(reload_mem[reload_ptr][551:544]) < phase)
      reload_ptr++;
  endtask

  task automatic open_case_file(string name, output bit found);
    int handle;
    handle = $fopen(name, "r");
    found = handle != 0;
    if (found)
      $fclose(handle);
    else
      $display("ERROR: case file %s is missing", name);
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // LOAD
  initial begin
    string folder;
    bit found;
    bit all_found;
    int test_mode_value;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("test_mode=%d", test_mode_value)) test_mode = test_mode_value[0];
    random_on = $value$plusargs("seed=%d", seed);
    if (!random_on) seed = 0;
    noise_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (noise_state == 0) noise_state = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;

    folder = {"tests/cases/", test_name, "/"};
    all_found = 1'b1;
    open_case_file({folder, "steps.hex"}, found);
    all_found &= found;
    open_case_file({folder, "reload.hex"}, found);
    all_found &= found;
    open_case_file({folder, "pass0.hex"}, found);
    all_found &= found;
    open_case_file({folder, "pass1.hex"}, found);
    all_found &= found;
    open_case_file({folder, "writeback.hex"}, found);
    all_found &= found;
    if (!all_found) begin
      $display("BENCH FAIL");
      $finish;
    end

    $readmemh({folder, "steps.hex"}, step_mem);
    $readmemh({folder, "reload.hex"}, reload_mem);
    $readmemh({folder, "pass0.hex"}, pass0_mem);
    $readmemh({folder, "pass1.hex"}, pass1_mem);
    $readmemh({folder, "writeback.hex"}, writeback_mem);

    step_count = 0;
    while (step_count < MAX_STEPS && !step_flag(step_count, LAST)) step_count++;
    if (step_count == MAX_STEPS) begin
      $display("ERROR: %s has no end record", {folder, "steps.hex"});
      $display("BENCH FAIL");
      $finish;
    end

    foreach (step_accepted[index]) step_accepted[index] = 1'b0;
    idle_left = -1;
    reset_left = INITIAL_RESET_CYCLES;
    started = 1'b1;
  end

  // RESET PULSES
  // rst_n moves on the falling edge, so its assertion is asynchronous to the
  // rising edges that the checks sample.
  always @(negedge clk) begin
    if (reset_request > 0) begin
      rst_n = 1'b0;
      reset_fell = 1'b1;
      reset_left = reset_request;
      reset_request = 0;
      reset_applied = 1'b1;
    end else if (started && !rst_n && !async_reset && reset_left == 0) begin
      rst_n = 1'b1;
      since_release = 0;
      quad_ready_risen = 1'b0;
      reload_ready_risen = 1'b0;
    end
  end

  // IDLE PAYLOAD
  // Every data input whose valid is low takes new values at each falling
  // edge, in every run. A register that loads outside a transfer then holds
  // a value that no transfer carried, so a lane word taken from the wrong
  // edge shows.
  always @(negedge clk) begin
    if (started && !finished) begin
      if (!quad0_valid) quad0_data <= 417'(random_payload());
      if (!quad1_valid) quad1_data <= 417'(random_payload());
      if (!reload_valid) reload_data <= random_payload();
    end
  end

  // CYCLE
  always @(posedge clk) begin
    if (started && !finished) begin
      cycle++;
      reset_edge = reset_fell;
      reset_fell = 1'b0;
      ports_open = rst_n && !reset_edge;
      if (cycle > MAX_CYCLES) begin
        report_error("run exceeds its cycle limit");
        finish_run();
      end
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        report_error($sformatf("watchdog: no transfer for %0d cycles (step %0d of %0d, pass %0d/%0d, writeback %0d, reload %0d)",
                               WATCHDOG_CYCLES, step_ptr, step_count, expected_ptr[0], expected_ptr[1],
                               writeback_ptr, reload_ptr));
        finish_run();
      end
      check_reset_outputs();
      check_output_protocol();
      observe_quads();
      observe_pass(0, pass0_valid, pass0_ready, pass0_mask);
      observe_pass(1, pass1_valid, pass1_ready, pass1_mask);
      observe_writeback();
      observe_reload();
      drive_step();
      drive_reload();
      drive_outputs();
      check_done();
      reset_since_edge = !rst_n;
    end
  end

  // RESET CHECKS
  // The outputs are registered, so the values sampled on the first edge after
  // rst_n falls are still from before the reset. The unit discards transfers
  // on that edge, so they are ignored here and the outputs are checked a
  // tenth of a period after it instead.
  task automatic check_reset_outputs();
    if (quad0_ready !== quad1_ready)
      report_error($sformatf("quad0_ready %b and quad1_ready %b differ", quad0_ready, quad1_ready));

    if (reset_edge && reset_applied)
      fork
        check_after_reset_edge();
      join_none

    if (!rst_n) begin
      if (reset_left > 0) reset_left--;
      if (!reset_applied || reset_edge) return;
      if (quad0_ready || quad1_ready || reload_ready)
        report_error("a ready output is high while rst_n is low");
      if (pass0_valid || pass1_valid || writeback_valid)
        report_error("an output valid is high while rst_n is low");
      return;
    end

    if (!quad_ready_risen || !reload_ready_risen) begin
      since_release++;
      if (reset_edge) return;
      if (quad0_ready) quad_ready_risen = 1'b1;
      if (reload_ready) reload_ready_risen = 1'b1;
      if (!quad_ready_risen && (pass0_valid || pass1_valid || writeback_valid))
        report_error("an output valid is high after reset before the unit is ready");
      if (since_release > READY_AFTER_RESET + 1 && (!quad_ready_risen || !reload_ready_risen)) begin
        report_error($sformatf("ready outputs not high %0d cycles after reset (quad %b, reload %b)",
                               READY_AFTER_RESET, quad_ready_risen, reload_ready_risen));
        quad_ready_risen = 1'b1;
        reload_ready_risen = 1'b1;
      end
    end
  endtask

  // OUTPUT VALID/READY RULES
  task automatic check_output_protocol();
    logic valid_now [2];
    logic [15:0] mask_now [2];
    valid_now[0] = pass0_valid;
    valid_now[1] = pass1_valid;
    mask_now[0] = pass0_mask;
    mask_now[1] = pass1_mask;

    if (rst_n && reset_request == 0 && !reset_since_edge) begin
      for (int port = 0; port < 2; port++)
        if (last_pass_valid[port] && !last_pass_ready[port])
          if (!valid_now[port] || mask_now[port] !== last_pass_mask[port])
            report_error($sformatf("pass%0d dropped or changed before its transfer (mask %04h, then valid %b mask %04h)",
                                   port, last_pass_mask[port], valid_now[port], mask_now[port]));
      if (last_writeback_valid && !last_writeback_ready)
        if (!writeback_valid || writeback_data !== last_writeback_data)
          report_error("writeback beat dropped or changed before its transfer");
    end

    for (int port = 0; port < 2; port++) begin
      last_pass_valid[port] = rst_n && !reset_since_edge ? valid_now[port] : 1'b0;
      last_pass_mask[port] = mask_now[port];
    end
    last_pass_ready[0] = pass0_ready;
    last_pass_ready[1] = pass1_ready;
    last_writeback_valid = rst_n && !reset_since_edge ? writeback_valid : 1'b0;
    last_writeback_ready = writeback_ready;
    last_writeback_data = writeback_data;
  endtask

  // QUAD INPUTS
  task automatic observe_quads();
    logic [879:0] record;
    if (!(offering && quad0_ready && ports_open)) return;

    record = step_mem[step_ptr];
    step_accept_edge[step_ptr] = cycle;
    step_accepted[step_ptr] = 1'b1;
    last_progress = cycle;

    if (record[420] && !record[0]) begin
      accept_queue[0].push_back(cycle);
      outstanding[0]++;
      if (window_open) window_quads++;
    end
    if (record[844] && !record[424]) begin
      accept_queue[1].push_back(cycle);
      outstanding[1]++;
      if (window_open) window_quads++;
    end
    count_reload_opens(record[420], record[416:0]);
    count_reload_opens(record[844], record[840:424]);
    for (int port = 0; port < 2; port++)
      if (outstanding[port] > PORT_ENTRIES)
        report_error($sformatf("port %0d accepted a quad with %0d pass masks already outstanding",
                               port, PORT_ENTRIES));

    if (step_flag(step_ptr, WINDOW_START)) begin
      window_open = 1'b1;
      window_start_edge = cycle;
      window_quads = 0;
    end
    if (step_flag(step_ptr, WINDOW_END) && window_open) close_window(step_argument(step_ptr));
    if (step_flag(step_ptr, HOLD_WRITEBACK)) writeback_hold = step_argument(step_ptr);

    step_ptr++;
    offering = 1'b0;
    reset_done_for_step = 1'b0;
    idle_left = -1;
  endtask

  // A window with a lowest rate checks it, and one without gives the workload figure.
  task automatic close_window(int lowest_percent);
    window_open = 1'b0;
    quads_per_cycle = real'(window_quads) / real'(cycle - window_start_edge);
    if (lowest_percent == 0) begin
      workload_window = 1'b1;
    end else if (quads_per_cycle * 100.0 < real'(lowest_percent)) begin
      report_error($sformatf("%0d quads accepted in %0d cycles, below the %0d.%02d per cycle expected",
                             window_quads, cycle - window_start_edge, lowest_percent / 100, lowest_percent % 100));
    end
  endtask

  // PASS MASKS
  task automatic observe_pass(int port, logic valid, logic ready, logic [15:0] mask);
    int latency;
    if (!ports_open || !valid) return;

    if (accept_queue[port].size() == 0) begin
      report_error($sformatf("pass%0d offers mask %04h with no quad outstanding", port, mask));
      return;
    end
    if (!first_seen[port]) begin
      first_seen[port] = 1'b1;
      latency = cycle - 1 - accept_queue[port][0];
      // Only quads that the case sends alone carry a latency, and the figure is taken from them.
      if (pass_phase(port, expected_ptr[port]) != END_PHASE && pass_latency(port, expected_ptr[port]) != 0) begin
        if (latency > max_latency) max_latency = latency;
        if (latency != pass_latency(port, expected_ptr[port]))
          report_error($sformatf("pass%0d mask %0d (quad accepted on cycle %0d) offered after %0d cycles, expected %0d",
                               port, expected_ptr[port], accept_queue[port][0], latency,
                               pass_latency(port, expected_ptr[port])));
      end
    end
    if (!ready) return;

    last_progress = cycle;
    if (pass_phase(port, expected_ptr[port]) == END_PHASE)
      report_error($sformatf("pass%0d: unexpected mask %04h after the last expected one", port, mask));
    else if (mask !== pass_expected(port, expected_ptr[port]))
      report_error($sformatf("pass%0d mask %0d (quad accepted on cycle %0d): expected %04h, seen %04h",
                             port, expected_ptr[port], accept_queue[port][0],
                             pass_expected(port, expected_ptr[port]), mask));
    expected_ptr[port]++;
    masks_checked++;
    outstanding[port]--;
    void'(accept_queue[port].pop_front());
    first_seen[port] = 1'b0;
  endtask

  // WRITEBACK
  task automatic observe_writeback();
    logic [511:0] expected;
    if (!(ports_open && writeback_valid && writeback_ready)) return;

    last_progress = cycle;
    if (writeback_mem[writeback_ptr][519:512] == END_PHASE) begin
      report_error("unexpected writeback beat after the last expected one");
      return;
    end
    expected = writeback_mem[writeback_ptr][511:0];
    if (writeback_data !== expected)
      for (int lane = 0; lane < 16; lane++)
        if (writeback_data[32*lane +: 32] !== expected[32*lane +: 32])
          report_error($sformatf("writeback beat %0d (word %0d) slice %0d %s sample: expected tag %02h depth %06h, seen tag %02h depth %06h",
                                 writeback_ptr, writeback_ptr % 256, lane / 2, lane % 2 ? "high" : "low",
                                 expected[32*lane+24 +: 8], expected[32*lane +: 24],
                                 writeback_data[32*lane+24 +: 8], writeback_data[32*lane +: 24]));
    writeback_ptr++;
    beats_checked++;
  endtask

  // RELOAD
  task automatic observe_reload();
    bit accepted;
    accepted = ports_open && reload_valid && reload_ready;
    time_merge(accepted);
    beat_refused = ports_open && reload_valid && !reload_ready;
    if (!accepted) return;

    last_progress = cycle;
    reload_ptr++;
    reloads_sent++;
    reload_beats++;
  endtask

  // RELOAD MERGE TIMING
  // A step whose argument is not taken by a flag times the merge of every
  // TILE_OPEN with reload in it, and the argument is the most cycles allowed.
  task automatic count_reload_opens(logic valid, logic [416:0] transfer);
    timed_reload_t timed;
    if (!valid || !transfer[0] || transfer[4:1] != TILE_OPEN || !transfer[RELOAD_BIT]) return;

    reload_opens++;
    if (step_flag(step_ptr, RESET) || step_flag(step_ptr, HOLD_WRITEBACK) || step_flag(step_ptr, WINDOW_END) ||
        step_argument(step_ptr) == 0)
      return;
    timed.step = step_ptr;
    timed.number = reload_opens;
    timed.limit = step_argument(step_ptr);
    timed_reloads.push_back(timed);
  endtask

  // With the beats waiting, every word that a slice merges frees a reload
  // buffer entry, and the unit takes the next beat as soon as every slice has
  // one. The merge of the n-th reload therefore lets in beats 256(n-1)+4 to
  // 256n+3, one per merged word, each a fixed number of edges after its word.
  // The beats of the next tile must be on offer too, to see the last words.
  task automatic time_merge(bit accepted);
    int first_beat;
    int last_beat;
    int cycles;
    if (timed_reloads.size() == 0 || !ports_open) return;

    first_beat = TILE_WORDS * (timed_reloads[0].number - 1) + RELOAD_ENTRIES;
    last_beat = first_beat + TILE_WORDS - 1;
    if (merge_start_edge < 0) begin
      if (!accepted || reload_beats != first_beat) return;
      if (!beat_refused) begin
        report_error($sformatf("reload of step %0d not timed: beat %0d was taken without waiting",
                               timed_reloads[0].step, first_beat));
        void'(timed_reloads.pop_front());
        return;
      end
      merge_start_edge = cycle;
      merge_gap = 1'b0;
      return;
    end

    if (!reload_valid) merge_gap = 1'b1;
    if (!accepted || reload_beats != last_beat) return;

    cycles = cycle - merge_start_edge + 1;
    if (merge_gap) begin
      report_error($sformatf("reload of step %0d not timed: the source left a gap in beats %0d to %0d",
                             timed_reloads[0].step, first_beat, last_beat));
    end else begin
      reloads_timed++;
      if (cycles > reload_cycles) reload_cycles = cycles;
      if (cycles > timed_reloads[0].limit)
        report_error($sformatf("reload of step %0d merged %0d words in %0d cycles, above the %0d expected",
                               timed_reloads[0].step, TILE_WORDS, cycles, timed_reloads[0].limit));
    end
    void'(timed_reloads.pop_front());
    merge_start_edge = -1;
  endtask

  task automatic drop_timed_reloads(string reason);
    timed_reload_t timed;
    merge_start_edge = -1;
    while (timed_reloads.size() > 0) begin
      timed = timed_reloads.pop_front();
      report_error($sformatf("reload of step %0d not timed: %s", timed.step, reason));
    end
  endtask

  // STEP DRIVER
  task automatic drive_step();
    logic [879:0] record;
    bit ready_to_offer;

    if (offering || step_ptr >= step_count) begin
      if (!offering) begin
        quad0_valid <= 1'b0;
        quad1_valid <= 1'b0;
      end
      track_pass0_hold();
      return;
    end

    ready_to_offer = 1'b1;
    if (step_flag(step_ptr, DRAIN) && (outstanding[0] != 0 || outstanding[1] != 0)) begin
      ready_to_offer = 1'b0;
    end else begin
      if (idle_left < 0) idle_left = int'(step_control(step_ptr) & 32'hFF) + (chance(25) ? int'(next_random() % 4) : 0);
      if (idle_left > 0) begin
        idle_left--;
        ready_to_offer = 1'b0;
      end
    end

    if (!ready_to_offer) begin
      quad0_valid <= 1'b0;
      quad1_valid <= 1'b0;
      // The idle payload comes from the falling edge. These two draws stay
      // so that every seeded run keeps its timing and its recorded results.
      if (random_on) begin
        void'(next_random());
        void'(next_random());
      end
      track_pass0_hold();
      return;
    end

    if (step_flag(step_ptr, RESET) && !reset_done_for_step) begin
      start_reset(step_argument(step_ptr));
      reset_done_for_step = 1'b1;
    end
    if (step_flag(step_ptr, HOLD_PASS0)) begin
      hold_pass0 = 1'b1;
      hold_low_cycles = 0;
    end

    record = step_mem[step_ptr];
    quad0_valid <= record[420];
    quad0_data <= record[416:0];
    quad1_valid <= record[844];
    quad1_data <= record[840:424];
    offering = 1'b1;
    track_pass0_hold();
  endtask

  // pass0_ready stays low until the unit has refused quads for a while.
  task automatic track_pass0_hold();
    if (!hold_pass0) return;
    if (offering && !quad0_ready && rst_n)
      hold_low_cycles++;
    else
      hold_low_cycles = 0;
    if (hold_low_cycles >= HOLD_RELEASE_CYCLES) begin
      if (outstanding[0] != PORT_ENTRIES)
        report_error($sformatf("quads refused with %0d of the %0d port 0 pass mask entries in use",
                               outstanding[0], PORT_ENTRIES));
      hold_pass0 = 1'b0;
    end
  endtask

  task automatic start_reset(int argument);
    if (argument >> 12 == WHOLE_CYCLES) begin
      reset_request = argument & 'hFFF;
    end else begin
      async_reset = 1'b1;
      fork
        shaped_reset(argument >> 12);
      join_none
    end
    last_progress = cycle;
    phase++;
    for (int port = 0; port < 2; port++) begin
      outstanding[port] = 0;
      accept_queue[port].delete();
      first_seen[port] = 1'b0;
    end
    writeback_hold = 0;
    hold_pass0 = 1'b0;
    reload_restart = 1'b1;
    drop_timed_reloads("a reset came first");
    reload_opens = 0;
    reload_beats = 0;
    beat_refused = 1'b0;
    skip_old_phases();
  endtask

  // A pulse placed against the rising edge that called it, in periods.
  task automatic shaped_reset(int shape);
    real fall;
    real rise;
    case (shape)
      BETWEEN_EDGES: begin fall = 0.3; rise = 0.7; end
      PAST_AN_EDGE: begin fall = 0.6; rise = 1.1; end
      ACROSS_AN_EDGE: begin fall = 0.9; rise = 1.35; end
      default: begin
        report_error($sformatf("unknown reset pulse shape %0d", shape));
        fall = 0.3;
        rise = 0.7;
      end
    endcase

    #(fall * period_ns);
    rst_n = 1'b0;
    reset_applied = 1'b1;
    reset_since_edge = 1'b1;
    reset_fell = 1'b1;
    #((rise - fall - 0.02) * period_ns);
    if (!reset_fell) check_outputs_in_reset("just before rst_n rose");
    #(0.02 * period_ns);

    rst_n = 1'b1;
    since_release = 0;
    quad_ready_risen = 1'b0;
    reload_ready_risen = 1'b0;
    async_reset = 1'b0;
  endtask

  task automatic check_after_reset_edge();
    #(SETTLE_PERIODS * period_ns);
    check_outputs_in_reset("just after the first rising edge of the reset");
  endtask

  task automatic check_outputs_in_reset(string moment);
    if (quad0_ready || quad1_ready || reload_ready)
      report_error($sformatf("a ready output is high %s", moment));
    if (pass0_valid || pass1_valid || writeback_valid)
      report_error($sformatf("an output valid is high %s", moment));
  endtask

  // RELOAD DRIVER
  task automatic drive_reload();
    logic [551:0] record;
    int gate;

    // A beat on offer stays valid up to the reset's first edge, where the
    // unit must discard it. From the next edge the source starts again at
    // beat 0 of the first reload opened after the reset.
    if (reload_restart) begin
      if (!reset_edge) return;
      reload_valid <= 1'b0;
      reload_restart = 1'b0;
      return;
    end
    if (reset_request > 0 || async_reset) return;
    if (reload_valid && !(reload_ready && rst_n)) return;

    record = reload_mem[reload_ptr];
    gate = int'(record[543:528]);
    if (record[551:544] == END_PHASE || int'(record[551:544]) != phase ||
        (record[543:528] != NO_GATE && !(step_accepted[gate] && cycle >= step_accept_edge[gate] + int'(record[527:512]))) ||
        chance(20)) begin
      reload_valid <= 1'b0;
      return;
    end
    reload_valid <= 1'b1;
    reload_data <= record[511:0];
  endtask

  // OUTPUT READY DRIVERS
  task automatic drive_outputs();
    pass0_ready <= !hold_pass0 && !chance(25);
    pass1_ready <= !chance(25);
    if (writeback_hold > 0) begin
      writeback_hold--;
      writeback_ready <= 1'b0;
    end else begin
      writeback_ready <= !chance(25);
    end
  endtask

  // END OF RUN
  int done_cycles;

  task automatic check_done();
    if (step_ptr == step_count && !offering &&
        pass_phase(0, expected_ptr[0]) == END_PHASE && pass_phase(1, expected_ptr[1]) == END_PHASE &&
        writeback_mem[writeback_ptr][519:512] == END_PHASE && reload_mem[reload_ptr][551:544] == END_PHASE &&
        rst_n) begin
      done_cycles++;
      if (done_cycles >= DRAIN_CYCLES) begin
        drop_timed_reloads("the run ended first");
        finish_run();
      end
    end else begin
      done_cycles = 0;
    end
  endtask

endmodule
