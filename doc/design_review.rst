.. ---------------------------------------------------------------------
.. design_review.rst: findings of the plan reviews and their coverage
.. ---------------------------------------------------------------------

=========================
Fiora-IRF design review
=========================

1 Plan reviews
==============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported each fault with its failing case. Findings R1 to R21 come from that
review and S1 to S4 from a second review of the plan. G1 to G4 come from the
review of the plan for the 900 MHz grade, E1 to E8 from the review of
the error log ECO of release 1.2 (section 2), and P1 to P5 from the review
of the slice power recovery of release 1.4 (section 3). Every finding has a covering
test or run, listed with the fix or the reason for none. R1 to S4 have all
been run at least once; the run records in runs/ give the results. G1
to G4 are covered by the whole 900 MHz sign-off runs of both levels on the
layouts closed at 900 MHz, which passed (Sign-off runs, sections 1 and 2),
and by the flat timing script at both grades (900 MHz closure, section 5).

====  ========================================  ========  ========================================  ==================================
ref   failing case                              severity  fix                                       covered by
====  ========================================  ========  ========================================  ==================================
R1    M0 (L = 4) leaves S at edge 1 and         serious   An older result is cancelled when a       ``hazards``, array assertion
      I0 (L = 2) at edge 3, both writing                  younger result of its register arrives
      r10 and arriving in cycle 8. Both wrote             in the same cycle or earlier, the lower
      at edge 10, the older load won, and a               unit being the older in one group. At
      consumer at edge 9 read it from the                 most one write reaches an entry in a
      file.                                               cycle.
R2    M0 writes r5 at edge 1 and I0 writes      serious   The select follows the youngest           ``hazards`` (read at the younger
      r5 at edge 2, written at edge 9. A                  producer, stage s = e_C - e_P - L for s   arrival plus 4), ``bypass``
      consumer at edge 8 must take the file,              of 0 to 3 and the file otherwise, ranked
      but the tag compare picked M0's                     by issue order.
      cancelled result in stage 3.
R3    The file is never reset. After a reset    serious   A written bit per register, cleared by    ``hazards``, testbench on the
      every register was ready, nearly every              the core reset, turns the check off for   slice netlists from random
      read of an unwritten entry raised a                 unwritten registers, whose value is       states (sign-off gatesim)
      parity error, and the count went                    unspecified.
      unknown.
R4    Log registers gated by their valids kept  serious   A gated register with a reset or clear    ``axi_reset`` with a non-zero log,
      a count of 3 through an AXI reset. A bad            is also enabled by it, valid bits are     ``parity`` with a bad read and a
      read followed by a 3-cycle stall was                never gated, and bubbles clear the        stall
      counted four times.                                 check.
R5    ``rst_n`` fell mid-cycle while            serious   ``grp_stall`` and the AXI ready signals   ``core_reset``, ``axi_reset``,
      ``grp_stall``, a register with a                    follow the asynchronously asserted        each asserted mid-cycle with a
      synchronous reset, stayed low, so the               synchronizer output, and a further stage  transfer presented
      presented group was accepted and then               drives the synchronous resets.
      lost. The AXI ready signals had the same
      fault.
R6    A bad read in flight at a core reset was  minor     A check-valid bit per operand, cleared    ``core_reset`` with a bad read in
      logged for a cancelled operand with                 by the core reset and by bubbles.         flight
      register number 0.
R7    ``opd_valid`` on the north edge had to    minor     Pins on the south edge, driven from a     floorplan check (pin sides)
      cross the die inside the 500 ps budget.             last register in the south strip.
R8    The outline was sized at 50% from the     minor     The outline is sized from the area after  floorplan check (utilization),
      synthesized area, so the placed slice               scan and first placement, and 50% is      slice placement record
      would read 57 to 66%.                               measured on the placed and routed slice.
R9    With the divider running in shift, N      minor     The clock controller bypasses the         scan shift simulation
      pulses moved the ``axi_clk`` chain only             divider in shift.
      N/2 places.
