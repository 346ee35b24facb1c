-- One firing of the rule "clock" is one core clock cycle. Windows A and B
-- share set 0 (ways 0 to 2), and window D, the window before A, lies in set
-- 63 (way 3), so an invalidation of A clears set 63 across the wrap as the
-- set before its own. Requests are of A at entry 0; the lines of B and D
-- are filled and cleared but not looked up, and the reference checks them in
-- every state. The
-- ref_ state is the reference that every lookup is checked against.

const
  WAY_COUNT: 4;
  WORD_WAYS: 2;
  ENTRY_COUNT: 3;
  LINE_LIMIT: 3;
  QUEUE_LINES: 2;
  SHAPE_COUNT: 4;

  -- 0 is the design, and 1 to 21 each plant one bug
  PLANTED: 0;

  -- 0 the released protocol, in which every invalidation discards beats and
  -- drops fills of every set up to the next flush; 1 the protocol of the
  -- invalidation ECO, in which only the sets that it clears are affected
  PROTOCOL: 0;

type
  Way: 0..WAY_COUNT-1;
  WayMask: 0..15;
  Window: enum { WIN_D, WIN_A, WIN_B };
  CacheSet: enum { SET_63, SET_0 };
  InvalidTarget: enum { TARGET_D, TARGET_A };
  Entry: 0..ENTRY_COUNT-1;
  LineIndex: 0..LINE_LIMIT-1;
  LineCount: 0..LINE_LIMIT;
  ChainCount: 0..LINE_LIMIT-1;
  QueueCount: 0..QUEUE_LINES;
  ShapeCode: 0..SHAPE_COUNT-1;
  Shape: array [Entry] of boolean;

  -- request: 0 none, 1 A at entry 0
  RequestCode: 0..1;
  -- side input: 0 none, 1 invalidate A, 2 invalidate D, 3 inv_all, 4 invalidate_all
  SideCode: 0..4;
  -- decoder beat: 0 none, 1 first beat of A, 2 first beat of B, 3 first beat
  -- of D, 4.. last beat of a shape; B and D are always one line at entry 0,
  -- and A is {1}, {0,1} or {0,1,2}
  BeatCode: 0..3+SHAPE_COUNT;

  Tag: record
    window: Window;
    entry: Entry;
    link_valid: boolean;
    link_way: Way;
  end;

  -- a line read: its way and the write parities of its macro words at the compare
  Read: record
    way: Way;
    uop_write: boolean;
    imm_write: boolean;
  end;

  StageKind: enum { STAGE_NONE, STAGE_LOOKUP, STAGE_CHAIN, STAGE_ALLOC, STAGE_WRITE };
  Stage: record
    kind: StageKind;
    window: Window;
    entry: Entry;
    line: Read;
    last: boolean;
    flushed: boolean;
  end;

  MergeKind: enum { MERGE_NONE, MERGE_LINE, MERGE_MISS };
  Merge: record
    kind: MergeKind;
    line: Read;
    flushed: boolean;
  end;

  Invalidation: record
    valid: boolean;
    target: InvalidTarget;
  end;

  Request: record
    valid: boolean;
    window: Window;
    entry: Entry;
    wait: 0..3;
  end;

  Chain: record
    count: ChainCount;
    line: array [ChainCount] of Read;
    flushed: boolean;
  end;

  ReadOwner: enum { READ_OPEN, READ_CHAIN, READ_SKID, READ_FILL, READ_NONE };
  FillState: enum { FU_IDLE, FU_COLLECT, FU_DISCARD, FU_ALLOC, FU_DECIDE, FU_WRITE, FU_COMMIT };

  -- beats decoded before an invalidation of their bytes, and whether a flush
  -- has come since
  OldState: enum { OLD_NONE, OLD_BEATS, OLD_FLUSHED };

var
  -- cache
  valid: array [Way] of boolean;
  tag: array [Way] of Tag;

  -- slot pipeline and front end
  ready: boolean;
  grant_inv: boolean;
  grant_read: ReadOwner;
  inv_pin: Invalidation;
  inv_compare: Invalidation;
  inv_all_pin: boolean;
  compare: Stage;
  merge: Merge;
  skid: Request;
  chain: Chain;
  queue_count: QueueCount;
  credits: QueueCount;

  -- victims chosen by pseudo-LRU before the allocation's compare cycle
  victims_chosen: boolean;
  victims: WayMask;

  -- fill unit, the sets whose fills the registered invalidation drops, and
  -- the sets whose beats are discarded up to the next flush
  fill_state: FillState;
  invalidated: array [CacheSet] of boolean;
  stale_sets: array [CacheSet] of boolean;
  fill_window: Window;
  fill_shape: Shape;
  fill_lines: LineCount;
  fill_next: LineIndex;
  fill_way: array [LineIndex] of Way;
  fill_clear: array [Way] of boolean;
  fill_copy: array [Way] of Tag;

  -- reference: what each way holds as the fills wrote it, which ways hold
  -- committed lines, and a parity of the writes to each macro word that a
  -- read in flight can compare against
  ref_live: array [Way] of boolean;
  ref_window: array [Way] of Window;
  ref_entry: array [Way] of Entry;
  ref_next_valid: array [Way] of boolean;
  ref_next: array [Way] of Way;
  ref_uop_write: array [Way] of boolean;
  ref_imm_write: array [Way] of boolean;
  ref_fill_condemned: boolean;

  -- lines of a set that an invalidation has cleared, up to the clear itself,
  -- and a window in collection whose first beat came before a flush
  ref_cleared: array [Way] of boolean;
  ref_fill_cut: boolean;

  -- the age of the bytes behind each committed line and behind the fill, and
  -- the windows of which the decoders may still deliver old bytes
  ref_old: array [Way] of OldState;
  ref_fill_old: OldState;
  decoder_old: array [Window] of boolean;

  -- the decoders are in the middle of a window
  decoder_open: boolean;

