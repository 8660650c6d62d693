# Upset injection on the ECO's top netlist, run from the project's root

# Read once, whether the Makefile includes this file or it is named with -f
ifndef UPSET_ECO_READ
UPSET_ECO_READ := 1

ECO_SYNTH ?= build/noc_top_eco/synth.v
ECO_UPSET := build/noc_top_eco/upset
ECO_UPSET_BAD := $(ECO_UPSET)/bad
ECO_ROUTER_RTL = $(addprefix build/noc_top_eco/src/,$(shell jq -r '.files[]' designs/noc_router.json))
ECO_BAD_BENCH = $(addprefix $(ECO_UPSET_BAD)/src/,$(shell jq -r '.bench.files[]' designs/noc_top.json))

# The rules of upset.mk run again in a second make on other netlists, sources
# and build folders, so that the release's own targets stay as they are.
UPSET_ECO_MAKE = $(MAKE) --no-print-directory -f Makefile -f tests/upset/upset_eco.mk

.PHONY: eco-upset-top eco-upset-top-bad upset-top-counters upset-top-counters-bad

# Released classes on the workload and bist runs, then the counter flops on
# the counters run
eco-upset-top: build/noc_top_eco/src/patched.txt
	$(UPSET_ECO_MAKE) upset-top upset-top-counters UPSET_BUILD=$(ECO_UPSET) UPSET_TOP_NETLIST=$(ECO_SYNTH) \
	  UPSET_RTL="$(ECO_ROUTER_RTL)" UPSET_TOP_RTL="$(ECO_RTL)" UPSET_TOP_BENCH="$(ECO_BENCH)" \
	  UPSET_COUNTERS_PARITY=--parity

# Bad input: the released netlist and RTL, which lack the parity bits, under
# the same counter upsets must mark a port dead. The link error counts are then
# hit alone, because the mesh ports that they kill have no ready pin, and the
# outputs must still change.
eco-upset-top-bad: $(ECO_UPSET_BAD)/src/patched.txt
	$(UPSET_ECO_MAKE) upset-top-counters-bad UPSET_BUILD=$(ECO_UPSET_BAD) UPSET_TOP_NETLIST=build/noc_top/synth.v \
	  UPSET_TOP_BENCH="$(ECO_BAD_BENCH)"

