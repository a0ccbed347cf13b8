-- SIZES
const
  MODULUS: 4;                         -- counter values scaled down from 2^16
  WINDOW: 2;                          -- half the modulus, as 2^15 is of 2^16
  PORTS: 1;
  FIFO_DEPTH: 2;
  SLOTS: 2;
  QUEUES: 2;
  CREDITS: 1;
  COUNTERS: 3;
  APB_COUNTERS: 1;
  WORDS: 2;
  LANES: 2;
  SOURCES: PORTS + 2;
  PROBE_SOURCE: PORTS;
  APB_SOURCE: PORTS + 1;
  IN_FLIGHT_LIMIT: PORTS * FIFO_DEPTH + 1;
  PARSE_TARGETS: 2 * WINDOW - 1;
  PARSE_CODES: 1 + QUEUES * (1 + COUNTERS * PARSE_TARGETS);

-- RESPONSE BOUNDS
  CLEAR_BOUND: 7;
  PORT_BOUND: SOURCES - 1;
  GRANT_BOUND: QUEUES - 1;

-- VARIANTS
  FORWARD_FROM_X3: true;
  DROP_AT_ALLOCATION: false;

type
  value_t: 0..MODULUS - 1;
  distance_t: -MODULUS..MODULUS;
  wide_t: -MODULUS..2 * MODULUS + IN_FLIGHT_LIMIT;
  counter_t: 0..COUNTERS - 1;
  counter_id_t: 0..2047;
  word_t: 0..WORDS - 1;
  lane_t: 0..LANES - 1;
  port_t: 0..PORTS - 1;
  slot_t: 0..SLOTS - 1;
  queue_t: 0..QUEUES - 1;
  source_t: 0..SOURCES - 1;
  sequence_t: 0..1;
  kind_t: enum { SIGNAL, PROBE, APB_READ };
  word_data_t: array [lane_t] of value_t;

  request_t: record
    valid: boolean;
    counter: counter_t;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    entry: array [0..FIFO_DEPTH - 1] of counter_t;
  end;

  read_stage_t: record                -- X1, with the register file output
    valid: boolean;
    kind: kind_t;
    counter: counter_t;
    data: word_data_t;
  end;

  value_stage_t: record               -- X2, the broadcast
    valid: boolean;
    kind: kind_t;
    counter: counter_t;
    value: value_t;
  end;

  write_stage_t: record               -- X3, the lane written at the previous edge
    valid: boolean;
    counter: counter_t;
    value: value_t;
  end;

  slot_record_t: record
    pending: boolean;
    probe_request: boolean;
    owner: array [queue_t] of boolean;
    counter: counter_t;
    target: value_t;
    met_age: 0..CLEAR_BOUND;
  end;

  head_t: record
    valid: boolean;
    waiting: boolean;
    sequence: sequence_t;
    passed: 0..GRANT_BOUND;
  end;

  dispatch_t: record
    valid: boolean;
    queue: queue_t;
    sequence: sequence_t;
  end;

  state_t: record
    sweeping: boolean;
    sweep_word: word_t;
    rf: array [word_t] of word_data_t;

    input: array [port_t] of request_t;
    ready: array [port_t] of boolean;
    fifo: array [port_t] of fifo_t;
    port_wait: array [port_t] of 0..PORT_BOUND;
    apb: request_t;
    source_pointer: source_t;
    slot_pointer: slot_t;

    x1: read_stage_t;
    x2: value_stage_t;
    x3: write_stage_t;

    slot: array [slot_t] of slot_record_t;
    head: array [queue_t] of head_t;
    queue_pointer: queue_t;
    credit: 0..CREDITS;
    credit_return: boolean;
    bus: dispatch_t;
    station: dispatch_t;
    engine_load: 0..CREDITS;

    -- CHECKS
    actual: array [counter_t] of value_t;   -- exact count, at the increment step
    in_flight: array [counter_t] of 0..IN_FLIGHT_LIMIT;   -- signals taken, not yet counted
    next_sequence: array [queue_t] of sequence_t;
    expected_sequence: array [queue_t] of sequence_t;
  end;

