The crossing repair
===================

Release 2.3 repairs three clock-domain crossings of the register and MBIST
paths and takes the repaired RTL into both outlines by new layout runs. The
ports, modes, budgets, floorplans and macro places are those of release 2.2.
Runs 69 to 78 and 80 built the layouts, each layout run on four threads, and
runs 79 and 81 signed them off. Setup and hold are the flow's reports at 1 GHz, the repair
target of both layouts, at the slow and fast corners. Overflow is the
router's count of tracks over the adjusted capacity, which the make target
refuses.

Release 2.2 rebuilt (run 69)
----------------------------

The build folder was empty on this machine. ``make layouts`` at commit
``5c334ad`` rebuilt both layouts of release 2.2, and their final reports equal
those of runs 48 and 66 line for line (released outline: +74.7 ps, +11.4 ps,
3,133 hold buffers, 38,376 cells, 5,615.3 um²; compact outline: +59.4 ps,
+12.5 ps, 3,181 hold buffers, 39,180 cells, 5,703.7 um²).

Faults and tests
----------------

``make check-crossings-bad`` runs the three new crossing cases on the RTL of
release 2.2, and each stops on its own fault::

  check-crossings-bad: mbist_entry refused, 471 phases answered ERROR with CTRL written at MBIST entry
  check-crossings-bad: ahb_reset refused, 420 phases with the SCRATCH data in CTRL after an AHB reset
  check-crossings-bad: mbist_reset refused, 15 captures with done and the link banks' flags cleared by a core reset

The first two sweep the hclk/clk phase in 5 ps steps over a unit test of the
AHB slave and the register block with a delay on each crossing wire. The AHB
reset case fails only where the core's request synchroniser resolves late
once: with every path within one clk period and a clean capture, the old
request is served 296 ps before the next transfer's address phase at the
latest, so its request delays of 1.8 and 2.2 ns stand for a first stage that
resolves one clk cycle late (130 and 290 bad phases of 2,000; none at 1.176
and 1.4 ns). On the repaired RTL all three cases pass with no bad phase or
capture. The lockstep check of the clock gates failed on the repaired RTL
(the MBIST flags and start detector keep no reset, and one AHB output bit
moved by an hclk cycle in the ``resets`` and ``mbist`` runs) until its ungated
reference took the same changes. Sign-off's bench, coverage and mutant checks
passed on the repaired RTL before any layout (17 of 17 runs, 3 of 3 and 2 of 2
items).

The compact global route (runs 70 to 77)
----------------------------------------

===  ==================================================  ============  ========  ========
Run  Change                                              Overflow      Setup     Hold
===  ==================================================  ============  ========  ========
70   Repaired RTL, flow of release 2.2                   2 tracks      +53.3 ps  +15.0 ps
71   Full global route at the end of the stage           1 track       not read  not read
72   And a second one without timing weights             1 track       not read  not read
73   Full route in a fresh session, no timing weights    1 track       +43.2 ps  -6.7 ps
74   Channel 21 um wide (copy of the tree)               2 tracks      not read  not read
75   M3 and M5 cut by 15% and 10% in the channel         203 tracks    +36.3 ps  +15.0 ps
76   M5 held back 15%                                    1 track       +50.9 ps  +15.0 ps
77   M5 held back 15% and the full global route          0             +54.0 ps  +13.5 ps
===  ==================================================  ============  ========  ========

Setup and hold are at global route. The released outline routed without
overflow in every run, and run 70 took it to GDS (+38.5 ps, +9.0 ps).

In run 70 the compact layout's first global route ended without overflow,
but the reroutes that follow the repairs at global route spent three passes
on 86 tracks and left 2, in the ingress stretch of the pass-through channel::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 86. Rerouting them with the nets around the congestion, in up to 3 passes.
  comment: capacity:19 usage:20 congestion:1
  bbox = (15.9600, 68.4000) - (16.5300, 68.9700) on Layer -
  comment: capacity:22 usage:22 congestion:1
  bbox = (3.4200, 82.6500) - (3.9900, 83.2200) on Layer -

The repaired RTL adds 12 flops to the AHB slave, and global placement moved
enough for the channel, which the release held at its capacity, to lose its
last tracks. Rerouting the repaired netlist in full (run 71) cleared the
channel but left 1 track at the entrance of court B, at the south-east corner
of descriptor bank 2, and without timing weights the same happened 9 um away
(run 72). A route in a session of its own (run 73) still left 1 track and
lost the fast-corner hold of 16 endpoints, and was not kept. A channel 1 um
wider (run 74) kept 2 tracks in the same stretch. Region adjustments only cut
capacity (run 75), so they cannot give a layer back what the platform holds
back. The route guides at the overflowing edges held 27 to 31 wires on M3 and
3 to 9 on M5, and the first global route gave M3 46.8% of its capacity
against 27.5% on M5. M5 reaches no cell pin, so holding it back by 15% instead
of the platform's quarter gives vertical tracks where they are short; alone
it left 1 track (run 76), and with the full global route at the end of the
stage none (run 77). Both went into the flow: the full route for both
outlines, the M5 setting for the compact one.

