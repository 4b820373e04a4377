============================
Limmat-DCS integration notes
============================

``limmat_dcs`` is a flat hard block for ASAP7 with signals on M1 to M7 and
power on M8 and M9 from the chip's bumps. Its function, ports and registers are
specified in the Limmat-DCS specification and the Limmat-DCS interface
document. These notes give what you need to place it in the chip, feed it power
and clocks, and test it. One layout is signed off at two speed grades, the
850 MHz of the specification and 1.0 GHz, which differ in the period of the
core clock and in the budgets of the ports on it.


Outline
=======

The die is 178.15 um wide and 149.04 um high. The core inside it is
173.83 um by 144.72 um, with a margin of 2.16 um on each side, which gives the
ratio of 1.2 to 1 and a fill of 53% at the first placement. The outline is
fixed at RTL freeze and is not changed after that. The derivation is in the
Limmat-DCS specification, section Floorplan and clocking.

The twelve macros sit inside the outline. The four descriptor banks stand along
the north edge, and the link banks and context tables are in the southern half.
Signals use M1 to M7 only, and M8 and M9 over the block carry its power
straps.


Pin map
=======

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - West
     - ``init0`` to ``init3`` (valid, ready and data)
     - 520
     - M4, M6
     - y = 2.4 to 146.7, a quarter of the edge for each port, ``init0`` at
       the north end
   * - East
     - ``egr_valid``, ``egr_ready``, ``egr_data``, ``egr_header``,
       ``egr_last``
     - 260
     - M4, M6
     - y = 46.2 to 60.8, below the descriptor banks
   * - North
     - ``dma_in``
     - 576
     - M3, M5, M7
     - x = 17.8 to 36.5
   * - South
     - ``dma_out``
     - 576
     - M3, M5, M7
     - x = 17.8 to 36.5, bit i below ``dma_in`` bit i
   * - South
     - AHB-Lite (88 pins with ``hclk`` and ``hresetn``), TAP (5) and
       ``rst_n``
     - 94
     - M5, M7
     - x = 2.3 to 16.6
   * - South
     - ``scan_in`` and ``scan_out``
     - 32
     - M5, M7
     - x = 37.6 to 152.6, each chain's pair in the table below
   * - South
     - ``scan_en``
     - 1
     - M5
     - x = 50.9
   * - South
     - ``clk``
     - 1
     - M5
     - x = 87.0

The block has 2,060 signal pins. Positions are those of the pin centres,
measured from the lower-left corner of the die, and come from the current
layout. The block's LEF gives the exact pin shapes.

Each scan chain covers a strip of the core from the south edge to the north
edge, and its two ports stand on the south edge below it, so the chains are
numbered from west to east. The first six chains cover the west quarter of
the core, whose south edge holds the pass-through and control pins. The ports
of chains 0 to 4 and ``scan_in[5]`` share the free stretch at x = 37.6 to
38.1 um, and ``scan_out[5]`` stands east of its strip at x = 52.0 um. The
ports of chain 12 stand west of its strip at x = 94.4 um. The flow places
these ports after the clock tree, so a new layout can move them. The positions
below are those of the layout of release 2.3 (run 80).

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Flops
   * - 0
     - 37.584 (M7)
     - 37.596 (M5)
     - 484
   * - 1
     - 37.692 (M5)
     - 37.712 (M7)
     - 487
   * - 2
     - 37.788 (M5)
     - 37.840 (M7)
     - 484
   * - 3
     - 37.884 (M5)
     - 37.968 (M7)
     - 481
   * - 4
     - 37.980 (M5)
     - 38.076 (M5)
     - 489
   * - 5
     - 38.096 (M7)
     - 51.996 (M5)
     - 480
   * - 6
     - 52.048 (M7)
     - 52.092 (M5)
     - 480
   * - 7
     - 55.452 (M5)
     - 55.504 (M7)
     - 487
   * - 8
     - 62.748 (M5)
     - 62.800 (M7)
     - 480
   * - 9
     - 67.152 (M7)
     - 67.164 (M5)
     - 489
   * - 10
     - 90.064 (M7)
     - 90.108 (M5)
     - 480
   * - 11
     - 94.288 (M7)
     - 94.332 (M5)
     - 487
   * - 12
     - 94.416 (M7)
     - 94.428 (M5)
     - 486
   * - 13
     - 121.404 (M5)
     - 121.424 (M7)
     - 483
   * - 14
     - 129.948 (M5)
     - 130.000 (M7)
     - 485
   * - 15
     - 152.528 (M7)
     - 152.604 (M5)
     - 483

The flop counts leave out the two lockup latches of chain 1, one where the
chain enters hclk and one where it returns to clk.


Port timing
===========

Each budget is the delay outside the block, measured from the mean arrival of
the clock at the block's registers. All ports are characterised with a
``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. The columns on the right give
what remains inside the block after the budget and 28 ps of setup uncertainty.
The clk period is 1,176 ps at 850 MHz and 1,000 ps at 1 GHz. The budgets of
the ports on clk keep their share of the period at 1 GHz, because the
neighbours on the core clock run at the grade's clock too. The other budgets
are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Ports
     - Clock
     - Delay, 850 MHz
     - Left inside, 850 MHz
     - Delay, 1 GHz
     - Left inside, 1 GHz
   * - ``init*``
     - clk
     - 450 ps
     - 698 ps
     - 383 ps
     - 589 ps
   * - ``egr_*``
     - clk
     - 470 ps
     - 678 ps
     - 400 ps
     - 572 ps
   * - ``dma_in``, ``dma_out``
     - clk
     - 425 ps
     - 723 ps
     - 361 ps
     - 611 ps
   * - ``ahb_*``, ``hresetn``
     - hclk, 2.5 ns
     - 1,250 ps
     - 1,222 ps
     - 1,250 ps
     - 1,222 ps
   * - ``tms``, ``tdi``, ``trst_n``
     - tck, 20 ns
     - 8 ns (40%)
     - 11.97 ns
     - 8 ns (40%)
     - 11.97 ns
   * - ``tdo``, launched on the falling edge
     - tck, 20 ns
     - 8 ns (40%)
     - 1.97 ns
     - 8 ns (40%)
     - 1.97 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - clk in shift, 10 ns
     - 4 ns (40%)
     - 5.97 ns
     - 4 ns (40%)
     - 5.97 ns

