# Layout flow stages

include flow/config.mk

FLOW_DIR := flow
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_VARS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *[?:]*=.*/\1/p' flow/config.mk)
export $(FLOW_VARS) FLOW_DIR PYTHON
export PYTHONDONTWRITEBYTECODE := 1

B := $(FLOW_BUILD)
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON := $(FLOW_DIR)/load.tcl $(CONSTRAINTS)

FLOORPLAN_INPUTS := $(NETLIST) $(COMMON) $(FLOW_DIR)/settings.py $(FLOW_DIR)/channels.py $(FLOW_DIR)/floorplan.py \
	$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl $(LIMITS_FILE)
FLOORPLAN_SETTINGS := PNR PLATFORM_LIBS SITE BANK_MASTER CAPTURE_MASTER UTIL_ROUTED AREA_GROWTH ASPECT DIE_WIDTH \
	CORE_MARGIN_X CORE_MARGIN_Y WEST_COLUMN_MIN REGION_BUDGET TRACKER_STRIP_MIN SOUTH_LOGIC_STRIP \
	MERGER_CHANNEL_MIN NORTH_STRIP_MIN NORTH_SHARE MACRO_HALO CHANNEL_PATTERN CHANNEL_EXCLUDE BANK_PATTERN \
	PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL PIN_EDGE_CLEARANCE SCAN_MAP
PDN_INPUTS := $(B)/1_floorplan.def $(COMMON) $(FLOW_DIR)/pdn.tcl
PDN_SETTINGS := PNR RAIL_WIDTH STRAP_LAYER STRAP_WIDTH STRAP_SPACING STRAP_PITCH MACRO_HALO \
	SRAM_STRAP_LAYER SRAM_STRAP_WIDTH SRAM_STRAP_PITCH SRAM_STRAP_OFFSET
SCAN_INPUTS := $(B)/2_pdn.def $(COMMON) $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_chains.py $(FLOW_DIR)/settings.py \
	$(FLOW_DIR)/buffer_trees.tcl $(FLOW_DIR)/buffer_tree.py
SCAN_SETTINGS := PNR SCAN_DOMAINS SCAN_BALANCE SCAN_FIRST_STAGE SCAN_STRIPE SCAN_OUT_BUFFER PLACE_DENSITY \
	TREE_BUFFER TREE_LEAF_BUFFER TREE_FANOUT TREE_REACH TREE_MIN_SINKS
PLACE_INPUTS := $(B)/3_scan.def $(COMMON) $(FLOW_DIR)/place.tcl
PLACE_SETTINGS := PNR ROUTING_LAYERS PLACE_DENSITY SETUP_MARGIN POWER_ACTIVITY

.PHONY: floorplan pdn scan place place-picture floorplan-check flow-clean

floorplan: $(B)/1_floorplan.def
pdn: $(B)/2_pdn.def
scan: $(B)/3_scan.def
place: $(B)/4_place.def
place-picture: $(B)/place.png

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
	@{ $(PNR) $(FLOW_DIR)/$(1).tcl 2>&1 && echo 0 > $(B)/logs/$(1).status || echo $$? > $(B)/logs/$(1).status; } \
		| tee $(B)/logs/$(1).log
	@test "$$(cat $(B)/logs/$(1).status)" = 0 && test -s $@ || { rm -f $@; echo "flow: $(1) stage failed, see $(B)/logs/$(1).log" >&2; exit 1; }
endef

$(B)/floorplan.key: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(B)/1_floorplan.def: $(B)/floorplan.key
	@test -n "$(PNR)" || { echo "flow: PNR is empty; set it to the place-and-route command (tools/tools.mk)" >&2; exit 1; }
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(NETLIST) --tcl $(B)/geometry.tcl --json $(B)/geometry.json \
		--members $(B)/channels.tsv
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

# Picture of the placed block, drawn by the open tool since the router draws none
$(B)/place.png: $(B)/4_place.def $(FLOW_DIR)/picture.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl 2>&1 | tee $(B)/logs/picture.log
	@test -s $@ && echo "flow: picture $@ is $$(($$(stat -c %s $@) / 1024)) KB"

floorplan-check: $(B)/4_place.def
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(B)/4_place.def

flow-clean:
	rm -rf $(B)/*.def $(B)/*.key $(B)/geometry.* $(B)/logs $(B)/reports $(B)/place.png

FORCE:
