-- Directory message model

const
  HOSTS: 2;
  LINES: 2;
  WAYS: 1;
  REQ_ENTRIES: 2;
  RWD_ENTRIES: 1;
  CQ_DEPTH: 2;
  RSP_DEPTH: 3;
  POISON_EVENTS: 1;

  -- Let a host write a line that it does not own, to test the MemWr rule
  ROGUE_WRITES: true;

  FIX_ADMISSION: true;
  FIX_WRITE_RULE: true;
  FIX_SET_WAKE: true;
  FIX_POISON_WRITE_BACK: true;
  FIX_DR4: true;

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Entry: 0..REQ_ENTRIES+RWD_ENTRIES-1;
  Slot: 0..CQ_DEPTH-1;
  SlotCount: 0..CQ_DEPTH;
  RspIndex: 0..RSP_DEPTH-1;
  RspCount: 0..RSP_DEPTH;
  WaySearch: -1..WAYS-1;
  SlotSearch: -1..CQ_DEPTH-1;

  ReqOp: enum {RdS, RdA, RdI, Inv, ClnEvct, Wr};
  Cache: enum {CI, CS, CE, CM};
  DirState: enum {DI, DS, DE, DP};
  RspOp: enum {Cmp, CmpS, CmpE, Ack, Err};
  Phase: enum {Free, Snoop, Retire};
  Pending: enum {PNone, PReq, PWr};
  Held: enum {NoSnoop, WaitAck, WaitWrCmp};
  HostSet: array [Host] of boolean;

  HostLine: record
    cache: Cache;
    fresh: boolean;
    pending: Pending;
    op: ReqOp;
    snoop: Held;
    snoopEntry: Entry;
  end;

  ReqMsg: record
    valid: boolean;
    op: ReqOp;
  end;

  WrMsg: record
    valid: boolean;
    fresh: boolean;
    newer: boolean;
  end;

  EntryMsg: record
    valid: boolean;
    entry: Entry;
  end;

  RspMsg: record
    op: RspOp;
    line: Line;
  end;

  RspChannel: record
    count: RspCount;
    queue: array [RspIndex] of RspMsg;
  end;

  Word: record
    state: DirState;
    line: Line;
    sharers: HostSet;
    owner: Host;
  end;

  TrackerEntry: record
    phase: Phase;
    host: Host;
    op: ReqOp;
    line: Line;
    hasWay: boolean;
    way: Way;
    hasVictim: boolean;
    victim: Line;
    pendingLine: HostSet;
    pendingVictim: HostSet;
    writeFresh: boolean;
    writeNewer: boolean;
  end;

  Waiter: record
    host: Host;
    op: ReqOp;
    line: Line;
    ready: boolean;
    setWait: boolean;
  end;

var
  hosts: array [Host] of array [Line] of HostLine;
  reqChannel: array [Host] of array [Line] of ReqMsg;
  wrChannel: array [Host] of array [Line] of WrMsg;
  conflictChannel: array [Host] of array [Line] of boolean;
  snpChannel: array [Host] of array [Line] of EntryMsg;
  birspChannel: array [Host] of array [Line] of EntryMsg;
  rspChannel: array [Host] of RspChannel;

  ways: array [Way] of Word;
  tracker: array [Entry] of TrackerEntry;
  cqCount: SlotCount;
  cq: array [Slot] of Waiter;
  memoryFresh: array [Line] of boolean;
  poisonLeft: 0..POISON_EVENTS;

-- Functions

function IsReqEntry(e: Entry): boolean;
begin
  return e < REQ_ENTRIES;
end;

function FreeEntry(forRwd: boolean): boolean;
begin
  return exists e: Entry do
    tracker[e].phase = Free & (IsReqEntry(e) = !forRwd)
  endexists;
end;

function ActiveMatch(x: Line): boolean;
begin
  return exists e: Entry do
    tracker[e].phase != Free &
    (tracker[e].line = x | (tracker[e].hasVictim & tracker[e].victim = x))
  endexists;
end;

function QueueMatch(x: Line): boolean;
begin
  return exists i: Slot do
    i < cqCount & cq[i].line = x
  endexists;
