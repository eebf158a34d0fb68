# ----------------------------------------------------------------------
# lec.mk: equivalence of the placed slice and its RTL
# ----------------------------------------------------------------------

LEC_SLICE_DB   = build/irf_slice/6_stitch.odb
LEC_SLICE_DIR  = build/lec/irf_slice
LEC_THREADS    = 8
LEC_BUDGET_S   = 1800

lec_comma := ,
lec_space := $(subst ,, )

$(LEC_SLICE_DIR)/%: VT_FLAVORS = R L

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The checker refuses inputs in its own folder, so they go one below.
# Scan outputs are driven only after stitching, so they are taken off the
# reference here and off the netlist copy by the netlist script.
$(LEC_SLICE_DIR)/inputs/reference.v: $(SLICE_RTL) tools/lec.mk | kit
	@mkdir -p $(@D)
	$(SYNTH) ref --top irf_slice $(addprefix --lib ,$(LIB_SS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(SLICE_RTL) > $(LEC_SLICE_DIR)/reference.log 2>&1 \
	  || { tail -20 $(LEC_SLICE_DIR)/reference.log; rm -f $@; exit 1; }

$(LEC_SLICE_DIR)/inputs/netlist.v: $(LEC_SLICE_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ NETLIST_DROP_PORTS='scan_out*' \
	  $(PNR) scripts/write_netlist.tcl > $(LEC_SLICE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(LEC_SLICE_DIR)/netlist.log; rm -f $@; exit 1; }

# inner stages of synthesis, as search hints
$(LEC_SLICE_DIR)/inputs/stages: build/irf_slice/1_synth.v
	@mkdir -p $(@D)
	rm -rf $@
	cp -r build/irf_slice/1_synth_stages $@

$(LEC_SLICE_DIR)/job.yaml: tools/lec/irf_slice.yaml.in tools/lec.mk | kit
	@mkdir -p $(@D)
	@sed -e 's#@LIBERTY@#$(subst $(lec_space),$(lec_comma) ,$(strip $(realpath $(LIB_SS))))#' \
	    -e 's#@THREADS@#$(LEC_THREADS)#' -e 's#@BUDGET_S@#$(LEC_BUDGET_S)#' $< > $@

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Only exit 0 is a proof. The checker also refuses a path through a
# symbolic link, so it runs in the physical folder.
.PHONY: lec-slice
lec-slice: $(addprefix $(LEC_SLICE_DIR)/,inputs/reference.v inputs/netlist.v inputs/stages job.yaml)
	rm -f $(LEC_SLICE_DIR)/report.json $(LEC_SLICE_DIR)/eqcheck.log
	( cd -P $(LEC_SLICE_DIR) && $(LEC) --config job.yaml > run.log 2>&1 ); \
	  status=$$?; grep -h 'Verdict:' $(LEC_SLICE_DIR)/run.log || tail -20 $(LEC_SLICE_DIR)/run.log; \
	  exit $$status
