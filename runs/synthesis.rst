.. ---------------------------------------------------------------------
.. synthesis.rst: first synthesis of both levels and the entry count
.. ---------------------------------------------------------------------

========================
Synthesis of both levels
========================

1 Runs
======

Both levels were synthesized from the RTL at the slow corner (SS, 0.63 V,
100 C) against their functional constraints, with ``scan_en`` free, at
high effort and on 4 threads. The slice uses RVT and LVT cells and the
top adds SLVT. ``make synth-slice`` and ``make synth-top`` build the
package value, ``ENTRIES = 64``. The top reads the slice through its
Liberty view once ``build/irf_slice/views`` holds one, and as a black box
before that. The same targets with ``ENTRIES=N`` on the command line
build trials in ``build/LEVEL-entriesN``, where the top always keeps the
slice a black box, because the slice's ports change with ``W``.

The results at 64 entries are listed below. The estimate slack includes
the synthesis tool's estimate of wires, port buffers and repair. The
timed slack is that tool's own timing with ideal clocks and wires by
fan-out, before any buffering.

==========  ======  =====  ======  =====  ========  ========  ========  =====
level       cells   flops  clock   area   estimate  timed     TNS       wall
                           gates   um2    slack     slack               time
==========  ======  =====  ======  =====  ========  ========  ========  =====
irf_slice   18,284  1,972  64      2,679  +192 ps   +248 ps   0         13 s
irf_top     16,752  2,639  9       2,281  +1 ps     -110 ps   -3.1 ns   10 s
==========  ======  =====  ======  =====  ========  ========  ========  =====

The top's figures are its own logic, without the eight slice instances,
and come from the run against the view of the placed slice. Its Vt split
is 89.9% RVT, 9.8% LVT and 0.3% SLVT. The slice has 98.6% RVT and no
SLVT, so the whole design at 64 entries holds 0.03% SLVT cells.

2 Entry count
=============

The design's size is the eight slices and the top's own logic:

   total = 8 x slice + top

The counts of each trial are listed below. ``W`` steps from 6 to 7 bits
above 64 entries, which widens every read mux and table lookup to 128
inputs.

=======  ===  ======  ======  =======
ENTRIES  W    slice   top     total
=======  ===  ======  ======  =======
48       6    16,154  14,714  143,946
56       6    17,229  15,775  153,607
64       6    18,284  16,660  162,932
72       7    19,948  20,287  179,871
80       7    21,246  21,245  191,213
=======  ===  ======  ======  =======

Within one width the slice grows by 133 cells an entry (48 to 64) and 162
(72 to 80), and the top by about 120. The total rises with every step,
by about 1,420 cells an entry near 80. Every entry count from 48 to 80
stays below 230,000, so the nearest is the largest:

   ENTRIES = 80: 8 x 21,246 + 21,245 = 191,213, which is 38,787 (16.9%)
   below 230,000.

Reaching 230,000 at that slope would take about 107 entries, outside the
allowed range. **ENTRIES = 80 is recommended.** The package still holds
64 and is changed by its owner. Scan swap, repair, hold buffers and the
clock tree add cells after synthesis, so the placed count will lie closer
to the target. The first placed slice at 64 entries holds 21,588 cells,
18% more than after synthesis. At the same growth, eight slices of 80
entries would hold about 200,000 placed cells.

3 Timing
========

The slice meets its clock with margin. Its same-cycle bypass keeps the
structure of the RTL: from ``res_data`` through one AO332 and one OR4
(the 12:1 select) and one AO32 (the final 2:1 select) into the operand
register, as the static timer reports it without wires:

.. code-block:: text

    600.0  600.0 v input external delay
     23.7  623.7 v res_data[21] (in)
     65.9  689.6 v _22640_/Y (AO332x1_ASAP7_75t_R)
     59.5  749.1 v _22641_/Y (OR4x1_ASAP7_75t_R)
     47.5  796.6 v _22642_/Y (AO32x1_ASAP7_75t_R)
                 408.0   slack (MET)

The top's worst path is the stall loop of the S cycle: a source's ready
flag, the ready lookup, the OR of the waiting sources, then the stall
copy with 24 loads into the issue register's valid bits. It misses by
110 ps before buffering and meets the clock with the estimated repair.
The black-box trial at 64 entries gives +13 ps on the same loop, so the
figure moves by some 100 ps from one build to the next, and the loop must
be judged after placement.

At 80 entries the top keeps +34 ps, and the slice keeps 60 ps by the
estimate on its write decode into the entry clock gates.

4 Changes
=========

The top's RTL changed twice during these runs. Its last change reads
each table through one decode of the source number, with AND-OR trees in
place of separate mux trees. High effort was kept for both levels. It
left the slice unchanged and made the top a little smaller. The top at 64
entries, as a black box build, is listed below.

=====================  =============  =============  ===========
top at 64 entries      first RTL,     current RTL,   current RTL,
                       high effort    medium effort  high effort
=====================  =============  =============  ===========
cells                  28,009         17,034         16,660
area (um2)             3,509          2,275          2,269
timed slack            -45 ps         +39 ps         +13 ps
wall time              25 s           4 s            13 s
=====================  =============  =============  ===========

With the first RTL the worst path was the select encode: each source
number bit drove about 300 table mux selects, through 360 ps of
inverters, before the first lookup gate.

5 Constraint checks
===================

Each constraint file was read onto the synthesized netlists by the static
timer and by the router, with the slice both flat and as its Liberty
view, and ``check_setup`` was run in both modes. No name in the
constraints failed to match.

The first read of the top found that ``rst_n`` and ``axi_rst_n`` had no
input delay. Each now has an input delay of 0 against its own clock,
which only gives the timer a start point. Its ``set_max_delay`` bound
still governs, and the paths through the synchronizers' clears to
``grp_stall``, ``opd_valid`` and the AXI ready outputs are timed
(``grp_stall`` arrives 296 ps inside its 560 ps bound). After that change every
check is clean, with two exceptions that come from the inputs rather
than the constraints:

- A slice view written before the chains are stitched has no arcs on
  ``scan_out``, which the RTL ties low, and leaves the top's
  ``scan_out[31:0]`` unconstrained. The views from the stitched slice are
  clean.
- In shift mode the kit's clock gate model passes no rising edge while
  ``SE`` is held high, which leaves about 2,700 of the top's endpoints
  untimed. With that arc condition removed in a scratch copy of the
  Liberty, as sign-off does, the check is clean.

Hold was not repaired at this stage. With the minimum input delays of 0,
the input registers miss hold by about 17 ps at SS without wires.

6 Not checked
=============

No figure here includes placement, the clock tree or extracted wires.
The equivalence of these netlists with the RTL and the fast corner were
not checked. The top's RTL was not yet committed when these runs were
made, so its figures may move again.
