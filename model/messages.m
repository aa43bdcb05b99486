-- ======================================================================
-- messages.m  L1, crossbar and L2 message protocol
-- ======================================================================
--
-- One partition with two threads, one set of two ways and two lines that
-- map to it. A second core only stores at the L2, where its stores send
-- invalidations. Each lookup, allocation and replay is one step, and the
-- cycle timing is covered by pipeline.m. Data is a version number per
-- line that the L2 assigns, so byte masks, the requested word and the
-- merge buffer are left out. Returns reach the partition in the step
-- that sends them, because the partition cannot see the L2 in between
-- and the crossbar keeps their order. The responder queue and the
-- crossbar's acknowledgment path are one queue. A grant that meets a
-- partition reset, the INV_GUARD window and the register crossing are
-- left out.

-- ----------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------

const
  THREADS          : 2;
  WAYS             : 2;
  LINES            : 2;
  SAB_DEPTH        : 2;
  STORE_SHARE      : 2;
  TOPQ_DEPTH       : 1;
  XBAR_REQ_CREDITS : 1;
  INV_MAX          : 2;
  MAX_VERSION      : 2;
  FILLQ_DEPTH      : THREADS + STORE_SHARE;

  -- Both are true in the design. Setting one false shows the failure
  -- that the rule prevents.
  L2_DROPS_OTHER_RECORDS : true;
  PART_RESET_DRAINS      : true;

type
  Thread  : scalarset(THREADS);
  Way     : scalarset(WAYS);
  Line    : scalarset(LINES);
  Version : 0..MAX_VERSION;
  Entry   : 0..SAB_DEPTH - 1;
  InvId   : 0..INV_MAX;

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

  ReqKind : enum { LOAD, STORE };

  Request : record
    kind    : ReqKind;
    thread  : Thread;
    line    : Line;
    install : boolean;
    way     : Way;
    entry   : Entry;
    epoch   : boolean;
  end;

  RtnKind : enum { FILL, ACK, INV };

  Packet : record
    kind   : RtnKind;
    thread : Thread;
    line   : Line;
    entry  : Entry;
    data   : Version;
    epoch  : boolean;
    way    : Way;
    id     : InvId;
  end;

  PendingInv : record
    id   : InvId;
    line : Line;
    way  : Way;
    data : Version;
  end;

  ReqQueue : record
    count : 0..TOPQ_DEPTH;
    item  : array [0..TOPQ_DEPTH - 1] of Request;
  end;

  XbarQueue : record
    count : 0..XBAR_REQ_CREDITS;
    item  : array [0..XBAR_REQ_CREDITS - 1] of Request;
  end;

  FillQueue : record
    count : 0..FILLQ_DEPTH;
    item  : array [0..FILLQ_DEPTH - 1] of Packet;
  end;

  IdQueue : record
    count : 0..INV_MAX;
    item  : array [0..INV_MAX - 1] of InvId;
  end;

  InvList : record
    count : 0..INV_MAX;
    item  : array [0..INV_MAX - 1] of PendingInv;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- partition
  l1          : array [Way] of CacheWay;
  lmb         : array [Thread] of LoadMiss;
  sab         : array [Thread] of StoreBuffer;
  fillq       : FillQueue;
  epoch       : boolean;
  part_reset  : boolean;

  -- always-on top
  topq        : ReqQueue;
  xbar_credit : 0..XBAR_REQ_CREDITS;
  outstanding : 0..THREADS + STORE_SHARE;
  ackq        : IdQueue;
  rtn_ready   : boolean;

  -- crossbar
  reqch       : XbarQueue;
  credit_back : 0..XBAR_REQ_CREDITS;

  -- L2
  mem         : array [Line] of Version;
  dir         : array [Way] of Line;
  invs        : InvList;

  -- checker
  minver      : array [Line] of Version;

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

