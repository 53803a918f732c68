-- Slice pipeline model, one bank

const
  HOSTS: 2;
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;
  CQ_DEPTH: 2;
  WQ_DEPTH: 2;
  RSP_DEPTH: 2;
  BISNP_DEPTH: 2;
  POISON_EVENTS: 0;

  FIX_DR2: true;
  FIX_DR3: true;
  FIX_DR4: true;
  FIX_ADMISSION: true;
  FIX_SET_WAKE: true;
  FIX_WAKE: true;

type
  Host: scalarset(HOSTS);
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..CQ_DEPTH-1;
  SlotCount: 0..CQ_DEPTH;
  WqIndex: 0..WQ_DEPTH-1;
  WqCount: 0..WQ_DEPTH;
  RspIndex: 0..RSP_DEPTH-1;
  RspCount: 0..RSP_DEPTH;
  SnpIndex: 0..BISNP_DEPTH-1;
  SnpCount: 0..BISNP_DEPTH;
  WaySearch: -1..WAYS-1;
  SlotSearch: -1..CQ_DEPTH-1;
  EntrySearch: -1..ENTRIES-1;
  Small: 0..8;

  Op: enum {RdS, RdA, ClnEvct};
  Kind: enum {Bubble, NewReq, Replay, Resume, Conflict};
  Outcome: enum {Grant, Snoop, Queue, QueueSet, Refuse, Ack};
  DirState: enum {DI, DS, DE, DP};
  Cache: enum {CI, CS, CE, CM};
  RspOp: enum {Cmp, CmpS, CmpE, RspAck, Err};
  Phase: enum {Free, Busy, Snooping, Resuming, Writing};
  ConflictState: enum {NoConflict, NeedConflict, SentConflict};
  HostSet: array [Host] of boolean;

  Word: record
    state: DirState;
    line: Line;
    sharers: HostSet;
    owner: Host;
  end;
  SetWords: array [Way] of Word;

  Stage: record
    kind: Kind;
    host: Host;
    op: Op;
    line: Line;
    entry: Entry;
    matched: boolean;
    snapshot: SetWords;
    outcome: Outcome;
    way: Way;
    word: Word;
    writes: boolean;
    woken: boolean;
  end;

  TrackerEntry: record
    phase: Phase;
    host: Host;
    op: Op;
    line: Line;
    hasWay: boolean;
    way: Way;
    hasVictim: boolean;
    victim: Line;
    toSend: HostSet;
    pending: HostSet;
    sendVictim: boolean;
  end;

  Waiter: record
    host: Host;
    op: Op;
    line: Line;
    ready: boolean;
    replaying: boolean;
    setWait: boolean;
  end;

  WriteItem: record
    way: Way;
    word: Word;
    entry: Entry;
  end;

  RspItem: record
    host: Host;
    op: RspOp;
    line: Line;
  end;

  SnpItem: record
    host: Host;
    line: Line;
    entry: Entry;
  end;

  HostLine: record
    cache: Cache;
    pending: boolean;
    op: Op;
    snooped: boolean;
    snoopEntry: Entry;
    conflict: ConflictState;
  end;

  ReqInput: record
    valid: boolean;
    host: Host;
    op: Op;
    line: Line;
  end;

  ConflictInput: record
    valid: boolean;
    host: Host;
    line: Line;
  end;

var
  macro: SetWords;
  s0: Stage;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  tracker: array [Entry] of TrackerEntry;
  cqCount: SlotCount;
  cq: array [Slot] of Waiter;
  wqCount: WqCount;
  wq: array [WqIndex] of WriteItem;
  rspCount: RspCount;
  rsp: array [RspIndex] of RspItem;
  snpCount: SnpCount;
  snp: array [SnpIndex] of SnpItem;
  reqIn: ReqInput;
  conflictIn: ConflictInput;
  hosts: array [Host] of array [Line] of HostLine;
  memoryFresh: array [Line] of boolean;
  poisonLeft: 0..POISON_EVENTS;

-- Functions

function Valid(s: Stage): boolean;
begin
  return s.kind != Bubble;
end;

function Empty(s: HostSet): boolean;
begin
  return forall h: Host do !s[h] endforall;
end;

function Holds(w: Word; x: Line): boolean;
begin
  return (w.state = DS | w.state = DE) & w.line = x;
end;

