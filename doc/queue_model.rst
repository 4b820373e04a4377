Queue manager models
====================

The queue manager links every accepted descriptor behind the tail of its slot
and sends each slot's list in batches, starting from the slot's anchor. The
ordering of that protocol rests on a few rules that span many cycles: the link
write that lands after a speculative read, the credit that must cover
descriptors still in the enqueue pipeline, and the anchor that moves when a
batch ends. Two Murphi models check these rules. The message-level model
(``model/queue_messages.m``) checks the order of events between the units, and
the cycle-level model (``model/queue_pipeline.m``) checks the pipeline schedule
of the Queue manager section of the Limmat-DCS specification, cycle by
cycle.

Both models check the same four properties.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - A buffer is free, the anchor of one slot, or holds exactly one written
       descriptor. The free bitmap agrees with that, every tail belongs to its
       slot, and an idle slot owns exactly the anchor in its dequeue context.
       An empty core holds only the anchors.
   * - Data
     - Every descriptor beat carries the payload written for it, on its own
       slot, exactly once. The header carries the connect number and dequeue
       count of its slot, and a batch has a header and at most the batch limit
       of descriptors.
   * - Order
     - Descriptors of one initiator to one slot leave in the order in which
       they were accepted.
   * - Progress
     - From every reachable state, a state can be reached in which every
       initiator has sent all its descriptors and every one has left egress.
       This fails on a lost link, a slot that is never picked again, or
       ingress credit that never returns.

A message or event that the receiving unit does not expect in its state is an
error. Examples are a link write into a free or already linked buffer, a free
of a buffer that is not a consumed anchor, and a completed batch for a slot
that is not masked. Fields of idle stages and free buffers are undefined, so
any use of stale data is reported.

Running the models
------------------

You run both models with ``make model``. The target needs the rumur model
checker (Debian package ``rumur``) and a C compiler. For each run it generates
a C verifier in ``build/model``, compiles it with ``-O2 -mcx16``, and runs it
with four threads under a limit of five minutes. The target fails on any error,
on any cover point that is never reached, and on any run that reaches the time
limit. It also runs every seeded fault of the last section, on one thread so that
the trace is the same on every run, and fails if the fault is not reported
with its expected message. The runs take about seven
minutes in total and are not part of CI.

A run can change the model's constants (for example ``BANK_DEPTH=3``), and the
make fragment lists the runs with their settings. The log of each run, with
the full trace of any error, is kept in ``build/model``.

Message-level model
-------------------

Each unit is a set of rules that fire one at a time in any order: ingress,
enqueue, the link write queue of each bank, the scheduler, the dequeue side and
egress. The initialisation pass is part of the model. It starts from tables
whose contents are undefined, as after MBIST, and writes one buffer per step.
Ingress stays closed until the pass ends.

The enqueue side takes any free buffer, so every allocator policy is covered.
The scheduler picks any ready and unmasked slot and can queue two picks ahead
of the dequeue side, as the overlapping pipeline does. The dequeue side reads
the context, checks the anchor, follows the links with a speculative read of
each successor, frees each consumed buffer, and writes the context back at the
end of the batch, or continues with the same slot.

The model runs at two initiators, two slots, two banks of two buffers and a
batch limit of two, with three descriptors per initiator. A second run uses
three buffers per bank and two descriptors per initiator. It is needed because
with only two free buffers no slot can hold a full batch plus one more
descriptor, so the rule that sets the ready bit again after a full batch is
never exercised at the smaller size.

The model leaves out cycle timing, the descriptor-bank exclusion, the credit
rule for the link write queues (each queue is deep enough to hold every free
buffer), slots outside ``DEST_SLOTS``, egress back-pressure, the egress enable
and a reset in mid-traffic.

Cycle-level model
-----------------

One rule is one clock cycle. In each cycle at most one initiator offers one
descriptor to any slot, and egress is ready or not. The model has the enqueue
stages A, E1 and E2 with the tail forwarding from the previous E2, the four
registered free candidates and the descriptor-bank exclusion, one-entry link
write queues with the credit rule, and the pointer chase P and D1 to D5 with
the free bitmap, the linked and ready bits, the in-flight mask and both
context tables. It includes the same-slot continuation, empty picks and
egress stalls.

