-- Reference cache line protocol: AR and R messages by fill ID, frame-start
-- invalidation, halt and core reset. The memory side holds one read per ID and
-- answers with beats of any outstanding ID in any order, one beat at a time.

const
  NSETS: 2;
  NWAYS: 2;
  NIDS: 2;
  NKEYS: 3;
  NBEATS: 2;

  -- Core reset only while halted. The failing configuration sets this false.
  HALT_RULE: true;

type
  SetIndex: scalarset(NSETS);
  WayIndex: scalarset(NWAYS);
  FillId: scalarset(NIDS);
  KeyIndex: scalarset(NKEYS);
  BeatIndex: 0..NBEATS-1;
  BeatCount: 0..NBEATS;
  Frame: 0..1;

  -- Contents of one bank word, named by the read that carried it
  Word: record
    set: SetIndex;
    key: KeyIndex;
    frame: Frame;
    beat: BeatIndex;
  end;

  Line: record
    valid: boolean;
    pending: boolean;
    key: KeyIndex;
    data: array [BeatIndex] of Word;
  end;

  -- Fill table entry of the cache
  Fill: record
    busy: boolean;
    issued: boolean;
    accepted: boolean;
    set: SetIndex;
    way: WayIndex;
    key: KeyIndex;
    frame: Frame;
    count: BeatCount;
  end;

  ArMessage: record
    valid: boolean;
    id: FillId;
    set: SetIndex;
    key: KeyIndex;
    frame: Frame;
  end;

  -- Read held by the memory side
  Read: record
    busy: boolean;
    set: SetIndex;
    key: KeyIndex;
    frame: Frame;
    sent: BeatIndex;
  end;

  -- A beat taken into the skid buffer. The cache classifies it at the port.
  RMessage: record
    valid: boolean;
    id: FillId;
    dropped: boolean;
    stray: boolean;
    failed: boolean;
    data: Word;
  end;

var
  lines: array [SetIndex] of array [WayIndex] of Line;
  fills: array [FillId] of Fill;
  ar: ArMessage;
  reads: array [FillId] of Read;
  queued: array [FillId] of Read;
  r: RMessage;
  frame: Frame;
  invalidating: boolean;
  halt: boolean;
  sticky_error: boolean;
  sticky_stray: boolean;

function fills_idle(): boolean;
begin
  return (forall i: FillId do !fills[i].busy end) & !ar.valid;
end;

function halted(): boolean;
begin
  return halt & fills_idle();
end;

function outstanding(i: FillId): boolean;
begin
  return fills[i].busy & fills[i].accepted;
end;

function present(s: SetIndex; k: KeyIndex): boolean;
begin
  return exists w: WayIndex do
    (lines[s][w].valid | lines[s][w].pending) & lines[s][w].key = k
  end;
end;

procedure clear_line(var l: Line);
begin
  l.valid := false;
  l.pending := false;
  undefine l.key;
  undefine l.data;
end;

procedure clear_fill(var f: Fill);
begin
  f.busy := false;
  f.issued := false;
  f.accepted := false;
  undefine f.set;
  undefine f.way;
  undefine f.key;
  undefine f.frame;
  undefine f.count;
end;

procedure clear_read(var q: Read);
begin
  q.busy := false;
  undefine q.set;
  undefine q.key;
  undefine q.frame;
  undefine q.sent;
end;

procedure clear_ar();
begin
  ar.valid := false;
  undefine ar.id;
  undefine ar.set;
  undefine ar.key;
  undefine ar.frame;
end;

procedure clear_r();
begin
  r.valid := false;
  undefine r.id;
  undefine r.dropped;
  undefine r.stray;
  undefine r.failed;
  undefine r.data;
end;

procedure clear_core();
begin
  for s: SetIndex do
    for w: WayIndex do
      clear_line(lines[s][w]);
    end;
  end;
  for i: FillId do
    clear_fill(fills[i]);
  end;
  clear_ar();
  invalidating := false;
  sticky_error := false;
  sticky_stray := false;
end;

startstate
begin
  clear_core();
  for i: FillId do
    clear_read(reads[i]);
    clear_read(queued[i]);
  end;
  clear_r();
  frame := 0;
  halt := false;
end;

-- Miss: allocate a way that is not pending, invalid ways first, and a free ID.
-- Any such way stands for the round-robin pointer.
ruleset s: SetIndex; k: KeyIndex; w: WayIndex; i: FillId do
  rule "lookup miss allocates"
    !invalidating & !halt & !present(s, k) & !lines[s][w].pending & !fills[i].busy &
    (!lines[s][w].valid | forall v: WayIndex do lines[s][v].valid | lines[s][v].pending end)
  ==>
  begin
    clear_line(lines[s][w]);
    lines[s][w].pending := true;
    lines[s][w].key := k;
    fills[i].busy := true;
    fills[i].issued := false;
    fills[i].accepted := false;
    fills[i].set := s;
    fills[i].way := w;
    fills[i].key := k;
    fills[i].count := 0;
  end;
endruleset;

-- Address formed from the current configuration and placed in the AR register
ruleset i: FillId do
  rule "issue AR"
    !ar.valid & fills[i].busy & !fills[i].issued
  ==>
  begin
    fills[i].issued := true;
    fills[i].frame := frame;
    ar.valid := true;
    ar.id := i;
    ar.set := fills[i].set;
    ar.key := fills[i].key;
    ar.frame := frame;
  end;
