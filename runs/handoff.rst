.. ---------------------------------------------------------------------
.. handoff.rst: hand-off set of both levels and its plain SDC
.. ---------------------------------------------------------------------

=========================
Hand-off runs
=========================

1 Design
========

``make handoff`` builds ``build/handoff/`` with a folder for each level
and a ``SHA256SUMS`` over every file in them. The set is generated and is
not committed. The files of a level and the step that makes each are
listed below.

======================================  ===================================================
file in ``irf_slice/`` or ``irf_top/``  made by
======================================  ===================================================
``LEVEL.gds``                           the GDS merge with the kit cells (``gds-slice``,
                                        ``gds-top``)
``LEVEL.lef``, ``LEVEL.v``,             the view stages (``views-slice``, ``views-top``),
``LEVEL.spef``                          one SPEF for every corner, since ASAP7 has one set
                                        of extraction rules
``LEVEL_SS.lib``, ``_TT``, ``_FF``      the view stages, one corner a session
``LEVEL.odb``                           the routed database (``final.odb``)
``sdc/LEVEL_MODE_CORNER.sdc``           ``make handoff-sdc``, for ``func`` and ``shift``
                                        at SS, TT and FF
``sdc/LEVEL_MODE_CORNER.check``         the check of that SDC, port by port
``timing/MODE_CORNER_setup.rpt``,       the level's whole sign-off run (``make signoff``),
``_hold.rpt``                           both modes at SS and FF
``timing/flat_summary.rpt``,            ``make flat-timing``, the top's set alone
``timing/flat_MODE_CORNER.rpt``
``ir/LEVEL_VDD.png``, ``_VSS.png``      ``make ir-maps``, the power-virus IR drop of each
                                        rail
======================================  ===================================================

The recipe writes and checks the twelve SDC files first, and a failure
of either step fails the set. It then fails with one line for each
missing input, and for each sign-off report, flat timing report or IR
map that is older than the level's ``final.odb``. Sign-off, flat timing
and the IR maps are not run from ``make handoff``, so it reuses what
``make signoff`` leaves. Only then is ``build/handoff/`` emptied and
filled.

2 Plain SDC
===========

The project SDC gives each port budget against the clock arrival at a
reference register, which sign-off's budget procedures pick after the
clock tree. The hand-off SDC names no such procedure and no reference
pin. ``scripts/handoff_sdc.tcl`` reads the routed database, the kit
Liberty of one corner (and the slice view of that corner at the top),
extracts with the kit's rules, sets ``clock_tree_built`` and
``SIGNOFF_MODE`` as sign-off does, and reads the project SDC. The
constraints that the timer then holds are written out again, with each
port delay made a plain number against its clock's source edge, as
listed below.

============  ==================================================
delay         plain number
============  ==================================================
input -max    budget + late clock arrival at the reference
input -min    budget + early clock arrival at the reference
output -max   budget - early arrival - pessimism credit
output -min   budget - late arrival + pessimism credit
============  ==================================================

The timer counts an input delay with a reference pin from that pin's
arrival on the same side, and no clock has a source latency, which the
timer would add to both forms. For an output, the reference stands for
the capturing register, and the timer removes the clock path pessimism
that the launching register shares with it. The credit of each port is
its slack with the project SDC less its slack with pessimism removal
off, rounded to 0.01 ps. It is 9.17 to 22.85 ps on the slice and 9.32 to
78.45 ps on the top at SS. The largest credits are on the AXI outputs,
whose registers share nearly all of the ``axi_clk`` tree with the
reference. A comment above each group of ports gives its budgets and
credit, and the header names the reference pins and their arrivals.

The top bounds its resets with ``set_max_delay -ignore_clock_latency``
from ``rst_n`` and ``axi_rst_n``. Such a bound takes an output delay as
its bare number, so the hand-off SDC adds a bound from the same port to
each output whose delay changed, with the first bound plus that change
(752.36 ps from ``rst_n`` to ``grp_stall`` at SS). The timer variable
``sta_preset_clear_arcs_enabled`` is carried over as well.

Since every number holds the clock arrival of one corner, each SDC serves
its own corner alone, and its header says so.

3 Check
=======

The check reads the written SDC in a new session and times every port
again. It fails on a ``source`` line, on sign-off's budget procedures,
on a warning that the project SDC does not give too, on a port with a
slack under one SDC alone, and on a port slack or worst slack of the
design that differs by more than 0.1 ps. At the top both SDCs give the
router's warning STA-3793 on the tied ``scan_en`` pins of the slice
models, which is therefore accepted.

``make handoff`` ran after the release run (``make signoff`` at commit
cfdbd06, Sign-off runs, section 5), in the same clone and build folder,
and wrote and checked the twelve SDC files on the release databases. All
passed. The worst port slacks with the project SDC and with the plain SDC
are listed below, in ps, with the largest difference at any port.

=============  =====  ======  =========  =========  =======  =======  ==========
level          mode   corner  setup,     setup,     hold,    hold,    largest
                              project    plain      project  plain    difference
