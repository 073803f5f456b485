-- ============================================================================
-- sdu_pipeline.m
-- Aligner to route queue, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINKS         : 2;
  REGIONS       : 2;
  FIFO_DEPTH    : 2;
  PREFETCH      : 2;
  STAGES        : 5;     -- select, three converter stages, region tag
  SRAM_DEPTH    : 2;
  BUFFER_DEPTH  : 3;
  STUBS         : 4;
  TIMEOUT       : 1;
  LATE          : 2;
  LAST_XING     : 3;
  RUN_END       : LAST_XING + TIMEOUT + 1;
  XMAX          : RUN_END + 1;

  -- Entries the stop rule may fill (SRAM plus output buffer), and the age
  -- of the counters it reads (0 combinational, 1 registered).
  QUEUE_LIMIT   : SRAM_DEPTH + BUFFER_DEPTH;
  STOP_LATENCY  : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  link_t   : 0 .. LINKS - 1;
  region_t : 0 .. REGIONS - 1;
  xing_t   : 0 .. XMAX;
  time_t   : 0 .. RUN_END;
  stub_t   : 0 .. STUBS - 1;
  kind_t   : enum { STUB, MARKER };
  occ_t    : 0 .. SRAM_DEPTH + BUFFER_DEPTH + 1;
  flight_t : 0 .. STAGES;

  -- deskew entry: one or two stubs, or a block marker
  entry_t : record
    kind  : kind_t;
    count : 1 .. 2;
    stub  : array [0 .. 1] of stub_t;
    xing  : xing_t;
  end;

  -- converter stage and route queue entry
  item_t : record
    kind : kind_t;
    stub : stub_t;
    xing : xing_t;
  end;

  fifo_t : record
    count : 0 .. FIFO_DEPTH;
    slot  : array [0 .. FIFO_DEPTH - 1] of entry_t;
  end;

  prefetch_t : record
    count   : 0 .. PREFETCH;
    slot    : array [0 .. PREFETCH - 1] of entry_t;
    reading : boolean;
    read    : entry_t;
  end;

  sram_t : record
    count : 0 .. SRAM_DEPTH;
    slot  : array [0 .. SRAM_DEPTH - 1] of item_t;
  end;

  buffer_t : record
    count   : 0 .. BUFFER_DEPTH;
    slot    : array [0 .. BUFFER_DEPTH - 1] of item_t;
    reading : boolean;
    read    : item_t;
  end;

  stage_t : record
    valid : boolean;
    item  : item_t;
  end;

  -- link stream position
  link_state_t : record
    step    : 0 .. 7;
    pending : boolean;
    pend    : entry_t;
  end;

  -- ghost record of one stub
  life_t  : enum { UNBORN, ALIVE, DROPPED, LATE_DROP, ISSUED };
  fate_t  : enum { NOT_FOR, WAITING, POPPED };
  ghost_t : record
    life : life_t;
    xing : xing_t;
    fate : array [region_t] of fate_t;
  end;

var
  lcc       : time_t;
  link      : array [link_t] of link_state_t;
  fifo      : array [link_t] of fifo_t;
  prefetch  : array [link_t] of prefetch_t;
  n         : xing_t;
  rr        : link_t;
  stage     : array [0 .. STAGES - 1] of stage_t;
  flight    : flight_t;
  occupancy : array [region_t] of occ_t;
  sram      : array [region_t] of sram_t;
  buffer    : array [region_t] of buffer_t;
  seen_occ  : array [region_t] of occ_t;
  seen_fly  : flight_t;
  ghost     : array [stub_t] of ghost_t;
  out_next  : array [region_t] of xing_t;

-- ----------------------------------------------------------------------------
-- Link streams
-- ----------------------------------------------------------------------------

-- link  step 0          step 1    step 2  step 3
-- 0     stubs 0 and 1   marker 1  stub 2  marker 3
-- 1     stub 3          marker 1  marker 3
--
-- stub  crossing  regions
-- 0     0         0
-- 1     1         1
-- 2     2         0, 1
-- 3     1         0, 1

function steps(k : link_t) : 0 .. 7;
begin
  if k = 0 then
    return 4;
  else
    return 3;
  end;
end;

function stub_xing(s : stub_t) : xing_t;
begin
  if s = 0 then
    return 0;
  elsif s = 2 then
    return 2;
  else
    return 1;
  end;
