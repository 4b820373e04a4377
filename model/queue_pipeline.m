-- Queue manager pipeline model

const
  INITIATORS : 2;
  SLOTS : 2;
  BANKS : 2;
  BANK_DEPTH : 3;
  BUFFERS : BANKS * BANK_DEPTH;
  BATCH_LIMIT : 2;
  SEND_LIMIT : 2;
  LINK_QUEUE_DEPTH : 1;
  EGRESS_STALLS : true;
  TOTAL_SENT : INITIATORS * SEND_LIMIT;
  OFFERS : INITIATORS * SLOTS;

  -- Seeded faults, selected by the make fragment to show that the checks fire
  FAULT_NONE : 0;
  FAULT_CREDIT_LAG : 1;
  FAULT_NO_FORWARDING : 2;
  FAULT_NO_BANK_EXCLUSION : 3;
  FAULT_LINKED_AFTER_STALL : 4;
  FAULT_STALE_CANDIDATE : 5;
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
  Occupancy : 0..LINK_QUEUE_DEPTH;

  Phase : enum { Initialising, Running };
  Progress : enum { Unsent, Accepted, Queued, Sent };
  OwnerKind : enum { Free, Anchor, Holds, Consumed };
  ChaseKind : enum { AnchorRead, LinkRead };
  BeatKind : enum { Header, Body };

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

  LinkQueue : record
    entries : array [0..LINK_QUEUE_DEPTH-1] of LinkWrite;
    count : Occupancy;
  end;

  DequeueContext : record
    anchor : Buffer;
    count : Tally;
    connect : Tally;
  end;

  StageE1 : record
    valid : boolean;
    request : Descriptor;
  end;

  StageE2 : record
    valid : boolean;
    request : Descriptor;
    tailRead : Buffer;
  end;

  LastWrite : record
    valid : boolean;
    slot : Slot;
    buffer : Buffer;
  end;

  Candidate : record
    valid : boolean;
    buffer : Buffer;
  end;

  Exclusion : record
    valid : boolean;
    bank : Bank;
  end;

  StageD1 : record
    valid : boolean;
    slot : Slot;
  end;

  StageD2 : record
    valid : boolean;
    slot : Slot;
    context : DequeueContext;
  end;

  Chase : record
    valid : boolean;
    kind : ChaseKind;
    slot : Slot;
    context : DequeueContext;
    buffer : Buffer;
    data : Link;
    dataLinked : boolean;
    batchCount : BatchCount;
  end;

  Beat : record
    valid : boolean;
    kind : BeatKind;
    slot : Slot;
    context : DequeueContext;
    buffer : Buffer;
    meta : Link;
    payload : Descriptor;
    last : boolean;
  end;

  Hardware : record
    acceptAllow : boolean;
    stageE1 : StageE1;
    stageE2 : StageE2;
    lastWrite : LastWrite;
    candidates : array [Bank] of Candidate;
    linkQueues : array [Bank] of LinkQueue;
    descriptors : array [Buffer] of Descriptor;
    links : array [Buffer] of Link;
    linked : array [Buffer] of boolean;
    free : array [Buffer] of boolean;
    enqueueTails : array [Slot] of Buffer;
    dequeueContexts : array [Slot] of DequeueContext;
    ready : array [Slot] of boolean;
    inFlight : array [Slot] of boolean;
    lastPick : Slot;
    exclusion : Exclusion;
    stageD1 : StageD1;
    stageD2 : StageD2;
    chase : Chase;
    beat1 : Beat;
    beat2 : Beat;
  end;

  Owner : record
    kind : OwnerKind;
    slot : Slot;
    initiator : Initiator;
    sequence : Sequence;
  end;

  Egress : record
    expectHeader : boolean;
    slot : Slot;
    beats : BatchCount;
  end;

var
  phase : Phase;
  initPosition : 0..BUFFERS;
  hw : Hardware;

  -- checker state
  issued : array [Initiator] of Issued;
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

function bump(t : Tally; n : Tally) : Tally;
begin
  assert t + n <= TOTAL_SENT "tally range";
  return t + n;
end;

function freeCount() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for b : Buffer do
    if hw.free[b] then n := n + 1; end;
  end;
  return n;
end;

-- Stage clearing