The model runs at two initiators, two slots, a batch limit of two, two
descriptors per initiator and two banks of three buffers. With two buffers per
bank, the worst-bank credit rule stops ingress for good (see the
counterexamples below), so that size cannot show any batch. With three
descriptors per initiator, the run explores more than four million states and
reaches the five-minute limit before the progress check.

With one-entry queues the credit rule admits a new descriptor only when the
enqueue pipeline and every link queue are empty. Two descriptors are then
never in the enqueue pipeline at once, and the tail forwarding is never used.
A second run therefore uses three banks of two buffers and two-entry queues,
which lets back-to-back descriptors to one slot meet in E1 and E2.

The model leaves out the ingress skid buffers and the round-robin order (any
initiator may be accepted), the framer's skid buffer (a stall holds the whole
dequeue side for one cycle), slots outside ``DEST_SLOTS``, the enqueue count,
the egress enable and a reset in mid-traffic. It assumes that read data is
caught in the cycle after each read. The initialisation pass writes one
buffer per cycle instead of taking 128 cycles.

The model follows the planned schedule, in which D2 checks the anchor and D3
reads the first link. The pipeline as built, given in the Queue manager
section of the Limmat-DCS specification, differs from it in the next-batch
register, the seven-entry link write queues, the linked, ready and free bits
that are set one cycle late, the three-beat framer queue, the re-read of the
link after a stall, the idle cycle after a short batch and the condition for a
same-slot continuation. These differences are not modelled.

Decisions in the models
-----------------------

The models fix the following points. The Queue manager section of the
Limmat-DCS specification gives how the pipeline as built meets each of them.

* The linked bit of a buffer is registered in the cycle in which its link is
  read (D3) and held with the read data while the chase stalls. D4 uses the
  registered bit, not the bitmap of its own cycle.
* The registered ingress credit counts the descriptors in E1 and E2, the one
  accepted in the same cycle and the next one, up to four. It compares them
  with the free buffers outside the bank with the most free buffers and with
  the free entries of every link queue, all as they stand in that cycle.
  Buffers freed in that cycle are not counted.
* The free candidate of each bank is loaded every cycle from the free bitmap,
  less the buffer allocated in that cycle. A freed buffer becomes a candidate
  two cycles after its free.
* A queued link write drains at the earliest in the cycle after its push. A
  full queue takes no new entry, even in a cycle in which its oldest entry
  drains.
* The chase makes one link read per cycle. D2 of the next batch waits while
  the current batch reads a link in that cycle, and it can fall in the cycle
  of the last D4 of the current batch.
* A header beat reaches egress two cycles after its D2, and a descriptor beat
  two cycles after its D3, so beats leave in order when batches overlap.
* The anchor is freed at the end of the first descriptor's D3. A descriptor
  is freed at the end of its D4 when the chase goes on, and the last
  descriptor of a batch becomes the anchor.
* When a batch ends, the dequeue context is written and the mask bit cleared
  on the same edge, and the ready bit is set again on that edge if the batch
  ended at the limit with its last buffer linked. An empty pick clears the
  mask bit at the end of D2.
* The same-slot continuation starts only when no pick waits in D1 or D2 and no
  other slot is ready and unmasked.
* When a link write sets a ready bit on the edge on which the scheduler clears
  it, the bit stays set.
* The initialisation pass leaves the anchors out of the free bitmap, as
  the Limmat-DCS design review requires in R4.

Results
-------

The figures below come from one run of ``make model`` with four threads.

