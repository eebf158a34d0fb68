# ----------------------------------------------------------------------
# eco.mk: release 1.2 ECO on the routed 1.1 top, and the checks of 1.3
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# The 1.1 RTL, model and testbench stay as released. Their ECO copies
# are patched under build/. A patch must apply exactly, without fuzz,
# and a missing patch fails the step.
ECO_SRC     = build/eco/src
ECO_SOURCES = rtl model tb
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/checks.patch

$(ECO_SRC).hash: FORCE
	@mkdir -p $(@D)
	@for patch in $(ECO_PATCHES); do \
	  [ -f $$patch ] || { echo "ECO FAIL: $$patch is missing"; exit 1; }; \
	done
	@$(call stamp,$$(find $(ECO_SOURCES) -type f | LC_ALL=C sort) $(ECO_PATCHES),patch -p1 --fuzz=0)

# -f takes every patch as forward, so that one already applied fails
# instead of being reversed.
$(ECO_SRC)/patched: $(ECO_SRC).hash
	rm -rf $(ECO_SRC).part && mkdir -p $(ECO_SRC).part
	cp -r $(ECO_SOURCES) $(ECO_SRC).part/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -d $(ECO_SRC).part -p1 --fuzz=0 < $$patch"; \
	  patch -d $(ECO_SRC).part -p1 --fuzz=0 -f --no-backup-if-mismatch < $$patch || \
	    { echo "ECO FAIL: $$patch does not apply"; exit 1; }; \
	done
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).part $(ECO_SRC)
	touch $@

.PHONY: eco-src eco-src-selftest
eco-src: $(ECO_SRC)/patched

# Three bad patch sets, each of which must fail the copy: a patch file
# that is missing, the RTL patch given twice, and the RTL patch with one
# context line changed, which a patch with fuzz would still take.
ECO_SELFTEST = build/eco_selftest

eco_src_case = $(MAKE) --no-print-directory ECO_SRC=$(ECO_SELFTEST)/$(1)/src ECO_PATCHES="$(2)" \
  $(ECO_SELFTEST)/$(1)/src/patched > $(ECO_SELFTEST)/$(1).log 2>&1