# Released bench with the counters run added and nothing else
$(ECO_UPSET_BAD)/src/patched.txt: $(wildcard tb/*.sv) eco/noc_top_tb.patch
	rm -rf $(ECO_UPSET_BAD)/src
	mkdir -p $(ECO_UPSET_BAD)/src
	cp -r tb $(ECO_UPSET_BAD)/src/
	patch -p1 -d $(ECO_UPSET_BAD)/src --no-backup-if-mismatch < eco/noc_top_tb.patch > /dev/null
	cd $(ECO_UPSET_BAD)/src && sha256sum tb/*.sv > patched.txt

# Counter flops
# These rules serve the second make, where UPSET_BUILD names the build folder.
# Every flop of the link error counts, the heartbeat counts, their parity bits
# and the heartbeat pin registers is hit in turn inside the bench's healthy
# window, whose start and end the bench prints.
UPSET_COUNTERS := $(UPSET_BUILD)/top
UPSET_COUNTERS_GAP ?= 3
UPSET_COUNTERS_PARITY ?=
UPSET_TOP_ARGS_counters := +test=counters

$(UPSET_COUNTERS)/upset_counters_targets.vh: $(UPSET_COUNTERS)/top.v tests/upset/upset_netlist.py
	$(UPSET_TOOL) counters $< $(UPSET_COUNTERS_PARITY) --include $@ --list $(UPSET_COUNTERS)/counters_targets.txt

$(UPSET_COUNTERS)/counters.vvp: $(UPSET_COUNTERS)/top.v $(UPSET_COUNTERS)/upset_counters_targets.vh \
  tests/upset/upset_top_replay.v tests/upset/upset_counters_inject.v tests/upset/upset_top_pins.vh $(UPSET_RTL)
	iverilog -g2012 -DFUNCTIONAL -Itests/upset -I$(UPSET_COUNTERS) -o $@ -s upset_top_replay -s upset_counters_inject \
	  tests/upset/upset_top_replay.v tests/upset/upset_counters_inject.v $< $(UPSET_TOP_MODELS) \
	  > $(UPSET_COUNTERS)/counters.build.log 2>&1 \
	  || { grep -v ifnone $(UPSET_COUNTERS)/counters.build.log | tail -n 20; exit 1; }

$(UPSET_COUNTERS)/counters.window: $(UPSET_COUNTERS)/record/counters.stimulus
	awk '$$1 == "FIGURE" && $$2 == "counters_window_start_ns" { start = $$3 } \
	  $$1 == "FIGURE" && $$2 == "counters_window_end_ns" { end = $$3 } \
	  END { if (start == "" || end == "" || end <= start) exit 1; print "+upset_start_ns=" start " +upset_end_ns=" end }' \
	  $(UPSET_COUNTERS)/record/counters.log > $@.new
	mv $@.new $@

upset-top-counters: $(UPSET_COUNTERS)/counters.flops.pass

$(UPSET_COUNTERS)/counters.flops.pass: $(UPSET_COUNTERS)/counters.vvp $(UPSET_COUNTERS)/counters.clean.trace \
  $(UPSET_COUNTERS)/counters.window
	vvp -n $< +stimulus=$(UPSET_COUNTERS)/record/counters.stimulus +trace=$(UPSET_COUNTERS)/counters.flops.trace \
	  +upset_seed=1 +upset_gap=$(UPSET_COUNTERS_GAP) $$(cat $(UPSET_COUNTERS)/counters.window) \
	  +upset_log=$(UPSET_COUNTERS)/counters.flops.log > $(UPSET_COUNTERS)/counters.flops.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_COUNTERS)/counters.flops.out
	grep '^UPSET CLASS\|^UPSET TOTAL' $(UPSET_COUNTERS)/counters.flops.log
	grep -q '^UPSET TOTAL [1-9]' $(UPSET_COUNTERS)/counters.flops.log
	! grep '^UPSET FAIL\|^UPSET MISSED' $(UPSET_COUNTERS)/counters.flops.log
	$(UPSET_TOOL) compare $(UPSET_COUNTERS)/counters.clean.trace $(UPSET_COUNTERS)/counters.flops.trace
	touch $@

upset-top-counters-bad: $(UPSET_COUNTERS)/counters.vvp $(UPSET_COUNTERS)/counters.clean.trace \
  $(UPSET_COUNTERS)/counters.window
	vvp -n $< +stimulus=$(UPSET_COUNTERS)/record/counters.stimulus +trace=$(UPSET_COUNTERS)/counters.bad.trace \
	  +upset_seed=1 +upset_gap=$(UPSET_COUNTERS_GAP) $$(cat $(UPSET_COUNTERS)/counters.window) \
	  +upset_log=$(UPSET_COUNTERS)/counters.bad.log > $(UPSET_COUNTERS)/counters.bad.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_COUNTERS)/counters.bad.out
	grep '^UPSET CLASS\|^UPSET TOTAL' $(UPSET_COUNTERS)/counters.bad.log
	grep -q '^UPSET TOTAL [1-9]' $(UPSET_COUNTERS)/counters.bad.log
	! $(UPSET_TOOL) compare $(UPSET_COUNTERS)/counters.clean.trace $(UPSET_COUNTERS)/counters.bad.trace
	$(UPSET_TOOL) died $(UPSET_COUNTERS)/counters.clean.trace $(UPSET_COUNTERS)/counters.bad.trace \
	  --log $(UPSET_COUNTERS)/counters.bad.log
	class=$$(awk '$$1 == "class" && $$3 " " $$4 " " $$5 == "link error counts" { print $$2 }' \
	  $(UPSET_COUNTERS)/counters_targets.txt); \
	test -n "$$class"; \
	vvp -n $< +stimulus=$(UPSET_COUNTERS)/record/counters.stimulus +trace=$(UPSET_COUNTERS)/counters.bad_links.trace \
	  +upset_seed=1 +upset_gap=$(UPSET_COUNTERS_GAP) $$(cat $(UPSET_COUNTERS)/counters.window) +upset_class=$$class \
	  +upset_log=$(UPSET_COUNTERS)/counters.bad_links.log > $(UPSET_COUNTERS)/counters.bad_links.out 2>&1
	grep -q '^UPSET REPLAY' $(UPSET_COUNTERS)/counters.bad_links.out
	grep '^UPSET TOTAL' $(UPSET_COUNTERS)/counters.bad_links.log
	! $(UPSET_TOOL) compare $(UPSET_COUNTERS)/counters.clean.trace $(UPSET_COUNTERS)/counters.bad_links.trace
	@echo "UPSET COUNTERS BAD PASS: the released top marked ports dead under counter upsets, and link error count upsets alone changed its outputs"

.PRECIOUS: $(UPSET_COUNTERS)/record/counters.stimulus $(UPSET_COUNTERS)/counters.clean.trace

endif
