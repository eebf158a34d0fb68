.. ---------------------------------------------------------------------
.. slice_power_breakdown.rst: where the release 1.3 slice power goes
.. ---------------------------------------------------------------------

========================================================
Run record of the slice power breakdown of release 1.3
========================================================

1 Design
========

The byte slice ``irf_slice`` of release 1.3 holds 80 entries of 9 bits, 20
read ports, 12 write ports and a bypass network that keeps each unit's
result for three stages, in 26,555 placed cells. One routed layout is
signed off at both grades, so the DEF and the SS parasitics of
``build/signoff/irf_slice_eco`` (800 MHz) and ``irf_slice_eco_900``
(900 MHz) are the same, the SPEF files differing in their ``*DATE`` line
alone. The activity of the testbench's workload and the power differ.
The next release must take 5% off this power with a second layout of the
same netlist, which is 0.40 mW at 800 MHz and 0.45 mW at 900 MHz.

``scripts/power_breakdown.py`` reads one sign-off folder and was run once
per grade, 22 s each::

   python3 scripts/power_breakdown.py build/signoff/irf_slice_eco
   python3 scripts/power_breakdown.py build/signoff/irf_slice_eco_900

The tables of ``runs/slice_power_breakdown.txt`` are the output of these
two commands. From each folder the script reads ``report.json``,
``power/instances.tsv``, the output loads of ``power/ports.sdc``,
``activity/activity.tcl``, ``layout/final.def`` and
``parasitics/SS.spef``. Cell areas and pin directions come from the three
cell LEF files of the kit, and input pin capacitance from the SS Liberty
files. Each instance is sorted into one kind by its name pattern and
master. The clock nets are traced from ``clk``, and the read mux is the set
of synthesized gates that lie both ahead of the entry word flops and behind
the D pins of ``u_read.rd_data`` and ``u_read.rd_par``. Each repair buffer
is followed up through repair buffers, and through an input port buffer to
its port, to the root of its tree.

The switching of each net was modelled as (wire + pin capacitance) x
toggle rate x V^2/2, with the wire from ``SS.spef``, the pins from Liberty
and the toggle rate of the driver's pin from the activity file. V was
fitted so that the modelled switching of all nets driven by cells equals
``switching_power_mw``. It came out at 0.6299 V at both grades, against the
0.63 V of the SS Liberty files, and 95% of the switching instances then
model within 0.1% of their reported switching. The wire part of switching
is the wire term of this model.

2 Results
=========

The power of the slice by group is listed below in mW. Each figure of
``report.json`` equals the sum over ``instances.tsv`` to 0.0%.

=============================  =======  =======  ======
group                          800 MHz  900 MHz   share
=============================  =======  =======  ======
total                            7.963    8.942  100.0%
internal                         3.324    3.737   41.7%
switching                        4.570    5.137   57.4%
leakage                          0.069    0.069    0.9%
combinational                    4.970    5.580   62.4%
sequential (flops)               2.088    2.346   26.2%
clock (tree buffers, gates)      0.905    1.016   11.4%
=============================  =======  =======  ======

The shares are those at 800 MHz and differ from those at 900 MHz by 0.1
point at most, since the same layout runs the same workload faster. The
instances are grouped by kind below, in mW.

==================================  ======  =======  =======  ======
kind                                 cells  800 MHz  900 MHz   share
==================================  ======  =======  =======  ======
repair buffers                       3,856    2.878    3.233   36.1%
flops                                2,148    2.088    2.346   26.2%
other logic                         11,874    1.210    1.357   15.2%
clock tree buffers                     209    0.866    0.972   10.9%
read mux cells                       7,032    0.545    0.610    6.8%
port buffers                           693    0.256    0.288    3.2%
hold and stage 1 branch cells          540    0.066    0.074    0.8%
clock gates                             80    0.039    0.044    0.5%
logic rebuilt in repair (remap*)       123    0.015    0.017    0.2%
==================================  ======  =======  =======  ======

