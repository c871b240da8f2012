-- Reference cache lookup, fill and bank-read pipeline, one rule firing per
-- clock cycle. The rule's parameters are the inputs of that cycle: the lookup,
-- the sequencer's bank read, the AR handshake and the R beat offered.

const
  NSETS: 1;
  NWAYS: 3;
  NIDS: 2;
  NKEYS: 4;
  NBANKS: 2;
  -- A lookup sees the allocation of the cycle before, which is not yet in
  -- the tags
  ALLOCATION_BYPASS: true;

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

  -- Tag update registers, written into the tags one cycle later
  Allocation: record
    valid: boolean;
    set: SetIndex;
    way: WayIndex;
    key: KeyIndex;
  end;

  Completion: record
    valid: boolean;
    fill: FillId;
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
  allocation: Allocation;
  completion: Completion;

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

procedure clear_allocation(var a: Allocation);
begin
  a.valid := false;
  undefine a.set;
  undefine a.way;
  undefine a.key;
end;

procedure clear_completion(var c: Completion);
begin
  c.valid := false;
  undefine c.fill;
end;

-- Line state with the registered allocation applied
function allocated_here(s: SetIndex; w: WayIndex): boolean;
begin
  return allocation.valid & allocation.set = s & allocation.way = w;
end;

function line_valid(s: SetIndex; w: WayIndex): boolean;
begin
  return tags[s][w].valid & !allocated_here(s, w);
end;

function line_pending(s: SetIndex; w: WayIndex): boolean;
begin
  return tags[s][w].pending | allocated_here(s, w);
end;

function line_key(s: SetIndex; w: WayIndex): KeyIndex;
begin
  if allocated_here(s, w) then
    return allocation.key;
  end;
  return tags[s][w].key;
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
  clear_allocation(allocation);
  clear_completion(completion);
end;

-- One clock cycle. read_kind: 0 none, 1 the answer of the lookup one cycle
-- ago, 2 the one of two cycles ago, 3 both (a step with two lines, disjoint
-- banks). ar_id and beat_id = NIDS are idle.
procedure cycle(lookup: boolean; var lookup_set: SetIndex; var lookup_key: KeyIndex;
                probe: boolean; read_kind: 0..3; read_mask: 1..3;
                ar_id: 0..NIDS; beat_id: 0..NIDS);
  var
    next_answer: Answer;
    next_allocation: Allocation;
    next_completion: Completion;
    seen: array [WayIndex] of Tag;
    seen_pointer: WayIndex;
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

    -- Lookup against the tags of this cycle and the allocation register
    clear_answer(next_answer);
    clear_allocation(next_allocation);
    if lookup then
      for w: WayIndex do
        seen[w] := tags[lookup_set][w];
      end;
      seen_pointer := pointer[lookup_set];
      if ALLOCATION_BYPASS & allocation.valid & allocation.set = lookup_set then
        seen[allocation.way].valid := false;
        seen[allocation.way].pending := true;
        seen[allocation.way].key := allocation.key;
        seen_pointer := (allocation.way + 1) % NWAYS;
      end;

      found := false;
      for w: WayIndex do
        if seen[w].valid & seen[w].key = lookup_key then
          found := true;
          if !probe then
            next_answer.hit := true;
            next_answer.set := lookup_set;
            next_answer.way := w;
            next_answer.key := lookup_key;
          end;
        end;
        if seen[w].pending & seen[w].key = lookup_key then
          found := true;
        end;
      end;

      -- Miss: lowest free slot, first invalid way, else the pointer or the
      -- next way after it that is not pending. The pointer moves past the
      -- victim in the cycle after.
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
          if !chosen & !seen[w].valid & !seen[w].pending then
            victim := w;
            chosen := true;
          end;
        end;
        base := seen_pointer;
        for n: WayIndex do
          if !chosen & !seen[(base + n) % NWAYS].pending then
            victim := (base + n) % NWAYS;
            chosen := true;
          end;
        end;
        if chosen then
          assert !line_pending(lookup_set, victim) "a pending line is never a victim";
          next_allocation.valid := true;
          next_allocation.set := lookup_set;
          next_allocation.way := victim;
          next_allocation.key := lookup_key;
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
    clear_completion(next_completion);
    if skid_count > 0 then
      head := skid[0];
      bank := fills[head].written;
      if !read_now[bank] then
        popped := true;
        banks[bank][fills[head].set][fills[head].way] := fills[head].key;
        fills[head].written := fills[head].written + 1;
        if fills[head].written = NBANKS then
          next_completion.valid := true;
          next_completion.fill := head;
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

    -- Tag updates registered in the cycle before
    if allocation.valid then
      tags[allocation.set][allocation.way].valid := false;
      tags[allocation.set][allocation.way].pending := true;
      tags[allocation.set][allocation.way].key := allocation.key;
      pointer[allocation.set] := (allocation.way + 1) % NWAYS;
    end;
    if completion.valid then
      head := completion.fill;
      tags[fills[head].set][fills[head].way].valid := true;
      tags[fills[head].set][fills[head].way].pending := false;
      clear_fill(fills[head]);
    end;

    held := answer;
    answer := next_answer;
    allocation := next_allocation;
    completion := next_completion;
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
      (line_pending(fills[i].set, fills[i].way) &
       line_key(fills[i].set, fills[i].way) = fills[i].key)
  end;

invariant "a pending line has exactly one fill"
  forall s: SetIndex do forall w: WayIndex do
    line_pending(s, w) ->
      exists i: FillId do
        fills[i].busy & fills[i].set = s & fills[i].way = w &
        forall j: FillId do
          (j != i & fills[j].busy) -> (fills[j].set != s | fills[j].way != w)
        end
      end
  end end;

invariant "a key is held by at most one way"
  forall s: SetIndex do forall w: WayIndex do forall v: WayIndex do
    (w != v & (line_valid(s, w) | line_pending(s, w)) &
     (line_valid(s, v) | line_pending(s, v))) -> line_key(s, w) != line_key(s, v)
  end end end;

invariant "a valid line is fully written"
  forall s: SetIndex do forall w: WayIndex do
    line_valid(s, w) ->
      forall b: BankIndex do
        !isundefined(banks[b][s][w]) & banks[b][s][w] = line_key(s, w)
      end
  end end;

invariant "a completing line is pending and fully written"
  completion.valid ->
    (fills[completion.fill].busy &
     line_pending(fills[completion.fill].set, fills[completion.fill].way) &
     forall b: BankIndex do
       !isundefined(banks[b][fills[completion.fill].set][fills[completion.fill].way]) &
       banks[b][fills[completion.fill].set][fills[completion.fill].way] = fills[completion.fill].key
     end);

liveness "fills drain"
  forall i: FillId do !fills[i].busy end;
