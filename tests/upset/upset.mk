# Upset injection on the router and top netlists, run from the project's root

UPSET_BUILD := build/upset
UPSET_NETLIST ?= build/noc_router/synth.v
UPSET_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
UPSET_BENCH := $(shell jq -r '.bench.files[]' designs/noc_router.json)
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
# Every bit of the buffered route words is flipped while a waiting head owns
# the word, and held until the word is loaded again. Heads queue behind the
# front only under contention, which the random runs have and the throughput
# run has not. These upsets must leave every output as it was.
UPSET_ENTRY_RUNS := random_seed1 random_seed2
UPSET_ROUTE_GAP ?= 3
UPSET_ARGS_random_seed2 := +test=random +seed=2

# Front copies
# An upset in a front copy delays its head by one cycle, which shifts the rest
# of a saturated output by one cycle until it next falls idle, so these runs
# are compared flit by flit with one cycle of slack. In the throughput run each
# input port feeds an output of its own, and a run hits every input port once:
# two upsets at one port would add up. Run BIT_VC flips that bit of that VC's
# copy at all five ports, and the 32 runs cover all 160 bits.
UPSET_FRONT := $(UPSET_BUILD)/front
UPSET_FRONT_RUNS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,$(bit)_0 $(bit)_1)
UPSET_FRONT_FIRST := 1320
UPSET_FRONT_STEP := 60
UPSET_COMPARE := python3 tests/upset/route_compare.py

upset-routes: $(foreach run,$(UPSET_ENTRY_RUNS),$(UPSET_BUILD)/$(run).entries.pass) $(UPSET_FRONT)/front.pass
	$(UPSET_TOOL) coverage $(foreach run,$(UPSET_ENTRY_RUNS),$(UPSET_BUILD)/$(run).entries.log) \
	  $(foreach run,$(UPSET_FRONT_RUNS),$(UPSET_FRONT)/$(run).log)

$(UPSET_BUILD)/routes/upset_route_targets.vh: $(UPSET_BUILD)/router.v tests/upset/upset_netlist.py
	mkdir -p $(UPSET_BUILD)/routes
	$(UPSET_TOOL) routes $< --include $@

$(UPSET_BUILD)/routes.vvp: $(UPSET_BUILD)/router.v $(UPSET_BUILD)/routes/upset_route_targets.vh tests/upset/upset_replay.v tests/upset/upset_routes.v tests/upset/upset_pins.vh
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -I$(UPSET_BUILD)/routes -o $@ -s upset_replay -s upset_routes \
	  tests/upset/upset_replay.v tests/upset/upset_routes.v $< $(UPSET_CELLS) $(UPSET_SRAM) \
	  > $(UPSET_BUILD)/routes.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_BUILD)/routes.build.log | tail -n 20; exit 1; }

$(UPSET_BUILD)/%.entries.pass: $(UPSET_BUILD)/routes.vvp $(UPSET_BUILD)/%.clean.trace
	vvp -n $< +stimulus=$(UPSET_BUILD)/record/$*.stimulus +trace=$(UPSET_BUILD)/$*.entries.trace \
	  +upset_seed=1 +upset_gap=$(UPSET_ROUTE_GAP) +upset_slots=1 \
	  +upset_log=$(UPSET_BUILD)/$*.entries.log > $(UPSET_BUILD)/$*.entries.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/$*.entries.out
	grep '^UPSET ROUTES\|^UPSET TOTAL' $(UPSET_BUILD)/$*.entries.log
	grep -q '^UPSET TOTAL [1-9]' $(UPSET_BUILD)/$*.entries.log
	$(UPSET_TOOL) compare $(UPSET_BUILD)/$*.clean.trace $(UPSET_BUILD)/$*.entries.trace
	touch $@

upset-routes-front: $(UPSET_FRONT)/front.pass

