=======================
Limmat-DCS verification
=======================

Limmat-DCS is verified at its ports. A self-checking testbench drives the four
initiator ports, the egress port, the pass-through bus, the AHB-Lite slave and
the TAP, and compares everything the block returns with a reference model
written from the Limmat-DCS specification and interface documents. The same
bench runs on the RTL, on the synthesised netlist and on the routed netlist.
Short simulations of the project's own cover what the bench cannot reach:
the scan chains, unknown values after reset, MBIST on the routed netlist and
the RAM-sequential patterns.

Testbench
=========

The bench (``tb/limmat_dcs_tb.sv``) and its reference model
(``tb/dcs_ref_model.sv``) know the block only through the specification. The
model predicts the egress beats of each slot in order (header, descriptors,
last flag, sequence numbers), the register contents, the counters and the
free buffer count. Egress beats are compared bit for bit, and a register read
is compared with the model, or with the window of values that the interface
document allows where the read meets an increment or a transfer. AHB and TAP
protocol rules are checked by monitors in every cycle.

Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the count of errors. A run can also name several tests,
separated by commas, which then run in order and each start from a full reset.
A watchdog for each test stops a hung run. Runs that measure a figure print it
as ``FIGURE name value``. The sign-off command runs every entry of
``bench.plusargs`` in the design description in Verilator, with the clk period
of the level it signs off: 1.176 ns from ``design.json`` at 850 MHz and 1.0 ns
from ``designs/limmat_dcs_1ghz.json`` at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - Four initiators offering at full rate to 12 slots with egress ready.
       Measures ``cycles_per_ingress`` (1.0) and ``cycles_per_batch`` (17.0),
       checks that the arbiter shares ingress evenly, and gives the activity
       for power.
   * - ``test=batches``
     - Full batches with one and with two active slots, 160 descriptors each
       held behind a stalled egress, and one slot fed at full rate.
   * - ``test=bank_pressure``
     - Tails aimed at one bank while the chase reads it, then a full store
       with egress stalled and resumed under load. Ends with the free count
       back at 1024 - ``DEST_SLOTS``.
   * - ``test=reuse``
     - Slots 0 and 1 from the first cycle after a core reset, then 2,000
       walking-one and walking-zero descriptors through two slots.
   * - ``test=resets``
     - Each reset alone in mid-traffic with an offer and an access in the
       first cycle after it, register read-back after odd and even access
       counts, resets while a write waits, short AHB resets after a read
       request, and the core reset in scan mode.
   * - ``test=mbist``
     - March C- through the TAP on all twelve macros, then traffic, done and
       its clearing, and a TAP reset in mid-run followed by traffic.
       Measures ``mbist_cycles``.
   * - ``test=registers``
     - The register map, ERROR responses and their timing, IDLE, BUSY and
       pipelined transfers, counters and their clear, counters read while
       egress streams, the ingress and egress enables, out-of-range slots,
       the pass-through latency with walking bits, accesses in reset and
       MBIST mode, and IDCODE, BYPASS and SCAN_CTRL.
   * - ``test=model_cases``
     - The counterexamples and seeded faults of the queue manager models:
       egress stalls against late link writes, back-to-back descriptors to
       one slot, periodic and per-beat stalls, slots holding more than a
       full batch before their pick, and slots 0 and 1 as initialisation
       ends.
   * - ``test=rotation``
     - The scheduler's rotation over varied slot sets, wraps into every group
       with slot 0 in flight, and each slot refilled while its batch is
       held.
   * - ``test=random``, seeds 1 and 2
     - Random offers, slots and back-pressure in phases, with register
       activity and core resets.
   * - ``test=mbist_fault``
     - MBIST through the TAP with stuck cells in descriptor bank 3, link
       bank 2 and both kinds of context table, given by ``+macro_stuck``.
       Done must rise within 5,000 core cycles with the fail flags set for
       exactly those four macros, and clear when ``mbist_mode`` falls.
   * - ``test=status_empty``
     - STATUS read while single descriptors arrive on each port in turn, their
       transfer edge swept cycle by cycle across the read's serve window, and
       polled until empty after the ingress enable is cleared in traffic. A
       read of empty = 1 fails if the bench's own count of held descriptors
       was above 0 at every edge that the read can show, and every drained
       block must read empty = 1 with 1024 - ``DEST_SLOTS`` free buffers.
       It shares a run with ``test=rotation`` (``+test=rotation,status_empty``).

Release 1.1 counted only the queue manager, the dequeue side and the framer
in STATUS empty, and this document listed the skid buffers as a known gap.
``test=status_empty`` was added first and fails on the RTL of release 1.1 on
all four ports (Limmat-DCS runs, STATUS empty and the skid buffers). The RTL
change that followed makes it pass, and it runs with the others in the
mutant runs.