procedure ClearStoreBuffer(t: Thread);
begin
  undefine sab[t];
  sab[t].head  := 0;
  sab[t].count := 0;
end;

function HitWay(x: Line): boolean;
begin
  return exists w: Way do l1[w].valid & l1[w].line = x endexists;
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

function StoresHeld(): 0..THREADS * SAB_DEPTH;
var n: 0..THREADS * SAB_DEPTH;
begin
  n := 0;
  for t: Thread do n := n + sab[t].count; endfor;
  return n;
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

function Recorded(w: Way; x: Line): boolean;
begin
  if isundefined(dir[w]) then return false; endif;
  return dir[w] = x;
end;

function FreeWayExists(): boolean;
begin
  return exists w: Way do !WayHeld(w) endexists;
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

function StoresAhead(x: Line): 0..TOPQ_DEPTH + XBAR_REQ_CREDITS;
var n: 0..TOPQ_DEPTH + XBAR_REQ_CREDITS;
begin
  n := 0;
  for i := 0 to TOPQ_DEPTH - 1 do
    if i < topq.count then
      if topq.item[i].kind = STORE & topq.item[i].line = x then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to XBAR_REQ_CREDITS - 1 do
    if i < reqch.count then
      if reqch.item[i].kind = STORE & reqch.item[i].line = x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function FreeId(): InvId;
var used: boolean;
begin
  for id: InvId do
    used := false;
    for i := 0 to INV_MAX - 1 do
      if i < invs.count then
        if invs.item[i].id = id then used := true; endif;
      endif;
    endfor;
    if !used then return id; endif;
  endfor;
  error "no free invalidation identifier";
end;

procedure PushTop(r: Request);
begin
  assert topq.count < TOPQ_DEPTH "top request queue overflow";
  topq.item[topq.count] := r;
  topq.count := topq.count + 1;
end;

procedure ResetPartition();
begin
  for w: Way do FreeWay(w); endfor;
  for t: Thread do
    FreeLoadMiss(t);
    ClearStoreBuffer(t);
  endfor;
  undefine fillq;
  fillq.count := 0;
  undefine topq;
  topq.count := 0;
end;

-- ----------------------------------------------------------------------
-- Core requests
-- ----------------------------------------------------------------------

function CoreReady(t: Thread): boolean;
begin
  return rtn_ready & !part_reset & !lmb[t].busy;
end;

function StoreReady(t: Thread; x: Line): boolean;
begin
  return CoreReady(t) & topq.count < TOPQ_DEPTH &
         sab[t].count < SAB_DEPTH & StoresHeld() < STORE_SHARE &
         mem[x] + StoresAhead(x) < MAX_VERSION;  -- model bound
end;

procedure SendNonAllocatingLoad(t: Thread; x: Line);
var r: Request;
begin
  lmb[t].busy    := true;
  lmb[t].line    := x;
  lmb[t].install := false;
  lmb[t].mark    := false;
  lmb[t].floor   := minver[x];

  undefine r;
  r.kind    := LOAD;
  r.thread  := t;
  r.line    := x;
  r.install := false;
  r.epoch   := epoch;
  PushTop(r);
end;

procedure SendStore(t: Thread; x: Line);
var e: Entry; r: Request;
begin
  e := (sab[t].head + sab[t].count) % SAB_DEPTH;
  undefine sab[t].entry[e];
  sab[t].entry[e].line := x;
  sab[t].entry[e].hit  := false;
  sab[t].entry[e].mark := false;
  for w: Way do
    if l1[w].valid & l1[w].line = x then
      sab[t].entry[e].hit := true;
      sab[t].entry[e].way := w;
    endif;
  endfor;
  sab[t].count := sab[t].count + 1;

  for u: Thread do
    if lmb[u].busy & lmb[u].line = x then
      lmb[u].mark := true;
    endif;
  endfor;

  undefine r;
  r.kind   := STORE;
  r.thread := t;
  r.line   := x;
  r.entry  := e;
  r.epoch  := epoch;
  PushTop(r);
