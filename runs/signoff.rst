.. ---------------------------------------------------------------------
.. signoff.rst: sign-off runs of both levels and their verdicts
.. ---------------------------------------------------------------------

=========================
Sign-off runs
=========================

The sign-off of release 1.5, the AXI ready ECO with the power virus and
the bump plan of each rail, is in section 14, and its release run in
section 15. The recording run of
release 1.4, whose slice is the recovered one, is in section 13. The runs of release 1.3, whose slice carries the checks
that wait for reset, are in sections 11 and 12, and those of release 1.2, whose top is
the ECO'd top, in sections 9 and 10. Sections 1 to 8 hold the runs of
releases 1.1 and 1.0.

1 Release 1.1 run
=================

``make signoff`` ran in a fresh clone of commit 254e28a, placed beside
the locked limits so that the lock check compares them, with an empty
build folder, in 6,394 s (107 minutes) on 15 cores. It built both levels
from the RTL to GDS, ran the whole sign-off of each level at both grades
as release runs (``--release``), each level's two grades side by side,
and then the project's own checks. Every step passed. Its summary is
quoted below.

::

   signoff-build-slice      pass        114 s
   signoff-build-top        pass        578 s
   signoff-run-slices       pass       2283 s
   signoff-run-tops         pass       3295 s
   floorplan-slice-final    pass          0 s
   floorplan-top-final      pass          1 s
   cell-count               pass          1 s
   cell-account-top         pass         12 s
   flat-timing              pass         87 s
   hold-gap-top             pass         11 s
   scan-sim                 pass          7 s
   reset-xcheck             pass          4 s
   ir-maps                  pass          1 s
   total                               6394 s
   0 failed

The verdicts of the four release runs are quoted below. In each, the lock
check compared the project with the locked limits, testbench and model,
and the record check compared the run's figures with runs/signoff.csv.

::

   SIGNOFF PASS irf_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_slice_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS irf_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of the release runs equals that of the recording runs
(section 2), and the release build's routed DEF files of both levels, the
top's after its ECO included, are the same files as those of the working
tree's build. The project's own checks gave the figures below.

==============================  ============================================
check                           result
==============================  ============================================
flat timing, func and shift     800 MHz: setup +162.2 ps at SS, hold +10.6 ps
                                at FF. 900 MHz: setup +74.6 ps, hold
                                +10.6 ps. Every slice port register within
                                40.9 ps of the top's mean (windows 62.5 and
                                55.55 ps)
end to end at 900 MHz           ``par_err`` +105.9 ps, broadcast +86.2 ps at
                                SS
floorplan and scan, both        passed at both levels
cells and SLVT                  248,977 placed; SLVT 0.0%, 7.7%, 1.1% in all
hold gap, flow to sign-off      10.0 ps at most, against the 12.0 ps margin
scan shift                      4 slice chains and 39 top chains pass
reset X check                   RTL, netlist and routed top, no unknown
IR maps, 900 MHz                slice 0.32% (VDD), 0.30% (VSS); top 0.49%
                                (VDD), 0.43% (VSS)
==============================  ============================================

``make handoff`` then ran in the same clone and build folder
(runs/handoff.rst, section 7).

2 Recording runs
================

The four whole sign-off runs of release 1.1 were first made with
``--record`` in the working tree of commit 857bf35, on the layouts closed
at 900 MHz (900 MHz closure record), with the locked limits beside the
project, so that the lock check compared them. Each level's two grades ran
side by side with four jobs each. Their verdicts are quoted below, and
runs/signoff.csv holds their figures, which commit 254e28a added.

::

   SIGNOFF PASS irf_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_slice_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS irf_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of the four runs are listed below, from each run's
report.json.

==============================  ============  ============  ============  ============
figure                          slice 800     slice 900     top 800       top 900
==============================  ============  ============  ============  ============
setup at SS, ps                 +131.8        +62.8         +142.7        +66.0
hold at FF, ps                  +14.0         +14.0         +8.9          +8.9
shift setup at SS, ns           +7.26         +7.26         +7.39         +7.39
power, mW                       7.96          8.94          79.5          89.2
static IR drop                  0.28%         0.32%         0.44%         0.49%
die area, um2                   7,656.8       7,656.8       86,792.2      86,792.2
placed cells                    26,555        26,555        36,537        36,537
cell area, utilization          3,749.8 um2,  same          4,603.3 um2,  same
                                51.4%                       76.7%
coverage, lines and branches    100%, 100%    100%, 100%    100%, 100%    100%, 100%
mutants, all and control        30/30, 20/20  30/30, 20/20  30/30, 18/20  30/30, 18/20
DRC, router violations          0, 0          0, 0          0, 0          0, 0
==============================  ============  ============  ============  ============

