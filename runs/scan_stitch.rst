Scan stitch
===========

The specification limits the scan-stitch wire to 3% of the routed signal
wire. Run 22 reported 2.93%, and 3.44% of the global route. Release 1.0 (runs
23 to 26) missed it at 4.98%. Run 31 meets it at 2.83% routed and 2.99% at
global route, with chains ordered by the measure's own link cost and the scan
ports moved under them (attempt 4 below).

The measure
-----------

A chain link runs from a flop's ``QN`` to the next flop's ``SI``. Most ``QN``
nets also feed logic, and on such a net the link adds at most the distance from
its ``SI`` pin to the nearest other pin of the net, which is what the check
counts; a net that carries the link alone counts its whole route. Before this
record the check counted a buffered link by its last net only: the nets inside
a string of hold or repair buffers, the net from ``QN`` to the first buffer of
the string, and the net from the last flop of a chain to its ``scan_out``
buffer were not counted at all. With 2,314 padded links that left out about
4.2 mm.

``scripts/targets.tcl`` now follows each link from its chain pin back through
every buffer that serves it alone, counts those nets whole, and counts the
nearest-pin distance on the first net that also feeds logic. It lists every
link in ``stitch_links.txt``. ``make check-targets`` judges the routed DEF and
the database after global routing (``5_1_grt.odb``), which the script routes
again with the flow's global-route settings.

=========================  ===========================  ===========================
Layout                     Routed                       Global route
=========================  ===========================  ===========================
Run 22, old measure        2.93%, 10,629 of 362,395 um  3.44% (run 22's record)
Run 22, this measure       4.09%, 14,828 of 362,395 um  not run
Run 23 and 25              4.98%, 18,295 of 367,550 um  5.09%, 18,547 of 364,473 um
Run 27, attempt 4, first   2.91%, 10,482 of 359,999 um  3.24%, 11,563 of 357,020 um
Run 28, attempt 4          2.78%, 9,956 of 358,488 um   2.94%, 10,450 of 355,672 um
Run 30, attempt 4          2.81%, 10,095 of 358,668 um  2.99%, 10,630 of 355,776 um
Run 31, attempt 4, kept    2.83%, 10,151 of 358,644 um  2.99%, 10,653 of 355,899 um
=========================  ===========================  ===========================

Where the wire goes
-------------------

In run 23, by link (``stitch_links.txt``, split by the chain order):

========================================  =======  =========
Links                                     Count    Wire
========================================  =======  =========
Within one clock leaf                     7,395    12,906 um
Between leaves, direct                    173      1,519 um
Between leaves, through hold buffers      148      597 um
From ``scan_in`` ports                    16       983 um
To ``scan_out`` ports                     16       2,288 um
Lockup latches                            2        1 um
========================================  =======  =========

The 7,716 flop-to-flop links take 1.6 to 1.7 um each, about the distance
between neighbouring flops at this placement's density (7,732 flops over
17,000 um² of free core). The scan ports sit together on the south edge at
x = 51 to 62 um, so a chain that starts or ends in the north-east of the die
pays up to about 260 um for each end.

Attempts
--------

1. Placement order (run 22): a snake through the placement in bands of about
   one and a half flop spacings, reversed where that shortens it. 12,253 um
   between flops by placement, 4.09% by this measure.
2. Leaf order (runs 23 and 25, ``flow/scan_reorder.tcl``): chains stitched
   again after the clock tree, leaf by leaf, which took 2,123 hold buffers off
   the scan links (*Hold buffers by endpoint*). 15,120 um between flops by
   placement, 4.98%.
3. Orders tried on the placement of run 23 by script, not laid out: a local
   search on wire alone from the placement order (2-opt and single moves in a
   window of 30 links) gave 12,123 um between flops, 3.3% of the signal wire
   before any port link; chains that start and end at the scan ports, each in
   a sector around them, with each next flop chosen by its distance to the
   nearest pin of the previous flop's net, gave about 17,200 um with their
   port links, about 4.7%.

None of the first three reaches 3%. That record argued that the flop-to-flop
links alone need about 12 mm at this density, so that no order could meet the
limit. The argument counted the distance from flop to flop, which is not what
the measure counts. On a ``QN`` net that also feeds logic, a link counts only
the distance from its ``SI`` to the nearest pin of that net, and a flop whose
``SI`` sits beside a gate that the previous flop drives costs a fraction of a
micron. Nor did it count the port links, which the port places set.

Attempt 4: order by the measure's cost
--------------------------------------

After the clock tree, ``flow/scan_reorder.tcl`` writes for every scan flop
its ``SI``, the pins of its ``QN`` net, its clock leaf and its early and late
clock arrival at FF, and for every leaf the tree buffers above it with their
arrivals. ``flow/scan_order.py`` then orders the chains:

* A step from flop A to flop B costs what the measure counts for it: the
  distance from B's ``SI`` to the nearest pin of A's ``QN`` net when that net
  feeds logic, or the distance from ``QN`` to ``SI`` otherwise.
* A step costs 2.5 um more when hold repair would pad it: when B's late clock
  arrival at FF, less A's early arrival, less the pessimism that the timer
  removes on the part of the tree the two share, exceeds 6 ps. The threshold
  comes from run 27 (table below). Within a leaf the figure is 0 to 1 ps.
* The flops are cut by x into sixteen strips of 483 or 484 flops that reach
  from the south edge to the north edge. The hclk flops form one run with its
  own order and join the strip that holds their centre, entered and left
  through lockup latches. A strip starts northward through its west half and
  comes back through its east half.
* Four neighbouring chains form one path from the first chain's ``scan_in`` to
  the last chain's ``scan_out``, and each cut between two chains stands for a
  ``scan_out`` and a ``scan_in`` on the south edge. The path is improved by
  2-opt within 100 links and by moving runs of 1 to 12 flops, reversed or
  not, beside one of their 16 cheapest neighbours, as long as every chain keeps
  479 to 488 flops (at most nine apart).
* ``scan_in[i]`` and ``scan_out[i]`` take free M5 and M7 tracks on the south
  edge nearest the middle of strip i, in chain order from west to east, 1 um
  clear of the pins that keep their places. The chains of the west third end
  at x = 37.6 to 38.1 um, the only free stretch between the pass-through pins
  and the enqueue context macros.

The script takes about three minutes and gives the same order from the same
placement. It prints its estimate by link class (``4_1_cts.log``). Run 27 used
a first form of the hold rule, the mean clock arrival of the two flops with no
derate, and predicted 183 padded links where hold repair padded 1,667. Its
hold buffers reached 4,734 (5.26% of the cell area), and its stitch 3.24% at
global route. The table sorts its 2,677 links between leaves by the skew with
derate, from its database after the clock tree and the timer at FF, in an
analysis run once and not kept in the flow:

===================  ======  ========================================
Skew with derate     Links   Padded by hold repair (run 27)
===================  ======  ========================================
up to 6 ps           674     2
7 to 8 ps            87      27
9 to 12 ps           1,436   1,170
above 12 ps          480     451
===================  ======  ========================================

Run 28 uses the rule with the derate. Its scan ports had no buffers, and
sign-off's electrical check failed on it in run 29 (a clean-clone ``make
signoff``): three ``scan_out`` pins met logic directly. Run 31 adds a buffer
beside every moved scan pin and is otherwise run 28. Run 30 ordered all sixteen
chains as one path instead of four: the script's estimate came out 38 um
higher, the global route again at 2.99%, and the hold buffers at 4.43%, so it
was not kept. The script's estimate, the measure of run 31's routed DEF and of
its global route, and release 1.0's routed measure, by link class:

==============================  ==============  ==============  ==============  ==============
Links                           Script          Run 31 routed   Run 31 global   Release 1.0
                                (placement)                     route           routed
==============================  ==============  ==============  ==============  ==============
Within one clock leaf           6,047, 6,931    6,056, 6,889    6,890           7,395, 12,906
Between leaves, direct          910, 1,144      1,101, 1,614    1,649           173, 1,519
Between leaves, hold buffers    672, 1,083 [1]  557, 1,022      1,422           148, 597
From ``scan_in``                16, 301         16, 316         366             16, 983
To ``scan_out``                 16, 303         16, 304         318             16, 2,288
Lockup latches                  2, 2            4, 7            8               2, 1
Total                           9,764 um        10,151 um       10,653 um       18,295 um
Share of the signal wire        --              2.83%           2.99%           4.98%
==============================  ==============  ==============  ==============  ==============

Each cell gives links and micrometres. [1] The script's 2,763 um less the
2.5 um it adds to each of the 672 steps that it expects to be padded. The
script counts a lockup latch as one step in and one out of the hclk run, the
measure as the two nets of each latch.

The links within a leaf fall from 1.75 to 1.14 um on average, and the 32 port
links from 3,271 to 620 um. Hold repair padded 557 links with 772 buffers
(48.2 um²), against 191 buffers in release 1.0, so the hold buffers rise from
3,284 (3.78% of the cell area) to 3,752 (4.27%), inside the 4.5% that release
1.1 allows (section Hold buffers by endpoint). The global route counts the
short nets of a padded link at about 2.6 um, against 1.8 um routed, and the
global-route figure is the one with the least margin (0.01 points). The
order repeats exactly: runs 28 and 31 give the same order and the same
estimate from the same placement.
