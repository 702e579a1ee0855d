# Layout flow stages

include flow/config.mk

FLOW_DIR := flow
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_VARS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[?:]*=.*/\1/p' flow/config.mk)
export $(FLOW_VARS) FLOW_DIR PYTHON
export PYTHONDONTWRITEBYTECODE := 1

B := $(FLOW_BUILD)
PIN_CORES = $(if $(CORES),taskset -c $(CORES))
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON := $(FLOW_DIR)/load.tcl $(LAYER_RC) $(CONSTRAINTS) $(PNR_SETTINGS)

FLOORPLAN_INPUTS := $(NETLIST) $(COMMON) $(FLOW_DIR)/settings.py $(FLOW_DIR)/channels.py $(FLOW_DIR)/floorplan.py \
	$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.py $(FLOW_DIR)/scan_swap.tcl $(LIMITS_FILE)
FLOORPLAN_SETTINGS := PNR PLATFORM_LIBS SITE BANK_MASTER CAPTURE_MASTER UTIL_ROUTED AREA_GROWTH ASPECT DIE_WIDTH \
	CORE_MARGIN_X CORE_MARGIN_Y WEST_COLUMN_MIN SHELF_CHANNEL REGION_BUDGET TRACKER_STRIP_MIN SOUTH_LOGIC_STRIP \
	MERGER_CHANNEL_MIN NORTH_STRIP_MIN NORTH_SHARE MACRO_HALO PASS_THROUGH_ROWS SEQUENCER_REGION_MIN CHANNEL_PATTERN \
	OUTER_REGIONS CAPTURE_PATTERN SEQUENCER_PATTERN BANK_PATTERN \
	PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_EDGE_CLEARANCE SCAN_MAP
PDN_INPUTS := $(B)/1_floorplan.def $(COMMON) $(FLOW_DIR)/pdn.tcl
PDN_SETTINGS := PNR RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_SPACING STRAP_PITCH MACRO_HALO \
	SRAM_STRAP_LAYER SRAM_STRAP_WIDTH SRAM_STRAP_PITCH SRAM_STRAP_OFFSET
SCAN_INPUTS := $(B)/2_pdn.def $(COMMON) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_chains.py $(FLOW_DIR)/settings.py \
	$(FLOW_DIR)/buffer_trees.tcl $(FLOW_DIR)/buffer_tree.py
SCAN_SETTINGS := PNR SCAN_DOMAINS SCAN_BALANCE SCAN_FIRST_STAGE SCAN_STRIPE SCAN_OUT_BUFFER PLACE_DENSITY \
	TREE_BUFFER TREE_LEAF_BUFFER TREE_FANOUT TREE_REACH TREE_MIN_SINKS TREE_STATIC_PORTS STATIC_TREE_BUFFER STATIC_TREE_LEAF_BUFFER
