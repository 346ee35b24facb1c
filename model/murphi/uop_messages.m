-- Each unit takes one message at a time and messages wait in channels, so
-- every order in which the units can see them is explored. A lookup unit
-- rule is the work of one slot. Windows A and B lie in set 0 (ways 0 to 2)
-- and window D, the window before A, in set 63 (way 3). Window C, the window
-- after B, lies in set 1 and has no lines, so an invalidation of C clears
-- set 0 as the set before its own, and one of A clears set 63 across the wrap.

const
  WAY_COUNT: 4;
  ENTRY_COUNT: 4;
  LINE_LIMIT: 3;
  FILL_IDS: 5;
  READ_CHANNEL: 3;
  SHAPE_COUNT: 6;

  -- 0 is the design, and 1 to 13 each plant one bug
  PLANTED: 0;

  -- 0 the released protocol, in which every invalidation discards beats and
  -- drops fills of every set up to the next flush; 1 the protocol of the
  -- invalidation ECO, in which only the sets that it clears are affected
  PROTOCOL: 0;

type
  Way: 0..WAY_COUNT-1;
  WayMask: 0..15;
  ShapeCode: 0..SHAPE_COUNT-1;
  Window: enum { WIN_D, WIN_A, WIN_B };
  CacheSet: enum { SET_63, SET_0 };
  InvalidationKind: enum { INV_D, INV_A, INV_C, INV_ALL };
  Entry: 0..ENTRY_COUNT-1;
  RequestEntry: 0..1;
  LineIndex: 0..LINE_LIMIT-1;
  LineCount: 0..ENTRY_COUNT;
  Shape: array [Entry] of boolean;
  FillId: scalarset(FILL_IDS);

  Tag: record
    window: Window;
    entry: Entry;
    link_valid: boolean;
    link_way: Way;
  end;

  DataKind: enum { DATA_STALE, DATA_LINE };
  Data: record
    kind: DataKind;
    fill: FillId;
    index: LineIndex;
  end;

  -- reference state of one window taken by the fill unit, whether its
  -- beats were decoded before an invalidation of its bytes and a flush has
  -- come since, whether it lies in a set that an invalidation is clearing,
  -- and whether a flush came while it was collected
  GhostState: enum { GHOST_FREE, GHOST_TAKEN, GHOST_LIVE, GHOST_DEAD };
  OldState: enum { OLD_NONE, OLD_BEATS, OLD_FLUSHED };
  Ghost: record
    state: GhostState;
    window: Window;
    shape: Shape;
    stale: boolean;
    old: OldState;
    cleared: boolean;
    cut: boolean;
  end;

  FillKind: enum { TO_ALLOC, TO_WRITE, TO_COMMIT };
  FillMessage: record
    kind: FillKind;
    shape: Shape;
    index: LineIndex;
  end;

  LookupKind: enum { ALLOC_GO, ALLOC_DROP, ALLOC_EVICT, WRITE_ACK, COMMIT_ACK, DROPPED };

  ReadLine: record
    way: Way;
    fill: FillId;
    index: LineIndex;
  end;

  FillState: enum { FU_IDLE, FU_COLLECT, FU_DISCARD, FU_ALLOC_WAIT, FU_WRITE_WAIT, FU_COMMIT_WAIT };
  RecordState: enum { RECORD_NONE, RECORD_OPEN, RECORD_ALLOCATED };

var
  -- lookup unit
  valid: array [Way] of boolean;
  tag: array [Way] of Tag;
  data: array [Way] of Data;

  -- fill window register, seen by the fill unit and by the invalidation
  record_state: RecordState;
  record_dropped: boolean;
  record_window: Window;
  record_fill: FillId;
  record_shape: Shape;
  record_way: array [LineIndex] of Way;
  record_lines: LineCount;

  -- fill unit, and the sets whose beats it discards up to the next flush
  fill_state: FillState;
  fill_next: LineIndex;
  stale_sets: array [CacheSet] of boolean;

  -- channels
  to_lookup_full: boolean;
  to_lookup: FillMessage;
  to_fill_full: boolean;
  to_fill: LookupKind;
  reads: array [0..READ_CHANNEL-1] of ReadLine;
  read_count: 0..READ_CHANNEL;

  ghost: array [FillId] of Ghost;

  -- the decoders may still deliver beats decoded from the old bytes of a
  -- window, from its invalidation up to the next flush, and are in the
  -- middle of a window
  decoder_old: array [Window] of boolean;
  decoder_open: boolean;

