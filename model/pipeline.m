-- ======================================================================
-- pipeline.m  Partition pipeline, replay and combining buffer
-- ======================================================================
--
-- Two threads share one set of two ways, two lines map to it, and a
-- second core stores whole dwords at the L2. Each rule "clock" is one
-- clk_core edge. The L2 and the crossbar may take no cycles at all, which
-- makes every round trip shorter than in the design. A line is DWORDS
-- rows, and a row is two halves with a version each, so that a store
-- writes the low half, the high half or both. STORE_BUDGET stores in all,
-- from both cores, keep the run under ten minutes. Resets and tag parity
-- errors are left out, and an invalidation is acknowledged on the edge
-- that applies it.
--
-- COMBINING selects release 1.1. With it false an acknowledgment writes
-- its row in one slot as in 1.0, the one-row merge buffer and the read of
-- a partial row are left out, and so is an acknowledgment that writes a
-- way whose valid bit is clear, because a fill rewrites both rows before
-- it sets the bit.

-- ----------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------

const
  THREADS      : 2;
  WAYS         : 2;
  LINES        : 2;
  DWORDS       : 1;
  SAB_DEPTH    : 2;
  STORE_SHARE  : 2;
  REQ_CREDITS  : 2;
  INV_MAX      : 1;
  MAX_VERSION  : 2;
  STORE_BUDGET : 2;
  COMBINE_ROWS : 1;
  FILLQ_DEPTH  : THREADS + STORE_SHARE;
  RTN_DEPTH    : THREADS + STORE_SHARE + INV_MAX;

  COMBINING : true;

  -- All are true in the design. Setting one false shows the failure that
  -- the rule prevents.
  INSTALL_CHECKS_STORES      : true;
  LOAD_CARRIES_LMB_MATCH     : true;
  NON_INSTALLING_KEEPS_ROWS  : true;
  MERGED_ROW_STAYS           : true;
  INSTALL_DROPS_ROWS         : true;
  INSTALL_DROPS_EVICTING_ROW : true;

type
  Thread   : scalarset(THREADS);
  Way      : scalarset(WAYS);
  Line     : scalarset(LINES);
  Dword    : 0..DWORDS - 1;
  Half     : 0..1;
  Version  : 0..MAX_VERSION;
  Entry    : 0..SAB_DEPTH - 1;
  RowIndex : 0..COMBINE_ROWS - 1;
  RowSlot  : 0..COMBINE_ROWS;

  -- 1 low half, 2 high half, 3 both
  Mask     : 1..3;

  -- 0 load, otherwise the mask of a store
  Access   : 0..3;

  -- 0 none, 1 to COMBINE_ROWS write that row, COMBINE_ROWS + 1 read row 0
  RowOp    : 0..COMBINE_ROWS + 1;

  Value    : array [Half] of Version;
  LineData : array [Dword] of Value;

  CacheWay : record
    valid : boolean;
    line  : Line;
    data  : LineData;
  end;

  LoadMiss : record
    busy    : boolean;
    line    : Line;
    word    : Dword;
    install : boolean;
    way     : Way;
    mark    : boolean;
    floor   : Value;
  end;

  StoreEntry : record
    line : Line;
    word : Dword;
    mask : Mask;
    hit  : boolean;
    way  : Way;
    mark : boolean;
  end;

  StoreBuffer : record
    head  : Entry;
    count : 0..SAB_DEPTH;
    entry : array [Entry] of StoreEntry;
  end;

  -- rows[0] is the oldest, and only it is read for an eviction or drain
  Row : record
    way  : Way;
    word : Dword;
    data : Value;
    mask : Mask;
    read : boolean;
    sram : Value;
  end;

  AckCopy : record
    busy : boolean;
    way  : Way;
  end;

  -- stage[1] is the P0 register, whose request looks up in P1, and
  -- stage[2] and stage[3] hold P2 and P3. The lookup fields are filled on
  -- the edge that ends P1, and a load's data is completed on the edge
  -- that ends P2.
  Stage : record
    busy      : boolean;
    thread    : Thread;
    store     : boolean;
    line      : Line;
    word      : Dword;
    mask      : Mask;
    looked_up : boolean;
    hit       : boolean;
    way       : Way;
    data      : Value;
    row_hit   : boolean;
    lmb_match : boolean;
    own_store : boolean;
    mark      : boolean;
  end;

  ReqKind : enum { LOAD, STORE };

  Request : record
    kind    : ReqKind;
    thread  : Thread;
    line    : Line;
    word    : Dword;
    mask    : Mask;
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
    word   : Dword;
    entry  : Entry;
    data   : LineData;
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
  l1        : array [Way] of CacheWay;
  lmb       : array [Thread] of LoadMiss;
  sab       : array [Thread] of StoreBuffer;
  stage     : array [StageIndex] of Stage;
  rtn       : Packet;
  fillq     : FillQueue;
  fill_half : boolean;
  credits   : 0..REQ_CREDITS;
  rows      : array [RowIndex] of Row;
  row_count : RowSlot;
  ack_copy  : AckCopy;

  -- top, crossbar and L2
  reqch     : ReqQueue;
  rtnch     : RtnQueue;
  mem       : array [Line] of LineData;
  dir       : array [Way] of Line;

  -- checker
  stores    : 0..STORE_BUDGET;
  minver    : array [Line] of LineData;
  own       : array [Thread] of array [Line] of LineData;
  held      : array [Line] of array [Dword] of array [Version] of array [Version] of boolean;

