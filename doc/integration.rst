.. ---------------------------------------------------------------------
.. integration.rst: integration notes for the chip team
.. ---------------------------------------------------------------------

===============================
Fiora-IRF integration notes
===============================

1 Block
=======

Fiora-IRF is delivered as one hard block, ``irf_top``, in ASAP7 at the SS
corner (0.63 V, 100 C), for two speed grades: 800 MHz and 900 MHz. One
routed layout of each level serves both grades. It was closed at 900 MHz
and is signed off against each grade. Eight hardened byte slices
(``irf_slice``) sit in a row along the south edge of the top, and its own
control logic fills a north strip above them. ``ENTRIES`` is 80, so
register numbers are 7 bits wide. The ports are given in the Fiora-IRF
interface, section 3, the budgets of both grades in section 3.2 below,
and the floorplan in the Fiora-IRF specification, section 8.

These notes describe release 1.5. Its top is the routed top of release
1.4 changed by the AXI ready ECO, which drives the AXI slave's write
readies from registers (the Fiora-IRF specification, section 16). The
top of release 1.4 is that of releases 1.2 and 1.3, the release 1.1 top
changed by the error log ECO (section 14 there). Its eight slices are the
recovered slice, a second layout of the slice netlist with less power
(section 15 there), laid out again in release 1.5 under the power virus.
The recovered slice keeps the slice's pins, outline, grid and scan
ports, and its abstract equals that of the earlier slice byte for byte,
so the top's routes to the slice pins are unchanged. Power and IR drop
are measured on the power virus, and the top's IR check is fed by the
bumps of section 8.1. In the sign-off of release 1.5 all four runs,
slice and top at 800 and 900 MHz, gave SIGNOFF PASS, and flat timing of
the two levels passes at both grades. Leaving aside the slices, taps,
decap and filler, the top holds 37,148 cells with 4,668.6 um2 of area.
Its utilization with the slices is 76.8%, and its layout has no DRC
marker in the judged rules and no router violation (top sign-off).

Some items stay open. Three control mutants of the top survive its
testbench, and the top holds about twice the cells that the
specification estimated. DRC, LVS, IR drop and the corners are checked in
part, and sign-off does not check the skew between the clock pins or the
switching of ``scan_en``. Section 10 lists these items. Each figure below
names the run that gave it, and section 11 lists the runs.

2 Outline
=========

2.1 Die
-------

The outline of the top is frozen. Its measures are listed below.

=============================  ==========================  ==============
item                           value                       run
=============================  ==========================  ==============
die                            418.014 x 207.630 um        top sign-off
core, inset 0.54 um each side  416.934 x 206.550 um        top sign-off
slice outline                  44.172 x 173.340 um         slice sign-off
south strip, below the slices  4.050 um                    top layout
north strip, above the slices  30.240 um                   top layout
plain channels, six            5.076 um                    top layout
monitor channel                30.132 um                   top layout
=============================  ==========================  ==============

The slices are placed in orientation N, each with its origin 4.050 um
above the south edge. Their west edges are listed below (top layout).

==========  ===========  ==========  ===========
instance    west edge    instance    west edge
==========  ===========  ==========  ===========
u_slice_0   2.016 um     u_slice_4   224.064 um
u_slice_1   51.264 um    u_slice_5   273.312 um
u_slice_2   100.512 um   u_slice_6   322.560 um
u_slice_3   174.816 um   u_slice_7   371.808 um
==========  ===========  ==========  ===========

The monitor channel lies between ``u_slice_2`` and ``u_slice_3``. All
other channels are plain.

2.2 Derivation
--------------

The die follows from the slice outline. Slice origins step on 0.144 um,
the common pitch of M3 and M5, so that the slice pins stay on the tracks
of the top. The width is rounded up to the 0.054 um site and the height
to the 0.27 um row. The steps are listed below.

================================================================  =========
step                                                              value, um
================================================================  =========
west margin, 2.0 rounded up to 0.144                              2.016
slice pitch, 44.172 + 5.0 rounded up to 0.144                     49.248
pitch across the monitor channel, 44.172 + 30.0 rounded up        74.304
east edge of ``u_slice_7``, 2.016 + 6 x 49.248 + 74.304 + 44.172  415.980
die width, 415.980 + 2.0 rounded up to 0.054                      418.014
south strip, 4.0 rounded up to 0.27                               4.050
die height, 4.050 + 173.340 + 30.0 rounded up to 0.27             207.630
================================================================  =========

