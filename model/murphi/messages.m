-- Model bank 0 is bank 0 (quad 0, beat 0, even lane) and model bank 1 is
-- bank 12 (quad 3, beat 1, odd lane). Both live in operand SRAM 0.

const
  REQUESTS: 4;
  BANKS: 2;
  ROWS: 2;
  OPEN_GROUPS: 2;
  QUEUE_DEPTH: 2;
  HOLD_DEPTH: 2;
  GROUP_STORE_DEPTH: 2;
  DESCRIPTORS: 2;
  SLOTS: 2;
  REQ_BUFFER: 2;
  RSP_CREDITS: 2;
  LANE_DEPTH: 4;                -- two words per slot

type
  ReqId: 1..REQUESTS;
  Value: 0..REQUESTS;           -- id of the last atomic that wrote the cell
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Mask: array [Bank] of boolean;
  DescId: 0..DESCRIPTORS-1;
  SlotId: 0..SLOTS-1;
  Lane: 0..1;
  Beat: 0..1;

  Address: record
    bank: Bank;
    row: Row;
  end;

  Group: record
    row: Row;
    mask: Mask;
  end;

  BankQueue: record
    count: 0..QUEUE_DEPTH;
    committed: 0..QUEUE_DEPTH;  -- entries from the head that are in the SRAM
    entry: array [0..QUEUE_DEPTH-1] of ReqId;
  end;

  DescState: enum { EMPTY, FILLING, READY, ISSUING };

  Descriptor: record
    state: DescState;
    row: Row;
    mask: Mask;
    pending: Mask;              -- members whose entry is not yet read
  end;

  LaneWord: record
    beat: Beat;
    value: Value;
  end;

  SlotState: enum { FREE, OPEN, FULL };

  Slot: record
    state: SlotState;
    beats: 0..2;
    context: boolean;
    members: Mask;              -- cleared as responses leave
    tag: array [Bank] of ReqId;
    old: array [Bank] of Value;
  end;

  IssuePhase: enum { IDLE, LOAD, CONTEXT, COMMAND, RELEASE };

var
  -- FABRIC
  sent: 0..REQUESTS;
  address: array [ReqId] of Address;
  answered: array [ReqId] of boolean;
  req_credits: 0..REQ_BUFFER;
  req_credit_pulses: 0..REQ_BUFFER;
  rsp_credit_pulses: 0..RSP_CREDITS;

  -- INGRESS AND PACKER
  req_count: 0..REQ_BUFFER;
  req_buffer: array [0..REQ_BUFFER-1] of ReqId;
  open_count: 0..OPEN_GROUPS;
  open: array [0..OPEN_GROUPS-1] of Group;

  -- OPERAND AND GROUP STORES
  queue: array [Bank] of BankQueue;
  hold_count: 0..HOLD_DEPTH;
  hold: array [0..HOLD_DEPTH-1] of Bank;
  closed_count: 0..GROUP_STORE_DEPTH;
  closed: array [0..GROUP_STORE_DEPTH-1] of Group;

  -- BATCH STAGE
  desc: array [DescId] of Descriptor;
  fill_ptr: DescId;
  issue_ptr: DescId;            -- oldest occupied descriptor

  -- ISSUE SEQUENCER
  phase: IssuePhase;
  issuing: DescId;
  slot_id: SlotId;
  tags: array [Bank] of ReqId;

  -- PHY AND BANKS
  loaded: array [Bank] of ReqId;
  memory: array [Bank] of array [Row] of Value;
  executed: array [ReqId] of boolean;
  lane_count: array [Lane] of 0..LANE_DEPTH;
  lane: array [Lane] of array [0..LANE_DEPTH-1] of LaneWord;

  -- RESULT SLOTS AND RESPONSES
  slot: array [SlotId] of Slot;
  reserve_ptr: SlotId;
  fill_slot: SlotId;
  respond_slot: SlotId;
  rsp_credits: 0..RSP_CREDITS;

