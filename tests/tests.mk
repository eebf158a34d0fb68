# ----------------------------------------------------------------------
# tests.mk: project tests and own checks
# ----------------------------------------------------------------------

include tools/lec.mk

SIGNOFF = signoff

# Steps of make test, in order. The run stops at the first failure.
TEST_STEPS = signoff-lock signoff-slice signoff-top signoff-slice-900 signoff-top-900 eco-src-selftest \
             signoff-top-eco signoff-top-eco-900 test-entries ci-flow lec-slice early-slice early-top \
             early-slice-900 early-top-900 floorplan-slice floorplan-selftest

.PHONY: test $(TEST_STEPS)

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
	$(call signoff_partial,signoff/irf_slice.toml --only $(SIGNOFF_GROUPS) \
	  --out build/signoff/ci-irf_slice,build/signoff/ci-irf_slice.log)

signoff-top:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top.toml --only $(SIGNOFF_GROUPS) \
	  --out build/signoff/ci-irf_top,build/signoff/ci-irf_top.log)

# The 900 MHz grade shares the RTL, bench and mutants of the 800 MHz
# runs above, so only its lock and design groups run here.
SIGNOFF_GROUPS_900 = lock,design

signoff-slice-900:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_900.toml --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_slice_900,build/signoff/ci-irf_slice_900.log)

signoff-top-900:
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_900.toml --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_top_900,build/signoff/ci-irf_top_900.log)

# ----------------------------------------------------------------------
# Release 1.2 ECO without layout
# ----------------------------------------------------------------------

# The ECO's RTL, model and bench are the patched copy. Its 900 MHz
# grade shares them, as the 1.1 grades do.
SIGNOFF_GROUPS_ECO = lock,design,bench

signoff-top-eco: eco-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_eco.toml --only $(SIGNOFF_GROUPS_ECO) \
	  --out build/signoff/ci-irf_top_eco,build/signoff/ci-irf_top_eco.log)

signoff-top-eco-900: eco-src
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_eco_900.toml --only $(SIGNOFF_GROUPS_900) \
	  --out build/signoff/ci-irf_top_eco_900,build/signoff/ci-irf_top_eco_900.log)

# ----------------------------------------------------------------------
# Bench at each entry count
# ----------------------------------------------------------------------

TEST_ENTRIES = 48 64 80

# Every count is run, so that one failure does not hide another.
test-entries:
	@status=0; for entries in $(TEST_ENTRIES); do \
	  $(PYTHON) scripts/run_bench.py $$entries build/bench/entries$$entries || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------
# Slice flow through scan stitching
# ----------------------------------------------------------------------

# Global placement fails on an unconstrained endpoint, a constraint that
# matches nothing, a macro off the core or an unconnected supply pin.
ci-flow: build/irf_slice/6_stitch.odb

early-slice: build/irf_slice/6_stitch.odb
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice.toml --early build/irf_slice/6_stitch.def \
	  --out build/signoff/ci-irf_slice.early,build/signoff/ci-irf_slice.early.log)

early-slice-900: build/irf_slice/6_stitch.odb
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_slice_900.toml --early build/irf_slice/6_stitch.def \
	  --out build/signoff/ci-irf_slice_900.early,build/signoff/ci-irf_slice_900.early.log)

# The top is only synthesized here, with the slice as a black box.
early-top: build/irf_top/1_synth.v
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top.toml --early build/irf_top/1_synth.v \
	  --out build/signoff/ci-irf_top.early,build/signoff/ci-irf_top.early.log)

early-top-900: build/irf_top/1_synth.v
	@mkdir -p build/signoff
	$(call signoff_partial,signoff/irf_top_900.toml --early build/irf_top/1_synth.v \
	  --out build/signoff/ci-irf_top_900.early,build/signoff/ci-irf_top_900.early.log)

floorplan-slice: build/irf_slice/6_stitch.odb
	FLOORPLAN_DB=$< FLOORPLAN_LEVEL=irf_slice FLOORPLAN_FLOW=flow/irf_slice/2_floorplan.tcl \
	  $(PNR) scripts/check_floorplan.tcl

floorplan-selftest: build/irf_slice/6_stitch.odb
	scripts/check_floorplan_selftest.sh "$(PNR)" $<

# ----------------------------------------------------------------------
# All steps
# ----------------------------------------------------------------------

test:
	@passed=0; failed=0; summary=""; begin=$$(date +%s); \
	for step in $(TEST_STEPS); do \
	  if [ $$failed -gt 0 ]; then \
	    summary+=$$(printf '%-20s %-8s' $$step "not run")$$'\n'; continue; \
	  fi; \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  summary+=$$(printf '%-20s %-8s %6d s' $$step $$result $$(($$(date +%s) - start)))$$'\n'; \
	done; \
	echo; echo "=== summary"; printf '%s' "$$summary"; \
	printf '%-20s %-8s %6d s\n' total "" $$(($$(date +%s) - begin)); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
