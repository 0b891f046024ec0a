-- Issue and write-back pipeline

const
  READ1_AGE : 2;
  WRITE0_AGE : 5;
  WRITE1_AGE : 7;
  QUEUE_DEPTH : 2;
  FILL_DEPTH : 2;
  DRAIN_DEPTH : 5;
  SEQUENCE_COUNT : 7;
  GUARD_DELAY : 4;
  FILL_BOUND : 30;
  STALL_LIMIT : 9;

type
  line_t : scalarset(2);
  word_t : 0..1;
  age_t : 1..WRITE1_AGE;
  sequence_t : 0..SEQUENCE_COUNT-1;

  -- A fresh quad goes to a line that no other quad or fill uses. It stands
  -- for the full-rate stream to other lines without tracking them.
  quad_t : record
    valid : boolean;
    fresh : boolean;
    line : line_t;
  end;

  stage_t : record
    valid : boolean;
    fresh : boolean;
    line : line_t;
    sequence : sequence_t;
  end;

  fill_t : record
    valid : boolean;
    line : line_t;
    written : array [word_t] of boolean;
  end;

  entry_t : record
    valid : boolean;
    sequence : sequence_t;
    written : array [word_t] of boolean;
  end;

var
  odd : boolean;
  queue : array [0..QUEUE_DEPTH-1] of quad_t;
  stage : array [age_t] of stage_t;
  inflight : array [line_t] of boolean;
  fill : array [0..FILL_DEPTH-1] of fill_t;
  drain : array [0..DRAIN_DEPTH-1] of entry_t;
  drain_valid : boolean;
  drain_sequence : sequence_t;
  issue_sequence : sequence_t;
  guard_count : 0..GUARD_DELAY;
  fill_wait : 0..FILL_BOUND;
  stall_count : 0..STALL_LIMIT;

-- Empty slots

procedure empty_quad(var q : quad_t);
begin
  q.valid := false;
  undefine q.fresh;
  undefine q.line;
end;

procedure empty_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.fresh;
  undefine s.line;
  undefine s.sequence;
end;

procedure empty_fill(var f : fill_t);
begin
  f.valid := false;
  undefine f.line;
  undefine f.written;
end;

procedure empty_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.sequence;
  undefine e.written;
end;

-- Table lookups

function fill_pending(l : line_t) : boolean;
begin
  for i : 0..FILL_DEPTH-1 do
    if fill[i].valid & fill[i].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function drain_count() : 0..DRAIN_DEPTH;