-- ----------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------

function Max(a: Version; b: Version): Version;
begin
  if a > b then return a; else return b; endif;
end;

function Covers(m: Mask; h: Half): boolean;
begin
  if h = 0 then return m != 2; else return m != 1; endif;
end;

function Joined(a: Mask; b: Mask): Mask;
begin
  if a = b then return a; else return 3; endif;
end;

procedure Raise(var floor: Value; v: Value; m: Mask);
begin
  for h: Half do
    if Covers(m, h) then floor[h] := Max(floor[h], v[h]); endif;
  endfor;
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

function StoresAhead(x: Line; d: Dword; h: Half): 0..3 + REQ_CREDITS;
var n: 0..3 + REQ_CREDITS;
begin
  n := 0;
  for i: StageIndex do
    if stage[i].busy then
      if stage[i].store & stage[i].line = x & stage[i].word = d then
        if Covers(stage[i].mask, h) then n := n + 1; endif;
      endif;
    endif;
  endfor;
  for i := 0 to REQ_CREDITS - 1 do
    if i < reqch.count then
      if reqch.item[i].kind = STORE & reqch.item[i].line = x & reqch.item[i].word = d then
        if Covers(reqch.item[i].mask, h) then n := n + 1; endif;
      endif;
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
-- Combining buffer
-- ----------------------------------------------------------------------

-- COMBINE_ROWS when no row holds the way and row
function FindRow(w: Way; d: Dword): RowSlot;
begin
  for i := 0 to COMBINE_ROWS - 1 do
    if i < row_count then
      if rows[i].way = w & rows[i].word = d then return i; endif;
    endif;
  endfor;
  return COMBINE_ROWS;
end;

function Overlay(v: Value; r: Row): Value;
var out: Value;
begin
  out := v;
  for h: Half do
    if Covers(r.mask, h) then out[h] := r.data[h]; endif;
  endfor;
  return out;
end;

-- SRAM data of a way with its row laid over it
function View(w: Way; d: Dword): Value;
var i: RowSlot;
begin
  i := FindRow(w, d);
  if i < COMBINE_ROWS then return Overlay(l1[w].data[d], rows[i]); endif;
  return l1[w].data[d];
end;

procedure RemoveRow(i: RowIndex);
begin
  for j: RowIndex do
    if j >= i & j + 1 < row_count then rows[j] := rows[j + 1]; endif;
  endfor;
  undefine rows[row_count - 1];
  row_count := row_count - 1;
end;

procedure DropRows(w: Way; keep_reading: boolean);
var i: RowIndex;
begin
  for k := 0 to COMBINE_ROWS - 1 do
    i := COMBINE_ROWS - 1 - k;
    if i < row_count then
      if rows[i].way = w & !(keep_reading & i = 0 & rows[0].read) then
        RemoveRow(i);
      endif;
    endif;
  endfor;
end;

function SlotFree(): boolean;
begin
  return !stage[1].busy | stage[1].store;
end;

