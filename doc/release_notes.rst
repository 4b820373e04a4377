=========================
Limmat-DCS release notes
=========================

Release 2.3
===========

:Commit: the commit that brings these notes; its layouts are those of
         ``ccc9dcb``
:RTL: ``rtl/`` with the three crossing repairs
:Sign-off: run 81, ``make signoff SIGNOFF_ARGS=--record`` of all three levels
           in the working build, SIGNOFF PASS at each (Runs document, The
           crossing repair); no run from a clean clone
:Status: every target met at all three levels

What changed
------------

* The AHB slave withdraws a raised request only after busy has been seen
  without the acknowledge in the hclk cycle before. A register write served
  on the clk edge on which the core became busy could be answered ERROR
  although it was performed, because the acknowledge and busy cross through
  separate synchronisers.
* The slave loads the address, write flag and write data for the core only
  while no request is raised and no hold-off runs. After an AHB reset the
  core could still serve the pending request once its first synchroniser
  stage resolved late, with the next transfer's address.
* The MBIST fail flags change only at a start, the synchroniser of
  ``mbist_mode`` and ``mbist_start`` takes no core reset, and the start
  detector can only fall during one. A core reset could clear the flags while
  the TAP still read done, which captured a pass for failing macros. No run
  starts after a core reset while the TAP still holds ``mbist_start``.
* New own checks: ``make check-crossings`` (in CI) and
  ``make check-crossings-bad``, which refuses the RTL of release 2.2 on each
  fault. The lockstep check's ungated reference takes the same changes.
* Both outlines were laid out again. The global-route stage ends with a full
  route of the repaired netlist, the compact outline holds M5 back by 15%,
  and the clock-tree stage sizes up a tree buffer whose transition exceeds
  70 ps. New timing-ECO test lists name the new layouts' worst paths; the
  lists of release 2.2 keep ``-2.2`` in their names and run at ``30ee7bd``.
* The interface now gives the bound of two header beats after egress is
  disabled, STATUS empty reading 0 for up to four clk cycles after the block
  empties, the clk edges on which the counters count, a busy ERROR after wait
  states in the AHB hold-off, the edge on which Test-Logic-Reset clears the
  mode bits, and the outcome of a core reset against a pending access. The
  specification counts the MBIST run to the 2,565th rising clk edge, and the
  integration notes give 1.97 ns left inside for ``tdo``.

Figures against the targets
---------------------------

Sign-off run 81 on the layouts of runs 80 (released) and 78 (compact).

=============================================  ==================  =================  =================  =================
Target                                         Limit               Released, 850 MHz  Released, 1 GHz    Compact, 850 MHz
=============================================  ==================  =================  =================  =================
Setup, every mode, SS, extracted               0 ps slack          +209.6 ps          +42.9 ps           +212.6 ps
Hold, every mode, FF, extracted                0 ps slack          +7.6 ps            +7.6 ps            +12.8 ps
Skew at the port registers, clk                5% of the period    7.5 ps             7.5 ps             12.4 ps
MBIST through the TAP, clk cycles              under 5,000         2,925              3,020              2,925
SLVT share of instances                        at most 28%         2.2%               2.2%               3.9%
Hold-buffer area                               under 8% of cells   3.19%              3.19%              3.44%
Scan-stitch wirelength, routed (global route)  at most 3%          2.85% (2.98%)      2.85% (2.98%)      2.56% (2.71%)
Static IR drop, VDD and VSS, workload          2.4%                1.83%, 1.44%       2.14%, 1.69%       1.58%, 2.19%
Logic power at the workload                    none                11.72 mW           13.74 mW           12.57 mW
Power at the workload                          none                82.3 mW            96.5 mW            83.3 mW
Placed cells                                   none                37,872             37,872             38,816
Cell area                                      none                5,623.1 um²        5,623.1 um²        5,673.4 um²
DRC, LVS, routing                              no violation        0                  0                  0
=============================================  ==================  =================  =================  =================

Known gaps
----------

* The compact global route still has little margin; it closes with M5 and
  M6 and M7 held back less than the platform's quarter and a full route after
  the repairs.
* The released outline's scan stitch at global route is 2.98%, 0.02 points
  under its limit.
* A core reset in the clk cycle after an access is served can shorten the
  acknowledge to one clk cycle, and the access then completes with ERROR;
  the interface allows either answer.
