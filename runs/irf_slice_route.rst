.. ---------------------------------------------------------------------
.. irf_slice_route.rst: slice clock tree, routing and sign-off runs
.. ---------------------------------------------------------------------

=========================
Slice routing runs
=========================

1 Design
========

The byte slice ``irf_slice`` is taken from the placed database of
``7_dplace`` (80 entries, 25,278 cells, 49.4% utilization) through the
stages 8_cts to 12_views: clock tree with setup and hold repair, global
route, decap and fill, detailed route, the final database and GDS, and
the hand-off views. Setup is repaired at SS (0.63 V, 100 C) and hold at
FF, with both corners loaded, 5% derates and the port budgets counted
from the mean clock arrival once the tree exists.

The routed slice meets setup at SS with +126 ps and hold at FF with
+12 ps by sign-off, has no router or deck violation, and comes out at
50.6% utilization in the frozen core of 43.09 x 172.26 um. The back end
takes about one minute with 8 threads, and repeats bit for bit.

2 Results
=========

The figures of the final run are listed below, from the flow's own
extraction at ``11_finish`` and from the sign-off run of section 7.

==================================  ===========  ===========
figure                              flow         sign-off
==================================  ===========  ===========
setup slack, SS                     +100.3 ps    +126.0 ps
setup slack, FF                     +233.0 ps    +235.6 ps
hold slack, SS                      +51.9 ps     +48.2 ps
hold slack, TT                                   +26.6 ps
hold slack, FF                      +14.0 ps     +12.0 ps
setup slack, shift mode, SS                      +7,243.8 ps
mean clock arrival, SS              241.4 ps     241.5 ps
clock skew                                       14.1 ps
clock pin slew, TT                  29.2 ps      28.3 ps
cell area, without taps and fill    3,691.1 um2  3,691.1 um2
utilization                         50.6%        50.60%
signal wire                         294,937 um   294,938 um
vias                                431,653      431,653
router violations                   0            0
power (workload, SS)                             8.07 mW
static IR drop                                   0.26%
==================================  ===========  ===========

The area added after placement is made up as listed below.

==============================================  =====  ==========
cells                                           count  area, um2
==============================================  =====  ==========
clock buffers (LVT BUFx4, BUFx8, BUFx12)        203    39.4
hold cells (HB1, HB3 and HB4 delay cells)       453    43.8
stage 1 branch cells (HB1xp67)                  96     5.6
buffers taken out by repair, net                       -3.1
total                                                  +85.7
==============================================  =====  ==========

The slice lands 0.6 points over the 50% target, so the rows and sites of
``2_floorplan.tcl`` stay as they are.

3 Clock tree
============

The tree runs from ``clk`` through the 80 entry clock gates (ICGx1, SE on
``scan_en``) to 2,148 flops, 720 of them behind the gates. It has 203
buffers on five levels, an estimated latency of 222.8 to 229.6 ps and a
skew of 6.8 ps at SS. Clock wires are estimated on M5 and routed on M4 to
M6.

The insertion delay costs every port path, because a port budget counts
from the early arrival at a reference register and the capture takes the
late arrival at another, with no common path between them. The 5%
derates thus cost about 10% of the latency at each port, 24 ps at FF with
the first tree::

     146.8  146.8   clock network delay (propagated)
       2.3  149.1 v scan_in[0] (in)
      13.0  162.1 v input4527/Y (BUFx2_ASAP7_75t_R)
     170.8  170.8   clock network delay (propagated)
                    -27.4   slack (VIOLATED)

The trees tried at the clock tree stage are listed below. The area counts
cells and taps after hold repair at a 10 ps margin.

=======================  ==========  ========  ==========  ===========  ======
tree                     latency SS  skew      hold cells  cells, um2   util.
=======================  ==========  ========  ==========  ===========  ======
RVT, 20 ps, BUFx2 hold   290-297 ps  7.8 ps    1,110       3,805.1      51.3%
LVT, 20 ps, BUFx2 hold   193-217 ps  23.8 ps   852         3,778.7      50.9%
RVT, 20 ps, delay cells  290-297 ps  7.8 ps    446         3,748.6      50.5%
LVT, 10 ps, delay cells  223-230 ps  6.8 ps    445         3,741.5      50.4%
=======================  ==========  ========  ==========  ===========  ======

The LVT tree with a 10 ps bound was kept. With a 20 ps bound the tree
builder spent skew on timing, and placed the north registers 9 ps before
the mean arrival and the operand registers 6 ps after it. The kit's delay cells
are barred by the platform settings for routability, and are freed for
hold repair only. The routed slice has no routing violation near them.

4 Hold repair and the same-cycle bypass
=======================================

Hold binds at the input ports, whose minimum delay is zero (north ports,
``res_data``, ``scan_in``), at 453 endpoints. Each ``res_data`` bit feeds its stage 1
register and the same-cycle select, and the hold cells may go on the
stage 1 branch only, since a cell on the shared path slows the bypass to
the operand registers.

