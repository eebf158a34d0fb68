.. ---------------------------------------------------------------------
.. axi_eco.rst: AXI ready ECO, bump plan and power virus of release 1.5
.. ---------------------------------------------------------------------

=====================
AXI ready ECO runs
=====================

1 Write readies
===============

In releases 1.1 to 1.4 ``s_axi_awready`` and ``s_axi_wready`` were
``run & !bvalid_q & s_axi_awvalid & s_axi_wvalid``, so a master that
raised both valids 400 ps into a cycle saw both readies rise at once.
The patch ``eco/axi.patch`` drives each ready from the slave's registers
and holds each part of a write until the other comes (Fiora-IRF
specification, section 16.1). The directed test ``make axi-ready``
samples every slave output 10 ps after each ``axi_clk`` edge and 10 ps
before the next, with six writes whose valids rise at 40% of the cycle,
together and apart in either order, and two reads. Its output on the
build of commit 1d11c4e is quoted below.

::

   fixed copy build/axi/src: BENCH PASS, exit 0, no error (65 edges, 6 writes, 6 B handshakes, 0 failed checks)
   base copy build/eco/src: failed as it must (exit 1), 12 in-cycle changes of the write readies,
     first: s_axi_awready changed inside the cycle after edge 6: 0 after the edge, 1 before edge 7
   axi-ready: the fixed copy passes, and the base copy fails on its write readies

Run with the second copy given as the base as well, the target fails, so
it cannot pass on a copy without the fault. The whole bench of the top,
with the power virus, passed on the second copy (``signoff run
signoff/irf_top_axi.toml --only lock,design,bench``, 13 of 13 runs).

2 ECO
=====

``scripts/eco_patch.py`` compared the synthesis of the second copy with
that of release 1.2, which the routed top of release 1.4 carries. With
the 16,384 patterns of release 1.2 it listed 18 changed ends. It missed
``clear_toggle`` and ``inj_mask_request[7]``, whose next state differs
only on a write to one word while the data is held, about one pattern in
65,536. With 2^20 patterns it lists the 20 ends that the RTL changes
(both write readies, ``bvalid_q``, both ``bresp_q`` bits, both toggles
and the 13 request bits) and the 29 new flops, with 146 gates in their
cones. The stage of release 1.2, rebuilt with the changed scripts and its
own defaults, wrote the same database byte for byte.

The first runs of the stage stopped twice. The copied cells took names
of the ``eco_`` cells of release 1.2 (``eco__20968_`` exists already),
so each ECO now has its own prefix. The ``axi_clk`` root of the routed
top passes a chain of delay cells, which the walk to the tree's leaves
did not pass, so no leaf was found for the new flops. The third run
routed, and the top's hold step then failed, as listed below at FF.

==================================  ===========  ===========  ===========
ends                                before       after one    result
                                                 delay cell
==================================  ===========  ===========  ===========
``address_word_q`` (10)             -29.0 to     -7.0 to      fail
                                    -26.4 ps     -3.1 ps
``strobe_q`` (4)                    -28.7 to     -6.0 to      fail
                                    -26.5 ps     -3.2 ps
``data_q`` (13)                     -25.6 to     -3.4 to      fail
                                    -16.5 ps     +5.8 ps
requests, toggles, flags            -8.2 to      +13.7 to     pass
                                    +11.2 ps     +24.9 ps
==================================  ===========  ===========  ===========

These flops take ``s_axi_awaddr``, ``s_axi_wdata`` and ``s_axi_wstrb``
through a mux from the port buffers, with no logic between, and the hold
step gives each end one delay cell. The stage therefore repairs the hold
of the new cones to a 25 ps margin before its route. A first repair
with every start cell held also buffered the top's own ends, which lie
under 25 ps too (the stage added 2,911 cells and routed 5,511 nets
again), so the start nets are held as well and only new nets take
delay. The run kept (commit 1d11c4e) gave the figures
below.

=================================  ========
stage report                       value
=================================  ========
changed register ends              20
new registers                      29
cells copied from the netlist      175
cells added                        362
cells swept                        71
nets routed again                  417
router violations                  0
chain 38, flops added              29
chain 38, length                   83
=================================  ========

