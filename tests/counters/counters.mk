# Single upsets in the link error and heartbeat counters, run from the project's root

COUNTERS_BUILD := build/counters
COUNTERS_PATCHED := build/src
COUNTERS_TOOL := python3 tests/counters/flops.py
COUNTERS_JOBS ?= 4
COUNTERS_VERILATOR := verilator --binary --timing -j $(COUNTERS_JOBS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style

COUNTERS_HEARTBEAT_RTL := noc_heartbeat.v
COUNTERS_FAULT_MAP_RTL := noc_fault_map.v noc_tmr_copy.v noc_vote.v

.PHONY: counter-upsets counter-upsets-bad

# One variant of the sources: name, folder of the RTL, file that stands for
# them. Each bench flips only the flops that Yosys finds in its module, so
# that both variants build from the same bench.
define counters_variant

$(COUNTERS_BUILD)/$(1)/heartbeat.json: $(3) tests/counters/counters.mk
	mkdir -p $(COUNTERS_BUILD)/$(1)
	yosys -q -l $(COUNTERS_BUILD)/$(1)/heartbeat.yosys.log \
	  -p "read_verilog $(2)/noc_heartbeat.v; hierarchy -top noc_heartbeat; proc; opt_clean; write_json $$@"

$(COUNTERS_BUILD)/$(1)/fault_map.json: $(3) tests/counters/counters.mk
	mkdir -p $(COUNTERS_BUILD)/$(1)
	yosys -q -l $(COUNTERS_BUILD)/$(1)/fault_map.yosys.log \
	  -p "read_verilog $(addprefix $(2)/,$(COUNTERS_FAULT_MAP_RTL)); hierarchy -top noc_fault_map; proc; opt_clean; write_json $$@"

$(COUNTERS_BUILD)/$(1)/heartbeat_flops.vh: $(COUNTERS_BUILD)/$(1)/heartbeat.json tests/counters/flops.py
	$(COUNTERS_TOOL) $$< --module noc_heartbeat --instance upset --include $$@ \
	  --list $(COUNTERS_BUILD)/$(1)/heartbeat_flops.txt

$(COUNTERS_BUILD)/$(1)/fault_map_flops.vh: $(COUNTERS_BUILD)/$(1)/fault_map.json tests/counters/flops.py
	$(COUNTERS_TOOL) $$< --module noc_fault_map --instance upset --include $$@ \
	  --list $(COUNTERS_BUILD)/$(1)/fault_map_flops.txt

$(COUNTERS_BUILD)/$(1)/heartbeat_bench: $(COUNTERS_BUILD)/$(1)/heartbeat_flops.vh tests/counters/heartbeat_bench.sv
	$(COUNTERS_VERILATOR) --top-module heartbeat_bench --Mdir $(COUNTERS_BUILD)/$(1)/heartbeat_obj \
	  -o heartbeat_bench -I$(COUNTERS_BUILD)/$(1) tests/counters/heartbeat_bench.sv \
	  $(addprefix $(2)/,$(COUNTERS_HEARTBEAT_RTL)) > $(COUNTERS_BUILD)/$(1)/heartbeat_build.log 2>&1 \
	  || { tail -n 20 $(COUNTERS_BUILD)/$(1)/heartbeat_build.log; exit 1; }
	cp $(COUNTERS_BUILD)/$(1)/heartbeat_obj/heartbeat_bench $$@

$(COUNTERS_BUILD)/$(1)/fault_map_bench: $(COUNTERS_BUILD)/$(1)/fault_map_flops.vh tests/counters/fault_map_bench.sv
	$(COUNTERS_VERILATOR) --top-module fault_map_bench --Mdir $(COUNTERS_BUILD)/$(1)/fault_map_obj \
	  -o fault_map_bench -I$(COUNTERS_BUILD)/$(1) tests/counters/fault_map_bench.sv \
	  $(addprefix $(2)/,$(COUNTERS_FAULT_MAP_RTL)) > $(COUNTERS_BUILD)/$(1)/fault_map_build.log 2>&1 \
	  || { tail -n 20 $(COUNTERS_BUILD)/$(1)/fault_map_build.log; exit 1; }
	cp $(COUNTERS_BUILD)/$(1)/fault_map_obj/fault_map_bench $$@

endef

$(eval $(call counters_variant,patched,$(COUNTERS_PATCHED)/rtl,$(COUNTERS_PATCHED)/patched.txt))
$(eval $(call counters_variant,released,rtl,$(addprefix rtl/,$(COUNTERS_HEARTBEAT_RTL) $(COUNTERS_FAULT_MAP_RTL))))

# Both benches run side by side. A log without its summary line, from a
# crash or a time-out, fails like a failed check. Failures are listed once
# for all the flops that fail alike in one cycle of one scenario.
COUNTERS_TIMEOUT := 100

COUNTERS_RUN = dir=$(COUNTERS_BUILD)/$(1); \
  rm -f $$dir/heartbeat.log $$dir/fault_map.log; \
  timeout $(COUNTERS_TIMEOUT) $$dir/heartbeat_bench +shown=1000000 > $$dir/heartbeat.log 2>&1 & heartbeat=$$!; \
  timeout $(COUNTERS_TIMEOUT) $$dir/fault_map_bench +shown=1000000 > $$dir/fault_map.log 2>&1 & fault_map=$$!; \
  wait $$heartbeat; heartbeat_status=$$?; wait $$fault_map; fault_map_status=$$?; \
  grep -h '^COUNTER FAIL' $$dir/heartbeat.log $$dir/fault_map.log \
    | sed 's/, flop [^ ]* flipped in cycle \([0-9]*\),/, flipped in cycle \1,/' | sort -V | uniq -c \
    | awk '{ count = $$1; sub(/^ *[0-9]+ /, ""); print $$0 " (" count " flops)" }' > $$dir/failures.txt; \
  grep -h '^COUNTER ' $$dir/heartbeat.log $$dir/fault_map.log | grep -v '^COUNTER FAIL'; \
  grep -q '^COUNTER HEARTBEAT \(PASS\|FAIL\)' $$dir/heartbeat.log \
    || { echo "COUNTER heartbeat bench ended without a summary (exit $$heartbeat_status)"; exit 1; }; \
  grep -q '^COUNTER FAULT MAP \(PASS\|FAIL\)' $$dir/fault_map.log \
    || { echo "COUNTER fault map bench ended without a summary (exit $$fault_map_status)"; exit 1; }

counter-upsets: $(COUNTERS_BUILD)/patched/heartbeat_bench $(COUNTERS_BUILD)/patched/fault_map_bench
	@start=$$(date +%s); \
	$(call COUNTERS_RUN,patched); \
	head -n 40 $(COUNTERS_BUILD)/patched/failures.txt; \
	! grep -h 'no such flop' $(COUNTERS_BUILD)/patched/heartbeat.log $(COUNTERS_BUILD)/patched/fault_map.log \
	  || { echo "COUNTER UPSETS FAIL: a kind of flop was not found in the patched RTL"; exit 1; }; \
	grep -q '^COUNTER HEARTBEAT PASS' $(COUNTERS_BUILD)/patched/heartbeat.log \
	  && grep -q '^COUNTER FAULT MAP PASS' $(COUNTERS_BUILD)/patched/fault_map.log \
	  || { echo "COUNTER UPSETS FAIL: $$(wc -l < $(COUNTERS_BUILD)/patched/failures.txt) failing cases in $(COUNTERS_BUILD)/patched/failures.txt"; exit 1; }; \
	echo "COUNTER UPSETS PASS in $$(( $$(date +%s) - start )) s"

# The released monitors have no parity bit, so an upset in a count can mark a
# healthy port dead: both benches must report false markings there, and an
# upset in the cycle of a limit written below the count must fail to restart
# it. The released heartbeat monitor samples its pin through two registers,
# so its count restarts one cycle short and the reference check must fail
# there too. The patched benches must fail their
# bound checks once each bound is made one cycle or one error tighter than
# the specification's.
counter-upsets-bad: $(COUNTERS_BUILD)/released/heartbeat_bench $(COUNTERS_BUILD)/released/fault_map_bench \
  $(COUNTERS_BUILD)/patched/heartbeat_bench $(COUNTERS_BUILD)/patched/fault_map_bench
	@dir=$(COUNTERS_BUILD)/patched; \
	timeout $(COUNTERS_TIMEOUT) $$dir/heartbeat_bench +bound_slack=-1 > $$dir/heartbeat_tight.log 2>&1 & tight_heartbeat=$$!; \
	timeout $(COUNTERS_TIMEOUT) $$dir/fault_map_bench +bound_slack=-1 > $$dir/fault_map_tight.log 2>&1 & tight_fault_map=$$!; \
	$(call COUNTERS_RUN,released); \
	for check in no-false-marking limit-write; do \
	  grep -h -m 1 "^COUNTER FAIL $$check" $(COUNTERS_BUILD)/released/heartbeat.log $(COUNTERS_BUILD)/released/fault_map.log; \
	done; \
	grep -h -m 1 '^COUNTER FAIL reference' $(COUNTERS_BUILD)/released/heartbeat.log; \
	grep -q '^COUNTER CHECK no-false-marking failed [1-9]' $(COUNTERS_BUILD)/released/heartbeat.log \
	  && grep -q '^COUNTER CHECK no-false-marking failed [1-9]' $(COUNTERS_BUILD)/released/fault_map.log \
	  || { echo "COUNTER UPSETS BAD FAIL: the released counters were not caught marking a healthy port"; exit 1; }; \
	grep -q '^COUNTER CHECK limit-write failed [1-9]' $(COUNTERS_BUILD)/released/heartbeat.log \
	  && grep -q '^COUNTER CHECK limit-write failed [1-9]' $(COUNTERS_BUILD)/released/fault_map.log \
	  || { echo "COUNTER UPSETS BAD FAIL: the released counters were not caught missing a restart after a limit write"; exit 1; }; \
	grep -q '^COUNTER CHECK reference failed [1-9]' $(COUNTERS_BUILD)/released/heartbeat.log \
	  || { echo "COUNTER UPSETS BAD FAIL: the released heartbeat count was not caught restarting one cycle short"; exit 1; }; \
	dir=$(COUNTERS_BUILD)/patched; \
	wait $$tight_heartbeat $$tight_fault_map; \
	grep -h -m 1 '^COUNTER FAIL bound' $$dir/heartbeat_tight.log; \
	grep -h -m 1 '^COUNTER FAIL bound' $$dir/fault_map_tight.log; \
	grep -q '^COUNTER CHECK bound failed [1-9]' $$dir/heartbeat_tight.log \
	  && grep -q '^COUNTER CHECK bound failed [1-9]' $$dir/fault_map_tight.log \
	  || { echo "COUNTER UPSETS BAD FAIL: a bound one step tighter was not seen to fail"; exit 1; }; \
	echo "COUNTER UPSETS BAD PASS: one upset in a released count marks a healthy port dead or misses a limit write, its heartbeat count restarts one cycle short, and tighter bounds fail"