-- An installing fill between slot A and slot B still writes its way.
function FillPending(w: Way): boolean;
begin
  if !fill_half then return false; endif;
  return lmb[fillq.item[0].thread].way = w;
end;

function HeadEntry(): StoreEntry;
var head: Packet;
begin
  head := fillq.item[0];
  return sab[head.thread].entry[head.entry];
end;

-- The head acknowledgment merges when its entry hit and is unmarked, or
-- when it has been copied while waiting for a row.
function HeadWrites(): boolean;
var entry: StoreEntry;
begin
  if ack_copy.busy then return true; endif;
  entry := HeadEntry();
  return entry.hit & !entry.mark;
end;

function HeadWay(): Way;
var entry: StoreEntry;
begin
  if ack_copy.busy then return ack_copy.way; endif;
  entry := HeadEntry();
  return entry.way;
end;

function RowAvailable(): boolean;
var entry: StoreEntry;
begin
  entry := HeadEntry();
  return FindRow(HeadWay(), entry.word) < COMBINE_ROWS | row_count < COMBINE_ROWS;
end;

function EvictionNeeded(): boolean;
begin
  if !COMBINING | fillq.count = 0 then return false; endif;
  if fillq.item[0].kind != ACK then return false; endif;
  return HeadWrites() & !RowAvailable();
end;

-- ----------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------

procedure CheckLoad(t: Thread; x: Line; d: Dword; v: Value);
begin
  for h: Half do
    assert v[h] >= minver[x][d][h] "load hit returns stale data";
    assert v[h] >= own[t][x][d][h] "load hit misses its own store";
  endfor;
  assert held[x][d][v[0]][v[1]] "load returns a value the L2 never held";
end;

-- ----------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------

-- Every decision below reads the registers as they were before the edge,
-- and the writes follow in the order P3, replay, invalidation, so that
-- an invalidation clear wins over a fill's set and marks every entry
-- allocated on the same edge. A merge is applied before the P2 overlay
-- and before the row write of the same edge, which models the bypass.
procedure Clock(incoming: Stage; deliver: boolean; replay: boolean;
                op: RowOp; var victim: Way);