In the functional, capture and MBIST modes the scan ports take 40% of the clk
period as well, 470 ps at 850 MHz and 400 ps at 1 GHz.

``rst_n`` is asserted asynchronously, and its release is synchronised inside the
block. Note that ``initN_ready`` and ``egr_valid`` fall combinationally when
``rst_n`` is asserted, so that no port accepts a transfer while the core is in
reset. The pass-through has a fixed latency of two clk cycles from ``dma_in`` to
``dma_out``.


Power
=====

The block is fed from a 50 um bump array over it, with VDD and VSS alternating
in a checkerboard. Each rail therefore has a bump every 70.7 um along the
diagonals and every 100 um along a row or column. The block assumes that the
array is centred on the die, with a VDD bump at the lower left and all 16 um
pads over the die. On this outline that gives four columns at x = 14.1, 64.1,
114.1 and 164.1 um and three rows at y = 24.5, 74.5 and 124.5 um, measured
from the lower-left corner of the die, which is six bumps for each rail. The
power grid brings each bump down through straps on M9 and M8. The IR analysis
and sign-off feed each rail at points every 4 um along the M9 straps of that
rail under each of its pads. If the chip's bump plan places the array
differently, the block's IR analysis must be run again with that plan.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Consumer
     - Count
     - 850 MHz
     - 1 GHz
   * - Descriptor banks (fakeram_256x128), kit Liberty
     - 4
     - 10.0 mW
     - 11.7 mW
   * - Link banks (fakeram7_256x32), kit Liberty
     - 4
     - 9.7 mW
     - 11.4 mW
   * - Context tables (fakeregfile_128x64), kit Liberty
     - 4
     - 18.9 mW
     - 22.1 mW
   * - Macro estimates of the specification, added
     - 12
     - 4.0, 1.5, 2.5 mW each, 32.0 mW
     - 4.704, 1.764, 2.94 mW each, 37.6 mW
   * - Flops
     - 7,836
     - 4.67 mW
     - 5.46 mW
   * - Clock gates
     - 195
     - 0.09 mW
     - 0.11 mW
   * - Clock buffers
     - 583
     - 2.07 mW
     - 2.43 mW
   * - Port buffers
     - 1,954
     - 1.36 mW
     - 1.59 mW
   * - Other buffers
     - 935
     - 0.70 mW
     - 0.82 mW
   * - Hold buffers
     - 3,133
     - 0.28 mW
     - 0.33 mW
   * - Other logic
     - 23,740
     - 2.62 mW
     - 3.07 mW
   * - Logic, all of the above
     -
     - 11.79 mW
     - 13.81 mW
   * - Total
     -
     - 82.4 mW
     - 96.6 mW

The table gives sign-off's power of the routed layout of release 2.1 at each
grade (run 48; Runs document, Power recovery). The layouts of release 2.3 take
82.3 mW at 850 MHz and 96.5 mW at 1 GHz, 11.72 and 13.74 mW of it logic
(run 81), and the power records of release 2.3 in the Runs document split them
the same way. The table is split by kind with
``scripts/power_record.py`` (``make power-record``), with the parasitics of the layout and the activity of the workload run of the
testbench, at the typical corner. Sign-off takes each macro's power from two
sources and adds them. The first is the kit's Liberty of the macro, which
charges each clock pin 1.345 pJ a rising and a falling edge, whether the macro
is accessed or not, and 128.9 uW of leakage: about 2.3 mW of internal power for
a single-port macro and 4.6 mW for a context table with its two clock pins at
850 MHz (2.7 and 5.4 mW at 1 GHz), with little switching power at the pins.
The second is the per-macro estimate of the specification, which the sign-off
configuration of each grade names and sign-off adds to each instance. The
estimates hold at 850 MHz, and those of the 1 GHz grade scale with the access
rate by 1,176/1,000. In release 1.1 (run 32 in the Runs document) the macros
took 38.6 + 32.0 = 70.6 mW at 850 MHz, where the plan expected 32 mW. Both
parts are estimates: the kit's figures are placeholders of an abstract memory
view, typical only, and the specification's are planning figures. The power
and IR figures that rest on them are estimates as well, and they count the
macros' power about twice. Power figures from real memory views replace both.

The pass-through's 1,152 flops load on every cycle by the specification and
take 2.31 mW at 850 MHz, and its buffers and logic another 1.05 mW. The port
buffers serve the port loads and budgets. Together they are 4.72 mW of the
11.79 mW of logic power. The clock gates stop 5,915 of the flops and 371 of the
clock buffers in the cycles where their registers hold (Clocks, below).

The static IR drop is limited to 2.4% per rail at the workload of each grade,
which is the required 3% at 1.25 times the workload. The drop on the floorplan
grid and on the routed grid is given in the Limmat-DCS specification, section
Power grid. If the chip's grid above the block also drops voltage, the two drops
add, and the chip must share the limit out between the levels.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.176 ns at 850 MHz, 1.0 ns at 1 GHz
     - Asynchronous to hclk and tck in functional mode. 10 ns in scan shift,
       from the same source as hclk and in phase with it.
   * - ``hclk``
     - 2.5 ns
     - Asynchronous to clk and tck in functional mode. 10 ns in scan shift,
       in phase with clk.
   * - ``tck``
     - 20 ns
     - Asynchronous to both. It can be held during scan shift and capture
       while the TAP stays in Run-Test/Idle.

Only the period of clk depends on the speed grade. Clock uncertainty is 28 ps
for setup and 8 ps for hold at both grades. Each crossing between the clocks is
synchronised inside the block, so the chip needs no phase relation between
them in functional mode.

Inside the block, 195 clock gates (``ICGx1_ASAP7_75t_R`` in ``dcs_clock_gate``)
clock 5,915 of the 7,848 flops. Each takes ``scan_en`` on its test enable, so
scan shift clocks every flop, and each enable comes from a register of the
core. The gated groups, their enables and why each holds its value are listed
in the Limmat-DCS specification, section Clock gating. The tree below each
gate is part of the block's clk tree, so the chip sees one clock pin and one
latency.


Modes
=====

