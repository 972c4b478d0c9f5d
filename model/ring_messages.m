-- Queue ring at message level: three stops, the gateway and one return stage

const
  STATIONS: 4;
  GATEWAY: 3;
  -- Endpoints 9 to 15 on chip all behave alike, so one number stands for them
  UNKNOWN: 4;
  SLOTS: 5;
  QUEUES: 2;
  SIZE_MAX: 2;
  POINTERS: 4;
  THRESHOLD: 2;
  MARK_WAIT_MAX: 2;
  WAIT_MAX: MARK_WAIT_MAX + 2 * SLOTS;

type
  Station: 0..STATIONS-1;
  Endpoint: 0..UNKNOWN;
  Register: 0..SLOTS-1;
  Phase: 0..SLOTS-1;
  Index: 0..QUEUES-1;
  Pointer: 0..POINTERS-1;
  Size: 1..SIZE_MAX;
  Entry: 0..SIZE_MAX-1;
  Kind: enum { DATA, UPDATE };

  Flit: record
    kind: Kind;
    dest: Endpoint;
    queue: Index;
    source: Station;
    tag: Index;
    pointer: Pointer;
  end;

  -- An empty slot with mark set is reserved. The owner field is not on chip.
  -- The model keeps it to check who takes the slot.
  Slot: record
    full: boolean;
    mark: boolean;
    owner: Station;
    flit: Flit;
  end;

  -- A sink handle stands for traffic of queues that the model leaves out. It
  -- needs no credit, and its flits are dropped without checks where they
  -- are ejected.
  Handle: record
    sink: boolean;
    enabled: boolean;
    dest: Endpoint;
    queue: Index;
    size: Size;
    write: Pointer;
    read: Pointer;
  end;

  Queue: record
    enabled: boolean;
    size: Size;
    producer: Station;
    handle: Index;
    write: Pointer;
    read: Pointer;
    count: 0..SIZE_MAX;
    waiting: boolean;
    memory: array [Entry] of Pointer;
  end;

  -- The chip records its free-running ring phase when it marks, and waits for
  -- that phase to come round. Only the difference matters, so phase here
  -- counts the cycles left. The epoch (model only) is the re-pointing step in
  -- which the client wrote.
  Node: record
    skid: Index;
    epoch: 0..3;
    wait: 0..WAIT_MAX;
    marked: boolean;
    phase: Phase;
    next: Index;
    handles: array [Index] of Handle;
    queues: array [Index] of Queue;
  end;

var
  ring: array [Register] of Slot;
  node: array [Station] of Node;
  mark_wait: 0..MARK_WAIT_MAX;
  repoint: 0..3;

-- Pointer arithmetic

function Distance(start: Pointer; finish: Pointer): Pointer;
begin
  return (finish + POINTERS - start) % POINTERS;
end;

function Space(h: Handle): 0..SIZE_MAX;
begin
  return h.size - Distance(h.read, h.write);
end;

function Threshold(size: Size): Size;
begin
  if THRESHOLD < size then
    return THRESHOLD;
  end;
  return size;
end;

-- Table setup

procedure SetHandle(s: Station; h: Index; dest: Endpoint; queue: Index; size: Size);
begin
  node[s].handles[h].sink := false;
  node[s].handles[h].enabled := true;
  node[s].handles[h].dest := dest;
  node[s].handles[h].queue := queue;
  node[s].handles[h].size := size;
  node[s].handles[h].write := 0;
  node[s].handles[h].read := 0;
end;

procedure SetQueue(s: Station; q: Index; size: Size; producer: Station; handle: Index);
begin
  node[s].queues[q].enabled := true;
  node[s].queues[q].size := size;
  node[s].queues[q].producer := producer;
  node[s].queues[q].handle := handle;
  node[s].queues[q].write := 0;
  node[s].queues[q].read := 0;
  node[s].queues[q].count := 0;
  node[s].queues[q].waiting := false;
end;

-- A late update from queue 0 of stop 2 after handle 0 of stop 0 was re-pointed
function Stale(s: Station; f: Flit): boolean;
begin
  return repoint > 0 & s = 0 & f.queue = 0 & f.source = 2 & f.tag = 0;
end;

-- Station tables

function DataReady(s: Station): boolean;
var h: Index;
begin
  if isundefined(node[s].skid) then
    return false;
  end;
  h := node[s].skid;
  return node[s].handles[h].enabled & (node[s].handles[h].sink | Space(node[s].handles[h]) > 0);
