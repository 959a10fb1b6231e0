-- CONSTANTS
const
  FAULT : 0;                      -- 0 for the design, else the fault to show

  FAULT_MISS_PAST_STORE : 1;      -- miss request sent past a store-through in flight
  FAULT_STORE_DURING_MISS : 2;    -- store taken while its line has a miss outstanding
  FAULT_RESET_FREES_IDS : 3;      -- core reset frees outstanding ids
  FAULT_RESET_FREES_REQUEST : 4;  -- core reset frees the id of an unaccepted request
  FAULT_RESET_DROPS_STORE : 5;    -- core reset drops an unaccepted store-through
  FAULT_DRAIN_KEEPS_ID : 6;       -- a draining id is not freed by its last beat

-- TYPES
type
  LineId : 0..1;
  ByteId : 0..1;
  Value : 0..1;
  MissId : 0..1;
  LineData : array [ByteId] of Value;
  ByteMask : array [ByteId] of boolean;

  TagState : enum { TAG_INVALID, TAG_FILLING, TAG_VALID };
  CacheLine : record
    state : TagState;
    id : MissId;                  -- id filling the line
    data : LineData;
  end;

  IdState : enum { ID_FREE, ID_REQUESTED, ID_OUTSTANDING };
  MissEntry : record
    state : IdState;
    draining : boolean;
    line : LineId;
    beat : ByteId;                -- next beat expected
  end;

  MissRequest : record
    valid : boolean;
    id : MissId;
    line : LineId;
  end;

  StoreThrough : record
    valid : boolean;
    line : LineId;
    mask : ByteMask;
    data : LineData;
  end;

  RefillBeat : record
    valid : boolean;
    id : MissId;
    beat : ByteId;
    data : Value;
  end;

  L2Service : record
    busy : boolean;
    line : LineId;
    data : LineData;              -- line as it stood when the request was accepted
    beat : ByteId;                -- next beat to send
  end;

-- STATE
var
  cache : array [LineId] of CacheLine;
  misses : array [MissId] of MissEntry;
  request : MissRequest;
  store_through : StoreThrough;
  refill : RefillBeat;
  l2_memory : array [LineId] of LineData;
  l2_service : array [MissId] of L2Service;
  expected : array [LineId] of LineData;     -- every store taken so far

-- CLEARING
procedure free_miss(i : MissId);
begin
  misses[i].state := ID_FREE;
  misses[i].draining := false;
  undefine misses[i].line;
  undefine misses[i].beat;
end;

procedure clear_request();
begin
  request.valid := false;
  undefine request.id;
  undefine request.line;
end;

procedure clear_store_through();
begin
  store_through.valid := false;
  undefine store_through.line;
  undefine store_through.mask;
  undefine store_through.data;
end;

procedure clear_refill();
begin
  refill.valid := false;
  undefine refill.id;
  undefine refill.beat;
  undefine refill.data;
end;

procedure invalidate_line(l : LineId);
begin
  cache[l].state := TAG_INVALID;
  undefine cache[l].id;
  undefine cache[l].data;
end;

-- RESET STATE
startstate "both resets"
begin
  for l : LineId do
    invalidate_line(l);
    for b : ByteId do
      l2_memory[l][b] := 0;
      expected[l][b] := 0;
    endfor;
  endfor;
  for i : MissId do
    free_miss(i);
    l2_service[i].busy := false;
    undefine l2_service[i].line;
    undefine l2_service[i].data;
    undefine l2_service[i].beat;
  endfor;
  clear_request();
  clear_store_through();
  clear_refill();
end;

-- LSU WRITE PATH
ruleset l : LineId; m0 : boolean; m1 : boolean; v0 : Value; v1 : Value do
  rule "write path takes a store"
    (m0 | m1)
    & (m0 | v0 = 0) & (m1 | v1 = 0)
    & !store_through.valid
    & (cache[l].state != TAG_FILLING | FAULT = FAULT_STORE_DURING_MISS)
  ==>
  begin
    store_through.valid := true;
    store_through.line := l;
    store_through.mask[0] := m0;
    store_through.mask[1] := m1;
    if m0 then
      store_through.data[0] := v0;
      expected[l][0] := v0;
      if cache[l].state = TAG_VALID then
        cache[l].data[0] := v0;
      endif;
    endif;
    if m1 then
      store_through.data[1] := v1;
      expected[l][1] := v1;
      if cache[l].state = TAG_VALID then
        cache[l].data[1] := v1;
      endif;
    endif;
  end;
endruleset;

