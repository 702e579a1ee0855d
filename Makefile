# Tarazona-USBA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := tarazona_usba
COMPARATORS ?= 10
THREADS ?= 4
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# RTL sources in the order that design.json gives
ifndef RTL_FILES
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
endif

SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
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

.PHONY: synth eqcheck sdc-check

synth: $(SYNTH_NETLIST)

eqcheck: $(EQCHECK_PASS)

# Constraint checks of both modes on the synthesized netlist
sdc-check: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(SYNTH_DIR)/early
