-- Context pipeline of one port as the port core builds it, cycle by cycle, with
-- every table it keeps for tracking and only its forwarding paths. A reference of
-- the AXI stream as the prototype sent it runs beside the pipeline, and every event
-- carries the transaction, beat and tracking state that the reference expects of it.
--
-- The accept step and C0 are one model step, so p[1] is C1 and p[2] is C2. p[3]
-- stands for C3, where a W beat reads its write's open bit, and for C6, where the
-- accumulator is read; p[4] is C7. C4, C5 and C8 touch no table of the model. Every
-- table keeps its distance from read to write, and a slot goes back to the free list
-- at C2, so the pool has exactly as many slots as the outstanding limit.

const
  CAP:     2;            -- outstanding limit per direction
  POOL:    2;            -- slots per direction, as many as CAP
  LAST:    4;            -- model stage of the C7 work
  IDMAX:   2;            -- transactions in the stream per ID and direction
  DIRMAX:  2;            -- transactions in the stream per direction
  OVFMAX:  3;            -- reads in the stream of the overflow run, one over CAP
  WDIRMAX: 2;
  STAGE:   1;            -- W staging entries
  LEADMAX: 2;            -- W beats ahead of their AW, one more than STAGE
  AWQD:    2;
  BOTH_DIRMAX: 2;
  BOTH_FLIGHT: 2;        -- events in flight when both directions run together

  -- switches, each of which must be needed
  -- ID table, C2 takes the entry of the event in C3
  FWD_C3: true;
  -- ID table, C1 takes the entry of the event in C3, which is in C4 by C2
  FWD_C4: true;
  -- accumulator, C7 write to the C6 read
  FWD_ACC: true;
  -- a popped slot is free at C2 (false: at C7, as the stage plan had it)
  FREE_C2: true;
  -- the event in C2 one cycle after an overflow is kept out of the tables
  KILL_C2: true;

type
  Dir:   0..1;           -- 0 write, 1 read
  ID:    scalarset(2);
  Slot:  scalarset(POOL);
  Par:   0..1;
  Beat:  0..1;
  Mask:  0..3;
  Kind:  enum { KB, KR, KAW, KW, KAR, KSY };
  Op:    enum { ONONE, OCLEAR, OBEAT, OFIN, OBEATFIN };
  Mode:  enum { MRUN, MFLUSH, MWAIT };
  Traffic: enum { TWRITE, TREAD, TBOTH, TOVF };

  Ent: record
    head: Slot;
    tail: Slot;
    cnt:  0..CAP;
    beat: Beat;
    skip: 0..IDMAX;
    sync: boolean;
  end;

  Ev: record
    v:      boolean;
    k:      Kind;
    d:      Dir;
    id:     ID;
    len:    Beat;
    last:   boolean;
    cnt:    0..IDMAX;
    start:  0..2;
    joinq:  boolean;
    -- expected outcome, from the reference
    gid:    ID;
    gpar:   Par;
    gknown: boolean;
    gseen:  boolean;
    gold:   boolean;
    gbeat:  Beat;
    gstart: 0..2;
    glen:   Beat;
    govf:   boolean;
    gdead:  boolean;
    -- ID table read at C0, base entry and C3 select from C1
    snap:   Ent;
    base:   Ent;
    fwd3:   boolean;
    -- from C2 on: wrote the ID table, read it, and the entry it leaves
    idw:    boolean;
    keyed:  boolean;
    ent:    Ent;
    slot:   Slot;
    op:     Op;
    acc:    Mask;
    exp:    Mask;
    bit:    Mask;
  end;

  PoolEnt: record len: Beat; start: 0..2; gid: ID; gpar: Par; end;
  SlotBox: record s: Slot; end;
  AwqEnt:  record ph: boolean; slot: Slot; len: Beat; start: 0..2; gid: ID; gpar: Par; end;
  StgEnt:  record gknown: boolean; gid: ID; gpar: Par; gbeat: Beat; gseen: boolean; end;
  -- a transaction of the stream is named by its direction, ID and the parity
  -- of its place in that ID's issue order, enough to tell apart the at most
  -- two of one ID that can be in flight
  Txn:     record len: Beat; sent: 0..2; seen: boolean; old: boolean;
                  start: 0..2; par: Par; end;
  RefQ:    record q: array[0..IDMAX-1] of Txn; n: 0..IDMAX; npar: Par; end;
  WRef:    record id: ID; par: Par; end;

