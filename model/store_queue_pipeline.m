-- CONSTANTS
const
  FAULT : 0;                        -- 0 for the design, else the fault to show

  FAULT_NO_VICTIM_INVALIDATION : 1; -- victim keeps its old tag until the refill tag write
  FAULT_BEAT_PAST_OLD_TAG : 2;      -- refill beat written before a load of the old tag reads the bank
  FAULT_STORE_KEEPS_VICTIM : 3;     -- queue entries keep a hit on the victim way
  FAULT_REFILL_SKIPS_STORE : 4;     -- held entries do not take the refilled way
  FAULT_STORE_DURING_MISS : 5;      -- write path takes a store whose line has a miss outstanding
  FAULT_DUPLICATE_MISS : 6;         -- miss not compared with the outstanding misses
  FAULT_MISS_AFTER_TAG_WRITE : 7;   -- miss sent although its set was written since its tag read
  FAULT_RELEASE_AT_WRITE : 8;       -- entry released in the cycle of its bank write
  FAULT_SHORT_HOLD : 9;             -- entry held one cycle after its bank write
  FAULT_PARTIAL_PAST_WRITE : 10;    -- partial store reads a row an older merge has yet to write
  FAULT_FULL_PAST_PARTIAL : 11;     -- full store writes a row an older merge has yet to write
  FAULT_LOOKUP_KEEPS_VICTIM : 12;   -- store in tag lookup keeps a hit on the victim way
  FAULT_LOOKUP_MISSES_REFILL : 13;  -- store in tag lookup does not take the refilled way
  FAULT_VICTIM_RESERVED : 14;       -- victim choice ignores the way reserved by the other miss
  FAULT_REFILL_KEEPS_BAD_WAY : 15;  -- refill row write recomputes parity over a bad way
  FAULT_STORE_PARITY_MISS : 16;     -- store that sees a parity error takes a miss, repair may be dropped

  HOLD : 3;                         -- cycles an entry is held after its last bank write
  LOAD_AGES : false;                -- loads also older than queued stores
  UPSETS : 0;                       -- tag upsets injected per run
  STORES : 1;                       -- stores in the queue at once (2 entries exist)
  LINES : 2;                        -- lines of the set in use
  FLUSHES : true;                   -- flushes from completion
  LOAD_BUDGET : 0;                  -- loads issued per run, 0 for no limit

-- TYPES
type
  Line : scalarset(LINES);
  Way : 0..1;
  Lane : 0..1;
  Value : scalarset(2);
  MissId : 0..1;
  Position : 0..1;
  Sqid : 0..3;                      -- position with wrap bit
  Count : 0..2;
  Stage : 0..6;
  HoldCount : 0..HOLD;
  Copy : enum { LOAD_COPY, STORE_COPY };

  Lanes : array [Lane] of Value;
  LaneMask : array [Lane] of boolean;

  WayField : record
    valid : boolean;
    line : Line;
    bad : boolean;                  -- parity does not match
  end;

  Outcome : enum { HIT, MISS, PARITY };

  WriteState : enum { WAITING, MERGING, WRITTEN };

  Entry : record
    used : boolean;
    address : boolean;
    line : Line;
    mask : LaneMask;
    has_data : boolean;
    data : Lanes;
    hit : boolean;
    way : Way;
    write : WriteState;
    merge : Lanes;                  -- row read for a partial store
    merge_wait : boolean;           -- row read one cycle ago, write next cycle
    hold : HoldCount;
  end;

  Load : record
    stage : Stage;                  -- stage run in this cycle, 0 when empty
    line : Line;
    sqid : Sqid;
    outcome : Outcome;
    way : Way;
    set_written : boolean;          -- tag write to the set since the tag read
    bank : Lanes;
  end;

  Lookup : record
    stage : Stage;
    position : Position;
    line : Line;
    mask : LaneMask;
    outcome : Outcome;              -- over the ways with good parity
    way : Way;
    bad : boolean;                  -- a way failed parity
    bad_way : Way;
  end;

  Miss : record
    used : boolean;
    draining : boolean;
    line : Line;
    victim : Way;
    beats : Count;
    refill : Lanes;                 -- line as the L2 returns it
  end;

