.. ---------------------------------------------------------------------
.. irf_slice_place.rst: slice placement runs and outline
.. ---------------------------------------------------------------------

=========================
Slice placement runs
=========================

1 Design
========

The byte slice ``irf_slice`` is placed from the synthesized netlist at 64
entries (18,284 cells, 1,972 registers, 64 clock gates, 2,679.0 um2, RVT
and LVT only) through the stages 2_floorplan to 7_dplace, with the
functional constraints read with ``scan_en`` free. Every flop is swapped to
a scan flop after the floorplan and the four chains are stitched by
location after global placement. Timing is at SS (0.63 V, 100 C) with ideal
clocks, 5% derates, 35 ps setup uncertainty and wires estimated from the
placement.

The outline recommended for freezing is a core of 741 sites by 593 rows,
40.01 x 160.11 um (1:4.00), in a die of 41.09 x 161.19 um. It holds the
placed slice at 49.4% and is expected to reach 50.0 to 50.5% once the
clock tree and hold repair are in.

2 Outline
=========

The plan's outline of 46 x 186 um came from an estimate of 4,300 um2 after
scan, clock gates and repair. The measured area is about 26% lower,
because synthesis gave 2,679 um2 where the trial model gave 3,375 um2, and
placement repair added 10% where the estimate allowed up to 24%. The steps
from the netlist to the core are listed below, as measured on the final
run.

==========================================================  ==========
step                                                        area, um2
==========================================================  ==========
synthesized cells                                           2,679.0
scan flops in place of plain flops (1,972 x 0.073)          +143.7
buffering and sizing in global placement                    +251.3
port buffers, repair and detailed placement                 +39.6
placed cells                                                3,113.6
taps and row-end cells                                      51.9
placed cells and taps                                       3,165.5
clock tree and hold buffers, estimated                      +35 to +70
expected before routing                                     3,200 to 3,235
core chosen, 741 x 0.054 um by 593 x 0.27 um                6,406.6
==========================================================  ==========

The clock tree is estimated at about 80 buffers for 1,972 sinks behind 64
gates. Hold repair is bounded by one buffer on each of the 396 north-edge
inputs and 96 ``res_data`` inputs, which have a zero minimum delay and
reach a register directly, and the scan links add some more. The core was
sized for 3,205 um2 at 50% and kept after the last run, since the band
above brackets 50%. If the routed slice lands more than a point away, the
rows are changed and the pins follow by script.

The north edge carries 406 pins over 40 um, 224 on M3 and 182 on M5, with
no M5 pin within 0.15 um of an M5 strap pair. The closest pins on one
layer are two M3 tracks apart.

3 Runs
======

Each run went through 2_floorplan to 7_dplace. The figures below are taken
at 7_dplace. Slack is in ps at SS, utilization counts cells and taps over
the core, and the last column comes from a scratch global route with layer
adjustment 0.3 (the larger use of M3 and M5, and their overflowing tracks).

===  ===============  ====  =====  ===  =====  ======  ==========  ===============
run  core, um         seed  WNS    TNS  hold   util.   cells, um2  M3/M5, overflow
===  ===============  ====  =====  ===  =====  ======  ==========  ===============
1    46.01 x 186.03   1     +167   0    +18.6  37.4%   3,133.8     69%, 7,914
2    40.82 x 163.08   1     +136   0    +20.2  47.2%   3,091.5     73%, 2,381
3    40.01 x 160.11   2     +160   0    +22.6  48.9%   3,083.3     68%, 528
4    40.01 x 160.11   1     +132   0    +20.2  49.6%   3,125.3     75%, 2,620
5    40.01 x 160.11   2     +160   0    +22.6  48.9%   3,083.3     68%, 528
6    40.01 x 160.11   4     +160   0    +19.4  49.4%   3,113.6     69%, 650
===  ===============  ====  =====  ===  =====  ======  ==========  ===============

Run 1 used the plan's outline and measured the area above. Run 2 resized
the core to the measured area and found the congestion of section 4. Runs
3 and 4 picked the seed by a routability estimate of the legalized draws,
which was unstable (run 4 kept the poor draw on a tie). Run 5 picks it by
wire length. Run 6 also holds the north input registers under their pins
and was the result at 64 entries.

Run 7 is the first at 80 entries, the count chosen from the synthesis
record. The core was scaled with the synthesized area (3,097.6 um2 against
2,679.0 um2, 1.156 times) to 798 sites by 638 rows, 43.09 x 172.26 um
(1:4.00). It placed 25,278 cells in 3,605.4 um2 plus 65.2 um2 of taps, at
49.4% utilization, with the worst setup slack +133.7 ps (``par_err``
outputs), +170.1 ps on the same-cycle path from ``res_data`` and +210.7 ps
between registers. The north edge carries 438 pins at 7-bit register
numbers. This is the outline frozen for the top's floorplan.

The stages of run 6 take 0.5 s (2_floorplan), 0.3 s (3_scan), 0.3 s
(4_pdn), 43 s (5_gplace, five placements), 0.3 s (6_stitch), 5.4 s
(7_dplace) and 19 s (8_views) with 4 threads, and the flow repeats bit for
bit.

4 Placement and congestion
==========================