PLACE_INPUTS := $(B)/3_scan.def $(COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/buffer_trees.tcl $(FLOW_DIR)/buffer_tree.py
PLACE_SETTINGS := PNR ROUTING_LAYERS PLACE_DENSITY SETUP_MARGIN POWER_ACTIVITY TIE_CELLS TIE_FANOUT TIE_STRIPE TIE_SPAN \
	SRAM_INPUT_BUFFER SRAM_INPUT_PINS SRAM_INPUT_GAP CAPTURE_MASTER \
	TREE_BUFFER TREE_LEAF_BUFFER TREE_FANOUT TREE_REACH TREE_MIN_SINKS TREE_STATIC_PORTS STATIC_TREE_BUFFER STATIC_TREE_LEAF_BUFFER
CTS_INPUTS := $(B)/4_place.def $(COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/buffer_trees.tcl \
	$(FLOW_DIR)/buffer_tree.py
CTS_SETTINGS := PNR ROUTING_LAYERS \
	CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_ARGS TREE_BUFFER TREE_LEAF_BUFFER TREE_FANOUT TREE_REACH TREE_MIN_SINKS TREE_STATIC_PORTS STATIC_TREE_BUFFER STATIC_TREE_LEAF_BUFFER \
	SRAM_CLOCK_PINS SRAM_CLOCK_GATE SRAM_CLOCK_BUFFER SRAM_CLOCK_FANOUT SRAM_CLOCK_REACH SRAM_ADVANCE \
	SRAM_ADVANCE_STEP SRAM_TAP_DELAY REGISTER_DELAY_BUFFER REGISTER_DELAY_MAX SETUP_MARGIN HOLD_MARGIN CTS_RECOVER
GROUTE_INPUTS := $(B)/5_cts.def $(COMMON) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/clock_report.tcl
GROUTE_SETTINGS := PNR ROUTING_LAYERS GROUTE_ADJUSTMENTS GROUTE_SETUP_MARGIN GROUTE_SLEW_MARGIN GROUTE_CAP_MARGIN GROUTE_RECOVER \
	ANTENNA_DIODE ANTENNA_MARGIN TREE_STATIC_PORTS TREE_NDR_SPACING
DROUTE_INPUTS := $(B)/6_groute.def $(B)/6_groute.guide $(COMMON) $(FLOW_DIR)/droute.tcl
DROUTE_SETTINGS := PNR ROUTING_LAYERS
REPAIR_INPUTS := $(B)/7_1_droute.def $(COMMON) $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl \
	$(FLOW_DIR)/changes.py $(B)/geometry.json \
	$(HOP_LAYER_HOOK)
REPAIR_SETTINGS := PNR ROUTING_LAYERS ROUTE_SETUP_MARGIN ROUTE_RECOVER ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN ROUTE_HOLD_MARGIN \
	GROUTE_ADJUSTMENTS TREE_STATIC_PORTS EXTRACT_COMMAND EXTRACT_RULES SLOW_CAP_SCALE FAST_CAP_SCALE HOP_LAYERS HOP_DETOUR
ROUTE_FINISH_INPUTS := $(B)/7_2_repair.def $(COMMON) $(FLOW_DIR)/route_finish.tcl $(FLOW_DIR)/clock_report.tcl \
	$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl
ROUTE_FINISH_SETTINGS := PNR ROUTING_LAYERS ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS EXTRACT_COMMAND EXTRACT_RULES \
	SLOW_CAP_SCALE FAST_CAP_SCALE TREE_STATIC_PORTS
FINISH_INPUTS := $(B)/7_droute.def $(FLOW_DIR)/gds.py
FINISH_SETTINGS := PLATFORM_LIBS BANK_MASTER CAPTURE_MASTER

.PHONY: floorplan pdn scan place place-picture cts groute droute route-repair route route-picture congestion-picture gds views \
	floorplan-check area-report closure-report flow-clean

floorplan: $(B)/1_floorplan.def
pdn: $(B)/2_pdn.def
scan: $(B)/3_scan.def
place: $(B)/4_place.def
place-picture: $(B)/place.png
cts: $(B)/5_cts.def
groute: $(B)/6_groute.def
droute: $(B)/7_1_droute.def
route-repair: $(B)/7_2_repair.def
route: $(B)/7_droute.def
route-picture: $(B)/route.png
congestion-picture: $(B)/congestion.png
gds: $(B)/8_finish.gds

# A stage's key holds the content hashes of its inputs and the values of its settings, and is
# rewritten only when they change, so a stage is redone for new content and never for a new date.
define stage_key
	@mkdir -p $(B)/logs $(B)/reports
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one stage script, keep its log, and drop its result if it fails
define run_stage
	@test -n "$(PNR)" || { echo "flow: PNR is empty; set it to the place-and-route command (tools/tools.mk)" >&2; exit 1; }
	@echo "flow: $(1) stage"
	@{ $(PIN_CORES) $(PNR) $(FLOW_DIR)/$(1).tcl 2>&1 && echo 0 > $(B)/logs/$(1).status || echo $$? > $(B)/logs/$(1).status; } \
		| tee $(B)/logs/$(1).log
	@test "$$(cat $(B)/logs/$(1).status)" = 0 && test -s $@ || { rm -f $@; echo "flow: $(1) stage failed, see $(B)/logs/$(1).log" >&2; exit 1; }
endef

$(B)/floorplan.key: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(B)/1_floorplan.def: $(B)/floorplan.key
	@test -n "$(PNR)" || { echo "flow: PNR is empty; set it to the place-and-route command (tools/tools.mk)" >&2; exit 1; }
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(NETLIST) --tcl $(B)/geometry.tcl --json $(B)/geometry.json \
		--members $(B)/channels.tsv
	$(PYTHON) $(FLOW_DIR)/pins.py --netlist $(NETLIST) --geometry $(B)/geometry.json --tcl $(B)/pins.tcl
	$(call run_stage,floorplan)

$(B)/pdn.key: $(PDN_INPUTS) FORCE
	$(call stage_key,$(PDN_INPUTS),$(PDN_SETTINGS))

$(B)/2_pdn.def: $(B)/pdn.key
	$(call run_stage,pdn)

$(B)/scan.key: $(SCAN_INPUTS) FORCE
	$(call stage_key,$(SCAN_INPUTS),$(SCAN_SETTINGS))

$(B)/3_scan.def: $(B)/scan.key
	$(call run_stage,scan)

$(B)/place.key: $(PLACE_INPUTS) FORCE
	$(call stage_key,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(B)/4_place.def: $(B)/place.key
	$(call run_stage,place)

$(B)/4_place.v: $(B)/4_place.def
	@test -s $@ || { echo "flow: $@ is missing" >&2; exit 1; }

$(B)/cts.key: $(CTS_INPUTS) FORCE
	$(call stage_key,$(CTS_INPUTS),$(CTS_SETTINGS))

$(B)/5_cts.def: $(B)/cts.key
	$(call run_stage,cts)

$(B)/5_cts.v: $(B)/5_cts.def
	@test -s $@ || { echo "flow: $@ is missing" >&2; exit 1; }

$(B)/groute.key: $(GROUTE_INPUTS) FORCE
	$(call stage_key,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(B)/6_groute.def: $(B)/groute.key
	$(call run_stage,groute)

$(B)/6_groute.guide: $(B)/6_groute.def
	@test -s $@ || { echo "flow: $@ is missing" >&2; exit 1; }

# Detailed routing, and every stage that routes again, takes more threads on cores of its own
$(B)/droute.key: $(DROUTE_INPUTS) FORCE
	$(call stage_key,$(DROUTE_INPUTS),$(DROUTE_SETTINGS))

$(B)/7_1_droute.def: private CORES = $(ROUTE_CORES)
$(B)/7_1_droute.def: $(B)/droute.key
	$(call run_stage,droute)

$(B)/repair.key: $(REPAIR_INPUTS) FORCE
	$(call stage_key,$(REPAIR_INPUTS),$(REPAIR_SETTINGS))

$(B)/7_2_repair.def: private CORES = $(ROUTE_CORES)
$(B)/7_2_repair.def: $(B)/repair.key
	$(call run_stage,route_repair)

$(B)/route_finish.key: $(ROUTE_FINISH_INPUTS) FORCE
	$(call stage_key,$(ROUTE_FINISH_INPUTS),$(ROUTE_FINISH_SETTINGS))

$(B)/7_droute.def: private CORES = $(ROUTE_CORES)
$(B)/7_droute.def: $(B)/route_finish.key
	$(call run_stage,route_finish)

$(B)/7_droute.v $(B)/7_droute.odb $(B)/7_droute.spef $(B)/7_droute_slow.spef $(B)/7_droute_fast.spef: $(B)/7_droute.def
	@test -s $@ || { echo "flow: $@ is missing" >&2; exit 1; }

# GDS: the routed DEF streamed from its own folder, since the platform's layer setup finds files relative
# to the DEF, with the cell and SRAM layouts merged in
KIT_GDS := $(PLATFORM_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PLATFORM_LIBS)/sg13g2_sram/gds/$(BANK_MASTER).gds $(PLATFORM_LIBS)/sg13g2_sram/gds/$(CAPTURE_MASTER).gds
KIT_LEF := $(PLATFORM_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(PLATFORM_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PLATFORM_LIBS)/sg13g2_sram/lef/$(BANK_MASTER).lef $(PLATFORM_LIBS)/sg13g2_sram/lef/$(CAPTURE_MASTER).lef
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

$(B)/finish.key: $(FINISH_INPUTS) FORCE
	$(call stage_key,$(FINISH_INPUTS),$(FINISH_SETTINGS))

$(B)/8_finish.gds: $(B)/finish.key
	@echo "flow: finish stage"
	cd $(B) && $(PYTHON) $(abspath $(FLOW_DIR))/gds.py --def 7_droute.def $(addprefix --lef ,$(KIT_LEF)) \
		$(addprefix --gds ,$(KIT_GDS)) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
		--top tarazona_usba --out 8_finish.gds.new 2>&1 | tee logs/finish.log
	mv $@.new $@

# Pictures drawn by the open tools, since the router draws none: the routed block with each unit's cells
# in its own colour, and the global router's congested gcells over the clock tree layout
$(B)/route.png: $(B)/7_droute.def $(B)/geometry.json $(FLOW_DIR)/unit_picture.py
	@mkdir -p $(B)/logs
	@rm -f $@
	$(PIN_CORES) $(PYTHON) $(FLOW_DIR)/unit_picture.py --def $< --geometry $(B)/geometry.json \
		$(addprefix --lef ,$(KIT_LEF)) --out $@ 2>&1 | tee $(B)/logs/route_picture.log
	@test -s $@

$(B)/congestion.png: $(B)/5_cts.def $(B)/groute.key $(FLOW_DIR)/layout_picture.tcl $(FLOW_DIR)/congestion_picture.py
	PICTURE_DEF=$(B)/5_cts.def PICTURE_OUT=$(B)/congestion_base.png QT_QPA_PLATFORM=offscreen $(PIN_CORES) \
		$(OPENROAD) -no_init -exit $(FLOW_DIR)/layout_picture.tcl 2>&1 | tee $(B)/logs/congestion_picture.log
	$(PYTHON) $(FLOW_DIR)/congestion_picture.py --report $(B)/reports/groute_congestion.rpt \
		--base $(B)/congestion_base.png --die $$(sed -n 's/^set fp_die {\(.*\)}$$/\1/p' $(B)/geometry.tcl) \
		--resolution $(PICTURE_RESOLUTION) --out $@

# Hand-off views
# An ECO revision reuses these rules with its own routed layout in VIEW_DEF, VIEW_SPEF, VIEW_NETLIST and VIEW_GDS,
# and its own constraints folder in VIEW_CONSTRAINTS.
VIEWS_DIR ?= build/views
VIEW_DEF ?= $(B)/7_droute.def
VIEW_SPEF ?= $(B)/7_droute.spef
VIEW_NETLIST ?= $(B)/7_droute.v
VIEW_GDS ?= $(B)/8_finish.gds
VIEW_CONSTRAINTS ?= constraints
export VIEWS_DIR VIEW_DEF VIEW_SPEF VIEW_CONSTRAINTS
VIEW_SDC_FILES := $(sort $(wildcard $(VIEW_CONSTRAINTS)/*.sdc) $(CONSTRAINTS))
VIEW_CORNERS := slow typ fast
HANDOFF_SDC := $(foreach mode,func shift,$(VIEWS_DIR)/tarazona_usba_$(mode)_slow.sdc $(VIEWS_DIR)/tarazona_usba_$(mode)_fast.sdc)
VIEWS := $(VIEWS_DIR)/tarazona_usba.gds $(VIEWS_DIR)/tarazona_usba.lef $(VIEWS_DIR)/tarazona_usba.v $(HANDOFF_SDC) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/tarazona_usba_$(corner).lib $(VIEWS_DIR)/tarazona_usba_$(corner).spef)

views: $(VIEWS)

# Run a views script, keep its log, and fail on its exit status
define run_view
	@mkdir -p $(VIEWS_DIR) $(B)/logs
	@{ $(3) $(PIN_CORES) $(PNR) $(FLOW_DIR)/$(1).tcl 2>&1 && echo 0 > $(B)/logs/$(2).status || echo $$? > $(B)/logs/$(2).status; } \
		| tee $(B)/logs/$(2).log
	@test "$$(cat $(B)/logs/$(2).status)" = 0 || { echo "views: $(2) failed, see $(B)/logs/$(2).log" >&2; exit 1; }
endef

$(VIEWS_DIR)/tarazona_usba.gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/tarazona_usba.v: $(VIEW_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Each corner's SPEF is the nominal extraction with sign-off's capacitance scale of that corner, and the
# typical corner takes the nominal one
VIEW_SPEF_slow := $(VIEW_SPEF:.spef=_slow.spef)
VIEW_SPEF_fast := $(VIEW_SPEF:.spef=_fast.spef)
VIEW_SPEF_typ := $(VIEW_SPEF)
export VIEW_SPEF_slow VIEW_SPEF_fast VIEW_SPEF_typ

$(VIEWS_DIR)/tarazona_usba_%.spef: $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(VIEW_SPEF_typ)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_SPEF_$*) $@

$(VIEWS_DIR)/tarazona_usba.lef $(HANDOFF_SDC) &: $(VIEW_DEF) $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(VIEW_SDC_FILES) \
		$(FLOW_DIR)/load.tcl $(LAYER_RC) $(FLOW_DIR)/abstract.tcl
	@rm -f $(VIEWS_DIR)/tarazona_usba.lef $(HANDOFF_SDC)
	$(call run_view,abstract,abstract_func,VIEW_MODE=func)
	$(call run_view,abstract,abstract_shift,VIEW_MODE=shift)
	@for view in $(VIEWS_DIR)/tarazona_usba.lef $(HANDOFF_SDC); do \
		test -s $$view || { echo "views: $$view is missing" >&2; exit 1; }; done

$(VIEWS_DIR)/tarazona_usba_%.lib: $(VIEW_DEF) $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(VIEW_SPEF_typ) $(VIEW_SDC_FILES) \
		$(FLOW_DIR)/timing_model.tcl
	@rm -f $@
	$(call run_view,timing_model,timing_model_$*,VIEW_CORNER=$*)
	@test -s $@ || { echo "views: $@ is missing" >&2; exit 1; }

# Picture of the placed block, drawn by the open tool since the router draws none
$(B)/place.png: $(B)/4_place.def $(FLOW_DIR)/picture.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl 2>&1 | tee $(B)/logs/picture.log
	@test -s $@ && echo "flow: picture $@ is $$(($$(stat -c %s $@) / 1024)) KB"

# Cell area by class after each stage, over the core outside the SRAMs
AREA_STAGES := place=$(B)/4_place.def cts=$(B)/5_cts.def groute=$(B)/6_groute.def route=$(B)/7_droute.def

area-report: $(B)/7_droute.def
	$(PYTHON) $(FLOW_DIR)/area_classes.py --lef $(PLATFORM_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--free-area $$($(PYTHON) -c 'import json; print(json.load(open("$(B)/geometry.json"))["figures"]["core_free_area_um2"])') \
		$(AREA_STAGES) | tee $(B)/reports/area_classes.rpt

# Transition and hold figures of the routed block against the ECO revision's tighter limits, and its port paths
closure-report: $(B)/7_droute.def $(B)/7_droute_slow.spef $(B)/7_droute_fast.spef port-timing
	$(PIN_CORES) $(PNR) $(FLOW_DIR)/closure_report.tcl 2>&1 | tee $(B)/logs/closure_report.log
	@grep -E '^(pins|hold endpoints)' $(B)/reports/closure.rpt

# Port paths read as sign-off reads them, one corner a session (Routing runs, eighth round); ECO:
# PORT_DEF=build/eco/eco.def PORT_SPEF=build/eco/eco PORT_SDC=eco/func.sdc PORT_OUT=build/eco/reports/port_timing
PORT_DEF ?= $(B)/7_droute.def
PORT_SPEF ?= $(B)/7_droute
PORT_SDC ?= $(FLOW_SDC)
PORT_OUT ?= $(B)/reports/port_timing

.PHONY: port-timing

port-timing: $(PORT_DEF) $(PORT_SPEF)_slow.spef $(PORT_SPEF)_fast.spef
	@mkdir -p $(dir $(PORT_OUT))
	for corner in slow fast; do \
		LOAD_CORNERS=$$corner PORT_DEF=$(PORT_DEF) PORT_SPEF=$(PORT_SPEF) PORT_SDC=$(PORT_SDC) \
		PORT_REPORT=$(PORT_OUT)_$$corner.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PIN_CORES) $(PNR) $(FLOW_DIR)/port_timing.tcl > $(PORT_OUT)_$$corner.log 2>&1 \
		|| { tail -5 $(PORT_OUT)_$$corner.log; exit 1; }; \
		grep '^port timing: worst' $(PORT_OUT)_$$corner.log; \
	done

# Slack of a routed layout under the kit's cell views, which the flow times, and under the platform folder's,
# which sign-off reads (Routing runs, seventh round); ECO: TIMING_DEF=build/eco/eco.def TIMING_SPEF=build/eco/eco
# TIMING_SDC=eco/func.sdc TIMING_OUT=build/eco/reports/liberty_timing
TIMING_DEF ?= $(B)/7_droute.def
TIMING_SPEF ?= $(B)/7_droute
TIMING_SDC ?= $(FLOW_SDC)
TIMING_OUT ?= $(B)/reports/liberty_timing

.PHONY: liberty-timing

liberty-timing: $(TIMING_DEF) $(TIMING_SPEF)_slow.spef $(TIMING_SPEF)_fast.spef
	@mkdir -p $(dir $(TIMING_OUT))
	for views in kit platform; do \
		TIMING_VIEWS=$$views TIMING_DEF=$(TIMING_DEF) TIMING_SPEF=$(TIMING_SPEF) TIMING_SDC=$(TIMING_SDC) \
		TIMING_REPORT=$(TIMING_OUT)_$$views.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(PIN_CORES) $(PNR) $(FLOW_DIR)/liberty_timing.tcl > $(TIMING_OUT)_$$views.log 2>&1 \
		|| { tail -5 $(TIMING_OUT)_$$views.log; exit 1; }; \
		cat $(TIMING_OUT)_$$views.rpt; \
	done

# Parasitics of the flow against the sign-off run's, on the routed layout of both, and the fit of the
# estimates' wire values from the sign-off run's extraction (written to LAYER_RC, committed with its run)
RC_SIGNOFF ?= build/signoff/parasitics
RC_REPORT ?= $(B)/reports/rc_correlation
RC_RUN ?= unnamed
RC_INPUTS = --def $(B)/7_droute.def $(addprefix --lef ,$(KIT_LEF))
RC_LIBERTY = $(addprefix --liberty-slow ,$(PLATFORM_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(BANK_MASTER) $(CAPTURE_MASTER),$(PLATFORM_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)) \
	$(addprefix --liberty-fast ,$(PLATFORM_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach master,$(BANK_MASTER) $(CAPTURE_MASTER),$(PLATFORM_LIBS)/sg13g2_sram/lib/$(master)_fast_1p32V_m55C.lib))

.PHONY: rc-correlation rc-fit

rc-correlation: $(B)/7_droute_slow.spef $(B)/7_droute_fast.spef
	$(PIN_CORES) $(PYTHON) $(FLOW_DIR)/rc_correlation.py $(RC_INPUTS) $(RC_LIBERTY) --sdc $(FLOW_SDC) \
		--timer "$(OPENROAD) -no_init -no_splash -exit" --threads 1 --jobs $(THREADS) \
		--a-slow $(B)/7_droute_slow.spef --a-fast $(B)/7_droute_fast.spef --label-a "flow extraction" \
		--b-slow $(RC_SIGNOFF)/slow_1p08V_125C.spef --b-fast $(RC_SIGNOFF)/fast_1p32V_m40C.spef \
		--label-b "sign-off extraction" --out $(RC_REPORT)

rc-fit:
	$(PYTHON) $(FLOW_DIR)/rc_correlation.py --fit --run $(RC_RUN) $(RC_INPUTS) \
		--spef-slow $(RC_SIGNOFF)/slow_1p08V_125C.spef --spef-fast $(RC_SIGNOFF)/fast_1p32V_m40C.spef --out $(LAYER_RC)

floorplan-check: $(B)/4_place.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(B)/4_place.def

flow-clean:
	rm -rf $(B)/*.def $(B)/*.key $(B)/*.guide $(B)/*.odb $(B)/*.spef $(B)/*.gds $(B)/geometry.* $(B)/logs $(B)/reports \
		$(B)/*.png

FORCE:
