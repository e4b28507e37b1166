-- Message model of the reconciler, tags scaled from 10 bits to 3

const
  TAG_COUNT: 8;
  LOW_COUNT: 4;
  WINDOW: 3;
  DEPTH_MAX: 2;
  OPTIONS: 10;
  ENTRIES: 2;
  ORDER_DEPTH: 2;
  SURV_DEPTH: 1;

  -- Let the sender leave a quad without a return, as rule 5 allows.
  OMIT_RETURNS: false;

  -- Keep the rule 2 window until the return settles at its tile. The
  -- pipeline model shows which sender rule gives this.
  WINDOW_TO_SETTLE: true;

  -- 0 settles every return by the tile's current function, without the
  -- function-change tag. Only used to show the data check failing.
  CHANGE_TAG: 1;

  DATA_TILE: 0;

  -- 1: all eight depth functions. 0: only the four that direct a return.
  ALL_FUNCTIONS: 1;

  NEVER: 0;
  LESS: 1;
  EQUAL: 2;
  LEQUAL: 3;
  GREATER: 4;
  NOTEQUAL: 5;
  GEQUAL: 6;
  ALWAYS: 7;

type
  depth_t: 0..DEPTH_MAX;
  tag_t: 0..TAG_COUNT-1;
  func_t: 0..7;
  tile_t: 0..1;
  entry_t: scalarset(ENTRIES);
  slot_t: 0..1;
  state_t: enum { RESOLVED, PENDING, CONTESTED, AMBIGUOUS };

  sample_t: record
    state: state_t;
    lo: depth_t;
    hi: depth_t;
    tag: tag_t;
  end;

  entry_ref: record
    valid: boolean;
    entry: entry_t;
  end;

  owner_kind: enum { BACKGROUND, QUAD, SURVIVED, LOST, UNRETURNED };
  owner_t: record
    kind: owner_kind;
    entry: entry_t;
  end;

  -- The depth is kept only while the quad writes or owns the sample. A
  -- return settles nothing else, so its depth there only sets the mask.
  entry_rec: record
    used: boolean;
    sent: boolean;
    tag: tag_t;
    depth: depth_t;
  end;

  -- One accepted return, from acceptance to retirement. The settled ones
  -- stand for results waiting in the merge.
  order_rec: record
    tile: tile_t;
    entry: entry_t;
    tag: tag_t;
    settled: boolean;
    mask: boolean;
  end;


var
  -- data tile
  sample: sample_t;
  tile_func: func_t;
  change_held: boolean;
  change_tag: tag_t;

  -- intake and merge
  clear_pending: boolean;
  clear_depth: depth_t;
  order: record
    count: 0..ORDER_DEPTH;
    item: array[0..ORDER_DEPTH-1] of order_rec;
  end;
  surv_count: array[slot_t] of 0..SURV_DEPTH;
  surv_slot: slot_t;

  -- sender and checker
  entry: array[entry_t] of entry_rec;
  exact: depth_t;
  owner: owner_t;
  writer: entry_ref;
  draining: boolean;

-- Depth rules

function passes(f: func_t; z: depth_t; e: depth_t): boolean;
begin
  if f = NEVER then return false;
  elsif f = LESS then return z < e;
  elsif f = EQUAL then return z = e;
  elsif f = LEQUAL then return z <= e;
  elsif f = GREATER then return z > e;
  elsif f = NOTEQUAL then return z != e;
  elsif f = GEQUAL then return z >= e;
  else return true;
  end;
end;

function min(x: depth_t; y: depth_t): depth_t;
begin
  if x < y then return x; else return y; end;
end;

function max(x: depth_t; y: depth_t): depth_t;
begin
  if x > y then return x; else return y; end;
end;

-- Returns true when the quad writes the sample.
function quad_update(var s: sample_t; f: func_t; a: depth_t; b: depth_t; t: tag_t): boolean;
var
  kill: boolean;
  accept: boolean;
