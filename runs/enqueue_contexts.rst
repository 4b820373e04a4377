Enqueue contexts and the crossing on M6
=======================================

The two enqueue contexts first stood stacked against dequeue context 0, their
pins facing west into the enqueue column. Together with the descriptor bank
above them they walled the column off from the macro field from the south edge
to the north edge, so every wire from the column to the banks, the link write
queues and the dequeue side crossed over the macros. M4 and the macros' own
metal are blocked there, which left M6 as the only horizontal layer. Global
routing of the placed design (``make congestion``) put 527 of its 766 tracks of
overflow on M6, with the tightest area at x = 66 um, y = 46 um, beside the
upper context.

The contexts now stand on the column's west side against the pass-through
channel, pins facing east into the column, and the rows between dequeue
context 0 and the descriptor banks (y = 38 to 58 um) are open on every layer.
The column's cells sit between the contexts' pins and dequeue context 0, in
rows 16.8 um long.

Both runs used the same RTL (``d420da4a253c``) and constraints and differ only
in ``flow/macro_place.tcl``; ``make congestion`` routed each placed design
globally.

===========================  =======================  =========================
Figure                       Contexts at dequeue 0    Contexts at the channel
===========================  =======================  =========================
Overflow, all layers         766 tracks               357 tracks
Overflow on M6               527 tracks               100 tracks
Tightest area                111%                     108%
Die above 100%               0.6%                     0.3%
Global route wire length     522,951 um               504,258 um
Placed setup WNS, clk        +118.8 ps                +61.1 ps
===========================  =======================  =========================

Setup still meets with margin, and its worst path (the scheduler's pick loop)
moved by less than a tenth of the period. On later RTL the comparison reversed
while the pass-through stages were packed at 0.45 of their rows, and
*Pass-through stage regions* gives the runs that settled both choices. Detailed routing
was not run, so the effect on router violations is not known yet.
