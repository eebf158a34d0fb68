.. ---------------------------------------------------------------------
.. integration.rst: integration notes for the chip team
.. ---------------------------------------------------------------------

===============================
Fiora-IRF integration notes
===============================

1 Block
=======

Fiora-IRF is delivered as one hard block, ``irf_top``, of about 432 x 214 um
in ASAP7, with the eight byte slices (``irf_slice``) placed inside it.
Results and operands are on the south edge, facing the execution units. The
issue group, the stall, ``clk``, ``rst_n`` and scan are on the north edge,
and ``axi_clk``, ``axi_rst_n`` and AXI4-Lite on the west edge. The ports and
their budgets are given in section 3 of the Fiora-IRF interface, and the
floorplan in section 8 of the Fiora-IRF specification.

2 Clocks
========

2.1 Functional mode
-------------------

``clk`` runs at 800 MHz. ``axi_clk`` runs at 400 MHz and is divided from
``clk`` by the clock controller of the chip, with its rising edges aligned
with every other ``clk`` edge at the block pins. The block times the
crossing between the two as synchronous, with a 1.25 ns window. The chip
must deliver both pins from one balanced tree, because skew between them at
the pins is not covered by the timing of the block.

Inside the top the ``clk`` registers sit about 350 to 480 ps behind the pin,
and a bare ``axi_clk`` tree would reach its registers after only 100 to
150 ps (estimates from trial models). A delay at the ``axi_clk`` root is
sized from the measured ``clk`` latency at SS and checked at FF, so the
registers on both sides of the crossing see about the same insertion delay.
The Liberty view gives the resulting insertion delay of each clock pin.

Inside the top the clock tree reaches the ``clk`` pin of each slice earlier
than the registers of the top, by the insertion delay of the slice, so the
registers of both levels are balanced. The flat timing script holds each
port register of the slices within 5% of the period (62.5 ps) of the mean
clock arrival of the top, at SS and FF. The chip sees only the ``clk`` pin
of the top.

2.2 Shift mode
--------------

In shift mode the clock controller must bypass the divider, so ``clk`` and
``axi_clk`` carry the same 100 MHz tester clock, with ``scan_en`` high. With
the divider running, the ``axi_clk`` chain would move only one place for
every two shift pulses. The block has 39 chains, assigned as in section 3 of
the Fiora-IRF interface. Both resets should be held high during shift,
because the reset synchronizer flops are outside the chains.

3 Resets
========

``rst_n`` resets the core logic and ``axi_rst_n`` the AXI slave, the error
log and the armed injection. Both are active low, asserted asynchronously
and released through a synchronizer inside the block, so the chip needs no
synchronizer of its own. Either reset may be asserted alone. The minimum
assertion times, during which the clocks must run, and the first cycle in
which each port accepts a transfer again are given in section 7 of the
Fiora-IRF interface.

The register file itself is never reset. The error log and the armed
injection are cleared only by the AXI reset, so both resets must be applied
after power-up.

4 Monitor keep-out
==================

The process monitor and thermal sensor of the core sit in a 25 x 40 um
keep-out in the 30 um channel between ``u_slice_2`` and ``u_slice_3``. With
the planned outline the keep-out spans about 152 to 178 um from the west
edge and 77 to 117 um from the south edge. It blocks placement and routing
on M1 to M5. Signal wires of the block on M6 and M7 and its M8 and M9 mesh
may pass over it, and cells of the top are placed in the channel above and
below it. The keep-out may move along the channel before the outline is
frozen, if the first power-virus map shows the hottest spot elsewhere.

5 Power
=======

VDD and VSS bumps lie on M9 at 50 um pitch for each rail, staggered, over
the whole block, which gives about 8 columns and 4 rows of each rail. The IR
check of the block takes the bumps as ideal sources, so the drop in the
package and above the bumps is not part of its budget. The limit is a static
drop of 3% per rail at 1.25 times the power-virus power at SS, shared
between the levels as given in section 9 of the Fiora-IRF specification.

6 Hand-off views
================

The Makefile builds the views below from the routed databases of both
levels.

===========  =================================================================
view         content
===========  =================================================================
GDS          final layout of ``irf_top`` with the slices merged in
LEF          abstract of ``irf_top``: outline, pins, blockages and keep-out
Liberty      timing model of ``irf_top`` at the slow and fast corners
netlist      Verilog netlist of ``irf_top`` and ``irf_slice``
SPEF         extracted parasitics of both levels at the slow and fast
             corners
SDC          constraints of ``irf_top`` for the ``func`` and ``shift`` modes
===========  =================================================================
