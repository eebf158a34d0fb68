.. ---------------------------------------------------------------------
.. flat_timing.rst: flat timing of the top with its eight slices
.. ---------------------------------------------------------------------

=========================
Flat timing runs
=========================

1 Design
========

``make flat-timing`` times ``irf_top`` flat, with each of the eight slice
instances linked to the routed slice netlist and annotated with the slice
SPEF (``read_spef -path u_slice_k``). The Liberty view of the slice is
never read, so a missing slice netlist stops the link. The top's netlist
and SPEF are written from its routed database and extracted with the
kit's rules. Until the routed database exists they are taken from the
globally routed one with estimated wires, and the report says so.

The top's own SDC of each mode is read unchanged, with ``SIGNOFF_MODE``
set as in sign-off, so ``scan_en`` is held low in ``func``. The SDC
carries the 5% derates and the uncertainty of 35 ps (setup) and 10 ps
(hold). Each mode and corner (``func`` and ``shift``, SS and FF) is timed
in a session of its own. A session fails on negative slack, on a warning
while the SDC is read, on a loaded net without parasitics, and on a slice
port register outside the window below. Each session writes
``build/flat_timing/MODE_CORNER.rpt``, and the summary goes to
``summary.rpt``.

A port register of a slice takes a slice port on D, SI or QN through
buffers, delay cells and inverters alone. The inverters are counted
because the scan flops have QN alone. Each slice has 684 such registers,
listed below by port.

==========  =========  ==========  =========
port        registers  port        registers
==========  =========  ==========  =========
rd_addr     140        opd_data    160
byp_sel     140        res_data    96
wr_addr     84         par_err     20
chk_en      20         scan_in     4
wr_en       12         scan_out    4
par_inj     12
==========  =========  ==========  =========

Every clock arrival is taken midway between the early and the late one,
as sign-off takes its mean. Every port register must lie within 62.5 ps
(5% of the ``clk`` period) of the mean arrival at the top's own ``clk``
registers, clock gates left out. The same window holds in ``shift``,
since the tree is the same there.

2 Results on the routed top
===========================

The run rests on ``build/irf_top/final.odb`` of 11:10 and on the
signed-off slice (``build/irf_slice/final.odb`` through its views). It
takes two minutes for the four sessions. The slack of each mode and
corner is listed below, in ps. The run passes.

======  ======  =======  =========  =====  ========
mode    corner  setup    setup TNS  hold   hold TNS
======  ======  =======  =========  =====  ========
func    SS      +26.4    0          +20.2  0
func    FF      +349.8   0          +1.4   0
shift   SS      +7206.8  0          +20.2  0
shift   FF      +7560.2  0          +1.4   0
======  ======  =======  =========  =====  ========

The clock arrivals in ``func`` are listed below, in ps. Those in
``shift`` are the same.

=================================  ======  ======  ======  ======
group                              corner  min     mean    max
=================================  ======  ======  ======  ======
top ``clk`` registers (2,957)      SS      448.4   460.8   485.1
top ``axi_clk`` registers (56)     SS      474.1   476.4   478.6
slice port registers (8 x 684)     SS      435.5   445.9   456.6
top ``clk`` registers              FF      253.5   262.8   281.1
top ``axi_clk`` registers          FF      272.7   274.6   277.2
slice port registers               FF      250.7   261.4   270.6
=================================  ======  ======  ======  ======

No slice port register is outside the window. The slices' figures are
listed below, with the arrival at each slice's ``clk`` pin and the
farthest port register from the top's mean, in ps.

==========  ===========  ===========  ===========  ===========
slice       clk pin, SS  farthest SS  clk pin, FF  farthest FF
==========  ===========  ===========  ===========  ===========
u_slice_0   247.8        -14.4        146.3        +5.6
u_slice_1   244.0        -17.6        142.6        -4.9
u_slice_2   236.6        -24.8        135.2        -12.1
u_slice_3   249.1        -12.5        147.6        +7.4
u_slice_4   247.6        -14.6        146.3        +5.7
u_slice_5   236.9        -25.3        136.5        -11.5
u_slice_6   248.2        -13.2        146.7        +6.8
u_slice_7   248.2        -15.2        148.7        +7.8
==========  ===========  ===========  ===========  ===========

The insertion delay inside a slice, from its ``clk`` pin to its port
registers, is 199.7 to 201.7 ps at SS and 117.1 to 118.1 ps at FF. At SS
the port registers sit 10 to 25 ps ahead of the top's registers, since
the slice view gives 214 ps and more for the tree inside. The spread of
the top's ``clk`` registers and the slice port registers together is
49.6 ps at SS and 30.4 ps at FF. The ``clk`` pins of ``u_slice_2`` and
``u_slice_5`` are reached about 11 ps earlier than those of the others.

