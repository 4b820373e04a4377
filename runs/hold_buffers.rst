Hold buffers by endpoint
========================

The layout of run 22 (commit d84ec9e) carried 5,251 hold buffers, 326.7 um²
and 5.80% of the cell area. The specification put them on the SRAM inputs
(about five an input) and the clock-tree record on scan links between leaves
and on the pass-through inputs. ``make hold-classes`` (``flow/hold_classes.tcl``)
settles it: it follows each buffer named ``hold*`` through the string of
buffers it belongs to, up to the pins that the string drives and back to its
source, and sorts it by those pins:

* macro: an SRAM input pin;
* scan input: a scan flop's ``SI`` or a lockup latch's ``D``, split by whether
  the flop that launches the link hangs on the same clock-tree leaf;
* pass-through first stage: the ``D`` pin of ``u_passthru.stage1``;
* port: any other register ``D`` pin whose string starts at an input port;
* register to register: a ``D`` pin fed by logic or another register;
* other: any other pin (the log names them: mostly the ``A`` input of
  ``NAND2xp67`` cells in the clock-gate enables, and a few ``SE`` pins);
* mixed: strings whose loads fall into more than one class.

Counts and areas are from the routed database (``6_final.odb``) of each run.

==========================  ==================  ==================
Class                       Run 22              Run 23 (and 25)
==========================  ==================  ==================
Scan input, another leaf    2,314 (139.2 um²)   191 (11.6 um²)
Scan input, same leaf       1 (0.1 um²)         0
Pass-through first stage    1,538 (100.4 um²)   1,542 (100.7 um²)
Port, other inputs          1,138 (70.9 um²)    1,228 (76.2 um²)
Macro input                 96 (5.9 um²)        154 (9.3 um²)
Register to register        82 (4.8 um²)        91 (5.3 um²)
Other                       73 (4.8 um²)        75 (4.8 um²)
Mixed                       9 (0.6 um²)         3 (0.2 um²)
Total                       5,251 (326.7 um²)   3,284 (208.1 um²)
Share of cell area          5.80%               3.78%
==========================  ==================  ==================

Neither earlier account held. The SRAM inputs took only 96 buffers: hanging
each macro on its own clock buffer two levels above the leaves (run 18) had
already removed the padding that the specification expected there. The
largest class was the scan links, and the second the pass-through inputs.

Scan links
----------

The chains were stitched after global placement, before the tree existed, in
a snake through the placement. 3,298 of the 7,716 flop-to-flop links stepped
from one clock leaf to another, and on such a link the launching and the
capturing flop see the skew of their leaves plus the 5% derate on the clock
path that they do not share, against a ``QN`` to ``SI`` path of one short
wire. Hold repair padded 2,314 of those links; links within one leaf took one
buffer in all.

The fix is at the cause: ``flow/scan_reorder.tcl``, run in the clock-tree stage
before any repair, takes the chains apart and stitches them again leaf by
leaf. It visits the leaves in a snake over their centres and each leaf's flops
in a nearest-neighbour run from the last flop placed, keeps the 16 chains of
483 to 484 flops, keeps chain 0's hclk flops between two lockup latches, keeps
synchroniser first stages off the chain ends, and hangs the chains on the same
scan ports. Links between leaves fell from 3,298 to 321 (one per leaf), and
their hold buffers from 2,314 to 191. Scan shift through all 16 chains, the
RAM-sequential patterns (2,924 bits) and the floorplan check's chain balance
pass on the new netlist. The cost is stitch wire; see *Scan stitch*.

Pass-through and other port inputs
----------------------------------

