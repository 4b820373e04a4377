Closure of the final layout
===========================

Run 25 is ``make signoff`` from a clean clone of commit ``f5e0473``: the layout
with the chains stitched again after the clock tree, and the outline goal of
the locked limits. The excerpts below are from its sign-off reports
(``build/signoff/full``), cut to the lines that matter.

Verdict
-------

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      14 of 14 items passed
  PASS  slack        96 of 96 items passed
  PASS  clocks       44 of 44 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       4 of 4 items passed
  SIGNOFF PASS limmat_dcs: 30 passed; not applicable: frozen, antenna, levels, record

``record`` had nothing to compare, because the run wrote ``runs/signoff.csv``
(``--record``). Every other check passed. The own checks after it passed but
``check-targets``, which fails on the scan stitch (*Scan stitch*).

Worst setup, slow corner
------------------------

``func``, ``capture`` and ``mbist`` share the worst path, +227.6 ps::

  Startpoint: egr_ready (input port clocked by clk)
  Endpoint: u_framer.holding$_DFF_P_
   0.2420 ^ u_dequeue.g_linked[0].bits[23]$_DFF_P_/CLK     reference of the budget
   0.4700    0.7120 v input external delay
   0.0310    0.7860 v hold7998/Y (HB1xp67_ASAP7_75t_R)
   0.0708    0.9112 v _19235_/SN (FAx1_ASAP7_75t_L)
   0.0940    1.1001 v _19240_/Y (AO33x2_ASAP7_75t_R)
             1.3299   data required time
             0.2276   slack (MET)

The egress budget takes 470 ps of the 1,176 ps, and the framer's hold decision
adds a full adder's sum (71 ps) and an AO33 driving the flop (94 ps). It is
limited by the budget. If the margin were needed, the AO33 would be upsized
first (``make eco-test`` upsizes the inverter and the AND gate on this path
for +3.3 ps), and then the framer would register ``egr_ready`` before the
decision, which is an RTL change.

In ``shift`` the clocks run at 10 ns. The worst path is on tck, +1,863.9 ps,
from ``u_tap.tdo_reg`` through its port buffer to ``tdo`` against 40% of the
20 ns period; on clk it is +4,850.8 ps from the lockup latch
``scan_lockup_0_328`` back into clk. Neither needs attention.

Worst hold, fast corner
-----------------------

Every mode shares the worst hold path, +13.3 ps::

  Startpoint: u_ingress.g_port[2].count[9]$_DFFE_PP_
  Endpoint: u_ingress.sequence_q[9]$_DFF_P_
   0.1166 ^ u_ingress.g_port[2].count[9]$_DFFE_PP_/CLK    ungated branch
   0.0431    0.1596 ^ .../QN (SDFHx1_ASAP7_75t_R)
   0.0083    0.1679 v u_ingress._2725_/Y (OAI21x1_ASAP7_75t_R)
   0.0141    0.0934 ^ u_ingress.u_payload_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   0.1487 ^ u_ingress.sequence_q[9]$_DFF_P_/CLK           behind the clock gate
   0.0080    0.1567   clock uncertainty
  -0.0053    0.1513   clock reconvergence pessimism
             0.0133   slack (MET)

The capturing flop sits three buffers behind the payload clock gate and is
clocked 32 ps after the launching flop on the ungated tree; one gate and
three levels of buffers, against a flop and one OAI21. It is limited by the
skew between a gated branch and the ungated ones, which the tree builder
balances only coarsely. Hold repair stopped at its 15 ps margin less the
difference between its parasitics and sign-off's. If more margin were needed,
the gated branch would be fed from higher in the tree, or a delay cell put on
this one path by the ECO stage.

Skew at the port registers
--------------------------

Sign-off judges skew clock by clock, from the mean arrival of each clock's
port registers, at each corner (``clocks``, ``func`` at SS)::

  port_skew/func/SS/clk  0.017199 ns (at most 0.0588), u_link_queue2.g_entry[0].word[40]$_DFF_P_/CLK at 0.2408, mean 0.2236; 0 of 2387 port registers over
  port_skew/func/SS/hclk 0.00068583 ns (at most 0.125), u_ahb.addr_q[5]$_DFFE_PP_/CLK at 0.06565, mean 0.06496; 0 of 86 port registers over
  port_skew/func/SS/tck  0.0032673 ns (at most 1), u_tap.dr_shift[10]$_DFFE_PN0P_/CLK at 0.1208, mean 0.1175; 0 of 50 port registers over

``make port-skew`` splits the same arrivals by interface, from the router's
timer at the slow corner on the same routed database. Its arrivals run about
18 ps above sign-off's (a clk mean of 241.6 ps against 223.6 ps), so only the
offsets from the mean compare:

==========  =====  =========  ===============  ============================================
Interface   Clock  Registers  Worst from mean  Register
==========  =====  =========  ===============  ============================================
Initiators  clk    1,044      +12.7 ps         ``u_ingress.g_port[2].entry0_data[127]``
Egress      clk    168        -9.8 ps          ``running``
Pass        clk    1,152      -10.0 ps         ``u_passthru.stage2[307]``
Scan        clk    32         +20.3 ps         ``u_link_queue2.g_entry[0].word[40]``
AHB-Lite    hclk   86         +0.8 ps          ``u_ahb.addr_q[5]``
TAP         tck    50         -2.4 ps          ``u_tap.dr_shift[2]``
==========  =====  =========  ===============  ============================================

The clk figure is set by the scan chains' last flops, which drive
``scan_out``; the functional interfaces stay within 13 ps of the mean. The
tree's skew bound of 30 ps limits it. If it were needed, the chains would end
on flops of the leaves nearest the mean, which the reorder could choose.

Burn-down by class
------------------

No sign-off check failed on the final layout, so there was nothing to burn
down: setup, hold, slew and capacitance (``electrical``, 25 of 25), DRC
(0 violations of judged rules), LVS and routing (0 opens, 0 shorts) and IR
(1.84% on VDD, 1.45% on VSS) all passed. The one miss is the project's own
stitch target, for which no ECO applies. The ECO stage (``make eco``) exists and
its test ran in the same ``make signoff``, but the frozen design needed no
change.

Release 1.1
-----------

The chains ordered by the stitch measure (run 31, signed off in run 32) move
the worst paths without a miss. Sign-off's slack check on run 32:

===========================  ===========  ======================================================
Check                        Slack        Path
===========================  ===========  ======================================================
Setup, func, capture, mbist  +145.3 ps    ``u_ctx_enq1.u_macro`` to ``u_alloc.other_free[2][9]``
Setup, shift                 +1,845.0 ps  ``tdo``
Hold, every mode, FF         +11.7 ps     ``trst_n`` to ``u_tap.ir_shift[2]``, removal
Hold on a data pin, FF       +13.0 ps     ``u_link_queue3.g_entry[6].word[38]`` to
                                          ``g_entry[4].word[38]`` ``SI``
===========================  ===========  ======================================================

The worst data-pin hold is an unpadded scan link between two gated branches
of link queue 3. Its capturing clock arrives 16.5 ps after the launching one
(11.2 ps after the 5.3 ps of pessimism removal), and the flop's clock-to-output
still leaves 13.0 ps. The setup figure fell from
+227.6 ps in release 1.0, because the repair after the new scan port buffers
settled on another solution (3.3% SLVT instead of 5.0%); it was not chased.
No sign-off check failed on run 32.