-- LSU MISS
ruleset l : LineId; i : MissId do
  rule "load miss sends a miss request"
    cache[l].state = TAG_INVALID
    & misses[i].state = ID_FREE & !misses[i].draining
    & !request.valid
    & !(store_through.valid & store_through.line = l & FAULT != FAULT_MISS_PAST_STORE)
  ==>
  begin
    misses[i].state := ID_REQUESTED;
    misses[i].line := l;
    misses[i].beat := 0;
    cache[l].state := TAG_FILLING;
    cache[l].id := i;
    request.valid := true;
    request.id := i;
    request.line := l;
  end;
endruleset;

-- Another line of the set takes this way as its victim.
ruleset l : LineId do
  rule "victim invalidation"
    cache[l].state = TAG_VALID
  ==>
  begin
    invalidate_line(l);
  end;
endruleset;

-- LSU REFILL
rule "LSU accepts a refill beat"
  refill.valid
==>
var i : MissId; l : LineId;
begin
  i := refill.id;
  if misses[i].state != ID_OUTSTANDING then
    error "refill beat for an id with no accepted miss request";
  endif;
  if refill.beat != misses[i].beat then
    error "refill beats out of order";
  endif;

  if misses[i].draining then
    if refill.beat = 1 then
      if FAULT = FAULT_DRAIN_KEEPS_ID then
        misses[i].beat := 0;
      else
        free_miss(i);
      endif;
    else
      misses[i].beat := 1;
    endif;
  else
    l := misses[i].line;
    if cache[l].state != TAG_FILLING | cache[l].id != i then
      error "refill beat for a line that is not being filled";
    endif;
    cache[l].data[refill.beat] := refill.data;
    if refill.beat = 1 then
      cache[l].state := TAG_VALID;
      undefine cache[l].id;
      free_miss(i);
    else
      misses[i].beat := 1;
    endif;
  endif;

  clear_refill();
end;

-- CORE RESET
-- The walk that follows clears every tag. Issue is rejected during it, so it
-- takes effect in one step here.
rule "core reset alone"
  true
==>
begin
  for l : LineId do
    invalidate_line(l);
  endfor;
  for i : MissId do
    if misses[i].state = ID_OUTSTANDING then
      if FAULT = FAULT_RESET_FREES_IDS then
        free_miss(i);
      else
        misses[i].draining := true;
      endif;
    elsif misses[i].state = ID_REQUESTED then
      if FAULT = FAULT_RESET_FREES_REQUEST then
        free_miss(i);
      else
        misses[i].draining := true;
      endif;
    endif;
  endfor;
  if FAULT = FAULT_RESET_DROPS_STORE then
    clear_store_through();
  endif;
end;

-- L2 SIDE
rule "L2 accepts the miss request"
  request.valid
==>
var i : MissId;
begin
  i := request.id;
  if l2_service[i].busy then
    error "miss request for an id still being served";
  endif;
  l2_service[i].busy := true;
  l2_service[i].line := request.line;
  l2_service[i].data := l2_memory[request.line];
  l2_service[i].beat := 0;
  if misses[i].state = ID_REQUESTED then
    misses[i].state := ID_OUTSTANDING;
  endif;
  clear_request();
end;

rule "L2 accepts the store-through"
  store_through.valid
==>
begin
  for b : ByteId do
    if store_through.mask[b] then
      l2_memory[store_through.line][b] := store_through.data[b];
    endif;
  endfor;
  clear_store_through();
end;

ruleset i : MissId do
  rule "L2 sends a refill beat"
    l2_service[i].busy & !refill.valid
  ==>
  begin
    refill.valid := true;
    refill.id := i;
    refill.beat := l2_service[i].beat;
    refill.data := l2_service[i].data[l2_service[i].beat];
    if l2_service[i].beat = 1 then
      l2_service[i].busy := false;
      undefine l2_service[i].line;
      undefine l2_service[i].data;
      undefine l2_service[i].beat;
    else
      l2_service[i].beat := 1;
    endif;
  end;
endruleset;

-- CHECKS
invariant "a valid line holds every store taken"
  forall l : LineId do
    cache[l].state = TAG_VALID ->
      forall b : ByteId do cache[l].data[b] = expected[l][b] endforall
  endforall;

invariant "the L2 lags only by the store-through in flight"
  forall l : LineId do
    forall b : ByteId do
      l2_memory[l][b] = expected[l][b]
      | (store_through.valid & store_through.line = l & store_through.mask[b])
    endforall
  endforall;

invariant "one line per miss id"
  forall i : MissId do
    forall j : MissId do
      (i != j & misses[i].state != ID_FREE & misses[j].state != ID_FREE
       & !misses[i].draining & !misses[j].draining)
        -> misses[i].line != misses[j].line
    endforall
  endforall;

liveness "every miss id frees"
  forall i : MissId do
    misses[i].state = ID_FREE & !misses[i].draining
  endforall;
