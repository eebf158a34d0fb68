.. ---------------------------------------------------------------------
.. scan_and_reset_sim.rst: scan shift and reset simulations of both levels
.. ---------------------------------------------------------------------

=============================
Scan shift and reset runs
=============================

1 Design
========

Both simulations run in the four-state simulator on netlists with the
ASAP7 cell models and without timing. The kit ships models of its RVT
cells alone, and repeats its primitives in every file, so ``make`` writes
a copy into ``build/sim/cells`` with each primitive once and each model
under the R, L and SL tags. The netlists of the layout are written from
the databases into ``build/sim`` with the filler, tap and decap cells left
out. The routed database is taken where it is not older than the placed
one (``7_dplace.odb``), and a level with neither fails. The simulator's
command and options are in ``tools/sim.mk``.

2 Scan shift
============

2.1 Method
----------

``clk`` and ``axi_clk`` are driven by one 10 ns clock with ``scan_en``
high and both resets high, as in shift mode. Every functional input is
left unknown, so that a scan path through functional logic would show up.
Each chain is shifted with four patterns, each 32 bits longer than the
longest chain, in the order below.

=====  ==================================================================
order  pattern
=====  ==================================================================
1      walking one, a single one every 64 bits
2      alternating bits
3      maximal-length sequence x^10 + x^7 + 1, seeded by the chain number
4      walking one inverted, which flushes the sequence out
=====  ==================================================================

Every SDFH flop inverts, so the expected stream at ``scan_out[i]`` is the
input stream delayed by exactly the length L of the chain in its report
and inverted when L is odd. It is compared at every falling edge from edge
L on. Over the last 32 edges of the sequence the QN pin of every flop is
also compared with the value that its position in the report predicts.
Any 32 bits of the sequence occur once in its period of 1,023, so two
flops that are swapped against the report, or a flop that is missing,
always differ somewhere. The length, the inversions and the order are
therefore all checked. The top runs with eight copies of the slice
netlist, and chain ``4k + c`` is checked against chain ``c`` of the slice
report inside ``u_slice_k``.

2.2 Results
-----------

The slice netlist was written from the routed database
(``build/irf_slice/final.odb`` of 08:23). Its results are listed below.

=========  ======  ==========  ===============  ==============  ======
chain      length  inversions  outputs checked  flops checked   result
=========  ======  ==========  ===============  ==============  ======
0 to 3     537     537         1,740 each       17,184 each     pass
=========  ======  ==========  ===============  ==============  ======

All 2,148 scan flops of the netlist are in the chains, in the order of the
report. The top has no placed database yet (``build/irf_top`` holds
nothing past ``3_scan.odb``), so ``make scan-sim`` passes the slice and then
fails on the top, which is still unchecked at 80 entries. The script was
run instead on a trial top at 64 entries from the placement work area,
with its own chain report and a placed slice at 64 entries. Its results
are listed below.

=========  ======  ===============  ======
chains     length  outputs checked  result
=========  ======  ===============  ======
0 to 31    493     1,704 each       pass
32         517     1,680            pass
33 to 36   516     1,681 each       pass
37         54      2,143            pass
=========  ======  ===============  ======

2.3 Self-test
-------------

``tests/cases/scan_break.py`` writes a copy of the slice netlist in which
the SI pin of the middle flop of chain 2 is left open, and a copy of the
report in which flops 100 and 101 of chain 1 change places. The run on
these copies fails, on those two chains alone:

.. code-block:: text

   chain  length  inversions  outputs  flops  errors  result
       1     537         537     1740  17184      38  FAIL
       2     537         537     1740  17184  10348  FAIL
   chain 1 position 100 (u_array.g_entry[68].word[8]$_DFF_P_) at edge 1676: QN 1 expected 0
   chain 2 scan_out at edge 537: x expected 1

Chains 0 and 3 pass in the same run. ``make scan-sim-selftest`` passes
only when the run fails in exactly this way.

3 Reset
=======

3.1 Method
----------

The testbench drives ``clk`` at 1.25 ns and ``axi_clk`` at 2.5 ns with
aligned rising edges. Data inputs are unknown wherever the interface
ignores them: group fields while ``grp_valid`` is low, ``res_data`` until
traffic starts, AXI address and data while their valid is low, the
response readies while no response is pending, and ``scan_in``. Both
resets fall between edges and are held for exactly their minimum, 8
``clk`` and 4 ``axi_clk`` cycles. Thirty idle cycles follow, then 24
groups and four AXI transfers (reads of ID, ERR_COUNT and ERR_STATUS, a
write of ERR_CLEAR). Both resets are then applied again, the core's in a
cycle in which ``opd_valid`` is high, and the traffic goes on after them.
The outputs are sampled every 125 ps between edges. Each must be known
from the moment given below, and stays checked to the end of the run.

