-- Makalu-L1D messages between core, bank and L2

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  REQUEST_DEPTH: 2;

type
  Line: scalarset(LINE_COUNT);
  SetIndex: 0..0;
  Way: 0..WAY_COUNT-1;
  Beat: 0..1;
  RequestSlot: 0..REQUEST_DEPTH-1;
  RequestCount: 0..REQUEST_DEPTH;
  -- each beat holds whether the copy carries the latest data
  LineData: array [Beat] of boolean;

  Mesi: enum { I, S, E, M };
  Kind: enum { LOAD, STORE };
  Fetch: enum { FETCH_NONE, FETCH_READ, FETCH_WRITE, FETCH_SENT };
  FillPhase: enum { FILL_IDLE, FILL_WAITING, FILL_EVICTING, FILL_MERGE_FIRST, FILL_OPEN };

  Entry: record
    tag: Line;
    state: Mesi;
    data: LineData;
  end;

  Request: record
    kind: Kind;
    line: Line;
    beat: Beat;
    changes: boolean;
    answered: boolean;
    miss: boolean;
    stale: boolean;
  end;

var
  -- core side
  requests: array [RequestSlot] of Request;
  request_count: RequestCount;
  fetch: array [Line] of Fetch;

  -- bank
  cache: array [SetIndex] of array [Way] of Entry;
  plru: array [SetIndex] of Way;
  fill_phase: FillPhase;
  fill_line: Line;
  fill_state: Mesi;
  fill_first: boolean;
  fill_way: Way;
  evict_line: Line;
  evict_data: LineData;
  evict_beat: Beat;

  -- L2
  l2_data: array [Line] of LineData;
  l2_owned: array [Line] of boolean;
  l2_sending: boolean;
  l2_line: Line;
  l2_state: Mesi;
  l2_beat: Beat;
  l2_partial: boolean;
  l2_partial_data: boolean;

  -- reference
  reset_used: boolean;
  fill_cut: boolean;

-- Sets never meet at this level, so three lines share one set to force evictions.
function SetOf(line: Line): SetIndex;
begin
  return 0;
end;

function HitWay(line: Line): Way;
begin
  for w: Way do
    if cache[SetOf(line)][w].state != I & cache[SetOf(line)][w].tag = line then
      return w;
    end;
  end;
  return 0;
end;

function Present(line: Line): boolean;
begin
  return exists w: Way do
    cache[SetOf(line)][w].state != I & cache[SetOf(line)][w].tag = line
  end;
end;

function Other(w: Way): Way;
begin
  return WAY_COUNT - 1 - w;
end;

procedure Touch(set: SetIndex; w: Way);
begin
  plru[set] := Other(w);
end;

procedure ClearSlot(i: RequestSlot);
begin
  undefine requests[i];
end;

procedure RemoveRequest(i: RequestSlot);
begin
  for j: RequestSlot do
    if j >= i & j < request_count - 1 then
      requests[j] := requests[j + 1];
    end;
  end;
  ClearSlot(request_count - 1);
  request_count := request_count - 1;
end;

procedure CoreMiss(kind: Kind; line: Line; stale: boolean);
begin
  -- A miss decided before a fill of the same line closed is replayed, not fetched again,
  -- because the line may already be in the bank and turn M before a second fill arrives.
  if !stale & fetch[line] = FETCH_NONE then
    if kind = LOAD then
      fetch[line] := FETCH_READ;
    else
      fetch[line] := FETCH_WRITE;
    end;
  end;
end;

procedure ResetBank();
begin
  for s: SetIndex do
    for w: Way do
      cache[s][w].state := I;
      undefine cache[s][w].tag;
      undefine cache[s][w].data;
    end;
    plru[s] := 0;
  end;

  for i: RequestSlot do
    ClearSlot(i);
  end;
  request_count := 0;

  fill_phase := FILL_IDLE;
  undefine fill_line;
  undefine fill_state;
  undefine fill_first;
  undefine fill_way;
  undefine evict_line;
  undefine evict_data;
  undefine evict_beat;
end;

