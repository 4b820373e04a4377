ECO test run
============

``make eco-test`` applies the change list ``tests/cases/eco_upsize.eco`` to a
copy of the frozen routed design (``5_2_route.odb`` of the frozen flow, RTL
``305300e6b565``) and takes it to GDS in ``build/eco/test``. The sections
below record the first run, on the layout of run 22. The chains were then
stitched again after the clock tree (runs 23 and 25), which renamed the repair
cells, so the list was pointed at the new worst path. Every later layout renamed
cells again, and the last sections give the lists and runs on those layouts.

Change list
-----------

The worst setup path at the slow corner, with the extracted SPEF of the frozen
design, runs from ``scan_en`` to the scan enable of the payload clock gate::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_ingress.u_payload_gate.u_icg
       1    7.0   58.8   47.1  762.9 ^ rebuffer4810/Y (BUFx2_ASAP7_75t_R)
      32   36.9   78.8   57.0  960.5 ^ rebuffer3372/Y (INVx6_ASAP7_75t_SL)
                               161.0   slack (MET)

Its first buffer drives a long wire with a 59 ps slew, and an inverter near the
end drives 32 loads. The list upsizes both and keeps their flavours::

  resize rebuffer4810 BUFx4f_ASAP7_75t_R
  resize rebuffer3372 INVx8_ASAP7_75t_SL

The ECO starts from the database before fill, so the legaliser sees the free
sites beside each cell and the flow's own fill step can be repeated over the
whole block. Only ``rebuffer3372`` moved, by 0.8 um, and the DEF differs from
the frozen one in the two cells and in the fill beside them (four fill cells
gone, five new and one of another size).

Route
-----

Four nets were routed again (``net3372``, ``net3387``, ``net4759`` and
``scan_en``). The router's count after the detailed route::

  [INFO DRT-0199]   Number of violations = 0.
  eco: 0 router violations
  eco: 0 of 42085 other nets have other wires

The GDS merge read every via of the DEF, and the 47 files of the frozen
results had the same SHA-256 sums before and after the run.

Timing
------

Both sides were timed by the router's timer with ``6_final.sdc`` and an
extracted SPEF, read at the slow and the fast corner: the frozen
``6_final.spef`` before, and the ECO's own extraction after.

======  =====  ========================  ========  ========  =======
Corner  Check  Where                     Before    After     Moved
======  =====  ========================  ========  ========  =======
slow    setup  path above                161.0 ps  180.4 ps  +19.4
slow    setup  design                    161.0 ps  162.0 ps  +1.0
slow    hold   worse of the two cells    104.5 ps  92.8 ps   -11.7
slow    hold   design                    29.0 ps   28.9 ps   -0.1
fast    setup  path above                387.9 ps  396.0 ps  +8.1
fast    setup  design                    387.9 ps  396.0 ps  +8.1
fast    hold   worse of the two cells    43.5 ps   38.6 ps   -4.9
fast    hold   design                    11.9 ps   11.9 ps   0.0
======  =====  ========================  ========  ========  =======

The buffer's own delay fell by 12 ps and the inverter's by 7 ps. The design's
worst setup slack now lies on ``u_scheduler.winner_slot[0]`` at 162.0 ps, on a
path that the change did not touch. Hold through the two cells fell by 5 to
12 ps and stays at 38.6 ps or more.

Equivalence
-----------

The ECO netlist was proved equal to the frozen ``6_final.v`` register by
register, with no input held and no port taken off::

  EQUIVALENT (mode strict)
    golden: limmat_dcs with 890 outputs, 7829 stores, 1312 box inputs
    candidate: limmat_dcs with 890 outputs, 7829 stores, 1312 box inputs

The same netlist with ``rebuffer3372`` turned into a buffer was refused
(``make eco-checks-bad``), and so was the slack table read backwards.

Run times
---------

=================================  =======
Step                               Wall
=================================  =======
ECO script, load to SPEF (whole)   9.3 s
Incremental global route           1.7 s
Detailed route                     1.7 s
Extraction                         2.9 s
Hash of the frozen results, once   7.5 s
Whole ``make eco-test``            49.4 s
=================================  =======

The ECO script peaked at 1.4 GB with four threads.

Other runs
----------

``make eco-bad`` stopped at the line that names ``u_ingress.no_such_buffer``
and left no ``build/eco/bad``. ``make eco-test-buffers`` took a flavour swap,
a buffer removal, a buffer insertion and a reroute to GDS with no router
violation, no other net's wire changed and the netlist proved equal. ``make
eco`` on the empty list in ``eco/`` reported that there was nothing to apply.

Not checked
-----------

The ECO result was not run through the sign-off command, so its DRC and LVS
decks, the four mode constraints, power and IR drop were not checked on it.
The timer here reads 161.0 ps for the frozen design, where the full sign-off
read 175.8 ps at SS. Antenna rules were not checked, since ASAP7's technology
LEF states none. DRT-1231 did not occur, so the ``reroute`` line has only been
run on a net that routed without it.

