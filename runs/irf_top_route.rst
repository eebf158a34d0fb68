.. ---------------------------------------------------------------------
.. irf_top_route.rst: top clock tree, routing and sign-off runs
.. ---------------------------------------------------------------------

=========================
Top routing runs
=========================

1 Design
========

The top ``irf_top`` is taken from the placed database of ``7_dplace``
(die 418.01 x 207.63 um, eight routed slices by their abstract and
views, 39 scan chains) through the stages 8_cts to 11_finish: clock
trees with setup and hold repair, global route with a second repair,
decap and fill, detailed route, and the final database with routed
timing. Setup is repaired at SS (0.63 V, 100 C) and hold at FF, with
both corners loaded and the slice view of each corner. Signals route
on M2 to M7 and the clock on M5 to M7, below the M8 and M9 mesh.

The routed top meets setup at SS with +28.9 ps and hold at FF with
+1.4 ps on the flow's extraction, with the ``axi_clk`` registers within
16 ps of the ``clk`` registers and every slice port register within
27.2 ps of the top's mean clock arrival. The detailed route does not
close: six shorts are left above the north-west corner of
``u_slice_3``, where the monitor channel meets the north strip, and
four nets that the router led round that spot break the slew limit.
Because ``10_droute`` stops on those shorts, the final database, DEF,
GDS and picture of section 6 were made from the open route
(``10_droute_open.odb``) by the finish script and the GDS and picture
commands of the Makefile, run by hand.

2 Clock trees
=============

2.1 clk
-------

The ``clk`` tree reaches 2,957 registers of the top, 8 clock gates and
the ``clk`` pins of the eight slices. The tree builder reads each
slice's insertion delay from the ``max_clock_tree_path`` arc of the
slice view (about 215 ps at SS) and reaches the slice pins that much
earlier than the top's registers. The tree has 233 LVT buffers
(BUFx4, BUFx8 and BUFx12), clock wires are estimated on M5, and the
skew bound is 15 ps.

The late clock arrivals of the routed top are listed below. The slice
rows give the arrival at the slice ``clk`` pin and the spread of the
slice's port registers (684 a slice, ``scan_en`` aside) in the flat
check of ``11_finish``, which links the slice netlist under each
instance and reads the slice SPEF for each copy.

============================================  =========  =========
late clock arrival, ps                        SS         FF
============================================  =========  =========
top ``clk`` registers, mean                   460.8      262.8
top ``axi_clk`` registers, mean               476.4      274.6
slice ``clk`` pins                            244 - 257  137 - 151
slice port registers, flat                    462 - 484  266 - 287
top ``clk`` registers, flat mean              489.5      278.8
worst slice port register against that mean   -27.2      -12.6
============================================  =========  =========

The first two rows come from the sign-off helper's mean in
``11_finish`` and the flat rows from the late arrivals with derates,
hence the offset between them. Every slice stays inside the 62.5 ps
(5% of the period) that the specification allows.

2.2 axi_clk
-----------

The ``axi_clk`` tree has 13 buffers for 56 registers and, bare, came
out at 142 ps at SS against 418 ps for the ``clk`` registers. A chain
at the ``axi_clk`` root closes the gap. It is sized at SS in
``8_cts`` on placement estimates, delay cells (HB4xp67) while the gap
exceeds 90 ps and buffers (BUFx2) down to 6 ps, and lengthened in
``9_groute`` once the routed estimates show the ``clk`` trunks about
70 ps longer. The cells tried are listed below, with the gap (``clk``
mean less ``axi_clk`` mean) at both corners on the estimates of the
tree stage.

=====================================  =====  =========  =========
chain                                  cells  gap at SS  gap at FF
=====================================  =====  =========  =========
LVT HB4xp67 alone                      4      -7.2 ps    +13.1 ps
LVT HB4xp67 and BUFx2                  6      +0.2 ps    +16.6 ps
SLVT HB4xp67 and BUFx2                 7      +0.9 ps    +3.4 ps
=====================================  =====  =========  =========

LVT cells speed up more from SS to FF than the ``clk`` tree, whose
long trunk wires do not, so the SLVT chain was kept. ``9_groute``
added four more cells (gap 62.1 ps before, +1.2 ps at SS and -0.5 ps
at FF after).

2.3 scan_en
-----------

Placement repair had grown ``scan_en`` into a buffer tree of eleven
levels, with the slices' ``scan_en`` pins at its far leaves, and after
the clock tree the worst setup path ran from ``scan_en`` to
``u_slice_2`` (+14.1 ps at SS, then -222.8 ps at the first global
route). Each slice pin carries about 190 ps of setup inside the
slice::

                 1192.1   data arrival time
    1410.6 ^ u_slice_1/clk (irf_slice)
    -189.3 1221.3   library setup time
                   29.2   slack (MET)

