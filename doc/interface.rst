====================
Limmat-DCS interface
====================

``limmat_dcs`` has a core clock and reset, four initiator ports, an egress port,
the pass-through bus, an AHB-Lite slave, a TAP and the scan ports. Its single
parameter, ``DEST_SLOTS``, sets the number of destination slots between 128 and
256 (default 256). You can read it back from the ID register. The ports appear
in the module header in the order of the tables below.


Ports
=====

Core clock and reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously and released through
       a synchroniser

Initiator ports
---------------

There are four initiator ports, N = 0 to 3, each with a group of three ports.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``initN_valid``
     - in
     - 1
     - clk
     - A descriptor is offered
   * - ``initN_ready``
     - out
     - 1
     - clk
     - The port can take a descriptor (registered)
   * - ``initN_data``
     - in
     - 128
     - clk
     - Descriptor, with the destination slot in [7:0]

Egress port
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``egr_valid``
     - out
     - 1
     - clk
     - A beat is offered
   * - ``egr_ready``
     - in
     - 1
     - clk
     - The packet builder takes the beat
   * - ``egr_data``
     - out
     - 256
     - clk
     - Header or descriptor beat
   * - ``egr_header``
     - out
     - 1
     - clk
     - 1 on a header beat
   * - ``egr_last``
     - out
     - 1
     - clk
     - 1 on the last descriptor beat of a batch

