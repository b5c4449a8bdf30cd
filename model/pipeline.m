-- Store MSHR pipeline model

const
  ENTRIES: 2;
  LINES: 1;
  STORES: 3;
  PLACES: 2;
  OTHER_FILLS: 0;
  SNOOPS: true;
  EVENTS: SNOOPS ? 4 * ENTRIES : 2 * ENTRIES;
  FILL_VALUE: STORES + 1;

  -- Adopted fixes. The make target also checks each one set to false, and
  -- expects a counterexample from every such variant.
  FIX_R3_PENDING: true;
  FIX_R3_SAME_CYCLE_HIT: true;
  FIX_R3_MASK_WRITTEN: true;
  FIX_R11: true;
  FIX_CASE3_STORE: true;
  FIX_CASE3_FILL: true;
  FIX_CASE5: true;
  FIX_FILL_PICK: true;

  -- Fill slots shared by both halves: the beat places and two more. Before
  -- the case 5 fix each half had two.
  FILL_SLOTS: FIX_CASE5 ? PLACES + 2 : 4;
  HALF_SLOTS: FIX_CASE5 ? FILL_SLOTS : 2;

type
  EntryId: 0..ENTRIES-1;
  EntrySlot: 0..ENTRIES;
  LineId: 0..LINES-1;
  StoreId: 1..STORES;
  StoreNext: 1..STORES+1;
  StoreCount: 0..STORES;
  PlaceCount: 0..PLACES;
  SlotId: 0..FILL_SLOTS-1;
  SlotCount: 0..FILL_SLOTS;
  WaitCount: 0..2*FILL_SLOTS;
  Half: 0..1;
  Value: 0..FILL_VALUE;
  Kind: enum { MAKE_UNIQUE, READ_UNIQUE };

  -- One byte stands for each half of the line
  Mask: array [Half] of boolean;
  Line: array [Half] of Value;

  Entry: record
    valid: boolean;
    line: LineId;
    committed: boolean;
    closed: boolean;
    written: boolean;
    kind: Kind;
    done: boolean;
    pending: StoreCount;
    mask_written: boolean;
    fill_wait: Mask;
    fill_done: Mask;
    beat_age: 0..2;
    expected: Line;
    expected_mask: Mask;
    stores: array [StoreId] of boolean;
  end;

  -- A fill beat of an entry outside the model has entry number ENTRIES.
  -- Stage 0 is unread, 1 read at the last edge, 2 ready to merge.
  FillSlot: record
    entry: EntrySlot;
    half: Half;
    stage: 0..2;
    covered: Mask;
  end;

var
  -- L1D side
  next_store: StoreNext;
  next_beat: StoreNext;
  credits: PlaceCount;
  store_line: array [StoreId] of LineId;
  store_half: array [StoreId] of Half;
  store_entry: array [StoreId] of EntryId;
  store_written: array [StoreId] of boolean;

  -- West registers and intake
  ready: boolean;
  w0_valid: boolean;
  w0_store: StoreId;
  b0_valid: boolean;
  b0_store: StoreId;
  b1_valid: boolean;
  b1_store: StoreId;
  pairing: array [0..STORES-1] of EntryId;
  pairing_count: StoreCount;
  owed: PlaceCount;
  credit_pulse: boolean;

  -- Full-line test and write-out
  test_valid: boolean;
  test_entry: EntryId;
  read_valid: boolean;
  read_entry: EntryId;
  read_mask: Mask;
  pick_valid: boolean;
  pick_entry: EntryId;
  out_valid: boolean;
  out_entry: EntryId;

  -- Fill path
  f0_valid: boolean;
  f0_entry: EntrySlot;
  f0_half: Half;
  slots: array [SlotId] of FillSlot;
  slot_count: SlotCount;
  other_fills: 0..OTHER_FILLS;

  -- MSHR file and macro rows
  entries: array [EntryId] of Entry;
  mask_row: array [EntryId] of Mask;
  data_row: array [EntryId] of Line;
  idle_toggle: boolean;

function open_entry(e: EntryId): boolean;
begin
  return entries[e].valid & !entries[e].committed & !entries[e].closed;
