# Tarazona-USBA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := tarazona_usba
COMPARATORS ?= 10
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# RTL sources in the order that design.json gives
ifndef RTL_FILES
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
endif

SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_BUILD ?= build/flow

include tools/tools.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif
include eco/eco.mk
ifneq ($(wildcard tools/eco.mk),)
include tools/eco.mk
endif
ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
endif
ifneq ($(wildcard tools/bench.mk),)
include tools/bench.mk
endif
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
endif
ifneq ($(wildcard checks/checks.mk),)
include checks/checks.mk
endif
ifneq ($(wildcard tools/checks.mk),)
include tools/checks.mk
endif

.PHONY: synth sdc-check ci signoff

synth: $(SYNTH_NETLIST)

# Constraint checks of both modes on the synthesized netlist
sdc-check: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early

# Continuous integration: function checks, the flow at full size through detailed routing, constraints on the
# placed design, layout checks of the routed design, equivalence of the routed netlist, the floorplan check and
# the slack of each stage against the pending list
CI_DIR := build/ci

ci:
	@mkdir -p $(CI_DIR)
	@echo "ci: function checks"
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function
	@echo "ci: reset crossings of the synthesized netlist"
	$(MAKE) reset-crossings
	@echo "ci: flow through detailed routing"
	$(MAKE) place place-picture route area-report
	@echo "ci: constraints on the placed design"
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/4_place.def --out $(CI_DIR)/early
	@echo "ci: macros, supplies, placement and clock-domain crossings of the routed design"
	signoff run signoff/$(TOP).toml --only macros,grid,placement,crossings -D layout=$(FLOW_BUILD)/7_droute.def --out $(CI_DIR)/layout
	@echo "ci: equivalence of the routed netlist"
	$(MAKE) equiv-route
	@echo "ci: floorplan and scan targets"
	$(MAKE) floorplan-check
	@echo "ci: slack of each stage against the pending list"
	python3 -B flow/check_slack.py --stage place --reports $(FLOW_BUILD)/reports --pending signoff/pending
	python3 -B flow/check_slack.py --stage cts --reports $(FLOW_BUILD)/reports --pending signoff/pending
	python3 -B flow/check_slack.py --stage droute --reports $(FLOW_BUILD)/reports --pending signoff/pending

# Free space on the file system that holds build/, since a whole sign-off run writes about 25 GB per revision
# and a full disk ends the run in errors. Nothing is deleted from here.
DISK_FREE_MIN_GB := 60

.PHONY: disk-check

disk-check:
	@build=$$(realpath -e build 2>/dev/null || realpath .); \
	free=$$(df -BM --output=avail "$$build" | tail -n 1 | tr -d ' M'); \
	mount=$$(df --output=target "$$build" | tail -n 1); \
	[[ "$$free" =~ ^[0-9]+$$ ]] || { echo "disk: FAIL, no free space read for $$build"; exit 1; }; \
	echo "disk: $$(( free / 1024 )) GB free on $$mount, which holds $$build (at least $(DISK_FREE_MIN_GB) GB needed)"; \
	if [ "$$free" -lt $$(( $(DISK_FREE_MIN_GB) * 1024 )) ]; then \
		short=$$(( ($(DISK_FREE_MIN_GB) * 1024 - free + 1023) / 1024 )); \
		echo "disk: FAIL, free $$short GB more on $$mount before make signoff"; \
		exit 1; \
	fi; \
	echo "disk: PASS"

# Sign-off: the base from a clean checkout to GDS and views, its whole sign-off run and the project's own
# checks, then the ECO revision on the base's database, its own checks and its own sign-off run; every step
# runs even after a failure, and the target fails if any step did. Outside CI.
signoff: disk-check
	$(MAKE) route gds views area-report closure-report
	@status=0; \
	signoff run signoff/$(TOP).toml --record --out build/signoff || status=1; \
	$(MAKE) -j1 -k scan-sim xprop-sim own-checks reset-crossings || status=1; \
	$(MAKE) -k eco eco-gds eco-views eco-count equiv-eco || status=1; \
	$(MAKE) -j1 -k eco-scan-sim eco-xprop-sim eco-own-checks eco-compare-layout || status=1; \
	signoff run signoff/$(TOP)_eco.toml --record --out build/signoff_eco || status=1; \
	exit $$status