end;

function UpdateReady(s: Station): boolean;
begin
  return exists q: Index do node[s].queues[q].waiting end;
end;

procedure Eject(s: Station; f: Flit);
begin
  if f.kind = DATA & node[f.source].handles[f.tag].sink then
    return;
  end;
  if f.kind = DATA then
    alias q: node[s].queues[f.queue] do
      if !q.enabled then
        error "data flit for a disabled queue";
      end;
      if q.producer != f.source | q.handle != f.tag then
        error "data flit from a producer the queue does not name";
      end;
      assert f.pointer = q.write "data flit out of order";
      assert Distance(q.read, f.pointer) < q.size "data flit for a full queue";
      assert isundefined(q.memory[f.pointer % q.size]) "write over an unread entry";
      q.memory[f.pointer % q.size] := f.pointer;
      q.write := (f.pointer + 1) % POINTERS;
    end;
  else
    alias h: node[s].handles[f.queue] do
      if !h.enabled then
        assert Stale(s, f) "update for a disabled handle";
      elsif h.dest != f.source | h.queue != f.tag then
        assert Stale(s, f) "update from a queue the handle does not name";
      else
        assert Distance(h.read, f.pointer) <= Distance(h.read, h.write) "update beyond the entries written";
        h.read := f.pointer;
      end;
    end;
  end;
end;

procedure SendUpdate(s: Station; var out: Slot);
var q: Index;
begin
  q := node[s].next;
  if !node[s].queues[q].waiting then
    q := (q + 1) % QUEUES;
  end;
  alias u: node[s].queues[q] do
    out.full := true;
    out.mark := false;
    undefine out.owner;
    out.flit.kind := UPDATE;
    out.flit.dest := u.producer;
    out.flit.queue := u.handle;
    out.flit.source := s;
    out.flit.tag := q;
    out.flit.pointer := u.read;
    u.count := 0;
    u.waiting := false;
  end;
  if node[s].queues[(q + 1) % QUEUES].enabled then
    node[s].next := (q + 1) % QUEUES;
  end;
end;

procedure SendData(s: Station; var out: Slot);
var h: Index;
begin
  h := node[s].skid;
  alias d: node[s].handles[h] do
    out.full := true;
    out.mark := false;
    undefine out.owner;
    out.flit.kind := DATA;
    out.flit.dest := d.dest;
    out.flit.queue := d.queue;
    out.flit.source := s;
    out.flit.tag := h;
    if !d.sink then
      out.flit.pointer := d.write;
      d.write := (d.write + 1) % POINTERS;
    end;
  end;
  if s = 0 then
    assert node[s].epoch > 0 | repoint = 0 "write sent on a handle re-pointed after it was taken";
  end;
  undefine node[s].skid;
  undefine node[s].epoch;
end;

procedure Release(incoming: Slot; var out: Slot; var free: boolean);
begin
  undefine out;
  out.full := false;
  out.mark := incoming.mark;
  if incoming.mark then
    out.owner := incoming.owner;
  else
    free := true;
  end;
end;

-- One station for one clock cycle
procedure Step(s: Station; incoming: Slot; var out: Slot);
var free: boolean;
var pending: boolean;
begin
  out := incoming;
  free := false;

  -- writes on a disabled handle are dropped
  if !isundefined(node[s].skid) then
    if !node[s].handles[node[s].skid].enabled then
      undefine node[s].skid;
      undefine node[s].epoch;
    end;
  end;

  -- eject, discard or pass
  if incoming.full then
    if incoming.flit.dest = s then
      Eject(s, incoming.flit);
      Release(incoming, out, free);
    elsif s = GATEWAY & incoming.flit.dest > GATEWAY then
      assert node[incoming.flit.source].handles[incoming.flit.tag].dest = UNKNOWN "discarded flit from a good handle";
      Release(incoming, out, free);
    end;
  elsif incoming.mark then
    if node[s].marked & node[s].phase = 0 then
      assert incoming.owner = s "reserved slot taken by another station";
      node[s].marked := false;
      undefine node[s].phase;
      undefine out;
      out.full := false;
      out.mark := false;
      free := true;
    else
      assert incoming.owner != s "reserved slot passes its own station";
    end;
  else
    free := true;
  end;

  -- inject: updates before data
  pending := UpdateReady(s) | DataReady(s);
  if free then
    if UpdateReady(s) then
      SendUpdate(s, out);
    elsif DataReady(s) then
      SendData(s, out);
    end;
    node[s].wait := 0;
  elsif pending then
    if node[s].wait >= mark_wait & !node[s].marked & out.full & !out.mark then
      out.mark := true;
      out.owner := s;
      node[s].marked := true;
      node[s].phase := 0;
    end;
    assert node[s].wait < mark_wait + 2 * SLOTS "injection wait over the bound";
    node[s].wait := node[s].wait + 1;
  else
    node[s].wait := 0;
  end;