function Bit(mask: WayMask; w: Way): boolean;
begin
  return ((mask >> w) & 1) = 1;
end;

-- line entries of a decoded window: {0}, {1}, {0,1} and {0,1,2}
function ShapeOf(code: ShapeCode): Shape;
var s: Shape; bits: 0..7;
begin
  switch code
  case 0: bits := 1;
  case 1: bits := 2;
  case 2: bits := 3;
  case 3: bits := 7;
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

-- B and D are decoded as one line at entry 0
function ShapeAllowed(win: Window; code: ShapeCode): boolean;
begin
  return (win = WIN_A) = (code != 0);
end;

-- ways 0 and 1 share a tag word of set 0, and way 3 is the only way of set 63
function WordOf(w: Way): 0..WAY_COUNT;
begin
  if w = 3 then return 2; end;
  return w / WORD_WAYS;
end;

-- sets that an invalidation clears, its own and the set before
-- planted 14: an invalidation of set 0 leaves set 63 alone
function Clears(target: InvalidTarget; s: CacheSet): boolean;
begin
  switch target
  case TARGET_D: return s = SET_63;
  case TARGET_A: return s = SET_0 | PLANTED != 14;
  end;
end;

function SideTarget(side: SideCode): InvalidTarget;
begin
  switch side
  case 1: return TARGET_A;
  case 2: return TARGET_D;
  else error "side input is no invalidation";
  end;
end;

function AnyStale(): boolean;
begin
  return exists s: CacheSet do stale_sets[s] end;
end;

function AnyInvalidated(): boolean;
begin
  return exists s: CacheSet do invalidated[s] end;
end;

function Cached(win: Window; e: Entry): boolean;
begin
  return exists w: Way do valid[w] & tag[w].window = win & tag[w].entry = e end;
end;

function WindowLines(win: Window): 0..WAY_COUNT;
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

function InvalidCount(s: CacheSet): 0..WAY_COUNT;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for w: Way do
    if !valid[w] & WaySet(w) = s then n := n + 1; end;
  end;
  return n;
end;

function MaskCount(mask: WayMask): 0..WAY_COUNT;
var n: 0..WAY_COUNT;
begin
  n := 0;
  for w: Way do
    if Bit(mask, w) then n := n + 1; end;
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

-- 0 write, 1 drop, 2 evict the window and write none
function AllocationDecision(win: Window; s: Shape): 0..2;
var n: LineCount; first: boolean; later: boolean;
begin
  n := LineTotal(s);
  first := false;
  later := false;
  for i: LineIndex do
    if i < n then
      if Cached(win, LineEntry(s, i)) then
        if i = 0 then first := true; else later := true; end;
      end;
    end;
  end;
  -- planted 4: only the entry of the first line is compared
  if PLANTED = 4 then later := false; end;
  if first then return 1; end;
  if later | WindowLines(win) + n > LINE_LIMIT then return 2; end;
  return 0;
end;

function NeedVictims(): boolean;
begin
  return fill_state = FU_DECIDE & AllocationDecision(fill_window, fill_shape) = 0;
end;

function ReadOf(w: Way): Read;
var r: Read;
begin
  r.way := w;
  r.uop_write := ref_uop_write[w];
  r.imm_write := ref_imm_write[w];
  return r;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.kind := STAGE_NONE;
end;

procedure ClearMerge(var m: Merge);
begin
  undefine m;
  m.kind := MERGE_NONE;
end;

procedure ClearInvalidation(var v: Invalidation);
begin
  undefine v;
  v.valid := false;
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearChain();
begin
  undefine chain;
  chain.count := 0;
end;

procedure FillIdle();
begin
  fill_state := FU_IDLE;
  undefine fill_window;
  undefine fill_shape;
  undefine fill_lines;
  undefine fill_next;
  undefine fill_way;
  undefine fill_clear;
  undefine fill_copy;
  ref_fill_condemned := false;
  ref_fill_old := OLD_NONE;
  ref_fill_cut := false;
end;

function FillActive(): boolean;
begin
  return fill_state != FU_IDLE & fill_state != FU_DISCARD;
end;

procedure RefRemoveAll();
begin
  for w: Way do ref_live[w] := false; end;
end;

-- the bytes of a window change: its lines and its fill in progress are old
procedure RefMarkOld(win: Window);
begin
  decoder_old[win] := true;
  for w: Way do
    if ref_live[w] then
      if ref_window[w] = win & ref_old[w] = OLD_NONE then ref_old[w] := OLD_BEATS; end;
    end;
  end;
  if FillActive() then
    if fill_window = win then
      if ref_fill_old = OLD_NONE then ref_fill_old := OLD_BEATS; end;
      ref_fill_condemned := true;
    end;
  end;