var
  traffic: Traffic;

  -- pipeline, p[i] is stage Ci
  p:     array[1..LAST] of Ev;

  -- port tables
  idt:   array[Dir] of array[ID] of Ent;
  pool:  array[Dir] of array[Slot] of PoolEnt;
  nxt:   array[Dir] of array[Slot] of SlotBox;
  acc:   array[Dir] of array[Slot] of Mask;
  open:  array[Slot] of boolean;
  fl:    array[Dir] of array[0..POOL-1] of Slot;
  fln:   array[Dir] of 0..POOL;
  awq:   array[0..AWQD-1] of AwqEnt;
  awqn:  0..AWQD;
  awqc:  Beat;
  stg:   array[0..STAGE-1] of StgEnt;
  stgn:  0..STAGE;
  owed:  0..6;
  disc:  0..6;
  defi:  0..LEADMAX;
  rep:   0..STAGE;
  mode:  Mode;
  kill:  boolean;
  outs:  array[Dir] of 0..CAP;

  -- reference: the stream as sent
  ref:   array[Dir] of array[ID] of RefQ;
  wq:    array[0..WDIRMAX-1] of WRef;
  wqn:   0..WDIRMAX;
  lead:  0..LEADMAX;
  lgone: 0..LEADMAX;
  racc:  boolean;
  rsync: array[Dir] of array[ID] of boolean;
  rtrk:  array[Dir] of 0..CAP;

-- small functions

function Min(a: 0..8; b: 0..8): 0..8;
begin
  if a < b then return a; else return b; endif;
end;

function MaskOf(s: 0..2; e: 0..2): Mask;
begin
  if s >= e then return 0; endif;
  if s = 0 & e = 1 then return 1; endif;
  if s = 0 & e = 2 then return 3; endif;
  return 2;
end;

function BitOf(b: Beat): Mask;
begin
  if b = 0 then return 1; else return 2; endif;
end;

function ReadsId(k: Kind): boolean;
begin
  return k != KW;
end;

function PipeBusy(): boolean;
begin
  if kill then return true; endif;
  for i := 1 to LAST do
    if p[i].v then return true; endif;
  endfor;
  return false;
end;

function InFlight(): 0..8;
var c: 0..8;
begin
  c := 0;
  for i := 1 to LAST do
    if p[i].v then c := c + 1; endif;
  endfor;
  return c;
end;

-- While a flush waits for the pipeline to drain, the stream's handshakes are
-- lost whenever they come, so the model lets them come only once the walk is
-- over.
function Room(): boolean;
begin
  return mode != MFLUSH & (traffic != TBOTH | InFlight() < BOTH_FLIGHT);
end;

function Writes(): boolean;
begin
  return traffic = TWRITE | traffic = TBOTH;
end;

function Reads(): boolean;
begin
  return traffic != TWRITE;
end;

-- The overflow run sends one read more than the port can track.
function Cap(d: Dir): 0..OVFMAX;
begin
  if traffic = TBOTH then return BOTH_DIRMAX; endif;
  if traffic = TOVF then return OVFMAX; endif;
  if d = 0 then return WDIRMAX; endif;
  return DIRMAX;
end;

function LeadMax(): 0..LEADMAX;
begin
  if traffic = TBOTH then return 0; endif;
  return LEADMAX;
end;

function LenOk(l: Beat): boolean;
begin
  return (traffic != TBOTH & traffic != TOVF) | l = 1;
end;

function DirCount(d: Dir): 0..4;
var c: 0..4;
begin
  c := 0;
  for i: ID do c := c + ref[d][i].n; endfor;
  return c;
end;

function Unsynced(): boolean;
begin
  for d: Dir do
    for i: ID do
      if !rsync[d][i] then return true; endif;
    endfor;
  endfor;
  return false;
end;

function Find(i: ID; r: Par): 0..IDMAX-1;
begin
  for j := 0 to IDMAX-1 do
    if j < ref[0][i].n then
      if ref[0][i].q[j].par = r then return j; endif;
    endif;
  endfor;
  error "write of the stream not found";
end;

-- a parity nobody refers to any more restarts at 0, so equal states meet
procedure Canon();
var used: boolean;
begin
  for d: Dir do
    for i: ID do
      if ref[d][i].n = 0 then
        used := false;
        for j := 1 to 2 do
          if p[j].v then
            if p[j].d = d & p[j].k != KW & p[j].k != KSY then
              if p[j].id = i then used := true; endif;
            endif;
          endif;
        endfor;
        if !used then ref[d][i].npar := 0; endif;
      endif;
    endfor;
  endfor;
end;

procedure Bubble(var x: Ev);
begin
  undefine x;
  x.v := false;
  x.keyed := false;
