-- FAULT selects a rejected rule so that its counterexample can be replayed:
--   0  the corrected rules
--   1  reload beats and writeback words share one lane buffer per slice
--   2  the transfer source holds TILE_OPEN with reload until its reload beats are accepted
--   3  a slice applies the entries behind TILE_CLOSE while its flush is still reading
const
  FAULT : 0;
  SLICES : 2;
  SKID_DEPTH : 2;
  REORDER_DEPTH : 2;
  WORDS : 2;                              -- words of a tile in each slice
  RELOAD_DEPTH : 1;
  LANE_DEPTH : 1;
  SHARED_DEPTH : 2;                       -- FAULT 1 only
  TRANSFERS : 5;                          -- transfers offered after reset
  CHOICES : 7;

type
  slice_t : 0..SLICES-1;
  port_t : 0..1;
  word_t : 0..WORDS-1;
  count_t : 0..TRANSFERS;
  skid_index_t : 0..SKID_DEPTH-1;
  skid_count_t : 0..SKID_DEPTH;
  reorder_t : 0..REORDER_DEPTH-1;
  reorder_count_t : 0..REORDER_DEPTH;
  reload_count_t : 0..SHARED_DEPTH;
  lane_count_t : 0..SHARED_DEPTH;
  choice_t : 0..CHOICES-1;

  kind_t : enum { T_QUAD, T_COMPARE, T_OPEN, T_OPEN_RELOAD, T_CLOSE_FLUSH };

  entry_t : record
    kind : kind_t;
    slice : slice_t;                      -- quad owner
    port : port_t;
    index : reorder_t;
    order : count_t;                      -- compare, open or reload ordinal
  end;

  result_t : record
    config : count_t;                     -- SET_COMPARE packets applied
    tile : count_t;                       -- ordinal of the tile's TILE_OPEN
  end;

  reorder_state_t : enum { R_WAIT, R_DONE };
  reorder_entry_t : record
    state : reorder_state_t;
    expect : result_t;                    -- reference, not hardware
    result : result_t;
  end;

  word_tag_t : record
    tile : count_t;
    word : word_t;
  end;

  mode_t : enum { S_IDLE, S_RELOAD, S_FLUSH };
  slice_state_t : record
    mode : mode_t;
    word : word_t;
    config : count_t;
    tile : count_t;
    opening : count_t;                    -- tile being reloaded
    reload : count_t;                     -- reload ordinal being merged
    skid : array [skid_index_t] of entry_t;
    skid_count : skid_count_t;
    reload_buffer : array [0..SHARED_DEPTH-1] of word_tag_t;
    reload_count : reload_count_t;
    lane : array [0..SHARED_DEPTH-1] of word_tag_t;
    lane_count : lane_count_t;
  end;

var
  -- SOURCES
  offered : count_t;
  planned_reloads : count_t;
  accepted_reloads : count_t;
  beats_sent : 0..TRANSFERS * WORDS;

  -- TOP
  input_busy : boolean;
  input : array [port_t] of entry_t;
  input_valid : array [port_t] of boolean;
  credits : array [slice_t] of skid_count_t;
  reorder : array [port_t] of array [reorder_t] of reorder_entry_t;
  reorder_head : array [port_t] of reorder_t;
  reorder_count : array [port_t] of reorder_count_t;

  -- SLICES
  slices : array [slice_t] of slice_state_t;

  -- SEQUENTIAL REFERENCE
  ref_config : count_t;
  ref_tile : count_t;
  opens : count_t;
  flushes : array [0..TRANSFERS-1] of count_t;
  flush_count : count_t;
  writeback_word : word_t;

-- HELPERS
function reload_full(s : slice_t) : boolean;
begin
  if FAULT = 1 then
    return slices[s].reload_count + slices[s].lane_count >= SHARED_DEPTH;
  end;
  return slices[s].reload_count >= RELOAD_DEPTH;
end;

