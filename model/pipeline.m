-- Write sequencer, issue stage and SRAM stages cycle by cycle, at one way and two buckets.

const
  BUCKETS: 2;
  NONE: BUCKETS;                      -- no lookup, learn command or fault this cycle
  HAZARD_DEPTH: 2;
  SEQ_MOD: 4;
  AGE_STALE: HAZARD_DEPTH + 1;
  REPAIR_DEPTH: 2;
  LOOKUPS: 2;                         -- lookups in flight at once
  SPACING: 8;                         -- cycles from one write to the next
  PRIMARY_AGE: 3;                     -- cycles from issue to the primary SRAM edge
  MIRROR_AGE: 6;                      -- cycles from issue to the mirror SRAM edge
  REQUEST_AGE: 11;                    -- cycles from issue to the repair request at the port
  BACKLOG_MAX: REPAIR_DEPTH;

  -- Deliberate faults, set by the model recipe (1 by hand) to show what each check catches.
  -- 0 none, 1 age counted at the issue stage, 2 enqueue age misses a write sent at the
  -- same edge, 3 mirror written two cycles after the stage at which lookups read it,
  -- 4 no round robin, 5 a full queue takes a request whenever a write is sent,
  -- 6 a request that takes the place of a leaving entry misses a write sent at that edge
  FAULT: 0;

type
  bucket_t: 0..BUCKETS-1;
  choice_t: 0..BUCKETS;
  seq_t: 0..SEQ_MOD-1;
  age_t: 0..AGE_STALE;
  generation_t: 0..1;                 -- learn writes to a bucket, modulo two

  -- A word is its generation, and a reference flag that is cleared when a learn write
  -- to its bucket passes the issue stage after the lookup that read it.
  word_t: record
    generation: generation_t;
    current: boolean;
  end;

  copy_t: record
    generation: generation_t;
    bad: boolean;
  end;

  lookup_t: record
    valid: boolean;
    age: 0..REQUEST_AGE;
    bucket: bucket_t;
    tag: seq_t;
    expected: generation_t;           -- the table when it was issued
    primary: copy_t;
    word: word_t;
  end;

  request_t: record
    valid: boolean;
    bucket: bucket_t;
    word: word_t;
    tag: seq_t;
    age: age_t;
  end;

  write_t: record                     -- wr_ registers
    valid: boolean;
    learn: boolean;
    bucket: bucket_t;
    word: word_t;
    seq: seq_t;
  end;

  sram_write_t: record
    valid: boolean;
    age: 0..MIRROR_AGE + 2;
    bucket: bucket_t;
    generation: generation_t;
  end;

  hazard_t: record
    valid: boolean;
    bucket: bucket_t;
    seq: seq_t;
  end;

-- Sequence numbers are stored relative to the sequencer's count, which stays zero.
var
  -- TOP AND WAY
  issue_count: seq_t;
  lookups: array[0..LOOKUPS-1] of lookup_t;
  sram_write: sram_write_t;
  primary: array[bucket_t] of copy_t;
  mirror: array[bucket_t] of copy_t;
  table: array[bucket_t] of generation_t;

  -- REPAIR PARTITION
  input: request_t;                   -- rep_ input register, age unused
  queue: array[0..REPAIR_DEPTH-1] of request_t;
  hazard: array[0..HAZARD_DEPTH-1] of hazard_t;
  spacing: 0..SPACING-1;
  last_learn: boolean;
  command_valid: boolean;
  command_bucket: bucket_t;
  wr: write_t;
  backlog: 0..BACKLOG_MAX;            -- dropped events not yet pulsed

  -- REFERENCE
  head_wait: 0..2*SPACING;
  learn_wait: 0..2*SPACING;

-- ARITHMETIC

function earlier(seq: seq_t): seq_t;
begin
  return (seq + SEQ_MOD - 1) % SEQ_MOD;
end;

function distance(later: seq_t; before: seq_t): seq_t;
begin
  return (later + SEQ_MOD - before) % SEQ_MOD;
end;

function saturate(age: 0..SEQ_MOD): age_t;
begin
  if age > HAZARD_DEPTH then
    return AGE_STALE;
  endif;
  return age;
end;

-- CLEARING