end;

function WayHeld(w: Way): boolean;
begin
  return exists e: Entry do
    tracker[e].phase != Free & tracker[e].hasWay & tracker[e].way = w
  endexists;
end;

function FindHit(x: Line): WaySearch;
begin
  for w: Way do
    if (ways[w].state = DS | ways[w].state = DE) & ways[w].line = x then
      return w;
    endif;
  endfor;
  return -1;
end;

function SetPoisoned(): boolean;
begin
  return exists w: Way do ways[w].state = DP endexists;
end;

function AllPoisoned(): boolean;
begin
  return forall w: Way do ways[w].state = DP endforall;
end;

function RspRoom(h: Host): boolean;
begin
  return rspChannel[h].count < RSP_DEPTH;
end;

-- The original admission rule applies to every lookup, the fixed one only to new Req
function QueueRoomForAny(): boolean;
begin
  return FIX_ADMISSION | cqCount < CQ_DEPTH;
end;

function Empty(s: HostSet): boolean;
begin
  return forall h: Host do !s[h] endforall;
end;

-- Channels

procedure SendRsp(h: Host; op: RspOp; x: Line);
begin
  assert rspChannel[h].count < RSP_DEPTH "response channel overflow";
  rspChannel[h].queue[rspChannel[h].count].op := op;
  rspChannel[h].queue[rspChannel[h].count].line := x;
  rspChannel[h].count := rspChannel[h].count + 1;
end;

procedure PopRsp(h: Host);
begin
  for i: RspIndex do
    if i + 1 < rspChannel[h].count then
      rspChannel[h].queue[i] := rspChannel[h].queue[i + 1];
    endif;
  endfor;
  rspChannel[h].count := rspChannel[h].count - 1;
  undefine rspChannel[h].queue[rspChannel[h].count];
end;

procedure SendSnoop(h: Host; x: Line; e: Entry);
begin
  assert !snpChannel[h][x].valid "two BISnp of one line to one host in flight";
  snpChannel[h][x].valid := true;
  snpChannel[h][x].entry := e;
end;

procedure SendBirsp(h: Host; x: Line; e: Entry);
begin
  assert !birspChannel[h][x].valid "two BIRsp of one line from one host in flight";
  birspChannel[h][x].valid := true;
  birspChannel[h][x].entry := e;
end;

-- Data versions: a copy is fresh when it holds the newest write of its line

procedure NewVersion(x: Line; writer: Host; byHost: boolean);
begin
  for h: Host do
    if !(byHost & h = writer) & hosts[h][x].cache != CI then
      hosts[h][x].fresh := false;
    endif;
    if wrChannel[h][x].valid then
      wrChannel[h][x].fresh := false;
    endif;
  endfor;
  memoryFresh[x] := !byHost;
end;

procedure ApplyWrite(x: Line; writer: Host; fresh: boolean; newer: boolean);
begin
  if newer then
    NewVersion(x, writer, false);
  else
    assert fresh "write-back overwrites a newer completed write";
    memoryFresh[x] := true;
  endif;
end;

-- Conflict queue

procedure Enqueue(h: Host; op: ReqOp; x: Line; setWait: boolean);
begin
  assert cqCount < CQ_DEPTH "conflict queue overflow";
  cq[cqCount].host := h;
  cq[cqCount].op := op;
  cq[cqCount].line := x;
  cq[cqCount].ready := false;
  cq[cqCount].setWait := setWait;
  cqCount := cqCount + 1;
end;

procedure RemoveSlot(s: Slot);
begin
  for i: Slot do
    if i >= s & i + 1 < cqCount then
      cq[i] := cq[i + 1];
    endif;
  endfor;
  cqCount := cqCount - 1;
  undefine cq[cqCount];
end;

procedure InsertSlot(s: Slot; waiter: Waiter);
begin
  for i := CQ_DEPTH - 1 to 1 by -1 do
    if i > s & i <= cqCount then
      cq[i] := cq[i - 1];
    endif;
  endfor;
  cq[s] := waiter;
  cq[s].ready := false;
  cq[s].setWait := true;
  cqCount := cqCount + 1;
end;

