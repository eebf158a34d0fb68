.. ---------------------------------------------------------------------
.. grade_900_closure.rst: both levels closed at 900 MHz
.. ---------------------------------------------------------------------

=====================
900 MHz closure
=====================

1 Design
========

Both levels were laid out again with the flow's constraints at the
900 MHz grade, so that one routed layout of each serves both grades. The
RTL, the floorplans, the Vt choice of each level and every flow setting
but the period are those of release 1.0. The constraints read the period
from ``CLK_PERIOD_PS``, which the Makefile sets to 1111 on each synthesis
and layout command alone (``FLOW_PERIOD_PS``). The top's hold ECO then
took a new margin from the measured gap between the flow's hold and
sign-off's (section 4). Runs g900-1 and g900-2 are listed in
runs/runs.csv.

2 Starting point
================

The release layouts read at 900 MHz, with the budgets of section 13 of the
Fiora-IRF specification, passed setup at both levels: the slice by
+57.0 ps on ``par_err`` and the top by +23.9 ps on ``res_data`` into
``u_slice_0``, in sign-off's slack check. Flat timing of the release
layouts at 900 MHz gave +21.2 ps on the broadcast into ``u_slice_0``,
and the S-cycle loop kept +59.5 ps against the 76 ps reserve of the new
split. The readings are in the 900 MHz budget readings record. No RTL
change or Vt lever was needed to reach positive slack, so the first lever
taken was the flow itself at the grade's period: synthesis, placement,
the clock tree and repair all see 1,111 ps.

3 Layout at 900 MHz (g900-1)
============================

Synthesis at 1,111 ps gave 21,409 slice cells (21,246 at 1,250 ps) and
21,276 top cells (21,264), and estimated both levels met, by 2 ps and
6 ps. The flow's own slacks at SS and FF are listed below, in ps, against
the release build of the same stages.

=========  ===========  ==================  ==================
level      stage        release, 1,250 ps   g900-1, 1,111 ps
=========  ===========  ==================  ==================
slice      9_groute     +81.0 / +12.4       +26.9 / +13.4
slice      11_finish    +97.4 / +14.0       +34.8 / +14.8
top        9_groute     +87.1 / -13.9       +44.5 / +1.0
top        11_finish    +93.4 / -5.5        +51.3 / +2.7
=========  ===========  ==================  ==================

Against a 139 ps shorter period, the slice's setup fell by 62.6 ps and the
top's by 42.1 ps, so repair at the grade's period won back 76 ps and
97 ps. Global route had no overflow at either level. The slice keeps
26,555 cells and 51.4% utilization with no SLVT, and the top 36,146 cells
with 7.8% SLVT (4.9% at release). The outlines are unchanged.

Sign-off's slack check at 900 MHz on g900-1 gave the slice +62.8 ps of
setup and +14.0 ps of hold, and the top +65.9 ps and +4.1 ps. The
slice's first whole 900 MHz run passed 25 checks and failed on power,
IR and the record only: the workload ran its clock at 1.25 ns, and the
configuration now passes the bench ``+period_ns=1.111``. Its later power
and IR run passed (8.94 mW).

4 Hold margin of the ECO
========================

``make hold-gap-top``, against the tables of the top's 900 MHz slack run
on g900-1, compared the flow's hold at FF with sign-off's on 4,166 ends
under 30 ps. The flow read up to 9.8 ps more hold than sign-off, on
``u_slice_7/scan_in[2]`` (33.2 ps against 23.4 ps), where release 1.0 had
read 7.7 ps and the layout before it 7.2 ps. The margin is that gap plus
an allowance of 2.1 ps, the largest rise of the gap seen from one layout to
the next (7.7 to 9.8 ps), which gives 12.0 ps against the earlier 7.5 ps.

With the new margin the ECO (g900-2) found ends that only one of its two
analyses times, whose slacks the timer gives as nan or inf. The stage
stopped on them until such slacks were carried as untimed. It then added
391 delay cells (129 at 7.5 ps) and rerouted 740 nets with no router
violation.

=====================================  ========  ========
figure                                 g900-1    g900-2
=====================================  ========  ========
ECO margin, ps                         7.5       12.0
delay cells added                      129       391
flow's own hold at FF, ps              7.6       12.0
flow's flat hold at FF, top ends, ps   6.9       11.3
sign-off slack run, setup at SS, ps    +65.9     +66.0
sign-off slack run, hold at FF, ps     +4.1      +8.9
largest hold gap, ends under 30 ps     9.8       10.0
largest hold gap, flow under 15 ps     5.9       4.7
=====================================  ========  ========

On g900-2 the largest gap is 10.0 ps, inside the 12.0 ps margin, and no
end has less than 10 ps of hold in the flow.

5 Paths of the closed layout
============================

``make grade-paths`` and ``make loop-paths`` read g900-2 with sign-off's
SS parasitics of the 900 MHz runs. The worst setup slack of each path
group is listed below, in ps.

=================================  =========  =========
group                              800 MHz    900 MHz
=================================  =========  =========
slice: register to ``par_err``     +108.7     +39.7
slice: register to register        +244.9     +105.9
slice: ``res_data`` to register    +200.8     +124.1
top: ``res_data`` to slice         +142.7     +66.0
top: ``clk`` register to register  +239.4     +80.9
top: ``grp_*`` to register         +166.2     +96.7
top: slice to register             +242.8     +103.8
top: register to slice             +251.2     +112.2
top: AXI in to AXI out             +229.2     +173.6
=================================  =========  =========

The slice's ``par_err`` reads 39.7 ps here against sign-off's +62.8 ps,
because this reading takes no clock reconvergence credit. The S-cycle
loop's worst path at 900 MHz runs from ``u_scoreboard.ready[58]`` through
stall copy 2 to the enable of the issue register's clock gate, with
+80.9 ps, above the 76 ps reserve of the specification's split. Its
largest parts over the 200 worst endpoints are the ready bit select
(415.0 ps) and the wait OR (191.0 ps). Of the 771 cells on those paths,
57.7% are RVT, 23.3% LVT and 18.9% SLVT, which the flow's repair chose;
no cell was swapped by hand and no stall copy was added.

Flat timing of g900-2 (``make flat-timing``) passed at both grades. The
slice port registers lie within 40.9 ps of the top's mean at SS, inside
both windows (62.5 and 55.55 ps).

==========================  =========  =========
figure, ps                  800 MHz    900 MHz
==========================  =========  =========
setup at SS                 +162.2     +74.6
hold at FF                  +10.6      +10.6
``par_err`` setup at SS     +244.9     +105.9
broadcast setup at SS       +225.2     +86.2
``par_err`` hold at FF      +78.4      +78.4
broadcast hold at FF        +72.4      +72.4
==========================  =========  =========

6 Not checked
=============

The S-cycle loop reading covers the 200 worst endpoints through the
stall copies. The path readings of section 5 take no clock reconvergence
credit and are not sign-off figures. TT is not timed flat.
