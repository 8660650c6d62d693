# Side-by-side bench runs of one mutant that the sign-off command's proof
# leaves undecided in some runs: arbiter copy 0 of the router's allocator with
# bit 0 of the constant in 'last - 5'd1' inverted for output 3 (rtl/noc_arbiter.v,
# after_last). The router's RTL with that change in copy 0 alone and the RTL as
# it is run every bench run of the router's design file under the pin recorder
# of the upset check, and every output pin must match in every cycle. The bad
# input makes the same change in all three copies, which must show at the pins.

SURVIVOR_BUILD := build/survivor
SURVIVOR_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
SURVIVOR_RUNS := $(shell jq -r '.bench.plusargs | keys[]' designs/noc_router.json)
SURVIVOR_VERILATOR := verilator --binary --timing -j $(UPSET_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL --top-module upset_record -Itests/upset

.PHONY: survivor survivor-bad

survivor: $(SURVIVOR_BUILD)/copy0.pass
survivor-bad: $(SURVIVOR_BUILD)/all_copies.refused

# RTL variants: the mutated arbiter as a module of its own, and the allocator
# instantiating it in copy 0 (copy0) or in every copy (all_copies)
$(SURVIVOR_BUILD)/%/rtl.done: $(SURVIVOR_RTL) tests/survivor/mutate.sh
	rm -rf $(SURVIVOR_BUILD)/$*
	mkdir -p $(SURVIVOR_BUILD)/$*
	bash tests/survivor/mutate.sh $* $(SURVIVOR_BUILD)/$* $(SURVIVOR_RTL)
	touch $@

$(SURVIVOR_BUILD)/asis/upset_record: $(SURVIVOR_RTL) $(UPSET_BENCH) tests/upset/upset_record.sv tests/upset/upset_pins.vh
	mkdir -p $(SURVIVOR_BUILD)/asis
	$(SURVIVOR_VERILATOR) --Mdir $(SURVIVOR_BUILD)/asis/obj -o upset_record \
	  $(UPSET_SRAM) $(UPSET_CELLS) $(SURVIVOR_RTL) $(UPSET_BENCH) tests/upset/upset_record.sv \
	  > $(SURVIVOR_BUILD)/asis/build.log 2>&1 || { tail -n 20 $(SURVIVOR_BUILD)/asis/build.log; exit 1; }
	cp $(SURVIVOR_BUILD)/asis/obj/upset_record $@

$(SURVIVOR_BUILD)/copy0/upset_record $(SURVIVOR_BUILD)/all_copies/upset_record: $(SURVIVOR_BUILD)/%/upset_record: \
  $(SURVIVOR_BUILD)/%/rtl.done $(UPSET_BENCH) tests/upset/upset_record.sv tests/upset/upset_pins.vh
	$(SURVIVOR_VERILATOR) --Mdir $(SURVIVOR_BUILD)/$*/obj -o upset_record \
	  $(UPSET_SRAM) $(UPSET_CELLS) $$(cat $(SURVIVOR_BUILD)/$*/files.txt) $(UPSET_BENCH) tests/upset/upset_record.sv \
	  > $(SURVIVOR_BUILD)/$*/build.log 2>&1 || { tail -n 20 $(SURVIVOR_BUILD)/$*/build.log; exit 1; }
	cp $(SURVIVOR_BUILD)/$*/obj/upset_record $@

# Every bench run of the design file on one variant; the bench must pass
$(SURVIVOR_BUILD)/%/traces.done: $(SURVIVOR_BUILD)/%/upset_record
	for run in $(SURVIVOR_RUNS); do \
	  args=$$(jq -r ".bench.plusargs[$$run]" designs/noc_router.json); \
	  $< $$args +stimulus=$(SURVIVOR_BUILD)/$*/run$$run.stimulus +trace=$(SURVIVOR_BUILD)/$*/run$$run.trace \
	    > $(SURVIVOR_BUILD)/$*/run$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(SURVIVOR_BUILD)/$*/run$$run.log && ! grep -q 'BENCH FAIL' $(SURVIVOR_BUILD)/$*/run$$run.log \
	    || { echo "survivor: bench run $$run ($$args) did not pass on $*"; exit 1; }; \
	done
	touch $@

# Copy 0 alone: every run's output trace equals the unmutated one
$(SURVIVOR_BUILD)/copy0.pass: $(SURVIVOR_BUILD)/asis/traces.done $(SURVIVOR_BUILD)/copy0/traces.done
	cycles=0; \
	for run in $(SURVIVOR_RUNS); do \
	  $(UPSET_TOOL) compare $(SURVIVOR_BUILD)/asis/run$$run.trace $(SURVIVOR_BUILD)/copy0/run$$run.trace || exit 1; \
	  cycles=$$((cycles + $$(wc -l < $(SURVIVOR_BUILD)/asis/run$$run.trace))); \
	done; \
	echo "SURVIVOR PASS arbiter copy 0 mutant: outputs equal in every cycle of $(words $(SURVIVOR_RUNS)) bench runs ($$cycles cycles)"
	touch $@

# All three copies: some run's outputs differ, or the bench fails
$(SURVIVOR_BUILD)/all_copies.refused: $(SURVIVOR_BUILD)/asis/traces.done $(SURVIVOR_BUILD)/all_copies/upset_record
	differ=0; \
	for run in $(SURVIVOR_RUNS); do \
	  args=$$(jq -r ".bench.plusargs[$$run]" designs/noc_router.json); \
	  $(SURVIVOR_BUILD)/all_copies/upset_record $$args +stimulus=$(SURVIVOR_BUILD)/all_copies/run$$run.stimulus \
	    +trace=$(SURVIVOR_BUILD)/all_copies/run$$run.trace > $(SURVIVOR_BUILD)/all_copies/run$$run.log 2>&1; \
	  if ! $(UPSET_TOOL) compare $(SURVIVOR_BUILD)/asis/run$$run.trace $(SURVIVOR_BUILD)/all_copies/run$$run.trace > /dev/null; then \
	    differ=$$((differ + 1)); \
	  fi; \
	done; \
	echo "survivor bad input: outputs differ in $$differ of $(words $(SURVIVOR_RUNS)) runs with the change in all three copies"; \
	test $$differ -gt 0
	touch $@
