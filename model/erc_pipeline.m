-- ERC lookup pipeline, cycle by cycle

const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  QUEUE_DEPTH: 3;
  KEY_COUNT: 3;
  BANK_COUNT: 2;
  BAD_ROW: KEY_COUNT;
  NO_LOOKUP: KEY_COUNT;

type
  SetIndex: 0..SET_COUNT - 1;
  WayIndex: 0..WAY_COUNT - 1;
  EntryIndex: 0..ENTRY_COUNT - 1;
  Key: 0..KEY_COUNT - 1;
  Offer: 0..KEY_COUNT;
  RowContent: 0..KEY_COUNT;
  BankIndex: 0..BANK_COUNT - 1;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  EntryCount: 0..ENTRY_COUNT;
  WaitCount: 0..QUEUE_DEPTH;
  Lookups: 0..4;

  EntryState: enum { ENTRY_FREE, ENTRY_FILLING, ENTRY_COMMITTED };
  SlotKind: enum { SLOT_IDLE, SLOT_COMMIT, SLOT_REPLAY, SLOT_MERGE, SLOT_PROBE };
  Decision: enum { DECIDE_MERGE, DECIDE_WAIT, DECIDE_PROBE };
  BankState: enum { BANK_FREE, BANK_OPEN, BANK_CLOSED };
  Response: enum { R_NONE, R_OKAY, R_ERROR };

  Tag: record
    valid: boolean;
    key: Key;
  end;

  Lookup: record
    valid: boolean;
    key: Key;
    bank: BankIndex;
    last: boolean;
  end;

  -- C2 slot; the tag fields hold the set's tags as read at the end of the C1 cycle
  Slot: record
    kind: SlotKind;
    key: Key;
    bank: BankIndex;
    last: boolean;
    entry: EntryIndex;
    tags: array [WayIndex] of Tag;
  end;

  Entry: record
    state: EntryState;
    key: Key;
    set: SetIndex;
    way: WayIndex;
    waiting: WaitCount;
    failed: boolean;
  end;

  Replay: record
    entry: EntryIndex;
    bank: BankIndex;
  end;

  Bank: record
    state: BankState;
    waiting: WaitCount;
    last_passed: boolean;
  end;

var
  tags: array [SetIndex] of array [WayIndex] of Tag;
  rows: array [SetIndex] of array [WayIndex] of RowContent;
  lru: array [SetIndex] of WayIndex;
  entries: array [EntryIndex] of Entry;

  c0: Lookup;
  c1: Lookup;
  c2: Slot;

  replay_queue: array [QueueIndex] of Replay;
  replay_count: QueueCount;

  read_queue: array [EntryIndex] of EntryIndex;
  read_count: EntryCount;
  awaiting_commit: boolean;
  commit_request: boolean;
  commit_entry: EntryIndex;
  commit_error: boolean;

  banks: array [BankIndex] of Bank;
  bag_open: boolean;
  bag_bank: BankIndex;
  next_bank: BankIndex;

-- Key mapping
-- Keys 0 and 1 share set 0 and key 2 is alone in set 1. The third key only has to hold a miss
-- entry while set 0 is fully locked, so a second key in set 1 would add states and no collision.
function key_set(key: Key): SetIndex;
begin
  return key / 2;
end;

function live(e: EntryIndex): boolean;
begin
  return entries[e].state != ENTRY_FREE;
end;

-- Lock mask from the miss table
function locked(s: SetIndex; w: WayIndex): boolean;
begin
  return exists e: EntryIndex do live(e) & entries[e].set = s & entries[e].way = w endexists;
end;

