-- ERC miss and replay messages

const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  ENTRY_COUNT: 3;
  QUEUE_DEPTH: 3;
  KEYS_PER_SET: 2;
  KEY_COUNT: SET_COUNT * KEYS_PER_SET;
  BEAT_COUNT: 2;
  BAD_ROW: KEY_COUNT;

type
  SetIndex: 0..SET_COUNT - 1;
  WayIndex: 0..WAY_COUNT - 1;
  EntryIndex: 0..ENTRY_COUNT - 1;
  Key: 0..KEY_COUNT - 1;
  RowContent: 0..KEY_COUNT;
  BeatIndex: 0..BEAT_COUNT - 1;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  EntryCount: 0..ENTRY_COUNT;
  WaitCount: 0..QUEUE_DEPTH;

  EntryState: enum { ENTRY_FREE, ENTRY_FILLING, ENTRY_COMMITTED };
  WayState: enum { WAY_OPEN, WAY_FILLING, WAY_REPLAYING };

  Way: record
    tag_valid: boolean;
    tag_key: Key;
    row: RowContent;
    state: WayState;
    owner: EntryIndex;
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
    key: Key;
  end;

  Commit: record
    entry: EntryIndex;
    row: RowContent;
    failed: boolean;
  end;

var
  ways: array [SetIndex] of array [WayIndex] of Way;
  lru: array [SetIndex] of WayIndex;
  entries: array [EntryIndex] of Entry;

  port_valid: boolean;
  port_key: Key;

  replay_queue: array [QueueIndex] of Replay;
  replay_count: QueueCount;

  read_queue: array [EntryIndex] of EntryIndex;
  read_count: EntryCount;
  beat: BeatIndex;
  fill_failed: boolean;
  commit_valid: boolean;
  commit_message: Commit;

-- Key mapping
function key_set(key: Key): SetIndex;
begin
  return key % SET_COUNT;
end;

function live(e: EntryIndex): boolean;
begin
  return entries[e].state != ENTRY_FREE;
end;

function locked(s: SetIndex; w: WayIndex): boolean;
begin
  return ways[s][w].state != WAY_OPEN;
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

-- Find an uncommitted entry of a key
function open_match(key: Key): boolean;
begin
  return exists e: EntryIndex do entries[e].state = ENTRY_FILLING & entries[e].key = key endexists;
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
  return count;
end;

function set_full(s: SetIndex): boolean;
begin
  return forall w: WayIndex do locked(s, w) endforall;
end;

-- Queue helpers
procedure push_replay(e: EntryIndex; key: Key);
begin
  assert replay_count < QUEUE_DEPTH "replay queue overflow";
  replay_queue[replay_count].entry := e;
  replay_queue[replay_count].key := key;
  replay_count := replay_count + 1;
end;

procedure pop_replay();
begin
  for i: QueueIndex do
    if i + 1 < replay_count then
      replay_queue[i] := replay_queue[i + 1];
    else
      undefine replay_queue[i];
    endif;
  endfor;
  replay_count := replay_count - 1;
end;

-- Tag write message at the way
procedure tag_write(s: SetIndex; w: WayIndex; e: EntryIndex; key: Key);
begin
  assert ways[s][w].state = WAY_OPEN "tag write to a locked way";
  ways[s][w].tag_valid := true;
  ways[s][w].tag_key := key;
  ways[s][w].state := WAY_FILLING;
  ways[s][w].owner := e;
end;

-- Row read message at the way
procedure row_read(s: SetIndex; w: WayIndex; key: Key; replay: boolean; flagged: boolean);
begin
  if replay then
    assert ways[s][w].state = WAY_REPLAYING "replay of a way that is not waiting for replays";
  else
    assert ways[s][w].state != WAY_FILLING "hit on a way whose fill is outstanding";
    assert ways[s][w].tag_valid & ways[s][w].tag_key = key "hit without a matching tag";
  endif;
  assert !isundefined(ways[s][w].row) "read of a row never filled";
  if flagged then
    assert ways[s][w].row = BAD_ROW | ways[s][w].row = key "flagged read of another key's row";
  else
    assert ways[s][w].row = key "read returns another key's row";
  endif;
end;

startstate "reset"
begin
  for s: SetIndex do
    for w: WayIndex do
      ways[s][w].tag_valid := false;
      undefine ways[s][w].tag_key;
      undefine ways[s][w].row;
      ways[s][w].state := WAY_OPEN;
      undefine ways[s][w].owner;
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
  port_valid := false;
  undefine port_key;
  undefine replay_queue;
  replay_count := 0;
  undefine read_queue;
  read_count := 0;
  beat := 0;
  fill_failed := false;
  commit_valid := false;
  undefine commit_message;
end;

-- Lookup arrives
ruleset key: Key do
  rule "lookup arrives"
    !port_valid
  ==>
  begin
    port_valid := true;
    port_key := key;
  end;
endruleset;

-- Merge into an uncommitted entry
ruleset e: EntryIndex do
  rule "lookup merges"
    port_valid & entries[e].state = ENTRY_FILLING & entries[e].key = port_key
    & replay_count < QUEUE_DEPTH
  ==>
  begin
    entries[e].waiting := entries[e].waiting + 1;
    push_replay(e, port_key);
    port_valid := false;
    undefine port_key;
  end;
endruleset;

