Pass-through stage regions
==========================

On RTL ``134bb6bdbd58`` global routing of the placed
design showed 1,251 tracks of overflow, most of it in and above the region of
the second pass-through stage and in the halo between the channel and the
enqueue contexts. The nets through the overfull edges there were mostly the
pass-through's own: ``dma_out`` bits, the stage flops and their output
inverters and port buffers. Each stage region held its 576 flops at 0.45 of its
rows, 22 um wide and 22 um high, with 576 wires arriving from the other stage
and 576 leaving for the pins.

The regions are now sized to 0.30 of their rows (``PASS_REGION_FILL``), 22 um
by 32 um, and the placement of the enqueue contexts was compared again on the
same RTL and constraints, on the outline of 172.91 um by 144.18 um.

==============================  =======================  =======================
Contexts                        Stage fill 0.45          Stage fill 0.30
==============================  =======================  =======================
At dequeue context 0            1,028 tracks, +116.7 ps  1,303 tracks, +99.2 ps
At the channel (the flow)       1,251 tracks, +75.1 ps   340 tracks, +54.5 ps
==============================  =======================  =======================

Each cell gives the global route overflow and the placed setup WNS of clk.
The contexts stay at the channel, where the overflow is lowest, and the stages
stay at 0.30. On the final outline (173.83 um by 144.72 um) the flow gives::

  congestion: 275 gcell edges over capacity, 306 tracks in all
  congestion: most overfull edge uses 30 of 27 tracks, at 27.9300 33.6300 um
  timing: setup WNS 111.5 ps, TNS 0.0 ps, 0 endpoints failing

The timing figures move by some tens of picoseconds between placements of
nearly the same design, so the difference in WNS between the rows is not a
firm trade. Detailed routing was not run.
