# ----------------------------------------------------------------------
# tools.mk: tool commands and ASAP7 kit file lists
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------

SYNTH = gatesyn
PNR   = laypnr -no_init -no_splash -exit
SIM   = poppy sim
LEC   = eqcheck

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_NLDM      = $(PLATFORM_DIR)/lib/NLDM
KIT_DIR       = build/kit

TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# Liberty groups of each flavour, with the release date of each file
LIB_GROUPS = AO:211120 INVBUF:220122 OA:211120 SIMPLE:211120 SEQ:220123

# run-time Liberty of one corner and Vt tag: $(call kit_libs,SS,R)
kit_libs = $(foreach group,$(LIB_GROUPS),$(KIT_DIR)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(2)VT_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib)

SS_RVT_LIB_FILES  = $(call kit_libs,SS,R)
SS_LVT_LIB_FILES  = $(call kit_libs,SS,L)
SS_SLVT_LIB_FILES = $(call kit_libs,SS,SL)
FF_RVT_LIB_FILES  = $(call kit_libs,FF,R)
FF_LVT_LIB_FILES  = $(call kit_libs,FF,L)
FF_SLVT_LIB_FILES = $(call kit_libs,FF,SL)
TT_RVT_LIB_FILES  = $(call kit_libs,TT,R)
TT_LVT_LIB_FILES  = $(call kit_libs,TT,L)
TT_SLVT_LIB_FILES = $(call kit_libs,TT,SL)

# LEF and GDS cover every flavour, since any level may hold any of them.
KIT_VT_TAGS = R L SL
SC_LEF      = $(foreach vt,$(KIT_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_FILES   = $(foreach vt,$(KIT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Corner lists hold the Vt tags of VT_FLAVORS, which each level sets for
# its own targets.
VT_FLAVORS   ?= R L
LIB_SS        = $(foreach vt,$(VT_FLAVORS),$(call kit_libs,SS,$(vt)))
LIB_FF        = $(foreach vt,$(VT_FLAVORS),$(call kit_libs,FF,$(vt)))
LIB_TT        = $(foreach vt,$(VT_FLAVORS),$(call kit_libs,TT,$(vt)))
KIT_LIB_FILES = $(foreach corner,SS FF TT,$(foreach vt,$(KIT_VT_TAGS),$(call kit_libs,$(corner),$(vt))))

export PLATFORM_DIR TECH_LEF SC_LEF GDS_FILES RCX_RULES SET_RC_TCL
export VT_FLAVORS LIB_SS LIB_FF LIB_TT
export SS_RVT_LIB_FILES SS_LVT_LIB_FILES SS_SLVT_LIB_FILES
export FF_RVT_LIB_FILES FF_LVT_LIB_FILES FF_SLVT_LIB_FILES
export TT_RVT_LIB_FILES TT_LVT_LIB_FILES TT_SLVT_LIB_FILES

# ----------------------------------------------------------------------
# Run-time copies of the Liberty files
# ----------------------------------------------------------------------

$(KIT_DIR)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part
	mv $@.part $@

$(KIT_DIR)/%.lib: $(KIT_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: kit
kit: $(KIT_LIB_FILES)