Results
-------

The figures below come from the sign-off run of the commit that the README
names. Sign-off runs the same checks at both grades. On the layout of run 42 the
function figures (bench, coverage, mutants, gate-level runs) were the same at
both grades in run 43, bar the MBIST cycle count (2,925 at 850 MHz, 3,020 at
1 GHz, of 5,000).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Limit
     - Result
   * - Bench runs on the RTL
     - all pass
     - 12 of 12 pass
   * - Bench on the synthesised and routed netlists (gatesim)
     - all pass
     - all pass
   * - Line and branch coverage
     - 90% each
     - 99.7%, 99.2%
   * - Mutants caught, default draw, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 20 of 20

Mutants of other draws
----------------------

The sign-off command draws its mutants from the expressions' text, and
``--seed`` gives another draw. Draws 2 and 3 were run as probes on the bench
that adds ``test=mbist_fault`` (``signoff run signoff/limmat_dcs.toml --only
mutants --seed N``), and each
survivor was answered with a better test where the specification defines the
behaviour it changes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Draw
     - All, control
     - Survivors and the tests that now catch them
   * - 2
     - 30 of 30, 19 of 20
     - A core register read served in every cycle and the stuck MBIST
       address and background bits are caught by ``test=registers`` and
       ``test=mbist_fault``. The AHB read-data register that loads in every
       cycle survives (see Known gaps).
   * - 3
     - 30 of 30, 20 of 20
     - The AHB busy status held low is caught by the ERROR timing in
       ``test=registers``, and two MBIST mutants that skip the context tables
       by ``test=mbist_fault``.

Before these tests, draw 2 caught 16 of 20 control mutants and draw 3 caught
29 of 30 mutants and 18 of 20 in control logic.

Own checks
==========

