Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit ``4cc301f`` with an empty
build folder and an empty home. It synthesised the RTL, took the layout
through floorplan, placement, clock tree, routing, fill and GDS, wrote the
hand-off views and the routed picture, ran the whole sign-off command
(``signoff run signoff/limmat_dcs.toml --out build/signoff/full -j 8``) and
then the project's own checks on the routed netlist. It took 65 minutes, of
which the layout took 3 and the sign-off command 62.

Verdict::

  PASS  timing, slack, corners, clocks, sdc, electrical, parasitics
  PASS  bench, coverage, mutants, gatesim, equiv, rtl, crossings
  PASS  placement, size, grid, structure, routing, macros, power, ir
  PASS  drc, lvs, design, record
  SIGNOFF PASS limmat_dcs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood outside the project's usual folder, where the locked limits
that ``lock`` compares against are not found, so ``lock`` had nothing to
compare there. It passes in the project's folder and in CI. Every figure of
the run equals ``runs/signoff.csv`` to the digits stored (``record`` passed),
because the layout flow repeats exactly with a pinned thread count: 39,971
cells, +175.8 ps of setup slack at the slow corner and +7.4 ps of hold slack
at the fast one, in every mode.

Own checks on ``6_final.v``::

  scan_shift: PASS, 16 chains
  xprop: PASS, no control output unknown after reset
  mbist_tap: PASS, twelve macros, done within 2908 core cycles
  check-targets: PASS

The RAM-sequential pattern check was added after this run. It passed on the
same routed netlist (``ramseq: PASS, 2924 bits compared in 19 loads and 52
pulses``) when run by hand.

Run 21 repeated ``make signoff`` in a fresh clone of commit ``3efc576``, which
adds the RAM-sequential check to the target, in the project's usual folder. It
took 69 minutes and gave the same layout and figures::

  PASS  lock         2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift: PASS, 16 chains
  xprop: PASS, no control output unknown after reset
  mbist_tap: PASS, twelve macros, done within 2908 core cycles
  ramseq: PASS, 2924 bits compared in 19 loads and 52 pulses
  targets: ok   SLVT at most 28% of instances            3.8%, 1524 of 39971
  targets: ok   hold buffers under 8% of cell area       5.80%, 5251 buffers of 326.7 um2
  targets: ok   scan stitch at most 3% of signal wire    2.93%, 10629 of 362395 um (routed wires)

The sign-off command spent 25 minutes on each mode's exception audit at the
slow corner, one thread each, and with eight jobs the ``mbist`` audit
started only when an earlier one ended.

Run 22 repeated it once more from commit ``d84ec9e``, whose bench has twelve
runs with ``test=mbist_fault`` and whose macro models take stuck cells. RTL,
constraints and layout scripts are unchanged, so the layout and its figures
are those of runs 20 and 21. The bench passed on the RTL (17 of 17 items) and
on the synthesised and routed netlists (gatesim, 24 of 24), and the mutant
draw was caught in full (30 of 30, 20 of 20 in control logic)::

  PASS  lock         2 of 2 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  mbist_tap: PASS, twelve macros, done within 2908 core cycles
  ramseq: PASS, 2924 bits compared in 19 loads and 52 pulses
  scan_shift: PASS, 16 chains
  xprop: PASS, no control output unknown after reset

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``f5e0473``: the chains stitched again after the clock tree, the outline goal
of the locked limits, the hand-off package with its committed views, four
planted faults and the new own checks. It took 85 minutes, of which the
sign-off command took 60, and the stand-alone constraints, written one mode
and corner at a time on one thread, most of the rest. The layout equals run
23's figure for figure (38,085 cells, 3,284 hold buffers)::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      14 of 14 items passed
  PASS  slack        96 of 96 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       4 of 4 items passed
  SIGNOFF PASS limmat_dcs: 30 passed; not applicable: frozen, antenna, levels, record
  scan_shift: PASS, 16 chains
  xprop: PASS, no control output unknown after reset
  mbist_tap: PASS, twelve macros, done within 2908 core cycles
  ramseq: PASS, 2924 bits compared in 19 loads and 52 pulses
  targets: ok   hold buffers under 8% of cell area       3.78%, 3284 buffers of 208.1 um2
  targets: FAIL scan stitch at most 3% of signal wire    4.98%, 18295 of 367550 um (routed wires)
  targets: FAIL scan stitch at most 3% of signal wire    5.09%, 18547 of 364473 um (global-route estimate, no routed DEF)
  check-stil: PASS
  check-stil-ramseq: PASS
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco_compare: PASS
  eco-test: PASS

