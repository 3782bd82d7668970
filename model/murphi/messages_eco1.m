-- Makalu-L1D ECO 1: messages of the final drop with the store-miss merging disable

const
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  -- one request at a time, or the run exceeds five minutes
  REQUEST_DEPTH: 1;
  -- both are off in make model to stay within five minutes
  RESET_ALLOWED: false;
  EMPTY_STORES: false;
  -- reg_rst_n alone, once
  REGISTER_RESET_ALLOWED: true;
  -- the released rule: the bank copies CTRL[3] only between requests with no fill
  -- waiting or open, so a copy left over from a fill races the next decision
  COPY_WHEN_IDLE: false;

type
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  Beat: 0..1;
  RequestSlot: 0..REQUEST_DEPTH-1;
  RequestCount: 0..REQUEST_DEPTH;
  -- each beat holds whether the copy carries the latest data
  LineData: array [Beat] of boolean;

  Mesi: enum { I, S, E, M };
  Kind: enum { LOAD, STORE, STORE_EMPTY };
  Fetch: enum { FETCH_NONE, FETCH_READ, FETCH_OWN };
  FetchCover: enum { COVER_NONE, COVER_PENDING, COVER_DONE };
  FillPhase: enum { FILL_IDLE, FILL_WAITING, FILL_EVICTING, FILL_MERGE_FIRST, FILL_OPEN };
  FillMode: enum { MODE_PLACE, MODE_HELD, MODE_DROP };

  Entry: record
    tag: Line;
    state: Mesi;
    data: LineData;
  end;

  Request: record
    kind: Kind;
    line: Line;
    beat: Beat;
    answered: boolean;
    miss: boolean;
    stale: boolean;
    performed: boolean;
  end;

var
  -- core side
  requests: array [RequestSlot] of Request;
  request_count: RequestCount;
  fetch: array [Line] of Fetch;
  own_needed: array [Line] of boolean;
  own_cover: array [Line] of FetchCover;
  core_replays: boolean;
  write_pending: boolean;

  -- register block and bank
  merge_disable: boolean;
  merge_off: boolean;
  cache: array [Way] of Entry;
  plru: Way;
  held_open: boolean;
  held_line: Line;
  held_way: Way;
  held_valid: array [Beat] of boolean;
  opening: boolean;
  fill_phase: FillPhase;
  fill_mode: FillMode;
  fill_line: Line;
  fill_state: Mesi;
  fill_first: boolean;
  fill_way: Way;
  fill_stale: boolean;
  evicting: boolean;
  evict_line: Line;
  evict_data: LineData;
  evict_beat: Beat;

  -- L2
  l2_data: array [Line] of LineData;
  l2_read: array [Line] of LineData;
  l2_sending: boolean;
  l2_line: Line;
  l2_last: boolean;
  l2_partial: boolean;

  -- reference
  reset_used: boolean;
  register_reset_used: boolean;
  fill_cut: boolean;

function HitWay(line: Line): Way;
begin
  for w: Way do
    if cache[w].state != I & cache[w].tag = line then
      return w;
    end;
  end;
  return 0;
end;

function Present(line: Line): boolean;
begin
  return exists w: Way do cache[w].state != I & cache[w].tag = line end;
end;

function Owned(line: Line): boolean;
begin
  return Present(line) & (cache[HitWay(line)].state = E | cache[HitWay(line)].state = M);
end;

function IsHeld(line: Line): boolean;
begin
  return held_open & held_line = line;
end;

function HeldWay(w: Way): boolean;
begin
  return held_open & held_way = w;
end;

function Other(w: Way): Way;
begin
  return WAY_COUNT - 1 - w;
end;

-- way for a new line: lowest invalid way not held, else first pseudo-LRU way not held
function FreeWay(): Way;
begin
  for w: Way do
    if cache[w].state = I & !HeldWay(w) then
      return w;
    end;
  end;
  if HeldWay(plru) then
    return Other(plru);
  end;
  return plru;
end;

function CanOpen(): boolean;
begin
  return !held_open;
end;

procedure Touch(w: Way);
begin
  plru := Other(w);
end;