* The gaps of release 2.2 remain: no transition-fault grading, abstract
  typical-only SRAM views counted twice in power, the AHB read-data mutant,
  a used spare flop needing a clock from the tree, views not read in a
  chip-level flow, and the released level's bump feed points 0.27 um off the
  present checkerboard.


Release 2.2
===========

:Commit: ``30ee7bd``
:RTL: ``rtl/`` of release 2.1, unchanged
:Sign-off: run 63 (the released outline's two levels in the working build with
           ``--record``), run 67 (the compact outline with ``--record``)
           and run 68, ``make signoff SIGNOFF_ARGS=--release`` from a
           clean clone of ``30ee7bd`` at all three levels (Runs document,
           Sign-off from a clean checkout)
:Status: every target met at all three levels, the compact outline's die-area goal included

What changed
------------

* A derivative in a compact outline, the level ``limmat_dcs_compact``: the
  netlist of release 2.1 in a die of 161.19 um by 135.00 um (21,761 um²,
  18.0% below 26,551 um²), whose core of 156.87 um by 130.68 um the first
  placement fills to 65.1% by the specification's count (66.3% measured). It
  keeps the RTL, the constraints and port budgets of 850 MHz, the four modes,
  both corners, the interface edges, the 16 chains, MBIST, the TAP and the
  signal and power layers. It is signed off at 850 MHz; the 1 GHz grade is not
  asked of it (specification, section Compact outline).
* Macro arrangement ``courts``: the descriptor banks in two facing pairs along
  the north edge as before, each link bank directly below a descriptor bank
  facing the lower part of a court, the enqueue contexts and dequeue context 1
  stacked beside the enqueue column, dequeue context 0 below descriptor
  bank 0. The pass-through channel moves to the west edge, 20 um wide, with
  the ingress in a region between its stages and the initiator pins along
  the ingress. The enqueue column has no region. The egress pins stand on M6
  in front of link bank 3, and the control, scan and clock pins in the lower
  part of court A. The M9 bump straps are 2.0 um wide, and M6 and M7 are held
  back 5% at global route. Spare groups on an 18 um grid, 61 of them.
* One flow for both outlines: ``OUTLINE=full`` or ``OUTLINE=compact`` selects
  the settings of ``flow/outline_full.mk`` or ``flow/outline_compact.mk``; the
  macro script holds both arrangements, and the pin, region, grid, spare and
  scan scripts find the core, macros and ports by query. The released layout
  rebuilt from these scripts is identical to release 2.1's (run 51), and its
  sign-off repeated run 49's figures (run 63).
* The compact outline's own views in ``views/compact``, its bump feed points,
  its sign-off configuration with ``[[rebuilt]]`` entries and faults, and its
  ECO base and test list (``make eco-test OUTLINE=compact``). ``make signoff``
  builds both layouts and signs off the three levels side by side on four
  threads each.
* The plan was reviewed by a reviewer who read only the requirements and the
  specification; its eight findings are rows K1 to K8 of the design review.
* Corrections: a stage's stamp hashes only the settings that the layout reads,
  so ``make signoff SIGNOFF_ARGS=--record`` after ``make final`` lays nothing
  out again; the stamps of the two outlines no longer race on the shared
  synthesis stamp; the malformed table of the closure record is mended; the
  README gives the synthesized cells as run 63 measured them (30,086); the
  port-skew report gives each interface's mean arrival; the placed IR estimate
  reads its constraints without the slow library's driving cells; the scan
  order finds its lockup blocks' chains until they settle; the verification
  document counts five planted faults, not six.

Figures against the targets
---------------------------

The compact outline against release 2.1 at 850 MHz (run 63 for the released
outline, run 67 for the compact one).

=============================================  ==================  =================  =================
Target                                         Limit               Compact, 850 MHz   Released, 850 MHz
=============================================  ==================  =================  =================
Die area                                       at most 21,800 um²  21,760.7 um²       26,550.9 um²
First placement, by the count                  at least 65%        65.1% (66.3%)      53.6% (53.9%)
Setup, every mode, SS, extracted               0 ps slack          +196.6 ps          +189.3 ps
Hold, every mode, FF, extracted                0 ps slack          +11.6 ps           +11.5 ps
Skew at the port registers                     5% of the period    pass, clk 12.1 ps  clk 18.0 ps
Descriptors in per cycle, workload             1.0                 1.0                1.0
Cycles per batch of 16, workload               17.0                17.0               17.0
MBIST through the TAP, clk cycles              under 5,000         2,925              2,925
SLVT share of instances                        at most 28%         2.9%               3.3%
Hold-buffer area                               under 8% of cells   3.72%              3.63%
Scan-stitch wirelength, routed (global route)  at most 3%          2.58% (2.73%)      2.85% (2.97%)
Spare cells                                    1 to 2%             1.76%              1.41%
Static IR drop, VDD and VSS, workload          2.4%                1.58%, 2.19%       1.83%, 1.44%
Logic power at the workload                    none                12.45 mW           11.79 mW
Power at the workload                          none                83.2 mW            82.4 mW
Placed cells                                   none                39,180             38,376
Cell area                                      none                5,703.7 um²        5,615.3 um²
DRC, LVS, routing                              no violation        0                  0
=============================================  ==================  =================  =================