The global route of run 2 overflowed on M3 and M5 in two bands across the
whole width, above and below the array, while M2, M4 and M6 stayed at 35 to
48%. The congested nets were the storage flops' outputs, each buffered to
its 20 read-port leaves over 40 to 60 um of height. In that draw the array
sat in the middle and the read trees above it, near their address
registers, so their data crossed the array on the way south.

The same netlist placed with other seeds fell into two arrangements. The
draws are listed below (run 2 outline, no other change).

=======================================  ===========  ================
change                                   M3/M5 use    overflow, tracks
=======================================  ===========  ================
seed 1 (run 2)                           73%          2,381
seed 2                                   65%          73
seed 3                                   67%          497
seed 4                                   73%          2,360
seed 5                                   67%          540
seed 6                                   65%          75
density 0.50 in place of 0.60            86%          11,600
timing-driven placement off              89%          15,366
registers seeded in bands, incremental   88%          14,073
entries held in the north 40%, seed 1    68%          909
same, seed 2                             68%          636
same, seed 3                             100%         49,999
entries and read registers held          87 to 101%   35,000 to 63,000
=======================================  ===========  ================

The good draws put the array at the north edge, next to the read and write
address pins, the read data registers below it and the bypass in the south
40%. Holding the entries or the read data registers in bands (placed and
locked, then freed) did not give that arrangement reliably and produced
the worst draws. Regions could not be used, because global placement
closes a region's area to all cells outside it (GPL-0301 with 95% of the
core in two regions). The stage 5_gplace therefore places four seeds and
keeps the draw with the shortest wire, which separates the two
arrangements by 5 to 10%.

Left free, the T-stage registers of the north inputs also moved next to
their loads, the select registers to a mean height of 39 um, 120 um below
their pins. The budget of the select broadcast assumes that it ends at a
register on the north edge, so run 6 holds the 376 registers loaded
straight from a north port under their pins during global placement. They
end within 7 um of the edge. That cost 0.5% of cell area and 66 ps on the
read port path, and left the global route as it was.

The final layout has the storage array in the north half below the input
registers, the read data registers in the middle and the result stages,
selects and operand registers in the south 40%. A scratch detailed route
of it, without clock tree, ended with no violations and 233,000 um of
wire. The poor draw of seed 1 on the same outline also routed clean, with
6% more wire, so the seed choice buys wire length and margin for the clock
tree, not routability itself.

5 Worst paths
=============

Setup is met at every class of path at SS. The worst slack by class is
listed below.

=========================  ==========  =========
class                      setup, ps   hold, ps
=========================  ==========  =========
``par_err`` outputs        +160.1      +113.0
``res_data`` to registers  +166.4      +82.3
registers to registers     +284.6      +57.1
``opd_data`` outputs       +442.8      +110.0
north inputs to registers  +655.2      +21.5
=========================  ==========  =========

The ``par_err`` outputs have an 850 ps output delay, so a register, an
inverter and the port buffer (205 ps) leave 160 ps. The same-cycle bypass
takes 407 ps from the port to the operand register, through the port
buffer, one fan-out buffer, the 12:1 select (AO332 and OR4) and the final
2:1 select (AO32), which synthesis kept apart::

     600.0  600.0 v input external delay
      69.4  680.0 v input3723/Y (BUFx2_ASAP7_75t_R)
      77.0  757.0 v rebuffer33/Y (BUFx3_ASAP7_75t_R)
      82.8  839.9 v _21921_/Y (AO332x1_ASAP7_75t_R)
      76.9  916.8 v _21924_/Y (OR4x1_ASAP7_75t_R)
      86.9 1003.7 v _21925_/Y (AO32x1_ASAP7_75t_R)
                    166.4   slack (MET)

The longest register path is a read port, from the address register on
the north edge through two buffered select stages and the 64:1 tree to the
read data register (891 ps). No RTL change is needed for timing. No SLVT
cell is used, and hold is only meaningful once the clock tree exists.

6 Checks
========

The checks at the end of 5_gplace were tried on a damaged copy with a
constraint on a missing pin, the output delays of ``par_err`` removed and
one flop's VDD pin disconnected. The stage reported all three and exited
with an error. The slice has no macro, so the macro check was not
exercised.

The four chains were traced in the 7_dplace database from ``scan_in[i]``
to ``scan_out[i]`` through the port and repair buffers. Each holds 493
flops, all 1,972 scan flops are in a chain, and the links from flop to
flop add up to 4,200 um. In shift each flop's QN is the inverse of its SI,
so a chain of odd length delivers its input inverted.

The early sign-off run on ``build/irf_slice/7_dplace.def`` passed lock,
placement (taps), exceptions and constrained. It failed sdc, in both
modes, because the limits give no ``[[timing.port]]`` entry for the input
and output budgets, drivers and loads that the constraints set.

The abstract and the SS, TT and FF timing views were written from the
placed slice with ideal clocks. They carry no clock insertion delay and
stand in for the routed views until those exist.

7 Not checked
=============

Routing was only probed in scratch sessions, without clock tree or hold
buffers, and the grid was checked for connection but not for drop. Hold,
the shift mode, the fast corner and parasitics from extraction were not
looked at in this stage.