procedure WakeLine(x: Line);
var found: boolean;
begin
  found := false;
  for i: Slot do
    if !found & i < cqCount then
      if cq[i].line = x & !cq[i].setWait then
        found := true;
        cq[i].ready := true;
      endif;
    endif;
  endfor;
end;

procedure WakeSet();
var found: boolean;
begin
  found := false;
  for i: Slot do
    if !found & i < cqCount then
      if cq[i].setWait & !cq[i].ready then
        found := true;
        cq[i].ready := true;
      endif;
    endif;
  endfor;
end;

-- Tracker

procedure ClearEntry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].phase := Free;
end;

procedure Allocate(forRwd: boolean; h: Host; op: ReqOp; x: Line; var e: Entry);
var found: boolean;
begin
  found := false;
  for i: Entry do
    if !found & tracker[i].phase = Free & IsReqEntry(i) = !forRwd then
      found := true;
      e := i;
    endif;
  endfor;
  assert found "no free tracker entry";
  tracker[e].host := h;
  tracker[e].op := op;
  tracker[e].line := x;
  tracker[e].hasWay := false;
  tracker[e].hasVictim := false;
  for k: Host do
    tracker[e].pendingLine[k] := false;
    tracker[e].pendingVictim[k] := false;
  endfor;
end;

-- Every retirement wakes waiters, also one that wrote nothing
procedure RetireNow(e: Entry);
var x: Line;
    victim: Line;
    hasVictim: boolean;
begin
  x := tracker[e].line;
  hasVictim := tracker[e].hasVictim;
  if hasVictim then
    victim := tracker[e].victim;
  endif;
  ClearEntry(e);
  WakeLine(x);
  if FIX_SET_WAKE then
    if hasVictim then
      WakeLine(victim);
    endif;
    WakeSet();
  endif;
end;

procedure StartSnoop(e: Entry);
begin
  tracker[e].phase := Snoop;
  for h: Host do
    if tracker[e].pendingLine[h] then
      SendSnoop(h, tracker[e].line, e);
    endif;
    if tracker[e].pendingVictim[h] then
      SendSnoop(h, tracker[e].victim, e);
    endif;
  endfor;
end;

-- Grant of a Req whose other holders are gone; w is the way it uses, or -1
procedure Grant(h: Host; op: ReqOp; x: Line; w: WaySearch; var changed: boolean);
begin
  changed := false;

  switch op
  case RdS:
    assert memoryFresh[x] "read of stale memory (lost write-back)";
    if ways[w].state = DS & ways[w].line = x then
      changed := !ways[w].sharers[h];
      ways[w].sharers[h] := true;
    else
      changed := true;
      undefine ways[w];
      ways[w].state := DS;
      ways[w].line := x;
      for k: Host do ways[w].sharers[k] := (k = h); endfor;
    endif;
    SendRsp(h, CmpS, x);
  case RdA, Inv:
    if op = RdA then
      assert memoryFresh[x] "read of stale memory (lost write-back)";
    endif;
    changed := !(ways[w].state = DE & ways[w].line = x & ways[w].owner = h);
    undefine ways[w];
    ways[w].state := DE;
    ways[w].line := x;
    ways[w].owner := h;
    SendRsp(h, CmpE, x);
  case RdI:
    assert memoryFresh[x] "read of stale memory (lost write-back)";
    if w >= 0 then
      if ways[w].state = DE & ways[w].owner != h then
        changed := true;
        undefine ways[w];
        ways[w].state := DI;
      endif;
    endif;
    SendRsp(h, Cmp, x);
  case ClnEvct:
    if w >= 0 then
      if ways[w].state = DS then
        changed := ways[w].sharers[h];
        ways[w].sharers[h] := false;
        if Empty(ways[w].sharers) then
          undefine ways[w];
          ways[w].state := DI;
        endif;
      elsif ways[w].state = DE & ways[w].owner = h then
        changed := true;
        undefine ways[w];
        ways[w].state := DI;
      endif;
    endif;
    SendRsp(h, Cmp, x);
  endswitch;
end;