At 850 MHz the compact outline's worst setup path runs, as the released one's, from ``egr_ready`` into the framer (its clock gate's enable), +196.6 ps against +189.3 ps, so the smaller outline costs no setup margin at the specification's clock, where the egress port budget sets the worst path. At the 1 GHz repair target the flow's report gives +59.4 ps against +74.7 ps: the worst path moves from the allocator's free count to the scheduler's pick (``u_scheduler.offset_after[12]``), whose winner buffer drives 26.4 fF.

Known gaps
----------

* The compact global route closes only with M6 and M7 held back by 5% and
  without the enqueue column's region; it has little margin (Runs document,
  The compact outline).
* The compact VSS drop has the least margin of any rail, with four VSS bumps.
* The gaps of release 2.1 remain: no transition-fault grading, abstract
  typical-only SRAM views counted twice in power, the AHB read-data mutant,
  a used spare flop needing a clock from the tree, the released outline's
  stitch at global route 0.03 points under its limit, and views not read in a
  chip-level flow.
* The released level's bump feed points lie 0.27 um lower than the
  checkerboard centred on the present die; they are left as signed off.


Release 2.1
===========

:Commit: ``0d7bb8a``
:RTL: ``rtl/`` with clock gating of the idle register groups; the layout is
      built from it
:Sign-off: run 48, both levels in the working build with ``--record``, and
           run 50, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
           of ``0d7bb8a``: SIGNOFF PASS at both grades (Runs document,
           Sign-off from a clean checkout)
:Status: every target met at both speed grades, the logic-power target
         included

What changed
------------

* Clock gating of the register groups that keep their value in most cycles,
  152 new gates over 2,784 flops (Limmat-DCS specification, section Clock
  gating; Runs document, Power recovery). Each enable covers every cycle in
  which its registers can change and comes from a register. No port or
  register behaviour, cycle count, order or latency changes, and the bench is
  unchanged.

  ============================  =========  ======================================  =========  ========  ========
  Group                         Grain      Enable                                  Changes    Before    After
  ============================  =========  ======================================  =========  ========  ========
  Linked bitmap, 1,024 flops    16 bits    reset, drain into the word, write       2.6% a     1.005 mW  0.074 mW
                                           while the candidate is in the word      word
  Free bitmaps, 1,024 flops     16 bits    reset, release into the word, lowest    2.7% a     1.006 mW  0.074 mW
                                           free word while a write or an empty     word
                                           candidate can load it
  Scheduler slot bits, 512      16 slots   reset, drain or release into the        1.0% a     0.526 mW  0.183 mW
                                           group, request in the group             group
  Counters, upper 24 bits, 96   a counter  reset, clear, event with the low byte   0.3%       0.135 mW  0.038 mW
                                           all ones
  Register answer, 33           all        served request                          0.1%       0.034 mW  0.000 mW
  Control and scratch, 34       all        reset, allowed write                    0%         0.035 mW  0.000 mW
  MBIST, 61                     2 gates    reset, MBIST mode and one edge after;   0% to      0.062 mW  0.000 mW
                                           test running or check pending           95.9%
  ============================  =========  ======================================  =========  ========  ========

  Changes is the share of workload cycles on which a word or group changes
  value, and the power is that of the group's flops at 850 MHz (runs 45 and
  46). The counters' before figure covers all 128 counter flops.
* The clock tree builds a subtree below each gate, and the placer puts each
  gate next to its flops (median 1.0 um from the centre of its sinks). The
  trunk of clk fell from 327 to 194 buffers and its sinks on the free clock
  from 4,535 to 1,751. Clock power at 850 MHz fell from 2.81 to 2.16 mW.
  Latency rose by about 5 ps and skew from 15.9 to 17.4 ps, and hold repair
  added 795 buffers, most of them on the pass-through and port inputs.