begin
  if f = NEVER then kill := true; accept := false;
  elsif f = LESS then kill := a >= s.hi; accept := b < s.lo;
  elsif f = LEQUAL then kill := a > s.hi; accept := b <= s.lo;
  elsif f = GREATER then kill := b <= s.lo; accept := a > s.hi;
  elsif f = GEQUAL then kill := b < s.lo; accept := a >= s.hi;
  elsif f = EQUAL then kill := b < s.lo | a > s.hi; accept := false;
  elsif f = NOTEQUAL then kill := a = b & b = s.lo & s.lo = s.hi; accept := b < s.lo | a > s.hi;
  else kill := false; accept := true;
  end;

  if kill then return false; end;

  if accept then
    s.state := PENDING;
    s.lo := a;
    s.hi := b;
    s.tag := t;
    return true;
  end;

  if (f = LESS | f = LEQUAL) & s.state = RESOLVED then
    s.state := CONTESTED;
    s.lo := a;
    s.tag := t;
  elsif (f = GREATER | f = GEQUAL) & s.state = RESOLVED then
    s.state := CONTESTED;
    s.hi := b;
    s.tag := t;
  else
    if f = LESS | f = LEQUAL then
      s.lo := min(s.lo, a);
      s.hi := min(s.hi, b);
    elsif f = GREATER | f = GEQUAL then
      s.lo := max(s.lo, a);
      s.hi := max(s.hi, b);
    elsif f = NOTEQUAL then
      s.lo := min(s.lo, a);
      s.hi := max(s.hi, b);
    end;
    -- The tag of an AMBIGUOUS sample is never read, so the model drops it.
    s.state := AMBIGUOUS;
    undefine s.tag;
  end;
  return true;
end;

-- Returns the survive bit.
function settle(var s: sample_t; directed: boolean; f: func_t; t: tag_t; z: depth_t): boolean;
var
  hold: boolean;
begin
  if s.state = PENDING & s.tag = t then
    s.state := RESOLVED;
    s.lo := z;
    s.hi := z;
    undefine s.tag;
    return true;
  end;

  if s.state = CONTESTED & s.tag = t then
    if !directed then
      hold := s.lo <= z & z <= s.hi;
      s.state := AMBIGUOUS;
      undefine s.tag;
      return hold;
    end;
    if f = LESS | f = LEQUAL then
      hold := (f = LESS & z < s.hi) | (f = LEQUAL & z <= s.hi);
      if hold then s.lo := z; s.hi := z; else s.lo := s.hi; end;
    else
      hold := (f = GREATER & z > s.lo) | (f = GEQUAL & z >= s.lo);
      if hold then s.lo := z; s.hi := z; else s.hi := s.lo; end;
    end;
    s.state := RESOLVED;
    undefine s.tag;
    return hold;
  end;

  if s.state = AMBIGUOUS then
    return s.lo <= z & z <= s.hi;
  end;
  return false;
end;

-- Tags

-- Tags are kept relative to the newest tag accepted, which is always 0. This
-- folds states that differ only by a tag offset.
function behind(t: tag_t): tag_t;
begin
  return (TAG_COUNT - t) % TAG_COUNT;
end;

function extend(low: 0..LOW_COUNT-1; newest: tag_t): tag_t;
begin
  return (newest + TAG_COUNT - ((newest + LOW_COUNT - low) % LOW_COUNT)) % TAG_COUNT;
end;

function older(t: tag_t; c: tag_t): boolean;
var
  d: tag_t;
begin
  d := (c + TAG_COUNT - t) % TAG_COUNT;
  return d >= 1 & d <= WINDOW;
end;

function directed(tag: tag_t): boolean;
begin
  if tile_func = NEVER | tile_func = EQUAL | tile_func = NOTEQUAL | tile_func = ALWAYS then
    return false;
  end;
  if CHANGE_TAG = 1 & change_held & older(tag, change_tag) then return false; end;
  return true;
end;