end;

-- A tag parity error is found by a lookup. The way in error is dropped
-- without telling the L2 and its store entries are marked.
procedure ParityError(w: Way);
begin
  FreeWay(w);
  MarkStoresOnWay(w);
end;

ruleset t: Thread; x: Line do

  rule "load hit"
    CoreReady(t) & HitWay(x) & !OwnStorePending(t, x)
  ==>
  begin
    for w: Way do
      if l1[w].valid & l1[w].line = x then
        assert l1[w].data >= minver[x] "load hit returns stale data";
      endif;
    endfor;
  end;

  -- A load that hits but has a store of its own thread outstanding to the
  -- line goes to the L2 behind that store.
  rule "load miss, not allocating"
    CoreReady(t) & topq.count < TOPQ_DEPTH &
    (OwnStorePending(t, x) |
     (!HitWay(x) & (AllocatingMissTo(x) | !FreeWayExists())))
  ==>
  begin
    SendNonAllocatingLoad(t, x);
  end;

  rule "store"
    StoreReady(t, x)
  ==>
  begin
    SendStore(t, x);
  end;

end;

ruleset t: Thread; x: Line; w: Way do

  rule "load miss, allocating"
    CoreReady(t) & topq.count < TOPQ_DEPTH &
    !HitWay(x) & !OwnStorePending(t, x) & !AllocatingMissTo(x) &
    !WayHeld(w)
  ==>
  var r: Request;
  begin
    FreeWay(w);
    MarkStoresOnWay(w);

    lmb[t].busy    := true;
    lmb[t].line    := x;
    lmb[t].install := true;
    lmb[t].way     := w;
    lmb[t].mark    := false;
    lmb[t].floor   := minver[x];

    undefine r;
    r.kind    := LOAD;
    r.thread  := t;
    r.line    := x;
    r.install := true;
    r.way     := w;
    r.epoch   := epoch;
    PushTop(r);
  end;

  -- A load that meets the error goes to the L2 as a non-allocating miss,
  -- whether or not another way holds its line.
  rule "load with a tag parity error"
    CoreReady(t) & topq.count < TOPQ_DEPTH & l1[w].valid
  ==>
  begin
    ParityError(w);
    SendNonAllocatingLoad(t, x);
  end;

  -- The ways in error do not count as store hits.
  rule "store with a tag parity error"
    StoreReady(t, x) & l1[w].valid
  ==>
  begin
    ParityError(w);
    SendStore(t, x);
  end;

end;

-- ----------------------------------------------------------------------
-- Arbiter and crossbar
-- ----------------------------------------------------------------------

rule "grant"
  topq.count > 0 & xbar_credit > 0
==>
begin
  reqch.item[reqch.count] := topq.item[0];
  reqch.count := reqch.count + 1;
  for i := 0 to TOPQ_DEPTH - 1 do
    if i + 1 < topq.count then topq.item[i] := topq.item[i + 1]; endif;
  endfor;
  undefine topq.item[topq.count - 1];
  topq.count := topq.count - 1;
  xbar_credit := xbar_credit - 1;
  outstanding := outstanding + 1;
end;

rule "request credit returned"
  credit_back > 0
==>
begin
  credit_back := credit_back - 1;
  xbar_credit := xbar_credit + 1;
end;

-- ----------------------------------------------------------------------
-- Return port
-- ----------------------------------------------------------------------

procedure Deliver(r: Packet);
begin
  if r.kind = INV then
    if !part_reset then
      FreeWay(r.way);
      for t: Thread do
        if lmb[t].busy & lmb[t].install then
          if lmb[t].way = r.way then lmb[t].mark := true; endif;
        endif;
      endfor;
      MarkStoresOnWay(r.way);
    endif;
    assert ackq.count < INV_MAX "responder queue overflow";
    ackq.item[ackq.count] := r.id;
    ackq.count := ackq.count + 1;
    minver[r.line] := Max(minver[r.line], r.data);
  else
    assert outstanding > 0 "return with no request outstanding";
    outstanding := outstanding - 1;
    if !part_reset & r.epoch = epoch then
      assert fillq.count < FILLQ_DEPTH "fill queue overflow";
      fillq.item[fillq.count] := r;
      fillq.count := fillq.count + 1;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------