The test-mode signals leave the TAP through kept buffers, and case analysis is
set on their output pins in the flat netlist: ``u_tap.u_scan_mode_buf.u_buf/Y``
for ``scan_mode`` and ``u_tap.u_mbist_mode_buf.u_buf/Y`` for ``mbist_mode``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 20 16 14 14

   * - Mode
     - scan_mode
     - mbist_mode
     - scan_en
     - clk
     - hclk
     - tck
   * - func
     - 0
     - 0
     - 0
     - 1.176 or 1.0 ns
     - 2.5 ns
     - 20 ns
   * - shift
     - 1
     - 0
     - 1, timed as an input
     - 10 ns
     - 10 ns, in phase
     - 20 ns or held
   * - capture
     - 1
     - 0
     - 0
     - 1.176 or 1.0 ns
     - 2.5 ns
     - 20 ns or held
   * - mbist
     - 0
     - 1
     - 0
     - 1.176 or 1.0 ns
     - 2.5 ns
     - 20 ns

The clk period of the func, capture and mbist modes is 1.176 ns at 850 MHz
and 1.0 ns at 1 GHz. All modes must close timing at SS, 0.63 V and 100 C with
OCV at both grades, and hold must also close at FF.


Reset sequencing
================

1. At power-up, assert ``trst_n`` or take the TAP to Test-Logic-Reset with five
   tck cycles with ``tms`` high. ``scan_mode`` and ``mbist_mode`` come from TAP
   flops that have no other reset, so they are undefined until then.
2. Assert ``rst_n`` and ``hresetn`` with clk and hclk running, because the flops
   behind them reset synchronously. The minimum lengths are given in the
   Limmat-DCS interface document, section Resets.
3. Release the three resets in any order. The AHB slave takes transfers after
   its hold-off. The core answers AHB accesses with ERROR until its
   initialisation pass has ended, so poll the ID register until it answers
   OKAY. The initiator ports open by themselves after the pass.

Each domain can later be reset alone. The effect on each port is listed in the
Limmat-DCS interface document, section Resets.


Test procedures
===============

The shift, capture and RAM-sequential procedures and the MBIST run are handed
over in STIL, as defined in IEEE 1450-1999 Standard Test Interface Language.
``make stil`` writes three files for each speed grade from the chain order and
the netlist of the routed layout, in ``build/handoff/stil/850mhz`` and
``build/handoff/stil/1ghz``, and each file is self-contained. The files of the
two grades differ only in the at-speed clk waveform table (section STIL
files). The procedures below describe what they do, and the MBIST pattern is
described at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``limmat_dcs.stil``
     - Signals and groups, waveform tables, the sixteen chains, the macro
       ``test_setup``, the procedures ``load_unload``, ``capture_clk`` and
       ``capture_hclk``, and a chain test pattern
   * - ``limmat_dcs_ramseq.stil``
     - The same definitions, the RAM-sequential capture procedures and the
       RAM-sequential patterns
   * - ``limmat_dcs_mbist.stil``
     - The signals, groups and waveform tables, and the pattern ``mbist``,
       which runs MBIST through the TAP and reads its result on ``tdo``

Every file names the chain order and netlist that it was written from (the
MBIST file only the netlist, because it uses no chain). If the layout changes,
write the files again, because the chain order changes with it.

STIL files
----------

The ``Signals`` block lists the 2,060 port bits, one signal for each bit, as
``init0_data[5]``. The groups are ``all_inputs``, ``all_outputs``,
``data_inputs`` and ``data_outputs`` (every port that is not a clock, a TAP
pin, ``scan_en`` or a chain port), ``tap_inputs`` (``trst_n``, ``tms``,
``tdi``), ``scan_inputs`` and ``scan_outputs``.

Each vector of a waveform table drives its inputs at 0 ns, strobes the outputs
before the clock rises and ends its clock pulse inside the period. Shift
inputs therefore change 4 ns after the previous rising edge, as the port timing
above allows.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 18 36

   * - Table
     - Period
     - Strobe
     - Pulse
     - Used by
   * - ``slow_10ns``
     - 10 ns
     - 4 ns
     - clk and hclk, 6 to 9 ns
     - ``load_unload``, the first vector of each capture, slow writes
   * - ``clk_1176ps``
     - 1.176 ns
     - 0.47 ns
     - clk, 0.294 to 0.882 ns
     - ``capture_clk``, RAM-sequential reads and the MBIST run, 850 MHz files
   * - ``clk_1000ps``
     - 1.0 ns
     - 0.4 ns
     - clk, 0.25 to 0.75 ns
     - The same in the 1 GHz files
   * - ``hclk_2500ps``
     - 2.5 ns
     - 1 ns
     - hclk, 0.625 to 1.875 ns
     - ``capture_hclk``
   * - ``tck_20ns``
     - 20 ns
     - 8 ns
     - tck, 12 to 18 ns
     - ``test_setup``

``ScanStructures`` gives each chain ``chainN`` with its ``ScanLength``,
``ScanIn`` ``scan_in[N]``, ``ScanOut`` ``scan_out[N]``, its master clocks and
its cells in shift order, named as the instances of the routed netlist. The
chains hold 480 to 489 flops. Chain 1 is clocked by clk and hclk, and every
other chain by clk alone.

ASAP7's SDFH scan flops have only a QN output, so each flop passes its bit on
inverted. In ``ScanCells`` every cell after the first is therefore marked
``!``, which means that it holds the inverse of the cell ahead of it. The flop
at position p holds the bit shifted in, inverted p times. ``ScanInversion`` is
1 on a chain with an odd number of flops, whose last QN returns the input
inverted at ``scan_out``. A pattern tool that reads the ``!`` marks and
``ScanInversion`` needs no other rule.