* Logic power (clock, sequential and combinational) at the workload fell from
  14.86 to 11.78 mW at 850 MHz and from 17.43 to 13.81 mW at 1 GHz, 20.7% and
  20.8%. By kind at 850 MHz: flops 7.07 to 4.67 mW, clock buffers 2.79 to
  2.07 mW, clock gates 0.02 to 0.09 mW, hold buffers 0.19 to 0.29 mW, port
  buffers 1.34 to 1.36 mW, other buffers 0.77 to 0.69 mW, other logic 2.69 to
  2.62 mW. A power recovery by sizing on paths with slack resized 4 cells and
  saved nothing, so it was not kept (run 47).
* The RAM-sequential patterns load the MBIST check flag, which opens the gate
  of the read-data summaries in capture (design review, row G6).
* New checks: ``make check-gate-lockstep`` runs every bench run with the
  ungated RTL of release 2.0 beside the gated one and compares the gated
  registers and every output on every cycle. ``make load-share``,
  ``make power-record`` and ``make clock-gates`` give the power record, and
  the clock-gate enables are a class of ``make path-classes``.
* The layout is new, so every view is rebuilt, the ECO test lists name cells
  of the new layout, scan pins moved (integration notes, Pin map) and the
  routed layout is the base of the next metal-only ECO.
* Releases are named by their commit, since a clone of main carries no tags.
  The integration notes' pin map, the comment of the STIL scan-length case and
  the Runs document's claim on SLVT leakage were corrected.

Figures against the targets
---------------------------

From run 49, except the release 2.0 column (run 43, and run 45 for the logic
power).

=============================================  ======================  ==================  ==================  ==================
Target                                         Limit                   2.1 at 850 MHz      2.1 at 1 GHz        2.0 at 850 MHz
=============================================  ======================  ==================  ==================  ==================
Die area                                       26,550 to 26,551.5 um²  26,550.9 um²        26,550.9 um²        26,550.9 um²
Setup, every mode, SS, extracted               0 ps slack              +189.3 ps           +78.9 ps            +181.0 ps
Hold, every mode, FF, extracted                0 ps slack              +11.5 ps            +11.5 ps            +7.7 ps
Skew at the port registers                     5% of the period        clk 18.0 ps         clk 18.0 ps         clk 7.1 ps
Descriptors in per cycle, workload             1.0                     1.0                 1.0                 1.0
Cycles per batch of 16, workload               17.0                    17.0                17.0                17.0
MBIST through the TAP, clk cycles              under 5,000             2,925               3,020               2,925
SLVT share of instances                        at most 28%             3.3%                3.3%                2.7%
Hold-buffer area                               under 8% of cells       3.63%               3.63%               2.77%
Scan-stitch wirelength, routed (global route)  at most 3%              2.85% (2.97%)       2.85% (2.97%)       2.85% (2.96%)
Static IR drop, worst rail, workload           2.4%                    1.83% (estimate)    2.14% (estimate)    1.83% (estimate)
Logic power at the workload                    12% below 2.0           11.79 mW            13.81 mW            14.86 mW
Power at the workload                          none                    82.4 mW (estimate)  96.6 mW (estimate)  85.5 mW (estimate)
Placed cells                                   none                    38,376              38,376              37,919
Cell area                                      none                    5,615.3 um²         5,615.3 um²         5,544.2 um²
DRC, LVS, routing                              no violation            0                   0                   0
Coverage, lines and branches                   90%                     100%, 99.4%         100%, 99.4%         99.7%, 99.2%
Mutants, all and control                       85%, 70%                100%, 100%          100%, 100%          100%, 100%
=============================================  ======================  ==================  ==================  ==================

The logic-power limits are 13.08 mW at 850 MHz and 15.34 mW at 1 GHz (release
2.0 at 1 GHz: 17.43 mW). The worst setup path at 1 GHz runs from the read
data of enqueue context table 0 into the allocator's free count
(``u_alloc.other_free[0][9]``), and at 850 MHz from ``egr_ready`` to the
framer's holding register. The worst hold path at both grades is
``init3_data[52]`` into its ingress skid entry.

Known gaps
----------

* No transition-fault grading. Some SRAM bits are reached by MBIST only.
* Power, IR drop and the paths through the SRAMs rest on abstract,
  typical-only SRAM views, and the macros count about twice in power. The
  macro clocks are not gated, since the kit's views charge every clock edge.
