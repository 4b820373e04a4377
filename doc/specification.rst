========================
Limmat-DCS specification
========================

Limmat-DCS is the dynamically connected send coalescer of the NIC's send path.
It collects 128-bit send descriptors from four initiator ports, keeps one FIFO
of descriptors for each destination slot, and sends them to the transport packet
builder in batches of up to 16, each behind a connect header. The NIC contains
two instances, one for each 400G port.

The block is one flat module, ``limmat_dcs``, built in ASAP7 for 850 MHz with
twelve SRAM macros and about 48,000 standard cells. It has no hardened
partition, so sign-off runs at a single level named ``limmat_dcs``. The block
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
     - One queue per link bank for link writes that lost to a read of the
       pointer chase
   * - Scheduler
     - ``dcs_scheduler``
     - clk
     - 256-bit ready bitmap, rotating one-cycle pick and in-flight mask
   * - Dequeue
     - ``dcs_dequeue``
     - clk
     - Reads the slot's anchor, follows the links, reads the descriptors,
       frees buffers and writes the context back
   * - Framer
     - ``dcs_framer``
     - clk
     - Header beat, one beat per descriptor, two-entry output skid buffer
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

At the sustained workload each descriptor bank is estimated at 4 mW, each link
bank at 1.5 mW and each context table at 2.5 mW. Figures derived from the
macro views is an estimate, because the views are abstract and their Liberty
is a typical view only.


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
free count returns to this figure whenever the block is empty.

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
     - The enqueue context of slot d is read. A descriptor whose slot is
       ``DEST_SLOTS`` or more is dropped here and goes no further.
   * - E2
     - This is the write cycle. The tail T comes from the context read, or is
       forwarded from the descriptor that was in E2 one cycle earlier if it had
       the same slot. Buffer B is taken from the free candidates. The
       descriptor is written into B, the link entry {B, initiator, sequence} of
       T is pushed into the link write queue of T's bank, the tail of d becomes
       B, linked[B] is cleared and B leaves the free bitmap.
   * - Drain
     - The queued link write reaches its bank at the earliest in the cycle
       after E2, in the first cycle in which the pointer chase does not read
       that bank (oldest first). On the edge that ends this cycle, linked[T]
       and ready[d] are set. A full queue takes no push, even if its oldest
       entry drains in the same cycle.

The tail forwarding in E2 is the only bypass, and it is needed because the
context read returns the old word when the same word is written on the same
edge. It is also the control loop that is hardest to time in the block.

B is chosen from four registered free candidates, one per bank. Each candidate
is loaded every cycle from the free bitmap less the buffer taken in that cycle,
so one buffer cannot be given twice, and a buffer freed in cycle c is a
candidate from cycle c + 2. B must not lie in the descriptor bank that the
dequeue side reads in the same cycle, which is known one cycle ahead and
registered. Among the other banks, a bank other than T's is preferred, so
consecutive buffers of one list lie in different banks whenever the allocator
has a choice.

Credits and link write queues
-----------------------------

A descriptor reaches its write cycle two cycles after the arbiter accepts it,
so ingress works on credits. The credit is registered, so it is decided one
cycle ahead. In the deciding cycle, let P be the number of descriptors that
have been accepted and whose write cycle has not ended. These are the
descriptors in E1 and E2 and the one being accepted, so P is at most three.
The arbiter may accept in the next cycle only if both of these hold:

* the free buffers outside the bank with the most free buffers number more
  than P, and
* each link write queue has more than P free entries.

Both counts are taken from the flops of the deciding cycle. The buffers freed in
that cycle are therefore not counted, and the buffer being taken in E2 still
counts as free, which is why E2 is part of P. The first rule gives each of the
P + 1 descriptors a legal buffer whichever bank the dequeue side reads in its
write cycle, because the buffers left after excluding any one bank are at least
those outside the fullest bank. The second rule leaves room when all P + 1 link
writes go to the same queue.

The worst-bank rule can pause ingress but cannot stop it for good. When the
block is empty, the free buffers outside the fullest bank number at least
1024 - ``DEST_SLOTS`` - 256, which is 512 at 256 slots, because one bank holds
at most 256 free buffers. Egress drains the block whenever it is ready, so the
rule is met again.

Each link write queue has six entries. Because P + 1 can be four, acceptance at
full rate needs four free entries in each queue and four free buffers outside
the fullest bank. The other two queue entries take link writes that wait for
their bank. Within a batch the chase reads a link bank at most every other
cycle, so a waiting queue drains at least one entry in two cycles. Random
traffic spreads the link writes over four queues, about one write per queue in
four cycles, which stays inside that margin. Traffic aimed at tails in one
bank, while a batch chases through the same bank, can fill a queue. Ingress
then pauses until the queue drains, and nothing is lost.

Dequeue
-------

Each dequeue stage can overlap the previous batch.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - P
     - The scheduler picks one slot from the ready slots that are not masked,
       rotating from the slot after the last pick. The winner is registered,
       its ready bit is cleared and its mask bit is set.
   * - D1
     - The dequeue context of the winner is read.
   * - D2
     - Anchor A arrives. If linked[A] is clear, the pick is empty, nothing is
       sent and the mask bit is cleared at the end of the cycle. Otherwise the
       header beat is formed and link[A] is read. D2 waits while the current
       batch reads a link bank in its D3, because the link banks take one read
       per cycle.
   * - D3
     - The link data gives the first descriptor X with its initiator and
       sequence number. link[X] is read speculatively, and linked[X] is
       registered in the same cycle. X's bank is registered as the descriptor
       bank to be read in D4. A is freed at the end of the cycle.
   * - D4
     - The descriptor of X is read. The linked bit registered in D3 decides.
       If it is set, the chase goes on from link[X], and X is freed at the end
       of the cycle. If it is clear, X is the last descriptor of the batch and
       becomes the new anchor, and the speculative read is squashed.
   * - D5
     - The descriptor of X reaches the framer with its slot, initiator,
       sequence number and last flag. A header beat reaches the framer two
       cycles after its D2 and a descriptor beat two cycles after its D3, so
       the beats of overlapping batches stay in order.

The batch ends after 16 descriptors, or at a buffer whose linked bit is clear,
and that buffer's beat carries ``egr_last``. The dequeue context is written
back and the slot's mask bit is cleared on the same edge. If the batch ended at
16 with the last buffer's linked bit set, ready[d] is set again on that edge.
When a link write sets a ready bit on the edge where the pick clears it, the
set wins. An empty pick occurs when a batch has already taken the descriptor
that a late link write announced. It sends nothing, and a header beat is always
followed by at least one descriptor beat.

The framer's skid buffer stalls the chase when egress is not ready. Reads that
are already in flight must then be caught, because SRAM data is valid only in
the cycle after its read. The linked bit registered in D3 is held through the
stall together with the caught link data. A linked bit sampled after the stall
could see a link write that drained during the stall, while the caught data
was read before it, and the chase would follow a stale successor.

Batch continuation
------------------

When a batch ends after 16 descriptors with more linked, no other slot is
ready and unmasked, and D1 and D2 hold no pick, the dequeue side starts the
next batch of the same slot at once. It
starts from the registers it holds (anchor, dequeue count and connect number)
with a new header beat, and it writes the context back only when it leaves the
slot.
Without this, a single active slot would wait for its write-back, a new pick
and a context read, and its next header would leave 19 to 20 cycles after the
previous one. A continuation is a new batch, so none is started while egress
is disabled.


.. include:: queue_model.rst


Throughput
==========