-- HELPERS

function next_slot(s: SlotId): SlotId;
begin
  if s = SLOTS - 1 then return 0; else return s + 1; end;
end;

function other(d: DescId): DescId;
begin
  return DESCRIPTORS - 1 - d;
end;

function eligible(g: 0..OPEN_GROUPS-1; b: Bank; r: Row): boolean;
begin
  if g >= open_count then return false; end;
  if open[g].row != r then return false; end;
  for h: 0..OPEN_GROUPS-1 do
    if h >= g & h < open_count then
      if open[h].mask[b] then return false; end;
    end;
  end;
  return true;
end;

function can_place(b: Bank; r: Row): boolean;
begin
  if open_count < OPEN_GROUPS then return true; end;
  for g: 0..OPEN_GROUPS-1 do
    if eligible(g, b, r) then return true; end;
  end;
  return false;
end;

-- The entry a filling descriptor pops is behind the one that the older
-- descriptor still has to pop from the same bank.
function committed_for(d: DescId): boolean;
var skip: 0..1;
begin
  for b: Bank do
    if desc[d].mask[b] then
      skip := 0;
      if d != issue_ptr then
        if desc[other(d)].pending[b] then skip := 1; end;
      end;
      if queue[b].committed <= skip then return false; end;
    end;
  end;
  return true;
end;

function any_pending(d: DescId): boolean;
begin
  return exists b: Bank do desc[d].pending[b] end;
end;

-- Previous atomic to the same address in arrival order, or 0
function expected_old(id: ReqId): Value;
var last: Value;
begin
  last := 0;
  for r: ReqId do
    if r < id & address[r].bank = address[id].bank & address[r].row = address[id].row then
      last := r;
    end;
  end;
  return last;
end;

procedure push_lane(l: Lane; b: Beat; carries: boolean; v: Value);
begin
  if lane_count[l] = LANE_DEPTH then error "lane word into a full buffer"; end;
  lane[l][lane_count[l]].beat := b;
  if carries then
    lane[l][lane_count[l]].value := v;
  else
    undefine lane[l][lane_count[l]].value;
  end;
  lane_count[l] := lane_count[l] + 1;
end;

procedure pop_lane(l: Lane);
begin
  for i: 0..LANE_DEPTH-2 do
    if i + 1 < lane_count[l] then lane[l][i] := lane[l][i + 1]; end;
  end;
  lane_count[l] := lane_count[l] - 1;
  undefine lane[l][lane_count[l]];
end;

-- START

startstate
begin
  undefine address;
  undefine req_buffer;
  undefine open;
  undefine queue;
  undefine hold;
  undefine closed;
  undefine desc;
  undefine issuing;
  undefine slot_id;
  undefine tags;
  undefine loaded;
  undefine lane;
  undefine slot;

  sent := 0;
  for r: ReqId do answered[r] := false; executed[r] := false; end;

  -- credits are returned after reset, never preloaded
  req_credits := 0;
  req_credit_pulses := REQ_BUFFER;
  rsp_credits := 0;
  rsp_credit_pulses := RSP_CREDITS;

  req_count := 0;
  open_count := 0;
  for b: Bank do
    queue[b].count := 0;
    queue[b].committed := 0;
    for r: Row do memory[b][r] := 0; end;
  end;
  hold_count := 0;
  closed_count := 0;
  for d: DescId do desc[d].state := EMPTY; end;
  fill_ptr := 0;
  issue_ptr := 0;
  phase := IDLE;
  for l: Lane do lane_count[l] := 0; end;
  for s: SlotId do slot[s].state := FREE; end;
  reserve_ptr := 0;
  fill_slot := 0;
  respond_slot := 0;
end;

-- FABRIC

