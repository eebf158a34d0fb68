# ----------------------------------------------------------------------
# lec.mk: equivalence of the slice's layout netlists and its RTL
# ----------------------------------------------------------------------

# Two proofs use the same rules:
#   lec-slice      the placed slice (6_stitch) against the slice RTL, in CI
#   lec-slice-eco  the routed release 1.1 slice (final) against the slice
#                  RTL of release 1.3, the patched copy
#   lec-slice-recovered, lec-slice-recovered-final
#                  the placed (6_stitch, in CI) and the routed recovered
#                  slice of release 1.4 against the patched slice RTL
LEC_THREADS  = 8
LEC_BUDGET_S = 1800

lec_comma := ,
lec_space := $(subst ,, )

build/lec/%: VT_FLAVORS = R L

# $(1) target, $(2) folder, $(3) RTL files, $(4) database, $(5) synthesis
# folder whose inner stages are the search hints
define lec_slice_rules

# The checker refuses inputs in its own folder, so they go one below.
# Scan outputs are driven only after stitching, so they are taken off the
# reference here and off the netlist copy by the netlist script.
$(2)/inputs/reference.v: $(3) tools/lec.mk | kit
	@mkdir -p $$(@D)
	$$(SYNTH) ref --top irf_slice $$(addprefix --lib ,$$(LIB_SS)) --remove-port scan_out \
	  --findings $$(@D)/findings.txt -o $$@ $(3) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; rm -f $$@; exit 1; }

$(2)/inputs/netlist.v: $(4) scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_FILE=$$@ NETLIST_DROP_PORTS='scan_out*' \
	  $$(PNR) scripts/write_netlist.tcl > $(2)/netlist.log 2>&1 \
	  || { tail -20 $(2)/netlist.log; rm -f $$@; exit 1; }

# inner stages of synthesis, as search hints
$(2)/inputs/stages: $(5)/1_synth.v
	@mkdir -p $$(@D)
	rm -rf $$@
	cp -r $(5)/1_synth_stages $$@

$(2)/job.yaml: tools/lec/irf_slice.yaml.in tools/lec.mk | kit
	@mkdir -p $$(@D)
	@sed -e 's#@LIBERTY@#$$(subst $$(lec_space),$$(lec_comma) ,$$(strip $$(realpath $$(LIB_SS))))#' \
	    -e 's#@THREADS@#$$(LEC_THREADS)#' -e 's#@BUDGET_S@#$$(LEC_BUDGET_S)#' $$< > $$@

# Only exit 0 is a proof. The checker also refuses a path through a
# symbolic link, so it runs in the physical folder.
.PHONY: $(1)
$(1): $(addprefix $(2)/,inputs/reference.v inputs/netlist.v inputs/stages job.yaml)
	rm -f $(2)/report.json $(2)/eqcheck.log
	( cd -P $(2) && $$(LEC) --config job.yaml > run.log 2>&1 ); \
	  status=$$$$?; grep -h 'Verdict:' $(2)/run.log || tail -20 $(2)/run.log; \
	  exit $$$$status
endef

$(eval $(call lec_slice_rules,lec-slice,build/lec/irf_slice,$(SLICE_RTL),build/irf_slice/6_stitch.odb,build/irf_slice))

# The patched copy is made first, and its files are read when the step
# runs.
$(eval $(call lec_slice_rules,lec-slice-eco,build/lec/irf_slice_eco,$$(ECO_SLICE_RTL),build/irf_slice/final.odb,build/irf_slice_eco))
build/lec/irf_slice_eco/inputs/reference.v: build/eco/src/patched

# The recovered slice is the 1.1 netlist in a second layout.
$(eval $(call lec_slice_rules,lec-slice-recovered,build/lec/irf_slice_recovered,$$(ECO_SLICE_RTL),build/irf_slice_recovered/6_stitch.odb,build/irf_slice_eco))
$(eval $(call lec_slice_rules,lec-slice-recovered-final,build/lec/irf_slice_recovered_final,$$(ECO_SLICE_RTL),build/irf_slice_recovered/final.odb,build/irf_slice_eco))
build/lec/irf_slice_recovered/inputs/reference.v build/lec/irf_slice_recovered_final/inputs/reference.v: build/eco/src/patched