Ingress accepts one descriptor per cycle while its credits allow, which holds
in random traffic with free buffers in at least two banks. Egress sends a batch
of 16 descriptors in 17 cycles (a header beat and 16 descriptor beats) when
every active slot holds a full batch. To reach that, the pick, the context read
and the linked check of the next batch overlap the current batch, so the header
beat is the only gap.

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
     - 1.176 ns (850 MHz)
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
are driven at 10 ns from one source in phase. Clock uncertainty is 28 ps for
setup and 8 ps for hold in every mode.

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
has no reset.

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
the synchronised core status shows a reset, and it raises no request for
8 hclk cycles after ``hresetn`` is released, so that a stale acknowledge of an
earlier access cannot complete the next one. No access is therefore lost,
repeated or invented when one side is reset alone.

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
     - Held stable while the request is high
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
     - Two-flop synchronisers
   * - MBIST done
     - clk
     - tck
     - Two-flop synchroniser
   * - MBIST fail flags
     - clk
     - tck
     - Qualified by the synchronised done
   * - Release of ``rst_n``
     - none
     - clk
     - Reset synchroniser

Each crossing path is constrained to a maximum delay of one period of the
faster clock, measured without clock latency, and has no hold check.


Test
====

Every flop on clk and hclk is a scan flop, including the pass-through stages
and the synchronisers. The TAP with its data registers and the first two flops
of the core reset synchroniser are not scanned, because they hold the test
setup and the reset state during scan. Sixteen chains run from
``scan_in[15:0]`` to ``scan_out[15:0]``. They are balanced to within ten flops
of each other and stitched in placement order after global placement. A
negative-level lockup latch (``DLLx1_ASAP7_75t_R``) is placed wherever a chain
passes from one clock to the other. ASAP7's scan flops (SDFH) have only a QN
output, so each flop inverts the bit that it passes on, and the shift
simulation expects that.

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
   * - Start synchroniser, compare stage and done flag
     -
     - a few
   * - Done crossing into tck
     - 2
     - 34
   * - One 16-bit data register scan from Run-Test/Idle to read the result
     - 21
     - 357
   * - Total
     -
     - about 2,960

The run itself takes about 2,570 core cycles. With its read-back it stays below
the 5,000 cycles allowed, with room for about five more polls of the result.


Floorplan and clocking
======================

Outline
-------

The core is a rectangle 1.2 times as wide as it is high. Cells and macros fill
53% of it at the first synthesis, and the outline is then fixed at RTL freeze.
Until that synthesis the sizes rest on the cell estimate of 6,300 um² and on
the macro area below.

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

Cells and macros together take 6,300 + 8,146 = 14,446 um², so the core needs
14,446 / 0.53 = 27,257 um². With a width of 1.2 times the height H, 1.2 H² =
27,257 um² gives H = 150.7 um and a width of 180.9 um. The outline is therefore
about 181 um by 151 um (27,331 um², 52.9% full). Outside the macros the cells
fill about 33% of the remaining 19,185 um².

Regions
-------

Data flows from west to east, and the pass-through crosses it from north to
south. Each region is sized from the synthesised cell area of its logic so
that cells fill at most 65% of its free rows at the first placement, and the x
ranges below move to suit.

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
     - 14 to 38
     - Stage 1 in the upper third and stage 2 in the lower third, in soft
       regions that also take their port and clock buffers
   * - Enqueue column
     - 38 to 74
     - Enqueue pipeline, allocator and free bitmaps, linked bitmap,
       scheduler and ready bitmap, with the enqueue context tables at its
       south end
   * - Macro field
     - 74 to 181
     - Descriptor banks along the north edge, link banks and dequeue context
       tables in the southern half round the pointer-chase logic
   * - Egress
     - south-east
     - Framer and output skid buffer, below the descriptor banks
   * - South strip
     - south edge
     - AHB slave, registers, TAP and MBIST controller

The cut through the pass-through channel carries only the arbiter's output
(about 160 bits) from west to east.

Macro placement
---------------

The descriptor banks stand along the north edge in two facing pairs. The banks
of a pair face each other with their pins across a channel of at least 18 um,
the two pairs abut back to back, and the east bank sits flush with the core
edge. Four banks of 16.72 um and two channels of 18 um take 102.9 um of the
107 um field. Link banks and dequeue context tables sit in the southern half
round the pointer-chase logic. The macros are placed R0 or MY with their pins
facing the logic, and each keeps a halo of about 2 um.

