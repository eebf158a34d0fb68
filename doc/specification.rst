.. ---------------------------------------------------------------------
.. specification.rst: design specification of Fiora-IRF
.. ---------------------------------------------------------------------

=========================
Fiora-IRF specification
=========================

1 Design
========

Fiora-IRF is the integer register file and bypass network of one core of a
12-issue server processor. It is built in ASAP7 for two speed grades,
800 MHz and 900 MHz, at the SS corner (0.63 V, 100 C) and has about 230,000
placed cells on two levels. A byte slice is hardened once and placed eight
times, and a top holds the control logic and the slices. Slice ``k`` holds
byte ``k`` and parity bit ``k`` of every register, its share of the bypass
network and the operand registers. The top holds the scoreboard, the tag
compare that encodes the slices' selects, the group stall, the parity error
log and the AXI4-Lite slave.

The bypass network follows section III-C of "A 32 nm, 3.1 Billion
Transistor, 12 Wide Issue Itanium Processor for Mission-Critical Servers"
(IEEE JSSC, January 2012). The 20-port file with byte parity follows the
architectural overview of "Itanium 2 Processor 6M: Higher Frequency and
Larger L3 Cache" (IEEE Micro, 2004). Ports, registers and the behaviour seen
at them are specified in the Fiora-IRF interface and are not repeated here.

The names below are fixed, and the limits and scripts use them.

==============================  ==============================================
item                            name
==============================  ==============================================
slice level and module          ``irf_slice``
top level and module            ``irf_top``
slice instances, west to east   ``u_slice_0`` to ``u_slice_7``
core clock, 1.25 or 1.111 ns    ``clk``
AXI4-Lite clock, 2.5, 2.222 ns  ``axi_clk``
resets, active low              ``rst_n`` (core), ``axi_rst_n`` (AXI)
modes                           ``func``, ``shift``
entry count, 48 to 80           ``ENTRIES``, register numbers ``W`` bits wide
==============================  ==============================================

Figures marked (est.) come from trial models of the planned structures
(synthesis, placement, timing and grid analysis at SS), not from the runs of
this design. They are replaced as the run records come in.

2 Units and latency
===================

The unit numbers and operands are given in section 2 of the Fiora-IRF
interface. The edge offsets that follow from each latency ``L`` are listed
below, counted from the edge ``e_P`` at which the producer leaves S.

============  ===  ==============  ============  ==============  ===============
units         L    result arrives  file written  consumer ready  consumer reads
                                                                 the file
============  ===  ==============  ============  ==============  ===============
I0 to I5      2    cycle e_P + 5   edge e_P + 7  e_C >= e_P + 2  e_C >= e_P + 6
M0 to M3      4    cycle e_P + 7   edge e_P + 9  e_C >= e_P + 4  e_C >= e_P + 8
B0, B1        2    cycle e_P + 5   edge e_P + 7  e_C >= e_P + 2  e_C >= e_P + 6
============  ===  ==============  ============  ==============  ===============

3 Pipeline
==========

Cycle ``n`` ends at ``clk`` edge ``n``. A group that leaves S at edge ``e``
passes the stages below. Without a stall the group is registered at edge
0 and ``e = 1``.

=====  =========  =============  ==================================================
stage  cycle      level          work
=====  =========  =============  ==================================================
G      0          top            group registered into the issue or skid register
S      1 to e     top            ready test, stall, tag compare, select encode
T      e + 1      top to slices  selects broadcast, registered at the slices
R      e + 2      slice          file read and select decode, both registered
B      e + 3      slice          parity check, bypass mux, operand register
out    e + 4      slice and top  ``opd_data``, ``opd_valid``, ``par_err`` to the log
=====  =========  =============  ==================================================

A group that stalls waits in S. Stages T, R and B never stall.

3.1 Edge arithmetic
-------------------

A producer on a unit with latency ``L`` that leaves S at edge ``e_P`` has
its result on ``res_data`` in cycle ``a = e_P + 3 + L``. The slice loads it
into stage 1 at edge ``a``, into stage 2 with its parity at ``a + 1`` and
into stage 3 at ``a + 2``. The file entry is written from stage 2 at edge
``a + 2``.

A consumer that leaves S at edge ``e_C`` has its B cycle at ``b = e_C + 3``.
Its operand takes the youngest producer's result from the place given by
``s = b - a = e_C - e_P - L``, as listed below.

==========  ==============================================================
s           operand source
==========  ==============================================================
below 0     not ready, the group stalls in S
0           the raw result on ``res_data`` (same-cycle bypass)
1 to 3      stage ``s`` of the producer's unit
4 or more   the file, read in cycle ``b - 1``, after the write at ``a + 2``
==========  ==============================================================

The three held stages cover exactly the cycles between the arrival and the
first file read, so no arrival is uncovered. A consumer is ready when
``e_C >= e_P + L`` for the youngest producer of each valid source, which is
``s >= 0``. With ``L = 2`` a dependent group in the next cycle stalls for
one cycle. Independent groups leave S one per cycle at any ``ENTRIES``.

4 Top
=====

4.1 Units
---------

The units of the top are listed below, one module to a file.

===================  =========================================================
unit                 job
===================  =========================================================
``irf_issue``        issue and skid registers, ``grp_stall``
``irf_scoreboard``   age, producer unit, ready and written bits per register,
                     ready test of 20 sources
``irf_bypass_ctrl``  tag compare, select encode, write pipeline per unit,
                     cancelled writes, parity injection, check-valid and
                     ``opd_valid`` pipelines
``irf_error_log``    parity error capture, first-error record, count, overflow,
                     last-error record (release 1.2, section 14)
``irf_axi_regs``     AXI4-Lite slave and register map
``irf_reset_sync``   reset synchronizer, one for each clock domain
``irf_clock_gate``   wrapper around the kit's clock gate cell
===================  =========================================================

The control logic of the top was estimated at 14,000 cells. A trial S stage
alone came to 10,839 cells and the port buffers add about 2,500, so the top
is expected at 18,000 to 20,000 cells (est.), within its cell limit.

A source, destination or operand valid bit counts only when ``grp_op_valid``
of its unit is set, in the stall test, the scoreboard update and the select
encode alike.

4.2 Scoreboard
--------------

The scoreboard keeps the fields below for each register.

=========  ====  =====  ======================================================
field      bits  reset  meaning
=========  ====  =====  ======================================================
c          3     7      a consumer leaving S at the end of this cycle has
                        ``s = c - 3``, and 7 stands for the file
unit       4            unit of the youngest producer
ready      1     1      a separate flop, equal to ``c >= 3``
written    1     0      a producer has left S since the core reset
=========  ====  =====  ======================================================

At each edge ``c`` counts up and stops at 7. When a producer on unit ``u``
with a valid destination ``r`` below ``ENTRIES`` leaves S, ``c[r]`` is
loaded with ``4 - L(u)`` (2 for ``L = 2``, 0 for ``L = 4``), ``unit[r]``
with ``u`` and ``written[r]`` with 1. Among equal destinations in one group
the highest unit is loaded. The ready flop is loaded with the next value of
``c >= 3``, so the S-cycle test is a bit select with no arithmetic.

The select of each valid source is the file when ``c = 7``, when the number
is at or above ``ENTRIES`` or when the register is unwritten, and otherwise
the unit ``unit[r]`` at stage ``c - 3``. Parity is checked only when the
source is in range, written and read from the file.

4.3 S-cycle loop
----------------

The stall must be registered in the cycle after the group, so the S cycle is
a one-cycle loop that cannot be pipelined. The ready flops feed 20 bit
selects of ``ENTRIES``:1, a wait bit per source (valid, in range and not
ready), an OR of 20 with the issue valid, and the stall. The stall then
enables about 1,000 registers: the issue and skid registers, the scoreboard
update and the T registers that drive the slices. The stall OR is
replicated, one copy for each group of enables, instead of one net with
1,000 loads. LVT or SLVT cells are used on the loop, which is the only logic
that needs SLVT.

