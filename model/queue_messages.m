-- Queue manager message model

const
  INITIATORS : 2;
  SLOTS : 2;
  BANKS : 2;
  BANK_DEPTH : 2;
  BUFFERS : BANKS * BANK_DEPTH;
  BATCH_LIMIT : 2;
  SEND_LIMIT : 3;
  ACCEPT_DEPTH : 2;
  LINK_QUEUE_DEPTH : BUFFERS - SLOTS;
  PICK_DEPTH : 2;
  TOTAL_SENT : INITIATORS * SEND_LIMIT;

  -- Seeded faults, selected by the make fragment to show that the checks fire
  FAULT_NONE : 0;
  FAULT_ANCHORS_FREE : 1;
  FAULT_LATE_LINKED_SAMPLE : 2;
  FAULT_NO_READY_AFTER_LIMIT : 3;
  FAULT : FAULT_NONE;

type
  Initiator : 0..INITIATORS-1;
  Slot : 0..SLOTS-1;
  Bank : 0..BANKS-1;
  Buffer : 0..BUFFERS-1;
  Sequence : 0..SEND_LIMIT-1;
  Issued : 0..SEND_LIMIT;
  Tally : 0..TOTAL_SENT;
  BatchCount : 0..BATCH_LIMIT;

  Phase : enum { Initialising, Running };
  Progress : enum { Unsent, Accepted, Queued, Sent };
  OwnerKind : enum { Free, Anchor, Holds, Consumed };
  DequeueState : enum { Idle, Anchoring, Following, Checking };

  Descriptor : record
    initiator : Initiator;
    sequence : Sequence;
    slot : Slot;
  end;

  Link : record
    next : Buffer;
    initiator : Initiator;
    sequence : Sequence;
  end;

  LinkWrite : record
    target : Buffer;
    entry : Link;
    slot : Slot;
  end;

  EnqueueContext : record
    tail : Buffer;
  end;

  DequeueContext : record
    anchor : Buffer;
    count : Tally;
    connect : Tally;
  end;

  Owner : record
    kind : OwnerKind;
    slot : Slot;
    initiator : Initiator;
    sequence : Sequence;
  end;

  Dequeue : record
    state : DequeueState;
    slot : Slot;
    context : DequeueContext;
    anchor : Buffer;
    current : Buffer;
    currentMeta : Link;
    speculative : Link;
    speculativeLinked : boolean;
    batchCount : BatchCount;
  end;

  AcceptQueue : record
    entries : array [0..ACCEPT_DEPTH-1] of Descriptor;
    count : 0..ACCEPT_DEPTH;
  end;

  LinkQueue : record
    entries : array [0..LINK_QUEUE_DEPTH-1] of LinkWrite;
    count : 0..LINK_QUEUE_DEPTH;
  end;

  PickQueue : record
    entries : array [0..PICK_DEPTH-1] of Slot;
    count : 0..PICK_DEPTH;
  end;

  Egress : record
    expectHeader : boolean;
    slot : Slot;
    beats : BatchCount;
  end;

var
  phase : Phase;
  initPosition : 0..BUFFERS;

  -- ingress and queues between units
  issued : array [Initiator] of Issued;
  accepts : AcceptQueue;
  linkQueues : array [Bank] of LinkQueue;
  picks : PickQueue;

  -- tables
  descriptors : array [Buffer] of Descriptor;
  links : array [Buffer] of Link;
  linked : array [Buffer] of boolean;
  free : array [Buffer] of boolean;
  enqueueContexts : array [Slot] of EnqueueContext;
  dequeueContexts : array [Slot] of DequeueContext;
  ready : array [Slot] of boolean;
  inFlight : array [Slot] of boolean;

  dequeue : Dequeue;

  -- checker state
  progress : array [Initiator] of array [Sequence] of Progress;
  destination : array [Initiator] of array [Sequence] of Slot;
  owners : array [Buffer] of Owner;
  batchesSent : array [Slot] of Tally;
  descriptorsSent : array [Slot] of Tally;
  egress : Egress;

-- Buffer naming

function bankOf(b : Buffer) : Bank;
begin
  return b % BANKS;
end;

function anchorOf(d : Slot) : Buffer;
begin
  return (d / BANKS) * BANKS + d % BANKS;
end;

function isAnchor(b : Buffer) : boolean;
begin
  return exists d : Slot do anchorOf(d) = b end;
end;

function freeCount() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for b : Buffer do
    if free[b] then n := n + 1; end;
  end;
  return n;
