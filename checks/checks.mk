# Project checks

CHECKS_DIR ?= build/checks

# Netlist and layout under check; point them at the routed results once the flow writes them
SCAN_NETLIST ?= $(FLOW_BUILD)/7_droute.v
SCAN_ORDER ?= $(FLOW_BUILD)/reports/scan_chains.tsv
XPROP_NETLIST ?=
OWN_DEF ?= $(FLOW_BUILD)/7_droute.def
OWN_GDS ?= $(FLOW_BUILD)/8_finish.gds

# Hold repair names each buffer it inserts hold<N>
HOLD_PATTERN := ^hold[0-9]+$$
HOLD_SHARE_MAX := 0.02

KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(BANK_MASTER).lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(CAPTURE_MASTER).lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: own-checks scan-lengths held-event-proof

# k-induction proof that the decoder reports no line event inside an open packet, so that the assembler's
# held line event path is never taken (Verification plan, function checks); DONE (PASS) is the only pass
held-event-proof:
	@mkdir -p $(CHECKS_DIR)
	sby -f -d $(CHECKS_DIR)/held_event checks/held_event.sby prove > $(CHECKS_DIR)/held_event.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/held_event.log; exit 1; }
	@grep -q 'DONE (PASS' $(CHECKS_DIR)/held_event.log || { tail -5 $(CHECKS_DIR)/held_event.log; exit 1; }
	@grep 'summary: successful proof' $(CHECKS_DIR)/held_event.log


# The layouts are read where they lie and never made from here, since the flow's rules would rerun its stages.
# The netlist's chains are traced as well, so that a netlist stitched apart from the order fails here.
scan-lengths:
	@mkdir -p $(CHECKS_DIR)/scan
	python3 -B checks/scan_lengths.py --chains $(SCAN_ORDER) --netlist $(SCAN_NETLIST) $(addprefix --lef ,$(KIT_LEFS)) \
		--out $(CHECKS_DIR)/scan/lengths.f

# Outline, utilization and hold share of a DEF, then TopMetal2 of the GDS
own-checks:
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) -B checks/own_checks.py --def $(OWN_DEF) $(addprefix --lef ,$(KIT_LEFS)) \
		--limits $(LIMITS_FILE) --util-target $(UTIL_ROUTED) --util-tolerance $(UTIL_TOLERANCE) \
		--place-growth $(AFTER_PLACE_GROWTH) --hold-pattern '$(HOLD_PATTERN)' --hold-max $(HOLD_SHARE_MAX) \
		--gds $(OWN_GDS) --macro $(BANK_MASTER) --macro $(CAPTURE_MASTER) 2>&1 | tee $(CHECKS_DIR)/own_checks.log
