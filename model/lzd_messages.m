const
  STREAM_COUNT: 5;
  LANE_COUNT: 2;
  SET_COUNT: 3;
  SLOT_COUNT: 2;
  CHUNK_COUNT: 2;
  BEAT_SIZE: 2;                 -- tokens per beat
  TOKEN_COUNT: 4;               -- two tokens per chunk
  STREAM_LIMIT: 4;              -- sets plus slots less one per partition
  NEW_NEEDS_HOLD: 1;            -- a new stream is prepared only with a held slot
  FLUSH_BEFORE_HISTORY: 1;
  DRAIN_BEFORE_SWAP: 1;
  SAVE_BEFORE_SWAP: 1;
  INPUT_CAN_STOP: 1;            -- 0 for the run that checks every stream can finish
  IDLE_LANE_TAKES_SPARE: 1;     -- an idle lane takes a spare bound to a lane that has not begun its switch

type
  Stream: scalarset(STREAM_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Lane: scalarset(LANE_COUNT);
  SetIndex: scalarset(SET_COUNT);
  Chunk: 0..CHUNK_COUNT;
  Token: 0..TOKEN_COUNT;
  Fill: 0..BEAT_SIZE;
  WordIndex: 0..1;
  Count: 0..15;

  Beat: record
    valid: boolean;
    stream: Stream;
    first: Token;
    count: Fill;
    last: boolean;
  end;

  RestoreOp: enum { R_NEW, R_HEAD, R_DATA, R_SWITCH };
  SpillOp: enum { S_READY, S_SWITCHED, S_END, S_DATA };

  -- Word 0 stands for the state words (the position), word 1 for the rest of the image.
  RestoreMessage: record
    valid: boolean;
    op: RestoreOp;
    stream: Stream;
    lane: Lane;
    addr: WordIndex;
    last: boolean;
    position: Chunk;
    owner: Stream;
  end;

  SpillMessage: record
    valid: boolean;
    op: SpillOp;
    stream: Stream;
    lane: Lane;
    live: boolean;
    addr: WordIndex;
    last: boolean;
    position: Chunk;
    owner: Stream;
  end;

  TableState: enum { T_WAITING, T_ACTIVE, T_STORED, T_ENDED };
  SpareView: enum { V_EMPTY, V_PREPARING, V_READY, V_SWITCHING, V_SPILLING };
  SlotState: enum { SLOT_FREE, SLOT_HELD, SLOT_RESERVED, SLOT_FILLING, SLOT_STORED, SLOT_DRAINING };
  EngineState: enum { E_EMPTY, E_FILL, E_READY_SEND, E_READY, E_SWITCH_PENDING, E_SWITCHED_SEND, E_SPILL };
  LanePhase: enum { L_IDLE, L_BOUNDARY, L_MATCH, L_HISTORY, L_LITERAL, L_FINAL };

var
  -- SCHEDULER AND DMA
  table: array [Stream] of record
    state: TableState;
    slot: Slot;
  end;
  lane_view: array [Lane] of record
    busy: boolean;
    stream: Stream;
  end;
  spare_view: SpareView;
  spare_stream: Stream;
  switch_lane: Lane;
  switch_reserved: boolean;     -- a slot is reserved for the outgoing stream
  switch_slot: Slot;
  switch_slot_held: boolean;    -- the reserved slot was held before
  spill_next: WordIndex;
  slots: array [Slot] of record
    state: SlotState;
    stream: Stream;
    position: Chunk;
    owner: Stream;
  end;
  dma: record
    busy: boolean;
    slot: Slot;
    stream: Stream;
    next: 0..2;
  end;

  -- LINKS
  restore_link: RestoreMessage;
  spill_link: SpillMessage;

  -- PARTITION
  sets: array [SetIndex] of record
    live: boolean;
    stream: Stream;
    position: Chunk;
    owner: Stream;
  end;
  lane_set: array [Lane] of SetIndex;
  spare_set: SetIndex;
  engine: record
    state: EngineState;
    stream: Stream;
    words: WordIndex;
    lane: Lane;
  end;
  lanes: array [Lane] of record
    phase: LanePhase;
    progress: Chunk;
    switch_request: boolean;
    partial_count: Fill;
    partial_first: Token;
    out: Beat;
    history_need: Token;
    held: boolean;              -- the source holds the lane's input answer for good
  end;

  -- COPY UNIT AND CHECKS
  received: array [Stream] of Token;
  finished: array [Stream] of boolean;
  decoded: array [Stream] of Chunk;   -- chunks decoded so far
  input_stopped: boolean;       -- every lane waits for input from its next chunk boundary on

-- HELPERS

function active_count(): Count;
var count: Count;
begin
  count := 0;
  for s: Stream do
    if table[s].state = T_ACTIVE | table[s].state = T_STORED then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_slot_exists(): boolean;
begin
  return exists k: Slot do slots[k].state = SLOT_HELD endexists;
end;

function lane_stream(l: Lane): Stream;
begin
  return sets[lane_set[l]].stream;
end;

function drained(l: Lane): boolean;
begin
  return lanes[l].partial_count = 0 & !lanes[l].out.valid;
end;

function claims(s: Stream): Count;
var count: Count;
begin
  count := 0;
  if table[s].state = T_WAITING | table[s].state = T_ENDED then
    count := count + 1;
  end;
  for i: SetIndex do
    if sets[i].live then
      if sets[i].stream = s then
        count := count + 1;
      end;
    end;
  end;
  for k: Slot do
    if slots[k].state = SLOT_STORED | slots[k].state = SLOT_DRAINING then
      if slots[k].stream = s then
        count := count + 1;
      end;
    end;
  end;
  if restore_link.valid then
    if (restore_link.op = R_NEW | (restore_link.op = R_DATA & restore_link.last)) & restore_link.stream = s then
      count := count + 1;
    end;
  end;
  if spill_link.valid then
    if (spill_link.op = S_END | (spill_link.op = S_DATA & spill_link.last)) & spill_link.stream = s then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure release_slot(k: Slot);
begin
  if held_slot_exists() then
    slots[k].state := SLOT_FREE;
  else
    slots[k].state := SLOT_HELD;
  end;
  undefine slots[k].stream;
  undefine slots[k].position;
  undefine slots[k].owner;
end;

procedure clear_spare_set();
begin
  sets[spare_set].live := false;
  undefine sets[spare_set].stream;
  undefine sets[spare_set].position;
  undefine sets[spare_set].owner;
end;

procedure send_restore(op: RestoreOp);
begin
  undefine restore_link;
  restore_link.valid := true;
  restore_link.op := op;
end;

procedure send_spill(op: SpillOp);
begin
  undefine spill_link;
  spill_link.valid := true;
  spill_link.op := op;
end;

procedure clear_restore_link();
begin
  undefine restore_link;
  restore_link.valid := false;
end;

procedure clear_spill_link();
begin
  undefine spill_link;
  spill_link.valid := false;
end;

-- START

startstate "reset"
var used: array [SetIndex] of boolean;
begin
  undefine table;
  for s: Stream do
    table[s].state := T_WAITING;
    received[s] := 0;
    finished[s] := false;
    decoded[s] := 0;
  end;
  undefine lane_view;
  for l: Lane do
    lane_view[l].busy := false;
  end;
  spare_view := V_EMPTY;
  undefine spare_stream;
  undefine switch_lane;
  switch_reserved := false;
  undefine switch_slot;
  undefine switch_slot_held;
  undefine spill_next;
  undefine slots;
  for k: Slot do
    slots[k].state := SLOT_FREE;
  end;
  undefine dma;
  dma.busy := false;
  clear_restore_link();
  clear_spill_link();

  undefine sets;
  for i: SetIndex do
    sets[i].live := false;
  end;
  undefine lane_set;
  for i: SetIndex do
    used[i] := false;
  end;
  for l: Lane do
    for i: SetIndex do
      if isundefined(lane_set[l]) & !used[i] then
        lane_set[l] := i;
        used[i] := true;
      end;
    end;
  end;
  for i: SetIndex do
    if !used[i] then
      spare_set := i;
    end;
  end;
  undefine engine;
  engine.state := E_EMPTY;
  undefine lanes;
  for l: Lane do
    lanes[l].phase := L_IDLE;
    lanes[l].switch_request := false;
    lanes[l].partial_count := 0;
    lanes[l].out.valid := false;
    lanes[l].held := false;
  end;
  input_stopped := false;
end;

-- SCHEDULER

ruleset s: Stream; k: Slot do
  rule "prepare new stream"
    table[s].state = T_WAITING
    & spare_view = V_EMPTY
    & !restore_link.valid
    & active_count() < STREAM_LIMIT
    & (NEW_NEEDS_HOLD = 0 | slots[k].state = SLOT_HELD | (slots[k].state = SLOT_FREE & !held_slot_exists()))
  ==>
  begin
    if NEW_NEEDS_HOLD = 1 then
      slots[k].state := SLOT_HELD;
    end;
    send_restore(R_NEW);
    restore_link.stream := s;
    table[s].state := T_ACTIVE;
    spare_view := V_PREPARING;
    spare_stream := s;
  end;

  rule "restore stored stream"
    table[s].state = T_STORED
    & table[s].slot = k
    & spare_view = V_EMPTY
    & !dma.busy
  ==>
  begin
    dma.busy := true;
    dma.slot := k;
    dma.stream := s;
    dma.next := 0;
    slots[k].state := SLOT_DRAINING;
    table[s].state := T_ACTIVE;
    undefine table[s].slot;
    spare_view := V_PREPARING;
    spare_stream := s;
  end;
end;

rule "dma restore message"
  dma.busy & !restore_link.valid
==>
begin
  if dma.next = 0 then
    send_restore(R_HEAD);
    restore_link.stream := dma.stream;
    dma.next := 1;
  elsif dma.next = 1 then
    send_restore(R_DATA);
    restore_link.stream := dma.stream;
    restore_link.addr := 0;
    restore_link.last := false;
    restore_link.position := slots[dma.slot].position;
    dma.next := 2;
  else
    send_restore(R_DATA);
    restore_link.stream := dma.stream;
    restore_link.addr := 1;
    restore_link.last := true;
    restore_link.owner := slots[dma.slot].owner;
    release_slot(dma.slot);
    undefine dma;
    dma.busy := false;
  end;
end;

ruleset l: Lane do
  rule "switch idle lane"
    spare_view = V_READY
    & !restore_link.valid
    & !lane_view[l].busy
  ==>
  begin
    send_restore(R_SWITCH);
    restore_link.lane := l;
    spare_view := V_SWITCHING;
    switch_lane := l;
    switch_reserved := false;
  end;

  ruleset k: Slot do
    rule "switch busy lane"
      spare_view = V_READY
      & !restore_link.valid
      & lane_view[l].busy
      & (slots[k].state = SLOT_HELD | (slots[k].state = SLOT_FREE & !held_slot_exists()))
    ==>
    begin
      send_restore(R_SWITCH);
      restore_link.lane := l;
      spare_view := V_SWITCHING;
      switch_lane := l;
      switch_reserved := true;
      switch_slot := k;
      switch_slot_held := slots[k].state = SLOT_HELD;
      slots[k].state := SLOT_RESERVED;
    end;
  end;
end;

rule "scheduler receives spill link"
  spill_link.valid
==>
var s: Stream;
var l: Lane;
begin
  switch spill_link.op
  case S_READY:
    if spare_view != V_PREPARING then error "READY without a preparing spare"; end;
    if spill_link.stream != spare_stream then error "READY for another stream"; end;
    spare_view := V_READY;

  -- Another lane than the SWITCH named may answer it with an empty set, when it went idle and took
  -- the spare of a pushed-out lane. That lane keeps its stream.
  case S_SWITCHED:
    l := spill_link.lane;
    if spare_view != V_SWITCHING then error "SWITCHED without a pending SWITCH"; end;
    if l != switch_lane & (spill_link.live | !switch_reserved) then error "SWITCHED from another lane"; end;
    if spill_link.live then
      if !lane_view[l].busy then error "spill from a lane the scheduler holds idle"; end;
      if lane_view[l].stream != spill_link.stream then error "spill of an unexpected stream"; end;
      if !switch_reserved then error "spill without a reserved slot"; end;
      slots[switch_slot].state := SLOT_FILLING;
      slots[switch_slot].stream := spill_link.stream;
      spare_view := V_SPILLING;
      spill_next := 0;
    else
      if lane_view[l].busy then error "empty SWITCHED from a busy lane"; end;
      if switch_reserved then
        if switch_slot_held then
          slots[switch_slot].state := SLOT_HELD;
        else
          slots[switch_slot].state := SLOT_FREE;
        end;
        undefine switch_slot;
        undefine switch_slot_held;
      end;
      spare_view := V_EMPTY;
    end;
    lane_view[l].busy := true;
    lane_view[l].stream := spare_stream;
    undefine spare_stream;
    undefine switch_lane;
    switch_reserved := false;

  case S_END:
    s := spill_link.stream;
    if !lane_view[spill_link.lane].busy then error "END from an idle lane"; end;
    if lane_view[spill_link.lane].stream != s then error "END of another stream"; end;
    if !finished[s] then error "END before the last token beat left"; end;
    table[s].state := T_ENDED;
    lane_view[spill_link.lane].busy := false;
    undefine lane_view[spill_link.lane].stream;

  case S_DATA:
    if spare_view != V_SPILLING then error "spill DATA without a spill"; end;
    if spill_link.addr != spill_next then error "spill DATA out of order"; end;
    if spill_link.last != (spill_link.addr = 1) then error "spill DATA with a wrong last flag"; end;
    if spill_link.addr = 0 then
      slots[switch_slot].position := spill_link.position;
      spill_next := 1;
    else
      s := slots[switch_slot].stream;
      slots[switch_slot].owner := spill_link.owner;
      slots[switch_slot].state := SLOT_STORED;
      table[s].state := T_STORED;
      table[s].slot := switch_slot;
      undefine switch_slot;
      undefine switch_slot_held;
      undefine spill_next;
      spare_view := V_EMPTY;
    end;
  endswitch;
  clear_spill_link();
end;

-- CONTEXT ENGINE

rule "engine receives restore link"
  restore_link.valid
==>
var l: Lane;
begin
  switch restore_link.op
  case R_NEW:
    if engine.state != E_EMPTY | sets[spare_set].live then error "NEW into a spare that is not empty"; end;
    sets[spare_set].live := true;
    sets[spare_set].stream := restore_link.stream;
    sets[spare_set].position := 0;
    sets[spare_set].owner := restore_link.stream;
    engine.state := E_READY_SEND;

  case R_HEAD:
    if engine.state != E_EMPTY | sets[spare_set].live then error "HEAD into a spare that is not empty"; end;
    engine.state := E_FILL;
    engine.stream := restore_link.stream;
    engine.words := 0;

  case R_DATA:
    if engine.state != E_FILL then error "restore DATA without HEAD"; end;
    if restore_link.addr != engine.words then error "restore DATA out of order"; end;
    if restore_link.last != (restore_link.addr = 1) then error "restore DATA with a wrong last flag"; end;
    if restore_link.addr = 0 then
      sets[spare_set].position := restore_link.position;
      engine.words := 1;
    else
      sets[spare_set].owner := restore_link.owner;
      sets[spare_set].stream := engine.stream;
      sets[spare_set].live := true;
      engine.state := E_READY_SEND;
      undefine engine.words;
    end;

  case R_SWITCH:
    l := restore_link.lane;
    if engine.state != E_READY then error "SWITCH while the spare is not READY"; end;
    if lanes[l].switch_request then error "second SWITCH to one lane"; end;
    lanes[l].switch_request := true;
    engine.state := E_SWITCH_PENDING;
    engine.lane := l;
  endswitch;
  clear_restore_link();
end;

rule "engine sends READY"
  engine.state = E_READY_SEND & !spill_link.valid
==>
var s: Stream;
begin
  s := sets[spare_set].stream;
  assert sets[spare_set].position = decoded[s] "restored image is not the one spilled";
  assert sets[spare_set].owner = s "restored image belongs to another stream";
  send_spill(S_READY);
  spill_link.stream := s;
  engine.state := E_READY;
  undefine engine.stream;
end;

rule "engine sends SWITCHED"
  engine.state = E_SWITCHED_SEND & !spill_link.valid
==>
begin
  send_spill(S_SWITCHED);
  spill_link.lane := engine.lane;
  spill_link.live := sets[spare_set].live;
  if sets[spare_set].live then
    spill_link.stream := sets[spare_set].stream;
    spill_link.last := false;
    engine.state := E_SPILL;
    engine.words := 0;
  else
    spill_link.last := true;
    engine.state := E_EMPTY;
  end;
  undefine engine.lane;
end;

-- The lane named by the SWITCH has not reached its chunk boundary, or it is ending its stream.
ruleset k: Lane do
  rule "idle lane takes the bound spare"
    IDLE_LANE_TAKES_SPARE = 1
    & engine.state = E_SWITCH_PENDING
    & k != engine.lane
    & lanes[k].phase = L_IDLE
    & !lanes[k].switch_request
    & lanes[engine.lane].phase != L_BOUNDARY
    & lanes[engine.lane].phase != L_IDLE
  ==>
  begin
    lanes[engine.lane].switch_request := false;
    lanes[k].switch_request := true;
    engine.lane := k;
  end;
end;

rule "engine sends spill DATA"
  engine.state = E_SPILL & !spill_link.valid
==>
begin
  send_spill(S_DATA);
  spill_link.stream := sets[spare_set].stream;
  spill_link.addr := engine.words;
  if engine.words = 0 then
    spill_link.last := false;
    spill_link.position := sets[spare_set].position;
    engine.words := 1;
  else
    spill_link.last := true;
    spill_link.owner := sets[spare_set].owner;
    clear_spare_set();
    engine.state := E_EMPTY;
    undefine engine.words;
  end;
end;

-- LANES

ruleset l: Lane do
  rule "start chunk"
    lanes[l].phase = L_BOUNDARY
    & !lanes[l].switch_request
    & !input_stopped
    & lanes[l].progress < CHUNK_COUNT
  ==>
  begin
    lanes[l].partial_count := 1;
    lanes[l].partial_first := 2 * lanes[l].progress;
    lanes[l].phase := L_MATCH;
  end;

  -- The match token is flushed before the history request, because the copy unit answers only after it.
  rule "request history"
    lanes[l].phase = L_MATCH
    & !lanes[l].held
    & (FLUSH_BEFORE_HISTORY = 0 | !lanes[l].out.valid)
  ==>
  begin
    if FLUSH_BEFORE_HISTORY = 1 then
      lanes[l].out.valid := true;
      lanes[l].out.stream := lane_stream(l);
      lanes[l].out.first := lanes[l].partial_first;
      lanes[l].out.count := lanes[l].partial_count;
      lanes[l].out.last := false;
      lanes[l].partial_count := 0;
      undefine lanes[l].partial_first;
    end;
    lanes[l].history_need := 2 * lanes[l].progress + 1;
    lanes[l].phase := L_HISTORY;
  end;

  rule "history byte arrives"
    lanes[l].phase = L_HISTORY
    & received[lane_stream(l)] >= lanes[l].history_need
  ==>
  begin
    if lanes[l].partial_count = 0 then
      lanes[l].partial_first := 2 * lanes[l].progress + 1;
    end;
    lanes[l].partial_count := lanes[l].partial_count + 1;
    undefine lanes[l].history_need;
    lanes[l].phase := L_LITERAL;
  end;

  rule "end chunk"
    lanes[l].phase = L_LITERAL
    & !lanes[l].held
    & !lanes[l].out.valid
  ==>
  begin
    lanes[l].out.valid := true;
    lanes[l].out.stream := lane_stream(l);
    lanes[l].out.first := lanes[l].partial_first;
    lanes[l].out.count := lanes[l].partial_count;
    lanes[l].out.last := false;
    lanes[l].partial_count := 0;
    undefine lanes[l].partial_first;
    lanes[l].progress := lanes[l].progress + 1;
    decoded[lane_stream(l)] := lanes[l].progress;
    lanes[l].phase := L_BOUNDARY;
  end;

  rule "flush final beat"
    lanes[l].phase = L_BOUNDARY
    & !lanes[l].switch_request
    & !input_stopped
    & lanes[l].progress = CHUNK_COUNT
    & !lanes[l].out.valid
  ==>
  begin
    lanes[l].out.valid := true;
    lanes[l].out.stream := lane_stream(l);
    lanes[l].out.first := TOKEN_COUNT;
    lanes[l].out.count := 0;
    lanes[l].out.last := true;
    lanes[l].phase := L_FINAL;
  end;

  -- END must not overtake the SWITCHED that brought the stream into this lane.
  rule "send END"
    lanes[l].phase = L_FINAL
    & !lanes[l].held
    & drained(l)
    & !spill_link.valid
    & engine.state != E_SWITCHED_SEND
  ==>
  begin
    send_spill(S_END);
    spill_link.lane := l;
    spill_link.stream := lane_stream(l);
    sets[lane_set[l]].live := false;
    undefine sets[lane_set[l]].stream;
    undefine sets[lane_set[l]].position;
    undefine sets[lane_set[l]].owner;
    undefine lanes[l].progress;
    lanes[l].phase := L_IDLE;
  end;

  -- In the middle of a chunk, or before END, which waits for every requested byte
  rule "source holds an answer"
    INPUT_CAN_STOP = 1
    & !lanes[l].held
    & (lanes[l].phase = L_MATCH | lanes[l].phase = L_LITERAL | lanes[l].phase = L_FINAL)
  ==>
  begin
    lanes[l].held := true;
  end;

  rule "swap with spare"
    (lanes[l].phase = L_BOUNDARY | lanes[l].phase = L_IDLE)
    & lanes[l].switch_request
    & (DRAIN_BEFORE_SWAP = 0 | drained(l))
  ==>
  var old: SetIndex;
  var s: Stream;
  begin
    old := lane_set[l];
    if lanes[l].phase = L_BOUNDARY & SAVE_BEFORE_SWAP = 1 then
      sets[old].position := lanes[l].progress;
    end;
    lane_set[l] := spare_set;
    spare_set := old;
    assert sets[lane_set[l]].live "swap into a spare that is not live";
    s := lane_stream(l);
    lanes[l].progress := sets[lane_set[l]].position;
    assert lanes[l].progress = decoded[s] "lane loaded a stale image";
    assert sets[lane_set[l]].owner = s "lane loaded another stream's image";
    lanes[l].phase := L_BOUNDARY;
    lanes[l].switch_request := false;
    engine.state := E_SWITCHED_SEND;
  end;

  rule "copy unit takes beat"
    lanes[l].out.valid
  ==>
  var s: Stream;
  begin
    s := lanes[l].out.stream;
    if lanes[l].out.count > 0 then
      assert lanes[l].out.first = received[s] "tokens of a stream out of order";
      received[s] := received[s] + lanes[l].out.count;
    end;
    if lanes[l].out.last then
      assert received[s] = TOKEN_COUNT "last beat before every token";
      finished[s] := true;
    end;
    undefine lanes[l].out;
    lanes[l].out.valid := false;
  end;
end;

-- ENVIRONMENT

rule "input stops at chunk boundaries"
  INPUT_CAN_STOP = 1 & !input_stopped
==>
begin
  input_stopped := true;
end;

-- Nothing may be stuck while a stream waits outside the lanes, so the model stutters only when none does,
-- or when the spare is bound to a lane whose answer is held and no lane is idle to take it.
rule "quiescent"
  !dma.busy
  & !restore_link.valid
  & !spill_link.valid
  & (forall l: Lane do !lanes[l].out.valid endforall)
  & (forall l: Lane do
       lanes[l].phase = L_IDLE | lanes[l].held
       | (lanes[l].phase = L_BOUNDARY & input_stopped & !lanes[l].switch_request)
     endforall)
  & ((spare_view = V_EMPTY
      & engine.state = E_EMPTY
      & (forall s: Stream do table[s].state != T_STORED endforall)
      & (active_count() >= STREAM_LIMIT | forall s: Stream do table[s].state != T_WAITING endforall))
     | (engine.state = E_SWITCH_PENDING
        & lanes[engine.lane].held
        & (forall l: Lane do lanes[l].phase != L_IDLE endforall)))
==>
begin
end;

-- PROPERTIES

ruleset s: Stream do
  invariant "each stream in exactly one place"
    claims(s) = 1;
end;

invariant "stored image is the one spilled"
  forall k: Slot do
    slots[k].state = SLOT_STORED ->
      (slots[k].position = decoded[slots[k].stream] & slots[k].owner = slots[k].stream)
  endforall;

liveness "every stream can still finish"
  INPUT_CAN_STOP = 1 | forall s: Stream do table[s].state = T_ENDED endforall;

invariant "stream limit"
  active_count() <= STREAM_LIMIT;

cover "store full"
  forall k: Slot do slots[k].state = SLOT_STORED endforall;

cover "lane waits on history behind its own match"
  exists l: Lane do lanes[l].phase = L_HISTORY & lanes[l].out.valid endexists;

cover "idle lane takes the spare of a held lane"
  spill_link.valid & spill_link.op = S_SWITCHED & spill_link.lane != switch_lane;
