-- Tag path of two slices and their banks, one clock edge per step

const
  SLICES: 2;
  TAGS: 2;
  WORDS: 1;
  FREE_PORTS: 4;
  IN_FLIGHT: 3;
  REQUESTERS: 1;
  MAX_WAIT: 1;
  NP_MARGIN: 1;

  FLUSH_COMMANDS: true;
  IDLE_BANK_READS: true;
  REQUESTER_READS: true;
  PART_WORDS: WORDS;
  OTHER_DOMAIN_LASTS: 0;

  -- the RTL's clear: a last completion whose read hits clears the valid bit at the next edge
  CLEAR_AFTER_READ: false;

  -- the RTL's band registers: the slice's write register puts the bank write at edge 8, and the
  -- free crossbar and owner's input registers put the free at edge 9
  RTL_EDGES: false;

  -- the RTL's flush: the first step clears the valid bit at A + 2 and arms the owner's allocator at
  -- A + 3, the second step (B >= A + FLUSH_SETTLE) frees at B + 3 unless a free or write of the tag
  -- cancelled it
  RTL_FLUSH: false;
  FLUSH_SETTLE: 8;

  -- the early read slot: a completion-like header in the west port register asks for a bank read
  -- at the edge before slot A, which serves it only if it reaches stage 1 with the same fields
  EARLY_SLOT: false;
  MISREAD_HEADERS: 0;

  -- a slot-A read of a completion that is not last also serves the slice's next header for the same
  -- entry, as that header's early read
  EARLY_REPEAT: false;

  -- release 1.1: a bank reads a completion's entry at one edge from g - 1 to g + 3 (g the edge that
  -- takes its header out of stage 1), earliest deadline first, and the entry rides with its header
  -- to the return-lane register at g + 4, from which the free is formed
  WINDOW: false;

  -- design rules, each cleared by one variant run
  WRITE_DELAY: true;
  WORD_CONFLICT: true;
  OLDEST_FIRST: true;
  RETURN_ALIGN: true;
  NP_READY_NEXT_COUNT: true;
  CREDIT_AT_FRONT: true;
  TEST_AND_CLEAR: true;
  FLUSH_YIELDS: true;
  FLUSH_DISARM: true;
  FRONT_IN_ORDER: true;
  SHARE_BOOKED_READ: true;
  SHARE_SAME_SLICE: true;
  SHARE_SAME_DOMAIN: true;
  SHARE_SKIPS_LAST: true;
  EARLY_CLEAR_WAITS: true;
  EARLY_AVOIDS_BOOKED: true;
  REPEAT_SKIPS_LAST: true;
  GRANT_COUNTS: true;
  DEADLINE_FIRST: true;
  ALLOC_AHEAD: true;
  FREE_FROM_LANE: true;

  -- cleared only for a size at which a finished search found no refusal
  REFUSALS: true;

  -- inputs of one slice: nothing, a non-posted request, then completions
  -- (last for each tag or not last for each word, owner by owner; one kind for a bank never written;
  -- last completions from another domain for the first OTHER_DOMAIN_LASTS tags of slice 0;
  -- not-last completions only for the first PART_WORDS words; with MISREAD_HEADERS, a last
  -- completion for bank 1 whose raw function number names slice 0)
  IDLE: 0;
  REQUEST: 1;
  COMPLETIONS: REQUESTERS * (TAGS + WORDS) + SLICES - REQUESTERS;
  FLUSH_NONE: 0;
  FLUSH_FIRST: 1;
  FLUSH_SECOND: 2;

type
  Slice: 0..SLICES-1;
  Tag: 0..TAGS-1;
  Word: 0..WORDS-1;
  Count: 0..TAGS;
  Wait: 0..MAX_WAIT;
  Delay: 1..3;
  Later: 2..5;
  Input: 0..REQUEST + COMPLETIONS + OTHER_DOMAIN_LASTS + MISREAD_HEADERS;
  Flight: 0..IN_FLIGHT;
  Kind: enum { NONE, NP, CPL };

  -- a completion that is not the last of its request is written with the word's first index
  Header: record
    kind: Kind;
    owner: Slice;
    index: Tag;
    last: boolean;
    foreign: boolean;
    misread: boolean;
    seq: boolean;
  end;

  Stage: record
    kind: Kind;
    tag: Tag;
    owner: Slice;
    index: Tag;
    last: boolean;
    foreign: boolean;
    seq: boolean;
    fetched: boolean;
    hit: boolean;
  end;

  Entry: record
    present: boolean;
    owner: Slice;
    index: Tag;
    last: boolean;
    foreign: boolean;
    valid: boolean;
    early: boolean;
  end;

  Free: record
    present: boolean;
    owner: Slice;
    index: Tag;
  end;

  SliceState: record
    west: Header;
    front: Header;
    park: Header;
    wait: Wait;
    stage: array[Later] of Stage;
    lane: array[Delay] of Entry;
    entry: Entry;
    early: Entry;
    free: Free;
    late: array[1..2] of Free;
    crossbar: Free;
    pins: Free;
    busy: array[Tag] of boolean;
    counter: Count;
    last: Tag;
    np_ready: boolean;
    next_seq: boolean;
    exit_seq: boolean;
  end;

  Read: record
    present: boolean;
    slice: Slice;
    index: Tag;
    last: boolean;
    foreign: boolean;
    hit: boolean;
  end;

  Write: record
    present: boolean;
    index: Tag;
  end;

  -- last is worked out from the raw header and used only by a variant
  EarlyRead: record
    present: boolean;
    slice: Slice;
    index: Tag;
    foreign: boolean;
    last: boolean;
    hit: boolean;
  end;

  -- write[0] is the slice's write register, used with the RTL's edges only. With the window, slot[d]
  -- is the read booked at edge c + d, granted holds the reads of the last cycle that have no edge
  -- yet, and made is the read of edge c.
  BankState: record
    valid: array[Tag] of boolean;
    booked: Read;
    slot: array[1..2] of Read;
    granted: array[0..1] of Read;
    made: Read;
    write: array[0..2] of Write;
    clearing: Write;
    early: EarlyRead;
  end;

var
  slice: array[Slice] of SliceState;
  bank: array[Slice] of BankState;
  stale: boolean;
  flush_pending: boolean;
  flush_since: 0..FLUSH_SETTLE - 1;
  flush_cancelled: boolean;
  armed: boolean;
  flush_free_in: 0..3;
  in_flight: 0..SLICES * 7;

function WordOf(t: Tag): Word;
begin
  return t / 2;
end;

-- the arbiter's view of a write; a variant compares entries instead of words
function Collides(write: Tag; read: Tag): boolean;
begin
  if WORD_CONFLICT then
    return WordOf(write) = WordOf(read);
  endif;
  return write = read;
end;

procedure ClearEntry(var e: Entry);
begin
  e.present := false;
  undefine e.owner;
  undefine e.index;
  undefine e.last;
  undefine e.foreign;
  undefine e.valid;
  undefine e.early;
end;

procedure ClearHeader(var h: Header);
begin
  h.kind := NONE;
  undefine h.owner;
  undefine h.index;
  undefine h.last;
  undefine h.foreign;
  undefine h.misread;
  undefine h.seq;