endruleset;

-- The memory side holds up to two reads of one ID and answers them in order.
-- A fill counts as outstanding from the AR handshake on.
rule "accept AR"
  ar.valid & !queued[ar.id].busy
==>
var
  slot: Read;
begin
  slot.busy := true;
  slot.set := ar.set;
  slot.key := ar.key;
  slot.frame := ar.frame;
  slot.sent := 0;
  if reads[ar.id].busy then
    queued[ar.id] := slot;
  else
    reads[ar.id] := slot;
  end;
  if fills[ar.id].busy then
    fills[ar.id].accepted := true;
  end;
  clear_ar();
end;

-- Beats of any ID in any order, each OKAY or an error
ruleset i: FillId; e: boolean do
  rule "send R beat"
    !r.valid & reads[i].busy
  ==>
  begin
    r.valid := true;
    r.id := i;
    r.dropped := !outstanding(i);
    r.stray := false;
    r.failed := e;
    r.data.set := reads[i].set;
    r.data.key := reads[i].key;
    r.data.frame := reads[i].frame;
    r.data.beat := reads[i].sent;
    if reads[i].sent = NBEATS - 1 then
      reads[i] := queued[i];
      clear_read(queued[i]);
    else
      reads[i].sent := reads[i].sent + 1;
    end;
  end;
endruleset;

-- A stray beat, on an ID that the memory side holds no read of
ruleset i: FillId do
  rule "send stray beat"
    !r.valid & !reads[i].busy
  ==>
  begin
    r.valid := true;
    r.id := i;
    r.dropped := !outstanding(i);
    r.stray := true;
    r.failed := false;
    undefine r.data;
  end;
endruleset;

rule "receive R beat"
  r.valid
==>
var
  f: Fill;
begin
  f := fills[r.id];
  if !r.dropped then
    if r.stray then
      error "stray beat taken as fill data";
    end;
    if r.data.set != f.set | r.data.key != f.key | r.data.frame != f.frame then
      error "stale beat taken as fill data";
    end;
    if r.data.beat != f.count then
      error "beats of one ID out of order";
    end;
    lines[f.set][f.way].data[f.count] := r.data;
    if r.failed then
      sticky_error := true;
    end;
    if f.count = NBEATS - 1 then
      lines[f.set][f.way].valid := true;
      lines[f.set][f.way].pending := false;
      clear_fill(fills[r.id]);
    else
      fills[r.id].count := f.count + 1;
    end;
  else
    sticky_stray := true;
  end;
  clear_r();
end;

-- Frame start: the configuration changes at once, and the lines are cleared
-- only after every fill has returned.
rule "frame start"
  !invalidating
==>
begin
  frame := 1 - frame;
  invalidating := true;
end;

rule "invalidate"
  invalidating & fills_idle()
==>
begin
  for s: SetIndex do
    for w: WayIndex do
      clear_line(lines[s][w]);
    end;
  end;
  invalidating := false;
end;

rule "set halt"
  !halt
==>
begin
  halt := true;
end;

rule "clear halt"
  halt
==>
begin
  halt := false;
end;

-- The skid buffer is core state, so a beat in it is lost
rule "core reset"
  !HALT_RULE | halted()
==>
begin
  clear_core();
  clear_r();
end;

-- Ownership
invariant "a busy fill owns a pending line"
  forall i: FillId do
    fills[i].busy ->
      (lines[fills[i].set][fills[i].way].pending &
       lines[fills[i].set][fills[i].way].key = fills[i].key)
  end;

invariant "a pending line has exactly one fill"
  forall s: SetIndex do forall w: WayIndex do
    lines[s][w].pending ->
      exists i: FillId do
        fills[i].busy & fills[i].set = s & fills[i].way = w &
        forall j: FillId do
          (j != i & fills[j].busy) -> (fills[j].set != s | fills[j].way != w)
        end
      end
  end end;

invariant "valid and pending are exclusive"
  forall s: SetIndex do forall w: WayIndex do
    !(lines[s][w].valid & lines[s][w].pending)
  end end;

invariant "a key is held by at most one way"
  forall s: SetIndex do forall w: WayIndex do forall v: WayIndex do
    (w != v & (lines[s][w].valid | lines[s][w].pending) &
     (lines[s][v].valid | lines[s][v].pending)) -> lines[s][w].key != lines[s][v].key
  end end end;

invariant "one read per ID at the memory side, owned by its fill"
  !HALT_RULE |
  forall i: FillId do
    !queued[i].busy & (reads[i].busy -> outstanding(i))
  end;

-- Data: outside an invalidation a valid line holds its key's data of this frame
invariant "a valid line holds the data of its key"
  forall s: SetIndex do forall w: WayIndex do
    (lines[s][w].valid & !invalidating) ->
      forall b: BeatIndex do
        lines[s][w].data[b].set = s & lines[s][w].data[b].key = lines[s][w].key &
        lines[s][w].data[b].frame = frame & lines[s][w].data[b].beat = b
      end
  end end;

-- Halted status: nothing left at the memory side
invariant "halted means no read outstanding"
  !HALT_RULE |
  (halted() -> forall i: FillId do !reads[i].busy end);

-- Deadlock freedom
liveness "fills drain"
  fills_idle();

liveness "invalidation completes"
  !invalidating;
