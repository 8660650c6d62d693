# noc_top: synthesis with ORFS, then the team's own stages in openroad

TOP_BUILD := build/noc_top
TOP_FLOW := flow/noc_top
TOP_ORFS := $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_BUILD)/orfs/results/ihp-sg13g2/noc_top/base
ROUTER_ODB ?= build/noc_router/final.odb
TOP_OPENROAD = BUILD=$(TOP_BUILD) openroad -exit -no_init -threads 4

# One stage: script, log name
top_stage = $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/$(2).log 2>&1 \
  || { tail -n 20 $(TOP_BUILD)/$(2).log; exit 1; }

# Inputs of a stage: outputs, inputs, variables besides the openroad command
top_hash = $(call content_hash,$(TOP_BUILD),$(1),$(2),TOP_OPENROAD $(3))

.PHONY: top-layer-rc top-floorplan-final-bad top-synth top-abstract top-floorplan top-place top-tm2-check top-tm2-check-bad \
  top-floorplan-check top-floorplan-bad top-floorplan-final top-cts top-route top-final top-views top-backend

top-synth: $(TOP_BUILD)/synth.v
top-abstract: $(TOP_BUILD)/router/noc_router_slow.lib
top-floorplan: $(TOP_BUILD)/4_pins.odb
top-place: $(TOP_BUILD)/8_placed.odb
top-cts: $(TOP_BUILD)/9_cts.odb
top-route: $(TOP_BUILD)/11_route.odb
top-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_BUILD)/final_band.png $(TOP_BUILD)/final_paths.png
top-views: $(TOP_BUILD)/handoff/noc_top.lef
top-backend: top-final top-views top-tm2-check

# Synthesis
# ORFS judges its own results by date, so they are cleared first.
TOP_RTL := $(shell jq -r '.files[]' designs/noc_top.json)
$(call content_hash,$(TOP_BUILD),synth.v,$(TOP_RTL) designs/noc_top.json $(TOP_FLOW)/config.mk $(TOP_FLOW)/func.sdc,FLOW_HOME)
$(TOP_BUILD)/synth.v:
	mkdir -p $(TOP_BUILD)
	$(MAKE) -f $(TOP_ORFS) clean_synth > $(TOP_BUILD)/1_synth.log 2>&1
	$(MAKE) -f $(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v >> $(TOP_BUILD)/1_synth.log 2>&1
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# Router views, one corner per session
# The router's database and parasitics are named by their absolute paths, so
# that make hashes them here but never rebuilds the router from the top's
# targets. Every top stage reads these views, which are the ones that
# sign-off reads for the router.
TOP_ROUTER_SPEF := $(wildcard $(addprefix $(basename $(ROUTER_ODB))_,slow.spef fast.spef typ.spef))
TOP_ROUTER_INPUTS := $(abspath $(ROUTER_ODB) $(TOP_ROUTER_SPEF))
TOP_ROUTER_VIEWS := router/noc_router.lef router/noc_router_slow.lib router/noc_router_fast.lib router/noc_router_typ.lib
$(call top_hash,$(TOP_ROUTER_VIEWS),$(TOP_ROUTER_INPUTS) $(TOP_FLOW)/router_views.tcl flow/common/abstract_antenna.tcl \
  flow/common/abstract_antenna.py flow/noc_router/func.sdc,ROUTER_ODB)
$(addprefix $(TOP_BUILD)/,$(TOP_ROUTER_VIEWS)) &:
	mkdir -p $(TOP_BUILD)
	for corner in slow fast typ; do \
	  CORNER=$$corner ROUTER_ODB=$(ROUTER_ODB) $(TOP_OPENROAD) $(TOP_FLOW)/router_views.tcl \
	    > $(TOP_BUILD)/router_views_$$corner.log 2>&1 || { tail -n 20 $(TOP_BUILD)/router_views_$$corner.log; exit 1; }; \
	done

# Stages
# Each stage also draws its picture with picture.py, which is left out of the
# inputs, so that a new picture.py alone reruns no stage.
TOP_VIEWS := $(addprefix $(TOP_BUILD)/,$(TOP_ROUTER_VIEWS)) $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl \
  $(TOP_FLOW)/func.sdc flow/common/views.tcl flow/common/kit.tcl $(TOP_FLOW)/layer_rc.tcl

$(call top_hash,2_floorplan.odb,$(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_VIEWS))
$(TOP_BUILD)/2_floorplan.odb:
	$(call top_stage,floorplan,2_floorplan)

$(call top_hash,3_macros.odb,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/macros.tcl $(TOP_VIEWS))
$(TOP_BUILD)/3_macros.odb:
	$(call top_stage,macros,3_macros)

$(call top_hash,4_pins.odb,$(TOP_BUILD)/3_macros.odb $(TOP_FLOW)/pins.tcl $(TOP_VIEWS))
$(TOP_BUILD)/4_pins.odb:
	$(call top_stage,pins,4_pins)

$(call top_hash,5_scan.odb,$(TOP_BUILD)/4_pins.odb $(TOP_FLOW)/scan.tcl $(TOP_VIEWS))
$(TOP_BUILD)/5_scan.odb:
	$(call top_stage,scan,5_scan)

$(call top_hash,6_pdn.odb,$(TOP_BUILD)/5_scan.odb $(TOP_FLOW)/pdn.tcl flow/common/grid.tcl $(TOP_VIEWS))
$(TOP_BUILD)/6_pdn.odb:
	$(call top_stage,pdn,6_pdn)

$(call top_hash,7_gpl.odb,$(TOP_BUILD)/6_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_VIEWS))
$(TOP_BUILD)/7_gpl.odb:
	$(call top_stage,place,7_gpl)