-- Lookup of a Req with no tracker conflict; handled is false when no way is eligible
procedure Lookup(h: Host; op: ReqOp; x: Line; var handled: boolean);
var hit: WaySearch;
    target: WaySearch;
    changed: boolean;
    e: Entry;
    snoop: boolean;
begin
  handled := true;
  hit := FindHit(x);
  Allocate(false, h, op, x, e);
  snoop := false;

  if hit >= 0 then
    -- Hit: back-invalidate the other holders named in the table
    tracker[e].hasWay := true;
    tracker[e].way := hit;
    alias word: ways[hit] do
      if word.state = DE & word.owner != h & op != ClnEvct then
        tracker[e].pendingLine[word.owner] := true;
        snoop := true;
      endif;
      if word.state = DS & (op = RdA | op = Inv) then
        for k: Host do
          if word.sharers[k] & k != h then
            tracker[e].pendingLine[k] := true;
            snoop := true;
          endif;
        endfor;
      endif;
    endalias;
    if snoop then
      StartSnoop(e);
    else
      Grant(h, op, x, hit, changed);
      if changed then
        tracker[e].phase := Retire;
      else
        RetireNow(e);
      endif;
    endif;
    return;
  endif;

  -- Miss that needs no way
  if op = ClnEvct then
    SendRsp(h, Cmp, x);
    RetireNow(e);
    return;
  endif;
  if op = RdI then
    if SetPoisoned() then
      for k: Host do tracker[e].pendingLine[k] := true; endfor;
      StartSnoop(e);
    else
      Grant(h, op, x, -1, changed);
      RetireNow(e);
    endif;
    return;
  endif;

  -- Miss that installs: free way first, then a victim
  if AllPoisoned() & FIX_SET_WAKE then
    SendRsp(h, Err, x);
    RetireNow(e);
    return;
  endif;
  target := -1;
  for w: Way do
    if target < 0 & ways[w].state = DI & !WayHeld(w) then
      target := w;
    endif;
  endfor;
  if target < 0 then
    for w: Way do
      if target < 0 & (ways[w].state = DS | ways[w].state = DE) & !WayHeld(w) then
        target := w;
      endif;
    endfor;
  endif;
  if target < 0 then
    -- No eligible way: the entry is given back without a retirement
    ClearEntry(e);
    handled := false;
    return;
  endif;

  tracker[e].hasWay := true;
  tracker[e].way := target;
  if ways[target].state != DI then
    tracker[e].hasVictim := true;
    tracker[e].victim := ways[target].line;
    for k: Host do
      if (ways[target].state = DS & ways[target].sharers[k]) |
         (ways[target].state = DE & ways[target].owner = k) then
        tracker[e].pendingVictim[k] := true;
        snoop := true;
      endif;
    endfor;
  endif;
  if SetPoisoned() then
    for k: Host do tracker[e].pendingLine[k] := true; endfor;
    snoop := true;
  endif;
  if snoop then
    StartSnoop(e);
  else
    Grant(h, op, x, target, changed);
    tracker[e].phase := Retire;
  endif;
end;

-- Resume after every BIRspI: the set is read again
procedure Resume(e: Entry);
var changed: boolean;
    h: Host;
    op: ReqOp;
    x: Line;
    w: WaySearch;
begin
  h := tracker[e].host;
  op := tracker[e].op;
  x := tracker[e].line;

  if op = Wr then
    ApplyWrite(x, h, tracker[e].writeFresh, tracker[e].writeNewer);
    SendRsp(h, Cmp, x);
    RetireNow(e);
    return;
  endif;

  if tracker[e].hasWay then
    w := tracker[e].way;
    if tracker[e].hasVictim then
      undefine ways[w];
      ways[w].state := DI;
    endif;
  else
    w := -1;
  endif;
  Grant(h, op, x, w, changed);
  if changed | tracker[e].hasVictim then
    tracker[e].phase := Retire;
  else
    RetireNow(e);
  endif;
end;

-- Req entering the pipeline as new (or as a replay under the original rule)
procedure NewRequest(h: Host; op: ReqOp; x: Line);
var handled: boolean;
begin
  if ActiveMatch(x) | QueueMatch(x) then
    Enqueue(h, op, x, false);
  else
    Lookup(h, op, x, handled);
    if !handled then
      Enqueue(h, op, x, true);
    endif;
  endif;
