Clock tree and hold repair
==========================

The tree is built by ``flow/cts_prepare.tcl`` and ``flow/cts_repair.tcl``
around the flow's tree step (``make cts``). Clock wires are estimated on M5,
the tree uses LVT buffers (BUFx4, BUFx8, BUFx12f) under a skew bound of 30 ps,
the twelve SRAM clock pins are taken off ``clk`` before the tree and hung on it
afterwards, and the constraints are read again with ``::clock_tree_built`` set,
so that the port budgets count from the registers' mean arrival. Setup is then
repaired at the slow corner and hold at both, with 20 ps and 15 ps of margin.
All runs used RTL ``305300e6b565`` and constraints ``afd93526``.

On the last run the tree of ``clk`` has 326 leaf buffers and 7,649 sinks, with a
latency of 222 to 244 ps and 22 ps of skew by the tree step's own count::

  [INFO CTS-0901]  Latency 221.7 - 244.1 ps, skew 22.4 ps, largest slew at a register 33.2 ps, wire 14784 um

The clock gates' own pins are reached 110 to 180 ps before the last register,
as usual for a gate ahead of its branch. ``hclk`` (87 sinks) and ``tck`` (50)
get trees of 11 and 9 buffers.

SRAM clock pins
---------------

Left on the clock net, the macros would be put on a tree of their own and
clocked well ahead of the registers. Three ways of hanging them on the register
tree were tried, each on the same placement settings:

==============================  =====================  ====================
Hook-up                         SRAM clock arrival     Hold buffers at GR
==============================  =====================  ====================
Straight onto the nearest leaf  up to 438.8 ps         not compared
Own buffer, one level up        278 to 332 ps          6.60% of cell area
Own buffer, two levels up       171 to 244 ps          5.80% of cell area
==============================  =====================  ====================

Straight onto a leaf, ``u_desc3`` shared a leaf 67 um away with the registers
it served and was clocked 190 ps late. One level up, every bank came 60 to 90 ps
after the registers, and hold repair padded the SRAM inputs (1,165 endpoints
failed hold at the fast corner before repair, the worst at
``u_link1.u_macro/wd_in[27]``). The flow now gives each macro a BUFx8 of its
own beside its clock pins, fed two levels above the nearest ungated leaf, so
that one strong buffer stands in for the two levels to the registers.

Hold buffers
------------

The platform bars every fractional-drive cell, the HB delay cells among them,
so hold repair padded with strings of BUFx2. The list of barred cells in
``tools/tools.mk`` now names the other fractional-drive families and leaves
the HB cells free, and the port buffers are named as BUFx2 so that
``buffer_ports`` does not take a delay cell. Both runs had the same placement:

======================  ====================  ====================
Figure                  HB cells barred       HB cells free
======================  ====================  ====================
Hold area after tree    5.94%                 3.72%
Hold buffers at GR      5,578, 470.1 um2      5,431, 338.2 um2
Share of cell area      8.11%                 5.98%
======================  ====================  ====================

Most of the padding sits on scan paths (``Q`` to ``SI`` of neighbours on a
chain that belong to different leaves) and on the pass-through inputs, whose
minimum input delay is 0 ps against the mean arrival.

Figures of the last run
-----------------------

=====================  ===============  ===============  ===============
Figure                 After the tree   Global route     Extracted
=====================  ===============  ===============  ===============
Setup WNS, slow        +36.1 ps         +136.7 ps        +161.0 ps
Hold WNS, slow         +32.0 ps         +36.8 ps         +29.0 ps
Hold WNS, fast         +15.0 ps         +15.0 ps         +11.9 ps
Hold buffers           3.47%            5.80%            5.80%
=====================  ===============  ===============  ===============

The worst setup path after extraction ends at a clock gate's ``SE`` pin, which
``scan_en`` drives in the flow's constraints. Sign-off's own figures are in
*First full sign-off run*.

Not tried: a tree with useful skew, and a hold margin below 15 ps.
