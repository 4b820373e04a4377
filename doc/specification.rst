========================
Limmat-DCS specification
========================

Limmat-DCS is the dynamically connected send coalescer of the NIC's send path.
It collects 128-bit send descriptors from four initiator ports, keeps one FIFO
of descriptors for each destination slot, and sends them to the transport packet
builder in batches of up to 16, each behind a connect header. The NIC contains
two instances, one for each 400G port.

The block is one flat module, ``limmat_dcs``, built in ASAP7 with twelve SRAM
macros and about 30,000 standard cells. It is specified for 850 MHz, and one
layout is signed off at two speed grades, 850 MHz and 1.0 GHz (section
Timing). It has no hardened partition, so each grade is signed off flat, at the
level ``limmat_dcs`` for 850 MHz and ``limmat_dcs_1ghz`` for 1 GHz. The block
also carries the host DMA engine's 576-bit read-return bus from the north edge
to the south edge through two flop stages. Configuration and counters are
reached through a 32-bit AHB-Lite slave, and a TAP gives access to MBIST and
scan control. The ports, beat formats and registers are specified in the
Limmat-DCS interface document.


Data flow
=========

A descriptor is 128 bits. Bits [7:0] name its destination slot, and the block
does not interpret the rest. The parameter ``DEST_SLOTS`` sets the number of
slots between 128 and 256, and 256 are planned. A descriptor whose slot is
``DEST_SLOTS`` or more is accepted, counted and dropped.

Descriptors enter through four valid/ready ports, each with a two-entry skid
buffer. A round-robin arbiter accepts at most one descriptor per cycle and tags
it with the next sequence number of its initiator. The enqueue pipeline writes
the descriptor into a free buffer and links it behind the tail of its slot's
list. When that link reaches its SRAM, the slot becomes ready. The scheduler
picks ready slots in rotation, the dequeue side follows the picked slot's list
for up to 16 descriptors, and the framer sends a header beat and then one beat
per descriptor on the 256-bit egress port.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress
     - ``dcs_ingress``
     - clk
     - Four two-entry skid buffers with registered ready, a round-robin
       arbiter that accepts one descriptor per cycle, and a 16-bit sequence
       counter for each initiator
   * - Enqueue
     - ``dcs_enqueue``
     - clk
     - Reads the slot's tail, takes a buffer, writes the descriptor, queues
       the link write and updates the tail
   * - Buffer allocator
     - ``dcs_alloc``
     - clk
     - Free bitmap of each bank (4 x 256 flops) and one registered free
       candidate per bank
   * - Link write queues
     - ``dcs_link_queue``
     - clk
     - One seven-entry queue per link bank for link writes that wait for a
       cycle in which the pointer chase does not read that bank
   * - Scheduler
     - ``dcs_scheduler``
     - clk
     - 256-bit ready bitmap, 256-bit in-flight mask and rotating one-cycle
       pick
   * - Dequeue
     - ``dcs_dequeue``
     - clk
     - Reads the slot's anchor, follows the links, reads the descriptors,
       frees buffers and writes the context back
   * - Framer
     - ``dcs_framer``
     - clk
     - Header beat, one beat per descriptor, and an output queue of three
       beats (an output register and two skid entries)
   * - Pass-through
     - ``dcs_passthru``
     - clk
     - 576-bit read-return bus, two flop stages without reset
   * - AHB-Lite slave
     - ``dcs_ahb``
     - hclk
     - 32-bit slave with a four-phase request and acknowledge handshake to
       the core registers
   * - Registers
     - ``dcs_regs``
     - clk
     - Control, status and counters
   * - MBIST
     - ``dcs_mbist``
     - clk
     - March C- on all twelve macros in parallel, with a pass or fail result
       per macro
   * - TAP
     - ``dcs_tap``
     - tck
     - IEEE 1149.1 controller with a 4-bit instruction register, BYPASS,
       IDCODE, and the MBIST and SCAN_CTRL data registers

Cells that are not inferred are instantiated only inside wrappers, so that the
RTL of the units stays free of kit cells.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Wrapper
     - Contents
   * - ``dcs_sram_desc``, ``dcs_sram_link``, ``dcs_sram_ctx``
     - The macro (instance ``u_macro``) with its MBIST input multiplexer.
       The enables are forced low while ``scan_en`` is high.
   * - ``dcs_clock_gate``
     - An integrated clock gate (``ICGx1_ASAP7_75t_R``) with ``scan_en`` on
       its test enable
   * - ``dcs_sync``
     - A two-flop synchroniser
   * - ``dcs_reset_sync``
     - The core reset synchroniser, asserted asynchronously and released
       synchronously, with ``rst_n`` passed straight through in scan mode
   * - ``dcs_test_buf``
     - A kept buffer (``BUFx2_ASAP7_75t_R``) that gives a test-mode signal
       a fixed pin name for case analysis


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 20 7 8 24 24

   * - Memory
     - Macro
     - Count
     - Ports
     - Enqueue side
     - Dequeue side
   * - Descriptor bank
     - fakeram_256x128
     - 4
     - 1RW
     - Writes the new buffer, outside the bank that the dequeue side reads
       in that cycle
     - Reads one descriptor per cycle
   * - Link bank
     - fakeram7_256x32
     - 4
     - 1RW
     - Writes the link of the old tail
     - Reads one link per cycle, with priority
   * - Enqueue context
     - fakeregfile_128x64
     - 2
     - 1R1W
     - Reads and writes the tail
     - None
   * - Dequeue context
     - fakeregfile_128x64
     - 2
     - 1R1W
     - None
     - Reads and writes the anchor, dequeue count and connect number

Bit 0 of the slot selects one of the two context tables on each side, and bits
[7:1] address it, so all four tables are in use at any ``DEST_SLOTS``. An
enqueue context word holds the tail (10 bits). A dequeue context word holds the
anchor (10 bits), the dequeue count (16 bits) and the connect number
(16 bits). A link entry holds the successor's buffer name, its initiator and its
sequence number (28 bits), and its top 4 bits are spare.

The project writes a simulation model of each macro, because the kit's
fakeram models OR each write into the old word and its fakeregfile model has
the wrong ports. In the project's models a write replaces the word (under the
write mask in the register file), and a read returns the word as it was before
a write on the same edge. As in the kit, read data is valid only in the cycle
after its read, and the output is unknown (X) after a cycle without a read
enable. An unknown enable, or an unknown address with the enable high, makes
the whole array unknown. For this reason the pointer chase uses link data as an
address only once the entry's linked bit shows that the entry was written.

At the sustained workload at 850 MHz each descriptor bank is estimated at
4 mW, each link bank at 1.5 mW and each context table at 2.5 mW, 32 mW for the
twelve. At 1 GHz the same workload accesses each macro 1,176/1,000 times as
often, so the estimates of that grade are 4.704, 1.764 and 2.94 mW, 37.6 mW
for the twelve. These are the specification's own estimates, and sign-off adds
them to each macro instance on top of what the macro's Liberty gives. The kit's
Liberty charges each clock pin 1.345 pJ a rising and a falling edge and
128.9 uW of leakage, whether the macro is accessed or not: 2.3 mW for a
single-port macro and 4.6 mW for a context table (two clock pins) at 850 MHz,
38.6 mW for the twelve, and about 2.7 and 5.4 mW at 1 GHz. Sign-off's macro
power at 850 MHz is therefore 38.6 + 32.0 = 70.6 mW, of which the first part
is the kit's placeholder and the second this estimate. At 1 GHz sign-off
gives 45.1 + 37.6 = 82.7 mW (run 49 in the Runs document). Figures derived from the macro
views are estimates, because the views are abstract and their Liberty is a
typical view only.


Queue manager
=============

Buffers and anchors
-------------------