``8_cts`` now gives the slices a branch of their own (BUFx8,
``scan_en_slices``) from the port buffer, placed at the middle of
their pins, and repair buffers it. The tree then has 353 cells
(buffers and delay cells) with a widest fanout of 18, and the
``scan_en`` paths left the list of worst paths.

3 Repair and global route
=========================

Hold repair at the tree stage, with a margin of 10 ps at FF, took 967
delay cells for 1,053 ends, mostly the issue group inputs
(``grp_src`` to the skid and issue registers, whose minimum input delay
is zero against the mean arrival) and scan chain links.

The first global route, at a layer adjustment of 0.15 and with no
repair, overflowed on 944 gcell edges on M4 and M6 over the S stage,
and missed setup by 222.8 ps. The routed ``clk`` trunks came out
76 ps longer at SS than the tree stage's estimate, since the slices
leave horizontal layers only in the strips::

     2   31.5   44.4   65.1   91.7 ^ clkbuf_0_clk/Y        placement estimate
     2   55.1   74.9   70.6  107.6 ^ clkbuf_0_clk/Y        global route
     5   33.8   48.3   64.1  155.8 ^ clkbuf_1_0__f_clk/Y   placement estimate
     5   58.1   78.5   86.1  193.8 ^ clkbuf_1_0__f_clk/Y   global route

The write enables to the far slices ran through chains of BUFx2
repeaters at 100 ps slew (launch_valid to ``u_slice_7/wr_en[11]``,
-197.6 ps). The trials at this stage are listed below, setup at SS and
hold at FF on the routed estimates.

==============================================  ========  ========  ========
global route                                    setup     hold      overflow
==============================================  ========  ========  ========
adjustment 0.15, no repair                      -222.8    -37.1     944
repair_design and repair_timing, 0.05           -50.1     -16.4     67
repair_timing, hold margin 2 ps, 0.05           +4.8      +4.5      27
repair_timing alone, full second route, 0.05    -18.2     -11.1     29
incremental, axi_clk chain lengthened, 0.05     +42.1     +0.1      21
the same at adjustment 0                        +42.8     -0.1      0
==============================================  ========  ========  ========

``repair_design`` on routed estimates found 5,709 long wires and added
11,044 buffers, and a separate hold repair at a 2 ps margin added 3,349
delay cells for 15 ends, so both were dropped. The setup repair mends
hold misses on its own (47 ends, 48 cells). The touched nets are
routed again in an incremental session, so that the second route keeps
the rest. At an adjustment of 0.05 the route left 21 edges over their
reduced capacity, all with free tracks, and 0 routes clean. The router
still reports hot spots::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing
    can fill, up to 141% near (209.8, 175.6) um.

4 Detailed route
================

Every row piece is filled before the route with decap (66,809 cells)
and filler (25,103) of its neighbours' threshold flavour. The router's
first call went from 24,211 violations to 44 in 24 rounds and 20
minutes and stopped, with every marker between x = 174 and 184 um and
y = 177 and 183 um. That is the north-west corner of ``u_slice_3``,
where the wires of the cells in the monitor channel come up into the
north strip beside the slice's north pin field::

    violation type: Short
        srcs: net:net4110 net:net13406
        bbox = (174.7090, 177.6960) - (175.0250, 177.7200) on Layer M4
    [WARNING DRT-9910] 44 violations are left after 24 rounds; this call
    does not close the route.

The stage now calls the router up to four times, each call going on
from the wires of the one before. The second call left 9, and the
third and fourth 6 shorts each, after 45 minutes in all, and the stage
stops there.
The north strip is filled unevenly, as listed below for the routed
netlist (cells over rows, taps aside).

==========================================  ===========
part of the north strip, x in um            cells
==========================================  ===========
0 to 100                                    20.5%
100 to 144                                  61.4%
144 to 175, over the monitor channel        70.7%
175 to 195, over the west of ``u_slice_3``  49.1%
195 to 240                                  48.8%
240 to 300                                  55.8%
300 to 418                                  3.7%
==========================================  ===========

Two repairs were tried and dropped. Cells of the strip within 15 um of
the channel got one free site on each side through the tree stage, but
the legalizer moved them at most 4 um and the global route's estimate
grew worse (17,983 tracks over 115% against 9,865). Destroying the
wires of the 12 nets in the six shorts and routing again left 31 to 45
violations after several rounds. The router also led four nets of
``u_slice_3`` pins round the spot, each with 35 to 50 um between its
pins and 383 to 407 um of wire, which breaks the 320 ps slew limit
(683 ps at ``rebuffer8149/A``, which drives ``u_slice_3/byp_sel[61]``).

