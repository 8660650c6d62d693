# Upset injection on the router netlist, run from the project's root

UPSET_BUILD := build/upset
UPSET_NETLIST ?= build/noc_router/synth.v
UPSET_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
UPSET_BENCH := tb/noc_ref_pkg.sv tb/noc_router_tb.sv
UPSET_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UPSET_CELLS := $(UPSET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(UPSET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UPSET_SRAM := $(UPSET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(UPSET_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UPSET_LIBERTY := $(UPSET_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(UPSET_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
UPSET_TOOL := python3 tests/upset/upset_netlist.py
UPSET_GAP ?= 4

# Bench runs to replay
UPSET_RUNS := throughput random_seed1
UPSET_ARGS_throughput := +test=throughput
UPSET_ARGS_random_seed1 := +test=random +seed=1

.PHONY: upset-router upset-bad

upset-router: $(UPSET_BUILD)/structure.txt $(foreach run,$(UPSET_RUNS),$(UPSET_BUILD)/$(run).upset.pass)

# Netlist, copied so that a new synthesis cannot change it under a run
$(UPSET_BUILD)/router.v: $(UPSET_NETLIST)
	mkdir -p $(UPSET_BUILD)
	test -s $<
	cp $< $@

# Copies that the RTL holds, with keep_hierarchy left standing by flatten
$(UPSET_BUILD)/expected.txt: $(UPSET_RTL)
	mkdir -p $(UPSET_BUILD)
	yosys -q -l $(UPSET_BUILD)/expected.log \
	  -p "$(foreach lib,$(UPSET_LIBERTY),read_liberty -lib $(lib);) read_verilog -sv $(UPSET_RTL); hierarchy -top noc_router; flatten; select -write $@ t:*noc_tmr_copy*"
	test -s $@

# Three copies and a voter for every triplicated register
$(UPSET_BUILD)/structure.txt: $(UPSET_BUILD)/router.v $(UPSET_BUILD)/expected.txt tests/upset/upset_netlist.py
	$(UPSET_TOOL) check $< --expected $(UPSET_BUILD)/expected.txt --report $@.new
	mv $@.new $@

$(UPSET_BUILD)/upset_targets.vh: $(UPSET_BUILD)/router.v tests/upset/upset_netlist.py
	$(UPSET_TOOL) targets $< --include $@ --list $(UPSET_BUILD)/targets.txt

# Bench on the RTL with a recorder of every pin
# The bench does not build in Icarus (unpacked structs, classes, queues), so we
# record its pins under Verilator and replay them on the netlist. The output
# traces then show that the bench would have seen the same router.
$(UPSET_BUILD)/record/upset_record: $(UPSET_RTL) $(UPSET_BENCH) tests/upset/upset_record.sv tests/upset/upset_pins.vh
	mkdir -p $(UPSET_BUILD)/record
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL \
	  --top-module upset_record --Mdir $(UPSET_BUILD)/record/obj -o upset_record -Itests/upset \
	  $(UPSET_SRAM) $(UPSET_CELLS) $(UPSET_RTL) $(UPSET_BENCH) tests/upset/upset_record.sv \
	  > $(UPSET_BUILD)/record/build.log 2>&1 || { tail -n 20 $(UPSET_BUILD)/record/build.log; exit 1; }
	cp $(UPSET_BUILD)/record/obj/upset_record $@

$(UPSET_BUILD)/record/%.stimulus: $(UPSET_BUILD)/record/upset_record
	$< $(UPSET_ARGS_$*) +stimulus=$@.new +trace=$(UPSET_BUILD)/record/$*.trace > $(UPSET_BUILD)/record/$*.log 2>&1
	grep -q '^BENCH PASS' $(UPSET_BUILD)/record/$*.log
	! grep -q 'BENCH FAIL' $(UPSET_BUILD)/record/$*.log
	mv $@.new $@

# Gate-level replay with and without upsets
$(UPSET_BUILD)/replay.vvp: $(UPSET_BUILD)/router.v tests/upset/upset_replay.v tests/upset/upset_pins.vh
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -o $@ -s upset_replay tests/upset/upset_replay.v \
	  $< $(UPSET_CELLS) $(UPSET_SRAM) > $(UPSET_BUILD)/replay.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_BUILD)/replay.build.log | tail -n 20; exit 1; }

$(UPSET_BUILD)/inject.vvp: $(UPSET_BUILD)/router.v $(UPSET_BUILD)/upset_targets.vh tests/upset/upset_replay.v tests/upset/upset_inject.v tests/upset/upset_pins.vh
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -I$(UPSET_BUILD) -o $@ -s upset_replay -s upset_inject \
	  tests/upset/upset_replay.v tests/upset/upset_inject.v $< $(UPSET_CELLS) $(UPSET_SRAM) \
	  > $(UPSET_BUILD)/inject.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_BUILD)/inject.build.log | tail -n 20; exit 1; }

$(UPSET_BUILD)/%.clean.trace: $(UPSET_BUILD)/replay.vvp $(UPSET_BUILD)/record/%.stimulus
	vvp -n $< +stimulus=$(UPSET_BUILD)/record/$*.stimulus +trace=$@.new > $(UPSET_BUILD)/$*.clean.log 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/$*.clean.log
	$(UPSET_TOOL) compare $(UPSET_BUILD)/record/$*.trace $@.new
	mv $@.new $@

$(UPSET_BUILD)/%.upset.pass: $(UPSET_BUILD)/inject.vvp $(UPSET_BUILD)/%.clean.trace
	vvp -n $< +stimulus=$(UPSET_BUILD)/record/$*.stimulus +trace=$(UPSET_BUILD)/$*.upset.trace \
	  +upset_seed=1 +upset_gap=$(UPSET_GAP) +upset_log=$(UPSET_BUILD)/$*.upset.log > $(UPSET_BUILD)/$*.upset.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/$*.upset.out
	grep '^UPSET TOTAL' $(UPSET_BUILD)/$*.upset.log
	$(UPSET_TOOL) compare $(UPSET_BUILD)/$*.clean.trace $(UPSET_BUILD)/$*.upset.trace
	touch $@

# Bad inputs, each of which must fail
# A merged register must fail the structure check, and two copies flipped
# together must change the outputs.
upset-bad: $(UPSET_BUILD)/router.v $(UPSET_BUILD)/expected.txt $(UPSET_BUILD)/inject.vvp $(UPSET_BUILD)/throughput.clean.trace
	sed -f tests/cases/upset_merged_copies/merge.sed $(UPSET_BUILD)/router.v > $(UPSET_BUILD)/merged.v
	! cmp -s $(UPSET_BUILD)/router.v $(UPSET_BUILD)/merged.v
	! $(UPSET_TOOL) check $(UPSET_BUILD)/merged.v --expected $(UPSET_BUILD)/expected.txt \
	  --report $(UPSET_BUILD)/merged.txt > /dev/null
	grep "u_control.u_vote: two voter inputs come from one copy" $(UPSET_BUILD)/merged.txt
	class=$$(awk -v name="$$(cat tests/cases/upset_double_copy/class)" \
	  '$$1 == "class" { label = $$3; for (i = 4; i <= NF; i++) label = label " " $$i; if (label == name) print $$2 }' \
	  $(UPSET_BUILD)/targets.txt); \
	test -n "$$class"; \
	vvp -n $(UPSET_BUILD)/inject.vvp +stimulus=$(UPSET_BUILD)/record/throughput.stimulus \
	  +trace=$(UPSET_BUILD)/double.trace +upset_log=$(UPSET_BUILD)/double.log +upset_class=$$class \
	  $$(cat tests/cases/upset_double_copy/plusargs) > $(UPSET_BUILD)/double.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/double.out
	! $(UPSET_TOOL) compare $(UPSET_BUILD)/throughput.clean.trace $(UPSET_BUILD)/double.trace
	@echo "UPSET BAD PASS: both bad inputs were refused"

.PRECIOUS: $(UPSET_BUILD)/record/%.stimulus $(UPSET_BUILD)/%.clean.trace