R10   An injection used up on an even ``clk``   minor     Events to ``axi_clk`` are held to its     ``parity`` (injection on even and
      edge gave a done pulse that both                    next edge, and one-shots are consumed on  odd edges)
      ``axi_clk`` edges missed, so the next               the ``clk`` side.
      write was injected too.
R11   The sign-off rule on port registers       minor     The flat timing script holds them within  flat timing script
      leaves the slices' clock pins out at the            5% of the period at SS and FF.
      top, so nothing held the slices' port
      registers to the top's mean arrival.
R12   The slice was sized at 0.1185 um2 a       serious   A core of about 8,600 um2 (46 x 186 um)   first synthesis count, slice
      cell, but a trial slice came to                     from the area after scan, and a die of    placement record, floorplan check
      3,375 um2 and reached 67% in 40 x 160 um            about 432 x 214 um.                       (utilization)
      with scan and clock tree.
R13   The north edge has 406 pins at W = 6,     serious   Pins on M3 and M5, clear of the           slice placement record (pin
      but M5 alone gave 400 slots on a 40 um              M5 straps.                                placement), floorplan check (pin
      edge.                                                                                         sides, layers)
R14   The S-cycle stall loop missed by 26 to    serious   A ready bit per register, a replicated    top placement record (loop paths
      58 ps at RVT after stock repair, and its            stall fanout, LVT or SLVT on the loop,    at SS)
      fanout as buffer chains cost 400 to                 and a budget split in the specification.
      600 ps.
R15   The north strip, the south strip with     serious   Rails and straps from M7 in the strips    top placement record (supply
      2,048 port buffers and the monitor                  and channels, their M6 counted against    connections), top IR check
      channel had no supply.                              the select trunk.
R16   A flattened OR of all bypass sources      minor     The 12:1 AND-OR and the registered        slice placement record, flat
      took 617 ps and failed by 28 ps at a                2:1 select are kept through synthesis     timing script
      600 ps slice input delay.                           (414 ps), and the slice budgets are
                                                          derived.
R17   M5 and M6 straps at 10.8 um gave 1.74 to  minor     Straps at about 6 um pitch or less.       slice IR check
      1.98% against the slice's 1.0% share.
R18   ``clk`` registers sit 350 to 480 ps into  minor     A delay at the ``axi_clk`` root, sized    top timing after clock tree at SS
      the tree and a bare ``axi_clk`` tree at             at SS and checked at FF.                  and FF, flat timing script
      100 to 150 ps, so every crossing bit
      needed about 300 ps of hold padding.
R19   The top's own logic is nearer 18,000 to   minor     None needed, because it is within the     first synthesis count
      20,000 cells than 14,000.                           top's cell limit. The estimate is
                                                          corrected at the first synthesis.
R20   With a zero minimum delay on              minor     Hold buffers on the stage 1 branch only,  slice hold at FF, flat timing
      ``res_data``, a stage 1 flop clocked                never on the same-cycle path.             script
      62.5 ps late had about -40 ps of hold at
      FF.
R21   The trunk could not cross the keep-out    minor     The keep-out stays in the monitor         floorplan check (keep-out)
      on M7, which is vertical, or on M8,                 channel, out of the north strip.
      which carries the mesh.
S1    I0 writes r5 at edge 1 and                serious   An older write is cancelled only when     ``hazards`` (distance L + 4 for an
      r5 = r5 + 1 leaves S at edge 7 with                 the younger result arrives in the same    integer and a memory unit), array
      s = 4. Cancelling I0's write for the                cycle or earlier, and otherwise both are  assertion
      younger producer left the old value in              written in order.
      the file.
S2    The same cancellation let a power virus   serious   The rule of S1, which gives twelve real   ``workload`` (every write read
      that rotates through 64 registers cancel            writes a cycle.                           back through the file), slice and
      every write, so the IR check would run                                                        top IR checks
      with the array's clock gates shut.
S3    A branch without a link and an empty      serious   A new input ``grp_op_valid`` (12 bits,    ``random`` (branch without a link,
      B0 slot gave the same inputs, so                    north edge, 625 ps). ``opd_valid[u]`` is  empty slots with stray valid bits)
      ``opd_valid[10]`` was ambiguous.                    that bit of the accepted group, delayed
                                                          to the operand cycle.
