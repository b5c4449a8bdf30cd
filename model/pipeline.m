-- Store MSHR pipeline model

const
  ENTRIES: 2;
  LINES: 2;
  STORES: 3;
  CREDITS: 2;
  OTHER_FILLS: 0;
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

  -- Fill buffer of each half: one place for each credited beat and one more,
  -- against two places before the case 5 fix
  FILL_DEPTH: FIX_CASE5 ? CREDITS + 1 : 2;

type
  EntryId: 0..ENTRIES-1;
  EntrySlot: 0..ENTRIES;
  LineId: 0..LINES-1;
  StoreId: 1..STORES;
  StoreNext: 1..STORES+1;
  StoreCount: 0..STORES;
  CreditCount: 0..CREDITS;
  Half: 0..1;
  Value: 0..FILL_VALUE;
  Kind: enum { MAKE_UNIQUE, READ_UNIQUE };

  -- One byte stands for each half of the line
  Mask: array [Half] of boolean;
  Line: array [Half] of Value;

  Entry: record
    valid: boolean;
    line: LineId;
    open: boolean;
    committed: boolean;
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

  -- Fill beats of entries outside the model use the entry number ENTRIES and
  -- compete for half 0 only
  FillSlot: record
    entry: EntrySlot;
    read: boolean;
    mask: Mask;
  end;

  FillBuffer: record
    count: 0..FILL_DEPTH;
    slot: array [0..FILL_DEPTH-1] of FillSlot;
  end;

var
  -- L1D side
  next_store: StoreNext;
  next_beat: StoreNext;
  credits: CreditCount;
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
  owed: CreditCount;
  credit_pulse: boolean;

  -- Full-line test and write-out
  test_valid: boolean;
  test_entry: EntryId;
  read_valid: boolean;
  read_entry: EntryId;
  read_mask: Mask;
  out_valid: boolean;
  out_entry: EntryId;

  -- Fill path
  f0_valid: boolean;
  f0_entry: EntrySlot;
  f0_half: Half;
  fills: array [Half] of FillBuffer;
  other_fills: 0..OTHER_FILLS;

  -- MSHR file and macro rows
  entries: array [EntryId] of Entry;
  mask_row: array [EntryId] of Mask;
  data_row: array [EntryId] of Line;
  idle_toggle: boolean;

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

function match(l: LineId): EntrySlot;
begin
  for e: EntryId do
    if entries[e].valid & entries[e].open & entries[e].line = l then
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

function allocates(): boolean;
begin
  return w0_valid & match(store_line[w0_store]) = ENTRIES;
end;

function waiting_fills(): 0..2*FILL_DEPTH+1;
begin
  return fills[0].count + fills[1].count + (f0_valid ? 1 : 0);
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

procedure pop_fill(h: Half);
begin
  for i := 0 to FILL_DEPTH - 2 do
    if i + 1 < fills[h].count then
      fills[h].slot[i] := fills[h].slot[i + 1];
    end;
  end;
  fills[h].count := fills[h].count - 1;
  undefine fills[h].slot[fills[h].count];
end;

-- Inputs of one edge: a request (line and half), a beat, a fill beat (entry
-- and half), a grant or an eviction (entry), and the opcode of an allocation
function inputs_allowed(request: 0..2*LINES; beat: boolean; fill: 0..2*ENTRIES+1;
                        event: 0..2*ENTRIES; kind: Kind): boolean;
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
  if event > 0 & event <= ENTRIES then
    e := event - 1;
    if !(entries[e].valid & entries[e].kind = MAKE_UNIQUE & !entries[e].done) then
      return false;
    end;
  end;
  if event > ENTRIES then
    e := event - ENTRIES - 1;
    if !(entries[e].valid & entries[e].kind = MAKE_UNIQUE & entries[e].done
         & entries[e].open) then
      return false;
    end;
  end;
  return kind = MAKE_UNIQUE | allocates();
end;

startstate "reset"
begin
  idle_toggle := false;
  next_store := 1;
  next_beat := 1;
  credits := CREDITS;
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
  out_valid := false;
  undefine out_entry;
  f0_valid := false;
  undefine f0_entry;
  undefine f0_half;
  for h: Half do
    fills[h].count := 0;
    undefine fills[h].slot;
  end;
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
        event: 0..2*ENTRIES; kind: Kind do
rule "clock edge"
  inputs_allowed(request, beat, fill, event, kind)
==>
var
  hit: EntrySlot;
  joined: EntrySlot;
  commit: EntrySlot;
  beat_entry: EntrySlot;
  beat_half: Half;
  fill_write: array [Half] of boolean;
  fill_drop: array [Half] of boolean;
  fill_read: boolean;
  fill_read_half: 0..2;
  fill_read_slot: 0..FILL_DEPTH-1;
  fill_read_entry: EntrySlot;
  fill_read_mask: Mask;
  test_read: boolean;
  s: StoreId;
  e: EntryId;
  h: Half;