end;

procedure ClearStage(var g: Stage);
begin
  g.kind := NONE;
  undefine g.tag;
  undefine g.owner;
  undefine g.index;
  undefine g.last;
  undefine g.foreign;
  undefine g.seq;
  undefine g.fetched;
  undefine g.hit;
end;

procedure Enter(var g: Stage; h: Header);
begin
  ClearStage(g);
  g.kind := h.kind;
  g.seq := h.seq;
  if h.kind = CPL then
    g.owner := h.owner;
    g.index := h.index;
    g.last := h.last;
    g.foreign := h.foreign;
    if WINDOW then g.fetched := false; endif;
  endif;
end;

procedure Decode(i: Input; var h: Header);
var c: 0..COMPLETIONS + OTHER_DOMAIN_LASTS + MISREAD_HEADERS;
begin
  ClearHeader(h);
  if i = REQUEST then
    h.kind := NP;
  elsif i > REQUEST + COMPLETIONS + OTHER_DOMAIN_LASTS then
    h.kind := CPL;
    h.owner := 1;
    h.index := 0;
    h.last := true;
    h.foreign := false;
    h.misread := true;
  elsif i > REQUEST + COMPLETIONS then
    h.kind := CPL;
    h.owner := 0;
    h.index := i - REQUEST - COMPLETIONS - 1;
    h.last := true;
    h.foreign := true;
    h.misread := false;
  elsif i > REQUEST then
    h.kind := CPL;
    h.foreign := false;
    h.misread := false;
    c := i - REQUEST - 1;
    if c < REQUESTERS * (TAGS + WORDS) then
      h.owner := c / (TAGS + WORDS);
      if c % (TAGS + WORDS) < TAGS then
        h.index := c % (TAGS + WORDS);
        h.last := true;
      else
        h.index := (c % (TAGS + WORDS) - TAGS) * 2;
        h.last := false;
      endif;
    else
      h.owner := REQUESTERS + c - REQUESTERS * (TAGS + WORDS);
      h.index := 0;
      h.last := false;
    endif;
  endif;
end;

procedure ClearRead(var r: Read);
begin
  r.present := false;
  undefine r.slice;
  undefine r.index;
  undefine r.last;
  undefine r.foreign;
  undefine r.hit;
end;

procedure ClearEarly(var r: EarlyRead);
begin
  r.present := false;
  undefine r.slice;
  undefine r.index;
  undefine r.foreign;
  undefine r.last;
  undefine r.hit;
end;

-- the bank that the raw header names
function EarlyOwner(h: Header): Slice;
begin
  if h.misread then return 0; endif;
  return h.owner;
end;

procedure ClearWrite(var w: Write);
begin
  w.present := false;
  undefine w.index;
end;

procedure ClearFree(var f: Free);
begin
  f.present := false;
  undefine f.owner;
  undefine f.index;
end;

function InFlight(): Flight;
var n: 0..SLICES * 7;
begin
  n := 0;
  for s: Slice do
    if slice[s].west.kind != NONE then n := n + 1; endif;
    if slice[s].front.kind != NONE then n := n + 1; endif;
    if slice[s].park.kind != NONE then n := n + 1; endif;
    for g: Later do
      if slice[s].stage[g].kind != NONE then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function Offered(i: Input): 0..1;
begin
  if i > IDLE then return 1; else return 0; endif;
end;

-- only the first REQUESTERS slices issue requests, so only their banks are ever written
function Offerable(s: Slice; i: Input): boolean;
begin
  if i = REQUEST then
    return s < REQUESTERS & slice[s].np_ready;
  elsif i > REQUEST + COMPLETIONS + OTHER_DOMAIN_LASTS then
    return true;
  elsif i > REQUEST + COMPLETIONS then
    return s >= REQUESTERS | REQUESTER_READS;
  elsif i > REQUEST + REQUESTERS * (TAGS + WORDS) then
    return IDLE_BANK_READS;
  elsif i > REQUEST then
    if (i - REQUEST - 1) % (TAGS + WORDS) >= TAGS + PART_WORDS then return false; endif;
    return s >= REQUESTERS | REQUESTER_READS;
  endif;
  return true;
end;

function FreeTags(s: Slice): Count;
var n: Count;
begin
  n := 0;
  for t: Tag do
    if !slice[s].busy[t] then n := n + 1; endif;
  endfor;
  return n;
end;

-- credits taken by requests that have no tag bit yet
function Reserved(s: Slice): 0..2;
var n: 0..2;
begin
  n := 0;
  if slice[s].front.kind = NP then n := n + 1; endif;
  if slice[s].stage[2].kind = NP then n := n + 1; endif;
  return n;
end;

-- a last completion whose read hit, on its way to its free
function Carries(e: Entry; o: Slice; t: Tag): boolean;
begin
  if CLEAR_AFTER_READ & e.present then
    return e.owner = o & e.index = t & e.last & e.valid;
  endif;
  return false;
end;

-- with the window, a last completion whose read hit rides with its header until the free
function Rides(g: Stage; o: Slice; t: Tag): boolean;
begin
  if WINDOW & g.kind = CPL then
    if g.fetched then
      return g.last & g.hit & g.owner = o & g.index = t;
    endif;
  endif;
  return false;
end;

function Frees(f: Free; o: Slice; t: Tag): boolean;
begin
  if f.present then
    return f.owner = o & f.index = t;
  endif;
  return false;
end;

-- a last completion's hit or free between its read and the owner's bitmap
function Freeing(o: Slice; t: Tag): boolean;
begin
  for s: Slice do
    for d: Delay do
      if Carries(slice[s].lane[d], o, t) then return true; endif;
    endfor;
    if Carries(slice[s].entry, o, t) | Carries(slice[s].early, o, t) then return true; endif;
    for g: Later do
      if Rides(slice[s].stage[g], o, t) then return true; endif;
    endfor;
    if Frees(slice[s].free, o, t) | Frees(slice[s].crossbar, o, t) | Frees(slice[s].pins, o, t) then
      return true;
    endif;
    if Frees(slice[s].late[1], o, t) | Frees(slice[s].late[2], o, t) then return true; endif;
  endfor;
  return false;
end;