``record`` is not applicable in a run that writes the record; the figures went
into ``runs/signoff.csv`` in commit ``dbd4951``. ``make signoff`` ended with
exit status 2, because ``check-targets`` failed on the stitch, the one miss
(*Scan stitch*).

Run 26 is the release run: ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of commit ``dbd4951`` (release 1.0), which adds the port-skew report and
run 25's record to ``f5e0473``; the layout is the same. The command ran with ``--release``, under which any open item of its
checks fails, and ``record`` compared the run with run 25's figures. It took 87 minutes::

  PASS  record       18 of 18 items passed
  PASS  faults       4 of 4 items passed
  PASS  rebuilt      14 of 14 items passed
  SIGNOFF PASS limmat_dcs: 31 passed; not applicable: frozen, antenna, levels
  check-scan: PASS
  check-xprop: PASS
  check-mbist: PASS
  check-ramseq: PASS
  check-targets: FAIL
  check-stil: PASS
  check-stil-ramseq: PASS
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco-test: PASS

``check-targets`` failed on the scan stitch alone, as in run 25; the row
``scan_stitch`` in ``signoff/pending`` is the project's own and is not one of
the command's checks, so the release verdict does not see it. The design is
released with that miss listed (*Scan stitch*).

Release 1.1
-----------

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``2404a04``, the first layout with the chains ordered by the stitch measure
(run 28). The clone stood outside the project's folder, so ``lock`` had
nothing to compare. Sign-off failed on one item::

  FAIL  electrical   24 of 25 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[10], scan_out[13], scan_out[15]
  PASS  faults       5 of 5 items passed
  SIGNOFF FAIL limmat_dcs (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, record

The reorder had removed the old scan port buffers with the old stitch and
added none, so three ``scan_out`` pins hung directly on a ``QN`` net that also
feeds logic. The other checks passed, with +243.1 ps of setup at SS and
+12.8 ps of hold at FF (on ``u_ingress.g_port[2].entry0_data[14]`` ``SI``, a
scan link). Commit ``74a8d08``
gives every moved scan pin a buffer of its own (run 31). ``make`` stopped at
the failed command, so the own checks did not run in run 29.

Run 32 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit
``fe0a530`` in the project's folder, the layout of run 31 with a buffer on
every moved scan pin. It took 86 minutes. The layout equals run 31's figure
for figure (38,579 cells, 3,752 hold buffers, the same chain order)::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      15 of 15 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        96 of 96 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       5 of 5 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS limmat_dcs: 30 passed; not applicable: frozen, antenna, levels, record
  scan_shift: PASS, 16 chains
  xprop: PASS, no control output unknown after reset
  mbist_tap: PASS, twelve macros, done within 2908 core cycles
  ramseq: PASS, 2924 bits compared in 19 loads and 52 pulses
  targets: ok   hold buffers under 8% of cell area       4.27%, 3752 buffers of 237.4 um2
  targets: ok   scan stitch at most 3% of signal wire    2.83%, 10151 of 358644 um (routed wires)
  targets: ok   scan stitch at most 3% of signal wire    2.99%, 10653 of 355899 um (global-route estimate, no routed DEF)
  check-stil: PASS
  check-stil-ramseq: PASS
  check-stil-mbist: PASS, 36 tdo strobes compared
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco-test: PASS

Setup is +145.3 ps at SS in ``func``, ``capture`` and ``mbist`` (to
``u_alloc.other_free[2][9]``) and +1,845.0 ps in ``shift``. Hold at FF is
+11.7 ps, a removal check from ``trst_n`` to the TAP's ``ir_shift[2]``; the
worst hold on a data pin is +13.0 ps on a scan link between two gated
branches of link queue 3 (``g_entry[6].word[38]`` to ``g_entry[4].word[38]``
``SI``), which the order took as needing no padding and which needed none.
The figures went into ``runs/signoff.csv`` in the release commit, tagged
``release-1.1``.

Run 33 is the release run: ``make signoff SIGNOFF_ARGS=--release`` from a clean
clone of commit ``332f9a3`` (release 1.1), which adds run 32's record
and the release documents to ``fe0a530``; the layout is the same. ``record``
compared the run with run 32's figures::

  PASS  record       18 of 18 items passed
  PASS  faults       5 of 5 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS limmat_dcs: 31 passed; not applicable: frozen, antenna, levels
  check-scan: PASS
  check-xprop: PASS
  check-mbist: PASS
  check-ramseq: PASS
  check-targets: PASS
  check-stil: PASS
  check-stil-ramseq: PASS
  check-stil-mbist: PASS, 36 tdo strobes compared
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco-test: PASS

The run took 84 minutes and repeated run 32's layout figure for figure (the
stitch at 2.83% routed and 2.99% at global route, 3,752 hold buffers). Every
own check passed, so release 1.1 meets every target with SIGNOFF PASS under
the release bars.