=============  =====  ======  =========  =========  =======  =======  ==========
``irf_slice``  func   SS          98.05      98.04    52.67    52.67       0.004
``irf_slice``  func   TT         185.10     185.10    28.59    28.59       0.003
``irf_slice``  func   FF         233.31     233.32    14.37    14.37       0.004
``irf_slice``  shift  SS        7217.14    7217.13    52.67    52.67       0.005
``irf_slice``  shift  TT        7310.59    7310.59    28.59    28.59       0.004
``irf_slice``  shift  FF        7350.76    7350.76    14.37    14.37       0.004
``irf_top``    func   SS          97.36      97.36    44.72    44.72       0.004
``irf_top``    func   TT         275.40     275.40    19.82    19.82       0.004
``irf_top``    func   FF         345.87     345.87     7.63     7.63       0.005
``irf_top``    shift  SS        7253.03    7253.02    44.72    44.72       0.006
``irf_top``    shift  TT        7484.92    7484.92    19.82    19.82       0.006
``irf_top``    shift  FF        7616.37    7616.37     7.63     7.63       0.005
=============  =====  ======  =========  =========  =======  =======  ==========

The slice has 693 ports and the top 2,517, clocks left out. The
differences come from the rounding of the credit. The first trial of the
step, on the top of commit 402be9b, gave the same slice figures and
5.04 ps of port hold at the top at FF, before the ECO round of the
release.

The four SDC files at SS of that trial were also read once in OpenSTA
3.1.0, with the routed netlists and the SS Liberty but no parasitics, and
gave no warning beyond those of the kit's Liberty files.

4 Self-test
===========

``make handoff-selftest`` checks three copies of the slice's ``func``
SDC at SS, each of which must fail: ``res_data`` 1 ps later on
``-max``, ``par_err`` without its output delays, and an input delay on a
port that the slice lacks. All three fail as they must::

    HANDOFF FAIL: irf_slice_func_SS: res_data[0] setup slack 154.9033 ps
      with the plain SDC, 155.9034 ps with the project's
    HANDOFF FAIL: irf_slice_func_SS: par_err[0] has a setup slack with one
      SDC alone (project '119.163391', plain '')
    HANDOFF FAIL: irf_slice_func_SS: warning: [WARNING STA-0366] port
      'no_such_port' not found.

A missing database, SDC or slack file fails the check as well.

5 Set of the release
====================

``make handoff`` wrote 65 files, 485 MB in all, into ``build/handoff/``
with their ``SHA256SUMS``, from the release databases and the reports and
maps of the release run. Its input check found every file present and
newer than the level's database. The flat timing summary in the set reads
FLAT TIMING PASS (setup +118.1 ps at SS, hold +2.4 ps at FF).

5.1 Timing summaries in the set
-------------------------------

The set carries sign-off's setup and hold reports of both modes at SS and
FF for each level, and the flat run's reports. The worst slacks of the
release run's whole sign-off of each level are listed below, in ps as
setup / hold, from each run's report.json.

=============  =====  ================  ================  ================
level          mode   SS                TT                FF
=============  =====  ================  ================  ================
``irf_slice``  func   +126.0 / +48.2    +196.6 / +26.6    +235.6 / +12.0
``irf_slice``  shift  +7243.8 / +48.2   +7322.6 / +26.6   +7367.4 / +12.0
``irf_top``    func   +100.6 / +29.4    +273.4 / +15.8    +346.6 / +6.1
``irf_top``    shift  +7318.2 / +29.4   +7530.2 / +15.8   +7649.8 / +6.1
=============  =====  ================  ================  ================

The flat run's summary in the set gives setup +118.1 ps at SS and hold
+2.4 ps at FF in both modes (Flat timing runs, section 6). The top's
``timing/func_FF_hold.rpt`` lists five paths of each clock group. The
worst of the ``clk`` group has +6.1 ps, and the worst of the ``axi_clk``
group +6.9 ps, from ``s_axi_wdata[15]`` into
``u_axi_regs.inj_mask_request[7]`` behind the ``axi_clk`` root delay
chain of 13 cells.

6 Not checked
=============

The check compares two sessions of the router's timer. Sign-off picks
its reference registers and extracts in a session of its own, so its
port slacks can differ from the figures above by the gap between the two
references and the two extractions. For hold at the top, ``make
hold-gap-top`` measures the extraction part end by end (Sign-off runs,
section 2). The gap of the port references was not measured.

The pessimism credit at the outputs follows sign-off's reading of the
reference register as the capturing register. A capturing register in
the integrating design shares the block's tree only up to the clock
port, so it would not earn that credit. It is kept here so that the
plain SDC reproduces the signed-off slack, and the comments give each
group's credit so that an integrator can take it out.

The step refuses what it does not convert, rather than passing it on: a
clock latency, a reference on a falling clock edge, a clock with two
reference pins, and a bound with ``-ignore_clock_latency`` that names
its end points or edges. None occurs in the present SDC files. Paths
inside a level are compared only through the worst setup and hold slack
of the design.

7 Both speed grades
===================

