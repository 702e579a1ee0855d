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

.PHONY: own-checks reset-crossings scan-lengths held-event-proof glitch-report glitch-margins survivor-copies survivor-merger-proof survivor-tracker-proof

# k-induction proof that the decoder reports no line event inside an open packet, so that the assembler's
# held line event path is never taken (Verification plan, function checks); DONE (PASS) is the only pass
held-event-proof:
	@mkdir -p $(CHECKS_DIR)
	sby -f -d $(CHECKS_DIR)/held_event checks/held_event.sby prove > $(CHECKS_DIR)/held_event.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/held_event.log; exit 1; }
	@grep -q 'DONE (PASS' $(CHECKS_DIR)/held_event.log || { tail -5 $(CHECKS_DIR)/held_event.log; exit 1; }
	@grep 'summary: successful proof' $(CHECKS_DIR)/held_event.log

# Reset-domain crossings of the synthesized netlist: within one clock, no register with an asynchronous reset
# may take a register that another reset clears (Verification plan, reset crossings)
RESET_CROSSINGS_NETLIST ?= $(SYNTH_NETLIST)
RESET_CROSSINGS_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(BANK_MASTER)_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(CAPTURE_MASTER)_slow_1p08V_125C.lib

reset-crossings: $(RESET_CROSSINGS_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 -B checks/reset_crossings.py --netlist $(RESET_CROSSINGS_NETLIST) --top $(TOP) \
		$(addprefix --lib ,$(RESET_CROSSINGS_LIBS)) --report $(CHECKS_DIR)/reset_crossings.txt

# Changed copies of units for the survivor proofs. The .sby files name this folder, so it does not
# follow CHECKS_DIR.
SURVIVOR_COPIES := build/checks/survivor_copies

survivor-copies:
	python3 -B checks/survivor_mutants.py --out $(SURVIVOR_COPIES)

# Prove a survivor's change output-neutral on its unit (DONE (PASS) is the only pass), then see the
# partner change of the same unit fail on the outputs, which shows that the harness sees the unit's ports
define survivor_proof
	@mkdir -p $(CHECKS_DIR)
	sby -f -d $(CHECKS_DIR)/$(1) checks/$(2).sby prove > $(CHECKS_DIR)/$(1).log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/$(1).log; exit 1; }
	@grep -q 'DONE (PASS' $(CHECKS_DIR)/$(1).log || { tail -5 $(CHECKS_DIR)/$(1).log; exit 1; }
	@grep 'summary: successful proof' $(CHECKS_DIR)/$(1).log
	sby -f -d $(CHECKS_DIR)/$(1)_partner checks/$(2).sby partner > $(CHECKS_DIR)/$(1)_partner.log 2>&1 || true
	@grep -q 'DONE (FAIL' $(CHECKS_DIR)/$(1)_partner.log \
		&& grep -q 'failed assertion .*u_outputs' $(CHECKS_DIR)/$(1)_partner.log \
		|| { echo "partner change not seen at the outputs"; tail -5 $(CHECKS_DIR)/$(1)_partner.log; exit 1; }
	@grep 'failed assertion' $(CHECKS_DIR)/$(1)_partner.log
endef

# The merger's outputs do not change when lane 2 compares the record length with 0 instead of 1 (the
# sign-off command's mutant 31); the partner compares it with 3
survivor-merger-proof: survivor-copies
	$(call survivor_proof,survivor_merger,survivor_merger_length)

# The tracker's outputs do not change when the close-out ignores transaction_pending (the sign-off
# command's mutant 27), under the harness's assumptions on the assembler, the decoder and the buffer.
# The partner, with the term stuck at 0, is a bounded run of one close-out from an idle RUN state,
# since a run through the 512 cycles of the bank clear takes too long.
survivor-tracker-proof: survivor-copies
	$(call survivor_proof,survivor_tracker,survivor_tracker_pending)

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

# Crosstalk glitch on the reset and scan-enable nets of an extracted layout, from the slow corner's parasitics
GLITCH_DEF ?= $(FLOW_BUILD)/7_droute.def
GLITCH_NETLIST ?= $(FLOW_BUILD)/7_droute.v
GLITCH_SPEF ?= $(FLOW_BUILD)/7_droute_slow.spef
GLITCH_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(BANK_MASTER)_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(CAPTURE_MASTER)_slow_1p08V_125C.lib
GLITCH_SUPPLY := 1.08

# The smallest unity-gain noise margin among the pins that these nets drive, at the slow corner (inverter,
# o21ai and nor2b inputs). The kit's Liberty files carry no noise tables, so it was read off the kit's
# transistor models (make glitch-margins).
GLITCH_LIMIT ?= 0.43

# Every edge is taken at the fastest input slew of the kit's tables
GLITCH_INPUT_SLEW := 0.0186

# Function mode, with the ports driven as the boundary constraints drive every input
GLITCH_ROOTS := core_rst_n=1 fe_rst_n=1 reg_rst_n=1 scan_en=0
GLITCH_KNOWN := test_mode=0
GLITCH_PORT_DRIVER := sg13g2_buf_2/X

# The tie cell has no timing tables. Its pull-up transistor is the size of buf_1's (1.155 against 1.12 um),
# so buf_1's rising output stands in for its holding resistance.
GLITCH_HOLD_AS := sg13g2_tiehi=sg13g2_buf_1/X

# The extraction grounds every coupling under 0.1 fF and writes it as zero
GLITCH_GROUNDED := 0.1

glitch-report:
	@mkdir -p $(CHECKS_DIR)/glitch
	python3 -B checks/glitch_report.py --def $(GLITCH_DEF) --netlist $(GLITCH_NETLIST) --spef $(GLITCH_SPEF) \
		$(addprefix --lib ,$(GLITCH_LIBS)) $(addprefix --root ,$(GLITCH_ROOTS)) $(addprefix --known ,$(GLITCH_KNOWN)) \
		--supply $(GLITCH_SUPPLY) --limit $(GLITCH_LIMIT) --input-slew $(GLITCH_INPUT_SLEW) \
		--port-driver $(GLITCH_PORT_DRIVER) --hold-as $(GLITCH_HOLD_AS) --grounded-coupling $(GLITCH_GROUNDED) \
		--out $(CHECKS_DIR)/glitch 2>&1 | tee $(CHECKS_DIR)/glitch/glitch.log

# Unity-gain points of the receivers and holding resistances of the drivers, from the kit's transistor models
# at the slow corner; they give GLITCH_LIMIT and the tie cell's stand-in. The kit's simulator setup is copied
# into the run folder at run time.
glitch-margins:
	@mkdir -p $(CHECKS_DIR)/spice
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(CHECKS_DIR)/spice/
	cp checks/spice/receiver_margins.cir checks/spice/holding_resistance.cir $(CHECKS_DIR)/spice/
	cd $(CHECKS_DIR)/spice && for deck in receiver_margins holding_resistance; do \
		PDK=ihp-sg13g2 ngspice -b $$deck.cir > $$deck.log 2>&1 || { tail -5 $$deck.log; exit 1; }; \
		grep -Eiq 'error|failed' $$deck.log && { grep -Ei 'error|failed' $$deck.log | head -5; exit 1; }; \
		grep -E '^(vil|vih)_|^hold ' $$deck.log; \
	done
