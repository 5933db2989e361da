-- Proxy-tag protocol of the router, one message at a time

const
  SLICES: 2;
  TAGS: 2;
  DOMAINS: 2;
  HOSTS: 2;
  SLOTS: 2;
  PORTS: 4;

  -- design rules, each cleared by one variant run
  INDEX_CHECK: true;
  DOMAIN_CHECK: true;
  TWO_STEP_FLUSH: true;
  QUIET_TIME: true;
  NP_READY: true;
  LAST_ON_ERROR: true;

  -- environment
  FAULTS: true;
  MANAGEMENT: true;
  LATE_DUPLICATES: false;

type
  Slice: 0..SLICES-1;
  Tag: 0..TAGS-1;
  Index: 0..TAGS;
  Count: 0..TAGS;
  Domain: 0..DOMAINS-1;
  Host: 0..HOSTS-1;
  Slot: 0..SLOTS-1;
  Port: 0..PORTS-1;
  Split: 1..2;
  Left: 0..2;

  Entry: record
    host: Host;
    slot: Slot;
    port: Port;
    parity: boolean;
  end;

  TagState: record
    busy: boolean;
    valid: boolean;
    stale: boolean;
    domain: Domain;
    entry: Entry;
  end;

  SliceState: record
    tag: array[Tag] of TagState;
    counter: Count;
    last: Tag;
    quiet: boolean;
    held: boolean;
    held_host: Host;
    held_slot: Slot;
  end;

  -- OUT: the router holds a proxy tag for the request
  -- ORPHAN: a flush or reset dropped it, but its completer may still answer
  Status: enum { IDLE, QUEUED, OUT, ORPHAN };
  Origin: enum { ANSWER, COPY, FORGED };

  -- last: the byte count is used up; failed: a status other than Successful Completion
  Message: record
    present: boolean;
    last: boolean;
    failed: boolean;
  end;

  Request: record
    status: Status;
    target: Domain;
    tag: Tag;
    left: Left;
    completion: Message;
    duplicate: Message;
  end;

var
  router: array[Slice] of SliceState;
  request: array[Host] of array[Slot] of Request;

-- both hosts sit on slice 0 in domain 0; slice 1 owns no tag, so completions naming it are unexpected
function HostSlice(h: Host): Slice;
begin
  return 0;
end;

function HostDomain(h: Host): Domain;
begin
  return 0;
end;

function HostPort(h: Host): Port;
begin
  return h;
end;

function LastSlot(h: Host): Slot;
begin
  if h = 0 then return 1; else return 0; endif;
end;

function FreeCount(s: Slice): Count;
var n: Count;
begin
  n := 0;
  for t: Tag do
    if !router[s].tag[t].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function Drained(h: Host; k: Slot): boolean;
begin
  return request[h][k].left = 0
       & !request[h][k].completion.present
       & !request[h][k].duplicate.present;
end;

function Admitting(s: Slice): boolean;
begin
  return !(QUIET_TIME & router[s].quiet) & !router[s].held;
end;

function OwnDomainTag(s: Slice; index: Index; d: Domain): boolean;
begin
  if index = TAGS then return false; endif;
  if !router[s].tag[index].valid then return false; endif;
  return router[s].tag[index].domain = d;
end;

function ReusedTag(h: Host; k: Slot): boolean;
var t: Tag;
begin
  t := request[h][k].tag;
  if !router[HostSlice(h)].tag[t].valid then return false; endif;
  return !(router[HostSlice(h)].tag[t].entry.host = h
           & router[HostSlice(h)].tag[t].entry.slot = k);
end;

function LiveOwners(s: Slice; t: Tag): 0..HOSTS*SLOTS;
var n: 0..HOSTS*SLOTS;
begin
  n := 0;
  for h: Host do
    for k: Slot do
      if request[h][k].status = OUT & HostSlice(h) = s then
        if request[h][k].tag = t then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function Quiescent(): boolean;
begin
  return forall h: Host do forall k: Slot do
           request[h][k].status = IDLE & Drained(h, k)
         end end
       & forall s: Slice do forall t: Tag do !router[s].tag[t].stale end end;
end;

procedure ClearTag(s: Slice; t: Tag);
begin
  router[s].tag[t].valid := false;
  undefine router[s].tag[t].domain;
  undefine router[s].tag[t].entry;
end;

