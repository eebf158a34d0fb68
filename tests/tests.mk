# ----------------------------------------------------------------------
# tests.mk: project tests and own checks
# ----------------------------------------------------------------------

include tools/lec.mk

SIGNOFF = signoff

# Steps of make test. They run in three lanes side by side (see "All
# steps" below), and every step runs, so that one failure does not hide
# another.
TEST_STEPS = signoff-lock signoff-slice signoff-top signoff-slice-900 signoff-top-900 eco-src-selftest \
             signoff-top-eco signoff-top-eco-900 signoff-slice-eco signoff-slice-eco-900 eco-one-writer \
             signoff-slice-recovered signoff-slice-recovered-900 signoff-top-recovered signoff-top-recovered-900 \
             signoff-top-axi signoff-top-axi-900 axi-ready test-entries ci-flow lec-slice-recovered early-slice \
             early-top early-slice-900 early-top-900 floorplan-slice floorplan-selftest

.PHONY: test $(TEST_STEPS)

# Cores of each sign-off step, pinned so that runs repeat and the lanes
# together stay within 15 cores (All steps, below). Steps that are not
# given here take CI_JOBS.
CI_JOBS = 3
ci_jobs = $(or $(CI_JOBS_$(1)),$(CI_JOBS))
CI_JOBS_signoff-top     = 4
CI_JOBS_early-slice     = 2
CI_JOBS_early-slice-900 = 2
CI_JOBS_early-top       = 2
CI_JOBS_early-top-900   = 2

# ----------------------------------------------------------------------
# Sign-off groups without layout
# ----------------------------------------------------------------------

# An --only or --early run ends at best in SIGNOFF PARTIAL with exit 0,
# and that is taken as a pass. Any other verdict fails.
signoff_partial = $(SIGNOFF) run $(1) 2>&1 | tee $(2) && \
  { tail -1 $(2) | grep -q '^SIGNOFF PARTIAL' || { echo "no SIGNOFF PARTIAL verdict in $(2)"; exit 1; }; }

# Coverage is judged in CI from the RTL freeze on.
SIGNOFF_GROUPS = lock,design,bench,coverage,mutants

signoff-lock:
	$(SIGNOFF) lock

signoff-slice:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS) \
	  --out build/signoff/ci-irf_slice,build/signoff/ci-irf_slice.log)

signoff-top:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS) \
	  --out build/signoff/ci-irf_top,build/signoff/ci-irf_top.log)

# The 900 MHz grade shares the RTL, bench and mutants of the 800 MHz
# runs above, so only its lock and design groups run here.
SIGNOFF_GROUPS_900 = lock,design

signoff-slice-900:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_900.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_slice_900,build/signoff/ci-irf_slice_900.log)

signoff-top-900:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_900.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_top_900,build/signoff/ci-irf_top_900.log)

# ----------------------------------------------------------------------
# Releases 1.2 and 1.3 without layout
# ----------------------------------------------------------------------

# The ECO's RTL, model and bench are the patched copy. Its 900 MHz
# grade shares them, as the 1.1 grades do.
SIGNOFF_GROUPS_ECO = lock,design,bench

signoff-top-eco: eco-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_eco.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_ECO) \
	  --out build/signoff/ci-irf_top_eco,build/signoff/ci-irf_top_eco.log)

signoff-top-eco-900: eco-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_eco_900.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_top_eco_900,build/signoff/ci-irf_top_eco_900.log)

# The slice with the checks of release 1.3, on the same patched copy
signoff-slice-eco: eco-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_eco.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_ECO) \
	  --out build/signoff/ci-irf_slice_eco,build/signoff/ci-irf_slice_eco.log)

signoff-slice-eco-900: eco-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_eco_900.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_slice_eco_900,build/signoff/ci-irf_slice_eco_900.log)

# ----------------------------------------------------------------------
# Releases 1.4 and 1.5 without layout
# ----------------------------------------------------------------------

# The top of release 1.4 reads the patched copy of release 1.3, whose
# runs above take its bench, and the recovered slice reads the second
# copy, whose bench runs with the top after the AXI ready ECO below. Only
# their lock and design groups run here.
signoff-slice-recovered signoff-slice-recovered-900 signoff-top-recovered signoff-top-recovered-900: eco-src axi-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/$(subst -,_,$(subst signoff-,irf_,$@)).toml -j $(call ci_jobs,$@) \
	  --only $(SIGNOFF_GROUPS_900) --out build/signoff/ci-$@,build/signoff/ci-$@.log)

# The top after the AXI ready ECO, on the second patched copy: its bench
# at 800 MHz, and the lock and design of both grades
signoff-top-axi: axi-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_axi.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_ECO) \
	  --out build/signoff/ci-irf_top_axi,build/signoff/ci-irf_top_axi.log)

signoff-top-axi-900: axi-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_axi_900.toml -j $(call ci_jobs,$@) --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_top_axi_900,build/signoff/ci-irf_top_axi_900.log)

# ----------------------------------------------------------------------
# Bench at each entry count
# ----------------------------------------------------------------------

TEST_ENTRIES = 48 64 80

# Every count is run, on the 1.1 sources and on the second patched copy,
# whose workload is the power virus, so that one failure does not hide
# another.
test-entries: axi-src
	@status=0; for entries in $(TEST_ENTRIES); do \
	  $(PYTHON) scripts/run_bench.py $$entries build/bench/entries$$entries || status=1; \
	  $(PYTHON) scripts/run_bench.py $$entries build/bench/axi_entries$$entries eco/axi_design.json || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------
# Slice flow through scan stitching
# ----------------------------------------------------------------------