$(call top_hash,8_placed.odb,$(TOP_BUILD)/7_gpl.odb $(TOP_FLOW)/repair.tcl flow/common/ties.tcl $(TOP_VIEWS))
$(TOP_BUILD)/8_placed.odb:
	$(call top_stage,repair,8_placed)

# Clock tree, routing and final views
# The clock tree stage joins the scan chains, reading the router's chains
# from its database.
TOP_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ROUTER_GDS := build/noc_router/final.gds

$(call top_hash,9_cts.odb,$(TOP_BUILD)/8_placed.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/chains.tcl $(TOP_VIEWS) \
  $(abspath $(ROUTER_ODB)),ROUTER_ODB)
$(TOP_BUILD)/9_cts.odb:
	ROUTER_ODB=$(ROUTER_ODB) $(call top_stage,cts,9_cts)

$(call top_hash,10_grt.odb,$(TOP_BUILD)/9_cts.odb $(TOP_FLOW)/grt.tcl $(TOP_VIEWS))
$(TOP_BUILD)/10_grt.odb:
	$(call top_stage,grt,10_grt)

$(call top_hash,11_route.odb,$(TOP_BUILD)/10_grt.odb $(TOP_FLOW)/route.tcl $(TOP_VIEWS))
$(TOP_BUILD)/11_route.odb:
	$(call top_stage,route,11_route)

# final.v and final.sdc are written too, but left out here, so that the
# netlist checks never start the flow.
TOP_FINAL := final.odb final.def final_typ.spef final_slow.spef final_fast.spef
# Timing repair on the extracted routed database, and its routing
TOP_ROUTE_THREADS := 8
$(call top_hash,11_eco.odb,$(TOP_BUILD)/11_route.odb $(TOP_FLOW)/eco_extract.tcl $(TOP_FLOW)/eco.tcl $(TOP_VIEWS), \
  TOP_ROUTE_THREADS)
$(TOP_BUILD)/11_eco.odb:
	$(call top_stage,eco_extract,11_eco_extract)
	ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(call top_stage,eco,11_eco)

# A round on the paths that the sizing left, with only its own nets routed
# again, on an extraction made in a session of its own
$(call top_hash,11_eco_paths.odb,$(TOP_BUILD)/11_eco.odb flow/noc_router/eco_extract.tcl $(TOP_FLOW)/eco_paths.tcl \
  flow/noc_router/eco_paths.tcl $(TOP_VIEWS),TOP_ROUTE_THREADS)
$(TOP_BUILD)/11_eco_paths.odb:
	ECO_IN=11_eco.odb $(TOP_OPENROAD) flow/noc_router/eco_extract.tcl > $(TOP_BUILD)/11_eco_paths_extract.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/11_eco_paths_extract.log; exit 1; }
	ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(call top_stage,eco_paths,11_eco_paths)

