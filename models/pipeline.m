-- Pipeline model of the reconciler, one rule firing per clock edge

const
  -- Interface figures
  CLEAR_WAIT: 4;
  RETURN_GAP: 20;
  FREE_NEEDED: 4;

  -- Edges after a return's acceptance during which later quads must keep
  -- the newest tag inside the window of rule 2. Rule 2 as written is 0.
  LAG_EDGES: 2;

  -- Sizes, scaled from 16 places, 4 credits, 32 order entries and 4
  -- survivors per slot
  RESULT_PLACES: 5;
  RESULT_CREDITS: 2;
  ORDER_DEPTH: 5;
  SURV_DEPTH: 1;

  -- Merge credit register and one spine register back to the tile
  CREDIT_DELAY: 2;

  -- Tags scaled from 10 bits to 3, the return carrying 2
  TAG_COUNT: 8;
  LOW_COUNT: 4;
  WINDOW: 3;

  -- Run selection. TIED 1: every return follows its own quad. TIED 0:
  -- returns are free tokens, RETURN_GAP edges after the first edge that could
  -- take a quad of the current bin. RESULTS 1 follows results through the
  -- merge to the survivor slots, RESULTS 0 retires a return where it settles.
  TIED: 1;
  RESULTS: 0;
  ENTRIES: 2;
  STATE_PACKETS: 0;
  BIN_STARTS: 1;
  QUAD_TILES: 2;

  -- 1 reads the function state for a return at T1 instead of T0b, one edge
  -- late. Only used to show the function-state check failing.
  DIRECTION_AT_T1: 0;

  FREE_TILES: 2 - TIED;
  FREE_MASKS: 1 + RESULTS;
  SURV_CHOICES: 1 + 3 * RESULTS;

  LESS: 1;
  GREATER: 4;

  -- Rasterizer choices. Slot 0: idle, quads (tile, increment 0 or 1), quads
  -- outside the bin (increment 1 or 3), two state packets, bin start. Slot 1:
  -- idle, quads, bin start. The flow run has only idle and bin start.
  RAST0_CHOICES: 2 + TIED * 8;
  RAST1_CHOICES: 2 + TIED * 4;

type
  tag_t: 0..TAG_COUNT-1;
  low_t: 0..LOW_COUNT-1;
  func_t: 0..7;
  tile_t: 0..1;
  slot_t: 0..1;
  entry_t: scalarset(ENTRIES);
  inc_t: 0..WINDOW;
  choice0_t: 0..RAST0_CHOICES-1;
  choice1_t: 0..RAST1_CHOICES-1;
  kind_t: enum { IDLE, QUAD, OUTSIDE, STATE, BIN };
  marks_t: array[entry_t] of boolean;

  packet_t: record
    kind: kind_t;
    issued: boolean;
    tile: tile_t;
    tag: tag_t;
    func: func_t;
    entry: entry_t;
    far: marks_t;
  end;

  pair_t: record
    item: array[slot_t] of packet_t;
    wait: 0..CLEAR_WAIT;
  end;

  quad_stage_t: record
    valid: boolean;
    wipe: boolean;
    tag: tag_t;
    func: func_t;
    entry: entry_t;
    far: marks_t;
    bin: 0..1;
  end;

  return_t: record
    valid: boolean;
    issued: boolean;
    tile: tile_t;
    low: low_t;
    entry: entry_t;
    mask: boolean;
    bin: 0..1;
    ahead: 0..ORDER_DEPTH;
  end;

  return_stage_t: record
    valid: boolean;
    tag: tag_t;
    entry: entry_t;
    mask: boolean;
    bin: 0..1;
    ahead: 0..ORDER_DEPTH;
    directed: boolean;
    func: func_t;
  end;

  result_t: record
    valid: boolean;
    mask: boolean;
    ahead: 0..ORDER_DEPTH;
  end;

  function_state_t: record
    func: func_t;
    held: boolean;
    tag: tag_t;
  end;

  entry_rec: record
    used: boolean;
    tile: tile_t;
    tag: tag_t;
    age: 0..RETURN_GAP-1;
    returned: boolean;
    hold: 1..LAG_EDGES + 1;
    applied: boolean;
    broken: boolean;
  end;

  packets_t: array[slot_t] of packet_t;
  incs_t: array[slot_t] of inc_t;
  returns_t: array[slot_t] of return_t;
  readies_t: array[slot_t] of boolean;