begin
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

  -- Decide the commit from the mask row read at the last edge
  commit := ENTRIES;
  if read_valid then
    e := read_entry;
    if entries[e].valid & entries[e].open & !entries[e].committed
       & read_mask[0] & read_mask[1]
       & (entries[e].pending = 0 | !FIX_R3_PENDING)
       & (hit != e | !FIX_R3_SAME_CYCLE_HIT) then
      commit := e;
    end;
  end;

  -- Otherwise commit a line completed through its fill
  if commit = ENTRIES then
    for f: EntryId do
      if commit = ENTRIES & entries[f].valid & entries[f].open
         & !entries[f].committed & entries[f].kind = READ_UNIQUE
         & entries[f].fill_done[0] & entries[f].fill_done[1]
         & entries[f].pending = 0 & hit != f then
        commit := f;
      end;
    end;
  end;

  -- Pair the beat in B1 with its entry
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

  -- Choose the fill writes: store beats keep the bank write port
  for g: Half do
    fill_write[g] := false;
    fill_drop[g] := false;
    if fills[g].count > 0 then
      if fills[g].slot[0].read & fills[g].slot[0].mask[g] then
        fill_drop[g] := true;
      elsif fills[g].slot[0].read then
        if beat_entry = ENTRIES | beat_half != g then
          fill_write[g] := true;
        elsif !FIX_CASE5 & fills[g].count = FILL_DEPTH then
          error "store beat displaced by a fill";
        end;
      end;
    end;
  end;

  -- Choose the snoop-side mask read of a fill, oldest waiting one first
  fill_read := false;
  fill_read_half := 2;
  fill_read_slot := 0;
  for g: Half do
    for i := 0 to FILL_DEPTH - 1 do
      if !fill_read & i < fills[g].count then
        if !fills[g].slot[i].read then
          fill_read := true;
          fill_read_half := g;
          fill_read_slot := i;
          fill_read_entry := fills[g].slot[i].entry;
        end;
      end;
    end;
  end;
  if !fill_read & f0_valid then
    fill_read := true;
    fill_read_entry := f0_entry;
  end;
  if fill_read & beat_entry != ENTRIES & beat_entry = fill_read_entry then
    if FIX_CASE3_FILL then
      -- Hold the read back because the row is written at this edge
      fill_read := false;
      fill_read_half := 2;
    else
      error "snoop-side mask row read at the edge it is written";
    end;
  end;
  if fill_read then
    if fill_read_entry = ENTRIES then
      fill_read_mask[0] := false;
      fill_read_mask[1] := false;
    elsif entries[fill_read_entry].mask_written then
      fill_read_mask := mask_row[fill_read_entry];
    else
      fill_read_mask[0] := false;
      fill_read_mask[1] := false;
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
    for g: Half do
      if fill_write[g] & fills[g].slot[0].entry = commit then
        error "data row read at the edge a fill writes it";
      end;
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

  -- Update at the edge: line write launched from the last bank read
  if out_valid then
    entries[out_entry].written := true;
    try_free(out_entry);
  end;
  out_valid := commit != ENTRIES;
  if commit != ENTRIES then
    out_entry := commit;
    entries[commit].committed := true;
    entries[commit].open := false;
  else
    undefine out_entry;
  end;

  -- Update: store-side mask read and test
  read_valid := test_read;
  if test_read then
    read_entry := test_entry;
    read_mask := mask_row[test_entry];
  else
    undefine read_entry;
    undefine read_mask;
  end;

  -- Update: snoop-side mask read of a waiting fill
  if fill_read_half != 2 then
    fills[fill_read_half].slot[fill_read_slot].read := true;
    fills[fill_read_half].slot[fill_read_slot].mask := fill_read_mask;
  end;

  -- Update: fill writes
  for g: Half do
    if (fill_write[g] | fill_drop[g]) & fills[g].slot[0].entry = ENTRIES then
      pop_fill(g);
    elsif fill_write[g] | fill_drop[g] then
      e := fills[g].slot[0].entry;
      if !entries[e].valid | entries[e].fill_wait[g] | entries[e].fill_done[g] then
        error "fill beat for an entry that does not expect it";
      end;
      if fill_write[g] then
        data_row[e][g] := FILL_VALUE;
      end;
      entries[e].fill_done[g] := true;
      if !entries[e].expected_mask[g] then
        entries[e].expected[g] := FILL_VALUE;
      end;
      pop_fill(g);
      if entries[e].fill_done[0] & entries[e].fill_done[1] then
        entries[e].done := true;
        try_free(e);
      end;
    end;
  end;

  -- Update: add the store beat of this edge to the masks of fills already read
  if beat_entry != ENTRIES then
    for g: Half do
      for i := 0 to FILL_DEPTH - 1 do
        if i < fills[g].count then
          if fills[g].slot[i].read & fills[g].slot[i].entry = beat_entry then
            fills[g].slot[i].mask[beat_half] := true;
          end;
        end;
      end;
    end;
  end;

  -- Update: the fill beat of the last edge enters its buffer
  if f0_valid then
    assert fills[f0_half].count < FILL_DEPTH "fill buffer overflow";
    fills[f0_half].slot[fills[f0_half].count].entry := f0_entry;
    fills[f0_half].slot[fills[f0_half].count].read := fill_read & fill_read_half = 2;
    if fill_read & fill_read_half = 2 then
      fills[f0_half].slot[fills[f0_half].count].mask := fill_read_mask;
    end;
    fills[f0_half].count := fills[f0_half].count + 1;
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
    owed := owed + 1;
  else
    undefine test_entry;
  end;

  -- Update: grant or eviction, which a commit at this edge overrides
  if event > 0 & event <= ENTRIES then
    entries[event - 1].done := true;
    try_free(event - 1);
  elsif event > ENTRIES & commit != event - ENTRIES - 1 then
    e := event - ENTRIES - 1;
    entries[e].kind := READ_UNIQUE;
    entries[e].done := false;
    entries[e].fill_wait[0] := true;
    entries[e].fill_wait[1] := true;
  end;

  -- Update: join or allocate, and pass the entry number to the pairing FIFO
  if w0_valid then
    s := w0_store;
    if hit = ENTRIES then
      e := joined;
      entries[e].valid := true;
      entries[e].line := store_line[s];
      entries[e].open := true;
      entries[e].committed := false;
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

  -- Update: credits, holding one back for each waiting fill beat
  if credit_pulse then
    credits := credits + 1;
  end;
  credit_pulse := false;
  if owed > 0 & (owed > waiting_fills() | !FIX_CASE5) then
    credit_pulse := true;
    owed := owed - 1;
  end;

  -- Update: registered ready, which reserves an entry for the request in W0
  ready := free_count() > (w0_valid ? 1 : 0);