$(call top_hash,$(TOP_FINAL),$(TOP_BUILD)/11_eco_paths.odb $(TOP_FLOW)/final.tcl $(TOP_VIEWS))
$(addprefix $(TOP_BUILD)/,$(TOP_FINAL)) &:
	$(call top_stage,final,12_final)

# GDS with the router's own layout. Without it the router cell is empty and
# the streamer refuses to write the top.
TOP_BLOCKS := $(abspath $(wildcard $(ROUTER_GDS)))
$(call content_hash,$(TOP_BUILD),final.gds,$(TOP_BUILD)/final.def $(TOP_BUILD)/router/noc_router.lef \
  flow/common/stream.py $(TOP_BLOCKS),SRAM_EMPTY_CELLS TOP_KIT TOP_SRAM)
$(TOP_BUILD)/final.gds:
	$(PYTHON_EXE) flow/common/stream.py $(TOP_BUILD)/final.def $@ --top noc_top \
	  --allow-empty '$(SRAM_EMPTY_CELLS)' \
	  --lef $(TOP_KIT)/lef/sg13g2_tech.lef --lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
	  --lef $(TOP_SRAM)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef --lef $(TOP_BUILD)/router/noc_router.lef \
	  --gds $(TOP_KIT)/gds/sg13g2_stdcell.gds --gds $(TOP_SRAM)/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
	  $(if $(TOP_BLOCKS),--block $(ROUTER_GDS)) \
	  > $(TOP_BUILD)/12_stream.log 2>&1 || { tail -n 20 $(TOP_BUILD)/12_stream.log; exit 1; }

# Pictures: the whole die, the band, and the ten worst setup paths
# Highlights need the gui, which runs here without a display.
TOP_PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl
TOP_DIE_PICTURE := PICTURE_RESOLUTION=3
TOP_BAND_PICTURE := PICTURE_AREA=band PICTURE_RESOLUTION=1
TOP_PATH_PICTURE := PICTURE_PATHS=10 PICTURE_RESOLUTION=1 \
  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit $(TOP_FLOW)/path_picture.tcl
top_picture = $(1) > $(TOP_BUILD)/12_picture_$(notdir $(basename $@)).log 2>&1 \
  || { tail -n 20 $(TOP_BUILD)/12_picture_$(notdir $(basename $@)).log; exit 1; }

$(call content_hash,$(TOP_BUILD),final.png,$(TOP_BUILD)/final.odb scripts/picture.tcl,TOP_DIE_PICTURE TOP_PICTURE)
$(TOP_BUILD)/final.png:
	PICTURE_DB=$(TOP_BUILD)/final.odb PICTURE_PNG=$@ $(call top_picture,$(TOP_DIE_PICTURE) $(TOP_PICTURE))

$(call content_hash,$(TOP_BUILD),final_band.png,$(TOP_BUILD)/final.odb scripts/picture.tcl, \
  TOP_BAND_PICTURE TOP_PICTURE)
$(TOP_BUILD)/final_band.png:
	PICTURE_DB=$(TOP_BUILD)/final.odb PICTURE_PNG=$@ $(call top_picture,$(TOP_BAND_PICTURE) $(TOP_PICTURE))

$(call content_hash,$(TOP_BUILD),final_paths.png,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final_slow.spef \
  $(TOP_FLOW)/path_picture.tcl scripts/picture.tcl $(TOP_VIEWS),TOP_PATH_PICTURE)
$(TOP_BUILD)/final_paths.png:
	BUILD=$(TOP_BUILD) PICTURE_PNG=$@ $(call top_picture,$(TOP_PATH_PICTURE))

# Hand-off views, one corner per session
# final.v and final.sdc come from the same session as final.odb.
TOP_HANDOFF := $(addprefix handoff/noc_top,.lef _slow.lib _fast.lib _typ.lib .v .sdc _slow.spef _fast.spef _typ.spef)
$(call top_hash,$(TOP_HANDOFF),$(addprefix $(TOP_BUILD)/,$(TOP_FINAL)) $(TOP_FLOW)/handoff.tcl flow/common/abstract_antenna.tcl \
  flow/common/abstract_antenna.py $(TOP_VIEWS))
