-- ======================================================================
-- pipeline.m  Partition pipeline and replay, cycle by cycle
-- ======================================================================
--
-- Three threads share one set of two ways, two lines map to it, and a
-- second core stores at the L2. Each rule "clock" is one clk_core edge.
-- The L2 and the crossbar may take no cycles at all, which makes every
-- round trip shorter than in the design. Each line is stored at most
-- once, to keep the run under five minutes, so two stores to one line
-- are covered by messages.m only. Resets, tag parity errors, the merge
-- buffer and byte masks are left out. An invalidation is acknowledged
-- on the edge that applies it, and an acknowledgment that writes a way
-- whose valid bit is clear is not modelled, because a fill rewrites
-- both rows before it sets the bit.

-- ----------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------

const
  THREADS     : 3;
  WAYS        : 2;
  LINES       : 2;
  SAB_DEPTH   : 2;
  STORE_SHARE : 2;
  REQ_CREDITS : 2;
  INV_MAX     : 1;
  MAX_VERSION : 1;
  FILLQ_DEPTH : THREADS + STORE_SHARE;
  RTN_DEPTH   : THREADS + STORE_SHARE + INV_MAX;

  -- Both are true in the design. Setting one false shows the failure
  -- that the rule prevents.
  INSTALL_CHECKS_STORES  : true;
  LOAD_CARRIES_LMB_MATCH : true;

type
  Thread  : scalarset(THREADS);
  Way     : scalarset(WAYS);
  Line    : scalarset(LINES);
  Version : 0..MAX_VERSION;
  Entry   : 0..SAB_DEPTH - 1;

  CacheWay : record
    valid : boolean;
    line  : Line;
    data  : Version;
  end;

  LoadMiss : record
    busy    : boolean;
    line    : Line;
    install : boolean;
    way     : Way;
    mark    : boolean;
    floor   : Version;
  end;

  StoreEntry : record
    line : Line;
    hit  : boolean;
    way  : Way;
    mark : boolean;
  end;

  StoreBuffer : record
    head  : Entry;
    count : 0..SAB_DEPTH;
    entry : array [Entry] of StoreEntry;
  end;

  -- stage[1] is the P0 register, whose request looks up in P1, and
  -- stage[2] and stage[3] hold P2 and P3. The lookup fields are filled on
  -- the edge that ends P1.
  Stage : record
    busy      : boolean;
    thread    : Thread;
    store     : boolean;
    line      : Line;
    looked_up : boolean;
    hit       : boolean;
    way       : Way;
    data      : Version;
    lmb_match : boolean;
    own_store : boolean;
    mark      : boolean;
  end;

  ReqKind : enum { LOAD, STORE };

  Request : record
    kind    : ReqKind;
    thread  : Thread;
    line    : Line;
    install : boolean;
    way     : Way;
    entry   : Entry;
  end;

  RtnKind : enum { FILL, ACK, INV };

  Packet : record
    busy   : boolean;
    kind   : RtnKind;
    thread : Thread;
    line   : Line;
    entry  : Entry;
    data   : Version;
    way    : Way;
  end;

  ReqQueue : record
    count : 0..REQ_CREDITS;
    item  : array [0..REQ_CREDITS - 1] of Request;
  end;

  FillQueue : record
    count : 0..FILLQ_DEPTH;
    item  : array [0..FILLQ_DEPTH - 1] of Packet;
  end;

  RtnQueue : record
    count : 0..RTN_DEPTH;
    item  : array [0..RTN_DEPTH - 1] of Packet;
  end;

  StageIndex : 1..3;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- partition
  l1       : array [Way] of CacheWay;
  lmb      : array [Thread] of LoadMiss;
  sab      : array [Thread] of StoreBuffer;
  stage    : array [StageIndex] of Stage;
  rtn      : Packet;
  fillq    : FillQueue;
  fill_half : boolean;
  credits  : 0..REQ_CREDITS;

  -- top, crossbar and L2
  reqch    : ReqQueue;
  rtnch    : RtnQueue;
  mem      : array [Line] of Version;
  dir      : array [Way] of Line;

  -- checker
  minver   : array [Line] of Version;
  own      : array [Thread] of array [Line] of Version;

-- ----------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------

function Max(a: Version; b: Version): Version;
begin
  if a > b then return a; else return b; endif;
end;

procedure FreeWay(w: Way);
begin
  undefine l1[w];
  l1[w].valid := false;
end;

