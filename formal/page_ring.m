-- page-ring handshake between one engine and the page DMA, cycle by cycle

const
  SLOTS : 3;
  -- the issued and released counters carry one bit more than a slot index,
  -- so that a full ring is told apart from an empty one
  COUNT_SIZE : 2 * SLOTS;
  STEP_DEPTH : 2;
  MAX_PAGES : 2;
  SEQUENCES : 8;
  STEP_IDS : 4;
  LOADS_IN_FLIGHT : 2;

type
  slot_t : 0..SLOTS-1;
  count_t : 0..COUNT_SIZE-1;
  sequence_t : 0..SEQUENCES-1;
  id_t : 0..STEP_IDS-1;
  pages_t : 0..MAX_PAGES;
  page_index_t : 0..MAX_PAGES-1;

  page_t : record
    id : id_t;
    page : page_index_t;
  end;

  entry_t : record
    id : id_t;
    pages : pages_t;
    depends_on : sequence_t;
    fetched : pages_t;
    scored : pages_t;
  end;

  fill_t : record
    slot : slot_t;
    content : page_t;
  end;

var
  -- page store ring
  valid : array [slot_t] of boolean;
  content : array [slot_t] of page_t;

  -- memory path
  dma_slot : slot_t;
  fills : array [0..SLOTS-1] of fill_t;
  fill_count : 0..SLOTS;
  written : sequence_t;
  accepted : sequence_t;

  -- engine
  issued : count_t;
  released : count_t;
  reading : boolean;
  queue : array [0..STEP_DEPTH-1] of entry_t;
  queue_count : 0..STEP_DEPTH;
  next_id : id_t;

function distance(later : sequence_t; earlier : sequence_t) : sequence_t;
begin
  return (later + SEQUENCES - earlier) % SEQUENCES;
end;

function reached(current : sequence_t; target : sequence_t) : boolean;
begin
  return distance(current, target) < SEQUENCES / 2;
end;

function outstanding() : count_t;
begin
  return (issued + COUNT_SIZE - released) % COUNT_SIZE;
end;

function read_slot() : slot_t;
begin
  return released % SLOTS;
end;

function valid_count() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : slot_t do
    if valid[s] then count := count + 1; endif;
  endfor;
  return count;
end;

-- the engine fetches in ring order, so only the first step with pages
-- left to fetch can request
function fetch_entry() : 0..STEP_DEPTH;
begin
  for i : 0..STEP_DEPTH-1 do
    if i < queue_count then
      if queue[i].fetched < queue[i].pages then return i; endif;
    endif;
  endfor;
  return STEP_DEPTH;
end;

function fetch_valid() : boolean;
begin
  return fetch_entry() < STEP_DEPTH
       & reached(written, queue[fetch_entry()].depends_on)
       & outstanding() < SLOTS;
end;

function page_active() : boolean;
begin
  return reading | valid[read_slot()];
end;

function loads_can_be_accepted() : boolean;
begin
  -- keep every live compare inside half the sequence space
  return distance(accepted, written) < LOADS_IN_FLIGHT
       & forall i : 0..STEP_DEPTH-1 do
           i >= queue_count | distance((accepted + 1) % SEQUENCES, queue[i].depends_on) < SEQUENCES / 2 - 1
         endforall;
end;

