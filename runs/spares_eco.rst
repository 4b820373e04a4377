Spare cells and the STATUS empty ECO
====================================

Release 1.2 takes the STATUS empty fix (Runs document, STATUS empty and the
skid buffers) into the layout as a metal-only ECO. The base is the RTL of
release 1.1 laid out again with spare cells, and the ECO connects spares and
reroutes only the nets whose pins change.

Run 34: the base with spare cells
---------------------------------

``make final`` from ``base/rtl``, with ``flow/spares.tcl`` after the power
grid. The flow took six minutes to the GDS on four threads. The spare script
reported::

  spares: 49 groups of 12 cells (TIELOx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R NOR3x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R), 5.400 x 0.270 um each, 71.44 um2 in all
  spares: pitch 24.0 um on 8 x 7 points, 7 in macro clearance dropped
  spares: 1.41% of the 5060.6 um2 of other cells at the floorplan
  spares: free area 15024 um2, farthest point 22.1 um from a group (Manhattan)

At a pitch of 20 um the groups took 1.79% and at 16 um 2.62%, so 24 um is the
widest pitch that still puts every point within about 25 um of a group. All
588 spare cells were still in place, unchanged, in the routed netlist, and
the router left no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's final report, ``make check-targets``)
     - Release 1.1 (run 31)
     - Base (run 34)
   * - Setup WNS, slow corner
     - +145.3 ps
     - +73.9 ps (``u_alloc.other_free[3][9]``)
   * - Hold WNS, fast corner
     - +11.7 ps
     - +13.1 ps
   * - Hold buffers
     - 3,752, 237.4 um² (4.27%)
     - 3,070, 192.0 um² (3.43%)
   * - SLVT share
     - 3.3%
     - 1.0%
   * - Cells without taps and fill
     - 38,579
     - 38,492, spares included
   * - Scan stitch, routed
     - 2.83%
     - 2.77% (9,950 of 359,623 um)
   * - Scan stitch, global route
     - 2.99%
     - 2.88% (10,286 of 356,642 um)

The spares' tie nets count in the signal wire, and the chains pass through no
spare group, since the spare flops are not scan flops. The new placement gave
the stitch more margin at global route than release 1.1 had. Setup lost 71 ps
against run 31 and stays positive; the path was not chased.

Run 35: the ECO
---------------

``make eco-find`` compared the netlists of ``base/rtl`` and ``rtl/``::

  NOT-EQUIVALENT (mode strict)
    diagnosis (unchecked): points that differ, with registers paired by name or behaviour (1): u_alloc.qm_empty$_DFF_P_:data
  eco_cone: u_alloc.qm_empty$_DFF_P_: base 18 sources through 11 gates, changed 39 sources through 30 gates

The 21 new sources are the eight skid-entry flops, the four ``initN_valid``
inputs, and the cone of ``initN_ready`` (``not_full`` of each port,
``port_open``, ``running``, the reset synchroniser, ``scan_mode`` and
``rst_n``). The port's ready is taken from the net that feeds its output
buffer, so the change list needs nine gates. ``make eco-metal`` mapped them::

  eco_metal: gate idle01   aoi22  on spare_g23_aoi22       8.1 um from the centre of 4 placed pins
  eco_metal: gate idle23   aoi22  on spare_g15_aoi22       6.0 um from the centre of 4 placed pins
  eco_metal: gate held0    nand3  on spare_g23_nand3      12.2 um from the centre of 3 placed pins
  eco_metal: gate held1    nand3  on spare_g15_nand3      17.2 um from the centre of 3 placed pins
  eco_metal: gate held2    nand3  on spare_g16_nand3      22.9 um from the centre of 3 placed pins
  eco_metal: gate busy     nand2  on spare_g09_nand2      11.6 um from the centre of 2 placed pins
  eco_metal: gate free01   nor2   on spare_g23_nor2       15.4 um from the centre of 2 placed pins
  eco_metal: gate free23   nor2   on spare_g09_nor2       13.2 um from the centre of 2 placed pins
  eco_metal: gate empty    and2   on spare_g09_and2        8.2 um from the centre of 3 placed pins
  eco_metal: 0 router violations
  eco_metal: 0 of 40050 other nets have other wires:
  eco_metal: 101851 cells, fill included, in the same places with the same masters
  eco_metal: 106421 supply wires unchanged

The stage took 40 seconds. Thirty nets were routed again:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Nets
     - What changed
   * - ``eco_idle01``, ``eco_idle23``, ``eco_held0`` to ``eco_held2``,
       ``eco_busy``, ``eco_free01``, ``eco_free23``, ``eco_qm_empty_d``
     - New, from the spares' outputs
   * - ``u_ingress._1093_`` to ``u_ingress._1100_``
     - The skid-entry flops' QN, one load more
   * - ``net923``, ``net1052``, ``net1181``, ``net3824`` (behind the
       ``initN_valid`` buffers), ``net1954`` to ``net1957`` (into the
       ``initN_ready`` buffers)
     - One load more
   * - ``u_alloc._07274_``
     - The old data of ``qm_empty``, now into the NAND2 instead of the flop
   * - ``spare_g09_tie_net``, ``spare_g15_tie_net``, ``spare_g16_tie_net``,
       ``spare_g23_tie_net``
     - Fewer loads

By the DEF (``scripts/eco_layers.py``, base against ECO), the changed nets'
wires lie on M2 to M7 and their vias on V1 to V6, with the pins on M1. V7, M8,
V8 and M9 carry no changed shape, and sign-off's ``frozen`` check found none
there. The new paths through the nine spares, from the stage's report on the
extracted layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack through a spare
     - Path
   * - Setup, slow corner
     - +467.4 ps
     - ``u_tap.scan_mode_reg`` through the ready cone and
       ``spare_g23_aoi22`` or ``spare_g09_and2`` to ``qm_empty``
   * - Hold, slow corner
     - +171.4 ps
     - ``init3_valid`` through ``spare_g15_aoi22`` to ``qm_empty``
   * - Setup, fast corner
     - +823.6 ps
     - ``rst_n`` to ``qm_empty``
   * - Hold, fast corner
     - +77.2 ps
     - ``init3_valid`` through ``spare_g15_aoi22`` to ``qm_empty``

The design's worst slacks did not move: +73.9 ps setup at the slow corner and
+13.1 ps hold at the fast one, as in the base.

``make check-status`` passed on the routed netlist after the ECO, and
``make check-status-bad`` saw the base's netlist fail with the same 24 errors
as the RTL of release 1.1. ``make eco-metal-bad`` refused a list that needs an
XOR gate, with nothing written::

  eco_metal: FAIL /work/main/tests/cases/eco_metal_xor.eco:6: the spares hold no cell of kind xor2
  eco_metal: FAIL 2 bad lines, nothing was changed or written
  eco-metal-bad: PASS, the list was refused and nothing was written