end;

procedure RefRemoveWindow(win: Window);
begin
  for w: Way do
    if ref_live[w] then
      if ref_window[w] = win then ref_live[w] := false; end;
    end;
  end;
end;

-- write parities that no read in flight can see are reset
function ReadHolds(w: Way): boolean;
begin
  if compare.kind = STAGE_CHAIN then
    if compare.line.way = w then return true; end;
  end;
  if merge.kind = MERGE_LINE then
    if merge.line.way = w then return true; end;
  end;
  for i: ChainCount do
    if i < chain.count then
      if chain.line[i].way = w then return true; end;
    end;
  end;
  return false;
end;

procedure Canonical();
begin
  for w: Way do
    if !ReadHolds(w) then
      ref_uop_write[w] := false;
      ref_imm_write[w] := false;
    end;
    if !ref_live[w] then
      ref_old[w] := OLD_NONE;
      ref_cleared[w] := false;
    end;
  end;
end;

function SlotOfSet(s: Stage; c: CacheSet): boolean;
begin
  if s.kind = STAGE_LOOKUP then return SetOf(s.window) = c; end;
  if s.kind = STAGE_CHAIN then return WaySet(s.line.way) = c; end;
  return false;
end;

function FillWantsSlot(): boolean;
begin
  return fill_state = FU_ALLOC | fill_state = FU_WRITE;
end;

-- no lookup or chained line of the set in flight or waiting
function FillSlotAllowed(): boolean;
begin
  -- planted 11: a lookup of the set in its compare cycle does not hold the
  -- fill off
  if SlotOfSet(compare, SetOf(fill_window)) & PLANTED != 11 then return false; end;
  if skid.valid then
    if SetOf(skid.window) = SetOf(fill_window) then return false; end;
  end;
  if merge.kind = MERGE_LINE then return false; end;
  -- planted 1: a waiting chain does not hold the fill off
  if chain.count > 0 & PLANTED != 1 then return false; end;
  return true;
end;

procedure TakeChainLine(var next: Stage);
begin
  next.kind := STAGE_CHAIN;
  next.flushed := chain.flushed;
  next.line := chain.line[0];
  if chain.count = 2 then
    chain.count := 1;
    chain.line[0] := chain.line[1];
    undefine chain.line[1];
  else
    ClearChain();
  end;
end;

procedure TakeLookup(var next: Stage; r: Request);
begin
  next.kind := STAGE_LOOKUP;
  next.flushed := false;
  next.window := r.window;
  next.entry := r.entry;
end;

-- the micro-op word is read in the slot and checked at the compare, the
-- immediate word is read in the compare cycle and checked at the merge
function UopUnchanged(r: Read): boolean;
begin
  return ref_uop_write[r.way] = r.uop_write;
end;

function ImmUnchanged(r: Read): boolean;
begin
  return ref_imm_write[r.way] = r.imm_write;
end;

startstate "empty set"
begin
  for w: Way do
    -- tags start defined, so that a bad rewrite of a word shows as a wrong
    -- chain rather than a read of an undefined value
    valid[w] := false;
    tag[w].window := (WaySet(w) = SET_63) ? WIN_D : WIN_A;
    tag[w].entry := 0;
    tag[w].link_valid := false;
    undefine tag[w].link_way;
    ref_live[w] := false;
    undefine ref_window[w];
    undefine ref_entry[w];
    undefine ref_next_valid[w];
    undefine ref_next[w];
    ref_uop_write[w] := false;
    ref_imm_write[w] := false;
    ref_old[w] := OLD_NONE;
    ref_cleared[w] := false;
  end;
  for v: Window do decoder_old[v] := false; end;
  decoder_open := false;
  for s: CacheSet do
    invalidated[s] := false;
    stale_sets[s] := false;
  end;
  inv_all_pin := false;
  ready := true;
  grant_inv := false;
  grant_read := READ_OPEN;
  ClearInvalidation(inv_pin);
  ClearInvalidation(inv_compare);
  ClearStage(compare);
  ClearMerge(merge);
  ClearRequest(skid);
  ClearChain();
  queue_count := 0;
  credits := QUEUE_LINES;
  victims_chosen := false;
  undefine victims;
  FillIdle();
end;

ruleset mask: WayMask do
  rule "allocation chooses victims"
    compare.kind = STAGE_ALLOC & !victims_chosen
    & (NeedVictims() -> VictimsAllowed(mask, fill_lines, SetOf(fill_window)))
    & (!NeedVictims() -> mask = 0)
  ==>
  begin
    victims_chosen := true;
    victims := mask;
  end;
end;

