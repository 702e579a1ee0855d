# Testbench rules

BENCH_TOP := tarazona_usba_tb
BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/verilator/bench
BENCH_FILES := tb/tarazona_usba_tb.sv
BENCH_CASES := $(wildcard tests/cases/*.hex)

# Runs and the core_clk period that the sign-off command appends, both from design.json
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Simulation views of the kit's SRAMs and of the clock-gate cell
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The clock-gating check probes the RTL hierarchy, so only these RTL builds compile it, and their
# runs pass +gate_check so that a build without it fails instead of passing unchecked
GATE_CHECK_DEFINE := -DGATE_CHECK
GATE_CHECK_PLUSARG := +gate_check

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL $(GATE_CHECK_DEFINE) -j $(THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY

.PHONY: bench bench-random bench-run bench-cases model-check

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "bench: building $(BENCH_TOP) in Verilator"
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator/obj -o ../bench \
		$(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Run every case; a run passes when its last line is BENCH PASS
bench: $(BENCH_BIN) $(BENCH_CASES)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) $(GATE_CHECK_PLUSARG) > $$log 2>&1 || true; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep '^BENCH' $$log | tail -1 || true); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); printf "bench: %-13s pass  %5.1f s\n" $$run $$seconds; \
		else \
			failed=$$((failed + 1)); \
			printf "bench: %-13s FAIL  %5.1f s  %s\n" $$run $$seconds "$${last:-$$(grep -m1 '%Error' $$log)}"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every run from random values in every flop, memory and uninitialised bench variable (three seeds)
# and from all ones, the starts of the sign-off command's gate-level runs
BENCH_RANDOM_BIN := $(BENCH_DIR)/random/bench
BENCH_STARTS := seed1 seed2 seed3 ones

$(BENCH_RANDOM_BIN): $(RTL_FILES) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/random
	@echo "bench: building $(BENCH_TOP) in Verilator for random starts"
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
		--Mdir $(BENCH_DIR)/random/obj -o ../bench $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
		> $(BENCH_DIR)/random/build.log 2>&1 || { tail -20 $(BENCH_DIR)/random/build.log; exit 1; }

bench-random: $(BENCH_RANDOM_BIN) $(BENCH_CASES)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		for start in $(BENCH_STARTS); do \
			case $$start in \
				ones) options="+verilator+rand+reset+1";; \
				*) options="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; \
			esac; \
			log=$(BENCH_DIR)/random/$$run.$$start.log; \
			$(BENCH_RANDOM_BIN) $$options +test=$$run +period_ns=$(BENCH_PERIOD) $(GATE_CHECK_PLUSARG) > $$log 2>&1 || true; \
			last=$$(grep '^BENCH' $$log | tail -1 || true); \
			if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
				passed=$$((passed + 1)); printf "bench-random: %-13s %-6s pass\n" $$run $$start; \
			else \
				failed=$$((failed + 1)); \
				printf "bench-random: %-13s %-6s FAIL  %s\n" $$run $$start "$${last:-$$(grep -m1 '%Error' $$log)}"; \
			fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One case with every record printed: make bench-run TEST=split
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD) $(GATE_CHECK_PLUSARG) +verbose

# Write the cases again from the model
bench-cases:
	python3 -B model/gen_cases.py

model-check:
	cd model && python3 -B -m unittest -v test_usb test_model
