-- load, acknowledge and resume protocol between the host, the host port,
-- the memory path and one engine's step queue

const
  LOADS : 2;
  KEYS : 1;
  TAGS : 2;
  SENDS : 3;
  SEQUENCES : 8;
  RECEIVE_DEPTH : 1;
  TRANSMIT_DEPTH : 1;
  LOAD_DEPTH : 2;
  STEP_DEPTH : 2;

type
  sequence_t : 0..SEQUENCES-1;
  load_t : 0..LOADS;
  key_t : 0..KEYS-1;
  position_t : 0..KEYS;
  tag_t : 0..TAGS-1;
  step_t : 0..1;
  send_t : 0..SENDS-1;
  cover_t : 0..SENDS;
  busy_t : 0..STEP_DEPTH;

  request_kind_t : enum { load_request, step_request, status_request };
  request_t : record
    kind : request_kind_t;
    sequence : sequence_t;
    load : load_t;
    tag : tag_t;
    step : step_t;
    send : send_t;
    depends_on : sequence_t;
    clears : array [tag_t] of cover_t;
  end;

  step_status_t : enum { scored, rejected };
  reply_kind_t : enum { load_ack, step_result, status_reply };
  reply_t : record
    kind : reply_kind_t;
    acknowledged : sequence_t;
    tag : tag_t;
    send : send_t;
    step_status : step_status_t;
    busy : busy_t;
    clears : array [tag_t] of cover_t;
  end;

  host_tag_state_t : enum { tag_free, tag_outstanding, tag_stale };
  host_tag_t : record
    state : host_tag_state_t;
    send : send_t;
    step : step_t;
  end;
  host_step_t : enum { step_unsent, step_pending, step_done, step_retry };

  -- read, conflict and the ghost fields cover the DMA's reads for the step
  queued_step_t : record
    tag : tag_t;
    step : step_t;
    send : send_t;
    depends_on : sequence_t;
    read : position_t;
    timed_out : boolean;
    conflict : boolean;
    accepted_version : array [key_t] of load_t;
    scored : array [key_t] of load_t;
  end;

var
  base : sequence_t;

  -- host
  host_next : 1..LOADS+1;
  host_sent : load_t;
  host_acked : load_t;
  host_steps : array [step_t] of host_step_t;
  host_tags : array [tag_t] of host_tag_t;
  host_next_tag : tag_t;
  host_sends : 0..SENDS;

  -- link and frame buffers
  wire_busy : boolean;
  wire_frame : request_t;
  receive_fifo : array [0..RECEIVE_DEPTH-1] of request_t;
  receive_count : 0..RECEIVE_DEPTH;
  transmit_fifo : array [0..TRANSMIT_DEPTH-1] of reply_t;
  transmit_count : 0..TRANSMIT_DEPTH;

  -- host port
  expected : sequence_t;
  ack_owed : boolean;

  -- memory path
  load_queue : array [0..LOAD_DEPTH-1] of request_t;
  load_count : 0..LOAD_DEPTH;
  written : sequence_t;
  memory : array [key_t] of load_t;
  writes : array [load_t] of 0..2;

  -- engine
  steps : array [0..STEP_DEPTH-1] of queued_step_t;
  step_count : busy_t;

-- scenario: loads 1 and 2 both write key 0. step 0 reads it after load 1
-- and step 1 after load 2.
function load_key(load : load_t) : key_t;
begin
  return 0;
end;

function step_keys(step : step_t) : position_t;
begin
  return KEYS;
end;

function step_dependency(step : step_t) : load_t;
begin
  return step + 1;
end;

function required(key : key_t; last : load_t) : load_t;
var version : load_t;
begin
  version := 0;
  for load : 1..LOADS do
    if load <= last & load_key(load) = key then version := load; endif;
  endfor;
  return version;
end;

function sequence_of(load : load_t) : sequence_t;
begin
  return (base + load) % SEQUENCES;
end;

function load_of(sequence : sequence_t) : 0..SEQUENCES-1;
begin
  return (sequence + SEQUENCES - base) % SEQUENCES;
end;

-- serial-number compare over the wrapping sequence
function distance(later : sequence_t; earlier : sequence_t) : sequence_t;
begin
  return (later + SEQUENCES - earlier) % SEQUENCES;
end;

function reached(current : sequence_t; target : sequence_t) : boolean;
begin
  return distance(current, target) < SEQUENCES / 2;
end;

