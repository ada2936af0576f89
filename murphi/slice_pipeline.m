-- FAULT selects a rejected rule so that its counterexample can be replayed:
--   0  the corrected rules
--   1  a compare-function change waits for the compare stage only
--   2  TILE_OPEN applies without a drain, and an in-flight write lands after it
--   3  the clear-value select follows the forward mux and uses the valid bit read at issue
--   4  no forwarding (checks that the model sees the read-during-write hazard)
const
  FAULT : 0;
  SKID_DEPTH : 2;
  WORDS : 2;
  SAMPLES : 2;
  SUMMARY_STAGES : 2;
  QUAD_CHOICES : 49;
  CHOICES : 53;

type
  depth_t : 0..1;
  word_t : 0..WORDS-1;
  sample_t : 0..SAMPLES-1;
  stage_t : 1..SUMMARY_STAGES;
  skid_t : 0..SKID_DEPTH;
  send_t : 0..2;
  choice_t : 0..CHOICES-1;
  func_t : enum { LESS, GEQUAL };

  word_data_t : array [sample_t] of depth_t;
  word_flags_t : array [sample_t] of boolean;

  issue_kind_t : enum { I_EMPTY, I_LOADING, I_QUAD, I_SET_COMPARE, I_OPEN, I_CLOSE_FLUSH };
  issue_t : record
    kind : issue_kind_t;
    first : boolean;                      -- coarse test still to come
    covered : array [word_t] of word_flags_t;
    depth : array [word_t] of word_data_t;
    func : func_t;
    clear_value : depth_t;                -- SET_CLEAR folded into the open
    word : word_t;                        -- flush progress
    started : boolean;                    -- summary saved
  end;

  compare_kind_t : enum { C_EMPTY, C_HALF };
  compare_t : record
    kind : compare_kind_t;
    word : word_t;
    covered : word_flags_t;
    depth : word_data_t;
    forward : boolean;
    valid : word_flags_t;                 -- read at issue
    read : word_data_t;                   -- bank output, captured on the edge
    expect_stored : word_data_t;          -- reference, not hardware
    expect_pass : word_flags_t;           -- reference, not hardware
  end;

  update_t : record
    busy : boolean;
    low : depth_t;
    high : depth_t;
  end;

  bound_t : record
    low : depth_t;
    high : depth_t;
  end;

var
  -- TOP CREDITS AND SKID BUFFER
  credits : skid_t;
  credit_return : 0..1;
  skid : skid_t;
  range_busy : boolean;

  -- PIPELINE
  issue : issue_t;
  compare : compare_t;
  forward : word_data_t;
  pending : array [stage_t] of update_t;

  -- TABLES AND REGISTERS
  bank : array [word_t] of word_data_t;
  valid : array [word_t] of word_flags_t;
  summary : bound_t;
  func : func_t;
  tile_clear : depth_t;

  -- SEQUENTIAL REFERENCE
  ref_depth : array [word_t] of word_data_t;
  ref_valid : array [word_t] of word_flags_t;
  ref_func : func_t;
  ref_tile_clear : depth_t;

-- HELPERS
function passes(f : func_t; new_depth : depth_t; stored : depth_t) : boolean;
begin
  if f = LESS then
    return new_depth < stored;
  end;
  return new_depth >= stored;
end;

function rejects(f : func_t; low : depth_t; high : depth_t; bound : bound_t) : boolean;
begin
  if f = LESS then
    return low > bound.high;
  end;
  return high < bound.low;
end;

function ref_stored(w : word_t; k : sample_t) : depth_t;
begin
  if ref_valid[w][k] then
    return ref_depth[w][k];
  end;
  return ref_tile_clear;
end;

function bank_stored(w : word_t; k : sample_t) : depth_t;
begin
  if valid[w][k] then
    return bank[w][k];
  end;
  return tile_clear;
end;

function min_depth(a : depth_t; b : depth_t) : depth_t;
begin
  if a < b then return a; end;
  return b;
end;