function lane_full(s : slice_t) : boolean;
begin
  if FAULT = 1 then
    return slices[s].reload_count + slices[s].lane_count >= SHARED_DEPTH;
  end;
  return slices[s].lane_count >= LANE_DEPTH;
end;

function entries_for(p : port_t; s : slice_t) : 0..1;
begin
  if !input_valid[p] then
    return 0;
  end;
  if input[p].kind = T_QUAD & input[p].slice != s then
    return 0;
  end;
  return 1;
end;

function idle() : boolean;
begin
  return !input_busy
    & flush_count = 0
    & planned_reloads = accepted_reloads
    & beats_sent = accepted_reloads * WORDS
    & forall p : port_t do reorder_count[p] = 0 end
    & forall s : slice_t do
        slices[s].mode = S_IDLE & slices[s].skid_count = 0
        & slices[s].reload_count = 0 & slices[s].lane_count = 0
      end;
end;

-- Decode of one offered transfer, 0 meaning none
function choice_kind(c : choice_t) : kind_t;
begin
  switch c
  case 1, 2: return T_QUAD;
  case 3: return T_COMPARE;
  case 4: return T_OPEN;
  case 5: return T_OPEN_RELOAD;
  else return T_CLOSE_FLUSH;
  end;
end;

-- ACCEPTANCE
procedure accept(p : port_t; c : choice_t);
var
  slot : reorder_t;
begin
  undefine input[p];
  input_valid[p] := c != 0;
  if c = 0 then
    return;
  end;

  offered := offered + 1;
  input[p].kind := choice_kind(c);
  switch input[p].kind
  case T_QUAD:
    input[p].slice := c - 1;
    input[p].port := p;
    slot := (reorder_head[p] + reorder_count[p]) % REORDER_DEPTH;
    input[p].index := slot;
    reorder[p][slot].state := R_WAIT;
    reorder[p][slot].expect.config := ref_config;
    reorder[p][slot].expect.tile := ref_tile;
    reorder_count[p] := reorder_count[p] + 1;

  case T_COMPARE:
    ref_config := ref_config + 1;
    input[p].order := ref_config;

  case T_OPEN:
    opens := opens + 1;
    ref_tile := opens;
    input[p].order := opens;

  case T_OPEN_RELOAD:
    opens := opens + 1;
    ref_tile := opens;
    input[p].order := opens;
    accepted_reloads := accepted_reloads + 1;

  case T_CLOSE_FLUSH:
    flushes[flush_count] := ref_tile;
    flush_count := flush_count + 1;
  end;
end;

function choice_ready(c0 : choice_t; c1 : choice_t) : boolean;
var
  quads : array [port_t] of 0..1;
  reloads : 0..2;
  needed : count_t;
begin
  quads[0] := (c0 = 1 | c0 = 2) ? 1 : 0;
  quads[1] := (c1 = 1 | c1 = 2) ? 1 : 0;
  reloads := (c0 = 5 ? 1 : 0) + (c1 = 5 ? 1 : 0);
  if c0 = 0 & c1 = 0 then
    return false;
  end;
  if reloads > planned_reloads - accepted_reloads then
    return false;
  end;

  -- a planned reload open keeps its place in the budget
  if offered + (c0 != 0 ? 1 : 0) + (c1 != 0 ? 1 : 0) + planned_reloads - accepted_reloads - reloads > TRANSFERS then
    return false;
  end;
  if FAULT = 2 & reloads > 0 then
    needed := accepted_reloads + reloads;
    if beats_sent < needed * WORDS then
      return false;
    end;
  end;
  return forall p : port_t do reorder_count[p] + quads[p] <= REORDER_DEPTH end;
end;

-- Both ports share one ready, which depends only on the input registers and the reorder buffers
ruleset c0 : choice_t; c1 : choice_t do
  rule "accept pair"
    !input_busy & choice_ready(c0, c1)
  ==>
  begin
    accept(0, c0);
    accept(1, c1);
    input_busy := true;
  end;
