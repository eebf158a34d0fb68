.. ---------------------------------------------------------------------
.. irf_top_place.rst: top floorplan, grid and placement runs
.. ---------------------------------------------------------------------

=========================
Top placement runs
=========================

1 Design
========

The top ``irf_top`` holds the eight slices in a row along the south edge,
all in orientation N, with its own logic in a north strip, its port buffers
in a south strip and the monitor keep-out in the channel between
``u_slice_2`` and ``u_slice_3``. It is placed from the synthesized netlist,
with the slices as blocks by their abstract and SS timing view, through the
stages 2_floorplan to 7_dplace. Every flop but the four synchronizer flops
becomes a scan flop after the floorplan, and chains 32 to 37 are stitched
by location after global placement. Timing is at SS (0.63 V, 100 C) with
ideal clocks, 5% derates, 35 ps setup uncertainty and wires estimated from
the placement.

The current result, on the slice views of the slice's recommended outline
(41.094 x 161.19 um) and a top netlist of 16,760 cells, meets the clock
with +152.5 ps at 7_dplace, the S-cycle loop with +208.1 ps, and routes
globally with no overflow. These figures move with the RTL and the slice
views, which changed several times during these runs.

2 Outline
=========

The die follows from the slice outline that the abstract gives, so the
floorplan script reads the slice's size and builds every other measure
around it. The steps are listed below for the current slice.

==========================================================  ================
step                                                        value, um
==========================================================  ================
slice outline, from the abstract                            41.094 x 161.19
west margin, 2.0 rounded up to the M3 and M5 step of 0.144  2.016
slice pitch, 41.094 + 5.0 rounded up to 0.144               46.224
plain channel (six of them)                                 5.130
pitch across the monitor channel, 41.094 + 30.0 rounded up  71.136
monitor channel                                             30.042
east end of ``u_slice_7``                                   391.590
die width, with a 2.0 margin, rounded up to the 0.054 site  393.606
south strip, 4.0 rounded up to 15 rows of 0.27              4.05
north strip, 30.0 and the rounding of the die to rows       30.24
die height, 4.05 + 161.19 + 30.0 rounded up to rows         195.48
core, inset on every side                                   0.54
==========================================================  ================

On the plan's slice of 46 x 186 um the same script gives a die of
432.81 x 220.05 um. The plan's 214 um came from a north strip of 24 um,
which section 5.2 replaces with 30 um.

The keep-out of 25 x 40 um lies at (138.079, 64.645) to (163.079,
104.645), centred in the monitor channel and at the slices' mid-height,
so that it stays out of the north strip (design review finding R21). It
is a placement blockage and a
routing obstruction on M1 to M5, and the rows are cut around it. Rows stop
0.5 um beside and 0.54 um above and below each slice, which leaves room to
reach the slice pins. Each row piece has a tap and no end cap, since end
caps on every piece came to 12,964 cells in a first try. The early sign-off
run passed the tap rule on every row.

Data pins (``res_data``, ``opd_data``) sit on the south edge straight under
the slice pin that each one reaches, on that pin's layer, and the slice
chains' scan pins sit likewise on the north edge. The group, stall, clock,
reset and scan enable pins are held within 100 um of the die centre on the
north edge and the top's chains within 130 um. ``opd_valid`` sits under
channel 3-4, the plain channel nearest the centre, and the AXI4-Lite pins on
the west edge beside the north strip.

3 Power grid
============

The grid is listed below. Straps below M7 exist only over rows, because
the slices block M1 to M6, and stop at the same halo as the rows. They
give the top's own cells in the strips and channels the supply that
design review finding R15 asked for.

=====  =============  ==========  ==========================================
layer  width, um      pitch, um   role
=====  =============  ==========  ==========================================
M1,M2  0.018          rows        rails of the top's own cells
M5     0.12           2.7         straps in the strips and channels
M6     0.288          5.4         straps in the strips and channels
M7     0.544          5.4         over the whole die, down to the slices' M6
M8     1.6            6.4         mesh
M9     1.6            6.4         mesh and the top's supply pins
=====  =============  ==========  ==========================================

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114
um, and M8 and M9 get the extraction rules' resistance for the grid
analysis. In the north strip the M6 straps take about 14% of the M6 tracks
that the select trunk shares.

The bumps stand on a 25 um lattice centred on the die, VDD and VSS
alternating, so that each rail's bumps are 50 um apart and staggered. The
die of 393.6 x 195.5 um held 16 x 8 sites (64 of each rail), and each
16 um pad fed every M9 strap of its net that it covers at three points,
468 points for VDD and 492 for VSS. The frozen die of 418.01 x 207.63 um
holds 17 x 8 sites, with 492 points for VDD and 528 for VSS in the
committed copy. 4_pdn writes them as ``power.sources`` and stops when they
differ from the committed copy ``flow/irf_top/bumps.toml``, which the
sign-off configuration takes by adding it to its ``include`` list
(``signoff validate`` accepts this). The copy is committed, not taken from
the build, because a missing include stops every sign-off run.