This outline replaces the plan's estimate of about 432 x 214 um, which
rested on a slice of 46 x 186 um and a north strip of 24 um.

2.3 Layers
----------

The top routes its signals on M2 to M7 and its supply grid on M1 to M9.
The slices use M1 to M6 and have their supply pins on M6. No signal net of the top lies above M7
and no supply net above M9 (top sign-off), and no net of the slice lies
above M6 (slice sign-off).

3 Pins
======

3.1 Places
----------

The block has 2,519 signal pins on three edges and its supply pins on M9
over the whole face. The pins are listed below with the span that each
group takes along its edge, measured from the south-west corner of the
die to the pin centres (top layout). The hand-off LEF gives the place of
each pin.

===============================  =====  =====  ======  ==============
ports                            count  edge   layers  span, um
===============================  =====  =====  ======  ==============
``res_data``                     768    south  M3, M5  2.6 to 415.4
``opd_data``                     1,280  south  M3, M5  3.9 to 412.7
``opd_valid``                    12     south  M3, M5  219.5 to 220.9
``grp_*`` and ``grp_stall``      270    north  M3, M5  109.1 to 208.3
``clk``                          1      north  M3      138.0
``rst_n``                        1      north  M3      109.0
``scan_en``                      1      north  M3      196.6
``scan_in``, ``scan_out`` 0-31   64     north  M3      5.2 to 412.9
``scan_in`` 32-38                7      north  M3, M5  338.7 to 339.0
``scan_out`` 32-38               7      north  M3, M5  79.0 to 79.3
``axi_clk``                      1      west   M4      180.6
``axi_rst_n``                    1      west   M6      181.9
``s_axi_*``                      106    west   M4, M6  177.4 to 206.6
===============================  =====  =====  ======  ==============

Each ``res_data`` and ``opd_data`` pin lies straight under the slice pin
that it reaches, on that pin's layer. Each scan pin of chains 0 to 31
lies straight above the scan pin of its slice. ``opd_valid`` sits under
channel 3-4, the plain channel nearest the centre of the die.

VDD and VSS are 65 vertical M9 straps each, 1.6 um wide, every 6.4 um
for each rail. The VDD straps are centred at 5.34 + 6.4k um and the VSS
straps at 2.14 + 6.4k um (k = 0 to 64), and both run from 0.53 to
207.10 um (top layout).

3.2 Budgets
-----------

Each port budget of the top is a fixed share of the period of its clock,
so the units outside see the same split at both grades. The budgets are
listed below. They count from the mean clock arrival at the registers of
the block (section 5.2).

=================  =======  ======================  ==========  ==========
ports              dir      share                   800 MHz     900 MHz
=================  =======  ======================  ==========  ==========
``res_data``       in       44.8% of ``clk``        560.0 ps    497.7 ps
``opd_*``          out      40.0% of ``clk``        500.0 ps    444.4 ps
``grp_*``          in       50.0% of ``clk``        625.0 ps    555.5 ps
``grp_stall``      out      55.2% of ``clk``        690.0 ps    613.3 ps
``s_axi_*``        in, out  40.0% of ``axi_clk``    1,000.0 ps  888.8 ps
=================  =======  ======================  ==========  ==========

The scan ports keep the fixed budgets of section 7.2 at both grades. The
constraints of the project write every delay as share times period, not
as a rounded number.

The budgets at the slice pins, which the slice's own hand-off files
carry, are listed below, with ``P`` the ``clk`` period. The north
control ports are ``rd_addr``, ``byp_sel``, ``chk_en``, ``wr_addr``,
``wr_en`` and ``par_inj``. Their budget and that of ``par_err`` bound
only the slice's side of a path from register to register through both
levels. The top sign-off and the flat run time these paths from end to
end.

=================  ===  =================  ==========  ==========
ports              dir  rule               800 MHz     900 MHz
=================  ===  =================  ==========  ==========
``res_data``       in   0.448 x P + 40 ps  600.0 ps    537.7 ps
``opd_data``       out  0.400 x P + 45 ps  545.0 ps    489.4 ps
north control      in   set per grade      480 ps      480 ps
``par_err``        out  set per grade      850 ps      780 ps
=================  ===  =================  ==========  ==========

4 Monitor keep-out
==================