end;

-- free list and queues

-- The free list is a FIFO that the walk fills with every slot in order. The port
-- core hands out slots never used since the walk first, in order, and then its
-- queue, which comes to the same order.

function InFree(d: Dir; s: Slot): boolean;
begin
  for k := 0 to POOL-1 do
    if k < fln[d] then
      if fl[d][k] = s then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure FlPush(d: Dir; s: Slot);
begin
  assert !InFree(d, s) "slot freed twice";
  assert fln[d] < POOL "free list overflows";
  fl[d][fln[d]] := s;
  fln[d] := fln[d] + 1;
end;

function FlPop(d: Dir): Slot;
var s: Slot;
begin
  s := fl[d][0];
  for k := 0 to POOL-2 do
    if k + 1 < fln[d] then fl[d][k] := fl[d][k+1]; endif;
  endfor;
  undefine fl[d][POOL-1];
  fln[d] := fln[d] - 1;
  return s;
end;

-- a write slot still waits for data while the AW order queue holds it
function Pending(s: Slot): boolean;
begin
  for k := 0 to AWQD-1 do
    if k < awqn then
      if !awq[k].ph then
        if awq[k].slot = s then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure AwqPush(x: Ev);
begin
  assert awqn < AWQD "AW order queue overflows";
  undefine awq[awqn];
  awq[awqn].ph := isundefined(x.slot);
  if !isundefined(x.slot) then awq[awqn].slot := x.slot; endif;
  awq[awqn].len := x.len;
  awq[awqn].start := x.start;
  awq[awqn].gid := x.id;
  awq[awqn].gpar := x.gpar;
  awqn := awqn + 1;
end;

procedure AwqPop();
begin
  for i := 0 to AWQD-2 do
    awq[i] := awq[i+1];
  endfor;
  undefine awq[AWQD-1];
  awqn := awqn - 1;
end;

procedure StgPop();
begin
  for i := 0 to STAGE-1 do
    if i + 1 < STAGE then stg[i] := stg[i+1]; endif;
  endfor;
  undefine stg[STAGE-1];
  stgn := stgn - 1;
end;

procedure WqPop();
begin
  for i := 0 to WDIRMAX-2 do
    wq[i] := wq[i+1];
  endfor;
  undefine wq[WDIRMAX-1];
  wqn := wqn - 1;
end;

procedure RefPop(d: Dir; i: ID);
begin
  for j := 0 to IDMAX-2 do
    ref[d][i].q[j] := ref[d][i].q[j+1];
  endfor;
  undefine ref[d][i].q[IDMAX-1];
  ref[d][i].n := ref[d][i].n - 1;
end;

-- flush walk: every table back to its reset state

procedure Walk();
begin
  for d: Dir do
    for i: ID do
      undefine idt[d][i];
      idt[d][i].cnt := 0;
      idt[d][i].beat := 0;
      idt[d][i].skip := 0;
      idt[d][i].sync := false;
    endfor;
    undefine fl[d];
    fln[d] := 0;
    for s: Slot do
      fl[d][fln[d]] := s;
      fln[d] := fln[d] + 1;
    endfor;
    outs[d] := 0;
  endfor;
  undefine pool;
  undefine nxt;
  undefine acc;
  undefine open;
  undefine awq;
  awqn := 0;
  awqc := 0;
  undefine stg;
  stgn := 0;
  owed := 0;
  disc := 0;
  defi := 0;
  rep := 0;
  kill := false;
  mode := MWAIT;
end;

-- reference flush: the port forgets every transaction in the stream

procedure RefFlush();
begin
  racc := false;
  for d: Dir do
    for i: ID do
      for j := 0 to IDMAX-1 do
        if j < ref[d][i].n then
          ref[d][i].q[j].seen := false;
          ref[d][i].q[j].old := true;
        endif;
      endfor;
    endfor;
    rtrk[d] := 0;
    for i: ID do rsync[d][i] := false; endfor;
  endfor;
end;

-- C1: the entry left by the event in C3 replaces the table read at once, and the
-- match with the event in C2 is registered, so that C2 picks from two

procedure Stage1();
begin
  alias x: p[1] do
    if x.v then
      if ReadsId(x.k) then
        if FWD_C4 & p[3].keyed & p[3].d = x.d & p[3].id = x.id then
          x.base := p[3].ent;
        else
          x.base := x.snap;
        endif;
        x.fwd3 := FWD_C3 & p[2].keyed & p[2].d = x.d & p[2].id = x.id;
      endif;
    endif;
  endalias;