The top's power counts each slice with the power of its own run at the
same grade. Both top runs side by side peaked at 22.8 GB of memory.

3 Hold of the flow against sign-off
===================================

``make hold-gap-top`` compared the flow's hold at FF with the tables of
the top's 900 MHz slack run on the final layout (g900-2), which has the
same hold as the whole runs. Its summary is quoted below.

::

   ends under 30 ps at sign-off and timed by both: 4063
   gap, flow minus sign-off, ps: min -8.4  median +0.4  max +10.0
     flow slack under, ps   ends  largest gap
                       10      0         none
                       15    162         +4.7
                       20   1208         +6.6
                       30   3780         +8.2
   worst end at sign-off: u_bypass_ctrl.rd_addr[9]$_DFF_P_/SI 8.9 ps (flow 13.4 ps)

The largest gap, 10.0 ps, lies inside the ECO's margin of 12.0 ps, which
the 900 MHz closure record derives from the first 900 MHz layout (9.8 ps
plus 2.1 ps). The largest gaps sit on the long wires from the north strip
to ``u_slice_7``.

4 DRC windows, second draw
==========================

On a die of this size the deck runs on a sample of windows. ``make
drc-seed-irf_slice`` and ``make drc-seed-irf_top`` ran it on another draw
(``--seed 2``) of the layouts closed at 900 MHz, in the working tree's
build folder with three jobs each, and both passed. With the draw of each
whole run, at most 72 of the slice's 90 windows and 354 of the top's 882
were run.

===========================  ====================  ====================
figure                       slice, ``--seed 2``   top, ``--seed 2``
===========================  ====================  ====================
windows run                  36 of 90              177 of 882
verdict of the drc check     PASS, 3 of 3 items    PASS, 3 of 3 items
markers in unjudged rules    15,792 in 10 rules    313,118 in 16 rules
===========================  ====================  ====================

5 Release 1.0 run
=================

``make signoff`` ran on a fresh clone of commit cfdbd06 with an empty
build folder, in 4,970 s (83 minutes) with eight cores for each layout
stage and each sign-off run. It built both levels from the RTL to GDS, ran
the whole sign-off of each level, and then the project's own checks. Every
step passed. Its summary is quoted below.

::

   signoff-build-slice      pass        122 s
   signoff-build-top        pass        829 s
   signoff-run-slice        pass       2022 s
   signoff-run-top          pass       1849 s
   floorplan-slice-final    pass          1 s
   floorplan-top-final      pass          1 s
   cell-count               pass          1 s
   cell-account-top         pass         13 s
   flat-timing              pass        113 s
   hold-gap-top             pass          9 s
   scan-sim                 pass          7 s
   reset-xcheck             pass          1 s
   ir-maps                  pass          2 s
   total                               4970 s
   0 failed

The verdicts of the two whole sign-off runs are quoted below. The lock
check had nothing to compare in the clone, because no locked copy stands
beside it; ``signoff lock`` in the working tree of the same commit gives
LOCK PASS. The goals, which include the frozen outlines, are judged from
the limits files committed under signoff/.

::

   SIGNOFF PASS irf_slice: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The main figures of both runs are listed below, from each run's
report.json and runs/signoff.csv.

==============================  =====================  =====================
figure                          ``irf_slice``          ``irf_top``
==============================  =====================  =====================
die area, goal                  7,656.8 um2, <= 7,660  86,792.2 um2, <= 86,800
placed cells                    26,014                 36,018 and 8 slices
cell area, utilization          3,691.1 um2, 50.6%     4,700.1 um2, 76.8%
setup at SS                     +126.0 ps              +100.6 ps
hold at FF                      +12.0 ps               +6.1 ps
static IR drop                  0.26%                  0.36%
power                           8.1 mW                 80.2 mW with slices
coverage, lines and branches    100%, 100%             100%, 100%
mutants, all and control        30 of 30, 20 of 20     30 of 30, 18 of 20
DRC, router violations          0, 0                   0, 0
==============================  =====================  =====================

The slice's layout is the same file as that of commit 402be9b, and so are
the top's databases up to ``11_finish``. The top's ECO stage now repairs
hold against the flat analysis too (Flat timing runs, section 6), which
added 169 delay cells in place of 35. Hold at FF at the top rose from
+3.9 ps to +6.1 ps, and setup at SS is unchanged at +100.6 ps. The own
checks gave the figures below.

==============================  ============================================
check                           result
==============================  ============================================
flat timing, func and shift     setup +118.1 ps at SS, hold +2.4 ps at FF;
                                every slice port register within 62.5 ps