A buffer is one word of a descriptor bank together with the word of the same
index in the link bank of the same number. It is named by {bank, index}, which
is 10 bits. Each slot's list starts at its anchor, the last buffer that the
dequeue side consumed for that slot. The anchor's descriptor has already been
sent, and its link names the first descriptor still queued. The initiator and
sequence number of each descriptor are stored in its predecessor's link entry,
so each enqueue writes one link entry.

Three bitmaps of flops follow the buffers. The free bitmap marks buffers that
can be taken (one 256-bit bitmap per bank). The linked bitmap (1,024 bits)
marks buffers whose link has been written. It is set when a link write reaches
the SRAM and cleared when the buffer is taken. The ready bitmap (256 bits)
marks slots that hold at least one linked descriptor and are not being served.
Each side writes only its side's context tables, and no field has two writers.

The four banks hold 4 x 256 = 1,024 buffers. Each slot below ``DEST_SLOTS``
owns one anchor at all times, so the block holds at most 1024 - ``DEST_SLOTS``
descriptors at once. That is 768 descriptors at 256 slots and 896 at 128. The
free count returns to this figure whenever the block is empty. The block is
empty when it holds no descriptor that a port has transferred, in a skid
buffer, the arbiter's output register, the store or the framer, and none is
transferred on the edge. ``u_alloc.qm_empty`` registers that condition for
STATUS (Limmat-DCS interface, section Registers), together with an idle
dequeue side. An empty pick holds a header token from its start to its D4,
so ``qm_empty`` can stay 0 for up to four clk cycles after the last descriptor
beat has been taken. Release 1.1 left the skid
buffers and the transfers out of it.

Initialisation pass
-------------------

After a core reset, and when MBIST mode ends, the queue manager runs an
initialisation pass. It writes all four context tables, one word of each per
cycle, so the pass takes 128 cycles at any ``DEST_SLOTS``. Slot d gets buffer
{d mod 4, d / 4} as its anchor, with its dequeue count and connect number at 0.
The pass marks all buffers free except the anchors of slots below
``DEST_SLOTS``, and it marks no buffer linked and no slot ready. At 256 slots
each bank therefore starts with 192 free buffers. Ingress ready stays low until
the pass has ended.

Enqueue
-------

The enqueue pipeline takes one descriptor per cycle and does not stall after
acceptance. Cycle names below count clk edges, and a registered value is in a
flop at the start of the cycle named.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - A
     - The arbiter accepts the descriptor, which is registered at the end of
       the cycle.
   * - E1
     - The descriptor arrives and the enqueue context of slot d is read. A
       descriptor whose slot is ``DEST_SLOTS`` or more is dropped here and
       goes no further.
   * - E2
     - This is the write cycle. The tail T comes from the context read, or is
       forwarded from the descriptor that was in E2 one cycle earlier if it had
       the same slot. Buffer B is taken from the four free candidates, less
       the bank whose descriptor D4 reads in this cycle, and a bank other than
       T's is preferred. The descriptor is written into B, the link entry
       {B, initiator, sequence} of T is pushed into the link write queue of
       T's bank, the tail of d becomes B, linked[B] is cleared and B is taken
       out of the free count.
   * - Drain
     - The queued link write reaches its bank at the earliest in the cycle
       after E2, in any cycle in which the pointer chase leaves that bank idle
       (oldest first). The bits linked[T] and ready[d] are set one edge after
       the edge that ends the drain cycle. A full queue takes no push, even
       if its oldest entry drains in the same cycle.

The tail forwarding in E2 is the only bypass, and it is needed because the
context read returns the old word when the same word is written on the same
edge. It is also the control loop that is hardest to time in the block.

B is chosen from four registered free candidates, one per bank. Each candidate
is loaded every cycle from the free bitmap less the buffer taken in that cycle,
so one buffer cannot be given twice. B must not lie in the descriptor bank that
the dequeue side reads in the same cycle, which the chase's flops give at the
start of the cycle. Among the other banks, a bank other than T's is preferred,
so consecutive buffers of one list lie in different banks whenever the
allocator has a choice.

A drained link write sets its linked and ready bits one edge late, and a buffer
that the chase frees returns to its free bitmap one cycle after its D4. Both
delays are conservative, and they keep the late drain and free signals out of
the 256-way decoders of the bitmaps.

Credits and link write queues
-----------------------------

A descriptor reaches its write cycle two cycles after the arbiter accepts it,
so ingress works on credits. The credit is registered, so it is decided one
cycle ahead. In the deciding cycle, N descriptors are counted, at most four:

* the descriptor in E2,
* the descriptor in E1,
* the descriptor that can be accepted in the deciding cycle, counted whenever
  the credit for that cycle is high, and
* the next descriptor, which the new credit would admit.

The arbiter may accept in the next cycle only if both of these hold:

* the free buffers outside the bank with the most free buffers number at
  least N, and
* each link write queue has at least N free entries.

Both counts are taken from the flops of the deciding cycle. The buffers freed in
that cycle are therefore not counted, and the buffer being taken in E2 still
counts as free, which is why E2 is counted. The first rule gives each counted
descriptor a legal buffer whichever bank the dequeue side reads in its write
cycle, because the buffers left after excluding any one bank are at least
those outside the fullest bank. The second rule leaves room when all counted
link writes go to the same queue.

One descriptor per cycle therefore needs four free buffers outside the fullest
bank. Because one bank holds at most 256 free buffers, at least
1024 - ``DEST_SLOTS`` - 256 free buffers lie outside the fullest bank when the
block is empty. The condition 1024 - ``DEST_SLOTS`` - 256 >= 4 therefore holds
at every ``DEST_SLOTS`` <= 256, where at least 512 free buffers lie outside
the fullest bank. The worst-bank rule can therefore pause ingress but
cannot stop it for good, because egress drains the block whenever it is ready.

Each link write queue has seven entries. Acceptance at full rate keeps four of
them free, and the other three take link writes that wait for their bank.
Within a batch the chase reads a link bank at most every other cycle, so a
waiting queue drains at least one entry in two cycles. With six entries,
twelve slots at full rate lost about one cycle in 1,000 to the credit rule.
With seven, no stall was seen in six runs of 3,500 cycles. Traffic aimed at
tails in one bank, while a batch chases through the same bank, can still fill
a queue. Ingress then pauses until the queue drains, and nothing is lost.

Dequeue
-------

The pick and the context read of the next batch overlap the current batch,
while the pointer chase works on one batch at a time. The chase holds one
token, the buffer whose link data arrives in the current cycle. A header token
stands for the anchor of a new batch and a descriptor token for a descriptor of
the batch. The cycle in which a token advances is its D4.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - P
     - The scheduler picks one slot from the ready slots that are not in
       flight, rotating from the slot after the last pick. The winner is
       registered, its ready bit is cleared and its in-flight bit is set.
       No pick is made while egress is disabled (CTRL bit 1), and after a
       core reset or MBIST mode the rotation starts at slot 0.
   * - D1
     - The dequeue context of the winner is read once the next-batch
       register is free, or is emptied by a start in the same cycle.
   * - D2
     - The context data (anchor A, dequeue count and connect number) is
       loaded into the next-batch register.
   * - Start
     - When the chase is free, link[A] is read and a header token for A is
       placed in D4. The chase is free when it holds no token, or when its
       token ends a full batch in this cycle.
   * - D4
     - The token's link data arrives and its linked bit decides. If the bit
       is set and the batch has room, the successor named by the link data
       becomes the next token, its link is read speculatively, and the
       token's buffer is freed. If the bit is clear, a header token is an
       empty pick, and a descriptor token ends the batch and becomes the new
       anchor. The 16th descriptor token ends the batch whatever its linked
       bit. A descriptor token also reads its descriptor in this cycle.
   * - D5
     - The descriptor bank's output passes through the 4:1 multiplexer into
       a framer entry, which is registered after the multiplexer. A header
       beat is formed in the same stage from the batch registers.