function is_after(later : sequence_t; earlier : sequence_t) : boolean;
begin
  return distance(later, earlier) != 0 & distance(later, earlier) < SEQUENCES / 2;
end;

procedure send_reply(reply : reply_t);
begin
  assert transmit_count < TRANSMIT_DEPTH "transmit queue overflow";
  transmit_fifo[transmit_count] := reply;
  transmit_count := transmit_count + 1;
end;

procedure pop_receive();
begin
  for i : 1..RECEIVE_DEPTH do
    if i < RECEIVE_DEPTH then receive_fifo[i-1] := receive_fifo[i]; endif;
  endfor;
  undefine receive_fifo[RECEIVE_DEPTH-1];
  receive_count := receive_count - 1;
end;

procedure pop_transmit();
begin
  for i : 1..TRANSMIT_DEPTH do
    if i < TRANSMIT_DEPTH then transmit_fifo[i-1] := transmit_fifo[i]; endif;
  endfor;
  undefine transmit_fifo[TRANSMIT_DEPTH-1];
  transmit_count := transmit_count - 1;
end;

function reads_done(entry : queued_step_t) : boolean;
begin
  return entry.timed_out | entry.read = step_keys(entry.step);
end;

-- the DMA serves steps in acceptance order, so only one entry reads at a time
function reading_entry() : 0..STEP_DEPTH;
begin
  for i : 0..STEP_DEPTH-1 do
    if i < step_count then
      if !reads_done(steps[i]) then return i; endif;
    endif;
  endfor;
  return STEP_DEPTH;
end;

function finished() : boolean;
begin
  return host_acked = LOADS
       & forall s : step_t do
           host_steps[s] = step_done | (host_steps[s] != step_pending & host_sends = SENDS)
         endforall
       & !wire_busy & receive_count = 0 & transmit_count = 0
       & load_count = 0 & step_count = 0 & !ack_owed;
end;

-- host

rule "host sends the next load"
  host_next <= LOADS & !wire_busy
==>
var frame : request_t;
begin
  undefine frame;
  frame.kind := load_request;
  frame.load := host_next;
  frame.sequence := sequence_of(host_next);
  wire_frame := frame;
  wire_busy := true;
  if host_next > host_sent then host_sent := host_next; endif;
  host_next := host_next + 1;
end;

-- a timeout or a link drop, after which loads are resent from the one
-- after the last acknowledged load
rule "host resumes after the last acknowledged load"
  host_next > host_acked + 1
==>
begin
  host_next := host_acked + 1;
end;

ruleset s : step_t do
  rule "host sends a step"
    (host_steps[s] = step_unsent | host_steps[s] = step_retry)
    & (s = 0 | host_steps[0] != step_unsent)
    & host_sends < SENDS
    & host_tags[host_next_tag].state = tag_free
    & !wire_busy
  ==>
  var frame : request_t;
  begin
    undefine frame;
    frame.kind := step_request;
    frame.tag := host_next_tag;
    frame.step := s;
    frame.send := host_sends;
    frame.depends_on := sequence_of(step_dependency(s));
    wire_frame := frame;
    wire_busy := true;

    host_tags[host_next_tag].state := tag_outstanding;
    host_tags[host_next_tag].send := host_sends;
    host_tags[host_next_tag].step := s;
    host_steps[s] := step_pending;
    host_next_tag := (host_next_tag + 1) % TAGS;
    host_sends := host_sends + 1;
  end;
end;

ruleset t : tag_t do
  rule "host gives up waiting for a result"
    host_tags[t].state = tag_outstanding
  ==>
  begin
    host_steps[host_tags[t].step] := step_retry;
    host_tags[t].state := tag_stale;
  end;
end;

-- a stale tag is reused only after a status reply shows the engine empty,
-- and only if its request was sent behind that same step. the status
-- request names the step, because a tag can go stale, be freed and be
-- reused between the request and its reply.
rule "host asks for status"
  !wire_busy & exists t : tag_t do host_tags[t].state = tag_stale endexists
==>
var frame : request_t;
begin
  undefine frame;
  frame.kind := status_request;
  for t : tag_t do
    if host_tags[t].state = tag_stale then
      frame.clears[t] := host_tags[t].send;
    else
      frame.clears[t] := SENDS;
    endif;
  endfor;
  wire_frame := frame;
  wire_busy := true;
end;

rule "host takes a reply"
  transmit_count > 0