A row beside a macro that is shorter than 14 um gets no tap cell. A channel
between macros must therefore be at least 14 um plus two halos of 2 um, which is
18 um, or it is blocked. A macro sits flush with the core edge wherever the row
beside it would be too short.

About five hold buffers are expected on each macro input, and the pair channels
hold those of the descriptor banks. The macros have 1,040 inputs that carry
signals (138 on each descriptor bank, 42 on each link bank and 80 on each
context table, whose write mask is tied), so about 5,200 hold buffers are expected, 1,380 of them in each
descriptor pair channel. At 0.058 um² each (``HB1xp67_ASAP7_75t_R``) they take
about 300 um², which is 4.8% of the cell estimate against the limit of 8%.

Pins
----

Initiator pins are on the west edge and egress pins on the east edge below the
descriptor banks, both on M4 and M6. ``dma_in`` enters on the north edge and
``dma_out`` leaves on the south edge, on M3, M5 and M7 within the span of the
pass-through channel. The AHB-Lite, TAP, scan, clock and reset pins are on the
south edge on M5 and M7. The 24 um span of the channel has 666 tracks on M3,
500 on M5 and 375 on M7. At one pin on every other track that is 770 places for
the 576 pins of each side. The pin map is given in the Limmat-DCS integration
notes.

Power grid
----------

The grid has rails on M1 and M2, stripes on M5 to M7, straps on M5 over the
macros, and straps on M8 and M9 under the bumps. Signals stay on M1 to M7. The
bumps form a 50 um array over the block with VDD and VSS alternating in a
checkerboard, so each rail has a bump every 70.7 um on the diagonals. The IR
sources in sign-off are points on the M9 straps under each bump's pad.

The requirement allows a static drop of 3% per rail at 1.25 times the sustained
workload. Static drop is linear in current, so the limit at the workload itself
is 3% / 1.25 = 2.4%. The macros alone draw 4 x 4 + 4 x 1.5 + 4 x 2.5 = 32 mW,
which is 1.17 W/mm² over the 27,331 um² of the block. In the checkerboard each
VDD bump serves 5,000 um², which carries 5.9 mW of macro power, before the
cells and clocks add their share. The drop is expected close to the limit with
this bump map, so the M8 and M9 straps are wide and dense, and IR drop is first
run on the floorplan grid with estimated currents.

Clocking
--------

The clock and reset pins enter on the south edge. The clock tree of clk is
built after placement, and the pass-through stages take their clock buffers
inside their soft regions. Clock gates (``dcs_clock_gate``) sit on the wide
registers that load under an enable. Sign-off measures the skew at the port
registers.


Timing
======

The paths that limit the clock are these loops:

* the one-cycle pick from the 256-bit ready bitmap to a registered winner
  (two levels, 16 groups of 16), which feeds back through the bit clear into
  the next pick,
* the pointer chase from a link bank output through the 4:1 multiplexer to the
  link bank address,
* the descriptor read through its 4:1 multiplexer into the framer, and
* the enqueue tail forwarding.

The macros' clock-to-output time is 218 ps in their Liberty, and timing adds 10%
for the typical-only view, which gives 240 ps of the 1,176 ps period. Each loop
is reworked in the RTL until its slow-corner slack after placement, with scan,
clock gates, OCV and uncertainty, is within 5% of the period (59 ps).


Size
====

About 7,500 flops are expected.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Flops
     - Derivation
   * - Pass-through stages
     - 1,152
     - 2 x 576
   * - Free, linked and ready bitmaps
     - 2,304
     - 1,024 + 1,024 + 256
   * - Ingress skid buffers
     - 1,040
     - 4 ports x 2 entries
   * - Link write queues
     - about 1,000
     - 4 x 6 entries
   * - Other logic
     - about 2,000
     -

The cell count of the first synthesis sets ``DEST_SLOTS`` within 128 to 256.
Only the ready bitmap and the pick scale with it, so 128 slots save only about
4% of the cells and no macro area. If the count at 256 slots is far from
48,000, the planned size is corrected rather than the function. The sign-off
limits allow twice the planned count (96,000 cells).