procedure RemoveRequest(i: RequestSlot);
begin
  for j: RequestSlot do
    if j >= i & j < request_count - 1 then
      requests[j] := requests[j + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- A store that changes a beat leaves every other copy of it behind.
procedure StoreChanges(line: Line; b: Beat);
begin
  l2_data[line][b] := false;
  if fetch[line] != FETCH_NONE & !(l2_sending & l2_line = line) then
    l2_read[line][b] := false;
  end;
  if l2_sending & l2_line = line & b = 1 then
    l2_last := false;
  end;
  if fill_phase = FILL_WAITING & fill_line = line & b = 0 then
    fill_first := false;
  end;
end;

procedure ClearFill();
begin
  fill_phase := FILL_IDLE;
  undefine fill_mode;
  undefine fill_line;
  undefine fill_state;
  undefine fill_first;
  undefine fill_way;
  undefine fill_stale;
end;

procedure StartEviction(w: Way);
begin
  evicting := true;
  evict_line := cache[w].tag;
  evict_data := cache[w].data;
  evict_beat := 0;
end;

procedure ClearWay(w: Way);
begin
  cache[w].state := I;
  undefine cache[w].tag;
  undefine cache[w].data;
end;

procedure CloseHeld();
begin
  held_open := false;
  undefine held_line;
  undefine held_way;
  undefine held_valid;
end;

procedure ResetBank();
begin
  for w: Way do
    ClearWay(w);
  end;
  plru := 0;
  CloseHeld();
  opening := false;

  for i: RequestSlot do
    undefine requests[i];
  end;
  request_count := 0;

  ClearFill();
  evicting := false;
  undefine evict_line;
  undefine evict_data;
  undefine evict_beat;
end;

ruleset off: boolean do
startstate "reset"
  ResetBank();
  merge_disable := off;
  merge_off := off;
  core_replays := off;
  write_pending := false;

  for line: Line do
    for b: Beat do
      l2_data[line][b] := true;
    end;
    undefine l2_read[line];
    fetch[line] := FETCH_NONE;
    own_needed[line] := false;
    own_cover[line] := COVER_NONE;
  end;
  l2_sending := false;
  undefine l2_line;
  undefine l2_last;
  l2_partial := false;

  reset_used := false;
  register_reset_used := false;
  fill_cut := false;
end;
end;

-- Core requests

-- Stores write beat 0 only, so a held line always has beat 1 to take from its fill.

ruleset line: Line; b: Beat; kind: Kind do
  rule "core request"
    request_count < REQUEST_DEPTH & (kind != STORE_EMPTY | EMPTY_STORES)
    & (kind = LOAD | (b = 0 & !write_pending))
  ==>
  begin
    requests[request_count].kind := kind;
    requests[request_count].line := line;
    requests[request_count].beat := b;
    requests[request_count].answered := false;
    if kind = LOAD then
      requests[request_count].stale := false;
    end;
    request_count := request_count + 1;
  end;
end;

-- Bank decides the oldest request

function Waits(i: RequestSlot): boolean;
var
  line: Line;
begin
  line := requests[i].line;
  return requests[i].kind = STORE & !Owned(line) & !IsHeld(line) & !CanOpen() & !merge_off;
end;

ruleset i: RequestSlot do
  rule "bank decides request"
    i < request_count
    & !requests[i].answered
    & (i = 0 | requests[i - 1].answered)
    & (fill_phase = FILL_IDLE | fill_phase = FILL_WAITING)
    & !opening
    & !Waits(i)
  ==>
  var
    line: Line;
    w: Way;
    b: Beat;
  begin
    line := requests[i].line;
    b := requests[i].beat;

    if requests[i].kind = LOAD then
      if Present(line) then
        w := HitWay(line);
        assert cache[w].data[b] "load hit returns stale data";
        requests[i].miss := false;
        Touch(w);
      elsif IsHeld(line) & held_valid[b] then
        assert cache[held_way].data[b] "load of a held line returns stale data";
        requests[i].miss := false;
        Touch(held_way);
      else
        requests[i].miss := true;
      end;
      requests[i].answered := true;
      undefine requests[i].beat;
      if !requests[i].miss then
        undefine requests[i].line;
        undefine requests[i].stale;
      end;

    elsif Owned(line) then
      w := HitWay(line);
      requests[i].miss := false;
      if requests[i].kind = STORE then
        cache[w].state := M;
        StoreChanges(line, b);
      end;
      Touch(w);
      requests[i].answered := true;
      undefine requests[i].beat;

    elsif merge_off then
      -- answered as in the base revision, a held line included: no write, no touch
      requests[i].miss := true;
      requests[i].performed := false;
      requests[i].answered := true;
      undefine requests[i].beat;

    elsif IsHeld(line) then
      requests[i].miss := true;
      requests[i].performed := true;
      if requests[i].kind = STORE then
        held_valid[b] := true;
        cache[held_way].data[b] := true;
        StoreChanges(line, b);
      end;
      Touch(held_way);
      requests[i].answered := true;
      undefine requests[i].beat;

    elsif requests[i].kind = STORE_EMPTY then
      requests[i].miss := true;
      requests[i].performed := true;
      requests[i].answered := true;
      undefine requests[i].beat;

    else
      -- open a record: own S copy, else free way, else victim (sent first if M)
      if Present(line) then
        w := HitWay(line);
      else
        w := FreeWay();
      end;
      if cache[w].state = M then
        assert !evicting "second eviction while one is in flight";
        StartEviction(w);
        if fill_phase = FILL_WAITING & fill_line = evict_line then
          fill_stale := true;
        end;
      end;
      ClearWay(w);
      held_open := true;
      held_line := line;
      held_way := w;
      for v: Beat do
        held_valid[v] := false;
      end;
      opening := true;
    end;
  end;
end;

-- The opening store merges once its victim has left.
rule "bank merges opening store"
  opening & !evicting
==>
var
  i: RequestSlot;
  b: Beat;
begin
  i := 0;
  for j: RequestSlot do
    if j < request_count & !requests[j].answered & (j = 0 | requests[j - 1].answered) then
      i := j;
    end;
  end;
  assert requests[i].kind = STORE & IsHeld(requests[i].line) "opening store lost";
  b := requests[i].beat;
  held_valid[b] := true;
  cache[held_way].data[b] := true;
  StoreChanges(held_line, b);
  Touch(held_way);
  requests[i].miss := true;
  requests[i].performed := true;
  requests[i].answered := true;
  undefine requests[i].beat;
  opening := false;

  -- the copy was held from the decision to the merge
  if !COPY_WHEN_IDLE then
    merge_off := merge_disable;
  end;
end;

-- Core takes responses, in order for each kind

ruleset i: RequestSlot do
  rule "core takes response"
    i < request_count
    & requests[i].answered
    & !(exists j: RequestSlot do j < i & requests[j].kind = requests[i].kind end)
    & !(requests[i].kind != LOAD
        & exists j: RequestSlot do j < i & requests[j].kind != LOAD end)
  ==>
  var
    line: Line;
  begin
    if requests[i].miss then
      line := requests[i].line;
    end;
    if requests[i].kind = LOAD then
      -- a miss decided before a fill of its line closed is replayed, not fetched again
      if requests[i].miss then
        if !requests[i].stale & fetch[line] = FETCH_NONE then
          fetch[line] := FETCH_READ;
          l2_read[line] := l2_data[line];
        end;
      end;
    elsif requests[i].miss then
      -- a core that replays issues the store again later, as a new request
      if !core_replays then
        assert requests[i].performed "store taken as performed was not performed";
      end;
      own_needed[line] := true;
      if fetch[line] != FETCH_NONE then
        own_cover[line] := COVER_PENDING;
      else
        own_cover[line] := COVER_NONE;
      end;
    end;
    RemoveRequest(i);
  end;
end;

-- Core fetch with ownership after a store response with st_miss = 1

ruleset line: Line do
  rule "core fetches with ownership"
    own_needed[line] & fetch[line] = FETCH_NONE
  ==>
  begin
    fetch[line] := FETCH_OWN;
    l2_read[line] := l2_data[line];
    own_needed[line] := false;
    own_cover[line] := COVER_NONE;
  end;

  rule "core leaves the ownership fetch out"
    own_needed[line] & own_cover[line] = COVER_DONE
  ==>
  begin
    own_needed[line] := false;
    own_cover[line] := COVER_NONE;
  end;
end;

-- Switching: stores stopped and answered, CTRL[3] written, the core switched at the
-- write response. Loads, fetches, fills and held lines carry on throughout.

ruleset value: boolean do
  rule "software writes CTRL[3]"
    !write_pending
    & !(exists i: RequestSlot do i < request_count & requests[i].kind != LOAD end)
  ==>
  begin
    merge_disable := value;
    write_pending := true;
    assert !opening "store opening with no store outstanding";
    if !COPY_WHEN_IDLE | fill_phase = FILL_IDLE then
      merge_off := value;
    end;
  end;
end;

rule "core switches at the write response"
  write_pending
==>
begin
  core_replays := merge_disable;
  write_pending := false;
end;

rule "bank copies CTRL[3] between requests"
  COPY_WHEN_IDLE & merge_off != merge_disable & fill_phase = FILL_IDLE & !opening
==>
begin
  merge_off := merge_disable;
end;

-- reg_rst_n alone returns CTRL[3] to 0 and leaves the core as it was
rule "register reset"
  REGISTER_RESET_ALLOWED & !register_reset_used & !write_pending
==>
begin
  register_reset_used := true;
  merge_disable := false;
  if !opening & (!COPY_WHEN_IDLE | fill_phase = FILL_IDLE) then
    merge_off := false;
  end;
end;

-- L2 answers a fetch from the copy it read when it took it. Beat 0 is taken at once,
-- because the fill register is empty whenever the link can carry a beat 0.

ruleset line: Line; state: Mesi do
  rule "L2 sends first fill beat"
    !l2_sending & fill_phase = FILL_IDLE
    & fetch[line] != FETCH_NONE
    & (state = E | (state = S & fetch[line] = FETCH_READ))
  ==>
  begin
    l2_sending := true;
    l2_line := line;
    l2_last := l2_read[line][1];

    fill_phase := FILL_WAITING;
    fill_line := line;
    fill_state := state;
    fill_first := l2_read[line][0];
    fill_stale := evicting & evict_line = line;
    undefine l2_read[line];
  end;
end;

rule "bank drops orphan fill beat"
  l2_sending & fill_phase = FILL_IDLE
==>
begin
  assert fill_cut "last fill beat with no fill open";
  fill_cut := false;
  fetch[l2_line] := FETCH_NONE;
  l2_sending := false;
  undefine l2_line;
  undefine l2_last;
end;

rule "bank grants fill"
  fill_phase = FILL_WAITING & !opening
==>
var
  w: Way;
begin
  if fill_stale then
    fill_mode := MODE_DROP;
    fill_phase := FILL_OPEN;
  elsif IsHeld(fill_line) then
    fill_way := held_way;
    if fill_state = S then
      fill_mode := MODE_DROP;
      fill_phase := FILL_OPEN;
    else
      fill_mode := MODE_HELD;
      fill_phase := FILL_MERGE_FIRST;
    end;
  elsif Present(fill_line) & cache[HitWay(fill_line)].state = S then
    fill_way := HitWay(fill_line);
    fill_mode := MODE_PLACE;
    fill_phase := FILL_MERGE_FIRST;
    ClearWay(fill_way);
  elsif Present(fill_line) then
    fill_way := HitWay(fill_line);
    assert cache[fill_way].state != M | fetch[fill_line] = FETCH_OWN
      "fill for a line the bank holds in M";
    fill_mode := MODE_DROP;
    fill_phase := FILL_OPEN;
  else
    w := FreeWay();
    fill_way := w;
    fill_mode := MODE_PLACE;
    if cache[w].state = M then
      assert !evicting "second eviction while one is in flight";
      StartEviction(w);
      fill_phase := FILL_EVICTING;
    else
      fill_phase := FILL_MERGE_FIRST;
    end;
    ClearWay(w);
  end;
end;

rule "L2 takes eviction beat"
  evicting
==>
begin
  if evict_beat = 0 then
    assert !l2_partial "first eviction beat while a line is partly received";
    l2_partial := true;
    evict_beat := 1;
  else
    assert l2_partial "last eviction beat with no first";
    l2_data[evict_line] := evict_data;
    -- a fill read earlier and not yet offered carries the evicted bytes
    if fetch[evict_line] != FETCH_NONE & !(l2_sending & l2_line = evict_line) then
      l2_read[evict_line] := evict_data;
    end;
    l2_partial := false;
    evicting := false;
    undefine evict_line;
    undefine evict_data;
    undefine evict_beat;
    if fill_phase = FILL_EVICTING then
      fill_phase := FILL_MERGE_FIRST;
    end;
  end;
end;

rule "bank merges first fill beat"
  fill_phase = FILL_MERGE_FIRST
==>
begin
  if fill_mode = MODE_PLACE | !held_valid[0] then
    cache[fill_way].data[0] := fill_first;
  end;
  undefine fill_first;
  fill_phase := FILL_OPEN;
end;

rule "bank takes last fill beat"
  l2_sending & fill_phase = FILL_OPEN
==>
var
  line: Line;
begin
  line := fill_line;
  if fill_mode = MODE_PLACE then
    cache[fill_way].data[1] := l2_last;
    cache[fill_way].tag := line;
    cache[fill_way].state := fill_state;
    assert cache[fill_way].data[0] & cache[fill_way].data[1] "fill brings stale data";
    Touch(fill_way);
  elsif fill_mode = MODE_HELD then
    if !held_valid[1] then
      cache[fill_way].data[1] := l2_last;
    end;
    cache[fill_way].tag := line;
    cache[fill_way].state := M;
    CloseHeld();
    assert cache[fill_way].data[0] & cache[fill_way].data[1] "held line closed with stale data";
    Touch(fill_way);
  elsif !fill_stale then
    Touch(fill_way);
  end;

  -- the core's side of a completed fill
  fetch[line] := FETCH_NONE;
  if own_cover[line] = COVER_PENDING then
    if fill_state = S then
      own_cover[line] := COVER_NONE;
    else
      own_cover[line] := COVER_DONE;
    end;
  end;
  for i: RequestSlot do
    if i < request_count & requests[i].kind = LOAD & !isundefined(requests[i].line) then
      if requests[i].line = line then
        requests[i].stale := true;
      end;
    end;
  end;

  l2_sending := false;
  undefine l2_line;
  undefine l2_last;
  ClearFill();
end;

-- Bank reset alone, allowed once

rule "bank reset"
  RESET_ALLOWED & !reset_used
==>
begin
  reset_used := true;
  if l2_sending & fill_phase != FILL_IDLE then
    fill_cut := true;
  end;
  ResetBank();

  -- modified and held lines are lost, and the L2 drops a partial eviction
  l2_partial := false;
  for line: Line do
    for b: Beat do
      l2_data[line][b] := true;
    end;
    if fetch[line] != FETCH_NONE & !(l2_sending & l2_line = line) then
      l2_read[line] := l2_data[line];
    end;
  end;
  if l2_sending then
    l2_last := true;
  end;
end;

-- Ownership and data

invariant "no line held twice"
  forall w: Way do forall v: Way do
    (w != v & cache[w].state != I & cache[v].state != I) -> cache[w].tag != cache[v].tag
  end end
  & (held_open -> (!Present(held_line) & cache[held_way].state = I));

invariant "valid copies hold the latest data"
  forall w: Way do
    cache[w].state != I -> (cache[w].data[0] & cache[w].data[1])
  end
  & (held_open -> forall b: Beat do held_valid[b] -> cache[held_way].data[b] end);

invariant "L2 stale only while the bank holds the latest bytes"
  forall line: Line do forall b: Beat do
    !l2_data[line][b] ->
      ((Present(line) & cache[HitWay(line)].state = M)
       | (IsHeld(line) & held_valid[b])
       | (evicting & evict_line = line & evict_data[b]))
  end end;

invariant "bank copy follows CTRL[3] outside an opening"
  !COPY_WHEN_IDLE -> (merge_off = merge_disable | opening);

liveness "every request, fetch and held line completes"
  request_count = 0 & fill_phase = FILL_IDLE & !l2_sending & !evicting & !held_open
  & forall line: Line do fetch[line] = FETCH_NONE & !own_needed[line] end;