end;

function tagged(s : stub_t; r : region_t) : boolean;
begin
  if s = 0 then
    return r = 0;
  elsif s = 1 then
    return r = 1;
  else
    return true;
  end;
end;

function stream(k : link_t; i : 0 .. 7) : entry_t;
var e : entry_t;
begin
  undefine e;
  if k = 0 & i = 0 then
    e.kind := STUB;
    e.count := 2;
    e.stub[0] := 0;
    e.stub[1] := 1;
  elsif k = 0 & i = 2 then
    e.kind := STUB;
    e.count := 1;
    e.stub[0] := 2;
  elsif k = 1 & i = 0 then
    e.kind := STUB;
    e.count := 1;
    e.stub[0] := 3;
  else
    e.kind := MARKER;
    if i <= 1 then
      e.xing := 1;
    else
      e.xing := 3;
    end;
  end;
  return e;
end;

-- ----------------------------------------------------------------------------
-- Deskew write
-- ----------------------------------------------------------------------------

function entry_xing(e : entry_t) : xing_t;
begin
  if e.kind = STUB then
    return stub_xing(e.stub[0]);
  else
    return e.xing;
  end;
end;

-- a link is at most LATE crossings behind lcc
function link_overdue(k : link_t) : boolean;
begin
  return link[k].step < steps(k)
       & lcc >= entry_xing(stream(k, link[k].step)) + LATE;
end;

procedure fifo_push(k : link_t; e : entry_t);
begin
  if fifo[k].count = FIFO_DEPTH then
    Error "deskew FIFO written while full";
  end;
  fifo[k].slot[fifo[k].count] := e;
  fifo[k].count := fifo[k].count + 1;
end;

ruleset k : link_t do
  rule "link writes next entry"
    link[k].step < steps(k)
  ==>
  var e : entry_t;
  begin
    e := stream(k, link[k].step);
    if e.kind = STUB then
      for i := 0 to 1 do
        if i < e.count then
          if ghost[e.stub[i]].life != UNBORN then
            Error "stub written twice";
          end;
          ghost[e.stub[i]].life := ALIVE;
          ghost[e.stub[i]].xing := stub_xing(e.stub[i]);
        end;
      end;
      if !link[k].pending & FIFO_DEPTH - fifo[k].count >= 2 then
        fifo_push(k, e);
      else
        cover "stub dropped at the deskew write" true;
        for i := 0 to 1 do
          if i < e.count then
            ghost[e.stub[i]].life := DROPPED;
          end;
        end;
      end;
    elsif link[k].pending then
      link[k].pend := e;
    elsif fifo[k].count < FIFO_DEPTH then
      fifo_push(k, e);
    else
      cover "marker held pending" true;
      link[k].pending := true;
      link[k].pend := e;
    end;
    link[k].step := link[k].step + 1;
  end;

  rule "link writes pending marker"
    link[k].pending & fifo[k].count < FIFO_DEPTH
  ==>
  begin
    fifo_push(k, link[k].pend);
    link[k].pending := false;
    undefine link[k].pend;
  end;
end;

-- ----------------------------------------------------------------------------
-- Aligner
-- ----------------------------------------------------------------------------

function head_is(k : link_t; t : kind_t) : boolean;
begin
  return prefetch[k].count > 0 & prefetch[k].slot[0].kind = t;
end;

function head_xing(k : link_t) : xing_t;
begin
  if prefetch[k].slot[0].kind = STUB then
    return ghost[prefetch[k].slot[0].stub[0]].xing;
  else
    return prefetch[k].slot[0].xing;
  end;
end;

function passed(k : link_t) : boolean;
begin
  if head_is(k, STUB) then
    return head_xing(k) > n;
  elsif head_is(k, MARKER) then
    return head_xing(k) >= n;
  else
    return false;
  end;
end;

function stop_occ(r : region_t) : occ_t;
begin
  if STOP_LATENCY = 0 then
    return occupancy[r];
  else
    return seen_occ[r];
  end;
end;

function stop_fly() : flight_t;
begin
  if STOP_LATENCY = 0 then
    return flight;
  else
    return seen_fly;
  end;
end;

function room() : boolean;
begin
  return forall r : region_t do stop_occ(r) + stop_fly() + 1 <= QUEUE_LIMIT end;
