-- One rule firing is one core clock cycle of one pseudo-channel. Model bank 0
-- is bank 0 (quad 0) and model bank 1 is bank 12 (quad 3), so both share
-- operand SRAM 0 and every issue read blocks its holding queue. A batch may
-- also read quads 1 and 2 for members outside the model (banks 4 and 8), which
-- keeps SRAM 0 busy without popping a modelled queue.

const
  REQUESTS: 4;
  BANKS: 2;
  ROWS: 2;
  OPEN_GROUPS: 2;
  QUEUE_DEPTH: 3;               -- must exceed OPEN_GROUPS, see the README
  HOLD_DEPTH: 2;
  GROUP_STORE_DEPTH: 2;
  DESCRIPTORS: 2;

type
  ReqId: 1..REQUESTS;
  GroupId: 1..REQUESTS;
  Count: 0..REQUESTS;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Mask: array [Bank] of boolean;
  DescId: 0..DESCRIPTORS-1;
  Cell: 0..QUEUE_DEPTH-1;
  Arrival: 0..BANKS*ROWS;       -- 0 none, else 1 + bank * ROWS + row

  Address: record
    bank: Bank;
    row: Row;
  end;

  Group: record
    row: Row;
    mask: Mask;
    gid: GroupId;
  end;

  Write: record
    id: ReqId;
    index: Count;               -- position in its bank queue
  end;

  DescState: enum { EMPTY, FILLING, READY, ISSUING };

  Descriptor: record
    state: DescState;
    group: Group;
    pending: Mask;              -- members not yet read
  end;

  IssuePhase: enum { IDLE, READ, COMMAND };

  State: record
    -- request input, held until accepted
    sent: Count;
    address: array [ReqId] of Address;
    group_of: array [ReqId] of GroupId;
    in_valid: boolean;
    in_id: ReqId;
    timeout_on: boolean;        -- close_timeout nonzero

    -- open-group table, index 0 oldest
    open_count: 0..OPEN_GROUPS;
    open: array [0..OPEN_GROUPS-1] of Group;
    next_gid: 1..REQUESTS+1;
    tail: array [Bank] of Count;
    opw_valid: boolean;
    opw: Write;
    grp_valid: boolean;
    grp: Group;

    -- operand store
    hold_count: 0..HOLD_DEPTH;
    hold: array [0..HOLD_DEPTH-1] of Write;
    sram: array [Bank] of array [Cell] of ReqId;
    committed: array [Bank] of Count;
    head: array [Bank] of Count;

    -- group store and batch stage
    closed_count: 0..GROUP_STORE_DEPTH;
    closed: array [0..GROUP_STORE_DEPTH-1] of Group;
    desc: array [DescId] of Descriptor;
    fill_ptr: DescId;
    issue_ptr: DescId;

    -- issue sequencer
    phase: IssuePhase;
    extra: 0..2;                -- reads of quads 1 and 2 in this batch
    last_gid: Count;
    issued: Count;
  end;

var
  s: State;

-- HELPERS

function other(d: DescId): DescId;
begin
  return DESCRIPTORS - 1 - d;
end;

-- Group g may take bank b of row r only if no group from g onwards holds b.
function eligible(g: 0..OPEN_GROUPS-1; b: Bank; r: Row; skip_head: boolean): boolean;
begin
  if g >= s.open_count then return false; end;
  if g = 0 & skip_head then return false; end;
  if s.open[g].row != r then return false; end;
  for h: 0..OPEN_GROUPS-1 do
    if h >= g & h < s.open_count then
      if s.open[h].mask[b] then return false; end;
    end;
  end;
  return true;
end;

-- Each member's entry must be in the SRAM, counting the entry that the older
-- descriptor still has to pop from the same bank.
function committed_for(d: DescId): boolean;
var skip: 0..1;
begin
  for b: Bank do
    if s.desc[d].group.mask[b] then
      skip := 0;
      if d != s.issue_ptr then
        if s.desc[other(d)].pending[b] then skip := 1; end;
      end;
      if s.committed[b] <= s.head[b] + skip then return false; end;
    end;
  end;
  return true;
end;

function issue_busy(): boolean;
begin
  return s.phase != IDLE | s.desc[s.issue_ptr].state = READY;
