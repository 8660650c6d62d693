# Upset injection on the router and top netlists, run from the project's root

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
UPSET_JOBS ?= 4

# Bench runs to replay
UPSET_RUNS := throughput random_seed1
UPSET_ARGS_throughput := +test=throughput
UPSET_ARGS_random_seed1 := +test=random +seed=1

.PHONY: upset-router upset-bad upset-routes upset-routes-front upset-routes-bad upset-top upset-top-bad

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
	verilator --binary --timing -j $(UPSET_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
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

# Stored route words
# Every bit of the buffered route words and of the front copies is flipped
# while a waiting head owns the word, and held until the word is loaded again.
# The buffer entries and the front copies run apart, so that a failure names
# its place. Heads queue behind the front only under contention, which the
# random runs have and the throughput run has not.
UPSET_ENTRY_RUNS := random_seed1 random_seed2
UPSET_FRONT_RUNS := throughput
UPSET_ROUTE_GAP ?= 3
UPSET_SLOTS_entries := 1
UPSET_SLOTS_front := 2
UPSET_ARGS_random_seed2 := +test=random +seed=2

upset-routes: $(foreach run,$(UPSET_ENTRY_RUNS),$(UPSET_BUILD)/$(run).entries.pass) \
  $(foreach run,$(UPSET_FRONT_RUNS),$(UPSET_BUILD)/$(run).front.pass)
	$(UPSET_TOOL) coverage $(foreach run,$(UPSET_ENTRY_RUNS),$(UPSET_BUILD)/$(run).entries.log) \
	  $(foreach run,$(UPSET_FRONT_RUNS),$(UPSET_BUILD)/$(run).front.log)

$(UPSET_BUILD)/routes/upset_route_targets.vh: $(UPSET_BUILD)/router.v tests/upset/upset_netlist.py
	mkdir -p $(UPSET_BUILD)/routes
	$(UPSET_TOOL) routes $< --include $@

$(UPSET_BUILD)/routes.vvp: $(UPSET_BUILD)/router.v $(UPSET_BUILD)/routes/upset_route_targets.vh tests/upset/upset_replay.v tests/upset/upset_routes.v tests/upset/upset_pins.vh
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -I$(UPSET_BUILD)/routes -o $@ -s upset_replay -s upset_routes \
	  tests/upset/upset_replay.v tests/upset/upset_routes.v $< $(UPSET_CELLS) $(UPSET_SRAM) \
	  > $(UPSET_BUILD)/routes.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_BUILD)/routes.build.log | tail -n 20; exit 1; }

define UPSET_ROUTE_RULE
$(UPSET_BUILD)/%.$(1).pass: $(UPSET_BUILD)/routes.vvp $(UPSET_BUILD)/%.clean.trace
	vvp -n $$< +stimulus=$(UPSET_BUILD)/record/$$*.stimulus +trace=$(UPSET_BUILD)/$$*.$(1).trace \
	  +upset_seed=1 +upset_gap=$(UPSET_ROUTE_GAP) +upset_slots=$(UPSET_SLOTS_$(1)) \
	  +upset_log=$(UPSET_BUILD)/$$*.$(1).log > $(UPSET_BUILD)/$$*.$(1).out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/$$*.$(1).out
	grep '^UPSET ROUTES\|^UPSET TOTAL' $(UPSET_BUILD)/$$*.$(1).log
	grep -q '^UPSET TOTAL [1-9]' $(UPSET_BUILD)/$$*.$(1).log
	$(UPSET_TOOL) compare $(UPSET_BUILD)/$$*.clean.trace $(UPSET_BUILD)/$$*.$(1).trace
	touch $$@
endef

$(eval $(call UPSET_ROUTE_RULE,entries))
$(eval $(call UPSET_ROUTE_RULE,front))

# One upset in a front copy per run, each judged twice: cycle for cycle, and
# by the packets, credits and events that every port hands out in any cycle
UPSET_FRONT_STARTS := 1320 1600 1900 2200 2500 2800 3100 3400