$(addprefix $(TOP_BUILD)/,$(TOP_HANDOFF)) &:
	mkdir -p $(TOP_BUILD)/handoff
	for corner in slow fast typ; do \
	  CORNER=$$corner $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl > $(TOP_BUILD)/13_handoff_$$corner.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/13_handoff_$$corner.log; exit 1; }; \
	done
	cp $(TOP_BUILD)/final.v $(TOP_BUILD)/handoff/noc_top.v
	cp $(TOP_BUILD)/final.sdc $(TOP_BUILD)/handoff/noc_top.sdc
	for corner in slow fast typ; do cp $(TOP_BUILD)/final_$$corner.spef $(TOP_BUILD)/handoff/noc_top_$$corner.spef; done

# TopMetal2 wide-metal spacing
# Wire RC by layer, fitted again to a routed top and its sign-off extraction
# (writes the committed flow/noc_top/layer_rc.tcl; LAYER_RC_RUN names the run)
TOP_SPEF := build/signoff/noc_top/parasitics
top-layer-rc:
	$(PYTHON_EXE) scripts/layer_rc_fit.py $(TOP_BUILD)/final.def $(TOP_SPEF)/typ_1p20V_25C.spef \
	  --run $(LAYER_RC_RUN) --corner slow=$(TOP_SPEF)/slow_1p08V_125C.spef \
	  --corner fast=$(TOP_SPEF)/fast_1p32V_m40C.spef --out $(TOP_FLOW)/layer_rc.tcl

top-tm2-check: $(TOP_BUILD)/final.odb
	LAYOUT=$< openroad -exit -no_init $(TOP_FLOW)/tm2_spacing.tcl

# The check must fail on a bus pair that is 2 um apart.
top-tm2-check-bad:
	mkdir -p $(TOP_BUILD)
	! LAYOUT=tests/cases/tm2_spacing_bad/bus_too_close.def openroad -exit -no_init $(TOP_FLOW)/tm2_spacing.tcl \
	  > $(TOP_BUILD)/tm2_bad.log 2>&1
	grep -q "TM2.bR violations: [1-9]" $(TOP_BUILD)/tm2_bad.log

# Floorplan and scan targets of the placed top
top-floorplan-check: $(TOP_BUILD)/8_placed.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(TOP_FLOW)/settings.tcl \
	  openroad -no_init -threads 4 -exit scripts/top_floorplan_check.tcl

# The same check on the routed layout
top-floorplan-final: $(TOP_BUILD)/final.odb
	FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(TOP_FLOW)/settings.tcl FLOORPLAN_STAGE=routed \
	  openroad -no_init -threads 4 -exit scripts/top_floorplan_check.tcl

# The routed window refusing a routed band sized for 5 points less
top-floorplan-final-bad: $(TOP_BUILD)/final.odb
	sed 's/^set band_utilization .*/set band_utilization 0.40/' $(TOP_FLOW)/settings.tcl > $(TOP_BUILD)/floorplan_bad_band.tcl
	! FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$(TOP_BUILD)/floorplan_bad_band.tcl FLOORPLAN_STAGE=routed \
	  openroad -no_init -threads 4 -exit scripts/top_floorplan_check.tcl > $(TOP_BUILD)/floorplan_bad_band.log 2>&1
	grep "^FAIL band " $(TOP_BUILD)/floorplan_bad_band.log
	grep -q "^top floorplan check: [0-9]* failed" $(TOP_BUILD)/floorplan_bad_band.log

# Each bad settings copy must fail on the check that its expected.txt names.
top-floorplan-bad: $(TOP_BUILD)/8_placed.odb
	for case in tests/cases/top_floorplan_bad_*; do \
	  log=$(TOP_BUILD)/floorplan_bad_$$(basename $$case).log; \
	  ! FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=$$case/settings.tcl \
	    openroad -no_init -threads 4 -exit scripts/top_floorplan_check.tcl > $$log 2>&1 || exit 1; \
	  grep -q "^$$(cat $$case/expected.txt) " $$log || exit 1; \
	  grep -q "^top floorplan check: [0-9]* failed" $$log || exit 1; \
	  echo "$$case: $$(grep "^$$(cat $$case/expected.txt) " $$log)"; \
	done