var
  -- intake
  rast_ready: boolean;
  quad_queue: record
    count: 0..2;
    pair: array[0..1] of pair_t;
  end;
  stamp_func: func_t;
  bin_number: 0..1;
  newest: array[0..2] of tag_t;
  bin_east: array[1..2] of 0..1;
  quad_xbar: array[tile_t] of quad_stage_t;

  -- tile quad path
  quad_t0: array[tile_t] of quad_stage_t;
  quad_t1: array[tile_t] of quad_stage_t;
  tile_function: array[tile_t] of function_state_t;

  -- return side
  ret_ready: boolean;
  ret_queue: record
    count: 0..2;
    pair: array[0..1] of array[slot_t] of return_t;
  end;
  east_bin: 0..1;
  east_seq: 0..1;
  ret_xbar: array[tile_t] of return_stage_t;

  -- tile return path
  ret_t0: array[tile_t] of return_stage_t;
  ret_t0b: array[tile_t] of return_stage_t;
  ret_t1: array[tile_t] of return_stage_t;
  result_t2: array[tile_t] of result_t;
  result_t3: array[tile_t] of result_t;
  result_queue: array[tile_t] of record
    count: 0..RESULT_PLACES;
    item: array[0..RESULT_PLACES-1] of result_t;
  end;
  result_reg: array[tile_t] of result_t;
  credits: array[tile_t] of 0..RESULT_CREDITS;

  -- merge
  merge_buffer: array[tile_t] of record
    count: 0..RESULT_CREDITS;
    item: array[0..RESULT_CREDITS-1] of result_t;
  end;
  credit_pipe: array[tile_t] of array[1..CREDIT_DELAY] of 0..2;
  held: array[tile_t] of 0..RESULT_PLACES + 4;
  order: record
    count: 0..ORDER_DEPTH;
    tile: array[0..ORDER_DEPTH-1] of tile_t;
  end;
  surv_count: array[slot_t] of 0..SURV_DEPTH;
  surv_slot: slot_t;

  -- sender and checker
  entry: array[entry_t] of entry_rec;
  has_newest: array[tile_t] of boolean;
  sent_bin: 0..1;
  sent_seq: 0..1;
  bin_quad_age: 0..RETURN_GAP-1;
  shadow_function: array[tile_t] of function_state_t;
  draining: boolean;

-- Tags, kept relative to the newest tag accepted (always 0)

function behind(t: tag_t): tag_t;
begin
  return (TAG_COUNT - t) % TAG_COUNT;
end;

function extend(low: low_t; n: tag_t): tag_t;
begin
  return (n + TAG_COUNT - ((n + LOW_COUNT - low) % LOW_COUNT)) % TAG_COUNT;
end;

function older(t: tag_t; c: tag_t): boolean;
var
  d: tag_t;
begin
  d := (c + TAG_COUNT - t) % TAG_COUNT;
  return d >= 1 & d <= WINDOW;
end;

function directed(fs: function_state_t; t: tag_t): boolean;
begin
  return !(fs.held & older(t, fs.tag));
end;

-- A tile receives a quad: function and function-change tag
procedure receive(var fs: function_state_t; f: func_t; t: tag_t);
begin
  if f != fs.func then
    fs.func := f;
    fs.held := true;
    fs.tag := t;
  elsif fs.held & (t + TAG_COUNT - fs.tag) % TAG_COUNT >= LOW_COUNT then
    fs.held := false;
    undefine fs.tag;
  end;
end;

procedure forget_change(var fs: function_state_t; t: tile_t);
begin
  if fs.held then
    if !exists e: entry_t do entry[e].used & entry[e].tile = t & older(entry[e].tag, fs.tag) end then
      fs.held := false;
      undefine fs.tag;
    end;
  end;
end;

procedure shift(var t: tag_t; k: 0..2*WINDOW);
begin
  if !isundefined(t) then t := (t + TAG_COUNT - k) % TAG_COUNT; end;
end;

procedure shift_low(var t: low_t; k: 0..2*WINDOW);
begin
  if !isundefined(t) then t := (t + 2 * LOW_COUNT - k) % LOW_COUNT; end;
end;

procedure advance(k: 0..2*WINDOW);
begin
  if k = 0 then return; end;
  for i := 0 to 2 do shift(newest[i], k); end;
  for p := 0 to 1 do
    for s: slot_t do
      shift(quad_queue.pair[p].item[s].tag, k);
      shift_low(ret_queue.pair[p][s].low, k);
    end;
  end;
  for t: tile_t do
    shift(quad_xbar[t].tag, k);
    shift(quad_t0[t].tag, k);
    shift(quad_t1[t].tag, k);
    shift(tile_function[t].tag, k);
    shift(shadow_function[t].tag, k);
    shift(ret_xbar[t].tag, k);
    shift(ret_t0[t].tag, k);
    shift(ret_t0b[t].tag, k);
    shift(ret_t1[t].tag, k);
  end;
  for e: entry_t do shift(entry[e].tag, k); end;
end;

-- Ghost order position of each return, counted down as the merge retires

procedure count_down(var a: 0..ORDER_DEPTH; v: boolean);
begin
  if v then a := a - 1; end;
end;

