========================
Limmat-DCS design review
========================

The plan was reviewed against the requirements before design work began, and a
second review followed the first round of fixes. Each review worked concrete
cases through the plan and reported only faults it could show. Rows R1 to R12
come from the first review and S1 to S3 from the second. Rows starting with M
are counterexamples found by the Murphi models of the queue manager. M1 to M3
are faults of the plan, and M4 to M7 come from models with one rule of the plan
taken out, which show that the rule is needed. Row C1 is a change after
release 1.1, taken from the known gaps of the verification document. Rows G1 to G5 come
from the review of the clock gating of release 2.1, which read only the
specification and the change to the RTL, by a reviewer who had no part in the
change. Its written report ended during its fifth finding, so any finding after
G5 was not received. Row G6 was found after the review by the project's own
checks. Rows K1 to K8 come from the review of the compact outline's plan
(Limmat-DCS specification, section Compact outline), which read only the
requirements, the specification and that plan, by a reviewer who had no part
in it. Each fix is part of the Limmat-DCS specification.

Testbench runs are named by their plusargs (``test=workload``,
``test=batches``, ``test=bank_pressure``, ``test=reuse``, ``test=resets``,
``test=mbist``, ``test=registers``, ``test=model_cases``, ``test=rotation``
``test=random`` and ``test=status_empty``). Model runs are named
as in the Limmat-DCS specification, section Queue manager models, and flow
runs by their number in the table of the Runs document.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One slot holds 64 descriptors. It stays masked until its context is
       written back, then needs a new pick and a context read, so its next
       header leaves 19 to 20 cycles after the last one instead of 17.
     - Serious
     - A batch that ends after 16 with more linked is followed at once by
       the next batch of the same slot, started from the dequeue side's
       registers, when no pick is waiting, none is being fetched and no
       other slot is ready. The context is written back when the slot is
       left.
     - ``test=batches`` with one and with two active slots, each against
       17.0 cycles per batch. All four Murphi runs reach the continuation as
       a cover point.
   * - R2
     - The kit's fakeram models OR a write into the old word. A reused
       buffer then reads back a mix of old and new contents, the chase
       follows a wrong successor, and March C- fails on all eight fakeram
       macros.
     - Serious
     - The project writes its own models of the three macros, in which a
       write replaces the word, and names them in the sign-off
       configuration.
     - ``test=reuse`` (about 2,000 walking-one descriptors through two
       slots, compared bit for bit) and ``test=mbist``.
   * - R3
     - The link write reaches its queue several cycles after acceptance.
       With one queue entry left, two descriptors whose tails share a bank
       are accepted while the chase reads that bank. The second link write
       is lost, the slot's list ends for ever and its buffers leak. The free
       buffer check has the same lag.
     - Serious
     - Ingress works on credits that count the descriptors accepted and not
       yet written, and the link write queues have seven entries.
     - ``test=bank_pressure``, ending with the free count back at
       1024 - ``DEST_SLOTS``. The cycle-level Murphi model with one-entry
       queues and the real pipeline depth (runs pipeline and
       fault_credit_lag).
   * - R4
     - The initialisation pass marks every buffer free. Slot 1's first
       descriptor takes slot 0's anchor, and slot 0's next descriptor is
       then sent on both slots and its buffer freed twice.
     - Serious
     - The pass marks all buffers free except the anchors of slots below
       ``DEST_SLOTS``, and marks no buffer linked and no slot ready.
     - ``test=reuse`` (one descriptor each to slots 0 and 1 after reset,
       and the free count after initialisation). Message-level Murphi model
       (run fault_anchors_free).
   * - R5
     - With toggle handshakes, a core reset after an odd number of accesses
       makes the core repeat the last write, and an AHB reset alone makes the
       core perform an access that no master issued.
     - Serious
     - A four-phase handshake on levels. Each reset lowers only its own
       level, the core serves only a request that rose after its reset and
       initialisation, and the AHB side withdraws a pending request with
       ERROR when the core reports a reset.
     - ``test=resets`` (an odd number of accesses, then each reset alone,
       then all registers read back and compared with the reference model).
   * - R6
     - ``hresetn`` is released synchronously and the master can start a
       transfer on the next edge, which a synchronised reset would still
       hold, so an accepted write is dropped. The TAP likewise misses tck
       edges after ``trst_n``.
     - Serious
     - The slave takes ``hresetn`` as a synchronous reset timed like the
       other AHB inputs. ``trst_n`` resets the unscanned TAP flops
       asynchronously and is timed against tck.
     - ``test=resets`` (an AHB write with read-back and an IDCODE scan in
       the first cycle after each reset).
   * - R7
     - After MBIST, all tails and anchors read as buffer {0, 0}.
       Descriptors to two slots write one link, so one is lost, one is sent
       twice and an anchor is freed.
     - Serious
     - While ``mbist_mode`` is set in the clk domain the queue manager is
       held as in a core reset, and the initialisation pass runs when it
       falls.
     - ``test=mbist`` (traffic after a completed run and after a TAP reset
       in mid-run, checking the slot of each descriptor at egress).
   * - R8
     - Everything after the arbiter lay east of x = 72 um. Macros, halos and
       about 5,300 um² of cells filled 101% of that field, while the west
       72 um held under 1,000 um².
     - Serious
     - A 14 um ingress band, the pass-through channel moved west, and an
       enqueue column for the bitmaps, allocator and scheduler. Each region
       is sized from its own synthesised area to at most 65% of its free
       rows.
     - CI floorplan check after global placement (cell area over free row
       area for each region), passed in run 11.
   * - R9
     - The macros alone draw about 1.2 W/mm², and with VDD and VSS
       alternating on the 50 um array each bump serves twice the area of the
       kit's measured case. Scaled, the drop is about 2.6% with pad feeds and
       5.4% with point feeds, against 2.4%.
     - Serious
     - The bump map stays as required. IR sources are points over each
       bump's pad on the M9 straps, the M8 and M9 straps are wide and dense,
       and IR is first run on the floorplan grid. A miss after three
       well-founded grid designs stays listed as pending.
     - IR analysis on the floorplan grid with estimated currents, runs 6
       and 11. Run 11 is within the limit on both rails (Limmat-DCS
       specification, section Power grid). Sign-off's ``ir`` check on the
       routed grid with sources on the bump map, run 19: 1.84% at the
       workload, an estimate resting on the macros' power figures.
   * - R10
     - A 10 um channel between facing banks leaves 6 um rows after the
       halos. Such rows get no taps, yet about 1,400 hold buffers per
       channel must go there.
     - Serious
     - Channels between macros are at least 18 um wide or blocked. The
       pairs abut back to back and the east bank is flush with the core
       edge.
     - Early sign-off run on the placed design (taps), passed in run 11. CI
       floorplan check that each row segment beside a macro is at least
       14 um or blocked, passed in run 11.
   * - R11
     - The 576 pass-through pins on M5 and M7 need about 60 um of edge,
       more than the channel, so some would land over a bank where their
       port buffers cannot be placed. Exclusive fences would be 8% full and
       keep out clock and repair buffers.
     - Minor
     - Pins on M3, M5 and M7 within the channel's span, and soft regions for
       the two stages that also take their port and clock buffers.
     - CI floorplan check (pin sides and layers), passed in run 11.
       Sign-off's ``electrical`` check on the routed design, passed in
       run 19.
   * - R12
     - Only the ready bitmap and the pick scale with ``DEST_SLOTS``, so 128
       slots save about 4% of the cells and no macro area.
     - Minor
     - If the count at 256 slots is far from 48,000, the planned size is
       corrected rather than the function padded or cut.
     - Trial synthesis at 256 and 128 slots, runs 1 and 2. 128 slots save
       8.1% of the cells and no macro area. ``DEST_SLOTS`` stays at 256 and
       the planned size is corrected (Limmat-DCS specification, section
       Size).
   * - S1
     - The credit checked the free buffers outside the bank being read at
       acceptance, but the bank that the write cycle must avoid is known
       only later. With the free buffers all in one bank, a descriptor can
       reach its write cycle with no legal buffer.
     - Serious
     - Worst-bank credit rule. The free buffers outside the bank with the
       most free buffers must exceed the descriptors accepted and not yet
       written.
     - ``test=bank_pressure`` (egress stalled until the block is nearly full
       with the free buffers in one bank, then resumed while new
       descriptors arrive).
   * - S2
     - Scan capture cannot screen the logic behind the SRAM outputs. The
       macro contents are unknown after a shift, so the pointer chase and
       the descriptor multiplexers see unknown values.
     - Serious
     - The SRAM wrappers force all macro enables low while ``scan_en`` is
       high. The test procedures specify RAM-sequential patterns that write
       known words in earlier scan loads and read differing words in
       successive core-speed capture cycles.
     - The ``scan_en`` gating in the wrappers and ``make check-ramseq``,
       which applies RAM-sequential patterns for all twelve macros through
       the chains of the routed netlist and finds every targeted bit known
       and correct (Limmat-DCS integration notes, section RAM-sequential
       patterns). The simulation has no timing, the patterns are not
       written out for a tester, and they have no fault grading.
   * - S3
     - After a short AHB reset, a stale acknowledge of the interrupted
       access can complete the next read with wrong data.
     - Serious
     - After ``hresetn`` is released the slave raises no request for 8 hclk
       cycles.
     - ``test=resets`` (``hresetn`` low for one hclk edge right after a read
       request, then a read of another register).
   * - M1
     - The chase holds in D4 while egress is not ready. A link write into
       X's bank drains during the stall, so D4 then sees linked[X] set but
       uses link data read before the write, and follows a stale successor.
     - Serious
     - A token held in a stall reads its link again in each stall cycle in
       which its bank's write queue is empty, and otherwise once when the
       stall ends. Because a drained write sets its linked bit one edge
       late, the bit seen in D4 matches the link read.
     - Murphi runs fault_linked_after_stall and fault_late_sample show the
       fault. The pipeline runs check the other fix, a linked bit registered
       with the link read, and not the re-read. ``test=model_cases`` stalls
       egress while the chase reads links whose writes are still queued,
       and ``test=random`` and ``test=bank_pressure`` stall egress too.
   * - M2
     - The credit is registered one cycle ahead, and a count of E1, E2 and
       one more leaves out the descriptor accepted in the deciding cycle.
       Two descriptors are accepted where one is allowed, and a link write
       queue overflows when both tails lie in the bank being read.
     - Serious
     - The count covers E2, E1, the descriptor that can be accepted in the
       deciding cycle and the next one, up to four, with both counts taken
       from that cycle's flops.
     - Cycle-level Murphi model with one-entry queues (run
       fault_credit_lag). ``test=bank_pressure`` and ``test=model_cases``
       (an allocation every cycle).
   * - M3
     - At two banks of two buffers, one descriptor moves slot 0's anchor into
       bank 1 and leaves both free buffers in bank 0. The worst-bank rule
       then stops ingress for good.
     - None
     - No fix, because the fault needs the model's size. The bound in the
       Limmat-DCS specification, section Credits and link write queues,
       shows that it cannot occur in the design. The cycle-level model runs
       at two banks of three buffers.
     - Murphi invariant that an empty core has credit (run
       fault_small_banks). ``test=bank_pressure``, ending empty with the free
       count back at 1024 - ``DEST_SLOTS``.
   * - M4
     - A free candidate loaded from the bitmap without removing the buffer
       taken in the same cycle gives that buffer to the next write cycle
       as well.
     - Serious
     - Candidates are loaded from the bitmap less the buffer taken in that
       cycle.
     - Cycle-level Murphi model (run fault_stale_candidate).
       ``test=workload`` and ``test=reuse`` (scoreboard).
   * - M5
     - Without the descriptor-bank exclusion, E2 writes the bank that D4
       reads. Without the tail forwarding, two back-to-back descriptors to
       one slot write the same link.
     - Serious
     - Both rules stay as planned. Forwarding from the previous E2 alone is
       enough.
     - Cycle-level Murphi model (runs fault_no_exclusion and
       fault_no_forwarding). ``test=batches`` and ``test=workload``.
   * - M6
     - An initialisation pass that leaves the anchors in the free bitmap
       gives one buffer two owners (as in R4).
     - Serious
     - As R4.
     - Message-level Murphi model (run fault_anchors_free).
       ``test=reuse``.
   * - M7
     - If ready is not set again when a batch ends at its limit with more
       linked, a slot whose link writes all landed before its pick is not
       picked again.
     - Serious
     - ready[d] is set again on the edge where the batch ends.
     - Message-level Murphi model at two banks of three buffers (run
       fault_no_ready). ``test=batches`` and ``test=model_cases`` (slots
       holding more than a full batch before their pick).
   * - C1
     - A descriptor waits in a port's skid buffer, or is transferred at a
       port, while the rest of the block is empty. STATUS reads empty = 1,
       so software that polls for empty before a core reset loses it
       (release 1.1, RTL 65aa621: ``test=status_empty`` fails on all four
       ports).
     - Serious
     - Empty also requires every skid entry empty and no transfer at a port
       on the edge. Taken into the layout by a metal-only ECO on spare
       cells.
     - ``test=status_empty`` on the RTL and, by ``make check-status``, on
       the routed netlist after the ECO. Runs document, STATUS empty and the
       skid buffers.
   * - G1
     - The new gates of the linked bitmap take ``scan_en``, which the change
       does not add to ``dcs_dequeue``. Had the port been missing, an
       implicit net would leave the 1,024 flops without a shift clock while
       their enables are low.
     - Note
     - The port exists, for the gates of the fetched context and the beat,
       and ``u_dequeue`` connects it. No change.
     - ``make check-scan`` (shift through all 16 chains on the routed
       netlist) and the scan rows of sign-off.
   * - G2
     - The enable of a free-bitmap word runs through the candidate search
       (``group_first``), the first half of the worst path at 1 GHz, and is
       timed against the earlier clock at the gate.
     - Minor
     - The enables are reported as a path class. At the routed layout of
       the first trial the worst of the 195 enables had +83.2 ps at the slow
       corner at 1 GHz, so ``group_first`` stays.
     - ``make path-classes`` (class ``gate_enable``) at the routed layout,
       and sign-off's setup slack at both grades.
   * - G3
     - The sources of the event, release, write and serve terms are not in
       the change. An event taken from a port, or a release decided late in
       the chase, would put a late signal on a gate enable.
     - Minor
     - Each term comes from a register (the ingress, enqueue and framer
       event registers, ``finish_*``, the enqueue stage register, the
       synchronised request and ``armed``). The specification now names
       them.
     - ``make path-classes`` (class ``gate_enable``).
   * - G4
     - If a scheduler group's request were masked by the rotation point, a
       pick of slot 5 after a pick of slot 200, with no drain or release in
       group 0, would leave the gate closed: ready[5] stays set and slot 5
       is picked a second time.
     - Note
     - The request is ``ready & ~in_flight`` over the group, before any
       masking, and the specification now says so. No change.
     - ``make check-gate-lockstep``: ready and in-flight bits against the
       ungated design on every cycle of every bench run, the random and
       rotation runs included.
   * - G5
     - ``start_previous`` moved behind the MBIST mode gate. Had its next
       value been ``start_sync`` alone, a start raised or dropped while the
       mode is low would be missed behind the closed gate and the next
       mode rise would start or miss a test.
     - Note
     - Its next value is ``start_sync & mode_sync``, which is 0 whenever
       the mode is low, and the specification now says so. No change.
     - ``make check-gate-lockstep`` (the sequencer against the ungated
       design in ``test=mbist`` and ``test=resets``) and ``test=mbist``.
   * - G6
     - The MBIST read-data summaries, which the RAM-sequential patterns use
       to observe the macros' read words, moved behind the compare-data
       gate. Outside MBIST mode the gate stays shut, so in capture they kept
       their loaded values: ``make check-ramseq`` failed with 36 of 2,924
       bits wrong, all of them summary bits.
     - Serious
     - Every RAM-sequential load sets ``u_mbist.check_big``, which opens the
       gate and holds through the pulses, since its own gate is shut outside
       MBIST mode. The design is unchanged, and the integration notes tell
       the pattern writer.
     - ``make check-ramseq`` and ``make check-stil-ramseq`` at both grades
       (2,924 bits, 0 wrong).
   * - K1
     - The plan's macro table did not fit its own core: descriptor bank 3
       ended at x = 156.92 um against the core's 156.87 um, the north macros
       at y = 130.70 um against 130.68 um, and two back-to-back pairs
       overlapped by 0.02 and 0.06 um.
     - Minor
     - The table was worked by hand from rounded sizes. The macro script
       places each macro from the core's edges and the macros' sizes on the
       site and track grid, and the specification now gives the placed
       positions of the floorplan.
     - ``make check-floorplan OUTLINE=compact`` (rows and keep-outs) and the
       macro checks of ``flow/ci_check.tcl`` (inside the core, on the grid,
       clear of each other) on every compact layout from run 52 on.
   * - K2
     - The channel count left out the ingress. Between the stages the 20 um
       channel carries the 576 wires from stage 1 to stage 2 and one or two
       130-bit initiator ports on their way to the arbiter, 706 to 836 of its
       1,283 vertical tracks (55 to 65%, not 45%).
     - Serious
     - The initiator pins lie along the ingress itself, a quarter of its span
       a port, so their wires enter it horizontally on M4 and M6. The ingress
       has a region in the channel between the stages, and the initiator port
       buffers are moved to their pins after global placement, so that
       neither the arbiter nor the buffers leave the channel.
     - The congestion map of each compact global route (runs 52 to 62), read
       over the channel per layer: in run 62 the channel's vertical layers
       stay under capacity.
   * - K3
     - All scan ports were planned in the lower part of court A. The chains
       whose flops lie west of dequeue context 0 or east of link bank 2 would
       cross the south macros to reach them, some 600 to 800 um of stitch,
       against a margin of 0.03 points (about 300 um) at global route in
       run 49.
     - Serious
     - The floorplan places the scan ports only to start with. After the
       clock tree the chain order is made again and the ports move to the
       free places of the south edge nearest each chain (section Test), and
       the stitch is measured at both stages.
     - ``make check-targets OUTLINE=compact`` (stitch routed and at global
       route) on the compact layout.
   * - K4
     - At a 16 um pitch only 39 to 47 of the spare grid's points fall outside
       the macros' clearance, which gives 1.0 to 1.2% of the routed cell area
       and a reach of 20 to 29 um rather than 15 um.
     - Minor
     - The pitch is 18 um. The floorplan holds 61 groups, 1.76% of the other
       cells' area, with no point of the standard-cell area more than
       18.5 um from a group.
     - The spare report of the floorplan and the spare share of ``make
       check-targets``.
   * - K5
     - The 65% count rested on the released tap count (4,300). Scaled to the
       compact rows the taps are about 3,000 to 3,500, which puts the count
       at 64.93% to 65.02%.
     - Minor
     - The taps are counted on the built floorplan, and the rule is judged
       on the globally placed design, where it holds 66.3% (section Compact
       outline).
     - The utilisation rule of ``make check-floorplan OUTLINE=compact``.
   * - K6
     - The placed IR estimate is no gate: the released estimate rose by a
       factor of 1.45 from placement to sign-off, so a placed figure of 1.7%
       would pass a check against 2.4% and predict about 2.5% routed. The
       planned fallback widened M8 and M9, which does not reach a drop that
       sits below M8.
     - Minor
     - The placed estimate is read against 2.4% / 1.45 = 1.65%, and
       sign-off's drop on the routed grid is the gate. The placed estimate
       passed (1.54% and 1.52%), and sign-off then found VSS at 2.42% at
       enqueue context 0 in the south-west corner, far from the VSS bumps
       (run 63). The drop there was mostly along the straps from the bumps,
       so the M9 straps were widened to 2.0 um, the most the spacing rule
       allows (2.19%, run 65); wider M8 straps moved the placement.
     - ``make ir OUTLINE=compact`` on the placed design and sign-off's IR
       check on the routed compact layout (runs 63, 65 and the sign-off of
       release 2.2).
   * - K7
     - The egress pins had M6 alone over 35 um, 273 slots for 260 pins, with
       no allowance for the M6 stripes that cross that span.
     - Minor
     - The pins spread over the whole height of link bank 3 (42 um), about
       80% of the slots of every other M6 track. They lie at the die's edge,
       outside the core's grid.
     - The pin checks of ``make check-floorplan OUTLINE=compact`` and the
       router's violation count.
   * - K8
     - The AHB slave, registers, TAP and MBIST controller had no place: their
       94 pins faced the rows between the enqueue contexts and dequeue
       context 0, inside the enqueue column, which would take about 220 um²
       more and fill it to 0.68.
     - Minor
     - The control, scan and clock pins share the free stretches of the
       south edge outside the pass-through channel and the enqueue column,
       the lower part of court A, so the units are placed by their pins
       outside every region.
     - The pin and region checks of ``make check-floorplan OUTLINE=compact``
       and the placement of run 54.