var
  s3          : Stage;
  lookup      : Stage;
  inv         : boolean;
  inv_way     : Way;
  inv_line    : Line;
  inv_data    : LineData;
  install     : boolean;
  do_fill     : boolean;
  fill_last   : boolean;
  do_ack      : boolean;
  do_merge    : boolean;
  do_copy     : boolean;
  head        : Packet;
  miss        : LoadMiss;
  fill_way    : Way;
  fill_set    : boolean;
  e           : Entry;
  ack_entry   : Entry;
  entry       : StoreEntry;
  ack_write   : boolean;
  ack_way     : Way;
  merge_row   : RowSlot;
  view        : Value;
  write_row   : RowSlot;
  write_way   : Way;
  write_word  : Dword;
  write_value : Value;
  do_read     : boolean;
  read_value  : Value;
  before      : Value;
  i           : RowSlot;
  alloc_way   : boolean;
  r           : Request;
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
    lookup.row_hit   := false;
    lookup.mark      := false;
    for w: Way do
      if l1[w].valid & l1[w].line = lookup.line then
        lookup.hit := true;
        lookup.way := w;
        if !lookup.store then
          lookup.data := l1[w].data[lookup.word];
          i := FindRow(w, lookup.word);
          if i < COMBINE_ROWS then
            lookup.row_hit := true;
            lookup.data    := Overlay(lookup.data, rows[i]);
          endif;
        endif;
      endif;
    endfor;
    lookup.lmb_match := AllocatingMissTo(lookup.line);
    lookup.own_store := OwnStorePending(lookup.thread, lookup.line);
    if lookup.hit & !lookup.store & !lookup.own_store then
      CheckLoad(lookup.thread, lookup.line, lookup.word, lookup.data);
    endif;
  endif;

  -- replay choice, slots checked by the rule guard
  do_fill  := false;
  do_ack   := false;
  do_merge := false;
  do_copy  := false;
  fill_set := false;
  if replay & fillq.count > 0 then
    head := fillq.item[0];
    if head.kind = FILL then
      do_fill := true;
    elsif !COMBINING | !HeadWrites() then
      do_ack := true;
    elsif RowAvailable() then
      do_merge := true;
    else
      do_copy := true;
    endif;
  endif;

  -- fill install decision, from the marks before the edge
  if do_fill then
    miss := lmb[head.thread];
    assert miss.busy "fill with no load miss outstanding";
    assert miss.line = head.line "fill for another line";
    fill_last := !miss.install | fill_half;
    if fill_last then
      for h: Half do
        assert head.data[miss.word][h] >= miss.floor[h] "fill returns stale data";
        assert head.data[miss.word][h] >= own[head.thread][head.line][miss.word][h]
          "fill misses its own store";
      endfor;
      if miss.install & !miss.mark then
        fill_set := true;
        if INSTALL_CHECKS_STORES & StoreToLineInPipeline(head.line) then
          fill_set := false;
        endif;
      endif;
    endif;
  endif;

  -- acknowledgment decision
  ack_write := false;
  if do_ack | do_merge | do_copy then
    assert sab[head.thread].count > 0 "acknowledgment with no store outstanding";
    assert sab[head.thread].head = head.entry "store acknowledgment out of order";
    ack_entry := head.entry;
    entry := sab[head.thread].entry[ack_entry];
  endif;
  if do_ack & !COMBINING then
    if entry.hit & !entry.mark then
      ack_way := entry.way;
      if l1[ack_way].valid then ack_write := true; endif;
    endif;
  endif;
  if do_merge then
    ack_way   := HeadWay();
    merge_row := FindRow(ack_way, entry.word);
    if l1[ack_way].valid then
      assert l1[ack_way].line = entry.line "acknowledgment merges into another line";
      view := View(ack_way, entry.word);
      for h: Half do
        if Covers(entry.mask, h) then
          assert view[h] + 1 = head.data[entry.word][h]
            "acknowledgment merges into a stale line";
        endif;
      endfor;
    endif;
  endif;

  -- row write or read, from the rows before the edge
  write_row := COMBINE_ROWS;
  do_read   := false;
  if op >= 1 & op <= COMBINE_ROWS then
    write_row  := op - 1;
    write_way  := rows[write_row].way;
    write_word := rows[write_row].word;
    if rows[write_row].mask = 3 then
      write_value := rows[write_row].data;
    else
      assert rows[write_row].read "partial row written before it was read";
      write_value := Overlay(rows[write_row].sram, rows[write_row]);
    endif;
  elsif op = COMBINE_ROWS + 1 then
    do_read := true;
    undefine read_value;
    if l1[rows[0].way].valid | FillPending(rows[0].way) then
      for h: Half do
        if !isundefined(l1[rows[0].way].data[rows[0].word][h]) then
          read_value[h] := l1[rows[0].way].data[rows[0].word][h];
        endif;
      endfor;
    endif;
  endif;

  -- P3
  s3 := stage[3];
  alloc_way := false;
  if s3.busy then
    undefine r;
    r.thread := s3.thread;
    r.line   := s3.line;
    r.word   := s3.word;

    if !s3.store then
      if s3.hit & !s3.own_store then
        credits := credits + 1;
      else
        install := P3Allocates();
        undefine lmb[s3.thread];
        lmb[s3.thread].busy    := true;
        lmb[s3.thread].line    := s3.line;
        lmb[s3.thread].word    := s3.word;
        lmb[s3.thread].install := install;
        lmb[s3.thread].mark    := false;
        lmb[s3.thread].floor   := minver[s3.line][s3.word];
        r.kind    := LOAD;
        r.install := install;
        if install then
          alloc_way := true;
          lmb[s3.thread].way := victim;
          r.way := victim;
        elsif s3.hit then
          lmb[s3.thread].way := s3.way;
        endif;
      endif;
    else
      e := (sab[s3.thread].head + sab[s3.thread].count) % SAB_DEPTH;
      undefine sab[s3.thread].entry[e];
      sab[s3.thread].entry[e].line := s3.line;
      sab[s3.thread].entry[e].word := s3.word;
      sab[s3.thread].entry[e].mask := s3.mask;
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
      r.mask  := s3.mask;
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

  -- fill slots
  if do_fill then
    if !fill_last then
      if INSTALL_DROPS_ROWS then
        DropRows(miss.way, !INSTALL_DROPS_EVICTING_ROW);
      endif;
      l1[miss.way].data[0] := head.data[0];
      fill_half := true;
    else
      if !miss.install & !NON_INSTALLING_KEEPS_ROWS then
        if !isundefined(miss.way) then DropRows(miss.way, false); endif;
      endif;
      if miss.install then
        fill_way := miss.way;
        if fill_set then
          l1[fill_way].valid := true;
          l1[fill_way].line  := head.line;
          for d: Dword do
            if d > 0 then l1[fill_way].data[d] := head.data[d]; endif;
          endfor;
        else
          FreeWay(fill_way);
        endif;
      endif;
      FreeLoadMiss(head.thread);
      fill_half := false;
      PopFill();
    endif;
  endif;

  -- acknowledgment
  if do_ack & ack_write then
    assert l1[ack_way].line = entry.line "acknowledgment writes another line";
    for h: Half do
      if Covers(entry.mask, h) then
        assert l1[ack_way].data[entry.word][h] + 1 = head.data[entry.word][h]
          "acknowledgment writes into a stale line";
        l1[ack_way].data[entry.word][h] := head.data[entry.word][h];
      endif;
    endfor;
  endif;

  if do_merge then
    if merge_row < COMBINE_ROWS then
      for h: Half do
        if Covers(entry.mask, h) then
          rows[merge_row].data[h] := head.data[entry.word][h];
        endif;
      endfor;
      rows[merge_row].mask := Joined(rows[merge_row].mask, entry.mask);
    else
      merge_row := row_count;
      undefine rows[merge_row];
      rows[merge_row].way  := ack_way;
      rows[merge_row].word := entry.word;
      for h: Half do
        if Covers(entry.mask, h) then
          rows[merge_row].data[h] := head.data[entry.word][h];
        endif;
      endfor;
      rows[merge_row].mask := entry.mask;
      rows[merge_row].read := false;
      row_count := row_count + 1;
    endif;
  endif;

  if do_copy then
    ack_copy.busy := true;
    ack_copy.way  := entry.way;
  endif;

  if do_ack | do_merge then
    Raise(minver[head.line][entry.word], head.data[entry.word], entry.mask);
    undefine sab[head.thread].entry[ack_entry];
    sab[head.thread].head  := (ack_entry + 1) % SAB_DEPTH;
    sab[head.thread].count := sab[head.thread].count - 1;
    undefine ack_copy;
    ack_copy.busy := false;
    PopFill();
  endif;

  -- P2 overlay, which sees a merge of this edge
  if COMBINING & stage[2].busy then
    if !stage[2].store & stage[2].hit & !stage[2].own_store & stage[2].row_hit then
      i := FindRow(stage[2].way, stage[2].word);
      assert i < COMBINE_ROWS "row lost between lookup and overlay";
      before := stage[2].data;
      stage[2].data := Overlay(before, rows[i]);
      for h: Half do
        assert stage[2].data[h] >= before[h] "overlay returns older bytes";
      endfor;
      assert held[stage[2].line][stage[2].word][stage[2].data[0]][stage[2].data[1]]
        "load returns a value the L2 never held";
    endif;
  endif;

  -- row write, dead when its way is cleared and no fill is writing it
  if write_row < COMBINE_ROWS then
    if l1[write_way].valid | FillPending(write_way) then
      l1[write_way].data[write_word] := write_value;
    endif;
    if MERGED_ROW_STAYS & do_merge & merge_row = write_row then
      rows[write_row].read := false;
      undefine rows[write_row].sram;
    else
      RemoveRow(write_row);
    endif;
  endif;

  if do_read then
    rows[0].read := true;
    rows[0].sram := read_value;
  endif;

  -- pipeline advance
  stage[3] := stage[2];
  stage[2] := lookup;
  stage[1] := incoming;
  if incoming.busy then
    credits := credits - 1;
    if incoming.store then stores := stores + 1; endif;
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
    for j: StageIndex do
      if stage[j].busy then
        if stage[j].looked_up & stage[j].hit then
          if stage[j].way = inv_way then stage[j].mark := true; endif;
        endif;
      endif;
    endfor;
    for d: Dword do Raise(minver[inv_line][d], inv_data[d], 3); endfor;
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
    for j := 0 to RTN_DEPTH - 1 do
      if j + 1 < rtnch.count then rtnch.item[j] := rtnch.item[j + 1]; endif;
    endfor;
    undefine rtnch.item[rtnch.count - 1];
    rtnch.count := rtnch.count - 1;
  endif;