end;

-- C2: ID entry, list work, pool, AW order queue

procedure PutEntry(e: Ent);
begin
  idt[p[2].d][p[2].id] := e;
  p[2].idw := true;
end;

procedure PopHead(var e: Ent; d: Dir; s: Slot);
begin
  if e.cnt > 1 then
    e.head := nxt[d][s].s;
  else
    undefine e.head;
    undefine e.tail;
  endif;
  e.cnt := e.cnt - 1;
  undefine nxt[d][s];
  undefine pool[d][s];
  outs[d] := outs[d] - 1;
  if FREE_C2 then FlPush(d, s); endif;
end;

procedure Request(var e: Ent);
var s: Slot;
begin
  alias x: p[2] do
    if !e.sync then
      assert !x.gseen & !x.govf "request of an unsynchronized ID tracked by the reference";
      if x.d = 0 then
        assert x.start = x.gstart "AW absorbs a different number of beats";
        if x.joinq then AwqPush(x); endif;
      endif;
    elsif outs[x.d] = CAP then
      assert x.govf "tracking overflow the reference does not expect";
      kill := true;
    else
      assert x.gseen & !x.govf "tracked request not expected by the reference";
      assert fln[x.d] > 0 "allocation finds the free list empty";
      s := FlPop(x.d);
      pool[x.d][s].gid := x.id;
      pool[x.d][s].gpar := x.gpar;
      pool[x.d][s].len := x.len;
      if x.d = 0 then
        assert x.start = x.gstart "AW absorbs a different number of beats";
        pool[x.d][s].start := x.start;
      else
        pool[x.d][s].start := 0;
      endif;
      if e.cnt = 0 then
        e.head := s;
      else
        nxt[x.d][e.tail].s := s;
      endif;
      e.tail := s;
      e.cnt := e.cnt + 1;
      outs[x.d] := outs[x.d] + 1;
      x.slot := s;
      x.op := OCLEAR;
      if x.d = 0 then
        open[s] := true;
        if x.joinq then AwqPush(x); endif;
      endif;
      PutEntry(e);
    endif;
  endalias;
end;

procedure WBeat();
var h: AwqEnt; b: 0..2;
begin
  alias x: p[2] do
    assert awqn > 0 "W finds the AW order queue empty";
    h := awq[0];
    b := h.start + awqc;
    assert x.gknown "W given to a write before the stream has one for it";
    assert x.gid = h.gid & x.gpar = h.gpar "W given to another write";
    assert x.gbeat = b "W beat number differs from the stream";
    if h.ph then
      assert !x.gseen "W of a tracked write discarded";
    else
      assert x.gseen "W of an untracked write given a slot";
      assert pool[0][h.slot].gid = x.gid & pool[0][h.slot].gpar = x.gpar
        "W reads another write's pool entry";
      x.slot := h.slot;
      x.op := OBEAT;
      x.exp := MaskOf(pool[0][h.slot].start, b);
      x.bit := BitOf(b);
    endif;
    if b = h.len then
      AwqPop();
      awqc := 0;
    else
      awqc := awqc + 1;
    endif;
  endalias;
end;

procedure Completion(var e: Ent);
var s: Slot;
begin
  alias x: p[2] do
    if !e.sync then
      assert !x.gseen "completion of a tracked transaction dropped as unsynchronized";
    elsif e.skip > 0 then
      assert !x.gseen "completion of a tracked transaction skipped";
      if x.k = KB then
        e.skip := e.skip - 1;
        PutEntry(e);
      elsif x.last then
        e.skip := e.skip - 1;
        PutEntry(e);
      endif;
    else
      assert e.cnt > 0 "completion finds no outstanding transaction";
      assert x.gseen "completion of an untracked transaction matched";
      s := e.head;
      assert pool[x.d][s].gid = x.id & pool[x.d][s].gpar = x.gpar
        "completion reads another transaction's pool entry";
      x.slot := s;
      if x.k = KB then
        assert !Pending(s) "B pops a write whose data is incomplete";
        undefine open[s];
        x.op := OFIN;
        x.exp := MaskOf(x.gstart, x.glen + 1);
        PopHead(e, 0, s);
      else
        assert e.beat = x.gbeat "R beat number differs from the stream";
        assert x.last = (e.beat = pool[1][s].len) "last flag at the wrong beat";
        x.exp := MaskOf(0, e.beat);
        x.bit := BitOf(e.beat);
        if x.last then
          x.op := OBEATFIN;
          PopHead(e, 1, s);
          e.beat := 0;
        else
          x.op := OBEAT;
          e.beat := e.beat + 1;
        endif;
      endif;
      PutEntry(e);
    endif;
  endalias;