function Bit(mask: WayMask; w: Way): boolean;
begin
  return ((mask >> w) & 1) = 1;
end;

function MaskCount(mask: WayMask): LineCount;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for w: Way do
    if Bit(mask, w) then n := n + 1; end;
  end;
  return n;
end;

function SetOf(win: Window): CacheSet;
begin
  if win = WIN_D then return SET_63; end;
  return SET_0;
end;

function WaySet(w: Way): CacheSet;
begin
  if w = 3 then return SET_63; end;
  return SET_0;
end;

-- A takes every shape, B one line at entry 0 or two lines at entries 0 and
-- 1, and D one line at entry 0
function ShapeAllowed(win: Window; code: ShapeCode): boolean;
begin
  switch win
  case WIN_A: return true;
  case WIN_B: return code = 0 | code = 2;
  case WIN_D: return code = 0;
  end;
end;

function AnyStale(): boolean;
begin
  return exists s: CacheSet do stale_sets[s] end;
end;

-- line entries of a decoded window: {0}, {1}, {0,1}, {0,1,2}, {1,2,3}, and
-- {0,1,2,3}, which needs a fourth line
function ShapeOf(code: ShapeCode): Shape;
var s: Shape; bits: 0..15;
begin
  switch code
  case 0: bits := 1;
  case 1: bits := 2;
  case 2: bits := 3;
  case 3: bits := 7;
  case 4: bits := 14;
  case 5: bits := 15;
  end;
  for e: Entry do
    s[e] := ((bits >> e) & 1) = 1;
  end;
  return s;
end;

function LineTotal(s: Shape): LineCount;
var n: LineCount;
begin
  n := 0;
  for e: Entry do
    if s[e] then n := n + 1; end;
  end;
  return n;
end;

function LineEntry(s: Shape; i: LineIndex): Entry;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if s[e] then
      if n = i then return e; end;
      n := n + 1;
    end;
  end;
  error "line index past the shape";
end;

function IndexOf(s: Shape; e: Entry): LineIndex;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for k: Entry do
    if k < e & s[k] then n := n + 1; end;
  end;
  return n;
end;

function WindowLines(win: Window): LineCount;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for w: Way do
    if valid[w] then
      if tag[w].window = win then n := n + 1; end;
    end;
  end;
  return n;
end;

function Cached(win: Window; e: Entry): boolean;
begin
  return exists w: Way do valid[w] & tag[w].window = win & tag[w].entry = e end;
end;

function InvalidCount(s: CacheSet): LineCount;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for w: Way do
    if !valid[w] & WaySet(w) = s then n := n + 1; end;
  end;
  return n;
end;

-- ways of the window's set only, invalid ways first, lowest first, then any
-- valid ways (a superset of what pseudo-LRU can choose)
function VictimsAllowed(mask: WayMask; n: LineCount; s: CacheSet): boolean;
var taken: 0..WAY_COUNT;
begin
  if MaskCount(mask) != n then return false; end;
  if exists w: Way do Bit(mask, w) & WaySet(w) != s end then return false; end;
  if InvalidCount(s) >= n then
    taken := 0;
    for w: Way do
      if !valid[w] & WaySet(w) = s & taken < n then
        if !Bit(mask, w) then return false; end;
        taken := taken + 1;
      end;
    end;
    return true;
  end;
  return forall w: Way do WaySet(w) != s | valid[w] | Bit(mask, w) end;
end;