-- A flush is offered only when it has something to cancel or end. The
-- decoders begin a window after the one before has ended or a flush has
-- dropped it, and a last beat is taken to be of the window in collection, the
-- only state in which the fill unit compares its address.
ruleset request: RequestCode; side: SideCode; flush: boolean; beat: BeatCode; rename: boolean do
  rule "clock"
    (request = 0 | ready)
    & (beat = 0
       | (beat <= 3 & !decoder_open
          & (fill_state = FU_IDLE | fill_state = FU_COLLECT | fill_state = FU_DISCARD))
       | (beat > 3 & decoder_open & fill_state = FU_COLLECT & ShapeAllowed(fill_window, beat - 4))
       | (beat = 4 & decoder_open & fill_state = FU_DISCARD))
    & (!rename | queue_count > 0)
    & (!flush
       | skid.valid | chain.count > 0 | compare.kind = STAGE_LOOKUP
       | compare.kind = STAGE_CHAIN | merge.kind != MERGE_NONE | queue_count > 0
       | side != 0 | AnyStale() | (exists v: Window do decoder_old[v] end) | decoder_open)
    & (compare.kind != STAGE_ALLOC | victims_chosen)
  ==>
  var
    invalidate: boolean;
    inv_all: boolean;
    command_all: boolean;
    drop_flag: boolean;
    drop: boolean;
    clear_set: array [CacheSet] of boolean;
    marked: array [CacheSet] of boolean;
    request_now: Request;
    cleared: array [Way] of boolean;
    raised: array [Way] of boolean;
    found: boolean;
    found_count: ChainCount;
    found_line: array [ChainCount] of Read;
    hits: 0..WAY_COUNT;
    hit_way: Way;
    ref_hits: 0..WAY_COUNT;
    ref_hit_way: Way;
    way: Way;
    ref_way: Way;
    decision: 0..2;
    victim_window: array [Window] of boolean;
    next_compare: Stage;
    next_merge: Merge;
    next_inv_compare: Invalidation;
    took_credit: boolean;
    returned: 0..1;
    written: 0..1;
    taken: 0..1;
    displaced: boolean;
    request_taken: boolean;
    line_tag: Tag;
    commit: boolean;
    evict_window: boolean;
    blocked: array [CacheSet] of boolean;
    beat_window: Window;
  begin
    invalidate := side = 1 | side = 2;
    inv_all := side = 3;
    command_all := side = 4;

    -- an invalidation of the cycle before, the discard of beats of the fill's
    -- set, or invalidate_all in this cycle drops the fill in progress
    -- planted 2: no invalidation drops the fill in progress
    -- planted 13: only the discard drops it, so a flush in the invalidation's
    -- cycle lets it go on
    if !FillActive() | PLANTED = 2 then
      drop_flag := false;
    elsif PLANTED = 13 then
      drop_flag := stale_sets[SetOf(fill_window)];
    else
      drop_flag := invalidated[SetOf(fill_window)] | stale_sets[SetOf(fill_window)];
    end;
    drop := drop_flag | (FillActive() & command_all);

    -- reference: invalidate_all drops a fill up to and including its commit
    -- cycle, so it condemns the fill before the commit is looked at
    if command_all & FillActive() then ref_fill_condemned := true; end;

    undefine request_now;
    request_now.valid := request != 0;
    if request != 0 then
      request_now.window := WIN_A;
      request_now.entry := 0;
      request_now.wait := 0;
    end;
    for w: Way do
      cleared[w] := false;
      raised[w] := false;
    end;
    found := false;
    found_count := 0;
    undefine found_line;
    ClearStage(next_compare);
    ClearMerge(next_merge);
    ClearInvalidation(next_inv_compare);
    took_credit := false;
    returned := 0;
    written := 0;
    taken := 0;
    displaced := false;
    request_taken := false;
    commit := false;
    evict_window := false;

    -- merge: the immediate macro was read in the compare cycle
    if merge.kind = MERGE_LINE then
      if !ImmUnchanged(merge.line) then
        error "merge reads immediates of a way that was written after the compare";
      end;
      if !flush then
        if merge.flushed then error "a line of a flushed request reaches the queue"; end;
        written := 1;
      end;
    elsif merge.kind = MERGE_MISS then
      -- planted 10: a miss keeps its credit
      if !flush & PLANTED != 10 then returned := 1; end;
    end;

    -- set clears: an invalidation two cycles after it arrived, inv_all one
    -- cycle after, invalidate_all in its own cycle
    -- planted 15: inv_all only discards beats
    -- A compare in the cycle after an invalidation or inv_all misses in the
    -- sets that it clears, because the clear comes later and the request may
    -- be the first after a flush in the invalidation's cycle.
    -- planted 17: the compare ignores the invalidation
    for c: CacheSet do
      clear_set[c] := (inv_compare.valid & Clears(inv_compare.target, c))
                      | (inv_all_pin & PLANTED != 15) | command_all;
      blocked[c] := PLANTED != 17
                    & ((grant_inv & Clears(inv_pin.target, c)) | inv_all_pin);
    end;

    -- compare: tags, valid bits and micro-op words as they were at the start
    -- of the cycle
    switch compare.kind
    case STAGE_LOOKUP:
      hits := 0;
      ref_hits := 0;
      for w: Way do
        if valid[w] & !blocked[SetOf(compare.window)] then
          if tag[w].window = compare.window & tag[w].entry = compare.entry then
            hits := hits + 1;
            hit_way := w;
          end;
        end;
        if ref_live[w] & !ref_cleared[w] then
          if ref_window[w] = compare.window & ref_entry[w] = compare.entry then
            ref_hits := ref_hits + 1;
            ref_hit_way := w;
          end;
        end;
      end;
      if hits > 1 then error "two ways hit one window and entry"; end;
      if hits = 1 then
        if ref_cleared[hit_way] then
          error "a lookup after an invalidation's cycle hits a line of a cleared set";
        end;
      end;
      if hits = 1 & ref_hits = 0 then error "hit on a line that is not valid"; end;
      if hits = 0 & ref_hits = 1 then error "miss on a valid line"; end;
      if hits = 1 then
        if hit_way != ref_hit_way then error "hit in another way than the valid line"; end;
        if ref_old[hit_way] = OLD_FLUSHED then
          error "a lookup after a flush hits a line of old beats";
        end;
        next_merge.kind := MERGE_LINE;
        next_merge.line := ReadOf(hit_way);
        way := hit_way;
        ref_way := hit_way;
        while tag[way].link_valid | ref_next_valid[ref_way] do
          if !tag[way].link_valid | !ref_next_valid[ref_way] then
            error "chain length differs from the filled window";
          end;
          way := tag[way].link_way;
          ref_way := ref_next[ref_way];
          if way != ref_way then error "link leads to another way than the fill wrote"; end;
          if found_count = LINE_LIMIT - 1 then error "chain longer than three lines"; end;
          found := true;
          found_line[found_count] := ReadOf(way);
          found_count := found_count + 1;
        end;
      else
        next_merge.kind := MERGE_MISS;
      end;
      next_merge.flushed := compare.flushed;
    case STAGE_CHAIN:
      next_merge.kind := MERGE_LINE;
      next_merge.line := compare.line;
      next_merge.flushed := compare.flushed;
      if !UopUnchanged(compare.line) then
        error "chained line reads micro-ops of a way that was written after the compare";
      end;
    case STAGE_ALLOC:
      if fill_state = FU_DECIDE & !drop then
        decision := AllocationDecision(fill_window, fill_shape);
        if decision = 1 then
          FillIdle();
        elsif decision = 2 then
          for w: Way do
            if valid[w] then
              if tag[w].window = fill_window then cleared[w] := true; end;
            end;
          end;
          evict_window := true;
        else
          way := 0;
          for i: LineIndex do
            if i < fill_lines then
              while !Bit(victims, way) do way := way + 1; end;
              fill_way[i] := way;
              if i + 1 < fill_lines then way := way + 1; end;
            end;
          end;
          for v: Window do victim_window[v] := false; end;
          for w: Way do
            if Bit(victims, w) & valid[w] then
              victim_window[tag[w].window] := true;
            end;
          end;
          for w: Way do
            fill_clear[w] := false;
            if valid[w] then
              if victim_window[tag[w].window] then fill_clear[w] := true; end;
            end;
            -- planted 9: only the victim ways are cleared
            if PLANTED = 9 then fill_clear[w] := Bit(victims, w) & valid[w]; end;
          end;
          -- the copy holds the fill's own set only
          for w: Way do
            if WaySet(w) = SetOf(fill_window) then
              fill_copy[w] := tag[w];
            else
              undefine fill_copy[w];
            end;
          end;
          fill_next := 0;
          fill_state := FU_WRITE;
        end;
      end;
      victims_chosen := false;
      undefine victims;
    case STAGE_WRITE:
      ref_imm_write[compare.line.way] := !ref_imm_write[compare.line.way];
      if compare.last & fill_state = FU_COMMIT then
        -- planted 3: the commit wins over invalidate_all in the same cycle
        if !drop_flag & (!command_all | PLANTED = 3) then
          if ref_fill_condemned then
            error "a fill invalidated before its commit becomes valid";
          end;
          for i: LineIndex do
            if i < fill_lines then raised[fill_way[i]] := true; end;
          end;
          commit := true;
        end;
      end;
    else
    end;

    -- reference at the end of the cycle
    if evict_window then
      RefRemoveWindow(fill_window);
      FillIdle();
    end;
    if commit then
      for i: LineIndex do
        if i < fill_lines then
          ref_live[fill_way[i]] := true;
          ref_old[fill_way[i]] := ref_fill_old;
        end;
      end;
      FillIdle();
    end;
    -- a set clear wins over a commit in the same cycle; the reference
    -- follows planted bug 14, so that only the old-beats property can see it
    for w: Way do
      if (inv_compare.valid & Clears(inv_compare.target, WaySet(w)))
         | inv_all_pin | command_all then
        ref_live[w] := false;
      end;
    end;

    -- a flush empties the front end
    if flush then
      found := false;
      ClearStage(next_compare);
      ClearMerge(next_merge);
      ClearRequest(skid);
      -- planted 8: the waiting chain survives the flush
      if PLANTED != 8 then ClearChain(); end;
      if chain.count > 0 then chain.flushed := true; end;
    end;

    -- the slot of this cycle
    if grant_inv then
      next_inv_compare := inv_pin;
    end;
    if found then
      if chain.count > 0 then error "chain found while another waits"; end;
      ClearChain();
      chain.count := found_count;
      chain.flushed := false;
      for i: ChainCount do
        if i < found_count then chain.line[i] := found_line[i]; end;
      end;
    end;
    if found & (grant_read = READ_OPEN | grant_read = READ_SKID | grant_read = READ_NONE)
       & credits >= 1 then
      -- the chain just found takes this slot from a new request
      TakeChainLine(next_compare);
      took_credit := true;
    else
      switch grant_read
      case READ_CHAIN:
        if chain.count > 0 then
          TakeChainLine(next_compare);
          took_credit := true;
        end;
      case READ_SKID:
        if skid.valid then
          if skid.wait > 2 then
            error "a request waits for more than two chained lines";
          end;
          TakeLookup(next_compare, skid);
          took_credit := true;
          ClearRequest(skid);
        end;
      case READ_FILL:
        -- a fill slot in the cycle of a drop is left empty
        if drop then
        elsif fill_state = FU_ALLOC then
          -- the allocation's result is registered, so the first write slot
          -- comes two slots later at the earliest
          next_compare.kind := STAGE_ALLOC;
          fill_state := FU_DECIDE;
        elsif fill_state = FU_WRITE then
          if fill_next = 0 then
            -- the first slot clears every line of each victim window
            for w: Way do
              if fill_clear[w] then cleared[w] := true; end;
            end;
            for v: Window do victim_window[v] := false; end;
            for i: LineIndex do
              if i < fill_lines then
                if ref_live[fill_way[i]] then
                  victim_window[ref_window[fill_way[i]]] := true;
                end;
              end;
            end;
            for v: Window do
              if victim_window[v] & PLANTED != 9 then RefRemoveWindow(v); end;
            end;
            if PLANTED = 9 then
              -- the reference follows the planted design, so that only the
              -- link property can see the bug
              for w: Way do
                if fill_clear[w] then ref_live[w] := false; end;
              end;
            end;
          end;
          way := fill_way[fill_next];
          for w: Way do
            if valid[w] & !cleared[w] & !clear_set[WaySet(w)] then
              if tag[w].link_valid & tag[w].link_way = way then
                error "fill writes a way that a valid line links to";
              end;
            end;
          end;
          ref_uop_write[way] := !ref_uop_write[way];
          ref_window[way] := fill_window;
          ref_entry[way] := LineEntry(fill_shape, fill_next);
          ref_next_valid[way] := fill_next + 1 < fill_lines;
          if fill_next + 1 < fill_lines then
            ref_next[way] := fill_way[fill_next + 1];
          else
            undefine ref_next[way];
          end;
          undefine line_tag;
          line_tag.window := fill_window;
          line_tag.entry := LineEntry(fill_shape, fill_next);
          line_tag.link_valid := fill_next + 1 < fill_lines;
          if fill_next + 1 < fill_lines then line_tag.link_way := fill_way[fill_next + 1]; end;
          -- the macro has no write mask, so the whole word is rewritten from
          -- the copy read at allocation
          for w: Way do
            if WordOf(w) = WordOf(way) then
              if w = way then tag[w] := line_tag; else tag[w] := fill_copy[w]; end;
            end;
          end;
          -- planted 5: the copy is not updated by the fill's own writes
          if PLANTED != 5 then fill_copy[way] := line_tag; end;
          next_compare.kind := STAGE_WRITE;
          next_compare.line.way := way;
          next_compare.last := fill_next + 1 = fill_lines;
          if fill_next + 1 = fill_lines then
            fill_state := FU_COMMIT;
            undefine fill_next;
          else
            fill_next := fill_next + 1;
          end;
        end;
      case READ_OPEN:
        if request_now.valid & !flush then
          TakeLookup(next_compare, request_now);
          took_credit := true;
          request_taken := true;
        end;
      else
      end;
    end;
    if flush & request_now.valid then
      -- the flush-cycle request takes this slot ahead of any chained line
      TakeLookup(next_compare, request_now);
      took_credit := true;
      request_taken := true;
    end;
    displaced := request_now.valid & !request_taken;

    -- a request that lost its slot to the chain waits in the skid register;
    -- its wait counts the chained lines that go ahead of it
    if displaced then
      if skid.valid then error "request accepted while the skid register is full"; end;
      skid := request_now;
      skid.wait := 1;
    elsif skid.valid & next_compare.kind = STAGE_CHAIN then
      if skid.wait < 3 then skid.wait := skid.wait + 1; end;
    end;

    -- valid bits at the end of the cycle
    for w: Way do
      if raised[w] then
        if cleared[w] then error "commit meets a clear of its own way"; end;
        valid[w] := true;
      end;
      if cleared[w] | (clear_set[WaySet(w)] & !(raised[w] & PLANTED = 3)) then valid[w] := false; end;
    end;
    if inv_all_pin then
      if exists w: Way do valid[w] end then error "inv_all leaves no line valid"; end;
    end;
    if next_compare.kind = STAGE_WRITE then
      if valid[next_compare.line.way] then error "fill writes a valid way"; end;
    end;

    -- fill unit: drops, flush and beats
    if drop then
      -- a window in collection is discarded up to its last beat
      if fill_state = FU_COLLECT then
        FillIdle();
        fill_state := FU_DISCARD;
      else
        FillIdle();
      end;
    end;
    if flush then
      -- the beat of the flush cycle is discarded, and a window in collection
      -- or discard is given up, because the decoders drop it
      -- planted 18: a window in collection survives the flush
      if fill_state = FU_DISCARD | (fill_state = FU_COLLECT & PLANTED != 18) then
        FillIdle();
      end;
    elsif beat >= 1 & beat <= 3 then
      switch beat
      case 1: beat_window := WIN_A;
      case 2: beat_window := WIN_B;
      case 3: beat_window := WIN_D;
      end;
      if fill_state = FU_IDLE then
        if stale_sets[SetOf(beat_window)] then
          fill_state := FU_DISCARD;
        else
          fill_state := FU_COLLECT;
          fill_window := beat_window;
          if decoder_old[fill_window] then ref_fill_old := OLD_BEATS; end;
        end;
      elsif fill_state = FU_COLLECT then
        -- the port has no start-of-window marker, so a first beat at the
        -- window's own address continues the window
        if beat_window = fill_window then
          if ref_fill_cut then
            error "a window is packed from beats on both sides of a flush";
          end;
          if decoder_old[fill_window] & ref_fill_old = OLD_NONE then ref_fill_old := OLD_BEATS; end;
        else
          FillIdle();
          fill_state := FU_DISCARD;
        end;
      end;
    elsif beat > 3 then
      if fill_state = FU_DISCARD then
        FillIdle();
      elsif stale_sets[SetOf(fill_window)] then
        FillIdle();
      else
        if ref_fill_cut then
          error "a window is packed from beats on both sides of a flush";
        end;
        fill_shape := ShapeOf(beat - 4);
        fill_lines := LineTotal(fill_shape);
        fill_state := FU_ALLOC;
        if decoder_old[fill_window] & ref_fill_old = OLD_NONE then ref_fill_old := OLD_BEATS; end;
      end;
    end;

    -- decoders
    if flush then
      decoder_open := false;
    elsif beat >= 1 & beat <= 3 then
      decoder_open := true;
    elsif beat > 3 then
      decoder_open := false;
    end;

    -- reference: what the invalidations of this cycle make old, the lines
    -- that they clear, and the fill in progress that they drop, which must
    -- never commit
    -- The released protocol condemns the fill in progress whatever its
    -- window, and the changed one only where its bytes may be old.
    if side != 0 & FillActive() & PROTOCOL = 0 then
      ref_fill_condemned := true;
    end;
    switch side
    case 1:
      -- an instruction at the end of D crosses into A
      RefMarkOld(WIN_A);
      RefMarkOld(WIN_D);
    case 2:
      RefMarkOld(WIN_D);
    case 3, 4:
      RefMarkOld(WIN_D);
      RefMarkOld(WIN_A);
      RefMarkOld(WIN_B);
    else
    end;
    for w: Way do
      if ref_live[w] then
        if inv_all | command_all then
          ref_cleared[w] := true;
        elsif invalidate then
          if Clears(SideTarget(side), WaySet(w)) then ref_cleared[w] := true; end;
        end;
      end;
    end;

    -- reference: a flush clears the decoders of old bytes, also one in the
    -- cycle of an invalidation, and a window in collection outlives it only
    -- in a planted bug
    if flush then
      for v: Window do decoder_old[v] := false; end;
      if ref_fill_old = OLD_BEATS then ref_fill_old := OLD_FLUSHED; end;
      for w: Way do
        if ref_old[w] = OLD_BEATS then ref_old[w] := OLD_FLUSHED; end;
      end;
      if fill_state = FU_COLLECT then ref_fill_cut := true; end;
    end;

    -- sets whose fills this cycle's invalidation stops, every set under the
    -- released protocol
    -- planted 19: the set before set 0 is not taken as set 63
    -- planted 20: the registered drop leaves out the set before the
    -- invalidated one
    for c: CacheSet do
      if inv_all | command_all | (invalidate & PROTOCOL = 0) then
        marked[c] := true;
      elsif invalidate then
        marked[c] := Clears(SideTarget(side), c);
      else
        marked[c] := false;
      end;
    end;
    if PLANTED = 19 & side = 1 then marked[SET_63] := false; end;

    -- beats discarded up to the next flush, and the registered invalidation
    -- that drops a fill
    -- planted 12: an invalidation discards no beats
    -- planted 21: inv_all discards no beats
    for c: CacheSet do
      stale_sets[c] := !flush
                       & (stale_sets[c]
                          | (marked[c] & (!invalidate | PLANTED != 12) & (!inv_all | PLANTED != 21)));
      invalidated[c] := marked[c];
    end;
    if PLANTED = 20 & PROTOCOL = 1 & side = 1 then invalidated[SET_63] := false; end;

    -- an invalidation at the pins takes the next slot, and inv_all clears in
    -- the next cycle without one
    if invalidate then
      undefine inv_pin;
      inv_pin.valid := true;
      inv_pin.target := SideTarget(side);
    else
      ClearInvalidation(inv_pin);
    end;
    inv_compare := next_inv_compare;
    inv_all_pin := inv_all;

    -- queue and credits
    if rename then taken := 1; end;
    if flush then
      queue_count := 0;
      if PLANTED = 7 then
        -- planted 7: the flush gives no credits back
        if took_credit then credits := credits - 1; end;
      elsif request_now.valid then
        credits := QUEUE_LINES - 1;
      else
        credits := QUEUE_LINES;
      end;
    else
      if queue_count - taken + written > QUEUE_LINES then
        error "queue written while full";
      end;
      queue_count := queue_count - taken + written;
      if took_credit & credits = 0 then error "slot given without a credit"; end;
      credits := credits + returned + taken - (took_credit ? 1 : 0);
    end;

    compare := next_compare;
    merge := next_merge;

    -- grants for the next slot, known one edge ahead
    grant_inv := inv_pin.valid;
    if chain.count > 0 & credits >= 1 then
      grant_read := READ_CHAIN;
    elsif grant_inv & PLANTED != 16 then
      -- planted 16: an invalidation, which reads no macro, gives up its slot
      grant_read := READ_NONE;
    elsif skid.valid & credits >= 1 then
      grant_read := READ_SKID;
    elsif FillWantsSlot() & FillSlotAllowed() then
      grant_read := READ_FILL;
    elsif skid.valid then
      grant_read := READ_NONE;
    else
      grant_read := READ_OPEN;
    end;
    if PLANTED = 6 then
      -- planted 6: pred_ready ignores the skid register
      ready := (grant_read = READ_OPEN | grant_read = READ_SKID) & credits >= 1;
    else
      ready := grant_read = READ_OPEN & credits >= 1;
    end;
    Canonical();
  end;
