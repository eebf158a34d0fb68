.. ---------------------------------------------------------------------
.. interface.rst: ports, registers and cycle behaviour of Fiora-IRF
.. ---------------------------------------------------------------------

=======================
Fiora-IRF interface
=======================

1 Overview
==========

Fiora-IRF holds the integer register file of one core: ``ENTRIES``
physical registers of 64 bits, each byte with an even parity bit, read by
twenty source operands and written by twelve execution units each cycle.
It returns each operand either from the file or from the youngest matching
result still in flight. This document gives what is seen at the ports and
the AXI4-Lite registers. Every number that verification needs is given here
once.

This document describes release 1.5. Earlier releases differ from it in
the error count, the register at 0x01C and the write handshake of the
AXI slave, as listed in section 8.3.

``ENTRIES`` is a package parameter of ``irf_pkg`` (48 to 80, set to 80).
Register numbers are ``W = $clog2(ENTRIES)`` bits wide. Cycle ``n`` ends at
rising ``clk`` edge ``n``.

2 Units and operands
====================

Each issue group holds up to twelve operations, one for each unit. The unit
numbers, operands and latencies are fixed as follows.

==========  =======  ============  ===========  =========
unit        number   operands      destination  latency L
==========  =======  ============  ===========  =========
I0 to I5    0 to 5   2u and 2u+1   1            2
M0 to M3    6 to 9   2u and 2u+1   1            4
B0, B1      10, 11   none          1            2
==========  =======  ============  ===========  =========

Operand ``k`` belongs to unit ``k / 2``. Unit ``u``'s result is
``res_data[64u +: 64]`` and operand ``k`` is ``opd_data[64k +: 64]``.
Register numbers are ``grp_dst[W u +: W]`` and ``grp_src[W k +: W]``.

3 Ports
=======

The ports of ``irf_top`` are listed below. Budgets are against ``clk``,
except the AXI4-Lite ports, which are against ``axi_clk``.

=================  ===  ===========  =====  ========  ==========================================
port               dir  width        edge   budget    meaning
=================  ===  ===========  =====  ========  ==========================================
clk                in   1            north            core clock, 1.25 ns
rst_n              in   1            north            core reset, active low
grp_valid          in   1            north  625 ps    a group is presented
grp_op_valid       in   12           north  625 ps    unit u has an operation in the group
grp_dst            in   12 x W       north  625 ps    destination register of each unit
grp_dst_valid      in   12           north  625 ps    unit u writes its destination
grp_src            in   20 x W       north  625 ps    source register of each operand
grp_src_valid      in   20           north  625 ps    operand k reads its source
grp_stall          out  1            north  690 ps    the presented group is not accepted
opd_valid          out  12           south  500 ps    unit u's operands are on opd_data
opd_data           out  20 x 64      south  500 ps    operand values
res_data           in   12 x 64      south  560 ps    unit results, no valid bit
axi_clk            in   1            west             AXI4-Lite clock, 2.5 ns
axi_rst_n          in   1            west             AXI reset, active low
s_axi_awaddr       in   12           west   1,000 ps  write address
s_axi_awvalid      in   1            west   1,000 ps
s_axi_awready      out  1            west   1,000 ps
s_axi_wdata        in   32           west   1,000 ps
s_axi_wstrb        in   4            west   1,000 ps
s_axi_wvalid       in   1            west   1,000 ps
s_axi_wready       out  1            west   1,000 ps
s_axi_bresp        out  2            west   1,000 ps
s_axi_bvalid       out  1            west   1,000 ps
s_axi_bready       in   1            west   1,000 ps
s_axi_araddr       in   12           west   1,000 ps  read address
s_axi_arvalid      in   1            west   1,000 ps
s_axi_arready      out  1            west   1,000 ps
s_axi_rdata        out  32           west   1,000 ps
s_axi_rresp        out  2            west   1,000 ps
s_axi_rvalid       out  1            west   1,000 ps
s_axi_rready       in   1            west   1,000 ps
scan_en            in   1            north            scan shift enable, low in functional mode
scan_in            in   39           north            scan chain inputs
scan_out           out  39           north            scan chain outputs
=================  ===  ===========  =====  ========  ==========================================

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned with every other ``clk`` edge. Scan chains 4k to 4k+3 belong to
slice ``u_slice_k``. Chains 32 to 37 are the top's ``clk`` chains and chain
38 is its ``axi_clk`` chain. In the RTL the scan outputs are driven low and
the chains are stitched after placement.