Pass-through
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dma_in``
     - in
     - 576
     - clk
     - Read-return bus from the host DMA engine
   * - ``dma_out``
     - out
     - 576
     - clk
     - ``dma_in`` delayed by two clk cycles

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, synchronous
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size (only 3'b010, a word, is served)
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - The previous data phase on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - The slave completes its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1 for an ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Read data

TAP
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 20 ns
   * - ``trst_n``
     - in
     - 1
     - tck
     - TAP reset, active low, asynchronous
   * - ``tms``
     - in
     - 1
     - tck
     - Test mode select, sampled on the rising edge
   * - ``tdi``
     - in
     - 1
     - tck
     - Test data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - Test data out, changes on the falling edge, 0 when the TAP is not
       shifting (no tri-state)

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk
     - Chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - clk
     - Chain outputs, 0 in the RTL and driven by the last flop of each chain
       after stitching

While ``scan_en`` is high the macros are disabled and the clock gates are open,
so it must stay low in functional operation.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are numbered
from west to east, and each chain's two pins stand on the south edge below the
strip of the core that it covers, so the pin order along the edge follows the
chain number (Limmat-DCS integration notes, Pin map).


Initiator transfers
===================

A descriptor is transferred on a rising edge of clk where ``initN_valid`` and
``initN_ready`` are both high. The block samples ``initN_data`` on that edge
and places no other rule on ``initN_valid``. The arbiter accepts at most one
descriptor per cycle from the four ports together, in rotation, so a
descriptor at the head of a port's skid buffer is accepted after at most three
descriptors of other ports. ``initN_ready`` is low while:

* the core is in reset, in its initialisation pass or in MBIST mode,
* the ingress enable (CTRL bit 0) is clear, or
* the port's skid buffer is full, which happens when the arbiter serves other
  ports or when the queue manager has no credit left.

The credits run out when the block is nearly full, or when the free buffers
crowd into one bank, or when a link write queue fills. Ingress then pauses and
resumes by itself, and no descriptor is lost. When you clear the ingress
enable, the descriptors already in the skid buffers are still accepted and
sent.

Each initiator has a 16-bit sequence counter, which is 0 after a core reset and
after MBIST mode. The counter advances for each descriptor accepted from that
initiator, and the descriptor carries the value before the increment, so the
first descriptor of an initiator carries sequence number 0. The counter wraps
at 2\ :sup:`16`.

A descriptor whose slot is ``DEST_SLOTS`` or more is accepted and given its
sequence number. It is then dropped and counted in DROPPED and in ACCEPTED, and
it does not appear at egress. This can happen only when ``DEST_SLOTS`` is below
256.


Egress transfers
================

A beat is transferred on a rising edge of clk where ``egr_valid`` and
``egr_ready`` are both high. Once ``egr_valid`` is high, ``egr_data``,
``egr_header`` and ``egr_last`` hold their values and ``egr_valid`` stays high
until the beat is taken. Only a core reset or MBIST mode can withdraw a beat.
While ``egr_valid`` is low, the other egress outputs have no defined value.

A batch is a header beat followed by 1 to 16 descriptor beats of the header's
slot, and ``egr_last`` is 1 on the last of them. Batches do not interleave.

.. list-table:: Header beat (``egr_header`` = 1, ``egr_last`` = 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - Destination slot
   * - [23:8]
     - Connect number, the number of batches sent to this slot since the
       initialisation pass and before this one, modulo 2\ :sup:`16`
   * - [39:24]
     - Dequeue count, the number of descriptors sent to this slot since the
       initialisation pass and before this batch, modulo 2\ :sup:`16`
   * - [255:40]
     - 0

.. list-table:: Descriptor beat (``egr_header`` = 0)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [127:0]
     - The descriptor as received
   * - [135:128]
     - Destination slot
   * - [137:136]
     - Initiator (0 to 3)
   * - [153:138]
     - Sequence number given by that initiator's counter
   * - [255:154]
     - 0

Each accepted descriptor with a slot below ``DEST_SLOTS`` leaves egress once.
Descriptors of one initiator to one slot leave in the order in which that
initiator sent them, also across batches. The order between initiators is set
by the arbiter, and the order between slots is set by the scheduler. Both are
free. How the descriptors of a slot are split into batches depends on timing
and is also free.


Pass-through timing
===================

``dma_out`` equals ``dma_in`` as it was two rising edges of clk earlier. The
stages have no reset and pass data in all modes in which clk runs, also during
a core reset and in MBIST mode. In scan shift the stages are part of the chains.


Registers
=========

The registers are 32 bits wide and are reached through the AHB-Lite slave at
the byte offsets below. The reset values are those after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 18 42

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0xDC50_01FF at 256 slots
     - [31:16] 0xDC50, [15:8] version 0x01, [7:0] ``DEST_SLOTS`` - 1
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - [0] ingress enable, [1] egress enable
   * - 0x008
     - STATUS
     - RO
     - live
     - [10:0] free buffers, [16] empty
   * - 0x00C
     - SCRATCH
     - RW
     - 0x0000_0000
     - [31:0] any value
   * - 0x010
     - ACCEPTED
     - RO
     - 0
     - Descriptors accepted by the arbiter, dropped ones included
   * - 0x014
     - DROPPED
     - RO
     - 0
     - Descriptors dropped for an out-of-range slot
   * - 0x018
     - SENT
     - RO
     - 0
     - Descriptor beats taken at egress
   * - 0x01C
     - BATCHES
     - RO
     - 0
     - Header beats taken at egress
   * - 0x020
     - COUNTER_CLEAR
     - WO
     - none
     - A write of any value clears the four counters, and a read returns 0

Bits not listed read as 0 and ignore writes.

CTRL bit 0 opens the initiator ports. CTRL bit 1 lets the dequeue side start
new batches, including the continuation of a slot that had a full batch. When
you clear it, every batch that the dequeue side has already started completes,
which is at most two header beats after the write has completed. Then no
header beat follows until you set the bit again, and the descriptors stay
queued.

STATUS shows the free buffers and whether the block is empty. A descriptor is
held from the clk edge on which it is transferred at its port until its beat
is taken at egress or it is dropped, and it counts wherever it waits, in a
skid buffer, in the arbiter's output register or in the store. The empty bit
is 1 only when no descriptor is held. It can read 0 for up to four clk cycles
after the last descriptor has left, while the dequeue side ends an empty pick.
It is a register, so a read shows the block as it was one clk cycle before the
edge that serves the access (see AHB-Lite transfers for when that edge can
fall). When the block is empty the
free count is 1024 - ``DEST_SLOTS`` (768 at 256 slots).

To stop traffic before a core reset, clear the ingress enable and poll STATUS.
Once a read returns empty = 1, every descriptor taken at a port has left
egress or been dropped, so the reset loses none.

The counters are 32 bits and wrap. ACCEPTED counts a descriptor on the clk edge
after the one on which the arbiter accepts it, and DROPPED one edge later.
SENT and BATCHES count a beat on the edge after the one on which it is taken.
A read returns the value before any increment in the cycle that serves it, and
that increment is not lost. A clear
and an increment in one cycle give 0. A write to a read-only register, and any
access to an offset not in the table, gets an ERROR response and changes
nothing. A core reset sets CTRL, SCRATCH and the counters to their reset
values. MBIST mode and an AHB reset leave them as they are.


AHB-Lite transfers
==================

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high in the address phase, so NONSEQ and SEQ transfers are
served alike. IDLE and BUSY transfers get an OKAY response without wait states.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Transfer
     - Response
     - Core register access
   * - ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - None
   * - Any transfer while the core is busy (reset, initialisation or MBIST
       mode, as synchronised into hclk)
     - ERROR
     - None
   * - Write to a read-only register, or any access to an unmapped offset
     - ERROR
     - Handshake, no change
   * - Other reads and writes
     - OKAY
     - Handshake

ERROR is the two-cycle response of AHB-Lite. In the first cycle ``ahb_hresp``
is high and ``ahb_hreadyout`` low, and in the second both are high. An ERROR
that needs no core access begins in the first cycle of the data phase.
``ahb_hrdata`` is valid in the last cycle of an OKAY read and has no defined
value otherwise.

A transfer that reaches a core register holds ``ahb_hreadyout`` low while the
handshake runs. The slave raises its request once the synchronised acknowledge
is low, waits for the synchronised acknowledge, then lowers the request and
completes the transfer. The number of wait states depends on the phase between
hclk and clk and is not part of the interface. The steps below add up to about
four to six wait states for a transfer that finds the handshake idle. A
transfer that follows at once also waits for the previous acknowledge to fall,
which adds about three or four.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Request registered
     - 1 hclk
   * - Request synchronised into clk
     - 2 to 3 clk
   * - Access performed and acknowledge raised
     - 1 clk
   * - Acknowledge synchronised into hclk
     - 2 to 3 hclk
   * - Response
     - 1 hclk

The access is performed on a single rising edge of clk, and a read returns
the register as it was before that edge. The edge is the third rising clk edge
after the hclk edge that ends the first cycle of the data phase, or a later
one, and it comes more than two hclk periods before the hclk edge on which
``ahb_hreadyout`` rises to complete the transfer.

While ``hresetn`` is low the slave takes no transfer and drives
``ahb_hreadyout`` high and ``ahb_hresp`` low. After ``hresetn`` is released the
slave raises no request for 8 hclk cycles. A transfer in that window is held
with wait states and then proceeds, so one that finds the core busy can get its
ERROR after wait states.


TAP operation
=============

The TAP follows IEEE 1149.1. ``tms`` and ``tdi`` are sampled on the rising edge
of tck and ``tdo`` changes on the falling edge. The TAP enters Test-Logic-Reset
when ``trst_n`` is low or after five tck cycles with ``tms`` high, and
Test-Logic-Reset selects IDCODE and clears ``mbist_mode``, ``mbist_start`` and
``scan_mode``, at once while ``trst_n`` is low and otherwise on the first
rising tck edge in that state. The instruction register is 4 bits wide and captures 4'b0001.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 4'b0001
     - 32
     - Captures 0x1DC5_0001
   * - MBIST
     - 4'b1000
     - 16
     - MBIST control and result
   * - SCAN_CTRL
     - 4'b1001
     - 1
     - Captures and updates ``scan_mode``
   * - BYPASS
     - 4'b1111
     - 1
     - Captures 0

Every other code selects BYPASS. The IDCODE holds version 0x1 in [31:28], part
number 0xDC50 in [27:12], manufacturer 0x000 in [11:1] and 1 in [0]. Data
registers shift with the least significant bit first.

The instruction register and the ``mbist_mode``, ``mbist_start`` and
``scan_mode`` bits update on the rising tck edge that leaves Update-IR or
Update-DR. IEEE 1149.1 updates on the falling edge within the Update state,
half a cycle earlier. The difference is not visible at the ports, because
no state that follows an Update state uses the new value before that edge.

.. list-table:: MBIST data register
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Update
     - Capture
   * - [0]
     - ``mbist_mode``
     - ``mbist_mode``
   * - [1]
     - ``mbist_start``
     - Done
   * - [5:2]
     - Ignored
     - Fail flags of descriptor banks 0 to 3
   * - [9:6]
     - Ignored
     - Fail flags of link banks 0 to 3
   * - [11:10]
     - Ignored
     - Fail flags of enqueue context tables 0 and 1
   * - [13:12]
     - Ignored
     - Fail flags of dequeue context tables 0 and 1
   * - [15:14]
     - Ignored
     - 0

A fail flag is 1 for a failing macro. The flags are captured only while the
synchronised done is high, and they read as 0 otherwise.


MBIST
=====

The core must be out of reset with clk running. MBIST runs as follows:

1. Setting ``mbist_mode`` hands all twelve macros to the MBIST controller. The
   ingress, queue manager and framer are then held in reset, so
   ``initN_ready`` and ``egr_valid`` are low and AHB accesses to the core
   registers get ERROR. The registers keep their values, and the pass-through
   keeps passing data.
2. A run starts in the clk cycle in which ``mbist_start`` and ``mbist_mode``,
   after their synchronisers, are first both high. You can set both bits in
   one update, or set ``mbist_start`` in a later update than ``mbist_mode``.
3. The run applies March C- to all twelve macros at once over addresses 0 to
   255, with the context tables taking part at addresses 0 to 127. It then
   sets done. A run with its read-back through the TAP must end within 5,000
   clk cycles, and the Limmat-DCS specification, section Test, derives its
   length.
4. The fail flags stay set until the next start. Done clears when
   ``mbist_start`` or ``mbist_mode`` falls.
5. Clearing ``mbist_mode`` stops a run at once. When the cleared mode reaches
   the core, the initialisation pass runs and the ports open as after a core
   reset.

The TAP instructions and data values for a run are listed in the Limmat-DCS
integration notes, section MBIST.


Resets
======

The flops behind ``rst_n`` reset synchronously, so clk must run while
``rst_n`` is low. Hold ``rst_n`` low for at least 16 clk cycles. ``hresetn``
takes effect on a single hclk edge. ``trst_n`` acts asynchronously and must
only meet its recovery and removal times against tck.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port or state
     - ``rst_n`` low
     - ``hresetn`` low
     - ``trst_n`` low
   * - ``initN_ready``, ``egr_valid``
     - Fall with ``rst_n``, and the offered egress beat is dropped
     - No change
     - No change, or low until the initialisation pass ends if MBIST mode
       was set
   * - Held descriptors and sequence counters
     - Cleared
     - Kept
     - Kept
   * - Registers
     - Reset values
     - Kept
     - Kept
   * - AHB transfers
     - ERROR until the initialisation pass has ended
     - None taken
     - No change, or ERROR until the initialisation pass ends if MBIST mode
       was set
   * - TAP
     - No change
     - No change
     - Test-Logic-Reset, mode bits cleared
   * - MBIST run
     - Stopped, done cleared
     - No change
     - Stopped, done cleared
   * - ``dma_out``
     - Keeps passing
     - Keeps passing
     - Keeps passing

After ``rst_n`` rises, the synchroniser releases the core two clk edges later,
and the initialisation pass then takes 128 clk cycles. ``initN_ready`` rises on
the 131st rising edge of clk after the edge that first samples ``rst_n`` high.
While SCAN_CTRL holds ``scan_mode`` at 1, the synchroniser is bypassed and
``initN_ready`` rises two edges earlier, on the 129th. AHB accesses get ERROR
until the end of the pass has been synchronised into hclk, so poll the ID
register until it answers OKAY. An access in the first hclk cycle after
``hresetn`` rises is held by the 8-cycle hold-off and then completes normally.
An instruction or data register scan can start in the first tck cycle after
``trst_n`` rises.

After any reset, ``initN_ready``, ``egr_valid``, ``egr_header``,
``egr_last``, ``ahb_hreadyout``, ``ahb_hresp`` and ``tdo`` are known (0 or 1).
``egr_data``, ``ahb_hrdata`` and ``dma_out`` can be unknown until data is
passed through them.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, any of the outcomes named is
correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A descriptor for a slot arrives while that slot's batch is being sent
     - The descriptor joins the running batch if its link is written before
       the chase reaches the end of the list and the batch has fewer than 16
       descriptors. Otherwise it goes into a later batch. Which one happens
       is free, and the descriptor leaves once and in order.
   * - Two initiators send to one slot in the same cycle
     - The arbiter accepts one per cycle in rotation. Both descriptors leave
       once, each with the sequence number of its initiator. Their order is
       free.
   * - AHB access while the core is in reset, initialising or in MBIST mode
     - ERROR, and nothing changes. An access that the core served before it
       became busy completes with OKAY.
   * - Counter read in a cycle in which the counter is incremented
     - The read returns the value before the increment, and the increment
       counts.
   * - COUNTER_CLEAR write in a cycle with an increment
     - The counter reads 0 afterwards, and that increment is lost.
   * - Write to a register followed by a read of it
     - The write is performed before its OKAY response, so the read returns
       the written value (CTRL shows bits [1:0] only).
   * - Core reset while an AHB access is pending
     - The access completes with OKAY or with ERROR, and it is not repeated.
       An OKAY read returns the register as it was before the reset.
   * - AHB reset while an access is pending
     - The master sees no response. A write takes effect only if the core had
       already seen the request, and it is performed once. The next transfer
       after the hold-off completes correctly.
   * - TAP reset during an MBIST run
     - The run stops, done reads 0, and the initialisation pass runs. Traffic
       then flows normally.
   * - Core reset during an MBIST run
     - The run stops and done clears, and the fail flags keep their values.
       No run starts after the reset while the TAP still holds
       ``mbist_start``. Clear and set ``mbist_start`` to start a new run.
   * - ``mbist_mode`` set while traffic flows
     - As a core reset for the datapath. Held descriptors are discarded
       without being counted, the offered egress beat is dropped, and the
       sequence counters restart at 0. The registers and counters keep their
       values.
   * - Egress enable cleared during a batch
     - Every batch already started completes, with at most two more header
       beats. Then egress stays idle until the bit is set again.
   * - Ingress enable cleared while descriptors wait
     - The ports close. Descriptors already in the skid buffers are accepted
       and sent, and STATUS reads empty = 0 until each of them has left
       egress or been dropped.
   * - STATUS read while a descriptor is transferred at a port
     - The descriptor is held from its transfer edge. A read served on the
       next clk edge or later shows empty = 0 while it is held, and a read
       served on that same edge may show 1.
   * - Descriptor with slot ``DEST_SLOTS`` or more
     - Accepted, given its sequence number, counted in ACCEPTED and DROPPED,
       and not sent.
   * - ``scan_en`` high in functional operation
     - Not allowed. The macros are disabled and their read data is unknown.
