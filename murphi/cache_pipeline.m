-- Reference cache lookup, fill and bank-read pipeline, one rule firing per
-- clock cycle. The rule's parameters are the inputs of that cycle: the lookup,
-- the sequencer's bank read, the AR handshake and the R beat offered.

const
  NSETS: 1;
  NWAYS: 3;
  NIDS: 2;
  NKEYS: 4;
  NBANKS: 2;

type
  SetIndex: scalarset(NSETS);
  WayIndex: 0..NWAYS-1;
  FillId: 0..NIDS-1;
  KeyIndex: scalarset(NKEYS);
  BankIndex: 0..NBANKS-1;
  BeatCount: 0..NBANKS;
  SkidIndex: 0..1;
  SkidCount: 0..2;

  Tag: record
    valid: boolean;
    pending: boolean;
    key: KeyIndex;
  end;

  Fill: record
    busy: boolean;
    issued: boolean;
    set: SetIndex;
    way: WayIndex;
    key: KeyIndex;
    sent: BeatCount;
    written: BeatCount;
  end;

  -- Registered lookup answer, kept only for a hit
  Answer: record
    hit: boolean;
    set: SetIndex;
    way: WayIndex;
    key: KeyIndex;
  end;

var
  tags: array [SetIndex] of array [WayIndex] of Tag;
  pointer: array [SetIndex] of WayIndex;
  banks: array [BankIndex] of array [SetIndex] of array [WayIndex] of KeyIndex;
  fills: array [FillId] of Fill;
  skid: array [SkidIndex] of FillId;
  skid_count: SkidCount;
  rready: boolean;
  answer: Answer;
  held: Answer;

procedure clear_answer(var a: Answer);
begin
  a.hit := false;
  undefine a.set;
  undefine a.way;
  undefine a.key;
end;

procedure clear_fill(var f: Fill);
begin
  f.busy := false;
  f.issued := false;
  undefine f.set;
  undefine f.way;
  undefine f.key;
  undefine f.sent;
  undefine f.written;
end;

function bank_read(mask: 0..3; b: BankIndex): boolean;
begin
  return (b = 0 & (mask = 1 | mask = 3)) | (b = 1 & mask >= 2);
end;

startstate
begin
  for s: SetIndex do
    for w: WayIndex do
      tags[s][w].valid := false;
      tags[s][w].pending := false;
      undefine tags[s][w].key;
    end;
    pointer[s] := 0;
  end;
  undefine banks;
  for i: FillId do
    clear_fill(fills[i]);
  end;
  undefine skid;
  skid_count := 0;
  rready := true;
  clear_answer(answer);
  clear_answer(held);
end;

-- One clock cycle. read_kind: 0 none, 1 the answer of the lookup one cycle
-- ago, 2 the one of two cycles ago, 3 both (a step with two lines, disjoint
-- banks). ar_id and beat_id = NIDS are idle.
procedure cycle(lookup: boolean; var lookup_set: SetIndex; var lookup_key: KeyIndex;
                probe: boolean; read_kind: 0..3; read_mask: 1..3;
                ar_id: 0..NIDS; beat_id: 0..NIDS);
  var
    next_answer: Answer;
    read_now: array [BankIndex] of boolean;
    victim: WayIndex;
    base: WayIndex;
    found: boolean;
    chosen: boolean;
    slot: FillId;
    slot_free: boolean;
    head: FillId;
    bank: BankIndex;
    popped: boolean;
    pushed: boolean;
  begin
    -- Bank read from the lookup registers, checked against the bank contents
    -- that the SRAM returns in the next cycle
    for b: BankIndex do
      read_now[b] := false;
    end;
    if read_kind = 1 | read_kind = 2 then
      for b: BankIndex do
        if bank_read(read_mask, b) then
          read_now[b] := true;
          if read_kind = 1 then
            assert !isundefined(banks[b][answer.set][answer.way]) &
                   banks[b][answer.set][answer.way] = answer.key
                   "bank read of a hit returns the line's data";
          else
            assert !isundefined(banks[b][held.set][held.way]) &
                   banks[b][held.set][held.way] = held.key
                   "bank read of a hit returns the line's data";
          end;
        end;
      end;
    end;
    if read_kind = 3 then
      for b: BankIndex do
        read_now[b] := true;
        if bank_read(read_mask, b) then
          assert !isundefined(banks[b][held.set][held.way]) &
                 banks[b][held.set][held.way] = held.key
                 "bank read of a hit returns the line's data";
        else
          assert !isundefined(banks[b][answer.set][answer.way]) &
                 banks[b][answer.set][answer.way] = answer.key
                 "bank read of a hit returns the line's data";
        end;
      end;
    end;

    -- Lookup against the tag registers of this cycle
    clear_answer(next_answer);
    if lookup then
      found := false;
      for w: WayIndex do
        if tags[lookup_set][w].valid & tags[lookup_set][w].key = lookup_key then
          found := true;
          if !probe then
            next_answer.hit := true;
            next_answer.set := lookup_set;
            next_answer.way := w;
            next_answer.key := lookup_key;
          end;
        end;
        if tags[lookup_set][w].pending & tags[lookup_set][w].key = lookup_key then
          found := true;
        end;
      end;

      -- Miss: lowest free slot, first invalid way, else the pointer or the
      -- next way after it that is not pending
      slot_free := false;
      for i: FillId do
        if !slot_free & !fills[i].busy then
          slot_free := true;
          slot := i;
        end;
      end;
      if !found & slot_free then
        chosen := false;
        for w: WayIndex do
          if !chosen & !tags[lookup_set][w].valid & !tags[lookup_set][w].pending then
            victim := w;
            chosen := true;
          end;
        end;
        base := pointer[lookup_set];
        for n: WayIndex do
          if !chosen & !tags[lookup_set][(base + n) % NWAYS].pending then
            victim := (base + n) % NWAYS;
            chosen := true;
            pointer[lookup_set] := (victim + 1) % NWAYS;
          end;
        end;
        if chosen then
          assert !tags[lookup_set][victim].pending "a pending line is never a victim";
          tags[lookup_set][victim].valid := false;
          tags[lookup_set][victim].pending := true;
          tags[lookup_set][victim].key := lookup_key;
          fills[slot].busy := true;
          fills[slot].issued := false;
          fills[slot].set := lookup_set;
          fills[slot].way := victim;
          fills[slot].key := lookup_key;
          fills[slot].sent := 0;
          fills[slot].written := 0;
        end;
      end;
    end;

    -- Fill write from the skid head into a bank that is not read
    popped := false;
    if skid_count > 0 then
      head := skid[0];
      bank := fills[head].written;
      if !read_now[bank] then
        popped := true;
        banks[bank][fills[head].set][fills[head].way] := fills[head].key;
        if fills[head].written = NBANKS - 1 then
          tags[fills[head].set][fills[head].way].valid := true;
          tags[fills[head].set][fills[head].way].pending := false;
          clear_fill(fills[head]);
        else
          fills[head].written := fills[head].written + 1;
        end;
      end;
    end;

    -- R transfer into the skid buffer while rready is high
    pushed := beat_id < NIDS & rready;
    if popped then
      if skid_count = 2 then
        skid[0] := skid[1];
        undefine skid[1];
      else
        undefine skid[0];
      end;
      skid_count := skid_count - 1;
    end;
    if pushed then
      skid[skid_count] := beat_id;
      skid_count := skid_count + 1;
      fills[beat_id].sent := fills[beat_id].sent + 1;
    end;
    rready := skid_count < 2;

    if ar_id < NIDS then
      fills[ar_id].issued := true;
    end;

    held := answer;
    answer := next_answer;
  end;