The repair buffers are the largest kind, but 2.51 of their 2.88 mW is the
switching of the nets they drive, whose wire and loads would stay with any
other driver. Their buffer cost (internal power, leakage and the switching
of their input pins) is 0.487 mW at 800 MHz. Wire is 51.8% of switching
at both grades (2.366 and 2.660 mW), or 29.7% of the total. The buffered
fan-out trees hold 189,274 um of the 289,536 um of routed wire.

The repair buffers are listed below by the root of their tree, in mW at
800 MHz. The logic gates that root a tree are split by the registers of
their fan-in cone. Power and cost are those of the buffers, and the wire
column is the modelled switching of the wire of each tree.

=====================================  =====  =======  ======  =====  ========  =====
root                                   roots  buffers  levels  power      cost   wire
=====================================  =====  =======  ======  =====  ========  =====
entry word flops                         720    1,047       4  0.266     0.045  0.167
bypass stage flops                       240      591       8  0.889     0.147  0.401
``select_q``                             119      353       5  0.331     0.059  0.256
``rd_addr_q``                            105      180       4  0.175     0.030  0.147
gates behind the bypass stages           122      433       8  0.573            0.272
gates behind ``rd_addr_q``               214      253       3  0.153            0.098
gates behind the write port registers    120      174       3  0.120            0.085
gates behind ``select_q``                 27       83       4  0.058            0.049
other gates                               75       86       2  0.009            0.006
other flops                              160      206       2  0.164     0.027  0.105
``res_data`` ports                        74       74       1  0.131     0.021  0.073
``scan_en`` port                           1      376       9  0.010     0.010  0.000
=====================================  =====  =======  ======  =====  ========  =====

All logic-gate roots together have a buffer cost of 0.149 mW. Of the 122
gates behind the bypass stages, 90 are INVx1 inverters on the QN pin of a
stage flop, since the scan flops have no Q output. ``scan_en`` does not
toggle in the workload, so its 376 buffers cost leakage alone.

The clock tree has five buffer levels from ``clk``, all LVT. Level 3 feeds
both the 80 entry clock gates and 53 buffers that each drive exactly one
buffer of level 5. Behind each gate a BUFx12 drives the 9 flops of its
entry. The 53 single-load buffers cost 0.126 mW, the 80 buffers behind the
gates 0.078 mW, and the flops spend 1.643 mW of internal power, their
clock pins included.

3 Levers
========

The estimates of the levers are listed below in mW, derived from the
tables of ``runs/slice_power_breakdown.txt`` as the paragraphs after the
table explain. None of them has been tried on a layout.

=======================================  =============  =============
lever                                    800 MHz        900 MHz
=======================================  =============  =============
1 placement of the read fan-out nets     0.14 per 10%   0.16 per 10%
2 buffer trees planned from the fan-out  0.12 to 0.24   0.13 to 0.26
3 clock tree                             0.22           0.25
4 sizing down on paths with slack        0.10           0.11
5% of the slice power                    0.40           0.45
=======================================  =============  =============

Lever 1 acts on the wire of the trees that read the file and the bypass
stages: the entry words, ``rd_addr_q``, ``select_q``, the bypass stages and
the gates behind the last three. Their wire switching is 1.390 mW at
800 MHz and 1.561 mW at 900 MHz, so each 10% of their wire that a placement
saves is worth 0.14 or 0.16 mW. The trees run 95 to 161 um per root in a
core of 43 x 172 um. How much a placement can shorten them was not
derived, and the shorter nets would also need fewer buffers.

Lever 2 takes out the buffers below the second level of each tree and
the first level below the read tree flops. Levels 3 to 9 of the trees
rooted at flops and gates cost 0.116 mW (0.132 mW at 900 MHz). Each
entry word flop, and each ``rd_addr_q`` and ``select_q`` flop that roots a
tree, drives exactly one first-level buffer, and so do most bypass stage
roots. These first-level buffers cost 0.151 mW (0.168 mW). A root sized to
SDFHx2 instead has 4% more area, about 0.03 mW of flop internal power if
internal power follows area, which leaves 0.12 mW (0.13 mW). An SDFHx4
root (24% more area) would cost more than it saves, so the range runs from
the deep levels alone to both parts.

