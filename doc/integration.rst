.. ---------------------------------------------------------------------
.. integration.rst: integration notes for the chip team
.. ---------------------------------------------------------------------

===============================
Fiora-IRF integration notes
===============================

1 Block
=======

Fiora-IRF is delivered as one hard block, ``irf_top``, in ASAP7 for
800 MHz at the SS corner (0.63 V, 100 C). Eight hardened byte slices
(``irf_slice``) sit in a row along its south edge, and its own control
logic fills a north strip above them. ``ENTRIES`` is 80, so register
numbers are 7 bits wide. The ports and their budgets are given in the
Fiora-IRF interface, section 3, and the floorplan in the Fiora-IRF
specification, section 8.

The block is signed off at both levels. The release run rebuilt the slice
and the top from the RTL to GDS, the whole sign-off of each level gave
SIGNOFF PASS, and every check of the project passed as well. Leaving aside
the slices, taps, decap and filler, the top holds 36,018 cells with
4,700.1 um2 of area. Its utilization with the slices is 76.8%, and its
layout has no DRC marker in the judged rules and no router violation (top
sign-off).

Some items stay open. Two control mutants of the top survive its testbench,
the flat run meets hold at FF by 2.4 ps only, and the flow reads up to
7.7 ps more hold than sign-off at the top. DRC, LVS, IR drop and the
corners are checked in part, and sign-off does not check the skew between
the clock pins or the switching of ``scan_en``. Section 10 lists these
items. Each figure below names the run that gave it, and section 11 gives
the record and commit of each run.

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
The slices use M1 to M6 and have their supply pins on M6. No signal net
of the top lies above M7 and no supply net above M9 (top sign-off).

3 Pins
======

The block has 2,519 signal pins on three edges and its supply pins on M9
over the whole face. The pins are listed below with the span that each
group takes along its edge, measured from the south-west corner of the
die (top layout). The hand-off LEF gives the place of each pin.

===============================  =====  =====  ======  ==============
ports                            count  edge   layers  span, um
===============================  =====  =====  ======  ==============
``res_data``                     768    south  M3, M5  2.6 to 415.4
``opd_data``                     1,280  south  M3, M5  3.9 to 412.7
``opd_valid``                    12     south  M3, M5  219.5 to 220.0
``grp_*`` and ``grp_stall``      270    north  M3, M5  124.9 to 235.9
``clk``                          1      north  M3      144.4
``rst_n``                        1      north  M3      116.7
``scan_en``                      1      north  M3      159.1
``scan_in``, ``scan_out`` 0-31   64     north  M3      5.2 to 412.9
``scan_in`` 32-38                7      north  M3, M5  338.7 to 339.0
``scan_out`` 32-38               7      north  M3, M5  79.0 to 79.3
``axi_clk``                      1      west   M4      180.5
``axi_rst_n``                    1      west   M4      182.7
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
                            wires of six signal nets on M7 and two on M6
==========================  ============================================

The rows of the top are cut around the keep-out, and cells of the top
are placed in the channel above and below it. The keep-out stays out of
the north strip, where the select trunk runs (the specification, section
8). The worst static drops of the top lie in that strip (section 8.3),
about 68 um north of the keep-out. The block reserves no route into the
keep-out, so the wiring and supply of the monitor must be planned with
the block. The hand-off abstract of the top leaves the keep-out open on
the implant layers and on M1 to M5, and obstructs M6 to M9 over the
whole die (hand-off set).

5 Clocks
========

5.1 Modes
---------

``clk`` and ``axi_clk`` enter at their own pins. Their waveforms in each
mode are listed below.

======  ===================  ====================================  ===========
mode    ``clk``              ``axi_clk``                           ``scan_en``
======  ===================  ====================================  ===========
func    1.25 ns              2.5 ns, rising with every other       low
                             rising edge of ``clk``, high for the
                             first 1.25 ns
shift   10 ns tester clock   the same tester clock, edges aligned  high
======  ===================  ====================================  ===========