Release 1.2: runs 36 to 40
--------------------------

Runs 36 and 37 were sign-off runs in the working build. Run 36, ``make
signoff-base``, passed every check of the base but ``record``, which had no
rows for it yet. Run 37, ``make signoff`` of the layout after the ECO, failed
``design`` with thirteen bench runs, one over sign-off's limit of twelve, so
``test=status_empty`` now shares a run with ``test=rotation``, and ``record``,
whose figures had moved from release 1.1's (setup slack 84.6 ps against
145.3 ps). Its ``frozen`` check passed::

  PASS  frozen       11 of 11 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

Run 38 is ``make signoff SIGNOFF_ARGS=--record`` and run 39 ``make
signoff-base SIGNOFF_BASE_ARGS=--record``, each from its own clean clone of
commit ``b4bd8dc``, side by side on this machine::

  run 38: SIGNOFF PASS limmat_dcs: 31 passed; not applicable: antenna, levels, record
  run 39: SIGNOFF PASS limmat_dcs_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both rebuilt the base to the same layout as the working build (setup
+84.6 ps, hold +12.6 ps, 5,590.8 um² of cells), and run 38 took the same ECO.
The clock check was the longest, 54 and 57 minutes with the two runs side by
side. ``runs/signoff.csv`` holds the rows of both, ``limmat_dcs`` from run 38
and ``limmat_dcs_base`` from run 39. The base's own checks in run 39 passed
(check-scan, check-xprop, check-mbist, check-ramseq, check-targets,
check-stil-mbist).

Every own check of run 38 passed on the layout after the ECO::

  check-scan: PASS
  check-xprop: PASS
  check-mbist: PASS
  check-ramseq: PASS
  check-status: PASS, build/eco/metal/6_final.v
  check-status-bad: PASS, the base's netlist read empty with descriptors held
  check-targets: PASS
  check-stil: PASS
  check-stil-ramseq: PASS
  check-stil-mbist: PASS, 36 tdo strobes compared
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco-test: PASS
  eco-metal-bad: PASS, the list was refused and nothing was written
  check-base-rtl: PASS, base/rtl equals rtl/ of 65aa621, 20 files

Run 40 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the
release commit ``ffac223``, which adds these records to ``b4bd8dc``.
It applied the release bars and compared the figures with run 38's::

  PASS  frozen       11 of 11 items passed
  PASS  rebuilt      15 of 15 items passed
  PASS  faults       6 of 6 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 32 passed; not applicable: antenna, levels