procedure FreeLoadMiss(t: Thread);
begin
  undefine lmb[t];
  lmb[t].busy := false;
end;

procedure FreeStage(i: StageIndex);
begin
  undefine stage[i];
  stage[i].busy := false;
end;

procedure FreePacket(var p: Packet);
begin
  undefine p;
  p.busy := false;
end;

function Recorded(w: Way; x: Line): boolean;
begin
  if isundefined(dir[w]) then return false; endif;
  return dir[w] = x;
end;

function InPipeline(t: Thread): boolean;
begin
  return exists i: StageIndex do
    stage[i].busy & stage[i].thread = t
  endexists;
end;

function StoresInPipeline(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: StageIndex do
    if stage[i].busy then
      if stage[i].store then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function RequestsInPipeline(): 0..3;
var n: 0..3;
begin
  n := 0;
  for i: StageIndex do
    if stage[i].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function StoresHeld(): 0..THREADS * SAB_DEPTH;
var n: 0..THREADS * SAB_DEPTH;
begin
  n := 0;
  for t: Thread do n := n + sab[t].count; endfor;
  return n;
end;

function StoresAhead(x: Line): 0..3 + REQ_CREDITS;
var n: 0..3 + REQ_CREDITS;
begin
  n := 0;
  for i: StageIndex do
    if stage[i].busy then
      if stage[i].store & stage[i].line = x then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to REQ_CREDITS - 1 do
    if i < reqch.count then
      if reqch.item[i].kind = STORE & reqch.item[i].line = x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function InvsInFlight(): 0..RTN_DEPTH + 1;
var n: 0..RTN_DEPTH + 1;
begin
  n := 0;
  for i := 0 to RTN_DEPTH - 1 do
    if i < rtnch.count then
      if rtnch.item[i].kind = INV then n := n + 1; endif;
    endif;
  endfor;
  if rtn.busy then
    if rtn.kind = INV then n := n + 1; endif;
  endif;
  return n;
end;

function OwnStorePending(t: Thread; x: Line): boolean;
begin
  for i := 0 to SAB_DEPTH - 1 do
    if i < sab[t].count then
      if sab[t].entry[(sab[t].head + i) % SAB_DEPTH].line = x then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function AllocatingMissTo(x: Line): boolean;
begin
  return exists t: Thread do
    lmb[t].busy & lmb[t].install & lmb[t].line = x
  endexists;
end;

function WayHeld(w: Way): boolean;
begin
  return exists t: Thread do
    lmb[t].busy & lmb[t].install & lmb[t].way = w
  endexists;
end;

function StoreToLineInPipeline(x: Line): boolean;
begin
  return exists i: StageIndex do
    stage[i].busy & stage[i].store & stage[i].line = x
  endexists;
end;

procedure MarkStoresOnWay(w: Way);
var e: Entry;
begin
  for t: Thread do
    for i := 0 to SAB_DEPTH - 1 do
      if i < sab[t].count then
        e := (sab[t].head + i) % SAB_DEPTH;
        if sab[t].entry[e].hit & sab[t].entry[e].way = w then
          sab[t].entry[e].mark := true;
        endif;
      endif;
    endfor;
  endfor;
end;

-- A load miss in P3 that allocates takes any way that no load miss holds.
function P3Allocates(): boolean;
var s3: Stage;
begin
  s3 := stage[3];
  if !s3.busy then return false; endif;
  if s3.store then return false; endif;
  if s3.hit | s3.own_store | AllocatingMissTo(s3.line) then return false; endif;
  if LOAD_CARRIES_LMB_MATCH & s3.lmb_match then return false; endif;
  return exists w: Way do !WayHeld(w) endexists;
end;

procedure PushRequest(r: Request);
begin
  assert reqch.count < REQ_CREDITS "request sent without a credit";
  reqch.item[reqch.count] := r;
  reqch.count := reqch.count + 1;
end;

procedure PushReturn(p: Packet);
begin
  assert rtnch.count < RTN_DEPTH "return channel overflow";
  rtnch.item[rtnch.count] := p;
  rtnch.count := rtnch.count + 1;
end;

procedure PopFill();
begin
  for i := 0 to FILLQ_DEPTH - 1 do
    if i + 1 < fillq.count then fillq.item[i] := fillq.item[i + 1]; endif;
  endfor;
  undefine fillq.item[fillq.count - 1];
  fillq.count := fillq.count - 1;
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- Every decision below reads the registers as they were before the edge,
-- and the writes follow in the order P3, replay, invalidation, so that
-- an invalidation clear wins over a fill's set and marks every entry
-- allocated on the same edge.
procedure Clock(incoming: Stage; deliver: boolean; replay: boolean;
                var victim: Way);
var
  s3         : Stage;
  lookup     : Stage;
  inv        : boolean;
  inv_way    : Way;
  inv_line   : Line;
  inv_data   : Version;
  install    : boolean;
  do_fill    : boolean;
  do_ack     : boolean;
  head       : Packet;
  fill_way   : Way;
  fill_set   : boolean;
  e          : Entry;
  ack_entry  : Entry;
  ack_write  : boolean;
  ack_way    : Way;
  alloc_way  : boolean;
  r          : Request;
begin
  -- invalidation captured on the last edge
  inv := false;
  if rtn.busy then
    if rtn.kind = INV then
      inv      := true;
      inv_way  := rtn.way;
      inv_line := rtn.line;
      inv_data := rtn.data;
    endif;
  endif;

  -- P1 lookup
  undefine lookup;
  lookup.busy := false;
  if stage[1].busy then
    lookup := stage[1];
    lookup.looked_up := true;
    lookup.hit       := false;
    lookup.mark      := false;
    for w: Way do
      if l1[w].valid & l1[w].line = lookup.line then
        lookup.hit  := true;
        lookup.way  := w;
        if !lookup.store then lookup.data := l1[w].data; endif;
      endif;
    endfor;
    lookup.lmb_match := AllocatingMissTo(lookup.line);
    lookup.own_store := OwnStorePending(lookup.thread, lookup.line);
    if lookup.hit & !lookup.store & !lookup.own_store then
      assert lookup.data >= minver[lookup.line] "load hit returns stale data";
      assert lookup.data >= own[lookup.thread][lookup.line]
        "load hit misses its own store";
    endif;
  endif;

  -- replay choice
  do_fill := false;
  do_ack  := false;
  fill_set := false;
  if replay & fillq.count > 0 then
    head := fillq.item[0];
    if head.kind = FILL & !stage[1].busy then
      do_fill := true;
    elsif head.kind = ACK then
      if !stage[1].busy then
        do_ack := true;
      elsif stage[1].store then
        do_ack := true;
      endif;
    endif;
  endif;

  -- fill install decision, from the marks before the edge
  if do_fill & fill_half then
    assert lmb[head.thread].busy "fill with no load miss outstanding";
    assert lmb[head.thread].line = head.line "fill for another line";
    assert head.data >= lmb[head.thread].floor "fill returns stale data";
    assert head.data >= own[head.thread][head.line] "fill misses its own store";
    if lmb[head.thread].install & !lmb[head.thread].mark then
      fill_set := true;
      fill_way := lmb[head.thread].way;
      if INSTALL_CHECKS_STORES & StoreToLineInPipeline(head.line) then
        fill_set := false;
      endif;
    endif;
  endif;

  -- acknowledgment write decision
  ack_write := false;
  if do_ack then
    assert sab[head.thread].count > 0 "acknowledgment with no store outstanding";
    assert sab[head.thread].head = head.entry "store acknowledgment out of order";
    ack_entry := head.entry;
    if sab[head.thread].entry[ack_entry].hit &
       !sab[head.thread].entry[ack_entry].mark then
      ack_way := sab[head.thread].entry[ack_entry].way;
      if l1[ack_way].valid then
        ack_write := true;
      endif;
    endif;
  endif;

  -- P3
  s3 := stage[3];
  alloc_way := false;
  if s3.busy then
    undefine r;
    r.thread := s3.thread;
    r.line   := s3.line;

    if !s3.store then
      if s3.hit & !s3.own_store then
        credits := credits + 1;
      else
        install := P3Allocates();
        lmb[s3.thread].busy    := true;
        lmb[s3.thread].line    := s3.line;
        lmb[s3.thread].install := install;
        lmb[s3.thread].mark    := false;
        lmb[s3.thread].floor   := minver[s3.line];
        r.kind    := LOAD;
        r.install := install;
        if install then
          alloc_way := true;
          lmb[s3.thread].way := victim;
          r.way := victim;
        endif;
      endif;
    else
      e := (sab[s3.thread].head + sab[s3.thread].count) % SAB_DEPTH;
      undefine sab[s3.thread].entry[e];
      sab[s3.thread].entry[e].line := s3.line;
      sab[s3.thread].entry[e].hit  := false;
      sab[s3.thread].entry[e].mark := s3.mark;
      if s3.hit then
        if l1[s3.way].valid then
          sab[s3.thread].entry[e].hit := true;
          sab[s3.thread].entry[e].way := s3.way;
        endif;
      endif;
      sab[s3.thread].count := sab[s3.thread].count + 1;
      for v: Thread do
        if lmb[v].busy & lmb[v].line = s3.line then
          lmb[v].mark := true;
        endif;
      endfor;
      r.kind  := STORE;
      r.entry := e;
    endif;

    if s3.store | !s3.hit | s3.own_store then
      PushRequest(r);
    endif;
  endif;

  -- victim of a load miss
  if alloc_way then
    if ack_write then
      if ack_way = victim then ack_write := false; endif;
    endif;
    FreeWay(victim);
    MarkStoresOnWay(victim);
  endif;

  -- replay
  if do_fill then
    if !fill_half then
      fill_half := true;
    else
      if fill_set then
        l1[fill_way].valid := true;
        l1[fill_way].line  := head.line;
        l1[fill_way].data  := head.data;
      endif;
      FreeLoadMiss(head.thread);
      fill_half := false;
      PopFill();
    endif;
  endif;

  if do_ack then
    if ack_write then
      assert l1[ack_way].line = sab[head.thread].entry[ack_entry].line
        "acknowledgment writes another line";
      assert l1[ack_way].data + 1 = head.data
        "acknowledgment merges into a stale line";
      l1[ack_way].data := head.data;
    endif;
    minver[head.line] := Max(minver[head.line], head.data);
    undefine sab[head.thread].entry[ack_entry];
    sab[head.thread].head  := (ack_entry + 1) % SAB_DEPTH;
    sab[head.thread].count := sab[head.thread].count - 1;
    PopFill();
  endif;

  -- pipeline advance
  stage[3] := stage[2];
  stage[2] := lookup;
  stage[1] := incoming;
  if incoming.busy then
    credits := credits - 1;
  endif;

  -- invalidation applied
  if inv then
    FreeWay(inv_way);
    for v: Thread do
      if lmb[v].busy & lmb[v].install then
        if lmb[v].way = inv_way then lmb[v].mark := true; endif;
      endif;
    endfor;
    MarkStoresOnWay(inv_way);
    for i: StageIndex do
      if stage[i].busy then
        if stage[i].looked_up & stage[i].hit then
          if stage[i].way = inv_way then stage[i].mark := true; endif;
        endif;
      endif;
    endfor;
    minver[inv_line] := Max(minver[inv_line], inv_data);
  endif;

  -- return capture
  if rtn.busy & !inv then
    assert fillq.count < FILLQ_DEPTH "fill queue overflow";
    fillq.item[fillq.count] := rtn;
    fillq.count := fillq.count + 1;
  endif;
  FreePacket(rtn);
  if deliver & rtnch.count > 0 then
    rtn := rtnch.item[0];
    for i := 0 to RTN_DEPTH - 1 do
      if i + 1 < rtnch.count then rtnch.item[i] := rtnch.item[i + 1]; endif;
    endfor;
    undefine rtnch.item[rtnch.count - 1];
    rtnch.count := rtnch.count - 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Clock rules
-- ----------------------------------------------------------------------

function Ready(t: Thread; st: boolean; x: Line): boolean;
begin
  if InPipeline(t) | lmb[t].busy | sab[t].count = SAB_DEPTH then
    return false;
  endif;
  if credits = 0 then return false; endif;
  if st then
    if StoresHeld() + StoresInPipeline() >= STORE_SHARE then return false; endif;
    -- model bound, not a design rule
    if mem[x] + StoresAhead(x) >= MAX_VERSION then return false; endif;
  endif;
  return true;
end;

-- The crossbar may hold a return back for any number of cycles, and the
-- replay engine may wait before it takes a slot. A fill slot needs P1
-- empty and an acknowledgment slot needs no load in P1.
function Choices(deliver: boolean; replay: boolean): boolean;
begin
  if deliver & rtnch.count = 0 then return false; endif;
  if replay then
    if fillq.count = 0 then return false; endif;
    if stage[1].busy then
      if fillq.item[0].kind = FILL | !stage[1].store then return false; endif;
    endif;
  endif;
  return true;
end;

function NewRequest(t: Thread; x: Line; st: boolean): Stage;
var s: Stage;
begin
  undefine s;
  s.busy      := true;
  s.thread    := t;
  s.store     := st;
  s.line      := x;
  s.looked_up := false;
  return s;
end;

function Idle(): Stage;
var s: Stage;
begin
  undefine s;
  s.busy := false;
  return s;
end;

ruleset deliver: boolean; replay: boolean do

  ruleset t: Thread; x: Line; st: boolean do
    rule "clock, request accepted"
      Choices(deliver, replay) & Ready(t, st, x) & !P3Allocates()
    ==>
    var none: Way;
    begin
      undefine none;
      Clock(NewRequest(t, x, st), deliver, replay, none);
    end;

    ruleset v: Way do
      rule "clock, request accepted, victim chosen"
        Choices(deliver, replay) & Ready(t, st, x) & P3Allocates() & !WayHeld(v)
      ==>
      begin
        Clock(NewRequest(t, x, st), deliver, replay, v);
      end;
    end;
  end;

  rule "clock, no request"
    Choices(deliver, replay) & !P3Allocates()
  ==>
  var none: Way;
  begin
    undefine none;
    Clock(Idle(), deliver, replay, none);
  end;

  ruleset v: Way do
    rule "clock, no request, victim chosen"
      Choices(deliver, replay) & P3Allocates() & !WayHeld(v)
    ==>
    begin
      Clock(Idle(), deliver, replay, v);
    end;
  end;

end;

-- ----------------------------------------------------------------------
-- L2
-- ----------------------------------------------------------------------

rule "L2 takes request"
  reqch.count > 0
==>
var r: Request; p: Packet;
begin
  r := reqch.item[0];
  for i := 0 to REQ_CREDITS - 1 do
    if i + 1 < reqch.count then reqch.item[i] := reqch.item[i + 1]; endif;
  endfor;
  undefine reqch.item[reqch.count - 1];
  reqch.count := reqch.count - 1;
  credits := credits + 1;

  undefine p;
  p.busy   := true;
  p.thread := r.thread;
  p.line   := r.line;
  if r.kind = LOAD then
    if r.install then
      for w: Way do
        if Recorded(w, r.line) then undefine dir[w]; endif;
      endfor;
      dir[r.way] := r.line;
    endif;
    p.kind := FILL;
    p.data := mem[r.line];
  else
    assert mem[r.line] < MAX_VERSION "store beyond the version bound";
    mem[r.line] := mem[r.line] + 1;
    p.kind  := ACK;
    p.entry := r.entry;
    p.data  := mem[r.line];
    own[r.thread][r.line] := mem[r.line];
  endif;
  PushReturn(p);
end;

ruleset x: Line do
  rule "other core stores"
    mem[x] + StoresAhead(x) < MAX_VERSION & InvsInFlight() < INV_MAX
  ==>
  var p: Packet;
  begin
    mem[x] := mem[x] + 1;
    for w: Way do
      if Recorded(w, x) then
        undefine dir[w];
        undefine p;
        p.busy := true;
        p.kind := INV;
        p.line := x;
        p.way  := w;
        p.data := mem[x];
        PushReturn(p);
      endif;
    endfor;
  end;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  for w: Way do FreeWay(w); endfor;
  for t: Thread do
    FreeLoadMiss(t);
    undefine sab[t];
    sab[t].head  := 0;
    sab[t].count := 0;
  endfor;
  for i: StageIndex do FreeStage(i); endfor;
  FreePacket(rtn);
  undefine fillq;
  fillq.count := 0;
  fill_half    := false;
  credits     := REQ_CREDITS;

  undefine reqch;
  reqch.count := 0;
  undefine rtnch;
  rtnch.count := 0;
  for x: Line do
    mem[x]    := 0;
    minver[x] := 0;
    for t: Thread do own[t][x] := 0; endfor;
  endfor;
  undefine dir;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "a line is held in one way only"
  forall v: Way do forall w: Way do
    (v != w & l1[v].valid & l1[w].valid) -> l1[v].line != l1[w].line
  endforall endforall;

invariant "the L1 holds no data older than the core may read"
  forall w: Way do
    l1[w].valid -> l1[w].data >= minver[l1[w].line]
  endforall;

invariant "request credits are conserved"
  credits + RequestsInPipeline() + reqch.count = REQ_CREDITS;

liveness "every request and invalidation completes"
  RequestsInPipeline() = 0 & reqch.count = 0 & rtnch.count = 0 &
  !rtn.busy & fillq.count = 0 &
  forall t: Thread do !lmb[t].busy & sab[t].count = 0 endforall;