var
  now: state_t;

-- COUNTER PLACEMENT
function counter_id(counter: counter_t): counter_id_t;
begin
  if counter = 0 then
    return 0;
  elsif counter = 1 then
    return 5;
  else
    return 17;
  endif;
end;

-- The parameter is an anonymous range because this rumur rejects bitwise operators on a
-- named range type.
function bank_of(id: 0..2047): 0..3;
begin
  return (id & 3) ^ ((id >> 2) & 3) ^ ((id >> 4) & 3) ^ ((id >> 6) & 3) ^ ((id >> 8) & 3);
end;

function word_of(counter: counter_t): word_t;
var id: 0..2047;
begin
  id := counter_id(counter);
  return (id >> 4) & 127;
end;

function lane_of(counter: counter_t): lane_t;
var id: 0..2047;
begin
  id := counter_id(counter);
  return (id >> 2) & 3;
end;

-- WAIT ARITHMETIC
function met(value: value_t; target: value_t): boolean;
begin
  return (value - target + MODULUS) % MODULUS < WINDOW;
end;

-- Distance past the target, from -(WINDOW - 1) to WINDOW - 1 while the software rule holds.
function past(value: value_t; target: value_t): distance_t;
var distance: distance_t;
begin
  distance := (value - target + MODULUS) % MODULUS;
  if distance >= WINDOW then
    distance := distance - MODULUS;
  endif;
  return distance;
end;

function wrap(value: wide_t): value_t;
begin
  return (value + 2 * MODULUS) % MODULUS;
end;

-- RESET
procedure core_reset();
begin
  now.sweeping := true;
  now.sweep_word := 0;
  for p: port_t do
    undefine now.input[p];
    now.input[p].valid := false;
    now.ready[p] := false;
    undefine now.fifo[p];
    now.fifo[p].count := 0;
    now.port_wait[p] := 0;
  endfor;
  undefine now.apb;
  now.apb.valid := false;
  now.source_pointer := 0;
  now.slot_pointer := 0;
  undefine now.x1;
  now.x1.valid := false;
  undefine now.x2;
  now.x2.valid := false;
  undefine now.x3;
  now.x3.valid := false;
  for s: slot_t do
    undefine now.slot[s];
    now.slot[s].pending := false;
  endfor;
  for q: queue_t do
    undefine now.head[q];
    now.head[q].valid := false;
    now.next_sequence[q] := 0;
    now.expected_sequence[q] := 0;
  endfor;
  now.queue_pointer := 0;
  now.credit := CREDITS;
  now.credit_return := false;
  undefine now.bus;
  now.bus.valid := false;
  undefine now.station;
  now.station.valid := false;
  now.engine_load := 0;
  undefine now.actual;
  undefine now.in_flight;
end;

startstate "power up"
begin
  for c: counter_t do
    assert bank_of(counter_id(c)) = 0 "model counters must share bank 0";
  endfor;
  undefine now.rf;
  core_reset();
end;

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- SOFTWARE RULE
-- A new signal on a counter must not take it more than WINDOW - 1 past the target of a
-- wait that the hardware has not yet found met.
function signal_allowed(counter: counter_t): boolean;
begin
  for s: slot_t do
    if now.slot[s].pending & now.slot[s].counter = counter then
      if past(wrap(now.actual[counter] + now.in_flight[counter]), now.slot[s].target) = WINDOW - 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- PIN INPUTS
-- Each of these loads a register that is read only at the next edge, so it is taken
-- between edges instead of multiplying the edge rule.
ruleset p: port_t; c: counter_t do
  rule "signal offered"
    !now.sweeping & now.ready[p] & !now.input[p].valid & now.in_flight[c] < IN_FLIGHT_LIMIT & signal_allowed(c)
  ==>
  begin
    now.input[p].valid := true;
    now.input[p].counter := c;
    now.in_flight[c] := now.in_flight[c] + 1;
  end;