The cure lies in placement, which packs the strip over the monitor
channel to 70% while the east end stays nearly empty. A partial
placement blockage over the strip from about x = 130 to 190 um in
``5_gplace``, or an S stage centred further east, should give the
router room. Both change stages before the clock tree, which this run
did not own.

5 Runs
======

Each run is listed below with its last stage. Slack is in ps, setup at
SS and hold at FF, and the area counts the top's own cells and taps.
The CSV rows are in ``runs/runs.csv``.

===  =========  ======  ======  =====  ========  ===  =======  ======================================
run  stage      WNS     TNS     hold   overflow  DRC  area     change
===  =========  ======  ======  =====  ========  ===  =======  ======================================
1    8_cts      +29.2   0       +10.0                 4,589.2  LVT delay chain at the axi_clk root
2    8_cts      +54.7   0       +10.0                 4,585.8  LVT delay cells and buffers
3    9_groute   -222.8  -2,466  -37.1  944                     SLVT chain, adjustment 0.15
4    9_groute   -50.1   -157.7  -16.4  67                      scan_en branch, repair_design
5    9_groute   +4.8    0       +4.5   27                      hold margin 2 ps (3,349 cells)
6    9_groute   -18.2   -29.9   -11.1  29                      setup repair, full second route
7    9_groute   +42.1   0       +0.1   21                      incremental route, chain lengthened
8    10_droute                         0         44            adjustment 0
9    10_droute                         0         9             second router call
10   9_groute   +46.6   0       -11.8  0                       padding over the channel, dropped
11   11_finish  +28.9   0       +1.4   0         6    4,674.8  four router calls, open route
===  =========  ======  ======  =====  ========  ===  =======  ======================================

The stages of run 11 take 19 s (8_cts), 18 s (9_groute), 45 min
(10_droute, four calls) and 24 s (11_finish, with the two flat
sessions) with 8 threads pinned to cores 0 to 7, and the GDS merge and
the picture 17 s and 10 s. The tree and global route stages gave the
same results in a repeated run.

6 Sign-off
==========

Sign-off ran on ``build/irf_top/final.def`` and ``final.gds`` (the slice
merged in as ``irf_slice`` from its own ``final.gds``) with the groups
timing, layout, decks and logic, in 26 minutes::

    signoff run signoff/irf_top.toml --only timing,layout,decks,logic \
      --out build/signoff/irf_top-backend
    SIGNOFF FAIL irf_top (not signed off): 17 passed; failed: structure,
      routing, lvs, electrical; not applicable: frozen, antenna; not run:
      lock, design, bench, coverage, mutants, gatesim, rebuilt, levels,
      goals, faults, record

The figures are listed below.

==================================  ===========
figure                              sign-off
==================================  ===========
setup slack, SS                     +72.7 ps
setup slack, FF                     +359.3 ps
hold slack, SS                      +26.3 ps
hold slack, TT                      +14.4 ps
hold slack, FF                      +2.2 ps
setup slack, shift mode, SS         +7,279.6 ps
mean ``clk`` arrival, SS and FF     460.7 ps and 264.9 ps
mean ``axi_clk`` arrival, SS, FF    472.5 ps and 273.0 ps
clock skew                          35.9 ps
port skew                           21.0 ps
clock pin slew, TT                  28.4 ps
top cell area, without taps         4,448.8 um2
utilization, slices included        76.6%
signal wire                         498,803 um
vias                                558,291
router violations                   6
power (workload, SS)                79.0 mW
static IR drop                      0.30%
==================================  ===========

The failed items and their causes are listed below.

=============  ================================  =================================
check          item                              cause
=============  ================================  =================================
routing        rules/Short/M2, rules/Short/M6,   the six shorts of section 4
               shorts
lvs            shorts                            the same six shorts
electrical     slew, both modes, every corner    the four detoured nets of
                                                 section 4 (five pins)
structure      unread_input                      23 AXI inputs that the register
                                                 map never reads
=============  ================================  =================================

The first three belong to the layout and share one cause. The fourth
is no fault of the layout: ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``
(byte offset in a word), ``s_axi_wdata[7:4]`` and
``s_axi_wdata[30:16]`` (unused register bits) are never read, and the
configuration lists no ``[[allow]]`` entry with ``what =
"unread_input"`` for them.

The drc check passed on 177 of the 882 windows, with 319,679 markers
in the rules that stock blocks break too. The GDS merge reads the
slice's GDS after the kit's, so the kit cells used in the slice carry
their shapes twice. The drc and lvs checks accepted this.

7 Not checked
=============