upset-routes-front: $(UPSET_BUILD)/routes.vvp $(UPSET_BUILD)/throughput.clean.trace
	mkdir -p $(UPSET_BUILD)/front
	printf '%s\n' $(UPSET_FRONT_STARTS) | xargs -P 4 -I START sh -c 'vvp -n $< \
	  +stimulus=$(UPSET_BUILD)/record/throughput.stimulus +trace=$(UPSET_BUILD)/front/START.trace \
	  +upset_seed=START +upset_start=START +upset_count=1 +upset_slots=2 \
	  +upset_log=$(UPSET_BUILD)/front/START.log > $(UPSET_BUILD)/front/START.out 2>&1'
	for start in $(UPSET_FRONT_STARTS); do \
	  log=$(UPSET_BUILD)/front/$$start; \
	  grep -q '^UPSET REPLAY' $$log.out || exit 1; \
	  echo "$$(grep '^cycle' $$log.log)"; \
	  $(UPSET_TOOL) compare $(UPSET_BUILD)/throughput.clean.trace $$log.trace | head -n 1; \
	  $(UPSET_TOOL) delivered $(UPSET_BUILD)/throughput.clean.trace $$log.trace || failed=1; \
	done; \
	test -z "$$failed"

# Two bits of one waiting entry must change the outputs and count a discard
upset-routes-bad: $(UPSET_BUILD)/routes.vvp $(UPSET_BUILD)/random_seed1.clean.trace
	vvp -n $< +stimulus=$(UPSET_BUILD)/record/random_seed1.stimulus +trace=$(UPSET_BUILD)/routes_double.trace \
	  +upset_seed=5 +upset_start=400 +upset_count=1 +upset_double=1 +upset_slots=1 \
	  +upset_log=$(UPSET_BUILD)/routes_double.log > $(UPSET_BUILD)/routes_double.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/routes_double.out
	grep 'with a second bit' $(UPSET_BUILD)/routes_double.log
	$(UPSET_TOOL) flagged $(UPSET_BUILD)/random_seed1.clean.trace $(UPSET_BUILD)/routes_double.trace \
	  --log $(UPSET_BUILD)/routes_double.log
	@echo "UPSET BAD PASS: the double upset in a stored route was seen"

# Top netlist
# Routers are black boxes in the top's netlist, so their RTL stands in for
# them. Only the top's own copies are hit.
UPSET_TOP := $(UPSET_BUILD)/top
UPSET_TOP_NETLIST ?= build/noc_top/synth.v
UPSET_TOP_RTL := $(shell jq -r '.files[]' designs/noc_top.json)
UPSET_TOP_BENCH := tb/noc_ref_pkg.sv tb/noc_top_bench_pkg.sv tb/noc_top_tb.sv
UPSET_TOP_CLOCKS := clk_noc=upset_top_replay.clk_noc,clk_cfg=upset_top_replay.clk_cfg
UPSET_TOP_TOOL := $(UPSET_TOOL) targets --top noc_top --path upset_top_replay.dut --clocks $(UPSET_TOP_CLOCKS)
UPSET_TOP_GAP ?= 4

UPSET_TOP_RUNS := workload bist
UPSET_TOP_ARGS_workload := +test=workload
UPSET_TOP_ARGS_bist := +test=bist

upset-top: $(UPSET_TOP)/structure.txt $(foreach run,$(UPSET_TOP_RUNS),$(UPSET_TOP)/$(run).upset.pass) \
  $(UPSET_TOP)/workload.hold.pass

$(UPSET_TOP)/top.v: $(UPSET_TOP_NETLIST)
	mkdir -p $(UPSET_TOP)
	test -s $<
	cp $< $@

# The voted reset and configuration request synchronizers count as copies
# beside noc_tmr_copy
$(UPSET_TOP)/expected.txt: $(UPSET_TOP_RTL)
	mkdir -p $(UPSET_TOP)
	yosys -q -l $(UPSET_TOP)/expected.log \
	  -p "$(foreach lib,$(UPSET_LIBERTY),read_liberty -lib $(lib);) read_verilog -sv $(UPSET_TOP_RTL); hierarchy -top noc_top; blackbox noc_router; flatten; select -write $@ t:*noc_tmr_copy* t:noc_sync2 c:u_reset_* c:u_cfg_port.u_sync_request_* %u %i"
	test -s $@

