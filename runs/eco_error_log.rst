.. ---------------------------------------------------------------------
.. eco_error_log.rst: the error log ECO on the routed 1.1 top
.. ---------------------------------------------------------------------

=====================
Error log ECO runs
=====================

1 Patch
=======

Release 1.2 widens ERR_COUNT to 16 bits and adds ERR_LAST at 0x01C
(Fiora-IRF specification, section 14) as an ECO on the routed top of
release 1.1. The patches in ``eco/`` and their sizes are listed below.

==================  ============  =====================================================
patch               lines + / -   content
==================  ============  =====================================================
``rtl.patch``       57 / 9        error log, AXI slave and top wiring (3 files)
``model.patch``     see below     16-bit count, ERR_LAST, word 7 mapped, clear window
``tb.patch``        see below     ERR_LAST in every log read, run ``error_log``
==================  ============  =====================================================

The patched top synthesizes to 21,417 cells, against 21,276 for release
1.1, with 28 more flops (3,041). ``scripts/eco_patch.py`` simulates both
syntheses on the same 16,384 random values of every register output,
macro output and input port, and finds 32 changed register ends and 28
new registers, with 282 gates in their cones (310 cells with the flops).
The changed ends are ``err_count[7:0]``, ``err_overflow``, ``rdata_q``
bits 4 to 0 and 23 to 8, ``rresp_q[1]`` and ``bresp_q[1]``. The copied
cones take 74 register outputs and 19 input ports, each port from its
existing buffer.

2 Trial on the release 1.1 database
===================================

The first runs of the ECO stage and the top's hold step, on the routed
1.1 top in the build folder, each failed on something that the final run
no longer has. The steps below were each judged by the flow's timing
after the hold step and by a sign-off run of the frozen check alone
(``--only frozen``) against the 1.1 DEF.

Restitching. The first stage stitched chain 36 again from its scan input,
link by link, and so took the delay cells that release 1.1 had put on
SI pins out of the chain. The flow then read -47.5 ps of hold at FF on
``u_bypass_ctrl.g_write[6].launch_mask[6]/SI``. The stage now puts each
new flop behind the chain flop nearest to it: the new flop takes the net
at the next flop's SI, after any delay cell, and that SI takes the new
flop's output.

Setup of the count. The widened adder, sized by synthesis, missed setup
at SS at 1,111 ps by 32.0 ps in the flow, on the path below. The log
gate's branch reaches ``err_count`` 61 ps before the ungated clock
reaches ``clear_q``. The stage now sizes the new cells alone for setup,
with every start cell held (``setDoNotTouch``), after placement: 195 new
cells were resized and 7 buffers added, and the placement estimate went
from -3.9 ps to +81.4 ps.

::

   Startpoint: u_error_log.clear_q$_DFF_P_
   Endpoint: u_error_log.err_count[0]$_DFF_P_
      501.5  501.5   clock network delay (propagated)
     1553.5          data arrival time (through 4 FAx1 and 7 OR gates)
      440.1 1551.1   clock network delay (propagated)
                -32.0   slack (VIOLATED)

Start cells pushed aside. With the setup fixed, the frozen check found 13
start cells moved, each by one site (for example ``_18938_`` from
107.892 to 107.838 um). The ECO stage had placed nothing there: the hold
step inserts its delay cells beside their loads before it locks the
placed cells, and the insertion pushed neighbours aside. The stage now
saves every start cell firm, which the hold step leaves in place.

The frozen figures of the trial are listed below: run eco-2 with the
hold step before the start cells were saved firm, and run eco-3, the
ECO stage alone and with the hold step. They set the ECO's goals before
the final layout work (``signoff/irf_top_eco.goals.toml``). Runs eco-1 to
eco-3 are listed in runs/runs.csv.

=================  ===========  ============  ============  ===============
figure             eco-2, all   eco-3, stage  eco-3, all    goal
=================  ===========  ============  ============  ===============
cells_added        407          317           407           at most 450
cells_removed      87           87            87            the except list
cells_resized      0            0             0
cells_moved        13           0             0             0
nets_rerouted      892          683           862           at most 1,150
=================  ===========  ============  ============  ===============

