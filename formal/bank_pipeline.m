-- Counter bank read-modify-write pipeline

const
  PIXELS : 2;
  SLOTS : 2;
  BINS : 2;
  WORDS : PIXELS * SLOTS * BINS;
  READS_PER_SLOT : PIXELS * BINS;

  -- Counters saturate here instead of at 0xFFFFFFFF.
  SAT : 2;

  -- Cycles from one event of a pixel to its next
  GAP : 8;

  FIFO_DEPTH : 2;

  -- Write positions searched for a newer count, from the write stage back.
  -- The make target lowers it to show what a shallower search misses.
  FORWARD_DEPTH : 3;

  -- One digit of base BINS + 1 per pixel, the digit BINS meaning no event
  EVENT_CHOICES : (BINS + 1) * (BINS + 1);

type
  pixel_t : 0..PIXELS - 1;
  slot_t : 0..SLOTS - 1;
  bin_t : 0..BINS - 1;
  word_t : 0..WORDS - 1;
  count_t : 0..SAT;
  gap_t : 0..GAP - 1;
  read_index_t : 0..READS_PER_SLOT - 1;
  fifo_t : 0..FIFO_DEPTH;
  event_t : 0..BINS;
  event_choice_t : 0..EVENT_CHOICES - 1;

  kind_t : enum { UPDATE, READ };
  slot_state_t : enum { FREE, ACTIVE, ENDED, READING };

  lane_t : record
    valid : boolean;
    slot : slot_t;
    bin : bin_t;
  end;

  -- Issue, DOUT and capture stages. Counts are kept for the watched word only.
  op_t : record
    valid : boolean;
    kind : kind_t;
    watched : boolean;
    value : count_t;
    expect : count_t;
  end;

  -- Write stage and the two writes before it, when they hit the watched word
  write_t : record
    watched : boolean;
    kind : kind_t;
    value : count_t;
  end;

var
  -- The word whose count is followed, fixed at the start
  watched : word_t;
  mem : count_t;
  expected : count_t;

  -- Post-reset clear
  clear_done : boolean;
  clear_index : word_t;

  -- Frame control and readout
  started : boolean;
  current_slot : slot_t;
  slot_state : array [slot_t] of slot_state_t;
  reading : boolean;
  read_slot : slot_t;
  read_index : read_index_t;
  fifo_count : fifo_t;

  -- Lanes and arbiter
  lane : array [pixel_t] of lane_t;
  priority : pixel_t;

  -- Pipeline: issue, A_DOUT, capture, write, then the write history
  stage_i : op_t;
  stage_d : op_t;
  stage_c : op_t;
  stage_w : write_t;
  written_1 : write_t;
  written_2 : write_t;

  -- Environment: cycles until each pixel may fire again
  cooldown : array [pixel_t] of gap_t;

function address(p : pixel_t; s : slot_t; b : bin_t) : word_t;
begin
  return (p * SLOTS + s) * BINS + b;
end;

function slot_of(w : word_t) : slot_t;
begin
  return (w / BINS) % SLOTS;
end;

function event_of(choice : event_choice_t; p : pixel_t) : event_t;
var rest : 0..EVENT_CHOICES;
var digit : 0..PIXELS;
begin
  rest := choice;
  digit := 0;
  while digit < p do
    rest := rest / (BINS + 1);
    digit := digit + 1;
  end;
  return rest % (BINS + 1);
end;

function saturating_increment(value : count_t) : count_t;
begin
  if value = SAT then
    return SAT;
  end;
  return value + 1;
end;

-- Find a newer count of the watched word in the write stages
function forward_hit() : boolean;
begin
  return FORWARD_DEPTH >= 1 & stage_w.watched
       | FORWARD_DEPTH >= 2 & written_1.watched
       | FORWARD_DEPTH >= 3 & written_2.watched;
end;

function forward_value() : count_t;
begin
  if FORWARD_DEPTH >= 1 & stage_w.watched then
    return stage_w.value;
  end;
  if FORWARD_DEPTH >= 2 & written_1.watched then
    return written_1.value;
  end;
  return written_2.value;
end;