end;

-- ----------------------------------------------------------------------
-- Clock rules
-- ----------------------------------------------------------------------

function Ready(t: Thread; a: Access; x: Line; d: Dword): boolean;
begin
  if InPipeline(t) | lmb[t].busy | sab[t].count = SAB_DEPTH then
    return false;
  endif;
  if credits = 0 then return false; endif;
  if a != 0 then
    if StoresHeld() + StoresInPipeline() >= STORE_SHARE then return false; endif;
    -- model bounds, not design rules
    if stores = STORE_BUDGET then return false; endif;
    for h: Half do
      if Covers(a, h) & mem[x][d][h] + StoresAhead(x, d, h) >= MAX_VERSION then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function HeadAckActs(): boolean;
begin
  if fillq.count = 0 then return false; endif;
  if fillq.item[0].kind != ACK then return false; endif;
  return !ack_copy.busy | RowAvailable();
end;

function RowDue(): boolean;
begin
  for i := 0 to COMBINE_ROWS - 1 do
    if i < row_count then
      if rows[i].mask = 3 | rows[i].read then return true; endif;
    endif;
  endfor;
  return false;
end;

-- The crossbar may hold a return back for any number of cycles, and the
-- replay engine may wait before it takes a slot for a fill or a 1.0
-- acknowledgment. A fill slot needs P1 empty, and an SRAM write or read
-- of the replay needs no load in P1. In 1.1 a head acknowledgment acts
-- on the edge it can, because a merge needs no slot and can share an
-- edge with a row write. A row that is due or needed for an eviction
-- takes the first slot that a fill does not take, and a row read starts
-- an eviction for the head or, with the queue empty, a drain.
function Choices(deliver: boolean; replay: boolean; op: RowOp): boolean;
begin
  if deliver & rtnch.count = 0 then return false; endif;
  if replay then
    if fillq.count = 0 then return false; endif;
    if fillq.item[0].kind = FILL then
      if stage[1].busy | op != 0 then return false; endif;
    elsif !COMBINING then
      if !SlotFree() then return false; endif;
    elsif !HeadAckActs() then
      return false;
    endif;
  elsif COMBINING & HeadAckActs() then
    return false;
  endif;
  if COMBINING & op = 0 & SlotFree() & (RowDue() | EvictionNeeded()) then
    if !replay | fillq.item[0].kind != FILL then return false; endif;
  endif;
  if op != 0 then
    if !COMBINING | !SlotFree() then return false; endif;
    if op <= COMBINE_ROWS then
      if op - 1 >= row_count then return false; endif;
      if rows[op - 1].mask != 3 & !rows[op - 1].read then return false; endif;
    else
      if row_count = 0 then return false; endif;
      if rows[0].read | rows[0].mask = 3 then return false; endif;
      if fillq.count > 0 & !EvictionNeeded() then return false; endif;
    endif;
  endif;
  return true;
