# Discard pulses owed at one router input, run from the project's root

OWED_BUILD := build/owed
OWED_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
OWED_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWED_MODELS := $(OWED_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(OWED_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(OWED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(OWED_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
OWED_JOBS ?= 4
OWED_TIMEOUT := 60
OWED_VERILATOR := verilator --binary --timing -j $(OWED_JOBS) --output-split 20000 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL

# The bad copy narrows the owed count to 3 bits, saturating at 7
OWED_INPUT_UNIT := build/src/rtl/noc_input_unit.v
OWED_BAD_RTL := $(filter-out $(OWED_INPUT_UNIT),$(OWED_RTL)) $(OWED_BUILD)/bad/rtl/noc_input_unit.v

.PHONY: owed-bound owed-bound-bad

# One bench per copy of the RTL: name, files
define owed_variant

$(OWED_BUILD)/$(1)/owed_bench: $(2) tests/owed/owed_bench.sv tests/owed/owed.mk
	mkdir -p $(OWED_BUILD)/$(1)
	$(OWED_VERILATOR) --top-module owed_bench --Mdir $(OWED_BUILD)/$(1)/obj -o owed_bench \
	  $(OWED_MODELS) $(2) tests/owed/owed_bench.sv > $(OWED_BUILD)/$(1)/build.log 2>&1 \
	  || { tail -n 20 $(OWED_BUILD)/$(1)/build.log; exit 1; }
	cp $(OWED_BUILD)/$(1)/obj/owed_bench $$@

endef

$(eval $(call owed_variant,good,$(OWED_RTL)))
$(eval $(call owed_variant,bad,$(OWED_BAD_RTL)))

# Five lines change: the register, its reset and hold values, the sum and the
# saturation
OWED_BAD_CASE := tests/cases/owed_narrow_count/narrow.sed

$(OWED_BUILD)/bad/rtl/noc_input_unit.v: $(OWED_INPUT_UNIT) $(OWED_BAD_CASE) tests/owed/owed.mk
	mkdir -p $(dir $@)
	sed -f $(OWED_BAD_CASE) $< > $@.new
	test $$(diff $< $@.new | grep -c '^>') -eq 5
	mv $@.new $@

owed-bound: $(OWED_BUILD)/good/owed_bench
	@timeout $(OWED_TIMEOUT) $< > $(OWED_BUILD)/good/run.log 2>&1; status=$$?; \
	grep '^owed check failed\|^OWED ' $(OWED_BUILD)/good/run.log; \
	test $$status -eq 0 && grep -q '^OWED PASS' $(OWED_BUILD)/good/run.log

# The narrowed count must be caught by the checks themselves, not by the
# watchdog or a crash
owed-bound-bad: $(OWED_BUILD)/bad/owed_bench
	@timeout $(OWED_TIMEOUT) $< > $(OWED_BUILD)/bad/run.log 2>&1; status=$$?; \
	grep '^owed check failed\|^OWED ' $(OWED_BUILD)/bad/run.log; \
	test $$status -ne 0 && grep -q '^OWED FAIL: [0-9]* checks failed' $(OWED_BUILD)/bad/run.log \
	  || { echo "OWED BOUND BAD FAIL: the owed count narrowed to 3 bits was not caught"; exit 1; }; \
	echo "OWED BOUND BAD PASS: the owed count narrowed to 3 bits loses pulses and is caught"