The clock controller of the chip divides ``clk`` by two for ``axi_clk``
in functional mode and must bypass the divider in shift mode. With the
divider running, the ``axi_clk`` chain would move one place for every
two shift pulses (the design review, finding R9). Both clocks carry a
setup uncertainty of 35 ps and a hold uncertainty of 10 ps, with 5% of
derate on cells and wires.

5.2 Insertion delay
-------------------

The port budgets of the interface count from the mean arrival of their
clock at the registers of the block, not from its clock pins. The chip
must therefore balance its clock tree to the mean arrivals below,
measured from each pin (top sign-off).

===========  ========  ========  ========
clock        SS        TT        FF
===========  ========  ========  ========
``clk``      500.4 ps  364.2 ps  287.6 ps
``axi_clk``  502.1 ps  367.0 ps  293.2 ps
===========  ========  ========  ========

Every port has a minimum input and output delay of 0 ps against the same
mean arrival. The ``clk`` port registers lie within 22.9 ps of their
mean and the ``axi_clk`` port registers within 2.3 ps at SS, against a
limit of 5% of each period (top sign-off). A chain of 12 SLVT cells
(7 BUFx2 and 5 HB4xp67) at the ``axi_clk`` root matches the two trees
inside the block (top layout).

5.3 Balance at the pins
-----------------------

The block times the crossings between ``clk`` and ``axi_clk`` as
synchronous, with both pins ideal and aligned. Any skew between the two
pins comes off the crossing margins. The margins in ``func`` are listed
below. The top sign-off gives them between registers of the top, and the
flat run gives the hold over all paths between the two clocks.

======================  ===========  ===========  ===========
crossing                setup at SS  hold at FF   hold at FF,
                                                  flat run
======================  ===========  ===========  ===========
``clk`` to ``axi_clk``  +810.8 ps    +12.0 ps     +9.2 ps
``axi_clk`` to ``clk``  +475.6 ps    +36.8 ps     +45.8 ps
======================  ===========  ===========  ===========

The hold margins bind, and the flat run reads the smaller margin on
``clk`` to ``axi_clk``. The chip must deliver each rising edge of
``axi_clk`` at its pin less than 9 ps after and less than 36 ps before
the rising edge of ``clk`` that it is aligned with.

5.4 Slices inside the top
-------------------------

The chip sees only the ``clk`` pin of the top. The clock tree of the top
reaches the ``clk`` pin of each slice earlier than its own registers, by
the insertion delay of the slice. The flat timing script holds each of
the 5,472 port registers of the slices (684 a slice) within 62.5 ps, 5%
of the period, of the mean arrival at the ``clk`` registers of the top.
Its results are listed below (flat run).

======  ========  ===================  ====================  ===========
corner  top mean  slice port           farthest              spread of
                  registers                                  both levels
======  ========  ===================  ====================  ===========
SS      497.6 ps  458.3 to 490.3 ps    -39.3 ps, u_slice_0   63.7 ps
FF      284.2 ps  261.7 to 287.8 ps    -22.5 ps, u_slice_0   37.5 ps
======  ========  ===================  ====================  ===========

No port register lies outside the window.

5.5 Timing results
------------------

The worst slacks of each run are listed below.

==============  ==========  ================  ===================
run             setup, SS   hold, FF          setup, shift, SS
==============  ==========  ================  ===================
slice sign-off  +126.0 ps   +12.0 ps          +7,243.8 ps
top sign-off    +100.6 ps   +6.1 ps           +7,318.2 ps
flat run        +118.1 ps   +2.4 ps           +7,246.5 ps
==============  ==========  ================  ===================

The least hold of the flat run, in both modes, lies on ``res_data[230]``
into the stage 1 register ``u_bypass.stage1[30]`` of ``u_slice_4``. The
slice sign-off gives +12.0 ps on the same end, so the flat analysis reads
9.6 ps less there (section 10).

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
that it blocks are bounded to one cycle of its clock (1,250 ps and
2,500 ps). They are met with 347.0 ps and 1,216.1 ps to spare at SS (top
sign-off), and their hold is not timed.

