# Team tool commands

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Place and route, for the flow's rules
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
# Repair settings of its own, which the flow sources once a stage has read its layout
PNR_SETTINGS := tools/pnr_settings.tcl
export PNR_SETTINGS

# Synthesis
GATESYN := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SDC := constraints/func.sdc

# The key holds the content hashes of the inputs and the settings, and is rewritten only when they change, so
# synthesis is redone for new content and never for a new date.
SYNTH_KEY := $(SYNTH_DIR)/synth.key

$(SYNTH_KEY): $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) synth-key-check
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) | cut -c1-64; \
		echo "COMPARATORS=$(COMPARATORS) SLOW_LIBS=$(SLOW_LIBS) GATESYN=$(GATESYN)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

.PHONY: synth-key-check
synth-key-check:

$(SYNTH_NETLIST): $(SYNTH_KEY)
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL in rtl/"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP) with COMPARATORS=$(COMPARATORS) on $(THREADS) threads"
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) \
		out $(SYNTH_DIR) threads $(THREADS) comparators $(COMPARATORS) \
		sdc $(SYNTH_SDC) files "$(RTL_FILES)" 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the inputs in in/.
# The pulse rule is off because the three clocks are asynchronous. scan_en is held low, and the scan outputs, which the
# layout rewires, are taken off both sides.
EQCHECK := eqcheck
EQCHECK_WALL := 3600

# $(1) netlist, $(2) folder, $(3) ports to take off
define eqcheck_run
	rm -rf $(2)
	mkdir -p $(2)/in
	@echo "eqcheck: writing the RTL reference"
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) -G COMPARATORS=$(COMPARATORS) \
		$(addprefix --remove-port ,$(3)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES)
	python3 -B flow/strip_ports.py $(1) $(addprefix --port ,$(3)) > $(2)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	@echo "eqcheck: writing the job"
	@{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/$(TOP).v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: '$(TOP)'"; \
		echo "verilog_design2_top: '$(TOP)'"; \
		echo "liberty_files:"; \
		$(foreach lib,$(SLOW_LIBS),echo "  - '$(lib)'";) \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['core_clk', 'fe_clk', 'reg_clk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/stages']"; \
		echo "threads: $(THREADS)"; \
		echo "budget_wall_s: $(EQCHECK_WALL)"; \
		echo "report_json: report.json"; \
		echo "log_file: eqcheck.log"; \
	} > $(2)/job.yaml
	@echo "eqcheck: proving $(1) against the RTL"
	cd "$$(realpath $(2))" && $(EQCHECK) --config job.yaml
	touch $(2)/pass
endef

EQCHECK_DIR := $(SYNTH_DIR)/eqcheck
EQCHECK_PASS := $(EQCHECK_DIR)/pass

$(EQCHECK_PASS): $(SYNTH_NETLIST) tools/tools.mk flow/strip_ports.py
	$(call eqcheck_run,$(SYNTH_NETLIST),$(EQCHECK_DIR),scan_out)

EQCHECK_PLACE_DIR := build/eqcheck_place
EQCHECK_PLACE_PASS := $(EQCHECK_PLACE_DIR)/pass

$(EQCHECK_PLACE_PASS): $(FLOW_BUILD)/4_place.v $(SYNTH_NETLIST) tools/tools.mk flow/strip_ports.py
	$(call eqcheck_run,$(FLOW_BUILD)/4_place.v,$(EQCHECK_PLACE_DIR),scan_out)

# Equivalence of the netlists after the clock tree and after routing
# The clock tree stage moves the channel clock gates onto an early branch and adds buffers, which this check covers.
.PHONY: equiv equiv-place equiv-cts equiv-route

EQCHECK_CTS_DIR := build/eqcheck_cts
EQCHECK_ROUTE_DIR := build/eqcheck_route

equiv: $(EQCHECK_PASS)
equiv-place: $(EQCHECK_PLACE_PASS)
equiv-cts: $(EQCHECK_CTS_DIR)/pass
equiv-route: $(EQCHECK_ROUTE_DIR)/pass

$(EQCHECK_CTS_DIR)/pass: $(FLOW_BUILD)/5_cts.v $(SYNTH_NETLIST) tools/tools.mk flow/strip_ports.py
	$(call eqcheck_run,$(FLOW_BUILD)/5_cts.v,$(EQCHECK_CTS_DIR),scan_out)

$(EQCHECK_ROUTE_DIR)/pass: $(FLOW_BUILD)/7_droute.v $(SYNTH_NETLIST) tools/tools.mk flow/strip_ports.py
	$(call eqcheck_run,$(FLOW_BUILD)/7_droute.v,$(EQCHECK_ROUTE_DIR),scan_out)