The process monitor and thermal sensor of the core are placed in a
25 x 40 um keep-out in the monitor channel. Its place is listed below
(top layout).

==========================  ============================================
item                        value
==========================  ============================================
corners                     (147.250, 70.720) and (172.250, 110.720) um
space to each slice         2.566 um
centre height               90.720 um, the mid-height of the slices
blocked                     placement, and routing on M1 to M5
over it                     supply straps of the top on M6 to M9, and
                            wires of ten signal nets on M7, one of which
                            also has a wire on M6
==========================  ============================================

The rows of the top are cut around the keep-out, and cells of the top
are placed in the channel above and below it. The keep-out stays out of
the north strip, where the select trunk runs (the specification, section
8). The worst static drops of the top lie in that strip (section 8.3),
about 68 um north of the keep-out. The block reserves no route into the
keep-out, so the wiring and supply of the monitor must be planned with
the block. The abstract of the top is written to leave the keep-out open
on the implant layers and on M1 to M5, and it obstructs M6 to M9 over the
whole die.

5 Clocks
========

5.1 Modes
---------

``clk`` and ``axi_clk`` enter at their own pins. The periods of each
grade are listed below.

==========================  ===========  ===========
clock                       800 MHz      900 MHz
==========================  ===========  ===========
``clk``                     1.25 ns      1.111 ns
``axi_clk``                 2.5 ns       2.222 ns
tester clock, shift mode    10 ns        10 ns
==========================  ===========  ===========

The waveforms in each mode are listed below, with ``T`` the ``clk``
period of the grade.

======  ===================  ====================================  ===========
mode    ``clk``              ``axi_clk``                           ``scan_en``
======  ===================  ====================================  ===========
func    period ``T``         period 2 ``T``, rising with every     low
                             other rising edge of ``clk``, high
                             for the first ``T``
shift   10 ns tester clock   the same tester clock, edges aligned  high
======  ===================  ====================================  ===========

The clock controller of the chip divides ``clk`` by two for ``axi_clk``
in functional mode and must bypass the divider in shift mode. With the
divider running, the ``axi_clk`` chain would move one place for every
two shift pulses (the design review, finding R9). At both grades both
clocks carry a setup uncertainty of 35 ps and a hold uncertainty of
10 ps, with 5% of derate on cells and wires. The constraints of the
project take the grade from ``CLK_PERIOD_PS`` (1250, the default, or
1111) and stop on any other value. The plain SDC of the hand-off set
carries the grade in its name instead (section 9).

5.2 Insertion delay
-------------------

The port budgets count from the mean arrival of their clock at the
registers of the block, not from its clock pins. The chip must therefore
balance its clock tree to the mean arrivals below, measured from each
pin (top sign-off). They do not depend on the grade.

===========  ========  ========  ========
clock        SS        TT        FF
===========  ========  ========  ========
``clk``      470.2 ps  351.3 ps  283.7 ps
``axi_clk``  497.4 ps  364.3 ps  290.7 ps
===========  ========  ========  ========

These are the arrivals of the top of release 1.5. The AXI ready ECO
hung 29 flops on the ``axi_clk`` tree, which moved its mean by 5.6 ps at
SS (491.8, 360.2 and 287.5 ps before), and left the ``clk`` tree as
it was.

Every port has a minimum input and output delay of 0 ps against the same
mean arrival. The port registers lie within 20.0 ps of their clock's
mean at SS, against a limit of 5% of each period at each grade (top
sign-off). A
chain of 14 SLVT cells (10 BUFx2 and 4 HB4xp67) at the ``axi_clk`` root
matches the two trees inside the block (top layout).

5.3 Balance at the pins
-----------------------

The block times the crossings between ``clk`` and ``axi_clk`` as
synchronous, with both pins ideal and aligned. Any skew between the two
pins comes off the crossing margins. The margins in ``func`` over all
paths between the two clocks are listed below (flat run). Hold does not
depend on the grade.

======================  ===========  ===========  ==========
crossing                setup at SS  setup at SS  hold at FF
                        800 MHz      900 MHz
======================  ===========  ===========  ==========
``clk`` to ``axi_clk``  +486.4 ps    +347.4 ps    +25.5 ps
``axi_clk`` to ``clk``  +352.9 ps    +213.9 ps    +45.6 ps
======================  ===========  ===========  ==========