procedure clearBeat(var beat : Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clearChase(var chase : Chase);
begin
  undefine chase;
  chase.valid := false;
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

procedure sendBeat(beat : Beat);
begin
  if beat.kind = Header then
    sendHeader(beat.slot, beat.context);
  else
    sendDescriptor(beat.slot, beat.meta, beat.payload, beat.last);
  end;
end;

-- Ownership

procedure consumeAnchor(b : Buffer; d : Slot);
begin
  assert (owners[b].kind = Anchor | owners[b].kind = Consumed) & owners[b].slot = d
    "chase from a buffer that is not the anchor of its slot";
  owners[b].kind := Consumed;
end;

procedure releaseBuffer(b : Buffer; d : Slot);
begin
  assert !hw.free[b] "buffer freed twice";
  assert owners[b].kind = Consumed & owners[b].slot = d "freed buffer is not the consumed anchor of its slot";
  hw.free[b] := true;
  undefine hw.descriptors[b];
  undefine hw.links[b];
  undefine owners[b];
  owners[b].kind := Free;
end;

-- Link read with the linked bit sampled in the same cycle

procedure readLink(var chase : Chase; b : Buffer; now : Hardware);
begin
  chase.buffer := b;
  chase.dataLinked := now.linked[b];
  if now.linked[b] then
    chase.data := now.links[b];
  else
    undefine chase.data;
  end;
end;

-- Initialisation pass

startstate
begin
  phase := Initialising;
  initPosition := 0;

  -- tables hold whatever the last MBIST run left
  undefine hw;
  hw.acceptAllow := false;
  hw.stageE1.valid := false;
  hw.stageE2.valid := false;
  hw.lastWrite.valid := false;
  hw.exclusion.valid := false;
  hw.stageD1.valid := false;
  hw.stageD2.valid := false;
  hw.chase.valid := false;
  hw.beat1.valid := false;
  hw.beat2.valid := false;
  for k : Bank do
    hw.linkQueues[k].count := 0;
    hw.candidates[k].valid := false;
  end;
  hw.lastPick := SLOTS - 1;

  for i : Initiator do
    issued[i] := 0;
    for s : Sequence do
      progress[i][s] := Unsent;
      undefine destination[i][s];
    end;
  end;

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
  hw.free[initPosition] := !isAnchor(initPosition);
  hw.linked[initPosition] := false;
  for d : Slot do
    if anchorOf(d) = initPosition then
      hw.enqueueTails[d] := initPosition;
      hw.dequeueContexts[d].anchor := initPosition;
      hw.dequeueContexts[d].count := 0;
      hw.dequeueContexts[d].connect := 0;
      hw.ready[d] := false;
      hw.inFlight[d] := false;
    end;
  end;

  if initPosition = BUFFERS - 1 then
    -- Load the free candidates from the finished bitmap
    for k : Bank do
      for b : Buffer do
        if bankOf(b) = k & hw.free[b] & !hw.candidates[k].valid then
          hw.candidates[k].valid := true;
          hw.candidates[k].buffer := b;
        end;
      end;
    end;
    hw.acceptAllow := true;
    phase := Running;
    undefine initPosition;
  else
    initPosition := initPosition + 1;
  end;
end;

-- Clock

ruleset offer : 0..OFFERS; stall : boolean do
  rule "clock"
    phase = Running
    & (offer = 0 | issued[(offer - 1) / SLOTS] < SEND_LIMIT)
    & (EGRESS_STALLS | !stall)
  ==>
  var
    now : Hardware;
    d : Slot;
    x : Buffer;
    y : Buffer;
    a : Buffer;
    tail : Buffer;
    chosen : Buffer;
    found : boolean;
    more : boolean;
    last : boolean;
    otherReady : boolean;
    context : DequeueContext;
    linkRead : boolean;
    linkBank : Bank;
    descriptorRead : boolean;
    descriptorBank : Bank;
    stageD2Taken : boolean;
    stageD1Taken : boolean;
    write : LinkWrite;
    request : Descriptor;
    accepted : boolean;
    pending : 0..4;
    freeTotal : 0..BUFFERS;
    freeMost : 0..BUFFERS;
    freeInBank : 0..BUFFERS;
    queuesAllow : boolean;
    slotScan : Slot;
  begin
    now := hw;
    linkRead := false;
    descriptorRead := false;
    stageD2Taken := false;
    stageD1Taken := false;

    if !stall then
      -- Send the beat in D5
      if now.beat2.valid then
        sendBeat(now.beat2);
      end;
      clearBeat(hw.beat2);
      if now.beat1.valid then
        hw.beat2 := now.beat1;
      end;
      clearBeat(hw.beat1);

      -- Read the first link of a batch (D3)
      if now.chase.valid & now.chase.kind = AnchorRead then
        d := now.chase.slot;
        x := now.chase.data.next;
        hw.chase.kind := LinkRead;
        hw.chase.batchCount := 1;
        readLink(hw.chase, x, now);
        linkRead := true;
        linkBank := bankOf(x);
        releaseBuffer(now.chase.buffer, d);

        hw.beat1.valid := true;
        hw.beat1.kind := Body;
        hw.beat1.slot := d;
        hw.beat1.buffer := x;
        hw.beat1.meta := now.chase.data;
      end;

      -- Read the descriptor and decide on the next one (D4)
      if now.chase.valid & now.chase.kind = LinkRead then
        d := now.chase.slot;
        x := now.chase.buffer;
        assert now.exclusion.valid & now.exclusion.bank = bankOf(x) "descriptor read in a bank that was not excluded";
        descriptorRead := true;
        descriptorBank := bankOf(x);

        if FAULT = FAULT_LINKED_AFTER_STALL then
          more := now.linked[x];
        else
          more := now.chase.dataLinked;
        end;
        if more & isundefined(now.chase.data.next) then
          error "chase follows a link read before it was written";
        end;
        last := !more | now.chase.batchCount = BATCH_LIMIT;

        assert now.beat1.valid & now.beat1.kind = Body & now.beat1.buffer = x "beat lost in the chase";
        assert owners[x].kind = Holds "sent buffer does not hold a queued descriptor";
        hw.beat2.payload := now.descriptors[x];
        hw.beat2.last := last;
        owners[x].kind := Consumed;
        undefine owners[x].initiator;
        undefine owners[x].sequence;
        context := now.chase.context;
        context.count := bump(context.count, 1);

        if !last then
          y := now.chase.data.next;
          hw.chase.context := context;
          hw.chase.batchCount := now.chase.batchCount + 1;
          readLink(hw.chase, y, now);
          linkRead := true;
          linkBank := bankOf(y);
          releaseBuffer(x, d);

          hw.beat1.valid := true;
          hw.beat1.kind := Body;
          hw.beat1.slot := d;
          hw.beat1.buffer := y;
          hw.beat1.meta := now.chase.data;
        else
          context.connect := bump(context.connect, 1);
          context.anchor := x;
          otherReady := exists e : Slot do e != d & now.ready[e] & !now.inFlight[e] end;
          if more & !otherReady & !now.stageD1.valid & !now.stageD2.valid then
            -- Same-slot continuation from the dequeue side's own registers
            cover "same-slot continuation" true;
            hw.chase.kind := AnchorRead;
            hw.chase.context := context;
            undefine hw.chase.batchCount;
            readLink(hw.chase, x, now);
            undefine hw.chase.dataLinked;
            linkRead := true;
            linkBank := bankOf(x);

            hw.beat1.valid := true;
            hw.beat1.kind := Header;
            hw.beat1.slot := d;
            hw.beat1.context := context;
          else
            owners[x].kind := Anchor;
            hw.dequeueContexts[d] := context;
            hw.inFlight[d] := false;
            if more then
              hw.ready[d] := true;
            end;
            clearChase(hw.chase);
          end;
        end;
      end;

      -- Check the anchor and send the header (D2)
      if now.stageD2.valid & !linkRead then
        d := now.stageD2.slot;
        a := now.stageD2.context.anchor;
        stageD2Taken := true;
        if now.linked[a] then
          consumeAnchor(a, d);
          hw.chase.valid := true;
          hw.chase.kind := AnchorRead;
          hw.chase.slot := d;
          hw.chase.context := now.stageD2.context;
          readLink(hw.chase, a, now);
          undefine hw.chase.dataLinked;
          linkRead := true;
          linkBank := bankOf(a);

          hw.beat1.valid := true;
          hw.beat1.kind := Header;
          hw.beat1.slot := d;
          hw.beat1.context := now.stageD2.context;
        else
          -- Empty pick, because an earlier batch already took what the link write announced
          cover "empty pick" true;
          hw.inFlight[d] := false;
        end;
        undefine hw.stageD2;
        hw.stageD2.valid := false;
      end;

      -- Read the dequeue context (D1)
      if now.stageD1.valid & (!now.stageD2.valid | stageD2Taken) then
        d := now.stageD1.slot;
        hw.stageD2.valid := true;
        hw.stageD2.slot := d;
        hw.stageD2.context := now.dequeueContexts[d];
        stageD1Taken := true;
        undefine hw.stageD1;
        hw.stageD1.valid := false;
      end;

      -- Pick the next slot (P)
      if !now.stageD1.valid | stageD1Taken then
        found := false;
        for n : Slot do
          slotScan := (now.lastPick + 1 + n) % SLOTS;
          if !found & now.ready[slotScan] & !now.inFlight[slotScan] then
            found := true;
            hw.stageD1.valid := true;
            hw.stageD1.slot := slotScan;
            hw.ready[slotScan] := false;
            hw.inFlight[slotScan] := true;
            hw.lastPick := slotScan;
          end;
        end;
      end;
    end;

    -- Register the descriptor bank that D4 reads next cycle
    if hw.chase.valid & hw.chase.kind = LinkRead then
      hw.exclusion.valid := true;
      hw.exclusion.bank := bankOf(hw.chase.buffer);
    else
      undefine hw.exclusion;
      hw.exclusion.valid := false;
    end;

    -- Drain link writes into banks the chase does not read
    for k : Bank do
      if now.linkQueues[k].count > 0 & !(linkRead & linkBank = k) then
        write := now.linkQueues[k].entries[0];
        assert !now.free[write.target] "link written into a free buffer";
        assert !now.linked[write.target] "buffer linked twice";
        hw.links[write.target] := write.entry;
        hw.linked[write.target] := true;
        hw.ready[write.slot] := true;
        for n : 0..LINK_QUEUE_DEPTH-1 do
          if n + 1 < now.linkQueues[k].count then
            hw.linkQueues[k].entries[n] := now.linkQueues[k].entries[n + 1];
          else
            undefine hw.linkQueues[k].entries[n];
          end;
        end;
        hw.linkQueues[k].count := now.linkQueues[k].count - 1;
      end;
    end;

    -- Write the descriptor and queue its link (E2)
    found := false;
    if now.stageE2.valid then
      request := now.stageE2.request;
      if now.lastWrite.valid & now.lastWrite.slot = request.slot & FAULT != FAULT_NO_FORWARDING then
        tail := now.lastWrite.buffer;
      else
        tail := now.stageE2.tailRead;
      end;

      for pass : 0..1 do
        for k : Bank do
          if !found & now.candidates[k].valid
             & (!now.exclusion.valid | now.exclusion.bank != k | FAULT = FAULT_NO_BANK_EXCLUSION)
             & (pass = 1 | k != bankOf(tail)) then
            found := true;
            chosen := now.candidates[k].buffer;
          end;
        end;
      end;
      if !found then
        error "no legal buffer in the write cycle";
      end;
      assert !(descriptorRead & descriptorBank = bankOf(chosen)) "descriptor bank written and read in one cycle";
      assert now.free[chosen] & owners[chosen].kind = Free "allocated buffer has an owner";

      hw.descriptors[chosen] := request;
      hw.linked[chosen] := false;
      hw.free[chosen] := false;
      hw.enqueueTails[request.slot] := chosen;
      owners[chosen].kind := Holds;
      owners[chosen].slot := request.slot;
      owners[chosen].initiator := request.initiator;
      owners[chosen].sequence := request.sequence;
      progress[request.initiator][request.sequence] := Queued;

      write.target := tail;
      write.entry.next := chosen;
      write.entry.initiator := request.initiator;
      write.entry.sequence := request.sequence;
      write.slot := request.slot;
      alias queue : hw.linkQueues[bankOf(tail)] do
        assert queue.count < LINK_QUEUE_DEPTH "link write queue overflow";
        queue.entries[queue.count] := write;
        queue.count := queue.count + 1;
      end;

      hw.lastWrite.valid := true;
      hw.lastWrite.slot := request.slot;
      hw.lastWrite.buffer := chosen;
    else
      undefine hw.lastWrite;
      hw.lastWrite.valid := false;
    end;

    -- Register one free candidate per bank
    for k : Bank do
      undefine hw.candidates[k];
      hw.candidates[k].valid := false;
      for b : Buffer do
        if bankOf(b) = k & now.free[b] & !hw.candidates[k].valid
           & (!(found & chosen = b) | FAULT = FAULT_STALE_CANDIDATE) then
          hw.candidates[k].valid := true;
          hw.candidates[k].buffer := b;
        end;
      end;
    end;

    -- Read the enqueue context (E1)
    if now.stageE1.valid then
      hw.stageE2.valid := true;
      hw.stageE2.request := now.stageE1.request;
      hw.stageE2.tailRead := now.enqueueTails[now.stageE1.request.slot];
    else
      undefine hw.stageE2;
      hw.stageE2.valid := false;
    end;

    -- Accept at most one descriptor (A)
    accepted := offer != 0 & now.acceptAllow;
    if accepted then
      request.initiator := (offer - 1) / SLOTS;
      request.slot := (offer - 1) % SLOTS;
      request.sequence := issued[request.initiator];
      hw.stageE1.valid := true;
      hw.stageE1.request := request;
      progress[request.initiator][request.sequence] := Accepted;
      destination[request.initiator][request.sequence] := request.slot;
      issued[request.initiator] := issued[request.initiator] + 1;
    else
      undefine hw.stageE1;
      hw.stageE1.valid := false;
    end;

    -- Register the credit for the next cycle
    pending := 1;
    if now.stageE2.valid then pending := pending + 1; end;
    if now.stageE1.valid then pending := pending + 1; end;
    if accepted & FAULT != FAULT_CREDIT_LAG then pending := pending + 1; end;
    freeTotal := 0;
    freeMost := 0;
    for k : Bank do
      freeInBank := 0;
      for b : Buffer do
        if bankOf(b) = k & now.free[b] then freeInBank := freeInBank + 1; end;
      end;
      freeTotal := freeTotal + freeInBank;
      if freeInBank > freeMost then freeMost := freeInBank; end;
    end;
    queuesAllow := forall k : Bank do LINK_QUEUE_DEPTH - now.linkQueues[k].count >= pending end;
    hw.acceptAllow := freeTotal - freeMost >= pending & queuesAllow;
    cover "credit withheld with a descriptor offered" offer != 0 & !now.acceptAllow;
  end;
end;

-- Ownership

invariant "free bitmap matches ownership"
  forall b : Buffer do
    phase = Running -> (hw.free[b] = (owners[b].kind = Free))
  end;

function inEgressBeat(i : Initiator; s : Sequence) : boolean;
begin
  return hw.beat2.valid & hw.beat2.kind = Body
         & hw.beat2.meta.initiator = i & hw.beat2.meta.sequence = s;
end;

invariant "one buffer or beat per written descriptor"
  forall i : Initiator do forall s : Sequence do
    ((exists b : Buffer do owners[b].kind = Holds & owners[b].initiator = i & owners[b].sequence = s end)
     != inEgressBeat(i, s))
    = (progress[i][s] = Queued)
  end end;

invariant "at most one held buffer per descriptor"
  forall b : Buffer do forall c : Buffer do
    (b != c & owners[b].kind = Holds & owners[c].kind = Holds)
    -> !(owners[b].initiator = owners[c].initiator & owners[b].sequence = owners[c].sequence)
  end end;

invariant "idle slot owns exactly its anchor"
  forall d : Slot do
    (phase = Running & !hw.inFlight[d])
    -> (forall b : Buffer do
          (owners[b].kind = Anchor & owners[b].slot = d) = (b = hw.dequeueContexts[d].anchor)
        end
        & forall b : Buffer do !(owners[b].kind = Consumed & owners[b].slot = d) end)
  end;

invariant "tail is owned by its slot"
  forall d : Slot do
    phase = Running -> (owners[hw.enqueueTails[d]].kind != Free
                        & owners[hw.enqueueTails[d]].slot = d)
  end;

function coreEmpty() : boolean;
begin
  return phase = Running & !hw.stageE1.valid & !hw.stageE2.valid
         & (forall i : Initiator do forall s : Sequence do progress[i][s] != Queued end end)
         & (forall b : Buffer do owners[b].kind != Consumed end);
end;

function worstBankCredit() : 0..BUFFERS;
var
  most : 0..BUFFERS;
  inBank : 0..BUFFERS;
begin
  most := 0;
  for k : Bank do
    inBank := 0;
    for b : Buffer do
      if bankOf(b) = k & hw.free[b] then inBank := inBank + 1; end;
    end;
    if inBank > most then most := inBank; end;
  end;
  return freeCount() - most;
end;

invariant "empty core holds only anchors"
  coreEmpty() -> freeCount() = BUFFERS - SLOTS;

invariant "empty core has credit"
  coreEmpty() -> worstBankCredit() >= 1;

-- Progress

liveness "every initiator can send all its descriptors to egress"
  forall i : Initiator do forall s : Sequence do
    progress[i][s] = Sent
  end end;
