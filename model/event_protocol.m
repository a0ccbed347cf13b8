-- SIZES
const
  MODULUS: 4;                         -- counter values scaled down from 2^16
  WINDOW: 2;                          -- half the modulus, as 2^15 is of 2^16
  QUEUES: 2;
  COUNTERS: 2;
  SLOTS: QUEUES;                      -- one wait per command, as 64 slots cover 16 heads of four
  CREDITS: 2;
  SIGNAL_DEPTH: 2;
  PIPE_DEPTH: 2;

-- VARIANTS
  SECOND_HALF_RULE: true;

type
  value_t: 0..MODULUS - 1;
  distance_t: -MODULUS..MODULUS;
  counter_t: scalarset(COUNTERS);
  queue_t: scalarset(QUEUES);
  slot_t: scalarset(SLOTS);
  sequence_t: 0..1;
  kind_t: enum { SIGNAL, PROBE };

  wait_t: record
    valid: boolean;
    counter: counter_t;
    target: value_t;
    reached: boolean;                 -- the counter has been at the target since issue
  end;

  command_t: record
    valid: boolean;
    sequence: sequence_t;
    wait: wait_t;
  end;

  slot_record_t: record
    pending: boolean;
    probe_request: boolean;
    owner: queue_t;
    sequence: sequence_t;             -- command that allocated the slot
    counter: counter_t;
    target: value_t;
    reached: boolean;
  end;

  head_t: record
    valid: boolean;
    sequence: sequence_t;
  end;

  operation_t: record
    kind: kind_t;
    counter: counter_t;
    value: value_t;
  end;

  dispatch_t: record
    queue: queue_t;
    sequence: sequence_t;
  end;

var
  table: array [counter_t] of value_t;
  signals: record count: 0..SIGNAL_DEPTH; entry: array [0..SIGNAL_DEPTH - 1] of counter_t; end;
  pipe: record count: 0..PIPE_DEPTH; entry: array [0..PIPE_DEPTH - 1] of operation_t; end;
  dispatches: record count: 0..CREDITS; entry: array [0..CREDITS - 1] of dispatch_t; end;

  staged: array [queue_t] of command_t;
  head: array [queue_t] of head_t;
  slot: array [slot_t] of slot_record_t;

  credit: 0..CREDITS;
  engine_load: 0..CREDITS;
  returns: 0..CREDITS;                -- on the wire from the engine
  station_returns: 0..CREDITS;        -- registered at the station, counted later

  next_sequence: array [queue_t] of sequence_t;
  expected_sequence: array [queue_t] of sequence_t;
  quiet: boolean;                     -- software has stopped issuing and signalling

-- WAIT ARITHMETIC
function met(value: value_t; target: value_t): boolean;
begin
  return (value - target + MODULUS) % MODULUS < WINDOW;
end;

function past(value: value_t; target: value_t): distance_t;
var distance: distance_t;
begin
  distance := (value - target + MODULUS) % MODULUS;
  if distance >= WINDOW then
    distance := distance - MODULUS;
  endif;
  return distance;
end;

function signals_in_flight(counter: counter_t): 0..SIGNAL_DEPTH;
var count: 0..SIGNAL_DEPTH;
begin
  count := 0;
  for e := 0 to SIGNAL_DEPTH - 1 do
    if e < signals.count then
      if signals.entry[e] = counter then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- A signal may not take the counter more than WINDOW - 1 past the target of a wait that the
-- hardware has not found met, whether that wait is still staged or already in a slot.
function signal_allowed(counter: counter_t): boolean;
var ahead: value_t;
begin
  if !SECOND_HALF_RULE then
    return true;
  endif;
  ahead := (table[counter] + signals_in_flight(counter)) % MODULUS;
  for q: queue_t do
    if staged[q].valid & staged[q].wait.valid & staged[q].wait.counter = counter then
      if past(ahead, staged[q].wait.target) = WINDOW - 1 then
        return false;
      endif;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].pending & slot[s].counter = counter then
      if past(ahead, slot[s].target) = WINDOW - 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Values of a counter are kept relative to the counter, which stays at zero, and sequence
-- numbers relative to the one the engine expects next. Every test compares values of one
-- counter with each other, so this merges states and changes no behaviour.
procedure normalize_counter(counter: counter_t);
var shift: value_t;
begin
  shift := table[counter];
  for q: queue_t do
    if staged[q].valid & staged[q].wait.valid & staged[q].wait.counter = counter then
      staged[q].wait.target := (staged[q].wait.target - shift + MODULUS) % MODULUS;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].pending & slot[s].counter = counter then
      slot[s].target := (slot[s].target - shift + MODULUS) % MODULUS;
    endif;
  endfor;
  for e := 0 to PIPE_DEPTH - 1 do
    if e < pipe.count then
      if pipe.entry[e].counter = counter then
        pipe.entry[e].value := (pipe.entry[e].value - shift + MODULUS) % MODULUS;
      endif;
    endif;
  endfor;
  table[counter] := 0;
end;