S4    An INJ_CTRL write during a core reset     minor     The armed injection is a ``clk``          ``core_reset``
      was accepted and answered, and the plan             register that only the AXI reset clears,
      left open whether the core reset drops              and it applies to the unit's first
      the injection or keeps it for the next              written result after the core leaves
      write.                                              reset.
G1    At 900 MHz the S-cycle loop has 1,076     serious   The split is derived again at 1,076 ps    top 900 MHz sign-off, loop paths
      ps, but its split sums 1,095 ps of parts            from the measured loop with a stated      in the 900 MHz budget readings
      before its 120 ps reserve, and the loop             reserve, after the loop's Vt mix is
      already uses LVT and SLVT cells, so SLVT            read. The stall fanout is shrunk through
      cannot simply be counted as the fix.                more stall copies if needed.
G2    The slice's worst path at 800 MHz is      serious   The specification sets the 900 MHz split  slice 900 MHz sign-off, flat
      ``par_err``, +126.0 ps at sign-off, on              of ``par_err`` and the broadcast, the     timing script
      an 850 ps output budget that does not               flat timing script checks both end to
      scale, so at 900 MHz it would lose the              end, and the closure levers name
      whole 139 ps. The broadcast's 480 ps has            ``par_err`` and its path to the log.
      the same origin.
G3    AXI port paths lose 167 ps and            minor     Gaps are taken per clock group and port   top 900 MHz sign-off
      ``axi_clk`` register paths 278 ps at 900            group from the release run.
      MHz, not 139 ps, so a gap taken from the
      worst slack alone hides them.
G4    Port delays rounded to 444 ps and 613 ps  minor     Tables give tenths, and the constraints   top 900 MHz sign-off (``sdc`` check)
      would be 0.4 ps and 0.3 ps kinder than              write each delay as share times period.
      40.0% and 55.2% of 1,111 ps.
====  ========================================  ========  ========================================  ==================================

The testbench runs are named in section 11 of the Fiora-IRF specification.
The array assertion checks in ``irf_slice_array`` that at most one write
reaches an entry in a cycle. The floorplan check runs in CI on the placed
design and holds utilization, keep-out, pin sides, orientation, chains and
routing layers. The placement records of the slice and the top hold their
placed timing at SS. The IR checks, the flat timing script, the scan shift
simulation and the netlist runs are part of sign-off.

R12 to R21 rest on trial models of the planned structures, not on this
design's runs. The rule for cancelled writes given under R1 is the one
settled with S1 and S2, which replaced the first fix (cancel the older write
whenever a younger producer of the register leaves S).

G1 to G4 rest on readings of the release layouts at both grades, with
sign-off's parasitics, given in the 900 MHz budget readings record. The
S-cycle loop's new split and the budgets of ``par_err`` and the broadcast
are set in the Fiora-IRF specification, section 13.

2 Error log ECO
===============

2.1 Findings
------------

The plan of the error log ECO (Fiora-IRF specification, section 14) was
reviewed against the released 1.1 design and its run records. The
findings are listed below in the format of section 1. The recording
runs of the ECO'd top cover E1 to E7: hold at FF of +9.3 ps at both
grades, flat hold of +9.3 ps, the frozen check with its exceptions and
goals met, and the bench's ``error_log`` run passing (Error log ECO
runs, section 4). E8 failed the sign-off of release 1.2 and is graded
serious; release 1.3 fixes it (Reset check runs).