function max_depth(a : depth_t; b : depth_t) : depth_t;
begin
  if a > b then return a; end;
  return b;
end;

function compare_idle() : boolean;
begin
  return compare.kind = C_EMPTY;
end;

function summary_idle() : boolean;
begin
  return forall s : stage_t do !pending[s].busy end;
end;

function drained() : boolean;
begin
  return compare_idle() & summary_idle();
end;

function half_covered(w : word_t) : boolean;
begin
  return exists k : sample_t do issue.covered[w][k] end;
end;

function quad_covered() : boolean;
begin
  return exists w : word_t do half_covered(w) end;
end;

function quad_rejected() : boolean;
var
  low : depth_t;
  high : depth_t;
  seen : boolean;
begin
  seen := false;
  for w : word_t do
    for k : sample_t do
      if issue.covered[w][k] then
        if seen then
          low := min_depth(low, issue.depth[w][k]);
          high := max_depth(high, issue.depth[w][k]);
        else
          low := issue.depth[w][k];
          high := issue.depth[w][k];
          seen := true;
        end;
      end;
    end;
  end;
  return seen & rejects(func, low, high, summary);
end;

-- Whether the issue stage is free for the next op after this edge
function issue_frees(stall : boolean) : boolean;
var
  remaining : 0..WORDS;
begin
  switch issue.kind
  case I_EMPTY:
    return true;

  case I_QUAD:
    if issue.first & (!quad_covered() | quad_rejected()) then
      return true;
    end;
    remaining := 0;
    for w : word_t do
      if half_covered(w) then remaining := remaining + 1; end;
    end;
    return remaining <= 1;

  case I_SET_COMPARE:
    if FAULT = 1 & issue.func != func then
      return compare_idle();
    end;
    return drained();

  case I_OPEN:
    return FAULT = 2 | drained();

  case I_CLOSE_FLUSH:
    return issue.started & issue.word = WORDS-1 & !stall;
  end;
  return false;
end;

function takes_op(stall : boolean) : boolean;
begin
  return range_busy & issue_frees(stall);
end;

function stall_allowed() : boolean;
begin
  return issue.kind = I_CLOSE_FLUSH & issue.started;
end;

-- Decode of the next op
procedure load_op(choice : choice_t);
var
  digit : 0..6;
  rest : 0..QUAD_CHOICES;
  code : 0..CHOICES-QUAD_CHOICES-1;
begin
  undefine issue;
  if choice < QUAD_CHOICES then
    issue.kind := I_QUAD;
    issue.first := true;
    rest := choice;
    -- both covered samples of a half carry one depth
    for w : word_t do
      digit := rest % 7;
      rest := rest / 7;
      for k : sample_t do
        issue.covered[w][k] := digit != 0 & ((digit - 1) / 2 = 2 | (digit - 1) / 2 = k);
        if issue.covered[w][k] then
          issue.depth[w][k] := (digit - 1) % 2;
        end;
      end;
    end;
    return;
  end;

  code := choice - QUAD_CHOICES;
  if code = 0 then
    issue.kind := I_SET_COMPARE;
    issue.func := LESS;
  elsif code = 1 then
    issue.kind := I_SET_COMPARE;
    issue.func := GEQUAL;
  elsif code = 2 then
    issue.kind := I_OPEN;
    issue.clear_value := 1;
  else
    issue.kind := I_CLOSE_FLUSH;
    issue.started := false;
    issue.word := 0;
  end;
end;

procedure summary_widen(var bound : bound_t; low : depth_t; high : depth_t);
begin
  bound.low := min_depth(bound.low, low);
  bound.high := max_depth(bound.high, high);
end;

-- One clock edge
procedure clock(send : send_t; stall : boolean);
var
  stored : word_data_t;
  passed : word_flags_t;
  written : word_flags_t;
  result : word_data_t;
  update : update_t;
  next_compare : compare_t;
  load_forward : boolean;
  clear_valid : boolean;
  half : word_t;
  found : boolean;
  freed : 0..1;
  frees : boolean;
  takes : boolean;