end;

-- MemWr rule of the table, or the owner-only rule
procedure WriteRule(h: Host; x: Line; fresh: boolean; newer: boolean);
var hit: WaySearch;
    allowed: boolean;
    e: Entry;
begin
  hit := FindHit(x);

  if hit < 0 then
    if !FIX_POISON_WRITE_BACK & SetPoisoned() & !ActiveMatch(x) then
      Allocate(true, h, Wr, x, e);
      tracker[e].writeFresh := fresh;
      tracker[e].writeNewer := newer;
      for k: Host do tracker[e].pendingLine[k] := true; endfor;
      StartSnoop(e);
      return;
    endif;
    ApplyWrite(x, h, fresh, newer);
    SendRsp(h, Cmp, x);
    return;
  endif;

  alias word: ways[hit] do
    if FIX_WRITE_RULE then
      allowed := (word.state = DE & word.owner = h) |
                 (word.state = DS & word.sharers[h] &
                  forall k: Host do k = h | !word.sharers[k] endforall);
      if !allowed then
        SendRsp(h, Err, x);
        return;
      endif;
    endif;
    if word.state = DS then
      word.sharers[h] := false;
      if Empty(word.sharers) then
        undefine word;
        word.state := DI;
      endif;
    elsif word.owner = h then
      undefine word;
      word.state := DI;
    endif;
  endalias;
  ApplyWrite(x, h, fresh, newer);
  SendRsp(h, Cmp, x);
end;

-- Host side

procedure HostSnoopDone(h: Host; x: Line);
begin
  SendBirsp(h, x, hosts[h][x].snoopEntry);
  hosts[h][x].snoop := NoSnoop;
  undefine hosts[h][x].snoopEntry;
end;

procedure HostWriteBack(h: Host; x: Line);
begin
  wrChannel[h][x].valid := true;
  wrChannel[h][x].fresh := hosts[h][x].fresh;
  wrChannel[h][x].newer := false;
  hosts[h][x].cache := CI;
  undefine hosts[h][x].fresh;
  hosts[h][x].pending := PWr;
end;

procedure HostDrop(h: Host; x: Line);
begin
  hosts[h][x].cache := CI;
  undefine hosts[h][x].fresh;
end;

ruleset h: Host; x: Line do

  ruleset op: ReqOp do
    rule "host sends Req"
      op != Wr & hosts[h][x].pending = PNone & hosts[h][x].snoop = NoSnoop &
      ((op = RdS & hosts[h][x].cache = CI) |
       (op = RdI & hosts[h][x].cache = CI) |
       ((op = RdA | op = Inv) & (hosts[h][x].cache = CI | hosts[h][x].cache = CS)) |
       (op = ClnEvct & (hosts[h][x].cache = CS | hosts[h][x].cache = CE)))
    ==>
    begin
      reqChannel[h][x].valid := true;
      reqChannel[h][x].op := op;
      hosts[h][x].pending := PReq;
      hosts[h][x].op := op;
      if op = ClnEvct then
        HostDrop(h, x);
      endif;
    end;
  end;

  rule "host writes back a dirty line"
    hosts[h][x].cache = CM & hosts[h][x].pending = PNone & hosts[h][x].snoop = NoSnoop
  ==>
  begin
    HostWriteBack(h, x);
  end;

  rule "host writes a line it does not own"
    ROGUE_WRITES & hosts[h][x].cache = CI & hosts[h][x].pending = PNone &
    hosts[h][x].snoop = NoSnoop
  ==>
  begin
    wrChannel[h][x].valid := true;
    wrChannel[h][x].fresh := true;
    wrChannel[h][x].newer := true;
    hosts[h][x].pending := PWr;
  end;

  rule "host drops a clean line silently"
    (hosts[h][x].cache = CS | hosts[h][x].cache = CE) & hosts[h][x].snoop = NoSnoop
  ==>
  begin
    HostDrop(h, x);
  end;

  rule "host modifies an exclusive line"
    hosts[h][x].cache = CE
  ==>
  begin
    hosts[h][x].cache := CM;
    NewVersion(x, h, true);
  end;

  rule "host receives BISnpInv"
    snpChannel[h][x].valid
  ==>
  begin
    if hosts[h][x].snoop != NoSnoop then
      error "BISnp while an earlier BISnp of the line is unanswered";
    endif;
    hosts[h][x].snoopEntry := snpChannel[h][x].entry;
    undefine snpChannel[h][x];
    snpChannel[h][x].valid := false;
    if hosts[h][x].pending = PReq then
      conflictChannel[h][x] := true;
      hosts[h][x].snoop := WaitAck;
    elsif hosts[h][x].pending = PWr then
      hosts[h][x].snoop := WaitWrCmp;
    elsif hosts[h][x].cache = CM then
      HostWriteBack(h, x);
      hosts[h][x].snoop := WaitWrCmp;
    else
      HostDrop(h, x);
      SendBirsp(h, x, hosts[h][x].snoopEntry);
      undefine hosts[h][x].snoopEntry;
    endif;
  end;