A trial model of the loop with a producer and age lookup missed by 26 ps
(square block) and 58 ps (strip) at RVT after stock repair, and the fanout
as plain buffer chains took 400 to 600 ps. The same trial with a ready bit
per register kept 121 ps at LVT. At SS the budget of the loop is split as
below. The split holds as an estimate until placed timing of the top is
recorded.

==============================================  ======  =====================
part                                            budget  trial figure
==============================================  ======  =====================
launch from ready flops and source numbers       70 ps
ready bit select, 20 copies                     220 ps
wait bits and OR of 20 with the issue valid     130 ps
stall copies                                     80 ps
fanout of each copy to its enables              350 ps  400 to 600 ps as
                                                        buffer chains
next-state logic and setup at the enables       160 ps
OCV of 5% and clock skew                         85 ps
reserve                                         120 ps  121 ps kept at LVT
total, period less 35 ps setup uncertainty      1,215
==============================================  ======  =====================

The split above is for 800 MHz. Section 13.4 derives it again for 900 MHz
from the placed and routed loop.

4.4 Writes, injection and the error log
---------------------------------------

Each unit has a write pipeline that carries ``{valid, dst}`` from the edge
``e_P`` at which the producer leaves S to the register that drives
``wr_en``, ``wr_addr`` and ``par_inj``, loaded at edge ``a``. The slices
register these at ``a + 1`` and write at ``a + 2``. When a producer ``Q`` on
unit ``v`` leaves S at ``e_Q``, every older pending write ``P`` of the same
register on unit ``u`` is cleared when ``e_Q + L(v) <= e_P + L(u)``, that is
when ``Q`` arrives in the same cycle as ``P`` or earlier. An older write
that arrives first is kept and written first. Only a memory write within two
edges of a younger integer or branch producer, or a lower unit of the same
group with an equal or longer latency, can be cleared.

The armed injection is a ``clk`` register that only the AXI reset clears. It
is used up when a write of its unit is loaded into the launch register,
which happens only for a write that is performed. It must not be used up at
an edge at which the core reset clears the launch register instead.

The check-valid bit of each operand travels with the operand to edge
``e + 3``, alongside the slices' ``par_err`` registers. The log counts an
error in cycle ``e + 4`` when the check-valid bit, the OR of ``par_err``
over the eight slices and the run state of the core domain are all set. The
path from the east slice to the log at the west end of the north strip has
no trial figure and is reported with the placed timing of the top.

Writes to ERR_CLEAR and INJ_CTRL flip a toggle on the AXI side. The ``clk``
side keeps a copy of each toggle and acts once when the two differ. AXI
reads sample the log registers directly, because the clocks are synchronous.

5 Slice
=======

5.1 Units
---------

The units of the slice are listed below. The slice has no reset port.

=====================  =======================================================
unit                   job
=====================  =======================================================
``irf_slice_array``    ``9 x ENTRIES`` storage flops, 12 write ports from
                       stage 2, per-entry clock gates
``irf_slice_read``     20 read ports of ``ENTRIES``:1, read data registers
``irf_slice_bypass``   stages 1 to 3 of 12 units, parity generation, select
                       decode registers, 20 operand muxes and registers
``irf_slice_parity``   parity check of file data, ``par_err`` registers
=====================  =======================================================

The slice was estimated at 27,000 cells at 64 entries. The clock gate of an
entry is enabled when any port writes it. At most one port writes an entry
in a cycle, which an assertion in ``irf_slice_array`` checks.

5.2 Same-cycle bypass
---------------------

Each operand register is loaded through two paths. The same-cycle path takes
the raw ``res_data`` through a one-hot 12:1 AND-OR, whose select is a
decoded register. The held path takes the file data or one of the 36 held
stages through a one-hot unit and stage select. A final 2:1 mux, whose
select has a separate register, picks between them. Both parts stay separate
through synthesis, so that ``res_data`` sees only the 12:1 and the 2:1 on
its way to the operand register. A flattened OR of all sources took 617 ps
from the port and failed by 28 ps at a 600 ps input delay, and the kept
structure took 414 ps (est.).

The raw result feeds only the 20 same-cycle muxes and stage 1. The write
muxes take stage 2, which keeps the write fanout off the 560 ps path. Hold
buffers for the zero minimum input delay go on the stage 1 branch only.

5.3 Port budgets
----------------

The budgets at the slice pins are derived from those of the top, as listed
below for 800 MHz. Section 13.2 gives them at both grades. The north
control ports are ``rd_addr``, ``byp_sel``, ``chk_en``, ``wr_addr``,
``wr_en`` and ``par_inj``.

=====================  =====  ==========  ====================================
ports                  edge   budget      derivation
=====================  =====  ==========  ====================================
``res_data``           south  600 ps in   560 ps at the top port, plus about
                                          40 ps of port buffer and wire in
                                          the south strip (est.)
``opd_data``           south  545 ps out  500 ps at the top port, plus about
                                          45 ps of port buffer and wire (est.)
north control          north  480 ps in   T-cycle broadcast from the centre
                                          of the north strip to all eight
                                          slices, the slice's own share
                                          (section 13.2)
``par_err``            north  850 ps out  registered, launched at ``e + 3``
                                          and logged by the top at
                                          ``e + 4``, split as in section
                                          13.2
``scan_*``             north  shift only
=====================  =====  ==========  ====================================

6 Clocks and resets
===================

The clocks in each mode are listed below for 800 MHz. Section 13 gives
the periods of the 900 MHz grade.

======  ===========  ========  ===============================================
mode    clock        period    source
======  ===========  ========  ===============================================
func    ``clk``      1.25 ns   core clock
func    ``axi_clk``  2.5 ns    ``clk`` divided by two outside the block,
                               rising edges aligned
shift   both         10 ns     one 100 MHz tester clock, divider bypassed,
                               ``scan_en`` high
======  ===========  ========  ===============================================

``clk`` drives both levels. The clock tree of the top reaches the ``clk``
pin of each slice earlier than the registers of the top, by the insertion
delay given in the slice Liberty. The sign-off rule on port registers does
not see the slice clock pins at the top. The flat timing script therefore
holds the port registers of the slices within 5% of the period (62.5 ps at
800 MHz, 55.6 ps at 900 MHz) of the mean clock arrival of the top, at SS
and FF.

``axi_clk`` clocks only the AXI slave. The crossing to ``clk`` is
synchronous and timed with a window of one ``clk`` period. The ``clk``
registers of the top sit about 350 to 480 ps behind the root, because they
are balanced with the registers inside the slices, and a bare ``axi_clk``
tree about 100 to 150 ps (est.). The tree builder does not balance two
clocks. A delay at the ``axi_clk`` root, sized from the measured ``clk``
latency at SS and checked at FF, closes the gap.

Each reset passes through a two-flop synchronizer of its own domain with
asynchronous assertion, whose output blocks the ports of the domain at once.
A further register stage drives the synchronous reset of its other
registers, because ASAP7 has no scan flop with an asynchronous reset and an
asynchronously asserted signal must not reach synchronous reset logic. The
``clk`` registers of the error log, the armed injection and the toggle
copies take the AXI reset. The pipeline registers of the slice are flushed
while ``rst_n`` is held for the time given in section 7 of the Fiora-IRF
interface. The storage flops are never reset, and the written bits stand in
for that.

Clock gates are the per-entry write gates in the slice and gates on the
pipeline and log registers of the top. A gated register that has a reset
value or a clear is also enabled by the reset and the clear. Valid bits are
never gated. The test pin of each clock gate is tied to ``scan_en``.

7 Scan
======

The design has full scan. Scan flops are swapped in after the floorplan, and
the chains are stitched by location after global placement. The chains at
the top ports, 39 in all, are listed below.

==============  ===========  ==================================
chains          clock        registers
==============  ===========  ==================================
4k to 4k + 3    ``clk``      the four chains of ``u_slice_k``
32 to 37        ``clk``      ``clk`` registers of the top
38              ``axi_clk``  the AXI slave
==============  ===========  ==================================

No chain of the top is longer than a slice chain. At 80 entries the top
has about 2,950 ``clk`` flops, so six ``clk`` chains are needed to stay
under the slice's 537. The four synchronizer
flops are the only registers outside the chains.