====  ========================================  ========  ========================================  ==================================
ref   failing case                              severity  fix                                       covered by
====  ========================================  ========  ========================================  ==================================
E1    The plan held new ends alone to the 12    serious   Copied cones take the outputs of the      hold at FF in the ECO's sign-off
      ps hold margin, but the ECO changes old             existing port buffers. After the route    at both grades (``irf_top_eco``,
      ends too. ``rdata_q`` and ``rresp_q``               the top's hold step runs unchanged on     ``irf_top_eco_900``), flat timing
      get new cones, which hold every load of             every end in ``func`` and ``shift``, at   script
      ``s_axi_araddr``, and the old cones are             the top and flat, with its 12 ps margin.
      swept with their hold cells.
      ``rdata_q[16]`` gains ERR_LAST mask bit
      0 from the log's gated flops, on the
      crossing from ``err_mask[0]`` that had
      the worst hold of the first routed top
      (+1.4 ps at FF, Flat timing runs,
      section 2). The flop after the inserted
      scan flops gets a new scan input, the
      log gate's load grows from 30 to 58
      sinks, and the incremental route moves
      neighbouring wires and clock trunks.
      Hold at FF would fail sign-off at both
      grades, and a cone copied from the port
      nets would leave the ports unbuffered.
E2    An ``except`` entry for new cells would   minor     ``clock_tree`` is kept, and ``except``    the ECO's frozen check at both
      match nothing that the placement                    lists only the start cells that the       grades
      comparison prints, since it reports only            sweep removes and the flops added to the
      start cells that are removed or moved.              tree, each with its reason.
      The plan also left ``clock_tree`` out of
      the kept items.
E3    The frozen write decode maps words up to  minor     Writes are mapped up to word 7. The       patched testbench, run
      INJ_CTRL (word 6), so a write to 0x01C              bench writes 0x01C (OKAY, no effect) and  ``error_log``
      would still get SLVERR, against the rule            0x020 (SLVERR).
      that writes to read-only registers are
      ignored with OKAY. The planned tests
      only read 0x01C.
E4    A ``nets_rerouted`` target set from       minor     The target is set from a trial            the ECO's frozen figures against
      synthesis counts only the touched nets,             incremental route on the release 1.1      its goals
      while sign-off counts every net whose               database.
      wires change.
E5    A ``cells_added`` target taken from the   minor     The target is the synthesis count with    the ECO's frozen figures against
      patched synthesis alone (310 cells)                 an allowance taken from the trial.        its goals
      would be missed. The setup sizing of the
      new cells adds buffers (7 in the trial),
      and the hold step, which runs on every
      end with its 12 ps margin, adds delay
      cells on old ends too (90 in the trial,
      most on ``u_issue`` ends whose flat hold
      stood between 10.4 and 12.0 ps before
      the step).
E6    The hold step inserts its delay cells     serious   The ECO stage saves every start cell      ``cells_moved`` of the ECO's
      beside their loads before it locks the              firm, which the hold step leaves in       frozen check at both grades
      placed cells. In the trial the new cells            place. The trial then moved none.
      pushed 13 start cells aside by one site,
      which the frozen placement check fails.
E7    The widened count adder, as synthesis     minor     The ECO stage sizes the new cells alone   setup in the ECO's sign-off at
      sized it, missed setup at SS at 1,111 ps            for setup, with every start cell held,    both grades
      by 32 ps on the trial's routed layout               before the route (195 new cells resized
      (``clear_q`` to ``err_count[0]``, with              and 7 buffers in the trial).
      the log gate's branch 61 ps earlier than
      the launching flop).
E8    The slice's ``one_writer`` assertion      serious   Release 1.3 changes the checks, not the   the 40-start probe of every
      judges every ``clk`` edge, but the                  hardware (specification, section 14.9).   compiled gate simulation bench of
      slice's write port registers have no                ``one_writer`` arms after 8 edges in a    sign-off, slice and top, both
      reset, so a random start can put two                row with every write enable low, which    netlists and grades, before and
      enabled write ports on one entry in the             the top's reset gives for 10 edges or     after the fix; the gatesim of
      first edges. Sign-off's gate simulation             more; the top's three checks wait for     ``irf_slice_eco``,
      of the ECO'd top failed from its third              the first edge with the registered        ``irf_slice_eco_900``,
      random start (3 ns, ``u_slice_0`` entry             reset high. The flags start at zero by    ``irf_top_eco`` and
      24), so release 1.2 failed sign-off. A              declaration and drive no output: the      ``irf_top_eco_900``;
      probe of 40 starts found the same fault             patched slice synthesizes to the 1.1      ``eco-one-writer`` (fires on two
      in three more checks of the top's RTL               slice netlist, and the routed 1.1 slice   ports on one entry after reset,
      (``ready_matches_age``,                             is proved equal to the patched RTL. The   not on a conflict before it);
      ``skid_stalls_port``, and                           slice keeps its ports, netlist and        ``eco-slice-netlist``;
      ``one_write_per_entry`` by the same                 layout.                                   ``lec-slice-eco``
      pattern), which fail the slice's gate
      simulation from 17 of 40 starts; the
      ECO'd top fails from 21 or 22 of 40.
      The release 1.1 netlists passed only on
      the three starts that sign-off drew. In
      the hardware such a write is harmless,
      because an entry ORs the data of its
      matching ports and reset makes every
      register unwritten.