-- only a bit that changes from busy to free counts
procedure Free(s: Slice; t: Tag);
begin
  if router[s].tag[t].busy then
    router[s].tag[t].busy := false;
    router[s].counter := router[s].counter + 1;
  endif;
end;

-- round robin from the last allocated tag
function Search(s: Slice): Tag;
var t: Tag;
begin
  t := router[s].last;
  for n: Tag do
    if t = TAGS - 1 then t := 0; else t := t + 1; endif;
    if !router[s].tag[t].busy then return t; endif;
  endfor;
  error "allocator found no free tag";
end;

procedure Retire(h: Host; k: Slot);
begin
  if request[h][k].status = ORPHAN & request[h][k].left = 0
     & !request[h][k].completion.present then
    request[h][k].status := IDLE;
  endif;
  if request[h][k].status = IDLE & Drained(h, k) then
    undefine request[h][k].target;
    undefine request[h][k].tag;
  endif;
end;

-- a cross-domain request gets a tag and an entry; a same-domain one gives the tag back in cycle 4
procedure Admit(h: Host; k: Slot; split: Split);
var s: Slice;
    t: Tag;
begin
  s := HostSlice(h);
  assert router[s].counter > 0 "non-posted request admitted without a free tag";
  t := Search(s);
  router[s].last := t;
  if request[h][k].target = HostDomain(h) then
    request[h][k].status := IDLE;
    Retire(h, k);
  else
    router[s].tag[t].busy := true;
    router[s].counter := router[s].counter - 1;
    router[s].tag[t].valid := true;
    router[s].tag[t].domain := request[h][k].target;
    router[s].tag[t].entry.host := h;
    router[s].tag[t].entry.slot := k;
    router[s].tag[t].entry.port := HostPort(h);
    router[s].tag[t].entry.parity := true;
    request[h][k].status := OUT;
    request[h][k].tag := t;
    request[h][k].left := split;
  endif;
end;

-- completion for {owner slice, index} from domain d; h and k name the request it answers
procedure Receive(s: Slice; index: Index; d: Domain; last: boolean;
                  origin: Origin; h: Host; k: Slot);
var t: Tag;
    found: boolean;
    domain_ok: boolean;
    expected: boolean;
    late: boolean;
    waiting: boolean;
begin
  found := false;
  domain_ok := false;
  expected := false;
  if index < TAGS | !INDEX_CHECK then
    if index = TAGS then t := 0; else t := index; endif;
    found := router[s].tag[t].valid;
    if found then
      domain_ok := router[s].tag[t].domain = d | !DOMAIN_CHECK;
      expected := domain_ok & router[s].tag[t].entry.parity;
    endif;
  endif;
  late := origin = ANSWER & request[h][k].status = ORPHAN;
  waiting := exists h2: Host do exists k2: Slot do request[h2][k2].status = QUEUED end end;

  cover "split completion restored without a free" expected & !last;
  cover "error status ends a split request"
    expected & last & origin = ANSWER & !request[h][k].completion.last;
  cover "completion passes a read that waits for a tag"
    expected & last & waiting & router[s].counter = 0;
  cover "completion at or above TAGS is poisoned" !FAULTS | index = TAGS & !expected;
  cover "completion from another domain is poisoned" !FAULTS | found & !domain_ok;
  cover "parity error poisons a completion" !FAULTS | domain_ok & !expected;
  cover "duplicate completion is poisoned" !FAULTS | origin = COPY & !expected;
  cover "late completion after a flush is poisoned" !MANAGEMENT | late & !router[s].quiet;
  cover "late completion in the quiet time is poisoned" !MANAGEMENT | late & router[s].quiet;

  -- anything else is an unexpected completion: poisoned to the error port, frees nothing
  if expected then
    if origin = FORGED then
      error "completion of no request restored to a requester";
    endif;
    assert router[s].tag[t].entry.host = h
         & router[s].tag[t].entry.slot = k "completion restored to a request that does not own the tag";
    assert router[s].tag[t].entry.port = HostPort(h) "restored source port is not the requester's";
    assert request[h][k].status = OUT "completion restored after its request was dropped";
    if last then
      ClearTag(s, t);
      Free(s, t);
      request[h][k].status := IDLE;
    endif;
  endif;
end;