The hclk flops sit inside chain 1 between two negative-level lockup latches
(``DLLx1_ASAP7_75t_R``, which do not invert). Each latch holds the bit for
half a cycle and absorbs the skew between the two clock trees, and it holds
no bit of its own, so it is not a scan cell. An annotation in chain 1 gives
the cells between which each latch sits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Procedure
     - Action
   * - ``test_setup``
     - Pulse ``trst_n`` low, pass five tck cycles with ``tms`` high and enter
       Run-Test/Idle. Load the instruction SCAN_CTRL (4'b1001), shift 1 into
       its data register and pass Update-DR, which sets ``scan_mode``. Scan
       the register again and strobe 1 on ``tdo``. The TAP is left in
       Run-Test/Idle with ``tms`` low, ``trst_n`` high and tck held low.
   * - ``load_unload``
     - Raise ``scan_en`` in a vector without clocks, then shift with clk and
       hclk in phase, loading ``scan_in`` and strobing ``scan_out`` in each
       cycle.
   * - ``capture_clk``
     - Lower ``scan_en``, apply ``data_inputs`` and strobe ``data_outputs``
       in a 10 ns vector without clocks, then pulse clk twice at speed
       (1.176 ns or 1.0 ns) to launch and capture.
   * - ``capture_hclk``
     - The same with two pulses of hclk at 2.5 ns.

``load_unload`` shifts 489 cycles, the length of the longest chain, for every
chain (4.89 us at 100 MHz). The data of a shorter chain is padded at the start
of its scan-in string, and its unload ends with X, so that every string in a
call has the same length. The first character of an unload string is the last
cell of the chain. Between procedures the data inputs rest with ``rst_n``,
``hresetn`` and ``ahb_hready`` high and ``ahb_hsize`` at 3'b010, and the other
data inputs low.

Scan shift
----------

While ``scan_mode`` is set, ``rst_n`` drives the core reset directly, and
``hresetn`` is an ordinary input of the patterns. Keep ``mbist_mode`` clear.
The TAP flops and the first two flops of the core reset synchroniser are not on
the chains. They keep the test setup and the reset state while you shift.

While ``scan_en`` is high, the SRAM wrappers hold the enables of all twelve
macros low, so shifting neither reads nor writes a macro. The clock gates take
``scan_en`` on their test enable and are open.

Capture
-------

Capture runs with ``scan_mode`` set and ``scan_en`` low. Launch and capture are
two pulses of clk at the grade's period (or of hclk at 2.5 ns) after
``scan_en`` has fallen, which screens delay defects at speed. Pulse one clock
per capture. A path from one domain to the other passes through a synchroniser
and does not need to work at speed.

In the first capture cycle after a shift, the macros' read data is unknown,
because their enables were low during the shift. The flops behind the SRAM
outputs (the pointer chase, the descriptor multiplexers and the MBIST compare)
therefore capture unknown values and must be masked in ordinary patterns.

RAM-sequential patterns
-----------------------

RAM-sequential patterns screen the logic behind the SRAM outputs. Earlier scan
loads set up the functional write inputs of the macros, so that capture cycles
write known words at chosen addresses. Later loads then read differing words in
successive core-speed capture cycles, so that the read paths switch and the
flops behind them capture known values.

Take the read data as unknown after every shift, because the enables are held
low while ``scan_en`` is high. A read load therefore needs four clk pulses at
speed:

1. The first pulse reads the start word again. The load leaves the chase
   token on the start word and marks it stale, which makes the dequeue side
   read it once more.
2. The second pulse launches. The token follows the start word, and the link
   bank reads the other word at the successor address.
3. The third pulse captures the other word's fields in the token flops and
   reads the start word again.
4. The fourth pulse captures the start word's fields, and the framer captures
   both descriptor reads.

Every load sets the MBIST check flag (``u_mbist.check_big``). It opens the
clock gate of the MBIST read-data summaries, which capture the OR and AND of
each macro's read word, and it holds through the capture pulses, because its
own gate stays shut outside MBIST mode. A pattern of your own that reads the
summaries must set it too.

Each bank is read in both directions, from the first word and from the second,
so that every bit that the two words hold at different values rises once and
falls once on its path. The enqueue context tables are read by three accepted
descriptors in a row, whose tails go into the link write queues.

The RAM-sequential file adds three capture procedures. ``capture_clk_slow_2``
and ``capture_clk_slow_1`` give the writes two pulses or one pulse of clk at
10 ns, and ``capture_clk_4`` gives each read its four pulses at speed. Each
starts with ``scan_en`` low in a 10 ns vector without clocks. The pattern
``ramseq`` has 19 loads and 52 pulses, and its unloads compare 2,924 bits. An
annotation before each load names the bank and words of that load and the
number of bits that its unload compares. The table gives what the patterns
cover.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Macros
     - Bits and flops behind the read data
     - Transitions at speed
   * - Link banks
     - Bits 27 to 0 into the chase token, bits 27 to 10 on into the framer
     - Both directions on bits 27 to 10 and 7 to 0
   * - Descriptor banks
     - All 128 bits into the framer's beat registers
     - Both directions on the second beat register
   * - Dequeue context tables
     - Bits 41 to 0 into the fetched context
     - From unknown to the word only
   * - Enqueue context tables
     - Bits 9 to 0 into the link write queues
     - Both directions

The patterns leave out the following. Bits 9 and 8 of a link word hold the
bank number, which is the same in both words. Bits 31 to 28 of a link word,
bits 63 to 42 of a dequeue context word and bits 63 to 10 of an enqueue context
word are not read by functional logic, so only MBIST reaches them. Two
dequeue context reads cannot follow each other, so that path gets no
controlled transition. Each bank is read at two addresses, which leaves
address faults to MBIST. No fault grading of the patterns has been run,
because no tool on the build machine grades transition faults at this size.

Checks of the procedures
------------------------

Each check reads the STIL file itself, compares its chains with the chain
order of the layout (the MBIST file has none), expands it into cycles and
applies them to the routed netlist without timing. The checks read the
850 MHz files unless ``STIL_GRADE=1ghz`` is given. The testbench holds no
procedure of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it applies, the same at both grades and in both outlines
   * - ``make check-stil``
     - The chain test loads two images through all sixteen chains and
       unloads them, 15,491 strobes in 1,499 cycles with the ``tdo`` strobe
       of ``test_setup``
   * - ``make check-stil-ramseq``
     - The RAM-sequential patterns, 2,925 strobes in 9,409 cycles
   * - ``make check-stil-bad``
     - A copy of the procedures with a ScanLength of 470 on chain 5 is
       refused
   * - ``make check-stil-mbist``
     - The MBIST pattern with the macro models, 36 strobes in 2,980 cycles
   * - ``make check-stil-mbist-bad``
     - The same with a stuck bit in the link banks' model, whose four fail
       flags must be exactly the strobes that read wrong
   * - ``make check-ramseq``
     - The same RAM-sequential patterns applied by their own testbench

For a layout other than the routed one, give the netlist, the chain order and
a folder of your own, as in ``make stil check-stil NETLIST=...
SCAN_CHAIN_ORDER=... STIL_ROOT=...``, so that the hand-off files are not
overwritten. ``make stil`` writes both grades into that folder.

MBIST
-----

MBIST needs the core out of reset with clk running. The result is read through
the MBIST data register, whose bits are listed in the Limmat-DCS interface
document, section TAP operation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 16 44

   * - Step
     - TAP action
     - Value
     - Result
   * - 1
     - Pulse ``trst_n`` low
     -
     - Test-Logic-Reset, IDCODE selected
   * - 2
     - Shift the instruction register and pass Update-IR
     - 4'b1000
     - MBIST selected
   * - 3
     - Shift the data register and pass Update-DR
     - 16'h0001
     - ``mbist_mode`` set, datapath held in reset
   * - 4
     - Shift the data register and pass Update-DR
     - 16'h0003
     - ``mbist_start`` rises and the run starts
   * - 5
     - Wait in Run-Test/Idle
     - 160 tck
     - The run ends and done reaches the TAP
   * - 6
     - Shift the data register and pass Update-DR
     - 16'h0003
     - 16'h0003 shifts out if all macros pass. A set bit in [13:2] names a
       failing macro. If bit 1 is clear, the run has not ended, so repeat this
       step.
   * - 7
     - Shift the data register and pass Update-DR
     - 16'h0000
     - Mode and start clear, the initialisation pass runs and the block
       returns to function

Steps 3 and 4 can be one update with 16'h0003. Step 6 shifts in 16'h0003
again so that ``mbist_start`` stays high and done is kept. Step 5 covers the
run, which takes 151 tck at the length given in the Limmat-DCS specification,
section Test (129 tck at 1 GHz), and the two tck cycles that done needs to
cross. From step 4 to the end of step 6 the procedure takes about 3,100 clk
cycles at 850 MHz and 3,650 at 1 GHz, below the 5,000 allowed.

MBIST pattern
-------------

``limmat_dcs_mbist.stil`` holds steps 1 to 6 as the single pattern ``mbist``,
with a fixed wait in place of the polling. Apply it on its own, from power-up
or after any other pattern, because it resets the core and the TAP itself.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Part
     - Table
     - Vectors
   * - Reset
     - ``slow_10ns``
     - ``rst_n``, ``hresetn`` and ``trst_n`` low for 20 cycles of clk and
       hclk, then 200 cycles with the resets released for the
       initialisation pass
   * - Start
     - ``tck_20ns``
     - Five tck cycles with ``tms`` high, the instruction MBIST and one
       update of 16'h0003. The instruction register's capture (4'b0001) and
       the data register before the run (16'h0000) are strobed.
   * - Run
     - ``clk_1176ps`` or ``clk_1000ps``
     - 2,700 cycles of clk with tck stopped
   * - Result
     - ``tck_20ns``
     - Two tck cycles in Run-Test/Idle for done to cross, then the data
       register with 16'h0003 expected on ``tdo``

The run sets done on the 2,565th rising clk edge after the update that starts it,
so the wait leaves 135 cycles of margin. From
the starting update to the last strobe the pattern takes 2,700 clk and 23 tck
cycles, which is 3.64 us (about 3,090 clk periods) at 850 MHz and 3.16 us at
1 GHz. The pattern pulses clk only in the reset and the run, and tck only in
the TAP vectors. Each data register bit is strobed in a vector labelled after
the scan and the bit, so a failing macro shows as a wrong ``H`` or ``L`` in a
vector such as ``result_link2``. The
pattern ends with ``mbist_mode`` set. Clear it as in step 7, or with the TAP
reset that ``test_setup`` begins with.


Hand-off views
==============

``make handoff`` builds the hand-off package of the routed layout in
``build/handoff``, and ``make views`` copies the small views that you read
directly into ``views/`` of the repository, where each carries a header line
naming the target that wrote it. ``build/handoff/MANIFEST`` gives the sha256
checksum and the size of every file in the package. One set of layout views
serves both speed grades, and only the constraints and the STIL files are
written for each grade, in a folder named after it (``850mhz`` or ``1ghz``).
Two builds from the layout of release 1.1 gave the same views byte for byte.
Sign-off's ``rebuilt`` check, which compares ``views/`` with ``build/handoff``
for the files of its grade, passed on the layout of run 42 at both grades (15 of 15 items each, run 43). The
views have not yet been read in a chip-level flow.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - File
     - In views/
     - Use
   * - ``limmat_dcs.odb``
     -
     - Routed database in the router's own format, for changes in the same flow
   * - ``limmat_dcs.def``
     -
     - The same placed and routed layout, for other tools
   * - ``limmat_dcs.gds``
     -
     - Merged layout for the chip's GDS
   * - ``limmat_dcs.v``
     -
     - Final netlist with scan flops, chains, lockup latches and port buffers
   * - ``limmat_dcs_max.spef``, ``limmat_dcs_min.spef``
     -
     - Parasitics for the slow and the fast corner
   * - ``limmat_dcs.lef``
     - yes
     - Abstract with outline, pins and blockages
   * - ``limmat_dcs_slow.lib``, ``limmat_dcs_fast.lib``
     - yes
     - Timing model of the block at SS and at FF
   * - ``sdc/GRADE/MODE_CORNER.sdc``
     - yes
     - Constraints of each grade (850mhz, 1ghz) and mode (func, shift,
       capture, mbist) at each corner, 16 files
   * - ``limmat_dcs.chains``
     - yes
     - The sixteen chains in shift order
   * - ``stil/GRADE/limmat_dcs.stil``, ``stil/GRADE/limmat_dcs_ramseq.stil``,
       ``stil/GRADE/limmat_dcs_mbist.stil``
     - yes
     - Scan and RAM-sequential test procedures and the MBIST pattern of each
       grade

Release 2.3 changes these views against release 2.2 (commit ``30ee7bd``) as
follows:

* The layouts of both outlines are new (run 80 for the released outline and
  run 78 for the compact one). They are synthesised from
  ``rtl/``, which holds the repaired crossings of the AHB slave and the MBIST
  controller (Limmat-DCS specification, section Clocks, resets and crossings),
  and laid out against the 1 GHz constraints. Each netlist holds the spare
  groups of its outline (``spare_gNN_KIND``), none of them in use, with their
  inputs on the groups' tie-low nets (``spare_gNN_tie_net``).
* In the released outline the ten scan pins of chains 7, 8, 10, 13 and 15
  moved along the south edge (section Pin map), and in the compact outline
  the fourteen scan pins of chains 5, 6, 10, 11, 12, 13 and 15 (section
  Compact outline). Each LEF changed only there, and every other pin kept its
  place and layer. The chain order is new, with 480 to 489 flops per chain.
* The netlist, SPEF, timing models, constraints, chain test and
  RAM-sequential files come from the new layouts. The MBIST files are
  unchanged. No port, register address, mode or budget changed.

Timing the block flat
---------------------

Read the netlist with the SPEF and the constraints of one grade and corner,
from the folder of that grade. The slow files go with the SS Liberty of the
cells and ``limmat_dcs_max.spef``, and the fast files with the FF Liberty and
``limmat_dcs_min.spef``. The SRAM macros
take their typical views at both corners. The files set every clock
propagated.

The mode files in ``constraints/`` cannot be read at chip level, because they
source each other and place the port budgets with a helper of the sign-off
installation. They also take the grade's clk period and core-clock budgets
from ``constraints/grade.sdc``, which reads the grade from ``SPEED_GRADE``, a
Tcl or environment variable set to ``850mhz`` or ``1ghz``. A session without
it stops with an error rather than take a default. The hand-off files were
therefore written by the timer (``write_sdc``) after it had loaded the routed
layout, its SPEF and the mode's constraints of one grade with the clocks
propagated. They source nothing and name no installation path. Each port
budget counts from the mean clock arrival at the block's registers, so every
input and output delay names a register's clock pin as its reference pin. The
register nearest the mean differs between the corners, which is why each mode
has one file for each corner in each grade.

Note that the clock gates' ``CLK`` to ``GCLK`` arc in the kit's Liberty
carries a ``when`` condition, which sign-off leaves out of its run-time copies
of the sequential libraries. The check below reads the same copies, built in
``build/handoff-work/liberty``. With the kit's files unchanged, the func mode
gave the same worst slack at both corners. Whether a register behind a gate
held enabled then drops out of the analysis was not checked.

``make check-sdc`` reads each file back in a fresh OpenSTA session on the
hand-off netlist and SPEF, with recovery, removal and clock-gating checks on,
and compares the worst setup and hold slack of each grade's files with that
grade's sign-off report of this layout. ``SIGNOFF_REPORT_850mhz`` and
``SIGNOFF_REPORT_1ghz`` name the reports, by default
``build/signoff/full/report.json`` and ``build/signoff/full-1ghz/report.json``.
A difference of more than 1 ps, or a figure missing on either side, fails.
``make check-sdc-bad`` raises the output budget of ``egr_last`` from 470 ps to
1,470 ps in a copy of the 850 MHz ``func_slow.sdc``, and passes only if the
check refuses it.

The table gives the worst slack of each file on the layout of run 42. Each
agrees with sign-off's figure of run 43 to the femtosecond (``sdc_compare:
PASS`` at both grades).

.. list-table::
   :header-rows: 1
   :widths: 14 12 19 19 18 18

   * - Mode
     - Corner
     - Setup, 850 MHz (ps)
     - Hold, 850 MHz (ps)
     - Setup, 1 GHz (ps)
     - Hold, 1 GHz (ps)
   * - func
     - slow
     - 180.982
     - 21.986
     - 53.951
     - 21.986
   * - func
     - fast
     - 433.783
     - 7.681
     - 327.783
     - 7.681
   * - shift
     - slow
     - 1,805.527
     - 21.986
     - 1,805.527
     - 21.986
   * - shift
     - fast
     - 1,895.200
     - 7.681
     - 1,895.200
     - 7.681
   * - capture
     - slow
     - 180.982
     - 21.986
     - 53.951
     - 21.986
   * - capture
     - fast
     - 433.783
     - 7.681
     - 327.783
     - 7.681
   * - mbist
     - slow
     - 180.982
     - 21.986
     - 53.951
     - 21.986
   * - mbist
     - fast
     - 433.783
     - 7.681
     - 327.783
     - 7.681

Parasitics
----------

The ASAP7 kit has a single set of extraction rules
(``rcx_patterns.rules``), with no separate maximum or minimum RC corner, and
sign-off extracts once and times every corner on that one SPEF. Both hand-off
SPEF files are therefore the same extraction. OpenROAD extracts the routed
DEF with those rules, after giving the via layers the platform's resistances
(17.2 ohms a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8
and V9), because the technology LEF gives them none. On the layout of
release 1.1 the result equalled sign-off's SPEF in every line but the date,
which is left blank. The fast corner therefore has no RC spread of its own
beyond the 5% early net derate in the constraints.

Timing model and abstract
-------------------------

The Liberty views are written one corner a session, because with both corners
loaded the fast model took the slow clock-to-output, which hides hold misses at
the top. One set serves both grades. They are written from the layout
constraints, those of the 1 GHz grade, in which the test controls are free,
without the port driving cells, because a driver on the clock port would be
counted into every arc. They rest on the flow's own extraction of the final
report, not on the hand-off SPEF. The model leaves out path exceptions given
with ``-through`` or ``-to``, so it can be tighter than the block. Use flat
timing with the netlist for the crossings and test modes. Figures that rest on
the macro views, such as power and IR drop, are estimates.


ECOs
====

The routed layout of release 2.3 (run 80), with its 49 free spare groups, is
the base of the next metal-only ECO. Later changes to ``rtl/`` reach the
layout only as ECOs on the base's routed database, so the base layers that
were signed off stay as they are.

The layout is synthesised from the folder that ``LAYOUT_RTL`` names, which is
``rtl`` by default. To take a later change of ``rtl/`` as a metal-only ECO,
first copy the RTL of release 2.3 into a folder of its own and let
``LAYOUT_RTL`` name it, so that ``make`` still rebuilds the base however
``rtl/`` changes. The layout of release 1.2, the RTL of release 1.1 after the
STATUS empty ECO on spare cells, stays buildable from its commit,
``ffac223``.

Functional ECO
--------------

A functional change is found, mapped onto spare cells, routed, proved and
signed off in this order.

#. Change and test ``rtl/`` as for any RTL change, with a test that fails
   before the change.
#. ``make eco-find`` synthesises ``rtl/`` (``make synth-rtl``, into
   ``build/flow/synth-256-rtl``), compares its netlist with the base's
   netlist (``build/flow/synth-256``) register by register in the equivalence
   checker, and lists each register or output that differs, with the sources
   that its fan-in gains or loses. For the STATUS empty change of release 1.2
   one point differed, ``u_alloc.qm_empty``, which gained the eight
   skid-entry flops, the ``initN_valid`` inputs and the cone of
   ``initN_ready``.
#. Write the new logic as gates of the spare kinds (section Spare cells of the
   Limmat-DCS specification) in the change list ``eco/limmat_dcs_metal.eco``,
   which holds no change yet. A source is a pin of the base
   (``INSTANCE/PIN``), the net behind a port's buffer (``port:NAME``) or a
   new net (``eco_*``).

   .. list-table::
      :header-rows: 1
      :widths: 45 55

      * - Line
        - Change
      * - ``gate NAME KIND PIN=SOURCE ...``
        - A free spare of ``KIND`` takes the gate. Its output drives a new
          net, and inputs left out stay tied low.
      * - ``rewire INSTANCE PIN SOURCE``
        - An input pin of a placed cell moves to ``SOURCE``