end;
end;

-- Properties

function quiescent(): boolean;
begin
  return next_store > STORES & next_beat > STORES & other_fills = 0 & !w0_valid & !b0_valid
         & !b1_valid & !test_valid & !read_valid & !out_valid & !f0_valid
         & fills[0].count = 0 & fills[1].count = 0
         & forall e: EntryId do !entries[e].valid end;
end;

invariant "every store is in exactly one line write once the unit is idle"
  quiescent() -> forall s: StoreId do store_written[s] end;

invariant "a line full by its stores commits at its last beat's test"
  forall e: EntryId do
    !(entries[e].valid & entries[e].open & entries[e].pending = 0
     & entries[e].mask_written & entries[e].beat_age = 2
     & mask_row[e][0] & mask_row[e][1])
  end;

invariant "credits are conserved"
  credits + (b0_valid ? 1 : 0) + (b1_valid ? 1 : 0) + owed + (credit_pulse ? 1 : 0)
  = CREDITS;

-- The idle unit toggles a flag, so that stuttering detection reports only a
-- state that makes no progress while work remains
rule "idle"
  quiescent()
==>
begin
  idle_toggle := !idle_toggle;
end;

cover "a full line reuses an entry whose last line was full"
  exists e: EntryId do entries[e].valid & !entries[e].mask_written
    & mask_row[e][0] & mask_row[e][1] end;

cover "a store-side mask read is skipped for a same-row write"
  test_valid & b1_valid & pairing_count > 0 & pairing[0] = test_entry;

cover "a fill mask read is held back"
  f0_valid & b1_valid & pairing_count > 0 & pairing[0] = f0_entry
  & fills[0].count = 0 & fills[1].count = 0;

cover "a fill waits for a store beat on its half"
  exists g: Half do fills[g].count > 0 end & b1_valid;

cover "a fill half covered by stores is dropped"
  exists g: Half do fills[g].count > 0 & fills[g].slot[0].read
    & fills[g].slot[0].mask[g] end;

cover "a request hits an entry in the cycle of its commit decision"
  read_valid & w0_valid & entries[read_entry].valid
  & entries[read_entry].open & store_line[w0_store] = entries[read_entry].line
  & read_mask[0] & read_mask[1] & entries[read_entry].pending = 0;

cover "both fill buffers hold beats"
  fills[0].count > 0 & fills[1].count > 0;