8 Floorplan
===========

The slices sit in a row along the south edge, with results and operands on
the south, control and scan on the north and AXI4-Lite at the west end. The
sizes are derived as below.

=================================  ===========================================
item                               value
=================================  ===========================================
slice cells after synthesis        3,375 um2 at 64 entries (est.)
after scan, clock gates, repair    about 4,300 um2 (est.)
slice core at 50% utilization      8,600 um2, about 46 x 186 um at 1:4 (est.)
slice core at 80 entries           about 49 x 196 um (est.)
slice row                          8 x 46 + 6 x 5 + 30 = 428 um
die width                          about 432 um, 2 um at each end
die height                         4 + 186 + 24 = 214 um
=================================  ===========================================

Utilization is measured on the placed and routed slice. Plain channels
between slices are 5 um, within the specification's 10 um. The channel
between ``u_slice_2`` and ``u_slice_3`` is 30 um and holds the 25 x 40 um
keep-out of the process monitor and thermal sensor at mid-height of the
slice row (about 77 to 117 um from the south edge), which leaves 2.5 um on
each side. The keep-out blocks placement and M1 to M5. Top cells may be
placed in the channel above and below it. If the first power-virus map shows
the hottest spot elsewhere along the channel, the keep-out moves there
before the outline is frozen.

The south strip (about 4 um) holds the port buffers for ``res_data`` and
``opd_data``, each under its slice pin, and the last ``opd_valid`` register.
The north strip (about 24 um) holds the control logic, with the S stage and
the tag compare at its centre, and the select trunk. The keep-out stays out
of the north strip, because only M6 could carry the trunk over it (M7 runs
vertically and M8 carries the mesh). The AXI slave, the error log and the
AXI pins are at the west end of the north strip.

The slices are placed in orientation N, and the pins and layers are listed
below.

===========================  =================================================
item                         value
===========================  =================================================
slice layers                 M1 to M6, supply pins on M6
top layers                   M1 to M7 for signals, M7 to M9 for the grid
slice north pins             ``32W + 214``, 406 at ``W = 6`` and 438 at
                             ``W = 7``, on M3 and M5 clear of the M5 straps
slice south pins             256 (96 result and 160 operand bits)
top south pins               2,060, under the slice pins
===========================  =================================================

9 Power
=======

VDD and VSS bumps lie on M9 at 50 um pitch for each rail, staggered, over
the whole die, which gives about 8 columns and 4 rows of each rail. They are
the sources of the IR check at the top. The mesh of the top is on M8 and M9,
and M7 straps reach the M6 supply pins of each slice. Cells of the top in
the north strip, the south strip and the monitor channel get separate rails
and straps from M7, and the M6 that these take is counted against the select
trunk. The port buffers in the south strip are about as dense in power as a
slice (about 3.7 mW in 1,536 um2, est.).

The slice grid has M1 and M2 rails and M5 and M6 straps. Trial grids at
about 16 mW a slice gave the drops below (est.).

=============  ==============
strap pitch    static IR drop
=============  ==============
5.4 um         0.54%
10.8 um        1.74 to 1.98%
=============  ==============

The slice straps are therefore at about 6 um pitch or less, which costs
about 7% of the M5 tracks and 14% of the M6 tracks. The specification's
limit is 3% per rail at 1.25 times the power-virus power. The check works at
the power of one power-virus run at SS, and the levels share the drop as
below.

=======  ==================  =====================
level    at the run power    at 1.25 times
=======  ==================  =====================
slice    1.0%                1.25%
top      1.4%                1.75%
total    2.4%                3.0%
=======  ==================  =====================

10 Entry count
==============

``ENTRIES`` is set to 80 in ``irf_pkg``, which makes register numbers 7
bits wide. The first synthesis count, kept in the synthesis run record, is
listed below. The total counts eight slices and the top's own logic.

=======  ===========  ===========  ===========
entries  slice cells  top's cells  total cells
=======  ===========  ===========  ===========
48       16,154       14,714       143,946
56       17,229       15,775       153,607
64       18,284       16,660       162,932
72       19,948       20,287       179,871
80       21,246       21,245       191,213
=======  ===========  ===========  ===========

The total grows by about 1,420 cells per entry near 80, so 230,000 cells
would need about 107 entries. 80 is the allowed count nearest the planned
size. Placement adds about 19% to the slice (25,278 placed cells at 80
entries against 21,246 after synthesis), so the placed block comes to about
225,000 cells. Each entry adds 9 storage flops, a clock gate, a 12-port
write select and a leg of 20 read muxes to each slice. Throughput is one
group per cycle at any count.

11 Verification
===============

A SystemVerilog reference model, cycle accurate at the ports, predicts
``grp_stall``, ``opd_valid``, each valid operand and each AXI response from
the same inputs. The self-checking testbench drives the whole top, acts as
the dispersal unit, the execution units and an AXI4-Lite master, and checks
all outputs against the model. It is written from the Fiora-IRF interface
independently of the RTL and serves the slice too. Its runs are listed
below.

==============  ==============================================================
run             content
==============  ==============================================================
``workload``    power virus: a full group every cycle, twelve writes and
                twenty reads, all data toggling, no stall. Every written
                value is later read back through the file. Prints
                ``FIGURE groups_per_cycle``.
``random``      random groups with dependencies, stalls and skid use,
                branches without a link, empty slots with stray valid bits
``bypass``      every unit at every bypass stage and at the file boundary
``hazards``     two producers of one register arriving in either order or
                in one cycle, a read four cycles after the younger arrival,
                equal destinations in one group, read-modify-write at the
                file boundary for an integer and a memory unit, numbers at
                or above ``ENTRIES``, unwritten registers
``parity``      injection on even and odd ``clk`` edges, log, count,
                overflow, clear, a bad read followed by a stall, an error on
                a bypassed operand
``core_reset``  core reset alone in mid-traffic, asserted mid-cycle with a
                group presented, with a bad read in flight and a non-zero
                log, an INJ_CTRL write while ``rst_n`` is low, and a group
                in the first cycle after the reset
``axi_reset``   the same for the AXI reset, with a transfer in the first
                cycle after it
``axi``         register map, unmapped addresses, a read and a write at one
                edge
==============  ==============================================================

The testbench also runs at 48 and 80 entries. The targets that the sign-off
command does not measure are held by scripts of the project, listed below.

=====================================================  =======================
target                                                 measured by
=====================================================  =======================
slice utilization 50%, aspect near 1:4                 floorplan check
channels, keep-out size, place and layers              floorplan check
pin sides, orientation, routing layers, chains         floorplan check in CI
SLVT at most 28% of cells, each level and together     cell count script
flat timing in both modes, slice port registers        flat timing script
``par_err`` and broadcast end to end, both grades      flat timing script
scan shift through every chain                         scan shift simulation
no unknown control output after reset                  four-state simulation
throughput at 48, 64 and 80 entries                    testbench
=====================================================  =======================

12 RTL freeze
=============

The RTL is frozen at commit 9d33c95, with ``ENTRIES`` at 80 and 39 scan
chains. From then on an RTL change needs a reason from a report, a review
or a failing test. The slice outline frozen with it is a core of 43.09 x
172.26 um (798 sites by 638 rows) in a die of 44.17 x 173.34 um, and the
top's die is 418.01 x 207.63 um.

13 Speed grades
===============

Release 1.0 is signed off at 800 MHz, and a second speed grade of 900 MHz
is added at the same SS corner. One routed layout of each level is closed
at 900 MHz and signed off against both grades. The conditions of
each grade are listed below.

==============================  =================  =================
item                            800 MHz            900 MHz
==============================  =================  =================
``clk`` period                  1.25 ns            1.111 ns
``axi_clk`` period              2.5 ns             2.222 ns
scan shift period               10 ns              10 ns
corner                          SS, 0.63 V, 100 C  SS, 0.63 V, 100 C
setup and hold uncertainty      35 ps, 10 ps       35 ps, 10 ps
OCV derate                      5%                 5%
period less setup uncertainty   1,215 ps           1,076 ps
==============================  =================  =================

