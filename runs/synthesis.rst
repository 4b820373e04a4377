Synthesis at 128 and 256 slots, and the outline
===============================================

The RTL was synthesized at both ends of the range that the plan allows for
``DEST_SLOTS``, with the layout constraints (``constraints/flow.sdc``) at the
slow corner, by ``make synth DEST_SLOTS=N``. Both runs used the same RTL
(content hash ``134bb6bdbd58`` over ``rtl/*.v``).

Results
-------

Areas are those of the Liberty views; the macros count 7,980.5 um2 there.

=========================  ============  ============  ===============
Figure                     256 slots     128 slots     Difference
=========================  ============  ============  ===============
Cells, macros included     30,407        27,951        2,456 (8.1%)
Registers                  7,784         7,512         272
Area, macros included      12,342.0 um2  12,052.2 um2  289.7 um2 (2.3%)
Standard-cell area         4,361.5 um2   4,071.8 um2   289.7 um2 (6.6%)
=========================  ============  ============  ===============

Only the ready bitmap, the pick and their counters scale with the slot count,
so 128 slots save 8% of the cells and no macro area. The count at 256 slots is
30,400 cells, well under the planned 48,000, because the logic between the
registers is lighter than the estimate; the register count (7,784) is close to
the planned 7,500. The planned size is therefore corrected, and the design stays
at 256 slots.

By its own estimate of the layout, synthesis misses the clock by 22 ps (256
slots) and 28 ps (128 slots), on the path from ``hresetn`` into the AHB slave's
synchronisers, which holds 1.25 ns of input budget. That path meets by 900 ps
after placement. The synthesis tool's own lines are kept with the tools
(``tools/README.rst``).

Outline
-------

The core is 1.2 times as wide as high and is sized so that cells and macros fill
53% of it at the first placement. The first placement holds more cell area than
the synthesized netlist, so the derivation adds what the flow puts in before it
by construction. Macros count by their LEF outlines, which is the room they
take in the floorplan.

=========================================  ============
Item                                       Area
=========================================  ============
Synthesized cells, 256 slots               4,361.5 um2
Scan twins, 7,732 flops x 0.0729 um2       563.7 um2
Port buffers, 1,922 cells                  140.2 um2
Tap cells, 4,306 cells                     125.6 um2
Macros, LEF outlines                       8,146.0 um2
Sum                                        13,337.0 um2
=========================================  ============

The core area is 13,337.0 / 0.53 = 25,164 um2, so the height is
sqrt(25,164 / 1.2) = 144.8 um and the width 173.8 um. Snapped to rows and
sites, the core is 173.826 um by 144.720 um (25,156 um2) inside a 2.16 um
margin, and ``flow/config.mk`` holds these values. The first placement then
fills 53.6% of it (``make flow-ci``).

The outline is fixed at RTL freeze; until then this derivation is repeated
when the synthesized area moves by more than a percent or so.
*First placements and the outline* records the two outlines tried before this one.