procedure shift(var t: tag_t; k: 0..WINDOW);
begin
  t := (t + TAG_COUNT - k) % TAG_COUNT;
end;

procedure advance(k: 0..WINDOW);
begin
  if k = 0 then return; end;
  if sample.state = PENDING | sample.state = CONTESTED then shift(sample.tag, k); end;
  if change_held then shift(change_tag, k); end;
  for e: entry_t do
    if entry[e].used then shift(entry[e].tag, k); end;
  end;
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order.count then
      if !isundefined(order.item[i].tag) then shift(order.item[i].tag, k); end;
    end;
  end;
end;

-- Entries

-- Drop what can no longer change an outcome. C only judges a CONTESTED
-- sample older than C, and none can be made after C.
procedure tidy();
begin
  if sample.state != PENDING & sample.state != CONTESTED then
    undefine writer;
    writer.valid := false;
  end;
  for e: entry_t do
    if entry[e].used & !isundefined(entry[e].depth)
       & !(writer.valid & writer.entry = e)
       & !(owner.kind = QUAD & owner.entry = e) then
      undefine entry[e].depth;
    end;
  end;
  if change_held then
    if !(sample.state = CONTESTED & older(sample.tag, change_tag)) then
      change_held := false;
      undefine change_tag;
    end;
  end;
end;

procedure release(e: entry_t);
begin
  if writer.valid & writer.entry = e then
    undefine writer;
    writer.valid := false;
  end;
  undefine entry[e];
  entry[e].used := false;
  entry[e].sent := false;
end;

procedure drop(e: entry_t);
begin
  if owner.kind = QUAD & owner.entry = e then
    undefine owner;
    owner.kind := UNRETURNED;
  end;
  release(e);
end;

function free_entry_exists(): boolean;
begin
  for e: entry_t do
    if !entry[e].used then return true; end;
  end;
  return false;
end;

function awaiting(): boolean;
begin
  for e: entry_t do
    if entry[e].used & !entry[e].sent then return true; end;
  end;
  return false;
end;

-- Rule 2, and the window held to settle, after the newest tag moves on by k.
function window_kept(k: 0..WINDOW): boolean;
begin
  for e: entry_t do
    if entry[e].used & behind(entry[e].tag) + k > WINDOW then
      if !entry[e].sent & !OMIT_RETURNS then return false; end;
      if entry[e].sent & WINDOW_TO_SETTLE then return false; end;
    end;
  end;
  return true;
end;

-- The newest tag moves on by k. Returns that can no longer be sent are
-- dropped, which only happens when the sender may omit them.
procedure move_on(k: 1..WINDOW);
begin
  advance(k);
  for d: entry_t do
    if entry[d].used & !entry[d].sent & behind(entry[d].tag) > WINDOW then
      drop(d);
    end;
  end;
end;

-- Lane options

function option_fits(a: depth_t; b: depth_t; z: depth_t): boolean;
begin
  return a <= z & z <= b & (a = b | a = 0 | b = DEPTH_MAX);
end;

procedure decode(o: 0..OPTIONS; var a: depth_t; var b: depth_t; var z: depth_t);
var
  n: 0..OPTIONS;
begin
  n := 0;
  for i: depth_t do
    for j: depth_t do
      for k: depth_t do
        if option_fits(i, j, k) then
          n := n + 1;
          if n = o then a := i; b := j; z := k; return; end;
        end;
      end;
    end;
  end;
  error "no such lane option";
end;

-- Queues

procedure pop_order();
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < ORDER_DEPTH then order.item[i] := order.item[i + 1]; end;
  end;
  undefine order.item[ORDER_DEPTH - 1];
  order.count := order.count - 1;
end;

function next_return(t: tile_t): 0..ORDER_DEPTH;
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order.count then
      if order.item[i].tile = t & !order.item[i].settled then return i; end;
    end;
  end;
  return ORDER_DEPTH;
end;

startstate "reset"
var
  n: 0..OPTIONS + 1;