procedure clear_lookup(var lookup: lookup_t);
begin
  lookup.valid := false;
  undefine lookup.age;
  undefine lookup.bucket;
  undefine lookup.tag;
  undefine lookup.expected;
  undefine lookup.primary;
  undefine lookup.word;
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.bucket;
  undefine request.word;
  undefine request.tag;
  undefine request.age;
end;

procedure clear_write(var write: write_t);
begin
  write.valid := false;
  undefine write.learn;
  undefine write.bucket;
  undefine write.word;
  undefine write.seq;
end;

procedure clear_sram_write();
begin
  sram_write.valid := false;
  undefine sram_write.age;
  undefine sram_write.bucket;
  undefine sram_write.generation;
end;

-- DROP RULE

function droppable(request: request_t): boolean;
begin
  if FAULT = 1 then
    if distance(issue_count, request.tag) > HAZARD_DEPTH then
      return true;
    endif;
  elsif request.age = AGE_STALE then
    return true;
  endif;
  for i: 0..HAZARD_DEPTH-1 do
    if hazard[i].valid & hazard[i].bucket = request.bucket
       & distance(hazard[i].seq, request.tag) < HAZARD_DEPTH then
      return true;
    endif;
  endfor;
  return false;
end;

function queued(): 0..REPAIR_DEPTH;
var count: 0..REPAIR_DEPTH;
begin
  count := 0;
  for i: 0..REPAIR_DEPTH-1 do
    if queue[i].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function mirror_write_age(): 0..MIRROR_AGE + 2;
begin
  if FAULT = 3 then
    return MIRROR_AGE + 2;
  endif;
  return MIRROR_AGE;
end;

-- ONE CLOCK EDGE
-- The decisions and every update below read the values of the cycle before the edge.