-- STATE
var
  tags : array [Copy] of array [Way] of WayField;
  bank : array [Way] of Lanes;
  memory : array [Line] of Lanes;
  queue : array [Position] of Entry;
  head : Sqid;
  tail : Sqid;
  commit : Sqid;
  load : Load;
  lookup : Lookup;
  misses : array [MissId] of Miss;
  upsets : 0..UPSETS;               -- tag upsets left to inject
  loads_left : 0..LOAD_BUDGET;      -- loads left to issue
  lane_one : Value;                 -- the only value lane 1 ever holds

-- QUEUE ARITHMETIC
function slot(s : Sqid) : Position;
begin
  return s % 2;
end;

function distance(from : Sqid; upto : Sqid) : Count;
begin
  return (upto + 4 - from) % 4;
end;

function after(s : Sqid; n : Count) : Sqid;
begin
  return (s + n) % 4;
end;

-- CLEARING
procedure clear_entry(p : Position);
begin
  queue[p].used := false;
  queue[p].address := false;
  queue[p].has_data := false;
  queue[p].hit := false;
  queue[p].write := WAITING;
  undefine queue[p].line;
  undefine queue[p].mask;
  undefine queue[p].data;
  undefine queue[p].way;
  undefine queue[p].merge;
  undefine queue[p].merge_wait;
  undefine queue[p].hold;
end;

procedure clear_load();
begin
  load.stage := 0;
  undefine load.line;
  undefine load.sqid;
  undefine load.outcome;
  undefine load.way;
  undefine load.set_written;
  undefine load.bank;
end;

procedure clear_lookup();
begin
  lookup.stage := 0;
  undefine lookup.position;
  undefine lookup.line;
  undefine lookup.mask;
  undefine lookup.outcome;
  undefine lookup.way;
  undefine lookup.bad;
  undefine lookup.bad_way;
end;

procedure clear_miss(i : MissId);
begin
  misses[i].used := false;
  misses[i].draining := false;
  undefine misses[i].line;
  undefine misses[i].victim;
  undefine misses[i].beats;
  undefine misses[i].refill;
end;

-- Lanes outside the mask are never read, so they are dropped.
procedure trim_data(p : Position);
begin
  if queue[p].address & queue[p].has_data then
    for k : Lane do
      if !queue[p].mask[k] then
        undefine queue[p].data[k];
      endif;
    endfor;
  endif;
end;

-- TAG QUERIES
function outcome_of(c : Copy; l : Line) : Outcome;
var found : boolean;
begin
  for w : Way do
    if tags[c][w].bad then
      return PARITY;
    endif;
  endfor;
  found := false;
  for w : Way do
    if tags[c][w].valid & tags[c][w].line = l then
      if found then
        error "tag compare is two-hot";
      endif;
      found := true;
    endif;
  endfor;
  if found then
    return HIT;
  endif;
  return MISS;
end;

function way_of(c : Copy; l : Line) : Way;
begin
  for w : Way do
    if tags[c][w].bad then
      return w;
    endif;
  endfor;
  for w : Way do
    if tags[c][w].valid & tags[c][w].line = l then
      return w;
    endif;
  endfor;
  return 0;
end;

function good_hit(c : Copy; l : Line) : boolean;
begin
  return exists w : Way do
    tags[c][w].valid & !tags[c][w].bad & tags[c][w].line = l
  endexists;
end;

function good_way(c : Copy; l : Line) : Way;
begin
  for w : Way do
    if tags[c][w].valid & !tags[c][w].bad & tags[c][w].line = l then
      return w;
    endif;
  endfor;
  return 0;
end;

function bad_way_of(c : Copy) : Way;
begin
  for w : Way do
    if tags[c][w].bad then
      return w;
    endif;
  endfor;
  return 0;
end;

function other_line(l : Line) : Line;
begin
  for m : Line do
    if m != l then
      return m;
    endif;
  endfor;
  return l;
end;

function line_missing(l : Line) : boolean;
begin
  return exists i : MissId do
    misses[i].used & !misses[i].draining & misses[i].line = l
  endexists;
end;

function reserved(w : Way) : boolean;
begin
  return exists i : MissId do
    misses[i].used & !misses[i].draining & misses[i].victim = w
  endexists;
end;

-- The replacement choice is left open, so any way the other miss has not
-- reserved can be the victim, a valid one included.
function pick_victim(choice : Way) : Way;
begin
  if reserved(choice) & FAULT != FAULT_VICTIM_RESERVED then
    return 1 - choice;
  endif;
  return choice;
