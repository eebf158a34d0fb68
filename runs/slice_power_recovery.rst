.. ---------------------------------------------------------------------
.. slice_power_recovery.rst: the recovered slice of release 1.4
.. ---------------------------------------------------------------------

=======================================
Slice power recovery runs (release 1.4)
=======================================

1 Method
========

The levers of the specification's section 15.3 were tried on the release
1.1 slice netlist from the 1.1 slice's grid (``4_pdn.odb``), first on
placements and clock trees alone, then as whole routed layouts of the
recovered flow. Each was judged by the flow's own estimate of the
workload's power at SS: the dump of ``u_slice_0``'s ports from the bench's
workload run (``make power-test-slice``) is played through the netlist,
and the power is reported with placement estimates or, on a routed
layout, with extracted wires. Sign-off simulates the whole netlist
instead, so the two differ. On the routed 1.1 slice the estimate reads
8.15 mW against sign-off's 7.96 mW (ratio 0.977), and on routed layout 1
below 7.64 mW against a sign-off power run of 7.469 mW (ratio 0.978).
The estimates at placement include no clock tree.

2 Placement
===========

Global placement, stitching and the repair of the 1.1 flow's
``7_dplace`` were run with one draw (seed 4) and 4 threads, and judged
after repair, at 1,111 ps. The estimate of the 1.1 settings is the
first row.

=====  ==============================================  ========  =======  ========  ========
trial  settings                                        HPWL, um  buffers  WNS, ps   est., mW
=====  ==============================================  ========  =======  ========  ========
e0     as the 1.1 slice                                 255,228    3,823  +45.2         7.58
e13    placement and repair priced by the workload      256,438    3,999  +60.0         7.44
e14    slack beyond the target given for power          256,080    3,819  +33.8         7.56
e1     both                                             256,986    3,910  +49.2         7.40
e8     e1, power at 8 and period at 20 (area a %)       259,692    4,454  +45.2         7.40
e10    e1, period at 0.5 (area a %)                     257,995    3,924  +42.1         7.39
e12    e10 at a density of 0.70                         255,065    3,813  +46.3         7.39
e3     e1 at a density of 0.75                          256,312    3,525  +39.0         7.46
e4     e1 at a density of 0.85                          278,146    4,141  +38.6         7.55
e5     as the 1.1 slice at a density of 0.75            256,141    3,431  +60.9         7.75
e6     e1 without timed placement                       265,916    2,089  +41.0         7.71
e7     as the 1.1 slice without timed placement         272,939    3,357  +61.6         7.82
=====  ==============================================  ========  =======  ========  ========

Pricing the workload's power (e13) is the lever: 0.14 mW, 1.8%. Giving
slack away (e14, e1) adds little and costs 10 to 26 ps. The other prices
and densities change nothing or make the wire longer. Without timed
placement (e6, e7) repair buffers the long nets for their slew and load
limits, and the flops then drive longer nets themselves: fewer buffers
but 0.23 to 0.31 mW more. The buffer trees are so left to the priced
repair.

3 Clock tree
============

Trees were built on the placement of e1, with the 1.1 stage's repair
behind them, and judged at placement. The 1.1 tree is the first row.

=====  ==============================================  =======  ========  ======  =========  ========
trial  tree options (BUFx4, x8, x12 LVT unless given)  buffers  latency   skew    clock, mW  est., mW
=====  ==============================================  =======  ========  ======  =========  ========
c0     as the 1.1 slice, on e0                             202  223-230   6.9     0.953      8.52
c1     BUFx4, x6f, x8 LVT                                  241  221-230   8.7     0.946      8.32
c2     BUFx4, x6f, x8 RVT                                  256  252-268   16.2    0.971      8.35
c5     as the 1.1 slice, on e1                             243  221-228   7.4     1.050      8.42
c3     leaves of 24 sinks within 30 um                     254  221-229   8.2     0.944      8.31
c4     leaves of 40 sinks within 50 um                     138  194-218   23.8    0.774      8.13
c8     leaves of 64 within 60 um, slew 55 ps               136  205-221   15.8    0.737      8.10
c12    c8 without looking at data paths (on run 2)         127  196-216   19.9    0.701      8.08
c15    c8 with BUFx4 at the leaves (on run 2)              191  203-224   21.4    0.802      8.18
=====  ==============================================  =======  ========  ======  =========  ========

Smaller cells alone (c1, c2) only made the tree builder use more of them.
Larger leaves (c4, c8) cut the clock power by a quarter but brought the
tree 15 to 20 ps earlier, which a buffer at the root brings back: on c8,
BUFx4 LVT there moved the port registers from -18.5 to +1.3 ps of the 1.1
tree at SS and from -11.5 to +1.5 ps at FF, at placement.

4 Routed layouts
================

