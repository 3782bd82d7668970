-- Makalu-L1D ECO 1: final-drop pipeline with the store-miss merging disable changing at any edge

const
  WAY_COUNT: 2;
  TAG_COUNT: 3;
  RECORD_COUNT: 1;
  -- a set holds at most WAY_COUNT - 1 held ways
  SET_HELD_LIMIT: 1;
  -- CTRL[3] at reset, and how often it may be written afterwards. A bounded number of
  -- writes keeps the stuttering check able to see a deadlock.
  MERGE_DISABLE_AT_START: false;
  WRITE_LIMIT: 1;
  -- the released rule: the copy of CTRL[3] loads only while no swap, fill or eviction
  -- is in progress
  COPY_WHEN_IDLE: false;

type
  SetIndex: 0..1;
  Way: 0..WAY_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Chunk: 0..1;
  RecordIndex: 0..RECORD_COUNT-1;
  Mesi: enum { I, S, E, M };
  Kind: enum { LOAD, STORE };
  Swap: enum { SWAP_IDLE, SWAP_READ, SWAP_MACRO, SWAP_CAPTURE, SWAP_LOAD };
  FillPhase: enum { FILL_IDLE, FILL_WAITING, FILL_MERGE_FIRST, FILL_OPEN, FILL_DROP };
  EvictPhase: enum { EVICT_IDLE, EVICT_FIRST, EVICT_LAST, EVICT_HOLD };
  RequestOffer: enum { REQUEST_NONE, LOAD_SET0_TAG0_CHUNK0, LOAD_SET0_TAG0_CHUNK1,
                       LOAD_SET1_TAG0_CHUNK1, STORE_SET0_TAG0_CHUNK0,
                       STORE_SET0_TAG1_CHUNK0, STORE_SET1_TAG0_CHUNK1 };
  -- fill beats the L2 can offer at an edge: none, the last beat, or a first beat
  FillOffer: enum { OFFER_NONE, OFFER_LAST, OFFER_SET0_TAG0_S, OFFER_SET0_TAG0_E,
                    OFFER_SET0_TAG1_E, OFFER_SET0_TAG2_E, OFFER_SET1_TAG0_E };

  Row: array [Way] of array [Chunk] of boolean;
  Bits: array [Chunk] of boolean;
  TagEntry: record
    tag: Tag;
    state: Mesi;
  end;
  TagRow: array [Way] of TagEntry;

  HeldRecord: record
    open: boolean;
    set: SetIndex;
    tag: Tag;
    way: Way;
    valid: Bits;
  end;

  Request: record
    valid: boolean;
    kind: Kind;
    set: SetIndex;
    tag: Tag;
    chunk: Chunk;
    value: boolean;
  end;

  LoadStage: record
    valid: boolean;
    buffered: boolean;
    held: boolean;
    set: SetIndex;
    tag: Tag;
    way: Way;
    chunk: Chunk;
    hit: boolean;
    expected: boolean;
  end;

var
  -- arrays
  data_array: array [SetIndex] of Row;
  tag_array: array [SetIndex] of TagRow;

  -- set buffer, tag copy and held-line records
  buffer_valid: boolean;
  buffer_set: SetIndex;
  buffer: Row;
  tag_copy: TagRow;
  dirty: boolean;
  records: array [RecordIndex] of HeldRecord;

  -- CTRL[3] and its clk copy
  merge_disable: boolean;
  merge_off: boolean;
  writes_left: 0..WRITE_LIMIT;

  -- request path
  p1: Request;
  p1_swapped: boolean;
  p1_opened: boolean;
  p1_waiting: boolean;
  p1_redecide: boolean;
  -- the setting the store in P1 must be decided with, undefined when either is allowed
  p1_expected_off: boolean;
  p2_changed: boolean;
  p2_upgrade: boolean;
  p2_way: Way;
  swap: Swap;
  swap_set: SetIndex;
  swap_for_store: boolean;

  -- load path
  p2_load: LoadStage;
  p3_load: LoadStage;
  p4_load: LoadStage;
  macro_read_valid: boolean;
  macro_read_set: SetIndex;
  macro_row_valid: boolean;
  macro_row: Row;
  row_register: Row;
  snapshot_first: boolean;
  snapshot_second: boolean;

  -- fill and eviction
  fill_offer: boolean;
  fill_offer_last: boolean;
  fill_set: SetIndex;
  fill_tag: Tag;
  fill_state: Mesi;
  fill_data: Bits;
  fill_phase: FillPhase;
  fill_held: boolean;
  fill_record: RecordIndex;
  fill_way: Way;
  fill_stale: boolean;
  evict_phase: EvictPhase;
  evict_set: SetIndex;
  evict_tag: Tag;
  evict_way: Way;

  -- reference
  memory: array [SetIndex] of array [Tag] of Bits;

