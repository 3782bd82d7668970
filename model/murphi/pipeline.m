-- Makalu-L1D bank pipeline, one rule firing per clock edge

const
  WAY_COUNT: 2;
  TAG_COUNT: 3;

type
  SetIndex: 0..1;
  Way: 0..WAY_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Chunk: 0..1;
  Mesi: enum { I, S, E, M };
  Kind: enum { LOAD, STORE };
  Swap: enum { SWAP_IDLE, SWAP_READ, SWAP_MACRO, SWAP_CAPTURE, SWAP_LOAD };
  FillPhase: enum { FILL_IDLE, FILL_WAITING, FILL_EVICT_FIRST, FILL_EVICT_LAST, FILL_MERGE_FIRST, FILL_OPEN };

  Row: array [Way] of array [Chunk] of boolean;
  TagEntry: record
    tag: Tag;
    state: Mesi;
  end;
  TagRow: array [Way] of TagEntry;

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

  -- set buffer and tag copy
  buffer_valid: boolean;
  buffer_set: SetIndex;
  buffer: Row;
  tag_copy: TagRow;
  dirty: boolean;

  -- request path
  p1: Request;
  p1_swapped: boolean;
  p2_changed: boolean;
  p2_way: Way;
  swap: Swap;
  swap_set: SetIndex;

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
  fill_phase: FillPhase;
  fill_way: Way;
  fill_first: boolean;

  -- reference
  memory: array [SetIndex] of array [Tag] of array [Chunk] of boolean;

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

procedure ClearLoad(var stage: LoadStage);
begin
  stage.valid := false;
  undefine stage.buffered;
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

startstate "reset"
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

  buffer_valid := false;
  undefine buffer_set;
  undefine buffer;
  undefine tag_copy;
  dirty := false;

  ClearRequest(p1);
  p1_swapped := false;
  p2_changed := false;
  undefine p2_way;
  swap := SWAP_IDLE;
  undefine swap_set;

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
  undefine fill_set;
  undefine fill_tag;
  undefine fill_state;
  fill_phase := FILL_IDLE;
  undefine fill_way;
  undefine fill_first;
end;

-- L2 offers a fill only for a line the bank holds in S or not at all

ruleset tag: Tag; state: Mesi do
  rule "L2 offers first fill beat"
    !fill_offer & fill_phase = FILL_IDLE & (state = S | state = E)
    & !HoldsOwned(0, tag)
  ==>
  begin
    fill_offer := true;
    fill_offer_last := false;
    fill_set := 0;
    fill_tag := tag;
    fill_state := state;
  end;
end;

rule "L2 offers last fill beat"
  !fill_offer & fill_phase = FILL_OPEN
==>
begin
  fill_offer := true;
  fill_offer_last := true;
end;

-- Clock edge

