-- Transaction tracking of one port across link loss and resynchronization

const
  IDS     : 2;
  PER_ID  : 2;
  MAX_LEN : 2;
  LEAD    : 2;
  WRITES  : IDS * PER_ID;
  READS   : IDS * PER_ID;

  -- The two directions share only the link and the resume point. Both at once
  -- do not finish in five minutes, so the Makefile checks each alone.
  WRITE_TRAFFIC : true;
  READ_TRAFFIC  : true;

  -- Resynchronization rules. Each is switched off only to reproduce the failure
  -- it closes, so all must stay true here.
  RULE_COUNT         : true;
  RULE_CARRY         : true;
  RULE_DEFICIT_FIRST : true;
  RULE_PLACEHOLDER   : true;
  RULE_OWED_FIRST    : true;
  RULE_SKIP_AT_RLAST : true;

type
  Id      : 0..IDS-1;
  Len     : 1..MAX_LEN;
  Beat    : 0..MAX_LEN-1;
  Count   : 0..PER_ID;
  Owed    : 0..WRITES*MAX_LEN;
  Balance : -LEAD..WRITES*MAX_LEN;
  Sum     : -2*WRITES*MAX_LEN..2*WRITES*MAX_LEN;
  Dir     : enum { WRITE, READ };

  -- A transaction's identity is its entry in the AXI side's table. The pod copies
  -- the identity of each request it sees, and every check compares identities.
  WTag : scalarset(WRITES);
  RTag : scalarset(READS);

  WriteTxn : record
    live : boolean;
    id   : Id;
    len  : Len;
    aw   : boolean;
    sent : 0..MAX_LEN;
    rank : 0..WRITES-1;
  end;

  ReadTxn : record
    live : boolean;
    id   : Id;
    len  : Len;
    sent : Beat;
    rank : 0..PER_ID-1;
  end;

  ReadSlot : record
    tag  : RTag;
    len  : Len;
    beat : Beat;
  end;

  OrderEntry : record
    tag   : WTag;
    len   : Len;
    beats : Beat;
  end;

  StagedBeat : record
    tag  : WTag;
    beat : Beat;
  end;

var
  -- AXI master and slave
  wr : array [WTag] of WriteTxn;
  rd : array [RTag] of ReadTxn;

  -- link
  link_up : boolean;

  -- pod tracker
  resumed  : boolean;
  synced   : array [Dir] of array [Id] of boolean;
  skip     : array [Dir] of array [Id] of Count;
  wlist    : array [Id] of array [0..PER_ID-1] of WTag;
  wcount   : array [Id] of Count;
  rlist    : array [Id] of array [0..PER_ID-1] of ReadSlot;
  rcount   : array [Id] of Count;
  order    : array [0..WRITES-1] of OrderEntry;
  ocount   : 0..WRITES;
  staging  : array [0..LEAD-1] of StagedBeat;
  scount   : 0..LEAD;
  discard  : Owed;
  deficit  : 0..LEAD;


-- AXI side queries

function LiveWrites() : 0..WRITES;
var n : 0..WRITES;
begin
  n := 0;
  for t : WTag do
    if wr[t].live then n := n + 1; end;
  end;
  return n;
end;

function WritesOf(i : Id) : 0..WRITES;
var n : 0..WRITES;
begin
  n := 0;
  for t : WTag do
    if wr[t].live & wr[t].id = i then n := n + 1; end;
  end;
  return n;
end;

function ReadsOf(i : Id) : 0..READS;
var n : 0..READS;
begin
  n := 0;
  for t : RTag do
    if rd[t].live & rd[t].id = i then n := n + 1; end;
  end;
  return n;
end;

function Lead() : 0..WRITES*MAX_LEN;
var n : 0..WRITES*MAX_LEN;
begin
  n := 0;
  for t : WTag do
    if wr[t].live & !wr[t].aw then n := n + wr[t].sent; end;
  end;
  return n;
end;

function WriteBalance() : Balance;
var n : Balance;
begin
  n := 0;
  for t : WTag do
    if wr[t].live then
      if wr[t].aw then n := n + wr[t].len; end;
      n := n - wr[t].sent;
    end;
  end;
  return n;
end;

function Outstanding(d : Dir; i : Id) : Count;
var n : Count;
begin
  n := 0;
  if d = WRITE then
    for t : WTag do
      if wr[t].live & wr[t].aw & wr[t].id = i then n := n + 1; end;
    end;
  else
    for t : RTag do
      if rd[t].live & rd[t].id = i then n := n + 1; end;
    end;
  end;
  return n;