With a hold margin of 10 ps the repair left the shared path alone, but the
routed slice kept only 7.1 ps at FF. At 15 ps (run 4) the repair put a
delay cell between the port and its port buffer on five bits, and the
bypass check stopped the stage::

    res_data[76]: shared buffers changed from {{input4503 BUFx2_ASAP7_75t_R}
      {rebuffer87 BUFx3_ASAP7_75t_R}} to {{hold5979 HB1xp67_ASAP7_75t_R}
      {input4503 BUFx2_ASAP7_75t_R} {rebuffer87 BUFx3_ASAP7_75t_R}}

Every stage 1 register now gets a branch cell of its own (HB1xp67) ahead
of repair, and the nets and buffers from each port to the same-cycle
select are set dont_touch until repair and legalization are done. The
stage then compares the shared path of each bit with the one before
repair and fails on any change. ``reports/8_cts_bypass.rpt`` of the final
run holds 109 cells on the 96 stage 1 branches and no changed port. The
worst hold path at FF in sign-off is such a branch::

     0.1312 v res_data[30] (in)
     0.1533 v input4453/Y (BUFx2_ASAP7_75t_R)
     0.1768 v stage1_branch5532/Y (HB1xp67_ASAP7_75t_R)
     0.1768 v u_bypass.stage1[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     0.0120   slack (MET)

The same-cycle paths from ``res_data`` to the operand registers keep
+139.0 ps of setup at SS in sign-off.

5 Routing
=========

Signals are routed on M2 to M6 and the clock on M4 to M6, with the supply
pins on the M6 straps. At a layer adjustment of 0.25 the global route
ended with 80 gcell edges over the reduced capacity on M3 and M5::

    M3      266714   177000   66.36%   0 /  2 / 59
    M5      188163   126849   67.41%   0 /  1 / 19
    [INFO GRT-9010] 78 gcell edges exceed the adjusted capacity by 80
    tracks; all have free tracks.

The detailed route cleared them, but the stage now fails on any overflow,
and 0.15 routes without one at 60.8% on M3 and 60.7% on M5. Every row is
filled before the detailed route, with 17,847 decap cells and 14,106
fillers of the flavour of their neighbours, because the decap cells have
M1 shapes. The detailed route went from 8,909 violations to none in two
iterations, with 294,937 um of wire and 431,653 vias. Setup came out
+19 ps better at ``11_finish`` than at global route, and hold 1.6 ps
better.

6 Runs
======

Each run is listed below with its last stage. Slack is in ps, setup at SS
and hold at FF, and the area counts cells and taps. The CSV rows are in
``runs/runs.csv``.

===  =========  ======  ===  =====  ========  ===  =======  ===========================
run  stage      WNS     TNS  hold   overflow  DRC  area     change
===  =========  ======  ===  =====  ========  ===  =======  ===========================
1    8_cts                   +10.0                 3,805.1  RVT tree, BUFx2 hold cells
2    9_groute   +81.8   0    +8.4   80             3,745.3  LVT tree, delay cells
3    11_finish  +82.3   0    +7.1   0         0    3,745.3  adjustment 0.15
4    8_cts                                                  hold margin 15 ps, stopped
5    11_finish  +100.3  0    +14.0  0         0    3,756.3  stage 1 branches, final
===  =========  ======  ===  =====  ========  ===  =======  ===========================

The stages of run 5 take 7 s (8_cts), 4 s (9_groute), 9 s (10_droute),
4 s (11_finish) and 21 s (12_views, three corners) with 8 threads, and
the GDS merge and the picture 9 s and 8 s. The clock tree and detailed
route stages gave identical databases with 4 threads.

7 Sign-off
==========

Sign-off ran on ``build/irf_slice/final.def`` and ``final.gds`` with the
groups timing, layout, decks and logic, in 30 minutes::

    signoff run signoff/irf_slice.toml --only timing,layout,decks,logic \
      --out build/signoff/irf_slice-backend
    SIGNOFF PARTIAL irf_slice (not signed off): 20 passed; not applicable:
      frozen, macros, antenna; not run: lock, design, bench, coverage,
      mutants, gatesim, rebuilt, levels, goals, faults, record

No check failed. The deck ran on 36 of the die's 90 windows, and a second
draw (``--only drc --seed 2``) passed as well. Its 17,348 markers lie in
the ten rules that stock blocks break too. Power and IR ran on the
testbench's workload (1,224 groups in 1,254 cycles), 8.07 mW and 0.26%.

8 Not checked
=============

The function group (bench, gatesim, coverage, mutants) was left out of
the sign-off run. The windows of the deck that neither draw took are
unchecked. The views of ``12_views`` have not yet been used by the top,
and the 4 to 6 ps that hold loses in flat timing were taken from the
notes, not measured on this design.
