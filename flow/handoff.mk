# ----------------------------------------------------------------------
# handoff.mk: hand-off views and the full sign-off of both levels
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# The top is read from its routed database once that exists, and from
# the globally routed one with estimated wires until then. No database
# is a prerequisite, so that no layout stage is started from here.
FLAT_DIR    = build/flat_timing
FLAT_TOP_DB = $(firstword $(wildcard build/irf_top/final.odb) build/irf_top/9_groute.odb)

# Each grade is timed in a folder of its own, from one netlist and SPEF
# of the top, since the parasitics do not depend on the grade. The
# 800 MHz run has CLK_PERIOD_PS removed, so that a caller's setting
# cannot reach it. Both grades run even when one fails. Their summaries
# are then joined under FLAT_DIR, where the hand-off set takes them, and
# so is each report that both grades finished.
FLAT_GRADES  = 800 900
flat_env_800 = env -u CLK_PERIOD_PS
flat_env_900 = env CLK_PERIOD_PS=1111
FLAT_REPORTS = func_SS func_FF shift_SS shift_FF

FLAT_SHARED_TOP = FLAT_TOP_NETLIST=$(FLAT_DIR)/irf_top.v FLAT_TOP_SPEF=$(FLAT_DIR)/irf_top.spef

.PHONY: flat-timing flat-timing-selftest
flat-timing: | kit
	FLAT_SESSION=top FLAT_DIR=$(FLAT_DIR) FLAT_TOP_DB=$(FLAT_TOP_DB) $(PNR) scripts/flat_timing.tcl
	@status=0; \
	$(foreach grade,$(FLAT_GRADES), \
	echo "flat timing at $(grade) MHz"; \
	$(flat_env_$(grade)) FLAT_DIR=$(FLAT_DIR)/$(grade) $(FLAT_SHARED_TOP) $(PNR) scripts/flat_timing.tcl || status=1;) \
	for grade in $(FLAT_GRADES); do \
	  echo "=== $$grade MHz ==="; cat $(FLAT_DIR)/$$grade/summary.rpt 2>/dev/null || echo "no summary"; echo; \
	done > $(FLAT_DIR)/summary.rpt; \
	for name in $(FLAT_REPORTS); do \
	  ls $(foreach grade,$(FLAT_GRADES),$(FLAT_DIR)/$(grade)/$$name.result) > /dev/null 2>&1 && \
	    cat $(foreach grade,$(FLAT_GRADES),$(FLAT_DIR)/$(grade)/$$name.rpt) > $(FLAT_DIR)/$$name.rpt; \
	done; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "FLAT TIMING $$verdict, grades $(FLAT_GRADES)" | tee -a $(FLAT_DIR)/summary.rpt; \
	exit $$status

# Three broken inputs, each of which must fail: the func SDC with clk at
# 1,000 ps, a slice SPEF read onto an instance that does not exist, and
# the func SDC with the par_err paths cut, where the par_err row finds no
# path. Each is timed in func at SS alone at 800 MHz, from the top's
# netlist and parasitics of the last flat-timing run.
FLAT_SELFTEST = build/flat_timing_selftest

SELFTEST_TOP = env -u CLK_PERIOD_PS FLAT_MODES=func FLAT_CORNERS=SS $(FLAT_SHARED_TOP)

flat-timing-selftest: | kit
	@test -s $(FLAT_DIR)/irf_top.spef || { echo "SELFTEST FAIL: run make flat-timing first"; exit 1; }
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	sed 's/-name clk *-period \$$period /-name clk -period 1000 /' constraints/irf_top_func.sdc \
	  > $(FLAT_SELFTEST)/func_1000.sdc
	@grep -q 'name clk -period 1000 ' $(FLAT_SELFTEST)/func_1000.sdc || { echo "SELFTEST FAIL: the period was not changed"; exit 1; }
	{ cat constraints/irf_top_func.sdc; echo 'set_false_path -through [get_pins u_slice_*/par_err*]'; } \
	  > $(FLAT_SELFTEST)/func_no_par_err.sdc
	@if $(SELFTEST_TOP) FLAT_DIR=$(FLAT_SELFTEST)/period FLAT_SDC_FUNC=$(FLAT_SELFTEST)/func_1000.sdc \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/period.log 2>&1; then \
	  echo "SELFTEST FAIL: flat timing passed with clk at 1,000 ps"; exit 1; \
	fi
	@grep -q '^func SS: setup slack -' $(FLAT_SELFTEST)/period/summary.rpt || \
	 { echo "SELFTEST FAIL: the 1,000 ps run failed, but not on setup at SS"; tail -20 $(FLAT_SELFTEST)/period.log; exit 1; }
	@if $(SELFTEST_TOP) FLAT_DIR=$(FLAT_SELFTEST)/path \
	    FLAT_SLICE_PATHS="u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_9" \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/path.log 2>&1; then \
	  echo "SELFTEST FAIL: flat timing passed with slice parasitics on u_slice_9"; exit 1; \
	fi
	@grep -q 'FLAT FAIL: slice parasitics for u_slice_9' $(FLAT_SELFTEST)/path.log || \
	 { echo "SELFTEST FAIL: the u_slice_9 run failed, but not on its SPEF path"; tail -20 $(FLAT_SELFTEST)/path.log; exit 1; }
	@if $(SELFTEST_TOP) FLAT_DIR=$(FLAT_SELFTEST)/row FLAT_SDC_FUNC=$(FLAT_SELFTEST)/func_no_par_err.sdc \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/row.log 2>&1; then \
	  echo "SELFTEST FAIL: flat timing passed with no par_err path"; exit 1; \
	fi
	@sed -n '/^FLAT TIMING FAIL/,$$p' $(FLAT_SELFTEST)/row/summary.rpt > $(FLAT_SELFTEST)/row.failures
	@grep -q '^func SS: par_err setup: no path' $(FLAT_SELFTEST)/row.failures && \
	 ! grep -v -e '^FLAT TIMING FAIL' -e '^func SS: par_err ' $(FLAT_SELFTEST)/row.failures || \
	 { echo "SELFTEST FAIL: the run without par_err paths failed, but not on the par_err row alone"; \
	   cat $(FLAT_SELFTEST)/row.failures; exit 1; }
	@grep -h -A3 'FLAT TIMING FAIL' $(FLAT_SELFTEST)/period/summary.rpt
	@grep -h -m 2 'FLAT FAIL' $(FLAT_SELFTEST)/path.log
	@cat $(FLAT_SELFTEST)/row.failures
	@echo "selftest: the tightened period, the unmatched SPEF path and the missing par_err path fail as they must"