begin
  n := 0;
  for i: depth_t do
    for j: depth_t do
      for k: depth_t do
        if option_fits(i, j, k) then n := n + 1; end;
      end;
    end;
  end;
  assert n = OPTIONS "OPTIONS does not match DEPTH_MAX";

  sample.state := RESOLVED;
  sample.lo := DEPTH_MAX;
  sample.hi := DEPTH_MAX;
  undefine sample.tag;
  tile_func := LESS;
  change_held := false;
  undefine change_tag;
  exact := DEPTH_MAX;
  undefine owner;
  owner.kind := BACKGROUND;
  undefine writer;
  writer.valid := false;

  for e: entry_t do
    undefine entry[e];
    entry[e].used := false;
    entry[e].sent := false;
  end;
  clear_pending := false;
  undefine clear_depth;
  undefine order;
  order.count := 0;
  for s: slot_t do surv_count[s] := 0; end;
  surv_slot := 0;
  draining := false;
end;

-- Sender: quad for the data tile, one tag after the newest (quads of other
-- tiles move the tag further). The depth function and bound mode are picked
-- per quad, which covers a state packet before every quad. Option 0 leaves
-- the lane uncovered. The others give a lane range [d, d], [d, max], [0, d]
-- or [0, max] and the exact depth z inside it.

ruleset f: func_t; o: 0..OPTIONS do
  rule "quad"
    !draining & !clear_pending
    & (ALL_FUNCTIONS = 1 | f = LESS | f = LEQUAL | f = GREATER | f = GEQUAL)
    & free_entry_exists()
    & window_kept(1)
  ==>
  var
    e: entry_t;
    found: boolean;
    covered: boolean;
    a: depth_t;
    b: depth_t;
    z: depth_t;
  begin
    covered := o > 0;
    if covered then decode(o, a, b, z); end;
    move_on(1);

    found := false;
    for d: entry_t do
      if !found & !entry[d].used then e := d; found := true; end;
    end;
    entry[e].used := true;
    entry[e].sent := false;
    entry[e].tag := 0;
    if covered then entry[e].depth := z; end;

    -- function-change tag
    if f != tile_func then
      tile_func := f;
      change_held := true;
      change_tag := 0;
    elsif change_held & behind(change_tag) >= LOW_COUNT then
      change_held := false;
      undefine change_tag;
    end;

    if covered then
      if quad_update(sample, f, a, b, 0) & (sample.state = PENDING | sample.state = CONTESTED) then
        writer.valid := true;
        writer.entry := e;
      end;
      if passes(f, z, exact) then
        exact := z;
        owner.kind := QUAD;
        owner.entry := e;
      end;
    end;
    tidy();
  end;
end;

-- Sender: quads of other tiles, or outside the bin, k tags on

ruleset k: 1..WINDOW do
  rule "other quad"
    !draining & !clear_pending & window_kept(k)
  ==>
  begin
    move_on(k);
    tidy();
  end;
end;

-- Sender: return. Its depth is taken where it settles.

ruleset e: entry_t do
  rule "return"
    entry[e].used & !entry[e].sent
    & order.count < ORDER_DEPTH
  ==>
  var
    n: 0..ORDER_DEPTH;
  begin
    assert behind(entry[e].tag) <= WINDOW "return outside the tag window";
    assert extend(entry[e].tag % LOW_COUNT, 0) = entry[e].tag "tag extension";

    entry[e].sent := true;
    n := order.count;
    order.item[n].tile := DATA_TILE;
    order.item[n].entry := e;
    order.item[n].tag := entry[e].tag;
    order.item[n].settled := false;
    order.count := n + 1;
  end;
end;

-- Sender: a return of the other tile, one at a time. It needs no quad in the
-- model, because that tile holds no sample.

rule "other return"
  !draining & !clear_pending & order.count < ORDER_DEPTH
  & forall i: 0..ORDER_DEPTH-1 do i < order.count -> order.item[i].tile = DATA_TILE end
