.. ---------------------------------------------------------------------
.. grade_900_budgets.rst: release layouts read at both speed grades
.. ---------------------------------------------------------------------

=========================
900 MHz budget readings
=========================

1 Design
========

The routed release 1.0 layouts of both levels were timed at SS at both
grades, without any change to the layouts, to find the gap that the
900 MHz closure has to cover. Every reading but the flat one of section 4
uses the release build: ``build/irf_slice/final.odb`` and
``build/irf_top/final.odb`` with sign-off's SS parasitics of the release
run
(``build/signoff/LEVEL/parasitics/SS.spef``), the functional SDC of each
level and, at the top, the slice's slow Liberty view. The grade is set by
``CLK_PERIOD_PS`` (1250 or 1111) on each command alone.

The readings and the scripts that made them are listed below. Each script
runs in the router's Tcl shell, as the Makefile's ``PNR`` does, with the
kit lists that the make include exports.

============================  ================================================
reading                       made by
============================  ================================================
setup slack by path group     ``scripts/grade_paths.tcl``, ``GRADE_SLACK_MAX``
                              of 5,000 ps, so that every endpoint is sorted
S-cycle loop, parts and Vt    ``scripts/loop_paths.tcl``, 200 worst endpoints
SLVT on the loop              a scratch session on the same files
                              (section 5.4)
``par_err`` and broadcast     a scratch flat session (section 4)
sign-off at 900 MHz           ``signoff run signoff/irf_slice_900.toml`` and
                              ``irf_top_900.toml`` with ``--only slack``, and
                              the top's with ``--only sdc``, each with its
                              own ``--out`` and ``-j 4``
cells by Vt flavour           ``scripts/count_cells.py`` on both final DEFs
============================  ================================================

The top's grouped reading at 900 MHz was made with::

   CLK_PERIOD_PS=1111 GRADE_LEVEL=irf_top GRADE_SLACK_MAX=5000 \
   GRADE_DB=build/irf_top/final.odb GRADE_SPEF=build/signoff/irf_top/parasitics/SS.spef \
   GRADE_MACRO_LIB=build/irf_slice/views/irf_slice_SS.lib GRADE_OUT=grade_top_1111.rpt \
   $(PNR) scripts/grade_paths.tcl

and the other three the same way. The loop reading takes ``LOOP_DB``,
``LOOP_SPEF``, ``LOOP_MACRO_LIB`` and ``LOOP_OUT`` in the same places.

``grade_paths.tcl`` sorts each endpoint by its own worst path only. Where
two groups meet at one endpoint and lose different amounts, the endpoint
can move from one group to the other between the grades (section 3).

The grouped readings take the reference register of the port delays at SS
alone, where sign-off picks the register nearest the mean at all three
corners. Port groups therefore read a few ps apart from sign-off: the
slice's ``par_err`` reads +107.6 ps here and +126.0 ps at sign-off on the
same layout, and the top's ``res_data`` +94.1 ps against +100.6 ps.
Register-to-register groups are not affected.

2 Slice groups
==============

The setup slack of each group of the release slice is listed below, in
ps. The loss is the rule of the specification's section on speed grades,
and the expected slack is the 800 MHz reading less the loss.

============================  =====  =======  =====  ========  =======
group                         ends   800 MHz  loss   expected  900 MHz
============================  =====  =======  =====  ========  =======
clk reg to ``par_err`` port   20     +107.6   69.0   +38.6     +38.6
``res_data`` port to clk reg  256    +138.0   76.7   +61.3     +61.3
clk reg to clk reg            3,708  +213.4   139.0  +74.4     +74.4
clk reg to scan port          4      +271.0   139.0  +132.0    +132.0
scan port to clk reg          4      +306.6   139.0  +167.6    +167.6
clk reg to ``opd`` port       160    +421.1   83.4   +337.7    +337.7
broadcast port to clk reg     408    +514.8   139.0  +375.8    +375.8
============================  =====  =======  =====  ========  =======