startstate "reset"
  ResetBank();

  for line: Line do
    for b: Beat do
      l2_data[line][b] := true;
    end;
    l2_owned[line] := false;
    fetch[line] := FETCH_NONE;
  end;
  l2_sending := false;
  undefine l2_line;
  undefine l2_state;
  undefine l2_beat;
  l2_partial := false;
  undefine l2_partial_data;

  reset_used := false;
  fill_cut := false;
end;

-- Core requests

ruleset line: Line; b: Beat do
  rule "core load"
    request_count < REQUEST_DEPTH
  ==>
  begin
    requests[request_count].kind := LOAD;
    requests[request_count].line := line;
    requests[request_count].beat := b;
    requests[request_count].answered := false;
    requests[request_count].stale := false;
    request_count := request_count + 1;
  end;

  ruleset changes: boolean do
    rule "core store"
      request_count < REQUEST_DEPTH
    ==>
    begin
      requests[request_count].kind := STORE;
      requests[request_count].line := line;
      requests[request_count].beat := b;
      requests[request_count].changes := changes;
      requests[request_count].answered := false;
      requests[request_count].stale := false;
      request_count := request_count + 1;
    end;
  end;
end;

-- Bank decides the oldest request

ruleset i: RequestSlot do
  rule "bank decides request"
    i < request_count
    & !requests[i].answered
    & (i = 0 | requests[i - 1].answered)
    & (fill_phase = FILL_IDLE | fill_phase = FILL_WAITING)
  ==>
  var
    line: Line;
    set: SetIndex;
    w: Way;
    b: Beat;
    changes: boolean;
  begin
    line := requests[i].line;
    set := SetOf(line);
    requests[i].answered := true;
    b := requests[i].beat;
    if requests[i].kind = STORE then
      changes := requests[i].changes;
    end;
    undefine requests[i].beat;
    undefine requests[i].changes;

    if !Present(line) then
      requests[i].miss := true;
    else
      w := HitWay(line);
      if requests[i].kind = LOAD then
        requests[i].miss := false;
        assert cache[set][w].data[b] "load hit returns stale data";
        Touch(set, w);
      elsif cache[set][w].state = S then
        requests[i].miss := true;
      else
        assert cache[set][w].state = E | cache[set][w].state = M "store hit on a line not E or M";
        requests[i].miss := false;
        if changes then
          cache[set][w].state := M;
          l2_data[line][b] := false;
        end;
        Touch(set, w);
      end;
    end;
  end;
end;

-- Core takes responses, in order for each kind

ruleset i: RequestSlot do
  rule "core takes response"
    i < request_count
    & requests[i].answered
    & !(exists j: RequestSlot do j < i & requests[j].kind = requests[i].kind end)
  ==>
  begin
    if requests[i].miss then
      CoreMiss(requests[i].kind, requests[i].line, requests[i].stale);
    end;
    RemoveRequest(i);
  end;
end;

-- L2 sends a fill only for a fetch

ruleset line: Line; state: Mesi do
  rule "L2 starts fill"
    !l2_sending
    & (fetch[line] = FETCH_READ | fetch[line] = FETCH_WRITE)
    & (state = E | state = M | (state = S & fetch[line] = FETCH_READ))
  ==>
  begin
    l2_sending := true;
    l2_line := line;
    l2_state := state;
    l2_beat := 0;
    fetch[line] := FETCH_SENT;
    if state != S then
      l2_owned[line] := true;
    end;
  end;
end;

rule "bank takes first fill beat"
  l2_sending & l2_beat = 0 & fill_phase = FILL_IDLE
==>
begin
  fill_phase := FILL_WAITING;
  fill_line := l2_line;
  fill_state := l2_state;
  fill_first := l2_data[l2_line][0];
  l2_beat := 1;
end;

rule "bank drops orphan fill beat"
  l2_sending & l2_beat = 1 & fill_phase = FILL_IDLE
==>
begin
  assert fill_cut "last fill beat with no fill open";
  fill_cut := false;
  fetch[l2_line] := FETCH_NONE;
  l2_sending := false;
  undefine l2_line;
  undefine l2_state;
  undefine l2_beat;
end;

rule "bank grants fill"
  fill_phase = FILL_WAITING
==>
var
  set: SetIndex;
  w: Way;