startstate "reset"
begin
  for s: Slice do
    for t: Tag do
      router[s].tag[t].busy := false;
      router[s].tag[t].stale := false;
      ClearTag(s, t);
    endfor;
    router[s].counter := TAGS;
    router[s].last := TAGS - 1;
    router[s].quiet := false;
    router[s].held := false;
    undefine router[s].held_host;
    undefine router[s].held_slot;
  endfor;
  for h: Host do
    for k: Slot do
      request[h][k].status := IDLE;
      undefine request[h][k].target;
      undefine request[h][k].tag;
      request[h][k].left := 0;
      request[h][k].completion.present := false;
      undefine request[h][k].completion.last;
      undefine request[h][k].completion.failed;
      request[h][k].duplicate.present := false;
      undefine request[h][k].duplicate.last;
      undefine request[h][k].duplicate.failed;
    endfor;
  endfor;
end;

-- requesters
ruleset h: Host; k: Slot; cross: boolean do
  rule "host issues a read"
    k <= LastSlot(h) & request[h][k].status = IDLE & Drained(h, k)
  ==>
  begin
    request[h][k].status := QUEUED;
    if cross then
      request[h][k].target := 1 - HostDomain(h);
    else
      request[h][k].target := HostDomain(h);
    endif;
  end;
end;

-- non-posted admission; posted requests and completions never wait for a tag
ruleset h: Host; k: Slot; split: Split do
  rule "slice admits a non-posted request"
    NP_READY & request[h][k].status = QUEUED & Admitting(HostSlice(h))
    & router[HostSlice(h)].counter > 0
    & (split = 1 | request[h][k].target != HostDomain(h))
  ==>
  begin
    Admit(h, k, split);
  end;
end;

-- variant without np_ready: a request that finds no tag holds the slice front
ruleset h: Host; k: Slot do
  rule "front takes a non-posted request"
    !NP_READY & request[h][k].status = QUEUED & Admitting(HostSlice(h))
  ==>
  begin
    router[HostSlice(h)].held := true;
    router[HostSlice(h)].held_host := h;
    router[HostSlice(h)].held_slot := k;
  end;
end;

ruleset s: Slice; split: Split do
  rule "held request gets a tag"
    router[s].held & router[s].counter > 0
    & (split = 1 | request[router[s].held_host][router[s].held_slot].target
                   != HostDomain(router[s].held_host))
  ==>
  var h: Host;
      k: Slot;
  begin
    h := router[s].held_host;
    k := router[s].held_slot;
    router[s].held := false;
    undefine router[s].held_host;
    undefine router[s].held_slot;
    Admit(h, k, split);
  end;
end;

-- completers answer in order, maybe late, maybe split over two completions
ruleset h: Host; k: Slot; duplicate: boolean; failed: boolean do
  rule "completer sends a completion"
    (request[h][k].status = OUT | request[h][k].status = ORPHAN)
    & request[h][k].left > 0 & !request[h][k].completion.present
    & (!duplicate | FAULTS & request[h][k].left = 1)
    & (!failed | request[h][k].left = 2 & !duplicate)
  ==>
  begin
    request[h][k].completion.present := true;
    request[h][k].completion.last := request[h][k].left = 1;
    request[h][k].completion.failed := failed;
    if failed then
      request[h][k].left := 0;
    else
      request[h][k].left := request[h][k].left - 1;
    endif;
    if duplicate then
      request[h][k].duplicate.present := true;
      request[h][k].duplicate.last := true;
      request[h][k].duplicate.failed := false;
    endif;
  end;
end;

ruleset h: Host; k: Slot do
  rule "slice receives a completion"
    request[h][k].completion.present
    & !router[HostSlice(h)].held
  ==>
  begin
    Receive(HostSlice(h), request[h][k].tag, request[h][k].target,
            request[h][k].completion.last | request[h][k].completion.failed & LAST_ON_ERROR,
            ANSWER, h, k);
    request[h][k].completion.present := false;
    undefine request[h][k].completion.last;
    undefine request[h][k].completion.failed;
    Retire(h, k);
  end;
end;

-- a duplicate is only told apart while its tag has not been given to another request
ruleset h: Host; k: Slot do
  rule "slice receives a duplicate completion"
    request[h][k].duplicate.present & !request[h][k].completion.present
    & !router[HostSlice(h)].held
    & (LATE_DUPLICATES | !ReusedTag(h, k))
  ==>
  begin
    Receive(HostSlice(h), request[h][k].tag, request[h][k].target,
            true, COPY, h, k);
    request[h][k].duplicate.present := false;
    undefine request[h][k].duplicate.last;
    undefine request[h][k].duplicate.failed;
    Retire(h, k);
  end;