The linked bit that D4 uses is in effect sampled with the token's link read.
Because a drained write sets its linked bit one edge after its drain cycle,
the bitmap in D4 shows exactly the writes that the link read of the previous
cycle saw.

The batch ends after 16 descriptors, or at a buffer whose linked bit is clear,
and that buffer's beat carries ``egr_last``. The dequeue context is written
back and the in-flight bit is cleared on the edge after the D4 that ends the
batch. If the batch ended at 16 with the last buffer's linked bit set, ready[d]
is set again on that edge. When a link write sets a ready bit on the edge on
which the pick clears it, the set wins. An empty pick sends nothing and clears
the in-flight bit on the edge after its D4. A header beat is therefore always
followed by at least one descriptor beat. An empty pick occurs when a batch
has already taken the descriptor that a late link write announced.

After a full batch the next start falls in the cycle of the 16th D4, and the
chase has no gap. After a batch that ends on a clear linked bit, and after an
empty pick, the chase is idle for one cycle before the next start. The
next-batch register keeps the context table's output out of the link address
and linked-bit paths.

When egress is not ready, the framer stops the chase through a registered
hold. Two beats are already in flight when the chase sees the hold, which is
why the framer's queue holds three beats (an output register and two skid
entries). A token held in a stall reads its link again in each stall cycle in
which that bank's write queue is empty, which keeps its link data and linked
bit matched. If the queue holds a write, the token leaves the bank to the
drain and reads its link once more when the stall ends, before it advances.
Reading in each stall cycle would block the queue for the whole stall. A held
token whose bank has no queued write advances in the first cycle after the
hold falls. While no link write is queued, the beats of a batch therefore
leave in consecutive cycles whenever ``egr_ready`` is high, also after a
stall.

Batch continuation
------------------

When a batch ends after 16 descriptors with more linked, the dequeue side
starts the next batch of the same slot at once, provided that no pick is
waiting, none is being fetched and no other slot is ready. It starts from the
registers it holds (anchor, dequeue count and connect number) with a new header
token on the last buffer, which is now the anchor, and it writes the context
back only when it leaves the slot. Without this, a single active slot would
wait for its write-back, a new pick and a context read, and its next header
would leave 19 to 20 cycles after the previous one. A continuation is a new
batch, so none is started while egress is disabled.


.. include:: queue_model.rst


Throughput
==========

Ingress accepts one descriptor per cycle while its credits allow, which holds
in random traffic with free buffers in at least two banks. Egress sends a batch
of 16 descriptors in 17 cycles (a header beat and 16 descriptor beats) when
every active slot holds a full batch. To reach that, the pick and the context
read of the next batch overlap the current batch, and its header token starts
in the cycle of the current batch's 16th D4. The header beat is then the only
gap.

At full batches egress carries 16 / 17 = 0.94 descriptors per cycle, which is
less than ingress at full rate. A full-rate workload therefore adds at least one
descriptor to the block every 17 cycles. From empty, ingress can run at full
rate for at most (1024 - ``DEST_SLOTS``) x 17 cycles, which is 13,056 cycles at
256 slots, and for less when batches are shorter than 16. After that, ingress
falls to the egress rate. You must measure the ingress figure inside this
window.

.. list-table::
   :header-rows: 1
   :widths: 24 58 18

   * - Figure
     - Measured as
     - Limit
   * - ``cycles_per_ingress``
     - Cycles over descriptors accepted, in a window where all four
       initiators offer (workload run)
     - 1.0 at most
   * - ``cycles_per_batch``
     - Cycles over full batches sent back to back (workload and batches runs)
     - 17.0 at most

The limits are counted in clk cycles and are the same at both speed grades.


Clocks, resets and crossings
============================

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - Clock
     - Port
     - Period
     - Logic
   * - clk
     - ``clk``
     - 1.176 ns (850 MHz), 1.0 ns at the 1 GHz grade
     - Datapath, pass-through, registers, MBIST
   * - hclk
     - ``hclk``
     - 2.5 ns (400 MHz)
     - AHB-Lite slave
   * - tck
     - ``tck``
     - 20 ns (50 MHz)
     - TAP

The three clocks are asynchronous to each other. In scan shift, clk and hclk
are driven at 10 ns from one source in phase. The speed grade sets only the
period of clk in the functional, capture and MBIST modes. Clock uncertainty is
28 ps for setup and 8 ps for hold in every mode at both grades.

Each clock domain has an active-low reset port. ``rst_n`` is asserted
asynchronously and released through the core reset synchroniser, two clk edges
after it rises. In scan mode the synchroniser is bypassed and ``rst_n`` drives
the core reset directly. ``hresetn`` is released synchronously to hclk, as
AHB-Lite defines it, so the slave takes it as a synchronous reset timed like
the other AHB inputs, and it leaves reset on the same edge as the master.
``trst_n`` is the asynchronous reset of the unscanned TAP flops, as IEEE 1149.1
defines it, and it is timed against tck for recovery and removal.

Flops on clk and hclk are scan flops, and ASAP7 scan flops have no asynchronous
reset. These flops therefore reset synchronously or not at all. Only the TAP
flops and the two flops of the core reset synchroniser have asynchronous
resets, and none of them is scanned. The datapath reset is the synchronised
core reset combined with the synchronised MBIST mode and registered once. It
resets the ingress, the queue manager and the framer. The registers and the
MBIST controller take the synchronised core reset alone, and the pass-through
has no reset. In the MBIST controller, the synchroniser of ``mbist_mode`` and
``mbist_start`` and the fail flags take no reset, and the start detector can
only fall during one. A core reset therefore neither begins a run that the TAP
still holds started nor clears flags that the TAP can still read behind its
synchronised done.

A reset of one domain alone has these effects:

* A core reset clears the queues and the registers, holds ingress ready and
  ``egr_valid`` low, and starts the initialisation pass when it ends. The
  pass-through keeps passing data. While the core is in reset, initialising or
  in MBIST mode, an AHB access to a core register gets an ERROR response.
* An AHB reset returns the slave to idle and leaves the core registers as they
  are. The core goes on with its traffic.
* A TAP reset returns the TAP to Test-Logic-Reset with IDCODE selected and
  clears the mode bits. A running MBIST stops, and the initialisation pass runs
  when MBIST mode has fallen in the core.

The core registers are reached through a four-phase handshake on two levels.
The hclk side raises its request only while the synchronised acknowledge is
low, and the core raises the acknowledge after the access and lowers it after
the request has fallen. Each reset lowers only its own domain's level. The core
serves only a request that it saw rise after its last reset and initialisation
ended. The hclk side withdraws a pending request with an ERROR response when
the synchronised core status shows busy. Once the request is raised, busy must
also have been seen without the acknowledge in the hclk cycle before, because
the core raises busy and the acknowledge on one edge when it serves an access
as it becomes busy, and their synchronisers can resolve one hclk cycle apart.
The hclk side raises no request for 8 hclk cycles after ``hresetn`` is
released or a request is withdrawn, so that a stale acknowledge of an earlier
access cannot complete the next one. It loads the address, write flag and
write data for the core only while no request is raised and no hold-off runs,
because the core can still serve a request that a reset or a withdrawal has
lowered. No access is therefore lost, repeated or invented when one side is
reset alone.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 40

   * - Signal
     - From
     - To
     - Scheme
   * - Register request ``reg_req``
     - hclk
     - clk
     - Two-flop synchroniser
   * - Address, write flag and write data
     - hclk
     - clk
     - Loaded before the request rises, held while it is high and during the
       hold-off
   * - Register acknowledge ``reg_ack``
     - clk
     - hclk
     - Two-flop synchroniser
   * - Read data and error flag
     - clk
     - hclk
     - Held stable while the acknowledge is high
   * - Core status ``core_busy``
     - clk
     - hclk
     - Two-flop synchroniser
   * - ``mbist_mode`` and ``mbist_start``
     - tck
     - clk
     - Two-flop synchronisers, outside the core reset
   * - MBIST done
     - clk
     - tck
     - Two-flop synchroniser
   * - MBIST fail flags
     - clk
     - tck
     - Qualified by the synchronised done. Only a start changes them, and a
       start needs a TAP update that cleared done at least four tck cycles
       before
   * - Release of ``rst_n``
     - none
     - clk
     - Reset synchroniser