end;

function HasOpenData() : boolean;
begin
  return exists t : WTag do wr[t].live & wr[t].sent < wr[t].len end;
end;

-- oldest write whose data is incomplete, in AW order
function OldestOpenData() : WTag;
var best : WTag; found : boolean;
begin
  found := false;
  for t : WTag do
    if wr[t].live & wr[t].sent < wr[t].len then
      if !found then
        best := t; found := true;
      elsif wr[t].rank < wr[best].rank then
        best := t;
      end;
    end;
  end;
  return best;
end;

function HasLeadingWrite() : boolean;
begin
  return exists t : WTag do wr[t].live & !wr[t].aw end;
end;

function OldestLeadingWrite() : WTag;
var best : WTag; found : boolean;
begin
  found := false;
  for t : WTag do
    if wr[t].live & !wr[t].aw then
      if !found then
        best := t; found := true;
      elsif wr[t].rank < wr[best].rank then
        best := t;
      end;
    end;
  end;
  return best;
end;

function OldestWriteOf(i : Id) : WTag;
var best : WTag; found : boolean;
begin
  found := false;
  for t : WTag do
    if wr[t].live & wr[t].id = i then
      if !found then
        best := t; found := true;
      elsif wr[t].rank < wr[best].rank then
        best := t;
      end;
    end;
  end;
  return best;
end;

function CanRespondB(i : Id) : boolean;
var t : WTag;
begin
  if WritesOf(i) = 0 then return false; end;
  t := OldestWriteOf(i);
  return wr[t].aw & wr[t].sent = wr[t].len;
end;

function HeadReadOf(i : Id) : RTag;
var head : RTag;
begin
  for t : RTag do
    if rd[t].live & rd[t].id = i & rd[t].rank = 0 then head := t; end;
  end;
  return head;
end;


-- pod queries

function InOrder(t : WTag) : boolean;
begin
  return exists k : 0..WRITES-1 do k < ocount & order[k].tag = t end;
end;

function InWriteList(i : Id; t : WTag) : boolean;
begin
  return exists k : 0..PER_ID-1 do k < wcount[i] & wlist[i][k] = t end;
end;

function InReadList(i : Id; t : RTag) : boolean;
begin
  return exists k : 0..PER_ID-1 do k < rcount[i] & rlist[i][k].tag = t end;
end;

function PodHoldsWrite(t : WTag) : boolean;
begin
  return InOrder(t)
       | (exists i : Id do InWriteList(i, t) end)
       | (exists k : 0..LEAD-1 do k < scount & staging[k].tag = t end);
end;

function PodHoldsRead(t : RTag) : boolean;
begin
  return exists i : Id do InReadList(i, t) end;
end;

function AllSynced() : boolean;
begin
  return forall d : Dir do forall i : Id do synced[d][i] end end;
end;

-- beats owed to known writes minus beats that arrived ahead of their AW
function PodBalance() : Sum;
var n : Sum;
begin
  n := discard - deficit - scount;
  for k : 0..WRITES-1 do
    if k < ocount then n := n + order[k].len - order[k].beats; end;
  end;
  return n;
end;


-- pod list handling

procedure PopOrder();
begin
  for k : 0..WRITES-2 do
    if k + 1 < ocount then order[k] := order[k + 1]; end;
  end;
  ocount := ocount - 1;
  undefine order[ocount];
end;

procedure PopStaging();
begin
  for k : 0..LEAD-2 do
    if k + 1 < scount then staging[k] := staging[k + 1]; end;
  end;
  scount := scount - 1;
  undefine staging[scount];
end;

procedure PopWriteList(i : Id);
begin
  for k : 0..PER_ID-2 do
    if k + 1 < wcount[i] then wlist[i][k] := wlist[i][k + 1]; end;
  end;
  wcount[i] := wcount[i] - 1;
  undefine wlist[i][wcount[i]];
end;

procedure PopReadList(i : Id);
begin
  for k : 0..PER_ID-2 do
    if k + 1 < rcount[i] then rlist[i][k] := rlist[i][k + 1]; end;
  end;
  rcount[i] := rcount[i] - 1;
  undefine rlist[i][rcount[i]];
end;

