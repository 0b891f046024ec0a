-- Ordering of quads, fills, drains and draw switches

const
  QUEUE_DEPTH : 2;
  FILL_DEPTH : 2;
  DRAIN_DEPTH : 2;
  TOKEN_COUNT : 3;
  VALUE_COUNT : 2;
  SEQUENCE_COUNT : 4;
  OUTSTANDING_MAX : 5;

type
  line_t : scalarset(2);
  token_t : 0..TOKEN_COUNT-1;
  value_t : 0..VALUE_COUNT-1;
  sequence_t : 0..SEQUENCE_COUNT-1;
  ring_state_t : enum { RING_FREE, RING_WRITTEN, RING_ARMED, RING_HOLD };

  quad_t : record
    valid : boolean;
    line : line_t;
    token : token_t;
    covered : boolean;
  end;

  fill_t : record
    valid : boolean;
    line : line_t;
    value : value_t;
  end;

  entry_t : record
    valid : boolean;
    complete : boolean;
    line : line_t;
    result : value_t;
    sequence : sequence_t;
  end;

  owner_t : enum { OWNER_NONE, OWNER_QUAD, OWNER_FILL };

var
  -- export crossbar
  source_token : token_t;
  source_sent : boolean;

  -- quad queue, fill buffer and drain buffer
  queue : array [0..QUEUE_DEPTH-1] of quad_t;
  fill : array [0..FILL_DEPTH-1] of fill_t;
  drain : array [0..DRAIN_DEPTH-1] of entry_t;
  drain_out : entry_t;
  issue_sequence : sequence_t;

  -- color cache lines
  cache : array [line_t] of value_t;
  owner : array [line_t] of owner_t;

  -- ring node and shadow state
  ring_state : ring_state_t;
  shadow_config : token_t;
  shadow_token : token_t;
  shadow_armed : boolean;
  arm_request : boolean;
  arm_acknowledge_sync : boolean;

  -- active state in the core
  active_valid : boolean;
  active_token : token_t;
  active_config : token_t;
  arm_acknowledge : boolean;
  arm_request_sync : boolean;

  -- L2 and the sequential reference
  golden : array [line_t] of value_t;
  outstanding : array [line_t] of 0..OUTSTANDING_MAX;

-- Empty slots

procedure empty_quad(var q : quad_t);
begin
  q.valid := false;
  undefine q.line;
  undefine q.token;
  undefine q.covered;
end;

procedure empty_fill(var f : fill_t);
begin
  f.valid := false;
  undefine f.line;
  undefine f.value;
end;

procedure empty_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.complete;
  undefine e.line;
  undefine e.result;
  undefine e.sequence;
end;

function blend(v : value_t) : value_t;
begin
  return (v + 1) % VALUE_COUNT;
end;

function next_token(t : token_t) : token_t;
begin
  return (t + 1) % TOKEN_COUNT;
end;

-- Keep tokens relative to the ring's next draw and sequence numbers relative
-- to the next drain that the L2 expects. States that differ only by such an
-- offset behave alike, and this keeps them from being counted twice.

function previous_token(t : token_t) : token_t;
begin
  return (t + TOKEN_COUNT - 1) % TOKEN_COUNT;
end;

procedure rotate_tokens();
begin
  source_token := previous_token(source_token);
  shadow_config := previous_token(shadow_config);
  shadow_token := previous_token(shadow_token);
  if active_valid then
    active_token := previous_token(active_token);
    active_config := previous_token(active_config);
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if queue[i].valid then
      queue[i].token := previous_token(queue[i].token);
    endif;
  endfor;
end;

