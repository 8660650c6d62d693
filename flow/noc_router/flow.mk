# noc_router flow targets, run from the project's root

ROUTER_BUILD := build/noc_router
ROUTER_FLOW := flow/noc_router
ROUTER_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
ROUTER_SETTINGS := flow/common/views.tcl flow/common/kit.tcl $(ROUTER_FLOW)/settings.tcl
ROUTER_OPENROAD := BUILD=$(ROUTER_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit

# One stage: script, log name
router_stage = $(ROUTER_OPENROAD) $(ROUTER_FLOW)/$(1).tcl > $(ROUTER_BUILD)/$(2).log 2>&1 \
  || { tail -n 20 $(ROUTER_BUILD)/$(2).log; exit 1; }

.PHONY: router-synth router-floorplan router-gpl router-place router-ci router-floorplan-check router-floorplan-bad

router-synth: $(ROUTER_BUILD)/synth.v

router-floorplan: $(ROUTER_BUILD)/6_pdn.odb

router-gpl: $(ROUTER_BUILD)/7_gpl.odb

router-place: $(ROUTER_BUILD)/8_placed.odb

# Synthesis
$(ROUTER_BUILD)/synth.v: $(ROUTER_RTL) $(ROUTER_FLOW)/config.mk $(ROUTER_FLOW)/func.sdc
	mkdir -p $(ROUTER_BUILD)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ROUTER_FLOW)/config.mk synth
	cp $(ROUTER_BUILD)/orfs/results/ihp-sg13g2/noc_router/base/1_2_yosys.v $@

# Floorplan, tables, pins, scan and grid
$(ROUTER_BUILD)/2_floorplan.odb: $(ROUTER_BUILD)/synth.v $(ROUTER_FLOW)/floorplan.tcl $(ROUTER_FLOW)/func.sdc $(ROUTER_SETTINGS)
	$(call router_stage,floorplan,2_floorplan)

$(ROUTER_BUILD)/3_macros.odb: $(ROUTER_BUILD)/2_floorplan.odb $(ROUTER_FLOW)/macros.tcl $(ROUTER_SETTINGS)
	$(call router_stage,macros,3_macros)

$(ROUTER_BUILD)/4_pins.odb: $(ROUTER_BUILD)/3_macros.odb $(ROUTER_FLOW)/pins.tcl $(ROUTER_SETTINGS)
	$(call router_stage,pins,4_pins)

$(ROUTER_BUILD)/5_scan.odb: $(ROUTER_BUILD)/4_pins.odb $(ROUTER_FLOW)/scan.tcl $(ROUTER_SETTINGS)
	$(call router_stage,scan,5_scan)

$(ROUTER_BUILD)/6_pdn.odb: $(ROUTER_BUILD)/5_scan.odb $(ROUTER_FLOW)/pdn.tcl flow/common/grid.tcl $(ROUTER_SETTINGS)
	$(call router_stage,pdn,6_pdn)

# Placement
$(ROUTER_BUILD)/7_gpl.odb: $(ROUTER_BUILD)/6_pdn.odb $(ROUTER_FLOW)/place.tcl $(ROUTER_SETTINGS)
	$(call router_stage,place,7_gpl)

$(ROUTER_BUILD)/8_placed.odb: $(ROUTER_BUILD)/7_gpl.odb $(ROUTER_FLOW)/repair.tcl $(ROUTER_FLOW)/func.sdc $(ROUTER_SETTINGS)
	$(call router_stage,repair,8_placed)

# Floorplan check, and the same check refusing a bad input
router-floorplan-check: $(ROUTER_BUILD)/7_gpl.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(ROUTER_FLOW)/settings.tcl \
	  openroad -no_init -threads 4 -exit scripts/floorplan_check.tcl

router-floorplan-bad: $(ROUTER_BUILD)/7_gpl.odb
	! FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_east_pin/settings.tcl \
	  openroad -no_init -threads 4 -exit scripts/floorplan_check.tcl > $(ROUTER_BUILD)/floorplan_bad.log 2>&1
	grep -q "^FAIL pin" $(ROUTER_BUILD)/floorplan_bad.log

# CI: through global placement, then the early sign-off of the constraints
router-ci: router-floorplan-check router-floorplan-bad
	signoff run signoff/noc_router.toml --early $(ROUTER_BUILD)/7_gpl.odb --out $(ROUTER_BUILD)/so_early