The worst setup path runs from the select broadcast of the top into
``u_slice_7``, through the slice's input buffer and the hold cell on the
select port::

     514.1  514.1   clock network delay (propagated)
     120.0  634.1 v u_bypass_ctrl.byp_sel[61]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     376.5 1116.9 ^ rebuffer8149/Y (BUFx3_ASAP7_75t_R)
      62.5 1506.8 ^ u_slice_7/input4215/Y (BUFx2_ASAP7_75t_R)
      86.3 1593.2 ^ u_slice_7/hold5702/Y (HB4xp67_ASAP7_75t_R)
            26.4   slack (MET)

The worst hold path at FF crosses from ``clk`` to ``axi_clk``, from the
error log to the AXI read data (``u_error_log.err_mask[0]`` to
``u_axi_regs.rdata_q[16]``, +1.4 ps), where ``axi_clk`` reaches its
registers 11.8 ps after the top's ``clk`` mean. Hold from ``res_data``
into the slices' stage 1 registers is +9.5 ps at FF, against +12.0 ps in
the slice's own sign-off.

3 Results on the globally routed top
====================================

Before the top was routed, the run rested on
``build/irf_top/9_groute.odb``, with wires estimated from the global
routes and the kit's extraction rules. The figures of ``func`` are
compared with the routed ones below, in ps.

==================================  =========  =========
figure                              9_groute   final
==================================  =========  =========
setup, SS                           +54.0      +26.4
hold, FF                            -6.3       +1.4
top ``clk`` mean, SS                436.1      460.8
top ``axi_clk`` mean, SS            473.6      476.4
farthest slice port register, SS    -18.0      -25.3
top ``clk`` mean, FF                250.8      262.8
top ``axi_clk`` mean, FF            273.6      274.6
farthest slice port register, FF    +13.3      -12.1
==================================  =========  =========

The estimate failed on hold at FF (-6.3 ps, TNS -14.0 ps), on the same
crossing from the error log to the AXI read data. The estimates put the
``clk`` tree 25 ps short at SS, and ``axi_clk`` 37.5 ps after it.
With the platform's wire values in place of the extraction rules, as the
top's own stages estimate, the ``clk`` mean came to 486.5 ps at SS
instead, so estimates of the top's clock were good to about 25 ps either
way.

4 Self-test
===========

``make flat-timing-selftest`` times ``func`` at SS twice, from the top's
netlist and SPEF of the last run, and both runs must fail. The first
reads a copy of the ``func`` SDC with ``clk`` at 1,000 ps, and the second
reads the slice SPEF onto ``u_slice_9``, which does not exist. Both fail
as they must::

    FLAT TIMING FAIL
    func SS: setup slack -317.7 ps
      FLAT FAIL: slice parasitics for u_slice_9: read_spef -path: no instance u_slice_9.

A missing slice SPEF, or a slice instance without one, fails as well.

5 Results after the route closure and the hold ECO
==================================================

The top was placed again with the strip over the monitor channel held to
a lower density, routed with no violation, and mended for hold at FF by
the ECO stage with an 8 ps margin. The flat run on that final database
(commit 402be9b) misses hold at FF, as listed below in ps.

======  ======  =======  =========  =====  ========
mode    corner  setup    setup TNS  hold   hold TNS
======  ======  =======  =========  =====  ========
func    SS      +116.0   0          +10.9  0
func    FF      +345.9   0          -4.5   -14.5
shift   SS      +7244.4  0          +10.9  0
shift   FF      +7605.6  0          -4.5   -14.5
======  ======  =======  =========  =====  ========

The ten ends that miss are top registers: scan links into
``u_bypass_ctrl`` (``launch_mask[6]`` of ``g_write[10]`` by 4.5 ps,
``rd_addr[85]`` by 2.6 ps) and issue group inputs into ``u_issue``
(``skid_src_valid``, ``src_valid``, ``dst_valid``, 0.1 to 1.7 ps). The
top's own sign-off meets hold at FF on the same database. The flat run
references the port delays to a mean arrival that includes the slices'
registers, which reach the clock earlier, and extracts the top itself, so
it reads a few ps less hold than sign-off. Every slice port register lies
within the window: the farthest is 39.3 ps early at SS (``u_slice_0``)
and 22.5 ps early at FF. Section 6 gives the cause and the fix.

6 Results after the ECO against both analyses
=============================================

The miss of section 5 came from the port reference. The top's constraints
pick the register at the mean clock arrival. In the top's own analysis
that is a top register, ``u_scoreboard.producer[192]`` at 270.5 ps at FF,
while the flat run takes the mean over the slices' registers too and picks
a register at 257.0 ps. Every path from an input port therefore starts
13.5 ps earlier in the flat run, and the top's own extraction differs from
sign-off's by a few ps more. The worst end is listed below, in ps.