====  ========================================  ========  ========================================  ==================================

E5 to E7 were found in the trial run of the ECO on the release 1.1
database (Error log ECO runs, section 2), before the final layout work,
and E8 in the ECO's recording sign-off runs (Error log ECO runs,
section 4). E8 was graded minor in release 1.2, but it was the one check
that kept release 1.2 from sign-off, so it is serious.

2.2 Parts found sound
---------------------

The review found the following parts of the plan sound:

- The planned error bursts check ERR_LAST against ERR_FIRST. ERR_LAST is
  loaded from the delivery registers, so it stays off the ``par_err``
  path.
- Saturation of the count is tested with an error and a clear at the same
  edge.
- A clear falls in every window of the timing against the core, and each
  reset is applied in mid-traffic.
- The top's ``clk`` chain that takes the new flops grows from 493 to about
  521 flops, under the slice's 537.
- The top comes to about 21,500 cells after synthesis (est.; 21,409 in
  the recording runs), against the synthesis ceiling of 42,000 (1.5 times the top's limit of 28,000).
- Setup at 900 MHz holds on the paths that the ECO joins. On the release
  1.0 layout read at 900 MHz, the crossing from ``clk`` to ``axi_clk`` had
  +671.9 ps and the AXI inputs +619.5 ps (900 MHz budget readings,
  section 3).
- The register names stay unchanged, so the equivalence check can match
  the ECO's netlist to the patched synthesis register by register.

3 Slice power recovery
======================

3.1 Findings
------------

The plan for the recovered slice of release 1.4 (specification, section
15) was given to a reviewer with the requirements, the plan, the release
1.3 project and a fresh build of it: the slice's sign-off reports, its
power by instance, the routed slice and its views. The table gives each
fault with its failing case, the fix in the plan and the run that covers
it.

====  ========================================  ========  ========================================  ==================================
ref   failing case                              severity  fix                                       covered by
====  ========================================  ========  ========================================  ==================================
P1    A leaner tree moves the slice's port      serious   The latency to the port registers is      ``port-latency-recovered`` (SS and
      registers out of the flat timing                    held to that of release 1.3, from 14 ps   FF, minimum, mean and maximum, each
      script's window. In release 1.3 the                 less to 9 ps more, at SS and FF. The      within -14 to +9 ps of the 1.1
      farthest sits 40.9 ps early at SS                   flat timing script runs on every          slice, with its self-test);
      against 55.55 ps at 900 MHz; the 20 ps              candidate slice with the 1.3 top before   ``flat-timing-candidate`` in make
      skew tree of release 1.1 had 13 to                  its sign-off. The flow chooses a root     signoff; the flat timing of the
      30 ps less latency, which would put them            delay cell that brings the tree back.     top on the recovered slice
      54 to 71 ps early. The top's tree is
      frozen and the slice's sign-off never
      checks the window.
P2    Hold from ``res_data`` into the slices    serious   The stage 1 branch cells and the          ``res-data-hold`` on the recovered
      is the flat design's worst (+9.3 ps at              ``res_data`` port buffers stay, and the   slice's sign-off at FF, both
      FF, to stage 1 bit 47 of ``u_slice_3``),            slice's own hold on those ends stays at   grades, with its self-test; the
      and reads about 14 ps more at the                   or above the release 1.3 figure           flat timing script
      slice's own sign-off (+23.1 ps).                    (23.07 ps). Ends at slice pins are
      Smaller branch cells, or port registers             fixed inside the slice: a stage 1 end
      clocked 9.3 ps later, fail flat hold                short of 28 ps at FF in the flow gets a
      while the slice still signs off, and the            delay cell on its own branch.
      top's ECO stage mends only the top's
      own register pins.
