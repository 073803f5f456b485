-- ============================================================================
-- sdu_message.m
-- Crossing-order protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PARTS        : 2;
  LINKS        : 2;
  REGIONS      : 2;
  ORBIT        : 12;
  HALF         : 6;
  BLOCK        : 2;
  BLOCKS       : 3;
  STUBS        : 1;
  BLOCKS_01    : 2;
  BLOCKS_10    : 1;
  FIFO_DEPTH   : 2;
  QUEUE_DEPTH  : 2;
  PIPE_DEPTH   : 2;
  CREDIT_LIMIT : 1;
  LANES        : 2;
  TIMEOUT      : 3;
  AGE_LIMIT    : 4;
  EARLY        : 1;
  LATE         : 1;

  -- AGE_WINDOW 1 ages a merge crossing only within half an orbit. With 0
  -- a crossing one ahead of lcc reads as old and the region discards.
  AGE_WINDOW   : 1;

  -- The run ends at RUN_END so that every state can reach a clean finish.
  LAST_XING    : BLOCKS * BLOCK - 1;
  RUN_END      : LAST_XING + TIMEOUT + 2;
  XMAX         : RUN_END + 2;
  WRAP         : 4 * ORBIT;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  part_t   : 0 .. PARTS - 1;
  link_t   : 0 .. LINKS - 1;
  region_t : 0 .. REGIONS - 1;
  xing_t   : 0 .. XMAX;
  time_t   : 0 .. RUN_END;
  stub_t   : 0 .. STUBS - 1;
  count_t  : 0 .. STUBS;
  offset_t : 0 .. BLOCK - 1;
  hw_t     : 0 .. ORBIT - 1;
  kind_t   : enum { STUB, MARKER };

  -- deskew entry (stubs carry their crossing in the ghost record)
  entry_t : record
    kind  : kind_t;
    count : 1 .. 2;
    stub  : array [0 .. 1] of stub_t;
    xing  : xing_t;
    drop  : count_t;
  end;

  fifo_t : record
    count : 0 .. FIFO_DEPTH;
    slot  : array [0 .. FIFO_DEPTH - 1] of entry_t;
  end;

  -- converter and route queue entry
  item_t : record
    kind : kind_t;
    link : link_t;
    stub : stub_t;
    xing : xing_t;
  end;

  pipe_t : record
    count : 0 .. PIPE_DEPTH;
    slot  : array [0 .. PIPE_DEPTH - 1] of item_t;
  end;

  queue_t : record
    count : 0 .. QUEUE_DEPTH;
    slot  : array [0 .. QUEUE_DEPTH - 1] of item_t;
  end;

  unpacker_t : record
    block     : 0 .. BLOCKS;
    born      : count_t;
    last      : offset_t;
    drop      : count_t;
    skipped   : boolean;
    pending   : boolean;
    pend_xing : xing_t;
    pend_drop : count_t;
  end;

  -- ghost record of one stub
  life_t  : enum { UNBORN, ALIVE, DROPPED, LATE_DROP, ROUTED };
  fate_t  : enum { WAITING, DELIVERED, DISCARDED };
  ghost_t : record
    life : life_t;
    xing : xing_t;
    fate : array [region_t] of fate_t;
  end;

  part_state_t : record
    unpacker : array [link_t] of unpacker_t;
    fifo     : array [link_t] of fifo_t;
    n        : xing_t;
    pipe     : pipe_t;
    queue    : array [region_t] of queue_t;
    dropped  : array [link_t] of count_t;
    ghost    : array [link_t] of array [stub_t] of ghost_t;
    rr       : link_t;
  end;

  beat_t   : enum { NO_BEAT, STUB_BEAT, MARKER_BEAT };

  merge_t : record
    pop        : array [part_t] of boolean;
    beat       : beat_t;
    beat_drop  : boolean;
    beat_xing  : xing_t;
    cur        : xing_t;
    credits    : 0 .. CREDIT_LIMIT;
    held       : 0 .. CREDIT_LIMIT;
    discard    : boolean;
    arm        : boolean;
    trunc      : boolean;
    trunc_xing : xing_t;
    sent       : boolean;
    rr         : part_t;
    -- ghost view of the region output
    out_next   : xing_t;
    open       : boolean;
    open_xing  : xing_t;
    gap        : boolean;
    starved    : boolean;
  end;