begin
  frees := issue_frees(stall);
  takes := takes_op(stall);

  -- COMPARE STAGE
  undefine update;
  update.busy := false;
  undefine result;
  undefine written;

  if compare.kind = C_HALF then
    for k : sample_t do
      if FAULT = 3 then
        if compare.valid[k] then
          if compare.forward then
            stored[k] := forward[k];
          else
            stored[k] := compare.read[k];
          end;
        else
          stored[k] := tile_clear;
        end;
      elsif compare.forward then
        stored[k] := forward[k];
      elsif compare.valid[k] then
        stored[k] := compare.read[k];
      else
        stored[k] := tile_clear;
      end;

      passed[k] := compare.covered[k] & passes(func, compare.depth[k], stored[k]);
      if compare.covered[k] then
        assert stored[k] = compare.expect_stored[k] "compare sees the sequential value";
        assert passed[k] = compare.expect_pass[k] "pass matches sequential execution";
      end;

      written[k] := passed[k];
      if written[k] then
        result[k] := compare.depth[k];
        if update.busy then
          update.low := min_depth(update.low, compare.depth[k]);
          update.high := max_depth(update.high, compare.depth[k]);
        else
          update.busy := true;
          update.low := compare.depth[k];
          update.high := compare.depth[k];
        end;
      else
        result[k] := stored[k];
      end;
    end;
  end;

  -- ISSUE STAGE
  undefine next_compare;
  next_compare.kind := C_EMPTY;
  clear_valid := false;

  switch issue.kind
  case I_QUAD:
    if issue.first & quad_covered() then
      -- summary must bound every value the coarse test stands for
      if ref_func = LESS then
        assert forall w : word_t do forall k : sample_t do ref_stored(w, k) <= summary.high end end
          "summary maximum is conservative";
      else
        assert forall w : word_t do forall k : sample_t do ref_stored(w, k) >= summary.low end end
          "summary minimum is conservative";
      end;
    end;

    if issue.first & quad_rejected() then
      assert forall w : word_t do forall k : sample_t do
          !issue.covered[w][k] | !passes(ref_func, issue.depth[w][k], ref_stored(w, k)) end end
        "coarse reject only where every sample fails";
    elsif quad_covered() then
      found := false;
      for w : word_t do
        if !found & half_covered(w) then
          half := w;
          found := true;
        end;
      end;

      next_compare.kind := C_HALF;
      next_compare.word := half;
      next_compare.forward := FAULT != 4 & compare.kind = C_HALF & compare.word = half;
      for k : sample_t do
        next_compare.covered[k] := issue.covered[half][k];
        next_compare.valid[k] := valid[half][k];
        if issue.covered[half][k] then
          next_compare.depth[k] := issue.depth[half][k];
          next_compare.expect_stored[k] := ref_stored(half, k);
          next_compare.expect_pass[k] := passes(ref_func, issue.depth[half][k], ref_stored(half, k));
          if next_compare.expect_pass[k] then
            ref_depth[half][k] := issue.depth[half][k];
            ref_valid[half][k] := true;
          end;
        end;
        if valid[half][k] & !next_compare.forward then
          next_compare.read[k] := bank[half][k];
        end;
      end;

      issue.first := false;
      for k : sample_t do
        issue.covered[half][k] := false;
      end;
      undefine issue.depth[half];
    end;

  case I_SET_COMPARE:
    if frees then
      func := issue.func;
      ref_func := issue.func;
    end;

  case I_OPEN:
    if frees then
      tile_clear := issue.clear_value;
      ref_tile_clear := issue.clear_value;
      clear_valid := true;
      summary.low := issue.clear_value;
      summary.high := issue.clear_value;
    end;

  case I_CLOSE_FLUSH:
    if !issue.started then
      if drained() then
        assert forall w : word_t do forall k : sample_t do
            summary.low <= bank_stored(w, k) & bank_stored(w, k) <= summary.high end end
          "saved summary is conservative";
        issue.started := true;
      end;
    elsif !stall then
      for k : sample_t do
        assert bank_stored(issue.word, k) = ref_stored(issue.word, k) "flushed word matches sequential execution";
      end;
      if issue.word < WORDS-1 then
        issue.word := issue.word + 1;
      end;
    end;
  else
  end;

  -- FORWARD REGISTER
  load_forward := next_compare.kind = C_HALF & next_compare.forward;
  if load_forward then
    forward := result;
  else
    undefine forward;
  end;

  -- TABLE WRITES
  if clear_valid then
    for w : word_t do
      for k : sample_t do
        valid[w][k] := false;
        undefine bank[w][k];
        ref_valid[w][k] := false;
        undefine ref_depth[w][k];
      end;
    end;
  end;

  if compare.kind != C_EMPTY then
    for k : sample_t do
      if written[k] then
        bank[compare.word][k] := compare.depth[k];
        valid[compare.word][k] := true;
      end;
    end;
  end;

  -- SUMMARY UPDATES
  if pending[SUMMARY_STAGES].busy then
    summary_widen(summary, pending[SUMMARY_STAGES].low, pending[SUMMARY_STAGES].high);
  end;
  for s := SUMMARY_STAGES to 2 by -1 do
    pending[s] := pending[s-1];
  end;
  if update.busy then
    pending[1] := update;
  else
    undefine pending[1];
    pending[1].busy := false;
  end;

  compare := next_compare;

  -- SKID BUFFER AND CREDITS
  freed := 0;
  if takes then
    undefine issue;
    issue.kind := I_LOADING;
  elsif frees then
    undefine issue;
    issue.kind := I_EMPTY;
  end;

  if skid > 0 & (!range_busy | takes) then
    range_busy := true;
    skid := skid - 1;
    freed := 1;
  elsif takes then
    range_busy := false;
  end;

  credits := credits - send + credit_return;
  credit_return := freed;
  skid := skid + send;