4 Issue group
=============

4.1 Acceptance
--------------

A group is accepted at edge ``n`` when ``grp_valid`` is high and
``grp_stall`` is low in cycle ``n``. A group presented while ``grp_stall``
is high is not accepted and must be held. The block has an issue register
and a one-entry skid register, so ``grp_stall`` can be a registered signal.

An operation of unit ``u`` exists when ``grp_valid`` and ``grp_op_valid[u]``
are high. Its destination is written when ``grp_dst_valid[u]`` is also
high, and operand ``k`` reads its source when ``grp_src_valid[k]`` is also
high. A valid bit of a unit without an operation is ignored. Branch units
have no operands, so an operation on B0 or B1 with no link register is
``grp_op_valid`` alone.

4.2 Stages
----------

A group accepted at edge 0 is in the scoreboard stage S in cycle 1. It
leaves S at the first edge ``e`` at which all its sources are ready. Its
operands are loaded into the operand registers at edge ``e + 3`` and are on
``opd_data`` in cycle ``e + 4``, with ``opd_valid[u]`` high for each unit
``u`` that has an operation in the group, whatever its source and
destination valids. Without a stall, ``e = 1`` and the operands leave in
cycle 5. ``opd_valid`` is low in every other cycle. ``opd_data`` of an
operand that is not valid, or whose register is unwritten, is unspecified.

``grp_stall`` in cycle ``n + 1`` is high exactly when the group in S stalled
in cycle ``n``, or while the core domain is in reset (section 7). One group
leaves S per cycle when no source waits, so the sustained rate is one group
per cycle at any ``ENTRIES``.

4.3 Results
-----------

A producer on unit ``u`` that leaves S at edge ``e_P`` has its result on
``res_data`` for unit ``u`` in cycle ``a = e_P + 3 + L(u)``. Results carry
no valid bit. ``res_data`` of a unit in a cycle with no result due is
ignored.

5 Register rules
================

5.1 Ready rule and operand value
--------------------------------

Sources of a group read the values from before the group's own writes. For
each valid source, the producer that counts is the youngest producer of
that register that left S before the consumer. Producers are ordered by
the edge at which they left S, and within one group the lower unit number
is the older. A consumer that leaves S at edge ``e_C`` is ready when its
producer left S at ``e_P`` with ``e_C >= e_P + L``. The operand value is
that producer's result. A source whose register has no producer since the
last core reset is always ready.

5.2 Writes and superseded results
---------------------------------

A result arriving in cycle ``a`` is written into the file at edge
``a + 2`` and can be read from the file by a consumer whose operands are
loaded at edge ``a + 4`` or later. Before that it is taken from the bypass
network. The file therefore never returns a result that a younger one
should replace.

A result is superseded, and never written, when a younger producer of the
same register arrives in the same cycle or earlier. When the younger one
arrives later, both are written in order. At most one write reaches an
entry in any cycle. The cases that follow from these rules are listed below.

===================================================================  ===============================
case                                                                 outcome
===================================================================  ===============================
older arrives first (I0 at e, M0 at e+1, same register)              both written, I0 first
younger arrives earlier (M0 at e, I0 at e+1)                         M0 not written, I0 written
both arrive in one cycle (M0 at e, I0 at e+2)                        M0 not written, I0 written
equal destinations in one group, equal latency                       only the higher unit is written
equal destinations in one group, lower unit has L = 2, higher L = 4  both written, lower unit first
equal destinations in one group, lower unit has L = 4, higher L = 2  only the higher unit is written
read-modify-write at the file boundary (r5 = r5 + 1, s = 4)          the read gets the older result
===================================================================  ===============================

5.3 Register numbers at or above ENTRIES
----------------------------------------

A destination at or above ``ENTRIES`` is discarded: nothing is written and
the register tables do not change. A source at or above ``ENTRIES`` is
always ready, returns an unspecified value and is not parity checked.
These cases only exist for ``ENTRIES`` below 64 or above 64.

5.4 Unwritten registers
-----------------------