end;

ruleset h: Host do
  rule "host receives a response"
    rspChannel[h].count > 0
  ==>
  var msg: RspMsg;
      x: Line;
  begin
    msg := rspChannel[h].queue[0];
    x := msg.line;
    PopRsp(h);
    alias copy: hosts[h][x] do
      if msg.op = Ack then
        if copy.snoop != WaitAck then
          error "BIConflictAck without BIConflict";
        endif;
        if copy.pending = PNone & copy.cache = CM then
          HostWriteBack(h, x);
          copy.snoop := WaitWrCmp;
        else
          HostDrop(h, x);
          HostSnoopDone(h, x);
        endif;
      elsif copy.pending = PNone then
        error "completion without an outstanding request";
      elsif copy.pending = PWr then
        if msg.op != Cmp & msg.op != Err then
          error "MemWr completed with the wrong opcode";
        endif;
        copy.pending := PNone;
        if copy.snoop = WaitWrCmp then
          HostSnoopDone(h, x);
        endif;
      else
        if msg.op = Err then
          -- Request refused, the copy is unchanged
        elsif msg.op = CmpS & copy.op = RdS then
          copy.cache := CS;
          copy.fresh := true;
        elsif msg.op = CmpE & (copy.op = RdA | copy.op = Inv) then
          copy.cache := CE;
          copy.fresh := true;
        elsif msg.op = Cmp & (copy.op = RdI | copy.op = ClnEvct) then
          -- No change to the copy
        else
          error "completion does not match the request";
        endif;
        copy.pending := PNone;
        undefine copy.op;
      endif;
    endalias;
  end;
end;

-- Directory side

ruleset h: Host; x: Line do

  rule "directory admits Req"
    reqChannel[h][x].valid & cqCount < CQ_DEPTH & FreeEntry(false) & RspRoom(h)
  ==>
  var op: ReqOp;
  begin
    op := reqChannel[h][x].op;
    undefine reqChannel[h][x];
    reqChannel[h][x].valid := false;
    NewRequest(h, op, x);
  end;

  rule "directory admits MemWr"
    wrChannel[h][x].valid & RspRoom(h) & QueueRoomForAny() &
    (FIX_POISON_WRITE_BACK | FreeEntry(true))
  ==>
  var fresh: boolean;
      newer: boolean;
  begin
    fresh := wrChannel[h][x].fresh;
    newer := wrChannel[h][x].newer;
    undefine wrChannel[h][x];
    wrChannel[h][x].valid := false;
    WriteRule(h, x, fresh, newer);
  end;

  rule "directory answers BIConflict"
    conflictChannel[h][x] & RspRoom(h) & QueueRoomForAny()
  ==>
  begin
    conflictChannel[h][x] := false;
    SendRsp(h, Ack, x);
  end;

  rule "directory takes BIRspI"
    birspChannel[h][x].valid
  ==>
  var e: Entry;
  begin
    e := birspChannel[h][x].entry;
    undefine birspChannel[h][x];
    birspChannel[h][x].valid := false;
    if tracker[e].phase != Snoop then
      error "BIRspI for an entry that is not back-invalidating";
    endif;
    if tracker[e].line = x & tracker[e].pendingLine[h] then
      tracker[e].pendingLine[h] := false;
    elsif tracker[e].hasVictim & tracker[e].victim = x & tracker[e].pendingVictim[h] then
      tracker[e].pendingVictim[h] := false;
    else
      error "BIRspI that the entry does not wait for";
    endif;
  end;