end;

-- The source decides on a reload open before sending it, so that its beats can go ahead of it
rule "plan reload"
  planned_reloads = accepted_reloads & offered < TRANSFERS
==>
begin
  planned_reloads := planned_reloads + 1;
end;

-- DISPATCH
rule "dispatch pair"
  input_busy
  & forall s : slice_t do entries_for(0, s) + entries_for(1, s) <= credits[s] end
==>
begin
  for s : slice_t do
    for p : port_t do
      if entries_for(p, s) = 1 then
        slices[s].skid[slices[s].skid_count] := input[p];
        slices[s].skid_count := slices[s].skid_count + 1;
        credits[s] := credits[s] - 1;
      end;
    end;
  end;
  undefine input;
  for p : port_t do
    input_valid[p] := false;
  end;
  input_busy := false;
end;

-- SLICE
procedure pop_skid(s : slice_t);
begin
  for i : skid_index_t do
    if i + 1 < slices[s].skid_count then
      slices[s].skid[i] := slices[s].skid[i + 1];
    else
      undefine slices[s].skid[i];
    end;
  end;
  slices[s].skid_count := slices[s].skid_count - 1;
  credits[s] := credits[s] + 1;
end;

ruleset s : slice_t do
  rule "apply entry"
    slices[s].skid_count > 0
    & (slices[s].mode = S_IDLE | (FAULT = 3 & slices[s].mode = S_FLUSH))
  ==>
  var
    head : entry_t;
  begin
    head := slices[s].skid[0];
    switch head.kind
    case T_QUAD:
      assert head.slice = s "quad reaches its own slice";
      assert reorder[head.port][head.index].state = R_WAIT "result lands in an allocated entry";
      reorder[head.port][head.index].state := R_DONE;
      reorder[head.port][head.index].result.config := slices[s].config;
      reorder[head.port][head.index].result.tile := slices[s].tile;

    case T_COMPARE:
      assert head.order = slices[s].config + 1 "configuration applied in order";
      slices[s].config := head.order;

    case T_OPEN:
      slices[s].tile := head.order;

    case T_OPEN_RELOAD:
      slices[s].mode := S_RELOAD;
      slices[s].word := 0;
      slices[s].opening := head.order;
      slices[s].reload := slices[s].reload + 1;

    case T_CLOSE_FLUSH:
      slices[s].mode := S_FLUSH;
      slices[s].word := 0;
    end;
    pop_skid(s);
  end;

  rule "merge reload word"
    slices[s].mode = S_RELOAD & slices[s].reload_count > 0
  ==>
  begin
    assert slices[s].reload_buffer[0].tile = slices[s].reload "reload word belongs to the open";
    assert slices[s].reload_buffer[0].word = slices[s].word "reload words merge in order";
    for i : 0..SHARED_DEPTH-1 do
      if i + 1 < slices[s].reload_count then
        slices[s].reload_buffer[i] := slices[s].reload_buffer[i + 1];
      else
        undefine slices[s].reload_buffer[i];
      end;
    end;
    slices[s].reload_count := slices[s].reload_count - 1;

    if slices[s].word = WORDS - 1 then
      slices[s].mode := S_IDLE;
      slices[s].tile := slices[s].opening;
      undefine slices[s].word;
      undefine slices[s].opening;
    else
      slices[s].word := slices[s].word + 1;
    end;
  end;

  rule "read writeback word"
    slices[s].mode = S_FLUSH & !lane_full(s)
  ==>
  begin
    slices[s].lane[slices[s].lane_count].tile := slices[s].tile;
    slices[s].lane[slices[s].lane_count].word := slices[s].word;
    slices[s].lane_count := slices[s].lane_count + 1;
    if slices[s].word = WORDS - 1 then
      slices[s].mode := S_IDLE;
      undefine slices[s].word;
    else
      slices[s].word := slices[s].word + 1;
    end;
  end;
end;