* The pass-through and the port buffers take 4.72 of the 11.79 mW of logic
  power at 850 MHz; the specification fixes them.
* ``check-gate-lockstep`` compares the RTL; the netlist is held to the RTL by
  the equivalence checks. The own simulations run without timing.
* A mutant of the second draw survives in the AHB read-data register.
* The views have not been read in a chip-level flow.
* The scan stitch at global route is 0.03 points under its limit.
* A used spare flop would need a clock from the tree.
* The design review of the clock gating ended during its fifth finding, so
  any later finding of it was not received (design review, rows G1 to G6).

Release 2.0
===========

:Commit: ``989210e``
:RTL: ``rtl/`` of release 1.2, unchanged; the layout is built from it
:Sign-off: run 43, both levels in the working build with ``--record``, and
           run 44, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
           of ``989210e``: SIGNOFF PASS at both grades (Runs document,
           Sign-off from a clean checkout)
:Status: every target met at both speed grades, 850 MHz and 1.0 GHz

What changed
------------

* A 1.0 GHz speed grade, signed off as ``limmat_dcs_1ghz`` beside
  ``limmat_dcs`` at 850 MHz on the same layout. At 1 GHz clk is 1,000 ps in
  the functional, capture and MBIST modes and the core-clock port budgets keep
  their share of the period: initiators 383 ps, egress 400 ps, pass-through
  361 ps on each side. The AHB-Lite, scan and TAP budgets, the uncertainty and
  the derates are unchanged (integration notes, sections Port timing and
  Clocks).
* The constraints of both grades come from one table in
  ``constraints/grade.sdc``, selected by ``SPEED_GRADE``. The hand-off has the
  stand-alone constraints and the STIL files of each grade, in ``850mhz`` and
  ``1ghz`` folders; the 1 GHz STIL files pulse clk at 1,000 ps (integration
  notes, sections Hand-off views and STIL files).
* No RTL change. On release 1.2's layout the 1 GHz grade failed at 161
  endpoints, worst -102.1 ps, in the allocator's free count and candidate
  search, the scheduler's pick and the enqueue context read into the
  allocator. Each missed by less than 11% of the period, on cells that repair
  had sized for 1,176 ps. With synthesis and repair aimed at 1,000 ps no path
  class fails at placement, after the tree or routed (Runs document, The 1 GHz
  speed grade).
* The layout is built from ``rtl/``, so the STATUS empty fix of release 1.2 is
  in the synthesized logic rather than on spare cells. The base of release 1.2
  and its configuration are retired, and this layout is the base of the next
  metal-only ECO (integration notes, section ECOs). Release 1.2 stays
  buildable from its commit, ``ffac223``.
* The layout is new, so every view is rebuilt, scan pins moved and the chains
  hold 479 to 488 flops (integration notes, Hand-off views).

Figures against the targets
---------------------------

From run 43, except where a release 1.2 figure is given for comparison.

=============================================  ======================  ==================  ===================  ==================
Target                                         Limit                   2.0 at 850 MHz      2.0 at 1 GHz         1.2 at 850 MHz
=============================================  ======================  ==================  ===================  ==================
Die area                                       26,550 to 26,551.5 um²  26,550.9 um²        26,550.9 um²         26,550.9 um²
Setup, every mode, SS, extracted               0 ps slack              +181.0 ps           +54.0 ps             +84.6 ps
Hold, every mode, FF, extracted                0 ps slack              +7.7 ps             +7.7 ps              +12.6 ps
Skew at the port registers                     5% of the period        clk 7.1 ps          clk 7.1 ps           clk 16.5 ps
Descriptors in per cycle, workload             1.0                     1.0                 1.0                  1.0
Cycles per batch of 16, workload               17.0                    17.0                17.0                 17.0
MBIST through the TAP, clk cycles              under 5,000             2,925               3,020                2,925
SLVT share of instances                        at most 28%             2.7%                2.7%                 1.0%
Hold-buffer area                               under 8% of cells       2.77%               2.77%                3.43%
Scan-stitch wirelength, routed (global route)  at most 3%              2.85% (2.96%)       2.85% (2.96%)        2.76% (2.88%)
Static IR drop, worst rail, workload           2.4%                    1.83% (estimate)    2.15% (estimate)     1.84% (estimate)
Power at the workload                          none                    85.5 mW (estimate)  100.2 mW (estimate)  85.7 mW (estimate)
Placed cells                                   none                    37,919              37,919               38,492
Cell area                                      none                    5,544.2 um²         5,544.2 um²          5,590.8 um²
DRC, LVS, routing                              no violation            0                   0                    0
Coverage, lines and branches                   90%                     99.7%, 99.2%        99.7%, 99.2%         99.7%, 99.2%
Mutants, all and control                       85%, 70%                100%, 100%          100%, 100%           100%, 100%
=============================================  ======================  ==================  ===================  ==================

