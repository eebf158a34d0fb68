# ----------------------------------------------------------------------
# Makefile: synthesis and layout stages of both levels
# ----------------------------------------------------------------------

SHELL       = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

NUM_THREADS ?= 4
export NUM_THREADS

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

PACKAGE   = rtl/irf_pkg.sv
SLICE_RTL = $(PACKAGE) rtl/irf_clock_gate.sv $(sort $(wildcard rtl/irf_slice*.sv))
TOP_RTL   = $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))

SLICE_VIEWS     = build/irf_slice/views
SLICE_SLOW_VIEW = $(SLICE_VIEWS)/irf_slice_SS.lib

# Vt flavours of each level. SLVT is for the top's stall loop only.
build/irf_slice%: VT_FLAVORS = R L
build/irf_top%:   VT_FLAVORS = R L SL

# Speed grade of the layout. Both levels are closed at 900 MHz, so that
# one layout of each serves both grades, and signed off at 800 MHz and at
# 900 MHz. The constraints read the period from CLK_PERIOD_PS, which is
# set on each synthesis and layout command only: sign-off's 800 MHz runs
# must not inherit it.
FLOW_PERIOD_PS = 1111
GRADE_ENV      = CLK_PERIOD_PS=$(FLOW_PERIOD_PS)

# A trial entry count (ENTRIES=48) builds beside the main results.
ENTRIES ?=
TRIAL    = $(if $(ENTRIES),-entries$(ENTRIES))

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# A stamp holds the hash of a step's input files and settings, and is
# rewritten only when that hash changes. A step then runs again for new
# content, never for a new date alone.
stamp = { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(1) level, $(2) sources, $(3) black boxes, $(4) their Liberty views,
# $(5) build folder where it is not the level's
define synthesis
build/$(or $(5),$(1))$(TRIAL)/1_synth.hash: FORCE | kit
	@mkdir -p $$(@D)
	@$$(call stamp,$(2) tools/synth.tcl constraints/$(1)_func.sdc $$(LIB_SS) $$(wildcard $(4)),$$(SYNTH) $(ENTRIES) $$(GRADE_ENV))

build/$(or $(5),$(1))$(TRIAL)/1_synth.v: build/$(or $(5),$(1))$(TRIAL)/1_synth.hash
	@mkdir -p $$(@D)/logs
	$$(GRADE_ENV) DESIGN=$(1) RESULTS_DIR=$$(@D) RTL_FILES="$(2)" SDC_FILE=constraints/$(1)_func.sdc \
	BLACKBOXES="$(3)" MACRO_LIB_FILES="$(4)" IRF_ENTRIES="$(ENTRIES)" \
	$$(SYNTH) tools/synth.tcl 2>&1 | tee $$(@D)/logs/1_synth.log
endef

$(eval $(call synthesis,irf_slice,$(SLICE_RTL),,))
# A trial entry count changes the slice's ports, so a trial of the top
# keeps the slice a black box even where a view exists.
$(eval $(call synthesis,irf_top,$(TOP_RTL),irf_slice,$(if $(ENTRIES),,$(SLICE_SLOW_VIEW))))

.PHONY: synth synth-slice synth-top
synth-slice: build/irf_slice$(TRIAL)/1_synth.v
synth-top:   build/irf_top$(TRIAL)/1_synth.v
synth:       synth-slice synth-top

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage is flow/LEVEL/STAGE.tcl. It reads the result of the stage
# before it and writes build/LEVEL/STAGE.odb and .def.
STAGES = 1_synth.v:2_floorplan 2_floorplan.odb:3_scan 3_scan.odb:4_pdn \
         4_pdn.odb:5_gplace 5_gplace.odb:6_stitch 6_stitch.odb:7_dplace \
         7_dplace.odb:8_cts 8_cts.odb:9_groute 9_groute.odb:10_droute \
         10_droute.odb:11_finish

# The top has one more: hold fixes on its routed database.
TOP_STAGES = $(STAGES) 11_finish.odb:12_eco

# $(1) level, $(2) result of the stage before, $(3) stage
define layout_stage
build/$(1)/$(3).hash: build/$(1)/$(2) FORCE | kit
	@$$(call stamp,flow/$(1)/$(3).tcl $$(wildcard flow/common/*.tcl) $$(wildcard constraints/$(1)_*.sdc) \
	  build/$(1)/$(2) $$(wildcard build/$(1)/1_synth.sdc) $$(if $$(filter irf_top,$(1)),$$(wildcard $(SLICE_VIEWS)/*)) \
	  $$(if $$(filter 12_eco,$(3)),scripts/flat_timing.tcl) $$(if $$(filter irf_top/4_pdn,$(1)/$(3)),flow/irf_top/bumps.tcl \
	  flow/irf_top/bumps.toml),$$(PNR) $$(NUM_THREADS) $$(GRADE_ENV))

build/$(1)/$(3).odb: build/$(1)/$(3).hash
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(GRADE_ENV) LEVEL=$(1) $$(PNR) flow/$(1)/$(3).tcl 2>&1 | tee build/$(1)/logs/$(3).log
endef

$(foreach level,irf_slice irf_top, \
  $(foreach step,$(if $(filter irf_top,$(level)),$(TOP_STAGES),$(STAGES)), \
    $(eval $(call layout_stage,$(level),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))))

# short names: floorplan-slice, gplace-top and so on
stage_names = $(foreach step,$(STAGES),$(word 2,$(subst :, ,$(step))))
$(foreach stage,$(stage_names), \
  $(eval .PHONY: $(word 2,$(subst _, ,$(stage)))-slice $(word 2,$(subst _, ,$(stage)))-top) \
  $(eval $(word 2,$(subst _, ,$(stage)))-slice: build/irf_slice/$(stage).odb) \
  $(eval $(word 2,$(subst _, ,$(stage)))-top: build/irf_top/$(stage).odb))
.PHONY: eco-top
eco-top: build/irf_top/12_eco.odb

# ----------------------------------------------------------------------
# Slice back end
# ----------------------------------------------------------------------

PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWER  = openroad -no_init -no_splash -exit

# The slice's stages from the clock tree on run at 8 threads, whatever
# the caller sets, so that another thread count does not redo them.
# Private keeps the setting off the placement stages that they depend on.
SLICE_BACK_END = $(foreach stage,8_cts 9_groute 10_droute 11_finish,build/irf_slice/$(stage).hash \
                   build/irf_slice/$(stage).odb) build/irf_slice/12_views.hash $(SLICE_SLOW_VIEW)
$(SLICE_BACK_END): private NUM_THREADS = 8

# The top is synthesized and floorplanned against the LEF and Liberty
# views of the routed slice, written by 12_views from final.odb.
build/irf_slice/12_views.hash: build/irf_slice/11_finish.odb FORCE | kit
	@$(call stamp,flow/irf_slice/12_views.tcl $(wildcard flow/common/*.tcl) constraints/irf_slice_func.sdc \
	  build/irf_slice/final.odb,$(PNR) $(NUM_THREADS) $(GRADE_ENV))

$(SLICE_SLOW_VIEW): build/irf_slice/12_views.hash
	@mkdir -p build/irf_slice/logs
	$(GRADE_ENV) LEVEL=irf_slice $(PNR) flow/irf_slice/12_views.tcl 2>&1 | tee build/irf_slice/logs/12_views.log

build/irf_top/2_floorplan.hash: $(SLICE_SLOW_VIEW)

# GDS: the routed DEF with the kit's cell layouts
build/irf_slice/final_gds.hash: build/irf_slice/11_finish.odb FORCE
	@$(call stamp,scripts/merge_gds.py build/irf_slice/final.def $(TECH_LEF) $(SC_LEF) $(GDS_FILES),$(PYTHON))

build/irf_slice/final.gds: build/irf_slice/final_gds.hash
	@mkdir -p build/irf_slice/logs
	$(PYTHON) scripts/merge_gds.py --def build/irf_slice/final.def --top irf_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) --gds $(GDS_FILES) \
	  --out $@ 2>&1 | tee build/irf_slice/logs/final_gds.log

# picture of the routed slice
build/irf_slice/reports/final.png: build/irf_slice/final_gds.hash scripts/layout_picture.tcl
	@mkdir -p $(@D) build/irf_slice/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/irf_slice/final.def PICTURE_FILE=$@ \
	$(VIEWER) scripts/layout_picture.tcl > build/irf_slice/logs/final_png.log 2>&1

.PHONY: views-slice gds-slice slice top
views-slice: $(SLICE_SLOW_VIEW)
gds-slice:   build/irf_slice/final.gds build/irf_slice/reports/final.png
slice:       views-slice gds-slice
top:         gds-top

# ----------------------------------------------------------------------
# Top back end
# ----------------------------------------------------------------------

# The top's stages from the clock tree on run at 8 threads, as the
# slice's do, without redoing its placement stages.
TOP_BACK_END = $(foreach stage,8_cts 9_groute 10_droute 11_finish 12_eco,build/irf_top/$(stage).hash \
                 build/irf_top/$(stage).odb)
$(TOP_BACK_END): private NUM_THREADS = 8

# GDS: the routed top after its ECO, with the kit's cells and the routed
# slice. The slice's GDS is hashed, not made, so that the top never
# rebuilds it.
TOP_LEF = $(TECH_LEF) $(SC_LEF) $(SLICE_VIEWS)/irf_slice.lef
TOP_GDS = $(GDS_FILES) build/irf_slice/final.gds

build/irf_top/final_gds.hash: build/irf_top/12_eco.odb FORCE
	@$(call stamp,scripts/merge_gds.py build/irf_top/final.def $(TOP_LEF) $(TOP_GDS),$(PYTHON))

build/irf_top/final.gds: build/irf_top/final_gds.hash
	@mkdir -p build/irf_top/logs
	$(PYTHON) scripts/merge_gds.py --def build/irf_top/final.def --top irf_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TOP_LEF) --gds $(TOP_GDS) \
	  --out $@ 2>&1 | tee build/irf_top/logs/final_gds.log

# picture of the routed top, at 0.6 um a pixel
build/irf_top/reports/final.png: build/irf_top/final_gds.hash scripts/layout_picture.tcl
	@mkdir -p $(@D) build/irf_top/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/irf_top/final.def PICTURE_FILE=$@ \
	PICTURE_RESOLUTION=0.6 SC_LEF="$(SC_LEF) $(SLICE_VIEWS)/irf_slice.lef" \
	$(VIEWER) scripts/layout_picture.tcl > build/irf_top/logs/final_png.log 2>&1

.PHONY: gds-top
gds-top: build/irf_top/final.gds build/irf_top/reports/final.png

# ----------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------

.PHONY: clean clean-slice clean-top
clean-slice:
	rm -rf build/irf_slice build/irf_slice-entries*
clean-top:
	rm -rf build/irf_top build/irf_top-entries*
clean: clean-slice clean-top

# ----------------------------------------------------------------------
# Tests and checks
# ----------------------------------------------------------------------

include tests/tests.mk
include tests/sim.mk
include tests/axi_ready.mk
include flow/eco.mk
include flow/recovered.mk
include flow/axi.mk
include flow/handoff.mk
