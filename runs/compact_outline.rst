The compact outline
===================

Release 2.2 adds the level ``limmat_dcs_compact``: the netlist of release 2.1
in a die of 161.19 um by 135.0 um (21,761 um², 18.0% below the released
26,551 um²), whose core the first placement fills to 66.3%. The plan is the
specification's section Compact outline, and its review is rows K1 to K8 of
the design review. Runs 51 to 62 and 64 to 66 built the layouts; each layout
run used four threads. Global-route overflow is the router's count of gcell edges
over their adjusted capacity and the tracks by which they exceed it, which the
make target refuses. Setup and hold are the flow's reports at 1 GHz, the
layout's repair target, at the slow and fast corners.

The released outline from the one flow (run 51)
------------------------------------------------

The floorplan, macro, pin, region, grid, spare and scan scripts were made to
serve both outlines from settings (``flow/outline_full.mk``,
``flow/outline_compact.mk``). ``make final`` then rebuilt the released layout
from ``build/flow/synth-256``, and its ``3_3_place_gp.def``, ``3_place.def``,
``6_final.def``, ``6_final.v``, chain order and every line of the final
report equal those of run 48 byte for byte (setup +74.7 ps and hold +11.4 ps
at 1 GHz, 3,133 hold buffers, 38,376 cells, 3.3% SLVT, 5,615.3 um²). The
rebuild was repeated after each later change of the shared scripts, last with
the scripts of the release commit, with the same result.

Attempts at the compact outline
-------------------------------

===  =====================================================  ============  ========
Run  Change                                                 Overflow      Setup
===  =====================================================  ============  ========
52   Plan as written: column and ingress regions            3,426 tracks  +20.4 ps
53   No ingress region, south pins outside the column       not routed    not read
54   Ingress region, initiator port buffers at their pins   8 tracks      +49.5 ps
55   M6 and M7 held back 10%, egress pins over link bank 3  4 tracks      +38.2 ps
56   Dequeue context 1 in the context stack                 6 tracks      +45.5 ps
57   M6 and M7 held back 5%                                 12 tracks     not read
58   No column region (copy of the tree)                    0             +47.8 ps
59   Column region, global placement not timing-driven      7 tracks      not read
60   No column region, placement not timing-driven, 10%     3 tracks      not read
61   No column region, M6 and M7 held back 15%              10 tracks     not read
62   Run 58 in the working tree, to GDS                     0             +59.4 ps
===  =====================================================  ============  ========

Setup is after the clock tree for runs 52 to 56, at global route for run 58
and the flow's final report for run 62.

Run 52 followed the plan. Its global route overflowed by 3,426 tracks on
3,162 gcell edges, 2,598 of them on M6, all at x = 60 to 70 um of the die,
over the column of descriptor bank 0, link bank 0 and dequeue context 0. The
nets there were the initiator ports and the AHB-Lite bus. Global placement
had put 400 of the 509 initiator port buffers and the AHB slave in court A,
70 um from their pins: it keeps every cell that belongs to no region out of
the regions, and the channel's and the column's regions covered the whole
west of the core. Run 53 took the ingress out of its region and moved the
control pins to the lower part of court A, outside the column; it was stopped
after global placement, where 547 cells of the ingress, the arbiter, stood in
court A. Run 54 gave the ingress its region back and moved the initiator port
buffers to their pins after global placement, as the pass-through's already
were: 8 tracks. Runs 55 to 57 worked on the rest at its places. Giving M6 more
of its tracks (10% and 5% held back instead of 15%) and spreading the egress
pins over link bank 3 moved the overflow rather than removing it, and so did
moving dequeue context 1 from the column's north-east corner into the context
stack (run 56), which shortens the dequeue contexts' read path from about
105 um to about 70 um and was kept.

The remaining overflow sat where wires leave the column eastward across
descriptor bank 0. Counting the nets whose pins lie both west of x = 52 um and
east of x = 73 um on the placed design of run 57 gave 1,403, against 224 across
descriptor bank 0 of the released layout: repair buffers that global
placement had made on the pass-through inputs (258 nets whose buffer stood in
court A), the macros' test logic of the context tables, and glue. Runs 58 to
61 were made side by side in copies of the tree to separate the two causes
seen, the column's region and the repair buffers of timing-driven placement.
Without the column region (run 58) 494 nets cross, part of the allocator
spreads from the column into both courts (about 1,100 of its cells in court A
and 2,500 in court B), and the global route has no overflow. With
the region and a placement that is not timing-driven (run 59) 674 cross and 7
tracks remain. Runs 60 and 61 show that the 5% holdback on M6 and M7 is also
needed: 3 tracks without timing-driven placement at 10%, and 10 tracks with
it at 15%.

Run 62 is run 58's settings in the working tree (``make final
OUTLINE=compact``). Its global route equals run 58's, and detailed routing
ended with no router violation and no antenna violation. Run 66, the layout
of release 2.2, is run 62 with wider M9 straps and the same cells and signal
wires (below).