The worst setup path at 1 GHz runs from the read data of enqueue context
table 0 into the allocator's free count (``u_alloc.other_free[2][8]``), and
at 850 MHz from ``egr_ready`` to the framer's holding register. The worst hold
path at both grades is ``scan_in[12]`` into a link queue entry's scan input.

Known gaps
----------

* No transition-fault grading: no tool on this machine grades transition
  faults at this size. Some SRAM bits are reached by MBIST only.
* Power, IR drop and the paths through the SRAMs rest on abstract,
  typical-only SRAM views; sign-off adds the specification's per-macro power
  to the kit's placeholder Liberty power, so the macros count about twice.
* The own simulations run without timing. The MBIST pattern has been read by
  the project's own STIL reader only.
* A mutant of the second draw survives in the AHB read-data register, where
  the interface leaves ``ahb_hrdata`` undefined.
* The SPEF of the two RC corners come from the kit's one set of extraction
  rules, so the fast corner has no RC spread of its own.
* The views have not been read in a chip-level flow.
* The scan stitch at global route is 0.04 points under its limit.
* A used spare flop would need a clock from the tree.

Release 1.2
===========

:Commit: ``ffac223``
:RTL: ``rtl/`` with the STATUS empty fix; the layout's base is the RTL of
      ``65aa621`` in ``base/rtl``
:Sign-off: run 38, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone,
           and run 39, ``make signoff-base SIGNOFF_BASE_ARGS=--record`` for the
           base, both recorded in the Runs document (Sign-off from a clean
           checkout)
:Status: every target met on the layout after the ECO and on the base

What changed
------------

* STATUS empty is set only when no descriptor that a port has transferred is
  held anywhere in the block, the skid buffers included, and none is
  transferred on the edge (Limmat-DCS interface, section Registers). The new
  ``test=status_empty`` failed on the RTL of release 1.1 on all four ports
  (Runs document, STATUS empty and the skid buffers), and review row C1
  records the change.
* The base carries 49 spare cell groups of twelve cells on a 24 um grid,
  71.4 um² or 1.41% of the cells (specification, section Spare cells).
* The fix is taken onto nine spare cells by a metal-only ECO: ``make
  eco-find`` finds the changed register, ``make eco-metal`` maps the change
  list onto the nearest free spares and reroutes the 30 nets whose pins
  changed, and sign-off's ``[frozen]`` table finds no cell added, removed,
  resized or moved (integration notes, section ECOs; Runs document, Spare
  cells and the STATUS empty ECO).
* The layout is new, so every view is rebuilt, ten scan pins moved and the
  chains hold 479 to 488 flops (integration notes, Hand-off views).
* The bench runs ``test=rotation`` and ``test=status_empty`` in one run,
  since sign-off allows twelve runs.

Figures against the targets
---------------------------

From run 38 (after the ECO) and run 39 (the base).

====================================  ======================  =============================  =============================
Target                                Limit                   Release 1.2                    Base
====================================  ======================  =============================  =============================
Die area                              26,550 to 26,551.5 um²  26,550.9 um²                   26,550.9 um²
Setup, every mode, SS, extracted      0 ps slack              +84.6 ps                       +84.6 ps
Hold, every mode, FF, extracted       0 ps slack              +12.6 ps                       +12.6 ps
New paths through the spares          0 ps slack              +467.4 ps SS setup,            none
                                                              +77.2 ps FF hold
Skew at the port registers            5% of the period        clk 16.5 ps                    clk 16.5 ps
Descriptors in per cycle, workload    1.0                     1.0                            1.0
Cycles per batch of 16, workload      17.0                    17.0                           17.0
STATUS empty with descriptors held    never                   never                          24 errors (by design)
SLVT share of instances               at most 28%             1.0%                           1.0%
Hold-buffer area                      under 8% of cells       3.43%                          3.43%
Scan-stitch wirelength                at most 3%              2.76% (2.88% at global route)  2.77% (2.88% at global route)
Static IR drop, worst rail, workload  2.4%                    1.84% (estimate)               1.84% (estimate)
Power at the workload                 none                    85.7 mW (estimate)             85.7 mW (estimate)
DRC, LVS, routing                     no violation            0                              0
Coverage, lines and branches          90%                     99.7%, 99.2%                   as release 1.1
Mutants, all and control              85%, 70%                100%, 100%                     as release 1.1
====================================  ======================  =============================  =============================