Each routed layout was built by the recovered flow (``make recovered``),
about 7 minutes on 8 threads, and judged by the flow's routed timing at
1,111 ps and its estimate with extracted wires.

=====  ==============================================  =========  =========  ======  ========
run    settings                                        WNS route  WNS final  est.    port SS
=====  ==============================================  =========  =========  ======  ========
1      e1 and c8, BUFx4 at the root                    -16.2      -1.2       7.64    +7.1
2      1 without giving slack away; root cell chosen   -1.5       +18.7      7.71
3      2 with eight draws, the tree without data       +15.2      +34.1      7.67    -6.9
       paths, and power recovery after setup repair
4      3 with slack given away behind a 30 ps margin   -8.8       +5.0       7.66
=====  ==============================================  =========  =========  ======  ========

Run 1 missed 900 MHz on the ``par_err`` outputs, whose registers the
tree clocks late and whose budget is 780 ps: 34.8 ps in the 1.1 slice,
-1.2 ps here. Its port registers came 7.1 ps later at SS on the mean and
9.05 ps on the latest, just outside the window of +9 ps, since one fixed
root cell did not suit every placement. The flow now tries every cell of
a list at the root and keeps the one nearest 2.5 ps early on the mean at
SS and FF. Run 1's sign-off power run (``--only power``) read 7.469 mW.

Run 2 no longer gave slack away, and met 900 MHz by 18.7 ps, for
0.07 mW more. Run 3 added eight placement draws (the shortest of 256,464
um against 257,592 um for the 1.1 flow's four), a tree built without
looking at data paths, and power recovery on half of the paths with
slack after setup repair: 7.67 mW with ``par_err`` at +34.1 ps. Run 4
gave the slack back to power behind a setup margin of 30 ps, for 0.01 mW
and 29 ps, and was dropped. Run 3 is the recovered slice. Its flow, run
again, gave the same database byte for byte.

On run 3, the abstract equals the 1.1 slice's (``make lef-recovered``,
696 pins), the port registers lie -9.5, -6.9 and -5.9 ps (earliest, mean,
latest) from the 1.1 slice at SS and -10.3, -4.5 and -1.5 ps at FF
(``make port-latency-recovered``), and the top's flat timing with the
routed 1.3 top passes at both grades (``make flat-timing-candidate``):
setup +154.6 and +64.4 ps, hold +12.0 ps at FF, and the farthest port
register 31.6 ps early at SS, against +160.2, +75.1, +9.3 and 40.9 ps
with the 1.3 slice.

5 Sign-off of the recovered slice
=================================

The recording run of release 1.4 (``make signoff SIGNOFF_RUN=record`` at
commit 3f54b6e, in the working build) signed off the recovered slice:
SIGNOFF PASS for ``irf_slice_recovered`` and ``irf_slice_recovered_900``,
28 passed each, with the ``power_mw`` goals met, the frozen table kept
and coverage 100% of lines and branches, mutants 30/30 and 20/20. Its
figures are listed below against the sign-off of the release 1.3 slice,
whose layout is that of release 1.1.

=====================================  ===============  ===============  =========
figure                                 release 1.3      release 1.4      change
=====================================  ===============  ===============  =========
power, 800 MHz                         7.963 mW         7.489 mW         -5.9%
power, 900 MHz                         8.942 mW         8.411 mW         -5.9%
internal, 800 MHz                      3.324 mW         3.050 mW         -8.3%
switching, 800 MHz                     4.570 mW         4.379 mW         -4.2%
leakage                                0.069 mW         0.060 mW         -12.8%
combinational, 800 MHz                 4.970 mW         4.727 mW         -4.9%
sequential (flops), 800 MHz            2.088 mW         2.128 mW         +1.9%
clock (tree buffers, gates), 800 MHz   0.905 mW         0.633 mW         -30.0%
placed cells                           26,555           26,519           -36
cell area                              3,749.8 um2      3,726.0 um2      -0.6%
utilization                            51.4%            51.1%
signal wire                            289.5 mm         285.8 mm         -1.3%
wire switching, 800 MHz                2.366 mW         2.194 mW         -7.3%
repair buffers (rebuffer, load_slew)   3,856, 2.878 mW  3,891, 2.639 mW  -8.3%
clock buffers                          209, 5 levels    159 with the     -24%
                                                        root delay cell
clock latency, SS (mean)               233.0 ps         227.3 ps         -5.7 ps
clock latency, FF (mean)               133.1 ps         130.1 ps         -3.0 ps
clock skew, SS                         11.1 ps          24.3 ps
port skew                              5.0 ps           9.2 ps
clock slew, TT                         25.7 ps          39.1 ps
hold cells                             444, 0.055 mW    480, 0.059 mW
stage 1 branch and hold cells          96               149
setup, 800 MHz at SS                   +131.8 ps        +125.8 ps        -6.0 ps
setup, 900 MHz at SS                   +62.8 ps         +56.8 ps         -6.0 ps
hold at FF, both grades                +14.0 ps         +13.3 ps         -0.7 ps
hold from res_data at FF               +23.07 ps        see section 6
IR drop, 800 and 900 MHz               0.28%, 0.32%     0.26%, 0.29%
=====================================  ===============  ===============  =========