function TagsAt(set: SetIndex): TagRow;
begin
  if buffer_valid & buffer_set = set then
    return tag_copy;
  end;
  return tag_array[set];
end;

function Holds(row: TagRow; tag: Tag): boolean;
begin
  return exists w: Way do row[w].state != I & row[w].tag = tag end;
end;

function WayOf(row: TagRow; tag: Tag): Way;
begin
  for w: Way do
    if row[w].state != I & row[w].tag = tag then
      return w;
    end;
  end;
  return 0;
end;

function HoldsOwned(set: SetIndex; tag: Tag): boolean;
var
  row: TagRow;
begin
  row := TagsAt(set);
  return exists w: Way do (row[w].state = E | row[w].state = M) & row[w].tag = tag end;
end;

function HoldsModified(set: SetIndex; tag: Tag): boolean;
var
  row: TagRow;
begin
  row := TagsAt(set);
  return exists w: Way do row[w].state = M & row[w].tag = tag end;
end;

function Matches(set: SetIndex; tag: Tag): boolean;
begin
  return exists r: RecordIndex do
    records[r].open & records[r].set = set & records[r].tag = tag
  end;
end;

function MatchOf(set: SetIndex; tag: Tag): RecordIndex;
begin
  for r: RecordIndex do
    if records[r].open & records[r].set = set & records[r].tag = tag then
      return r;
    end;
  end;
  return 0;
end;

-- held-way mask of one set
function HeldIn(set: SetIndex; w: Way): boolean;
begin
  return exists r: RecordIndex do
    records[r].open & records[r].set = set & records[r].way = w
  end;
end;

function HeldCount(set: SetIndex): 0..WAY_COUNT;
var
  count: 0..WAY_COUNT;
begin
  count := 0;
  for w: Way do
    if HeldIn(set, w) then
      count := count + 1;
    end;
  end;
  return count;
end;

function CanOpen(set: SetIndex): boolean;
begin
  return (exists r: RecordIndex do !records[r].open end) & HeldCount(set) < SET_HELD_LIMIT;
end;

function FreeWayExists(set: SetIndex): boolean;
begin
  return exists w: Way do tag_copy[w].state = I & !HeldIn(set, w) end;
end;

function FreeWay(set: SetIndex): Way;
begin
  for w: Way do
    if tag_copy[w].state = I & !HeldIn(set, w) then
      return w;
    end;
  end;
  return 0;
end;

procedure ClearLoad(var stage: LoadStage);
begin
  stage.valid := false;
  undefine stage.buffered;
  undefine stage.held;
  undefine stage.set;
  undefine stage.tag;
  undefine stage.way;
  undefine stage.chunk;
  undefine stage.hit;
  undefine stage.expected;
end;

procedure ClearRequest(var request: Request);
begin
  request.valid := false;
  undefine request.kind;
  undefine request.set;
  undefine request.tag;
  undefine request.chunk;
  undefine request.value;
end;

procedure ClearRecord(r: RecordIndex);
begin
  records[r].open := false;
  undefine records[r].set;
  undefine records[r].tag;
  undefine records[r].way;
  undefine records[r].valid;
end;

procedure ClearFill();
begin
  fill_phase := FILL_IDLE;
  undefine fill_set;
  undefine fill_tag;
  undefine fill_state;
  undefine fill_data;
  undefine fill_held;
  undefine fill_record;
  undefine fill_way;
  undefine fill_stale;
end;

procedure ClearEviction();
begin
  evict_phase := EVICT_IDLE;
  undefine evict_set;
  undefine evict_tag;
  undefine evict_way;
end;