The 683 nets of the stage alone are 275 nets whose wires changed, 321 new
nets and 87 removed, against 417 nets that the stage touched. Two clock
nets changed: the log gate's leaf net, which takes the 28 new flops, and
a leaf of the read gate's tree, which the router moved. The goals allow
for the hold step's delay cells at the trial's ratio of nets to touched
nets (``signoff/irf_top_eco.goals.toml`` gives the sums).

3 Final layout
==============

The final layout is the trial's, rebuilt by make from the committed
scripts with the same result (the DEF of each stage hashed the same). The
ECO stage's report and the hold step's summary are quoted below.

::

   changed register ends                32
   new registers                        28
   cells copied from the netlist       310
   cells added                         317
   cells swept                          87
   nets routed again                   417
   router violations                     0
   chain 36, flops added                28
   chain 36, length                    521

   all paths                 setup SS   hold SS  setup FF   hold FF
   before, 11_finish             52.1      23.7     283.3       4.7
   after, 12_eco                 52.1      29.7     283.2      12.0
   delay cells added               90
   nets rerouted                  177

Every one of the top's 2,519 port nets connects the same pins in the
ECO'd DEF as in the release 1.1 DEF (compared by script), so no copied
cone took a port net and every port kept its buffer. The 87 swept start
cells are 72 gates of the old cones, 12 buffers of
timing repair and 3 delay cells, all on the old cones of ``rdata_q``,
``rresp_q``, ``bresp_q``, ``err_count`` and ``err_overflow``. The 28 new
flops joined chain 36 behind its flops nearest the log, and the log
gate's clock buffer drives 58 flops instead of 30.

The hold step put 2 delay cells on the scan inputs of the new log flops
and 88 on old ends: 87 data inputs of ``u_issue`` and one of
``u_bypass_ctrl``. Their flat hold at FF had stood at 11.3 to 13.3 ps on
the 1.1 top, where the 1.1 step's own check after its cells read 11.3 ps
at worst, and read 10.0 to 12.0 ps before this step. The worst of these
paths start at ``grp_*`` input ports, and the flat analysis times them
against a
port clock reference that follows the clock arrival of the top's ``clk``
registers, whose mean moved from 281.8 to 282.4 ps at FF with the 28 new
registers (2,957 before, 2,985 after). This cause was read from the flat
reports and not isolated by a run of its own. It is the case of E1 in
the design review, and the hold step mended it as planned. No end of
``rdata_q`` needed a delay cell: the read mux of the copied cones keeps
them at 12 ps or more at FF in the flow.

4 Sign-off
==========

The ECO'd top was signed off at both grades by recording runs
(``make signoff-run-ecos SIGNOFF_RUN=record``, each at 4 jobs, side by
side, about 52 minutes, in an earlier build folder of the same sources;
Sign-off runs, section 10), which wrote the ECO's rows of
runs/signoff.csv.
Each passed 29 checks and failed one, gatesim, as the verdicts below
show. The figures against release 1.1 are listed in the table after
them.