Lever 3 drives the 9 flops of each entry from its clock gate and drops the
53 single-load buffers, which stand at the depth of the gates on the
free-running branches. That saves 0.204 mW (0.228 mW), less about
0.004 mW for ICGx3 gates (11% more area than ICGx1). The 22 BUFx12 of levels 1 to 3 drive 4
to 7 loads on average, and as BUFx8 (25% less area) they would save another
0.021 mW (0.024 mW). Any saving on the clock wire (4,319 um, 0.145 mW)
was not counted.

Lever 4 is the one-size-down column of the drive table, 0.132 mW at
800 MHz and 0.148 mW at 900 MHz if every cell that has a smaller size went
down one step. It scales internal power by cell area and input pin
switching by input capacitance, and ignores timing. The 900 MHz layout
meets setup with +62.8 ps, and 3,624 of its 4,560 setup endpoints (79%)
keep more than 300 ps, counted from the slack rows of
``timing/func/SS/sta.tsv``. Three quarters of the upper figure is taken.

With lever 2 at the middle of its range, levers 2 and 3 together come to
about the 5% at both grades, with no margin. Lever 1 gives the margin, and
is the one whose size is least known.

4 Checks
========

Each run compares its sums with ``report.json`` and stops with
``POWER BREAKDOWN FAIL:`` where they differ by more than 1%, or where the
fitted supply lies more than 2% from the Liberty's. All of them agreed on
both folders, as listed below.

==================================  ==================  ==================
figure                              report.json         breakdown
==================================  ==================  ==================
power groups (seven rows)           7.963 mW in all     0.0% apart
placed cells, taps and fill aside   26,555              26,555
cell area, taps and fill aside      3,749.8 um2         3,749.8 um2
routed wire                         289,536 um          289,536 um (DEF)
wire capacitance, SS                57.41 pF            57.41 pF (SPEF)
supply                              0.63 V (Liberty)    0.6299 V (fitted)
==================================  ==================  ==================

The naming conventions of the layout cells were checked against the DEF.
``split*`` and ``clkload*`` match no instance, and 123 gates named
``remap*`` are logic rebuilt in repair, counted as a kind apart. The 209 ``clkbuf*`` buffers are
exactly the buffers on the traced clock nets, and the 290 traced nets are
exactly those marked USE CLOCK. ``select_q`` lies in ``u_bypass`` and
``rd_addr_q`` in ``u_read``, 140 flops each.

The release run's folders in ``/var/cache/fiora-irf/build_rel13`` hold the
same DEF, instance powers and activity, and SPEF files that differ in the
``*DATE`` line alone. The breakdown of the 800 MHz one was compared with
``--compare``, and all 124 figures changed by 0.000 (35 s)::

   python3 scripts/power_breakdown.py build/signoff/irf_slice_eco \
     --compare /var/cache/fiora-irf/build_rel13/signoff/irf_slice_eco
   group total                                       mW        7.963     7.963  +0.000      0.0%

The script was seen to fail on a copy of the 800 MHz folder in ``/tmp``
whose ``instances.tsv`` was cut at 2,000,000 bytes, and on the same copy
without the file::

   python3 scripts/power_breakdown.py /tmp/power_breakdown_bad
   POWER BREAKDOWN FAIL: /tmp/power_breakdown_bad/power/instances.tsv line 36276: 4 fields, not 6
   POWER BREAKDOWN FAIL: cannot read /tmp/power_breakdown_bad/power/instances.tsv: No such file or directory

Both exited with 1. An ``SS.spef`` cut inside a net, an ``activity.tcl``
cut inside a line and a DEF with a broken wiring point failed as well.

5 Not checked
=============

No layout, place-and-route run or sign-off was made for this record, and
the savings of section 3 are estimates from one layout. The share of wire
that a placement can save, the flop size that a fan-out needs and the
timing of each lever were not checked. Internal power is scaled by cell
area wherever a size changes, which the Liberty power tables were not used
to confirm. The read mux is found from the structure of the netlist, so
any gate that lies in both cones counts as mux, whatever its function. The 509 nets from input ports and the net from ``clk`` to the
first clock buffer carry no switching in the report (0.035 mW modelled on
the input nets). The breakdown lists them apart and keeps them out of the
wire share. Sections of the DEF that the breakdown does not use, such
as SPECIALNETS, are skipped unread.