A grid analysis at placement, with 20 mW for each slice and the top's cells
at a toggle rate of 0.3, is listed below. Its figures are estimates,
because the slices' power is assumed and the top's activity is not the
power virus's.

==================================  =========  =========  ==============
case                                VDD drop   VSS drop   worst place
==================================  =========  =========  ==============
run 1, M5 straps at 5.4 um          1.88%      2.01%      top of channel 1-2
run 1, M5 straps at 2.7 um          1.22%      1.32%      same
run 8, M5 straps at 5.4 um          0.69%      0.68%      north strip rails
run 8, M5 straps at 2.7 um          0.39%      0.41%      north strip rails
run 9, M5 straps at 2.7 um          0.39%      0.40%      north strip rails
==================================  =========  =========  ==============

The slices' supply pins saw 0.20 to 0.21% in every case, so the mesh is
not the limit. The drop sits in the M1 rails between M5 straps, which is
why the M5 pitch was halved. The top's share is 1.4%.

4 Runs
======

Each run went through 2_floorplan to 7_dplace. The figures are taken at
7_dplace. Slack is in ps at SS for the clock ``clk``, utilization counts
cells and taps over the rows of each region, and the overflow is the
number of gcell edges over capacity in a scratch global route on M2 to M7.
Runs 1 to 6 used a provisional abstract of 46 x 186 um with the slice's
pins, made before the slice views existed.

===  ===========  ======  =====  ====  =====  ==================  ========
run  netlist      north   WNS    TNS   hold   util. N / S / chan  overflow
===  ===========  ======  =====  ====  =====  ==================  ========
1    30,123       24 um   +13    0     +17.4  26.7 / 12.7 / 18.2  121
2    30,123       24 um   +13    0     +25.3  26.4 / 12.7 / 18.3  539
3    30,123       24 um   +13    0     +9.7   40.0 / 12.7 / 4.1   528
4    30,123       24 um   +13    0     -3.5   38.6 / 12.7 / 6.7   3,320
5    30,123       36 um   +13    0     -0.2   26.1 / 12.7 / 4.5   0
6    30,123       30 um   +13    0     +24.6  32.2 / 12.7 / 3.2   0
7    20,920       30 um   +123   0     +23.0  32.6 / 13.0 / 4.6   0
8    20,920       30 um   +117   0     +25.3  32.3 / 13.0 / 4.5   0
9    16,649       30 um   +182   0     +14.7  28.1 / 13.1 / 3.9   0
10   16,760       30 um   +152   0     +25.2  27.3 / 13.0 / 4.0   0
11   21,264       30 um   +100   0     +10.4  32.8 / 12.3 / 5.7   not run
===  ===========  ======  =====  ====  =====  ==================  ========

In runs 1 to 6 the worst clk path ends at the provisional view's own
``res_data`` setup, so their WNS says nothing of the top. Run 1 left M6
open over the slices in the provisional abstract, so its overflow
undercounts. Run 2 blocked M1 to M6 as the slice's abstract does.
Run 3 held the channels to a low density in global placement. Run 4 lowered the
placement density to 0.42 and was dropped. Runs 5 and 6 raised the north
strip. Run 7 is the first on the slice views, run 8 keeps the netlist's
logic in setup repair, run 9 follows a new netlist, and run 10, on newer
slice views, was the result at 64 entries. Run 11 is the first at 80
entries, with the top's six ``clk`` chains and the views of the routed
slice (43.09 x 172.26 um core), in a die of 418.01 x 207.63 um. It meets
the clock with +100.5 ps at 7_dplace. The chains hold 492 or 493 flops
(54 on ``axi_clk``), all shorter than the slice's 537, and the floorplan
check passes all 16 targets. The worst hold slack is with ideal
clocks and means little before the tree. Runs 7 to 10 placed the 2,048
data port buffers in the south strip. SLVT cells were 3.6% in run 9 (989
of 27,230 cells, taps aside) and 1.2% in run 10.

5 Causes and fixes
==================

5.1 Logic in the monitor channel
--------------------------------

In run 2 global placement filled the monitor channel above the keep-out
and parts of channels 1-2 and 3-4 with S-stage logic, because they are the
free rows nearest the centre. A channel can only be left through its ends,
since the slices block M2 to M6, and 539 gcell edges overflowed, nearly
all on the west edge of the monitor channel between y = 135 and 212 um.
Global placement now holds each channel to a density of 20%, and the limit
is removed afterwards because the channel taps would break it. Channel use
fell from 18.3% to 4.1%.