$(UPSET_FRONT)/front.pass: $(UPSET_BUILD)/routes.vvp $(UPSET_BUILD)/throughput.clean.trace tests/upset/route_compare.py
	rm -rf $(UPSET_FRONT)
	mkdir -p $(UPSET_FRONT)
	printf '%s\n' $(UPSET_FRONT_RUNS) | xargs -P $(UPSET_JOBS) -I RUN sh -c 'bit=$${1%_*}; vc=$${1#*_}; \
	  index=$$((2 * bit + vc)); \
	  vvp -n $< +stimulus=$(UPSET_BUILD)/record/throughput.stimulus +trace=$(UPSET_FRONT)/$$1.trace \
	    +upset_seed=$$((index + 1)) +upset_start=$$(($(UPSET_FRONT_FIRST) + $(UPSET_FRONT_STEP) * index)) \
	    +upset_count=5 +upset_slots=2 +upset_vc=$$vc +upset_bit=$$bit +upset_once_per_port=1 \
	    +upset_log=$(UPSET_FRONT)/$$1.log > $(UPSET_FRONT)/$$1.out 2>&1' sh RUN
	failed=0; \
	for run in $(UPSET_FRONT_RUNS); do \
	  log=$(UPSET_FRONT)/$$run; \
	  if grep -q '^UPSET REPLAY' $$log.out && grep -q '^UPSET TOTAL 5 ' $$log.log \
	    && $(UPSET_COMPARE) $(UPSET_BUILD)/throughput.clean.trace $$log.trace --log $$log.log; then :; \
	  else echo "UPSET ROUTE FAIL run $$run"; failed=$$((failed + 1)); fi; \
	done; \
	echo "UPSET FRONT $$failed of $(words $(UPSET_FRONT_RUNS)) runs failed"; \
	test $$failed -eq 0
	touch $@

# Bad inputs, each of which must fail
# Two bits of one waiting entry must change the outputs and count a discard.
# The front-copy comparison must refuse each trace pair of the cases below with
# the line in its expected.txt, and pass the one-cycle shift that they differ
# from.
UPSET_ROUTE_CASES := content two_cycles lost_credit

upset-routes-bad: $(UPSET_BUILD)/routes.vvp $(UPSET_BUILD)/random_seed1.clean.trace tests/upset/route_compare.py
	vvp -n $< +stimulus=$(UPSET_BUILD)/record/random_seed1.stimulus +trace=$(UPSET_BUILD)/routes_double.trace \
	  +upset_seed=5 +upset_start=400 +upset_count=1 +upset_double=1 +upset_slots=1 \
	  +upset_log=$(UPSET_BUILD)/routes_double.log > $(UPSET_BUILD)/routes_double.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_BUILD)/routes_double.out
	grep 'with a second bit' $(UPSET_BUILD)/routes_double.log
	$(UPSET_TOOL) flagged $(UPSET_BUILD)/random_seed1.clean.trace $(UPSET_BUILD)/routes_double.trace \
	  --log $(UPSET_BUILD)/routes_double.log
	$(UPSET_COMPARE) tests/cases/upset_routes_one_cycle/clean.trace tests/cases/upset_routes_one_cycle/upset.trace
	for case in $(UPSET_ROUTE_CASES); do \
	  pair=tests/cases/upset_routes_$$case; \
	  ! $(UPSET_COMPARE) $$pair/clean.trace $$pair/upset.trace > $(UPSET_BUILD)/routes_$$case.txt || exit 1; \
	  grep -F -f $$pair/expected.txt $(UPSET_BUILD)/routes_$$case.txt || exit 1; \
	done
	@echo "UPSET BAD PASS: the double upset in a stored route was seen, and all $(words $(UPSET_ROUTE_CASES)) bad traces were refused"

# Top netlist
# Routers are black boxes in the top's netlist, so their RTL stands in for
# them. Only the top's own copies are hit.
UPSET_TOP := $(UPSET_BUILD)/top
UPSET_TOP_NETLIST ?= build/noc_top/synth.v
UPSET_TOP_RTL := $(shell jq -r '.files[]' designs/noc_top.json)
UPSET_TOP_BENCH := $(shell jq -r '.bench.files[]' designs/noc_top.json)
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

