# Simulator rules of the project checks

CHECK_MODELS := $(CHECKS_DIR)/cells.v
CLOCK_GATE_MODEL := checks/sg13g2_slgcp_1.v
SRAM_VIEWS := $(filter $(KIT_VIEWS)/sg13g2_sram/%,$(BENCH_MODELS))
CHECK_SEED ?= 1

.PHONY: scan-sim xprop-sim

# Cell models without delays from the slow Liberty. Their registers update through nonblocking
# assignments, so a flop behind a clock gate or a tree buffer still takes its neighbour's old value.
# The Liberty describes no clock gate, so its model is kept in checks/.
$(CHECK_MODELS): tools/checks.mk
	@mkdir -p $(dir $@)
	@echo "models: cell models from $(notdir $(firstword $(SLOW_LIBS)))"
	$(GATESYN) models --lib $(firstword $(SLOW_LIBS)) -o $@

# $(1) run name, $(2) file list, $(3) top, $(4) plusargs, $(5) pass line
define check_sim
	@echo "$(1): running $(3)"
	@status=0; poppy sim -f $(2) $(4) --top $(3) --threads $(THREADS) --build-threads $(THREADS) -nospecify \
		--seed $(CHECK_SEED) 2>&1 | tee $(CHECKS_DIR)/$(1).log || status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^$(5)' $(CHECKS_DIR)/$(1).log; then \
		echo "$(1): PASS"; \
	else \
		echo "$(1): FAIL (exit $$status, $$(grep -c '^ERROR' $(CHECKS_DIR)/$(1).log || true) errors)"; exit 1; \
	fi
endef

# Shift through all 18 chains of the netlist, each on its own clock
scan-sim: $(CHECK_MODELS) scan-lengths
	@test -s $(SCAN_NETLIST) || { echo "scan-sim: FAIL, no netlist at $(SCAN_NETLIST)"; exit 1; }
	@echo "scan-sim: $(SCAN_NETLIST) with the chain order of $(SCAN_ORDER)"
	@{ for view in $(CHECK_MODELS) $(CLOCK_GATE_MODEL) $(SRAM_VIEWS); do echo "-v $$view"; done; \
	   echo $(SCAN_NETLIST); echo checks/scan_shift_tb.sv; } > $(CHECKS_DIR)/scan/files.f
	$(call check_sim,scan-sim,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,-f $(CHECKS_DIR)/scan/lengths.f,SCAN PASS)

# Reset from an unknown start, on the RTL or, with XPROP_NETLIST set, on a netlist.
# In a netlist scan_out is the last flop of each chain, and some chains end on flops without reset,
# so scan_out is reported there but not judged.
XPROP_FILES := $(CHECKS_DIR)/xprop/files.f
XPROP_ARGS := $(if $(XPROP_NETLIST),+unchecked=scan_out)

xprop-sim: $(if $(XPROP_NETLIST),$(CHECK_MODELS))
	@mkdir -p $(CHECKS_DIR)/xprop
ifeq ($(XPROP_NETLIST),)
	@echo "xprop-sim: RTL with COMPARATORS at its default"
	@{ for view in $(BENCH_MODELS); do echo "-v $$view"; done; \
	   for file in $(RTL_FILES) checks/reset_xprop_tb.sv; do echo $$file; done; } > $(XPROP_FILES)
else
	@test -s $(XPROP_NETLIST) || { echo "xprop-sim: FAIL, no netlist at $(XPROP_NETLIST)"; exit 1; }
	@echo "xprop-sim: netlist $(XPROP_NETLIST)"
	@{ for view in $(CHECK_MODELS) $(CLOCK_GATE_MODEL) $(SRAM_VIEWS); do echo "-v $$view"; done; \
	   echo $(XPROP_NETLIST); echo checks/reset_xprop_tb.sv; } > $(XPROP_FILES)
endif
	$(call check_sim,xprop-sim,$(XPROP_FILES),reset_xprop_tb,$(XPROP_ARGS),XPROP PASS)