end;

-- TAG WRITES
-- Every tag write marks the loads that have read the row, so that a miss
-- decided on the old row is not sent.
procedure mark_set_written();
begin
  if load.stage = 2 | load.stage = 3 then
    load.set_written := true;
  endif;
end;

-- A load that hit the way before it was invalidated replays, because a
-- store that lost its hit no longer writes that row.
procedure invalidate_way(w : Way);
begin
  if load.stage >= 2 & load.stage <= 4 & load.outcome = HIT & load.way = w then
    load.outcome := MISS;
    undefine load.way;
  endif;
  for c : Copy do
    tags[c][w].valid := false;
    tags[c][w].bad := false;
    undefine tags[c][w].line;
  endfor;
  mark_set_written();
end;

-- A parity repair drops every hit on the way, as a victim invalidation does.
procedure repair_way(w : Way);
begin
  invalidate_way(w);
  for p : Position do
    if queue[p].used & queue[p].hit & queue[p].way = w then
      queue[p].hit := false;
      undefine queue[p].way;
    endif;
  endfor;
  if lookup.stage >= 2 & lookup.outcome = HIT & lookup.way = w then
    lookup.outcome := MISS;
    undefine lookup.way;
  endif;
end;

procedure invalidate_victim(w : Way);
begin
  if FAULT != FAULT_NO_VICTIM_INVALIDATION then
    invalidate_way(w);
  endif;
  mark_set_written();

  if FAULT != FAULT_STORE_KEEPS_VICTIM then
    for p : Position do
      if queue[p].used & queue[p].hit & queue[p].way = w then
        queue[p].hit := false;
        undefine queue[p].way;
      endif;
    endfor;
  endif;

  if FAULT != FAULT_LOOKUP_KEEPS_VICTIM then
    if lookup.stage >= 2 & lookup.outcome = HIT & lookup.way = w then
      lookup.outcome := MISS;
      undefine lookup.way;
    endif;
  endif;
end;

procedure refill_tag_write(i : MissId);
var w : Way; l : Line; bad_elsewhere : boolean;
begin
  w := misses[i].victim;
  l := misses[i].line;

  -- row read-modify-write in all copies
  bad_elsewhere := tags[LOAD_COPY][1 - w].bad | tags[STORE_COPY][1 - w].bad;
  for c : Copy do
    tags[c][w].valid := true;
    tags[c][w].line := l;
    tags[c][w].bad := false;
    if bad_elsewhere then
      if FAULT = FAULT_REFILL_KEEPS_BAD_WAY then
        tags[c][1 - w].bad := false;
      else
        tags[c][1 - w].valid := false;
        tags[c][1 - w].bad := false;
        undefine tags[c][1 - w].line;
      endif;
    endif;
  endfor;
  if bad_elsewhere & FAULT != FAULT_REFILL_KEEPS_BAD_WAY then
    repair_way(1 - w);
  endif;
  mark_set_written();

  -- held stores on the line take the new way
  if FAULT != FAULT_REFILL_SKIPS_STORE then
    for p : Position do
      if queue[p].used & queue[p].address & queue[p].line = l then
        queue[p].hit := true;
        queue[p].way := w;
      endif;
    endfor;
  endif;
  if FAULT != FAULT_LOOKUP_MISSES_REFILL then
    if lookup.stage >= 2 & lookup.line = l then
      lookup.outcome := HIT;
      lookup.way := w;
    endif;
  endif;

  clear_miss(i);
end;

-- LOAD MERGE
-- Stage 6 reads the queue as it stands after edge 5. Each lane comes from the
-- youngest older entry that covers it, else from the bank row read in stage 4.
procedure merge_load();
var older : Count; s : Sqid; p : Position; replay : boolean;
    found : boolean; value : Value; youngest : Value;