Every own check passed again, the same fourteen as in run 38
(``check-status-bad`` failing on the base's netlist as it must). The run
took 84 minutes, most of it the clock check. Release 1.2 meets every target
with SIGNOFF PASS under the release bars, with the ``[frozen]`` table judged.

Release 2.0: runs 43 and 44
---------------------------

Run 43 is the sign-off of the layout of run 42 in the working build, at both
speed grades side by side on six threads each, with ``--record``::

  SIGNOFF FAIL limmat_dcs (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
  SIGNOFF FAIL limmat_dcs_1ghz (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

Both failed only the faults check, on one entry::

  eco_metal_no_spare: the command fails without the fault: make: *** [eco/eco.mk:164: eco-metal] Error 1

The entry planted an XOR list in place of the metal-only ECO's list and ran
``make eco-metal``. Release 2.0 is the base of the next ECO and its list holds
no change, so ``make eco-metal`` refuses the clean list as well, and the
entry cannot tell the fault apart. It was retired; ``make eco-metal-bad``
still shows the refusal in ``make signoff``. The faults check then passed on
its own at both grades on the same build::

  PASS  faults       5 of 5 items passed

The two runs took 81 and 75 minutes, beside the own checks, the clock check the longest.
``runs/signoff.csv`` holds their figures for ``limmat_dcs`` and
``limmat_dcs_1ghz``; the rows of the retired base were removed.

====================================  ===============  ===============
Figure                                850 MHz          1 GHz
====================================  ===============  ===============
Setup WNS, SS                         +181.0 ps        +54.0 ps
Hold WNS, FF                          +7.7 ps          +7.7 ps
Port skew, clk                        7.1 ps           7.1 ps
Power at the workload                 85.5 mW          100.2 mW
IR drop, VDD and VSS                  1.83%, 1.45%     2.15%, 1.70%
MBIST, clk cycles                     2,925            3,020
====================================  ===============  ===============

The own checks passed on the routed netlist of run 42, run one by one from
the working build::

  check-scan: PASS
  check-xprop: PASS
  check-mbist: PASS
  check-ramseq: PASS
  check-status: PASS, build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v
  check-status-bad: PASS, the RTL of 65aa621 read empty with descriptors held
  check-targets: PASS
  check-stil: PASS, 850mhz
  check-stil-ramseq: PASS, 850mhz
  check-stil-mbist: PASS, 850mhz, 36 tdo strobes compared
  check-stil: PASS, 1ghz
  check-stil-ramseq: PASS, 1ghz
  check-stil-mbist: PASS, 1ghz, 36 tdo strobes compared
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco-test: PASS
  eco-metal-bad: PASS, the list was refused and nothing was written

The first ``check-status-bad`` failed because its file list was taken before
the RTL of release 1.1 was unpacked, so the simulator found no design; the
check failed as it should, and the list is now taken after unpacking.

Run 44 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the
release commit ``989210e``. It rebuilt the layout of run 42 figure for figure
(the flow's final report: setup +47.6 ps at SS, hold +9.2 ps at FF, 37,919
cells, SLVT 2.7%), signed it off at both grades side by side under the release
bars and compared the figures with run 43's::

  PASS  rebuilt      15 of 15 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS limmat_dcs_1ghz: 31 passed; not applicable: frozen, antenna, levels

Every own check passed, the same as in run 43, with the stand-alone
constraints of both grades within 1 ps of their reports (0.000 ps off). The
run took 115 minutes from the clone to the last check, the two sign-off runs
73 and 80 minutes side by side. Release 2.0 meets every target at 850 MHz and
at 1 GHz with SIGNOFF PASS under the release bars.


Release 2.1: runs 49 and 50
---------------------------

Run 49 is ``make signoff SIGNOFF_ARGS=--record`` in the working build, on the
layout of run 48, both grades side by side on six threads each. An earlier
start of the same command on the layout of run 46 was stopped after its
structure check failed on two undriven buffer inputs (Runs document, Power
recovery), and its rebuilt check on views that had not yet been refreshed::

  SIGNOFF PASS limmat_dcs: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS limmat_dcs_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

The clock check was the longest, at 44 minutes of each run.
``runs/signoff.csv`` holds the figures of both levels.

====================================  ===============  ===============
Figure                                850 MHz          1 GHz
====================================  ===============  ===============
Setup WNS, SS                         +189.3 ps        +78.9 ps
Hold WNS, FF                          +11.5 ps         +11.5 ps
Port skew, clk                        18.0 ps          18.0 ps
Power at the workload                 82.4 mW          96.6 mW
Logic power at the workload           11.79 mW         13.81 mW
IR drop, VDD and VSS                  1.83%, 1.44%     2.14%, 1.69%
MBIST, clk cycles                     2,925            3,020
====================================  ===============  ===============

Every own check passed on the routed netlist of run 48::

  check-scan: PASS
  check-xprop: PASS
  check-mbist: PASS
  check-ramseq: PASS
  check-status: PASS, build/flow/limmat_dcs/results/asap7/limmat_dcs/base/6_final.v
  check-status-bad: PASS, the RTL of 65aa621 read empty with descriptors held
  check-targets: PASS
  check-stil: PASS, 850mhz
  check-stil-ramseq: PASS, 850mhz
  check-stil-mbist: PASS, 850mhz, 36 tdo strobes compared
  check-stil: PASS, 1ghz
  check-stil-ramseq: PASS, 1ghz
  check-stil-mbist: PASS, 1ghz, 36 tdo strobes compared
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  sdc_compare: PASS, every figure within 1.0 ps of sign-off
  eco-test: PASS
  eco-metal-bad: PASS, the list was refused and nothing was written
  check-gate-lockstep: PASS

Run 50 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the
release commit ``0d7bb8a``. It rebuilt the layout of run 48 figure for figure
(the flow's final report: setup +74.7 ps at SS, hold +11.4 ps at FF, 38,376
cells, SLVT 3.3%), signed it off at both grades side by side under the
release bars and compared the figures with run 49's::

  PASS  rebuilt      15 of 15 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS limmat_dcs_1ghz: 30 passed; not applicable: lock, frozen, antenna, levels

The clone stood outside the folder that holds the locked files, so the lock
check had nothing to compare. The lock check was run alone on a second clone
of ``0d7bb8a`` beside that folder and passed at both levels (3 of 3 items).
Every own check passed, the same as in run 49, ``check-gate-lockstep``
included, with the stand-alone constraints of both grades within 1 ps of
their reports (0.000 ps off). The run took 58 minutes from the clone to the
last check. Release 2.1 meets every target at 850 MHz and at 1 GHz, the
logic-power target included, with SIGNOFF PASS under the release bars.

Release 2.2: three levels
-------------------------

Run 63 is ``make signoff SIGNOFF_ARGS=--record`` in the working build with
the released layout rebuilt from the scripts of both outlines (run 51) and
the compact layout of run 62, the three levels side by side on four threads
each. The released outline gave run 49's figures again at both grades, so
``runs/signoff.csv`` kept its rows for them::

  SIGNOFF PASS limmat_dcs_1ghz: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF FAIL limmat_dcs (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The 850 MHz level's faults check failed on its clean run of ``make eco``: a
rebuild of the released layout, started in the working tree while the check
ran and stopped within seconds, had cut the router's variables file that the
ECO stage reads. Every other check of the level passed with run 49's figures.
The compact level failed its IR check (VSS 2.42%) and was stopped; the M9
straps were widened (runs 64 to 66, *The compact outline*).

Run 67 is the compact level of the layout of run 66 alone, with ``--record``,
on twelve threads::

  PASS  ir           2 of 2 items passed
  PASS  clocks       44 of 44 items passed
  PASS  faults       5 of 5 items passed
  SIGNOFF PASS limmat_dcs_compact: 30 passed; not applicable: frozen, antenna, levels, record

====================================  ================  ================
Figure                                Compact, 850 MHz  Released, 850 MHz
====================================  ================  ================
Setup WNS, SS                         +196.6 ps         +189.3 ps
Hold WNS, FF                          +11.6 ps          +11.5 ps
Port skew, clk                        12.1 ps           17.9 ps
Power at the workload                 83.2 mW           82.4 mW
Logic power at the workload           12.45 mW          11.79 mW
IR drop, VDD and VSS                  1.58%, 2.19%      1.83%, 1.44%
Die area                              21,761 um²        26,551 um²
====================================  ================  ================

Sign-off gives the compact core as 19,138 um², the extent of its rows, which
stop short of the east edge that macros line; the core of the outline is
20,500 um². Every own check passed on the routed netlists of both outlines,
the stand-alone constraints included (``make own-checks`` and ``make
check-sdc`` with ``OUTLINE=full`` and ``OUTLINE=compact``).

Run 68 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of the
release commit ``30ee7bd``, in a folder beside the locked files. The first
attempt stopped in its floorplan: building the two outlines side by side, the
flow ran its synthesis and floorplan goals of one call at once and the
floorplan found no database; the flow's calls now run their goals in order
(commit ``62cedf8``, before the release commit). The run rebuilt both layouts
figure for figure (their ``6_final.def`` equal those of runs 51 and 66), signed
off the three levels side by side on four threads each under the release bars
and compared the figures with runs 63 and 67::

  PASS  rebuilt      15 of 15 items passed
  PASS  faults       5 of 5 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS limmat_dcs_1ghz: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS limmat_dcs_compact: 31 passed; not applicable: frozen, antenna, levels

Every own check passed on both outlines' routed netlists and hand-offs, the
stand-alone constraints of each level within 1 ps of its report. The run took
72 minutes from the clone to the last check. Release 2.2 meets every
target at the three levels, the compact outline's die-area goal included.