Known gaps
----------

* No transition-fault grading: no tool on this machine grades transition
  faults at this size. Some SRAM bits are reached by MBIST only.
* Power, IR drop and the paths through the SRAMs rest on abstract,
  typical-only SRAM views; sign-off adds the specification's per-macro power
  to the kit's placeholder Liberty power, so the macros count about twice.
* The own simulations run without timing. The MBIST pattern has been read by
  the project's own STIL reader only.
* A mutant of the second draw survives in the AHB read-data register, where
  the interface leaves ``ahb_hrdata`` undefined.
* The SPEF of the two RC corners come from the kit's one set of extraction
  rules, so the fast corner has no RC spread of its own.
* The views have not been read in a chip-level flow.
* A timing ECO cannot yet follow the metal-only ECO, since the timing stage
  places cells and starts from the base. A used spare flop would need a clock
  from the tree.

Release 1.1
===========

:Commit: ``332f9a3``, which adds the record of run 32 and these notes to
         ``fe0a530``
:RTL: frozen at ``65aa621``
:Sign-off: run 32, ``make signoff`` from a clean clone of ``fe0a530``, and
           run 33, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
           of ``332f9a3``; both are recorded in the Runs document
           (Sign-off from a clean checkout)
:Status: every target met, the scan stitch included

What changed
------------

* The scan chains are ordered after the clock tree by what the stitch measure
  counts for each link, with a cost for links that hold repair would pad, and
  each chain's ``scan_in`` and ``scan_out`` stand on the south edge below it.
  The stitch falls from 4.98% to 2.83% of the routed signal wire (2.99% at
  global route); the hold buffers rise from 3.78% to 4.27% of the cell area
  (Runs document, Scan stitch).