end;

procedure Stage2();
var e: Ent;
begin
  alias x: p[2] do
    x.idw := false;
    x.keyed := false;
    x.op := ONONE;
    assert !x.gdead "event after the overflow tracked";
    if ReadsId(x.k) then
      if x.fwd3 then e := p[3].ent; else e := x.base; endif;
      x.keyed := true;
    endif;
    switch x.k
    case KAW, KAR:
      Request(e);
    case KW:
      WBeat();
    case KB, KR:
      Completion(e);
    case KSY:
      if !e.sync then
        e.sync := true;
        e.skip := x.cnt;
        PutEntry(e);
      endif;
    endswitch;
    if x.keyed then x.ent := e; endif;
  endalias;
end;

-- one core clock edge; ne is accepted and enters C0

procedure Tick(ne: Ev);
var s0: Ent; nacc: Mask; w7: boolean; f7: boolean; k: boolean; drop: boolean;
begin
  -- an overflow at C2 in the last cycle acts now
  k := kill;
  kill := false;

  -- ID table read of the event in C0, sampled at the edge where this cycle's C2
  -- write lands
  undefine s0;
  if ne.v & !k then
    if ReadsId(ne.k) then s0 := idt[ne.d][ne.id]; endif;
  endif;

  -- C7: accumulator update, and the slot free of the stage plan
  w7 := false;
  f7 := false;
  if p[LAST].v then
    alias x: p[LAST] do
      switch x.op
      case OCLEAR:
        nacc := 0;
        w7 := true;
      case OBEAT:
        assert x.acc = x.exp "beat sees a stale accumulator";
        nacc := x.acc + x.bit;
        w7 := true;
      case OBEATFIN:
        assert x.acc = x.exp "last R beat sees a stale accumulator";
        f7 := true;
      case OFIN:
        assert x.acc = x.exp "write completes with beats missing";
        f7 := true;
      else
      endswitch;
    endalias;
  endif;

  -- C6: accumulator read, newest value from C7
  if p[LAST-1].v then
    alias x: p[LAST-1] do
      if x.op = OBEAT | x.op = OFIN | x.op = OBEATFIN then
        if FWD_ACC & w7 & p[LAST].d = x.d & p[LAST].slot = x.slot then
          x.acc := nacc;
        else
          x.acc := acc[x.d][x.slot];
        endif;
      endif;
    endalias;
  endif;

  -- C3: a W beat reads the open bit of its slot before this cycle's C2 work, so a B
  -- right behind the last beat has not closed it yet
  if p[3].v then
    alias x: p[3] do
      if x.d = 0 & x.op = OBEAT then
        assert !isundefined(open[x.slot]) & open[x.slot] "W beat finds its write closed at C3";
      endif;
    endalias;
  endif;

  -- C2, held from the tables in the cycle after an overflow
  drop := false;
  if p[2].v then
    if k & KILL_C2 then
      p[2].idw := false;
      p[2].keyed := false;
      drop := true;
    else
      Stage2();
      drop := kill;
    endif;
  endif;

  Stage1();

  -- C7 writes land after C2 took its free slot
  if p[LAST].v then
    if w7 then acc[p[LAST].d][p[LAST].slot] := nacc; endif;
    if f7 then
      undefine acc[p[LAST].d][p[LAST].slot];
      if !FREE_C2 then FlPush(p[LAST].d, p[LAST].slot); endif;
    endif;
  endif;

  -- A block RAM read that meets a write to the same address on the other port
  -- returns no defined value.
  if ne.v & p[2].v then
    if ReadsId(ne.k) & p[2].idw then
      if p[2].d = ne.d & p[2].id = ne.id then undefine s0; endif;
    endif;
  endif;

  -- advance; the overflowing event leaves, and so do the events behind it a cycle later
  p[LAST] := p[LAST-1];
  if drop then Bubble(p[3]); else p[3] := p[2]; endif;
  if k then
    Bubble(p[2]);
    Bubble(p[1]);
    mode := MFLUSH;
    rep := 0;
  else
    p[2] := p[1];
    p[1] := ne;
    if p[1].v then p[1].snap := s0; endif;
  endif;

  -- fields past their last use are dropped so equal states meet
  if p[2].v then undefine p[2].snap; endif;
  if p[3].v then
    alias x: p[3] do
      undefine x.k; undefine x.len; undefine x.last; undefine x.cnt;
      undefine x.start; undefine x.joinq; undefine x.snap; undefine x.base; undefine x.fwd3;
      undefine x.gid; undefine x.gpar; undefine x.gknown; undefine x.gseen; undefine x.gold;
      undefine x.gbeat; undefine x.gstart; undefine x.glen; undefine x.govf;
      undefine x.gdead; undefine x.idw;
      if !x.keyed then undefine x.id; undefine x.ent; endif;
      if x.op = ONONE & !x.keyed then Bubble(x); endif;
    endalias;
  endif;
  if p[LAST].v then
    alias x: p[LAST] do
      undefine x.keyed; undefine x.ent; undefine x.id;
      if x.op = ONONE then Bubble(x); endif;
    endalias;
  endif;
  Canon();