Each own check is a short simulation or script with a ``make`` target, and a
``-bad`` twin that feeds it a broken input and passes only if the check
refuses it. ``make signoff`` builds both outlines, runs the sign-off command
for ``limmat_dcs`` (into ``build/signoff/full``), ``limmat_dcs_1ghz``
(``build/signoff/full-1ghz``) and ``limmat_dcs_compact``
(``build/signoff/compact``) side by side, and then the own checks on each
outline's routed netlist and hand-off, the compact one with ``OUTLINE=compact``
(the 1 GHz STIL files are the released outline's only), and last the crossing
cases on the RTL. CI runs the scan and RAM-sequential checks on the placed
netlist, ``check-crossings`` and ``check-design-grades``, and
it runs sign-off's ``lock`` and ``design`` checks and the early sign-off on
the placed DEF for the 1 GHz configuration as well as for 850 MHz. For the
compact outline CI runs sign-off's ``lock`` and ``design`` checks and the flow
through global placement with its floorplan and scan checks; its early
sign-off, equivalence and placed-netlist simulations are left out of CI to
keep CI's time, and are covered by ``make signoff``. The simulations run without timing. The cell models are the
kit's, with 10 ps on flop outputs, and the macros are the project's models.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - What it does
     - Bad input
   * - ``check-scan``
     - Shifts patterns through all sixteen chains, with the inversion of
       each chain, and compares what comes out.
     - One flop's scan input tied low.
   * - ``check-xprop``
     - Four-state simulation from unknown state. No control output may be
       unknown in 400 cycles after the resets are released, on the RTL and
       on the netlist.
     - The AHB reset held off, so that the slave's outputs stay unknown.
   * - ``check-mbist``
     - MBIST through the TAP on the netlist. All twelve macros must pass
       within 5,000 core cycles.
     - A macro model with a stuck bit.
   * - ``check-ramseq``
     - RAM-sequential patterns through the chains. Scan loads write two words
       into each macro, four clk pulses at 1.176 ns read them back, and the
       flops behind the read data must hold the expected bits.
     - A link bank model with a stuck bit.
   * - ``check-status``
     - ``test=status_empty`` on the routed netlist.
     - The RTL of release 1.1 (commit ``65aa621``, before the STATUS empty
       fix), taken from the history with ``git archive``, must fail the same
       test (``check-status-bad``). A clone without that commit fails the
       check.
   * - ``check-targets``
     - SLVT share of instances, hold-buffer area and scan-stitch wirelength
       on the routed design and on a global route of the database after
       global routing, and the utilisation. Skew at the port registers is
       left to the sign-off command's clock check. The layout of run 42
       meets every limit (specification, sections Macro placement, Test and
       Timing).
     - A layout with every cell swapped to SLVT.
   * - ``check-stil``, ``check-stil-ramseq``, ``check-stil-mbist``
     - The STIL procedures, RAM-sequential patterns and MBIST pattern, read
       from the hand-off files of one grade (850 MHz unless
       ``STIL_GRADE=1ghz`` is given) and applied to the routed netlist cycle
       by cycle.
     - A procedure file with a wrong chain length (``check-stil-bad``). A
       link bank model with a stuck bit (``check-stil-mbist-bad``).
   * - ``check-sdc``
     - The stand-alone constraints of each grade, mode and corner, read back
       on the hand-off netlist and SPEF, against the worst setup and hold
       slack of that grade's sign-off report within 1 ps.
     - An egress output budget raised by 1 ns in the 850 MHz ``func_slow``
       file (``check-sdc-bad``).
   * - ``eco-test``
     - The ECO stage on a test list: equal to the frozen netlist, no router
       violation, slack moved as the list expects.
     - A list that names a missing instance (``eco-bad``).
   * - ``eco-metal``
     - The metal-only ECO stage on the routed layout. ``make signoff`` runs
       only its bad twin.
     - A list that needs an XOR gate, which the spares do not hold, refused
       before anything is changed (``eco-metal-bad``).
   * - ``check-gate-lockstep``
     - Every bench run but the MBIST fault run, with the ungated RTL of
       release 2.0 (commit ``989210e``, from the history) beside the gated
       RTL on the same inputs. The ungated copy takes the present AHB slave,
       which has no clock gate, and the MBIST reset changes of release 2.3
       (``tests/cases/base_crossing_fix.pl``). Where the ungated design knows a value, the
       gated registers (linked and free bitmaps, ready and in-flight bits,
       the register block and the MBIST sequencer, flags and results) and
       every output must equal it on every cycle. The MBIST compare data are
       left out, since they keep stale values outside the test. A clone
       without that commit fails the check.
     - The linked bitmap's enable without its drain term
       (``check-gate-lockstep-bad``).
   * - ``check-crossings``
     - The slave and the register block alone, with a transport delay on
       every crossing wire and the hclk/clk phase swept in 5 ps steps. A
       CTRL write served on the edge on which MBIST mode makes the core busy,
       with the acknowledge 50, 300 and 850 ps behind busy, must answer OKAY
       exactly when CTRL changed. After a one-edge AHB reset with a SCRATCH
       write pending and a CTRL write taken at once, CTRL must never hold the
       SCRATCH data. Request delays above one clk period there stand for a
       first synchroniser stage that resolves late once. On the whole RTL
       with failing link banks, a core reset 0.1 to 9.9 ns after the tck
       edge that enters Select-DR-Scan must never let the TAP capture done
       with a failing bank's flag clear. CI runs it.
     - The RTL of release 2.2 (commit ``30ee7bd``, from the history) must fail
       each of the three cases on its own fault (``check-crossings-bad``).
   * - ``load-share``
     - Not a check: the workload on the RTL, with a count of the cycles on
       which each register group and each of its words changes, for the
       power record (Runs document, Power recovery).
     - None.
   * - ``check-design-grades``
     - Writes the 1 GHz design description from ``design.json`` with clk at
       1.0 ns and compares it with ``designs/limmat_dcs_1ghz.json``. CI runs
       it, and ``make design-grades`` writes the committed file.
     - No twin. A committed file with the period changed to 1.1 ns was
       refused.

   * - ``check-floorplan``
     - Region fill, row segments beside macros, keep-outs, pin sides and
       layers, macro orientation, chain balance and routing layers on the
       placed design.
     - A DEF with a bank turned R180, and settings that allow signals on
       M9.

Sign-off's faults check, at each level, plants five of these bad inputs in a
copy of the project (a cut chain, a stuck SRAM cell for MBIST, for the MBIST
pattern in STIL and for the RAM-sequential patterns, and an ECO list with a
missing instance) and sees each caught. The metal-only ECO list that needs an
XOR gate is refused by ``make eco-metal-bad`` among the own checks.

Known gaps
==========

* ``ahb_hrdata`` has no defined value outside the last cycle of an OKAY read,
  so a fault that changes it only there is not seen. A mutant of draw 2 in
  the AHB read-data register survives for this reason.
* The bench never reads inside the design, so a fault that changes only the
  state of a macro that is written again before it is read cannot be seen.
* The dequeue side re-reads the link of a token held in a stall. The
  cycle-level Murphi model checked the other fix, a linked bit registered
  with the link read (Limmat-DCS design review, row M1). The bench covers the
  re-read with ``test=model_cases``.
* ``check-gate-lockstep`` compares the RTL only. The gated netlist is held
  to the gated RTL by the equivalence checks, and the clock gates' own
  timing is left to static timing.
* The own simulations have no timing. Setup and hold of every path, the
  RAM read paths in capture mode among them, are left to static timing.
* The RAM-sequential patterns leave some macro bits to MBIST (Limmat-DCS
  integration notes, section RAM-sequential patterns), are not written out
  in a tester format and have no fault grading.