procedure retire_ahead(retired: array[tile_t] of 0..2);
begin
  for p := 0 to 1 do
    for s: slot_t do
      if p < ret_queue.count then
        count_down(ret_queue.pair[p][s].ahead, ret_queue.pair[p][s].valid & !ret_queue.pair[p][s].issued);
      end;
    end;
  end;
  for t: tile_t do
    count_down(ret_xbar[t].ahead, ret_xbar[t].valid);
    count_down(ret_t0[t].ahead, ret_t0[t].valid);
    count_down(ret_t0b[t].ahead, ret_t0b[t].valid);
    count_down(ret_t1[t].ahead, ret_t1[t].valid);
    count_down(result_t2[t].ahead, result_t2[t].valid);
    count_down(result_t3[t].ahead, result_t3[t].valid);
    count_down(result_reg[t].ahead, result_reg[t].valid);
    for i := 0 to RESULT_PLACES - 1 do
      count_down(result_queue[t].item[i].ahead, i < result_queue[t].count);
    end;
    for i := 0 to RESULT_CREDITS - 1 do
      count_down(merge_buffer[t].item[i].ahead, i >= retired[t] & i < merge_buffer[t].count);
    end;
  end;
end;

-- Helpers

procedure clear_stage(var q: quad_stage_t);
begin
  undefine q;
  q.valid := false;
end;