==>
var reply : reply_t;
var load : 0..SEQUENCES-1;
begin
  reply := transmit_fifo[0];
  pop_transmit();

  switch reply.kind
  case load_ack:
    load := load_of(reply.acknowledged);
    assert load <= host_sent "acknowledgement of a load never sent";
    for k : key_t do
      assert memory[k] >= required(k, load) "load acknowledged before it was written";
    endfor;
    if load > host_acked then host_acked := load; endif;

  case step_result:
    if host_tags[reply.tag].state = tag_free then
      error "result with a tag that has no step";
    endif;
    assert host_tags[reply.tag].send = reply.send "result taken for another step";
    if host_tags[reply.tag].state = tag_outstanding then
      if reply.step_status = scored then
        host_steps[host_tags[reply.tag].step] := step_done;
      else
        host_steps[host_tags[reply.tag].step] := step_retry;
      endif;
    endif;
    host_tags[reply.tag].state := tag_free;
    undefine host_tags[reply.tag].send;
    undefine host_tags[reply.tag].step;

  case status_reply:
    if reply.busy = 0 then
      for t : tag_t do
        if host_tags[t].state = tag_stale & reply.clears[t] = host_tags[t].send then
          host_tags[t].state := tag_free;
          undefine host_tags[t].send;
          undefine host_tags[t].step;
        endif;
      endfor;
    endif;
  endswitch;
end;

-- link

rule "frame committed to the receive FIFO"
  wire_busy & receive_count < RECEIVE_DEPTH
==>
begin
  receive_fifo[receive_count] := wire_frame;
  receive_count := receive_count + 1;
  wire_busy := false;
  undefine wire_frame;
end;

rule "frame lost on the way in"
  wire_busy
==>
begin
  wire_busy := false;
  undefine wire_frame;
end;

rule "reply lost on the way out"
  transmit_count > 0
==>
begin
  pop_transmit();
end;

-- a dropped link or a lost rx_clk loses what is on the wire and keeps
-- every committed frame
rule "link drops"
  wire_busy & transmit_count > 0
==>
begin
  wire_busy := false;
  undefine wire_frame;
  pop_transmit();
end;

-- host port

rule "port takes a load"
  receive_count > 0 & receive_fifo[0].kind = load_request
  & transmit_count < TRANSMIT_DEPTH & load_count < LOAD_DEPTH
==>
var frame : request_t;
var reply : reply_t;
begin
  frame := receive_fifo[0];
  pop_receive();

  if frame.sequence = expected then
    load_queue[load_count] := frame;
    load_count := load_count + 1;
    expected := (expected + 1) % SEQUENCES;
  else
    undefine reply;
    reply.kind := load_ack;
    reply.acknowledged := written;
    send_reply(reply);
  endif;
end;

rule "port takes a step"
  receive_count > 0 & receive_fifo[0].kind = step_request
  & transmit_count < TRANSMIT_DEPTH
==>
var frame : request_t;
var reply : reply_t;
begin
  frame := receive_fifo[0];
  pop_receive();

  if step_count = STEP_DEPTH then
    undefine reply;
    reply.kind := step_result;
    reply.tag := frame.tag;
    reply.send := frame.send;
    reply.step_status := rejected;
    send_reply(reply);
  else
    undefine steps[step_count];
    steps[step_count].tag := frame.tag;
    steps[step_count].step := frame.step;
    steps[step_count].send := frame.send;
    steps[step_count].depends_on := frame.depends_on;
    steps[step_count].read := 0;
    steps[step_count].timed_out := false;
    steps[step_count].conflict := false;
    for p : 0..KEYS-1 do
      if p < step_keys(frame.step) then
        steps[step_count].accepted_version[p] := memory[p];
      endif;
    endfor;
    step_count := step_count + 1;
  endif;
end;

rule "port answers a status request"
  receive_count > 0 & receive_fifo[0].kind = status_request
  & transmit_count < TRANSMIT_DEPTH
==>
var reply : reply_t;
begin
  undefine reply;
  reply.kind := status_reply;
  reply.busy := step_count;
  reply.clears := receive_fifo[0].clears;
  pop_receive();
  send_reply(reply);
end;

-- acknowledgements are cumulative, so one owed reply covers every load
-- written since the last one
rule "port sends an acknowledgement"
  ack_owed & transmit_count < TRANSMIT_DEPTH
==>
var reply : reply_t;
begin
  undefine reply;
  reply.kind := load_ack;
  reply.acknowledged := written;
  send_reply(reply);
  ack_owed := false;
end;