===========================  ================================  ============================
Figure, flow's report        Runs 62 and 66                    Run 48
===========================  ================================  ============================
Setup at SS, 1 GHz           +59.4 ps                          +74.7 ps
Worst setup endpoint         ``u_scheduler.offset_after[12]``  ``u_alloc.other_free[2][9]``
Hold at FF, 1 GHz            +12.5 ps                          +11.4 ps
Cells without taps and fill  39,180                            38,376
Cell area                    5,703.7 um²                       5,615.3 um²
SLVT                         2.9%                              3.3%
Hold buffers                 3,181, 3.72%                      3,133, 3.63%
Stitch, routed               2.58%                             2.85%
Stitch, global route         2.73%                             2.97%
Utilisation, routed          68.1%                             55.2%
===========================  ================================  ============================

Sign-off of run 62 and the VSS drop
-----------------------------------

Run 63 is ``make signoff SIGNOFF_ARGS=--record`` in the working build, the
three levels side by side. At both grades the released layout gave run 49's
figures again, and the 1 GHz level passed. The 850 MHz level failed only its
faults check: its clean run of ``make eco`` failed because a rebuild of the
released layout, started in the working tree and stopped after a few seconds
while the check ran, had cut the router's variables file that the ECO stage
reads. The file was written again, and the release run repeats the level.
The compact level passed every check that ended, slack and the clocks' arrival
included, but the IR check: VDD dropped 1.69% and VSS 2.42%, against 2.4%,
worst at enqueue context 0 in the south-west corner, where the pass-through's
second stage and output buffers also draw. The nearest VSS bumps stand 50 to
55 um away, while a VDD bump stands in that corner. Run 63's compact level
was stopped there.

===  ===============================================  ==============================
Run  Change                                           Result
===  ===============================================  ==============================
64   M8 and M9 straps 2.0 um wide (copy of the tree)  placement changed, 4 tracks of
                                                      global-route overflow
65   M9 straps alone 2.0 um wide (copy of the tree)   placement and routing as run
                                                      62; IR VDD 1.58%, VSS 2.19%
66   Run 65's settings in the working tree, to GDS    DEF equal to run 65's
===  ===============================================  ==============================

The straps of each rail alternate every 3 um, and the deck wants 1 um between
straps of 1 um or more, so 2.0 um is the widest strap. Wider M8 straps moved
the placement and the global route overflowed again (run 64), so M8 keeps
1.6 um. Widening M9 alone changed no cell and no signal wire (run 65's DEF
differs from run 62's only in the special nets and one via definition) and
brought the VSS drop to 2.19% in sign-off's IR check run alone
(``--only ir``). Run 66 is that layout in the working tree.

Hold buffers by class
---------------------

``make hold-classes`` sorts the hold buffers by the endpoint that each string
serves. ``make port-skew`` gives each interface's clock arrival against the
mean arrival over the port registers of its clock, which the port budgets
count from (slow corner, router's timer).

=========================  ======  ======
Class                      Run 48  Run 62
=========================  ======  ======
Pass-through first stage   1,360   964
Other ports                1,007   1,159
Scan links between leaves  599     858
Macro inputs               96      107
Register to register       64      81
Other and mixed            7       12
Total                      3,133   3,181
=========================  ======  ======

============  ===============================  ===============================
Interface     Run 48, mean and registers late  Run 62, mean and registers late
============  ===============================  ===============================
Initiators    -1.5 ps, 399 of 1,045            +3.4 ps, 815 of 1,045
Egress        -5.9 ps, 12 of 168               +5.3 ps, 164 of 168
Pass-through  +2.2 ps, 571 of 1,152            -3.8 ps, 218 of 1,152
============  ===============================  ===============================

The padding at the port registers follows from their clock arrival against
that mean. Every input's minimum delay is 0 ps after the mean arrival, so the
data of a port reach a register whose clock comes after the mean with that
difference less in hand, and hold needs the difference plus the flop's hold
time, the 8 ps of hold uncertainty and the flow's 15 ps margin, less the
delay of the port buffer and its wire, in delay cells. A register at the mean
still needs about 1.7 cells a bit for the hold time and margins: in run 62 the
pass-through registers arrive 3.8 ps before the mean on average and take 964
cells, 1.7 for each of their 576 input bits, and in run 48, 2.2 ps after it,
they took 1,360, 2.4 a bit. The initiator and egress registers moved the
other way, after the mean, and their class grew from 1,007 to 1,159.

Scan links between leaves grew from 599 to 858; the cause was not traced.

What was not tried
------------------

The column region was not resized or split, and timing-driven placement was
kept. Runs 58 to 61 ran in copies of the tree with the settings on the command
line. The spare pitch of 18 um was set on the first floorplan (61 groups) and
not varied.