-- L2
-- ----------------------------------------------------------------------

rule "L2 takes request"
  reqch.count > 0
==>
var r: Request; ret: Packet;
begin
  r := reqch.item[0];
  for i := 0 to XBAR_REQ_CREDITS - 1 do
    if i + 1 < reqch.count then reqch.item[i] := reqch.item[i + 1]; endif;
  endfor;
  undefine reqch.item[reqch.count - 1];
  reqch.count := reqch.count - 1;
  credit_back := credit_back + 1;

  undefine ret;
  ret.thread := r.thread;
  ret.epoch  := r.epoch;

  if r.kind = LOAD then
    if r.install then
      if L2_DROPS_OTHER_RECORDS then
        for w: Way do
          if Recorded(w, r.line) then undefine dir[w]; endif;
        endfor;
      endif;
      dir[r.way] := r.line;
    endif;
    ret.kind := FILL;
    ret.line := r.line;
    ret.data := mem[r.line];
  else
    assert mem[r.line] < MAX_VERSION "store beyond the version bound";
    mem[r.line] := mem[r.line] + 1;
    ret.kind  := ACK;
    ret.entry := r.entry;
    ret.data  := mem[r.line];
  endif;
  Deliver(ret);
end;

-- The other core's store. It needs a free invalidation slot only when
-- the directory holds the line for this core.
ruleset x: Line do
  rule "other core stores"
    mem[x] + StoresAhead(x) < MAX_VERSION &
    (invs.count < INV_MAX | !exists w: Way do Recorded(w, x) endexists)
  ==>
  var n: 0..WAYS; p: PendingInv; ret: Packet;
  begin
    mem[x] := mem[x] + 1;

    n := 0;
    undefine p;
    for w: Way do
      if Recorded(w, x) then
        n := n + 1;
        p.way := w;
        undefine dir[w];
      endif;
    endfor;
    assert n <= 1 "invalidation must name two ways of one set";

    if n = 1 then
      p.id   := FreeId();
      p.line := x;
      p.data := mem[x];
      invs.item[invs.count] := p;
      invs.count := invs.count + 1;
      if rtn_ready then
        undefine ret;
        ret.kind := INV;
        ret.line := x;
        ret.way  := p.way;
        ret.data := p.data;
        ret.id   := p.id;
        Deliver(ret);
      endif;
    endif;
  end;
end;

rule "L2 takes acknowledgment"
  ackq.count > 0
==>
var id: InvId;
begin
  id := ackq.item[0];
  for i := 0 to INV_MAX - 1 do
    if i + 1 < ackq.count then ackq.item[i] := ackq.item[i + 1]; endif;
  endfor;
  undefine ackq.item[ackq.count - 1];
  ackq.count := ackq.count - 1;

  assert invs.count > 0 "acknowledgment with no invalidation outstanding";
  assert invs.item[0].id = id "acknowledgment out of order";
  for i := 0 to INV_MAX - 1 do
    if i + 1 < invs.count then invs.item[i] := invs.item[i + 1]; endif;
  endfor;
  undefine invs.item[invs.count - 1];
  invs.count := invs.count - 1;
end;

-- ----------------------------------------------------------------------
-- Replay
-- ----------------------------------------------------------------------

rule "replay"
  fillq.count > 0 & !part_reset