==>
var
  n: 0..ORDER_DEPTH;
begin
  n := order.count;
  order.item[n].tile := 1 - DATA_TILE;
  order.item[n].settled := false;
  order.count := n + 1;
end;

-- Sender: bin start

ruleset d: depth_t do
  rule "bin start"
    !draining & !clear_pending & (OMIT_RETURNS | !awaiting())
  ==>
  begin
    for e: entry_t do
      if entry[e].used & !entry[e].sent then drop(e); end;
    end;
      clear_pending := true;
    clear_depth := d;
  end;
end;

-- Tiles: clear. It comes after every return accepted before the bin start.

rule "clear"
  clear_pending
  & forall i: 0..ORDER_DEPTH-1 do i < order.count -> order.item[i].settled end
==>
begin
  assert owner.kind != LOST "visible sample left without a survivor";
  sample.state := RESOLVED;
  sample.lo := clear_depth;
  sample.hi := clear_depth;
  undefine sample.tag;
  exact := clear_depth;
  undefine owner;
  owner.kind := BACKGROUND;
  undefine writer;
  writer.valid := false;
  clear_pending := false;
  undefine clear_depth;
end;

-- Data tile: settle, oldest return first. The depth is the quad's own, or
-- any depth where it can only set the mask (an uncovered lane included).

ruleset z: depth_t do
rule "settle"
  next_return(DATA_TILE) < ORDER_DEPTH
  & (!isundefined(entry[order.item[next_return(DATA_TILE)].entry].depth)
     -> z = entry[order.item[next_return(DATA_TILE)].entry].depth)
==>
var
  i: 0..ORDER_DEPTH;
  e: entry_t;
  tag: tag_t;
  survive: boolean;
begin
  i := next_return(DATA_TILE);
  e := order.item[i].entry;
  tag := order.item[i].tag;
  assert entry[e].used & entry[e].sent "return for a quad the tile does not hold";

  if (sample.state = PENDING | sample.state = CONTESTED) & sample.tag = tag then
    assert writer.valid & writer.entry = e "return settles another primitive";
  end;

  survive := settle(sample, directed(tag), tile_func, tag, z);
  tidy();

  if owner.kind = QUAD & owner.entry = e then
    owner.kind := (survive ? SURVIVED : LOST);
    undefine owner.entry;
  end;
  release(e);

  order.item[i].settled := true;
  order.item[i].mask := survive;
  undefine order.item[i].entry;
  undefine order.item[i].tag;
end;
end;

-- Tile 1: settle with any mask

ruleset survive: boolean do
  rule "settle elsewhere"
    next_return(1 - DATA_TILE) < ORDER_DEPTH
  ==>
  var
    i: 0..ORDER_DEPTH;
  begin
    i := next_return(1 - DATA_TILE);
    order.item[i].settled := true;
    order.item[i].mask := survive;
  end;
end;

-- Merge

rule "merge"
  order.count > 0
  & order.item[0].settled
  & (order.item[0].mask -> surv_count[surv_slot] < SURV_DEPTH)
==>
begin
  if order.item[0].mask then
    surv_count[surv_slot] := surv_count[surv_slot] + 1;
    surv_slot := 1 - surv_slot;
  end;
  pop_order();
end;

-- Consumer

ruleset s: slot_t do
  rule "take survivor"
    surv_count[s] > 0
  ==>
  begin
    surv_count[s] := surv_count[s] - 1;
  end;
end;

-- Checks

invariant "interval holds the visible depth"
  sample.lo <= exact & exact <= sample.hi;

-- Deadlock check. From any state the sender may stop sending, keeping only
-- the returns it owes, and the consumer may take every survivor. The model
-- must then come to rest with nothing in flight; a state with no rule left
-- short of that is reported as a deadlock.

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "resume"
  draining & !clear_pending & order.count = 0
  & forall e: entry_t do !entry[e].used end
  & forall s: slot_t do surv_count[s] = 0 end
==>
begin
  draining := false;
end;
