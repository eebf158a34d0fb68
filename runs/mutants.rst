.. ---------------------------------------------------------------------
.. mutants.rst: the surviving control mutants of the top
.. ---------------------------------------------------------------------

====================================
Surviving control mutants of the top
====================================

1 Mutants
=========

The mutants check of ``irf_top`` draws 30 mutants over all modules and 20
more in control logic. Of the control mutants, 18 are caught by the
testbench, one is proved equivalent and two survive. The bar is 14 of 20,
so the check passes with them. The two survivors are listed below with the
change that each makes.

======  ======================================  ==============================================
number  logic                                   change
======  ======================================  ==============================================
94      ``u_bypass_ctrl.g_write[1].pending``    the core reset no longer clears the five
                                                valid stages of the write pipeline of I1
103     ``u_issue.issue_load``                  the clock gate of the issue register numbers
                                                opens at every edge without a stall, not only
                                                when a group enters S
======  ======================================  ==============================================

Neither mutant changes an output under the inputs that the Fiora-IRF
interface allows, and neither breaks a rule that the interface or the
specification states. No assertion was added, and the testbench is
unchanged. The testbench checks the ports alone, because it is written from
the interface and also runs on the flat netlists, where the module
hierarchy is gone. Sign-off's rules for a testbench also bar it from
reaching inside the design, and the mutants are drawn from the RTL without
its assertions, so neither a testbench nor an RTL assertion on the named
signals could serve.

2 Mutant 94, write pipeline reset
=================================

With the mutant, the valid stages of unit 1 (3 + L = 5 of them) keep
shifting while the core reset is high. Stage 1 loads the destination valid
of unit 1 in S, which the same reset clears at its first edge, so the
pipeline holds only zeros after the sixth edge of the reset. Until then the
stages reach only the launch register and the injection. The launch
register keeps its own reset, and the injection is used up only while the
core runs, so ``wr_en``, ``par_inj`` and the armed injection are unchanged.

``rst_n`` must be held low for at least 8 ``clk`` cycles (Fiora-IRF
interface, section 7). Behind the synchronizer and the register stage of
section 6 of the specification, the registered reset is then high at ten
edges or more. The mutant shows only after a registered reset of five edges
or fewer, which no allowed input gives. The core resets of the testbench
keep to this minimum.

The rules stated for this logic are listed below, and the mutant keeps each
of them.

==========================  ==================================================
document and section        rule
==========================  ==================================================
specification, 4.4          the core reset clears the launch register, and the
                            injection is not used up at such an edge
interface, 6.2              the armed injection survives a core reset
interface, 7.1              every operation in flight is cancelled, and its
                            writes may or may not reach the file
==========================  ==================================================

No document gives what the stages ahead of the launch register hold during
a core reset. An assertion that they are clear after its first edge would
restate the reset term of the RTL, not a stated rule.

3 Mutant 103, issue register enable
===================================

With the mutant, the issue register numbers (``issue_src``,
``issue_src_ready`` and ``dst``, 364 flops at 80 entries) also load at an
edge at which no group enters S and no stall is raised. At that edge the
source, destination and operation valid bits load zero, because their stall
copies are copies of one OR. Every reader of the numbers is qualified by
these valid bits, namely the ready test, the scoreboard update, the gate of
the T registers (``rd_addr``, ``byp_sel``), the check enables and the write
pipelines. The numbers also pass the ungated write pipeline to ``wr_addr``,
but only while ``wr_en`` is low, where the write decode of the slice ignores
them. The mutant therefore changes no output in any cycle, and costs clock
power in empty cycles alone.

Section 6 of the specification requires a gated register with a reset value
or a clear to be enabled by the reset and the clear too, and never gates a
valid bit. This sets what must open a gate, not what must keep it shut.
Section 4.3 names the stall as the enable of the issue and skid registers,
and the mutant keeps that. No document limits the loads of a data register
in an empty cycle, so no stated behaviour tells the mutant apart. Sign-off
did not prove it equivalent, so it counts as a survivor. The argument is
drawn from the RTL, and no separate proof was run.

4 Runs
======

The verdicts come from the three runs below. The first is the whole sign-off
of the top (Sign-off runs, section 8.2), made by ``signoff run
signoff/irf_top.toml --record``. The second was made for this record by
``signoff run signoff/irf_top.toml --only bench,mutants -j 4 --out
build/h_mutants/top``, with the testbench unchanged.

=================  =========================  ========  ========  ===========
run                out folder                 94        103       bench
=================  =========================  ========  ========  ===========
whole sign-off     ``build/signoff/irf_top``  survived  survived  8 of 8 pass
bench and mutants  ``build/h_mutants/top``    survived  survived  8 of 8 pass
release run        ``build/signoff/irf_top``  survived  survived  8 of 8 pass
=================  =========================  ========  ========  ===========

The release run is the top's whole sign-off within ``make signoff`` at
commit cfdbd06 (Sign-off runs, section 5), which drew the same mutants.
The recording runs of release 1.1 at 800 and 900 MHz (Sign-off runs,
section 2) drew the same mutants on the same RTL and testbench, and the
same two survived (18 of 20 control mutants caught in each).

Both runs give the same counts, quoted below from the second.

::

   PASS  bench        12 of 12 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 692 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The eight runs of the testbench took 3.7 s together in the simulator, and
the second command took 11.6 minutes. The slice was not run again, because
its testbench file is unchanged.

5 Release 1.2, the patched top
==============================

The ECO's configurations draw their mutants from the patched RTL, so the
draw differs from that of release 1.1. The run below was made by
``signoff run signoff/irf_top_eco.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/try-eco-func``
on the patched copy. Its counts are quoted below.

::

   PASS  bench        13 of 13 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 789 s
   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Mutant 95, the implicit else of ERR_LAST's clear term, was set aside by
sign-off's rule and redrawn. The branch cannot be reached, because the
log's clock gate opens only for an error, a clear or the reset, and it is
also the one branch of 106 that coverage misses (99.1%). Three control
mutants survive. Two are the survivors of release 1.1 under new numbers
(94, the write pipeline reset of section 2, and 104, the issue register
enable of section 3). The third is new.

======  ======================================  ==============================================
number  logic                                   change
======  ======================================  ==============================================
103     ``u_error_log.clear_seen``              the AXI reset sets the clear's edge detector
                                                to 1 instead of 0
======  ======================================  ==============================================

The log and ``clear_toggle`` of the AXI slave both belong to the AXI
reset, which the ``clk`` side samples at an edge common to both clocks.
With the mutant, the first ``clk`` edge after the reset sees
``clear_toggle`` at 0 against ``clear_seen`` at 1 and raises ``clear_q``
for one cycle, so the log is cleared once more at the second edge. The log
is empty then. The only error that can reach it at that edge was
delivered at the first edge, and an error at the edge at which a clear
acts is kept in the cleared log (Fiora-IRF interface, section 8.2), so
the count, ERR_FIRST and ERR_LAST come out as without the mutant. No
input that the interface allows tells it apart, and no test was added.
Sign-off did not prove it equivalent, so it counts as a survivor, and the
argument above is drawn from the RTL without a separate proof. The bars
are met.