-- row and tags to the arrays, with a pending E to M of the store in P2
procedure WriteBack();
begin
  data_array[buffer_set] := buffer;
  tag_array[buffer_set] := tag_copy;
  if p2_upgrade then
    tag_array[buffer_set][p2_way].state := M;
  end;
end;

startstate "reset"
  merge_disable := MERGE_DISABLE_AT_START;
  merge_off := MERGE_DISABLE_AT_START;
  writes_left := WRITE_LIMIT;
  undefine p1_expected_off;

  for s: SetIndex do
    for w: Way do
      tag_array[s][w].state := I;
      undefine tag_array[s][w].tag;
      for c: Chunk do
        data_array[s][w][c] := false;
      end;
    end;
    for t: Tag do
      for c: Chunk do
        memory[s][t][c] := false;
      end;
    end;
  end;
  for r: RecordIndex do
    ClearRecord(r);
  end;

  buffer_valid := false;
  undefine buffer_set;
  undefine buffer;
  undefine tag_copy;
  dirty := false;

  ClearRequest(p1);
  p1_swapped := false;
  p1_opened := false;
  p1_waiting := false;
  p1_redecide := false;
  p2_changed := false;
  p2_upgrade := false;
  undefine p2_way;
  swap := SWAP_IDLE;
  undefine swap_set;
  undefine swap_for_store;

  ClearLoad(p2_load);
  ClearLoad(p3_load);
  ClearLoad(p4_load);
  macro_read_valid := false;
  undefine macro_read_set;
  macro_row_valid := false;
  undefine macro_row;
  undefine row_register;
  undefine snapshot_first;
  undefine snapshot_second;

  fill_offer := false;
  fill_offer_last := false;
  ClearFill();
  ClearEviction();
end;

function OfferSet(offer: FillOffer): SetIndex;
begin
  if offer = OFFER_SET1_TAG0_E then
    return 1;
  end;
  return 0;
end;

function OfferTag(offer: FillOffer): Tag;
begin
  switch offer
    case OFFER_SET0_TAG1_E: return 1;
    case OFFER_SET0_TAG2_E: return 2;
  end;
  return 0;
end;

-- Register write

-- CTRL[3] written between two clock rules, that is, at the edge before. The write response
-- rises one cycle later at the earliest, so every store that enters P1 at a later edge was
-- accepted at or after it, and a store already in P1 may be decided with either setting.
rule "software writes CTRL[3]"
  writes_left > 0
==>
begin
  merge_disable := !merge_disable;
  writes_left := writes_left - 1;
  undefine p1_expected_off;
end;

-- Clock edge