begin
  older := distance(head, load.sqid);
  replay := load.outcome != HIT;

  for k : 0..1 do
    if k < older then
      p := slot(after(head, k));
      if !queue[p].address then
        replay := true;
      endif;
    endif;
  endfor;

  for b : Lane do
    found := false;
    for k : 0..1 do
      if k < older then
        p := slot(after(head, k));
        if queue[p].address & queue[p].line = load.line & queue[p].mask[b] then
          found := true;
          if queue[p].has_data then
            value := queue[p].data[b];
          else
            replay := true;
          endif;
        endif;
      endif;
    endfor;
    if !replay & !found then
      value := load.bank[b];
    endif;

    -- reference: youngest older store with its address, else memory
    if !replay then
      found := false;
      for k : 0..1 do
        if k < older then
          p := slot(after(head, k));
          if queue[p].line = load.line & queue[p].mask[b] then
            found := true;
            youngest := queue[p].data[b];
          endif;
        endif;
      endfor;
      if found & value != youngest then
        error "load lane differs from the youngest older store";
      endif;
      if !found & value != memory[load.line][b] then
        error "load lane differs from memory";
      endif;
    endif;
  endfor;
end;

-- WRITE PATH
-- The entry the write path may start: committed, not started, with every
-- older entry started.
function startable(p : Position) : boolean;
var s : Sqid; q : Position;
begin
  if !(queue[p].used & queue[p].write = WAITING & queue[p].address & queue[p].has_data) then
    return false;
  endif;
  for k : 0..1 do
    s := after(head, k);
    q := slot(s);
    if q = p then
      return distance(head, s) < distance(head, commit)
        & (!line_missing(queue[p].line) | FAULT = FAULT_STORE_DURING_MISS);
    endif;
    if queue[q].write = WAITING then
      return false;
    endif;
  endfor;
  return false;
end;

function older_merge_on_row(p : Position) : boolean;
var q : Position;
begin
  q := 1 - p;
  return queue[q].used & queue[q].write = MERGING & queue[q].hit
    & queue[p].hit & queue[q].way = queue[p].way;
end;

procedure hold_after_write(p : Position);
begin
  queue[p].write := WRITTEN;
  if FAULT = FAULT_RELEASE_AT_WRITE then
    queue[p].hold := 0;
  elsif FAULT = FAULT_SHORT_HOLD then
    queue[p].hold := 1;
  else
    queue[p].hold := HOLD;
  endif;
end;

-- One bank operation per cycle: a due merge write first, else the start of
-- the next entry. A partial store reads the row, and writes it two cycles
-- later, so the next entry can start in between.
procedure write_path(var started : boolean; var started_at : Position);
var done : boolean; partial : boolean;
begin
  done := false;
  started := false;
  for p : Position do
    if !done & queue[p].used & queue[p].write = MERGING & !queue[p].merge_wait then
      done := true;
      if queue[p].hit then
        for b : Lane do
          if queue[p].mask[b] then
            bank[queue[p].way][b] := queue[p].data[b];
          else
            bank[queue[p].way][b] := queue[p].merge[b];
          endif;
        endfor;
      endif;
      undefine queue[p].merge;
      undefine queue[p].merge_wait;
      hold_after_write(p);
    endif;
  endfor;

  for p : Position do
    if !done & startable(p) then
      partial := !(queue[p].mask[0] & queue[p].mask[1]);
      if !queue[p].hit
         | !older_merge_on_row(p)
         | (partial & FAULT = FAULT_PARTIAL_PAST_WRITE)
         | (!partial & FAULT = FAULT_FULL_PAST_PARTIAL) then
        done := true;

        -- store-through, accepted at once
        for b : Lane do
          if queue[p].mask[b] then
            memory[queue[p].line][b] := queue[p].data[b];
          endif;
        endfor;

        -- An entry without a way is held as well, because a younger load
        -- can have read the row before the way was invalidated.
        if !queue[p].hit then
          hold_after_write(p);
        elsif !partial then
          bank[queue[p].way] := queue[p].data;
          hold_after_write(p);
        else
          queue[p].merge := bank[queue[p].way];
          for b : Lane do
            if queue[p].mask[b] then
              undefine queue[p].merge[b];
            endif;
          endfor;
          queue[p].merge_wait := true;
          queue[p].write := MERGING;
          started := true;
          started_at := p;
        endif;
      endif;
    endif;
  endfor;
end;

-- ONE CYCLE
-- Work is done in the order that makes reads see the state at the start of
-- the cycle, then tag writes, then bank writes.
procedure cycle(beat : boolean; beat_id : MissId; victim : Way);
var w : Way; tag_port : boolean; bank_port : boolean; p : Position;
    i : MissId; free_id : boolean; started : boolean; started_at : Position;