function InFlight(): Small;
var n: Small;
begin
  n := 0;
  if Valid(s0) then n := n + 1; endif;
  if Valid(s1) then n := n + 1; endif;
  if Valid(s2) then n := n + 1; endif;
  if Valid(s3) then n := n + 1; endif;
  return n;
end;

function NewReqInFlight(): Small;
var n: Small;
begin
  n := 0;
  if s0.kind = NewReq then n := n + 1; endif;
  if s1.kind = NewReq then n := n + 1; endif;
  if s2.kind = NewReq then n := n + 1; endif;
  if s3.kind = NewReq then n := n + 1; endif;
  return n;
end;

function FreeEntries(): Small;
var n: Small;
begin
  n := 0;
  for e: Entry do
    if tracker[e].phase = Free then n := n + 1; endif;
  endfor;
  return n;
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
  return exists i: Slot do i < cqCount & cq[i].line = x endexists;
end;

function WayHeld(w: Way): boolean;
begin
  return exists e: Entry do
    tracker[e].phase != Free & tracker[e].hasWay & tracker[e].way = w
  endexists;
end;

function VictimHeld(w: Way): boolean;
begin
  return exists e: Entry do
    tracker[e].phase != Free & tracker[e].hasWay & tracker[e].hasVictim & tracker[e].way = w
  endexists;
end;

function BehindMatches(x: Line): boolean;
begin
  return (Valid(s0) & s0.kind != Conflict & s0.line = x) |
         (Valid(s1) & s1.kind != Conflict & s1.line = x);
end;

function OldestReady(): SlotSearch;
begin
  for i: Slot do
    if i < cqCount then
      if cq[i].ready & !cq[i].replaying then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

function ResumeReady(): EntrySearch;
begin
  for e: Entry do
    if tracker[e].phase = Snooping & Empty(tracker[e].toSend) & Empty(tracker[e].pending) then
      return e;
    endif;
  endfor;
  return -1;
end;

-- Room for the new lookup and every lookup already in S0 to S3
function Admit(kind: Kind): boolean;
var n: Small;
begin
  n := InFlight() + 1;
  if rspCount + n > RSP_DEPTH then return false; endif;
  if wqCount + n > WQ_DEPTH then return false; endif;
  if FIX_ADMISSION then
    if kind = NewReq & cqCount + NewReqInFlight() + 1 > CQ_DEPTH then return false; endif;
  else
    if cqCount + n > CQ_DEPTH then return false; endif;
    if snpCount + n > BISNP_DEPTH then return false; endif;
  endif;
  if (kind = NewReq | kind = Replay) & FreeEntries() < 1 then
    return false;
  endif;
  return true;
end;

-- Queues

procedure PushRsp(h: Host; op: RspOp; x: Line);
begin
  assert rspCount < RSP_DEPTH "rsp FIFO overflow (grant lost)";
  rsp[rspCount].host := h;
  rsp[rspCount].op := op;
  rsp[rspCount].line := x;
  rspCount := rspCount + 1;
end;

procedure PushWrite(w: Way; word: Word; e: Entry);
begin
  assert wqCount < WQ_DEPTH "write queue overflow";
  wq[wqCount].way := w;
  wq[wqCount].word := word;
  wq[wqCount].entry := e;
  wqCount := wqCount + 1;
end;

procedure Enqueue(h: Host; op: Op; x: Line; setWait: boolean);
begin
  assert cqCount < CQ_DEPTH "conflict queue overflow";
  cq[cqCount].host := h;
  cq[cqCount].op := op;
  cq[cqCount].line := x;
  cq[cqCount].ready := false;
  cq[cqCount].replaying := false;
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

function ReplaySlot(h: Host; x: Line): SlotSearch;
begin
  for i: Slot do
    if i < cqCount then
      if cq[i].replaying & cq[i].host = h & cq[i].line = x then
        return i;
      endif;
    endif;
  endfor;
  return -1;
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

-- A retirement also wakes lookups in S1 to S3 that are on their way to the queue
procedure WakeStage(var s: Stage; x: Line; setToo: boolean);
begin
  if FIX_WAKE & Valid(s) & s.kind != Conflict then
    if s.line = x | setToo then
      s.woken := true;
    endif;
  endif;
end;

procedure WakeStages(x: Line; setToo: boolean);
begin
  WakeStage(s1, x, setToo);
  WakeStage(s2, x, setToo);
  WakeStage(s3, x, setToo);
end;

procedure Release(e: Entry);
begin
  undefine tracker[e];
  tracker[e].phase := Free;
end;

