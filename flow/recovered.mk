# ----------------------------------------------------------------------
# recovered.mk: the recovered byte slice of release 1.4
# ----------------------------------------------------------------------

# A second layout of the 1.1 slice's netlist, from that slice's floorplan
# and grid on, in a build folder of its own. The 1.1 slice and its flow
# stay as released.
RECOVERED           = build/irf_slice_recovered
RECOVERED_VIEWS     = $(RECOVERED)/views
RECOVERED_SLOW_VIEW = $(RECOVERED_VIEWS)/irf_slice_SS.lib
RECOVERED_FLOW      = flow/irf_slice_recovered

# sign-off runs of the recovered slice and of the top on it
SIGNOFF_RECOVERED_OUT         = build/signoff/irf_slice_recovered
SIGNOFF_RECOVERED_900_OUT     = build/signoff/irf_slice_recovered_900
SIGNOFF_TOP_RECOVERED_OUT     = build/signoff/irf_top_recovered
SIGNOFF_TOP_RECOVERED_900_OUT = build/signoff/irf_top_recovered_900

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# the 1.1 slice's netlist, constraints and grid, copied when they change
RECOVERED_START = build/irf_slice/1_synth.v build/irf_slice/1_synth.sdc build/irf_slice/4_pdn.odb

$(RECOVERED)/start.hash: build/irf_slice/4_pdn.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,$(RECOVERED_START),start)

$(RECOVERED)/4_pdn.odb: $(RECOVERED)/start.hash
	cp $(RECOVERED_START) $(RECOVERED)/

# ----------------------------------------------------------------------
# Power test
# ----------------------------------------------------------------------

# The ports of one slice in the bench's workload run, on the patched
# design's sources, for placement and repair to price power by.
RECOVERED_POWER_TEST = $(RECOVERED)/power_test/slice_ports.vcd
RECOVERED_DUMP       = $(RECOVERED_FLOW)/slice_ports_dump.sv
recovered_bench_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("eco/irf_slice.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')

$(RECOVERED)/power_test/vcd.hash: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D)
	@$(call stamp,eco/irf_slice.json tb/cells/ICGx1_ASAP7_75t_R.sv $(recovered_bench_files) $(RECOVERED_DUMP),$(SIM))

$(RECOVERED_POWER_TEST): $(RECOVERED)/power_test/vcd.hash
	echo '`timescale 1ns/1ps' > $(@D)/timescale.sv
	cd $(@D) && $(SIM) timescale.sv $(addprefix $(CURDIR)/,tb/cells/ICGx1_ASAP7_75t_R.sv $(recovered_bench_files) \
	  $(RECOVERED_DUMP)) $(SIM_TOP_OPTION) slice_ports_dump +test=workload +period_ns=1.25 > run.log 2>&1 || \
	  { tail -20 run.log; exit 1; }
	@grep -qx 'BENCH PASS' $(@D)/run.log || { echo "POWER TEST FAIL: the workload run did not pass"; exit 1; }
	@test -s $@ || { echo "POWER TEST FAIL: no dump of the slice's ports"; exit 1; }