On the layout of runs 23 and 25
-------------------------------

The worst setup path of the clock clk at the slow corner now runs from
``egr_ready`` through the framer's hold decision to ``u_framer.holding``
(225.6 ps by the router's timer). Its first inverter drives four loads with a
50 ps slew. The list upsizes it and the AND gate ahead of the adder's carry
input, keeping their flavours::

  resize _15985_ INVx3_ASAP7_75t_L
  resize _19237_ AND2x4_ASAP7_75t_L

Five nets were routed again, with 0 router violations and no wire changed on
any of the other 40,198 nets; the netlist was proved equal to the frozen one
(890 outputs, 7,829 stores on each side), and the frozen results kept their
sums. The slack moved as expected:

======  =====  ========================  ========  ========  =======
Corner  Check  Where                     Before    After     Moved
======  =====  ========================  ========  ========  =======
slow    setup  path above                225.6 ps  228.9 ps  +3.3
slow    hold   through ``_15985_``       94.3 ps   82.8 ps   -11.5
slow    hold   design                    36.3 ps   36.3 ps   0.0
fast    setup  design                    411.2 ps  411.2 ps  0.0
fast    hold   through ``_15985_``       44.8 ps   37.7 ps   -7.1
fast    hold   design                    13.5 ps   13.5 ps   0.0
======  =====  ========================  ========  ========  =======

The gain is small because the path's largest stages are the full adder
(72 ps) and the port buffer and hold buffer after ``egr_ready``, which the
list leaves alone. ``make eco-test`` runs at the end of ``make signoff``.

On the base of release 1.2
--------------------------

The base of run 34 has other cells and names, so the lists were rewritten for
it. ``tests/cases/eco_upsize.eco`` upsized the NOR gate ahead of the
adder's carry input (``u_alloc._09482_``, NOR2x1 to NOR2x2, 80 ps slew) and
the slowest OR gate (``_13331_``, OR2x2 to OR2x4) on the worst setup path,
from ``u_dequeue.token_stale`` to ``u_alloc.other_free[3][9]``:

======  =====  ==============================  ========  ========  =======
Corner  Check  Where                           Before    After     Moved
======  =====  ==============================  ========  ========  =======
slow    setup  design and through both cells   73.9 ps   83.3 ps   +9.4
slow    hold   through ``u_alloc._09482_``     211.7 ps  202.9 ps  -8.8
fast    hold   through ``u_alloc._09482_``     106.8 ps  100.2 ps  -6.6
fast    hold   design                          13.1 ps   13.1 ps   0.0
======  =====  ==============================  ========  ========  =======

``make eco-test`` passed with the netlist proved equal to the base's, and
``make eco-checks-bad`` refused both bad inputs, the second now the NOR gate
turned into an OR gate (``tests/cases/eco_nor_to_or.sed``).
``tests/cases/eco_buffers.eco`` removed the scan-enable buffer in front of
ten AHB registers (``rebuffer3912``) and buffered ``net4390`` before the two
reset synchronizer flops; ``make eco-test-buffers`` passed with 0 router
violations and no other net's wires changed.

On the layout of run 42
-----------------------

The layout was rebuilt as run 42, and the cells that the lists named were gone
or of other kinds, so the lists were rewritten for it. The worst setup path at
the slow corner was read with the router's timer and ``6_final.spef``. It runs
in the clock clk from a free bit of the allocator's bank 2 through the bank's
chain of AND gates to a candidate register::

  Startpoint: u_alloc.g_bank[2].free_bits[192]$_DFF_P_
  Endpoint: u_alloc.g_bank[2].candidate[1]$_DFFE_PP_
      10    7.6   72.9   46.1  835.7 v u_alloc._08390_/Y (NOR2x1_ASAP7_75t_L)
       1    2.6   43.1  103.9  939.6 v u_alloc._09601_/Y (AO332x1_ASAP7_75t_R)
                                47.6   slack (MET)

The NOR gate at the end of the chain drives ten loads with a 73 ps slew, and
the AO332 gate after it is the slowest stage. The list upsizes both and keeps
their flavours::

  resize u_alloc._08390_ NOR2x2_ASAP7_75t_L
  resize u_alloc._09601_ AO332x2_ASAP7_75t_R

``tests/cases/eco_nor_to_or.sed`` names the new NOR gate. The legaliser moved
one cell by 0.5 um. Nine nets were routed again, and the router's count after
the detailed route was::

  eco: 0 router violations
  eco: 0 of 39483 other nets have other wires

After the ECO the NOR gate's delay is 32.1 ps with a 44.7 ps slew, and the
AO332 gate's is 96.5 ps:

======  =====  ==============================  ========  ========  =======
Corner  Check  Where                           Before    After     Moved
======  =====  ==============================  ========  ========  =======
slow    setup  through both cells              47.6 ps   63.7 ps   +16.1
slow    setup  design                          47.6 ps   52.0 ps   +4.4
slow    hold   through ``u_alloc._08390_``     258.9 ps  249.2 ps  -9.7
slow    hold   design                          25.2 ps   25.2 ps   0.0
fast    setup  through both cells              493.5 ps  505.6 ps  +12.1
fast    hold   through ``u_alloc._09601_``     118.6 ps  117.2 ps  -1.4
fast    hold   design                          9.2 ps    9.2 ps    0.0
======  =====  ==============================  ========  ========  =======

The design's worst setup slack now lies on ``u_alloc.other_free[2][8]``, from
the read data of ``u_ctx_enq0.u_macro``, on a path that the change did not
touch. The netlist was proved equal to the frozen one (890 outputs, 7,878
stores on each side), and the 47 files of the frozen results kept their sums.

``tests/cases/eco_buffers.eco`` now swaps the trst_n input buffer
(``input1174``, HB1xp67 from R to L), removes ``rebuffer4165``, the
scan-enable buffer in front of seventeen AHB registers, buffers ``net1170``
before the two reset synchronizer flops and routes ``net3113`` again. Six nets
were routed again with 0 router violations and no wire changed on any of the
other 39,486 nets, and the netlist was proved equal. Note that the faster
input buffer lowers the removal slack of the trst_n flops from 18.2 ps to
14.2 ps at the fast corner. The first line of
``tests/cases/eco_missing_instance.eco`` now resizes ``rebuffer2233``, a
buffer of this layout, and ``tests/cases/eco_metal_xor.eco`` was kept, since
both of its flops are still in the layout.

The following targets were run from the repository, in this order, on the
layout of run 42::

  eco-test: PASS
  eco-checks-bad: PASS, both bad inputs were refused
  eco-test-buffers: PASS
  eco-bad: PASS, the missing instance was refused and nothing was written
  eco-metal-bad: PASS, the list was refused and nothing was written

``make eco-test`` took 54 s. The ECO results of run 42 were not run through
the sign-off command, so the sign-off figures of this layout were not compared
with the timer's.

On the layout of run 48
-----------------------

The clock-gated layout of release 2.1 has a new netlist, so the lists were
rewritten again, on the first gated layout (run 46), whose worst setup path at
the slow corner ran in the clock clk from the input ``egr_ready`` through the
framer's two full adders to ``u_framer.holding`` (+58.7 ps). The AO33 gate at
its end is the slowest stage but has no larger drive, so the list upsizes the
NOR gate ahead of the second adder's carry input, which drives it with a 57 ps
slew, and the inverter ahead of the first adder's carry input::

  resize _19186_ NOR2x2_ASAP7_75t_R
  resize _16015_ INVx2_ASAP7_75t_SL

Both cells come from synthesis and keep their names in run 48, the layout of
the release, where the worst path moved to the allocator's free count
(+74.7 ps) and the framer path has +80.9 ps. ``make eco-test`` in run 49
routed five nets again with 0 router violations and no wire changed on any of
the other 39,947 nets, and the netlist was proved equal to the frozen one:

======  =====  ==================  ========  ========  =======
Corner  Check  Where               Before    After     Moved
======  =====  ==================  ========  ========  =======
slow    setup  through both cells  80.9 ps   89.9 ps   +9.0
slow    setup  design              74.7 ps   74.7 ps   0.0
slow    hold   through _19186_     201.6 ps  188.0 ps  -13.6
fast    hold   through _16015_     28.6 ps   25.0 ps   -3.6
fast    hold   design              11.4 ps   11.4 ps   0.0
======  =====  ==================  ========  ========  =======

``tests/cases/eco_nor_to_or.sed`` names the new NOR gate, and
``make eco-checks-bad`` refuses both of its bad inputs (run 46's layout).

``tests/cases/eco_buffers.eco`` now swaps the trst_n input buffer
(``input1201``), removes ``rebuffer3346``, the scan-enable buffer in front of
nine AHB registers, buffers ``net4708`` before the two reset synchronizer
flops and routes the short net ``net3037`` again. On run 46's layout six nets
were routed again with 0 router violations and the netlist was proved equal,
and the trst_n removal slack at the fast corner fell from 41.6 to 39.4 ps. The
first line of ``tests/cases/eco_missing_instance.eco`` now resizes
``rebuffer4345``, since ``rebuffer2233`` is gone, and ``make eco-bad`` still
refuses the list. In run 49 ``make eco-metal-bad`` refused its XOR list before
anything was changed. ``make eco-test-buffers``, ``make eco-bad`` and
``make eco-checks-bad`` passed again on run 48's layout, outside
``make signoff``.