procedure rotate_sequences();
begin
  issue_sequence := (issue_sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  for i : 0..DRAIN_DEPTH-1 do
    if drain[i].valid then
      drain[i].sequence := (drain[i].sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
    endif;
  endfor;
end;

-- Tables

function quad_in_flight(l : line_t) : boolean;
begin
  for i : 0..DRAIN_DEPTH-1 do
    if drain[i].valid & !drain[i].complete & drain[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function fill_pending(l : line_t) : boolean;
begin
  for i : 0..FILL_DEPTH-1 do
    if fill[i].valid & fill[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

startstate
begin
  source_token := 0;
  source_sent := false;
  for i : 0..QUEUE_DEPTH-1 do
    empty_quad(queue[i]);
  endfor;
  for i : 0..FILL_DEPTH-1 do
    empty_fill(fill[i]);
  endfor;
  for i : 0..DRAIN_DEPTH-1 do
    empty_entry(drain[i]);
  endfor;
  empty_entry(drain_out);
  issue_sequence := 0;
  for l : line_t do
    cache[l] := 0;
    golden[l] := 0;
    owner[l] := OWNER_NONE;
    outstanding[l] := 0;
  endfor;
  ring_state := RING_FREE;
  shadow_config := 0;
  shadow_token := 0;
  shadow_armed := false;
  arm_request := false;
  arm_acknowledge_sync := false;
  active_valid := false;
  undefine active_token;
  undefine active_config;
  arm_acknowledge := false;
  arm_request_sync := false;
end;

-- Export crossbar: quads of the current draw, at least one a draw

ruleset l : line_t; covered : boolean do
rule "quad port transfer"
  !queue[QUEUE_DEPTH-1].valid
==>
var placed : boolean;
begin
  placed := false;
  for i : 0..QUEUE_DEPTH-1 do
    if !queue[i].valid & !placed then
      queue[i].valid := true;
      queue[i].line := l;
      queue[i].token := source_token;
      queue[i].covered := covered;
      placed := true;
    endif;
  endfor;
  if covered then
    outstanding[l] := outstanding[l] + 1;
  endif;
  source_sent := true;
end;
end;

rule "export crossbar starts the next draw"
  source_sent
==>
begin
  source_token := next_token(source_token);
  source_sent := false;
end;

-- L2: fills a line only after every earlier quad of that line drained

ruleset l : line_t; v : value_t do
rule "fill port transfer"
  !fill[FILL_DEPTH-1].valid & outstanding[l] = 0
==>
var placed : boolean;
begin
  placed := false;
  for i : 0..FILL_DEPTH-1 do
    if !fill[i].valid & !placed then
      fill[i].valid := true;
      fill[i].line := l;
      fill[i].value := v;
      placed := true;
    endif;
  endfor;
  golden[l] := v;
end;
end;

rule "drain port transfer"
  drain_out.valid
==>
begin
  if outstanding[drain_out.line] = 0 then
    error "L2 receives a drain that it does not expect";
  endif;
  assert drain_out.sequence = 0 "drains out of issue order";
  outstanding[drain_out.line] := outstanding[drain_out.line] - 1;
  empty_entry(drain_out);
  rotate_sequences();
end;

-- Ring: shadow writes of a draw, then its arm

rule "ring writes the shadow"
  ring_state = RING_FREE
==>
begin
  shadow_config := 0;
  shadow_armed := false;
  ring_state := RING_WRITTEN;
end;

rule "ring arm packet"
  ring_state = RING_WRITTEN
==>
begin
  shadow_token := 0;
  shadow_armed := true;
  ring_state := RING_ARMED;
end;

rule "ring raises arm_request"
  ring_state = RING_ARMED & !arm_acknowledge_sync
==>
begin
  arm_request := true;
  ring_state := RING_HOLD;
end;

rule "ring sees arm_acknowledge change"
  arm_acknowledge_sync != arm_acknowledge
==>
begin
  arm_acknowledge_sync := arm_acknowledge;
  if arm_acknowledge_sync then
    if ring_state != RING_HOLD then
      error "ring receives an acknowledge without a request";
    endif;
    arm_request := false;
    rotate_tokens();
    ring_state := RING_FREE;
  else
    if arm_request then
      error "acknowledge falls while the request is high";
    endif;
  endif;
end;

-- Core: copy of the shadow and the four-phase handshake

rule "core sees arm_request change"
  arm_request_sync != arm_request
==>
begin
  arm_request_sync := arm_request;
  if arm_request_sync & arm_acknowledge then
    error "request rises before the last acknowledge fell";
  endif;
  if !arm_request_sync & !arm_acknowledge then
    error "request withdrawn before the copy";
  endif;
end;

rule "core copies the shadow"
  arm_request_sync & !arm_acknowledge
  & ((active_valid & shadow_token = active_token)
     | (queue[0].valid & queue[0].token = shadow_token
        & !(active_valid & queue[0].token = active_token)))
==>
begin
  if ring_state != RING_HOLD | !shadow_armed then
    error "copy of a shadow that is not held";
  endif;
  active_valid := true;
  active_token := shadow_token;
  active_config := shadow_config;
  arm_acknowledge := true;
end;

rule "core drops arm_acknowledge"
  arm_acknowledge & !arm_request_sync
==>
begin
  arm_acknowledge := false;
end;

-- Issue: the head quad, in arrival order

rule "drop quad without coverage"
  queue[0].valid & !queue[0].covered
  & active_valid & queue[0].token = active_token
==>
begin
  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  empty_quad(queue[QUEUE_DEPTH-1]);
end;

rule "issue quad"
  queue[0].valid & queue[0].covered
  & active_valid & queue[0].token = active_token
  & !quad_in_flight(queue[0].line) & !fill_pending(queue[0].line)
  & !drain[DRAIN_DEPTH-1].valid
==>
var
  l : line_t;
  placed : boolean;
begin
  l := queue[0].line;
  assert active_config = queue[0].token "quad blended with another draw's state";
  if owner[l] != OWNER_NONE then
    error "second writer of a line";
  endif;
  owner[l] := OWNER_QUAD;
  assert cache[l] = golden[l] "quad reads a stale line";

  -- Reserve the drain entry in issue order
  placed := false;
  for i : 0..DRAIN_DEPTH-1 do
    if !drain[i].valid & !placed then
      drain[i].valid := true;
      drain[i].complete := false;
      drain[i].line := l;
      drain[i].result := blend(cache[l]);
      drain[i].sequence := issue_sequence;
      placed := true;
    endif;
  endfor;
  golden[l] := blend(golden[l]);
  issue_sequence := (issue_sequence + 1) % SEQUENCE_COUNT;

  for i : 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  empty_quad(queue[QUEUE_DEPTH-1]);
end;

-- Write-back, in any order among lines

ruleset i : 0..DRAIN_DEPTH-1 do
rule "write back"
  drain[i].valid & !drain[i].complete
==>
var l : line_t;
begin
  l := drain[i].line;
  if owner[l] != OWNER_QUAD then
    error "write-back to a line that the quad does not own";
  endif;
  cache[l] := drain[i].result;
  owner[l] := OWNER_NONE;
  drain[i].complete := true;
end;
end;

-- Fill write: the oldest fill, once no quad of its line is in flight

rule "write fill"
  fill[0].valid & !quad_in_flight(fill[0].line)
==>
var l : line_t;
begin
  l := fill[0].line;
  if owner[l] != OWNER_NONE then
    error "fill written while the line has another writer";
  endif;
  cache[l] := fill[0].value;
  for i : 0..FILL_DEPTH-2 do
    fill[i] := fill[i+1];
  endfor;
  empty_fill(fill[FILL_DEPTH-1]);
end;

-- Drain buffer to the drain port register

rule "load drain register"
  !drain_out.valid & drain[0].valid & drain[0].complete
==>
begin
  drain_out := drain[0];
  for i : 0..DRAIN_DEPTH-2 do
    drain[i] := drain[i+1];
  endfor;
  empty_entry(drain[DRAIN_DEPTH-1]);
end;

-- The block can always return to rest
liveness "everything drains"
  !queue[0].valid & !fill[0].valid & !drain[0].valid & !drain_out.valid
  & ring_state = RING_FREE & !arm_request & !arm_acknowledge
  & !arm_request_sync & !arm_acknowledge_sync;