Every group loses exactly its rule. The worst group at both grades is
``par_err``, which loses 69.0 ps and not 139 ps only because its budget
moves from 850 ps to 780 ps. At 850 ps it would have been at -31.4 ps in
this reading and -13.0 ps by sign-off.

3 Top groups
============

The same reading of the release top is listed below, in ps. "slice pin"
is a pin of one of the eight slices, timed through the slice's Liberty
view. The endpoint count is that at 800 MHz.

================================  =====  =========  =====  =========  =========
group                             ends   800 MHz    loss   expected   900 MHz
================================  =====  =========  =====  =========  =========
``res_data`` port to slice pin    768    +94.1      76.7   +17.4      +17.4
``grp_*`` port to clk reg         668    +114.8     69.5   +45.3      +45.3
clk reg to clk reg                5,180  +189.6     139.0  +50.6      +50.6
clk reg to slice pin              3,264  +198.6     139.0  +59.6      +59.6
AXI port to AXI port              2      +235.1     55.6   +179.5     +179.5
slice pin to clk reg              27     +244.3     139.0  +105.3     +105.3
clk reg to scan port              6      +273.1     139.0  +134.1     +134.1
clk reg to ``opd`` port           12     +319.9     83.4   +236.5     +236.5
clk reg to ``grp_stall``          1      +321.4     62.3   +259.1     +259.1
reset port to ``opd`` port        12     +347.0     83.4   +263.6     +263.6
reset port to ``grp_stall``       1      +349.5     62.3   +287.2     +287.2
slice pin to ``opd`` port         1,280  +406.5     83.4   +323.1     +323.1
scan port to axi_clk reg          1      +460.8     139.0  +321.8     +321.8
axi_clk reg to clk reg            38     +475.1     139.0  +336.1     +336.1
slice pin to scan port            32     +638.3     139.0  +499.3     +499.3
scan port to slice pin            32     +643.7     139.0  +504.7     +504.7
scan port to clk reg              6      +662.6     139.0  +523.6     +523.6
axi_clk reg to scan port          1      +711.0     139.0  +572.0     +572.0
AXI port to axi_clk reg           36     +786.3     166.8  +619.5     +619.5
clk reg to axi_clk reg            13     +810.9     139.0  +671.9     +683.0
reset port to clk reg             64     +825.5     139.0  +686.5     +686.5
reset port to AXI port            5      +1,216.0   166.8  +1,049.2   +1,049.2
axi_clk reg to AXI port           39     +1,226.1   166.8  +1,059.3   +1,059.3
reset port to axi_clk reg         24     +1,865.8   278.0  +1,587.8   +1,587.8
axi_clk reg to axi_clk reg        55     +2,253.1   278.0  +1,975.1   +1,975.1
================================  =====  =========  =====  =========  =========

Every group but one loses exactly its rule. The crossing from ``clk`` to
``axi_clk`` reads +683.0 ps, 11.1 ps better than expected, because its
800 MHz worst endpoint (``u_axi_regs.rdata_q[12]``, from
``u_error_log.inj_mask[4]``) is now filed under the AXI port group: its
path from ``s_axi_araddr[10]`` loses 166.8 ps and became the endpoint's
worst (+655.6 ps). Timed alone, the 800 MHz worst crossing path has
+671.9 ps at 900 MHz, as expected. The AXI port group went from 36 to 40
endpoints in the same way.

The worst group at 900 MHz is the ``res_data`` inputs to the slices, as
at 800 MHz, then the issue group inputs and the top's own register paths.
The worst of these is the select encode (``u_issue.issue_src[24]`` to
``u_bypass_ctrl.byp_sel[22]``, +50.6 ps), 8.9 ps below the S-cycle loop
(+59.5 ps, section 5). The AXI and ``axi_clk`` groups lose more than
139 ps but keep at least +179.5 ps.

4 ``par_err`` and the broadcast end to end
===========================================