The set carries the plain SDC of each level, mode and corner at both
grades, named with the grade in MHz (``sdc/irf_slice_func_SS_800.sdc``
beside ``sdc/irf_slice_func_SS_900.sdc``, and the same for each
``.check``). The 800 MHz step runs with ``CLK_PERIOD_PS`` removed from
its environment and the 900 MHz step with ``CLK_PERIOD_PS=1111`` on that
command alone, and the write step fails if the variable does not give the
period of its grade. The header of each file gives the grade and period,
and lists every port budget of the project SDC at that grade, with its
expression where it is a share of the period, for example
``0.448 x 1111 + 40`` (537.728 ps) for ``res_data`` of the slice. The
900 MHz port delays carry these budgets as the timer computes them,
without rounding. The check also fails if the header names another grade
than the one it is checked at.

Sign-off's setup and hold reports are taken from both runs of each level,
``build/signoff/LEVEL`` at 800 MHz and ``build/signoff/LEVEL_900`` at
900 MHz, as ``timing/MODE_CORNER_GRADE_CHECK.rpt``. A missing or stale
report of either grade fails the set as before. The set then holds 105
files, 50 for the slice and 55 for the top, against 65 in section 5.

7.1 Run on the release databases
--------------------------------

The write and check steps of all 24 SDC files ran on the release
databases of section 3 with the graded constraints of commit 60e2dc0, on
four cores, and took 3 min 24 s. All 24 passed. The 800 MHz files are
identical to those of the release run outside their comments, and give
the figures of section 3. The 900 MHz results are listed below, in ps,
with the largest port difference of each grade.

=============  =====  ======  =========  =========  =======  =======  ==========  ==========
level          mode   corner  setup,     setup,     hold,    hold,    largest     largest
                              project    plain      project  plain    diff. 900   diff. 800
=============  =====  ======  =========  =========  =======  =======  ==========  ==========
``irf_slice``  func   SS          29.05      29.04    52.67    52.67       0.004       0.004
``irf_slice``  func   TT         116.10     116.10    28.59    28.59       0.003       0.003
``irf_slice``  func   FF         164.31     164.32    14.37    14.37       0.004       0.004
``irf_slice``  shift  SS        7217.14    7217.13    52.67    52.67       0.005       0.005
``irf_slice``  shift  TT        7310.59    7310.59    28.59    28.59       0.004       0.004
``irf_slice``  shift  FF        7350.76    7350.76    14.37    14.37       0.004       0.004
``irf_top``    func   SS          20.64      20.64    44.72    44.72       0.004       0.004
``irf_top``    func   TT         198.67     198.67    19.82    19.82       0.004       0.004
``irf_top``    func   FF         280.28     280.28     7.63     7.63       0.005       0.005
``irf_top``    shift  SS        7253.03    7253.02    44.72    44.72       0.005       0.006
``irf_top``    shift  TT        7484.92    7484.92    19.82    19.82       0.006       0.006
``irf_top``    shift  FF        7616.37    7616.37     7.63     7.63       0.005       0.005
=============  =====  ======  =========  =========  =======  =======  ==========  ==========

The worst port of the slice in func mode is a ``par_err`` output at every
corner, and its setup slack falls by 69.0 ps, because the output budget
falls by 70 ps against 139 ps of period. At the top at SS the worst port
is ``res_data[448]``, whose slack falls by 76.7 ps (0.552 x 139 ps). The
worst port in shift mode is a ``scan_out`` output on the 10,000 ps tester
clock, which does not change with the grade.

7.2 Self-test
-------------

``make handoff-selftest`` now checks the three copies of section 4 at
800 MHz and two more at 900 MHz: the 900 MHz file with the ``res_data``
delays of the 800 MHz file, and the 800 MHz file itself. A 900 MHz write
without ``CLK_PERIOD_PS`` must fail as well. All six fail as they must::

    HANDOFF FAIL: irf_slice_func_SS_900: res_data[0] setup slack 16.9033 ps
      with the plain SDC, 79.1754 ps with the project's
    HANDOFF FAIL: irf_slice_func_SS_900: the header gives the 800 MHz
      grade (1250 ps), not 900 MHz (1111 ps)
    HANDOFF FAIL: the 900 MHz grade needs a period of 1111 ps, but
      CLK_PERIOD_PS is unset

7.3 Not run
-----------

``make handoff`` itself was not run. Its layout prerequisites would be
rebuilt, because the release databases were made with the constraint
text before commit 60e2dc0, and the 900 MHz sign-off reports did not
exist. The file list of 105 was read from the make variables, and the
input check alone failed on the 32 missing sign-off reports of both
grades, as it must. The 900 MHz figures above come from the release
layouts, which were closed at 800 MHz, and not from a layout closed at
900 MHz.

7.4 Set of release 1.1
----------------------

The hand-off set of release 1.1 was built by ``make handoff`` after the
release run (``make signoff`` at commit 254e28a, Sign-off runs, section
1), in the same clone and build folder, in 186 s: 105 files listed in
SHA256SUMS. All 24 plain SDC files passed their check, with a largest
port difference of 0.0059 ps, and ``make handoff-selftest`` passed on the
same build.
