# noc_top synthesis with ORFS, the routers as black boxes

export DESIGN_NAME     = noc_top
export DESIGN_NICKNAME = noc_top
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME ?= $(PROJECT_ROOT)/build/noc_top/orfs

# Sources
# The file list is the one that sign-off reads. The whole RTL is read and noc_router is kept as a black box, so the top's
# netlist holds the four router instances and the top's own cells.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/noc_top.json))
export SYNTH_BLACKBOXES = noc_router
export SDC_FILE = $(PROJECT_ROOT)/flow/noc_top/func.sdc

# Route table SRAM
# Only its Liberty is read, so that the router's own hierarchy resolves before
# the router is cut to a black box.
SRAM_NAME = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS     = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES = 4