end;

-- faults
ruleset h: Host; k: Slot do
  rule "completer never answers"
    FAULTS & request[h][k].status = OUT & request[h][k].left > 0
  ==>
  begin
    request[h][k].left := 0;
  end;
end;

ruleset s: Slice; index: Index; d: Domain; last: boolean do
  rule "completion from the wrong domain or tag"
    FAULTS
    & !OwnDomainTag(s, index, d)
  ==>
  begin
    Receive(s, index, d, last, FORGED, 0, 0);
  end;
end;

ruleset s: Slice; t: Tag do
  rule "tag entry parity error"
    FAULTS & router[s].tag[t].valid & router[s].tag[t].entry.parity
  ==>
  begin
    router[s].tag[t].entry.parity := false;
  end;
end;

-- management
ruleset s: Slice; t: Tag do
  rule "flush first step"
    MANAGEMENT & router[s].tag[t].valid
  ==>
  begin
    for h: Host do
      for k: Slot do
        if request[h][k].status = OUT & HostSlice(h) = s & request[h][k].tag = t then
          request[h][k].status := ORPHAN;
          Retire(h, k);
        endif;
      endfor;
    endfor;
    ClearTag(s, t);
    if TWO_STEP_FLUSH then
      router[s].tag[t].stale := true;
    else
      Free(s, t);
    endif;
  end;
end;

-- the programmed delay outlasts every completion of the flushed request
ruleset s: Slice; t: Tag do
  rule "flush second step"
    MANAGEMENT & router[s].tag[t].stale
    & forall h: Host do forall k: Slot do
        !(request[h][k].status = ORPHAN & HostSlice(h) = s & request[h][k].tag = t)
      end end
  ==>
  begin
    router[s].tag[t].stale := false;
    Free(s, t);
  end;
end;

rule "router reset"
  MANAGEMENT
==>
begin
  for s: Slice do
    for t: Tag do
      router[s].tag[t].busy := false;
      router[s].tag[t].stale := false;
      ClearTag(s, t);
    endfor;
    router[s].counter := TAGS;
    router[s].last := TAGS - 1;
    router[s].quiet := QUIET_TIME;
    router[s].held := false;
    undefine router[s].held_host;
    undefine router[s].held_slot;
  endfor;
  for h: Host do
    for k: Slot do
      if request[h][k].status = OUT then
        request[h][k].status := ORPHAN;
        Retire(h, k);
      endif;
    endfor;
  endfor;
end;

-- the quiet time outlasts every completion of a request from before the reset
ruleset s: Slice do
  rule "quiet time ends"
    router[s].quiet
    & forall h: Host do forall k: Slot do
        !(request[h][k].status = ORPHAN & HostSlice(h) = s)
      end end
  ==>
  begin
    router[s].quiet := false;
  end;
end;

-- ownership
invariant "a live request holds its own tag and entry"
  forall h: Host do forall k: Slot do
    request[h][k].status = OUT
    -> router[HostSlice(h)].tag[request[h][k].tag].busy
     & router[HostSlice(h)].tag[request[h][k].tag].valid
     & router[HostSlice(h)].tag[request[h][k].tag].entry.host = h
     & router[HostSlice(h)].tag[request[h][k].tag].entry.slot = k
  end end;

invariant "a tag has at most one live request"
  forall s: Slice do forall t: Tag do
    LiveOwners(s, t) <= 1
  end end;

invariant "a valid entry is busy and not stale"
  forall s: Slice do forall t: Tag do
    router[s].tag[t].valid -> router[s].tag[t].busy & !router[s].tag[t].stale
  end end;

-- no leak
invariant "a busy tag is valid or stale"
  forall s: Slice do forall t: Tag do
    router[s].tag[t].busy -> router[s].tag[t].valid | router[s].tag[t].stale
  end end;

invariant "free counter equals free tags"
  forall s: Slice do router[s].counter = FreeCount(s) end;

invariant "a request that the completer has finished holds no tag"
  FAULTS | forall h: Host do forall k: Slot do
    !(request[h][k].status = OUT & request[h][k].left = 0 & !request[h][k].completion.present)
  end end;

invariant "quiescent router has a full pool"
  Quiescent() -> forall s: Slice do router[s].counter = TAGS end;

liveness "every request can finish" Quiescent();