::

   SIGNOFF FAIL irf_top_eco (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL irf_top_eco_900 (not signed off): 29 passed; failed: gatesim; not applicable: antenna, rebuilt, faults, record

=============================  ==================  ==================
figure                         release 1.1         ECO'd top
=============================  ==================  ==================
setup at SS, 800 MHz           +142.7 ps           +142.7 ps
setup at SS, 900 MHz           +66.0 ps            +65.9 ps
hold at FF, both grades        +8.9 ps             +9.3 ps
static IR drop, 800 / 900 MHz  0.44 / 0.49%        0.44 / 0.49%
power, 800 / 900 MHz           79.5 / 89.2 mW      79.5 / 89.3 mW
placed cells of the top        36,537              36,857
synthesis cells                21,268              21,409
timed endpoints                22,926              23,038
wire length                    500,996 um          505,057 um
frozen check                   not applicable      pass, goals met
=============================  ==================  ==================

The worst new or changed paths are those of the count. At 900 MHz the
worst setup end of the log is ``err_count[0]`` from ``error_q``, with
+107.3 ps at SS, and the worst hold end that the ECO copied is
``bresp_q[1]`` from ``s_axi_awaddr[5]``, with +13.7 ps at FF. The worst
hold of the top, +9.3 ps on a scan input of ``u_bypass_ctrl.rd_addr``,
is an end that the ECO did not touch. The frozen check passed with the
87 swept start cells and the 28 new flops as its exceptions, and its
figures met the goals: 407 cells added (at most 450), 0 moved and 862
nets rerouted (at most 1,150). The rtl check proves all but 3 of its
14,537 compare points, and the three (``u_error_log.error_total_q[1]`` to
``[3]``) rest on 20,000 random cycles, as in release 1.1.

Gate simulation failed 9 of its 18 items at both grades. Every run of the
bench on the final netlist from sign-off's third random start stops at
3 ns on the slice's ``one_writer`` assertion (``u_slice_0``, entry 24),
while the synthesized netlist passes from every start. The slice's write
port registers have no reset, and the assertion judges every edge, so a
random start that enables two write ports on one entry fails it before
any reset can act. The compiled benches of sign-off were run from 40
random starts each, with the plusargs of their ``.cmd`` files: the
release 1.1 routed top fails 23 of them and its synthesized netlist 10
of 20, and the ECO'd top fails 22 of 40. On the build of commit d3c9434,
the compiled 900 MHz bench of the final netlist was run again from
random starts 1 to 40 (``+test=axi``, ``+verilator+rand+reset+2``): 22
of them failed on the same assertion, and the other 18 passed. Release
1.1 passed only because
sign-off's three starts missed the case. The slice has no reset input
that the assertion could wait on, so the fix needs a change of the
slice, which release 1.2 must not make. The item stands in
signoff/pending and is finding E8 of the design review.

The project's own checks were run on the ECO'd top in the run folder
(``make eco-checks``). The floorplan check held its 16 targets with chain
36 at 521 flops, the longest top chain under the slice's 537. The scan
shift simulation passed all 39 chains. The reset check passed on the
patched RTL, its synthesis and the routed top. Flat timing passed at both
grades, with +160.2 ps of setup at 800 MHz and +75.1 ps at 900 MHz at SS,
and +9.3 ps of hold at FF (release 1.1: +162.2, +74.6 and +10.6 ps). The
cell count gave 249,297 cells in all, SLVT 7.7% at the top and 1.1% in
all. On the sign-off results, the hold gap (the flow's hold at FF less
sign-off's, on the 3,928 ends under 30 ps) is at most +6.6 ps (release
1.1: +10.0 ps), inside the hold step's 12 ps margin, and the IR maps of
the 900 MHz run give 0.49% on VDD and 0.43% on VSS at the top.

The release run of release 1.2 is recorded in Sign-off runs, section 9.

5 Not checked
=============

- Gate simulation of the ECO'd top fails from one of sign-off's random
  starts (E8). It is open in signoff/pending.
- The change list of ``scripts/eco_patch.py`` rests on random
  simulation of the two syntheses. A change that no random value shows
  would be missed there, and would fail the equivalence check of the
  result, which passed.
- The cause of the 1.3 ps hold loss on the ``grp_*`` input ends was read
  from the flat reports and not isolated by a run of its own.
- The trial and final runs used the same scripts, so the trial's figures
  and the final ones agree by construction. The goals were set from the
  trial before the recording runs, and no other layout was tried.
- DRC ran on 177 of the top's 882 windows in each run. A second draw
  (``make drc-seed-irf_top_eco``, ``--seed 2``, 36 minutes) passed on the
  same GDS, and again on the build of commit d3c9434 (2,889 s, six jobs,
  beside the CI run of d89c57d), so at most 354 windows were run.