begin
  -- stage 6 merge
  if load.stage = 6 then
    merge_load();
    clear_load();
  endif;

  -- stage 4 bank read
  bank_port := true;
  if load.stage = 4 then
    bank_port := false;
    if load.outcome = HIT then
      load.bank := bank[load.way];
    endif;
  endif;

  -- stage 2 tag reads
  if load.stage = 2 then
    load.outcome := outcome_of(LOAD_COPY, load.line);
    if load.outcome != MISS then
      load.way := way_of(LOAD_COPY, load.line);
    endif;
    load.set_written := false;
  endif;
  if lookup.stage = 2 then
    lookup.bad := exists w : Way do tags[STORE_COPY][w].bad endexists;
    if lookup.bad then
      lookup.bad_way := bad_way_of(STORE_COPY);
    else
      undefine lookup.bad_way;
    endif;
    if good_hit(STORE_COPY, lookup.line) then
      lookup.outcome := HIT;
      lookup.way := good_way(STORE_COPY, lookup.line);
    else
      lookup.outcome := MISS;
      undefine lookup.way;
    endif;
  endif;

  -- tag port: refill tag write, else load miss or parity repair, else store parity repair
  tag_port := true;
  for j : MissId do
    if tag_port & misses[j].used & misses[j].beats = 2 then
      tag_port := false;
      if misses[j].draining then
        clear_miss(j);
      else
        refill_tag_write(j);
      endif;
    endif;
  endfor;

  if load.stage = 3 & load.outcome = PARITY & tag_port then
    tag_port := false;
    repair_way(load.way);
  endif;

  if load.stage = 3 & load.outcome = MISS & tag_port
     & (!load.set_written | FAULT = FAULT_MISS_AFTER_TAG_WRITE)
     & (!line_missing(load.line) | FAULT = FAULT_DUPLICATE_MISS) then
    free_id := false;
    for j : MissId do
      if !free_id & !misses[j].used then
        free_id := true;
        i := j;
      endif;
    endfor;
    if free_id then
      tag_port := false;
      w := pick_victim(victim);
      misses[i].used := true;
      misses[i].draining := false;
      misses[i].line := load.line;
      misses[i].victim := w;
      misses[i].beats := 0;
      misses[i].refill := memory[load.line];
      invalidate_victim(w);
    endif;
  endif;

  -- A store that saw a bad way invalidates it in every copy, and keeps a hit
  -- on a good way. Without the tag port it reads the row again, because a
  -- miss taken while the line stays valid elsewhere would leave it stale.
  if lookup.stage = 3 & lookup.bad then
    if FAULT = FAULT_STORE_PARITY_MISS then
      if tag_port then
        tag_port := false;
        repair_way(lookup.bad_way);
      endif;
      lookup.outcome := MISS;
      undefine lookup.way;
      lookup.bad := false;
      undefine lookup.bad_way;
    elsif tag_port then
      tag_port := false;
      repair_way(lookup.bad_way);
      lookup.bad := false;
      undefine lookup.bad_way;
    else
      lookup.stage := 1;
    endif;
  endif;

  -- after stage 3 a load that did not hit only replays
  if load.stage = 3 then
    undefine load.set_written;
    if load.outcome != HIT then
      load.outcome := MISS;
      undefine load.way;
    endif;
  endif;

  -- store lookup stage 3 fills the entry
  if lookup.stage = 3 then
    p := lookup.position;
    queue[p].address := true;
    queue[p].line := lookup.line;
    queue[p].mask := lookup.mask;
    queue[p].hit := lookup.outcome = HIT;
    if lookup.outcome = HIT then
      queue[p].way := lookup.way;
    endif;
    trim_data(p);
    clear_lookup();
  endif;

  -- refill beat
  if beat then
    if !bank_port then
      error "beat offered while the bank is busy";
    endif;
    bank_port := false;
    if !misses[beat_id].draining then
      bank[misses[beat_id].victim][misses[beat_id].beats] :=
        misses[beat_id].refill[misses[beat_id].beats];
    endif;
    undefine misses[beat_id].refill[misses[beat_id].beats];
    misses[beat_id].beats := misses[beat_id].beats + 1;
  endif;

  -- write path
  -- A merge started in this cycle keeps its wait, so that its write comes two
  -- cycles after its read and a younger store can start in between.
  started := false;
  if bank_port & load.stage != 4 then
    write_path(started, started_at);
  endif;
  for q : Position do
    if queue[q].used & queue[q].write = MERGING & !(started & started_at = q) then
      queue[q].merge_wait := false;
    endif;
  endfor;

  -- release at the head, then count down the holds
  -- The queue is kept with its head at position 0, so a release moves the
  -- younger entry down. The wrap bit is left to the testbench.
  if head != commit & queue[0].write = WRITTEN & queue[0].hold = 0
     & !line_missing(queue[0].line) then
    queue[0] := queue[1];
    clear_entry(1);
    tail := tail - 1;
    commit := commit - 1;
    if load.stage > 0 then
      load.sqid := load.sqid - 1;
    endif;
    if lookup.stage > 0 then
      lookup.position := 0;
    endif;
  endif;
  for q : Position do
    if queue[q].used & queue[q].write = WRITTEN & queue[q].hold > 0 then
      queue[q].hold := queue[q].hold - 1;
    endif;
  endfor;

  -- advance the pipes
  if load.stage > 0 then
    load.stage := load.stage + 1;
  endif;
  if lookup.stage > 0 then
    lookup.stage := lookup.stage + 1;
  endif;

  -- rows of a way that no copy holds, no refill fills and no load still reads
  for v : Way do
    if !tags[LOAD_COPY][v].valid & !tags[STORE_COPY][v].valid & !reserved(v)
       & !(load.stage >= 3 & load.stage <= 4 & load.outcome = HIT & load.way = v) then
      undefine bank[v];
    endif;
  endfor;
