-- Migration protocol of one bank and the tracker, as messages

const
  -- fixes under test
  FIXED_DR2_SNAPSHOT: true;
  FIXED_DR2_WAIT: true;
  FIXED_DR3: true;
  FILL_PAGE_CHECK: true;
  UPDATE_DRAIN: true;
  STALE_FILL_CURRENT: true;
  HOLD_UNTIL_PRESENTED: true;

  -- sizes
  PAGES: 2;
  LINES: 2;
  FRAMES: 3;
  SLOTS: 2;
  REQUESTS: 3;
  QUEUE_DEPTH: 2;
  PIPE_DEPTH: 2;
  REPLAY_DEPTH: 2;
  LANE_DEPTH: 2;
  WIRE_DEPTH: 4;
  COMMAND_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  RESPONDER_DEPTH: 4;

  -- liveness is proved only without resets and bad commands, because the
  -- proof takes several times the search on the full state space
  CHECK_LIVENESS: false;

  -- budgets of the environment
  ACCESSES: 3;
  WRITES: 2;
  MOVES: 1;
  RESETS: 1;
  BAD_COMMANDS: 1;

type
  PageId: 0..PAGES-1;
  LineId: 0..LINES-1;
  Progress: 0..LINES;
  FrameId: 0..FRAMES-1;
  DeviceId: 0..1;
  Version: 0..WRITES;
  RequestId: scalarset(REQUESTS);
  SlotId: 0..SLOTS-1;
  Phase: 0..1;
  FillId: 0..REPLAY_DEPTH-1;
  Count: 0..2*LANE_DEPTH;
  MoveId: 0..MOVES-1;

  Request: record
    valid: boolean;
    inBank: boolean;
    page: PageId;
    line: LineId;
    write: boolean;
    version: Version;
    older: array [RequestId] of boolean;
  end;

  PipeKind: enum { PIPE_LOOKUP, PIPE_INSTALL, PIPE_UPDATE };

  PipeEntry: record
    kind: PipeKind;
    request: RequestId;
    replayed: boolean;
    hit: boolean;
    frame: FrameId;
    page: PageId;
    fill: FillId;
    slot: SlotId;
  end;

  ParkReason: enum { PARK_MISS, PARK_HELD, PARK_BEHIND };

  ReplayEntry: record
    request: RequestId;
    reason: ParkReason;
    issued: boolean;
  end;

  FillState: enum { FILL_FREE, FILL_REQUESTED, FILL_ANSWERED, FILL_INSTALLING };

  FillEntry: record
    state: FillState;
    page: PageId;
    frame: FrameId;
  end;

  ResponderEntry: record
    stale: boolean;
    id: FillId;
    page: PageId;
    frame: FrameId;
  end;

  CacheEntry: record
    valid: boolean;
    frame: FrameId;
  end;

  LaneEntry: record
    request: RequestId;
    frame: FrameId;
    counted: boolean;
    slot: SlotId;
    phase: Phase;
    snap: array [SlotId] of boolean;
  end;

  Lane: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH-1] of LaneEntry;
  end;

  EventKind: enum { EVENT_COUNT, EVENT_ACCEPT, EVENT_MARKER, EVENT_SNAPSHOT, EVENT_UPDATE_DONE };

  Event: record
    kind: EventKind;
    slot: SlotId;
    phase: Phase;
    counted: boolean;
    snap: array [SlotId] of boolean;
    amount: Count;
  end;

  SlotState: enum { SLOT_FREE, SLOT_ACTIVE, SLOT_COMMITTING };

  Slot: record
    state: SlotState;
    page: PageId;
    oldFrame: FrameId;
    newFrame: FrameId;
    progress: Progress;
    lineRequested: boolean;
    granted: boolean;
    phase: Phase;
    count: array [Phase] of Count;
    snapCount: Count;
    waitFlip: boolean;
    updateDone: boolean;
    commitSent: boolean;
  end;

  View: record
    state: SlotState;
    page: PageId;
    oldFrame: FrameId;
    newFrame: FrameId;
    progress: Progress;
    lineRequested: boolean;
    phase: Phase;
  end;

  Op: enum { OP_POST, OP_LINE_REQUEST, OP_LINE_DONE, OP_COMMIT };

  Command: record
    op: Op;
    slot: SlotId;
    page: PageId;
    oldFrame: FrameId;
    newFrame: FrameId;
    line: LineId;
    expectError: boolean;
  end;

  Status: enum { STATUS_ACK, STATUS_GRANT, STATUS_COMMIT_DONE, STATUS_ERROR };

  Response: record
    status: Status;
    slot: SlotId;
    line: LineId;
    expectError: boolean;
  end;

  EngineState: enum { CE_IDLE, CE_POST_SENT, CE_READY, CE_LINE_SENT, CE_GRANTED, CE_COPIED, CE_DONE_SENT, CE_COMMIT_SENT };

  Engine: record
    state: EngineState;
    move: MoveId;
    next: Progress;
    data: Version;
  end;