endruleset;

ruleset c: 0..APB_COUNTERS - 1 do
  rule "APB counter read"
    !now.sweeping & !now.apb.valid
  ==>
  begin
    now.apb.valid := true;
    now.apb.counter := c;
  end;
endruleset;

rule "credit returned"
  !now.sweeping & !now.credit_return & now.engine_load > 0
==>
begin
  now.engine_load := now.engine_load - 1;
  now.credit_return := true;
end;

-- CLOCK EDGE
procedure sweep_edge();
begin
  for l: lane_t do
    now.rf[now.sweep_word][l] := 0;
  endfor;
  if now.sweep_word = WORDS - 1 then
    now.sweeping := false;
    for c: counter_t do
      now.actual[c] := 0;
      now.in_flight[c] := 0;
    endfor;
    for p: port_t do
      now.ready[p] := true;
    endfor;
  else
    now.sweep_word := now.sweep_word + 1;
  endif;
end;

procedure compare_edge(was: state_t);
var counter: counter_t;
begin
  for s: slot_t do
    if was.slot[s].pending then
      counter := was.slot[s].counter;
      if was.x2.valid & was.x2.counter = counter & met(was.x2.value, was.slot[s].target) then
        assert met(was.actual[counter], was.slot[s].target) "wait released before its counter reached the target";
        for q: queue_t do
          if was.slot[s].owner[q] then
            now.head[q].waiting := false;
          endif;
        endfor;
        undefine now.slot[s];
        now.slot[s].pending := false;
      else
        if was.x2.valid & was.x2.counter = counter then
          now.slot[s].probe_request := false;
        endif;
        if met(was.actual[counter], was.slot[s].target) then
          assert was.slot[s].met_age < CLEAR_BOUND "met wait not cleared within the bound";
          now.slot[s].met_age := was.slot[s].met_age + 1;
        else
          now.slot[s].met_age := 0;
        endif;
      endif;
    endif;
  endfor;
end;

procedure arbitrate_edge(was: state_t);
var winner: 0..SOURCES;
var source: source_t;
var chosen_slot: 0..SLOTS;
var bypass: boolean;
var counter: counter_t;
var kind: kind_t;
begin
  winner := SOURCES;
  for i: source_t do
    source := (was.source_pointer + i) % SOURCES;
    if winner = SOURCES then
      if source < PORTS then
        if was.fifo[source].count > 0 | was.input[source].valid then
          winner := source;
        endif;
      elsif source = PROBE_SOURCE then
        for s: slot_t do
          if was.slot[s].pending & was.slot[s].probe_request then
            winner := source;
          endif;
        endfor;
      elsif was.apb.valid then
        winner := source;
      endif;
    endif;
  endfor;

  -- ports and their FIFOs
  for p: port_t do
    bypass := false;
    if winner = p then
      kind := SIGNAL;
      if was.fifo[p].count > 0 then
        counter := was.fifo[p].entry[0];
        undefine now.fifo[p].entry;
        for e := 0 to FIFO_DEPTH - 1 do
          if e + 1 < was.fifo[p].count then
            now.fifo[p].entry[e] := was.fifo[p].entry[e + 1];
          endif;
        endfor;
        now.fifo[p].count := was.fifo[p].count - 1;
      else
        counter := was.input[p].counter;
        bypass := true;
      endif;
      now.port_wait[p] := 0;
    elsif was.fifo[p].count > 0 | was.input[p].valid then
      assert was.port_wait[p] < PORT_BOUND "signal port starved";
      now.port_wait[p] := was.port_wait[p] + 1;
    endif;
    if was.input[p].valid & !bypass then
      assert now.fifo[p].count < FIFO_DEPTH "signal FIFO overflow";
      now.fifo[p].entry[now.fifo[p].count] := was.input[p].counter;
      now.fifo[p].count := now.fifo[p].count + 1;
    endif;
    undefine now.input[p];
    now.input[p].valid := false;
    now.ready[p] := was.fifo[p].count + (was.input[p].valid ? 1 : 0) < FIFO_DEPTH;
  endfor;

  -- probes, round robin over the slots
  if winner = PROBE_SOURCE then
    kind := PROBE;
    chosen_slot := SLOTS;
    for i: slot_t do
      if chosen_slot = SLOTS then
        if was.slot[(was.slot_pointer + i) % SLOTS].pending & was.slot[(was.slot_pointer + i) % SLOTS].probe_request then
          chosen_slot := (was.slot_pointer + i) % SLOTS;
        endif;
      endif;
    endfor;
    counter := was.slot[chosen_slot].counter;
    if now.slot[chosen_slot].pending then
      now.slot[chosen_slot].probe_request := false;
    endif;
    now.slot_pointer := (chosen_slot + 1) % SLOTS;
  endif;

  if winner = APB_SOURCE then
    kind := APB_READ;
    counter := was.apb.counter;
    undefine now.apb;
    now.apb.valid := false;
  endif;

  -- X1 and the register file read
  undefine now.x1;
  now.x1.valid := false;
  if winner < SOURCES then
    now.source_pointer := (winner + 1) % SOURCES;
    now.x1.valid := true;
    now.x1.kind := kind;
    now.x1.counter := counter;
    now.x1.data := was.rf[word_of(counter)];
  endif;
