# Protocol models, checked with rumur

HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../build/model)
THREADS ?= 4
LIMIT ?= 300

# Message model sizes: DEPTH PACKETS LENGTH DEATHS REVIVALS LINKS SOURCES
traffic_SIZES := 2 2 2 0 0 4 4
fault_SIZES := 2 1 2 1 1 4 4
pair_SIZES := 1 2 2 1 0 4 4
revival_SIZES := 1 2 1 1 1 4 4
close_SIZES := 1 2 2 2 1 1 1

RUNS := $(addprefix messages-,traffic fault pair revival close) pipeline

.PHONY: model clean
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.bin)
	@status=0; \
	for run in $(RUNS); do \
	  start=$$(date +%s); \
	  timeout $(LIMIT) $(BUILD)/$$run.bin > $(BUILD)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$$run.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(BUILD)/$$run.log; then \
	    echo "$$run: clean, $$states (wall $$seconds s)"; \
	  else \
	    echo "$$run: FAILED (exit $$code after $$seconds s), see $(BUILD)/$$run.log"; \
	    grep -v 'states explored' $(BUILD)/$$run.log | grep -E 'failed|Invariant|error' | head -5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

# Each message run is the one model with its size constants replaced
$(BUILD)/messages-%.m: $(HERE)noc_messages.m | $(BUILD)
	set -- $($*_SIZES); \
	sed -e "s/^  DEPTH: .*/  DEPTH: $$1;/" \
	    -e "s/^  PACKETS: .*/  PACKETS: $$2;/" \
	    -e "s/^  LENGTH: .*/  LENGTH: $$3;/" \
	    -e "s/^  DEATHS: .*/  DEATHS: $$4;/" \
	    -e "s/^  REVIVALS: .*/  REVIVALS: $$5;/" \
	    -e "s/^  LINKS: .*/  LINKS: $$6;/" \
	    -e "s/^  SOURCES: .*/  SOURCES: $$7;/" $< > $@

$(BUILD)/pipeline.m: $(HERE)noc_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --deadlock-detection off --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