The slack spent for power is listed below by path group, as the worst
setup at SS of the ends whose worst path is in the group
(``scripts/slack_groups.py`` on each run's ``timing/func/SS/sta.tsv``).

========================  ===========  ===========  ===========  ===========
path group                1.3, 800     1.4, 800     1.3, 900     1.4, 900
========================  ===========  ===========  ===========  ===========
res_data to registers     202.5        192.0        125.8        115.3
north ports to registers  523.3        520.4        384.3        381.4
registers to registers    249.7        221.1        110.7        82.1
registers to opd_data     421.9        426.3        338.5        342.9
registers to par_err      131.8        125.8        62.8         56.8
scan ports                311.2        296.6        172.2        157.6
========================  ===========  ===========  ===========  ===========

The clock tree gave most of the saving, 0.27 mW of 0.47: 159 buffers for
209, in four levels from ``clk`` with the root delay cell where 1.1 has
five, and none of the 53 buffers of 1.1 that each drive a single
buffer. The 80 BUFx12 behind the clock gates stay, as the
tree builder puts them. The priced placement took 3.6 mm off the bypass
stages' trees (-14%) and 1.9 mm off those of ``select_q``, and wire
switching fell by 7.3% while the whole wire fell by 1.3%, since the
priced placement shortens the nets that switch most. The flops' power
rose by 0.04 mW, 0.03 of it in the bypass flops that the repair sized
up. The tables by kind, root, level and clock level of both grades, set
against release 1.3, are generated in runs/slice_power_recovered.txt.

6 Boundary and top
==================

The checks of the recovered slice's boundary, in the recording run, are
listed below.

=================================  ==========================================  =================================
check                              result                                      target
=================================  ==========================================  =================================
abstract                           equal to the 1.1 slice's, 696 pins          ``make lef-recovered``
port register latency              SS -9.5, -6.9, -5.9 ps; FF -10.3, -4.5,     ``make port-latency-recovered``
(earliest, mean, latest)           -1.5 ps against the 1.1 slice; window -14
                                   to +9 ps
hold from ``res_data``, FF         +25.6 ps at the worst of 488 ends (both     ``make res-data-hold``
                                   grades), floor 23.07 ps
flat timing with the 1.3 top       passed at both grades before the slice's    ``make flat-timing-candidate``
                                   sign-off
=================================  ==========================================  =================================

Each check was seen to fail on a bad input: the abstract with one pin of
``res_data[0]`` moved by 48 nm, the latency against a reference 15 ps
later, and the hold check on a table with one end at 20 ps and on one
without hold rows (``lef-recovered-selftest``, ``port-latency-selftest``,
``res-data-hold-selftest``).

The top took the recovered slice's views on its routed 1.3 database. The
slice ECO stage (the top's hold step with the recovered views and its
12 ps margin) read the top's own hold at FF and the flat hold ends, found
no end under the margin, and added no cell, so the top's layout is the
1.3 layout byte for byte. Its setup at SS rose by 2.6 ps at both grades
(+145.3 and +68.5 ps), its hold stayed +9.3 ps, and the block's power fell
to 75.67 and 84.95 mW. In the flat timing, hold from ``res_data`` into the
slices rose from +9.3 to +15.5 ps, and the worst flat hold, +12.0 ps, now
lies on an end of the top.

7 Not checked, or weaker than planned
=====================================

- The savings of section 3.3 of the specification were judged by the
  flow's estimate, calibrated on two layouts; only the chosen layout and
  layout 1 have a sign-off power figure.
- Layout 1 had a sign-off power run before its flat timing. It was not
  taken further: its latency check failed, and it missed 900 MHz.
- The 40-start probe of release 1.3 (``scripts/gatesim_starts.py``) ran
  on the benches that the recovered slice's sign-off runs compiled, both
  netlists and grades: 0 of 40 failing starts, 1,440 runs in 1,680 s
  (runs/gatesim_starts_recovered.txt). It was not run on the top's.
- The clock skew of the recovered slice is 24.3 ps at SS, against 11.1
  ps in 1.1, and the port skew 9.2 ps, against 5.0. Both pass sign-off's
  clock check, and the flat window has 23.9 ps to spare.
- The top's frozen check compares the top with its own 1.3 layout
  without wires, because the two are the same; it would not see a change
  of wires alone, and none was made.
- The release run of release 1.4 has not been made.