procedure Flush();
begin
  resumed := false;
  for d : Dir do
    for i : Id do
      synced[d][i] := false;
      skip[d][i] := 0;
    end;
  end;
  undefine wlist;
  undefine rlist;
  undefine order;
  undefine staging;
  for i : Id do
    wcount[i] := 0;
    rcount[i] := 0;
  end;
  ocount := 0;
  scount := 0;
  discard := 0;
  deficit := 0;
end;


-- pod event handling

-- beat for the write at the head of the AW order queue
procedure TakeBeat(t : WTag; b : Beat; last : boolean);
begin
  assert order[0].tag = t & order[0].beats = b "W beat given to its own write";
  assert last = (order[0].beats + 1 = order[0].len) "WLAST at the write's last beat";
  if order[0].beats + 1 = order[0].len then
    PopOrder();
  else
    order[0].beats := order[0].beats + 1;
  end;
end;

-- queue the write for its remaining beats, then give it any staged ones
procedure QueueWrite(t : WTag; n : Len; absorbed : Beat);
begin
  assert ocount < WRITES "AW order queue overflows";
  order[ocount].tag := t;
  order[ocount].len := n;
  order[ocount].beats := absorbed;
  ocount := ocount + 1;

  while scount > 0 & ocount > 0 do
    TakeBeat(staging[0].tag, staging[0].beat, staging[0].beat + 1 = wr[staging[0].tag].len);
    PopStaging();
  end;
end;

procedure PodAW(t : WTag);
var i : Id; n : Len; absorbed : 0..MAX_LEN;
begin
  if !resumed then return; end;
  i := wr[t].id;
  n := wr[t].len;

  -- slot, or placeholder only
  if synced[WRITE][i] then
    assert wcount[i] < PER_ID "write list of an ID overflows";
    wlist[i][wcount[i]] := t;
    wcount[i] := wcount[i] + 1;
  end;

  -- Deficit and staged beats both belong to the oldest AWs. The deficit beats went
  -- by before the resume point and the staged ones after it, so the deficit goes first.
  if !RULE_DEFICIT_FIRST & scount > 0 then
    QueueWrite(t, n, 0);
    return;
  end;

  -- beats that went by before the resume point
  if deficit < n then absorbed := deficit; else absorbed := n; end;
  if !RULE_PLACEHOLDER & !synced[WRITE][i] then absorbed := 0; end;
  if RULE_CARRY then
    deficit := deficit - absorbed;
  else
    deficit := 0;
  end;

  if absorbed < n then
    QueueWrite(t, n, absorbed);
  end;
end;

procedure PodW(t : WTag; b : Beat);
begin
  if !resumed then return; end;
  if discard > 0 & (RULE_OWED_FIRST | ocount = 0) then
    assert wr[t].aw & !InOrder(t) "discarded beat belongs to a write sent before the resume point";
    discard := discard - 1;
  elsif ocount > 0 then
    TakeBeat(t, b, b + 1 = wr[t].len);
  else
    assert scount < LEAD "W beat with no write to take it and staging full";
    staging[scount].tag := t;
    staging[scount].beat := b;
    scount := scount + 1;
  end;
end;

procedure PodB(t : WTag);
var i : Id;
begin
  i := wr[t].id;
  if !resumed | !synced[WRITE][i] then return; end;
  if skip[WRITE][i] > 0 then
    assert !InWriteList(i, t) "skipped B belongs to an untracked write";
    skip[WRITE][i] := skip[WRITE][i] - 1;
  else
    assert wcount[i] > 0 "B with no outstanding write on a synchronized ID";
    assert wlist[i][0] = t "B matched to its own write";
    assert !InOrder(t) "B after the pod has seen all of the write's data";
    PopWriteList(i);
  end;
end;

procedure PodAR(t : RTag);
var i : Id;
begin
  i := rd[t].id;
  if !resumed | !synced[READ][i] then return; end;
  assert rcount[i] < PER_ID "read list of an ID overflows";
  rlist[i][rcount[i]].tag := t;
  rlist[i][rcount[i]].len := rd[t].len;
  rlist[i][rcount[i]].beat := 0;
  rcount[i] := rcount[i] + 1;
end;

procedure PodR(t : RTag; b : Beat; last : boolean);
var i : Id;
begin
  i := rd[t].id;
  if !resumed | !synced[READ][i] then return; end;
  if skip[READ][i] > 0 then
    assert !InReadList(i, t) "skipped R beat belongs to an untracked read";
    if last | !RULE_SKIP_AT_RLAST then skip[READ][i] := skip[READ][i] - 1; end;
  else
    assert rcount[i] > 0 "R beat with no outstanding read on a synchronized ID";
    assert rlist[i][0].tag = t & rlist[i][0].beat = b "R beat matched to its own read";
    assert last = (rlist[i][0].beat + 1 = rlist[i][0].len) "RLAST at the read's last beat";
    if last then
      PopReadList(i);
    else
      rlist[i][0].beat := rlist[i][0].beat + 1;
    end;
  end;
