-- Stop pipeline, cycle by cycle: two queues and the credit handles that write them

const
  QUEUES: 2;
  SIZE: 2;
  POINTERS: 4;
  RING_MAX: 4;

type
  Index: 0..QUEUES-1;
  Pointer: 0..POINTERS-1;
  Entry: 0..SIZE-1;
  Kind: enum { DATA, UPDATE };

  -- Handle h of this stop writes queue h of this stop, so one index names
  -- both ends of a flit.
  Flit: record
    kind: Kind;
    index: Index;
    pointer: Pointer;
  end;

  -- SRAM input register of the bank
  Write: record
    queue: Index;
    pointer: Pointer;
  end;

  -- The macro's address latch and the data it gives. The pointer is the
  -- one the read was issued for.
  Read: record
    queue: Index;
    pointer: Pointer;
    data: Pointer;
  end;

  Queue: record
    write: Pointer;
    read: Pointer;
    count: 0..SIZE;

    -- model only: contents of the entries (undefined when free), the next
    -- data pointer expected, the pointer one past the last entry captured
    -- and the last pointer the coalescer sent
    memory: array [Entry] of Pointer;
    expect: Pointer;
    captured: Pointer;
    sent: Pointer;
  end;

  Handle: record
    write: Pointer;
    read: Pointer;
  end;

var
  -- Flits between this station's ring register and its eject register. The
  -- ring delivers them in order after any delay of at least one cycle, which
  -- covers a producer or consumer on any other stop as well.
  ring: array [0..RING_MAX-1] of Flit;
  ring_count: 0..RING_MAX;

  -- Registers of the pipeline
  eject: Flit;
  sram_in: Write;
  request: Index;
  latch: Read;
  skid: Index;

  -- Tables
  queues: array [Index] of Queue;
  handles: array [Index] of Handle;
  next: Index;
  threshold: 1..SIZE;

  -- Model only: the pointer that landed on the last edge, and whether a read
  -- was issued on the first edge at which it could see an entry
  landed: Write;
  read_at_once: boolean;

function Distance(start: Pointer; finish: Pointer): Pointer;
begin
  return (finish + POINTERS - start) % POINTERS;
end;

function Space(h: Index): 0..SIZE;
begin
  return SIZE - Distance(handles[h].read, handles[h].write);
end;

function Waiting(q: Index): boolean;
begin
  return queues[q].count >= threshold;
end;

function InFlight(kind: Kind; index: Index): boolean;
begin
  if !isundefined(eject.kind) then
    if eject.kind = kind & eject.index = index then
      return true;
    end;
  end;
  for i: 0..RING_MAX-1 do
    if i < ring_count then
      if ring[i].kind = kind & ring[i].index = index then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  undefine ring;
  ring_count := 0;
  undefine eject;
  undefine sram_in;
  undefine request;
  undefine latch;
  undefine skid;
  for q: Index do
    undefine queues[q].memory;
    queues[q].write := 0;
    queues[q].read := 0;
    queues[q].count := 0;
    queues[q].expect := 0;
    queues[q].captured := 0;
    queues[q].sent := 0;
    handles[q].write := 0;
    handles[q].read := 0;
  end;
  next := 0;
  threshold := 1;
  undefine landed;
  read_at_once := false;
end;

-- Software raises T to the queue size once, at any time
rule "raise the update threshold"
  threshold < SIZE
==>
begin
  threshold := SIZE;
end;