procedure clock(new_lookup: choice_t; new_command: choice_t; fault: choice_t);
var head: request_t;
var drop_head: boolean;
var ready: boolean;
var send_repair: boolean;
var send_learn: boolean;
var send: boolean;
var enqueue_drop: boolean;
var enqueue: boolean;
var count: 0..REPAIR_DEPTH;
var arriving: request_t;
var events: 0..BACKLOG_MAX + 2;
var slot: 0..LOOKUPS;
var write_edge: 0..MIRROR_AGE + 2;
begin
  -- SEQUENCER DECISION
  head := queue[0];
  drop_head := head.valid & droppable(head);
  ready := head.valid & !drop_head;
  if FAULT = 4 then
    send_repair := spacing = 0 & ready;
    send_learn := spacing = 0 & command_valid & !ready;
  else
    send_repair := spacing = 0 & ready & (last_learn | !command_valid);
    send_learn := spacing = 0 & command_valid & (!last_learn | !ready);
  endif;
  send := send_repair | send_learn;

  -- SRAM STAGES
  write_edge := 0;
  if sram_write.valid then
    sram_write.age := sram_write.age + 1;
    write_edge := sram_write.age;
    if sram_write.age = PRIMARY_AGE then
      primary[sram_write.bucket].generation := sram_write.generation;
      primary[sram_write.bucket].bad := false;
    endif;
    if sram_write.age = mirror_write_age() then
      mirror[sram_write.bucket].generation := sram_write.generation;
      mirror[sram_write.bucket].bad := false;
      clear_sram_write();
    endif;
  endif;

  -- LOOKUP STAGES
  clear_request(arriving);
  for i: 0..LOOKUPS-1 do
    if lookups[i].valid then
      if lookups[i].age = REQUEST_AGE then
        arriving.valid := true;
        arriving.bucket := lookups[i].bucket;
        arriving.word := lookups[i].word;
        arriving.tag := lookups[i].tag;
        clear_lookup(lookups[i]);
      else
        lookups[i].age := lookups[i].age + 1;
        assert !(write_edge = PRIMARY_AGE & lookups[i].age = PRIMARY_AGE) "lookup and write on one primary SRAM edge";
        assert !(write_edge = mirror_write_age() & lookups[i].age = MIRROR_AGE) "lookup and write on one mirror SRAM edge";
        if lookups[i].age = PRIMARY_AGE then
          lookups[i].primary := primary[lookups[i].bucket];
        elsif lookups[i].age = MIRROR_AGE then
          if !lookups[i].primary.bad then
            assert lookups[i].primary.generation = lookups[i].expected "lookup returns a stale word";
          elsif !mirror[lookups[i].bucket].bad then
            assert mirror[lookups[i].bucket].generation = lookups[i].expected "lookup returns a stale word";
          endif;
          if lookups[i].primary.bad & !mirror[lookups[i].bucket].bad then
            lookups[i].word.generation := mirror[lookups[i].bucket].generation;
            undefine lookups[i].primary;
            undefine lookups[i].expected;
          else
            clear_lookup(lookups[i]);
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- ISSUE STAGE
  if wr.valid then
    assert wr.seq = issue_count "write out of sequence order";
    assert !sram_write.valid "two writes in the SRAM stages";
    sram_write.valid := true;
    sram_write.age := 0;
    sram_write.bucket := wr.bucket;
    if wr.learn then
      table[wr.bucket] := 1 - table[wr.bucket];
      sram_write.generation := table[wr.bucket];
      for i: 0..LOOKUPS-1 do
        if lookups[i].valid & lookups[i].bucket = wr.bucket then
          lookups[i].word.current := false;
        endif;
      endfor;
      if arriving.valid & arriving.bucket = wr.bucket then
        arriving.word.current := false;
      endif;
      if input.valid & input.bucket = wr.bucket then
        input.word.current := false;
      endif;
      for i: 0..REPAIR_DEPTH-1 do
        if queue[i].valid & queue[i].bucket = wr.bucket then
          queue[i].word.current := false;
        endif;
      endfor;
      if head.valid & head.bucket = wr.bucket then
        head.word.current := false;
      endif;
    else
      assert wr.word.current "write-back overwrites a newer write";
      sram_write.generation := wr.word.generation;
    endif;
    issue_count := (issue_count + 1) % SEQ_MOD;
  elsif new_lookup != NONE then
    slot := 0;
    while lookups[slot].valid do
      slot := slot + 1;
    endwhile;
    lookups[slot].valid := true;
    lookups[slot].age := 0;
    lookups[slot].bucket := new_lookup;
    lookups[slot].tag := issue_count;
    lookups[slot].expected := table[new_lookup];
    lookups[slot].word.current := true;
  endif;

  -- ENQUEUE
  -- A request that matches an entry leaving at this edge is still merged, and a request
  -- that finds the queue full takes the place of an entry leaving at this edge.
  count := 0;
  for i: 0..REPAIR_DEPTH-1 do
    if queue[i].valid then
      count := count + 1;
    endif;
  endfor;
  enqueue_drop := input.valid & exists i: 0..REPAIR_DEPTH-1 do queue[i].valid & queue[i].bucket = input.bucket end;
  if FAULT = 5 then
    enqueue := input.valid & !enqueue_drop & (count < REPAIR_DEPTH | send);
  else
    enqueue := input.valid & !enqueue_drop & (count < REPAIR_DEPTH | send_repair | drop_head);
  endif;
  if enqueue then
    input.age := saturate(distance(0, input.tag));
    if send & FAULT != 2 & !(FAULT = 6 & count = REPAIR_DEPTH) & input.age < AGE_STALE then
      input.age := input.age + 1;
    endif;
  endif;

  -- QUEUE
  for i: 0..REPAIR_DEPTH-1 do
    if queue[i].valid & send & queue[i].age < AGE_STALE then
      queue[i].age := queue[i].age + 1;
    endif;
  endfor;
  if send_repair | drop_head then
    for i: 0..REPAIR_DEPTH-1 do
      if i < REPAIR_DEPTH-1 then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    clear_request(queue[REPAIR_DEPTH - 1]);
    count := count - 1;
  endif;
  if enqueue then
    assert count < REPAIR_DEPTH "request enqueued into a full queue";
    queue[count] := input;
  endif;
  input := arriving;

  -- DROPPED EVENTS
  events := backlog;
  if enqueue_drop then
    events := events + 1;
  endif;
  if drop_head then
    events := events + 1;
  endif;
  if events > 0 then
    events := events - 1;
  endif;
  assert events <= BACKLOG_MAX "dropped-event backlog overflows";
  backlog := events;

  -- HAZARD BUFFER
  -- The buffer takes a write from the wr_ registers, at the edge at which the issue
  -- register takes it too, so a drop decided in the cycle after a send misses that write.
  if wr.valid then
    for i := HAZARD_DEPTH-1 to 0 by -1 do
      if i > 0 then
        hazard[i] := hazard[i - 1];
      endif;
    endfor;
    hazard[0].valid := true;
    hazard[0].bucket := wr.bucket;
    hazard[0].seq := wr.seq;
  endif;

  -- WRITE REGISTERS AND SEQUENCE NUMBERS
  if send then
    wr.valid := true;
    wr.learn := send_learn;
    wr.seq := 0;
    if send_learn then
      wr.bucket := command_bucket;
      undefine wr.word;
    else
      wr.bucket := head.bucket;
      wr.word := head.word;
    endif;

    -- renumber so that the sequencer's count stays zero
    wr.seq := earlier(wr.seq);
    issue_count := earlier(issue_count);
    for i: 0..HAZARD_DEPTH-1 do
      if hazard[i].valid then
        hazard[i].seq := earlier(hazard[i].seq);
      endif;
    endfor;
    for i: 0..LOOKUPS-1 do
      if lookups[i].valid then
        lookups[i].tag := earlier(lookups[i].tag);
      endif;
    endfor;
    if input.valid then
      input.tag := earlier(input.tag);
    endif;
    for i: 0..REPAIR_DEPTH-1 do
      if queue[i].valid then
        queue[i].tag := earlier(queue[i].tag);
      endif;
    endfor;
    spacing := SPACING - 1;
    last_learn := send_learn;
  else
    clear_write(wr);
    if spacing > 0 then
      spacing := spacing - 1;
    endif;
  endif;

  -- LEARN COMMAND REGISTER
  if send_learn then
    command_valid := false;
    undefine command_bucket;
  elsif !command_valid & new_command != NONE then
    command_valid := true;
    command_bucket := new_command;
  endif;

  -- WAITING TIMES
  if queue[0].valid & !(send_repair | drop_head) & head.valid then
    head_wait := head_wait + 1;
  else
    head_wait := 0;
  endif;
  if command_valid & !send_learn then
    learn_wait := learn_wait + 1;
  else
    learn_wait := 0;
  endif;
  assert head_wait < 2 * SPACING "repair request waits too long at the head";
  assert learn_wait < 2 * SPACING "learn write waits too long";

  -- FAULTS
  if fault != NONE then
    primary[fault].bad := true;
  endif;