``axi_clk`` is ``clk`` divided by two at both grades, with rising edges
aligned. Every other target is the same at both grades: the outline goals
(slice 7,660 um2, top 86,800 um2), the layers (slice M1 to M6, top M1 to
M7), the monitor keep-out, channels of at most 10 um, the IR drop shares
(1.0% slice, 1.4% top), SLVT at most 28% of the cells of each level and of
the whole block, a throughput of 1.0 group per cycle at 48, 64 and 80
entries, and full scan and clock gating in both modes.

The constraints of both levels read the ``clk`` period in ps from
``CLK_PERIOD_PS``, which is 1250 when unset and may be 1111, and stop on
any other value.

13.1 Top port budgets
---------------------

Each port budget of the top keeps its share of the period, so that the
units outside see the same split at both grades. The constraints write
every delay as share times period, never as a rounded number, because a
rounded 444 ps or 613 ps would be 0.4 ps or 0.3 ps kinder than the share.
The budgets are listed below in tenths of a ps.

=================  =======  =====================  ==========  ==========
ports              dir      share                  800 MHz     900 MHz
=================  =======  =====================  ==========  ==========
``res_*``          in       44.8% of ``clk``       560.0 ps    497.7 ps
``opd_*``          out      40.0% of ``clk``       500.0 ps    444.4 ps
``grp_*``          in       50.0% of ``clk``       625.0 ps    555.5 ps
``grp_stall``      out      55.2% of ``clk``       690.0 ps    613.3 ps
``s_axi_*``        in, out  40.0% of ``axi_clk``   1,000.0 ps  888.8 ps
=================  =======  =====================  ==========  ==========

The scan ports keep their fixed budgets at both grades.

13.2 Slice port budgets
-----------------------

A slice budget that follows from a top port is the top's budget plus the
top's port buffer and wire, as in section 5.3. The broadcast on the north
control ports and ``par_err`` do not come from a port share. Each is the
slice's part of a path that starts and ends at registers, through wires and
logic of both levels, so their split is set for each grade. The budgets are
listed below, with ``P`` the ``clk`` period.

=================  ====  ==================  ==========  ==========
ports              dir   rule                800 MHz     900 MHz
=================  ====  ==================  ==========  ==========
``res_data``       in    0.448 x P + 40 ps   600.0 ps    537.7 ps
``opd_data``       out   0.400 x P + 45 ps   545.0 ps    489.4 ps
north control      in    set per grade       480 ps      480 ps
``par_err``        out   set per grade       850 ps      780 ps
=================  ====  ==================  ==========  ==========

At 800 MHz ``par_err`` is the slice's worst path, with +126.0 ps at
sign-off. An 850 ps budget would lose the whole 139 ps and miss by
13.0 ps at 900 MHz, so the error log gives up 70 ps and the slice's
budget is 780 ps. With it the release slice has +57.0 ps at 900 MHz
(sign-off's slack check with the 900 MHz configuration). In flat timing
of the release layout the log side of the worst path needs about 726 ps,
counted as an output delay of the slice, which leaves it about 54 ps of
the 780 ps, and the whole path has +96.9 ps. These readings are given in
the 900 MHz budget readings record, section 4.

The north control budget stays at 480 ps at both grades. It bounds only
the slice's own side of the path (input buffer, hold cell and setup),
which took 162.2 ps on the release layout and kept +375.8 ps at
900 MHz. It is not the top's arrival time: the broadcast
reached the slice pins about 873 ps after the top's mean clock arrival.
The whole path is therefore the binding one, with +160.2 ps at 800 MHz
and +21.2 ps at 900 MHz on the release layout. The flat timing script
checks ``par_err`` and the broadcast end to end at both grades.

Closure at 900 MHz works on ``par_err`` and its path to the log together:
the slice's ``par_err`` register, inverter and output buffer, and the
top's OR of the eight slices' flags and the log's next-state logic.

13.3 Losses by group
--------------------

When the period goes from 1,250 ps to 1,111 ps, each group of paths loses
the change of the time it is given, as listed below. A register path
loses the change of its clock's period, and a port path loses that less
the change of its port delay.

=====================================================  =========
group                                                  loss
=====================================================  =========
``clk`` register to ``clk`` register or slice pin      139.0 ps
``axi_clk`` register to ``axi_clk`` register           278.0 ps
crossing between ``clk`` and ``axi_clk``               139.0 ps
AXI input to register, register to AXI output          166.8 ps
AXI input to AXI output                                55.6 ps
``res_data`` in, at the top and at the slice           76.7 ps
``opd_*`` out, at the top and at the slice             83.4 ps
``grp_*`` in                                           69.5 ps
``grp_stall`` out                                      62.3 ps
``par_err`` out at the slice                           69.0 ps
fixed budgets (north control, scan ports)              139.0 ps
=====================================================  =========

An AXI port path loses 166.8 ps because the block's 60% of ``axi_clk``
shrinks with it. A reset path, bounded to one period of its clock, loses as
a register or port path of that clock. The expected slack of each group at
900 MHz is its slack at 800 MHz less its own loss, taken group by group from
the release run, never from the worst slack alone. On the release layouts
every group lost exactly its rule, and the worst 900 MHz slack by sign-off's
slack check was +57.0 ps for the slice (``par_err``) and +23.9 ps for the
top (``res_data`` to ``u_slice_0``). The tables of all groups are in the
900 MHz budget readings record, sections 2 and 3, and the sign-off figures
in its section 6.

13.4 S-cycle loop
-----------------

The loop of section 4.3 must close in 1,076 ps at 900 MHz. Its 800 MHz
split has 1,095 ps of parts and does not fit, so the split is derived
again from the loop as placed and routed in release 1.0, read at SS with
sign-off's parasitics at 1,111 ps (``scripts/loop_paths.tcl``). The worst
loop path runs from ``u_scoreboard.ready[73]`` through stall copy 7 to
``u_scoreboard.ready[32]``. Its parts are given without the 5% derate,
which is counted with the clock skew. Each stall copy has its own OR of
the 20 wait bits. The budget at 900 MHz and the measured parts are listed
below, in ps, with the slack of the path as the measured reserve.

==============================================  ======  ========
part                                            budget  measured
==============================================  ======  ========
launch from ready flops and source numbers      65      62.6
ready flop fanout and bit select, 20 copies     400     411.0
wait bits and OR of 20 with the issue valid     115     117.5
fanout of each copy to its enable logic         90      93.5
next-state logic at the enables                 240     245.8
setup at the enables                            20      15.6
OCV of 5% and clock skew                        70      70.4
reserve                                         76      59.5
total, period less 35 ps setup uncertainty      1,076   1,076
==============================================  ======  ========

The reserve is 76 ps, about 7% of the cycle against 10% at 800 MHz,
because the parts are now measured on a routed layout instead of
estimated. The release loop misses the parts by 16.5 ps, mostly in the
ready bit select, where each ready flop reaches its 20 selects through
about five buffers (199.9 ps).

The loop already holds LVT and SLVT. Of the 849 cells on its 200 worst
paths, 577 are RVT (68.0%), 170 LVT (20.0%) and 102 SLVT (12.0%). The top
has 4.9% SLVT cells and the whole block 0.7%, so SLVT on the loop's cones
stays well inside the 28% ceiling. With the 509 RVT and LVT logic cells of
those paths timed as SLVT on the same wires, the loop had +94.3 ps and the
top 6.3% SLVT (900 MHz budget readings, section 5.4). Flops are left out
of such a swap, because a faster flop shortens the scan links that start
at it.

The enable of the issue register's clock gate (``u_issue.u_gate_issue``)
is timed at the gate, which the tree reaches about 240 ps before the ready
flops, and the gate's setup is about 77 ps. It is the loop endpoint with
the least room once the cones are SLVT.

The levers are taken in the order below.

1. Placement of the S-stage logic and of the select trunk, with the ready
   flops beside their selects.
2. SLVT on the critical cones, within 28% of the cells at each level and
   in all.
3. Sizing.
4. For the stall fanout, more stall copies, each placed beside its
   enables. Copies 6 to 9 each drive 160 table registers at present. This
   is an RTL change and needs the top's placed loop report as its reason
   (section 12).

The loop stays one cycle long, and the same-cycle bypass and the
one-cycle stall are kept. On the layout closed at 900 MHz, laid out with
the grade's period from synthesis on, the loop keeps +80.9 ps on its worst
path, above the 76 ps reserve, so none of the levers above was taken by
hand: the flow's own repair chose the sizes and Vt of the loop's cells
(900 MHz closure, section 5).

14 Error log ECO
================

Release 1.2 changes the error log and the AXI slave of the top by an ECO
on the routed top of release 1.1. ERR_COUNT widens from 8 to 16 bits, and
a new read-only register, ERR_LAST at 0x01C, holds the fields of ERR_FIRST
for the most recent cycle with an error. Both changes lie in the top's
``clk`` domain and its AXI slave. Their behaviour at the ports is given in
the Fiora-IRF interface, sections 6.1, 8 and 8.2. No port, pin, outline,
power grid or slice changes.

14.1 Scope
----------

The change adds 28 flops in the RTL (8 count bits and 20 ERR_LAST bits)
behind the log's existing clock gate, a 16-bit saturating adder in place
of the 8-bit one and one more input of the AXI read mux. The plan put
this at 150 to 300 cells (est.) at the west end of the north strip, and
the copied cones came to 310 cells (282 gates and 28 flops; Error log ECO
runs, section 1). A new layout of the
top would reopen the closure of every path of the top, the S-cycle loop
included, for a change that touches none of them. The ECO therefore keeps
the placement, clock tree and routing of the release 1.1 top and adds the
new logic beside the error log and the AXI slave. The slice is not
touched, and its release 1.1 layout and sign-off runs serve release 1.2.

The release 1.1 RTL, testbench, reference model, constraints and flow
scripts stay in the repository unchanged, so make still rebuilds the
release 1.1 databases. The changes of release 1.2 to the RTL, the model
and the testbench are kept as patches (``eco/rtl.patch``,
``eco/model.patch`` and ``eco/tb.patch``), which make applies to a copy
under ``build/eco/src``. The patched RTL is synthesized as the top is,
into ``build/irf_top_eco/1_synth.v``.

ERR_LAST is loaded from the delivery registers, as the count and
ERR_FIRST are, one edge after the slices' error flags are sampled. The ECO
therefore adds no logic to the ``par_err`` path of section 13.2.

14.2 Registers and cones
------------------------

The registers whose next state is new or changed are listed below. The
fan-in cone of each is copied from the patched netlist into the routed
database.

=================================  ====  =========================================
register                           bits  change
=================================  ====  =========================================
``u_error_log.err_count[15:8]``    8     new upper count bits
``u_error_log.err_count[7:0]``     8     saturation at 16 bits instead of 8
``u_error_log.err_overflow``       1     set on a carry out of bit 15
``u_error_log.err_last_operand``   5     new, ERR_LAST bits 4 to 0
``u_error_log.err_last_number``    7     new, ERR_LAST bits 14 to 8
``u_error_log.err_last_mask``      8     new, ERR_LAST bits 23 to 16
``u_axi_regs.rdata_q``             21    bits 4 to 0 and 23 to 8: read mux takes
                                         count bits 15 to 8 and ERR_LAST at word 7
``u_axi_regs.rresp_q[1]``          1     word 7 mapped for reads
``u_axi_regs.bresp_q[1]``          1     word 7 mapped for writes
=================================  ====  =========================================

The list is not written by hand. ``scripts/eco_patch.py`` simulates the
release 1.1 synthesis and the patched one on the same 16,384 random values
of every register output, macro output and input port, with the cell
functions of Liberty, and lists every register end whose value differs in
any of them, and every register that the release lacks. Bits 7 to 5 and
31 to 24 of ``rdata_q`` and bit 0 of both responses read the same in both
releases, so their cones are not copied. A change that no random value
shows would be missed by this list, and would fail the equivalence check
of the result.

Register names are the same in the patched netlist and in the database,
and gate and net names are not, so the cones are found by register and
their gates and nets are added under new names. A cone input that is a
register of the database connects to that register. A cone input that is
a top port (``s_axi_araddr``, for example) connects to the output of the
port's existing buffer, never to the port net, so that every port keeps
its buffer as its only load.

The new flops load on the same enable as the rest of the log (an error, a
clear or the reset), so they are clocked from the log's existing clock
gate and need no gate of their own.

14.3 Method
-----------

The ECO runs the steps below on the routed release 1.1 top. Steps 1 to 7
form the ECO stage ``flow/irf_top_eco/11_patch.tcl``, written in plain
OpenROAD commands that find every object by query.

1. Copy the cones of section 14.2 from the patched netlist into the
   database, fed as given there. Each new cell is first planned at the
   mean place of the cells that it meets, and a leaf takes the buffered
   copy of its source that lies nearest to those places.
2. Sweep the gates that the old cones leave without a load, back to the
   registers and ports. Registers, macros and clock gates are never swept.
3. Place the new cells beside the error log and the AXI slave, with every
   start cell locked.
4. Swap every new flop for a scan flop, connect it to the leaf of the log
   gate's clock tree nearest to it, and stitch it into the top's ``clk``
   chain behind the chain flop nearest to it.
5. Size the new cells for setup with every start cell held, so that no
   start cell changes or moves, and place them again.
6. Redo the fill and the supply connections, and route incrementally.
7. Save the start cells firm, so that the hold step's delay cells cannot
   push them aside, and write the ECO stage's database.
8. Run the top's hold step (``flow/irf_top/12_eco.tcl``) unchanged, as
   section 14.5 gives. It fills the rows and connects the supplies again,
   and writes the ECO's database, DEF, netlist and SPEF, from which the
   GDS is merged.

The hold step has its paths fixed to the top's folder, so make runs it in
a run folder whose ``build/irf_top`` is the ECO's folder and whose other
files are links to the project's.

A trial incremental route on the release 1.1 database comes before the
final layout work and sets the ``nets_rerouted`` target of section 14.7.
The target cannot be taken from synthesis, because the router also moves
neighbouring wires and clock trunks, and sign-off counts every net whose
wires change.

14.4 Scan and clock tree
------------------------

Each new flop joins the ``clk`` chain of the top that passes nearest to
it, behind the chain flop nearest to it. All 28 went into chain 36,
which grows from 493 flops to 521 and stays under the slice's 537, so a
full load still takes 537 shift cycles. A new flop takes the net at the
next flop's scan input, after any delay cell there, and that input takes
the new flop's output. Every scan flop has only an inverting output, and
an even count keeps the chain's polarity. The other chains do not
change.

The log's clock gate drives 30 flops on the routed release 1.1 top and 58
after the ECO. The other cells, places and sinks of the clock tree are
kept.

14.5 Hold
---------

Hold is repaired on every end of the top, not only on the ends of new
flops, because the ECO also changes old ends, as listed below.

- ``rdata_q`` and ``rresp_q`` get new cones, which hold every load of
  ``s_axi_araddr``, and the old cones are swept with the hold cells on
  them.
- ``rdata_q[16]`` takes ERR_LAST mask bit 0 from the log's gated flops,
  beside ``err_mask[0]``. That crossing had the worst hold of the first
  routed top, +1.4 ps at FF (Flat timing runs, section 2).
- The flop after each inserted run of scan flops gets a new scan input.
- The larger load of the log's clock gate (section 14.4) moves the clock
  arrival at all of its flops.
- The incremental route moves neighbouring wires and clock trunks.

After the incremental route the top's hold step runs unchanged on every
end in ``func`` and ``shift``, with its margin of 12 ps at FF. Each end is
judged by the lower of the top's own slack and the flat slack with the
slice netlists, as in release 1.1. This rule answers finding E1 of the
Fiora-IRF design review.

14.6 Sign-off
-------------

One ECO'd layout serves both grades, as in release 1.1. It has a sign-off
configuration for each grade, ``signoff/irf_top_eco.toml`` at 800 MHz and
``signoff/irf_top_eco_900.toml`` at 900 MHz. Each includes the same
locked limits as ``irf_top`` and ``irf_top_900`` and adds a ``[frozen]``
table. The set-up is listed below.

==================  ==========================================================
item                setting
==================  ==========================================================
frozen start        the routed release 1.1 top
kept                ``ports``, ``pins``, ``pin_order``, ``outline``,
                    ``placement`` and ``clock_tree``
except              only changes that the frozen check prints, each with its
                    reason: start cells removed by the sweep and flops added
                    to the clock tree
synthesis           ``build/irf_top_eco/1_synth.v``, to which the equivalence
                    check compares the ECO's routed netlist
RTL, bench, model   the patched copy, for the rtl check, the bench, coverage
                    and mutants at the bars of release 1.1
levels              the slice's release 1.1 runs, ``irf_slice`` at 800 MHz
                    and ``irf_slice_900`` at 900 MHz
==================  ==========================================================

New cells are not listed under ``except``. The placement comparison
reports only start cells that are removed or moved, so such an entry
would match nothing.

The patched testbench adds the run ``error_log``. It covers error bursts
with ERR_LAST checked against ERR_FIRST, saturation of the count with an
error and a clear at the same edge, a clear in every window of the timing
against the core, each reset in mid-traffic, reads of 0x01C, a write to
0x01C (OKAY, no effect) and a write to 0x020 (SLVERR).

14.7 Targets
------------

The ECO's own targets are goals on the figures of the frozen check, listed
below. Each bound is set before the final layout work from the source
named, and is recorded with that run.

=================  =======================  ==================================
figure             bound                    source
=================  =======================  ==================================
``cells_added``    at most 450              310 cells of the copied cones in
                                            the patched synthesis, and up to
                                            140 for the setup sizing's
                                            buffers and the hold step's cells
``cells_moved``    0                        no start cell moves
``nets_rerouted``  at most 1,150            683 nets of the trial incremental
                                            route on the release 1.1
                                            database, and the hold step's
                                            nets at the trial's ratio
=================  =======================  ==================================

The recording runs met all three (407 cells added, 0 moved, 862 nets
rerouted; Error log ECO runs, section 4).

Every other target of the top is that of release 1.1 at both grades.

14.8 Project checks
-------------------

The ECO'd top also passes the project's own checks, listed below.

=========================  ===================================================
check                      on the ECO'd top
=========================  ===================================================
flat timing                with the eight slices, ``func`` and ``shift``, SS
                           and FF, at both grades
scan shift simulation      every chain, the grown chain included
reset X check              patched RTL, synthesized and routed top
floorplan check            the ECO's layout
cell count and SLVT share  at most 28% of the cells of the top and of the
                           whole block
hold gap                   the flow's hold at FF against sign-off's, inside
                           the hold step's margin
IR maps                    power-virus maps from the 900 MHz sign-off
=========================  ===================================================

14.9 Checks that wait for reset (release 1.3)
---------------------------------------------

Sign-off's gate simulation starts every run from random register states,
and no check may judge the design before reset has acted. Four of the
design's assertions did. The slice's ``one_writer`` (``irf_slice_array``)
judged every ``clk`` edge, but the slice's write port registers
(``wr_addr_q``, ``wr_en_q``) have no reset and the slice has no reset
input, so from a random start two enabled ports can name one entry in the
first edges. The top's ``ready_matches_age`` (``irf_scoreboard``),
``skid_stalls_port`` (``irf_issue``) and ``one_write_per_entry``
(``irf_bypass_ctrl``) were disabled only while the registered reset is
high, and that register itself starts at random, so they could judge the
first edge. The hardware is not at fault: an entry ORs the data of its
matching ports, and the core reset makes every register unwritten before
any read.

The compiled gate simulation benches of sign-off, run again from starts
1 to 40, failed from 17 of 40 starts at the slice (the top's RTL checks)
and from 21 or 22 of 40 at the ECO'd top (``one_writer``), at both
grades and on both netlists. Sign-off's own draws had passed the release
1.1 netlists and failed the release 1.2 top from one start (Reset check
runs, section 1).

Release 1.3 changes the checks and no hardware.

- ``one_writer`` waits until reset has acted as the slice sees it. The
  top's reset clears ``launch_valid`` in ``irf_bypass_ctrl`` at the first
  edge with its registered reset high, the second ``clk`` edge after
  ``rst_n`` falls, and no write enable rises again before the second edge
  after that register falls. Since ``rst_n`` is held for 8 ``clk`` cycles
  or more (Fiora-IRF interface, section 7), every ``wr_en`` input of
  every slice is low for 10 edges or more in a row. The check arms at the
  8th edge in a row with every enable low and stays armed. From a random
  start the enables are random for two edges at most, after ``rst_n``
  falls, so they cannot arm it, and ``wr_en_q`` holds a low enable at the
  first edge that the check judges. Once armed, the enables are those that
  the top's own check judges one edge earlier.
- The top's three checks are also disabled until the first edge at which
  synchronous reset logic sees the registered reset high.
- The flags and the counter that these use start at zero by declaration,
  so no random fill can start them set, and they drive no output, so
  synthesis removes them. The patched slice synthesizes to the release
  1.1 slice netlist byte for byte, and the patched top to the release
  1.2 ECO's synthesis netlist.

The change is a patch, ``eco/checks.patch``, applied with the patches of
release 1.2 to the same copy under ``build/eco/src``. The slice keeps its
ports and its release 1.1 netlist and layout, and the slice model in the
top's gate simulation stays the slice's RTL. The checks are shown to work
as follows.

======================  ========================================================
run                     what it shows
======================  ========================================================
``eco-slice-netlist``   the patched slice RTL synthesizes to the release 1.1
                        slice netlist, byte for byte
``lec-slice-eco``       the routed release 1.1 slice is equivalent to the
                        patched slice RTL (scan held off)
``eco-one-writer``      the slice's array alone: the check fires on two
                        enabled ports on one entry after 8 quiet edges, and
                        does not fire on distinct entries, on a conflict in
                        the first edges, or after 7 quiet edges; the release
                        1.1 check fires on the conflict in the first edges
40-start probe          every compiled gate simulation bench of sign-off, at
                        both levels, netlists and grades, from starts 1 to 40
======================  ========================================================

The slice has its own sign-off configurations for release 1.3,
``signoff/irf_slice_eco.toml`` (800 MHz) and
``signoff/irf_slice_eco_900.toml`` (900 MHz). They include the slice's
locked limits and its modes and budgets of each grade, read the patched
design (``eco/irf_slice.json``: the patched slice RTL, tested where it
stands by the patched bench of the top), name the release 1.1 slice's
netlist, DEF and GDS, and add a ``[frozen]`` table that keeps
``ports``, ``netlist``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree`` of the routed release 1.1 slice with no
exception. Sign-off refuses a start that is the final layout itself, and
these files are that layout, so the start is the same routed DEF with its
signal wires taken out (``scripts/def_unrouted.py``); no kept item reads
wires. The top's ECO configurations name these runs for the levels check,
which so sees the same slice RTL and GDS as the top's.

14.10 Releases
--------------

The parts of each release are listed below. Sections 1 to 13 hold for
every release except where this section or section 16 says otherwise.

=====================  ====================  ====================  =====================  ===========================  ========================
part                   release 1.1           release 1.2           release 1.3            release 1.4                  release 1.5
=====================  ====================  ====================  =====================  ===========================  ========================
slice layout           routed 1.1 slice      the same              the same               the recovered slice          the recovered slice
top layout             routed 1.1 top after  the ECO'd top         the same               the same, with the           the top after the AXI
                       its hold step                                                      recovered slice's views      ready ECO, on it
RTL, model, testbench  as committed          the patched copy      the patched copy with  as release 1.3               the second patched copy,
                                                                   the checks of 14.9                                  with the AXI patch
constraints, flow      as committed          the same, plus the    the same               the same, plus the           the same, plus the AXI
                                             ECO stage                                    recovered slice's flow       ECO stage and its bumps
ERR_COUNT, 0x01C       Fiora-IRF interface,  Fiora-IRF interface,  as release 1.2         as release 1.2               as release 1.2
                       section 8.3           sections 6.1 and 8
top sign-off           ``irf_top``,          ``irf_top_eco``,      ``irf_top_eco``,       ``irf_top_recovered``,       ``irf_top_axi``,
                       ``irf_top_900``       ``irf_top_eco_900``   ``irf_top_eco_900``    ``irf_top_recovered_900``    ``irf_top_axi_900``
slice sign-off         ``irf_slice``,        the same              ``irf_slice_eco``,     ``irf_slice_recovered``,     as release 1.4
                       ``irf_slice_900``                           ``irf_slice_eco_900``  ``irf_slice_recovered_900``
=====================  ====================  ====================  =====================  ===========================  ========================

15 Slice power recovery (release 1.4)
=====================================

Release 1.4 lowers the power-virus power of the byte slice by a second
layout of the same design, the release 1.1 slice RTL with the checks of
release 1.3. The slice is 85% of the block's power, and the eight slices
are identical, so every 0.1 mW at the slice is 0.8 mW at the block. The
top keeps its routed database and takes the recovered slice's views.

15.1 Where the power goes
-------------------------

The release 1.3 slice's power under the workload of releases 1.1 to 1.4,
whose data toggled about half as often as the power virus (section 16),
from its sign-off at both grades, is listed below in mW. The levers of
section 15.3 were weighed on it. Leakage is part of each group.

=============================  =======  =======  ======
group                          800 MHz  900 MHz   share
=============================  =======  =======  ======
total                            7.963    8.942  100.0%
switching                        4.570    5.137   57.4%
internal                         3.324    3.737   41.7%
leakage                          0.069    0.069    0.9%
combinational                    4.970    5.580   62.4%
sequential (flops)               2.088    2.346   26.2%
clock (tree buffers, gates)      0.905    1.016   11.4%
=============================  =======  =======  ======

Wire is 52% of the switching power (2.37 mW at 800 MHz) and 290 mm long,
189 mm of it in the trees of repair buffers. The 3,856 repair buffers
carry 2.88 mW, but 2.51 mW of that is the switching of the nets they
drive, which stays with whatever drives those nets instead. The buffers
themselves (internal power, leakage and input pins) cost 0.49 mW. The
main kinds of instance are listed below at 800 MHz, in mW.

========================  ======  =====  ==============================================
kind                       cells  power  note
========================  ======  =====  ==============================================
repair buffers             3,856  2.878  bypass stages 591 buffers in up to 8 levels
                                         (0.889), logic gates 1,029 (0.913), entry
                                         words 1,047 (0.266), ``select_q`` 353
                                         (0.331), ``rd_addr_q`` 180 (0.175)
flops                      2,148  2.088  the bypass's 940 flops take 1.15
other logic               11,874  1.210
clock tree buffers           209  0.866  five LVT levels, 139 of them BUFx12; 53 drive
                                         one buffer alone
read mux cells             7,032  0.545
port buffers                 693  0.256
hold cells                   444  0.055
========================  ======  =====  ==============================================

The tables by root and by level, with the method, are in the run record
Slice power breakdown of release 1.3, and the generated tables of both
grades beside it.

15.2 Goals and boundary figures
-------------------------------

The goals are 5% under release 1.3. The block's goal is eight slices at
their goal and the top's own power of release 1.3, with about 0.1 mW left
for the top's ECO stage and the new slice pin loads. Section 16.4 gives
the goals and the release 1.3 figures under the power virus.

Two figures at the slice boundary bind the recovered slice, because the
top's clock tree and layout are kept and cannot follow them.

- The latency to the slice's port registers (those that take a port
  through buffers, inverters and delay cells alone, or drive one) stays
  within 14 ps less and 9 ps more than that of the release 1.1 slice, at
  SS and FF, for the earliest, the mean and the latest register. In
  release 1.3 the farthest port register sits 40.9 to 41.6 ps early in the
  top's flat timing, against a window of 55.55 ps at 900 MHz, and hold
  from ``res_data`` has 9.3 ps. The 1.1 slice's figures, from the flow's
  extraction, are 230.8, 234.1 and 238.1 ps at SS and 132.0, 134.2 and
  136.6 ps at FF.
- The slice's own hold from ``res_data`` at FF stays at or above the
  release 1.3 figure of 23.07 ps, and the stage 1 branch cells and the
  ``res_data`` port buffers stay. Ends at slice pins are fixed inside the
  slice.

The top's flat timing script runs on every candidate slice with the
routed 1.3 top, before that slice's sign-off. Every locked limit and port
budget of both levels still holds at both grades; slack may be spent for
power.

15.3 Levers
-----------

The levers below were weighed from the release 1.3 reports and tried on
placements and routed layouts, judged by the flow's own estimate of the
workload's power. The estimate plays a dump of one slice's ports from the
bench's workload run through the netlist with its extracted wires. It
reads 8.15 mW on the release 1.1 slice against sign-off's 7.96 mW, and the
ratio held within 0.1% on a second layout, so the savings below are
scaled by it. They are estimates.

===  ========================================  ==============  =========================================
no.  lever                                     saving, mW      as taken
===  ========================================  ==============  =========================================
1    placement and repair priced by the        0.14            every stage that moves or sizes cells
     workload's power, and the shortest of                     prices the power of the port dump; eight
     eight placement draws                                     draws in place of four
2    buffer trees planned from the fan-out     in 1 and 4      the priced repair builds fewer and
                                                               smaller buffers; a flow that buffers only
                                                               for limits, without timed placement,
                                                               took 0.23 mW more
3    clock tree: fewer and smaller buffers,    0.26            leaves of up to 64 sinks within 60 um at
     less wire                                                 55 ps of slew at SS, built without
                                                               looking at data paths; a root delay cell
                                                               chosen to hold the latency of 15.2
4    sizing down on paths with slack           0.05            power recovery after setup repair, on
                                                               half of the paths with slack
===  ========================================  ==============  =========================================

Giving the slack beyond the target to power as well, in placement or in
setup repair, saved another 0.01 to 0.07 mW but took the ``par_err``
outputs to -1.2 ps at 900 MHz once routed, and to +5.0 ps with a 30 ps
margin, so it is not taken. A denser placement made the wire longer. The
hold cells, at 0.055 mW, are left as they are, since their 15 ps margin
covers the top's flat timing.

15.4 What stays
---------------

The recovered slice keeps the slice's RTL, ports, pins, pin order,
outline, power grid, scan chain count and scan ports, and its LEF
abstract equals the 1.1 slice's byte for byte (``make lef-recovered``,
which fails on a pin moved by one track). It uses RVT and LVT cells only.
It is built from the 1.1 slice's floorplan and grid in a build folder of
its own, each stage being the 1.1 stage script run there with the edits
that the recovered stage lists, so the 1.1 slice flow is unchanged and
make still rebuilds the 1.1 slice, the 1.1 top and the release 1.2 ECO.
The scan chains are stitched again for the new placement.