ruleset b: Bank; r: Row do
  rule "request"
    sent < REQUESTS & req_credits > 0
  ==>
  begin
    sent := sent + 1;
    address[sent].bank := b;
    address[sent].row := r;
    req_credits := req_credits - 1;

    if req_count = REQ_BUFFER then error "request without a credit"; end;
    req_buffer[req_count] := sent;
    req_count := req_count + 1;
  end;
end;

rule "request credit"
  req_credit_pulses > 0
==>
begin
  req_credit_pulses := req_credit_pulses - 1;
  if req_credits = REQ_BUFFER then error "request credit overflow"; end;
  req_credits := req_credits + 1;
end;

rule "response credit"
  rsp_credit_pulses > 0
==>
begin
  rsp_credit_pulses := rsp_credit_pulses - 1;
  if rsp_credits = RSP_CREDITS then error "response credit overflow"; end;
  rsp_credits := rsp_credits + 1;
end;

-- PACKER

rule "pack"
  req_count > 0
  & queue[address[req_buffer[0]].bank].count < QUEUE_DEPTH
  & hold_count < HOLD_DEPTH
  & closed_count < GROUP_STORE_DEPTH
  & can_place(address[req_buffer[0]].bank, address[req_buffer[0]].row)
==>
var id: ReqId; b: Bank; r: Row; g: 0..OPEN_GROUPS;
begin
  id := req_buffer[0];
  b := address[id].bank;
  r := address[id].row;
  for i: 0..REQ_BUFFER-2 do
    if i + 1 < req_count then req_buffer[i] := req_buffer[i + 1]; end;
  end;
  req_count := req_count - 1;
  undefine req_buffer[req_count];
  if req_credit_pulses = REQ_BUFFER then error "request credit pulse overflow"; end;
  req_credit_pulses := req_credit_pulses + 1;

  -- oldest eligible group, else a new one at the tail
  g := open_count;
  for h: 0..OPEN_GROUPS-1 do
    if g = open_count & eligible(h, b, r) then g := h; end;
  end;
  if g = open_count then
    if open_count = OPEN_GROUPS then error "no room for a new group"; end;
    open[g].row := r;
    for c: Bank do open[g].mask[c] := false; end;
    open_count := open_count + 1;
  end;
  if open[g].mask[b] then error "group holds a bank twice"; end;
  open[g].mask[b] := true;

  -- operand entry into the bank queue and the holding queue
  if queue[b].count = QUEUE_DEPTH then error "operand entry into a full bank queue"; end;
  queue[b].entry[queue[b].count] := id;
  queue[b].count := queue[b].count + 1;
  if hold_count = HOLD_DEPTH then error "write into a full holding queue"; end;
  hold[hold_count] := b;
  hold_count := hold_count + 1;
end;

-- Timeout, idle and full-table closes can all happen at any time here.
rule "close head group"
  open_count > 0 & closed_count < GROUP_STORE_DEPTH
==>
begin
  closed[closed_count] := open[0];
  closed_count := closed_count + 1;
  for g: 0..OPEN_GROUPS-2 do
    if g + 1 < open_count then open[g] := open[g + 1]; end;
  end;
  open_count := open_count - 1;
  undefine open[open_count];
end;

-- OPERAND STORE

rule "commit write"
  hold_count > 0
==>
var b: Bank;
begin
  b := hold[0];
  for i: 0..HOLD_DEPTH-2 do
    if i + 1 < hold_count then hold[i] := hold[i + 1]; end;
  end;
  hold_count := hold_count - 1;
  undefine hold[hold_count];
  if queue[b].committed >= queue[b].count then error "commit of a missing entry"; end;
  queue[b].committed := queue[b].committed + 1;
end;

-- BATCH STAGE

rule "fill descriptor"
  desc[fill_ptr].state = EMPTY & closed_count > 0
==>
begin
  desc[fill_ptr].state := FILLING;
  desc[fill_ptr].row := closed[0].row;
  desc[fill_ptr].mask := closed[0].mask;
  desc[fill_ptr].pending := closed[0].mask;
  for i: 0..GROUP_STORE_DEPTH-2 do
    if i + 1 < closed_count then closed[i] := closed[i + 1]; end;
  end;
  closed_count := closed_count - 1;
  undefine closed[closed_count];
  fill_ptr := other(fill_ptr);
end;

ruleset d: DescId do
  rule "descriptor ready"
    desc[d].state = FILLING & committed_for(d)
  ==>
  begin
    desc[d].state := READY;
  end;
end;

-- ISSUE SEQUENCER

rule "start batch"
  phase = IDLE & desc[issue_ptr].state = READY & slot[reserve_ptr].state = FREE
==>
begin
  if desc[issue_ptr].state != READY then error "start of a descriptor that is not ready"; end;
  desc[issue_ptr].state := ISSUING;
  issuing := issue_ptr;

  if slot[reserve_ptr].state != FREE then error "reservation of a busy slot"; end;
  slot[reserve_ptr].state := OPEN;
  slot[reserve_ptr].beats := 0;
  slot[reserve_ptr].context := false;
  slot[reserve_ptr].members := desc[issuing].mask;
  slot_id := reserve_ptr;
  reserve_ptr := next_slot(reserve_ptr);
  phase := LOAD;
end;

rule "operand-load beat"
  phase = LOAD
==>
var b: Bank; id: ReqId;
begin
  if desc[issuing].state != ISSUING then error "issue on a descriptor it does not own"; end;
  b := 0;
  if !desc[issuing].pending[0] then b := 1; end;
  if !desc[issuing].pending[b] then error "beat without a pending member"; end;

  -- operand read pops the bank queue head
  if queue[b].count = 0 then error "read of an empty bank queue"; end;
  if queue[b].committed = 0 then error "issue read of an uncommitted entry"; end;
  id := queue[b].entry[0];
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue[b].count then queue[b].entry[i] := queue[b].entry[i + 1]; end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
  queue[b].committed := queue[b].committed - 1;
  desc[issuing].pending[b] := false;
  tags[b] := id;

  -- PHY loads the bank's ALU
  if !isundefined(loaded[b]) then error "operand overwritten before its command"; end;
  loaded[b] := id;

  if !any_pending(issuing) then
    phase := CONTEXT;
  end;
end;

rule "context write"
  phase = CONTEXT
==>
begin
  if slot[slot_id].state != OPEN then error "context write to a slot that is not open"; end;
  for b: Bank do
    if slot[slot_id].members[b] then slot[slot_id].tag[b] := tags[b]; end;
  end;
  slot[slot_id].context := true;
  undefine tags;
  phase := COMMAND;
end;

rule "all-bank command"
  phase = COMMAND
==>
var r: Row; id: ReqId; carries: Mask; old: array [Bank] of Value;
begin
  if desc[issuing].state != ISSUING then error "issue on a descriptor it does not own"; end;
  r := desc[issuing].row;
  carries := desc[issuing].mask;
  undefine old;

  -- banks execute
  if forall b: Bank do !carries[b] end then error "command with an empty mask"; end;
  for b: Bank do
    if carries[b] then
      if isundefined(loaded[b]) then error "command to a bank without an operand"; end;
      id := loaded[b];
      if address[id].bank != b | address[id].row != r then error "operand of another address"; end;
      for e: ReqId do
        if e < id & address[e].bank = b & !executed[e] then error "bank executes out of arrival order"; end;
      end;
      old[b] := memory[b][r];
      memory[b][r] := id;
      executed[id] := true;
      undefine loaded[b];
    else
      if !isundefined(loaded[b]) then error "operand loaded into a bank outside the mask"; end;
    end;
  end;

  -- two beats on each lane
  push_lane(0, 0, carries[0], old[0]);
  push_lane(1, 0, false, 0);
  push_lane(0, 1, false, 0);
  push_lane(1, 1, carries[1], old[1]);
  phase := RELEASE;