var n : 0..DRAIN_DEPTH;
begin
  n := 0;
  for i : 0..DRAIN_DEPTH-1 do
    if drain[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_count() : 0..FILL_DEPTH;
var n : 0..FILL_DEPTH;
begin
  n := 0;
  for i : 0..FILL_DEPTH-1 do
    if fill[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Ghost view of the pipeline, independent of the in-flight table

function quads_on_line(l : line_t) : 0..WRITE1_AGE;
var n : 0..WRITE1_AGE;
begin
  n := 0;
  for a : age_t do
    if stage[a].valid & !stage[a].fresh & stage[a].line = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_has_written(l : line_t; w : word_t) : boolean;
begin
  for i : 0..FILL_DEPTH-1 do
    if fill[i].valid & fill[i].line = l & fill[i].written[w] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure write_entry(s : sequence_t; w : word_t);
var hits : 0..DRAIN_DEPTH;
begin
  hits := 0;
  for i : 0..DRAIN_DEPTH-1 do
    if drain[i].valid & drain[i].sequence = s then
      assert !drain[i].written[w] "drain word written twice";
      drain[i].written[w] := true;
      hits := hits + 1;
    endif;
  endfor;
  assert hits = 1 "write-back without exactly one drain entry";
end;

-- Keep sequence numbers relative to the next drain that the L2 expects, so
-- that states differing only by that offset are explored once

function previous_sequence(n : sequence_t) : sequence_t;
begin
  return (n + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
end;

procedure rotate_sequences();
begin
  issue_sequence := previous_sequence(issue_sequence);
  if drain_valid then
    drain_sequence := previous_sequence(drain_sequence);
  endif;
  for a : age_t do
    if stage[a].valid then
      stage[a].sequence := previous_sequence(stage[a].sequence);
    endif;
  endfor;
  for i : 0..DRAIN_DEPTH-1 do
    if drain[i].valid then
      drain[i].sequence := previous_sequence(drain[i].sequence);
    endif;
  endfor;
end;

startstate
begin
  odd := false;
  for i : 0..QUEUE_DEPTH-1 do
    empty_quad(queue[i]);
  endfor;
  for a : age_t do
    empty_stage(stage[a]);
  endfor;
  for l : line_t do
    inflight[l] := false;
  endfor;
  for i : 0..FILL_DEPTH-1 do
    empty_fill(fill[i]);
  endfor;
  for i : 0..DRAIN_DEPTH-1 do
    empty_entry(drain[i]);
  endfor;
  drain_valid := false;
  undefine drain_sequence;
  issue_sequence := 0;
  guard_count := 0;
  fill_wait := 0;
  stall_count := 0;
end;

-- One core clock, with the inputs of the quad, fill and drain ports

ruleset quad_offer : boolean; quad_fresh : boolean; quad_line : line_t;
        fill_offer : boolean; fill_line : line_t;
        drain_ready : boolean do
rule "clock"
  true
==>
var
  bank_use : array [word_t] of 0..3;
  drain_take : boolean;
  drain_load : boolean;
  issue : boolean;
  head : quad_t;
  eligible : boolean;
  fill_write : array [word_t] of boolean;
  fill_done : boolean;
  fill_persisted : boolean;
  placed : boolean;
  progress : boolean;
  busy : boolean;
  fill_head_line : line_t;
  fills_at_start : 0..FILL_DEPTH;
  queue_at_start : 0..QUEUE_DEPTH;
  s : stage_t;
begin
  for w : word_t do
    bank_use[w] := 0;
    fill_write[w] := false;
  endfor;

  -- Decide from the state at the clock edge
  drain_take := drain_valid & drain_ready;
  drain_load := (drain_ready | !drain_valid) & drain[0].valid
                & drain[0].written[0] & drain[0].written[1];
  head := queue[0];
  issue := !odd & head.valid & drain_count() < DRAIN_DEPTH & guard_count < GUARD_DELAY;
  if issue & !head.fresh then
    issue := !inflight[head.line] & !fill_pending(head.line);
  endif;
  eligible := fill[0].valid & !inflight[fill[0].line];
  if odd & eligible then
    for w : word_t do
      if w = 0 then
        fill_write[w] := !fill[0].written[w] & !stage[WRITE0_AGE].valid;
      else
        fill_write[w] := !fill[0].written[w] & !stage[WRITE1_AGE].valid;
      endif;
    endfor;
  endif;
  fills_at_start := fill_count();
  queue_at_start := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if queue[i].valid then
      queue_at_start := queue_at_start + 1;
    endif;
  endfor;

  busy := queue[0].valid | fill[0].valid | drain[0].valid | drain_valid;
  for a : age_t do
    busy := busy | stage[a].valid;
  endfor;
  progress := drain_take | drain_load | issue | fill_write[0] | fill_write[1]
              | stage[WRITE0_AGE].valid | stage[WRITE1_AGE].valid;

  -- Drain port to the L2
  if drain_take then
    assert drain_sequence = 0 "drain lost or repeated";
    drain_valid := false;
    undefine drain_sequence;
  endif;
  if drain_load then
    drain_valid := true;
    drain_sequence := drain[0].sequence;
    for i : 0..DRAIN_DEPTH-2 do
      drain[i] := drain[i+1];
    endfor;
    empty_entry(drain[DRAIN_DEPTH-1]);
  endif;

  -- Write back words of quads, odd cycles only
  s := stage[WRITE0_AGE];
  if s.valid then
    assert odd "word 0 written in an even cycle";
    bank_use[0] := bank_use[0] + 1;
    if !s.fresh then
      assert !fill_has_written(s.line, 0) "later fill written before a quad's word 0";
    endif;
    write_entry(s.sequence, 0);
  endif;
  s := stage[WRITE1_AGE];
  if s.valid then
    assert odd "word 1 written in an even cycle";
    bank_use[1] := bank_use[1] + 1;
    write_entry(s.sequence, 1);
    if !s.fresh then
      assert !fill_has_written(s.line, 1) "later fill written before a quad's word 1";
      inflight[s.line] := false;
    endif;
  endif;

  -- Read word 1 two cycles after issue
  s := stage[READ1_AGE];
  if s.valid then
    bank_use[1] := bank_use[1] + 1;
    if !s.fresh then
      assert quads_on_line(s.line) = 1 "word 1 read while an earlier write is pending";
      assert !fill_has_written(s.line, 1) "word 1 read sees a later fill";
    endif;
  endif;

  -- Write fill words into free banks
  if fill_write[0] | fill_write[1] then
    fill_head_line := fill[0].line;
    assert quads_on_line(fill_head_line) = 0 "fill written while a quad of its line is in flight";
    for w : word_t do
      if fill_write[w] then
        bank_use[w] := bank_use[w] + 1;
        fill[0].written[w] := true;
      endif;
    endfor;
  endif;
  fill_done := fill[0].valid & fill[0].written[0] & fill[0].written[1];
  if fill_done then
    for i : 0..FILL_DEPTH-2 do
      fill[i] := fill[i+1];
    endfor;
    empty_fill(fill[FILL_DEPTH-1]);
  endif;

  -- Issue the head quad and read word 0
  if issue then
    bank_use[0] := bank_use[0] + 1;
    if !head.fresh then
      assert quads_on_line(head.line) = 0 "quad issued while a write to its line is pending";
      assert !fill_pending(head.line) "quad issued behind an accepted fill";
      inflight[head.line] := true;
    endif;
    placed := false;
    for i : 0..DRAIN_DEPTH-1 do
      if !drain[i].valid & !placed then
        drain[i].valid := true;
        drain[i].sequence := issue_sequence;
        drain[i].written[0] := false;
        drain[i].written[1] := false;
        placed := true;
      endif;
    endfor;
    assert placed "no drain entry for an issued quad";
    for i : 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i+1];
    endfor;
    empty_quad(queue[QUEUE_DEPTH-1]);
  endif;

  -- Accept a quad into the queue, odd cycles only
  if quad_offer & odd & queue_at_start < QUEUE_DEPTH then
    placed := false;
    for i : 0..QUEUE_DEPTH-1 do
      if !queue[i].valid & !placed then
        queue[i].valid := true;
        queue[i].fresh := quad_fresh;
        if !quad_fresh then
          queue[i].line := quad_line;
        endif;
        placed := true;
      endif;
    endfor;
  endif;

  -- Accept a fill
  if fill_offer & fills_at_start < FILL_DEPTH then
    placed := false;
    for i : 0..FILL_DEPTH-1 do
      if !fill[i].valid & !placed then
        fill[i].valid := true;
        fill[i].line := fill_line;
        fill[i].written[0] := false;
        fill[i].written[1] := false;
        placed := true;
      endif;
    endfor;
  endif;

  -- Count the head fill's wait and the starvation guard
  fill_persisted := fills_at_start > 0 & !fill_done;
  if fill_persisted then
    if fill_wait + 1 >= FILL_BOUND then
      error "fill not written within the bound";
    endif;
    fill_wait := fill_wait + 1;
  else
    fill_wait := 0;
  endif;
  if fill_persisted & !inflight[fill[0].line] then
    if guard_count < GUARD_DELAY then
      guard_count := guard_count + 1;
    endif;
  else
    guard_count := 0;
  endif;

  -- Advance the pipeline
  for a := WRITE1_AGE to 2 by -1 do
    stage[a] := stage[a-1];
  endfor;
  if issue then
    stage[1].valid := true;
    stage[1].fresh := head.fresh;
    if !head.fresh then
      stage[1].line := head.line;
    endif;
    stage[1].sequence := issue_sequence;
    issue_sequence := (issue_sequence + 1) % SEQUENCE_COUNT;
  else
    empty_stage(stage[1]);
  endif;

  -- Check the banks
  for w : word_t do
    assert bank_use[w] <= 1 "two accesses to one bank in a cycle";
  endfor;

  -- Count cycles without progress while the L2 is ready
  if drain_ready & !progress & busy then
    if stall_count + 1 >= STALL_LIMIT then
      error "no progress while the L2 is ready";
    endif;
    stall_count := stall_count + 1;
  else
    stall_count := 0;
  endif;

  if drain_take then
    rotate_sequences();
  endif;

  odd := !odd;
end;
end;
