The 1 GHz speed grade
=====================

The 1 GHz grade runs the core clock at 1,000 ps in the functional, capture and
MBIST modes, with the core-clock port budgets at the same share of the period
as at 850 MHz (initiators 383 ps, egress 400 ps, pass-through 361 ps). Both
grades are constrained from ``constraints/grade.sdc``. Setup is read at SS with
the 5% derates, 28 ps of uncertainty and propagated clocks, by
``flow/path_classes.tcl`` (``make path-classes``), which sorts each endpoint's
worst path into the classes below. Classes may share paths, since each is a
kind of path rather than a set of endpoints.

================  ==============================================================
Class             Paths
================  ==============================================================
all               every timed endpoint
desc_read         through the read data of the four descriptor banks
context_read      from the read data of the context tables into the allocator
scheduler         from the scheduler's registers to its registers (pick, clear)
enqueue_loop      from the enqueue pipeline, and through the enqueue context read
ports             from core inputs and to core outputs, pass-through and TAP aside
pass_through      from ``dma_in``, to ``dma_out`` and to the two stages
mbist             from and to the MBIST controller
tap               from and to the TAP and its ports
================  ==============================================================

Trial on the layout of release 1.2 (run 41)
-------------------------------------------

Run 41 times the routed layout of run 38, release 1.2 after its metal-only
ECO, with its extracted parasitics, against both grades. The build of run 38
was read as it stood; the layout can be built again from commit ``ffac223``
(release 1.2). At 850 MHz it gives the flow's +73.9 ps. At 1 GHz 161
endpoints fail:

============  =========  =======  ==========  ===========  ================
Class         Endpoints  Failing  WNS 1 GHz   TNS 1 GHz    WNS 850 MHz
============  =========  =======  ==========  ===========  ================
all           25,214     161      -102.1 ps   -4,753.6 ps  +73.9 ps
desc_read     392        0        +288.3 ps   0            +464.3 ps
context_read  1,100      9        -61.0 ps    -266.5 ps    +115.0 ps
scheduler     1,120      32       -79.9 ps    -1,416.4 ps  +96.1 ps
enqueue_loop  4,879      9        -61.0 ps    -266.5 ps    +115.0 ps
ports         9,378      0        +11.7 ps    0            +120.7 ps
pass_through  4,032      0        +60.1 ps    0            +165.7 ps
mbist         1,276      0        +89.8 ps    0            +195.4 ps
tap           315        0        +82.3 ps    0            +191.3 ps
============  =========  =======  ==========  ===========  ================

The worst path runs from the dequeue's stale-token flag through the release
decision into the allocator's free count of bank 3, 22 cells deep, six of them
a ripple of full adders::

  Startpoint: u_dequeue.token_stale$_DFFE_PP_
  Endpoint: u_alloc.other_free[3][9]$_DFF_P_
     4    6.0   80.5   44.3  714.2 ^ u_alloc._09482_/Y (NOR2x1_ASAP7_75t_L)
     1    1.4   56.8   53.4  767.6 v u_alloc._09487_/CON (FAx1_ASAP7_75t_R)
     ...
     1    0.5   18.9   40.4 1257.7 ^ u_alloc._10484_/Y (AO221x1_ASAP7_75t_R)
                              -102.1   slack (VIOLATED)

Most of its cells are RVT at the smallest drive. The failing paths of every
class lie in the allocator's count and candidate logic, the scheduler's pick
and the enqueue context read into the allocator, and each misses by less than
11% of the period. Repair in run 38 aimed at 1,176 ps less the 20 ps margin
and stopped there: it left 94.4% of the cells RVT and 1.0% SLVT. So the cause
is the target that synthesis and repair were given, and the first fix is to
give them 1,000 ps.

The flow at 1 GHz (run 42)
--------------------------

Run 42 is the flow as it stands, with ``rtl/`` of release 1.2 (the STATUS
empty fix in the logic, spare groups, scan flops, clock gates, OCV and
uncertainty in), synthesized and laid out against the 1 GHz constraints. It
meets every class at placement, after the clock tree and after routing:

============  =========  ==================  ===============  ==============
Class         Endpoints  Placed, ideal       After the tree   Routed
============  =========  ==================  ===============  ==============
all           25,214     +47.8 ps            +49.5 ps         +47.6 ps
desc_read     392        +233.9 ps           +226.6 ps        +247.5 ps
context_read  1,100      +47.8 ps            +63.8 ps         +52.0 ps
scheduler     1,090      +49.0 ps            +50.5 ps         +59.4 ps
enqueue_loop  4,879      +47.8 ps            +63.8 ps         +52.0 ps
ports         9,378      +92.7 ps            +68.1 ps         +64.8 ps
pass_through  4,032      +103.2 ps           +117.3 ps        +167.9 ps
mbist         1,281      +84.2 ps            +101.1 ps        +107.7 ps
tap           315        +113.2 ps           +86.2 ps         +76.7 ps
============  =========  ==================  ===============  ==============

No endpoint fails in any class at any stage, so the TNS is 0 throughout. The
figure after the tree is the flow's own, after its setup and hold repair; the
classes at that stage were read from ``4_cts.odb`` with placement wires. The
routed worst path is the allocator's candidate search, a chain of AND gates
over bank 2's free bitmap::

  Startpoint: u_alloc.g_bank[2].free_bits[192]$_DFF_P_
  Endpoint: u_alloc.g_bank[2].candidate[1]$_DFFE_PP_
                                47.6   slack (MET)

Because no class fails once synthesis and repair aim at the grade, no RTL
change is made for it: the pipeline, the one-cycle pick and the two-cycle
pass-through stay as the specification fixes them, and the bench is
unchanged. The placed slack was within 5% of the period from the first run,
so the tree and routing followed at once.

==============================  ======================  ======================
Figure                          Run 38 (release 1.2)    Run 42
==============================  ======================  ======================
Target of synthesis and repair  1,176 ps                1,000 ps
Setup WNS at SS, at 1 GHz       -102.1 ps (run 41)      +47.6 ps
Setup WNS at SS, at 850 MHz     +73.9 ps                not read by the flow
Hold WNS at FF                  +13.1 ps                +9.2 ps
Cells                           38,492                  37,919
Cell area                       5,590.8 um2             5,544.2 um2
RVT, LVT, SLVT cells            36,343, 1,765, 384      34,396, 2,482, 1,041
SLVT share                      1.0%                    2.7%
Hold buffers                    3,070, 3.43%            2,414, 2.77%
Scan stitch, routed             2.76%                   2.85%
Scan stitch, global route       2.88%                   2.96%
==============================  ======================  ======================

The setup and hold figures are the flow's final report with extracted
parasitics. Run 42 has 573 fewer cells: the base of release 1.2 carried the
nine gates of its ECO on spares, the 850 MHz repair string of hold buffers on
the scan links of its chain order, and a different synthesis of the release
1.1 RTL.

Threshold voltages
------------------

The flow offers RVT, LVT and SLVT cells, with RVT first, so flops and the
clock tree take RVT and LVT. Synthesis prices SLVT high, and repair swaps a
cell's threshold only on a path short of the 20 ps setup margin. The flow sets
no cap of its own below the specification's 28%, because the swaps follow the
failing paths and stop when they meet. ``make check-targets`` holds the layout
to 28%. Sign-off takes power at the typical corner, where the logic's leakage
is 0.02 mW at both grades (run 45, sum of the leakage column of
``power/instances.tsv`` over every cell but the macros), so the threshold mix
does not move the power figures. Leakage at SS was not measured.

Sign-off (run 43)
-----------------

Sign-off of the layout of run 42 gives +54.0 ps of setup at SS at 1 GHz, from
the read data of ``u_ctx_enq0`` to ``u_alloc.other_free[2][8]``, and
+181.0 ps at 850 MHz, where a port path binds (``egr_ready`` to
``u_framer.holding``). Hold is +7.7 ps at FF at both grades, from
``scan_in[12]`` into a link queue entry's scan input. The drop is 2.15% on VDD
at the 1 GHz workload of 100.2 mW, against 2.4%, and 1.83% at 850 MHz
(estimates, *Sign-off from a clean checkout*).

What was not tried
------------------

No floorplan, macro, region or clock-tree change was made for the grade,
since no class failed. Useful skew was not used, so it has no hold cost. The
scan stitch at global route is 0.04 points under its limit, as in release 1.1.