end;

procedure increment_edge(was: state_t);
var counter: counter_t;
var value: value_t;
begin
  undefine now.x2;
  now.x2.valid := false;
  if was.x1.valid then
    counter := was.x1.counter;
    -- Values are normalized per counter, so a value forwarded from another counter would
    -- pass the exactness check below. The counter of the forwarded stage is checked instead.
    if was.x2.valid & was.x2.kind = SIGNAL & word_of(was.x2.counter) = word_of(counter) & lane_of(was.x2.counter) = lane_of(counter) then
      assert was.x2.counter = counter "value forwarded from another counter";
      value := was.x2.value;
    elsif FORWARD_FROM_X3 & was.x3.valid & word_of(was.x3.counter) = word_of(counter) & lane_of(was.x3.counter) = lane_of(counter) then
      assert was.x3.counter = counter "value forwarded from another counter";
      value := was.x3.value;
    else
      value := was.x1.data[lane_of(counter)];
    endif;
    assert value = was.actual[counter] "counter value lost in the pipeline";
    if was.x1.kind = SIGNAL then
      value := (value + 1) % MODULUS;
      now.actual[counter] := value;
      now.in_flight[counter] := was.in_flight[counter] - 1;
    endif;
    now.x2.valid := true;
    now.x2.kind := was.x1.kind;
    now.x2.counter := counter;
    now.x2.value := value;
  endif;
end;

procedure write_edge(was: state_t);
begin
  undefine now.x3;
  now.x3.valid := false;
  if was.x2.valid & was.x2.kind = SIGNAL then
    now.rf[word_of(was.x2.counter)][lane_of(was.x2.counter)] := was.x2.value;
    now.x3.valid := true;
    now.x3.counter := was.x2.counter;
    now.x3.value := was.x2.value;
  endif;
end;

procedure select_edge(was: state_t);
var granted: 0..QUEUES;
var queue: queue_t;
var blocked: boolean;
begin
  granted := QUEUES;
  for i: queue_t do
    queue := (was.queue_pointer + i) % QUEUES;
    if was.head[queue].valid & was.credit > 0 then
      blocked := false;
      for s: slot_t do
        if was.slot[s].pending & was.slot[s].owner[queue] then
          blocked := true;
        endif;
      endfor;
      if !blocked then
        if granted = QUEUES then
          granted := queue;
        else
          assert was.head[queue].passed < GRANT_BOUND "ready head passed over too often";
          now.head[queue].passed := was.head[queue].passed + 1;
        endif;
      endif;
    endif;
  endfor;

  undefine now.bus;
  now.bus.valid := false;
  if granted < QUEUES then
    assert !was.head[granted].waiting "head released with a wait pending";
    now.bus.valid := true;
    now.bus.queue := granted;
    now.bus.sequence := was.head[granted].sequence;
    undefine now.head[granted];
    now.head[granted].valid := false;
    now.queue_pointer := (granted + 1) % QUEUES;
  endif;

  -- credits: the grant takes one at once, a return is counted one edge after the pin
  now.credit := was.credit - (granted < QUEUES ? 1 : 0) + (was.credit_return ? 1 : 0);
  assert now.credit <= CREDITS "credit count above its initial value";
  now.credit_return := false;