function inputs_allowed(read_kind: 0..3; read_mask: 1..3; ar_id: 0..NIDS;
                        beat_id: 0..NIDS): boolean;
begin
  return
    (read_kind = 0 -> read_mask = 1) &
    (read_kind = 1 -> answer.hit) &
    (read_kind = 2 -> held.hit) &
    (read_kind = 3 -> (answer.hit & held.hit & read_mask < 3)) &
    (ar_id < NIDS -> (fills[ar_id].busy & !fills[ar_id].issued)) &
    (beat_id < NIDS -> (fills[beat_id].issued & fills[beat_id].sent < NBANKS));
end;

ruleset lookup_set: SetIndex; lookup_key: KeyIndex; probe: boolean; read_kind: 0..3;
        read_mask: 1..3; ar_id: 0..NIDS; beat_id: 0..NIDS do
  rule "cycle with a lookup"
    inputs_allowed(read_kind, read_mask, ar_id, beat_id)
  ==>
  var
    set: SetIndex;
    key: KeyIndex;
  begin
    set := lookup_set;
    key := lookup_key;
    cycle(true, set, key, probe, read_kind, read_mask, ar_id, beat_id);
  end;
endruleset;

ruleset read_kind: 0..3; read_mask: 1..3; ar_id: 0..NIDS; beat_id: 0..NIDS do
  rule "cycle without a lookup"
    inputs_allowed(read_kind, read_mask, ar_id, beat_id)
  ==>
  var
    set: SetIndex;
    key: KeyIndex;
  begin
    cycle(false, set, key, false, read_kind, read_mask, ar_id, beat_id);
  end;
endruleset;

invariant "a busy fill owns a pending line"
  forall i: FillId do
    fills[i].busy ->
      (tags[fills[i].set][fills[i].way].pending &
       tags[fills[i].set][fills[i].way].key = fills[i].key)
  end;

invariant "a pending line has exactly one fill"
  forall s: SetIndex do forall w: WayIndex do
    tags[s][w].pending ->
      exists i: FillId do
        fills[i].busy & fills[i].set = s & fills[i].way = w &
        forall j: FillId do
          (j != i & fills[j].busy) -> (fills[j].set != s | fills[j].way != w)
        end
      end
  end end;

invariant "a key is held by at most one way"
  forall s: SetIndex do forall w: WayIndex do forall v: WayIndex do
    (w != v & (tags[s][w].valid | tags[s][w].pending) &
     (tags[s][v].valid | tags[s][v].pending)) -> tags[s][w].key != tags[s][v].key
  end end end;

invariant "a valid line is fully written"
  forall s: SetIndex do forall w: WayIndex do
    tags[s][w].valid ->
      forall b: BankIndex do
        !isundefined(banks[b][s][w]) & banks[b][s][w] = tags[s][w].key
      end
  end end;

liveness "fills drain"
  forall i: FillId do !fills[i].busy end;