============================  ======================================  ======================
signal                        known from                              measured, first reset
============================  ======================================  ======================
``grp_stall``, ``opd_valid``  the fall of ``rst_n``                   at the fall
AXI readies and valids        the fall of ``axi_rst_n``               at the fall
``par_err`` of each slice     ``clk`` edge 8 after ``rst_n`` falls    ``clk`` edge 5
============================  ======================================  ======================

The AXI outputs are ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``. While a reset
is low, ``grp_stall`` must be high and the others low. The testbench also
requires ``grp_stall`` low and ``s_axi_arready`` high at the fourth edge
after each release, every operation of the first traffic to be delivered,
and the ID and log registers to read back their values.

3.2 Results
-----------

The results are listed below. The netlist run uses the top's synthesized
netlist (``build/irf_top/1_synth.v``) with the routed slice netlist in
each slice instance.

=======================  =======================  ======
run                      unknown samples          result
=======================  =======================  ======
RTL                      0                        pass
top and slice netlists   0                        pass
=======================  =======================  ======

Both runs delivered 138 of 138 operations in the first traffic. The
``par_err`` outputs turn known at edge 5, once the registered core reset
has cleared ``chk_en`` and the slice's two check stages.

3.3 Self-test
-------------

``tests/cases/reset_xcheck_no_rvalid_reset.patch`` removes the reset of
``rvalid_q`` from a copy of the AXI slave. The run on that copy fails as
soon as ``axi_rst_n`` has been released:

.. code-block:: text

   unknown s_axi_arready = x at 18187 ps, clk edge 15
   unknown s_axi_rvalid = x at 18187 ps, clk edge 15

4 Findings
==========

The top's ``clk`` chains will be longer than the slice chains. The top
swaps 3,009 flops at 80 entries (``3_scan.log``), of which 54 belong to
``axi_clk``, so chains 32 to 36 will hold 591 flops against 537 in the
slices. The trial at 64 entries shows the same, 517 against 493.
Section 7 of the specification says that no top chain is longer than a
slice chain, and the shift time is set by the longest chain, so one of
the two needs to change.

The design's own assertions (``ready_matches_age`` and
``one_write_per_entry``) fail when the clocks run with ``rst_n`` high
before the first reset. The synchronizer then releases by itself after
two edges, while the logic behind it was never reset. This is outside the
interface, which requires both resets after power-up, and the testbench
therefore applies them before the first edge.

5 Commands
==========

The targets and their run times on this machine are listed below.

================================  ==================================  =========
target                            content                             wall time
================================  ==================================  =========
``make scan-sim``                 slice, then top (fails on the top)  2 s
``make scan-sim-slice``           slice netlist and its four chains   1.4 s
``make scan-sim-selftest``        broken copies, expected failures    1.7 s
``make reset-xcheck``             RTL and netlist runs                1.7 s
``make reset-xcheck-selftest``    patched RTL, expected failure       0.4 s
================================  ==================================  =========

The top's run at 64 entries took 6 s. Timing is not simulated (no
delays, no checks of setup and hold), so the hold of the scan links is
left to static timing.

6 Runs on the release layouts
=============================

The release run (``make signoff`` at commit cfdbd06, Sign-off runs,
section 1) ran the scan shift through the 4 chains of the slice and the 39
chains of the top, on netlists written from both routed databases, and
every chain passed. Its reset check ran on the RTL and on the synthesized
top with the routed slice netlist, and both passed.

``make reset-xcheck-routed`` then ran the reset check on the routed and
mended top netlist (``build/sim/irf_top.v``, from ``final.odb`` of the
release build), whose scan flops see ``scan_en`` low, with the routed
slice netlist in each slice instance. It passed with no unknown sample
after any output's rule applies, and it is now part of ``make
reset-xcheck``. The lines of that run are quoted below.

::

   grp_stall: last unknown at 187 ps, 0 samples unknown after its rule applies
   opd_valid: last unknown at 187 ps, 0 samples unknown after its rule applies
   s_axi_rvalid: last unknown at 937 ps, 0 samples unknown after its rule applies
   u_slice_0.par_err: last unknown at 5562 ps, 0 samples unknown after its rule applies
   reset xcheck netlist: reset xcheck: 1 passed, 0 failed, simulator exit 0, 2 s
