Full sign-off run with the extended bench
=========================================

The whole sign-off command ran again on the layout of run 18, with the bench
that catches the earlier mutant survivors (``signoff run
signoff/limmat_dcs.toml --out build/signoff/full2 -j 12``, 19 minutes). RTL,
constraints and layout are those of the first full run. Its figures lie
within 2% of ``runs/signoff.csv`` (the check ``record`` passed).

Verdict::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  crossings    15 of 15 items passed
  PASS  slack        96 of 96 items passed
  PASS  clocks       44 of 44 items passed
  PASS  electrical   25 of 25 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS limmat_dcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw is caught in full (30 of 30, and 20 of 20 in control logic).
Setup slack is +175.8 ps at the slow corner and hold slack +7.4 ps at the fast
one, in every mode. The IR drop of 1.84% is an estimate that rests on the
macros' power figures.

Not part of this run: the project's own scan shift, four-state and MBIST
simulations and its target check, which ``make signoff`` runs after the
command.