end;

-- front end: W staging, discards after a resume, replay

procedure Front(x: Ev);
var n: 0..2; a: 0..2; r: 0..2; y: Ev; b: Ev;
begin
  Bubble(b);
  if mode != MRUN | kill then
    Tick(b);
    return;
  endif;
  y := x;
  switch x.k
  case KW:
    if disc > 0 then
      if !x.gdead then
        assert x.gknown & x.gold & !x.govf "discarded W belongs to a write after the resume point";
      endif;
      disc := disc - 1;
      Tick(b);
    elsif owed > 0 then
      if !x.gdead then
        assert x.gknown & !x.gold & !x.govf "W given to a write is not the stream's";
      endif;
      owed := owed - 1;
      Tick(y);
    elsif stgn = STAGE then
      if !x.gdead then
        assert x.govf "W staging overflow the reference does not expect";
      endif;
      mode := MFLUSH;
      rep := 0;
      Tick(b);
    else
      if !x.gdead then
        assert !x.gknown & !x.govf "W staged although the stream has its write";
      endif;
      stg[stgn].gknown := false;
      stgn := stgn + 1;
      Tick(b);
    endif;
  case KAW:
    n := x.len + 1;
    a := Min(defi, n);
    defi := defi - a;
    y.start := a;
    y.joinq := n - a > 0;
    owed := owed + (n - a);
    rep := Min(stgn, n - a);
    Tick(y);
  else
    Tick(y);
  endswitch;
end;

procedure Init(t: Traffic);
begin
  traffic := t;
  undefine p;
  for i := 1 to LAST do Bubble(p[i]); endfor;
  undefine idt;
  Walk();
  undefine ref;
  for d: Dir do
    for i: ID do
      ref[d][i].n := 0;
      ref[d][i].npar := 0;
      rsync[d][i] := false;
    endfor;
    rtrk[d] := 0;
  endfor;
  undefine wq;
  wqn := 0;
  lead := 0;
  lgone := 0;
  racc := false;
  if t = TBOTH then
    for d: Dir do
      for i: ID do
        idt[d][i].sync := true;
        rsync[d][i] := true;
      endfor;
    endfor;
    mode := MRUN;
    racc := true;
  endif;
end;

-- Four runs share one search. Writes and reads each run alone with loss and
-- resynchronization, because an event touches the state of its own direction
-- only. Both directions run together from a synchronized start with two-beat
-- bursts, no W lead and two events in flight, so that the direction bit of
-- every key is exercised. The read overflow run tracks one read per direction,
-- so the second overflows at C2 with events behind it in flight. The port
-- starts as after power-on, which it treats as a flush.

startstate "writes" begin Init(TWRITE); end;
startstate "reads" begin Init(TREAD); end;
startstate "both" begin Init(TBOTH); end;
startstate "read overflow" begin Init(TOVF); end;

-- the clock runs with no new event only while the pipeline holds one

rule "idle"
  rep = 0 & PipeBusy()
==>
var b: Ev;
begin
  Bubble(b);
  Tick(b);
end;

rule "replay"
  rep > 0 & mode = MRUN
==>
var x: Ev;
begin
  if kill then
    Bubble(x);
    Tick(x);
    return;
  endif;
  undefine x;
  x.v := true;
  x.k := KW;
  x.d := 0;
  x.gknown := stg[0].gknown;
  if x.gknown then
    x.gid := stg[0].gid;
    x.gpar := stg[0].gpar;
    x.gbeat := stg[0].gbeat;
    x.gseen := stg[0].gseen;
  endif;
  x.gold := false;
  x.govf := false;
  x.gdead := !racc;
  StgPop();
  rep := rep - 1;
  owed := owed - 1;
  Tick(x);
end;

rule "flush walk"
  mode = MFLUSH & !PipeBusy()
==>
begin
  Walk();
end;

