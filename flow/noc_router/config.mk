# noc_router synthesis with ORFS

export DESIGN_NAME     = noc_router
export DESIGN_NICKNAME = noc_router
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME ?= $(PROJECT_ROOT)/build/noc_router/orfs

# Sources
# The file list is the one that sign-off reads, so the two never differ.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/noc_router.json))
export SDC_FILE = $(PROJECT_ROOT)/flow/noc_router/func.sdc

# Route table SRAM
SRAM_NAME = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
# On this platform the area script is the one that maps for delay.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
export NUM_CORES = 4