end;

function Marks(s: Station): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for r: Register do
    if ring[r].mark then
      if ring[r].owner = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Reset and configuration

procedure Reset();
begin
  undefine node;
  for s: Station do
    node[s].wait := 0;
    node[s].marked := false;
    node[s].next := 0;
    for i: Index do
      node[s].handles[i].enabled := false;
      node[s].queues[i].enabled := false;
      node[s].queues[i].waiting := false;
    end;
  end;
  for r: Register do
    undefine ring[r];
    ring[r].full := false;
    ring[r].mark := false;
  end;
  repoint := 0;
end;

-- Queues with their producers. These flows alone never refuse a station two
-- cycles running, so W is 0 to make every refused cycle mark a flit.
startstate "flows"
begin
  Reset();
  mark_wait := 0;

  -- stop 0 writes queue 0 of stop 2, passing stop 1
  SetHandle(0, 0, 2, 0, 2);
  SetQueue(2, 0, 2, 0, 0);

  -- queue 1 of stop 2 is ready for the same handle after it is re-pointed
  SetQueue(2, 1, 1, 0, 0);

  -- stop 1 writes stop 0 through the gateway and the return stage
  SetHandle(1, 0, 0, 0, 1);
  SetQueue(0, 0, 1, 1, 0);
end;

-- Every station injects as often as it can, and the gateway's flits go to an
-- endpoint that names nothing
startstate "loaded ring"
begin
  Reset();
  mark_wait := MARK_WAIT_MAX;
  SetHandle(0, 0, 2, 0, 1);
  SetHandle(1, 0, 0, 0, 1);
  SetHandle(2, 0, 1, 0, 1);
  SetHandle(GATEWAY, 0, UNKNOWN, 0, 1);
  for s: Station do
    node[s].handles[0].sink := true;
  end;
end;

-- Clients

procedure ClientWrite(s: Station; write: boolean);
begin
  if write then
    node[s].skid := 0;
    node[s].epoch := repoint;
  end;
end;

procedure ClientRead(s: Station; q: Index; read: boolean);
begin
  if read then
    alias u: node[s].queues[q] do
      assert !isundefined(u.memory[u.read % u.size]) "read of an entry not yet written";
      assert u.memory[u.read % u.size] = u.read "read returns the wrong entry";
      undefine u.memory[u.read % u.size];
      u.read := (u.read + 1) % POINTERS;
      u.count := u.count + 1;
      if u.count >= Threshold(u.size) then
        u.waiting := true;
      end;
    end;
  end;
end;

function CanWrite(s: Station; write: boolean): boolean;
begin
  if !write then
    return true;
  end;
  return isundefined(node[s].skid) & !isundefined(node[s].handles[0].dest);
end;

function CanRead(s: Station; q: Index; read: boolean): boolean;
begin
  if !read then
    return true;
  end;
  return node[s].queues[q].enabled & node[s].queues[q].write != node[s].queues[q].read;
end;

-- Software

rule "disable handle 0 of stop 0 and point it at queue 1 of stop 2"
  repoint = 0 & node[0].handles[0].enabled & !node[0].handles[0].sink
==>
begin
  node[0].handles[0].enabled := false;
  node[0].handles[0].queue := 1;
  node[0].handles[0].size := 1;
  repoint := 1;
end;

-- The handle must stay disabled over at least one clock edge, or the write
-- waiting on it is sent to the new queue. The register path is far slower
-- than that.
rule "enable handle 0 of stop 0 again"
  repoint = 2
==>
begin
  node[0].handles[0].enabled := true;
  node[0].handles[0].write := 0;
  node[0].handles[0].read := 0;
  repoint := 3;
end;

-- Clock

