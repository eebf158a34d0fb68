# ----------------------------------------------------------------------
# axi.mk: AXI ready ECO on the routed top of release 1.4
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

# A second copy, with the AXI patch after those of releases 1.2 and 1.3.
# The first copy stays as it is, since its synthesis is the netlist of
# the routed top that the ECO starts from.
AXI_SRC     = build/axi/src
AXI_PATCHES = $(ECO_PATCHES) eco/axi.patch

ifneq ($(ECO_SRC),$(AXI_SRC))
$(AXI_SRC)/patched: FORCE
	+@$(MAKE) --no-print-directory ECO_SRC=$(AXI_SRC) ECO_PATCHES="$(AXI_PATCHES)" $@
endif

.PHONY: axi-src
axi-src: $(AXI_SRC)/patched

# ----------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------

# The same slice view as the synthesis of release 1.2, so that the two
# netlists differ by the patch alone.
AXI_TOP     = build/irf_top_axi
AXI_TOP_RTL = $(AXI_SRC)/$(PACKAGE) $(sort $(filter-out $(AXI_SRC)/$(PACKAGE),$(wildcard $(AXI_SRC)/rtl/*.sv)))

$(eval $(call synthesis,irf_top,$$(AXI_TOP_RTL),irf_slice,$(SLICE_SLOW_VIEW),irf_top_axi))
$(AXI_TOP)/1_synth.hash: $(AXI_SRC)/patched $(SLICE_SLOW_VIEW)

.PHONY: synth-axi
synth-axi: $(AXI_TOP)/1_synth.v

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# The stage of release 1.2, started from the routed top of release 1.4
# with the recovered slice's views. The change list compares the
# patched synthesis with that of release 1.2, which the start carries.
AXI_STAGE = $(AXI_TOP)/11_patch
AXI_STAGE_ENV = ECO_BASE=$(RECOVERED_TOP) ECO_BUILD=$(AXI_TOP) ECO_VIEWS=$(RECOVERED)/views ECO_PREFIX=axi_ \
  ECO_PATTERNS=1048576 ECO_HOLD_MARGIN=25

$(AXI_STAGE).hash $(AXI_STAGE).odb: private NUM_THREADS = 8

$(AXI_STAGE).hash: $(AXI_TOP)/1_synth.v eco-top-recovered FORCE | kit
	@$(call stamp,flow/irf_top_eco/11_patch.tcl scripts/eco_patch.py $(wildcard flow/common/*.tcl) \
	  $(wildcard constraints/irf_top_*.sdc) $(RECOVERED_TOP)/final.odb $(RECOVERED_TOP)/1_synth.v \
	  $(RECOVERED_TOP)/reports/scan_chains.txt $(AXI_TOP)/1_synth.v $(wildcard $(RECOVERED)/views/*),$(PNR) \
	  $(NUM_THREADS) $(GRADE_ENV) $(AXI_STAGE_ENV))

$(AXI_STAGE).odb: $(AXI_STAGE).hash
	@mkdir -p $(AXI_TOP)/reports $(AXI_TOP)/logs
	$(GRADE_ENV) $(AXI_STAGE_ENV) PYTHON=$(PYTHON) $(PNR) flow/irf_top_eco/11_patch.tcl 2>&1 | tee $(AXI_TOP)/logs/11_patch.log

.PHONY: axi-patch axi-frozen
axi-patch: $(AXI_STAGE).odb

# The frozen table, written again from the stage's reports. It is
# committed, so this is run by hand after a change of the ECO.
axi-frozen: $(AXI_STAGE).odb
	$(PYTHON) scripts/eco_frozen.py $(AXI_TOP)/reports/11_patch_swept.txt $(AXI_TOP)/reports/11_patch_cones.txt \
	  signoff/irf_top_axi.frozen.toml eco/axi_frozen_head.toml

# ----------------------------------------------------------------------
# Run folder of the top after the ECO
# ----------------------------------------------------------------------

# As the folders of releases 1.2 and 1.4: the sources are the second
# copy, build/irf_slice is the recovered slice and build/irf_top the top
# after this ECO, whose 11_finish is the stage's result.
AXI_TREE = build/axi/tree

SIGNOFF_AXI_OUT     = build/signoff/irf_top_axi
SIGNOFF_AXI_900_OUT = build/signoff/irf_top_axi_900

axi_tree_links = $(foreach name,$(filter-out build $(ECO_SOURCES),$(wildcard *)),$(name):$(name)) \
  $(foreach name,$(ECO_SOURCES),$(name):$(AXI_SRC)/$(name)) \
  build/kit:$(KIT_DIR) build/irf_slice:$(RECOVERED) build/irf_top:$(AXI_TOP) \
  build/signoff/irf_slice:$(SIGNOFF_RECOVERED_OUT) build/signoff/irf_slice_900:$(SIGNOFF_RECOVERED_900_OUT) \
  build/signoff/irf_top:$(SIGNOFF_AXI_OUT) build/signoff/irf_top_900:$(SIGNOFF_AXI_900_OUT)

.PHONY: axi-tree
axi-tree: $(AXI_SRC)/patched
	+@mkdir -p $(addprefix $(AXI_TREE)/build/,signoff sim flat_timing hold_gap ir_maps) $(AXI_TOP)/reports
	+@for pair in $(axi_tree_links); do \
	  ln -sfn $(CURDIR)/$${pair#*:} $(AXI_TREE)/$${pair%%:*} || exit 1; \
	done
	+@ln -sfn 11_patch.odb $(AXI_TOP)/11_finish.odb

# In the folder, every 1.1 stage up to 11_finish and the slice's views
# fail before their stamps if make comes to them.
ifdef AXI_IN_TREE
AXI_BLOCKED = build/irf_slice/12_views.hash $(SLICE_SLOW_VIEW) build/irf_slice/final_gds.hash \
  $(foreach level,irf_slice irf_top,$(foreach stage,1_synth $(stage_names), \
    build/$(level)/$(stage).hash $(if $(filter 1_synth,$(stage)),build/$(level)/1_synth.v,build/$(level)/$(stage).odb)))
$(AXI_BLOCKED): axi-blocked

.PHONY: axi-blocked
axi-blocked:
	@echo "AXI ECO FAIL: a 1.1 stage was asked for in $(CURDIR)"; exit 1
endif

axi_tree_make  = $(MAKE) -C $(AXI_TREE) --no-print-directory AXI_IN_TREE=1
axi_tree_build = $(axi_tree_make) -o build/irf_top/11_finish.odb -o build/irf_slice/11_finish.odb \
  -o build/irf_slice/final.gds -o $(SLICE_SLOW_VIEW)

# ----------------------------------------------------------------------
# Hold step, GDS, picture and views
# ----------------------------------------------------------------------

.PHONY: axi-hold gds-axi views-axi
axi-hold: $(AXI_STAGE).odb | axi-tree
	+$(axi_tree_build) eco-top

gds-axi: axi-hold | axi-tree
	+$(axi_tree_build) gds-top

views-axi: axi-hold | axi-tree
	+$(axi_tree_build) views-top

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

# The project's checks of both levels, run in the folder on the top
# after this ECO with eight recovered slices, the second copy of the
# sources and the sign-off runs of this release.
AXI_CHECK_LOGS = build/axi_checks
AXI_CHECKS     = flat-timing scan-sim-slice scan-sim-top reset-xcheck floorplan-slice-final floorplan-top-final \
                 cell-count hold-gap-top ir-maps

.PHONY: axi-checks $(addprefix axi-,$(AXI_CHECKS))
$(addprefix axi-,$(AXI_CHECKS)): axi-%: | axi-tree
	@mkdir -p $(AXI_CHECK_LOGS)
	+$(axi_tree_make) $* 2>&1 | tee $(AXI_CHECK_LOGS)/$*.log; exit $${PIPESTATUS[0]}

axi-checks:
	@status=0; for check in $(AXI_CHECKS); do \
	  $(MAKE) --no-print-directory axi-$$check || status=1; \
	done; exit $$status