rule "link loss"
  traffic != TBOTH & mode = MRUN & rep = 0
==>
var b: Ev;
begin
  if racc then RefFlush(); endif;
  mode := MFLUSH;
  Bubble(b);
  Tick(b);
end;

rule "SYNC balance"
  mode = MWAIT & rep = 0
==>
var owe: 0..6; j: 0..IDMAX-1;
begin
  owe := 0;
  for k := 0 to WDIRMAX-1 do
    if k < wqn then
      j := Find(wq[k].id, wq[k].par);
      owe := owe + ref[0][wq[k].id].q[j].len + 1 - ref[0][wq[k].id].q[j].sent;
    endif;
  endfor;
  assert owe = 0 | lead = 0 "W leads and lags at once";
  disc := owe;
  defi := lead;
  mode := MRUN;
  racc := true;
  lgone := lead;
  for d: Dir do
    rtrk[d] := 0;
    for i: ID do rsync[d][i] := false; endfor;
  endfor;
end;

ruleset d: Dir; i: ID do
  rule "SYNC count"
    rep = 0 & Room() & mode = MRUN & racc & Unsynced() & (d = 0) = Writes()
  ==>
  var x: Ev;
  begin
    undefine x;
    x.v := true;
    x.k := KSY;
    x.d := d;
    x.id := i;
    x.cnt := ref[d][i].n;
    x.gdead := false;
    rsync[d][i] := true;
    Tick(x);
  end;
endruleset;

ruleset i: ID; l: Beat do
  rule "AW"
    rep = 0 & Room() & Writes() & LenOk(l) & ref[0][i].n < IDMAX & DirCount(0) < Cap(0)
  ==>
  var x: Ev; t: Txn; n: 0..2; a: 0..2; b: 0..2; c: 0..2; wasacc: boolean;
  begin
    wasacc := racc;
    n := l + 1;
    undefine t;
    t.len := l;
    t.par := ref[0][i].npar;
    t.seen := false;
    t.old := true;
    undefine x;
    x.v := true;
    x.k := KAW;
    x.d := 0;
    x.id := i;
    x.len := l;
    x.gpar := t.par;
    x.govf := false;
    x.gdead := !wasacc;
    if racc then
      t.old := false;
      if rsync[0][i] then
        if rtrk[0] = CAP then
          x.govf := true;
          RefFlush();
          t.old := true;
        else
          t.seen := true;
          rtrk[0] := rtrk[0] + 1;
        endif;
      endif;
    endif;
    x.gseen := t.seen;

    -- W beats sent ahead of this AW belong to it
    if racc then
      a := Min(lgone, n);
      lgone := lgone - a;
      lead := lead - a;
      b := Min(lead - lgone, n - a);
      assert stgn >= b "W staging lost a beat";
      for k := 0 to STAGE-1 do
        if k < b then
          assert !stg[k].gknown "staged W already has a write";
          stg[k].gknown := true;
          stg[k].gid := i;
          stg[k].gpar := t.par;
          stg[k].gbeat := a + k;
          stg[k].gseen := t.seen;
        endif;
      endfor;
      lead := lead - b;
      t.sent := a + b;
      t.start := a;
      x.gstart := a;
    else
      c := Min(lead, n);
      lead := lead - c;
      t.sent := c;
      t.start := 0;
      x.gstart := 0;
    endif;
    if t.sent < n then
      wq[wqn].id := i;
      wq[wqn].par := t.par;
      wqn := wqn + 1;
    endif;
    ref[0][i].q[ref[0][i].n] := t;
    ref[0][i].n := ref[0][i].n + 1;
    ref[0][i].npar := 1 - t.par;
    Front(x);
  end;

  rule "AR"
    rep = 0 & Room() & Reads() & LenOk(l) & ref[1][i].n < IDMAX & DirCount(1) < Cap(1)
  ==>
  var x: Ev; t: Txn; wasacc: boolean;
  begin
    wasacc := racc;
    undefine t;
    t.len := l;
    t.par := ref[1][i].npar;
    t.sent := 0;
    t.start := 0;
    t.seen := false;
    t.old := true;
    undefine x;
    x.v := true;
    x.k := KAR;
    x.d := 1;
    x.id := i;
    x.len := l;
    x.gpar := t.par;
    x.govf := false;
    x.gdead := !wasacc;
    if racc then
      t.old := false;
      if rsync[1][i] then
        if rtrk[1] = CAP then
          x.govf := true;
          RefFlush();
          t.old := true;
        else
          t.seen := true;
          rtrk[1] := rtrk[1] + 1;
        endif;
      endif;
    endif;
    x.gseen := t.seen;
    ref[1][i].q[ref[1][i].n] := t;
    ref[1][i].n := ref[1][i].n + 1;
    ref[1][i].npar := 1 - t.par;
    Front(x);
  end;