-- Every retirement wakes waiters, also one that wrote nothing
procedure Retire(e: Entry);
var x: Line;
    victim: Line;
    hasVictim: boolean;
begin
  x := tracker[e].line;
  hasVictim := tracker[e].hasVictim;
  if hasVictim then
    victim := tracker[e].victim;
  endif;
  Release(e);
  WakeLine(x);
  WakeStages(x, FIX_SET_WAKE);
  if FIX_SET_WAKE then
    if hasVictim then
      WakeLine(victim);
      WakeStages(victim, false);
    endif;
    WakeSet();
  endif;
end;

-- Newest copy of the set for the lookup in S2
procedure NewestSet(var words: SetWords);
begin
  words := s2.snapshot;
  for i: WqIndex do
    if i < wqCount then
      words[wq[i].way] := wq[i].word;
    endif;
  endfor;
  if Valid(s3) then
    if s3.writes then
      words[s3.way] := s3.word;
    endif;
  endif;
end;

-- Next state of one Req against the newest word of its set
procedure Decide(var s: Stage; words: SetWords);
var hit: WaySearch;
    target: WaySearch;
    snoop: boolean;
    word: Word;
begin
  s.writes := false;
  if s.kind = Conflict then
    s.outcome := Ack;
    return;
  endif;
  if s.matched then
    s.outcome := Queue;
    return;
  endif;

  hit := -1;
  for w: Way do
    if hit < 0 & Holds(words[w], s.line) then
      hit := w;
    endif;
  endfor;

  if hit >= 0 & s.kind != Resume then
    if FIX_DR3 & VictimHeld(hit) then
      s.outcome := Queue;
      return;
    endif;
  endif;

  snoop := false;
  if s.kind != Resume then
    tracker[s.entry].hasWay := false;
    tracker[s.entry].hasVictim := false;
    tracker[s.entry].sendVictim := false;
    for k: Host do
      tracker[s.entry].toSend[k] := false;
      tracker[s.entry].pending[k] := false;
    endfor;
  endif;

  if hit >= 0 then
    word := words[hit];
    s.way := hit;
    tracker[s.entry].hasWay := true;
    tracker[s.entry].way := hit;
    -- A resume finds the snooped hosts gone
    if s.kind != Resume & word.state = DE & word.owner != s.host & s.op != ClnEvct then
      tracker[s.entry].toSend[word.owner] := true;
      snoop := true;
    endif;
    if s.kind != Resume & word.state = DS & s.op = RdA then
      for k: Host do
        if word.sharers[k] & k != s.host then
          tracker[s.entry].toSend[k] := true;
          snoop := true;
        endif;
      endfor;
    endif;
    if snoop then
      s.outcome := Snoop;
      return;
    endif;
    s.outcome := Grant;
    switch s.op
    case RdS:
      if word.state = DS & s.kind != Resume then
        s.writes := !word.sharers[s.host];
        word.sharers[s.host] := true;
      else
        s.writes := true;
        undefine word;
        word.state := DS;
        word.line := s.line;
        for k: Host do word.sharers[k] := (k = s.host); endfor;
      endif;
    case RdA:
      s.writes := !(word.state = DE & word.owner = s.host);
      undefine word;
      word.state := DE;
      word.line := s.line;
      word.owner := s.host;
    case ClnEvct:
      if word.state = DS then
        s.writes := word.sharers[s.host];
        word.sharers[s.host] := false;
        if Empty(word.sharers) then
          undefine word;
          word.state := DI;
        endif;
      elsif word.owner = s.host then
        s.writes := true;
        undefine word;
        word.state := DI;
      endif;
    endswitch;
    s.word := word;
    return;
  endif;

  -- Miss
  if s.op = ClnEvct then
    s.outcome := Grant;
    return;
  endif;
  if forall w: Way do words[w].state = DP endforall then
    if FIX_SET_WAKE then
      s.outcome := Refuse;
    else
      s.outcome := QueueSet;
    endif;
    return;
  endif;

  target := -1;
  if s.kind = Resume & tracker[s.entry].hasWay then
    target := tracker[s.entry].way;
  endif;
  for w: Way do
    if target < 0 & words[w].state = DI & !WayHeld(w) then
      target := w;
    endif;
  endfor;
  for w: Way do
    if target < 0 & (words[w].state = DS | words[w].state = DE) & !WayHeld(w) &
       !(FIX_DR3 & BehindMatches(words[w].line)) then
      target := w;
    endif;
  endfor;
  if target < 0 then
    s.outcome := QueueSet;
    return;
  endif;

  s.way := target;
  tracker[s.entry].hasWay := true;
  tracker[s.entry].way := target;
  word := words[target];
  if s.kind != Resume & (word.state = DS | word.state = DE) then
    tracker[s.entry].hasVictim := true;
    tracker[s.entry].victim := word.line;
    tracker[s.entry].sendVictim := true;
    for k: Host do
      if (word.state = DS & word.sharers[k]) | (word.state = DE & word.owner = k) then
        tracker[s.entry].toSend[k] := true;
      endif;
    endfor;
    s.outcome := Snoop;
    return;
  endif;

  s.outcome := Grant;
  s.writes := true;
  undefine word;
  word.line := s.line;
  if s.op = RdS then
    word.state := DS;
    for k: Host do word.sharers[k] := (k = s.host); endfor;
  else
    word.state := DE;
    word.owner := s.host;
  endif;
  s.word := word;