-- every place that can hold a tag between allocation and its free
-- (with the RTL's clear, a read that hits in a last completion takes over from the valid bit)
function Holders(o: Slice; t: Tag): 0..24;
var n: 0..24;
begin
  n := 0;
  for g: 3..4 do
    if slice[o].stage[g].kind = NP then
      if slice[o].stage[g].tag = t then n := n + 1; endif;
    endif;
  endfor;
  for w: 0..2 do
    if bank[o].write[w].present then
      if bank[o].write[w].index = t then n := n + 1; endif;
    endif;
  endfor;
  if bank[o].valid[t] then
    if !(CLEAR_AFTER_READ & bank[o].clearing.present) then
      n := n + 1;
    elsif bank[o].clearing.index != t then
      n := n + 1;
    endif;
  endif;
  for s: Slice do
    for d: Delay do
      if Carries(slice[s].lane[d], o, t) then n := n + 1; endif;
    endfor;
    if Carries(slice[s].entry, o, t) then n := n + 1; endif;
    if Carries(slice[s].early, o, t) then n := n + 1; endif;
    for g: Later do
      if Rides(slice[s].stage[g], o, t) then n := n + 1; endif;
    endfor;
  endfor;
  if stale & o = 0 & t = 0 then n := n + 1; endif;
  for s: Slice do
    if Frees(slice[s].free, o, t) then n := n + 1; endif;
    if Frees(slice[s].crossbar, o, t) then n := n + 1; endif;
    if Frees(slice[s].pins, o, t) then n := n + 1; endif;
    for l: 1..2 do
      if Frees(slice[s].late[l], o, t) then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

-- a write lands on the word of t at edge c + d, as the band sees it in cycle c from W2, W1, the
-- slice's write register and the stage-4 request's tag, whether or not that request goes out.
-- Without the allocated index sent ahead, the band places a read with what W1 and W2 held at its
-- grant, which misses the writes that land at the last two edges of its window.
function Lands(b: BankState; np: Stage; d: 1..4; t: Tag; booking: boolean): boolean;
begin
  if !ALLOC_AHEAD & (d > 2 | booking & d = 2) then
    return false;
  endif;
  if d = 1 then
    if b.write[2].present then return Collides(b.write[2].index, t); endif;
  elsif d = 2 then
    if b.write[1].present then return Collides(b.write[1].index, t); endif;
  elsif d = 3 then
    if b.write[0].present then return Collides(b.write[0].index, t); endif;
  elsif np.kind = NP then
    return Collides(np.tag, t);
  endif;
  return false;
end;

-- a due read that the header may join: same slice, index and domain, and no last completion in it
function Joins(r: Read; s: Slice; h: Header): boolean;
begin
  if !r.present then return false; endif;
  if r.last & SHARE_SKIPS_LAST then return false; endif;
  return r.slice = s & r.index = h.index & r.foreign = h.foreign;
end;

function SameIndex(r: Read; t: Tag): boolean;
begin
  if !r.present then return false; endif;
  return r.index = t;
end;

-- an entry read from bank b for index t is on its way to a slice
function EntryInFlight(b: Slice; t: Tag): boolean;
begin
  for x: Slice do
    for d: Delay do
      if slice[x].lane[d].present then
        if slice[x].lane[d].owner = b & slice[x].lane[d].index = t then return true; endif;
      endif;
    endfor;
    if WINDOW then
      for g: Later do
        if slice[x].stage[g].kind = CPL then
          if slice[x].stage[g].fetched & slice[x].stage[g].owner = b & slice[x].stage[g].index = t then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

startstate "reset"
begin
  assert !RTL_FLUSH | RTL_EDGES & CLEAR_AFTER_READ "the RTL's flush is modelled with the RTL's edges and clear only";
  assert !WINDOW | RTL_EDGES & CLEAR_AFTER_READ & !EARLY_SLOT & FRONT_IN_ORDER
    "the read window is modelled with the RTL's edges and clear, and without the early slot";
  for s: Slice do
    ClearHeader(slice[s].west);
    ClearHeader(slice[s].front);
    ClearHeader(slice[s].park);
    slice[s].wait := 0;
    for g: Later do ClearStage(slice[s].stage[g]); endfor;
    for d: Delay do ClearEntry(slice[s].lane[d]); endfor;
    ClearEntry(slice[s].entry);
    ClearEntry(slice[s].early);
    ClearFree(slice[s].free);
    for l: 1..2 do ClearFree(slice[s].late[l]); endfor;
    ClearFree(slice[s].crossbar);
    ClearFree(slice[s].pins);
    for t: Tag do slice[s].busy[t] := false; endfor;
    slice[s].counter := TAGS;
    slice[s].last := TAGS - 1;
    slice[s].np_ready := true;
    slice[s].next_seq := false;
    slice[s].exit_seq := false;
    for t: Tag do bank[s].valid[t] := false; endfor;
    ClearRead(bank[s].booked);
    for d: 1..2 do ClearRead(bank[s].slot[d]); endfor;
    for r: 0..1 do ClearRead(bank[s].granted[r]); endfor;
    ClearRead(bank[s].made);
    for w: 0..2 do ClearWrite(bank[s].write[w]); endfor;
    ClearWrite(bank[s].clearing);
    ClearEarly(bank[s].early);
  endfor;
  stale := false;
  flush_pending := false;
  flush_since := 0;
  flush_cancelled := false;
  armed := false;
  flush_free_in := 0;
  in_flight := 0;
end;

-- both west port registers ask one bank for its early read
function EarlyContest(): boolean;
begin
  if !EARLY_SLOT | slice[0].west.kind != CPL | slice[1].west.kind != CPL then
    return false;
  endif;
  return EarlyOwner(slice[0].west) = EarlyOwner(slice[1].west);
end;

-- both stage-1 completions ask one bank and neither was refused longer
function ReadContest(): boolean;
begin
  if slice[0].front.kind != CPL | slice[1].front.kind != CPL then
    return false;
  endif;
  return slice[0].front.owner = slice[1].front.owner & (slice[0].wait = slice[1].wait | !OLDEST_FIRST);
end;

-- early_first stands for the rotating order of early requests, and rotate for that of the window's
-- read requests, which the model leaves free. Each takes one value without its rule, as flush does
-- without flush commands, since every further value multiplies the guards tried per state.
ruleset in0: Input; in1: Input; cross0: boolean; flush: 0..(FLUSH_COMMANDS ? 2 : 0);
        early_first: 0..(EARLY_SLOT ? 1 : 0);
        rotate: 0..(WINDOW ? 1 : 0) do
  rule "clock edge"
    Offerable(0, in0) & Offerable(1, in1)
    & (early_first = 0 | EarlyContest())
    & (rotate = 0 | ReadContest())
    & (!cross0 | slice[0].stage[4].kind = NP)
    & (flush = FLUSH_NONE | FLUSH_COMMANDS)
    & (flush != FLUSH_FIRST
       | RTL_FLUSH & !flush_pending & flush_free_in = 0
       | !RTL_FLUSH & bank[0].valid[0])
    & (flush != FLUSH_SECOND
       | RTL_FLUSH & flush_pending & flush_since = FLUSH_SETTLE - 1
       | !RTL_FLUSH & stale)
    & in_flight + Offered(in0) + Offered(in1) <= IN_FLIGHT
  ==>
  var was: array[Slice] of SliceState;
      was_bank: array[Slice] of BankState;
      input: array[Slice] of Input;
      cross: array[Slice] of boolean;
      refused: array[Slice] of boolean;
      advance: array[Slice] of boolean;
      from_park: array[Slice] of boolean;
      reader: Header;
      grant_now: array[Slice] of Read;
      grant_next: array[Slice] of Read;
      shared: array[Slice] of array[Slice] of Read;
      sharing: boolean;
      read: Read;
      reads: array[Slice] of Read;
      depth: array[Slice] of Delay;
      hit: boolean;
      read_lasts: array[Slice] of boolean;
      missed: boolean;
      order: array[0..1] of Slice;
      s: Slice;
      k: Slice;
      t: Tag;
      d: Delay;
      a_free: boolean;
      b_free: boolean;
      found: boolean;
      lands: 0..SLICES;
      changed: Count;
      cleared: boolean;
      returns: array[Slice] of 0..SLICES;
      landing: array[Slice] of Free;
      flush_clears: boolean;
      flush_frees: boolean;
      disarm: boolean;
      served: array[Slice] of boolean;
      asking: array[Slice] of boolean;
      early_now: array[Slice] of EarlyRead;
      repeat_now: array[Slice] of EarlyRead;
      early_clears: array[Slice] of boolean;
      early_free: boolean;
      early_booked: boolean;
      writing: boolean;
      written: Word;
      new_header: Header;
      fresh: array[Slice] of array[0..1] of Read;
      rank: array[Slice] of 0..SLICES;
      waiting: 0..2;
      usable: 0..4;
      blocked: boolean;
      joined: boolean;
      early_fetch: array[Slice] of boolean;
      early_hit: array[Slice] of boolean;
      join_clears: array[Slice] of boolean;
      edge_read: array[Slice] of Read;
      next_slot: array[1..2] of Read;
      next_granted: array[0..1] of Read;
      placed: 0..2;
      pending: Read;
      window_shares: boolean;
      window_last_joins: boolean;
      window_early_share: boolean;
      window_order_refusal: boolean;
      window_count_refusal: boolean;
      window_last_edge: boolean;
      repeat_found: boolean;
      window_miss: boolean;
  begin
    was := slice;
    was_bank := bank;

    -- flush edges: the clear at A + 2, and the free at B + 3 if the allocator is still armed
    -- (a pick is seen one edge later from the stage-3 tag register, so a pick at B + 2 stops the free)
    if RTL_FLUSH then
      flush_clears := flush_pending & flush_since = 1;
      disarm := FLUSH_DISARM & armed & was[0].stage[3].kind = NP;
      if disarm then disarm := was[0].stage[3].tag = 0; endif;
      flush_frees := flush_free_in = 1 & armed & !disarm;
    else
      flush_clears := flush = FLUSH_FIRST;
      disarm := false;
      flush_frees := flush = FLUSH_SECOND;
    endif;
    input[0] := in0;
    input[1] := in1;
    cross[0] := cross0;
    cross[1] := false;

    -- the early read of the last edge serves the stage-1 completion that has its fields
    for x: Slice do
      served[x] := false;
      if EARLY_SLOT & was[x].front.kind = CPL then
        k := was[x].front.owner;
        if was_bank[k].early.present & !was[x].front.misread then
          served[x] := was_bank[k].early.slice = x
                     & was_bank[k].early.index = was[x].front.index
                     & was_bank[k].early.foreign = was[x].front.foreign;
        endif;
      endif;
    endfor;

    -- read arbiter, oldest refused request first
    for x: Slice do
      asking[x] := false;
      refused[x] := false;
      from_park[x] := false;
      ClearRead(grant_now[x]);
      ClearRead(grant_next[x]);
      for y: Slice do ClearRead(shared[x][y]); endfor;
      for r2: 0..1 do ClearRead(fresh[x][r2]); endfor;
      rank[x] := 0;
      early_fetch[x] := false;
      early_hit[x] := false;
      join_clears[x] := false;
      ClearRead(edge_read[x]);
    endfor;
    window_shares := false;
    window_last_joins := false;
    window_early_share := false;
    window_order_refusal := false;
    window_count_refusal := false;
    window_last_edge := false;
    if OLDEST_FIRST & was[1].wait > was[0].wait | rotate = 1 then
      order[0] := 1;
      order[1] := 0;
    else
      order[0] := 0;
      order[1] := 1;
    endif;
    for n: 0..1 do
      s := order[n];
      reader := was[s].front;
      if !FRONT_IN_ORDER & was[s].park.kind = CPL & was[s].front.kind = NONE then
        reader := was[s].park;
        from_park[s] := true;
      endif;
      if WINDOW & reader.kind = CPL then
        k := reader.owner;
        asking[k] := true;

        -- a read of this index that is still due is joined or waited for, as is a request of this
        -- index ahead in this cycle
        blocked := false;
        joined := false;
        for d2: 1..2 do
          if SameIndex(bank[k].slot[d2], reader.index) & !joined & !blocked then
            if Joins(bank[k].slot[d2], s, reader) then
              joined := true;
              bank[k].slot[d2].last := bank[k].slot[d2].last | reader.last;
            else
              blocked := true;
            endif;
          endif;
        endfor;
        for r2: 0..1 do
          if SameIndex(bank[k].granted[r2], reader.index) & !joined & !blocked then
            if Joins(bank[k].granted[r2], s, reader) then
              joined := true;
              bank[k].granted[r2].last := bank[k].granted[r2].last | reader.last;
            else
              blocked := true;
            endif;
          endif;
        endfor;
        for r2: 0..1 do
          if SameIndex(fresh[k][r2], reader.index) then blocked := true; endif;
        endfor;
        if n = 1 & !blocked & !joined then
          if was[order[0]].front.kind = CPL then
            if was[order[0]].front.owner = k & was[order[0]].front.index = reader.index then
              blocked := true;
            endif;
          endif;
        endif;
        window_order_refusal := window_order_refusal | blocked;

        -- otherwise the read of the edge before (g - 1) is joined, and its result is taken at once
        if !blocked & !joined & Joins(bank[k].made, s, reader) then
          joined := true;
          window_early_share := true;
          early_fetch[s] := true;
          early_hit[s] := bank[k].made.hit;
          if reader.last then
            bank[k].made.last := true;
            join_clears[k] := bank[k].made.hit;
          endif;
        endif;
        window_shares := window_shares | joined;
        window_last_joins := window_last_joins | joined & reader.last;

        -- a new read is granted while the usable edges of c + 1 to c + 4 exceed the reads granted
        -- last cycle that still wait plus its rank
        if blocked then
          refused[s] := true;
          rank[k] := rank[k] + 1;
        elsif !joined then
          usable := 0;
          for d2: 1..4 do
            if !Lands(was_bank[k], was[k].stage[4], d2, reader.index, false) then
              if d2 > 2 then
                usable := usable + 1;
              elsif !was_bank[k].slot[d2].present then
                usable := usable + 1;
              endif;
            endif;
          endfor;
          waiting := 0;
          for r2: 0..1 do
            if bank[k].granted[r2].present then waiting := waiting + 1; endif;
          endfor;
          if usable > waiting + rank[k] | !GRANT_COUNTS then
            placed := 0;
            if fresh[k][0].present then placed := 1; endif;
            fresh[k][placed].present := true;
            fresh[k][placed].slice := s;
            fresh[k][placed].index := reader.index;
            fresh[k][placed].last := reader.last;
            fresh[k][placed].foreign := reader.foreign;
          else
            refused[s] := true;
            window_count_refusal := true;
          endif;
          rank[k] := rank[k] + 1;
        endif;
      elsif reader.kind = CPL & !served[s] then
        k := reader.owner;
        asking[k] := true;

        -- the next completion of a booked tag from the booking slice shares its slot-B read
        sharing := false;
        if SHARE_BOOKED_READ & was_bank[k].booked.present then
          if (was_bank[k].booked.slice = s | !SHARE_SAME_SLICE)
             & was_bank[k].booked.index = reader.index
             & (was_bank[k].booked.foreign = reader.foreign | !SHARE_SAME_DOMAIN)
             & (!was_bank[k].booked.last | !SHARE_SKIPS_LAST) then
            sharing := true;
          endif;
        endif;

        a_free := !was_bank[k].booked.present & !grant_now[k].present;
        b_free := !grant_next[k].present;
        if WRITE_DELAY then
          if was_bank[k].write[2].present then
            if Collides(was_bank[k].write[2].index, reader.index) then a_free := false; endif;
          endif;
          if was_bank[k].write[1].present then
            if Collides(was_bank[k].write[1].index, reader.index) then b_free := false; endif;
          endif;
        else
          -- without the write registers only this cycle's write is known
          if was[k].stage[4].kind = NP & cross[k] then
            if Collides(was[k].stage[4].tag, reader.index) then a_free := false; endif;
          endif;
        endif;
        if sharing then
          shared[k][s].present := true;
          shared[k][s].slice := s;
          shared[k][s].index := reader.index;
          shared[k][s].last := reader.last;
          shared[k][s].foreign := reader.foreign;
        elsif a_free then
          grant_now[k].present := true;
          grant_now[k].slice := s;
          grant_now[k].index := reader.index;
          grant_now[k].last := reader.last;
          grant_now[k].foreign := reader.foreign;
        elsif b_free then
          grant_next[k].present := true;
          grant_next[k].slice := s;
          grant_next[k].index := reader.index;
          grant_next[k].last := reader.last;
          grant_next[k].foreign := reader.foreign;
        else
          refused[s] := true;
        endif;
      endif;
    endfor;

    -- early reads take an edge that no stage-1 request, booked read or write of the word uses
    for x: Slice do ClearEarly(early_now[x]); endfor;
    early_booked := false;
    for n: 0..1 do
      if n = 0 then s := early_first; else s := 1 - early_first; endif;
      if EARLY_SLOT & was[s].west.kind = CPL then
        k := EarlyOwner(was[s].west);
        early_free := !early_now[k].present & !asking[k];
        if EARLY_AVOIDS_BOOKED & was_bank[k].booked.present then early_free := false; endif;
        if was_bank[k].write[2].present then
          if Collides(was_bank[k].write[2].index, was[s].west.index) then early_free := false; endif;
        endif;
        if !asking[k] & !early_now[k].present & was_bank[k].booked.present then
          early_booked := true;
        endif;
        if early_free then
          early_now[k].present := true;
          early_now[k].slice := s;
          early_now[k].index := was[s].west.index;
          early_now[k].foreign := was[s].west.foreign;
          early_now[k].last := was[s].west.last;
        endif;
      endif;
    endfor;

    cover "early request meets an edge booked by slot B" !EARLY_SLOT | early_booked;

    -- the slice's next header for the entry of a slot-A read takes that read as its early read
    -- (after a last completion it must see the clear, so it reads again)
    for b: Slice do
      ClearEarly(repeat_now[b]);
      if EARLY_REPEAT & grant_now[b].present then
        s := grant_now[b].slice;
        if was[s].west.kind = CPL & (!grant_now[b].last | !REPEAT_SKIPS_LAST) then
          if EarlyOwner(was[s].west) = b & was[s].west.index = grant_now[b].index
             & was[s].west.foreign = grant_now[b].foreign then
            repeat_now[b].present := true;
            repeat_now[b].slice := s;
            repeat_now[b].index := was[s].west.index;
            repeat_now[b].foreign := was[s].west.foreign;
            repeat_now[b].last := was[s].west.last;
          endif;
        endif;
      endif;
    endfor;
    cover "completion read at edge 3" WINDOW | exists b: Slice do grant_next[b].present end;
    cover "completion refused" !REFUSALS | exists x: Slice do refused[x] end;
    cover "completion shares a booked read"
      WINDOW | !SHARE_BOOKED_READ | PART_WORDS = 0 | exists b: Slice do exists x: Slice do shared[b][x].present end end;
    cover "last completion shares a booked read"
      WINDOW | !SHARE_BOOKED_READ | PART_WORDS = 0 | exists b: Slice do exists x: Slice do
        shared[b][x].present & shared[b][x].last
      end end;
    cover "first flush step at the edge of a shared read of the tag"
      WINDOW | !SHARE_BOOKED_READ | PART_WORDS = 0 | !FLUSH_COMMANDS
      | flush_clears & was_bank[0].booked.present & was_bank[0].booked.index = 0
        & exists x: Slice do shared[0][x].present end;

    -- Window placement gives edge c + 1 to the booked read, else to the reads granted last cycle,
    -- else to this cycle's, each in rank order. Last cycle's other reads are booked at the earliest
    -- usable edges of c + 2 and c + 3, and this cycle's others wait a cycle.
    if WINDOW then
      for b: Slice do
        next_slot[1] := bank[b].slot[2];
        ClearRead(next_slot[2]);
        if bank[b].slot[1].present then edge_read[b] := bank[b].slot[1]; endif;
        for r2: 0..1 do
          pending := bank[b].granted[r2];
          if pending.present then
            -- a variant leaves edge c + 1 to this cycle's requests and only books last cycle's reads
            if !edge_read[b].present & DEADLINE_FIRST & !Lands(was_bank[b], was[b].stage[4], 1, pending.index, true) then
              edge_read[b] := pending;
            elsif !next_slot[1].present & !Lands(was_bank[b], was[b].stage[4], 2, pending.index, true) then
              next_slot[1] := pending;
            else
              assert !next_slot[2].present & !Lands(was_bank[b], was[b].stage[4], 3, pending.index, true)
                "bank read after its deadline";
              next_slot[2] := pending;
              window_last_edge := true;
            endif;
          endif;
        endfor;
        placed := 0;
        for r2: 0..1 do ClearRead(next_granted[r2]); endfor;
        for r2: 0..1 do
          pending := fresh[b][r2];
          if pending.present then
            if !edge_read[b].present & !Lands(was_bank[b], was[b].stage[4], 1, pending.index, true) then
              edge_read[b] := pending;
            else
              next_granted[placed] := pending;
              placed := placed + 1;
            endif;
          endif;
        endfor;
        bank[b].slot[1] := next_slot[1];
        bank[b].slot[2] := next_slot[2];
        bank[b].granted := next_granted;
      endfor;
    endif;
    -- with completions on one slice only, no two reads of a bank are granted in one cycle
    cover "read booked at the last edge of its window" !WINDOW | !REQUESTER_READS | window_last_edge;
    cover "completion joins a due read" !WINDOW | PART_WORDS = 0 | window_shares;
    cover "last completion joins a due read" !WINDOW | PART_WORDS = 0 | window_last_joins;
    cover "completion joins the read of the edge before" !WINDOW | PART_WORDS = 0 | window_early_share;
    cover "completion refused behind a due read of its tag" !WINDOW | window_order_refusal;
    -- at two tags the read order leaves a request at most one other due read of its bank, and at
    -- most two writes land in its four edges, so the count never refuses
    cover "completion refused by the count" !WINDOW | !REFUSALS | TAGS = 2 | window_count_refusal;
    cover "two reads granted for one bank in one cycle" !WINDOW | !REQUESTER_READS | exists b: Slice do fresh[b][1].present end;

    -- bank reads at this edge
    for x: Slice do
      for d2: Delay do slice[x].lane[d2] := was[x].lane[d2]; endfor;
    endfor;
    for x: Slice do
      ClearEntry(slice[x].entry);
      ClearEntry(slice[x].early);
      if was[x].early.present then
        slice[x].entry := was[x].early;
      endif;
      if was[x].lane[1].present then
        slice[x].entry := was[x].lane[1];
        if !RETURN_ALIGN then
          if was[x].lane[1].early then
            slice[x].early := was[x].lane[1];
            if was[x].early.present then
              slice[x].entry := was[x].early;
            else
              ClearEntry(slice[x].entry);
            endif;
          endif;
        endif;
      endif;
      slice[x].lane[1] := was[x].lane[2];
      slice[x].lane[2] := was[x].lane[3];
      ClearEntry(slice[x].lane[3]);
    endfor;
    for x: Slice do returns[x] := 0; endfor;

    -- a served completion takes the slot-A return path, and a served last one that hit clears the
    -- valid bit now; a read that serves nothing returns and clears nothing
    for b: Slice do
      early_clears[b] := false;
      if was_bank[b].early.present then
        s := was_bank[b].early.slice;
        if served[s] & was[s].front.owner = b then
          if RETURN_ALIGN then d := 3; else d := 2; endif;
          assert !slice[s].lane[d].present "two entries need one return lane in one cycle";
          returns[s] := returns[s] + 1;
          slice[s].lane[d].present := true;
          slice[s].lane[d].owner := b;
          slice[s].lane[d].index := was[s].front.index;
          slice[s].lane[d].last := was[s].front.last;
          slice[s].lane[d].foreign := was[s].front.foreign;
          slice[s].lane[d].valid := was_bank[b].early.hit;
          if !RETURN_ALIGN then slice[s].lane[d].early := true; endif;
          early_clears[b] := CLEAR_AFTER_READ & was[s].front.last & was_bank[b].early.hit;
        endif;
        if !EARLY_CLEAR_WAITS then
          early_clears[b] := CLEAR_AFTER_READ & was_bank[b].early.last & was_bank[b].early.hit;
        endif;
      endif;
    endfor;
    cover "completion served by an early read" !EARLY_SLOT | exists x: Slice do served[x] end;
    cover "last completion served by an early read clears its tag"
      !EARLY_SLOT | exists b: Slice do early_clears[b] end;
    cover "early read serves nothing"
      !EARLY_SLOT | MISREAD_HEADERS = 0 & !IDLE_BANK_READS | exists b: Slice do
        was_bank[b].early.present & !served[was_bank[b].early.slice]
      end;

    for b: Slice do
      ClearRead(read);
      d := 2;
      if WINDOW then
        read := edge_read[b];
      elsif was_bank[b].booked.present then
        read := was_bank[b].booked;
        d := 2;
      elsif grant_now[b].present then
        read := grant_now[b];
        if RETURN_ALIGN then d := 3; else d := 2; endif;
      endif;
      reads[b] := read;
      depth[b] := d;
      read_lasts[b] := WINDOW & read.present & read.last;
      if early_now[b].present then
        assert !read.present "two reads of one bank at one edge";
        if was_bank[b].write[2].present then
          assert WordOf(was_bank[b].write[2].index) != WordOf(early_now[b].index)
            "bank read and write hit one word at one edge";
        endif;
      endif;
      if read.present then
        writing := false;
        if WRITE_DELAY then
          if was_bank[b].write[2].present then
            writing := true;
            written := WordOf(was_bank[b].write[2].index);
          endif;
        elsif was[b].stage[4].kind = NP & cross[b] then
          writing := true;
          written := WordOf(was[b].stage[4].tag);
        endif;
        if writing then
          assert written != WordOf(read.index) "bank read and write hit one word at one edge";
        endif;
        cover "bank reads one word at the edge that writes the other" WORDS = 1 | writing;
      endif;
      if read.present & !WINDOW then
        assert !slice[read.slice].lane[d].present "two entries need one return lane in one cycle";
        returns[read.slice] := returns[read.slice] + 1;
        slice[read.slice].lane[d].present := true;
        slice[read.slice].lane[d].owner := b;
        slice[read.slice].lane[d].index := read.index;
        slice[read.slice].lane[d].last := read.last;
        slice[read.slice].lane[d].foreign := read.foreign;
        hit := was_bank[b].valid[read.index] & !read.foreign;
        slice[read.slice].lane[d].valid := hit;
        if !RETURN_ALIGN then
          -- variant: data read at edge 2 waits in a register of the slice instead
          slice[read.slice].lane[d].early := !was_bank[b].booked.present;
        endif;
        read_lasts[b] := read.last;

        -- a sharer takes the same read on the slot-A path of the booked request's slice, with the
        -- hit of the booked request's domain and its own last flag
        for y: Slice do
          if shared[b][y].present then
            if RETURN_ALIGN then d := 3; else d := 2; endif;
            assert !slice[read.slice].lane[d].present "two entries need one return lane in one cycle";
            returns[read.slice] := returns[read.slice] + 1;
            slice[read.slice].lane[d].present := true;
            slice[read.slice].lane[d].owner := b;
            slice[read.slice].lane[d].index := shared[b][y].index;
            slice[read.slice].lane[d].last := shared[b][y].last;
            slice[read.slice].lane[d].foreign := shared[b][y].foreign;
            slice[read.slice].lane[d].valid := hit;
            if !RETURN_ALIGN then
              slice[read.slice].lane[d].early := true;
            endif;
            read_lasts[b] := read_lasts[b] | shared[b][y].last;
          endif;
        endfor;
      endif;
      bank[b].booked := grant_next[b];
    endfor;
    cover "entries read at edges 2 and 3 return to one slice"
      WINDOW | !IDLE_BANK_READS | exists x: Slice do returns[x] = 2 end;

    -- the entry lands with its completion at edge 5 (with the window it rides with the header)
    for x: Slice do
      if WINDOW then
        if was[x].stage[5].kind = CPL then
          assert was[x].stage[5].fetched "bank read after its deadline";
          assert !(was[x].stage[5].foreign & was[x].stage[5].hit) "completion from another domain found its entry";
        endif;
      elsif slice[x].entry.present then
        assert was[x].stage[4].kind = CPL "entry reached the slice without its completion";
        assert slice[x].entry.owner = was[x].stage[4].owner
             & slice[x].entry.index = was[x].stage[4].index
             & slice[x].entry.last = was[x].stage[4].last
             & slice[x].entry.foreign = was[x].stage[4].foreign "entry reached the slice with another completion";
        assert !(slice[x].entry.foreign & slice[x].entry.valid) "completion from another domain found its entry";
      else
        assert was[x].stage[4].kind != CPL "completion reached stage 5 without its entry";
      endif;
    endfor;

    -- frees on their way to the owner's bitmap (a free formed after the parity check passes two
    -- more registers first)
    for x: Slice do
      if RTL_EDGES then
        landing[x] := was[x].pins;
        slice[x].pins := was[x].crossbar;
        if FREE_FROM_LANE then
          slice[x].crossbar := was[x].free;
        else
          slice[x].crossbar := was[x].late[2];
          slice[x].late[2] := was[x].late[1];
          slice[x].late[1] := was[x].free;
        endif;
      else
        landing[x] := was[x].free;
      endif;
    endfor;

    -- last completions in stage 5 clear the valid bit and send a free. With the window the free is
    -- formed from the return-lane register that the header's entry enters as it leaves stage 5.
    repeat_found := false;
    window_miss := false;
    for x: Slice do
      ClearFree(slice[x].free);
      if WINDOW then
        if was[x].stage[5].kind = CPL then
          if was[x].stage[5].last & !was[x].stage[5].hit & !was[x].stage[5].foreign then
            window_miss := window_miss | was[was[x].stage[5].owner].busy[was[x].stage[5].index];
          endif;
          if was[x].stage[5].last & was[x].stage[5].hit then
            slice[x].free.present := true;
            slice[x].free.owner := was[x].stage[5].owner;
            slice[x].free.index := was[x].stage[5].index;
          endif;
        endif;
      elsif was[x].entry.present then
        if was[x].entry.last & was[x].entry.valid then
          k := was[x].entry.owner;
          t := was[x].entry.index;
          repeat_found := repeat_found | CLEAR_AFTER_READ | !bank[k].valid[t];
          if CLEAR_AFTER_READ then
            slice[x].free.present := true;
            slice[x].free.owner := k;
            slice[x].free.index := t;
          elsif bank[k].valid[t] | !TEST_AND_CLEAR then
            bank[k].valid[t] := false;
            slice[x].free.present := true;
            slice[x].free.owner := k;
            slice[x].free.index := t;
          endif;
        endif;
      endif;
    endfor;
    cover "repeated last completion finds the valid bit clear" WINDOW | repeat_found;
    cover "last completion misses while its tag is busy" !WINDOW | window_miss;

    -- with the RTL's clear, the clear of the last edge's read lands first
    for b: Slice do
      if was_bank[b].clearing.present then
        bank[b].valid[was_bank[b].clearing.index] := false;
      endif;
      if early_clears[b] then
        bank[b].valid[was_bank[b].early.index] := false;
      endif;
      if join_clears[b] then
        bank[b].valid[was_bank[b].made.index] := false;
      endif;
    endfor;

    -- management flush of tag 0 in slice 0
    cover "first flush step meets a completion clearing the tag"
      !FLUSH_COMMANDS | flush_clears & was_bank[0].valid[0] & !bank[0].valid[0];
    cover "first flush step clears a live entry" !RTL_FLUSH | flush_clears & bank[0].valid[0];
    if flush_clears & RTL_FLUSH then
      -- the flush holds the tag of a live entry that it clears
      if bank[0].valid[0] then
        bank[0].valid[0] := false;
        stale := true;
      endif;
    elsif flush_clears then
      if FLUSH_YIELDS then
        cleared := bank[0].valid[0];
      else
        cleared := was_bank[0].valid[0];
      endif;
      if cleared then
        bank[0].valid[0] := false;
        stale := true;
      endif;
    endif;

    -- with the RTL's clear, a read's hit is taken after the clears of its edge, and a last read
    -- that hits clears the bit at the next edge
    missed := false;
    for b: Slice do
      ClearWrite(bank[b].clearing);
      ClearRead(bank[b].made);
      if CLEAR_AFTER_READ & reads[b].present then
        hit := bank[b].valid[reads[b].index] & !reads[b].foreign;
        if read_lasts[b] & !hit & was_bank[b].clearing.present then
          if was_bank[b].clearing.index = reads[b].index then missed := true; endif;
        endif;
        if WINDOW then
          bank[b].made := reads[b];
          bank[b].made.hit := hit;
        else
          slice[reads[b].slice].lane[depth[b]].valid := hit;
          if RETURN_ALIGN then d := 3; else d := 2; endif;
          for y: Slice do
            if shared[b][y].present then
              slice[reads[b].slice].lane[d].valid := hit;
            endif;
          endfor;
        endif;
        if read_lasts[b] & hit then
          bank[b].clearing.present := true;
          bank[b].clearing.index := reads[b].index;
        endif;
      endif;
    endfor;
    cover "last completion reads its tag at the edge that the clear of another lands"
      !CLEAR_AFTER_READ | missed;

    -- an early read takes its hit after the clears of its edge, as slot A does
    for b: Slice do
      bank[b].early := early_now[b];
      if repeat_now[b].present then bank[b].early := repeat_now[b]; endif;
      if bank[b].early.present then
        bank[b].early.hit := bank[b].valid[bank[b].early.index] & !bank[b].early.foreign;
      endif;
    endfor;
    cover "slot-A read repeated for a last completion that finds its entry"
      !EARLY_REPEAT | PART_WORDS = 0 | exists b: Slice do
        repeat_now[b].present & repeat_now[b].last & bank[b].early.hit
        & !was[repeat_now[b].slice].west.misread
      end;

    -- bitmaps: crossbar frees, local release, flush free, then allocation
    for o: Slice do
      lands := 0;
      changed := 0;
      for x: Slice do
        if landing[x].present then
          if landing[x].owner = o then
            lands := lands + 1;
            if slice[o].busy[landing[x].index] then
              slice[o].busy[landing[x].index] := false;
              changed := changed + 1;
            endif;
          endif;
        endif;
      endfor;
      assert lands <= FREE_PORTS "more crossbar frees than free ports";
      cover "two crossbar frees reach one bitmap" !REQUESTER_READS | lands = 2;
      if was[o].stage[4].kind = NP & !cross[o] then
        if slice[o].busy[was[o].stage[4].tag] then
          slice[o].busy[was[o].stage[4].tag] := false;
          changed := changed + 1;
        endif;
      endif;
      cover "crossbar free and local release in one cycle"
        NP_MARGIN >= TAGS | lands > 0 & was[o].stage[4].kind = NP & !cross[o];
      cover "flush free returns a busy tag" !RTL_FLUSH | flush_frees & o = 0 & slice[0].busy[0];
      if flush_frees & o = 0 then
        stale := false;
        if slice[0].busy[0] then
          slice[0].busy[0] := false;
          changed := changed + 1;
        endif;
      endif;

      -- only bits that change from busy to free count
      slice[o].counter := slice[o].counter + changed;

      -- round robin over the registered bitmap
      if was[o].stage[2].kind = NP then
        t := was[o].last;
        found := false;
        for n: Tag do
          if !found then
            if t = TAGS - 1 then t := 0; else t := t + 1; endif;
            if !was[o].busy[t] then found := true; endif;
          endif;
        endfor;
        assert found "allocator found no free tag";
        cover "request takes the flushed tag at the edge of the flush free"
          !RTL_FLUSH | flush_frees & o = 0 & t = 0;
        slice[o].busy[t] := true;
        slice[o].last := t;
        cover "allocator takes the last free tag" FreeTags(o) = 0;
        if !CREDIT_AT_FRONT then
          slice[o].counter := slice[o].counter - 1;
        endif;
      endif;
    endfor;

    -- bank writes two edges after they are issued, or three with the slice's write register
    for b: Slice do
      if WRITE_DELAY then
        if was_bank[b].write[2].present then
          assert !bank[b].valid[was_bank[b].write[2].index] "bank write over a live entry";
          cover "tag written while an old completion of it is in flight"
            EntryInFlight(b, was_bank[b].write[2].index);
          bank[b].valid[was_bank[b].write[2].index] := true;
        endif;
        bank[b].write[2] := was_bank[b].write[1];
        bank[b].write[1] := was_bank[b].write[0];
        ClearWrite(bank[b].write[0]);
        if was[b].stage[4].kind = NP & cross[b] then
          if RTL_EDGES then
            bank[b].write[0].present := true;
            bank[b].write[0].index := was[b].stage[4].tag;
          else
            bank[b].write[1].present := true;
            bank[b].write[1].index := was[b].stage[4].tag;
          endif;
        endif;
      else
        if was[b].stage[4].kind = NP & cross[b] then
          assert !bank[b].valid[was[b].stage[4].tag] "bank write over a live entry";
          bank[b].valid[was[b].stage[4].tag] := true;
        endif;
      endif;
    endfor;

    -- pipeline advance; only the front holds, and only for a refused read
    -- (holds for output credit or configuration only delay the front, so idle inputs stand for them)
    for x: Slice do
      if was[x].stage[5].kind != NONE then
        assert was[x].stage[5].seq = was[x].exit_seq "header left the slice out of order";
        slice[x].exit_seq := !was[x].exit_seq;
      endif;
      slice[x].stage[5] := was[x].stage[4];
      undefine slice[x].stage[5].tag;
      slice[x].stage[4] := was[x].stage[3];
      slice[x].stage[3] := was[x].stage[2];
      if was[x].stage[2].kind = NP then
        slice[x].stage[3].tag := slice[x].last;
      endif;

      ClearStage(slice[x].stage[2]);
      advance[x] := false;
      if from_park[x] & !refused[x] then
        Enter(slice[x].stage[2], was[x].park);
        ClearHeader(slice[x].park);
      elsif was[x].front.kind != NONE & !refused[x] then
        advance[x] := true;
        Enter(slice[x].stage[2], was[x].front);
      elsif !FRONT_IN_ORDER & refused[x] & !from_park[x] & was[x].park.kind = NONE then
        -- variant: a refused completion steps aside until the front has a gap
        slice[x].park := was[x].front;
        advance[x] := true;
      endif;

      if advance[x] | was[x].front.kind = NONE then
        Decode(input[x], new_header);
        if new_header.kind != NONE then
          new_header.seq := slice[x].next_seq;
          slice[x].next_seq := !slice[x].next_seq;
        endif;
        if EARLY_SLOT then
          slice[x].west := new_header;
          new_header := was[x].west;
        endif;

        -- the credit is taken as the request leaves stage 0 (without the west port register, as it
        -- enters stage 1)
        if new_header.kind = NP & CREDIT_AT_FRONT then
          assert was[x].counter > 0 "credit taken with no free tag";
          slice[x].counter := slice[x].counter - 1;
        endif;
        slice[x].front := new_header;
      endif;

      cover "refused completion waits the longest" !REFUSALS | refused[x] & was[x].wait = MAX_WAIT - 1;
      if refused[x] then
        assert was[x].wait < MAX_WAIT "refused completion waited too long";
        slice[x].wait := was[x].wait + 1;
      else
        slice[x].wait := 0;
      endif;
    endfor;

    -- with the window, a read loads the delay register of every header that it serves: a header
    -- that joined the read of the last edge takes it as it enters stage 2, and a read of this edge
    -- serves every header still waiting for its index, which the read order makes one slice's
    if WINDOW then
      for x: Slice do
        if early_fetch[x] then
          slice[x].stage[2].fetched := true;
          slice[x].stage[2].hit := early_hit[x];
        endif;
      endfor;
      for b: Slice do
        if bank[b].made.present then
          for x: Slice do
            for g: Later do
              if slice[x].stage[g].kind = CPL then
                if !slice[x].stage[g].fetched & slice[x].stage[g].owner = b
                   & slice[x].stage[g].index = bank[b].made.index then
                  assert x = bank[b].made.slice & slice[x].stage[g].foreign = bank[b].made.foreign
                    "entry reached the slice with another completion";
                  slice[x].stage[g].fetched := true;
                  slice[x].stage[g].hit := bank[b].made.hit;
                endif;
              endif;
            endfor;
          endfor;
        endif;
      endfor;
    endif;

    -- np_ready is a register loaded from the counter after this cycle's changes
    for x: Slice do
      if NP_READY_NEXT_COUNT then
        slice[x].np_ready := slice[x].counter >= NP_MARGIN;
      else
        slice[x].np_ready := was[x].counter >= NP_MARGIN;
      endif;
    endfor;

    cover "np_ready low with a free tag" exists x: Slice do !slice[x].np_ready & FreeTags(x) > 0 end;

    -- flush commands of the RTL
    cover "request takes the flushed tag while the allocator is armed" !RTL_FLUSH | disarm;
    if RTL_FLUSH then
      -- the cancel register sees a free one edge after it passes the crossbar register, so a free
      -- there at B - 1 is the last that the second step can see
      if flush_pending & flush_since >= 1 then
        for x: Slice do
          if Frees(was[x].crossbar, 0, 0) then flush_cancelled := true; endif;
        endfor;
        if was_bank[0].write[2].present then
          if was_bank[0].write[2].index = 0 then flush_cancelled := true; endif;
        endif;
      endif;
      if flush_pending then
        if flush_since = 2 then armed := true; endif;
        if flush_since < FLUSH_SETTLE - 1 then flush_since := flush_since + 1; endif;
      endif;
      if disarm then armed := false; endif;
    endif;
    cover "second flush step finds the flush cancelled"
      !RTL_FLUSH | flush = FLUSH_SECOND & flush_cancelled;
    if RTL_FLUSH then
      if flush = FLUSH_FIRST then
        flush_pending := true;
        flush_since := 0;
        flush_cancelled := false;
      elsif flush = FLUSH_SECOND then
        assert flush_cancelled | !Freeing(0, 0) "free of the flushed tag reaches the flush logic after the second step";
        flush_pending := false;
        flush_since := 0;
        if flush_cancelled then
          armed := false;
          stale := false;
        else
          flush_free_in := 3;
        endif;
        flush_cancelled := false;
      elsif flush_free_in > 0 then
        if flush_free_in = 1 then
          armed := false;
          stale := false;
        endif;
        flush_free_in := flush_free_in - 1;
      endif;
    endif;

    in_flight := InFlight();
  end;
end;

invariant "free counter equals clear bits minus reserved credits"
  forall s: Slice do slice[s].counter = FreeTags(s) - Reserved(s) end;

invariant "np_ready covers the request it lets in"
  forall s: Slice do
    slice[s].np_ready -> slice[s].counter >= NP_MARGIN
  end;

invariant "a busy tag has exactly one holder"
  forall o: Slice do forall t: Tag do
    (slice[o].busy[t] -> Holders(o, t) = 1) & (!slice[o].busy[t] -> Holders(o, t) = 0)
  end end;