var
  lcc   : time_t;
  busy  : boolean;
  part  : array [part_t] of part_state_t;
  merge : array [region_t] of merge_t;

-- ----------------------------------------------------------------------------
-- Crossing arithmetic
-- ----------------------------------------------------------------------------

function dist(a : xing_t; b : xing_t) : hw_t;
begin
  return (a - b + WRAP) % ORBIT;
end;

function later(a : xing_t; b : xing_t) : boolean;
begin
  return dist(a, b) >= 1 & dist(a, b) <= HALF - 1;
end;

function same(a : xing_t; b : xing_t) : boolean;
begin
  return dist(a, b) = 0;
end;

-- An entry exactly half an orbit from n counts as older, so that every
-- head is current, later or older and none can block its link.
function older(a : xing_t; b : xing_t) : boolean;
begin
  return dist(b, a) >= 1 & dist(b, a) <= HALF;
end;

-- ----------------------------------------------------------------------------
-- Link pattern
-- ----------------------------------------------------------------------------

-- link  enabled  blocks     stubs  regions  lock loss
-- 0.0   yes      BLOCKS     STUBS  0        no
-- 0.1   yes      BLOCKS_01  1      0, 1     no
-- 1.0   yes      BLOCKS_10  1      0        one block
-- 1.1   no

function enabled(p : part_t; k : link_t) : boolean;
begin
  return p = 0 | k = 0;
end;

function tagged(p : part_t; k : link_t; r : region_t) : boolean;
begin
  return r = 0 | (p = 0 & k = 1);
end;

function stub_limit(p : part_t; k : link_t) : count_t;
begin
  if p = 0 & k = 0 then
    return STUBS;
  elsif enabled(p, k) then
    return 1;
  else
    return 0;
  end;
end;

function block_limit(p : part_t; k : link_t) : 0 .. BLOCKS;
begin
  if p = 0 & k = 0 then
    return BLOCKS;
  elsif p = 0 & k = 1 then
    return BLOCKS_01;
  elsif p = 1 & k = 0 then
    return BLOCKS_10;
  else
    return 0;
  end;
end;

function may_skip(p : part_t; k : link_t) : boolean;
begin
  return p = 1 & k = 0;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure fifo_push(var f : fifo_t; e : entry_t);
begin
  if f.count = FIFO_DEPTH then
    Error "deskew FIFO written while full";
  end;
  f.slot[f.count] := e;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f : fifo_t);