end;

-- properties

invariant "no link leads into a reused way"
  forall w: Way do
    (valid[w] & tag[w].link_valid) -> valid[tag[w].link_way]
  end;

invariant "a hit is one-hot"
  forall v: Way do forall w: Way do
    (v < w & valid[v] & valid[w]) ->
      (tag[v].window != tag[w].window | tag[v].entry != tag[w].entry)
  end end;

invariant "valid bits match the committed lines"
  forall w: Way do valid[w] = ref_live[w] end;

-- An invalidation makes the lines of its window and of the window before old,
-- and clears both sets two cycles later, so no old line outlives a flush and
-- that clear. This also covers D, which no request looks up.
invariant "no line of old beats stays valid after a flush"
  forall w: Way do
    (valid[w] & ref_old[w] = OLD_FLUSHED) -> (inv_pin.valid | inv_compare.valid | inv_all_pin)
  end;

invariant "credits count every free queue line"
  PLANTED = 7 | PLANTED = 8
  | credits + queue_count
    + ((compare.kind = STAGE_LOOKUP | compare.kind = STAGE_CHAIN) ? 1 : 0)
    + ((merge.kind != MERGE_NONE) ? 1 : 0) = QUEUE_LINES;

liveness "the pipeline can go quiet with pred_ready high"
  ready & !FillActive() & !AnyStale() & !AnyInvalidated()
  & !skid.valid & chain.count = 0
  & compare.kind = STAGE_NONE & merge.kind = MERGE_NONE
  & !inv_pin.valid & !inv_compare.valid & !inv_all_pin & queue_count = 0;

