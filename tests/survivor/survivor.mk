# Masked survivors of the mutant check, beside the unchanged design

SURVIVOR_BUILD := build/survivor
SURVIVOR_TOOL := python3 tests/survivor/survivor.py
SURVIVOR_LEVELS := noc_router noc_top
SURVIVOR_SOURCES := $(sort $(foreach level,$(SURVIVOR_LEVELS),$(shell jq -r '.files[], .bench.files[]' designs/$(level).json)))

.PHONY: survivor survivor-bad

survivor: $(foreach level,$(SURVIVOR_LEVELS),$(SURVIVOR_BUILD)/$(level)/stand-in.pass)
survivor-bad: $(foreach level,$(SURVIVOR_LEVELS),$(SURVIVOR_BUILD)/$(level)/bad.pass)

# Variants and their instances
# Each variant renames the modules from the level's top down to the changed
# one, so that it sits beside the dut, and takes its inputs from the dut's pins.
$(SURVIVOR_BUILD)/%/variants.txt: designs/%.json tests/survivor/survivors.txt tests/survivor/survivor.py $(SURVIVOR_SOURCES)
	rm -rf $(SURVIVOR_BUILD)/$*/variants
	mkdir -p $(SURVIVOR_BUILD)/$*
	jq -r '.files[]' $< > $(SURVIVOR_BUILD)/$*/rtl.txt
	$(SURVIVOR_TOOL) variants --table tests/survivor/survivors.txt --level $* --files $(SURVIVOR_BUILD)/$*/rtl.txt \
	  --bench-top survivor_$* --out $(SURVIVOR_BUILD)/$*/variants
	cp $(SURVIVOR_BUILD)/$*/variants/variants.txt $@

# The bench's own defines and timescale, as the sign-off command builds it
$(SURVIVOR_BUILD)/%/survivor_bench: $(SURVIVOR_BUILD)/%/variants.txt tests/survivor/survivor_%.sv \
  tests/survivor/verilated_bench.mk
	rm -rf $(SURVIVOR_BUILD)/$*/obj
	verilator --cc --exe --main --timing \
	  --timescale $$(jq -r '.bench.timescale // "1ns/1ps"' designs/$*.json) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
	  $$(jq -r '(.defines // []) + (.bench.defines // []) | .[] | "-D" + .' designs/$*.json) \
	  --top-module survivor_$* --Mdir $(SURVIVOR_BUILD)/$*/obj -o survivor_bench -I$(SURVIVOR_BUILD)/$*/variants \
	  $(UPSET_SRAM) $(UPSET_CELLS) $$(cat $(SURVIVOR_BUILD)/$*/rtl.txt) $$(cat $(SURVIVOR_BUILD)/$*/variants/files.txt) \
	  $$(jq -r '.bench.files[]' designs/$*.json) tests/survivor/survivor_$*.sv \
	  > $(SURVIVOR_BUILD)/$*/build.log 2>&1 || { tail -n 20 $(SURVIVOR_BUILD)/$*/build.log; exit 1; }
	$(MAKE) -C $(SURVIVOR_BUILD)/$*/obj -f $(CURDIR)/tests/survivor/verilated_bench.mk -j $(UPSET_JOBS) \
	  MODEL=Vsurvivor_$* survivor_bench >> $(SURVIVOR_BUILD)/$*/build.log 2>&1 \
	  || { tail -n 20 $(SURVIVOR_BUILD)/$*/build.log; exit 1; }
	cp $(SURVIVOR_BUILD)/$*/obj/survivor_bench $@

# Every bench run of the design file, side by side, with the first clock's
# period added last as the sign-off command does. A run that fails is kept in
# its log, and the reports refuse it.
$(SURVIVOR_BUILD)/%/runs.done: $(SURVIVOR_BUILD)/%/survivor_bench designs/%.json
	rm -rf $(SURVIVOR_BUILD)/$*/runs
	mkdir -p $(SURVIVOR_BUILD)/$*/runs
	period=$$(jq -r '.clocks[0].period_ns' designs/$*.json); export period; \
	jq -r '.bench.plusargs | to_entries[] | "\(.key) \(.value)"' designs/$*.json \
	  | xargs -P $(UPSET_JOBS) -L 1 sh -c 'log=$(SURVIVOR_BUILD)/$*/runs/run$$0.log; \
	    echo "SURVIVOR ARGS $$*" > $$log; \
	    $(SURVIVOR_BUILD)/$*/survivor_bench "$$@" +period_ns=$$period >> $$log 2>&1; \
	    echo "SURVIVOR EXIT $$?" >> $$log'
	touch $@

$(SURVIVOR_BUILD)/%/stand-in.pass: $(SURVIVOR_BUILD)/%/runs.done
	$(SURVIVOR_TOOL) report --variants $(SURVIVOR_BUILD)/$*/variants.txt --kind stand-in \
	  --runs $$(jq '.bench.plusargs | length' designs/$*.json) $(SURVIVOR_BUILD)/$*/runs/*.log
	touch $@

$(SURVIVOR_BUILD)/%/bad.pass: $(SURVIVOR_BUILD)/%/runs.done
	$(SURVIVOR_TOOL) report --variants $(SURVIVOR_BUILD)/$*/variants.txt --kind bad \
	  --runs $$(jq '.bench.plusargs | length' designs/$*.json) $(SURVIVOR_BUILD)/$*/runs/*.log
	touch $@

.PRECIOUS: $(SURVIVOR_BUILD)/%/variants.txt $(SURVIVOR_BUILD)/%/survivor_bench $(SURVIVOR_BUILD)/%/runs.done