The hold margins bind. The chip must deliver each rising edge of
``axi_clk`` at its pin less than 25 ps after and less than 45 ps before
the rising edge of ``clk`` that it is aligned with, at both grades.

5.4 Slices inside the top
-------------------------

The chip sees only the ``clk`` pin of the top. The clock tree of the top
reaches the ``clk`` pin of each slice earlier than its own registers, by
the insertion delay of the slice. The flat timing script holds each of
the 5,472 port registers of the slices (684 a slice) near the mean
arrival at the ``clk`` registers of the top, within a window of 5% of the
``clk`` period. The window is 62.5 ps at 800 MHz and 55.55 ps at
900 MHz. The arrivals do not depend on the grade, and are listed below
(flat run).

======  ========  ===================  ====================  ===========
corner  top mean  slice port           farthest              spread of
                  registers                                  both levels
======  ========  ===================  ====================  ===========
SS      471.7 ps  439.1 to 474.3 ps    -32.6 ps, u_slice_5   57.1 ps
FF      282.4 ps  261.7 to 293.5 ps    -20.7 ps, u_slice_5   31.8 ps
======  ========  ===================  ====================  ===========

These are the arrivals with the recovered slice as release 1.5 lays it
out. With the slice of releases 1.1 to 1.3 the farthest port register
lay 40.9 ps early at SS. The recovered slice's tree holds its port
registers within -9.7 to +1.4 ps of that slice's at SS and FF
(``make port-latency-recovered``).

No port register lies outside the window of either grade.

5.5 Timing results
------------------

The worst slacks of each run are listed below. The shift mode runs on the
tester clock at both grades.

==============  =======  ==========  ==========  ===================
run             grade    setup, SS   hold, FF    setup, shift, SS
==============  =======  ==========  ==========  ===================
slice sign-off  800 MHz  +134.2 ps   +12.6 ps    +7,242.5 ps
slice sign-off  900 MHz  +63.8 ps    +12.6 ps    +7,242.5 ps
top sign-off    800 MHz  +121.1 ps   +9.3 ps     +7,387.6 ps
top sign-off    900 MHz  +44.4 ps    +9.3 ps     +7,387.6 ps
flat run        800 MHz  +131.1 ps   +12.0 ps    +7,304.9 ps
flat run        900 MHz  +50.5 ps    +12.0 ps    +7,304.9 ps
==============  =======  ==========  ==========  ===================

The worst path of the slice is a ``par_err`` output at 800 MHz, against
a budget of 850 ps, and a read from ``rd_addr_q`` to ``rd_data`` inside
the slice at 900 MHz. The worst path of the top runs from a ``res_data``
port into its pin of a slice, timed through the slice's view.

The least hold of the flat run, in both modes and at both grades, is
+12.0 ps on an end of the top. Hold from ``res_data`` into the stage 1
registers of the slices is +14.2 ps (+9.3 ps with the slice of releases
1.1 to 1.3), and the slice's own sign-off gives at least +27.0 ps on
those ends. The least hold on ends of the top at its own sign-off is
+9.3 ps, on the scan input of ``u_bypass_ctrl.rd_addr[9]``, as in release
1.3.

5.6 Hold margin
---------------

The top's hold ECO adds delay cells until the flow reads at least
12.0 ps of hold at FF on every end of the top, because the flow's
extraction reads more hold than sign-off's on some ends. The margin is
set from the largest gap measured on the layout before the ECO (9.8 ps,
900 MHz closure, section 4) plus an allowance. The gap on the final
layout is listed below (hold gap).

=======================================  ========================
figure                                   value
=======================================  ========================
ends under 30 ps at sign-off             3,947
largest gap, flow less sign-off          +6.6 ps, on
                                         ``u_bypass_ctrl.rd_addr[32]``
largest gap, ends under 15 ps in flow    +4.6 ps, on 150 ends
ends under 10 ps in the flow             none
worst end at sign-off                    +9.3 ps, on
                                         ``u_bypass_ctrl.rd_addr[9]``
                                         (SI), +13.9 ps in the flow
=======================================  ========================

These are the figures of the top of release 1.5 (3,928 ends under
30 ps with the slice of releases 1.1 to 1.3). The largest gap
lies 5.4 ps inside the margin (on the release 1.1 top it was +10.0 ps,
2.0 ps inside).

6 Resets
========