function AllocationDecision(s: Shape): LookupKind;
var n: LineCount; first: boolean; later: boolean;
begin
  n := LineTotal(s);
  first := false;
  later := false;
  for i: LineIndex do
    if i < n then
      if Cached(record_window, LineEntry(s, i)) then
        if i = 0 then first := true; else later := true; end;
      end;
    end;
  end;
  -- planted 3: only the entry of the first line is compared
  if PLANTED = 3 then later := false; end;
  if first then return ALLOC_DROP; end;
  if later | n > LINE_LIMIT | WindowLines(record_window) + n > LINE_LIMIT then
    return ALLOC_EVICT;
  end;
  return ALLOC_GO;
end;

function FillReferenced(f: FillId): boolean;
begin
  if record_state != RECORD_NONE then
    if record_fill = f then return true; end;
  end;
  for i: 0..READ_CHANNEL-1 do
    if i < read_count then
      if reads[i].fill = f then return true; end;
    end;
  end;
  return false;
end;

-- A dead fill that nothing waits for gives its id back, and its data in the
-- ways is marked stale, so that ids are reused without aliasing.
procedure Collect();
begin
  for f: FillId do
    if ghost[f].state = GHOST_DEAD then
      if !FillReferenced(f) then
        for w: Way do
          if data[w].kind = DATA_LINE then
            if data[w].fill = f then
              data[w].kind := DATA_STALE;
              undefine data[w].fill;
              undefine data[w].index;
            end;
          end;
        end;
        undefine ghost[f];
        ghost[f].state := GHOST_FREE;
      end;
    end;
  end;
end;

procedure PushRead(w: Way; f: FillId; i: LineIndex);
begin
  assert read_count < READ_CHANNEL "read channel overflow";
  reads[read_count].way := w;
  reads[read_count].fill := f;
  reads[read_count].index := i;
  read_count := read_count + 1;
end;

procedure PopRead();
begin
  for i: 0..READ_CHANNEL-2 do
    reads[i] := reads[i + 1];
  end;
  undefine reads[READ_CHANNEL-1];
  read_count := read_count - 1;
end;

procedure SendToLookup(k: FillKind; i: LineIndex);
begin
  assert !to_lookup_full "fill channel overflow";
  to_lookup_full := true;
  undefine to_lookup;
  to_lookup.kind := k;
  if k = TO_WRITE then to_lookup.index := i; end;
end;

procedure SendToFill(k: LookupKind);
begin
  assert !to_fill_full "lookup channel overflow";
  to_fill_full := true;
  to_fill := k;
end;

procedure RecordClear();
begin
  record_state := RECORD_NONE;
  record_dropped := false;
  undefine record_window;
  undefine record_fill;
  undefine record_shape;
  undefine record_way;
  undefine record_lines;
end;

-- the fill gives up its window, and its reference fill is dead
procedure RecordDrop();
begin
  ghost[record_fill].state := GHOST_DEAD;
  RecordClear();
end;

-- planted 10: the fill is dropped only while its set's beats are discarded
function Dropped(): boolean;
begin
  if record_state = RECORD_NONE then return record_dropped; end;
  return record_dropped | (PLANTED = 10 & stale_sets[SetOf(record_window)]);
end;

-- every line of a window leaves the set, in the design and in the reference
procedure ClearWindow(win: Window);
begin
  for w: Way do
    if valid[w] then
      if tag[w].window = win then valid[w] := false; end;
    end;
  end;
  for f: FillId do
    if ghost[f].state = GHOST_LIVE then
      if ghost[f].window = win then ghost[f].state := GHOST_DEAD; end;
    end;
  end;
end;

-- lines and fills that hold bytes of a window as they were before its
-- invalidation; a fill taken before it must never commit
procedure MarkOld(win: Window);
begin
  decoder_old[win] := true;
  for f: FillId do
    if ghost[f].state = GHOST_LIVE | ghost[f].state = GHOST_TAKEN then
      if ghost[f].window = win & ghost[f].old = OLD_NONE then ghost[f].old := OLD_BEATS; end;
    end;
    if ghost[f].state = GHOST_TAKEN then
      if ghost[f].window = win then ghost[f].stale := true; end;
    end;
  end;
end;