$(UPSET_TOP)/structure.txt: $(UPSET_TOP)/top.v $(UPSET_TOP)/expected.txt tests/upset/upset_netlist.py
	$(UPSET_TOOL) check $< --top noc_top --expected $(UPSET_TOP)/expected.txt --report $@.new
	mv $@.new $@

$(UPSET_TOP)/upset_targets.vh: $(UPSET_TOP)/top.v tests/upset/upset_netlist.py
	$(UPSET_TOP_TOOL) $< --include $@ --list $(UPSET_TOP)/targets.txt

$(UPSET_TOP)/record/upset_top_record: $(UPSET_TOP_RTL) $(UPSET_TOP_BENCH) tests/upset/upset_top_record.sv tests/upset/upset_top_pins.vh
	mkdir -p $(UPSET_TOP)/record
	verilator --binary --timing -j $(UPSET_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL \
	  --top-module upset_top_record --Mdir $(UPSET_TOP)/record/obj -o upset_top_record -Itests/upset \
	  $(UPSET_SRAM) $(UPSET_CELLS) $(UPSET_TOP_RTL) $(UPSET_TOP_BENCH) tests/upset/upset_top_record.sv \
	  > $(UPSET_TOP)/record/build.log 2>&1 || { tail -n 20 $(UPSET_TOP)/record/build.log; exit 1; }
	cp $(UPSET_TOP)/record/obj/upset_top_record $@

$(UPSET_TOP)/record/%.stimulus: $(UPSET_TOP)/record/upset_top_record
	$< $(UPSET_TOP_ARGS_$*) +stimulus=$@.new +trace=$(UPSET_TOP)/record/$*.trace > $(UPSET_TOP)/record/$*.log 2>&1
	grep -q '^BENCH PASS' $(UPSET_TOP)/record/$*.log
	! grep -q 'BENCH FAIL' $(UPSET_TOP)/record/$*.log
	mv $@.new $@

UPSET_TOP_MODELS := $(UPSET_RTL) $(UPSET_CELLS) $(UPSET_SRAM)

$(UPSET_TOP)/replay.vvp: $(UPSET_TOP)/top.v tests/upset/upset_top_replay.v tests/upset/upset_top_pins.vh $(UPSET_RTL)
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -o $@ -s upset_top_replay tests/upset/upset_top_replay.v \
	  $< $(UPSET_TOP_MODELS) > $(UPSET_TOP)/replay.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_TOP)/replay.build.log | tail -n 20; exit 1; }

$(UPSET_TOP)/inject.vvp: $(UPSET_TOP)/top.v $(UPSET_TOP)/upset_targets.vh tests/upset/upset_top_replay.v tests/upset/upset_inject.v tests/upset/upset_top_pins.vh $(UPSET_RTL)
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -I$(UPSET_TOP) -o $@ -s upset_top_replay -s upset_inject \
	  tests/upset/upset_top_replay.v tests/upset/upset_inject.v $< $(UPSET_TOP_MODELS) \
	  > $(UPSET_TOP)/inject.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_TOP)/inject.build.log | tail -n 20; exit 1; }

$(UPSET_TOP)/%.clean.trace: $(UPSET_TOP)/replay.vvp $(UPSET_TOP)/record/%.stimulus
	vvp -n $< +stimulus=$(UPSET_TOP)/record/$*.stimulus +trace=$@.new > $(UPSET_TOP)/$*.clean.log 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_TOP)/$*.clean.log
	$(UPSET_TOOL) compare $(UPSET_TOP)/record/$*.trace $@.new
	mv $@.new $@

# Injection starts in reset, so that some upsets meet the release of the synchronizers
$(UPSET_TOP)/%.upset.pass: $(UPSET_TOP)/inject.vvp $(UPSET_TOP)/%.clean.trace
	vvp -n $< +stimulus=$(UPSET_TOP)/record/$*.stimulus +trace=$(UPSET_TOP)/$*.upset.trace \
	  +upset_seed=1 +upset_start=1 +upset_gap=$(UPSET_TOP_GAP) +upset_log=$(UPSET_TOP)/$*.upset.log \
	  > $(UPSET_TOP)/$*.upset.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_TOP)/$*.upset.out
	grep '^UPSET CLASS\|^UPSET TOTAL' $(UPSET_TOP)/$*.upset.log
	grep -q '^UPSET TOTAL [1-9]' $(UPSET_TOP)/$*.upset.log
	$(UPSET_TOOL) compare $(UPSET_TOP)/$*.clean.trace $(UPSET_TOP)/$*.upset.trace
	touch $@

