First full sign-off run
=======================

The whole sign-off command ran on the layout of run 18 (``signoff run
signoff/limmat_dcs.toml --out build/signoff/full -j 8 --record``, about 35
minutes), with the RTL of content hash ``305300e6b565`` and the bench as it
stood before the rotation run was added. ``runs/signoff.csv`` holds its
figures.

Verdict
-------

Every check passed or had nothing to judge, except mutants::

  FAIL  mutants      1 of 2 items passed, 871 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The run started before ``signoff/pending`` listed the mutant miss, so it ended
SIGNOFF FAIL::

  SIGNOFF FAIL limmat_dcs (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the row now in ``signoff/pending`` the same figures would give SIGNOFF OPEN;
that was not run again. The survivors sat in the
scheduler's rotation, the reset synchroniser, the scan-mode buffer and the link
re-read after an egress stall::

  note: survivor 2 (all): rtl/dcs_scheduler.v:117: bit 249 of '256'd1 << release_slot' inverted
  note: survivor 17 (all): rtl/dcs_reset_sync.v:14: u_reset_sync.stage1 is never reset
  note: survivor 103 (control): rtl/dcs_dequeue.v:212: u_dequeue.token_stale inverted

Figures
-------

=====================================  ==========================  ===============
Figure                                 Value                       Limit
=====================================  ==========================  ===============
Setup slack, slow corner, all modes    +175.8 ps (func, capture,   0
                                       mbist), +1,844 ps (shift)
Hold slack, fast corner, all modes     +7.4 ps                     0
Clock skew / port-register skew        34.8 ps / 21.0 ps           30 ps at ports
Clock slew at registers (typical)      24.7 ps                     60 ps
IR drop, worst rail, at the workload   1.84% (12.9 mV)             2.4%
Power at the workload                  85.8 mW (macros 70.6 mW)    none
Router and DRC violations              0 and 0                     0
Die / core                             178.15 x 149.04 um /        fixed at freeze
                                       173.83 x 144.72 um
Utilisation                            55.3%                       none
Placed cells                           39,971                      none
Routed signal wirelength               361,975 um                  none
Coverage, lines / branches             99.7% / 99.2%               90%
=====================================  ==========================  ===============

The IR figure is an estimate, because the macros' power rests on the
specification's per-macro figures and their typical-only views.

Project's own checks
--------------------

``scripts/targets.tcl`` on the routed DEF of the same layout gives these
figures; the first three are within their targets, the stitch narrowly::

  targets: ok   SLVT at most 28% of instances            3.8%, 1524 of 39971
  targets: ok   hold buffers under 8% of cell area       5.80%, 5251 buffers of 326.7 um2
  targets: ok   scan stitch at most 3% of signal wire    2.93%, 10629 of 362395 um (routed wires)

The stitch is measured there on the routed wires, where a link that shares a
net with logic counts only its distance to the nearest other pin. The figure of
12,253 um that the stitch step prints comes from placement, before routing.

Own checks on the same layout
-----------------------------

``make check-targets`` on the routed DEF gives SLVT on 3.8% of the 39,971
cells, hold buffers on 5.80% of the cell area, and 10,629 um of scan stitch,
2.93% of the 362,395 um of routed signal wire (limit 3%). On the global route
of the same design the stitch had read 3.44%, which is why the routed figure
is the one that counts. The hand-off views were written afterwards by ``make
handoff``.
