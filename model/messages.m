-- Messages of the write and repair protocol at one way, two buckets and a hazard buffer of two.

const
  BUCKETS: 2;
  VERSIONS: 1;                        -- bucket versions; the recipe sets 2 for the version fault
  HAZARD_DEPTH: 2;
  SEQ_MOD: 4;                         -- sequence numbers and lookup tags
  AGE_STALE: HAZARD_DEPTH + 1;        -- saturated age
  REPAIR_DEPTH: 2;
  FLIGHT_WRITES: 2;                   -- writes sent between a lookup and the enqueue of its request
  OUTSTANDING: 2;                     -- commands the learn engine keeps open
  TAGS: 2;                            -- enough to see two completions swap

  -- Deliberate protocol faults, set by the model recipe to show that each check can fail.
  -- 0 none, 1 no hazard match, 2 version compare, 3 age not saturated,
  -- 4 rejection completed at the sequencer, 5 no parity check
  FAULT: 0;

type
  bucket_t: 0..BUCKETS-1;
  version_t: 0..VERSIONS-1;
  seq_t: 0..SEQ_MOD-1;
  age_t: 0..AGE_STALE;
  tag_t: 0..TAGS-1;
  opcode_t: enum {WRITE, MOVE, RESERVED};          -- insert and delete are both one write

  -- A word is reduced to its version and a reference flag that says whether it still
  -- equals the last learn write to its bucket. Key, index and valid bit add nothing
  -- to the ordering, and the flag catches every stale copy without aliasing.
  word_t: record
    version: version_t;
    current: boolean;
  end;

  command_t: record
    opcode: opcode_t;
    bucket: bucket_t;                 -- a move leaves the other bucket
    version: version_t;
    old_version: version_t;
    tag: tag_t;
  end;

  request_t: record
    valid: boolean;
    bucket: bucket_t;
    word: word_t;
    parity_ok: boolean;
    tag: seq_t;
    age: age_t;                       -- writes sent since the tag, saturated
  end;

  item_t: record                      -- a write, or a rejection keeping its place in order
    valid: boolean;
    reject: boolean;
    learn: boolean;
    last: boolean;
    bucket: bucket_t;
    word: word_t;
    parity_ok: boolean;
    seq: seq_t;
    tag: tag_t;
  end;

  hazard_t: record
    valid: boolean;
    bucket: bucket_t;
    version: version_t;
    seq: seq_t;
  end;

  copy_t: record
    word: word_t;
    bad: boolean;
  end;

  open_t: record
    valid: boolean;
    tag: tag_t;
    reject: boolean;
  end;

-- Sequence numbers are kept relative to the sequencer's count, which is therefore always
-- zero: every stored number moves down by one when a write is sent. Only differences of
-- sequence numbers enter any decision, so this folds equal states together and changes
-- no behaviour.
var
  -- LEARN ENGINE
  credits: 0..1;
  credit_returning: boolean;
  open: array[0..OUTSTANDING-1] of open_t;
  next_tag: tag_t;
  next_version: array[bucket_t] of version_t;

  -- REPAIR PARTITION
  learn_queue_valid: boolean;         -- one entry
  learn_queue: command_t;
  command_valid: boolean;
  command: command_t;
  phase: 0..1;
  hazard: array[0..HAZARD_DEPTH-1] of hazard_t;       -- newest first
  repair: array[0..REPAIR_DEPTH-1] of request_t;      -- head first
  last_learn: boolean;
  path: item_t;

  -- TOP AND WAY
  issue_count: seq_t;
  primary: array[bucket_t] of copy_t;
  mirror: array[bucket_t] of copy_t;
  flight: request_t;                  -- age counts writes since the lookup

-- SEQUENCE ARITHMETIC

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

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.bucket;
  undefine request.word;
  undefine request.parity_ok;
  undefine request.tag;
  undefine request.age;
end;

procedure clear_item(var item: item_t);
begin
  item.valid := false;
  undefine item.reject;
  undefine item.learn;
  undefine item.last;
  undefine item.bucket;
  undefine item.word;
  undefine item.parity_ok;
  undefine item.seq;
  undefine item.tag;
end;

procedure clear_open(var entry: open_t);
begin
  entry.valid := false;
  undefine entry.tag;
  undefine entry.reject;
end;

procedure clear_command();
begin
  command_valid := false;
  undefine command;
  undefine phase;
end;

-- DROP RULE

function hazard_hit(request: request_t): boolean;
begin
  for i: 0..HAZARD_DEPTH-1 do
    if hazard[i].valid & hazard[i].bucket = request.bucket then
      if FAULT = 2 then
        return hazard[i].version != request.word.version;
      endif;
      if distance(hazard[i].seq, request.tag) < HAZARD_DEPTH then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function droppable(request: request_t): boolean;
begin
  if FAULT = 3 then
    if distance(0, request.tag) > HAZARD_DEPTH then
      return true;
    endif;
  elsif request.age = AGE_STALE then
    return true;
  endif;
  if FAULT = 1 then
    return false;
  endif;
  return hazard_hit(request);