# Settings held wrong in one copy for the whole workload
$(UPSET_TOP)/hold.vvp: $(UPSET_TOP)/top.v tests/upset/upset_top_replay.v tests/upset/upset_top_hold.v tests/upset/upset_top_pins.vh $(UPSET_RTL)
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -o $@ -s upset_top_replay -s upset_top_hold \
	  tests/upset/upset_top_replay.v tests/upset/upset_top_hold.v $< $(UPSET_TOP_MODELS) \
	  > $(UPSET_TOP)/hold.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_TOP)/hold.build.log | tail -n 20; exit 1; }

$(UPSET_TOP)/workload.hold.pass: $(UPSET_TOP)/hold.vvp $(UPSET_TOP)/workload.clean.trace
	vvp -n $< +stimulus=$(UPSET_TOP)/record/workload.stimulus +trace=$(UPSET_TOP)/workload.hold.trace \
	  +hold_copies=1 > $(UPSET_TOP)/workload.hold.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_TOP)/workload.hold.out
	grep '^UPSET HOLD' $(UPSET_TOP)/workload.hold.out
	$(UPSET_TOOL) compare $(UPSET_TOP)/workload.clean.trace $(UPSET_TOP)/workload.hold.trace
	touch $@

# Bad inputs, each of which must fail
# One reset synchronizer copy drives two voter inputs, two copies of the reset
# synchronizers flipped together must reset the network, and two copies of the
# settings held wrong must change the outputs.
upset-top-bad: $(UPSET_TOP)/top.v $(UPSET_TOP)/expected.txt $(UPSET_TOP)/inject.vvp $(UPSET_TOP)/hold.vvp \
  $(UPSET_TOP)/workload.clean.trace
	sed '/\\u_reset_noc\.u_vote /,/);/ s/u_reset_noc\.released\[[12]\]/u_reset_noc.released[0]/' \
	  $(UPSET_TOP)/top.v > $(UPSET_TOP)/merged.v
	! cmp -s $(UPSET_TOP)/top.v $(UPSET_TOP)/merged.v
	! $(UPSET_TOOL) check $(UPSET_TOP)/merged.v --top noc_top --expected $(UPSET_TOP)/expected.txt \
	  --report $(UPSET_TOP)/merged.txt > /dev/null
	grep "u_reset_noc.u_vote: two voter inputs come from one copy" $(UPSET_TOP)/merged.txt
	class=$$(awk '$$1 == "class" && $$3 == "reset" && $$4 == "synchronizers" && NF == 4 { print $$2 }' \
	  $(UPSET_TOP)/targets.txt); \
	test -n "$$class"; \
	vvp -n $(UPSET_TOP)/inject.vvp +stimulus=$(UPSET_TOP)/record/workload.stimulus \
	  +trace=$(UPSET_TOP)/double.trace +upset_log=$(UPSET_TOP)/double.log +upset_class=$$class \
	  +upset_double=1 +upset_seed=3 +upset_start=200 > $(UPSET_TOP)/double.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_TOP)/double.out
	! $(UPSET_TOOL) compare $(UPSET_TOP)/workload.clean.trace $(UPSET_TOP)/double.trace
	vvp -n $(UPSET_TOP)/hold.vvp +stimulus=$(UPSET_TOP)/record/workload.stimulus \
	  +trace=$(UPSET_TOP)/hold_double.trace +hold_copies=2 > $(UPSET_TOP)/hold_double.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_TOP)/hold_double.out
	! $(UPSET_TOOL) compare $(UPSET_TOP)/workload.clean.trace $(UPSET_TOP)/hold_double.trace
	@echo "UPSET TOP BAD PASS: all three bad inputs were refused"

.PRECIOUS: $(UPSET_BUILD)/record/%.stimulus $(UPSET_BUILD)/%.clean.trace \
  $(UPSET_TOP)/record/%.stimulus $(UPSET_TOP)/%.clean.trace