end;

rule "release descriptor"
  phase = RELEASE
==>
begin
  if desc[issuing].state != ISSUING | any_pending(issuing) then error "release of a descriptor not issued"; end;
  desc[issuing].state := EMPTY;
  undefine desc[issuing].row;
  undefine desc[issuing].mask;
  undefine desc[issuing].pending;
  issue_ptr := other(issue_ptr);
  undefine issuing;
  undefine slot_id;
  phase := IDLE;
end;

-- DESKEW AND RESULT SLOTS

rule "join lanes"
  lane_count[0] > 0 & lane_count[1] > 0
==>
var k: Beat;
begin
  k := lane[0][0].beat;
  if lane[1][0].beat != k then error "lanes out of step"; end;
  if slot[fill_slot].state != OPEN then error "beat without an open slot"; end;
  if slot[fill_slot].beats != k then error "beat out of order"; end;

  -- beat k holds model bank k on lane k
  if slot[fill_slot].members[k] then
    if isundefined(lane[k][0].value) then error "member word missing"; end;
    slot[fill_slot].old[k] := lane[k][0].value;
  end;
  pop_lane(0);
  pop_lane(1);

  slot[fill_slot].beats := slot[fill_slot].beats + 1;
  if slot[fill_slot].beats = 2 then
    slot[fill_slot].state := FULL;
    fill_slot := next_slot(fill_slot);
  end;
end;

rule "response"
  slot[respond_slot].state = FULL & slot[respond_slot].context & rsp_credits > 0
==>
var b: Bank; tag: ReqId; v: Value;
begin
  b := 0;
  if !slot[respond_slot].members[0] then b := 1; end;
  tag := slot[respond_slot].tag[b];
  v := slot[respond_slot].old[b];
  rsp_credits := rsp_credits - 1;

  -- fabric checks
  if tag > sent then error "response to a request never sent"; end;
  if answered[tag] then error "second response to one request"; end;
  if address[tag].bank != b then error "response with another bank"; end;
  for e: ReqId do
    if e < tag & address[e].bank = b & !answered[e] then error "response ahead of an older one to its bank"; end;
  end;
  if v != expected_old(tag) then error "old value is not the previous atomic's result"; end;
  answered[tag] := true;
  if rsp_credit_pulses = RSP_CREDITS then error "response credit pulse overflow"; end;
  rsp_credit_pulses := rsp_credit_pulses + 1;

  slot[respond_slot].members[b] := false;
  undefine slot[respond_slot].tag[b];
  undefine slot[respond_slot].old[b];
  if forall c: Bank do !slot[respond_slot].members[c] end then
    undefine slot[respond_slot];
    slot[respond_slot].state := FREE;
    respond_slot := next_slot(respond_slot);
  end;
end;

-- END

rule "all answered"
  sent = REQUESTS & forall r: ReqId do answered[r] end & phase = IDLE
==>
begin
  assert req_count = 0 & open_count = 0 & hold_count = 0 & closed_count = 0 "state left after the last response";
  assert lane_count[0] = 0 & lane_count[1] = 0 "lane words left after the last response";
end;

-- PROPERTIES

invariant "request credits conserved"
  req_credits + req_credit_pulses + req_count = REQ_BUFFER;

invariant "response credits conserved"
  rsp_credits + rsp_credit_pulses = RSP_CREDITS;

invariant "descriptor owned by the issue sequencer only while issuing"
  forall d: DescId do
    desc[d].state = ISSUING -> (phase != IDLE & issuing = d)
  end
  & (phase != IDLE -> desc[issuing].state = ISSUING);

invariant "batch stage fills only an empty descriptor"
  desc[fill_ptr].state != EMPTY -> fill_ptr = issue_ptr;

liveness "every request answered"
  sent = REQUESTS & forall r: ReqId do answered[r] end;