Layouts of release 2.3 (runs 78 and 80)
---------------------------------------

Run 78 built both layouts with these settings. ``make signoff
SIGNOFF_ARGS=--record`` on them (run 79) gave SIGNOFF PASS for the compact
outline and for the released one at 850 MHz, and failed the released one at
1 GHz on the skew at the port registers, in every mode::

  fail port_skew/func/SS/clk: 0.050857 ns (at most 0.05), u_framer.entry_valid[2]$_DFF_P_/CLK at 0.2973, mean 0.2464; 10 of 2388 port registers over

The ten late registers hung below ``clkbuf_4_7_0_clk``, a ``BUFx4`` that the
tree builder had left on 35 fF with a 121 ps transition in the routed layout
(133 ps after the tree). No other tree buffer of either outline passes 55 ps.
The clock-tree stage now gives a tree buffer over 70 ps the largest buffer of
the tree's list, which touched that one buffer, and run 80 rebuilt the
released layout from the tree on. Its port registers lie within -8.3 to
+6.9 ps of the mean arrival (``make port-skew``), against -6.9 to +52.8 ps in
run 78. The compact layout has no such buffer and came out identical.

=============================  ==============  ==============  ==============  ==============
Figure (flow report, 1 GHz)    Released, 2.2   Released, 2.3   Compact, 2.2    Compact, 2.3
=============================  ==============  ==============  ==============  ==============
Layout run                     48              80              66              78
Setup WNS, slow corner         +74.7 ps        +35.1 ps        +59.4 ps        +72.3 ps
Hold WNS, fast corner          +11.4 ps        +6.9 ps         +12.5 ps        +13.0 ps
Global-route overflow          0               0               0               0
Router violations              0               0               0               0
Hold buffers                   3,133 (3.63%)   2,711 (3.19%)   3,181 (3.72%)   2,947 (3.44%)
Placed cells                   38,376          37,872          39,180          38,816
Cell area                      5,615.3 um²     5,623.1 um²     5,703.7 um²     5,673.4 um²
SLVT share                     3.3%            2.2%            2.9%            3.9%
=============================  ==============  ==============  ==============  ==============

The released outline's worst path at 1 GHz runs from enqueue context table 1's
read data through the allocator's ripple of full adders to
``u_alloc.other_free[3][9]``, and the compact one's from an in-flight bit of
the scheduler to its winner register (``u_scheduler.winner_slot[3]``). Both
layouts keep their floorplan checks (53.9% and 66.4% utilisation) and their
spare groups (49 and 61, none in use). Their chains hold 480 to 489 flops.
The hand-off views and pictures were written from these layouts.

Sign-off (run 81)
-----------------

``make signoff SIGNOFF_ARGS=--record`` on the layouts of runs 80 and 78, in
the working build, three levels side by side on four threads each::

  SIGNOFF PASS limmat_dcs: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS limmat_dcs_1ghz: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS limmat_dcs_compact: 30 passed; not applicable: frozen, antenna, levels, record
  setup/func/SS: 0.042932 ns (at least 0), u_ctx_enq1.u_macro/rdata_out[9] to u_alloc.other_free[3][9]$_DFF_P_/D
  port_skew/func/SS/clk: 0.0074545 ns (at most 0.05), u_passthru.stage2[34]$_DFF_P_/CLK at 0.2539, mean 0.2465; 0 of 2388 port registers over

The 850 MHz levels' worst setup path runs from ``egr_ready`` into
``u_framer.holding`` (+209.6 ps released, +212.6 ps compact), and hold is
+7.6 ps and +12.8 ps at the fast corner. Every own check then passed on both
outlines' routed netlists and hand-off views, and ``check-crossings`` and
``check-crossings-bad`` on the RTL. The power records of release 2.3
(``runs/power/release_2.3_*.rst``) split the power of run 81 by unit and kind.

What failed or went unchecked
-----------------------------

* The timing-ECO test lists named cells of release 2.2's layouts. New lists
  swap two gates of each layout's worst path (runs 80 and 78) for LVT cells; the old lists and
  the netlist edit of ``eco-checks-bad`` stay in ``tests/cases`` under names
  ending in ``-2.2`` and run at commit ``30ee7bd`` only.
* Runs 73 and 75 to 77 were global-route stages started by hand on the
  placed and clock-treed database of the repaired netlist, which every run
  from 70 on placed alike, and run 74 ran in a copy of the
  tree. Their settings are those the table names.
* No sign-off ran from a clean clone for release 2.3; CI ran from one.
* ``check-stil-bad`` ran only by hand before this release; its chain length
  now differs from every chain of both outlines.