#. ``make eco-metal`` runs on the base's ``6_final.odb``. It resolves every
   source on the base and checks the whole list before anything is changed:
   known kinds and pins, one driver and at least one load for each new net, and
   enough free spares of each kind. A list without a change is refused, as the
   list of release 2.0 is, and so is a list that needs a cell the spares cannot
   give, with nothing written (``make eco-metal-bad`` shows this on a list that
   needs an XOR gate). Each gate then takes the free spare of its kind nearest
   to the pins it joins. Only pins move: a spare's input leaves its tie net,
   and the rewired pin leaves its old net. The nets whose pins changed lose
   their wires and are routed again, and the stage fails if the router leaves a
   violation, if any other net's wires changed, or if any cell, fill included,
   or any supply wire differs from the base. It extracts the result, merges the
   GDS and writes the layout under the flow's file names in
   ``build/eco/metal``. It reports the final figures, the slack of the paths
   through each spare it used, and the layers of every changed net.
#. Sign off the changed layout at both grades with ``make signoff``. The
   hand-off, the own checks and sign-off read the flow's own results in
   release 2.0, so ``FINAL`` in the Makefile and the layout of the sign-off
   configuration must first name ``build/eco/metal``, and the configuration's
   synthesis ``build/flow/synth-256-rtl``. Sign-off compares the layout with
   ``rtl/`` (``rtl``) and with that synthesised netlist (``equiv``). Give the configuration a ``[frozen]`` table against the
   base's routed DEF, as release 1.2 had, that keeps ``base_layers`` (the
   same cells in the same places, fill too), ``placement``, ``clock_tree``,
   ``ports``, ``pins``, ``pin_order`` and ``outline``, with V7 to M9, the
   bump straps, in ``layers``.