5.2 North strip height
----------------------

With the logic kept in the north strip, run 3 still overflowed on M2, M4
and M6 at 528 edges. The strip's cells were at 40%, and the demand was
horizontal, because the S stage lies along the strip and every cut across
it carries the select trunk and the logic's own nets. A lower placement
density (run 4) spread the logic wider, lengthened the wires by 23% and
overflowed at 3,320 edges. A taller strip gives more horizontal tracks
and a shorter, denser S stage. The comparison is listed below.

======================  =============  ===========  ========  =============
netlist and abstract    north strip    util. north  overflow  wire, mm
======================  =============  ===========  ========  =============
30,123, provisional     24 um          40.0%        528       718
30,123, provisional     30 um          32.2%        0         621
30,123, provisional     36 um          26.1%        0         625
20,920, slice views     24 um          40.8%        300       608
20,920, slice views     30 um          32.6%        0         492
16,649, slice views     24 um          35.1%        455       569
16,649, slice views     30 um          28.1%        0         437
======================  =============  ===========  ========  =============

The strip is 30 um. At 36 um the router's estimate of tight spots was lower
still, which is the fallback if detailed routing or the tree crowds the
strip.

5.3 Setup repair
----------------

Without setup repair after legalization the slack was -92.3 ps (TNS -112.5
ps) on the S-cycle loop in run 8. Repair by sizing, threshold swaps and
buffering brought it to +116.7 ps. The first repair also rebuilt 17 cones
of logic, which makes equivalence slower to prove, so it now runs with the
pins and logic kept, at no loss of slack.

6 Stall loop
============

The S-cycle loop runs from the ready lookup registers through the 20
ready selects, the wait OR and a stall copy to the table, issue and
pipeline enables. 7_dplace writes its ten worst paths to
``build/irf_top/reports/7_dplace_stall_loop.txt``. In run 9 the worst is
listed below, with the lines cut to the main steps.

.. code-block:: text

   Startpoint: u_issue.issue_src_ready[44]$_DFF_P_
   Endpoint: u_scoreboard.producer[169]$_SDFFE_PP1P_
       78.7 ^ u_issue.issue_src_ready[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      254.7 ^ rebuffer9206/Y (BUFx2_ASAP7_75t_R)        number decode, 10 loads
      424.1 v _16690_/Y (INVx3_ASAP7_75t_SL)           ready select done
      551.6 v _24744_/Y (OR3x2_ASAP7_75t_SL)           wait OR of 20
      648.2 v rebuffer9618/Y (BUFx3_ASAP7_75t_SL)      stall copy, 8 loads
      852.1 v u_scoreboard.producer[169]$_SDFFE_PP1P_/D
     1184.3   data required time
      332.1   slack (MET)

The same loop was the worst clk path of run 8 before repair, from
``u_scoreboard.ready[41]`` to ``u_bypass_ctrl.deliver_d0[4]`` at -92.3 ps,
and +197.3 ps after it. The paths that end at ``chk_en`` and ``byp_sel``
through the select encode were next (+123 ps in run 7). In run 9 the worst
clk paths are the ``res_data`` inputs to the slices at +181.7 ps, and in
run 10 ``scan_en`` to the slices at +152.5 ps, with the loop at +208.1 ps.
The clock tree will take skew from these figures, and the slices' own
insertion delay comes in with the tree.

7 Flow checks
=============

Global placement stops on a constraint that matches nothing, on any
warning of ``check_setup``, on a slice that is not fixed in orientation N
inside the core and apart from the others, and on a supply pin off its
net or a grid that is not whole. The first three were tried once each by
a broken input, as listed below.

==============================================  ==============================================
broken input                                    result
==============================================  ==============================================
``set_false_path`` from a port that is absent   2_floorplan and 5_gplace stop
output delays of ``opd_*`` removed              5_gplace stops on 1,292 unconstrained endpoints
``u_slice_3`` mirrored, ``u_slice_5`` moved     5_gplace stops on 4 slice faults
==============================================  ==============================================

The supply check was not tried with a broken input, because the global
connection in 5_gplace joins every cell that the kit's pin names match.

8 Not checked
=============

The early sign-off run on the placed DEF of runs 9 and 10 passed the
checks placement (taps), exceptions and constrained, and failed the
``sdc`` check on entries that
the configuration lacks: ``[[timing.port]]`` limits for the scan ports and
for the shift mode, and the ports' driver and load. These are not faults of
the placed design.

Detailed routing, the clock tree, timing at FF and in shift mode, and the
grid analysis at the power virus's power were not run. The slice views are
not frozen, and the die, pins and bump sources follow the abstract when the
flow is run again.