The top keeps the routed database of releases 1.2 and 1.3 and takes the
recovered slice's LEF, Liberty at SS, TT and FF, and GDS. Its ECO stage is
the top's hold step with the recovered views and the top's 12 ps margin,
which mends only the top's own register ends; on the recovered slice it
found none.

15.5 Sign-off
-------------

The sign-off configurations of release 1.4 are listed below. Each
includes the locked limits of its level and grade and reads the patched
design. Release 1.5 keeps the slice's and replaces the top's (section
16.5).

==============================  ========================================================
configuration                   what it adds
==============================  ========================================================
``irf_slice_recovered``,        the recovered layout; the ``power_mw`` goals of section
``irf_slice_recovered_900``     16.4; ``[frozen]`` from the routed 1.1 slice, keeping
                                ports, pins, pin order and outline
``irf_top_recovered``,          the top after the slice ECO stage, with the recovered
``irf_top_recovered_900``       slice as its macro and the slice's run of the same grade
                                for the levels check; the block's ``power_mw`` goals of
                                section 16.4; ``[frozen]`` from the routed 1.3 top,
                                keeping ports, pins, pin order, outline, placement and
                                clock tree
==============================  ========================================================

The slice's frozen table keeps no logic, since the chains are stitched
again; equivalence proves the function and the scan shift simulation the
chains. The top's layout equals the routed 1.3 top, which sign-off refuses
as a start, so its start is that layout without its signal wires. make
signoff of release 1.4 signs off these four configurations and no longer
those of release 1.3, and runs the project's checks on the top with eight
recovered slices: flat timing at both grades, scan shift through every
chain of slice and top, the reset check, the floorplan checks of the
recovered slice and the top, the cell count, the hold gap and the IR
maps, with the port latency, the hold from ``res_data`` and the abstract
of section 15.4.

