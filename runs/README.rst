Runs
====

Each row is one run of the flow that decided something. Up to run 11, timing
is the slow corner after detailed placement with ideal clocks (``make
timing``), overflow is the global route of the placed design (``make
congestion``), and area is the standard-cell area with taps, macros left out.
From run 12 on, setup is the worst slack at the slow corner and hold the worst
at either corner, both at the stage reached, overflow is the global route of
that run (after the clock tree, or the flow's own global route once the run
reached it), DRC is the router's count after detailed routing, and area leaves
out the 4,344 taps (126.7 um2) as well. The inputs are the content hashes of
``rtl/*.v`` and ``constraints/*.sdc`` (``sha256sum`` of the sorted files, then
of that list); the flow's scripts are those that the record describes.

=====  =====================  ==================  ==========  ========  ========  ============  ===  ===========  ======================
Run    Record                 Stage reached       Setup WNS   TNS       Hold WNS  Overflow      DRC  Cell area    Inputs
=====  =====================  ==================  ==========  ========  ========  ============  ===  ===========  ======================
1      synthesis.rst          synthesis, 256      -22 ps (1)  n/a       n/a       n/a           n/a  4,361.5 um2  134bb6bdbd58, afd93526
2      synthesis.rst          synthesis, 128      -28 ps (1)  n/a       n/a       n/a           n/a  4,071.8 um2  134bb6bdbd58, afd93526
3      first_placement.rst    global placement    not read    not read  not read  not read      n/a  not read     earlier RTL
4      placed_timing.rst      detailed placement  -710.0 ps   -150 ns   +4.6 ps   not read      n/a  not read     earlier RTL and SDC
5      enqueue_contexts.rst   detailed placement  +118.8 ps   0         not read  766 tracks    n/a  not read     d420da4a253c, afd93526
6      ir_floorplan_grid.rst  detailed placement  +77.7 ps    0         not read  334 tracks    n/a  not read     d420da4a253c, afd93526
7      pass_regions.rst       detailed placement  +116.7 ps   0         -8.4 ps   1,028 tracks  n/a  not read     134bb6bdbd58, afd93526
8      pass_regions.rst       detailed placement  +99.2 ps    0         -6.8 ps   1,303 tracks  n/a  not read     134bb6bdbd58, afd93526
9      pass_regions.rst       detailed placement  +75.1 ps    0         not read  1,251 tracks  n/a  not read     134bb6bdbd58, afd93526
10     pass_regions.rst       detailed placement  +54.5 ps    0         -7.7 ps   340 tracks    n/a  not read     134bb6bdbd58, afd93526
11     all records            detailed placement  +111.5 ps   0         -7.9 ps   306 tracks    n/a  5,393.2 um2  134bb6bdbd58, afd93526
12     clock_tree.rst         clock tree          +40.8 ps    0         +14.8 ps  369 tracks    n/a  5,785.3 um2  305300e6b565, afd93526
13     route_congestion.rst   clock tree          +62.0 ps    0         +15.0 ps  5 tracks      n/a  5,745.7 um2  305300e6b565, afd93526
14     clock_tree.rst         global route        +115.3 ps   0         +15.0 ps  21 tracks     n/a  5,655.4 um2  305300e6b565, afd93526
15     route_drc.rst          detailed route      +113.6 ps   0         +15.0 ps  1 track       366  5,584.9 um2  305300e6b565, afd93526
16     route_drc.rst          detailed route      +135.1 ps   0         +15.0 ps  1 track       0    5,618.0 um2  305300e6b565, afd93526
17     route_drc.rst          detailed route      +64.4 ps    0         +15.0 ps  0             0    5,673.3 um2  305300e6b565, afd93526
18     signoff_first.rst      GDS                 +161.0 ps   0         +11.9 ps  0             0    5,635.2 um2  305300e6b565, afd93526
19     signoff_pass.rst       GDS                 +161.0 ps   0         +11.9 ps  0             0    5,635.2 um2  305300e6b565, afd93526
20     signoff_clean.rst      GDS                 +161.0 ps   0         +11.9 ps  0             0    5,635.2 um2  305300e6b565, afd93526
21     signoff_clean.rst      GDS                 +161.0 ps   0         +11.9 ps  0             0    5,635.2 um2  305300e6b565, afd93526
22     signoff_clean.rst      GDS                 +161.0 ps   0         +11.9 ps  0             0    5,635.2 um2  305300e6b565, afd93526
23     hold_buffers.rst       GDS                 +225.6 ps   0         +13.5 ps  0             0    5,509.4 um2  305300e6b565, afd93526
24     hold_buffers.rst       GDS                 +159.2 ps   0         +6.9 ps   0             0    5,471.5 um2  305300e6b565, afd93526
25     closure.rst            GDS                 +225.6 ps   0         +13.5 ps  0             0    5,509.4 um2  305300e6b565, afd93526
26     signoff_clean.rst      GDS                 +225.6 ps   0         +13.5 ps  0             0    5,509.4 um2  305300e6b565, afd93526
27     scan_stitch.rst        GDS                 +223.5 ps   0         +10.9 ps  0             0    5,592.0 um2  305300e6b565, afd93526
28     scan_stitch.rst        GDS                 +229.8 ps   0         +13.1 ps  0             0    5,536.7 um2  305300e6b565, afd93526
29     signoff_clean.rst      GDS                 +229.8 ps   0         +13.1 ps  0             0    5,536.7 um2  305300e6b565, afd93526
30     scan_stitch.rst        GDS                 +172.0 ps   0         +13.5 ps  0             0    5,536.9 um2  305300e6b565, afd93526
31     scan_stitch.rst        GDS                 +141.3 ps   0         +12.6 ps  0             0    5,557.5 um2  305300e6b565, afd93526
32     signoff_clean.rst      GDS                 +141.3 ps   0         +12.6 ps  0             0    5,557.5 um2  305300e6b565, afd93526
33     signoff_clean.rst      GDS                 +141.3 ps   0         +12.6 ps  0             0    5,557.5 um2  305300e6b565, afd93526
34     spares_eco.rst         GDS, base           +73.9 ps    0         +13.1 ps  0             0    5,590.8 um2  305300e6b565, afd93526
35     spares_eco.rst         ECO                 +73.9 ps    0         +13.1 ps  n/a           0    5,590.8 um2  f677ee0ccbff, afd93526
36     signoff_clean.rst      GDS, base           +84.6 ps    0         +12.6 ps  0             0    5,590.8 um2  305300e6b565, afd93526
37     signoff_clean.rst      ECO                 +84.6 ps    0         +12.6 ps  0             0    5,590.8 um2  f677ee0ccbff, afd93526
38     signoff_clean.rst      ECO                 +84.6 ps    0         +12.6 ps  0             0    5,590.8 um2  f677ee0ccbff, afd93526
39     signoff_clean.rst      GDS, base           +84.6 ps    0         +12.6 ps  0             0    5,590.8 um2  305300e6b565, afd93526
41     speed_grade.rst        timing at 1 GHz     -102.1 ps   -4.75 ns  not read  n/a           n/a  5,590.8 um2  f677ee0ccbff, 02fa6b445f3c
42     speed_grade.rst        GDS                 +47.6 ps    0         +9.2 ps   0             0    5,544.2 um2  f677ee0ccbff, 02fa6b445f3c
43     signoff_clean.rst      sign-off, 2 grades  +54.0 ps    0         +7.7 ps   0             0    5,544.2 um2  f677ee0ccbff, 02fa6b445f3c
44     signoff_clean.rst      sign-off, release   +54.0 ps    0         +7.7 ps   0             0    5,544.2 um2  f677ee0ccbff, 02fa6b445f3c
45     power_recovery.rst     power, 2 grades     +47.6 ps    0         +9.2 ps   0             0    5,544.2 um2  f677ee0ccbff, 02fa6b445f3c
46     power_recovery.rst     GDS                 +58.7 ps    0         +3.8 ps   0             0    5,624.6 um2  2600b65a22c3, 02fa6b445f3c
47     power_recovery.rst     GDS                 +61.2 ps    0         +3.7 ps   0             0    5,625.8 um2  2600b65a22c3, 02fa6b445f3c
48     power_recovery.rst     GDS                 +74.7 ps    0         +11.4 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
49     signoff_clean.rst      sign-off, 2 grades  +78.9 ps    0         +11.5 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
50     signoff_clean.rst      sign-off, release   +78.9 ps    0         +11.5 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
51     compact_outline.rst    GDS                 +74.7 ps    0         +11.4 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
52     compact_outline.rst    global route        +20.4 ps    0         +15.0 ps  3,426 tracks  n/a  5,596.5 um2  2600b65a22c3, 02fa6b445f3c
53     compact_outline.rst    global placement    not read    not read  not read  not read      n/a  not read     2600b65a22c3, 02fa6b445f3c
54     compact_outline.rst    global route        +49.5 ps    0         +15.0 ps  8 tracks      n/a  5,625.4 um2  2600b65a22c3, 02fa6b445f3c
55     compact_outline.rst    global route        +38.2 ps    0         +15.0 ps  4 tracks      n/a  5,650.4 um2  2600b65a22c3, 02fa6b445f3c
56     compact_outline.rst    global route        +45.5 ps    0         not read  6 tracks      n/a  5,669.1 um2  2600b65a22c3, 02fa6b445f3c
57     compact_outline.rst    global route        +34.1 ps    0         +15.0 ps  12 tracks     n/a  5,735.5 um2  2600b65a22c3, 02fa6b445f3c
58     compact_outline.rst    global route        +47.8 ps    0         +15.0 ps  0             n/a  5,703.7 um2  2600b65a22c3, 02fa6b445f3c
59     compact_outline.rst    global route        not read    not read  not read  7 tracks      n/a  not read     2600b65a22c3, 02fa6b445f3c
60     compact_outline.rst    global route        not read    not read  not read  3 tracks      n/a  not read     2600b65a22c3, 02fa6b445f3c
61     compact_outline.rst    global route        not read    not read  not read  10 tracks     n/a  not read     2600b65a22c3, 02fa6b445f3c
62     compact_outline.rst    GDS                 +59.4 ps    0         +12.5 ps  0             0    5,703.7 um2  2600b65a22c3, 02fa6b445f3c
63     compact_outline.rst    sign-off, 3 levels  +78.9 ps    0         +11.5 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
64     compact_outline.rst    global route        not read    not read  not read  4 tracks      n/a  not read     2600b65a22c3, 02fa6b445f3c
65     compact_outline.rst    IR, compact         +59.4 ps    0         +12.5 ps  0             0    5,703.7 um2  2600b65a22c3, 02fa6b445f3c
66     compact_outline.rst    GDS                 +59.4 ps    0         +12.5 ps  0             0    5,703.7 um2  2600b65a22c3, 02fa6b445f3c
67     signoff_clean.rst      sign-off, compact   +196.6 ps   0         +11.6 ps  0             0    5,703.7 um2  2600b65a22c3, 02fa6b445f3c
68     signoff_clean.rst      sign-off, release   +78.9 ps    0         +11.5 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
69     crossing_repair.rst    GDS, both           +74.7 ps    0         +11.4 ps  0             0    5,615.3 um2  2600b65a22c3, 02fa6b445f3c
70     crossing_repair.rst    global route        +53.3 ps    0         +15.0 ps  2 tracks      n/a  5,652.4 um2  065fb9ccd47d, 02fa6b445f3c
71     crossing_repair.rst    global route        not read    not read  not read  1 track       n/a  not read     065fb9ccd47d, 0e1289c6945c
72     crossing_repair.rst    global route        not read    not read  not read  1 track       n/a  not read     065fb9ccd47d, 0e1289c6945c
73     crossing_repair.rst    global route        +43.2 ps    0         -6.7 ps   1 track       n/a  5,652.4 um2  065fb9ccd47d, 0e1289c6945c
74     crossing_repair.rst    global route        not read    not read  not read  2 tracks      n/a  not read     065fb9ccd47d, 0e1289c6945c
75     crossing_repair.rst    global route        +36.3 ps    0         +15.0 ps  203 tracks    n/a  5,656.8 um2  065fb9ccd47d, 0e1289c6945c
76     crossing_repair.rst    global route        +50.9 ps    0         +15.0 ps  1 track       n/a  5,673.4 um2  065fb9ccd47d, 0e1289c6945c
77     crossing_repair.rst    global route        +54.0 ps    0         +13.5 ps  0             n/a  5,673.4 um2  065fb9ccd47d, 0e1289c6945c
78     crossing_repair.rst    GDS, both           +36.9 ps    0         +7.9 ps   0             0    5,628.4 um2  065fb9ccd47d, 0e1289c6945c
79     crossing_repair.rst    sign-off, 3 levels  +47.1 ps    0         +7.2 ps   0             0    5,628.4 um2  065fb9ccd47d, 0e1289c6945c
80     crossing_repair.rst    GDS                 +35.1 ps    0         +6.9 ps   0             0    5,623.1 um2  065fb9ccd47d, 0e1289c6945c
81     crossing_repair.rst    sign-off, 3 levels  +42.9 ps    0         +7.6 ps   0             0    5,623.1 um2  065fb9ccd47d, 0e1289c6945c
=====  =====================  ==================  ==========  ========  ========  ============  ===  ===========  ======================

(1) The synthesis estimate of the layout, before any placement.

Run 4 timed the scan swap and the chain ends before the fixes in
*Placed timing at the slow corner*. Run 5 had the enqueue contexts against dequeue context
0, and run 6 had M5 core stripes at a 5.4 um pitch; each is compared in its
record with a run of the same inputs. Runs 7 to 10 cross the two placements of
the enqueue contexts with the two fills of the pass-through stages on the
second outline.

Run 11 is the flow as it stands, on the outline of 173.83 um by 144.72 um.
The first placement fills 53.6% of the core, and the floorplan check passes.
Its 16 chains hold 483 to 484 flops with two lockup latches and 12,387 um of
stitch, 2.4% of the global route's 513,061 um. The IR drop is 1.25% on VDD and
1.00% on VSS at the estimated workload, SLVT takes 4.1% of the cells, the early
sign-off run (``make early``) ends SIGNOFF PARTIAL with its five checks
passed, and the netlist after global placement is proved equal to the RTL
(``make equivalence``).

Runs 12 to 18 take the design through the clock tree, routing and the GDS.
Run 12 is the first tree, with the SRAMs tied straight to the nearest leaf and
the placement regions kept through legalising. Run 13 releases the regions
before legalising, places the pass-through's port cells at their bits and takes
the flattened cells round the column into it. Run 14 frees the HB delay cells
for hold repair. Run 15 is the first detailed route, run 16 the reordered south
row with ties of their own on the reserved egress bits, and run 17 the macro
channels of 18.8 um with M5 tracks kept off the context tables' pins. Run 18
feeds each SRAM's clock buffer two levels above the leaves, and is the layout
of the first full sign-off run. The hold buffers take 5.8% of the cell area
there, SLVT 3.8% of the 39,971 cells, and setup and hold are those of the
extracted design at both corners (``make final``).

Run 19 is the same layout signed off again with the extended bench, and gave
SIGNOFF PASS (*Full sign-off run with the extended bench*).

Run 20 rebuilt everything from a clean checkout with ``make signoff`` and
gave the same layout, figure for figure, SIGNOFF PASS and passing own checks
(*Sign-off from a clean checkout*). ``runs/signoff.csv`` holds its figures. Run 21 did
the same from the commit that adds the RAM-sequential check to ``make
signoff``, with the same result, and run 22 from the commit whose bench
runs MBIST against faulty macro models.

Runs 23 to 26 follow the closure of the routed design. Run 23 stitches the
chains again after the clock tree, leaf by leaf, which takes 2,123 hold
buffers off the scan links (*Hold buffers by endpoint*); sign-off's slack check gave
+227.6 ps of setup at SS and +13.3 ps of hold at FF on it. Run 24 repaired hold
to a margin of 5 ps instead of 15, and was not kept. Run 25 rebuilt the layout
of run 23 from a clean clone of commit ``f5e0473`` with ``make signoff`` and
gave SIGNOFF PASS, the same layout figure for figure, and ``runs/signoff.csv``
(*Closure of the final layout*). Run 26 is ``make signoff SIGNOFF_ARGS=--release`` from a
clean clone of commit ``dbd4951``, the release 1.0 (*Sign-off from a clean checkout*).
The scan stitch misses its limit in runs 23 to 26 by a measure that counts
every buffer string of a link; the same measure gives 4.09% for run 22
(*Scan stitch*). The ECO stage and the STIL files have records of their
own (*ECO test run*, *STIL test procedures*).

Runs 27 to 32 make release 1.1 (*Scan stitch*). From run 27 on, the chains are
ordered after the clock tree by the stitch measure's own link cost and the
scan ports move under them. Run 27 judged hold padding by the mean clock
arrival and let 1,667 links be padded (4,734 hold buffers), so it was not
kept. Run 28 judges it with the derate on the unshared tree, and met the stitch
limit; run 29, ``make signoff`` of it from a clean clone, failed sign-off's
electrical check on three ``scan_out`` pins without a buffer. Run 30 ordered
the sixteen chains as one path and was not kept. Run 31 gives every moved scan
pin a buffer, and run 32 is ``make signoff SIGNOFF_ARGS=--record`` of it from
a clean clone of commit ``fe0a530`` (*Sign-off from a clean checkout*). Run 33 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit ``332f9a3``, the release 1.1.

Runs 34 to 40 make release 1.2 (*Spare cells and the STATUS empty ECO*). Run
34 lays out the base, the RTL of release 1.1 in ``base/rtl``, with 49 spare
groups, and run 35 takes the STATUS empty fix of ``rtl/`` onto nine spares by
a metal-only ECO; the inputs of run 35 are those of ``rtl/``, and its
overflow is not read, since only the changed nets are routed. Runs 36 and 37
are sign-off runs in the working build, of the base and of the layout after
the ECO; run 36 failed only its record check, which had no rows for the base,
and run 37 its design check (thirteen bench runs, one over the limit) and its
record check. Runs 38 and 39 are ``make signoff SIGNOFF_ARGS=--record`` and
``make signoff-base SIGNOFF_BASE_ARGS=--record`` from clean clones, and run 40
is the release run (*Sign-off from a clean checkout*).

Runs 41 to 43 make release 2.0 (*The 1 GHz speed grade*). Run 41 times the
routed layout of run 38 against the 1 GHz constraints, without changing it;
its setup is at 1 GHz, its area is run 38's and its inputs are those of the
constraints that timed it. Run 42 is the flow from ``rtl/`` with synthesis and
repair aimed at 1 GHz, the layout of release 2.0; its setup and hold are the
flow's final report at 1 GHz. Run 43 is the sign-off of that layout at both
grades in the working build, ``--record``, side by side; its setup is the
1 GHz figure (+181.0 ps at 850 MHz). It passed every check but ``faults``,
whose metal-only ECO entry failed without its fault, since the layout has no
change list; that entry was retired and the faults check passed alone on the
same build (*Sign-off from a clean checkout*). Run 44 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit ``989210e``, the release 2.0.

Runs 45 to 50 make release 2.1 (*Power recovery*). Run 45 rebuilds the layout
of run 42 and runs sign-off's power check alone at both grades, the power
record of release 2.0. Run 46 is the flow from the clock-gated ``rtl/``; its
setup and hold are the flow's final report at 1 GHz. Sign-off's structure
check failed on it, on two buffer strings that the clock-tree stage left
without a driver. Run 47 adds power recovery by sizing to the clock-tree stage
and was not kept. Run 48 is run 46 with the clock-tree stage fixed, the layout
of release 2.1. Run 49 is the sign-off of that layout at both grades in the
working build, ``--record``, side by side; its setup is the 1 GHz figure
(+189.3 ps at 850 MHz). Run 50 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit ``0d7bb8a``, the release 2.1.

Runs 51 to 62 make the compact outline of release 2.2 (*The compact
outline*). Run 51 is the released layout rebuilt from the scripts that serve
both outlines, identical to run 48. Runs 52 to 62 are layouts of the compact
outline; runs 58 to 61 ran in copies of the tree with settings on the command
line. Their setup and hold are the flow's figures at 1 GHz, after the clock
tree for runs 52 to 56, at global route for runs 57 and 58, and the final
report for runs 51, 62, 65 and 66. Run 53 was stopped after global placement.
Run 63 is ``make signoff SIGNOFF_ARGS=--record`` of runs 51 and 62 in the
working build; its setup is the 1 GHz figure of the released outline. Runs 64
and 65 widen the bump straps in copies of the tree; run 66 is run 65 in the
working tree, the compact layout of release 2.2. Run 67 is the compact
level's sign-off of run 66 with ``--record``, at 850 MHz. Run 68 is ``make
signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ``30ee7bd``, the
release 2.2, at all three levels; its setup is the released outline's 1 GHz
figure and its area the released outline's.

Runs 69 to 79 make release 2.3 (*The crossing repair*). Run 69 rebuilds both
layouts of release 2.2 on a new machine, with the final reports of runs 48
and 66; its row gives the released outline. Runs 70 to 77 are the repaired
RTL's compact layout up to global route; run 70 also took the released
outline to GDS. Runs 73 and 75 to 77 are global-route stages started by hand,
and run 74 ran in a copy of the tree. Run 78 is both layouts of release 2.3;
its row gives the released outline and the record the compact one (+72.3 ps,
+13.0 ps, 5,673.4 um2). Run 79 is ``make signoff SIGNOFF_ARGS=--record`` of
run 78; the released outline failed the port-skew limit at 1 GHz. Run 80
rebuilt the released layout with one tree buffer sized up, and run 81 is
``make signoff SIGNOFF_ARGS=--record`` of runs 80 and 78, SIGNOFF PASS at all
three levels. The setup of runs 79 and 81 is the released outline's 1 GHz
figure.
