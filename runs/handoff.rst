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

8 Plain SDC without the pessimism credit
========================================

The output delays of sections 2 and 7 held sign-off's credit for clock
path pessimism between each launching register and the reference
register. A capturing register of the chip shares the block's clock tree
only up to the clock port and does not earn that credit, so the
integrator had to take it out of every group of outputs. The write step
now leaves it out. An output delay is its budget less the early arrival
at the reference (``-max``) or the late one (``-min``), and the credit
terms of the table in section 2 no longer apply. On the present
databases the credit was 10.17 to 31.54 ps at the slice and 11.02 to
74.71 ps at the top at SS (5.17 to 11.50 ps and 6.14 to 40.37 ps at FF),
the largest on ``s_axi_rdata``.

The check now compares each port with its slack under the project SDC
with pessimism removal off, which the write step already computed. The
worst slack of the design is compared with the lesser of the project's
worst slack and the worst of those port slacks, because the credit is
given up at the ports alone. Each check report also lists the worst
setup and hold slack of each port group, with the plain SDC and with the
project SDC and its credit, and the log gets a line for each group with
a negative slack. The groups follow the port sections of the project
SDC, as listed below, and a timed port outside every group fails the
check.

=============  =============================================================
level          groups
=============  =============================================================
``irf_slice``  ``res_data``, ``opd_data``, ``broadcast`` (``rd_addr``,
               ``byp_sel``, ``chk_en``, ``wr_addr``, ``wr_en``, ``par_inj``),
               ``par_err``, ``scan``
``irf_top``    ``results``, ``operands`` (with ``opd_valid``), ``issue``,
               ``stall``, ``axi_in``, ``axi_out``, ``scan``, ``resets``
=============  =============================================================

A third step of the script (``HANDOFF_STEP=table``, in plain Tcl) gathers
the groups of both levels, grades and modes at SS and FF from the check
reports into runs/handoff_port_slack.txt. It fails on a missing report,
on a report whose check failed, on a missing group and on an unparsed
group line.

8.1 Run
-------

The 24 SDC files were written and checked in build/handoff_sdc_nocredit
on the routed slice and the ECO'd top of the build folder, one step at a
time, in 4 min 23 s. A dry run lists every layout stage, since their
content stamps are always remade, so the stamps were first recomputed
outside make and found equal to those on disk. The three layout inputs of the
SDC rules were then marked old to keep every layout stage out::

    make -o build/irf_slice/11_finish.odb -o build/irf_top_eco/12_eco.odb \
      -o build/irf_slice/views/irf_slice_SS.lib \
      HANDOFF_WORK=build/handoff_sdc_nocredit handoff-sdc

All 24 passed, with a largest port difference of 0.002 ps, and no group
has a negative slack. The slice's check at ``func`` SS, 800 MHz, reads::

    irf_slice_func_SS_800: 693 ports, worst port setup 94.0015 / 94.0015 ps,
      worst setup 94.0015 / 94.0015 ps, worst port hold 58.0993 / 58.0993
      ps, worst hold 49.0892 / 49.0892 ps (project / plain), largest port
      difference 0.0001 ps, 0 warnings: PASS

The groups whose worst slack changes in ``func`` mode are listed below,
in ps, with the credit and without it. Hold does not depend on the grade.
The inputs, ``resets`` and the setup of ``axi_out`` keep their slack,
since no credit reaches their worst paths (the worst ``axi_out`` setup is
the path from ``s_axi_awvalid`` to ``s_axi_wready``).

=============  ============  =====  =====  =========  =======  =========  =======
level          group         check  grade  SS,        SS,      FF,        FF,
                                           credited   plain    credited   plain