end;

function take_link() : 0 .. LINKS;
var k : link_t;
begin
  if !room() then
    return LINKS;
  end;
  for i := 0 to LINKS - 1 do
    k := (rr + i) % LINKS;
    if head_is(k, STUB) & head_xing(k) = n then
      return k;
    end;
  end;
  return LINKS;
end;

function can_release() : boolean;
begin
  return ((forall k : link_t do passed(k) end) | lcc > n + TIMEOUT)
       & n <= lcc & n < XMAX & room();
end;

-- next unread stub leaves the head entry
procedure consume_stub(k : link_t);
begin
  alias h : prefetch[k] do
    cover "two-stub entry split over two cycles" h.slot[0].count = 2;
    if h.slot[0].count = 2 then
      h.slot[0].stub[0] := h.slot[0].stub[1];
      undefine h.slot[0].stub[1];
      h.slot[0].count := 1;
    else
      for i := 0 to PREFETCH - 2 do
        if i + 1 < h.count then
          h.slot[i] := h.slot[i + 1];
        end;
      end;
      h.count := h.count - 1;
      undefine h.slot[h.count];
    end;
  end;
end;

procedure consume_entry(k : link_t);
begin
  alias h : prefetch[k] do
    for i := 0 to PREFETCH - 2 do
      if i + 1 < h.count then
        h.slot[i] := h.slot[i + 1];
      end;
    end;
    h.count := h.count - 1;
    undefine h.slot[h.count];
  end;
end;

-- ----------------------------------------------------------------------------
-- Route queue
-- ----------------------------------------------------------------------------

procedure queue_write(r : region_t; it : item_t);
begin
  if sram[r].count = SRAM_DEPTH then
    Error "route queue SRAM written while full";
  end;
  sram[r].slot[sram[r].count] := it;
  sram[r].count := sram[r].count + 1;
  if it.kind = STUB then
    if ghost[it.stub].fate[r] != NOT_FOR then
      Error "stub written twice to one queue";
    end;
    ghost[it.stub].fate[r] := WAITING;
  end;
end;

procedure queue_pop(r : region_t);
begin
  alias b : buffer[r]; it : buffer[r].slot[0] do
    if it.kind = MARKER then
      if it.xing != out_next[r] then
        Error "marker leaves the queue out of order";
      end;
      out_next[r] := out_next[r] + 1;
    else
      if ghost[it.stub].fate[r] != WAITING then
        Error "stub popped twice";
      end;
      if ghost[it.stub].xing != out_next[r] then
        Error "stub popped under the marker of another crossing";
      end;
      ghost[it.stub].fate[r] := POPPED;
    end;
    for i := 0 to BUFFER_DEPTH - 2 do
      if i + 1 < b.count then
        b.slot[i] := b.slot[i + 1];
      end;
    end;
    b.count := b.count - 1;
    undefine b.slot[b.count];
  end;
end;

-- ----------------------------------------------------------------------------
-- Core cycle
-- ----------------------------------------------------------------------------

-- Every unit acts on the registers as they stand at the start of the
-- cycle. The merge pops, the fast-control strobe and the choice between
-- release and take are the inputs. A strobe comes only while the aligner
-- waits, because a crossing is 27.5 cycles and the run carries few stubs.
procedure cycle(pop : array [region_t] of boolean; strobe : boolean; release_first : boolean);
var
  late      : array [link_t] of boolean;
  old       : array [link_t] of boolean;
  tk        : 0 .. LINKS;
  rel       : boolean;
  issue     : stage_t;
  out       : stage_t;
  written   : 0 .. 1;
  fill      : array [link_t] of boolean;
  refill    : array [region_t] of boolean;
  wrote     : array [region_t] of 0 .. 1;