-- One clock edge. The parameters are what the rest of the chip does in the
-- cycle before it: whether the ring brings its next flit to the eject
-- register, whether this station's ring slot is free, and which read request
-- and write the client hands over (QUEUES for none).
ruleset deliver: boolean; free: boolean; read: 0..QUEUES; write: 0..QUEUES do
  rule "clock"
    (!deliver | ring_count > 0) & (write = QUEUES | isundefined(skid))
  ==>
  var next_sram_in: Write;
  var next_latch: Read;
  var next_handle_read: Pointer;
  var updated: Index;
  var advance: Index;
  var out: Flit;
  var served: Index;
  begin
    undefine next_sram_in;
    undefine next_latch;
    undefine next_handle_read;
    undefine updated;
    undefine advance;
    undefine out;
    undefine served;
    read_at_once := false;

    -- eject register: check and address a data flit, take an update
    if !isundefined(eject.kind) then
      if eject.kind = DATA then
        alias u: queues[eject.index] do
          assert eject.pointer = u.expect "data flit out of order";
          next_sram_in.queue := eject.index;
          next_sram_in.pointer := eject.pointer;
          u.expect := (u.expect + 1) % POINTERS;
        end;
      else
        alias h: handles[eject.index] do
          assert Distance(h.read, eject.pointer) <= Distance(h.read, h.write) "update beyond the entries written";
        end;
        updated := eject.index;
        next_handle_read := eject.pointer;
      end;
    end;

    -- read lookup and empty check on the registered pointers; the macro
    -- latches the address on this edge
    if !isundefined(request) then
      alias u: queues[request] do
        if u.write != u.read then
          if !isundefined(sram_in.queue) then
            assert sram_in.queue != request | sram_in.pointer % SIZE != u.read % SIZE
              "read and write of one entry on one edge";
          end;
          assert !isundefined(u.memory[u.read % SIZE]) "read of an entry before its write has landed";
          next_latch.queue := request;
          next_latch.pointer := u.read;
          next_latch.data := u.memory[u.read % SIZE];
          advance := request;
          if !isundefined(landed.queue) then
            read_at_once := landed.queue = request & landed.pointer = u.read;
          end;
        end;
      end;
    end;

    -- SRAM write, checked before the capture frees anything on this edge
    if !isundefined(sram_in.queue) then
      assert isundefined(queues[sram_in.queue].memory[sram_in.pointer % SIZE]) "write over an entry not yet read";
    end;

    -- capture register takes the data and frees the entry
    if !isundefined(latch.queue) then
      alias u: queues[latch.queue] do
        assert latch.data = latch.pointer "read returns the wrong entry";
        undefine u.memory[latch.pointer % SIZE];
        u.captured := (latch.pointer + 1) % POINTERS;
      end;
    end;

    -- the write pointer moves on the edge that writes the SRAM
    if !isundefined(sram_in.queue) then
      alias u: queues[sram_in.queue] do
        u.memory[sram_in.pointer % SIZE] := sram_in.pointer;
        u.write := (sram_in.pointer + 1) % POINTERS;
      end;
    end;
    landed := sram_in;

    -- station: pointer updates in round robin, then the skid head if its
    -- handle has credit on the registered read pointer
    if free & ring_count < RING_MAX then
      if Waiting(next) then
        served := next;
      elsif Waiting((next + 1) % QUEUES) then
        served := (next + 1) % QUEUES;
      end;
      if !isundefined(served) then
        alias u: queues[served] do
          out.kind := UPDATE;
          out.index := served;
          out.pointer := u.read;
          assert Distance(u.sent, out.pointer) <= Distance(u.sent, u.captured) "update sent beyond the entries read";
          u.sent := out.pointer;
          u.count := 0;
        end;
        next := (served + 1) % QUEUES;
      elsif !isundefined(skid) then
        if Space(skid) > 0 then
          alias h: handles[skid] do
            out.kind := DATA;
            out.index := skid;
            out.pointer := h.write;
            h.write := (h.write + 1) % POINTERS;
            assert Distance(queues[skid].captured, h.write) <= SIZE "more entries in flight than the queue holds";
          end;
          undefine skid;
        end;
      end;
    end;

    -- A read in the cycle of an update is not in the pointer sent, so it
    -- counts towards the next update.
    if !isundefined(advance) then
      alias u: queues[advance] do
        u.read := (u.read + 1) % POINTERS;
        u.count := u.count + 1;
      end;
    end;

    if !isundefined(updated) then
      handles[updated].read := next_handle_read;
    end;
    latch := next_latch;
    sram_in := next_sram_in;

    -- ring
    if deliver then
      eject := ring[0];
      for i: 0..RING_MAX-2 do
        ring[i] := ring[i + 1];
      end;
      undefine ring[RING_MAX - 1];
      ring_count := ring_count - 1;
    else
      undefine eject;
    end;
    if !isundefined(out.kind) then
      ring[ring_count] := out;
      ring_count := ring_count + 1;
    end;

    -- client
    if read < QUEUES then
      request := read;
    else
      undefine request;
    end;
    if write < QUEUES then
      skid := write;
    end;
  end;
end;

invariant "queue occupancy within its size"
  forall q: Index do Distance(queues[q].read, queues[q].write) <= SIZE end;

invariant "producer view within the queue size"
  forall h: Index do Distance(handles[h].read, handles[h].write) <= SIZE end;

-- With no credit left, the consumer must owe the producer something: an entry
-- to land or be read, or an update waiting or on its way.
invariant "no credit stranded"
  forall h: Index do
    Space(h) > 0
    | InFlight(DATA, h) | InFlight(UPDATE, h)
    | (!isundefined(sram_in.queue) & sram_in.queue = h)
    | queues[h].write != queues[h].read | Waiting(h)
  end;

liveness "write eventually sent"
  isundefined(skid);

cover "read on the first edge that can see the entry"
  read_at_once;

cover "update sent on the edge of a read"
  ring_count > 0 & !isundefined(latch.queue)
  & ring[ring_count - 1].kind = UPDATE
  & ring[ring_count - 1].index = latch.queue
  & ring[ring_count - 1].pointer = latch.pointer;

cover "both queues waiting to send"
  Waiting(0) & Waiting(1);

cover "producer out of credit with the threshold at the queue size"
  threshold = SIZE & Space(0) = 0 & !isundefined(skid);
