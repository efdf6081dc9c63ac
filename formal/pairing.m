-- SIZES
const
  OPS: 5;          -- memory operations the encoder reports in one run
  LIMIT: 2;        -- outstanding operations (the specification's 256)
  ENTRIES: 4;      -- position queue entries, twice the outstanding limit
  DEPTH: 2;        -- data queue items
  CHANNEL: 3;      -- packets between the encoder and the lane
  FAULTS: 2;       -- port stops, truncations, target resets and lost packets
  SYNCS: 2;        -- periodic SYNC packets besides the required ones
  SYNC_IDS: OPS + SYNCS + FAULTS + 2;

type
  opid: 0..OPS;
  op_t: 1..OPS;
  next_t: 1..OPS + 1;
  count: 0..LIMIT;
  syncid: 0..SYNC_IDS;
  bits: array[0..1] of boolean;
  pair_ops: array[0..1] of opid;
  owed_ops: array[0..LIMIT - 1] of opid;

  kind_t: enum { RUN, DATA, SYNC, OVERFLOW, DESYNC };

  -- op: the operation of each mask bit of a RUN, or op[0] of a DATA
  -- owedop, sync, gap: ghost fields for the checks
  packet: record
    kind: kind_t;
    mask: bits;
    op: pair_ops;
    owed: count;
    owedop: owed_ops;
    sync: syncid;
    gap: boolean;
  end;

  entry: record
    mask: bits;
    op: pair_ops;
  end;

  item_t: enum { PAIR, SKIP };

  -- check: ghost, the pairing must land on op
  item: record
    kind: item_t;
    op: opid;
    skip: count;
    check: boolean;
  end;

  mode_t: enum { SENDING, OWE_OVERFLOW, OWE_SYNC, FINISHED };
  status_t: enum { UNSEEN, QUEUED, RETIRED };

var
  -- ENCODER
  mode: mode_t;
  next_op: next_t;
  pending: owed_ops;           -- reported, DATA not yet sent, oldest first
  pending_count: count;
  syncs_left: 0..SYNCS;
  faults_left: 0..FAULTS;
  sync_seq: syncid;
  gap: boolean;                -- ghost, a packet was lost before the next one
  epoch: array[op_t] of syncid; -- ghost, last SYNC sent before the op's RUN

  -- CHANNEL
  channel: array[0..CHANNEL - 1] of packet;
  channel_count: 0..CHANNEL;

  -- LANE
  synced: boolean;
  outstanding: count;
  surplus: count;              -- owed DATA packets still to drop at dispatch
  queue: array[0..ENTRIES - 1] of entry;
  queue_count: 0..ENTRIES;
  data: array[0..DEPTH - 1] of item;
  data_count: 0..DEPTH;

  -- CHECKER
  status: array[op_t] of status_t;
  last_sync: syncid;
  fresh: boolean;              -- nothing lost since the last SYNC dispatched
  trusted: boolean;            -- and that SYNC's owed DATA pair correctly
  lost_ever: boolean;
  last_position: opid;

-- HELPERS
function weight(mask: bits): count;
var n: count;
begin
  n := 0;
  for b: 0..1 do
    if mask[b] then n := n + 1; end;
  end;
  return n;
end;

procedure send(var p: packet);
begin
  p.gap := gap;
  gap := false;
  channel[channel_count] := p;
  channel_count := channel_count + 1;
end;

procedure send_kind(k: kind_t);
var p: packet;
begin
  undefine p;
  p.kind := k;
  send(p);
end;

procedure send_sync();
var p: packet;
begin
  undefine p;
  sync_seq := sync_seq + 1;
  p.kind := SYNC;
  p.owed := pending_count;
  p.sync := sync_seq;
  for i: 0..LIMIT - 1 do
    if i < pending_count then p.owedop[i] := pending[i]; end;
  end;
  send(p);
end;

procedure drop_oldest_pending();
begin
  for i: 0..LIMIT - 2 do
    if i + 1 < pending_count then pending[i] := pending[i + 1]; end;
  end;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

procedure pop_channel();
begin
  for i: 0..CHANNEL - 2 do
    channel[i] := channel[i + 1];
  end;
  undefine channel[CHANNEL - 1];
  channel_count := channel_count - 1;
end;

procedure push_skip(n: count);
begin
  data[data_count].kind := SKIP;
  data[data_count].skip := n;
  data_count := data_count + 1;
end;

procedure desynchronize();
begin
  if outstanding > 0 then push_skip(outstanding); end;
  outstanding := 0;
  surplus := 0;
  synced := false;
end;

-- Position ids in queue order, oldest first. The outstanding ones are the
-- newest, the older ones are already claimed by DATA or skip items.
function position_at(k: 0..2 * ENTRIES): opid;
var n: 0..2 * ENTRIES;
begin
  n := 0;
  for e: 0..ENTRIES - 1 do
    if e < queue_count then
      for b: 0..1 do
        if queue[e].mask[b] then
          if n = k then return queue[e].op[b]; end;
          n := n + 1;
        end;
      end;
    end;
  end;
  return 0;
end;

function position_count(): 0..2 * ENTRIES;
var n: 0..2 * ENTRIES;
begin
  n := 0;
  for e: 0..ENTRIES - 1 do
    if e < queue_count then n := n + weight(queue[e].mask); end;
  end;
  return n;
end;

-- The owed DATA pair correctly after a SYNC exactly when the newest
-- outstanding positions match the newest owed operations, which holds when
-- only DATA packets were lost (owed within outstanding) or only the oldest
-- RUNs (outstanding is the newest part of owed).
function resolvable(p: packet): boolean;
var total: 0..2 * ENTRIES; found: boolean;
begin
  total := position_count();
  if outstanding >= p.owed then
    for i: 0..LIMIT - 1 do
      if i < p.owed then
        found := false;
        for j: 0..LIMIT - 1 do
          if j < outstanding then
            if position_at(total - outstanding + j) = p.owedop[i] then found := true; end;
          end;
        end;
        if !found then return false; end;
      end;
    end;
    return true;
  else
    for j: 0..LIMIT - 1 do
      if j < outstanding then
        if position_at(total - outstanding + j) != p.owedop[p.owed - outstanding + j] then
          return false;
        end;
      end;
    end;
    return true;
  end;
end;

-- Room in the data queue is needed when the head packet pushes an item.
function needs_item(p: packet): boolean;
begin
  if !synced then return false; end;
  switch p.kind
  case RUN:
    return outstanding + weight(p.mask) > LIMIT & outstanding > 0;
  case DATA:
    return surplus = 0 & outstanding > 0;
  case SYNC:
    return outstanding > p.owed;
  else
    return outstanding > 0;
  end;
end;

-- A RUN that fits the window but finds the position queue full waits for
-- the pairing loop, which frees entries without waiting on any packet.
function blocked(p: packet): boolean;
begin
  if needs_item(p) & data_count = DEPTH then return true; end;
  return p.kind = RUN & synced & outstanding + weight(p.mask) <= LIMIT
         & queue_count = ENTRIES;
end;

-- START
-- The lane comes up desynchronized, either while the encoder runs or
-- together with the encoder's reset, whose first packet is a SYNC.
ruleset first: 0..1 do
startstate "start"
  undefine pending;
  undefine epoch;
  undefine channel;
  undefine queue;
  undefine data;
  if first = 0 then mode := SENDING; else mode := OWE_SYNC; end;
  next_op := 1;
  pending_count := 0;
  syncs_left := SYNCS;
  faults_left := FAULTS;
  sync_seq := 0;
  gap := false;
  channel_count := 0;
  synced := false;
  outstanding := 0;
  surplus := 0;
  queue_count := 0;
  data_count := 0;
  for i: op_t do status[i] := UNSEEN; end;
  last_sync := 0;
  fresh := false;
  trusted := false;
  lost_ever := false;
  last_position := 0;
end;
end;

-- ENCODER
ruleset m: 1..3 do
rule "encoder sends a RUN"
  mode = SENDING & channel_count < CHANNEL
  & next_op + (m + 1) / 2 <= OPS + 1
==>
var p: packet; id: next_t;
begin
  undefine p;
  p.kind := RUN;
  p.mask[0] := m % 2 = 1;
  p.mask[1] := m >= 2;
  id := next_op;
  for b: 0..1 do
    if p.mask[b] then
      p.op[b] := id;
      id := id + 1;
    end;
  end;
  next_op := id;

  if pending_count + weight(p.mask) > LIMIT then
    mode := OWE_OVERFLOW;
  else
    for b: 0..1 do
      if p.mask[b] then
        epoch[p.op[b]] := sync_seq;
        pending[pending_count] := p.op[b];
        pending_count := pending_count + 1;
      end;
    end;
    send(p);
  end;
end;
end;

rule "encoder sends a DATA"
  mode = SENDING & pending_count > 0 & channel_count < CHANNEL
==>
var p: packet;
begin
  undefine p;
  p.kind := DATA;
  p.op[0] := pending[0];
  drop_oldest_pending();
  send(p);
end;

rule "encoder drops a DATA in overflow"
  mode = OWE_OVERFLOW & pending_count > 0
==>
begin
  drop_oldest_pending();
end;

rule "encoder sends an OVERFLOW"
  mode = OWE_OVERFLOW & channel_count < CHANNEL
==>
begin
  send_kind(OVERFLOW);
  mode := OWE_SYNC;
end;

rule "encoder sends a SYNC"
  (mode = OWE_SYNC | (mode = SENDING & syncs_left > 0)) & channel_count < CHANNEL
==>
begin
  if mode = SENDING then syncs_left := syncs_left - 1; end;
  send_sync();
  mode := SENDING;
end;

rule "encoder sends the last SYNC"
  mode = SENDING & next_op = OPS + 1 & pending_count = 0 & channel_count < CHANNEL
==>
begin
  send_sync();
  mode := FINISHED;
end;

-- FAULTS
rule "port stops between packets"
  faults_left > 0 & mode != FINISHED & channel_count < CHANNEL
==>
begin
  faults_left := faults_left - 1;
  send_kind(DESYNC);
end;

rule "packet truncated"
  faults_left > 0 & mode != FINISHED & channel_count > 0
==>
var g: boolean;
begin
  faults_left := faults_left - 1;
  g := channel[channel_count - 1].gap;
  undefine channel[channel_count - 1];
  channel[channel_count - 1].kind := DESYNC;
  channel[channel_count - 1].gap := g;
end;

rule "target reset stops the port"
  faults_left > 0 & mode != FINISHED & channel_count < CHANNEL
==>
begin
  faults_left := faults_left - 1;
  send_kind(DESYNC);
  undefine pending;
  pending_count := 0;
  mode := OWE_SYNC;
end;

rule "packet lost to framing"
  faults_left > 0 & mode != FINISHED & channel_count > 0
==>
begin
  faults_left := faults_left - 1;
  undefine channel[channel_count - 1];
  channel_count := channel_count - 1;
  gap := true;
  lost_ever := true;
end;

-- LANE DISPATCH
rule "lane takes a packet"
  channel_count > 0 & !blocked(channel[0])
==>
var d: opid; ok: boolean;
begin
  alias p: channel[0] do
    if p.gap then
      fresh := false;
      trusted := false;
    end;

    switch p.kind
    case RUN:
      if !synced then
      elsif outstanding + weight(p.mask) > LIMIT then
        if !lost_ever then error "window overflow on a legal stream"; end;
        desynchronize();
      else
        queue[queue_count].mask := p.mask;
        for b: 0..1 do
          if p.mask[b] then
            queue[queue_count].op[b] := p.op[b];
            status[p.op[b]] := QUEUED;
          end;
        end;
        queue_count := queue_count + 1;
        outstanding := outstanding + weight(p.mask);
      end;

    case DATA:
      d := p.op[0];
      if !synced then
      elsif surplus > 0 then
        surplus := surplus - 1;
      elsif outstanding = 0 then
        if !lost_ever then error "orphan DATA on a legal stream"; end;
      else
        data[data_count].kind := PAIR;
        data[data_count].op := d;
        data[data_count].check := trusted | (fresh & epoch[d] = last_sync);
        data_count := data_count + 1;
        outstanding := outstanding - 1;
      end;

    case SYNC:
      ok := resolvable(p);
      if synced & outstanding + surplus != p.owed & !lost_ever then
        error "sync mismatch on a legal stream";
      end;
      if outstanding > p.owed then
        push_skip(outstanding - p.owed);
        outstanding := p.owed;
        surplus := 0;
      else
        surplus := p.owed - outstanding;
      end;
      synced := true;
      last_sync := p.sync;
      fresh := true;
      trusted := ok;

    case OVERFLOW, DESYNC:
      if synced then desynchronize(); end;
    end;
  end;
  pop_channel();
end;

-- PAIRING LOOP
rule "pairing loop pops a position"
  data_count > 0
==>
var p: opid;
begin
  if queue_count = 0 then error "data queue head has no position"; end;

  alias e: queue[0] do
    if e.mask[0] then
      p := e.op[0];
      e.mask[0] := false;
      undefine e.op[0];
    else
      p := e.op[1];
      e.mask[1] := false;
      undefine e.op[1];
    end;
    if !e.mask[0] & !e.mask[1] then
      for i: 0..ENTRIES - 2 do
        queue[i] := queue[i + 1];
      end;
      undefine queue[ENTRIES - 1];
      queue_count := queue_count - 1;
    end;
  end;

  if status[p] != QUEUED then error "position used twice"; end;
  if p <= last_position then error "positions out of program order"; end;
  status[p] := RETIRED;
  last_position := p;

  alias h: data[0] do
    if h.kind = PAIR then
      if h.check & h.op != p then error "DATA paired with another operation's position"; end;
    end;
    if h.kind = PAIR | h.skip = 1 then
      for i: 0..DEPTH - 2 do
        data[i] := data[i + 1];
      end;
      undefine data[DEPTH - 1];
      data_count := data_count - 1;
    else
      h.skip := h.skip - 1;
    end;
  end;
end;

-- END OF RUN
rule "run complete"
  mode = FINISHED & channel_count = 0 & data_count = 0
==>
begin
end;

invariant "lane drained after the last SYNC"
  (mode = FINISHED & channel_count = 0 & data_count = 0)
  -> (synced & outstanding = 0 & surplus = 0 & queue_count = 0
      & forall i: op_t do status[i] != QUEUED end);
