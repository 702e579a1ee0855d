# Testbench in poppy

POPPY_DIR := build/bench/poppy
POPPY_FILES := $(POPPY_DIR)/files.f
POPPY_SEED ?= 1

# Timing checks of the kit's SRAM views are off: the RTL has no delays
# The RTL runs carry the clock-gating check, as the Verilator builds do.
POPPY_FLAGS := --top $(BENCH_TOP) --threads $(THREADS) -nospecify -D GATE_CHECK

.PHONY: bench-fourstate bench-fourstate-random

$(POPPY_FILES): $(RTL_FILES) $(BENCH_FILES) tools/bench.mk tb/bench.mk
	@mkdir -p $(POPPY_DIR)
	@{ for view in $(BENCH_MODELS); do echo "-v $$view"; done; \
	   for file in $(RTL_FILES) $(BENCH_FILES); do echo "$$file"; done; } > $@

# Every run in four states; a run passes when poppy exits 0 and its last BENCH line is BENCH PASS
bench-fourstate: $(POPPY_FILES)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(POPPY_DIR)/$$run.log; \
		code=0; \
		poppy sim -f $(POPPY_FILES) $(POPPY_FLAGS) --seed $(POPPY_SEED) \
			+test=$$run +period_ns=$(BENCH_PERIOD) $(GATE_CHECK_PLUSARG) > $$log 2>&1 || code=$$?; \
		last=$$(grep '^BENCH' $$log | tail -1 || true); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			passed=$$((passed + 1)); echo "bench-fourstate: $$run pass"; \
		else \
			failed=$$((failed + 1)); \
			echo "bench-fourstate: $$run FAIL (exit $$code, $$(grep -c '^ERROR' $$log || true) errors, $${last:-no BENCH line})"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every run from random flop values in the design
bench-fourstate-random: POPPY_FLAGS += --two-state=random:$(POPPY_SEED) --two-state-module $(TOP)
bench-fourstate-random: bench-fourstate
