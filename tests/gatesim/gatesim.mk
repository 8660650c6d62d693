# Memory BIST on the final netlists, run from the project's root

GATESIM_BUILD := build/gatesim
GATESIM_ROUTER_NETLIST ?= build/noc_router/final.v
GATESIM_TOP_NETLIST ?= build/noc_top/final.v
GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_LIBERTY := $(GATESIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATESIM_SRAM_WRAPPER := $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
GATESIM_SRAM_CORE := $(GATESIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATESIM_ROUTER_BENCH := $(shell jq -r '.bench.files[]' designs/noc_router.json)
GATESIM_TOP_BENCH := $(shell jq -r '.bench.files[]' designs/noc_top.json)

# Small C++ functions at -O1 build the router in 5 minutes instead of 24.
# The benches build only in Verilator, which does not simulate the kit's UDP
# cell models correctly (flops that start at 0 never load). Cells are
# therefore modelled from the kit's Liberty, with no delay, and the clock
# gate, which Liberty leaves out, by tests/gatesim/sg13g2_slgcp_1.v.
GATESIM_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -DFUNCTIONAL --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Runs start from all ones. From a random start the router bench sees
# service outputs high in the first cycles of reset on the netlist, though
# not on the RTL. The likely cause: a reset pin that begins low has no
# falling edge in Verilator, so a flop behind a closed clock gate is reset
# only once its gate opens. From all ones the pin falls at time 0.
GATESIM_START := +verilator+rand+reset+1

# One build: name, top, SRAM core model, netlists, bench
define gatesim_build
	mkdir -p $(GATESIM_BUILD)/$(1)
	$(GATESIM_VERILATOR) --top-module $(2) --Mdir $(GATESIM_BUILD)/$(1)/obj -o bench \
	  $(GATESIM_BUILD)/cells.v tests/gatesim/sg13g2_slgcp_1.v $(GATESIM_SRAM_WRAPPER) $(3) $(4) $(5) \
	  > $(GATESIM_BUILD)/$(1)/build.log 2>&1 || { tail -n 20 $(GATESIM_BUILD)/$(1)/build.log; exit 1; }
endef

# One run: name, plusargs. It passes on a line BENCH PASS with no error,
# failure or crash, as the bench on RTL does.
define gatesim_run
	{ time $(GATESIM_BUILD)/$(1)/obj/bench $(GATESIM_START) $(2) ; } > $(GATESIM_BUILD)/$(1)/run.log 2>&1 || true
	grep -E 'ERROR|BENCH|routers held|^real' $(GATESIM_BUILD)/$(1)/run.log | head -n 20
endef

define gatesim_pass
	grep -qx 'BENCH PASS' $(GATESIM_BUILD)/$(1)/run.log
	! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $(GATESIM_BUILD)/$(1)/run.log
endef

.PHONY: gatesim-bist-router gatesim-bist-top gatesim-bad

# Netlists, copied so that a new layout cannot change them under a run
$(GATESIM_BUILD)/router.v: $(GATESIM_ROUTER_NETLIST)
	mkdir -p $(GATESIM_BUILD)
	test -s $<
	cp $< $@

$(GATESIM_BUILD)/top.v: $(GATESIM_TOP_NETLIST)
	mkdir -p $(GATESIM_BUILD)
	test -s $<
	cp $< $@

$(GATESIM_BUILD)/cells.v: $(GATESIM_LIBERTY)
	mkdir -p $(GATESIM_BUILD)
	yosys -q -l $(GATESIM_BUILD)/cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	mv $@.new $@

$(GATESIM_BUILD)/router/obj/bench: $(GATESIM_BUILD)/cells.v $(GATESIM_BUILD)/router.v $(GATESIM_ROUTER_BENCH) tests/gatesim/sg13g2_slgcp_1.v
	$(call gatesim_build,router,noc_router_tb,$(GATESIM_SRAM_CORE),$(GATESIM_BUILD)/router.v,$(GATESIM_ROUTER_BENCH))

$(GATESIM_BUILD)/top/obj/bench: $(GATESIM_BUILD)/cells.v $(GATESIM_BUILD)/router.v $(GATESIM_BUILD)/top.v $(GATESIM_TOP_BENCH) tests/gatesim/sg13g2_slgcp_1.v
	$(call gatesim_build,top,noc_top_tb,$(GATESIM_SRAM_CORE),$(GATESIM_BUILD)/router.v $(GATESIM_BUILD)/top.v,$(GATESIM_TOP_BENCH))

gatesim-bist-router: $(GATESIM_BUILD)/router/obj/bench
	$(call gatesim_run,router,+test=bist)
	$(call gatesim_pass,router)

gatesim-bist-top: $(GATESIM_BUILD)/top/obj/bench
	$(call gatesim_run,top,+test=bist)
	$(call gatesim_pass,top)

# Bad input: port A of every table reads bit 4 stuck at 1, so the router
# bench's March must miscompare and the run must fail.
$(GATESIM_BUILD)/stuck/sram_core.v: $(GATESIM_SRAM_CORE) tests/cases/gatesim_sram_stuck_bit/stuck.sed
	mkdir -p $(GATESIM_BUILD)/stuck
	sed -f tests/cases/gatesim_sram_stuck_bit/stuck.sed $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

$(GATESIM_BUILD)/stuck/obj/bench: $(GATESIM_BUILD)/cells.v $(GATESIM_BUILD)/router.v $(GATESIM_BUILD)/stuck/sram_core.v $(GATESIM_ROUTER_BENCH)
	$(call gatesim_build,stuck,noc_router_tb,$(GATESIM_BUILD)/stuck/sram_core.v,$(GATESIM_BUILD)/router.v,$(GATESIM_ROUTER_BENCH))

gatesim-bad: $(GATESIM_BUILD)/stuck/obj/bench
	$(call gatesim_run,stuck,+test=bist)
	grep -q 'BENCH FAIL' $(GATESIM_BUILD)/stuck/run.log
	grep -qE 'bist_fail [01]{10} after (the address parity|a clean) March' $(GATESIM_BUILD)/stuck/run.log
	@echo "GATESIM BAD PASS: the stuck SRAM bit failed BIST"