Both paths start and end at registers, so their split between the levels
can be read only from a flat session. The top's netlist and parasitics
of the release flat timing run (``build/flat_timing/irf_top.v`` and
``irf_top.spef``, the kit's extraction) were linked with the slice
netlist and the slice SPEF on each instance, as the flat timing script
does, and the worst path through the slice pins of each kind was timed at
SS. The results are listed below, in ps.

=================================  =======  =======  =====
paths through the slice pins       800 MHz  900 MHz  loss
=================================  =======  =======  =====
``par_err``, slice to error log    +235.9   +96.9    139.0
broadcast, top to slice            +160.2   +21.2    139.0
``res_data``, top port to slice    +118.1   +41.4    76.7
``opd_data``, slice to top port    +396.1   +312.7   83.4
=================================  =======  =======  =====

The worst ``par_err`` path at 900 MHz runs from
``u_slice_7/u_parity.par_err[7]`` to ``u_error_log.error_mask_q[2]``::

     504.6  504.6   clock network delay (propagated)
     105.3  610.0 ^ u_slice_7/u_parity.par_err[7]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
      52.5  713.7 v u_slice_7/output4804/Y (BUFx2_ASAP7_75t_L)
      71.5  888.6 v _18952_/Y (OR4x2_ASAP7_75t_SL)
      48.2 1020.5 v _18953_/Y (OR5x1_ASAP7_75t_SL)
      82.9 1364.9 v _21231_/Y (AO332x2_ASAP7_75t_R)
       1.4 1434.6 v u_error_log.error_mask_q[2]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
      96.9   slack (MET)

The log side, from the slice pin at about 714 ps to the register input,
takes about 721 ps and 25.4 ps of setup. Its capture register is 20.2 ps
later than the top's mean clock arrival of the flat timing run
(460.8 ps), CRPR included, so the log side needs about 726 ps counted as
an output delay of the slice. That leaves about 54 ps of the 780 ps
budget at 900 MHz (124 ps of 850 ps at 800 MHz). The slice's own side
has +57.0 ps at 780 ps by sign-off (section 6). Moving 70 ps from the log
to the slice therefore leaves both sides with about the same room. These
two figures come from one path and the flat run's mean, so they are
estimates.

The worst broadcast path at 900 MHz runs from
``u_bypass_ctrl.byp_sel[94]`` in the north strip to
``u_slice_0/u_bypass.select_q[94]``::

     552.1  552.1   clock network delay (propagated)
     118.3  670.4 v u_bypass_ctrl.byp_sel[94]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     105.9 1050.6 ^ rebuffer8252/Y (BUFx2_ASAP7_75t_R)
      65.9 1333.9 ^ rebuffer8245/Y (BUFx3_ASAP7_75t_R)
      43.0 1376.9 ^ u_slice_0/input4251/Y (BUFx2_ASAP7_75t_R)
      82.9 1459.7 ^ u_slice_0/hold5831/Y (HB4xp67_ASAP7_75t_R)
     -36.3 1481.1   library setup time
      21.2   slack (MET)

The broadcast reaches the slice pin about 873 ps after the top's mean
clock arrival, through an inverter and nine buffers from a register that
itself sits 91 ps behind the mean. The slice's side (input buffer, hold
cell and setup) takes 162.2 ps. The slice's 480 ps is thus its own allowance, not
the top's arrival: the slice meets it with +375.8 ps at 900 MHz, and only
the end-to-end path, at +21.2 ps, binds. The hold cell of 82.9 ps on the
select port is there for the zero minimum input delay of the slice's
constraints.

5 S-cycle loop
==============

5.1 Parts of the worst path
---------------------------