The plain hand-off SDC of both levels leaves out the clock path pessimism
credit that sign-off gives between a launching register and the block's
reference register, because a capturing register of the chip shares the
tree only up to the clock port. Each port group's slack under it is
recorded at both grades in the hand-off record.

16 AXI ready ECO, bump plan and power virus (release 1.5)
==========================================================

Release 1.5 mends three faults of the hand-off. The AXI slave's write
readies followed the valids within the cycle. The IR check of the top
was fed by twice the bumps per rail that section 9 plans. Power and IR
were measured on a workload whose data toggled about half as often as
the power virus of section 11 sets. The RTL is mended by an ECO on the
routed top of release 1.4, the bumps by the top's bump script, and the
workload by the bench patch. The slice layout is the recovered slice of
section 15, laid out again by its flow, whose placement and repair now
price the power of the power virus.

16.1 AXI slave
--------------

In releases 1.1 to 1.4, ``s_axi_awready`` and ``s_axi_wready`` were the
AND of ``s_axi_awvalid`` and ``s_axi_wvalid`` with the slave's state, a
path from inputs to outputs within the cycle that AXI rules out. In
release 1.5 each ready is driven from registers alone, and a channel is
taken on its own handshake and held, as the Fiora-IRF interface, section
8.1, states. A write whose two parts come in one cycle is accepted at
the same edge as before, so section 8.2 holds unchanged. The other
outputs of the slave were already driven from registers, and so is the
fall of every ready and valid when ``axi_rst_n`` is asserted, since the
synchronizer's output flop is cleared at once.