-- The clients act on the same edge as the stations, so their choices are
-- parameters of the clock rule. Taking them as separate rules between edges
-- gives the same states at the edges and many more in between.
ruleset write0: boolean; write1: boolean; write2: boolean; write3: boolean;
        read0: boolean; read2: boolean; read3: boolean do
  rule "clock"
    CanWrite(0, write0) & CanWrite(1, write1) & CanWrite(2, write2) & CanWrite(GATEWAY, write3)
    & CanRead(0, 0, read0) & CanRead(2, 0, read2) & CanRead(2, 1, read3)
  ==>
  var next: array [Register] of Slot;
  begin
    for r: Register do
      if r >= STATIONS then
        next[r] := ring[r - 1];
      end;
    end;
    for s: Station do
      Step(s, ring[(s + SLOTS - 1) % SLOTS], next[s]);
    end;
    ring := next;

    for s: Station do
      if node[s].marked then
        node[s].phase := (node[s].phase + SLOTS - 1) % SLOTS;
      end;
    end;
    if repoint = 1 then
      repoint := 2;
    end;

    ClientWrite(0, write0);
    ClientWrite(1, write1);
    ClientWrite(2, write2);
    ClientWrite(GATEWAY, write3);
    ClientRead(0, 0, read0);
    ClientRead(2, 0, read2);
    ClientRead(2, 1, read3);
  end;
end;

-- Ownership of entries and credits

invariant "producer view within the queue size"
  forall s: Station do forall h: Index do
    node[s].handles[h].enabled -> Distance(node[s].handles[h].read, node[s].handles[h].write) <= node[s].handles[h].size
  end end;

invariant "queue occupancy within its size"
  forall s: Station do forall q: Index do
    node[s].queues[q].enabled -> Distance(node[s].queues[q].read, node[s].queues[q].write) <= node[s].queues[q].size
  end end;

-- Read in order from the producer's side, the pointers must run: last
-- received, consumer read, consumer write, producer write.
function InStep(s: Station; h: Index): boolean;
begin
  alias d: node[s].handles[h] do
    if !d.enabled | d.sink | d.dest >= GATEWAY then
      return true;
    end;
    alias u: node[d.dest].queues[d.queue] do
      return Distance(d.read, u.read) <= Distance(d.read, u.write)
           & Distance(d.read, u.write) <= Distance(d.read, d.write);
    end;
  end;
end;

invariant "no credit duplicated"
  forall s: Station do forall h: Index do InStep(s, h) end end;

invariant "one mark per station"
  forall s: Station do
    (node[s].marked -> Marks(s) = 1) & (!node[s].marked -> Marks(s) = 0)
  end;

-- Progress

liveness "ring drains"
  (forall r: Register do !ring[r].full & !ring[r].mark end)
  & (forall s: Station do isundefined(node[s].skid) end)
  & (forall s: Station do forall q: Index do
       node[s].queues[q].enabled
       -> (!node[s].queues[q].waiting & node[s].queues[q].write = node[s].queues[q].read)
     end end);

liveness "credit returns"
  forall s: Station do forall h: Index do
    (node[s].handles[h].enabled & !node[s].handles[h].sink)
    -> Distance(node[s].handles[h].read, node[s].handles[h].write) < Threshold(node[s].handles[h].size)
  end end;

-- Cases the run must reach

cover "a station marks a flit while queues run"
  !node[0].handles[0].sink & (exists s: Station do node[s].marked end);

cover "two marks at once while queues run"
  !node[0].handles[0].sink
  & (exists s: Station do exists t: Station do s < t & node[s].marked & node[t].marked end end);

cover "three marks at once on the loaded ring"
  node[0].handles[0].sink
  & (exists s: Station do exists t: Station do exists u: Station do
       s < t & t < u & node[s].marked & node[t].marked & node[u].marked
     end end end);

cover "a wait of nine cycles on the loaded ring"
  node[0].handles[0].sink & (exists s: Station do node[s].wait = 9 end);

cover "a flit to the unknown endpoint reaches the gateway"
  ring[GATEWAY - 1].full & ring[GATEWAY - 1].flit.dest = UNKNOWN;

cover "queue 0 of stop 2 full across the wrap"
  node[2].queues[0].enabled & node[2].queues[0].read = 2 & node[2].queues[0].write = 0;

cover "re-pointed handle writes queue 1 while queue 0 holds an entry"
  repoint = 3 & node[2].queues[1].write != 0 & node[2].queues[0].write != node[2].queues[0].read;

cover "late update from queue 0 after re-pointing"
  repoint = 3
  & (exists r: Register do
       ring[r].full & ring[r].flit.kind = UPDATE & ring[r].flit.dest = 0 & ring[r].flit.tag = 0
     end);