A register is unwritten from a core reset until a producer of it leaves S.
A read of an unwritten register returns an unspecified value and is not
parity checked. The file itself is never reset.

6 Parity
========

Each byte ``j`` of a result is stored with an even parity bit equal to the
XOR of its eight bits. A read that takes the file checks the parity of
every byte of the operand. Reads from the bypass network are never checked,
because their data has not passed the file.

A parity error is logged exactly when its operand is delivered, that is
when ``opd_valid`` of its unit is high at the edge that ends the operand's
cycle on ``opd_data``. A read that is cancelled by a core reset logs
nothing, and a group that stalls is checked once, when it leaves S. The
one exception is an operand whose cycle on ``opd_data`` is the cycle in
which ``rst_n`` falls: its error may or may not be logged.

6.1 Error log
-------------

In the cycle of the delivery, each operand with at least one bad byte adds
one to the error count. The count is 16 bits wide and saturates at 65,535.
The overflow flag is set when a count above 65,535 would be reached, and
stays set until the log is cleared.

Two registers record errors with the same three fields: the lowest operand
number in error in the cycle, its register number and its byte mask (bit
``j`` for byte ``j``). ERR_FIRST is loaded by the first cycle with an error
after a clear or an AXI reset and then keeps its value. ERR_LAST is loaded
at every delivery with an error, the first one included, and so holds the
most recent cycle with an error. Both read zero when nothing is recorded.

The log consists of the count, the overflow flag, ERR_FIRST and ERR_LAST.
It is cleared by a write to ERR_CLEAR and by the AXI reset, and survives a
core reset.

6.2 Error injection
-------------------

Writing INJ_CTRL with bit 31 set arms an injection for one write port
(unit) and a byte mask. The next result of that unit that is written into
the file gets the parity bit of each selected byte inverted, so a later file
read of that register logs an error in those bytes. A superseded result is
not written and does not use up the injection, which stays armed for the
next written result of that unit. An injection armed for a unit number of
12 to 15 never fires. Writing bit 31 clear disarms it.

The armed request is a ``clk`` register that only the AXI reset clears. It
survives a core reset and applies to the first written result of its unit
after the core leaves reset. A result of that unit arriving in the cycle in
which ``rst_n`` falls may use it up, and is then lost with the reset.

7 Resets
========

Both resets are active low, asserted asynchronously and released
synchronously through a synchronizer of their own clock domain. ``rst_n``
must be held low for at least 8 ``clk`` cycles, and ``axi_rst_n`` for at
least 4 ``axi_clk`` cycles, with the clocks running.

7.1 Core reset
--------------

From the moment ``rst_n`` falls, ``grp_stall`` is high and ``opd_valid`` is
low, so no group is accepted and no operand is delivered. Every operation in
flight is cancelled: its operands are not delivered, its reads log nothing,
and its writes may or may not reach the file. After the reset every register
is unwritten and ready. ``grp_stall`` stays high until the core logic has
left reset: it falls just after the third ``clk`` edge after ``rst_n``
rises, so the first group can be accepted at the fourth edge. The error log, the armed injection and the AXI slave
are not affected.

7.2 AXI reset
-------------

From the moment ``axi_rst_n`` falls, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A
transfer in progress is dropped without a response. The error log is
cleared and the injection is disarmed. A result of the armed unit arriving
in the cycle in which ``axi_rst_n`` falls or in the next two cycles may
use the injection up. Errors delivered while the AXI domain is in reset
are not logged. Errors delivered after the third ``axi_clk`` edge after
``axi_rst_n`` rises are logged, and earlier ones are not. The ready
signals rise again once the AXI logic has left reset, just after the third
``axi_clk`` edge after ``axi_rst_n`` rises, so a transfer can be accepted
at the fourth edge. The core path is not affected.

8 AXI4-Lite registers
=====================

The slave has a 12-bit address and 32-bit data. Address bits 1 and 0 are
ignored. The registers are listed below.

=======  ==========  ======  ====================================================
offset   name        access  fields
=======  ==========  ======  ====================================================
0x000    ID          RO      0x49524631
0x004    CONFIG      RO      [7:0] ENTRIES, [15:8] 12 units, [23:16] 20 operands,
                             [31:24] 8 slices
0x008    ERR_STATUS  RO      [0] first error recorded, [1] overflow,
                             [2] injection armed