# ----------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------

# Maps are drawn from each level's sign-off results. A missing or
# unparsed file fails its level, and the other level is drawn all the same.
# The slice's whole run goes to the default folder, which the top's
# configuration names for its levels check.
# The maps come from the 900 MHz runs, whose power virus draws the most.
SIGNOFF_SLICE_OUT     = build/signoff/irf_slice
SIGNOFF_TOP_OUT       = build/signoff/irf_top
SIGNOFF_SLICE_900_OUT = build/signoff/irf_slice_900
SIGNOFF_TOP_900_OUT   = build/signoff/irf_top_900
SIGNOFF_ECO_OUT       = build/signoff/irf_top_eco
SIGNOFF_ECO_900_OUT   = build/signoff/irf_top_eco_900
SIGNOFF_SLICE_ECO_OUT     = build/signoff/irf_slice_eco
SIGNOFF_SLICE_ECO_900_OUT = build/signoff/irf_slice_eco_900
IR_MAPS               = build/ir_maps

.PHONY: ir-maps ir-maps-selftest
ir-maps:
	@status=0; \
	$(PYTHON) scripts/ir_map.py irf_slice $(SIGNOFF_SLICE_900_OUT)/ir build/irf_slice/final.def $(IR_MAPS) || status=1; \
	$(PYTHON) scripts/ir_map.py irf_top $(SIGNOFF_TOP_900_OUT)/ir build/irf_top/final.def $(IR_MAPS) || status=1; \
	exit $$status

# A voltage file with a field that is not a number, and a folder without
# VSS.voltage.csv, must both fail.
IR_SELFTEST = build/ir_maps_selftest

ir-maps-selftest:
	@rm -rf $(IR_SELFTEST) && mkdir -p $(IR_SELFTEST)/bad $(IR_SELFTEST)/missing
	@cp tests/cases/ir_bad_voltage.csv $(IR_SELFTEST)/bad/VDD.voltage.csv
	@cp tests/cases/ir_bad_voltage.csv $(IR_SELFTEST)/bad/VSS.voltage.csv
	@head -3 tests/cases/ir_bad_voltage.csv > $(IR_SELFTEST)/missing/VDD.voltage.csv
	@if $(PYTHON) scripts/ir_map.py irf_slice $(IR_SELFTEST)/bad build/irf_slice/final.def \
	    $(IR_SELFTEST)/out > $(IR_SELFTEST)/bad.log; then \
	  echo "SELFTEST FAIL: an unparsed voltage passed"; exit 1; \
	fi
	@grep -q 'IR MAP FAIL: .* line 4: unparsed values' $(IR_SELFTEST)/bad.log || \
	 { echo "SELFTEST FAIL: the bad file failed, but not on its line 4"; cat $(IR_SELFTEST)/bad.log; exit 1; }
	@if $(PYTHON) scripts/ir_map.py irf_slice $(IR_SELFTEST)/missing build/irf_slice/final.def \
	    $(IR_SELFTEST)/out > $(IR_SELFTEST)/missing.log; then \
	  echo "SELFTEST FAIL: a missing VSS file passed"; exit 1; \
	fi
	@grep -q 'IR MAP FAIL: cannot read .*VSS.voltage.csv' $(IR_SELFTEST)/missing.log || \
	 { echo "SELFTEST FAIL: the missing file failed, but not on VSS"; cat $(IR_SELFTEST)/missing.log; exit 1; }
	@cat $(IR_SELFTEST)/bad.log $(IR_SELFTEST)/missing.log
	@echo "selftest: the unparsed voltage and the missing file fail as they must"

# ----------------------------------------------------------------------
# Views of the routed top
# ----------------------------------------------------------------------

TOP_VIEWS     = build/irf_top/views
TOP_SLOW_VIEW = $(TOP_VIEWS)/irf_top_SS.lib

$(TOP_SLOW_VIEW) build/irf_top/13_views.hash: private NUM_THREADS = 8