end;

procedure PodResume(n : Balance);
begin
  resumed := true;
  if n >= 0 then discard := n; else deficit := -n; end;
  if !RULE_COUNT then
    for d : Dir do
      for i : Id do synced[d][i] := true; end;
    end;
  end;
end;

procedure PodCount(d : Dir; i : Id; n : Count);
begin
  synced[d][i] := true;
  skip[d][i] := n;
end;


-- AXI master and slave

ruleset i : Id; n : Len; t : WTag do
  rule "AW"
    WRITE_TRAFFIC & !HasLeadingWrite() & !wr[t].live & !PodHoldsWrite(t) & WritesOf(i) < PER_ID
  ==>
  begin
    wr[t].rank := LiveWrites();
    wr[t].live := true;
    wr[t].id := i;
    wr[t].len := n;
    wr[t].aw := true;
    wr[t].sent := 0;
    if link_up then PodAW(t); end;
  end;
end;

rule "AW after its data"
  HasLeadingWrite()
==>
var t : WTag;
begin
  t := OldestLeadingWrite();
  wr[t].aw := true;
  if link_up then PodAW(t); end;
end;

rule "W"
  HasOpenData() & (wr[OldestOpenData()].aw | Lead() < LEAD)
==>
var t : WTag; b : Beat;
begin
  t := OldestOpenData();
  b := wr[t].sent;
  wr[t].sent := b + 1;
  if link_up then PodW(t, b); end;
end;

ruleset i : Id; n : Len; t : WTag do
  rule "W ahead of its AW"
    WRITE_TRAFFIC & !HasOpenData() & Lead() < LEAD & !wr[t].live & !PodHoldsWrite(t) & WritesOf(i) < PER_ID
  ==>
  begin
    wr[t].rank := LiveWrites();
    wr[t].live := true;
    wr[t].id := i;
    wr[t].len := n;
    wr[t].aw := false;
    wr[t].sent := 1;
    if link_up then PodW(t, 0); end;
  end;
end;

ruleset i : Id do
  rule "B"
    CanRespondB(i)
  ==>
  var t : WTag;
  begin
    t := OldestWriteOf(i);
    if link_up then PodB(t); end;
    for u : WTag do
      if wr[u].live & wr[u].rank > wr[t].rank then wr[u].rank := wr[u].rank - 1; end;
    end;
    undefine wr[t];
    wr[t].live := false;
  end;
end;

ruleset i : Id; n : Len; t : RTag do
  rule "AR"
    READ_TRAFFIC & ReadsOf(i) < PER_ID & !rd[t].live & !PodHoldsRead(t)
  ==>
  begin
    rd[t].rank := ReadsOf(i);
    rd[t].live := true;
    rd[t].id := i;
    rd[t].len := n;
    rd[t].sent := 0;
    if link_up then PodAR(t); end;
  end;
end;

ruleset i : Id do
  rule "R"
    ReadsOf(i) > 0
  ==>
  var t : RTag; b : Beat; last : boolean;
  begin
    t := HeadReadOf(i);
    b := rd[t].sent;
    last := b + 1 = rd[t].len;
    if link_up then PodR(t, b, last); end;
    if last then
      for u : RTag do
        if rd[u].live & rd[u].id = i & u != t then rd[u].rank := rd[u].rank - 1; end;
      end;
      undefine rd[t];
      rd[t].live := false;
    else
      rd[t].sent := b + 1;
    end;
  end;
end;


-- link and transmitter

rule "link lost"
  link_up
==>
begin
  link_up := false;
  Flush();
end;

rule "link locked"
  !link_up
==>
begin
  link_up := true;
end;

-- The receiver forwards an idle frame only while no other control entry waits in
-- the record FIFO, so the pod can see any subsequence of the transmitter's
-- rotation. We let any frame arrive at any point instead of modelling the rotation.
rule "idle balance"
  link_up & !resumed
==>
begin
  PodResume(WriteBalance());
end;

ruleset d : Dir; i : Id do
  rule "idle count"
    link_up & resumed & !synced[d][i]
  ==>
  begin
    PodCount(d, i, Outstanding(d, i));
  end;