begin
  for i := 0 to FIFO_DEPTH - 2 do
    if i + 1 < f.count then
      f.slot[i] := f.slot[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.slot[f.count];
end;

-- next unread stub leaves the head entry
procedure fifo_take_stub(var f : fifo_t);
begin
  if f.slot[0].count = 2 then
    f.slot[0].stub[0] := f.slot[0].stub[1];
    undefine f.slot[0].stub[1];
    f.slot[0].count := 1;
  else
    fifo_pop(f);
  end;
end;

procedure pipe_push(var q : pipe_t; it : item_t);
begin
  if q.count = PIPE_DEPTH then
    Error "converter issued while full";
  end;
  q.slot[q.count] := it;
  q.count := q.count + 1;
end;

procedure pipe_pop(var q : pipe_t);
begin
  for i := 0 to PIPE_DEPTH - 2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure queue_push(var q : queue_t; it : item_t);
begin
  if q.count = QUEUE_DEPTH then
    Error "route queue written while full";
  end;
  q.slot[q.count] := it;
  q.count := q.count + 1;
end;

procedure queue_pop(var q : queue_t);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- ----------------------------------------------------------------------------
-- Unpacker and deskew write
-- ----------------------------------------------------------------------------

function block_first(p : part_t; k : link_t) : xing_t;
begin
  return part[p].unpacker[k].block * BLOCK;
end;

function link_may_write(p : part_t; k : link_t) : boolean;
begin
  return !busy & part[p].unpacker[k].block < block_limit(p, k)
       & lcc + EARLY >= block_first(p, k) + BLOCK - 1;
end;

-- A pending marker goes out a few link words after an entry frees, well
-- inside a crossing.
function link_overdue(p : part_t; k : link_t) : boolean;
begin
  return (part[p].unpacker[k].block < block_limit(p, k)
          & lcc + 1 > block_first(p, k) + BLOCK - 1 + LATE)
       | (part[p].unpacker[k].pending & part[p].fifo[k].count < FIFO_DEPTH);
end;

function block_fresh(p : part_t; k : link_t) : boolean;
begin
  return isundefined(part[p].unpacker[k].last) & part[p].unpacker[k].drop = 0;
end;

function offset_ok(p : part_t; k : link_t; o : offset_t) : boolean;
begin
  return isundefined(part[p].unpacker[k].last) | part[p].unpacker[k].last <= o;
end;

function fifo_free(p : part_t; k : link_t) : 0 .. FIFO_DEPTH;
begin
  return FIFO_DEPTH - part[p].fifo[k].count;
end;

procedure write_marker(p : part_t; k : link_t; x : xing_t; d : count_t);
var e : entry_t;
begin
  undefine e;
  e.kind := MARKER;
  e.xing := x;
  e.drop := d;
  fifo_push(part[p].fifo[k], e);
end;

-- ----------------------------------------------------------------------------
-- Aligner
-- ----------------------------------------------------------------------------

function head_xing(p : part_t; k : link_t) : xing_t;
begin
  alias e : part[p].fifo[k].slot[0] do
    if e.kind = STUB then
      return part[p].ghost[k][e.stub[0]].xing;
    else
      return e.xing;
    end;
  end;
end;

function head_is(p : part_t; k : link_t; t : kind_t) : boolean;
begin
  return part[p].fifo[k].count > 0 & part[p].fifo[k].slot[0].kind = t;
end;

function passed(p : part_t; k : link_t) : boolean;
begin
  if head_is(p, k, STUB) then
    return later(head_xing(p, k), part[p].n);
  elsif head_is(p, k, MARKER) then
    return same(head_xing(p, k), part[p].n) | later(head_xing(p, k), part[p].n);
  else
    return false;
  end;
end;

function can_late(p : part_t; k : link_t) : boolean;
begin
  return head_is(p, k, STUB) & older(head_xing(p, k), part[p].n);
end;

function can_discard(p : part_t; k : link_t) : boolean;
begin
  return head_is(p, k, MARKER) & older(head_xing(p, k), part[p].n);
end;

-- stop rule: every queue must hold what is in flight plus one more
function room(p : part_t) : boolean;
begin
  return part[p].pipe.count < PIPE_DEPTH
       & forall r : region_t do
           part[p].queue[r].count + part[p].pipe.count + 1 <= QUEUE_DEPTH
         end;
end;

function can_take(p : part_t; k : link_t) : boolean;
begin
  return head_is(p, k, STUB) & same(head_xing(p, k), part[p].n) & room(p);
end;

function timed_out(p : part_t) : boolean;
begin
  return dist(lcc, part[p].n) > TIMEOUT & dist(lcc, part[p].n) < HALF;
end;

function can_release(p : part_t) : boolean;
begin
  return ((forall k : link_t do !enabled(p, k) | passed(p, k) end) | timed_out(p))
       & !later(part[p].n, lcc)
       & room(p)
       & part[p].n < XMAX;
end;

function can_convert(p : part_t) : boolean;
begin
  return part[p].pipe.count > 0;
end;

function take_link(p : part_t) : 0 .. LINKS;
var k : link_t;
begin
  for i := 0 to LINKS - 1 do
    k := (part[p].rr + i) % LINKS;
    if can_take(p, k) then
      return k;
    end;
  end;
  return LINKS;
end;

procedure drop_late(p : part_t; k : link_t);
begin
  alias g : part[p].ghost[k][part[p].fifo[k].slot[0].stub[0]] do
    if g.life != ALIVE then
      Error "late stub is not alive";
    end;
    if g.xing >= part[p].n then
      Error "stub of a later orbit dropped as late";
    end;
    g.life := LATE_DROP;
    cover "late stub dropped" true;
  end;
  fifo_take_stub(part[p].fifo[k]);
end;

procedure discard_marker(p : part_t; k : link_t);
begin
  if part[p].fifo[k].slot[0].xing >= part[p].n then
    Error "marker of a later orbit discarded";
  end;
  cover "old marker discarded" true;
  cover "dropped count read from a marker" part[p].fifo[k].slot[0].drop > 0;
  part[p].dropped[k] := part[p].dropped[k] + part[p].fifo[k].slot[0].drop;
  fifo_pop(part[p].fifo[k]);
end;

procedure take_stub(p : part_t; k : link_t);
var it : item_t;
begin
  alias s : part[p].fifo[k].slot[0].stub[0] do
    if part[p].ghost[k][s].life != ALIVE then
      Error "taken stub is not alive";
    end;
    if part[p].ghost[k][s].xing != part[p].n then
      Error "aligner takes a stub of another orbit";
    end;
    undefine it;
    it.kind := STUB;
    it.link := k;
    it.stub := s;
  end;
  pipe_push(part[p].pipe, it);
  fifo_take_stub(part[p].fifo[k]);
  part[p].rr := (k + 1) % LINKS;
end;

procedure release(p : part_t);
var it : item_t;
begin
  cover "release on timeout"
    !forall k : link_t do !enabled(p, k) | passed(p, k) end;
  cover "release with every link passed"
    forall k : link_t do !enabled(p, k) | passed(p, k) end;
  cover "link passed by a stub of a later crossing"
    exists k : link_t do head_is(p, k, STUB) & passed(p, k) end;
  cover "release of the crossing lcc shows" part[p].n = lcc;
  undefine it;
  it.kind := MARKER;
  it.xing := part[p].n;
  pipe_push(part[p].pipe, it);
  part[p].n := part[p].n + 1;
end;

-- ----------------------------------------------------------------------------
-- Converter and route-queue write
-- ----------------------------------------------------------------------------

procedure convert(p : part_t);
var any : boolean;
begin
  alias it : part[p].pipe.slot[0] do
    if it.kind = MARKER then
      for r : region_t do
        queue_push(part[p].queue[r], it);
      end;
    else
      alias g : part[p].ghost[it.link][it.stub] do
        if g.life != ALIVE then
          Error "converted stub is not alive";
        end;
        any := false;
        for r : region_t do
          if tagged(p, it.link, r) then
            queue_push(part[p].queue[r], it);
            g.fate[r] := WAITING;
            any := true;
          end;
        end;
        if !any then
          Error "untagged stub in this pattern";
        end;
        g.life := ROUTED;
      end;
    end;
  end;
  pipe_pop(part[p].pipe);
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

function aged(r : region_t) : boolean;
begin
  if AGE_WINDOW = 1 then
    return dist(lcc, merge[r].cur) > AGE_LIMIT & dist(lcc, merge[r].cur) < HALF;
  else
    return dist(lcc, merge[r].cur) > AGE_LIMIT;
  end;
end;

-- Head status registers follow the queue at every edge, so they are
-- read from the queue here. A partition popped in this cycle is judged by
-- the entry behind its head.
function eff_valid(r : region_t; p : part_t) : boolean;
begin
  if merge[r].pop[p] then
    return part[p].queue[r].count >= 2;
  else
    return part[p].queue[r].count >= 1;
  end;
end;

function eff_eoc(r : region_t; p : part_t) : boolean;
begin
  if merge[r].pop[p] then
    return part[p].queue[r].count >= 2 & part[p].queue[r].slot[1].kind = MARKER;
  else
    return part[p].queue[r].count >= 1 & part[p].queue[r].slot[0].kind = MARKER;
  end;
end;

function all_markers(r : region_t) : boolean;
begin
  return forall p : part_t do eff_valid(r, p) & eff_eoc(r, p) end;
end;

function any_stub(r : region_t) : boolean;
begin
  return exists p : part_t do eff_valid(r, p) & !eff_eoc(r, p) end;
end;

function merge_busy(r : region_t) : boolean;
begin
  alias m : merge[r] do
    if m.beat != NO_BEAT then
      return true;
    end;
    if !m.discard & aged(r) then
      return true;
    end;
    if m.trunc & !m.discard then
      return m.credits > 0;
    end;
    return (all_markers(r) | any_stub(r)) & (m.discard | m.credits > 0);
  end;
end;

-- ghost checks on the region output
procedure output_marker(r : region_t; x : xing_t);
begin
  alias m : merge[r] do
    if x < m.out_next then
      Error "marker leaves the region out of order";
    end;
    if !m.gap & x != m.out_next then
      Error "crossing skipped without a discard";
    end;
    if m.open & x != m.open_xing then
      Error "stubs closed by the marker of another crossing";
    end;
    m.out_next := x + 1;
    m.open := false;
    undefine m.open_xing;
    m.gap := false;
  end;
end;

procedure output_stub(r : region_t; p : part_t; k : link_t; s : stub_t);
begin
  alias m : merge[r]; g : part[p].ghost[k][s] do
    if g.life != ROUTED | !tagged(p, k, r) then
      Error "stub delivered to a region it was not routed to";
    end;
    if g.fate[r] != WAITING then
      Error "stub delivered twice";
    end;
    if g.xing < m.out_next then
      Error "stub delivered after the marker of its crossing";
    end;
    if !m.gap & g.xing != m.out_next then
      Error "stub delivered ahead of its crossing";
    end;
    if m.open & g.xing != m.open_xing then
      Error "stubs of two crossings under one marker";
    end;
    m.open := true;
    m.open_xing := g.xing;
    g.fate[r] := DELIVERED;
  end;
end;

procedure discard_stub(r : region_t; p : part_t; k : link_t; s : stub_t);
begin
  alias g : part[p].ghost[k][s] do
    if g.life != ROUTED | g.fate[r] != WAITING then
      Error "discarded stub was not waiting";
    end;
    g.fate[r] := DISCARDED;
    cover "stub discarded" true;
  end;
end;

procedure merge_cycle(r : region_t);
var
  take     : array [part_t] of boolean;
  new_beat : beat_t;
  new_drop : boolean;
  new_xing : xing_t;
  old      : boolean;
  was_disc : boolean;
  was_cur  : xing_t;
  picked   : 0 .. PARTS;
  q        : part_t;
  x        : xing_t;
  first    : boolean;
begin
  alias m : merge[r] do

    -- select from registered status and pops in flight
    for p : part_t do
      take[p] := false;
    end;
    new_beat := NO_BEAT;
    new_drop := false;
    undefine new_xing;
    old := aged(r);
    was_disc := m.discard;
    was_cur := m.cur;

    cover "popped partition judged on the entry behind its head"
      exists p : part_t do m.pop[p] & eff_valid(r, p) end;
    if m.trunc & !m.discard then
      if m.credits > 0 then
        cover "truncated marker sent" true;
        output_marker(r, m.trunc_xing);
        m.credits := m.credits - 1;
        m.held := m.held + 1;
        m.trunc := false;
        undefine m.trunc_xing;
      end;
    elsif all_markers(r) then
      if m.discard then
        for p : part_t do take[p] := true; end;
        new_beat := MARKER_BEAT;
        new_drop := true;
        new_xing := m.cur;
        if m.arm then
          m.trunc := true;
          m.trunc_xing := m.cur;
          m.arm := false;
        end;
        if m.credits > 0 & !old then
          cover "discard ends at a marker" true;
          m.discard := false;
          m.sent := false;
        end;
        m.cur := m.cur + 1;
      elsif m.credits > 0 then
        for p : part_t do take[p] := true; end;
        new_beat := MARKER_BEAT;
        new_xing := m.cur;
        m.credits := m.credits - 1;
        m.cur := m.cur + 1;
        m.sent := false;
      end;
    elsif any_stub(r) & (m.discard | m.credits > 0) then
      picked := 0;
      for i := 0 to PARTS - 1 do
        q := (m.rr + i) % PARTS;
        if picked < LANES & eff_valid(r, q) & !eff_eoc(r, q) then
          take[q] := true;
          picked := picked + 1;
          m.rr := (q + 1) % PARTS;
        end;
      end;
      new_beat := STUB_BEAT;
      if m.discard then
        new_drop := true;
      else
        m.credits := m.credits - 1;
        m.sent := true;
      end;
    end;

    -- discard begins at this edge
    if !was_disc & old then
      if lcc < was_cur + AGE_LIMIT + 1 then
        Error "discard entered for a crossing that is not old";
      end;
      if !exists q : region_t do merge[q].starved end then
        Error "discard entered although no region was short of credit";
      end;
      cover "discard entered" true;
      cover "discard entered after stubs of the crossing left" m.sent;
      m.discard := true;
      m.arm := m.sent;
    end;

    -- pops issued last cycle move the heads now
    first := true;
    undefine x;
    for p : part_t do
      if m.pop[p] then
        alias qu : part[p].queue[r] do
          if qu.count = 0 then
            Error "head_pop while head_valid is low";
          end;
          alias it : qu.slot[0] do
            if m.beat = STUB_BEAT then
              if it.kind != STUB then
                Error "marker popped where a stub was judged";
              end;
              if m.beat_drop then
                discard_stub(r, p, it.link, it.stub);
              else
                output_stub(r, p, it.link, it.stub);
              end;
            elsif m.beat = MARKER_BEAT then
              if it.kind != MARKER then
                Error "stub popped where a marker was judged";
              end;
              if it.xing != m.beat_xing then
                Error "marker crossing differs from the merge crossing";
              end;
              if !first & it.xing != x then
                Error "partitions disagree on the marker crossing";
              end;
              x := it.xing;
              first := false;
            else
              Error "head_pop without a beat";
            end;
          end;
          queue_pop(qu);
        end;
      end;
    end;
    if m.beat = MARKER_BEAT then
      if m.beat_drop then
        m.gap := true;
      else
        output_marker(r, x);
      end;
    end;
    if m.beat != NO_BEAT & !m.beat_drop then
      m.held := m.held + 1;
    end;

    -- registers at the edge
    for p : part_t do
      m.pop[p] := take[p];
    end;
    m.beat := new_beat;
    m.beat_drop := new_drop;
    if new_beat = MARKER_BEAT then
      m.beat_xing := new_xing;
    else
      undefine m.beat_xing;
    end;
  end;
end;



-- ----------------------------------------------------------------------------
-- Core clock
-- ----------------------------------------------------------------------------

function part_busy(p : part_t) : boolean;
begin
  return can_release(p) | can_convert(p) | take_link(p) < LINKS
       | exists k : link_t do can_late(p, k) | can_discard(p, k) end;
end;

function core_busy() : boolean;
begin
  return (exists p : part_t do part_busy(p) end)
       | (exists r : region_t do merge_busy(r) end);
end;

function bit(v : 0 .. 3; p : part_t) : boolean;
begin
  if p = 0 then
    return v % 2 = 1;
  else
    return v / 2 = 1;
  end;
end;

-- release and take both ready: either may go first
function choice_ok(v : 0 .. 3) : boolean;
begin
  return forall p : part_t do
    !bit(v, p) | (can_release(p) & take_link(p) < LINKS)
  end;
end;

-- All core units act on the state at the start of the cycle. The merge
-- pops land before the converter writes behind them, and the aligner
-- judges the stop rule from the occupancy it saw.
procedure core_cycle(v : 0 .. 3);
var
  rel   : array [part_t] of boolean;
  tk    : array [part_t] of 0 .. LINKS;
  late  : array [part_t] of array [link_t] of boolean;
  old   : array [part_t] of array [link_t] of boolean;
  conv  : array [part_t] of boolean;
begin
  for p : part_t do
    cover "stop rule holds the aligner"
      !room(p) & exists k : link_t do
        head_is(p, k, STUB) & same(head_xing(p, k), part[p].n)
      end;
    rel[p] := can_release(p);
    tk[p] := take_link(p);
    if rel[p] & tk[p] < LINKS then
      cover "release and take ready together" true;
      if bit(v, p) then
        tk[p] := LINKS;
      else
        rel[p] := false;
      end;
    end;
    conv[p] := can_convert(p);
    for k : link_t do
      late[p][k] := can_late(p, k);
      old[p][k] := can_discard(p, k);
    end;
  end;

  for r : region_t do
    merge_cycle(r);
  end;

  for p : part_t do
    if conv[p] then
      convert(p);
    end;
    for k : link_t do
      if late[p][k] then
        drop_late(p, k);
      end;
      if old[p][k] then
        discard_marker(p, k);
      end;
    end;
    if tk[p] < LINKS then
      take_stub(p, tk[p]);
    elsif rel[p] then
      release(p);
    end;
  end;
end;

-- The core runs until it settles after every outside event. Link words,
-- crossings and credits arrive only on a settled core, which is the
-- abstraction that keeps this model small.
ruleset v : 0 .. 3 do
  rule "core clock"
    busy & (v = 0 | choice_ok(v))
  ==>
  begin
    core_cycle(v);
    busy := core_busy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Link clock
-- ----------------------------------------------------------------------------

ruleset p : part_t; k : link_t; c : 1 .. 2; o0 : offset_t; o1 : offset_t do
  rule "unpacker completes stubs"
    (c = 2 | o1 = 0)
    & (c = 1 | o0 <= o1)
    & part[p].unpacker[k].born + c <= stub_limit(p, k)
    & link_may_write(p, k)
    & offset_ok(p, k, o0)
  ==>
  var e : entry_t; s : stub_t;
  begin
    alias u : part[p].unpacker[k] do

      -- new stubs
      for i := 0 to c - 1 do
        s := u.born + i;
        if part[p].ghost[k][s].life != UNBORN then
          Error "stub number reused";
        end;
        part[p].ghost[k][s].life := ALIVE;
        if i = 0 then
          part[p].ghost[k][s].xing := block_first(p, k) + o0;
        else
          part[p].ghost[k][s].xing := block_first(p, k) + o1;
        end;
      end;

      -- stub entry needs two free entries and no pending marker
      if !u.pending & fifo_free(p, k) >= 2 then
        undefine e;
        e.kind := STUB;
        e.count := c;
        e.stub[0] := u.born;
        if c = 2 then
          e.stub[1] := u.born + 1;
        end;
        fifo_push(part[p].fifo[k], e);
      else
        cover "stub dropped at the deskew write" true;
        for i := 0 to c - 1 do
          part[p].ghost[k][u.born + i].life := DROPPED;
        end;
        u.drop := u.drop + c;
      end;

      u.born := u.born + c;
      busy := core_busy();
      if c = 1 then
        u.last := o0;
      else
        u.last := o1;
      end;
    end;
  end;
end;

ruleset p : part_t; k : link_t do
  rule "unpacker ends block"
    link_may_write(p, k)
  ==>
  var x : xing_t;
  begin
    alias u : part[p].unpacker[k] do
      x := block_first(p, k) + BLOCK - 1;
      if u.pending then
        cover "pending marker replaced" true;
        u.pend_xing := x;
        u.pend_drop := u.pend_drop + u.drop;
      elsif fifo_free(p, k) >= 1 then
        write_marker(p, k, x, u.drop);
      else
        cover "marker held pending" true;
        u.pending := true;
        u.pend_xing := x;
        u.pend_drop := u.drop;
      end;
      u.block := u.block + 1;
      u.drop := 0;
      undefine u.last;
      busy := core_busy();
    end;
  end;

  rule "unpacker writes pending marker"
    !busy & part[p].unpacker[k].pending & fifo_free(p, k) >= 1
  ==>
  begin
    alias u : part[p].unpacker[k] do
      write_marker(p, k, u.pend_xing, u.pend_drop);
      u.pending := false;
      undefine u.pend_xing;
      undefine u.pend_drop;
      busy := core_busy();
    end;
  end;

  -- lock lost: the block leaves no trace at all
  rule "unpacker loses a block"
    may_skip(p, k) & !part[p].unpacker[k].skipped
    & link_may_write(p, k) & block_fresh(p, k)
  ==>
  begin
    cover "block lost" true;
    part[p].unpacker[k].block := part[p].unpacker[k].block + 1;
    part[p].unpacker[k].skipped := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

ruleset r : region_t do
  rule "receiver returns credit"
    !busy & merge[r].held > 0
  ==>
  begin
    merge[r].held := merge[r].held - 1;
    merge[r].credits := merge[r].credits + 1;
    busy := core_busy();
  end;
end;
-- ----------------------------------------------------------------------------
-- Crossing strobe
-- ----------------------------------------------------------------------------

-- lcc moves only on a settled core and while no link is past its lag
rule "crossing strobe"
  !busy & lcc < RUN_END
  & forall p : part_t do forall k : link_t do !link_overdue(p, k) end end
==>
begin
  for r : region_t do
    if merge[r].held > 0 then
      merge[r].starved := true;
    end;
  end;
  lcc := lcc + 1;
  busy := core_busy();
end;

-- ----------------------------------------------------------------------------
-- Start and finish
-- ----------------------------------------------------------------------------

procedure start();
begin
  undefine part;
  undefine merge;
  lcc := 0;
  busy := false;
  for p : part_t do
    for k : link_t do
      alias u : part[p].unpacker[k] do
        u.block := 0;
        u.born := 0;
        u.drop := 0;
        u.skipped := false;
        u.pending := false;
      end;
      part[p].fifo[k].count := 0;
      part[p].dropped[k] := 0;
      for s : stub_t do
        part[p].ghost[k][s].life := UNBORN;
      end;
    end;
    part[p].n := 0;
    part[p].rr := 0;
    part[p].pipe.count := 0;
    for r : region_t do
      part[p].queue[r].count := 0;
    end;
  end;
  for r : region_t do
    alias m : merge[r] do
      for p : part_t do
        m.pop[p] := false;
      end;
      m.beat := NO_BEAT;
      m.beat_drop := false;
      m.cur := 0;
      m.credits := CREDIT_LIMIT;
      m.held := 0;
      m.discard := false;
      m.arm := false;
      m.trunc := false;
      m.sent := false;
      m.rr := 0;
      m.out_next := 0;
      m.open := false;
      m.gap := false;
      m.starved := false;
    end;
  end;
end;

startstate "run rises"
begin
  start();
end;

function resolved(p : part_t; k : link_t; s : stub_t) : boolean;
begin
  alias g : part[p].ghost[k][s] do
    if g.life = ALIVE then
      return false;
    elsif g.life = ROUTED then
      return forall r : region_t do
        !tagged(p, k, r) | g.fate[r] != WAITING
      end;
    else
      return true;
    end;
  end;
end;

function finished() : boolean;
begin
  return !busy & lcc = RUN_END
       & forall p : part_t do
           part[p].pipe.count = 0
           & (forall k : link_t do
                part[p].unpacker[k].block = block_limit(p, k)
                & !part[p].unpacker[k].pending
                & part[p].fifo[k].count = 0
                & forall s : stub_t do resolved(p, k, s) end
              end)
           & forall r : region_t do part[p].queue[r].count = 0 end
         end
       & forall r : region_t do
           merge[r].beat = NO_BEAT & merge[r].held = 0
           & (!merge[r].trunc | merge[r].discard)
         end;
end;

function drops_seen(p : part_t; k : link_t) : count_t;
var c : count_t;
begin
  c := 0;
  for s : stub_t do
    if part[p].ghost[k][s].life = DROPPED then
      c := c + 1;
    end;
  end;
  return c;
end;

rule "run completes"
  finished()
==>
begin
  for p : part_t do
    for k : link_t do
      if part[p].dropped[k] != drops_seen(p, k) then
        Error "dropped count lost";
      end;
    end;
  end;
  -- a region still in discard owes its truncated marker to the next run
  for r : region_t do
    if merge[r].open & !merge[r].trunc then
      Error "stubs left without the marker of their crossing";
    end;
  end;
  start();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function beats_out(r : region_t) : 0 .. CREDIT_LIMIT + 1;
begin
  if merge[r].beat != NO_BEAT & !merge[r].beat_drop then
    return merge[r].credits + merge[r].held + 1;
  else
    return merge[r].credits + merge[r].held;
  end;
end;

invariant "credits conserved"
  forall r : region_t do beats_out(r) = CREDIT_LIMIT end;

invariant "aligner never runs ahead of lcc by more than one"
  forall p : part_t do part[p].n <= lcc + 1 end;

invariant "merge crossing never passes the aligners"
  forall r : region_t do forall p : part_t do merge[r].cur <= part[p].n end end;

invariant "route queues hold crossings not yet merged"
  forall p : part_t do forall r : region_t do
    forall i : 0 .. QUEUE_DEPTH - 1 do
      i >= part[p].queue[r].count
      | part[p].queue[r].slot[i].kind = STUB
      | part[p].queue[r].slot[i].xing >= merge[r].cur
      | (merge[r].beat = MARKER_BEAT & i = 0
         & part[p].queue[r].slot[i].xing + 1 = merge[r].cur)
    end
  end end;

invariant "a settled merge with credit leaves no beat waiting"
  busy | forall r : region_t do
    merge[r].credits = 0 | (!all_markers(r) & !any_stub(r))
  end;

liveness "every state can reach a clean finish once credits return"
  finished();
