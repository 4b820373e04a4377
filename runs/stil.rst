STIL test procedures
====================

The shift, capture and RAM-sequential procedures are now written in STIL by
``make stil``, from the chain order and netlist of the routed layout in the build
folder (chain order ``5ccfa3644aef``, netlist ``d378339f3202``, first 12 digits of
their SHA-256). The RAM-sequential patterns had existed only inside the
testbench of ``make check-ramseq``. Both files are proved by simulation on the
routed netlist, and the reader that feeds the simulation compares each file's
chains with the chain order first.

Runs
----

The runs below were on the layout of run 22. On the layout of runs 23 and 25,
whose chains are stitched again after the clock tree, ``make check-stil``
(15,465 strobes in 1,484 cycles), ``make check-stil-ramseq`` (2,925 strobes in
9,314 cycles) and ``make check-stil-bad`` passed again; ``make signoff`` runs
the first two after the sign-off command.

Each target was run alone at commit ``fe60a87`` with four threads. The times
are wall-clock times and include writing the STIL files, which every check
does first.

==========================  ======  ==========================================
Target                      Time    Result
==========================  ======  ==========================================
``make stil``               2.7 s   two files, 553 kB and 819 kB
``make check-stil``         6.1 s   PASS, 15,465 strobes in 1,484 cycles
``make check-stil-ramseq``  8.1 s   PASS, 2,925 strobes in 9,314 cycles
``make check-stil-bad``     3.6 s   PASS, ScanLength 480 on chain 5 refused
``make check-ramseq``       4.7 s   PASS, 2,924 bits in 19 loads, 52 pulses
==========================  ======  ==========================================

The chain test strobes every one of the 7,732 flops twice and ``tdo`` once.
The RAM-sequential file gives the same 19 loads, 52 pulses and 2,924 compared
bits as the testbench of ``make check-ramseq``, and its extra strobe is
``tdo`` after ``test_setup``::

  stil_read: 16 chains agree
  stil_read: 9314 cycles, 2925 strobes in build/checks/stil-ramseq/vectors.txt
  stil: PASS, 2925 strobes in 9314 cycles (93077 ns)

The bad input changes one line of the procedure file, and the reader stops
before any simulation::

  stil_read: FAIL, chain5 ScanLength 480, but it lists 483 ScanCells
  stil_read: FAIL, chain5 ScanLength 480, but the chain order has 483 flops on chain 5
  stil_read: FAIL, 2 problems in the scan structures

Two further bad inputs were applied once by hand, to see that the simulation
itself refuses wrong hardware. They are not make targets. The netlist of
``check-scan-bad`` (first scan input tied low) failed the chain test with 470
of 15,465 strobes wrong, all on ``scan_out[9]``. The link-bank model with a
stuck read bit of ``check-ramseq-bad`` failed the RAM-sequential file with 2
of 2,925 strobes wrong, on ``u_dequeue.token_sequence[5]`` and
``u_framer.entry_word1[143]``, which is the bit that ``check-ramseq-bad``
finds.

MBIST pattern
-------------

MBIST had been handed over only as the TAP sequence of the integration notes.
``make stil`` now writes it as a third file, ``limmat_dcs_mbist.stil``, from
the netlist alone, because the run uses no chain. The pattern resets the core
and the TAP (20 cycles of clk and hclk with ``rst_n``, ``hresetn`` and
``trst_n`` low, 200 more for the initialisation pass), takes the TAP to
Test-Logic-Reset with ``tms`` high, loads the instruction MBIST and sets
``mbist_mode`` and ``mbist_start`` in one update of 16'h0003. clk then runs for
2,700 cycles at 1.176 ns with tck stopped, and after two tck cycles for done to
cross, the data register is read with 16'h0003 expected. The TAP vectors use
the 20 ns table of the other files. Of the 36 strobes on ``tdo``, 4 are on the
instruction register's capture, 16 on the data register before the run and 16
on the result.

The reader now takes a file without chains, and it names a strobe outside a
shift by its vector's label, so that a wrong fail flag names its macro. The
chain test and RAM-sequential files came out byte for byte as committed.

