First placements and the outline
================================

These runs were made while the RTL was still being written, so their cell
counts differ a little from those in *Synthesis at 128 and 256 slots, and the outline*. Each ran ``make place``
or ``make flow-ci`` on the netlist of that moment.

Enqueue column over its fill limit
----------------------------------

The first outline came from the synthesized area alone, 166.86 um by
139.05 um. With the pass-through channel at x = 14 to 38 um, the enqueue
column between it and the descriptor banks was 22.8 um wide and the region
step stopped::

  regions: enqueue_column 11918 cells   1668.5 um2 in   38.2    2.2   63.0  141.2, fill 0.70

The pass-through pins need 18.8 um of edge on M3, M5 and M7, so the channel was
narrowed to x = 14 to 36 um (``PASS_CHANNEL_UM``). The column then filled
0.64 of its rows.

Utilisation at the first placement
----------------------------------

On the same outline the floorplan check failed after global placement::

  floorplan_check: FAIL utilisation near 53%               58.5% of 23202 um2

Scan twins (0.0729 um2 more per flop), port buffers and taps add about 830 um2
before the first placement, so the outline is now derived from the cells as
the first placement holds them. The second derivation took the macros at their
Liberty area instead of their outlines (8,146.0 um2) and came out 1% small;
the third is the one in *Synthesis at 128 and 256 slots, and the outline*.

==========================  ==================  ==================  ==================
Figure                      166.86 x 139.05 um  172.91 x 144.18 um  173.83 x 144.72 um
==========================  ==================  ==================  ==================
Derived from                synthesized area    first placement,    first placement
                                                slip on macros
Utilisation after placing   58.5%               54.1% to 54.7%      53.6%
Enqueue column fill         0.64                0.59 to 0.65        0.60
Floorplan check             1 failure           passed              passed
==========================  ==================  ==================  ==================

The column's fill on the last two outlines follows the RTL of each run and the
region target, which went from the limit (0.65) to 0.60 so that the repair
buffers that placement adds to the column keep it under the limit.

Not checked here: the wider outlines were not tried with the channel at 14 to
38 um.