procedure normalize_sequence(queue: queue_t);
begin
  if expected_sequence[queue] = 1 then
    expected_sequence[queue] := 0;
    next_sequence[queue] := 1 - next_sequence[queue];
    if staged[queue].valid then
      staged[queue].sequence := 1 - staged[queue].sequence;
    endif;
    if head[queue].valid then
      head[queue].sequence := 1 - head[queue].sequence;
    endif;
    for s: slot_t do
      if slot[s].pending & slot[s].owner = queue then
        slot[s].sequence := 1 - slot[s].sequence;
      endif;
    endfor;
    for e := 0 to CREDITS - 1 do
      if e < dispatches.count then
        if dispatches.entry[e].queue = queue then
          dispatches.entry[e].sequence := 1 - dispatches.entry[e].sequence;
        endif;
      endif;
    endfor;
  endif;
end;

-- START
startstate "after the sweep"
begin
  for c: counter_t do
    table[c] := 0;
  endfor;
  undefine signals;
  signals.count := 0;
  undefine pipe;
  pipe.count := 0;
  undefine dispatches;
  dispatches.count := 0;
  for q: queue_t do
    undefine staged[q];
    staged[q].valid := false;
    undefine head[q];
    head[q].valid := false;
    next_sequence[q] := 0;
    expected_sequence[q] := 0;
  endfor;
  for s: slot_t do
    undefine slot[s];
    slot[s].pending := false;
  endfor;
  credit := CREDITS;
  engine_load := 0;
  returns := 0;
  station_returns := 0;
  quiet := false;
end;

-- SOFTWARE
-- A wait's target is at most WINDOW - 1 ahead of the counter when the command is issued, and
-- signals already on their way must not carry the counter past it.
ruleset q: queue_t; c: counter_t; offset: 0..WINDOW - 1 do
  rule "software issues a command with a wait"
    !quiet & !staged[q].valid & offset >= signals_in_flight(c) - (WINDOW - 1)
  ==>
  begin
    staged[q].valid := true;
    staged[q].sequence := next_sequence[q];
    next_sequence[q] := 1 - next_sequence[q];
    staged[q].wait.valid := true;
    staged[q].wait.counter := c;
    staged[q].wait.target := (table[c] + offset) % MODULUS;
    staged[q].wait.reached := offset = 0;
  end;
endruleset;

ruleset q: queue_t do
  rule "software issues a command without a wait"
    !quiet & !staged[q].valid
  ==>
  begin
    staged[q].valid := true;
    staged[q].sequence := next_sequence[q];
    next_sequence[q] := 1 - next_sequence[q];
    undefine staged[q].wait;
    staged[q].wait.valid := false;
  end;
endruleset;

ruleset c: counter_t do
  rule "engine signals a counter"
    !quiet & signals.count < SIGNAL_DEPTH & signal_allowed(c)
  ==>
  begin
    signals.entry[signals.count] := c;
    signals.count := signals.count + 1;
  end;
endruleset;

rule "software stops"
  !quiet
==>
begin
  quiet := true;
end;

-- PARSER AND WAIT POOL
-- The head is loaded and its wait entered in a free slot in one step, so select never sees
-- the head without the slot.
ruleset q: queue_t do
  rule "parser loads a head without a wait"
    staged[q].valid & !head[q].valid & !staged[q].wait.valid
  ==>
  begin
    head[q].valid := true;
    head[q].sequence := staged[q].sequence;
    undefine staged[q];
    staged[q].valid := false;
  end;
endruleset;

ruleset q: queue_t; s: slot_t do
  rule "parser loads a head and allocates its wait"
    staged[q].valid & !head[q].valid & staged[q].wait.valid &
    (!slot[s].pending | forall t: slot_t do slot[t].pending endforall)
  ==>
  begin
    if slot[s].pending then
      error "no free wait slot for a head";
    endif;
    head[q].valid := true;
    head[q].sequence := staged[q].sequence;
    slot[s].pending := true;
    slot[s].probe_request := true;
    slot[s].owner := q;
    slot[s].sequence := staged[q].sequence;
    slot[s].counter := staged[q].wait.counter;
    slot[s].target := staged[q].wait.target;
    slot[s].reached := staged[q].wait.reached;
    undefine staged[q];
    staged[q].valid := false;
  end;
endruleset;

-- EVENT BANK
procedure push_operation(kind: kind_t; counter: counter_t);
begin
  pipe.entry[pipe.count].kind := kind;
  pipe.entry[pipe.count].counter := counter;
  pipe.entry[pipe.count].value := table[counter];
  pipe.count := pipe.count + 1;
end;

rule "bank applies a signal"
  signals.count > 0 & pipe.count < PIPE_DEPTH
==>
var counter: counter_t;
begin
  counter := signals.entry[0];
  for e := 0 to SIGNAL_DEPTH - 2 do
    if e + 1 < signals.count then
      signals.entry[e] := signals.entry[e + 1];
    endif;
  endfor;
  signals.count := signals.count - 1;
  undefine signals.entry[signals.count];

  table[counter] := (table[counter] + 1) % MODULUS;
  for q: queue_t do
    if staged[q].valid & staged[q].wait.valid & staged[q].wait.counter = counter & staged[q].wait.target = table[counter] then
      staged[q].wait.reached := true;
    endif;
  endfor;
  for s: slot_t do
    if slot[s].pending & slot[s].counter = counter & slot[s].target = table[counter] then
      slot[s].reached := true;
    endif;
  endfor;
  push_operation(SIGNAL, counter);
  normalize_counter(counter);