``rst_n`` resets the core logic, and ``axi_rst_n`` the AXI slave, the
error log and the armed injection. Both are active low, asserted
asynchronously and released through a two-flop synchronizer of their own
clock domain, which drives a registered reset of the domain. The chip
needs no synchronizer of its own, and either reset may be asserted
alone. The register file itself is never reset.

The rules at the pins are listed below (the interface, section 7).

=============  ==================  ==============================  ========================================
reset          held low at least   while low                       after release
=============  ==================  ==============================  ========================================
``rst_n``      8 ``clk`` cycles,   ``grp_stall`` high and          ``grp_stall`` falls just after the
               clocks running      ``opd_valid`` low from the      third ``clk`` edge, and a group is
                                   fall                            accepted at the fourth
``axi_rst_n``  4 ``axi_clk``       AXI readies and valids low      the readies rise just after the third
               cycles, clocks      from the fall                   ``axi_clk`` edge, and a transfer is
               running                                             accepted at the fourth
=============  ==================  ==============================  ========================================

The paths from each reset pin to its synchronizer and to the outputs
that it blocks are bounded to one cycle of its clock, which is 1,250 ps
and 2,500 ps at 800 MHz and 1,111 ps and 2,222 ps at 900 MHz. Their hold
is not timed. Both top sign-off runs meet the bounds. The least margin at SS is
on ``rst_n`` to ``grp_stall``, with +288.3 ps at 800 MHz and +226.0 ps at
900 MHz, and the clear of the ``rst_n`` synchronizer has +1,227.3 ps and
+1,088.3 ps.

Both resets must be applied after power-up, with the clocks running. If
the clocks run with a reset high before its first assertion, the
synchronizer releases after two edges while the logic behind it has never
been reset (Scan shift and reset runs, section 4). The error log and the
armed injection are cleared only by the AXI reset. Operations in flight
at a core reset are cancelled, and their writes may or may not reach the
file (the interface, section 7.1).

The reset check looks for unknown control outputs after either reset on
the RTL and on the synthesized and routed top. In the release run of
release 1.1 it found none (``make reset-xcheck``).

7 Scan
======

7.1 Chains
----------

The block has full scan in 39 chains, stitched by location after
placement. The chains are listed below (top layout and slice layout).

=================  ===========  =====  =======================
chains             clock        flops  output inverted
=================  ===========  =====  =======================
4k to 4k + 3       ``clk``      537    yes
32, 34             ``clk``      493    yes
36                 ``clk``      521    yes
33, 35, 37         ``clk``      492    no
38                 ``axi_clk``  83     yes
=================  ===========  =====  =======================

Chains 4k to 4k + 3 belong to ``u_slice_k``, chains 32 to 37 hold the
``clk`` registers of the top and chain 38 its AXI slave. Every scan flop
has only an inverting output, so a chain of odd length delivers its input
inverted. The table gives release 1.5. The ECO of release 1.2 put its
28 new flops into chain 36 (493 flops in release 1.1), and that of
release 1.5 its 29 into chain 38 (54 flops before), whose output is
therefore inverted from release 1.5 on. The chains hold 20,250 flops
(20,193 in release 1.1), and a full load takes 537 shift cycles. The four synchronizer flops are the only registers outside the
chains, so both resets must be held high during shift.

7.2 Ports and timing
--------------------

The scan ports and their timing in each mode are listed below. Delays
count from the mean clock arrival, as in section 5.2, and are the same at
both grades.

=========================  =====  =============================================
port                       mode   timing
=========================  =====  =============================================
``scan_in``, ``scan_out``  shift  inputs arrive at most 2,000 ps after the
                                  tester edge, and outputs are valid 2,000 ps
                                  before the next one
``scan_in``, ``scan_out``  func   static, with 250 ps against ``clk``
``scan_en``                shift  held high
``scan_en``                func   held low in sign-off, and 250 ps against
                                  ``clk`` in the timing of the flow
=========================  =====  =============================================

The setup slacks in shift mode are listed in section 5.5.

7.3 scan_en
-----------

``scan_en`` selects the scan input of every flop and opens every clock
gate through its test pin. Inside the top it drives a repaired buffer
tree for the flops of the top and a branch of its own to the eight
slices. The branch starts at ``scan_en_slices_buffer``, placed near the
middle of their ``scan_en`` pins, which repair extended with buffers
along the north strip (top layout). Sign-off holds ``scan_en`` constant
in each mode, so its change between shift and capture is timed only by
the flow. The flow reads the functional constraints at 900 MHz with
``scan_en`` free and meets the 250 ps budget on the top layout, where
its hold step after the ECO of release 1.5 reports +33.5 ps of setup at
SS and +12.0 ps of hold at FF over all paths.