# The released slice is the recovered one of release 1.4, placed from
# the 1.1 slice's floorplan and grid. Global placement fails on an
# unconstrained endpoint, a constraint that matches nothing, a macro off
# the core or an unconnected supply pin.
CI_SLICE = build/irf_slice_recovered/6_stitch

ci-flow: $(CI_SLICE).odb

early-slice: $(CI_SLICE).odb
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_recovered.toml -j $(call ci_jobs,$@) --early $(CI_SLICE).def \
	  --out build/signoff/ci-irf_slice.early,build/signoff/ci-irf_slice.early.log)

early-slice-900: $(CI_SLICE).odb
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_recovered_900.toml -j $(call ci_jobs,$@) --early $(CI_SLICE).def \
	  --out build/signoff/ci-irf_slice_900.early,build/signoff/ci-irf_slice_900.early.log)

# The top is only synthesized here, with the slice as a black box.
early-top: build/irf_top/1_synth.v
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top.toml -j $(call ci_jobs,$@) --early build/irf_top/1_synth.v \
	  --out build/signoff/ci-irf_top.early,build/signoff/ci-irf_top.early.log)

early-top-900: build/irf_top/1_synth.v
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_900.toml -j $(call ci_jobs,$@) --early build/irf_top/1_synth.v \
	  --out build/signoff/ci-irf_top_900.early,build/signoff/ci-irf_top_900.early.log)

floorplan-slice: $(CI_SLICE).odb
	FLOORPLAN_DB=$< FLOORPLAN_LEVEL=irf_slice FLOORPLAN_FLOW=flow/irf_slice/2_floorplan.tcl \
	  $(PNR) scripts/check_floorplan.tcl

floorplan-selftest: $(CI_SLICE).odb
	scripts/check_floorplan_selftest.sh "$(PNR)" $<

# ----------------------------------------------------------------------
# All steps
# ----------------------------------------------------------------------

# Three lanes run side by side, each step of a lane after the one before:
#   sign-off of the top's RTL (its mutants take longest), at 4 cores;
#   the other steps without layout, at 3 cores each;
#   the slice flow to stitched placement and the top's synthesis, at up
#   to 8 threads, then the steps on those results, the four early runs
#   together at 2 cores each.
# So the lanes hold 15 cores at most. The steps of the third lane that
# follow the builds are given -o, so that no two makes stamp the same
# build step at once; if a build fails, the rest of its lane is not run.
# Each step's log is build/ci/STEP.log, and a failing step's log ends the
# output.
CI_LOGS = build/ci
CI_BUILT = -o build/irf_slice/1_synth.v -o $(CI_SLICE).odb -o build/irf_top/1_synth.v
CI_LANE_TOP   = signoff-top
CI_LANE_RTL   = signoff-lock signoff-slice signoff-slice-900 signoff-top-900 eco-src-selftest signoff-top-eco \
                signoff-top-eco-900 signoff-slice-eco signoff-slice-eco-900 eco-one-writer signoff-slice-recovered \
                signoff-slice-recovered-900 signoff-top-recovered signoff-top-recovered-900 signoff-top-axi \
                signoff-top-axi-900 axi-ready test-entries
CI_LANE_FLOW  = ci-flow ci-top-synth lec-slice-recovered floorplan-slice floorplan-selftest \
                early-slice+early-slice-900+early-top+early-top-900

.PHONY: ci-top-synth
ci-top-synth: build/irf_top/1_synth.v

test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); begin=$$(date +%s); \
	run() { local step=$$1 start=$$(date +%s) options=""; \
	  case $$step in ci-flow|ci-top-synth) ;; lec-slice*|floorplan-*|early-*) options="$(CI_BUILT)" ;; esac; \
	  if $(MAKE) --no-print-directory $$options $$step > $(CI_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  printf '%-22s %-5s %6d s\n' $$step $$result $$(($$(date +%s) - start)) > $(CI_LOGS)/$$step.result; \
	  echo "--- $$step: $$result"; [ $$result = pass ]; }; \
	lane() { local built=1 item step pid pids; for item in "$$@"; do \
	    if [ $$built = 0 ]; then \
	      for step in $${item//+/ }; do printf '%-22s %-5s\n' $$step "not run" > $(CI_LOGS)/$$step.result; done; continue; fi; \
	    pids=""; for step in $${item//+/ }; do run $$step & pids="$$pids $$!"; done; \
	    for pid in $$pids; do wait $$pid || case $$item in ci-flow|ci-top-synth) built=0 ;; esac; done; \
	  done; }; \
	lane $(CI_LANE_TOP) & top=$$!; lane $(CI_LANE_RTL) & rtl=$$!; lane $(CI_LANE_FLOW) & flow=$$!; \
	wait $$top $$rtl $$flow; \
	echo; echo "=== summary"; passed=0; failed=0; \
	for step in $(TEST_STEPS) ci-top-synth; do \
	  if [ -f $(CI_LOGS)/$$step.result ]; then cat $(CI_LOGS)/$$step.result; else printf '%-22s %-5s\n' $$step "no result"; fi; \
	  if grep -q ' pass ' $(CI_LOGS)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	printf '%-22s %-5s %6d s\n' total "" $$(($$(date +%s) - begin)); \
	echo "$$passed passed, $$failed failed"; \
	for step in $(TEST_STEPS) ci-top-synth; do \
	  grep -q ' pass ' $(CI_LOGS)/$$step.result 2>/dev/null || { echo "=== log of $$step"; tail -40 $(CI_LOGS)/$$step.log 2>/dev/null; }; \
	done; \
	[ $$failed -eq 0 ]