-- An invalidation clears the whole of its set and the set before later,
-- whatever the tags. The released protocol drops the fill in progress and
-- discards beats whatever their window, and the changed one does so for
-- windows of the cleared sets alone. A fill whose first beat was taken
-- before an invalidation of its bytes must never become valid, and under
-- the released protocol neither must any other fill that it meets.
procedure Invalidate(kind: InvalidationKind; var clearing: array [CacheSet] of boolean);
var marked: array [CacheSet] of boolean;
begin
  for f: FillId do
    if ghost[f].state = GHOST_TAKEN & PROTOCOL = 0 then ghost[f].stale := true; end;
  end;
  switch kind
  case INV_D:
    MarkOld(WIN_D);
  case INV_A:
    -- an instruction at the end of D crosses into A
    MarkOld(WIN_A);
    MarkOld(WIN_D);
  case INV_C:
    -- an instruction at the end of B crosses into C
    MarkOld(WIN_B);
  case INV_ALL:
    MarkOld(WIN_D);
    MarkOld(WIN_A);
    MarkOld(WIN_B);
  end;

  -- planted 8: the next set's invalidation leaves set 0 alone, and the
  -- reference follows, so that only the old-beats property can see it
  clearing[SET_63] := kind != INV_C;
  clearing[SET_0] := kind != INV_D & (PLANTED != 8 | kind != INV_C);
  for f: FillId do
    if ghost[f].state = GHOST_LIVE then
      if clearing[SetOf(ghost[f].window)] then ghost[f].cleared := true; end;
    end;
  end;

  -- sets whose beats and fills the invalidation stops
  -- planted 12: the set before set 0 is not taken as set 63
  for s: CacheSet do
    marked[s] := PROTOCOL = 0 | clearing[s];
  end;
  if PLANTED = 12 & kind = INV_A then marked[SET_63] := false; end;

  if record_state != RECORD_NONE then
    -- planted 2: an allocated fill is not dropped
    -- planted 10: only the discard of its set's beats drops the fill
    if (PLANTED != 2 | record_state = RECORD_OPEN) & PLANTED != 10
       & marked[SetOf(record_window)] then
      record_dropped := true;
    end;
  end;

  -- planted 7: an invalidation of a window discards no beats
  -- planted 13: inv_all discards no beats
  for s: CacheSet do
    if marked[s] & (PLANTED != 7 | kind = INV_ALL) & (PLANTED != 13 | kind != INV_ALL) then
      stale_sets[s] := true;
    end;
  end;
end;

startstate "empty set"
begin
  for w: Way do
    valid[w] := false;
    undefine tag[w];
    data[w].kind := DATA_STALE;
    undefine data[w].fill;
    undefine data[w].index;
  end;
  RecordClear();
  fill_state := FU_IDLE;
  undefine fill_next;
  for s: CacheSet do stale_sets[s] := false; end;
  to_lookup_full := false;
  undefine to_lookup;
  to_fill_full := false;
  undefine to_fill;
  undefine reads;
  read_count := 0;
  for f: FillId do
    undefine ghost[f];
    ghost[f].state := GHOST_FREE;
  end;
  for v: Window do decoder_old[v] := false; end;
  decoder_open := false;
end;

-- predictor and control

procedure Flush();
begin
  -- the flush empties every slot in flight in one cycle
  undefine reads;
  read_count := 0;

  -- The decoders drop their window and start afresh, and the fill unit gives
  -- up a window that it collects or discards and takes beats again.
  -- planted 11: a window in collection survives the flush
  decoder_open := false;
  if fill_state = FU_COLLECT & PLANTED != 11 then
    RecordDrop();
    fill_state := FU_IDLE;
  elsif fill_state = FU_DISCARD then
    fill_state := FU_IDLE;
  end;
  for s: CacheSet do stale_sets[s] := false; end;
  for v: Window do decoder_old[v] := false; end;
  for f: FillId do
    if ghost[f].state != GHOST_FREE then
      if ghost[f].old = OLD_BEATS then ghost[f].old := OLD_FLUSHED; end;
    end;
  end;
  if fill_state = FU_COLLECT then ghost[record_fill].cut := true; end;
end;

rule "predictor flush"
  read_count > 0 | AnyStale() | (exists v: Window do decoder_old[v] end) | decoder_open