In release 1.2 the STATUS empty change used nine spare cells in four groups
and rerouted 30 nets, and sign-off's ``frozen`` check found no cell added,
removed, resized or moved. The Runs document, section Spare cells and the
STATUS empty ECO, gives the nets, layers and slacks.

Timing ECO
----------

A timing ECO is a change list in ``eco/limmat_dcs.eco``. ``make eco`` applies
it to a copy of the base's routed database before fill, legalises only the
new and changed cells, routes again only the nets that the changes touched,
fills, extracts and writes its own database, DEF, netlist, SPEF and GDS under
``build/eco/NAME``. Every line of the list is checked before any change is
made, and a bad line stops the run with nothing written. The run then fails if
the router leaves a violation, if any slack is negative at either corner, if
the netlist is not proved equal to the base's register by register, or if a
result of the base changed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Change
   * - ``resize INSTANCE CELL``
     - Another drive of the same cell family and threshold flavour
   * - ``swap INSTANCE CELL``
     - Another threshold flavour (R, L, SL) at the same drive
   * - ``insert_buffer NET CELL [PIN ...]``
     - A buffer after the net's driver, or before the given load pins
   * - ``remove_buffer INSTANCE``
     - A buffer taken out, its input net driving its loads
   * - ``reroute NET``
     - The net's wire destroyed and routed again, with no cell change