end;

-- A beat is written only when no load that read the old tag of its way has
-- yet to read the bank.
function beat_allowed(i : MissId) : boolean;
begin
  if !(misses[i].used & misses[i].beats < 2) then
    return false;
  endif;
  if load.stage = 4 then
    return false;
  endif;
  if FAULT = FAULT_BEAT_PAST_OLD_TAG | misses[i].draining then
    return true;
  endif;
  return !(load.stage = 3 & load.outcome = HIT & load.way = misses[i].victim);
end;

-- RESET STATE
ruleset v : Value do
startstate "both resets"
begin
  for c : Copy do
    for w : Way do
      tags[c][w].valid := false;
      tags[c][w].bad := false;
      undefine tags[c][w].line;
    endfor;
  endfor;
  undefine bank;
  for l : Line do
    for b : Lane do
      memory[l][b] := v;
    endfor;
  endfor;
  for p : Position do
    clear_entry(p);
  endfor;
  head := 0;
  tail := 0;
  commit := 0;
  clear_load();
  clear_lookup();
  for i : MissId do
    clear_miss(i);
  endfor;
  upsets := UPSETS;
  loads_left := LOAD_BUDGET;
  lane_one := v;
end;
endruleset;

-- CYCLES
-- Each rule is one clock cycle with at most one input event from outside
-- and an optional refill beat. Stage 1 (address generation) holds nothing
-- that the queue or the tags read, so a request starts at its tag read.
-- The victim choice matters only in a cycle with a load in stage 3, so other
-- cycles take way 0, to avoid firing the same cycle twice.
ruleset beat : boolean; beat_id : MissId; victim : Way do

  rule "cycle"
    (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
  ==>
  begin
    cycle(beat, beat_id, victim);
  end;

  ruleset l : Line; older : Count do
    rule "cycle, load issued"
      (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
      & load.stage = 0 & older <= distance(head, tail)
      & (LOAD_BUDGET = 0 | loads_left > 0)
      & (LOAD_AGES | older = distance(head, tail))
      & distance(commit, tail) >= distance(after(head, older), tail)
    ==>
    begin
      cycle(beat, beat_id, victim);
      load.stage := 2;
      load.line := l;
      load.sqid := after(head, older);
      if LOAD_BUDGET > 0 then
        loads_left := loads_left - 1;
      endif;
    end;
  endruleset;

  rule "cycle, store dispatched"
    (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
    & distance(head, tail) < STORES
  ==>
  begin
    cycle(beat, beat_id, victim);
    clear_entry(slot(tail));
    queue[slot(tail)].used := true;
    tail := after(tail, 1);
  end;

  ruleset p : Position; l : Line; m0 : boolean; m1 : boolean do
    rule "cycle, store address issued"
      (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
      & (m0 | m1) & queue[p].used & !queue[p].address & lookup.stage = 0
    ==>
    begin
      cycle(beat, beat_id, victim);
      if queue[p].used then
        lookup.stage := 2;
        lookup.position := p;
        lookup.line := l;
        lookup.mask[0] := m0;
        lookup.mask[1] := m1;
      endif;
    end;
  endruleset;

  -- Lane 1 always carries one value, so only lane 0 tells data apart. A merge
  -- that loses lane 0 still shows, whichever lane the partial store writes.
  ruleset p : Position; v0 : Value; v1 : Value do
    rule "cycle, store data"
      (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
      & queue[p].used & !queue[p].has_data & v1 = lane_one
    ==>
    begin
      cycle(beat, beat_id, victim);
      if queue[p].used & !queue[p].has_data then
        queue[p].has_data := true;
        queue[p].data[0] := v0;
        queue[p].data[1] := v1;
        trim_data(p);
      endif;
    end;
  endruleset;

  -- Stores younger than the load in flight do not commit before it returns.
  ruleset n : 1..2 do
    rule "cycle, commit"
      (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
      & n <= distance(commit, tail)
      & (load.stage = 0 | distance(head, after(commit, n)) <= distance(head, load.sqid))
    ==>
    begin
      cycle(beat, beat_id, victim);
      commit := after(commit, n);
    end;
  endruleset;

  -- A flush before the load kills it, a flush after it keeps it.
  ruleset keep : Count; kill : boolean do
    rule "cycle, flush"
      (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
      & FLUSHES & keep <= distance(commit, tail)
      & (kill | load.stage > 0)
      & (load.stage = 0
         | (kill & distance(head, load.sqid) >= distance(head, after(commit, keep)))
         | (!kill & distance(head, load.sqid) <= distance(head, after(commit, keep))))
      & (kill | keep < distance(commit, tail))
    ==>
    var s : Sqid;
    begin
      cycle(beat, beat_id, victim);
      s := after(commit, keep);
      while s != tail do
        if lookup.stage > 0 & lookup.position = slot(s) then
          clear_lookup();
        endif;
        clear_entry(slot(s));
        s := after(s, 1);
      end;
      tail := after(commit, keep);
      if kill & load.stage > 0 then
        clear_load();
      endif;
    end;
  endruleset;

  ruleset c : Copy; w : Way; flip_valid : boolean; l : Line do
    rule "cycle, tag upset"
      (beat -> beat_allowed(beat_id)) & (beat | beat_id = 0) & (victim = 0 | load.stage = 3)
      & upsets > 0 & !tags[c][w].bad & (flip_valid | tags[c][w].valid)
    ==>
    begin
      cycle(beat, beat_id, victim);
      if !tags[c][w].bad & (flip_valid | tags[c][w].valid) then
        upsets := upsets - 1;
        tags[c][w].bad := true;
        if flip_valid then
          tags[c][w].valid := !tags[c][w].valid;
          if isundefined(tags[c][w].line) then
            tags[c][w].line := l;
          endif;
        else
          tags[c][w].line := other_line(tags[c][w].line);
        endif;
      endif;
    end;
  endruleset;

endruleset;

-- CHECKS
invariant "a line is in one way"
  forall c : Copy do
    !(tags[c][0].valid & tags[c][1].valid & !tags[c][0].bad & !tags[c][1].bad
      & tags[c][0].line = tags[c][1].line)
  endforall;

invariant "copies agree where parity is good"
  forall w : Way do
    (!tags[LOAD_COPY][w].bad & !tags[STORE_COPY][w].bad)
      -> (tags[LOAD_COPY][w].valid = tags[STORE_COPY][w].valid
          & (tags[LOAD_COPY][w].valid -> tags[LOAD_COPY][w].line = tags[STORE_COPY][w].line))
  endforall;

-- A valid way matches memory except for lanes an entry has sent through
-- and not yet merged into the bank.
invariant "the cache holds memory"
  forall w : Way do
    (tags[LOAD_COPY][w].valid & !tags[LOAD_COPY][w].bad) ->
      forall b : Lane do
        bank[w][b] = memory[tags[LOAD_COPY][w].line][b]
        | exists p : Position do
            queue[p].used & queue[p].write = MERGING & queue[p].line = tags[LOAD_COPY][w].line
            & queue[p].mask[b]
          endexists
      endforall
  endforall;

liveness "the store queue drains"
  head = tail & lookup.stage = 0;

liveness "every miss completes"
  forall i : MissId do !misses[i].used endforall;
