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

5 Not checked
=============

The routed top holds six shorts that the router left, on M2 and M6 at
about (175 to 183, 178 to 183) um in the north strip. Extraction warned
on the twelve nets involved and timed each alone, so the figures above
assume that these shorts are mended without changing those nets much.

The top SDC picks its reference register at the mean of every register
in the flat design, the slices' included, where sign-off picks it among
the top's own registers. The port budgets therefore count from a
register a few ps away from the one that sign-off uses. Both SPEF files
are written without coupling capacitance, and the TT corner is not timed.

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
and 22.5 ps early at FF. The miss stands in the pending list, and the
next ECO round takes a margin of 15 ps at FF.