Each crossing path is constrained to a maximum delay of one period of the
faster clock, which is clk in every mode, measured without clock latency, and
has no hold check. In functional mode the bound is 1,176 ps at 850 MHz and
1,000 ps at 1 GHz.


Clock gating
============

Registers that keep their value for many cycles are clocked through clock
gates (``dcs_clock_gate``). A gate passes a rising edge of clk only when its
enable is high in the cycle before that edge. Each enable covers every cycle
in which a register behind the gate can change, and it includes the reset
wherever the registers have one, so a closed gate never drops a change and the
registers hold exactly the value that they would hold on the free clock. The
one exception is the MBIST compare data, whose value is read only in a compare
cycle (see below).

The enables are taken from registers or from one reduction of the gated
registers themselves. A gate is timed against the clock at its own input, which
comes earlier than the clock of the flops behind it, and two results resolve
late in the cycle on the paths that limit the clock: the take of a bank's
candidate, which waits for the tail bank from the context read, and the pick
of the scheduler, which waits for the 16-group search. An enable therefore
stands in for either of them with the earlier condition that the take or the
pick needs: a descriptor write for the take, and a request in the group for
the pick. A gate then opens in a few cycles where its registers keep their
value, and never misses one where they change.

Every enable term comes from a register. The drains come from the link write
queues' ``drained`` registers, the releases from the dequeue side's
``releasing`` and ``finish_*`` registers, the descriptor write from the enqueue
stage register, the events from the ingress, enqueue and framer registers, and
a served request from the synchronised request and the ``armed`` flop. The
request of a scheduler group is the OR of ready and not in flight over its 16
slots, before any masking by the rotation point, so it covers a pick in either
half of the search. The MBIST start detector is 0 whenever MBIST mode is low,
so it keeps its value behind the mode gate. The enables are reported as a path
class of their own (``make path-classes``, class ``gate_enable``).

.. list-table::
   :header-rows: 1
   :widths: 17 13 8 8 27 27

   * - Registers
     - Grain
     - Gates
     - Flops
     - Enable
     - Why the value holds while the gate is closed
   * - Linked bitmap (``u_dequeue.g_linked``)
     - 16 buffers of a bank
     - 64
     - 1,024
     - Reset, a drain into the word (``drain``, ``drain_index``), or a
       descriptor write while the bank's candidate lies in the word
     - A bit is set only by a drain and cleared only by the take of the
       bank's candidate, and a take needs a write and a candidate
   * - Free bitmaps (``u_alloc.g_bank``)
     - 16 buffers of a bank
     - 64
     - 1,024
     - Reset, a release into the word (``free_valid``, ``free_buffer``), or
       the word that holds the bank's lowest free buffer while a write is
       valid or the candidate is empty
     - A bit is set only by a release and cleared only when the candidate is
       loaded from it. The candidate is the lowest free buffer, and it is
       loaded only on a take, which needs a write, or while it is empty
   * - Ready and in-flight bits (``u_scheduler.g_slot``)
     - 16 slots
     - 16
     - 512
     - Reset, a drain or a release into the group, or a request in the group
       while picks are enabled
     - A ready bit is set by a drain or a ready release and cleared by a pick.
       An in-flight bit is set by a pick and cleared by a release. A pick
       takes a requesting slot and only while picks are enabled
   * - Upper 24 bits of each event counter (``u_regs.g_counter``)
     - one counter
     - 4
     - 96
     - Reset, a counter clear, or an event while the low byte is all ones
     - The upper bits change only on a clear or on a carry out of the low
       byte
   * - Read data and error flag (``u_regs``)
     - all
     - 1
     - 33
     - A served request
     - They are loaded only when a request is served
   * - Control and scratch registers (``u_regs``)
     - all
     - 1
     - 34
     - Reset or an allowed write
     - They change only on a reset or a write
   * - MBIST sequencer, compare flags and results (``u_mbist``)
     - all
     - 1
     - 35
     - Reset, MBIST mode, or the first cycle after MBIST mode falls
     - Outside MBIST mode the sequencer and compare flags are held at their
       reset values, which they take on the first edge after the mode falls.
       The fail flags and the done flag change only with a start or a
       compare, which need MBIST mode
   * - MBIST compare data (``u_mbist``)
     - all
     - 1
     - 26
     - The test running, or a check pending
     - The read-data summaries and the expected value are read only in a
       compare cycle. A compare follows a check, which follows a running
       cycle, so each is loaded on the edge before it is read. Outside the
       test they keep stale values that no output reads. RAM-sequential
       patterns load ``check_big`` high to capture through them
   * - Link write queue entries (``u_link_queue*``)
     - one entry
     - 28
     - 1,232
     - A push into the entry
     - An entry is written only by a push
   * - Fetched context, beat, enqueue stage, framer holding and ingress
       skid entries
     - one register
     - 15
     - 1,898
     - The register's load condition
     - The register has no other load

The counter's low byte stays on the free clock, because it changes with
almost every event. The allocator's candidates, free counts and the
scheduler's winner register stay on the free clock too, because they load on
most cycles of a busy workload or on the late take and pick themselves.

Every gate takes ``scan_en`` on its test enable, so shift reaches every flop.
In capture the gates follow their functional enables. Each gate is placed
near the flops that it drives, and the clock tree builds a subtree below each
gate, so the buffers and wires below a closed gate stop too.


Test
====

Every flop on clk and hclk is a scan flop, including the pass-through stages
and the synchronisers. The TAP with its data registers and the first two flops
of the core reset synchroniser are not scanned, because they hold the test
setup and the reset state during scan. Sixteen chains run from
``scan_in[15:0]`` to ``scan_out[15:0]`` and hold the 7,733 scan flops, 479 to
488 flops each, within the ten flops of balance allowed. They are stitched in
placement order after global placement, and ordered again once the clock tree
is built. Each chain then takes a strip of the core that reaches from the south
edge to the north edge, and its ``scan_in`` and ``scan_out`` stand on the south
edge below it. The order follows the placement and counts for each link what
the stitch measure below counts, with a cost for a link that hold repair would
pad: one whose capturing clock arrives more than 6 ps after the launching clock
at FF, with the derate on the part of the tree the two flops do not share. A
link within one leaf of the tree needs no padding. The 86 hclk flops sit
inside chain 1 between two negative-level lockup latches (``DLLx1_ASAP7_75t_R``),
one where the chain enters hclk and one where it returns to clk. Each chain
therefore starts and ends on a clk flop, and the scan ports are timed against
clk alone.
ASAP7's scan flops (SDFH) have only a QN output, so each flop inverts the bit
that it passes on, and the shift simulation expects that.