After the incremental route the hold step found no end under its 12 ps
margin, in the top's own timing or the flat one, and added nothing. The
worst slacks of the flow are +33.5 ps of setup at SS and +12.0 ps of hold
at FF at 1,111 ps. The frozen check of that layout alone (``signoff run
signoff/irf_top_axi.toml --only frozen``) passed with 362 cells added,
71 removed, none moved and 528 nets rerouted, from which the ECO's goals
were set (at most 400 cells added and 600 nets rerouted).

3 Bumps
=======

The bump script gave both rails alternate sites of one lattice of 25 um,
68 bumps a rail. Each rail now has its own lattice of 50 um, VSS offset
by 25 um in x and y. The feed points are listed below (flow/irf_top/
bumps.toml, written by the top's grid stage).

=======  ============  ===========  ===========
rail     bumps,        feed points  feed points
         before, now   before       now
=======  ============  ===========  ===========
VDD      68, 36        492          264
VSS      68, 32        528          252
=======  ============  ===========  ===========

4 Power virus
=============

The locked bench patch makes the workload the power virus. The entry
count runs (``make test-entries``) on the second copy gave 1.000 groups
per cycle and 100.0% of result and operand bits toggling per cycle at
48, 64 and 80 entries, and every other run passed. The power check alone
on the release 1.3 configurations, with the new workload, gave the
figures below, from which the goals were set again (specification,
section 16.4).

=========================  =========  =========
power, mW                  800 MHz    900 MHz
=========================  =========  =========
slice of release 1.3       10.095     11.339
top's own, release 1.3     16.528     18.526
block of release 1.3       97.29      109.24
slice goal                 9.57       10.75
block goal                 93.2       104.7
=========================  =========  =========

The top's check without the slice's whole run adds no slice power, so
its figure is the top's own. The release 1.3 slice drew 7.963 and
8.942 mW under the old workload, so the virus adds 27%.

The recovered slice's flow prices placement and repair by a dump of the
workload run, so it laid the slice out again under the virus. The
boundary checks held: its abstract equals the 1.1 slice's (696 pins);
its port registers lie within -9.7 to +1.4 ps of the 1.1 slice's at SS
and FF; hold from ``res_data`` at its sign-off is at least +27.0 ps
against 23.07 ps; and its flat timing with the routed 1.3 top passed at
both grades (``flat-timing-candidate``).

5 Sign-off
==========

The recovered slice and the top after the ECO gave SIGNOFF PASS at both
grades in recording runs (Sign-off runs, section 14). The power and IR
figures under the power virus are listed below.

==========================  =============  =============  =============  =============
figure                      slice 800      slice 900      top 800        top 900
==========================  =============  =============  =============  =============
power, release 1.3          10.095 mW      11.339 mW      97.29 mW       109.24 mW
power, release 1.5          9.329 mW       10.479 mW      91.12 mW       102.31 mW
goal                        9.57 mW        10.75 mW       93.2 mW        104.7 mW
IR drop, VDD                0.37%          0.42%          0.60%          0.67%
IR drop, VSS                0.44%          0.50%          0.48%          0.54%
IR limit                    1.0%           1.0%           1.4%           1.4%
==========================  =============  =============  =============  =============

Under the old workload release 1.4 drew 7.489 and 8.411 mW at the slice
and 75.67 and 84.95 mW for the block, and the top's drop was 0.44% and
0.49% with twice the bumps. The recovered slice now lies 7.6% under the
release 1.3 slice at both grades (5.9% before), since its flow priced
placement and repair by the virus. The sum of both levels' worst drops
is 1.09% at 900 MHz against the 2.4% that the specification shares
between them. The worst drops of the top stay in the north strip, at
(206.2, 178.5) um for VDD and (206.2, 178.7) um for VSS at 900 MHz.

6 Not checked
=============

- The change list rests on random simulation (2^20 patterns); the
  equivalence and rtl checks of the top's sign-off passed on the result.
- The figures above come from the steps of ``make signoff`` in the
  working build; the release run on a fresh clone then passed with the
  same layouts (Sign-off runs, section 15).
- No second draw of the DRC windows and no 40-start probe were run on
  the release 1.5 layouts.
- The flow's own power estimate of the slice, which section 15.3 of the
  specification used to judge levers, reads 7.79 mW on the routed 1.1
  slice under the virus against sign-off's 10.10 mW, so its calibration
  of release 1.4 (ratio 0.977) no longer holds and it was not used.