end;

-- The pod ignores these frames. The model uses them to compare the pod's picture
-- of the stream with the transmitter's at every point after the resume point.
ruleset d : Dir; i : Id do
  rule "idle count, ID synchronized"
    link_up & resumed & synced[d][i]
  ==>
  begin
    if d = WRITE then
      assert skip[d][i] + wcount[i] = Outstanding(d, i) "pod counts the outstanding writes of a synchronized ID";
    else
      assert skip[d][i] + rcount[i] = Outstanding(d, i) "pod counts the outstanding reads of a synchronized ID";
    end;
  end;
end;

rule "idle balance after the resume point"
  link_up & resumed
==>
begin
  assert PodBalance() = WriteBalance() "pod's write-data balance agrees with the transmitter's";
end;


startstate
begin
  undefine wr;
  undefine rd;
  for t : WTag do wr[t].live := false; end;
  for t : RTag do rd[t].live := false; end;
  link_up := true;

  -- quiet port, synchronized, so that every resynchronization follows a loss
  Flush();
  resumed := true;
  for d : Dir do
    for i : Id do synced[d][i] := true; end;
  end;
end;


-- ownership

invariant "pod holds only live transactions, each under its own ID"
  (forall i : Id do
     forall k : 0..PER_ID-1 do
       (k < wcount[i] -> (wr[wlist[i][k]].live & wr[wlist[i][k]].aw & wr[wlist[i][k]].id = i))
     & (k < rcount[i] -> (rd[rlist[i][k].tag].live & rd[rlist[i][k].tag].id = i))
     end
   end)
& (forall k : 0..WRITES-1 do
     k < ocount -> (wr[order[k].tag].live & wr[order[k].tag].aw)
   end)
& (forall k : 0..LEAD-1 do
     k < scount -> (wr[staging[k].tag].live & !wr[staging[k].tag].aw)
   end);

invariant "pod tracks each transaction once"
  (forall i : Id do forall j : Id do
     forall k : 0..PER_ID-1 do forall l : 0..PER_ID-1 do
       (k < wcount[i] & l < wcount[j] & (i != j | k != l)) -> wlist[i][k] != wlist[j][l]
     end end
   end end)
& (forall i : Id do
     forall k : 0..PER_ID-1 do forall l : 0..PER_ID-1 do
       (k < rcount[i] & l < rcount[i] & k != l) -> rlist[i][k].tag != rlist[i][l].tag
     end end
   end)
& (forall k : 0..WRITES-1 do forall l : 0..WRITES-1 do
     (k < ocount & l < ocount & k != l) -> order[k].tag != order[l].tag
   end end);

invariant "staged beats wait only while no write takes data"
  scount > 0 -> ocount = 0;

invariant "owed beats and a deficit never coexist"
  !(discard > 0 & deficit > 0);


-- reach of the interesting cases

cover "AW order queue holds a placeholder"
  !WRITE_TRAFFIC
| (exists k : 0..WRITES-1 do
     k < ocount & !(exists i : Id do InWriteList(i, order[k].tag) end)
   end);

cover "deficit carried past a tracked write"
  !WRITE_TRAFFIC | (deficit > 0 & exists i : Id do wcount[i] > 0 end);

cover "beats staged while a deficit is pending"
  !WRITE_TRAFFIC | (deficit > 0 & scount > 0);

cover "staging full"
  !WRITE_TRAFFIC | scount = LEAD;

cover "owed beats pending while a new write waits for data"
  !WRITE_TRAFFIC | (discard > 0 & ocount > 0);

cover "old B pending while a new write of its ID is tracked"
  !WRITE_TRAFFIC | exists i : Id do skip[WRITE][i] > 0 & wcount[i] > 0 end;

cover "write list of an ID full"
  !WRITE_TRAFFIC | exists i : Id do wcount[i] = PER_ID end;

cover "old R pending while a new read of its ID is tracked"
  !READ_TRAFFIC | exists i : Id do skip[READ][i] > 0 & rcount[i] > 0 end;

cover "old read half returned when its ID synchronizes"
  !READ_TRAFFIC
| (exists t : RTag do
     rd[t].live & rd[t].sent = 1 & synced[READ][rd[t].id] & skip[READ][rd[t].id] > 0
   end);

cover "read list of an ID full"
  !READ_TRAFFIC | exists i : Id do rcount[i] = PER_ID end;


-- deadlock

liveness "port returns to synchronized tracking"
  resumed & AllSynced();