function reads_in_flight() : 0..3;
var n : 0..3;
begin
  n := 0;
  if stage_i.valid & stage_i.kind = READ then n := n + 1; end;
  if stage_d.valid & stage_d.kind = READ then n := n + 1; end;
  if stage_c.valid & stage_c.kind = READ then n := n + 1; end;
  return n;
end;

function lanes_hold_slot(s : slot_t) : boolean;
begin
  for p : pixel_t do
    if lane[p].valid & lane[p].slot = s then
      return true;
    end;
  end;
  return false;
end;

function watched_in_flight() : boolean;
begin
  return stage_i.valid & stage_i.watched
       | stage_d.valid & stage_d.watched
       | stage_c.valid & stage_c.watched
       | stage_w.watched;
end;

procedure empty_op(var op : op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.watched;
  undefine op.value;
  undefine op.expect;
end;

procedure empty_write(var op : write_t);
begin
  op.watched := false;
  undefine op.kind;
  undefine op.value;
end;

ruleset w : word_t do
startstate "after rst_adc_n"
begin
  watched := w;
  undefine mem;
  expected := 0;

  clear_done := false;
  clear_index := 0;

  started := false;
  current_slot := 0;
  for s : slot_t do
    slot_state[s] := FREE;
  end;
  reading := false;
  undefine read_slot;
  undefine read_index;
  fifo_count := 0;

  for p : pixel_t do
    lane[p].valid := false;
    undefine lane[p].slot;
    undefine lane[p].bin;
    cooldown[p] := 0;
  end;
  priority := 0;

  empty_op(stage_i);
  empty_op(stage_d);
  empty_op(stage_c);
  empty_write(stage_w);
  empty_write(written_1);
  empty_write(written_2);
end;
end;

ruleset choice : event_choice_t; marker : boolean; drain : boolean do
rule "clock edge"
  forall p : pixel_t do
    event_of(choice, p) = BINS | cooldown[p] = 0
  end
==>
var
  granted : boolean;
  grant : pixel_t;
  next_i : op_t;
  next_w : write_t;
  value : count_t;
  push : boolean;
  next_slot : slot_t;
  e : event_t;
  a : word_t;
begin
  -- Clear one word per cycle after reset
  if !clear_done then
    if clear_index = watched then
      mem := 0;
    end;
    if clear_index = WORDS - 1 then
      clear_done := true;
    else
      clear_index := clear_index + 1;
    end;
  end;

  -- Switch slots at the frame marker, or stay on overrun
  if marker & clear_done then
    if !started then
      started := true;
      current_slot := 0;
      slot_state[0] := ACTIVE;
    else
      next_slot := (current_slot + 1) % SLOTS;
      if slot_state[next_slot] = FREE then
        slot_state[current_slot] := ENDED;
        slot_state[next_slot] := ACTIVE;
        current_slot := next_slot;
      end;
    end;
  end;

  -- Start reading an ended slot once no lane holds its events
  if !reading then
    for s : slot_t do
      if !reading & slot_state[s] = ENDED & !lanes_hold_slot(s) then
        slot_state[s] := READING;
        reading := true;
        read_slot := s;
        read_index := 0;
      end;
    end;
  end;

  -- Arbitrate lanes in round-robin order
  granted := false;
  for k := 0 to PIXELS - 1 do
    if !granted & lane[(priority + k) % PIXELS].valid then
      granted := true;
      grant := (priority + k) % PIXELS;
    end;
  end;

  -- Register the choice, or a readout read in a cycle with no update pending
  empty_op(next_i);
  if granted then
    a := address(grant, lane[grant].slot, lane[grant].bin);
    next_i.valid := true;
    next_i.kind := UPDATE;
    next_i.watched := a = watched;
    priority := (grant + 1) % PIXELS;
  elsif reading & fifo_count + reads_in_flight() < FIFO_DEPTH then
    a := address(read_index / BINS, read_slot, read_index % BINS);
    next_i.valid := true;
    next_i.kind := READ;
    next_i.watched := a = watched;
    if a = watched then
      next_i.expect := expected;
      expected := 0;
    end;
    if read_index = READS_PER_SLOT - 1 then
      slot_state[read_slot] := FREE;
      reading := false;
      undefine read_slot;
      undefine read_index;
    else
      read_index := read_index + 1;
    end;
  end;

  -- Forward and increment, or check the readout and write zero behind it
  empty_write(next_w);
  push := false;
  if stage_c.valid then
    if stage_c.kind = READ then
      push := true;
    end;
    if stage_c.watched then
      if forward_hit() then
        value := forward_value();
      else
        value := stage_c.value;
      end;
      next_w.watched := true;
      next_w.kind := stage_c.kind;
      if stage_c.kind = UPDATE then
        next_w.value := saturating_increment(value);
      else
        assert value = stage_c.expect "readout returned a wrong count";
        next_w.value := 0;
      end;
    end;
  end;

  -- Shift the write history
  written_2 := written_1;
  written_1 := stage_w;
  stage_w := next_w;

  -- Capture A_DOUT with no logic in between
  stage_c := stage_d;

  -- Read at issue. A write of the same word at the same edge leaves A_DOUT unknown.
  stage_d := stage_i;
  if stage_i.valid & stage_i.watched then
    if written_1.watched then
      undefine stage_d.value;
    else
      stage_d.value := mem;
    end;
  end;
  if written_1.watched then
    mem := written_1.value;
  end;
  stage_i := next_i;

  -- Readout FIFO
  if push then
    assert fifo_count < FIFO_DEPTH "readout FIFO overflow";
  end;
  if drain & fifo_count > 0 then
    fifo_count := fifo_count - 1;
  end;
  if push then
    fifo_count := fifo_count + 1;
  end;

  -- Load the lanes with the slot in force after this cycle's marker
  for p : pixel_t do
    if granted & grant = p then
      lane[p].valid := false;
      undefine lane[p].slot;
      undefine lane[p].bin;
    end;

    e := event_of(choice, p);
    if e != BINS & started then
      assert !lane[p].valid "event lane overflow";
      lane[p].valid := true;
      lane[p].slot := current_slot;
      lane[p].bin := e;
      if address(p, current_slot, e) = watched then
        expected := saturating_increment(expected);
      end;
      cooldown[p] := GAP - 1;
    elsif cooldown[p] > 0 then
      cooldown[p] := cooldown[p] - 1;
    end;
  end;
end;
end;

-- Properties

invariant "counting waits for the clear"
  started -> clear_done;

invariant "a free slot has no count outstanding"
  slot_state[slot_of(watched)] = FREE -> expected = 0;

invariant "a word read out stays zero"
  started & slot_state[slot_of(watched)] = FREE & !watched_in_flight() -> mem = 0;

invariant "two updates of one word never meet in the pipeline"
  stage_c.valid & stage_c.watched & stage_c.kind = UPDATE ->
    !(stage_w.watched & stage_w.kind = UPDATE)
    & !(written_1.watched & written_1.kind = UPDATE)
    & !(written_2.watched & written_2.kind = UPDATE);

cover "readout takes the count from the write stage"
  stage_c.valid & stage_c.watched & stage_c.kind = READ & stage_w.watched;

cover "readout takes the count written one cycle before"
  stage_c.valid & stage_c.watched & stage_c.kind = READ
  & !stage_w.watched & written_1.watched;

cover "readout takes the count written at its own read"
  stage_c.valid & stage_c.watched & stage_c.kind = READ
  & !stage_w.watched & !written_1.watched & written_2.watched;

cover "update takes the zero of a readout"
  stage_c.valid & stage_c.watched & stage_c.kind = UPDATE
  & (stage_w.watched | written_1.watched | written_2.watched);

cover "counter saturates"
  stage_w.watched & stage_w.kind = UPDATE & stage_w.value = SAT & expected = SAT;

cover "overrun keeps counting in the current slot"
  started & slot_state[(current_slot + 1) % SLOTS] != FREE
  & forall p : pixel_t do lane[p].valid end;

liveness "bank drains"
  started & !reading & fifo_count = 0
  & !stage_i.valid & !stage_d.valid & !stage_c.valid & !stage_w.watched
  & forall p : pixel_t do !lane[p].valid end
  & forall s : slot_t do slot_state[s] = FREE | slot_state[s] = ACTIVE end;
