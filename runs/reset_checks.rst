.. ---------------------------------------------------------------------
.. reset_checks.rst: release 1.3, the design's checks wait for reset
.. ---------------------------------------------------------------------

==================
Reset check runs
==================

1 Probe before the fix
======================

Sign-off's gate simulation runs every bench run on the synthesized and
the final netlist from three random starts (seeds 1 to 3) and from all
ones. Release 1.2 failed it at both grades from start 3 of the ECO'd top.
``scripts/gatesim_starts.py`` runs the benches that sign-off compiled
again, with the plusargs of their command files, from starts 1 to 40:
each bench run of the design, every start, both netlists. It judges a run
as failed on a non-zero exit, a missing BENCH PASS, a BENCH FAIL, an
``%Error`` or a failed assertion, and keeps the log of every failure.

The probe ran on the benches of the release 1.2 build (commit d3c9434's
recording build): the slice's runs of release 1.1 and the ECO'd top's
runs of release 1.2. Failing starts of 40, with the first error of each
failing run (runs/gatesim_starts_before.txt):

=====================  =======  ==============  ============================================
bench                  netlist  failing starts  first error
=====================  =======  ==============  ============================================
``irf_slice``          synth    17 of 40        ``ready_matches_age`` (13), ``skid_stalls_port``
                                                (4), at the first edge (1 ns)
``irf_slice``          final    17 of 40        the same
``irf_slice_900``      synth    17 of 40        the same
``irf_slice_900``      final    17 of 40        the same
``irf_top_eco``        synth    21 of 40        ``one_writer``, in the first edges
``irf_top_eco``        final    22 of 40        ``one_writer``; start 3 among them
``irf_top_eco_900``    synth    21 of 40        ``one_writer``
``irf_top_eco_900``    final    22 of 40        ``one_writer``; start 3 among them
=====================  =======  ==============  ============================================

2,720 runs were made, and 1,318 failed. At the slice, the slice is a
netlist and the top's RTL checks fire; at the top, the top is a netlist
and the slices' RTL check fires. Sign-off's starts 1 to 3 all passed at
the slice, which is how release 1.1 passed, and start 3 failed at the
top, which is how release 1.2 failed. Every failure was an assertion
at 1 to 4 ns, before reset had acted (1,192 of the 1,318 at 1 ns). The
simulator stops at the first failed assertion, so what those runs would
have met later shows only in the probe after the fix (section 6).

2 Cause and fix
===============

The four checks below could judge the design before reset had acted.

=========================  =====================  ==================================================
check                      module                 why it judged the first edges
=========================  =====================  ==================================================
``one_writer``             ``irf_slice_array``    judged every ``clk`` edge; ``wr_en_q`` and
                                                  ``wr_addr_q`` have no reset, and the slice has no
                                                  reset input
``ready_matches_age``      ``irf_scoreboard``     disabled only while the registered reset is high,
                                                  and that register starts at random
``skid_stalls_port``       ``irf_issue``          the same
``one_write_per_entry``    ``irf_bypass_ctrl``    the same (no start of the probe made it fire)
=========================  =====================  ==================================================

The fix is ``eco/checks.patch`` (Fiora-IRF specification, section 14.9).
``one_writer`` arms after 8 ``clk`` edges in a row with every write
enable of the slice low and stays armed; the top's reset holds them low
for 10 edges or more, and a random start gives random enables for two
edges at most after ``rst_n`` falls. The top's three checks are disabled
until the first edge with the registered reset high. The counter and the
flags start at zero by declaration and drive no output.

3 The fix leaves the hardware as it was
=======================================

=======================  ==============================================================
run                      result
=======================  ==============================================================
``eco-slice-netlist``    the patched slice RTL synthesizes to
                         ``build/irf_slice/1_synth.v`` of release 1.1, byte for
                         byte (19,181 instance lines); synthesis warns that the
                         counter and flag have start values that cells do not hold,
                         and removes them
patched top synthesis    ``build/irf_top_eco/1_synth.v`` unchanged, byte for byte, so
                         the ECO stage and the ECO'd layout are those of release 1.2
``lec-slice-eco``        the routed release 1.1 slice (``final.odb``) against the
                         patched slice RTL: EQUIVALENT in 14 s, with ``scan_en`` held
                         at 0 and the scan outputs off