endruleset;

rule "W"
  rep = 0 & Room() & Writes() & (wqn > 0 | lead < LeadMax())
==>
var x: Ev; i: ID; j: 0..IDMAX-1; wasacc: boolean;
begin
  wasacc := racc;
  undefine x;
  x.v := true;
  x.k := KW;
  x.d := 0;
  x.govf := false;
  x.gdead := !wasacc;
  if wqn > 0 then
    i := wq[0].id;
    j := Find(i, wq[0].par);
    alias t: ref[0][i].q[j] do
      x.gknown := true;
      x.gid := i;
      x.gpar := t.par;
      x.gbeat := t.sent;
      x.gseen := t.seen;
      x.gold := t.old;
      t.sent := t.sent + 1;
      if t.sent = t.len + 1 then WqPop(); endif;
    endalias;
  else
    x.gknown := false;
    x.gseen := false;
    x.gold := false;
    lead := lead + 1;
    if racc then
      if lead - lgone > STAGE then
        x.govf := true;
        RefFlush();
      endif;
    endif;
  endif;
  Front(x);
end;

ruleset i: ID do
  rule "B"
    rep = 0 & Room() & Writes() & ref[0][i].n > 0 &
    ref[0][i].q[0].sent = ref[0][i].q[0].len + 1
  ==>
  var x: Ev;
  begin
    undefine x;
    alias t: ref[0][i].q[0] do
      x.v := true;
      x.k := KB;
      x.d := 0;
      x.id := i;
      x.gpar := t.par;
      x.gseen := t.seen;
      x.gstart := t.start;
      x.glen := t.len;
      x.govf := false;
      x.gdead := !racc;
      if t.seen then rtrk[0] := rtrk[0] - 1; endif;
    endalias;
    RefPop(0, i);
    Front(x);
  end;

  rule "R"
    rep = 0 & Room() & Reads() & ref[1][i].n > 0
  ==>
  var x: Ev;
  begin
    undefine x;
    alias t: ref[1][i].q[0] do
      x.v := true;
      x.k := KR;
      x.d := 1;
      x.id := i;
      x.gpar := t.par;
      x.gbeat := t.sent;
      x.last := t.sent = t.len;
      x.gseen := t.seen;
      x.glen := t.len;
      x.govf := false;
      x.gdead := !racc;
      t.sent := t.sent + 1;
      if x.last & t.seen then rtrk[1] := rtrk[1] - 1; endif;
    endalias;
    if x.last then RefPop(1, i); endif;
    Front(x);
  end;
endruleset;

-- ownership: every slot is free or in one ID list, exactly once, and with the
-- stage plan's free at C7 a popped slot is owned by its event until then

function SlotsOwned(d: Dir): boolean;
var c: array[Slot] of 0..POOL; s: Slot;
begin
  for t: Slot do c[t] := 0; endfor;
  for k := 0 to POOL-1 do
    if k < fln[d] then c[fl[d][k]] := c[fl[d][k]] + 1; endif;
  endfor;
  for i: ID do
    if idt[d][i].cnt > 0 then
      s := idt[d][i].head;
      for j := 1 to CAP do
        if j <= idt[d][i].cnt then
          if c[s] = POOL then return false; endif;
          c[s] := c[s] + 1;
          if j < idt[d][i].cnt then s := nxt[d][s].s; endif;
        endif;
      endfor;
      if s != idt[d][i].tail then return false; endif;
    endif;
  endfor;
  if !FREE_C2 then
    for j := 3 to LAST do
      if p[j].v then
        if p[j].d = d & (p[j].op = OFIN | p[j].op = OBEATFIN) then
          if c[p[j].slot] = POOL then return false; endif;
          c[p[j].slot] := c[p[j].slot] + 1;
        endif;
      endif;
    endfor;
  endif;
  for t: Slot do
    if c[t] != 1 then return false; endif;
  endfor;
  return true;
end;

function Listed(d: Dir): 0..4;
var c: 0..4;
begin
  c := 0;
  for i: ID do c := c + idt[d][i].cnt; endfor;
  return c;
end;

invariant "slots owned once, none leaked"
  SlotsOwned(0) & SlotsOwned(1);

invariant "outstanding counts match the ID lists"
  outs[0] = Listed(0) & outs[1] = Listed(1);