The scan shift simulation of the routed netlists passed all 4 chains of
the recovered slice and all 39 chains of the top of release 1.5, chain
38 at 83 flops (``make axi-scan-sim-slice axi-scan-sim-top``).

8 Power
=======

8.1 Bumps
---------

VDD and VSS enter the block only on M9. Each rail has its own lattice of
bumps at 50 um pitch in x and y, centred on the die, and the VSS lattice
is offset from the VDD lattice by 25 um in both directions. The lattices
are listed below (top layout).

=============  ==============================  ==============================
item           VDD                             VSS
=============  ==============================  ==============================
pitch          50 um, 9 columns and 4 rows     50 um, 8 columns and 4 rows
bumps          36                              32
pad            16 um                           16 um
centres        x 9.007 to 409.007 um,          x 34.007 to 384.007 um,
               y 16.315 to 166.315 um          y 41.315 to 191.315 um
feed points    264, on M9                      252, on M9
=============  ==============================  ==============================

Each pad feeds every M9 strap of its rail that it covers, at three
points along the strap. These feed points are the sources of the IR
check of the top, which takes them as ideal, so the drop in the package
and the bumps lies outside the budget of the block.

8.2 Grid
--------

The supply layers of both levels are listed below (top layout and slice
layout).

=====  ======  =========  =========  ====================================
level  layer   width, um  pitch, um  use
=====  ======  =========  =========  ====================================
top    M1, M2  0.018      rows       rails of the cells of the top
top    M5      0.12       2.7        straps in the strips and channels
top    M6      0.288      5.4        straps in the strips and channels
top    M7      0.544      5.4        over the whole die, down to the M6
                                     supply pins of the slices
top    M8      1.6        6.4        mesh
top    M9      1.6        6.4        mesh and supply pins
slice  M1, M2  0.018      rows       rails
slice  M5      0.12       5.4        straps
slice  M6      0.288      5.4        straps and supply pins
=====  ======  =========  =========  ====================================

8.3 IR drop
-----------

The specification allows a static drop of 3% per rail at 1.25 times the
power-virus power. At the power of one workload run at SS this is 2.4%,
shared between the levels (the specification, section 9). The slice
check feeds its grid at the 32 M6 pin shapes of each rail, and the top
check at the bump feed points, with each slice at the power of its own
run. Each run drives the workload at the ``clk`` period of its grade, so
the 900 MHz runs draw the most. The shares and the measured drops are
listed below.

=======  =======  =======================  =====  ===============  ===============  =========================
level    grade    power, SS                share  VDD              VSS              run
=======  =======  =======================  =====  ===============  ===============  =========================
slice    800 MHz  9.33 mW                  1.0%   0.37%, 2.36 mV   0.44%, 2.78 mV   slice sign-off
slice    900 MHz  10.48 mW                 1.0%   0.42%, 2.65 mV   0.50%, 3.13 mV   slice sign-off at 900 MHz
top      800 MHz  91.1 mW, of which        1.4%   0.60%, 3.79 mV   0.48%, 3.04 mV   top sign-off
                  74.6 mW in the slices
top      900 MHz  102.3 mW, of which       1.4%   0.67%, 4.25 mV   0.54%, 3.40 mV   top sign-off at 900 MHz
                  83.8 mW in the slices
sum      800 MHz                           2.4%   0.97%            0.92%
sum      900 MHz                           2.4%   1.09%            1.04%
=======  =======  =======================  =====  ===============  ===============  =========================

These are the drops of release 1.5, on the power virus, with every
result and operand bit toggling in every cycle, and with the bumps of
section 8.1. The maps are drawn from the 900 MHz runs.

The worst drops of the top lie in the north strip, just above the slice
row, at (206.2, 178.5) um for VDD and (206.2, 178.7) um for VSS at
900 MHz (top sign-off at 900 MHz).

9 Hand-off files
================

``make handoff`` writes one set of files for each level, in
build/handoff/irf_slice/ and build/handoff/irf_top/, with a SHA256SUMS
file over both beside them. The set serves both grades. The layout,
abstract, timing models, netlist and parasitics are those of the one
layout, and the SDC and timing reports come once for each grade, with
the grade in MHz (800 or 900, GRADE below) in their names. ``make
handoff`` does not run sign-off, flat timing or the IR maps, and it fails
when an input is missing or when a report or map is older than the
level's routed database. The files, with LEVEL for the name of the level,
and the targets that make their sources are listed below.

