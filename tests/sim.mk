# ----------------------------------------------------------------------
# sim.mk: scan shift and reset simulations with their self-tests
# ----------------------------------------------------------------------

include tools/sim.mk

SIM_BUILD = build/sim
SIM_CELLS = $(SIM_BUILD)/cells/asap7_cells.v
SIM_SLICE = $(SIM_BUILD)/irf_slice.v
SIM_TOP   = $(SIM_BUILD)/irf_top.v

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
               AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
               SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

# The kit has models for RVT alone and repeats its primitives in every
# file. The copy holds each primitive once and every model under each Vt
# tag, which differ only in timing.
$(SIM_CELLS): $(KIT_MODELS)
	@mkdir -p $(@D)
	for vt in $(KIT_VT_TAGS); do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(KIT_MODELS); done | \
	  awk '/^primitive/ {skip = ($$2 in seen); seen[$$2] = 1} !skip {print} /^endprimitive/ {skip = 0}' > $@.part
	mv $@.part $@

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Netlists are written from the routed database, or the placed one until
# that exists. The databases are not prerequisites, so that no layout
# stage is ever started from here.
$(SIM_SLICE): FORCE
	PNR="$(PNR)" $(PYTHON) scripts/scan_shift_sim.py netlist irf_slice $@

$(SIM_TOP): FORCE
	PNR="$(PNR)" $(PYTHON) scripts/scan_shift_sim.py netlist irf_top $@

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-selftest
scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(SIM_SLICE) $(SIM_CELLS)
	$(PYTHON) scripts/scan_shift_sim.py run irf_slice $(SIM_BUILD)/scan_slice $(SIM_CELLS)

scan-sim-top: $(SIM_SLICE) $(SIM_TOP) $(SIM_CELLS)
	$(PYTHON) scripts/scan_shift_sim.py run irf_top $(SIM_BUILD)/scan_top $(SIM_CELLS)

# One SI of chain 2 is cut in a copy of the slice netlist, and two flops
# of chain 1 change places in a copy of the report. Exactly those two
# chains must fail, the first at scan_out and the second in flop order.
SCAN_SELFTEST = $(SIM_BUILD)/scan_selftest

scan-sim-selftest: $(SIM_SLICE) $(SIM_CELLS)
	@mkdir -p $(SCAN_SELFTEST)
	$(PYTHON) tests/cases/scan_break.py $(SIM_SLICE) build/irf_slice/reports/scan_chains.txt \
	  $(SCAN_SELFTEST)/irf_slice.v $(SCAN_SELFTEST)/scan_chains.txt
	@if $(PYTHON) scripts/scan_shift_sim.py run irf_slice $(SCAN_SELFTEST)/run $(SIM_CELLS) \
	     --slice-netlist $(SCAN_SELFTEST)/irf_slice.v --slice-report $(SCAN_SELFTEST)/scan_chains.txt \
	     > $(SCAN_SELFTEST)/run.log; then \
	  echo "SELFTEST FAIL: the broken chains passed the scan shift"; exit 1; \
	fi
	@grep -q '^ *1 .* FAIL$$' $(SCAN_SELFTEST)/run/results.txt && \
	 grep -q '^ *2 .* FAIL$$' $(SCAN_SELFTEST)/run/results.txt && \
	 grep -q '^ *0 .* PASS$$' $(SCAN_SELFTEST)/run/results.txt && \
	 grep -q '^ *3 .* PASS$$' $(SCAN_SELFTEST)/run/results.txt && \
	 grep -q '^chain 1 position .* QN' $(SCAN_SELFTEST)/run/results.txt && \
	 grep -q '^chain 2 scan_out' $(SCAN_SELFTEST)/run/results.txt || \
	 { echo "SELFTEST FAIL: the scan shift failed, but not on chains 1 and 2 alone"; \
	   cat $(SCAN_SELFTEST)/run.log; exit 1; }
	@cat $(SCAN_SELFTEST)/run/results.txt
	@echo "selftest: the cut chain 2 and the reordered chain 1 fail as they must"

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

TOP_SYNTH = build/irf_top/1_synth.v

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-routed reset-xcheck-selftest
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-routed

reset-xcheck-rtl:
	scripts/reset_xcheck.sh rtl $(SIM_BUILD)/reset_rtl rtl

# The top's synthesized netlist with the slice's layout netlist inside.
# The synthesized netlist is read where it lies, never rebuilt from here.
reset-xcheck-netlist: $(SIM_SLICE) $(SIM_CELLS)
	scripts/reset_xcheck.sh netlist $(SIM_BUILD)/reset_netlist $(TOP_SYNTH) $(SIM_SLICE) $(SIM_CELLS)

# The routed top, mended and stitched, with the slice's layout netlist
reset-xcheck-routed: $(SIM_SLICE) $(SIM_TOP) $(SIM_CELLS)
	scripts/reset_xcheck.sh netlist $(SIM_BUILD)/reset_routed $(SIM_TOP) $(SIM_SLICE) $(SIM_CELLS)

# A copy of the RTL loses the reset of the read response valid.
RESET_SELFTEST = $(SIM_BUILD)/reset_selftest

reset-xcheck-selftest:
	@rm -rf $(RESET_SELFTEST) && mkdir -p $(RESET_SELFTEST)
	cp -r rtl $(RESET_SELFTEST)/rtl
	patch -s -d $(RESET_SELFTEST) -p1 < tests/cases/reset_xcheck_no_rvalid_reset.patch
	@if scripts/reset_xcheck.sh rtl $(RESET_SELFTEST)/run $(RESET_SELFTEST)/rtl > $(RESET_SELFTEST)/run.log 2>&1; then \
	  echo "SELFTEST FAIL: the RTL without the rvalid reset passed"; exit 1; \
	fi
	@grep -q 'unknown s_axi_rvalid' $(RESET_SELFTEST)/run.log || \
	 { echo "SELFTEST FAIL: the reset check failed, but not on s_axi_rvalid"; \
	   tail -20 $(RESET_SELFTEST)/run.log; exit 1; }
	@grep -m 4 -E '^(unknown|RESET)' $(RESET_SELFTEST)/run.log
	@echo "selftest: the missing rvalid reset fails as it must"
