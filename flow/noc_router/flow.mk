# noc_router flow targets, run from the project's root

ROUTER_BUILD := build/noc_router
ROUTER_FLOW := flow/noc_router
ROUTER_RTL := $(shell jq -r '.files[]' designs/noc_router.json)
ROUTER_SETTINGS := flow/common/views.tcl flow/common/kit.tcl $(ROUTER_FLOW)/settings.tcl
ROUTER_OPENROAD := BUILD=$(ROUTER_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit

# One stage: script, log name
router_stage = $(ROUTER_OPENROAD) $(ROUTER_FLOW)/$(1).tcl > $(ROUTER_BUILD)/$(2).log 2>&1 \
  || { tail -n 20 $(ROUTER_BUILD)/$(2).log; exit 1; }

# Inputs of a stage: outputs, inputs, variables besides the openroad command
router_hash = $(call content_hash,$(ROUTER_BUILD),$(1),$(2),ROUTER_OPENROAD $(3))

.PHONY: router-opens-bad router-synth router-floorplan router-gpl router-place router-cts router-grt router-route router-final \
  router-ci router-floorplan-check router-floorplan-bad router-floorplan-final

# The SRAM's GDS holds these bit-cell kit cells empty.
SRAM_EMPTY_CELLS := RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Detailed routing runs at a thread count of its own, pinned so that runs repeat.
ROUTER_ROUTE_THREADS := 8

router-synth: $(ROUTER_BUILD)/synth.v

router-floorplan: $(ROUTER_BUILD)/6_pdn.odb

router-gpl: $(ROUTER_BUILD)/7_gpl.odb

router-place: $(ROUTER_BUILD)/8_placed.odb

router-cts: $(ROUTER_BUILD)/9_cts.odb

router-grt: $(ROUTER_BUILD)/10_grt.odb

router-route: $(ROUTER_BUILD)/11_route.odb

router-final: $(ROUTER_BUILD)/final.gds $(ROUTER_BUILD)/final.png

# Synthesis
# ORFS judges its own results by date, so they are cleared first and a
# changed input always gives a new netlist.
ROUTER_ORFS := $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ROUTER_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(ROUTER_BUILD)/orfs
$(call content_hash,$(ROUTER_BUILD),synth.v,$(ROUTER_RTL) designs/noc_router.json $(ROUTER_FLOW)/config.mk \
  $(ROUTER_FLOW)/func.sdc,FLOW_HOME)
$(ROUTER_BUILD)/synth.v:
	mkdir -p $(ROUTER_BUILD)
	$(MAKE) -f $(ROUTER_ORFS) clean_synth
	$(MAKE) -f $(ROUTER_ORFS) synth
	cp $(ROUTER_BUILD)/orfs/results/ihp-sg13g2/noc_router/base/1_2_yosys.v $@

# SRAM view for the router's antenna repair: the kit's LEF with each input's
# gate area reduced by the ratio that the SRAM's own metal on it uses. The
# stream and the sign-off command read the kit's LEF.
ROUTER_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
$(call content_hash,$(ROUTER_BUILD),sram_antenna.lef,$(ROUTER_FLOW)/sram_lef.py $(ROUTER_SRAM_LEF))
$(ROUTER_BUILD)/sram_antenna.lef:
	mkdir -p $(ROUTER_BUILD)
	python3 $(ROUTER_FLOW)/sram_lef.py $(ROUTER_SRAM_LEF) $@

# Floorplan, tables, pins, scan and grid
$(call router_hash,2_floorplan.odb,$(ROUTER_BUILD)/synth.v $(ROUTER_BUILD)/sram_antenna.lef $(ROUTER_FLOW)/floorplan.tcl \
  $(ROUTER_FLOW)/func.sdc $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/2_floorplan.odb:
	SRAM_LEF=$(ROUTER_BUILD)/sram_antenna.lef $(call router_stage,floorplan,2_floorplan)

$(call router_hash,3_macros.odb,$(ROUTER_BUILD)/2_floorplan.odb $(ROUTER_FLOW)/macros.tcl $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/3_macros.odb:
	$(call router_stage,macros,3_macros)

$(call router_hash,4_pins.odb,$(ROUTER_BUILD)/3_macros.odb $(ROUTER_FLOW)/pins.tcl $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/4_pins.odb:
	$(call router_stage,pins,4_pins)

$(call router_hash,5_scan.odb,$(ROUTER_BUILD)/4_pins.odb $(ROUTER_FLOW)/scan.tcl $(ROUTER_FLOW)/func.sdc \
  $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/5_scan.odb:
	$(call router_stage,scan,5_scan)

$(call router_hash,6_pdn.odb,$(ROUTER_BUILD)/5_scan.odb $(ROUTER_FLOW)/pdn.tcl flow/common/grid.tcl $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/6_pdn.odb:
	$(call router_stage,pdn,6_pdn)

# Placement
$(call router_hash,7_gpl.odb,$(ROUTER_BUILD)/6_pdn.odb $(ROUTER_FLOW)/place.tcl $(ROUTER_FLOW)/func.sdc \
  $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/7_gpl.odb:
	$(call router_stage,place,7_gpl)

$(call router_hash,8_placed.odb,$(ROUTER_BUILD)/7_gpl.odb $(ROUTER_FLOW)/repair.tcl $(ROUTER_FLOW)/func.sdc \
  flow/common/chains.tcl flow/common/ties.tcl $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/8_placed.odb:
	$(call router_stage,repair,8_placed)

# Clock tree, routing and final views
$(call router_hash,9_cts.odb,$(ROUTER_BUILD)/8_placed.odb $(ROUTER_FLOW)/cts.tcl $(ROUTER_FLOW)/func.sdc \
  flow/common/chains.tcl $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/9_cts.odb:
	$(call router_stage,cts,9_cts)

$(call router_hash,10_grt.odb,$(ROUTER_BUILD)/9_cts.odb $(ROUTER_FLOW)/grt.tcl $(ROUTER_FLOW)/func.sdc \
  $(ROUTER_SETTINGS))
$(ROUTER_BUILD)/10_grt.odb:
	$(call router_stage,grt,10_grt)

$(call router_hash,11_route.odb,$(ROUTER_BUILD)/10_grt.odb $(ROUTER_FLOW)/route.tcl $(ROUTER_SETTINGS), \
  ROUTER_ROUTE_THREADS)
$(ROUTER_BUILD)/11_route.odb:
	ROUTE_THREADS=$(ROUTER_ROUTE_THREADS) $(call router_stage,route,11_route)

# Three ECO rounds, each reading the extraction of the routing before it, made
# in a session of its own: two that size, and one on the paths left
$(call router_hash,11_eco_routed.odb,$(ROUTER_BUILD)/11_route.odb $(ROUTER_FLOW)/eco_extract.tcl \
  $(ROUTER_FLOW)/eco.tcl $(ROUTER_FLOW)/eco_paths.tcl $(ROUTER_FLOW)/func.sdc $(ROUTER_SETTINGS),ROUTER_ROUTE_THREADS)
$(ROUTER_BUILD)/11_eco_routed.odb:
	ECO_IN=11_route.odb $(call router_stage,eco_extract,11_eco_1_extract)
	ECO_IN=11_route.odb ECO_OUT=11_eco_1.odb ROUTE_THREADS=$(ROUTER_ROUTE_THREADS) $(call router_stage,eco,11_eco_1)
	ECO_IN=11_eco_1.odb $(call router_stage,eco_extract,11_eco_2_extract)
	ECO_IN=11_eco_1.odb ECO_OUT=11_eco_2.odb ROUTE_THREADS=$(ROUTER_ROUTE_THREADS) $(call router_stage,eco,11_eco_2)
	ECO_IN=11_eco_2.odb $(call router_stage,eco_extract,11_eco_3_extract)
	ECO_IN=11_eco_2.odb ECO_OUT=11_eco_routed.odb ECO_PATHS=1 ROUTE_THREADS=$(ROUTER_ROUTE_THREADS) \
	  $(call router_stage,eco,11_eco_3)

$(call router_hash,11_eco.odb,$(ROUTER_BUILD)/11_eco_routed.odb $(ROUTER_FLOW)/antennas.tcl $(ROUTER_SETTINGS), \
  ROUTER_ROUTE_THREADS)
$(ROUTER_BUILD)/11_eco.odb:
	ROUTE_THREADS=$(ROUTER_ROUTE_THREADS) $(call router_stage,antennas,11_antennas)

$(call router_hash,11_opens.odb,$(ROUTER_BUILD)/11_eco.odb $(ROUTER_FLOW)/opens.tcl $(ROUTER_FLOW)/eco_extract.tcl scripts/spef_opens.py \
  $(ROUTER_SETTINGS),ROUTER_ROUTE_THREADS)
$(ROUTER_BUILD)/11_opens.odb:
	ECO_IN=11_eco.odb $(call router_stage,eco_extract,11_opens_extract)
	ROUTE_THREADS=$(ROUTER_ROUTE_THREADS) $(call router_stage,opens,11_opens)

# The top's views of the router read the parasitics, and the stream reads the
# DEF. final.v and final.sdc are written too, but left out here, so that the
# netlist checks never start the flow.
ROUTER_FINAL := final.odb final.def final_typ.spef final_slow.spef final_fast.spef
$(call router_hash,$(ROUTER_FINAL),$(ROUTER_BUILD)/11_opens.odb $(ROUTER_FLOW)/final.tcl scripts/spef_opens.py $(ROUTER_FLOW)/func.sdc \
  $(ROUTER_SETTINGS))
$(addprefix $(ROUTER_BUILD)/,$(ROUTER_FINAL)) &:
	$(call router_stage,final,12_final)

$(call content_hash,$(ROUTER_BUILD),final.gds,$(ROUTER_BUILD)/final.def flow/common/stream.py, \
  SRAM_EMPTY_CELLS FLOW_HOME PDK_ROOT)
$(ROUTER_BUILD)/final.gds:
	$(PYTHON_EXE) flow/common/stream.py $(ROUTER_BUILD)/final.def $@ --top noc_router \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	  --gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
	  > $(ROUTER_BUILD)/12_stream.log 2>&1 || { tail -n 20 $(ROUTER_BUILD)/12_stream.log; exit 1; }

# Picture of the routed cells and tables
ROUTER_PICTURE := PICTURE_RESOLUTION=1.5 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl
$(call content_hash,$(ROUTER_BUILD),final.png,$(ROUTER_BUILD)/final.odb scripts/picture.tcl,ROUTER_PICTURE)
$(ROUTER_BUILD)/final.png:
	PICTURE_DB=$(ROUTER_BUILD)/final.odb PICTURE_PNG=$@ $(ROUTER_PICTURE) > $(ROUTER_BUILD)/12_picture.log 2>&1 \
	  || { tail -n 20 $(ROUTER_BUILD)/12_picture.log; exit 1; }

# Floorplan check, and the same check refusing a bad input
router-floorplan-check: $(ROUTER_BUILD)/7_gpl.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(ROUTER_FLOW)/settings.tcl \
	  openroad -no_init -threads 4 -exit scripts/floorplan_check.tcl

router-floorplan-bad: $(ROUTER_BUILD)/7_gpl.odb
	! FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_east_pin/settings.tcl \
	  openroad -no_init -threads 4 -exit scripts/floorplan_check.tcl > $(ROUTER_BUILD)/floorplan_bad.log 2>&1
	grep -q "^FAIL pin" $(ROUTER_BUILD)/floorplan_bad.log

# The extraction's open-net finder on a net with a pin apart, and on one joined
router-opens-bad:
	! python3 scripts/spef_opens.py tests/cases/spef_opens/open.spef > $(ROUTER_BUILD)/opens_bad.log 2>&1
	grep -qx net_open $(ROUTER_BUILD)/opens_bad.log
	python3 scripts/spef_opens.py tests/cases/spef_opens/joined.spef

# The same check on the routed layout
router-floorplan-final: $(ROUTER_BUILD)/final.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(ROUTER_FLOW)/settings.tcl \
	  openroad -no_init -threads 4 -exit scripts/floorplan_check.tcl

# CI: through global placement, then the early sign-off of the constraints
router-ci: router-floorplan-check router-floorplan-bad
	signoff run signoff/noc_router.toml --early $(ROUTER_BUILD)/7_gpl.odb --out $(ROUTER_BUILD)/so_early