-- Stores write 1, so a lost store reads 0. Set 1 holds only tag 0, which is enough for a
-- held line there and for store hits on the held way's number of set 0. One load at a
-- time is in flight, and only of chunk 0 of tag 0 in set 0, because the setting does not
-- reach the load path and the final-drop model checks the other loads.
ruleset victim: Way; request_in: RequestOffer; fill_in: FillOffer do
  rule "clock"
    (victim = 0 | fill_phase = FILL_WAITING | (p1.valid & p1.kind = STORE))
    & (request_in = REQUEST_NONE | request_in = STORE_SET0_TAG0_CHUNK0
       | request_in = STORE_SET0_TAG1_CHUNK0 | request_in = STORE_SET1_TAG0_CHUNK1
       | (request_in = LOAD_SET0_TAG0_CHUNK0
          & !(p1.valid & p1.kind = LOAD) & !p2_load.valid & !p3_load.valid & !p4_load.valid))
    & (fill_in = OFFER_NONE
       | (fill_in = OFFER_LAST & !fill_offer & (fill_phase = FILL_OPEN | fill_phase = FILL_DROP))
       | (fill_in != OFFER_LAST & !fill_offer & fill_phase = FILL_IDLE
          & (HoldsOwned(OfferSet(fill_in), OfferTag(fill_in))
             -> HoldsModified(OfferSet(fill_in), OfferTag(fill_in)))))
  ==>
  var
    next_p1: Request;
    next_swapped: boolean;
    next_changed: boolean;
    next_upgrade: boolean;
    next_way: Way;
    next_load: LoadStage;
    read_set: SetIndex;
    read_valid: boolean;
    p1_done: boolean;
    fill_done: boolean;
    row: TagRow;
    w: Way;
    r: RecordIndex;
    returned: boolean;
    snapshot: boolean;
    pick: boolean;
    taken: boolean;
    late: boolean;
    offer: boolean;
    took_way: boolean;
    hold: boolean;
    busy: boolean;
    kind: Kind;
    set: SetIndex;
    tag: Tag;
    chunk: Chunk;
  begin
    busy := swap != SWAP_IDLE | fill_phase != FILL_IDLE | evict_phase != EVICT_IDLE;
    offer := request_in != REQUEST_NONE;
    kind := LOAD;
    set := 0;
    tag := 0;
    chunk := 0;
    switch request_in
      case LOAD_SET0_TAG0_CHUNK1: chunk := 1;
      case LOAD_SET1_TAG0_CHUNK1: set := 1; chunk := 1;
      case STORE_SET0_TAG0_CHUNK0: kind := STORE;
      case STORE_SET0_TAG1_CHUNK0: kind := STORE; tag := 1;
      case STORE_SET1_TAG0_CHUNK1: kind := STORE; set := 1; chunk := 1;
    end;

    -- L2 offer at this edge. For a line the bank holds in M, or is still evicting, only a
    -- late fill is possible, read before the stores, and it carries other data than the
    -- latest. Otherwise it carries the latest data, except in the chunks of a held line
    -- that stores wrote, where it carries the bytes from before them.
    if fill_in = OFFER_LAST then
      fill_offer := true;
      fill_offer_last := true;
    elsif fill_in != OFFER_NONE then
      fill_offer := true;
      fill_offer_last := false;
      switch fill_in
        case OFFER_SET0_TAG0_S: fill_set := 0; fill_tag := 0; fill_state := S;
        case OFFER_SET0_TAG0_E: fill_set := 0; fill_tag := 0; fill_state := E;
        case OFFER_SET0_TAG1_E: fill_set := 0; fill_tag := 1; fill_state := E;
        case OFFER_SET0_TAG2_E: fill_set := 0; fill_tag := 2; fill_state := E;
        case OFFER_SET1_TAG0_E: fill_set := 1; fill_tag := 0; fill_state := E;
      end;
      late := HoldsModified(fill_set, fill_tag)
        | ((evict_phase = EVICT_FIRST | evict_phase = EVICT_LAST)
           & evict_set = fill_set & evict_tag = fill_tag);
      for c: Chunk do
        if late | (Matches(fill_set, fill_tag)
                   & records[MatchOf(fill_set, fill_tag)].valid[c]) then
          fill_data[c] := !memory[fill_set][fill_tag][c];
        else
          fill_data[c] := memory[fill_set][fill_tag][c];
        end;
      end;
    end;

    -- stale compare: a beat 0 in the fill register against the eviction address
    if fill_phase = FILL_WAITING & evict_phase != EVICT_IDLE
       & fill_set = evict_set & fill_tag = evict_tag then
      fill_stale := true;
    end;

    -- P2 snapshot sees the buffer before this edge
    undefine snapshot;
    if p2_load.valid & p2_load.buffered & p2_load.hit then
      snapshot := buffer[p2_load.way][p2_load.chunk];
    end;

    ClearLoad(next_load);
    next_p1 := p1;
    next_swapped := p1_swapped;
    next_changed := false;
    next_upgrade := false;
    undefine next_way;
    read_valid := false;
    undefine read_set;
    p1_done := false;
    fill_done := false;
    took_way := false;

    -- P4 select
    -- a hit on bytes that nothing wrote reads an undefined bit, which counts as wrong data
    if p4_load.valid & p4_load.hit then
      if p4_load.buffered then
        if isundefined(snapshot_second) then
          error "load returns the wrong data";
        end;
        returned := snapshot_second;
      else
        if isundefined(row_register[p4_load.way][p4_load.chunk]) then
          error "load returns the wrong data";
        end;
        returned := row_register[p4_load.way][p4_load.chunk];
      end;
      assert returned = p4_load.expected "load returns the wrong data";
    end;

    -- the eviction address stays one cycle after the last beat
    if evict_phase = EVICT_HOLD then
      ClearEviction();
    end;

    -- swap, eviction and fill sequencing, then P1
    if swap = SWAP_READ then
      read_valid := true;
      read_set := swap_set;
      swap := SWAP_MACRO;
    elsif swap = SWAP_MACRO then
      swap := SWAP_CAPTURE;
    elsif swap = SWAP_CAPTURE then
      swap := SWAP_LOAD;
    elsif swap = SWAP_LOAD then
      if buffer_valid then
        assert data_array[buffer_set] = buffer
          & forall v: Way do
              tag_array[buffer_set][v].state = tag_copy[v].state
              & (tag_copy[v].state != I -> tag_array[buffer_set][v].tag = tag_copy[v].tag)
            end
          "dirty data lost at a swap";
      end;
      buffer := row_register;
      tag_copy := tag_array[swap_set];
      buffer_set := swap_set;
      buffer_valid := true;
      dirty := false;
      if swap_for_store then
        next_swapped := true;
      end;
      swap := SWAP_IDLE;
      undefine swap_set;
      undefine swap_for_store;

    elsif evict_phase = EVICT_FIRST then
      assert buffer[evict_way][0] = memory[evict_set][evict_tag][0] "eviction loses dirty data";
      evict_phase := EVICT_LAST;
    elsif evict_phase = EVICT_LAST then
      assert buffer[evict_way][1] = memory[evict_set][evict_tag][1] "eviction loses dirty data";
      undefine buffer[evict_way];
      evict_phase := EVICT_HOLD;

    elsif fill_phase = FILL_MERGE_FIRST then
      if !fill_held | !records[fill_record].valid[0] then
        buffer[fill_way][0] := fill_data[0];
      end;
      fill_phase := FILL_OPEN;
    elsif (fill_phase = FILL_OPEN | fill_phase = FILL_DROP) & fill_offer & fill_offer_last then
      if fill_phase = FILL_OPEN then
        if !fill_held | !records[fill_record].valid[1] then
          buffer[fill_way][1] := fill_data[1];
        end;
        tag_copy[fill_way].tag := fill_tag;
        if fill_held then
          tag_copy[fill_way].state := M;
          ClearRecord(fill_record);
        else
          tag_copy[fill_way].state := fill_state;
        end;
        dirty := true;
        assert buffer[fill_way][0] = memory[fill_set][fill_tag][0]
          & buffer[fill_way][1] = memory[fill_set][fill_tag][1]
          "fill places stale data";
      end;
      fill_offer := false;
      fill_offer_last := false;
      ClearFill();
      fill_done := true;

    elsif fill_phase = FILL_WAITING
          & !(p1.valid & (p1_swapped | p1_opened | p1_redecide)) then
      -- fill grant: swap to its set, wait for the P2 store, then pick the way
      if !buffer_valid | buffer_set != fill_set then
        if buffer_valid & (dirty | p2_changed) then
          WriteBack();
        end;
        swap := SWAP_READ;
        swap_set := fill_set;
        swap_for_store := false;
      elsif !p2_changed then
        fill_held := false;
        if fill_stale then
          fill_phase := FILL_DROP;
        elsif Matches(fill_set, fill_tag) then
          r := MatchOf(fill_set, fill_tag);
          if fill_state = S then
            fill_phase := FILL_DROP;
          else
            fill_held := true;
            fill_record := r;
            fill_way := records[r].way;
            fill_phase := FILL_MERGE_FIRST;
          end;
        elsif Holds(tag_copy, fill_tag) then
          w := WayOf(tag_copy, fill_tag);
          if tag_copy[w].state = S then
            fill_way := w;
            tag_copy[w].state := I;
            fill_phase := FILL_MERGE_FIRST;
          else
            fill_phase := FILL_DROP;
          end;
        else
          if FreeWayExists(fill_set) then
            w := FreeWay(fill_set);
          else
            assert !(HeldIn(fill_set, victim) & HeldIn(fill_set, 1 - victim)) "fill finds every way held";
            if HeldIn(fill_set, victim) then
              w := 1 - victim;
            else
              w := victim;
            end;
          end;
          fill_way := w;
          if tag_copy[w].state = M then
            evict_phase := EVICT_FIRST;
            evict_set := fill_set;
            evict_tag := tag_copy[w].tag;
            evict_way := w;
          else
            undefine buffer[w];
          end;
          tag_copy[w].state := I;
          undefine tag_copy[w].tag;
          fill_phase := FILL_MERGE_FIRST;
        end;
      end;

    elsif p1.valid & (fill_phase = FILL_IDLE | fill_phase = FILL_WAITING) then
      -- P1 access
      if p1.kind = STORE & (!buffer_valid | buffer_set != p1.set) then
        if buffer_valid & (dirty | p2_changed) then
          WriteBack();
        end;
        swap := SWAP_READ;
        swap_set := p1.set;
        swap_for_store := true;

      elsif p1.kind = LOAD then
        next_load.valid := true;
        next_load.chunk := p1.chunk;
        next_load.expected := memory[p1.set][p1.tag][p1.chunk];
        next_load.held := Matches(p1.set, p1.tag);
        if next_load.held then
          r := MatchOf(p1.set, p1.tag);
          next_load.way := records[r].way;
          next_load.hit := records[r].valid[p1.chunk];
        end;
        if buffer_valid & buffer_set = p1.set then
          next_load.buffered := true;
          if !next_load.held then
            next_load.hit := Holds(tag_copy, p1.tag);
            next_load.way := WayOf(tag_copy, p1.tag);
          end;
        else
          next_load.buffered := false;
          next_load.set := p1.set;
          next_load.tag := p1.tag;
          read_valid := true;
          read_set := p1.set;
        end;
        p1_done := true;

      else
        row := tag_copy;
        p1_redecide := false;
        if !HoldsOwned(p1.set, p1.tag) & !p1_opened & !isundefined(p1_expected_off) then
          assert merge_off = p1_expected_off
            "store accepted after the write response decided with the old setting";
        end;
        if HoldsOwned(p1.set, p1.tag) then
          -- hit on E or M
          w := WayOf(row, p1.tag);
          if buffer[w][p1.chunk] != p1.value then
            next_changed := true;
            next_upgrade := row[w].state = E;
            next_way := w;
          end;
          buffer[w][p1.chunk] := p1.value;
          memory[p1.set][p1.tag][p1.chunk] := p1.value;
          p1_done := true;
          p1_waiting := false;
        elsif merge_off then
          -- answered as in the base revision, nothing written
          assert !p1_opened "opening store answered without its merge";
          p1_done := true;
          p1_waiting := false;
        elsif Matches(p1.set, p1.tag) then
          -- held line: merge into its way, valid bit from the record compare
          r := MatchOf(p1.set, p1.tag);
          w := records[r].way;
          if isundefined(buffer[w][p1.chunk]) then
            next_changed := true;
          elsif buffer[w][p1.chunk] != p1.value then
            next_changed := true;
          end;
          buffer[w][p1.chunk] := p1.value;
          memory[p1.set][p1.tag][p1.chunk] := p1.value;
          records[r].valid[p1.chunk] := true;
          p1_done := true;
          p1_opened := false;
          p1_waiting := false;
        elsif !CanOpen(p1.set) then
          -- a store that waits gives up the priority of its own swap, or it would hold off
          -- the fill that frees its record
          p1_waiting := true;
          next_swapped := false;
        else
          -- take a way: own S copy, else free way, else victim after the drain
          pick := true;
          if Holds(row, p1.tag) then
            w := WayOf(row, p1.tag);
          elsif FreeWayExists(p1.set) then
            w := FreeWay(p1.set);
          elsif !p2_changed then
            w := victim;
          else
            pick := false;
          end;
          if pick then
            -- an M victim leaves from the buffer before the store merges
            if tag_copy[w].state = M then
              evict_phase := EVICT_FIRST;
              evict_set := p1.set;
              evict_tag := tag_copy[w].tag;
              evict_way := w;
            else
              undefine buffer[w];
            end;
            taken := false;
            for i: RecordIndex do
              if !records[i].open & !taken then
                taken := true;
                records[i].open := true;
                records[i].set := p1.set;
                records[i].tag := p1.tag;
                records[i].way := w;
                for c: Chunk do
                  records[i].valid[c] := false;
                end;
              end;
            end;
            -- the tag field of an I entry is never read, so it is left undefined
            tag_copy[w].state := I;
            undefine tag_copy[w].tag;
            dirty := true;
            p1_opened := true;
            p1_waiting := false;
            took_way := true;
          end;
        end;
      end;
    end;

    -- P2 store: dirty and E to M land one cycle after the merge
    if p2_changed then
      dirty := true;
      if p2_upgrade then
        tag_copy[p2_way].state := M;
      end;
    end;

    -- a waiting store is decided again after every fill
    if fill_done & p1.valid & p1_waiting then
      p1_redecide := true;
    end;

    -- fill beats taken into the fill register
    if fill_phase = FILL_IDLE & fill_offer & !fill_offer_last then
      fill_phase := FILL_WAITING;
      fill_stale := false;
      fill_offer := false;
    end;

    -- load pipeline
    if isundefined(snapshot_first) then
      undefine snapshot_second;
    else
      snapshot_second := snapshot_first;
    end;
    if isundefined(snapshot) then
      undefine snapshot_first;
    else
      snapshot_first := snapshot;
    end;
    -- a load's read keeps only the bits it can select, so that idle bits do not split states
    undefine row_register;
    if macro_row_valid then
      row_register := macro_row;
      if p3_load.valid & !p3_load.buffered then
        for v: Way do
          for c: Chunk do
            if !p3_load.hit | v != p3_load.way | c != p3_load.chunk then
              undefine row_register[v][c];
            end;
          end;
        end;
      end;
    end;
    macro_row_valid := macro_read_valid;
    undefine macro_row;
    if macro_read_valid then
      macro_row := data_array[macro_read_set];
      if p2_load.valid & !p2_load.buffered then
        for v: Way do
          for c: Chunk do
            if c != p2_load.chunk then
              undefine macro_row[v][c];
            end;
          end;
        end;
      end;
    end;
    macro_read_valid := read_valid;
    undefine macro_read_set;
    if read_valid then
      macro_read_set := read_set;
    end;
    p4_load := p3_load;
    p3_load := p2_load;
    if p3_load.valid & !p3_load.buffered then
      if !p3_load.held then
        row := tag_array[p3_load.set];
        p3_load.hit := Holds(row, p3_load.tag);
        p3_load.way := WayOf(row, p3_load.tag);
      end;
      undefine p3_load.set;
      undefine p3_load.tag;
    end;
    if p3_load.valid then
      undefine p3_load.held;
      if !p3_load.hit then
        undefine p3_load.way;
        undefine p3_load.expected;
      end;
    end;
    p2_load := next_load;

    -- copy of CTRL[3], held from the take to the merge
    hold := took_way | (p1_opened & !p1_done);
    if COPY_WHEN_IDLE then
      hold := hold | busy;
    end;
    if !hold then
      merge_off := merge_disable;
    end;

    -- request register
    if p1_done then
      ClearRequest(next_p1);
      next_swapped := false;
      undefine p1_expected_off;
    end;

    if !next_p1.valid & offer then
      next_p1.valid := true;
      next_p1.kind := kind;
      next_p1.set := set;
      next_p1.tag := tag;
      next_p1.chunk := chunk;
      if kind = STORE then
        next_p1.value := true;
        p1_expected_off := merge_disable;
      end;
    end;

    p1 := next_p1;
    p1_swapped := next_swapped;
    p2_changed := next_changed;
    p2_upgrade := next_upgrade;
    undefine p2_way;
    if next_upgrade then
      p2_way := next_way;
    end;
  end;
end;

-- A held way stays I in the tag copy and in the tag array while its record is open.
invariant "held way stays invalid"
  forall r: RecordIndex do
    records[r].open ->
      ((buffer_valid & buffer_set = records[r].set)
       ? tag_copy[records[r].way].state = I
       : tag_array[records[r].set][records[r].way].state = I)
  end;

invariant "one record a line"
  forall r: RecordIndex do forall q: RecordIndex do
    (r != q & records[r].open & records[q].open) ->
      !(records[r].set = records[q].set & (records[r].tag = records[q].tag | records[r].way = records[q].way))
  end end;

invariant "held bytes are the latest"
  forall r: RecordIndex do forall c: Chunk do
    (records[r].open & records[r].valid[c] & buffer_valid & buffer_set = records[r].set
     & swap = SWAP_IDLE) ->
      buffer[records[r].way][c] = memory[records[r].set][records[r].tag][c]
  end end;