ruleset fetch_ready : boolean; fill_done : boolean; last_key : boolean;
        load_written : boolean; load_accepted : boolean;
        arrival : pages_t; waits : boolean do
  rule "clock"
    (!fetch_ready | fetch_valid())
    & (!fill_done | fill_count > 0)
    & (!last_key | page_active())
    & (!load_written | written != accepted)
    & (!load_accepted | loads_can_be_accepted())
    & (arrival = 0 | queue_count < STEP_DEPTH)
    & (!waits | (arrival > 0 & accepted != written))
  ==>
  var entry : 0..STEP_DEPTH;
  var slot : slot_t;
  var fill : fill_t;
  var done : boolean;
  begin
    -- page read, checked against the running step
    if page_active() then
      assert valid[read_slot()] "engine reads a slot that is not valid";
      assert queue_count > 0 "engine reads a page with no step";
      if !reading then
        assert content[read_slot()].id = queue[0].id "page of another step scored";
        assert content[read_slot()].page = queue[0].scored "page scored out of order";
      endif;
    endif;

    -- fill completion
    if fill_done then
      slot := fills[0].slot;
      assert !valid[slot] "fill completes into a valid slot";
      valid[slot] := true;
      content[slot] := fills[0].content;
      for i : 1..SLOTS do
        if i < SLOTS then fills[i-1] := fills[i]; endif;
      endfor;
      undefine fills[SLOTS-1];
      fill_count := fill_count - 1;
    endif;

    -- fetch commit, in the cycle that fetch_ready is asserted
    if fetch_ready then
      entry := fetch_entry();
      assert reached(written, queue[entry].depends_on) "page fetched before its dependency was written";
      assert !valid[dma_slot] & !(reading & dma_slot = read_slot())
             & forall i : 0..SLOTS-1 do i >= fill_count | fills[i].slot != dma_slot endforall
             "DMA takes a slot that is valid, being read or being filled";
      assert fill_count < SLOTS "more fetches outstanding than slots";
      undefine fill;
      fill.slot := dma_slot;
      fill.content.id := queue[entry].id;
      fill.content.page := queue[entry].fetched;
      fills[fill_count] := fill;
      fill_count := fill_count + 1;
      queue[entry].fetched := queue[entry].fetched + 1;
      issued := (issued + 1) % COUNT_SIZE;
      dma_slot := (dma_slot + 1) % SLOTS;
    endif;

    -- release after the last key of the page
    done := false;
    if page_active() then
      if last_key then
        slot := read_slot();
        valid[slot] := false;
        undefine content[slot];
        released := (released + 1) % COUNT_SIZE;
        reading := false;
        queue[0].scored := queue[0].scored + 1;
        done := queue[0].scored = queue[0].pages;
      else
        reading := true;
      endif;
    endif;

    -- step result, after which the queued step runs
    if done then
      assert queue[0].fetched = queue[0].pages "step finished with pages unfetched";
      for i : 1..STEP_DEPTH do
        if i < STEP_DEPTH then queue[i-1] := queue[i]; endif;
      endfor;
      undefine queue[STEP_DEPTH-1];
      queue_count := queue_count - 1;
    endif;

    -- loads
    if load_written then written := (written + 1) % SEQUENCES; endif;
    if load_accepted then accepted := (accepted + 1) % SEQUENCES; endif;

    -- step accepted by the host port
    if arrival > 0 then
      queue[queue_count].id := next_id;
      queue[queue_count].pages := arrival;
      if waits then
        queue[queue_count].depends_on := accepted;
      else
        queue[queue_count].depends_on := written;
      endif;
      queue[queue_count].fetched := 0;
      queue[queue_count].scored := 0;
      queue_count := queue_count + 1;
      next_id := (next_id + 1) % STEP_IDS;
    endif;
  end;
end;

-- the loads and the sequence start just before the wrap
startstate "reset"
begin
  for s : slot_t do valid[s] := false; endfor;
  undefine content;
  dma_slot := 0;
  undefine fills;
  fill_count := 0;
  written := SEQUENCES - 2;
  accepted := SEQUENCES - 2;
  issued := 0;
  released := 0;
  reading := false;
  undefine queue;
  queue_count := 0;
  next_id := 0;
end;

invariant "DMA never writes a slot that the engine holds"
  forall i : 0..SLOTS-1 do
    i >= fill_count
    | (!valid[fills[i].slot] & !(reading & fills[i].slot = read_slot()))
  endforall;

invariant "no two fills target one slot"
  forall i : 0..SLOTS-1 do
    forall j : 0..SLOTS-1 do
      i >= j | j >= fill_count | fills[i].slot != fills[j].slot
    endforall
  endforall;

invariant "every issued page is filling or valid"
  outstanding() = fill_count + valid_count();

invariant "DMA slot counter follows the engine's issue count"
  dma_slot = issued % SLOTS;

invariant "pages fetched and scored stay within the step"
  forall i : 0..STEP_DEPTH-1 do
    i >= queue_count
    | (queue[i].scored <= queue[i].fetched & queue[i].fetched <= queue[i].pages
       & (i = 0 | queue[i].scored = 0))
  endforall;

-- the engine is idle only while its next page is still on its way
invariant "no bubble with a page in hand"
  page_active()
  | queue_count = 0
  | fill_count > 0
  | queue[0].fetched < queue[0].pages;

-- run-ahead: the queued step may fetch once the running step has fetched
-- every page, and never before
invariant "queued step fetches only after the running step"
  queue_count < 2 | queue[1].fetched = 0 | queue[0].fetched = queue[0].pages;

liveness "every accepted step can finish"
  queue_count = 0;