end;

-- QUEUE STEPS

procedure pop_repair();
begin
  for i: 0..REPAIR_DEPTH-2 do
    repair[i] := repair[i + 1];
  endfor;
  clear_request(repair[REPAIR_DEPTH - 1]);
end;

procedure pop_open();
begin
  for i: 0..OUTSTANDING-2 do
    open[i] := open[i + 1];
  endfor;
  clear_open(open[OUTSTANDING - 1]);
end;

-- Completions reach the learn engine in the order in which they leave the issue stage,
-- so the learn engine checks each one as it is made.
procedure complete(tag: tag_t; reject: boolean);
begin
  assert open[0].valid "completion with no command open";
  assert open[0].tag = tag "completion out of command order";
  assert open[0].reject = reject "completion with the wrong status";
  pop_open();
end;

-- A write takes the next sequence number and ages every waiting request.
procedure send_write(bucket: bucket_t; word: word_t; learn: boolean; last: boolean; parity_ok: boolean);
begin
  path.valid := true;
  path.reject := false;
  path.learn := learn;
  path.last := last;
  path.bucket := bucket;
  path.word := word;
  path.parity_ok := parity_ok;
  path.seq := 0;

  -- renumber so that the sequencer's count stays zero
  path.seq := earlier(path.seq);
  issue_count := earlier(issue_count);
  for i: 0..HAZARD_DEPTH-1 do
    if hazard[i].valid then
      hazard[i].seq := earlier(hazard[i].seq);
    endif;
  endfor;
  for i: 0..REPAIR_DEPTH-1 do
    if repair[i].valid then
      repair[i].tag := earlier(repair[i].tag);
      if repair[i].age < AGE_STALE then
        repair[i].age := repair[i].age + 1;
      endif;
    endif;
  endfor;
  if flight.valid then
    flight.tag := earlier(flight.tag);
    flight.age := flight.age + 1;
  endif;
end;

function may_send(): boolean;
begin
  return !path.valid & !(flight.valid & flight.age = FLIGHT_WRITES);
end;

function learn_waiting(): boolean;
begin
  return command_valid & command.opcode != RESERVED;
end;

function repair_ready(): boolean;
begin
  return repair[0].valid & !droppable(repair[0]);
end;

function queues_empty(): boolean;
begin
  return !learn_queue_valid & !command_valid & !repair[0].valid & !path.valid
       & !credit_returning & !flight.valid;
end;

-- START

startstate
begin
  credits := 1;
  credit_returning := false;
  for i: 0..OUTSTANDING-1 do
    clear_open(open[i]);
  endfor;
  next_tag := 0;
  for b: bucket_t do
    next_version[b] := 0;
    primary[b].word.version := 0;
    primary[b].word.current := true;
    primary[b].bad := false;
    mirror[b] := primary[b];
  endfor;

  learn_queue_valid := false;
  undefine learn_queue;
  clear_command();
  for i: 0..HAZARD_DEPTH-1 do
    hazard[i].valid := false;
    undefine hazard[i].bucket;
    undefine hazard[i].version;
    undefine hazard[i].seq;
  endfor;
  for i: 0..REPAIR_DEPTH-1 do
    clear_request(repair[i]);
  endfor;
  last_learn := false;
  clear_item(path);

  issue_count := 0;
  clear_request(flight);
end;

-- LEARN ENGINE SENDS A COMMAND

ruleset opcode: opcode_t; bucket: bucket_t do
  rule "learn command"
    credits > 0 & !open[OUTSTANDING - 1].valid
  ==>
  var slot: 0..OUTSTANDING;
  begin
    learn_queue_valid := true;
    learn_queue.opcode := opcode;
    learn_queue.bucket := bucket;
    learn_queue.version := next_version[bucket];
    learn_queue.tag := next_tag;
    if opcode = MOVE then
      learn_queue.old_version := next_version[1 - bucket];
      next_version[1 - bucket] := (next_version[1 - bucket] + 1) % VERSIONS;
    else
      undefine learn_queue.old_version;
    endif;
    if opcode != RESERVED then
      next_version[bucket] := (next_version[bucket] + 1) % VERSIONS;
    endif;
    credits := 0;

    slot := 0;
    while open[slot].valid do
      slot := slot + 1;
    endwhile;
    open[slot].valid := true;
    open[slot].tag := next_tag;
    open[slot].reject := opcode = RESERVED;
    next_tag := (next_tag + 1) % TAGS;
  endrule;
endruleset;

-- LEARN ENGINE RECEIVES

rule "credit arrives"
  credit_returning
==>
begin
  assert credits = 0 "credit beyond the queue depth";
  credits := 1;
  credit_returning := false;
endrule;

-- SEQUENCER

rule "load command register"
  !command_valid & learn_queue_valid
==>
begin
  command_valid := true;
  command := learn_queue;
  phase := 0;
  learn_queue_valid := false;
  undefine learn_queue;
  credit_returning := true;
endrule;

rule "drop write-back"
  repair[0].valid & droppable(repair[0])
==>
begin
  pop_repair();