end;

-- Outputs of the lookup in S3
procedure Output();
var slot: SlotSearch;
begin
  if s3.kind = Conflict then
    PushRsp(s3.host, RspAck, s3.line);
    return;
  endif;

  if s3.kind = Replay then
    slot := ReplaySlot(s3.host, s3.line);
    assert slot >= 0 "replay without its queue slot";
  endif;

  switch s3.outcome
  case Queue, QueueSet:
    if s3.kind = Replay & FIX_DR4 then
      -- A wake that came while the replay was in flight stays set
      cq[slot].replaying := false;
      cq[slot].setWait := (s3.outcome = QueueSet);
      cq[slot].ready := cq[slot].ready | s3.woken;
    else
      if s3.kind = Replay then
        RemoveSlot(slot);
      endif;
      Enqueue(s3.host, s3.op, s3.line, s3.outcome = QueueSet);
      cq[cqCount - 1].ready := s3.woken;
    endif;
    if !s3.matched & s3.kind != Resume then
      Release(s3.entry);
    endif;
    assert s3.kind != Resume "resume sent to the conflict queue";
  case Snoop:
    if s3.kind = Replay then
      RemoveSlot(slot);
    endif;
    tracker[s3.entry].phase := Snooping;
  case Refuse:
    if s3.kind = Replay then
      RemoveSlot(slot);
    endif;
    PushRsp(s3.host, Err, s3.line);
    Retire(s3.entry);
  case Grant:
    if s3.kind = Replay then
      RemoveSlot(slot);
    endif;
    switch s3.op
    case RdS:
      assert memoryFresh[s3.line] "read of stale memory (lost write-back)";
      PushRsp(s3.host, CmpS, s3.line);
    case RdA:
      assert memoryFresh[s3.line] "read of stale memory (lost write-back)";
      PushRsp(s3.host, CmpE, s3.line);
    case ClnEvct:
      PushRsp(s3.host, Cmp, s3.line);
    endswitch;
    if s3.writes then
      PushWrite(s3.way, s3.word, s3.entry);
      tracker[s3.entry].phase := Writing;
    else
      Retire(s3.entry);
    endif;
  endswitch;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.kind := Bubble;
end;

-- One clock edge of the bank
rule "clock"
  true
==>
var words: SetWords;
    readLaunched: boolean;
    next0: Stage;
    slot: SlotSearch;
    e: EntrySearch;
    sent: boolean;
    item: WriteItem;