The runs were on the routed netlist of release 1.0 (run 25 layout), at commit
``01a6d06`` with four threads, each target alone.

================================  ======  ============================================
Target                            Time    Result
================================  ======  ============================================
``make stil``                     2.5 s   three files, 553 kB, 819 kB and 125 kB
``make check-stil-mbist``         3.5 s   PASS, 36 strobes in 2,980 cycles
``make check-stil-mbist-bad``     3.1 s   PASS, 4 of 36 strobes wrong, link0 to link3
``make check-stil``               3.7 s   PASS, 15,465 strobes in 1,484 cycles
``make check-stil-ramseq``        5.7 s   PASS, 2,925 strobes in 9,314 cycles
``make check-stil-bad``           2.4 s   PASS, ScanLength 480 on chain 5 refused
================================  ======  ============================================

::

  stil_read: 2980 cycles, 36 strobes in build/checks/stil-mbist/vectors.txt
  stil: PASS, 36 strobes in 2980 cycles (6575 ns)
  check-stil-mbist: PASS, 36 tdo strobes compared

The bad input is the link banks' model with bit 5 of word 37 stuck at 1, the
model of ``check-mbist-bad``. All four link banks use it, and exactly their
fail flags read 1::

  stil: cycle 2969 at 6343200 ps, result read, ..., tdo (result_link0) expected 0, read 1, wrong
  ...
  stil: cycle 2972 at 6403200 ps, result read, ..., tdo (result_link3) expected 0, read 1, wrong
  stil: FAIL, 4 of 36 strobes wrong in 2980 cycles
  check-stil-mbist-bad: PASS, the stuck bit failed the strobes result_link0 result_link1 result_link2 result_link3

The same model copied over ``models/fakeram7_256x32.v``, as the sign-off
fault ``stil_mbist_stuck_cell`` plants it, made ``make check-stil-mbist``
print ``check-stil-mbist: FAIL``. Sign-off's ``faults`` check then ran it
with the other four planted faults in run 29 (5 of 5 items passed).

The run needs 2,565 clk cycles from the update to done (specification, section
Test). With the wait cut by hand in a copy of the file, 2,564 cycles left only
the done strobe wrong and 2,565 passed, which matches the derivation. The 2,700
cycles leave 135 cycles of margin. From the starting update to the last strobe
the pattern takes 2,700 clk and 23 tck cycles (3.64 us, about 3,090 clk
periods), below the 5,000 allowed.

Fault grading
-------------

Transition-fault grading of the patterns was tried for 17 minutes with the
open tools on the build machine, and it stays open.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tool
     - Input
     - Outcome
   * - ABC (``yosys-abc``), ``&fftest -A 1 -T 300``, its delay-fault test
       generation for sequential circuits
     - An AIG of the routed netlist written by Yosys from the typical
       Liberty functions, with the 12 macros, 43 clock gates and 4 latches
       removed and their outputs made free inputs: 123,899 AND nodes, 7,785
       flops, 9,897 inputs
     - The miter had 713,280 nodes and 430,481 CNF variables. The limit of
       300 s was reached after 0 iterations, with no test and no fault count.
   * - Fault 0.9.4 (``fault-dft`` from PyPI, in a virtual environment outside
       the project)
     - ``fault cut`` on the routed netlist, with the SDFH cells named as flops
       and the macros and clock gates as black boxes
     - Stopped after 87 s with ``Cell \datapath_rst_n$_DFF_P_ missing either
       a 'D' or 'Q' port``, because the SDFH flops have only QN. Fault models
       stuck-at faults with random vectors only, so it has no transition
       model either.
   * - Yosys
     - Not run
     - It has no fault model.

No other fault simulator or ATPG tool is installed, and none is in the
machine's package lists.

Not checked
-----------

The simulations run without timing, with the kit's cell models and 10 ps on
flop outputs, so they prove the order and values of the procedures but not
the at-speed timing, which the capture constraints and sign-off cover. No
pattern tool has read the files. The reader takes the subset of STIL that the
files use and refuses any other statement. The MBIST pattern was simulated
with clk stopped during the TAP vectors, as written. A tester that keeps clk
running there was not simulated.
