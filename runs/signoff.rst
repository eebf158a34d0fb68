.. ---------------------------------------------------------------------
.. signoff.rst: sign-off runs of both levels and their verdicts
.. ---------------------------------------------------------------------

=========================
Sign-off runs
=========================

1 Slice
=======

The whole sign-off of ``irf_slice`` (``signoff run signoff/irf_slice.toml
--record``) ran on the routed slice of the make flow and the RTL, model
and testbench of commit 46c07d5, in 30 minutes with six cores. It gave
SIGNOFF PASS. Its check lines are quoted below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 110 s
   PASS  equiv        5 of 5 items passed, 143 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  routing      6 of 6 items passed, 386 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  parasitics   3 of 3 items passed, 399 s
   PASS  electrical   13 of 13 items passed, 399 s
   PASS  slack        30 of 30 items passed, 399 s
   PASS  corners      11 of 11 items passed, 399 s
   PASS  crossings    2 of 2 items passed, 496 s
   PASS  rtl          5 of 5 items passed, 497 s
   PASS  exceptions   3 of 3 items passed, 834 s
   PASS  clocks       10 of 10 items passed, 835 s
   PASS  constrained  19 of 19 items passed, 835 s
   PASS  sdc          20 of 20 items passed, 835 s
   PASS  bench        10 of 10 items passed, 1139 s
   PASS  gatesim      16 of 16 items passed, 1541 s
   PASS  mutants      2 of 2 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  power        3 of 3 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 1797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        the design's goal.claimed (1.0) is not judged; this run gives 1; no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irf_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

An earlier whole run on the same layout failed bench, gatesim, coverage and
mutants in the ``core_reset`` run only: the model did not yet allow an
operand delivered in the cycle in which ``rst_n`` falls to be logged, as
the interface does. The model was corrected and the run above followed.
The deck ran on 36 of the die's 90 windows, as it does for a die of this
size, and another draw of windows (``--seed 2``) passed too.
