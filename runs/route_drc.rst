Detailed route violations
=========================

Detailed routing (``make route``) runs the router with up to 64 rounds, then up
to two further calls that start from the wires left, and counts the antenna
violations (none: ASAP7's technology LEF states no antenna rules). Each row
below is a run of the whole flow on RTL ``305300e6b565``.

Dequeue context 1 at the edge
-----------------------------

The first route left 366 markers. 351 of them lay on the pin edge of
``u_ctx_deq1``, which then stood flush with the east core edge, pins west::

  [WARNING DRT-9910] 366 violations are left after 5 rounds; this layout does not close.
  violation type: Short
        srcs: net:_05520_ net:VDD
        bbox = (167.6640, 2.6390) - (167.6890, 2.6410) on Layer M4

Its 64 read-data nets ran 70 um west to the dequeue logic at x = 94 to 123 um,
so the router climbed to M5 right at the pins, and the M4 patches of those vias
met the table's own supply pins, which run on M4 only 24 nm inside its signal
pins. The remaining markers were spacing between the obstructions of banks
placed back to back, 10 to 20 nm apart after the snap to sites.

The south row now reads, from the east edge: link bank 3 flush with the edge,
facing dequeue context 1, then link banks 2 and 1 facing each other, and link
bank 0 facing dequeue context 0. Both context tables turn their pins east, and
the east one stands next to the chase logic. A bank that abuts its
neighbour's back is placed exactly against it, without the snap to sites.

Reserved egress bits
--------------------

The reordered row routed clean once, and the next run, with M6 and M7 eased
for the global route, left 3 markers on M4 at the east edge, between
``egr_header`` and ``egr_data[154]``. The reserved egress bits ``egr_data[255:154]`` came to
one net: synthesis drives them from one tie through a buffer each, and global
placement takes those buffers out, so a single net joined 102 pins along the
east edge, between the live egress pins. ``flow/port_cells.tcl`` now gives
each constant output a tie of its own beside its pin (101 ties).

M5 tracks on the context tables' pins
-------------------------------------

Widening the macro channels to 18.8 um (*Global route overflow*) moved
``u_ctx_deq1`` to a pin edge at x = 148.81 um, where an M5 track crossed its
signal pins, and the router again dropped vias onto them (318 markers on M4,
the pins' neighbours VDD and VSS). ``flow/macro_place.tcl`` now moves each bank
west until the nearest M5 track passes 12 nm outside its pin edge, so that no
track crosses the pins.

=================================  ===========  ===========  =================
Run                                Markers      Overflow     Where
=================================  ===========  ===========  =================
First route                        366          1 track      ``u_ctx_deq1`` pins, bank backs
South row reordered, abutted       0            4 tracks
M6 and M7 at 15%                   3            1 track      egress pins
Ties of their own                  0            1 track
Channels of 18.8 um                318          0            ``u_ctx_deq1`` pins
M5 tracks clear of the pins        0            0
=================================  ===========  ===========  =================

On the last run the first call closed the route::

  route_report: 0 router violations after the first call
  route_report: 0 antenna violations

Not checked here: KLayout's DRC deck and LVS, which the full sign-off run
covers.