Both resets must be applied after power-up, with the clocks running. If
the clocks run with a reset high before its first assertion, the
synchronizer releases after two edges while the logic behind it has never
been reset (Scan shift and reset runs, section 4). The error log and the
armed injection are cleared only by the AXI reset. Operations in flight
at a core reset are cancelled, and their writes may or may not reach the
file (the interface, section 7.1).

The reset check found no unknown control output after either reset, on
the RTL, on the synthesized top and on the routed top, each with the
routed slice netlist. The
``par_err`` outputs of the slices are known from the fifth ``clk`` edge
after ``rst_n`` falls (reset check).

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
32, 34, 36         ``clk``      493    yes
33, 35, 37         ``clk``      492    no
38                 ``axi_clk``  54     no
=================  ===========  =====  =======================

Chains 4k to 4k + 3 belong to ``u_slice_k``, chains 32 to 37 hold the
``clk`` registers of the top and chain 38 its AXI slave. Every scan flop
has only an inverting output, so a chain of odd length delivers its input
inverted. The chains hold 20,193 flops, and a full load takes 537 shift
cycles. The four synchronizer flops are the only registers outside the
chains, so both resets must be held high during shift.

7.2 Ports and timing
--------------------

The scan ports and their timing in each mode are listed below. Delays
count from the mean clock arrival, as in section 5.2.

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
slices. The branch starts at ``scan_en_slices_buffer``, placed at the
middle of their ``scan_en`` pins, which repair sized up and extended with
buffers along the north strip (top layout). Sign-off holds ``scan_en``
constant in each mode, so its change between shift and capture is timed
only by the flow. The flow reads the functional constraints with
``scan_en`` free and meets the 250 ps budget on the top layout, where its
ECO stage reports +93.4 ps of setup at SS and +7.6 ps of hold at FF over
all paths.

The scan shift simulation passed the 39 chains of the top and the four
chains of the slice with four patterns each, on the routed netlists of
both levels (scan shift run).

8 Power
=======

8.1 Bumps
---------

VDD and VSS enter the block only on M9. The bumps stand on a lattice
centred on the die, with VDD and VSS alternating along each row and
column, so that the bumps of each rail are 50 um apart and staggered
from row to row. The lattice is listed below (top layout).

=============  ==========================================
item           value
=============  ==========================================
pitch          25 um, 17 columns and 8 rows
bumps          68 VDD, 68 VSS
pad            16 um
centres        x 9.007 to 409.007 um, y 16.315 to 191.315 um
feed points    492 VDD and 528 VSS, on M9
=============  ==========================================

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
shared between the levels (the specification, section 9). The slice check
feeds its grid at the 32 M6 pin shapes of each rail, and the top check
at the bump feed points, with each slice at the power of its own run.
The shares and the measured drops are listed below.

=======  =======================  =====  ===============  ===============  ==============
level    power, SS                share  VDD              VSS              run
=======  =======================  =====  ===============  ===============  ==============
slice    8.07 mW                  1.0%   0.26%, 1.63 mV   0.26%, 1.64 mV   slice sign-off
top      80.2 mW, of which        1.4%   0.36%, 2.25 mV   0.34%, 2.17 mV   top sign-off
         64.5 mW in the slices
sum                               2.4%   0.62%            0.60%
=======  =======================  =====  ===============  ===============  ==============

The worst drops of the top lie in the north strip, just above the slice
row, at (246.0, 178.5) um for VDD and (197.6, 178.2) um for VSS (top
sign-off).

9 Hand-off files
================

``make handoff`` writes one set of files for each level, in
build/handoff/irf_slice/ and build/handoff/irf_top/, with a SHA256SUMS
file over both beside them. It does not run sign-off, flat timing or the
IR maps, and it fails when an input is missing or when a report or map is
older than the level's routed database. The files, with LEVEL for the name of
the level, and the targets that make their sources are listed below.