* ``make check-targets`` splits the stitch by link class.
* The MBIST run through the TAP is handed over as a STIL pattern
  (``stil/limmat_dcs_mbist.stil``), simulated on the routed netlist from the
  file by ``make check-stil-mbist``, and a stuck SRAM cell fails it (a planted
  fault of sign-off's ``faults`` check).
* The scan pins moved, the chains hold 479 to 488 flops and the hclk flops sit
  in chain 1; every view is rebuilt (integration notes, Hand-off views).

Figures against the targets
---------------------------

From run 32 unless a row says otherwise.

====================================  ======================  =============================
Target                                Limit                   Release 1.1
====================================  ======================  =============================
Die area                              26,550 to 26,551.5 um²  26,550.9 um²
Setup, every mode, SS, extracted      0 ps slack              +145.3 ps
Hold, every mode, FF, extracted       0 ps slack              +11.7 ps
Skew at the port registers            5% of the period        clk 11.5 ps (shift 21.4 ps)
Descriptors in per cycle, workload    1.0                     1.0
Cycles per batch of 16, workload      17.0                    17.0
MBIST through the TAP                 under 5,000 cycles      2,908 (routed netlist)
Scan shift, 16 chains                 all pass                pass
Control outputs known after reset     none unknown            none unknown
SLVT share of instances               at most 28%             3.3%
Hold-buffer area                      under 8% of cells       4.27%
Scan-stitch wirelength                at most 3%              2.83% (2.99% at global route)
Static IR drop, worst rail, workload  2.4%                    1.84% (estimate)
Power at the workload                 none                    85.8 mW (estimate)
DRC, LVS, routing                     no violation            0
Coverage, lines and branches          90%                     99.7%, 99.2%
Mutants, all and control              85%, 70%                100%, 100%
====================================  ======================  =============================

Known gaps
----------

* No transition-fault grading: no tool on this machine grades transition
  faults at this size. Some SRAM bits are reached by MBIST only.
* Power, IR drop and the paths through the SRAMs rest on abstract,
  typical-only SRAM views; sign-off adds the specification's per-macro power
  to the kit's placeholder Liberty power, so the macros count about twice.
* The own simulations run without timing; at-speed capture through the SRAM
  read paths is timed only by static timing. The MBIST pattern has been read
  by the project's own STIL reader only.
* A mutant of the second draw survives in the AHB read-data register, where
  the interface leaves ``ahb_hrdata`` undefined.
* The SPEF of the two RC corners come from the kit's one set of extraction
  rules, so the fast corner has no RC spread of its own.
* The views have not been read in a chip-level flow, and no functional ECO
  has been taken.
* The stitch at global route has 0.01 points of margin, so a new layout can
  cross the limit there before it does routed.

Release 1.0
===========

:Commit: ``dbd4951`` (``f5e0473``, the port-skew report and the record of its
         sign-off run)
:RTL: frozen at ``65aa621``
:Sign-off: run 25, ``make signoff`` from a clean clone of ``f5e0473``
           (SIGNOFF PASS), and run 26, ``make signoff SIGNOFF_ARGS=--release``
           from a clean clone of ``dbd4951`` (SIGNOFF PASS with the release bars);
           both are recorded in the Runs document (Sign-off from a clean
           checkout)
:Status: not signed off: the scan-stitch target is missed (below)

What the release holds
----------------------

The routed block ``limmat_dcs`` in ASAP7 at 850 MHz: a die of 178.146 um by
149.040 um, twelve SRAM macros, 38,085 standard cells in the routed layout and
7,732 scan flops in 16 chains. ``make handoff`` builds the hand-off package
(routed database, GDS, DEF, netlist, SPEF at the maximum and minimum RC
corners, Liberty at SS and FF, LEF abstract, stand-alone constraints of each
mode and corner, chain order, and the STIL procedures and RAM-sequential
patterns) with a manifest of checksums; the small views are committed in
``views/`` and sign-off's rebuilt check compared them with the ones it built
(14 of 14 items). The integration notes give the pin map, port timing, power,
clocks, modes, reset sequencing, test procedures, hand-off files and ECOs.

Figures against the targets
---------------------------

From run 25 unless a row says otherwise.

====================================  ======================  ======================
Target                                Limit                   Release 1.0
====================================  ======================  ======================
Die area                              26,550 to 26,551.5 um²  26,550.9 um²
Setup, every mode, SS, extracted      0 ps slack              +227.6 ps
Hold, every mode, FF, extracted       0 ps slack              +13.3 ps
Skew at the port registers            5% of the period        17.2 ps
Descriptors in per cycle, workload    1.0                     1.0
Cycles per batch of 16, workload      17.0                    17.0
MBIST through the TAP                 under 5,000 cycles      2,908 (routed netlist)
Scan shift, 16 chains                 all pass                pass
Control outputs known after reset     none unknown            none unknown
SLVT share of instances               at most 28%             5.0%
Hold-buffer area                      under 8% of cells       3.78%
Scan-stitch wirelength                at most 3%              4.98%, missed
Static IR drop, worst rail, workload  2.4%                    1.84% (estimate)
Power at the workload                 none                    85.7 mW (estimate)
DRC, LVS, routing                     no violation            0
Coverage, lines and branches          90%                     99.7%, 99.2%
Mutants, all and control              85%, 70%                100%, 100%
====================================  ======================  ======================

Changes since the layout of run 22
----------------------------------

* The chains are stitched again after the clock tree, leaf by leaf: hold
  buffers 5,251 to 3,284, hold slack at FF +7.4 to +13.3 ps, setup slack at SS
  +175.8 to +227.6 ps (Runs document, Hold buffers by endpoint).
* The stitch measure counts every buffer string of a link (Runs document,
  Scan stitch).
* The ECO stage (``make eco``), the STIL files and their simulation, the
  stand-alone constraints and their check against sign-off, and the
  hand-off package with committed views.
* The outline is a goal of the locked limits.

Known gaps
----------

* Scan-stitch wirelength, 4.98% against 3%: the links between flops alone
  need about 3.3% of the signal wire at this placement's density, so no chain
  order meets the limit. Listed in ``signoff/pending``.
* No transition-fault grading: no tool on this machine grades transition
  faults at this size. Some SRAM bits are reached by MBIST only.
* Power, IR drop and the paths through the SRAMs rest on abstract,
  typical-only SRAM views; sign-off adds the specification's per-macro power
  to the kit's placeholder Liberty power, so the macros count about twice.
* The own simulations run without timing; at-speed capture through the SRAM
  read paths is timed only by static timing.
* A mutant of the second draw survives in the AHB read-data register, where
  the interface leaves ``ahb_hrdata`` undefined.
* The SPEF of the two RC corners come from the kit's one set of extraction
  rules, so the fast corner has no RC spread of its own.
* The views have not been read in a chip-level flow, and no functional ECO
  has been taken.
