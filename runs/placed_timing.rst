Placed timing at the slow corner
================================

Timing is read after detailed placement (``make timing``) at the slow corner
(SS, 0.63 V, 100 C) with the layout constraints ``constraints/flow.sdc``: 5%
derates on cells and nets, 10% on the macros, 28 ps of setup and 8 ps of hold
uncertainty, ideal clocks and placement wires. ``scan_en``, ``scan_mode`` and
``mbist_mode`` are free there, so shift and capture paths are timed beside the
functional ones. The runs below were made as the RTL and constraints were
being finished, and each fix was checked on the next run.

Exceptions lost at the scan swap
--------------------------------

The swap rebuilds every flop on clk and hclk as its scan twin under the same
name. The constraints that named those flops or their pins were dropped with
them, and the floorplan's constraint file came out without six of the crossing
bounds. The fail flags of the MBIST controller were then timed as an ordinary
clk to tck path::

  timing: tck   setup -236.5 ps, u_mbist.fail_flags[6]$_DFF_P_/QN to u_tap.dr_shift[8]$_DFFE_PN0P_/D

``flow/scan_swap.tcl`` now reads the constraints again after the swap, and the
later steps read them afresh, so the bounds on the lockup latches, which appear
only with the chains, hold too. On the next run tck met by 1,818 ps.

Chain ends on hclk flops
------------------------

The AHB slave's hclk flops first sat at the end of the last chain, and later at
the start of the first one. Either way a scan port, timed against clk, met an
hclk flop, and the path was timed across the two clocks::

  timing: clk   setup -710.0 ps, u_ahb.addr_q[3]$_DFFE_PP_/QN to scan_out[15]
  place_repair: after  hclk setup -593.9 ps to u_ahb.addr_q[4]$_DFFE_PP_/SI

The hclk flops now sit half a chain into chain 0, entered and left through two
lockup latches (in the last run ``scan_lockup_0_241`` on clk and
``scan_lockup_0_328`` on hclk), so every chain starts and ends on clk. Both paths met on the next run.

Setup repair after placement
----------------------------

The flow leaves setup repair until after the clock tree, and the free-buffer
candidate search in the allocator and the scheduler's pick missed after
detailed placement. ``flow/place_repair.tcl`` repairs setup once more after
detailed placement. Figures of the last run (RTL ``134bb6bdbd58``, constraints
``afd9352636ee``)::

  place_repair: before clk  setup -277.8 ps to u_scheduler.g_slot[0].g_used.ready_bit$_DFF_P_/D
  place_repair: after  clk  setup 111.5 ps to u_alloc.g_bank[1].candidate[1]$_DFFE_PP_/D

=========================  ===================  =====================
Figure                     Before repair        After repair
=========================  ===================  =====================
clk setup WNS              -277.8 ps            +111.5 ps
hclk setup WNS             +911.0 ps            +911.0 ps
tck setup WNS              +1,818.7 ps          +1,806.5 ps
Hold WNS (ideal clocks)    not read             -7.9 ps, 1 endpoint
SLVT share                 not read             4.1% of 34,789 cells
=========================  ===================  =====================

Worst clk paths after repair
----------------------------

========  ================================================  ================================================
Slack     Start                                             End
========  ================================================  ================================================
111.5 ps  u_alloc.g_bank[1].free_bits[64]                   u_alloc.g_bank[1].candidate[1]
132.5 ps  u_alloc.g_bank[3].free_bits[16]                   u_alloc.g_bank[3].candidate[1]
134.3 ps  u_scheduler.g_slot[216].g_used.ready_bit          u_scheduler.offset_after[5]
147.6 ps  u_scheduler.offset_after[1]                       u_scheduler.offset_after[3]
========  ================================================  ================================================

The allocator's candidate search (each bank's next free buffer from its free
bitmap) and the scheduler's one-cycle pick over the ready bitmap are the loops
that bind. They meet only after repair, the pick from 278 ps short, and the
margin of about 10% of the period has yet to carry the clock tree, its skew
and the routed wires. They are the paths whose logic the RTL should shorten
first if timing is lost later.

Not run: clock tree, hold repair, routing and the fast corner.