.PHONY: power-test-slice
power-test-slice: $(RECOVERED_POWER_TEST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

# Each stage is flow/irf_slice_recovered/STAGE.tcl, most of them the 1.1
# stage of that name with the edits that the file gives, so the 1.1
# script is an input too.
RECOVERED_STAGES = 4_pdn.odb:5_gplace 5_gplace.odb:6_stitch 6_stitch.odb:7_dplace 7_dplace.odb:8_cts \
                   8_cts.odb:9_groute 9_groute.odb:10_droute 10_droute.odb:11_finish

# $(1) result of the stage before, $(2) stage
define recovered_stage
$(RECOVERED)/$(2).hash: $(RECOVERED)/$(1) $(RECOVERED_POWER_TEST) FORCE | kit
	@$$(call stamp,$(RECOVERED_FLOW)/$(2).tcl $(RECOVERED_FLOW)/released_stage.tcl $(RECOVERED_FLOW)/port_registers.tcl \
	  flow/irf_slice/$(2).tcl $$(wildcard flow/common/*.tcl) constraints/irf_slice_func.sdc $(RECOVERED)/$(1) \
	  $(RECOVERED)/1_synth.sdc $(RECOVERED_POWER_TEST),$$(PNR) $$(NUM_THREADS) $$(GRADE_ENV))

$(RECOVERED)/$(2).odb: $(RECOVERED)/$(2).hash
	@mkdir -p $(RECOVERED)/reports $(RECOVERED)/logs
	$$(GRADE_ENV) LEVEL=irf_slice $$(PNR) $(RECOVERED_FLOW)/$(2).tcl 2>&1 | tee $(RECOVERED)/logs/$(2).log
endef

$(foreach step,$(RECOVERED_STAGES), \
  $(eval $(call recovered_stage,$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step))))))

# The stages from the clock tree on run at 8 threads, as the 1.1 slice's.
RECOVERED_BACK_END = $(foreach stage,8_cts 9_groute 10_droute 11_finish,$(RECOVERED)/$(stage).hash \
                       $(RECOVERED)/$(stage).odb) $(RECOVERED)/12_views.hash $(RECOVERED_SLOW_VIEW)
$(RECOVERED_BACK_END): private NUM_THREADS = 8

# ----------------------------------------------------------------------
# Views, GDS and picture
# ----------------------------------------------------------------------

$(RECOVERED)/12_views.hash: $(RECOVERED)/11_finish.odb FORCE | kit
	@$(call stamp,$(RECOVERED_FLOW)/12_views.tcl $(RECOVERED_FLOW)/released_stage.tcl flow/irf_slice/12_views.tcl \
	  $(wildcard flow/common/*.tcl) constraints/irf_slice_func.sdc $(RECOVERED)/final.odb,$(PNR) $(NUM_THREADS) $(GRADE_ENV))

$(RECOVERED_SLOW_VIEW): $(RECOVERED)/12_views.hash
	@mkdir -p $(RECOVERED)/logs
	$(GRADE_ENV) LEVEL=irf_slice $(PNR) $(RECOVERED_FLOW)/12_views.tcl 2>&1 | tee $(RECOVERED)/logs/12_views.log

$(RECOVERED)/final_gds.hash: $(RECOVERED)/11_finish.odb FORCE
	@$(call stamp,scripts/merge_gds.py $(RECOVERED)/final.def $(TECH_LEF) $(SC_LEF) $(GDS_FILES),$(PYTHON))

$(RECOVERED)/final.gds: $(RECOVERED)/final_gds.hash
	@mkdir -p $(RECOVERED)/logs
	$(PYTHON) scripts/merge_gds.py --def $(RECOVERED)/final.def --top irf_slice \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(SC_LEF) --gds $(GDS_FILES) \
	  --out $@ 2>&1 | tee $(RECOVERED)/logs/final_gds.log

$(RECOVERED)/reports/final.png: $(RECOVERED)/final_gds.hash scripts/layout_picture.tcl
	@mkdir -p $(@D) $(RECOVERED)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RECOVERED)/final.def PICTURE_FILE=$@ \
	$(VIEWER) scripts/layout_picture.tcl > $(RECOVERED)/logs/final_png.log 2>&1

.PHONY: place-recovered recovered views-recovered gds-recovered
place-recovered: $(RECOVERED)/6_stitch.odb
views-recovered: $(RECOVERED_SLOW_VIEW)
gds-recovered:   $(RECOVERED)/final.gds $(RECOVERED)/reports/final.png
recovered:       views-recovered gds-recovered

# ----------------------------------------------------------------------
# Boundary of the recovered slice
# ----------------------------------------------------------------------

# The top keeps its routes to the slice pins, so the recovered slice's
# abstract must equal the 1.1 slice's byte for byte.
SLICE_LEF     = $(SLICE_VIEWS)/irf_slice.lef
RECOVERED_LEF = $(RECOVERED_VIEWS)/irf_slice.lef

lef_compare = if cmp -s $(1) $(2); then echo "lef: $(2) equals $(1), $$(grep -c '^  PIN ' $(1)) pins"; \
  else echo "LEF FAIL: $(2) differs from $(1)"; diff $(1) $(2) | head -8; exit 1; fi

.PHONY: lef-recovered lef-recovered-selftest
lef-recovered: $(RECOVERED_SLOW_VIEW) $(SLICE_SLOW_VIEW)
	@$(call lef_compare,$(SLICE_LEF),$(RECOVERED_LEF))

# One pin of res_data, moved 48 nm along the edge in a copy, must fail.
LEF_SELFTEST = build/lef_selftest

lef-recovered-selftest: $(RECOVERED_SLOW_VIEW)
	@rm -rf $(LEF_SELFTEST) && mkdir -p $(LEF_SELFTEST)
	awk '/^  PIN res_data\[0\]$$/ {pin = 1} pin && /^ *RECT / && !done {$$2 = sprintf("%.3f", $$2 + 0.048); \
	  $$4 = sprintf("%.3f", $$4 + 0.048); $$0 = "     " $$0; done = 1} {print}' $(RECOVERED_LEF) > $(LEF_SELFTEST)/moved.lef
	@! cmp -s $(RECOVERED_LEF) $(LEF_SELFTEST)/moved.lef || { echo "SELFTEST FAIL: no pin was moved"; exit 1; }
	@if ( $(call lef_compare,$(SLICE_LEF),$(LEF_SELFTEST)/moved.lef) ) > $(LEF_SELFTEST)/moved.log; then \
	  echo "SELFTEST FAIL: a moved pin passed the comparison"; exit 1; fi
	@grep -q 'LEF FAIL' $(LEF_SELFTEST)/moved.log || { echo "SELFTEST FAIL: the moved pin failed, but not as it must"; exit 1; }
	@cat $(LEF_SELFTEST)/moved.log
	@echo "selftest: the moved res_data pin fails the comparison as it must"

# Latency to the port registers, at SS and FF from extracted wires, of
# the 1.1 slice and of the recovered one against it.
PORT_LATENCY = build/port_latency

.PHONY: port-latency-recovered port-latency-selftest
port-latency-recovered: | kit
	@mkdir -p $(PORT_LATENCY)
	LATENCY_DB=build/irf_slice/final.odb LATENCY_REPORT=$(PORT_LATENCY)/irf_slice.rpt \
	  $(PNR) scripts/port_latency.tcl > $(PORT_LATENCY)/irf_slice.log 2>&1 || { tail -5 $(PORT_LATENCY)/irf_slice.log; exit 1; }
	LATENCY_DB=$(RECOVERED)/final.odb LATENCY_REPORT=$(PORT_LATENCY)/recovered.rpt LATENCY_REFERENCE=$(PORT_LATENCY)/irf_slice.rpt \
	  $(PNR) scripts/port_latency.tcl > $(PORT_LATENCY)/recovered.log 2>&1; status=$$?; \
	  sed -n '/^corner/,$$p' $(PORT_LATENCY)/recovered.log | tee $(PORT_LATENCY)/summary.rpt; exit $$status

# The 1.1 slice against its own figures made 15 ps later must fail.
port-latency-selftest: | kit
	@test -s $(PORT_LATENCY)/irf_slice.rpt || { echo "SELFTEST FAIL: run make port-latency-recovered first"; exit 1; }
	@mkdir -p $(PORT_LATENCY)/selftest
	awk '{for (i = 5; i <= NF; i += 2) $$i = sprintf("%.2f", $$i + 15); print}' $(PORT_LATENCY)/irf_slice.rpt \
	  > $(PORT_LATENCY)/selftest/later.rpt
	@if LATENCY_DB=build/irf_slice/final.odb LATENCY_REPORT=$(PORT_LATENCY)/selftest/own.rpt \
	    LATENCY_REFERENCE=$(PORT_LATENCY)/selftest/later.rpt $(PNR) scripts/port_latency.tcl \
	    > $(PORT_LATENCY)/selftest/later.log 2>&1; then \
	  echo "SELFTEST FAIL: a tree 15 ps early passed"; exit 1; fi
	@grep -q 'PORT LATENCY FAIL: 6 port register latencies outside' $(PORT_LATENCY)/selftest/later.log || \
	  { echo "SELFTEST FAIL: the early tree failed, but not as it must"; tail -5 $(PORT_LATENCY)/selftest/later.log; exit 1; }
	@grep 'PORT LATENCY FAIL' $(PORT_LATENCY)/selftest/later.log
	@echo "selftest: a tree 15 ps earlier than its reference fails as it must"

# Hold from res_data in the recovered slice's own sign-off at FF, at
# both grades, against the release 1.3 figure of 23.07 ps.
RES_DATA_HOLD_FLOOR = 23.07
RES_DATA_HOLD_TSV   = $(foreach run,$(SIGNOFF_RECOVERED_OUT) $(SIGNOFF_RECOVERED_900_OUT),$(run)/timing/func/FF/sta.tsv)

.PHONY: res-data-hold res-data-hold-selftest
res-data-hold:
	$(PYTHON) scripts/res_data_hold.py $(RES_DATA_HOLD_FLOOR) $(RES_DATA_HOLD_TSV)

# The 800 MHz table with one end's hold made 20 ps, and a table without
# hold rows, must fail.
res-data-hold-selftest:
	@mkdir -p build/res_data_hold_selftest
	awk -F '\t' 'BEGIN {OFS = "\t"} $$1 == "slack" && $$3 == "hold" && $$7 ~ /^res_data\[/ && !done {$$5 = "0.020000"; done = 1} {print}' \
	  $(word 1,$(RES_DATA_HOLD_TSV)) > build/res_data_hold_selftest/low.tsv
	grep -v '^slack' $(word 1,$(RES_DATA_HOLD_TSV)) > build/res_data_hold_selftest/none.tsv
	@for case in low none; do \
	  if $(PYTHON) scripts/res_data_hold.py $(RES_DATA_HOLD_FLOOR) build/res_data_hold_selftest/$$case.tsv \
	      > build/res_data_hold_selftest/$$case.log; then echo "SELFTEST FAIL: the $$case table passed"; exit 1; fi; \
	  grep 'RES_DATA HOLD FAIL' build/res_data_hold_selftest/$$case.log; \
	done
	@echo "selftest: a low hold end and a table without hold rows fail as they must"

# ----------------------------------------------------------------------
# Run folder of the top on the recovered slice
# ----------------------------------------------------------------------

# The top keeps its routed database of release 1.3 and takes the
# recovered slice's views. The top's hold step, the 1.1 flow's 12_eco,
# is the slice ECO stage: on that database, with the recovered slice's
# views and the top's 12 ps margin, it mends only the top's own register
# ends. It runs unchanged in a folder like the ECO's, whose build/irf_slice
# is the recovered slice and whose build/irf_top starts from the routed
# 1.3 top. The top's GDS, views and own checks run there too, with the
# sign-off runs of release 1.4.
RECOVERED_TOP  = build/irf_top_recovered
RECOVERED_TREE = build/recovered/tree

recovered_tree_links = $(foreach name,$(filter-out build $(ECO_SOURCES),$(wildcard *)),$(name):$(name)) \
  $(foreach name,$(ECO_SOURCES),$(name):$(ECO_SRC)/$(name)) \
  build/kit:$(KIT_DIR) build/irf_slice:$(RECOVERED) build/irf_top:$(RECOVERED_TOP) \
  build/signoff/irf_slice:$(SIGNOFF_RECOVERED_OUT) build/signoff/irf_slice_900:$(SIGNOFF_RECOVERED_900_OUT) \
  build/signoff/irf_top:$(SIGNOFF_TOP_RECOVERED_OUT) build/signoff/irf_top_900:$(SIGNOFF_TOP_RECOVERED_900_OUT)

# what the top's folder takes from the routed 1.3 top
recovered_top_links = 11_finish.odb:$(ECO_TOP)/12_eco.odb 1_synth.v:$(ECO_TOP)/1_synth.v \
  1_synth.sdc:$(ECO_TOP)/1_synth.sdc reports/scan_chains.txt:$(ECO_TOP)/reports/scan_chains.txt

# The lines run under make -n as well, so that a dry run can go on into
# the folder.
.PHONY: recovered-tree
recovered-tree: $(ECO_SRC)/patched
	+@mkdir -p $(addprefix $(RECOVERED_TREE)/build/,signoff sim flat_timing hold_gap ir_maps) $(RECOVERED_TOP)/reports
	+@for pair in $(recovered_tree_links); do \
	  ln -sfn $(CURDIR)/$${pair#*:} $(RECOVERED_TREE)/$${pair%%:*} || exit 1; \
	done
	+@for pair in $(recovered_top_links); do \
	  ln -sfn $(CURDIR)/$${pair#*:} $(RECOVERED_TOP)/$${pair%%:*} || exit 1; \
	done

# In the folder, every 1.1 stage up to 11_finish and the slice's views
# fail before their stamps if make comes to them: the slice there is the
# recovered one, built here, and the top starts from the 1.3 database.
ifdef RECOVERED_IN_TREE
RECOVERED_BLOCKED = build/irf_slice/12_views.hash $(SLICE_SLOW_VIEW) build/irf_slice/final_gds.hash \
  $(foreach level,irf_slice irf_top,$(foreach stage,1_synth $(stage_names), \
    build/$(level)/$(stage).hash $(if $(filter 1_synth,$(stage)),build/$(level)/1_synth.v,build/$(level)/$(stage).odb)))
$(RECOVERED_BLOCKED): recovered-blocked

.PHONY: recovered-blocked
recovered-blocked:
	@echo "RECOVERED FAIL: a 1.1 stage was asked for in $(CURDIR)"; exit 1
endif

recovered_tree_make  = $(MAKE) -C $(RECOVERED_TREE) --no-print-directory RECOVERED_IN_TREE=1
recovered_tree_build = $(recovered_tree_make) -o build/irf_top/11_finish.odb -o build/irf_slice/11_finish.odb \
  -o build/irf_slice/final.gds -o $(SLICE_SLOW_VIEW)

# ----------------------------------------------------------------------
# Slice ECO stage, GDS, picture and views of the top
# ----------------------------------------------------------------------

.PHONY: eco-top-recovered gds-top-recovered views-top-recovered
eco-top-recovered: $(RECOVERED_SLOW_VIEW) $(RECOVERED)/final.gds $(ECO_TOP)/12_eco.odb | recovered-tree
	+$(recovered_tree_build) eco-top

gds-top-recovered: eco-top-recovered | recovered-tree
	+$(recovered_tree_build) gds-top

views-top-recovered: eco-top-recovered | recovered-tree
	+$(recovered_tree_build) views-top

# ----------------------------------------------------------------------
# Own checks on the recovered slice and the top on it
# ----------------------------------------------------------------------

# The project's checks of the top, run in the folder on the top with
# eight recovered slices, the patched RTL and the sign-off runs of
# release 1.4, and those of the slice, run there on the recovered slice.
RECOVERED_CHECK_LOGS = build/recovered_checks
RECOVERED_CHECKS     = flat-timing scan-sim-slice scan-sim-top reset-xcheck floorplan-slice-final floorplan-top-final \
                       cell-count hold-gap-top ir-maps

.PHONY: recovered-checks $(addprefix recovered-,$(RECOVERED_CHECKS))
$(addprefix recovered-,$(RECOVERED_CHECKS)): recovered-%: | recovered-tree
	@mkdir -p $(RECOVERED_CHECK_LOGS)
	+$(recovered_tree_make) $* 2>&1 | tee $(RECOVERED_CHECK_LOGS)/$*.log; exit $${PIPESTATUS[0]}

recovered-checks:
	@status=0; for check in $(RECOVERED_CHECKS); do \
	  $(MAKE) --no-print-directory recovered-$$check || status=1; \
	done; exit $$status

# Flat timing of a candidate slice with the routed 1.3 top, before the
# slice's sign-off and before the slice ECO stage, at both grades.
FLAT_CANDIDATE = build/flat_timing_candidate

.PHONY: flat-timing-candidate
flat-timing-candidate: $(RECOVERED_SLOW_VIEW) | recovered-tree
	+$(recovered_tree_make) flat-timing FLAT_DIR=$(FLAT_CANDIDATE) FLAT_TOP_DB=$(CURDIR)/$(ECO_TOP)/final.odb \
	  2>&1 | tee $(RECOVERED_CHECK_LOGS).flat_candidate.log; exit $${PIPESTATUS[0]}

# Start of the top's frozen table: the routed 1.3 top without its signal
# wires, which the table does not keep. Where the slice ECO stage finds
# no end to mend, the top's layout is the 1.3 layout byte for byte, and
# sign-off refuses a start that is the final layout itself.
$(RECOVERED_TOP)/frozen_start.hash: $(ECO_TOP)/12_eco.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp,scripts/def_unrouted.py $(ECO_TOP)/final.def,$(PYTHON))

$(RECOVERED_TOP)/frozen_start.def: $(RECOVERED_TOP)/frozen_start.hash
	$(PYTHON) scripts/def_unrouted.py $(ECO_TOP)/final.def $@

gds-top-recovered: $(RECOVERED_TOP)/frozen_start.def

# The routed 1.1 slice on the left and the recovered slice on the right,
# 10 pixels apart, for the documents (doc/images/slice_recovered.png)
RECOVERED_PAIR_PICTURE = $(RECOVERED)/reports/slices.png

$(RECOVERED_PAIR_PICTURE): build/irf_slice/reports/final.png $(RECOVERED)/reports/final.png
	convert build/irf_slice/reports/final.png \( $(RECOVERED)/reports/final.png -background white -splice 10x0 \) \
	  +append $@

.PHONY: picture-recovered
picture-recovered: $(RECOVERED_PAIR_PICTURE)