============================================  =========  =========  =====
``g_write[10].launch_mask[6]/SI``, FF         reference  capture    hold
============================================  =========  =========  =====
ECO stage, the top's own analysis             270.5      311.3      +9.0
top sign-off                                  270.5      316.0      +3.9
flat run                                      257.0      311.3      -4.5
============================================  =========  =========  =====

The ECO stage took only ends under its 8 ps margin in its own analysis, so
it left this end alone. It now runs the flat analysis at FF in both modes
on the routed top (``FLAT_HOLD_LIMIT``), reads the hold ends of the top's
registers that it lists, and judges every end by the lower of the two
slacks. The margin covers the flow's extraction, measured against sign-off
by ``make hold-gap-top`` (Sign-off runs, section 6): the flow reads up to
7.2 ps more hold than sign-off on the 4,358 top ends under 30 ps at FF,
so the margin is 7.5 ps. Scan links are mended on the SI pin alone, which
leaves the functional D path as it was. After the route the stage runs the
flat analysis again and fails unless it passes.

On the routed top of the release build the stage added 169 delay cells and
rerouted 317 nets with no router violation. Its figures are listed below,
in ps, from ``build/irf_top/reports/12_eco_timing.rpt``.

==============================  =========  =========
figure                          before     after
==============================  =========  =========
own analysis, hold at FF        -5.5       +7.6
own analysis, setup at SS       +93.4      +93.4
flat, worst top end at FF       -12.5      +7.2
flat analysis at FF             fails      passes
delay cells                                169
==============================  =========  =========

Of the 169 cells, 135 went to ``u_issue``, on ends that the issue group
inputs reach and that only the flat analysis put under the margin, 31 to
``u_bypass_ctrl``, and one each to ``u_axi_regs`` and ``u_core_reset``.
The least setup slack at SS on a mended end is +112.0 ps
(``u_issue.src_valid[19]``).

``make flat-timing`` in the release run (``make signoff`` at commit
cfdbd06, Sign-off runs, section 5) passes on the mended top. Its slacks
are listed below, in ps.

======  ======  =======  =========  =====  ========
mode    corner  setup    setup TNS  hold   hold TNS
======  ======  =======  =========  =====  ========
func    SS      +118.1   0          +28.9  0
func    FF      +345.9   0          +2.4   0
shift   SS      +7246.5  0          +28.9  0
shift   FF      +7614.7  0          +2.4   0
======  ======  =======  =========  =====  ========

The least hold at FF is now on ``res_data`` into the stage 1 registers of
``u_slice_4`` (``res_data[230]`` to ``u_bypass.stage1[30]``), whose port
registers are clocked 3.7 ps after the top's mean at FF while the flat
port reference sits 26 ps before it. The top's own ends have +7.2 ps or
more, the ``clk`` to ``axi_clk`` crossing +9.2 ps, and the paths out of
the slices +26.2 ps. The slice's own sign-off gives +12.0 ps on its
``res_data`` ends, so the flat analysis reads 9.6 ps less there. The
ECO stage mends only the top's own registers, since a slice end can take
delay only on the top's net to the slice pin, and it leaves this path with
2.4 ps over the 10 ps of hold uncertainty.

Every slice port register lies within the window: the farthest is 39.3 ps
early at SS (``u_slice_0``) and 22.5 ps early at FF, and the spread of the
top's ``clk`` registers and the slice port registers together is 63.7 ps at
SS and 37.5 ps at FF.

7 Not checked
=============

The routed top of section 2 held six shorts that the router left, on M2
and M6 at about (175 to 183, 178 to 183) um in the north strip, so its
figures assumed that they would be mended without changing those nets
much. The tops of sections 5 and 6 were routed with no violation.

The top SDC picks its reference register at the mean of every register
in the flat design, the slices' included, where sign-off picks it among
the top's own registers, 13.5 ps later at FF. The ECO stage takes both
into account, but sign-off never times the flat design. Both SPEF files
are written without coupling capacitance, and the TT corner is not timed.

8 Speed grades
==============

The flat run reads the grade as the constraints do, from
``CLK_PERIOD_PS`` (1250 ps when unset, 1111 ps for 900 MHz).
``make flat-timing`` writes the top's netlist and SPEF once into
``build/flat_timing``, since the parasitics do not depend on the grade,
and then times both grades from them: 800 MHz with ``CLK_PERIOD_PS``
removed into ``build/flat_timing/800``, and 900 MHz with
``CLK_PERIOD_PS=1111`` on that command alone into
``build/flat_timing/900``. Both grades run even when one fails, and
either failing fails the target. The two summaries are joined in
``build/flat_timing/summary.rpt``, and each mode and corner report that
both grades finished in ``build/flat_timing/MODE_CORNER.rpt``, so the
hand-off set takes them from the same paths as before. The ECO stage
still calls the script once, at the flow's grade. Its hold ends of
``build/irf_top/11_finish.odb`` at FF, both modes at 900 MHz, were the
same line for line with the script before and after this change.

