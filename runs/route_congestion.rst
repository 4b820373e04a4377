Global route overflow
=====================

The placed design of run 11 overflowed by 306 tracks at global route. After
the first clock tree the same flow gave 369 tracks: 113 of them on vertical
edges of the pass-through channel at y = 30 to 35 um, just above the region of
the second stage, and 182 on horizontal edges in the enqueue column, most of
them at x = 40 um beside the enqueue context tables. Each figure below is a
global route of the database after the tree (``make congestion STAGE=4_cts``,
the platform's layer adjustments), on RTL ``305300e6b565``.

Cause
-----

The soft placement regions act as fences for every cell that is not their
member, both in global placement and in legalising. The pass-through's port
buffers and output inverters, the repair buffers of the enqueue column and the
small flattened cells around it (for example the read-data checks at the
context tables' pins) were piled on the region edges facing the channel. Each
output bit of the second stage left its region at the top and came back down
through it to its pin::

  B out350: <- output1499(BUFx2_ASAP7_75t_R)@28.6,40.0 <- _12561_(INVx1_ASAP7_75t_R)@28.1,39.8 <- u_passthru.stage2[350]$_DFF_P_(SDFHx1_ASAP7_75t_R)@26.9,20.9

The ties of the enqueue context tables' write masks were moved 11 to 26 um
away from their pins, west of the tables, and their wires crossed the tables on
M6, the only horizontal layer over an SRAM.

Fixes
-----

- ``flow/region_release.tcl`` drops the regions before the first legalising.
  They have steered global placement by then, and the legaliser then moved
  cells by 6,786 um in all instead of 20,973 um.
- ``flow/port_cells.tcl`` puts each pass-through input buffer under its pin,
  each output buffer over its pin and each output inverter on its flop, so that
  every height of a stage is crossed by one wire a bit.
- ``flow/regions.tcl`` takes the flattened cells whose neighbours are mostly
  column cells or enqueue context tables into the column (855 cells).
- On the routed flow the last overflow stood at the lower corner of
  ``u_desc1``, where its read-data pins meet the logic below. M6 and M7, which
  reach no cell pin, keep 15% in reserve instead of 25%
  (``flow/grt_prepare.tcl``), and the macro channels are 18.8 um, so that the
  bank's pin column no longer starts 0.10 um before the edge of a 0.57 um
  global-route cell that lies almost all under the bank.

=====================================  ===========  ===============================
Step                                   Overflow     Where
=====================================  ===========  ===============================
First tree, regions kept               369 tracks   channel y = 30 um, column x = 40 um
Regions released before legalising     318 tracks   channel y = 30 and 110 um
Pass-through port cells at their bits  13 tracks    column x = 40 um
Flattened cells in the column          5 tracks     ``u_desc1`` lower corner
Routed flow, south row reordered       4 tracks     ``u_desc1`` lower corner
Routed flow, M6 and M7 at 15%          1 track      ``u_desc1`` lower corner
Channels of 18.8 um                    0 tracks
=====================================  ===========  ===============================

The flow's global route of the last run, with its repairs, ends without
overflow (100 rounds against overflow are allowed in ``GLOBAL_ROUTE_ARGS``)::

  Total          3006934        631330           21.00%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (123.1, 68.4) (125.4, 70.7) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 436857 um

The region fill of the floorplan check is now judged on the globally placed
design (``make signoff`` passes ``3_3_place_gp.def``), since the placed
design has no regions left.