``scripts/loop_paths.tcl`` finds the 200 worst endpoints through the
stall copies (``u_scoreboard.stall[0]`` to ``[9]``) and splits each path
at the wait bit net (``u_scoreboard.waiting[k]``), the stall copy net and
the first cell past the copy that is not a buffer. It fails where a path
lacks one of these points, where the parts do not add up to the period
less the slack within 0.5 ps, where fewer than 20 wait bit nets are found,
and on a file it cannot read. Run on the slice's database it stopped with
``LOOP FAIL: 0 wait bit nets found, 20 expected``, and with a missing SPEF
with ``LOOP FAIL: cannot read build/signoff/irf_top/parasitics/XX.spef``.

The worst loop path is the same at both grades, from
``u_scoreboard.ready[73]`` through copy 7 to ``u_scoreboard.ready[32]``,
at +198.5 ps at 800 MHz and +59.5 ps at 900 MHz. Its parts are listed
below, in ps. The second column takes the 5% late derate out of the data
parts and counts it as a part of its own. The rows are rounded.

=====================================  =======  ==========
part                                   timed    no derate
=====================================  =======  ==========
launch, clock to output                65.8     62.6
ready select, with the ready fanout    431.5    411.0
wait bits and OR of 20, one per copy   123.4    117.5
fanout of the copy to the enable gate  98.2     93.5
next-state logic to the register       258.1    245.8
setup                                  15.6     15.6
5% late derate on the data parts                46.5
clock skew less CRPR                   23.9     23.9
total, period less slack and 35 ps     1,016.5  1,016.5
=====================================  =======  ==========