==================================  ===========================================  ==========================
file                                content                                      made by
==================================  ===========================================  ==========================
``LEVEL.gds``                       final layout, the slice GDS merged into the  ``make gds-slice``,
                                    top                                          ``make gds-top``
``LEVEL.lef``                       abstract with outline, pins and              ``make views-slice``,
                                    obstructions                                 ``make views-top``
``LEVEL_SS.lib``,                   timing models at SS (0.63 V, 100 C), TT      ``make views-slice``,
``LEVEL_TT.lib``,                   (0.70 V, 25 C) and FF (0.77 V, 0 C)          ``make views-top``
``LEVEL_FF.lib``
``LEVEL.v``                         routed Verilog netlist, without filler, tap  ``make views-slice``,
                                    and decap cells                              ``make views-top``
``LEVEL.spef``                      extracted parasitics, one file for every     ``make views-slice``,
                                    corner, since the kit has one set of         ``make views-top``
                                    extraction rules
``LEVEL.odb``                       routed database, the top after its hold ECO  ``make slice``,
                                                                                 ``make top``
``sdc/LEVEL_MODE_CORNER.sdc``       plain SDC for ``func`` and ``shift`` at SS,  ``make handoff-sdc``
                                    TT and FF
``sdc/LEVEL_MODE_CORNER.check``     check of that SDC against the project SDC,   ``make handoff-sdc``
                                    port by port
``timing/MODE_CORNER_setup.rpt``,   both modes at SS and FF, from the whole      ``make signoff``
``timing/MODE_CORNER_hold.rpt``     sign-off run of the level
``timing/flat_summary.rpt``,        the flat run at SS and FF, in the set of     ``make flat-timing``
``timing/flat_MODE_CORNER.rpt``     the top alone
``ir/LEVEL_VDD.png``,               static drop of each rail, drawn from the     ``make ir-maps``
``ir/LEVEL_VSS.png``                sign-off run of the level
``SHA256SUMS``                      checksum of every file of the set            ``make handoff``
==================================  ===========================================  ==========================

The set of the release holds 65 files, 485 MB in all, besides SHA256SUMS
(hand-off set). Each port delay of the plain SDC is a number against its
clock's source edge, and a comment names the reference register that it
counts from, so any timer reads the file as it stands. Each number
holds the clock arrival of one corner, so each file serves its own corner
alone. The output delays include the credit for clock path pessimism that
sign-off gives between the launching register and the reference register.
A capturing register of the chip shares the tree of the block only up to
the clock pin and would not earn that credit, so the integrator must take
it out (Hand-off runs, sections 2 and 6). The comment above each group of
ports gives its credit, which is 9.32 to 78.45 ps at the top and 9.17 to
22.85 ps at the slice at SS (hand-off set).

10 Open items
=============

The items that stay open or are not checked are listed below.

=======================  ===========  ==========================================  ==============
item                     state        detail                                      run
=======================  ===========  ==========================================  ==============
control mutants of the   open         18 of 20 caught, against a bar of 70%. The  top sign-off
top                                   survivors are a reset term of a write
                                      pipeline stage
                                      (``u_bypass_ctrl.g_write[1].pending``) and
                                      a term of the issue register load
                                      (``u_issue.issue_load``). No stated rule
                                      tells either apart from the design, and
                                      the testbench may not reach inside it
                                      (Surviving control mutants of the top,
                                      section 1).
flat timing, hold at FF  met, thin    +2.4 ps on ``res_data[230]`` into           flat run
                                      ``u_slice_4`` (section 5.5). The top's
                                      own ends have +7.2 ps or more, and the
                                      ``clk`` to ``axi_clk`` crossing +9.2 ps.
                                      The ECO stage mends only registers of the
                                      top, and sign-off never times the flat
                                      design.
hold, flow against       open         The flow reads up to 7.7 ps more hold than  hold gap
sign-off                              sign-off on the 4,357 ends of the top
                                      under 30 ps at FF, against an ECO margin
                                      of 7.5 ps, and up to 5.2 ps on the ends
                                      under 15 ps in the flow (Sign-off runs,
                                      section 2).