The stitch wire is measured link by link, from each chain pin (``SI``, a
lockup latch's ``D`` or a ``scan_out`` port) back through every buffer that
serves that link alone. Those nets count their whole route. Most ``QN`` nets
also feed logic, and on such a net the link counts the distance from its pin to
the nearest other pin of the net, because that bounds the wire that the chain
adds to the net's tree, while the rest of the tree serves the logic.
``make check-targets`` gives the share of the routed signal wire and of a
global route of the database after global routing, and splits it by link
class. Because a link that follows the design's own connections costs only the
distance from ``SI`` to a pin already on the net, the stitch is not bounded by
the distance between neighbouring flops. By this measure it is 2.85% routed
and 2.97% at global route in run 49, against 3%.

The TAP's SCAN_CTRL register drives ``scan_mode`` and its MBIST register drives
``mbist_mode``, each through a ``dcs_test_buf``. ``scan_mode`` bypasses the core
reset synchroniser. While ``mbist_mode`` is set in the clk domain, the queue
manager is held as in a core reset, and the initialisation pass runs when it
falls. The clock gates take ``scan_en`` on their test enable, and the SRAM
wrappers force the macro enables low while ``scan_en`` is high, so a shift
cannot write a macro.

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 12 28

   * - Mode
     - Purpose
     - scan_mode
     - mbist_mode
     - scan_en
   * - func
     - Normal operation
     - 0
     - 0
     - 0
   * - shift
     - Loading and unloading the chains at 100 MHz
     - 1
     - 0
     - 1, timed
   * - capture
     - At-speed capture on the core clock to screen delay defects
     - 1
     - 0
     - 0
   * - mbist
     - Memory test on the core clock
     - 0
     - 1
     - 0

MBIST runs March C- on all twelve macros at once over 256 addresses. The
context tables take part only at addresses below 128. March C- has ten
operations per address (w0, then r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down,
and r0), and each single-port operation takes one cycle. The table below
derives the time from the start command to a read result.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - tck cycles
     - clk cycles
   * - March C-, 10 x 256 operations
     -
     - 2,560
   * - Start synchroniser, compare stages and done flag
     -
     - 5
   * - Done crossing into tck
     - 2
     - 34
   * - One 16-bit data register scan from Run-Test/Idle to read the result
     - 21
     - 357
   * - Total
     -
     - 2,956

The clk cycles of the table are those of 850 MHz. At 1 GHz the done crossing
takes 40 clk cycles and the scan 420, for a total of 3,025. The run sets done
on the 2,565th rising clk edge after the update that starts it, and 2,560 of
those cycles are March operations. With its read-back it stays below the 5,000 cycles allowed
at both grades, with room for about five more polls of the result at
850 MHz.


Floorplan and clocking
======================

Outline
-------

The core is a rectangle 1.2 times as wide as it is high, sized so that cells
and macros fill 53% of it at the first placement. The macros count by their
outlines, which is the room they take in the floorplan.

The outline was fixed when the RTL of release 1.1 was frozen at commit
``65aa621``, and every later layout keeps it, the 1 GHz grade included:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width x height (um)
     - Area (um²)
   * - Die
     - 178.146 x 149.040
     - 26,551
   * - Core
     - 173.826 x 144.720
     - 25,156

The outline comes from a target utilisation of 53%, which the first placement
met at 53.6%. The routed design of run 48 fills 55.2% of the core. A later
change to the RTL needs a reason from a report, a review or a failing test,
and keeps this outline.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 10 24

   * - Macro
     - Size (um)
     - Area (um²)
     - Count
     - Total (um²)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404.5
     - 4
     - 5,617.9
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - 4
     - 1,404.5
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
     - 4
     - 1,123.6
   * - All macros
     -
     -
     - 12
     - 8,146.0

The first placement holds more cell area than the synthesised netlist, because
the flow adds scan twins, port buffers and tap cells before it. These are
counted with the cells of the synthesis at 256 slots.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um²)
   * - Synthesised cells
     - 4,361.5
   * - Scan twins, 7,732 flops x 0.0729 um²
     - 563.7
   * - Port buffers, 1,922 cells
     - 140.2
   * - Tap cells, 4,306 cells
     - 125.6
   * - Macros
     - 8,146.0
   * - Sum
     - 13,337.0

The core therefore needs 13,337 / 0.53 = 25,164 um². With a width of 1.2 times
the height H, 1.2 H² = 25,164 um² gives H = 144.8 um and a width of 173.8 um.
Snapped to sites and rows, the core is 173.83 um by 144.72 um (25,156 um²).
With a margin of 2.16 um on each side, the die is 178.15 um by 149.04 um
(26,551 um²). The first placement fills 53.6% of the core. Outside the macros
the 5,191 um² of cells fill about 31% of the remaining 17,010 um².

Regions
-------

Data flows from west to east, and the pass-through crosses it from north to
south. Each region is sized from the synthesised cell area of its logic so
that cells fill at most 65% of its free rows at the first placement. The x
ranges below are measured from the west edge of the core.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Region
     - x (um)
     - Contents
   * - Ingress band
     - 0 to 14
     - Skid buffers and arbiter, with the initiator pins
   * - Pass-through channel
     - 14 to 36
     - Stage 1 in the upper third and stage 2 in the lower third, in soft
       regions that also take their port and clock buffers
   * - Enqueue column
     - 36 to 68
     - Enqueue pipeline, allocator and free bitmaps, linked bitmap,
       scheduler and ready bitmap, with the enqueue context tables at its
       south end
   * - Macro field
     - 68 to 173.8
     - Descriptor banks along the north edge, link banks and dequeue context
       tables along the south edge round the pointer-chase logic
   * - Egress
     - south-east
     - Framer and its output queue, below the descriptor banks
   * - South strip
     - south edge
     - AHB slave, registers, TAP and MBIST controller

The pass-through channel is 22 um wide, little more than the span of its pins,
to give the enqueue column room. The cut through the channel carries only the
arbiter's output (about 160 bits) from west to east.

Macro placement
---------------

The descriptor banks stand along the north edge in two facing pairs. The banks
of a pair face each other with their pins across a channel of 18.5 um, the two
pairs abut back to back, and the east bank sits flush with the core edge. Four
banks of 16.72 um and two channels of 18.5 um take about 104 um, and the
descriptor banks start at about x = 70 um. Along the south edge, from
the east, stand dequeue context 1 flush with the edge, link banks 3 and 2,
link banks 1 and 0, and dequeue context 0, each pair facing one channel and
the pairs back to back. The two enqueue context tables are stacked at the
south end of the enqueue column against the pass-through channel, with their
pins facing east into the column. The macros are placed R0 or MY with their
pins facing the logic, and each keeps a halo of about 2 um.

A row beside a macro that is shorter than 14 um gets no tap cell. A channel
between macros must therefore be at least 14 um plus two halos of 2 um, which is
18 um, or it is blocked. A macro sits flush with the core edge wherever the row
beside it would be too short.

The plan expected about five hold buffers on each of the 1,040 macro inputs
that carry signals. With each macro on a clock buffer of its own two levels
above the register leaves (section Clocking), the routed layout of run 31 had
90 on macro inputs. Of its 3,752 hold buffers (237.4 um², 4.27% of the cell
area, against the limit of 8%), 1,511 were on the pass-through inputs and 1,230
on the other input ports, whose minimum input delay is 0 ps after the mean
clock arrival; 772 were on scan links between clock leaves, where the chain
order trades padding for stitch wire (section Test). The Runs document (Hold
buffers by endpoint) gives the count by class. The layout of run 48, repaired
at 1 GHz, has 3,133 hold buffers (203.8 um², 3.63% of the cell area). Its
clock gates raised the tree's latency by about 5 ps, which the pass-through
and port inputs pay in hold buffers (Runs document, Power recovery).

Pins
----

Initiator pins are on the west edge and egress pins on the east edge below the
descriptor banks, both on M4 and M6. ``dma_in`` enters on the north edge and
``dma_out`` leaves on the south edge, on M3, M5 and M7 within the span of the
pass-through channel. The AHB-Lite, TAP, scan, clock and reset pins are on the
south edge on M5 and M7. At one pin on every other track of M3, M5 and M7
(pitches of 36, 48 and 64 nm), an edge takes 32.1 pass-through pins per um,
and the 576 pins of each side need 17.9 um. With 5% added they span 18.8 um,
centred in the channel at x = 15.6 to 34.4 um of the core (17.7 to 36.6 um
from the west edge of the die). The pin map is given in the Limmat-DCS
integration notes.

