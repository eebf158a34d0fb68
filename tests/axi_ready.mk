# ----------------------------------------------------------------------
# axi_ready.mk: directed test of the AXI readies
# ----------------------------------------------------------------------

# The AXI slave alone, in the four-state simulator, with every input
# changed inside the cycle. The bench fails on any slave output that
# changes between its samples just after and just before an edge. The
# fixed copy must pass. The base copy must fail on s_axi_awready or
# s_axi_wready, whose values follow the valids. With AXI_READY_BASE set
# to the fixed copy, the target must fail.
AXI_READY_RUNS  = build/axi_ready
AXI_READY_TB    = tests/cases/axi_ready_tb.sv
AXI_READY_BASE  = $(ECO_SRC)
AXI_READY_FIXED = $(AXI_SRC)
AXI_READY_FAULT = (s_axi_awready|s_axi_wready) changed inside the cycle

axi_ready_files = $(1)/rtl/irf_pkg.sv $(1)/rtl/irf_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
  $(1)/rtl/irf_axi_regs.sv $(AXI_READY_TB)

# $(1) source folder, $(2) log; the exit code is the simulator's
axi_ready_run = $(SIM) $(call axi_ready_files,$(1)) $(SIM_TOP_OPTION) axi_ready_tb > $(2) 2>&1

.PHONY: axi-ready
axi-ready: eco-src axi-src
	@rm -rf $(AXI_READY_RUNS) && mkdir -p $(AXI_READY_RUNS)
	@status=0; \
	log=$(AXI_READY_RUNS)/fixed.log; \
	if $(call axi_ready_run,$(AXI_READY_FIXED),$$log); then code=0; else code=$$?; fi; \
	errors=$$(grep -c -E 'ERROR|ProcAssertFail' $$log); \
	if [ $$code -eq 0 ] && [ "$$errors" -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	  echo "fixed copy $(AXI_READY_FIXED): BENCH PASS, exit 0, no error ($$(grep -o '[0-9]* edges.*' $$log))"; \
	else \
	  echo "AXI READY FAIL: fixed copy $(AXI_READY_FIXED): the run did not pass cleanly (exit $$code, $$errors errors)"; \
	  tail -5 $$log; status=1; \
	fi; \
	log=$(AXI_READY_RUNS)/base.log; \
	if $(call axi_ready_run,$(AXI_READY_BASE),$$log); then code=0; else code=$$?; fi; \
	faults=$$(grep -c -E '$(AXI_READY_FAULT)' $$log); \
	if [ $$code -ne 0 ] && [ "$$faults" -ge 1 ]; then \
	  echo "base copy $(AXI_READY_BASE): failed as it must (exit $$code), $$faults in-cycle changes of the write readies," \
	    "first: $$(grep -m 1 -o -E '$(AXI_READY_FAULT).*' $$log)"; \
	else \
	  echo "AXI READY FAIL: base copy $(AXI_READY_BASE): no in-cycle change of s_axi_awready or s_axi_wready (exit $$code)"; \
	  tail -5 $$log; status=1; \
	fi; \
	[ $$status -eq 0 ] && echo "axi-ready: the fixed copy passes, and the base copy fails on its write readies"