end;

-- START STATE
startstate "reset"
begin
  credits := SKID_DEPTH;
  credit_return := 0;
  skid := 0;
  range_busy := false;

  undefine issue;
  issue.kind := I_EMPTY;
  undefine compare;
  compare.kind := C_EMPTY;
  undefine forward;
  for s : stage_t do
    undefine pending[s];
    pending[s].busy := false;
  end;

  undefine bank;
  for w : word_t do
    for k : sample_t do
      valid[w][k] := false;
      ref_valid[w][k] := false;
    end;
  end;
  undefine ref_depth;
  summary.low := 1;
  summary.high := 1;
  func := LESS;
  tile_clear := 1;

  ref_func := LESS;
  ref_tile_clear := 1;
end;

-- CLOCK
-- An op's content is chosen on the edge where the issue stage first acts on it. Nothing reads it earlier, and
-- choosing late keeps the state count down.
ruleset send : send_t; stall : boolean do
  rule "clock"
    issue.kind != I_LOADING & send <= credits & (!stall | stall_allowed())
  ==>
  begin
    clock(send, stall);
  end;
end;

ruleset send : send_t; choice : choice_t do
  rule "clock with new op"
    issue.kind = I_LOADING & send <= credits
  ==>
  begin
    load_op(choice);
    clock(send, false);
  end;
end;

-- PROPERTIES
invariant "credits are conserved"
  credits + credit_return + skid = SKID_DEPTH;

invariant "summary with pending updates bounds every stored value"
  forall w : word_t do forall k : sample_t do
    (summary.low <= bank_stored(w, k)
      | exists s : stage_t do pending[s].busy & pending[s].low <= bank_stored(w, k) end)
    & (bank_stored(w, k) <= summary.high
      | exists s : stage_t do pending[s].busy & bank_stored(w, k) <= pending[s].high end)
  end end;

invariant "idle slice matches sequential execution"
  (compare.kind = C_EMPTY & issue.kind = I_EMPTY)
    -> forall w : word_t do forall k : sample_t do bank_stored(w, k) = ref_stored(w, k) end end;

liveness "slice drains"
  skid = 0 & !range_busy & issue.kind = I_EMPTY & drained();