skew of the clock pins   not checked  The skew between ``clk`` and ``axi_clk``    top sign-off
                                      at the pins lies outside the timing of the
                                      block, and is held by the rule of section
                                      5.3.
``scan_en`` switching    not checked  The change of ``scan_en`` between shift     top layout
                                      and capture is timed by the flow alone.
DRC                      partial      The deck ran on 177 of the 882 windows of   top sign-off,
                                      the top and on 36 of the 90 windows of the  slice sign-off,
                                      slice in each draw, and a second draw       DRC draws
                                      (``--seed 2``) passed at both levels. The
                                      313,829 markers of the top and 17,348 of
                                      the slice lie in rules that stock blocks
                                      break too, and are not judged.
LVS                      partial      The kit has no LVS deck. Metal and vias     top sign-off,
                                      were traced to the cell pins, and the       slice sign-off
                                      slices were not traced inside at the top.
IR drop                  partial      Static only, with ideal bumps. Current      top sign-off,
                                      density, dynamic drop and glitch power are  slice sign-off
                                      not checked.
corners                  partial      One set of extraction rules serves SS, TT   top sign-off,
                                      and FF, and the flat run times SS and FF    flat run
                                      only.
=======================  ===========  ==========================================  ==============

Four items of the earlier notes are closed by the release run. The scan
chains of the routed top are simulated (section 7.3), the reset check runs
on the routed top (section 6), the hand-off set is built from the release
databases (section 9), and the abstract of the top is open at the monitor
keep-out (section 4).

11 Runs
=======

The runs that gave the figures above are listed below with their records
and commits. The release run is ``make signoff`` on a fresh clone of
commit cfdbd06 with an empty build folder (Sign-off runs, section 1). The
lock check of both sign-off runs was not applicable there, because no
locked copy stands beside the clone.

==============  ==============================================  =============================  ===========================
run             record                                          commit                         target
==============  ==============================================  =============================  ===========================
top layout      the routed top after its hold ECO (Flat timing  release run, ``make signoff``  ``make top``
                runs, section 6), with its floorplan, stitch    at commit cfdbd06
                and grid reports
slice layout    the routed slice, the same layout as at commit  release run, ``make signoff``  ``make slice``
                402be9b (Slice routing runs, section 2)         at commit cfdbd06
slice sign-off  the whole sign-off run of the slice (Sign-off   release run, ``make signoff``  ``make signoff``
                runs, section 1)                                at commit cfdbd06
top sign-off    the whole sign-off run of the top (Sign-off     release run, ``make signoff``  ``make signoff``
                runs, section 1)                                at commit cfdbd06
flat run        flat timing after the ECO against both          release run, ``make signoff``  ``make flat-timing``
                analyses (Flat timing runs, section 6)          at commit cfdbd06
hold gap        hold of the flow against sign-off at FF         release run, ``make signoff``  ``make hold-gap-top``
                (Sign-off runs, section 2), with the breakdown  at commit cfdbd06
                by the flow's slack run again on the same
                files at commit b5e46ab
scan shift run  scan shift of the 39 chains of the top and the  release run, ``make signoff``  ``make scan-sim``
                4 of the slice (Sign-off runs, section 1)       at commit cfdbd06
reset check     RTL and netlist runs (Sign-off runs, section    release run, ``make signoff``  ``make reset-xcheck``
                1), and the routed top (Scan shift and reset    at commit cfdbd06; routed
                runs, section 6)                                top at 7ae2ea3
hand-off set    the set built after the release run, in its     cfdbd06, after the release     ``make handoff``
                build folder (Hand-off runs, section 5)         run
DRC draws       second draws of the windows with ``--seed 2``   release run, ``make signoff``  ``make drc-seed-irf_top``,
                on the release layouts (Sign-off runs,          at commit cfdbd06              ``drc-seed-irf_slice``
                section 3)
==============  ==============================================  =============================  ===========================
