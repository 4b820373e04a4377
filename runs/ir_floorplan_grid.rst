Static IR drop on the floorplan grid
====================================

The grid was analysed on the placed design (``make ir``) with estimated
currents, before any clock tree. Cell power comes from typical Liberty at 850
MHz with a toggle rate of 0.1 a clock on data; each macro is set to its
estimate at the workload (4 mW for each 256x128, 1.5 mW for each 256x32,
2.5 mW for each 128x64, 32 mW in all). The bumps stand on a 50 um checkerboard,
VDD and VSS alternating, six of each rail over the die. Each bump feeds the
rail at points every 4 um along the M9 straps of its net under its 16 um pad.
In the comparison below the array started at (25, 25) um; the flow now
centres it on the die with every pad over it and VDD at the lower left, as the
sign-off sources place it. M8 and M9 take
the resistance of the kit's extraction rules (``flow/layer_rc.tcl``). The drop
is given against 0.70 V, and the limit at the workload is 2.4% per rail.

The first grid had M5 core stripes at the platform's 5.4 um pitch. Its worst
drops sat on the rails in the top rows of the channel between descriptor banks
0 and 1, where the macro grids leave few M5 stripes for the rails to reach. At
2.7 um each rail meets a stripe of its own net twice as often. Both runs used
the same RTL, constraints and placement settings and differ only in that
stripe pitch.

==========================  ===================  ===================
Figure                      M5 pitch 5.4 um      M5 pitch 2.7 um
==========================  ===================  ===================
Power, macros and cells     56.0 mW              54.6 mW
VDD worst drop              23.5 mV, 3.36%       7.8 mV, 1.12%
VSS worst drop              23.4 mV, 3.35%       8.8 mV, 1.26%
Global route overflow       334 tracks           334 tracks
Placed setup WNS, clk       +77.7 ps             +61.1 ps
==========================  ===================  ===================

That RTL was ``d420da4a253c``. The flow as it stands (RTL ``134bb6bdbd58``,
outline 173.83 um by 144.72 um, centred bumps) gives::

  ir: power 32.0 mW of macros and 25.3 mW of cells, 57.3 mW in all
  ir: VDD worst drop 8.7 mV, 1.25% of 0.70 V (limit 2.4%), u_ctx_enq0.u_macro at 44.3020 19.1040
  ir: VSS worst drop 7.0 mV, 1.00% of 0.70 V (limit 2.4%), u_ctx_enq1.u_macro at 44.3020 52.3200

At 1.25 times the workload the worst drop scales to 1.6%, under the 3% of the
specification. The figures are estimates: the SRAM power is the typical-only
macro figure, the cell activity is assumed and the clock tree is not built.
The worst points now lie in the enqueue contexts, whose M4 rails meet the
macro grid's straps at one end less where the two contexts abut; the analysis
warns that part of their pin metal joins no strap. Sign-off's own IR check was
not run.