build/irf_top/13_views.hash: build/irf_top/12_eco.odb FORCE | kit
	@$(call stamp,flow/irf_top/13_views.tcl $(wildcard flow/common/*.tcl) constraints/irf_top_func.sdc \
	  build/irf_top/final.odb $(wildcard $(SLICE_VIEWS)/*.lib),$(PNR) $(NUM_THREADS) $(GRADE_ENV))

$(TOP_SLOW_VIEW): build/irf_top/13_views.hash
	@mkdir -p build/irf_top/logs
	$(GRADE_ENV) LEVEL=irf_top $(PNR) flow/irf_top/13_views.tcl 2>&1 | tee build/irf_top/logs/13_views.log

.PHONY: views-top
views-top: $(TOP_SLOW_VIEW)

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Each level's set holds its GDS, abstract, Liberty of three corners,
# netlist, SPEF, routed database and a plain SDC of each mode, corner and
# grade, with sign-off's timing reports of both grades and IR maps, and
# the top's set holds the flat timing reports too. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner. Sign-off, flat timing
# and the IR maps are not run from here. make signoff leaves them, and the
# set fails without them. The set of release 1.5 holds the recovered
# slice, and the top on it after the AXI ready ECO, under the names
# irf_slice and irf_top, with their checks from the ECO's run folder.
HANDOFF         = build/handoff
HANDOFF_WORK    = build/handoff_sdc
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_GRADES  = 800 900
HANDOFF_NAMES   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                    $(foreach grade,$(HANDOFF_GRADES),$(mode)_$(corner)_$(grade))))
HANDOFF_LEVELS  = irf_slice irf_top

# CLK_PERIOD_PS is set on the 900 MHz commands alone and removed from the
# 800 MHz ones, so that no grade takes its period from the caller.
handoff_env_800 = env -u CLK_PERIOD_PS
handoff_env_900 = env CLK_PERIOD_PS=1111

# build folder of each level, and what its SDC step reads
handoff_build_irf_slice = $(RECOVERED)
handoff_build_irf_top   = $(AXI_TOP)
handoff_db_irf_slice    = $(RECOVERED)/11_finish.odb
handoff_db_irf_top      = $(AXI_TOP)/12_eco.odb $(RECOVERED_SLOW_VIEW)

# sign-off runs of each level and grade: the recovered slice and the top
# after the ECO
handoff_signoff_irf_slice_800 = $(SIGNOFF_RECOVERED_OUT)
handoff_signoff_irf_slice_900 = $(SIGNOFF_RECOVERED_900_OUT)
handoff_signoff_irf_top_800   = $(SIGNOFF_AXI_OUT)
handoff_signoff_irf_top_900   = $(SIGNOFF_AXI_900_OUT)

# IR maps of both levels and the top's flat timing, from the ECO's folder
HANDOFF_IR_MAPS  = $(AXI_TREE)/$(IR_MAPS)
HANDOFF_FLAT_DIR = $(AXI_TREE)/$(FLAT_DIR)

# ----------------------------------------------------------------------
# Plain SDC and its check
# ----------------------------------------------------------------------

# The SDC of LEVEL_MODE_CORNER_GRADE is written from the routed database
# with the port budgets of that grade made plain numbers, and the check
# times it once more against the port slacks of the project SDC. Either
# failing fails the set.
handoff_step = $(handoff_env_$(word 3,$(subst _, ,$(3)))) \
  HANDOFF_STEP=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(word 1,$(subst _, ,$(3))) \
  HANDOFF_CORNER=$(word 2,$(subst _, ,$(3))) HANDOFF_GRADE=$(word 3,$(subst _, ,$(3))) HANDOFF_DIR=$(HANDOFF_WORK) \
  HANDOFF_DB=$(handoff_build_$(2))/final.odb HANDOFF_SLICE_VIEWS=$(RECOVERED_VIEWS) $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(2)_$(3).$(1).log 2>&1 || \
  { grep 'HANDOFF FAIL' $(HANDOFF_WORK)/$(2)_$(3).$(1).log || tail -20 $(HANDOFF_WORK)/$(2)_$(3).$(1).log; exit 1; }

# $(1) level
define handoff_sdc
$(HANDOFF_WORK)/$(1)_%.sdc: $$(handoff_db_$(1)) scripts/handoff_sdc.tcl flow/common/platform.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc | kit
	@mkdir -p $$(@D)
	@$$(call handoff_step,write,$(1),$$*)
	@grep -h '^$(1)_$$*:' $(HANDOFF_WORK)/$(1)_$$*.write.log

$(HANDOFF_WORK)/$(1)_%.check: $(HANDOFF_WORK)/$(1)_%.sdc
	@$$(call handoff_step,check,$(1),$$*)
	@grep -h '^$(1)_$$*:' $(HANDOFF_WORK)/$(1)_$$*.check.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc,$(level))))
$(HANDOFF_WORK)/irf_top_%: VT_FLAVORS = R L SL

HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach name,$(HANDOFF_NAMES),$(HANDOFF_WORK)/$(level)_$(name).check))
.SECONDARY: $(HANDOFF_CHECKS:.check=.sdc)

.PHONY: handoff-sdc handoff handoff-selftest handoff-port-slack
handoff-sdc: $(HANDOFF_CHECKS)

# Each port group's worst slack under the plain SDC, both levels, grades
# and modes at SS and FF, from the check reports (runs/handoff_port_slack.txt)
handoff-port-slack: $(HANDOFF_CHECKS)
	HANDOFF_STEP=table HANDOFF_DIR=$(HANDOFF_WORK) HANDOFF_REPORT=runs/handoff_port_slack.txt \
	  tclsh scripts/handoff_sdc.tcl

# ----------------------------------------------------------------------
# The set
# ----------------------------------------------------------------------

# source:name pairs of a level's set, first those that the layout and the
# SDC step make, then those of sign-off, flat timing and the IR maps
handoff_built = $(handoff_build_$(1))/final.gds:$(1).gds $(handoff_build_$(1))/final.odb:$(1).odb \
  $(foreach view,$(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).v $(1).spef,$(handoff_build_$(1))/views/$(view):$(view)) \
  $(foreach name,$(HANDOFF_NAMES),$(HANDOFF_WORK)/$(1)_$(name).sdc:sdc/$(1)_$(name).sdc \
    $(HANDOFF_WORK)/$(1)_$(name).check:sdc/$(1)_$(name).check)

handoff_reports = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
    $(foreach check,setup hold, \
      $(handoff_signoff_$(1)_$(grade))/timing/$(mode)/$(corner)/$(check).rpt:timing/$(mode)_$(corner)_$(grade)_$(check).rpt)))) \
  $(foreach rail,VDD VSS,$(HANDOFF_IR_MAPS)/$(1)_$(rail).png:ir/$(1)_$(rail).png) \
  $(if $(filter irf_top,$(1)),$(HANDOFF_FLAT_DIR)/summary.rpt:timing/flat_summary.rpt \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(HANDOFF_FLAT_DIR)/$(mode)_$(corner).rpt:timing/flat_$(mode)_$(corner).rpt)))

# Every input must be there, and a report written before the level's
# database belongs to another layout.
define handoff_inputs
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS), \
	for pair in $(call handoff_built,$(level)) $(call handoff_reports,$(level)); do \
	  [ -s $${pair%%:*} ] || { echo "HANDOFF FAIL: $${pair%%:*} is missing"; status=1; }; \
	done; \
	for pair in $(call handoff_reports,$(level)); do \
	  [ ! -e $${pair%%:*} ] || [ $${pair%%:*} -nt $(handoff_build_$(level))/final.odb ] || \
	    { echo "HANDOFF FAIL: $${pair%%:*} is older than $(handoff_build_$(level))/final.odb"; status=1; }; \
	done;) \
	[ $$status -eq 0 ] || { echo "HANDOFF FAIL: make signoff leaves the reports and maps of the present layout"; exit 1; }
endef

define handoff_set
	rm -rf $(HANDOFF)
	@$(foreach level,$(HANDOFF_LEVELS), \
	for pair in $(call handoff_built,$(level)) $(call handoff_reports,$(level)); do \
	  install -D -m 644 $${pair%%:*} $(HANDOFF)/$(level)/$${pair#*:} || exit 1; \
	done;)
	cd $(HANDOFF) && find $(HANDOFF_LEVELS) -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off set: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), listed in SHA256SUMS"
endef

handoff: $(RECOVERED)/final.gds $(RECOVERED_SLOW_VIEW) gds-axi views-axi handoff-sdc
	$(handoff_inputs)
	$(handoff_set)

# ----------------------------------------------------------------------
# Self-test of the SDC check
# ----------------------------------------------------------------------

# Copies of the slice's func SS SDC, each of which must fail the check.
# At 800 MHz: res_data 1 ps later, par_err without output delays, and a
# delay on a port that does not exist. At 900 MHz: the res_data delay of
# 800 MHz, and the whole 800 MHz file. A write of the 900 MHz grade
# without its period must fail as well.
HANDOFF_SELFTEST = build/handoff_selftest
HANDOFF_CASE     = $(HANDOFF_WORK)/irf_slice_func_SS

handoff_case = HANDOFF_DB=$(handoff_build_irf_slice)/final.odb HANDOFF_STEP=check HANDOFF_LEVEL=irf_slice HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_GRADE=$(2) \
  HANDOFF_DIR=$(HANDOFF_WORK) HANDOFF_SDC=$(HANDOFF_SELFTEST)/$(1).sdc HANDOFF_REPORT=$(HANDOFF_SELFTEST)/$(1).check \
  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_SELFTEST)/$(1).log 2>&1

handoff-selftest: | kit
	@for grade in $(HANDOFF_GRADES); do \
	  test -s $(HANDOFF_CASE)_$$grade.sdc -a -s $(HANDOFF_CASE)_$$grade.slack || \
	  { echo "SELFTEST FAIL: no $(HANDOFF_CASE)_$$grade.sdc, run make handoff-sdc first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	awk -f tests/cases/handoff_late_res_data.awk $(HANDOFF_CASE)_800.sdc > $(HANDOFF_SELFTEST)/budget.sdc
	awk -f tests/cases/handoff_no_par_err.awk $(HANDOFF_CASE)_800.sdc > $(HANDOFF_SELFTEST)/missing.sdc
	cat $(HANDOFF_CASE)_800.sdc tests/cases/handoff_unknown_port.sdc > $(HANDOFF_SELFTEST)/unknown.sdc
	awk -f tests/cases/handoff_res_data_of.awk $(HANDOFF_CASE)_800.sdc $(HANDOFF_CASE)_900.sdc > $(HANDOFF_SELFTEST)/mixed.sdc
	cp $(HANDOFF_CASE)_800.sdc $(HANDOFF_SELFTEST)/grade.sdc
	@! cmp -s $(HANDOFF_CASE)_800.sdc $(HANDOFF_SELFTEST)/budget.sdc || { echo "SELFTEST FAIL: no budget was changed"; exit 1; }
	@! cmp -s $(HANDOFF_CASE)_800.sdc $(HANDOFF_SELFTEST)/missing.sdc || { echo "SELFTEST FAIL: no delay was removed"; exit 1; }
	@! cmp -s $(HANDOFF_CASE)_900.sdc $(HANDOFF_SELFTEST)/mixed.sdc || { echo "SELFTEST FAIL: no 900 MHz delay was replaced"; exit 1; }
	@status=0; \
	for case in budget:800:'res_data\[[0-9]*\] setup slack' \
	            missing:800:'par_err\[[0-9]*\] has a setup slack with one SDC alone' \
	            unknown:800:'warning: .*no_such_port' \
	            mixed:900:'res_data\[[0-9]*\] setup slack' \
	            grade:900:'the header gives the 800 MHz grade'; do \
	  name=$${case%%:*}; rest=$${case#*:}; grade=$${rest%%:*}; \
	  if $(call handoff_case,$$name,$$grade); then \
	    echo "SELFTEST FAIL: the $$name case passed the check"; status=1; \
	  elif grep -q "HANDOFF FAIL: irf_slice_func_SS_$$grade: $${rest#*:}" $(HANDOFF_SELFTEST)/$$name.log; then \
	    grep -m 1 'HANDOFF FAIL' $(HANDOFF_SELFTEST)/$$name.log; \
	  else \
	    echo "SELFTEST FAIL: the $$name case failed, but not as it must"; tail -5 $(HANDOFF_SELFTEST)/$$name.log; status=1; \
	  fi; \
	done; \
	if env -u CLK_PERIOD_PS HANDOFF_DB=$(handoff_build_irf_slice)/final.odb HANDOFF_STEP=write HANDOFF_LEVEL=irf_slice HANDOFF_MODE=func HANDOFF_CORNER=SS \
	    HANDOFF_GRADE=900 HANDOFF_DIR=$(HANDOFF_SELFTEST) $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_SELFTEST)/period.log 2>&1; then \
	  echo "SELFTEST FAIL: the 900 MHz write passed without its period"; status=1; \
	elif grep -q 'HANDOFF FAIL: the 900 MHz grade needs a period of 1111 ps' $(HANDOFF_SELFTEST)/period.log; then \
	  grep -m 1 'HANDOFF FAIL' $(HANDOFF_SELFTEST)/period.log; \
	else \
	  echo "SELFTEST FAIL: the 900 MHz write failed, but not on its period"; tail -5 $(HANDOFF_SELFTEST)/period.log; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "selftest: the five bad SDC copies and the 900 MHz write without its period fail as they must"

# ----------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------

# Both levels are built to GDS as released, the slice first. The patches
# of releases 1.2 and 1.3 are applied to a copy of the sources, the
# patched slice is shown to synthesize to the 1.1 slice netlist, and the
# release 1.2 ECO is applied to the routed top. The recovered slice of
# release 1.4 is built from the 1.1 slice's floorplan and grid. It is
# signed off at both grades while the top, its ECO, the flat timing of
# the recovered slice with the routed 1.3 top, the slice ECO stage and
# the AXI ready ECO of release 1.5 are built. Then the top after that ECO
# is signed off at both grades, since its levels check names the slice's
# runs. Every check after the builds runs, so that one failure does not
# hide another, and the target fails if any of them fails. The own
# checks of both levels run in the AXI ready ECO's folder.
#
# Side by side, make signoff holds at most the slice's two runs with the
# top's build (32.2 GiB at their peak in the recording run of release
# 1.3) or the top's two runs (24.4 GiB). A third sign-off run, at 14.5 to
# 18.4 GiB each, would not fit in the machine's 47 GiB beside either
# pair (Memory of the sign-off runs). The release run runs alone on the
# machine.
SIGNOFF_BUILD  = signoff-build-slice signoff-build-slice-eco signoff-build-recovered
SIGNOFF_CHECKS = signoff-run-recovered-slices signoff-run-axi-tops lec-slice-recovered-final eco-one-writer axi-ready \
                 lef-recovered port-latency-recovered res-data-hold $(addprefix axi-,$(AXI_CHECKS))

# Under make -n the loop still runs, with each step only printed.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff signoff-build-top-eco signoff-build-axi $(SIGNOFF_BUILD) $(SIGNOFF_CHECKS)
signoff-build-slice: views-slice gds-slice
signoff-build-slice-eco: eco-slice eco-slice-netlist
signoff-build-recovered: views-recovered gds-recovered
signoff-build-top: gds-top
signoff-build-eco: gds-eco views-eco
signoff-build-top-recovered: gds-top-recovered views-top-recovered
signoff-build-axi: gds-axi views-axi

# The top, its ECO of release 1.2, the recovered slice timed flat with
# it, the slice ECO stage and the AXI ready ECO, one after the other
signoff-build-top-eco:
	$(MAKE) --no-print-directory signoff-build-top
	$(MAKE) --no-print-directory signoff-build-eco
	$(MAKE) --no-print-directory flat-timing-candidate
	$(MAKE) --no-print-directory signoff-build-top-recovered
	$(MAKE) --no-print-directory signoff-build-axi

# A full run ends in SIGNOFF PASS, and any other verdict fails. The
# default is a release run, whose figures must lie near the committed
# record in runs/signoff.csv and which allows no open item. A recording
# run (SIGNOFF_RUN=record) writes that record instead.
SIGNOFF_JOBS = 8
SIGNOFF_RUN ?= release
signoff_full = $(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) --$(SIGNOFF_RUN) --out $(2) 2>&1 | tee $(2).log && \
  { tail -1 $(2).log | grep -q '^SIGNOFF PASS' || { echo "no SIGNOFF PASS verdict in $(2).log"; exit 1; }; }

# $(1) step, $(2) configuration, $(3) folder, $(4) what the step needs
define signoff_step
.PHONY: $(1)
$(1): $(4)
	@mkdir -p build/signoff
	$$(call signoff_full,$(2),$(3))
endef

$(eval $(call signoff_step,signoff-run-slice,signoff/irf_slice.toml,$(SIGNOFF_SLICE_OUT),))
$(eval $(call signoff_step,signoff-run-slice-900,signoff/irf_slice_900.toml,$(SIGNOFF_SLICE_900_OUT),))
$(eval $(call signoff_step,signoff-run-top,signoff/irf_top.toml,$(SIGNOFF_TOP_OUT),))
$(eval $(call signoff_step,signoff-run-top-900,signoff/irf_top_900.toml,$(SIGNOFF_TOP_900_OUT),))
$(eval $(call signoff_step,signoff-run-slice-eco,signoff/irf_slice_eco.toml,$(SIGNOFF_SLICE_ECO_OUT),eco-slice))
$(eval $(call signoff_step,signoff-run-slice-eco-900,signoff/irf_slice_eco_900.toml,$(SIGNOFF_SLICE_ECO_900_OUT),eco-slice))
$(eval $(call signoff_step,signoff-run-eco,signoff/irf_top_eco.toml,$(SIGNOFF_ECO_OUT),eco-src))
$(eval $(call signoff_step,signoff-run-eco-900,signoff/irf_top_eco_900.toml,$(SIGNOFF_ECO_900_OUT),eco-src))
$(eval $(call signoff_step,signoff-run-recovered,signoff/irf_slice_recovered.toml,$(SIGNOFF_RECOVERED_OUT),eco-slice axi-src))
$(eval $(call signoff_step,signoff-run-recovered-900,signoff/irf_slice_recovered_900.toml,$(SIGNOFF_RECOVERED_900_OUT),eco-slice axi-src))
$(eval $(call signoff_step,signoff-run-top-recovered,signoff/irf_top_recovered.toml,$(SIGNOFF_TOP_RECOVERED_OUT),eco-src))
$(eval $(call signoff_step,signoff-run-top-recovered-900,signoff/irf_top_recovered_900.toml,$(SIGNOFF_TOP_RECOVERED_900_OUT),eco-src))
$(eval $(call signoff_step,signoff-run-axi,signoff/irf_top_axi.toml,$(SIGNOFF_AXI_OUT),axi-src))
$(eval $(call signoff_step,signoff-run-axi-900,signoff/irf_top_axi_900.toml,$(SIGNOFF_AXI_900_OUT),axi-src))

# The two grades of a level run side by side, with half the jobs each.
# Both always finish, and either failing fails the step.
signoff_pair = $(MAKE) --no-print-directory -k -j 2 $(1) $(1)-900 SIGNOFF_JOBS=$$(($(SIGNOFF_JOBS) / 2))

.PHONY: signoff-run-slices signoff-run-tops signoff-run-slice-ecos signoff-run-ecos
.PHONY: signoff-run-recovered-slices signoff-run-recovered-tops signoff-run-axi-tops
signoff-run-slices:
	$(call signoff_pair,signoff-run-slice)
signoff-run-tops:
	$(call signoff_pair,signoff-run-top)
signoff-run-slice-ecos:
	$(call signoff_pair,signoff-run-slice-eco)
signoff-run-ecos:
	$(call signoff_pair,signoff-run-eco)
signoff-run-recovered-slices:
	$(call signoff_pair,signoff-run-recovered)
signoff-run-recovered-tops:
	$(call signoff_pair,signoff-run-top-recovered)
signoff-run-axi-tops:
	$(call signoff_pair,signoff-run-axi)

floorplan-slice-final:
	FLOORPLAN_DB=build/irf_slice/final.odb FLOORPLAN_LEVEL=irf_slice FLOORPLAN_FLOW=flow/irf_slice/2_floorplan.tcl \
	  $(PNR) scripts/check_floorplan.tcl

# No chain of the top may be longer than the shortest slice chain.
floorplan-top-final:
	FLOORPLAN_DB=build/irf_top/final.odb FLOORPLAN_LEVEL=irf_top FLOORPLAN_FLOW=flow/irf_top/2_floorplan.tcl \
	  FLOORPLAN_SLICE_CHAIN=$$(awk '/^chain / {print $$NF}' build/irf_slice/reports/scan_chains.txt | sort -n | head -1) \
	  $(PNR) scripts/check_floorplan.tcl

cell-count:
	$(PYTHON) scripts/count_cells.py build/irf_slice/final.def build/irf_top/final.def

# The steps run in order, but the recovered slice's sign-off runs start
# beside the build of the top, its ECO and the slice ECO stage, which the
# top's runs and own checks need. If any build fails, no step after it
# runs. Each step's log goes to build/signoff/steps/.
SIGNOFF_STEPS = build/signoff/steps

signoff:
	@mkdir -p $(SIGNOFF_STEPS); failed=0; summary=""; begin=$$(date +%s); \
	line() { summary+=$$(printf '%-30s %-8s %6s' "$$1" "$$2" "$$3")$$'\n'; }; \
	step() { echo "=== $$1"; local start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1; then line $$1 pass "$$(($$(date +%s) - start)) s"; return 0; \
	  else line $$1 FAIL "$$(($$(date +%s) - start)) s"; failed=$$((failed + 1)); return 1; fi; }; \
	built=1; \
	for build in $(SIGNOFF_BUILD); do \
	  if [ $$built = 1 ]; then step $$build || built=0; else line $$build "not run" ""; fi; \
	done; \
	if [ $$built = 1 ]; then \
	  echo "=== signoff-run-recovered-slices beside signoff-build-top-eco"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory signoff-run-recovered-slices > $(SIGNOFF_STEPS)/signoff-run-recovered-slices.log 2>&1 & \
	  slices=$$!; \
	  step signoff-build-top-eco || built=0; \
	  if wait $$slices; then line signoff-run-recovered-slices pass "$$(($$(date +%s) - start)) s"; \
	  else line signoff-run-recovered-slices FAIL "$$(($$(date +%s) - start)) s"; failed=$$((failed + 1)); fi; \
	  tail -4 $(SIGNOFF_STEPS)/signoff-run-recovered-slices.log; \
	else \
	  line signoff-build-top-eco "not run" ""; line signoff-run-recovered-slices "not run" ""; \
	fi; \
	for check in $(filter-out signoff-run-recovered-slices,$(SIGNOFF_CHECKS)); do \
	  if [ $$built = 1 ]; then step $$check; else line $$check "not run" ""; fi; \
	done; \
	echo; echo "=== sign-off summary$(if $(DRY_RUN), of a dry run: no step was run)"; \
	printf '%s' "$$summary"; \
	printf '%-30s %-8s %6d s\n' total "" $$(($$(date +%s) - begin)); \
	echo "$$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Second draw of the DRC windows
# ----------------------------------------------------------------------

# The deck runs on a sample of windows on a die this size. Another draw
# of windows, on the routed layouts of both levels, must pass as well.
drc-seed-%:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/$*.toml --only drc --seed 2 -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$*-drc-seed2,build/signoff/$*-drc-seed2.log)

# ----------------------------------------------------------------------
# Hold of the flow against sign-off
# ----------------------------------------------------------------------

# The ECO's hold margin covers the gap between the flow's extraction and
# sign-off's. This measures it on the routed top, end by end at FF, from
# the top's whole sign-off run.
HOLD_GAP = build/hold_gap
HOLD_GAP_TSV = $(foreach mode,func shift,$(SIGNOFF_TOP_OUT)/timing/$(mode)/FF/sta.tsv)

.PHONY: hold-gap-top hold-gap-selftest
hold-gap-top: export VT_FLAVORS = R L SL
hold-gap-top: | kit
	@mkdir -p $(HOLD_GAP)
	HOLD_GAP_DIR=$(HOLD_GAP) $(PNR) scripts/hold_ends.tcl > $(HOLD_GAP)/hold_ends.log 2>&1 || \
	  { tail -20 $(HOLD_GAP)/hold_ends.log; exit 1; }
	$(PYTHON) scripts/hold_gap.py $(HOLD_GAP)/irf_top_FF.txt 30 $(HOLD_GAP_TSV) | tee $(HOLD_GAP)/summary.rpt; \
	  exit $${PIPESTATUS[0]}

# A flow list with an unparsed line, and a missing sign-off table, must fail.
hold-gap-selftest:
	@test -s $(HOLD_GAP)/irf_top_FF.txt || { echo "SELFTEST FAIL: run make hold-gap-top first"; exit 1; }
	@mkdir -p $(HOLD_GAP)/selftest
	@{ head -3 $(HOLD_GAP)/irf_top_FF.txt; echo "u_issue.dst[0]/D not-a-number"; } > $(HOLD_GAP)/selftest/bad.txt
	@if $(PYTHON) scripts/hold_gap.py $(HOLD_GAP)/selftest/bad.txt 30 $(HOLD_GAP_TSV) > $(HOLD_GAP)/selftest/bad.log; then \
	  echo "SELFTEST FAIL: an unparsed slack passed"; exit 1; fi
	@grep -q 'HOLD GAP FAIL: .* line 4: unparsed' $(HOLD_GAP)/selftest/bad.log || \
	  { echo "SELFTEST FAIL: the bad list failed, but not on its line 4"; cat $(HOLD_GAP)/selftest/bad.log; exit 1; }
	@if $(PYTHON) scripts/hold_gap.py $(HOLD_GAP)/irf_top_FF.txt 30 $(HOLD_GAP)/selftest/none.tsv \
	    > $(HOLD_GAP)/selftest/missing.log; then \
	  echo "SELFTEST FAIL: a missing sign-off table passed"; exit 1; fi
	@grep -q 'HOLD GAP FAIL: cannot read' $(HOLD_GAP)/selftest/missing.log || \
	  { echo "SELFTEST FAIL: the missing table failed, but not on reading it"; exit 1; }
	@cat $(HOLD_GAP)/selftest/bad.log $(HOLD_GAP)/selftest/missing.log
	@echo "selftest: the unparsed slack and the missing table fail as they must"

# ----------------------------------------------------------------------
# Cell account of the top
# ----------------------------------------------------------------------

# The top's instances by kind and stage, and its hold cells by path,
# as tables for the run record. It reads the DEF of every stage, and no
# stage is a prerequisite.
CELL_ACCOUNT          = build/cell_account
CELL_ACCOUNT_SELFTEST = build/cell_account_selftest
CELL_ACCOUNT_STAGES   = $(foreach step,$(TOP_STAGES),build/irf_top/$(word 2,$(subst :, ,$(step))).def)
CELL_ACCOUNT_VIEWS    = --netlist build/irf_top/1_synth.v --lef $(SC_LEF) $(SLICE_VIEWS)/irf_slice.lef \
                        --block-lib $(SLICE_VIEWS)/irf_slice_FF.lib

.PHONY: cell-account-top cell-account-selftest
cell-account-top:
	@mkdir -p $(CELL_ACCOUNT)
	$(PYTHON) scripts/cell_account.py $(CELL_ACCOUNT_VIEWS) --trace build/irf_top/final.def \
	  --stages $(CELL_ACCOUNT_STAGES) | tee $(CELL_ACCOUNT)/irf_top.rst

# Four broken inputs, each of which must fail on its own fault: a DEF cut
# off inside its nets, a DEF without COMPONENTS, a component line that
# does not parse, and a stage that does not exist.
cell-account-selftest:
	@rm -rf $(CELL_ACCOUNT_SELFTEST) && mkdir -p $(CELL_ACCOUNT_SELFTEST)
	@head -n 400000 build/irf_top/final.def > $(CELL_ACCOUNT_SELFTEST)/truncated.def
	@sed '/^COMPONENTS /,/^END COMPONENTS/d' build/irf_top/2_floorplan.def > $(CELL_ACCOUNT_SELFTEST)/no_components.def
	@sed '0,/^    - /s//    ~ /' build/irf_top/2_floorplan.def > $(CELL_ACCOUNT_SELFTEST)/garbled.def
	@for case in truncated no_components garbled absent; do \
	  if $(PYTHON) scripts/cell_account.py $(CELL_ACCOUNT_VIEWS) \
	      --stages $(CELL_ACCOUNT_SELFTEST)/$$case.def build/irf_top/final.def \
	      > $(CELL_ACCOUNT_SELFTEST)/$$case.log 2>&1; then \
	    echo "SELFTEST FAIL: the $$case DEF passed"; exit 1; \
	  fi; \
	done
	@grep -q 'ACCOUNT FAIL: .*truncated.def: the file ends inside NETS' $(CELL_ACCOUNT_SELFTEST)/truncated.log || \
	 { echo "SELFTEST FAIL: the truncated DEF failed, but not on its end"; cat $(CELL_ACCOUNT_SELFTEST)/truncated.log; exit 1; }
	@grep -q 'ACCOUNT FAIL: .*no_components.def: no COMPONENTS section' $(CELL_ACCOUNT_SELFTEST)/no_components.log || \
	 { echo "SELFTEST FAIL: the DEF without COMPONENTS failed otherwise"; cat $(CELL_ACCOUNT_SELFTEST)/no_components.log; exit 1; }
	@grep -q 'ACCOUNT FAIL: .*garbled.def line [0-9]*: unparsed line' $(CELL_ACCOUNT_SELFTEST)/garbled.log || \
	 { echo "SELFTEST FAIL: the garbled DEF failed, but not on its line"; cat $(CELL_ACCOUNT_SELFTEST)/garbled.log; exit 1; }
	@grep -q 'ACCOUNT FAIL: cannot read .*absent.def' $(CELL_ACCOUNT_SELFTEST)/absent.log || \
	 { echo "SELFTEST FAIL: the missing DEF failed otherwise"; cat $(CELL_ACCOUNT_SELFTEST)/absent.log; exit 1; }
	@cat $(CELL_ACCOUNT_SELFTEST)/*.log
	@echo "selftest: the truncated, sectionless, garbled and missing DEFs fail as they must"

# ----------------------------------------------------------------------
# Path readings by group and of the S-cycle loop
# ----------------------------------------------------------------------

# Setup endpoints of each level sorted by start and end group, and the
# parts and Vt mix of the top's S-cycle loop, at both grades. They read
# sign-off's SS parasitics of the 900 MHz runs, which serve both grades.
GRADE_DIR       = build/grade
GRADE_SPEF_SLICE = $(SIGNOFF_SLICE_900_OUT)/parasitics/SS.spef
GRADE_SPEF_TOP   = $(SIGNOFF_TOP_900_OUT)/parasitics/SS.spef
GRADE_PERIODS   = 1250 1111

.PHONY: grade-paths loop-paths
grade-paths: export VT_FLAVORS = R L SL
grade-paths: | kit
	@mkdir -p $(GRADE_DIR)
	@status=0; for period in $(GRADE_PERIODS); do \
	  for level in irf_slice irf_top; do \
	    spef=$$([ $$level = irf_slice ] && echo $(GRADE_SPEF_SLICE) || echo $(GRADE_SPEF_TOP)); \
	    CLK_PERIOD_PS=$$period GRADE_DB=build/$$level/final.odb GRADE_SPEF=$$spef GRADE_LEVEL=$$level \
	    GRADE_MACRO_LIB=$(SLICE_SLOW_VIEW) GRADE_OUT=$(GRADE_DIR)/$${level}_$$period.rpt \
	    $(PNR) scripts/grade_paths.tcl > $(GRADE_DIR)/$${level}_$$period.log 2>&1 || \
	      { echo "grade paths of $$level at $$period ps failed, see $(GRADE_DIR)/$${level}_$$period.log"; status=1; }; \
	  done; \
	done; exit $$status

loop-paths: | kit
	@mkdir -p $(GRADE_DIR)
	@status=0; for period in $(GRADE_PERIODS); do \
	  CLK_PERIOD_PS=$$period LOOP_DB=build/irf_top/final.odb LOOP_SPEF=$(GRADE_SPEF_TOP) \
	  LOOP_MACRO_LIB=$(SLICE_SLOW_VIEW) LOOP_OUT=$(GRADE_DIR)/loop_$$period.rpt \
	  $(PNR) scripts/loop_paths.tcl > $(GRADE_DIR)/loop_$$period.log 2>&1 || \
	    { echo "loop paths at $$period ps failed, see $(GRADE_DIR)/loop_$$period.log"; status=1; }; \
	done; exit $$status