Power grid
----------

The grid has rails on M1 and M2, stripes on M5 to M7, straps on M5 over the
macros, and straps on M8 and M9 under the bumps. Signals stay on M1 to M7. The
bumps form a 50 um checkerboard of VDD and VSS centred on the die, with VDD at
the lower left, so each rail has a bump every 70.7 um on the diagonals. Each
pad is 16 um wide, and each bump feeds its rail at points every 4 um along the
M9 straps of that rail under its pad. The IR analysis uses this map, and the
sign-off sources are generated from it.

The requirement allows a static drop of 3% per rail at 1.25 times the sustained
workload. Static drop is linear in current, so the limit at the workload itself
is 3% / 1.25 = 2.4%, at both speed grades. The macros alone were planned at
4 x 4 + 4 x 1.5 + 4 x 2.5 = 32 mW at 850 MHz, which is 1.21 W/mm² over the
26,551 um² of the die. In the checkerboard each VDD bump serves 5,000 um²,
which carries 6.0 mW of macro power before the cells and clocks add their
share. At 1 GHz the macros' 37.6 mW give 1.42 W/mm² and 7.1 mW a bump. For
this reason the M8 and M9 straps are wide and dense, and IR drop is first run
on the floorplan grid with estimated currents.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rail
     - Worst drop
     - At 1.25 times
     - Limit at the workload
   * - VDD
     - 1.25%
     - 1.56%
     - 2.4%
   * - VSS
     - 1.00%
     - 1.25%
     - 2.4%

These figures come from the placed design on the floorplan grid at 850 MHz,
before the clock tree, with the currents of the power estimate in the Limmat-DCS
integration notes (section Power). They are estimates, because they rest on
the macros' power figures and on an assumed activity of the cells.

On the routed grid of the layout of run 48, sign-off (run 49) gives the drop
below at the workload of each grade, worst at dequeue context table 1 near the
south edge on both rails.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 850 MHz
     - 1 GHz
     - Limit
   * - VDD worst drop
     - 1.83% (12.8 mV)
     - 2.14% (15.0 mV)
     - 2.4%
   * - VSS worst drop
     - 1.44% (10.1 mV)
     - 1.69% (11.8 mV)
     - 2.4%
   * - Power at the workload
     - 82.4 mW
     - 96.6 mW
     -

The power includes the macros' power from the kit's Liberty and the estimates
above, which sign-off adds on top (section Memories). These figures are
estimates too, for the same reasons, and they count each macro's power twice.

Spare cells
-----------

Spare cells let a late change of logic be taken by a metal-only ECO, which
keeps the base layers. The flow places 49 spare groups after the power grid
and before global placement. Each group is one row of twelve RVT cells,
5.40 um wide, whose inputs share a tie-low net of the group and whose outputs
are open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Cell
   * - Tie
     - TIELOx1, driving every input of the group
   * - Inverting and buffer
     - INVx1, BUFx2
   * - AND, NAND, NOR
     - AND2x2, NAND2x1, NOR2x1, NAND3x1, NOR3x1
   * - AND-OR-invert, OR-AND-invert
     - AOI22x1, OAI22x1
   * - 2:1 multiplexer
     - AO22x1 with the group's inverter on the select, because the kit's
       library has no multiplexer cell
   * - Flop
     - DFFHQNx1, clock and data tied low

The groups stand on a staggered grid with a pitch of 24 um over the core less
the macros and a clearance of 2 um around them, each at the free sites nearest
its grid point. Seven of the 56 grid points fall inside that clearance and are
left out, so no point of the standard-cell area lies more than 22.1 um
(Manhattan) from a group. The 49 groups hold 588 cells and 71.4 um², 1.41% of
the other cells' area at the floorplan. The cells are fixed and marked
do-not-touch, so placement, repair and the clock tree neither move, resize
nor remove them. Their flops are clocked by nothing, which keeps them off the
clock tree. An ECO that uses one must join its clock pin to a leaf net of the
tree, and then changes the tree. The spare flops are not scan flops and are in
no chain. No ECO uses the spares of release 2.1, whose routed layout is the
base of the next metal-only ECO (Limmat-DCS integration notes, section ECOs).

Clocking
--------

The clock and reset pins enter on the south edge. The clock tree of clk is
built after placement against the 1 GHz period, and the pass-through stages
take their clock buffers inside their soft regions. Clock gates
(``dcs_clock_gate``) sit on the wide registers that load under an enable and
on the register groups that hold their value in most cycles (section Clock
gating). The placer puts each gate next to its flops, and the tree builder
balances the whole tree through the gates with a subtree below each. Sign-off
measures the skew at the port registers.


Compact outline
===============

The sign-off level ``limmat_dcs_compact`` is a derivative of release 2.1 in a
smaller outline, for a floorplan with less room for the coalescer. It keeps
the RTL (``DEST_SLOTS`` = 256, the twelve macros, the 195 clock gates, 16 scan
chains, MBIST and the TAP), the synthesised netlist of release 2.1, the
constraints and port budgets of 850 MHz, the four modes and both corners, the
edge of each interface (initiator ports west, egress east, the pass-through
from north to south, AHB-Lite, TAP and scan south), signals on M1 to M7 and
power on M8 and M9 from bumps at a 50 um pitch. The flow is the one of the
released outline, with the same repair target of 1,000 ps, so that the two
layouts differ only in the outline and what follows from it. The derivative is
signed off at 850 MHz only. The released outline (levels ``limmat_dcs`` and
``limmat_dcs_1ghz``) stays as it is.

One flow serves both outlines. ``make OUTLINE=compact`` builds the derivative
into ``build/flow/limmat_dcs_compact``, and ``flow/outline_full.mk`` and
``flow/outline_compact.mk`` hold the settings that differ. The floorplan,
macro, pin, region, grid, spare and scan-port scripts find the core, the
macros and the ports by query, and the compact arrangement is a named
arrangement (``courts``) beside the released one (``rows``) in the same macro
script.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Setting
     - Released outline
     - Compact outline
   * - Core (um)
     - 173.826 x 144.720
     - 156.870 x 130.680
   * - Macro arrangement
     - ``rows``
     - ``courts``
   * - Pass-through channel (um from the core's west edge)
     - 14 to 36
     - 0 to 20
   * - Ingress
     - West of the channel, no region
     - In the channel between the stages, in a region
   * - Enqueue column region
     - Enqueue pipeline, allocator and scheduler
     - None
   * - Port buffers moved to their pins
     - Pass-through
     - Pass-through and initiators
   * - South pins
     - Each group takes a whole free stretch
     - Groups share the stretches outside the channel and the column
   * - Egress pins
     - M4 and M6, the widest free stretch of the east edge
     - M6, in front of link bank 3
   * - Spare pitch
     - 24 um
     - 18 um
   * - M6 and M7 held back at global route
     - 15%
     - 5%
   * - M5 held back at global route
     - 25%, the platform's
     - 15%
   * - M9 bump straps
     - 1.6 um
     - 2.0 um

Outline from the count
----------------------

The core is a rectangle 1.2 times as wide as it is high, sized so that the
first placement fills at least 65% of it by the count of section Floorplan and
clocking (synthesised cells, scan twins, port buffers, tap cells and macros).
The count is taken from the netlist of release 2.1. The tap cells were
estimated at about 4,300 in the plan; the built floorplan holds 3,871.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um²)
   * - Synthesised cells, netlist of release 2.1 (195 clock gates included)
     - 4,374.0
   * - Scan twins, 7,733 flops x 0.0729 um²
     - 563.7
   * - Port buffers, 1,922 cells x 0.0729 um²
     - 140.1
   * - Tap cells, 3,871 x 0.0292 um²
     - 112.9
   * - Macros
     - 8,146.0
   * - Sum
     - 13,336.7