The change is ``eco/axi.patch``, which make applies after the patches of
releases 1.2 and 1.3 to a second copy of the sources under
``build/axi/src``. It also corrects the comment on the error log's reset
gating. The registers whose next state is new or changed are listed
below.

====================================================  ====  ===========================================
register or port                                      bits  change
====================================================  ====  ===========================================
``u_axi_regs.address_held_q``, ``data_held_q``        2     new, a held address and held data
``u_axi_regs.address_word_q``                         10    new, the held word address
``u_axi_regs.data_q``, ``strobe_q``                   17    new, the held data bits that a write reads
                                                            (0 to 3, 8 to 15, 31) and the strobes
``s_axi_awready``, ``s_axi_wready``                   2     driven from the held flags and
                                                            ``bvalid_q``
``bvalid_q``, ``bresp_q``                             3     set at the edge that takes the second part
``clear_toggle``, ``inj_toggle``, ``inj_*_request``   15    written from the held or live part
====================================================  ====  ===========================================

The list is written by ``scripts/eco_patch.py`` as in section 14.2, with
2^20 random patterns: with the 2^14 of release 1.2 it missed
``clear_toggle`` and ``inj_mask_request[7]``, whose change shows only on a
write to one word with held data.

A directed test, ``make axi-ready``, drives the slave alone, raises the
valids inside the cycle together and apart in either order, and samples
every output just after each ``axi_clk`` edge and just before the next.
It checks that each write is taken once with its data. It passes on the
second copy and fails on the copy of release 1.3.

16.2 ECO
--------

The ECO stage of section 14.3 runs on the routed top of release 1.4 with
the recovered slice's views, then the top's hold step, GDS and views, in
a run folder of its own (``build/axi/tree``). The stage differs from that
of release 1.2 in the points below.

- An output port is a changed end. Its buffer's input takes the new cone,
  so the port keeps its buffer.
- The new flops are clocked by ``axi_clk`` without a gate. Each hangs on
  the leaf of the ``axi_clk`` tree nearest to it, and joins chain 38
  behind the chain flop nearest to it. The 29 flops take chain 38 from
  54 flops to 83.
- Copied cells and nets take the prefix ``axi_``, since the base holds
  the ``eco_`` cells of release 1.2.
- The new flops that take ``s_axi_awaddr`` and ``s_axi_wdata`` through a
  mux miss hold at FF by up to 28.6 ps, more than the hold step's one
  delay cell gives. The stage repairs the hold of the new cones to 25 ps,
  on new nets alone, before the incremental route.

The hold step then runs unchanged with its 12 ps margin.

16.3 Bumps
----------

Each rail now stands on its own lattice of 50 um pitch, and the VSS
lattice is offset from the VDD lattice by half the pitch in x and in y.
On the frozen die this gives 36 VDD bumps (9 columns by 4 rows) and 32
VSS bumps (8 by 4). The bump plan is given in the Fiora-IRF integration
notes, section 8.1. The slice check feeds its grid at its M6 supply pins,
as before.

16.4 Power virus and power goals
--------------------------------

In the ``workload`` run each result now alternates between one random
value and its complement, and the read planner takes bypass reads at
stages 0 and 2 only, so every result and operand bit toggles in every
cycle. The run checks both as goals. Sign-off's power and IR checks of
both levels take their activity from it, and the recovered slice's flow
prices placement and repair by a dump of the same run.

The power goals of section 15.2 are set again the same way from the
release 1.3 figures under the power virus, which the power check of the
release 1.3 configurations measured alone. The slice goal is 5% under
the release 1.3 slice, rounded down so that eight slices and the top's
own power leave about 0.1 mW under the block goal. The block goal is
eight slices 5% under release 1.3 and the top's own power of release
1.3.

===================  ==========  ==========
power, mW            800 MHz     900 MHz
===================  ==========  ==========
slice, release 1.3   10.095      11.339
slice goal           9.57        10.75
top's own, 1.3       16.528      18.526
block, release 1.3   97.29       109.24
block goal           93.2        104.7
===================  ==========  ==========

The IR limits stay at 1.0% for the slice and 1.4% for the top, at the
run's power.

16.5 Sign-off
-------------

The sign-off configurations of release 1.5 are listed below. Each
includes the locked limits of its level and grade.

==============================  ==============================================================
configuration                   what it adds
==============================  ==============================================================
``irf_slice_recovered``,        the recovered slice, the second copy's RTL and bench
``irf_slice_recovered_900``     (``eco/axi_slice.json``); ``power_mw`` at most 9.57 and
                                10.75 mW; ``[frozen]`` as in section 15.5
``irf_top_axi``,                the top after the ECO, the second copy
``irf_top_axi_900``             (``eco/axi_design.json``), the recovered slice as its macro
                                with the slice's run of the same grade; ``power_mw`` at most
                                93.2 and 104.7 mW; ``[frozen]`` from the routed top of
                                release 1.4, keeping ports, pins, pin order, outline,
                                placement and clock tree, except the cells swept and the
                                flops added
==============================  ==============================================================

The ECO's own targets are goals on the figures of the frozen check, set
from the trial run (AXI ready ECO runs, section 2).

=================  ==============  ==============================================
figure             bound           source
=================  ==============  ==============================================
``cells_added``    at most 400     362 in the trial (175 copied, 187 of the
                                   repair), and up to 20 hold cells
``cells_moved``    0               no start cell moves
``nets_rerouted``  at most 600     528 in the trial, and the hold cells' nets at
                                   the trial's ratio of 1.27 nets a touched net
=================  ==============  ==============================================

make signoff signs off these four configurations and runs the project's
checks of section 15.5 on the top after the ECO, with the directed test
of section 16.1.