end;

procedure dispatch_edge(was: state_t);
begin
  now.station := was.bus;
  if was.station.valid then
    assert was.engine_load < CREDITS "engine sent a command without a credit";
    assert was.station.sequence = was.expected_sequence[was.station.queue] "queue dispatched out of order";
    now.engine_load := was.engine_load + 1;
    now.expected_sequence[was.station.queue] := 1 - was.expected_sequence[was.station.queue];
  endif;
end;

procedure allocate_edge(was: state_t; queue: queue_t; has_wait: boolean; counter: counter_t; offset: distance_t);
var chosen_slot: 0..SLOTS;
begin
  now.head[queue].valid := true;
  now.head[queue].waiting := has_wait;
  now.head[queue].sequence := was.next_sequence[queue];
  now.head[queue].passed := 0;
  now.next_sequence[queue] := 1 - was.next_sequence[queue];
  if has_wait then
    chosen_slot := SLOTS;
    for s: slot_t do
      if chosen_slot = SLOTS & !was.slot[s].pending then
        chosen_slot := s;
      endif;
    endfor;
    assert chosen_slot < SLOTS "no free wait slot";
    now.slot[chosen_slot].pending := true;
    now.slot[chosen_slot].probe_request := true;
    for q: queue_t do
      now.slot[chosen_slot].owner[q] := q = queue;
    endfor;
    now.slot[chosen_slot].counter := counter;
    now.slot[chosen_slot].target := wrap(was.actual[counter] + offset);
    now.slot[chosen_slot].met_age := 0;
    if DROP_AT_ALLOCATION & was.x2.valid & was.x2.counter = counter then
      now.slot[chosen_slot].probe_request := false;
    endif;
  endif;
end;

-- A parse code is either no load, or a queue with no wait, or a queue with one wait on a
-- counter and a target offset from the counter's present value.
function parse_queue(code: 0..PARSE_CODES - 1): queue_t;
begin
  return (code - 1) / (1 + COUNTERS * PARSE_TARGETS);
end;

function parse_has_wait(code: 0..PARSE_CODES - 1): boolean;
begin
  return (code - 1) % (1 + COUNTERS * PARSE_TARGETS) > 0;
end;

function parse_counter(code: 0..PARSE_CODES - 1): counter_t;
begin
  return ((code - 1) % (1 + COUNTERS * PARSE_TARGETS) - 1) / PARSE_TARGETS;
end;

function parse_offset(code: 0..PARSE_CODES - 1): distance_t;
begin
  return ((code - 1) % (1 + COUNTERS * PARSE_TARGETS) - 1) % PARSE_TARGETS - (WINDOW - 1);
end;

-- A wait may be parsed late, so its target can already lie behind the counter, but it must
-- have been at most WINDOW - 1 ahead when issued and no signal may have taken the counter
-- more than WINDOW - 1 past it.
function parse_allowed(code: 0..PARSE_CODES - 1): boolean;
begin
  if code = 0 then
    return true;
  endif;
  if now.sweeping | now.head[parse_queue(code)].valid then
    return false;
  endif;
  if !parse_has_wait(code) then
    return true;
  endif;
  return parse_offset(code) >= now.in_flight[parse_counter(code)] - (WINDOW - 1);
end;

