# Meghna-SFD synthesis

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = meghna_sfd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/meghna_sfd_func.sdc
ifneq ($(NUM_LANES),)
export VERILOG_TOP_PARAMS = NUM_LANES $(NUM_LANES)
endif

# History SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast

# Synthesis
# The kit's default ABC script gives slow logic; the area script maps for delay here. ABC leaves about one
# buffer for each logic cell: flow/floorplan.tcl removes them, as REMOVE_ABC_BUFFERS does in the stock flow,
# and placement buffers again.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Clock gates
# The platform's DONT_USE_CELLS bars sg13g2_slgcp_1, which every clock gate instantiates. The Makefile passes
# the list without it on the command line, which overrides the platform's, so the gates stand in every stage.