procedure clear_return(var r: return_stage_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure unmark(var m: marks_t; e: entry_t);
begin
  if !isundefined(m[e]) then m[e] := false; end;
end;

procedure release(e: entry_t);
begin
  for p := 0 to 1 do
    for s: slot_t do unmark(quad_queue.pair[p].item[s].far, e); end;
  end;
  for t: tile_t do
    unmark(quad_xbar[t].far, e);
    unmark(quad_t0[t].far, e);
    unmark(quad_t1[t].far, e);
  end;
  undefine entry[e];
  entry[e].used := false;
end;

-- A return of tile t accepted before the bin start that sends clear b and
-- not yet settled, the one settling at this edge included
function return_pending(t: tile_t; b: 0..1): boolean;
begin
  for p := 0 to 1 do
    if p < ret_queue.count then
      for s: slot_t do
        if ret_queue.pair[p][s].valid & !ret_queue.pair[p][s].issued
           & ret_queue.pair[p][s].tile = t & ret_queue.pair[p][s].bin != b then
          return true;
        end;
      end;
    end;
  end;
  if ret_xbar[t].valid & ret_xbar[t].bin != b then return true; end;
  if ret_t0[t].valid & ret_t0[t].bin != b then return true; end;
  if ret_t0b[t].valid & ret_t0b[t].bin != b then return true; end;
  if ret_t1[t].valid & ret_t1[t].bin != b then return true; end;
  return false;
end;

function first_unissued(p: pair_t): slot_t;
begin
  if !p.item[0].issued then return 0; end;
  return 1;
end;

procedure start_wait(var p: pair_t);
var
  f: slot_t;
begin
  f := first_unissued(p);
  if p.item[f].kind = BIN & !p.item[f].issued & isundefined(p.wait) then
    p.wait := CLEAR_WAIT;
  end;
end;

function free_entries(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].used then n := n + 1; end;
  end;
  return n;
end;

procedure decode_rast(c: 0..RAST0_CHOICES-1; last: 0..RAST0_CHOICES-1; var p: packet_t; var inc: inc_t);
begin
  undefine p;
  p.issued := false;
  inc := 0;
  if c = 0 then
    p.kind := IDLE;
    p.issued := true;
  elsif c = last then
    p.kind := BIN;
  elsif c <= 4 then
    p.kind := QUAD;
    p.tile := (c - 1) % 2;
    inc := (c - 1) / 2;
  elsif c = 5 then
    p.kind := OUTSIDE;
    inc := 1;
  elsif c = 6 then
    p.kind := OUTSIDE;
    inc := WINDOW;
  elsif c = 7 then
    p.kind := STATE;
    p.func := LESS;
  else
    p.kind := STATE;
    p.func := GREATER;
  end;
end;

procedure decode_pair(c0: choice0_t; c1: choice1_t; var p: packets_t; var inc: incs_t);
begin
  decode_rast(c0, RAST0_CHOICES - 1, p[0], inc[0]);
  decode_rast(c1, RAST1_CHOICES - 1, p[1], inc[1]);
end;

startstate "reset"
begin
  rast_ready := true;
  undefine quad_queue;
  quad_queue.count := 0;
  stamp_func := LESS;
  bin_number := 0;
  for i := 0 to 2 do newest[i] := 0; end;
  bin_east[1] := 0;
  bin_east[2] := 0;

  ret_ready := true;
  undefine ret_queue;
  ret_queue.count := 0;
  east_bin := 0;
  east_seq := 0;

  for t: tile_t do
    clear_stage(quad_xbar[t]);
    clear_stage(quad_t0[t]);
    clear_stage(quad_t1[t]);
    tile_function[t].func := LESS;
    tile_function[t].held := false;
    undefine tile_function[t].tag;
    shadow_function[t] := tile_function[t];
    has_newest[t] := false;

    clear_return(ret_xbar[t]);
    clear_return(ret_t0[t]);
    clear_return(ret_t0b[t]);
    clear_return(ret_t1[t]);
    clear_result(result_t2[t]);
    clear_result(result_t3[t]);
    undefine result_queue[t];
    result_queue[t].count := 0;
    clear_result(result_reg[t]);
    credits[t] := RESULT_CREDITS;
    undefine merge_buffer[t];
    merge_buffer[t].count := 0;
    for i := 1 to CREDIT_DELAY do credit_pipe[t][i] := 0; end;
    held[t] := 0;
  end;
  undefine order;
  order.count := 0;
  for s: slot_t do surv_count[s] := 0; end;
  surv_slot := 0;

  for e: entry_t do
    undefine entry[e];
    entry[e].used := false;
  end;
  sent_bin := 0;
  sent_seq := 0;
  undefine bin_quad_age;
  if BIN_STARTS = 0 then bin_quad_age := RETURN_GAP - 1; end;
  draining := false;
end;

-- One clock edge. Stages are updated from the back of the pipeline to the
-- front, so each reads its source before the source is written.

procedure edge(rast: packets_t; rast_inc: incs_t; ret: returns_t; surv_ready: readies_t);
var
  old_rast_ready: boolean;
  old_ret_ready: boolean;
  old_quad_count: 0..2;
  old_ret_count: 0..2;
  old_held: array[tile_t] of 0..RESULT_PLACES + 4;
  old_order: 0..ORDER_DEPTH;
  old_surv: array[slot_t] of 0..SURV_DEPTH;
  old_newest: tag_t;
  old_bin_east: 0..1;
  rast_done: boolean;
  ret_done: boolean;
  retired: array[tile_t] of 0..2;
  r: result_t;
  h: tile_t;
  stop: boolean;
  q: quad_stage_t;
  rs: return_stage_t;
  f: slot_t;
  split: boolean;
  n: 0..2;
  e: entry_t;
  found: boolean;
  total: 0..2*WINDOW;
  t: tile_t;
  tag: tag_t;
begin
  old_rast_ready := rast_ready;
  old_ret_ready := ret_ready;
  old_quad_count := quad_queue.count;
  old_ret_count := ret_queue.count;
  for u: tile_t do old_held[u] := held[u]; end;
  old_order := order.count;
  for s: slot_t do old_surv[s] := surv_count[s]; end;
  old_newest := newest[2];
  old_bin_east := bin_east[2];

  -- sender clocks
  for d: entry_t do
    if entry[d].used & !entry[d].returned then
      if entry[d].age < RETURN_GAP - 1 then entry[d].age := entry[d].age + 1; end;
    end;
    if entry[d].used & entry[d].returned & !isundefined(entry[d].hold) then
      if entry[d].hold > 1 then entry[d].hold := entry[d].hold - 1; else undefine entry[d].hold; end;
    end;
  end;
  if TIED = 0 & !isundefined(bin_quad_age) then
    if bin_quad_age < RETURN_GAP - 1 then bin_quad_age := bin_quad_age + 1; end;
  end;

  -- survivor port
  for s: slot_t do
    if surv_ready[s] & surv_count[s] > 0 then surv_count[s] := surv_count[s] - 1; end;
  end;

  -- merge: up to two results retire in acceptance order
  for u: tile_t do retired[u] := 0; end;
  stop := false;
  for k := 0 to 1 do
    if !stop & order.count > 0 then
      h := order.tile[0];
      if retired[h] < merge_buffer[h].count then
        r := merge_buffer[h].item[retired[h]];
        if r.mask & old_surv[surv_slot] >= SURV_DEPTH then
          stop := true;
        else
          assert r.ahead = 0 "result retires out of acceptance order";
          retired[h] := retired[h] + 1;
          held[h] := held[h] - 1;
          for i := 0 to ORDER_DEPTH - 1 do
            if i + 1 < order.count then
              order.tile[i] := order.tile[i + 1];
            else
              undefine order.tile[i];
            end;
          end;
          order.count := order.count - 1;
          retire_ahead(retired);
          if r.mask then
            surv_count[surv_slot] := surv_count[surv_slot] + 1;
            surv_slot := 1 - surv_slot;
          end;
        end;
      else
        stop := true;
      end;
    end;
  end;
  for u: tile_t do
    for k := 1 to 2 do
      if k <= retired[u] then
        for i := 0 to RESULT_CREDITS - 2 do
          merge_buffer[u].item[i] := merge_buffer[u].item[i + 1];
        end;
        clear_result(merge_buffer[u].item[RESULT_CREDITS - 1]);
        merge_buffer[u].count := merge_buffer[u].count - 1;
      end;
    end;
    for i := 0 to RESULT_CREDITS - 1 do
      if i >= merge_buffer[u].count then undefine merge_buffer[u].item[i]; end;
    end;
  end;

  -- spine register into the merge buffer
  for u: tile_t do
    if result_reg[u].valid then
      assert merge_buffer[u].count < RESULT_CREDITS "merge buffer overflows";
      merge_buffer[u].item[merge_buffer[u].count] := result_reg[u];
      merge_buffer[u].count := merge_buffer[u].count + 1;
    end;
  end;

  -- tile output register, on a credit
  for u: tile_t do
    clear_result(result_reg[u]);
    if credits[u] > 0 & result_queue[u].count > 0 then
      result_reg[u] := result_queue[u].item[0];
      for i := 0 to RESULT_PLACES - 2 do
        result_queue[u].item[i] := result_queue[u].item[i + 1];
      end;
      undefine result_queue[u].item[RESULT_PLACES - 1];
      result_queue[u].count := result_queue[u].count - 1;
      credits[u] := credits[u] - 1;
    end;
  end;

  -- credits back to the tiles
  for u: tile_t do
    credits[u] := credits[u] + credit_pipe[u][CREDIT_DELAY];
    for i := CREDIT_DELAY to 2 by -1 do
      credit_pipe[u][i] := credit_pipe[u][i - 1];
    end;
    credit_pipe[u][1] := retired[u];
  end;

  -- T4 queue and T3
  for u: tile_t do
    if result_t3[u].valid then
      assert result_queue[u].count < RESULT_PLACES "tile result queue overflows";
      result_queue[u].item[result_queue[u].count] := result_t3[u];
      result_queue[u].count := result_queue[u].count + 1;
    end;
    result_t3[u] := result_t2[u];
    clear_result(result_t2[u]);
  end;

  -- T2: a return settles first, then a quad or clear at the same edge
  for u: tile_t do
    q := quad_t1[u];
    rs := ret_t1[u];

    if q.valid & q.wipe then
      assert !return_pending(u, q.bin) "clear overtakes a return accepted before its bin start";
    end;

    if rs.valid & TIED = 1 then
      e := rs.entry;
      assert entry[e].used & entry[e].tile = u & entry[e].returned
        "return for a quad the tile does not hold";
      assert entry[e].applied "return reaches its sample before or with its own quad";
      assert rs.directed = directed(shadow_function[u], rs.tag) & rs.func = shadow_function[u].func
        "return judged against the wrong function state";
      release(e);
    end;

    if rs.valid & RESULTS = 0 then
      held[u] := held[u] - 1;
      found := false;
      for i := 0 to ORDER_DEPTH - 1 do
        if !found & i < order.count then
          if order.tile[i] = u then found := true; end;
        end;
        if found then
          if i + 1 < order.count then
            order.tile[i] := order.tile[i + 1];
          else
            undefine order.tile[i];
          end;
        end;
      end;
      assert found "return missing from the order queue";
      order.count := order.count - 1;
    elsif rs.valid then
      result_t2[u].valid := true;
      result_t2[u].mask := rs.mask;
      result_t2[u].ahead := rs.ahead;
    end;

    -- The return settled first, so its own marks are gone from the quad.
    q := quad_t1[u];
    if q.valid & !q.wipe & TIED = 1 then
      for d: entry_t do
        assert !q.far[d] "quad beyond the tag window reaches its tile before an older return";
      end;
      receive(shadow_function[u], q.func, q.tag);
      entry[q.entry].applied := true;
    end;
  end;

  -- T1, T0b with the direction, T0 with the function state
  for u: tile_t do
    ret_t1[u] := ret_t0b[u];
    if ret_t1[u].valid & TIED = 1 & DIRECTION_AT_T1 = 1 then
      ret_t1[u].directed := directed(tile_function[u], ret_t1[u].tag);
      ret_t1[u].func := tile_function[u].func;
    end;
    ret_t0b[u] := ret_t0[u];
    if ret_t0b[u].valid & TIED = 1 & DIRECTION_AT_T1 = 0 then
      ret_t0b[u].directed := directed(tile_function[u], ret_t0b[u].tag);
      ret_t0b[u].func := tile_function[u].func;
    end;
    ret_t0[u] := ret_xbar[u];
    clear_return(ret_xbar[u]);

    quad_t1[u] := quad_t0[u];
    quad_t0[u] := quad_xbar[u];
    if quad_t0[u].valid & !quad_t0[u].wipe & TIED = 1 then
      receive(tile_function[u], quad_t0[u].func, quad_t0[u].tag);
    end;
    clear_stage(quad_xbar[u]);
  end;

  -- N and the bin number, two registers east
  newest[2] := newest[1];
  newest[1] := newest[0];
  if TIED = 0 then
    bin_east[2] := bin_east[1];
    bin_east[1] := bin_number;
  end;

  -- quad side issue
  rast_done := false;
  if quad_queue.count > 0 then
    alias p: quad_queue.pair[0] do
      f := first_unissued(p);
      if p.item[f].kind = BIN & p.wait > 0 then
        p.wait := p.wait - 1;
      else
        split := true;
        if f = 0 & !p.item[1].issued then
          split := p.item[0].kind = STATE | p.item[0].kind = BIN | p.item[1].kind = BIN
                   | (p.item[0].kind = QUAD & p.item[1].kind = QUAD & p.item[0].tile = p.item[1].tile);
        end;
        for s: slot_t do
          if s = f | (s > f & !split) then
            alias it: p.item[s] do
              if it.kind = QUAD then
                assert !quad_xbar[it.tile].valid "two quads for one tile at one edge";
                quad_xbar[it.tile].valid := true;
                quad_xbar[it.tile].wipe := false;
                if TIED = 1 then
                  quad_xbar[it.tile].tag := it.tag;
                  quad_xbar[it.tile].func := stamp_func;
                  quad_xbar[it.tile].entry := it.entry;
                  quad_xbar[it.tile].far := it.far;
                  newest[0] := it.tag;
                end;
              elsif it.kind = OUTSIDE then
                newest[0] := it.tag;
              elsif it.kind = STATE then
                stamp_func := it.func;
              elsif it.kind = BIN then
                bin_number := 1 - bin_number;
                for v: tile_t do
                  assert !quad_xbar[v].valid "clear meets a quad in the crossbar";
                  quad_xbar[v].valid := true;
                  quad_xbar[v].wipe := true;
                  quad_xbar[v].bin := bin_number;
                end;
                undefine p.wait;
              end;
              it.issued := true;
            end;
          end;
        end;
      end;

      if p.item[0].issued & p.item[1].issued then
        rast_done := true;
      end;
    end;
    if rast_done then
      quad_queue.pair[0] := quad_queue.pair[1];
      undefine quad_queue.pair[1];
      quad_queue.count := quad_queue.count - 1;
    end;
    if quad_queue.count > 0 then start_wait(quad_queue.pair[0]); end;
  end;

  -- return side issue, with the tag extension against N
  ret_done := false;
  if ret_queue.count > 0 then
    alias p: ret_queue.pair[0] do
      split := p[0].valid & p[1].valid & !p[0].issued & p[0].tile = p[1].tile;
      for s: slot_t do
        if p[s].valid & !p[s].issued & !(s = 1 & split) then
          t := p[s].tile;
          assert !ret_xbar[t].valid "two returns for one tile at one edge";
          ret_xbar[t].valid := true;
          if TIED = 1 then
            tag := extend(p[s].low, old_newest);
            assert tag = entry[p[s].entry].tag "tag extension";
            ret_xbar[t].tag := tag;
            ret_xbar[t].entry := p[s].entry;
          end;
          if RESULTS = 1 then
            ret_xbar[t].mask := p[s].mask;
            ret_xbar[t].ahead := p[s].ahead;
          end;
          ret_xbar[t].bin := p[s].bin;
          p[s].issued := true;
        end;
      end;
      ret_done := (!p[0].valid | p[0].issued) & (!p[1].valid | p[1].issued);
    end;
    if ret_done then
      ret_queue.pair[0] := ret_queue.pair[1];
      undefine ret_queue.pair[1];
      ret_queue.count := ret_queue.count - 1;
    end;
  end;

  -- rasterizer acceptance
  total := 0;
  if old_rast_ready & rast[0].kind != IDLE then
    assert quad_queue.count < 2 "intake queue overflows";
    n := quad_queue.count;
    for s: slot_t do
      if rast_inc[s] > 0 then
        for u: tile_t do has_newest[u] := false; end;
      end;
      total := total + rast_inc[s];
      quad_queue.pair[n].item[s] := rast[s];
      if TIED = 1 & (rast[s].kind = QUAD | rast[s].kind = OUTSIDE) then
        quad_queue.pair[n].item[s].tag := total;
      end;
      if rast[s].kind = QUAD & TIED = 1 then
        t := rast[s].tile;
        has_newest[t] := true;
        found := false;
        for d: entry_t do
          if !found & !entry[d].used then e := d; found := true; end;
        end;
        assert found "sender ran out of entries";
        entry[e].used := true;
        entry[e].tile := t;
        entry[e].tag := total;
        entry[e].age := 0;
        entry[e].returned := false;
        entry[e].applied := false;
        entry[e].broken := false;
        quad_queue.pair[n].item[s].entry := e;

        -- Mark the quad against every return of its tile in flight that it
        -- is more than the window ahead of.
        for d: entry_t do
          if entry[d].used & entry[d].returned & entry[d].tile = t then
            quad_queue.pair[n].item[s].far[d] := entry[d].broken | behind(entry[d].tag) + total > WINDOW;
          else
            quad_queue.pair[n].item[s].far[d] := false;
          end;
        end;
      end;
      if rast[s].kind = BIN then
        sent_bin := 1 - sent_bin;
        if TIED = 0 then
          sent_seq := 0;
          undefine bin_quad_age;
        end;
      end;
    end;
    undefine quad_queue.pair[n].wait;
    quad_queue.count := n + 1;
    if n = 0 then start_wait(quad_queue.pair[0]); end;
  end;
  for d: entry_t do
    if entry[d].used & entry[d].returned & behind(entry[d].tag) + total > WINDOW then
      entry[d].broken := true;
    end;
  end;

  -- The flow run has no quads. A quad of the current bin could have been
  -- taken at this edge unless the rasterizer was not ready or slot 1 took a
  -- bin start.
  if TIED = 0 & isundefined(bin_quad_age) & old_rast_ready & rast[1].kind != BIN then
    bin_quad_age := 0;
  end;

  -- return acceptance
  if old_ret_ready & ret[0].valid then
    assert ret_queue.count < 2 "return queue overflows";
    n := ret_queue.count;
    for s: slot_t do
      ret_queue.pair[n][s] := ret[s];
      if ret[s].valid then
        t := ret[s].tile;
        assert order.count < ORDER_DEPTH "order queue overflows";
        assert held[t] < RESULT_PLACES "result places overrun";
        if TIED = 0 then
          assert east_bin = sent_bin & east_seq = sent_seq "bin or sequence number wrong";
        end;
        ret_queue.pair[n][s].bin := sent_bin;
        if RESULTS = 1 then ret_queue.pair[n][s].ahead := order.count; end;
        order.tile[order.count] := t;
        order.count := order.count + 1;
        held[t] := held[t] + 1;
        if TIED = 0 then
          east_seq := 1 - east_seq;
          sent_seq := 1 - sent_seq;
        else
          e := ret[s].entry;
          entry[e].returned := true;
          undefine entry[e].age;
          if LAG_EDGES > 0 then entry[e].hold := LAG_EDGES; end;
          ret_queue.pair[n][s].low := entry[e].tag % LOW_COUNT;
        end;
      end;
    end;
    ret_queue.count := n + 1;
  end;

  -- the east copy of the bin number restarts the sequence
  if bin_east[2] != old_bin_east then
    east_bin := bin_east[2];
    east_seq := 0;
  end;

  -- ready registers
  rast_ready := old_quad_count + (old_rast_ready ? 1 : 0) - (rast_done ? 1 : 0) <= 1;
  ret_ready := old_ret_count + (old_ret_ready ? 1 : 0) - (ret_done ? 1 : 0) <= 1
               & ORDER_DEPTH - old_order >= FREE_NEEDED
               & forall u: tile_t do RESULT_PLACES - old_held[u] >= FREE_NEEDED end;

  -- The model drops C once no quad of the tile waiting for its return is
  -- older than C, since C can then change no decision.
  for u: tile_t do
    forget_change(tile_function[u], u);
    forget_change(shadow_function[u], u);
  end;

  advance(total);
end;

-- Sender

-- Rules for the sender on the rasterizer pair (c0, c1), with the lag of the
-- oldest return accepted at the same edge. Slot 1 is idle when slot 0 is,
-- and carries a bin start only behind another.
function rast_legal(c0: choice0_t; c1: choice1_t; returning: boolean; lag: tag_t): boolean;
var
  p: packets_t;
  inc: incs_t;
  total: 0..2*WINDOW;
  newest_at: array[tile_t] of boolean;
  quads: 0..2;
begin
  if c0 = 0 then return c1 = 0; end;
  if !rast_ready | draining then return false; end;
  decode_pair(c0, c1, p, inc);
  if p[1].kind = BIN & p[0].kind != BIN then return false; end;
  for s: slot_t do
    if p[s].kind = QUAD then
      if p[s].tile >= QUAD_TILES then return false; end;
    end;
  end;
  if p[0].kind = STATE & STATE_PACKETS = 0 then return false; end;
  if p[0].kind = BIN & BIN_STARTS = 0 then return false; end;
  if returning & TIED = 1 & (p[0].kind != OUTSIDE | p[1].kind != IDLE) then return false; end;

  if TIED = 0 then
    return !(returning & (p[0].kind = BIN | p[1].kind = BIN));
  end;

  -- one quad per primitive and tile
  quads := 0;
  for u: tile_t do newest_at[u] := has_newest[u]; end;
  for s: slot_t do
    if inc[s] > 0 then
      for u: tile_t do newest_at[u] := false; end;
    end;
    if p[s].kind = QUAD then
      if newest_at[p[s].tile] then return false; end;
      newest_at[p[s].tile] := true;
      quads := quads + 1;
    end;
  end;
  if quads > free_entries() then return false; end;

  -- rule 2, its hold after the return, and returns still to be sent
  total := inc[0] + inc[1];
  if returning & lag + total > WINDOW then return false; end;
  for e: entry_t do
    if entry[e].used & (!entry[e].returned | !isundefined(entry[e].hold))
       & behind(entry[e].tag) + total > WINDOW then
      return false;
    end;
  end;

  -- rule 3
  for s: slot_t do
    if p[s].kind = BIN then
      if returning then return false; end;
      if s = 1 & p[0].kind = QUAD then return false; end;
      for e: entry_t do
        if entry[e].used & !entry[e].returned then return false; end;
      end;
    end;
  end;
  return true;
end;

function surv_legal(v: 0..SURV_CHOICES-1): boolean;
begin
  if RESULTS = 0 then return v = 0; end;
  if draining then
    return v = (surv_count[0] > 0 ? 1 : 0) + (surv_count[1] > 0 ? 2 : 0);
  end;
  if surv_count[0] = 0 & v % 2 = 1 then return false; end;
  if surv_count[1] = 0 & v >= 2 then return false; end;
  return true;
end;

-- Rule 1: the return comes RETURN_GAP edges after its quad at the earliest.
function return_ready(e: entry_t): boolean;
begin
  return entry[e].used & !entry[e].returned & entry[e].age = RETURN_GAP - 1;
end;

-- With a return, the ordering run takes at most one quad outside the bin on
-- the rasterizer side at the same edge.
function outside_or_idle(c: choice0_t): boolean;
begin
  return c = 0 | (TIED = 1 & (c = 5 | c = 6));
end;

-- In the flow run a return stands for the return of a quad of the current
-- bin, so it may come RETURN_GAP edges after the first edge that could have
-- taken such a quad.
function free_return_ready(): boolean;
begin
  return !isundefined(bin_quad_age) & bin_quad_age = RETURN_GAP - 1;
end;

-- While draining, the sender sends every return it owes as soon as it can.
function owes_return(): boolean;
begin
  return draining & ret_ready & exists e: entry_t do return_ready(e) end;
end;

function max_lag(x: tag_t; y: tag_t): tag_t;
begin
  if x > y then return x; else return y; end;
end;

procedure go(c0: choice0_t; c1: choice1_t; ret: returns_t; v: 0..SURV_CHOICES-1);
var
  p: packets_t;
  inc: incs_t;
  ready: readies_t;
begin
  decode_pair(c0, c1, p, inc);
  ready[0] := v % 2 = 1;
  ready[1] := v >= 2;
  edge(p, inc, ret, ready);
end;

procedure tied_return(var r: return_t; e: entry_t);
begin
  undefine r;
  r.valid := true;
  r.issued := false;
  r.tile := entry[e].tile;
  r.entry := e;
end;

procedure free_return(var r: return_t; t: tile_t; m: boolean);
begin
  undefine r;
  r.valid := true;
  r.issued := false;
  r.tile := t;
  if RESULTS = 1 then r.mask := m; end;
end;

procedure no_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

ruleset c0: choice0_t; c1: choice1_t do

  ruleset v: 0..SURV_CHOICES-1 do
    rule "edge"
      !owes_return() & surv_legal(v) & rast_legal(c0, c1, false, 0)
    ==>
    var
      ret: returns_t;
    begin
      no_return(ret[0]);
      no_return(ret[1]);
      go(c0, c1, ret, v);
    end;
  end;

  ruleset e0: entry_t do
    rule "edge, one return"
      TIED = 1 & c1 = 0 & outside_or_idle(c0) & ret_ready & return_ready(e0)
      & rast_legal(c0, c1, true, behind(entry[e0].tag))
    ==>
    var
      ret: returns_t;
    begin
      tied_return(ret[0], e0);
      no_return(ret[1]);
      go(c0, c1, ret, 0);
    end;
  end;

  ruleset e0: entry_t; e1: entry_t do
    rule "edge, two returns"
      TIED = 1 & c1 = 0 & outside_or_idle(c0) & ret_ready & e0 != e1
      & return_ready(e0) & return_ready(e1)
      & rast_legal(c0, c1, true, max_lag(behind(entry[e0].tag), behind(entry[e1].tag)))
    ==>
    var
      ret: returns_t;
    begin
      tied_return(ret[0], e0);
      tied_return(ret[1], e1);
      go(c0, c1, ret, 0);
    end;
  end;

  ruleset t0: 0..FREE_TILES-1; m0: 0..FREE_MASKS-1; v: 0..SURV_CHOICES-1 do
    rule "edge, one free return"
      TIED = 0 & !draining & ret_ready & free_return_ready()
      & surv_legal(v) & rast_legal(c0, c1, true, 0)
    ==>
    var
      ret: returns_t;
    begin
      free_return(ret[0], t0, m0 = 1);
      no_return(ret[1]);
      go(c0, c1, ret, v);
    end;
  end;

  ruleset t0: 0..FREE_TILES-1; m0: 0..FREE_MASKS-1; t1: 0..FREE_TILES-1; m1: 0..FREE_MASKS-1;
          v: 0..SURV_CHOICES-1 do
    rule "edge, two free returns"
      TIED = 0 & !draining & ret_ready & free_return_ready()
      & surv_legal(v) & rast_legal(c0, c1, true, 0)
    ==>
    var
      ret: returns_t;
    begin
      free_return(ret[0], t0, m0 = 1);
      free_return(ret[1], t1, m1 = 1);
      go(c0, c1, ret, v);
    end;
  end;
end;

-- Checks

-- Deadlock check. From any state the sender may stop sending, keeping only
-- the returns it owes, and the consumer may take every survivor. The model
-- must then come to rest with nothing in flight; a state that repeats short
-- of that is reported as a deadlock.

function drained(): boolean;
begin
  return quad_queue.count = 0 & ret_queue.count = 0 & order.count = 0
         & forall s: slot_t do surv_count[s] = 0 end
         & forall e: entry_t do !entry[e].used end
         & forall t: tile_t do !quad_xbar[t].valid & !quad_t0[t].valid & !quad_t1[t].valid end;
end;

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & drained()
==>
begin
  draining := false;
end;