endrule;

rule "send write-back"
  may_send() & repair_ready() & (last_learn | !learn_waiting())
==>
begin
  send_write(repair[0].bucket, repair[0].word, false, false, repair[0].parity_ok);
  undefine path.tag;
  pop_repair();
  last_learn := false;
endrule;

rule "send learn write"
  may_send() & learn_waiting() & (!last_learn | !repair_ready())
==>
var word: word_t;
var bucket: bucket_t;
var last: boolean;
begin
  word.current := true;
  if command.opcode = MOVE & phase = 1 then
    bucket := 1 - command.bucket;
    word.version := command.old_version;
    last := true;
  else
    bucket := command.bucket;
    word.version := command.version;
    last := command.opcode = WRITE;
  endif;
  send_write(bucket, word, true, last, true);
  path.tag := command.tag;
  last_learn := true;
  if last then
    clear_command();
  else
    phase := 1;
  endif;
endrule;

rule "reject command"
  command_valid & command.opcode = RESERVED & (FAULT = 4 | !path.valid)
==>
begin
  if FAULT = 4 then
    complete(command.tag, true);
  else
    path.valid := true;
    path.reject := true;
    path.tag := command.tag;
  endif;
  clear_command();
endrule;

-- ISSUE STAGE

rule "issue write"
  path.valid
==>
begin
  if path.reject then
    complete(path.tag, true);
  else
    if path.learn then
      assert open[0].valid & open[0].tag = path.tag "learn write out of command order";
    endif;
    assert path.seq = issue_count "write out of sequence order";

    -- the hazard buffer takes the write at the edge at which the issue register does
    for i := HAZARD_DEPTH-1 to 0 by -1 do
      if i > 0 then
        hazard[i] := hazard[i - 1];
      endif;
    endfor;
    hazard[0].valid := true;
    hazard[0].bucket := path.bucket;
    hazard[0].version := path.word.version;
    hazard[0].seq := path.seq;
    if path.learn then
      for b: bucket_t do
        if b = path.bucket then
          primary[b].word.current := false;
          mirror[b].word.current := false;
          if flight.valid & flight.bucket = b then
            flight.word.current := false;
          endif;
          for i: 0..REPAIR_DEPTH-1 do
            if repair[i].valid & repair[i].bucket = b then
              repair[i].word.current := false;
            endif;
          endfor;
        endif;
      endfor;
      if path.last then
        complete(path.tag, false);
      endif;
    else
      assert path.parity_ok "write-back of a word that fails parity";
      assert path.word.current "write-back overwrites a newer write";
    endif;
    primary[path.bucket].word := path.word;
    primary[path.bucket].bad := false;
    mirror[path.bucket].word := path.word;
    mirror[path.bucket].bad := false;
    issue_count := (issue_count + 1) % SEQ_MOD;
  endif;
  clear_item(path);
endrule;

-- A lookup reads the primary, and the mirror on a parity failure or a scrub, and raises
-- a request for the copy that failed when the other passed. Lookups that raise nothing
-- only read, and the invariant below covers what they would return.
ruleset bucket: bucket_t do
  rule "lookup raises a request"
    primary[bucket].bad != mirror[bucket].bad & !flight.valid
  ==>
  begin
    flight.valid := true;
    flight.bucket := bucket;
    if primary[bucket].bad then
      flight.word := mirror[bucket].word;
    else
      flight.word := primary[bucket].word;
    endif;
    assert flight.word.current "lookup returns a stale word";
    flight.parity_ok := true;
    flight.tag := issue_count;
    flight.age := distance(0, issue_count);
  endrule;
endruleset;

-- FAULTS

ruleset bucket: bucket_t do
  rule "primary fails parity"
    !primary[bucket].bad & !mirror[bucket].bad
  ==>
  begin
    primary[bucket].bad := true;
  endrule;

  rule "mirror fails parity"
    !primary[bucket].bad & !mirror[bucket].bad
  ==>
  begin
    mirror[bucket].bad := true;
  endrule;
endruleset;

rule "request word corrupted"
  flight.valid & flight.parity_ok
==>
begin
  flight.parity_ok := false;
endrule;

-- REPAIR QUEUE ENQUEUE

rule "request arrives"
  flight.valid
==>
var merged: boolean;
var free: 0..REPAIR_DEPTH;
begin
  merged := exists i: 0..REPAIR_DEPTH-1 do repair[i].valid & repair[i].bucket = flight.bucket end;
  free := 0;
  while free < REPAIR_DEPTH & repair[free].valid do
    free := free + 1;
  endwhile;

  if (FAULT = 5 | flight.parity_ok) & !merged & free < REPAIR_DEPTH then
    repair[free] := flight;
    repair[free].age := saturate(distance(0, flight.tag));
  endif;
  clear_request(flight);
endrule;

-- PROPERTIES

invariant "copies that pass parity hold the last learn write"
  forall b: bucket_t do
    (primary[b].bad | primary[b].word.current) & (mirror[b].bad | mirror[b].word.current)
  end;

liveness "queues drain"
  queues_empty();