end;

-- START

ruleset timeout: boolean do
  startstate
  begin
    undefine s;
    s.sent := 0;
    s.in_valid := false;
    s.timeout_on := timeout;
    s.open_count := 0;
    s.next_gid := 1;
    s.opw_valid := false;
    s.grp_valid := false;
    s.hold_count := 0;
    for b: Bank do
      s.tail[b] := 0;
      s.committed[b] := 0;
      s.head[b] := 0;
    end;
    s.closed_count := 0;
    for d: DescId do s.desc[d].state := EMPTY; end;
    s.fill_ptr := 0;
    s.issue_ptr := 0;
    s.phase := IDLE;
    s.last_gid := 0;
    s.issued := 0;
  end;
end;

-- CLOCK CYCLE

-- close: the head group closes by timeout or idle close this cycle
-- wait: the issue sequencer reads quad 1 or 2, or holds for its data-bus
-- schedule or a result slot
ruleset arrive: Arrival; close: boolean; wait: boolean do
  rule "cycle"
    (arrive != 0 -> s.sent < REQUESTS)
    & (close -> (s.open_count > 0 & (s.timeout_on | !s.in_valid)))
    & (wait -> issue_busy())
  ==>
  var
    n: State;
    b: Bank;
    r: Row;
    id: ReqId;
    g: 0..OPEN_GROUPS;
    grp_full: boolean;
    opw_full: boolean;
    queue_full: boolean;
    accept: boolean;
    closing: boolean;
    reading: boolean;
    cell: Cell;
    w: Write;
    d: DescId;
  begin
    n := s;

    -- PACKER
    grp_full := s.closed_count + (s.grp_valid ? 1 : 0) >= GROUP_STORE_DEPTH;
    opw_full := s.hold_count + (s.opw_valid ? 1 : 0) >= HOLD_DEPTH;
    closing := close & !grp_full;
    accept := false;
    n.opw_valid := false;
    undefine n.opw;

    if s.in_valid then
      id := s.in_id;
      b := s.address[id].bank;
      r := s.address[id].row;
      queue_full := s.tail[b] - s.head[b] >= QUEUE_DEPTH;
      accept := !grp_full & !opw_full & !queue_full;
    end;

    if accept then
      g := s.open_count;
      for h: 0..OPEN_GROUPS-1 do
        if g = s.open_count & eligible(h, b, r, closing) then g := h; end;
      end;
      if g = s.open_count & s.open_count = OPEN_GROUPS then
        closing := true;
      end;
    end;

    -- head group to the group store
    n.grp_valid := closing;
    undefine n.grp;
    if closing then
      n.grp := s.open[0];
      for h: 0..OPEN_GROUPS-2 do
        if h + 1 < s.open_count then n.open[h] := s.open[h + 1]; end;
      end;
      n.open_count := s.open_count - 1;
      undefine n.open[n.open_count];
      if accept then g := g - 1; end;
    end;

    -- join or open at the tail
    if accept then
      if g = n.open_count then
        if n.open_count = OPEN_GROUPS then error "no room for a new group"; end;
        n.open[g].row := r;
        for c: Bank do n.open[g].mask[c] := false; end;
        n.open[g].gid := s.next_gid;
        n.next_gid := s.next_gid + 1;
        n.open_count := n.open_count + 1;
      end;
      if n.open[g].mask[b] then error "group holds a bank twice"; end;
      n.open[g].mask[b] := true;
      n.group_of[id] := n.open[g].gid;

      n.opw_valid := true;
      n.opw.id := id;
      n.opw.index := s.tail[b];
      n.tail[b] := s.tail[b] + 1;
      n.in_valid := false;
      undefine n.in_id;
    end;

    -- next request from the fabric
    if arrive != 0 & (!s.in_valid | accept) then
      n.sent := s.sent + 1;
      n.address[n.sent].bank := (arrive - 1) / ROWS;
      n.address[n.sent].row := (arrive - 1) % ROWS;
      n.in_valid := true;
      n.in_id := n.sent;
    end;

    -- ISSUE SEQUENCER
    reading := false;
    d := s.issue_ptr;
    if !wait then
      switch s.phase
      case IDLE:
        if s.desc[d].state = READY then
          n.desc[d].state := ISSUING;
          n.phase := READ;
          n.extra := 0;
        end;

      case READ:
        if s.desc[d].state != ISSUING then error "read for a descriptor the sequencer does not own"; end;
        b := 0;
        if !s.desc[d].pending[0] then b := 1; end;
        if s.head[b] >= s.committed[b] then error "issue read of an uncommitted entry"; end;
        cell := s.head[b] % QUEUE_DEPTH;
        if isundefined(s.sram[b][cell]) then error "issue read of an unwritten cell"; end;
        if s.group_of[s.sram[b][cell]] != s.desc[d].group.gid then error "bank queue out of group order"; end;
        reading := true;
        undefine n.sram[b][cell];
        n.head[b] := s.head[b] + 1;
        n.desc[d].pending[b] := false;
        n.issued := s.issued + 1;
        if !(exists c: Bank do n.desc[d].pending[c] end) then n.phase := COMMAND; end;

      case COMMAND:
        if s.desc[d].group.gid != s.last_gid + 1 then error "groups issue out of closing order"; end;
        n.last_gid := s.desc[d].group.gid;
        undefine n.extra;
        undefine n.desc[d];
        n.desc[d].state := EMPTY;
        n.issue_ptr := other(d);
        n.phase := IDLE;
      end;
    elsif s.phase = READ & !s.desc[d].pending[0] & s.extra < 2 then
      reading := true;
      n.extra := s.extra + 1;
    end;

    -- OPERAND STORE
    -- Reads own the SRAM, so the holding queue writes only in a free cycle.
    if s.hold_count > 0 & !reading then
      w := s.hold[0];
      b := s.address[w.id].bank;
      if w.index != s.committed[b] then error "holding queue out of bank order"; end;
      cell := w.index % QUEUE_DEPTH;
      if !isundefined(s.sram[b][cell]) then error "entry overwritten before it was read"; end;
      n.sram[b][cell] := w.id;
      n.committed[b] := s.committed[b] + 1;
      for i: 0..HOLD_DEPTH-2 do
        if i + 1 < s.hold_count then n.hold[i] := s.hold[i + 1]; end;
      end;
      n.hold_count := s.hold_count - 1;
      undefine n.hold[n.hold_count];
    end;

    if s.opw_valid then
      if n.hold_count = HOLD_DEPTH then error "write into a full holding queue"; end;
      n.hold[n.hold_count] := s.opw;
      n.hold_count := n.hold_count + 1;
    end;

    -- BATCH STAGE
    for e: DescId do
      if s.desc[e].state = FILLING & committed_for(e) then
        n.desc[e].state := READY;
      end;
    end;

    if s.desc[s.fill_ptr].state = EMPTY & s.closed_count > 0 then
      n.desc[s.fill_ptr].state := FILLING;
      n.desc[s.fill_ptr].group := s.closed[0];
      n.desc[s.fill_ptr].pending := s.closed[0].mask;
      n.fill_ptr := other(s.fill_ptr);
      for i: 0..GROUP_STORE_DEPTH-2 do
        if i + 1 < s.closed_count then n.closed[i] := s.closed[i + 1]; end;
      end;
      n.closed_count := s.closed_count - 1;
      undefine n.closed[n.closed_count];
    end;

    -- GROUP STORE
    if s.grp_valid then
      if n.closed_count = GROUP_STORE_DEPTH then error "group word into a full group store"; end;
      n.closed[n.closed_count] := s.grp;
      n.closed_count := n.closed_count + 1;
    end;

    s := n;
  end;
end;

-- PROPERTIES

invariant "bank queue within its depth"
  forall b: Bank do s.tail[b] - s.head[b] <= QUEUE_DEPTH end;

invariant "committed tail between head and tail"
  forall b: Bank do s.head[b] <= s.committed[b] & s.committed[b] <= s.tail[b] end;

invariant "descriptor owned by the issue sequencer only while issuing"
  forall e: DescId do
    s.desc[e].state = ISSUING -> (e = s.issue_ptr & s.phase != IDLE)
  end;

liveness "every request issued"
  s.issued = REQUESTS & s.phase = IDLE;