The plan's sum with the tap estimate, 13,349 um², gives a core of
13,349 / 0.65 = 20,537 um². With a width of 1.2 times the height H,
1.2 H² = 20,537 um² gives H = 130.8 um and a width of 157.0 um. Snapped down
to whole rows (0.27 um) and sites (0.054 um), the core is 156.870 um (2,905
sites) by 130.680 um (484 rows), 20,500 um², which the count with the built
taps fills to 65.06%. With the margin of 2.16 um on each side, the die is
161.190 um by 135.000 um, 21,761 um², against 26,551 um² for the released
outline (18.0% less) and the goal of at most 21,800 um². The first placement
measures 66.3% (``make check-floorplan OUTLINE=compact``, which also counts
the spare cells and the repair of global placement). Outside the macros the
cells fill about 45% of the free rows, against 31% in the released outline.

Macro arrangement
-----------------

The core is 130.68 um high. A descriptor bank (84.0 um) above a link bank
(42.0 um) with their halos leaves 0.68 um, and above a context table
(33.6 um) 9.1 um, so the released arrangement, a north row of descriptor banks
over a middle channel of 18.7 um and a south row of link banks and dequeue
contexts, does not fit: no channel of rows can run between a descriptor bank
and a macro below it. The compact arrangement (``courts``) turns the middle
channel into the two channels of the descriptor pairs, which run the full
height of the core:

* The descriptor banks stand along the north edge as in the released
  outline: two facing pairs with a channel of 18.8 um each (courts A and B),
  backs abutted in the middle and bank 3 flush with the east edge.
* Each link bank stands directly below a descriptor bank, halo against halo,
  its pins facing the lower part of a court: link banks 0 and 1 face court A,
  link banks 2 and 3 court B. Link banks 1 and 2 stand back to back below the
  abutted backs of descriptor banks 1 and 2, and link bank 3 is flush with
  the east edge. The halves of descriptor banks 1, 2 and 3 that hold no link
  bank widen the lower courts to 23.2 um (A) and 31.5 um (B) of rows.
* The pointer chase, the linked bitmap, the link write queues and the framer
  take the courts: the chase between the four link banks, whose pins lie
  within 79 um of each other (71 um in the released outline), and the framer
  in the lower part of court B, next to the egress pins.
* Dequeue context 0 stands below the west half of descriptor bank 0, facing
  west. The enqueue contexts and dequeue context 1 are stacked at the south
  end of the enqueue column against the pass-through channel, facing east.
  The scheduler's pick addresses both dequeue contexts across the column, and
  the enqueue forwarding loop keeps the enqueue contexts where they were
  relative to the column. The plan first put dequeue context 1 in the
  column's north-east corner; in the stack the two dequeue contexts' pins lie
  about 70 um apart instead of 105 um, and the wires from the column to
  court A cross 8.36 um less macro at the north (run 56).

Macros are placed R0 or MY, each with a halo of 2 um, and every row beside a
macro is at least 14 um long (shortest 14.8 um), so that it gets tap cells.
The positions below are those of the built floorplan, in um from the
south-west corner of the core (the die adds 2.16 um).

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Macro
     - Orient
     - x (um)
     - y (um)
   * - Descriptor banks 0, 1, 2, 3
     - MY, R0, MY, R0
     - 52.26, 87.81, 104.53, 140.09 (16.72 wide)
     - 46.66 to 130.66
   * - Link banks 0, 1, 2, 3
     - MY, R0, MY, R0
     - 60.57, 96.13, 104.49, 148.49 (8.36 wide)
     - 0 to 42.0
   * - Dequeue context 0
     - R0
     - 52.21
     - 0 to 33.6
   * - Enqueue contexts 0, 1 and dequeue context 1
     - MY
     - 21.98
     - 0, 33.6 and 67.2, 33.6 high each

Channel, regions and courts
---------------------------

The pass-through channel lies on the west edge of the core (x = 0 to 20 um),
and the ingress takes the middle of it. The pass-through has no logical link
to the coalescer, so at the edge no wire of the coalescer crosses it but the
initiator ports, which enter from the west edge into the ingress between the
two stages. The channel is 20 um wide, the 18.8 um span of its pins plus
1.2 um, two less than in the released outline, to give the column room. Its
regions are sized from their cells. Global placement keeps every cell that
belongs to no region out of the regions, so the initiator port buffers are
moved to their pins after it, as the pass-through's are.

The enqueue column (x = 20 to 50.3 um) has no region in the compact outline.
With one, the channel's and the column's regions covered the whole west of the
core, and the repair buffers of global placement, the macros' test logic, the
AHB slave and the glue of the west were placed in court A: 1,367 nets crossed
descriptor bank 0, on M6 alone over the macro, and global route overflowed
(runs 52 to 57). Without it about 500 nets cross, part of the allocator
spreads from the column into both courts, and global route has no overflow
(runs 58 and 62).

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Region
     - x (um)
     - y (um)
     - Contents and fill at the first placement
   * - Pass stage 1
     - 0 to 20
     - 95.0 to 130.7
     - 576 flops, 210 um² in 712 um², 0.29
   * - Ingress
     - 0 to 20
     - 35.6 to 95.0
     - ``u_ingress``, 573 um² in 1,184 um², 0.48
   * - Pass stage 2
     - 0 to 20
     - 0 to 35.6
     - 576 flops, 210 um² in 710 um², 0.30

The courts need M6 over the macros more than the released layout: it is the
only horizontal layer above the macros' obstructions (M1 to M4), and every
wire between the column and the courts crosses descriptor bank 0 on it. The
global router holds M6 and M7 back by 5% instead of 15%; at 15% the same
placement left 10 tracks of overflow (run 61). The channel's vertical
layers are full between the stages, where the initiator ports enter: global
route puts about twice as much wire on M3 as on M5 there, and with the
platform's quarter held back on M5 the routes after repair left 1 or 2 tracks
of overflow in the channel and at the entrance of court B. M5 reaches no cell
pin, so the compact outline holds it back by 15%, and the global-route stage
of both outlines ends with a full route of the repaired netlist (runs 70 to
77).

Pins
----