Run ``make eco`` for the list in ``eco/`` or ``make eco ECO_NAME=NAME
ECO_LIST=FILE`` for another. The layout needs no timing change, so the list
is empty and ``make eco`` reports that there is nothing to apply. The test
list of ``make eco-test``, ``tests/cases/eco_upsize.eco``, swaps the first
full adder ``u_alloc._12088_`` and the majority gate ``u_alloc._12114_`` of
the allocator's free-count ripple in the routed layout of release 2.3 for LVT cells (Runs document, The crossing repair). It must be
rewritten whenever the layout is built again. The lists and the script that
name cells of the layouts of release 2.2 keep ``-2.2`` in their names
(``tests/cases/eco_upsize-2.2.eco``, ``eco_upsize-compact-2.2.eco``,
``eco_buffers-2.2.eco`` and ``eco_nor_to_or-2.2.sed``), and they apply only to
the layouts built at commit ``30ee7bd``. If the detailed route stops on a pin
without an access point (DRT-1231) on a net that no change touched, add a
``reroute`` line for that net and run again. A timing ECO places new cells, so
it changes the base layers, and it cannot be taken on the layout after a
metal-only ECO without a stage of its own.


Compact outline
===============

``limmat_dcs_compact`` is the same block in a smaller outline, signed off at
850 MHz only. Its function, ports, port budgets, modes, clocks, test
procedures and registers are those of ``limmat_dcs`` at 850 MHz, and
everything above applies to it but the outline, the pin positions, the bumps,
the chains' ports and the hand-off views. ``make OUTLINE=compact`` builds it,
and its views are in ``views/compact`` (``make handoff OUTLINE=compact``,
``make views OUTLINE=compact``). The Limmat-DCS specification, section
Compact outline, gives its floorplan.

Outline and pins
----------------