eco-src-selftest:
	@rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)
	@awk '/^@@/ {hunk = 1} hunk && !done && /^ / {$$0 = $$0 " changed"; done = 1} {print}' eco/rtl.patch \
	  > $(ECO_SELFTEST)/context.patch
	@! cmp -s eco/rtl.patch $(ECO_SELFTEST)/context.patch || { echo "SELFTEST FAIL: no context line was changed"; exit 1; }
	@status=0; \
	for case in "missing:eco/rtl.patch $(ECO_SELFTEST)/none.patch:is missing" \
	            "twice:eco/rtl.patch eco/rtl.patch:eco/rtl.patch does not apply" \
	            "context:$(ECO_SELFTEST)/context.patch:context.patch does not apply"; do \
	  name=$${case%%:*}; rest=$${case#*:}; patches=$${rest%%:*}; \
	  if $(call eco_src_case,$$name,$$patches); then \
	    echo "SELFTEST FAIL: the $$name case made a patched copy"; status=1; \
	  elif grep -q "ECO FAIL: .*$${rest#*:}" $(ECO_SELFTEST)/$$name.log; then \
	    grep -h 'ECO FAIL' $(ECO_SELFTEST)/$$name.log; \
	  else \
	    echo "SELFTEST FAIL: the $$name case failed, but not as it must"; tail -5 $(ECO_SELFTEST)/$$name.log; status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "selftest: the missing, repeated and changed patches fail as they must"

# ----------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------

# The top's synthesis, on the patched RTL. The file list is taken when
# the step runs, after the patches, which may add a file.
ECO_TOP     = build/irf_top_eco
ECO_TOP_RTL = $(ECO_SRC)/$(PACKAGE) $(sort $(filter-out $(ECO_SRC)/$(PACKAGE),$(wildcard $(ECO_SRC)/rtl/*.sv)))

$(eval $(call synthesis,irf_top,$$(ECO_TOP_RTL),irf_slice,$(SLICE_SLOW_VIEW),irf_top_eco))
$(ECO_TOP)/1_synth.hash: $(ECO_SRC)/patched $(SLICE_SLOW_VIEW)

.PHONY: synth-eco
synth-eco: $(ECO_TOP)/1_synth.v

# ----------------------------------------------------------------------
# Synthesis of the patched slice
# ----------------------------------------------------------------------

# Release 1.3 changes only the slice's checks, which synthesis does not
# read, so the patched slice must synthesize to the 1.1 slice netlist.
# The slice keeps its 1.1 layout: nothing is placed from this netlist.
ECO_SLICE     = build/irf_slice_eco
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

$(eval $(call synthesis,irf_slice,$$(ECO_SLICE_RTL),,,irf_slice_eco))
$(ECO_SLICE)/1_synth.hash: $(ECO_SRC)/patched

.PHONY: synth-slice-eco eco-slice-netlist
synth-slice-eco: $(ECO_SLICE)/1_synth.v

# The two netlists must match byte for byte.
eco-slice-netlist: $(ECO_SLICE)/1_synth.v build/irf_slice/1_synth.v
	@cmp $^ || { echo "ECO FAIL: the patched slice does not synthesize to the 1.1 slice netlist"; exit 1; }
	@echo "eco: the patched slice synthesizes to the 1.1 slice netlist ($$(grep -c ' u_\| _[0-9]*_ ' $< ) instance lines, identical)"

# Start of the slice's frozen table: the routed 1.1 slice without its
# signal wires, which the table does not keep. Sign-off refuses a start
# that is the final layout itself, and release 1.3 signs off that very
# layout.
$(ECO_SLICE)/frozen_start.hash: build/irf_slice/11_finish.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,scripts/def_unrouted.py build/irf_slice/final.def,$(PYTHON))

$(ECO_SLICE)/frozen_start.def: $(ECO_SLICE)/frozen_start.hash
	$(PYTHON) scripts/def_unrouted.py build/irf_slice/final.def $@

.PHONY: eco-slice
eco-slice: $(ECO_SLICE)/1_synth.v $(ECO_SLICE)/frozen_start.def

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# The patch is placed and routed into the routed 1.1 top, and writes
# 11_patch.odb with its reports and the new scan chain report.
ECO_STAGE = $(ECO_TOP)/11_patch

$(ECO_STAGE).hash $(ECO_STAGE).odb: private NUM_THREADS = 8

$(ECO_STAGE).hash: build/irf_top/12_eco.odb $(ECO_TOP)/1_synth.v FORCE | kit
	@$(call stamp,flow/irf_top_eco/11_patch.tcl scripts/eco_patch.py $(wildcard flow/common/*.tcl) \
	  $(wildcard constraints/irf_top_*.sdc) build/irf_top/final.odb build/irf_top/1_synth.v $(ECO_TOP)/1_synth.v \
	  $(wildcard $(SLICE_VIEWS)/*),$(PNR) $(NUM_THREADS) $(GRADE_ENV))

$(ECO_STAGE).odb: $(ECO_STAGE).hash
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	$(GRADE_ENV) PYTHON=$(PYTHON) $(PNR) flow/irf_top_eco/11_patch.tcl 2>&1 | tee $(ECO_TOP)/logs/11_patch.log

.PHONY: eco-patch eco-frozen eco-patch-selftest
eco-patch: $(ECO_STAGE).odb

# The frozen table of the ECO's sign-off, written again from the stage's
# reports of swept cells and new registers. It is committed, so this is
# run by hand after a change of the ECO.
eco-frozen: $(ECO_STAGE).odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_TOP)/reports/11_patch_swept.txt $(ECO_TOP)/reports/11_patch_cones.txt \
	  signoff/irf_top_eco.frozen.toml

# ----------------------------------------------------------------------
# Run folder of the ECO'd top
# ----------------------------------------------------------------------

# The top's hold step, views and own checks have build/irf_top written
# into them. They run unchanged in a folder whose files link to the
# project's, with the patched sources, and whose build/irf_top is the
# ECO'd top. Its slice runs are those with the checks of release 1.3. The links are absolute, since build/ may itself be a link.
ECO_TREE = build/eco/tree

eco_tree_links = $(foreach name,$(filter-out build $(ECO_SOURCES),$(wildcard *)),$(name):$(name)) \
  $(foreach name,$(ECO_SOURCES),$(name):$(ECO_SRC)/$(name)) \
  build/kit:$(KIT_DIR) build/irf_slice:build/irf_slice build/irf_top:$(ECO_TOP) \
  build/signoff/irf_slice:$(SIGNOFF_SLICE_ECO_OUT) build/signoff/irf_slice_900:$(SIGNOFF_SLICE_ECO_900_OUT) \
  build/signoff/irf_top:$(SIGNOFF_ECO_OUT) build/signoff/irf_top_900:$(SIGNOFF_ECO_900_OUT)

# The lines run under make -n as well, so that a dry run can go on into
# the folder.
.PHONY: eco-tree
eco-tree: $(ECO_SRC)/patched
	+@mkdir -p $(addprefix $(ECO_TREE)/build/,signoff sim flat_timing hold_gap ir_maps) $(ECO_TOP)
	+@for pair in $(eco_tree_links); do \
	  ln -sfn $(CURDIR)/$${pair#*:} $(ECO_TREE)/$${pair%%:*} || exit 1; \
	done
	+@ln -sfn 11_patch.odb $(ECO_TOP)/11_finish.odb

# In the folder, every 1.1 stage up to 11_finish and the slice's views
# fail before their stamps if make comes to them, since the top's stamps
# there are the ECO's. The ECO's hold step, the top's 12_eco, takes
# 11_finish.odb, that is 11_patch.odb, as it is (-o).
ifdef ECO_IN_TREE
ECO_BLOCKED = build/irf_slice/12_views.hash $(SLICE_SLOW_VIEW) \
  $(foreach level,irf_slice irf_top,$(foreach stage,1_synth $(stage_names), \
    build/$(level)/$(stage).hash $(if $(filter 1_synth,$(stage)),build/$(level)/1_synth.v,build/$(level)/$(stage).odb)))
$(ECO_BLOCKED): eco-blocked

.PHONY: eco-blocked
eco-blocked:
	@echo "ECO FAIL: a 1.1 stage was asked for in $(CURDIR)"; exit 1
endif

eco_tree_make  = $(MAKE) -C $(ECO_TREE) --no-print-directory ECO_IN_TREE=1
eco_tree_build = $(eco_tree_make) -o build/irf_top/11_finish.odb

# ----------------------------------------------------------------------
# Hold step, GDS, picture and views
# ----------------------------------------------------------------------

# The top's own rules, run in the folder. They redo a step only when its
# content stamp there changes.
$(ECO_TOP)/12_eco.odb: $(ECO_STAGE).odb FORCE | eco-tree
	+$(eco_tree_build) eco-top

.PHONY: eco-hold gds-eco views-eco
eco-hold: $(ECO_TOP)/12_eco.odb

gds-eco: $(ECO_TOP)/12_eco.odb | eco-tree
	+$(eco_tree_build) gds-top

views-eco: $(ECO_TOP)/12_eco.odb | eco-tree
	+$(eco_tree_build) views-top

# ----------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------

# The project's checks, run in the folder on the ECO'd top, the patched
# RTL and synthesis, the slice as released and the ECO's sign-off runs.
# Their results stay in the folder's build/, and each log goes to
# build/eco_checks/.
ECO_CHECK_LOGS = build/eco_checks
ECO_CHECKS     = flat-timing scan-sim-top reset-xcheck floorplan-top-final cell-count hold-gap-top ir-maps

.PHONY: eco-checks $(addprefix eco-,$(ECO_CHECKS))
$(addprefix eco-,$(ECO_CHECKS)): eco-%: | eco-tree
	@mkdir -p $(ECO_CHECK_LOGS)
	+$(eco_tree_make) $* 2>&1 | tee $(ECO_CHECK_LOGS)/$*.log

eco-checks:
	@status=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory eco-$$check || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------
# Self-test of the change list and the frozen table
# ----------------------------------------------------------------------

# A patched netlist that lost a register of the release, and a swept
# cell list with a line that does not parse, must each fail.
ECO_PATCH_SELFTEST = build/eco_patch_selftest

eco-patch-selftest: | kit
	@test -s $(ECO_TOP)/1_synth.v -a -s build/irf_top/1_synth.v || \
	  { echo "SELFTEST FAIL: run make synth-top synth-eco first"; exit 1; }
	@rm -rf $(ECO_PATCH_SELFTEST) && mkdir -p $(ECO_PATCH_SELFTEST)
	sed 's/u_error_log\.err_recorded\$$_DFFE_PP_/u_error_log.err_lost$$_DFFE_PP_/' $(ECO_TOP)/1_synth.v \
	  > $(ECO_PATCH_SELFTEST)/lost.v
	@! cmp -s $(ECO_TOP)/1_synth.v $(ECO_PATCH_SELFTEST)/lost.v || { echo "SELFTEST FAIL: no register was renamed"; exit 1; }
	@if $(PYTHON) scripts/eco_patch.py --base build/irf_top/1_synth.v --patched $(ECO_PATCH_SELFTEST)/lost.v \
	    --lef $(SC_LEF) $(SLICE_VIEWS)/irf_slice.lef --lib $(LIB_SS) --out $(ECO_PATCH_SELFTEST)/lost.txt \
	    > $(ECO_PATCH_SELFTEST)/lost.log 2>&1; then \
	  echo "SELFTEST FAIL: a lost register passed the change list"; exit 1; \
	fi
	@grep -q 'ECO PATCH FAIL: registers of the base missing in the patched netlist: u_error_log.err_recorded' \
	  $(ECO_PATCH_SELFTEST)/lost.log || \
	  { echo "SELFTEST FAIL: the lost register failed, but not as it must"; cat $(ECO_PATCH_SELFTEST)/lost.log; exit 1; }
	@printf '_1_ INVx1_ASAP7_75t_R\nnot a cell line\n' > $(ECO_PATCH_SELFTEST)/swept.txt
	@if $(PYTHON) scripts/eco_frozen.py $(ECO_PATCH_SELFTEST)/swept.txt $(ECO_TOP)/reports/11_patch_cones.txt \
	    $(ECO_PATCH_SELFTEST)/frozen.toml > $(ECO_PATCH_SELFTEST)/swept.log 2>&1; then \
	  echo "SELFTEST FAIL: an unparsed swept line passed"; exit 1; \
	fi
	@grep -q 'ECO FROZEN FAIL: .*swept.txt line 2: unparsed line' $(ECO_PATCH_SELFTEST)/swept.log || \
	  { echo "SELFTEST FAIL: the swept list failed, but not on its line 2"; cat $(ECO_PATCH_SELFTEST)/swept.log; exit 1; }
	@cat $(ECO_PATCH_SELFTEST)/lost.log $(ECO_PATCH_SELFTEST)/swept.log
	@echo "selftest: the lost register and the unparsed swept line fail as they must"

# ----------------------------------------------------------------------
# Bad-input runs of the slice's one-writer check
# ----------------------------------------------------------------------

# The slice's write array alone, in the four-state simulator, from
# tests/cases/one_writer_tb.sv. On the patched copy the check must fire
# on two enabled ports on one entry after a reset (conflict), and must
# not fire on distinct entries (clean), on a conflict before any reset
# (early) or on one after too short a reset (short). The 1.1 check must
# fire on the early conflict, which is what sign-off's random starts met.
ONE_WRITER_RUNS = build/eco_one_writer
ONE_WRITER_TB   = tests/cases/one_writer_tb.sv
one_writer_files = $(1)/rtl/irf_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv $(1)/rtl/irf_clock_gate.sv \
  $(1)/rtl/irf_slice_array.sv $(ONE_WRITER_TB)

# $(1) RTL folder, $(2) case, $(3) log; the exit code is the simulator's
one_writer_run = $(SIM) $(call one_writer_files,$(1)) $(SIM_TOP_OPTION) one_writer_tb +case=$(2) > $(3) 2>&1

.PHONY: eco-one-writer
eco-one-writer: $(ECO_SRC)/patched
	@rm -rf $(ONE_WRITER_RUNS) && mkdir -p $(ONE_WRITER_RUNS)
	@status=0; \
	for run in patched:conflict:fire patched:clean:pass patched:early:pass patched:short:pass 1.1:early:fire; do \
	  source=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; expect=$${rest#*:}; \
	  rtl=$$([ $$source = patched ] && echo $(ECO_SRC) || echo .); log=$(ONE_WRITER_RUNS)/$$source.$$case.log; \
	  if $(call one_writer_run,$$rtl,$$case,$$log); then code=0; else code=$$?; fi; \
	  fired=$$(grep -c 'ProcAssertFail' $$log); \
	  if [ $$expect = fire ]; then \
	    if [ $$code -ne 0 ] && [ "$$fired" -ge 1 ] && \
	       [ "$$(grep -A 1 'ProcAssertFail' $$log | grep -c 'Scope: one_writer_tb.dut.g_entry\[24\].one_writer$$')" -eq "$$fired" ]; then \
	      echo "$$source $$case: the check fired $$fired time(s) on entry 24, as it must:" \
	        "$$(grep -m 1 'Time: ' $$log | sed 's/^ *//')"; \
	    else \
	      echo "ONE WRITER FAIL: $$source $$case: the check did not fire on entry 24 alone (exit $$code)"; tail -5 $$log; status=1; \
	    fi; \
	  else \
	    if [ $$code -eq 0 ] && [ "$$fired" -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	      echo "$$source $$case: passed, with no firing of the check, as it must"; \
	    else \
	      echo "ONE WRITER FAIL: $$source $$case: the run did not pass cleanly (exit $$code)"; tail -5 $$log; status=1; \
	    fi; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco-one-writer: the check fires on a conflict after reset, and only then"