-- Every value of a counter is kept relative to its exact count, which stays at zero, and
-- every sequence number relative to the one the engine expects next. This merges states
-- and changes no behaviour as long as no value moves from one counter to another, which
-- only forwarding could do and which is asserted there.
procedure normalize();
var shift: value_t;
begin
  for c: counter_t do
    shift := now.actual[c];
    if shift > 0 then
      now.rf[word_of(c)][lane_of(c)] := wrap(now.rf[word_of(c)][lane_of(c)] - shift);
      if now.x1.valid then
        if word_of(now.x1.counter) = word_of(c) then
          now.x1.data[lane_of(c)] := wrap(now.x1.data[lane_of(c)] - shift);
        endif;
      endif;
      if now.x2.valid & now.x2.counter = c then
        now.x2.value := wrap(now.x2.value - shift);
      endif;
      if now.x3.valid & now.x3.counter = c then
        now.x3.value := wrap(now.x3.value - shift);
      endif;
      for s: slot_t do
        if now.slot[s].pending & now.slot[s].counter = c then
          now.slot[s].target := wrap(now.slot[s].target - shift);
        endif;
      endfor;
      now.actual[c] := 0;
    endif;
  endfor;

  for q: queue_t do
    if now.expected_sequence[q] = 1 then
      now.expected_sequence[q] := 0;
      now.next_sequence[q] := 1 - now.next_sequence[q];
      if now.head[q].valid then
        now.head[q].sequence := 1 - now.head[q].sequence;
      endif;
      if now.bus.valid & now.bus.queue = q then
        now.bus.sequence := 1 - now.bus.sequence;
      endif;
      if now.station.valid & now.station.queue = q then
        now.station.sequence := 1 - now.station.sequence;
      endif;
    endif;
  endfor;
end;

ruleset code: 0..PARSE_CODES - 1 do
  rule "clock edge"
    parse_allowed(code)
  ==>
  var was: state_t;
  begin
    was := now;
    if was.sweeping then
      sweep_edge();
    else
      compare_edge(was);
      arbitrate_edge(was);
      increment_edge(was);
      write_edge(was);
      select_edge(was);
      dispatch_edge(was);
      if code > 0 then
        if parse_has_wait(code) then
          allocate_edge(was, parse_queue(code), true, parse_counter(code), parse_offset(code));
        else
          allocate_edge(was, parse_queue(code), false, 0, 0);
        endif;
      endif;
      normalize();
    endif;
  end;
endruleset;

-- INVARIANTS
invariant "each pending slot has exactly one owner, and that head waits on it"
  forall s: slot_t do
    now.slot[s].pending ->
      (exists q: queue_t do
        now.slot[s].owner[q] & now.head[q].valid & now.head[q].waiting &
        (forall r: queue_t do now.slot[s].owner[r] -> r = q endforall)
      endexists)
  endforall;

invariant "a waiting head owns exactly one pending slot"
  forall q: queue_t do
    (now.head[q].valid & now.head[q].waiting) ->
      (exists s: slot_t do
        now.slot[s].pending & now.slot[s].owner[q] &
        (forall t: slot_t do (now.slot[t].pending & now.slot[t].owner[q]) -> t = s endforall)
      endexists)
  endforall;

invariant "register file and pipeline hold the exact count"
  !now.sweeping ->
    forall c: counter_t do
      (now.x2.valid & now.x2.kind = SIGNAL & now.x2.counter = c) |
      now.rf[word_of(c)][lane_of(c)] = now.actual[c]
    endforall;

invariant "credits are conserved"
  now.sweeping |
  now.credit + (now.credit_return ? 1 : 0) + now.engine_load + (now.bus.valid ? 1 : 0) + (now.station.valid ? 1 : 0) = CREDITS;

invariant "software rule holds for every pending wait"
  forall s: slot_t do
    now.slot[s].pending ->
      (wrap(now.actual[now.slot[s].counter] - now.slot[s].target) != WINDOW &
       wrap(now.actual[now.slot[s].counter] + now.in_flight[now.slot[s].counter] - now.slot[s].target) != WINDOW)
  endforall;
