# ECO revision

ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= build/eco
ECO_DIR := eco
ECO_VIEWS ?= $(ECO_BUILD)/views

# Hold is repaired 20 ps past the revised 60 ps uncertainty. Slew and load keep a tenth of their limits in
# hand, since the changed nets are routed again after the repair has timed them on global routes.
ECO_HOLD_MARGIN ?= 0.02
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_SHARE_MAX ?= 0.03
# Setup is repaired after the slew repair to this margin on the global routes
ECO_SETUP_MARGIN ?= 0.05
# Rerouted nets that run straight over SRAMs for this many microns are kept on the top layers (eco/eco.tcl)
ECO_HOP_LENGTH ?= 150
ECO_HOP_LAYERS ?= Metal5-TopMetal1
ECO_LAYER_HOOK ?= tools/eco_layers.tcl
export ECO_BASE ECO_BUILD ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOP_LENGTH ECO_HOP_LAYERS ECO_LAYER_HOOK

ECO_SDC := $(ECO_DIR)/func.sdc $(ECO_DIR)/shift.sdc
ECO_BASE_FILES := $(ECO_BASE)/7_droute.def $(ECO_BASE)/7_droute_slow.spef $(ECO_BASE)/7_droute_fast.spef
ECO_INPUTS := $(ECO_BASE_FILES) $(ECO_BASE)/geometry.json $(ECO_SDC) $(CONSTRAINTS) $(ECO_DIR)/eco.tcl \
	$(ECO_DIR)/time_routed.tcl $(FLOW_DIR)/changes.py $(FLOW_DIR)/load.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(LAYER_RC) \
	$(PNR_SETTINGS) $(ECO_LAYER_HOOK)
# The key takes the router's command without its thread count, so that a later target run with other
# THREADS does not repeat the ECO.
ECO_PNR = $(filter-out -threads $(THREADS),$(PNR))
ECO_SETTINGS := ECO_PNR ROUTING_LAYERS GROUTE_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS \
	ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN TREE_STATIC_PORTS EXTRACT_COMMAND EXTRACT_RULES SLOW_CAP_SCALE \
	FAST_CAP_SCALE ECO_HOP_LENGTH ECO_HOP_LAYERS
E := $(ECO_BUILD)

.PHONY: eco eco-gds eco-views eco-count

eco: $(E)/eco.def
eco-gds: $(E)/eco.gds