end;

function otherSlotReady(d : Slot) : boolean;
begin
  return exists e : Slot do e != d & ready[e] & !inFlight[e] end;
end;

function bump(t : Tally; n : Tally) : Tally;
begin
  assert t + n <= TOTAL_SENT "tally range";
  return t + n;
end;

-- Checker

procedure sendHeader(d : Slot; context : DequeueContext);
begin
  assert egress.expectHeader "header beat inside a batch";
  assert context.connect = batchesSent[d] "wrong connect number";
  assert context.count = descriptorsSent[d] "wrong dequeue count";
  batchesSent[d] := bump(batchesSent[d], 1);
  egress.expectHeader := false;
  egress.slot := d;
  egress.beats := 0;
end;

procedure sendDescriptor(d : Slot; meta : Link; payload : Descriptor; last : boolean);
begin
  assert !egress.expectHeader "descriptor beat without a header";
  assert egress.slot = d "descriptor beat on the wrong slot";
  assert egress.beats < BATCH_LIMIT "batch too long";
  assert payload.initiator = meta.initiator & payload.sequence = meta.sequence "payload does not match its link";
  assert payload.slot = d "payload sent on the wrong slot";
  assert progress[meta.initiator][meta.sequence] = Queued "descriptor sent twice or never written";
  assert destination[meta.initiator][meta.sequence] = d "descriptor sent to the wrong slot";
  for s : Sequence do
    if s < meta.sequence & progress[meta.initiator][s] != Unsent & destination[meta.initiator][s] = d then
      assert progress[meta.initiator][s] = Sent "descriptor overtaken by a younger one of its initiator";
    end;
  end;

  progress[meta.initiator][meta.sequence] := Sent;
  descriptorsSent[d] := bump(descriptorsSent[d], 1);
  egress.beats := egress.beats + 1;
  cover "full batch" egress.beats = BATCH_LIMIT;
  if last then
    egress.expectHeader := true;
    undefine egress.slot;
    undefine egress.beats;
  end;
end;

-- Allocator

procedure releaseBuffer(b : Buffer; d : Slot);
begin
  assert !free[b] "buffer freed twice";
  assert owners[b].kind = Consumed & owners[b].slot = d "freed buffer is not the consumed anchor of its slot";
  free[b] := true;
  undefine descriptors[b];
  undefine links[b];
  undefine owners[b].slot;
  undefine owners[b].initiator;
  undefine owners[b].sequence;
  owners[b].kind := Free;
end;

-- Scheduler mask

procedure batchDone(d : Slot);
begin
  assert inFlight[d] "batch done for a slot not in flight";
  inFlight[d] := false;
end;

-- Dequeue registers

procedure dequeueIdle();
begin
  undefine dequeue;
  dequeue.state := Idle;
end;

procedure beginChase(d : Slot);
begin
  assert linked[dequeue.anchor] "chase from an unlinked anchor";
  alias owner : owners[dequeue.anchor] do
    assert (owner.kind = Anchor | owner.kind = Consumed) & owner.slot = d "chase from a buffer that is not the anchor of its slot";
    owner.kind := Consumed;
  end;
  sendHeader(d, dequeue.context);
  dequeue.current := links[dequeue.anchor].next;
  dequeue.currentMeta := links[dequeue.anchor];
  dequeue.batchCount := 0;
  undefine dequeue.speculative;
  undefine dequeue.speculativeLinked;
  dequeue.state := Following;
end;

-- Initialisation pass

startstate
begin
  phase := Initialising;
  initPosition := 0;

  for i : Initiator do
    issued[i] := 0;
    for s : Sequence do
      progress[i][s] := Unsent;
      undefine destination[i][s];
    end;
  end;

  undefine accepts;
  accepts.count := 0;
  for k : Bank do
    undefine linkQueues[k];
    linkQueues[k].count := 0;
  end;
  undefine picks;
  picks.count := 0;

  -- tables hold whatever the last MBIST run left
  undefine descriptors;
  undefine links;
  undefine linked;
  undefine free;
  undefine enqueueContexts;
  undefine dequeueContexts;
  undefine ready;
  undefine inFlight;
  dequeueIdle();

  for b : Buffer do
    undefine owners[b];
    if isAnchor(b) then
      owners[b].kind := Anchor;
    else
      owners[b].kind := Free;
    end;
  end;
  for d : Slot do
    owners[anchorOf(d)].slot := d;
    batchesSent[d] := 0;
    descriptorsSent[d] := 0;
  end;

  undefine egress;
  egress.expectHeader := true;