Each layer takes one pin on every other track. On the west and east edges M4
and M6 (pitches 48 and 64 nm) give 18.2 pins per um, M6 alone 7.8; on the
north and south edges M3, M5 and M7 (36, 48 and 64 nm) give 32.1, and M5 and
M7 alone 18.2. Die coordinates:

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Pins
     - Count
     - Edge
     - Layers
     - Span (um from the die's corner)
   * - ``init0`` to ``init3``
     - 520
     - West
     - M4, M6
     - y = 37.80 to 97.20, the ingress, a quarter for each port with
       ``init0`` the northern one; 28.5 um needed
   * - ``dma_in``
     - 576
     - North
     - M3, M5, M7
     - x = 2.74 to 21.58, centred in the channel, bit i above bit i of
       ``dma_out``
   * - ``dma_out``
     - 576
     - South
     - M3, M5, M7
     - The same span as ``dma_in``
   * - ``egr_*``
     - 260
     - East
     - M6
     - y = 2.16 to 44.16, in front of link bank 3, over which they are routed
       on M6 into court B: the east edge is lined with macros from top to
       bottom; 33.3 um needed
   * - AHB-Lite, TAP, resets
     - 94
     - South
     - M5, M7
     - x = 73.09 to 83.40, the lower part of court A
   * - ``scan_*``
     - 32
     - South
     - M5, M7
     - Placed at the chain ends after the clock tree (section Test)
   * - ``clk``
     - 1
     - South
     - M5, M7
     - x = 91.65 to 93.65, the free stretch nearest the middle of the edge

Power grid, bumps and IR drop
-----------------------------

The grid script is the one of the released outline; its stripes are laid from
the core's origin by pitch and offset, and the M8 and M9 straps keep their
6 um pitch. The M9 straps are 2.0 um wide instead of 1.6 um, the widest that
the deck's 1 um spacing allows between the alternating straps, because the
compact outline's VSS bumps each feed a third more current. The bumps keep the 50 um checkerboard centred on the die with VDD
at the lower left. Over 161.19 um by 135.0 um, with 16 um pads inside the
die, that is three columns (x = 30.6, 80.6, 130.6 um) by three rows (y = 17.5,
67.5, 117.5 um): five VDD bumps and four VSS bumps, against six of each in the
released outline. ``signoff/limmat_dcs_compact.sources.toml`` holds their feed
points (``make bump-sources OUTLINE=compact``).

At the workload of 850 MHz the released layout takes 82.4 mW, 117.7 mA per
rail at 0.7 V. The compact layout draws about the same current through fewer
bumps: 23.5 mA a VDD bump (1.2 times the released 19.6 mA) and 29.4 mA a VSS
bump (1.5 times). The released drop rose by a factor of 1.45 from the placed
estimate to sign-off, so the placed estimate is read against
2.4% / 1.45 = 1.65%. On the placed compact design ``make ir OUTLINE=compact``
gives 1.54% on VDD and 1.52% on VSS, worst at the enqueue contexts on VSS.
Sign-off on the routed grid found VSS at 2.42% with 1.6 um M9 straps, worst at
enqueue context 0 in the south-west corner, 50 to 55 um from the nearest VSS
bumps (run 63). With 2.0 um M9 straps it gives 1.58% on VDD and 2.19% on VSS (run 67). Wider M8 straps as
well changed the placement, and the global route overflowed (run 64).

Spare cells
-----------

The spare groups are the same twelve cells, on the same staggered grid, found
by query over the core less the macros and their clearance. The free
standard-cell area is 10,384 um² against 15,024 um², so the grid's pitch goes
from 24 to 18 um: 61 groups, 88.9 um², 1.76% of the other cells' area at the
floorplan, with no point of the standard-cell area more than 18.5 um from a
group.

Clock tree
----------

The clock pin is on the south edge, near its middle. The tree is built as in
the released outline: LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``), a skew
bound of 30 ps, each macro's clock pin on a buffer of its own two levels above
the register leaves, the pass-through stages' clock buffers inside their
regions, and a subtree below each of the 195 clock gates.

Known risks of the compact arrangement
--------------------------------------

* The scheduler's pick and the allocator's candidates: the scheduler stays in
  the column, and part of the allocator spreads into the courts.
* The descriptor read through its 4:1 multiplexer: banks 0 and 1 face court A
  and banks 2 and 3 court B, 52 um apart, as in the released outline; the
  framer moves from the east end of the middle channel to the lower part of
  court B.
* The enqueue forwarding loop keeps the enqueue contexts where they were
  relative to the column.
* The 576-bit crossing: stage 1 to stage 2 is about 95 um of vertical wire in
  a channel with 9% fewer tracks, through the ingress.
* The dequeue contexts' read data meet in one 2:1 multiplexer ahead of the
  anchor, count and connect registers, about 70 um apart.

``make check-floorplan OUTLINE=compact`` checks the compact floorplan as it
checks the released one, with the outline's own utilisation rule (65% to 70%
on the globally placed design) and pin layers.


Timing
======

The block is specified at 850 MHz and has a second speed grade of 1.0 GHz.
The two grades share the RTL, the layout and every figure counted in cycles.
They differ only in the period of clk and in the three core-clock port
budgets, which keep their share of the period (Limmat-DCS integration notes,
section Port timing). Synthesis, placement, the clock tree and repair all work
to the 1,000 ps period of the faster grade, and the one routed layout is
signed off at both grades.

The paths that limit the clock are these loops:

* the one-cycle pick from the 256-bit ready bitmap to a registered winner
  (two levels, 16 groups of 16), which feeds back through the bit clear into
  the next pick,
* the pointer chase from a link bank output through the 4:1 multiplexer to the
  link bank address,
* the descriptor read through its 4:1 multiplexer into the framer, and
* the enqueue tail forwarding.

The macros' clock-to-output time is 218 ps in their Liberty, and timing adds 10%
for the typical-only view, which gives 240 ps of the 1,176 ps period, or of
1,000 ps at 1 GHz. Each loop is reworked in the RTL until its slow-corner slack
after placement, with scan, clock gates, OCV and uncertainty, is within 5% of
the period (59 ps at 850 MHz, 50 ps at 1 GHz).

``make path-classes`` reports the setup slack at the slow corner by class of
path at one stage of the layout (``PATH_STAGE`` set to ``3_place``, ``4_cts``
or ``6_final``). The classes are the descriptor read through its 4:1
multiplexer, the context tables into the allocator, the scheduler's pick and
bit clear, the enqueue forwarding loop, the ports, the pass-through, MBIST and
the TAP, and the clock-gate enables form a class of their own. With synthesis
and repair aimed at 1,000 ps, no class failed at placement, after the clock
tree or after routing in run 42, so no RTL change was made for the 1 GHz grade
and the microarchitecture is the same at both. The clock gating of release 2.1
left every class passing. The flow's final report of its routed layout
(run 48) at 1 GHz gives +74.7 ps of setup slack at SS, to the allocator's free
count ``u_alloc.other_free[2][9]``, and +11.4 ps of hold slack at FF.
Sign-off (run 49) gives a worst setup slack at SS of +189.3 ps at 850 MHz,
from ``egr_ready`` to ``u_framer.holding``, and +78.9 ps at 1 GHz, from the
read data of ``u_ctx_enq0`` to ``u_alloc.other_free[0][9]``, in the
functional, capture and MBIST modes alike. The worst hold slack at FF is
+11.5 ps at both grades, from ``init3_data[52]`` to its ingress skid entry.

SLVT cells may make up at most 28% of the instances. The flow sets no lower cap
of its own. Synthesis prices SLVT cells high, and repair swaps a cell's
threshold only on a path that is short of the 20 ps setup margin, which leaves
3.3% SLVT cells (1,249) in run 48. ``make check-targets`` holds the layout to
28%.


Size
====

The design was synthesised at both ends of the range allowed for
``DEST_SLOTS``, with the same RTL and the layout constraints of 850 MHz at the
slow corner. Areas are those of the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 256 slots
     - 128 slots
     - Difference
   * - Cells, macros included
     - 30,407
     - 27,951
     - 2,456 (8.1%)
   * - Registers
     - 7,784
     - 7,512
     - 272
   * - Standard-cell area
     - 4,361.5 um²
     - 4,071.8 um²
     - 289.7 um² (6.6%)

Only the ready bitmap, the in-flight mask, the pick and their counters scale
with the slot count. 128 slots save 8.1% of the cells and no macro area, and
``DEST_SLOTS`` therefore stays at 256. The block has about 30,000 cells after
synthesis rather than the 48,000 first estimated, because the logic between
the registers is lighter than the estimate: sign-off counted 30,395 cells in the
synthesised netlist of run 25, and the routed layout of run 48 has 38,376
cells without taps and fill (``make check-targets``). The register count is close to the
7,500 planned. The sign-off limits keep their ceiling of 96,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Registers at 256 slots
     - Flops
     - Main contents
   * - Pass-through stages
     - 1,152
     - 2 x 576
   * - Ingress
     - 1,259
     - Skid buffers, 4 ports x 2 entries x 128 bits
   * - Allocator
     - 1,114
     - Free bitmaps, 4 x 256
   * - Dequeue
     - 1,299
     - Linked bitmap, 4 x 256
   * - Scheduler
     - 569
     - Ready bitmap and in-flight mask, 2 x 256
   * - Other units
     - 2,391
     - Link write queues (4 x 7 entries of 44 bits), framer, enqueue,
       registers, AHB slave, MBIST and TAP
   * - Total
     - 7,784
     -
