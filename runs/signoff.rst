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

2 Top
=====

The whole sign-off of ``irf_top`` (``signoff run signoff/irf_top.toml
--record``) ran on the routed and mended top of commit 402be9b, with the
slices by their routed views and the slice's whole run named for the
``levels`` check (commit 56065a3), in 32 minutes with eight cores. It gave
SIGNOFF PASS. Its check lines are quoted below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    3 of 3 items passed, 146 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        39 of 39 items passed, 250 s
   PASS  corners      11 of 11 items passed, 256 s
   PASS  rtl          7 of 7 items passed, 371 s
   PASS  bench        12 of 12 items passed, 378 s
   PASS  macros       7 of 7 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  power        4 of 4 items passed, 571 s
   PASS  routing      6 of 6 items passed, 591 s
   PASS  gatesim      16 of 16 items passed, 696 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  clocks       16 of 16 items passed, 1105 s
   PASS  exceptions   3 of 3 items passed, 1105 s
   PASS  constrained  19 of 19 items passed, 1105 s
   PASS  sdc          21 of 21 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 1883 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The power of the top includes each slice at its own run's power, 80.2 mW
in all, and the worst static drop is 0.36% against the top's share of
1.4%. Setup is met with 100.6 ps at SS and hold with 3.9 ps at FF.

The whole run before it, on the same layout, passed 28 checks and failed
``levels``, which had read ``build/signoff/irf_slice-drc-seed2/report.json``,
a run of the deck alone on the slice, instead of the slice's whole run.
The macro entry now names the slice's report.

An earlier run of the timing, layout, decks and logic groups on the first
mended top could not read its netlist, because the slices' scan enable
buffer had the name of its net, and it missed hold at FF by 3.4 ps on
scan links from ``scan_in``. The buffer was renamed and the ECO was given
a margin of 8 ps at FF before these runs.