end;

rule "initialise one buffer"
  phase = Initialising
==>
begin
  free[initPosition] := !isAnchor(initPosition) | FAULT = FAULT_ANCHORS_FREE;
  linked[initPosition] := false;
  for d : Slot do
    if anchorOf(d) = initPosition then
      enqueueContexts[d].tail := initPosition;
      dequeueContexts[d].anchor := initPosition;
      dequeueContexts[d].count := 0;
      dequeueContexts[d].connect := 0;
      ready[d] := false;
      inFlight[d] := false;
    end;
  end;

  if initPosition = BUFFERS - 1 then
    phase := Running;
    undefine initPosition;
  else
    initPosition := initPosition + 1;
  end;
end;

-- Ingress

ruleset i : Initiator; d : Slot do
  rule "accept"
    phase = Running
    & issued[i] < SEND_LIMIT
    & accepts.count < ACCEPT_DEPTH
    & freeCount() > accepts.count
  ==>
  begin
    accepts.entries[accepts.count].initiator := i;
    accepts.entries[accepts.count].sequence := issued[i];
    accepts.entries[accepts.count].slot := d;
    accepts.count := accepts.count + 1;
    progress[i][issued[i]] := Accepted;
    destination[i][issued[i]] := d;
    issued[i] := issued[i] + 1;
  end;
end;

-- Enqueue

ruleset b : Buffer do
  rule "enqueue"
    accepts.count > 0 & free[b]
  ==>
  var
    request : Descriptor;
    tail : Buffer;
    write : LinkWrite;
  begin
    assert phase = Running "accept during initialisation";
    request := accepts.entries[0];
    for k : 0..ACCEPT_DEPTH-1 do
      if k + 1 < accepts.count then
        accepts.entries[k] := accepts.entries[k + 1];
      else
        undefine accepts.entries[k];
      end;
    end;
    accepts.count := accepts.count - 1;

    assert owners[b].kind = Free "allocated buffer has an owner";
    tail := enqueueContexts[request.slot].tail;
    descriptors[b] := request;
    linked[b] := false;
    free[b] := false;
    owners[b].kind := Holds;
    owners[b].slot := request.slot;
    owners[b].initiator := request.initiator;
    owners[b].sequence := request.sequence;
    progress[request.initiator][request.sequence] := Queued;

    write.target := tail;
    write.entry.next := b;
    write.entry.initiator := request.initiator;
    write.entry.sequence := request.sequence;
    write.slot := request.slot;
    alias queue : linkQueues[bankOf(tail)] do
      assert queue.count < LINK_QUEUE_DEPTH "link write queue overflow";
      queue.entries[queue.count] := write;
      queue.count := queue.count + 1;
    end;
    enqueueContexts[request.slot].tail := b;
  end;
end;

-- Link write queues

ruleset k : Bank do
  rule "link write"
    linkQueues[k].count > 0
  ==>
  var write : LinkWrite;
  begin
    alias queue : linkQueues[k] do
      write := queue.entries[0];
      for n : 0..LINK_QUEUE_DEPTH-1 do
        if n + 1 < queue.count then
          queue.entries[n] := queue.entries[n + 1];
        else
          undefine queue.entries[n];
        end;
      end;
      queue.count := queue.count - 1;
    end;

    assert !free[write.target] "link written into a free buffer";
    assert !linked[write.target] "buffer linked twice";
    links[write.target] := write.entry;
    linked[write.target] := true;
    ready[write.slot] := true;
  end;
end;

-- Scheduler

ruleset d : Slot do
  rule "pick"
    phase = Running & ready[d] & !inFlight[d] & picks.count < PICK_DEPTH
  ==>
  begin
    ready[d] := false;
    inFlight[d] := true;
    picks.entries[picks.count] := d;
    picks.count := picks.count + 1;
  end;
end;

-- Dequeue

rule "read dequeue context"
  dequeue.state = Idle & picks.count > 0
==>
var d : Slot;
begin
  d := picks.entries[0];
  for n : 0..PICK_DEPTH-1 do
    if n + 1 < picks.count then
      picks.entries[n] := picks.entries[n + 1];
    else
      undefine picks.entries[n];
    end;
  end;
  picks.count := picks.count - 1;

  assert inFlight[d] "pick of a slot that is not masked";
  dequeue.slot := d;
  dequeue.context := dequeueContexts[d];
  dequeue.anchor := dequeue.context.anchor;
  dequeue.state := Anchoring;