end;

function match(l: LineId): EntrySlot;
begin
  for e: EntryId do
    if open_entry(e) & entries[e].line = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function first_free(): EntrySlot;
begin
  for e: EntryId do
    if !entries[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_count(): StoreCount;
var n: StoreCount;
begin
  n := 0;
  for e: EntryId do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function allocates(): boolean;
begin
  return w0_valid & match(store_line[w0_store]) = ENTRIES;
end;

-- Count the slots that hold credits back: a slot that waits for the banks
-- once, and a slot whose mask read was held back twice. A slot in its read
-- is not counted.
function held_slots(): WaitCount;
var n: WaitCount;
begin
  n := 0;
  for i: SlotId do
    if i < slot_count then
      if slots[i].stage = 0 then
        n := n + 2;
      elsif slots[i].stage = 2 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function half_slots(h: Half): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for i: SlotId do
    if i < slot_count then
      if slots[i].half = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure free(e: EntryId);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure try_free(e: EntryId);
begin
  if entries[e].valid & entries[e].written & entries[e].done then
    free(e);
  end;
end;

procedure remove_slot(i: SlotId);
begin
  for j: SlotId do
    if j >= i & j + 1 < slot_count then
      slots[j] := slots[j + 1];
    end;
  end;
  slot_count := slot_count - 1;
  undefine slots[slot_count];
end;

-- Events of an edge: 1 to ENTRIES grant, then eviction, snoop release, and a
-- snoop that closes an entry holding the line after ReadUnique data
function event_allowed(event: 0..EVENTS): boolean;
var e: EntryId;
begin
  if event = 0 then
    return true;
  end;
  e := (event - 1) % ENTRIES;
  if !entries[e].valid then
    return false;
  end;
  switch (event - 1) / ENTRIES
  case 0:
    return entries[e].kind = MAKE_UNIQUE & !entries[e].done;
  case 1:
    return entries[e].kind = MAKE_UNIQUE & entries[e].done & open_entry(e);
  case 2:
    return SNOOPS & entries[e].kind = MAKE_UNIQUE & entries[e].done & open_entry(e);
  else
    return SNOOPS & entries[e].kind = READ_UNIQUE & !entries[e].fill_wait[0]
           & !entries[e].fill_wait[1] & !entries[e].committed & !entries[e].closed;
  end;
end;

-- Inputs of one edge: a request (line and half), a beat, a fill beat (entry
-- and half, or a half-0 beat of another entry), an event, and the opcode of
-- an allocation
function inputs_allowed(request: 0..2*LINES; beat: boolean; fill: 0..2*ENTRIES+1;
                        event: 0..EVENTS; kind: Kind): boolean;
var e: EntryId;
begin
  if request > 0 & !(ready & next_store <= STORES) then
    return false;
  end;
  if beat & !(credits > 0 & next_beat < next_store + (request > 0 ? 1 : 0)) then
    return false;
  end;
  if fill > 2 * ENTRIES & other_fills = 0 then
    return false;
  end;
  if fill > 0 & fill <= 2 * ENTRIES then
    e := (fill - 1) / 2;
    if !(entries[e].valid & entries[e].fill_wait[(fill - 1) % 2]) then
      return false;
    end;
  end;
  return event_allowed(event) & (kind = MAKE_UNIQUE | allocates());
end;

startstate "reset"
begin
  idle_toggle := false;
  next_store := 1;
  next_beat := 1;
  credits := PLACES;
  undefine store_line;
  undefine store_half;
  undefine store_entry;
  for s: StoreId do
    store_written[s] := false;
  end;
  ready := true;
  w0_valid := false;
  undefine w0_store;
  b0_valid := false;
  undefine b0_store;
  b1_valid := false;
  undefine b1_store;
  undefine pairing;
  pairing_count := 0;
  owed := 0;
  credit_pulse := false;
  test_valid := false;
  undefine test_entry;
  read_valid := false;
  undefine read_entry;
  undefine read_mask;
  pick_valid := false;
  undefine pick_entry;
  out_valid := false;
  undefine out_entry;
  f0_valid := false;
  undefine f0_entry;
  undefine f0_half;
  undefine slots;
  slot_count := 0;
  other_fills := OTHER_FILLS;
  for e: EntryId do
    free(e);
    -- Macro contents are unknown after power-up
    for h: Half do
      mask_row[e][h] := true;
      data_row[e][h] := 0;
    end;
  end;
end;

ruleset request: 0..2*LINES; beat: boolean; fill: 0..2*ENTRIES+1;
        event: 0..EVENTS; kind: Kind do
rule "clock edge"
  inputs_allowed(request, beat, fill, event, kind)
==>
var
  hit: EntrySlot;
  joined: EntrySlot;
  commit: EntrySlot;
  pick: EntrySlot;
  event_entry: EntrySlot;
  event_kind: 0..3;
  beat_entry: EntrySlot;
  beat_half: Half;
  merge: boolean;
  merge_slot: SlotId;
  merge_write: boolean;
  read: boolean;
  read_new: boolean;
  read_slot: SlotId;
  read_from: EntrySlot;
  read_data: Mask;
  test_read: boolean;
  send_credit: boolean;
  e: EntryId;
  s: StoreId;
begin
  -- Decode the event
  event_entry := ENTRIES;
  event_kind := 0;
  if event > 0 then
    event_entry := (event - 1) % ENTRIES;
    event_kind := (event - 1) / ENTRIES;
  end;

  -- Match and allocate (M1)
  joined := ENTRIES;
  hit := ENTRIES;
  if w0_valid then
    hit := match(store_line[w0_store]);
    joined := hit;
    if hit = ENTRIES then
      joined := first_free();
      assert joined != ENTRIES "accepted request without a free entry";
    end;
  end;

  -- Commit by stores from the mask row read at the last edge
  commit := ENTRIES;
  if read_valid then
    e := read_entry;
    if entries[e].valid & !entries[e].committed & read_mask[0] & read_mask[1]
       & (entries[e].pending = 0 | !FIX_R3_PENDING)
       & (hit != e | !FIX_R3_SAME_CYCLE_HIT)
       & !(event_kind = 2 & event_entry = e) then
      commit := e;
    end;
  end;

  -- Otherwise commit the line completed through its fill picked a cycle ahead
  if commit = ENTRIES & pick_valid & hit != pick_entry then
    commit := pick_entry;
  end;

  -- Pick the next line completed through its fill
  pick := ENTRIES;
  for f: EntryId do
    if pick = ENTRIES & f != commit & entries[f].valid & !entries[f].committed
       & entries[f].kind = READ_UNIQUE & entries[f].fill_done[0] & entries[f].fill_done[1]
       & entries[f].pending = 0 & (hit != f | !FIX_FILL_PICK) then
      pick := f;
    end;
  end;

  -- Pair the beat in the beat register with its entry
  beat_entry := ENTRIES;
  if b1_valid then
    assert pairing_count > 0 "beat without an entry number";
    beat_entry := pairing[0];
    beat_half := store_half[b1_store];
    assert beat_entry = store_entry[b1_store] "beat paired with the wrong entry";
    if !entries[beat_entry].valid | entries[beat_entry].committed then
      error "beat for a committed or free entry";
    end;
  end;

  -- Merge or drop the oldest ready fill: store beats keep the bank write port
  merge := false;
  merge_write := false;
  for i: SlotId do
    if !merge & i < slot_count then
      if slots[i].stage = 2 then
        if slots[i].covered[slots[i].half] then
          merge := true;
          merge_slot := i;
        elsif beat_entry = ENTRIES | beat_half != slots[i].half then
          merge := true;
          merge_write := true;
          merge_slot := i;
        elsif !FIX_CASE5 & half_slots(slots[i].half) = HALF_SLOTS then
          error "store beat displaced by a fill";
        end;
      end;
    end;
  end;

  -- Choose the snoop-side mask read, unread slots before a new fill, and
  -- hold back a read of the row that a store beat writes at this edge
  read := false;
  read_new := false;
  for i: SlotId do
    if !read & i < slot_count then
      if slots[i].stage = 0 then
        if slots[i].entry = ENTRIES | slots[i].entry != beat_entry then
          read := true;
          read_slot := i;
          read_from := slots[i].entry;
        elsif !FIX_CASE3_FILL then
          error "snoop-side mask row read at the edge it is written";
        end;
      end;
    end;
  end;
  if !read & f0_valid then
    if f0_entry = ENTRIES | f0_entry != beat_entry then
      read := true;
      read_new := true;
      read_from := f0_entry;
    elsif !FIX_CASE3_FILL then
      error "snoop-side mask row read at the edge it is written";
    end;
  end;
  if read then
    if read_from = ENTRIES then
      read_data[0] := false;
      read_data[1] := false;
    elsif entries[read_from].mask_written then
      read_data := mask_row[read_from];
    else
      read_data[0] := false;
      read_data[1] := false;
    end;
  end;

  -- Choose the store-side mask read one edge after the write
  test_read := false;
  if FIX_R11 then
    if test_valid then
      if beat_entry = test_entry then
        if !FIX_CASE3_STORE then
          error "store-side mask row read at the edge it is written";
        end;
      else
        test_read := true;
      end;
    end;
  elsif b1_valid then
    error "store-side mask row read at the edge it is written";
  end;

  -- Eight-bank read of the committed line
  if commit != ENTRIES then
    if beat_entry = commit then
      error "data row read at the edge a store beat writes it";
    end;
    if merge_write & slots[merge_slot].entry = commit then
      error "data row read at the edge a fill writes it";
    end;
    for g: Half do
      if entries[commit].expected_mask[g] | entries[commit].fill_done[g] then
        assert data_row[commit][g] = entries[commit].expected[g]
          "line write differs from the stores of its entry over the fill data";
      else
        error "line write of a byte neither stored nor filled";
      end;
    end;
    for t: StoreId do
      if entries[commit].stores[t] then
        assert !store_written[t] "store written in two lines";
        store_written[t] := true;
      end;
    end;
  end;

  -- Decide the credit from the state before the edge
  send_credit := owed > 0;
  if FIX_CASE5 then
    send_credit := owed > held_slots();
  end;

  -- Update: line write launched from the last bank read, and the commit
  if out_valid then
    entries[out_entry].written := true;
    try_free(out_entry);
  end;
  out_valid := commit != ENTRIES;
  if commit != ENTRIES then
    out_entry := commit;
    entries[commit].committed := true;
  else
    undefine out_entry;
  end;
  pick_valid := pick != ENTRIES;
  if pick != ENTRIES then
    pick_entry := pick;
  else
    undefine pick_entry;
  end;

  -- Update: store-side mask read
  read_valid := test_read;
  if test_read then
    read_entry := test_entry;
    read_mask := mask_row[test_entry];
  else
    undefine read_entry;
    undefine read_mask;
  end;

  -- Update: covers of the slots already read take the store beat of this edge
  for i: SlotId do
    if i < slot_count then
      if slots[i].stage > 0 & beat_entry != ENTRIES & slots[i].entry = beat_entry then
        slots[i].covered[beat_half] := true;
      end;
      if slots[i].stage = 1 then
        slots[i].stage := 2;
      end;
    end;
  end;

  -- Update: snoop-side mask read of a waiting slot
  if read & !read_new then
    slots[read_slot].stage := 1;
    slots[read_slot].covered := read_data;
  end;

  -- Update: fill merge or drop
  if merge & slots[merge_slot].entry != ENTRIES then
    e := slots[merge_slot].entry;
    if !entries[e].valid | entries[e].fill_done[slots[merge_slot].half] then
      error "fill beat for an entry that does not expect it";
    end;
    if merge_write then
      data_row[e][slots[merge_slot].half] := FILL_VALUE;
    end;
    entries[e].fill_done[slots[merge_slot].half] := true;
    if !entries[e].expected_mask[slots[merge_slot].half] then
      entries[e].expected[slots[merge_slot].half] := FILL_VALUE;
    end;
    if entries[e].fill_done[0] & entries[e].fill_done[1] then
      entries[e].done := true;
      try_free(e);
    end;
  end;
  if merge then
    remove_slot(merge_slot);
  end;

  -- Update: the fill beat of the last edge takes a slot
  if f0_valid then
    if slot_count = FILL_SLOTS | half_slots(f0_half) = HALF_SLOTS then
      error "fill slot overflow";
    end;
    slots[slot_count].entry := f0_entry;
    slots[slot_count].half := f0_half;
    if read_new then
      slots[slot_count].stage := 1;
      slots[slot_count].covered := read_data;
    else
      slots[slot_count].stage := 0;
      undefine slots[slot_count].covered;
    end;
    slot_count := slot_count + 1;
  end;
  f0_valid := fill > 0;
  if fill > 2 * ENTRIES then
    f0_entry := ENTRIES;
    f0_half := 0;
    other_fills := other_fills - 1;
  elsif fill > 0 then
    f0_entry := (fill - 1) / 2;
    f0_half := (fill - 1) % 2;
    entries[f0_entry].fill_wait[f0_half] := false;
  else
    undefine f0_entry;
    undefine f0_half;
  end;

  -- Update: store beat write into the data banks and both mask copies
  for f: EntryId do
    if entries[f].valid & entries[f].beat_age < 2 then
      entries[f].beat_age := entries[f].beat_age + 1;
    end;
  end;
  test_valid := beat_entry != ENTRIES;
  if beat_entry != ENTRIES then
    data_row[beat_entry][beat_half] := b1_store;
    if entries[beat_entry].mask_written | !FIX_R3_MASK_WRITTEN then
      mask_row[beat_entry][beat_half] := true;
    else
      for g: Half do
        mask_row[beat_entry][g] := g = beat_half;
      end;
    end;
    entries[beat_entry].mask_written := true;
    entries[beat_entry].pending := entries[beat_entry].pending - 1;
    entries[beat_entry].beat_age := 0;
    test_entry := beat_entry;
    for i := 0 to STORES - 2 do
      if i + 1 < pairing_count then
        pairing[i] := pairing[i + 1];
      end;
    end;
    pairing_count := pairing_count - 1;
    undefine pairing[pairing_count];
  else
    undefine test_entry;
  end;

  -- Update: the event. A commit at this edge overrides an eviction, and a
  -- snoop release has already blocked the commit.
  if event_entry != ENTRIES then
    e := event_entry;
    switch event_kind
    case 0:
      entries[e].done := true;
      try_free(e);
    case 1, 2:
      if commit != e then
        entries[e].kind := READ_UNIQUE;
        entries[e].done := false;
        entries[e].fill_wait[0] := true;
        entries[e].fill_wait[1] := true;
      end;
    else
      entries[e].closed := true;
    end;
  end;

  -- Update: join or allocate, and pass the entry number to the pairing FIFO
  if w0_valid then
    s := w0_store;
    if hit = ENTRIES then
      e := joined;
      entries[e].valid := true;
      entries[e].line := store_line[s];
      entries[e].committed := false;
      entries[e].closed := false;
      entries[e].written := false;
      entries[e].kind := kind;
      entries[e].done := false;
      entries[e].pending := 0;
      entries[e].mask_written := false;
      entries[e].fill_wait[0] := kind = READ_UNIQUE;
      entries[e].fill_wait[1] := kind = READ_UNIQUE;
      entries[e].fill_done[0] := false;
      entries[e].fill_done[1] := false;
      entries[e].beat_age := 2;
      entries[e].expected_mask[0] := false;
      entries[e].expected_mask[1] := false;
      for t: StoreId do
        entries[e].stores[t] := false;
      end;
    else
      e := hit;
    end;
    entries[e].pending := entries[e].pending + 1;
    entries[e].stores[s] := true;
    entries[e].expected[store_half[s]] := s;
    entries[e].expected_mask[store_half[s]] := true;
    store_entry[s] := e;
    assert pairing_count < STORES "pairing FIFO overflow";
    pairing[pairing_count] := e;
    pairing_count := pairing_count + 1;
  end;

  -- Update: west registers
  b1_valid := b0_valid;
  if b0_valid then
    b1_store := b0_store;
  else
    undefine b1_store;
  end;
  b0_valid := beat;
  if beat then
    b0_store := next_beat;
    next_beat := next_beat + 1;
    credits := credits - 1;
  else
    undefine b0_store;
  end;
  w0_valid := request > 0;
  if request > 0 then
    w0_store := next_store;
    store_line[next_store] := (request - 1) / 2;
    store_half[next_store] := (request - 1) % 2;
    next_store := next_store + 1;
  else
    undefine w0_store;
  end;

  -- Update: credits. A written beat frees its place, and a credit is sent
  -- only while the free places outnumber the occupied fill slots.
  if credit_pulse then
    credits := credits + 1;
  end;
  credit_pulse := send_credit;
  if send_credit then
    owed := owed - 1;
  end;
  if beat_entry != ENTRIES then
    owed := owed + 1;
  end;

  -- Update: registered ready, which reserves an entry for the request in W0
  ready := free_count() > (w0_valid ? 1 : 0);
end;
end;

-- The idle unit toggles a flag, so that stuttering detection reports only a
-- state that makes no progress while work remains
function quiescent(): boolean;
begin
  return next_store > STORES & next_beat > STORES & other_fills = 0 & !w0_valid
         & !b0_valid & !b1_valid & !test_valid & !read_valid & !pick_valid
         & !out_valid & !f0_valid & slot_count = 0
         & forall e: EntryId do !entries[e].valid end;
end;

rule "idle"
  quiescent()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- Properties

invariant "every store is in exactly one line write once the unit is idle"
  quiescent() -> forall s: StoreId do store_written[s] end;

invariant "a line full by its stores commits at its last beat's test"
  forall e: EntryId do
    !(entries[e].valid & !entries[e].committed & entries[e].pending = 0
      & entries[e].mask_written & entries[e].beat_age = 2
      & mask_row[e][0] & mask_row[e][1] & entries[e].kind = MAKE_UNIQUE)
  end;

invariant "credits are conserved"
  credits + (b0_valid ? 1 : 0) + (b1_valid ? 1 : 0) + owed + (credit_pulse ? 1 : 0)
  = PLACES;

cover "a full line reuses an entry whose last line was full"
  exists e: EntryId do entries[e].valid & !entries[e].mask_written
    & mask_row[e][0] & mask_row[e][1] & entries[e].expected_mask[0] end;

cover "a store-side mask read is skipped for a same-row write"
  test_valid & b1_valid & pairing_count > 0 & pairing[0] = test_entry;

cover "a fill mask read is held back"
  f0_valid & b1_valid & pairing_count > 0 & pairing[0] = f0_entry & slot_count = 0;

cover "a fill waits for a store beat on its half"
  exists i: SlotId do i < slot_count & slots[i].stage = 2 end & b1_valid;

cover "a fill half covered by stores is dropped"
  exists i: SlotId do i < slot_count & slots[i].stage = 2
    & slots[i].covered[slots[i].half] end;

cover "a request hits an entry in the cycle of its commit decision"
  read_valid & w0_valid & entries[read_entry].valid
  & open_entry(read_entry) & store_line[w0_store] = entries[read_entry].line
  & read_mask[0] & read_mask[1] & entries[read_entry].pending = 0;

cover "a request hits an entry in the cycle of its fill pick"
  w0_valid & exists e: EntryId do open_entry(e) & entries[e].kind = READ_UNIQUE
    & entries[e].fill_done[0] & entries[e].fill_done[1] & entries[e].pending = 0
    & store_line[w0_store] = entries[e].line end;

cover "a line closed by a snoop commits"
  !SNOOPS | exists e: EntryId do entries[e].valid & entries[e].closed & entries[e].committed end;

cover "an entry full by its stores completes through its fill"
  exists e: EntryId do entries[e].valid & entries[e].kind = READ_UNIQUE & !entries[e].committed
    & entries[e].expected_mask[0] & entries[e].expected_mask[1] & entries[e].pending = 0
    & (entries[e].fill_wait[0] | entries[e].fill_wait[1]) end;

cover "fill slots of both halves are occupied"
  exists i: SlotId do exists j: SlotId do i < slot_count & j < slot_count
    & slots[i].half = 0 & slots[j].half = 1 end end;