var
  -- L2 side and memory
  request: array [RequestId] of Request;
  lastVersion: array [PageId] of array [LineId] of Version;
  memory: array [FrameId] of array [LineId] of Version;
  ownerValid: array [FrameId] of boolean;
  ownerPage: array [FrameId] of PageId;
  backing: array [PageId] of FrameId;
  writesLeft: 0..WRITES;
  accessesLeft: 0..ACCESSES;

  -- bank
  queue: array [0..QUEUE_DEPTH-1] of RequestId;
  queueCount: 0..QUEUE_DEPTH;
  pipe: array [0..PIPE_DEPTH-1] of PipeEntry;
  pipeCount: 0..PIPE_DEPTH;
  replay: array [0..REPLAY_DEPTH-1] of ReplayEntry;
  replayCount: 0..REPLAY_DEPTH;
  cache: array [PageId] of CacheEntry;
  fill: array [FillId] of FillEntry;
  view: array [SlotId] of View;
  updatePending: array [SlotId] of boolean;
  updateDrain: array [SlotId] of 0..PIPE_DEPTH;
  lanes: array [DeviceId] of Lane;

  -- wires and channels
  wire: array [0..WIRE_DEPTH-1] of Event;
  wireCount: 0..WIRE_DEPTH;
  responder: array [0..RESPONDER_DEPTH-1] of ResponderEntry;
  responderCount: 0..RESPONDER_DEPTH;
  command: array [0..COMMAND_DEPTH-1] of Command;
  commandCount: 0..COMMAND_DEPTH;
  response: array [0..RESPONSE_DEPTH-1] of Response;
  responseCount: 0..RESPONSE_DEPTH;

  -- tracker
  slot: array [SlotId] of Slot;

  -- copy engine
  engine: Engine;
  movesLeft: 0..MOVES;
  badLeft: 0..BAD_COMMANDS;
  resetsLeft: 0..RESETS;

-- Page 0 moves from HBM frame 0 to link frame 2, and a second move takes page 1 into frame 0
function MovePage(move: MoveId): PageId;
begin
  if move = 0 then return 0; else return 1; end;
end;

function MoveOld(move: MoveId): FrameId;
begin
  if move = 0 then return 0; else return 1; end;
end;

function MoveNew(move: MoveId): FrameId;
begin
  if move = 0 then return 2; else return 0; end;
end;

function DeviceOf(frame: FrameId): DeviceId;
begin
  if frame = 2 then return 1; else return 0; end;
end;

-- Queue helpers

procedure PushEvent(event: Event);
begin
  assert wireCount < WIRE_DEPTH "wire overflow";
  wire[wireCount] := event;
  wireCount := wireCount + 1;
end;

procedure PopEvent();
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < wireCount then
      wire[i] := wire[i + 1];
    end;
  end;
  wireCount := wireCount - 1;
  undefine wire[wireCount];
end;

procedure PushResponse(status: Status; s: SlotId; line: LineId; expectError: boolean);
begin
  assert responseCount < RESPONSE_DEPTH "response overflow";
  response[responseCount].status := status;
  response[responseCount].slot := s;
  response[responseCount].line := line;
  response[responseCount].expectError := expectError;
  responseCount := responseCount + 1;
end;

procedure PopResponse();
begin
  for i: 0..RESPONSE_DEPTH-2 do
    if i + 1 < responseCount then
      response[i] := response[i + 1];
    end;
  end;
  responseCount := responseCount - 1;
  undefine response[responseCount];
end;

procedure PushCommand(op: Op; s: SlotId; page: PageId; oldFrame: FrameId; newFrame: FrameId; line: LineId; withPage: boolean; withLine: boolean; expectError: boolean);
begin
  assert commandCount < COMMAND_DEPTH "command overflow";
  undefine command[commandCount];
  command[commandCount].op := op;
  command[commandCount].slot := s;
  if withPage then
    command[commandCount].page := page;
    command[commandCount].oldFrame := oldFrame;
    command[commandCount].newFrame := newFrame;
  end;
  if withLine then
    command[commandCount].line := line;
  end;
  command[commandCount].expectError := expectError;
  commandCount := commandCount + 1;
end;

procedure PopCommand();
begin
  for i: 0..COMMAND_DEPTH-2 do
    if i + 1 < commandCount then
      command[i] := command[i + 1];
    end;
  end;
  commandCount := commandCount - 1;
  undefine command[commandCount];
end;

procedure PopPipe();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipeCount := pipeCount - 1;
  undefine pipe[pipeCount];
end;

procedure RemoveReplay(index: 0..REPLAY_DEPTH-1);
begin
  for i: 0..REPLAY_DEPTH-2 do
    if i >= index & i + 1 < replayCount then
      replay[i] := replay[i + 1];
    end;
  end;
  replayCount := replayCount - 1;
  undefine replay[replayCount];
end;

procedure RemoveResponder(index: 0..RESPONDER_DEPTH-1);
begin
  for i: 0..RESPONDER_DEPTH-2 do
    if i >= index & i + 1 < responderCount then
      responder[i] := responder[i + 1];
    end;
  end;
  responderCount := responderCount - 1;
  undefine responder[responderCount];
end;

-- Bank state queries

function ViewSlot(page: PageId): SlotId;
begin
  for s: SlotId do
    if view[s].state != SLOT_FREE then
      if view[s].page = page then
        return s;
      end;
    end;
  end;
  return 0;
end;

function ViewHolds(page: PageId): boolean;
begin
  return exists s: SlotId do view[s].state != SLOT_FREE & view[s].page = page end;
end;

function FillOutstanding(page: PageId): boolean;
begin
  return exists f: FillId do fill[f].state != FILL_FREE & fill[f].page = page end;
end;

function FreeFill(): FillId;
begin
  for f: FillId do
    if fill[f].state = FILL_FREE then
      return f;
    end;
  end;
  error "no free fill id";
  return 0;
end;

function ReplayIndex(r: RequestId): 0..REPLAY_DEPTH-1;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replayCount then
      if replay[i].request = r then
        return i;
      end;
    end;
  end;
  error "replayed request not in the replay buffer";
  return 0;