.. list-table::
   :header-rows: 1
   :widths: 20 44 16 10 10

   * - Run
     - Size
     - States
     - Time
     - Result
   * - messages
     - 2 banks of 2 buffers, 3 descriptors per initiator
     - 3,776,361
     - 44 s
     - pass
   * - messages_deep
     - 2 banks of 3 buffers, 2 descriptors per initiator
     - 2,683,875
     - 34 s
     - pass
   * - pipeline
     - 2 banks of 3 buffers, one-entry queues, 2 descriptors per initiator
     - 142,711
     - 5 s
     - pass
   * - pipeline_wide
     - 3 banks of 2 buffers, two-entry queues, 2 descriptors per initiator
     - 71,749
     - 3 s
     - pass

Every run reaches its cover points: a full batch, the same-slot continuation
and an empty pick in all four runs, and ingress credit withheld from an
offered descriptor in both cycle-level runs.

Counterexamples
---------------

**Linked bit read after an egress stall.** The pipeline schedule lets D4 take
the linked bit from the bitmap of its own cycle. In this trace (two banks of
three buffers) buffer 3 is in D3 and its link is read in the cycle in which
E2 queues the link write of buffer 3 for bank 1. In the next cycle egress is
not ready and the chase holds. Bank 1 is not read, so the write drains and
sets linked[3]. In the cycle after, D4 sees linked[3] set and follows the data
that was read before the write. The model reports that the chase follows a
link read before it was written, 10 cycles after initialisation. The fix is
the first decision above. The other way to fix it is to read link[X] again
when the chase leaves a stall, and the RTL re-reads the link as the Dequeue
section of the Limmat-DCS specification describes.

**Credit registered one cycle late.** Because the credit is registered, the
count made in one cycle decides an acceptance in the next. If the count leaves
out the descriptor accepted in the cycle that makes it, two descriptors, to
slots 0 and 1, are accepted back to back where the rule allows one. Their
link writes, both for tails in bank 1, are queued in consecutive cycles while
the chase reads bank 1, so the first cannot drain and the second finds its
one-entry queue full, 9 cycles after initialisation. The fix is
the second decision above. This completes the fix of R3 in the Limmat-DCS design review.

**Worst-bank credit that never returns.** At two banks of two buffers, one
descriptor to slot 0 is written into bank 1 and sent. The anchor of slot 0
moves to bank 1, both free buffers are now in bank 0, and the free buffers
outside the fullest bank number zero. Nothing is held, so nothing is ever
freed, and ingress stops for good after 10 cycles. In the design this cannot
occur, as the bound in the section Credits and link write queues of the
Limmat-DCS specification shows. The model checks this property as the
invariant that an empty core has credit, and the cycle-level runs use three
buffers per bank.

Seeded faults
-------------

Each fault below is a one-line change of a model constant, and ``make model``
requires that the models report it. Together they show that each rule in the
models is needed and that the checks fire.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Run
     - Fault
     - Reported as
   * - fault_anchors_free
     - The initialisation pass marks every buffer free
     - free bitmap matches ownership
   * - fault_late_sample
     - The message model samples the linked bit after the link read
     - link read before it was written
   * - fault_no_ready
     - No ready bit after a full batch with more linked (three buffers per
       bank)
     - progress
   * - fault_small_banks
     - Two buffers per bank
     - empty core has credit
   * - fault_credit_lag
     - The credit leaves out the descriptor accepted in the same cycle
     - link write queue overflow
   * - fault_no_exclusion
     - E2 may take a buffer in the bank that D4 reads
     - descriptor bank written and read in one cycle
   * - fault_linked_after_stall
     - D4 takes the linked bit from the bitmap of its own cycle
     - link read before it was written
   * - fault_no_forwarding
     - No tail forwarding from the previous E2 (wide run)
     - buffer linked twice
   * - fault_stale_candidate
     - The free candidate keeps the buffer allocated in the same cycle (wide
       run)
     - allocated buffer has an owner

Each counterexample and each seeded fault is also a case for the testbench:
an egress stall while the chase reads the link of a buffer whose link write
is queued, back-to-back descriptors to one slot while the chase reads the bank
of their tails, back-to-back descriptors to one slot with an allocation in
every cycle, and a slot that holds more than a full batch whose link writes
all land before it is picked.