end;

function NewRequest(t: Thread; x: Line; d: Dword; a: Access): Stage;
var s: Stage;
begin
  undefine s;
  s.busy      := true;
  s.thread    := t;
  s.store     := a != 0;
  s.line      := x;
  s.word      := d;
  if a != 0 then s.mask := a; endif;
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

ruleset deliver: boolean; replay: boolean; op: RowOp do

  ruleset t: Thread; x: Line; d: Dword; a: Access do
    rule "clock, request accepted"
      Choices(deliver, replay, op) & Ready(t, a, x, d) & !P3Allocates()
    ==>
    var none: Way;
    begin
      undefine none;
      Clock(NewRequest(t, x, d, a), deliver, replay, op, none);
    end;

    ruleset v: Way do
      rule "clock, request accepted, victim chosen"
        Choices(deliver, replay, op) & Ready(t, a, x, d) & P3Allocates() & !WayHeld(v)
      ==>
      begin
        Clock(NewRequest(t, x, d, a), deliver, replay, op, v);
      end;
    end;
  end;

  rule "clock, no request"
    Choices(deliver, replay, op) & !P3Allocates()
  ==>
  var none: Way;
  begin
    undefine none;
    Clock(Idle(), deliver, replay, op, none);
  end;

  ruleset v: Way do
    rule "clock, no request, victim chosen"
      Choices(deliver, replay, op) & P3Allocates() & !WayHeld(v)
    ==>
    begin
      Clock(Idle(), deliver, replay, op, v);
    end;
  end;