begin

  cover "stop rule holds the aligner"
    !room() & exists k : link_t do head_is(k, STUB) & head_xing(k) = n end;
  cover "route queue SRAM full"
    exists r : region_t do sram[r].count = SRAM_DEPTH end;
  cover "prefetch full"
    exists k : link_t do prefetch[k].count = PREFETCH end;
  cover "release on timeout"
    can_release() & !forall k : link_t do passed(k) end;

  -- decisions
  for k : link_t do
    late[k] := head_is(k, STUB) & head_xing(k) < n;
    old[k] := head_is(k, MARKER) & head_xing(k) < n;
    fill[k] := fifo[k].count > 0
             & prefetch[k].count + (prefetch[k].reading ? 1 : 0) < PREFETCH;
  end;
  tk := take_link();
  rel := can_release();
  if rel & tk < LINKS then
    if release_first then
      tk := LINKS;
    else
      rel := false;
    end;
  end;
  for r : region_t do
    refill[r] := sram[r].count > 0
               & buffer[r].count + (buffer[r].reading ? 1 : 0) < BUFFER_DEPTH;
  end;
  out := stage[STAGES - 1];

  -- counters as the stop rule saw them
  if STOP_LATENCY = 1 then
    seen_occ := occupancy;
    seen_fly := flight;
  end;

  -- route queue heads
  for r : region_t do
    wrote[r] := 0;
    if pop[r] then
      queue_pop(r);
      occupancy[r] := occupancy[r] - 1;
    end;
    if buffer[r].reading then
      buffer[r].slot[buffer[r].count] := buffer[r].read;
      buffer[r].count := buffer[r].count + 1;
      buffer[r].reading := false;
      undefine buffer[r].read;
    end;
    if refill[r] then
      buffer[r].read := sram[r].slot[0];
      buffer[r].reading := true;
      for i := 1 to SRAM_DEPTH do
        if i < sram[r].count then
          sram[r].slot[i - 1] := sram[r].slot[i];
        end;
      end;
      sram[r].count := sram[r].count - 1;
      undefine sram[r].slot[sram[r].count];
    end;
  end;

  -- queue write from the tag stage
  cover "queue written while its head is popped"
    out.valid & exists r : region_t do pop[r] & (out.item.kind = MARKER | tagged(out.item.stub, r)) end;
  written := 0;
  if out.valid then
    written := 1;
    for r : region_t do
      if out.item.kind = MARKER | tagged(out.item.stub, r) then
        queue_write(r, out.item);
        wrote[r] := 1;
      end;
    end;
  end;

  -- aligner
  undefine issue;
  issue.valid := false;
  for k : link_t do
    if late[k] then
      alias g : ghost[prefetch[k].slot[0].stub[0]] do
        if g.life != ALIVE then
          Error "late stub is not alive";
        end;
        g.life := LATE_DROP;
        cover "late stub dropped" true;
      end;
      consume_stub(k);
    elsif old[k] then
      consume_entry(k);
    end;
  end;
  if tk < LINKS then
    alias s : prefetch[tk].slot[0].stub[0] do
      if ghost[s].life != ALIVE then
        Error "taken stub is not alive";
      end;
      ghost[s].life := ISSUED;
      issue.valid := true;
      issue.item.kind := STUB;
      issue.item.stub := s;
    end;
    consume_stub(tk);
    rr := (tk + 1) % LINKS;
  elsif rel then
    issue.valid := true;
    issue.item.kind := MARKER;
    issue.item.xing := n;
    n := n + 1;
  end;

  -- converter stages
  for i := STAGES - 1 to 1 by -1 do
    stage[i] := stage[i - 1];
  end;
  stage[0] := issue;
  if !stage[0].valid then
    undefine stage[0].item;
  end;

  -- prefetch
  for k : link_t do
    if prefetch[k].reading then
      prefetch[k].slot[prefetch[k].count] := prefetch[k].read;
      prefetch[k].count := prefetch[k].count + 1;
      prefetch[k].reading := false;
      undefine prefetch[k].read;
    end;
    if fill[k] then
      prefetch[k].read := fifo[k].slot[0];
      prefetch[k].reading := true;
      for i := 1 to FIFO_DEPTH do
        if i < fifo[k].count then
          fifo[k].slot[i - 1] := fifo[k].slot[i];
        end;
      end;
      fifo[k].count := fifo[k].count - 1;
      undefine fifo[k].slot[fifo[k].count];
    end;
  end;

  -- tables
  if issue.valid then
    flight := flight + 1;
  end;
  flight := flight - written;
  for r : region_t do
    occupancy[r] := occupancy[r] + wrote[r];
  end;

  if strobe then
    lcc := lcc + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