end;

ruleset s: slot_t do
  rule "bank takes a probe"
    slot[s].pending & slot[s].probe_request & pipe.count < PIPE_DEPTH
  ==>
  begin
    slot[s].probe_request := false;
    push_operation(PROBE, slot[s].counter);
  end;
endruleset;

-- A broadcast reaches every slot at once. A slot that sees its counter either clears, or
-- drops a probe that it has not yet issued, because the broadcast is no older than the probe.
-- The clear is the pending bit itself, which select reads.
rule "bank broadcasts"
  pipe.count > 0
==>
var operation: operation_t;
begin
  operation := pipe.entry[0];
  for e := 0 to PIPE_DEPTH - 2 do
    if e + 1 < pipe.count then
      pipe.entry[e] := pipe.entry[e + 1];
    endif;
  endfor;
  pipe.count := pipe.count - 1;
  undefine pipe.entry[pipe.count];

  for s: slot_t do
    if slot[s].pending & slot[s].counter = operation.counter then
      if met(operation.value, slot[s].target) then
        if !slot[s].reached then
          error "wait released before its counter reached the target";
        endif;
        if !head[slot[s].owner].valid then
          error "slot cleared for an empty head";
        endif;
        undefine slot[s];
        slot[s].pending := false;
      else
        slot[s].probe_request := false;
      endif;
    endif;
  endfor;
end;

-- SELECT AND DISPATCH
function blocked(q: queue_t): boolean;
begin
  return exists s: slot_t do slot[s].pending & slot[s].owner = q endexists;
end;

ruleset q: queue_t do
  rule "select grants a head"
    head[q].valid & !blocked(q) & credit > 0
  ==>
  begin
    credit := credit - 1;
    if dispatches.count = CREDITS then
      error "dispatch bus overflow";
    endif;
    dispatches.entry[dispatches.count].queue := q;
    dispatches.entry[dispatches.count].sequence := head[q].sequence;
    dispatches.count := dispatches.count + 1;
    undefine head[q];
    head[q].valid := false;
  end;
endruleset;

rule "engine takes a command"
  dispatches.count > 0
==>
var command: dispatch_t;
begin
  command := dispatches.entry[0];
  for e := 0 to CREDITS - 2 do
    if e + 1 < dispatches.count then
      dispatches.entry[e] := dispatches.entry[e + 1];
    endif;
  endfor;
  dispatches.count := dispatches.count - 1;
  undefine dispatches.entry[dispatches.count];

  if engine_load = CREDITS then
    error "command sent to an engine with no free entry";
  endif;
  if command.sequence != expected_sequence[command.queue] then
    error "queue dispatched out of order";
  endif;
  expected_sequence[command.queue] := 1 - expected_sequence[command.queue];
  engine_load := engine_load + 1;
  normalize_sequence(command.queue);
end;

rule "engine returns a credit"
  engine_load > 0
==>
begin
  engine_load := engine_load - 1;
  returns := returns + 1;
end;

rule "station registers a return"
  returns > 0
==>
begin
  returns := returns - 1;
  station_returns := station_returns + 1;
end;

rule "credit counter takes a return"
  station_returns > 0
==>
begin
  station_returns := station_returns - 1;
  if credit = CREDITS then
    error "credit return above the initial count";
  endif;
  credit := credit + 1;
end;

-- INVARIANTS
invariant "a pending slot belongs to the head that allocated it"
  forall s: slot_t do
    slot[s].pending -> (head[slot[s].owner].valid & head[slot[s].owner].sequence = slot[s].sequence)
  endforall;

invariant "credits are conserved"
  credit + dispatches.count + engine_load + returns + station_returns = CREDITS;

invariant "the met test agrees with the counter's progress"
  forall s: slot_t do
    slot[s].pending -> slot[s].reached = met(table[slot[s].counter], slot[s].target)
  endforall &
  forall q: queue_t do
    (staged[q].valid & staged[q].wait.valid) ->
      staged[q].wait.reached = met(table[staged[q].wait.counter], staged[q].wait.target)
  endforall;

-- LIVENESS
function idle(): boolean;
begin
  return signals.count = 0 & pipe.count = 0 & dispatches.count = 0 &
    credit = CREDITS &
    forall q: queue_t do !staged[q].valid & !head[q].valid endforall;
end;

-- Once software stops, every head whose waits have all been reached must still be released.
function settled(): boolean;
begin
  return forall q: queue_t do
    (head[q].valid ->
      exists s: slot_t do slot[s].pending & slot[s].owner = q & !slot[s].reached endexists) &
    (!head[q].valid -> !staged[q].valid)
  endforall;
end;

liveness "met waits are released after software stops"
  !quiet | settled();

liveness "the block can always return to idle"
  quiet | idle();