=============  ============  =====  =====  =========  =======  =========  =======
``irf_slice``  ``opd_data``  setup  800       396.18   386.00     547.66   538.41
``irf_slice``  ``opd_data``  setup  900       312.78   302.60     464.26   455.01
``irf_slice``  ``opd_data``  hold   both       96.28    86.11      44.72    35.48
``irf_slice``  ``par_err``   setup  800       104.18    94.00     227.63   222.46
``irf_slice``  ``par_err``   setup  900        35.18    25.00     158.63   153.46
``irf_slice``  ``par_err``   hold   both      110.56    88.64      41.39    36.22
``irf_slice``  ``scan``      setup  800       292.95   276.42     406.62   401.44
``irf_slice``  ``scan``      setup  900       153.95   137.42     267.62   262.44
``irf_top``    ``operands``  setup  800       308.95   279.91     494.58   471.57
``irf_top``    ``operands``  setup  900       225.55   196.51     411.18   388.17
``irf_top``    ``operands``  hold   both       64.03    53.00      18.80    12.66
``irf_top``    ``stall``     setup  800       268.77   239.74     393.55   370.53
``irf_top``    ``stall``     setup  900       206.50   177.46     331.27   308.26
``irf_top``    ``stall``     hold   both      137.68   108.64      65.24    42.22
``irf_top``    ``axi_out``   hold   both       58.64    31.92      17.31     5.28
``irf_top``    ``scan``      setup  800       316.00   304.98     629.77   623.63
``irf_top``    ``scan``      setup  900       177.00   165.98     490.77   484.63
=============  ============  =====  =====  =========  =======  =========  =======

The least margins without the credit are +25.00 ps of setup on
``par_err`` of the slice at SS, 900 MHz, and +5.28 ps of hold on the AXI
outputs of the top at FF, which is now the worst hold of the top's plain
SDC at FF. In ``shift`` mode the functional groups have the 10,000 ps
tester period, and the ``scan`` groups give the figures of ``func`` mode
in hold and +7,226.42 ps (slice) and +7,304.98 ps (top) in setup at SS.

8.2 Self-test and bad inputs
----------------------------

``make HANDOFF_WORK=build/handoff_sdc_nocredit
HANDOFF_SELFTEST=build/handoff_sdc_nocredit/selftest handoff-selftest``
passed in 17 s. Its five SDC copies and the 900 MHz write without its
period fail as before::

    HANDOFF FAIL: irf_slice_func_SS_800: res_data[0] setup slack 214.2231 ps
      with the plain SDC, 215.2231 ps with the project's
    HANDOFF FAIL: irf_slice_func_SS_800: par_err[0] has a setup slack with
      one SDC alone (project '97.300872', plain '')
    HANDOFF FAIL: irf_slice_func_SS_800: warning: [WARNING STA-0366] port
      'no_such_port' not found.
    HANDOFF FAIL: irf_slice_func_SS_900: res_data[0] setup slack 76.2231 ps
      with the plain SDC, 138.4950 ps with the project's
    HANDOFF FAIL: irf_slice_func_SS_900: the header gives the 800 MHz
      grade (1250 ps), not 900 MHz (1111 ps)
    HANDOFF FAIL: the 900 MHz grade needs a period of 1111 ps, but
      CLK_PERIOD_PS is unset

Four more bad inputs were run by hand in the same folder, and each
failed. The slice's ``func`` SS, 800 MHz SDC as the previous write step
makes it, with the credit, fails the new check 369 times, on the worst
setup of the design (104.17 ps against 94.00 ps) and on every credited
output, for example ``opd_data[0] setup slack 484.8360 ps with the plain
SDC, 474.6660 ps with the project's``. A slack file of the previous write
step, which holds the credited slacks alone, fails with ``lacks the
uncredited port slacks, so it must be written again``. A copy of the
script without the ``par_err`` group fails with ``par_err[0] is in no
port group``. The table step fails on copies of the reports with one
report removed, one group value replaced by ``n/a``, one verdict changed
to FAIL and one group line removed, for example::

    HANDOFF FAIL: build/handoff_sdc_nocredit/table_cases/unparsed/
      irf_slice_func_FF_900.check: unparsed group line 'par_err        n/a
      36.22           158.63            41.39'

8.3 Not run
-----------

``make handoff`` and sign-off were not run, so no hand-off set holds the
SDC files without the credit yet. The group table covers SS and FF, and
the TT checks passed without being tabulated. The figures come from the
router's timer. Sign-off's own reference picks and extraction were not
compared with them (section 6), and the plain SDC without the credit was
not read in another timer.