function quiet() : boolean;
begin
  return (forall k : link_t do
            fifo[k].count = 0 & prefetch[k].count = 0 & !prefetch[k].reading
          end)
       & (forall i : 0 .. STAGES - 1 do !stage[i].valid end)
       & (forall r : region_t do sram[r].count = 0 & !buffer[r].reading end)
       & !can_release();
end;

ruleset pop0 : boolean; pop1 : boolean; strobe : boolean; release_first : boolean do
  rule "core clock"
    (!pop0 | buffer[0].count > 0)
    & (!pop1 | buffer[1].count > 0)
    & (!strobe | (lcc < RUN_END & !can_release() & take_link() = LINKS
                  & forall k : link_t do !link_overdue(k) end))
    & (!release_first | (can_release() & take_link() < LINKS))
    & !(quiet() & !pop0 & !pop1 & !strobe)
  ==>
  var pop : array [region_t] of boolean;
  begin
    pop[0] := pop0;
    pop[1] := pop1;
    cycle(pop, strobe, release_first);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and finish
-- ----------------------------------------------------------------------------

procedure start();
begin
  undefine link;
  undefine fifo;
  undefine prefetch;
  undefine stage;
  undefine sram;
  undefine buffer;
  undefine ghost;
  undefine seen_occ;
  undefine seen_fly;
  lcc := 0;
  n := 0;
  rr := 0;
  flight := 0;
  for k : link_t do
    link[k].step := 0;
    link[k].pending := false;
    fifo[k].count := 0;
    prefetch[k].count := 0;
    prefetch[k].reading := false;
  end;
  for i := 0 to STAGES - 1 do
    stage[i].valid := false;
  end;
  for r : region_t do
    occupancy[r] := 0;
    sram[r].count := 0;
    buffer[r].count := 0;
    buffer[r].reading := false;
    out_next[r] := 0;
  end;
  for s : stub_t do
    ghost[s].life := UNBORN;
    for r : region_t do
      ghost[s].fate[r] := NOT_FOR;
    end;
  end;
  if STOP_LATENCY = 1 then
    for r : region_t do
      seen_occ[r] := 0;
    end;
    seen_fly := 0;
  end;
end;

startstate "run rises"
begin
  start();
end;

function stub_done(s : stub_t) : boolean;
begin
  if ghost[s].life = DROPPED | ghost[s].life = LATE_DROP then
    return true;
  elsif ghost[s].life = ISSUED then
    return forall r : region_t do
      !tagged(s, r) | ghost[s].fate[r] = POPPED
    end;
  else
    return false;
  end;
end;

function finished() : boolean;
begin
  return lcc = RUN_END & n > LAST_XING
       & (forall k : link_t do link[k].step = steps(k) & !link[k].pending end)
       & quiet()
       & (forall r : region_t do buffer[r].count = 0 end)
       & (forall s : stub_t do stub_done(s) end);
end;

rule "run completes"
  finished()
==>
begin
  start();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function held(r : region_t) : occ_t;
begin
  return sram[r].count + buffer[r].count + (buffer[r].reading ? 1 : 0);
end;

function in_stages() : flight_t;
var c : flight_t;
begin
  c := 0;
  for i := 0 to STAGES - 1 do
    if stage[i].valid then
      c := c + 1;
    end;
  end;
  return c;
end;

invariant "occupancy table matches the queue"
  forall r : region_t do occupancy[r] = held(r) end;

invariant "in-flight table matches the stages"
  flight = in_stages();

invariant "queue never holds more than the stop rule allows"
  forall r : region_t do occupancy[r] <= QUEUE_LIMIT end;

invariant "prefetch never holds more than two entries"
  forall k : link_t do
    prefetch[k].count + (prefetch[k].reading ? 1 : 0) <= PREFETCH
  end;

invariant "a stub is issued at most once and queued only where tagged"
  forall s : stub_t do forall r : region_t do
    ghost[s].fate[r] = NOT_FOR | (ghost[s].life = ISSUED & tagged(s, r))
  end end;

invariant "markers in the queues never run ahead of the aligner"
  forall r : region_t do out_next[r] <= n end;

invariant "no stub is lost once the run has drained"
  !(lcc = RUN_END & n > LAST_XING & quiet()
    & (forall k : link_t do link[k].step = steps(k) & !link[k].pending end)
    & (forall r : region_t do buffer[r].count = 0 end))
  | forall s : stub_t do stub_done(s) end;