P3    A ``[frozen]`` table that keeps the       serious   Ports, pins, pin order and outline are    the frozen check of
      netlist fails by construction, because              kept. Logic is not kept, because the      ``irf_slice_recovered`` and
      the recovered slice replaces the repair             chains are stitched again for the new     ``irf_slice_recovered_900``;
      buffers, clock tree and hold cells and              placement; equivalence proves the         ``lec-slice-recovered-final``; the
      stitches the chains again for its                   function and the scan shift simulation    scan shift simulation of the
      placement.                                          the chains. The table says so.            recovered slice
P4    A slice goal of 7.56 mW gives a block of  serious   Slice goals of 7.55 and 8.48 mW, which    the ``power_mw`` goals of the four
      76.284 mW at 800 MHz, 0.016 mW under the            leave about 0.1 mW for the top.           release 1.4 configurations
      block goal of 76.3 mW, while the release
      1.2 ECO alone added 0.017 mW at the top,
      and release 1.4 may add an ECO stage and
      new slice pin loads.
P5    The plan listed leakage beside the        minor     Leakage is given as part of the groups,   the power breakdown of the release
      groups that already include it, counted             the buffer starts as ranges, and the      1.3 slice (Slice power breakdown
      the repair buffers by start loosely, and            clock lever as fewer clock buffers and    of release 1.3)
      named hold cells as the clock tree                  less clock wire.
      lever, though all hold cells take
      0.055 mW.
====  ========================================  ========  ========================================  ==================================

3.2 Parts found sound
---------------------

The review found the following parts of the plan sound:

- The power figures and goals agree with the sign-off reports of release
  1.3, and 5% is tight but within reach: about 17% less switched wire, or
  whole stages of buffers.
- An abstract equal to the 1.1 slice's byte for byte can be kept while
  the slice stays RVT and LVT, since the abstract's obstructions name
  both flavours.
- The top counts each slice at that slice's own run, and the IR, SLVT
  and cell limits hold.

4 Faults of the hand-off (release 1.5)
======================================

The faults below were found in the hand-off of releases 1.3 and 1.4, not
in a plan. Each is mended in release 1.5 (specification, section 16) and
covered by the test or run named.

====  ========================================  ========  ========================================  ==================================
ref   failing case                              severity  fix                                       covered by
====  ========================================  ========  ========================================  ==================================
H1    ``s_axi_awready`` and ``s_axi_wready``    serious   Each ready is driven from registers; a    ``make axi-ready`` (passes on the
      rise 400 ps into a cycle in which the               channel is taken on its own handshake     release 1.5 copy, fails on that
      master raises ``s_axi_awvalid`` and                 and held, and the write is done at the    of release 1.3); the bench and the
      ``s_axi_wvalid`` together: a path from              edge that takes its second part.          top's sign-off on the second copy
      input to output within the cycle, which
      AXI rules out.
H2    The bump script gave both rails           serious   Each rail on its own 50 um lattice, VSS   the IR check of ``irf_top_axi``
      alternate sites of one 25 um lattice:               offset by half the pitch in x and y:      and ``irf_top_axi_900``; the IR
      68 bumps a rail, the nearest of the same            36 VDD and 32 VSS bumps, 264 and 252      maps
      rail 35.4 um away, twice the plan's.                feed points.
H3    The workload gave each result a new       serious   Each result alternates between a value    the workload run's goals (100.0%
      random value every cycle, so only about             and its complement, and bypass reads      of result and operand bits at 48,
      half of the data bits toggled; power and            take stages 0 and 2 only. The power       64 and 80 entries); the power and
      IR were measured at about half the                  goals are set again from the release      IR checks of all four release 1.5
      activity that the requirement sets.                 1.3 figures under the new workload.       configurations
====  ========================================  ========  ========================================  ==================================