-- RELOAD PORT
-- A beat is taken when every slice has room for it, whatever the slices are doing
rule "reload beat"
  beats_sent < planned_reloads * WORDS
  & forall s : slice_t do !reload_full(s) end
==>
begin
  for s : slice_t do
    slices[s].reload_buffer[slices[s].reload_count].tile := beats_sent / WORDS + 1;
    slices[s].reload_buffer[slices[s].reload_count].word := beats_sent % WORDS;
    slices[s].reload_count := slices[s].reload_count + 1;
  end;
  beats_sent := beats_sent + 1;
end;

-- WRITEBACK PORT
-- The receiver may stall for any time, which is the rule not firing
rule "writeback beat"
  forall s : slice_t do slices[s].lane_count > 0 end
==>
begin
  for s : slice_t do
    assert slices[s].lane[0].tile = slices[0].lane[0].tile & slices[s].lane[0].word = slices[0].lane[0].word
      "every lane holds the same word of one tile";
  end;
  assert flush_count > 0 "writeback beat follows a flush";
  assert slices[0].lane[0].tile = flushes[0] "writeback carries the flushed tile";
  assert slices[0].lane[0].word = writeback_word "writeback words leave in order";

  if writeback_word = WORDS - 1 then
    for i : 0..TRANSFERS-1 do
      if i + 1 < flush_count then
        flushes[i] := flushes[i + 1];
      else
        undefine flushes[i];
      end;
    end;
    flush_count := flush_count - 1;
    writeback_word := 0;
  else
    writeback_word := writeback_word + 1;
  end;

  for s : slice_t do
    for i : 0..SHARED_DEPTH-1 do
      if i + 1 < slices[s].lane_count then
        slices[s].lane[i] := slices[s].lane[i + 1];
      else
        undefine slices[s].lane[i];
      end;
    end;
    slices[s].lane_count := slices[s].lane_count - 1;
  end;
end;

-- PASS MASK PORTS
ruleset p : port_t do
  rule "pass mask"
    reorder_count[p] > 0 & reorder[p][reorder_head[p]].state = R_DONE
  ==>
  begin
    assert reorder[p][reorder_head[p]].result = reorder[p][reorder_head[p]].expect
      "pass mask matches sequential execution";
    undefine reorder[p][reorder_head[p]];
    reorder_head[p] := (reorder_head[p] + 1) % REORDER_DEPTH;
    reorder_count[p] := reorder_count[p] - 1;
  end;
end;

-- START STATE
startstate "reset"
begin
  offered := 0;
  planned_reloads := 0;
  accepted_reloads := 0;
  beats_sent := 0;

  input_busy := false;
  undefine input;
  for p : port_t do
    input_valid[p] := false;
    undefine reorder[p];
    reorder_head[p] := 0;
    reorder_count[p] := 0;
  end;

  for s : slice_t do
    credits[s] := SKID_DEPTH;
    undefine slices[s];
    slices[s].mode := S_IDLE;
    slices[s].config := 0;
    slices[s].tile := 0;
    slices[s].reload := 0;
    slices[s].skid_count := 0;
    slices[s].reload_count := 0;
    slices[s].lane_count := 0;
  end;

  ref_config := 0;
  ref_tile := 0;
  opens := 0;
  undefine flushes;
  flush_count := 0;
  writeback_word := 0;
end;

-- PROPERTIES
invariant "command credits are conserved"
  forall s : slice_t do credits[s] + slices[s].skid_count = SKID_DEPTH end;

invariant "reorder entries are owned"
  forall p : port_t do forall i : reorder_t do
    ((i + REORDER_DEPTH - reorder_head[p]) % REORDER_DEPTH < reorder_count[p]) = !isundefined(reorder[p][i].state)
  end end;

-- Every rule moves a transfer, beat or word forward, so the state graph has no cycle. A state without a
-- successor other than an idle one is therefore a deadlock, which the checker reports in its stuck mode.
rule "idle"
  idle()
==>
begin
end;