-- memory path

rule "load written to the SDRAM"
  load_count > 0
==>
var frame : request_t;
var key : key_t;
begin
  frame := load_queue[0];
  for i : 0..LOAD_DEPTH-2 do
    load_queue[i] := load_queue[i+1];
  endfor;
  undefine load_queue[LOAD_DEPTH-1];
  load_count := load_count - 1;

  assert frame.load = load_of(written) + 1 "loads written out of order";
  assert writes[frame.load] = 0 "load written twice";
  key := load_key(frame.load);
  memory[key] := frame.load;
  writes[frame.load] := writes[frame.load] + 1;

  -- load write event, in the same command order as the page reads
  for i : 0..STEP_DEPTH-1 do
    if i < step_count then
      if !steps[i].timed_out & key >= steps[i].read & key < step_keys(steps[i].step)
         & is_after(frame.sequence, steps[i].depends_on) then
        steps[i].conflict := true;
      endif;
    endif;
  endfor;

  written := frame.sequence;
  ack_owed := true;
end;

-- engine and its page reads

rule "DMA reads a key for a step"
  reading_entry() < STEP_DEPTH
  & reached(written, steps[reading_entry()].depends_on)
==>
var i : 0..STEP_DEPTH-1;
begin
  i := reading_entry();
  steps[i].scored[steps[i].read] := memory[steps[i].read];
  steps[i].read := steps[i].read + 1;
end;

-- the step timeout is far longer than any write, so it can expire only
-- while the load that the step depends on has not been accepted
rule "step times out waiting for its dependency"
  reading_entry() < STEP_DEPTH
  & steps[reading_entry()].read = 0
  & !reached(written, steps[reading_entry()].depends_on)
  & is_after(steps[reading_entry()].depends_on, (expected + SEQUENCES - 1) % SEQUENCES)
==>
begin
  steps[reading_entry()].timed_out := true;
end;

rule "engine sends a result"
  step_count > 0 & reads_done(steps[0]) & transmit_count < TRANSMIT_DEPTH
==>
var reply : reply_t;
var entry : queued_step_t;
var needed : load_t;
var version : load_t;
begin
  entry := steps[0];
  for i : 0..STEP_DEPTH-2 do
    steps[i] := steps[i+1];
  endfor;
  undefine steps[STEP_DEPTH-1];
  step_count := step_count - 1;

  if !entry.timed_out then
    for p : 0..KEYS-1 do
      if p < step_keys(entry.step) then
        needed := required(p, step_dependency(entry.step));
        assert entry.scored[p] >= needed "key older than the dependency scored";
        version := entry.accepted_version[p];
        if needed > version then version := needed; endif;
        if entry.scored[p] > version then
          assert entry.conflict "key overwritten after acceptance scored without a conflict report";
        endif;
      endif;
    endfor;
  endif;

  undefine reply;
  reply.kind := step_result;
  reply.tag := entry.tag;
  reply.send := entry.send;
  if entry.timed_out then
    reply.step_status := rejected;
  else
    reply.step_status := scored;
  endif;
  send_reply(reply);
end;

rule "run complete"
  finished()
==>
begin
end;

-- every sequence compare is modular, so one start across the wrap (loads
-- 7 and 0) stands for every start
startstate "reset"
begin
  base := 6;
  host_next := 1;
  host_sent := 0;
  host_acked := 0;
  for s : step_t do host_steps[s] := step_unsent; endfor;
  for t : tag_t do
    host_tags[t].state := tag_free;
    undefine host_tags[t].send;
    undefine host_tags[t].step;
  endfor;
  host_next_tag := 0;
  host_sends := 0;

  wire_busy := false;
  undefine wire_frame;
  undefine receive_fifo;
  receive_count := 0;
  undefine transmit_fifo;
  transmit_count := 0;

  expected := (base + 1) % SEQUENCES;
  ack_owed := false;

  undefine load_queue;
  load_count := 0;
  written := base;
  for k : key_t do memory[k] := 0; endfor;
  for l : load_t do writes[l] := 0; endfor;

  undefine steps;
  step_count := 0;
end;

invariant "acknowledged never ahead of written"
  host_acked <= load_of(written);

invariant "written never ahead of accepted"
  reached((expected + SEQUENCES - 1) % SEQUENCES, written);

-- finishing implies that every load is acknowledged and that step 0,
-- which waits for a single one-key load, has its result unless the host
-- gave up on every send
liveness "the run can finish"
  finished();