The port window is 5% of the ``clk`` period that the timer holds after
the ``func`` SDC is read, which gives 62.5 ps at 800 MHz and 55.55 ps at
900 MHz. A ``shift`` session takes the period of the ``func`` session of
its run, because ``clk`` carries the tester clock there. Each summary
gives the grade, the period and the window.

Two end-to-end rows are timed in every mode and corner, for setup and
hold, and each reports its worst slack and endpoint. A row fails on
negative slack and on finding no path.

==========  ===============================================================
row         paths
==========  ===============================================================
par_err     from the ``u_parity.par_err`` flops of each slice through its
            ``par_err`` pins to the registers and clock gates of
            ``u_error_log``
broadcast   from the top's registers through the slice pins ``rd_addr``,
            ``byp_sel``, ``chk_en``, ``wr_addr``, ``wr_en`` and ``par_inj``
            to the slices' registers
==========  ===============================================================

8.1 Results on the release layouts
----------------------------------

``make flat-timing`` on the release databases (``build/irf_top/final.odb``
and the slice's views) passes at both grades and took 1 min 38 s at four
threads. The slacks are listed below, in ps.

======  ======  =========  ========  =========  ========
mode    corner  setup 800  hold 800  setup 900  hold 900
======  ======  =========  ========  =========  ========
func    SS      +118.1     +28.9     +21.2      +28.9
func    FF      +345.9     +2.4      +289.8     +2.4
shift   SS      +7246.5    +28.9     +7246.5    +28.9
shift   FF      +7614.7    +2.4      +7614.7    +2.4
======  ======  =========  ========  =========  ========

The setup of the end-to-end rows in ``func`` is listed below, in ps, with
the worst endpoint, which is the same at both grades. In ``shift`` both
rows have over 8,900 ps of setup.

==========  ======  =========  =========  ====================================
row         corner  setup 800  setup 900  endpoint
==========  ======  =========  =========  ====================================
par_err     SS      +235.9     +96.9      ``u_error_log.error_mask_q[2]``
par_err     FF      +631.0     +492.0     ``u_error_log.error_total_q[2]``
broadcast   SS      +160.2     +21.2      ``u_slice_0/u_bypass.select_q[94]``
broadcast   FF      +621.2     +482.2     ``u_slice_0/u_read.rd_addr_q[83]``
==========  ======  =========  =========  ====================================

Their hold is the same at both grades and in both modes, as listed below
in ps.

==========  ======  ======  ====================================
row         corner  hold    endpoint
==========  ======  ======  ====================================
par_err     SS      +139.4  ``u_error_log.error_mask_q[2]``
par_err     FF      +56.9   ``u_error_log.error_mask_q[2]``
broadcast   SS      +189.4  ``u_slice_6/u_bypass.select_q[97]``
broadcast   FF      +71.8   ``u_slice_1/u_array.par_inj_q[5]``
==========  ======  ======  ====================================

At 900 MHz the worst setup path of the design is the broadcast row itself,
from ``u_bypass_ctrl.byp_sel[94]`` into ``u_slice_0`` with +21.2 ps at SS,
and ``res_data`` into the slices has +41.4 ps. Hold and the clock
arrivals do not depend on the grade. The farthest slice port register is
39.3 ps early at SS (``u_slice_0``), inside both windows.

8.2 Self-test
-------------

``make flat-timing-selftest`` now edits the ``clk`` line that reads
``-period $period`` and has a third bad input, the ``func`` SDC with
``set_false_path -through`` the slices' ``par_err`` pins. Each case is
timed in ``func`` at SS at 800 MHz, and each fails as it must. The third
fails on the ``par_err`` row alone::

    FLAT TIMING FAIL
    func SS: setup slack -296.9 ps
    func SS: par_err setup slack -14.1 ps at u_error_log.error_mask_q[2]$_SDFF_PP0_/D
    func SS: broadcast setup slack -89.8 ps at u_slice_0/u_bypass.select_q[94]$_DFF_P_/D
      FLAT FAIL: slice parasitics for u_slice_9: read_spef -path: no instance u_slice_9.
    FLAT TIMING FAIL
    func SS: par_err setup: no path is timed
    func SS: par_err hold: no path is timed

A run with ``CLK_PERIOD_PS=1000`` given to the 800 MHz command, which the
constraints refuse, failed that grade, still passed 900 MHz and failed
the target. The release layouts were closed with the older constraint
text, and the TT corner is not timed at either grade.