The die is 161.19 um wide and 135.00 um high (21,761 um²), with a core of
156.87 um by 130.68 um inside a margin of 2.16 um. The descriptor banks stand
along the north edge, each link bank below a descriptor bank, and the context
tables round the enqueue column west of descriptor bank 0. The east edge is
lined with macros from top to bottom. Signals use M1 to M7, and M8 and M9
carry the power straps.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 14 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - West
     - ``init0`` to ``init3`` (valid, ready and data)
     - 520
     - M4, M6
     - y = 37.9 to 97.1, a quarter of the span for each port, ``init0`` at
       the north end
   * - East
     - ``egr_valid``, ``egr_ready``, ``egr_data``, ``egr_header``,
       ``egr_last``
     - 260
     - M6
     - y = 2.3 to 44.1, in front of link bank 3
   * - North
     - ``dma_in``
     - 576
     - M3, M5, M7
     - x = 2.8 to 21.5
   * - South
     - ``dma_out``
     - 576
     - M3, M5, M7
     - x = 2.8 to 21.5, bit i below ``dma_in`` bit i
   * - South
     - AHB-Lite (88 pins with ``hclk`` and ``hresetn``), TAP (5) and
       ``rst_n``
     - 94
     - M5, M7
     - x = 73.2 to 83.3
   * - South
     - ``scan_in`` and ``scan_out``
     - 32
     - M5, M7
     - x = 34.5 to 143.6, each chain's pair in the table below
   * - South
     - ``scan_en``
     - 1
     - M5
     - x = 84.5
   * - South
     - ``clk``
     - 1
     - M5
     - x = 92.7

Positions are pin centres from the lower-left corner of the die, read from
``views/compact/limmat_dcs.lef``. The egress pins have no M4 pin, because
link bank 3 obstructs M4 up to the edge; the chip's wires reach them on M6.

Scan chains
-----------

The chains are numbered from west to east, as in the released outline, and
each pair of ports stands on the south edge below its chain's strip where the
edge is free. The positions and counts are those of the layout of release 2.3
(run 78). Chain 9 also holds the two lockup latches where it enters hclk and
returns to clk.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Flops
   * - 0
     - 34.512 (M7)
     - 34.524 (M5)
     - 480
   * - 1
     - 34.620 (M5)
     - 34.640 (M7)
     - 487
   * - 2
     - 34.716 (M5)
     - 34.768 (M7)
     - 489
   * - 3
     - 34.812 (M5)
     - 34.896 (M7)
     - 480
   * - 4
     - 34.908 (M5)
     - 35.004 (M5)
     - 487
   * - 5
     - 37.692 (M5)
     - 37.712 (M7)
     - 488
   * - 6
     - 45.372 (M5)
     - 45.392 (M7)
     - 480
   * - 7
     - 52.284 (M5)
     - 52.304 (M7)
     - 481
   * - 8
     - 85.648 (M7)
     - 85.596 (M5)
     - 488
   * - 9
     - 85.692 (M5)
     - 85.712 (M7)
     - 486
   * - 10
     - 88.144 (M7)
     - 88.188 (M5)
     - 481
   * - 11
     - 123.216 (M7)
     - 123.228 (M5)
     - 481
   * - 12
     - 130.384 (M7)
     - 130.428 (M5)
     - 489
   * - 13
     - 134.076 (M5)
     - 134.096 (M7)
     - 482
   * - 14
     - 137.424 (M7)
     - 137.436 (M5)
     - 480
   * - 15
     - 143.568 (M7)
     - 143.580 (M5)
     - 486

The STIL files of the compact outline (``views/compact/stil/850mhz``) are
written from this chain order; use them, not the released outline's.

Bumps
-----

The block assumes the same 50 um checkerboard, centred on the die with a VDD
bump at the lower left and all 16 um pads over the die. On this outline that
gives three columns at x = 30.6, 80.6 and 130.6 um and three rows at
y = 17.5, 67.5 and 117.5 um: five VDD bumps (the corners and the centre) and
four VSS bumps. Each rail is fed at points every 4 um along its M9 straps
under its pads (``signoff/limmat_dcs_compact.sources.toml``).

Power
-----

The compact layout's power at the 850 MHz workload, from sign-off's power
check of run 67, split by kind with ``make power-record OUTLINE=compact``
(``runs/power/release_2.2_compact_850.rst``), at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Consumer
     - Count
     - Compact, 850 MHz
     - Released, 850 MHz
   * - Macros, kit Liberty
     - 12
     - 38.70 mW
     - 38.59 mW
   * - Macro estimates of the specification, added
     - 12
     - 32.0 mW
     - 32.0 mW
   * - Flops
     - 7,848
     - 4.63 mW
     - 4.67 mW
   * - Clock gates
     - 195
     - 0.09 mW
     - 0.09 mW
   * - Clock buffers
     - 591
     - 2.29 mW
     - 2.07 mW
   * - Port buffers
     - 1,954
     - 1.43 mW
     - 1.36 mW
   * - Other buffers
     - 1,290
     - 0.88 mW
     - 0.70 mW
   * - Hold buffers
     - 3,181
     - 0.24 mW
     - 0.28 mW
   * - Other logic
     - 24,121
     - 2.91 mW
     - 2.62 mW
   * - Logic, all of the above
     -
     - 12.45 mW
     - 11.79 mW
   * - Total
     -
     - 83.2 mW
     - 82.4 mW

The compact layout's logic takes 0.67 mW more than the released one at the
same workload, mostly in clock buffers, buffers and logic: its routed signal
wire is 12% longer (409,041 um against 366,410 um). The pass-through takes 3.49 mW. The
macro figures are estimates, as in section Power. The drop is given in the
Limmat-DCS specification, section Compact outline: 1.58% on VDD and 2.19% on
VSS at the workload, against 2.4%.

ECO base
--------

The routed layout of release 2.3 in the compact outline (run 78), with its
61 free spare groups, is the base of that outline's metal-only ECOs. Both ECO
stages take their base from ``OUTLINE`` (the outline's routed results in
``build/flow/limmat_dcs_compact``), or from ``ECO_RESULTS`` where that names
another results folder, and write under ``build/eco-compact``. ``make
eco-metal-bad OUTLINE=compact`` refuses its list on the compact base as on the
released one, and ``make eco-test OUTLINE=compact`` applies the test list
``tests/cases/eco_upsize-compact.eco``, which swaps the ``AO33x2`` gate
``u_scheduler._5027_`` and the ``AO32x1`` gate ``u_scheduler._5746_`` of the
scheduler's pick for LVT cells (Runs document, The crossing repair).