==>
begin
  Flush();
  Collect();
end;

-- decoders and the fill unit

procedure TakeBeat(win: Window; last: boolean; code: ShapeCode);
var f: FillId; found: boolean;
begin
  decoder_open := !last;
  if fill_state = FU_DISCARD then
    if last then fill_state := FU_IDLE; end;
    return;
  end;
  if fill_state = FU_IDLE & stale_sets[SetOf(win)] then
    -- the window is discarded up to its last beat
    if !last then fill_state := FU_DISCARD; end;
    return;
  end;
  if fill_state = FU_COLLECT & win != record_window then
    -- a beat of another window discards the window in collection
    RecordDrop();
    if last then fill_state := FU_IDLE; else fill_state := FU_DISCARD; end;
    return;
  end;
  if fill_state = FU_COLLECT & ghost[record_fill].cut then
    error "a window is packed from beats on both sides of a flush";
  end;
  if fill_state = FU_IDLE then
    if record_state != RECORD_NONE then error "first beat while the fill window register is held"; end;
    found := false;
    for k: FillId do
      if !found & ghost[k].state = GHOST_FREE then
        f := k;
        found := true;
      end;
    end;
    if !found then error "fill id pool too small"; end;
    ghost[f].state := GHOST_TAKEN;
    ghost[f].window := win;
    ghost[f].stale := false;
    ghost[f].old := OLD_NONE;
    ghost[f].cleared := false;
    ghost[f].cut := false;
    record_state := RECORD_OPEN;
    record_dropped := false;
    record_window := win;
    record_fill := f;
    fill_state := FU_COLLECT;
  end;
  if decoder_old[win] & ghost[record_fill].old = OLD_NONE then
    ghost[record_fill].old := OLD_BEATS;
  end;
  if last then
    ghost[record_fill].shape := ShapeOf(code);
    SendToLookup(TO_ALLOC, 0);
    to_lookup.shape := ShapeOf(code);
    fill_state := FU_ALLOC_WAIT;
  end;
end;

-- The decoders begin a window after the one before has ended or a flush has
-- dropped it, and a last beat is taken to be of the window in collection,
-- the only state in which the fill unit compares its address. The fill unit
-- takes beats while it collects, discards or is idle.
function FillReady(): boolean;
begin
  return fill_state = FU_IDLE | fill_state = FU_COLLECT | fill_state = FU_DISCARD;
end;

ruleset win: Window; code: ShapeCode do
  rule "decoders send a window of one beat"
    !decoder_open & FillReady() & !to_lookup_full & ShapeAllowed(win, code)
  ==>
  begin
    TakeBeat(win, true, code);
  end;
end;

ruleset win: Window do
  rule "decoders send a first beat"
    !decoder_open & FillReady()
  ==>
  begin
    TakeBeat(win, false, 0);
  end;
end;

ruleset code: ShapeCode do
  rule "decoders send a last beat"
    decoder_open & fill_state = FU_COLLECT & !to_lookup_full & ShapeAllowed(record_window, code)
  ==>
  begin
    TakeBeat(record_window, true, code);
  end;
end;

rule "fill unit discards a last beat"
  decoder_open & fill_state = FU_DISCARD
==>
begin
  decoder_open := false;
  fill_state := FU_IDLE;
end;

rule "fill unit takes a lookup message"
  to_fill_full & !to_lookup_full