end;

-- An entry behind an older entry of its own page waits for it
function OlderParked(page: PageId; limit: 0..REPLAY_DEPTH): boolean;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < limit then
      if request[replay[i].request].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function HeldByView(r: RequestId): boolean;
begin
  if !ViewHolds(request[r].page) then
    return false;
  end;
  alias v: view[ViewSlot(request[r].page)] do
    return v.state = SLOT_ACTIVE & v.lineRequested & v.progress = request[r].line;
  end;
end;

function ReplayReady(index: 0..REPLAY_DEPTH-1): boolean;
begin
  alias e: replay[index] do
    if e.issued | OlderParked(request[e.request].page, index) then
      return false;
    end;
    if e.reason = PARK_MISS then
      return !FillOutstanding(request[e.request].page);
    end;
    if e.reason = PARK_HELD then
      return !HeldByView(e.request);
    end;
    return true;
  end;
end;

function LookupsInPipe(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipeCount then
      if pipe[i].kind = PIPE_LOOKUP then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function NewLookupsInPipe(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipeCount then
      if pipe[i].kind = PIPE_LOOKUP then
        if !pipe[i].replayed then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Issue credit keeps a place in both lanes for this lookup and every one in flight
function LaneCredit(): boolean;
begin
  return forall d: DeviceId do lanes[d].count + LookupsInPipe() + 1 <= LANE_DEPTH end;
end;

function ReplayCredit(): boolean;
begin
  return replayCount + NewLookupsInPipe() + 1 <= REPLAY_DEPTH;
end;

function InstallWaiting(): boolean;
begin
  return exists f: FillId do fill[f].state = FILL_ANSWERED end;
end;

function UpdateWaiting(): boolean;
begin
  return exists s: SlotId do updatePending[s] end;
end;

function ReplayWaiting(): boolean;
begin
  return exists i: 0..REPLAY_DEPTH-1 do i < replayCount & ReplayReady(i) end;
end;

-- Lookup at Issue

procedure IssueLookup(r: RequestId; replayed: boolean);
begin
  undefine pipe[pipeCount];
  pipe[pipeCount].kind := PIPE_LOOKUP;
  pipe[pipeCount].request := r;
  pipe[pipeCount].replayed := replayed;
  pipe[pipeCount].hit := cache[request[r].page].valid;
  if cache[request[r].page].valid then
    pipe[pipeCount].frame := cache[request[r].page].frame;
  end;
  pipeCount := pipeCount + 1;
end;

-- Steer outcomes

procedure Park(r: RequestId; replayed: boolean; reason: ParkReason);
var index: 0..REPLAY_DEPTH-1;
begin
  if replayed then
    index := ReplayIndex(r);
    replay[index].reason := reason;
    replay[index].issued := false;
  else
    assert replayCount < REPLAY_DEPTH "replay buffer overflow";
    replay[replayCount].request := r;
    replay[replayCount].reason := reason;
    replay[replayCount].issued := false;
    replayCount := replayCount + 1;
  end;
end;

procedure SendToLane(r: RequestId; replayed: boolean; frame: FrameId; counted: boolean; s: SlotId; phase: Phase);
var device: DeviceId;
var event: Event;
begin
  -- requests to one page leave in arrival order
  for other: RequestId do
    if request[r].older[other] & request[other].valid & request[other].inBank then
      error "request leaves the bank ahead of an older request to its page";
    end;
  end;
  for other: RequestId do
    if request[other].valid then
      request[other].older[r] := false;
    end;
  end;
  for other: RequestId do
    request[r].older[other] := false;
  end;
  request[r].inBank := false;

  if replayed then
    RemoveReplay(ReplayIndex(r));
  end;

  device := DeviceOf(frame);
  assert lanes[device].count < LANE_DEPTH "egress lane overflow";
  alias e: lanes[device].entry[lanes[device].count] do
    undefine e;
    e.request := r;
    e.frame := frame;
    e.counted := counted;
    if counted then
      e.slot := s;
      e.phase := phase;
    end;
    for t: SlotId do
      e.snap[t] := false;
    end;
  end;
  lanes[device].count := lanes[device].count + 1;

  if counted then
    undefine event;
    event.kind := EVENT_COUNT;
    event.slot := s;
    event.phase := phase;
    PushEvent(event);
  end;
end;

procedure SteerLookup(p: PipeEntry);
var r: RequestId;
var page: PageId;
var s: SlotId;
var limit: 0..REPLAY_DEPTH;
var id: FillId;
begin
  r := p.request;
  page := request[r].page;

  if p.replayed then
    limit := ReplayIndex(r);
  else
    limit := replayCount;
  end;

  if OlderParked(page, limit) then
    Park(r, p.replayed, PARK_BEHIND);
  elsif ViewHolds(page) then
    s := ViewSlot(page);
    alias v: view[s] do
      if v.state = SLOT_COMMITTING | request[r].line < v.progress then
        SendToLane(r, p.replayed, v.newFrame, false, 0, 0);
      elsif v.lineRequested & request[r].line = v.progress & request[r].write then
        Park(r, p.replayed, PARK_HELD);
      else
        SendToLane(r, p.replayed, v.oldFrame, true, s, v.phase);
      end;
    end;
  elsif p.hit then
    SendToLane(r, p.replayed, p.frame, false, 0, 0);
  else
    Park(r, p.replayed, PARK_MISS);
    if !FillOutstanding(page) then
      id := FreeFill();
      fill[id].state := FILL_REQUESTED;
      fill[id].page := page;
      undefine fill[id].frame;
      assert responderCount < RESPONDER_DEPTH "responder overflow";
      responder[responderCount].stale := false;
      responder[responderCount].id := id;
      responder[responderCount].page := page;
      responder[responderCount].frame := backing[page];
      responderCount := responderCount + 1;
    end;
  end;
end;

-- Tracker helpers

function SlotHoldsPage(page: PageId): boolean;
begin
  return exists s: SlotId do slot[s].state != SLOT_FREE & slot[s].page = page end;
end;

procedure FreeSlot(s: SlotId);
begin
  undefine slot[s];
  slot[s].state := SLOT_FREE;
end;

-- The old frame is released with the slot
procedure FreeCommitted(s: SlotId);
begin
  ownerValid[slot[s].oldFrame] := false;
  undefine ownerPage[slot[s].oldFrame];
  FreeSlot(s);
end;

procedure FreeView(s: SlotId);
begin
  undefine view[s];
  view[s].state := SLOT_FREE;
end;

function ViewDiffers(s: SlotId): boolean;
begin
  if slot[s].state != view[s].state then
    return true;
  end;
  if slot[s].state = SLOT_FREE then
    return false;
  end;
  return slot[s].page != view[s].page
       | slot[s].progress != view[s].progress
       | slot[s].lineRequested != view[s].lineRequested
       | slot[s].phase != view[s].phase;
end;

procedure ExecuteCommand(c: Command);
var line: LineId;
begin
  line := 0;
  if c.op = OP_POST then
    if slot[c.slot].state = SLOT_FREE & !SlotHoldsPage(c.page) then
      slot[c.slot].state := SLOT_ACTIVE;
      slot[c.slot].page := c.page;
      slot[c.slot].oldFrame := c.oldFrame;
      slot[c.slot].newFrame := c.newFrame;
      slot[c.slot].progress := 0;
      slot[c.slot].lineRequested := false;
      slot[c.slot].granted := false;
      slot[c.slot].phase := 0;
      slot[c.slot].count[0] := 0;
      slot[c.slot].count[1] := 0;
      slot[c.slot].snapCount := 0;
      slot[c.slot].waitFlip := false;
      slot[c.slot].updateDone := false;
      slot[c.slot].commitSent := false;
      PushResponse(STATUS_ACK, c.slot, 0, c.expectError);
    else
      PushResponse(STATUS_ERROR, c.slot, 0, c.expectError);
    end;
  elsif c.op = OP_LINE_REQUEST then
    line := c.line;
    if slot[c.slot].state = SLOT_ACTIVE & !slot[c.slot].lineRequested & slot[c.slot].progress = c.line then
      slot[c.slot].lineRequested := true;
      slot[c.slot].granted := false;
      slot[c.slot].phase := 1 - slot[c.slot].phase;
      slot[c.slot].waitFlip := FIXED_DR2_WAIT;
    else
      PushResponse(STATUS_ERROR, c.slot, line, c.expectError);
    end;
  elsif c.op = OP_LINE_DONE then
    line := c.line;
    if slot[c.slot].state = SLOT_ACTIVE & slot[c.slot].lineRequested & slot[c.slot].granted & slot[c.slot].progress = c.line then
      slot[c.slot].progress := slot[c.slot].progress + 1;
      slot[c.slot].lineRequested := false;
      slot[c.slot].granted := false;
      PushResponse(STATUS_ACK, c.slot, line, c.expectError);
    else
      PushResponse(STATUS_ERROR, c.slot, line, c.expectError);
    end;
  else
    if slot[c.slot].state = SLOT_ACTIVE & !slot[c.slot].lineRequested & slot[c.slot].progress = LINES then
      slot[c.slot].state := SLOT_COMMITTING;
      slot[c.slot].updateDone := false;
      slot[c.slot].commitSent := false;
    else
      PushResponse(STATUS_ERROR, c.slot, 0, c.expectError);
    end;
  end;
end;

-- Reset of the core

procedure ResetCore();
var p: PageId;
begin
  for r: RequestId do
    undefine request[r];
    request[r].valid := false;
  end;
  undefine queue;
  queueCount := 0;
  undefine pipe;
  pipeCount := 0;
  undefine replay;
  replayCount := 0;
  for q: PageId do
    undefine cache[q];
    cache[q].valid := false;
  end;
  for f: FillId do
    undefine fill[f];
    fill[f].state := FILL_FREE;
  end;
  for s: SlotId do
    FreeView(s);
    FreeSlot(s);
    updatePending[s] := false;
    updateDrain[s] := 0;
  end;
  for d: DeviceId do
    undefine lanes[d];
    lanes[d].count := 0;
  end;
  undefine wire;
  wireCount := 0;
  undefine response;
  responseCount := 0;
  for i: 0..RESPONDER_DEPTH-1 do
    if i < responderCount then
      responder[i].stale := true;
    end;
  end;

  -- migration in progress is lost, data is whatever the mapped frame holds.
  -- A move whose commit was sent is finished on the new frame.
  if engine.state != CE_IDLE then
    p := MovePage(engine.move);
    if engine.state = CE_COMMIT_SENT then
      backing[p] := MoveNew(engine.move);
      ownerValid[MoveOld(engine.move)] := false;
      undefine ownerPage[MoveOld(engine.move)];
    else
      ownerValid[MoveNew(engine.move)] := false;
      undefine ownerPage[MoveNew(engine.move)];
    end;
    undefine engine;
    engine.state := CE_IDLE;
  end;
  for q: PageId do
    for l: LineId do
      lastVersion[q][l] := memory[backing[q]][l];
    end;
  end;
end;

------------------------------------------------------------------------
-- L2 requests, any access to the moving page and reads of line 0 of the other

ruleset r: RequestId; page: PageId; line: LineId; write: boolean do
  rule "l2 request"
    queueCount < QUEUE_DEPTH
    & accessesLeft > 0
    & (page = 0 | (line = 0 & !write))
    & !request[r].valid
    & (!write | writesLeft > 0)
  ==>
  begin
    accessesLeft := accessesLeft - 1;
    request[r].valid := true;
    request[r].inBank := true;
    request[r].page := page;
    request[r].line := line;
    request[r].write := write;
    if write then
      writesLeft := writesLeft - 1;
      lastVersion[page][line] := lastVersion[page][line] + 1;
    end;
    request[r].version := lastVersion[page][line];
    for other: RequestId do
      request[r].older[other] := other != r & request[other].valid & request[other].inBank & request[other].page = page;
    end;
    queue[queueCount] := r;
    queueCount := queueCount + 1;
  end;
end;

------------------------------------------------------------------------
-- Bank Issue

rule "issue"
  pipeCount < PIPE_DEPTH
  & (InstallWaiting()
     | UpdateWaiting()
     | (ReplayWaiting() & LaneCredit())
     | (queueCount > 0 & LaneCredit() & ReplayCredit()))
==>
var done: boolean;
begin
  done := false;

  -- fill install
  for f: FillId do
    if !done & fill[f].state = FILL_ANSWERED then
      undefine pipe[pipeCount];
      pipe[pipeCount].kind := PIPE_INSTALL;
      pipe[pipeCount].fill := f;
      pipe[pipeCount].page := fill[f].page;
      pipe[pipeCount].frame := fill[f].frame;
      pipeCount := pipeCount + 1;
      fill[f].state := FILL_INSTALLING;
      done := true;
    end;
  end;

  -- in-place update of a committing slot
  for s: SlotId do
    if !done & updatePending[s] then
      undefine pipe[pipeCount];
      pipe[pipeCount].kind := PIPE_UPDATE;
      pipe[pipeCount].slot := s;
      pipe[pipeCount].page := view[s].page;
      pipe[pipeCount].frame := view[s].newFrame;
      pipeCount := pipeCount + 1;
      updatePending[s] := false;
      done := true;
    end;
  end;

  -- oldest ready replay entry
  if !done & LaneCredit() then
    for i: 0..REPLAY_DEPTH-1 do
      if !done & i < replayCount then
        if ReplayReady(i) then
          replay[i].issued := true;
          IssueLookup(replay[i].request, true);
          done := true;
        end;
      end;
    end;
  end;

  -- queue head
  if !done then
    assert queueCount > 0 "issue without work";
    IssueLookup(queue[0], false);
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < queueCount then
        queue[i] := queue[i + 1];
      end;
    end;
    queueCount := queueCount - 1;
    undefine queue[queueCount];
  end;
end;

------------------------------------------------------------------------
-- Bank Steer

rule "steer"
  pipeCount > 0 & wireCount + 1 < WIRE_DEPTH & responderCount < RESPONDER_DEPTH
==>
var p: PipeEntry;
var frame: FrameId;
var event: Event;
begin
  p := pipe[0];
  PopPipe();

  if p.kind = PIPE_LOOKUP then
    SteerLookup(p);

  elsif p.kind = PIPE_INSTALL then
    -- install passes the slot compare
    frame := p.frame;
    if FIXED_DR3 & ViewHolds(p.page) then
      frame := view[ViewSlot(p.page)].newFrame;
    end;
    cache[p.page].valid := true;
    cache[p.page].frame := frame;
    undefine fill[p.fill];
    fill[p.fill].state := FILL_FREE;

  end;

  -- update done once the lookups that read the old entry have passed Steer
  for s: SlotId do
    if updateDrain[s] > 0 then
      updateDrain[s] := updateDrain[s] - 1;
      if updateDrain[s] = 0 then
        undefine event;
        event.kind := EVENT_UPDATE_DONE;
        event.slot := s;
        PushEvent(event);
      end;
    end;
  end;

  if p.kind = PIPE_UPDATE then
    if cache[p.page].valid then
      cache[p.page].frame := p.frame;
    end;
    if UPDATE_DRAIN & pipeCount > 0 then
      updateDrain[p.slot] := pipeCount;
    else
      undefine event;
      event.kind := EVENT_UPDATE_DONE;
      event.slot := p.slot;
      PushEvent(event);
    end;
  end;
end;

------------------------------------------------------------------------
-- Egress acceptance and memory

ruleset d: DeviceId do
  rule "egress accept"
    lanes[d].count > 0 & wireCount < WIRE_DEPTH
  ==>
  var e: LaneEntry;
  var r: RequestId;
  var event: Event;
  begin
    e := lanes[d].entry[0];
    for i: 0..LANE_DEPTH-2 do
      if i + 1 < lanes[d].count then
        lanes[d].entry[i] := lanes[d].entry[i + 1];
      end;
    end;
    lanes[d].count := lanes[d].count - 1;
    undefine lanes[d].entry[lanes[d].count];

    r := e.request;
    alias q: request[r] do
      if !ownerValid[e.frame] then
        error "request reaches a freed frame";
      end;
      if ownerPage[e.frame] != q.page then
        error "request reaches a frame of another page";
      end;

      if q.write then
        for s: SlotId do
          if slot[s].state != SLOT_FREE then
            if slot[s].page = q.page & slot[s].oldFrame = e.frame
               & (q.line < slot[s].progress | (q.line = slot[s].progress & slot[s].granted)) then
              error "write lands in the old frame after its line was granted";
            end;
          end;
        end;
        memory[e.frame][q.line] := q.version;
      else
        if memory[e.frame][q.line] != q.version then
          error "read returns stale data";
        end;
      end;

      undefine request[r];
      request[r].valid := false;
    end;

    if e.counted | (exists t: SlotId do e.snap[t] end) then
      undefine event;
      event.kind := EVENT_ACCEPT;
      event.counted := e.counted;
      if e.counted then
        event.slot := e.slot;
        event.phase := e.phase;
      end;
      event.snap := e.snap;
      PushEvent(event);
    end;
  end;
end;

------------------------------------------------------------------------
-- Slot copy at the bank, one wire cycle behind the tracker

ruleset s: SlotId do
  rule "slot copy"
    ViewDiffers(s) & wireCount + 2 <= WIRE_DEPTH
  ==>
  var posted: boolean;
  var oldPhase: Phase;
  var amount: Count;
  var event: Event;
  begin
    posted := view[s].state = SLOT_FREE & slot[s].state != SLOT_FREE;
    if view[s].state != SLOT_FREE & slot[s].state != SLOT_FREE then
      posted := view[s].page != slot[s].page;
    end;
    if posted then
      oldPhase := 0;
    elsif view[s].state != SLOT_FREE then
      oldPhase := view[s].phase;
    end;

    if slot[s].state = SLOT_COMMITTING & view[s].state != SLOT_COMMITTING then
      updatePending[s] := true;
    end;

    if slot[s].state = SLOT_FREE then
      FreeView(s);
    else
      view[s].state := slot[s].state;
      view[s].page := slot[s].page;
      view[s].oldFrame := slot[s].oldFrame;
      view[s].newFrame := slot[s].newFrame;
      view[s].progress := slot[s].progress;
      view[s].lineRequested := slot[s].lineRequested;
      view[s].phase := slot[s].phase;
    end;

    -- count what waits in the lanes at the post
    if posted & FIXED_DR2_SNAPSHOT then
      amount := 0;
      for d: DeviceId do
        for i: 0..LANE_DEPTH-1 do
          if i < lanes[d].count then
            lanes[d].entry[i].snap[s] := true;
            amount := amount + 1;
          end;
        end;
      end;
      if amount > 0 then
        undefine event;
        event.kind := EVENT_SNAPSHOT;
        event.slot := s;
        event.amount := amount;
        PushEvent(event);
      end;
    end;

    -- phase flip seen by the bank
    if slot[s].state != SLOT_FREE & FIXED_DR2_WAIT then
      if slot[s].phase != oldPhase then
        undefine event;
        event.kind := EVENT_MARKER;
        event.slot := s;
        PushEvent(event);
      end;
    end;
  end;
end;

------------------------------------------------------------------------
-- Tracker

rule "tracker event"
  wireCount > 0
==>
var event: Event;
begin
  event := wire[0];
  PopEvent();

  if event.kind = EVENT_COUNT then
    assert slot[event.slot].state != SLOT_FREE "count for a free slot";
    slot[event.slot].count[event.phase] := slot[event.slot].count[event.phase] + 1;

  elsif event.kind = EVENT_ACCEPT then
    if event.counted then
      assert slot[event.slot].state != SLOT_FREE "acceptance for a free slot";
      assert slot[event.slot].count[event.phase] > 0 "phase count below zero";
      slot[event.slot].count[event.phase] := slot[event.slot].count[event.phase] - 1;
    end;
    for t: SlotId do
      if event.snap[t] then
        assert slot[t].state != SLOT_FREE "snapshot acceptance for a free slot";
        assert slot[t].snapCount > 0 "snapshot count below zero";
        slot[t].snapCount := slot[t].snapCount - 1;
      end;
    end;

  elsif event.kind = EVENT_SNAPSHOT then
    assert slot[event.slot].state != SLOT_FREE "snapshot for a free slot";
    slot[event.slot].snapCount := slot[event.slot].snapCount + event.amount;

  elsif event.kind = EVENT_MARKER then
    assert slot[event.slot].state != SLOT_FREE "marker for a free slot";
    slot[event.slot].waitFlip := false;

  else
    assert slot[event.slot].state = SLOT_COMMITTING "update done without a commit";
    slot[event.slot].updateDone := true;
  end;
end;

rule "tracker command"
  commandCount > 0 & responseCount < RESPONSE_DEPTH
==>
var c: Command;
var before: array [SlotId] of Slot;
begin
  c := command[0];
  PopCommand();
  before := slot;
  ExecuteCommand(c);
  if c.expectError then
    assert responseCount > 0 "bad command without a response";
    assert response[responseCount - 1].status = STATUS_ERROR "bad command accepted";
    for s: SlotId do
      if before[s].state != slot[s].state then
        error "bad command changed a slot";
      end;
      if slot[s].state != SLOT_FREE then
        if before[s].progress != slot[s].progress
           | before[s].lineRequested != slot[s].lineRequested
           | before[s].granted != slot[s].granted
           | before[s].phase != slot[s].phase then
          error "bad command changed a slot";
        end;
      end;
    end;
  end;
end;

ruleset s: SlotId do
  rule "tracker grant"
    slot[s].state = SLOT_ACTIVE
    & slot[s].lineRequested
    & !slot[s].granted
    & slot[s].count[1 - slot[s].phase] = 0
    & slot[s].snapCount = 0
    & !slot[s].waitFlip
    & responseCount < RESPONSE_DEPTH
  ==>
  begin
    slot[s].granted := true;
    PushResponse(STATUS_GRANT, s, slot[s].progress, false);
  end;

  rule "tracker commit done"
    slot[s].state = SLOT_COMMITTING
    & !slot[s].commitSent
    & slot[s].updateDone
    & slot[s].count[0] = 0
    & slot[s].count[1] = 0
    & slot[s].snapCount = 0
    & !slot[s].waitFlip
    & !FillOutstanding(slot[s].page)
    & responseCount < RESPONSE_DEPTH
  ==>
  begin
    -- the slot stays committing until the copy engine takes its commit done
    if HOLD_UNTIL_PRESENTED then
      slot[s].commitSent := true;
    else
      FreeCommitted(s);
    end;
    PushResponse(STATUS_COMMIT_DONE, s, 0, false);
  end;
end;

------------------------------------------------------------------------
-- Fill responder, which answers in any order with the mapping it read
-- at request time or with the current one. It learns the new mapping of a
-- page only when the copy engine takes the commit done, so while the slot is
-- busy it answers with the old one. A request that outlived a core reset is
-- answered with the mapping read after the reset.

ruleset i: 0..RESPONDER_DEPTH-1; current: boolean do
  rule "fill response"
    i < responderCount
    & (current | !STALE_FILL_CURRENT | !responder[i].stale)
  ==>
  var e: ResponderEntry;
  begin
    e := responder[i];
    if current then
      e.frame := backing[e.page];
    end;
    RemoveResponder(i);
    if fill[e.id].state = FILL_REQUESTED & (!FILL_PAGE_CHECK | fill[e.id].page = e.page) then
      fill[e.id].state := FILL_ANSWERED;
      fill[e.id].frame := e.frame;
    end;
  end;
end;

------------------------------------------------------------------------
-- Copy engine

rule "engine post"
  engine.state = CE_IDLE & movesLeft > 0 & commandCount < COMMAND_DEPTH
  & !ownerValid[MoveNew(MOVES - movesLeft)]
==>
var move: MoveId;
begin
  move := MOVES - movesLeft;
  movesLeft := movesLeft - 1;
  engine.state := CE_POST_SENT;
  engine.move := move;
  ownerValid[MoveNew(move)] := true;
  ownerPage[MoveNew(move)] := MovePage(move);
  PushCommand(OP_POST, 0, MovePage(move), MoveOld(move), MoveNew(move), 0, true, false, false);
end;

rule "engine line request"
  engine.state = CE_READY & engine.next < LINES & commandCount < COMMAND_DEPTH
==>
begin
  engine.state := CE_LINE_SENT;
  PushCommand(OP_LINE_REQUEST, 0, 0, 0, 0, engine.next, false, true, false);
end;

rule "engine copy read"
  engine.state = CE_GRANTED
==>
var old: FrameId;
var page: PageId;
begin
  old := MoveOld(engine.move);
  page := MovePage(engine.move);
  for d: DeviceId do
    for i: 0..LANE_DEPTH-1 do
      if i < lanes[d].count then
        if lanes[d].entry[i].frame = old
           & request[lanes[d].entry[i].request].write
           & request[lanes[d].entry[i].request].line = engine.next then
          error "copy reads a line before an older write lands";
        end;
      end;
    end;
  end;
  engine.data := memory[old][engine.next];
  engine.state := CE_COPIED;
end;

rule "engine copy write"
  engine.state = CE_COPIED & commandCount < COMMAND_DEPTH
==>
begin
  memory[MoveNew(engine.move)][engine.next] := engine.data;
  undefine engine.data;
  engine.state := CE_DONE_SENT;
  PushCommand(OP_LINE_DONE, 0, 0, 0, 0, engine.next, false, true, false);
end;

rule "engine commit"
  engine.state = CE_READY & engine.next = LINES & commandCount < COMMAND_DEPTH
==>
begin
  engine.state := CE_COMMIT_SENT;
  PushCommand(OP_COMMIT, 0, 0, 0, 0, 0, false, false, false);
end;

-- A commit done is taken only after the copy engine's refused command has
-- been taken, as with ce_rsp_ready held low, so that a post sent while the
-- commit done waits at the port meets a busy slot.
rule "engine response"
  responseCount > 0
  & (commandCount = 0 | response[0].status != STATUS_COMMIT_DONE)
==>
var r: Response;
begin
  r := response[0];
  PopResponse();
  if r.expectError then
    if r.status != STATUS_ERROR then
      error "bad or stale command was accepted";
    end;
  elsif r.status = STATUS_ACK & engine.state = CE_POST_SENT then
    engine.state := CE_READY;
    engine.next := 0;
  elsif r.status = STATUS_GRANT & engine.state = CE_LINE_SENT & r.line = engine.next then
    engine.state := CE_GRANTED;
  elsif r.status = STATUS_ACK & engine.state = CE_DONE_SENT & r.line = engine.next then
    engine.state := CE_READY;
    engine.next := engine.next + 1;
  elsif r.status = STATUS_COMMIT_DONE & engine.state = CE_COMMIT_SENT then
    -- commit done presented, and the fill responder learns the new mapping
    if HOLD_UNTIL_PRESENTED then
      assert slot[r.slot].state = SLOT_COMMITTING & slot[r.slot].commitSent "commit done for a slot that is not committing";
      FreeCommitted(r.slot);
    end;
    backing[MovePage(engine.move)] := MoveNew(engine.move);
    undefine engine;
    engine.state := CE_IDLE;
  else
    error "unexpected response at the copy engine";
  end;
end;

-- Commands that break the protocol, each of which must be refused. A
-- refused command changes no tracker state, so we send them only while no
-- access is in flight to keep the state count down.

function Quiet(): boolean;
begin
  return (forall r: RequestId do !request[r].valid end) & wireCount = 0;
end;

function SlotSurelyActive(): boolean;
begin
  return engine.state = CE_READY | engine.state = CE_LINE_SENT | engine.state = CE_GRANTED
       | engine.state = CE_COPIED | engine.state = CE_DONE_SENT;
end;

-- busy until the copy engine takes its commit done
function SlotSurelyBusy(): boolean;
begin
  return SlotSurelyActive() | engine.state = CE_COMMIT_SENT;
end;

function LineSurelyRequested(): boolean;
begin
  return engine.state = CE_LINE_SENT | engine.state = CE_GRANTED | engine.state = CE_COPIED;
end;

ruleset kind: 0..5 do
  rule "engine bad command"
    badLeft > 0 & commandCount < COMMAND_DEPTH & Quiet()
    & (kind = 5
       | (kind <= 1 & SlotSurelyBusy())
       | (kind = 2 & LineSurelyRequested())
       | (kind >= 3 & engine.state = CE_READY & engine.next < LINES))
  ==>
  var page: PageId;
  begin
    badLeft := badLeft - 1;
    if kind <= 1 then
      page := MovePage(engine.move);
      PushCommand(OP_POST, kind, page, MoveOld(engine.move), MoveNew(engine.move), 0, true, false, true);
    elsif kind = 2 then
      PushCommand(OP_LINE_REQUEST, 0, 0, 0, 0, engine.next, false, true, true);
    elsif kind = 3 then
      PushCommand(OP_LINE_DONE, 0, 0, 0, 0, engine.next, false, true, true);
    elsif kind = 4 then
      PushCommand(OP_COMMIT, 0, 0, 0, 0, 0, false, false, true);
    else
      PushCommand(OP_LINE_REQUEST, 1, 0, 0, 0, 0, false, true, true);
    end;
  end;
end;

------------------------------------------------------------------------
-- Core reset, with the copy engine reset alongside or left running. Only a
-- reset that leaves a fill request or a command behind is of interest.

ruleset engineToo: boolean do
  rule "core reset"
    resetsLeft > 0 & (responderCount > 0 | (!engineToo & commandCount > 0))
  ==>
  var keep: 0..COMMAND_DEPTH;
  begin
    resetsLeft := resetsLeft - 1;
    ResetCore();

    -- commands not yet taken stay at the port unless the engine is reset
    -- too, and every one of them must then be refused
    if engineToo then
      undefine command;
      commandCount := 0;
    else
      keep := 0;
      for i: 0..COMMAND_DEPTH-1 do
        if i < commandCount then
          if command[i].op != OP_POST then
            command[keep] := command[i];
            command[keep].expectError := true;
            keep := keep + 1;
          end;
        end;
      end;
      for i: 0..COMMAND_DEPTH-1 do
        if i >= keep then
          undefine command[i];
        end;
      end;
      commandCount := keep;
    end;
  end;
end;

------------------------------------------------------------------------

startstate
begin
  for r: RequestId do
    undefine request[r];
    request[r].valid := false;
  end;
  for p: PageId do
    backing[p] := p;
    for l: LineId do
      lastVersion[p][l] := 0;
    end;
  end;
  for f: FrameId do
    for l: LineId do
      memory[f][l] := 0;
    end;
    ownerValid[f] := f < PAGES;
    if f < PAGES then
      ownerPage[f] := f;
    else
      undefine ownerPage[f];
    end;
  end;
  writesLeft := WRITES;
  accessesLeft := ACCESSES;

  undefine queue;
  queueCount := 0;
  undefine pipe;
  pipeCount := 0;
  undefine replay;
  replayCount := 0;
  for p: PageId do
    undefine cache[p];
    cache[p].valid := false;
  end;
  for f: FillId do
    undefine fill[f];
    fill[f].state := FILL_FREE;
  end;
  for s: SlotId do
    FreeView(s);
    FreeSlot(s);
    updatePending[s] := false;
    updateDrain[s] := 0;
  end;
  for d: DeviceId do
    undefine lanes[d];
    lanes[d].count := 0;
  end;

  undefine wire;
  wireCount := 0;
  undefine responder;
  responderCount := 0;
  undefine command;
  commandCount := 0;
  undefine response;
  responseCount := 0;

  undefine engine;
  engine.state := CE_IDLE;
  movesLeft := MOVES;
  badLeft := BAD_COMMANDS;
  resetsLeft := RESETS;
end;

------------------------------------------------------------------------
-- Properties

function Drained(): boolean;
begin
  return engine.state = CE_IDLE
       & (forall s: SlotId do slot[s].state = SLOT_FREE end)
       & (forall r: RequestId do !request[r].valid end)
       & replayCount = 0;
end;

-- A drained state may rest, any other state without a move is a deadlock
rule "drained"
  Drained()
==>
begin
end;

invariant "cached mapping points at a frame of its page"
  forall p: PageId do
    (cache[p].valid & !ViewHolds(p))
    -> (ownerValid[cache[p].frame] & ownerPage[cache[p].frame] = p)
  end;

invariant "slot counts stay within the lanes"
  forall s: SlotId do
    slot[s].state != SLOT_FREE
    -> slot[s].count[0] + slot[s].count[1] <= 2 * LANE_DEPTH
  end;

-- Every migration and every parked request can finish
liveness "drained"
  !CHECK_LIVENESS | Drained();
