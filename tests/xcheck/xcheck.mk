# Four-state reset simulation, run from the project's root

XCHECK_BUILD := build/upset/xcheck
XCHECK_NETLIST ?= build/noc_router/synth.v
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_ROUTER_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
XCHECK_TOP_RTL := $(shell jq -r '.files[]' designs/noc_top.json)

# Resets are held for 4 clk_noc or 4 clk_cfg cycles, the shortest that the
# interface allows, and outputs are judged for the next 300 clk_noc cycles.
XCHECK_RESET_CYCLES := 4
XCHECK_CYCLES := 300

# One run: name, top, port source, files
define xcheck_run
	mkdir -p $(XCHECK_BUILD)
	test -s $(3)
	python3 tests/xcheck/xcheck_bench.py $(3) --top $(2) --reset-cycles $(XCHECK_RESET_CYCLES) \
	  --cycles $(XCHECK_CYCLES) --out $(XCHECK_BUILD)/$(1)_bench.v
	iverilog -g2012 -DFUNCTIONAL -o $(XCHECK_BUILD)/$(1).vvp -s xcheck_bench $(XCHECK_BUILD)/$(1)_bench.v \
	  $(4) $(XCHECK_MODELS) > $(XCHECK_BUILD)/$(1).build.log 2>&1 \
	  || { grep -v ifnone $(XCHECK_BUILD)/$(1).build.log | tail -n 20; exit 1; }
	vvp -n $(XCHECK_BUILD)/$(1).vvp > $(XCHECK_BUILD)/$(1).log 2>&1; tail -n 22 $(XCHECK_BUILD)/$(1).log
endef

.PHONY: xcheck xcheck-bad

xcheck: src
	$(call xcheck_run,router,noc_router,build/src/rtl/noc_router.v,$(XCHECK_ROUTER_RTL))
	grep -q '^XCHECK PASS noc_router' $(XCHECK_BUILD)/router.log
	$(call xcheck_run,top,noc_top,build/src/rtl/noc_top.v,$(XCHECK_TOP_RTL))
	grep -q '^XCHECK PASS noc_top' $(XCHECK_BUILD)/top.log
	$(call xcheck_run,netlist,noc_router,$(XCHECK_NETLIST),$(XCHECK_NETLIST))
	grep -q '^XCHECK PASS noc_router' $(XCHECK_BUILD)/netlist.log

# The BIST collar without its reset of bist_fail must fail
xcheck-bad: src
	mkdir -p $(XCHECK_BUILD)/bad/rtl
	cp build/src/rtl/noc_bist_collar.v $(XCHECK_BUILD)/bad/rtl/
	patch -d $(XCHECK_BUILD)/bad -p0 --no-backup-if-mismatch < tests/cases/xcheck_no_reset/bist_fail.patch
	$(call xcheck_run,bad,noc_router,build/src/rtl/noc_router.v,$(filter-out build/src/rtl/noc_bist_collar.v,$(XCHECK_ROUTER_RTL)) $(XCHECK_BUILD)/bad/rtl/noc_bist_collar.v)
	grep -q '^XCHECK FAIL noc_router' $(XCHECK_BUILD)/bad.log
	grep -q 'unknown .* on bist_fail' $(XCHECK_BUILD)/bad.log
	@echo "XCHECK BAD PASS: the missing reset was found"