end;

rule "read anchor link"
  dequeue.state = Anchoring
==>
begin
  if linked[dequeue.anchor] then
    beginChase(dequeue.slot);
  else
    -- Empty pick, because an earlier batch already took what the link write announced
    cover "empty pick" true;
    batchDone(dequeue.slot);
    dequeueIdle();
  end;
end;

rule "read link speculatively"
  dequeue.state = Following
==>
begin
  alias x : dequeue.current do
    assert !free[x] "chase reached a free buffer";
    dequeue.speculativeLinked := linked[x];
    if linked[x] then
      dequeue.speculative := links[x];
    else
      undefine dequeue.speculative;
    end;
  end;

  releaseBuffer(dequeue.anchor, dequeue.slot);
  undefine dequeue.anchor;
  dequeue.state := Checking;
end;

rule "read descriptor"
  dequeue.state = Checking
==>
var
  d : Slot;
  x : Buffer;
  more : boolean;
  last : boolean;
begin
  d := dequeue.slot;
  x := dequeue.current;

  -- Sample the linked bit here only in the seeded fault, which lets a link write land after the read
  if FAULT = FAULT_LATE_LINKED_SAMPLE then
    more := linked[x];
    if more & isundefined(dequeue.speculative.next) then
      error "chase follows a link read before it was written";
    end;
  else
    more := dequeue.speculativeLinked;
  end;
  last := !more | dequeue.batchCount + 1 = BATCH_LIMIT;

  assert owners[x].kind = Holds "sent buffer does not hold a queued descriptor";
  sendDescriptor(d, dequeue.currentMeta, descriptors[x], last);
  owners[x].kind := Consumed;
  undefine owners[x].initiator;
  undefine owners[x].sequence;
  dequeue.context.count := bump(dequeue.context.count, 1);
  dequeue.anchor := x;

  if !last then
    dequeue.batchCount := dequeue.batchCount + 1;
    dequeue.current := dequeue.speculative.next;
    dequeue.currentMeta := dequeue.speculative;
    undefine dequeue.speculative;
    undefine dequeue.speculativeLinked;
    dequeue.state := Following;
  else
    dequeue.context.connect := bump(dequeue.context.connect, 1);
    if more & !otherSlotReady(d) then
      -- Same-slot continuation from the dequeue side's own registers
      cover "same-slot continuation" true;
      beginChase(d);
    else
      owners[x].kind := Anchor;
      dequeue.context.anchor := x;
      dequeueContexts[d] := dequeue.context;
      batchDone(d);
      if more & FAULT != FAULT_NO_READY_AFTER_LIMIT then
        ready[d] := true;
      end;
      dequeueIdle();
    end;
  end;
end;

-- Ownership

invariant "free bitmap matches ownership"
  forall b : Buffer do
    phase = Running -> (free[b] = (owners[b].kind = Free))
  end;

invariant "one buffer per written descriptor"
  forall i : Initiator do forall s : Sequence do
    (exists b : Buffer do owners[b].kind = Holds & owners[b].initiator = i & owners[b].sequence = s end)
    = (progress[i][s] = Queued)
  end end;

invariant "at most one held buffer per descriptor"
  forall b : Buffer do forall c : Buffer do
    (b != c & owners[b].kind = Holds & owners[c].kind = Holds)
    -> !(owners[b].initiator = owners[c].initiator & owners[b].sequence = owners[c].sequence)
  end end;

invariant "idle slot owns exactly its anchor"
  forall d : Slot do
    (phase = Running & !inFlight[d])
    -> (forall b : Buffer do
          (owners[b].kind = Anchor & owners[b].slot = d) = (b = dequeueContexts[d].anchor)
        end
        & forall b : Buffer do !(owners[b].kind = Consumed & owners[b].slot = d) end)
  end;

invariant "tail is owned by its slot"
  forall d : Slot do
    phase = Running -> (owners[enqueueContexts[d].tail].kind != Free
                        & owners[enqueueContexts[d].tail].slot = d)
  end;

invariant "empty core holds only anchors"
  (phase = Running & accepts.count = 0 & dequeue.state = Idle
   & forall i : Initiator do forall s : Sequence do progress[i][s] != Queued end end)
  -> freeCount() = BUFFERS - SLOTS;

-- Progress

liveness "every initiator can send all its descriptors to egress"
  forall i : Initiator do forall s : Sequence do
    progress[i][s] = Sent
  end end;