rehearsal build          the top and its ECO, built again in a second folder from the
                         committed sources beside the slice's sign-off runs (24 min):
                         ``final.def`` of the top and of the ECO'd top identical to the
                         recording build's
=======================  ==============================================================

4 Bad-input runs
================

``make eco-one-writer`` runs the slice's write array alone in the
four-state simulator (``tests/cases/one_writer_tb.sv``), with the cases
below. A case that must fire passes only if the simulator exits non-zero
and every failed assertion is ``one_writer`` of entry 24; a case that must
pass needs exit 0, no failed assertion and BENCH PASS last.

===========  =========  ====================================================  ===================
source       case       inputs                                                result
===========  =========  ====================================================  ===================
patched      conflict   8 quiet edges, writes, ports 3 and 7 on entry 24,     fired once, at edge
                        sampled at edge 13                                    14 (16.875 ns)
patched      clean      the same with port 7 on entry 25                      passed
patched      early      ports 3 and 7 on entry 24 at edges 1 and 2, then as   passed
                        clean
patched      short      7 quiet edges, then ports 3 and 7 on entry 24         passed
release 1.1  early      as above                                              fired twice, at
                                                                              1.875 and 3.125 ns
===========  =========  ====================================================  ===================

The target was seen to fail on a bad input: on a copy of the patched RTL
whose check can never fire (``1 || ...``), it printed ``ONE WRITER FAIL:
patched conflict: the check did not fire on entry 24 alone (exit 0)`` and
exited 1.

An RTL probe of the patched design from random starts was also run: the
bench compiled from the patched copy with two-state random starts,
every one of its nine runs from starts 1 to 40 (360 runs), all passed.

5 Sign-off runs
===============

The recording run, ``make signoff SIGNOFF_RUN=record`` at commit
8771c77, ran on the build of release 1.2 in 10,668 s; every build step
found its stamps unchanged. The slice's two runs started beside the build
of the top and its ECO, as the make target now schedules them.

======================  ===========================================================
run                     verdict
======================  ===========================================================
``irf_slice_eco``       SIGNOFF PASS, 28 passed; frozen 7 of 7 (ports, netlist, pins,
                        pin order, outline, placement, clock tree); gatesim 18 of 18;
                        coverage 100% of 81 lines and 7 branches; mutants 30 of 30
                        and 20 of 20
``irf_slice_eco_900``   SIGNOFF PASS, 28 passed; the same
``irf_top_eco``         SIGNOFF FAIL, 29 passed; gatesim 18 of 19 items: every one
                        of the 18 runs passed, and the 19th item failed on the E8 row
                        of signoff/pending, under which nothing failed any more
                        ("remove the row"); levels passed on ``irf_slice_eco``
``irf_top_eco_900``     SIGNOFF FAIL, 29 passed; the same, levels on
                        ``irf_slice_eco_900``
======================  ===========================================================

The row had been left in by mistake when the run started. It was
removed in commit d895986, which the release run ran (runs/signoff.rst,
section 12). The top's coverage (100% of 417 lines, 116 of 117
branches) and mutants (30 of 30, 17 of 20 control) are those of release
1.2, and the slice's figures are release 1.1's. All the own checks of
``make signoff`` passed: ``lec-slice-eco``, ``eco-one-writer``, the slice's
floorplan and scan shift, and the ECO'd top's flat timing, scan shift,
reset X check, floorplan, cell count, hold gap and IR maps.

6 Probe after the fix
=====================

The same probe on the benches that the recording run compiled, from
starts 1 to 40 (runs/gatesim_starts_after.txt):

=======================  =======  ==============  ===========
bench                    netlist  failing starts  runs
=======================  =======  ==============  ===========
``irf_slice_eco``        synth    0 of 40         360
``irf_slice_eco``        final    0 of 40         360
``irf_slice_eco_900``    synth    0 of 40         360
``irf_slice_eco_900``    final    0 of 40         360
``irf_top_eco``          synth    0 of 40         360
``irf_top_eco``          final    0 of 40         360
``irf_top_eco_900``      synth    0 of 40         360
``irf_top_eco_900``      final    0 of 40         360
=======================  =======  ==============  ===========

All 2,880 runs passed, the ``error_log`` run included, which the slice's
benches of release 1.1 did not have. Every bench check and assertion ran
to the end of every run, so no other check fired from any of these starts.