The route is open, so the top is not signed off, and the six shorts
and four slew misses stand until the placement of the north strip is
changed. The final database of ``11_finish`` does not come from the
make flow but from the open route, and the make target ``gds-top``
has not been built. The function group, ``levels`` (which needs the
slice's whole sign-off) and a second draw of the deck windows were not
run. Hold at FF is met by 2.2 ps only, with no margin for the 4 to
6 ps that flat timing can lose inside a slice, though the flat clock
check above shows the slices' port registers close to the top's mean.
The flat check reads the top's SPEF and the slice SPEF for each copy,
but times only clock arrivals, not data paths across the boundary.

8 Route closure
===============

The six shorts of run 11 lay where the monitor channel's wires come up
into the north strip beside ``u_slice_3``. Global placement had packed the
S-stage logic into the strip over the channel, the nearest free rows to
the centre. Run 12 holds the strip from x = 130 um to 190 um to a density
of 35% during global placement, as the channels already were, and lifts
the limit afterwards. The cell area in that part of the strip went from
the previous run's crowding to 25.3% at 7_dplace and 29.5% at 9_groute,
and the router then finished with no violation in about 8 minutes,
against 45 minutes and six shorts before. The figures of run 12 at
11_finish are listed below, in ps, from the flow's own extraction.

==========  ========  =======  ========  =======
run         setup SS  hold SS  setup FF  hold FF
==========  ========  =======  ========  =======
11          +28.9     ..       ..        +1.4
12          +93.4     +13.6    +345.8    -5.5
==========  ========  =======  ========  =======

Run 12 left ten hold misses at FF of up to 5.5 ps, all from
``u_issue.issue_src`` to the T-stage registers ``u_bypass_ctrl.rd_addr``,
which sit behind a clock gate. They are fixed by an ECO on the routed
database in the next stage.

9 Run 13: hold ECO
==================

The top was routed again after the strip over the monitor channel was
held to a lower density in ``5_gplace``, and closed with 0 router
violations. Its finish report met setup everywhere but missed hold at
FF by up to 5.5 ps on the T-stage registers behind their clock gate:
14 ends of ``u_bypass_ctrl.rd_addr[*]``, 6 D inputs from
``u_issue.issue_src[*]`` and 8 SI inputs of scan links. ``12_eco``
mends them on the routed database. It times ``11_finish.odb`` in a
session of its own (extraction drops the router's patches), puts one
HB1xp67 (RVT) on the D or SI pin of each failing end, where setup at
SS had over 1,000 ps to spare, legalizes only the new cells with every
other cell locked, fills the rows again, and routes only the touched
nets in an incremental session. The stage fails on any router
violation, wiring fault, unfilled row, setup miss at SS or hold miss
at FF. Timing is from the flow's extraction, with both corners loaded
as in ``8_cts`` and ``11_finish``; slack in ps.

=======================  ========  =======  ========  =======
all paths                setup SS  hold SS  setup FF  hold FF
=======================  ========  =======  ========  =======
before, ``11_finish``    +93.4     +13.6    +345.8    -5.5
after, ``12_eco``        +93.4     +24.9    +345.8    +0.1
=======================  ========  =======  ========  =======

The mended ends came out at +7.6 to +14.5 ps of hold at FF and lost
28 to 34 ps of their setup slack at SS (973 ps left at the least).
The worst hold end at FF is now an untouched one,
``launch_mask[3]`` to ``rd_addr[41]``, at +0.1 ps.

=================================  ==========================
figure                             run 13
=================================  ==========================
delay cells added                  14 (0.82 um2)
nets rerouted                      28 (14 cut, 14 new)
decap and filler placed again      95,542 (95,541 before)
router violations, check           0 and 0
wiring faults                      0
stage time                         12 s (8 threads)
=================================  ==========================

Flat timing across both levels (``make flat-timing``, 1 min 50 s)
meets setup (+116.0 ps at SS, +345.9 at FF) and hold at SS (+4.6), but
misses hold at FF by 12.5 ps (TNS -33.7 ps) in both modes, on 11 ends
of top registers in ``u_bypass_ctrl`` and ``u_issue``. The worst are
the scan links from ``scan_in[34]``, ``[37]`` and ``[36]`` (-12.5,
-6.9 and -4.5 ps). None of them is an ECO end or shares a net with
one. The flat session launches the ports at 257.0 ps of clock at FF,
the top alone at 270.5 ps, where the same three paths meet by +1.0,
+6.5 and +9.0 ps. The difference lies in the ports' mean-arrival
budget, not the ECO, and is left open: either the budget is settled
between the two timings, or a second ECO round gives the ends of port
paths about 14 ps of hold margin at FF.