0x00C    ERR_COUNT   RO      [15:0] error count
0x010    ERR_FIRST   RO      [4:0] operand, [14:8] register number,
                             [23:16] byte mask of the first error
0x014    ERR_CLEAR   WO      write with bit 0 set clears the log; reads as zero
0x018    INJ_CTRL    RW      [3:0] unit, [15:8] byte mask, [31] arm;
                             [3:0] and [15:8] read as last written, zero
                             after the AXI reset; reads [31] as the armed
                             state
0x01C    ERR_LAST    RO      [4:0] operand, [14:8] register number,
                             [23:16] byte mask of the most recent error
=======  ==========  ======  ====================================================

Bits not listed read as zero. A write takes effect when ``s_axi_wstrb`` is
not zero, and then writes the whole register. Writes to read-only
registers, ERR_LAST included, are ignored with an OKAY response. Offsets
0x000 to 0x01C are mapped. Reads and writes of any other offset, 0x020
included, get SLVERR, and reads then return zero.

8.1 Handshakes
--------------

Every output of the slave is driven from registers, so it changes only
just after a rising ``axi_clk`` edge, apart from the fall of the readies
and valids when ``axi_rst_n`` is asserted (section 7.2).

``s_axi_awready`` is high while no write response is pending and the
slave holds no write address, and ``s_axi_wready`` while no write
response is pending and the slave holds no write data. The address is
taken and held at an edge at which ``s_axi_awvalid`` and
``s_axi_awready`` are high, and the data at one at which ``s_axi_wvalid``
and ``s_axi_wready`` are high. A master may raise ``s_axi_awvalid`` and
``s_axi_wvalid`` in either order, in the same cycle or in different
cycles. A write is accepted at the edge at which the second of the two
is taken, or at the edge that takes both, and it is taken exactly once.
``s_axi_bvalid`` rises at that edge and stays high until
``s_axi_bready``.

A read is accepted at an edge at which ``s_axi_arvalid`` and
``s_axi_arready`` are high. ``s_axi_arready`` is high while no read
response is pending. ``s_axi_rvalid`` rises at that edge and stays high
until ``s_axi_rready``.

A response is pending from the edge that accepts its transfer up to and
including the edge at which it is taken.

A read and a write accepted at the same edge both complete. The read returns
the register contents from before the write.

8.2 Timing against the core
---------------------------

A write to ERR_CLEAR or INJ_CTRL accepted at ``axi_clk`` edge ``X`` acts
in the ``clk`` domain exactly once, at ``clk`` edge ``X + 1`` or ``X + 2``
(counted in ``clk`` edges). An error delivered at the edge at which a
clear acts is kept in the cleared log. An error delivered at edge ``X`` or
earlier is cleared, one delivered at ``X + 2`` or later is kept, and one
delivered at ``X + 1`` may be either. An injection applies to results
arriving in cycle ``X + 3`` or later, may apply from cycle ``X + 1``, and
not before. A read accepted at edge ``Y`` returns the log as it stood
after ``clk`` edge ``Y - 1`` at the latest and ``Y - 4`` at the earliest.
The armed state is read as it stood after ``clk`` edge ``Y - 1``.

ERR_LAST follows the timing of ERR_FIRST in each of these cases. A clear
empties it at the edge at which the clear acts, unless an error is
delivered at that edge. That error is kept in the cleared log, so ERR_LAST
then holds it, as ERR_FIRST does.

8.3 Earlier releases
--------------------

Earlier releases differ from release 1.5 in the items below. Everything
else in this document holds for them too.

=================  ============  ==============================================
item               releases      behaviour
=================  ============  ==============================================
ERR_COUNT          1.1           [7:0] error count, saturating at 255, with the
                                 overflow flag set when a count above 255 would
                                 be reached
offset 0x01C       1.1           unmapped, no ERR_LAST. Reads and writes get
                                 SLVERR, and reads return zero.
write handshake    1.1 to 1.4    ``s_axi_awready`` and ``s_axi_wready`` are
                                 high together in a cycle in which
                                 ``s_axi_awvalid`` and ``s_axi_wvalid`` are
                                 both high and no write response is pending,
                                 and follow the valids within the cycle. The
                                 write is accepted at the edge that ends it.
=================  ============  ==============================================