floorplan and scan, both        9 and 16 targets held
cells and SLVT                  244,130 placed, SLVT 0.0%, 4.9%, 0.7% in all
scan shift                      4 slice chains and 39 top chains pass
reset X check                   RTL and netlist, no unknown after its rule
IR maps                         slice 0.26%, top 0.36% (VDD), 0.34% (VSS)
==============================  ============================================

6 Hold of the flow against sign-off, release 1.0
=================================================

``make hold-gap-top`` times the routed top as its ECO stage does and
compares each end's hold slack at FF with the top's whole sign-off run.
The release run's summary, with the breakdown by the flow's slack that
commit b5e46ab added and that was run again on the same files, is quoted
below.

::

   ends under 30 ps at sign-off and timed by both: 4357
   gap, flow minus sign-off, ps: min -5.9  median +0.5  max +7.7
     flow slack under, ps   ends  largest gap
                       10     43         +3.5
                       15    433         +5.2
                       20   1448         +5.2
                       30   4109         +7.5
   worst end at sign-off: u_bypass_ctrl.rd_addr[49]$_DFF_P_/D 6.1 ps (flow 9.5 ps)

On the layout of commit 402be9b the same measure gave a largest gap of
7.2 ps over 4,358 ends, which set the ECO's margin of 7.5 ps. On the
release layout the largest gap is 7.7 ps, on an end with 33.6 ps of hold
in the flow. Among the ends near the margin, under 15 ps in the flow, it
is 5.2 ps, so the margin holds where it acts, and the least hold at
sign-off is +6.1 ps. The larger gaps sit on long paths into
``u_issue.issue_src``, where the derates of the two timers differ most.
``make hold-gap-selftest`` shows that an unparsed slack and a missing
sign-off table fail.

7 DRC windows, second draw, release 1.0
=======================================

On a die of this size the deck runs on a sample of windows. ``make
drc-seed-irf_top`` ran it on another draw (``--seed 2``) of the release
run's top, in the same build folder, and it passed. Both draws of the top
are compared below.

===========================  ==================  ==================
figure                       whole run           ``--seed 2``
===========================  ==================  ==================
windows run                  177 of 882          177 of 882
verdict of the drc check     PASS, 3 of 3 items  PASS, 3 of 3 items
markers in unjudged rules    313,829             310,637
===========================  ==================  ==================

The unjudged markers lie in 16 rules that stock blocks break too, as the
deck reports. Together the two draws covered at most 354 of the 882
windows, so the rest of the die was not run.

``make drc-seed-irf_slice`` ran the same second draw on the release run's
slice and passed as well, on 36 of the slice's 90 windows, with 16,799
markers in 10 unjudged rules against 17,348 in the whole run's draw.

8 Earlier whole runs
====================

8.1 Slice
---------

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

8.2 Top
-------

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

9 Release 1.2 run
=================