begin
  set := SetOf(fill_line);

  if Present(fill_line) then
    w := HitWay(fill_line);
    assert cache[set][w].state != M "fill for a line the bank holds in M";
  elsif exists v: Way do cache[set][v].state = I end then
    w := WAY_COUNT - 1;
    for v: Way do
      if cache[set][v].state = I & v < w then
        w := v;
      end;
    end;
  else
    w := plru[set];
  end;

  fill_way := w;
  if cache[set][w].state = M then
    evict_line := cache[set][w].tag;
    evict_data := cache[set][w].data;
    evict_beat := 0;
    fill_phase := FILL_EVICTING;
  else
    fill_phase := FILL_MERGE_FIRST;
  end;
  cache[set][w].state := I;
  undefine cache[set][w].tag;
  undefine cache[set][w].data;
end;

rule "L2 takes eviction beat"
  fill_phase = FILL_EVICTING
==>
begin
  assert l2_owned[evict_line] "eviction of a line the L2 did not give E or M";
  if evict_beat = 0 then
    assert !l2_partial "first eviction beat while a line is partly received";
    l2_partial := true;
    l2_partial_data := evict_data[0];
    evict_beat := 1;
  else
    assert l2_partial "last eviction beat with no first";
    l2_data[evict_line][0] := l2_partial_data;
    l2_data[evict_line][1] := evict_data[1];
    l2_owned[evict_line] := false;
    l2_partial := false;
    undefine l2_partial_data;
    fill_phase := FILL_MERGE_FIRST;
    undefine evict_line;
    undefine evict_data;
    undefine evict_beat;
  end;
end;

rule "bank merges first fill beat"
  fill_phase = FILL_MERGE_FIRST
==>
begin
  cache[SetOf(fill_line)][fill_way].data[0] := fill_first;
  undefine fill_first;
  fill_phase := FILL_OPEN;
end;

rule "bank takes and merges last fill beat"
  l2_sending & l2_beat = 1 & fill_phase = FILL_OPEN
==>
var
  set: SetIndex;
begin
  set := SetOf(fill_line);
  cache[set][fill_way].data[1] := l2_data[l2_line][1];
  cache[set][fill_way].tag := fill_line;
  cache[set][fill_way].state := fill_state;
  assert cache[set][fill_way].data[0] & cache[set][fill_way].data[1] "fill brings stale data";
  Touch(set, fill_way);
  fetch[fill_line] := FETCH_NONE;

  for i: RequestSlot do
    if i < request_count & requests[i].line = fill_line then
      requests[i].stale := true;
    end;
  end;

  l2_sending := false;
  undefine l2_line;
  undefine l2_state;
  undefine l2_beat;
  fill_phase := FILL_IDLE;
  undefine fill_line;
  undefine fill_state;
  undefine fill_way;
end;

-- Bank reset alone

-- A reset from the start state changes nothing but the flag, so every trace without a reset
-- is also checked with no reset left, and the liveness property cannot lean on one.
rule "bank reset"
  !reset_used
==>
begin
  reset_used := true;
  if l2_sending & l2_beat = 1 then
    fill_cut := true;
  end;
  ResetBank();

  -- modified lines in the bank are lost, and the L2 drops a partial eviction
  l2_partial := false;
  undefine l2_partial_data;
  for line: Line do
    for b: Beat do
      l2_data[line][b] := true;
    end;
  end;
end;

-- Ownership and data

invariant "no line held twice"
  forall s: SetIndex do forall w: Way do forall v: Way do
    (w != v & cache[s][w].state != I & cache[s][v].state != I) -> cache[s][w].tag != cache[s][v].tag
  end end end;

invariant "valid copies hold the latest data"
  forall s: SetIndex do forall w: Way do
    cache[s][w].state != I -> (cache[s][w].data[0] & cache[s][w].data[1])
  end end;

invariant "L2 stale only while the bank holds M"
  forall line: Line do
    !(l2_data[line][0] & l2_data[line][1]) ->
      ((Present(line) & cache[SetOf(line)][HitWay(line)].state = M)
       | (fill_phase = FILL_EVICTING & evict_line = line & evict_data[0] & evict_data[1]))
  end;

liveness "every request and fill completes"
  request_count = 0 & fill_phase = FILL_IDLE & !l2_sending
  & forall line: Line do fetch[line] = FETCH_NONE end;