The ready flop drives its 20 selects through five buffers, 199.9 ps of
the select's 431.5 ps. The rest is the select tree of ``ENTRIES``:1 and
the AND with the source valid. Over the 200 endpoints the largest of
each part, as timed, is 115.9 ps (launch), 449.0 ps (select), 168.0 ps
(wait bits and OR), 99.8 ps (fanout), 305.5 ps (next-state) and 76.6 ps
(setup, at the issue register's clock gate).

5.2 Endpoints and copies
------------------------

The worst loop slack at 900 MHz by start and end register is listed
below.

=============================  ==============================  =====  =======
start                          end                             ends   900 MHz
=============================  ==============================  =====  =======
``u_scoreboard.ready``         ``u_scoreboard.ready``          27     +59.5
``u_scoreboard.ready``         ``u_issue.src_valid``           19     +63.6
``u_issue.issue_src_ready``    ``u_scoreboard.age``            35     +69.1
``u_scoreboard.ready``         ``u_issue.op_valid``            12     +70.5
``u_scoreboard.ready``         ``u_scoreboard.age``            32     +72.8
``u_scoreboard.ready``         ``u_bypass_ctrl`` writes        10     +84.3
``u_scoreboard.ready``         ``u_issue.u_gate_issue``        1      +88.5
``u_scoreboard.ready``         ``u_issue.dst_valid``           8      +92.7
``u_issue.issue_src_ready``    ``u_scoreboard.producer``       37     +105.8
``u_scoreboard.ready``         ``u_scoreboard.producer``       14     +114.7
``u_issue.issue_src_ready``    ``u_bypass_ctrl.chk_en``        5      +133.4
=============================  ==============================  =====  =======

The registers and clock gates that each copy reaches, and the worst
slack through it among the 200 endpoints, are listed below.

=========  =======  =======
copy       reaches  900 MHz
=========  =======  =======
0          20       +63.6
1          24       +70.5
2          4        +88.5
3          20       +133.4
4          12
5          20       +84.3
6          160      +72.8
7          160      +59.5
8          160      +69.1
9          160      +75.5
=========  =======  =======

Copies 6 to 9 each serve a quarter of the ready table with 160 registers,
and copy 2 the issue register's clock gate, behind which sit the 364
source and destination number registers. The gate's enable is timed at
the gate, which the tree reaches about 238 ps before the ready flops, and
its setup is 76.6 ps, so that endpoint carries 205.9 ps of clock skew
less CRPR.

Two hold cells (``hold16945`` and ``eco_hold18340``, 75.9 ps together)
lie on the second worst endpoint, ``u_issue.src_valid[1]``, and are
counted in its next-state part.

5.3 Threshold voltage mix
-------------------------

The cells on the 200 worst loop paths, flops included, are listed below
by flavour, with the shares of each level from ``count_cells.py``.

==========================  =======  =====  =====  ======
cells                       RVT      LVT    SLVT   SLVT %
==========================  =======  =====  =====  ======
loop paths, 849             577      170    102    12.0
``irf_top``, 36,018         30,985   3,276  1,757  4.9
``irf_slice``, 26,014       25,740   274    0      0.0
all, 244,130                236,905  5,468  1,757  0.7
==========================  =======  =====  =====  ======

The loop already holds LVT and SLVT, but two thirds of its cells are
RVT, among them the next-state logic at the table registers and part of
each select tree.

5.4 SLVT on the loop
--------------------

In a scratch session on the same files at 900 MHz, every RVT and LVT cell
of the 200 worst loop paths that is not a flop, clock gate or hold cell
was replaced by its SLVT cell (``replace_cell``, same footprint and wires,
nothing written back). The results are listed below.

=====================================  ===========  ============
figure                                 as routed    509 as SLVT
=====================================  ===========  ============
loop, worst slack                      +59.5 ps     +94.3 ps
top, worst setup slack                 +17.4 ps     +17.4 ps
top, worst hold slack at SS            +29.4 ps     +29.4 ps
``irf_top`` SLVT share                 4.9%         6.3%
SLVT share in all                      0.7%         0.9%
=====================================  ===========  ============

After the swap the loop's worst endpoint is the issue register's clock
gate, from ``u_scoreboard.ready[52]``. A first trial that swapped the
flops of the loop too (709 cells) reached +140.3 ps, but a scan link from
``u_scoreboard.producer[39]`` to ``u_issue.skid_src[71]`` fell to 0.0 ps
of hold at SS, because a faster flop shortens the links that start at it.

6 Sign-off at 900 MHz
=====================

The slack check of each 900 MHz configuration was run on the release
layouts, and the top's ``sdc`` check as well. Each run ended SIGNOFF
PARTIAL with its checks passed. The figures are compared with the release
sign-off below, in ps.

====================================  ===========  ===========
figure                                800 MHz      900 MHz
====================================  ===========  ===========
slice, setup at SS (``par_err[15]``)  +126.0       +57.0
slice, register setup at SS           +139.0       +62.3
slice, setup at FF                    +235.6       +166.6
slice, hold at FF                     +12.0        +12.0
top, setup at SS (``res_data[448]``)  +100.6       +23.9
top, setup at FF                      +346.6       +277.1
top, output setup at SS               +310.1       +179.2
top, slice minimum period at SS       +194.4       +55.4
top, hold at FF                       +6.1         +6.1
top, ``sdc`` check                    21 of 21     21 of 21
====================================  ===========  ===========

The slice's register setup runs from ``res_data[56]`` to
``u_bypass.opd_data[72]``. The top's worst output at 900 MHz is
``scan_out[34]``, whose fixed 250 ps budget loses the whole 139 ps, where
it was the AXI feedthrough from ``s_axi_awvalid`` to ``s_axi_wready`` at
800 MHz. The slice's minimum period in its Liberty view is 1,055.6 ps,
which leaves the top 55.4 ps at 900 MHz.

The slack checks took 364 s (slice) and 286 s (top), and the top's
``sdc`` check 1,010 s, with four cores each.

7 Not checked
=============

The whole 900 MHz sign-off of either level was not run, since the
layouts closed at 900 MHz do not exist yet. Hold at FF with the SLVT
swap of section 5.4, and the FF corner of the flat ``par_err`` and
broadcast readings, were not read. The flat readings rest on the kit's
extraction of the release flat timing run, not on sign-off's parasitics.
The loop reading covers the 200 worst endpoints through the stall copies,
not all of them, and the ``par_err`` and broadcast splits of section 4
come from one path each.