begin
  readLaunched := Valid(s0);

  -- Decide the lookup in S2 while S3 drives its outputs
  if Valid(s2) then
    NewestSet(words);
    Decide(s2, words);
  endif;
  if Valid(s3) then
    Output();
  endif;
  s3 := s2;
  s2 := s1;

  -- Match and allocate the lookup in S0, and read its set
  s1 := s0;
  ClearStage(s0);
  if Valid(s1) then
    s1.snapshot := macro;
    s1.matched := false;
    if s1.kind = NewReq then
      s1.matched := ActiveMatch(s1.line) | QueueMatch(s1.line);
      if !s1.matched then
        assert !QueueMatch(s1.line) "new request overtakes a waiting one";
      endif;
    elsif s1.kind = Replay then
      s1.matched := ActiveMatch(s1.line);
      if !FIX_DR4 then
        -- Without the fix a replay is also compared with the queue, so it queues behind younger waiters
        s1.matched := s1.matched | exists i: Slot do
          i < cqCount & cq[i].line = s1.line & !cq[i].replaying endexists;
      endif;
    endif;
    if (s1.kind = NewReq | s1.kind = Replay) & !s1.matched then
      e := -1;
      for k: Entry do
        if e < 0 & tracker[k].phase = Free then
          e := k;
        endif;
      endfor;
      assert e >= 0 "no free tracker entry";
      s1.entry := e;
      tracker[e].phase := Busy;
      tracker[e].host := s1.host;
      tracker[e].op := s1.op;
      tracker[e].line := s1.line;
      tracker[e].hasWay := false;
      tracker[e].hasVictim := false;
      tracker[e].sendVictim := false;
      for k: Host do
        tracker[e].toSend[k] := false;
        tracker[e].pending[k] := false;
      endfor;
    endif;
  endif;

  -- Write queue takes the port in a cycle without a read
  if !readLaunched & wqCount > 0 then
    item := wq[0];
    macro[item.way] := item.word;
    for i: WqIndex do
      if i + 1 < wqCount then
        wq[i] := wq[i + 1];
      endif;
    endfor;
    wqCount := wqCount - 1;
    undefine wq[wqCount];
    if FIX_DR2 & Valid(s2) then
      s2.snapshot[item.way] := item.word;
    endif;
    Retire(item.entry);
  endif;

  -- Back-invalidate unit sends one BISnpInv per cycle
  sent := false;
  for k: Entry do
    if !sent & tracker[k].phase = Snooping & snpCount < BISNP_DEPTH then
      for h: Host do
        if !sent & tracker[k].toSend[h] then
          sent := true;
          tracker[k].toSend[h] := false;
          tracker[k].pending[h] := true;
          snp[snpCount].host := h;
          if tracker[k].sendVictim then
            snp[snpCount].line := tracker[k].victim;
          else
            snp[snpCount].line := tracker[k].line;
          endif;
          snp[snpCount].entry := k;
          snpCount := snpCount + 1;
        endif;
      endfor;
    endif;
  endfor;

  -- Input select: resume, replay, RwD, Req
  undefine next0;
  next0.kind := Bubble;
  next0.woken := false;
  e := ResumeReady();
  slot := OldestReady();
  if e >= 0 & Admit(Resume) then
    tracker[e].phase := Resuming;
    next0.kind := Resume;
    next0.host := tracker[e].host;
    next0.op := tracker[e].op;
    next0.line := tracker[e].line;
    next0.entry := e;
  elsif slot >= 0 & Admit(Replay) then
    cq[slot].replaying := true;
    cq[slot].ready := false;
    next0.kind := Replay;
    next0.host := cq[slot].host;
    next0.op := cq[slot].op;
    next0.line := cq[slot].line;
  elsif conflictIn.valid & Admit(Conflict) then
    next0.kind := Conflict;
    next0.host := conflictIn.host;
    next0.line := conflictIn.line;
    undefine conflictIn;
    conflictIn.valid := false;
  elsif reqIn.valid & Admit(NewReq) then
    next0.kind := NewReq;
    next0.host := reqIn.host;
    next0.op := reqIn.op;
    next0.line := reqIn.line;
    undefine reqIn;
    reqIn.valid := false;
  endif;
  s0 := next0;
end;

-- Hosts

ruleset h: Host; x: Line; op: Op do
  rule "host sends Req"
    !reqIn.valid & !hosts[h][x].pending & !hosts[h][x].snooped &
    ((op = RdS & hosts[h][x].cache = CI) |
     (op = RdA & (hosts[h][x].cache = CI | hosts[h][x].cache = CS)) |
     (op = ClnEvct & (hosts[h][x].cache = CS | hosts[h][x].cache = CE)))
  ==>
  begin
    reqIn.valid := true;
    reqIn.host := h;
    reqIn.op := op;
    reqIn.line := x;
    hosts[h][x].pending := true;
    hosts[h][x].op := op;
    if op = ClnEvct then
      hosts[h][x].cache := CI;
    endif;
  end;
end;

procedure AnswerSnoop(h: Host; x: Line);
var e: Entry;
begin
  -- A dirty copy is written back first; the MemWr is applied at once
  if hosts[h][x].cache = CM then
    memoryFresh[x] := true;
  endif;
  hosts[h][x].cache := CI;
  e := hosts[h][x].snoopEntry;
  assert tracker[e].phase = Snooping & tracker[e].pending[h] "BIRspI that no entry waits for";
  tracker[e].pending[h] := false;
  hosts[h][x].snooped := false;
  undefine hosts[h][x].snoopEntry;