end;

-- ----------------------------------------------------------------------
-- L2
-- ----------------------------------------------------------------------

procedure Hold(x: Line; d: Dword);
begin
  held[x][d][mem[x][d][0]][mem[x][d][1]] := true;
end;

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
    for h: Half do
      if Covers(r.mask, h) then
        assert mem[r.line][r.word][h] < MAX_VERSION "store beyond the version bound";
        mem[r.line][r.word][h] := mem[r.line][r.word][h] + 1;
        own[r.thread][r.line][r.word][h] := mem[r.line][r.word][h];
        p.data[r.word][h] := mem[r.line][r.word][h];
      endif;
    endfor;
    Hold(r.line, r.word);
    p.kind  := ACK;
    p.entry := r.entry;
  endif;
  PushReturn(p);
end;

-- The other core writes a whole dword.
ruleset x: Line; d: Dword do
  rule "other core stores"
    mem[x][d][0] + StoresAhead(x, d, 0) < MAX_VERSION &
    mem[x][d][1] + StoresAhead(x, d, 1) < MAX_VERSION &
    InvsInFlight() < INV_MAX & stores < STORE_BUDGET
  ==>
  var p: Packet;
  begin
    stores := stores + 1;
    for h: Half do mem[x][d][h] := mem[x][d][h] + 1; endfor;
    Hold(x, d);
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
  fill_half   := false;
  credits     := REQ_CREDITS;
  undefine rows;
  row_count   := 0;
  undefine ack_copy;
  ack_copy.busy := false;

  undefine reqch;
  reqch.count := 0;
  undefine rtnch;
  rtnch.count := 0;
  for x: Line do
    for d: Dword do
      for h: Half do
        mem[x][d][h]    := 0;
        minver[x][d][h] := 0;
        for t: Thread do own[t][x][d][h] := 0; endfor;
      endfor;
      for lo: Version do
        for hi: Version do held[x][d][lo][hi] := false; endfor;
      endfor;
      held[x][d][0][0] := true;
    endfor;
  endfor;
  undefine dir;
  stores := 0;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

function ViewsCurrent(): boolean;
var v: Value;
begin
  for w: Way do
    if l1[w].valid then
      for d: Dword do
        v := View(w, d);
        for h: Half do
          if v[h] < minver[l1[w].line][d][h] then return false; endif;
        endfor;
      endfor;
    endif;
  endfor;
  return true;
end;

function ViewsHeld(): boolean;
var v: Value;
begin
  for w: Way do
    if l1[w].valid then
      for d: Dword do
        v := View(w, d);
        if !held[l1[w].line][d][v[0]][v[1]] then return false; endif;
      endfor;
    endif;
  endfor;
  return true;
end;

function RowsDistinct(): boolean;
begin
  for i := 0 to COMBINE_ROWS - 1 do
    for j := 0 to COMBINE_ROWS - 1 do
      if i < j & j < row_count then
        if rows[i].way = rows[j].way & rows[i].word = rows[j].word then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "a line is held in one way only"
  forall v: Way do forall w: Way do
    (v != w & l1[v].valid & l1[w].valid) -> l1[v].line != l1[w].line
  endforall endforall;

invariant "the L1 holds no data older than the core may read"
  ViewsCurrent();

invariant "the L1 holds only values that the L2 has held"
  ViewsHeld();

invariant "no two rows hold one way and row"
  RowsDistinct();

invariant "request credits are conserved"
  credits + RequestsInPipeline() + reqch.count = REQ_CREDITS;

liveness "every request and invalidation completes"
  RequestsInPipeline() = 0 & reqch.count = 0 & rtnch.count = 0 &
  !rtn.busy & fillq.count = 0 & row_count = 0 &
  forall t: Thread do !lmb[t].busy & sab[t].count = 0 endforall;
