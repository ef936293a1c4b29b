const
  STREAM_COUNT: 3;
  BYPASS_WRITE: 1;              -- from the entry on the write port this cycle
  BYPASS_WRITTEN: 1;            -- from the entry written at the last edge

type
  Stream: scalarset(STREAM_COUNT);
  Bit: 0..1;
  EntryState: enum { IDLE, WAITING, ACTIVE, STORED, ENDED };
  EventKind: enum { RING_ENABLE, RING_DICT, START, STORE, RESTORE, FINISH };

  Entry: record
    state: EntryState;
    dict: Bit;                  -- stands for the fields written by the ring
  end;

  Stage: record
    valid: boolean;
    stream: Stream;
    kind: EventKind;
    arg: Bit;
    data: Entry;                -- read data in the compute stage, the result after it
  end;

var
  table: array [Stream] of Entry;
  reference: array [Stream] of Entry;
  read_stage: Stage;            -- address on the read port
  compute_stage: Stage;         -- read data present, result formed
  write_stage: Stage;           -- result on the write port
  written: Stage;               -- result written at the last edge

-- EVENTS

function apply(kind: EventKind; arg: Bit; value: Entry): Entry;
var result: Entry;
begin
  result := value;
  switch kind
  case RING_ENABLE:
    if value.state = IDLE | value.state = ENDED then
      result.state := WAITING;
    end;
  case RING_DICT:
    result.dict := arg;
  case START:
    if value.state = WAITING then
      result.state := ACTIVE;
    end;
  case STORE:
    if value.state = ACTIVE then
      result.state := STORED;
    end;
  case RESTORE:
    if value.state = STORED then
      result.state := ACTIVE;
    end;
  case FINISH:
    if value.state = ACTIVE then
      result.state := ENDED;
    end;
  endswitch;
  return result;
end;

function in_flight(s: Stream): boolean;
begin
  return (read_stage.valid & read_stage.stream = s)
       | (compute_stage.valid & compute_stage.stream = s)
       | (write_stage.valid & write_stage.stream = s);
end;

procedure drop(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- One call is one clock cycle, and every stage moves at its edge.
procedure clock(enter: boolean; s: Stream; kind: EventKind; arg: Bit);
var next_read: Stage;
var next_compute: Stage;
var next_write: Stage;
var next_written: Stage;
var merged: Entry;
begin
  -- compute stage and bypass
  drop(next_write);
  if compute_stage.valid then
    if BYPASS_WRITE = 1 & write_stage.valid & write_stage.stream = compute_stage.stream then
      merged := write_stage.data;
    elsif BYPASS_WRITTEN = 1 & written.valid & written.stream = compute_stage.stream then
      merged := written.data;
    else
      merged := compute_stage.data;
    end;
    next_write.valid := true;
    next_write.stream := compute_stage.stream;
    next_write.data := apply(compute_stage.kind, compute_stage.arg, merged);
  end;

  -- The read port latches its address at the edge that writes the entry on the write port. Data read
  -- from an entry written at that edge is unknown, so any use of it without a bypass is an error.
  drop(next_compute);
  if read_stage.valid then
    next_compute := read_stage;
    if write_stage.valid & write_stage.stream = read_stage.stream then
      undefine next_compute.data;
    else
      next_compute.data := table[read_stage.stream];
    end;
  end;

  -- write port
  drop(next_written);
  if write_stage.valid then
    table[write_stage.stream] := write_stage.data;
    next_written := write_stage;
  end;

  -- new event and the atomic reference
  drop(next_read);
  if enter then
    next_read.valid := true;
    next_read.stream := s;
    next_read.kind := kind;
    next_read.arg := arg;
    reference[s] := apply(kind, arg, reference[s]);
  end;

  read_stage := next_read;
  compute_stage := next_compute;
  write_stage := next_write;
  written := next_written;
end;

-- START

startstate "reset"
begin
  for s: Stream do
    table[s].state := IDLE;
    table[s].dict := 0;
  end;
  reference := table;
  drop(read_stage);
  drop(compute_stage);
  drop(write_stage);
  drop(written);
end;

-- CYCLES

ruleset s: Stream; kind: EventKind; arg: Bit do
  rule "cycle with event"
    arg = 0 | kind = RING_DICT
  ==>
  begin
    clock(true, s, kind, arg);
  end;
end;

-- The stream argument is unused, so the rule is the same for every stream.
ruleset s: Stream do
  rule "cycle without event"
    true
  ==>
  begin
    clock(false, s, RING_ENABLE, 0);
  end;
end;

-- PROPERTIES

ruleset s: Stream do
  invariant "table equals the atomic reference"
    !in_flight(s) -> table[s] = reference[s];
end;

cover "events on one entry in consecutive cycles"
  read_stage.valid & compute_stage.valid & read_stage.stream = compute_stage.stream;

cover "events on one entry two cycles apart"
  read_stage.valid & write_stage.valid & read_stage.stream = write_stage.stream;