These 2,770 buffers (177 um²) follow from the port budgets of the
specification: every input may change at 0 ps after the mean clock arrival.
The timer takes that arrival at a reference register's clock pin, early at the
fast corner, and the capturing register's clock late. One pass-through bit of
run 24 at the fast corner, from the router's timer on the routed database::

   121.4   u_enqueue.stage_data[72]$_DFF_P_/CLK   reference, early
     0.0   input external delay
    25.5   input311/Y (HB1xp67_ASAP7_75t_R)       port buffer
    21.7   hold6069/Y (HB1xp67_ASAP7_75t_R)
    13.3   hold7033/Y (HB1xp67_ASAP7_75t_R)
   183.4   data arrival time
   141.0   u_passthru.stage1[300]$_DFF_P_/CLK      capture, late
     8.0   clock uncertainty
     6.8   library hold time
   155.7   data required time
    27.7   slack (MET)

The capture clock is 19.6 ps after the reference: the 5% early and late derates
on the 120 to 140 ps of tree below the root, and a few ps of real skew. With
the 8 ps of uncertainty and the flop's hold time, each input needs about
35 ps of delay at the fast corner, which is two HB1 cells beyond its port
buffer. Uncertainty, derates and the fast corner stay as the specification
gives them, and the port registers must stay near the mean arrival, which
sign-off's clock check judges. No fix of this class was justified.

Repair margin
-------------

The flow repairs hold to 15 ps of slack (``HOLD_SLACK_MARGIN``) on top of the
8 ps uncertainty. Run 24 repaired to 5 ps on the same scripts: 2,708 buffers
(169.7 um², 3.10%), 576 fewer, most of them one a pass-through bit. Sign-off's
slack check then gave +6.9 ps of hold at FF and +165.8 ps of setup at SS,
against +13.3 ps and +227.6 ps for run 23. The margin stays at 15 ps: the 38 um²
saved is 0.7% of the cell area, and it would halve the hold margin at sign-off.

Before and after
----------------

==========================  ====================  ====================
Figure                      Run 22 (d84ec9e)      Run 25 (f5e0473)
==========================  ====================  ====================
Hold buffers                5,251                 3,284
Their area                  326.7 um² (5.80%)     208.1 um² (3.78%)
Hold WNS at FF, sign-off    +7.4 ps               +13.3 ps
Setup WNS at SS, sign-off   +175.8 ps             +227.6 ps
Power at the workload       85.8 mW               85.7 mW
==========================  ====================  ====================

Run 23 is the reordered layout of commit bbe0591, built by ``make final``;
sign-off's slack and electrical checks were run on it alone
(``--only``), with +227.6 ps of setup at SS and +13.3 ps of hold at FF. Run 25
is the whole ``make signoff`` of the same layout from a clean clone.

Release 1.1: chains ordered by the stitch measure
-------------------------------------------------

Run 31 orders the chains by the stitch measure's link cost (section Scan
stitch), which lets a chain step between leaves wherever the capturing clock
is not more than 6 ps later than the launching one at FF, with the derate on
the unshared part of the tree. The script expected 672 such steps to need
padding. Hold repair padded 557 links with 772 buffers, against 191 buffers on
the leaf order of release 1.0. Run 27 had used the mean clock arrival without
the derate and let 1,667 padded links through, 4,734 buffers in all (5.26%);
it was not kept. By ``make hold-classes`` on run 31:

==========================  ==================  ==================
Class                       Run 25 (1.0)        Run 31
==========================  ==================  ==================
Scan input, another leaf    191 (11.6 um²)      771 (48.1 um²)
Scan input, same leaf       0                   1 (0.1 um²)
Pass-through first stage    1,542 (100.7 um²)   1,511 (98.1 um²)
Port, other inputs          1,228 (76.2 um²)    1,230 (76.3 um²)
Macro input                 154 (9.3 um²)       90 (5.6 um²)
Register to register        91 (5.3 um²)        85 (5.0 um²)
Other                       75 (4.8 um²)        60 (4.0 um²)
Mixed                       3 (0.2 um²)         4 (0.3 um²)
Total                       3,284 (208.1 um²)   3,752 (237.4 um²)
Share of cell area          3.78%               4.27%
==========================  ==================  ==================

The specification allows 8%. Release 1.1 keeps them under 4.5%, so that the
scan order gives back little of what the leaf order gained.