``make signoff`` ran in a fresh clone of commit 107dd52, placed beside
the locked limits so that the lock check compares them, with an empty
build folder, in 11,153 s (186 minutes) on 15 cores, for its first 100
minutes beside the recording run of section 10. It built both 1.1 levels
and the ECO to GDS, with DEFs identical to those of that recording run's
build (slice, 1.1 top and ECO'd top, compared by SHA-256), ran the
slice's whole sign-off at both grades and then the ECO'd top's, each pair
side by side with four jobs each, as release runs (``--release``), and
then the own checks of the slice and of the ECO'd top. Its summary is
quoted below.

::

   signoff-build-slice      pass        496 s
   signoff-build-top        pass       1447 s
   signoff-build-eco        pass        196 s
   signoff-run-slices       pass       3622 s
   signoff-run-ecos         FAIL       5221 s
   floorplan-slice-final    pass          0 s
   scan-sim-slice           pass          3 s
   eco-flat-timing          pass        131 s
   eco-scan-sim-top         pass          8 s
   eco-reset-xcheck         pass          6 s
   eco-floorplan-top-final  pass          1 s
   eco-cell-count           pass          1 s
   eco-hold-gap-top         pass         15 s
   eco-ir-maps              pass          6 s
   total                              11153 s
   1 failed

The verdicts of the four release runs are quoted below. In each, the lock
check compared the project with the locked limits, testbench and model,
and the record check compared the run's figures with runs/signoff.csv and
passed (17 items at the slice, 18 at the top). The ECO'd top failed gate
simulation alone, as in its recording runs (section 10), and a release
run allows no open item.

::

   SIGNOFF PASS irf_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_slice_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL irf_top_eco (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL irf_top_eco_900 (not signed off): 30 passed; failed: gatesim; not applicable: antenna, rebuilt, faults

The figures equal those of the recording runs: setup +142.7 and
+65.9 ps, hold +9.3 ps, IR drop 0.44 and 0.49%, power 79.5 and 89.3 mW
at the top, and the frozen figures 407 added, 87 removed, 0 moved and
862 nets rerouted. The rtl check's note is that of the recording runs:
3 of 14,537 compare points rest on 20,000 random cycles. ``make
handoff`` then built its 105 files in 310 s, with the ECO'd top as
``irf_top``, and the self-tests listed in the README were run on that
build: ``floorplan-selftest``, ``cell-account-selftest``,
``handoff-selftest``, ``ir-maps-selftest``, ``reset-xcheck-selftest``,
``scan-sim-selftest``, ``eco-src-selftest`` and ``eco-patch-selftest``,
and ``flat-timing-selftest`` and ``hold-gap-selftest`` in the run folder
build/eco/tree. All passed. The plain SDC of each of the 24 level, mode,
corner and grade sets gave the project SDC's port slacks within
0.0049 ps. The layout picture and the IR maps of this build are
byte for byte those in doc/images.

10 Recording runs of the ECO'd top
==================================

The whole sign-off runs of the ECO'd top of release 1.2 were first made
with ``--record`` (``make signoff-run-ecos SIGNOFF_RUN=record``) in an
earlier build folder of the same sources as commit d3c9434, whose commits
were not kept, with the locked limits beside the project, each grade with
four jobs, side by side. They took about 52 minutes and wrote the rows of
``irf_top_eco`` and ``irf_top_eco_900`` in runs/signoff.csv. The slice's
runs of release 1.1 served their levels check. Their verdicts are quoted
below.

::

   SIGNOFF FAIL irf_top_eco (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL irf_top_eco_900 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

Gate simulation failed from the third random start on the slice's
``one_writer`` assertion (design review, E8; Error log ECO runs,
section 4). It stands in signoff/pending. The main figures are listed
below.

==============================  ============  ============
figure                          top 800       top 900
==============================  ============  ============
setup at SS, ps                 +142.7        +65.9
hold at FF, ps                  +9.3          +9.3
shift setup at SS, ns           +7.39         +7.39
power, mW                       79.5          89.3
static IR drop                  0.44%         0.49%
placed cells                    36,857        36,857
cell area, utilization          4,637.3 um2,  same
                                76.8%
coverage, lines and branches    100%, 99.1%   100%, 99.1%
mutants, all and control        30/30, 17/20  30/30, 17/20
frozen: added, removed, moved   407, 87, 0    407, 87, 0
nets rerouted                   862           862
DRC, router violations          0, 0          0, 0
==============================  ============  ============

The same recording was made again by ``make signoff SIGNOFF_RUN=record``
in the working tree of commit d3c9434, from an empty build folder, with
the CI sequence of that commit and later the release run of section 9
sharing the machine. It rebuilt both 1.1 levels and the ECO; the ECO
stage's and the hold step's reports gave the figures of Error log ECO
runs, section 3, unchanged. Its verdicts are quoted below.

::

   SIGNOFF PASS irf_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_slice_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN irf_top_eco_900 (not signed off): 29 passed; open: gatesim; not applicable: antenna, rebuilt, faults, record

The 900 MHz run of the ECO'd top rewrote its rows of runs/signoff.csv
with the same values, and the slice's runs theirs. The 800 MHz run
(``irf_top_eco``) was stopped by the kernel for want of memory after its
19th check (ir) passed, while the release run's two slice runs shared the
machine, and gave no verdict; its rows were not rewritten, and the
release run's record check compared its figures with them (section 9).
Gate simulation failed from the third random start as before. The own
checks of the slice and of the ECO'd top all passed, with the figures of
Error log ECO runs, section 4: flat setup +160.2 and +75.1 ps and hold
+9.3 ps, 249,297 cells with 1.1% SLVT, a hold gap of at most +6.6 ps,
and IR maps of 0.49% (VDD) and 0.43% (VSS) at the top. The build steps
took 26 minutes and the slice's runs 68, with the CI run beside them.

11 Recording run of release 1.3
===============================

``make signoff SIGNOFF_RUN=record`` ran at commit 8771c77 in the build
folder of release 1.2 (the build of commit d3c9434), in 10,668 s, with a
second build of the top and its ECO beside the slice's runs to measure
memory (Memory of the sign-off runs) and, for a while, the 40-start
probes of Reset check runs. Every build step found its stamps unchanged.
Its summary is quoted below.

::

   signoff-build-slice      pass       10 s
   signoff-build-slice-eco  pass        3 s
   signoff-build-top-eco    pass       49 s
   signoff-run-slice-ecos   pass     4167 s
   signoff-run-ecos         FAIL     6270 s
   lec-slice-eco            pass       13 s
   eco-one-writer           pass        1 s
   floorplan-slice-final    pass        0 s
   scan-sim-slice           pass        3 s
   eco-flat-timing          pass      147 s
   eco-scan-sim-top         pass       16 s
   eco-reset-xcheck         pass        8 s
   eco-floorplan-top-final  pass        1 s
   eco-cell-count           pass        2 s
   eco-hold-gap-top         pass       22 s
   eco-ir-maps              pass        4 s
   total                              10668 s
   1 failed

::

   SIGNOFF PASS irf_slice_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_slice_eco_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL irf_top_eco (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL irf_top_eco_900 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

The ECO'd top's gate simulation passed all 18 runs at each grade, and
the check failed on its 19th item: the E8 row of signoff/pending, under
which nothing failed any more, must be removed. The row had been left in
when the run started; commit d895986 removes it. The slice's runs wrote
their rows of runs/signoff.csv, and the top's runs rewrote theirs with
the values of release 1.2. The figures are listed below.

==============================  ============  ============  ============  ============
figure                          slice 800     slice 900     top 800       top 900
==============================  ============  ============  ============  ============
setup at SS, ps                 +131.8        +62.8         +142.7        +65.9
hold at FF, ps                  +14.0         +14.0         +9.3          +9.3
power, mW                       7.96          8.94          79.5          89.3
static IR drop                  0.28%         0.32%         0.44%         0.49%
frozen                          7 of 7, no    the same      407 added,    the same
                                exception                   87 removed,
                                                            0 moved, 862
                                                            nets
coverage, lines and branches    100% (81),    the same      100% (417),   the same
                                100% (7)                    99.1% (116
                                                            of 117)
mutants, all and control        30/30, 20/20  the same      30/30, 17/20  the same
gate simulation runs            18 of 18      18 of 18      18 of 18      18 of 18
levels                          N/A           N/A           passed        passed
==============================  ============  ============  ============  ============

The own checks gave the figures of release 1.2: flat setup +160.2 and
+75.1 ps and hold +9.3 ps, 249,297 cells with 1.1% SLVT, a hold gap of
at most +6.6 ps, and IR maps of 0.49% (VDD) and 0.43% (VSS) at the top.
``lec-slice-eco`` proved the routed 1.1 slice equal to the patched slice
RTL in 13 s, and ``eco-one-writer`` gave the results of Reset check runs,
section 4.

12 Release run of release 1.3
=============================

``make signoff`` ran on a fresh clone of commit d895986, placed beside
the locked limits so that the lock check compares them, from an empty
build folder, alone on the machine, in 11,786 s (196 minutes). It built
both 1.1 levels and the ECO to GDS, with the DEFs of the slice, the 1.1
top and the ECO'd top identical to the recording build's, showed the
patched slice netlist equal to 1.1's, signed off the slice at both grades
beside the top's build and then the ECO'd top, and ran the own checks.
Every step passed. Its summary is quoted below.

::

   signoff-build-slice      pass      251 s
   signoff-build-slice-eco  pass       30 s
   signoff-build-top-eco    pass     1661 s
   signoff-run-slice-ecos   pass     4493 s
   signoff-run-ecos         pass     6791 s
   lec-slice-eco            pass       15 s
   eco-one-writer           pass        0 s
   floorplan-slice-final    pass        1 s
   scan-sim-slice           pass        2 s
   eco-flat-timing          pass      152 s
   eco-scan-sim-top         pass       12 s
   eco-reset-xcheck         pass        7 s
   eco-floorplan-top-final  pass        1 s
   eco-cell-count           pass        2 s
   eco-hold-gap-top         pass       22 s
   eco-ir-maps              pass        7 s
   total                              11786 s
   0 failed

::

   SIGNOFF PASS irf_slice_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_slice_eco_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS irf_top_eco_900: 31 passed; not applicable: antenna, rebuilt, faults

In each run the lock check compared the project with the locked limits,
testbench and model, and the record check compared the figures with
runs/signoff.csv and passed. Gate simulation passed 18 of 18 runs at
each level and grade, and the top's levels check passed on the slice's
runs of the same grade. The figures equal the recording run's (section
11): setup +131.8 and +62.8 ps at the slice and +142.7 and +65.9 ps at
the top, hold +14.0 and +9.3 ps, IR drop 0.28, 0.32, 0.44 and 0.49%,
power 7.96, 8.94, 79.5 and 89.3 mW; the ECO's frozen figures 407 added,
0 moved, 862 nets rerouted. The slice's frozen check counts 27,065 nets
rerouted, every routed net, because its start has no signal wires
(Reset check runs, section 5); it moved and added no cell.

``make handoff`` then built its 105 files in 376 s from that build, with
the slice's reports from ``irf_slice_eco`` and ``irf_slice_eco_900`` and
the ECO'd top as ``irf_top``, and the self-tests were run on it:
``floorplan-selftest``, ``cell-account-selftest``, ``handoff-selftest``,
``ir-maps-selftest``, ``reset-xcheck-selftest``, ``scan-sim-selftest``,
``eco-src-selftest`` and ``eco-patch-selftest``, and
``flat-timing-selftest`` and ``hold-gap-selftest`` in the run folder
build/eco/tree. All passed.

13 Recording run of release 1.4
===============================

``make signoff SIGNOFF_RUN=record`` ran at commit 3f54b6e in the working
build, whose 1.1 levels, ECO and recovered slice were already built and
were taken from their content stamps. Later commits touch only self-tests,
records and documents. It timed the recovered slice flat with the routed
1.3 top, signed off the recovered slice at both grades beside the slice
ECO stage and the top's views, then the top on the recovered slice at
both grades, and ran the own checks in the recovered slice's run folder,
build/recovered/tree. Every step passed, in 9,121 s (152 minutes). Its
summary is quoted below.

::

   signoff-build-slice            pass        6 s
   signoff-build-slice-eco        pass        2 s
   signoff-build-recovered        pass        3 s
   flat-timing-candidate          pass      146 s
   signoff-build-top-eco          pass       67 s
   signoff-run-recovered-slices   pass     3465 s
   signoff-run-recovered-tops     pass     5314 s
   lec-slice-recovered-final      pass       10 s
   eco-one-writer                 pass        1 s
   lef-recovered                  pass        3 s
   port-latency-recovered         pass       35 s
   res-data-hold                  pass        0 s
   recovered-flat-timing          pass       97 s
   recovered-scan-sim-slice       pass        2 s
   recovered-scan-sim-top         pass        7 s
   recovered-reset-xcheck         pass        5 s
   recovered-floorplan-slice-final pass        1 s
   recovered-floorplan-top-final  pass        1 s
   recovered-cell-count           pass        2 s
   recovered-hold-gap-top         pass       16 s
   recovered-ir-maps              pass        5 s
   total                                     9121 s
   0 failed

::

   SIGNOFF PASS irf_slice_recovered: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_slice_recovered_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_top_recovered: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS irf_top_recovered_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a recording run, which writes the
figures to runs/signoff.csv instead. The goals passed: slice power 7.489
and 8.411 mW against 7.55 and 8.48 mW, block power 75.67 and 84.95 mW
against 76.3 and 85.7 mW. The main figures are listed below against the
release run of release 1.3 (section 12).

==============================  ============  ============  ============  ============
figure                          slice 800     slice 900     top 800       top 900
==============================  ============  ============  ============  ============
power, release 1.3              7.963 mW      8.942 mW      79.51 mW      89.25 mW
power, release 1.4              7.489 mW      8.411 mW      75.67 mW      84.95 mW
setup at SS                     +125.8 ps     +56.8 ps      +145.3 ps     +68.5 ps
hold at FF                      +13.3 ps      +13.3 ps      +9.3 ps       +9.3 ps
shift setup at SS               +7,246.6 ps   +7,246.6 ps   +7,387.6 ps   +7,387.6 ps
IR drop                         0.26%         0.29%         0.44%         0.49%
placed cells                    26,519        26,519        36,857        36,857
DRC, router violations          0, 0          0, 0          0, 0          0, 0
==============================  ============  ============  ============  ============

The top's own figures are those of release 1.3 but for the timing of
paths through the slice's new views: its layout is the routed 1.3 top
byte for byte, since the slice ECO stage found no end of the top under
its 12 ps margin and added no cell. The top's frozen check so counts
39,471 nets rerouted, every routed net, because its start has no signal
wires; it moved, added and removed no cell. The slice's frozen check,
from the routed 1.1 slice, counts 1,421 cells added, 1,457 removed,
3,294 resized and 25,083 moved, and keeps ports, pins, pin order and
outline. Gate simulation passed 18 of 18 runs at each level and grade,
coverage and mutants are those of release 1.3 (slice 100% and 100%,
30/30 and 20/20; top 100% and 99.1%, 30/30 and 17/20), and the top's
levels check passed on the recovered slice's runs of the same grade.

The own checks passed: flat setup +154.6 and +64.4 ps and hold +12.0 ps
at both grades (+160.2, +75.1 and +9.3 ps in release 1.3), with hold from
``res_data`` into the slices at +15.5 ps and the farthest slice port
register 31.6 ps early at SS against a window of 55.55 ps at 900 MHz;
scan shift through the 4 chains of the recovered slice (537 flops each)
and the 39 of the top; no unknown control output after reset; the
floorplan checks of the recovered slice and the top; 249,009 cells with
1.1% SLVT; a hold gap of at most +6.6 ps; IR maps of 0.29% and 0.26% at
the slice and 0.49% and 0.43% at the top. The abstract equals the 1.1
slice's, the port registers lie within -10.3 to -1.5 ps of the 1.1
slice's at SS and FF, the least hold from ``res_data`` at the slice's
own sign-off is +25.6 ps, and ``lec-slice-recovered-final`` proved the
routed recovered slice equal to the patched slice RTL.

``make handoff`` then built the release 1.4 set, 105 files, in 23 s from
that build, with the recovered slice as ``irf_slice`` and the top on it
as ``irf_top``; its slice GDS, LEF and Liberty are the recovered slice's.
The self-tests were run on it: ``floorplan-selftest``,
``cell-account-selftest``, ``handoff-selftest``, ``ir-maps-selftest``,
``reset-xcheck-selftest``, ``scan-sim-selftest``, ``eco-src-selftest``,
``eco-patch-selftest``, ``lef-recovered-selftest``,
``port-latency-selftest`` and ``res-data-hold-selftest``, and
``flat-timing-selftest`` and ``hold-gap-selftest`` in the run folder
build/recovered/tree. All passed. The CI sequence on a fresh clone of
commit bdee625, with an empty home folder, passed 25 of 25 steps in
1,057 s.

After the run, a second draw of the deck's windows (``--seed 2``) passed
on the recovered slice (``make drc-seed-irf_slice_recovered``, 36 of 90
windows, 15,802 markers in 10 rules that are not judged, 436 s) and on
the top with the recovered slices (``make drc-seed-irf_top_recovered``,
177 of 882 windows, 311,795 markers in 16 unjudged rules, 2,139 s), 7
jobs each. The 40-start probe passed on the recovered slice's benches
(Slice power recovery runs, section 7).

No release run of release 1.4 (a fresh clone beside the locked files,
from an empty build folder, alone on the machine, ``--release``) has been
made, so release 1.4 is not yet released.

14 Release 1.5 sign-off
=======================

Release 1.5 was signed off in the working build by the steps of ``make
signoff``, each run on its own, since the build had grown with the ECO
(AXI ready ECO runs). The slice pair ran at commit f51f09c, beside the power
checks of the release 1.3 top and the first own checks, and the top pair
at commit 76949ae, beside the hold gap check at its end; no input of either pair changed after it. Both
pairs were recording runs (``SIGNOFF_RUN=record``). The steps and their
times are listed below.

===================================  ======  =========
step                                 result  time
===================================  ======  =========
signoff-build-slice                  pass    94 s
signoff-build-slice-eco              pass    13 s
signoff-build-recovered              pass    214 s
signoff-build-top-eco                pass    612 s
flat-timing-candidate                pass    68 s
signoff-build-axi                    pass    111 s
signoff-run-recovered-slices         pass    1,775 s
signoff-run-axi-tops                 pass    2,880 s
lec-slice-recovered-final            pass    9 s
eco-one-writer, axi-ready            pass    1 s
lef-recovered                        pass    1 s
port-latency-recovered               pass    21 s
res-data-hold                        pass    under 1 s
axi-flat-timing                      pass    67 s
axi-scan-sim-slice, -top             pass    6 s
axi-reset-xcheck                     pass    3 s
axi-floorplan-slice-final, -top      pass    1 s
axi-cell-count                       pass    under 1 s
axi-hold-gap-top                     pass    about 20 s
axi-ir-maps                          pass    about 5 s
===================================  ======  =========

The flat timing of the recovered slice with the routed 1.3 top first ran
as the fourth step, as ``make signoff`` then ordered it, and failed,
because a fresh build folder holds no 1.3 top at that point. It now runs
inside the top's build step, after the 1.3 top. The verdicts are quoted
below.

::

   SIGNOFF PASS irf_slice_recovered: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_slice_recovered_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS irf_top_axi: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS irf_top_axi_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check compared the project with the locked limits, testbench,
model and bench patch in every run. The goals passed: slice power 9.329
and 10.479 mW against 9.57 and 10.75 mW, block power 91.12 and 102.31 mW
against 93.2 and 104.7 mW, and the ECO's 362 cells added, 0 moved and
528 nets rerouted against 400, 0 and 600. The main figures are listed
below.

==============================  ============  ============  ============  ============
figure                          slice 800     slice 900     top 800       top 900
==============================  ============  ============  ============  ============
power, release 1.3, virus       10.095 mW     11.339 mW     97.29 mW      109.24 mW
power, release 1.5              9.329 mW      10.479 mW     91.12 mW      102.31 mW
setup at SS                     +134.2 ps     +63.8 ps      +121.1 ps     +44.4 ps
hold at FF                      +12.6 ps      +12.6 ps      +9.3 ps       +9.3 ps
shift setup at SS               +7,242.5 ps   +7,242.5 ps   +7,387.6 ps   +7,387.6 ps
IR drop, VDD and VSS            0.37, 0.44%   0.42, 0.50%   0.60, 0.48%   0.67, 0.54%
placed cells                    26,471        26,471        37,148        37,148
DRC, router violations          0, 0          0, 0          0, 0          0, 0
==============================  ============  ============  ============  ============

The top's own power is 16.49 and 18.48 mW (16.53 and 18.53 mW in release
1.3 under the virus), and its slices count at 9.329 and 10.479 mW each.
Coverage of the top is 100% of lines and 96.9% of branches (99.1% in
release 1.4, on the RTL without the held write), its mutants 30 of 30
and 17 of 20 in control logic, with the three survivors of release 1.4.
The slice's coverage is 100% of lines and branches and its mutants 30
of 30 and 20 of 20. Gate
simulation passed at each level and grade, and the top's levels check
passed on the slice's runs of the same grade.

The own checks passed: flat setup +131.1 and +50.5 ps and hold +12.0 ps
at both grades, hold from ``res_data`` into the slices +14.2 ps, the
farthest slice port register 32.6 ps early at SS against 55.55 ps at
900 MHz; scan shift through the 4 chains of the slice and the 39 of the
top, chain 38 at 83 flops; no unknown control output after reset; both
floorplan checks; 248,916 cells with 1.1% SLVT; a hold gap of at most
+6.6 ps on 3,947 ends; IR maps of 0.42% and 0.50% at the slice and 0.67%
and 0.54% at the top. The slice's abstract equals the 1.1 slice's, its
port registers lie within -9.7 to +1.4 ps of the 1.1 slice's, the least
hold from ``res_data`` at its own sign-off is +27.0 ps, and
``lec-slice-recovered-final`` proved the routed slice equal to its RTL.
``make handoff`` then built the release 1.5 set, 105 files.

15 Release 1.5 run
==================

``make signoff`` then ran on a fresh clone of commit 94a6fa6, beside the
locked limits, with an empty build folder, alone on the machine, as
release runs (``--release``). It rebuilt both levels, both ECOs and the
recovered slice to GDS, signed off all four configurations and ran every
own check, in 5,183 s (86 minutes). Its summary is quoted below.

::

   signoff-build-slice            pass      102 s
   signoff-build-slice-eco        pass       13 s
   signoff-build-recovered        pass      233 s
   signoff-build-top-eco          pass      974 s
   signoff-run-recovered-slices   pass     1717 s
   signoff-run-axi-tops           pass     3007 s
   lec-slice-recovered-final      pass        6 s
   eco-one-writer                 pass        0 s
   axi-ready                      pass        0 s
   lef-recovered                  pass        1 s
   port-latency-recovered         pass       21 s
   res-data-hold                  pass        0 s
   axi-flat-timing                pass       63 s
   axi-scan-sim-slice             pass        1 s
   axi-scan-sim-top               pass        4 s
   axi-reset-xcheck               pass        3 s
   axi-floorplan-slice-final      pass        0 s
   axi-floorplan-top-final        pass        1 s
   axi-cell-count                 pass        1 s
   axi-hold-gap-top               pass        8 s
   axi-ir-maps                    pass        2 s
   total                                     5183 s
   0 failed

::

   SIGNOFF PASS irf_slice_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_slice_recovered_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS irf_top_axi: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS irf_top_axi_900: 31 passed; not applicable: antenna, rebuilt, faults

The lock check compared the project with the locked files, and the
record check compared each run's figures with those of section 14 in
runs/signoff.csv and passed. The routed DEF files of the recovered
slice, the top after the AXI ECO, the 1.1 slice and the 1.3 top are the
same files as those of the working build. ``make handoff`` built the
set of 105 files from the release build. No second draw of the DRC
windows was run on release 1.5.