# The key holds the content hashes of the inputs and the values of the settings, as a flow stage's does.
# The base's files are hashed, never made from here, so that no base stage runs again for the ECO.
$(E)/eco.key: FORCE
	@for file in $(ECO_BASE_FILES); do test -s $$file || { echo "eco: $$file is missing; route the base first" >&2; exit 1; }; done
	@mkdir -p $(E)/logs $(E)/reports
	@{ sha256sum $(ECO_INPUTS) | cut -c1-64; printf '%s\n' $(foreach name,$(ECO_SETTINGS),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

# The database is written before extraction and timing, so the ECO counts only once its SPEF is there too
$(E)/eco.def: private CORES = $(ROUTE_CORES)
$(E)/eco.def: $(E)/eco.key
	@test -n "$(PNR)" || { echo "eco: PNR is empty; set it to the place-and-route command (tools/tools.mk)" >&2; exit 1; }
	@echo "eco: repairing $(ECO_BASE)/7_droute.def into $(E)"
	@rm -f $(E)/eco.spef $(E)/eco_slow.spef $(E)/eco_fast.spef
	@{ FLOW_SDC=$(ECO_DIR)/func.sdc ECO_DIR=$(ECO_DIR) $(PIN_CORES) $(PNR) $(ECO_DIR)/eco.tcl 2>&1 && echo 0 > $(E)/logs/eco.status \
		|| echo $$? > $(E)/logs/eco.status; } | tee $(E)/logs/eco.log
	@test "$$(cat $(E)/logs/eco.status)" = 0 && test -s $@ && test -s $(E)/eco_slow.spef \
		|| { rm -f $@; echo "eco: failed, see $(E)/logs/eco.log" >&2; exit 1; }

$(E)/eco.v $(E)/eco.odb $(E)/eco.spef $(E)/eco_slow.spef $(E)/eco_fast.spef $(E)/eco_touched.tsv: $(E)/eco.def
	@test -s $@ || { echo "eco: $@ is missing" >&2; exit 1; }

# GDS streamed from the ECO folder, as the base's finish stage does, since the layer setup finds files
# relative to the DEF
$(E)/eco.gds: $(E)/eco.def $(FLOW_DIR)/gds.py
	@echo "eco: GDS"
	cd $(E) && $(PYTHON) $(abspath $(FLOW_DIR))/gds.py --def eco.def $(addprefix --lef ,$(KIT_LEF)) \
		$(addprefix --gds ,$(KIT_GDS)) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--top tarazona_usba --out eco.gds.new 2>&1 | tee logs/gds.log
	mv $@.new $@

# Instances added, removed, resized and moved against the base, flops added, clock cells touched and the
# hold-buffer share by the own checks' rule
ECO_COUNT_REPORT ?= $(E)/reports/eco_count.txt

eco-count: $(E)/eco.def
	$(PYTHON) -B $(ECO_DIR)/count.py --base $(ECO_BASE)/7_droute.def --eco $(E)/eco.def \
		$(addprefix --lef ,$(filter-out %_tech.lef,$(KIT_LEF))) \
		--liberty $(PLATFORM_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--geometry $(ECO_BASE)/geometry.json --max-share $(ECO_SHARE_MAX) \
		--hold-pattern '$(HOLD_PATTERN)' --hold-max $(HOLD_SHARE_MAX) --report $(ECO_COUNT_REPORT)

# Own checks of the ECO revision, run on its files where they lie as the base's are. The ECO adds no flop, so
# the base's stitch order stands, and scan-lengths traces the ECO's netlist against it.
ECO_CHECKS_DIR ?= $(E)/checks
ECO_GDS ?= $(E)/eco.gds
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) SCAN_NETLIST=$(E)/eco.v \
	SCAN_ORDER=$(ECO_BASE)/reports/scan_chains.tsv OWN_DEF=$(E)/eco.def OWN_GDS=$(ECO_GDS)

.PHONY: eco-scan-sim eco-xprop-sim eco-own-checks eco-compare-layout

eco-scan-sim:
	$(MAKE) scan-sim $(ECO_CHECK_SETTINGS)

eco-xprop-sim:
	$(MAKE) xprop-sim $(ECO_CHECK_SETTINGS) XPROP_NETLIST=$(E)/eco.v

eco-own-checks:
	$(MAKE) own-checks $(ECO_CHECK_SETTINGS)

# SRAM placements and the supply grid against the base, which the sign-off run's frozen table cannot name
eco-compare-layout:
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 -B checks/compare_layout.py --base $(ECO_BASE)/7_droute.def --eco $(E)/eco.def \
		--macro $(BANK_MASTER) --macro $(CAPTURE_MASTER) 2>&1 | tee $(ECO_CHECKS_DIR)/compare_layout.log

# Hand-off views by the flow's own rules, pointed at the ECO's layout and constraints
# FLOW_BUILD moves the views' logs into the ECO folder. ECO_BASE is passed on, or it would follow FLOW_BUILD.
eco-views: $(E)/eco.def $(E)/eco.gds
	$(MAKE) views FLOW_BUILD=$(E) ECO_BASE=$(ECO_BASE) FLOW_SDC=$(ECO_DIR)/func.sdc VIEWS_DIR=$(ECO_VIEWS) \
		VIEW_DEF=$(E)/eco.def VIEW_SPEF=$(E)/eco.spef VIEW_NETLIST=$(E)/eco.v VIEW_GDS=$(E)/eco.gds \
		VIEW_CONSTRAINTS=$(ECO_DIR)