========================================  ===========================================  ==========================
file                                      content                                      made by
========================================  ===========================================  ==========================
``LEVEL.gds``                             final layout, the slice GDS merged into the  ``make gds-slice``,
                                          top                                          ``make gds-top``
``LEVEL.lef``                             abstract with outline, pins and              ``make views-slice``,
                                          obstructions                                 ``make views-top``
``LEVEL_SS.lib``,                         timing models at SS (0.63 V, 100 C), TT      ``make views-slice``,
``LEVEL_TT.lib``,                         (0.70 V, 25 C) and FF (0.77 V, 0 C)          ``make views-top``
``LEVEL_FF.lib``
``LEVEL.v``                               routed Verilog netlist, without filler, tap  ``make views-slice``,
                                          and decap cells                              ``make views-top``
``LEVEL.spef``                            extracted parasitics, one file for every     ``make views-slice``,
                                          corner, since the kit has one set of         ``make views-top``
                                          extraction rules
``LEVEL.odb``                             routed database, the top after its hold ECO  ``make slice``,
                                                                                       ``make top``
``sdc/LEVEL_MODE_CORNER_GRADE.sdc``       plain SDC for ``func`` and ``shift`` at SS,  ``make handoff-sdc``
                                          TT and FF, at each grade
``sdc/LEVEL_MODE_CORNER_GRADE.check``     check of that SDC against the project SDC    ``make handoff-sdc``
                                          at the same grade, port by port
``timing/MODE_CORNER_GRADE_setup.rpt``,   both modes at SS and FF, from the whole      ``make signoff``
``timing/MODE_CORNER_GRADE_hold.rpt``     sign-off run of the level at each grade
``timing/flat_summary.rpt``,              the flat run at SS and FF, both grades in    ``make flat-timing``
``timing/flat_MODE_CORNER.rpt``           each file, in the set of the top alone
``ir/LEVEL_VDD.png``,                     static drop of each rail, drawn from the     ``make ir-maps``
``ir/LEVEL_VSS.png``                      900 MHz sign-off run of the level
``SHA256SUMS``                            checksum of every file of the set            ``make handoff``
========================================  ===========================================  ==========================

The set holds 105 files besides SHA256SUMS, 50 for the slice and 55 for
the top (Hand-off runs, section 7). For example, the slice's functional
SDC at SS comes as ``sdc/irf_slice_func_SS_800.sdc`` and
``sdc/irf_slice_func_SS_900.sdc``. The header of each plain SDC gives its
grade and period and lists every port budget at that grade, with its
expression where it is a share of the period. Its check fails when the
header names another grade than the one it is checked at.

Each port delay of the plain SDC is a number against its clock's source
edge, and a comment names the reference register that it counts from, so
any timer reads the file as it stands. Each number holds the clock
arrival of one corner, so each file serves its own corner and grade
alone. The output delays carry no credit for clock path pessimism,
because a capturing register of the chip shares the block's clock tree
only up to the clock pin. The slack of an output is therefore its
signed-off slack less the credit that sign-off gives between the
launching register and the reference register, which takes up to
73.8 ps from a group's setup slack, on the AXI outputs of the top at SS.
Without the credit, no port group of either level
has a negative slack at either grade, in either mode, at SS or FF. The
least margins are +33.2 ps of setup on ``par_err`` of the recovered slice
at SS at 900 MHz (+50.0 ps with the credit) and +3.7 ps of hold on the
AXI outputs of the top at FF (+36.4 ps), in release 1.5
(runs/handoff_port_slack.txt). The groups are compared with and without
the credit in Hand-off runs, section 8.

10 Open items
=============

The items that stay open or are not checked are listed below.

=======================  ===========  ==========================================  ===================
item                     state        detail                                      run
=======================  ===========  ==========================================  ===================
control mutants of the   open         17 of 20 caught on the patched top at both  top sign-off at
top                                   grades, against a bar of 70%. The           both grades
                                      survivors are a reset term of a write
                                      pipeline stage
                                      (``u_bypass_ctrl.g_write[1].pending``), a
                                      term of the issue register load
                                      (``u_issue.issue_load``) and the reset
                                      value of the log's clear edge detector
                                      (``u_error_log.clear_seen``). No stated
                                      rule tells any apart from the design, and
                                      the testbench may not reach inside it
                                      (Surviving control mutants of the top,
                                      sections 1 and 5).