==>
var k: LookupKind;
begin
  k := to_fill;
  to_fill_full := false;
  undefine to_fill;
  switch k
  case ALLOC_GO:
    if fill_state != FU_ALLOC_WAIT then error "allocation answer while not waiting for one"; end;
    SendToLookup(TO_WRITE, 0);
    fill_next := 0;
    fill_state := FU_WRITE_WAIT;
  case ALLOC_DROP, ALLOC_EVICT:
    if fill_state != FU_ALLOC_WAIT then error "allocation answer while not waiting for one"; end;
    fill_state := FU_IDLE;
  case WRITE_ACK:
    if fill_state != FU_WRITE_WAIT then error "write acknowledge while not writing"; end;
    if fill_next + 1 < record_lines then
      fill_next := fill_next + 1;
      SendToLookup(TO_WRITE, fill_next);
    else
      undefine fill_next;
      SendToLookup(TO_COMMIT, 0);
      fill_state := FU_COMMIT_WAIT;
    end;
  case COMMIT_ACK:
    if fill_state != FU_COMMIT_WAIT then error "commit acknowledge while not committing"; end;
    fill_state := FU_IDLE;
  case DROPPED:
    if fill_state = FU_IDLE | fill_state = FU_COLLECT | fill_state = FU_DISCARD then
      error "drop answer while no request is out";
    end;
    if PLANTED = 5 & fill_state = FU_WRITE_WAIT then
      -- planted 5: the fill unit takes a drop answer for a write acknowledge
      if fill_next + 1 < LINE_LIMIT then
        fill_next := fill_next + 1;
        SendToLookup(TO_WRITE, fill_next);
      end;
    else
      undefine fill_next;
      fill_state := FU_IDLE;
    end;
  end;
end;

-- lookup unit

-- a compare that finds a line puts every line of its chain in the read
-- channel
procedure Lookup(request_window: Window; request_entry: RequestEntry;
                 blocked: array [CacheSet] of boolean);
var hits: 0..WAY_COUNT; hit_way: Way; way: Way; expect: boolean; expect_fill: FillId;
    first: LineIndex; lines: LineCount;
begin
  hits := 0;
  for w: Way do
    if valid[w] & !blocked[SetOf(request_window)] then
      if tag[w].window = request_window & tag[w].entry = request_entry then
        hits := hits + 1;
        hit_way := w;
      end;
    end;
  end;
  if hits > 1 then error "two ways hit one window and entry"; end;

  expect := false;
  for f: FillId do
    if ghost[f].state = GHOST_LIVE & !ghost[f].cleared then
      if ghost[f].window = request_window & ghost[f].shape[request_entry] then
        if expect then error "reference holds two lines of one window and entry"; end;
        expect := true;
        expect_fill := f;
      end;
    end;
  end;

  if hits = 1 then
    for f: FillId do
      if ghost[f].state = GHOST_LIVE & ghost[f].cleared then
        if ghost[f].window = request_window & ghost[f].shape[request_entry] then
          error "a lookup after an invalidation's cycle hits a line of a cleared set";
        end;
      end;
    end;
  end;
  if hits = 1 & !expect then error "hit on a line that is not valid"; end;
  if hits = 0 & expect then error "miss on a valid line"; end;
  if hits = 1 then
    if ghost[expect_fill].old = OLD_FLUSHED then
      error "a lookup after a flush hits a line of old beats";
    end;
  end;

  if hits = 1 then
    first := IndexOf(ghost[expect_fill].shape, request_entry);
    lines := LineTotal(ghost[expect_fill].shape);
    way := hit_way;
    for i: LineIndex do
      if i >= first & i < lines then
        PushRead(way, expect_fill, i);
        if i + 1 < lines then
          if !tag[way].link_valid then error "chain ends before the reference line"; end;
          way := tag[way].link_way;
        elsif tag[way].link_valid then
          error "chain runs past the reference line";
        end;
      end;
    end;
  end;
end;

ruleset request_window: Window; request_entry: RequestEntry do
  rule "lookup unit takes a request"
    read_count = 0 & (request_window != WIN_D | request_entry = 0)
  ==>
  var open: array [CacheSet] of boolean;
  begin
    for s: CacheSet do open[s] := false; end;
    Lookup(request_window, request_entry, open);
  end;
end;

-- One step takes an invalidation at the pins, the compare of the cycle after
-- it and the clear. Every other step commutes with the clear or, as a new
-- fill's allocation does, comes after it in the design. The compare misses in
-- the sets that the invalidation clears, so it is offered only where a line
-- is cached, because a miss changes nothing here. A flush in the
-- invalidation's cycle is a step of its own after this one. inv_all and
-- invalidate_all differ only in their timing, which this model leaves out.
ruleset kind: InvalidationKind; request_window: Window; request_entry: RequestEntry;
        compare: boolean do
  rule "lookup unit takes an invalidation"
    compare
    ? read_count = 0 & Cached(request_window, request_entry)
    : request_window = WIN_A & request_entry = 0
  ==>
  var clearing: array [CacheSet] of boolean; blocked: array [CacheSet] of boolean;
  begin
    Invalidate(kind, clearing);

    -- planted 9: the compare ignores the invalidation
    if compare then
      for s: CacheSet do blocked[s] := clearing[s] & PLANTED != 9; end;
      Lookup(request_window, request_entry, blocked);
    end;

    for w: Way do
      if clearing[WaySet(w)] then valid[w] := false; end;
    end;
    for f: FillId do
      if ghost[f].state = GHOST_LIVE then
        if clearing[SetOf(ghost[f].window)] then
          ghost[f].state := GHOST_DEAD;
          ghost[f].cleared := false;
        end;
      end;
    end;
    Collect();
  end;
end;

-- the read unit reads each line of the chain from the data macros in a
-- later slot
rule "read unit reads a line"
  read_count > 0
==>
begin
  alias r: reads[0] do
    if data[r.way].kind != DATA_LINE then
      error "line read from a way whose data is stale";
    end;
    if data[r.way].fill != r.fill | data[r.way].index != r.index then
      error "line read from a way that a fill has reused";
    end;
  end;
  PopRead();
  Collect();
end;

ruleset mask: WayMask do
  rule "lookup unit takes an allocation"
    to_lookup_full & to_lookup.kind = TO_ALLOC & read_count = 0 & !to_fill_full
    & (Dropped()
       | (AllocationDecision(to_lookup.shape) = ALLOC_GO
          -> VictimsAllowed(mask, LineTotal(to_lookup.shape), SetOf(record_window))))
    & ((Dropped() | AllocationDecision(to_lookup.shape) != ALLOC_GO) -> mask = 0)
  ==>
  var n: LineCount; way: Way; decision: LookupKind;
  begin
    if record_state != RECORD_OPEN then error "allocation without an open fill window"; end;
    if Dropped() then
      SendToFill(DROPPED);
      RecordDrop();
    else
      decision := AllocationDecision(to_lookup.shape);
      if decision = ALLOC_GO then
        n := LineTotal(to_lookup.shape);
        record_state := RECORD_ALLOCATED;
        record_shape := to_lookup.shape;
        record_lines := n;
        way := 0;
        for i: LineIndex do
          if i < n then
            while !Bit(mask, way) do way := way + 1; end;
            record_way[i] := way;
            if i + 1 < n then way := way + 1; end;
          end;
        end;
      else
        if decision = ALLOC_EVICT then ClearWindow(record_window); end;
        RecordDrop();
      end;
      SendToFill(decision);
    end;
    to_lookup_full := false;
    undefine to_lookup;
    Collect();
  end;
end;

rule "lookup unit takes a fill write"
  to_lookup_full & to_lookup.kind = TO_WRITE & (read_count = 0 | PLANTED = 1) & !to_fill_full
==>
var i: LineIndex; way: Way; victim_window: array [Window] of boolean;
begin
  if record_state != RECORD_ALLOCATED then error "fill write without an allocation"; end;
  i := to_lookup.index;
  to_lookup_full := false;
  undefine to_lookup;
  if Dropped() then
    -- planted 6: a write of a dropped fill gets no answer
    if PLANTED != 6 then SendToFill(DROPPED); end;
    RecordDrop();
  else
    if i = 0 then
      -- the first slot clears every line of each victim window
      for v: Window do victim_window[v] := false; end;
      for l: LineIndex do
        if l < record_lines then
          way := record_way[l];
          if valid[way] then
            if PLANTED = 4 then
              -- planted 4: only the victim way itself is cleared, and the
              -- reference follows, so that only the link property can see it
              valid[way] := false;
              ghost[data[way].fill].state := GHOST_DEAD;
            else
              victim_window[tag[way].window] := true;
            end;
          end;
        end;
      end;
      for v: Window do
        if victim_window[v] then ClearWindow(v); end;
      end;
    end;
    way := record_way[i];
    if valid[way] then error "fill writes a valid way"; end;
    data[way].kind := DATA_LINE;
    data[way].fill := record_fill;
    data[way].index := i;
    tag[way].window := record_window;
    tag[way].entry := LineEntry(record_shape, i);
    if i + 1 < record_lines then
      tag[way].link_valid := true;
      tag[way].link_way := record_way[i + 1];
    else
      tag[way].link_valid := false;
      undefine tag[way].link_way;
    end;
    SendToFill(WRITE_ACK);
  end;
  Collect();
end;

rule "lookup unit takes a commit"
  to_lookup_full & to_lookup.kind = TO_COMMIT & !to_fill_full
==>
begin
  if record_state != RECORD_ALLOCATED then error "commit without an allocation"; end;
  to_lookup_full := false;
  undefine to_lookup;
  if Dropped() then
    SendToFill(DROPPED);
    RecordDrop();
  else
    if ghost[record_fill].stale then
      error "a fill that an invalidation met after its first beat becomes valid";
    end;
    for i: LineIndex do
      if i < record_lines then valid[record_way[i]] := true; end;
    end;
    ghost[record_fill].state := GHOST_LIVE;
    SendToFill(COMMIT_ACK);
    RecordClear();
  end;
  Collect();
end;

-- properties

invariant "a hit is one-hot"
  forall v: Way do forall w: Way do
    (v < w & valid[v] & valid[w]) ->
      (tag[v].window != tag[w].window | tag[v].entry != tag[w].entry)
  end end;

invariant "no link leads into a reused way"
  forall w: Way do
    (valid[w] & tag[w].link_valid) ->
      (valid[tag[w].link_way]
       & data[tag[w].link_way].kind = DATA_LINE
       & tag[tag[w].link_way].window = tag[w].window)
  end;

invariant "every valid way holds a committed line"
  PLANTED = 4
  | forall w: Way do
    valid[w] -> (data[w].kind = DATA_LINE & ghost[data[w].fill].state = GHOST_LIVE)
  end;

invariant "a chain stays within one fill"
  forall w: Way do
    (valid[w] & tag[w].link_valid & data[w].kind = DATA_LINE
     & data[tag[w].link_way].kind = DATA_LINE) ->
      (data[tag[w].link_way].fill = data[w].fill
       & data[tag[w].link_way].index = data[w].index + 1)
  end;

invariant "a window holds at most three lines"
  forall v: Window do WindowLines(v) <= LINE_LIMIT end;

liveness "the set can go quiet"
  !to_lookup_full & !to_fill_full & read_count = 0
  & fill_state = FU_IDLE & record_state = RECORD_NONE & !AnyStale();

-- the cases above are reached
cover "a three-line chain is read"
  read_count = 3;
cover "a fill commits while a chain is read"
  read_count > 0 & to_lookup_full & to_lookup.kind = TO_COMMIT;
cover "an allocated fill is dropped"
  record_state = RECORD_ALLOCATED & record_dropped;
cover "a window needs a fourth line"
  to_fill_full & to_fill = ALLOC_EVICT;
cover "a fill is dropped at allocation"
  to_fill_full & to_fill = ALLOC_DROP;
cover "beats are discarded after an invalidation"
  fill_state = FU_DISCARD & AnyStale();
cover "a fill taken before an invalidation waits after the flush"
  exists f: FillId do
    ghost[f].state = GHOST_TAKEN & ghost[f].old = OLD_FLUSHED
  end;
cover "an invalidation of A drops a fill of D across the wrap"
  record_state != RECORD_NONE & record_window = WIN_D & record_dropped
  & decoder_old[WIN_A] & !decoder_old[WIN_B];

-- the released protocol never commits while beats are discarded, so this
-- cover holds there by its first term
cover "a fill commits while another set's beats are discarded"
  PROTOCOL = 0
  | (to_lookup_full & to_lookup.kind = TO_COMMIT & !Dropped()
     & exists s: CacheSet do stale_sets[s] & s != SetOf(record_window) end);