-- the cases above are reached
cover "a three-line chain waits for its slots"
  chain.count = 2;
cover "a request waits behind two chained lines"
  skid.valid & skid.wait = 2;
cover "a chain waits for credits"
  chain.count > 0 & credits = 0;
cover "a fill slot is given while a lookup of another set is in flight"
  grant_read = READ_FILL & compare.kind = STAGE_LOOKUP & SetOf(compare.window) != SetOf(fill_window);
cover "a fill commits"
  compare.kind = STAGE_WRITE & compare.last & fill_state = FU_COMMIT;
cover "the stale-beat flag meets a fill that has written"
  AnyStale() & fill_state = FU_WRITE & fill_next > 0;
cover "beats are discarded while the flag is set"
  fill_state = FU_DISCARD & AnyStale();
cover "inv_all meets a valid line"
  inv_all_pin & exists w: Way do valid[w] end;
cover "a compare after an invalidation's cycle meets its valid line"
  compare.kind = STAGE_LOOKUP & (grant_inv | inv_all_pin)
  & Cached(compare.window, compare.entry);
cover "a flush in an invalidation's cycle meets a fill with all its beats"
  AnyInvalidated() & !AnyStale() & FillActive() & fill_state != FU_COLLECT;
cover "a line of old beats is valid after a flush"
  exists w: Way do valid[w] & ref_old[w] = OLD_FLUSHED end;
cover "a fill waits to write while a chain of its set waits"
  fill_state = FU_WRITE & chain.count > 0;
cover "a fill writes the second way of a tag word"
  compare.kind = STAGE_WRITE & !compare.last & fill_state = FU_WRITE
  & WordOf(compare.line.way) = WordOf(fill_way[fill_next]);
cover "an invalidation of A meets a line of D across the wrap"
  inv_compare.valid & inv_compare.target = TARGET_A & valid[3];
cover "an invalidation of A meets a fill of D across the wrap"
  inv_pin.valid & inv_pin.target = TARGET_A & FillActive() & fill_window = WIN_D;

-- the released protocol never commits while beats are discarded, so this
-- cover holds there by its first term
cover "a fill commits while another set's beats are discarded"
  PROTOCOL = 0
  | (compare.kind = STAGE_WRITE & compare.last & fill_state = FU_COMMIT
     & exists c: CacheSet do stale_sets[c] & c != SetOf(fill_window) end);