==>
var r: Packet; e: Entry; w: Way;
begin
  r := fillq.item[0];
  for i := 0 to FILLQ_DEPTH - 1 do
    if i + 1 < fillq.count then fillq.item[i] := fillq.item[i + 1]; endif;
  endfor;
  undefine fillq.item[fillq.count - 1];
  fillq.count := fillq.count - 1;

  if r.kind = FILL then
    assert lmb[r.thread].busy "fill with no load miss outstanding";
    assert lmb[r.thread].line = r.line "fill for another line";
    assert r.data >= lmb[r.thread].floor "fill returns stale data";
    if lmb[r.thread].install & !lmb[r.thread].mark then
      w := lmb[r.thread].way;
      assert !l1[w].valid "fill installs over a valid way";
      l1[w].valid := true;
      l1[w].line  := r.line;
      l1[w].data  := r.data;
    endif;
    FreeLoadMiss(r.thread);
  else
    assert sab[r.thread].count > 0 "acknowledgment with no store outstanding";
    assert sab[r.thread].head = r.entry "store acknowledgment out of order";
    e := r.entry;
    if sab[r.thread].entry[e].hit & !sab[r.thread].entry[e].mark then
      w := sab[r.thread].entry[e].way;
      if l1[w].valid then
        assert l1[w].line = sab[r.thread].entry[e].line
          "acknowledgment writes another line";
        assert l1[w].data + 1 = r.data
          "acknowledgment merges into a stale line";
        l1[w].data := r.data;
      endif;
    endif;
    minver[sab[r.thread].entry[e].line] :=
      Max(minver[sab[r.thread].entry[e].line], r.data);
    undefine sab[r.thread].entry[e];
    sab[r.thread].head  := (e + 1) % SAB_DEPTH;
    sab[r.thread].count := sab[r.thread].count - 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------

rule "partition reset"
  rtn_ready & !part_reset
==>
begin
  ResetPartition();
  part_reset := true;
  epoch := !epoch;
end;

rule "partition leaves reset"
  rtn_ready & part_reset & (outstanding = 0 | !PART_RESET_DRAINS)
==>
begin
  part_reset := false;
end;

-- The crossbar drops everything of this DCU and both credit pools
-- restart. Unacknowledged invalidations are sent again on release.
rule "clk_core reset"
  rtn_ready
==>
begin
  ResetPartition();
  part_reset  := true;
  epoch       := false;
  outstanding := 0;
  undefine ackq;
  ackq.count  := 0;
  xbar_credit := XBAR_REQ_CREDITS;

  undefine reqch;
  reqch.count := 0;
  credit_back := 0;

  rtn_ready := false;
end;

rule "clk_core reset released"
  !rtn_ready
==>
var ret: Packet;
begin
  rtn_ready := true;
  for i := 0 to INV_MAX - 1 do
    if i < invs.count then
      undefine ret;
      ret.kind := INV;
      ret.line := invs.item[i].line;
      ret.way  := invs.item[i].way;
      ret.data := invs.item[i].data;
      ret.id   := invs.item[i].id;
      Deliver(ret);
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate
begin
  ResetPartition();
  epoch       := false;
  part_reset  := false;
  xbar_credit := XBAR_REQ_CREDITS;
  outstanding := 0;
  undefine ackq;
  ackq.count  := 0;
  rtn_ready   := true;

  undefine reqch;
  reqch.count := 0;
  credit_back := 0;

  for x: Line do
    mem[x]    := 0;
    minver[x] := 0;
  endfor;
  undefine dir;
  undefine invs;
  invs.count := 0;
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
  xbar_credit + credit_back + reqch.count = XBAR_REQ_CREDITS;

invariant "the always-on count matches the requests at the crossbar"
  outstanding = reqch.count;

liveness "every request and invalidation completes"
  rtn_ready & !part_reset & topq.count = 0 & reqch.count = 0 &
  fillq.count = 0 & ackq.count = 0 & invs.count = 0 &
  forall t: Thread do !lmb[t].busy & sab[t].count = 0 endforall;
