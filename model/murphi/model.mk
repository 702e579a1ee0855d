# Murphi models

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := transactions tracker_pipeline
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300

MURPHI_VERIFIERS := $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)

.PHONY: model $(MURPHI_MODELS:%=model-%)

model: $(MURPHI_MODELS:%=model-%)

# Generate each verifier
$(MURPHI_VERIFIERS:%=%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur is missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@echo "Generating the $* verifier"
	rumur --quiet --threads $(MURPHI_THREADS) --output $@ $<

# Compile it
$(MURPHI_VERIFIERS): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(CC) -O2 -mcx16 -pthread -o $@ $<

# Run it, keep the log and print the verdict
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%
	@echo "Checking the $* model (log in $(MURPHI_BUILD)/$*.log)"
	@timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -E "cover|error\(s\) found|No error found|states, .* rules fired" $(MURPHI_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then \
	  if [ $$status -eq 124 ]; then echo "$* model timed out after $(MURPHI_TIMEOUT) s"; fi; \
	  sed -n '/error trace for/,/End of the error trace/p' $(MURPHI_BUILD)/$*.log | head -n 200; \
	  echo "$* model FAILED"; \
	  exit 1; \
	fi; \
	echo "$* model passed"