-- Hit a valid tag
ruleset w: WayIndex do
  rule "lookup hits"
    port_valid & !open_match(port_key)
    & ways[key_set(port_key)][w].tag_valid & ways[key_set(port_key)][w].tag_key = port_key
    & !set_full(key_set(port_key))
  ==>
  var s: SetIndex;
  begin
    s := key_set(port_key);
    row_read(s, w, port_key, false, false);
    lru[s] := (w + 1) % WAY_COUNT;
    port_valid := false;
    undefine port_key;
  end;
endruleset;

-- Miss and allocate
ruleset e: EntryIndex do
  rule "lookup allocates"
    port_valid & !open_match(port_key)
    & !(exists w: WayIndex do
          ways[key_set(port_key)][w].tag_valid & ways[key_set(port_key)][w].tag_key = port_key
        endexists)
    & !set_full(key_set(port_key))
    & !live(e) & !(exists f: EntryIndex do f < e & !live(f) endexists)
    & replay_count < QUEUE_DEPTH
  ==>
  var s: SetIndex;
      victim: WayIndex;
  begin
    s := key_set(port_key);
    victim := lru[s];
    if locked(s, victim) then
      victim := (victim + 1) % WAY_COUNT;
    endif;
    tag_write(s, victim, e, port_key);
    lru[s] := (victim + 1) % WAY_COUNT;
    entries[e].state := ENTRY_FILLING;
    entries[e].key := port_key;
    entries[e].set := s;
    entries[e].way := victim;
    entries[e].waiting := 1;
    entries[e].failed := false;
    push_replay(e, port_key);
    read_queue[read_count] := e;
    read_count := read_count + 1;
    port_valid := false;
    undefine port_key;
  end;
endruleset;

-- Memory returns one R beat of the oldest read
-- Reads return in order under one ARID, so the beat belongs to the oldest entry issued.
ruleset failed: boolean do
  rule "R beat"
    read_count > 0 & !commit_valid
  ==>
  var e: EntryIndex;
  begin
    e := read_queue[0];
    assert entries[e].state = ENTRY_FILLING "R beat for an entry that is not filling";
    fill_failed := fill_failed | failed;
    if beat = BEAT_COUNT - 1 then
      commit_valid := true;
      commit_message.entry := e;
      commit_message.failed := fill_failed;
      if fill_failed then
        commit_message.row := BAD_ROW;
      else
        commit_message.row := entries[e].key;
      endif;
      beat := 0;
      fill_failed := false;
      for i: EntryIndex do
        if i + 1 < read_count then
          read_queue[i] := read_queue[i + 1];
        else
          undefine read_queue[i];
        endif;
      endfor;
      read_count := read_count - 1;
    else
      beat := beat + 1;
    endif;
  end;
endruleset;

-- Commit writes the row and, after an error, invalidates the tag
rule "lookup control commits"
  commit_valid
==>
var e: EntryIndex;
    s: SetIndex;
    w: WayIndex;
begin
  e := commit_message.entry;
  assert entries[e].state = ENTRY_FILLING "commit for an entry that is not filling";
  s := entries[e].set;
  w := entries[e].way;
  assert ways[s][w].state = WAY_FILLING & ways[s][w].owner = e "commit to a way the entry does not own";
  if commit_message.failed then
    assert commit_message.row = BAD_ROW "failed fill carries a good row";
  else
    assert commit_message.row = entries[e].key "commit carries another key's row";
  endif;
  ways[s][w].row := commit_message.row;
  if commit_message.failed then
    ways[s][w].tag_valid := false;
    undefine ways[s][w].tag_key;
  endif;
  ways[s][w].state := WAY_REPLAYING;
  entries[e].state := ENTRY_COMMITTED;
  entries[e].failed := commit_message.failed;
  commit_valid := false;
  undefine commit_message;
end;

-- Replay reads the locked way
rule "replay reads"
  replay_count > 0 & entries[replay_queue[0].entry].state = ENTRY_COMMITTED
==>
var e: EntryIndex;
    s: SetIndex;
    w: WayIndex;
begin
  e := replay_queue[0].entry;
  s := entries[e].set;
  w := entries[e].way;
  assert ways[s][w].owner = e "replay of a way the entry does not own";
  assert replay_queue[0].key = entries[e].key "replay of another key's entry";
  row_read(s, w, replay_queue[0].key, true, entries[e].failed);
  entries[e].waiting := entries[e].waiting - 1;
  if entries[e].waiting = 0 then
    ways[s][w].state := WAY_OPEN;
    undefine ways[s][w].owner;
    entries[e].state := ENTRY_FREE;
    undefine entries[e].key;
    undefine entries[e].set;
    undefine entries[e].way;
    entries[e].failed := false;
  endif;
  pop_replay();
end;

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

invariant "entry and way agree"
  forall e: EntryIndex do
    live(e) -> (ways[entries[e].set][entries[e].way].owner = e
                & ((entries[e].state = ENTRY_FILLING) = (ways[entries[e].set][entries[e].way].state = WAY_FILLING)))
  endforall;

invariant "one valid tag per key"
  forall s: SetIndex do
    !(ways[s][0].tag_valid & ways[s][1].tag_valid & ways[s][0].tag_key = ways[s][1].tag_key)
  endforall;

-- Data
invariant "a valid tag of a filled way holds its row"
  forall s: SetIndex do forall w: WayIndex do
    (ways[s][w].tag_valid & ways[s][w].state != WAY_FILLING) -> ways[s][w].row = ways[s][w].tag_key
  endforall endforall;

invariant "waiting count matches the replay queue"
  forall e: EntryIndex do
    entries[e].waiting = queued_replays(e)
  endforall;

-- Progress
liveness "every lookup and fill drains"
  !port_valid & replay_count = 0 & read_count = 0 & !commit_valid;
