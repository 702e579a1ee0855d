# Equivalence of the ECO revision

EQCHECK_ECO_DIR := build/eqcheck_eco

.PHONY: equiv-eco

equiv-eco: $(EQCHECK_ECO_DIR)/pass

# The ECO's netlist against the frozen RTL, whose synthesis the base was built from
$(EQCHECK_ECO_DIR)/pass: $(ECO_BUILD)/eco.v $(SYNTH_NETLIST) tools/tools.mk tools/eco.mk flow/strip_ports.py
	$(call eqcheck_run,$(ECO_BUILD)/eco.v,$(EQCHECK_ECO_DIR),scan_out)