end;

ruleset e: Entry do

  rule "entry resumes after its back-invalidate"
    tracker[e].phase = Snoop & Empty(tracker[e].pendingLine) &
    Empty(tracker[e].pendingVictim) & RspRoom(tracker[e].host) & QueueRoomForAny()
  ==>
  begin
    Resume(e);
  end;

  rule "entry retires when its word is written"
    tracker[e].phase = Retire
  ==>
  begin
    RetireNow(e);
  end;

end;

function OldestReady(): SlotSearch;
begin
  for i: Slot do
    if i < cqCount then
      if cq[i].ready then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

rule "oldest ready waiter replays"
  OldestReady() >= 0 & FreeEntry(false) & QueueRoomForAny() &
  RspRoom(cq[OldestReady()].host)
==>
var s: Slot;
    waiter: Waiter;
    handled: boolean;
begin
  s := OldestReady();
  waiter := cq[s];

  if FIX_DR4 then
    -- A replay skips the queue compare and keeps its slot until it allocates
    if ActiveMatch(waiter.line) then
      cq[s].ready := false;
      cq[s].setWait := false;
    else
      RemoveSlot(s);
      Lookup(waiter.host, waiter.op, waiter.line, handled);
      if !handled then
        InsertSlot(s, waiter);
      endif;
    endif;
  else
    RemoveSlot(s);
    NewRequest(waiter.host, waiter.op, waiter.line);
  endif;
end;

ruleset w: Way do
  rule "double-bit error poisons a way"
    poisonLeft > 0 & (ways[w].state = DS | ways[w].state = DE) & !WayHeld(w)
  ==>
  begin
    poisonLeft := poisonLeft - 1;
    undefine ways[w];
    ways[w].state := DP;
  end;
end;

startstate
begin
  for h: Host do
    for x: Line do
      hosts[h][x].cache := CI;
      hosts[h][x].pending := PNone;
      hosts[h][x].snoop := NoSnoop;
      reqChannel[h][x].valid := false;
      wrChannel[h][x].valid := false;
      conflictChannel[h][x] := false;
      snpChannel[h][x].valid := false;
      birspChannel[h][x].valid := false;
    endfor;
    rspChannel[h].count := 0;
  endfor;
  for w: Way do
    ways[w].state := DI;
  endfor;
  for e: Entry do
    tracker[e].phase := Free;
  endfor;
  cqCount := 0;
  for x: Line do
    memoryFresh[x] := true;
  endfor;
  poisonLeft := POISON_EVENTS;
end;

-- Properties

invariant "single owner"
  forall x: Line do forall h: Host do
    (hosts[h][x].cache = CE | hosts[h][x].cache = CM) ->
      forall k: Host do k = h | hosts[k][x].cache = CI endforall
  endforall endforall;

invariant "every valid copy holds the newest write"
  forall x: Line do forall h: Host do
    hosts[h][x].cache != CI -> hosts[h][x].fresh
  endforall endforall;

invariant "memory is newest unless a host holds the line dirty"
  forall x: Line do
    memoryFresh[x] |
    (exists h: Host do hosts[h][x].cache = CM | wrChannel[h][x].valid endexists) |
    (exists e: Entry do tracker[e].phase = Snoop & tracker[e].op = Wr & tracker[e].line = x endexists)
  endforall;

liveness "every request can complete"
  forall h: Host do
    rspChannel[h].count = 0 &
    forall x: Line do
      hosts[h][x].pending = PNone & hosts[h][x].snoop = NoSnoop &
      !conflictChannel[h][x] & !snpChannel[h][x].valid & !birspChannel[h][x].valid
    endforall
  endforall & cqCount = 0 &
  forall e: Entry do tracker[e].phase = Free endforall;