end;

-- START

startstate
begin
  issue_count := 0;
  for i: 0..LOOKUPS-1 do
    clear_lookup(lookups[i]);
  endfor;
  clear_sram_write();
  for b: bucket_t do
    primary[b].generation := 0;
    primary[b].bad := false;
    mirror[b] := primary[b];
    table[b] := 0;
  endfor;

  clear_request(input);
  for i: 0..REPAIR_DEPTH-1 do
    clear_request(queue[i]);
  endfor;
  for i: 0..HAZARD_DEPTH-1 do
    hazard[i].valid := false;
    undefine hazard[i].bucket;
    undefine hazard[i].seq;
  endfor;
  spacing := 0;
  last_learn := false;
  command_valid := false;
  undefine command_bucket;
  clear_write(wr);
  backlog := 0;
  head_wait := 0;
  learn_wait := 0;
end;

-- INPUTS OF ONE CYCLE
-- A lookup waits while a write takes the issue slot, a command is offered only to an
-- empty command register, and a primary copy fails parity at most once before it is written.

ruleset new_lookup: choice_t; new_command: choice_t; fault: choice_t do
  rule "cycle"
    (new_lookup = NONE | !wr.valid & exists i: 0..LOOKUPS-1 do !lookups[i].valid end)
    & (new_command = NONE | !command_valid)
    & (fault = NONE | !primary[fault].bad)
  ==>
  begin
    clock(new_lookup, new_command, fault);
  endrule;
endruleset;

-- PROPERTIES

invariant "copies that pass parity hold the last learn write once it has reached them"
  forall b: bucket_t do
    (primary[b].bad | primary[b].generation = table[b] | sram_write.valid & sram_write.bucket = b)
    & (mirror[b].bad | mirror[b].generation = table[b] | sram_write.valid & sram_write.bucket = b)
  end;

-- Every head and every learn write is decided within 2 * SPACING cycles, which bounds the
-- time in which the queues drain. This stands in for a liveness property, whose check
-- takes far longer than the model.
invariant "dropped-event backlog and queue fit in the queue depth"
  backlog + queued() <= REPAIR_DEPTH;