end;

ruleset h: Host; x: Line do
  rule "host drops a clean line silently"
    (hosts[h][x].cache = CS | hosts[h][x].cache = CE) & !hosts[h][x].snooped
  ==>
  begin
    hosts[h][x].cache := CI;
  end;

  rule "host modifies an exclusive line"
    hosts[h][x].cache = CE
  ==>
  begin
    hosts[h][x].cache := CM;
    memoryFresh[x] := false;
  end;

  rule "host sends BIConflict"
    hosts[h][x].conflict = NeedConflict & !conflictIn.valid
  ==>
  begin
    hosts[h][x].conflict := SentConflict;
    conflictIn.valid := true;
    conflictIn.host := h;
    conflictIn.line := x;
  end;
end;

rule "host takes BISnpInv"
  snpCount > 0
==>
var item: SnpItem;
begin
  item := snp[0];
  for i: SnpIndex do
    if i + 1 < snpCount then
      snp[i] := snp[i + 1];
    endif;
  endfor;
  snpCount := snpCount - 1;
  undefine snp[snpCount];
  alias copy: hosts[item.host][item.line] do
    if copy.snooped then
      error "BISnp while an earlier BISnp of the line is unanswered";
    endif;
    copy.snooped := true;
    copy.snoopEntry := item.entry;
    if copy.pending then
      copy.conflict := NeedConflict;
    else
      AnswerSnoop(item.host, item.line);
    endif;
  endalias;
end;

rule "host takes a response"
  rspCount > 0
==>
var item: RspItem;
begin
  item := rsp[0];
  for i: RspIndex do
    if i + 1 < rspCount then
      rsp[i] := rsp[i + 1];
    endif;
  endfor;
  rspCount := rspCount - 1;
  undefine rsp[rspCount];
  alias copy: hosts[item.host][item.line] do
    if item.op = RspAck then
      if copy.conflict != SentConflict then
        error "BIConflictAck without BIConflict";
      endif;
      copy.conflict := NoConflict;
      AnswerSnoop(item.host, item.line);
    elsif !copy.pending then
      error "completion without an outstanding request";
    else
      if item.op = CmpS & copy.op = RdS then
        copy.cache := CS;
      elsif item.op = CmpE & copy.op = RdA then
        copy.cache := CE;
      elsif item.op = Cmp & copy.op = ClnEvct then
        -- Copy already dropped
      elsif item.op = Err then
        -- Request refused
      else
        error "completion does not match the request";
      endif;
      copy.pending := false;
      undefine copy.op;
    endif;
  endalias;
end;

ruleset w: Way do
  rule "double-bit error poisons a way"
    poisonLeft > 0 & (macro[w].state = DS | macro[w].state = DE) & !WayHeld(w) &
    wqCount = 0 & !Valid(s1) & !Valid(s2) & !Valid(s3)
  ==>
  begin
    poisonLeft := poisonLeft - 1;
    undefine macro[w];
    macro[w].state := DP;
  end;
end;

startstate
begin
  for w: Way do
    macro[w].state := DI;
  endfor;
  s0.kind := Bubble;
  s0.woken := false;
  s1.kind := Bubble;
  s2.kind := Bubble;
  s3.kind := Bubble;
  for e: Entry do
    tracker[e].phase := Free;
  endfor;
  cqCount := 0;
  wqCount := 0;
  rspCount := 0;
  snpCount := 0;
  reqIn.valid := false;
  conflictIn.valid := false;
  for h: Host do
    for x: Line do
      hosts[h][x].cache := CI;
      hosts[h][x].pending := false;
      hosts[h][x].snooped := false;
      hosts[h][x].conflict := NoConflict;
    endfor;
  endfor;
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

invariant "memory is newest unless a host holds the line dirty"
  forall x: Line do
    memoryFresh[x] | exists h: Host do hosts[h][x].cache = CM endexists
  endforall;

liveness "every request can complete"
  !reqIn.valid & !conflictIn.valid & rspCount = 0 & snpCount = 0 & cqCount = 0 &
  wqCount = 0 & !Valid(s0) & !Valid(s1) & !Valid(s2) & !Valid(s3) &
  forall e: Entry do tracker[e].phase = Free endforall &
  forall h: Host do forall x: Line do
    !hosts[h][x].pending & !hosts[h][x].snooped
  endforall endforall;