function free_entries(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryIndex do
    if !live(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function queued_replays(e: EntryIndex): WaitCount;
var count: WaitCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < replay_count then
      if replay_queue[i].entry = e then
        count := count + 1;
      endif;
    endif;
  endfor;
  if c2.kind = SLOT_REPLAY then
    if c2.entry = e then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function bank_replays(b: BankIndex): WaitCount;
var count: WaitCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < replay_count then
      if replay_queue[i].bank = b then
        count := count + 1;
      endif;
    endif;
  endfor;
  if c2.kind = SLOT_REPLAY then
    if c2.bank = b then
      count := count + 1;
    endif;
  endif;
  return count;
end;

function lookups_in_flight(): Lookups;
var count: Lookups;
begin
  count := 0;
  if c0.valid then
    count := count + 1;
  endif;
  if c1.valid then
    count := count + 1;
  endif;
  if c2.kind = SLOT_MERGE | c2.kind = SLOT_PROBE then
    count := count + 1;
  endif;
  return count;
end;

-- Admission rule
function admission_room(): boolean;
var room: Lookups;
begin
  room := lookups_in_flight() + 1;
  return free_entries() >= room
         & QUEUE_DEPTH - replay_count >= room
         & (bag_open | banks[next_bank].state = BANK_FREE);
end;

-- Replay or lookup that may read a row in the next slot
function row_read_pending(): boolean;
begin
  return replay_count > 0 | c1.valid;
end;

-- Tag compare at C2
function probe_hits(): boolean;
begin
  return exists w: WayIndex do c2.tags[w].valid & c2.tags[w].key = c2.key endexists;
end;

function probe_way(): WayIndex;
var way: WayIndex;
begin
  way := 0;
  for w: WayIndex do
    if c2.tags[w].valid & c2.tags[w].key = c2.key then
      way := w;
    endif;
  endfor;
  return way;
end;

function first_free_entry(): EntryIndex;
var found: EntryIndex;
begin
  found := ENTRY_COUNT - 1;
  for e: EntryIndex do
    if !live(e) & e < found then
      found := e;
    endif;
  endfor;
  return found;
end;

-- Victim choice skips locked ways
function victim_way(s: SetIndex): WayIndex;
begin
  if locked(s, lru[s]) then
    return (lru[s] + 1) % WAY_COUNT;
  else
    return lru[s];
  endif;
end;

-- Row read by a hit or a replay
procedure check_read(s: SetIndex; w: WayIndex; key: Key; flagged: boolean);
begin
  assert !isundefined(rows[s][w]) "read of a row never filled";
  if flagged then
    assert rows[s][w] = BAD_ROW | rows[s][w] = key "flagged read of another key's row";
  else
    assert rows[s][w] != BAD_ROW "read of a failed row without the error flag";
    assert rows[s][w] = key "read returns another key's row";
  endif;
end;

procedure clear_lookup(var stage: Lookup);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.bank;
  undefine stage.last;
end;

startstate "reset"
begin
  for s: SetIndex do
    for w: WayIndex do
      tags[s][w].valid := false;
      undefine tags[s][w].key;
      undefine rows[s][w];
    endfor;
    lru[s] := 0;
  endfor;
  for e: EntryIndex do
    entries[e].state := ENTRY_FREE;
    undefine entries[e].key;
    undefine entries[e].set;
    undefine entries[e].way;
    entries[e].waiting := 0;
    entries[e].failed := false;
  endfor;
  clear_lookup(c0);
  clear_lookup(c1);
  undefine c2;
  c2.kind := SLOT_IDLE;
  undefine replay_queue;
  replay_count := 0;
  undefine read_queue;
  read_count := 0;
  awaiting_commit := false;
  commit_request := false;
  undefine commit_entry;
  undefine commit_error;
  for b: BankIndex do
    banks[b].state := BANK_FREE;
    banks[b].waiting := 0;
    banks[b].last_passed := false;
  endfor;
  bag_open := false;
  undefine bag_bank;
  next_bank := 0;
end;

-- One clock cycle
-- The parameters are the cycle's inputs: the key offered at the port (NO_LOOKUP for none) and its
-- last flag, the last R beat of the oldest read with the burst's folded response, and
-- row_allow_next from bag control. An offer that the port cannot take is the same cycle as no
-- offer, so the guard drops it.
ruleset offer: Offer; last: boolean; response: Response; row_allow: boolean do
  rule "clock"
    (offer != NO_LOOKUP | !last)
    & (offer = NO_LOOKUP | admission_room())
    & ((read_count > 0 & !awaiting_commit) | response = R_NONE)
    & (row_allow | row_read_pending())
  ==>
  var allocating: boolean;
      allocation_entry: EntryIndex;
      allocation_set: SetIndex;
      allocation_way: WayIndex;
      allocation_key: Key;
      decision: Decision;
      merge_entry: EntryIndex;
      c1_set: SetIndex;
      all_locked: boolean;
      set_written: boolean;
      head_committed: boolean;
      grant: SlotKind;
      ready: boolean;
      s: SetIndex;
      w: WayIndex;
      e: EntryIndex;
      passed_bank: BankIndex;
      passed_last: boolean;
      passed: boolean;
      committing: boolean;
      invalidating: boolean;
      invalidation_set: SetIndex;
      invalidation_way: WayIndex;
      new_bank: BankIndex;
  begin
    -- Decide the C2 allocation
    allocating := c2.kind = SLOT_PROBE & !probe_hits();
    if allocating then
      allocation_set := key_set(c2.key);
      allocation_way := victim_way(allocation_set);
      allocation_entry := first_free_entry();
      allocation_key := c2.key;
    endif;

    -- Compare C1 with the miss table
    if c1.valid then
      c1_set := key_set(c1.key);
      decision := DECIDE_PROBE;
      for f: EntryIndex do
        if entries[f].state = ENTRY_FILLING & entries[f].key = c1.key then
          decision := DECIDE_MERGE;
          merge_entry := f;
        endif;
      endfor;
      if decision != DECIDE_MERGE then
        all_locked := true;
        for v: WayIndex do
          if !locked(c1_set, v) then
            all_locked := false;
          endif;
        endfor;
        if all_locked then
          decision := DECIDE_WAIT;
        endif;
      endif;

      -- Stall a lookup of the set that C2 allocates in
      -- Its compare and tag read miss the new entry and tag, so both are repeated next cycle.
      set_written := allocating & allocation_set = c1_set;
    endif;

    -- Grant the next C2 slot: commit, then replay, then lookup
    -- The commit request is still high in its own grant cycle, so it is ignored then. The head
    -- replay is eligible already in the cycle in which its entry commits.
    committing := commit_request & c2.kind != SLOT_COMMIT;
    if replay_count > 0 then
      head_committed := entries[replay_queue[0].entry].state = ENTRY_COMMITTED
                        | (c2.kind = SLOT_COMMIT & commit_entry = replay_queue[0].entry);
    else
      head_committed := false;
    endif;
    if committing then
      grant := SLOT_COMMIT;
    elsif head_committed & row_allow then
      grant := SLOT_REPLAY;
    elsif c1.valid & !set_written & decision = DECIDE_MERGE & row_allow then
      grant := SLOT_MERGE;
    elsif c1.valid & !set_written & decision = DECIDE_PROBE & row_allow then
      grant := SLOT_PROBE;
    else
      grant := SLOT_IDLE;
    endif;

    -- A failed commit writes the tags, so no lookup may read them in that cycle.
    assert !(c2.kind = SLOT_COMMIT & (grant = SLOT_MERGE | grant = SLOT_PROBE))
      "lookup granted the slot after a commit";

    -- Admit only while every lookup in flight has an entry and a queue slot
    ready := (!c0.valid | !c1.valid | grant = SLOT_MERGE | grant = SLOT_PROBE) & admission_room();

    -- Execute C2
    passed := false;
    invalidating := false;
    switch c2.kind
    case SLOT_COMMIT:
      e := commit_entry;
      assert entries[e].state = ENTRY_FILLING "commit for an entry that is not filling";
      s := entries[e].set;
      w := entries[e].way;
      assert tags[s][w].valid & tags[s][w].key = entries[e].key "commit to a way whose tag changed";
      if commit_error then
        rows[s][w] := BAD_ROW;
        invalidating := true;
        invalidation_set := s;
        invalidation_way := w;
      else
        rows[s][w] := entries[e].key;
      endif;
      entries[e].state := ENTRY_COMMITTED;
      entries[e].failed := commit_error;

      for i: EntryIndex do
        if i + 1 < read_count then
          read_queue[i] := read_queue[i + 1];
        else
          undefine read_queue[i];
        endif;
      endfor;
      read_count := read_count - 1;
      awaiting_commit := false;
      commit_request := false;
      undefine commit_entry;
      undefine commit_error;

    case SLOT_REPLAY:
      e := c2.entry;
      assert entries[e].state = ENTRY_COMMITTED "replay of an entry that has not committed";
      check_read(entries[e].set, entries[e].way, entries[e].key, entries[e].failed);
      entries[e].waiting := entries[e].waiting - 1;
      banks[c2.bank].waiting := banks[c2.bank].waiting - 1;
      if entries[e].waiting = 0 then
        if entries[e].failed then
          undefine rows[entries[e].set][entries[e].way];
        endif;
        entries[e].state := ENTRY_FREE;
        undefine entries[e].key;
        undefine entries[e].set;
        undefine entries[e].way;
        entries[e].failed := false;
      endif;

    case SLOT_MERGE:
      e := c2.entry;
      assert live(e) "merge into a free entry";
      assert entries[e].key = c2.key "merge into another key's entry";
      assert replay_count < QUEUE_DEPTH "replay queue overflow";
      entries[e].waiting := entries[e].waiting + 1;
      replay_queue[replay_count].entry := e;
      replay_queue[replay_count].bank := c2.bank;
      replay_count := replay_count + 1;
      banks[c2.bank].waiting := banks[c2.bank].waiting + 1;
      passed := true;

    case SLOT_PROBE:
      s := key_set(c2.key);
      if allocating then
        e := allocation_entry;
        w := allocation_way;
        assert !live(e) "allocation with the miss table full";
        assert !locked(s, w) "locked way chosen as victim";
        assert replay_count < QUEUE_DEPTH "replay queue overflow";
        assert !(exists f: EntryIndex do entries[f].state = ENTRY_FILLING & entries[f].key = c2.key endexists)
          "second uncommitted entry for one key";
        lru[s] := (w + 1) % WAY_COUNT;
        entries[e].state := ENTRY_FILLING;
        entries[e].key := c2.key;
        entries[e].set := s;
        entries[e].way := w;
        entries[e].waiting := 1;
        entries[e].failed := false;
        replay_queue[replay_count].entry := e;
        replay_queue[replay_count].bank := c2.bank;
        replay_count := replay_count + 1;
        banks[c2.bank].waiting := banks[c2.bank].waiting + 1;
        read_queue[read_count] := e;
        read_count := read_count + 1;
      else
        w := probe_way();
        check_read(s, w, c2.key, false);
        lru[s] := (w + 1) % WAY_COUNT;
      endif;
      passed := true;

    else
    endswitch;

    if passed then
      passed_bank := c2.bank;
      passed_last := c2.last;
    endif;

    -- Load the granted slot
    switch grant
    case SLOT_COMMIT:
      undefine c2;
      c2.kind := SLOT_COMMIT;
    case SLOT_REPLAY:
      undefine c2;
      c2.kind := SLOT_REPLAY;
      c2.entry := replay_queue[0].entry;
      c2.bank := replay_queue[0].bank;
      for i: QueueIndex do
        if i + 1 < replay_count then
          replay_queue[i] := replay_queue[i + 1];
        else
          undefine replay_queue[i];
        endif;
      endfor;
      replay_count := replay_count - 1;
    case SLOT_MERGE:
      undefine c2;
      c2.kind := SLOT_MERGE;
      c2.key := c1.key;
      c2.bank := c1.bank;
      c2.last := c1.last;
      c2.entry := merge_entry;
    case SLOT_PROBE:
      -- The tag macro is read at the end of C1. The stall and the assertion above keep a granted
      -- read away from a write to its set, so read-during-write data is never used.
      undefine c2;
      c2.kind := SLOT_PROBE;
      c2.key := c1.key;
      c2.bank := c1.bank;
      c2.last := c1.last;
      c2.tags := tags[c1_set];
    else
      undefine c2;
      c2.kind := SLOT_IDLE;
    endswitch;

    -- Write the tags after the C1 read
    if allocating then
      tags[allocation_set][allocation_way].valid := true;
      tags[allocation_set][allocation_way].key := allocation_key;
    endif;
    if invalidating then
      tags[invalidation_set][invalidation_way].valid := false;
      undefine tags[invalidation_set][invalidation_way].key;
    endif;

    -- Advance C0 and C1
    if grant = SLOT_MERGE | grant = SLOT_PROBE | !c1.valid then
      c1 := c0;
      clear_lookup(c0);
    endif;

    -- Accept a lookup
    if offer != NO_LOOKUP & ready then
      assert !c0.valid "accepted over a full C0";
      if bag_open then
        new_bank := bag_bank;
      else
        new_bank := next_bank;
        assert banks[new_bank].state = BANK_FREE "new bag in a busy bank";
        banks[new_bank].state := BANK_OPEN;
        bag_open := true;
        bag_bank := new_bank;
      endif;
      c0.valid := true;
      c0.key := offer;
      c0.bank := new_bank;
      c0.last := last;
      if last then
        banks[new_bank].state := BANK_CLOSED;
        bag_open := false;
        undefine bag_bank;
        next_bank := (new_bank + 1) % BANK_COUNT;
      endif;
    endif;

    -- Track bag completion
    if passed then
      if passed_last then
        banks[passed_bank].last_passed := true;
      endif;
    endif;
    for b: BankIndex do
      if banks[b].state = BANK_CLOSED & banks[b].last_passed & banks[b].waiting = 0 then
        banks[b].state := BANK_FREE;
        banks[b].last_passed := false;
      endif;
    endfor;

    -- Take the last R beat and request the commit slot
    if response != R_NONE then
      awaiting_commit := true;
      commit_request := true;
      commit_entry := read_queue[0];
      commit_error := response = R_ERROR;
    endif;
  end;
endruleset;

-- Ownership
invariant "one uncommitted entry per key"
  forall e: EntryIndex do forall f: EntryIndex do
    (e != f & entries[e].state = ENTRY_FILLING & entries[f].state = ENTRY_FILLING)
    -> entries[e].key != entries[f].key
  endforall endforall;

invariant "one live entry per way"
  forall e: EntryIndex do forall f: EntryIndex do
    (e != f & live(e) & live(f) & entries[e].set = entries[f].set)
    -> entries[e].way != entries[f].way
  endforall endforall;

invariant "one valid tag per key"
  forall s: SetIndex do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].key = tags[s][1].key)
  endforall;

invariant "an uncommitted entry owns its tag"
  forall e: EntryIndex do
    entries[e].state = ENTRY_FILLING
    -> (tags[entries[e].set][entries[e].way].valid & tags[entries[e].set][entries[e].way].key = entries[e].key)
  endforall;

-- Data
invariant "a valid tag of a filled way holds its row"
  forall s: SetIndex do forall w: WayIndex do
    (tags[s][w].valid & !(exists e: EntryIndex do entries[e].state = ENTRY_FILLING & entries[e].set = s & entries[e].way = w endexists))
    -> rows[s][w] = tags[s][w].key
  endforall endforall;

-- Counts
invariant "entry waiting count matches the replays"
  forall e: EntryIndex do
    entries[e].waiting = queued_replays(e)
  endforall;

invariant "bank waiting count matches the replays"
  forall b: BankIndex do
    banks[b].waiting = bank_replays(b)
  endforall;