cell count of the top    above plan   37,148 placed cells (36,537 in release      top sign-off
                                      1.1), slices, taps, decap and filler
                                      aside; in release 1.1, 21,258 were
                                      logic cells without buffers and ties,
                                      against 18,000 to 20,000 estimated for the
                                      top (the specification, section 4.1). In
                                      the release build most of the added cells
                                      were buffers (Top cell account, section
                                      3).
skew of the clock pins   not checked  The skew between ``clk`` and ``axi_clk``    top sign-off at
                                      at the pins lies outside the timing of the  both grades
                                      block, and is held by the rule of section
                                      5.3.
``scan_en`` switching    not checked  The change of ``scan_en`` between shift     top layout
                                      and capture is timed by the flow alone.
DRC                      partial      The deck ran on 177 of the 882 windows of   top sign-off,
                                      the top and on 36 of the 90 windows of the  slice sign-off, at
                                      slice, in each run. The 314,993 markers of  both grades
                                      the top, in 16 rules, and the 14,853 of
                                      the slice, in 10 rules, lie in rules that
                                      stock blocks break too, and are not
                                      judged. A second draw (``--seed 2``)
                                      passed at both levels of releases 1.1
                                      and 1.4 (Sign-off runs, sections 4
                                      and 13), and was not run on release
                                      1.5.
LVS                      partial      Sign-off's ``lvs`` check traces the GDS's   top sign-off,
                                      metal and vias to the cells' pins and       slice sign-off, at
                                      extracts no device. At the top the slices   both grades
                                      are traced to their pins and not checked
                                      inside.
IR drop                  partial      Static only, with ideal bumps. Current      top sign-off,
                                      density, dynamic drop and glitch power are  slice sign-off, at
                                      not checked.                                both grades
corners                  partial      One set of extraction rules serves SS, TT   top sign-off,
                                      and FF, and the flat run times SS and FF    flat run
                                      only.
=======================  ===========  ==========================================  ===================

The gate simulation of the ECO'd top, open in release 1.2, passes since
release 1.3, whose checks wait for reset (design review, E8). The
recovered slice's clock skew (19.1 ps at SS, 11.1 ps on the slice of
releases 1.1 to 1.3) and port skew (9.7 ps, 5.0 ps before) pass sign-off
with room. The release run of release 1.5 on a fresh clone passed, with
the same routed layouts (Sign-off runs, section 15).

Two open items of release 1.0 no longer hold on these layouts. The flat
hold at FF is now +10.6 ps at both grades (section 5.5), and the largest
gap between the flow's hold and sign-off's is 10.0 ps, inside the ECO
margin of 12.0 ps (section 5.6).

11 Runs
=======

The figures above come from the sign-off of release 1.5 (the steps of
``make signoff`` with ``SIGNOFF_RUN=record`` at commits f51f09c and
76949ae; Sign-off runs, section 14), unless they name another run,
listed below with their records and targets. Each whole sign-off run
checks one level at one grade.

=========================  ==============================================  ===============================
run                        record                                          target
=========================  ==============================================  ===============================
top layout                 the routed top of release 1.4 after the AXI     ``make axi-hold``
                           ready ECO (AXI ready ECO runs, section 2)
slice layout               the recovered slice, laid out under the power   ``make recovered``
                           virus (AXI ready ECO runs, section 4)
slice sign-off             the whole sign-off run of the recovered slice   ``make signoff``
                           at 800 MHz (``irf_slice_recovered``)
slice sign-off at 900 MHz  the same at 900 MHz                             ``make signoff``
                           (``irf_slice_recovered_900``)
top sign-off               the whole sign-off run of the top after the     ``make signoff``
                           AXI ready ECO at 800 MHz (``irf_top_axi``)
top sign-off at 900 MHz    the same at 900 MHz (``irf_top_axi_900``)       ``make signoff``
flat run                   flat timing of both levels at both grades, on   ``make axi-flat-timing``
                           the top with eight recovered slices
hold gap                   hold of the flow against sign-off at FF on the  ``make axi-hold-gap-top``
                           top
=========================  ==============================================  ===============================