-- Stores write chunk 0 of tag 0 and loads also read tag 1, which is enough for two buffer
-- loads to return different data. Set 1 only forces swaps, and tag 2 forces evictions.
ruleset victim: Way; offer: boolean; kind: Kind; set: SetIndex; tag: Tag; value: boolean do
  rule "clock"
    (offer | (kind = LOAD & set = 0 & tag = 0 & !value))
    & (kind = STORE -> tag = 0) & (kind = LOAD -> (tag = 0 | (set = 0 & tag = 1)))
    & (kind = STORE | !value)
    & (victim = 0 | fill_phase = FILL_WAITING)
  ==>
  var
    next_p1: Request;
    next_swapped: boolean;
    next_changed: boolean;
    next_way: Way;
    next_load: LoadStage;
    read_set: SetIndex;
    read_valid: boolean;
    p1_done: boolean;
    row: TagRow;
    w: Way;
    returned: boolean;
    snapshot: boolean;
  begin
    -- P2 snapshot sees the buffer before this edge
    undefine snapshot;
    if p2_load.valid & p2_load.buffered & p2_load.hit then
      snapshot := buffer[p2_load.way][p2_load.chunk];
    end;

    ClearLoad(next_load);
    next_p1 := p1;
    next_swapped := p1_swapped;
    next_changed := false;
    undefine next_way;
    read_valid := false;
    undefine read_set;
    p1_done := false;

    -- P4 select
    if p4_load.valid & p4_load.hit then
      if p4_load.buffered then
        returned := snapshot_second;
      else
        returned := row_register[p4_load.way][p4_load.chunk];
      end;
      assert returned = p4_load.expected "load returns the wrong data";
    end;

    -- swap and fill sequencing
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
      swap := SWAP_IDLE;
      undefine swap_set;
      if p1.valid & fill_phase = FILL_IDLE then
        next_swapped := true;
      end;

    elsif fill_phase = FILL_EVICT_FIRST then
      assert buffer[fill_way][0] = memory[fill_set][tag_copy[fill_way].tag][0] "eviction loses dirty data";
      fill_phase := FILL_EVICT_LAST;
    elsif fill_phase = FILL_EVICT_LAST then
      assert buffer[fill_way][1] = memory[fill_set][tag_copy[fill_way].tag][1] "eviction loses dirty data";
      undefine tag_copy[fill_way].tag;
      undefine buffer[fill_way];
      fill_phase := FILL_MERGE_FIRST;
    elsif fill_phase = FILL_MERGE_FIRST then
      buffer[fill_way][0] := fill_first;
      undefine fill_first;
      fill_phase := FILL_OPEN;
    elsif fill_phase = FILL_OPEN & fill_offer & fill_offer_last then
      buffer[fill_way][1] := memory[fill_set][fill_tag][1];
      tag_copy[fill_way].tag := fill_tag;
      tag_copy[fill_way].state := fill_state;
      dirty := true;
      fill_offer := false;
      fill_offer_last := false;
      fill_phase := FILL_IDLE;
      undefine fill_set;
      undefine fill_tag;
      undefine fill_state;
      undefine fill_way;

    elsif fill_phase = FILL_WAITING & !(p1.valid & p1_swapped) then
      -- fill grant: swap to its set, wait for the P2 store, then pick the way
      if !buffer_valid | buffer_set != fill_set then
        if buffer_valid & (dirty | p2_changed) then
          data_array[buffer_set] := buffer;
          tag_array[buffer_set] := tag_copy;
          if p2_changed & tag_copy[p2_way].state = E then
            tag_array[buffer_set][p2_way].state := M;
          end;
        end;
        swap := SWAP_READ;
        swap_set := fill_set;
      elsif !p2_changed then
        if Holds(tag_copy, fill_tag) then
          w := WayOf(tag_copy, fill_tag);
        elsif exists v: Way do tag_copy[v].state = I end then
          w := WAY_COUNT - 1;
          for v: Way do
            if tag_copy[v].state = I & v < w then
              w := v;
            end;
          end;
        else
          w := victim;
        end;
        fill_way := w;
        if tag_copy[w].state = M then
          fill_phase := FILL_EVICT_FIRST;
        else
          fill_phase := FILL_MERGE_FIRST;
          undefine tag_copy[w].tag;
          undefine buffer[w];
        end;
        tag_copy[w].state := I;
      end;

    elsif p1.valid & (fill_phase = FILL_IDLE | fill_phase = FILL_WAITING) then
      -- P1 access
      if p1.kind = STORE & (!buffer_valid | buffer_set != p1.set) then
        if buffer_valid & (dirty | p2_changed) then
          data_array[buffer_set] := buffer;
          tag_array[buffer_set] := tag_copy;
          if p2_changed & tag_copy[p2_way].state = E then
            tag_array[buffer_set][p2_way].state := M;
          end;
        end;
        swap := SWAP_READ;
        swap_set := p1.set;

      elsif p1.kind = LOAD then
        next_load.valid := true;
        next_load.chunk := p1.chunk;
        next_load.expected := memory[p1.set][p1.tag][p1.chunk];
        if buffer_valid & buffer_set = p1.set then
          next_load.buffered := true;
          next_load.hit := Holds(tag_copy, p1.tag);
          next_load.way := WayOf(tag_copy, p1.tag);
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
        if Holds(row, p1.tag) & (row[WayOf(row, p1.tag)].state = E | row[WayOf(row, p1.tag)].state = M) then
          w := WayOf(row, p1.tag);
          if buffer[w][p1.chunk] != p1.value then
            next_changed := true;
            next_way := w;
          end;
          buffer[w][p1.chunk] := p1.value;
          memory[p1.set][p1.tag][p1.chunk] := p1.value;
        end;
        p1_done := true;
      end;
    end;

    -- P2 store: dirty and E to M land one cycle after the merge
    if p2_changed then
      dirty := true;
      if tag_copy[p2_way].state = E then
        tag_copy[p2_way].state := M;
      end;
    end;

    -- fill beats taken into the fill register
    if fill_phase = FILL_IDLE & fill_offer & !fill_offer_last then
      fill_phase := FILL_WAITING;
      fill_first := memory[fill_set][fill_tag][0];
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
    undefine row_register;
    if macro_row_valid then
      row_register := macro_row;
    end;
    macro_row_valid := macro_read_valid;
    undefine macro_row;
    if macro_read_valid then
      macro_row := data_array[macro_read_set];
    end;
    macro_read_valid := read_valid;
    undefine macro_read_set;
    if read_valid then
      macro_read_set := read_set;
    end;
    p4_load := p3_load;
    p3_load := p2_load;
    if p3_load.valid & !p3_load.buffered then
      row := tag_array[p3_load.set];
      p3_load.hit := Holds(row, p3_load.tag);
      p3_load.way := WayOf(row, p3_load.tag);
      undefine p3_load.set;
      undefine p3_load.tag;
    end;
    if p3_load.valid & !p3_load.hit then
      undefine p3_load.way;
      undefine p3_load.expected;
    end;
    p2_load := next_load;

    -- request register
    if p1_done then
      ClearRequest(next_p1);
      next_swapped := false;
    end;
    if !next_p1.valid & offer then
      next_p1.valid := true;
      next_p1.kind := kind;
      next_p1.set := set;
      next_p1.tag := tag;
      next_p1.chunk := 0;
      if kind = STORE then
        next_p1.value := value;
      end;
    end;
    p1 := next_p1;
    p1_swapped := next_swapped;
    p2_changed := next_changed;
    undefine p2_way;
    if next_changed then
      p2_way := next_way;
    end;
  end;
end;
